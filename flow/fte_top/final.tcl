# fte_top final stage: the slice's final stage (flow/final.tcl) from the top's ECO database
set eco_stage 1
source flow/final.tcl
