# The final top with its floorplan broken five ways, which the top's floorplan checks must refuse.
# flow/check_final.tcl sources it on the loaded database (FLOW_CHECK_CASE).

set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $monitor_centre centre_x centre_y
set monitor_x [expr {round([$die xMin] + $centre_x * [$die dx])}]
set monitor_y [expr {round([$die yMin] + $centre_y * [$die dy])}]

# a buffer in the monitor keep-out
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} break
}
$inst setLocation $monitor_x $monitor_y
puts "case: [$inst getName] moved to the centre of the monitor"

# an M4 wire across the keep-out, on a net of its own
set net [odb::dbNet_create $block case_monitor_wire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint [expr {$monitor_x - 30 * $unit}] $monitor_y
$encoder addPoint [expr {$monitor_x + 30 * $unit}] $monitor_y
$encoder end
puts "case: net case_monitor_wire crosses the monitor on M4"

# Slice 0 a micron west, which widens its channel to slice 1 past 12 um. The floorplan fixes the
# slices (FIRM), and the database moves or turns only placed ones.
set slice [$block findInst u_slice_0]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x - $unit}] $y
puts "case: u_slice_0 moved 1 um west"

# a north slice unmirrored
set slice [$block findInst u_slice_5]
$slice setPlacementStatus PLACED
$slice setOrient R0
puts "case: u_slice_5 turned to R0"

# The die grows half a micron to the south and to the north, which breaks the 2:1 outline and
# leaves the north and south pins short of their edges. The monitor's centre stays where it was.
set half [expr {$unit / 2}]
$block setDieArea [odb::new_Rect [$die xMin] [expr {[$die yMin] - $half}] [$die xMax] [expr {[$die yMax] + $half}]]
puts "case: die 1 um higher"
