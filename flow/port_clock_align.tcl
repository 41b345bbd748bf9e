# Port register clock alignment

# The port budgets count from the registers' mean clock arrival, and sign-off holds every register
# on a port path within 50 ps of that mean at every corner. The window of 15 ps leaves room for the
# routed clock wires, which in run r06 moved these registers by -22 to +25 ps against this estimate.

# Offsets in ps at the slow corner, distances in um
set port_clock_window 15.0
set leaf_window 6.0
set leaf_reach 40.0
set leaf_added_max 8

proc register_clock_arrivals {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        dict set arrivals [$inst getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    return $arrivals
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the registers that an input reaches, or that reach an output, through logic
# The clock is no data port, and scan_en is held constant by case analysis in every mode.
proc find_port_registers {} {
    set registers {}
    # The supply ports have no direction and are left out
    set inputs [get_ports -filter "direction==input"]
    set outputs [get_ports -filter "direction==output"]
    foreach port [concat $inputs $outputs] {
        set name [get_name $port]
        if {$name in {clk scan_en}} continue
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            set db_pin [sta::sta_to_db_pin $pin]
            if {$db_pin eq "NULL"} continue
            set inst [$db_pin getInst]
            if {[string match SDF* [[$inst getMaster] getName]]} {
                dict lappend registers [$inst getName] $name
            }
        }
    }
    return $registers
}

# Find the net at the head of a clock net's buffer tree: the clock port's net or a clock
# gate's output. A register may only move between leaves of one such net, or its gating
# would change.
proc clock_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return [$net getName] }
        set net [[$driver findITerm A] getNet]
    }
}

# Find the net that feeds a clock net's driver, or nothing at the head of its tree
proc feeding_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} { return "" }
            return [[$driver findITerm A] getNet]
        }
    }
    return ""
}

# Describe each clock leaf net: the mean arrival of its registers, where its driver stands
# and the head of its tree
proc find_clock_leaves {arrivals} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set times {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[dict exists $arrivals $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend times [dict get $arrivals $name]
            }
        }
        if {![llength $times] || ![info exists driver]} {
            unset -nocomplain driver
            continue
        }
        lassign [$driver getLocation] x y
        dict set leaves [$net getName] [list [mean_of $times] [um $x] [um $y] [llength $times] [clock_source $net]]
        unset driver
    }
    return $leaves
}

proc port_register_offsets {registers arrivals mean} {
    set offsets {}
    foreach name [dict keys $registers] {
        lappend offsets [expr {[dict get $arrivals $name] - $mean}]
    }
    return $offsets
}

estimate_parasitics -placement
set arrivals [register_clock_arrivals]
set align_mean [mean_of [dict values $arrivals]]
set port_registers [find_port_registers]
set offsets [port_register_offsets $port_registers $arrivals $align_mean]
puts [format "align: %d registers on port paths, offsets %.1f to %.1f ps from the mean %.1f ps" \
    [dict size $port_registers] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $align_mean]

# Leaves whose registers arrive close to the mean take the registers that are off it
set leaves [find_clock_leaves $arrivals]
set good_leaves {}
dict for {net figures} $leaves {
    if {abs([lindex $figures 0] - $align_mean) <= $leaf_window} {
        dict set good_leaves $net $figures
    }
}
puts "align: [dict size $good_leaves] of [dict size $leaves] clock leaves arrive within $leaf_window ps of the mean"

set block [ord::get_db_block]
set moved 0
set unmoved {}
set added {}
dict for {name ports} $port_registers {
    set offset [expr {[dict get $arrivals $name] - $align_mean}]
    if {abs($offset) <= $port_clock_window} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    set clock_pin [$inst findITerm CLK]
    set current [[$clock_pin getNet] getName]
    set source [clock_source [$clock_pin getNet]]
    set best ""
    set best_distance $leaf_reach
    dict for {net figures} $good_leaves {
        if {$net eq $current || [lindex $figures 4] ne $source} continue
        if {[dict exists $added $net] && [dict get $added $net] >= $leaf_added_max} continue
        set distance [expr {abs([lindex $figures 1] - $x) + abs([lindex $figures 2] - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        lappend unmoved $name
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [$block findNet $best]
    dict incr added $best
    incr moved
}

estimate_parasitics -placement
set arrivals [register_clock_arrivals]
set align_mean [mean_of [dict values $arrivals]]
set offsets [port_register_offsets $port_registers $arrivals $align_mean]
puts [format "align: %d registers moved to other leaves, offsets now %.1f to %.1f ps, %d found no leaf" \
    $moved [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $unmoved]]

# Feed late leaves from higher in the tree
# The leaves that hold late registers and hang from one net move to a branch of their own, fed
# from two levels above that net. The branch is a chain of repeaters from beside the feeding
# net's driver to the leaves, at most 80 um apart. The first one keeps the branch's wire off the
# tree, which would otherwise make every register below the feeding net later. A repeater costs
# about 30 ps at the slow corner and 80 um of wire about 15 ps, so the chain has as few as the
# spacing allows. A branch whose leaves are still late is built again from one level further up,
# never past the head of its tree, so a gated register stays behind its gate. Leaves that come
# out early are delayed in the next step.
# A clock gate whose registers are late on average can move itself instead, as a leaf of the
# tree that feeds it.
set port_branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set port_branch_spacing 80.0

proc build_branch_chain {id feed x y} {
    global block port_branch_master port_branch_spacing
    set driver [$feed getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] start_x start_y
    } else {
        set box [[lindex [$feed getBTerms] 0] getBBox]
        lassign [list [$box xMin] [$box yMin]] start_x start_y
    }
    set distance [um [expr {abs($x - $start_x) + abs($y - $start_y)}]]
    set stages [expr {max(2, 1 + int(ceil($distance / $port_branch_spacing)))}]
    set net $feed
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage - 1) / ($stages - 1)}]
        set buffer [odb::dbInst_create $block $port_branch_master port_clock_branch_${id}_${stage}_buffer]
        $buffer setLocation [expr {round($start_x + $fraction * ($x - $start_x))}] \
            [expr {round($start_y + $fraction * ($y - $start_y))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block port_clock_branch_${id}_$stage]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    return $net
}

proc remove_branch_chain {id} {
    global block
    for {set stage 1} {[set buffer [$block findInst port_clock_branch_${id}_${stage}_buffer]] ne "NULL"} {incr stage} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy [$block findNet port_clock_branch_${id}_$stage]
    }
}

# Give the late registers of each leaf a leaf buffer of their own on the head of their tree,
# where no level is left to feed a branch from
proc feed_from_head {head leaf_registers} {
    global block leaf_master
    set leaves 0
    foreach {input names} $leaf_registers {
        set x 0
        set y 0
        foreach name $names {
            lassign [[$block findInst $name] getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set index 0
        while {[$block findNet port_clock_leaf_$index] ne "NULL"} { incr index }
        set buffer [odb::dbInst_create $block $leaf_master port_clock_leaf_${index}_buffer]
        $buffer setLocation [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$block findNet $head]
        set leaf [odb::dbNet_create $block port_clock_leaf_$index]
        $leaf setSigType CLOCK
        [$buffer findITerm Y] connect $leaf
        foreach name $names {
            set clock_pin [[$block findInst $name] findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $leaf
        }
        incr leaves
    }
    return $leaves
}

# Find the clock gate at the head of each register's tree, or nothing on the ungated tree
set register_gates {}
set leaf_gates {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_gates [$leaf getName]]} {
        set driver [[$block findNet [clock_source $leaf]] getFirstOutput]
        set gate ""
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [[$driver getInst] getName]
        }
        dict set leaf_gates [$leaf getName] $gate
    }
    dict set register_gates [$inst getName] [dict get $leaf_gates [$leaf getName]]
}
set port_gates {}
dict for {name ports} $port_registers {
    set gate [dict get $register_gates $name]
    if {$gate ne "" && $gate ni $port_gates} { lappend port_gates $gate }
}

# Count the buffer levels above a clock net, up to the head of its tree
proc buffer_levels {net} {
    set levels 0
    while {[set net [feeding_net $net]] ne ""} { incr levels }
    return $levels
}

# Find the net that a branch for the leaves on a net would start from next, or nothing at the
# head of the tree
proc next_feed {parent} {
    global block branch_groups
    if {[regexp {^port_clock_branch_(\d+)_\d+$} [$parent getName] -> id]} {
        set parent [$block findNet [lindex [dict get $branch_groups $id] 0]]
    }
    return [feeding_net $parent]
}

# Find the latest port register under each branch's leaves and gates
proc branch_worst {inputs} {
    global block port_registers register_gates arrivals align_mean
    set worst -1e9
    dict for {name ports} $port_registers {
        set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
        if {[dict get $register_gates $name] ni $inputs
            && ($driver eq "NULL" || [[$driver getInst] getName] ni $inputs)} continue
        set worst [expr {max($worst, [dict get $arrivals $name] - $align_mean)}]
    }
    return $worst
}

# Find the clock input of a leaf buffer or a gate
proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
    return [$inst findITerm A]
}

# Connect a branch's leaf buffers and gates to a net
proc connect_leaves {inputs net} {
    global block
    foreach name $inputs {
        set input [clock_input [$block findInst $name]]
        $input disconnect
        $input connect $net
    }
}

set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set branch_groups {}
set branch_best {}
set branch_frozen {}
for {set pass 1} {$pass <= 6} {incr pass} {
    # Find the mean offset of every register behind each gate at a port register
    set gate_offsets {}
    dict for {name gate} $register_gates {
        if {$gate in $port_gates} { dict lappend gate_offsets $gate [expr {[dict get $arrivals $name] - $align_mean}] }
    }

    # Group the late registers by the leaf buffer or gate that moves, and the net it hangs from
    # A register moves with its whole gate where a branch inside the gate's tree would have to
    # start at the gate's output: with fewer than three buffer levels between them, or once its
    # branch has climbed that far. Such a branch gains nothing, and a leaf buffer on the output
    # loads the ICGx1 and makes every register behind it later, by 56 ps for two of them. The
    # gate moves only when its registers are late on average, so that the rest do not come early.
    set late {}
    set moved_gates {}
    dict for {name ports} $port_registers {
        if {[dict get $arrivals $name] - $align_mean <= $port_clock_window} continue
        set gate [dict get $register_gates $name]
        set leaf [[[$block findInst $name] findITerm CLK] getNet]
        set parent [feeding_net $leaf]
        if {$gate ne "" && [mean_of [dict get $gate_offsets $gate]] > $port_clock_window
            && ([buffer_levels $leaf] < 3 || [next_feed $parent] eq "")} {
            set input [$block findInst $gate]
            set parent [[$input findITerm CLK] getNet]
            if {[feeding_net $parent] eq ""} continue
            if {$gate ni $moved_gates} { lappend moved_gates $gate }
        } else {
            if {$parent eq "" || [string match port_clock_leaf_* [$leaf getName]]} continue
            set input [[$leaf getFirstOutput] getInst]
        }
        set key [list [$parent getName] [$input getName]]
        set names [expr {[dict exists $late {*}$key] ? [dict get $late {*}$key] : {}}]
        dict set late {*}$key [linsert $names end $name]
    }
    foreach gate $moved_gates {
        set values [dict get $gate_offsets $gate]
        puts [format "align: pass %d, gate %s moves, its %d registers %.1f ps late on average" \
            $pass $gate [llength $values] [mean_of $values]]
    }
    set raised 0
    set touched {}
    dict for {parent_name leaf_registers} $late {
        set id ""
        if {[regexp {^port_clock_branch_(\d+)_\d+$} $parent_name -> id]} {
            if {[dict exists $branch_frozen $id]} continue
            lassign [dict get $branch_groups $id] feed_name x y inputs
            set feed [feeding_net [$block findNet $feed_name]]
            set head $feed_name
        } else {
            set feed [feeding_net [$block findNet $parent_name]]
            set head $parent_name
        }
        # Leave a gate on its branch at the head of the tree, since a leaf buffer there would
        # take its registers out from behind it
        if {$feed eq ""} {
            set leaf_registers [dict filter $leaf_registers script {input names} {expr {$input ni $moved_gates}}]
            incr raised [feed_from_head $head $leaf_registers]
            continue
        }
        if {$id eq ""} {
            set above [feeding_net $feed]
            if {$above ne ""} { set feed $above }
            set id [dict size $branch_groups]
            set x 0
            set y 0
            set inputs [dict keys $leaf_registers]
            foreach input $inputs {
                lassign [[$block findInst $input] getLocation] input_x input_y
                incr x $input_x
                incr y $input_y
            }
            set x [expr {$x / [llength $inputs]}]
            set y [expr {$y / [llength $inputs]}]
            dict set branch_best $id [list tree $parent_name [branch_worst $inputs]]
        }
        remove_branch_chain $id
        set branch [build_branch_chain $id $feed $x $y]
        connect_leaves $inputs $branch
        dict set branch_groups $id [list [$feed getName] $x $y $inputs]
        lappend touched $id
        incr raised
    }
    if {!$raised} break
    estimate_parasitics -placement
    set arrivals [register_clock_arrivals]
    set align_mean [mean_of [dict values $arrivals]]

    # Keep each branch at the level that brought its leaves closest to the mean
    # A branch fed from higher up is longer, and in run r10 the second level made its leaves
    # 30 ps later than the first. A branch that got later goes back to its best feed and stays.
    set reverted 0
    foreach id $touched {
        lassign [dict get $branch_groups $id] feed_name x y inputs
        lassign [dict get $branch_best $id] best_kind best_name best_worst
        set worst [branch_worst $inputs]
        if {$worst < $best_worst} {
            dict set branch_best $id [list branch $feed_name $worst]
            continue
        }
        remove_branch_chain $id
        if {$best_kind eq "tree"} {
            connect_leaves $inputs [$block findNet $best_name]
        } else {
            connect_leaves $inputs [build_branch_chain $id [$block findNet $best_name] $x $y]
            dict set branch_groups $id [list $best_name $x $y $inputs]
        }
        dict set branch_frozen $id 1
        incr reverted
    }
    if {$reverted} {
        estimate_parasitics -placement
        set arrivals [register_clock_arrivals]
        set align_mean [mean_of [dict values $arrivals]]
    }
    set offsets [port_register_offsets $port_registers $arrivals $align_mean]
    puts [format "align: pass %d, %d branches for late leaves, %d put back, offsets now %.1f to %.1f ps from the mean %.1f ps" \
        $pass [dict size $branch_groups] $reverted [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $align_mean]
}

# Delay the clock of registers that are still early
# Those that share a leaf get one buffer beside them, fed from the leaf, which adds about
# 20 ps at the slow corner. A group that is still early gets another in the next pass.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set delays 0
set delay_index 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set early {}
    dict for {name ports} $port_registers {
        if {[dict get $arrivals $name] - $align_mean < -$port_clock_window} {
            set inst [$block findInst $name]
            dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst
        }
    }
    if {![dict size $early]} break
    dict for {net_name insts} $early {
        set x 0
        set y 0
        foreach inst $insts {
            lassign [$inst getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        while {[$block findInst port_clock_delay_$delay_index] ne "NULL"} { incr delay_index }
        set buffer [odb::dbInst_create $block $delay_master port_clock_delay_$delay_index]
        $buffer setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$block findNet $net_name]
        set delayed [odb::dbNet_create $block port_clock_delayed_$delay_index]
        $delayed setSigType CLOCK
        [$buffer findITerm Y] connect $delayed
        foreach inst $insts {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $delayed
        }
        incr delays
    }
    estimate_parasitics -placement
    set arrivals [register_clock_arrivals]
    set align_mean [mean_of [dict values $arrivals]]
}

set offsets [port_register_offsets $port_registers $arrivals $align_mean]
set outside {}
dict for {name ports} $port_registers {
    set offset [expr {[dict get $arrivals $name] - $align_mean}]
    if {abs($offset) > $port_clock_window} { lappend outside [format "%s (%.1f ps)" $name $offset] }
}
puts [format "align: %d clock delay buffers added, offsets now %.1f to %.1f ps from the mean %.1f ps, %d outside %.0f ps" \
    $delays [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $align_mean [llength $outside] $port_clock_window]
foreach entry $outside {
    puts "align: still off the mean: $entry"
}
