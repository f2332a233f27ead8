source constraints/common.sdc

# mode
# capture: every clock root passes its group clock.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free in capture. the tester changes it in phase 3, and the stagger gates
# act on it at the edge that ends that phase, so its tree must settle within one test_clk
# period, which the timer checks from every test_clk edge to the next group edge.

# group clocks
set gates [lsort [lmap pin [get_pins -hierarchical *stagger*/GCLK] {get_full_name $pin}]]
# capture: every stagger gate passes the test_clk edge that ends phase 0.
create_generated_clock -name group_clk0 -source [get_ports test_clk] -edges {1 2 9} [get_pins [lindex $gates 0]]
# capture: every stagger gate passes the test_clk edge that ends phase 0.
create_generated_clock -name group_clk1 -source [get_ports test_clk] -edges {1 2 9} [get_pins [lindex $gates 1]]
# capture: every stagger gate passes the test_clk edge that ends phase 0.
create_generated_clock -name group_clk2 -source [get_ports test_clk] -edges {1 2 9} [get_pins [lindex $gates 2]]
# capture: every stagger gate passes the test_clk edge that ends phase 0.
create_generated_clock -name group_clk3 -source [get_ports test_clk] -edges {1 2 9} [get_pins [lindex $gates 3]]
set_clock_uncertainty -setup 300 [get_clocks group_clk*]
set_clock_uncertainty -hold 8 [get_clocks group_clk*]

# every port on the test clock
# the tester drives the reset pins like any other input in the test modes.
set_port_budget test_clk {dec_* wb_* vec_* sp_* ahb_* core_rst_n fabric_rst_n test_mode scan_en scan_sync scan_in* scan_out*} 1000
