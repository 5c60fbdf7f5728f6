Closure run with the locked limits
==================================

This run signs off the frozen design against the locked limits, which now
carry the frozen outline as a goal (``die_area_um2`` at most 47,961 µm²). It
is the run that release 1.0 and the README's figures come from.

Run
---

A fresh clone of commit ``a416012`` was made in a folder beside the
project's checkout, so that the locked limits' source stood beside it as it
does for the checkout. The build folder and the home folder were empty.

::

    git clone <checkout> closure
    cd closure
    HOME=<empty folder> make signoff SIGNOFF_ARGS=--record

It ran on 2026-12-21 from 14:09 to 14:57 UTC with eight threads: the flow to
GDS took 11 minutes, the sign-off command 33 and the own checks 4. The
command's summary lines and the own checks::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 94 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  size         2 of 2 items passed, 133 s
    PASS  bench        14 of 14 items passed, 144 s
    PASS  structure    6 of 6 items passed, 167 s
    PASS  grid         7 of 7 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  macros       15 of 15 items passed, 355 s
    PASS  crossings    2 of 2 items passed, 425 s
    PASS  equiv        6 of 6 items passed, 508 s
    PASS  electrical   13 of 13 items passed, 733 s
    PASS  parasitics   3 of 3 items passed, 740 s
    PASS  slack        36 of 36 items passed, 761 s
    PASS  corners      11 of 11 items passed, 769 s
    PASS  mutants      2 of 2 items passed, 838 s
    PASS  gatesim      22 of 22 items passed, 1054 s
    PASS  lvs          7 of 7 items passed, 1062 s
    PASS  routing      6 of 6 items passed, 1421 s
    PASS  rtl          7 of 7 items passed, 1528 s
    PASS  exceptions   3 of 3 items passed, 1562 s
    PASS  constrained  19 of 19 items passed, 1563 s
    PASS  clocks       10 of 10 items passed, 1564 s
    PASS  sdc          20 of 20 items passed, 1564 s
    PASS  power        3 of 3 items passed, 1694 s
    PASS  ir           2 of 2 items passed, 1940 s
    PASS  drc          3 of 3 items passed, 1961 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iqt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check scan_shift: PASS
    own check xcheck: PASS
    own check clock_report: PASS
    own check design_targets: PASS

The goals check read ``bench_worst_samples_per_cycle`` 0.72736 (at least
0.7) and ``die_area_um2`` 47961 (at most 47961). The scan shift test moved
1,632 bits through each of the eight chains of 1,375 or 1,376 flops with no
wrong bit, and the four-state test ran 3,002 cycles of the ``codedgroups``
case with no unknown control output. ``runs/signoff.csv`` holds the figures
that the run recorded.

Figures
-------

The first column is the second release run (run record "SRAM clock lead and
the second release run"). Sign-off's figures come from its report, and the
clock report's from the project's own report on the final database.

==================================  ===================  ===================  =================
Figure                              ``c6047d9``          ``a416012``          Limit
==================================  ===================  ===================  =================
Setup slack, SS, functional         +19.4 ps             +18.3 ps             0
Hold slack, FF                      +4.5 ps              +11.6 ps             0
Hold slack, SS                      +24.5 ps             +27.4 ps             0
Setup slack, scan shift, SS         +4.52 ns             +4.52 ns             0
Clock arrival, SS (mean)            198 ps               199.4 ps             350 ps
Latest arrival (clock report)       271.6 ps             262.5 ps             350 ps
Clock skew (sign-off)               60 ps                60.2 ps              80 ps
Global skew (clock report, SS)      70.1 ps, estimates   74.7 ps, extracted   80 ps
SRAM pins leading by 20 to 30 ps    22 of 22, estimates  22 of 22, extracted  22 of 22
Port register skew (sign-off)       15.9 ps              9.9 ps               30 ps
Clock slew, TT                      33 ps                32.6 ps              60 ps
Hold buffers                        1.8%                 2.1%                 10%
SLVT share                          6.2%                 6.4%                 28%
Utilization over the L              53.2%                53.3%                52% ± 2
Cell area                           10,411 µm²           10,455 µm²           none
IR drop                             1.73%                1.75%                3%
Power, TT, workload                 73.2 mW              73.3 mW              none
Die area                            47,961 µm²           47,961 µm²           47,961 µm²
Mutants caught, all and control     28 of 30, 16 of 20   28 of 30, 16 of 20   85%, 70%
==================================  ===================  ===================  =================

The clock report of ``c6047d9`` timed its clocks on wires estimated from
placement. Timed on that layout's extracted wires, as the report now is, it
gave a global skew of 71.0 ps and one SRAM lead of 19.9 ps, outside the
window.

Changes since the release run
-----------------------------

Three changes were made at their cause, all in the routed ECO stage and the
steps that feed it (commit ``956b561``).

Hold at FF was +4.5 ps, from the scan inputs to the first flop of each chain.
The port delays count from the register that sits nearest the mean clock
arrival, and the ECO stage read the constraints before the extracted wires,
so it picked that register on estimated arrivals. Sign-off reads the
constraints after the wires and picked another, whose arrival gave the scan
inputs 3 ps less hold. The ECO stage now reads the constraints after
extraction and repairs hold to 8 ps on the extracted wires. Hold at FF rose
to +11.6 ps.

One SRAM clock pin led its flops by 19.9 ps on the extracted wires, though
every lead lay inside the window on estimates. The ECO stage now measures each
lead on the extracted wires and sizes the trim buffers of every pin outside
21 to 29 ps. The trim after the tree aims at 23 ps, because routed leaf nets
lengthen trimmed leads by 0.4 to 6.3 ps. In this run the ECO stage resized the
trims of three pins, and every lead came out between 20.9 and 28.3 ps.

The tie cell that drove the scan outputs before stitching was left driving
nothing, so the hand-off parasitics listed a driver without a load. The ECO
stage now removes it.

Worst setup paths, SS, functional mode
--------------------------------------

From ``make report-paths`` on the final database with sign-off's SS
parasitics. That report gives the worst slack as 16.6 ps, against sign-off's
18.3 ps. The floorplan is 219 µm square with the origin at the south-west
corner.

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 12 10 24

   * - Slack (ps)
     - Start and end
     - Place (µm)
     - Cells, cell delay
     - Wire share
     - Clock, capture less launch
   * - 16.6
     - column pass lane 9, ``subtract`` to ``total[23]``
     - (96, 37) to (101, 29)
     - 30, 762 ps
     - 1%
     - −41.9 ps
   * - 18.1
     - row pass lane 7, ``product[0]`` to ``total[26]``
     - (64, 186) to (66, 157)
     - 28, 752 ps
     - 1%
     - −39.8 ps
   * - 18.9
     - column pass, matrix entry 1 ``magnitude_entry[3]`` to lane 4
       ``product[22]``
     - (89, 42) to (100, 44)
     - 24, 747 ps
     - 1%
     - −43.2 ps
   * - 19.1
     - column pass lane 9, ``step_first`` to ``difference[23]``
     - (96, 35) to (107, 27)
     - 25, 752 ps
     - 1%
     - −42.7 ps
   * - 20.3
     - column pass, matrix entry 1 ``magnitude_entry[3]`` to lane 4
       ``product[21]``
     - (89, 42) to (100, 44)
     - 24, 748 ps
     - 1%
     - −43.2 ps

Every one is a multiply-accumulate lane of a pass, inside one region of the
floorplan (the column pass in the south centre, the row pass in the north-west
between unit 1's banks), with 24 to 39 µm of pin-to-pin wire. The logic sets
the limit: 24 to 30 cells and about 750 ps of cell delay, mostly the ripple
carry chains of the product and of the sum. The capture clock reads about
40 ps earlier than the launch clock. About 20 ps of that is the 5% derate,
early on the capture side and late on the launch side over some 200 ps of
insertion, and the rest is the lane's result registers sitting on earlier
leaf nets than its operand registers.

Worst hold endpoints, FF, functional mode
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 18 34

   * - Slack (ps)
     - Start and end
     - Place (µm)
     - Clock, capture less launch
   * - 11.6
     - ``u_pass_col.cursor[0]`` to ``u_coefbuf.write_data[0][20]`` scan
       input
     - (55, 77)
     - +23.4 ps
   * - 11.7
     - ``u_pass_col.u_output.pending[1]`` to ``pending[0]`` scan input
     - (103, 61)
     - +22.3 ps
   * - 12.2
     - ``u_pass_row.tu_info[0][7]`` to ``u_pass_row.cursor[1]`` scan input
     - (50, 109)
     - +23.6 ps
   * - 12.5
     - ``u_pass_row.cursor[9]`` to ``cursor[8]`` scan input
     - (57, 104)
     - +23.6 ps
   * - 12.6
     - ``u_retire.request_head[6]`` to ``request_spare[8]`` scan input
     - (65, 125)
     - +19.3 ps

All five are scan hops from one flop's QN to its neighbour's scan input,
0.3 to 1.9 µm apart, with no cell between them. The capture clock is 19 to
24 ps later than the launch clock, of which about 13 ps is the derate over
some 130 ps of insertion at FF. Their slack is set by the hold repair, which
stops at the 8 ps margin of the ECO stage, and sign-off's extraction reads a
few picoseconds more. No SRAM input is among the worst hold endpoints.

Global skew
-----------

The global skew of 74.7 ps runs from the clock pin of unit 0's ``y2`` bank
(167.4 ps at SS) to the latest flops, which launch into unit 1's banks
(``u_resbank.chip_enable[6]`` at 242.1 ps, and the address and write data
registers of bank 8 at 237 to 241 ps). After the tree, the leads of ten of
the twelve residual banks read −11 to +10 ps, and the trim that follows the
tree delays their launching flops by 10 to 18 buffers a pin to bring each
lead into its window. Those delayed flops set the latest arrival. Flops alone
span 60.3 ps and SRAM clock pins 32.4 ps.

Two attempts to lower it were dropped. Both started from this run's placed
database and were judged on the clock estimates of the flow's own steps, the
first after the step that follows the tree and the second after the tree
step.

- The step after the tree lifted the clock gate of each pin short of its
  window one more tree level, with a buffer on the pin for any overshoot, so
  that no flop would be delayed. Four gates were lifted, but each lift loaded
  a net higher in the tree and delayed the sinks below it, and the earliest
  flop moved from 179.9 to 187.4 ps. The global skew rose from 69.6 to 76.0 ps, and unit 1's ``y2``
  bank was left with a lead of 15.8 ps.
- The tree step hung each SRAM clock gate on the tree net near it, within
  25 µm of one of the net's pins, whose arrival gave the best lead, with only
  nets of the free-running tree allowed. Near most residual banks the only
  such nets were leaf nets, which gave leads of −10 to +5 ps, and 12 of the 22
  pins came out that short, against 3 of 22 on the same measure in the tree
  step of this run. A first version, which took the gates off the clock
  before the tree was built, left the gates' outputs without the tree's
  buffers and gave leads down to −122 ps.

The flow was not changed.

Trial runs
----------

The working-tree runs of the same day that led to these changes are in the
runs table. Reading the constraints after the wires in the tree and
global-route stages as well (run closure1) left setup at +6.9 ps and four
SRAM leads outside their window, and was dropped. Removing the idle tie cell
at scan stitching, in one of the trial runs, moved the tree so that 14 of 22
leads fell outside the window, so the removal went to the ECO stage. The
notes of runs A and B were lost with the machine that ran them, and only their
rows remain.

Next steps
----------

- Global skew: find why the tree step reads each lead 1 to 29 ps longer
  than the step after it, which reads the tree back, so that the gates are
  lifted to the right level and the residual banks' flops need no delay.
  The tree builder also puts a buffer between each SRAM clock gate and its
  pin. Driving the pin from a larger gate would bring it about one buffer
  delay earlier without a lift. The first of these was done after the
  release (run record "SRAM clock lead as the tree step measures it").
- Setup: the lanes' carry chains set the clock. The RTL is frozen, so a
  faster adder structure in the lanes waits for a change of the RTL.
- Hold: the scan hops could gain a few picoseconds from a higher routed hold
  margin, at the cost of more hold buffers.

Not checked
-----------

The worst paths were read in functional mode only. Shift mode has 4.52 ns of
setup slack, and its worst hold endpoint is the same scan hop as in
functional mode. Figures that rest
on the SRAM timing views, which are typical only, are estimates.
