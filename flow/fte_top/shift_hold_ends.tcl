# The shift mode's hold endpoints of a routed top stage under a limit, at one corner in a session of
# its own as sign-off times it, for the clean-up round's touch buffers (flow/fte_top/eco_clean.tcl).
# FLOW_SHIFT_STAGE names the stage (its .odb and .spef), FLOW_SHIFT_CORNER the corner,
# FLOW_SHIFT_HOLD_PS the limit and FLOW_SHIFT_ENDS the file written: one line per endpoint, its pin
# and its hold slack in ps. scan_en is set free, as in the ECO rounds, so that the registers behind
# the clock gates are timed.
set ::clock_tree_built 1
source flow/lib/stage.tcl
set stage $::env(FLOW_SHIFT_STAGE)
set corner $::env(FLOW_SHIFT_CORNER)
set limit_ps $::env(FLOW_SHIFT_HOLD_PS)
open_stage $stage.odb $corner $out/$stage.spef shift
free_ports $repair_free_ports
set lines {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit_ps] {
    lappend lines [format "%s %.2f" [get_full_name [$path_end pin]] [get_property $path_end slack]]
}
set channel [open $::env(FLOW_SHIFT_ENDS) w]
puts -nonewline $channel [join [lsort -unique $lines] \n]
close $channel
puts "shift hold ends: [llength $lines] endpoints under $limit_ps ps at $corner in $stage"
