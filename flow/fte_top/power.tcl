# fte_top power grid stage (2_3_power.odb)
source flow/lib/stage.tcl
read_db $out/2_2_tapcell.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Spine and die
#
# The spine's rails and its M5 and M6 straps repeat the slice's grid. M7 straps run north to
# south across the whole die and take the slices' M6 grid up to the M8 and M9 mesh, which is fed
# from the bumps. The monitor's routing blockage stops every strap below M8, so only M8 and M9
# cross it.
#
# Sign-off's drop analysis draws each slice's whole current (84 mA) from the slice's M6 pins along
# one column at the slice's centre. With M7 straps every 10.8 um and M8 and M9 every 21.6 um, that
# column lay up to 5.4 um of M6 from the nearest M7 strap, and the slices read 22 to 28 mV of drop
# (4.05% against the top's 2%, run r10). On the tapcell database with the slices' power alone, the
# same analysis read 2.90% with M8 and M9 every 10.8 um, 2.77% with M7 every 5.4 um, 1.74% with
# both, 1.48% with M7 and M8 every 5.4 um and M9 every 10.8 um, and 1.41% with M9 every 5.4 um too.
# The grid takes the fifth: M7 is the only signal layer over the slices and keeps three quarters of
# its tracks, and M8 and M9 carry no signals.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0

# Default via arrays above M6 break the cut spacing rules of the kit's deck, so V6 and V8 get
# their cut pitch set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices, from their M6 block pins to the M7 straps above them
define_pdn_grid -name slice -macro -cells fte_slice -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# North and south pins on M7
#
# Over the slices M7 is the only free layer, and global routing counts M7 by cells of about
# 0.57 um, so a pin whose cell column touches an M7 strap cannot go straight down and has to turn
# where no horizontal layer is free: the first global routes with the signed-off slice's views
# left about 3,000 overflow over the north-row slices, on the north pins alone, also with each pin
# merely moved off its strap. Each M7 pin therefore moves, in order along its edge, to the nearest
# M7 track that lies at least a routing cell and a half from every strap and two tracks from the
# pin before it.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [$m7 getPitch]
set unit [$block getDbUnitsPerMicron]
set clearance [expr {round($m7_pin_strap_clearance_um * $unit)}]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m7 || [$box isVia]} continue
            lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
    }
}
set straps [lsort -unique $straps]
proc strap_free {x straps} {
    foreach strap $straps {
        if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} { return 0 }
    }
    return 1
}
set moved 0
foreach edge {north south} {
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $m7} continue
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set die [$block getDieArea]
                if {($edge eq "north") != ($y > ([$die yMin] + [$die yMax]) / 2)} continue
                lappend pins [list $bpin $box [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    set previous -1000000000
    foreach pin [lsort -integer -index 2 $pins] {
        lassign $pin bpin box centre
        set lowest [expr {$previous + 2 * $pitch}]
        set chosen ""
        for {set step 0} {$step < 200 && $chosen eq ""} {incr step} {
            foreach candidate [list [expr {$centre + $step * $pitch}] [expr {$centre - $step * $pitch}]] {
                if {$candidate >= $lowest && [strap_free $candidate $straps]} {
                    set chosen $candidate
                    break
                }
            }
        }
        if {$chosen eq ""} { error "power: no free M7 track near [[$bpin getBTerm] getName]" }
        set previous $chosen
        if {$chosen == $centre} continue
        set half [expr {([$box xMax] - [$box xMin]) / 2}]
        set y0 [$box yMin]
        set y1 [$box yMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $m7 [expr {$chosen - $half}] $y0 [expr {$chosen + $half}] $y1
        incr moved
    }
}
puts "power: $moved M7 pins moved clear of the straps"

save_stage 2_3_power
