# Hand-off script library
source flow/lib.tcl

# Open a database, or a netlist on the kit's cells
proc open_design {input} {
    if {![file exists $input]} { error "no design $input" }
    read_kit_libs slow
    if {[string match *.v $input]} {
        read_kit_lefs
        read_verilog $input
        link_design rte
    } else {
        read_db $input
    }
    return [ord::get_db_block]
}

# Name an object as the netlist writes it, without the database's escapes
proc plain {name} {
    return [string map {\\ ""} $name]
}

# Sort port bits by name and then by index
proc port_order {a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a index_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b index_b
    if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
    if {$index_a eq ""} { set index_a -1 }
    if {$index_b eq ""} { set index_b -1 }
    return [expr {$index_a - $index_b}]
}

# Tell buffers and inverters from other cells by their Liberty function
proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {![info exists cell_kinds($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} {
            set cell_kinds($name) other
        } elseif {[$cell is_buffer]} {
            set cell_kinds($name) buffer
        } elseif {[$cell is_inverter]} {
            set cell_kinds($name) inverter
        } elseif {[$master isSequential]} {
            set cell_kinds($name) sequential
        } else {
            set cell_kinds($name) other
        }
    }
    return $cell_kinds($name)
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# List what a net reaches through buffers and inverters. Each entry is a cell pin or an output
# port, with the number of inversions on the way modulo 2, and the buffers and inverters passed.
proc net_loads {net {inversion 0} {passed {}}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind in {buffer inverter}} {
            set output [output_iterm $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend loads {*}[net_loads [$output getNet] [expr {$inversion ^ ($kind eq "inverter")}] [concat $passed [list $inst]]]
        } else {
            lappend loads [list iterm $iterm $inversion $passed]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list bterm $bterm $inversion $passed] }
    }
    return $loads
}

# Find what drives a net through buffers and inverters: a cell pin or an input port, with the
# inversions on the way modulo 2
proc net_source {net {inversion 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm $inversion] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind ni {buffer inverter}} { return [list iterm $iterm $inversion] }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [net_source [$input getNet] [expr {$inversion ^ ($kind eq "inverter")}]]
            }
        }
    }
    return [list none NULL $inversion]
}

# Name a pin or port for a report
proc pin_name {kind object} {
    if {$kind eq "bterm"} { return "port [plain [$object getName]]" }
    if {$kind eq "iterm"} {
        set inst [$object getInst]
        return "[[$inst getMaster] getName] [plain [$inst getName]]/[[$object getMTerm] getName]"
    }
    return "nothing"
}
