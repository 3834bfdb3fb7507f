# fte_slice floorplan: SRAMs along the south edge, ports on the north edge, feedthrough on west and east

source flow/lib/floorplan.tcl

# Outline from the setup. The core keeps 2.16 um (eight rows) from the die edge, and the height is
# a whole number of rows. The margin is also a multiple of the M4 track pitch (48 nm), so that the
# SRAMs on the south core edge have their M4 pins on tracks: at 1.08 um they lay half a pitch off,
# and detailed routing could not reach them (DRT-0255).
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set margin $core_margin_um
set row_height 0.27
set site_width 0.054
set width $die_width_um
set height $die_height_um
set rows [expr {($height - 2.0 * $margin) / $row_height}]
set sites [expr {$width / $site_width}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
    error "floorplan: outline $width x $height um is not whole rows and sites"
}
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($unit)}]
set core_y0 [expr {[$core yMin] / double($unit)}]
set core_x1 [expr {[$core xMax] / double($unit)}]

# SRAMs by master, each list in way order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}
set context [macros_of fakeram_256x64]
set link [macros_of fakeram7_256x32]
set source_table [macros_of fakeregfile_128x64]
if {[llength $context] != 4 || [llength $link] != 4 || [llength $source_table] != 1} {
    error "floorplan: expected 4 context banks, 4 link banks and 1 source table"
}

# West to east: each way's context bank (MY, pins east) faces its link bank (R0, pins west) across a
# channel that holds that way's tag compare and the SRAM input buffers. The source table sits in the
# middle with its own channel on its pin side. Backs of neighbouring macros stand a halo apart.
set row [list \
    [list [lindex $context 0] MY] channel [list [lindex $link 0] R0] back \
    [list [lindex $context 1] MY] channel [list [lindex $link 1] R0] channel \
    [list [lindex $source_table 0] R0] back \
    [list [lindex $context 2] MY] channel [list [lindex $link 2] R0] back \
    [list [lindex $context 3] MY] channel [list [lindex $link 3] R0]]

set halo 1.08
set macro_width 0.0
foreach item $row {
    if {[llength $item] == 2} {
        set master [[$block findInst [lindex $item 0]] getMaster]
        set macro_width [expr {$macro_width + [$master getWidth] / double($unit)}]
    }
}
set backs [llength [lsearch -all $row back]]
set channels [llength [lsearch -all $row channel]]
set channel [expr {floor(($core_x1 - $core_x0 - $macro_width - $backs * $halo) / $channels / $site_width) * $site_width}]
if {$channel < 6.0} { error "floorplan: SRAM channels of $channel um are too narrow" }
puts "floorplan: $channels channels of [format %.2f $channel] um between the SRAMs"

set x $core_x0
set macro_top 0.0
foreach item $row {
    switch $item {
        channel { set x [expr {$x + $channel}] }
        back { set x [expr {$x + $halo}] }
        default {
            lassign $item name orientation
            set master [[$block findInst $name] getMaster]
            place_macro -macro_name $name -location [list $x $core_y0] -orientation $orientation -exact
            set x [expr {$x + [$master getWidth] / double($unit)}]
            set macro_top [expr {max($macro_top, $core_y0 + [$master getHeight] / double($unit))}]
        }
    }
}

# keep-outs around the SRAMs
cut_rows -halo_width_x $halo -halo_width_y $halo

# Port edge, west to east in the order of the data flow: scan in and control, dispatch, the clock and
# reset near the middle, then results, evictions and ICMP going east to the mergers, and scan out.
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($unit)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($unit)}]
set north [ports_in_order {
    scan_in* scan_en slice_id* ctl_quota* ctl_full_limit* tick
    disp_valid disp_data* disp_credit
    rst_n clk
    res_credit res_valid res_data* evict_credit evict_valid evict_data*
    icmp_credit icmp_valid icmp_data* icmp_drop scan_out*
}]
place_edge_pins north M5 $north 2.0 [expr {$die_width - 2.0}]

# Feedthrough bundles at the same heights on both sides, above the SRAMs
set bundle {res_valid res_data* res_credit evict_valid evict_data* evict_credit icmp_valid icmp_data* icmp_drop icmp_credit}
set from_north 2.0
set to_north [expr {$die_height - ($macro_top + 4.0)}]
place_edge_pins west M4 [ports_in_order [lmap name $bundle { string cat ft_w_ $name }]] $from_north $to_north
place_edge_pins east M4 [ports_in_order [lmap name $bundle { string cat ft_e_ $name }]] $from_north $to_north

# The feedthrough registers stand in a band along the east edge, at the heights of the bundle's
# pins, so that the west bundle crosses the slice before its register and the east bundle leaves
# next to its pins. The band is a fence, which keeps the other cells out.
set band_width 8.1
set region [odb::dbRegion_create $block feedthrough]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {int(($core_x1 - $band_width) * $unit)}] [expr {int(($die_height - $to_north) * $unit)}] \
    [expr {int($core_x1 * $unit)}] [expr {int(($die_height - $from_north) * $unit)}]
set group [odb::dbGroup_create $region feedthrough]
foreach inst [$block getInsts] {
    foreach pattern $feedthrough_cells {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            break
        }
    }
}
puts "floorplan: [llength [$group getInsts]] feedthrough cells in the east band"

set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} { error "floorplan: ports without a place: $unplaced" }
