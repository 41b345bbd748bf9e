# Global placement and scan stitching
source flow/lib.tcl
source flow/rte_setup.tcl

open_stage scan slow
read_mode func

# Leave scan_en free while placing and repairing, so that its fanout gets a buffer tree and
# the shift paths are repaired too. The modes hold it by case analysis only for timing.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -]
set_thread_count $::env(THREADS)

# Keep repair to cells that the scan swap and the kit allow
set_dont_use $dont_use_cells

# Place timing and routability driven, with the macros and taps fixed
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl

save_stage global
