# RTE ports

source /opt/signoff/sdc.tcl

# Drive every input from a small buffer
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Load the outputs, more across the channel to the TX builder
set link_outputs [get_ports {ack_valid ack_data* rrq_valid rrq_data*}]
set_load 4 [all_outputs]
set_load 10 $link_outputs

set outside [at_mean_arrival clk]

# Header interface from the abutting packet parser
set header_inputs [get_ports {hdr_valid hdr_data*}]
set_input_delay {*}$outside -max [dict get $port_budgets header] $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_output_delay {*}$outside -max [dict get $port_budgets header] [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# Placement descriptors to the DMA write engine
set placement_outputs [get_ports {plc_valid plc_data*}]
set_output_delay {*}$outside -max [dict get $port_budgets placement] $placement_outputs
set_output_delay {*}$outside -min 0 $placement_outputs

# Acknowledgment and re-request links to the TX builder
set link_inputs [get_ports {ack_credit rrq_credit}]
set_input_delay {*}$outside -max [dict get $port_budgets link] $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max [dict get $port_budgets link] $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Reset, scan and memory BIST
set test_inputs [get_ports {rst_n scan_en scan_in* bist_en}]
set test_outputs [get_ports {scan_out* bist_done bist_fail*}]
set_input_delay {*}$outside -max [dict get $port_budgets test] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [dict get $port_budgets test] $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
