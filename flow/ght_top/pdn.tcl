# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# VDD and VSS bumps each stand on a 50 um pitch, offset 25 um from each other; one wide M9 and one
# wide M8 strap of each net runs under every bump row and column.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {23.4} -pitch {50} -offset {23.12}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {23.4} -pitch {50} -offset {23.12}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M8} -cut_pitch {0.078 0.078}
# Default via arrays between the wide straps break the spacing of the written layout.
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# Each slice's supply pins are its M7 straps, which the M8 straps cross.
define_pdn_grid -name {slices} -voltage_domains {CORE} -macro -cells {ght_slice} -halo {0 0 0 0}
add_pdn_connect -grid {slices} -layers {M7 M8} -cut_pitch {0.078 0.078}

# REGISTER FILES
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells {fakeregfile_64x64} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {macros} -layers {M4 M5}
