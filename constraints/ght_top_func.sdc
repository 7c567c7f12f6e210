# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Test mode is off. Its TAP register has only an inverted output, so QN is held high.
set_case_analysis 1 [get_pins u_tap.test_mode*/QN]
