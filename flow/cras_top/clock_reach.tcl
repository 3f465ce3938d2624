# CLOCK REACH
# The tree builder can leave a register far from the leaf buffer that drives
# it: in clean run 2 the axi_clk reset synchronizer, placed at the axi_rst_n
# pin, hung 67 to 133 um of wire from its leaf and read 84 to 115 ps of clock
# slew at typical against 60, while every other register lay within 62 um of
# its driver and read at most 60 ps. With those three buffered (top route 6),
# one gated leaf of the output FIFO, a BUFx12 with 12 registers at 42 to
# 57 um, read 58 to 62.2 ps at typical, and every register within 45 um read
# at most 54.3 ps. A register clock pin further than CRAS_CLOCK_REACH_INNER um
# (Manhattan) from its net's driver, or a port register on clk further than
# CRAS_CLOCK_REACH um, is given a clock buffer at the centre of the far pins
# of that net that lie within that reach of one another, driven from the same
# net. Port registers keep the longer reach because balance_clocks.tcl has
# just held them at the mean arrival, which a buffer would move by about
# 15 ps.
set block [ord::get_db_block]
set reach_master [[ord::get_db] findMaster $::env(CRAS_CLOCK_REACH_BUFFER)]
if { $reach_master eq "NULL" } {
  error "clock_reach: no master $::env(CRAS_CLOCK_REACH_BUFFER)"
}
set reach [expr { round($::env(CRAS_CLOCK_REACH) * [$block getDbUnitsPerMicron]) }]
set inner_reach [expr { round($::env(CRAS_CLOCK_REACH_INNER) * [$block getDbUnitsPerMicron]) }]
# The port registers on clk, as balance_clocks.tcl found them.
if { ![info exists clk_port_pins] || [llength $clk_port_pins] == 0 } {
  error "clock_reach: no port register list from balance_clocks.tcl"
}
set port_clock_pins {}
foreach pin $clk_port_pins {
  dict set port_clock_pins [get_full_name $pin] 1
}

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
  set limit [expr { [dict exists $port_clock_pins [get_full_name $pin]] ? $reach : $inner_reach }]
  if { $distance > $limit } {
    dict lappend far [$net getName] [list $iterm $x $y $distance $limit]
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
    lassign [lindex $entries 0] first_iterm first_x first_y first_distance first_limit
    set group {}
    set rest {}
    foreach entry $entries {
      lassign $entry iterm x y
      if { abs($x - $first_x) + abs($y - $first_y) <= $first_limit } {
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
utl::info FLW 954 [format "clock_reach: %d of %d register clock pins beyond %.0f um (port registers %.0f um), %d clock buffers added" \
  $reach_pins $checked $::env(CRAS_CLOCK_REACH_INNER) $::env(CRAS_CLOCK_REACH) $reach_buffers]
if { $reach_buffers > 0 } {
  estimate_parasitics -placement
}
# The arrivals read after this come from the timer's search, which an update
# brings back after the edits.
sta::worst_slack_cmd max
