Top route 9 ECO B: the ECO times the endpoints as sign-off does, and balances the pix_ready windows
===================================================================================================

Clean run 4 (commit df12b98, top route 9) ended SIGNOFF FAIL on one item:
hold -0.52 ps at FF on ``pix_ready`` to ``u_out_fifo.head_select[3]``
(-0.004 ps on ``[5]``), where its ECO stage had read every hold at 2.0 ps or
more (run record Clean run 4). This run is a scratch ECO stage of the flow
at commit 396b372 on clean run 4's routed database (``5_3_fillcell.odb``),
followed by the flow's final stage (the FINISH settings of df12b98, which
396b372 does not change) and a sign-off run without ``--record``
(``signoff run signoff/cras_top.toml -j 8`` with the tile views and GDS of
clean run 4's hand-off folder). Clean run 5 runs the same flow from a
fresh clone.

Diagnosis on clean run 4's database
-----------------------------------

Read with the sign-off's Liberty and SPEF and the ``func`` SDC, one corner a
session as sign-off times (``openroad``, ``report_checks -format
full_clock_expanded``), and again with both corners in one session as the
ECO stage times:

* Reference register. The port budgets count from the register that the
  sign-off's SDC helper finds nearest the registers' mean clock arrival. One
  corner a session it is ``u_head.u_subdiv.p0_1[1]`` at FF (early arrival
  398.0 ps) and ``u_head.u_subdiv.b1[22]`` at SS (late arrival 750.5 ps).
  With both corners in one session it is one register for both,
  ``u_out_fifo.bank_row[291]``, at 399.6 ps early at FF and 748.0 ps late at
  SS. Every clock arrival and data delay of the path to ``head_select[3]``
  is the same in both sessions; the 1.6 ps at FF and the data path's other
  edge make the ECO's hold read 2.0 ps where sign-off reads -0.52 ps. Run
  record Top route 8 left this offset's cause open.
* Timing arcs. The kit's fast-corner RVT library of simple cells is of a
  later release than the slow corner's (library name ``..._FF_nldm_250407``
  against ``..._SS_nldm_211120``); its ``XNOR2x2_ASAP7_75t_R`` has six timing
  arc sets with conditional and non-unate arcs, the slow corner's four
  (OpenROAD warns STA-1111 when both are read). With both corners in one
  session the fast corner is timed through the slow corner's arc set.
  Swapping each of four head select copies' ``XNOR2x2`` from L to R read
  3.47 to 3.52 ps more hold at FF in the ECO session, and 2.64 to 3.07 ps
  one corner a session (setup at SS -12.14 to -12.34 ps in both).
* Windows. A threshold step up of a data cell on these paths costs 3 to
  4 ps of setup at SS for each ps of hold at FF (``AND2x2`` L to R: +2.4 and
  -9.2 ps; the capture flop L to R: +0.85 to 2.3 and -20 to -27 ps), and a
  capture leaf buffer's step moves every register on the leaf
  (``port_clock_delay33`` drives ``head_select[1]`` and ``[2]``: a step to
  SLVT that met ``[2]`` broke ``[1]``'s setup by 4.1 ps).

Changes (commits 06b9990 and 396b372)
-------------------------------------

* ``flow/cras_top/eco_reference.tcl``: two sessions of one corner each, side
  by side ahead of ``eco.tcl``, extract the routed database as ``eco.tcl``
  does and write every endpoint within 20 ps of failing (hold at the fast
  corner, setup at the slow one). ``eco.tcl`` reads both files (a missing
  file or an unparsed line stops the stage), holds each endpoint to the hold
  margin plus the amount by which its own timing reads it better, and raises
  the setup margin by the largest such setup amount.
* ``eco.tcl``: a hold swap that touches a cell whose arc sets differ between
  the corners' libraries is judged with ``CRAS_ECO_ARC_PENALTY`` (1 ps) less
  gain, kept on the endpoint for the rest of the stage.
* ``eco.tcl``, balance step: while an endpoint is short of the hold margin,
  each cell on the worst hold and setup paths and their capture leaf buffers
  is tried one threshold up and one down, and the step that most raises the
  lesser of the worst hold less its margin and the worst setup less its
  margin is kept, round by round (at most 12).
* ``CRAS_ECO_HOLD_MARGIN`` from 2 to 1 ps; the ECO settings have a config
  section of their own, so that a change to them reruns the ECO stage and
  not the global route.

Scratch ECO stages on the same database
---------------------------------------

Each variant ran the stage on clean run 4's ``5_3_fillcell.odb``; the last
column is the worst ``pix_ready`` hold at FF read one corner a session on
its output with the sign-off's Liberty and clean run 4's sign-off SPEF:

============================================ ============================== ==================
variant                                      ECO's own summary              one-corner hold
============================================ ============================== ==================
clean run 4's stage (df12b98)                hold WNS 2.0 ps                -0.52 ps (``[3]``)
reference timing, margin 2 ps                4 endpoints short              -1.73 ps (``[2]``)
reference, no swap into such arcs, margin 1  4 endpoints short              -1.41 ps (``[0]``)
reference, arc penalty 1 ps, margin 1        4 endpoints short              not read
reference, arc penalty, balance (396b372)    balance figure +0.14 ps        +1.24 ps (``[2]``)
============================================ ============================== ==================

With the reference timing, the ECO's own reading of the short endpoints
equalled the one-corner reading to 0.01 ps (``[0]`` -1.41, ``[3]`` -0.13,
``[6]`` +0.47, ``[2]`` +0.62 ps in the third variant). The balance step of
396b372 took five steps (``eco: balance round``)::

    head_select[2] flop L to SL   -2.83 to -2.20 ps
    _59543_ AND2x2 L to R         -2.20 to -0.68 ps
    head_select[6] flop L to SL   -0.68 to -0.22 ps
    head_select[0] flop L to SL   -0.22 to -0.09 ps
    head_select[5] flop L to SL   -0.09 to +0.14 ps

A faster capture flop has a shorter setup time at SS and, here, a small
change of hold time at FF, which is the fine step the windows needed. One
corner a session on the stage's output (before the final stage), the
worst ``func`` endpoints read hold +1.24 ps at FF (``head_select[2]``) and
setup +1.37 ps at SS (``u_head.u_split.u_divider.rx[0][116]``); the eight
copies read hold +1.24 to +13.35 ps at FF and setup +1.41 to +13.63 ps at
SS.

Sign-off
--------

The flow's final stage then ran on the stage's output (fill, final report,
GDS), and the sign-off run read it::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed
            fail cras_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       19 of 20 items passed
            fail power_mw: 193.27, recorded as 281.75 (within 5.63)
    SIGNOFF FAIL cras_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

    setup_slack_ns=0.001369 hold_slack_ns=0.001243 die_area_um2=1.2483e+05 cell_area_um2=7830.5

Every check of the top's own layout and timing passed, ``slack`` among them:
setup +1.37 ps at SS and hold +1.24 ps at FF, equal to the one-corner
reading of the stage's output to 0.01 ps. The two failures concern the tile,
not the top's layout: the checkout's
``build/cras_tile`` pointed at clean run 3's tile, so the tile's own report
that the TOML names was not the run that judged clean run 4's hand-off GDS
(``levels``), and the macro power, which takes in the tiles, read 169.4 mW
against clean run 4's 257.9 mW while the top's own internal, switching and
leakage power equal clean run 4's to 0.01 mW (``record``; the cause of
the lower macro power was not read further). The run is
therefore not signed off; clean run 5 judges the same flow with the tile
built in the same run.
