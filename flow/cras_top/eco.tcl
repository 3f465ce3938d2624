source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

set block [ord::get_db_block]

# PARASITICS
# The platform gives M8 and M9 no resistance. These are the extraction rules'
# values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef

# The port budgets are measured against the registers' mean clock arrival when
# the constraints are read, so the parasitics come first. The constraints then
# set port loads, which are timed wrongly until the parasitics are read again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(CRAS_TOP_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Worst slack and total negative slack by corner, from the worst path of each
# endpoint. sta::worst_slack_scene read -1067 ps here after the swaps of clean
# run 3, where report_checks and sign-off read the same paths as met.
proc report_slack { id label } {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set parts {}
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $paths {
        set tns [expr { $tns + [get_property $path slack] }]
      }
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0] slack]
      lappend parts [format "%s WNS %.1f ps TNS %.1f ps" $kind $worst $tns]
    }
    lappend figures "$corner [join $parts {, }]"
  }
  utl::info FLW $id "eco: $label, [join $figures {; }]"
}

proc worst_path_slack { delay } {
  return [get_property [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0] slack]
}

report_slack 960 before

# REFERENCE
# eco_reference.tcl timed the same database and extraction one corner a
# session, as sign-off does: hold at the fast corner and setup at the slow
# one. Both corners in this session count the port budgets from another
# reference register (see there), so an endpoint can read better here than
# in sign-off. Each hold endpoint that reads better here by some ps is held
# to the hold margin plus that offset; the setup margin is raised by the
# largest setup offset. Missing reference files stop the stage.
proc read_reference { corner } {
  set name $::env(RESULTS_DIR)/5_4_eco_reference_$corner.txt
  if { ![file exists $name] } {
    error "eco: reference timing $name is missing"
  }
  set table {}
  set in [open $name]
  while { [gets $in line] >= 0 } {
    if { [string match #* $line] } {
      continue
    }
    if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
      error "eco: unparsed line in $name: $line"
    }
    dict set table [lindex $line 0] [lindex $line 1]
  }
  close $in
  return $table
}

proc endpoint_object { name } {
  set object [get_pins -quiet $name]
  if { [llength $object] != 1 } {
    set object [get_ports -quiet $name]
  }
  if { [llength $object] != 1 } {
    error "eco: reference endpoint $name is not one pin or port here"
  }
  return $object
}

proc scene_slack { endpoint delay scene } {
  set path [lindex [find_timing_paths -to $endpoint -path_delay $delay -scenes $scene] 0]
  if { $path eq "" } {
    return ""
  }
  return [get_property $path slack]
}

set hold_offset {}
set worst_hold_offset 0.0
set worst_hold_name ""
dict for { name slack } [read_reference fast] {
  set own [scene_slack [endpoint_object $name] min fast]
  if { $own eq "" } {
    error "eco: reference endpoint $name has no hold path here"
  }
  set offset [expr { $own - $slack }]
  if { $offset > 0.01 } {
    dict set hold_offset $name $offset
    if { $offset > $worst_hold_offset } {
      set worst_hold_offset $offset
      set worst_hold_name $name
    }
  }
}
set setup_offset 0.0
set worst_setup_name ""
dict for { name slack } [read_reference slow] {
  set own [scene_slack [endpoint_object $name] max slow]
  if { $own eq "" } {
    error "eco: reference endpoint $name has no setup path here"
  }
  if { $own - $slack > $setup_offset } {
    set setup_offset [expr { $own - $slack }]
    set worst_setup_name $name
  }
}
utl::info FLW 968 [format "eco: reference, %d hold endpoints read better here than alone at the fast corner (up to %.2f ps, %s); setup up to %.2f ps better (%s)" \
  [dict size $hold_offset] $worst_hold_offset $worst_hold_name $setup_offset $worst_setup_name]

# The hold slack of an endpoint as sign-off reads it, and the endpoints whose
# hold so read is under a margin.
proc hold_offset { endpoint } {
  set name [get_full_name $endpoint]
  if { [dict exists $::hold_offset $name] } {
    return [dict get $::hold_offset $name]
  }
  return 0.0
}

proc name_offset { name } {
  if { [dict exists $::hold_offset $name] } {
    return [dict get $::hold_offset $name]
  }
  return 0.0
}

proc hold_short_endpoints { margin limit } {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr { $margin + $::worst_hold_offset }] \
      -group_path_count $limit -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if { [get_property $path slack] - [hold_offset $endpoint] < $margin } {
      lappend endpoints $endpoint $path
    }
  }
  return $endpoints
}

# The worst hold slack so read, among the endpoints within 20 ps of the
# margin; the margin plus 20 ps if none is.
proc worst_hold_slack {} {
  set range [expr { $::env(CRAS_ECO_HOLD_MARGIN) + 20.0 }]
  set worst $range
  foreach path [find_timing_paths -path_delay min -slack_max [expr { $range + $::worst_hold_offset }] \
      -group_path_count 2000 -endpoint_path_count 1] {
    set slack [expr { [get_property $path slack] - [hold_offset [get_property $path endpoint]] }]
    if { $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# THRESHOLD SWAPS
# The kit's L, R and SL cells of one function share a layout, so a swap keeps
# every pin and wire and needs no new routing. Clock gates are left alone,
# since a swap moves the clock of every register behind them.
# Buffering and resizing are left out. After six hold buffers, the detailed
# router reworked the whole die (20 GB, a fifth of its first pass in five
# minutes), about as long as the full route.
proc swappable { pin } {
  if { [get_property $pin is_port] } {
    return NULL
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if { ![regexp {_ASAP7_75t_(L|R|SL)$} $master] || [string match ICG* $master] } {
    return NULL
  }
  return $inst
}

# The kit's fast-corner RVT library of simple cells is of a later release
# than the slow corner's, and its XNOR2, XOR2 and HAxp5 cells have other
# timing arcs (conditional and non-unate ones, STA-1111 when read). With both
# corners in one session, the timer takes such a cell's arcs from the slow
# corner's cell and times the fast corner through them, so that a swap into
# or out of one is misjudged at the fast corner. On a scratch ECO of clean
# run 4's database this session read each of four head select copies'
# XNOR2x2 going from L to R as 3.47 to 3.52 ps more hold at FF, where
# one-corner timing of the same change read 2.64 to 3.07 ps; the setup
# change at SS was read within 0.3 ps. A hold swap that touches such a cell
# is therefore judged with CRAS_ECO_ARC_PENALTY ps less hold gain, and the
# endpoint keeps that penalty for the rest of the stage.
proc corner_consistent { master_name } {
  if { ![dict exists $::consistent_masters $master_name] } {
    set arc_lists {}
    foreach cell [get_lib_cells -quiet */$master_name] {
      lappend arc_lists [lsort [lmap arc_set [$cell timing_arc_sets] { $arc_set full_name }]]
    }
    set consistent [expr { [llength [lsort -unique $arc_lists]] <= 1 }]
    dict set ::consistent_masters $master_name $consistent
    if { !$consistent } {
      utl::info FLW 969 "eco: $master_name has other timing arcs at the fast corner than at the slow one"
    }
  }
  return [dict get $::consistent_masters $master_name]
}
set consistent_masters {}
set arc_penalty $::env(CRAS_ECO_ARC_PENALTY)

# 0 if the cell has no such flavour, 1 after a swap between cells whose arcs
# agree at both corners, 2 after a swap that touches a cell whose arcs don't.
proc swap_flavour { inst flavour } {
  set master [[$inst getMaster] getName]
  set other [[ord::get_db] findMaster [regsub {_(L|R|SL)$} $master _$flavour]]
  if { $other == "NULL" } {
    return 0
  }
  $inst swapMaster $other
  if { [corner_consistent $master] && [corner_consistent [$other getName]] } {
    return 1
  }
  return 2
}

proc slvt_share { block } {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {_ASAP7_75t_(L|R|SL)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      continue
    }
    incr cells
    if { [string match *_SL $master] } {
      incr slvt
    }
  }
  return [expr { 100.0 * $slvt / $cells }]
}

# TILE CLOCK PINS
# Each column tap drives the clock pins of its column's two tiles. The tree
# stage pads and trims on placement parasitics, where clean run 6 read the
# eight pins within 5.8 ps at the global route. After detailed routing the
# branches' wires differ in coupling to their neighbours (17.8 fF on the
# head's second segment against 8.7 fF on column 3's, in the final stage's
# extraction of that run's database), and the pins spread over 27.5 ps at SS
# and 21.8 ps at FF in the flat check, with column 3's two tiles about
# 20 ps early. So the branch and tap buffers of the column whose pins lie
# furthest from the pins' mean go one threshold slower (SL to L, L to R) if
# early or one faster (R to L, L to SL) if late, one buffer at a time from the
# root, each swap kept only if it narrows the spread at the corner that is
# widest. A threshold swap keeps every pin and wire. The column's local tree
# moves with its tap, so its registers move with the tiles. At most
# CRAS_ECO_TILE_PIN_SWAPS swaps; the stage stops once the spread is within
# CRAS_ECO_TILE_PIN_SPREAD ps at both corners.
proc tile_clock_pins {} {
  set columns {}
  foreach tap [[ord::get_db_block] getInsts] {
    if { ![regexp {^clock_tap_(column[0-9]+)$} [$tap getName] -> column] } {
      continue
    }
    set pins {}
    foreach pin [get_pins -of_objects [get_nets [[[$tap findITerm Y] getNet] getName]]] {
      if { [get_property [get_cells -of_objects $pin] ref_name] eq "cras_tile" } {
        lappend pins $pin
      }
    }
    if { [llength $pins] > 0 } {
      dict set columns $column $pins
    }
  }
  if { [dict size $columns] == 0 } {
    error "eco: no column tap drives a tile clock pin"
  }
  return $columns
}

# The latest arrival is the slow corner's and the earliest the fast one's.
proc clock_arrival { pin min_max } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if { $path eq "NULL" } {
    error "eco: no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Spread at each corner, and each column's mean against the pins' mean.
proc tile_pin_spread { columns } {
  sta::find_timing
  set result {}
  foreach {corner min_max} {slow max fast min} {
    set all {}
    set column_means {}
    dict for { column pins } $columns {
      set times [lmap pin $pins { clock_arrival $pin $min_max }]
      lappend all {*}$times
      dict set column_means $column [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    }
    set mean [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
    set spread [expr { [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] }]
    dict set result $corner spread $spread
    dict set result $corner offsets [dict map { column value } $column_means { expr { $value - $mean } }]
  }
  return $result
}

proc spread_text { spread } {
  return [format "%.1f ps at slow, %.1f ps at fast" \
    [dict get $spread slow spread] [dict get $spread fast spread]]
}

proc branch_buffers { column } {
  set block [ord::get_db_block]
  set names [list clock_branch_$column]
  for { set k 1 } { [$block findInst clock_branch_${column}_$k] ne "NULL" } { incr k } {
    lappend names clock_branch_${column}_$k
  }
  lappend names clock_tap_$column
  return [lmap name $names { $block findInst $name }]
}

set tile_columns [tile_clock_pins]
set tile_spread [tile_pin_spread $tile_columns]
set tile_spread_before [spread_text $tile_spread]
set tile_pin_limit $::env(CRAS_ECO_TILE_PIN_SPREAD)
set tile_pin_swaps {}
set settled {}
while { [llength $tile_pin_swaps] < $::env(CRAS_ECO_TILE_PIN_SWAPS) } {
  set wide [expr { [dict get $tile_spread slow spread] >= [dict get $tile_spread fast spread] ? "slow" : "fast" }]
  if { [dict get $tile_spread $wide spread] <= $tile_pin_limit } {
    break
  }
  # The column furthest from the mean at the wider corner, of those not settled.
  set worst ""
  dict for { column offset } [dict get $tile_spread $wide offsets] {
    if { $column ni $settled && ($worst eq "" || abs($offset) > abs($worst_offset)) } {
      set worst $column
      set worst_offset $offset
    }
  }
  if { $worst eq "" } {
    break
  }
  set step [expr { $worst_offset < 0 ? "SL L L R" : "R L L SL" }]
  set kept 0
  foreach inst [branch_buffers $worst] {
    set master [$inst getMaster]
    set flavour [regsub {.*_ASAP7_75t_} [$master getName] {}]
    if { ![dict exists $step $flavour] || [swap_flavour $inst [dict get $step $flavour]] == 0 } {
      continue
    }
    set trial [tile_pin_spread $tile_columns]
    if { max([dict get $trial slow spread], [dict get $trial fast spread]) \
         < max([dict get $tile_spread slow spread], [dict get $tile_spread fast spread]) } {
      set tile_spread $trial
      lappend tile_pin_swaps "[$inst getName] [$master getName] to [[$inst getMaster] getName]"
      set kept 1
      break
    }
    $inst swapMaster $master
  }
  if { !$kept } {
    lappend settled $worst
  }
}
utl::info FLW 977 "eco: tile clock pins within $tile_spread_before before, [spread_text $tile_spread] after [llength $tile_pin_swaps] threshold swaps on the column branches"
foreach swap $tile_pin_swaps {
  utl::info FLW 978 "eco: tile clock pins, $swap"
}

# Setup: every L and R cell on a path with less than CRAS_ECO_SETUP_MARGIN ps
# at either corner goes to SLVT, until no path is that short or none has a
# cell left to swap. The margin covers the difference between this stage's
# timing and sign-off's (0.4 ps on clean run 3's database). The ECO stops if the
# top's own SLVT share passes 15%, far under the 28% allowed, because a miss
# that needs that many swaps needs a new placement rather than an ECO.
set slvt_limit 15.0
set setup_margin [expr { $::env(CRAS_ECO_SETUP_MARGIN) + $setup_offset }]
set setup_swaps 0
for { set pass 1 } { $pass <= 6 } { incr pass } {
  if { [worst_path_slack max] >= $setup_margin } {
    break
  }
  set found {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [swappable [get_property $point pin]]
      if { $inst != "NULL" && ![string match *_SL [[$inst getMaster] getName]] } {
        dict set found $inst 1
      }
    }
  }
  if { [dict size $found] == 0 } {
    break
  }
  foreach inst [dict keys $found] {
    if { [swap_flavour $inst SL] } {
      incr setup_swaps
    }
  }
  set share [slvt_share $block]
  utl::info FLW 961 [format "eco: setup pass %d, %d cells to SLVT, top SLVT share %.2f%%" \
    $pass [dict size $found] $share]
  if { $share > $slvt_limit } {
    error [format "eco: top SLVT share %.2f%% is over %.1f%%" $share $slvt_limit]
  }
}

# Hold: cells on a failing path go up one threshold (SL to L, L to R), one at
# a time, and each swap is taken back if the worst setup slack through the
# cell falls below the setup margin (or below where it was) or the path does
# not gain. A cell can go up twice,
# once for each of its pins on the path.
proc hold_slack { endpoint } {
  set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
  return [expr { [get_property $path slack] - [hold_offset $endpoint] }]
}

# The worst setup slack at any pin of the cell: its outputs for the paths
# through it, and a register's data pin for the path it captures (a slower
# register has a longer setup time). Reading the outputs alone let hold
# swaps of head select copies break their setup by 6.4 ps in a scratch ECO
# on clean run 4's database that aimed at 5 ps of hold on port paths.
proc setup_slack { cell } {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin is_clock] } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Paths are taken apart before the first swap, because a timing update frees
# the path objects. Every trial swap needs a timing update, so a pass takes
# the 200 worst endpoints.
# The swaps aim at CRAS_ECO_HOLD_MARGIN ps of hold rather than zero, since the
# final stage's fill and sign-off's own extraction still move hold by a
# fraction of a ps.
set hold_margin $::env(CRAS_ECO_HOLD_MARGIN)
set hold_swaps 0
set penalized 0
for { set pass 1 } { $pass <= 3 && [worst_hold_slack] < $hold_margin } { incr pass } {
  set failing {}
  foreach { endpoint path } [hold_short_endpoints $hold_margin 200] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend failing $endpoint $pins
  }

  set swaps $hold_swaps
  foreach { endpoint pins } $failing {
    foreach pin $pins {
      set slack [hold_slack $endpoint]
      if { $slack >= $hold_margin } {
        break
      }
      set inst [swappable $pin]
      if { $inst == "NULL" } {
        continue
      }
      set master [$inst getMaster]
      set flavour [dict get {SL L L R R {}} [regsub {.*_ASAP7_75t_} [$master getName] {}]]
      set cell_setup [setup_slack [get_cells -of_objects $pin]]
      set swapped [expr { $flavour eq "" ? 0 : [swap_flavour $inst $flavour] }]
      if { $swapped == 0 } {
        continue
      }
      set penalty [expr { $swapped == 2 ? $::arc_penalty : 0.0 }]
      if { [setup_slack [get_cells -of_objects $pin]] < min($setup_margin, $cell_setup) \
        || [hold_slack $endpoint] - $penalty <= $slack } {
        $inst swapMaster $master
      } else {
        incr hold_swaps
        if { $penalty > 0 } {
          dict set hold_offset [get_full_name $endpoint] [expr { [hold_offset $endpoint] + $penalty }]
          set worst_hold_offset [expr { max($worst_hold_offset, [hold_offset $endpoint]) }]
          incr penalized
        }
      }
    }
  }
  if { $hold_swaps == $swaps } {
    break
  }
}

# Hold by the capture clock: an endpoint still short of the margin after the
# data swaps, whose clock comes from a buffer that drives registers only,
# gets that buffer one threshold faster (R to L, L to SL), which clocks the
# registers on that leaf a few ps earlier. The swap stays only if the
# endpoint gains, the worst setup slack stays at or above the setup margin
# (or where it was), and no more endpoints miss the hold margin than before. Clean run 3
# ended -0.86 ps at FF on pix_ready to a head-select copy, whose leaf
# (port_clock_delay33) arrives about 30 ps after the registers' mean at FF
# and 8 ps at SS, and whose path had no data cell left to swap.
proc hold_short_count { margin } {
  return [expr { [llength [hold_short_endpoints $margin 100000]] / 2 }]
}

proc leaf_buffer { endpoint } {
  set cell [get_cells -of_objects $endpoint]
  set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
  if { $clock_pin eq "" } {
    return NULL
  }
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
    return NULL
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
    return NULL
  }
  return $driver
}

set clock_swaps 0
set clock_swap_names {}
if { [worst_hold_slack] < $hold_margin } {
  set endpoints {}
  foreach { endpoint path } [hold_short_endpoints $hold_margin 200] {
    lappend endpoints $endpoint
  }
  foreach endpoint $endpoints {
    set slack [hold_slack $endpoint]
    if { $slack >= $hold_margin } {
      continue
    }
    set leaf [leaf_buffer $endpoint]
    if { $leaf eq "NULL" } {
      continue
    }
    set master [$leaf getMaster]
    set flavour [dict get {R L L SL SL {}} [regsub {.*_ASAP7_75t_} [$master getName] {}]]
    if { $flavour eq "" } {
      continue
    }
    set setup_before [worst_path_slack max]
    set short_before [hold_short_count $hold_margin]
    if { ![swap_flavour $leaf $flavour] } {
      continue
    }
    set setup_after [worst_path_slack max]
    set short_after [hold_short_count $hold_margin]
    set gained [hold_slack $endpoint]
    if { $gained <= $slack || $setup_after < min($setup_margin, $setup_before) || $short_after > $short_before } {
      $leaf swapMaster $master
      utl::info FLW 966 [format "eco: clock swap of %s for %s taken back (hold %.2f to %.2f ps, setup %.1f to %.1f ps, endpoints short %d to %d)" \
        [$leaf getName] [get_full_name $endpoint] $slack $gained $setup_before $setup_after $short_before $short_after]
    } else {
      incr clock_swaps
      lappend clock_swap_names [$leaf getName]
      utl::info FLW 966 [format "eco: clock swap of %s to %s for %s (hold %.2f to %.2f ps, setup %.1f to %.1f ps)" \
        [$leaf getName] $flavour [get_full_name $endpoint] $slack $gained $setup_before $setup_after]
    }
  }
}

# BALANCE
# An endpoint still short of the hold margin has a window between hold at
# FF and setup at SS narrower than the steps so far: each threshold step up
# of a data cell costs the pix_ready paths 3 to 4 ps of setup at SS for a ps
# of hold at FF, and a capture leaf's step moves every register on the leaf.
# Here each cell on the worst hold paths and on the worst setup paths, and
# their capture leaf buffers, is tried one threshold up and one down, and the
# one step that most raises the lesser of the worst hold slack less its
# margin and the worst setup slack less its margin is kept, round by round,
# while that figure rises by more than 0.05 ps. A step into a cell whose arcs
# differ between the corners carries the arc penalty on the endpoints whose
# short paths pass through it.
proc balance_figure {} {
  return [expr { min([worst_hold_slack] - $::hold_margin, [worst_path_slack max] - $::setup_margin) }]
}

proc balance_candidates {} {
  set found {}
  foreach { endpoint path } [hold_short_endpoints $::hold_margin 20] {
    set name [get_full_name $endpoint]
    foreach point [get_property $path points] {
      set inst [swappable [get_property $point pin]]
      if { $inst ne "NULL" } {
        dict lappend found $inst $name
      }
    }
    set leaf [leaf_buffer $endpoint]
    if { $leaf ne "NULL" } {
      dict lappend found $leaf {}
    }
  }
  foreach path [find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 20 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [swappable [get_property $point pin]]
      if { $inst ne "NULL" } {
        dict lappend found $inst {}
      }
    }
    set leaf [leaf_buffer [get_property $path endpoint]]
    if { $leaf ne "NULL" } {
      dict lappend found $leaf {}
    }
  }
  return $found
}

set balance_steps {}
set figure [balance_figure]
for { set round 1 } { $round <= 12 && $figure < 0 } { incr round } {
  set best {}
  set best_figure $figure
  dict for { inst names } [balance_candidates] {
    set master [$inst getMaster]
    set flavour [regsub {.*_ASAP7_75t_} [$master getName] {}]
    set names [lsort -unique [lsearch -all -inline -not -exact $names {}]]
    foreach other [dict get {SL {L} L {SL R} R {L}} $flavour] {
      set swapped [swap_flavour $inst $other]
      if { $swapped == 0 } {
        continue
      }
      set step_penalties {}
      if { $swapped == 2 && ![corner_consistent [[$inst getMaster] getName]] } {
        foreach name $names {
          lappend step_penalties $name [name_offset $name]
          dict set hold_offset $name [expr { [name_offset $name] + $arc_penalty }]
        }
        set worst_hold_offset [expr { $worst_hold_offset + $arc_penalty }]
      }
      set trial [balance_figure]
      if { $trial > $best_figure + 0.05 } {
        set best [list $inst $other $step_penalties]
        set best_figure $trial
      }
      foreach { name offset } $step_penalties {
        dict set hold_offset $name $offset
      }
      if { [llength $step_penalties] } {
        set worst_hold_offset [expr { $worst_hold_offset - $arc_penalty }]
      }
      $inst swapMaster $master
    }
  }
  if { [llength $best] == 0 } {
    break
  }
  lassign $best inst other step_penalties
  set from [[$inst getMaster] getName]
  swap_flavour $inst $other
  foreach { name offset } $step_penalties {
    dict set hold_offset $name [expr { $offset + $arc_penalty }]
    set worst_hold_offset [expr { max($worst_hold_offset, $offset + $arc_penalty) }]
  }
  lappend balance_steps [$inst getName]
  utl::info FLW 970 [format "eco: balance round %d, %s from %s to %s, figure %.2f to %.2f ps" \
    $round [$inst getName] $from [[$inst getMaster] getName] $figure $best_figure]
  set figure $best_figure
}

set share [slvt_share $block]
report_slack 962 "after $setup_swaps swaps for setup, $hold_swaps for hold ($penalized judged with the arc penalty), $clock_swaps clock buffers for hold and [llength $balance_steps] balance steps"
utl::info FLW 963 [format "eco: top SLVT share %.2f%%" $share]

# REPORTS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/5_4_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/5_4_eco_hold.rpt

# OUTPUT
# The extraction stays in this session's block and would be written with it,
# so the swaps are copied onto a fresh read of the routed database instead.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/5_3_fillcell.odb
set routed_block [[$routed getChip] getBlock]
set copied 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set copy [$routed_block findInst [$inst getName]]
  if { [[$copy getMaster] getName] ne $master } {
    $copy swapMaster [$routed findMaster $master]
    incr copied
  }
}
# V1 corner spacing, which the router does not know (via_corners.tcl): the
# routed V1 that lie diagonally too close to a cell's own V1 slide along
# their M2 track. The threshold swaps above keep every layout, so this reads
# the final shapes.
source $::env(SHARED_SCRIPTS)/via_corners.tcl
set via_moves [via_corners::mend $routed_block]
odb::write_db $routed $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 964 "eco: $copied cells of another threshold and $via_moves V1 moves written to 5_route.odb"
