# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
# M8 runs parallel to M6. Each M8 strap sits in a gap between M6 pairs, or the via stack from M5
# would meet an M6 strap of the other net and be dropped.
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {3.8} -pitch {10.8} -offset {3.4}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {1.6} -pitch {10.8} -offset {2.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# The default via arrays break the V6 spacing rule and the M8 to M9 GDS check, hence the cut pitches.
add_pdn_connect -grid {core} -layers {M5 M8} -cut_pitch {0.08}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# MACRO GRIDS
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {macros} -layers {M4 M5}
