Melfi-IQT specification
=======================

Melfi-IQT is the dequantize and inverse-transform unit of the VVC decoder
core. It takes coefficient groups from the entropy decoder, scales them, runs
two one-dimensional inverse transforms and holds the residual of two 64x64
pipeline units until intra reconstruction asks for it. The unit runs ahead of
reconstruction, so that the residual of a transform unit (TU) is already
stored when the intra neighbor that it depends on has been reconstructed.
Each of the chip's two decoder cores has one such unit, sized for 4K60 10-bit
4:2:0 video.

The block is the flat ASAP7 design ``iqt``, clocked at 1.06 GHz (943 ps), with
56,631 standard cells after synthesis in release 1.1 (see `Planned size`_) and
18 SRAM macros. You will find the ports, the
stream formats and every outcome that can be observed at the ports in the
Melfi-IQT interface document. The RTL is frozen, and so are the outline of
219 µm by 219 µm and the pins. A later RTL change needs a reason from a
report, a review or a failing test. Release 1.1 changes the RTL only to gate
register clocks for power (see `Clock gating`_), and the ports see exactly the
same cycles as in release 1.0. Release 2.0 changes it to take the TUs with a
side of 1 or 2 samples that every 4:2:0 stream holds (see `Narrow and
unaligned TUs`_). The outline, the pins and the clock at the notch stay as
frozen, and every release 1.1 stream gives the same output in the same
cycles. Release 2.1 lets reconstruction request chroma TUs of height 2, or at
a y of 2 mod 4, one by one, and is made as an ECO on release 2.0.1's routed
database (see `Release 2.1 ECO`_). Release 2.2 is a new implementation of
release 2.1's function, with the cells brought back to 52% of the L (see
`Release 2.2`_). Release 2.3 adds spare cells and release 2.3.1 4:0:0
pictures (see `Release 2.3`_ and `Release 2.3.1`_). Release 3.0 lays the
design out again for a 1.2 GHz grade beside the 1.06 GHz one (see `Release
3.0`_), and release 3.1 repairs a one-cycle reset at the ports and the
throughput of 2-wide chroma TUs (see `Release 3.1`_).

Function
--------

The arithmetic is that of ITU-T H.266 (Versatile video coding), clause 8.7,
which contains the scaling process (8.7.3) and the transformation process
(8.7.4). It holds for every qP, block shape and scaling list at bit depths 8
and 10. Release 2.0 covers every TU that H.266 allows in 4:2:0 at these bit
depths:

- luma TUs with sides of 4 to 64 samples, and the ISP sub-partitions with a
  side of 1 or 2 samples, which arrive and are transformed as one grouped CU,
- chroma TUs with sides of 2 to 32 samples at any even position, those with a
  side of 2 and those at an offset of 2 samples from the 4-sample grid
  included,
- DCT-II on every side of 2 to 64 samples, no transform on a side of 1, and
  DST-VII and DCT-VIII on sides of 4 to 32 samples, with the zero-out of
  H.266 (at most 32 coded coefficients on a DCT-II side and 16 on a DST-VII
  or DCT-VIII side),
- transform skip in both directions, on TUs of at most 32x32 samples,
- joint Cb-Cr coding in modes 1, 2 and 3,
- TUs that use LFNST, which arrive already scaled and secondary-transformed
  upstream and pass through the scaling step unchanged.

The entropy decoder keeps the dependent-quantization state and accumulates the
levels of BDPCM blocks, because both follow the scan order.

The sustained rate that 4K60 4:2:0 needs is 3840 × 2160 × 1.5 × 60 samples a
second, which at 1.06 GHz is 0.704 samples a cycle. The specification's limit
is 0.70 samples a cycle for every TU shape (see `Throughput`_).

The split of coefficient decoding and inverse transform into a pipeline of
whole units beside prediction, on banked single-port SRAM, follows E. Kriščiūnas,
*Atvirojo kodo vaizdo kodavimo H.264 realizacijų, aprašytų aparatūros aprašymo
kalbomis, tyrimas* (a study of open-source H.264 implementations in hardware
description languages), master's thesis, Kaunas University of Technology,
2012, section 3.6.6 on pipeline design.

Narrow and unaligned TUs
------------------------

Releases 1.0 and 1.1 took only TUs with sides of at least 4 samples at
positions that are multiples of 4 samples. A VVC Main 10 stream in 4:2:0
holds others as a matter of course, and release 2.0 takes them all.

Their positions follow from one property of the coding tree: a block of width
*w* lies at a multiple of *w*/2 luma samples. The coding tree unit lies at a
multiple of its size, and every split keeps the property. A quad or binary
split puts halves at offsets 0 and *w*/2 of the parent, and a vertical
ternary split puts widths *w*/4, *w*/2 and *w*/4 at offsets 0, *w*/4 and
3\ *w*/4 (ITU-T H.266, clauses 6.4.1 to 6.4.3). A horizontal split keeps the
width and the x. Transform units keep it too. The sub-TUs of the sub-block
transform (SBT) are *w*/2 wide at offset 0 or *w*/2, or *w*/4 wide at offset
0 or 3\ *w*/4, ISP sub-partitions lie at multiples of their own width, and a
CU larger than the largest TU is tiled in halves. A 4:2:0 chroma TU of width
*c* therefore lies at a multiple of *c*/2 chroma samples, and one at an x of
2 mod 4 is at most 4 wide. The same holds vertically.

So only two kinds of chroma TU fill part of a residual word: a TU 2 samples
wide, at an x of 0 or 2 mod 4, and a TU 4 samples wide at an x of 2 mod 4. A
word holds 4 samples of one row, so a height of 2 or a y of 2 mod 4 never
splits a word.

.. list-table:: TUs with a side of 1 or 2 samples or an offset of 2 samples
   :header-rows: 1
   :widths: 16 24 14 46

   * - TUs
     - Where they come from
     - Position
     - Rules of ITU-T H.266
   * - luma 1xN (N = 16, 32, 64) and 2xN (N = 8 to 64)
     - ISP, vertical split: a 4xN CU into four 1xN, a 4x8 CU into two 2x8,
       an 8xN CU into four 2xN
     - side by side in a CU at a multiple of 4
     - ISP is allowed in an intra CU of at most MaxTbSizeY on each side and of
       more than 16 samples (coding unit syntax, clause 7.3.11.5). A 4x8 or
       8x4 CU has two sub-partitions and every other CU four (semantics of
       intra_subpartitions_split_flag), each the CU's width or height divided
       by their number (transform tree syntax).
   * - luma Nx1 (N = 16, 32, 64) and Nx2 (N = 8 to 64)
     - ISP, horizontal split of Nx4, 8x4 and Nx8 CUs, likewise
     - stacked in a CU at a multiple of 4
     - as above
   * - chroma 2xN (N = 4 to 32)
     - inter CUs 4 luma samples wide, and SBT sub-TUs 4 luma samples wide
       (the half of an 8-wide CU, the quarter of a 16-wide one)
     - x of 0 or 2 mod 4
     - The mode constraint (ModeTypeCondition, clause 7.4.12.4) makes the CUs
       below a split that gives 2-wide chroma blocks (a vertical binary split
       of an 8-wide node, a vertical ternary split of a 16-wide one) all
       inter, or all intra with the node's chroma unsplit. SBT is inter only
       and needs a width of 8 for halves and 16 for quarters (clause
       7.3.11.5). No 4x4 CU has chroma of its own (see below the table), so
       N is at least 4.
   * - chroma 4x2 and Nx2 (N = 8 to 32)
     - inter CUs 4 luma samples tall, and SBT sub-TUs 4 luma samples tall
     - y of 0 or 2 mod 4
     - as above, since a split that gives chroma blocks of fewer than 16
       samples, such as 4x2, falls under the same mode constraint
   * - chroma Nx2 (N = 8 to 32)
     - intra CUs 4 luma samples tall and at least 16 wide, Nx4 ISP CUs among
       them
     - y of 0 or 2 mod 4
     - The mode constraint has no horizontal counterpart of its 2-wide
       condition and leaves chroma blocks of 16 samples alone, so a 16x8 node
       split horizontally gives two 16x4 CUs with 8x2 chroma, intra or inter.
   * - chroma 4xN (N = 2 to 32)
     - 8-wide inter CUs at an x of 4 mod 8 luma, the middle of a vertical
       ternary split of a 16-wide region (luma 4, 8, 4 gives chroma 2, 4, 2
       at x offsets 0, 2 and 6)
     - x of 2 mod 4
     - The vertical ternary split of a 16-wide node is a 2-wide case of the
       mode constraint, so these CUs are inter.
   * - chroma Nx4 (N = 4 to 32)
     - 8-tall CUs at a y of 4 mod 8 luma, the middle of a horizontal ternary
       split of a 16-tall region (chroma 2, 4, 2 at y offsets 0, 2 and 6),
       intra or inter
     - y of 2 mod 4
     - The mode constraint leaves the split alone when its chroma blocks have
       at least 16 samples, as in a 16x16 node.

Two shapes do not occur. No chroma TU is 2x2. It would need a 4x4 CU with
chroma of its own, but every 4x4 CU lies below a node of at least 64 luma
samples to which the mode constraint applies. The CUs below that node are
either all inter, and the allowed splits never cut an inter node down to 4x4,
or all intra with the node's chroma coded as one block of at least 16
samples.
2x2 coefficient groups do occur, in 2x4 and 4x2 TUs. No intra chroma TU is
narrower than 4 samples or lies at an x of 2 mod 4. In a single tree the mode
constraint leaves the chroma of such a node unsplit when its CUs are intra,
and in a dual tree the allowed binary and ternary split processes (clauses
6.4.2 and 6.4.3) split no chroma block 4 wide vertically in two and none 8
wide vertically in three.

Intra chroma TUs of height 2, and intra chroma TUs at a y of 2 mod 4, do
occur, and they fill whole words.

ISP sub-partitions with a side of 1 or 2 samples are sent and transformed as
one grouped CU, for three reasons. The unit could not otherwise tell where
such a CU ends, since an uncoded sub-partition sends nothing. The CU's rows
fill whole bank words, so none of its bank writes is partial. And the CU pays
the overhead of one TU, not four.

Arithmetic of narrow TUs
~~~~~~~~~~~~~~~~~~~~~~~~

A side of 2 uses the 2-point DCT-II, whose matrix rows are (64, 64) and
(64, −64). In a grouped ISP CU each line along the short side is the
sub-partition's own 1-point or 2-point line, and each line along the long
side is a line of the whole CU.

A side of 1 has no transform in that direction. The result follows the
one-dimensional case of clause 8.7.4.1 as the H.266 reference decoder
computes it: the output e of the single transform is rounded and shifted
once, r = (e + (1 << (20 − bitDepth))) >> (21 − bitDepth), clipped to 16 bits
and then to the unit's 12 bits. There is no intermediate (e + 64) >> 7
stage. The difference shows at bit depth 10 for e = 960, which gives
(960 + 1,024) >> 11 = 0, where a 1-point line with the entry 64 after the
intermediate stage would give ((960 + 64) >> 7) × 64 = 512 and then
(512 + 512) >> 10 = 1.

With both sides longer than 1 the arithmetic of release 1.1 holds: the
vertical transform, g = Clip16((e + 64) >> 7), the horizontal transform, a
rounding shift by 20 − bitDepth and the 12-bit clip. A 2-point line takes the
clipped intermediate g like any other, so the result is exact whichever pass
computes it (`Narrow lines`_).

Scaling follows clause 8.7.3. A level of a grouped ISP CU scales as the level
at the same place in its sub-partition, in a TU of the sub-partition's size.
rectNonTsFlag, bdShift, levelScale and the scaling matrix's id and
subsampling all come from the sub-partition's width and height, log2 sizes of
0 and 1 included, and the DC entry of a matrix with ids 14 to 27 replaces the
entry at each sub-partition's (0, 0). The size matters. At qP 32, bit depth 10,
a flat list and no dependent quantization, a level of 1 in a 2x8 sub-partition
scales with levelScale 51 << 5 = 1,632, m = 16 and bdShift 7 to
(1,632 × 16 + 64) >> 7 = 204. With the 4x8 CU's size it would take
levelScale 72 << 5 = 2,304 and bdShift 8 and give
(2,304 × 16 + 128) >> 8 = 144. A beat whose four levels need entries from two
rows of the stored base matrix reads both rows. Narrow chroma TUs scale with
their own size, as every TU did in release 1.1.

Units
-----

The RTL has one module per file. Every SRAM sits in a wrapper of its own type,
and the macro instance inside every wrapper is ``u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 46

   * - Unit
     - Module
     - Instance
     - Job
   * - top
     - ``iqt``
     -
     - ports, and every instance below
   * - reset
     - ``iqt_reset``
     - ``u_reset``
     - two-stage synchronous pipeline from ``rst_n`` to the internal
       active-high reset
   * - intake
     - ``iqt_intake``
     - ``u_intake``
     - ``coef_`` skid buffer, beat decode, picture settings, configuration
       hold, scaling-list writes, hold of a third unit
   * - dequantizer
     - ``iqt_dequant``
     - ``u_dequant``
     - scaling-list SRAM, four scaling lanes, descriptors, coverage marks,
       unit sizes
   * - coefficient buffer
     - ``iqt_coefbuf``
     - ``u_coefbuf``
     - four two-port SRAMs in two TU slots with lane write masks, descriptor
       queue, unit and slot bits and the release 2.0 fields of each descriptor
   * - column pass
     - ``iqt_pass`` (``ROW`` = 0)
     - ``u_pass_col``
     - vertical inverse transform of each TU into the residual banks
   * - row pass
     - ``iqt_pass`` (``ROW`` = 1)
     - ``u_pass_row``
     - horizontal inverse transform, residual written over the intermediate
   * - residual banks
     - ``iqt_resbank``
     - ``u_resbank``
     - twelve banks, per-bank arbitration, read-modify-write of partial chroma
       words, address map, retire select
   * - retire
     - ``iqt_retire``
     - ``u_retire``
     - ``req_`` skid buffer, unit states, coverage maps, residual output, unit
       release
   * - clock gates
     - ``iqt_clock_gate``
     - several
     - wrapper of the kit's ICG cell, test enable on ``scan_en``
   * - SRAM wrappers
     - ``iqt_sram_256x64``, ``iqt_sram_64x28``, ``iqt_sram_2p_128x64``
     - see `Memories`_
     - macro, with every input driven from a flop at the macro

Planned size
~~~~~~~~~~~~

The requirements estimated 50,000 cells before any synthesis. Trial synthesis
at ``LANES`` = 12, the least lane count that reaches 0.70 samples a cycle,
gave 65,542 standard cells, 31% more, and that was the planned size of
release 1.0. The estimate was corrected to what the function needs. No
function was cut to meet it and no logic was added to reach it.

=====================================  ==============  ============  ==========
Unit                                   First estimate  Release 1.0   Sequential
=====================================  ==============  ============  ==========
intake                                 3,000           404           175
dequantizer                            5,000           7,226         1,145
column pass                            17,000          18,372        2,876
row pass                               17,000          27,652        4,275
retire controller                      5,000           5,176         1,173
coefficient buffer, banks, clock       3,000           6,712         1,380
gates, reset and top level
total                                  50,000          65,542        11,024
=====================================  ==============  ============  ==========

The row pass holds most of the difference. Its row window keeps six slots of
16 values in flops, and each of its twelve lanes has its own matrix lookup
and its own copy of the stage controls, which the 943 ps clock needs. The
figures come from the synthesized netlist of the closure run of release 1.0,
counted by unit with ``make flow-report``. The sequential cells are the
11,002 flops and the 22 SRAM clock gates.

Release 1.1 gates register clocks and drops the feedback multiplexers that
the gates make redundant. Its target is at most 63,500 cells after synthesis.
The synthesized netlist of the merged release 1.1 RTL gives the figures
below. The cell count that synthesis prints includes the 18 macros.

=================================  ===========  ===========  ===========
Figure                             Release 1.0  Release 1.1  Release 2.0
=================================  ===========  ===========  ===========
standard cells                     65,542       56,631       61,894
cells with the 18 macros           65,560       56,649       61,912
flops                              11,002       11,006       12,081
clock gate cells                   22           380          406
of which register gates            0            358          384
of which SRAM gates                22           22           22
=================================  ===========  ===========  ===========

The standard cells fell by 8,911, or 13.6%. The four added flops are the
column pass's ``buffer_load``, which lets each input buffer word load only
in the cycle after its read.

Release 2.0 adds the read-modify-write path of the chroma banks, the 2x2
coverage maps (the chroma maps grow from 256 to 1,024 flops), the lane masks
of the coefficient buffer and the banks, the header and descriptor fields
(8 flops a coefficient slot) and the narrow transform kinds. The plan of the
release estimates them at 4,000 to 5,000 cells, which with the 56,631 of
release 1.1 stays within the goal of 63,500 cells that release 1.1 set
(56,631 + 5,000 = 61,631). Every new register follows the rules of
`Clock gating`_.

The release 2.0 column comes from the synthesized netlist of commit
``5232fb1``. The additions came to 5,263 cells, a little over the estimate
and within the goal, after three area steps: the first integrated netlist
had 64,998. The 1,075 added flops are mostly the chroma coverage maps (768
more). The runs records
"First synthesis of release 2.0" and "Area of release 2.0" give the cells
of every unit.

Pipeline
--------

A TU takes the following path through the block. A grouped ISP CU takes it
as one TU of the CU's size.

1. The intake registers every beat at the west edge and decodes it. TU
   headers, coefficient beats and unit-end beats go on to the dequantizer.
2. The dequantizer waits for a free coefficient slot and derives the scaling
   parameters from the header (levelScale, shift and scaling matrix, which the
   intra or inter bit selects). For each coefficient beat it reads one word of
   the scaling-list SRAM (one row of the base matrix) and scales four levels a
   cycle, with the 16-bit clip of clause 8.7.3. The four results of a beat
   are written into the slot as one word, or as several partial words for
   the narrow group shapes (see `Coefficient buffer`_). After the TU's last
   beat it marks the slot full, pushes the TU's descriptor into the
   descriptor queue and sends retire a mark that covers the TU's area in the
   unit's coverage map. A joint Cb-Cr TU covers both chroma maps.
3. The column pass pops the descriptor, reads the coefficients from the slot
   and writes the 16-bit intermediate into the filling unit's residual banks,
   at the TU's own place and in row layout. It frees the slot after its last
   read of it, and it tells the row pass each time an intermediate row is
   complete.
4. The row pass reads each complete intermediate row into its row window,
   transforms it and writes the 12-bit residual over it. The residual of row
   *y* is written only after intermediate row *y* has been read. For a joint
   Cb-Cr TU the derived residual goes into the other chroma bank in the same
   cycle.
5. The retire controller answers each request of reconstruction from the
   oldest full unit.

The coefficients never sit in the residual banks. The row pass therefore
cannot overwrite a coefficient that the column pass still needs, and the
column pass can read a coefficient as often as its item order requires
without using bank bandwidth. The two slots let the dequantizer fill one TU
while the column pass reads the previous one.

Pipeline units
~~~~~~~~~~~~~~

Each of the two pipeline units owns six residual banks and a coverage map of
each plane, 16x16 entries in each (see `Coverage`_). A unit passes through
the states free, filling, full and retiring, in that order, and the two units
alternate, so that one fills while the other retires.

- The first beat of a unit claims the free unit at the intake. If neither unit
  is free, that beat waits at the intake until the retiring unit is released.
- The unit-end beat enters the descriptor queue as a marker and follows the
  unit's TUs through both passes. The unit becomes full when its marker leaves
  the row pass and every earlier bank write has been granted.
- The retire controller serves the full units oldest first, one at a time.
  The retiring unit's banks have no other user, so a retire read never waits.
- The unit is released, its coverage maps are cleared and it becomes free after
  width × height × 3/2 samples have left for it, with the luma width and
  height that its unit-end beat carries (6,144 for a whole unit, 4,608 for a
  64x48 unit at the bottom of a 2160-line picture).

Reconstruction requests the whole of the unit that lies inside the picture,
one TU or rectangle at a time, in prediction order. Every sample of an answer
that no header of the unit covered returns zero.

Coverage
~~~~~~~~

Retire keeps a coverage map of each plane for each unit: one entry for each
4x4 block of luma and one for each 2x2 block of Cb and of Cr, 16x16 entries in
each map. Every TU of a legal stream covers whole blocks. The dequantizer's
mark carries the TU's place, its log2 width and height and its x_half and
y_half bits (``mark_log2w``, ``mark_log2h``, ``mark_x_half``,
``mark_y_half``), and retire sets the entries of the TU's whole area, or of
the grouped CU's. A joint Cb-Cr mark sets both chroma maps. Each entry keeps
its own term, D = Q or set, under a gate shared by its group, and the unit's
release clears the map.

Every beat of an answer zeroes the lanes of the blocks that no entry covers.
One entry decides the four lanes of a luma beat, and two entries decide lanes
0 and 1 and lanes 2 and 3 of a chroma beat. The mask of each beat is
registered a cycle before the bank read, with the one-hot bank selects, so
the read cycle keeps its AND-OR select and the wire (see `Retire latency`_).
Release 1.1 kept one entry a TU at its top-left 4x4 block and 8x8 entries in
each chroma map, 256 flops for the chroma maps of both units. The 2x2 maps
hold 1,024.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank grants one access a cycle, by fixed priority: retire read, row-pass
write (together with its joint Cb-Cr write, both or neither), column-pass
write, row-pass read. The passes never access one word in the same cycle, and
the row pass reads an intermediate row only after every word of it has been
granted to the column pass, so the order never changes a result.

A chroma TU 2 samples wide, or 4 wide at an x of 2 mod 4, writes part of a
word. Each pass's write carries a lane mask (``col_wr_mask[3:0]``,
``row_wr_mask[3:0]``, one bit for each 16-bit lane), and the joint Cb-Cr write
of the same port uses the same mask in the other chroma bank. A whole word
has the mask 4'b1111, and only chroma banks ever see another mask. The bank
serves such a write as an atomic read-modify-write over two consecutive grant
cycles. It reads the word in the first. In the second it writes the merge,
lane by lane under the registered mask, of the registered write data and the
macro's read data, and it grants no other access between the two. The merge
drives the macro's data pins directly. This is the one SRAM input that does
not come straight from a flop, because a registered merge would hold the
bank for a third cycle.

The lanes outside the mask keep their value, so TUs that share a word never
overwrite each other, and the order of their writes never changes a result.
A write with the mask 4'b1111 takes the path of release 1.1, one grant through
the write register. No release 1.1 stream makes another mask, because all its
TUs are at least 4 wide at multiples of 4, so its accesses see the same
priority and the same grant cycles, and its output is cycle-identical.

Two grant cycles matter for narrow chroma. A registered merge would hold the
bank for three, and a 2-wide chroma row with an intermediate would then take
3 + 1 + 3 bank cycles for 2 samples, 0.29 samples a cycle on the single
chroma bank. With two-cycle read-modify-writes and the 2-point row computed
in the column pass (`Narrow lines`_), a 2-wide row costs one
read-modify-write, two bank cycles.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A configuration packet waits at the intake until every earlier beat has left
the intake and every earlier TU, queued descriptors included, has written its
residual. The condition includes the empty flag of the descriptor queue, so
that a configuration never overtakes a queued TU. The hold is needed because the
row pass reads the bit depth and the joint Cb-Cr sign, and because the
scaling-list SRAM has a single port, through which the intake writes by way of
the dequantizer. Later TUs use the new settings, and earlier ones never do.

Special cases
~~~~~~~~~~~~~

The dequantizer scales a transform-skip TU (transform type 3 in both
directions) by the rules of clause 8.7.3 for transform skip. The column pass
copies the scaled values into the banks as final residual, clipped to 12 bits,
with zeros outside the coded region. The row pass does no work for the TU but
consumes its row events in order. Joint Cb-Cr derivation applies in the same
way, with the column pass writing the other chroma bank. A narrow chroma TU
under transform skip is copied in the same way, with the lane mask of its
writes.

A TU whose header marks it as already dequantized (LFNST) bypasses the scaling
lanes. Its values enter the coefficient buffer unchanged.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 16 38

   * - Instances
     - Macro
     - Words × bits
     - Job
   * - ``u_desc_ram``
     - fakeram7_64x28
     - 64 × 28
     - descriptor queue, in parse order
   * - ``u_scale_ram``
     - fakeram_256x64
     - 256 × 64
     - scaling-list base matrices, eight 8-bit entries a word
   * - ``u_coef_ram_0`` to ``u_coef_ram_3``
     - fakeregfile_128x64 (two-port)
     - 128 × 64 each
     - coefficient buffer, two slots of 1,024 16-bit values
   * - ``u_res_ram_{0,1}_{y0,y1,y2,y3,cb,cr}``
     - fakeram_256x64
     - 256 × 64 each
     - residual of pipeline units 0 and 1, four 16-bit slots a word

``u_desc_ram`` sits in ``u_coefbuf``, ``u_scale_ram`` in ``u_dequant``, the
four coefficient SRAMs in ``u_coefbuf`` and the twelve residual banks in
``u_resbank``. The wrappers are ``iqt_sram_64x28``, ``iqt_sram_256x64`` and
``iqt_sram_2p_128x64``. The project writes the simulation models of all three
macros, because fakeram7_64x28 ships none and the model of fakeregfile_128x64
has the wrong ports. A model updates its read data at the clock edge that
samples the address and holds it while no read is enabled. The two-port model
returns the old word when a read meets a write to the same address. The
wrapper drives the write mask of the two-port macro for each 16-bit lane (see
`Coefficient buffer`_). Every SRAM input is driven straight from a flop placed
at the macro's pin edge, except the data pins of the chroma banks in the
second cycle of a read-modify-write (see `Bank arbitration`_). All
SRAM timing views are typical only, so every figure below that rests on them is
an estimate.

Memory roles
~~~~~~~~~~~~

The requirements place the intermediate between the passes in the four
two-port macros, which leaves the dequantized coefficients in the residual
banks. This design swaps the two roles. The two-port macros hold the
coefficients, and the intermediate goes into the residual banks at the TU's
place. The arrangement of the requirements fails the rate of 0.70 samples a
cycle in three ways:

- The row pass would write residual over coefficients that the column pass
  still needs. In a 32x32 DST-VII TU with 16x16 coded coefficients, the row
  pass can start on row 0 once the column pass has finished its first output
  row, but the column pass reads coefficient row 0 again for each of the 31
  output rows that follow. The row pass would have to wait for the whole
  column pass, 688 + 1,365.3 = 2,053 cycles for 1,024 samples, or 0.50
  samples a cycle.
- The column pass reads each coefficient word once for every output row. A
  32x64 DCT-II TU re-reads 256 coefficient words for each of its 32 output
  row pairs, 8,192 reads that the single-port luma banks would have to serve
  beside the intermediate and residual traffic: 4,096 cycles, or 0.50 samples
  a cycle. A 32x32 chroma TU, whose plane has one bank, would reach 0.25.
  The four read ports of the coefficient buffer give 16 values a cycle against
  the 12 that the lanes use.
- A 64x64 DCT-II TU's intermediate is 64 rows of 32 values, 2,048 16-bit
  values or 32,768 bits, which fills all four two-port macros
  (4 × 128 × 64 bits). The next TU's column pass could not write until the row
  pass had read the last row, so the two passes of consecutive 64x64 TUs could
  not overlap: 2,752 + 5,461.3 = 8,213 cycles for 4,096 samples, or 0.50.

With the roles swapped, a residual word is accessed four times (intermediate
written and read, residual written and read by the retire controller) instead
of twice. The busiest case, a 32x32 chroma TU on its one bank, still leaves
that bank able to carry 1.33 samples a cycle.

Residual banks
~~~~~~~~~~~~~~

A residual word holds four horizontally adjacent values of one row. Word *w*
of row *y* holds samples 4\ *w* to 4\ *w* + 3, the leftmost in bits 15:0. The
same word holds first a 16-bit intermediate value and later a 12-bit residual
value.

============  ======  ========  ==========================  =====================
Plane         Rows y  Words w   Bank                        Address
============  ======  ========  ==========================  =====================
luma          0-63    0-15      ``y0`` + ((y + w) mod 4)    {y[5:0], w[3:2]}
Cb            0-31    0-7       ``cb``                      {y[4:0], w[2:0]}
Cr            0-31    0-7       ``cr``                      {y[4:0], w[2:0]}
============  ======  ========  ==========================  =====================

In the unit's plane, row *t* and word *u* of a TU at (x4, y4) in 4-sample
units lie in row 4 × y4 + *t* and word x4 + *u*. A chroma TU with y_half set
starts at row 4 × y4 + 2, and one with x_half set at lane 2 of word x4. The
luma interleave puts four consecutive words of a row, and four consecutive
rows of one word column, into four different banks. The two rows *o* and
*N* − 1 − *o* that a DCT-II chunk of the column pass writes differ by an odd
number of rows, so they never share a bank. Each bank holds 256 × 4 = 1,024
values, so the four luma banks hold 64 × 64 samples and each chroma bank
32 × 32.

Coefficient buffer
~~~~~~~~~~~~~~~~~~

Slot *s* holds the coded region of one TU, at most 32 × 32 coefficients after
zero-out. Coefficient word (*s*, *j*, *w*) holds columns 4\ *w* to 4\ *w* + 3 of
coefficient row *j* (0 to 31) and sits in SRAM (*w* + 2\ *s*) mod 4 at address
{*s*, *j*\ [4:0], *w*\ [2]}. Three consecutive words of a row always lie in
three different SRAMs, so the column pass reads the up to three words of one
step in one cycle. The four read ports give 16 values a cycle against the 12
that the lanes use. Words 0 and 1 of slot 0 lie in SRAMs 0 and 1 and those of
slot 1 in SRAMs 2 and 3, which is what allows two narrow TUs to share a chunk
(see `Cross-TU packing`_).

A grouped ISP CU and a narrow chroma TU keep this layout, and a beat of a
narrow group shape can touch several words. The dequantizer's write port
therefore carries a lane mask, ``cw_mask[3:0]``, one bit for each 16-bit
lane, and the two-port wrapper drives the macro's write mask from it, all 16
bits of a lane alike. One write is one word. A beat that
touches several words becomes several writes, issued one a cycle while the
intake is held back, and no beat is ever dropped: four single-lane writes for
a 1x16 beat, two writes of two lanes for a 2x8 or 2x2 beat, and one word for
every other beat. Every write of a release 1.1 stream has the mask 4'b1111.

A level that no beat wrote must read as zero, or an uncoded sub-partition
would transform the levels that the slot's previous TU left there. The buffer
therefore zeroes, on the read data, the lanes and rows of every sub-partition
whose sub_coded bit is clear. Inside a coded sub-partition every group of the
coded region is written, and the column pass takes nothing outside the
region, as in release 1.1. The lanes beyond the width of a 2-wide chroma TU
may hold anything, because the passes never store them.

Descriptor
~~~~~~~~~~

The queue entry has 28 bits. The coefficient buffer adds the unit bit (which
toggles after each marker) and the slot bit (which toggles after each TU) to
form the 30-bit descriptor of release 1.1. Release 2.0 appends 8 bits as
desc[37:30], which the coefficient buffer holds in flops for each slot, so
that the 64x28 queue SRAM stays as it is. Markers carry zeros there. The
column pass forwards all 38 bits to the row pass.

======================  ====  ==========================================================
Field                   Bits  Meaning
======================  ====  ==========================================================
isp                     2     0 TU, 1 grouped ISP CU split horizontally, 2 vertically
sub_coded               4     coded sub-partitions of a grouped ISP CU
y_half, x_half          1, 1  chroma TU at y or x of 4 × y4 + 2 or 4 × x4 + 2
unit                    1     pipeline unit (added by the coefficient buffer)
slot                    1     coefficient slot (added by the coefficient buffer)
comp                    2     0 luma, 1 Cb, 2 Cr, 3 unit-end marker
x4, y4                  4, 4  TU position in its plane of the unit, in 4-sample units
log2w, log2h            3, 3  2 to 6 in luma (the CU's size for a grouped CU), 1 to 5
                              in chroma
tr_hor, tr_ver          2, 2  0 DCT-II, 1 DST-VII, 2 DCT-VIII, 3 transform skip
joint                   2     joint Cb-Cr mode, 0 when not used
rc, rr                  3, 3  coded region of 4 × (rc + 1) columns and 4 × (rr + 1) rows
======================  ====  ==========================================================

The fields are packed in the order of the table, most significant first, so
the fields of release 1.1 keep bits 29:0. A descriptor enters the queue only
when its coefficients fill a slot, so the queue holds at most two TUs and the
markers between them, and it never fills.

Transform passes
----------------

Each pass has ``LANES`` = 12 multiply-accumulate lanes of 16 × 8 bits. The
matrix entries are 8-bit signed values, which each lane computes from a small
magnitude table and an index, because a full 64-point table in every lane
would be far too large. An accumulator must have at least 28 bits, because 32
products of a 16-bit value and an entry of magnitude 90 or less stay below
2\ :sup:`27` (32 × 32,768 × 90 = 94,371,840).

The column pass transforms each column of the TU with the vertical transform.
Its result is rounded, shifted right by 7 and clipped to 16 bits. The row
pass transforms each row with the horizontal transform. Its result is rounded,
shifted right by 20 − bit depth (12 at bit depth 8, 10 at bit depth 10) and
clipped to 12 bits. The 12-bit clip loses nothing, because reconstruction at
bit depths up to 11 clips the sum of prediction and residual to the sample
range.

Items and chunks
~~~~~~~~~~~~~~~~

A pass divides its work into items. An item of DST-VII or DCT-VIII is one
output value, summed over the line's *nIn* coded inputs. DCT-II uses a
one-level even-odd split. An item is one pair (*E*, *O*), where *E* sums the
even inputs and *O* the odd ones, and it gives the two outputs
*E* + *O* at index *o* and *E* − *O* at index *N* − 1 − *o*. Every item
therefore takes exactly *nIn* steps, whatever the transform, and the twelve
lanes can step together on one input index. A chunk is twelve consecutive
items of the pass's item list, and chunks follow each other without a bubble.

The column pass of a TU of height *N* = *H* has lines x = 0 to *L* − 1, where
*L* is the coded width 4 × (rc + 1) rounded up to a power of two. Columns
beyond the coded width read as zero. A 2-wide chroma TU with DCT-II columns
has *L* = 2, and each group of four lanes takes two consecutive output
indices of its two columns, lanes 0 and 1 the first and lanes 2 and 3 the
next, so that none of its lanes idles. It has *nIn* = 4 × (rr + 1) inputs. Its
item order is output index major and column fastest. Every chunk then starts at
a column that is a multiple of 4 and reads at most three words of one
coefficient row in a step. Its result words are whole, but for those of a
2-wide chroma TU, which go out as partial writes (see `Narrow lines`_).

The row pass takes the TU's rows in the order in which the column pass
completes them (rows 0, *H* − 1, 1, *H* − 2 and so on for a vertical DCT-II,
rows 0, 1, 2 and so on otherwise). A row has *nIn* = 4 × (rc + 1) inputs. Its
item order is row major and output index fastest, so four consecutive outputs
form one residual word. The row window has six slots of 16 values, and the
pass loads rows from the banks ahead of their use. A row takes one slot, or
two with 32 inputs. A chunk of wide rows needs at most four slots, which
leaves two for the rows that come next, and a chunk of 4-wide DCT-II rows
takes all six.
Each pass keeps the results of one chunk ahead of its bank write port, and a
chunk's last step waits until the previous chunk's words have left. That
costs nothing at 16 inputs or more; TUs with 4 or 8 inputs still run at more
than 1.8 samples a cycle.

``LANES`` must be a multiple of 4, so that every chunk boundary falls on a
boundary of a 4-value word in both passes. With 13 or 14 lanes a word would be
split between two chunks and would have to be merged before its bank write.
The specification accepts 12 to 14 lanes, so 12 is the only value used.

Narrow lines
~~~~~~~~~~~~

The passes gain two transform kinds, the 2-point DCT-II and the line of one
sample, which has no transform. Each lane already carries its own transform
and size. The table gives what each pass must produce for each shape, with
the arithmetic of `Arithmetic of narrow TUs`_.

.. list-table:: Pass results by shape
   :header-rows: 1
   :widths: 14 26 34 26

   * - Lines
     - TUs
     - Column pass
     - Row pass
   * - 1 wide
     - 4xN ISP CUs of 1xN sub-partitions
     - transforms each column and writes the final residual, rounded once by
       21 − bitDepth and clipped to 12 bits, as it writes a transform-skip TU
     - no work for the TU, which keeps its place in the TU order
   * - 1 tall
     - Nx4 ISP CUs of Nx1 sub-partitions
     - writes the levels unchanged as the intermediate
     - transforms each row, rounded once by 21 − bitDepth
   * - 2 wide
     - 2xN chroma TUs, 4x8 and 8xN ISP CUs of 2x8 and 2xN sub-partitions
     - transforms each column, applies the 2-point row transform to each lane
       pair of its result (lanes 0 and 1, lanes 2 and 3, holding columns 2k
       and 2k + 1 of one row), rounds by 20 − bitDepth, clips to 12 bits and
       writes the final residual
     - no work for the TU, which keeps its place in the TU order
   * - 2 tall
     - Nx2 chroma TUs, 8x4 and Nx8 ISP CUs of 8x2 and Nx2 sub-partitions
     - 2-point columns inside each pair of rows
     - transforms each row as for any TU
   * - 4 wide at an x of 2 mod 4
     - chroma TUs
     - writes each 4-value result word as two partial writes, lanes 2 and 3 of
       word w and lanes 0 and 1 of word w + 1
     - reads both words of each intermediate row and takes the TU's 4 values
       from them

Computing the 2-point rows of 2-wide lines in the column pass keeps the row
pass away from partial words, and a 2-wide chroma TU then costs one partial
write a row, which keeps chroma-only streams of narrow TUs above 0.70 samples
a cycle (see `Bank arbitration`_). The joint Cb-Cr write and a transform-skip
copy use the same lane masks.

The 2-point row of a 2-wide line is computed in the column pass's output
stage, which rounds and clips every result on its way to the write register,
so it costs no cycle: 64 × (*a* + *b*) rounded by 20 − bitDepth is
*a* + *b* rounded by 14 − bitDepth, and the same holds for *a* − *b*. A line
of one sample is finished there too. Its lane shifts without a rounding
offset, by 7 at bit depth 10 and 9 at bit depth 8 in the column pass and by
20 − bitDepth in the row pass, and the output stage shifts by the rest with
the offset. That is exactly the one rounding by 21 − bitDepth, and the
lane's clips still saturate where the one rounding would.

An Nx4 CU of Nx1 sub-partitions takes the copy path of transform skip in the
column pass, which moves one word of four levels a step into the banks as
the intermediate. The 2-point columns of 2-tall lines are items of two steps
inside each pair of rows 2\ *k* and 2\ *k* + 1, for grouped CUs and Nx2
chroma TUs alike. Rows reach the row pass in butterfly order only after a
vertical DCT-II of at least 4 points.

A 4-wide chroma TU at an x of 2 mod 4 rotates each result word by two lanes
and writes it as lanes 2 and 3 of word *w* (``wr_mask`` 4'b1100) and lanes 0
and 1 of word *w* + 1 (4'b0011), and the row event follows the second
write. A 2-wide chroma TU writes each result word as two partial writes,
lanes 0 and 1 to the row of the first output index and lanes 2 and 3 to the
row of the next, each with the mask 4'b0011 at an x of 0 mod 4 and 4'b1100 at
an x of 2 mod 4, and each write is followed by its own row event. The row
pass reads both words of each row of such a TU and puts its four values in
the first two halves of one window slot. A y of 2 mod 4 moves only the rows.

The column pass has a second result stage. A chunk that holds a TU with
partial writes moves into it when it lands, so that the next chunk does not
wait while the banks merge. Chunks of whole words never use it, so release
1.1 streams keep their timing. Without the stage, a stream of 4x8 inter CUs
with chroma alone coded ran at 0.571 samples a cycle. The row pass has no
second stage (see `Narrow configurations`_).

Cross-TU packing
~~~~~~~~~~~~~~~~

The last chunk of a TU is filled with the first items of the next TU of the
same pass when that TU's inputs are ready at the moment the chunk starts. Each
lane carries its own transform and size, so neighbouring TUs may differ in
both. A mixed chunk lasts as many steps as the longer of the two input lists,
and the lanes of the shorter one take zero inputs in the extra steps. In the
column pass both TUs must have *L* of at most 8, so that their words lie in
different SRAMs. A transform-skip TU packs only with another transform-skip
TU.

Packing never waits. When the next TU is not ready, for example because a
configuration packet stands between the two and waits for the first one to
finish, the spare lanes of the last chunk idle. The setup of each TU overlaps
the previous TU, and the overhead between TUs is at most 4 cycles.

Cost of a TU
~~~~~~~~~~~~

For a TU of width *W*, height *H*, coded width *cw* and coded height *ch*:

=========  ===================================  =================================
Pass       DST-VII, DCT-VIII items              DCT-II items
=========  ===================================  =================================
column     *H* × *L*, each over *ch* steps      *H*/2 × *L*, each over *ch* steps
row        *H* × *W*, each over *cw* steps      *H* × *W*/2, each over *cw* steps
=========  ===================================  =================================

A pass costs items × *nIn* multiply-accumulates. A 64x64 DCT-II TU with
32x32 coded coefficients costs 1,024 × 32 = 32,768 in the column pass and
2,048 × 32 = 65,536 in the row pass. Without the even-odd split the row pass
alone would need 131,072, or 10,923 cycles at 12 lanes and 0.375 samples a
cycle.

Narrow TUs follow the same rules. A 2-point line is one item of 2 steps, so a
2-tall TU has 1 × *L* column items, and a grouped CU of Nx2 sub-partitions
has one for each column of each sub-partition. A side of 1 has no items. A
grouped CU counts as one TU of the CU's size with the sub-partitions' lines:
a 4x16 CU of 1x16 sub-partitions has 16 × 4 = 64 DST-VII column items of 16
steps, 1,024 multiply-accumulates, and no row items. For a 2-wide chroma TU
with DCT-II columns *L* is 2, and its 2-point rows add no items to this
count. A 2x32 chroma TU therefore has 16 × 2 = 32 column items of 32 steps,
85.3 cycles at 12 lanes.

Invariants of a legal stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The conditions below hold for every stream that keeps to the rules of the
Melfi-IQT interface document. Parts of the design rely on them, so some of its
logic changes nothing that the ports show. A stream that breaks them, for
example with coefficient beats outside a TU, is outside the scope of the
design. `Invariants in release 2.0`_ restates each of them for the shapes
that release 2.0 adds.

The 64-entry descriptor queue never holds more than two TU descriptors and two
unit markers. A TU's descriptor is pushed only after its coefficients fill one
of the two coefficient slots. The slot becomes free only after the column pass
has taken the descriptor and read the slot for the last time, and the
dequantizer holds the next header until its slot is free. A marker belongs to
a unit that has been claimed and is not yet full, and the first beat of a
third unit waits at the intake. The depth of 64 is that of the macro, and you
should not read it as run-ahead, because the coefficients of at most two TUs
ever wait for the column pass. The queue therefore never refuses a push.

The dequantizer lets at most two pushes (the last coefficient beat of a TU, or
a unit end) be on their way to the queue, because its push buffer has two
entries. Since the queue never refuses a push, the buffer never fills. When
three pushes meet within the dequantizer's pipeline, the limit holds the third
beat back for a few cycles, which only ``coef_ready`` shows.

The row pass finds its window slots from a pointer that advances, modulo six,
by the slots that each chunk passes. A TU passes one slot for each row, two
for each row with more than 16 inputs, and none under transform skip. Every
TU has an even number of rows, and a 4-wide DCT-II TU takes its rows two at a
time. Whenever a 4-wide DCT-II TU is at the head of the row pass, the pointer
is therefore 0, 2 or 4, and the second row of the chunk's first pair lies in
the next slot without wrapping.

The first four lanes of a row-pass chunk (group 0) always work on the TU at
the head. A chunk starts at the head TU's cursor, which always lies inside
that TU, because every legal TU has at least two groups in the row pass.
Group 0 falls into the TU behind only while a unit-end marker is at the head,
and no chunk is formed then.

Each matrix lookup holds the transform and size of the items that it steps
through. Its inputs change only on an edge that issues a step, and the next
edge always loads them, so the held copy equals the inputs at every step. A
reset that falls on such an edge leaves the held copy behind until the first
step after the reset. That step starts a chunk and loads the copy before any
lane accumulates. This holds for any stream.

Invariants in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Each invariant above is restated here for grouped ISP CUs, chroma TUs with a
side of 2 and chroma TUs at an offset of 2. Four of them are also asserted in
the RTL, and every bench run and unit test checks the assertions (see the
Melfi-IQT verification document).

*Descriptor queue and push buffer.* A grouped ISP CU is one TU, with one
descriptor in one slot, pushed once after its last beat. A narrow chroma TU
is a TU like any other. The queue therefore still holds at most two TU
descriptors and two markers, at most two pushes are on their way to it, and
it never refuses a push.

*Even rows and the window pointer.* Every TU that the row pass works on has
2 to 64 rows, a power of two: luma TUs and grouped CUs at least 4, chroma TUs
at least 2. Every such TU passes the same number of window slots for each
row, so it advances the pointer by an even number. A row of a 4-wide chroma
TU at an x of 2 mod 4 comes from two bank words but fills one slot like any
other 4-wide row. The TUs whose lines end in the column pass (1 or 2 wide)
pass no slots, as under transform skip. Whenever a 4-wide DCT-II TU is at the
head of the row pass, 4x2 chroma TUs and 4-wide TUs at an x of 2 mod 4
included, the pointer is therefore 0, 2 or 4, and the second row of the
chunk's first pair lies in the next slot without wrapping. The row pass
asserts that such a TU never finds the pointer odd. The column pass's row
pairs need an even height of at least 2, which every TU has.

*Group 0 on the head TU.* The argument of release 1.1 needs at least two
row-pass groups in every TU that the row pass works on. Every new shape has
them but one. A 4x2 chroma TU, from an 8x4 inter CU, has 2 rows of 2 DCT-II
items, 4 items in a single group, and its 2-point columns are 4 items in the
column pass too. The design does not rely on the second group. A chunk can
retire both TU contexts, the head and the one behind it, so after every
chunk the cursor lies inside the new head TU or is 0 at its start, and a
one-group TU at the head costs only the spare lanes of its chunk. Both passes
assert that the cursor is below the head TU's group count whenever a chunk is
formed.

*Chunk boundaries on words.* ``LANES`` stays 12, a multiple of 4. In the
column pass every group of 4 lanes holds columns 4\ *w* to 4\ *w* + 3 of one
output row, or columns 0 and 1 of two output rows of a 2-wide chroma TU, and
a chunk starts at a group boundary, so every grouped CU starts its chunks at
a column that is a multiple of 4 and a 2-wide chroma TU at an even output
index. The lane pairs that a 2-point row combines (lanes 0 and 1,
lanes 2 and 3) never cross a group, so they are always the columns 2\ *k*
and 2\ *k* + 1 of one row of one 2-wide TU or sub-partition. A 2-point column keeps
both of its outputs (rows 2\ *k* and 2\ *k* + 1) in one lane, so a group of
a 2-tall TU produces a whole word of each of the two rows. The split of a
word at an x of 2 mod 4 is made after the word is formed. A chunk of 2-point
columns with at most two words a row ends at its row pair, because two lane
groups would otherwise read different rows of one coefficient SRAM in one
step. The column pass asserts that no step reads two words of one
coefficient SRAM. The row pass keeps its item order, in which four
consecutive outputs form one word, for every row of 4 or more samples.

*Cross-TU packing.* The rules of release 1.1 hold, with the new kinds carried
by each group or TU. In the column pass the TUs that take the copy path
(transform skip and CUs of 1-tall lines) pack only with each other, and any
other TU, 1-wide and 2-wide lines included, packs with the next one when both
have *L* of at most 8. A packed TU of 2-point columns reads at most two
groups of one row pair. A chunk that holds a TU with partial writes uses the
second result stage, whatever it is packed with. In the row pass the TUs
whose lines end in the column pass do no work and pack with nothing.
Packing still never waits: a chunk takes the next TU's items only when they
are ready as the chunk starts. A grouped CU is one TU, so it pays one TU's
overhead, not four.

*Partial writes.* Only chroma TUs 2 wide, or 4 wide at an x of 2 mod 4, make
a mask other than 4'b1111, so only the chroma banks see one. The passes'
output stages and the luma banks assert this, and each chroma bank asserts
that no access reaches it between the read and the write of a
read-modify-write.

*Matrix lookup.* The argument holds for any stream and is unchanged.

Throughput
----------

A pass takes these cycles for one TU in a stream of TUs of its own kind:

- column pass: ceil(items / 12) × *nIn*, or items × *nIn* / 12 when packed,
- row pass: items × *nIn* / 12, since in a steady stream the next TU's rows
  are ready when the last chunk of a TU starts.

The passes overlap, so a TU's rate is its samples over the larger of the two.
Every TU shape must sustain 0.70 samples a cycle in a stream of its own kind,
also when neighbouring TUs of that shape differ in transform or in coded size.
You can work out any TU that the table leaves out from `Cost of a TU`_ and
these two formulas.

.. list-table:: Throughput at 12 lanes
   :header-rows: 1
   :widths: 22 10 16 12 16 12 12

   * - TU
     - Coded
     - Column items × nIn
     - Column cycles
     - Row items × nIn
     - Row cycles
     - Samples a cycle
   * - 32x32 DST-VII
     - 16x16
     - 512 × 16
     - 688
     - 1,024 × 16
     - 1,365.3
     - 0.75
   * - 16x16 DST-VII
     - 16x16
     - 256 × 16
     - 352
     - 256 × 16
     - 341.3
     - 0.73
   * - 16x4 DST-VII
     - all
     - 64 × 4
     - 24
     - 64 × 16
     - 85.3
     - 0.75
   * - 4x16 DST-VII
     - all
     - 64 × 16
     - 85.3 (packed)
     - 64 × 4
     - 21.3
     - 0.75
   * - 32x64 DCT-II
     - 32x32
     - 1,024 × 32
     - 2,752
     - 1,024 × 32
     - 2,730.7
     - 0.74
   * - 64x64 DCT-II
     - 32x32
     - 1,024 × 32
     - 2,752
     - 2,048 × 32
     - 5,461.3
     - 0.75
   * - 32x32 DCT-II chroma
     - 32x32
     - 512 × 32
     - 1,376
     - 512 × 32
     - 1,365.3
     - 0.74

TU sizes are width × height. The lowest row, 16x16 DST-VII, gives
256 / 352 = 0.727. If every TU also paid the full 4 cycles of overhead, the
lowest rows would be 16x4 and 4x16 at 64 / 89.3 = 0.716, still above 0.70.
The intake and the dequantizer take one beat of four coefficients a cycle,
which is never the limit. A 16x16 TU, for example, needs 65 beats against
352 cycles of column pass.

The table's coded widths are powers of two. For other coded widths the figure
is lower than the coded region alone would give, because the column pass pads
its columns to a power of two. A 16x16 DST-VII TU with a coded region 12
columns wide and 16 rows tall, for example, costs 352 column-pass cycles as if
16 columns were coded, and runs at 256 / 352 = 0.73 instead of the 1.00 that
its 256-cycle row pass would allow.

Narrow configurations
~~~~~~~~~~~~~~~~~~~~~

Every narrow configuration with every component coded must also sustain
0.70 samples a cycle in a stream of its own kind, at every height that it
occurs. A stream that codes chroma alone can fall below 0.70, since its units
hold a third of the samples of a full unit, but each of its units must fill
within 8,727 cycles, the time in which 0.704 samples a cycle fill a 64x64 unit
of 6,144 samples. The workload figure, the lowest segment, may fall to that
of a narrow segment but not below 0.70.

The table below gives a computed and a measured figure for each
configuration. Each computed row is one CU, or one 16x16 region for the
ternary splits, in a stream of its own kind at 12 lanes. The rules are those
of `Cost of a TU`_ and `Narrow lines`_, with these choices:

- Every coefficient is coded. ISP CUs code no chroma. Inter luma uses DCT-II,
  SBT luma DST-VII or DCT-VIII, and chroma DCT-II. The ternary splits are
  those of a 16x16 region into 4, 8 and 4 samples. The SBT rows code the left
  half of an 8x8 CU and the left quarter of a 16x16 CU.
- Column cycles are items × *nIn* / 12 where the TU and the next one both
  have *L* of at most 8, so that they pack, and ceil(items / 12) × *nIn*
  otherwise. Row cycles are items × *nIn* / 12. The 2-point row stage of
  2-wide lines costs no cycle, and the copy of 1-tall lines, one word a
  step, is not counted.
- Intake cycles count one for each header and one for each coefficient-buffer
  write, at one a cycle.
- Bank cycles count the busier chroma bank of the filling unit: one for each
  whole-word access and two for each read-modify-write. A 2-wide chroma row
  takes one read-modify-write. A row of a 4-wide TU at an x of 2 mod 4 takes
  two for its intermediate, two reads and two for its residual, 10 cycles.
  Luma banks are interleaved and are not the limit.
- Coded samples are those that the workload figure counts (see `Workload
  figure`_). Samples a cycle is the coded samples over the largest of the
  column, row, intake and bank cycles. The next column adds the worst
  overhead of 4 cycles for each TU to the passes.
- The unit bound is the coded samples of a whole 64x64 unit over 1,536
  cycles. A unit's answer is 6,144 samples at four a beat, coded or not, so
  no segment's figure can exceed it.

.. list-table:: Narrow configurations at 12 lanes, computed and measured
   :header-rows: 1
   :widths: 22 8 8 8 8 8 9 10 9 10

   * - Configuration
     - Coded samples
     - Column cycles
     - Row cycles
     - Intake cycles
     - Bank cycles
     - Samples a cycle
     - With 4 cycles a TU
     - Unit bound
     - Measured
   * - ISP vertical 4x16, 1x16
     - 64
     - 85.3
     - none
     - 65
     - none
     - 0.75
     - 0.72
     - 2.67
     - 0.727
   * - ISP vertical 4x32, 1x32
     - 128
     - 170.7
     - none
     - 129
     - none
     - 0.75
     - 0.73
     - 2.67
     - 0.727
   * - ISP vertical 4x64, 1x64
     - 256
     - 341.3
     - none
     - 129
     - none
     - 0.75
     - 0.74
     - 2.67
     - 0.750
   * - ISP vertical 4x8, 2x8
     - 32
     - 21.3
     - none
     - 17
     - none
     - 1.50
     - 1.26
     - 2.67
     - 1.000
   * - ISP vertical 8x8, 2x8
     - 64
     - 42.7
     - none
     - 33
     - none
     - 1.50
     - 1.37
     - 2.67
     - 1.067
   * - ISP vertical 8x16, 2x16
     - 128
     - 170.7
     - none
     - 65
     - none
     - 0.75
     - 0.73
     - 2.67
     - 0.749
   * - ISP vertical 8x32, 2x32
     - 256
     - 341.3
     - none
     - 129
     - none
     - 0.75
     - 0.74
     - 2.67
     - 0.750
   * - ISP vertical 8x64, 2x64
     - 512
     - 682.7
     - none
     - 129
     - none
     - 0.75
     - 0.75
     - 2.67
     - 0.750
   * - ISP horizontal 16x4, 16x1
     - 64
     - copy
     - 85.3
     - 17
     - none
     - 0.75
     - 0.72
     - 2.67
     - 0.747
   * - ISP horizontal 32x4, 32x1
     - 128
     - copy
     - 170.7
     - 33
     - none
     - 0.75
     - 0.73
     - 2.67
     - 0.747
   * - ISP horizontal 64x4, 64x1
     - 256
     - copy
     - 341.3
     - 33
     - none
     - 0.75
     - 0.74
     - 2.67
     - 0.747
   * - ISP horizontal 8x4, 8x2
     - 32
     - 2.7
     - 21.3
     - 9
     - none
     - 1.50
     - 1.26
     - 2.67
     - 1.195
   * - ISP horizontal 8x8, 8x2
     - 64
     - 5.3
     - 42.7
     - 17
     - none
     - 1.50
     - 1.37
     - 2.67
     - 1.195
   * - ISP horizontal 16x8, 16x2
     - 128
     - 12
     - 170.7
     - 33
     - none
     - 0.75
     - 0.73
     - 2.67
     - 0.747
   * - ISP horizontal 32x8, 32x2
     - 256
     - 22
     - 341.3
     - 65
     - none
     - 0.75
     - 0.74
     - 2.67
     - 0.747
   * - ISP horizontal 64x8, 64x2
     - 512
     - 22
     - 682.7
     - 65
     - none
     - 0.75
     - 0.75
     - 2.67
     - 0.747
   * - inter 4x8, all coded
     - 48
     - 13.3
     - 5.3
     - 19
     - 8
     - 2.53
     - 1.89
     - 4.00
     - 1.028
   * - inter 4x8, chroma alone
     - 16
     - 2.7
     - none
     - 10
     - 8
     - 1.60
     - 1.50
     - 1.33
     - 0.761
   * - inter 8x4, all coded
     - 48
     - 6.7
     - 13.3
     - 19
     - 6
     - 2.53
     - 1.89
     - 4.00
     - 1.073
   * - inter 8x4, chroma alone
     - 16
     - 1.3
     - 2.7
     - 10
     - 6
     - 1.60
     - 1.50
     - 1.33
     - 0.798
   * - inter 4x16, all coded
     - 96
     - 53.3
     - 10.7
     - 35
     - 16
     - 1.80
     - 1.47
     - 4.00
     - 1.116
   * - inter 4x32, all coded
     - 192
     - 213.3
     - 21.3
     - 67
     - 32
     - 0.90
     - 0.85
     - 4.00
     - 0.719
   * - inter 4x64, all coded
     - 384
     - 512.0
     - 42.7
     - 99
     - 64
     - 0.75
     - 0.73
     - 4.00
     - 0.750
   * - ternary vertical 16x16, all coded
     - 384
     - 213.3
     - 74.7
     - 121
     - 112
     - 1.80
     - 1.54
     - 4.00
     - 1.236 (alternating)
   * - ternary vertical 16x16, chroma alone
     - 128
     - 42.7
     - 10.7
     - 54
     - 112
     - 1.14
     - 1.14
     - 1.33
     - 0.717
   * - ternary vertical 16x32, all coded
     - 768
     - 853.3
     - 149.3
     - 233
     - 224
     - 0.90
     - 0.86
     - 4.00
     - 0.752
   * - ternary vertical 16x64, all coded
     - 1,536
     - 2,048.0
     - 298.7
     - 329
     - 448
     - 0.75
     - 0.74
     - 4.00
     - 0.722
   * - ternary horizontal 16x16, all coded
     - 384
     - 88.7
     - 213.3
     - 105
     - 48
     - 1.80
     - 1.54
     - 4.00
     - 1.236 (alternating)
   * - ternary horizontal 16x16, chroma alone
     - 128
     - 16
     - 42.7
     - 38
     - 48
     - 2.67
     - 1.92
     - 1.33
     - 1.227
   * - SBT 8x8, half, all coded
     - 64
     - 24.0
     - 10.7
     - 19
     - 8
     - 2.67
     - 1.78
     - 2.67
     - 1.270
   * - SBT 8x8, half, chroma alone
     - 32
     - 2.7
     - none
     - 10
     - 8
     - 3.20
     - 3.00
     - 1.33
     - 1.333
   * - SBT 16x16, quarter, all coded
     - 128
     - 96.0
     - 21.3
     - 35
     - 16
     - 1.33
     - 1.19
     - 1.33
     - not run
   * - SBT 16x16, quarter, chroma alone
     - 64
     - 10.7
     - none
     - 18
     - 16
     - 3.56
     - 3.43
     - 0.67
     - not run

The measured column comes from the workload run, and for chroma alone from
the chroma-alone set (``make throughput-chroma``), on release 3.1's RTL, to
three decimals. Its figures depend on how the segments are built:

- Every TU or grouped CU codes the whole region that zero-out keeps, with
  every level nonzero and of magnitude 1 to 8, and draws its qP uniformly
  from 36 to 42. The bit depth is 10 and scaling lists are off.
- The TUs of a unit come in parse order. Each 32x32 quadrant of luma sends
  its luma TUs in z-order, then the chroma TUs that start inside it in
  z-order of their 4x4 chroma blocks, Cb before Cr in each block. Each TU
  sends its groups in reverse diagonal scan.
- Reconstruction requests each luma TU or ISP CU as a rectangle of its own,
  an 8-wide vertical ISP CU as two 4-wide rectangles, and the uncoded half of
  an SBT CU as a rectangle of its own. The chroma of each 8x8 luma area (two
  inter CUs or one SBT CU) is one 4x4 rectangle in each plane, and that of
  each ternary region one 8x8 rectangle, as release 2.0 requests them. The
  requests follow z-order, all luma first, then Cb and Cr of each chroma
  rectangle. The ISP segments code no chroma and request each chroma plane
  as one 32x32 rectangle. A chroma-alone segment still requests every luma
  rectangle and gets zeros for it.
- The segments of 4-wide inter CUs 16 to 64 tall and of vertical ternary
  splits of 16x32 and 16x64 regions send each CU whole, luma, Cb and Cr, CU
  by CU in z-order. The chroma of each 8-wide region of two such CUs is one
  4-wide rectangle in each plane, and that of each ternary region one 8-wide
  rectangle.
- The SBT segment alternates vertical and horizontal halves from CU to CU,
  and the side of the coded half every two CUs.

The workload's ternary 16x16 segment alternates vertical and horizontal
regions, so its figure stands in both rows with every component coded. The
chroma-alone set measures the two kinds of region apart. The lowest segment
of the workload is that of the 4x32 inter CUs at 0.719101, which is the run's
figure. Their 2x16 chroma TUs take 21.3 column-pass cycles each, but a chunk
of such a TU holds three groups of two rows, twelve partial writes, and the
pass's write port takes one every two cycles, so the chunk's 16 steps wait
for 24 cycles of writes. The 4x16 and 4x32 ISP CUs give 0.727273 and the
segments of release 1.1 0.727 to 0.898 on the same run.

Streams that code chroma alone are held to the unit time of 8,727 cycles.
The chroma-alone set measures them, with the cycles a unit taken over the
same fill periods as the workload figure:

=========================================  ================  =============
Stream, chroma alone                       Samples a cycle   Cycles a unit
=========================================  ================  =============
ternary vertical 16x16                     0.717             2,855
ternary vertical 16x32                     0.599             3,421
ternary vertical 16x64                     0.606             3,381
ternary horizontal 16x16                   1.227             1,669
ternary 16x16, alternating                 0.928             2,206
inter 4x8                                  0.761             2,692
inter 4x16                                 1.063             1,927
inter 4x32                                 0.835             2,453
inter 4x64                                 0.750             2,731
inter 8x4                                  0.798             2,565
SBT 8x8                                    1.333             1,536
=========================================  ================  =============

The vertical ternary splits of 16x32 and 16x64 regions are the slowest,
because the chroma bank limits them: each row of their 4-wide TU at an x of
2 mod 4 takes 10 bank cycles. The slowest unit still fills in 39% of the
unit time.

The hardest pass figures are those of the 4x16 and 16x4 ISP CUs, 64 / 89.3 =
0.72 with the full overhead (Melfi-IQT design review, N6). A grouped CU pays
that overhead once, where four separate 1x16 TUs would pay it four times,
64 / (85.3 + 16) = 0.63. The chroma bank is the limit of the two chroma-only
ternary streams in the computed rows. In the vertical one the 4-wide TU at an
x of 2 mod 4 takes 80 of the region's 112 bank cycles.

The chroma-alone inter segments measure well below their computed rows,
because the computation counts each chroma bank on its own, while both
chroma planes leave the column pass through one write port, which each
partial write holds for two cycles. With an ideal supply of coefficients and
banks, the pass unit test gives 0.886 samples a cycle for a stream of 2x4
chroma TUs. The rest of the gap to the measured 0.761 has not been broken
down.

The figure counts every sample of a requested rectangle that a header
covers, zeros beside the TU included, so it overstates the rate of real
chroma samples wherever a rectangle holds more than its TUs. The workload's
SBT segments use 8x8 CUs. The chroma of such a CU is a 4x4 rectangle in each
plane that holds one 2x4 or 4x2 TU and zeros, so the chroma-alone segment
counts 2,048 samples a unit for 1,024 samples of coded TUs, and its 1.333 is
the unit bound.

A stream of 16x16 SBT CUs with chroma alone coded is bound by retire, by the
definition of the figure. Each CU counts the 4x8 rectangle of each plane that
holds its coded 2x8 TU, 64 samples, or 1,024 samples a unit of 16 CUs. Retire
sends all 6,144 samples of every unit, 1,536 beats, whatever is coded, so the
figure of such a stream cannot exceed 1,024 / 1,536 = 0.67 in any design.
This is a property of the measure, not of the design, and the workload has no
segment of 16x16 SBT CUs.

Known weakness
~~~~~~~~~~~~~~

A stream made only of 4x2 chroma TUs at an x of 2 mod 4 runs at about 0.61
samples a cycle in the pass unit test, with the banks ready except in the
second cycle of each read-modify-write. Each row of such a TU makes two
partial writes in each pass, and the row pass has no second result stage, so
its chunks wait while the banks merge. Such a stream does not occur on its
own. A 4x2 chroma TU at that x belongs to an 8-wide CU at a luma x of 4 mod 8,
and an 8-wide CU lies there only in the middle of a vertical ternary split,
beside two 4-wide CUs whose chroma is 2 wide. The stream of its own kind is
the ternary split, whose vertical chroma-alone stream measures 0.717 and
fills a unit in 2,855 cycles. A second result
stage in the row pass would remove the weakness at a cost of about 440
flops.

Workload figure
~~~~~~~~~~~~~~~

The testbench's workload run streams one segment of at least five whole
pipeline units for each row of the release 1.1 table, and one for each narrow
configuration with every component coded that it measures (25 segments, 34
in all, 170 units, which is as many as the testbench's residual array
holds), with reconstruction requesting every TU or rectangle at once
and taking every beat as soon as it is offered. In a segment
of units 1 to *N*, the figure is the coded samples of units 2 to *N* − 1 over
the cycles from the first residual beat of unit 2 to the first residual beat
of unit *N*. Coded samples are the samples of every requested rectangle that
holds a TU or grouped CU that sent a header, which in a release 1.1 stream
are the samples of the TUs that sent a header. The interval then spans exactly
*N* − 2 fill periods, without the first unit's fill or the last unit's drain.
The run prints ``FIGURE worst_samples_per_cycle X`` with the lowest figure of
all segments, and it gives the switching activity for power analysis.

Retire latency
--------------

The interface lets the first beat of an answer move as late as the fifth
rising edge after its request moves into the skid buffer (Melfi-IQT
interface, Requests and residual). Counted from that edge as edge 0, the
design moves the beat at exactly edge 5 under the interface's conditions.
The cycles that end at edges 1 to 5 hold:

1. the coverage lookup and bank address, into retire's ``rd_`` registers,
2. the bank arbitration, into the SRAM input registers at the banks,
3. the path from those registers to the macro pins, which the macro samples
   at edge 3,
4. the SRAM read, the 12-way select and the wire to the output register,
5. the output register, which drives ``res_`` until the beat moves at edge 5.

The 12-way select uses one-hot selects registered a cycle earlier, so the read
cycle holds an AND-OR tree and the wire. The coverage mask of each beat is
registered with those selects and clears the selects of uncovered lanes, so
the zeros of release 2.0 add nothing to the read cycle. At the slow corner that cycle needs
about 240 ps of SRAM clock-to-output (218 ps from the typical-only view plus
the 10% derate), 80 ps of select and 100 ps of wire, or 420 ps. The cycle
offers 943 − 28 = 915 ps after the setup uncertainty, which leaves about
495 ps for the output flop's setup and the variation. These figures are
estimates, because they rest on a typical-only SRAM view. The wire figure
assumes that every bank pin lies within about 150 µm of the output register
(see `Floorplan`_).

Reset
-----

The block has one clock domain and one reset. ``rst_n`` is active low and
synchronous to ``clk``. It enters ``u_reset`` only, which registers it twice
and distributes the active-high internal reset. While ``rst_n`` is low, and for
two cycles after it is first sampled high, ``coef_ready`` and ``req_ready`` are
low and ``res_valid`` is low. No port therefore accepts or offers a transfer
while the logic behind it is in reset. The internal reset acts from the
edge after the first one that samples the pin low, also after a pulse of one
cycle, so the port handshake flops are reset from the pin and from its first
registered sample, which covers the edges in between. The reset clears every queued beat, TU,
open grouped ISP CU, unit and coverage entry and restores the picture
settings. The scaling-list
SRAM keeps its content. The Melfi-IQT interface document (section Reset) gives
the values seen at the ports.

Floorplan
---------

Outline
~~~~~~~

The outline is an L. Its bounding box is *W* × *H*, with a notch 0.4\ *W* wide
and 0.45\ *H* tall at the north-east corner, where reconstruction sits. The L's
area is therefore (1 − 0.4 × 0.45) × *W* × *H* = 0.82 × *W* × *H*.

The trial outline is *W* = *H* = 202 µm. It follows from about 7,000 µm² of
standard cells after scan insertion and the clock tree (50,000 cells at about
0.14 µm² each), the macro area and a utilization of 52%. The macro area is
13 × 16.72 × 42.0 + 4 × 8.36 × 33.6 + 14.63 × 6.0 = 9,129 + 1,124 + 88 =
10,340 µm² for the thirteen 256x64 macros, the four 128x64 macros and the 64x28
macro. The L must then be (7,000 + 10,340) / 0.52 = 33,346 µm², which gives
*W* = √(33,346 / 0.82) = 201.7 µm. At 202 µm the L is 33,459 µm² and the
utilization is 51.8%. The real outline followed from the first placed area.

The frozen outline is *W* = *H* = 219 µm, a bounding box of 47,961 µm² and an
L of 39,326 µm². The first placements of the full design had about 10,283 µm²
of cells and taps beside the macros, 0.15 µm² a cell rather than 0.14, and
scan flops larger than the flops they replace. (10,283 + 10,340) / 0.52 /
0.82 = 48,366 µm² gives *W* = 219.9 µm. The frozen design fills 52.5% of the
L after placement at 219 µm. The notch is 87.6 µm wide and 98.55 µm tall,
and its inner corner (the elbow) lies at (131.4, 120.45) µm. The clock tree,
hold buffers and routing repair add area after placement, so the final
layout fills more of the L than 52%.

Where the tools take no polygonal die, the die is the bounding box with rows,
placement and every routing layer blocked over the notch, and the abstract
shows the L.

Placement
~~~~~~~~~

The data flows from the west edge to the elbow. The coefficient pins sit at
mid-height of the west edge, with the intake, ``u_desc_ram``, ``u_scale_ram``
and the dequantizer beside them. The four coefficient SRAMs follow eastward,
between the dequantizer and the column pass. Both passes sit in the south
band between the two groups of residual banks, because they work on whichever
unit is filling. Unit 0's six banks sit in the arm below the notch and unit 1's
in the arm beside it to the west. The retire
controller sits at the elbow.

::

      H +------------------------------+ . . . . . . . . . . . . .
        | intake     unit 1 banks      |                         .
        | desc RAM   (six banks)       |  notch (reconstruction) .
        |                         req <|                         .
   0.55H|                              +------- res pins --------+
        | coef >  dequant  coef     column  row    retire        |
        |         scale    buffer   pass    pass   unit 0 banks  |
        |         RAM                              (six banks)   |
      0 +------------------ clk, rst_n, scan --------------------+
        0                             0.6W                       W

.. figure:: images/iqt-floorplan.png
   :width: 420
   :alt: Floorplan of the final layout, cells coloured by unit

   The floorplan as built, drawn from the final DEF of release 2.0.1 by
   ``make picture``. Macros are outlined and named, standard cells are
   coloured by unit, and the notch is hatched. Most of the retire
   controller, with its coverage maps, was placed in the north-west, near
   the dequantizer that sets the maps, and the rest at the elbow.

A fakeram macro has all its signal pins on its left edge in R0, on M4. Banks
face their pins into shared channels of at least 12 µm, which hold the input
flops and the hold buffers. Macro orientations are R0, MY, MX and R180 only.
Each arm takes its six banks as three columns of two. Two columns face a shared
channel, and the third faces a channel on the side of the elbow. With 12 µm
channels the banks need 3 × 16.72 + 2 × 12 = 74.2 µm of width and 2 × 42.0 =
84 µm of height. At 219 µm the arm below the notch is 87.6 µm wide and the
arm beside it 98.55 µm tall, which leaves 13.4 µm and 14.6 µm. In the placed
design the farthest luma bank's read pins lie 123 µm from the elbow, within
the 150 µm that the retire cycle's wire budget allows.

Pins
~~~~

The budgets count from the mean clock arrival at the port registers, where the
neighbours' registers are clocked. Sign-off counts budgets from the mean
arrival of all registers, which the tree puts about 30 ps later, so each
input's latest arrival and each output's earliest required time are moved by
that difference, and no budget is looser than one counted from the mean of
all. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives
5 fF. The reverse signal of each handshake takes its interface's budget.

.. list-table::
   :header-rows: 1
   :widths: 34 30 8 14 14

   * - Ports
     - Edge
     - Pins
     - Budget outside
     - Left inside
   * - ``coef_valid``, ``coef_ready``, ``coef_data``, ``coef_kind``,
       ``coef_pos``, ``coef_last``
     - west, mid-height
     - 77
     - 425 ps
     - 490 ps
   * - ``req_valid``, ``req_ready``, ``req_data``
     - notch west edge, near the elbow
     - 18
     - 470 ps
     - 445 ps
   * - ``res_valid``, ``res_ready``, ``res_data``, ``res_last``
     - notch south edge, near the elbow
     - 51
     - 375 ps
     - 540 ps
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, ``clk`` near 0.45\ *W*
     - 19
     - 50% of the period
     -

The time left inside is 943 ps less the budget and the 28 ps setup
uncertainty. ``scan_en`` is held by case analysis in functional mode. In shift
mode every port has 50% of the 10 ns period outside.

Clocking
--------

One tree from ``clk`` reaches every flop and every SRAM clock pin. There is no
separate macro tree. Its trunk runs north from the clock pin, on M5 to M7 with
double width and spacing. Clock buffers are LVT or SLVT.

=====================================  =======================================
Item                                   Target
=====================================  =======================================
insertion at every flop and SRAM pin   at most 350 ps
skew over all sinks                    at most 80 ps
port registers                         within 30 ps of their common mean
                                       arrival, both modes, both corners
SRAM clock pins                        20 to 30 ps ahead of the flops that
                                       launch into them
mean arrival of the port registers,    within 5 ps of 198.0 ps at SS and of
functional mode                        126.4 ps at FF
=====================================  =======================================

The port registers are every register on a ``coef_``, ``rst_n``, ``req_`` or
``res_`` path, and in shift mode the first and last flop of each chain.
Reconstruction balances its own tree to the notch, so these registers must
stay within that window.

Release 1.1 keeps the clock at the notch where release 1.0 handed it off.
The mean arrival of the port registers in functional mode was 198.0 ps at SS
and 126.4 ps at FF in release 1.0, and it may move by at most 5 ps. If the
tree cannot hold it, the integration notes, the clock report and the timing
models of the release give the new figure, and the README lists the move as a
change to the hand-off.

Gated flops are sinks like any other flop, and every clock figure in this
section counts them. A clock gate is a cell of the tree. It takes its clock
from a branch and drives a leaf buffer for its 16 to 32 flops, since an ICG
drives a leaf net more slowly than a clock buffer, and the tree gives the
free-running flops the same number of stages. That stage puts the flops about
20 ps later than in release 1.0, so the tree is asked for the port registers
32 ps (36 ps from release 2.2, whose smaller cells put the tree later) and the
SRAM clock pins 25 ps ahead of the other flops and builds that as skew. No clock gate sits on the trunk, where it would load every branch below
it. The routed design trims the SRAM leads by delaying launching flops that
are not port registers, and brings the port registers' mean to the notch by
the threshold voltage of the two root buffers, which moves every sink alike.

The early SRAM clock serves hold. About 1,300 SRAM input pins need hold repair
(13 × 74 + 4 × 80 + 36 = 1,318, with the tied write masks left out). The
typical-only view asks for 50 ps of hold, 55 ps with the 10% derate and 63 ps
with the hold uncertainty, against about 28 ps of clock-to-output at the fast
corner. An advance of 20 to 30 ps reduces the shortfall to about one delay cell a
pin. At about 0.07 µm² a buffer, that is 95 µm² or 1.4% of the cell area, and
the shift paths add about 2%, against the limit of 10% for hold buffers. These
figures are estimates. The read paths out of the SRAMs gain the same 20 to
30 ps of setup time, and the advance stays inside the 80 ps skew.

The project's clock report gives the insertion at every sink and, for every
SRAM, its insertion and its skew against the flops that it talks to.
Reconstruction's owner uses it to balance the notch.

Clock gating
~~~~~~~~~~~~

Release 1.0 gated only the SRAM clocks. Its 11,002 flops took every clock
edge and kept their value through a feedback multiplexer. In the sign-off
power figures of its workload run at TT, the flops and the clock tree took
22.35 mW of 73.35 mW, and about 12.8 mW of that went to flop clock pins
whether or not the data changed. Release 1.1 also gates register groups at
the leaves of the tree. In the same figures it must take at most 17.0 mW for
flops and tree and at most 68.0 mW in all.

Every clock gate is an ``iqt_clock_gate`` instance in the RTL, the wrapper of
the kit's ICG cell (``ICGx2_ASAP7_75t_R``), with ``scan_en`` as its test
enable, so that shift mode clocks every flop. Synthesis infers none, and the
netlist has exactly the 380 ICG cells that the RTL instantiates:

- 22 SRAM gates (such as ``u_resbank.u_clock_gate_0_y0``), which pass the
  clock of an SRAM port only in cycles with an access,
- 358 register gates, each named ``u_gate_`` and its group, which clock the
  groups in `Gated register groups`_.

A gate's enable is the condition under which the next value of its registers
is used. For a register that held its value in release 1.0, that is its load
condition. The feedback multiplexer is gone, and the register loads its D
input at every edge that the gate passes. For a pipeline register that loaded
every cycle in release 1.0, the enable is the valid of the stage that feeds
it. A lane's ``total`` and ``difference`` are clocked on ``accumulate`` and
its ``plus`` and ``minus`` on ``finish``, for example, so that the last items
of a TU still load after the pass stops taking new ones. An enable of "pass
busy" would close one cycle too early and lose them.

Every enable includes every cycle in which the synchronous reset of its
registers is asserted, and the reset stays inside the gated register. Among
the gated registers only the retire coded maps have a reset, and their enable
contains the internal reset. Every enable must be known from the fourth clock
edge after ``rst_n`` is first sampled low.

Each gate sits at a leaf. It clocks a group of about 16 to 32 flops that load
together and are placed together, through a leaf buffer of its own, and the
tree gives the free-running flops the same number of stages (Clocking). A
register group that is wider than a leaf gets one gate for each cluster, all
on the same enable. The 1,536 flops of the row window, for example, have 48
gates, one for each 32-bit half of a word of each slot. A few gates clock
fewer than 16 flops. These are the 8-bit address of each residual bank, which
loads on every access while the bank's write data loads only on writes, the
lane step controls of each pass (8 and 7 flops) and one issue cluster of the
column pass (15 flops). Within a lane, the launching and capturing registers
are gated alike, because the lane paths set the clock period.

The bits of a retire coded map load separately. A TU descriptor sets one
entry (in release 2.0 the entries of the TU's area in the coverage map), and
the release of a unit clears that unit's whole map. Each bit therefore keeps
its own term, D = Q or set, under a gate shared by 32 entries, which opens
when an entry of its group is set or the map is cleared. Without that term,
the edge that sets one entry would load 0 into every entry of the group that
an earlier TU had set.

No gate stands in front of a port register or a scan chain end, because a
gate would move these registers away from the common mean arrival that the
port budgets count from. The port registers are every
register on a ``coef_`` path (the intake's skid entries ``entry_data``,
``entry_kind``, ``entry_pos`` and ``entry_last`` with its count and pointer),
on a ``req_`` or ``res_`` path (the request skid registers and the output
register with its valid included), and on ``rst_n``. Scan stitching must start
and end each chain on a free-running flop. The placed-design check
(``flow/check_placed.tcl``) fails in either mode when one of these registers
is clocked through a gate.

The enables of the SRAM gates (the chip, write and queue enables), the valid
bits, the reset copies, the coefficient buffer's read address at the macro
pins, the data and ahead stages of the passes, the dequantizer's output stage
(``cw_*``) and holding registers of fewer than 16 flops also stay on the free
clock. In all, 10,867 of the 12,081 flops of release 2.0 are gated and 1,214
are not.

The gated design is cycle-identical to release 1.0 at the ports. Every locked
testbench run gives the same output beats in the same cycles and the same
cycle count.

Gated register groups
~~~~~~~~~~~~~~~~~~~~~

The table lists every register gate. Where a row covers both passes, its
figures are given for the column pass and the row pass in that order. The
counts are those of the synthesized netlist, where the row pass lacks some
fields that only the column pass uses and the reverse.

The last column gives the share of the clock edges of the testbench's
workload run in which the enable is high. It comes from ``make
gate-activity`` (``scripts/gate_activity.sh``) on the RTL of release 2.0.1
(``e2fe673``), over all 805,021 rising edges of the run, reset included, and
the flops are counted in that RTL's synthesized netlist. Where the gates of a
group differ, such as the gates of the twelve banks, the figure is their
mean. Weighted by flops, a gated flop is clocked on 21.45% of the edges,
where release 1.0 clocked it on every edge.

Against release 1.1 (28.04%, over the 255,762 edges of its workload run),
the lanes are enabled in about 56% of the edges in place of 68% (column
pass) and 84% (row pass), the dequantizer stages in 28.82% in place of
14.10%, and the coverage maps have grown to 1,536 flops. The workload run of
release 2.0 adds the segments of narrow configurations and lasts 805,022
cycles.

.. list-table:: Register clock gates of release 2.0
   :header-rows: 1
   :widths: 13 30 9 7 28 13

   * - Unit
     - Registers
     - Flops
     - Gates
     - Enable
     - Enable high (%)
   * - column pass
     - input buffer, ``g_buffer.g_word[w].g_slice[s]``
     - 256
     - 8
     - ``buffer_load[w]``, set in the cycle after a read of coefficient SRAM
       *w*
     - 25.57
   * - column pass
     - forwarded descriptor, ``forward_desc``
     - 30
     - 1
     - ``accept``
     - 1.79
   * - row pass
     - row window, ``g_slot[s].g_slice[k]``
     - 1,536
     - 48
     - ``write`` and ``write_slot`` = *s* and ``half_write[k]``, from the
       loader's tags of a returning bank word
     - 0.54
   * - row pass
     - loader request, ``rd_*`` and ``request_*``
     - 20
     - 1
     - the loader's ``issue``
     - 13.20
   * - both passes
     - TU contexts, ``desc_fields``, ``info_low``, ``info_high``
     - 130 / 140
     - 6 / 6
     - ``context_load[t]``: ``~kept_valid[0]`` or a drop for context 0,
       ``~kept_valid[1]`` for context 1
     - 57.58 / 9.49
   * - both passes
     - chunk registers, ``chunk_*``, ``consume_count``, ``consume_slots``
     - 135 / 147
     - 5 / 5
     - ``take``
     - 5.64 / 4.14
   * - both passes
     - chunk group fields, ``g_chunk_group[g].group_fields``
     - 75 / 69
     - 3 / 3
     - ``take``
     - 5.64 / 4.14
   * - both passes
     - issue registers, ``issue_*`` (not ``cb_addr``), with the row pass's
       window index and slots
     - 59 / 112
     - 3 / 5
     - ``issue``
     - 56.25 / 56.60
   * - both passes
     - matrix phase, ``phase``, ``increment``, ``lookup_*``
     - 60 / 240
     - 3 / 12
     - ``ahead_step[m]``
     - 56.25 / 56.60
   * - both passes
     - lane input values and matrix entries
     - 288 / 192
     - 9 / 6
     - ``data_valid``
     - 56.25 / 56.60
   * - both passes
     - lane step controls, ``lane_first``, ``lane_swap``, ``lane_last``,
       ``lane_skip``
     - 11 / 10
     - 1 / 1
     - ``data_valid``
     - 56.25 / 56.60
   * - both passes
     - lane ``product``, ``subtract``, ``step_*``
     - 360 / 360
     - 12 / 12
     - ``valid``
     - 56.25 / 56.60
   * - both passes
     - lane ``total``, ``finish_mode``, ``finish_one_d``
     - 360 / 348
     - 12 / 12
     - ``accumulate``
     - 56.25 / 56.60
   * - both passes
     - lane ``difference``
     - 336 / 336
     - 12 / 12
     - ``accumulate``
     - 56.25 / 56.60
   * - both passes
     - lane ``plus``, ``minus``
     - 384 / 312
     - 12 / 12
     - ``finish`` and not ``hold``
     - 5.64 / 4.14
   * - both passes
     - output chunk groups and units, ``group_fields``, ``group_layout``,
       ``units``
     - 114 / 111
     - 4 / 4
     - ``load_current``
     - 5.64 / 4.14
   * - both passes
     - output write place and data, ``wr_*``, ``data_half``, ``joint_half``
     - 145 / 144
     - 5 / 5
     - ``advance``
     - 20.51 / 14.79
   * - dequantizer
     - stages 1 to 6
     - 824
     - 28
     - ``issue`` for stage 1, then ``s1_valid`` to ``s5_valid``
     - 28.82
   * - dequantizer
     - slot parameters, 72 flops a slot
     - 144
     - 6
     - ``slot_load[s]``: ``s1_valid``, a header and ``s1_slot`` = *s*
     - 0.89
   * - dequantizer
     - report registers, ``mark_*`` and ``size_*``
     - 32
     - 1
     - ``push_done``
     - 1.79
   * - coefficient buffer
     - write address and data of each SRAM
     - 300
     - 12
     - ``write_next[r]``, that is ``cw_valid`` and ``write_ram`` = *r*
     - 6.76
   * - coefficient buffer
     - descriptor write data, ``queue_wdata``
     - 28
     - 1
     - ``to_ram``
     - 0.01
   * - coefficient buffer
     - head entries, ``head_first``, ``head_second``
     - 56
     - 2
     - a pop or an arrival into the first entry, an arrival into the
       second entry
     - 3.45 and 0.12
   * - residual banks
     - address, 8 flops a bank
     - 96
     - 12
     - ``address_load[b]``
     - 5.78
   * - residual banks
     - write data of each bank
     - 784
     - 24
     - ``bank_write[b]``, a granted write to bank *b*
     - 2.94
   * - retire
     - coverage maps, ``luma_map``, ``cb_map``, ``cr_map``
     - 1,536
     - 48
     - ``map_clear`` of the group's unit (reset or release) or an entry of
       the group set
     - 0.09 luma, 0.04 chroma
   * - retire
     - output queue, 4 entries of 51 bits
     - 204
     - 8
     - ``stage_c_valid`` and ``queue_write`` = entry
     - 7.87
   * - retire
     - TU record, ``beat_comp``, ``beat_coded``, ``first_w``, ``end_y``,
       ``end_w``
     - 16
     - 1
     - ``start``
     - 1.79
   * - retire
     - beat position and read request, ``beat_y``, ``beat_w``, ``rd_*``,
       ``stage_a_*``
     - 27
     - 1
     - ``issue``
     - 31.48
   * - total
     -
     - 10,867
     - 384
     -
     - 21.45 weighted by flops

Power
-----

The grid has M1 and M2 rails, a sparse M5 and M6 mesh, and M8 and M9 straps,
which carry the block's power pins. M5 straps cross the M4 supply pins of every
SRAM. Signals use M1 to M7 only.

The static drop must stay within 3% of the supply on each rail. The macro
powers of the limits are 2.0 mW for each 256x64 macro, 1.5 mW for each 128x64
and 0.5 mW for the 64x28, or 13 × 2.0 + 4 × 1.5 + 0.5 = 32.5 mW. Sign-off adds
these figures to the SRAM power of the Liberty views, which give 2.85 mW for
each clock pin clocked every cycle, or 62.7 mW for the 22 clock pins. The drop
that sign-off reports is therefore an upper bound on the specification's case,
and the grid is sized for the sum of 95.2 mW of macro power.

No supply via or strap of the grid may lie within the pin access distance of
an SRAM signal pin on M4 or M5, because the router lands an access via on each
such pin and its pad must keep the spacing to a wide shape. The grid stage and
``make check-sram-access`` derive the distance from the technology LEF, as the
sum of three terms rounded up to whole tracks of the layer:

==========================================  ========  ========
Term                                        M4        M5
==========================================  ========  ========
Spacing to a wide shape (width table)       0.072 µm  0.072 µm
Pad of the access via (VIA45) on the layer  0.046 µm  0.046 µm
Enclosure of the V4 cut                     0.011 µm  0.011 µm
Sum                                         0.129 µm  0.129 µm
Distance, in tracks of 0.048 µm             0.144 µm  0.144 µm
==========================================  ========  ========

The grid stage removes every via whose pad lies in such a region, with the
rest of its stack, and cuts strap pieces out of it, and then stops unless each
SRAM keeps vias from its M4 supply pins to the M5 straps on both nets. The
check lists every SRAM signal pin with a supply shape within the distance and
fails on any. Note that the SRAM views place their own M4 supply pins 0.024 µm
from some signal pins. The grid cannot move those, so the router stays
responsible for them, and the final stage stops on any router violation.

Cells and test
--------------

LVT is the base threshold. RVT is used where slack allows and SLVT only where a
path needs it, for at most 28% of the cells.

The design has full scan. Every flop is a scan flop with a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The SDFH flops have only
an inverted output, so every chain inverts at each stage. The flow swaps the
flops after the floorplan and stitches eight chains by location after global
placement. ``scan_out`` is tied low in the RTL until the chains are stitched.
Shift mode runs ``clk`` at 10 ns with ``scan_en`` high, which also opens every
clock gate. ``scan_en`` has its own buffer tree.

Verification
------------

The testbench checks the residual against the reference model, bit for bit.
Its runs are the following. In release 2.0 the cases of every run hold
narrow and unaligned TUs and grouped ISP CUs among the shapes of release 1.1,
and the cases of release 1.1 stay in the project as a regression set
(``tests/cases/release-1.1/``), on which the design must give the same output
in the same cycles.

============  =================================================================
Run           Content
============  =================================================================
workload      one segment for each row of the throughput table and for each
              narrow configuration, the figure and the activity for power
mixed         every TU size, transform, transform skip and LFNST bypass, mixed,
              with 2x4 and 4x2 chroma TUs (2x2 groups) and SBT chroma at an
              offset of 2
scaling       explicit scaling lists with intra and inter TUs
slowrecon     slow reconstruction (sparse requests, long spans of ``res_ready``
              low) over at least four unit hand-offs, taking 8x8 to 8x64 ISP
              CUs of 2xN sub-partitions as two 4xN rectangles in prediction
              order
edgeunits     64x48, 64x56 and 48x64 units between whole units
codedgroups   coded groups outside the rectangle from the DC group to the last
              group, and coded regions at the zero-out limits
joint         joint Cb-Cr modes 1, 2 and 3 at both signs
config        bit-depth change and scaling-list rewrite right behind a 64x64
              TU, a sign change behind a 4x4 joint Cb-Cr TU, and packets right
              before and right after grouped ISP CUs
reset         a reset alone, in mid-traffic with narrow TUs and an ISP group in
              flight, and an access in the first cycle after the reset ends
pushes        coefficient beats back to back across unit ends, so that three
              descriptor pushes meet in the dequantizer
isp           every pattern of coded sub-partitions at every ISP size and
              direction, each CU in a coefficient slot that the previous TU left
              nonzero, with scaling lists on and off
============  =================================================================

In release 2.1 the mixed, slowrecon and reset runs also request chroma TUs
of height 2 and at a y of 2 mod 4 one by one, with LFNST on those of the dual
tree, and the other runs keep release 2.0's cases (Melfi-IQT verification,
Release 2.1).

The project's own scripts measure utilization over the L, insertion and skew
at every sink, hold-buffer area, the SLVT share, pin sides, macro orientations,
keep-outs, routing layers and the scan chains (by a shift simulation through
every chain). A short four-state simulation shows that no control output and
no clock gate enable is unknown after reset. ``make check-cycles``
(``scripts/compare_cycles.sh``) runs every testbench run of the release 1.1
cases on the RTL of release 1.0 and on the working RTL and compares the ports
cycle by cycle. The placed-design check (``flow/check_placed.tcl``) fails on a
port register or chain end behind a clock gate. An assertion in the bank RTL
fails when any access reaches a chroma bank between the read and the write of
a read-modify-write.

Release 2.1 ECO
---------------

This section describes release 2.1 as it was built, from commit ``d798f9b``.
Since then its patches are part of the tree's RTL, model and cases, and the
ECO stage is kept as a generic include (``flow/functional_eco.mk``) that takes
the patches in ``eco/`` for the next change on release 2.2's database.

Release 2.1 lets reconstruction request a chroma TU of height 2, or at a y of
2 mod 4, on its own (Melfi-IQT interface, Requests and residual). It is made
the way a late change is made on a signed-off block: as a functional ECO on
release 2.0.1's routed database. The RTL, cases, constraints and flow stages
of release 2.0.1 are not edited, and ``make`` still rebuilds its database
exactly.

Change
~~~~~~

Only the request decode of retire changes. For a chroma request the first
row of the rectangle is 4 × ``req_data[8:6]`` + 2 × ``req_data[9]``, where
release 2.0 took 4 × ``req_data[9:6]``. A chroma plane is 32 rows tall, so no
legal release 2.0 chroma request sets bit 9. A log2 height of 1 already gave
2 rows. The change is one line of ``rtl/iqt_retire.v`` and stands in
``eco/rtl.patch``. The model, the generator and the cases change by
``eco/tests.patch``. The five-cycle latency, the registered selects and masks,
the release count and every other unit stay as in release 2.0.

Method
~~~~~~

``make chroma-eco`` runs these steps in ``build/chroma_eco``:

1. Copy the design description, RTL, model, testbench and cases of release
   2.0.1, apply ``eco/rtl.patch`` and ``eco/tests.patch``, run the model's
   self-test and write the cases of release 2.1 into the copy.
2. Synthesize the patched RTL with the synthesis script of release 2.0.1.
3. Compare the rebuilt final DEF of release 2.0.1 with the checksum of the
   signed-off one in ``runs/release-2.0.1.sha256``. The ECO starts only from
   the signed-off database.
4. Find the logic that differs (``flow/logic_diff.py``). Both netlists are
   simulated on 4,096 random patterns, with the same pattern at each register,
   macro output and input port of the same name, and ``scan_en`` held at 0.
   Every register, clock gate and macro input and every output port whose value
   differs is a differing point. The step then looks in the routed netlist for
   a net that repairs the most differing points when it takes a new function,
   and that leaves every other point in its fan-out as it is. The new
   function is taken from a net of the new synthesis, built from that net's
   gates down to nets whose function the routed netlist already has. The
   cheapest such net wins, the routed netlist takes it, and the search repeats
   until no point differs. A point that no net repairs alone gets its pin moved
   onto the new logic.
5. Bring the change into release 2.0.1's routed database
   (``flow/functional_eco.tcl``): make the new cells and nets, move the loads
   of each changed net onto its new driver, remove the combinational cells
   left without loads, start each new cell between the drivers of its inputs
   and the loads of its outputs, and legalize the new cells with every other
   cell locked. The fill is taken out and placed again, and only the touched
   nets lose their wires and are routed again. The routed design is then
   timed on extracted wires. Repair may only size the new cells and add
   buffers, since every cell of release 2.0.1 is held and locked.
6. Write the final database, netlist, parasitics and GDS with the final stage
   of release 2.0.1 (``flow/finish.tcl``, ``flow/gds.py``).

The step of item 4 uses simulation to find candidates, not to prove them.
Sign-off's ``equiv`` check proves the final netlist equal to the synthesis of
the patched RTL, and its ``rtl`` check proves it against the patched RTL.

Logic difference
~~~~~~~~~~~~~~~~

On release 2.0.1's routed netlist (70,736 cells with the scan chains and the
repair and hold buffers) twelve points differ, all in retire: the next values
of ``rd_valid``, ``rd_keep[1:0]``, ``rd_y[1]`` and ``rd_y[5]`` (coverage lookup
and bank address), ``beat_y[1]`` and ``beat_y[5]`` (first row) and
``end_y[5:1]`` (last row). Synthesis of release 2.0.1 had folded the constant
low row bit into the coverage lookup, so the lookup's select gets the new bit
from the request register.

============================================================  =========  ===============
Change                                                        New cells  Points repaired
============================================================  =========  ===============
lookup row select (``rd_valid``, ``rd_keep``, ``rd_y[1]``)    4          4
``beat_y[1]``, ``beat_y[5]``                                  2 each     1 each
``rd_y[5]``                                                   2          1
``end_y[5:2]``, one net each                                  5 to 7     1 each
``end_y[1]``, its D pin                                       1          1
============================================================  =========  ===============

In all, 36 cells are added and 9 nets and one pin take a new driver. The 18
combinational cells that drove those nets, or only each other, are left
without loads and removed. Copying the changed registers' fan-in cones
instead would have brought the coverage lookup's whole cone, which reaches
all 1,536 map flops.

Targets of the ECO
~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration, ``signoff/iqt_chroma_eco.toml``,
with the locked limits and the goals of release 2.0.1. Its ``[frozen]`` table
holds the ports, pins, pin order, outline, placement and clock tree of
release 2.0.1's final layout. The removed cells are its only exceptions, each
by name. The logic is not held, because a functional change alters it.

The ECO's own targets follow from the logic difference:

=====================  =======  ====================================================
Figure                 Bound    Derivation
=====================  =======  ====================================================
cells added            ≤ 40     the 36 cells of the change, and up to one repair
                                buffer for each of the 4 nets that leave the
                                request register's neighbourhood
cells removed          ≤ 18     the cells that the change leaves without loads
cells resized          0        every cell of release 2.0.1 is held
cells moved            0        every cell of release 2.0.1 is locked
nets routed again      ≤ 110    the 72 nets that touch a new or removed cell or a
                                moved pin, and half as many again for neighbours
                                whose wires the router takes up
utilization over the   ≤ 54.0%  the design-target check's window, which leaves
L                               about 5 µm² of cells above release 2.0.1
=====================  =======  ====================================================

The clock tree and the clock at the notch equal release 2.0.1's. Every 2.0
case gives the same output in the same cycles on the ECO's final netlist as on
release 2.0.1's RTL, and so does every release 1.1 case (``make
check-eco-cycles``, ``scripts/compare_cycles.sh --netlist``).

Release 2.2
-----------

Release 2.1 fills 54.0% of the L with 10,724 µm² of cells, so no spare cells
are left for a metal-only ECO and no room for upsizing. Release 2.2 builds
release 2.1's function again at the specification's 52%, with the outline,
the pins, the 18 macros, ``LANES`` = 12, the eight scan chains and every
locked limit unchanged.

Budget
~~~~~~

The L takes 39,328 µm² (the die less the notch's placement blockage), the
macros 10,340.5 µm² and the taps 170.4 µm². At 52.0% the standard cells may
take 0.52 × 39,328 − 10,340.5 − 170.4 = 9,940 µm², so at least 784 µm² of
release 2.1's cells must go. ``scripts/cell_classes.py`` gives release 2.1's
final DEF by cell class and instance name:

=====================================  ======  ==========  =====
Class                                  Cells   Area (µm²)  Share
=====================================  ======  ==========  =====
logic                                  49,322  5,364.4     50.0%
flops (all scan)                       12,081  4,425.3     41.3%
timing-repair buffers and inverters    4,272   318.2       3.0%
hold buffers                           3,820   302.7       2.8%
clock tree buffers                     835     201.0       1.9%
clock gates                            406     112.5       1.0%
=====================================  ======  ==========  =====

Of the logic, 5,310.4 µm² were mapped by synthesis. Repair upsized kept gates
by 14.3 µm², added 271.2 µm² of new gates where it restructured a path and
removed 231.6 µm² of mapped gates, so the net upsizing is 54 µm².

The hold buffers serve three kinds of endpoint at the fast corner
(``scripts/cell_classes.py`` follows each buffer's chain to the pin it
serves). 1,801 sit at SRAM inputs, directly or a few gates before them, one
for nearly every flop-driven macro input, because each SRAM clock pin leads
its flops by 20 to 30 ps. That lead stays, so these buffers are counted as
fixed. A further 1,791 sit on scan inputs in shift mode, every one between
two flops on different clock nets, which the chain order by placement alone
does not avoid. The rest, 228, sit on paths from input ports and on short
flop-to-flop paths. Of the repair buffers, 1,846 (148 µm²)
formed a 17-level tree on ``scan_en``, whose paths were timed at the
functional clock.

Measures
~~~~~~~~

Each measure has a planned share of the 784 µm². The shares of the flow
and synthesis measures come from the runs to the final layout that weighed
them (runs record "Area measures of release 2.2").

=====  ==================================================  ==========  =========
No.    Measure                                             Class       Share
                                                                       (µm²)
=====  ==================================================  ==========  =========
1      ``scan_en`` paths as a multicycle of five, since     repair      80
       they exist only in shift
2      chain order by clock net after the tree, with the   hold        165
       buffers at SRAM inputs kept
3      each register clock gate's branch buffer at the     clock tree  35
       smallest size that keeps its flops' arrival
4      area mapping at the most effort, with the           logic       504
       library's small inverting cells (xp5 and xp67
       drive)
5      register storage: unreachable bits, narrower        flops       0
       values, shared copies
=====  ==================================================  ==========  =========

The first weighing runs gave measures 1 to 3 and the mapping effort of
measure 4 (75 µm²) and left 429 µm² to the registers. A run with the small
inverting cells then took 1,024 µm² from the logic at the same RTL, so
measure 4 carries the rest of the budget and the registers none. The xp33
cells stay barred: with them the synthesized netlist grew to 63,559 cells,
over release 1.1's goal of 63,500, for 81 µm² less.

Measure 5 was checked with the synthesis of release 2.1's RTL without kept
registers, which lists each register bit that it drops and why. It keeps
282 flops fewer. Its list names 244 bits that equal another, most of them
copies that the RTL makes on purpose to split a fan-out (the reset, the
lanes' step and accumulate controls, the column pass's matrix entries), and
49 bits that are constant from reset, so at most about 100 µm² of flops
could go. The RTL is left as it is.

The multicycle of measure 1 covers every path from ``scan_en``. In shift
mode those paths get half of the 10 ns shift period, and five functional
periods less the half-period input delay are 4.2 ns, so the functional
constraint stays the stricter one. No path from ``scan_en`` exists in the
functional mode, which holds it low. The shift-mode constraints are not
changed.

Measure 2 keeps the ends of every chain and reorders its inner flops so that
flops on one clock net follow each other, nearest neighbour first, and the
groups follow the old order by their mean position in it. A shift path between
two flops of one gated clock net needs no hold buffer, because their clock
arrivals differ by little.

Measure 3 leaves the branch buffers below a gate that drives SRAM-launch
flops as the tree built them, so that the SRAM leads stay in the window.

Register changes keep every port cycle and every pipeline stage between the
intake and the residual port, and each comes with the synthesis area report
that gives its reason.

Targets of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

==========================================  ================================
Target                                      Bound
==========================================  ================================
utilization over the L                      at most 52.0% (cells at most
                                            9,940 µm²)
power of the workload run at TT             at most 59.37 mW
flops and clock tree power                  at most 11.84 mW
clock at the notch                          within 5 ps of 198.0 ps (SS) and
                                            126.4 ps (FF)
skew, insertion                             at most 80 ps, at most 350 ps
SRAM clock lead                             20 to 30 ps on every SRAM clock pin
hold buffers                                below 10% of cell area
SLVT cells                                  at most 28%
IR drop                                     at most 3%
throughput of the workload run              0.727, release 2.1's
throughput, stream requested the 2.1 way    at least 0.70 in every segment,
                                            in a run of its own
==========================================  ================================

Every case set (release 2.1's, 2.0's and 1.1's) gives the same output in the
same cycles on release 2.2's RTL and final netlist as on release 2.1's RTL
(``make check-cycles``, ``make check-netlist-cycles``). The hold repair
margins (8 ps after the tree, 6 ps after routing) and the placement's setup
margin of 10 ps stay.

An attempt is one full run with the measures combined, whose shares add up to
784 µm². If three different attempts miss 52.0%, the target stays open with
its best figure and cause, and the release goes on from the best layout that
improves on release 2.1.

Release 2.3
-----------

Release 2.3 is release 2.2's function laid out again with spare cells for
metal-only ECOs, at the frozen outline and pins. It also closes four gaps of
release 2.2's sign-off: the ``rtl`` check's random cycles, supply vias beside
SRAM signal pins, the untimed arrival of ``scan_en`` at its pins, and a
four-state check that reset in mid-traffic at one point only. The next release
is expected to be a metal-only ECO on release 2.3's base layers, for a change
that is not known yet, so the spares are spread for any change.

Spare islands
~~~~~~~~~~~~~

Spare gates stand in islands. An island has two pairs of rows, and each pair
holds one gate of each type and a tie cell, 2.97 µm of row in all:

==========  =================  ======  =============
Cell        Type               Count   Area (µm²)
==========  =================  ======  =============
NAND2xp5    NAND2              4       0.233
NOR2xp67    NOR2               4       0.350
INVx1       inverter           4       0.175
BUFx2       buffer             2       0.146
AOI22xp5    AOI22              2       0.175
OAI22xp5    OAI22              2       0.175
XOR2xp5     XOR2               2       0.262
TIELOx1     tie-low            1       0.044
TIEHIx1     tie-high           1       0.044
island                         22      1.604
==========  =================  ======  =============

The lower pair takes the tie-low cell and the upper pair the tie-high cell,
and each gate's inputs are tied to the tie cell of its pair. Outputs are left
open. A gate of each type lies within about a micron of the island's middle.
No xp33 cell is used, since the flow bars them. Gates and tie cells are
dont_touch, so that repair, the tree, area recovery and the ECO stages leave
them as placed.

A gate 15 µm away costs about 100 ps of wire, and release 2.1's ECO lost
67 ps at ``rd_valid`` to a 9.7 µm wire. Islands are therefore placed for
two distances, measured between cell centres:

- every standard cell within 15 µm of a spare of each type, from islands on a
  square pitch of 19.0 µm over the standard-cell region (17.5 µm up to
  release 3.0), whose widest gap is 13.4 µm from an island's middle. Rows are sampled every 2 µm, and an island
  is added wherever a sample is farther than that, which covers the channels
  between macros;
- every cell of retire's request path and every port register within 5 µm,
  from islands within 3 µm of each such cell at placement, which leaves about
  a micron within the island and a micron for the moves of repair and
  legalization.

Retire's request path is the part of the retire read cycle that sets the
answer's address: the request, lookup and address stages of the cycle's
stages (runs record "Retire read cycle in releases 2.0.1, 2.1 and 2.2"). Its
cells are the registers that end each stage and the cells on the worst setup
path into each of them from the register that launches it. The output
register and the output queue are port registers. The bank read and the
12-way select (the cycle's read and select stages) are held to the 15 µm of
the grid only. Their cells are the select's AND-OR tree and the repeaters
along up to 150 µm of wire from twelve banks, which moved with each round of
placement, and islands that followed them took twice the area of the request
path's.

The control logic where late changes are most likely gets islands too: the
intake's packet and header decode and the coefficient buffer's descriptor
registers, within 6 µm of each of their cells at placement.

Release 2.3 has 190 islands: 106 on the grid, 39 at retire, 17 at the
notch's port registers, 12 at the coefficient port registers, 2 at the reset
registers and 14 at the intake and the descriptors. With the spare flops and
their gates they make 4,292 cells and 344.3 µm², where about 250 µm² were
planned, because the control logic took 84 islands where about 30 were
counted (runs record "Spare cells of release 2.3").

The standard-cell region is found by query: the rows that the floorplan left
after cutting them at the notch and around each macro and its halo, less the
tap cells. An island stands on whole sites of two or more rows, clear of taps
and of other islands by one site.

Islands at retire are SLVT, since the logic around them is, and count in the
SLVT share. All others are LVT. A metal-only change cannot change a
threshold implant, and cells of the three thresholds have the same footprint.

Placement of the islands
~~~~~~~~~~~~~~~~~~~~~~~~

Global placement runs once without islands. The island sites are then chosen
from where the targets stand, each is covered by a placement blockage, and
placement goes on from where it stands with the targets held in place, but
for those under a site. The targets are found again after it, and islands are
added for any that moved out of reach, for at most three rounds. The spare
cell stage then removes the blockages and makes the islands' cells in the
freed sites, so that no placed cell is pushed aside. Chain stitching follows.
The site list is written beside the global placement's database, and the
spare cell check reads it.

Repair after the clock tree can put other cells on the worst paths into the
retire stages. The routed design's repair stage therefore finds the request
path's cells again on the extracted wires, from the worst three paths into
each stage, and puts an island of spare gates (no flops) next to each one
that lies beyond 5 µm of a spare of some type, in free sites within 3 µm
where there are some, or else over placed cells, which detailed placement
moves aside. Its site list is written beside its database, and the check
reads both lists.

Spare flops
~~~~~~~~~~~

About 100 spare flops stand in the islands at the control logic, as scan flops
(``SDFHx1``) with the data input tied low, the scan enable on ``scan_en`` and
the output taken by the chain. They are not dont_touch, so that the tree
builder reaches their clocks. Stitching never puts one at a chain's end, so an
ECO that uses one changes no chain's ends, and the scan-shift check shifts
through all of them.

- 84 gated spare flops, three in each of 28 islands at the intake, the
  descriptors and retire, behind 12 spare clock gates (``ICGx1``). A gate
  clocks the flops of up to three islands within 20 µm of each other. Its
  enable is tied low and its test enable is on ``scan_en``, so these flops
  take no clock in functional mode, and shift clocks them.
- 16 ungated spare flops, two in each of the four islands nearest the notch's
  corner and the four nearest the coefficient port registers. The tree builds
  them with the port registers (the same early arrival at both corners), but
  they do not count in the port registers' mean. The clock report lists their
  arrivals and holds them to the port registers' 30 ps window.

Only the ungated spare flops may serve on a port path, as a port register of
``req_``, ``res_`` or ``coef_``. A gated spare flop has one clock stage more
and must not. No spare flop may drive an SRAM input or capture an SRAM
output, because those flops need the 20 to 30 ps lead of the SRAM clock pin,
which metal cannot give.

The spare clock gates are an exception to rules 1 and 4 of release 1.1: they
are not ``iqt_clock_gate`` instances of the RTL but cells of the flow, and
they gate 6 to 9 flops in up to three islands. The constraints of both modes
take their enables as unknown, so that the timer clocks their flops and times
the scan links through them as an ECO will leave them.

About 100 spare flops keep power within the goal: an ungated flop takes
about 1.7 µW with its share of the tree, and a gated one none but its
gate's share of about 1.2 µW, so the spares add about 0.04 mW of clock and
flop power. The release run gave 11.50 mW for the flops and the clock tree,
against 11.59 mW in release 2.2's run. The spares' own share was not
measured apart.

Using the spares in a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO keeps every cell and its place, the fill, M1 and the power
layers M8 and M9. Only the signal wiring on M2 to M7 and its vias change.

- A spare gate is used by cutting its inputs from their tie net and wiring
  them to the logic, and its output to its load.
- A spare flop is used by moving its data input from the tie-low net to the
  logic. Its clock, scan enable and chain stay.
- A gated spare flop also needs its clock gate opened: the gate's enable moves
  from the tie-low net to the island's tie-high cell, or to a logic enable.
  The other flops of that gate are then clocked too, with their data still
  tied low.

The spare-cell list of the hand-off views gives each spare's instance, cell,
type, kind and place.

Spare cell check
~~~~~~~~~~~~~~~~

``make check-spares`` is an own check of ``make signoff``. It reads the
island list and the final layout and requires every spare to stand in its
island's place with its cell, gate inputs tied in the island, flop data inputs
and gate enables tied low, scan and test enables on ``scan_en``, gated flops
behind their spare gate and ungated ones on the free clock, and no spare at a
chain's end. It gives the count and area by type and kind, and the worst and
95th-percentile distance from each logic cell to the nearest spare of each
gate type, for the whole block (at most 15 µm), retire's request path and the
port registers (at most 5 µm).

Grid at SRAM pins
~~~~~~~~~~~~~~~~~

The grid keeps every supply via and strap 0.144 µm from each SRAM signal pin
on M4 and M5, the pin access distance derived under Power, and
``make check-sram-access`` is an own check of ``make signoff``. On this
floorplan the nearest grid shape was already 0.416 µm from any pin, so the
grid of release 2.3 equals release 2.2's, and the check finds no pin on
either layout. The three M4 violations of release 2.2's first release run
lay between a coefficient macro's write-data pin and the macro's own VDD pin,
0.024 µm away, which no grid setting moves (runs record "Grid keep-out at
SRAM signal pins"). The router stays responsible for those pins, and the
final stage stops on any router violation. IR drop stays at most 3%.

Scan enable
~~~~~~~~~~~

No sign-off mode times ``scan_en`` to the scan-enable and test-enable pins,
because both modes hold it by case analysis. ``make report-scan-enable``
gives the latest arrival of ``scan_en`` at SS on the final layout, from the
port, at every scan-enable pin of a scan flop and test-enable pin of a clock
gate, beside the flow's constraint of five functional periods. The
integration notes give the figure and what the top or tester must allow for
it.

Clock report
~~~~~~~~~~~~

Each figure of the clock report names its corner and its basis. Insertion
is the latest late arrival, with the constraints' 5% derate. Skew, SRAM
leads and the port registers' mean use each sink's nominal arrival, the mean
of its early and late arrivals. This is why an insertion of 284.1 ps, a skew
of 74.3 ps and a port registers' mean of 196.7 ps stood together in release
2.2's figures: the flops' nominal arrivals ran from 188.7 to 263.0 ps. The
README's table names the basis beside each clock figure.

Four-state check
~~~~~~~~~~~~~~~~

The four-state check resets the block in mid-traffic at several points of its
traffic (an answer half sent, a request withdrawn as ``rst_n`` falls, a
coefficient beat inside a TU, a TU header, the edge after a configuration
packet), and requires ``coef_ready``, ``req_ready`` and ``res_valid`` low from
the edge that samples ``rst_n`` low to the second edge after it rises. A copy
whose ``coef_ready`` ignores the port reset fails it (runs record "Resets at
several points of the traffic, and scan_en at SS").

Equivalence
~~~~~~~~~~~

Sign-off's ``rtl`` check leaves the upper bits of every product of the design
to random cycles: the 24 lanes' products, the dequantizer's two product
stages and retire's unit area, 722 points on release 2.2's synthesized
netlist. The check and synthesis build each product as a different adder
tree, so no inner node matches and each upper bit is a whole multiplier for
the check's solver (runs record "Equivalence proof of every compare point").
Writing every product out in the RTL as radix-4 rows in carry-save form,
with the same latency, let the check prove every point, but synthesis grew
to 63,770 cells, over release 1.1's goal of 63,500, and by 116.7 µm², which
the spare cells need. A synthesis setting without the hardest rewrites left
718 points. Release 2.3 keeps release 2.2's RTL, and the item stays open.

The check compares the spare clock gates held open, as the constraints time
them, because a flop behind a gate whose enable is tied low is never clocked
and its next state is left undecided.

Targets of release 2.3
~~~~~~~~~~~~~~~~~~~~~~

==========================================  ================================
Target                                      Bound
==========================================  ================================
utilization over the L, spares counted      at most 52.0% (cells at most
                                            9,940 µm²)
spare cells                                 every cell within 15 µm, every
                                            cell of retire's request path and
                                            every port register within 5 µm
                                            of a spare of each gate type
power of the workload run at TT             at most 59.37 mW
flops and clock tree power                  at most 11.84 mW
clock at the notch                          within 5 ps of 198.0 ps (SS) and
                                            126.4 ps (FF)
skew, insertion                             at most 80 ps, at most 350 ps
SRAM clock lead                             20 to 30 ps on every SRAM clock pin
hold buffers                                below 10% of cell area
SLVT cells                                  at most 28%
IR drop                                     at most 3%
supply shapes at SRAM signal pins           none within 0.144 µm on M4 or M5
==========================================  ================================

Every case set (release 2.1's, 2.0's and 1.1's) gives the same output in the
same cycles on release 2.3's RTL and final netlist as on release 2.1's RTL.
Every locked limit, the outline, the 167 pins and release 1.1's goals hold.

Release 2.3.1
-------------

Release 2.3.1 takes 4:0:0 pictures. VVC's Main 10 profile allows them, and a
decoder that claims the profile must decode them. Release 2.3 releases a unit
only after width × height × 3/2 samples have left for it. A 4:0:0 stream
sends no chroma TUs and reconstruction requests no chroma, so a unit would
stay held after its 4,096 luma samples, and the next unit's requests would be
answered from its store. Without the change, reconstruction must request both
chroma planes of every unit and drop the zeros, 512 more beats on the residual
port for every 1,024 luma beats.

The change is made as a metal-only ECO on release 2.3's routed database,
with the spare cells that release 2.3 placed for this purpose, so release
2.3's base layers, fill, clock tree and power layers are kept and only signal
metal changes.

Function
~~~~~~~~

Picture settings (opcode 1) gain bit 11: the following pictures are 4:0:0 (1)
or 4:2:0 (0). Reset restores 4:2:0. A unit whose unit-end beat follows a
packet that set bit 11 is released after width × height samples, 1,024 beats
for a whole unit and 768 for 64x48. Every other unit is released as before,
after 1,536 and 1,152 beats. A chroma request in a 4:0:0 unit is a stream
error. It is answered in full with zeros, because no chroma TU of the unit
was coded, and counts toward the release. The interface gives the answers of
both stream errors of 4:0:0 units.

Logic
~~~~~

Retire counts a unit's beats as 6 × w4 × h4, the unit's area in 4x4 blocks
shifted left by two plus the same area shifted left by one. For a 4:0:0 unit
the second term is dropped. The flag is one register,
``picture_monochrome``, reset to 0 and loaded with the other picture
settings, beside the intake at the west edge. One net carries it to retire,
about 100 µm.

The flag that a unit's count uses must be the one in force when the unit's
unit-end beat left the intake. Retire reads the flag directly, with no copy
that travels with the unit, which is safe because retire loads the count
before a settings packet behind the unit-end beat can change the flag:
retire loads a unit's beat count two cycles after the unit-end marker leaves
the coefficient buffer, and a settings packet behind it is taken at least four
cycles after that, since the intake holds a configuration packet until every
earlier TU has written its residual. The case set of release 2.3.1 sends a
settings packet directly behind a unit-end beat in both directions.

The patch is written as RTL in ``eco/rtl.patch``, applied by make to a copy
of the tree, and synthesized for sign-off's ``equiv`` check, as in release
2.1. The model, generator and cases change by ``eco/test.patch``.

Method
~~~~~~

``make functional-eco`` runs these steps in ``build/mono_eco``:

1. Copy the design description, RTL, model, testbench and cases of release
   2.3, apply the patches of ``eco/``, run the model's self-test and write the
   cases into the copy.
2. Synthesize the patched RTL with release 2.3's synthesis script.
3. Compare the rebuilt final DEF of release 2.3 with the checksum in
   ``runs/release-2.3.sha256``. The ECO starts only from the signed-off
   database.
4. Find the logic that differs (``flow/logic_diff.py``), as in release 2.1,
   with three additions. The spare cells' own compare points are left out,
   since they are no part of the function. The new flag register is paired
   with a named spare flop, whose next state is the flag's: where synthesis
   clocks the flag through a clock gate, the flop takes the gate's enable as
   a hold multiplexer in its data path. Each new function is mapped onto the
   spare gate types alone (NAND2, NOR2, inverter, buffer, AOI22, OAI22, XOR2
   and the tie cells), and each gate to the nearest free spare of its type.
   The islands of retire's request path and of the port registers serve only
   logic that lies there.
5. Apply the change to release 2.3's routed database (``flow/spare_eco.tcl``):
   connect the used spares, move the changed loads, tie the inputs of cells
   that the change leaves without a load, route the touched nets again on
   M2 to M7, check the fill, and time the result at both corners.
6. Write the final database, netlist, parasitics and GDS with release 2.3's
   final stage, the list of used spares with their new nets, and the list of
   changed masks.

The flag flop is a gated spare flop in an island at the intake. Its spare
clock gate's enable moves from the island's tie-low cell to its tie-high
cell. The constraints' case analysis and sign-off's ``[[inserted]]`` hold
already take every spare gate as open, so neither changes. The flop's load
enable and its reset are a hold multiplexer of spare gates, and reset wins, as
rule 2 of release 1.1 requires of every enable. The other spare flops behind
that gate are then clocked on every edge and load their tied-low data, about
10 µW. The flag reaches retire through spare buffers.

On release 2.3's layout the change came to 21 differing points, the 20 bits
of the two units' beat counts and the flag, and took 26 spares: 24 gates
(one of them a buffer), the flop ``spare_decode_005_flop_0`` and its clock
gate ``spare_clock_gate_01``, which clocks two more spare flops. Placement
put retire's beat-count adder at about (18, 141) µm, beside the intake, and
not at the notch, so the flag reaches its 20 gates through one spare buffer
28 µm from the flop instead of the 100 µm planned, and the gates come from
five decode islands and one grid island, 0.5 to 12.6 µm from their ideal
places. No cell was left without a load. The runs record "Metal-only ECO
stage of release 2.3.1" gives each spare.

Layout rules of the ECO
~~~~~~~~~~~~~~~~~~~~~~~

- No cell is added, removed, resized or moved, and the fill stays.
- Signal wiring on M2 to M7 and the vias V1 to V6 may change. Every spare
  pin is on M1, so each new connection to a spare needs a new V1 via.
- M1 changes only by the pads of new V1 vias. Where a pad leaves its pin's
  shape, the M1 mask changes, and the changed-mask list reports it.
- M8, M9, V7 and V8 stay.
- Setup or hold repair, if needed, uses spare buffers and inverters and
  wiring only, never a resize.
- The router's stop on any violation stays.

The changed masks are found by comparing release 2.3's and release 2.3.1's
GDS layer by layer, with each layer's shapes merged, and the hand-off views
list them so that the chip team knows which masks to remake.

Checks of release 2.3.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3.1 has its own sign-off configuration,
``signoff/iqt_mono_eco.toml``, with the same locked limits, release 2.3's
goals and constraints, and a ``[frozen]`` table on release 2.3's final
layout: ports, pins, pin order, outline, base layers and clock tree, and the
layers M8, M9, V7 and V8, with goals of zero cells added, removed, resized and
moved. Its ``equiv`` check compares the ECO's final netlist with the
synthesis of the patched RTL, and its ``rtl`` check with the patched RTL.
``make signoff`` rebuilds release 2.3 from its RTL, signs it off, applies the
ECO and signs release 2.3.1 off, each with its own checks.

The spare-cell check reads release 2.3.1's own layout with the ECO's list of
used spares. A used spare must be wired as listed, every other spare tied as
in release 2.3, and the distances of release 2.3 are recomputed over the free
spares. Scan shift through every chain, the four-state check, the clock
report, the design targets and the pins check run on release 2.3.1's layout
too.

Targets of release 2.3.1
~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ================================
Target                                      Bound
==========================================  ================================
cells added, removed, resized, moved        none
changed layers                              M2 to M7 and V1 to V6, and M1
                                            only by the pads of new V1 vias
utilization over the L                      release 2.3's (51.68%)
power of the workload run at TT             at most 59.37 mW
flops and clock tree power                  at most 11.84 mW
cell area                                   at most 9,940 µm²
cells after synthesis                       at most 63,500
clock at the notch                          within 5 ps of 198.0 ps (SS) and
                                            126.4 ps (FF)
skew, insertion                             at most 80 ps, at most 350 ps
SRAM clock lead                             20 to 30 ps on every SRAM clock pin
hold buffers                                below 10% of cell area
SLVT cells                                  at most 28%
IR drop                                     at most 3%
==========================================  ================================

Every locked limit holds, and release 2.3 and release 2.3.1 each give SIGNOFF
PASS in one run of ``make signoff`` from a clean clone. The three earlier case
sets (release 2.1's, 2.0's and 1.1's) give the same output in the same cycles
on the patched RTL and on the ECO's final netlist as on release 2.1's RTL. The
runs records give the flag path's setup and hold slack and the retire read
cycle on release 2.3.1's layout beside release 2.3's.

Release 3.0
-----------

Release 3.0 is a 1.2 GHz speed grade of release 2.3.1's function. The
decoder cores of the faster grade run at 833 ps at the same corners, and at
1.2 GHz the worst-case segment's 0.727 samples a cycle gives 872 Msamples/s
against the 746 Msamples/s of 4K60 10-bit 4:2:0. Release 3.0 is a new
implementation from synthesis on, at the frozen outline, pins and pin order,
with ``LANES`` = 12, the 18 macros in their roles and release 2.3's spare-cell
rules. One final layout is signed off twice: at 833 ps by
``signoff/iqt_1200.toml`` and at 943 ps by ``signoff/iqt.toml``.

The 4:0:0 function of release 2.3.1 is part of the tree's RTL, model and
cases from release 3.0 on, and no patch is applied by make. Releases 2.3 and
2.3.1 are rebuilt from their own commit, as the README's table of releases
says.

Limits and constraints
~~~~~~~~~~~~~~~~~~~~~~

The speed grade's limits are the specification's limits with the functional
period at 0.833 ns. Uncertainty, derates, the shift clock, IR drop, the
layers and the throughput floor are unchanged. The neighbours' budgets stay
in absolute picoseconds, so the faster grade shortens only the time inside
the block:

==========================  ============  ==============  ==============
Ports                       Budget        Inside at 943   Inside at 833
==========================  ============  ==============  ==============
``coef_``                   425 ps        490 ps          380 ps
``req_``                    470 ps        445 ps          335 ps
``res_``                    375 ps        540 ps          430 ps
``rst_n``, functional mode  471.5 ps      443.5 ps        333.5 ps
==========================  ============  ==============  ==============

The time inside is the period less the budget and the 28 ps of setup
uncertainty, before the port registers' lead on the mean of all registers is
taken off. ``rst_n`` keeps the 471.5 ps that half of 943 ps gave it, so the
chip's reset network is not asked for more at 1.2 GHz. The scan ports keep
half the period, since they are used at the 10 ns shift clock.

``constraints/iqt_func.sdc`` takes the period from the variable
``iqt_period``, 833 ps unless it is set. The flow runs at 833 ps, and the
943 ps sign-off sets the variable in its functional mode. Nothing else
differs between the grades.

Trial at 833 ps
~~~~~~~~~~~~~~~

Release 2.3.1's RTL was first synthesized, placed and routed at 833 ps with
the flow of release 2.3 unchanged, with scan flops, clock gates, OCV and
uncertainty in (runs record "Release 3.0 trial at 833 ps"). It closed setup
without any RTL change. The plan had counted 1,017 endpoints short of 833 ps
on release 2.3's layout, but that layout was synthesized and repaired for
943 ps, where the clock left the lanes' carry chains room to be mapped for
area. At 833 ps synthesis maps them for the tighter clock, and placement
repaired the last 18 endpoints (33 ps short before repair, counted against
the repair's 10 ps margin).

Setup slack at SS by path class, in the flow's timing (``make
report-path-classes``). Each endpoint counts once, in the first class that
takes it. The placed layout is timed with ideal clocks on placement
estimates, the final one with its tree and its own parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 17 17

   * - Class
     - Endpoints
     - Below +20 ps, placed
     - Below +20 ps, final
     - Worst, placed (ps)
     - Worst, final (ps)
   * - lane accumulators (``total``, ``difference``)
     - 1,344
     - 2
     - 1
     - +19.6
     - +19.9
   * - lane products
     - 552
     - 0
     - 0
     - +27.2
     - +31.3
   * - dequantizer stages
     - 824
     - 0
     - 0
     - +32.2
     - +24.5
   * - retire request stage
     - 32
     - 0
     - 1
     - +80.6
     - +18.7
   * - retire lookup stage
     - 3
     - 0
     - 0
     - +75.6
     - +77.7
   * - retire bank stage
     - 136
     - 0
     - 0
     - +47.3
     - +60.8
   * - retire address and macro stages
     - 133
     - 0
     - 0
     - +442.6
     - +389.8
   * - retire read stage
     - 240
     - 0
     - 0
     - +94.5
     - +88.4
   * - retire output stage
     - 50
     - 0
     - 0
     - +196.7
     - +119.1
   * - input port paths
     - 173
     - 0
     - 0
     - +88.5
     - +33.3
   * - output port paths
     - 10
     - 0
     - 0
     - +92.2
     - +109.8
   * - SRAM inputs
     - 1,454
     - 0
     - 0
     - +152.6
     - +167.9
   * - SRAM outputs
     - 1,864
     - 0
     - 0
     - +92.6
     - +125.7
   * - the passes' other registers
     - 3,846
     - 4
     - 0
     - +17.8
     - +25.4
   * - every other register
     - 3,449
     - 0
     - 0
     - +51.9
     - +38.3
   * - all
     - 14,110
     - 6
     - 2
     - +17.8
     - +18.7

No endpoint has negative slack, and none of the classes that the plan named
holds more than one endpoint below +20 ps on the final layout. The retire
select stage, whose endpoints the read stage takes, keeps +129.3 ps. The input port
class counts 173 endpoints here because the 32 request registers and other
port registers fall in earlier classes. All 253 endpoints reached from an
input port keep at least +18.7 ps, and ``coef_valid`` to the skid entries'
data keeps +33.3 ps (``u_intake.entry_data[1][55]``).

The time goes where the plan put it: the lanes' accumulators (about 25
cells of carry chain from the add-or-subtract control, mostly SLVT), the
lanes' products, the dequantizer's stage registers, the passes' output words
and retire's request stage. What the faster clock costs is area, not
slack:

==============================  ==============  ==============  ==========
Cell class                      Release 2.3     Trial           Change
==============================  ==============  ==============  ==========
logic                           4,358.2 µm²     4,436.9 µm²     +78.7
flops                           4,421.8 µm²     4,429.6 µm²     +7.8
repair buffers and inverters    315.0 µm²       320.6 µm²       +5.6
hold buffers                    85.8 µm²        88.7 µm²        +2.9
clock tree buffers              175.4 µm²       222.5 µm²       +47.1
clock gates                     112.5 µm²       112.5 µm²       0
spare cells                     344.3 µm²       357.7 µm²       +13.4
all cells                       9,812.9 µm²     9,968.4 µm²     +155.5
utilization over the L          51.68%          52.07%          +0.39
==============================  ==============  ==============  ==========

The trial is 28.7 µm² over the 9,940 µm² that 52.0% allows. Its synthesis
gave 63,835 cells (release 2.3: 62,190), and its spare-cell rules placed 198
islands (release 2.3: 190), since the control logic that the islands cover
lies differently. Its clock put the earliest port register 40.2 ps ahead of
the mean of all flops at SS (194.6 against 234.8 ps) and 23.7 ps at FF.
That passes the 41.65 ps of sign-off at 833 ps by 1.5 ps and misses the
35 ps target.

Measures of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~

Because no path class fails at 833 ps, release 3.0 changes no RTL. The
carry-select on the accumulators' top bits (about 87 µm²) and the copies of
each lane's ``subtract`` and ``step_flip`` (17.5 µm²) that the plan held in
reserve are not spent, and every port keeps its cycles. The port paths keep
their own class: the worst endpoint reached from an input port keeps
+18.7 ps in the trial, so neither the skid entries nor retire's queue count
needs the port-picking measures. The measures are in the clock tree and the
``scan_en`` network, and each is judged on the trial's placed database:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Measure
     - Aim before the runs
     - Seen on the final layout (runs record "Clock tree of the 1.2 GHz
       grade", run 4)
     - What pays for it
   * - Register clock gates drive their flops, without the branch buffer
       below them, sized up to an SLVT ``ICGx5`` where the flops' clock
       slew at SS stays under 55 ps
     - the gated flops about 15 ps earlier and the mean of all registers
       with them, the port registers in place, so every port register
       within 35 ps of the mean; the tree back to release 2.3's 175.4 µm²
     - 226 of 398 gates, their flops 18.1 ps earlier; mean of all
       registers 225.7 ps (234.8); tree −34.8 µm², gates +7.4 µm²
     - pays for itself
   * - Each lane's four clock gates under one leaf buffer
     - less of a lane's launch and capture clocks derated apart, no area
     - 19 gates moved; lane shortfall before repair 4,632 ps (5,221)
     - no area
   * - ``scan_en`` tree after the clock tree: leaves of 24 or 25 enable
       pins on ``BUFx3``, grouped by place, two levels of ``BUFx8`` above
     - a tree in place of the chain of repair buffers, at no more area
     - 588 cells, 6 deep, 515 ps after the port (1,312 ps); 57.9 µm² of
       tree against 80.7 µm² less repair
     - pays for itself

The tree itself stays as the tree builder makes it at 833 ps. It has 1,046
buffers and 187.7 µm² in run 4, so it misses the aim of release 2.3's
175.4 µm² by 12.3 µm². The
builder spends buffers on the data paths that it times and on the port
registers' 39 ps lead, and every setting that drops them puts the tree 14 to
30 ps later, which the clock at the notch cannot take. Two settings tried on
the trial for area gave none (runs record "Release 3.0 trial at 833 ps"): a
synthesis margin of 3% in place of 5% gave 41 µm² more after placement and
10 ps less slack, and the router's power recovery changed no cell.

The spare clock gates keep their ``ICGx1`` and their buffer, since the
spare-cell plan fixes them. On release 3.0's final layout (runs record
"Release 3.0 run") the cells take 9,912.5 µm², 27.1 µm² below the 9,940 µm²
of 52.0%, the tree 1,054 buffers and 188.5 µm², and the farthest port
register lies 32.0 ps from the mean of all registers at SS and 19.1 ps at
FF.

Power at 1.2 GHz
~~~~~~~~~~~~~~~~

The 1.2 GHz grade has its own power goals on the same workload run, which
its sign-off configuration runs at 833 ps. The 18 macros keep their fixed
32.5 mW. The rest of release 2.3.1's 57.03 mW, 24.53 mW, is scaled by
943/833 with 5% for the faster cells, which gives at most 61.7 mW. Release
2.3.1's 11.50 mW of flops and clock tree is scaled the same way with 3%, at
most 13.4 mW. At 943 ps the goals of release 2.3 stand (59.37 mW and
11.84 mW).

Targets of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

==========================================  ================================
Target                                      Bound
==========================================  ================================
setup, SS, functional mode                  slack ≥ 0 at 833 ps and 943 ps
hold, FF and SS                             slack ≥ 0
scan shift                                  10 ns, every chain shifts
port registers against the mean arrival     within 35 ps at every corner
of all registers                            (sign-off: 41.65 ps at 833 ps)
clock at the notch                          within 5 ps of 198.0 ps (SS) and
                                            126.4 ps (FF)
skew, insertion                             at most 80 ps, at most 350 ps
SRAM clock lead                             20 to 30 ps on every SRAM clock pin
hold buffers                                below 10% of cell area
SLVT cells                                  at most 28%
IR drop                                     at most 3% on each rail, at 1.2 GHz
utilization over the L, spares counted      at most 52.0% (cells at most
                                            9,940 µm²)
power of the workload run at TT, 833 ps     at most 61.7 mW
flops and clock tree power, 833 ps          at most 13.4 mW
cells after synthesis                       at most 65,200 (the trial's
                                            63,835 with release 2.3's 2.1%)
throughput                                  at least 0.70 samples a cycle
==========================================  ================================

Every case set (release 2.1's, 2.0's and 1.1's against release 2.1's RTL,
the 4:0:0 set against release 2.3.1's RTL) gives the same output in the same
cycles on release 3.0's RTL and final netlist. Coverage and mutants stay as
in release 2.3.1, and the outline, pins and layers as frozen. ``make
signoff`` builds release 3.0 once and signs the one layout off with both
configurations side by side, the own checks at 833 ps.

Release 3.1
-----------

Release 3.1 repairs two faults of release 3.0 at the ports and lays the block
out again for both speed grades. It adds no function.

- A pulse of ``rst_n`` of one cycle let ``coef_ready``, and ``res_valid``
  with an answer in flight, rise after the edge that followed it, while the
  logic behind the ports entered reset. A beat offered then was dropped, and
  later answers were wrong. The port handshake flops now take the pin and its
  first registered sample (see `Reset`_).
- A 2-wide chroma TU used two of the four lanes of each group in the column
  pass, and the Cb and Cr TUs of a 4-wide inter CU follow each other, so
  fully coded 4x64 inter CUs ran at 0.5625 samples a cycle, 4x32 ones at
  0.676 and vertical ternary splits of 16x64 regions at 0.628. Each group now
  takes two output rows of such a TU (see `Items and chunks`_ and `Narrow
  lines`_). The workload gains those streams, fully coded, and streams that
  code chroma alone are held to the unit time of 4K60 in a set of their own
  (see `Narrow configurations`_).

Every stream keeps its answers. A stream without a 2-wide chroma TU with
DCT-II columns also keeps its cycles: the release 1.1 and 4:0:0 sets and the
config and isp runs give the same port trace on release 3.1's RTL as on the
RTL that they were compared with before. Every other run of the current set
and of release 2.0's set moves its beats earlier or later, and both sets are
now compared with release 3.1's RTL (``e67012e``).

The two-row groups add a DCT-II lookup of the next output index to each
column matrix lookup, a 2:1 select on the coefficients of lanes 2 and 3, and
a second write to each result word, about 75 µm² at synthesis. The layout
stays within 52.0% of the L because the passes hold fewer flops for the same
cycles: one entry register for each lane pair of the column pass's lookups,
residual samples held as 12 bits in the output stages and sign-extended at
the bank port, and the matrix increment without its constant bit, 111 flops
in all. The grid spare islands stand on a pitch of 19.0 µm, which keeps the
15 µm rule with 1.6 µm to spare and takes about 16 islands fewer.

Targets of release 3.1
~~~~~~~~~~~~~~~~~~~~~~

The targets are those of release 3.0 (see `Targets of release 3.0`_) with
the throughput rules of `Narrow configurations`_: the workload figure at
least 0.70 samples a cycle, and every unit of the chroma-alone set filled
within 8,727 cycles. ``make signoff`` builds release 3.1 once and signs the
one layout off at 833 ps and 943 ps side by side, the own checks at 833 ps.

