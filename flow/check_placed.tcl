# The placed slice against its floorplan and scan targets, exiting 1 on a miss
# openroad -exit flow/check_placed.tcl, with FLOW_OUT (and FLOW_CHECK_DB for another database) set

set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$::env(FLOW_OUT)/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc check {ok text} {
    global misses
    puts [format "%-4s %s" [expr {$ok ? "ok" : "MISS"}] $text]
    if {!$ok} { incr misses }
}

proc um {value} {
    global unit
    format %.2f [expr {$value / $unit}]
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set outline_ok [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == round(167.67 * $unit) && [$die dy] == round(111.78 * $unit)}]
check $outline_ok "outline [um [$die dx]] x [um [$die dy]] um, [format %.3f $aspect]:1 (167.67 x 111.78, 1.5:1, fixed at RTL freeze)"
set start [odb::dbDoubleProperty_find $block start_utilization_pct]
set start_pct [expr {$start eq "NULL" ? 0.0 : [$start getValue]}]
check [expr {abs($start_pct - 54.0) <= 1.0}] "utilization at the floorplan [format %.1f $start_pct]% (54 +/- 1)"
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
puts "     utilization as placed [format %.1f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]%"

# SRAMs: nine along the south edge, inside the core, apart, each context bank's pins facing its link bank
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check [expr {[llength $macros] == 9}] "[llength $macros] SRAMs (9)"
set expected_orient {fakeram_256x64 MY fakeram7_256x32 R0 fakeregfile_128x64 R0}
foreach inst $macros {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    check [expr {$inside && [$box yMin] == [$core yMin] && [$inst isFixed]}] "[$inst getName] fixed on the south core edge"
    check [expr {[$inst getOrient] eq [dict get $expected_orient $master]}] "[$inst getName] $master in [$inst getOrient]"
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [$first getName] > [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
        if {$overlap} { check 0 "[$first getName] overlaps [$second getName]" }
    }
}
set row [lsort -integer -index 1 [lmap inst $macros { list $inst [[$inst getBBox] xMin] }]]
set names [lmap item $row { [[lindex $item 0] getMaster] getName }]
check [expr {$names eq {fakeram_256x64 fakeram7_256x32 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32 fakeram_256x64 fakeram7_256x32}}] \
    "west to east: two pairs, the source table, two pairs"
foreach index {0 2 5 7} {
    set context [lindex $row $index 0]
    set link [lindex $row [expr {$index + 1}] 0]
    set channel [expr {[[$link getBBox] xMin] - [[$context getBBox] xMax]}]
    check [expr {$channel >= 6.0 * $unit}] "channel of [um $channel] um between [$context getName] and [$link getName] (6 um or more)"
}

# keep-outs: no standard cell within 1 um of an SRAM
set keepout [expr {int(1.0 * $unit)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMin] < [$m xMax] + $keepout && [$m xMin] - $keepout < [$box xMax]
            && [$box yMin] < [$m yMax] + $keepout && [$m yMin] - $keepout < [$box yMax]} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells inside the SRAM keep-outs"

# pins: feedthrough west and east, all else north, none above M6
set sides {west 0 east 0 north 0 wrong 0}
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { dict incr sides wrong; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[[$box getTechLayer] getRoutingLevel] > 6} { incr high }
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : "none"}]
    set wanted [expr {[string match ft_w_* $name] ? "west" : [string match ft_e_* $name] ? "east" : "north"}]
    dict incr sides [expr {$side eq $wanted ? $side : "wrong"}]
}
check [expr {[dict get $sides wrong] == 0}] "pins: [dict get $sides north] north, [dict get $sides west] west, [dict get $sides east] east, [dict get $sides wrong] elsewhere"
check [expr {$high == 0}] "$high signal pins above M6"

# routing layers and the grid
set top_level [$block getMaxRoutingLayer]
check [expr {$top_level == 6}] "signal routing up to M$top_level (M6)"
set grid_high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} { set via [$wire getTechVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getRoutingLevel] > 6} { incr grid_high }
        }
    }
}
check [expr {$grid_high == 0}] "$grid_high grid shapes above M6"

# scan: four chains of balanced length from scan_in to scan_out, SE on scan_en, ending on no first stage
set scan_flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
# The enable may reach the flops through the buffer tree that placement repair builds on it.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
    foreach iterm [[lindex $enable_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL" && [lsearch -exact $enable_nets $next] < 0} { lappend enable_nets $next }
        }
    }
}
set enabled 0
foreach inst $scan_flops {
    if {[lsearch -exact $enable_nets [[$inst findITerm SE] getNet]] >= 0} { incr enabled }
}
check [expr {$enabled == [llength $scan_flops]}] "$enabled of [llength $scan_flops] scan flops have SE on scan_en"

# The next flop's SI on the chain, or the port at its end. Repair may have put the SI behind a
# buffer on the QN net, next to buffers of the data loads, so every buffer on the way is searched.
proc next_on_chain {net} {
    set nets [list $net]
    set port ""
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        set current [lindex $nets $index]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { return [list flop $inst] }
            if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
        if {$port eq "" && [llength [$current getBTerms]]} { set port [[lindex [$current getBTerms] 0] getName] }
    }
    if {$port ne ""} { return [list port $port] }
    return {}
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last NULL
    set end ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        set step [next_on_chain $net]
        if {![llength $step]} break
        lassign $step kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        incr length
        set last $item
        set net [[$item findITerm QN] getNet]
    }
    check [expr {$end eq "scan_out\[$chain\]"}] "chain $chain: $length flops from scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}]"
    if {$last ne "NULL"} {
        check [expr {![string match *.stage_1 [$last getName]]}] "chain $chain ends on [$last getName], no synchronizer's first stage"
    }
    lappend lengths $length
    incr chained $length
}
check [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops on a chain"
check [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain lengths $lengths within one flop"
set plain [llength [lmap inst [$block getInsts] { expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
check [expr {$plain == 0}] "$plain flops without scan"

puts [expr {$misses ? "check_placed: $misses misses in $database" : "check_placed: all targets met in $database"}]
exit [expr {$misses > 0}]
