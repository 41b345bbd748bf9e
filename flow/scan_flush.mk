# Scan flush simulation

SCAN_NETLIST ?= build/rte/final/rte.v
SCAN_OUT ?= build/scan-flush
SCAN_BAD := $(SCAN_OUT)/bad

.PHONY: scan-flush scan-flush-bad

# Shift a stream through every chain of the layout netlist
scan-flush:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_OUT=$(SCAN_OUT) scripts/scan_flush.sh

# Cross two chains in a copy of the netlist, which the flush must refuse.
# The scan inputs of the 1000th and 8000th scan flops in netlist order are swapped. If both lie on
# one chain, the swap cuts a loop out of it instead, which the flush must refuse as well.
scan-flush-bad:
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
