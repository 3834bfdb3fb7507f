# Clock tree stage: the register tree with the SRAMs hung on it, hold and setup repair (4_cts.odb)
source flow/lib/stage.tcl
source flow/$design/clock.tcl
open_stage 3_place.odb $repair_corners
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# SRAM clock pins off the root net while the tree is built, so that the builder gives them no
# macro tree of their own
set root_net [[$block findBTerm $clock_root] getNet]
set late_sinks {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $clock_late_sink_masters} {
        lappend late_sinks $iterm
    }
}
foreach iterm $late_sinks {
    $iterm disconnect
}
puts "cts: [llength $late_sinks] SRAM clock pins taken off $clock_root"

set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters

# The tree's non-default rules are left off: with them, repair_timing after the tree stopped on
# ODB-0445 in this version. Dummy loads are left out too, since the builder finds no master for
# its inverter with two corners loaded (CTS-0118).
clock_tree_synthesis -root_buf [lindex $clock_buffers 0] -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Each SRAM clock pin gets a leaf buffer of its own beside the pin, driven from the nearest branch
# of the register tree. Hung on an existing leaf, the wire down to the macro's pin slowed the
# clock edge at that leaf's flops past the clock slew limit.
set tree_nets [list $root_net]
set branches {}
set parent_net [dict create]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set net [lindex $tree_nets $index]
    set drives_leaf 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        lappend tree_nets [$output getNet]
        dict set parent_net [[$output getNet] getName] $net
        foreach load [[$output getNet] getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                set drives_leaf 1
            }
        }
    }
    if {$drives_leaf} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend branches [list $net {*}[[$driver getInst] getLocation]]
        }
    }
}
puts "cts: [llength $branches] branch nets above the register leaves"

set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set index 0
foreach iterm $late_sinks {
    lassign [$iterm getAvgXY] found x y
    set nearest [lindex [lsort -integer -index 1 [lmap branch $branches {
        list [lindex $branch 0] [expr {abs([lindex $branch 1] - $x) + abs([lindex $branch 2] - $y)}]
    }]] 0]
    lassign $nearest branch distance

    # an SRAM whose read path sets the clock hangs that many tree levels higher
    set macro_name [[$iterm getInst] getName]
    if {[info exists clock_early_sinks] && [dict exists $clock_early_sinks $macro_name]} {
        for {set level 0} {$level < [dict get $clock_early_sinks $macro_name]} {incr level} {
            if {[dict exists $parent_net [$branch getName]]} {
                set branch [dict get $parent_net [$branch getName]]
            }
        }
    }

    # beside the pin, outside the macro; detailed placement makes it legal
    set macro [$iterm getInst]
    set macro_box [$macro getBBox]
    set side [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? -1 : 1}]
    set buffer_x [expr {$side < 0 ? [$macro_box xMin] - 2 * $unit : [$macro_box xMax] + $unit}]
    set core [$block getCoreArea]
    set buffer_x [expr {min(max($buffer_x, [$core xMin]), [$core xMax] - 2 * $unit)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $unit)}]
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$index]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clknet_sram_$index]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    puts [format "cts: %s/%s on %s through %s, %.1f um from the branch driver" [$macro getName] \
        [[$iterm getMTerm] getName] [$branch getName] [$buffer getName] [expr {$distance / double($unit)}]]
    incr index
}
global_connect

# The port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
foreach file $clock_tree_built_sdc {
    read_sdc $file
}
set_propagated_clock [all_clocks]
free_ports $repair_free_ports

estimate_parasitics -placement
report_clock_skew > $out/reports/4_cts.clock.txt
report_timing_summary 4_cts_unrepaired

repair_timing -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_timing_summary 4_cts
report_clock_skew >> $out/reports/4_cts.clock.txt
report_clock_slew 4_cts
report_design_area
save_stage 4_cts
