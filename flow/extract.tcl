# Routed parasitics
source flow/lib.tcl
source flow/rte_setup.tcl

# Extract in a session that saves nothing
# The extractor drops the detailed router's patch wires from the database it reads, so a
# stage that extracted and then wrote its database would lose them and open new violations.
set stage $::env(STAGE)
open_stage $stage slow
extract_routed $build/$stage/rte.spef
