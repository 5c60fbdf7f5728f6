Metal-only ECO stage of release 2.3.1
=====================================

The ECO stage ran for the first time on the patched netlist on 2026-12-23,
on a working tree of ``7af469b`` with eight threads. Its start was release
2.3's final database, built by the same flow in another build folder and
copied in, whose final DEF matched ``runs/release-2.3.sha256``. Synthesis of
the patched RTL gave 62,208 cells (2.3's goal is at most 63,500). Three
faults stopped or spoiled the stage, and each was fixed in its script.

The logic difference
--------------------

The difference found 21 differing points: the D inputs of the 20 bits
``u_retire.unit_beats[0..1][1..10]`` and the D input of the new register
``u_intake.picture_monochrome``, which takes the spare flop
``spare_decode_005_flop_0``. It repaired them in 11 rounds::

    logic_diff: 14528 observation points, 21 differ
    logic_diff: round 1: net u_retire._02788_ (2 loads) takes mono_eco_net_2 = not spare_decode_005_flop_0_qn ? u_retire._01823_ : u_retire._02788_, 2 spare cells, 2 points repaired
    ...
    logic_diff: round 11: pin spare_decode_005_tielo_0_net (1 loads) takes mono_eco_net_23 = u_intake._0291_ of the new netlist over 5 nets, 3 spare cells, 1 points repaired
    logic_diff: 21 points differed, 11 rounds, 24 spare gates used (1 buffers), 1 spare flops, 1 clock gates opened, 0 new spares, 21 pins moved, in 32.0 s

In the first run the flag's next state came out wrong. The settings load
condition is a decode of about 14 bits (a configuration head, the opcode,
an empty pipeline and no packet open), which the 4,096 uniform random
vectors all but never meet. The mapped flag could be set by a load but
never cleared by one, and it took a buffered copy of ``scan_en``
(``net4253``, which drives scan enables) for an input that is always 0 in
those vectors. With only the first fix (no old net may stand in for a
constant), the flag became ``Q`` and not reset, and could never be set.
The step now justifies every net of
the new register's next-state cone that reads constant, by backtrace over
the gates' input rows, and fixes those values in slices of 32 vectors
(2 slices here). The flag then maps onto a hold multiplexer of three
spare gates, with reset winning, on the settings load enable
(``u_intake._0219_`` and its inverse), bit 11 of the head entry and the
reset copy. The random vectors do not prove the change. Sign-off's
``equiv`` does, and it passed on the final netlist.

Spares used
-----------

The beat-count adder of retire was placed at about (18, 141) µm, beside the
intake, and not at the notch, so the change lies within 40 µm of the flag
flop. The step keeps the retire, notch and west islands for logic within
5 µm of them, so the decode islands and one grid island serve it. Gaps are
from the ideal place, which is the middle of a gate's drivers and loads:

=========================  ========================================  ==================  ===============
Island                     Spares used                               Place (µm)          Gap (µm)
=========================  ========================================  ==================  ===============
``spare_decode_005``       flop 0 (the flag), 2 OAI22, 1 INV         16.3 to 17.0, 105   0.54 to 3.17
``spare_clock_gate_01``    clock gate, ENA moved to the tie-high     17.0, 105.8         
``spare_decode_008``       BUF, 4 NAND2, 2 OAI22, 2 INV, 2 AOI22,    22.9 to 23.9, 133   2.77 to 9.87
                           2 NOR2
``spare_decode_002``       2 NAND2, 2 OAI22                          15.7 to 16.3, 130   9.12 to 9.42
``spare_decode_007``       2 OAI22                                   11.7, 129.5 to 130  9.78, 9.96
``spare_decode_004``       OAI22                                     23.3, 126.8         12.62
``spare_grid_073``         NAND2                                     26.4, 148.4         10.13
=========================  ========================================  ==================  ===============

The flag leaves its flop through one spare buffer, 28 µm from the flop, to
the 20 gates of the adder input. No cell was left without a load, so the
new-spare list is empty. The spare-cell check on 2.3.1's layout found 4,292
of 4,292 spares with 26 used, and over the free spares the block's worst
distance rose from 12.19 to 13.42 µm (OAI22, against 15.0), while retire's
and the port registers' stayed at 4.94 and 3.97 µm (against 5.0).

Layout
------

The layout step stopped at its first connection, because the database
refused to disconnect pin A of the dont_touch spare gate
``spare_decode_008_nand2_2``. The spare gates and tie nets are dont_touch. The step now releases each for
its own move and holds it again afterwards. Its timing report then stopped
on a command that the timer lacks (``sta::worst_slack_corner``), and reads
``worst_slack -corner`` now. With both fixed, 112 pins moved and 58 nets
lost their wires. The router left one violation after its first pass and
none after the second, and the finish step found 0 router violations and 0
wiring faults. Sign-off's ``frozen`` check counts 59 rerouted nets and no
cell added, removed, resized or moved. The mask comparison found 12 of 45
layers changed, M2 to M7 and V1 to V6. M1 is not among them.

Timing
------

Slack at sign-off on the extracted wires, at the corner that each row names:

====================================  ==============  ==============
Path                                  2.3             2.3.1
====================================  ==============  ==============
whole block, setup (SS)               +23.8 ps        +23.8 ps
whole block, hold (FF)                +7.6 ps         +7.6 ps
``u_retire.rd_valid``, setup (SS)     +88.4 ps        +88.4 ps
``u_retire.rd_valid``, hold (FF)      +27.4 ps        +27.4 ps
``u_retire.rd_keep[0]``, setup (SS)   +116.5 ps       +116.5 ps
``unit_beats``, worst setup (SS)      +296.1 ps       +183.6 ps
``unit_beats``, worst setup (FF)      +619.3 ps       +566.2 ps
``unit_beats``, worst hold (FF)       +35.6 ps        +35.6 ps
flag flop D, setup (SS)               tied, untimed   +280.3 ps
flag flop D, hold (FF)                tied, untimed   +47.2 ps
====================================  ==============  ==============

The adder input lost 113 ps of its margin to the gating and the flag's
wire, and the retire read cycle did not change. The 2.3 column comes from
a timing-only sign-off run (``--only slack``) on 2.3's final database in
the same build folder. The flow's own timing of the stage gave the flag's paths +541.6 ps (setup,
SS) and +29.4 ps (hold, FF) from the flop, and +268.4 and +48.7 ps into it.
The project's clock report on 2.3.1's layout gives the clock at the notch as
199.4 ps (SS) and 128.7 ps (FF), within 5 ps of 198.0 and 126.4. No repair was needed.

Sign-off
--------

``make functional-eco-signoff SIGNOFF_ARGS=--record`` on the final layout
ran for 22 minutes, after timing-only and frozen and ``equiv`` runs on
the same layout had passed::

    PASS  equiv        6 of 6 items passed, 257 s
            note: compared only with scan_en = 0, spare_clock_gate_*/ENA = 1
    PASS  frozen       10 of 10 items passed, 254 s
    PASS  rtl          7 of 7 items passed, 932 s
            note: not a full proof: 731 of 37941 compare points rest on 20000 random cycles (u_dequant.gen_s3[0].stage_register[10], ...)
    SIGNOFF PASS iqt_mono_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``rtl`` note is 2.3's (730 of 37938 points there) and lies in the
dequantizer, not in the change. The run wrote the ECO's figures into
``runs/signoff.csv`` for the first time. The ECO's own checks
(``make functional-eco-own-checks``) passed on the same layout: scan shift
through every chain, the four-state check, the clock report, the design
targets, pins, the three earlier case sets cycle-identical to the
committed RTL, the spare-cell check with the ECO's lists, SRAM pin access
and the changed masks.

=================================  ==============  ==============
Figure                             2.3             2.3.1
=================================  ==============  ==============
Power, workload run                57.023 mW       57.029 mW
Flops and clock tree               11.498 mW       11.505 mW
Wire length                        534,196 µm      534,703 µm
Cell area                          9,812.9 µm²     9,812.9 µm²
Port registers' mean, SS and FF    199.5, 128.6    199.5, 128.6
=================================  ==============  ==============

The last row is the flow's final clock report, which counts the chain ends
among the port registers.

What was not checked here
-------------------------

The run ended at sign-off of the ECO alone, on a working tree. The
hand-off views of 2.3.1 (``make handoff``, ``make check-handoff``), the
4:0:0 case set (``make test-mono``) outside sign-off's bench runs, and a
clean-clone ``make signoff`` of both releases were not run. The logic
difference's random vectors and justified slices are not a proof, so a
change of the patch needs sign-off's ``equiv`` again.
