# CLOCK PADS AND TRIM
# The structure is matched by construction, but the regions' local trees and
# the tiles' own insertion end at different times. At the slow corner, with
# placement parasitics and midpoints of early and late arrival as the port
# budgets use them, every region and every tile is padded up to the latest of
# them, and each leaf driver is then sized towards that target.
source /opt/signoff/sdc.tcl
namespace eval clock_pads {
  variable block [ord::get_db_block]
}
set window $::env(CRAS_CLOCK_WINDOW)
set tile_insertion [expr {$::env(CRAS_TILE_INSERTION_PS) + $::env(CRAS_TILE_CONTEXT_PS)}]

set region_names {head column0 column1 column2 column3 east axi}

proc clock_pads::update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc clock_pads::arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners slow]} {
      return [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  error "clock_pads: no arrival at the slow corner on [get_full_name $pin]"
}

proc clock_pads::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc clock_pads::loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc clock_pads::output {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# Leaf drivers of a region: its leaf buffers and the gate copies on its gate
# level's nets.
proc clock_pads::leaf_drivers {name} {
  set drivers [get_cells -quiet clock_leaf_${name}_*]
  foreach net [get_nets -quiet clock_gates_${name}_*_net] {
    foreach pin [loads $net] {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} {
        lappend drivers $cell
      }
    }
  }
  return $drivers
}

# Register, latch and SRAM clock pins below a clock cell.
proc clock_pads::sinks_below {cell} {
  set found {}
  foreach pin [loads [get_nets -of_objects [output $cell]]] {
    set load [get_cells -of_objects $pin]
    if {[string match {[BI][UC][FG]*} [get_property $load ref_name]]} {
      set found [concat $found [sinks_below $load]]
    } else {
      lappend found $pin
    }
  }
  return $found
}

proc clock_pads::sink_mean {cell} {
  return [mean [lmap pin [sinks_below $cell] { arrival $pin }]]
}

# A chain of pads between a net and some of its loads, placed beside them.
proc clock_pads::pad {name master driver_net load_iterms} {
  variable block
  set x 0
  set y 0
  foreach iterm $load_iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $load_iterms]
  set inst [odb::dbInst_create $block [cras::master $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_pads::db_input {cell} {
  set inst [sta::sta_to_db_inst $cell]
  foreach name {A CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock_pads: no clock input on [$inst getName]"
}

# REGION AND TILE ENDS
# A region ends at its registers' mean arrival, a tile at its clock pin's
# arrival plus its insertion in context.
proc clock_pads::region_end {name} {
  set values {}
  foreach cell [get_cells clock_level_${name}_*] {
    set values [concat $values [lmap pin [sinks_below $cell] { arrival $pin }]]
  }
  return [mean $values]
}

proc clock_pads::tile_pin {index} {
  return [get_pins -of_objects [get_cells -filter "ref_name == cras_tile"] -filter "full_name =~ g_tile?${index}?.u_tile/clk"]
}

proc clock_pads::ends {regions insertion} {
  set ends {}
  foreach name $regions {
    dict set ends $name [region_end $name]
  }
  for {set index 0} {$index < 8} {incr index} {
    dict set ends tile$index [expr {[arrival [tile_pin $index]] + $insertion}]
  }
  return $ends
}

proc clock_pads::listing {ends} {
  return [join [lmap {key value} $ends { format "%s %.1f" $key $value }] ", "]
}

clock_pads::update
set ends [clock_pads::ends $region_names $tile_insertion]
set target [tcl::mathfunc::max {*}[dict values $ends]]
utl::info FLW 973 [format "clock_pads: target %.1f ps at slow, ends before padding %s" $target [clock_pads::listing $ends]]

# PADS
# Every region's top level takes a buffer of the level's size from the tap, so
# that every column's tap drives the same loads: two tile clock pins and one
# buffer. Pads then go in front of that buffer, beside the tap, one round at a
# time, until the region is within the window of the latest tile; the tiles
# take none.
set pad_count 0
set first_pads [dict create]
for {set round 0} {$round < 12} {incr round} {
  set added 0
  dict for {key end} $ends {
    if {[string match tile* $key] || $round > 0 && $end >= $target - $::env(CRAS_PAD_WINDOW)} {
      continue
    }
    if {$round == 0} {
      set loads [lmap cell [get_cells clock_level_${key}_*] { clock_pads::db_input $cell }]
      set master $::env(CRAS_LEVEL_BUFFER)
    } else {
      set loads [list [[dict get $first_pads $key] findITerm A]]
      set master $::env(CRAS_PAD_BUFFER)
    }
    set driver_net [[lindex $loads 0] getNet]
    set inst [clock_pads::pad clock_pad_${key}_$round $master $driver_net $loads]
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $inst setLocation {*}[[$iterm getInst] getLocation]
      }
    }
    dict set first_pads $key $inst
    incr added
  }
  if {$added == 0} {
    break
  }
  incr pad_count $added
  clock_pads::update
  set ends [clock_pads::ends $region_names $tile_insertion]
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[lmap {key end} $ends { expr {[string match tile* $key] ? $end : [continue]} }]]
  }
}
utl::info FLW 974 [format "clock_pads: %d pads, target %.1f ps, ends %s" $pad_count $target [clock_pads::listing $ends]]

# LEVEL TRIM
# From the top level down, a buffer or gate copy whose registers' mean is
# late takes the next larger size of its kind and an early one the next
# smaller, for a few rounds a level. One that is early at its smallest size
# takes a pad in front.
set ladders [list $::env(CRAS_LEAF_SIZES) $::env(CRAS_GATE_SIZES)]
foreach level {clock_level clock_gates leaf} {
  for {set round 0} {$round < $::env(CRAS_TRIM_ROUNDS)} {incr round} {
    set cells {}
    if {$level eq "leaf"} {
      foreach name $region_names {
        set cells [concat $cells [clock_pads::leaf_drivers $name]]
      }
    } else {
      foreach name $region_names {
        set cells [concat $cells [get_cells ${level}_${name}_*]]
      }
    }
    set changed 0
    set deviations {}
    foreach cell $cells {
      if {[llength [clock_pads::sinks_below $cell]] == 0} {
        continue
      }
      set deviation [expr {[clock_pads::sink_mean $cell] - $target}]
      lappend deviations $deviation
      if {abs($deviation) <= $window} {
        continue
      }
      set master [get_property $cell ref_name]
      set smallest [expr {[lsearch -exact [lmap ladder $ladders { lindex $ladder 0 }] $master] >= 0}]
      if {$deviation < -2 * $::env(CRAS_PAD_WINDOW) || $deviation < -$::env(CRAS_PAD_WINDOW) && $smallest} {
        set input [clock_pads::db_input $cell]
        clock_pads::pad clock_pad_[string map {. _ [ _ ] _ \\ {}} [get_full_name $cell]]_$round \
          $::env(CRAS_PAD_BUFFER) [$input getNet] [list $input]
        incr changed
        continue
      }
      foreach ladder $ladders {
        set position [lsearch -exact $ladder $master]
        set step [expr {abs($deviation) > 4 * $window ? 2 : 1}]
        set next [expr {$deviation > 0 ? min($position + $step, [llength $ladder] - 1) : max($position - $step, 0)}]
        if {$next == $position} {
          continue
        }
        if {$position >= 0} {
          [sta::sta_to_db_inst $cell] swapMaster [cras::master [lindex $ladder $next]]
          incr changed
        }
      }
    }
    utl::info FLW 975 [format "clock_pads: %s round %d, means %.1f to %.1f ps from the target, %d resized" \
      $level $round [tcl::mathfunc::min {*}$deviations] [tcl::mathfunc::max {*}$deviations] $changed]
    if {$changed == 0} {
      break
    }
    clock_pads::update
  }
}
set ends [clock_pads::ends $region_names $tile_insertion]
utl::info FLW 976 [format "clock_pads: ends after trim %s" [clock_pads::listing $ends]]

# FLAGS BESIDE THEIR GATES
# The flag flops take their clock from a gate copy's clock input net
# (early_flags.tcl), so that the stall loop starts where it ends. The trim
# above gives an early gate copy a pad in front of its clock input; once every
# gate copy on a flag's net has one, the flag runs ahead of the gates by the
# pads' delay (cras_top route 14: both flags on one head net, 49.6 ps before
# the registers' mean at SS, with no gate left beside them). Such a flag moves
# to the clock input net of the nearest gate copy reached from its net through
# pads.
proc clock_pads::gate_inputs_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    } elseif {[string match clock_pad_* [$inst getName]]} {
      set found [concat $found [gate_inputs_below [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

set flag_moves 0
foreach pattern $::env(CRAS_EARLY_FLAGS) {
  foreach inst [$clock_pads::block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set beside 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
        && [[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
        set beside 1
      }
    }
    if {$beside} {
      continue
    }
    set gates [clock_pads::gate_inputs_below $net]
    if {![llength $gates]} {
      error "clock_pads: flag flop [$inst getName] has no clock gate on or below its clock net [$net getName]"
    }
    lassign [$inst getLocation] x y
    set nearest ""
    set nearest_distance -1
    foreach gate $gates {
      lassign [[$gate getInst] getLocation] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $gate
        set nearest_distance $distance
      }
    }
    $clock disconnect
    $clock connect [$nearest getNet]
    utl::info FLW 989 "clock_pads: flag flop [$inst getName] moved from [$net getName] to [[$nearest getNet] getName] beside [[$nearest getInst] getName]"
    incr flag_moves
  }
}
utl::info FLW 990 "clock_pads: $flag_moves flag flops moved behind their gates' pads"
