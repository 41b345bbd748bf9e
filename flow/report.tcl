# Stage report for one mode
source flow/lib.tcl
source flow/rte_setup.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {slow fast}}]
open_stage $stage $corners
set built [expr {$stage ni {place global}}]
set routed [expr {$stage in {route eco final}}]
set block [ord::get_db_block]

# Read the routed parasitics before the SDC
# at_mean_arrival picks its reference register by the clock arrivals it finds when the SDC is
# read. Without the wires it picks another register than sign-off does, which moves every port
# path by that register's offset from the mean.
if {$routed} {
    set spef $build/$stage/rte.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $build/$stage/rte.odb]} {
        extract_routed $spef
    }
    read_routed $spef $corners
}

# Time the gated registers in shift mode by holding each clock gate's SE low instead of scan_en
# high. OpenSTA passes no clock edge through an ICG whose SE is held at 1, so every register
# behind one would read as unclocked; with ENA left free the gate passes the clock as it does
# in silicon. Sign-off times the committed SDC as it stands, with a copy of the clock gates'
# Liberty that passes the clock either way. Hold the pins before the SDC is read, so that
# at_mean_arrival counts the gated registers too.
if {$mode eq "shift"} {
    suppress_message STA 1521
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set_case_analysis 0 [get_pins [$inst getName]/SE]
        }
    }
}

if {$built} { set ::clock_tree_built 1 }
read_mode $mode
if {$built} { set_propagated_clock [all_clocks] }

set report $build/$stage/timing_${mode}[expr {[info exists ::env(CORNER)] ? "_$::env(CORNER)" : ""}].rpt

# Estimate parasitics as the stage allows, or read the routed ones again
# Sign-off reads its SPEF again after the SDC too, because OpenSTA keeps a net's reduced model
# from the first arrival it computes, and a load set after that would not reach it.
switch $stage {
    place - postcts { estimate_parasitics -placement }
    groute { estimate_parasitics -global_routing }
    default { read_routed $spef $corners }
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

# Time the mode: setup at the first corner, hold at each
# An endpoint fails below -1 fs. find_timing_paths also returns those at zero, which sign-off
# does not count.
proc slack_summary {side corner} {
    set failing 0
    foreach end [sta::find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end slack] < -1e-15} { incr failing }
    }
    format "%.1f tns %.1f failing %d" [worst_slack -$side -corner $corner] \
        [total_negative_slack -$side -corner $corner] $failing
}
set summary [format "report: %s %s %s cells %d taps %d flops %d cell_area %.0f utilization %.1f%% wns %s" \
    $stage $mode [join $corners ,] $cells $taps $flops $cell_area $utilization [slack_summary max [lindex $corners 0]]]
foreach corner $corners {
    append summary " hold_$corner [slack_summary min $corner]"
}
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
