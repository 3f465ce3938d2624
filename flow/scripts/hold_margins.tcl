# Hold margins by class for the repairs after the tree and at the global
# route. HOLD_SLACK_MARGIN serves a scan link whose two flops share a leaf
# driver; every other class takes its margin from CRAS_HOLD_MARGINS, as a
# set_min_delay of the difference on its endpoints, which adds exactly that
# much to the hold requirement. The exceptions live only while the repair
# runs and are taken out before the stage writes its constraints.

namespace eval hold_margins {
  variable pins {}
}

proc hold_margins::leaf_driver {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# A path from a scan input port is class scan_port where the margins name
# that class, and port otherwise.
proc hold_margins::class {path {scan_port 0}} {
  set endpoint [get_property $path endpoint]
  set startpoint [get_property $path startpoint]
  if {$scan_port && [get_property $startpoint is_port] && [string match scan_in* [get_full_name $startpoint]]} {
    return scan_port
  }
  if {[get_property $endpoint is_port] || [get_property $startpoint is_port]} {
    return port
  }
  set cell [get_cells -of_objects $endpoint]
  if {[string match fake* [get_property $cell ref_name]]} {
    return sram
  }
  set pin_name [get_property $endpoint lib_pin_name]
  if {$pin_name eq "SI" || ([string match scan_lockup* [get_full_name $cell]] && $pin_name eq "D")} {
    set leaf [leaf_driver $endpoint]
    if {$leaf ne "" && $leaf eq [leaf_driver $startpoint]} {
      return scan_leaf
    }
    return scan_leaves
  }
  return functional
}

# late: registers whose clock will come later after this repair (instance
# name to ps). An endpoint on one of them, launched from a register that
# does not move with it, takes that much more margin.
proc hold_margins::apply {{late {}}} {
  variable pins
  set base $::env(HOLD_SLACK_MARGIN)
  set margins [dict create scan_leaf $base {*}$::env(CRAS_HOLD_MARGINS)]
  set later [expr {[dict size $late] ? [tcl::mathfunc::max {*}[dict values $late]] : 0}]
  set range [expr {[tcl::mathfunc::max {*}[dict values $margins]] + $later + 40}]
  set late_count 0
  set by_extra [dict create]
  set counts [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $range -group_path_count 10000000 -endpoint_path_count 1] {
    set class [class $path [dict exists $margins scan_port]]
    dict incr counts $class
    set extra [expr {[dict get $margins $class] - $base}]
    if {[dict size $late]} {
      set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      set start [get_property $path startpoint]
      set launch [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
      if {[dict exists $late $capture] && ![dict exists $late $launch]} {
        set extra [expr {$extra + [dict get $late $capture]}]
        incr late_count
      }
    }
    if {$extra > 0} {
      dict lappend by_extra $extra [get_property $path endpoint]
    }
  }
  set pins {}
  dict for {extra endpoints} $by_extra {
    set_min_delay $extra -to $endpoints
    set pins [concat $pins $endpoints]
  }
  utl::info FLW 982 "hold_margins: endpoints within $range ps of hold by class: [lsort -stride 2 -index 0 $counts]; margins $margins ps; $late_count endpoints on registers clocked later after the repair"
}

proc hold_margins::remove {} {
  variable pins
  if {[llength $pins]} {
    unset_path_exceptions -hold -to $pins
  }
  set pins {}
}
