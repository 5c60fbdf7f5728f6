Release 3.1 run
===============

Two release runs were made, each in a fresh clone beside the checkout with
an empty build folder and an empty home folder, running ``make signoff
SIGNOFF_ARGS=--record`` with eight threads for the flow and seven cores for
each sign-off, and then ``make handoff`` and ``make check-handoff``. The
second is the release.

Second run: ``d755256``
-----------------------

On 2026-12-23 from 23:51 to 2026-12-24 00:32 UTC (41 minutes) it built
release 3.1 from the RTL to GDS at 833 ps, signed the one final layout off
at both periods side by side, and ran the own checks at 833 ps::

    SIGNOFF PASS iqt_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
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
    signoff: passed at 833 ps (signoff/iqt_1200.toml) with the own checks, and at 943 ps (signoff/iqt.toml)

Release 3.1 is signed off at both grades. The routed repair stage put five
islands of spare gates beside the request path's cells that the first run
found out of reach, all in free sites, and the request path now lies within
4.68 µm of a spare of each type. The final DEF has the checksum
``d277a712…0d7b760193`` (``runs/release-3.1.sha256``), the same as the
working tree's build of the same flow. ``make check-handoff`` printed
``check-handoff: 6 passed, 0 failed``, with the spare-cell list of 4,095
spares (1,892 grid, 2,090 control, 84 gated and 16 ungated flops, 13 clock
gates) read back against the final DEF and the netlist. The record wrote the
figures of both configurations to ``runs/signoff.csv``.

First run: ``ca5779f``
----------------------

On 2026-12-23 from 22:44 to 23:25 UTC the same command gave SIGNOFF PASS at
both periods with 28 checks passing, but one own check failed::

    FAIL: 3 retire cells lie farther than 5.0 um from a spare of some type (worst 8.96 um)
    own check spare_cells: FAIL

Three cells of retire's request path stood 7.63 to 8.96 µm from a spare of
some type, against the specification's 5 µm (``u_retire._08242_`` at (15.9,
174.8), ``u_retire.rd_valid`` at (74.3, 152.7) and the repair buffer
``rebuffer2944`` at (28.0, 150.5)). Placement puts islands at the cells of
the worst three paths into each retire stage as it finds them before the
tree, and the repair after it made these cells part of the worst path,
which the check reads on the final layout. ``cb3ebb9`` made the routed
repair stage find those cells again and give each one an island. Its final
DEF had the checksum ``c5f1c0e7…36c5eebf``, and its 6 hand-off checks
passed.

Figures
-------

The figures of the two runs are the same but for the cell area (9,846.5 µm²
in the first, 9,854.5 µm² in the second, with the five islands), the spare
cells and the request path's distance to them.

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
cell area                                  9,912.5 µm²     9,854.5 µm²     9,854.5 µm²
cells after synthesis                      63,817          63,833          63,833
workload figure                            0.727           0.719           0.719
=========================================  ==============  ==============  ==============

The workload is not release 3.0's: it holds the five fully coded tall
segments in place of the four chroma-alone ones, 953,911 cycles against
805,022, so the power figures of the two releases rest on different
activity.

Own checks of the second run
----------------------------

The clock report: flops 194.0 to 269.8 ps at SS (mean 224.3), insertion
291.0 ps, skew 75.8 ps (48.5 ps at FF), port registers' mean 199.5 ps at SS
and 128.5 ps at FF, the farthest port register or chain end 30.3 ps from
the mean of all registers at SS and 18.3 ps at FF, SRAM leads 23.2 to
28.3 ps. The design targets: utilization 51.78%, hold buffers 0.76%, SLVT
17.2%, signals on M2 to M7. The spare cells: 4,095 spares, every cell within
14.74 µm of a free spare of each type, the port registers within 3.15 µm,
and retire's request path within 4.68 µm. Every chain
shifted, and every run of the four case sets was identical on the final
netlist.

Not run in the release runs: the CI command (``make test``), which ran on
its own in a clean clone (see the README).
