# fte_top, scan shift mode (ps, fF)

# Port budgets, the specification's (delay outside the top, from the mean clock arrival). Shift
# keeps them on every functional port, which binds nothing at 10 ns but keeps each port's hold check.
set desc_ps 409
set result_ps 364
set evict_ps 455
set icmp_ps 500
set register_port_ps 2000
set crossing_ps 909

# The chains take half the shift period on each side.
set scan_ps 5000

# clk_scan
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 27 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Shift: test_mode high selects clk_scan at both clock muxes, for the core and the register port
# domain alike, and holds both resets released.
set_case_analysis 1 [get_ports test_mode]

# Shift: scan_en high selects SI at every scan flop and opens every clock gate through its test
# enable.
set_case_analysis 1 [get_ports scan_en]

# The function clocks are stopped in shift, and the clock muxes do not select them.
set_case_analysis 0 [get_ports {clk clk_cfg}]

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
set shift [at_mean_arrival clk_scan]

# scan chains
set_input_delay {*}$shift -max $scan_ps [get_ports {scan_in[*]}]
set_input_delay {*}$shift -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift -max $scan_ps [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0 [get_ports {scan_out[*]}]

# descriptors from the parser, west edge
set_input_delay {*}$shift -max $desc_ps [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$shift -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$shift -max $desc_ps [get_ports desc_credit]
set_output_delay {*}$shift -min 0 [get_ports desc_credit]

# insert results, east edge
set_output_delay {*}$shift -max $result_ps [get_ports {res_valid res_data[*]}]
set_output_delay {*}$shift -min 0 [get_ports {res_valid res_data[*]}]

# eviction notices to the buffer manager, east edge
set_output_delay {*}$shift -max $evict_ps [get_ports {evict_valid evict_data[*]}]
set_output_delay {*}$shift -min 0 [get_ports {evict_valid evict_data[*]}]
set_input_delay {*}$shift -max $evict_ps [get_ports evict_ready]
set_input_delay {*}$shift -min 0 [get_ports evict_ready]

# ICMP requests to the exception queue, north edge
set_output_delay {*}$shift -max $icmp_ps [get_ports {icmp_valid icmp_data[*]}]
set_output_delay {*}$shift -min 0 [get_ports {icmp_valid icmp_data[*]}]
set_input_delay {*}$shift -max $icmp_ps [get_ports icmp_ready]
set_input_delay {*}$shift -min 0 [get_ports icmp_ready]

# register port, north edge, on clk_scan through its clock mux
set_input_delay {*}$shift -max $register_port_ps [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$shift -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$shift -max $register_port_ps [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$shift -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Both resets are asynchronous at the pins and are sampled only by their synchronizers' first
# stage, so the pin-to-synchronizer wire is bounded to one core cycle and has no hold check.
set_input_delay {*}$shift 0 [get_ports {rst_n rst_cfg_n}]
# The pins' input delay counts from the registers' mean clock arrival, so the bound keeps the
# synchronizer's clock latency as well. With -ignore_clock_latency the tree's latency (778 ps at
# the slow corner) counted against the wire, which crosses a slice from the pin, and left it 131 ps.
set_max_delay $crossing_ps -comment "asynchronous resets into their synchronizers, wire bounded to one core cycle" -from [get_ports {rst_n rst_cfg_n}]
set_false_path -hold -comment "asynchronous resets have no hold check" -from [get_ports {rst_n rst_cfg_n}]
