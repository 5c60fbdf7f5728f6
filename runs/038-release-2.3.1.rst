Release 2.3.1 run
=================

A fresh clone of ``ec0ee68``, made beside the checkout, ran ``make signoff
SIGNOFF_ARGS=--record`` with an empty build folder and an empty home folder,
on 2026-12-23 from 03:59 to 04:57 UTC. It built release 2.3 from its
RTL to GDS with eight threads, checked the final DEF against
``runs/release-2.3.sha256``, and then ran two halves side by side, each
sign-off on seven cores: release 2.3's sign-off and own checks, and the ECO of
release 2.3.1 with its sign-off and own checks::

    SIGNOFF PASS iqt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check scan_shift: PASS
    own check xcheck: PASS
    own check xcheck_netlist: PASS
    own check clock_report: PASS
    own check design_targets: PASS
    own check pins: PASS
    own check cycles: PASS
    own check spare_cells: PASS
    own check sram_pin_access: PASS

    SIGNOFF PASS iqt_mono_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own check mono_eco_scan_shift: PASS
    own check mono_eco_xcheck: PASS
    own check mono_eco_xcheck_netlist: PASS
    own check mono_eco_clock_report: PASS
    own check mono_eco_design_targets: PASS
    own check mono_eco_pins: PASS
    own check mono_eco_cycles: PASS
    own check mono_eco_spare_cells: PASS
    own check mono_eco_sram_pin_access: PASS
    own check mono_eco_rtl_cycles: PASS
    own check mono_eco_changed_masks: PASS

    signoff: releases 2.3 and 2.3.1 and their own checks passed

The run recorded the figures of both configurations in ``runs/signoff.csv``,
which were those already committed, so the file did not change.
Release 2.3's final DEF has the checksum of ``runs/release-2.3.sha256``
(``318cc66a…09847f``), so the ECO started from the signed-off database, and
release 2.3.1's final DEF has ``4b96c4c2…3390bc``, now in
``runs/release-2.3.1.sha256``. ``make handoff`` and ``make check-handoff``
then ran in the same clone on release 2.3.1's layout and printed
``check-handoff: 7 passed, 0 failed``: GDS, abstract, netlist, three timing
models and parasitics, the constraints of both modes, the spare-cell list
with 26 used spares marked, the changed masks and the clock report.

First run
---------

The same command ran once before, in a fresh clone of ``542a0ec``, from
03:02 to 03:59 UTC, and passed in the same way: SIGNOFF PASS for both
configurations, every own check passing, the same two final DEF checksums,
and ``check-handoff: 7 passed, 0 failed`` on release 2.3.1 afterwards. It is
not the release run because the commits after it added the four-state check
of a netlist to the own checks of both releases (runs record "Four-state
check on the final netlists") and moved each release's hand-off read-back
logs beside its views. Neither changes the layout of either release.

Sign-off of release 2.3.1
-------------------------

Lines of the report::

    PASS  frozen       10 of 10 items passed, 246 s
    PASS  equiv        6 of 6 items passed, 552 s
            note: compared only with scan_en = 0, spare_clock_gate_*/ENA = 1
    PASS  bench        15 of 15 items passed, 402 s
    PASS  rtl          7 of 7 items passed, 1558 s
            note: not a full proof: 731 of 37941 compare points rest on 20000 random cycles (u_dequant.gen_s3[0].stage_register[10], ...)
    PASS  gatesim      24 of 24 items passed, 1797 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS iqt_mono_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` held the ECO's final DEF to release 2.3's: ports, pins, pin
order, outline, base layers, clock tree and the layers M8, M9, V7 and V8
unchanged, no cell added, removed, resized or moved, and 59 nets rerouted.
The bench and gate-level runs include the 4:0:0 set of the patched design
description on the patched RTL, the synthesized netlist and the ECO's final
netlist. The ``rtl`` note is release 2.3's and lies in the dequantizer's
products, not in the change.

Figures
-------

==============================================  ==================  ==================
Figure                                          Release 2.3         Release 2.3.1
==============================================  ==================  ==================
Setup slack, SS, functional / shift             +23.8 ps / +4.53 ns +23.8 ps / +4.53 ns
Hold slack, FF / SS                             +7.6 / +26.6 ps     +7.6 / +26.6 ps
Clock at the notch, SS / FF (nominal)           199.4 / 128.7 ps    199.4 / 128.7 ps
Sign-off's clock skew / port skew               63.2 / 40.6 ps      63.2 / 40.6 ps
Cell area, utilization over the L               9,812.9 µm², 51.7%  9,812.9 µm², 51.7%
Hold buffers, SLVT share                        0.9%, 9.7%          0.9%, 9.7%
Cells added, removed, resized, moved            —                   0, 0, 0, 0
Nets rerouted                                   —                   59
Vias                                            716,698             717,019
Wire length                                     534,196 µm          534,703 µm
Changed layers against release 2.3              —                   M2 to M7, V1 to V6
Static IR drop                                  1.42%               1.42%
Power, TT, workload run                         57.023 mW           57.029 mW
Flops and clock tree                            11.498 mW           11.505 mW
Cells after synthesis (sign-off's count)        62,499              62,190
Points of ``rtl`` on random cycles              730 of 37,938       731 of 37,941
Coverage, lines / branches                      100% / 100%         100% / 100%
Mutants caught                                  27 of 30, 16 of 20  27 of 30, 16 of 20
Worst workload segment                          0.727               0.727
Spare cells used, worst distance to a free one  0, 12.2 µm          26, 13.4 µm
==============================================  ==================  ==================

The patched RTL synthesizes to 309 fewer cells than release 2.3's RTL. The
count gating adds a handful of gates, and the rest is synthesis choosing
differently on a changed netlist. The synthesized netlist serves only the
``equiv`` check: the layout keeps release 2.3's cells. Power rose by 6 µW,
about the 10 µW that the plan gave for the two spare flops that the opened
gate now clocks and the flag's wires.

Own checks
----------

Release 2.3.1's own checks ran on the ECO's final layout and netlist: scan
shift through all eight chains with the used spare flop in chain, the
four-state check on the patched RTL and on the ECO's netlist, the clock
report, the design targets, the die and pins against release 1.1, the three
case sets on the ECO's netlist and on the patched RTL against release 2.1's
RTL (12, 12 and 11 runs identical each time), the spare-cell check with the
ECO's lists (26 used, 0 new, 0 failures), the supply shapes at SRAM pins and
the changed masks (12 of 45 layers, M1 not among them).

What was not run
----------------

No path was timed at the typical corner beyond sign-off's own figures, and
the flow's own timing of the flag (runs record "Release 2.3.1 timing, own
checks and hand-off") was not repeated in this clone. Release 2.3's hand-off
views were not rebuilt in this clone. They were built and read back by
``make handoff check-handoff HANDOFF_RELEASE=2.3`` on the same release 2.3
layout for that record.
