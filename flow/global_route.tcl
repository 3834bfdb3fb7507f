# Global route stage: routing guides, repair on their parasitics, overflow count (5_1_grt.odb)
set ::clock_tree_built 1
source flow/lib/stage.tcl
open_stage 4_cts.odb $repair_corners

# The lower layers lose most to cell pins and rails, so they keep the most in reserve.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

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

estimate_parasitics -global_routing
report_timing_summary 5_1_grt_unrepaired

# Slews with a margin, so that the extracted wires of long nets stay under the limit
if {![info exists route_slew_margin_pct]} {
    set route_slew_margin_pct 0
}
repair_design -slew_margin $route_slew_margin_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_grt.congestion.rpt

# scan_en is freed only for timing repair: repair_design on its 5,000 loads with routed
# parasitics made no progress in six minutes.
free_ports $repair_free_ports
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $route_repair_iterations -verbose
repair_timing -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_grt.congestion.rpt
check_placement -verbose
global_connect

# The incremental routes print no congestion table, so the guides are made once more from
# scratch to count the overflow that detailed routing would meet.
tee -variable messages "global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $out/reports/5_1_grt.congestion.rpt -verbose"
set overflow [route_overflow $messages]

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
