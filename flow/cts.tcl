# Register clock tree
source flow/lib.tcl
source flow/rte_setup.tcl

open_stage place {slow fast}
read_mode func
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_thread_count $::env(THREADS)
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Take the macros off the clock net
# The tree builder would put them on a macro tree of their own, clocked well ahead of the
# registers. The next stage gives them a branch of their own.
foreach ram [find_rams] {
    [[lindex $ram 2] findITerm clk] disconnect
}

# Build the register tree
# SLVT buffers take the insertion delay from 537 to 477 ps at the slow corner. Gated and free
# branches part at the root, so the 5% derates act on almost all of it.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -apply_ndr root_only

save_stage cts
