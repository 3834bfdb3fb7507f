# Final stage: filler cells, the routed database, its DEF and netlist (6_final.odb), then timing on
# extracted parasitics
set ::clock_tree_built 1
source flow/lib/stage.tcl
# A block with several ECO rounds names the database of its last one (final_from), and a block with
# one ECO stage takes 5_3_eco. Commit 6eb9d9d had left the second case out, so the slice's final
# stage read the routed database without its ECO (setup -18.7 ps and 39 slew misses at sign-off,
# on the first clean build).
if {[info exists final_from]} {
    open_stage $final_from.odb $repair_corners
} elseif {[info exists eco_stage] && $eco_stage} {
    open_stage 5_3_eco.odb $repair_corners
} else {
    open_stage 5_2_route.odb $repair_corners
}

# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each
# flavour needs its own fillers (DPL-0050).
set fillers {}
foreach vt $vts {
    lappend fillers [cell_name FILLER $vt] [cell_name FILLERxp5 $vt]
}
filler_placement $fillers
check_placement -verbose
global_connect

# Written before extraction, which drops the router's patches
report_design_area
save_stage 6_final
write_def $out/6_final.def
write_verilog $out/6_final.v

# The kit has one set of extraction rules, read at each corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
# This session read its SDC before the parasitics, so its port budgets count from a reference
# register chosen on the earlier stage's wires; the top's figures of record come from
# flow/report.tcl, which reads the SPEF first.
foreach corner $repair_corners {
    read_spef -corner $corner $out/6_final.spef
}
report_timing_summary 6_final
report_clock_slew 6_final
