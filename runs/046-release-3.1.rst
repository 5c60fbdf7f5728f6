Release 3.1 run
===============

A fresh clone of ``ca5779f``, made beside the checkout, ran ``make signoff
SIGNOFF_ARGS=--record`` with an empty build folder and an empty home folder,
on 2026-12-23 from 22:44 to 23:25 UTC (41 minutes), with eight threads for
the flow and seven cores for each sign-off. It built release 3.1 from the
RTL to GDS at 833 ps, signed the one final layout off at both periods side
by side, and ran the own checks at 833 ps::

    SIGNOFF PASS iqt_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check scan_shift: PASS
    own check xcheck: PASS
    own check xcheck_netlist: PASS
    own check clock_report: PASS
    own check design_targets: PASS
    own check pins: PASS
    own check cycles: PASS
    FAIL: 3 retire cells lie farther than 5.0 um from a spare of some type (worst 8.96 um)
    own check spare_cells: FAIL
    own check sram_pin_access: PASS

Both configurations gave SIGNOFF PASS, with the power of the flops and the
clock tree met at both periods. One own check failed: three cells of
retire's request path stand 7.63 to 8.96 µm from a spare of some type,
against the specification's 5 µm (``u_retire._08242_`` at (15.9, 174.8),
``u_retire.rd_valid`` at (74.3, 152.7) and the repair buffer
``rebuffer2944`` at (28.0, 150.5)). Placement puts islands at the cells of
the worst three paths into each retire stage as it finds them before the
tree, and the repair after it made these cells part of the worst path,
which the check reads on the final layout. The release is therefore not
signed off, and ``signoff/pending`` lists the miss under ``spare_cells``.

The final DEF has the checksum ``c5f1c0e7…36c5eebf``
(``runs/release-3.1.sha256``), the same as the working tree's build of
``84bb275`` (runs record "Layout of release 3.1", run 5). ``make handoff``
and ``make check-handoff`` then ran in the same clone and printed
``check-handoff: 6 passed, 0 failed``, with the spare-cell list of 3,985
spares read back against the final DEF and the netlist. The record wrote
the figures of both configurations to ``runs/signoff.csv``.

=========================================  ==============  ==============  ==============
Figure (sign-off unless named)             3.0, 833 ps     3.1, 833 ps     3.1, 943 ps
=========================================  ==============  ==============  ==============
setup, SS, functional                      +24.7 ps        +17.7 ps        +127.7 ps
hold, FF and SS                            +8.6, +21.4 ps  +5.9, +19.9 ps  +5.9, +19.9 ps
scan shift                                 +4.58 ns        +4.58 ns        +4.58 ns
port registers to the mean of all          31.4 ps         29.1 ps         29.1 ps
global skew                                73.8 ps         74.8 ps         74.8 ps
IR drop                                    1.58%           1.51%           1.36%
power, workload at TT                      61.30 mW        60.52 mW        57.54 mW
flops and clock tree                       14.11 mW        13.07 mW        11.55 mW
cell area                                  9,912.5 µm²     9,846.5 µm²     9,846.5 µm²
cells after synthesis                      63,817          63,833          63,833
workload figure                            0.727           0.719           0.719
=========================================  ==============  ==============  ==============

The workload is not release 3.0's: it holds the five fully coded tall
segments in place of the four chroma-alone ones, 953,911 cycles against
805,022, so the power figures of the two releases rest on different
activity.

Own checks on the same layout
-----------------------------

The clock report: flops 194.0 to 269.8 ps at SS (mean 224.3), insertion
291.0 ps, skew 75.8 ps (48.5 ps at FF), port registers' mean 199.5 ps at SS
and 128.5 ps at FF, the farthest port register or chain end 30.3 ps from
the mean of all registers at SS and 18.3 ps at FF, SRAM leads 23.2 to
28.3 ps. The design targets: utilization 51.76%, hold buffers 0.76%, SLVT
17.1%, signals on M2 to M7. The spare cells: 3,985 spares, every cell within
14.74 µm of a free spare of each type, the port registers within 3.15 µm,
and retire's request path within 8.96 µm, the miss above. Every chain
shifted, and every run of the four case sets was identical on the final
netlist.

Not run in the release run: the CI command (``make test``).
