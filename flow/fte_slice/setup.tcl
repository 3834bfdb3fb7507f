# fte_slice settings

set design fte_slice
set rtl_files [lsort [lsearch -all -inline -not -glob [glob rtl/*.sv] rtl/fte_top*]]
set macros {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

# Flops and clock buffers take the first flavour. Synthesis maps to LVT and RVT, and the
# physical stages may also swap cells on failing paths to SLVT.
set synth_vts {LVT RVT}
set vts {LVT RVT SLVT}
set clock_period_ps 909

set sdc(func) constraints/fte_slice.func.sdc
set sdc(shift) constraints/fte_slice.shift.sdc

# The outline was fixed at RTL freeze (1.5:1, 54% starting utilization on that netlist), so that
# a later RTL change can't move it under the top.
set die_width_um 167.67
set die_height_um 111.78
set core_margin_um 2.16
set max_routing_layer M6

# The feedthrough unit, and those of its registers that drive a port and so are named after it.
set feedthrough_cells {u_feedthrough.* ft_e_* ft_w_*}

# Repair at the slow and fast corners together. The hold margin covers the difference to
# sign-off's corner-by-corner timing and to flat timing at the top.
set repair_corners {slow fast}
set setup_margin_ps 10
set hold_margin_ps 15

# scan_en is left free for repair, so that its net is buffered at placement and the shift paths
# get hold repair after the tree
set repair_free_ports {scan_en}

# Global route reserves more of the lower layers, which the cell pins and rails crowd. Detailed
# routing starts only without overflow and with setup within the floor of met, since it gains
# some 20 to 45 ps and no more.
set route_layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15}
set route_setup_floor_ps 50

# Repair at global route keeps slews this far under the Liberty limit: with none, a 106-load net
# from placement buffering reached 371 ps against 320 on its extracted wires. With 20%, the
# write-data select net of bank 3 (41 loads, 70 um across) passed at 248 ps and read 308 to 341 ps
# once routed.
set route_slew_margin_pct 30

# Setup repair at global route is bounded: on the slice it gained nothing on the worst path in
# 3,500 moves and 25 minutes, only total slack.
set route_repair_iterations 600

set scan_chain_count 4
# first stages of fte_sync and fte_reset_sync, on which no chain may end
set scan_end_excluded {*.stage_1}

# The routed slice goes through an ECO stage (flow/eco.tcl) before the final one.
set eco_stage 1
