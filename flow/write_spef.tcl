# Parasitics of a routed stage for a later session. The database is not written here,
# because the extraction drops the router's patches.
read_db $::env(LAYOUT_ODB)
source $::env(LAYOUT_PLATFORM)/setRC.tcl
extract_parasitics -ext_model_file $::env(LAYOUT_PLATFORM)/rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)
