# Slew and hold patch on the trimmed ECO
source flow/lib.tcl
source flow/rte_setup.tcl

open_stage trim {slow fast}

# Time the routed wires at both corners; the trim swapped cells but kept every wire
estimate_parasitics -placement
read_routed $build/ecoroute/rte.spef {slow fast}
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
read_routed $build/ecoroute/rte.spef {slow fast}
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set_thread_count $::env(THREADS)
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc slacks {when} {
    unset_case_analysis [get_ports scan_en]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    set_case_analysis 0 [get_ports scan_en]
    puts [format "patch: %s, setup %.1f ps, hold %.1f ps" $when [expr {1e12 * [sta::worst_slack_cmd max]}] $hold]
}
slacks "as trimmed"

# Lock every routed cell
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# Buffer the last slew and hold misses, with scan_en free
# These are few, so only their nets are routed again and every other wire stays. The ECO's
# route of the whole design moved hold by up to 18 ps (run r12: -8.2 ps at FF on one scan
# input), which a route of a few nets does not. It also lengthened long nets: in run r15 the
# wire of net35121 went from 42.2 to 47.8 fF, and its far loads from 282 to 333 ps at SS.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 0
set_case_analysis 0 [get_ports scan_en]
slacks "after slew and hold repair"

# Place the new buffers around the locked cells, then release the rest
detailed_placement
dict for {name status} $cells {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Route only the nets of the new buffers
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}

# Route the nets of pins that an earlier attempt found without access afresh
set file [open $build/patch/no_access.txt]
foreach pin [split [string trim [read $file]] "\n"] {
    if {$pin eq ""} continue
    set separator [string last / $pin]
    set name [string range $pin 0 [expr {$separator - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "patch: no cell for $pin" }
    set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
    puts "patch: [$net getName] is routed again for $pin"
    dict set touched [$net getName] $net
}
close $file
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "patch: [expr {[llength [$block getInsts]] - [dict size $cells]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $build/patch/drc.rpt -droute_end_iter 64 -verbose 1
check_placement -verbose
global_connect
save_stage patch
