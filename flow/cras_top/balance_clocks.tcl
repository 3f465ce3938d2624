# TILE CLOCK PINS
# The tree builder starts the tiles' clock pins early, but not by the same
# amount: after it, the pins spread over about 120 ps and most sit earlier
# than the registers' mean arrival less the tile's insertion delay. Each pin
# that is early gets clock buffers in front of it, one at a time, until it is
# within CRAS_TILE_CLOCK_WINDOW of that target at the slow corner.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set window $::env(CRAS_TILE_CLOCK_WINDOW)

# Arrivals are read from the timer's search, which each call brings up to date.
proc late_arrival { pin } {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

set target [expr { [mean_clock_arrival clk slow] - $::env(CRAS_TILE_INSERTION_PS) }]
set added 0
for { set round 0 } { $round < 12 } { incr round } {
  set early_pins 0
  foreach cell [get_cells -filter "ref_name == cras_tile"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    if { [late_arrival $pin] > $target - $window } {
      continue
    }
    incr early_pins
    set tile [sta::sta_to_db_inst $cell]
    set iterm [$tile findITerm clk]
    set net [$iterm getNet]
    set name "[string map {. _ [ _ ] _ \\ {}} [$tile getName]]_clock_delay$round"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr added
  }
  if { $early_pins == 0 } {
    break
  }
  estimate_parasitics -placement
}
set arrivals [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == cras_tile"] -filter "lib_pin_name == clk"] { late_arrival $pin }]
utl::info FLW 948 [format "balance_clocks: %d clock buffers, tile clock pins at %.1f to %.1f ps for a target of %.1f ps at slow" \
  $added [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

# AXI CLOCK
# axi_clk comes from the same source as clk and is timed with it as one
# domain, but the tree builder gives its few registers a tree of their own
# that is about 600 ps shorter. A chain of buffers at its port delays the whole
# tree until its registers' mean arrival is within the window below clk's.
set axi_target [mean_clock_arrival clk slow]
set axi_port_net [[$block findBTerm axi_clk] getNet]
set chain 0
for { set round 0 } { $round < 8 } { incr round } {
  sta::worst_slack_cmd max
  set shortfall [expr { $axi_target - [mean_clock_arrival axi_clk slow] }]
  if { $shortfall <= $window } {
    break
  }
  # About 25 ps a buffer at the slow corner; the rounds correct the estimate.
  set count [expr { max(1, int(($shortfall - $window / 2.0) / 25.0)) }]
  for { set i 0 } { $i < $count } { incr i } {
    set name "axi_clk_delay$chain"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    foreach iterm [$axi_port_net getITerms] {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $axi_port_net
    [$buffer findITerm Y] connect $out
    set pin [lindex [[$block findBTerm axi_clk] getBPins] 0]
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr chain
  }
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
utl::info FLW 949 [format "balance_clocks: %d buffers on axi_clk, its registers' mean arrival %.1f ps against %.1f ps for clk at slow" \
  $chain [mean_clock_arrival axi_clk slow] $axi_target]

# MIDPOINT ARRIVALS
# Port budgets and the port-register skew count from the registers' mean
# arrival, each register's arrival taken midway between its early and late
# latency (the sign-off's SDC helper). The passes below compare a register's
# midpoint at the slow corner with that mean; a late arrival alone reads about
# 5% of the insertion (35 ps) later than the midpoint.
proc mid_arrival { pin } {
  sta::worst_slack_cmd max
  set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  return [sta::time_sta_ui [dict get $corners slow]]
}

# The first clock gate or other non-buffer cell up the tree from a net.
proc tree_source { net } {
  set driver [net_driver $net]
  while { $driver ne "" && [string match BUF* [[$driver getMaster] getName]] } {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# PORT REGISTERS
# Port budgets count from the registers' mean arrival, and the sign-off holds
# every register on a port path within 50 ps of it. Besides the pixel and
# segment ports these are the heads and tails of the 17 scan chains, which
# the stitch picks by location anywhere in the tree: the release run's two
# misses (u_bcast's bc_ya[6] and bc_yb[1], 50 and 54 ps late at SS) were chain
# ends behind a clock gate. Here each port register is compared, by its
# midpoint at the slow corner, with the mean and CRAS_PORT_WINDOW:
# - an early one gets a clock buffer of its own on the net it hangs from;
# - a late one behind a clock gate takes that gate's clock one level up the
#   tree, from the net in front of the gate's leaf buffer, if that net keeps
#   at most CRAS_GATE_UPPER_LOADS loads and the gate's enable keeps
#   CRAS_GATE_ENABLE_MARGIN of setup slack. Moving every late gate, 133 of
#   them, overloaded the delay buffers' nets (17 and 26 loads) and put the
#   divider's registers 190 ps late at global route (run record Top clock
#   tree 6);
# - a late one that is not behind a gate is reported.
# The pixel ports' flops, which capture pix_ready or launch pix_data, are
# among them. Until the release run a late one of those was hung one level up
# the tree; compared by its late arrival against the mean of midpoints, that
# left them 51 ps early at sign-off, with 94 ps of clock slew at TT.
set port_window $::env(CRAS_PORT_WINDOW)
set gate_margin $::env(CRAS_GATE_ENABLE_MARGIN)
set upper_limit $::env(CRAS_GATE_UPPER_LOADS)
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if { [get_full_name $port] ni {clk axi_clk rst_n axi_rst_n} } {
    lappend data_inputs $port
  }
}
set port_pins {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -scenes slow \
  -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if { ![$pin is_top_level_port] } {
    lappend port_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
  }
}
foreach path [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max -scenes slow \
  -group_path_count 100000 -endpoint_path_count 100000] {
  set pin [get_property $path startpoint]
  if { ![$pin is_top_level_port] } {
    lappend port_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
  }
}
# Registers on clk only; axi_clk's are balanced as a whole above.
set clk_port_pins {}
foreach pin [lsort -unique $port_pins] {
  if { $pin eq "" } {
    continue
  }
  if { [dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] } {
    lappend clk_port_pins $pin
  }
}
if { [llength $clk_port_pins] == 0 } {
  error "balance_clocks: no port register on clk"
}
# Nets of the ungated tree: nets driven by a clock buffer with no clock gate
# above it, on clk. A late port register that is not behind a gate moves to
# the nearest of them within 100 um whose driver's output arrives up to the
# window before the mean, and joins it as one more load. Around the drain's
# east_data registers only such nets in front of gates qualified (run record
# Top clock tree 6).
proc ungated_nets { } {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    set source [tree_source $net]
    if { $source ne "" && [[$source getMaster] findMTerm GCLK] ne "NULL" } {
      continue
    }
    set output [sta::find_pin "[$inst getName]/Y"]
    sta::worst_slack_cmd max
    if { ![dict exists [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise] clk] } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend nets [list $net [mid_arrival $output] $x $y [llength [$net getITerms]]]
  }
  return $nets
}

set port_buffers 0
set port_gates 0
set port_moved 0
set port_raised 0
set port_held {}
set leaves {}
for { set round 0 } { $round < 4 } { incr round } {
  set port_mean [mean_clock_arrival clk slow]
  set early [dict create]
  set gates [dict create]
  set moves {}
  set raises {}
  set port_held {}
  foreach pin $clk_port_pins {
    set arrival [mid_arrival $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set excess [expr { $arrival - $port_mean }]
    if { $excess < -$port_window } {
      dict lappend early [[$iterm getNet] getName] $iterm
      continue
    }
    if { $excess <= $port_window } {
      continue
    }
    set source [tree_source [$iterm getNet]]
    if { $source eq "" || [[$source getMaster] findMTerm GCLK] eq "NULL" } {
      # Not behind a gate: the nearest ungated leaf net near the mean.
      if { [llength $leaves] == 0 } {
        set leaves [ungated_nets]
      }
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance 100000
      foreach leaf $leaves {
        lassign $leaf net arrival leaf_x leaf_y loads
        if { $arrival < $port_mean - $port_window || $arrival > $port_mean || $loads > 24 || $net eq [$iterm getNet] } {
          continue
        }
        set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
        if { $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
      if { $best eq "" } {
        lappend port_held [format "%s %+.1f ps (no ungated clock net within 100 um)" [get_full_name $pin] $excess]
      } else {
        lappend moves [list $iterm $best]
      }
      continue
    }
    # Behind a gate: one level up inside the gate's own tree if the leaf's
    # input net is still below the gate and light; else the gate itself.
    set leaf [net_driver [$iterm getNet]]
    if { $leaf ne "" && [string match BUF* [[$leaf getMaster] getName]] } {
      set upper_net [[$leaf findITerm A] getNet]
      set upper_driver [net_driver $upper_net]
      if { $upper_driver ne "" && [llength [$upper_net getITerms]] < $upper_limit \
        && ([string match BUF* [[$upper_driver getMaster] getName]] || $upper_driver eq $source) } {
        lappend raises [list $iterm $upper_net]
        continue
      }
    }
    set gate_leaf [net_driver [[$source findITerm CLK] getNet]]
    if { $gate_leaf eq "" || ![string match BUF* [[$gate_leaf getMaster] getName]] } {
      lappend port_held [format "%s %+.1f ps (gate not on a buffer)" [get_full_name $pin] $excess]
      continue
    }
    set upper_net [[$gate_leaf findITerm A] getNet]
    set enable [sta::find_pin "[$source getName]/ENA"]
    set gain [expr { [mid_arrival [sta::find_pin "[$source getName]/CLK"]] - [mid_arrival [sta::find_pin "[$gate_leaf getName]/A"]] }]
    if { [llength [$upper_net getITerms]] >= $upper_limit } {
      lappend port_held [format "%s %+.1f ps (net above its gate has %d loads)" [get_full_name $pin] $excess \
        [expr { [llength [$upper_net getITerms]] - 1 }]]
    } elseif { [get_property $enable slack_max] - $gain < $gate_margin } {
      lappend port_held [format "%s %+.1f ps (gate enable slack)" [get_full_name $pin] $excess]
    } else {
      dict set gates [$source getName] $source
    }
  }
  set changed 0
  dict for {net_name iterms} $early {
    set name "port_clock_delay$port_buffers"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $out
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $out
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]
    $buffer setPlacementStatus PLACED
    incr port_buffers
    incr changed
  }
  foreach move [concat $moves $raises] {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
    incr changed
  }
  incr port_moved [llength $moves]
  incr port_raised [llength $raises]
  dict for {gate_name gate_inst} $gates {
    set clock_iterm [$gate_inst findITerm CLK]
    set leaf_net [$clock_iterm getNet]
    set leaf [net_driver $leaf_net]
    set upper_net [[$leaf findITerm A] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $upper_net
    if { [llength [$leaf_net getITerms]] == 1 } {
      [$leaf findITerm A] disconnect
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
    }
    incr port_gates
    incr changed
  }
  if { $changed == 0 } {
    break
  }
  estimate_parasitics -placement
}
set port_arrivals [lmap pin $clk_port_pins { mid_arrival $pin }]
utl::info FLW 950 [format "balance_clocks: %d port registers on clk, %d clock buffers added, %d moved to an ungated leaf, %d raised inside their gate's tree, %d clock gates lifted, midpoints %.1f to %.1f ps against a mean of %.1f ps at slow" \
  [llength $clk_port_pins] $port_buffers $port_moved $port_raised $port_gates [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] \
  [mean_clock_arrival clk slow]]
foreach line $port_held {
  utl::info FLW 951 "balance_clocks: late port register left: $line"
}
