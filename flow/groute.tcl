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

# Repair setup with routed parasitics, then hold on placement estimates, then route again
# Hold repair on routed parasitics legalizes and reroutes after every pass of a few tens of
# buffers, and had not finished 929 endpoints in 20 minutes. What the estimate leaves is
# repaired after detailed routing.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/groute/congestion_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts [format "groute: after repair, setup %.1f ps, hold %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

save_stage groute
