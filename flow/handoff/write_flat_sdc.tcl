# Stand-alone SDC of the top in one mode and corner, written on the flat design as flat timing reads it
source flow/lib/platform.tcl
source flow/fte_slice/setup.tcl
source flow/handoff/sdc_file.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

foreach lib [concat [cell_libs $corner $vts] [macro_libs $macros $corner]] {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design fte_top

# parasitics, the slice's file once for each instance
set slices [lmap cell [get_cells -filter "ref_name == fte_slice" *] { get_full_name $cell }]
if {[llength $slices] != 8} {
    error "expected 8 instances of fte_slice, found [llength $slices]"
}
read_spef $::env(HANDOFF_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(HANDOFF_SLICE_SPEF)
}

# The top's sign-off times the slices as Liberty views, so its port delays count from the register
# nearest the mean clock arrival over the top's own registers. Read on the flat netlist,
# at_mean_arrival would take the slices' registers into the mean as well and move the reference
# later. The SDC is therefore read through a copy in which the register is chosen over the top's
# registers alone, with the measurement of /opt/signoff/sdc.tcl, as flat timing chooses it.
proc top_mean_arrival {clock} {
    global mode

    # In shift mode scan_en holds every clock gate open through its test enable, and OpenSTA then
    # passes no clock edge through the gates. It is set free while the register is chosen, so
    # that the registers behind the gates count.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "top_mean_arrival: $name reaches no register through a propagated clock"
    }
    set own [dict filter $pins script {pin corners} { expr {[string first / [get_full_name [$pin instance]]] < 0} }]
    set times {}
    dict for {pin corners} $own {
        dict for {corner time} $corners {
            dict lappend times $corner $time
        }
    }
    set own_means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]

    # the register nearest that mean at every corner, on its rising edge
    set ranked {}
    dict for {pin corners} $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0
        dict for {corner time} [dict get $rising $name] {
            set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
        }
        lappend ranked [list $off [get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "top_mean_arrival: $name reaches no register of the top on a rising edge"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    if {$mode eq "shift"} {
        set_case_analysis 1 [get_ports scan_en]
    }
    puts [format "write_flat_sdc: %s port delays from %s, mean %.2f ps over the top's %d registers (%.2f ps over all %d)" \
        $name $label [sta::time_sta_ui [lindex [dict values $own_means] 0]] [dict size $own] \
        [sta::time_sta_ui [lindex [dict values $means] 0]] [dict size $pins]]
    return [list -clock $name -reference_pin $pin]
}

set ::clock_tree_built 1
set channel [open constraints/fte_top.$mode.sdc]
set sdc_text [read $channel]
close $channel
if {![regsub -all {\mat_mean_arrival\M} $sdc_text top_mean_arrival sdc_text]} {
    error "constraints/fte_top.$mode.sdc takes no port delay from at_mean_arrival"
}
set copy $::env(HANDOFF_SDC_COPY)
set channel [open $copy w]
puts $channel "# constraints/fte_top.$mode.sdc as flow/handoff/write_flat_sdc.tcl reads it"
puts $channel $sdc_text
close $channel
read_sdc $copy
set_propagated_clock [all_clocks]

write_standalone_sdc $::env(HANDOFF_SDC) "fte_top, $mode mode, $corner corner (ps, fF), written by\
 flow/handoff/write_flat_sdc.tcl from constraints/fte_top.$mode.sdc on the flat netlist, port delays\
 from the register nearest the mean clock arrival over the top's own registers"
