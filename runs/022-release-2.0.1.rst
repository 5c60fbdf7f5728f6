Release 2.0.1 run
=================

Release 2.0's run left one own check open: the final layout filled 54.2% of
the L, 0.2 points past the design-target check's window around the
specification's 52% (runs records "Area of release 2.0" and "Release 2.0
run"). Its hold buffers took 365.6 µm², 3.4% of the cell area, against 2.8%
in release 1.1. The flow repaired hold to 10 ps after the tree and to 8 ps on
the routed wires, and sign-off then read +12.6 ps at FF: its extraction read
hold 4.6 ps better than the routed repair, where the settings had assumed it
would read worse. Release 2.0.1 repairs hold to 8 ps after the tree and to
6 ps after routing (commit ``15cdead``), and changes nothing else. A trial of
that change on ``5232fb1`` gave the final DEF of this run byte for byte.

A fresh clone of ``15cdead``, made beside the checkout, ran ``make signoff
SIGNOFF_ARGS=--record`` with an empty build folder and an empty home folder,
on 2026-12-22 from 01:25 to 02:12 UTC, with eight threads::

    SIGNOFF PASS iqt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check scan_shift: PASS
    own check xcheck: PASS
    own check clock_report: PASS
    own check design_targets: PASS
    own check pins: PASS

    ok   utilization over the L     54.0% (cells 10722, taps 170, macros 10340 um2), target 52% +- 2
    ok   hold-buffer area           3820 cells named hold*, 302.7 um2, 2.82% of 10722 um2 of cells, limit 10%

``signoff/pending`` is empty, so it is no longer in the repository.

=============================================  ==================  ==================  ==================
Figure                                         Release 1.1         Release 2.0         Release 2.0.1
=============================================  ==================  ==================  ==================
Setup slack, SS, functional                    +28.7 ps            +23.9 ps            +15.5 ps
Setup slack, SS, shift                         +4.49 ns            +4.46 ns            +4.48 ns
Hold slack, FF / SS                            +10.1 / +26.3 ps    +12.6 / +35.2 ps    +9.1 / +25.0 ps
Clock at the notch, SS / FF                    199.3 / 126.3 ps    197.9 / 129.8 ps    196.4 / 129.0 ps
Mean arrival of all registers, SS              229.8 ps            230.4 ps            229.4 ps
Port registers to that mean, sign-off          34.5 ps             34.2 ps             32.5 ps
Global skew over every sink, SS                72.9 ps             72.3 ps             69.7 ps
Latest insertion, SS                           286.5 ps            286.2 ps            284.1 ps
SRAM leads                                     21.6 to 28.5 ps     21.5 to 27.9 ps     21.1 to 29.0 ps
Hold buffers                                   2.8%                3.4%                2.8%
SLVT share                                     10.1%               7.7%                7.9%
Cell area                                      9,879 µm²           10,790 µm²          10,722 µm²
Utilization over the L                         51.8%               54.2%               54.0%
Static IR drop                                 1.45%               1.35%               1.32%
Power, TT, own workload run                    63.54 mW            59.36 mW            59.37 mW
Flops and clock tree                           12.97 mW            11.83 mW            11.84 mW
Cells after synthesis                          56,631              61,894              61,894
=============================================  ==================  ==================  ==================

The netlist is release 2.0's, so the bench, coverage (100% of lines and
branches) and mutants (27 of 30 and 16 of 20, the same seven survivors) gave
the same results. The worst setup path is now the row pass's matrix lookup
of lane entry 11 (``phase[1]`` to ``magnitude_entry[2]``, +15.5 ps), followed
by the row lanes' accumulators at +20.7 ps; on release 2.0's layout the
lanes' accumulators came first at +23.9 ps. Which cells the repairs placed
differently was not traced. ``make handoff`` and ``make check-handoff`` were
run on this layout after the run.

Not checked: release 1.1's workload was not run again on this layout (runs
record "Release 2.0 run" gives it on release 2.0's), and the worst setup
paths' clocks were not traced again.
