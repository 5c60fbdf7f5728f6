Clock tree of the 1.2 GHz grade
===============================

These runs rebuilt the layout of the 833 ps trial from the clock tree on,
on 2026-12-23, with four threads, on working trees of ``4c6e801`` and the
commits that followed it. Runs 1, 4 and 5 start from the trial's own
placed database (``iqt.placed.odb``, checksum ``f9fc53eb…``), copied in with
the trial's earlier stages, so the trial's final layout is the "before" of
each table. Run 2 starts from the trial's scan-stitched database, and run 3
from run 2's routed one. Timing is the flow's own, on its extracted wires, at SS for
setup and FF for hold. Clock figures at SS and FF come from the project's
clock report, and those at TT from sign-off's ``clocks`` check
(``signoff run signoff/iqt_1200.toml --only clocks``, a copy of the
configuration naming each run's files).

Where the tree's area goes
--------------------------

The trial's tree has 1,271 buffers and 222.5 µm², against 924 and
175.4 µm² in release 2.3, whose flow is the same. The tree step alone was
run on the trial's placed database with each of these changes, and the
tree counted before the steps that follow it:

===========================================  =======  =========  =====================
Tree step                                    Buffers  Area, µm²  Port registers, SS ps
===========================================  =======  =========  =====================
as the flow runs it (39 ps port advance)     1,211    254.6      198.4
``-may_skew 0`` or ``-useful_skew 0``        1,211    254.6      198.4
``-no_timing``                               958      219.9      215.9
``-max_skew 60`` or ``-max_skew 80``         853      201.2      228.0
port advance 25 ps                           966      219.9      212.7
===========================================  =======  =========  =====================

The tree builder times the data paths while it builds. At 833 ps that
costs 253 buffers against ``-no_timing``, and the 39 ps by which the port
registers are asked to lead costs about 245 more. Every setting that
drops them moves the whole tree 14 to 30 ps later, and the routed design
can only move the port registers later (its root swaps take LVT), so the
clock at the notch would fail. Of the tree's buffers, 392 are the
builder's root cell (``BUFx16f``) below a register clock gate, which the
flow then sizes down.

The flow keeps the tree as built and takes out the stage below the gates
instead (``fb9cd7b``). A gate drives its 16 to 39 flops itself where an
SLVT ``ICGx3`` to ``ICGx5`` keeps their clock slew at SS under 55 ps.
Of 398 gates, 282 have one buffer below them and no flop that launches into
an SRAM. Of those, 226 drive their flops (39 ``ICGx3``, 85 ``ICGx4`` and 102
``ICGx5``) and 56 keep their buffer. At a bound of 40 ps, the one that the
branch buffers are sized to, only 49 could. The flops of the 226 come
18.1 ps earlier on average, while the free-running port registers stay
where they were. Gates whose flops launch into an SRAM keep their buffer,
so the SRAM leads stay.

Port registers against the mean of all registers
------------------------------------------------

The clock report now holds every port register within 35 ps of the mean
arrival of all registers, beside sign-off's 5% of the period
(``e46a52e``). On the trial it fails::

    FAIL slow: port registers to all        all registers' nominal mean 234.8, farthest port register u_intake.count[1]$_SDFF_PP0_/CLK -40.1 ps, target 35, sign-off 5% of 833 is 41.65

and on run 4 it passes::

    ok   slow: port registers to all        all registers' nominal mean 225.7, farthest port register u_intake.entry_data[0][3]$_DFFE_PP_/CLK -31.4 ps, target 35, sign-off 5% of 833 is 41.65
    ok   fast: port registers to all        all registers' nominal mean 140.8, farthest port register u_retire.res_data[39]$_DFFE_PP_/CLK -19.3 ps, target 35, sign-off 5% of 833 is 41.65

Lane gates
----------

The tree put the four register clock gates of 16 of the 24 lanes under
two or three leaf buffers. The flow now moves each lane's gates under the
leaf that drives most of them (``c73c804``), 19 gates in all. With wires
estimated before repair, the lane endpoints under 60 ps of setup slack
fell from 245 to 231 and their summed shortfall from 5,221 to 4,632 ps.
On the final layouts the worst lane paths part at a leaf buffer in the
trial and in run 4 alike (``make report-paths``). Below the parting point
the trial's worst lane path has 84.9 ps of launch clock and 71.7 ps of
capture clock, so it loses about 8 ps to the 5% derates, and run 4's has
43.4 and 33.8 ps, about 4 ps. The 28 ps that release 2.3's worst paths lost
below the second level is not seen at 833 ps::

    max 3  slack 17.8 ps
      from u_pass_col.g_lanes[5].u_lane.subtract$_DFF_P_/QN
      to   u_pass_col.g_lanes[5].u_lane.total[27]$_DFF_P_/D
      parting at clkbuf_leaf_33_clk/Y after 6 common cells, pessimism removed 29.6 ps

Scan enable
-----------

On the trial, repair drives ``scan_en`` through 774 buffers and inverters
up to 18 deep, and the latest enable pin sees it 1,312 ps after the port.
The flow now builds a tree of its own (``1945bfb``): 512 x3 leaves over 24
or 25 pins each, grouped by place, and 64 and 8 x8 buffers above them.
Built in the placement step (run 2), it changed the placement that the
clock tree is built on. The tree builder then made a tree with 955 buffers
in place of 1,211, but 13 ps later, and the routed design failed the clock
at the notch (203.5 ps at SS, 133.3 at FF) and two SRAM leads (19.4 and
31.0 ps) that its rounds could not trim. Built after the clock tree (run 4),
it leaves the clock tree as in run 1. ``make report-scan-enable`` on run 4::

    scan flops: latest arrival: u_retire.issue_unit$_SDFFE_PP0P_/SE (rise), arrival 1181.6, 515.0 after the port (666.6 there, 416.5 of input delay)
    scan flops: least slack: capture edge 4165.0, required 4250.3, slack 3081.0, settle 417.3
    clock gates: latest arrival: u_pass_col.u_output.u_gate_place.u_cell/SE (rise), arrival 1174.0, 507.4 after the port (666.6 there, 416.5 of input delay)

A third way to hold the notch, swapping whole upper levels of the routed
tree between LVT and SLVT (run 3, the routed design's step alone on run
2), found levels 1 to 3 already SLVT, moved nothing and was not kept.

Run 5 took leaves of up to 50 pins on x4 buffers (256 leaves). Repair then
put 103 buffers of its own into the tree, and the tree with them took about
as much area as run 4's, so run 4's leaves stay.

Before and after
----------------

=================================  ==================  =============  ==================
Figure                             Trial               Run 1          Run 4
=================================  ==================  =============  ==================
setup, SS (flow)                   +18.7               +16.7          +16.7
hold, FF (flow)                    +8.7                +8.7           +8.9
port registers' mean, SS / FF      199.5 / 126.4       199.7 / 126.6  198.9 / 126.2
mean of all registers, SS / FF     234.8 / 145.1       225.7 / 140.7  225.7 / 140.8
farthest port register, SS / FF    40.1 / 23.6         30.7 / 18.9    31.4 / 19.3
same in sign-off, SS / TT / FF     39.3 / 28.7 / 23.7  not run        31.1 / 22.9 / 19.2
global skew, SS / FF               74.1 / 45.7         75.0 / 46.5    75.2 / 46.3
insertion, SS late                 290.5               290.4          290.2
SRAM leads in 20 to 30 ps          22 of 22            22 of 22       22 of 22
clock slew at TT (sign-off)        45.8                not run        46.5
clock tree buffers, µm²            1,271, 222.5        1,045, 187.1   1,046, 187.7
clock gates, µm²                   112.5               119.9          119.9
scan enable network                774, 18 deep        777, 17 deep   588, 6 deep
latest scan enable pin after port  1,312               1,335          515
repair buffers and inverters, µm²  320.6               327.6          239.9
scan enable tree, µm²              0                   0              57.9
hold buffers, µm²                  88.7                92.5           91.1
logic, µm²                         4,436.9             4,416.5        4,447.0
cells, µm²                         9,968.4             9,925.9        9,930.8
utilization over the L             52.07%              51.97%         51.98%
SLVT share                         14.8%               12.7%          13.9%
=================================  ==================  =============  ==================

Times are in ps. The clock figures are the clock report's (nominal
arrivals, insertion late and derated), but for the rows marked sign-off,
whose port registers include the chain ends (269 against 253). Sign-off's
``clocks`` check passed on the trial and on run 4, in 2,020 and 1,611 s.
Every run routed with no violation.

What failed or was left
-----------------------

* Setup at SS is 2.0 ps below the trial's +18.7 ps in runs 1 and 4, and
  +15.0 ps in run 5. The worst paths are now port inputs
  (``req_valid`` to ``u_retire.request_head[1]``, ``coef_valid`` to
  ``u_intake.entry_data[1][41]``). Their input delay counts from the mean
  arrival, which is 9 ps earlier, so the data leaves 8 ps earlier. That gain
  went to hold: the same paths' hold is 8 ps tighter, and hold repair put a
  34 ps buffer on the ``request_head[1]`` path.
* The tree keeps 1,046 buffers and 187.7 µm², 12.3 µm² over release 2.3's
  175.4 µm². The rest of the gap is the 39 ps port advance and the
  builder's timing-driven build, which cannot be dropped without moving the
  notch, as the first table shows.
* The cells take 8.8 µm² less than the 9,939.6 µm² that 52.0% of the L
  allows in run 4, and 26.2 µm² less in run 5, but repair moves the total
  by about 20 µm² from run to run.
* On run 4, sign-off's ``equiv``, ``slack`` and ``electrical`` checks
  passed (setup +21.4 ps at 833 ps against +23.9 ps on the trial in the
  trial's own sign-off, hold +8.5 ps on both), and the scan shift check
  passed through all eight chains of the final netlist. The other checks of
  sign-off, the 943 ps configuration, power and the other own checks were
  not run on these layouts.
