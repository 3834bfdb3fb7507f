# fte_top clock tree stage: the top's register trees, the slices' H-tree aligned to them, then hold
# and setup repair (4_cts.odb)
source flow/lib/stage.tcl
source flow/fte_top/clock.tcl
open_stage 3_place.odb $repair_corners
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Slice clock pins
#
# They are taken off the core clock net while the register trees are built. Left on it, the
# builder would put the eight blocks on a macro tree of its own, balanced only coarsely.
set slices [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fte_slice" ? [$inst getName] : [continue]}
}]]
set slice_pins [lmap name $slices { [$block findInst $name] findITerm clk }]
set core_net [[lindex $slice_pins 0] getNet]
foreach iterm $slice_pins {
    if {[$iterm getNet] ne $core_net} {
        error "cts: [[$iterm getInst] getName]/clk is not on [$core_net getName]"
    }
    $iterm disconnect
}
puts "cts: [llength $slice_pins] slice clock pins taken off [$core_net getName]"

# The clock muxes come from synthesis as AO21x1, whose edge into the tree root is slow. The x2
# version of the same function takes its place.
foreach name $clock_mux_nets {
    set mux [[[$block findNet $name] getFirstOutput] getInst]
    set master [[$mux getMaster] getName]
    if {[regsub {x1_} $master {x2_} stronger]} {
        $mux swapMaster [[ord::get_db] findMaster $stronger]
        puts "cts: clock mux [$mux getName] on $name from $master to $stronger"
    }
}

# Register trees
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters

# The tree's non-default rules are left off, since repair_timing after the tree stopped on ODB-0445
# with them. Dummy loads are left out, since the builder finds no master for their inverter with
# two corners loaded (CTS-0118).
clock_tree_synthesis -root_buf [lindex $clock_buffers 0] -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

set register_roots [lmap iterm [$core_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
puts "cts: register tree of [$core_net getName] starts at [llength $register_roots] root buffers"

# Slice H-tree
#
# Root in the middle of the spine, one buffer for each row, one for each half of a row, and a leaf
# beside every slice's clock pin. The lanes run 6 um inside the spine, clear of the monitor, so
# every slice is reached over the same wire lengths.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return $net
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set pin_x {}
set pin_y {}
foreach iterm $slice_pins {
    lassign [$iterm getAvgXY] found x y
    lappend pin_x [expr {$x / double($unit)}]
    lappend pin_y [expr {$y / double($unit)}]
}
set row_count 2
set columns [expr {[llength $slices] / $row_count}]
set south_edge [tcl::mathfunc::max {*}[lrange $pin_y 0 $columns-1]]
set north_edge [tcl::mathfunc::min {*}[lrange $pin_y $columns end]]
set lanes [list [expr {$south_edge + 6.0}] [expr {$north_edge - 6.0}]]
set middle_x [mean [lrange $pin_x 0 $columns-1]]
lassign $slice_tree_buffers root_master row_master half_master leaf_master

set slice_root [clock_buffer clkbuf_slice_root $root_master $middle_x [mean $lanes] $core_net]
set slice_root_input [[$block findInst clkbuf_slice_root] findITerm A]
set half_size [expr {$columns / 2}]
for {set row 0} {$row < $row_count} {incr row} {
    set lane [lindex $lanes $row]
    set row_net [clock_buffer clkbuf_slice_row$row $row_master $middle_x $lane $slice_root]
    for {set half 0} {$half < 2} {incr half} {
        set first [expr {$row * $columns + $half * $half_size}]
        set last [expr {$first + $half_size - 1}]
        set half_x [mean [lrange $pin_x $first $last]]
        set half_net [clock_buffer clkbuf_slice_row${row}_half$half $half_master $half_x $lane $row_net]
        for {set index $first} {$index <= $last} {incr index} {
            set toward_spine [expr {$row == 0 ? 2.0 : -2.0}]
            set leaf_net [clock_buffer clkbuf_slice_$index $leaf_master [lindex $pin_x $index] \
                [expr {[lindex $pin_y $index] + $toward_spine}] $half_net]
            [lindex $slice_pins $index] connect $leaf_net
        }
    }
}
detailed_placement
global_connect
puts "cts: slice tree from [$core_net getName] to [llength $slice_pins] leaves"

# Alignment
#
# The port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
foreach file $clock_tree_built_sdc {
    read_sdc $file
}
set_propagated_clock [all_clocks]

# insertion delay of the slice's view at a corner: midway between its early and late clock tree
# paths, for a rising clock
proc slice_insertion_ps {corner} {
    global block_view
    set file [open $block_view(fte_slice)/fte_slice_$corner.lib]
    set text [read $file]
    close $file
    set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}
    set times [lmap {match side time} [regexp -all -inline $pattern $text] { set time }]
    if {[llength $times] != 2} {
        error "cts: no early and late clock tree path in the slice's $corner view"
    }
    mean $times
}

# rising clock at a pin at one corner, midway between early and late (the timer gives seconds)
proc clock_arrival_ps {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {![llength $times]} { error "cts: no clock arrival at $pin at $corner" }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

proc slice_offset_ps {slices corner} {
    set pins [mean [lmap name $slices { clock_arrival_ps $name/clk $corner }]]
    expr {$pins + [slice_insertion_ps $corner] - [mean_clock_arrival clk $corner]}
}

# A delay buffer goes in front of the earlier tree, beside that tree's first buffer, until the
# slices' registers and the top's are within the alignment of each other at the slow corner.
proc delay_buffer {name master loads} {
    set block [ord::get_db_block]
    set net [[lindex $loads 0] getNet]
    set anchor [[lindex $loads 0] getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation {*}[$anchor getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return [list [$buffer findITerm A]]
}

estimate_parasitics -placement
set offset [slice_offset_ps $slices slow]
set first_offset $offset
set delays 0
puts [format "cts: slices' registers %+.1f ps from the top's at the slow corner" $offset]
set late_tree [expr {$offset > 0 ? "register" : "slice"}]
set loads [expr {$offset > 0 ? $register_roots : [list $slice_root_input]}]
while {abs($offset) > $clock_alignment_ps && $delays < $clock_delay_buffers_max} {
    set loads [delay_buffer clkbuf_delay_${late_tree}_$delays $clock_delay_buffer $loads]
    incr delays
    estimate_parasitics -placement
    set last $offset
    set offset [slice_offset_ps $slices slow]
    puts [format "cts: %d delay buffers before the %s tree, slices %+.1f ps" $delays $late_tree $offset]
    if {$offset * $last < 0} break
}
detailed_placement
global_connect

estimate_parasitics -placement
set report [open $out/reports/4_cts.clock.txt w]
puts $report "slice insertion delay from the views: slow [format %.1f [slice_insertion_ps slow]] ps,\
 fast [format %.1f [slice_insertion_ps fast]] ps"
puts $report [format "delay buffers before the %s tree: %d (offset before them %+.1f ps)" $late_tree $delays $first_offset]
foreach corner $repair_corners {
    puts $report [format "%s: top registers' mean arrival %.1f ps, slices' registers %+.1f ps from it" $corner \
        [mean_clock_arrival clk $corner] [slice_offset_ps $slices $corner]]
    foreach name $slices {
        puts $report [format "  %s/clk arrival %.1f ps" $name [clock_arrival_ps $name/clk $corner]]
    }
}
close $report

# Repair
#
# Repair works under the function mode's case analysis, as sign-off times it. The SI pins keep their
# checks with scan_en held low, so the shift paths get hold buffers without freeing it. Freed, it
# added some 4,000 hold endpoints at the SE pins, which are constant in both modes.
report_clock_skew >> $out/reports/4_cts.clock.txt
report_timing_summary 4_cts_unrepaired

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose

# On this tree hold repair can reach the resizer's buffer bound (RSZ-0060). The buffers that it
# placed are kept, and what is left shows in the timing report.
if {[catch {repair_timing -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps \
        -max_buffer_percent $hold_buffer_percent -verbose} message]} {
    puts "cts: hold repair stopped: $message"
}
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
