# Capture runs at the functional core period with scan enable low.
set_case_analysis 0 [get_ports scan_en]

# Test mode is on. Its TAP register has only an inverted output, so QN is held low.
set_case_analysis 0 [get_pins u_tap.test_mode*/QN]
