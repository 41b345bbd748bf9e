# Threshold-voltage swaps on the routed ECO
source flow/lib.tcl

read_kit_libs slow
read_db $build/ecoroute/rte.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Count a net's wire shapes
proc shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set count 0
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} { incr count }
    return $count
}

# Swap each chosen cell for its twin in place
set file [open $build/trim/swaps.txt]
set swaps {}
foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} { lappend swaps $line }
}
close $file
set nets {}
foreach swap $swaps {
    lassign $swap name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "swap: no cell $name" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] [shapes $net] }
    }
    if {![$inst swapMaster [$db findMaster $master]]} { error "swap: $name did not take $master" }
}

# Check that every wire on the swapped cells is still there
dict for {name count} $nets {
    if {[shapes [$block findNet $name]] != $count} { error "swap: the wire of $name changed" }
}
puts "swap: [llength $swaps] cells swapped to SLVT, the wires of their [dict size $nets] nets unchanged"
save_stage trim
