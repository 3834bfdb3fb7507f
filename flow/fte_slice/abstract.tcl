# Slice views for the top, one corner a session (FLOW_CORNER, FLOW_VIEWS), from the routed
# database once there is one and else from the placed one
source flow/lib/stage.tcl
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
file mkdir $views

set routed [file exists $out/6_final.odb]
if {$routed} {
    set ::clock_tree_built 1
    read_db $out/6_final.odb
} else {
    read_db $out/3_place.odb
}
read_timing_views $corner

# The routed slice's parasitics are the final stage's extraction (6_final.spef), read before the
# SDC, as sign-off reads them. extract_parasitics alone does not annotate the timer: the views
# written after it before commit de89521 held no wire parasitics, and the fast view gave the slice's clock
# tree 84 to 115 ps where the extracted slice reads 112 to 170 ps, and the hold arc at icmp_credit
# 78.7 ps where the extracted slice needs 144.5 ps. Flat timing of the top found those paths 50.8 ps
# short, while the top's timing on the views met them.
if {$routed} {
    read_spef $out/6_final.spef
}

# write_timing_model would count the clock port's driving cell into every arc, so the views are
# written from a copy of the SDC without driving cells.
set file [open $sdc(func)]
set text [read $file]
close $file
set view_sdc $views/[file rootname [file tail $sdc(func)]].views.sdc
set file [open $view_sdc w]
puts $file [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $file
read_sdc $view_sdc

source $platform_dir/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}
report_clock_slew views_$corner

# With several corners loaded every view would get the slow clock-to-output, which hides hold at
# the top, so each corner is written in a session of its own.
set view $views/fte_slice_$corner.lib
write_timing_model -library_name fte_slice_$corner -cell_name fte_slice $view

# Before the slice's tree is built its clock pin drives every register and clock gate unbuffered,
# and the model gives that net as a clock tree path of several nanoseconds, which the top would
# take for the slice's insertion delay. The arcs are dropped, so that the top sees the slice's
# registers at its clock pin, as the placed slice is timed itself.
if {![llength [get_cells -quiet clkbuf_*]]} {
    set file [open $view]
    set text [read $file]
    close $file
    set tree_arc {\n *timing\(\) \{\n *timing_sense : \w+;\n *timing_type : (min|max)_clock_tree_path;(\n *cell_(rise|fall)\(scalar\) \{\n *values\("[^"]*"\);\n *\})+\n *\}}
    set dropped [regsub -all $tree_arc $text {} text]
    set file [open $view w]
    puts -nonewline $file $text
    close $file
    puts "abstract: $dropped clock tree arcs dropped from $view"
}

# The slice routes every layer up to M6, but a placed database holds shapes on only some of them.
# A full obstruction on each layer keeps the top's router above the slice on M7.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    for {set level 1} {$level <= [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {incr level} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findRoutingLayer $level] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $views/fte_slice.lef
}
