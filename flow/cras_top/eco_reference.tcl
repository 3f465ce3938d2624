source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# The ECO stage's reference timing: one corner a session, as sign-off times
# it. The ECO stage itself times both corners in one session, where the port
# budgets count from one register chosen for both corners together (the one
# nearest the mean at both); sign-off, one corner at a time, counts from the
# register nearest that corner's mean. On clean run 4's database the two
# registers were 1.6 ps apart at FF and 2.5 ps at SS, and the ECO read hold on
# pix_ready's paths 2.5 ps better than sign-off, which then failed by
# -0.52 ps. This session writes the slack of every endpoint within
# CRAS_ECO_REFERENCE_RANGE ps of failing, hold at the fast corner or setup at
# the slow one, for eco.tcl to hold each endpoint to its margin as sign-off
# reads it.
if { [llength $::env(CORNERS)] != 1 } {
  error "eco_reference: give exactly one corner, not '$::env(CORNERS)'"
}
set ref_corner $::env(CORNERS)
set delay [dict get {slow max fast min} $ref_corner]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# The same extraction as eco.tcl's.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_reference_$ref_corner.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CRAS_TOP_SDC)
read_spef $spef

set range $::env(CRAS_ECO_REFERENCE_RANGE)
set out [open $::env(RESULTS_DIR)/5_4_eco_reference_$ref_corner.txt w]
puts $out "# eco_reference.tcl: $ref_corner corner alone, [dict get {max setup min hold} $delay] slack (ps) of each endpoint under $range ps"
set count 0
foreach path [find_timing_paths -path_delay $delay -slack_max $range -group_path_count 1000000 -endpoint_path_count 1] {
  puts $out [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
close $out
file delete $spef
utl::info FLW 967 [format "eco reference: %s, %d endpoints under %s ps of %s slack, worst %.2f ps" $ref_corner $count $range \
  [dict get {max setup min hold} $delay] [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
