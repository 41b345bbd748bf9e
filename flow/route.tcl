# Detailed route
source flow/lib.tcl
source flow/rte_setup.tcl

open_stage groute slow
set_thread_count $::env(THREADS)
if {![grt::have_routes]} { error "the global route is missing" }

detailed_route -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $build/route/drc.rpt -droute_end_iter 64 -verbose 1
save_stage route
