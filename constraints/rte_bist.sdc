# RTE memory BIST mode

set clock_period 1000
set port_budgets {header 400 placement 450 link 550 test 500}

# Hold scan shift off during the memory test.
set_case_analysis 0 [get_ports scan_en]

# Run the memory test, which holds the functional pipeline in reset.
set_case_analysis 1 [get_ports bist_en]
