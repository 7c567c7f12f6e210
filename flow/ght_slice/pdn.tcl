# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# The M7 straps are the slice's supply pins, one of each net every 2.7 um, so that no M6 strap runs
# more than 1.35 um to a pin. At 10.8 um the east register files dropped 16.7 mV on VDD.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.806} -pitch {2.7} -offset {0.675}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# Default vias between M6 and M7 stand closer than the V6 spacing rule allows.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRID
# Each register file draws about 10 mA through its M4 rails. M5 and M6 straps of each net every
# 1.08 um over the macro tie every rail in seven places and reach the M7 pins above. The macros
# stand on the slice's edges, so no signal needs these layers over them.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {macros} -layer {M5} -width {0.216} -spacing {0.324} -pitch {1.08} -offset {0.3}
add_pdn_stripe -grid {macros} -layer {M6} -width {0.288} -spacing {0.252} -pitch {1.08} -offset {0.3}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}
add_pdn_connect -grid {macros} -layers {M6 M7} -cut_pitch {0.078 0.078}
