# fte_top clock tree settings

# outputs of the two clock muxes, by their names in the netlist
set clock_mux_nets {clk_core clk_port}

# The register trees start at the clock muxes' outputs, with BUFx12f stages and wires estimated on
# M5 (19 ohm/um) rather than the platform's clock default.
set clock_buffers [lmap base {BUFx12f BUFx8 BUFx4} { cell_name $base $vts }]
set clock_wire_layer M5

# The slices' clock pins get a tree of their own, an H-tree in the spine from its middle to a
# leaf buffer beside each pin. Its buffers by level, from the root to the leaves.
set slice_tree_buffers [lmap base {BUFx12f BUFx12f BUFx12f BUFx4} { cell_name $base $vts }]

# The slice tree and the register tree are aligned by delay buffers in front of the earlier one,
# until the slices' registers (pin arrival plus the insertion delay of their view) and the top's
# registers are clocked within this much of each other at the slow corner.
set clock_delay_buffer [cell_name BUFx4 $vts]
set clock_alignment_ps 8

# Target of that alignment on placement parasitics: the slices' registers this much after the top's.
# On the routing guides (clock nets from M4 up) the slices came 26.9 ps before the top's registers
# when aligned to +0.8 ps on placement (run r8): the register tree reads slower on the guides than
# the slices' H-tree does.
set clock_slice_offset_ps 25
set clock_delay_buffers_max 16

# Hold buffers are bounded at this share of the instances in each repair.
set hold_buffer_percent 20

# Only the function-mode SDC is read again once the tree exists, with clock_tree_built set. The
# shift SDC would replace its clocks and budgets, and sign-off reads it in a mode of its own.
set clock_tree_built_sdc [list $sdc(func)]

# A clock gate whose registers span more than this (width plus height) is copied, one copy for each
# stretch of its registers along their longer side.
set clock_gate_span_um 120
set clock_gate_stretch_um 80

# Leaves whose registers are clocked early are held back by delay buffers of about this step, up to
# this many a leaf, toward the arrival that this share of the leaves reaches at the slow corner.
set clock_leaf_quantile 0.95
set clock_leaf_step_ps 25
set clock_leaf_buffers_max 14

# A clock gate whose registers come this much later than the median leaf of its domain takes its
# clock from an earlier net of the tree above it.
set clock_gate_late_ps 40

# A clock sink farther than this from its leaf's buffer gets a buffer of its own.
set clock_sink_radius_um 40
