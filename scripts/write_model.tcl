foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)

# The layout tool's timing settings that make the model follow sign-off's timer
if {![info exists ::env(MODEL_TIMING)] || ![file isfile $::env(MODEL_TIMING)]} {
    puts "MODEL FAIL: MODEL_TIMING names no file"
    exit 1
}
source $::env(MODEL_TIMING)

set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

write_timing_model -library_name aspp_head_$::env(MODE)_$::env(CORNER) $::env(MODEL)
