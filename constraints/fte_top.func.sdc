# fte_top, function mode (ps, fF)

# Port budgets, the specification's (delay outside the top, from the mean clock arrival)
set desc_ps 409
set result_ps 364
set evict_ps 455
set icmp_ps 500
set register_port_ps 2000
set crossing_ps 909

# The chains are idle in function mode, and their ports feed only SI pins, which scan_en holds
# off. They are still timed, with a tenth of a cycle outside the top: at half a cycle, the wire
# from scan_in on the south edge to the first chain of a north-row slice missed by 143 ps at
# placement.
set scan_ps 91

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clk_cfg
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Function mode: test_mode low selects clk and clk_cfg at the clock muxes and lets both resets
# through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Scan is idle in function mode: scan_en low keeps every SE pin on D and lets the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

# The scan clock is stopped in function mode, and the clock muxes do not select it.
set_case_analysis 0 [get_ports clk_scan]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# The slices' timing views carry no transition limit at their pins, so the cells' own limit is set
# for the whole design: without it, repair left a 1.4 ns edge at the dispatch pins of slice 3.
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival clk_cfg]

# descriptors from the parser, west edge
set_input_delay {*}$core -max $desc_ps [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max $desc_ps [get_ports desc_credit]
set_output_delay {*}$core -min 0 [get_ports desc_credit]

# insert results, east edge
set_output_delay {*}$core -max $result_ps [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# eviction notices to the buffer manager, east edge
set_output_delay {*}$core -max $evict_ps [get_ports {evict_valid evict_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {evict_valid evict_data[*]}]
set_input_delay {*}$core -max $evict_ps [get_ports evict_ready]
set_input_delay {*}$core -min 0 [get_ports evict_ready]

# ICMP requests to the exception queue, north edge
set_output_delay {*}$core -max $icmp_ps [get_ports {icmp_valid icmp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {icmp_valid icmp_data[*]}]
set_input_delay {*}$core -max $icmp_ps [get_ports icmp_ready]
set_input_delay {*}$core -min 0 [get_ports icmp_ready]

# scan chains
set_input_delay {*}$core -max $scan_ps [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_ps [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# register port, north edge
set_input_delay {*}$port -max $register_port_ps [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$port -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$port -max $register_port_ps [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$port -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Both resets are asynchronous at the pins and are sampled only by their synchronizers' first
# stage, so the pin-to-synchronizer wire is bounded to one core cycle and has no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$port 0 [get_ports rst_cfg_n]
# The pins' input delay counts from the registers' mean clock arrival, so the bound keeps the
# synchronizer's clock latency as well. With -ignore_clock_latency the tree's latency (778 ps at
# the slow corner) counted against the wire, which crosses a slice from the pin, and left it 131 ps.
set_max_delay $crossing_ps -comment "asynchronous resets into their synchronizers, wire bounded to one core cycle" -from [get_ports {rst_n rst_cfg_n}]
set_false_path -hold -comment "asynchronous resets have no hold check" -from [get_ports {rst_n rst_cfg_n}]

# Register port handshake: the request and the held address and data cross from clk_cfg to clk,
# and the acknowledge and read data back, each through a two-flop synchronizer on the request or
# acknowledge, with the data stable while it is sampled. Only the wire is bounded, to one core
# cycle, so that the data settles before the synchronized request can use it. Hold is not checked.
set_max_delay $crossing_ps -ignore_clock_latency -comment "register port request and held fields, synchronized in the core" -from [get_clocks clk_cfg] -to [get_clocks clk]
set_false_path -hold -comment "register port request and held fields, no hold across the clocks" -from [get_clocks clk_cfg] -to [get_clocks clk]
set_max_delay $crossing_ps -ignore_clock_latency -comment "register port acknowledge and held read data, synchronized on clk_cfg" -from [get_clocks clk] -to [get_clocks clk_cfg]
set_false_path -hold -comment "register port acknowledge and read data, no hold across the clocks" -from [get_clocks clk] -to [get_clocks clk_cfg]
