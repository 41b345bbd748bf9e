# Threshold-voltage trim of the routed ECO
source flow/lib.tcl
source flow/rte_setup.tcl

open_stage ecoroute {slow fast}

# Time the routed wires at both corners, read before and after the SDC as in the ECO
read_routed $build/ecoroute/rte.spef {slow fast}
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
read_routed $build/ecoroute/rte.spef {slow fast}
set_thread_count $::env(THREADS)
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc slacks {when} {
    unset_case_analysis [get_ports scan_en]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    set_case_analysis 0 [get_ports scan_en]
    puts [format "trim: %s, setup %.1f ps, hold %.1f ps" $when [expr {1e12 * [sta::worst_slack_cmd max]}] $hold]
}
slacks "as routed"

# Record every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Swap cells on the failing setup paths to SLVT
# Routing every net again after the ECO's repair moved setup by a few picoseconds (run r12:
# -2.1 ps at six slot context words). An LVT cell and its SLVT twin share their outline and
# pins, so the layout needs no new route. The global router follows the swaps only between
# its incremental marks, and crashed in its callback without them.
global_route -start_incremental
repair_timing -setup -setup_margin 3 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
global_route -end_incremental
slacks "after the swap"

# Write the swaps, refusing any change other than a swap between twins in place
# The resizer dropped the wires of every net on a swapped cell (13 nets in run r12, which
# sign-off's LVS found open), so this session saves no database. eco_swap.tcl applies the
# list to the routed database in a session of its own, where the wires stay.
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "trim: $name was added" }
    lassign [dict get $before $name] master location orient
    set now [$inst getMaster]
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { error "trim: $name was moved" }
    if {[$now getName] eq $master} continue
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}] ne [$now getName]} {
        error "trim: $name changed from $master to [$now getName], not its SLVT twin"
    }
    lappend swaps [list $name [$now getName]]
}
if {[llength [$block getInsts]] != [dict size $before]} { error "trim: cells were removed" }

file mkdir $build/trim
set file [open $build/trim/swaps.txt w]
foreach swap $swaps {
    puts $file $swap
}
close $file
puts "trim: [llength $swaps] cells to swap to SLVT"
