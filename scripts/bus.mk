# the bus plan's figures from flat timing of both levels' final netlists and
# parasitics: one sta session a mode and corner, then the tables in
# $(BUS_OUT)/buses.rst. TOP_NETLIST, TOP_SPEF, BANK_NETLIST and BANK_SPEF
# point the sessions at another run's files, and BUS_RUN names that run.
BUS_OUT ?= build/bus_report
BUS_RUN ?= unnamed
BUS_THREADS ?= 4

# $(1) design, $(2) mode, $(3) corner, $(4) folder, $(5) log name, $(6) more settings
bus_session = DESIGN=$(1) MODE=$(2) CORNER=$(3) OUT=$(4) RUN=$(BUS_RUN) $(6) \
  sta -threads $(BUS_THREADS) -no_init -no_splash -exit scripts/bus_report.tcl > $(4)/logs/$(5).log 2>&1

# the top with its banks, then the bank alone against its own SDC
bus_sessions := l2tlb:func:SS l2tlb:func:FF l2tlb:shift:SS l2tlb:shift:FF \
  l2tlb_bank:func:SS l2tlb_bank:func:FF l2tlb_bank:shift:SS l2tlb_bank:shift:FF

bus-report:
	@mkdir -p $(BUS_OUT)/logs
	@rm -f $(BUS_OUT)/*.bus $(BUS_OUT)/buses.rst
	@for session in $(bus_sessions); do \
	  IFS=: read design mode corner <<< "$$session"; \
	  log=$$([ $$design = l2tlb ] || echo bank_)$${mode}_$$corner; \
	  echo "bus-report: $$design $$mode $$corner, log in $(BUS_OUT)/logs/$$log.log"; \
	  $(call bus_session,$$design,$$mode,$$corner,$(BUS_OUT),$$log) \
	    || { grep -E '^(Error|FAIL) ' $(BUS_OUT)/logs/$$log.log || tail -n 5 $(BUS_OUT)/logs/$$log.log; exit 1; }; \
	done
	@BUS_STEP=write OUT=$(BUS_OUT) tclsh scripts/bus_report.tcl

# the script must stop on a query that matches nothing, on one whose
# objects carry no path, and on a missing session when it writes the tables
bus_selftest := $(BUS_OUT)/selftest
bus_case = BUS_CASE=tests/cases/bus_report/$(1).tcl

define bus_expect_failure
	@echo "bus-report-selftest: $(1)"
	@if $(2); then echo "FAIL $(1): a bad input passed"; exit 1; fi
	@grep -q "$(3)" $(bus_selftest)/logs/$(1).log \
	  || { tail -n 5 $(bus_selftest)/logs/$(1).log; echo "FAIL $(1): failed, but not with '$(3)'"; exit 1; }
	@echo "PASS $(1): $$(grep -m1 '^Error' $(bus_selftest)/logs/$(1).log)"
endef

bus-report-selftest:
	@rm -rf $(bus_selftest)
	@mkdir -p $(bus_selftest)/logs $(bus_selftest)/empty
	$(call bus_expect_failure,no_match,$(call bus_session,l2tlb,func,SS,$(bus_selftest),no_match,$(call bus_case,no_match)),matches nothing)
	$(call bus_expect_failure,no_path,$(call bus_session,l2tlb,func,SS,$(bus_selftest),no_path,$(call bus_case,no_path)),no setup path)
	$(call bus_expect_failure,no_session,BUS_STEP=write OUT=$(bus_selftest)/empty tclsh scripts/bus_report.tcl \
	  > $(bus_selftest)/logs/no_session.log 2>&1,missing session file)

.PHONY: bus-report bus-report-selftest

# the bus plan's tables must hold run r17's report (tests/cases/bus_plan,
# written by make bus-report on r17's final databases), and the updater
# must stop on a report with a row missing and on another run's report
bus_plan_selftest := $(BUS_OUT)/plan_selftest
bus_plan_update = python3 scripts/bus_plan_update.py
bus-plan-selftest:
	@rm -rf $(bus_plan_selftest) && mkdir -p $(bus_plan_selftest)
	@cp doc/bus_plan.rst $(bus_plan_selftest)/plan.rst
	@$(bus_plan_update) tests/cases/bus_plan/buses_r17.rst $(bus_plan_selftest)/plan.rst r17 \
	  | tee $(bus_plan_selftest)/same.log | grep -q 'already holds the figures of run r17' \
	  || { cat $(bus_plan_selftest)/same.log; echo "FAIL bus plan: its tables are not run r17's report"; exit 1; }
	@cmp -s doc/bus_plan.rst $(bus_plan_selftest)/plan.rst || { echo "FAIL bus plan: the updater changed it"; exit 1; }
	@echo "PASS bus plan: its tables hold run r17's report"
	@sed '/^   \* - Walker request$$/,+3d' tests/cases/bus_plan/buses_r17.rst > $(bus_plan_selftest)/missing_row.rst
	@if $(bus_plan_update) $(bus_plan_selftest)/missing_row.rst $(bus_plan_selftest)/plan.rst r17 \
	  > $(bus_plan_selftest)/missing_row.log 2>&1; then echo "FAIL bus plan: a report with a row missing passed"; exit 1; fi
	@grep -q 'rows of table' $(bus_plan_selftest)/missing_row.log || { cat $(bus_plan_selftest)/missing_row.log; exit 1; }
	@echo "PASS bus plan: a report with a row missing stops the updater"
	@if $(bus_plan_update) tests/cases/bus_plan/buses_r17.rst $(bus_plan_selftest)/plan.rst r16 \
	  > $(bus_plan_selftest)/other_run.log 2>&1; then echo "FAIL bus plan: another run's report passed"; exit 1; fi
	@grep -q 'is not the report of run r16' $(bus_plan_selftest)/other_run.log || { cat $(bus_plan_selftest)/other_run.log; exit 1; }
	@cmp -s doc/bus_plan.rst $(bus_plan_selftest)/plan.rst || { echo "FAIL bus plan: a failed update wrote the plan"; exit 1; }
	@echo "PASS bus plan: another run's report stops the updater"

.PHONY: bus-plan-selftest
