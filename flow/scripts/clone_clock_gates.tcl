# CLOCK GATE CLONES
# A stage gate drives a whole pipeline stage, so its clock arrives early by the
# depth of the tree below it, and the stall path to its enable loses that
# much. Each gate with more than CRAS_GATE_SINKS sinks is cloned, and its
# sinks are shared out by recursive bisection of their locations, so that
# every copy sits at the end of the tree beside a compact group. The copies
# share the gate's clock, enable and test enable.

set block [ord::get_db_block]
set group_limit $::env(CRAS_GATE_SINKS)

proc sink_location { iterm } {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A copy's sinks also stay within CRAS_GATE_SPAN um where that is set.
proc bisect { sinks limit } {
  set points {}
  foreach sink $sinks {
    lappend points [concat [list $sink] [sink_location $sink]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set span 1e18
  if { [info exists ::env(CRAS_GATE_SPAN)] } {
    set span [expr { $::env(CRAS_GATE_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  }
  if { [llength $sinks] <= $limit && max($width, $height) <= $span || [llength $sinks] < 2 } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]

  # Halves in whole groups, so that no copy is left with a few sinks.
  set groups [expr { max(2, ([llength $sinks] + $limit - 1) / $limit) }]
  set first [expr { max(1, ($groups / 2) * [llength $sinks] / $groups) }]
  return [concat [bisect [lrange $sorted 0 [expr { $first - 1 }]] $limit] \
            [bisect [lrange $sorted $first end] $limit]]
}

proc centre { sinks } {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [sink_location $sink] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr { $x / [llength $sinks] }] [expr { $y / [llength $sinks] }]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm GCLK] != "NULL" } {
    lappend gates $inst
  }
}

set gates_cloned 0
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks $iterm
    }
  }
  set groups [bisect $sinks $group_limit]
  if { [llength $groups] == 1 } {
    continue
  }
  $gate setLocation {*}[centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_copy$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    $copy setLocation {*}[centre $group]
    $copy setPlacementStatus PLACED
    incr copies
  }
  incr gates_cloned
}
utl::info FLW 925 "clone_clock_gates: $gates_cloned of [llength $gates] clock gates cloned into $copies copies, at most $group_limit sinks each"
