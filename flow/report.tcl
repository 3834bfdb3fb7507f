# Timing of a routed stage on its extracted parasitics, in a session of its own: the SPEF is read
# before the SDC, so that the port budgets count from the mean arrival on extracted wires, as
# sign-off counts them (see open_stage). FLOW_REPORT_STAGE names the stage (its .odb and .spef),
# FLOW_REPORT_MODE the mode (func or shift). In shift mode scan_en is set free, since OpenSTA passes
# no edge through a clock gate whose test enable is held at 1 and would leave the registers behind
# the gates untimed; the report then also holds the captures at clk_scan.
set ::clock_tree_built 1
source flow/lib/stage.tcl
set stage $::env(FLOW_REPORT_STAGE)
set mode $::env(FLOW_REPORT_MODE)
open_stage $stage.odb $repair_corners $out/$stage.spef $mode
if {$mode eq "shift" && [info exists repair_free_ports]} {
    free_ports $repair_free_ports
}
report_timing_summary ${stage}_$mode
