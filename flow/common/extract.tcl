read_db $::env(ODB)

# the kit's via resistances, in the kilohms of its cell libraries
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index $::env(MODEL_INDEX) $::env(CORNER_NAME)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
