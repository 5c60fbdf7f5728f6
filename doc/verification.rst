Melfi-IQT verification
======================

The top-level testbench ``iqt_tb`` (``tb/iqt_tb.sv``) drives the three
interfaces of ``iqt`` from case files and checks every residual beat against
the reference model, bit for bit and in order. The model in ``model/`` writes
the case files into ``tests/cases/``. The testbench was written from the
interface document and not from the RTL.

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

Each run is one ``+test=NAME``, with a ``+seed`` for its random traffic, and
loads the case of the same name. Except in the workload and slowrecon runs,
requests come with random delays and ``res_ready`` with short and long low
spans, and coefficient beats come with random gaps (none in the pushes run).
About one request in eight waits until every earlier answer has left, so that
these runs also check the latency rule.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - What it checks
     - Review findings
   * - ``workload``
     - One segment of at least five whole units for each row of the
       throughput table, with no gaps. Requests are issued as fast as the unit
       accepts them, and ``res_ready`` stays high. Prints the figure, fails
       below 0.70 samples a cycle in any segment, and gives the activity for
       power.
     - R1, R3, R6 (16x4 and 4x16 segments), R11, C1, C2, C4, A1
   * - ``mixed``
     - Every TU size, transform, transform skip and the LFNST bypass, mixed,
       with random traffic at two seeds.
     - C1, C3, C5, A1
   * - ``scaling``
     - Explicit scaling lists with intra and inter TUs.
     - R5
   * - ``slowrecon``
     - Sparse requests (16 to 256 idle cycles, each after the previous TU's
       last beat) and ``res_ready`` low for 64 to 768 cycles inside about half
       of the TUs, over six units, so five unit hand-offs. The first request of
       each unit waits until the unit must be full. The latency rule must
       apply to at least ten requests, one of them the first of a unit.
     - R1
   * - ``edgeunits``
     - Units of 64x48, 64x56 and 48x64 between whole units, released after
       width × height × 3/2 samples.
     - R2
   * - ``codedgroups``
     - Coded groups outside the rectangle from the DC group to the last
       group, and coded regions at the zero-out limits.
     - R4, C3
   * - ``joint``
     - Joint Cb-Cr modes 1, 2 and 3 at both signs of CSign.
     - R5
   * - ``config``
     - A bit-depth change and a scaling-list rewrite right behind a 64x64 TU,
       a sign change behind a 4x4 joint Cb-Cr TU that is still queued, so
       that a configuration packet that overtook the TU would corrupt it, and
       bit-depth changes between 16x4 DST-VII TUs that the row pass would
       otherwise pack.
     - R7, C6, B4
   * - ``reset``
     - The reset_a case runs until a quarter of its residual has left. Then
       ``rst_n`` is low for 2 to 6 cycles with a coefficient beat and a
       request waiting. In the first cycle after ``rst_n`` rises, the first
       beat and the first request of reset_b are presented, and reset_b is
       then run and checked in full. Its expected residual assumes the
       settings after reset.
     - reset requirement
   * - ``pushes``
     - Units that end with a 16x16 TU of 64 beats and start with a 4x4 TU,
       with coefficient beats back to back. The last beat of a TU, the unit
       end and the last beat of the next TU then meet in the dequantizer,
       whose limit of two pushes in flight holds the third back at every unit
       boundary. Dense 32x32 TUs in between keep the passes busy while the
       other unit retires, so that the next unit can start at once.
     - invariants of a legal stream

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

The interface allows five cycles from a registered request to the first
beat when ``res_ready`` is high and the unit is full. The testbench takes the
rising edge on which the request is accepted as cycle 0, and the first beat
must move on one of the edges 1 to 5. A failure is reported by an assertion.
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
- Stream errors (overlapping TUs, a request whose size differs from the coded
  TU) are not driven, because their outcome is unspecified outside the coded
  TU.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic. The testbench catches 28 of 30 and 16 of 20 in the closure run of
release 1.0, and caught the same before the pushes run was added. Six survive. Each of them rests on one of the conditions in the
specification's section Invariants of a legal stream (under Transform
passes), which no legal stream can break. The check's equivalence proof gave
no result for any of the six.

To test these conditions, the eleven runs were repeated in a copy of the
testbench with probes on the internal signals, which the testbench itself may
not reach. The mutants were also run on scratch streams: 16 units of 1,850
small TUs of random shape and transform, and streams that break the rules.
Neither the probes nor the scratch streams are part of the project.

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
       transform register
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
