Melfi-IQT verification
======================

The top-level testbench ``iqt_tb`` (``tb/iqt_tb.sv``) drives the three
interfaces of ``iqt`` from case files and checks every residual beat against
the reference model, bit for bit and in order. The model in ``model/`` writes
the case files of release 2.0 into ``tests/cases/`` and keeps those of
release 1.1 in ``tests/cases/release-1.1/`` as a regression set. ``make
cases-current`` checks that both sets are what the generator writes. The
testbench was written from the interface document and not from the RTL.

Testbench
---------

Each run reads three files for its case: the coefficient stream
(``NAME.coef.hex``), the requests of reconstruction (``NAME.req.hex``) and the
expected residual (``NAME.res.hex``). The testbench first checks that the
files agree with each other. The residual file must end each TU on the beat
that the request's size gives, and both streams must hold the same number of
pipeline units.

Every run makes these checks:

- Every residual beat and its ``res_last`` equal the expected word. A beat
  beyond the expected ones, or a beat before its request was accepted, is an
  error.
- While ``res_ready`` is low, ``res_valid``, ``res_data`` and ``res_last``
  hold.
- After the first rising edge that samples ``rst_n`` low, ``coef_ready``,
  ``req_ready``, ``res_valid`` and ``res_last`` are never unknown.
- ``coef_ready``, ``req_ready`` and ``res_valid`` are low in every cycle from
  the first rising edge that samples ``rst_n`` low until two cycles after the
  first edge that samples it high, so no transfer can take place while the
  unit is in reset.
- A request gets its first beat within five cycles when the latency rule
  applies (see `Retire latency`_).
- A watchdog stops the run when no transfer takes place for 50,000 cycles
  while the testbench waits on the unit, or when the run exceeds a cycle bound
  derived from the case's size.

The testbench drives coefficient beats and requests in file order. A sender
keeps valid high and the payload steady until the transfer. Outside the
workload run, the payload is random while valid is low. Its randomness comes from its own generator,
seeded by ``+seed``, so a run repeats exactly in any simulator. The clock
period is taken from ``+period_ns``. The testbench prints a line for each
retired unit and ends with ``BENCH PASS`` only when every expected beat was
seen and no check failed. Otherwise it prints ``BENCH FAIL`` with the TU, the
beat, the expected word and the received word, and stops after eight errors.

Runs
----

The bench has twelve runs. Each is one ``+test=NAME``, with a ``+seed`` for
its random traffic, and loads the case of the same name (mixed runs at seeds
1 and 2). Except in the workload and slowrecon runs, requests come with
random delays and ``res_ready`` with short and long low spans, and
coefficient beats come with random gaps (none in the pushes run). About one
request in eight waits until every earlier answer has left, so that these
runs also check the latency rule.

Every case of release 2.0 holds grouped ISP CUs, chroma TUs with a side of 2
and chroma TUs at an offset of 2 among the shapes of release 1.1, and the
random cases (mixed, scaling, edgeunits, joint, config, pushes and both reset
streams) also hold 2-wide TUs at an offset of 2 and TUs of 2x2 groups. The
generator refuses to write a case that lacks one of them and prints the
counts of each. The last column names the review findings that each run
covers (Melfi-IQT design review).

.. list-table::
   :header-rows: 1
   :widths: 13 57 30

   * - Run
     - What it checks
     - Review findings
   * - ``workload``
     - One segment of five whole units for each row of the throughput table
       (9) and for each narrow configuration (24): ISP CUs split vertically
       and horizontally at each of the 16 sizes with chroma not coded, and
       inter 4x8 and 8x4 CUs, ternary splits of 16x16 regions (vertical and
       horizontal alternating) and SBT of 8x8 CUs, each once with every
       component coded and once with chroma alone. No gaps, requests as fast
       as the unit accepts them, ``res_ready`` high. Prints the figure, fails
       below 0.70 samples a cycle in any segment, and gives the activity for
       power.
     - R1, R3, R6, R11, C1, C2, C4, A1, N2, N6
   * - ``mixed``
     - Every TU size, transform, transform skip and the LFNST bypass, with
       grouped ISP CUs, SBT luma, and the chroma of split and SBT inter CUs
       (2x4 and 4x2 TUs of 2x2 groups, 2xN and Nx2, 4xN and Nx4 at an offset
       of 2) with joint Cb-Cr and transform skip on them, bit-depth changes,
       a dropped packet and beats in random order, at two seeds.
     - C1, C3, C5, A1, N5
   * - ``scaling``
     - Explicit scaling lists with intra and inter TUs, on grouped ISP CUs
       and narrow chroma too, and a partial rewrite of the lists at bit
       depth 8.
     - R5, N1
   * - ``slowrecon``
     - Sparse requests (16 to 256 idle cycles, each after the previous
       rectangle's last beat) and ``res_ready`` low for 64 to 768 cycles
       inside about half of the answers, over five units, so four unit
       hand-offs. The first request of each unit waits until the unit must be
       full. Each unit holds a column of 8x64, 8x32, 8x16 or 8x8 ISP CUs of
       2-wide sub-partitions, requested as two 4xN rectangles, the left one
       first, as reconstruction predicts them.
     - R1, N3
   * - ``edgeunits``
     - Units of 64x48, 64x56 and 48x64 between whole units, with grouped ISP
       CUs and narrow chroma, released after width × height × 3/2 samples.
     - R2
   * - ``codedgroups``
     - The TUs of release 1.1 with coded groups outside the rectangle from
       the DC group to the last group, and grouped ISP CUs and narrow chroma
       TUs whose coded region covers only part of the long side, with
       all-zero groups inside the region and sides of 64.
     - R4, C3
   * - ``joint``
     - Joint Cb-Cr modes 1, 2 and 3 at both signs of CSign on every narrow
       chroma shape: 2-wide pairs, ternary thirds at offsets of 2, a 2-wide
       TU at an x of 2 mod 4, an Nx2 TU at a y of 2 mod 4, and transform-skip
       pairs that saturate the coded component, so that the derivation must
       come before the clip.
     - R5
   * - ``config``
     - A bit-depth change and a scaling-list rewrite right behind a 64x64 TU,
       narrow chroma with a matrix rewrite before it, and two units of ISP
       groups with a configuration packet right before each group and after
       the last one (picture settings, a matrix, the DC values, a dropped
       packet).
     - R7, N4
   * - ``reset``
     - The reset_a case runs until a quarter of its residual has left. Then
       ``rst_n`` is low for 2 to 6 cycles with a coefficient beat and a
       request waiting. In the first cycle after ``rst_n`` rises, the first
       beat and the first request of reset_b are presented, and reset_b is
       then run and checked in full. Its expected residual assumes the
       settings after reset. The second unit of reset_a, which fills while
       the first one retires, is made of ISP groups only, and both streams
       hold narrow chroma.
     - reset requirement
   * - ``pushes``
     - Units that end with a 16x16 TU of 64 beats and start with a 4x4 TU or
       a one-group ISP CU, with coefficient beats back to back and narrow
       chroma in between. The last beat of a TU, the unit end and the last
       beat of the next TU then meet in the dequantizer, whose limit of two
       pushes in flight holds the third back at every unit boundary.
     - invariants of a legal stream
   * - ``isp``
     - Every pattern of coded sub-partitions at every ISP size and direction,
       216 grouped CUs in 14 units. Each CU follows, two TUs later, a dense
       TU whose region covers its own, so its coefficient slot holds nonzero
       levels, and the generator checks that order on the written stream.
       Scaling lists are on in every other unit, and every third unit is at
       bit depth 8.
     - N1

The config case of release 1.1 keeps two checks that the config case of
release 2.0 does not repeat: a sign change behind a 4x4 joint Cb-Cr TU that
is still queued (C6), and bit-depth changes between 16x4 DST-VII TUs that the
row pass would otherwise pack (B4). Both run in the regression set below.

Throughput figure
-----------------

The workload case marks the first request of each unit and the first unit of
each segment. In a segment of units 1 to *N*, the figure is

   X = (samples of the coded TUs of units 2 to *N* − 1) / (cycles from the
   first residual beat of unit 2 to the first residual beat of unit *N*).

A TU is coded when it sent a header. The interval spans exactly *N* − 2 unit
periods, without the first unit's fill or the last unit's drain, because
unit *N* starts to retire one period after unit *N* − 1. The run prints a line
for each segment with its shape and X, then
``FIGURE worst_samples_per_cycle X`` with the lowest X to six decimals. A
segment of fewer than three units fails the run, and so does a segment whose X
is below 0.70, the rate that every TU shape must sustain in a stream of its
own kind. The floor also catches a change that leaves every residual correct
but slows one shape, such as a row window that loads fewer rows ahead.

Retire latency
--------------

The interface lets the first beat of an answer move as late as the fifth
rising edge after the edge at which its request moved, when ``res_ready`` is
high, the unit is full and every earlier answer has left. The testbench takes
the rising edge on which the request is accepted as cycle 0, and the first
beat must move on one of the edges 1 to 5. A failure is reported by an assertion.
The rule is applied to a request only when the unit is known to be full and
the output is free:

- every earlier request was answered in full before the request was
  accepted, and ``res_ready`` stays high until the first beat,
- for a request that is not the first of its unit, the earlier answer from the
  same unit shows that the unit is full,
- for the first request of a unit, its unit-end beat was accepted at least
  2,000 + 2 × (coefficient beats of the unit) + 3 × (coded samples) +
  64 × (coded TUs) cycles earlier, and the previous unit's last beat left at
  least 64 cycles earlier.

The slowrecon run arranges these conditions for every request. In the other
runs, ``res_ready`` stays high while a request that waited for the output is
pending or inside its window, and the rule is checked wherever the conditions
hold. Each run prints how many requests it checked and the longest latency
that it saw.

Running the testbench
---------------------

Sign-off builds the testbench with Verilator and runs each entry of the
bench's plusargs from the repository's root. To run one case by hand, build
the RTL, the macro models and ``tb/iqt_tb.sv`` with ``verilator --binary
--timing --top-module iqt_tb`` into a folder under ``build/``, and run the
binary with, for example, ``+test=slowrecon +seed=4 +period_ns=0.943``.
``+cases=DIR`` reads the case files from another folder. The testbench also
runs in the four-state simulator, where the check for unknown control outputs
has its full meaning.

Clock gating
------------

Release 1.1 clocks most registers through ``iqt_clock_gate``: 358 register
gates named ``u_gate_*``, beside the 22 gates on SRAM clock pins. The gates
must not change what the ports show, every enable must be known after
reset, and no port register or scan chain end may sit behind a gate. Four
of the project's own scripts cover this. Each of them was seen to fail on
bad inputs, as the run record *Own checks on bad inputs* shows.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Check
     - Command
     - Result on the merged RTL of release 1.1
   * - cycle identity with release 1.0
     - ``make check-cycles``, part of ``make test``
     - 11 of 11 runs identical to ``b338fac``, both from the history and
       from ``tests/cycles/reference.txt``
   * - gate enables after reset
     - ``make check-xcheck``
     - 380 gates watched, no unknown enable in 1,140,760 samples, 36 of 358
       register gates open during the reset (the pass TU records and the
       retire coded maps)
   * - port registers and chain ends behind a gate
     - ``make flow-check``, part of ``make test``
     - fails: no port register behind a gate, but 15 of the 16 chain ends
       are gated flops
   * - gate activity over the workload run
     - ``make gate-activity``
     - 9,882 of 11,006 flops behind register gates, clocked in 28.0% of the
       edges, weighted by flops

Cycle identity with release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bench run must give the same port transfers in the same cycles as
release 1.0 (``b338fac``). ``scripts/compare_cycles.sh`` runs each entry of
the bench's plusargs in the four-state simulator, from a zero start as in
the sign-off bench, with a second top, ``tests/cycles/iqt_cycle_trace.sv``.
The trace has one line a cycle with ``rst_n``, the valid and ready of each
handshake, the payload of every accepted coefficient beat and request,
``res_last`` and ``res_data`` whenever ``res_valid`` is high (also while
``res_ready`` is low), and ``scan_out``. A run passes when both sides print
``BENCH PASS``, the traces are equal and the ``FIGURE cycles`` counts agree.
The comparison is stricter than the testbench, which leaves the low cycles
of ``coef_ready`` free.

Where ``b338fac`` is in git, the script simulates release 1.0 too, keeps its
traces in ``build/checks/cycles/reference/`` and prints the first
differing cycle with both trace lines. CI clones the repository without its
history, so there the script compares with ``tests/cycles/reference.txt``
instead. That file holds the commit, a hash of the bench, its models, the
cases, the trace top, the clock period and the start, and each run's cycle
count and trace sha256. A difference is then reported by run, without its
cycle. ``--hashes`` forces this mode in a clone with the history.

The file is generated. Write it again with ``scripts/compare_cycles.sh
--write-reference`` in a clone with the history whenever you add a bench run
or change the trace top, because the comparison fails on a run that the
file lacks and on a file written for other inputs. A comparison with the
history also fails when the file disagrees with the traces of ``b338fac``.

Gate enables after reset
~~~~~~~~~~~~~~~~~~~~~~~~

The four-state reset check (``scripts/xcheck.sh``) starts every register and
memory unknown, resets the design and runs the codedgroups case for 2,000
cycles. A checker bound into every ``iqt_clock_gate`` samples ``enable`` and
``test_enable`` at each rising edge from the fourth edge after the first one
that samples ``rst_n`` low, and the check fails on any unknown value. The
reset copies are set at the second edge and the registers take their reset
values at the third, so an enable made from reset registers is known from
the fourth. The check also counts the register gates that opened while the
first reset was asserted and names the others in ``run.log``. A gate
whose registers have a synchronous reset must have opened, because its
enable includes the reset cycles. The check cannot tell this by itself, so
compare the list with the RTL.

The check then resets the design ten more times, twice at each point of the
traffic in the table below. The first reset at a point holds ``rst_n`` low
for one cycle and the second for 2 to 6 cycles as the seed draws. Each reset
comes at the first edge with its point after the window of the reset before
it has closed:

=========  =================================================================
Resets     Point, at the edge that first samples ``rst_n`` low
=========  =================================================================
2 and 3    both passes busy and an answer half sent (``res_valid`` high,
           ``res_last`` low), sought after the first 2,000 cycles
4 and 5    both passes busy and ``req_ready`` high, with the request
           withdrawn at that edge
6 and 7    both passes busy and a coefficient beat inside a TU moving
           (``coef_kind`` 0, ``coef_last`` low)
8 and 9    both passes busy and a TU header moving
10 and 11  the edge after the last beat of a configuration packet moved
=========  =================================================================

A coefficient beat and a request are waiting at the edge that first samples
``rst_n`` low, apart from the request at resets 4 and 5, and every other
input is unknown while ``rst_n`` stays low. Requests wait in mid-traffic, so
``req_ready`` is high at an edge only when one is about to move, which fills
the request buffer and lowers it. Withdrawing the request at resets 4 and 5
leaves the port reset alone to lower it. Every reset ends alike. The case's
first beat and first request are presented in the first cycle after
``rst_n`` rises and held until they move, and the traffic that follows comes
from a generator that restarts in that cycle, so each reset is followed by
the traffic that followed the first. The check runs 2,000 cycles after the
last one.

A pulse of one cycle is sampled low by a single edge, and the reset copies
act only from the second edge. The ports must therefore stay closed at the
edge after the pulse without help from the copies, and the beat presented in
the first cycle shows whether it is taken before the logic behind the port
has left reset.

The check fails in any of these cases:

- a control output or an enable is unknown after any reset;
- ``coef_ready``, ``req_ready`` or ``res_valid`` is not 0 in a cycle of a
  reset window, from the edge that first samples ``rst_n`` low until two
  edges after it is first sampled high again, as the interface document's
  Reset section requires, the first reset included;
- a point is not reached within 2,000 cycles;
- the first beat or request after a reset in mid-traffic has not moved
  before the next reset, or no residual beat moves after the last;
- ``coef_ready``, ``req_ready``, ``res_valid``, ``res_last`` or ``res_data``
  (while valid) differ in any of the first 2,000 cycles after a release from
  the same cycle after the first release.

A complete reset leaves the same state every time, apart from SRAM words,
which no output may use before they are written. The comparison is needed
because the simulator takes the else branch of an ``if`` whose condition is
unknown. A register without a reset can then leave every output and enable
known after the first reset, and after a later reset it keeps a known but
stale value.

The first table gives the runs at seed 1 of the check with one reset of 2 to
6 cycles at each point (resets 2 to 6 there), on release 2.2's RTL and on
four bad copies of it, checked with ``XCHECK_RTL=DIR scripts/xcheck.sh``.
Each run took about 2 s. The run record *Resets at several points of the
traffic, and scan_en at SS* has their output.

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - RTL
     - Figures
     - Verdict
   * - release 2.2, ``make check-xcheck``
     - resets 2 to 6 at edges 2,001, 1,507, 40, 84 and 6 after their
       releases; every reset window low; 0 cycles differ; 5,655 cycles and
       2,295,930 enable samples without an unknown value
     - ``XCHECK PASS``
   * - ``coef_ready`` ignores the port reset (``& ~port_reset`` removed in
       ``iqt_intake``)
     - ``coef_ready`` high after the first two edges of resets 3 to 6 and
       unknown after those of reset 1, 10 cycles in all
     - ``XCHECK FAIL``
   * - ``req_ready`` ignores the port reset (``rst | port_reset`` made
       ``rst`` in ``iqt_retire``)
     - ``req_ready`` high after the first edge of reset 3 and unknown after
       its second, and unknown after the first two edges of reset 1
     - ``XCHECK FAIL``
   * - ``res_valid`` ignores the port reset (likewise)
     - ``res_valid`` high after the first two edges of reset 2 and unknown
       after those of reset 1
     - ``XCHECK FAIL``
   * - ``context_valid`` of ``iqt_pass`` has no reset
     - 771 of the 2,000 cycles after reset 6 differ, no unknown value
     - ``XCHECK FAIL``

Each of the three ports is caught at a different point. At reset 2 the
coefficient buffer is full, so ``coef_ready`` is already low there, and only
at reset 2 is an answer being sent. With one reset in mid-traffic and no rule
for the reset window, the check of release 2.2 passed the copies whose
``coef_ready`` or ``req_ready`` ignores the port reset, since no output was
unknown after the fourth edge of a reset and the outputs after the release
were the same. The last copy removes ``context_valid <= 2'b00;`` from the
reset branch of ``rtl/iqt_pass.v``, so the TU context valid bits of both
passes, which make the ``context_load`` enables of the context gates, lose
their reset. Its passes show busy from the first cycles after a release, so
resets 3 to 5 come within 7 edges of their releases, and the cycles that
differ all follow reset 6.

The second table gives the runs at seed 1 of the check as it stands, with
one-cycle pulses, on two forms of ``port_reset`` in ``iqt_reset`` and on the
four bad copies made from the second form. Each run takes about 1.5 s,
against about 1.1 s for the check with one reset at each point, compilation
included. The run record *One-cycle resets in the four-state check* has
their output.

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - RTL
     - Figures
     - Verdict
   * - ``port_reset = ~rst_n``
     - a ready or valid high after the second edge of every one-cycle reset
       (``res_valid`` at reset 2, ``coef_ready`` and ``req_ready`` at reset
       4, ``coef_ready`` at resets 6, 8 and 10); the beat presented after
       the pulse moves at the second edge after the release at resets 4, 6,
       8 and 10, and the request at reset 4; 626 cycles differ; the point of
       reset 11 is not reached
     - ``XCHECK FAIL``
   * - ``port_reset = ~(rst_n & sample)``
     - 10 of 10 resets made; every reset window low; 0 cycles differ;
       8,802 cycles and 3,573,612 enable samples without an unknown value
     - ``XCHECK PASS``
   * - ``coef_ready`` ignores the port reset
     - 15 cycles with a ready or valid high in a reset window, 1,263 cycles
       differ, 8 of 10 resets made
     - ``XCHECK FAIL``
   * - ``req_ready`` ignores the port reset
     - 5 cycles high in a reset window, 151 cycles differ
     - ``XCHECK FAIL``
   * - ``res_valid`` ignores the port reset
     - 6 cycles high in a reset window, 1 cycle differs
     - ``XCHECK FAIL``
   * - ``context_valid`` of ``iqt_pass`` has no reset
     - 1,567 cycles differ, 9 of 10 resets made, no unknown value
     - ``XCHECK FAIL``

Four-state check of a netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same testbench runs on a flat netlist with ``make check-xcheck-netlist
CHECK_NETLIST=FILE`` (by hand, ``XCHECK_NETLIST=FILE scripts/xcheck.sh``).
``make own-checks`` runs it on the final netlist under the key
``xcheck_netlist``, beside the RTL form. Release 2.3.1's own checks at
``ec0ee68`` ran it on the ECO's netlist under ``mono_eco_xcheck_netlist``. The netlist is
simulated as in the cycle check of a netlist, with the kit's cell models and
their LVT and SLVT copies, the SRAM models of ``tb/models`` and no delays,
and every flop starts unknown.

The testbench reads the RTL in four places: ``column_busy`` and ``row_busy``
to find its reset points, ``u_reset.rst[0]`` for the gates that open in
reset, and the enables of every ``iqt_clock_gate``. ``scripts/xcheck_netlist.py``
renames the netlist's top to ``iqt_netlist`` and writes a module ``iqt``
around it that gives the testbench all four from the netlist. The busy flags
and the reset copies come from the flops that synthesis kept under their
register names (``u_pass_col.busy$_SDFF_PP0_``, read inverted from ``QN``).
The enables come from the ``ENA`` and ``SE`` pins of every ICG cell, each
named after its RTL wrapper, and the 12 spare clock gates are watched as
well. The testbench itself is unchanged, and in the runs below it met its
five reset points at the same edges as on the RTL. The wrapper holds ``scan_in`` at 0 and the
testbench holds ``scan_en`` at 0. A register that the script cannot find is
printed as not observable and stays unknown, so the points are never met and
the check fails.

At the ports the check is that of the RTL, on ``coef_ready``, ``req_ready``,
``res_valid`` and ``res_last``, with the reset windows and the comparison
after each release. ``scan_out`` is not checked. In functional mode it shows
the last flop of each chain, which need not have a reset. On both final
netlists the ends of chains 0 and 2 are data registers without one
(``u_dequant.slot_dc[1][3]`` and ``u_pass_col.data_first[2]``), unknown in
5,655 and 42 of the 5,655 cycles after reset. The wrapper hands the testbench
``scan_out`` tied low, as in the RTL, and prints a ``not checked on the
netlist`` line for each bit with its unknown cycles and its flop. The scan
shift simulation covers the chains.

The table gives the runs at seed 1 of the check with one reset at each
point. The check with one-cycle pulses has not been run on a netlist. Each
run took about 7 s, against about 1 s for the RTL form. The run record
*Four-state check on the final netlists* has their output.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Netlist
     - Figures
     - Verdict
   * - release 2.3, final (``make own-checks``)
     - resets 2 to 6 at edges 2,001, 1,507, 40, 84 and 6 after their
       releases, as on the RTL; every reset window low; 0 cycles differ;
       5,655 cycles and 2,363,790 enable samples of 418 gates without an
       unknown value
     - ``XCHECK PASS``
   * - release 2.3.1, final (the ECO's own checks at ``ec0ee68``)
     - the same figures
     - ``XCHECK PASS``
   * - release 2.3 with ``res_last`` driven from retire's ``res_unit``
       register, which has no reset
     - ``res_last`` unknown in 1,511 cycles after the first reset, and
       3,141 cycles differ after the later releases
     - ``XCHECK FAIL``
   * - release 2.3.1 with the reset term taken out of the 4:0:0 flag's hold
       multiplexer (``spare_decode_005_oai22_0`` input ``B2`` on the
       tie-high net)
     - no unknown value and no cycle that differs
     - ``XCHECK PASS``

The last copy passes because the case starts with a picture settings packet,
which loads the flag with 0 after every reset before any unit ends. The check
cannot see a missing reset on a register that its traffic loads before an
output depends on it.

Port registers and chain ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placed-design check (``flow/check_placed.tcl``) finds the port registers
(every register on a ``coef_``, ``rst_n``, ``req_`` or ``res_`` path) and the
first and last flop of each scan chain through the timing graph of each
mode. It walks each clock net back through buffers and inverters and fails
when one of these flops is clocked through an ICG cell or from anything
other than the ``clk`` port. On the merged RTL the check fails, because
the flow stitches the chains by location and does not yet keep gated flops
off the chain ends. Fifteen of the 16 chain ends are then lane ``total``
and ``difference`` bits and dequantizer stage 5 bits, each behind its gate.
``make test`` fails at this check until the stitching changes.

Gate activity
~~~~~~~~~~~~~

``scripts/gate_activity.sh`` runs the bench's workload run, the first entry
of its plusargs, in the four-state simulator from a zero start. A monitor
bound into ``iqt_clock_gate`` counts, for each gate, the rising edges of
``clk`` and those with ``enable`` high, in and out of the internal reset.
The script writes ``build/checks/activity/gate_activity.txt`` with one line
a gate and ``gate_duty.txt`` with one line a register group. A group is the
gate's instance path with its generate indices collapsed (for example
``u_pass_row.g_window.u_window.g_slot[*].g_slice[*].u_gate_slot``), and its
line gives the gates, the flops and SRAM clock pins behind them in the
synthesized netlist, and the mean, lowest and highest share of edges with
the enable high. The share is taken over the whole run, reset included,
because sign-off takes the activity for power from the whole workload run.
The script fails when the run fails, when no gate reports, when the netlist
is missing or was synthesized from other RTL, and when the netlist and the
simulation hold different gates.

The workload run on the merged RTL (``a0356d0``) gave these shares, over
255,762 clock edges at every gate. A share is weighted by flops.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Registers
     - Gates
     - Flops
     - Edges with the enable high
   * - row window slots
     - 48
     - 1,536
     - 0.67%
   * - column pass lanes, lane inputs and step controls
     - 52
     - 1,444
     - 68.04%
   * - row pass lanes, lane inputs and step controls
     - 60
     - 1,580
     - 83.72%
   * - pass lane results, chunk, TU and output records
     - 72
     - 1,888
     - 9.60%
   * - column pass input buffer
     - 8
     - 256
     - 40.04%
   * - dequantizer stages 1 to 6
     - 28
     - 800
     - 14.10%
   * - dequantizer slot records and report
     - 5
     - 132
     - 0.34%
   * - coefficient buffer write registers and queue records
     - 15
     - 368
     - 2.70%
   * - residual store address and write data
     - 36
     - 864
     - 3.24%
   * - retire coded maps
     - 24
     - 768
     - 0.04%
   * - retire queue and records
     - 10
     - 246
     - 8.39%
   * - all register gates
     - 358
     - 9,882
     - 28.04%

The 1,124 flops that stay free-running are the port registers, the reset
pipeline, SRAM input registers (the scaling RAM's write data among them)
and control registers. Most of the gated flops that are clocked sit in the
lanes, because the workload run keeps the column pass busy in 68% of the
cycles and the row pass in 84%.

Cycle identity of a netlist
---------------------------

A netlist must give the same port transfers in the same cycles as the RTL it
was made from, or as the release it changes, such as the final netlist of an
ECO against release 2.0.1. ``scripts/compare_cycles.sh --netlist FILE
--reference-rtl DIR`` runs the bench on the netlist, with the kit's cell
models (its RVT models, and copies of them renamed to the LVT and SLVT cells
in the build folder), the SRAM models of ``tb/models`` and no delays
(``-nospecify``). The testbench holds ``scan_en`` and ``scan_in`` at 0. The
reference traces come from the RTL that ``DIR/design.json`` lists, from a
zero start, and are simulated again only when their inputs change. The
netlist's flops start unknown, so the comparison begins at the first cycle
with ``rst_n`` high and leaves out ``scan_out``, which in the netlist shows
the last flop of each chain and in the RTL is 0. Everything else is
compared as in `Cycle identity with release 1.0`_, and the bench must pass
on both sides.

Run it on every case set with::

    make check-netlist-cycles NETLIST=FILE

Each set is compared with the RTL of its own reference commit: release 2.1's
(``f0b6292``) for the current cases and the sets of releases 2.0 and 1.1, and
release 2.3.1's patched RTL (``b0f2d93``) for the 4:0:0 set.
``CYCLE_SET_NAMES`` picks some of the sets, and ``CYCLES_JOBS`` sets the
simulations at a time (4), each on one thread. The figures below came from
``make check-eco-cycles NETLIST=FILE REFERENCE_RTL=DIR`` at the commit of
release 2.1, which compared with the RTL of ``DIR``.

On the final netlist of release 2.0.1 (sha256 ``56bf2b45...``), against the
RTL of ``6c5072f``, it gave:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Netlist and cases
     - Result
     - Time
   * - release 2.0.1, cases of release 2.0
     - 12 of 12 runs identical
     - 62 s for the twelve netlist runs with ``--jobs 4`` (workload run
       55 s, the others 2 to 7 s), 88 s with the reference simulated too
   * - release 2.0.1, release 1.1 set
     - 11 of 11 runs identical
     - 42 s with the reference simulated too
   * - one gate changed, cases of release 2.0
     - 12 of 12 runs differ
     - 18 s

The whole target took 2 min 17 s with both references simulated. The bad
netlist is a copy in which the ``OR2x2`` cell ``\u_retire._06722_`` is an
``AND2x2``. It sits two gates before the D pin of the output register
``u_retire.res_data[5]``, whose fan-in holds no NAND or NOR cell. Every run
parted from the reference at the first beat that used it, for example::

    compare_cycles: test=workload          reference  805022 cycles, working    5637 cycles: DIFFERS from cycle 5625
        reference: 5625 rst_n 1 coef 10 req 10 res 11 0 00903e017fe5
        working:   5625 rst_n 1 coef 10 req 10 res 11 0 00903e017fc5
    compare_cycles: FAIL: 12 of 12 runs differ, 12 simulations failed

The testbench failed every run on that netlist too, so this input does not
show the comparison catching a change that the testbench accepts. No netlist
that changes only the cycles of a transfer was tried.

Regression set of release 1.1
-----------------------------

The cases of release 1.1 stay in ``tests/cases/release-1.1/``, written by
``python3 model/gen_cases.py --set release-1.1``. Their streams hold only
whole-word TUs, whose fields of release 2.0 are zero, so the design of
release 2.0 must give the same port transfers in the same cycles as releases
1.0 and 1.1. ``make check-cycles`` runs every bench run whose case is in that
folder, eleven of the twelve (not isp), as described in `Cycle identity with
release 1.0`_. On the integrated RTL of commit ``c62c29f`` it gave::

    compare_cycles: test=workload          reference  255763 cycles, working  255763 cycles: IDENTICAL
    compare_cycles: test=pushes,seed=10    reference   37393 cycles, working   37393 cycles: IDENTICAL
    compare_cycles: PASS, 11 of 11 runs equal in cycle count and trace hash to b338fac

That run compared with ``tests/cycles/reference.txt`` (``--hashes``), not with
traces simulated from ``b338fac``.

Unit tests
----------

``make unit`` runs four unit tests in the four-state simulator. Each one
checks its units against a reference of its own and was seen to fail on the
bad inputs in the last column.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Test
     - What it checks
     - Seen to fail on
   * - ``tests/unit/run_matrix.sh``
     - Every entry of the passes' matrix lookup against ``matrices.hex``,
       the 2-point DCT-II entries (rows 0 and 32 of the 64-point matrix)
       included.
     - a wrong 2-point entry
   * - ``tests/unit/run_narrow.sh``
     - Both passes, with a behavioural coefficient buffer and banks with lane
       masks, against a reference computed from ``matrices.hex``: grouped ISP
       CUs, narrow and offset chroma with joint Cb-Cr and transform skip, TUs
       of release 1.1, random stalls and full-range levels, at four seeds
       (bit depths 8 and 10, both signs of CSign). Noise in the bank lanes
       outside each mask shows a partial write that touches a neighbour.
       Three stream runs (2x4 chroma, 4x2 chroma, the chroma of vertical
       ternary splits) measure the rate with two-cycle read-modify-writes and
       fail below 0.70 samples a cycle.
     - a wrong rounding offset of the 2-point pairs, the chunk cut at a row
       pair removed (the read-conflict assertion), the second result stage
       removed (0.571), a plain split of the one-rounding shift at bit
       depth 8
   * - ``tests/unit/run_front.sh``
     - The dequantizer and the coefficient buffer: every ISP size and
       direction with three patterns of coded sub-partitions, and the narrow
       chroma shapes, each in a slot that a 32x32 TU left nonzero, read back
       as the column pass reads it and compared with the model's scaling at
       the sub-partition's size, at bit depths 8 and 10 with scaling lists on
       and off.
     - no zeroing on read, a whole-word write mask, the DC entry at the
       position of release 1.1, the CU's size in place of the
       sub-partition's
   * - ``tests/unit/run_back.sh``
     - The banks and retire: about 23,000 random writes, 10,000 of them
       merged, and 5,000 row reads against a shadow copy. Back-to-back
       partial writes take exactly two cycles each. Every beat's coverage of
       narrow, offset and joint chroma, the first beat 4 cycles after the
       request register, and the release after 1,536 beats.
     - ``merge_hold`` removed, one quad looked up for a chroma beat in place
       of two, the merge mask inverted

On the RTL of ``c62c29f`` all four passed. The stream runs of
``run_narrow.sh`` gave 0.886 (2x4 chroma), 0.798 (4x2 chroma) and 0.952
(ternary chroma) samples a cycle. A stream of 4x2 chroma TUs all at an x of
2 mod 4 is not among them, because it runs at about 0.61 (the specification's
Known weakness).

Assertions in the RTL
---------------------

The RTL asserts the invariants of release 2.0 that no port shows at once.
The bench runs and the unit tests fail on any of them.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Assertion
     - Where
     - Seen to fail on
   * - Nothing reaches a chroma bank between the read and the write of a
       read-modify-write (atomic read-modify-write).
     - ``iqt_resbank``
     - ``merge_hold`` removed from the row pass's read grant
   * - A write with a mask other than 4'b1111 is a chroma write (partial
       writes only to chroma).
     - ``iqt_pass_output``, and each luma bank in ``iqt_resbank``
     - no failing input recorded
   * - No step of the column pass reads two words of one coefficient SRAM.
     - ``iqt_pass``, column pass
     - the chunk cut at a row pair of 2-point columns removed
   * - A 4-wide DCT-II TU at the head of the row pass never finds the window
       pointer odd.
     - ``iqt_pass``, row pass
     - no failing input recorded
   * - A chunk is formed only with the cursor below the head TU's group
       count.
     - ``iqt_pass``, both passes
     - no failing input recorded

Review findings of release 2.0
------------------------------

=====  ===============================================================================
Id     Covered by
=====  ===============================================================================
N1     the isp run, and ``run_front.sh``, which failed on a whole-word mask, on no
       zeroing on read and on the CU's size for scaling
N2     the chroma-alone set's segments of inter 4x8 (0.761), inter 8x4 (0.798),
       ternary splits (0.717 vertical, 1.227 horizontal, 0.928 alternating) and
       SBT (1.333), the atomic read-modify-write assertion, and ``run_back.sh``
       (two cycles for each partial write)
N3     the slowrecon run, whose 8xN ISP CUs are requested as two 4xN rectangles
N4     the interface rule, and the config run with packets right before and after
       ISP groups
N5     TUs of 2x2 groups and 2-wide chroma TUs at an offset of 2, the shape that SBT
       makes, in every random case, which the generator refuses to write without
       them
N6     the workload's 4x16 and 4x32 ISP segments, 0.727273 on release 3.1's RTL
=====  ===============================================================================

Coverage and mutants of release 2.0
-----------------------------------

The release 2.0 run (runs record "Release 2.0 run") reached all 1,831 lines
and all 855 branches of the RTL, and caught 27 of 30 mutants of the whole
draw (one more was proved equivalent) and 16 of 20 of the control draw.
Six of the seven survivors are release 1.1's, and the table under Mutants
gives what was tried on them: ``bank_write`` bit 8, ``wrap_slot`` bit 1, the
two ``next_loaded`` mutants and the two push-credit mutants. Release 1.1's
survivor in the dequantizer's ``ram_ce`` was drawn in another form and caught
by the reset run.

The new survivor inverts ``tu_log2l[0] <= 3'd3`` in the column pass's chunk
cut, the term that ends a chunk of 2-point columns at its row pair when a
row has at most two words. The cut is computed for each lane group and
carried to the groups after it. Inverting the term for every group at once
breaks TUs with 8-wide rows: three lane groups then read two rows of one
coefficient SRAM, the read-conflict assertion fires and the isp, workload
and mixed runs fail. Inverting it for one group at a time, in copies of the
RTL, gave this:

=====  =====================================================================
Group  Effect in the isp, workload and mixed runs
=====  =====================================================================
1      every residual right; the isp run takes 71,078 cycles against 70,953
       and the mixed run 33,238 against 33,074, the workload run the same
       805,022
2      the isp, workload and mixed runs fail
3      no change in any residual or cycle count
=====  =====================================================================

At group 1 the inverted term cuts chunks of TUs whose rows have 16 or more
words, which only leaves lanes idle. Those TUs are Nx8 intra sub-partition
CUs of Nx2 sub-partitions and Nx2 chroma TUs, whose row pass takes far
longer than their 2-point column pass, so no workload segment moves. It can
drop a cut of an 8-wide TU only in a chunk that starts at an odd group, and
no run gave a wrong residual. At group 3 the cut of an earlier group already
ends the chunks that it changes. In these runs the mutant changed only how
many of the column pass's lanes idle, which the testbench does not
observe. A cycle-count check of the isp run would see the
first form, but the locked testbench measures rate only in its workload run,
and no legal stream makes these TUs the pass's limit.

Release 2.1
-----------

Release 2.1's cases came from the patched generator (``eco/tests.patch`` at
``d798f9b``) in the ECO's copy, and are now the generator's current set. Only the random runs (mixed, seeds 1 and 2), the
slow-reconstruction run and the reset run change, and the other eight case
files are byte for byte those of release 2.0. The generator writes release
2.0's and release 1.1's sets byte for byte with ``--set release-2.0`` and
``--set release-1.1``, and stops when a changed case lacks one of the new
kinds (2-row chroma TUs, TUs at a y of 2 mod 4, LFNST on them, intra and
inter TUs one above the other, 4x4 rectangles at a y of 2 around 2-wide
TUs, the tiles of finding E1) or when a TU that the rule requests alone has
no rectangle of its own. The model refuses every unit whose rectangles do not
hold each sample once. The reset comes in beat 6 of 8 of the answer to an 8x4
LFNST chroma request at a y of 2.

=============  ==================  ===============================  ==================
Run            New-form requests   Chroma TUs requested alone       Cycles, release 2.1
=============  ==================  ===============================  ==================
mixed          350 of 619          254                              33,841 and 33,854
slowrecon      76 of 373           40                               126,102
reset_a        158 of 355          95                               16,951 (reset run)
reset_b        80 of 143           46
=============  ==================  ===============================  ==================

The twelve runs passed on the patched RTL and, in sign-off's ``gatesim``
check, on the ECO's final netlist. The four changed runs failed on release
2.0.1's RTL, each first at a request at a y of 2 mod 4, which shows that the
cases reach the change. The twelve runs of release 2.0's cases and the eleven
of release 1.1's gave the same output in the same cycles on the ECO's final
netlist as on release 2.0.1's RTL (``make check-eco-cycles``, runs record
"Release 2.1 run"). Coverage stayed at 100% of lines and branches, and the
mutant draw on the patched RTL left the same seven survivors.

The workload run keeps release 2.0's rectangles, so its figure (0.727) does
not rest on a stream requested the release 2.1 way. Such a stream has a
workload run of its own, on the case set ``throughput-2.1`` in
``tests/cases/throughput-2.1``. Its eight segments are the workload kinds
whose chroma holds TUs of height 2 or at a y of 2 mod 4 (inter 8x4 CUs,
ternary 16x16 splits and SBT 8x8 CUs) and the P-slice split of a 16x16 node
into intra 8x2, two intra 4x4 and inter 8x2 chroma TUs, each with every
component coded and with chroma alone. ``make throughput-2.1`` runs the
testbench on it with ``+test=workload`` and fails when any segment is below
0.70, when the bench does not pass, or when a segment line or the
``FIGURE worst_samples_per_cycle`` line is missing.

Release 2.2
-----------

Release 2.2 keeps release 2.1's RTL, model and cases, and lays the block out
again. Its test is the cycle check against release 2.1's RTL (``f0b6292``) on
every case set: the twelve runs of the current set, the twelve of release
2.0's and the eleven of release 1.1's. Each run must give the same port
trace, cycle by cycle, on release 2.2's RTL (``make check-cycles``) and on its
final netlist (``make check-netlist-cycles``, an own check of ``make
signoff``). The reference traces are committed in ``tests/cycles`` with their
cycle counts and hashes, for a clone without the reference commit. All 35
runs were identical on the RTL and on the final netlist of the release run
(runs record "Release 2.2 run"). Coverage
reached all 1,832 lines and 857 branches, and the mutant draw caught 27 of
30 and 16 of 20, with the same seven survivors as releases 2.0 and 2.1.

Release 2.3
-----------

Release 2.3 keeps release 2.2's RTL, model and cases, and adds spare cells in
the layout. The cycle check against release 2.1's RTL runs as for release
2.2, on the RTL and on the final netlist, where the 100 spare flops stand in
the chains with their data inputs tied. The scan shift simulation shifts
through every chain with the spare flops in it. The spare cell check is an
own check of ``make signoff`` (specification, section "Release 2.3"), and it
was seen to fail on release 2.2's layout, which has no spares (runs record
"Spare cells of release 2.3"). The four-state check resets at five points of
its traffic, as described above, and runs in ``make test`` too.
In the release run all 35 runs of the three case sets were identical on the
final netlist, every chain shifted through with its spare flops, and the spare
cell check passed (runs record "Release 2.3 run"). Coverage reached all 1,832
lines and 857 branches, and the mutant draw caught 27 of 30 and 16 of 20,
with the same seven survivors as releases 2.0 to 2.2.

Release 2.3.1
-------------

Release 2.3.1 changed the RTL, the model and the cases by patches that make
applied to a copy of the tree. They are the tree's own from ``b0f2d93`` on.
The 4:0:0 set (``tests/cases/mono``) is a single reset run, because sign-off
allows twelve runs. The design description runs it in place of the second
mixed seed. Both streams of the run set bit 11, and the cases
cover the release as follows.

==========================================  =====================================================
Case                                        Where in the reset run
==========================================  =====================================================
whole 4:0:0 units                           ``reset_a`` (three, at bit depth 8 with scaling lists
                                            and CSign −1), ``reset_b`` (nine)
64x48 unit at the bottom edge               ``reset_b``, beside 60x52, 40x24 and 48x64 units whose
                                            areas set every bit of the count
bit 11 set and cleared right behind a       ``reset_b``: three changes behind units whose TUs are
unit-end beat                               still in the passes, and two behind unit-end beats that
                                            meet an empty pipeline
reset in mid-traffic of a 4:0:0 stream,     the reset after beat 767 of the 1,024 of ``reset_a``'s
then 4:2:0 traffic                          first unit, and ``reset_b``'s first unit, which is
                                            4:2:0 from the reset values
chroma request in a 4:0:0 unit              ``reset_b``: 256 beats of zeros among a unit's luma, so
                                            its last 32x32 request is answered from the next unit
bit 11 set with dummy chroma requests       ``reset_b``: three whole units, each released 512 beats
                                            early, then a 64x48 unit whose dummy chroma releases
                                            the next unit 384 beats early
==========================================  =====================================================

For the changes of bit 11 behind an empty pipeline, a settings packet that
keeps every setting stands between the unit's last TU and its unit-end beat.
The intake takes that packet only on an empty pipeline, so the unit-end beat
meets one, and the change behind it is taken at the earliest cycle that the
intake allows, whatever gaps the testbench draws. The testbench cannot see
when retire loads a count, so ``tests/unit/run_mono_flag.sh`` runs the same
reset run with a probe beside the testbench. The probe fails
when the flag that retire loads with a count is not the one in force as the
unit's unit-end beat left the intake, or when bit 11 changes between the two.
``make test`` covers the set in three of its steps: ``cases-current``
checks that the committed cases are what the generator writes, ``unit`` runs
the probe, and ``check-cycles`` compares the reset run cycle by cycle with
release 2.3.1's patched RTL at ``b0f2d93``, or with its cycle count and trace
hash in ``tests/cycles/mono.txt`` in a clone without that commit. The bench
entry of the set runs with the other eleven in sign-off's ``bench`` check.
``scripts/compare_cycles.sh`` compares a bench entry that names its own case
folder with ``+cases`` only in that folder's set, and leaves that folder's
cases out of the hash of the current set, whose folder holds it.
The runs below were made at the commits of release 2.3.1, with the targets
that those commits have.

=================================================  ==============  ===============================================
Run                                                Commit          Result
=================================================  ==============  ===============================================
``make test-mono``                                 ``0067ffa``     reset run passed in 62,234 cycles; probe: 19
                                                                   count loads right, changes of bit 11 behind a
                                                                   unit-end beat 226 to 322 cycles after the count
                                                                   load on a busy pipeline and 6 on an empty one
``signoff run signoff/iqt_mono_eco.toml --only``   ``0067ffa``     all twelve runs passed, the 4:0:0 run included;
``lock,design,bench,coverage,mutants``                             1,834 of 1,834 lines and 857 of 857 branches;
                                                                   27 of 30 mutants caught (one more proved
                                                                   equivalent) and 16 of 20, with release 2.3's
                                                                   seven survivors
``make functional-eco-cycles``                     ``973cf44``     all 35 runs of the three case sets identical to
                                                                   ``f0b6292`` on the patched RTL
=================================================  ==============  ===============================================

The patched RTL is the same at both commits. The mutant draw took none of
the changed lines, so nine mutants of them were made by hand in copies of the
patched RTL: the flag's reset lost or at 1, the flag loaded as 0, as 1 or
inverted, loaded by every packet, the count's gate inverted, and the gate
taken off bit 0 or bit 8 of the area. The 4:0:0 run failed on each. A copy
whose retire loads the count 12 cycles late passes the reset run of the
set without the empty-pipeline changes, and fails both the testbench (a
unit's luma answered from the previous unit's store) and the probe on the
set with them.

``make functional-eco-cycles`` ran ``check-cycles`` on the patched copy with
the twelve runs of release 2.3's design description, so the second mixed
seed, which the patched description gave up, ran on the patched RTL there
on all three case sets. It was seen to fail on a copy that loads bit 11 as 1
from every settings packet. With the patches in the tree, ``check-cycles``
runs the three case sets on the tree's RTL against release 2.1's, and the
second mixed seed runs no longer.

Run on their own on ``973cf44``, ``make test-mono`` took 17 s with the copy
built from scratch and ``make functional-eco-cycles`` against the hashes 95 s
(128 s against the reference commit). The whole of ``make test`` passed on ``973cf44`` in a clean clone in
12.0 minutes. A full sign-off run of release 2.3 shared the machine during
all of these timings.

The runs above need no layout. The release run of ``ec0ee68`` (runs record
"Release 2.3.1 run") then ran the rest on the ECO's layout, and every part
passed: the twelve runs of the patched description, the 4:0:0 run among them,
on the synthesized and on the ECO's final netlist (sign-off's ``gatesim``),
the cycle check of that netlist on the three case sets, the four-state and
scan-shift checks on it, and sign-off's ``equiv`` and ``rtl`` checks. Every release of
the set falls on a request boundary, so no answer runs past a release count. A chroma TU in a 4:0:0 unit is not sent.

The four-state check ran on the ECO's final netlist too, as own check
``mono_eco_xcheck_netlist`` (`Four-state check of a netlist`_).

Release 3.1
-----------

Release 3.1 changes the RTL in two places, and each change has a check that
failed before it:

- The four-state check resets for one cycle at each of its five points of
  traffic, besides its reset of 2 to 6 cycles (see `Gate enables after
  reset`_). With ``port_reset = ~rst_n`` a ready or valid rose after the
  second edge of every one-cycle reset and 626 cycles differed after the
  releases; with the repair every window stays closed and no cycle differs
  (runs record "One-cycle resets in the four-state check").
- The workload holds fully coded segments of 4-wide inter CUs 16, 32 and 64
  tall and of vertical ternary splits of 16x32 and 16x64 regions. On release
  3.0's RTL three of them miss the testbench's 0.70 (4x32 0.676, 4x64 0.5625,
  ternary 16x64 0.628), so the bench fails. On release 3.1's RTL the lowest
  is 0.719101 (runs record "Two-row groups of the column pass").

To make room for those five segments in the testbench's residual array, the
workload no longer holds the four chroma-alone segments of release 2.0. They
moved to the chroma-alone set (``tests/cases/throughput-chroma``) with the
vertical and horizontal ternary splits and the 4-wide inter CUs of each
height, each with chroma alone coded. ``make throughput-chroma`` runs the
testbench's workload run on that set and fails when a segment's units take
more than 8,727 cycles each, over the same fill periods as the workload
figure, or when the bench fails for another reason than its own 0.70. It
failed when the limit was lowered to 3,000 cycles, below the slowest
segment's 3,421, and it runs in ``make test``.

The workload's tall and narrow inter segments code luma with DCT-II. An
inter CU of at most 32x32 luma samples may also take DST-VII or DCT-VIII on
each side by explicit MTS, and such a TU has no even-odd split in either
pass. The MTS set (``tests/cases/throughput-mts``) holds, fully coded, the
inter kinds whose luma TUs MTS allows: inter 4x16 and 4x32 CUs and vertical
ternary splits of 16x16 and 16x32 regions, sent CU by CU, and inter 4x8,
inter 8x4 and ternary 16x16 in parse order. Each luma TU draws DST-VII or
DCT-VIII for each side and is coded over the whole region that zero-out
keeps. ``make throughput-mts`` runs the testbench's workload run on it and
fails when a segment is below 0.70 or the bench fails; it failed with the
floor raised to 0.72, above its lowest segment, and it runs in ``make
test`` (runs record "Explicit MTS throughput").

The column matrix lookup's unit test checks the upper copy that serves lanes
2 and 3, and the pass unit test runs the two-row groups in its 2-wide chroma
TUs. The cycle check compares the current set and release 2.0's set with
release 3.1's RTL (``e67012e``), since the repair changes the cycles of every
run that holds a 2-wide DCT-II chroma TU (9 of the 11 runs in each set). Both
sets gave the same output in the same cycles on ``e67012e`` as on the first
form of the repair (``9ffa131``), on which the throughput figures were
measured. The release 1.1 and 4:0:0 sets keep their references and stay
identical.

What is not checked
-------------------

- The payload of ``res_data`` is not checked for unknown bits while
  ``res_valid`` is low.
- The latency rule is not checked while ``res_ready`` falls inside the
  window, nor for a request accepted while an earlier answer is still
  leaving.
- The cycles in which ``coef_ready`` is low are not checked, only that every
  beat moves in order, because the interface leaves them free. The
  dequantizer's limit of two pushes in flight can only delay a beat, since a
  legal stream never fills the descriptor queue. The pushes run reaches the
  limit and checks that no beat is lost there, but not how long it waits.
- A read that meets a write on one address of a two-port coefficient macro
  cannot be seen at the ports. The macro's simulation model flags it with
  ``$error``, so every run fails if it happens.
- Scan shift and ``scan_out`` are covered by the scan shift simulation, not by
  this testbench.
- The gate activity simulates the RTL only, not a netlist. The cycle
  comparison and the four-state check of a netlist run without delays, and
  both leave out ``scan_out``. The cycle comparison also leaves out the
  cycles of the power-up reset.
- Stream errors (overlapping TUs, a request whose size differs from the coded
  TU) are not driven.
- The workload has no segment of 16x16 SBT CUs, whose figure the definition
  bounds at 0.67 with chroma alone coded, and no stream of 4x2 chroma TUs all
  at an x of 2 mod 4, which does not occur on its own.
- Three of the RTL assertions of release 2.0 (partial writes only to chroma,
  the window pointer, the chunk cursor) have no recorded bad input on which
  they failed.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic. The testbench catches 27 of 30 and 16 of 20 on the gated RTL of
release 1.1 as merged (``a0356d0``). Release 1.0 gave 28 of 30 and 16 of
20 in its closure run, and the same before the pushes run was added. The draw follows
the text of each expression, and the gating rewrote many of them, so the
two releases drew different mutants. Seven survive in release 1.1.

Five of them survived in release 1.0 as well. Each rests on one of the
conditions in the specification's section Invariants of a legal stream
(under Transform passes), which no legal stream can break. The two new ones
add memory accesses that no output can see: writes into residual words that
are not read again before their next write, and reads of the scaling-list
SRAM whose data nothing uses. The mutant of release 1.0
in the matrix lookup is no longer drawn, and its row stays in the table. The
check's equivalence proof gave no result for any survivor.

To test these conditions, the eleven runs were repeated in a copy of the
testbench with probes on the internal signals, which the testbench itself may
not reach. The mutants were also run on scratch streams: 16 units of 1,850
small TUs of random shape and transform, and streams that break the rules.
For release 1.1, the sign-off bench with the mutants compiled in ran 221
more runs for each new survivor: the workload run, and every other case at
10 to 50 more seeds. Neither the probes, the scratch streams nor the extra
runs are part of the project. A run with another seed was not added to the
bench, because a seed changes only the timing of the traffic, and neither
new survivor depends on it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - What was tried, and why it is not caught
   * - ``iqt_pass.v``, ``wrap_slot``: bit 1 of ``value − SLOTS`` stuck at 1
     - It changes the slot of the second row of group 0 only when the window
       pointer is 5 while a 4-wide DCT-II TU is at the head. The eleven runs
       formed 314 chunks of such TUs, with the pointer at 0 (127 times), 2
       (82) and 4 (105), and the scratch stream formed 702 more, also at even
       pointers only. In all of them the mutant changed neither a residual
       nor the cycle count. A stream with 4x1 DST-VII TUs, which have one row
       and are illegal, does leave the pointer odd, and on it the mutant
       changes the residual.
   * - ``iqt_pass.v``, ``next_loaded``: ``!loaded[g]`` inverted, and the
       whole term stuck at 0
     - Both change the check of group 0 only, which matters when group 0
       lies in the TU behind the head. In the eleven runs that happened in
       1,380 cycles, always with a unit-end marker at the head and no chunk
       formed. The scratch stream showed no effect either. Breaking the
       condition needs a TU with no group in the row pass, a DCT-II TU with
       fewer than 8 samples (4x1, 2x2 or 1x4). Streams with such TUs stop the
       unchanged design as well (watchdog), so they cannot tell the mutants
       apart.
   * - ``iqt_pass_matrix.v``: ``if (step)`` stuck at 1 for the lookup's
       transform register (release 1.0 draw only)
     - The held transform can differ from the input only after a reset that
       falls on an edge that issues a step, and the first step after the
       reset reloads it before any lane accumulates. Over 40 seeds of the
       reset run, 27 put the reset on such an edge, but the chunk there kept
       its transform, so the copy never differed. At five of those seeds the
       mutant gave output identical to the design's. The condition holds for
       any stream, so no test can catch this mutant.
   * - ``iqt_dequant.v``: the push credit's ``outstanding`` always
       decrements, and ``~beat_pushes`` inverted in ``credit_ok``
     - Both change only how the limit of two pushes in flight holds beats
       back. No run reached the real limit before the pushes run, which
       reaches it at each of its seven unit boundaries (14 held cycles at
       seed 10). Both mutants pass every run. The first counts down in every
       cycle and holds the last beat of a TU back now and then, which moves
       ``coef_ready`` in most runs (the mixed run at seed 1 ends after
       27,681 cycles instead of 28,260). The second lets the third push
       through, which the queue takes at once, and holds the next beat back
       instead. It changes ``coef_ready`` in the pushes run only, and nothing
       else. The interface leaves the low cycles of ``coef_ready`` free. The
       credit protects data only when the descriptor queue refuses a push,
       which needs 63 waiting entries, and by the argument in the
       specification no legal stream gets there. A stream with coefficient
       beats outside a TU might, but none was simulated.
   * - ``iqt_resbank.v``, ``bank_write``: bit 8 of ``col_write_hit`` stuck
       at 1 in ``row_write_hit | col_write_hit`` (release 1.1)
     - Bank 8 (unit 1, ``y2``) then takes every access as a write, so each
       read of the bank also writes the last column-pass data into the word
       that it reads. The macro returns the old word, so the read itself is
       right, and the change shows only when that word is read again before
       it is written. No legal stream does that. The row pass reads only the
       coded words of an intermediate row and then writes the residual over
       the whole row, retire reads each word of a coded TU once, and a word
       of an uncoded TU is never read. A probe on every residual bank counted
       the reads of a word that had been read since its last write: none in
       321,084 reads over the eleven runs and ten more seeds each of the
       mixed and reset runs. The mutant passed all 221 extra runs with the
       cycle counts of the unchanged design. Only a stream error, such as a
       request whose size differs from the coded TU so that two requests
       cover one word, could show it.
   * - ``iqt_dequant.v``, ``ram_ce``: ``s1_valid & (s1_kind == KIND_HEADER)
       & ~flat`` stuck at 1 (release 1.1)
     - The scaling-list SRAM is then also read in cycles without a header in
       stage 1, whenever that stage's data, decoded as a header, gives a
       matrix above 13 and no bypass. The added reads write nothing. Stage 3
       takes its scaling factor or DC value from the read that its own beat
       made two cycles earlier, which the mutant leaves in place, and a beat
       that made no read (flat, bypass, or no DC value) does not use the
       SRAM's output. The added reads therefore change the output only in
       cycles in which nothing uses it, and the mutant costs power alone. It
       passed all 221 extra runs with unchanged cycle counts. No stream can
       catch it.
