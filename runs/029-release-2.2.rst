Release 2.2 run
===============

A fresh clone of ``a6eec5c``, made beside the checkout, ran ``make signoff
SIGNOFF_ARGS=--record`` with an empty build folder and an empty home folder,
on 2026-12-22 from 17:28 to 18:21 UTC, with eight threads. It built release
2.2 from the RTL to GDS, signed it off and ran its own checks::

    SIGNOFF PASS iqt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check scan_shift: PASS
    own check xcheck: PASS
    own check clock_report: PASS
    own check design_targets: PASS
    own check pins: PASS
    own check cycles: PASS

    PASS  routing      6 of 6 items passed, 941 s
    PASS  rtl          7 of 7 items passed, 1527 s
            note: not a full proof: 736 of 37913 compare points rest on 20000 random cycles (u_dequant.gen_s3[0].stage_register[10], ...)
    PASS  goals        6 of 6 items passed, 0 s
    ok   utilization over the L     50.86% (cells 9490.5, taps 170.4, macros 10340.5 um2), target at most 52.0%
    compare_cycles: PASS, 12 of 12 runs identical, from the release of the power-up reset and without scan_out, to f0b6292
    compare_cycles: PASS, 12 of 12 runs identical, from the release of the power-up reset and without scan_out, to f0b6292
    compare_cycles: PASS, 11 of 11 runs identical, from the release of the power-up reset and without scan_out, to f0b6292

The run recorded its figures in ``runs/signoff.csv``. The final DEF has the
checksum ``9570b5cb…b49527`` (``runs/release-2.2.sha256``), the same as the
build of the same flow on a working tree before the run. ``make handoff`` and
``make check-handoff`` then ran in the same clone on its layout and printed
``check-handoff: 5 passed, 0 failed`` in 3 minutes, with the
timing models within 0.38 ps of the block at every corner. ``make picture``
drew the README's picture from the same layout.

The three cycle checks are those of the current set, release 2.0's set and
release 1.1's set, on the final netlist against release 2.1's RTL. The rows
of ``runs/signoff.csv`` named ``iqt_chroma_eco`` are release 2.1's, from its
own run, since this run records only its own.

==============================================  ==================  ==================
Figure                                          Release 2.1         Release 2.2
==============================================  ==================  ==================
Setup slack, SS, functional                     +15.5 ps            +29.0 ps
Setup slack, SS, shift                          +4.48 ns            +4.55 ns
Hold slack, FF / SS                             +9.1 / +25.0 ps     +9.3 / +25.7 ps
Clock at the notch, SS / FF                     196.5 / 129.0 ps    196.7 / 126.9 ps
Global skew over every sink, SS                 69.7 ps             74.3 ps
Latest insertion, SS                            284.2 ps            284.1 ps
Port registers to the mean of all, SS           32.5 ps             40.1 ps
SRAM leads                                      21.1 to 29.0 ps     21.1 to 28.9 ps
Cell area                                       10,724 µm²          9,490 µm²
Utilization over the L                          54.0%               50.9%
Hold buffers                                    3,820, 2.8%         1,581, 1.0%
SLVT share                                      7.9%                9.2%
Cells of the routed netlist                     70,736              69,008
Static IR drop, VDD / VSS                       1.32%               1.07% / 1.09%
Power, TT, workload run                         59.37 mW            57.11 mW
Flops and clock tree                            11.84 mW            11.59 mW
Cells after synthesis (sign-off's count)        61,661              62,499
Coverage, lines / branches                      100% / 100%         100% / 100%
Mutants caught                                  27 of 30, 16 of 20  27 of 30, 16 of 20
Bench time in the sign-off simulator            39.6 s              58 s
==============================================  ==================  ==================

The seven surviving mutants are those of releases 2.0 and 2.1. The bench
time is over the 40 s that the sign-off command advises. Beside the run the
machine ran one timing report of about a minute, and continuous integration
read 47 s for the same bench beside the first release run. Sign-off counts
62,499 cells in the synthesized netlist, where the synthesis report gives
62,517; the difference was not traced.
