# RTE hand-off views

FINAL_STAGE ?= final
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_SOURCE ?= $(FLOW_BUILD)/$(FINAL_STAGE)
# The run of runs/runs.rst that built the database, for the manifest
VIEWS_RUN ?= unrecorded
VIEW_CORNERS := slow typical fast
VIEW_FILES := rte.gds rte.lef rte.v rte_pg.v \
  $(foreach corner,$(VIEW_CORNERS),rte_$(corner).lib rte_$(corner).spef) \
  $(foreach mode,$(MODES),rte_$(mode).sdc) \
  rte_pins.csv rte.stil rte_bist.txt
VIEW_CHECKS := lef_check.log read_path.txt
VIEWS_TCL := flow/views.tcl $(FLOW_TCL)
HANDOFF_TCL := scripts/handoff_lib.tcl flow/lib.tcl
VIEWS_BAD := $(VIEWS_DIR)/bad

export VIEWS_SOURCE VIEWS_DIR

.PHONY: views views-bad pin-order pin-order-bad read-path read-path-bad scan-description scan-description-bad \
  bist-sheet bist-sheet-bad

views: $(VIEWS_DIR)/views.txt

# Show that each check of the hand-off refuses its faulty input
views-bad: pin-order-bad read-path-bad scan-description-bad bist-sheet-bad

# List every view with its size and checksum, and the commit and run that made it
$(VIEWS_DIR)/views.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES) $(VIEW_CHECKS)) scripts/views_manifest.sh FORCE
	scripts/views_manifest.sh $(VIEWS_DIR) $(VIEWS_SOURCE) $(VIEWS_RUN) $(VIEW_FILES)

$(VIEWS_DIR)/rte.gds: $(VIEWS_SOURCE)/rte.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/rte.lef $(VIEWS_DIR)/rte.v $(VIEWS_DIR)/rte_pg.v &: $(VIEWS_SOURCE)/rte.odb $(VIEWS_TCL)
	@mkdir -p $(@D)
	VIEWS_STEP=layout $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/layout.log 2>&1 || { tail -20 $(VIEWS_DIR)/layout.log; rm -f $(VIEWS_DIR)/rte.lef $(VIEWS_DIR)/rte.v $(VIEWS_DIR)/rte_pg.v; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/layout.log

# Write each corner's timing model in a session of its own, since with several corners loaded
# the fast model takes the slow clock-to-output
$(VIEWS_DIR)/rte_%.lib $(VIEWS_DIR)/rte_%.spef: $(VIEWS_SOURCE)/rte.odb $(VIEWS_TCL) $(SDC_FUNC) | $(KIT_LIB_DIR)/stamp
	@mkdir -p $(@D)
	VIEWS_STEP=corner VIEWS_CORNER=$* $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/corner_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/corner_$*.log; rm -f $(VIEWS_DIR)/rte_$*.lib $(VIEWS_DIR)/rte_$*.spef; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/corner_$*.log

$(VIEWS_DIR)/rte_%.sdc: $(VIEWS_SOURCE)/rte.odb $(VIEWS_TCL) $(SDC_ALL) $(VIEWS_DIR)/rte_slow.spef | $(KIT_LIB_DIR)/stamp
	VIEWS_STEP=mode VIEWS_MODE=$* $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/mode_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/mode_$*.log; rm -f $@; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/mode_$*.log

# Read the abstract back against the netlist
$(VIEWS_DIR)/lef_check.log: $(VIEWS_DIR)/rte.lef $(VIEWS_DIR)/rte.v $(VIEWS_TCL) | $(KIT_LIB_DIR)/stamp
	VIEWS_STEP=check $(OPENROAD) flow/views.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep "^views:" $@

# Tabulate the pins by edge and hold them to the interface's edges
pin-order: $(VIEWS_DIR)/rte_pins.csv

$(VIEWS_DIR)/rte_pins.csv: $(VIEWS_SOURCE)/rte.odb scripts/pin_order.tcl $(HANDOFF_TCL) doc/interface.rst
	@mkdir -p $(@D)
	PINS_INPUT=$< PINS_TABLE=$@ $(OPENROAD) scripts/pin_order.tcl > $(VIEWS_DIR)/pins.log 2>&1 || { grep "^pins:\|^FAIL\|Error" $(VIEWS_DIR)/pins.log; exit 1; }
	@grep "^pins:" $(VIEWS_DIR)/pins.log

# Move hdr_valid to the east edge in a copy of the database, which the table must refuse
pin-order-bad: $(VIEWS_SOURCE)/rte.odb scripts/handoff_fault.tcl scripts/pin_order.tcl $(HANDOFF_TCL)
	@mkdir -p $(VIEWS_BAD)
	FAULT=pin FAULT_INPUT=$< FAULT_OUTPUT=$(VIEWS_BAD)/pin.odb $(OPENROAD) scripts/handoff_fault.tcl > $(VIEWS_BAD)/pin.fault.log 2>&1 || { tail $(VIEWS_BAD)/pin.fault.log; exit 1; }
	@grep "^fault:" $(VIEWS_BAD)/pin.fault.log
	@if PINS_INPUT=$(VIEWS_BAD)/pin.odb PINS_TABLE=$(VIEWS_BAD)/rte_pins.csv $(OPENROAD) scripts/pin_order.tcl > $(VIEWS_BAD)/pins.log 2>&1; then \
	  echo "pin-order-bad: the table passed hdr_valid on the east edge"; exit 1; \
	elif ! grep "^FAIL pin hdr_valid is on the east edge, the interface gives west" $(VIEWS_BAD)/pins.log; then \
	  tail $(VIEWS_BAD)/pins.log; echo "pin-order-bad: the table failed, but not on hdr_valid"; exit 1; \
	fi
	@rm -f $(VIEWS_BAD)/pin.odb
	@echo "pin-order-bad: the moved pin was refused"

# Trace every macro read-data pin of the hand-off netlist to its register
read-path: $(VIEWS_DIR)/read_path.txt

$(VIEWS_DIR)/read_path.txt: $(VIEWS_DIR)/rte.v scripts/read_path.tcl $(HANDOFF_TCL) | $(KIT_LIB_DIR)/stamp
	READ_INPUT=$< READ_REPORT=$@ $(OPENROAD) scripts/read_path.tcl > $(VIEWS_DIR)/read_path.log 2>&1 || { grep "^read:\|^FAIL\|Error" $(VIEWS_DIR)/read_path.log; exit 1; }
	@grep "^read:" $(VIEWS_DIR)/read_path.log

# Put a scan mux in front of a bank read register in a copy of the netlist, which the check must refuse
read-path-bad: $(VIEWS_DIR)/rte.v scripts/handoff_fault.tcl scripts/read_path.tcl $(HANDOFF_TCL) | $(KIT_LIB_DIR)/stamp
	@mkdir -p $(VIEWS_BAD)
	FAULT=mux FAULT_INPUT=$< FAULT_OUTPUT=$(VIEWS_BAD)/mux.v $(OPENROAD) scripts/handoff_fault.tcl > $(VIEWS_BAD)/mux.fault.log 2>&1 || { tail $(VIEWS_BAD)/mux.fault.log; exit 1; }
	@grep "^fault:" $(VIEWS_BAD)/mux.fault.log
	@if READ_INPUT=$(VIEWS_BAD)/mux.v READ_REPORT=$(VIEWS_BAD)/read_path.txt $(OPENROAD) scripts/read_path.tcl > $(VIEWS_BAD)/read_path.log 2>&1; then \
	  echo "read-path-bad: the check passed a mux after a macro"; exit 1; \
	elif ! grep "^FAIL u_bank_0.u_seq.u_macro/rd_out\[0\] reaches AO22x1_ASAP7_75t_L read_fault_mux" $(VIEWS_BAD)/read_path.log; then \
	  tail $(VIEWS_BAD)/read_path.log; echo "read-path-bad: the check failed, but not on the mux"; exit 1; \
	fi
	@echo "read-path-bad: the mux after the macro was refused"

# Describe the chains, the shift clock and the enables in STIL
scan-description: $(VIEWS_DIR)/rte.stil

$(VIEWS_DIR)/rte.stil: $(VIEWS_SOURCE)/rte.odb scripts/scan_description.tcl $(HANDOFF_TCL) flow/rte_setup.tcl constraints/rte_shift.sdc | $(KIT_LIB_DIR)/stamp
	@mkdir -p $(@D)
	SCAN_INPUT=$< SCAN_STIL=$@ $(OPENROAD) scripts/scan_description.tcl > $(VIEWS_DIR)/scan.log 2>&1 || { grep "^scan:\|^FAIL\|Error" $(VIEWS_DIR)/scan.log; exit 1; }
	@grep "^scan:" $(VIEWS_DIR)/scan.log

# Take a clock gate's test enable from rst_n in a copy of the netlist, which the description must refuse
scan-description-bad: $(VIEWS_DIR)/rte.v scripts/handoff_fault.tcl scripts/scan_description.tcl $(HANDOFF_TCL) | $(KIT_LIB_DIR)/stamp
	@mkdir -p $(VIEWS_BAD)
	FAULT=gate FAULT_INPUT=$< FAULT_OUTPUT=$(VIEWS_BAD)/gate.v $(OPENROAD) scripts/handoff_fault.tcl > $(VIEWS_BAD)/gate.fault.log 2>&1 || { tail $(VIEWS_BAD)/gate.fault.log; exit 1; }
	@grep "^fault:" $(VIEWS_BAD)/gate.fault.log
	@if SCAN_INPUT=$(VIEWS_BAD)/gate.v SCAN_STIL=$(VIEWS_BAD)/rte.stil $(OPENROAD) scripts/scan_description.tcl > $(VIEWS_BAD)/scan.log 2>&1; then \
	  echo "scan-description-bad: the description passed a clock gate off scan_en"; exit 1; \
	elif ! grep "^FAIL clock gate .* takes SE from port rst_n" $(VIEWS_BAD)/scan.log; then \
	  tail $(VIEWS_BAD)/scan.log; echo "scan-description-bad: the description failed, but not on the clock gate"; exit 1; \
	fi
	@echo "scan-description-bad: the clock gate off scan_en was refused"

# Trace each fail bit to its macro for the test owner's sheet
bist-sheet: $(VIEWS_DIR)/rte_bist.txt

$(VIEWS_DIR)/rte_bist.txt: $(VIEWS_SOURCE)/rte.odb scripts/bist_sheet.tcl $(HANDOFF_TCL) runs/signoff.csv constraints/rte_bist.sdc | $(KIT_LIB_DIR)/stamp
	@mkdir -p $(@D)
	BIST_INPUT=$< BIST_SHEET=$@ $(OPENROAD) scripts/bist_sheet.tcl > $(VIEWS_DIR)/bist.log 2>&1 || { grep "^bist:\|^FAIL\|Error" $(VIEWS_DIR)/bist.log; exit 1; }
	@grep "^bist:" $(VIEWS_DIR)/bist.log

# Exchange the drivers of two fail bits in a copy of the netlist, which the sheet must refuse
bist-sheet-bad: $(VIEWS_DIR)/rte.v scripts/handoff_fault.tcl scripts/bist_sheet.tcl $(HANDOFF_TCL) | $(KIT_LIB_DIR)/stamp
	@mkdir -p $(VIEWS_BAD)
	FAULT=swap FAULT_INPUT=$< FAULT_OUTPUT=$(VIEWS_BAD)/swap.v $(OPENROAD) scripts/handoff_fault.tcl > $(VIEWS_BAD)/swap.fault.log 2>&1 || { tail $(VIEWS_BAD)/swap.fault.log; exit 1; }
	@grep "^fault:" $(VIEWS_BAD)/swap.fault.log
	@if BIST_INPUT=$(VIEWS_BAD)/swap.v BIST_SHEET=$(VIEWS_BAD)/rte_bist.txt $(OPENROAD) scripts/bist_sheet.tcl > $(VIEWS_BAD)/bist.log 2>&1; then \
	  echo "bist-sheet-bad: the sheet passed exchanged fail bits"; exit 1; \
	elif ! grep "^FAIL bist_fail\[0\] names u_bank_0.u_msg.u_macro" $(VIEWS_BAD)/bist.log; then \
	  tail $(VIEWS_BAD)/bist.log; echo "bist-sheet-bad: the sheet failed, but not on the exchanged bits"; exit 1; \
	fi
	@echo "bist-sheet-bad: the exchanged fail bits were refused"
