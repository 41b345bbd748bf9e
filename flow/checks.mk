# RTE layout, clock and netlist checks

CHECKS_BUILD ?= build/checks
CLOCK_INPUT ?= $(B)/postcts/rte.odb
CLOCK_CORNERS := slow fast typical
LAYOUT_FAULTS := cell wire via supply slvt area

.PHONY: check-layout check-layout-bad clock-report clock-report-bad ready-cone ready-cone-bad

# Hold the routed and filled design to the floorplan, keep-out, Vt and scan plan
check-layout: $(B)/final/rte.odb
	CHECK_STAGE=final CHECK_INPUT=$< $(OPENROAD) scripts/check_floorplan.tcl

# Each faulty copy must be refused for its own reason
fault_reason_cell := lies in the keep-out
fault_reason_wire := crosses the keep-out on M4
fault_reason_via := crosses the keep-out on VIA34
fault_reason_supply := supply VDD on M5 crosses the keep-out
fault_reason_slvt := SLVT share .* is over the limit
fault_reason_area := is above the planned band

check-layout-bad: $(foreach fault,$(LAYOUT_FAULTS),$(CHECKS_BUILD)/bad/$(fault).log)
	@echo "check-layout-bad: all $(words $(LAYOUT_FAULTS)) faulty layouts were refused"

# Write the copy, check it, and drop it once refused, because a filled copy is large
$(CHECKS_BUILD)/bad/%.log: $(B)/final/rte.odb scripts/layout_fault.tcl scripts/check_floorplan.tcl
	@mkdir -p $(@D)
	FAULT=$* FAULT_INPUT=$< FAULT_OUTPUT=$(@D)/$*.odb $(OPENROAD) scripts/layout_fault.tcl > $(@D)/$*.fault.log 2>&1 || { tail $(@D)/$*.fault.log; exit 1; }
	@grep "^fault:" $(@D)/$*.fault.log
	@if CHECK_STAGE=final CHECK_INPUT=$(@D)/$*.odb $(OPENROAD) scripts/check_floorplan.tcl > $@.new 2>&1; then \
	  echo "check-layout-bad: the check passed the $* fault"; exit 1; \
	elif ! grep "^FAIL .*$(fault_reason_$*)" $@.new; then \
	  tail $@.new; echo "check-layout-bad: the check failed, but not on the $* fault"; exit 1; \
	fi
	@rm -f $(@D)/$*.odb
	@mv $@.new $@
	@echo "check-layout-bad: the $* fault was refused"

# Measure clock insertion and skew once the macro branch is in, one session for each corner
clock-report: $(foreach corner,$(CLOCK_CORNERS),$(CHECKS_BUILD)/clock/clock_$(corner).txt)

$(CHECKS_BUILD)/clock/clock_%.txt: $(CLOCK_INPUT) scripts/clock_report.tcl $(KIT_LIB_DIR)/stamp $(SDC_FUNC)
	@mkdir -p $(@D)
	CORNER=$* CLOCK_INPUT=$< CLOCK_OUTPUT_DIR=$(@D) $(OPENROAD) scripts/clock_report.tcl > $(@D)/clock_$*.log 2>&1 || { grep "^clock:\|^FAIL\|Error" $(@D)/clock_$*.log; rm -f $@; exit 1; }
	@grep "^clock:" $(@D)/clock_$*.log

# Hang the macros on the latest register's clock net in a copy, which the report must refuse
clock-report-bad: $(CLOCK_INPUT) scripts/layout_fault.tcl scripts/clock_report.tcl $(KIT_LIB_DIR)/stamp
	@mkdir -p $(CHECKS_BUILD)/bad
	FAULT=clock FAULT_INPUT=$< FAULT_OUTPUT=$(CHECKS_BUILD)/bad/clock.odb $(OPENROAD) scripts/layout_fault.tcl > $(CHECKS_BUILD)/bad/clock.fault.log 2>&1 || { tail $(CHECKS_BUILD)/bad/clock.fault.log; exit 1; }
	@grep "^fault:" $(CHECKS_BUILD)/bad/clock.fault.log
	@if CORNER=slow CLOCK_INPUT=$(CHECKS_BUILD)/bad/clock.odb CLOCK_OUTPUT_DIR=$(CHECKS_BUILD)/bad $(OPENROAD) scripts/clock_report.tcl > $(CHECKS_BUILD)/bad/clock.log 2>&1; then \
	  echo "clock-report-bad: the report passed macros behind the registers"; exit 1; \
	elif ! grep "^FAIL the macros' mean arrival is not ahead" $(CHECKS_BUILD)/bad/clock.log; then \
	  tail $(CHECKS_BUILD)/bad/clock.log; echo "clock-report-bad: the report failed, but not on the macros"; exit 1; \
	fi
	@grep "^clock: slow" $(CHECKS_BUILD)/bad/clock.log
	@rm -f $(CHECKS_BUILD)/bad/clock.odb
	@echo "clock-report-bad: the late macros were refused"

# List the registers and ports that hdr_ready's next state depends on, and refuse any that the check
# does not name, or a named group with other than its expected bits
ready-cone: $(B)/synth/rte.v scripts/ready_cone.tcl
	CONE_NETLIST=$< CONE_OUT=$(CHECKS_BUILD)/ready yosys -q -c scripts/ready_cone.tcl

# Count the released entries at once in a copy of the RTL, whose netlist the check must refuse for
# the acknowledgment queue's register
READY_BAD := $(CHECKS_BUILD)/ready-bad

ready-cone-bad: scripts/ready_cone.tcl
	rm -rf $(READY_BAD)
	mkdir -p $(READY_BAD)
	cp -r rtl $(READY_BAD)/rtl
	sed -i 's/assign ack_ok = ack_unreserved >=/assign ack_ok = ack_unreserved + ack_released >=/' $(READY_BAD)/rtl/rte_ingress.sv
	grep -q "ack_unreserved + ack_released >=" $(READY_BAD)/rtl/rte_ingress.sv
	jq '.files |= map(sub("^rtl/"; "$(READY_BAD)/rtl/"))' design.json > $(READY_BAD)/design.json
	$(MAKE) --no-print-directory FLOW_DESIGN=$(READY_BAD)/design.json FLOW_BUILD=$(READY_BAD)/rte synth
	@if CONE_NETLIST=$(READY_BAD)/rte/synth/rte.v CONE_OUT=$(READY_BAD) yosys -q -c scripts/ready_cone.tcl > $(READY_BAD)/check.log 2>&1; then \
	  echo "ready-cone-bad: the check passed a queue register in the cone"; exit 1; \
	elif ! grep "^FAIL u_ack_queue.released is in the input cone" $(READY_BAD)/check.log; then \
	  tail $(READY_BAD)/check.log; echo "ready-cone-bad: the check failed, but not on the queue register"; exit 1; \
	fi
	@echo "ready-cone-bad: the queue register in the cone was refused"
