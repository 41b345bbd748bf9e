# Kastelruth-RTE build

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/rte.toml

export TMPDIR := /tmp

.PHONY: all ci function mutants signoff clean

all: place

include flow/flow.mk
include model/cases.mk
include model/murphi/murphi.mk

# Lock, design rules and bench on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/function

# Mutants of the RTL against the bench
mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

# Everything CI runs on a landing
ci:
	scripts/ci_steps.sh

# Whole sign-off from a clean checkout
signoff: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

clean:
	rm -rf build/rte build/signoff
