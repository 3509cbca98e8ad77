# CORNER
set corner $::env(VIEWS_CORNER)
source $::env(VIEWS_KIT)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
source $::env(VIEWS_RC)

# EXTRACTION
# The same rules and model index as the ECO stage. The database is not written in this session,
# because extraction leaves the router's patches out of it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(VIEWS_SPEF)

read_spef $::env(VIEWS_SPEF)
puts [format "views: %s SPEF written and read back, %d nets" $corner [llength [get_nets *]]]
