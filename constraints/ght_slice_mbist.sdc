# BIST runs at the functional core period with scan enable low.
set_case_analysis 0 [get_ports scan_en]

# BIST is running. The bus enters at bist_active and is registered once more ahead of the collars.
# That register has only an inverted output, so QN is held low.
set_case_analysis 1 [get_ports bist_active]
set_case_analysis 0 [get_pins bist_active_q*/QN]
