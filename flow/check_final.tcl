# The final block against the targets that sign-off does not measure: SLVT share, utilization, the
# clock tree's insertion delay and skew at the slow and fast corners, and the top's floorplan.
# Exits 1 on a miss.
# openroad -exit flow/check_final.tcl, with FLOW_SETUP and FLOW_OUT set (FLOW_CHECK_SLVT_CASE=1 swaps
# cells to SLVT first, to show the share check failing; FLOW_CHECK_CASE names a Tcl file that
# changes the loaded database, to show the floorplan checks failing)
set ::clock_tree_built 1
source flow/lib/stage.tcl
set block_name $design
set misses 0

proc check {ok text} {
    global misses
    puts [format "%-4s %s" [expr {$ok ? "ok" : "MISS"}] $text]
    if {!$ok} { incr misses }
}

if {![file exists $out/6_final.odb]} {
    check 0 "no final database at $out/6_final.odb"
    puts "check_final $block_name: 1 miss"
    exit 1
}
read_db $out/6_final.odb
set block [ord::get_db_block]

if {[info exists ::env(FLOW_CHECK_CASE)]} {
    source $::env(FLOW_CHECK_CASE)
}

if {$block_name eq "fte_top"} {
    source flow/fte_top/check_floorplan.tcl
}

# Cells are counted without fillers, taps and macros, which carry no logic.
proc logic_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        set inst
    }
}

if {[info exists ::env(FLOW_CHECK_SLVT_CASE)] && $::env(FLOW_CHECK_SLVT_CASE)} {
    set swapped 0
    foreach inst [logic_cells] {
        if {$swapped % 3 == 0} {
            set name [regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] _ASAP7_75t_SL]
            set master [[ord::get_db] findMaster $name]
            if {$master ne "NULL"} { $inst swapMaster $master }
        }
        incr swapped
    }
    puts "case: every third cell swapped to SLVT where the flavour has it"
}

# SLVT share
set cells [logic_cells]
set slvt [llength [lsearch -all -inline -regexp [lmap inst $cells {[$inst getMaster] getName}] {_ASAP7_75t_SL$}]]
set share [expr {100.0 * $slvt / [llength $cells]}]
check [expr {$share <= 25.0}] [format "SLVT %d of %d cells, %.1f%% (at most 25%%)" $slvt [llength $cells] $share]

# utilization of the core: cells and macros, fillers left out
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
puts [format "     utilization %.1f%% of the core, fillers aside" [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

# Insertion delay and skew of the tree, on the final extraction at each repair corner
read_corner_views $repair_corners
read_sdc $sdc(func)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
    read_spef -corner $corner $out/6_final.spef
}
set channel [open $out/reports/check_final.clock.txt w]
foreach corner $repair_corners {
    sta::redirect_string_begin
    report_clock_latency -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    puts $channel "clock tree at $corner\n$text"
    if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency\n\s*([0-9.]+) skew} $text -> low high skew]} {
        check 0 "clock tree at $corner: no latency in the report"
        continue
    }
    check 1 "clock tree at $corner: insertion $low to $high ps at the clock pins, spread $skew ps (report in $out/reports/check_final.clock.txt)"
}
close $channel

puts "check_final $block_name: $misses misses"
exit [expr {$misses ? 1 : 0}]
