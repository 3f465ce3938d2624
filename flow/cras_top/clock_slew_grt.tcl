# CLOCK-PIN SLEW AT GLOBAL ROUTE
# The global router keeps only non-leaf clock nets on the clock layers (M4 to
# M7): a net that reaches a register clock pin is routed as a signal, mostly
# on M2 and M3. Clean run 3's one clock-slew miss was such a leaf, a BUFx12
# of the output FIFO whose three far registers were reached through about
# 80 um of M2 and M3 (3.5 kohm in the extraction) and read 71.5 to 72.9 ps at
# typical against 60. Its global route, estimated with the layer resistances
# of layer_rc_estimate.tcl, read the same three pins at 72.6 to 74.3 ps, and
# nothing else on a register above 55 ps; the placement estimate does not see
# the router's detour.
# So, once the global route stands: every register clock pin whose estimated
# slew at the typical corner exceeds CRAS_GRT_CLOCK_SLEW ps gets a clock
# buffer of its own at the centre of the slow pins of its net that lie within
# CRAS_GRT_CLOCK_GROUP um of one another, driven from the same net, and
# the changed nets are routed again incrementally. Macro clock pins have
# their own limits in the SRAM views and are left to them.
# The stall's flag flops (CRAS_EARLY_FLAGS) stay on their clock gate's net,
# since a buffer of their own would clock them after the gate rather than
# with it; flag_place.tcl keeps them beside the gate. One that still reads
# over the limit here is named in a warning and left to sign-off's clock-pin
# slew check.
set slew_scene [sta::find_scene typ]
if { $slew_scene eq "NULL" || $slew_scene eq "" } {
  error "clock_slew_grt: no typ scene; give the global-route stage CORNERS with typ"
}
set block [ord::get_db_block]
set slew_master [[ord::get_db] findMaster $::env(CRAS_GRT_CLOCK_BUFFER)]
if { $slew_master eq "NULL" } {
  error "clock_slew_grt: no master $::env(CRAS_GRT_CLOCK_BUFFER)"
}
set slew_limit $::env(CRAS_GRT_CLOCK_SLEW)
set group_reach [expr { round($::env(CRAS_GRT_CLOCK_GROUP) * [$block getDbUnitsPerMicron]) }]

proc typ_clock_slew { pin scene } {
  set vertex [lindex [$pin vertices] 0]
  return [$vertex slew_scenes_string rise [list $scene] max 0 4]
}

proc slew_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc slew_early_flag { iterm } {
  set name [[$iterm getInst] getName]
  foreach pattern $::env(CRAS_EARLY_FLAGS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc register_clock_pins { } {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc worst_clock_slew { pins scene } {
  set worst 0
  set name ""
  foreach pin $pins {
    set slew [typ_clock_slew $pin $scene]
    if { $slew > $worst } {
      set worst $slew
      set name [get_full_name $pin]
    }
  }
  return [list $worst $name]
}

sta::worst_slack_cmd max
set clock_pins [register_clock_pins]
if { [llength $clock_pins] == 0 } {
  error "clock_slew_grt: no register clock pin found"
}
lassign [worst_clock_slew $clock_pins $slew_scene] worst_before worst_before_pin
set slow {}
set slow_cells {}
foreach pin $clock_pins {
  set slew [typ_clock_slew $pin $slew_scene]
  if { $slew <= $slew_limit } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { [slew_early_flag $iterm] } {
    utl::warn FLW 954 [format "clock_slew_grt: flag flop %s reads %.1f ps at typical and stays on its gate's net" \
      [get_full_name $pin] $slew]
    continue
  }
  set net [$iterm getNet]
  if { $net eq "NULL" || [slew_driver $net] eq "" } {
    error "clock_slew_grt: [get_full_name $pin] has no driven net"
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  dict lappend slow [$net getName] [list $iterm $x $y $slew]
  lappend slow_cells [get_full_name [get_cells -of_objects $pin]]
  utl::info FLW 955 [format "clock_slew_grt: %s %.1f ps at typical on %s" [get_full_name $pin] $slew [$net getName]]
}

# Selection only (pre_grt.tcl, ahead of the global route's hold repair): the
# registers that will get a buffer, and no edit.
if { [info exists ::clock_slew_select_only] && $::clock_slew_select_only } {
  set ::clock_slew_registers $slow_cells
  return
}

set slew_buffers 0
if { [dict size $slow] > 0 } {
  global_route -start_incremental
  set status {}
  foreach inst [$block getInsts] {
    dict set status $inst [$inst getPlacementStatus]
  }
  set new_buffers {}
  dict for {net_name entries} $slow {
    set net [$block findNet $net_name]
    while { [llength $entries] > 0 } {
      lassign [lindex $entries 0] first_iterm first_x first_y
      set group {}
      set rest {}
      foreach entry $entries {
        lassign $entry iterm x y
        if { abs($x - $first_x) + abs($y - $first_y) <= $group_reach } {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set entries $rest
      set name "clock_slew_buffer$slew_buffers"
      set buffer [odb::dbInst_create $block $slew_master $name]
      set out [odb::dbNet_create $block "${name}_net"]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry iterm x y
        $iterm disconnect
        $iterm connect $out
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      lappend new_buffers $buffer
      utl::info FLW 956 [format "clock_slew_grt: %s on %s drives %d registers" $name $net_name [llength $group]]
      incr slew_buffers
    }
  }
  # Only the new buffers move: every other instance is locked for the
  # legalization and given its status back after it.
  dict for {inst placement} $status {
    if { $placement ne "NONE" && $placement ne "UNPLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  foreach buffer $new_buffers {
    $buffer setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  write_guides $::env(RESULTS_DIR)/route.guide
}
lassign [worst_clock_slew [register_clock_pins] $slew_scene] worst_after worst_after_pin
utl::info FLW 957 [format "clock_slew_grt: %d clock buffers; worst register clock-pin slew at typical %.1f ps (%s) before, %.1f ps (%s) after, limit here %.1f ps" \
  $slew_buffers $worst_before $worst_before_pin $worst_after $worst_after_pin $slew_limit]
