# PIXEL READY
# pix_ready arrives 650 ps into the cycle and reaches four flops of the FIFO's
# output stage through three gates. Those cells are moved to the pin before
# the repair and the detailed placer, which legalizes them beside it. A fence
# for the output stage made global placement diverge, and with the whole FIFO
# fenced the strip's global route overflowed.
estimate_parasitics -placement
set ready_cells {}
foreach path [find_timing_paths -from [get_ports pix_ready] -path_delay max -group_path_count 100 -endpoint_path_count 10] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { ![get_property $pin is_port] } {
      lappend ready_cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
}
set ready_cells [lsort -unique $ready_cells]
if { [llength $ready_cells] == 0 } {
  error "repair_place: nothing is reached from pix_ready"
}
set block [ord::get_db_block]
set ready_pin [[lindex [[$block findBTerm pix_ready] getBPins] 0] getBBox]
set ready_x [expr { [[$block getCoreArea] xMax] - 2000 }]
set ready_y [$ready_pin yMin]
foreach inst $ready_cells {
  $inst setLocation $ready_x $ready_y
  $inst setPlacementStatus PLACED
}
utl::info FLW 951 "repair_place: [llength $ready_cells] cells behind pix_ready moved to its pin"

# The head select's copies each select one tile's group of pix_data bits, so
# each goes beside the middle of its group's pins instead; at the pix_ready
# pin the farthest copy drove its multiplexers through five buffers and
# missed the port by 22 ps at global route (run record Top clock tree 6).
set group_bits 24
set copies 0
foreach inst $ready_cells {
  if { ![regexp {head_select\\?\[(\d+)\\?\]} [$inst getName] -> group] } {
    continue
  }
  set ys {}
  for { set bit [expr { $group * $group_bits }] } { $bit < ($group + 1) * $group_bits } { incr bit } {
    set bterm [$block findBTerm "pix_data\[$bit\]"]
    if { $bterm eq "NULL" } {
      error "repair_place: no port pix_data\[$bit\] for [$inst getName]"
    }
    lappend ys [[lindex [$bterm getBPins] 0] getBBox]
  }
  set ys [lmap box $ys { expr { ([$box yMin] + [$box yMax]) / 2 } }]
  $inst setLocation $ready_x [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  incr copies
}
if { $copies != 8 } {
  error "repair_place: $copies head select copies among the cells behind pix_ready, expected 8"
}
utl::info FLW 952 "repair_place: $copies head select copies moved beside their pix_data pins"

# Setup repair on placement parasitics at both corners, so that the placed
# slack shows what the floorplan and the RTL leave, the stall loop above all.
# The detailed placer that follows legalizes what the repair adds.
estimate_parasitics -placement
repair_timing_helper -setup
