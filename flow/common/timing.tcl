source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and above (19 ohm/um).
set_wire_rc -clock -layer M5

# CELL CHOICE
# The dont-use list is not kept in the database, and some stages repair without reading it.
set_dont_use $::env(DONT_USE_CELLS)
