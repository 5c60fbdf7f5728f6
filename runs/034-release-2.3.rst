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

Open after the release
----------------------

These items stayed open at release 2.3, each within its limit.

- Sign-off's ``rtl`` check does not prove every point of the final netlist.
  In release 2.3's run 730 of its 37,938 compare points rest on 20,000 random
  cycles: the upper bits of every product of the design (the 24 lanes'
  products, the dequantizer's two product stages, retire's unit area) and a
  few control bits that vary from netlist to netlist. The check and
  synthesis build each product as a different adder tree, so each upper bit
  is a whole multiplier for its solver. Three attempts were made (runs
  record "Equivalence proof of every compare point"): a synthesis setting
  without the hardest rewrites left 718 points; the products written out in
  the RTL as radix-4 carry-save rows proved every point, in two forms, but
  took synthesis to 64,781 and 63,770 cells, over release 1.1's goal of
  63,500, and the cell area up by 117 to 184 µm², which the spare cells
  need. Release 2.3 keeps release 2.2's RTL. The equivalence step of ``make
  test`` proves the placed netlist equal to the RTL at every output and
  macro pin, with the registers free, and ``make check-netlist-cycles``
  compares the final netlist on every case set.
- Retire's request path (the request, lookup and address stages of the
  retire read cycle) and the port registers are held to 5 µm from a spare of
  each type, and the worst cell lies 4.9 µm away. The bank read and the
  12-way select of the same cycle are held to the grid's 15 µm only: their
  cells, the select's tree and the repeaters from twelve banks, moved with
  each round of placement, and islands that followed them took twice the
  area (runs record "Spare cells of release 2.3").
- The spares take 344 µm², where the plan counted about 250 µm², because the
  control logic took 84 islands where about 30 were planned. The utilization
  over the L is 51.7%, 127 µm² below 52.0%.
- The global skew over all sinks is 64.4 ps against 80 ps at SS. The tree
  builds only part of the advance it is asked for at the port registers, and
  the spares moved the clock at the notch by 6.5 ps at the same advance, so
  the advance went from 36 to 39 ps. Any change to the floorplan,
  placement, cells or tree must be checked with the clock report.
- The 256x64 and 128x64 SRAM views put their own M4 supply pins 0.024 µm
  from some signal pins, which no grid setting moves. In the first release
  run of 2.2 the router left three violations between one such pin and the
  macro's VDD pin. The timing ECO routes such nets first and the final stage
  stops on any router violation. The grid keeps its vias and straps 0.144 µm
  from every SRAM signal pin (runs record "Grid keep-out at SRAM signal
  pins"), but it did so on release 2.2's grid as well, so the check has been
  seen to fail only on a grid moved for the purpose.
- The spare clock gates' enables are tied low, and the constraints of both
  modes and sign-off's equivalence checks take them as open, so that their
  flops are timed and compared as an ECO will leave them. In functional
  mode these flops are not clocked on the chip.
- ``scan_en`` reaches its scan flops through a chain of 19 repair buffers
  and inverters, not a buffer tree as the plan has it, with 2.49 ns of slack
  on the five-period multicycle at SS.
- Synthesis and repair use the library's xp5 and xp67 cells, which the
  platform bars by default to ease routing. Release 2.3 routed with no
  violation with them. Another block or a denser outline would have to be
  checked again.
- No register of the RTL was changed. The specification's check of each
  large register group for unreachable bits and narrower storage was made
  only as far as synthesis finds constant and equal bits.
- A stream requested the release 2.1 way runs on its own (``make
  throughput-2.1``) and reaches 0.798 on the RTL. It has not run on a
  netlist.
- A stream made only of 4x2 chroma TUs at an x of 2 mod 4 reaches 0.61
  samples a cycle in the passes' unit test, because the row pass has no
  second result stage. Such a stream is not one of its own kind, and the
  ternary segments of the workload reach 0.914 with chroma alone coded.
- The testbench's twelve runs took 46.5 s together in the sign-off
  command's simulator in release 2.3's run (58 s in release 2.2's), over the
  40 s it advises. The bench is locked, so its
  runs stay as they are.
- The lanes' gates are open on about 56% of the workload's edges, so gating
  them saves little, and the dequantizer's ``ram_wdata`` and ``cw_data``
  (64 flops each) stay free-running.
- The timing models' clock-to-output arcs carry no on-chip variation. The
  top must derate them as it derates its own cells (integration notes).
- Seven mutants survive, the same seven as in releases 2.0 to 2.2. What was
  tried on each is in the verification notes.
- On the five worst setup paths of release 2.0 the launch and capture clocks
  part at a leaf buffer or at the third or fourth level of the tree, and the
  setup check pays the spread between early and late arrival below that
  point, 8 to 23 ps. Release 2.3's tree was not read this way.
- The logic difference of the functional ECO stage finds its candidates by
  simulation on 4,096 random patterns. Sign-off's equivalence check proves
  the result, but the step itself proves nothing.

Not run
-------

The flow's worst paths (``make report-paths``) and the launch and capture
clock paths were not read on this layout.
