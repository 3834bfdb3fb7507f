# ECO stage on the routed block: setup and hold repair on extracted parasitics, the new and resized
# cells placed among locked ones, and the changed nets routed again (5_3_eco.odb)
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/$design/eco.tcl
# The parasitics of the routed block, extracted in a session of their own (flow/extract.tcl), are
# read before the SDC, whose port budgets count from a register chosen by its arrival. Read after
# it, they left that register 9 ps off: the stage read hold at +2.0 ps where sign-off read
# slice_id[1] to result_word[27] at -7.4 ps (SS) on the clean build of commit c2e5075.
#
# The stage runs in rounds (FLOW_ECO_ROUND, FLOW_ECO_ROUNDS). The first reads the routed database;
# each later one reads the database and the extraction that the round before it saved, so that it
# repairs what the first round's repairs left on the wires they were actually given. The repairs
# time changed nets on estimated parasitics (EST-0027): on the clean build of commit 94cdf17 one
# round ended at -3.9 ps on its own extraction (u_source.u_macro to u_list.next_index[7]).
set eco_round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
set eco_rounds [expr {[info exists ::env(FLOW_ECO_ROUNDS)] ? $::env(FLOW_ECO_ROUNDS) : 1}]
if {$eco_round == 1} {
    open_stage 5_2_route.odb $repair_corners $out/5_3_eco.before.spef
} else {
    open_stage 5_3_eco.odb $repair_corners $out/5_3_eco.round$eco_round.spef
}
# reports of a round before the last carry its number; the last round's are those of the stage
set eco_report [expr {$eco_round < $eco_rounds ? "5_3_eco_round$eco_round" : "5_3_eco"}]
set block [ord::get_db_block]
free_ports $repair_free_ports
report_timing_summary ${eco_report}_unrepaired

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

# repair_timing -hold can leave endpoints that a buffer in front of the register would mend within
# its setup slack (RSZ-0064): on the clean build of commit c75297b it left result_word[27] at
# -7.1 ps (SS) with 49 ps of setup slack. Each endpoint under eco_touch_hold_ps gets a BUFx2 at
# its pin, for a few passes, where setup keeps eco_touch_setup_ps; the others are listed.
# An endpoint gets one such buffer in the whole stage: one that a touch buffer already drives is
# listed and left. On the clean build of commit 94cdf17 a second pass read result_word[28] with its
# new buffer at the same hold as before it (2.3 against 2.5 ps, on estimated wires) and put a second
# BUFx2 in series, which left that input path at +0.9 ps of setup at SS in sign-off.
set eco_touch_hold_ps 3
set eco_touch_setup_ps 20
set eco_touch_serial 0
set eco_touch_prefix [expr {$eco_round == 1 ? "hold_touch_" : "hold_touch_r${eco_round}_"}]
set unit [$block getDbUnitsPerMicron]
proc touched_before {pin} {
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[string match hold_touch_* [get_full_name [get_cells -of_objects $driver]]]} {
                return 1
            }
        }
    }
    return 0
}
proc touch_hold {} {
    global block unit eco_touch_hold_ps eco_touch_setup_ps eco_touch_serial eco_touch_prefix vts
    for {set round 0} {$round < 4} {incr round} {
        set touched 0
        # the endpoints first: an inserted buffer invalidates the timer's path ends
        set ends {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_touch_hold_ps] {
            lappend ends [list [get_full_name [$path_end pin]] [get_property $path_end slack]]
        }
        foreach end $ends {
            lassign $end name hold
            set pin [get_pins -quiet $name]
            set setup [expr {[llength $pin] ? [get_property $pin slack_max] : 0.0}]
            if {![llength $pin] || $setup < $eco_touch_setup_ps} {
                puts [format "eco: hold at %s left at %.1f ps, setup slack %.1f ps" $name $hold $setup]
                continue
            }
            if {[touched_before $pin]} {
                puts [format "eco: hold at %s left at %.1f ps, a touch buffer drives it already" $name $hold]
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$inst getLocation] x y
            set buffer $eco_touch_prefix$eco_touch_serial
            insert_buffer -buffer_cell [cell_name BUFx2 $vts] -load_pins $pin -buffer_name $buffer \
                -net_name ${buffer}_net -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
            puts [format "eco: %s in front of %s, hold %.1f ps, setup slack %.1f ps" $buffer $name $hold $setup]
            incr eco_touch_serial
            incr touched
        }
        if {!$touched} break
    }
}

# The repairs below time hold on other parasitics than the extraction: on the build of commit
# 54ea5ae they never saw disp_data[113] to u_input.in_word[61] at -9.1 ps (SS), which sign-off
# read from the same extraction. So the endpoints are touched once on the extraction alone first.
touch_hold

# masters that the block's settings give by instance name
if {[info exists eco_masters]} {
    dict for {name master} $eco_masters {
        replace_cell $name $master
        puts "eco: $name to $master"
    }
}

# Slew: drivers of nets whose loads see more than the Liberty limit on extracted wires move up a
# buffer size, for a few rounds. The nets are not rebuffered here (see below), but their far loads
# can be split off.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
# A slew that the wire makes cannot be mended by the driver's size. On the clean build of commit
# 2e257be, net6529 (41 loads over 95 um) read 330 ps at its far loads on the extraction with a
# BUFx5 at 109 ps, and still 364 ps in sign-off with a BUFx24. Where a load over the limit reads
# more than eco_slew_wire_ps above its driver, the loads of that net over eco_slew_split_ps get a
# buffer of their own at their centroid, which the round legalizes and routes and the next round
# times on its extraction.
if {[info exists eco_slew_split_ps]} {
    set split_loads [dict create]
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        if {[get_property $pin slew_max] - [get_property $driver slew_max] < $eco_slew_wire_ps} continue
        dict set split_loads [get_full_name $net] $driver
    }
    set serial 0
    dict for {net_name driver} $split_loads {
        set far {}
        set x 0.0
        set y 0.0
        foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
            if {[get_property $load slew_max] < $eco_slew_split_ps} continue
            lappend far $load
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        set count [llength $far]
        if {!$count} continue
        set buffer slew_split_r${eco_round}_$serial
        set x [expr {$x / $count / double($unit)}]
        set y [expr {$y / $count / double($unit)}]
        insert_buffer -buffer_cell [cell_name $eco_slew_split_buffer $vts] -load_pins $far \
            -buffer_name $buffer -net_name ${buffer}_net -location [list $x $y]
        puts [format "eco: %s at (%.1f, %.1f) takes %d loads of %s from %s" $buffer $x $y $count \
            $net_name [get_full_name [get_cells -of_objects $driver]]]
        incr serial
    }
}

for {set round 0} {$round < $eco_slew_rounds} {incr round} {
    set drivers {}
    foreach pin [slew_violators] {
        set found [get_pins -quiet $pin]
        if {![llength $found]} continue
        foreach net [get_nets -quiet -of_objects $found] {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
    }
    if {![dict size $drivers]} break
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
            puts "eco: slew at a load of $name ($master), not a buffer, left"
            continue
        }
        set index [lsearch $eco_slew_buffers $size]
        if {$index < 0 || $index == [llength $eco_slew_buffers] - 1} {
            puts "eco: slew at a load of $name ($master), no larger buffer"
            continue
        }
        set larger [lindex $eco_slew_buffers [expr {$index + 1}]]_ASAP7_75t_$flavour
        replace_cell $name $larger
        puts "eco: $name $master to $larger for slew"
    }
}
puts "eco: [llength [slew_violators]] pins over the slew limit left"

# Setup by sizes and flavours only: rebuffering a routed net failed here to rebuild its tree from
# the global routes (RSZ-0074), and swapped pins lose their nets' extracted parasitics, so that
# one round judged a path 44 ps better than its extraction afterwards.
repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $eco_setup_iterations \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose

# The registers that capture paths still under eco_swap_ps take their faster flavour (RVT to LVT,
# LVT to SLVT). repair_timing swaps the flavours of the cells along a path but not that of the
# register at its end, whose setup time counts too: on the clean build of commit 94cdf17 both
# rounds' sizing left u_source.u_macro to u_list.next_index[7] at -3.9 ps (SDFHx2, RVT), which
# read +4.1 ps with the register as LVT. The margin covers what the round's reroute moves.
set eco_swap_ps 3
set faster {R L L SL}
set swaps {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_swap_ps] {
    set pin [$path_end pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} continue
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^(S?DF\w+)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
        dict set swaps $name [list $master ${base}_ASAP7_75t_[dict get $faster $flavour] [get_property $path_end slack]]
    }
}
dict for {name swap} $swaps {
    lassign $swap from to slack
    replace_cell $name $to
    puts [format "eco: %s from %s to %s, setup slack %.1f ps" $name $from $to $slack]
}

repair_timing -hold -setup_margin $setup_margin_ps -hold_margin $eco_hold_margin_ps \
    -max_buffer_percent $eco_hold_buffer_pct -verbose

# the endpoints that the hold repair left
touch_hold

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

# Nets whose cells, pins or masters changed lose their wires and get new guides from the
# incremental route, and the router draws only them again. Routing from the old wires had
# stopped on connectivity breaks while this session extracted the parasitics itself, which
# drops the router's patches.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental
check_placement -verbose
global_connect

detailed_route -output_drc $out/reports/5_3_eco.drc.rpt -verbose 1

# Saved before extraction, which drops the router's patches: without them the database lost
# thousands of minimum-area and enclosure patches.
report_design_area
save_stage 5_3_eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_3_eco.spef
foreach corner $repair_corners {
    read_spef -corner $corner $out/5_3_eco.spef
}
report_timing_summary $eco_report
report_clock_slew $eco_report
