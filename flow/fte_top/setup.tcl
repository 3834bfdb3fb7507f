# fte_top settings

set design fte_top
set rtl_files [lsort [concat rtl/fte_pkg.sv rtl/fte_clock_gate.sv rtl/fte_clock_mux.sv rtl/fte_sync.sv \
    rtl/fte_reset_sync.sv [glob -nocomplain rtl/fte_top.sv rtl/fte_top_*.sv]]]

# no SRAM at this level, the slices are hardened blocks
set macros {fte_slice}

set vts {LVT RVT}
set clock_period_ps 909

set sdc(func) constraints/fte_top.func.sdc
set sdc(shift) constraints/fte_top.shift.sdc

# The outline follows the slice: four columns of slices with plain channels between them, and a
# die twice as wide as it is high.
set aspect_width_to_height 2.0
set slice_columns 4
set slice_channel_um 12.0
set max_routing_layer M7

# process and voltage monitor keep-out, by its centre as a fraction of the die
set monitor_size_um {40.0 60.0}
set monitor_centre {0.6 0.5}

set scan_chain_count 8
set scan_end_excluded {*.stage_1}

# Clock domains of the top's scan flops, by the clock muxes' output nets, the core's first. The
# register port's flops go onto one chain behind a lockup latch.
set scan_domain_nets {clk_core clk_port}
set scan_domain_end {port_wdata*}
set scan_lockup_cell DLLx1

# The slice's views are the ones written from its own database, or those that make names in
# FLOW_SLICE_VIEWS. Before the slice has placed, a provisional abstract of the slice's floorplan
# size stands in for them, with a slow view only.
if {[info exists ::env(FLOW_SLICE_VIEWS)]} {
    set slice_views $::env(FLOW_SLICE_VIEWS)
} else {
    set slice_views build/fte_slice/views
}
if {![file exists $slice_views/fte_slice.lef]} {
    set slice_views [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/fte_top"}]/provisional
}
set block_view(fte_slice) $slice_views

# Repair reads the fast corner too once the slice has a fast view.
set repair_corners [expr {[file exists $slice_views/fte_slice_fast.lib] ? {slow fast} : {slow}}]
set setup_margin_ps 10
set hold_margin_ps 15
set repair_free_ports {scan_en}
# The slice's views give its clock-to-output arcs one table for the early and the late side, which
# flat timing finds later than the slice's own cells on the early side: on run r13 the fast view
# gave u_slice_2/icmp_data[16] 199.7 ps from the clock pin (derated 0.95 by the SDC) where the
# slice's cells give 189.0 ps flat, and the top read the hold at the return station 10.1 ps met where
# flat timing reads 1.0 ps short. The ECO's repair times the slices' arcs with this early derate in
# place of the SDC's 0.95 (5% more, about 10 ps on those arcs), and sign-off keeps the SDC's.
set slice_view_early_derate 0.90

# Global route reserves more of the lower layers, which the cell pins and rails of the spine crowd.
# Over the slices only M7 is free, and the slices' own obstructions already take M1 to M6 there.
set route_layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.1}
# The global router sees M7 over the slices only with a layer above it (flow/fte_top/route_layers.tcl).
set route_free_top_layer 1
# Clock nets are routed from M4 up, as the tree stage estimates them (on M5). With M2 and M3 open
# to them, the guides' parasitics read setup 30 ps and hold 60 ps worse than with M4 up (run r8).
set route_clock_bottom_layer M4
# M7 obstruction on each side of the slices' west and east edges (flow/fte_top/route_layers.tcl)
set slice_edge_blockage_um 0.32
set route_repair_iterations 600
set route_setup_floor_ps 50

# An M7 pin stands this far from every M7 strap: a routing cell and a half of global routing.
set m7_pin_strap_clearance_um 0.9
