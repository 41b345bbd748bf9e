# RTE scan shift mode

set clock_period 10000
set port_budgets {header 500 placement 500 link 500 test 500}

# Shift through the chains, with every clock gate enabled by scan_en.
set_case_analysis 1 [get_ports scan_en]

# Hold memory BIST off while shifting.
set_case_analysis 0 [get_ports bist_en]
