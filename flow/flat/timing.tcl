# Flat timing of fte_top, every slice read from the slice's own netlist and parasitics (OpenSTA)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_clock $::env(FLAT_TOP_CLOCK)
set run $::env(FLAT_RUN)
file mkdir $run
set started [clock milliseconds]

proc elapsed {} {
    global started
    format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

proc capture {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    return [sta::redirect_string_end]
}

# A property of an untimed pin (a tied input, an unread output) comes back empty or beyond any clock
proc timed {value} {
    expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e6}
}

# libraries and netlists
source flow/lib/platform.tcl
source flow/fte_slice/setup.tcl
suppress_msg 1111 1212
foreach lib [concat [cell_libs $corner $vts] [macro_libs $macros $corner]] {
    read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fte_top

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fte_slice" *] { get_full_name $cell }]]
puts "flat: [llength $slices] slice instances: $slices"
if {[llength $slices] != 8} {
    error "expected 8 instances of fte_slice, found [llength $slices]"
}

# parasitics, the slice's file once for each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
set annotation [capture { report_parasitic_annotation -report_unannotated }]
write_lines $run/annotation.txt [list $annotation]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
set loaded [elapsed]
puts "flat: netlists and parasitics read in $loaded s"

# Top clock network, as arcs from the clock ports down to the top's registers and clock gates and
# to the slices' clock entry pins
proc top_clock_arcs {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![string match u_slice_* $name]} {
            dict set sinks $name 1
        }
    }
    set cell_arcs {}
    set net_arcs {}
    set entries {}
    set drivers [lmap port {clk clk_cfg clk_scan} { sta::get_port_pin_error port [get_ports $port] }]
    set seen {}
    while {[llength $drivers]} {
        set loads {}
        foreach driver $drivers {
            set name [get_full_name $driver]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            foreach vertex [$driver vertices] {
                set wires [$vertex out_edge_iterator]
                while {[$wires has_next]} {
                    set load [[$wires next] to_pin]
                    set name [get_full_name $load]
                    if {[string match u_slice_* $name]} {
                        lappend net_arcs [list $driver $load entry]
                        lappend entries $load
                    } elseif {[dict exists $sinks $name]} {
                        lappend net_arcs [list $driver $load sink]
                    } elseif {[string match ICG* [[[$load instance] cell] name]] && [string match */CLK $name]} {
                        lappend net_arcs [list $driver $load sink]
                        lappend loads $load
                    } else {
                        lappend net_arcs [list $driver $load through]
                        lappend loads $load
                    }
                }
                $wires finish
            }
        }
        set drivers {}
        foreach load $loads {
            set name [get_full_name $load]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            foreach vertex [$load vertices] {
                set edges [$vertex out_edge_iterator]
                while {[$edges has_next]} {
                    set output [[$edges next] to_pin]
                    if {[$output instance] ne [$load instance]} continue
                    if {[get_property $output direction] ne "output"} continue
                    lappend cell_arcs [list $load $output]
                    lappend drivers $output
                }
                $edges finish
            }
        }
    }
    return [list $cell_arcs $net_arcs $entries]
}

# Zero delay and a fixed slew on every arc; the nets into the top's registers and clock gates
# take the latency. Arcs behind a clock gate keep zero, since the gate's own clock net took it.
proc assign_top_clock {cell_arcs net_arcs latency slew} {
    set gated {}
    foreach arc $cell_arcs {
        lassign $arc from to
        set_assigned_delay -cell -from $from -to $to 0
        set_assigned_transition $slew [list $from $to]
        if {[string match ICG* [[[$from instance] cell] name]]} {
            dict set gated [get_full_name $to] 1
        }
    }
    foreach arc $net_arcs {
        lassign $arc from to kind
        set delay [expr {$kind eq "sink" && ![dict exists $gated [get_full_name $from]] ? $latency : 0}]
        set_assigned_delay -net -from $from -to $to $delay
        set_assigned_transition $slew [list $to]
    }
}

# mean of the early and late rise arrival over the register clock pins under a prefix, as the
# slice's SDC counts its budgets
proc slice_mean_arrival {prefix} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {![string match $prefix* [get_full_name $pin]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![timed $early] || ![timed $late]} continue
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} {
        error "no clocked register under $prefix"
    }
    expr {$sum / $count}
}

# Until the top has a clock tree, its clock network is taken as ideal: the tree that the top will
# get reaches its own registers at the slices' mean insertion delay, which is measured first with a
# probe clock on the slices' entry pins.
set top_latency ""
if {$top_clock eq "ideal"} {
    set slew $::env(FLAT_IDEAL_SLEW_PS)
    lassign [top_clock_arcs] cell_arcs net_arcs entries
    puts "flat: top clock network of [llength $cell_arcs] cell arcs and [llength $net_arcs] net arcs,\
 [llength $entries] slice entry pins"
    assign_top_clock $cell_arcs $net_arcs 0 $slew
    create_clock -name flat_probe -period 1000 $entries
    set_propagated_clock [get_clocks flat_probe]
    set top_latency [slice_mean_arrival u_slice_]
    delete_clock [get_clocks flat_probe]
    assign_top_clock $cell_arcs $net_arcs $top_latency $slew
    puts [format "flat: ideal top clock at %.1f ps, slew %s ps" $top_latency $slew]
} elseif {$top_clock ne "tree"} {
    error "FLAT_TOP_CLOCK is tree or ideal, not $top_clock"
}

# The top's SDC bounds the crossings between clk and clk_cfg with set_max_delay, so the warning
# that the two clocks have no common period says nothing here.
suppress_msg 1010

# the top's constraints, with the clocks propagated
set ::clock_tree_built 1
source flow/flat/top_sdc.tcl
read_top_flat_sdc $run/fte_top.$mode.flat.sdc
set_propagated_clock [all_clocks]
dict for {name reference} $references {
    lassign $reference label own_mean own_count all_mean all_count
    puts [format "flat: %s port delays from %s, mean %.1f ps over the top's %d registers (%.1f ps over all %d)" \
        $name $label $own_mean $own_count $all_mean $all_count]
}

# OpenSTA passes no edge through an ICG whose test enable is held at 1, so in shift mode the
# registers behind the clock gates would stay untimed; scan_en is set free there, which adds the
# captures at clk_scan to the shift paths (as the top's ECO rounds and flow/report.tcl do).
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# a test case's constraints on top of the SDC (make flat-timing-case-clock)
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
    source $::env(FLAT_CASE)
}
puts "flat: constraints read at [elapsed] s"

# The slice's SDC gives its SRAMs twice the derate, since they have a typical view only. The top's
# SDC does not see them, so the same derate is set here.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

set clock_name [expr {$mode eq "shift" ? "clk_scan" : "clk"}]
set period [get_property [get_clocks $clock_name] period]

# summary
set summary [list "mode $mode" "corner $corner" "top_clock $top_clock" "clock $clock_name" "period_ps $period" \
    "unannotated_drivers $unannotated"]
if {$top_latency ne ""} {
    lappend summary [format "ideal_top_latency_ps %.1f" $top_latency] "ideal_slew_ps $slew"
}
dict for {name reference} $references {
    lassign $reference label own_mean own_count all_mean all_count
    lappend summary "reference_$name $label" [format "reference_${name}_mean_ps %.2f" $own_mean] \
        "reference_${name}_registers $own_count" [format "all_registers_${name}_mean_ps %.2f" $all_mean] \
        "all_registers_${name}_count $all_count"
}
foreach {check side} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    regexp {tns \S+ (\S+)} [capture { report_tns -[set side] }] -> tns
    lappend summary "${check}_wns_ps $worst" "${check}_tns_ps $tns" \
        "${check}_violations [sta::endpoint_violation_count $side]"
}
puts "flat: timing updated at [elapsed] s"

# Each slice's mean clock arrival, from which its SDC counts its port budgets. It is read before any
# path search with -from, -to or -through. Read after the searches for the top's own paths, the
# same pin properties put six of the eight slices' clocks 27 ps earlier at SS.
set means [list "instance,mean_clock_arrival_ps"]
foreach slice $slices {
    lappend means [format "%s,%.2f" $slice [slice_mean_arrival $slice/]]
}
write_lines $run/slice_clock.csv $means

# worst paths
set channel [open $run/worst_paths.txt w]
foreach side {max min} {
    puts $channel [capture { report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end }]
    puts $channel [capture { report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout input_pin} -digits 1 }]
}
close $channel

# Boundary pins of each slice as leaf pins: an input port's first cells in the slice, and an output
# port's driver in the slice with its loads outside. Paths through a hierarchical pin also take in
# the slice's own paths on a net that touches a port, such as a scan chain's last flop.
set boundary {}
set ports {}
foreach slice $slices {
    dict set boundary into $slice {}
    dict set boundary out_of $slice {}
    foreach pin [get_pins $slice/*] {
        set port [string range [get_full_name $pin] [string length $slice/] end]
        if {$port in {clk scan_en}} continue
        set direction [get_property $pin direction]
        set loads {}
        set pairs {}
        foreach inner [get_pins -of_objects [get_nets $slice/$port]] {
            set inner_direction [get_property $inner direction]
            if {$direction eq "input" && $inner_direction eq "input"} {
                lappend loads $inner
            } elseif {$direction eq "output" && $inner_direction eq "output"} {
                foreach vertex [$inner vertices] {
                    set wires [$vertex out_edge_iterator]
                    while {[$wires has_next]} {
                        set load [[$wires next] to_pin]
                        if {![string match $slice/* [get_full_name $load]]} {
                            lappend pairs [list $inner $load]
                            lappend loads $load
                        }
                    }
                    $wires finish
                }
            }
        }
        dict set ports $slice $port [list $direction $loads $pairs]
        set label [expr {$direction eq "input" ? "into" : "out_of"}]
        dict set boundary $label $slice [concat [dict get $boundary $label $slice] $loads]
    }
}

# worst path into and out of each slice
set crossing [list "instance,direction,check,slack_ps,startpoint,endpoint"]
set channel [open $run/crossing_paths.txt w]
foreach slice $slices {
    foreach label {into out_of} {
        set pins [dict get $boundary $label $slice]
        foreach {check side} {setup max hold min} {
            set path_end [lindex [find_timing_paths -path_delay $side -through $pins -group_path_count 1 \
                -endpoint_path_count 1 -sort_by_slack] 0]
            if {$path_end eq ""} {
                lappend crossing "$slice,$label,$check,,,"
                continue
            }
            lappend crossing [join [list $slice $label $check [format %.1f [get_property $path_end slack]] \
                [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]] ,]
            puts $channel "# $slice, worst $check path [string map {_ " "} $label] the slice"
            puts $channel [capture { report_checks -path_delay $side -through $pins -fields {slew cap fanout input_pin} -digits 1 }]
        }
    }
}
close $channel
write_lines $run/crossing.csv $crossing
puts "flat: crossing paths done at [elapsed] s"

# Boundary times. An input's arrivals are taken at its first cells in the slice. An output's
# required time is taken at its driver in the slice through the top's loads alone, since the port
# register may also feed the slice's own logic.
proc worst {values pick} {
    if {![llength $values]} {
        return ""
    }
    format %.2f [tcl::mathfunc::$pick {*}$values]
}

set rows [list "instance,port,direction,arrival_max_ps,arrival_min_ps,required_max_ps,required_min_ps,slew_max_ps"]
dict for {slice entries} $ports {
    dict for {port entry} $entries {
        lassign $entry direction loads pairs
        set late {}
        set early {}
        set required_late {}
        set required_early {}
        set slews {}
        if {$direction eq "input"} {
            foreach load $loads {
                foreach rf {rise fall} {
                    set value [get_property $load arrival_max_$rf]
                    if {[timed $value]} { lappend late $value }
                    set value [get_property $load arrival_min_$rf]
                    if {[timed $value]} { lappend early $value }
                }
            }
            if {[llength $late]} {
                set slews [lmap load $loads { get_property $load slew_max }]
            }
        } else {
            foreach pair $pairs {
                lassign $pair driver load
                foreach rf {rise fall} {
                    set arrival [get_property $driver arrival_max_$rf]
                    set slack [get_property $load slack_max_$rf]
                    if {[timed $arrival] && [timed $slack]} {
                        lappend required_late [expr {$arrival + $slack}]
                    }
                    set arrival [get_property $driver arrival_min_$rf]
                    set slack [get_property $load slack_min_$rf]
                    if {[timed $arrival] && [timed $slack]} {
                        lappend required_early [expr {$arrival - $slack}]
                    }
                }
            }
        }
        lappend rows [join [list $slice $port $direction [worst $late max] [worst $early min] \
            [worst $required_late min] [worst $required_early max] [worst $slews max]] ,]
    }
}
write_lines $run/pins.csv $rows

puts "flat: boundary pins done at [elapsed] s"

# Every endpoint that misses setup or hold, the top's own and the slices' alike
set misses [list "check,slack_ps,endpoint,startpoint"]
foreach {check side} {setup max hold min} {
    set count [sta::endpoint_violation_count $side]
    set listed {}
    foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count [expr {$count + 1}] \
                          -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {$slack >= 0 || [dict exists $listed $endpoint]} continue
        dict set listed $endpoint 1
        lappend misses [join [list $check [format %.2f $slack] $endpoint \
            [get_full_name [get_property $path_end startpoint]]] ,]
    }
}
write_lines $run/endpoints.csv $misses

# the top's own paths, worst of each kind
set top_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[string first / [get_full_name [$pin instance]]] < 0} { lappend top_clock_pins $pin }
}
set top_data_pins {}
foreach pin [all_registers -data_pins] {
    if {[string first / [get_full_name [$pin instance]]] < 0} { lappend top_data_pins $pin }
}
set kinds [list input_to_register [list -from [all_inputs -no_clocks]] register_to_output [list -to [all_outputs]] \
    top_register_to_register [list -from $top_clock_pins -to $top_data_pins]]
set top_paths [list "kind,check,slack_ps,startpoint,endpoint"]
foreach {kind selection} $kinds {
    foreach {check side} {setup max hold min} {
        set path_end [lindex [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack] 0]
        if {$path_end eq ""} {
            lappend top_paths "$kind,$check,,,"
            continue
        }
        lappend top_paths [join [list $kind $check [format %.2f [get_property $path_end slack]] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] ,]
    }
}
write_lines $run/top_paths.csv $top_paths
puts "flat: endpoints and the top's own paths done at [elapsed] s"

# Hold inside each slice, register and SRAM to register and SRAM, for the comparison with the
# slice timed alone
if {$corner eq "fast"} {
    set inside_hold [list "instance,hold_slack_ps,startpoint,endpoint"]
    foreach slice $slices {
        set starts {}
        foreach pin [all_registers -clock_pins] {
            if {[string match $slice/* [get_full_name $pin]]} { lappend starts $pin }
        }
        set ends {}
        foreach pin [all_registers -data_pins] {
            if {[string match $slice/* [get_full_name $pin]]} { lappend ends $pin }
        }
        foreach sram [get_cells -filter "ref_name =~ fake*" $slice/*] {
            foreach pin [get_pins -of_objects $sram] {
                set direction [get_property $pin direction]
                if {[string match */clk [get_full_name $pin]]} {
                    lappend starts $pin
                } elseif {$direction eq "input"} {
                    lappend ends $pin
                }
            }
        }
        set path_end [lindex [find_timing_paths -path_delay min -from $starts -to $ends -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack] 0]
        if {$path_end eq ""} {
            lappend inside_hold "$slice,,,"
        } else {
            lappend inside_hold [join [list $slice [format %.2f [get_property $path_end slack]] \
                [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]] ,]
        }
    }
    write_lines $run/inside_hold.csv $inside_hold
}

# Insert path of each slice
#
# The register stages of an insert, from the desc pins through one slice's dispatch pins and out of
# its result pins to the res pins, are found on the timing graph in three legs: over the top's
# registers to the slice's dispatch registers, through the slice to the registers behind its result
# pins, and over the top's registers and the other slices' feedthroughs to the res pins. A stage is
# a register or an SRAM. Scan inputs and clock gates start no stage. The cycle count is the number of
# registers on the shortest path of the valid bit, desc_valid to res_valid, which every stage passes
# on. Every register that lies on a path of no more registers from a desc pin to a res pin is a stage
# of the insert, and every path between two stages is timed.
proc stage_node {pin} {
    global stage_objects
    if {[$pin is_top_level_port]} {
        set name [get_full_name $pin]
        dict set stage_objects $name [list port $pin]
        return $name
    }
    if {[lindex [split [get_full_name $pin] /] end] in {SI SE}} {
        return ""
    }
    set cell [$pin instance]
    if {[string match ICG* [get_property $cell ref_name]]} {
        return ""
    }
    set name [get_full_name $cell]
    dict set stage_objects $name [list cell $cell]
    return $name
}

proc stage_outputs {names} {
    global stage_objects
    set pins {}
    foreach name $names {
        lassign [dict get $stage_objects $name] kind object
        if {$kind eq "port"} {
            lappend pins $object
        } else {
            lappend pins {*}[get_pins -of_objects $object -filter "direction == output"]
        }
    }
    return $pins
}

proc stage_inputs {names} {
    global stage_objects
    set pins {}
    foreach name $names {
        lassign [dict get $stage_objects $name] kind object
        if {$kind eq "port"} {
            lappend pins $object
            continue
        }
        foreach pin [get_pins -of_objects $object -filter "direction == input"] {
            if {[get_property $pin is_clock] || [lindex [split [get_full_name $pin] /] end] in {SI SE}} continue
            lappend pins $pin
        }
    }
    return $pins
}

proc keep {names counts} {
    set kept {}
    foreach name $names {
        if {[dict exists $counts $name]} {
            dict set kept $name [dict get $counts $name]
        }
    }
    return $kept
}

# Stages from the sources (name to stage count) over the nodes that allowed accepts, up to limit, or
# until one of the nodes named in until is reached. Nodes reached that allowed refuses come back
# apart, with their count.
proc stages_forward {sources allowed limit {until {}}} {
    set count $sources
    set refused {}
    for {set step [tcl::mathfunc::min {*}[dict values $sources]]} {$step < $limit} {incr step} {
        if {[llength [keep $until $count]]} break
        set frontier [dict keys [dict filter $count value $step]]
        if {![llength $frontier]} {
            if {$step > [tcl::mathfunc::max {*}[dict values $count]]} break
            continue
        }
        set pins [stage_outputs $frontier]
        if {![llength $pins]} continue
        foreach pin [get_fanout -from $pins -endpoints_only -flat] {
            set name [stage_node $pin]
            if {$name eq "" || [dict exists $count $name] || [dict exists $refused $name]} continue
            if {[{*}$allowed $name]} {
                dict set count $name [expr {$step + 1}]
            } else {
                dict set refused $name [expr {$step + 1}]
            }
        }
    }
    return [list $count $refused]
}

# Stages back to the sinks (name to stage count) over the nodes of within
proc stages_backward {sinks within} {
    set count $sinks
    for {set step [tcl::mathfunc::min {*}[dict values $sinks]]} {$step <= [tcl::mathfunc::max {*}[dict values $count]]} {incr step} {
        set pins [stage_inputs [dict keys [dict filter $count value $step]]]
        if {![llength $pins]} continue
        foreach pin [get_fanin -to $pins -startpoints_only -flat] {
            set name [stage_node $pin]
            if {$name eq "" || [dict exists $count $name] || ![dict exists $within $name]} continue
            dict set count $name [expr {$step + 1}]
        }
    }
    return $count
}

proc on_top {name} {
    expr {[string first / $name] < 0}
}

proc in_slice {slice name} {
    string match $slice/* $name
}

proc on_return {slice patterns name} {
    if {[on_top $name]} {
        return 1
    }
    if {[string match $slice/* $name]} {
        return 0
    }
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The stages of one slice's insert from the sources to the sinks (names), through the slice's
# dispatch and result pins that match the two patterns, as the stage count at the nearest sink and
# each stage's count from the sources. Without a bound only the shortest paths count, with one every
# path of at most that many stages.
proc insert_path {slice sources sinks dispatch_pins result_pins bound} {
    global ports feedthrough_patterns
    set limit [expr {$bound eq "" ? 24 : $bound}]

    # dispatch registers, and the registers behind the result pins
    set loads {}
    set drivers {}
    dict for {port entry} [dict get $ports $slice] {
        lassign $entry direction port_loads pairs
        if {[regexp $dispatch_pins $port]} {
            lappend loads {*}$port_loads
        } elseif {[regexp $result_pins $port]} {
            foreach pair $pairs {
                lappend drivers [lindex $pair 0]
            }
        }
    }
    set dispatch [lsort -unique [lmap pin [get_fanout -from $loads -endpoints_only -flat] { stage_node $pin }]]
    set result [lsort -unique [lmap pin [get_fanin -to $drivers -startpoints_only -flat] { stage_node $pin }]]

    set start {}
    foreach name $sources {
        dict set start $name 0
    }
    lassign [stages_forward $start on_top $limit] top_in refused
    set entry [keep $dispatch $refused]
    if {![dict size $entry]} {
        return {}
    }
    lassign [stages_forward $entry [list in_slice $slice] $limit [expr {$bound eq "" ? $result : {}}]] inside
    set exit [keep $result $inside]
    if {![dict size $exit]} {
        return {}
    }
    lassign [stages_forward $exit [list on_return $slice $feedthrough_patterns] $limit \
        [expr {$bound eq "" ? $sinks : {}}]] top_out
    set reached {}
    foreach name $sinks {
        if {[dict exists $top_out $name]} {
            dict set reached $name 0
        }
    }
    if {![dict size $reached]} {
        return {}
    }
    if {$bound eq ""} {
        set bound [tcl::mathfunc::min {*}[dict values [keep [dict keys $reached] $top_out]]]
    }

    set back_out [stages_backward $reached $top_out]
    set back_inside [stages_backward [keep [dict keys $exit] $back_out] $inside]
    set back_in [stages_backward [keep [dict keys $entry] $back_inside] [dict merge $top_in $entry]]
    set stages {}
    foreach {forward backward} [list $top_in $back_in $inside $back_inside $top_out $back_out] {
        dict for {name count} $backward {
            if {[dict exists $forward $name] && [dict get $forward $name] + $count <= $bound} {
                dict set stages $name [dict get $forward $name]
            }
        }
    }
    return [list $bound $stages]
}

if {$mode eq "func"} {
    set stage_objects {}
    set feedthrough_patterns [lmap pattern $feedthrough_cells { string cat u_slice_*/ $pattern }]
    set desc_ports {}
    foreach port [get_ports {desc_valid desc_data[*]}] {
        dict set stage_objects [get_full_name $port] [list port $port]
        lappend desc_ports [get_full_name $port]
    }
    set res_ports [lmap port [get_ports {res_valid res_data[*]}] { get_full_name $port }]
    lassign [expr {$corner eq "slow" ? {setup max} : {hold min}}] check side

    set latency [list "instance,cycles,registers,check,slack_ps,startpoint,endpoint"]
    set by_cycle [list "instance,cycle,registers,check,slack_ps,startpoint,endpoint"]
    set chain_lines {}
    foreach slice $slices {
        lassign [insert_path $slice desc_valid res_valid {^disp_valid$} {^res_valid$} ""] last chain
        if {$last eq ""} {
            lappend latency "$slice,,,$check,,,"
            continue
        }
        set cycles [expr {$last - 1}]
        for {set cycle 1} {$cycle <= $cycles} {incr cycle} {
            lappend chain_lines "$slice cycle $cycle: [lsort [dict keys [dict filter $chain value $cycle]]]"
        }
        lassign [insert_path $slice $desc_ports $res_ports {^disp_(valid|data\[)} {^res_(valid|data\[)} $last] - stages

        # The worst path into each stage, from every stage, in one search. The endpoints come back
        # with their stage, and each cycle keeps its worst.
        set from {}
        set to {}
        set cycle_of {}
        dict for {name cycle} $stages {
            if {$cycle < $last} {
                lappend from [lindex [dict get $stage_objects $name] 1]
            }
            foreach pin [stage_inputs [list $name]] {
                lappend to $pin
                dict set cycle_of [get_full_name $pin] $cycle
            }
        }
        set worst {}
        foreach path_end [find_timing_paths -path_delay $side -from $from -to $to -group_path_count [llength $to] \
                              -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            set cycle [dict get $cycle_of $endpoint]
            set slack [get_property $path_end slack]
            if {![dict exists $worst $cycle] || $slack < [lindex [dict get $worst $cycle] 0]} {
                dict set worst $cycle [list $slack [get_full_name [get_property $path_end startpoint]] $endpoint]
            }
        }
        set slice_worst {}
        for {set cycle 1} {$cycle <= $last} {incr cycle} {
            set registers [llength [dict keys [dict filter $stages value $cycle]]]
            if {![dict exists $worst $cycle]} {
                lappend by_cycle "$slice,$cycle,$registers,$check,,,"
                continue
            }
            lassign [dict get $worst $cycle] slack start end
            lappend by_cycle [join [list $slice $cycle $registers $check [format %.2f $slack] $start $end] ,]
            if {![llength $slice_worst] || $slack < [lindex $slice_worst 0]} {
                set slice_worst [list $slack $start $end]
            }
        }
        if {[llength $slice_worst]} {
            lset slice_worst 0 [format %.2f [lindex $slice_worst 0]]
        } else {
            set slice_worst {{} {} {}}
        }
        set registers [llength [dict keys [dict filter $stages script {name cycle} { expr {$cycle >= 1 && $cycle < $last} }]]]
        lappend latency [join [list $slice $cycles $registers $check {*}$slice_worst] ,]
    }
    write_lines $run/latency.csv $latency
    write_lines $run/latency_stages.csv $by_cycle
    write_lines $run/latency_chain.txt $chain_lines
    puts "flat: insert paths done at [elapsed] s"
}

# The clock's latency over every register of the flat design, the slices' included, for the top's
# views' clock tree arcs (flow/fte_top/abstract.tcl). The views are written without the SDC's
# derates, so this figure is reported without them, after the checks above. It keeps the SDC's
# driving cell on the clock pins, which the views leave out (OpenSTA has no command to remove one).
if {$mode eq "func"} {
    unset_timing_derate
    write_lines $run/clock_latency.txt [list [capture {report_clock_latency -digits 2 -clock [get_clocks {clk clk_cfg}]}]]
}

lappend summary "load_s $loaded" "total_s [elapsed]"
write_lines $run/summary.txt $summary
puts "flat: $mode $corner done in [elapsed] s"
