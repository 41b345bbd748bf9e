# Timing ECO on the routed design
source flow/lib.tcl
source flow/rte_setup.tcl

open_stage route {slow fast}

# Estimate every net from its placement first, then read the routed parasitics over them
# Repair then re-estimates only the nets it changes, from placement with the calibrated wire
# values. Without an estimate source it fell back to wire-load models (EST-0027 in run r10's
# ECO) and timed new and changed nets without their wires. The routed parasitics replace the
# estimate on every net they hold: run r10's slacks as routed read the same either way
# (-75.8 ps setup, -48.7 ps hold).
estimate_parasitics -placement

# Time the routed wires at both corners
# The route stage's parasitics come from a session of their own. They are read before the SDC,
# so that at_mean_arrival picks the reference register that sign-off picks, and again after it,
# as sign-off reads them.
read_routed $build/route/rte.spef {slow fast}
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
read_routed $build/route/rte.spef {slow fast}
# The clock runs on M4 to M7, as the global route put it
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set_thread_count $::env(THREADS)
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc slacks {when} {
    unset_case_analysis [get_ports scan_en]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    set_case_analysis 0 [get_ports scan_en]
    puts [format "eco: %s, setup %.1f ps, hold %.1f ps" $when [expr {1e12 * [sta::worst_slack_cmd max]}] $hold]
}
slacks "as routed"

# Hold the routed cells in place, so that only new and resized cells move
set locked {}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# Repair slew and capacitance with scan_en free, then setup with it low and hold with it free
# The routed wires of the scan enable's tree broke the slew limit at 17 pins at SS in run r05.
# Under the functional case analysis the scan enable is a constant and carries no slew, so in
# run r12 the repair found 17 nets while sign-off found 113 pins over 320 ps, 50 of them scan
# enables. Repair leaves a margin on slew because every net is routed again below.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
slacks "after repair, before the route"

# Free the resized cells, which grew in place, so that legalization can move them too
# Repair may also have removed some of the locked cells.
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# Check the legal placement before the long route
# In run r10 five resized cells were still locked and overlapped their neighbours, which the
# check found only after 85 minutes of routing.
check_placement -verbose

# Drop the wires of every net on a new or resized cell, so that the router draws them afresh
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Drop every signal wire and save the placed design with its guides
# The router stopped in pin access (DRT-1231) in its third iteration on all three routed ECOs
# that kept the unchanged wires, each time on an unchanged flop's scan pin, for example
#   [ERROR DRT-1231] Pin u_rrq_queue.g_entry\[5\].data\[16\]$_DFF_P_/SE does not have access point
# in run r12. Dropping the wires in the same session left the router with the first attempt's
# 488 markers, which 64 iterations did not clear. The route stage, which starts in a session of
# its own from guides alone, has never stopped there. So every signal net, the clock included,
# is routed again from its guides in the next stage, and the hold margin above allows for the
# new wires.
set dropped 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
}
puts "eco: the wires of all $dropped routed signal nets were dropped"
global_connect
save_stage eco
