# Stitches the top's chains after global placement. Chain c (0 to 15) runs
# from scan_in[c] eastwards along the spine through the six clock regions:
# its share of the head's core flops, its share of the first tile column's,
# one tile chain of that column, and so on to the east strip, then back to
# scan_out[c]. Chains 0 to 7 take the north tiles and the northern flops of
# each region, chains 8 to 15 the south. The axi_clk flops form chain 16
# alone, so no chain changes clock. SDFH has only QN, so the shifted data
# inverts at every flop.
#
# A lockup latch (DLLx1, open while its clock is low) follows every tile scan
# output and every link between top flops in different regions. It is
# clocked from the launching side's clock port and fixed beside the launching
# pin, so that the clock tree hangs it on the launching region's tree and the
# link keeps half the shift period of hold margin.

source $::env(CRAS_TOP_SCRIPTS)/geometry.tcl

namespace eval top_scan {
  variable block [ord::get_db_block]
  variable row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  variable band [expr {5 * $row_height}]
  variable latch_master [cras::master DLLx1_ASAP7_75t_L]
  variable latches 0
  variable chain_latches 0
  variable fixed_boxes {}

  # The clock port that reaches a pin, through buffers, inverters and clock gates.
  proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      if {$net == "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver == ""} {
        return ""
      }
      set input [$driver findITerm CLK]
      if {$input == "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input == "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }

  # The first stage of a reset synchronizer takes the raw reset pin on D.
  proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net == "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n axi_rst_n}} {
        return 1
      }
    }
    return 0
  }

  proc port_net {name} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm == "NULL"} {
      error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    return $net
  }

  proc output_net {iterm name} {
    variable block
    set net [$iterm getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block $name]
      $iterm connect $net
    }
    return $net
  }

  proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Orders flops from west to east in columns one band wide, alternately
  # northwards and southwards, so a region's share runs towards the next region.
  proc sweep {flops} {
    variable band
    set ordered {}
    foreach flop $flops {
      lassign $flop x y inst
      set column [expr {$x / $band}]
      lappend ordered [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    return [lmap flop [lsort -integer -index 0 $ordered] { lindex $flop 2 }]
  }

  # LEGAL SITES
  # Macros with their halos, tiles, taps and blockages, which the placer
  # never moves, and the latches already fixed.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo != "NULL"} {
      lappend fixed_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  proc free {x0 y0 x1 y1} {
    variable fixed_boxes
    foreach box $fixed_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
        return 0
      }
    }
    return 1
  }

  # The free site nearest a point inside a clock region, searched row by row
  # outwards.
  proc legal_site {x y region} {
    variable block
    variable latch_master
    set width [$latch_master getWidth]
    set height [$latch_master getHeight]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      lappend rows [list [expr {abs([$box yMin] + $height / 2 - $y)}] $row]
    }
    foreach entry [lrange [lsort -integer -index 0 $rows] 0 39] {
      set row [lindex $entry 1]
      set box [$row getBBox]
      set pitch [$row getSpacing]
      set nearest [expr {round(double($x - $width / 2 - [$box xMin]) / $pitch)}]
      for {set step 0} {$step < 400} {incr step} {
        set site [expr {$nearest + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
        set x0 [expr {[$box xMin] + $site * $pitch}]
        if {$site < 0 || $x0 + $width > [$box xMax]} {
          continue
        }
        if {[cras::clock_region [cras::um [expr {$x0 + $width / 2}]]] != $region} {
          continue
        }
        if {[free $x0 [$box yMin] [expr {$x0 + $width}] [expr {[$box yMin] + $height}]]} {
          return [list $x0 [$box yMin] [$row getOrient]]
        }
      }
    }
    error "scan_stitch: no free site in region $region near ([cras::um $x], [cras::um $y]) um"
  }

  # A lockup latch on the link that leaves net, clocked by the launching
  # side's clock port and fixed at the free site nearest the launching pin in
  # the launching pin's region.
  proc lockup {net clock position region chain} {
    variable block
    variable latch_master
    variable latches
    variable chain_latches
    variable fixed_boxes
    set name "scan_lockup_${chain}_$chain_latches"
    incr chain_latches
    incr latches
    set latch [odb::dbInst_create $block $latch_master $name]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [port_net $clock]
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output
    lassign [legal_site {*}$position $region] x y orientation
    $latch setPlacementStatus PLACED
    $latch setOrient $orientation
    $latch setLocation $x $y
    $latch setPlacementStatus FIRM
    lappend fixed_boxes [list $x $y [expr {$x + [$latch_master getWidth]}] [expr {$y + [$latch_master getHeight]}]]
    return $output
  }

  # Runs the elements of one chain from its scan_in port to its scan_out
  # port. An element is {flop region x y inst} or {tile region x y inst index}.
  proc stitch {chain elements clock} {
    variable block
    variable chain_latches 0
    set net [port_net "scan_in\[$chain\]"]
    set previous {port}
    set names {}
    foreach element $elements {
      lassign $element kind region x y inst index
      lassign $previous last_kind last_region last_x last_y
      if {$last_kind eq "flop" && $last_region != $region} {
        set net [lockup $net $clock [list $last_x $last_y] $last_region $chain]
        lappend names latch
      }
      if {$kind eq "flop"} {
        set input [$inst findITerm SI]
        set output [$inst findITerm QN]
        set label [$inst getName]
      } else {
        set input [$inst findITerm "scan_in\[$index\]"]
        set output [$inst findITerm "scan_out\[$index\]"]
        set label "[$inst getName]/scan_out\[$index\]"
      }
      if {[$input getNet] != "NULL"} {
        error "scan_stitch: [$inst getName]/[[$input getMTerm] getName] is already connected"
      }
      $input connect $net
      set net [output_net $output "[$inst getName]_scan[expr {$kind eq "tile" ? "_$index" : ""}]"]
      lappend names $label
      if {$kind eq "tile"} {
        set net [lockup $net $clock [centre [$output getBBox]] $region $chain]
        lappend names latch
      }
      set previous $element
    }

    # The written netlist joins a net to the port of its name, so a net that
    # kept the port's name now runs to a flop and is renamed.
    set port "scan_out\[$chain\]"
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old != "NULL"} {
      $bterm disconnect
      if {[$old getName] eq $port} {
        regsub -all {[^A-Za-z0-9]+} $port _ name
        $old rename "[string trimright $name _]_chain"
      }
    }
    $bterm connect $net
    return $names
  }

  # PREDICTED PLACEMENT
  # Global placement without the pins puts the output FIFO and the splitter's
  # copies regions away from where they end: in clean run 5, 2,935 of the
  # 7,991 flops changed region between this step and the final database. The
  # pins are therefore placed and the cells placed again with them before the
  # regions are read; the step after this one places the pins for good.
  if {![all_pins_placed]} {
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}[env_var_or_empty PLACE_PINS_ARGS]
    global_placement -density [place_density_with_lb_addon] \
      -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
      -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
  }

  # SCAN FLOPS BY DOMAIN AND REGION
  variable core {}
  variable axi {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] == "NULL"} {
      continue
    }
    if {[$inst getPlacementStatus] == "NONE"} {
      error "scan_stitch: [$inst getName] is not placed"
    }
    lassign [centre [$inst getBBox]] x y
    set flop [list flop [cras::clock_region [cras::um $x]] $x $y $inst]
    switch [clock_source [$inst findITerm CLK]] {
      clk { lappend core $flop }
      axi_clk { lappend axi $flop }
      default { error "scan_stitch: no clock port reaches [$inst getName]" }
    }
  }

  # TILE PINS
  # The RTL joins each tile's chains in pairs of ports; the joins and the
  # ports' links to the tiles are taken apart here and made again in the
  # order along the spine.
  variable tiles {}
  foreach inst [cras::instances_of cras_tile] {
    dict set tiles [cras::tile_index $inst] $inst
    for {set index 0} {$index < 8} {incr index} {
      set input [$inst findITerm "scan_in\[$index\]"]
      set net [$input getNet]
      if {$net == "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {![string match scan_in* [$bterm getName]]} {
          error "scan_stitch: [$inst getName]/scan_in\[$index\] is on port [$bterm getName]"
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "cras_tile"} {
          error "scan_stitch: [$inst getName]/scan_in\[$index\] is driven by [[$iterm getInst] getName], not a port or a tile"
        }
      }
      $input disconnect
    }
  }
  if {[dict size $tiles] != 8} {
    error "scan_stitch: [dict size $tiles] tiles, expected 8"
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net != "NULL"} {
      $bterm disconnect
      if {[$net getName] eq "scan_out\[$chain\]"} {
        $net rename "scan_out_${chain}_tile"
      }
    }
  }

  # CORE CHAINS
  # Each region's flops are cut into 16 shares by latitude, chain 0 the
  # northernmost. Every share holds the region's count / 16; the head's shares
  # take up the rounding, so that the top's flops split evenly over the chains.
  # Chain c takes tile chain (c + 2 * column) mod 8 in each column, so each
  # chain gets a longer tile chain as often as the others (the tile's longer
  # chains are its first ones).
  variable count [llength $core]
  variable regions [dict create]
  foreach flop $core {
    dict lappend regions [lindex $flop 1] $flop
  }
  variable quotas [dict create]
  variable offset 0
  for {set region 1} {$region <= 5} {incr region} {
    set flops [expr {[dict exists $regions $region] ? [dict get $regions $region] : {}}]
    set size [llength $flops]
    for {set chain 0} {$chain < 16} {incr chain} {
      set extra [expr {($chain - $offset) % 16 < $size % 16}]
      dict set quotas $region $chain [expr {$size / 16 + $extra}]
    }
    set offset [expr {($offset + $size % 16) % 16}]
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    set share [expr {$count / 16 + ($chain < $count % 16)}]
    for {set region 1} {$region <= 5} {incr region} {
      incr share -[dict get $quotas $region $chain]
    }
    if {$share < 0} {
      error "scan_stitch: the head has too few flops to balance chain $chain"
    }
    dict set quotas 0 $chain $share
  }
  variable segments [dict create]
  for {set region 0} {$region <= 5} {incr region} {
    set flops [expr {[dict exists $regions $region] ? [dict get $regions $region] : {}}]
    set flops [lsort -integer -decreasing -index 3 $flops]
    set first 0
    for {set chain 0} {$chain < 16} {incr chain} {
      set size [dict get $quotas $region $chain]
      set share [lrange $flops $first [expr {$first + $size - 1}]]
      incr first $size
      set order [sweep [lmap flop $share { lrange $flop 2 4 }]]
      dict set segments $region $chain [lmap inst $order {
        lassign [centre [$inst getBBox]] x y
        list flop $region $x $y $inst
      }]
    }
    if {$first != [llength $flops]} {
      error "scan_stitch: region $region has [llength $flops] flops, its shares [expr {$first}]"
    }
  }

  variable report [open $::env(RESULTS_DIR)/scan_chains.txt w]
  for {set chain 0} {$chain < 16} {incr chain} {
    set row [expr {$chain < 8 ? 0 : 4}]
    set elements [dict get $segments 0 $chain]
    for {set column 0} {$column < 4} {incr column} {
      set elements [concat $elements [dict get $segments [expr {$column + 1}] $chain]]
      set tile [dict get $tiles [expr {$row + $column}]]
      lassign [centre [$tile getBBox]] x y
      lappend elements [list tile [expr {$column + 1}] $x $y $tile [expr {($chain + 2 * $column) % 8}]]
    }
    set elements [concat $elements [dict get $segments 5 $chain]]
    # A synchronizer's first stage stays off the chain's end.
    lassign [lindex $elements end] kind
    if {$kind eq "flop" && [first_stage [lindex $elements end 4]]} {
      set elements [concat [lrange $elements 0 end-2] [list [lindex $elements end] [lindex $elements end-1]]]
    }
    puts $report "chain $chain: [join [stitch $chain $elements clk] { }]"
  }

  # AXI CHAIN
  # scan_out[16] is tied low in the RTL; the tie goes once the chain drives it.
  variable tied [[$block findBTerm "scan_out\[16\]"] getNet]
  variable elements [lmap inst [sweep [lmap flop $axi { lrange $flop 2 4 }]] {
    lassign [centre [$inst getBBox]] x y
    list flop [cras::clock_region [cras::um $x]] $x $y $inst
  }]
  if {[first_stage [lindex $elements end 4]]} {
    set elements [concat [lrange $elements 0 end-2] [list [lindex $elements end] [lindex $elements end-1]]]
  }
  puts $report "chain 16: [join [stitch 16 $elements axi_clk] { }]"
  if {$tied != "NULL" && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [llength [[$iterm getInst] getITerms]] <= 3} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tied
  }
  close $report

  # Nets that the RTL's joins left without a load or a driver.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  global_connect

  variable per_region [lmap region {0 1 2 3 4 5} {
    expr {[dict exists $regions $region] ? [llength [dict get $regions $region]] : 0}
  }]
  utl::info FLW 911 "scan_stitch: $count core flops in chains 0 to 15 (by region [join $per_region /]), [llength $axi] axi_clk flops in chain 16, $latches lockup latches"
}
