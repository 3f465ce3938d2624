Top placement 3: registered credit return
=========================================

Run "cras_top placement 3" placed ``cras_top`` from the same floorplan as
placement 2 with three RTL changes: the drain registers the output FIFO's
credit return (``credit_return`` in ``cras_drain``) and ``OUT_FIFO_DEPTH`` is
13 to cover the longer round trip, the segment input takes ``FLAT_TOL`` with
each record, and the drain decodes accumulator codes up to 0x8FFF as positive.
The tile view came from the tile's placed database (ideal clocks inside the
tile). ``make top-report`` ran on 4 threads. ::

    [INFO FLW-0911] scan_stitch: 7921 core flops in chains 0 to 15, 60 axi_clk flops in chain 16
    [INFO RSZ-0099] Repairing 19 out of 19 (100.00%) violating endpoints...
    tns max 0.00
    wns max 0.00
    worst slack max 0.53
    Total         11678258        737829            6.32%             0 /  0 /  0

In placement 2 the flop that returned the pop to the drain's credit counter
was pulled to its load at the spine centre, 250 um from ``pix_ready``. With
a second flop behind it in the drain, the first one stays beside the east
pins, and the pixel-ready path now ends on the FIFO's own read pointer and
lap bit in the east strip, 8 gates after the pin. It meets by 0.5 ps.
The stall loop meets by 4.3 ps, with 161 ps from the tile's clock pin to
its hazard pin, 644 ps in the top and 161 ps of setup at the stall pin,
all with ideal clocks inside the tile.

========================== ================ ================
figure                     placement 2      placement 3
========================== ================ ================
WNS / TNS at SS            -52.8 / -139.6   +0.5 / 0.0
worst path                 ``pix_ready``    ``pix_ready`` to read pointer
stall loop, worst tile     +3.9             +4.3
global route overflow      0                0
synthesized cells          about 37,900     40,005 with macros and tiles
utilization                52.4%            51.9% (core 603.6 x 201.4 um)
========================== ================ ================

The tile view here has ideal clocks, so the loop's figure leaves out the
clock gates' early arrival inside the tile. That is judged from the clock
tree on, with the tile's final views.
