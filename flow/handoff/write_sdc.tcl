# Stand-alone SDC of one level, mode and corner, written from the level's final database
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/handoff/sdc_file.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# The SPEF is read before the SDC, so that the register that the port budgets count from is picked
# on the extracted wires at this corner, as sign-off picks it in its session of the corner.
open_stage 6_final.odb $corner $out/6_final.spef $mode

write_standalone_sdc $::env(HANDOFF_SDC) "$design, $mode mode, $corner corner (ps, fF), written by\
 flow/handoff/write_sdc.tcl from $sdc($mode) on [file tail $out]/6_final.odb"
