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

# Repair slew and capacitance, setup with scan_en low and hold with it free, then route
# what changed. The routed wires of the scan enable's tree broke the slew limit at 17 pins
# at SS in run r05, among them the read clock gates' enables.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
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

# Route the changed nets
# The router can stop in pin access (DRT-1231) on a pin that the ECO did not touch. Its error
# holds only the message's number, so its output is captured and its error lines are read.
# In run r11 it stopped in its third iteration on a scan enable pin,
#   [ERROR DRT-1231] Pin u_tracker.g_slot\[3\].context_word\[89\]$_DFF_P_/SE does not have access point
# and, with that net's wires dropped, again in its third iteration on another unchanged
# flop's scan input, neither of them beside a new or resized cell. Each attempt took about
# 45 minutes. So on such a stop every signal net's wires are dropped, and the router routes
# the whole design again from the global route's guides, as the route stage does: run r11's
# route stage took 54 minutes, and neither its route nor run r10's stopped there.
proc named_pins {output} {
    set pins {}
    foreach line [regexp -all -inline {\[ERROR DRT-[0-9]+\][^\n]*} $output] {
        if {[regexp {Pin (\S+) does not have access point} $line -> pin]} { lappend pins $pin }
    }
    return $pins
}

set attempts 0
set routed ""
# tee runs its command as a list, without substitution, so the command is built as one.
# Run r12's ECO passed it in braces and stopped at its end, unable to write $build/eco/drc.rpt as named.
set route_command [list detailed_route -output_drc $build/eco/drc.rpt -droute_end_iter 64 -verbose 1]
while {[catch {tee -variable routed $route_command} message]} {
    set pins [named_pins $routed]
    if {[incr attempts] > 1 || ![llength $pins]} { error $message }
    set dropped 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    puts "eco: the router stopped ($message) at [join $pins], so the wires of all $dropped routed signal nets were dropped to route them again"
}
check_placement -verbose
global_connect

# Write the database before the extraction, which drops the router's patches
save_stage eco

# Time the new wires at both corners
extract_routed $build/eco/rte.spef
read_routed $build/eco/rte.spef {slow fast}
slacks "after the ECO"
