# Fill and final views
source flow/lib.tcl
source flow/rte_setup.tcl

set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "route"}]
open_stage $source slow
set_thread_count $::env(THREADS)

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Write the database and DEF before anything extracts parasitics
save_stage final 1
write_verilog $build/final/rte.v

# Extract the routed design for the own clock report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/rte.spef
