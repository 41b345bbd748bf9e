# Detailed route
source flow/lib.tcl
source flow/rte_setup.tcl

open_stage groute slow
set_thread_count $::env(THREADS)
if {![grt::have_routes]} { error "the global route is missing" }
# The clock runs on M4 to M7, as the global route put it
set_routing_layers -signal [join $signal_layers -] -clock M4-M7

set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter $iterations -verbose 1
save_stage route
