# Faulty layout copies
source flow/lib.tcl
source flow/rte_setup.tcl

set fault $::env(FAULT)
set output $::env(FAULT_OUTPUT)
puts "fault: reading $::env(FAULT_INPUT) for the $fault case"
if {$fault eq "clock"} { read_kit_libs slow }
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the keep-out as the check does
set die [$block getDieArea]
set size [dbu $keepout_size]
set centre_x [expr {round([$die dx] * $keepout_x_fraction)}]
set centre_y [expr {round([$die dy] * $keepout_y_fraction)}]

# Pick the first routed signal net between cells
proc routed_net {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
            return $net
        }
    }
    error "no routed signal net"
}

switch $fault {
    cell {
        # Move one buffer to the keep-out centre
        foreach inst [$block getInsts] {
            if {[string match BUF* [[$inst getMaster] getName]]} break
        }
        $inst setLocation $centre_x $centre_y
        puts "fault: moved [$inst getName] into the keep-out"
    }
    wire {
        # Reroute one net as a branch that turns into the keep-out on M4
        set net [routed_net]
        odb::dbWire_destroy [$net getWire]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer M4] ROUTED
        set start [$encoder addPoint [expr {$centre_x - $size}] $centre_y]
        $encoder addPoint [expr {$centre_x - $size}] [expr {$centre_y + [dbu 2]}]
        $encoder newPath $start ROUTED
        $encoder addPoint $centre_x $centre_y
        $encoder end
        puts "fault: rerouted [$net getName] into the keep-out on M4"
    }
    via {
        # Reroute one net as a single M3 to M4 via at the keep-out centre
        set net [routed_net]
        odb::dbWire_destroy [$net getWire]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer M3] ROUTED
        $encoder addPoint $centre_x $centre_y
        $encoder addTechVia [$tech findVia VIA34]
        $encoder end
        puts "fault: rerouted [$net getName] as one via in the keep-out"
    }
    supply {
        # Add a VDD strap on M5 across the keep-out
        set net [$block findNet VDD]
        set swire [lindex [$net getSWires] 0]
        odb::dbSBox_create $swire [$tech findLayer M5] [expr {$centre_x - [dbu 0.5]}] [expr {$centre_y - $size}] \
            [expr {$centre_x + [dbu 0.5]}] [expr {$centre_y + $size}] STRIPE
        puts "fault: added a VDD strap on M5 across the keep-out"
    }
    slvt {
        # Swap LVT logic cells to their SLVT twins until 30% are SLVT
        set cells {L {} SL {}}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
            if {[regexp {_ASAP7_75t_(L|SL)$} $master -> flavour]} { dict lappend cells $flavour $inst }
        }
        set total [expr {[llength [dict get $cells L]] + [llength [dict get $cells SL]]}]
        set needed [expr {int(ceil(0.30 * $total)) - [llength [dict get $cells SL]]}]
        set swapped 0
        foreach inst [dict get $cells L] {
            if {$swapped >= $needed} break
            set twin [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
        }
        if {$swapped < $needed} { error "swapped only $swapped of $needed cells" }
        puts "fault: swapped $swapped of $total logic cells to SLVT"
    }
    area {
        # Add unplaced buffers until the cells and macros fill 56% of the core
        set core [$block getCoreArea]
        set used 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set count [expr {int(ceil((0.56 * [um [$core dx]] * [um [$core dy]] - $used) / $area))}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $master fault_buffer_$index
        }
        puts [format "fault: added %d buffers of %.3f um2" $count $area]
    }
    clock {
        # Move every macro clock pin onto the net of the latest register
        set_kit_rc
        read_mode func
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set macros {}
        foreach entry [find_rams] {
            lappend macros [[lindex $entry 2] findITerm clk]
        }
        set latest -1e30
        foreach pin [all_registers -edge_triggered -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival > $latest} {
                set latest $arrival
                set net [$iterm getNet]
            }
        }
        foreach iterm $macros {
            $iterm disconnect
            $iterm connect $net
        }
        puts [format "fault: moved the macro clock pins to %s, which arrives at %.1f ps" [$net getName] $latest]
    }
    default {
        error "unknown fault $fault"
    }
}

file mkdir [file dirname $output]
write_db $output
