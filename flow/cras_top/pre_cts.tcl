# CLOCK WIRES
# The tree is routed on M4 and M5, so the builder and the repair after it take
# M5's resistance instead of the platform's average over the stack.
set_wire_rc -clock -layer M5

# STAGE GATES
source $::env(SHARED_SCRIPTS)/clone_clock_gates.tcl

# CLOCK TRUNK
# Off by default. The trunk matched the taps but left the spread inside each
# local tree (run record Top clock tree 5).
if { [info exists ::env(CRAS_CLOCK_TRUNK)] && $::env(CRAS_CLOCK_TRUNK) } {
  source $::env(CRAS_TOP_SCRIPTS)/clock_trunk.tcl
}
