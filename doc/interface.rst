Melfi-IQT interface
===================

Melfi-IQT has one clock, one synchronous reset and three interfaces. The
coefficient stream comes from the entropy decoder on the west edge. Requests
and residual go to and from intra reconstruction, which sits in the notch at
the north-east corner. Every transfer is a valid/ready handshake: a beat moves
on a rising edge of ``clk`` where both valid and ready are high. A sender keeps
valid high and the payload steady until the beat moves, and ready may fall
while valid waits.

This page gives everything that can be observed at the ports. The
arithmetic is that of ITU-T H.266 (Versatile video coding), clause 8.7, and
the reference model in ``model/`` computes it bit for bit.

Release 2.0 adds TUs with a side of 1 or 2 samples and chroma TUs at an
offset of 2 samples. Every pin keeps its place and every field keeps its
meaning. Every field that release 2.0 adds is zero in a release 1.1 stream,
so every 1.1 stream stays legal and gives the same output beats in the same
cycles.

Release 2.1 lets reconstruction request chroma TUs of height 2, and chroma
TUs at a y of 2 mod 4, each on its own. It gives a meaning to two request
codes that no legal release 2.0 request uses, and allows LFNST on chroma TUs
at a y of 2 mod 4. Every release 2.0 stream and request keeps its answer and
its cycles.

Release 2.3.1 takes 4:0:0 (monochrome) pictures, which the Main 10 profile
allows. Bit 11 of the picture settings marks them, and a 4:0:0 unit is
released after its luma alone. A stream that leaves bit 11 clear keeps its
answer and its cycles. Release 2.3 and earlier ignore bit 11.

Release 3.1 transforms a 2-wide chroma TU with DCT-II columns in half the
column pass's multiply-accumulate steps. A stream that holds such a TU gives
the same answers, but its beats can move to other cycles, mostly earlier: a
TU 16 or more rows tall is faster, while a 2x4 or 2x8 TU is held by its
partial writes as before. A stream without one keeps its answers and its
cycles. A pulse of ``rst_n`` of one cycle keeps ready and valid low as the
section Reset below requires, where release 3.0 and earlier could raise
``coef_ready`` and ``res_valid`` after the edge that follows the pulse.

Ports
-----

======================  ====  ====  ===============================================
Port                    Dir   Bits  Meaning
======================  ====  ====  ===============================================
``clk``                 in    1     the only clock, 943 ps in functional mode
``rst_n``               in    1     synchronous reset, active low
``scan_en``             in    1     scan shift enable, also the clock gates' test enable
``scan_in``             in    8     scan chain inputs
``scan_out``            out   8     scan chain outputs
``coef_valid``          in    1     coefficient stream beat valid
``coef_ready``          out   1     coefficient stream ready, registered
``coef_data``           in    64    beat payload (see `Coefficient stream`_)
``coef_kind``           in    2     0 coefficients, 1 TU header, 2 configuration, 3 unit end
``coef_pos``            in    8     position of a coefficient beat
``coef_last``           in    1     last beat of a TU or of a packet
``req_valid``           in    1     request valid
``req_ready``           out   1     request ready, registered
``req_data``            in    16    requested rectangle (see `Requests and residual`_)
``res_valid``           out   1     residual beat valid, from a flop
``res_ready``           in    1     residual ready
``res_data``            out   48    four 12-bit residual samples, first sample in bits 11:0
``res_last``            out   1     last beat of the requested rectangle, from a flop
======================  ====  ====  ===============================================

Every output comes straight from a flop. Each input goes to a flop with at most
its handshake's enable logic in front. Because ``coef_ready`` and
``req_ready`` are registered, each of those interfaces has a two-entry skid
buffer, and ready can fall one cycle after the buffer's second entry fills.

Coefficient stream
------------------

The entropy decoder sends, for each 64x64 pipeline unit, the TU headers and
coefficient beats of every TU that has coefficients, in parse order, and then
one unit-end beat. An ISP CU whose sub-partitions have a side of 1 or 2
samples is sent as one group with a single header (see `Grouped ISP CUs`_).
Configuration packets may stand between units, between TUs and between
groups, but never inside a group.

TU header
~~~~~~~~~

A header is a single beat with ``coef_kind`` = 1 and ``coef_last`` = 1. Only
TUs with coefficients send one.

=========  =====================================================================
Bits       Field
=========  =====================================================================
1:0        component: 0 luma, 1 Cb, 2 Cr
5:2        TU x inside the unit's plane of that component, in units of 4 samples
9:6        TU y, likewise
12:10      log2 of the TU width, 2 to 6 in luma and 1 to 5 in chroma (for a
           grouped ISP CU, of the CU's width)
15:13      log2 of the TU height, likewise
17:16      horizontal transform: 0 DCT-II, 1 DST-VII, 2 DCT-VIII, 3 transform skip
19:18      vertical transform, coded the same way
22:20      coded region width in 4-sample columns, minus 1
25:23      coded region height in 4-sample rows, minus 1
32:26      qP, 0 to 75. It is the quantization parameter of the component
           (Qp'Y, Qp'Cb, Qp'Cr or Qp'CbCr, which include the bit-depth offset),
           and for a transform-skip TU, Max(QpPrimeTsMin, qP) (ITU-T H.266,
           clause 8.7.3), because the unit applies no minimum of its own.
33         1 for an intra TU, 0 for an inter TU; selects the scaling matrix
35:34      joint Cb-Cr mode (TuCResMode), 0 when joint coding is off
36         dependent quantization is used in the slice (sh_dep_quant_used_flag)
37         the levels are already dequantized (a block with LFNST, scaled and
           transformed upstream); the scaling step passes them through
38         x_half, chroma only: the TU's x is 4 × (bits 5:2) + 2 samples
39         y_half, chroma only: the TU's y is 4 × (bits 9:6) + 2 samples
41:40      isp: 0 for a TU, 1 for a grouped ISP CU split horizontally
           (sub-partitions stacked, 0 at the top), 2 for one split vertically
           (side by side, 0 at the left)
45:42      sub_coded, grouped ISP CU only: bit k is set when sub-partition k
           has coefficients, and bits 3:2 are zero for the two-way splits of
           4x8 and 8x4 CUs
63:46      zero
=========  =====================================================================

The coded region holds every 4x4 group that can carry a nonzero level. It is
the group columns 0 to min(Wg − 1, xL + yL) and group rows 0 to
min(Hg − 1, xL + yL), where (xL, yL) is the group of the last significant
coefficient. Wg and Hg count the groups that survive zero-out: at most 8 on a
side of a DCT-II, at most 4 on a side of a DST-VII or DCT-VIII, and
the whole side under transform skip. Every group before the last one in
diagonal scan lies in this region. The header gives the region as
4 × (rc + 1) columns and 4 × (rr + 1) rows.

A TU or grouped ISP CU with a side of 1 or 2 samples has coefficient groups
of another shape (see `Coefficient beats`_). Its coded region spans the whole
short side, and along the long side a whole number of groups: a multiple of
16 samples for 1x16 and 16x1 groups, of 8 for 2x8 and 8x2 groups, and the
whole side of 4 for 2x2 groups. Zero-out is the same as for any side, so the
region is at most 32 long on a DCT-II side and 16 on a DST-VII side. rc and rr
keep their meaning, and the region they give is capped at the size of the TU
or CU. A grouped 4x32 CU whose coded sub-partitions have their last
significant coefficient in rows 0 to 15, for example, has a region of 16 rows
(rr = 3) and 4 columns (rc = 0).

The header obeys these rules, and the unit does not check them:

- Transform skip is coded in both directions or in neither, on TUs of at most
  32x32 samples.
- DST-VII and DCT-VIII stand only on sides of at most 32 samples.
- A joint Cb-Cr TU is sent once, as Cb for modes 1 and 2 and as Cr for mode 3.
  No TU of the other chroma component is sent at that place.
- TUs of one component in one unit do not overlap.
- Fields 63:38 are zero unless the TU uses them: x_half and y_half only in
  chroma headers, isp and sub_coded only in the header of a grouped ISP CU.
- A chroma TU with x_half set is at most 4 samples wide, and one with y_half
  set at most 4 samples tall. A TU is at least 4 samples wide and tall in
  luma and at least 2 in chroma, and lies inside the unit.
- A chroma TU with a side of 2 or an offset of 2 uses DCT-II in both
  directions or transform skip in both, and has bit 37 clear. From release
  2.1, a chroma TU of at least 4x4 samples with y_half set and x_half clear
  may set bit 37, because a chroma block of the dual tree at a y of 2 mod 4
  (4x4 or 8x4, for example) can carry LFNST. Such a TU uses DCT-II in both
  directions.

Grouped ISP CUs
~~~~~~~~~~~~~~~

An intra CU coded with intra sub-partitions (ISP) whose sub-partitions have a
side of 1 or 2 samples is sent as one group: one header for the whole CU,
then the coefficient beats of each sub-partition that has coefficients. A
sub-partition without coefficients sends nothing, and the header's sub_coded
field tells the unit which ones were sent. These are the CUs that are
grouped:

============  =======================  =============================
isp           CU                       Sub-partitions
============  =======================  =============================
2 vertical    4x16, 4x32, 4x64         four 1x16, 1x32, 1x64
2 vertical    4x8                      two 2x8
2 vertical    8x8, 8x16, 8x32, 8x64    four 2x8, 2x16, 2x32, 2x64
1 horizontal  16x4, 32x4, 64x4         four 16x1, 32x1, 64x1
1 horizontal  8x4                      two 8x2
1 horizontal  8x8, 16x8, 32x8, 64x8    four 8x2, 16x2, 32x2, 64x2
============  =======================  =============================

An ISP CU whose sub-partitions are at least 4 samples wide and tall, such as
a 16x16 CU split into four 4x16, is sent as separate TUs with isp = 0, as in
release 1.1.

The group obeys these rules, and the unit does not check them:

- The header is that of the CU: component 0, intra (bit 33 = 1), the CU's
  position and log2 sizes, one qP, bit 37 clear and no transform skip.
- The transform fields give the sub-partition's types: DST-VII on a side of
  4 to 16 samples, DCT-II on a side of 32 or 64, and 0 on the side of 1 or 2.
- At least one sub-partition has coefficients, so sub_coded is never zero.
- rc and rr give one coded region for the whole CU, which holds the coded
  region of every coded sub-partition.
- The coded sub-partitions follow the header in the order of their index.
  Each one sends every group of the coded region that lies in it, all-zero
  groups included, each beat exactly once, in any order within the
  sub-partition.
- The last beat of the last coded sub-partition, and only that beat, has
  ``coef_last`` = 1.
- No configuration packet, header or unit-end beat stands between the header
  and that last beat. The intake holds a configuration packet until the
  pipeline is idle, and a group waits for its own beats, so a packet inside a
  group would wait for ever.

Every level of the CU that no beat wrote is zero, in the coded and the
uncoded sub-partitions alike. The unit never uses the levels of an earlier TU
there.

Coefficient beats
~~~~~~~~~~~~~~~~~

A coefficient beat (``coef_kind`` = 0) carries four levels of one coefficient
group. Levels are signed 16-bit values of TransCoeffLevel after the dependent
quantization mapping. The entropy decoder keeps the dependent quantization
state and accumulates the levels of BDPCM blocks, because both follow the
scan order. For a TU with header bit 37 set, the values are final scaled
coefficients.

The group has the shape that ITU-T H.266, clause 7.3.11.11, gives it
(log2SbW and log2SbH) for the size of the TU, or of the sub-partition in a
grouped ISP CU:

- a width of 1 gives 1x16 groups and a height of 1 gives 16x1 groups,
- a width of 2 with a height of at least 8 gives 2x8 groups, and a height of
  2 with a width of at least 8 gives 8x2 groups,
- 2x4 and 4x2 TUs have 2x2 groups,
- every other TU has 4x4 groups, as in release 1.1.

``coef_pos[7:5]`` is the group column gx, ``coef_pos[4:2]`` the group row gy
and ``coef_pos[1:0]`` the beat b within the group. (gx, gy) counts groups of
that shape across the TU, or across the whole grouped CU, so gx gives the
sub-partition in a vertical split and gy in a horizontal one. The lanes are
``coef_data[15:0]``, ``[31:16]``, ``[47:32]`` and ``[63:48]``, lanes 0 to 3.
Rows and columns below count samples from the top-left corner of the TU, or
of the grouped CU.

=====  =====  ==============================================================
Group  Beats  Beat b holds
=====  =====  ==============================================================
4x4    4      row 4gy + b, columns 4gx to 4gx + 3, the leftmost in lane 0
16x1   4      row gy, columns 16gx + 4b to 16gx + 4b + 3, the leftmost in
              lane 0
1x16   4      column gx, rows 16gy + 4b to 16gy + 4b + 3, the top one in
              lane 0
8x2    4      row 2gy + b[1], columns 8gx + 4b[0] to 8gx + 4b[0] + 3, the
              leftmost in lane 0
2x8    4      rows 8gy + 2b and 8gy + 2b + 1, columns 2gx and 2gx + 1, with
              (upper row, left column), (upper, right), (lower, left) and
              (lower, right) in lanes 0 to 3
2x2    1      rows 2gy and 2gy + 1, columns 2gx and 2gx + 1, lanes as for
              2x8 (b = 0)
=====  =====  ==============================================================

A 4x4, 16x1 or 8x2 beat therefore holds four adjacent levels of one row, a
2x8 or 2x2 beat two levels in each of two rows, and a 1x16 beat one level in
each of four rows.

After its header, a TU sends every beat of every group of its coded region
exactly once, all-zero groups included, in any order. Its last beat has
``coef_last`` = 1. A grouped ISP CU follows the rules of `Grouped ISP CUs`_.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet has ``coef_kind`` = 2 on every beat and ``coef_last``
on its final beat. Its first beat holds an opcode in bits 7:0.

======  =========================================================================
Opcode  Packet
======  =========================================================================
1       Picture settings, one beat. Bit 8: bit depth is 10 (1) or 8 (0). Bit 9:
        scaling lists are enabled. Bit 10: the joint Cb-Cr sign CSign is −1 (1)
        or +1 (0). Bit 11 (release 2.3.1): the following pictures are 4:0:0
        (1) or 4:2:0 (0).
2       Scaling-list write. Bits 15:8 of the first beat give a word address.
        Each following beat is one 64-bit word, written to that address and
        the ones after it. Addresses wrap from word 255 to word 0.
======  =========================================================================

A packet with any other opcode is read and dropped. The scaling-list store has
256 words of eight 8-bit entries. ScalingMatrixRec of matrix id k (0 to 27, as
H.266 numbers them) occupies words 8k to 8k + 7; word 8k + j holds row j
(the vertical index) and byte i of that word (bits 8i + 7 to 8i) the entry of
column i. The 2x2 and 4x4 matrices use the top-left part. The DC values of
ids 14 to 27 are the bytes of words 224 and 225, id 14 in byte 0 of word 224
and id 22 in byte 0 of word 225.

After reset the picture settings are 10-bit, scaling lists off, CSign +1 and
4:2:0.
The store keeps its content through a reset, but is undefined until written.

Unit end
~~~~~~~~

A unit-end beat (``coef_kind`` = 3, ``coef_last`` = 1) closes a pipeline
unit. Bits 4:0 give the unit's luma width inside the picture and bits 9:5 its
height, each in units of 4 samples (1 to 16). A unit at the right or bottom
edge of the picture can be smaller than 64x64, for example 64x48 at the bottom
of a 2160-line picture.

Requests and residual
---------------------

Reconstruction requests the whole of the unit that lies inside the picture,
coded or not, in prediction order: all luma of the unit before its chroma.
Every sample of the unit inside the picture lies in exactly one requested
rectangle. The unit answers the requests in the order in which they arrive.
A request names one rectangle of one component's plane.

=========  ==========================================================
Bits       Field of ``req_data``
=========  ==========================================================
1:0        component: 0 luma, 1 Cb, 2 Cr
5:2        rectangle x inside the unit's plane of that component, in units
           of 4 samples
9:6        rectangle y. In luma, in units of 4 samples. In chroma, bits 8:6
           give it in units of 4 samples, and bit 9 set adds 2 samples
           (release 2.1).
12:10      log2 of the rectangle width, 2 to 6 (chroma 2 to 5)
15:13      log2 of the rectangle height, 2 to 6 in luma, 1 to 5 in chroma
           (1 from release 2.1)
=========  ==========================================================

A chroma plane is 32 rows tall, 8 units of 4, so no legal release 2.0 chroma
request sets bit 9 or has a log2 height of 1. Release 2.1 uses both codes.
The first row of a chroma rectangle is 4 × ``req_data[8:6]`` +
2 × ``req_data[9]``, and its height is 2 to the power ``req_data[15:13]``.
Luma requests keep the release 2.0 meaning.

========================  ==========
Chroma rectangle          ``req_data``
========================  ==========
Cb 8x2 at (0, 0)          ``2c01``
Cb 4x4 at (4, 2)          ``4a05``
Cb 8x2 at (0, 6)          ``2e41``
Cr 16x4 at (16, 14)       ``52d2``
========================  ==========

Note that the testbench prints a request's y in its messages as four times
bits 9:6, so a chroma request at a y of 2 mod 4 shows there 30 rows below
its true row. The Cb 4x4 at (4, 2) appears as y 32, for example.

A rectangle holds whole TUs. Reconstruction requests these rectangles:

- a TU at least 4 samples wide and tall, at a position that is a multiple of
  4 samples, on its own, as in release 1.1,
- a grouped ISP CU, except that an 8xN CU of 2xN sub-partitions (N = 8 to
  64) is requested as two 4xN rectangles, the left one first,
- from release 2.1, a chroma TU at least 4 samples wide, at an x that is a
  multiple of 4 samples, that is 2 samples tall or lies at a y of 2 mod 4,
  on its own, intra or inter,
- the chroma TUs that are 2 samples wide or lie at an x of 2 mod 4, which are
  inter TUs, in the smallest rectangle of at least 4x4 samples that holds
  them and cuts no other TU (at most 8x32 or 32x8 samples). In release 2.1
  this rectangle takes in no TU of the item above, and it can itself start at
  a y of 2 mod 4 (a 4x4 rectangle at a y of 2 around two 2x4 TUs, for
  example).

A reconstruction of release 2.0 requests every chroma TU with a side of 2 or
an offset of 2 samples in the smallest aligned rectangle around it, as in the
last item but without the new codes, and never uses the item before it. Both
ways are legal, and each gives every sample of the unit exactly one
rectangle. One unit must not mix them where their rectangles overlap. In a P
slice, for example, a 16x16 luma node split horizontally into 4, 8 and 4 rows
gives an intra Cb 8x2 at (0, 0), two intra 4x4 at (0, 2) and (4, 2), and an
inter 8x2 at (0, 6). A release 2.1 reconstruction requests the four TUs as
four rectangles. The release 2.0 rectangle of the inter TU would be 8x8 at
(0, 0), which takes in the three intra TUs again.

The 8xN exception follows H.266's prediction order (ITU-T H.266, clause
8.4.5.1). The intra prediction of 1xN and 2xN sub-partitions works on 4-wide
regions, and the right region is predicted from the reconstructed left one.
One 8-wide answer in raster order would send row 0 of the right region before
rows 1 to N − 1 of the left one. A 4xN CU of 1xN sub-partitions is one such
region, and a horizontal split is predicted row by row, which raster order
keeps. Intra chroma TUs of height 2 or at a y of 2 mod 4 are predicted one by
one. Requested in the smallest aligned rectangle, as release 2.0 does, two of
them that share rows get an answer that sends rows of the right-hand TU
before the left-hand one is complete (Melfi-IQT integration notes, Changes to
the hand-off). Requested one by one, as release 2.1 allows, each answer
completes its TU before the next begins.

The answer is the rectangle's residual, width × height / 4 beats in raster
order: row 0 from left to right, then row 1, and so on. Each beat holds four
horizontally adjacent samples, the leftmost in bits 11:0, as signed 12-bit
values. ``res_last`` marks the final beat.

A sample inside the area of a TU or grouped ISP CU that sent a header in the
unit gives that TU's residual. Every other sample gives zero. The unit keeps
this coverage for each 4x4 block in luma and each 2x2 block in chroma, and
every TU of a legal stream covers whole blocks. A joint Cb-Cr header covers
both chroma planes. An uncoded sub-partition of a grouped CU is covered and
gives zeros, because all its levels are zero. The residual is clipped to 12
bits. This loses nothing, because reconstruction at bit depths up to 11 clips
the sum of prediction and residual to the sample range anyway.

In a release 1.1 stream every request names one TU, and the answer is the
same as in release 1.1: the TU's residual when it sent a header, and zeros
otherwise.

Any request, legal or not, is answered with width × height / 4 beats in
raster order from its first row, and every beat counts toward the unit's
release. A width code under 2 or of 7 is answered as 4 samples wide, a height
code of 0 as one row, and height codes 6 and 7 as 64 rows. Where the
rectangle leaves the component's plane, which samples it returns is not
specified.

Counted from the rising edge at which the request moves, the first beat of
its answer moves at the fifth edge at the latest when ``res_ready`` is high,
the unit is full and every earlier answer has left.

Pipeline units
--------------

The unit holds the residual of two 64x64 pipeline units. One unit fills from
the coefficient stream while the other one retires to reconstruction. A unit
is full when its unit-end beat has passed through the whole pipeline, which
means that every TU before it has been written in full. Requests are
answered from the oldest full unit. That unit is released, and its store
becomes free, after width × height × 3/2 samples have left for it, counted
from its unit-end beat (6,144 for a whole unit, 4,608 for a 64x48 unit).
Every sample of every answer counts, whatever the rectangles. A request whose
answer reaches the count is answered in full from that unit, and its beats
past the count do not count toward the next unit. The next request then
belongs to the next unit.

From release 2.3.1 a 4:0:0 unit is released after width × height samples
(4,096 or 1,024 beats for a whole unit, 3,072 or 768 beats for 64x48). A unit
is 4:0:0 when bit 11 was set by the last picture settings packet that left
the intake ahead of its unit-end beat. A settings packet directly behind a
unit-end beat therefore applies from the next unit on. Reconstruction
requests only the luma of a 4:0:0 unit.

Where requests meet
-------------------

The unit settles every case in which two requests or two writes can meet on
one address or resource as follows.

===============================================  ===============================================================
Case                                             Outcome
===============================================  ===============================================================
A request arrives before its unit is full        It waits at the head of the skid buffer, which takes it and one
                                                 more request. ``req_ready`` then stays low until the unit is
                                                 full, and the request is answered when the unit is full.
A third unit starts while two are held           Its first beat waits at the head of the intake's skid buffer,
                                                 which takes it and one more beat. ``coef_ready`` then stays low
                                                 until the retiring unit is released.
A configuration packet behind TUs in flight      It waits at the intake until every earlier beat has left the
                                                 intake and every earlier TU, queued ones included, has
                                                 written its residual. Later TUs use the new settings, earlier
                                                 ones never do.
Two accesses to one residual bank in one cycle   Served by fixed priority: retire read, row-pass write,
                                                 column-pass write, row-pass read. Order between units is free,
                                                 because each bank belongs to one unit. The result does not
                                                 depend on the order, because the passes never access one word in
                                                 the same cycle, the row pass reads an intermediate row only
                                                 after the column pass has finished writing it, and a partial
                                                 write changes only its own lanes.
A write that covers part of a chroma bank word   The bank reads the word and writes back the merge in two
                                                 consecutive grant cycles, and grants no other access between
                                                 them. The other lanes keep their value, so TUs that share a
                                                 word (a 2-wide TU and its neighbour, a 4-wide TU at an offset
                                                 of 2, a joint Cb-Cr write next to another TU) never overwrite
                                                 each other. Luma banks only ever see whole words. A whole-word
                                                 write takes one grant, as in release 1.1.
Joint Cb-Cr derived residual                     Written into the other chroma bank in the same cycle as the coded
                                                 one, with the same lanes. No TU of the other component stands at
                                                 that place.
A filling unit and a retiring unit               Independent: each has its own six banks.
Two TUs of one component written at one place    Stream error. The residual of both TUs is not specified
                                                 anywhere in their areas (in both chroma planes for a joint
                                                 Cb-Cr TU), and both areas are covered.
A request for a rectangle that cuts a TU, or     Stream error. The answer is still the rectangle in raster
for one that `Requests and residual`_ does not   order: each sample gives the residual of the TU that covers
list                                             it, and zero where no header covered it. Every sample counts
                                                 toward the unit's release, so a rectangle requested twice
                                                 releases the unit early.
Requests of one unit whose rectangles overlap    Stream error. Each request is answered in full, so the unit
(release 2.1 rectangles of single chroma TUs     is released before its last requests, and those are answered
beside a release 2.0 rectangle around them)      from the next unit. In the P-slice split of `Requests and
                                                 residual`_, the 8x8 rectangle of the inter TU after the three
                                                 intra TUs releases the unit 48 samples (12 beats) early for
                                                 each chroma component requested that way.
Two chroma rectangles of release 2.1 in one      Independent. Each answer reads only its own rows, and
band of 4 rows (a 2-row TU above a 4-row TU at   coverage is kept per 2x2 quad, so a rectangle never returns
a y of 2, for example)                           residual of a TU in the other rows of the band. Release 2.0.1
                                                 decodes bit 9 of a chroma request as 32 rows, so it answers a
                                                 rectangle at a y of 2 mod 4 from 30 rows lower, outside the
                                                 plane.
A chroma request in a 4:0:0 unit                 Stream error. It is answered in full with zeros and counts
(release 2.3.1)                                  toward the unit's release, so the unit is released that many
                                                 beats before its last luma beat, and the rest of its luma is
                                                 answered from the next unit.
Bit 11 set while reconstruction still requests   Stream error. Each unit is released after its luma. The dummy
dummy chroma for every unit (release 2.3.1)      chroma requests are then answered from the next full unit and
                                                 count toward its release, so that unit is released 512 beats
                                                 early (384 for 64x48), and every later request is answered
                                                 from the wrong store. Set bit 11 only with a reconstruction that
                                                 requests no chroma in 4:0:0 units.
A configuration packet, header or unit-end beat  Stream error, not specified. The intake holds a configuration
inside a grouped ISP CU                          packet until the pipeline is idle, which it is not while the
                                                 group waits for its beats, so the stream can stop for good.
===============================================  ===============================================================

Reset
-----

``rst_n`` is the only reset and acts on the rising edge of ``clk``. Until
``rst_n`` is first sampled low, the outputs are not specified. From the
first edge at which it is sampled low until two cycles after it is first
sampled high again, ``coef_ready``, ``req_ready`` and ``res_valid`` are low,
so that no port accepts or offers a transfer while the logic behind it is in
reset. A beat that moved at the edge where ``rst_n`` was first sampled low is
dropped with the rest. The reset drops every queued beat, TU, open grouped
ISP CU, unit and coverage entry, and restores the picture settings
to 10-bit, scaling lists off, CSign +1 and 4:2:0. A beat or request
presented in the first cycle after the reset ends waits until ready rises and
is then processed normally.

Scan
----

In shift mode (``scan_en`` = 1, ``clk`` at 10 ns) the eight chains shift from
``scan_in[i]`` to ``scan_out[i]``. Every flop is a scan flop whose only output
is inverted, so a chain inverts every value at each stage. The chains exist only in the
netlist after placement, where ``scan_out`` carries the last flop of each
chain. In the RTL ``scan_out`` is tied low.
