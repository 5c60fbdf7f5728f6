Release run: SIGNOFF PASS from a clean checkout
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
``ac8031f`` with an empty build folder and an empty home folder, on
2026-12-21 from 09:58 to 10:32 UTC. The flow went from synthesis to GDS in
about 6 minutes at 8 threads, and the whole sign-off took 24 minutes. The
figures of this run stand in ``runs/signoff.csv``, and they equal those of
run F in ``004-first-signoff.rst`` figure for figure, since the flow repeats
exactly at a fixed thread count.

The clone stood apart from the project's checkout, without the locked
limits' source beside it, so the lock check was not applicable there and its
line is left out below. The same check passes in the project's checkout.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 76 s
    PASS  size         2 of 2 items passed, 105 s
    PASS  design       14 of 14 items passed, 123 s
    PASS  structure    6 of 6 items passed, 123 s
    PASS  bench        13 of 13 items passed, 132 s
    PASS  grid         7 of 7 items passed, 145 s
    PASS  macros       15 of 15 items passed, 275 s
    PASS  crossings    2 of 2 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  coverage     3 of 3 items passed, 394 s
    PASS  parasitics   3 of 3 items passed, 460 s
    PASS  electrical   13 of 13 items passed, 460 s
    PASS  slack        36 of 36 items passed, 470 s
    PASS  corners      11 of 11 items passed, 477 s
    PASS  mutants      2 of 2 items passed, 483 s
    PASS  gatesim      20 of 20 items passed, 704 s
    PASS  lvs          7 of 7 items passed, 716 s
    PASS  routing      6 of 6 items passed, 974 s
    PASS  exceptions   3 of 3 items passed, 1000 s
    PASS  clocks       10 of 10 items passed, 1001 s
    PASS  constrained  19 of 19 items passed, 1001 s
    PASS  sdc          20 of 20 items passed, 1002 s
    PASS  power        3 of 3 items passed, 1185 s
    PASS  rtl          7 of 7 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 1382 s
    PASS  ir           2 of 2 items passed, 1411 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iqt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==============================  =========================  ===================
Figure                          Value                      Limit
==============================  =========================  ===================
Setup slack, SS, func           +26.3 ps                   0
Setup slack, SS, shift          +4.54 ns                   0
Hold slack, FF                  +7.4 ps                    0
Clock insertion, SS             198 ps (sign-off)          350 ps
Clock skew                      20 ps (sign-off)           80 ps
Port register skew              9.8 ps                     30 ps
Clock slew at TT                31 ps                      60 ps
IR drop                         1.66% (11.6 mV)            3%
Power on the workload           72.7 mW                    none
Cells after synthesis           65,542                     150,000
Cell area                       10,457 µm²                 none
Die                             219 x 219 µm, 47,961 µm²   frozen outline
DRC and router violations       0                          0
Lines and branches covered      99.8% and 99.7%            90%
Mutants caught                  28 of 30, 16 of 20         85% and 70%
Worst throughput (workload)     0.727 samples a cycle      0.70
==============================  =========================  ===================

The own checks ran on the same final layout:

::

    scan_shift: chain 6, 1375 flops, 257 bits checked, 0 wrong: ok
    scan_shift: chain 7, 1376 flops, 256 bits checked, 0 wrong: ok
    SCAN PASS
    xcheck: 3002 cycles checked, 0 with an unknown control output
    XCHECK PASS
    ok   utilization over the L     53.3% (cells 10457, taps 170, macros 10340 um2), target 52% +- 2
    ok   hold-buffer area           2796 cells named hold*, 231.1 um2, 2.21% of 10457 um2 of cells, limit 10%
    ok   SLVT share                 5237 of 72472 cells, 7.2%, limit 28%
    ok   signal layers              73692 routed nets on M2, M3, M4, M5, M6, M7, 0 above M7
    ok   slow: insertion                    238.7 ps latest, target 350
    ok   slow: global skew                  39.7 ps over 11024 sinks, target 80
    FAIL slow: SRAM lead on launching flops 14 of 22 outside 20.0 to 30.0 ps
    ok   slow: SRAM skew to its flops       0 of 22 over 80.0 ps
    ok   slow: port registers               253 registers, mean 207.3, farthest 9.6 ps, 0 outside 30 ps

The clock report's insertion (238.7 ps) is the latest arrival at any sink,
where sign-off's 198 ps is the mean. The one miss, the SRAM clock lead that
the specification plans so that SRAM input hold needs about one delay cell a
pin, stands in ``signoff/pending`` with its figures. Hold itself passes at
every corner with 2.2% of the cell area in hold buffers. The design-target
check ran from the project's checkout on the clone's final database, after
its wire-shape query was mended (the clone's run stopped at the clock report).
