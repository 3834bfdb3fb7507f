# fte_top final layout against its floorplan, sourced by flow/check_final.tcl with the final database loaded

set tech [ord::get_db_tech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
    global unit
    format %.3f [expr {$value / $unit}]
}

# the first few items of a list, to name in a miss
proc examples {items} {
    if {![llength $items]} { return "" }
    set text [join [lrange $items 0 3] ", "]
    expr {[llength $items] > 4 ? " ($text, ...)" : " ($text)"}
}

# Monitor keep-out
#
# The keep-out is built from the setup's size and centre, as the floorplan builds it, so the check
# follows the die. Only M8 and M9 may cross it.
lassign $monitor_size_um monitor_width monitor_height
lassign $monitor_centre centre_x centre_y
set monitor_x0 [expr {round([$die xMin] + $centre_x * [$die dx] - $monitor_width / 2 * $unit)}]
set monitor_y0 [expr {round([$die yMin] + $centre_y * [$die dy] - $monitor_height / 2 * $unit)}]
set keepout [list $monitor_x0 $monitor_y0 \
    [expr {$monitor_x0 + round($monitor_width * $unit)}] [expr {$monitor_y0 + round($monitor_height * $unit)}]]
set keepout_text [format "monitor keep-out (%s, %s) to (%s, %s)" {*}[lmap value $keepout { um $value }]]

proc in_keepout {box} {
    global keepout
    lassign $keepout x0 y0 x1 y1
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# instances in the keep-out, fillers and taps included, and the slices
set slices {}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fte_slice"} { lappend slices $inst }
    if {[in_keepout [$inst getBBox]]} { lappend intruders [$inst getName] }
}
check [expr {[llength $intruders] == 0}] \
    "$keepout_text: [llength $intruders] instances inside[examples $intruders]"

# shapes on M1 to M7 in the keep-out
set low_level [expr {[$tech findLayer M1] eq "NULL" ? 0 : [[$tech findLayer M1] getRoutingLevel]}]
set high_level [expr {[$tech findLayer M7] eq "NULL" ? 0 : [[$tech findLayer M7] getRoutingLevel]}]

# The routing levels that a shape touches, empty for a shape whose layer or via cannot be read.
# A wire's shapes name their block vias with getVia, special wires and pins with getBlockVia.
proc shape_levels {kind shape} {
    if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        return [expr {$layer eq "NULL" ? {} : [$layer getRoutingLevel]}]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [expr {$kind eq "wire" ? [$shape getVia] : [$shape getBlockVia]}]
    }
    if {$via eq "NULL"} { return {} }
    list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]
}

set counts {wire 0 special 0 pin 0}
set unread 0
set breaches {}
proc judge_shape {kind shape owner} {
    global counts unread breaches low_level high_level
    dict incr counts $kind
    set levels [shape_levels $kind $shape]
    if {![llength $levels] || [lsearch -exact $levels 0] >= 0} {
        incr unread
        return
    }
    if {[tcl::mathfunc::min {*}$levels] <= $high_level && [tcl::mathfunc::max {*}$levels] >= $low_level
        && [in_keepout $shape]} {
        lappend breaches "$owner M[tcl::mathfunc::min {*}$levels]"
    }
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                judge_shape wire [$path_shape cget -shape] [$net getName]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            judge_shape special $box [$net getName]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            judge_shape pin $box [$bterm getName]
        }
    }
}
set read_text [format "of %d wire and via, %d special and %d pin shapes" {*}[dict values $counts]]
if {!$low_level || !$high_level || $unread || [dict get $counts wire] == 0 || [dict get $counts special] == 0} {
    check 0 "$keepout_text: cannot judge the shapes $read_text, $unread on an unknown layer or via"
} else {
    check [expr {[llength $breaches] == 0}] \
        "$keepout_text: [llength $breaches] shapes on M1 to M7 inside, $read_text[examples $breaches]"
}

# Slices
#
# Slice i stands in column i mod 4 and row i div 4, row 0 in the south.
set slices [lsort -dictionary -index 0 [lmap inst $slices { list [$inst getName] $inst }]]
set rows {0 {} 1 {}}
foreach item $slices {
    lassign $item name inst
    dict lappend rows [expr {[regsub {.*_} $name {}] / 4}] $inst
}
set slices_ok [expr {[llength $slices] == 8 && [llength [dict get $rows 0]] == 4 && [llength [dict get $rows 1]] == 4}]

# The spine between the rows holds the monitor, so only the channels between columns are plain.
if {!$slices_ok} {
    check 0 "plain channels: cannot judge, [llength $slices] slices and not four in each row[examples [lmap item $slices { lindex $item 0 }]]"
} else {
    set widths {}
    set wide {}
    foreach row {0 1} {
        set row_slices [lsort -integer -index 1 [lmap inst [dict get $rows $row] { list $inst [[$inst getBBox] xMin] }]]
        for {set column 1} {$column < 4} {incr column} {
            set west [lindex $row_slices $column-1 0]
            set east [lindex $row_slices $column 0]
            set width [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
            lappend widths [um $width]
            if {$width > round(12.0 * $unit)} { lappend wide "[$west getName] to [$east getName] [um $width]" }
        }
    }
    check [expr {[llength $wide] == 0}] "plain channels between columns $widths um (at most 12)[examples $wide]"
}

# orientation and row
if {!$slices_ok} {
    check 0 "slices in their rows and orientations: cannot judge, [llength $slices] slices and not four in each row"
} else {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set wrong {}
    foreach row {0 1} wanted {R0 MX} {
        foreach inst [dict get $rows $row] {
            set box [$inst getBBox]
            set south [expr {[$box yMax] <= $middle}]
            if {[$inst getOrient] ne $wanted || $south != ($row == 0)} {
                lappend wrong "[$inst getName] [$inst getOrient] in the [expr {$south ? "south" : "north"}] half"
            }
        }
    }
    check [expr {[llength $wrong] == 0}] "slices 0 to 3 in the south row in R0, 4 to 7 in the north row in MX[examples $wrong]"
}

# Outline
#
# The floorplan rounds the core height to whole rows and the die corners to whole DBU, so the die
# height can stand half a row and one DBU from half the width.
set rows_made [$block getRows]
if {![llength $rows_made]} {
    check 0 "outline: no rows to take the row height from"
} else {
    set row_height [[[lindex $rows_made 0] getSite] getHeight]
    set excess [expr {abs([$die dy] - [$die dx] / 2.0)}]
    check [expr {$excess <= $row_height / 2.0 + 1}] [format "outline %s x %s um, %.4f:1, height %s um from half the width (2:1, at most %s)" \
        [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}] [um $excess] [um [expr {$row_height / 2.0}]]]
}

# Pins
#
# Each port group on the edge and layer that the floorplan gives it. Supply pins are the grid's.
source flow/lib/floorplan.tcl
set port_groups {
    descriptors {west M4 {desc_credit desc_valid desc_data*}}
    results {east M4 {res_valid res_data*}}
    {eviction notices} {east M4 {evict_ready evict_valid evict_data*}}
    {register port} {north M7 {clk_cfg rst_cfg_n cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}}
    {ICMP requests} {north M7 {icmp_valid icmp_ready icmp_data*}}
    {clock, reset and test} {south M7 {scan_in* scan_en test_mode clk_scan clk rst_n scan_out*}}
}

proc pin_edge {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return none
}

set grouped {}
dict for {group setting} $port_groups {
    lassign $setting edge layer patterns
    set ports [ports_in_order $patterns]
    set stray {}
    foreach port $ports {
        set boxes [concat {*}[lmap bpin [[$block findBTerm $port] getBPins] { $bpin getBoxes }]]
        if {![llength $boxes]} { lappend stray "$port unplaced" }
        foreach box $boxes {
            set box_layer [expr {[$box getTechLayer] eq "NULL" ? "none" : [[$box getTechLayer] getName]}]
            set box_edge [pin_edge $box]
            if {$box_edge ne $edge || $box_layer ne $layer} { lappend stray "$port $box_edge $box_layer" }
        }
    }
    lappend grouped {*}$ports
    check [expr {[llength $ports] && ![llength $stray]}] \
        "$group: [llength $ports] pins, [llength $stray] off the $edge edge or $layer[examples $stray]"
}
set ungrouped [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $grouped ? [continue] : [$bterm getName]}
}]
check [expr {[llength $ungrouped] == 0}] "[llength $ungrouped] signal ports in no port group[examples $ungrouped]"

# Signal routing above M7 is judged by sign-off's routing check (top_layer in the top's limits).
