query results.out -from_cells {{res_field\[0\]}} -to_ports {{res_data[0]}}
query results.valid -from_cells {{res_valid$_SDFF_PN0_}} -to_ports res_valid
