# Slice port budgets cut well below the SDC's, which the flat budget check must refuse
set port_outside_ps 300
set feedthrough_west_outside_ps 150
set scan_outside_ps 200
set port_outside_min_ps 40
set port_output_min_ps 0
set scan_min_ps 0
