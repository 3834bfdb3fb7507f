# The slice timed alone with its own SDC, for hold inside it against the flat run and for the slack
# of each port against its budget (OpenSTA)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set run $::env(FLAT_RUN)
file mkdir $run

source flow/lib/platform.tcl
source flow/fte_slice/setup.tcl
suppress_msg 1111 1212
foreach lib [concat [cell_libs $corner $vts] [macro_libs $macros $corner]] {
    read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design fte_slice
read_spef $::env(FLAT_SLICE_SPEF)

set ::clock_tree_built 1
read_sdc constraints/fte_slice.$mode.sdc
set_propagated_clock [all_clocks]

# Hold inside the slice and the input slews, at the fast corner
if {$corner eq "fast"} {
    # register and SRAM to register and SRAM, as in the flat run
    set starts [all_registers -clock_pins]
    set ends [all_registers -data_pins]
    foreach sram [get_cells -filter "ref_name =~ fake*" *] {
        foreach pin [get_pins -of_objects $sram] {
            if {[string match */clk [get_full_name $pin]]} {
                lappend starts $pin
            } elseif {[get_property $pin direction] eq "input"} {
                lappend ends $pin
            }
        }
    }
    set path_end [lindex [find_timing_paths -path_delay min -from $starts -to $ends -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack] 0]
    set channel [open $run/inside_hold.csv w]
    puts $channel "instance,hold_slack_ps,startpoint,endpoint"
    puts $channel [join [list alone [format %.2f [get_property $path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] ,]
    close $channel

    sta::redirect_string_begin
    report_checks -path_delay min -from $starts -to $ends -fields {slew cap fanout input_pin} -digits 1
    set report [sta::redirect_string_end]
    set channel [open $run/inside_hold_path.txt w]
    puts $channel $report
    close $channel
    # slew at each input port's first cells, as the SDC's driving cell gives it
    set channel [open $run/slew.csv w]
    puts $channel "port,slew_max_ps"
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "input" || $name in {clk scan_en}} continue
        set slews {}
        foreach pin [get_pins -of_objects [get_nets $name]] {
            if {[get_property $pin direction] eq "input"} {
                lappend slews [get_property $pin slew_max]
            }
        }
        if {[llength $slews]} {
            puts $channel [format "%s,%.2f" $name [tcl::mathfunc::max {*}$slews]]
        }
    }
    close $channel
}

# Each port's slack against its SDC budget (hold at the fast corner, setup at the slow one), from
# which flow/flat/budgets.py finds the outside delay that the slice as built takes at each port
set side [expr {$corner eq "fast" ? "min" : "max"}]
set channel [open $run/port_slack.csv w]
puts $channel "port,direction,slack_ps"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk scan_en}} continue
    # the worst path through the port: a pin's own slack property reads about -1 ns on ports that
    # no path leaves (disp_data[100] at the slow corner)
    set path_end [lindex [find_timing_paths -path_delay $side -through $port -group_path_count 1 \
        -endpoint_path_count 1] 0]
    set slack [expr {$path_end eq "" ? "" : [format %.2f [get_property $path_end slack]]}]
    puts $channel "$name,[get_property $port direction],$slack"
}
close $channel

puts "flat: slice alone, $mode $corner, done"
