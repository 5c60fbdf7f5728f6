Release 1.1 run
===============

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of ``a440fc6``,
made beside the checkout so that the locked files were found, with an empty
build folder and an empty home folder, on 2026-12-21 from 20:00 to 20:37 UTC
with eight threads. It rebuilt the design from the RTL to GDS, ran the whole
sign-off and the four own checks, and wrote ``runs/signoff.csv``. The layout
is the same as the fourth layout of the run record "Gated layouts to the
release flow": the ECO stage printed the same port register means before and
after its root buffer swap (195.8 and 199.3 ps at SS).

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        14 of 14 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 278 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  slack        36 of 36 items passed, 394 s
    PASS  lvs          7 of 7 items passed, 662 s
    PASS  gatesim      22 of 22 items passed, 923 s
    PASS  clocks       10 of 10 items passed, 982 s
    PASS  sdc          20 of 20 items passed, 982 s
    PASS  routing      6 of 6 items passed, 1025 s
    PASS  mutants      2 of 2 items passed, 1053 s
    PASS  power        3 of 3 items passed, 1400 s
    PASS  drc          3 of 3 items passed, 1486 s
    PASS  rtl          7 of 7 items passed, 1544 s
    PASS  ir           2 of 2 items passed, 1613 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iqt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check scan_shift: PASS
    own check xcheck: PASS
    own check clock_report: PASS
    own check design_targets: PASS

The goals check holds the three goals of release 1.1 besides the locked
ones::

    goals power_mw | 63.541 (at most 68)
    goals clock_and_sequential_power_mw | 12.967 (at most 17)
    goals synth_cells | 56631 (at most 63500)

The final DEF's die area and its 167 pins, with their names, layers, shapes
and places, equal those of a placed DEF of release 1.0's flow (``dd8cd4e``,
rebuilt on this machine), compared line by line with a short script.

Release 1.0's figures are those of its closure run (``a416012``, run record
"Closure run with the locked limits").

=======================================  =================  =================
Figure                                   Release 1.0        Release 1.1
=======================================  =================  =================
Setup slack, SS, functional              +18.3 ps           +28.7 ps
Hold slack, FF / SS                      +11.6 / +27.4 ps   +10.1 / +26.3 ps
Setup slack, shift, SS                   +4.52 ns           +4.49 ns
Power, TT, workload run                  73.35 mW           63.54 mW
Flops                                    15.94 mW           7.71 mW
Clock tree                               6.41 mW            5.26 mW
Other logic                              9.09 mW            8.67 mW
Macros                                   41.92 mW           41.90 mW
Cells after synthesis                    65,542             56,631
Clock gate cells                         22                 380
Cells placed                             –                  64,684
Cell area                                10,455 µm²         9,879 µm²
Wire length                              521,050 µm         489,138 µm
Port registers' mean, SS / FF            198.0 / 126.4 ps   199.3 / 126.3 ps
Mean of all registers, SS / FF           199.4 / –          229.8 / 143.2 ps
Latest insertion, SS                     262.5 ps           286.5 ps
Global skew, SS / FF                     74.7 / 50.6 ps     72.9 / 43.5 ps
Sign-off skew                            60.2 ps            71.0 ps
Port registers to the mean of all        9.9 ps             34.5 ps
SRAM leads, SS                           20.9 to 28.3 ps    21.6 to 28.5 ps
Clock slew at TT                         32.6 ps            34.5 ps
Hold buffers                             2.1%               2.8%
SLVT share                               6.4%               10.1%
Utilization over the L                   53.3%              51.8%
Static IR drop                           1.75%              1.45%
Coverage, lines / branches               99.8 / 99.7%       99.9 / 99.9%
Mutants caught                           28/30, 16/20       27/30, 16/20
Throughput, worst segment                0.727              0.727
=======================================  =================  =================

Power fell by 9.8 mW. The flops took 8.2 mW less, about what the gate
activity predicts: a gated flop is clocked on 28% of the workload's edges,
and 9,882 flops at 1.16 µW saved on 72% of their edges are 8.3 mW. The tree
took 1.2 mW less. The power report was not broken down by tree level, so the
share of the buffers below the register gates, which stop with their gates,
was not measured.

The clock at the notch moved by +1.3 ps at SS and −0.1 ps at FF. The mean of
all registers moved by 30 ps, since nine in ten flops sit behind a gate
stage, and the port registers sit 30.5 ps ahead of it, inside the 5% of the
period that sign-off allows at a port (47.2 ps). The constraints count the
port budgets from the port registers and are at least as strict as budgets
counted from the mean of all registers (sign-off's ``sdc`` check, 20 of 20).

No room was added for pin access at the coefficient macros' M4 pins. The
release layout routed with no violation, and the three M4 spacing violations
at an input pin of ``coef_ram[1]`` that the trial of the run record "SRAM
clock lead as the tree step measures it" left did not recur; that trial
lifted the SRAM clock gates onto the trunk, which the release 1.1 tree step
no longer does.

Not checked in this run: the bench's cycle identity with release 1.0, which
``make test`` checks (run record "Gated RTL against release 1.0 at the
ports"). The worst paths of this layout are listed below from ``make
report-paths``.

Worst paths
-----------

``make report-paths`` on the release layout, functional mode, extracted
wires. Of the five worst setup paths at SS, four run through the lanes'
multiply-accumulate logic and one from a column pass TU context into its
chunk group fields, 23 to 28 cells with 742 to 778 ps of cell delay and at
most 1% of wire delay. On each of them the capturing
register is clocked 36 to 40 ps before the launching one; where in the tree
that difference arises was not traced.

::

    max 1  slack 24.4 ps
      from u_pass_col.g_column_entries.g_entry[0].u_matrix.magnitude_entry[1]$_DFF_P_/QN
      to   u_pass_col.g_lanes[0].u_lane.product[22]$_DFF_P_/D
      cells 24, cell delay 742.1 ps, wire delay 3.9 ps (1%), pin-to-pin length 19.0 um
      clock at launch 244.0 ps, at capture 207.3 ps, capture minus launch -36.7 ps

The five worst hold endpoints at FF are scan hops from a free-running flop
into a gated one (QN to SI, under 3 µm of wire), where the gated capture
comes 21 to 22 ps after the launch::

    min 1  slack 10.2 ps
      from u_pass_col.u_output.pending[2]$_SDFFE_PP0P_/QN
      to   u_pass_col.ahead_log2n[4]$_DFF_P_/SI
      clock at launch 129.7 ps, at capture 150.7 ps, capture minus launch 21.0 ps

These slacks are the flow's own timing with the functional constraints, read
after extraction; sign-off read +28.7 ps and +10.1 ps.

Hand-off views
--------------

``make handoff`` and ``make check-handoff`` ran on this layout in the same
clone from 20:38 to 20:42 UTC. Every check passed::

    check_handoff_model: PASS, slow corner, 16 ports within 5.0 ps
    check_handoff_model: PASS, typical corner, 16 ports within 5.0 ps
    check_handoff_model: PASS, fast corner, 16 ports within 5.0 ps
    check_handoff_parasitics: 65905 nets, 0 unannotated and 0 partially annotated drivers
    check-handoff: 5 passed, 0 failed

The integration notes give the clock report of this layout.
