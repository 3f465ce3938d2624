source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

set db [ord::get_db]
set block [ord::get_db_block]

# THRESHOLD SWAPS
# The L and SL cells of the kit share one layout, so these need no new routing.
# An SLVT clock gate needs about 10 ps less enable setup, and its gated clock
# comes about 4 ps earlier at SS, which moves the registers' mean arrival and
# so the stall budget's origin with it.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set clock_gate [string match ICGx*_ASAP7_75t_L $master]
  set enable_driver [expr { [string match *_enable_driver [$inst getName]] && [string match *_ASAP7_75t_L $master] }]
  if { !$clock_gate && !$enable_driver } {
    continue
  }
  set flavour [$db findMaster [regsub {_L$} $master _SL]]
  if { $flavour == "NULL" } {
    error "eco: no SLVT cell for $master"
  }
  $inst swapMaster $flavour
  incr swapped
}
if { $swapped == 0 } {
  error "eco: no clock gate or enable driver left to swap"
}

# V1 CORNER SPACING
# The router does not know the V1 corner spacing (via_corners.tcl): routed V1
# that lie diagonally too close to a cell's own V1 slide along their M2 track.
# Every tile of the top is a copy of this layout, and sign-off's DRC samples
# only part of the tile, so the whole block is searched here.
source $::env(SHARED_SCRIPTS)/via_corners.tcl
set via_moves [via_corners::mend $block]

write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 941 "eco: $swapped clock gates and enable drivers to SLVT, $via_moves V1 moves"
