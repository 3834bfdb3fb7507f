# fte_top global route stage: routing guides, repair on their parasitics, overflow count
# (5_1_grt.odb). It follows the slice's stage, but repairs and reports under the function mode's
# case analysis as sign-off times it, and bounds the hold buffers.
set ::clock_tree_built 1
source flow/lib/stage.tcl
open_stage 4_cts.odb $repair_corners

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/fte_top/route_layers.tcl
slice_edge_blockages $slice_edge_blockage_um
global_route_layers_begin

# total overflow, the last figure of the Total line in the router's last congestion table
proc route_overflow {messages} {
    set overflow -1
    foreach line [split $messages \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+%.*\s(\d+)$} [string trim $line] -> total]} {
            set overflow $total
        }
    }
    return $overflow
}

pin_access
tee -variable messages "global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $out/reports/5_1_grt.congestion.rpt -verbose"
set overflow [route_overflow $messages]
puts "grt: overflow $overflow after the first route"

# The slices' offset from the top's registers on the guides' parasitics, for the record. The tree
# stage aligns them on placement parasitics toward a target that stands for the difference. Delay
# buffers added here stopped the resizer afterwards (EST-0104).
source flow/fte_top/clock.tcl
source flow/fte_top/clock_procs.tcl
set block [ord::get_db_block]
set slices [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fte_slice" ? [$inst getName] : [continue]}
}]]
estimate_parasitics -global_routing
puts [format "grt: slices' registers %+.1f ps from the top's at the slow corner" [slice_offset_ps $slices slow]]
report_timing_summary 5_1_grt_unrepaired

# test_mode is held by case analysis, so the resizer would leave its nets alone: on the routed top
# they reached 1.07 ns of slew at the slow corner (run r8). It is freed for the electrical repair.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_grt.congestion.rpt

# The SI pins keep their checks with scan_en held low, so the shift paths get hold buffers without
# freeing it.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $route_repair_iterations -verbose

# Hold repair on the routing guides' parasitics took some 30 s for every ten buffers here, so it
# is bounded more tightly than after the tree.
# On run r11 it took 2,218 endpoints from -12,761 ps of hold TNS to -3,815 ps in its first 900
# iterations and then stood at that TNS for over 15 minutes, the worst endpoint unchanged, twice
# (-max_iterations does not bound the hold repair). It is bounded at 1% of the instances, which
# it reached after about 400 iterations there; what is left goes to the ECO stage, which repairs
# on extracted parasitics.
set route_hold_buffer_percent 1
if {[catch {repair_timing -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps \
        -max_buffer_percent $route_hold_buffer_percent -verbose} message]} {
    puts "grt: hold repair stopped: $message"
}

# The router writes its congestion report only where overflow is left, with one item a gcell, so
# the last incremental route's report gives the overflow that detailed routing would meet. A route
# from scratch to count it took 14 minutes on the top.
file delete $out/reports/5_1_grt.congestion.rpt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_grt.congestion.rpt
check_placement -verbose
global_connect
global_route_layers_end

set overflow 0
if {[file exists $out/reports/5_1_grt.congestion.rpt]} {
    set file [open $out/reports/5_1_grt.congestion.rpt]
    set overflow [regexp -all {<item>} [read $file]]
    close $file
}

estimate_parasitics -global_routing
report_timing_summary 5_1_grt
set channel [open $out/reports/5_1_grt.overflow.txt w]
puts $channel "overflow $overflow"
puts $channel "wns_ps [sta::worst_slack -max]"
puts $channel "hold_ps [sta::worst_slack -min]"
close $channel
puts "grt: overflow $overflow"
report_design_area
save_stage 5_1_grt
