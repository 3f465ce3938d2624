# CLOCK REACH
# The tree builder can leave a register far from the leaf buffer that drives
# it: in clean run 2 the axi_clk reset synchronizer, placed at the axi_rst_n
# pin, hung 67 to 133 um of wire from its leaf and read 84 to 115 ps of clock
# slew at typical against 60, while every other register lay within 62 um of
# its driver and read at most 60 ps. Each register clock pin further than
# CRAS_CLOCK_REACH um (Manhattan) from its net's driver is given a clock buffer
# at the centre of the far pins of that net that lie within the reach of one
# another, driven from the same net.
set block [ord::get_db_block]
set reach_master [[ord::get_db] findMaster $::env(CRAS_CLOCK_REACH_BUFFER)]
if { $reach_master eq "NULL" } {
  error "clock_reach: no master $::env(CRAS_CLOCK_REACH_BUFFER)"
}
set reach [expr { round($::env(CRAS_CLOCK_REACH) * [$block getDbUnitsPerMicron]) }]

proc reach_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc reach_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Far register clock pins by net.
set far {}
set checked 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" } {
    continue
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set driver [reach_driver $net]
  if { $driver eq "" } {
    continue
  }
  incr checked
  lassign [reach_xy $iterm] x y
  lassign [reach_xy $driver] driver_x driver_y
  set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
  if { $distance > $reach } {
    dict lappend far [$net getName] [list $iterm $x $y $distance]
  }
}
if { $checked == 0 } {
  error "clock_reach: no register clock pin found"
}

set reach_buffers 0
set reach_pins 0
dict for {net_name entries} $far {
  set net [$block findNet $net_name]
  # Greedy groups: each takes the far pins within the reach of its first one.
  while { [llength $entries] > 0 } {
    lassign [lindex $entries 0] first_iterm first_x first_y
    set group {}
    set rest {}
    foreach entry $entries {
      lassign $entry iterm x y
      if { abs($x - $first_x) + abs($y - $first_y) <= $reach } {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set entries $rest
    set name "clock_reach_buffer$reach_buffers"
    set buffer [odb::dbInst_create $block $reach_master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set sum_x 0
    set sum_y 0
    set far_most 0
    foreach entry $group {
      lassign $entry iterm x y distance
      $iterm disconnect
      $iterm connect $out
      incr sum_x $x
      incr sum_y $y
      set far_most [expr { max($far_most, $distance) }]
      incr reach_pins
    }
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    utl::info FLW 953 [format "clock_reach: %s on %s drives %d pins up to %.1f um from the net's driver" \
      $name $net_name [llength $group] [expr { $far_most / double([$block getDbUnitsPerMicron]) }]]
    incr reach_buffers
  }
}
utl::info FLW 954 [format "clock_reach: %d of %d register clock pins beyond %.0f um, %d clock buffers added" \
  $reach_pins $checked $::env(CRAS_CLOCK_REACH) $reach_buffers]
if { $reach_buffers > 0 } {
  estimate_parasitics -placement
}
# The arrivals read after this come from the timer's search, which an update
# brings back after the edits.
sta::worst_slack_cmd max
