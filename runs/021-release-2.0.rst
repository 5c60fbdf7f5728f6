Release 2.0 run
===============

A fresh clone of commit ``4b6d7ba``, made beside the checkout so that the
locked files were found, ran ``make signoff SIGNOFF_ARGS=--record`` with an
empty build folder and an empty home folder, on 2026-12-22 from 00:09 to
00:54 UTC, with eight threads. The flow inputs of ``4b6d7ba`` equal those of
``5232fb1``, and its final DEF equals the layouts of runs record "Clock tree
and final layout of release 2.0" byte for byte.

The command ended with SIGNOFF PASS::

    PASS  lock         3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iqt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    goals bench_worst_samples_per_cycle | 0.72727 (at least 0.7)
    goals power_mw | 59.36 (at most 68)
    goals clock_and_sequential_power_mw | 11.831 (at most 17)
    goals synth_cells | 61894 (at most 63500)
    clocks port_skew/func/SS/clk | 0.0342 ns (at most 0.04715), 0 of 269 port registers over

Of the own checks, the scan shift through all eight chains, the four-state
check (406 gates, no unknown enable or control output) and the clock report
passed. The design-target check missed one target, the utilization over the
L (54.2% against 52% and its window of 2 points), which stands in
``signoff/pending``, so ``make signoff`` reported it as open::

    own check scan_shift: PASS
    own check xcheck: PASS
    own check clock_report: PASS
    own check design_targets: OPEN, listed in signoff/pending

The pins check was added after this run (commit ``4de69f6``). Run on the
release layout's final DEF, it found the die and all 167 pins equal to
release 1.1's in name, direction, layer, shape and place.

Figures
-------

Release 1.1's figures are those of its release run (runs record "Release 1.1
run").

=============================================  ==================  ==================
Figure                                         Release 1.1         Release 2.0
=============================================  ==================  ==================
Setup slack, SS, functional                    +28.7 ps            +23.9 ps
Setup slack, SS, shift                         +4.49 ns            +4.46 ns
Hold slack, FF / SS                            +10.1 / +26.3 ps    +12.6 / +35.2 ps
Port registers to the mean of all registers    34.5 ps             34.2 ps
Mean arrival of all registers, SS              229.8 ps            230.4 ps
Clock at the notch, SS / FF                    199.3 / 126.3 ps    197.9 / 129.8 ps
Global skew over every sink, SS                72.9 ps             72.3 ps
SRAM leads                                     21.6 to 28.5 ps     21.5 to 27.9 ps
Cells after synthesis                          56,631              61,894
Flops                                          11,006              12,081
Cell area                                      9,879 µm²           10,790 µm²
Utilization over the L                         51.8%               54.2% (open)
Hold buffers                                   2.8%                3.4%
SLVT share                                     10.1%               7.7%
Wire length                                    489,138 µm          523,602 µm
Static IR drop                                 1.45%               1.35%
Power, TT, workload run                        63.54 mW            59.36 mW
Flops and clock tree                           12.97 mW            11.83 mW
Worst workload segment                         0.727               0.727
Coverage, lines and branches                   99.9%, 99.9%        100%, 100%
Mutants caught                                 27 of 30, 16 of 20  27 of 30, 16 of 20
Bench runs, cycles of the workload run         11, 255,763         12, 805,022
=============================================  ==================  ==================

Power
-----

The power figures of the two releases come from different workload runs.
Release 2.0's workload run holds the nine segments of release 1.1 and 24
narrow segments, 805,022 cycles against 255,763, and the narrow segments load
the passes and the flops less. The power check was run once more on the
release layout with the activity of release 1.1's workload run (the cases of
``tests/cases/release-1.1``), so that the two layouts can be compared on one
workload.

The second power check read a copy of ``signoff/iqt.toml`` whose
``[power]`` table names the run ``+test=workload
+cases=tests/cases/release-1.1``, with ``--only power`` on the release
layout (00:55 to 01:12 UTC)::

    figures: power_mw=64.123
    SIGNOFF PARTIAL power11 (not signed off): 1 passed

=====================================  ==============  ==============  ==============
Figure, TT                             1.1 layout,     2.0 layout,     2.0 layout,
                                       1.1 workload    1.1 workload    2.0 workload
=====================================  ==============  ==============  ==============
Total                                  63.54 mW        64.12 mW        59.36 mW
Flops                                  7.71 mW         7.95 mW         6.76 mW
Clock tree                             5.26 mW         5.49 mW         5.07 mW
Flops and clock tree                   12.97 mW        13.43 mW        11.83 mW
Macros                                 41.90 mW        41.91 mW        40.69 mW
=====================================  ==============  ==============  ==============

On the same workload release 2.0 takes 0.58 mW more than release 1.1, in
its 1,075 more flops and the longer tree, and stays within both goals (68.0
and 17.0 mW). Its own workload gives lower figures because its narrow
segments keep the lanes and the flops busy for a smaller share of their
cycles.

Mutants
-------

Six of the seven survivors are release 1.1's (``bank_write`` bit 8,
``wrap_slot`` bit 1, two ``next_loaded`` mutants, two push-credit mutants).
Release 1.1's survivor in the dequantizer's ``ram_ce`` was drawn in another
form and caught by the reset run. The new survivor inverts
``tu_log2l[0] <= 3'd3`` in the column pass's chunk cut. The verification
notes give what was tried on each.

Not checked: the power of the SRAM macros rests on their typical views and
the figures of the limits, so every power figure is an estimate. The worst
setup paths' clocks were traced on this layout after the run (runs record
"Clock tree and final layout of release 2.0").
