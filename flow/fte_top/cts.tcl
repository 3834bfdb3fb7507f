# fte_top clock tree stage: the top's register trees, the slices' H-tree aligned to them, then hold
# and setup repair (4_cts.odb)
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/fte_top/clock.tcl
source flow/fte_top/clock_procs.tcl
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

# Clock gates
#
# A gate whose registers lie far apart, such as the ICMP output registers along the north edge,
# reaches them late through one long subtree. Such a gate is cloned, one copy for each stretch of
# its registers, each copy on the same clock and enables and placed among its registers.
proc clone_wide_gates {net span_um stretch_um} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set clones 0
    foreach gate_pin [$net getITerms] {
        set gate [$gate_pin getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set gated [[$gate findITerm GCLK] getNet]
        set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set xs [lmap iterm $sinks { lindex [pin_center $iterm] 0 }]
        set ys [lmap iterm $sinks { lindex [pin_center $iterm] 1 }]
        set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($unit)}]
        set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($unit)}]
        if {$width + $height <= $span_um} continue
        set axis [expr {$width >= $height ? 0 : 1}]
        set count [expr {int(ceil(max($width, $height) / $stretch_um))}]
        set ordered [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [pin_center $iterm] $axis] }]]
        for {set part 1} {$part < $count} {incr part} {
            set first [expr {$part * [llength $ordered] / $count}]
            set last [expr {($part + 1) * [llength $ordered] / $count - 1}]
            set group [lmap entry [lrange $ordered $first $last] { lindex $entry 0 }]
            set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$part]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set clone_net [odb::dbNet_create $block [$gated getName]_clone$part]
            $clone_net setSigType CLOCK
            [$clone findITerm GCLK] connect $clone_net
            set x 0
            set y 0
            foreach iterm $group {
                lassign [pin_center $iterm] pin_x pin_y
                incr x $pin_x
                incr y $pin_y
                $iterm disconnect
                $iterm connect $clone_net
            }
            $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $clone setPlacementStatus PLACED
            incr clones
        }
        puts [format "cts: %s spans %.0f x %.0f um, %d copies" [$gate getName] $width $height $count]
    }
    return $clones
}
set clones 0
foreach name $clock_mux_nets {
    incr clones [clone_wide_gates [$block findNet $name] $clock_gate_span_um $clock_gate_stretch_um]
}
detailed_placement
puts "cts: $clones clock gate copies"

# The tree builder would put the core's clock gates on a tree of their own and balance it against the
# registers with delay buffers that overshoot (gated registers from 640 to 820 ps at the slow corner
# on this top, the free ones from 742 to 869). With -no_insertion_delay, the gates and the free
# registers share one tree, and the gated registers come about 100 ps after the free ones (642 to
# 698 against 531 to 637 ps), which the leaves' delay buffers below then take up.
set free_registers {}
set gated_registers {}
set domain_registers [dict create]
set domain_gates [dict create]
foreach name $clock_mux_nets {
    set registers {}
    set gates {}
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend registers "[$inst getName]/CLK"
            if {$name eq [$core_net getName]} { lappend free_registers "[$inst getName]/CLK" }
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
            foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
                    lappend registers "[[$sink getInst] getName]/CLK"
                    if {$name eq [$core_net getName]} { lappend gated_registers "[[$sink getInst] getName]/CLK" }
                }
            }
        }
    }
    dict set domain_registers $name $registers
    dict set domain_gates $name $gates
}
puts "cts: [llength $free_registers] free and [llength $gated_registers] gated registers on [$core_net getName]"

# Register trees
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters

# The tree's non-default rules are left off, since repair_timing after the tree stopped on ODB-0445
# with them. Dummy loads are left out, since the builder finds no master for their inverter with
# two corners loaded (CTS-0118).
clock_tree_synthesis -root_buf [lindex $clock_buffers 0] -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load -no_insertion_delay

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

# Then every leaf that clocks the top's registers early is held back: delay buffers go in front of
# the leaf net's driver, or behind it where the leaf also clocks clock gates, one for each step of
# delay by which the leaf's mean arrival lies below the arrival that this share of the leaves
# reaches. The tree builder balances its trees only coarsely across the spine (leaf means from 550
# to 730 ps at the slow corner here). A buffer's delay there depends on what it drives, so the
# leaves are measured again and held back in a second pass; in one pass, the dispatcher's queue
# leaves overshot by 50 ps.
proc leaf_means {registers corner} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach pin $registers {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { error "cts: no register pin $pin" }
        dict lappend leaves [$iterm getNet] $pin
    }
    set means [dict create]
    dict for {net pins} $leaves {
        set sample [lsort -unique [lmap index {0 1 2 3} { lindex $pins [expr {$index * [llength $pins] / 4}] }]]
        dict set means $net [mean [lmap pin $sample { clock_arrival_ps $pin $corner }]]
    }
    return $means
}
proc pad_early_leaves {registers quantile step_ps most corner {target ""}} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set means [leaf_means $registers $corner]
    set ordered [lsort -real [dict values $means]]
    if {$target eq ""} {
        set target [lindex $ordered [expr {int($quantile * ([llength $ordered] - 1))}]]
    }
    set inserted [dict create]
    # numbered across calls, one for each clock domain
    upvar #0 clock_pad_serial serial
    if {![info exists serial]} { set serial 0 }
    foreach pass {1 2} {
        set buffers 0
        dict for {net arrival} $means {
            set done [expr {[dict exists $inserted $net] ? [dict get $inserted $net] : 0}]
            set count [expr {min($most - $done, int(($target - $arrival) / $step_ps))}]
            if {$count < 1} continue
            set output [$net getFirstOutput]
            if {$output eq "NULL"} {
                puts "cts: leaf [$net getName] has no driver and is left as it is"
                continue
            }
            set driver [$output getInst]
            set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            set leaf_registers [lmap iterm $sinks { expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
            if {[llength $leaf_registers] < [llength $sinks]} {
                # A leaf that also clocks gates: only its registers move behind the delay, and the
                # buffer next to them is a strong one.
                set loads [delay_buffer clkbuf_pad_$serial [lindex $::clock_buffers 0] $leaf_registers]
                incr serial
                set first 1
            } else {
                # in front of the leaf's driver, which keeps driving its registers
                set loads [lmap iterm [$driver getITerms] {
                    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]}
                }]
                if {[llength $loads] != 1} {
                    puts "cts: leaf [$net getName] is driven by [$driver getName] ([[$driver getMaster] getName]) with [llength $loads] clock inputs, and is left as it is"
                    continue
                }
                set first 0
            }
            for {set index $first} {$index < $count} {incr index} {
                set loads [delay_buffer clkbuf_pad_$serial [cell_name BUFx4 $::vts] $loads]
                incr serial
            }
            dict set inserted $net [expr {$done + $count}]
            incr buffers $count
        }
        estimate_parasitics -placement
        set means [leaf_means $registers $corner]
        set ordered [lsort -real [dict values $means]]
        puts [format "cts: pass %d held back %d leaves toward %.1f ps by %d delay buffers; leaf means now %.1f to %.1f ps" \
            $pass [dict size $inserted] $target $buffers [lindex $ordered 0] [lindex $ordered end]]
    }
    return $target
}
# Late clock gates
#
# With -no_insertion_delay the builder counts a clock gate as a sink, so the registers behind a gate
# come late by the gate and its subtree: the register block's access registers by up to 200 ps at
# the slow corner. A gate whose registers come later than the domain's median leaf by more than the
# threshold takes its clock from the net above it in the tree whose arrival lies earlier by about
# that lateness. The leaves' delay buffers below then take up what is left early.
proc gate_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend registers "[$inst getName]/CLK"
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $registers
}
proc sample_mean_ps {pins corner} {
    set sample [lsort -unique [lmap index {0 1 2 3 4 5 6 7} { lindex $pins [expr {$index * [llength $pins] / 8}] }]]
    mean [lmap pin $sample { clock_arrival_ps $pin $corner }]
}
proc driver_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc hoist_late_gates {gates target_ps threshold_ps corner} {
    set moved 0
    foreach gate $gates {
        set registers [gate_registers $gate]
        if {![llength $registers]} continue
        set late [expr {[sample_mean_ps $registers $corner] - $target_ps}]
        if {$late < $threshold_ps} continue
        set clock_pin [$gate findITerm CLK]
        set here [clock_arrival_ps "[$gate getName]/CLK" $corner]
        set best ""
        set best_gain 0.0
        set net [$clock_pin getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
            set above [$net getFirstOutput]
            if {$above eq "NULL"} break
            set gain [expr {$here - [clock_arrival_ps [driver_pin_name $above] $corner]}]
            if {$gain > $late + 10.0} break
            set best $net
            set best_gain $gain
        }
        if {$best eq ""} {
            puts [format "cts: gate %s is %.1f ps late and has no earlier net above it" [$gate getName] $late]
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
        puts [format "cts: gate %s %.1f ps late, now clocked from %s, %.1f ps earlier" [$gate getName] $late \
            [$best getName] $best_gain]
    }
    return $moved
}
# tree buffers that a move left without loads
proc remove_idle_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
            set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] || [llength [$output getBTerms]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
    return $removed
}
proc median {values} {
    set ordered [lsort -real $values]
    lindex $ordered [expr {[llength $ordered] / 2}]
}
estimate_parasitics -placement
foreach name $clock_mux_nets {
    set target [median [dict values [leaf_means [dict get $domain_registers $name] slow]]]
    set moved [hoist_late_gates [dict get $domain_gates $name] $target $clock_gate_late_ps slow]
    puts [format "cts: %d gates of %s clocked earlier, toward the median leaf at %.1f ps" $moved $name $target]
}
puts "cts: [remove_idle_clock_buffers] idle clock buffers removed"

# Far sinks
#
# The builder leaves some sinks far from their leaf's buffer (one register 176 um away, with 210 ps
# of clock slew at the typical corner). Sinks farther than the radius from their leaf's buffer get
# buffers of their own, each among a group of them, on the net that feeds the leaf's buffer.
proc split_far_sinks {radius_um master} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set radius [expr {$radius_um * $unit}]
    set added 0
    set serial 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
        set feed [[$driver_inst findITerm A] getNet]
        lassign [pin_center $driver] driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![regexp {^(SDFH|ICG|DLL)} [[[$iterm getInst] getMaster] getName]]} continue
            lassign [pin_center $iterm] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $radius} { lappend far [list $iterm $x $y] }
        }
        while {[llength $far]} {
            # the farthest sink and every far sink within the radius of it
            set seed [lindex [lsort -integer -decreasing -index 3 [lmap entry $far {
                lassign $entry iterm x y
                list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            }]] 0]
            lassign $seed - seed_x seed_y
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry iterm x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} { lappend group $entry } else { lappend rest $entry }
            }
            set far $rest
            set name clkbuf_far_$serial
            incr serial
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $output
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                lassign $entry iterm x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
    return $added
}
puts "cts: [split_far_sinks $clock_sink_radius_um [lindex $clock_buffers 1]] buffers for far sinks"
detailed_placement

# Both domains are held back toward the core's target. In shift mode both take clk_scan, and with
# the register port's leaves on their own target (about 500 ps at the slow corner against the
# core's 709) its registers' paths into the core's missed hold by up to 211 ps (run r8).
set target ""
foreach name [concat [$core_net getName] [lsearch -all -inline -not -exact $clock_mux_nets [$core_net getName]]] {
    set target [pad_early_leaves [dict get $domain_registers $name] $clock_leaf_quantile $clock_leaf_step_ps \
        $clock_leaf_buffers_max slow $target]
}
detailed_placement

# Then the slices against all of the top's registers
set top_roots [lmap iterm [$core_net getITerms] {
    expr {[$iterm isInputSignal] && $iterm ne $slice_root_input ? $iterm : [continue]}
}]
# The offset is taken from the target: on placement parasitics the slices' registers are put this
# much after the top's, which brings them level on the routing guides (see the setup).
estimate_parasitics -placement
set offset [expr {[slice_offset_ps $slices slow] - $clock_slice_offset_ps}]
set first_offset $offset
set delays 0
puts [format "cts: slices' registers %+.1f ps from their target at the slow corner" $offset]
set late_tree [expr {$offset > 0 ? "register" : "slice"}]
set loads [expr {$offset > 0 ? $top_roots : [list $slice_root_input]}]
while {abs($offset) > $clock_alignment_ps && $delays < $clock_delay_buffers_max} {
    set loads [delay_buffer clkbuf_delay_${late_tree}_$delays $clock_delay_buffer $loads]
    incr delays
    estimate_parasitics -placement
    set last $offset
    set offset [expr {[slice_offset_ps $slices slow] - $clock_slice_offset_ps}]
    puts [format "cts: %d delay buffers before the %s tree, slices %+.1f ps from their target" $delays $late_tree $offset]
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
