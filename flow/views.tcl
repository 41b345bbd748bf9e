# RTE hand-off views
source flow/lib.tcl

set source $::env(VIEWS_SOURCE)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set rcx_rules $platform/rcx_patterns.rules

# Fail on a view that was not written
proc written {file} {
    if {![file exists $file] || [file size $file] == 0} {
        error "views: $file was not written"
    }
    puts "views: wrote $file ([file size $file] bytes)"
}

# Open the database for one corner
proc open_source {corner} {
    global source
    read_kit_libs $corner
    read_db $source/rte.odb
    set_kit_rc
}

# Leave the driving cells out of every view, because write_timing_model adds the clock port's
# driving cell to every arc, and the chip drives the ports with cells of its own
rename set_driving_cell {}
set driving_cells 0
proc set_driving_cell {args} {
    incr ::driving_cells
}

# Tell a routed database from a placed one
proc is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

switch $step {
    layout {
        read_db $source/rte.odb

        # Write the abstract
        write_abstract_lef -bloat_occupied_layers $views/rte.lef
        written $views/rte.lef

        # Write the netlists, the logical one without taps and fill
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
                if {[lsearch -not -regexp $types {^(POWER|GROUND)$}] < 0} {
                    lappend physical [$master getName]
                }
            }
        }
        puts "views: [llength $physical] physical-only masters are left out of rte.v"
        write_verilog -remove_cells $physical $views/rte.v
        written $views/rte.v
        write_verilog -include_pwr_gnd $views/rte_pg.v
        written $views/rte_pg.v
    }

    corner {
        set corner $::env(VIEWS_CORNER)
        open_source $corner
        set routed [is_routed]
        set spef $views/rte_$corner.spef

        # Extract the routed design, or estimate the placed one
        if {$routed} {
            if {![file exists $rcx_rules]} { error "views: $rcx_rules is missing" }
            puts "views: extracting $corner parasitics with [file tail $rcx_rules]"
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $rcx_rules
            write_spef $spef
            read_spef -corner $corner $spef
        } else {
            puts "views: estimating $corner parasitics from placement, the database is not routed"
            estimate_parasitics -placement -spef_file $spef
        }
        written $spef

        # Read the functional mode, with the propagated tree once it is built
        if {$routed} { set ::clock_tree_built 1 }
        read_mode func
        if {$routed} { set_propagated_clock [all_clocks] }
        puts "views: $::driving_cells set_driving_cell commands left out"

        # Write the timing model
        write_timing_model -library_name rte_$corner -cell_name rte $views/rte_$corner.lib
        written $views/rte_$corner.lib
    }

    mode {
        set mode $::env(VIEWS_MODE)

        # Open the slow corner alone, because several corners repeat the macro derates in write_sdc
        open_source slow
        read_spef -corner slow $views/rte_slow.spef

        # Write the mode's constraints as one file
        if {[is_routed]} { set ::clock_tree_built 1 }
        read_mode $mode
        puts "views: $::driving_cells set_driving_cell commands left out"
        write_sdc -no_timestamp $views/rte_$mode.sdc
        written $views/rte_$mode.sdc
    }

    check {
        # Read the abstract with the netlist
        read_kit_libs slow
        read_kit_lefs
        read_lef $views/rte.lef
        read_verilog $views/rte.v
        link_design rte

        # Match the abstract's pins to the netlist's ports
        set master [[ord::get_db] findMaster rte]
        if {$master eq "NULL"} { error "views: rte.lef has no macro rte" }
        set ports {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            dict set ports [$bterm getName] [$bterm getIoType]
        }
        set pins 0
        set misses 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            incr pins
            set name [$mterm getName]
            if {![dict exists $ports $name] || [dict get $ports $name] ne [$mterm getIoType]} {
                puts "views: pin $name of rte.lef does not match the netlist"
                incr misses
            }
        }
        set obstructions [llength [$master getObstructions]]
        puts "views: rte.lef has $pins signal pins and $obstructions obstructions, rte.v has [dict size $ports] ports"
        if {$misses || $pins != [dict size $ports] || $obstructions == 0} {
            error "views: rte.lef does not match rte.v"
        }
    }

    default {
        error "views: unknown step $step"
    }
}
