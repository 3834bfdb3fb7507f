# Census of the function-mode hold endpoints that the top's first ECO round repairs: every
# endpoint under the round's 10 ps hold margin at the fast corner on the routed top (5_2_route.odb)
# with the extraction that the round reads (FLOW_CENSUS_SPEF, 5_3_eco.before.spef), grouped by
# kind of endpoint, with the same free ports and slice early derate as the round. Each endpoint's
# slack, name and start point go to FLOW_CENSUS_OUT. A study, outside make:
#
#   FLOW_THREADS=1 FLOW_BLOCK=fte_top FLOW_SETUP=flow/fte_top/setup.tcl FLOW_OUT=build/fte_top \
#   FLOW_CENSUS_SPEF=build/fte_top/5_3_eco.before.spef FLOW_CENSUS_OUT=census.txt \
#   openroad -no_splash -threads 1 -exit flow/fte_top/hold_census.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
open_stage 5_2_route.odb fast $::env(FLOW_CENSUS_SPEF) func
free_ports $repair_free_ports
set_timing_derate -early $slice_view_early_derate -cell_delay [get_cells -filter "ref_name == fte_slice" *]
set margin_ps 10
set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin_ps]
puts "endpoints under $margin_ps ps: [llength $paths]"
set kinds [dict create]
set out [open $::env(FLOW_CENSUS_OUT) w]
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    if {[regexp {^u_slice_\d+/(.*)$} $endpoint -> pin]} {
        set kind "slice input [regsub {\[\d+\]} $pin {}]"
    } elseif {[regexp {/SI$} $endpoint]} {
        set kind "scan input SI"
    } elseif {[regexp {/SE$} $endpoint]} {
        set kind "scan enable SE"
    } else {
        set kind "top register [regsub {\[\d+\].*$} [regsub {^(\w+)\..*} $endpoint {\1}] {}]"
    }
    if {[regexp {^u_slice_\d+/} $startpoint]} { append kind ", from a slice" }
    dict incr kinds $kind
    puts $out [format "%8.2f %s <- %s" [get_property $path slack] $endpoint $startpoint]
}
close $out
dict for {kind count} $kinds { puts [format "%5d %s" $count $kind] }
