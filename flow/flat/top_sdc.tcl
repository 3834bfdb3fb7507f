# The top's SDC counts every port delay from the register nearest the mean clock arrival
# (at_mean_arrival). The top's sign-off and its views are timed with the slices as macros, which
# that mean leaves out, so it is taken over the top's own registers. Read flat, the same SDC would
# count every slice register as well: on the make run of 254db57 that moved the reference 13.8 ps
# later at SS and failed the icmp_ready paths that sign-off passes. A flat session therefore reads a
# copy of the SDC in which the reference is chosen the same way from the top's registers alone.
proc top_mean_arrival {clock} {
    global references mode

    # The shift SDC holds scan_en at 1, and OpenSTA then passes no clock through the clock gates,
    # which would leave the registers behind them out of the mean. Sign-off counts them, so scan_en
    # is set free until the register is chosen.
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
        dict for {corner time} $corners { dict lappend times $corner $time }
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
    dict set references $name [list $label [sta::time_sta_ui [lindex [dict values $own_means] 0]] [dict size $own] \
        [sta::time_sta_ui [lindex [dict values $means] 0]] [dict size $pins]]
    return [list -clock $name -reference_pin $pin]
}

# The copy is written to file, for the session's record, and read. It needs mode as a global.
proc read_top_flat_sdc {file} {
    global references mode
    set references {}
    set channel [open constraints/fte_top.$mode.sdc]
    set sdc_text [read $channel]
    close $channel
    if {![regsub -all {\mat_mean_arrival\M} $sdc_text top_mean_arrival sdc_text]} {
        error "constraints/fte_top.$mode.sdc takes no port delay from at_mean_arrival"
    }
    set channel [open $file w]
    puts $channel "# constraints/fte_top.$mode.sdc with its port delays from the top's own registers"
    puts $channel $sdc_text
    close $channel
    read_sdc $file
}
