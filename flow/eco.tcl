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

# Report the utilization as the layout check counts it, taps in, fill and decap out
proc utilization {when} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    puts [format "eco: %s, utilization %.2f%%" $when [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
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

# Track the changes for the global router
global_route -start_incremental

# Move port registers that the routed clock put far off the mean
# Sign-off holds each register on a port path within 50 ps of the registers' mean clock arrival.
# The alignment after the tree keeps them within 15 ps on the estimate, but the routed clock
# spreads them wider: in run r14 from -15 to +31 ps at global route to -37.7 to +48.0 ps as
# routed, where u_bank_5.fail[0] went from -1 to +48 ps (+50.4 ps at sign-off in run r13).
# Registers more than 35 ps off move to the nearest leaf of their own tree whose registers
# arrive 5 to 35 ps from the mean on the same side. Their leaves get new guides below, and every
# clock net is routed again in the next stage.
# A move costs the paths into a late register as much setup as it takes off its clock. In run
# r17 the moves to leaves at the mean took 38 ps from the header input paths into the ingress
# counts, and u_bank_5.fail[0] (+58.4 ps) found no leaf near the mean within 60 um. With leaves
# 20 ps from the mean on the register's side, every register found one within 52 um, and the
# port registers stood at -34.3 to +32.8 ps.
set port_clock_limit 35.0
set port_leaf_target 20.0
set port_leaf_window 15.0
set port_leaf_reach 60.0
set port_leaf_added_max 4

# Find the registers that a data port reaches or that reach one
set port_registers {}
foreach port [concat [get_ports -filter "direction==input"] [get_ports -filter "direction==output"]] {
    if {[get_name $port] in {clk scan_en}} continue
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin ne "NULL" && [string match SDF* [[[$db_pin getInst] getMaster] getName]]} {
            dict set port_registers [[$db_pin getInst] getName] 1
        }
    }
}

# Measure each register's late clock arrival against the mean of all registers
proc clock_offsets {} {
    global block
    set arrivals {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        dict set arrivals [$inst getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]
    return [dict map {name arrival} $arrivals { expr {$arrival - $mean} }]
}

proc report_port_offsets {when offsets} {
    global port_registers
    set worst_early 0.0
    set worst_late 0.0
    set early_name none
    set late_name none
    dict for {name unused} $port_registers {
        set offset [dict get $offsets $name]
        if {$offset > $worst_late} { set worst_late $offset; set late_name $name }
        if {$offset < $worst_early} { set worst_early $offset; set early_name $name }
    }
    puts [format "eco: %s, port registers %.1f ps (%s) to %.1f ps (%s) from the mean clock arrival" \
        $when $worst_early $early_name $worst_late $late_name]
}

# Find the net at the head of a clock net's buffer tree
proc clock_head {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return [$net getName] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set offsets [clock_offsets]
report_port_offsets "as routed" $offsets

# Describe each leaf by its registers' mean offset, its driver's place and its head
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    set values {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $offsets $name] && [[$iterm getMTerm] getName] eq "CLK"} { lappend values [dict get $offsets $name] }
    }
    if {![llength $values]} continue
    lassign [[$driver getInst] getLocation] x y
    dict set leaves [$net getName] [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [um $x] [um $y] [clock_head $net]]
}

# Move each port register far off the mean to the nearest leaf of its own tree that arrives near it
set moved {}
set added {}
dict for {name unused} $port_registers {
    if {abs([dict get $offsets $name]) <= $port_clock_limit} continue
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set current [$clock_pin getNet]
    set head [clock_head $current]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance $port_leaf_reach
    dict for {net figures} $leaves {
        lassign $figures offset leaf_x leaf_y leaf_head
        if {$net eq [$current getName] || $leaf_head ne $head || abs(abs($offset) - $port_leaf_target) > $port_leaf_window} continue
        if {$offset * [dict get $offsets $name] < 0} continue
        if {[dict exists $added $net] && [dict get $added $net] >= $port_leaf_added_max} continue
        set distance [expr {abs($leaf_x - [um $x]) + abs($leaf_y - [um $y])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts [format "eco: %s is %.1f ps off the mean and finds no leaf within %.0f um" $name [dict get $offsets $name] $port_leaf_reach]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [$block findNet $best]
    dict incr added $best
    lappend moved $name
    puts [format "eco: %s moves from %s (%.1f ps) to %s, %.1f um away" $name [$current getName] [dict get $offsets $name] $best $best_distance]
}
puts "eco: [llength $moved] port registers moved to other clock leaves"

# Estimate the moved leaves and read the routed wires over every other net again
# The routed parasitics still name the moved pins on their old leaves, which read_spef reports
# (STA-1651) and skips. Without this, repair stopped at the moved leaves (EST-0104).
estimate_parasitics -placement
read_routed $build/route/rte.spef {slow fast}
report_port_offsets "after the moves" [clock_offsets]

# Size the placement's repair buffers down
# Timing-driven placement and the placement's slew repair size their buffers on estimates. In
# run r14 they held 1,964 um2, and the final layout stood at 55.1% utilization against the
# plan's 55.0%. Each buffer keeps 50 ps of setup slack at SS and 256 ps of slew (80% of the
# kit's 320 ps) at its loads, because every net is routed again below. The resized buffers' nets
# fall back to the placement estimate, on which repair stopped (EST-0104), so the routed
# parasitics are read again.
utilization "before area recovery"
source flow/eco_area.tcl
unset_case_analysis [get_ports scan_en]
recover_buffer_area 50 256 {^(place|wire)[0-9]+$}
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
read_routed $build/route/rte.spef {slow fast}
slacks "after area recovery"
utilization "after area recovery"

# Repair slew and capacitance with scan_en free, then setup with it low and hold with it free
# The routed wires of the scan enable's tree broke the slew limit at 17 pins at SS in run r05.
# Under the functional case analysis the scan enable is a constant and carries no slew, so in
# run r12 the repair found 17 nets while sign-off found 113 pins over 320 ps, 50 of them scan
# enables. Repair leaves a margin on slew because every net is routed again below. In run
# r15 that route added 13% to the wire of a 220 um net and took its loads from 282 to 333 ps
# past a 10% margin. With 20% the repair buffered 134 nets instead of 45 on the same database,
# for 0.03 points of utilization.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
slacks "after hold repair"

# Repair setup and hold once more
# Hold buffers on shared input nets cost setup that the hold repair did not see. In run r17 they
# took setup from +5.4 to -5.4 ps. On the same database with the leaves chosen as above, hold
# repair left +0.8 ps, and a second setup pass +5.3 ps with hold still at +10 ps.
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
slacks "after repair, before the route"
utilization "after repair, before the route"
report_port_offsets "after repair, before the route" [clock_offsets]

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
