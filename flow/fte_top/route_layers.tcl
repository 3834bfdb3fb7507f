# Routing layers for global routing over hardened blocks.
#
# OpenROAD's global router treats the top routing layer as blocked over any block whose
# obstructions reach the layer just below it (it copies the block's obstructions of that layer onto
# the top layer). The slices obstruct M1 to M6, so with M7 as the top layer the router saw no
# capacity at all over the slices: every net from a north-edge pin went down over a north-row slice
# on M3 or M5 at capacity 0, and the first global route of the top ended with about 3,000 overflow.
#
# global_route_layers_begin gives the global router one layer more than the block's top layer and
# an obstruction over the whole die on that extra layer, so the top layer is free over the blocks
# and the extra layer has no capacity (a layer adjustment of 1.0 is not applied to it).
# global_route_layers_end takes both back, so that the saved database and detailed routing keep M2
# to the block's own top layer. Clock nets start at route_clock_bottom_layer where the setup names
# one. Without route_free_top_layer in the setup both are plain
# set_routing_layers calls. The top sources this file in its global route stage.

proc global_route_layers_begin {} {
    global max_routing_layer
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    if {![info exists ::route_free_top_layer] || !$::route_free_top_layer} {
        set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
        return
    }
    set top [$tech findLayer $max_routing_layer]
    set extra ""
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == [$top getRoutingLevel] + 1} {
            set extra $layer
        }
    }
    if {$extra eq ""} { error "route layers: no routing layer above $max_routing_layer" }
    set die [$block getDieArea]
    set ::global_route_extra_obstruction [odb::dbObstruction_create $block $extra \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set clock_bottom [expr {[info exists ::route_clock_bottom_layer] ? $::route_clock_bottom_layer : "M2"}]
    set_routing_layers -signal M2-[$extra getName] -clock $clock_bottom-[$extra getName]
    puts "route layers: global routing on M2-[$extra getName] (clocks from $clock_bottom), [$extra getName] obstructed over the die"
}

proc global_route_layers_end {} {
    global max_routing_layer
    if {[info exists ::global_route_extra_obstruction]} {
        odb::dbObstruction_destroy $::global_route_extra_obstruction
        unset ::global_route_extra_obstruction
    }
    set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
}

# M7 beside the blocks' west and east edges
#
# A net that reaches a block's edge pins from the channel came down from M7 over the block's
# outermost tracks: the via to M6 there put M6 metal into the block's M6 obstruction, and the
# detailed router left those shorts (8 in run r8, 10 in run r10, all within 0.2 um of a west or
# east edge). A strip of M7 obstruction on each side of every such edge keeps those vias clear of
# the block; the strips leave out the M7 supply straps with the spacing of the layer, since M7 is
# where the top's grid meets the blocks. They are made once, in the global route stage from the
# tree's database, and stay in the database for detailed routing and the ECO's routing.
proc slice_edge_blockages {half_width_um} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set unit [$block getDbUnitsPerMicron]
    set m7 [$tech findLayer M7]
    set half [expr {round($half_width_um * $unit)}]
    set clearance [expr {[$m7 getSpacing]}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m7} continue
                lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
        }
    }
    set straps [lsort -unique -integer -index 0 $straps]
    set made 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach edge [list [$box xMin] [$box xMax]] {
            set spans [list [list [expr {$edge - $half}] [expr {$edge + $half}]]]
            foreach strap $straps {
                set kept {}
                foreach span $spans {
                    lassign $span x0 x1
                    lassign $strap s0 s1
                    if {$s1 <= $x0 || $s0 >= $x1} {
                        lappend kept $span
                        continue
                    }
                    if {$s0 > $x0} { lappend kept [list $x0 $s0] }
                    if {$s1 < $x1} { lappend kept [list $s1 $x1] }
                }
                set spans $kept
            }
            foreach span $spans {
                lassign $span x0 x1
                if {$x1 - $x0 < [$m7 getWidth]} continue
                odb::dbObstruction_create $block $m7 $x0 [$box yMin] $x1 [$box yMax]
                incr made
            }
        }
    }
    puts "route layers: $made M7 strips beside the blocks' west and east edges"
    return $made
}
