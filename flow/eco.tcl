# ECO stage on the routed block: setup and hold repair on extracted parasitics, the new and resized
# cells placed among locked ones, and the changed nets routed again (5_3_eco.odb)
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/$design/eco.tcl
open_stage 5_2_route.odb $repair_corners
set block [ord::get_db_block]

# extracted parasitics at each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_3_eco.before.spef
foreach corner $repair_corners {
    read_spef -corner $corner $out/5_3_eco.before.spef
}
free_ports $repair_free_ports
report_timing_summary 5_3_eco_unrepaired

# connections and masters before the repair, to find the nets it touches
proc net_signature {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        string cat [$inst getName] / [[$iterm getMTerm] getName] / [[$inst getMaster] getName]
    }]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
global_route -start_incremental
unset_dont_use $eco_hold_cells
# Setup by sizes and flavours only: rebuffering a routed net failed here to rebuild its tree from
# the global routes (RSZ-0074).
repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $eco_setup_iterations \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -setup_margin $setup_margin_ps -hold_margin $eco_hold_margin_ps \
    -max_buffer_percent $eco_hold_buffer_pct -verbose

# Only new and resized cells may move: the others are locked while the legalizer runs.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose cells, pins or masters changed get new guides from the incremental route.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        incr changed
    }
}
puts "eco: $changed nets changed"
global_route -end_incremental
check_placement -verbose
global_connect

# The router then draws every net again from its guides. Routed from the old wires with only the
# changed nets cleared, it stopped on connectivity breaks in nets that the ECO had not touched.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_route -output_drc $out/reports/5_3_eco.drc.rpt -verbose 1

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_3_eco.spef
foreach corner $repair_corners {
    read_spef -corner $corner $out/5_3_eco.spef
}
report_timing_summary 5_3_eco
report_clock_slew 5_3_eco
report_design_area
save_stage 5_3_eco
