Release 3.0 trial at 833 ps
===========================

The trial built release 2.3.1's RTL at 833 ps with release 2.3's flow
unchanged, on 2026-12-23 from 06:52 to 07:03 UTC, on a working tree of
``4c6e801`` (the functional constraints at 833 ps, ``rst_n`` at 471.5 ps),
with eight threads. ``make flow-gds`` took 10 minutes 38 seconds from the RTL
to GDS, and the final DEF has the checksum ``67d87e35…27d591a6``. The same
layout was built in an earlier session from the same commit with the same
figures.

Synthesis and placement
-----------------------

Synthesis gave 63,835 cells (release 2.3: 62,190) and 12,082 registers. Its
estimate put the worst register path at +1.0 ps against the period less the
flow's 5% synthesis margin, a lane product fed by a matrix entry through 24
cells, mostly majority gates on SLVT. Placement repair started from 18
endpoints short of its 10 ps margin by up to 33.0 ps, and ended with every
endpoint within the margin::

        0 |  ... |  -33.027 |     -181.6 |     18 | u_pass_row...u_matrix.magnitude_entry[3]/D
    final |  ... |   24.423 |        0.0 |      0 | u_pass_col.g_lanes[7].u_lane.total[27]/D

``make report-path-classes`` read the placed layout (ideal clocks, placement
estimates) and the final one (its tree and its own parasitics) at SS. The
specification's section "Trial at 833 ps" gives the table by class. No
endpoint of either layout has negative slack. Six endpoints of the placed
layout and two of the final one are below +20 ps::

    placed  all  14110 endpoints  below 0: 0  below +20: 6  worst +17.8 u_pass_row.u_output.g_word[1].joint_half[17]
    final   all  14110 endpoints  below 0: 0  below +20: 2  worst +18.7 u_retire.request_head[0]

By unit on the final layout, the worst endpoints are ``u_retire`` +18.7 ps
(request stage, from ``req_valid``), ``u_pass_row`` +19.9 ps and
``u_pass_col`` +22.1 ps (lane ``difference[27]``), ``u_dequant`` +24.5 ps,
``u_intake`` +33.3 ps (``coef_valid`` to ``entry_data[1][55]``) and
``u_resbank`` +38.3 ps.

Worst paths of the final layout
-------------------------------

``make report-paths`` gave the five worst setup paths at SS::

    max 1  slack 18.7 ps  req_valid -> u_retire.request_head[0], 8 cells, 225.0 ps
    max 2  slack 19.9 ps  row lane 10 step_flip -> difference[27], 27 cells, 634.0 ps
           clock at launch 246.3 ps, at capture 209.4 ps, capture minus launch -36.9 ps
           parting at clkbuf_leaf_21_clk/Y after 5 common cells, pessimism removed 23.7 ps
    max 3  slack 20.1 ps  req_valid -> u_retire.request_head[1]
    max 4  slack 21.2 ps  row lane 6 step_flip -> difference[27], 26 cells, 633.6 ps
           clock at launch 251.8 ps, at capture 211.2 ps, capture minus launch -40.6 ps

The lane paths lose 37 to 41 ps to the clock. A lane's ``step_flip`` is
clocked through the product's clock gate and ``difference`` through its own,
and the two gates hang from two leaf buffers of one parent whose outputs
differ by 28 ps. The lane registers do not share their low branches.

Area and clock
--------------

``scripts/cell_classes.py`` on the final DEF::

    class                              cells       um2
    logic                              51021    4436.9
    flops                              12082    4429.6
    repair buffers and inverters        4368     320.6
    hold buffers                        1457      88.7
    clock tree buffers                  1271     222.5
    clock gates                          406     112.5
    spare cells                         4470     357.7
    cells                              75075    9968.4
    utilization over the L 52.07%, cells allowed at 52.0% 9939.6 um2, +28.7 um2 against it

Against release 2.3 the logic takes 78.7 µm² more and the tree 47.1 µm² more
(1,271 buffers against 924). The spare-cell rules placed 198 islands
(release 2.3: 190). The clock report on the final layout and its own
parasitics::

    corner slow  flops min 194.6 mean 234.8 max 268.8 late max 290.5
    ok   slow: global skew     74.1 ps over 12204 sinks, nominal arrivals, target 80
    ok   slow: port registers  253 registers, nominal mean 199.5, farthest 9.9 ps, 0 outside 30 ps
    corner fast  flops min 121.5 mean 145.2 max 167.3 late max 179.7

The earliest port register (194.6 ps) is 40.2 ps ahead of the mean of all
flops at SS and 23.7 ps at FF, inside the 41.65 ps of sign-off at 833 ps by
1.5 ps and outside the 35 ps target.

Sign-off of the trial
---------------------

``signoff run signoff/iqt_1200.toml`` ran on the trial's layout from 07:03
to 08:03 UTC with six cores::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    ERROR ir           0 of 1 items passed
            error run: the workload's power is not known (period/clk: the workload test=workload runs clk
            at 0.943 ns, and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload)
    FAIL  goals        ... fail cell_area_um2: 9968.4 (at most 9940)
    figures: ... synth_cells=63817 ... period_ns=0.833 setup_slack_ns=0.023922 hold_slack_ns=0.008517
    SIGNOFF FAIL iqt_1200 (not signed off): 25 passed; failed: power, ir, goals, record

Sign-off gives +23.9 ps of setup at SS and +8.5 ps of hold at FF at 833 ps,
and every other check of the layout passes (drc, lvs, routing, electrical,
equiv, gatesim, crossings). The power and drop checks need the workload run
at the grade's period: the speed grade's configuration now runs the
workload with ``+period_ns=0.833``, which the locked bench takes. The
record check fails until the grade has a row in ``runs/signoff.csv``. The
cell area stays the one target of the layout that the trial misses.

Attempts on the trial
---------------------

Two flow settings were tried at placement on the trial, each for area:

=================================  ===========  ===============  ================  ===========
Run                                Synthesis    Short before     Repaired, before  Movable
                                   cells        repair           legalizing        area
=================================  ===========  ===============  ================  ===========
trial, synthesis margin 5%         63,835       18 ends, −33.0   +24.4             9,249.3 µm²
synthesis margin 3%                64,245       108 ends, −64.8  +14.0             9,290.6 µm²
trial, then power recovery         63,835       as the trial     as the trial      9,249.3 µm²
=================================  ===========  ===============  ================  ===========

A smaller synthesis margin gave more cells, 41 µm² more after placement and
10 ps less slack, so the 5% margin stays. The router's power and area
recovery (``repair_timing -recover_power 100``) changed no cell of the
placed trial, with or without a setup margin, so it gives no area here.
