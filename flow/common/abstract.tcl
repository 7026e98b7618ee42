# Routed block's LEF and one corner's timing view, for the level above

foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
read_spef $::env(ABSTRACT_SPEF)

set name [[ord::get_db_block] getName]
set corner $::env(ABSTRACT_CORNER)
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
write_timing_model -library_name ${name}_$corner $::env(ABSTRACT_DIR)/${name}_$corner.lib
