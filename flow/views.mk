# RTE hand-off views

FINAL_STAGE ?= final
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_SOURCE = $(FLOW_BUILD)/$(FINAL_STAGE)
VIEW_CORNERS := slow typical fast
VIEW_FILES := rte.gds rte.lef rte.v rte_pg.v \
  $(foreach corner,$(VIEW_CORNERS),rte_$(corner).lib rte_$(corner).spef) \
  $(foreach mode,$(MODES),rte_$(mode).sdc)
VIEWS_TCL := flow/views.tcl $(FLOW_TCL)

export FINAL_STAGE VIEWS_DIR

.PHONY: views

views: $(VIEWS_DIR)/views.txt

# List every view with its size and checksum
$(VIEWS_DIR)/views.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(VIEWS_DIR)/lef_check.log
	@cd $(VIEWS_DIR) && for file in $(VIEW_FILES); do \
	  printf "%-18s %12d  %s\n" $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done > views.txt.new && mv views.txt.new views.txt
	@cat $@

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
