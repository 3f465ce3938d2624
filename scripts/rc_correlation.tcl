proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc fail { message } {
  puts "rc_correlation: FAIL $message"
  exit 1
}

# INPUTS
set results [setting CRAS_TOP_RESULTS build/cras_top/results]
set grt_odb [setting CRAS_GRT_ODB $results/5_1_grt.odb]
set grt_sdc [setting CRAS_GRT_SDC $results/5_1_grt.sdc]
set final_spef [setting CRAS_FINAL_SPEF $results/6_final.spef]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set layer_rc [setting CRAS_LAYER_RC $platform/setRC.tcl]
set tile_lib [setting CRAS_TILE_LIB build/cras_tile/views/cras_tile_slow.lib]
set out [setting CRAS_RC_DIR build/rc_correlation]
set tolerance [setting CRAS_RC_TOLERANCE 10]
# Nets with less extracted wire capacitance than this are marked short: pin
# access and vias make up most of them, and they add little delay.
set min_cap [setting CRAS_RC_MIN_CAP 2.0]

foreach file [list $grt_odb $grt_sdc $final_spef $layer_rc $tile_lib] {
  if { ![file readable $file] || [file size $file] == 0 } {
    fail "cannot read $file"
  }
}
file mkdir $out
set_thread_count [setting CRAS_RC_THREADS 4]

# LIBRARIES
# Slow corner only, as the flow's slow corner reads them.
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
lappend libs $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram_256x128.lib $tile_lib
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}

# GLOBAL ROUTE ESTIMATE
read_db $grt_odb
read_sdc $grt_sdc
source $layer_rc
set_propagated_clock [all_clocks]
if { [catch { estimate_parasitics -global_routing -spef_file $out/estimate.spef } message] } {
  fail "estimate: $message"
}

# NETS
set tiles [get_cells -filter "ref_name == cras_tile" *]
if { [llength $tiles] != 8 } {
  fail "found [llength $tiles] tiles, expected 8"
}
set stall_pins [get_pins -of_objects $tiles -filter "lib_pin_name == stall"]
set broadcast_pins [get_pins -of_objects $tiles -filter "lib_pin_name =~ bc_*"]

# Path objects do not outlive the next search, so each set is read at once.
proc path_nets { paths } {
  set nets {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] eq "output" } {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $nets]
}

set stall_nets [path_nets [find_timing_paths -to $stall_pins -path_delay max \
  -group_path_count 200 -endpoint_path_count 20 -unique_paths_to_endpoint]]
set broadcast_nets {}
foreach net [path_nets [find_timing_paths -to $broadcast_pins -path_delay max \
  -group_path_count 2000 -endpoint_path_count 1]] {
  if { $net ni $stall_nets } {
    lappend broadcast_nets $net
  }
}
if { [llength $stall_nets] == 0 || [llength $broadcast_nets] == 0 } {
  fail "no stall or broadcast nets found"
}
set channel [open $out/nets.txt w]
foreach group {stall broadcast} nets [list $stall_nets $broadcast_nets] {
  foreach net $nets {
    puts $channel "$group $net"
  }
}
close $channel

# Worst driver-to-load wire delay of a net, without derates.
proc wire_delay { name } {
  set net [get_nets $name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set worst 0.0
  foreach driver $drivers {
    foreach load $loads {
      foreach edge [get_timing_edges -from $driver -to $load] {
        foreach property {delay_max_rise delay_max_fall} {
          set delay [get_property $edge $property]
          if { $delay > $worst } {
            set worst $delay
          }
        }
      }
    }
  }
  return $worst
}

# Worst stall path, and the same flag and tile pins when given.
proc stall_path { through to } {
  if { $through eq "" } {
    set paths [find_timing_paths -to $::stall_pins -path_delay max]
  } else {
    set paths [find_timing_paths -through [get_pins $through] -to [get_pins $to] -path_delay max]
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set first [lindex $points 0]
  set last [lindex $points end]
  return [list [get_full_name [get_property $first pin]] [get_full_name [get_property $last pin]] \
    [get_property $path slack] [expr { [get_property $last arrival] - [get_property $first arrival] }]]
}

proc tile_slacks { } {
  set slacks {}
  foreach pin $::stall_pins {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    lappend slacks [format %.1f [get_property $path slack]]
  }
  return $slacks
}

proc record { key } {
  foreach net [concat $::stall_nets $::broadcast_nets] {
    dict set ::delays $net $key [wire_delay $net]
  }
  dict set ::slacks $key [tile_slacks]
  dict set ::setup_wns $key [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

set delays {}
set slacks {}
set setup_wns {}
record estimate
set worst_estimate [stall_path "" ""]
lassign $worst_estimate flag_pin tile_pin
report_checks -path_delay max -through [get_pins $flag_pin] -to [get_pins $tile_pin] -format full_clock_expanded \
  -fields {fanout cap slew input_pin} -digits 1 > $out/stall_estimate.rpt

# EXTRACTION
if { [catch { read_spef $final_spef } message] } {
  fail "read_spef: $message"
}
report_parasitic_annotation > $out/annotation.rpt
record extracted
set same_extracted [stall_path $flag_pin $tile_pin]
set worst_extracted [stall_path "" ""]
report_checks -path_delay max -through [get_pins $flag_pin] -to [get_pins $tile_pin] -format full_clock_expanded \
  -fields {fanout cap slew input_pin} -digits 1 > $out/stall_extracted.rpt

# SPEF TOTALS
# Total wire capacitance (coupling included, pins not) and the sum of the
# resistors of each wanted net, in fF and ohm.
proc spef_totals { file wanted } {
  set want {}
  foreach net $wanted {
    dict set want $net 1
  }
  set names {}
  set totals {}
  set cap_scale 1.0
  set res_scale 1.0
  set current ""
  set in_res 0
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    set first [string index $line 0]
    if { $first ne "*" } {
      if { $in_res && $current ne "" && [llength $line] >= 4 } {
        dict set totals $current res [expr { [dict get $totals $current res] + [lindex $line 3] * $res_scale }]
      }
      continue
    }
    set key [lindex $line 0]
    switch -- $key {
      *C_UNIT {
        set cap_scale [expr { [lindex $line 1] * ([lindex $line 2] eq "PF" ? 1000.0 : 1.0) }]
      }
      *R_UNIT {
        set res_scale [expr { [lindex $line 1] * ([lindex $line 2] eq "KOHM" ? 1000.0 : 1.0) }]
      }
      *D_NET {
        set name [lindex $line 1]
        if { [dict exists $names $name] } {
          set name [dict get $names $name]
        }
        regsub -all {\\(.)} $name {\1} name
        set in_res 0
        if { [dict exists $want $name] } {
          set current $name
          dict set totals $name cap [expr { [lindex $line 2] * $cap_scale }]
          dict set totals $name res 0.0
        } else {
          set current ""
        }
      }
      *RES {
        set in_res 1
      }
      *END {
        set in_res 0
        set current ""
      }
      default {
        if { $current eq "" && [llength $line] == 2 && [string is integer [string range $key 1 end]] } {
          set plain [lindex $line 1]
          regsub -all {\\(.)} $plain {\1} plain
          if { [dict exists $want $plain] } {
            dict set names $key $plain
          }
        } elseif { $in_res && $current ne "" && [llength $line] >= 4 } {
          dict set totals $current res [expr { [dict get $totals $current res] + [lindex $line 3] * $res_scale }]
        }
      }
    }
  }
  close $channel
  return $totals
}

set all_nets [concat $stall_nets $broadcast_nets]
set estimate [spef_totals $out/estimate.spef $all_nets]
set extracted [spef_totals $final_spef $all_nets]

# PER NET
# A net is marked within when its R and C both fall inside the tolerance.
# Nets under the capacitance floor are marked short.
proc ratio { estimate extracted } {
  if { $extracted <= 0.0 } {
    return 0.0
  }
  return [expr { $estimate / $extracted }]
}

set limit [expr { $tolerance / 100.0 }]
set sums {}
set marks {}
puts [format "%-9s %-34s %9s %9s %6s %8s %8s %6s %8s %8s %6s %s" \
  group net R_est R_ext ratio C_est C_ext ratio d_est d_ext ratio mark]
foreach group {stall broadcast} nets [list $stall_nets $broadcast_nets] {
  foreach net $nets {
    if { ![dict exists $estimate $net] || ![dict exists $extracted $net] } {
      fail "net $net missing from a SPEF"
    }
    set r_est [dict get $estimate $net res]
    set r_ext [dict get $extracted $net res]
    set c_est [dict get $estimate $net cap]
    set c_ext [dict get $extracted $net cap]
    set d_est [dict get $delays $net estimate]
    set d_ext [dict get $delays $net extracted]
    foreach item {r_est r_ext c_est c_ext d_est d_ext} {
      set key "$group $item"
      if { ![dict exists $sums $key] } {
        dict set sums $key 0.0
      }
      dict set sums $key [expr { [dict get $sums $key] + [set $item] }]
    }
    set r_ratio [ratio $r_est $r_ext]
    set c_ratio [ratio $c_est $c_ext]
    set d_ratio [ratio $d_est $d_ext]
    if { $c_ext < $min_cap } {
      set mark short
    } elseif { abs($r_ratio - 1.0) <= $limit && abs($c_ratio - 1.0) <= $limit } {
      set mark within
    } else {
      set mark outside
    }
    dict lappend marks "$group $mark" $net
    puts [format "%-9s %-34s %9.0f %9.0f %6.2f %8.2f %8.2f %6.2f %8.1f %8.1f %6.2f %s" \
      $group $net $r_est $r_ext $r_ratio $c_est $c_ext $c_ratio $d_est $d_ext $d_ratio $mark]
  }
}

# GROUP TOTALS
# The verdict reads each group's summed R, C and worst wire delays, and the
# top-level data delay of the worst estimated stall path.
set misses {}
proc judge { label value } {
  if { abs($value - 1.0) > $::limit } {
    lappend ::misses "$label [format %.2f $value]"
  }
}

foreach group {stall broadcast} nets [list $stall_nets $broadcast_nets] {
  set values {}
  foreach item {r_est r_ext c_est c_ext d_est d_ext} {
    lappend values [dict get $sums "$group $item"]
  }
  lassign $values r_est r_ext c_est c_ext d_est d_ext
  set counts {}
  foreach mark {within outside short} {
    set count 0
    if { [dict exists $marks "$group $mark"] } {
      set count [llength [dict get $marks "$group $mark"]]
    }
    lappend counts $count
  }
  puts [format "rc_correlation: %s, %d nets (%d within, %d outside, %d short): R %.0f against %.0f ohm (%.2f), C %.1f against %.1f fF (%.2f), wire delay %.1f against %.1f ps (%.2f)" \
    $group [llength $nets] {*}$counts $r_est $r_ext [ratio $r_est $r_ext] $c_est $c_ext [ratio $c_est $c_ext] \
    $d_est $d_ext [ratio $d_est $d_ext]]
  judge "$group R" [ratio $r_est $r_ext]
  judge "$group C" [ratio $c_est $c_ext]
  judge "$group wire delay" [ratio $d_est $d_ext]
}

puts [format "rc_correlation: setup WNS at slow %.1f ps estimated, %.1f ps extracted" \
  [dict get $setup_wns estimate] [dict get $setup_wns extracted]]
puts "rc_correlation: stall slack by tile at slow, estimate [dict get $slacks estimate]"
puts "rc_correlation: stall slack by tile at slow, extracted [dict get $slacks extracted]"
lassign $worst_estimate from to slack delay
lassign $same_extracted - - same_slack same_delay
set path_ratio [ratio $delay $same_delay]
puts [format "rc_correlation: stall path %s to %s, slack %.1f ps estimated, %.1f ps extracted, top data delay %.1f against %.1f ps (%.2f)" \
  $from $to $slack $same_slack $delay $same_delay $path_ratio]
lassign $worst_extracted from to slack
puts [format "rc_correlation: worst extracted stall path %s to %s, slack %.1f ps" $from $to $slack]
judge "stall path delay" $path_ratio

# VERDICT
if { [llength $misses] > 0 } {
  fail "outside ${tolerance}%: [join $misses {, }]"
}
puts "rc_correlation: PASS, group R, C and wire delay and the stall path delay within ${tolerance}%"
