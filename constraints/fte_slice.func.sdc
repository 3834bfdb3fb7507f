# fte_slice, function mode (ps, fF)

# Port budgets
#
# Every slice port is registered inside the slice, so each slice link is one register-to-register
# hop at 909 ps. We split it as follows:
#
#   top station register, clock to Q and its output buffer    80 ps
#   channel wire with the top's repeaters                    642 ps
#   slice pin to port register, input buffer and setup       160 ps
#   setup uncertainty                                          27 ps
#
# An input then arrives 80 + 642 = 722 ps after the clock, and an output must leave the slice
# 160 ps after it, which is an output delay of 642 + 80 = 722 ps. The feedthrough's west bundle
# comes from a neighbour's port register (160 ps) across a channel of at most 12 um and the
# spine's edge (150 ps), so it gets 310 ps outside and 572 ps inside, enough to cross the slice
# to the feedthrough registers at the east edge. The east bundle leaves toward the spine like a
# north port.
#
# For hold, every input but the chains' arrives at least 15 ps after the mean clock, and an output
# holds its value until 30 ps after it. The slice's window cannot take an earlier input: with the
# late side at 722 ps, a dispatch register clocked after the mean had 58 ps of setup slack left at
# placement, and a minimum of -20 ps would have needed 57 ps more of hold delay at the fast corner.
# On the build timed flat before these figures, the top gave as early as -4.2 ps at an input (56
# input places below 20 ps) and asked an output to hold 21.1 ps, while the slice took inputs from
# 23.8 ps and outputs from -37.5 ps. The top lifts its earliest inputs to
# the minimum with delay buffers in its last ECO round, and flat timing holds both levels to the
# two figures in all eight contexts.
set port_outside_ps 722
set feedthrough_west_outside_ps 310
set port_outside_min_ps 15
set port_output_min_ps -30
set scan_min_ps 0

# The chains are idle in function mode. Their pins get 600 ps outside: the first chain of each
# slice starts at a top scan_in port (91 ps of input delay on the south edge), whose wire to a
# north-row slice took up to 572 ps outside, counted from the slice's mean clock.
set scan_outside_ps 600

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is idle in function mode: scan_en low keeps every SE pin on D and lets the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival clk]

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

# scan chains
set_input_delay {*}$outside -max $scan_outside_ps [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $scan_min_ps [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_outside_ps [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $port_output_min_ps [get_ports {scan_out[*]}]
