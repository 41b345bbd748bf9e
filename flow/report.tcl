# Stage report for one mode
source flow/lib.tcl
source flow/rte_setup.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
open_stage $stage $corner
set built [expr {$stage ni {place global}}]
if {$built} { set ::clock_tree_built 1 }
read_mode $mode
if {$built} { set_propagated_clock [all_clocks] }
set block [ord::get_db_block]

# Time the gated registers in shift mode by holding each clock gate's SE low instead of scan_en
# high. OpenSTA passes no clock edge through an ICG whose SE is held at 1, so every register
# behind one would read as unclocked; with ENA left free the gate passes the clock as it does
# in silicon. Sign-off times the committed SDC as it stands.
if {$mode eq "shift"} {
    suppress_message STA 1521
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set_case_analysis 0 [get_pins [$inst getName]/SE]
        }
    }
}
set report $build/$stage/timing_${mode}[expr {$corner eq "slow" ? "" : "_$corner"}].rpt

# Estimate parasitics as the stage allows
switch $stage {
    place - postcts { estimate_parasitics -placement }
    groute { estimate_parasitics -global_routing }
    default {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    }
}

# Count cells and utilization
set cells 0
set taps 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
    } else {
        incr cells
    }
    if {[string match SDF* [$master getName]]} { incr flops }
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

# List the outlines for the layout picture
if {$mode eq "func"} {
    set file [open $build/$stage/layout_boxes.txt w]
    set die [$block getDieArea]
    puts $file "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $file "keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
        puts $file "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
    close $file
}

# Time the mode
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set summary [format "report: %s %s %s cells %d taps %d flops %d cell_area %.0f utilization %.1f%% wns %.1f tns %.1f hold %.1f" \
    $stage $mode $corner $cells $taps $flops $cell_area $utilization $wns $tns $hold]
puts $summary
set file [open $report w]
puts $file $summary
close $file
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report

# Fail on an unconstrained endpoint, an unclocked register or a missing port delay
check_setup -verbose >> $report
if {![check_setup -verbose]} {
    error "report: check_setup is not clean in $mode mode"
}
