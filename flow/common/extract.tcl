# Parasitics of a routed level from its DEF, with the extraction rules of the
# kit and its via resistances, as sign-off extracts them
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# cut resistances in ohms, from the kit's RC settings
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
