Release 3.0 run
===============

A fresh clone of ``a0507c4``, made beside the checkout, ran ``make signoff
SIGNOFF_ARGS=--record`` with an empty build folder and an empty home folder,
on 2026-12-23 from 10:11 to 11:17 UTC (66 minutes), with eight threads for
the flow and seven cores for each sign-off. It built release 3.0 from the RTL
to GDS at 833 ps in about 12 minutes, signed the one final layout off at both
periods side by side, and ran the own checks at 833 ps::

    SIGNOFF OPEN iqt_1200 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN iqt (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check scan_shift: PASS
    own check xcheck: PASS
    own check xcheck_netlist: PASS
    own check clock_report: PASS
    own check design_targets: PASS
    own check pins: PASS
    own check cycles: PASS
    own check spare_cells: PASS
    own check sram_pin_access: PASS

The open goal is the power of the flops and the clock tree at both periods,
which ``signoff/pending`` lists: 14.11 mW against 13.4 mW at 833 ps and
12.47 mW against 11.84 mW at 943 ps. Every other check and goal passed, so
neither grade is signed off with SIGNOFF PASS. The make target prints
"passed" for both halves, because an open run exits 0. The record wrote the
figures of both configurations to ``runs/signoff.csv``.

The final DEF has the checksum ``b1a70c00…b6c7e6c0``
(``runs/release-3.0.sha256``), the same as the build of ``a0507c4`` on the
working tree before the run. ``make handoff`` and ``make check-handoff`` then
ran in the same clone and printed ``check-handoff: 6 passed, 0 failed``, with
the spare-cell list of 4,470 spares read back against the final DEF and the
netlist. A first release run of ``65fdf07`` was stopped in its flow when
the closure run's spare-cell check failed (runs record "Closure of release
3.0"), and gave no figure.

=========================================  ==============  ==============  ==============
Figure (sign-off unless named)             2.3.1, 943 ps   3.0, 833 ps     3.0, 943 ps
=========================================  ==============  ==============  ==============
setup, SS, functional                      +23.8 ps        +24.7 ps        +134.7 ps
hold, FF and SS                            +7.6, +26.6 ps  +8.6, +21.4 ps  +8.6, +21.4 ps
scan shift                                 +4.53 ns        +4.58 ns        +4.58 ns
port registers to the mean of all          40.6 ps         31.4 ps         31.4 ps
global skew                                63.2 ps         73.8 ps         73.8 ps
IR drop                                    1.42%           1.58%           1.42%
power, workload at TT                      57.03 mW        61.30 mW        58.22 mW
flops and clock tree                       11.50 mW        14.11 mW        12.47 mW
cell area                                  9,812.9 µm²     9,912.5 µm²     9,912.5 µm²
cells after synthesis                      62,190          63,817          63,817
=========================================  ==============  ==============  ==============

Reports on the same layout
--------------------------

These ran on the working tree's build of ``a0507c4``, whose final DEF has
the release's checksum. The clock report: flops 193.9 to 268.0 ps at SS
(mean 225.9), insertion 289.7 ps, skew 74.1 ps, port registers' mean
199.0 ps at SS and 126.2 ps at FF, the farthest port register 32.0 ps from
the mean of all registers at SS and 19.1 ps at FF, SRAM leads 23.0 to
28.5 ps. The design targets: utilization 51.93%, hold buffers 0.93%, SLVT
15.9%. The spare cells: every cell within 12.45 µm of a free spare of each
type, retire's request path within 5.00 µm and the port registers within
3.49 µm. ``make report-scan-enable``: the latest scan-enable pin 533.2 ps
after the port, least slack 3,008.9 ps against the five-period constraint.

The five worst setup paths at SS at 833 ps (``make report-paths``, the
flow's timing on its own parasitics)::

    max 1  slack 20.2 ps  u_pass_row...g_entry[11].u_matrix.phase[1] -> magnitude_entry[4], 20 cells, 594.8 ps
           clock at launch 231.2 ps, at capture 194.9 ps, capture minus launch -36.3 ps
           parting at clkbuf_1_0_0_clk/Y after 2 common cells, pessimism removed 11.0 ps
    max 2  slack 20.9 ps  coef_valid -> u_intake.entry_data[1][37], 8 cells, 250.4 ps
    max 3  slack 22.0 ps  coef_valid -> u_intake.entry_pos[1][6], 7 cells, 251.6 ps
    max 4  slack 22.6 ps  coef_valid -> u_intake.entry_pos[1][2], 7 cells, 247.1 ps
    max 5  slack 23.5 ps  req_valid -> u_retire.request_head[10], 7 cells, 220.7 ps

and the five worst hold paths at FF::

    min 1  slack 8.7 ps   u_pass_row...g_entry[9].u_matrix.lookup_size[2] -> phase[7]/SI
    min 2  slack 8.9 ps   u_dequant.gen_slot[0].scale[2] -> scale[4]/SI
    min 3  slack 9.2 ps   u_dequant.gen_slot[0].scale[3] -> scale[1]/SI
    min 4  slack 9.2 ps   ... (shift paths between neighbouring scan flops)

The worst setup path loses 36 ps between launch and capture clock, parting
at the tree's first level: the matrix entry's ``phase`` flop hangs from a
later branch than its ``magnitude_entry`` flop. The next three are
``coef_valid`` into the skid entries, whose input delay counts from the
mean of all registers, which release 3.0 brought 12 ps earlier than release
2.3. The next things to try are a tree that keeps the flops of one unit's
register groups on the same level below the root, and the port-picking
logic of the plan for ``coef_valid`` and ``req_valid``. The hold paths are
scan shift paths with the capture clock 21 to 24 ps after the launch clock,
padded by hold repair to its routed margin. By class
(``make report-path-classes``) no endpoint of 14,110 is below +20 ps at SS.

Not run in the release run: the CI command (``make test``), which last ran
in a clean clone on ``f87b4da``, and ``make picture``, which drew the
README's picture from the working tree's build of the same DEF.
