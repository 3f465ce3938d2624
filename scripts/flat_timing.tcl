source [file join [file dirname [info script]] flat_load.tcl]

set name [string tolower $corner]
set report $out/flat_timing_$name.rpt
set failures {}
close [open $report w]

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Prints the worst path of a set with its clock arrivals, and adds its full report.
proc worst_path {label side arguments} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$arguments]
  if {![llength $ends]} {
    lappend ::failures "$label: no path"
    puts "FAIL $label: no path found"
    return {}
  }
  set end [lindex $ends 0]
  if {[$end is_unconstrained] || [$end slack] > 1e-6} {
    lappend ::failures "$label: unconstrained"
    puts "FAIL $label: the worst path is unconstrained"
    return {}
  }
  set path [$end path]

  # The path's pins run backwards from the endpoint, and the launching clock pin
  # comes right after the register's output.
  set pins [$path pins]
  set start [[$path start_path] pin]
  set clock_pin [lindex $pins [expr {[lsearch $pins $start] + 1}]]
  if {$clock_pin eq ""} {
    lappend ::failures "$label: no launching clock pin"
    puts "FAIL $label: path from [get_full_name $start] has no launching clock pin"
    return {}
  }
  set capture [$end target_clk_delay]
  if {$::ideal_clocks} {
    set launch $capture
  } else {
    set launch [[sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise $side] arrival]
  }
  set result [list [$end slack] $launch $capture [get_full_name [$start instance]] [get_full_name [$end pin]]]
  print_path $label $result
  puts $::report_stream "# $label"
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded {*}$arguments >> $::report
  return $result
}

proc print_path {label result} {
  lassign $result slack launch capture from to
  puts [format "%-34s slack %7s ns  launch %6s ns  capture %6s ns  skew %7s ns  %s -> %s" $label [ns $slack] \
    [ns $launch] [ns $capture] [ns [expr {$capture - $launch}]] $from $to]
}

# The path of least slack among the results of worst_path, printed under the
# name of the group with its figures.
proc worst_of {group figure side results} {
  set worst {}
  foreach result $results {
    if {[llength $result] && (![llength $worst] || [lindex $result 0] < [lindex $worst 0])} {
      set worst $result
    }
  }
  if {![llength $worst]} {
    return
  }
  set check [dict get {max setup min hold} $side]
  print_path "$group $check at $::corner:" $worst
  lassign $worst slack launch capture
  puts "FIGURE flat_${figure}_${check}_slack_${::name}_ns [ns $slack]"
  puts "FIGURE flat_${figure}_${check}_skew_${::name}_ns [ns [expr {$capture - $launch}]]"
}

# SUMMARY
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {$worst > 1e-6} {
    stop "no constrained $check path"
  }
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set start [[[$end path] start_path] pin]
  puts [format "worst %-5s slack %7s ns  %s -> %s" $check [ns [$end slack]] [get_full_name $start] [get_full_name [$end pin]]]
  puts "FIGURE flat_${check}_wns_${name}_ns [ns $worst]"
  puts "FIGURE flat_${check}_tns_${name}_ns [ns $total]"
  puts "FIGURE flat_${check}_violations_${name} [sta::endpoint_violation_count $side]"
  if {$worst < 0} {
    lappend failures "$check slack [ns $worst] ns"
  }
}

set report_stream [open $report a]
fconfigure $report_stream -buffering line

# TILE PINS
proc tile_pins {tile pattern} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    if {[string match $pattern [get_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc register_names {pins} {
  return [lsort -unique [lmap pin $pins {get_full_name [$pin instance]}]]
}

# STALL
# The flags are what the tiles' stall pins see in their fan-in; the paths run
# from them to the clock-gate enables of the top and of every tile.
set stall_pins [concat {*}[lmap tile $tiles {tile_pins $tile stall}]]
set flag_pins [sta::find_fanin_pins $stall_pins 1 1 0 0 0 0]
set flags [lsort -unique [lmap pin $flag_pins {$pin instance}]]
if {![llength $flags]} {
  stop "no flag flop reaches the tiles' stall pins"
}
puts "stall flags: [llength $flags] ([join [register_names $flag_pins] {, }])"

set enables [dict create top {}]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set region top
  foreach tile $tiles {
    if {[string first "$tile/" [get_full_name $cell]] == 0} {
      set region $tile
    }
  }
  dict lappend enables $region [$cell find_pin ENA]
}

foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set results {}
  foreach region [concat top $tiles] {
    if {![dict exists $enables $region] || ![llength [dict get $enables $region]]} {
      lappend failures "no clock gate in $region"
      continue
    }
    lappend results [worst_path "stall loop $check $region" $side [list -from $flags -to [dict get $enables $region]]]
  }
  worst_of "stall loop" stall $side $results
}

# BROADCAST
# The broadcast register is what the tiles' bc_* pins see in their fan-in; each
# tile's paths run through its own pins to its piece input registers.
set broadcast_pins [concat {*}[lmap tile $tiles {tile_pins $tile bc_*}]]
set broadcast_start [sta::find_fanin_pins $broadcast_pins 1 1 0 0 0 0]
set broadcast [lsort -unique [lmap pin $broadcast_start {$pin instance}]]
if {![llength $broadcast]} {
  stop "no register reaches the tiles' bc_* pins"
}
puts "broadcast register: [llength $broadcast] flops"

foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set results {}
  foreach tile $tiles {
    lappend results [worst_path "broadcast $check $tile" $side [list -from $broadcast -through [tile_pins $tile bc_*]]]
  }
  worst_of broadcast bcast $side $results
}
close $report_stream

# VERDICT
puts "paths: $report"
if {[llength $failures]} {
  puts "FAIL flat timing $corner: [join $failures {; }]"
  exit 1
}
puts "PASS flat timing $corner"
