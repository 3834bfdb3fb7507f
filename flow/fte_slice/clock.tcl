# fte_slice clock tree settings

# One tree from the clk pin near the middle of the port edge, in the first flavour, with BUFx12
# stages and wires estimated on M5 (19 ohm/um) rather than the platform's clock default.
set clock_root clk
set clock_buffers [list [cell_name BUFx12 $vts] [cell_name BUFx8 $vts] [cell_name BUFx4 $vts]]
set clock_wire_layer M5

# The SRAM clock pins are taken off the net while the tree is built and joined to the register
# tree afterwards, so that the builder does not give the nine macros a tree of their own.
set clock_late_sink_masters $macros

# The source table's read data feeds the list unit's next request within the cycle. Hung on the
# nearest branch, its leaf buffer clocked it 50 ps after the list registers (-54 ps at global
# route), so it is driven from one level higher, which clocks it with them. Its inputs all come
# straight from registers.
set clock_early_sinks {u_source.u_macro 1}

# Only the function-mode SDC is read again once the tree exists, with clock_tree_built set. The
# shift SDC would replace its clocks and budgets, and sign-off reads it in a mode of its own.
set clock_tree_built_sdc [list $sdc(func)]
