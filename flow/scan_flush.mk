# Scan flush simulation

SCAN_NETLIST ?= build/rte/final/rte.v
SCAN_STIL ?= $(VIEWS_DIR)/rte.stil
SCAN_OUT ?= build/scan-flush
SCAN_BAD := $(SCAN_OUT)/bad
SCAN_MOVED := $(SCAN_OUT)/moved

export SCAN_STIL

.PHONY: scan-flush scan-flush-bad scan-flush-description-bad

# Shift a stream through every chain of the layout netlist, against the chains of the scan description
scan-flush: $(SCAN_STIL)
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_OUT=$(SCAN_OUT) scripts/scan_flush.sh

# Cross two chains in a copy of the netlist, which the flush must refuse.
# The scan inputs of the 1000th and 8000th scan flops in netlist order are swapped. If both lie on
# one chain, the swap cuts a loop out of it instead, which the flush must refuse as well.
scan-flush-bad: $(SCAN_STIL)
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	case $(SCAN_NETLIST) in \
	  *.odb) printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_NETLIST) $(SCAN_BAD)/layout.v \
	           | openroad -no_init -exit /dev/stdin > $(SCAN_BAD)/write_netlist.log 2>&1 ;; \
	  *) cp $(SCAN_NETLIST) $(SCAN_BAD)/layout.v ;; \
	esac
	awk -v first=1000 -v second=8000 ' \
	  FNR == 1 { pass++; flop = 0 } \
	  /^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ / { flop++; name[flop] = $$2 } \
	  (flop == first || flop == second) && match($$0, /\.SI\([^)]*\)/) { \
	    if (pass == 1) pin[flop] = substr($$0, RSTART, RLENGTH); \
	    else $$0 = substr($$0, 1, RSTART - 1) pin[flop == first ? second : first] substr($$0, RSTART + RLENGTH); \
	  } \
	  pass == 2 { print } \
	  END { \
	    if (!(first in pin) || !(second in pin)) exit 1; \
	    printf "scan-flush-bad: crossing %s of %s and %s of %s\n", pin[first], name[first], pin[second], name[second] > "/dev/stderr"; \
	  }' $(SCAN_BAD)/layout.v $(SCAN_BAD)/layout.v > $(SCAN_BAD)/crossed.v
	! cmp -s $(SCAN_BAD)/layout.v $(SCAN_BAD)/crossed.v
	@set -o pipefail; \
	if SCAN_NETLIST=$(SCAN_BAD)/crossed.v SCAN_OUT=$(SCAN_BAD) scripts/scan_flush.sh 2>&1 | tee $(SCAN_BAD)/run.log; then \
	  echo "scan-flush-bad: the flush passed a netlist with crossed chains"; exit 1; \
	elif ! grep -q "^scan-flush: chain .* BROKEN\|^scan-flush: the chains hold" $(SCAN_BAD)/run.log; then \
	  echo "scan-flush-bad: the flush failed, but not on a chain"; exit 1; \
	fi
	@echo "scan-flush-bad: the crossed chains were refused"

# Move the last cell of chain 0 to the head of chain 1 in a copy of the scan description, which the
# flush of the unchanged netlist must refuse on both chains
scan-flush-description-bad: $(SCAN_STIL)
	rm -rf $(SCAN_MOVED)
	mkdir -p $(SCAN_MOVED)
	awk ' \
	  FNR == 1 { pass++ } \
	  /^ *ScanChain "/ { chain = $$2 } \
	  /^ *ScanCells$$/ { listing = 1 } \
	  /^ *;$$/ { listing = 0 } \
	  pass == 1 && listing && chain == "\"chain_0\"" && /"/ { last = FNR; cell = $$NF } \
	  pass == 2 && FNR == last { next } \
	  pass == 2 && chain == "\"chain_0\"" && /^ *ScanLength / { sub(/[0-9]+/, $$2 - 1) } \
	  pass == 2 && chain == "\"chain_1\"" && /^ *ScanLength / { sub(/[0-9]+/, $$2 + 1) } \
	  pass == 2 { print } \
	  pass == 2 && chain == "\"chain_1\"" && /^ *ScanCells$$/ { print "            ! " cell } \
	  END { if (!last) exit 1; printf "scan-flush-description-bad: moved %s from chain_0 to chain_1\n", cell > "/dev/stderr" }' \
	  $(SCAN_STIL) $(SCAN_STIL) > $(SCAN_MOVED)/rte.stil
	! cmp -s $(SCAN_STIL) $(SCAN_MOVED)/rte.stil
	@set -o pipefail; \
	if SCAN_NETLIST=$(SCAN_NETLIST) SCAN_STIL=$(SCAN_MOVED)/rte.stil SCAN_OUT=$(SCAN_MOVED) scripts/scan_flush.sh 2>&1 | tee $(SCAN_MOVED)/run.log; then \
	  echo "scan-flush-description-bad: the flush passed a description that moves a cell"; exit 1; \
	elif ! grep -q "^scan-flush: chain 0 length [0-9]* .*, but the scan description gives" $(SCAN_MOVED)/run.log; then \
	  echo "scan-flush-description-bad: the flush failed, but not on the moved cell"; exit 1; \
	fi
	@echo "scan-flush-description-bad: the description that moves a cell was refused"
