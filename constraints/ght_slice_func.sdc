# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
