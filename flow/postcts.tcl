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
# The lead covers the macros' 50 ps hold at their command pins. In run r06 the macros led by
# 19 ps after extraction, and 73 of those pins missed hold at FF by up to 31 ps.
set macro_lead 60
set macro_target [expr {$register_mean - $macro_lead}]
puts [format "postcts: %d registers, mean clock arrival %.1f ps, macro target %.1f ps" $count $register_mean $macro_target]

# Start the macros' branch at a root buffer of its own beside the clock pin
# It shares only the port's net with the register tree, so that building it moves no register.
set clock_port_net [[$block findBTerm clk] getNet]
lassign [centre [[$block findBTerm clk] getBBox]] port_x port_y
set core [$block getCoreArea]
set root_x [expr {[$core xMin] + [dbu 190.0]}]
set root_y [expr {[$core yMin] + [dbu 3.0]}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] macro_clock_root_buffer]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_port_net
set root_net [odb::dbNet_create $block macro_clock_root]
$root_net setSigType CLOCK
[$root findITerm Y] connect $root_net

# Build a chain of repeaters from the root to a macro's clock pin
# It runs north from the root to the central band, along the band and then up or down the
# macro's pin edge, where the channel or the centre region has rows. The first repeater stands
# beside the root, so that the root's load and the other chains stay the same while one chain
# changes length. The rest are spread evenly over the path, and the last one stands beside the
# pin to drive its 25 fF. They are all BUFx12, since a stage costs more than the wire it saves.
# With BUFx4 every 40 um the far banks arrived 26 to 46 ps behind the target.
set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set band_y [expr {([$core yMin] + [$core yMax]) / 2}]
proc path_point {points distance} {
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} break
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length || $length == 0} {
            set fraction [expr {$length == 0 ? 0.0 : double($distance) / $length}]
            return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lrange $points end-1 end]
}
proc branch_path {pin} {
    global root_x root_y band_y
    lassign [centre [$pin getBBox]] pin_x pin_y
    set box [[$pin getInst] getBBox]
    set edge_x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? $pin_x - [dbu 1.5] : $pin_x + [dbu 0.5]}]
    return [list $root_x $root_y $root_x $band_y $edge_x $band_y $edge_x $pin_y]
}
proc path_length {points} {
    set length 0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} break
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}
proc build_branch {index pin stages} {
    global block branch_master root_net
    set points [branch_path $pin]
    set length [path_length $points]
    set net $root_net
    set repeaters {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        lassign [path_point $points [expr {$length * $stage / ($stages - 1)}]] x y
        set repeater [odb::dbInst_create $block $branch_master macro_clock_repeater_${index}_$stage]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $block macro_clock_${index}_$stage]
        $net setSigType CLOCK
        [$repeater findITerm Y] connect $net
        lappend repeaters $repeater
    }
    $pin connect $net
    return $repeaters
}
proc remove_branch {pin repeaters} {
    $pin disconnect
    foreach repeater $repeaters {
        set net [[$repeater findITerm Y] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $net
    }
}

# Give each macro a chain of the length that its path needs
set repeater_spacing 80.0
set branches {}
foreach ram [find_rams] {
    set pin [[lindex $ram 2] findITerm clk]
    if {[$pin getNet] ne "NULL"} { error "[[lindex $ram 2] getName] is still on a clock net" }
    set stages [expr {1 + int(ceil([um [path_length [branch_path $pin]]] / $repeater_spacing))}]
    set index [llength $branches]
    lappend branches [list $index $pin [build_branch $index $pin $stages]]
}
detailed_placement
estimate_parasitics -placement

# Lengthen or shorten each chain by the error that the estimate shows, five times, and keep
# the length that came closest. Each pass is legalized first, since moving the repeaters onto
# rows made them about 25 ps later.
set root_arrival [clock_arrival macro_clock_root_buffer/Y]
set best {}
for {set pass 1} {$pass <= 6} {incr pass} {
    set next {}
    set worst 0.0
    foreach branch $branches {
        lassign $branch index pin repeaters
        set arrival [clock_arrival [[$pin getInst] getName]/clk]
        set error [expr {$arrival - $macro_target}]
        set worst [expr {max($worst, abs($error))}]
        set stages [llength $repeaters]
        if {![dict exists $best $index] || abs($error) < [lindex [dict get $best $index] 1]} {
            dict set best $index [list $stages [expr {abs($error)}]]
        }
        if {$pass < 6} {
            set change [expr {round(-$error * $stages / ($arrival - $root_arrival))}]
            set stages [expr {max(2, $stages + $change)}]
        } else {
            set stages [lindex [dict get $best $index] 0]
        }
        if {$stages != [llength $repeaters]} {
            remove_branch $pin $repeaters
            set repeaters [build_branch $index $pin $stages]
        }
        lappend next [list $index $pin $repeaters]
    }
    set branches $next
    if {$pass < 6} { puts [format "postcts: branch pass %d, worst error %.1f ps" $pass $worst] }
    detailed_placement
    estimate_parasitics -placement
}

# Report the macros' arrivals
set macro_total 0.0
foreach branch $branches {
    lassign $branch index pin repeaters
    set name [[$pin getInst] getName]
    set arrival [clock_arrival $name/clk]
    set macro_total [expr {$macro_total + $arrival}]
    puts [format "postcts: %-28s through %2d repeaters arrives %.1f ps" $name [llength $repeaters] $arrival]
}
set macro_mean [expr {$macro_total / [llength $branches]}]
puts [format "postcts: macros' mean arrival %.1f ps, %.1f ps ahead of the registers' mean" \
    $macro_mean [expr {$register_mean - $macro_mean}]]

# Stitch the chains again along the clock tree's leaves
source flow/scan_restitch.tcl

# Bring the registers at the ports near the registers' mean arrival
source flow/port_clock_align.tcl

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
