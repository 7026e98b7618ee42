# Placed block's LEF and slow-corner timing view, for the level above

foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(ABSTRACT_RC)
estimate_parasitics -placement

set name [[ord::get_db_block] getName]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
write_timing_model -library_name ${name}_slow $::env(ABSTRACT_DIR)/$name.lib
