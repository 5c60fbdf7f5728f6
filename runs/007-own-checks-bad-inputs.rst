Own checks on bad inputs
========================

Each of the project's own checks ran on its unchanged input, and then on
copies that each carry one fault the check is meant to catch. The layout
inputs are copies of the files of the second release run, a clean checkout
of ``c6047d9`` (see *SRAM clock lead and the second release run*): the
placed DEF and database, the post-CTS database, and the final database and
netlist. The source-level inputs are exports of commit ``76cf026``, whose
check scripts, Makefile and flow settings are those of ``c6047d9``. Each
export has at most one file changed. Every check ran through its own make
target from an export, with ``FLOW_DIR``, ``CHECK_DB``, ``CHECK_NETLIST`` or
``CHECK_DIR`` pointing at the copy. The runs took place on 2026-12-21 from 12:53 to 13:04 UTC. The
source tree and the release layout were left as they were.

Every check failed on every bad input, and every check passed on the good
input. In each bad run the check's own script or command exited 1, and make
exited 2. In each good run both exited 0.

=============================  ==========  =================================
Check                          Bad inputs  Good input
=============================  ==========  =================================
Floorplan and scan targets     10          ``check_floorplan: PASS``
Scan shift                     2           ``scan_shift: PASS``
Unknown outputs after reset    1           ``xcheck: PASS``
Clock report                   7           ``clock_report: PASS`` both modes
Design targets                 6           ``design_targets: PASS``
Model self-test                1           ``75 passed, 0 failed``
Committed cases                1           ``cases: committed cases match``
Matrix unit test               2           ``run_matrix: PASS``
Missing input, each check      5           none
=============================  ==========  =================================

The inputs and the scripts that make them are in ``build/badinputs/``. The
folder ``release/`` holds the copied layout files, ``tree-good/`` the
export, and each ``tree-NAME/`` an export with one file changed.
``run_all.sh`` makes every bad input and runs every check. It writes each
run's output beside its input, ending with the exit status.

Floorplan and scan targets
--------------------------

``make_floorplan_defs.py`` edits a text copy of the placed DEF, one fault to
a copy. One more case changes a line of ``flow/settings.tcl`` in an export.
Each case ran as::

    make -C build/badinputs/tree-good -o CASE/placed/iqt.placed.odb \
        flow-check-floorplan FLOW_DIR=CASE

The ``-o`` keeps make from rebuilding the placed stage. The recipe is then
the one that CI runs, on ``CASE/placed/iqt.placed.def``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Case
     - Fault
     - Lines printed
   * - good
     - none
     - ``check_floorplan: PASS`` (utilization 52.5%, farthest luma read pin
       122 µm, 11,002 of 11,002 flops on 8 chains)
   * - chain_cut
     - the SI pin of flop ``u_coefbuf.stored[4]`` taken off its net
     - ``FAIL scan chains lengths 221 1375 ... 9848 of 11002 scan flops
       stitched, 0 flops without scan, chain 0 stops after 221 flops``
   * - port_off_edge
     - ``coef_data[5]`` moved from the west edge to (60.0, 0.012) on the
       south edge
     - ``FAIL pins: coef_ west, mid-height 77 ports, misplaced:
       {coef_data[5]}``
   * - port_on_m8
     - the pin shape of ``coef_data[5]`` moved from M4 to M8
     - ``FAIL routing layers 0 signal shapes and 1 ports above M7``
   * - macro_rotated
     - ``u_res_ram_0_y0`` turned from FS to W (R90)
     - ``FAIL macro orientations 18 macros, outside R0 MY MX R180:
       {u_resbank.u_res_ram_0_y0.u_macro R90}``, with the macro halos (167
       cells) and the pin channels of its two neighbours
   * - cell_in_notch
     - one INVx1 moved to (180.036, 180.090)
     - ``FAIL keep-out: notch rows, cells 1 rows or instances reach into
       the notch``
   * - notch_unblocked
     - the placement blockage over the notch deleted
     - ``FAIL keep-out: notch placement placement blockage over the notch``
   * - notch_m5_open
     - the M5 routing blockage over the notch deleted
     - ``FAIL keep-out: notch routing layers not blocked over the notch:
       M5``
   * - luma_far
     - ``u_res_ram_1_y3`` and ``u_scale_ram`` swap sites
     - ``FAIL luma banks near the elbow 8 luma banks, farthest read pin 178
       um from the elbow (u_resbank.u_res_ram_1_y3.u_macro)``
   * - upsized
     - all 10,763 ``INVx1_ASAP7_75t_R`` given the ``INVx8`` master in place
     - ``FAIL utilization over the L 55.3% (cells and taps 11412, macros
       10340 um2)``, with the notch and halo keep-outs that the wider cells
       now cross
   * - settings_m8
     - ``signal_max_layer`` set to M8 in the export's ``flow/settings.tcl``
     - ``FAIL settings: signal layers signals on M2 to M8``

Every bad case closed with ``check_floorplan: FAIL, N checks missed`` and
``make: *** [flow/flow.mk:104: flow-check-floorplan] Error 1``.

Scan shift
----------

``make_scan_netlists.py`` changes one pin of the 5,001st scan flop in a
copy of the final netlist, ``u_pass_row.g_lanes[10].u_lane.difference[4]``.
Each netlist ran as::

    make -C build/badinputs/tree-good check-scan CHECK_NETLIST=NETLIST CHECK_DIR=CASE

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Case
     - Fault
     - Lines printed
   * - good
     - none
     - eight lines ``scan_shift: chain N, 1375 flops, 257 bits checked, 0
       wrong: ok`` (1376 and 256 on chains 3 and 7), ``SCAN PASS``,
       ``scan_shift: PASS``
   * - si_cut
     - ``.SI()`` left open
     - ``scan_chains: FAIL chain 5 after 685 flops: 0 scan inputs follow
       flop 685``, ``scan_chains: FAIL 9627 of 11002 scan flops are on a
       chain``, ``scan_shift: FAIL: chains do not trace``
   * - se_tied
     - ``.SE(1'b0)``, so that the flop loads D while the others shift
     - ``scan_shift: chain 5, 1375 flops, 257 bits checked, 134 wrong:
       FAIL``, ``SCAN FAIL on 1 chains``, ``scan_shift: FAIL: simulation
       (exit 0)``

The second case traces as a whole chain, so the shift simulation, not the
trace, is what catches it. The good and se_tied runs, which build and
shift, took 153 s and 163 s.

Unknown control outputs after reset
-----------------------------------

The check simulates the RTL that ``design.json`` lists, so the bad input is
an export in which ``rtl/iqt_retire.v`` has lost the reset branch of the
``res_valid`` register. It ran as
``make -C build/badinputs/tree-xcheck check-xcheck CHECK_DIR=CASE``.

::

    good:  xcheck: 3002 cycles checked, 0 with an unknown control output
           xcheck: PASS
    bad:   xcheck: cycle 1 after reset acted: coef_ready 0 req_ready 0 res_valid x res_last 0 scan_out 00000000
           xcheck: 3002 cycles checked, 3 with an unknown control output
           xcheck: FAIL: simulation (exit 1), see .../xcheck/bad/xcheck/run.log

``res_valid`` stayed unknown for three cycles, until a cycle with
``res_ready`` high loaded it, and those three cycles were enough to fail the
check.

Clock report
------------

``make_clock_db.tcl`` reads the final database with the flow's corner
set-up, runs as make's ``layout`` function runs a stage script, and writes
a new database. It either disconnects one clock pin or puts a chain of
clock buffers ahead of one sink pin with ``insert_buffer``.
It prints the pin's slow-corner arrival before and after, read the way the
clock report reads it. Each case ran as::

    make -C build/badinputs/tree-good check-clock CHECK_DB=DATABASE CHECK_DIR=CASE

On the good database both modes passed: insertion 271.6 ps, global skew
70.1 ps, every SRAM lead in its window, SRAM skew to its flops at most
80 ps, and the port registers 10.5 ps (function) and 19.7 ps (shift) from
their mean at most. The post-CTS database, which the target reads when no
``CHECK_DB`` is given, gave the same verdicts.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Case
     - Fault
     - Lines printed
   * - no_tree
     - the placed database, before the tree
     - ``FAIL clock tree built the clk port drives 11024 pins``, with every
       insertion, skew, lead and port verdict
   * - unclocked
     - the CLK pin of ``u_pass_row.busy`` disconnected
     - ``FAIL slow: every sink clocked 1 sinks without a rising clk arrival
       u_pass_row.busy$_SDFF_PP0_/CLK``, the same at the fast corner
   * - insertion
     - six BUFx4 between the ``clk`` port and the root buffer, +141.7 ps
       at every sink
     - ``FAIL slow: insertion 418.9 ps latest, target 350``
   * - global_skew
     - three BUFx4 ahead of ``u_pass_row.chunk_is_skip``, whose mean arrival
       went from 202.5 to 281.4 ps
     - ``FAIL slow: global skew 101.5 ps over 11024 sinks, target 80``
   * - sram_lead
     - one BUFx4 ahead of the clock pin of ``u_res_ram_0_y0``, whose lead of
       22.2 ps became −26.1 ps
     - ``FAIL slow: SRAM lead on launching flops 1 of 22 outside 20.0 to
       30.0 ps u_resbank.u_res_ram_0_y0.u_macro/clk -26.1``
   * - sram_skew
     - three BUFx4 ahead of the clock pin of ``u_res_ram_1_y2``, 212.8 to
       306.1 ps
     - ``FAIL slow: SRAM skew to its flops 1 of 22 over 80.0 ps
       u_resbank.u_res_ram_1_y2.u_macro/clk 106.5``, with its lead
       (−70.4 ps) and the global skew (126.2 ps)
   * - port_register
     - two BUFx2 ahead of ``u_retire.req_ready``, 203.4 to 245.3 ps
     - ``FAIL slow: port registers 253 registers, mean 207.3, farthest
       38.1 ps, 1 outside 30 ps u_retire.req_ready$_SDFF_PP0_/CLK +38.1``

Each bad case closed with ``clock_report: FAIL, N checks missed in mode
func`` and ``make: *** [Makefile:61: check-clock-func] Error 1``. Make stops
at the first mode that fails, so the shift mode ran on one case alone, the
insertion case with ``make -k``, and failed there as well (``clock_report:
FAIL, 1 checks missed in mode shift``). An SRAM pin that misses its flops
by more than 80 ps also widens the global skew and moves its lead, so the
SRAM skew verdict cannot fail alone. In trial runs before the recorded
ones, one BUFx4 ahead of ``u_retire.res_valid`` moved it from 205.0 to
236.6 ps, within 30 ps of the port registers' mean, and the check passed, as
it should. Two such buffers failed both the port window and the global skew
(81.0 ps), so the recorded case uses two weaker buffers on another port
register.

Design targets
--------------

``make_targets_db.tcl`` reads the final database, makes one change, and
writes a new database. Each case ran as::

    make -C build/badinputs/tree-good check-targets CHECK_DB=DATABASE CHECK_DIR=CASE

The good database gave utilization 53.2%, hold buffers 1.83% of cell area,
SLVT 6.2% of cells, signals on M2 to M7 and supplies on M1 to M9.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Case
     - Fault
     - Lines printed
   * - hold_named
     - 9,616 cells (1,000.1 µm²) renamed ``hold_bad_N``
     - ``FAIL hold-buffer area 11941 cells named hold*, 1191.1 um2, 11.44%
       of 10411 um2 of cells, limit 10%``
   * - slvt
     - 17,134 RVT cells given their SLVT master
     - ``FAIL SLVT share 21605 of 72016 cells, 30.0%, limit 28%``
   * - signal_m8
     - a 10 µm M8 segment added to the wire of ``res_valid``
     - ``FAIL signal layers 73236 routed nets on M2, M3, M4, M5, M6, M7,
       M8, 1 above M7``
   * - supply_pad
     - a VDD strap on the Pad layer, above M9
     - ``FAIL supply layers supply wires on M1, M2, M3, M5, M6, M7, M8, M9,
       Pad, top allowed M9``
   * - extra_macros
     - two unconnected ``fakeram_256x64`` added
     - ``FAIL utilization over the L 56.8% (cells 10411, taps 170, macros
       11745 um2), target 52% +- 2``
   * - notch_unblocked
     - the placement blockage over the notch deleted
     - ``FAIL notch blockage found die 219.00 x 219.00 um, notch 0 um2, L
       47961 um2``, and utilization 43.6% over the whole die

Each bad case closed with ``design_targets: FAIL, N checks missed`` and
``make: *** [Makefile:66: check-targets] Error 1``. The check finds hold
buffers by the prefix that repair gives them, so the hold case renames
cells. Adding buffer area instead would also have failed utilization.

Model, cases and matrix unit test
---------------------------------

Each ran with ``make -C EXPORT TARGET`` on an export with one file changed.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Target
     - Fault
     - Lines printed
   * - ``model``
     - ``DST7_4[2][1]`` changed from −29 to −28 in ``model/tables.py``
     - ``FAIL DST7_4 entries are +-s[fold((2k+1)(n+1) mod 18)] [(2, 1)]``,
       ``FAIL DCT8_4[k][n] = (-1)^k DST7_4[k][3-n] [(2, 2)]``,
       ``73 passed, 2 failed``
   * - ``cases-current``
     - the last digit of line 257 of ``tests/cases/joint.res.hex`` changed
     - ``Files tests/cases/joint.res.hex and build/cases/joint.res.hex
       differ``
   * - ``unit``
     - DCT-II 4-point entry [0][0] changed from 64 to 65 in
       ``tests/cases/matrices.hex``
     - ``mismatch: transform 0, 4 points, entry [0][0]: lookup 64,
       reference 65``, ``iqt_pass_matrix_tb: FAIL: 1 of 8176 entries
       differ``, ``run_matrix: FAIL (exit 1)``
   * - ``unit``
     - the last 100 entries of ``matrices.hex`` removed
     - ``iqt_pass_matrix_tb: FAIL: .../matrices.hex ends at entry 8076 of
       8176``, ``run_matrix: FAIL (exit 1)``

The unchanged export gave ``75 passed, 0 failed``, ``cases: committed cases
match the generator`` and ``iqt_pass_matrix_tb: PASS: 8176 entries equal``.

Missing inputs
--------------

Each layout check was pointed at a file that does not exist, and the
unknown-output check at a case that does not exist. Each one failed:
the floorplan check with ``[ERROR ORD-0003] ... iqt.placed.def does not
exist``, the scan check with ``scan_shift: FAIL: no netlist ...``, the clock
report and the design targets with a read error on the database and make
exit 2, and ``scripts/xcheck.sh nosuchcase`` with ``xcheck: FAIL: no case
nosuchcase in tests/cases`` and exit 1.

Findings
--------

No check passed on a bad input that it should catch. Two faults were found
in how the checks are run, and neither was fixed here.

``make check-targets`` without ``CHECK_DB`` reads the post-CTS database,
which has no routed wires, so it always fails with ``FAIL signal layers no
routed signal nets to check``. ``make signoff`` passes the final database
and is not affected. The proposed fix is one line in the Makefile,
``check-targets: CHECK_DB = $(FINAL).odb``. A ``CHECK_DB`` given on the
command line still overrides it.

``scripts/xcheck.sh`` echoes lines that match ``rror``, but the simulator
writes its error as ``ERROR: ...: XCHECK FAIL``. The testbench's verdict
therefore appears only in ``run.log``. The check still fails through the
simulator's exit status. The proposed fix is to add ``ERROR`` to the
``grep -E`` pattern.

Unchecked
---------

- The unknown-output check simulates the RTL only. A netlist with an
  unknown control output was not tried, because the check does not read one.
- The floorplan check runs on the placed DEF, which has no signal wires.
  There, its routing-layer verdict covers port shapes only. Routed wires
  were checked through the design-target check.
- Of the settings verdicts of the floorplan check, only the signal layers
  were given a bad value. The pin sides of ``req_``, ``res_``, ``clk``,
  ``rst_n`` and the scan ports use the same procedure as ``coef_``, which
  failed once. The count of flops without scan was not given a bad input.
- The clock report's shift mode failed only on the insertion case. At the
  fast corner, the report shows the SRAM lead without judging it.

Fixes that followed
-------------------

Two faults in how the checks are run came out of these runs, and both were
fixed after them. ``make check-targets`` with no ``CHECK_DB`` read the
post-CTS database, which has no routed wires, so it could never pass there;
it now reads the final layout unless told otherwise (``make signoff`` always
named the final layout). ``scripts/xcheck.sh`` did not echo the simulator's
``ERROR`` line, so the failure showed only in ``run.log``; it now does. The
check failed through the simulator's exit status before and after.

Checks of register clock gating
-------------------------------

Release 1.1 gates register clocks, and three of the own checks were
extended for it: the cycle comparison with release 1.0
(``make check-cycles``), the gate enables in the four-state reset check
(``make check-xcheck``) and the clock of port registers and chain ends in
the placed-design check (``make flow-check``). Each one failed on copies
under ``build/badinputs/`` with one change and passed on the unchanged
input. The runs took place on 2026-12-21 from 17:23 to 17:41 UTC with the
check scripts of ``a4f4373``.

Cycle identity at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bad inputs are exports of the release 1.0 RTL (``design.json`` and
``rtl/``) with one line changed. Each ran as::

    scripts/compare_cycles.sh --rtl build/badinputs/cycles/CASE --out build/badinputs/cycles/CASE-out

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Case
     - Change
     - Lines printed
   * - good
     - none, the working tree against ``b338fac``
     - eleven lines ending in ``IDENTICAL``, ``compare_cycles: PASS, 11 of
       11 runs identical to b338fac``
   * - delay
     - ``rtl/iqt_intake.v``: ``coef_ready`` held low in the cycle after a
       unit-end beat is accepted
     - ``test=workload reference 255763 cycles, working 255763 cycles:
       DIFFERS from cycle 1531``, with ``reference: 1531 rst_n 1 coef 11 1
       00 1 00000012a5b5b400 ...`` and ``working: 1531 rst_n 1 coef 10
       ...``. Every run differed, and the run closed with
       ``compare_cycles: FAIL: 11 of 11 runs differ, 0 simulations
       failed``
   * - beat
     - ``rtl/iqt_retire.v``: bit 0 of ``res_data`` inverted on the word
       ``006005003002``
     - ``test=reset,seed=9 reference 15375 cycles, working 15375 cycles:
       DIFFERS from cycle 6221``, with the offered word ``006005003002``
       against ``006005003003``, the same in the two mixed runs, and
       ``compare_cycles: FAIL: 3 of 11 runs differ, 3 simulations
       failed``
   * - reference
     - the working tree against itself from an unknown start
       (``--unknown``)
     - five runs of release 1.0 fail in both simulations, see below

Both bad cases exited 1. The testbench passed every run of the delay case,
because the interface leaves the low cycles of ``coef_ready`` free. Five of
its runs (workload, codedgroups, joint, reset, pushes) ended on the same
cycle count as release 1.0, so a comparison of the printed counts alone
would have passed them. In the beat case the trace parted two cycles ahead
of the testbench's error in the reset run, because it also records a beat
that is offered while ``res_ready`` is low.

By default the script starts registers and memories at 0, as the sign-off
bench does in Verilator. From an unknown start, release 1.0 itself returns
unknown residual words in the four-state simulator in five runs (mixed at
seeds 1 and 2, scaling, slowrecon and reset, for example beat 518 of the
64x64 TU of mixed at seed 1). Sign-off's gate-level runs from random
starts and from all ones pass, so this is most likely four-state
pessimism in the datapath, such as an unknown value multiplied by a zero
matrix entry. It was not traced further, and until it is, the unknown
start cannot serve as the reference.

Clock gate enables after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A checker bound into ``iqt_clock_gate`` samples ``enable`` and
``test_enable`` at every rising edge from the fourth edge after the first
one that samples ``rst_n`` low. The reset copies are set at the second
edge and the registers take their reset values at the third, so an enable
derived from reset registers is known from the fourth. The bad inputs are
an export of release 1.0 and an export of gated pass RTL that was still
being written. Each ran as::

    XCHECK_RTL=build/badinputs/xcheck/CASE scripts/xcheck.sh codedgroups build/badinputs/xcheck/CASE-out

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Case
     - Change
     - Lines printed
   * - good
     - none
     - ``22 clock gates watched, 66044 enable samples from edge 4 on``,
       ``0 unknown in 0 gates``, ``XCHECK PASS``
   * - sram_gate
     - ``.enable(1'bx)`` on ``u_coefbuf.u_queue_clock_gate``
     - ``u_coefbuf.u_queue_clock_gate: enable x test_enable 0 at edge 4
       from reset``, ``3002 unknown in 1 gates``, ``xcheck: FAIL:
       simulation (exit 1)``
   * - register_gate
     - the enable of ``u_pass_col.g_chunk[*].u_gate_chunk`` ORed with an
       undriven wire
     - ``g_chunk[0].u_gate_chunk: enable x test_enable 0 at edge 4 from
       reset``, ``264 clock gates watched ... 74729 unknown in 83 gates``,
       ``the case moved no residual beat in 3000 cycles``, ``xcheck: FAIL``

In both bad cases every control output stayed known (``0 with an unknown
control output``), so the output check alone would have passed the
sram_gate case. In the register_gate case the unknown spread from five
gates to 83, and the column pass stopped.

Port registers and chain ends behind a gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make_gated.tcl`` reads the placed database of release 1.0 and moves the
CLK pin of one flop onto the output net of the SRAM gate
``u_resbank.u_clock_gate_0_y0``, or onto a new BUFx2 that this gate drives.
Each case ran as::

    make -o CASE/placed/iqt.placed.odb flow-check FLOW_DIR=CASE

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Case
     - Change
     - Lines printed
   * - good
     - none
     - ``check: 253 port registers and 16 scan chain ends, 0 behind a
       clock gate`` in both modes
   * - port_register
     - ``u_retire.res_valid`` on the gate's net
     - ``check: clocked through a gate or not from clk: port register
       u_retire.res_valid$_SDFFE_PP0P_ behind
       u_resbank.u_clock_gate_0_y0.u_cell``, ``check: FAIL 1 port
       registers or chain ends behind a clock gate``
   * - chain_end
     - ``u_dequant.s6_product[28]``, the first flop of chain 0, on the
       gate's net
     - ``chain end u_dequant.s6_product[28]$_DFF_P_ behind
       u_resbank.u_clock_gate_0_y0.u_cell``, ``FAIL 1 port registers or
       chain ends behind a clock gate``
   * - buffered
     - ``u_intake.entry_data[0][5]`` on a buffer that the gate drives
     - ``port register u_intake.entry_data[0][5]$_DFFE_PP_ behind
       u_resbank.u_clock_gate_0_y0.u_cell``, beside the unconnected supply
       pins and the overlap of the added buffer

Every bad case closed with ``make: *** [flow/flow.mk:95: flow-check]
Error 1``. Make stops at the functional mode, so the shift mode ran by hand
on the port_register case and failed the same way.

Gated netlist
~~~~~~~~~~~~~

The first gated RTL to be committed gates the residual banks and the
retire controller (``f996a57``, 70 register gates beside the 22 SRAM
gates). An export of ``cc5e352`` with its three RTL files was synthesized
(63,676 cells, 92 ICG cells) and placed with ``make flow-place``, and the
checks of ``a4f4373`` ran on it:

=========================  ==================================================
Check                      Result
=========================  ==================================================
cycle comparison           11 of 11 runs identical to ``b338fac``
gate enables               92 gates watched, 0 unknown, 24 of 70 register
                           gates opened during the reset
placed-design check        FAIL, 2 of 16 chain ends behind a gate
scan shift                 ``SCAN PASS``, 8 chains, 0 wrong bits
scan shift, SE tied low    ``chain 3, 1376 flops, 256 bits checked, 117
                           wrong: FAIL``
=========================  ==================================================

The placed-design check found that the stitching by location made
``u_resbank.address[40]`` and ``u_resbank.write_data[365]``, both behind
``u_resbank.gen_bank[5]`` gates, the ends of a chain. The stitching does not
yet keep gated flops off the chain ends. For the last row, the ``SE`` pin
of ``u_resbank.gen_bank[10].u_gate_address.u_cell`` was tied to 0 in a copy
of the placed netlist, and the shift through that gate's flops failed,
so the shift simulation does depend on the gates' test enable.

The gated passes (``f26eb7a``) and the gated dequantizer,
coefficient buffer, residual banks and retire controller (``9a4d1cf``) merged
without a conflict, and the same was done with the merged RTL: 56,649 cells
after synthesis, 380 ICG cells, and 380 gates in the RTL.

=========================  ==================================================
Check                      Result
=========================  ==================================================
cycle comparison           11 of 11 runs identical to ``b338fac``
gate enables               380 gates watched, 0 unknown, 36 of 358 register
                           gates opened during the reset
placed-design check        FAIL, 15 of 16 chain ends behind a gate (lane
                           ``total`` and ``difference`` bits, dequantizer
                           stage 5), no port register behind a gate
scan shift                 ``SCAN PASS``, 8 chains of 1,375 or 1,376 flops,
                           0 wrong bits
=========================  ==================================================

Cycle identity without the history
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CI clones the repository without its history, so ``b338fac`` is missing
there. The comparison now falls back on ``tests/cycles/reference.txt``,
which ``scripts/compare_cycles.sh --write-reference`` wrote from
``b338fac``: each run's cycle count and the sha256 of its port trace, and a
hash of the bench, its models, the cases, the trace top, the clock period
and the start. The runs took place on 2026-12-21 from 18:10 to 18:16 UTC
with the script of ``f784b72``. Except for the last case, each ran from a
clone with ``--depth 1`` under ``build/badinputs/``, which printed ``note:
commit b338fac is not in git, so the traces are compared by their
hashes``::

    build/badinputs/shallow/scripts/compare_cycles.sh --rtl CASE --out CASE-out

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Case
     - Change
     - Lines printed
   * - good
     - none, the RTL of ``25270bd``
     - eleven lines ending in ``IDENTICAL``, ``compare_cycles: PASS, 11 of
       11 runs equal in cycle count and trace hash to b338fac``
   * - delay
     - the delay change above, in an export of ``25270bd``
     - ``test=workload reference 255763 cycles, working 255763 cycles:
       DIFFERS in the trace hash``, with both hashes and ``the first
       differing cycle needs commit b338fac in git``. Every run differed,
       and the run closed with ``compare_cycles: FAIL: 11 of 11 runs
       differ, 0 simulations failed``
   * - new_run
     - ``+test=mixed +seed=11`` added to the clone's ``design.json``
     - ``compare_cycles: FAIL: tests/cycles/reference.txt has no line for
       test=mixed,seed=11, write it again with --write-reference``
   * - trace_top
     - the title comment of the clone's ``tests/cycles/iqt_cycle_trace.sv``
       changed
     - ``compare_cycles: FAIL: tests/cycles/reference.txt was written for
       another bench, cases, trace top, clock or start``
   * - unknown
     - ``--unknown``
     - the same line, because the file holds traces from a zero start
   * - stale
     - one digit of the joint run's hash changed in a full clone, which has
       ``b338fac``
     - eleven lines ending in ``IDENTICAL``, then ``tests/cycles/reference.txt
       disagrees with the reference trace of test=joint,seed=7`` and
       ``compare_cycles: FAIL: tests/cycles/reference.txt is out of date``

Every bad case exited 1, and the good case exited 0. As before, five runs of
the delay case (workload, codedgroups, joint, reset, pushes) kept the cycle
count of release 1.0, so only the hash found them.

Gate activity over the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/gate_activity.sh`` (``make gate-activity``) runs the workload run
with a monitor in every ``iqt_clock_gate`` and counts the flops behind each
gate in the synthesized netlist. The runs took place on 2026-12-21 from
18:18 to 18:47 UTC with the script of ``af42437``. The RTL cases are exports
of ``25270bd`` with one change, run with ``--rtl``. The netlist cases point
``--netlist`` at a copy of the synthesized netlist of ``25270bd``.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Case
     - Change
     - Lines printed
   * - good
     - none
     - ``380 clock gates over 255763 bench cycles``, ``380 gates in 83
       groups, 9882 of 11006 flops behind register gates``,
       ``gate_activity: PASS``
   * - fail_bench
     - ``rtl/iqt_retire.v``: bit 0 of ``res_data`` inverted
     - ``BENCH FAIL cycle 5624: request 0 ... expected 00a03f036009 last 0,
       got 00a03f036008 last 0``, ``gate_activity: FAIL: the workload run
       failed``
   * - no_gates
     - ``iqt_clock_gate`` renamed in every RTL file
     - ``BENCH PASS``, then ``gate_activity: FAIL: no clock gate reported
       its activity``
   * - stale_netlist
     - one RTL hash changed in the copy's ``inputs.sha256``
     - ``gate_activity: FAIL: .../iqt.synth.v was synthesized from other
       RTL, run make flow-synth``
   * - no_netlist
     - ``--netlist`` names a file that does not exist
     - ``gate_activity: FAIL: no netlist ...``
   * - renamed_gate
     - ``u_retire.u_gate_start.u_cell`` renamed ``u_gate_begin`` in a copy
       of the netlist, with its ``inputs.sha256``
     - ``1 simulated gates not in the netlist, 1 netlist gates not
       simulated``, both names, ``gate_activity: FAIL: cannot write the
       summary``

Every bad case exited 1. In the no_gates case the simulator raised no error
for a bind that matched nothing, so without the count of gates the script
would have passed on an empty table.

The whole of make test
~~~~~~~~~~~~~~~~~~~~~~

``make test`` with the cycle comparison in it ran on 2026-12-21 from 18:20
to 18:32 UTC in a worktree of ``25270bd``, whose RTL is that of
``a0356d0``, limited to four cores. Make stopped at the placed-design
check, which failed as on the merged RTL before. The targets after it ran
by hand from 18:40 to 18:46 UTC on the same placed design.

=========================  ==================================================
Target                     Result
=========================  ==================================================
model, cases, unit         ``75 passed, 0 failed``, cases match,
                           ``run_matrix: PASS``
function (sign-off)        lock, design, bench, coverage and mutants PASS,
                           mutants 27 of 30 and 16 of 20
check-cycles               ``tests/cycles/reference.txt agrees with the
                           reference traces``, ``PASS, 11 of 11 runs
                           identical to b338fac``
flow-check                 ``FAIL 15 port registers or chain ends behind a
                           clock gate``, the ten listed all chain ends
                           (lane ``total`` and ``difference``, dequantizer
                           stage 5)
flow-check-floorplan       ``check_floorplan: PASS``, 50.5% over the L
flow-equiv                 ``Verdict: EQUIVALENT (exit 0)``
flow-early                 lock, placement, exceptions, constrained and sdc
                           PASS, ``SIGNOFF PARTIAL``
=========================  ==================================================

Unchecked
~~~~~~~~~

- The enable check cannot tell a register gate whose registers have a
  synchronous reset, whose enable must include the reset cycles, from one
  whose registers have none. It prints how many register gates opened
  while the internal reset was asserted and names the others in
  ``run.log``, for a reader to compare with the RTL.
- The cycle comparison and the enable check simulate the RTL only.
- The placed-design check reads the ICG cells by the prefix ``ICG`` of
  their masters, and passes through any cell with one input and one
  output on the way back to ``clk``.
- The hash comparison shows that a run differs but not where. The first
  differing cycle needs a clone with the history.
