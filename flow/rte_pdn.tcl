# RTE power grid
source flow/lib.tcl
source flow/rte_setup.tcl

read_db $build/floorplan/rte.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Draw rails under the rows and straps on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary

# Stack vias from the M9 straps to the rails
# Keep each stack two cuts wide and the cuts 114 nm apart. A stack's landings on M3, M5 and M7
# run across the vertical tracks; four cuts wide they closed about ten M3 tracks at every rail
# under a strap, and the detailed router of run r05 left 2,238 shorts and spacing errors
# between signal wires and these landings on M3. Closer cuts break V6 to V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# Stack vias from the M9 straps to the macros' M4 supply pins
define_pdn_grid -name ram -macro -cells $ram_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid ram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4
pdngen

# Add the M8 straps in a second pass over the finished grid
# In one pass, pdngen cannot repair the rails' connection once a strap layer lies between
# the rails and M9 (PDN-0179), so the M8 straps join the M9 straps afterwards.
pdngen -reset
define_pdn_grid -name lower -existing
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen
puts "grid: rails, M8 and M9 straps and via stacks drawn"

# Check that every supply reaches every cell
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage grid
