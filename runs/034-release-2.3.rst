Release 2.3 run
===============

A fresh clone of ``0fc24e5``, made beside the checkout, ran ``make signoff
SIGNOFF_ARGS=--record`` with an empty build folder and an empty home folder,
on 2026-12-22 from 22:33 to 23:36 UTC, with eight threads. It
built release 2.3 from the RTL to GDS, signed it off and ran its own checks::

    SIGNOFF PASS iqt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check scan_shift: PASS
    own check xcheck: PASS
    own check clock_report: PASS
    own check design_targets: PASS
    own check pins: PASS
    own check cycles: PASS
    own check spare_cells: PASS
    own check sram_pin_access: PASS

    PASS  equiv        6 of 6 items passed, 305 s
            note: compared only with scan_en = 0, spare_clock_gate_*/ENA = 1
    PASS  rtl          7 of 7 items passed, 1170 s
            note: not a full proof: 730 of 37938 compare points rest on 20000 random cycles (u_dequant.gen_s3[0].stage_register[10], ...)
    PASS  goals        6 of 6 items passed, 0 s
    ok   utilization over the L     51.68% (cells 9812.9, taps 170.4, macros 10340.5 um2), target at most 52.0%
    compare_cycles: PASS, 12 of 12 runs identical, from the release of the power-up reset and without scan_out, to f0b6292
    compare_cycles: PASS, 12 of 12 runs identical, from the release of the power-up reset and without scan_out, to f0b6292
    compare_cycles: PASS, 11 of 11 runs identical, from the release of the power-up reset and without scan_out, to f0b6292
    block      68744 any         12.19     9.88     15.0
    retire       164 any          4.94     3.03      5.0
    port         253 any          3.97     2.74      5.0
    spare cells: PASS
    sram_pin_access: PASS, none of 2712 SRAM signal pins has a supply via or strap within reach on M4 or M5

The run recorded its figures in ``runs/signoff.csv``. The final DEF has the
checksum ``318cc66a…09847f`` (``runs/release-2.3.sha256``), the same as the builds
of the same flow on working trees before the run (runs record "Spare cells of
release 2.3", run 3). ``make handoff`` and ``make check-handoff`` then ran in
the same clone on its layout and printed ``check-handoff: 6 passed, 0 failed`` in 4
minutes, with the timing models within 0.78 ps of the block at every corner
(0.38 ps on release 2.2's) and the spare-cell list of 4,292 spares read back
against the final DEF and the hand-off netlist. ``make picture`` drew the
README's picture from the same layout.

Attempt before the release run
------------------------------

The whole sign-off ran once on run 3's layout before the release run. It
failed two checks, each fixed in the configuration or the constraints, not
in the layout::

    ERROR equiv        5 of 6 items passed, 380 s
            error registers: 14 of 12128 registers' next states are undecided: spare_decode_001_flop_2, ...
    FAIL  constrained  17 of 19 items passed, 1120 s
            fail endpoints/func: 12 endpoints are unconstrained: spare_clock_gate_00/ENA, ...

The 14 undecided flops are the gated spare flops that end a run of spares in
a chain, whose output reaches a functional flop's scan input. Behind a gate
whose enable is tied low they are never clocked, so the check could not
decide their next state. Sign-off now compares the spare gates held open
(``[[inserted]]`` in ``signoff/iqt.toml``), as the constraints time them, and
``equiv`` passed on the same layout with every register decided. The 12
unconstrained endpoints were the spare gates' enables themselves, which the
constraints had taken as unknown to clock the spare flops. The constraints
now hold the enables at 1 by case analysis, which clocks the flops as before
and leaves no endpoint, and ``constrained`` passed on the same layout. The
flow's final DEF did not change with either fix. The attempt's other 26
checks passed, ``record`` aside, which compared its figures with release
2.2's.

Figures
-------

==============================================  ==================  ==================
Figure                                          Release 2.2         Release 2.3
==============================================  ==================  ==================
Setup slack, SS, functional                     +29.0 ps            +23.8 ps
Setup slack, SS, shift                          +4.55 ns            +4.53 ns
Hold slack, FF / SS                             +9.3 / +25.7 ps     +7.6 / +26.6 ps
Clock at the notch, SS / FF (nominal)           196.7 / 126.9 ps    199.4 / 128.7 ps
Global skew over every sink, SS (nominal)       74.3 ps             64.4 ps
Latest insertion, SS (late, derated)            284.1 ps            280.7 ps
Port registers to the mean of all, SS           40.1 ps             40.6 ps
SRAM leads, SS (nominal)                        21.1 to 28.9 ps     22.1 to 28.8 ps
Cell area                                       9,490 µm²           9,813 µm²
Spare cells                                     none                4,292, 344.3 µm²
Utilization over the L                          50.9%               51.7%
Hold buffers                                    1,581, 1.0%         1,441, 0.9%
SLVT share                                      9.2%                9.7%
Cells of the routed netlist                     69,008              73,036
Static IR drop                                  1.09%               1.42%
Power, TT, workload run                         57.11 mW            57.02 mW
Flops and clock tree                            11.59 mW            11.50 mW
Cells after synthesis (sign-off's count)        62,499              62,499
Points of ``rtl`` on random cycles              736 of 37,913       730 of 37,938
Coverage, lines / branches                      100% / 100%         100% / 100%
Mutants caught                                  27 of 30, 16 of 20  27 of 30, 16 of 20
Bench time in the sign-off simulator            58 s                46.5 s
==============================================  ==================  ==================

The clock figures come from the clock report's functional mode on the final
layout, each on the basis it names.

Retire read cycle
-----------------

``make report-retire`` on the same final DEF, beside release 2.2's figures
from the runs record "Retire read cycle in releases 2.0.1, 2.1 and 2.2".
Slacks in ps, the flow's timing, setup at SS and hold at FF:

=========  =========  =========  ========  ========
Stage      Setup 2.2  Setup 2.3  Hold 2.2  Hold 2.3
=========  =========  =========  ========  ========
request    +41.1      +108.7     +22.6     +24.5
lookup     +117.8     +72.5      +67.6     +46.3
address    +478.9     +445.0     +21.4     +28.9
bank       +111.1     +58.0      +44.4     +51.3
macro      +442.7     +516.0     +21.9     +16.2
read       +145.7     +163.0     +199.8    +204.5
select     +177.3     +165.3     +84.7     +75.4
output     +167.1     +169.7     +38.4     +43.0
=========  =========  =========  ========  ========

The lookup lost 45 ps and the bank stage 53 ps against release 2.2, and both
keep over 58 ps. The lookup's worst path runs 228 µm of pin-to-pin wire from
``request_head`` to ``rd_valid`` through 18 cells. Why these stages lost
slack in the new placement was not read.

Scan enable
-----------

``make report-scan-enable`` on the same layout gave the latest arrival of
``scan_en`` at SS, against the five-period multicycle (capture edge at
4,715 ps)::

    scan flops: latest arrival: u_retire.gen_chroma_map[6].cb_entries[26]$_SDFF_PP0_/SE (rise), arrival 2341.4, 1610.3 after the port (731.1 there, 471.5 of input delay)
    scan flops: least slack: capture edge 4715.0, required 4834.6, slack 2493.3, settle 1490.6
    clock gates: latest arrival: u_resbank.gen_bank[2].gen_slice[1].u_gate_write_data.u_cell/SE (rise), arrival 2085.3, 1354.2 after the port (731.1 there, 471.5 of input delay)
    clock gates: least slack: capture edge 4715.0, required 4742.6, slack 2674.6, settle 1309.3
    scan_enable: PASS

Release 2.2 gave 1,623.4 ps to a scan flop and 1,322.4 ps to a clock gate
(runs record "Resets at several points of the traffic, and scan_en at SS").
The 12 spare clock gates and 100 spare flops add 112 pins.

Continuous integration
----------------------

``.ci/run`` passed in a clean clone with an empty home folder on ``b862934``
in 22.5 minutes, while the release run shared the machine, and on
``94c39af`` in 17.6 minutes with the machine to itself. Both printed ``8
passed, 0 failed``. The commits after ``0fc24e5`` change only the documents,
the runs records and the tools' notes.

Not run
-------

The flow's worst paths (``make report-paths``) and the launch and capture
clock paths were not read on this layout.
