# SCAN ENABLE TREE
# The SDC holds scan_en low, so repair_design left its 9,000 loads on one net behind the port
# buffer. Freed here, the net breaks its buffer's capacitance limit and repair_design builds its
# tree; the flow keeps it free from here on, so that shift paths are timed too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_REPAIR_MARGIN) -repair_tns 100 -verbose

# HOLD REPAIR
# The SRAM inputs need 50 ps of hold at every corner, which ideal clocks show already: up to run 08
# the flow repaired hold only after the tree and missed the placement hold margin by 24.6 ps at an
# SRAM input. A trial on run 08's global placement met it with 1,816 buffers here and no more in
# all (5,265 against 5,194), as the tree's repair then needed fewer.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(PLACE_HOLD_MARGIN) -setup_margin $::env(PLACE_REPAIR_MARGIN) -verbose
