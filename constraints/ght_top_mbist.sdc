# BIST runs at the functional core period with scan enable low.
set_case_analysis 0 [get_ports scan_en]

# Test mode is off. Its TAP register has only an inverted output, so QN is held high.
set_case_analysis 1 [get_pins u_tap.test_mode*/QN]

# BIST is running. The controller sets running and the functional hold for the whole run, and both
# registers have only an inverted output, so QN is held low.
set_case_analysis 0 [get_pins {u_bist_ctrl.running*/QN u_bist_ctrl.hold*/QN}]

# The ingress collars take the BIST bus. Bits 10 and 21 of the link branch are the active flags of
# links 0 and 1.
set_case_analysis 0 [get_pins {u_bist_ctrl.link_branch_late[10]*/QN u_bist_ctrl.link_branch_late[21]*/QN}]
