# Global route and repair
source flow/lib.tcl
source flow/rte_setup.tcl

open_stage postcts {slow fast}
set ::clock_tree_built 1
set_thread_count $::env(THREADS)
set_dont_use $dont_use_cells

# Route signals on M2 to M7 and the clock on M4 to M7
# The tree was built for M5's resistance, 19 ohm/um. On M2 and M3 (36 to 46 ohm/um) the global
# router put the long upper nets of a spread tree, and a trial placed at density 0.50 read
# leaves 150 ps late at global route.
set signal_range [join $signal_layers -]
set clock_range M4-M7
set_routing_layers -signal $signal_range -clock $clock_range
set_global_routing_layer_adjustment $signal_range 0.25

# Reserve less on M6, the only horizontal layer over the macros
# A placed trial overflowed there alone, over the macros' edges. M6 carries no supply wire and
# no pin, so the detailed router needs less of it kept back.
set_global_routing_layer_adjustment M6 0.10

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/groute/congestion.rpt
estimate_parasitics -global_routing

# Read the constraints once the routed estimate is in
# The port budgets count from the register at the mean clock arrival, which the SDC picks as it
# is read, so it must see the same wires as the timing that follows.
read_mode func
set_propagated_clock [all_clocks]
puts [format "groute: after routing, setup %.1f ps, hold %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Repair setup with routed parasitics, then route again
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/groute/congestion_repair.rpt
estimate_parasitics -global_routing
puts [format "groute: after setup repair, setup %.1f ps, hold %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Repair hold on the global route's parasitics
# Hold repair with the global route as its estimate source legalizes and reroutes after every
# pass of a few tens of buffers, and had not finished 929 endpoints in 20 minutes. With the
# placement estimate it saw 51 endpoints where the global route read 381 (run r11), because
# that estimate misses the routed clock tree's skew, and the routed ECO of run r10 then had
# 1,727 hold buffers to add and 3,206 nets to route again. So the global route's parasitics
# are written out and read back over a placement estimate: hold repair times every net as
# globally routed, and estimates only the nets that it changes from their placement.
estimate_parasitics -global_routing -spef_file $build/groute/estimate.spef
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build/groute/estimate_$corner.spef
}

# Route only the nets that hold repair changed
# A full global route after hold repair moved the clock tree's routes as well: on run r11's
# database it took hold from +5.0 to -33.3 ps and setup from +10.8 to -35.8 ps. Routed
# incrementally, the same repair read +0.5 and +1.2 ps. The margin is twice the routed ECO's,
# since the detailed route still moves the wires.
set hold_margin 10
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts [format "groute: after repair, setup %.1f ps, hold %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

save_stage groute
