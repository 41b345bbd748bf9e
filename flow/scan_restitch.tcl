# Scan chain order by clock leaf

# Find the flops whose SI a net reaches through buffers and inverters, and those cells
proc scan_fanout {net} {
    set flops {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                lassign [scan_fanout [$output getNet]] more_flops more_cells
                if {[llength $more_flops]} {
                    lappend flops {*}$more_flops
                    lappend cells $inst {*}$more_cells
                }
            }
        }
    }
    return [list $flops $cells]
}

# Count the loads on a net: input pins and ports
proc scan_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

# Tell whether a net leads to a scan output port and to nothing else
proc scan_port_only {net port} {
    if {[scan_loads $net] != 1} { return 0 }
    if {$port in [$net getBTerms]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                return [scan_port_only [$output getNet] $port]
            }
        }
    }
    return 0
}

# Find the pin or port on a net through which it reaches a scan output port
# Repair buffers may carry the last flop's output to functional loads as well as to the port.
# Only a pin whose cell leads to the port alone may move to another flop, so the search goes
# past a shared buffer to the first pin beyond it that serves the port alone.
proc scan_port_sink {net port} {
    if {$port in [$net getBTerms]} { return $port }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set sink [scan_port_sink [$output getNet] $port]
            if {$sink eq ""} continue
            if {[scan_port_only [$output getNet] $port]} { return $iterm }
            # Passing a shared inverter would change the chain's polarity at the port
            if {[string match INV* [[$inst getMaster] getName]]} {
                error "restitch: [$inst getName] inverts on the way to [$port getName] and has other loads"
            }
            return $sink
        }
    }
    return ""
}

# Follow one chain from its scan_in port to its scan_out port
# Returns the flops in order, the net on the first SI, the sink that leads to scan_out and
# the buffers and inverters between flops. A fork or a missing end is an error.
proc scan_trace {block chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        error "restitch: chain $chain has no scan ports"
    }
    set net [$input getNet]
    set order {}
    set head ""
    set cells {}
    set visited {}
    while {1} {
        lassign [scan_fanout $net] loads path
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} { error "restitch: chain $chain forks after [llength $order] flops" }
        set flop [lindex $loads 0]
        if {[dict exists $visited $flop]} { error "restitch: chain $chain loops at [$flop getName]" }
        dict set visited $flop 1
        if {$head eq ""} { set head [[$flop findITerm SI] getNet] }
        lappend order $flop
        lappend cells {*}$path
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} { error "restitch: chain $chain ends at [$flop getName], whose QN is open" }
    }
    set tail [scan_port_sink $net $output]
    if {$tail eq ""} { error "restitch: chain $chain does not reach scan_out\[$chain\]" }
    if {![llength $order]} { error "restitch: chain $chain holds no flops" }
    return [list $order $head $tail $cells]
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sum the distance between neighbours on the chains, in microns
proc scan_wire {chains} {
    set length 0
    foreach order $chains {
        foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
            lassign [scan_centre $previous] x0 y0
            lassign [scan_centre $flop] x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    return [um $length]
}

# Gather flops into groups by clock net, each with its centre x, lowest y and count
proc scan_groups {flops} {
    set members {}
    foreach flop $flops {
        dict lappend members [lindex $flop 3] $flop
    }
    set groups {}
    dict for {clock_net group} $members {
        set x 0.0
        set lowest Inf
        foreach flop $group {
            set x [expr {$x + [lindex $flop 0]}]
            set lowest [expr {min($lowest, [lindex $flop 1])}]
        }
        set size [llength $group]
        lappend groups [list [expr {$x / $size}] $lowest $size $clock_net $group]
    }
    return $groups
}

# Order flops by nearest neighbour, from the point where the walk stands
proc scan_walk {flops x y} {
    set walk {}
    while {[llength $flops]} {
        set nearest 0
        set best Inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $index
            }
            incr index
        }
        lassign [lindex $flops $nearest] x y inst
        lappend walk $inst
        set flops [lreplace $flops $nearest $nearest]
    }
    return $walk
}

# Count the links between flops on one clock net
proc scan_shared_links {chains} {
    set shared 0
    foreach order $chains {
        foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
            if {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} { incr shared }
        }
    }
    return $shared
}

# Trace the present chains
set restitch_heads {}
set restitch_tails {}
set restitch_cells {}
set restitch_before {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [scan_trace $block $chain] order head tail cells
    lappend restitch_before $order
    lappend restitch_heads $head
    lappend restitch_tails $tail
    lappend restitch_cells {*}$cells
}

# List the scan flops with their clock nets
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} { error "restitch: [$inst getName] has no clock" }
    lappend scan_flops [concat [scan_centre $inst] $inst [$clock_net getName]]
}
set scan_flop_count [llength $scan_flops]
set traced 0
foreach order $restitch_before { incr traced [llength $order] }
set clock_groups [lsort -real -index 0 [scan_groups $scan_flops]]
puts "restitch: $traced of $scan_flop_count scan flops on the present chains, [llength $clock_groups] clock nets"

# Line the groups up west to east by their centres
set scan_list {}
foreach group $clock_groups {
    lappend scan_list {*}[lsort -integer -index 0 [lindex $group 4]]
}

# Cut the line into strips of equal count, one for each chain
# A strip is walked north along its west half and back south along its east half, group by
# group, so that its chain starts and ends near the scan pins on the south edge. A group on a
# strip boundary is split between two chains, which costs no link.
set restitch_after {}
set core_south [[$block getCoreArea] yMin]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $scan_flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $scan_flop_count / $scan_chains - 1}]
    set strip [lsort -real -index 0 [scan_groups [lrange $scan_list $first $last]]]
    set strip_count [expr {$last - $first + 1}]
    set north {}
    set south {}
    set placed 0
    foreach group $strip {
        set size [lindex $group 2]
        if {$placed + $size / 2.0 < $strip_count / 2.0} {
            lappend north $group
        } else {
            lappend south $group
        }
        incr placed $size
    }
    set order {}
    set x [lindex $strip 0 0]
    set y $core_south
    set groups [concat [lsort -real -index 1 $north] [lsort -real -decreasing -index 1 $south]]
    foreach group [lrange $groups 0 end-1] {
        set walk [scan_walk [lindex $group 4] $x $y]
        lappend order {*}$walk
        lassign [scan_centre [lindex $walk end]] x y
    }

    # Walk the last group back from the south edge, so that the chain ends there
    set group [lindex $groups end]
    set lowest [lindex [lsort -integer -index 1 [lindex $group 4]] 0]
    lappend order {*}[lreverse [scan_walk [lindex $group 4] [lindex $lowest 0] $core_south]]
    lappend restitch_after $order
}

# Free every SI first, so that no chain is joined to another while it is rewired
foreach order $restitch_after {
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    }
}

# Link each SI to the QN of the flop before it, and the last QN to the sink of the old tail
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [lindex $restitch_heads $chain]
    foreach flop [lindex $restitch_after $chain] {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
            [$flop findITerm QN] connect $net
        }
    }
    set tail [lindex $restitch_tails $chain]
    $tail disconnect
    $tail connect $net
}

# Remove the buffers between old neighbours that now drive nothing
set removed 0
set candidates [lsort -unique [lmap cell $restitch_cells { $cell getName }]]
set changed 1
while {$changed} {
    set changed 0
    foreach name $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set loads 0
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            lappend outputs $net
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads} continue
        odb::dbInst_destroy $inst
        foreach net $outputs { odb::dbNet_destroy $net }
        incr removed
        set changed 1
    }
}

# Trace the new chains and hold them to the plan
file mkdir $build/postcts
set report [open $build/postcts/scan_chains.rpt w]
puts $report "Scan chains after re-stitching by clock leaf"
set lengths {}
set seen {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex [scan_trace $block $chain] 0]
    if {$order ne [lindex $restitch_after $chain]} { error "restitch: chain $chain does not trace as it was linked" }
    set clock_runs 0
    set previous ""
    foreach flop $order {
        set clock_net [[[$flop findITerm CLK] getNet] getName]
        if {$clock_net ne $previous} { incr clock_runs }
        set previous $clock_net
        dict incr seen [$flop getName]
    }
    lappend lengths [llength $order]
    puts "restitch: chain $chain, [llength $order] flops, $clock_runs clock groups"
    puts $report "\nchain $chain length [llength $order] clock groups $clock_runs"
    foreach flop $order {
        puts $report "  [$flop getName]"
    }
}
close $report

# Fail on a flop missed or repeated, or on uneven lengths
if {[dict size $seen] != $scan_flop_count} {
    error "restitch: [expr {$scan_flop_count - [dict size $seen]}] scan flops are on no chain"
}
dict for {name count} $seen {
    if {$count > 1} { error "restitch: $name is on $count chains" }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.10 * $shortest} { error "restitch: chain lengths $shortest to $longest differ by more than 10%" }

# Report the links kept on one clock net and the scan wire
set links [expr {$scan_flop_count - $scan_chains}]
puts [format "restitch: %d chains of %d to %d flops, %d of %d links on one clock net (%d before), %d buffers removed" \
    $scan_chains $shortest $longest [scan_shared_links $restitch_after] $links [scan_shared_links $restitch_before] $removed]
puts [format "restitch: scan wire %.0f um between flops, %.0f um before" [scan_wire $restitch_after] [scan_wire $restitch_before]]
