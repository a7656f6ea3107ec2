# parasitics of the final layout with the kit's extraction rules, written at nominal RC
read_db $::env(DST_ODB)
define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file $::env(DST_RCX_RULES)
write_spef $::env(DST_SPEF)
