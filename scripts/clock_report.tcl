# Clock insertion and skew report
source flow/lib.tcl
source flow/rte_setup.tcl

set input $::env(CLOCK_INPUT)
set corner $::env(CORNER)
set output_dir $::env(CLOCK_OUTPUT_DIR)
puts "clock: reading $input at the $corner corner"
read_kit_libs $corner
read_db $input
set_kit_rc
read_mode func
set_propagated_clock [all_clocks]

# Annotate the clock nets
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    puts "clock: reading $::env(CLOCK_SPEF)"
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# Split the clock pins into macros and registers
set macro_pins {}
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] eq $ram_master} {
        lappend macro_pins $pin
    } else {
        lappend register_pins $pin
    }
}
if {[llength $macro_pins] != 24} { error "[llength $macro_pins] macro clock pins found, 24 planned" }
puts "clock: [llength $register_pins] register and [llength $macro_pins] macro clock pins"

# Refuse a database without a tree. A built tree leaves a few tens of clock pins on each net,
# where the unbuffered clock has thousands on one.
set crowded 0
foreach net [[ord::get_db_block] getNets] {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk}} { incr sinks }
    }
    if {$sinks > $crowded} {
        set crowded $sinks
        set crowded_net [$net getName]
    }
}
if {$crowded > 100} { error "no clock tree is built, $crowded_net drives $crowded clock pins" }

# Collect the late rising arrival and the slew at each pin. Every register is a rising-edge
# SDFH flop, and the macros capture on the rising edge too.
proc arrivals {pins} {
    set times {}
    set slew 0.0
    set slowest ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![llength [get_property $pin clocks]] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "[get_full_name $pin] has no clock arrival"
        }
        lappend times $arrival
        set pin_slew [get_property $pin slew_max]
        if {$pin_slew > $slew} {
            set slew $pin_slew
            set slowest [get_full_name $pin]
        }
    }
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [dict create min $minimum mean $mean max $maximum spread [expr {$maximum - $minimum}] \
        slew $slew slowest $slowest]
}
set registers [arrivals $register_pins]
set macros [arrivals $macro_pins]
set lead [expr {[dict get $registers mean] - [dict get $macros mean]}]

# Print and record the figures. The slew bar is the command's ASAP7 limit at typical, which the
# command itself enforces, so the report prints it and does not fail on it.
set planned_lead 60
set slew_bar 60
set summary [format "clock: %s insertion min/mean/max registers %.1f/%.1f/%.1f ps spread %.1f, macros %.1f/%.1f/%.1f ps spread %.1f, macros lead by %.1f ps (planned %d), register clock slew %.1f ps (bar %d at typical)" \
    $corner \
    [dict get $registers min] [dict get $registers mean] [dict get $registers max] [dict get $registers spread] \
    [dict get $macros min] [dict get $macros mean] [dict get $macros max] [dict get $macros spread] \
    $lead $planned_lead [dict get $registers slew] $slew_bar]
puts $summary
puts "clock: slowest register clock pin [dict get $registers slowest]"

# Time the paths that the macros' early clock moves: into the macro pins and out of the read data
set command_pins {}
set read_pins {}
foreach clock_pin $macro_pins {
    set macro [get_cells -of_objects $clock_pin]
    foreach pin [get_pins -of_objects $macro] {
        if {$pin eq $clock_pin} continue
        if {[get_property $pin direction] eq "input"} {
            lappend command_pins $pin
        } else {
            lappend read_pins $pin
        }
    }
}
proc worst_pin_slack {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && $slack < $worst} { set worst $slack }
    }
    if {$worst == 1e9} { error "no timed path reaches the macro pins for $property" }
    return $worst
}
proc worst_path_slack {pins delay} {
    set ends [find_timing_paths -from $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "no timed $delay path starts at the macros' read data" }
    return [get_property [lindex $ends 0] slack]
}
set paths [dict create \
    command_setup [worst_pin_slack $command_pins slack_max] \
    command_hold [worst_pin_slack $command_pins slack_min] \
    read_setup [worst_path_slack $read_pins max] \
    read_hold [worst_path_slack $read_pins min]]
puts [format "clock: %s paths on the macros' clock, %d command pins setup %.1f ps hold %.1f ps, %d read pins setup %.1f ps hold %.1f ps" \
    $corner [llength $command_pins] [dict get $paths command_setup] [dict get $paths command_hold] \
    [llength $read_pins] [dict get $paths read_setup] [dict get $paths read_hold]]

file mkdir $output_dir
set file [open $output_dir/clock_$corner.txt w]
puts $file "corner $corner"
puts $file "input $input"
foreach {group figures} [list registers $registers macros $macros] {
    foreach key {min mean max spread slew} {
        puts $file [format "%s_%s_ps %.1f" $group $key [dict get $figures $key]]
    }
}
puts $file [format "macro_lead_ps %.1f" $lead]
dict for {key slack} $paths {
    puts $file [format "%s_slack_ps %.1f" $key $slack]
}
close $file

# Hold the macros ahead of the registers
if {$lead <= 0} {
    puts "FAIL the macros' mean arrival is not ahead of the registers' mean at $corner"
    exit 1
}
