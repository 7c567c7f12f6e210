# Capture runs at the functional core period with scan enable low. Test mode has no pin on the
# slice, so this mode times what func does.
set_case_analysis 0 [get_ports scan_en]
