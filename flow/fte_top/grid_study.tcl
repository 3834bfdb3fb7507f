# Study of the top's upper grid against the sign-off drop analysis, outside the flow
#
# The tapcell database gets the power stage's grid with the M7, M8 and M9 strap pitches given in
# FLOW_GRID_PITCHES (um, e.g. "5.4 5.4 10.8"), and OpenROAD's drop analysis then runs as sign-off
# runs it: the kit's layer resistances that sign-off uses, each slice's power from its own sign-off
# run at its instance, and every M9 strap as a source. The top's own cells, about 2% of the power,
# are left out. It prints the worst drop of FLOW_GRID_NET (VDD or VSS). The figures in the power
# stage's comments come from it:
#
#   FLOW_BLOCK=fte_top FLOW_SETUP=flow/fte_top/setup.tcl FLOW_OUT=build/fte_top FLOW_THREADS=2 \
#   FLOW_GRID_PITCHES="5.4 5.4 10.8" FLOW_GRID_NET=VDD openroad -no_splash -exit flow/fte_top/grid_study.tcl
source flow/lib/stage.tcl
read_db $out/2_2_tapcell.odb
read_timing_views typical
lassign $::env(FLOW_GRID_PITCHES) m7_pitch m8_pitch m9_pitch
set net_name $::env(FLOW_GRID_NET)

# the slice's power in mW, from its own sign-off run (figure power_mw)
set slice_power_mw 58.85

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name slice -macro -cells fte_slice -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
pdngen

set block [ord::get_db_block]
set tech [ord::get_db_tech]
# sheet and cut resistances that sign-off's drop analysis applies on this kit
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
        M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fte_slice"} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$slice_power_mw / 1000.0}]
    }
}
set net [$block findNet $net_name]
set m9 [$tech findLayer M9]
set pin [odb::dbBPin_create [odb::dbBTerm_create $net grid_study_source]]
set sources 0
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m9 || [$box isVia]} continue
        odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr sources
    }
}
$pin setPlacementStatus FIRM
puts "grid study: M7 $m7_pitch, M8 $m8_pitch, M9 $m9_pitch um; $sources M9 straps of $net_name as sources"
analyze_power_grid -net $net_name
