First routed design and whole sign-off
======================================

The flow took the design from synthesis to GDS in ``build/pnr`` on the
working tree after commit ``a2b9e3b``, with the clock-tree, routing and
hand-off stages that landed in ``34f93af``. Five runs failed or were
repeated before the design reached GDS:

====  ==============  ==========================================================
Run   Stage reached   Cause and fix
====  ==============  ==========================================================
A     post-CTS        the clock report script miscounted; fixed
B     global route    fill stopped, because the platform has no RVT filler
                      (DPL-0050); fill is now placed per Vt
C     synthesis       a settings file changed under the run; rerun
D     detailed route  2,295 SRAM pins had no access point (DRT-0073), since
                      the macros sat off the M4 tracks; the floorplan now moves
                      each macro by whole rows until its pins are on track
E     GDS             3 router violations, cleared by the ECO stage's reroute;
                      that stage timed without extraction, now fixed
F     GDS             the run that went to sign-off
====  ==============  ==========================================================

The whole sign-off of run F (``signoff run`` with every check, 2026-12-21
09:17 to 09:47 UTC) passed 27 checks and failed two:

::

    gatesim  fail  synth/test=workload | fails from ones: %Error:
             fakeregfile_128x64.v:42: Assertion failed ... read and write
             of address 127 at one edge
    record   error runs/signoff.csv has no row for iqt: run once with --record

The gate-level runs start from random states and from all ones. From all
ones, both enables of a two-port coefficient macro stay high at address 127
until the synchronous reset acts, and the project's own same-address check in
the macro model took that for a collision. The model now arms its check only
after both enables have been low once, which a reset brings about (commit
``ac8031f``), and a scratch test shows the check still fires on a collision
after that. A rerun of ``gatesim`` alone on the same layout passed all 20
items. The record check needs a first run with ``--record``, which the
release run from a clean checkout makes.

==========================  =====================
Figure (run F, sign-off)    Value
==========================  =====================
Setup slack, SS             +26.3 ps
Setup slack, shift          +4.5 ns
Hold slack, FF              +7.4 ps
Hold slack, SS              +21.3 ps
Clock insertion, SS         198 ps
Clock skew                  20 ps
Port register skew          9.8 ps
Clock slew, TT              31 ps
DRC and router violations   0
IR drop                     1.66%
Power                       72.7 mW
Cell area                   10,457 µm²
Throughput (bench)          0.727 samples a cycle
==========================  =====================

The flow's own clock report showed one miss that sign-off does not judge:
only 8 of the 22 SRAM clock pins lead their launching flops by 20 to 30 ps.
After the tree they led by 16 to 34 ps, and setup repair changed the tree
after that. Hold still passed at every corner. Hold buffers took 231 µm²,
2.2% of the cell area, and SLVT 7.2% of the cells.
