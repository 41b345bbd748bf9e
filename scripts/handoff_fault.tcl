# Faulty hand-off inputs
source scripts/handoff_lib.tcl

set fault $::env(FAULT)
set input $::env(FAULT_INPUT)
set output $::env(FAULT_OUTPUT)
puts "fault: reading $input for the $fault case"
set block [open_design $input]

# Connect a cell pin to another net
proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "fault: [$net getName] has no driver"
}

switch $fault {
    pin {
        # Move hdr_valid from the west edge to the east edge at the same height
        set bpin [lindex [[$block findBTerm hdr_valid] getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set width [$box getDX]
        set east [[$block getDieArea] xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer [expr {$east - $width}] $y0 $east $y1
        puts "fault: moved hdr_valid to the east edge at y [um $y0] um"
    }
    mux {
        # Put a scan mux between a macro's first read-data pin and its register
        set macro [$block findInst u_bank_0.u_seq.u_macro]
        if {$macro eq "NULL"} { error "fault: no macro u_bank_0.u_seq.u_macro" }
        set read_net [[$macro findITerm {rd_out[0]}] getNet]
        set load ""
        foreach entry [net_loads $read_net] {
            lassign $entry kind object
            if {$kind eq "iterm" && [cell_kind [[$object getInst] getMaster]] eq "sequential"} { set load $object; break }
        }
        if {$load eq ""} { error "fault: rd_out\[0\] of u_bank_0.u_seq.u_macro reaches no register" }
        set select_net [[$block findBTerm scan_en] getNet]
        set other_net [[$block findBTerm {scan_in[0]}] getNet]
        set inverted_net [odb::dbNet_create $block read_fault_select_n]
        set muxed_net [odb::dbNet_create $block read_fault_data]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] read_fault_select]
        set mux [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_L] read_fault_mux]
        [$inverter findITerm A] connect $select_net
        [$inverter findITerm Y] connect $inverted_net
        [$mux findITerm A1] connect $read_net
        [$mux findITerm A2] connect $inverted_net
        [$mux findITerm B1] connect $other_net
        [$mux findITerm B2] connect $select_net
        [$mux findITerm Y] connect $muxed_net
        reconnect $load $muxed_net
        puts "fault: AO22x1 read_fault_mux selects scan_in\[0\] into [pin_name iterm $load] when scan_en is high"
    }
    swap {
        # Exchange the drivers of bist_fail[0] and bist_fail[1]
        set first_net [[$block findBTerm {bist_fail[0]}] getNet]
        set second_net [[$block findBTerm {bist_fail[1]}] getNet]
        set first [driver $first_net]
        set second [driver $second_net]
        reconnect $first $second_net
        reconnect $second $first_net
        puts "fault: bist_fail\[0\] now driven from [pin_name iterm $second], bist_fail\[1\] from [pin_name iterm $first]"
    }
    gate {
        # Take the first clock gate's test enable from rst_n instead of scan_en
        set gates {}
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
        }
        if {![llength $gates]} { error "fault: no clock gate" }
        set gate [$block findInst [lindex [lsort $gates] 0]]
        reconnect [$gate findITerm SE] [[$block findBTerm rst_n] getNet]
        puts "fault: SE of [plain [$gate getName]] now on rst_n"
    }
    default {
        error "fault: unknown fault $fault"
    }
}

# Write the faulty copy as the input was given
if {[string match *.v $input]} {
    write_verilog $output
} else {
    write_db $output
}
puts "fault: wrote $output"
