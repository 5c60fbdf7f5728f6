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
``req_data``            in    16    requested TU (see `Requests and residual`_)
``res_valid``           out   1     residual beat valid, from a flop
``res_ready``           in    1     residual ready
``res_data``            out   48    four 12-bit residual samples, first sample in bits 11:0
``res_last``            out   1     last beat of the requested TU, from a flop
======================  ====  ====  ===============================================

Every output comes straight from a flop. Each input goes to a flop with at most
its handshake's enable logic in front. Because ``coef_ready`` and
``req_ready`` are registered, each of those interfaces has a two-entry skid
buffer, and ready can fall one cycle after the buffer's second entry fills.

Coefficient stream
------------------

The entropy decoder sends, for each 64x64 pipeline unit, the TU headers and
coefficient beats of every TU that has coefficients, in parse order, and then
one unit-end beat. Configuration packets may stand between units and between
TUs.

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
12:10      log2 of the TU width, 2 to 6 (chroma 2 to 5)
15:13      log2 of the TU height, 2 to 6 (chroma 2 to 5)
17:16      horizontal transform: 0 DCT-II, 1 DST-VII, 2 DCT-VIII, 3 transform skip
19:18      vertical transform, coded the same way
22:20      coded region width in 4x4 groups, minus 1
25:23      coded region height in 4x4 groups, minus 1
32:26      qP, the quantization parameter of the component (Qp'Y, Qp'Cb, Qp'Cr or
           Qp'CbCr, which include the bit-depth offset), 0 to 75
33         1 for an intra TU, 0 for an inter TU; selects the scaling matrix
35:34      joint Cb-Cr mode (TuCResMode), 0 when joint coding is off
36         dependent quantization is used in the slice (sh_dep_quant_used_flag)
37         the levels are already dequantized (a block with LFNST, scaled and
           transformed upstream); the scaling step passes them through
63:38      zero
=========  =====================================================================

The coded region holds every 4x4 group that can carry a nonzero level. It is
the group columns 0 to min(Wg − 1, xL + yL) and group rows 0 to
min(Hg − 1, xL + yL), where (xL, yL) is the group of the last significant
coefficient. Wg and Hg count the groups that survive zero-out: at most 8 on a
side of a DCT-II, at most 4 on a side of a DST-VII or DCT-VIII, and
the whole side under transform skip. Every group before the last one in
diagonal scan lies in this region.

The header obeys these rules, and the unit does not check them:

- Transform skip is coded in both directions or in neither, on TUs of at most
  32x32 samples.
- DST-VII and DCT-VIII stand only on sides of at most 32 samples.
- A joint Cb-Cr TU is sent once, as Cb for modes 1 and 2 and as Cr for mode 3.
  No TU of the other chroma component is sent at that place.
- TUs of one component in one unit do not overlap.

Coefficient beats
~~~~~~~~~~~~~~~~~

A coefficient beat (``coef_kind`` = 0) carries one row of four levels of one
4x4 group. ``coef_pos[7:5]`` is the group column, ``coef_pos[4:2]`` the group
row and ``coef_pos[1:0]`` the row inside the group. ``coef_data[15:0]`` is the
leftmost level of the row and ``coef_data[63:48]`` the rightmost. Levels are
signed 16-bit values of TransCoeffLevel after the dependent quantization
mapping. The entropy decoder keeps the dependent quantization state and
accumulates the levels of BDPCM blocks, because both follow the scan order.
For a TU with header bit 37 set, the values are final scaled coefficients.

After its header, a TU sends every row of every group of its coded region
exactly once, all-zero groups included, in any order. Its last beat has
``coef_last`` = 1.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet has ``coef_kind`` = 2 on every beat and ``coef_last``
on its final beat. Its first beat holds an opcode in bits 7:0.

======  =========================================================================
Opcode  Packet
======  =========================================================================
1       Picture settings, one beat. Bit 8: bit depth is 10 (1) or 8 (0). Bit 9:
        scaling lists are enabled. Bit 10: the joint Cb-Cr sign CSign is −1 (1)
        or +1 (0).
2       Scaling-list write. Bits 15:8 of the first beat give a word address.
        Each following beat is one 64-bit word, written to that address and
        the ones after it.
======  =========================================================================

A packet with any other opcode is read and dropped. The scaling-list store has
256 words of eight 8-bit entries. ScalingMatrixRec of matrix id k (0 to 27, as
H.266 numbers them) occupies words 8k to 8k + 7; word 8k + j holds row j
(the vertical index) and byte i of that word (bits 8i + 7 to 8i) the entry of
column i. The 2x2 and 4x4 matrices use the top-left part. The DC values of
ids 14 to 27 are the bytes of words 224 and 225, id 14 in byte 0 of word 224
and id 22 in byte 0 of word 225.

After reset the picture settings are 10-bit, scaling lists off and CSign +1.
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

Reconstruction requests every TU of the unit that lies inside the picture, coded
or not, in prediction order: all luma of the unit before its chroma. A request
names one TU.

=========  ==========================================================
Bits       Field of ``req_data``
=========  ==========================================================
1:0        component: 0 luma, 1 Cb, 2 Cr
5:2        TU x inside the unit's plane of that component, in units of 4 samples
9:6        TU y, likewise
12:10      log2 of the TU width
15:13      log2 of the TU height
=========  ==========================================================

The answer is the TU's residual, width × height / 4 beats in raster order:
row 0 from left to right, then row 1, and so on. Each beat holds four
horizontally adjacent samples, the leftmost in bits 11:0, as signed 12-bit
values. ``res_last`` marks the final beat.

A TU that sent a header returns its residual. A TU whose top-left 4x4 entry
was not set by any header of the unit returns zeros. A joint Cb-Cr TU sets
the entry of both chroma components. The residual is clipped to 12 bits. This
loses nothing, because reconstruction at bit depths up to 11 clips the sum of
prediction and residual to the sample range anyway.

From the cycle in which a request is registered, the first beat of its answer
leaves within five cycles when ``res_ready`` is high and the unit is full.

Pipeline units
--------------

The unit holds the residual of two 64x64 pipeline units. One unit fills from
the coefficient stream while the other one retires to reconstruction. A unit
is full when its unit-end beat has passed through the whole pipeline, which
means that every TU before it has been written in full. Requests are
answered from the oldest full unit. That unit is released, and its store
becomes free, after width × height × 3/2 samples have left for it, counted
from its unit-end beat (6,144 for a whole unit, 4,608 for a 64x48 unit).
The next request then belongs to the next unit.

Where requests meet
-------------------

The unit settles every case in which two requests or two writes can meet on
one address or resource as follows.

===============================================  ===============================================================
Case                                             Outcome
===============================================  ===============================================================
A request arrives before its unit is full        It waits in the request register. ``req_ready`` stays low once
                                                 the skid buffer is full. It is answered when the unit is full.
A third unit starts while two are held           Its first beat waits at the intake (``coef_ready`` low) until the
                                                 retiring unit is released.
A configuration packet behind TUs in flight      It waits at the intake until every earlier beat has left the
                                                 intake and every earlier TU, queued ones included, has
                                                 written its residual. Later TUs use the new settings, earlier
                                                 ones never do.
Two accesses to one residual bank in one cycle   Served by fixed priority: retire read, row-pass write,
                                                 column-pass write, row-pass read. Order between units is free,
                                                 because each bank belongs to one unit. The result does not
                                                 depend on the order, because the passes never access one word in
                                                 the same cycle and the row pass reads an intermediate row only
                                                 after the column pass has finished writing it.
Joint Cb-Cr derived residual                     Written into the other chroma bank in the same cycle as the coded
                                                 one. No TU of the other component stands at that place.
A filling unit and a retiring unit               Independent: each has its own six banks.
Two TUs of one component written at one place    Stream error. The residual of both TUs is not specified in the rows
                                                 they share, and both top-left entries are marked coded.
A request for a size that differs from the       Stream error. The stored residual at the requested samples is
coded TU at that place                           returned, which is not specified outside the coded TU.
===============================================  ===============================================================

Reset
-----

``rst_n`` is the only reset and acts on the rising edge of ``clk``. From the
first edge at which it is sampled low until two cycles after it is first
sampled high again, ``coef_ready``, ``req_ready`` and ``res_valid`` are low,
so that no port accepts or offers a transfer while the logic behind it is in
reset. A beat that moved at the edge where ``rst_n`` was first sampled low is
dropped with the rest. The reset drops every
queued beat, TU, unit and coded-map entry, and restores the picture settings
to 10-bit, scaling lists off and CSign +1. A beat or request presented in the
first cycle after the reset ends waits until ready rises and is then
processed normally.

Scan
----

In shift mode (``scan_en`` = 1, ``clk`` at 10 ns) the eight chains shift from
``scan_in[i]`` to ``scan_out[i]``. Every flop is a scan flop whose only output
is inverted, so a chain inverts every value at each stage. The chains exist only in the
netlist after placement, where ``scan_out`` carries the last flop of each
chain. In the RTL ``scan_out`` is tied low.
