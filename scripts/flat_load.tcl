proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# INPUTS
# Each level's final netlist from the flow and its parasitics as the sign-off
# run extracts them; CORNER in a SPEF path stands for the corner's name.
set corner [setting FLAT_CORNER SS]
set top_dir [setting FLAT_TOP_DIR build/cras_top/signoff]
set tile_dir [setting FLAT_TILE_DIR build/cras_tile/signoff]
set top_netlist [setting FLAT_TOP_NETLIST build/cras_top/results/6_final.v]
set tile_netlist [setting FLAT_TILE_NETLIST build/cras_tile/results/6_final.v]
set top_spef [string map [list CORNER $corner] [setting FLAT_TOP_SPEF $top_dir/parasitics/CORNER.spef]]
set tile_spef [string map [list CORNER $corner] [setting FLAT_TILE_SPEF $tile_dir/parasitics/CORNER.spef]]
set sdc_files [setting FLAT_SDC constraints/cras_top_func.sdc]
set out [setting FLAT_OUT build/flat_timing]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set tiles_expected 8
file mkdir $out
sta::set_thread_count [setting FLAT_THREADS 2]

foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef {*}$sdc_files] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}
puts "corner $corner"
puts "netlists $top_netlist $tile_netlist"
puts "parasitics $top_spef $tile_spef"

# LIBERTY
# The flavours are those that the netlists and the constraints name.
set flavours {}
foreach file [list $top_netlist $tile_netlist {*}$sdc_files] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {suffix tag} {SL SLVT L LVT R RVT} {
    if {[regexp "_ASAP7_75t_$suffix\\M" $text] && $tag ni $flavours} {
      lappend flavours $tag
    }
  }
}
if {![llength $flavours]} {
  stop "no ASAP7 cell in $top_netlist or $tile_netlist"
}
puts "flavours $flavours"

set libs {}
foreach tag $flavours {
  foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $part $tag $corner]
  }
}
set macros {fakeregfile_128x64 fakeram_256x128}
foreach macro $macros {
  lappend libs $platform/lib/NLDM/$macro.lib
}

foreach lib $libs {
  if {![file isfile $lib]} {
    stop "no Liberty file $lib"
  }
  # The clock gate's falling arc is conditional on ENA or SE, and OpenSTA then
  # passes no rising edge through a gate whose enable is constant. A run-time
  # copy without the condition keeps those registers timed.
  if {[string match *SEQ_* [file tail $lib]]} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set lib $out/[file tail $lib]
    set stream [open $lib.[pid] w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $lib.[pid] $lib
  }
  read_liberty $lib
}

# NETLISTS
# The tile is linked as its own netlist, so every copy is timed through its cells.
read_verilog $top_netlist
read_verilog $tile_netlist
link_design cras_top

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "cras_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != $tiles_expected} {
  stop "[llength $tiles] cras_tile instances in $top_netlist, $tiles_expected expected"
}

# PARASITICS
# The top's SPEF goes first. A tile's SPEF then adds the inside of each net
# that crosses the tile's edge to the network that the top's SPEF made for it.
proc read_parasitics {} {
  set log $::out/read_spef_[string tolower $::corner].log
  close [open $log w]
  foreach {file path} [concat [list $::top_spef {}] [concat {*}[lmap tile $::tiles {list $::tile_spef $tile}]]] {
    set scope [expr {$path eq "" ? {} : [list -path $path]}]
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    set result [catch {read_spef {*}$scope $file >> $log} message]
    sta::set_path_divider /
    if {$result || $message ne "1"} {
      stop "$file $scope: $message"
    }
  }

  # A name that the netlist lacks is only a warning to the reader.
  set stream [open $log]
  set warnings [lsearch -all -inline -regexp [split [read $stream] \n] {^(Warning|Error)}]
  close $stream
  if {[llength $warnings]} {
    foreach warning [lrange $warnings 0 9] {
      puts "parasitics: $warning"
    }
    stop "[llength $warnings] warnings in reading the parasitics (see $log)"
  }
}

read_parasitics

# CONSTRAINTS
# The clocks are propagated, as in sign-off. A database without its clock tree
# may be timed with ideal clocks instead. The SPEF is read again after the SDC,
# since a load set after the first arrival would otherwise be missed.
set ideal_clocks [setting FLAT_IDEAL_CLOCKS 0]
set ::clock_tree_built [expr {!$ideal_clocks}]

# PORT BUDGET REFERENCE
# The top's port budgets count from the mean arrival over the top's own
# registers at this corner, as in the top's sign-off, where the tiles and the
# SRAMs are macros. The clock is therefore stopped at every tile's clock pin
# and at the SRAM clock pins while the SDC picks its reference register, and
# let through again before any path is timed. This is done with the clock
# sense, because a pin disabled with set_disable_timing and enabled again
# came back with about 70% more load on the tiles' clock nets.
set tile_clock clk
set held_out {}
foreach tile $tiles {
  set net [get_nets -quiet $tile/$tile_clock]
  if {![llength $net]} {
    stop "no net $tile/$tile_clock"
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load] && [string first "$tile/" [get_full_name $pin]] == 0} {
      lappend held_out $pin
      incr count
    }
  }
  $pins finish
  if {!$count} {
    stop "no cell inside $tile on its $tile_clock pin"
  }
}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $macros} {
    lappend held_out $pin
  }
}
set_sense -type clock -stop_propagation $held_out

foreach file $sdc_files {
  if {[catch {uplevel #0 [list source $file]} message]} {
    stop "$file: $message"
  }
}
if {$ideal_clocks} {
  puts "clocks ideal"
} else {
  set_propagated_clock [all_clocks]
  set top_mean [mean_clock_arrival clk]
}
set_sense -type clock -positive $held_out
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

# Every clock that a budget counts from must have its reference in the top.
if {!$ideal_clocks} {
  set references [lsort -unique [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 0}]]
  if {"clk" ni $references} {
    stop "no reference register for clk: the port budgets do not count from the registers' mean"
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    foreach tile $tiles {
      if {[string first "$tile/" $pin] == 0} {
        stop "reference register of $clock in $tile: $pin"
      }
    }
    puts "reference $clock $pin"
  }
  puts [format "reference mean clk %.1f ps over the top's registers, %.1f ps over both levels" \
    [expr {[sta::time_ui_sta $top_mean] * 1e12}] [expr {[sta::time_ui_sta [mean_clock_arrival clk]] * 1e12}]]
}

# ANNOTATION
# The extractor writes no net without wires, so a driver that has no load
# (a clock tree's dummy load, an unread macro output or input port, a spare
# tie cell) has no parasitics either. Such drivers are counted and listed.
# Any other driver without parasitics, or with part of them, fails the load.
proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex in {NULL ""}} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set listed [dict create unannotated {} partial {}]
set found [dict create]
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
    dict set found $section $count
  } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> driver]} {
    dict lappend listed $section [string trim $driver]
  }
}
if {[dict size $found] != 2} {
  stop "parasitic annotation report not understood: [string range $text 0 200]"
}
dict for {section count} $found {
  if {[llength [dict get $listed $section]] != $count} {
    stop "parasitic annotation report lists [llength [dict get $listed $section]] $section drivers, and counts $count"
  }
}

set loadless {}
set loaded {}
set groups [dict create]
foreach driver [dict get $listed unannotated] {
  set pin [get_pins -quiet $driver]
  if {![llength $pin]} {
    set port [get_ports -quiet $driver]
    if {![llength $port]} {
      stop "unannotated driver $driver not found in the netlist"
    }
    set pin [sta::get_port_pin $port]
  }
  if {[load_count $pin]} {
    lappend loaded $driver
  } else {
    lappend loadless $driver
    dict incr groups [regsub -all {\d+} $driver N]
  }
}

set name [string tolower $corner]
set stream [open $out/unannotated_$name.txt w]
puts $stream [join [concat [lmap driver $loaded {string cat "loaded " $driver}] [lmap driver $loadless {string cat "loadless " $driver}]] \n]
close $stream
puts "FIGURE flat_unannotated_drivers_$name [llength $loaded]"
puts "FIGURE flat_partially_annotated_drivers_$name [dict get $found partial]"
puts "FIGURE flat_loadless_drivers_$name [llength $loadless]"
puts "loadless drivers: [join [lmap {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {format "%d %s" $count $group}] {, }]"

# Placement estimates leave the clock nets out, so a test on placed databases
# may allow them.
set bad [expr {[llength $loaded] + [dict get $found partial]}]
if {$bad && ![setting FLAT_ALLOW_UNANNOTATED 0]} {
  foreach driver [lrange [concat $loaded [dict get $listed partial]] 0 9] {
    puts "no parasitics: $driver"
  }
  stop "[llength $loaded] drivers with a load and no parasitics, [dict get $found partial] with part of them (list in $out/unannotated_$name.txt)"
}
