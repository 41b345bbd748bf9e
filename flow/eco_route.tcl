# Detailed route of the ECO
source flow/lib.tcl
source flow/rte_setup.tcl

# Route from the ECO's guides in a session of its own, as the route stage does from the global route's
open_stage eco slow
set_thread_count $::env(THREADS)
if {![grt::have_routes]} { error "the ECO's global route is missing" }
set_routing_layers -signal [join $signal_layers -] -clock M4-M7

set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $build/ecoroute/drc.rpt -droute_end_iter $iterations -verbose 1
check_placement -verbose
save_stage ecoroute
