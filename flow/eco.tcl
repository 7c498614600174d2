source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# SIGN-OFF PARASITICS
# The slow corner takes sign-off's SS extraction, the fast one its FF extraction. Nets that the
# repair changes are estimated again from their global routes.
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
puts "Before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold

# Hold repair leaves a few endpoints behind (RSZ-0064), the stream's valid capture among them, behind
# its kept port buffer. Each gets a delay buffer right in front of its pin where setup leaves room.
set hold_delays 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] < 60} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_delay -net_name hold_delay
    incr hold_delays
}
puts "ECO: $hold_delays delay buffers where hold repair stopped."

# Only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [llength $changed] new or resized cells."

# REROUTE
# The wires of every net that meets a new or resized cell go, so that the router routes them again
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: wires of $rerouted nets taken up."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

# RESULTS
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

puts "After the ECO, with its own estimates for the changed nets:"
report_worst_slack -max
report_worst_slack -min
report_tns
