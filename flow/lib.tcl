# RTE flow library

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set kit_libs $::env(KIT_LIB_DIR)
set ram_master fakeram_256x128
suppress_message STA 1212

# Read the kit's layers and cells
proc read_kit_lefs {} {
    global platform ram_master
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/$ram_master.lef
}

# Read Liberty for each corner, the kit's cells first so that their units hold
proc read_kit_libs {corners} {
    global platform kit_libs ram_master
    define_corners {*}$corners
    set tags {slow SS fast FF typical TT}
    foreach corner $corners {
        set tag [dict get $tags $corner]
        foreach lib [lsort [glob $kit_libs/asap7sc7p5t_*VT_${tag}_nldm_*.lib]] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $platform/lib/NLDM/$ram_master.lib
    }
}

# Set layer and wire parasitics for estimates
# The kit gives M8 and M9 no resistance, so they take the extraction rules' values. The
# routing layers and the wire estimates then take this design's calibration.
proc set_kit_rc {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    source flow/rte_wire_rc.tcl
}

# Extract routed parasitics as sign-off does
# The extractor takes wire resistance and capacitance from the rules file but each via's
# resistance from the database's cut layer, where set_layer_rc leaves the estimates' values.
# Set the cuts to sign-off's own values first, so that the SPEF is sign-off's.
set signoff_cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
proc extract_routed {spef} {
    global platform signoff_cut_resistance
    set tech [ord::get_db_tech]
    dict for {layer ohms} $signoff_cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}

# Read one SPEF at every corner
# The kit has one set of extraction rules, so the slow and fast corners share the wires.
proc read_routed {spef corners} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Read the SDC files of one mode
proc read_mode {mode} {
    foreach file $::env(SDC_[string toupper $mode]) {
        read_sdc $file
    }
}

# Open the database of an earlier stage
proc open_stage {stage corners} {
    global build
    read_kit_libs $corners
    read_db $build/$stage/rte.odb
    set_kit_rc
}

# Save a stage's database
proc save_stage {stage {def 0}} {
    global build
    file mkdir $build/$stage
    write_db $build/$stage/rte.odb
    if {$def} {
        write_def $build/$stage/rte.def
    }
}

# Set the keep-out's routing blockages back from the router's margin to the keep-out itself,
# which the placement blockage gives, once every wire is routed
proc exact_keepout_obstructions {} {
    global keepout_route_margin
    set block [ord::get_db_block]
    set blockages [$block getBlockages]
    if {[llength $blockages] != 1} { error "keep-out: [llength $blockages] placement blockages, one expected" }
    set keepout [[lindex $blockages 0] getBBox]
    set box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
    set margin [dbu $keepout_route_margin]
    set set_back 0
    foreach obstruction [$block getObstructions] {
        set bbox [$obstruction getBBox]
        set grown [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$grown ne [lmap value $box sign {-1 -1 1 1} {expr {$value + $sign * $margin}}]} continue
        set layer [$bbox getTechLayer]
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block $layer {*}$box
        incr set_back
    }
    if {$set_back != 7} { error "keep-out: $set_back routing blockages set back, 7 expected (M1 to M7)" }
    puts [format "keep-out: 7 routing blockages set back by %.3f um to x %.3f to %.3f, y %.3f to %.3f" \
        $keepout_route_margin [um [$keepout xMin]] [um [$keepout xMax]] [um [$keepout yMin]] [um [$keepout yMax]]]
}

# Tell whether a router marker lies against the keep-out's routing margin alone: its sources are
# the keep-out's blockages and one net, and its box lies within 1 um of the keep-out but outside
# it by at least half the margin. The router sees the blockages wider by the margin, and the
# final stage sets them back, so the marker's wire then clears the keep-out by more than any
# spacing rule of M1 to M7.
proc keepout_margin_marker {sources x0 y0 x1 y1} {
    global keepout_route_margin
    set keepout [[lindex [[ord::get_db_block] getBlockages] 0] getBBox]
    set others [lsort -unique [regexp -all -inline {\S+:} [regsub -all {net:\S+} $sources {}]]]
    if {$others ne {obstruction:} || [regexp -all {net:} $sources] != 1} { return 0 }
    set kx0 [um [$keepout xMin]]
    set ky0 [um [$keepout yMin]]
    set kx1 [um [$keepout xMax]]
    set ky1 [um [$keepout yMax]]
    set near [expr {$x1 > $kx0 - 1 && $x0 < $kx1 + 1 && $y1 > $ky0 - 1 && $y0 < $ky1 + 1}]
    set clear [expr {$keepout_route_margin / 2}]
    set outside [expr {$x1 <= $kx0 - $clear || $x0 >= $kx1 + $clear || $y1 <= $ky0 - $clear || $y0 >= $ky1 + $clear}]
    return [expr {$near && $outside}]
}

# Find the macros and parse bank and role from their names
proc find_rams {} {
    global ram_master
    set rams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $ram_master} continue
        set name [$inst getName]
        if {![regexp {bank[^0-9]*([0-7])\D.*u_(seq|msg|bmp)\M} $name -> bank role]} {
            error "macro $name names no bank and role"
        }
        lappend rams [list $bank $role $inst]
    }
    return $rams
}

# Convert between microns and database units
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {units} {
    return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
