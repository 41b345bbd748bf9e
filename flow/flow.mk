# RTE implementation flow

THREADS ?= 8
# Detailed routing is most of the run and scales well, so it takes more threads
ROUTE_THREADS ?= 12
# A cap on the detailed router's iterations, for a first look at a layout that is not yet clean
ROUTE_ITERATIONS ?= 64
export ROUTE_ITERATIONS
# Fill the patched ECO, or with FINAL_SOURCE=trim or FINAL_SOURCE=route an earlier routed database as it stands
FINAL_SOURCE ?= patch
export FINAL_SOURCE
# Setup repair at placement, which CI's quick placement leaves out
PLACE_SETUP_REPAIR ?= 1
export PLACE_SETUP_REPAIR
FLOW_DESIGN ?= design.json
FLOW_BUILD ?= build/rte
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := build/kit/lib
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
KIT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
RTL_FILES = $(shell jq -r '.files[]' $(FLOW_DESIGN))

SDC_FUNC := constraints/rte_func.sdc constraints/rte_clock.sdc constraints/rte_ports.sdc
SDC_SHIFT := constraints/rte_shift.sdc constraints/rte_clock.sdc constraints/rte_ports.sdc
SDC_BIST := constraints/rte_bist.sdc constraints/rte_clock.sdc constraints/rte_ports.sdc
SDC_ALL := $(sort $(SDC_FUNC) $(SDC_SHIFT) $(SDC_BIST))
FLOW_TCL := flow/lib.tcl flow/rte_setup.tcl flow/rte_wire_rc.tcl
MODES := func shift bist

export PLATFORM_DIR KIT_LIB_DIR THREADS SDC_FUNC SDC_SHIFT SDC_BIST
export BUILD_DIR := $(FLOW_BUILD)
export DESIGN_JSON := $(FLOW_DESIGN)
export CLOCK_PERIOD_PS := 1000

OPENROAD := openroad -no_init -exit
B := $(FLOW_BUILD)

.PHONY: synth floorplan grid scan global place cts route eco final final-image ecoroute trim patch groute check-floorplan check-floorplan-bad power-sources early ci-flow FORCE

synth: $(B)/synth/rte.v
floorplan: $(B)/floorplan/rte.odb
grid: $(B)/grid/rte.odb
scan: $(B)/scan/rte.odb
global: $(B)/global/rte.odb
place: $(B)/place/rte.odb $(foreach mode,$(MODES),$(B)/place/timing_$(mode).rpt) $(B)/place/rte.png
cts: $(B)/postcts/rte.odb $(foreach mode,$(MODES),$(B)/postcts/timing_$(mode).rpt)
groute: $(B)/groute/rte.odb $(foreach mode,$(MODES),$(B)/groute/timing_$(mode).rpt)
route: $(B)/route/rte.odb
eco: $(B)/eco/rte.odb
ecoroute: $(B)/ecoroute/rte.odb
trim: $(B)/trim/rte.odb
patch: $(B)/patch/rte.odb
final: $(B)/final/rte.odb $(B)/final/rte.gds $(foreach mode,$(MODES),$(B)/final/timing_$(mode).rpt)

# Record a stage's inputs by content, so that a stage reruns only when they change
# Only the digests are kept, so that the same stage in another build folder or checkout
# counts as unchanged.
define stage_inputs
$(B)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_inputs,synth,$(FLOW_DESIGN) $(RTL_FILES) flow/synth.tcl $(KIT_LIB_DIR)/stamp))
$(eval $(call stage_inputs,floorplan,$(B)/synth/rte.v flow/rte_floorplan.tcl $(FLOW_TCL)))
$(eval $(call stage_inputs,grid,$(B)/floorplan/rte.odb flow/rte_pdn.tcl $(FLOW_TCL)))
$(eval $(call stage_inputs,scan,$(B)/grid/rte.odb flow/scan_swap.tcl $(FLOW_TCL)))
$(eval $(call stage_inputs,global,$(B)/scan/rte.odb flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_TCL) $(SDC_ALL)))
$(eval $(call stage_inputs,place,$(B)/global/rte.odb flow/place.tcl $(FLOW_TCL) $(SDC_ALL)))
$(eval $(call stage_inputs,cts,$(B)/place/rte.odb flow/cts.tcl $(FLOW_TCL) $(SDC_ALL)))
$(eval $(call stage_inputs,postcts,$(B)/cts/rte.odb flow/postcts.tcl flow/scan_restitch.tcl flow/port_clock_align.tcl $(FLOW_TCL) $(SDC_ALL)))
$(eval $(call stage_inputs,groute,$(B)/postcts/rte.odb flow/groute.tcl $(FLOW_TCL) $(SDC_ALL)))
$(eval $(call stage_inputs,route,$(B)/groute/rte.odb flow/route.tcl $(FLOW_TCL)))
$(eval $(call stage_inputs,eco,$(B)/route/rte.odb $(B)/route/rte.spef flow/eco.tcl flow/eco_area.tcl $(FLOW_TCL) $(SDC_ALL)))
$(eval $(call stage_inputs,ecoroute,$(B)/eco/rte.odb flow/eco_route.tcl flow/eco_reroute.tcl $(FLOW_TCL)))
$(eval $(call stage_inputs,trim,$(B)/ecoroute/rte.odb $(B)/ecoroute/rte.spef flow/eco_trim.tcl flow/eco_swap.tcl $(FLOW_TCL) $(SDC_ALL)))
$(eval $(call stage_inputs,patch,$(B)/trim/rte.odb $(B)/ecoroute/rte.spef flow/eco_patch.tcl $(FLOW_TCL) $(SDC_ALL)))
$(eval $(call stage_inputs,final,$(B)/$(FINAL_SOURCE)/rte.odb flow/final.tcl $(FLOW_TCL)))

# Unpack the kit's Liberty for Yosys and ABC
$(KIT_LIB_DIR)/stamp:
	@mkdir -p $(@D)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_*_nldm_2*.lib* $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_*_nldm_2*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gunzip -c $$lib > $(@D)/$$name ;; *) cp $$lib $(@D)/$$name ;; esac; \
	done
	touch $@

$(B)/synth/rte.v: $(B)/synth/inputs.sha256
	@echo "synth: $(FLOW_DESIGN)"
	TMPDIR=/tmp STAGE_DIR=$(@D) yosys -q -c flow/synth.tcl -l $(@D)/synth.log > /dev/null
	@grep -A3 "cells$$" $(@D)/area.rpt | head -1
	@grep "Chip area" $(@D)/area.rpt

$(B)/floorplan/rte.odb: $(B)/floorplan/inputs.sha256
	$(OPENROAD) flow/rte_floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep "^floorplan:" $(@D)/floorplan.log | grep -v u_macro

$(B)/grid/rte.odb: $(B)/grid/inputs.sha256
	$(OPENROAD) flow/rte_pdn.tcl > $(@D)/grid.log 2>&1 || { tail -20 $(@D)/grid.log; exit 1; }
	@grep "^grid:\|PSM-0040" $(@D)/grid.log

$(B)/scan/rte.odb: $(B)/scan/inputs.sha256
	$(OPENROAD) flow/scan_swap.tcl > $(@D)/scan.log 2>&1 || { tail -20 $(@D)/scan.log; exit 1; }
	@grep "^scan:" $(@D)/scan.log

$(B)/global/rte.odb: $(B)/global/inputs.sha256
	$(OPENROAD) flow/global_place.tcl > $(@D)/global.log 2>&1 || { tail -20 $(@D)/global.log; exit 1; }
	@grep "GPL-1014\|^scan:.*chain 0 \|^global:" $(@D)/global.log

$(B)/place/rte.odb: $(B)/place/inputs.sha256
	$(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	@grep "^place:" $(@D)/place.log

$(B)/cts/rte.odb: $(B)/cts/inputs.sha256
	$(OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	@grep "CTS-0008" $(@D)/cts.log

$(B)/postcts/rte.odb: $(B)/postcts/inputs.sha256
	$(OPENROAD) flow/postcts.tcl > $(@D)/postcts.log 2>&1 || { tail -20 $(@D)/postcts.log; exit 1; }
	@grep "^postcts:\|^restitch: 24\|^align: [0-9]" $(@D)/postcts.log | grep -v " arrives "

$(B)/groute/rte.odb: $(B)/groute/inputs.sha256
	$(OPENROAD) flow/groute.tcl > $(@D)/groute.log 2>&1 || { tail -20 $(@D)/groute.log; exit 1; }
	@grep "^groute:\|GRT-0096" -A12 $(@D)/groute.log | grep "^groute:\|^Total"

$(B)/route/rte.odb: $(B)/route/inputs.sha256
	THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep "Number of violations\|DRT-0198" $(@D)/route.log | tail -2

# Extract the routed wires in a session that saves nothing
$(B)/route/rte.spef: $(B)/route/rte.odb flow/extract.tcl
	STAGE=route $(OPENROAD) flow/extract.tcl > $(B)/route/extract.log 2>&1 || { tail -20 $(B)/route/extract.log; exit 1; }

$(B)/eco/rte.odb: $(B)/eco/inputs.sha256
	$(OPENROAD) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@grep "^eco:" $(@D)/eco.log

# Route the nets of any markers that the route leaves once more, around their blocked boxes
# The rerouted database replaces the route only with fewer markers. If that session fails or
# leaves as many, the route stands as it was and sign-off judges its markers.
$(B)/ecoroute/rte.odb: $(B)/ecoroute/inputs.sha256
	@rm -f $(@D)/drc_reroute.rpt $(@D)/rerouted.odb
	THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep "Number of violations\|DRT-0198" $(@D)/route.log | tail -2
	@test -f $(@D)/drc.rpt || { echo "ecoroute: the router wrote no marker report"; exit 1; }
	@markers=$$(grep -c "^violation type" $(@D)/drc.rpt || true); echo "ecoroute: $$markers markers after the route"; \
	if [ "$$markers" -gt 0 ]; then \
	  if THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_reroute.tcl > $(@D)/reroute.log 2>&1 \
	    && grep -q "^reroute: no marker to route again" $(@D)/reroute.log; then \
	    grep "^reroute:" $(@D)/reroute.log; echo "ecoroute: the route stands, and the final stage sets the keep-out's blockages back"; \
	  elif [ -f $(@D)/rerouted.odb ] && [ -f $(@D)/drc_reroute.rpt ]; then \
	    grep "^reroute:" $(@D)/reroute.log; after=$$(grep -c '^violation type' $(@D)/drc_reroute.rpt || true); \
	    echo "ecoroute: $$after markers after the reroute"; \
	    if [ "$$after" -lt "$$markers" ]; then mv $(@D)/rerouted.odb $@; \
	    else echo "ecoroute: the reroute removed no marker, and the route stands"; fi; \
	  else \
	    tail -20 $(@D)/reroute.log; echo "ecoroute: the reroute failed, and the route stands with its markers"; \
	  fi; \
	fi

$(B)/ecoroute/rte.spef: $(B)/ecoroute/rte.odb flow/extract.tcl
	STAGE=ecoroute $(OPENROAD) flow/extract.tcl > $(B)/ecoroute/extract.log 2>&1 || { tail -20 $(B)/ecoroute/extract.log; exit 1; }

$(B)/trim/rte.odb: $(B)/trim/inputs.sha256
	$(OPENROAD) flow/eco_trim.tcl > $(@D)/trim.log 2>&1 || { tail -20 $(@D)/trim.log; exit 1; }
	$(OPENROAD) flow/eco_swap.tcl > $(@D)/swap.log 2>&1 || { tail -20 $(@D)/swap.log; exit 1; }
	@grep "^trim:\|^swap:" $(@D)/trim.log $(@D)/swap.log

# Route the patch again, up to three times, with the nets of pins that lost their access points
# The router stopped in pin access (DRT-1231) at an untouched flop's scan enable in runs r12
# and r15. Each such pin's net is dropped and routed afresh in the next attempt.
$(B)/patch/rte.odb: $(B)/patch/inputs.sha256
	@rm -f $(@D)/no_access.txt; touch $(@D)/no_access.txt
	@for attempt in 1 2 3; do \
	  if THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_patch.tcl > $(@D)/patch_$$attempt.log 2>&1; then \
	    cp $(@D)/patch_$$attempt.log $(@D)/patch.log; \
	    grep "^patch:\|Number of violations" $(@D)/patch.log | tail -12; exit 0; fi; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(@D)/patch_$$attempt.log | head -1); \
	  if [ -z "$$pin" ]; then tail -20 $(@D)/patch_$$attempt.log; exit 1; fi; \
	  echo "patch: attempt $$attempt stopped in pin access at $$pin"; \
	  echo "$$pin" >> $(@D)/no_access.txt; \
	done; echo "patch: three attempts stopped in pin access"; exit 1

$(B)/final/rte.odb: $(B)/final/inputs.sha256
	$(OPENROAD) flow/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }

# Stream the layout, with the cells' GDS merged in, from the final DEF's folder
$(B)/final/klayout.lyt: $(B)/final/rte.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(B)/final --lef-files $(KIT_LEFS)

$(B)/final/rte.gds: $(B)/final/rte.odb $(B)/final/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=rte \
	  -rd in_def=$(B)/final/rte.def -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$@ -rd tech_file=$(B)/final/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B)/final/gds.log 2>&1 || { tail -20 $(B)/final/gds.log; rm -f $@; exit 1; }
	@if grep -q "ERROR" $(B)/final/gds.log; then grep ERROR $(B)/final/gds.log | head; rm -f $@; exit 1; fi

# Time each mode in a session of its own
define stage_report
$(B)/$(1)/timing_%.rpt: $(B)/$(1)/rte.odb flow/report.tcl
	STAGE=$(1) MODE=$$* $(OPENROAD) flow/report.tcl > $(B)/$(1)/report_$$*.log 2>&1 || { tail -20 $(B)/$(1)/report_$$*.log; exit 1; }
	@grep "^report:" $(B)/$(1)/report_$$*.log
	@if grep "STA-[0-9]*\] .* not found" $(B)/$(1)/report_$$*.log; then echo "report: a constraint of $$* mode matches nothing"; exit 1; fi
endef
$(foreach stage,place postcts groute final,$(eval $(call stage_report,$(stage))))

# Draw the placed design from the outlines that the functional report lists
$(B)/place/rte.png: $(B)/place/timing_func.rpt flow/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_image.py \
	  -rd boxes=$(B)/place/layout_boxes.txt -rd image=$@ > $(B)/place/image.log 2>&1 || { tail $(B)/place/image.log; exit 1; }

# Draw the routed signal layers of the final stream, for a run's record
final-image: $(B)/final/rte.png

$(B)/final/rte.png: $(B)/final/rte.gds flow/routed_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/routed_image.py \
	  -rd gds=$(B)/final/rte.gds -rd image=$@ > $(B)/final/image.log 2>&1 || { tail $(B)/final/image.log; exit 1; }

# Hold the placed design to the floorplan and scan plan
check-floorplan: $(B)/place/rte.odb
	CHECK_INPUT=$(B)/place/rte.odb $(OPENROAD) scripts/check_floorplan.tcl

# Rotate one macro in a copy of the placed DEF, which the check must refuse for that reason
check-floorplan-bad: $(B)/place/rte.odb
	@mkdir -p $(B)/bad
	awk '/fakeram_256x128/ && !done { sub(/\) (N|FN|S|FS) ;/, ") W ;"); done = 1 } { print }' $(B)/place/rte.def > $(B)/bad/rotated.def
	@if CHECK_INPUT=$(B)/bad/rotated.def $(OPENROAD) scripts/check_floorplan.tcl > $(B)/bad/check.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a rotated macro"; exit 1; \
	elif ! grep "^FAIL .* is R90 in the" $(B)/bad/check.log; then \
	  tail $(B)/bad/check.log; echo "check-floorplan-bad: the check failed, but not on the rotated macro"; exit 1; \
	fi
	@echo "check-floorplan-bad: the rotated macro was refused"

# Print the IR feed points at the bump sites for signoff/rte.toml
power-sources: $(B)/grid/rte.odb
	@GRID_DB=$< $(OPENROAD) scripts/power_sources.tcl | grep "^sources"

# Hold the placed design's constraints and taps to the specification's limits
early: $(B)/place/rte.odb | place
	signoff run signoff/rte.toml --early $(B)/place/rte.odb

# Everything CI runs on the flow, in a build folder of its own and without setup repair at
# placement, which took 24 of CI's 45 minutes
ci-flow:
	$(MAKE) --no-print-directory FLOW_BUILD=build/ci/rte PLACE_SETUP_REPAIR=0 place check-floorplan check-floorplan-bad early \
	  ready-cone ready-cone-bad
