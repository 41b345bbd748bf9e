# Fill and final views
source flow/lib.tcl
source flow/rte_setup.tcl

set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "route"}]
open_stage $source slow
set_thread_count $::env(THREADS)

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
exact_keepout_obstructions

# Write the database and DEF before anything extracts parasitics
save_stage final 1
write_verilog $build/final/rte.v

# Extract the routed design for the stage report and the own clock report
extract_routed $build/final/rte.spef
