# Kastelruth-RTE build

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/rte.toml

export TMPDIR := /tmp

.PHONY: all ci function mutants coverage xprop xprop-bad signoff clean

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

# Whole sign-off from a clean checkout
signoff: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

clean:
	rm -rf build/rte build/signoff
