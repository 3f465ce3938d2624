namespace eval cras {}

# UNITS
proc cras::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc cras::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc cras::snap {value pitch {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc cras::snap_down {value pitch {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# MASTERS
proc cras::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "cras: no master $name is loaded"
  }
  return $master
}

proc cras::master_size {name} {
  set master [cras::master $name]
  return [list [cras::um [$master getWidth]] [cras::um [$master getHeight]]]
}

proc cras::site {} {
  if {![info exists ::env(PLACE_SITE)]} {
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    return [list [cras::um [$site getWidth]] [cras::um [$site getHeight]]]
  }
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return [list [cras::um [$site getWidth]] [cras::um [$site getHeight]]]
    }
  }
  error "cras: no site $::env(PLACE_SITE)"
}

# INSTANCES BY MASTER
proc cras::instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command cras::by_name $found]
}

proc cras::by_name {a b} {
  return [string compare -length 1000 [cras::natural [$a getName]] [cras::natural [$b getName]]]
}

proc cras::natural {name} {
  return [regsub -all {\d+} $name {[format %06d &]}]
}

# Index of a tile in the g_tile generate loop.
proc cras::tile_index {inst} {
  if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "cras: [$inst getName] is not a g_tile instance"
  }
  return $index
}

# Accumulator pins of tiles that share a point-to-point net with the macro:
# a list of {tile x} with x in um. Clock and other wide nets are left out.
proc cras::accumulator_links {macro} {
  set links {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 4} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getName] ne "cras_tile"} continue
      if {![string match acc_* [[$other getMTerm] getName]]} continue
      set box [$other getBBox]
      lappend links [list $inst [cras::um [expr {([$box xMin] + [$box xMax]) / 2}]]]
    }
  }
  return $links
}

# The tile whose accumulator pins the macro serves, or "" for a head macro.
proc cras::connected_tile {macro} {
  set counts {}
  foreach link [cras::accumulator_links $macro] {
    dict incr counts [lindex $link 0]
  }
  set best ""
  set most 0
  dict for {tile count} $counts {
    if {$count > $most} {
      set best $tile
      set most $count
    }
  }
  return $best
}

# Mean x in um of the tile's accumulator pins that the macro connects to.
proc cras::connected_pin_x {macro tile} {
  set xs {}
  foreach link [cras::accumulator_links $macro] {
    if {[lindex $link 0] eq $tile} {
      lappend xs [lindex $link 1]
    }
  }
  if {![llength $xs]} {
    error "cras: [$macro getName] shares no accumulator net with [$tile getName]"
  }
  return [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

# TILE PINS
# Pins of the tile master matching a pattern: {xmin xmax ymin ymax} in um, in the tile's own frame.
proc cras::tile_pin_span {pattern} {
  set master [cras::master cras_tile]
  set xs {}
  set ys {}
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} continue
    set box [$mterm getBBox]
    lappend xs [cras::um [$box xMin]] [cras::um [$box xMax]]
    lappend ys [cras::um [$box yMin]] [cras::um [$box yMax]]
  }
  if {![llength $xs]} {
    error "cras: cras_tile has no pin matching $pattern"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# FLOORPLAN
# Every position below follows from the core outline, the tile's size and the
# settings in config.mk, so the outline and macro placement steps agree.
proc cras::setting {name} {
  return $::env($name)
}

proc cras::keepout {} {
  return [cras::setting MACRO_ROWS_HALO_X]
}

proc cras::core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [cras::um [$box xMin]] [cras::um [$box yMin]] [cras::um [$box xMax]] [cras::um [$box yMax]]]
}

# The head takes what the tile columns and the east strip leave of the core.
proc cras::head_width {} {
  lassign [cras::core] x0 y0 x1 y1
  lassign [cras::master_size cras_tile] width
  return [expr {$x1 - $x0 - 4 * $width - 3 * [cras::setting CRAS_TILE_CHANNEL] - [cras::setting CRAS_EAST_WIDTH]}]
}

proc cras::tile_origin_x {column} {
  lassign [cras::core] x0
  lassign [cras::master_size cras_tile] width
  return [expr {$x0 + [cras::head_width] + $column * ($width + [cras::setting CRAS_TILE_CHANNEL])}]
}

proc cras::spine_centre_y {} {
  lassign [cras::core] x0 y0 x1 y1
  return [expr {($y0 + $y1) / 2.0}]
}

proc cras::array_centre_x {} {
  lassign [cras::master_size cras_tile] width
  return [expr {([cras::tile_origin_x 0] + [cras::tile_origin_x 3] + $width) / 2.0}]
}

# CLOCK REGIONS
# Each tap of the top's clock serves the cells between the centres of the
# channels on either side: 0 is the head, 1 to 4 the tile columns, 5 the east
# strip.
proc cras::clock_region {x} {
  lassign [cras::master_size cras_tile] width
  set half_channel [expr {[cras::setting CRAS_TILE_CHANNEL] / 2.0}]
  set region 0
  for {set column 0} {$column < 4} {incr column} {
    if {$x >= [cras::tile_origin_x $column] - $half_channel} {
      set region [expr {$column + 1}]
    }
  }
  if {$x >= [cras::tile_origin_x 3] + $width + $half_channel} {
    set region 5
  }
  return $region
}
