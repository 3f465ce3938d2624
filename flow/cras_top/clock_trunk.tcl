# CLOCK TRUNK
# A chain of repeaters runs from the clk pin along the spine's centre line,
# with a tap at the head, at each tile column's centre and at the east strip.
# Every sink of clk moves to the tap of its region, and the tree builder then
# builds one local tree a tap. tap_delays.tcl pads the early taps after it.
source $::env(CRAS_TOP_SCRIPTS)/geometry.tcl

set block [ord::get_db_block]
set repeater [cras::master BUFx12_ASAP7_75t_L]
set spacing $::env(CRAS_TRUNK_SPACING)
lassign [cras::core] core_x0 core_y0 core_x1 core_y1
lassign [cras::master_size cras_tile] tile_width
set channel [cras::setting CRAS_TILE_CHANNEL]
set spine_y [cras::spine_centre_y]

# TAPS
set tap_names {head column0 column1 column2 column3 east}
set tap_x [list [expr {$core_x0 + [cras::head_width] / 2.0}]]
for {set column 0} {$column < 4} {incr column} {
  lappend tap_x [expr {[cras::tile_origin_x $column] + $tile_width / 2.0}]
}
lappend tap_x [expr {[cras::tile_origin_x 3] + $tile_width + ($core_x1 - [cras::tile_origin_x 3] - $tile_width) / 2.0}]

# A sink belongs to the region between the channels' centres.
set region_edges {}
for {set column 0} {$column < 4} {incr column} {
  lappend region_edges [expr {[cras::tile_origin_x $column] - $channel / 2.0}]
}
lappend region_edges [expr {[cras::tile_origin_x 3] + $tile_width + $channel / 2.0}]

proc region_of {x edges} {
  set region 0
  foreach edge $edges {
    if {$x >= $edge} {
      incr region
    }
  }
  return $region
}

# REPEATER POSITIONS
# Repeaters go at most CRAS_TRUNK_SPACING apart, and one sits at every tap.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_x [cras::um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set positions {}
set previous $pin_x
foreach x $tap_x {
  set steps [expr {max(1, int(ceil(($x - $previous) / $spacing)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend positions [expr {$previous + ($x - $previous) * $step / $steps}]
  }
  set previous $x
}

# SINKS BY REGION
set clock_net [[$block findBTerm clk] getNet]
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set x [cras::um [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict lappend sinks [region_of $x $region_edges] $iterm
}

# CHAIN AND TAPS
proc place_at {inst x y} {
  $inst setLocation [cras::dbu $x] [cras::dbu $y]
  $inst setPlacementStatus PLACED
}

set input $clock_net
set index 0
set tap 0
foreach x $positions {
  set buffer [odb::dbInst_create $block $repeater "clock_trunk$index"]
  set output [odb::dbNet_create $block "clock_trunk${index}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_at $buffer $x $spine_y
  if {$tap < [llength $tap_x] && abs($x - [lindex $tap_x $tap]) < 0.01} {
    set name "clock_tap_[lindex $tap_names $tap]"
    set tap_buffer [odb::dbInst_create $block $repeater $name]
    set tap_net [odb::dbNet_create $block "${name}_net"]
    $tap_net setSigType CLOCK
    [$tap_buffer findITerm A] connect $output
    [$tap_buffer findITerm Y] connect $tap_net
    place_at $tap_buffer $x [expr {$spine_y + 1.0}]
    set count 0
    if {[dict exists $sinks $tap]} {
      foreach iterm [dict get $sinks $tap] {
        $iterm disconnect
        $iterm connect $tap_net
        incr count
      }
    }
    utl::info FLW 960 [format "clock_trunk: tap %s at x %.1f um, %d sinks" [lindex $tap_names $tap] $x $count]
    incr tap
  }
  set input $output
  incr index
}
if {$tap != [llength $tap_x]} {
  error "clock_trunk: $tap of [llength $tap_x] taps placed"
}
utl::info FLW 961 "clock_trunk: [llength $positions] repeaters from x [format %.1f $pin_x] um, at most $spacing um apart"
