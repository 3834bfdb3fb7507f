# fte_slice, scan shift mode (ps, fF)

# Port budgets
#
# The top selects clk_scan for both domains in shift, so the slice sees it on its clk pin. The
# functional ports keep their function-mode budgets (see fte_slice.func.sdc), which bind nothing
# at 10 ns but keep each port's hold check. The chains take 5,700 ps outside on each side: the
# top's own scan ports take half the shift period, and the wire from a top scan_in port to a
# north-row slice added up to 484 ps to it.
set port_outside_ps 722
set feedthrough_west_outside_ps 310
set port_outside_min_ps 15
set port_output_min_ps -30
set scan_min_ps 0
set scan_outside_ps 5700

# clk_scan
create_clock -name clk_scan -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Shift: scan_en high selects SI at every scan flop and opens every clock gate through its test
# enable.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]

# scan chains
set_input_delay {*}$outside -max $scan_outside_ps [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $scan_min_ps [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_outside_ps [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $port_output_min_ps [get_ports {scan_out[*]}]

# reset, identity, tick and settings from the top
set control [get_ports {rst_n slice_id[*] tick ctl_quota[*] ctl_full_limit[*]}]
set_input_delay {*}$outside -max $port_outside_ps $control
set_input_delay {*}$outside -min $port_outside_min_ps $control

# dispatch
set_input_delay {*}$outside -max $port_outside_ps [get_ports {disp_valid disp_data[*]}]
set_input_delay {*}$outside -min $port_outside_min_ps [get_ports {disp_valid disp_data[*]}]
set_output_delay {*}$outside -max $port_outside_ps [get_ports disp_credit]
set_output_delay {*}$outside -min $port_output_min_ps [get_ports disp_credit]

# results, evictions and ICMP
set returns [get_ports {res_valid res_data[*] evict_valid evict_data[*] icmp_valid icmp_data[*] icmp_drop}]
set return_credits [get_ports {res_credit evict_credit icmp_credit}]
set_output_delay {*}$outside -max $port_outside_ps $returns
set_output_delay {*}$outside -min $port_output_min_ps $returns
set_input_delay {*}$outside -max $port_outside_ps $return_credits
set_input_delay {*}$outside -min $port_outside_min_ps $return_credits

# feedthrough, west side
set west_in [get_ports {ft_w_res_valid ft_w_res_data[*] ft_w_evict_valid ft_w_evict_data[*] ft_w_icmp_valid ft_w_icmp_data[*] ft_w_icmp_drop}]
set west_out [get_ports {ft_w_res_credit ft_w_evict_credit ft_w_icmp_credit}]
set_input_delay {*}$outside -max $feedthrough_west_outside_ps $west_in
set_input_delay {*}$outside -min $port_outside_min_ps $west_in
set_output_delay {*}$outside -max $feedthrough_west_outside_ps $west_out
set_output_delay {*}$outside -min $port_output_min_ps $west_out

# feedthrough, east side
set east_out [get_ports {ft_e_res_valid ft_e_res_data[*] ft_e_evict_valid ft_e_evict_data[*] ft_e_icmp_valid ft_e_icmp_data[*] ft_e_icmp_drop}]
set east_in [get_ports {ft_e_res_credit ft_e_evict_credit ft_e_icmp_credit}]
set_output_delay {*}$outside -max $port_outside_ps $east_out
set_output_delay {*}$outside -min $port_output_min_ps $east_out
set_input_delay {*}$outside -max $port_outside_ps $east_in
set_input_delay {*}$outside -min $port_outside_min_ps $east_in
