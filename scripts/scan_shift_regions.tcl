# Clock region of every cell with a clock pin, for the region skew of the
# top's shift simulation.
read_db $::env(TOP_ODB)
source flow/cras_top/geometry.tcl

set out [open $::env(REGIONS_FILE) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm CLK] == "NULL" && [$inst findITerm clk] == "NULL"} {
    continue
  }
  if {[$inst getPlacementStatus] == "NONE"} {
    error "scan_shift_regions: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  puts $out "[$inst getName] [cras::clock_region [cras::um [expr {([$box xMin] + [$box xMax]) / 2}]]]"
  incr count
}
close $out
puts "scan_shift_regions: $count cells"
