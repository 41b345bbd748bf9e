# Macro clock branch and repair after the tree
source flow/lib.tcl
source flow/rte_setup.tcl

open_stage cts {slow fast}
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_thread_count $::env(THREADS)
set_dont_use $dont_use_cells
set block [ord::get_db_block]
estimate_parasitics -placement

# The property is in the library's unit, ps
proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the registers' mean clock arrival at the slow corner
set total 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set total [expr {$total + [clock_arrival [$inst getName]/CLK]}]
    incr count
}
set register_mean [expr {$total / $count}]
set macro_lead 60
set macro_target [expr {$register_mean - $macro_lead}]
puts [format "postcts: %d registers, mean clock arrival %.1f ps, macro target %.1f ps" $count $register_mean $macro_target]

# Collect the tree's buffered nets with their drivers' places and arrivals
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend tree_nets [list $net {*}[centre [$iterm getBBox]] \
            [clock_arrival [$inst getName]/[[$iterm getMTerm] getName]]]
    }
}
puts "postcts: [llength $tree_nets] buffered tree nets"
if {[llength $tree_nets] == 0} { error "the tree has no buffered clock nets" }

# Pick the tree net near a point whose driver arrives closest to a time
# Wire is counted at about 0.2 ps a micron.
set macro_clock_reach 150
proc pick_source {x y wanted} {
    global tree_nets macro_clock_reach
    set best ""
    set best_error 1e9
    foreach candidate $tree_nets {
        lassign $candidate net net_x net_y arrival
        set distance [um [expr {abs($net_x - $x) + abs($net_y - $y)}]]
        if {$distance > $macro_clock_reach} continue
        set error [expr {abs($arrival + 0.2 * $distance - $wanted)}]
        if {$error < $best_error} {
            set best [list $net $arrival]
            set best_error $error
        }
    }
    if {$best eq ""} { error "no tree net within $macro_clock_reach um of [um $x] [um $y]" }
    return $best
}

# Give each macro a buffer beside its clock pin
# The buffer stands a few microns outside the pin edge, on the channel side, and is fed from a
# tree net chosen so that the macro is clocked ahead of the registers by the planned lead.
set branch_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set branch_delay 25.0
set branches {}
foreach ram [lsort -index 2 [find_rams]] {
    set inst [lindex $ram 2]
    set name [$inst getName]
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} { error "$name is still on a clock net" }
    lassign [centre [$pin getBBox]] pin_x pin_y
    set box [$inst getBBox]
    set west [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
    set x [expr {$west ? $pin_x - [dbu 3.0] : $pin_x + [dbu 2.0]}]

    set index [llength $branches]
    set buffer [odb::dbInst_create $block $branch_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [pick_source $x $pin_y [expr {$macro_target - $branch_delay}]] source arrival
    [$buffer findITerm A] connect $source
    lappend branches [list $name $buffer $x $pin_y $arrival]
}
detailed_placement
estimate_parasitics -placement

# Move each branch to another source by the error that the estimate shows, twice
for {set pass 1} {$pass <= 2} {incr pass} {
    set next {}
    foreach branch $branches {
        lassign $branch name buffer x y arrival
        set error [expr {[clock_arrival $name/clk] - $macro_target}]
        set input [$buffer findITerm A]
        if {abs($error) > 10} {
            $input disconnect
            lassign [pick_source $x $y [expr {$arrival - $error}]] source arrival
            $input connect $source
        }
        lappend next [list $name $buffer $x $y $arrival]
    }
    set branches $next
    estimate_parasitics -placement
}

# Report the macros' arrivals
set macro_total 0.0
foreach branch $branches {
    lassign $branch name buffer
    set arrival [clock_arrival $name/clk]
    set macro_total [expr {$macro_total + $arrival}]
    puts [format "postcts: %-28s from %-34s arrives %.1f ps" $name \
        [[[$buffer findITerm A] getNet] getName] $arrival]
}
set macro_mean [expr {$macro_total / [llength $branches]}]
puts [format "postcts: macros' mean arrival %.1f ps, %.1f ps ahead of the registers' mean" \
    $macro_mean [expr {$register_mean - $macro_mean}]]

# Read the constraints again, so that port budgets count from the tree's mean
read_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "postcts: before repair, setup %.1f ps, hold %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Repair setup with scan_en low, as the functional mode is signed off
set hold_margin 5
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Repair hold with scan_en free, so that the shift paths are repaired too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "postcts: after repair, setup %.1f ps, hold %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

save_stage postcts
