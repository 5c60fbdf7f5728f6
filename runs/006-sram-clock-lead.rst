SRAM clock lead and the second release run
==========================================

The first release run (``005-release-signoff.rst``) passed sign-off but
missed the specification's SRAM clock lead: only 8 of 22 SRAM clock pins
arrived 20 to 30 ps ahead of the flops that launch into them. This was the
second attempt at that target.

Cause
-----

The own clock report, run on each stage's database of the first release
layout, showed every pin's lead changing by 0.5 ps or less from the clock
tree to the final layout. The misses were in the tree database already
(unit 1's banks −3.8 to +3.2 ps), and setup and hold repair had not moved
them. The tree step moves each SRAM clock gate up the tree one level at a
time and measures each lead in its own session, before the later moves load
the same trunk nets and before legalization. That session also read leads
longer than a session that reads the tree back: its report gave 16 to 34 ps
where the pins had 1 to 29 ps less.

Fix
---

A step before repair in ``flow/post_cts.tcl`` reads the tree back, so it
measures leads as the clock report does. For each pin short of the window it
buffers the leaf nets of the pin's launching flops with the tree's own LVT
or SLVT buffers, choosing the cell that brings the lead nearest 25 ps,
aiming 2.5 ps inside the window, and delaying no flop more than 70 ps past
the earliest sink. It added 134 buffers (commit ``c6047d9``). The tree
step's own lead report is unchanged and still reads long; the clock report
is the measure.

Results
-------

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of ``c6047d9``
with an empty build folder, on 2026-12-21 from 11:22 to 12:05 UTC. The lock
check was not applicable in that clone, which had no locked limits' source
beside it; it passes in the project's checkout. Every own check passed.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 68 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  structure    6 of 6 items passed, 101 s
    PASS  bench        13 of 13 items passed, 105 s
    PASS  grid         7 of 7 items passed, 107 s
    PASS  macros       15 of 15 items passed, 196 s
    PASS  crossings    2 of 2 items passed, 246 s
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  coverage     3 of 3 items passed, 350 s
    PASS  mutants      2 of 2 items passed, 409 s
    PASS  parasitics   3 of 3 items passed, 414 s
    PASS  electrical   13 of 13 items passed, 414 s
    PASS  slack        36 of 36 items passed, 425 s
    PASS  corners      11 of 11 items passed, 437 s
    PASS  lvs          7 of 7 items passed, 663 s
    PASS  gatesim      20 of 20 items passed, 798 s
    PASS  routing      6 of 6 items passed, 1006 s
    PASS  exceptions   3 of 3 items passed, 1070 s
    PASS  constrained  19 of 19 items passed, 1071 s
    PASS  clocks       10 of 10 items passed, 1071 s
    PASS  sdc          20 of 20 items passed, 1072 s
    PASS  rtl          7 of 7 items passed, 1112 s
    PASS  power        3 of 3 items passed, 1238 s
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  ir           2 of 2 items passed, 1461 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iqt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own check scan_shift: PASS
    own check xcheck: PASS
    own check clock_report: PASS
    own check design_targets: PASS

==================================  ===================  ===================  =================
Figure                              ``ac8031f``          ``c6047d9``          Limit
==================================  ===================  ===================  =================
SRAM pins leading by 20 to 30 ps    8 of 22              22 of 22             22 of 22
Setup slack, SS, func               +26.3 ps             +19.4 ps             0
Hold slack, FF                      +7.4 ps              +4.5 ps              0
Clock insertion, SS (mean)          198 ps               198 ps               350 ps
Latest arrival (clock report)       238.7 ps             271.6 ps             350 ps
Clock skew (sign-off)               20 ps                60 ps                80 ps
Global skew (clock report, SS)      39.7 ps              70.1 ps              80 ps
Port register skew                  9.8 ps               15.9 ps              30 ps
Clock slew, TT                      31 ps                33 ps                60 ps
Hold buffers                        2.2%                 1.8%                 10%
SLVT share                          7.2%                 6.2%                 28%
Utilization over the L              53.3%                53.2%                52% ± 2
IR drop                             1.66%                1.73%                3%
Power                               72.7 mW              73.2 mW              none
==================================  ===================  ===================  =================

The lead costs margin in setup, hold and skew, and every figure stays
within its limit. The hold buffers fell, since the SRAM inputs need less
hold repair. The global skew of the clock report, 70.1 ps over all 11,024
sinks, is close to the 80 ps limit, and a later change to the tree should
watch it.
