Flat check reference: pix_ready at FF against sign-off
======================================================

On clean run 5 (commit f1e47d1) the top's sign-off met hold at FF on
``pix_ready`` to ``u_out_fifo.head_select[0]`` by 1.22 ps, while the flat
timing check read the same path at -8.5 ps, one of 13 hold failures at FF.
We read the difference term by term on clean run 5's data
(``/var/cache/cras-clean5``, read only). The flat side is the check's own
loading script (``scripts/flat_load.tcl``) in one-corner ``sta`` sessions
with two to four threads, with ``report_checks -format full_clock_expanded``
on the path added. The sign-off side is the ``hold.rpt`` and ``sta.tsv`` of
the top's sign-off run (``timing/func/FF``). Both read the same top netlist,
the same SPEF from sign-off's extraction and the same ``func`` SDC.

Cause
-----

The whole difference lies in the register from which the port budgets
count. The SDC helper counts every budget from the register nearest the mean
clock arrival of the registers that it sees, each taken midway between its
early and late arrival. In the top's sign-off the tiles and SRAMs are macros,
so it sees the top's 7,931 registers. In the flat check it also saw the
19,480 tile registers and 20 SRAM read clock pins, which arrive earlier. At
FF that mean was 415.6 ps against 425.4 ps, and the chosen register lay in
tile 4. Sign-off's report of the path::

    0.3982 ^ u_head.u_subdiv.curve3[79]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.3982 ^ input external delay
    0.3992 ^ pix_ready (in)
    0.4848 v u_out_fifo.head_select[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
    0.4694 ^ u_out_fifo.head_select[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0012   slack (MET)

The flat check's, before the change::

    0.3885 ^ g_tile[4].u_tile/u_accumulate.older_sum[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.3885 ^ input external delay
    0.3895 ^ pix_ready (in)
    0.4751 v u_out_fifo.head_select[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
    0.4694 ^ u_out_fifo.head_select[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0085   slack (VIOLATED)

Every other line of the two reports, the clock tree to both registers, each
data cell and wire, uncertainty, reconvergence pessimism and hold time,
agrees to 0.1 ps.

================================================ ============== ============== ===========
hold at FF, ``pix_ready`` to ``head_select[0]``  sign-off       flat check     difference
(ps)                                                            before
================================================ ============== ============== ===========
registers in the mean                            7,931 (top)    27,431
mean arrival, midway between early and late      425.43         415.56         -9.87
reference register, midway                       425.45         415.55         -9.90
reference register, early (input delay origin)   398.2          388.5          -9.7
input delay (``-min``)                           0              0              0
``pix_ready`` to the D pin                       86.6           86.6           0
capture clock at ``head_select[0]``, early       469.4          469.4          0
uncertainty                                      8.0            8.0            0
reconvergence pessimism                          0              0              0
library hold time                                6.2            6.2            0
slack                                            +1.2           -8.5           -9.7
================================================ ============== ============== ===========

Of the 9.7 ps, 9.9 ps is the move of the mean. The other 0.2 ps comes back
because the two reference registers sit at different depths of the tree, so
the 5% derates open their early and late arrivals by different amounts
(27.2 ps and 27.05 ps below the midpoint). The other terms contribute
nothing:

* Derates. One SDC, with 5% on cells and nets, early and late, in both.
* Parasitics. Both read the top's ``FF.spef`` of sign-off's extraction, and
  the flat check adds the tile's only inside the tiles, which this path never
  enters.
* Tile views against the flat netlist. The tile's Liberty view (sign-off) and
  its netlist with parasitics (flat check) load the top's tree differently at
  the tile clock pins, but the top's arrivals at both registers of this path
  read the same (398.2 and 469.4 ps). The view only mattered through the
  mean.
* Uncertainty. 8 ps of hold in both.
* SRAM clock pins. ``sta`` has no database, so the helper cannot tell the
  four SRAM read clock pins of the top from registers and counts them,
  425.41 ps against sign-off's 425.43 ps for the top alone. This moved no
  register choice.

At SS the same cause ran the other way. The mean over both levels was
685.5 ps against 704.8 ps for the top, so the flat check read setup on
``pix_ready`` to ``head_select[3]`` at +18.1 ps where sign-off reads
+1.43 ps, and failed nine ``pix_data`` outputs by up to 9.8 ps that sign-off
meets. The figure of 421.1 ps for both levels at FF in run record Clean
run 5 is the clock skew check's register mean, read without derates and
without the early groups, and not the helper's mean.

Fix
---

The specification (Timing budgets) now states that the top's budgets count
from the top's own registers' mean at each corner, as sign-off computes it.
The flat check follows it. While the SDC is read, ``flat_load.tcl`` stops the
clock at every tile's clock pin and at the SRAM clock pins with
``set_sense -type clock -stop_propagation`` and lets it through again with
``-positive`` before any path is timed. It prints the reference register of
each clock and fails if that register lies in a tile or if ``clk`` has none.
A first version used ``set_disable_timing`` and ``unset_disable_timing``
instead. After the unset, OpenSTA read the tiles' clock nets with about 70%
more load (6.57 against 11.58 fF at ``g_tile[7].u_tile/clkbuf_0_clk/Y``), and
the tile registers' clocks came 15 ps later at FF and 29 ps later at SS,
which the clock sense does not do. With the clock sense, the tile's clock
path to ``g_tile[7].u_tile/u_cross.in_row[3]`` reads exactly as before the
change.

The report also names the stall loop and the broadcast, each with its worst
slack, the launch and capture clock arrivals and their skew, on lines that
begin ``stall loop setup at SS:``, ``broadcast hold at FF:`` and so on, and
``flat_timing.sh`` repeats setup at SS and hold at FF at the end.

Results
-------

``scripts/flat_timing.sh timing`` with both corners on clean run 5's data,
after the change::

    reference clk u_bcast.touched[70]$_SDFF_PN0_/CLK
    reference mean clk 704.8 ps over the top's registers, 685.5 ps over both levels
    reference clk u_head.u_subdiv.curve3[79]$_DFF_P_/CLK
    reference mean clk 425.4 ps over the top's registers, 415.6 ps over both levels
    stall loop setup at SS:            slack   0.039 ns  launch  0.651 ns  capture  0.544 ns  skew  -0.107 ns  g_tile[0].u_tile/u_drain.hazard$_SDFF_PN0_ -> g_tile[6].u_tile/u_cross.u_product_gate.u_icg_copy2/ENA
    broadcast setup at SS:             slack  -0.036 ns  launch  0.651 ns  capture  0.616 ns  skew  -0.035 ns  u_bcast.bc_row[3]$_DFF_P_ -> g_tile[7].u_tile/u_cross.in_row[3]$_DFF_P_/D
    stall loop hold at FF:             slack   0.076 ns  launch  0.333 ns  capture  0.418 ns  skew   0.085 ns  u_bcast.input_empty$_SDFF_PN0_ -> u_head.u_subdiv.u_gate.u_icg_copy11/ENA
    broadcast hold at FF:              slack   0.034 ns  launch  0.347 ns  capture  0.443 ns  skew   0.096 ns  u_bcast.bc_ya[0]$_DFF_P_ -> g_tile[0].u_tile/u_cross.in_ya[0]$_DFF_P_/D
    flat timing: 2 of 2 corners failed, 0 lines missing

Both reference registers are those that sign-off chose. The failing
endpoints were listed in separate sessions with the committed loading script
before (``f1e47d1``) and after the change:

================================================= ================ ================ ================
check (ps)                                        sign-off         flat before      flat after
================================================= ================ ================ ================
hold at FF, ``pix_ready`` to ``head_select[0]``   +1.22            -8.5             +1.22
setup at SS, ``pix_ready`` to ``head_select[3]``  +1.43            +18.1            +1.43
hold at FF, failing endpoints                     0                13               5
setup at SS, failing endpoints                    0                11               2
broadcast setup at SS                             top half only    -36.1            -36.1
stall loop setup at SS                            top half only    +39              +39
================================================= ================ ================ ================

The 13 hold failures at FF before were the six ``pix_ready`` paths to head
select copies (-8.5 to -7.3 ps), two from ``seg_valid`` (-1.6 and -1.1 ps)
and five paths between the levels. Those five remain, with the same slack,
and are the flat check's real hold failures at FF:

* ``g_tile[3].u_tile/u_accumulate.acc_wdata[46]`` to
  ``g_tile[3].u_acc_lo.u_macro/wdata_in[46]``, -1.85 ps, and three such
  paths into tile 7's ``u_acc_lo`` macro (-1.03, -0.06 and -0.02 ps)
* the scan link from ``g_tile[0].u_tile/u_cross.product_carry[110]`` to
  ``u_head.u_edge_list.u_queue.entry[1][11]`` (SI), -0.15 ps

The 11 setup failures at SS before were the broadcast into tile 7
(``in_row[3]`` -36.1 ps, ``in_row[1]`` -17.9 ps) and nine ``pix_data``
outputs. The broadcast remains.

Failure on a bad input
----------------------

After the change the check was run on two bad inputs, with ``FF`` alone:

* a tile SPEF path that does not exist: ``FAIL no file
  /tmp/h_flat/no_such/FF.spef``, exit status 1;
* a copy of the ``func`` SDC whose core budgets count from ``-clock clk``
  instead of the helper's reference: ``FAIL no reference register for clk:
  the port budgets do not count from the registers' mean``, exit status 1.

A scratch copy of the loading script that stopped only the SRAM clock pins,
not the tiles', ended with ``FAIL reference register of clk in
g_tile[4].u_tile``.

Not done
--------

* TT and the ``shift`` mode were not read, and the flat check times only
  ``func`` at SS and FF.
* The other ports' paths (``seg_*``, AXI4-Lite, scan) were compared by their
  failure counts only, not term by term.
* The check ran from ``scripts/flat_timing.sh`` with its inputs pointed at
  clean run 5's folders, not from ``make own-checks``.
* The five hold failures between the levels at FF and the broadcast at SS
  have no fix here.
