Melfi-IQT design review
=======================

Before design work started, the plan was reviewed against the requirements by
reviewers who had no part in writing it. They worked concrete cases through
the plan by reading and arithmetic, and ran nothing. Findings R1 to R13 come
from that review. A second reading of the plan gave cases C1 to C6. Row A1 is
the architecture change that replaced the plan's transpose ring with a
coefficient buffer. Every row is settled in the Melfi-IQT specification, and
no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - Units of four 32x32 DST-VII TUs. Retire waited for an empty pipeline,
       so either unit 0 never retired (deadlock) or every unit refilled from
       empty at 0.66 samples a cycle.
     - serious
     - Unit bit in every descriptor. The unit-end beat travels as a marker,
       and a unit is full when its marker leaves the row pass. A third unit
       waits at the intake.
     - workload, slowrecon
   * - R2
     - A 2160-line picture ends in 64x48 units of 4,608 samples (1080 lines
       give 64x56). Release waited for 6,144 samples, so the intake hung.
     - serious
     - The unit-end beat carries the unit's luma width and height, and the
       unit is released after width × height × 3/2 samples.
     - edgeunits
   * - R3
     - 32x64 DCT-II with 32x32 coded. Its intermediate filled more than half
       the transpose buffer, so the passes ran in series at 0.56.
     - serious
     - The plan's ring of row slots is gone (see A1). The intermediate now
       goes into the residual banks at the TU's place, and the row pass starts
       on each complete row. 2,752 and 2,730.7 cycles give 0.74.
     - workload (32x64 and 64x64 DCT-II)
   * - R4
     - 8x8 TU with the last coefficient at (5,0) in group (1,0) and a level at
       (0,4) in group (0,1). The region from the DC group to the last group
       left that level out, and all 64 samples were wrong.
     - serious
     - The coded region is group columns and rows 0 to
       min(Wg − 1, xL + yL) and min(Hg − 1, xL + yL).
     - codedgroups
   * - R5
     - An inter TU with joint Cb-Cr mode 2 sends only Cb, and Cr came back as
       zeros. With explicit scaling lists, inter TUs took the intra matrices.
     - serious
     - The header carries the joint mode and an intra bit, the picture
       settings carry CSign, both chroma map entries are set, and the derived
       residual is written in the same cycle.
     - joint, scaling
   * - R6
     - A stream of 16x4 DST-VII TUs. Ten cycles of overhead, or an idle last
       chunk of 4 items in 12 lanes, gave 0.67.
     - moderate
     - Setup overlaps the previous TU, the overhead is at most 4 cycles, the
       last chunk is packed with the next TU, and ``LANES`` is a multiple
       of 4.
     - workload (16x4 and 4x16)
   * - R7
     - An 8-bit 64x64 TU still in the passes when a bit-depth-10 packet was
       applied, so its residual came out four times too large.
     - moderate
     - Configuration waits for the pipeline. C6 widened the condition to
       queued TUs.
     - config
   * - R8
     - Only ``req_`` and ``res_`` registers were held to the 30 ps port window,
       so ``coef_`` skid registers could sit 50 ps off the mean.
     - moderate
     - Every port register, ``rst_n`` and the chain ends in shift included,
       in both modes and at both corners.
     - sign-off clocks check, clock report
   * - R9
     - About 1,300 SRAM input pins short of about 40 ps of hold need 5.5% of
       cell area in buffers, plus 2% for shift, and the fallback started only
       past 10%.
     - moderate
     - SRAM clock pins arrive 20 to 30 ps ahead of their launching flops
       from the first tree, and hold-buffer area of both modes is tracked.
     - hold-buffer script, clock report
   * - R10
     - The Liberty views give 62.7 mW for the SRAM clock pins against the
       stated 32.5 mW, and sign-off adds both.
     - moderate
     - None to the limits, because the sum is stricter than the
       specification. The grid is sized for the sum, SRAM clocks are gated,
       and the drop is called an upper bound.
     - sign-off ir check
   * - R11
     - Fill and drain counted in the throughput figure gave 0.68 at four
       units for a design that sustains 0.75.
     - minor
     - The interval starts at unit 2. C4 later redefined its end.
     - workload
   * - R12
     - The 205 µm trial outline gave 50.3% utilization.
     - minor
     - The trial outline is 202 µm (51.8%), and the real one follows from the
       first placement.
     - utilization script
   * - R13
     - The plan gave every macro a write mask, but only the two-port macro has
       one.
     - minor
     - Wording.
     - sign-off macros check
   * - C1
     - 32x32 DST-VII with 16x16 coded. The row pass wrote residual row 0 over
       coefficient row 0, which the column pass still needed for rows 1 to
       30.
     - serious
     - Coefficients are held in the coefficient buffer and never in the
       residual banks (A1).
     - workload (32x32 DST-VII), mixed
   * - C2
     - 32x64 DCT-II re-read 256 coefficient words from the banks for each row
       pair, 4,096 cycles or 0.50. A 32x32 chroma TU on its one bank reached
       0.25, and the workload coded no chroma.
     - serious
     - Re-reads come from the coefficient buffer (16 values a cycle for 12
       lanes). A bank sees each intermediate word twice and each residual word
       once. The workload has a chroma segment.
     - workload (32x32 DCT-II chroma, 32x64 DCT-II)
   * - C3
     - 64x64 TU with last group (7,7). The region reached group 14, past the
       3-bit group fields of ``coef_pos``, so groups 8 to 14 overwrote 0 to 6.
       A 32x32 DST-VII with last group (3,3) grew to 7x7 groups, 0.43.
     - serious
     - Wg and Hg count groups after zero-out, at most 8 on a DCT-II side and 4
       on a DST-VII or DCT-VIII side.
     - codedgroups, workload (64x64 and 32x64 DCT-II), mixed
   * - C4
     - A design that fills a unit every 6,827 cycles (0.60) printed 0.74,
       because four units were credited over three periods and one drain.
     - serious
     - The figure is the coded samples of units 2 to N − 1 over the cycles
       from the first residual beat of unit 2 to that of unit N.
     - workload
   * - C5
     - An 8x8 transform-skip TU had no header code and went through both
       transforms.
     - serious
     - Transform type 3 in the header and descriptor. The dequantizer applies
       the transform-skip scaling, the column pass copies, and the row pass
       does no work. BDPCM levels are accumulated upstream.
     - mixed
   * - C6
     - A 4x4 joint Cb-Cr TU, a unit end and a sign change. While the
       descriptor sat in the queue every unit looked idle, the packet was
       applied, and the derived Cr came out negated.
     - moderate
     - Configuration waits until every earlier TU, queued ones included, has
       written its residual.
     - config of the release 1.1 regression set (4x4 joint Cb-Cr)
   * - A1
     - The plan kept the coefficients in the residual banks and the
       intermediate in a ring. The row pass overwrote coefficients that were
       still needed (C1), and the re-reads overran the banks (C2).
     - serious
     - Two-slot coefficient buffer on the four two-port macros. The column
       pass writes the intermediate into the residual banks, and the row pass
       writes the residual over it.
     - workload, mixed

The change in A1 makes some earlier rows moot. R3's ring no longer exists,
and the overlap of the passes that it was meant to give now comes from the row
pass starting on each complete intermediate row in the banks. The workload's
32x64 and 64x64 DCT-II segments still cover it. The two-port macros, which R9
counted among the SRAM inputs that need hold repair, now sit between the
dequantizer and the column pass, with the same clock advance. R13's write mask
belongs to those macros. C6 replaced the condition of R7, and C4 replaced the
interval of R11. The config and workload runs cover the new rules.

A1 is an architecture change, so the changed specification went through the
same kind of review. The reviewer had no part in the design and got only the
requirements, the specification and the interface. The findings are rows B1
to B6 below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - B1
     - 4x16 TUs that alternate DST-VII and DCT-VIII vertically are not
       packed, because packing asked for one transform. The column pass then
       takes 6 chunks of 16 steps, 96 cycles for 64 samples (0.67). 16x4
       TUs that alternate horizontally, and TUs whose coded sizes differ, fail
       the same way.
     - serious
     - Packing takes any next TU of the same pass whose inputs are ready. Each
       lane carries its own transform and size, and a mixed chunk lasts as many
       steps as its longer input list.
     - workload (mixed-transform segments)
   * - B2
     - A unit of 64 16x4 DST-VII TUs. The column pass needs 24 cycles a TU and
       the row pass 85.3, so the column pass runs ahead by up to 46 TUs, and
       nothing held their descriptors and row events.
     - moderate
     - The column pass forwards each descriptor through a queue to the row
       pass and stops when the queue is full. Row events are counted, and the
       count is bounded by that queue.
     - workload (16x4 segment)
   * - B3
     - ``rst_n`` falls, and the ready flops follow the internal reset two
       cycles later. A beat moves while the logic behind the port is already
       in reset, and is lost.
     - moderate
     - The port handshake flops clear at the first edge where ``rst_n`` is
       sampled low, from the pin and its first registered sample, and stay
       clear until the internal reset ends, for a pulse of any length.
     - reset; the four-state check's resets of one cycle and of 2 to 6
       cycles
   * - B4
     - A picture-settings packet between two 16x4 TUs. If the row pass waited
       to pack the second TU into the first one's last chunk, it would wait for
       a TU that stands behind the packet, which waits for the first TU.
     - moderate
     - Packing never waits. A chunk takes the next TU's items only if they are
       ready when the chunk starts, and otherwise idles its spare lanes.
     - config of the release 1.1 regression set (16x4 TUs with bit-depth
       changes between them)
   * - B5
     - The intake's clock gate is closed when a pulse of ``rst_n`` comes, so
       its flops see no edge and keep 8-bit and CSign −1 through the reset.
     - moderate
     - Every clock gate is open while the internal reset is high.
     - reset
   * - B6
     - The requirements name the four two-port macros as the store of the
       intermediate between the passes, and the change puts the coefficients
       there. Each residual word is then accessed four times, against two.
     - moderate
     - Kept, because the intermediate in those macros brings back C1 and C2.
       A single chroma bank still carries 1.33 samples a cycle. The
       specification gives the departure and its reason under Memory roles.
     - workload (coded chroma)

Release 1.1 adds register clock gating, which changes the clocking of the
architecture, so its plan went through the same kind of review. The reviewer
had no part in the plan and got the requirements and the whole plan with its
release 1.1 section, and read the released design. The findings are rows G1
to G4 below, and the specification settles them under Clock gating and
Clocking.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - G1
     - The enable was each register's load condition. The lanes' ``product``,
       ``subtract``, ``step_*``, ``total``, ``difference``, ``plus`` and
       ``minus``, the dequantizer stages and the coefficient write data load
       every cycle in release 1.0, so their enable was constant and none of
       them was gated. The other groups gave 17.15 mW for flops and tree
       against 17.0, 68.15 mW in all against 68.0, and about 62,670 cells
       against the 62,500 then planned. An enable of "pass busy" instead
       closes in the cycle after a TU's last product, so ``total`` misses its
       ``accumulate`` edge, ``plus`` and ``minus`` their ``finish`` edge, and
       the TU's last outputs are lost.
     - serious
     - A pipeline register is gated on the valid of the stage that feeds it
       (``valid``, ``accumulate``, ``finish``, the previous stage's valid,
       ``cw_valid``), and the design stays cycle-identical to release 1.0 at
       the ports. The cell target was recounted from the multiplexers that
       can go, to at most 63,500.
     - ``make check-cycles`` (``scripts/compare_cycles.sh``) on every locked
       testbench run against release 1.0, and the release 1.1 goals in
       sign-off
   * - G2
     - The tree step that release 1.1 adopts, which measures the SRAM leads
       as the later steps read them back, moved the port registers' mean
       arrival from 198.0 to 222.0 ps at SS in its trial. Reconstruction is
       balanced to 198 ps at SS and 126 ps at FF, so ``res_data`` leaves
       24 ps late, a reconstruction path built to the 375 ps budget fails by
       24 ps, and ``req_`` hold at the boundary loses about 15 ps at FF, more
       than the 8 ps hold margin. Sign-off counts from the block's own mean
       and passes.
     - serious
     - The port registers' mean arrival in functional mode stays within 5 ps
       of 198.0 ps (SS) and 126.4 ps (FF). No gate is lifted onto the trunk,
       the tree is asked for the port registers ahead of the gated branches,
       and the ECO stage gives the root buffers the threshold voltage that
       brings the mean nearest the notch. The functional port budgets count
       from the port registers, so sign-off times ``req_`` hold and ``res_``
       setup against a neighbour clocked at the notch.
     - the clock report's check of the clock at the notch
       (``scripts/clock_report.tcl``) on the release 1.1 layout, with the
       release 1.0 figures beside it in the run records *Clock tree of the
       gated design and the clock at the notch* and *Release 1.1 run*
   * - G3
     - Each entry of ``luma_map`` is set by one TU descriptor. With 32
       entries behind one gate and their feedback multiplexers removed, an
       8x8 TU at (0,0) sets entry 0, a second TU at x4 = 2 sets entry 2 of
       the same group, the gate opens and entry 0 loads 0. The first TU's
       request then reads as uncoded and returns zeros. One gate for each
       entry would cost about what it saves.
     - serious
     - A register whose bits load separately keeps each bit's own term,
       D = Q or set, under the shared gate.
     - mixed, codedgroups and edgeunits, which compare every residual with
       the model, and ``make check-cycles``
   * - G4
     - The gating list named the intake entries, which are the ``coef_`` skid
       registers, 150 of the 253 port registers. Gated, they would move the
       port registers' mean arrival by 0.59 of a gate delay, and
       ``coef_valid`` would reach a gate enable straight from the port.
     - minor
     - The specification lists the port registers and chain ends, which stay
       free-running, and a check of the placed design fails on any of them
       behind a gate.
     - placed-design check (``flow/check_placed.tcl``), seen to fail once in
       the run record *Own checks on bad inputs*

The reviewer found these parts sound: the power figures of release 1.0, the
floor of about 12.8 mW for flop clock pins, the flop counts of the groups,
the SRAM clock-pin power, reset through the gates, enable setup from
registered enables, and ``scan_en`` opening every gate in shift. Release 1.1
also narrows the fix of B5. A gate must be open in every reset cycle only
where its registers have a reset, which among the gated registers is true of
the retire coded maps alone. The registers behind the other gates never had a
reset and keep their value through one, as they did in release 1.0.

Release 2.0 adds TUs with a side of 1 or 2 samples, which changes the
architecture, so its plan went through the same kind of review. The reviewer
had no part in the plan and got the requirements, the whole plan with its
release 2.0 section, and the specification, interface and RTL of release 1.1.
The findings are rows N1 to N6 below. The specification and the interface of
release 2.0 settle them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - N1
     - Slot 0 last held a 16x16 TU with nonzero levels, and a 4x16 ISP CU
       with only sub-partition 3 coded follows in slot 0. Each beat of its
       1x16 group holds four levels of column 3, which lie in four words, and
       with the macro's write mask tied high whole words were written.
       Columns 0 to 2 kept the old TU's levels, and the column pass turned
       them into residual of a CU marked coded. Scaling with the CU's size
       gave 144 for a level that scales to 204 (4x8 against 2x8, qP 32,
       bit depth 10, flat list).
     - serious
     - The wrapper drives the two-port macros' write mask for each 16-bit
       lane, every level that no beat wrote reads as zero (the coefficient
       buffer zeroes uncoded sub-partitions on read), scaling uses the
       sub-partition's size, and a beat that spans two rows of the base
       matrix reads both.
     - isp: every pattern of coded sub-partitions at every ISP size and
       direction, each CU in a slot that the previous TU left nonzero, with
       scaling lists on and off; the unit test ``tests/unit/run_front.sh``
   * - N2
     - In the bank timing of release 1.1 an atomic read-modify-write holds
       the bank for three grants. A 2-wide chroma row takes 3 + 1 + 3 bank
       cycles for two samples, and a stream of 4x8 inter CUs with only
       chroma coded gets 0.29 samples a cycle on Cb alone and 0.57 with Cb
       and Cr overlapped, against the 0.70 that the plan claimed.
     - serious
     - The plan counts the cost and the design cuts it. A read-modify-write
       takes two grant cycles, with the merge on the macro's read data, and
       the column pass computes the 2-point rows of 2-wide lines, so a
       2-wide chroma row costs one read-modify-write.
     - workload segments of 4x8, 8x4, ternary-split and 8x8 SBT inter CUs
       with chroma alone coded, the bank RTL assertion that no access reaches
       a bank between a read-modify-write's read and its write, and the unit
       tests ``tests/unit/run_narrow.sh`` (stream runs) and
       ``tests/unit/run_back.sh``
   * - N3
     - An 8x16 CU split into four 2x16 sub-partitions is predicted as two
       4x16 regions, the right one from the reconstructed left one. One
       8x16 answer in raster order sends row 0 of the right region before
       15 rows of the left one, so reconstruction either holds
       ``res_ready`` low for good or needs a buffer that the plan never gave
       it.
     - serious
     - Such a CU is requested as two 4xN rectangles, the left one first,
       while the passes still treat the CU as one TU.
     - slowrecon: a reconstruction that takes residual only in
       prediction-region order, over 8x8 to 8x64 ISP CUs
   * - N4
     - The intake holds a configuration packet until the pipeline is idle,
       and an open ISP group waits behind the packet for its remaining
       sub-partitions, so the stream deadlocks.
     - minor
     - The interface forbids a configuration packet inside a group, and any
       other header or unit end as well.
     - the interface rule, and config with packets right before and right
       after groups
   * - N5
     - A 2x4 chroma TU's levels come in 2x2 coefficient groups, and SBT in
       8- and 16-wide inter CUs puts chroma TUs at an offset of 2. Neither
       was in the plan's lists.
     - minor
     - Both are listed, in the interface's group shapes and the
       specification's table of narrow TUs.
     - TUs of 2x2 groups and 2-wide chroma TUs at an offset of 2, the shape
       that SBT makes, in every random run (mixed, scaling, edgeunits, joint,
       config, pushes, reset), which the case generator refuses to write
       without them
   * - N6
     - A 4x16 ISP CU runs at 64 / 89.3 = 0.716, below the 0.727 that the plan
       said release 2.0 keeps.
     - minor
     - 0.70 is the rule for every segment. The segments of release 1.1 keep
       0.727, and the figure may fall to that of a narrow segment but not
       below 0.70.
     - the workload run's figure

The reviewer found these parts sound: the throughput of 4x16 to 64x4 ISP CUs
taken as one TU, aligned request rectangles of up to 8x32 within the request
fields, the window pointer's parity for every grouped shape, the atomic
read-modify-write keeping a neighbour's half of a word (joint Cb-Cr
included), the unit-full condition, the retire read cycle with the 2x2 masks
folded into the registered selects (about 420 of 915 ps), the cell estimate
with the larger chroma maps, and the cycle identity of release 1.1 streams,
whose writes are whole words.

Release 2.1 lets reconstruction request chroma TUs of height 2, and chroma
TUs at a y of 2 mod 4, each on its own, and is made as an ECO on the layout
of release 2.0.1. It changes the architecture, so its plan went through the
same kind of review. The reviewer had no part in the plan and got the
requirements, the whole plan with its release 2.1 section, and the
specification, interface, integration notes, retire RTL, model, testbench,
flow and sign-off configuration of release 2.0.1. The findings are rows E1 to
E5 below. The interface and the integration notes of release 2.1 give the
request rules of E1 and E3 and the note of E5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - E1
     - The new request forms were legal for intra TUs only. In a P slice, a
       16x16 luma node split horizontally into 4, 8 and 4 rows gives an intra
       Cb 8x2 at (0, 0), two intra 4x4 at (0, 2) and (4, 2), and an inter 8x2
       at (0, 6). The inter TU's smallest rectangle of release 2.0 is 8x8 at
       (0, 0), which sends the three intra TUs again, so the unit's sample
       count is reached 12 beats early and later requests are answered from
       the next unit.
     - serious
     - The new forms are defined by shape and position, not by prediction
       mode. Every chroma TU at least 4 wide, at an x that is a multiple of 4,
       2 tall or at a y of 2 mod 4, is requested on its own, and the
       rectangles around 2-wide or x-offset inter TUs use the new forms too.
       The model checks that every sample of a unit lies in exactly one
       rectangle.
     - mixed (seeds 1 and 2), slowrecon and reset, whose generator draws
       this split and its variations with intra and inter TUs side by side
       and refuses to write a case without them, the model's check on every
       generated unit, and ``test_exactly_one_rectangle`` in
       ``model/test_model.py``, which requests the 8x8 rectangle after the
       intra TUs and expects the refusal
   * - E2
     - Copying the changed registers' whole fan-in cones would bring in the
       cone of the coverage lookup, which reaches all 1,536 map flops. That is
       about a thousand cells added and removed, where the utilization over
       the L has about 5 µm² left below 54.0%.
     - serious
     - The ECO takes only the logic that differs from the netlist of release
       2.0.1. Its own targets bound the cells added, removed and resized and
       the nets rerouted, and hold the utilization at most 54.0%.
     - the ECO's sign-off figures and the design-target check
   * - E3
     - A chroma block of the dual tree at a y of 2 mod 4 can be 8x4 or 4x4
       and carry LFNST, so it arrives with header bit 37 set, which the
       interface of release 2.0 forbids at an offset of 2 and its model
       rejects.
     - serious
     - Bit 37 is allowed on chroma TUs of at least 4x4 samples at a y of 2
       mod 4, with DCT-II in both directions, and the cases hold such TUs.
     - LFNST TUs at a y of 2 in mixed, slowrecon, reset_a and reset_b (the
       reset comes inside the answer to an 8x4 LFNST request of reset_a),
       ``test_row_header_rules`` in ``model/test_model.py``, and those cases
       on the ECO's netlist in its sign-off
   * - E4
     - The Makefile signed off only the layout of release 2.0.1, and the
       flow already has a stage named ``eco``, so "nothing of release 2.0.1
       is edited" could not hold.
     - minor
     - The Makefile gains the ECO's include and targets, the ECO stage gets
       a name and folder of its own, and the rebuilt final DEF of release
       2.0.1 is compared with the checksum of its release record before the
       ECO runs.
     - that checksum comparison in ``make signoff``
   * - E5
     - The testbench prints a request's y as four times the y field, so a
       request at a y of 2 mod 4 shows at the wrong row in its messages.
     - minor
     - The interface notes it where it gives the encoding. The testbench
       stays as it is.
     - none needed

The reviewer found these parts sound: the retire row stepping, the quad
lookup, the bank address, the beat and release counts and the latency for
2-row rectangles and those at a y of 2 mod 4; that the new codes meet no
legal request of release 2.0; the H.266 shapes claimed (intra chroma never 2
wide, always at an x that is a multiple of 4, and only heights 2 and 4 at a y
of 2 mod 4); the testbench's acceptance of the new requests; edge units,
reset and scan, which gain no state; and the equivalence of the ECO's
netlist, which adds no flop.

Release 2.2 lays out release 2.1's function again at the specification's 52%
of the L, at the frozen outline and pins. Its plan went through the same kind
of review. The reviewer had no part in the plan and got the requirements and
the whole plan with its release 2.2 section, and looked for faults against
the release's budget and targets. The findings are rows U1 to U5 below, each
fixed in the specification's section "Release 2.2".

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - U1
     - The hold measure named the SRAM clock lead as a cause of hold buffers
       to remove, while the plan keeps the 20 to 30 ps lead. The lead is what
       lets each flop-driven SRAM input get by with about one delay cell.
     - serious
     - The lead stays out of the measure. The buffers at SRAM inputs are
       counted as fixed, and the hold share is at most the rest.
     - the hold buffers by endpoint (``scripts/cell_classes.py``) and the
       clock report's leads, in the runs record *Area measures of release
       2.2*
   * - U2
     - No single measure reaches 784 µm². The repair buffers alone, all of
       them, would leave 53.2% of the L, so three runs of one measure each
       would send the target to pending while it was still reachable.
     - serious
     - Each measure gets a planned share before the first attempt, and an
       attempt is one full run with the measures combined, whose shares add
       up to 784 µm².
     - the attempt's cell classes against the shares in the same runs record
   * - U3
     - Hold buffers and most repair come after the tree and after routing,
       so a flow measure shows no change of cell area at placement, while
       the 52.0% check reads the final layout.
     - serious
     - Flow measures are weighed on runs to the final layout, each with the
       cell classes of the budget table. The placed area filters RTL measures
       only.
     - the same runs record
   * - U4
     - Removing a pipeline stage that the clock does not need moves the first
       beat of every unit by a cycle, and fails the cycle comparison that
       the same section requires.
     - serious
     - No stage between the intake and the residual port is removed.
       Register savings come from unreachable bits, narrower storage,
       sharing and retiming that keeps every latency.
     - ``make check-cycles`` and ``make check-netlist-cycles`` against
       release 2.1's RTL on every case set
   * - U5
     - The power targets were release 2.1's figures, but the workload run was
       to gain a segment requested the release 2.1 way, so release 2.2's
       power would come from a different run.
     - serious
     - The workload run stays release 2.1's, and a stream requested the
       release 2.1 way is measured for throughput in a run of its own.
     - ``make throughput-2.1`` and the power goals of the release run

The reviewer left two points to the designers: the split of the logic area
between mapping and upsizing, which the specification's budget now gives,
and the exact count of flop-driven SRAM inputs, which the hold buffers at
SRAM inputs stand in for (1,801 on release 2.1's layout).

Release 2.3 lays out release 2.2's function again with spare cells, and
closes four gaps of release 2.2's sign-off. Its plan went through the same
kind of review. The reviewer had no part in the plan and got the requirements
and the whole plan with its release 2.3 section, and worked the spare cells,
the next metal-only ECO and the budgets through it. The findings are rows S1
to S6 below, each fixed in the specification's section "Release 2.3".

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - S1
     - 200 spare flops on the ungated clock take about 1.74 µW each, 0.35 mW
       against the 0.25 mW left below the flops and clock tree goal of
       11.84 mW. Tying their clocks instead breaks every chain that holds
       one in the scan-shift check, and taking them out of the chains makes
       an ECO change the tree or a chain.
     - serious
     - About 100 spare flops, most behind spare clock gates whose enable is
       tied low and whose test enable is on ``scan_en``, opened by an ECO in
       metal. No flop's clock is tied.
     - the release run's flops and clock tree power, and the scan-shift
       check through every chain
   * - S2
     - A spare flop that an ECO makes a port register must lie within 30 ps
       of the port registers' mean, but was held only to the global skew,
       and on release 2.2's tree a sink can arrive 74 ps after that mean.
       Metal cannot move a clock arrival. A spare flop on an SRAM path would
       miss the 20 to 30 ps lead the same way.
     - serious
     - A few ungated spare flops at the ``req_``, ``res_`` and ``coef_``
       port registers, built into the port registers' early arrival at both
       corners without counting in their mean. The specification says that
       only these may serve on a port path and that no spare flop serves on
       an SRAM path.
     - the clock report's list of the ungated spare flops, held to the port
       registers' window
   * - S3
     - A spare gate 15 µm from the retire read cycle costs about 100 ps. RVT
       spares are slower than the logic around them, and a metal-only ECO
       cannot change a threshold implant. Islands forced into the dense
       retire area after placement displace its cells.
     - serious
     - Every cell of retire's request path and every port register within
       5 µm of a spare of each type; island sites kept free by placement
       blockages during global placement; spares of the flavour of the logic
       around them (LVT, SLVT at retire, counted in the 28%).
     - the spare cell check's distances by set, and the retire read cycle
       report on release 2.3's final layout
   * - S4
     - All spares were dont_touch and required unchanged and tied, while
       spare flops need a clock from the tree and a scan connection from
       the stitcher. A dont_touch flop stops the tree builder, a spare
       placed after stitching is in no chain, and one at a chain's end
       becomes a port register.
     - minor
     - The flop rules stand apart: data input tied, not dont_touch, placed
       before stitching, never at a chain's end. The check tests flops by
       type, place, tied data input, gate enable and chain position.
     - the spare cell check, seen to fail on release 2.2's layout
   * - S5
     - The grid keep-out of the M4 spacing plus a wire width (0.048 µm) is
       below the technology LEF's spacing for wide shapes on M4 and M5
       (0.072 µm), so a strap at that distance still leaves an access via
       too close.
     - minor
     - The distance is derived by query from the technology LEF (the
       wide-shape spacing, plus the access via's pad and its enclosure,
       rounded up to whole tracks), and the query check uses the same
       number.
     - the SRAM pin-access check, seen to fail on a grid whose SRAM straps
       stood 0.116 µm from the pins; it lists no pin on release 2.2's layout,
       whose grid already kept 0.416 µm, since the violations of its first
       release run lay at the macro's own supply pin
   * - S6
     - The README's table puts an insertion of 284.1 ps beside a skew of
       74.3 ps and a port registers' mean of 196.7 ps, which look
       inconsistent. The clock report states the basis, but the README does
       not.
     - minor
     - The README's table and the clock report name the corner and basis of
       each clock figure: insertion is the latest late, derated arrival, and
       skew and the port registers' mean use the mean of early and late
       arrivals.
     - the README of release 2.3 and the clock report's header

Release 2.3.1 adds 4:0:0 pictures as a metal-only ECO on release 2.3's
layout, with its spare cells. Its plan went through the same kind of review.
The reviewer had no part in the plan, got the requirements and the whole plan
with its release 2.3.1 section, read release 2.3's RTL, constraints, sign-off
configuration and ECO scripts, and worked a 4:0:0 stream, the spare mapping,
the mode changes and the budgets through it. The findings are rows T1 to T5
below, each fixed in the specification's section "Release 2.3.1".

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - T1
     - Every spare pin is on M1 and signals are routed from M2 up, so
       connecting a spare's output, or moving an input off its tie net,
       needs a new V1 via. The plan froze M1 and its vias, so no spare could
       be connected without failing the frozen-layers check.
     - serious
     - M2 to M7 and V1 to V6 may change. M8, M9, V7 and V8 are frozen. M1
       changes only by the pads of new V1 vias, and the changed-mask list
       reports it when it does.
     - sign-off's ``frozen`` check of release 2.3.1 and the changed-mask
       list
   * - T2
     - Release 2.1's logic-difference step stops when the registers of the
       two netlists differ, which they do (release 2.3's spare flops and
       gates against a patched RTL with one more register), and it makes
       cells of synthesis's own types.
     - serious
     - The step leaves out the spares' own compare points, pairs the new
       register with a named spare flop, and maps the difference onto the
       spare gate types alone, nearest free spare first, keeping the islands
       of retire's request path and of the port registers for their own
       logic.
     - the ECO stage's runs record, with no cell added, and sign-off's
       ``equiv`` check of release 2.3.1
   * - T3
     - The spare-cell check would fail every used spare on release 2.3.1's
       layout, and as the make targets were wired it would read release
       2.3's layout and pass without looking at release 2.3.1.
     - serious
     - The ECO writes a list of the spares it used with their nets, and the
       check reads release 2.3.1's own layout with it: used spares wired as
       listed, every other spare tied as in release 2.3, distances over the
       free spares.
     - the spare-cell check on release 2.3.1's layout, seen to fail on a
       list with one used spare left out
   * - T4
     - The plan had the chip's entropy decoder send bit 11 as zero, so a
       4:0:0 stream would still be counted as 4:2:0. With bit 11 set while
       reconstruction still requests dummy chroma, each unit is released
       early and every later request is answered from the wrong store.
     - serious
     - The integration notes state both chip-level conditions of release
       2.3.1 (bit 11 set whenever the chroma format is 4:0:0, and the
       dummy-chroma workaround dropped in the same release), and the
       interface gives the mixed case as a stream error with its answer.
     - the case with bit 11 set and dummy chroma requests, and the 4:0:0
       case set
   * - T5
     - A logic enable on the used spare clock gate takes it out of the
       constraints' case analysis and out of sign-off's ``[[inserted]]``
       hold, which take every spare gate as open, and the other spare flops
       behind it would hold ``enable ? 0 : Q``, the state that left 14 flops
       undecided in release 2.3's first equivalence attempt.
     - serious
     - The used gate's enable moves to its island's tie-high cell, as the
       constraints and the hold already take it, and the flag flop's load
       enable and reset are a hold multiplexer of spare gates. The other
       flops behind the gate load their tied data on every edge.
     - sign-off's ``equiv`` and ``constrained`` checks of release 2.3.1,
       with release 2.3's constraints and hold unchanged

The same review found four minor faults, fixed in the specification: five
to eight flops stand behind one spare gate, not seven; gating the adder input
takes about 18 spare cells, because a scan flop gives only its inverted
output; reset wins over the flag's load enable; and release 2.3's goal of at
most 63,500 cells after synthesis still holds. It recomputed and found sound
the beat counts (1,536 and 1,024 for a whole unit, 1,152 and 768 for 64x48,
within the 11-bit count), that no stream of the three earlier case sets sets
bit 11, that a settings packet directly behind a unit-end beat cannot change
the flag before retire loads that unit's count, and the flag net's wire of
about 100 µm and 30 ps.

Release 3.1 repairs a one-cycle reset at the ports and gives each lane group
of the column pass two output rows of a 2-wide chroma TU. The change went
through the same kind of review after its RTL and specification were
written. The reviewer had no part in it and got the requirements, the
specification and the RTL, and worked cases through the RTL in simulation:
2x4 to 2x32 chroma TUs at an x of 0 and 2 mod 4 beside 4-wide TUs, joint
Cb-Cr and transform-skip TUs, coded heights short of the TU, packing before
and after other TUs, bit depths 8 and 10, and resets of 1 to 6 cycles. It
found no fault in the RTL. The findings are rows V1 to V3 below, each fixed
in the document named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - V1
     - A stream of 2x4 chroma TUs (4x8 inter CUs) takes the same cycles as in
       release 3.0, while the interface said that every 2-wide DCT-II TU
       takes half the column-pass cycles. Its partial writes, one every two
       cycles, set its pace, not the four steps of its chunk.
     - low
     - The interface says that the steps are halved and that TUs 16 or more
       rows tall gain, while 2x4 and 2x8 TUs stay held by their partial
       writes.
     - the pass unit test's chroma streams 1, 2 and 5
   * - V2
     - After a pulse of one cycle no edge samples ``rst_n`` low a second
       time, yet the internal reset acts, while the specification said that
       it acts from the second edge that samples the pin low.
     - low
     - The specification says that it acts from the edge after the first
       one that samples the pin low.
     - the four-state check's one-cycle resets
   * - V3
     - The result words of a 2-wide chroma TU go out as two partial writes
       each, while the section on items and chunks said that every chunk
       produces whole result words.
     - low
     - The section names the partial words of 2-wide chroma TUs.
     - the pass unit test's partial-write count

The reviewer found these parts sound: the decode of the two-row TUs (no ISP
grouping, width 2, DCT-II, height at least 4, transform skip left out); the
output indices 2\ *k* and 2\ *k* + 1 with their partners *N* − 1 − *o* and
*N* − 2 − *o*; the select of coefficient columns 0 and 1 for lanes 2 and 3;
the upper lookup's half phase and increment for *N* up to 32; one entry
register for each lane pair; the rotation, masks and row events of the two
writes, joint Cb-Cr included; a reset while a second write is pending; the
12-bit residual registers; the reset window for pulses of every length; and
the figures of the cost example, the 4x32 inter row and the 111 flops.
