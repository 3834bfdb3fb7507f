# Netlist and placement-estimated parasitics of a top that is not routed yet
source flow/lib/platform.tcl
source flow/fte_top/setup.tcl
set_thread_count $::env(FLAT_THREADS)
set out $::env(FLAT_OUT)

read_db $::env(FLAT_TOP_ODB)
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs slow $vts] [macro_libs $macros slow]] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl

write_verilog $out/fte_top.v
estimate_parasitics -placement -spef_file $out/fte_top.spef
