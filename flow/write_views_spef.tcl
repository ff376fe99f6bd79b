# Parasitics of the final layout with the kit's nominal extraction rules, from the final DEF.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(LAYOUT_RCX_RULES)
write_spef $::env(LAYOUT_SPEF)
