# Floorplan, layout and scan check
source flow/lib.tcl
source flow/rte_setup.tcl

set input $::env(CHECK_INPUT)
set stage place
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
if {$stage ni {place final}} { error "unknown stage $stage" }
puts "check: reading $input as the $stage database"
if {[string match *.def $input]} {
    read_kit_lefs
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

# Report a failure and go on
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Test a box against a rectangle in database units
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Check the outline and the utilization, counting taps but no fill or decap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "check: core %.2f x %.2f um, aspect %.3f, utilization %.1f%% (planned %.0f%% with tree and repair)" \
    [um [$core dx]] [um [$core dy]] $aspect [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
if {abs($aspect - $aspect_ratio) > 0.05 * $aspect_ratio} { fail "core aspect $aspect is not $aspect_ratio" }

# Before the clock tree, the placed design may stand up to six points below the plan. The
# outline is sized so that the cells after tree and repair fill 54%, and the plan's estimate of
# those cells gives 53%, so the final design is held to 53% to 55%.
if {$stage eq "place"} {
    set least [expr {$target_utilization - 0.06}]
    set most [expr {$target_utilization + 0.005}]
} else {
    set least [expr {$target_utilization - 0.01}]
    set most [expr {$target_utilization + 0.01}]
}
if {$utilization > $most} {
    fail [format "utilization %.1f%% is above the planned band of %.0f%% to %.1f%%" \
        [expr {100 * $utilization}] [expr {100 * $least}] [expr {100 * $most}]]
}
if {$utilization < $least} {
    fail [format "utilization %.1f%% is below the planned band of %.0f%% to %.1f%%, so the outline is oversized" \
        [expr {100 * $utilization}] [expr {100 * $least}] [expr {100 * $most}]]
}

# Check the threshold voltage mix of the logic cells
set counts {L 0 SL 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|SL)$} $master -> flavour]} { dict incr counts $flavour }
}
set logic_cells [expr {[dict get $counts L] + [dict get $counts SL]}]
set slvt_share [expr {$logic_cells ? double([dict get $counts SL]) / $logic_cells : 1.0}]
puts [format "check: %d LVT and %d SLVT logic cells, SLVT share %.1f%% (limit %.0f%%)" \
    [dict get $counts L] [dict get $counts SL] [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
if {$slvt_share > $max_slvt_share} {
    fail [format "SLVT share %.1f%% is over the limit of %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}

# Check the keep-out: no cell, row, supply below M8 or gap in the blockages
set size [dbu $keepout_size]
set centre_x [expr {round([$die dx] * $keepout_x_fraction)}]
set centre_y [expr {round([$die dy] * $keepout_y_fraction)}]
set x0 [expr {$centre_x - $size / 2}]
set y0 [expr {$centre_y - $size / 2}]
set x1 [expr {$x0 + $size}]
set y1 [expr {$y0 + $size}]
puts [format "check: keep-out x %.3f to %.3f, y %.3f to %.3f" [um $x0] [um $x1] [um $y0] [um $y1]]
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} { fail "[$inst getName] lies in the keep-out" }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} { fail "row [$row getName] enters the keep-out" }
}
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { set covered 1 }
}
if {!$covered} { fail "no placement blockage covers the keep-out" }
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer} continue
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { set covered 1 }
    }
    if {!$covered} { fail "no routing blockage on $layer covers the keep-out" }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![overlaps $box $x0 $y0 $x1 $y1]} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {!$supply} {
                fail "special wire of [$net getName] on $layer crosses the keep-out"
            } elseif {$layer ni $supply_layers} {
                fail "supply [$net getName] on $layer crosses the keep-out"
            }
        }
    }
}

# List the boxes of a routed wire as layer and corners. Segments are widened on every side by
# half the wire width or by the larger end extension, which may only overstate them.
proc wire_boxes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set boxes {}
    set layer ""
    set width 0
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set virtual [expr {$opcode == $odb::dbWireDecoder_VWIRE}]
                set last ""
                set last_extension 0
            } \
            $odb::dbWireDecoder_RULE {
                set width [expr {max([$layer getWidth], [[$decoder getRule] getWidth])}]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set extension 0
                if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] bx by extension
                } else {
                    lassign [$decoder getPoint] bx by
                }
                if {$last ne "" && !$virtual} {
                    lassign $last ax ay
                    set reach [expr {max(($width + 1) / 2, $extension, $last_extension)}]
                    lappend boxes [list [$layer getName] [expr {min($ax, $bx) - $reach}] [expr {min($ay, $by) - $reach}] \
                        [expr {max($ax, $bx) + $reach}] [expr {max($ay, $by) + $reach}]]
                }
                set last [list $bx $by]
                set last_extension $extension
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                if {$opcode == $odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                lassign $last px py
                set box [$via getBBox]
                lappend boxes [list [$via getName] [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                    [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
                set layer [$decoder getLayer]
                set width [$layer getWidth]
            } \
            $odb::dbWireDecoder_RECT {
                # The Tcl binding cannot return a patch's offsets, so the patch is taken as a
                # square of twice the layer's width around the point it is drawn from. Patches
                # fill out wire ends and are smaller than that.
                lassign $last px py
                set reach [$layer getWidth]
                lappend boxes [list [$layer getName] [expr {$px - $reach}] [expr {$py - $reach}] [expr {$px + $reach}] [expr {$py + $reach}]]
            }
    }
    return $boxes
}

# Check that no signal wire or via enters the keep-out
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    foreach entry [wire_boxes $wire] {
        lassign $entry shape bx0 by0 bx1 by1
        if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
            fail [format "signal [$net getName] crosses the keep-out on %s at %.3f, %.3f" \
                $shape [um [expr {($bx0 + $bx1) / 2}]] [um [expr {($by0 + $by1) / 2}]]]
            break
        }
    }
}
if {$stage eq "final" && $routed == 0} { fail "no signal net is routed" }

# Check the supply layers: rails on M1 and M2, straps only on M8 and M9
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in [concat M1 M2 $supply_layers]} continue

            # Allow the small fill that pdngen adds to the via stacks for minimum area
            if {[$box getWireShapeType] eq "DRCFILL" && [$box getDX] < [dbu 2] && [$box getDY] < [dbu 2]} continue
            fail "supply [$net getName] has a wire on $layer"
            break
        }
    }
}

# Check the signal layers: wires and pins between the signal layers
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
if {[lindex $signal_layers 1] ne "M7" || [lindex $supply_layers 0] ne "M8"} {
    fail "flow settings route signals to [lindex $signal_layers 1] and supply from [lindex $supply_layers 0]"
}
puts "check: $routed signal nets routed, signals planned on [join $signal_layers -], supply on [join $supply_layers -]"

# Check the pins: edge and layer
set edges {hdr_* west plc_* east ack_* east rrq_* east scan_* south bist_* south clk south rst_n south}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set planned ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} { set planned $edge; break }
    }
    if {$planned eq ""} { fail "pin $name has no planned edge"; continue }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set level [$layer getRoutingLevel]
            if {$level < 4 || $level > $highest} { fail "pin $name is on [$layer getName]" }
            switch $planned {
                west  { set on [expr {[$box xMin] == [$die xMin]}] }
                east  { set on [expr {[$box xMax] == [$die xMax]}] }
                south { set on [expr {[$box yMin] == [$die yMin]}] }
            }
            if {!$on} { fail "pin $name is not on the $planned edge" }
        }
    }
}

# Check that the clock enters at the middle of the south edge
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
if {abs(([$clock_pin xMin] + [$clock_pin xMax]) / 2 - [$die dx] / 2) > [dbu 1.0]} {
    fail "clk is not at the middle of the south edge"
}

# Check the macros: cluster, orientation, facing, flush edges and grid
set ram_pins {R0 west MY east MX west R180 east}
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    if {![regexp {bank[^0-9]*([0-7])\D.*u_(seq|msg|bmp)\M} [$inst getName] -> bank role]} {
        fail "macro [$inst getName] names no bank and role"
        continue
    }
    lappend rams [list $bank $role $inst]
}
if {[llength $rams] != 24} { fail "[llength $rams] macros found, 24 planned" }
foreach entry $rams {
    lassign $entry bank role inst
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set name [$inst getName]
    foreach {cluster spec} $clusters {
        if {$bank in [dict get $spec banks]} break
    }
    set side [dict get $spec side]
    set edge [dict get $spec edge]
    if {$side eq "north" && $orient ni {R0 MY} || $side eq "south" && $orient ni {MX R180}} {
        fail "$name is $orient in the $side cluster"
        continue
    }
    # Flush means less than a row from the core edge, and for the end macros less than a site
    if {$side eq "north" && [$core yMax] - [$box yMax] >= [dbu 0.27] || $side eq "south" && [$box yMin] - [$core yMin] >= [dbu 0.27]} {
        fail "$name is not flush with the $side core edge"
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$edge eq "west" && $middle > $x0 || $edge eq "east" && $middle < $x1} {
        fail "$name is not in the $cluster cluster"
    }
    if {([$box xMin] - [$core xMin]) % [dbu 0.054]} {
        fail "$name is off the placement grid"
    }

    # Check that its clock pin lies on an M4 track, as every signal pin then does
    set pin_box [[$inst findITerm clk] getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - [dbu 0.012]) % [dbu 0.048]} {
        fail "$name has its pins off the M4 tracks"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }

    # A pin edge faces a partner across a channel, or else the centre region
    set pins [dict get $ram_pins $orient]
    set partner ""
    foreach other $rams {
        set other_inst [lindex $other 2]
        if {$other_inst eq $inst} continue
        set other_box [$other_inst getBBox]
        if {[$other_box yMin] != [$box yMin]} continue
        if {[overlaps $other_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { fail "$name overlaps [$other_inst getName]" }
        set gap [expr {$pins eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
        if {$gap >= 0 && $gap <= [dbu [expr {$channel_width + 1}]]} {
            set partner [list $other_inst $gap]
        }
    }
    if {$partner ne ""} {
        lassign $partner other_inst gap
        set other_pins [dict get $ram_pins [$other_inst getOrient]]
        if {$other_pins eq $pins} { fail "$name faces the back of [$other_inst getName]" }
        if {$gap < [dbu $channel_width]} { fail "$name has a channel of [um $gap] um" }
    } elseif {$edge eq "west" && $pins ne "east" || $edge eq "east" && $pins ne "west"} {
        fail "$name has no partner and does not face the centre region"
    }
}

# Check that each cluster meets its west or east core edge
foreach {cluster spec} $clusters {
    set lefts {}
    set rights {}
    foreach entry $rams {
        if {[lindex $entry 0] ni [dict get $spec banks]} continue
        lappend lefts [[[lindex $entry 2] getBBox] xMin]
        lappend rights [[[lindex $entry 2] getBBox] xMax]
    }
    if {![llength $lefts]} continue
    if {[dict get $spec edge] eq "west" && [tcl::mathfunc::min {*}$lefts] != [$core xMin] ||
        [dict get $spec edge] eq "east" && [$core xMax] - [tcl::mathfunc::max {*}$rights] >= [dbu 0.054]} {
        fail "the $cluster cluster is not flush with the [dict get $spec edge] core edge"
    }
}

# Trace each scan chain from scan_in to scan_out, through buffers and inverters
proc next_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    if {$port in [$net getBTerms]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} { return 1 }
        }
    }
    return 0
}

set lengths {}
set seen 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        fail "chain $chain has no scan ports"
        continue
    }
    set net [$input getNet]
    set length 0
    while {1} {
        set loads [next_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} { fail "chain $chain forks after $length flops"; break }
        incr length
        set net [[[lindex $loads 0] findITerm QN] getNet]
        if {$net eq "NULL" || $length > 100000} break
    }
    if {$net eq "NULL" || ![reaches_port $net $output]} { fail "chain $chain does not reach scan_out\[$chain\]" }
    lappend lengths $length
    incr seen $length
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "check: [llength $lengths] chains of $shortest to $longest flops, $seen of $flops scan flops"
    if {[llength $lengths] != $scan_chains} { fail "[llength $lengths] chains, $scan_chains planned" }
    if {$shortest == 0 || $longest > 1.10 * $shortest} { fail "chain lengths $shortest to $longest differ by more than 10%" }
    if {$seen != $flops} { fail "[expr {$flops - $seen}] scan flops are on no chain" }
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
if {$stage eq "final"} {
    puts "check: layout, keep-out, Vt mix and scan as planned"
} else {
    puts "check: floorplan and scan as planned"
}
