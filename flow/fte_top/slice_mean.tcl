# Mean clock arrival of the slice's registers after its clk pin, one corner a session, for the
# top's budget round (flow/fte_top/eco.tcl). Run with the slice's FLOW_SETUP and FLOW_OUT.
source flow/lib/stage.tcl
set corner $::env(FLOW_CORNER)
read_db $out/6_final.odb
read_timing_views $corner
read_spef $out/6_final.spef

# The top's tree drives the clk pin, so the SDC is read without its driving cells, as for the
# views (flow/fte_slice/abstract.tcl). With them the mean read 16 ps later at the fast corner than
# flat timing of the first clean build.
set file [open $sdc(func)]
set text [read $file]
close $file
set mean_sdc [file rootname $::env(FLOW_SLICE_MEAN)].sdc
set file [open $mean_sdc w]
puts $file [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $file
read_sdc $mean_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# midway between the early and late rising arrival, as the slice's SDC and flat timing count it
proc rise_mid {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    expr {($early + $late) / 2.0}
}

set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set arrival [rise_mid $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
if {!$count} { error "slice mean: no clocked register" }
set port_arrival [rise_mid [sta::find_pin clk]]
if {$port_arrival eq ""} { set port_arrival 0.0 }
set mean [expr {$sum / $count - $port_arrival}]
set file [open $::env(FLOW_SLICE_MEAN) w]
puts $file [format "%s %.2f %d" $corner $mean $count]
close $file
puts [format "slice mean: %.2f ps after the clk pin at %s over %d registers" $mean $corner $count]
