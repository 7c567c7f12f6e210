# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# VDD and VSS bumps each stand on a 50 um pitch, offset 25 um from each other. M9 straps of each net
# stand 5 um apart, VSS 2.5 um after VDD, so that three straps of its own net run under every bump's
# 16 um pad. M8 straps of each net stand 5.4 um apart and cross every slice pin strap. M8 and M9 are
# at most 2 um wide, and straps over 1 um wide need 1 um between them. With a 25 um M8 pitch and one
# M9 strap under each bump column the grid dropped 86 mV on VSS from the bump points; with M9 straps
# of each net every 10 um, the link 0 register files in the south-west corner, 36 um from the nearest
# VSS bump, still dropped 15.9 mV on VSS (2.28%), most of it on the way south from the first row of
# VSS bumps (runs/09_power_grid.rst). M8 reaches the die's edges, where pdngen would otherwise trim it.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
# M6 and M8 both run east to west, so the spine reaches M8 through M7 straps like the slices' own.
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {4.856} -pitch {10.8} -offset {2.7}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.1} -pitch {5.4} -offset {1.52} -starts_with POWER \
  -extend_to_boundary
# A second M9 pattern in the gaps of the first is dropped by the grid generator without a message, so
# the one pattern carries both nets at the 1 um spacing that 1.5 um straps need.
add_pdn_stripe -grid {core} -layer {M9} -width {1.5} -spacing {1.0} -pitch {5} -offset {3.12} -starts_with POWER
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8} -cut_pitch {0.078 0.078}
# Default via arrays between the wide straps break the spacing of the written layout.
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# Each slice's supply pins are its M7 straps, which the M8 straps cross.
define_pdn_grid -name {slices} -voltage_domains {CORE} -macro -cells {ght_slice} -halo {0 0 0 0}
add_pdn_connect -grid {slices} -layers {M7 M8} -cut_pitch {0.078 0.078}

# REGISTER FILES
# Each register file gets M5 straps of its own, 1.08 um apart, and M7 straps 2.7 um apart up to M8.
# The core's M5 straps alone crossed each of them once or twice a net, and the ingress register
# files dropped 36 mV on VSS through them. M6 over the register files is left to the link buses.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells {fakeregfile_64x64} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.42} -pitch {1.08} -offset {0.6}
add_pdn_stripe -grid {macros} -layer {M7} -width {0.544} -spacing {0.806} -pitch {2.7} -offset {0.675}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}
add_pdn_connect -grid {macros} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {macros} -layers {M7 M8} -cut_pitch {0.078 0.078}
