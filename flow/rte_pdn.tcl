# RTE power grid
source flow/lib.tcl
source flow/rte_setup.tcl

read_db $build/floorplan/rte.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Draw rails under the rows and straps on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary

# Let pdngen find the sites of the rail stacks
# pdngen stacks each rail under every M9 strap of its net, and the macros' own grid keeps these
# stacks a halo away from the macros' pin edges. Only the sites are kept, since pdngen's stacks
# stand between the M3 tracks, and with two cuts their landings crossed five of them. The router
# of run r06 left 24 shorts and spacing errors on M3 between signal wires and those landings.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 1 -max_rows 1
define_pdn_grid -name ram -macro -cells $ram_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid ram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 1 -max_rows 1
pdngen

# Keep the rail stack sites and take out pdngen's stacks
# Its macro stacks reach each M4 pin only under the one or two M9 straps that cross the macro.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} { lappend macro_boxes [$inst getBBox] }
}
set removed 0
foreach net {VDD VSS} {
    set sites($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [string match via1_2_* [$via getName]]} continue
                lassign [$box getViaXY] x y
                set via [$box getTechVia]
                if {$via ne "NULL" && [$via getName] eq "VIA23"} {
                    set inside 0
                    foreach macro $macro_boxes {
                        if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} { set inside 1 }
                    }
                    if {!$inside} { dict lappend sites($net) $y $x }
                }
            } elseif {[$box getWireShapeType] ne "DRCFILL"} {
                continue
            }
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "grid: [expr {[dict size $sites(VDD)] + [dict size $sites(VSS)]}] rails with stack sites, $removed vias and fill of pdngen taken out"

# Lay an M8 strap over every rail row across the core, on that rail's net
# The straps follow the rails at 0.27 um and are 0.18 um wide, so each one covers the landings
# of its own net and keeps 90 nm from the other net's. A wider strap would cover rails of both
# nets, and pdngen then drops the stacks under it or, as in run r06, the strap.
set m8 [$tech findLayer M8]
set core [$block getCoreArea]
set line_width [dbu 0.18]
set rails {}
foreach net {VDD VSS} {
    set runs($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict set rails $y $net
            lappend runs($net) [list [$box xMin] [$box xMax] $y]
        }
    }
}
foreach net {VDD VSS} {
    set lines($net) {}
    set supply_wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
foreach y [lsort -integer [dict keys $rails]] {
    set net [dict get $rails $y]
    lappend lines($net) $y
    odb::dbSBox_create $supply_wire($net) $m8 [$core xMin] [expr {$y - $line_width / 2}] \
        [$core xMax] [expr {$y + $line_width / 2}] STRIPE
}
puts "grid: [llength $lines(VDD)] VDD and [llength $lines(VSS)] VSS straps on M8"

# Make a via of explicit boxes
proc make_via {name boxes} {
    set via [odb::dbVia_create [ord::get_db_block] $name]
    foreach {layer x0 y0 x1 y1} $boxes {
        odb::dbBox_create $via [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    }
    return $via
}

# Join the M8 and M9 straps of each net with 14 cuts at every crossing
# The cuts stand 114 nm apart, as in pdngen's vias. Closer V8 cuts break the deck's spacing.
set cut_pitch 114
set boxes [list M8 -781 -90 781 90 M9 -781 -90 781 90]
for {set cut 0} {$cut < 14} {incr cut} {
    set x [expr {round(($cut - 6.5) * $cut_pitch)}]
    lappend boxes V8 [expr {$x - 20}] -20 [expr {$x + 20}] 20
}
set v8 [make_via rte_v8_14 $boxes]
set crossings 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            foreach y $lines($net) {
                odb::dbSBox_create $supply_wire($net) $v8 [expr {([$box xMin] + [$box xMax]) / 2}] $y STRIPE
                incr crossings
            }
        }
    }
}
puts "grid: $crossings crossings of M8 and M9 straps joined"

# Place single vias at a point, each landing grown to the layer's minimum area along its direction
set fills {M3 {9 20} M4 {42 12} M5 {12 42} M6 {35 16} M7 {16 35}}
proc add_stack {wire x y vias layers} {
    global tech fills
    foreach via $vias {
        odb::dbSBox_create $wire [$tech findVia $via] $x $y STRIPE
    }
    foreach layer $layers {
        lassign [dict get $fills $layer] half_x half_y
        odb::dbSBox_create $wire [$tech findLayer $layer] [expr {$x - $half_x}] [expr {$y - $half_y}] \
            [expr {$x + $half_x}] [expr {$y + $half_y}] DRCFILL
    }
}

# Stack each rail at its sites with two single stacks, four M3 tracks apart
# One stack on the tracks closes one M3 track, where a two-cut landing across them closed five.
# A single stack has 74 ohm, and beside the large clock buffers one carried 76 uA, over the
# budget of its share, so every site gets two.
set m3_pitch 36
set m3_offset 18
set pair [expr {2 * $m3_pitch}]
set stacks 0
foreach net {VDD VSS} {
    set placed($net) {}
    foreach run $runs($net) {
        lassign $run left right y
        if {![dict exists $sites($net) $y]} continue
        foreach x [dict get $sites($net) $y] {
            if {$x < $left || $x > $right} continue
            set x [expr {min(max($x, $left + $pair + 50), $right - $pair - 50)}]
            set x [expr {$m3_offset + $m3_pitch * round(($x - $m3_offset) / double($m3_pitch))}]
            foreach side {-1 1} {
                add_stack $supply_wire($net) [expr {$x + $side * $pair}] $y \
                    {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78} {M3 M4 M5 M6 M7}
                incr stacks
            }
            dict lappend placed($net) $y $x
        }
    }
}
puts "grid: $stacks stacks to the rails at pdngen's sites"

# Stack the ends of rail runs that lie far from a strap of their net
# No stack stands within the macros' halo, so a rail in a channel can end 8 to 11 um from its
# first stack, and its end cells then see most of the rail drop. A run whose end is more than
# half the strap pitch from a stack gets a pair from its M8 strap 2.7 um in from that end.
set reach [dbu [expr {$strap_pitch / 2}]]
set inset [dbu [expr {$strap_pitch / 4}]]
set ends 0
foreach net {VDD VSS} {
    foreach run $runs($net) {
        lassign $run left right y
        set here {}
        if {[dict exists $placed($net) $y]} {
            foreach x [dict get $placed($net) $y] {
                if {$x >= $left && $x <= $right} { lappend here $x }
            }
        }
        set added {}
        if {[llength $here] == 0} {
            if {$right - $left <= 2 * $reach} {
                lappend added [expr {($left + $right) / 2}]
            } else {
                lappend added [expr {$left + $inset}] [expr {$right - $inset}]
            }
        } else {
            if {[tcl::mathfunc::min {*}$here] - $left > $reach} { lappend added [expr {$left + $inset}] }
            if {$right - [tcl::mathfunc::max {*}$here] > $reach} { lappend added [expr {$right - $inset}] }
        }
        foreach x $added {
            set x [expr {$m3_offset + $m3_pitch * round(($x - $m3_offset) / double($m3_pitch))}]
            foreach side {-1 1} {
                add_stack $supply_wire($net) [expr {$x + $side * $pair}] $y \
                    {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78} {M3 M4 M5 M6 M7}
            }
            incr ends
        }
    }
}
puts "grid: $ends pairs of stacks added at rail ends"

# Stack single vias from the M8 straps down to the macros' M4 supply pins
# Each M4 pin gets a stack a quarter of its length in from either end, since a 96 nm pin has
# 5 ohm/um along it. The stack steps on M7 from the pin to the nearest M8 strap of its net, and
# the columns of the two nets stand 0.5 um apart so that their steps never meet.
set stacks_down 0
set m7_pitch 64
set m7_offset 16
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    set outline [$inst getBBox]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    set width [expr {[$outline xMax] - [$outline xMin]}]
    foreach net {VDD VSS} side {-1 1} {
        set columns {}
        foreach fraction {0.25 0.75} {
            set x [expr {[$outline xMin] + $fraction * $width + $side * [dbu 0.25]}]
            lappend columns [expr {$m7_offset + $m7_pitch * round(($x - $m7_offset) / double($m7_pitch))}]
        }
        foreach pin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach shape [$pin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} continue
                set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set y [expr {$flipped ? [$outline yMax] - $middle : [$outline yMin] + $middle}]
                set nearest [lindex [lsort -integer -command [list apply {{y a b} {
                    expr {abs($a - $y) - abs($b - $y)}}} $y] $lines($net)] 0]
                set step [expr {$y - $nearest}]
                set name rte_v7_step_[string map {- n} $step]
                if {[set via [$block findVia $name]] eq "NULL"} {
                    set low [expr {min($step, 0) - 35}]
                    set high [expr {max($step, 0) + 35}]
                    set via [make_via $name [list M7 -16 $low 16 $high V7 -16 -16 16 16 M8 -27 -20 27 20]]
                }
                foreach x $columns {
                    add_stack $supply_wire($net) $x $y {VIA45 VIA56 VIA67} {M4 M5 M6}
                    odb::dbSBox_create $supply_wire($net) $via $x $nearest STRIPE
                    incr stacks_down
                }
            }
        }
    }
}
puts "grid: $stacks_down stacks to the macros' M4 supply pins"
puts "grid: rails, M8 and M9 straps and via stacks drawn"

# Check that every supply reaches every cell
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage grid
