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

write_timing_model -library_name fte_top_$corner -cell_name fte_top $views/fte_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/fte_top.lef
}
