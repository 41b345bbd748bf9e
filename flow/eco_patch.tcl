# Clock slew, slew and hold patch on the trimmed ECO
source flow/lib.tcl
source flow/rte_setup.tcl

# Time the routed wires at the three sign-off corners; the trim swapped cells but kept every wire
set corners {slow fast typical}
open_stage trim $corners

# Estimate every net from its placement, then read the routed parasitics over those they name
proc read_wires {} {
    global build corners
    estimate_parasitics -placement
    read_routed $build/ecoroute/rte.spef $corners
}

read_wires
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
read_routed $build/ecoroute/rte.spef $corners
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set_thread_count $::env(THREADS)
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc slacks {when} {
    global corners
    unset_case_analysis [get_ports scan_en]
    set holds [lmap corner $corners {format "%s %.1f ps" $corner [worst_slack -min -corner $corner]}]
    set_case_analysis 0 [get_ports scan_en]
    puts [format "patch: %s, setup %.1f ps, hold %s" $when [expr {1e12 * [sta::worst_slack_cmd max]}] [join $holds ", "]]
}

# Find the worst clock pin slew of each leaf at the typical corner, in ps
# Sign-off holds every register's clock pin to 60 ps there. STA's slew property gives the worst
# corner, so the typical scene is read on its own.
proc leaf_slews {} {
    global block
    set keys(-corner) typical
    set scenes [sta::parse_scenes_or_all keys]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set slew 0.0
        foreach vertex [[get_pins [$inst getName]/CLK] vertices] {
            foreach edge {rise fall} {
                set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
            }
        }
        set net [[$clock_pin getNet] getName]
        if {![dict exists $leaves $net] || [dict get $leaves $net] < $slew} { dict set leaves $net $slew }
    }
    return $leaves
}

proc report_leaf_slews {when leaves limit} {
    set worst 0.0
    set worst_net none
    set over 0
    dict for {net slew} $leaves {
        if {$slew > $worst} { set worst $slew; set worst_net $net }
        if {$slew > $limit} { incr over }
    }
    puts [format "patch: %s, clock pin slew at TT %.1f ps (leaf %s), %d leaves over %.0f ps" $when $worst $worst_net $over $limit]
}

slacks "as trimmed"

# Lock every routed cell
set cells {}
set masters {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [$inst getPlacementStatus]
    dict set masters [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
}

global_route -start_incremental

# Speed up the leaves whose clock pins are slow at TT
# The ECO moves port registers onto other leaves up to 60 um away, some of them driven by a
# BUFx2 delay buffer, and routes the whole clock again. Sign-off then found 67 ps at TT on one
# such acknowledgment queue leaf, against 60 ps, and its late edge took hold there to -9.5 ps at
# SS, so the leaves are fixed before the hold repair below. A BUFx4 or BUFx8 driver first takes
# the next size. On a long leaf the wire sets the slew, and a larger driver gains little (47 to
# 43 ps from BUFx8 to BUFx12 on one post-tree leaf, 43 to 40 ps for two more sizes). So any
# other buffer-driven leaf that is slow, delay buffers included, is split in two along its
# longer side, and the half away from the driver gets a twin of the driver from the same parent
# net. The 6 ps margin allows for the route of the changed nets.
set clock_slew_limit 60.0
set clock_slew_target 54.0
set clock_sizes {BUFx4 BUFx8 BUFx12}
set leaves [leaf_slews]
report_leaf_slews "as trimmed" $leaves $clock_slew_limit
set splits 0
set split_leaves {}
for {set step 1} {$step <= 3} {incr step} {
    set changed 0
    dict for {name slew} $leaves {
        if {$slew <= $clock_slew_target} continue
        set net [$block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        regexp {^([^_]+)(_.*)$} $master -> size suffix
        set index [lsearch -exact $clock_sizes $size]

        # Size the driver up
        if {$index >= 0 && $index < [llength $clock_sizes] - 1} {
            set larger [lindex $clock_sizes [expr {$index + 1}]]$suffix
            replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells $larger] 0]
            puts [format "patch: leaf %s at %.1f ps, driver %s from %s to %s" $name $slew [$driver getName] $master $larger]
            incr changed
            continue
        }

        # Split the leaf's registers at the median of its longer side
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} { lappend sinks $iterm }
        }
        if {![string match BUF* $size] || [llength $sinks] < 2} {
            puts [format "patch: leaf %s at %.1f ps, driver %s (%s) with %d registers is left" $name $slew [$driver getName] $master [llength $sinks]]
            continue
        }
        set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
        set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
        set half [expr {[llength $sorted] / 2}]
        set driver_position [lindex [$driver getLocation] $axis]
        set median [lindex $sorted $half 1]
        if {$driver_position < $median} {
            set far [lrange $sorted $half end]
        } else {
            set far [lrange $sorted 0 [expr {$half - 1}]]
        }
        set twin [odb::dbInst_create $block [$driver getMaster] clock_split_buffer_$splits]
        set twin_net [odb::dbNet_create $block clock_split_$splits]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$driver findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        set x 0
        set y 0
        foreach pair $far {
            set iterm [lindex $pair 0]
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
            $iterm disconnect
            $iterm connect $twin_net
        }
        $twin setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
        $twin setPlacementStatus PLACED
        lappend split_leaves $net
        puts [format "patch: leaf %s at %.1f ps, %d of its %d registers moved to clock_split_%d" $name $slew [llength $far] [llength $sinks] $splits]
        incr splits
        incr changed
    }
    if {!$changed} break

    # Read the wires again; the changed nets fall back to their placement estimate
    read_wires
    set leaves [leaf_slews]
    report_leaf_slews "after step $step" $leaves $clock_slew_limit
}

# Buffer the last slew and hold misses, with scan_en free
# These are few, so only their nets are routed again and every other wire stays. The ECO's
# route of the whole design moved hold by up to 18 ps (run r12: -8.2 ps at FF on one scan
# input), which a route of a few nets does not. It also lengthened long nets: in run r15 the
# wire of net35121 went from 42.2 to 47.8 fF, and its far loads from 282 to 333 ps at SS.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 2
set_case_analysis 0 [get_ports scan_en]
slacks "after slew and hold repair"

# Place the new and resized cells around the locked ones, then release the rest
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
dict for {name status} $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
check_placement -verbose

# Route only the nets of the new and resized cells and the split leaves
set touched {}
foreach net $split_leaves {
    dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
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
