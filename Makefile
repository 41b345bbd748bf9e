# Kastelruth-RTE build

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/rte.toml

export TMPDIR := /tmp

.PHONY: all ci function mutants coverage xprop xprop-bad signoff final-clock-report clean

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

# Everything CI runs on a landing
ci:
	scripts/ci_steps.sh

# Whole sign-off from a clean checkout: the layout to GDS, then the own checks of what the command
# does not measure beside the command itself. Every part runs before the verdict.
OWN_CHECKS := check-layout check-layout-bad scan-flush scan-flush-bad xprop xprop-bad final-clock-report \
  read-path read-path-bad pin-order pin-order-bad scan-description scan-description-bad bist-sheet bist-sheet-bad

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
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS); status=$$?; \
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
