# flat timing of the routed top with its four routed banks, one sta session
# a mode and corner; FLAT_DESIGN=l2tlb_bank times the bank alone
FLAT_DESIGN ?= l2tlb
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 4
FLAT_OUT ?= $(if $(filter l2tlb_bank,$(FLAT_DESIGN)),build/flat/l2tlb_bank,build/flat)
STRICT ?= 0

flat_sta = sta -threads $(FLAT_THREADS) -no_init -no_splash -exit

flat:
	@mkdir -p $(FLAT_OUT)/logs
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "flat: $(FLAT_DESIGN) $$mode $$corner, log in $(FLAT_OUT)/logs/$${mode}_$$corner.log"; \
	    DESIGN=$(FLAT_DESIGN) MODE=$$mode CORNER=$$corner OUT=$(FLAT_OUT) \
	      $(flat_sta) scripts/flat_timing.tcl > $(FLAT_OUT)/logs/$${mode}_$$corner.log 2>&1 \
	      || { tail -n 5 $(FLAT_OUT)/logs/$${mode}_$$corner.log; exit 1; }; \
	    grep -E '^(setup_wns_ps|hold_wns_ps|setup_violations|hold_violations|seconds) ' $(FLAT_OUT)/$${mode}_$$corner.summary; \
	  done; \
	done

# PASS and FAIL against the clock budgets; STRICT=1 makes a FAIL stop make
clock-report:
	@mkdir -p $(FLAT_OUT)/logs
	@for corner in $(FLAT_CORNERS); do \
	  echo "clock-report: $(FLAT_DESIGN) $$corner, log in $(FLAT_OUT)/logs/clock_$$corner.log"; \
	  DESIGN=$(FLAT_DESIGN) MODE=func CORNER=$$corner OUT=$(FLAT_OUT) STRICT=$(STRICT) \
	    $(flat_sta) scripts/clock_report.tcl > $(FLAT_OUT)/logs/clock_$$corner.log 2>&1 \
	    || { grep -E '^(Error:|PASS |FAIL )' $(FLAT_OUT)/logs/clock_$$corner.log || tail -n 5 $(FLAT_OUT)/logs/clock_$$corner.log; exit 1; }; \
	  grep -E '^(PASS|FAIL) ' $(FLAT_OUT)/clock_func_$$corner.summary; \
	done

# each script must stop on a bad input: a SPEF path that does not exist, a
# SPEF that leaves most nets bare, and a bank netlist without the bank module,
# and flat timing also on a bus query that matches nothing. The bank alone with
# its good inputs must still pass.
selftest_dir := build/flat/selftest
selftest_top := DESIGN=l2tlb TOP_NETLIST=$(selftest_dir)/top.v TOP_SPEF=$(selftest_dir)/top.spef

define flat_selftest
	@echo "flat-selftest: $(1)"
	@if env $(3) OUT=$(selftest_dir)/out STRICT=0 $(flat_sta) scripts/$(2).tcl > $(selftest_dir)/$(1).log 2>&1; then \
	  result=pass; else result=fail; fi; \
	if [ "$(4)" = "" ]; then \
	  [ $$result = pass ] || { tail -n 5 $(selftest_dir)/$(1).log; echo "FAIL $(1): good inputs failed"; exit 1; }; \
	  echo "PASS $(1): good inputs pass"; \
	else \
	  [ $$result = fail ] || { echo "FAIL $(1): a bad input passed"; exit 1; }; \
	  grep -q "$(4)" $(selftest_dir)/$(1).log \
	    || { tail -n 5 $(selftest_dir)/$(1).log; echo "FAIL $(1): failed, but not with '$(4)'"; exit 1; }; \
	  echo "PASS $(1): $$(grep -m1 '^Error' $(selftest_dir)/$(1).log)"; \
	fi
endef

flat-selftest:
	@rm -rf $(selftest_dir)
	@mkdir -p $(selftest_dir)/out
	@{ echo 'module l2tlb (clk);'; echo '  input clk;'; \
	  for bank in 0 1 2 3; do echo "  l2tlb_bank u_bank$$bank (.clk(clk));"; done; \
	  echo 'endmodule'; } > $(selftest_dir)/top.v
	@printf '*SPEF "ieee 1481-1999"\n*DESIGN "l2tlb"\n' > $(selftest_dir)/top.spef
	@sed 's/^module l2tlb_bank /module l2tlb_bank_renamed /' build/l2tlb_bank/8_final.v > $(selftest_dir)/no_bank.v
	@awk '/^\*D_NET/ && ++nets > 2000 { exit } { print }' build/l2tlb_bank/8_final.spef > $(selftest_dir)/short.spef
	$(call flat_selftest,timing_good,flat_timing,DESIGN=l2tlb_bank,)
	$(call flat_selftest,timing_missing_spef,flat_timing,DESIGN=l2tlb_bank BANK_SPEF=$(selftest_dir)/missing.spef,missing input)
	$(call flat_selftest,timing_short_spef,flat_timing,DESIGN=l2tlb_bank BANK_SPEF=$(selftest_dir)/short.spef,have no parasitics)
	$(call flat_selftest,timing_no_bank,flat_timing,$(selftest_top) BANK_NETLIST=$(selftest_dir)/no_bank.v,black boxes)
	$(call flat_selftest,timing_bus_no_match,flat_timing,DESIGN=l2tlb_bank BUS_CASE=tests/cases/bus_report/bank_no_match.tcl,matches nothing)
	$(call flat_selftest,clocks_good,clock_report,DESIGN=l2tlb_bank,)
	$(call flat_selftest,clocks_missing_spef,clock_report,DESIGN=l2tlb_bank BANK_SPEF=$(selftest_dir)/missing.spef,missing input)
	$(call flat_selftest,clocks_no_bank,clock_report,$(selftest_top) BANK_NETLIST=$(selftest_dir)/no_bank.v,black boxes)

.PHONY: flat clock-report flat-selftest
