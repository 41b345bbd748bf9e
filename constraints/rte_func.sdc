# RTE functional mode

set clock_period 1000
set port_budgets {header 400 placement 450 link 550 test 500}

# Hold scan shift off in use. bist_en gets no case value here, so that its input path is timed at speed.
set_case_analysis 0 [get_ports scan_en]
