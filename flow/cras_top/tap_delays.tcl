# TAP DELAYS
# Each local tree ends at its own depth, and the taps nearer the pin start
# earlier. Every tap whose registers' mean arrival is early against the
# latest tap's gets delay buffers in front of its tap buffer, at the slow
# corner, until it is within CRAS_TAP_WINDOW.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tap_window $::env(CRAS_TAP_WINDOW)

proc tap_of_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[regexp {^clock_tap_(\w+)_net$} [$net getName] -> tap]} {
      return $tap
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc clock_pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

# Registers by tap, once: the pads do not change which tap a register hangs on.
set tap_pins [dict create]
foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "lib_pin_name == CLK"] {
  set tap [tap_of_register [sta::sta_to_db_pin $pin]]
  if {$tap ne ""} {
    dict lappend tap_pins $tap $pin
  }
}
if {[dict size $tap_pins] == 0} {
  error "tap_delays: no register hangs on a clock tap"
}

proc tap_means {tap_pins} {
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {tap pins} $tap_pins {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_pin_arrival $pin]}]
    }
    dict set means $tap [expr {$sum / [llength $pins]}]
  }
  return $means
}

# The target is the latest tap's mean before any pad. Taken again each round,
# it ratchets up with every pad that overshoots.
set pads 0
set target [tcl::mathfunc::max {*}[dict values [tap_means $tap_pins]]]
for {set round 0} {$round < 12} {incr round} {
  set means [tap_means $tap_pins]
  set changed 0
  dict for {tap mean} $means {
    set shortfall [expr {$target - $mean}]
    if {$shortfall <= $tap_window} {
      continue
    }
    # About 25 to 30 ps a pad at the slow corner in front of a tap buffer; the
    # rounds correct the estimate, so the count errs low.
    set count [expr {max(1, int(($shortfall - $tap_window / 2.0) / 30.0))}]
    set tap_buffer [$block findInst "clock_tap_$tap"]
    set tap_input [$tap_buffer findITerm A]
    lassign [$tap_buffer getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set upstream [$tap_input getNet]
      set name "clock_tap_${tap}_pad$pads"
      set pad [odb::dbInst_create $block $pad_master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      $tap_input disconnect
      [$pad findITerm A] connect $upstream
      [$pad findITerm Y] connect $net
      $tap_input connect $net
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      incr pads
    }
    incr changed
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}

set means [tap_means $tap_pins]
dict for {tap mean} $means {
  utl::info FLW 962 [format "tap_delays: tap %-8s %5d registers, mean arrival %.1f ps at slow" \
    $tap [llength [dict get $tap_pins $tap]] $mean]
}
utl::info FLW 963 [format "tap_delays: %d pads, tap means %.1f to %.1f ps at slow" $pads \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
