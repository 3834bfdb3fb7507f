# fte_slice ECO settings

# Hold fixes may use the HB delay cells, which the platform's bar on *xp* cells keeps from the
# other stages.
set eco_hold_cells [list [cell_name HB1xp67 $vts] [cell_name HB2xp67 $vts] [cell_name HB3xp67 $vts] [cell_name HB4xp67 $vts]]

# The ECO repairs on extracted parasitics, the same that sign-off reads, so it needs less hold
# margin than the stages before it.
set eco_hold_margin_ps 10
set eco_hold_buffer_pct 5
set eco_setup_iterations 300

# Buffer sizes, from small to large, for drivers whose loads miss the slew limit
set eco_slew_buffers {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set eco_slew_rounds 7

# Far loads of a net whose wire alone takes a load this far above its driver's slew (ps) go behind
# a buffer of their own, those over the split bound
set eco_slew_wire_ps 100
set eco_slew_split_ps 256
set eco_slew_split_buffer BUFx4f

# The source table's two clock leaf buffers drive one SRAM pin each. As BUFx12 beside the macro they
# set the block's worst VSS drop, 1.02% against 1.0%, in the replay run's sign-off.
set eco_masters [dict create clkbuf_sram_0 [cell_name BUFx6f $vts] clkbuf_sram_1 [cell_name BUFx6f $vts]]
