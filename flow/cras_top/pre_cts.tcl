# CLOCK WIRES
# The structure's nets are routed on M6 and M7, so the estimates from here on
# take M6's resistance for clock nets instead of the platform's average over
# the stack. The global router and its estimate give leaf nets, which reach
# register clock pins, the signal layers (clock_slew_grt.tcl).
set_wire_rc -clock -layer M6

# STAGE GATES
source $::env(SHARED_SCRIPTS)/clone_clock_gates.tcl

# CLOCK STRUCTURE
# The trunk, branches, taps and local trees are built here, and the tree
# builder, which the flow runs next, finds no clock net left to build
# (CTS_ARGS names only the two clock ports' nets, which now reach one buffer
# each).
source $::env(CRAS_TOP_SCRIPTS)/clock_structure.tcl
source $::env(SHARED_SCRIPTS)/early_flags.tcl
source $::env(CRAS_TOP_SCRIPTS)/flag_place.tcl
detailed_placement

# PADS AND TRIM
set ::clock_tree_built 1
read_sdc $::env(CRAS_TOP_SDC)
source $::env(CRAS_TOP_SCRIPTS)/clock_pads.tcl
detailed_placement
