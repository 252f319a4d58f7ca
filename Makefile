THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

-include model/model.mk
-include scripts/checks.mk
-include scripts/flat.mk
-include scripts/signoff.mk
-include scripts/netlist_bench.mk
-include scripts/handoff.mk
-include scripts/bus.mk

# RTL files from a level's design description, else every file under rtl/
design_files = $(or $(shell python3 -c 'import glob, json, sys; \
  print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' $(1) 2>/dev/null),$(wildcard rtl/*.v))

# A stage reruns when the content of its inputs changed, whatever the file
# dates say: its .hash file is rewritten only when the digest moves.
define hash
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a tool's whole output goes to its log, and the log's tail to the terminal on failure
define run
	@echo "$(1): $(2), log in build/$(1)/logs/$(2).log"
	@cd $(CURDIR) && $(3) > build/$(1)/logs/$(2).log 2>&1 || { tail -n 20 build/$(1)/logs/$(2).log; false; }
endef

# the tree stage's mirroring step gives one of two results on the same input,
# as the program's memory lies: with address-space randomisation, 2 of 6
# runs differed; without it, 8 runs from a shell all gave one result and
# the build under make the other (run r13). The stages run with it off, which
# does not make a build repeat in another environment.
openroad = DESIGN=$(1) $(3) setarch $(shell uname -m) -R openroad -threads $(THREADS) -no_init -no_splash -exit flow/$(2).tcl

# one ECO round on $(1)'s routed database $(2), written as $(3), with setup
# and hold margins $(4) and $(5) in ps. The first round restitches and
# repairs with parasitics that predate its edits; the second repairs what
# the first's rerouting left, with the margins that that step took.
define eco_round
	$(call run,$(1),$(3)_extract,$(call openroad,$(1),eco_extract,ECO_FROM=$(2)))
	$(call run,$(1),$(3),$(call openroad,$(1),eco,ECO_FROM=$(2) ECO_TO=$(3) ECO_SETUP_MARGIN=$(4) ECO_HOLD_MARGIN=$(5)))
	@grep -E '^(==|worst slack|tns|ECO:|Design area)' build/$(1)/logs/$(3).log
	$(call run,$(1),$(3)_route,$(call openroad,$(1),eco_route,ECO_TO=$(3)))
	@grep -E '^(Design area)' build/$(1)/logs/$(3)_route.log
endef

# one level: $(1) target prefix, $(2) design, $(3) RTL files, $(4) SDC files, $(5) views of hard
# blocks, $(6) layouts of hard blocks, $(7) the routed database that the final stage reads:
# 7_route, or 7_eco where the level has an ECO stage on its routed database
define level
$(1)-synth: build/$(2)/1_synth.v
$(1)-floorplan: build/$(2)/2_floorplan.odb
$(1)-scan: build/$(2)/3_scan.odb
$(1)-pdn: build/$(2)/4_pdn.odb
$(1)-place: build/$(2)/5_place.odb
$(1)-cts: build/$(2)/6_cts.odb
$(1)-route: build/$(2)/7_route.odb
$(1)-eco: build/$(2)/7_eco.odb
$(1)-final: build/$(2)/8_final.odb
.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final

build/$(2)/1_synth.hash: $(3) flow/synth.tcl flow/$(2).tcl FORCE
	$$(call hash,$(3))
build/$(2)/1_synth.v: build/$(2)/1_synth.hash
	$$(call run,$(2),1_synth,DESIGN=$(2) BUILD=build/$(2) RTL_FILES="$(3)" yosys -c flow/synth.tcl)

build/$(2)/2_floorplan.hash: build/$(2)/1_synth.v flow/floorplan.tcl flow/floorplan_$(2).tcl flow/pins.tcl \
    flow/load.tcl flow/$(2).tcl $(filter %.lef,$(5)) FORCE
	$$(call hash)
build/$(2)/2_floorplan.odb: build/$(2)/2_floorplan.hash
	$$(call run,$(2),2_floorplan,$$(call openroad,$(2),floorplan))

build/$(2)/3_scan.hash: build/$(2)/2_floorplan.odb flow/scan.tcl flow/load.tcl flow/$(2).tcl FORCE
	$$(call hash)
build/$(2)/3_scan.odb: build/$(2)/3_scan.hash
	$$(call run,$(2),3_scan,$$(call openroad,$(2),scan))

build/$(2)/4_pdn.hash: build/$(2)/3_scan.odb flow/pdn.tcl flow/load.tcl flow/$(2).tcl FORCE
	$$(call hash)
build/$(2)/4_pdn.odb: build/$(2)/4_pdn.hash
	$$(call run,$(2),4_pdn,$$(call openroad,$(2),pdn))

build/$(2)/5_place.hash: build/$(2)/4_pdn.odb flow/place.tcl flow/pins.tcl flow/stitch.tcl $(4) \
    flow/load.tcl flow/$(2).tcl $(5) FORCE
	$$(call hash)
build/$(2)/5_place.odb: build/$(2)/5_place.hash
	$$(call run,$(2),5_place,$$(call openroad,$(2),place,QT_QPA_PLATFORM=offscreen))
	@grep -E '^(worst slack|tns|cells|Design area)' build/$(2)/logs/5_place.log

build/$(2)/6_cts.hash: build/$(2)/5_place.odb flow/cts.tcl $(4) flow/load.tcl flow/$(2).tcl $(5) FORCE
	$$(call hash)
build/$(2)/6_cts.odb: build/$(2)/6_cts.hash
	$$(call run,$(2),6_cts,$$(call openroad,$(2),cts))
	@grep -E '^(worst slack|tns|Design area|.* clock at )' build/$(2)/logs/6_cts.log

build/$(2)/7_route.hash: build/$(2)/6_cts.odb flow/route.tcl $(4) flow/load.tcl flow/$(2).tcl $(5) FORCE
	$$(call hash)
build/$(2)/7_route.odb: build/$(2)/7_route.hash
	$$(call run,$(2),7_route,$$(call openroad,$(2),route))
	@grep -E '^(worst slack|tns|Design area)' build/$(2)/logs/7_route.log

build/$(2)/7_eco.hash: build/$(2)/7_route.odb flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl $(4) flow/load.tcl flow/$(2).tcl $(5) FORCE
	$$(call hash)
build/$(2)/7_eco.odb: build/$(2)/7_eco.hash
	$$(call eco_round,$(2),7_route,7_eco_1,8,6)
	$$(call eco_round,$(2),7_eco_1,7_eco,20,10)

build/$(2)/8_final.hash: build/$(2)/$(7).odb flow/final.tcl flow/stream.py $(4) flow/load.tcl \
    flow/$(2).tcl $(5) $(6) FORCE
	$$(call hash)
build/$(2)/8_final.odb: build/$(2)/8_final.hash
	$$(call run,$(2),8_final,$$(call openroad,$(2),final,QT_QPA_PLATFORM=offscreen FINAL_FROM=$(7)))
	@grep -E '^(worst slack|tns|Design area)' build/$(2)/logs/8_final.log
build/$(2)/8_final.gds build/$(2)/8_final.def build/$(2)/8_final.v build/$(2)/8_final.spef: \
    build/$(2)/8_final.odb
	@test -s $$@
endef

bank_rtl := $(call design_files,designs/l2tlb_bank.json)
top_rtl := $(call design_files,design.json)
bank_sdc := constraints/l2tlb_bank.func.sdc constraints/l2tlb_bank.shift.sdc
top_sdc := constraints/l2tlb.func.sdc constraints/l2tlb.shift.sdc
bank_views := build/l2tlb_bank/l2tlb_bank.lef build/l2tlb_bank/l2tlb_bank_SS.lib \
  build/l2tlb_bank/l2tlb_bank_TT.lib build/l2tlb_bank/l2tlb_bank_FF.lib build/l2tlb_bank/scan_chains.txt

$(eval $(call level,bank,l2tlb_bank,$(bank_rtl),$(bank_sdc),,,7_eco))
$(eval $(call level,top,l2tlb,$(top_rtl),$(top_sdc),$(bank_views),build/l2tlb_bank/8_final.gds,7_eco))

# the routed bank's abstract and timing views for the top, one corner a session
bank-views: $(bank_views)
.PHONY: bank-views

build/l2tlb_bank/scan_chains.txt: build/l2tlb_bank/5_place.odb
	@test -s $@
build/l2tlb_bank/views.hash: build/l2tlb_bank/8_final.odb build/l2tlb_bank/8_final.spef flow/views.tcl \
    $(bank_sdc) flow/load.tcl flow/l2tlb_bank.tcl FORCE
	$(call hash)
build/l2tlb_bank/l2tlb_bank.lef: build/l2tlb_bank/views.hash
	$(call run,l2tlb_bank,views_SS,$(call openroad,l2tlb_bank,views,CORNER=SS))
build/l2tlb_bank/l2tlb_bank_SS.lib: build/l2tlb_bank/l2tlb_bank.lef
	@test -s $@
build/l2tlb_bank/l2tlb_bank_%.lib: build/l2tlb_bank/views.hash
	$(call run,l2tlb_bank,views_$*,$(call openroad,l2tlb_bank,views,CORNER=$*))

# run-time copies of the SRAM views without internal power, for sign-off's
# power, which adds a fixed figure for each SRAM
macro_libs := build/libs/fakeram_256x128.lib build/libs/fakeram7_64x256.lib
macro-libs: $(macro_libs)
.PHONY: macro-libs
build/libs/%.lib: scripts/macro_lib.py
	python3 scripts/macro_lib.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# the top's bump sites as sign-off's supply sources, from its power grid
power-sources: build/l2tlb/4_pdn.odb
	POWER_DB=$< POWER_SOURCES=signoff/l2tlb.power.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl
check-power-sources: build/l2tlb/4_pdn.odb
	POWER_DB=$< POWER_SOURCES=build/l2tlb/power_sources.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl
	diff -u signoff/l2tlb.power.toml build/l2tlb/power_sources.toml
.PHONY: power-sources check-power-sources

# every scan chain of the routed bank, and of the routed top with the banks'
# final netlists inside, shifts a pattern through; the netlists are read as
# they are, and no stage is rebuilt for it
check-scan: check-scan-bank check-scan-top
check-scan-bank:
	@test -s build/l2tlb_bank/8_final.v || { echo "SCAN FAIL: no final bank netlist"; exit 1; }
	python3 scripts/scan_shift.py build/l2tlb_bank/8_final.v build/l2tlb_bank/scan_chains.txt \
	  build/l2tlb_bank/scan --models sim/fakeram_256x128.v
check-scan-top:
	@test -s build/l2tlb/8_final.v || { echo "SCAN FAIL: no final top netlist"; exit 1; }
	python3 scripts/scan_shift.py build/l2tlb/8_final.v build/l2tlb/scan_chains.txt build/l2tlb/scan \
	  --top l2tlb --models build/l2tlb_bank/8_final.v sim/fakeram_256x128.v sim/fakeram7_64x256.v
.PHONY: check-scan check-scan-bank check-scan-top

# CI: the bank through placement, held to its constraints and floorplan rules
ci-flow: bank-place
	@$(MAKE) --no-print-directory check-floorplan LEVELS=l2tlb_bank
	@$(MAKE) --no-print-directory check-reset
	@$(MAKE) --no-print-directory check-selftest LEVELS=l2tlb_bank SELFTEST_ARGS=--without-scan
.PHONY: ci-flow

LEVELS ?= l2tlb_bank $(if $(wildcard build/l2tlb/5_place.odb),l2tlb)
check-floorplan:
	@status=0; for level in $(LEVELS); do \
	  DESIGN=$$level openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > build/$$level/logs/check_floorplan.log 2>&1 || status=1; \
	  grep -E '^(check|PASS|FAIL|INFO|Error)' build/$$level/logs/check_floorplan.log; \
	done; exit $$status
.PHONY: check-floorplan

# constraints and taps of each level before routing: the bank placed, the top
# synthesized (TOP_EARLY=build/l2tlb/5_place.odb after make top-place)
TOP_EARLY ?= build/l2tlb/1_synth.v
early: bank-place $(TOP_EARLY) macro-libs
	signoff run signoff/l2tlb_bank.toml --early build/l2tlb_bank/5_place.odb
	signoff run signoff/l2tlb.toml --early $(TOP_EARLY)
.PHONY: early

# the test command named in the README: every step runs, and the last line counts them
CI_STEPS ?= bench ci-flow early bus-plan
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
.PHONY: ci

ci-bench: macro-libs
	signoff run signoff/l2tlb.toml --only lock,design,bench,coverage,mutants --out build/ci/l2tlb
	signoff run signoff/l2tlb_bank.toml --only lock,design,coverage --out build/ci/l2tlb_bank
ci-ci-flow: ci-flow
ci-early: early
ci-bus-plan: bus-plan-selftest
.PHONY: ci-bench ci-ci-flow ci-early ci-bus-plan

FORCE:
.PHONY: FORCE
