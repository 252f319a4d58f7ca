TOP_BUILD ?= build/l2tlb
BANK_BUILD ?= build/l2tlb_bank
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_check
HANDOFF_THREADS ?= 4

handoff_corners := SS TT FF
handoff_check_corners := SS FF
handoff_sdc := l2tlb.func.sdc l2tlb.shift.sdc l2tlb_bank.func.sdc l2tlb_bank.shift.sdc
handoff_bank_views := l2tlb_bank.lef $(foreach corner,$(handoff_corners),l2tlb_bank_$(corner).lib)
handoff_top_views := l2tlb.lef $(foreach corner,$(handoff_corners),l2tlb_$(corner).lib)
handoff_spef := $(foreach level,l2tlb l2tlb_bank,$(foreach corner,$(handoff_check_corners),$(level)_$(corner).spef))
handoff_files := l2tlb.gds l2tlb_bank.gds l2tlb.v $(handoff_spef) $(handoff_bank_views) $(handoff_top_views) \
  $(handoff_sdc)

handoff: $(HANDOFF_DIR)/manifest.txt
.PHONY: handoff

# the top's GDS already holds the banks
$(HANDOFF_DIR)/l2tlb.gds: $(TOP_BUILD)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/l2tlb_bank.gds: $(BANK_BUILD)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/l2tlb.v: $(TOP_BUILD)/8_final.v $(BANK_BUILD)/8_final.v scripts/check_handoff.py
	@mkdir -p $(@D)
	python3 scripts/check_handoff.py netlist --top $(TOP_BUILD)/8_final.v --bank $(BANK_BUILD)/8_final.v \
	  --black-box fakeram7_64x256 --black-box fakeram_256x128 --lef-folder $(FLOW_HOME)/platforms/asap7/lef --out $@

# one extraction serves every corner, so each corner's SPEF is a copy of it
$(foreach corner,$(handoff_check_corners),$(HANDOFF_DIR)/l2tlb_$(corner).spef): $(TOP_BUILD)/8_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(foreach corner,$(handoff_check_corners),$(HANDOFF_DIR)/l2tlb_bank_$(corner).spef): $(BANK_BUILD)/8_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(handoff_bank_views)): $(HANDOFF_DIR)/%: $(BANK_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(handoff_sdc)): $(HANDOFF_DIR)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# the top's views: Liberty from flat timing, one corner a session and one
# session at a time; the LEF abstract from the routed database
handoff_views_inputs := $(TOP_BUILD)/8_final.v $(TOP_BUILD)/8_final.spef $(BANK_BUILD)/8_final.v \
  $(BANK_BUILD)/8_final.spef scripts/handoff_views.tcl scripts/flat_timing.tcl flow/l2tlb.tcl flow/l2tlb_bank.tcl \
  constraints/l2tlb.func.sdc

define handoff_views
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: top Liberty $(1), log in $(HANDOFF_WORK)/logs/views_$(1).log"
	@HANDOFF_STEP=lib DESIGN=l2tlb CORNER=$(1) MODE=func HANDOFF_DIR=$(HANDOFF_DIR) OUT=$(HANDOFF_WORK)/views \
	  TOP_NETLIST=$(TOP_BUILD)/8_final.v TOP_SPEF=$(TOP_BUILD)/8_final.spef \
	  BANK_NETLIST=$(BANK_BUILD)/8_final.v BANK_SPEF=$(BANK_BUILD)/8_final.spef \
	  sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/handoff_views.tcl \
	  > $(HANDOFF_WORK)/logs/views_$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/views_$(1).log; false; }
	@test -s $(HANDOFF_DIR)/l2tlb_$(1).lib || { echo "FAIL handoff: no $(HANDOFF_DIR)/l2tlb_$(1).lib"; false; }
endef

$(HANDOFF_DIR)/l2tlb.lef: $(TOP_BUILD)/8_final.odb scripts/handoff_views.tcl flow/load.tcl flow/l2tlb.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "handoff: top LEF, log in $(HANDOFF_WORK)/logs/views_lef.log"
	@HANDOFF_STEP=lef DESIGN=l2tlb BUILD=$(TOP_BUILD) CORNER=SS HANDOFF_DIR=$(HANDOFF_DIR) \
	  openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/handoff_views.tcl \
	  > $(HANDOFF_WORK)/logs/views_lef.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/views_lef.log; false; }
$(HANDOFF_DIR)/l2tlb_SS.lib: $(handoff_views_inputs)
	$(call handoff_views,SS)
$(HANDOFF_DIR)/l2tlb_TT.lib: $(handoff_views_inputs) | $(HANDOFF_DIR)/l2tlb_SS.lib
	$(call handoff_views,TT)
$(HANDOFF_DIR)/l2tlb_FF.lib: $(handoff_views_inputs) | $(HANDOFF_DIR)/l2tlb_TT.lib
	$(call handoff_views,FF)

$(HANDOFF_DIR)/manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(handoff_files)) FORCE
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain)" ]; then commit="$$commit dirty"; fi; \
	{ echo "# l2tlb hand-off, commit $$commit"; \
	  echo "# parasitics: one extraction with the kit's single RC rules serves every corner, so each level's"; \
	  echo "# SS and FF SPEF files are copies of that extraction"; \
	  echo "# the SRAMs fakeram7_64x256 and fakeram_256x128 have typical views only, so every arc through"; \
	  echo "# them is an estimate at SS and FF"; \
	  echo "# the SDC files source the sign-off tool's clock-arrival procedures (at_mean_arrival)"; \
	  echo "# file bytes sha256"; \
	  cd $(HANDOFF_DIR) && for file in $(handoff_files); do \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; \
	  done; } > $@.tmp
	@mv $@.tmp $@
	@echo "handoff: $(words $(handoff_files)) files in $(HANDOFF_DIR), commit $$(sed -n 's/^# l2tlb hand-off, commit //p' $@)"

# the top's Liberty against flat timing of the top with its banks, at the
# views' own conditions (input slew 0, no derates) and at the table point
# nearest each output's SDC load
HANDOFF_LOAD_POINTS ?= 1.44 2.88 5.76 11.52 23.04 46.08 92.16
HANDOFF_TOLERANCE ?= 10

$(HANDOFF_WORK)/flat_%.txt: $(TOP_BUILD)/8_final.v $(TOP_BUILD)/8_final.spef $(BANK_BUILD)/8_final.v \
    $(BANK_BUILD)/8_final.spef scripts/check_handoff.tcl scripts/flat_timing.tcl constraints/l2tlb.func.sdc
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "check-handoff: flat timing $*, log in $(HANDOFF_WORK)/logs/flat_$*.log"
	@CHECK_STEP=flat CHECK_TABLE=$@.tmp CHECK_LOADS="$(HANDOFF_LOAD_POINTS)" DESIGN=l2tlb CORNER=$* MODE=func \
	  TOP_NETLIST=$(TOP_BUILD)/8_final.v TOP_SPEF=$(TOP_BUILD)/8_final.spef \
	  BANK_NETLIST=$(BANK_BUILD)/8_final.v BANK_SPEF=$(BANK_BUILD)/8_final.spef OUT=$(HANDOFF_WORK) \
	  sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/check_handoff.tcl \
	  > $(HANDOFF_WORK)/logs/flat_$*.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/logs/flat_$*.log; exit 1; }
	@mv $@.tmp $@

# the bank's Liberty against flat timing of the bank alone, the same way
$(HANDOFF_WORK)/bank_flat_%.txt: $(BANK_BUILD)/8_final.v $(BANK_BUILD)/8_final.spef scripts/check_handoff.tcl \
    scripts/flat_timing.tcl constraints/l2tlb_bank.func.sdc
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "check-handoff: flat timing of the bank $*, log in $(HANDOFF_WORK)/logs/bank_flat_$*.log"
	@CHECK_STEP=flat CHECK_TABLE=$@.tmp CHECK_LOADS="$(HANDOFF_LOAD_POINTS)" DESIGN=l2tlb_bank CORNER=$* MODE=func \
	  BANK_NETLIST=$(BANK_BUILD)/8_final.v BANK_SPEF=$(BANK_BUILD)/8_final.spef OUT=$(HANDOFF_WORK)/bank \
	  sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/check_handoff.tcl \
	  > $(HANDOFF_WORK)/logs/bank_flat_$*.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/logs/bank_flat_$*.log; exit 1; }
	@mv $@.tmp $@

handoff_compare = python3 scripts/check_handoff.py compare --tolerance $(HANDOFF_TOLERANCE)

check-handoff: check-handoff-files $(HANDOFF_WORK)/flat_SS.txt .WAIT $(HANDOFF_WORK)/flat_FF.txt \
    .WAIT $(foreach corner,$(handoff_check_corners),$(HANDOFF_WORK)/bank_flat_$(corner).txt)
	@$(handoff_compare) --lef-table $(HANDOFF_WORK)/lef.txt --lib-table $(HANDOFF_WORK)/lib.txt \
	  --designs l2tlb l2tlb_bank --corners $(handoff_corners) --details $(HANDOFF_WORK)/details.txt \
	  $(foreach corner,$(handoff_check_corners),--corner $(HANDOFF_DIR)/l2tlb_$(corner).lib=$(HANDOFF_WORK)/flat_$(corner).txt) \
	  $(foreach corner,$(handoff_check_corners),--corner $(HANDOFF_DIR)/l2tlb_bank_$(corner).lib=$(HANDOFF_WORK)/bank_flat_$(corner).txt) \
	  > $(HANDOFF_WORK)/check.txt; status=$$?; cat $(HANDOFF_WORK)/check.txt; exit $$status

# every file as the manifest lists it, the parasitics as flat timing reads
# them, and each view read back by its own tool
check-handoff-files:
	@test -s $(HANDOFF_DIR)/manifest.txt || { echo "FAIL check-handoff: no $(HANDOFF_DIR)/manifest.txt"; exit 1; }
	@for file in $(handoff_files); do \
	  grep -q "^$$file " $(HANDOFF_DIR)/manifest.txt || { echo "FAIL check-handoff: $$file not in the manifest"; exit 1; }; \
	done
	@awk '!/^#/ { print $$3 "  " $$1 }' $(HANDOFF_DIR)/manifest.txt | (cd $(HANDOFF_DIR) && sha256sum --quiet -c -) \
	  || { echo "FAIL check-handoff: files differ from the manifest"; exit 1; }
	@for corner in $(handoff_check_corners); do \
	  cmp -s $(TOP_BUILD)/8_final.spef $(HANDOFF_DIR)/l2tlb_$$corner.spef \
	    && cmp -s $(BANK_BUILD)/8_final.spef $(HANDOFF_DIR)/l2tlb_bank_$$corner.spef \
	    || { echo "FAIL check-handoff: the $$corner SPEF files differ from $(TOP_BUILD) and $(BANK_BUILD)"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_WORK)/logs
	@CHECK_STEP=lef CHECK_TABLE=$(HANDOFF_WORK)/lef.txt CHECK_LEFS="$(HANDOFF_DIR)/l2tlb_bank.lef $(HANDOFF_DIR)/l2tlb.lef" \
	  openroad -no_init -no_splash -exit scripts/check_handoff.tcl > $(HANDOFF_WORK)/logs/lef.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/logs/lef.log; echo "FAIL check-handoff: a LEF view does not read"; exit 1; }
	@CHECK_STEP=lib CHECK_TABLE=$(HANDOFF_WORK)/lib.txt \
	  CHECK_LIBS="$(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/l2tlb_bank_$(corner).lib $(HANDOFF_DIR)/l2tlb_$(corner).lib)" \
	  sta -no_init -no_splash -exit scripts/check_handoff.tcl > $(HANDOFF_WORK)/logs/lib.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/logs/lib.log; echo "FAIL check-handoff: a Liberty view does not read"; exit 1; }
.PHONY: check-handoff check-handoff-files

# damaged copies, each of which must fail: one clock-to-output arc scaled,
# the largest output pin capacitance set to 0, one of the bank's
# feedthrough arcs scaled, an output taken out of the Liberty and of the
# LEF, a module defined twice,
# a cell that nothing defines, a missing flat timing table, a wrong digest in
# the manifest and a bank SPEF that is not the build's
HANDOFF_SELFTEST ?= $(HANDOFF_WORK)/selftest
handoff_damage = python3 tests/cases/handoff/damage.py
handoff_selftest_pin = $$(cat $(HANDOFF_SELFTEST)/pin)

define handoff_expect
	@if $(2) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then \
	  echo "FAIL check-handoff self-test $(1): a damaged input passed"; exit 1; fi
	@grep -q -F -- "$(3)" $(HANDOFF_SELFTEST)/$(1).log \
	  || { tail -n 5 $(HANDOFF_SELFTEST)/$(1).log; echo "FAIL check-handoff self-test $(1): failed, but not with '$(3)'"; exit 1; }
	@echo "PASS check-handoff self-test $(1): $$(grep -m1 -F -- "$(3)" $(HANDOFF_SELFTEST)/$(1).log)"
endef

# the damaged output is the first whose rising clock-to-output arc is
# within tolerance on the good view, so that only the damage can fail it
check-handoff-selftest: check-handoff-files $(HANDOFF_WORK)/flat_SS.txt $(HANDOFF_WORK)/bank_flat_SS.txt
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)
	@$(handoff_compare) --corner $(HANDOFF_DIR)/l2tlb_SS.lib=$(HANDOFF_WORK)/flat_SS.txt \
	  --details $(HANDOFF_SELFTEST)/good.txt > $(HANDOFF_SELFTEST)/good.log 2>&1 || true
	@awk '$$3 == "clock_to_output" && $$5 == "rise" && $$NF == "within" { print $$4; exit }' \
	  $(HANDOFF_SELFTEST)/good.txt > $(HANDOFF_SELFTEST)/pin
	@test -s $(HANDOFF_SELFTEST)/pin \
	  || { echo "FAIL check-handoff self-test: no clock-to-output arc within tolerance to damage"; exit 1; }
	@echo "check-handoff self-test: damaging output $(handoff_selftest_pin)"

	@$(handoff_damage) scale-arc $(HANDOFF_DIR)/l2tlb_SS.lib $(HANDOFF_SELFTEST)/scaled.lib \
	  --pin "$(handoff_selftest_pin)" --timing-type rising_edge --factor 1.1
	$(call handoff_expect,scaled_arc,$(handoff_compare) --corner $(HANDOFF_SELFTEST)/scaled.lib=$(HANDOFF_WORK)/flat_SS.txt \
	  --details $(HANDOFF_SELFTEST)/scaled.txt,FAIL l2tlb SS clock_to_output)
	@grep -F "l2tlb SS clock_to_output $(handoff_selftest_pin) rise " $(HANDOFF_SELFTEST)/scaled.txt | grep -q 'beyond$$' \
	  || { echo "FAIL check-handoff self-test scaled_arc: the scaled arc is within tolerance"; exit 1; }

	@$(handoff_damage) zero-capacitance $(HANDOFF_DIR)/l2tlb_SS.lib $(HANDOFF_SELFTEST)/no_wire.lib \
	  --within $(HANDOFF_SELFTEST)/good.txt > $(HANDOFF_SELFTEST)/no_wire.pin
	@echo "check-handoff self-test: output $$(cat $(HANDOFF_SELFTEST)/no_wire.pin) loses its pin capacitance"
	$(call handoff_expect,zero_capacitance,$(handoff_compare) --corner $(HANDOFF_SELFTEST)/no_wire.lib=$(HANDOFF_WORK)/flat_SS.txt \
	  --details $(HANDOFF_SELFTEST)/no_wire.txt,FAIL l2tlb SS clock_to_output)
	@grep -F "l2tlb SS clock_to_output $$(cat $(HANDOFF_SELFTEST)/no_wire.pin) " $(HANDOFF_SELFTEST)/no_wire.txt | grep -q 'beyond$$' \
	  || { echo "FAIL check-handoff self-test zero_capacitance: the output is within tolerance"; exit 1; }

	@$(handoff_damage) scale-arc $(HANDOFF_DIR)/l2tlb_bank_SS.lib $(HANDOFF_SELFTEST)/bank_through.lib \
	  --pin "feed_out[0]" --timing-type combinational --factor 1.2
	$(call handoff_expect,scaled_through,$(handoff_compare) \
	  --corner $(HANDOFF_SELFTEST)/bank_through.lib=$(HANDOFF_WORK)/bank_flat_SS.txt,FAIL l2tlb_bank SS through)

	@$(handoff_damage) remove-lib-pin $(HANDOFF_DIR)/l2tlb_SS.lib $(HANDOFF_SELFTEST)/no_pin.lib \
	  --pin "$(handoff_selftest_pin)"
	$(call handoff_expect,removed_port,$(handoff_compare) --corner $(HANDOFF_SELFTEST)/no_pin.lib=$(HANDOFF_WORK)/flat_SS.txt,only in flat timing ['$(handoff_selftest_pin)'])

	@$(handoff_damage) remove-lef-pin $(HANDOFF_DIR)/l2tlb.lef $(HANDOFF_SELFTEST)/l2tlb.lef --pin "$(handoff_selftest_pin)"
	@CHECK_STEP=lef CHECK_TABLE=$(HANDOFF_SELFTEST)/lef.txt \
	  CHECK_LEFS="$(HANDOFF_DIR)/l2tlb_bank.lef $(HANDOFF_SELFTEST)/l2tlb.lef" \
	  openroad -no_init -no_splash -exit scripts/check_handoff.tcl > $(HANDOFF_SELFTEST)/lef.log 2>&1
	$(call handoff_expect,removed_lef_pin,$(handoff_compare) --lef-table $(HANDOFF_SELFTEST)/lef.txt \
	  --lib-table $(HANDOFF_WORK)/lib.txt --designs l2tlb l2tlb_bank --corners $(handoff_corners),only in Liberty ['$(handoff_selftest_pin)'])

	$(call handoff_expect,module_twice,python3 scripts/check_handoff.py netlist --top $(BANK_BUILD)/8_final.v \
	  --bank $(BANK_BUILD)/8_final.v --black-box fakeram_256x128 --lef-folder $(FLOW_HOME)/platforms/asap7/lef \
	  --out $(HANDOFF_SELFTEST)/twice.v,defined more than once: l2tlb_bank)
	@$(handoff_damage) foreign-cell $(TOP_BUILD)/8_final.v $(HANDOFF_SELFTEST)/foreign.v
	$(call handoff_expect,undefined_cell,python3 scripts/check_handoff.py netlist --top $(HANDOFF_SELFTEST)/foreign.v \
	  --bank $(BANK_BUILD)/8_final.v --black-box fakeram7_64x256 --black-box fakeram_256x128 \
	  --lef-folder $(FLOW_HOME)/platforms/asap7/lef --out $(HANDOFF_SELFTEST)/foreign_flat.v,UNKNOWN_CELL)

	$(call handoff_expect,missing_table,$(handoff_compare) \
	  --corner $(HANDOFF_DIR)/l2tlb_SS.lib=$(HANDOFF_SELFTEST)/missing.txt,missing or empty file)

	@mkdir -p $(HANDOFF_SELFTEST)/handoff $(HANDOFF_SELFTEST)/bank
	@for file in $(handoff_files); do ln -s $(abspath $(HANDOFF_DIR))/$$file $(HANDOFF_SELFTEST)/handoff/$$file; done
	@$(handoff_damage) wrong-digest $(HANDOFF_DIR)/manifest.txt $(HANDOFF_SELFTEST)/handoff/manifest.txt --file l2tlb.v
	$(call handoff_expect,manifest_digest,$(MAKE) --no-print-directory check-handoff-files \
	  HANDOFF_DIR=$(HANDOFF_SELFTEST)/handoff HANDOFF_WORK=$(HANDOFF_SELFTEST)/work,files differ from the manifest)
	@cp $(HANDOFF_DIR)/manifest.txt $(HANDOFF_SELFTEST)/handoff/manifest.txt
	@ln -s $(abspath $(TOP_BUILD))/8_final.spef $(HANDOFF_SELFTEST)/bank/8_final.spef
	$(call handoff_expect,other_spef,$(MAKE) --no-print-directory check-handoff-files \
	  HANDOFF_DIR=$(HANDOFF_SELFTEST)/handoff HANDOFF_WORK=$(HANDOFF_SELFTEST)/work BANK_BUILD=$(HANDOFF_SELFTEST)/bank,SPEF files differ)
.PHONY: check-handoff-selftest
