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
