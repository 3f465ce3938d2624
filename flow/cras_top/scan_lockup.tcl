# Lockup latches after detailed placement. The chains are stitched and most
# latches fixed after the first global placement (scan_stitch.tcl), but the
# placement that follows still moves flops across region boundaries: in the
# first run with the stitched latches, 101 of about 8,000 links crossed a
# boundary without a latch after global placement. Each chain is walked
# again here with the final regions. A link that now crosses gets a latch
# before its capturing pin, and a latch that no longer lies in its launching
# element's region is moved there, each fixed at a free site so that the
# legal placement stays as it is.

source $::env(CRAS_TOP_SCRIPTS)/geometry.tcl

namespace eval top_lockup {
  variable block [ord::get_db_block]
  variable latch_master [cras::master DLLx1_ASAP7_75t_L]
  variable added 0

  proc region {iterm} {
    set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    return [cras::clock_region [cras::um [expr {([$box xMin] + [$box xMax]) / 2}]]]
  }

  # The chain elements that a net feeds, through the repair's buffers and
  # inverters: {flop|latch|tile input output} or {port name}.
  proc elements {net depth} {
    set found {}
    set repeaters {}
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $iterm [$inst findITerm QN]]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $iterm [$inst findITerm Q]]
      } elseif {$master eq "cras_tile" && [string match scan_in* $pin]} {
        lappend found [list tile $iterm [$inst findITerm [string map {scan_in scan_out} $pin]]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend repeaters $inst
      }
    }
    if {![llength $found] && $depth < 32} {
      foreach inst $repeaters {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set found [concat $found [elements [$output getNet] [expr {$depth + 1}]]]
          }
        }
      }
    }
    return $found
  }

  proc next_element {net} {
    set found [elements $net 0]
    if {[llength $found] != 1} {
      error "scan_lockup: net [$net getName] feeds [llength $found] chain elements"
    }
    return [lindex $found 0]
  }

  # FREE SITES
  # The placed cells, macros with their halos and the tiles, by row, as
  # intervals in x.
  proc occupancy {} {
    variable block
    variable taken
    variable rows
    set rows {}
    set taken [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
      dict set taken [$box yMin] {}
    }
    set rows [lsort -integer -index 0 $rows]
    set origin [lindex $rows 0 0]
    set height [expr {[lindex $rows 0 1] - $origin}]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$inst getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set halo [$inst getHalo]
      if {$halo != "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
      }
      set row_y [expr {$origin + (($y0 - $origin) / $height) * $height}]
      for {} {$row_y < $y1} {incr row_y $height} {
        if {[dict exists $taken $row_y]} {
          dict lappend taken $row_y [list $x0 $x1]
        }
      }
    }
  }

  proc region_span {region} {
    lassign [cras::master_size cras_tile] width
    lassign [cras::core] core_x0 core_y0 core_x1
    set half_channel [expr {[cras::setting CRAS_TILE_CHANNEL] / 2.0}]
    set bounds [list $core_x0]
    for {set column 0} {$column < 4} {incr column} {
      lappend bounds [expr {[cras::tile_origin_x $column] - $half_channel}]
    }
    lappend bounds [expr {[cras::tile_origin_x 3] + $width + $half_channel}] $core_x1
    return [list [cras::dbu [lindex $bounds $region]] [cras::dbu [lindex $bounds [expr {$region + 1}]]]]
  }

  # Fixes a latch at the free site nearest the launching pin whose centre
  # lies in the launching region.
  proc place_beside {inst launch region} {
    variable latch_master
    variable taken
    variable rows
    set width [$latch_master getWidth]
    lassign [region_span $region] low high
    set box [$launch getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_cost 0
    foreach row $rows {
      lassign $row row_y0 row_y1 row_x0 row_x1 pitch orientation
      set dy [expr {abs(($row_y0 + $row_y1) / 2 - $y)}]
      if {$best ne "" && $dy >= $best_cost} {
        continue
      }
      set intervals [lsort -integer -index 0 [dict get $taken $row_y0]]
      set start $row_x0
      foreach interval [concat $intervals [list [list $row_x1 $row_x1]]] {
        lassign $interval used_x0 used_x1
        # Sites of the gap from start to used_x0 whose centre is in the region
        set first [expr {$row_x0 + (($start - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
        set first [expr {max($first, $row_x0 + (($low - $width / 2 - $row_x0 + $pitch - 1) / $pitch) * $pitch)}]
        set last [expr {min($used_x0, $high + $width / 2) - $width}]
        if {$first <= $last} {
          set site [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $pitch) * $pitch}]
          set site [expr {min(max($site, $first), $row_x0 + (($last - $row_x0) / $pitch) * $pitch)}]
          if {$site >= $first && $site + $width <= min($used_x0, $row_x1)} {
            set cost [expr {abs($site + $width / 2 - $x) + $dy}]
            if {$best eq "" || $cost < $best_cost} {
              set best [list $site $row_y0 $orientation]
              set best_cost $cost
            }
          }
        }
        set start [expr {max($start, $used_x1)}]
      }
    }
    if {$best eq ""} {
      error "scan_lockup: no free site for [$inst getName] in region $region"
    }
    lassign $best site row_y orientation
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    $inst setLocation $site $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $site [expr {$site + $width}]]
  }

  # Walks every chain and returns the links that cross without a latch and
  # the latches outside their launching region, mending both when asked to.
  proc walk {mend} {
    variable block
    variable latch_master
    variable added
    set bare 0
    set misplaced 0
    for {set chain 0} {$chain < 17} {incr chain} {
      set clock [expr {$chain == 16 ? "axi_clk" : "clk"}]
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set launch ""
      set latched 0
      for {set step 0} {1} {incr step} {
        if {$step > 100000} {
          error "scan_lockup: chain $chain does not end"
        }
        lassign [next_element $net] kind input output
        if {$kind eq "port"} {
          break
        }
        if {$kind eq "latch"} {
          if {$launch ne "" && [region $input] != [region $launch]} {
            incr misplaced
            if {$mend} {
              place_beside [$input getInst] $launch [region $launch]
            }
          }
          set latched 1
        } else {
          if {$launch ne "" && !$latched && [region $input] != [region $launch]} {
            incr bare
            if {$mend} {
              set name "scan_lockup_${chain}_placed_$added"
              incr added
              set latch [odb::dbInst_create $block $latch_master $name]
              set link [$input getNet]
              $input disconnect
              [$latch findITerm D] connect $link
              [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
              set latch_output [odb::dbNet_create $block "${name}_q"]
              [$latch findITerm Q] connect $latch_output
              $input connect $latch_output
              place_beside $latch $launch [region $launch]
            }
          }
          set launch $output
          set latched 0
        }
        set net [$output getNet]
      }
    }
    return [list $bare $misplaced]
  }

  occupancy
  lassign [walk 1] bare misplaced
  utl::info FLW 912 "scan_lockup: $bare links crossed a region boundary without a latch, $misplaced latches lay outside their launching region"
  global_connect
  lassign [walk 0] bare misplaced
  if {$bare + $misplaced > 0} {
    error "scan_lockup: $bare bare crossings and $misplaced misplaced latches left"
  }
  if {[catch {check_placement -verbose} violations] || ([string is integer -strict $violations] && $violations > 0)} {
    error "scan_lockup: check_placement: $violations"
  }

  # The latches stay where they are from here on, so that the clock tree
  # serves each from its launching region.
  foreach inst [$block getInsts] {
    if {[string match scan_lockup* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  utl::info FLW 913 "scan_lockup: $added latches added, every link between regions latched on its launching side"
}
