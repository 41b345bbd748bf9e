# RTE floorplan
source flow/lib.tcl
source flow/rte_setup.tcl

read_kit_lefs
read_kit_libs slow
read_verilog $build/synth/rte.v
link_design rte
set block [ord::get_db_block]

# Sum the standard cells and the scan flops' growth
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF[HL]QNx(\d)_(.*)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDF[string index [$master getName] 3]x${drive}_$flavour]
        set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
        incr flops
    }
}
set rams [find_rams]
set ram [[ord::get_db] findMaster $ram_master]
set ram_width [um [$ram getWidth]]
set ram_height [um [$ram getHeight]]
set ram_area [expr {[llength $rams] * $ram_width * $ram_height}]

# Report the starting utilization of the fixed outline
set planned_cells [expr {($cell_area + $scan_growth) * (1.0 + $repair_allowance)}]
set site_width 0.054
set row_height 0.27
set grid_y [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %d cells of %.0f um2, %d flops add %.0f um2 for scan" \
    [llength [$block getInsts]] $cell_area $flops $scan_growth]
puts [format "floorplan: %.0f um2 planned for cells, %.0f um2 of macros" $planned_cells $ram_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100 * ($planned_cells + $ram_area) / ($core_width * $core_height)}]]

# Create the outline and rows
set core_x $core_margin
set core_y $core_margin
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Snap a length up to whole sites
proc sites {length} {
    return [expr {0.054 * ceil($length / 0.054 - 1e-6)}]
}

# Lift the south macros onto the M4 track grid
# Mirrored in y, the macro's M4 pins fall half a track (24 nm) off the tracks when it stands on
# the row grid, and the router found no path out of some of them. The lift puts the mirrored
# pins back on the tracks, leaving the macro off the row grid, which the halo absorbs.
set m4_pitch 0.048
set m4_offset 0.012
set clock_pin [$ram findMTerm clk]
set pin_box [lindex [[lindex [$clock_pin getMPins] 0] getGeometry] 0]
set pin_centre [expr {[um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]}]
set mirrored_centre [expr {$ram_height - $pin_centre}]
set south_lift [expr {fmod($m4_offset - $mirrored_centre - $core_y + 100 * $m4_pitch, $m4_pitch)}]
set south_lift [expr {round($south_lift * 1000) / 1000.0}]
puts [format "floorplan: south macros lifted by %.3f um onto the M4 tracks" $south_lift]

# Place the macros by cluster
set ram_pitch [sites $ram_width]
set channel [sites $channel_width]
set orientations {north,west R0 north,east MY south,west MX south,east R180}
foreach {cluster spec} $clusters {
    set banks [dict get $spec banks]
    set count [expr {3 * [llength $banks]}]
    set pairs [expr {$count / 2}]
    if {[dict get $spec edge] eq "west"} {
        set x $core_x
        set single last
    } else {
        set extent [expr {$ram_width + ($count - 1) * $ram_pitch + $pairs * $channel}]
        set x [expr {$core_x + $site_width * floor(($core_width - $extent) / $site_width + 1e-9)}]
        set single first
    }
    if {[dict get $spec side] eq "north"} {
        set y [expr {$core_y + $grid_y * floor(($core_height - $ram_height) / $grid_y + 1e-9)}]
    } else {
        set y [expr {$core_y + $south_lift}]
    }

    # Order the slots west to east, and the macros bank by bank
    set facing {}
    if {$single eq "first"} { lappend facing west }
    for {set pair 0} {$pair < $pairs} {incr pair} { lappend facing east west }
    if {$single eq "last"} { lappend facing east }
    set members {}
    foreach bank $banks {
        foreach role {seq msg bmp} {
            set found [lsearch -inline -all -index 0 [lsearch -inline -all -index 1 $rams $role] $bank]
            if {[llength $found] != 1} { error "bank $bank has [llength $found] $role macros" }
            lappend members [lindex $found 0 2]
        }
    }

    # Step across the cluster, leaving a channel between the pins of each pair
    foreach inst $members pins $facing {
        set orient [dict get $orientations [dict get $spec side],$pins]
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %-40s %-10s %-5s x %8.3f y %8.3f" [$inst getName] $cluster $orient $x $y]
        set x [expr {$x + ($pins eq "east" ? $ram_pitch + $channel : $ram_pitch)}]
    }
}

# Find the thermal keep-out on the site and row grid
set keepout_x0 [expr {$core_x + $site_width * floor(($die_width * $keepout_x_fraction - $keepout_size / 2 - $core_x) / $site_width)}]
set keepout_x1 [expr {$core_x + $site_width * ceil(($die_width * $keepout_x_fraction + $keepout_size / 2 - $core_x) / $site_width)}]
set keepout_y0 [expr {$core_y + $row_height * floor(($die_height * $keepout_y_fraction - $keepout_size / 2 - $core_y) / $row_height)}]
set keepout_y1 [expr {$core_y + $row_height * ceil(($die_height * $keepout_y_fraction + $keepout_size / 2 - $core_y) / $row_height)}]
set keepout [list [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]]
puts [format "floorplan: keep-out x %.3f to %.3f, y %.3f to %.3f" $keepout_x0 $keepout_x1 $keepout_y0 $keepout_y1]

# Place one edge's pins in order on the layer's tracks, centred on a point along the edge
proc place_edge {names edge centre} {
    global pin_layer_horizontal pin_layer_vertical pin_pitch_horizontal pin_pitch_vertical die_width
    set tracks {M4 {0.048 0.012} M5 {0.048 0.012} M6 {0.064 0.016} M7 {0.064 0.016}}
    if {$edge in {west east}} {
        set layer $pin_layer_horizontal
        set pitch $pin_pitch_horizontal
        set size {0.2 0.032}
    } else {
        set layer $pin_layer_vertical
        set pitch $pin_pitch_vertical
        set size {0.024 0.2}
    }
    lassign [dict get $tracks $layer] track offset
    set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        set along [expr {$offset + $track * round(($start - $offset) / $track)}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}

# Expand a bus into its bits, lowest first
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Place the header pins on the west edge and the egress links on the east edge
set middle [expr {$die_height / 2.0}]
place_edge [concat hdr_ready hdr_valid [bits hdr_data 160]] west $middle
place_edge [concat plc_valid [bits plc_data 96] ack_valid [bits ack_data 192] ack_credit \
    rrq_valid [bits rrq_data 96] rrq_credit] east $middle

# Place test pins across the centre region of the south edge, with the clock at the middle
set test_pins [concat rst_n bist_en bist_done [bits bist_fail 24] scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_cluster_end 0
set east_cluster_start $die_width
foreach entry $rams {
    set box [[lindex $entry 2] getBBox]
    if {[um [$box xMax]] < $die_width / 2} {
        set west_cluster_end [expr {max($west_cluster_end, [um [$box xMax]])}]
    } else {
        set east_cluster_start [expr {min($east_cluster_start, [um [$box xMin]])}]
    }
}
place_edge $test_pins south [expr {($west_cluster_end + $east_cluster_start) / 2.0}]
place_edge clk south [expr {$die_width / 2.0}]

# Cut the rows at the keep-out, keeping the pieces on either side
# The rows stop one halo short of it, so that no rail touches the routing blockage.
set keepout_left [dbu [expr {$keepout_x0 - $macro_halo}]]
set keepout_right [dbu [expr {$keepout_x1 + $macro_halo}]]
set keepout_bottom [dbu [expr {$keepout_y0 - $macro_halo}]]
set keepout_top [dbu [expr {$keepout_y1 + $macro_halo}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_bottom || [$box yMin] >= $keepout_top} continue
    if {[$box xMax] <= $keepout_left || [$box xMin] >= $keepout_right} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set left_sites [expr {($keepout_left - [$box xMin]) / $step}]
    set right_sites [expr {([$box xMax] - $keepout_right) / $step}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left_sites $step
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $keepout_right [$box yMin] $orient HORIZONTAL $right_sites $step
    }
}

# Cut the rows at the macros and insert taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $tap_min_row_width

# Block the keep-out for cells and signal routing
# Blocked only after the taps, because tapcell caps the rows on either side of a placement
# blockage with taps that stand inside it.
odb::dbBlockage_create $block {*}$keepout
set margin [dbu $keepout_route_margin]
lassign $keepout x0 y0 x1 y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

save_stage floorplan
