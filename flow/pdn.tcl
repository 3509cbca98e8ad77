# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# Widths and pitches are derived in doc/spec.rst (Power grid) from the drop budget.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {2.156} -pitch {5.4} -offset {1.0}
add_pdn_stripe -grid {core} -layer {M8} -width {2.0} -spacing {1.0} -pitch {6.0} -offset {1.0}
add_pdn_stripe -grid {core} -layer {M9} -width {2.0} -spacing {1.0} -pitch {6.0} -offset {1.0}

# Each layer joins only its neighbours. A via stack from M5 straight to M8 leaves M6 and M7 pads
# as wide as the M8 strap, beyond the 0.64 um that M6 and M7 allow (M6.W.2 in run 05).
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# The default via arrays break the V6 and V7 spacing rules and the M8 to M9 GDS check, hence the cut pitches.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.08}
add_pdn_connect -grid {core} -layers {M7 M8} -cut_pitch {0.08}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# MACRO GRIDS
# The macros' supplies are M4 strips across their full width. Fine M5 straps over each macro
# join every strip many times, so a macro's current spreads before it reaches the core grid.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.42} -pitch {1.08} -offset {0.3}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}
