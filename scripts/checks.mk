RESET_BUILD ?= build/reset_x
SELFTEST_BUILD ?= build/selftest

# the top's RTL through a held reset, in four-state simulation
check-reset:
	python3 scripts/reset_x.py $(RESET_BUILD)
.PHONY: check-reset

# every own check on inputs broken on purpose, each of which must fail; the
# bank by default, LEVELS="l2tlb_bank l2tlb" once the top is placed
selftest_levels = $(if $(filter command line environment override,$(origin LEVELS)),$(LEVELS),l2tlb_bank)

check-selftest:
	python3 scripts/selftest.py --levels "$(selftest_levels)" --folder $(SELFTEST_BUILD) --jobs $(or $(THREADS),4) $(SELFTEST_ARGS)
.PHONY: check-selftest

# ports that go straight to a hardened block's pin meet one buffer inside it;
# the self-test removes one such buffer from a copy of the bank and must fail.
# The final databases are read as they are: no stage is rebuilt for it.
PORTS_DIR ?= build/port_buffers
check-port-buffers:
	@test -s build/l2tlb/8_final.odb && test -s build/l2tlb_bank/8_final.odb \
	  || { echo "FAIL port_buffers: no final database of both levels"; exit 1; }
	@mkdir -p $(PORTS_DIR)
	@PORTS_STEP=top TOP_DB=build/l2tlb/8_final.odb PORTS_LIST=$(PORTS_DIR)/ports.txt \
	  openroad -no_init -no_splash -exit scripts/port_buffers.tcl > $(PORTS_DIR)/top.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(PORTS_DIR)/top.log || tail -n 5 $(PORTS_DIR)/top.log; exit 1; }
	@grep '^PASS' $(PORTS_DIR)/top.log
	@PORTS_STEP=block BLOCK_DB=build/l2tlb_bank/8_final.odb PORTS_LIST=$(PORTS_DIR)/ports.txt \
	  openroad -no_init -no_splash -exit scripts/port_buffers.tcl > $(PORTS_DIR)/block.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(PORTS_DIR)/block.log || tail -n 5 $(PORTS_DIR)/block.log; exit 1; }
	@grep '^PASS' $(PORTS_DIR)/block.log
check-port-buffers-selftest: check-port-buffers
	@BLOCK_DB=build/l2tlb_bank/8_final.odb BAD_DB=$(PORTS_DIR)/bad_bank.odb \
	  openroad -no_init -no_splash -exit tests/cases/port_buffers/unbuffer.tcl > $(PORTS_DIR)/bad.log 2>&1
	@if PORTS_STEP=block BLOCK_DB=$(PORTS_DIR)/bad_bank.odb PORTS_LIST=$(PORTS_DIR)/ports.txt \
	  openroad -no_init -no_splash -exit scripts/port_buffers.tcl > $(PORTS_DIR)/bad_check.log 2>&1; then \
	  echo "FAIL port_buffers self-test: a bank without the feed_in[0] buffer passed"; exit 1; fi
	@grep -q 'feed_in\[0\]' $(PORTS_DIR)/bad_check.log \
	  || { tail -n 3 $(PORTS_DIR)/bad_check.log; echo "FAIL port_buffers self-test: failed, but not on feed_in[0]"; exit 1; }
	@echo "PASS port_buffers self-test: $$(grep -m1 '^FAIL' $(PORTS_DIR)/bad_check.log)"
	@rm -f $(PORTS_DIR)/bad_bank.odb
.PHONY: check-port-buffers check-port-buffers-selftest
