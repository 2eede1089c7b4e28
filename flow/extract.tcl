# Vitrel-DEM extraction of a routed database

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
set corner $::env(EXTRACT_CORNER)

read_db $::env(INPUT_ODB)

# Extract one corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
write_spef $::env(SPEF_FILE)
