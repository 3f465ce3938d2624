# FLAG FLOPS BESIDE THEIR GATES
# early_flags.tcl clocks each flag flop from the clock input net of its
# nearest clock gate, but leaves the flop where placement put it. On clean
# run 11, u_bcast.input_empty stood 64 um above that gate
# (u_bcast.u_piece_gate.u_icg), drawn there by the event counters that it
# feeds and by its scan neighbours. Its clock pin, at the far end of the
# gate's clock net, read 71.5 ps at typical on the global route, and the
# clock-pin slew pass gave it a buffer of its own, which took it off the
# gate's net and clocked it after the gate instead of with it.
# So each flag flop that lies more than CRAS_FLAG_REACH um from the nearest
# clock gate on its clock net is moved onto that gate's location here, and
# the detailed placement that follows puts it on the nearest free site. Its
# data input and the stall loop's first gate lie beside the stage gates; its
# other loads, the event counters and its scan neighbours, are timed by the
# repairs after the tree.
set block [ord::get_db_block]
set flag_reach [expr { round($::env(CRAS_FLAG_REACH) * [$block getDbUnitsPerMicron]) }]
set flag_moves 0
set flag_count 0
foreach pattern $::env(CRAS_EARLY_FLAGS) {
  set names [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $pattern]
  if { [llength $names] == 0 } {
    utl::error FLW 998 "flag_place: no instance matches $pattern"
  }
  foreach name $names {
    incr flag_count
    set flop [$block findInst $name]
    set net [[$flop findITerm CLK] getNet]
    if { $net eq "NULL" } {
      utl::error FLW 998 "flag_place: flag flop $name has no clock net"
    }
    lassign [$flop getLocation] x y
    set nearest ""
    set nearest_distance -1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] ne "CLK" || [[$inst getMaster] findMTerm GCLK] eq "NULL" } {
        continue
      }
      lassign [$inst getLocation] gate_x gate_y
      set distance [expr { abs($gate_x - $x) + abs($gate_y - $y) }]
      if { $nearest_distance < 0 || $distance < $nearest_distance } {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    if { $nearest eq "" } {
      utl::error FLW 998 "flag_place: flag flop $name has no clock gate on its clock net [$net getName]"
    }
    if { $nearest_distance <= $flag_reach } {
      continue
    }
    if { [$flop getPlacementStatus] ni {PLACED UNPLACED} } {
      utl::error FLW 998 "flag_place: flag flop $name is [$flop getPlacementStatus], not movable"
    }
    lassign [$nearest getLocation] gate_x gate_y
    $flop setLocation $gate_x $gate_y
    $flop setPlacementStatus PLACED
    utl::info FLW 999 [format "flag_place: %s moved %.1f um onto %s, on %s" $name \
      [expr { $nearest_distance / double([$block getDbUnitsPerMicron]) }] [$nearest getName] [$net getName]]
    incr flag_moves
  }
}
utl::info FLW 999 "flag_place: $flag_moves of $flag_count flag flops moved beside their clock gates"
