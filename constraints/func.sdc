source constraints/common.sdc

# mode
# functional mode: the clock roots pass core_clk and fabric_clk.
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan flops load their data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# scan inputs
# with scan_en held at 0 no flop selects its scan input, so the paths from scan_in to the
# first flop of each chain have no setup relation to the core or fabric clock in this mode.
# one test_clk period bounds them as a crossing, and their hold check stays, since hold
# repair pads these paths for capture and shift.
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_in*]

# resets
# core_rst_n asserts at the synchronizer clears and the synchronous resets without a clock;
# one core period bounds its skew.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no hold relation to a clock.
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n asserts at the synchronizer clears, the synchronous resets and ahb_hreadyout
# without a clock; one fabric period bounds its skew.
set_max_delay 2500 -ignore_clock_latency -from [get_ports fabric_rst_n]
# fabric_rst_n has no hold relation to a clock.
set_false_path -hold -from [get_ports fabric_rst_n]

# control crossing
# request and acknowledge pass two-flop synchronizers, and the address, data and read data
# registers hold from one request to the next, so the fabric to core paths must settle
# within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# fabric_clk and core_clk are unrelated, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the core to fabric paths of the same handshake must settle within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# fabric_clk and core_clk are unrelated, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# decode
set_port_budget core_clk dec_* 400

# writeback
set_port_budget core_clk wb_* 580

# vector dispatch
set_port_budget core_clk vec_* 560

# scalar pipe
set_port_budget core_clk sp_* 420

# control
set_port_budget fabric_clk ahb_* 1100

# test
set_port_budget test_clk {test_mode scan_en scan_sync scan_in* scan_out*} 1000
