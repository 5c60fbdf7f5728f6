Spare cells of release 2.3
==========================

Release 2.3 adds islands of spare gates and spare flops for metal-only ECOs
(specification, section "Release 2.3"). Global placement chooses the island
sites and keeps them free with placement blockages, and a stage of its own
makes the cells before chain stitching. Four layouts were taken to the
final stage, each with the flow's eight threads, before the one that the
release carries. This record gives what each showed and what changed after
it.

Placement of the islands
------------------------

The first site choice took one placement, chose islands within 3.2 µm of
every target and ran placement again from where it stood, with the sites
blocked. Its targets were the cells of six stages of the retire read cycle
(request, lookup, address, read, select and output) and the port registers.
On release 2.2's scan-swapped database it gave 819 retire targets and 49
islands for them. Finding the targets again after each placement showed that
they moved: rounds of placement added 29, 15 and 16 islands, 98 at retire in
the end, because the read and select stages' cells (the 12-way select and
the repeaters from twelve banks) move with every placement.

Two changes followed. The 5 µm rule was narrowed to retire's request path
(the request, lookup and address stages), since the select and its wires take
the area of a hundred islands and move with each round, and the read and
select stages keep the grid's 15 µm. Placement then holds every target that
no island site covers in place while it goes on around the blockages, and
only the cells under a site move. With both, the rounds added 10, 5 and 6
islands, where they had added 20, 15 and 14 with the narrower targets alone.

Runs to the final layout
------------------------

=====  ====================================================  =============  =========  =========  ================
Run    Islands and targets                                   Notch (SS)     Skew (SS)  Worst      Spares within
                                                                                       distance   5 µm (retire,
                                                                                                  ports)
=====  ====================================================  =============  =========  =========  ================
1      two rows of 3 µm, radius 3.2 µm, one round, six        204.5 ps       70.3 ps    9.94 µm    8 cells beyond
       retire stages, advance 36 ps
2      four rows of 1.6 µm, radius 3.0 µm, three rounds with  200.3 ps       90.3 ps    6.72 µm    3 cells beyond
       targets held, request path alone, advance 42 ps
3      as run 2, worst three paths per retire register, and   199.4 ps       64.4 ps    4.94 µm    none
       advance 39 ps
=====  ====================================================  =============  =========  =========  ================

Notch and skew are the flow's figures of the final stage. The worst
distance is the spare cell check's, from a cell of retire's request path or
a port register to the nearest spare of some gate type.

Run 1 left cells of retire's request path up to 9.9 µm from a spare of each
type. ``rd_comp`` and ``rd_unit`` moved about 6 µm after the tree, in timing
repair, and islands whose rows were 3 µm long put a gate of some types up to
1.5 µm from their middle. The islands were made four rows of 1.6 µm, so that
each type lies within about a micron of the middle, and the placement radius
went from 3.2 to 3.0 µm.

Run 1 also brought the port registers' mean to 204.5 ps, 6.5 ps late with the
36 ps advance of release 2.2. The tree had two more levels (10 against 8).
Run 2 asked for 42 ps and reached 200.3 ps, but a gated branch of the row
pass came 90 ps after the earliest sink. Two trials from run 2's placed
design, each to the final layout, read::

    advance 36 ps: slow 197.4 294.9 skew 76.3, port mean 200.8
    advance 39 ps: slow 195.9 288.9 skew 72.3, port mean 198.7

so the advance became 39 ps.

Run 2 left three cells of the lookup stage up to 6.7 µm from a spare: its
worst path into ``rd_keep`` took a different coverage-map bit after repair.
Placement now covers the cells of the worst three paths into each retire
register, which took 186 targets where one path took 168.

Run 1's layout went through sign-off's timing group. Its ``constrained``
check failed::

    FAIL  constrained  17 of 19 items passed
          fail endpoints/func: 17 endpoints are unconstrained: u_dequant.gen_s5[7].stage_register[21]$_DFF_P_/SI, ...
          fail endpoints/shift: 17 endpoints are unconstrained: ...

Each is the scan input of the flop after a run of gated spare flops in a
chain. The spare gates' enables are tied low, so the timer saw their flops as
unclocked (84 of them, in both modes, since it passes no edge through a gate
whose test enable is held high either). The constraints of both modes now
take those enables as unknown, so the spare flops are clocked and every scan
input after them is timed. ``check_setup`` had printed ``There are 84
unclocked register/latch pins`` and ``There are 101 unconstrained
endpoints`` in functional mode on run 1's layout. With the enables unknown it
printed no warning in either mode on run 2's layout.

Run 3
-----

Run 3 is the flow of the release: 185 islands at first, 190 after the rounds
(106 on the grid, 39 at retire, 17 at the notch's port registers, 12 at the
coefficient port registers, 2 at the reset and 14 at the intake and
descriptors), with 100 spare flops and 12 spare clock gates. The spare cell
check passed::

    spare_cells: 4292 spare cells expected, 0 failures, 68744 logic cells, 164 on the retire read cycle, 253 port registers
    all                         4292     344.28
    block      68744 any         12.19     9.88     15.0
    retire       164 any          4.94     3.03      5.0
    port         253 any          3.97     2.74      5.0
    spare cells: PASS

Cell classes of the final layouts (``scripts/cell_classes.py``):

====================================  =======  =========  =======  =========
Class                                 Release 2.2          Run 3
------------------------------------  ------------------  ------------------
\                                     Cells    µm²        Cells    µm²
====================================  =======  =========  =======  =========
logic                                 50,070   4,386.2    49,640   4,358.2
flops                                 12,081   4,423.1    12,081   4,421.8
repair buffers and inverters          3,814    288.5      4,252    315.0
hold buffers                          1,581    96.7       1,441    85.8
clock tree buffers                    1,056    183.6      924      175.4
clock gates                           406      112.5      406      112.5
spare cells                           0        0.0        4,292    344.3
all                                   69,008   9,490.5    73,036   9,812.9
utilization over the L                         50.86%              51.68%
====================================  =======  =========  =======  =========

The spares take 344.3 µm², 94 µm² more than the plan's 250, because the
request path, the port registers and the control logic took 84 islands where
about 30 were planned. The other classes changed by −22 µm² in all.

The clock report of run 3 passed at both corners: port registers' mean 199.4
and 128.7 ps, global skew 64.4 and 39.7 ps, insertion 280.7 ps, every SRAM
lead in its window, and the 16 ungated spare flops within the port
registers' 30 ps window.

The check seen to fail
----------------------

On release 2.2's final layout, with run 2's island list, the check failed as
it must::

    spare_cells: 4182 spare cells expected, 4182 failures, 69008 logic cells, 138 on the retire read cycle, 253 port registers
    FAIL: spare_retire_001_tielo_0 (TIELOx1_ASAP7_75t_SL) is missing
    ...
    spare cells: FAIL

Its distances read as missing, since the layout has no spare of any type.
