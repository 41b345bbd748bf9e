# Kastelruth-RTE build

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/rte.toml

export TMPDIR := /tmp

.PHONY: all ci function mutants coverage xprop xprop-bad queue-count-bad wait-count-bad signoff final-clock-report clean

all: place

include flow/flow.mk
include flow/views.mk
include flow/scan_flush.mk
include flow/checks.mk
include model/cases.mk
include model/murphi/murphi.mk

# Lock, design rules and bench on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/function

# Mutants of the RTL against the bench
mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

# Line and branch coverage of the bench
coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only coverage --out build/signoff/coverage

# Four-state check of the control outputs after reset
xprop:
	scripts/xprop.sh

# Show that the four-state check fails when hdr_ready loses its reset
xprop-bad:
	rm -rf build/xprop-bad
	mkdir -p build/xprop-bad
	cp -r rtl build/xprop-bad/rtl
	sed -i 's/hdr_ready <= 1.b0;/hdr_ready <= hdr_ready;/' build/xprop-bad/rtl/rte_ingress.sv
	! grep -q "hdr_ready <= 1'b0;" build/xprop-bad/rtl/rte_ingress.sv
	if XPROP_RTL=build/xprop-bad/rtl XPROP_OUT=build/xprop-bad scripts/xprop.sh; then \
	  echo "xprop-bad: the check passed on a design without the hdr_ready reset"; exit 1; \
	else \
	  echo "xprop-bad: the check failed as it must"; \
	fi

# Build the bench on a faulty copy of the link queue and require a failed run on the balance assertion
# Arguments: the case, the sed script, the line it must leave, the run
QUEUE_BAD := build/queue-count-bad

define queue_fault
	rm -rf $(QUEUE_BAD)/$(1)
	mkdir -p $(QUEUE_BAD)/$(1)
	cp -r rtl $(QUEUE_BAD)/$(1)/rtl
	sed -i "$(2)" $(QUEUE_BAD)/$(1)/rtl/rte_link_queue.sv
	grep -qF "$(3)" $(QUEUE_BAD)/$(1)/rtl/rte_link_queue.sv
	@echo "queue-count-bad: $(1): building the bench on the faulty copy"
	verilator --binary --timing -j $(THREADS) --top-module rte_tb --Mdir $(QUEUE_BAD)/$(1)/obj -o bench \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
	  -CFLAGS -O0 tb/rte_tb_pkg.sv sim/fakeram_256x128.sv tests/xprop/icg_model.v \
	  $(patsubst rtl/%,$(QUEUE_BAD)/$(1)/rtl/%,$(RTL_FILES)) tb/rte_tb.sv > $(QUEUE_BAD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(QUEUE_BAD)/$(1)/build.log; exit 1; }
	@echo "queue-count-bad: $(1): running the $(4) run"
	@if $(QUEUE_BAD)/$(1)/obj/bench +test=$(4) +period_ns=1.0 > $(QUEUE_BAD)/$(1)/run.log 2>&1; then \
	  echo "queue-count-bad: $(1): the bench passed the faulty queue"; exit 1; \
	elif ! grep "Assertion failed.*acknowledgment entries out of balance" $(QUEUE_BAD)/$(1)/run.log; then \
	  tail $(QUEUE_BAD)/$(1)/run.log; echo "queue-count-bad: $(1): the bench failed, but not on the queue balance"; exit 1; \
	fi
	@echo "queue-count-bad: $(1): the faulty queue was refused"
endef

# Show that the balance assertion fails on a queue that releases each pushed entry twice, and on one
# that keeps the entry of a merged selective ack
queue-count-bad:
	rm -rf $(QUEUE_BAD)
	$(call queue_fault,twice,s/released <= 2'(freed) + 2'(send);/released <= 2'(retire) + 2'(send);/,released <= 2'(retire) + 2'(send);,basic)
	$(call queue_fault,leak,s/assign freed = retire && !push_new;/assign freed = retire \&\& !push;/,assign freed = retire && !push;,credits)

# Build the bench on a tracker that writes back the lowest dirty slot instead of the oldest, and
# require a failed run on the bound of 11 passed-over free edges
WAIT_BAD := build/wait-count-bad
WAIT_PICK := assign writeback_vector = rd_valid ? unblocked_oldest : waiting_oldest;
WAIT_LOWEST := assign writeback_vector = rd_valid ? (unblocked \& (~unblocked + 1'b1)) : (waiting \& (~waiting + 1'b1));

wait-count-bad:
	rm -rf $(WAIT_BAD)
	mkdir -p $(WAIT_BAD)
	cp -r rtl $(WAIT_BAD)/rtl
	grep -qF "$(WAIT_PICK)" $(WAIT_BAD)/rtl/rte_tracker.sv
	sed -i "s/$(WAIT_PICK)/$(WAIT_LOWEST)/" $(WAIT_BAD)/rtl/rte_tracker.sv
	! grep -qF "$(WAIT_PICK)" $(WAIT_BAD)/rtl/rte_tracker.sv
	@echo "wait-count-bad: building the bench on the lowest-first tracker"
	verilator --binary --timing -j $(THREADS) --top-module rte_tb --Mdir $(WAIT_BAD)/obj -o bench \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
	  -CFLAGS -O0 tb/rte_tb_pkg.sv sim/fakeram_256x128.sv tests/xprop/icg_model.v \
	  $(patsubst rtl/%,$(WAIT_BAD)/rtl/%,$(RTL_FILES)) tb/rte_tb.sv > $(WAIT_BAD)/build.log 2>&1 \
	  || { tail -20 $(WAIT_BAD)/build.log; exit 1; }
	@echo "wait-count-bad: running the workload run"
	@$(WAIT_BAD)/obj/bench +test=workload +period_ns=1.0 > $(WAIT_BAD)/run.log 2>&1; \
	if grep -q "BENCH PASS" $(WAIT_BAD)/run.log; then \
	  echo "wait-count-bad: the bench passed the lowest-first tracker"; exit 1; \
	elif ! grep "BENCH FAIL update of connection .* passed over at 12 edges" $(WAIT_BAD)/run.log; then \
	  tail $(WAIT_BAD)/run.log; echo "wait-count-bad: the bench did not fail on the write-back wait"; exit 1; \
	fi
	@echo "wait-count-bad: the lowest-first tracker was refused"

# Everything CI runs on a landing
ci:
	scripts/ci_steps.sh

# Whole sign-off from a clean checkout: the layout to GDS, then the own checks of what the command
# does not measure beside the command itself. Every part runs before the verdict.
OWN_CHECKS := check-layout check-layout-bad scan-flush scan-flush-bad xprop xprop-bad queue-count-bad final-clock-report \
  read-path read-path-bad pin-order pin-order-bad scan-description scan-description-bad bist-sheet bist-sheet-bad \
  ready-cone ready-cone-bad

# SIGNOFF_FLAGS passes flags to the command, such as --record for a run of runs/
SIGNOFF_FLAGS ?=
# The command's cores, which can exceed the flow's THREADS once the layout is built
SIGNOFF_JOBS ?= $(THREADS)

signoff: final
	@mkdir -p build/checks; rm -f build/checks/own.failed
	@( failed=""; \
	  for check in $(OWN_CHECKS); do \
	    echo "signoff: own check $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  done; \
	  echo "$$failed" > build/checks/own.failed ) > build/checks/own.log 2>&1 & \
	own=$$!; \
	echo "signoff: own checks started beside the sign-off run, log build/checks/own.log"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	wait $$own; \
	cat build/checks/own.log; \
	failed=$$(cat build/checks/own.failed 2>/dev/null || echo " own-checks"); \
	[ $$status -eq 0 ] || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Clock insertion and skew of the routed design, with its extracted parasitics
final-clock-report: $(FLOW_BUILD)/final/rte.odb
	$(MAKE) --no-print-directory clock-report CLOCK_INPUT=$(FLOW_BUILD)/final/rte.odb \
	  CLOCK_SPEF=$(FLOW_BUILD)/final/rte.spef CHECKS_BUILD=build/checks/final

clean:
	rm -rf build/rte build/signoff
