# Clock region of every cell with a clock pin, for the region skew of the
# top's shift simulation. A region is a band of the core by x, which is where
# each of clk's local trees serves (specification, Clock tree). axi_clk has
# one local tree for all its registers, from its tap in the head
# (specification, Scan links), so every cell whose clock comes from axi_clk
# takes the region of that tap instead of its own place.
read_db $::env(TOP_ODB)
source flow/cras_top/geometry.tcl
set block [ord::get_db_block]

proc region_at {inst} {
  set box [$inst getBBox]
  return [cras::clock_region [cras::um [expr {([$box xMin] + [$box xMax]) / 2}]]]
}

# The clock port that a clock net comes from, through buffers, inverters,
# pads and clock gates, or "" where the trace ends elsewhere.
array set ::root_of {}
proc clock_root {net} {
  set seen {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists ::root_of($name)]} {
      set root $::root_of($name)
      break
    }
    lappend seen $name
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$driver getMaster] getName]]} {
      set root ""
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      set root ""
      break
    }
    set net [$input getNet]
    set root ""
  }
  foreach name $seen {
    set ::root_of($name) $root
  }
  return $root
}

set axi_tap [$block findInst axi_clock_tap_head]
if {$axi_tap eq "NULL"} {
  error "scan_shift_regions: no axi_clock_tap_head in $::env(TOP_ODB)"
}
set axi_region [region_at $axi_tap]

set out [open $::env(REGIONS_FILE) w]
set count 0
set axi_count 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock == "NULL"} {
    set clock [$inst findITerm clk]
  }
  if {$clock == "NULL"} {
    continue
  }
  if {[$inst getPlacementStatus] == "NONE"} {
    error "scan_shift_regions: [$inst getName] is not placed"
  }
  set region [region_at $inst]
  if {[$clock getNet] ne "NULL" && [clock_root [$clock getNet]] eq "axi_clk"} {
    set region $axi_region
    incr axi_count
  }
  puts $out "[$inst getName] $region"
  incr count
}
close $out
if {$axi_count == 0} {
  error "scan_shift_regions: no cell traced to axi_clk"
}
puts "scan_shift_regions: $count cells, $axi_count of them on axi_clk in the region of its tap ($axi_region)"
