source constraints/common.sdc

# mode
# shift: every clock root passes its group clock.
set_case_analysis 1 [get_ports test_mode]
# shift: scan flops load their scan inputs and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# group clocks
set gates [lsort [lmap pin [get_pins -hierarchical *stagger*/GCLK] {get_full_name $pin}]]
# shift: group 0 takes the test_clk edge that ends phase 0, once in four cycles.
create_generated_clock -name group_clk0 -source [get_ports test_clk] -edges {1 2 9} [get_pins [lindex $gates 0]]
# shift: group 1 takes the edge that ends phase 1, 2.5 ns after group 0.
create_generated_clock -name group_clk1 -source [get_ports test_clk] -edges {3 4 11} [get_pins [lindex $gates 1]]
# shift: group 2 takes the edge that ends phase 2, 2.5 ns after group 1.
create_generated_clock -name group_clk2 -source [get_ports test_clk] -edges {5 6 13} [get_pins [lindex $gates 2]]
# shift: group 3 takes the edge that ends phase 3, 2.5 ns after group 2.
create_generated_clock -name group_clk3 -source [get_ports test_clk] -edges {7 8 15} [get_pins [lindex $gates 3]]
set_clock_uncertainty -setup 300 [get_clocks group_clk*]
set_clock_uncertainty -hold 8 [get_clocks group_clk*]

# every port on the test clock
# the tester drives the reset pins like any other input in the test modes.
set_port_budget test_clk {dec_* wb_* vec_* sp_* ahb_* core_rst_n fabric_rst_n test_mode scan_en scan_sync scan_in* scan_out*} 1000
