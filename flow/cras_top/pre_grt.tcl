source $::env(SHARED_SCRIPTS)/pre_grt.tcl

# HOLD BEHIND THE CLOCK-PIN SLEW BUFFERS
# post_grt.tcl puts a clock buffer in front of the register clock pins whose
# slew at typical reads over CRAS_GRT_CLOCK_SLEW on the global route
# (clock_slew_grt.tcl). That clocks those registers later, after the global
# route's hold repair: on cras_top route 14 a scan link into one of them,
# u_out_fifo.g_entry[9].entry_row[128] to entry_row[126], read -12.6 ps at FF
# before the ECO stage and -0.86 ps in sign-off. A second hold repair after
# the buffers stopped with EST-0104 (inconsistent parasitics state), since
# the buffers are added by database edits outside the resizer.
# So the global route's own repair is wrapped: on the same estimate, just
# before it, the same selection finds the registers that will get a buffer,
# and each hold endpoint on one of them, launched from a register that does
# not move with it, takes CRAS_GRT_SLEW_HOLD ps more margin in this repair.
rename ::repair_timing_helper ::cras_orfs_repair_timing_helper
proc ::repair_timing_helper {args} {
  set ::clock_slew_select_only 1
  source $::env(CRAS_TOP_SCRIPTS)/clock_slew_grt.tcl
  set ::clock_slew_select_only 0
  set late {}
  foreach name $::clock_slew_registers {
    dict set late $name $::env(CRAS_GRT_SLEW_HOLD)
  }
  utl::info FLW 991 "pre_grt: [dict size $late] registers will take a clock-pin slew buffer after this repair"
  hold_margins::remove
  hold_margins::apply $late
  ::cras_orfs_repair_timing_helper {*}$args
}
