foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)

set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

write_timing_model -library_name aspp_head_$::env(MODE)_$::env(CORNER) $::env(MODEL)
