Tile routes 4 and 5: cloned clock gates and an early hazard flop
================================================================

Runs "cras_tile route 4" and "cras_tile route 5" took the tile from the same
placement (RTL of commit 2563821 with the drain's new gray decode) to GDS.
Both clone the stage clock gates before the tree; route 5 also clocks the
hazard flag flop beside its nearest clock gate. Each ran on 4 threads beside
other runs, the detailed route in 28 to 31 minutes.

An earlier attempt without clones stopped at the global route floor. Its
stall path showed why: the stall arrives 670 ps after the registers' mean
clock (304 ps), and the enable of the product stage's gate, whose clock
arrives at 105 ps, must be set up before the gate's next edge. ::

    [INFO FLW-0921] 5_1_grt: setup WNS -25.6 ps TNS -62.8 ps at slow, stall path slack -25.6 ps, hold WNS 20.0 ps TNS 0.0 ps at fast
                      304.1  304.1   clock network delay (propagated)
                      104.9 1104.9   clock network delay (propagated)
                            u_cross.u_product_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)

A gate that drives a whole stage (486 flops for the product stage) sits near
the root of the tree. ``flow/scripts/clone_clock_gates.tcl`` now splits each
gate's sinks by recursive bisection of their places into groups of at most
40 and gives each group a copy of the gate at its centre, so the copies sit
at the end of the tree. The 12 gates became 57. A trial with groups of 20
(95 copies) was worse at the tree (-18.7 ps) and was stopped, since the
stall then reaches twice as many enables.

``flow/scripts/early_flags.tcl`` (route 5) moves the hazard flop's clock pin
onto the clock net of its nearest gate, so that the stall loop starts at the
depth of the tree where it ends. In the slow view the clock-to-hazard arc
fell from 326 to 251 ps. The offset is listed in the sign-off configuration.

======================================== =============== =============== ===============
figure                                   no clones       route 4         route 5
======================================== =============== =============== ===============
stall slack after the tree               -27.8           -2.1            -2.1
setup WNS / TNS at global route          -25.6 / -62.8   -16.7 / -183.6  -16.5 / -173.5
setup WNS / TNS final (stall path)       stopped         -13.7 / -116.7  -13.9 / -114.8
hold WNS final, fast                     20.0 (route)    15.6            16.2
insertion delay, slow                    283 (route)     207             207
router violations                                        0               0
clock to ``hazard`` in the slow view                     326 ps          251 ps
======================================== =============== =============== ===============

What remains is the stall path: its last 150 ps run from the pin through
three buffers across the tile to the copy of the product stage's enable gate,
about 70 ps of that on the final wire, and the gate's clock still arrives
90 ps before the mean. The miss of 13.9 ps stands in the pending list. Not
run here: the tile sign-off (next run), and the top's loop with these views.
