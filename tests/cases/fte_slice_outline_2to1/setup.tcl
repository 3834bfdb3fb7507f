# fte_slice settings with a 2:1 outline, which check_placed must refuse
source flow/fte_slice/setup.tcl
set die_width_um 223.56
