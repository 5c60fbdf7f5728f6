Release 2.1 run
===============

A fresh clone of ``d798f9b``, made beside the checkout, ran ``make signoff
SIGNOFF_ARGS=--record`` with an empty build folder and an empty home folder,
on 2026-12-22 from 04:28 to 06:05 UTC, with eight threads. It rebuilt release
2.0.1, signed it off and ran its own checks, then made the ECO of release 2.1
on that database, signed it off and ran the ECO's own checks::

    SIGNOFF PASS iqt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check scan_shift: PASS
    own check xcheck: PASS
    own check clock_report: PASS
    own check design_targets: PASS
    own check pins: PASS
    sha256sum --check runs/release-2.0.1.sha256
    build/flow/final/iqt.final.def: OK
    logic_diff: 36 new cells, 9 nets take a new driver, in 38.4 s
    functional_eco: 36 cells of the change, 5 cells of repair and fill, 18 removed, 72 nets routed again
    SIGNOFF PASS iqt_chroma_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own check chroma_eco_scan_shift: PASS
    own check chroma_eco_xcheck: PASS
    own check chroma_eco_clock_report: PASS
    own check chroma_eco_design_targets: PASS
    own check chroma_eco_pins: PASS
    own check chroma_eco_cycles: PASS

    PASS  frozen       7 of 7 items passed, 585 s
            note: placement: frozen.except allows 18 changes
    ok   utilization over the L     54.0% (cells 10724, taps 170, macros 10340 um2), target 52% +- 2
    compare_cycles: PASS, 12 of 12 runs identical, from the release of the power-up reset and without scan_out, to the RTL in /work/rel21
    compare_cycles: PASS, 11 of 11 runs identical, from the release of the power-up reset and without scan_out, to the RTL in /work/rel21

Both runs recorded their figures in ``runs/signoff.csv``. The ECO's final
DEF has the checksum ``95dd3b44…08ce62``, the same as the ECO made on the
working tree of ``df88d30`` before the run. ``make handoff`` and ``make
check-handoff`` then ran in the same clone on the ECO's layout and printed
``check-handoff: 5 passed, 0 failed``, with the timing models within 0.37 ps
of the block at every corner.

==============================================  ==================  ==================
Figure                                          Release 2.0.1       Release 2.1
==============================================  ==================  ==================
Setup slack, SS, functional                     +15.5 ps            +15.5 ps
Setup slack, SS, shift                          +4.48 ns            +4.48 ns
Hold slack, FF / SS                             +9.1 / +25.0 ps     +9.1 / +25.0 ps
Clock at the notch, SS / FF                     196.4 / 129.0 ps    196.5 / 129.0 ps
Global skew over every sink, SS                 69.7 ps             69.7 ps
Latest insertion, SS                            284.1 ps            284.2 ps
SRAM leads                                      21.1 to 29.0 ps     21.1 to 29.0 ps
Cell area                                       10,722 µm²          10,724 µm²
Cells of the routed netlist                     70,718              70,736
Utilization over the L                          54.0%               54.0%
Static IR drop                                  1.32%               1.32%
Power, TT, workload run                         59.37 mW            59.37 mW
Flops and clock tree                            11.84 mW            11.84 mW
Cells after synthesis                           61,894              61,661
Bench time in the sign-off simulator            37.0 s              39.6 s
Cells added, removed, resized, moved                                36, 18, 0, 0
Nets routed again                                                   95
==============================================  ==================  ==================

The release 2.0.1 figures of this table come from this run. They equal those
of its own release run (runs record "Release 2.0.1 run"), where the bench
time read 44 s on a more loaded machine. On both releases the
bench passed its twelve runs, coverage reached 100% of lines and branches,
and 27 of 30 and 16 of 20 mutants were caught, with the same seven survivors.
The change adds no survivor. The ``equiv`` check proved the ECO's final
netlist equal to the patched synthesis, and the ``rtl`` check compared it with
the patched RTL by proof and, for 759 of 37,913 points in the dequantizer, by
20,000 random cycles, as on release 2.0.1.

After the run, release 2.1's cases ran on release 2.0.1's RTL (``signoff run
signoff/iqt.toml --only bench`` on a copy with the cases of the ECO's copy):
the four changed runs failed, each first at a request at a y of 2 mod 4::

    FAIL  bench        11 of 15 items passed, 50 s
            fail run/test=mixed,seed=1: BENCH FAIL cycle 11505: request 3 (unit 0, comp 1, x 0, y 32, 4x4) beat 0 of 4: ...
            fail run/test=reset,seed=9: BENCH FAIL cycle 6796: request 20 (unit 0, comp 1, x 0, y 32, 8x4) beat 0 of 8: ...

The bench prints such a request's y as four times the field (finding E5), so
``y 32`` is row 2.

The bench's twelve runs took 39.6 s together on release 2.1's cases, near the
40 s that sign-off advises, because the random, slow-reconstruction and reset
runs hold more requests.

After the run, ``make handoff`` made the ECO's copy and cases once more,
because the copied design description kept its checkout date. It rebuilt
nothing else. Commit ``f3d9104`` touches the copy's design description once
it is made.
