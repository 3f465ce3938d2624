source $::env(PLATFORM_DIR)/setRC.tcl

# SIGNAL LAYERS
# The platform's M2 is 1.56 times as resistive as the extraction rules and
# its capacitance above the design's fit, so the global route's estimate read
# route 3's stall loop 1.52 times as long as extraction did (-147.4 against
# +67.1 ps). These are the rules' resistances on M2 to M7 and the fitted M2
# capacitance (scripts/rc_correlation.tcl, run record Global-route
# parasitics against extraction).
set_layer_rc -layer M2 -resistance 2.97125E-02 -capacitance 1.384E-01
set_layer_rc -layer M3 -resistance 3.12870E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 1.80365E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.89934E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.18795E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25095E-02 -capacitance 1.47030E-01
