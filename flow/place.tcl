# Timing repair and detailed placement
source flow/lib.tcl
source flow/rte_setup.tcl

open_stage global slow
read_mode func

# Leave scan_en free while the ports are buffered and slew is repaired, so that its fanout gets
# a buffer tree. The modes hold it by case analysis only for timing.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -]
set_thread_count $::env(THREADS)
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Buffer the ports
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, then legalize
repair_design
detailed_placement

# Repair setup in functional mode, then again for what legalization took back
# scan_en is held low here, as the functional mode is signed off. Left free, its paths to every
# scan flop were timed at 1.0 GHz, and in run r09 they held the worst slack at -184 ps, so the
# repair gave up before it reached the functional paths.
# CI's quick placement leaves this out, because its checks read constraints, macros and supplies
# and not slack.
set_case_analysis 0 [get_ports scan_en]
if {$::env(PLACE_SETUP_REPAIR)} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect

# Fail on any cell whose supply pins are left open
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "place: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr open_supplies
        }
    }
}
if {$open_supplies} { error "$open_supplies supply pins are not connected" }

# Count the threshold voltages
set counts {L 0 SL 0}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set slvt_share [expr {double([dict get $counts SL]) / ([dict get $counts L] + [dict get $counts SL])}]
puts [format "place: %d LVT and %d SLVT cells, SLVT share %.1f%% (limit %.0f%%)" \
    [dict get $counts L] [dict get $counts SL] [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
if {$slvt_share > $max_slvt_share} { error "SLVT share is over the limit" }

save_stage place 1
