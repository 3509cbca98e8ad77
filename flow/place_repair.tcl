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
