source $::env(CRAS_TOP_SCRIPTS)/geometry.tcl

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set die_height [cras::um [$die yMax]]
lassign [cras::core] core_x0 core_y0 core_x1 core_y1
set spine_y [cras::spine_centre_y]
set corner 10.0

# SOUTH EDGE
# The clocks enter in the channel between tile columns 1 and 2, below the
# root of their trunk on the spine's centre line.
set root_x [cras::array_centre_x]
set_io_pin_constraint -pin_names [port_names {clk axi_clk}] \
  -region [format "bottom:%.2f-%.2f" [expr {$root_x - 2}] [expr {$root_x + 2}]]

# WEST EDGE
# The resets enter on the spine's centre line, where their synchronizers sit
# in the head. The segment input takes the northern half and the test ports
# the southern half.
set_io_pin_constraint -pin_names [port_names {rst_n axi_rst_n}] \
  -region [format "left:%.2f-%.2f" [expr {$spine_y - 3}] [expr {$spine_y + 3}]]
set_io_pin_constraint -pin_names [port_names {seg_valid seg_data[*] seg_ready}] \
  -region [format "left:%.2f-%.2f" [expr {$spine_y + 5}] [expr {$die_height - $corner}]]
set_io_pin_constraint -pin_names [port_names {scan_en test_mode scan_in[*] scan_out[*]}] \
  -region [format "left:%.2f-%.2f" $corner [expr {$spine_y - 5}]]

# NORTH EDGE
# The AXI port sits over the head, east of the edge-list SRAM in the north-west corner.
lassign [cras::master_size fakeram_256x128] ram_width
set axi_x0 [expr {$core_x0 + $ram_width + [cras::keepout]}]
set axi_x1 [expr {$core_x0 + [cras::head_width]}]
set_io_pin_constraint -pin_names [port_names {s_axi_*}] \
  -region [format "top:%.2f-%.2f" $axi_x0 $axi_x1]

# EAST EDGE
set_io_pin_constraint -pin_names [port_names {pix_valid pix_data[*] pix_ready}] \
  -region [format "right:%.2f-%.2f" $corner [expr {$die_height - $corner}]]
