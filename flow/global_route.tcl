# Global route estimate of the placed design, before the clock tree
source flow/lib.tcl
source flow/rte_setup.tcl

open_stage place slow
set_thread_count $::env(THREADS)

# Leave the clock to the tree builder
# Before the tree the clock is one net of about 4,000 pins, which global routing cannot take,
# so it is marked special here and routed after clock tree synthesis.
[[ord::get_db_block] findNet clk] setSpecial

# Route signals on M2 to M7 with the kit's usual track reserve
set signal_range [join $signal_layers -]
set_routing_layers -signal $signal_range -clock $signal_range
set_global_routing_layer_adjustment $signal_range 0.25

# Route with congestion allowed, so that the overflow is measured rather than fatal
global_route -allow_congestion -verbose \
    -congestion_report_file $build/groute/congestion.rpt

save_stage groute
