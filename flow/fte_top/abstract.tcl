# Top views for chip integration, one corner a session (FLOW_CORNER, FLOW_VIEWS), from the routed
# top (6_final.odb) and its final extraction (6_final.spef), as the slice's views are written
# (flow/fte_slice/abstract.tcl): the SPEF is read before the SDC, the SDC's copy has no driving
# cells, and each corner has a session of its own. The slices inside are timed by their own views
# of that corner.
set ::clock_tree_built 1
source flow/lib/stage.tcl
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
file mkdir $views

read_db $out/6_final.odb
read_timing_views $corner
read_spef $out/6_final.spef

set file [open $sdc(func)]
set text [read $file]
close $file
set view_sdc $views/[file rootname [file tail $sdc(func)]].views.sdc
set file [open $view_sdc w]
puts $file [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $file
read_sdc $view_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
report_clock_slew views_$corner

set view $views/fte_top_$corner.lib
write_timing_model -library_name fte_top_$corner -cell_name fte_top $view

# The clock tree arcs. write_timing_model picks each clock's earliest and latest register clock pin
# by the whole latency, the slices' own clock tree arcs included, but writes only the top's network
# part of it. On r13b's slow view the latest pin was u_slice_1/clk, and max_clock_tree_path of clk
# read 385.8 ps, the top's tree alone, where that pin's registers lie 260.1 ps further on (the
# slice view's own max_clock_tree_path): below the min arc (464.1 ps, a lockup latch of the top).
# The arcs are therefore written again from report_clock_latency with the internal latency, in the
# model's own conditions (write_timing_model sets the SDC's derates aside while it builds the model).
unset_timing_derate
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5 -clock [get_clocks {clk clk_cfg}]
set latency_report [sta::redirect_string_end]
puts $latency_report
set file [open $view]
set text [read $file]
close $file
set latency_re {EDGE -> EDGE\n.*?-+\n *([-0-9.]+) +([-0-9.]+) latency}
set pin_re {\n    pin\("CLOCK"\) \{\n.*?\n    \}\n}
set arc_re {(timing_type : MINMAX_clock_tree_path;.*?cell_EDGE\(scalar\) \{\n *values\(")([-0-9.]+)("\);)}
foreach clock {clk clk_cfg} {
    set start [string first "Clock $clock\n" $latency_report]
    if {$start < 0} {
        error "abstract: no latency report for clock $clock"
    }
    set section [string range $latency_report $start end]
    set next [string first "\nClock " $section 1]
    if {$next > 0} {
        set section [string range $section 0 $next]
    }
    foreach edge {rise fall} {
        if {![regexp [string map [list EDGE $edge] $latency_re] $section -> low high]} {
            error "abstract: no $edge -> $edge latency for clock $clock"
        }
        set latency($edge,min) $low
        set latency($edge,max) $high
    }
    # The clock pin's block in the view, then its four values
    if {![regexp -indices [string map [list CLOCK $clock] $pin_re] $text range]} {
        error "abstract: no pin $clock in $view"
    }
    set pin_text [string range $text {*}$range]
    foreach min_max {min max} {
        foreach edge {rise fall} {
            set arc [string map [list MINMAX $min_max EDGE $edge] $arc_re]
            if {![regexp $arc $pin_text -> head old tail]} {
                error "abstract: no ${min_max}_clock_tree_path cell_$edge at $clock in $view"
            }
            regsub $arc $pin_text "\\1$latency($edge,$min_max)\\3" pin_text
            puts "abstract: $clock ${min_max}_clock_tree_path $edge $old -> $latency($edge,$min_max) ps"
        }
    }
    set text [string replace $text {*}$range $pin_text]
}
set file [open $view w]
puts -nonewline $file $text
close $file

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/fte_top.lef
}
