source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and above, at about 20 ohm/um.
set_wire_rc -clock -layer M5

# CELL CHOICE
# The dont-use list is not kept in the database, and some stages repair without reading it.
set_dont_use $::env(DONT_USE_CELLS)

# TOOL SETTINGS
# Settings of the place-and-route tool's own, which the tool keeps in the database.
if { [info exists ::env(PNR_SETTINGS_TCL)] } {
  source $::env(PNR_SETTINGS_TCL)
}
