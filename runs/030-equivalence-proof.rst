Equivalence proof of every compare point
========================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by
register. A point that its proof leaves undecided is compared over 64 random
runs of 20,000 cycles instead, and the check passes with a note. On release
2.2 the release run gave::

    PASS  rtl          7 of 7 items passed, 1527 s
            note: not a full proof: 736 of 37913 compare points rest on 20000 random cycles (u_dequant.gen_s3[0].stage_register[10], ...)

This record finds the cause, gives the three attempts to remove it and the
cell count that sign-off and synthesis report for release 2.2. Every check
below ran as ``signoff run CONFIG --only rtl --out FOLDER``, each in its own
folder, with a copy of ``signoff/iqt.toml`` whose ``[files]`` name the netlist
under test. The check needs a layout database, so a synthesized netlist is
judged on the DEF of the floorplan stage (``flow/floorplan.tcl``), which
holds that netlist with the macros placed and the taps added.

Release 2.2
-----------

On release 2.2's synthesized netlist (the same file, byte for byte, as a
synthesis of ``2eda46b``) the check gave::

    registers pass 11381 of 12103 registers' next states proved equal to the RTL
    random    pass 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 722 of 37913 compare points rest on 20000 random cycles (u_dequant.gen_s3[0].stage_register[10], ...)

The 37,913 points are 52 outputs, 12,103 register next states, the clocks
and the resets of 12,081 flops, and 1,596 macro inputs. Every undecided
point is a register next state. ``points.txt`` in the check's folder lists
them by cone:

=============================================  ======  ==========================
Registers                                      Points  Cone
=============================================  ======  ==========================
``u_pass_col`` and ``u_pass_row`` lanes'       456     16 × 7 bit product
``product`` (24 lanes, 19 bits each)
``u_dequant.gen_s5`` (half products)           178     23 × 4 bit products
``u_dequant.gen_s3`` (level times levelScale)  76      16 × 7 bit product
``u_retire.size_area``                         4       5 × 5 bit product
``u_retire.rd_keep``, ``rd_valid``,            8       coverage map reads, counts
``u_pass_row`` loader ``position``, chunk
fields, ``u_dequant`` slot ``shift``
total                                          722
=============================================  ======  ==========================

So the dequantizer's stage registers are only part of it: every product of
the design is undecided in its upper bits, and the note names the
dequantizer only because its registers sort first. The check hands such
points to a SAT sweep with a limit of 3,000 conflicts each. The RTL side
builds a product operator as rows of AND gates in an adder tree of its own,
while synthesis builds its own tree, by its cells mostly from radix-4
digits. The two netlists then share no inner node of the product, and each
upper product bit is a whole multiplier miter for the solver. A lone 16 × 7
product, synthesized with the flow's settings and swept with the same limit
against the RTL as the check reads it, left 15 of its 23 bits undecided.
The eight control bits differ from run to run and lie near the limit.

Attempts
--------

1. Synthesis without the rewrites that are hardest to prove, a synthesis
   option set in the synthesis script. The netlist shrank by 9.2 µm² and grew by 192
   cells, and the check still left 718 points undecided, the same products.
   The option did not change the form of a product, and synthesis documents
   no setting that picks one. The script already keeps register names. A
   kept module boundary was not tried, since the check compares at
   registers and cuts at names only in loops, so a boundary inside a cone
   gives it no cut point.
2. The RTL writes every product out (``rtl/iqt_multiply.v``): radix-4
   digits of the unsigned operand, a row of 0, a or 2a for each, inverted
   for a negative digit, the rows added in carry-save form and one adder at
   the end. Synthesis does not read a written-out product back into an
   operator, so its netlist keeps the partial sums, and the RTL side reads
   the same gates. The lanes, the dequantizer's two product stages and
   retire's unit area use it. The first form added the sign-extension
   constant and the negation bits as two more rows. The check proved every
   point, with no note, in 250 s against 802 s. The netlist grew by 183.7
   µm² and 2,264 cells, past release 1.1's goal of 63,500 cells.
3. The same structure with the constant folded into the bits above each
   row's inverted sign, and each negation bit in the two free low bits of
   the next row, so a 16 × 7 product adds four rows in two carry-save
   levels rather than six in four. The check proved every point, with no
   note, in 311 s. The netlist is 116.7 µm² and 1,253 cells larger than
   release 2.2's.

The change keeps every register and pipeline stage. The cycle comparison
with release 2.1's RTL (``make check-cycles``) passed on all three case
sets (12, 12 and 11 runs identical to ``f0b6292``), ``make unit`` passed
after the unit tests' file lists took the new module, and sign-off's
``design`` and ``bench`` checks passed on the RTL (worst throughput 0.72727
samples a cycle, as before).

=====================================  =========  =========  =========  =========
Synthesis and proof                    2.2        1          2          3
=====================================  =========  =========  =========  =========
Cells, synthesis report                62,517     62,709     64,781     63,770
Cells, sign-off's ``synth_cells``      62,499     62,691     64,763     63,752
Area, synthesis report (µm²)           18,106.4   18,097.2   18,290.1   18,223.0
Standard-cell area (µm²)               7,986.8    7,977.5    8,170.4    8,103.4
Registers                              12,081     12,081     12,081     12,081
Worst slack, synthesis estimate (ps)   −338.7     −312.2     −258.2     −282.1
Undecided points, synthesized netlist  722        718        0          0
Time of the ``rtl`` check              802 s      741 s      250 s      311 s
=====================================  =========  =========  =========  =========

The standard-cell area is the synthesis report's area less the 18 macros
(10,119.6 µm²). Attempt 3 by unit, from ``flow/report_units.tcl``:

==================  ============  ============  ==============
Unit                2.2 cells     3 cells       Area (µm²)
==================  ============  ============  ==============
``u_dequant``       7,513         8,089         961.2 → 1,012.4
``u_pass_col``      19,158        19,360        2,300.1 → 2,328.7
``u_pass_row``      23,892        24,285        3,021.2 → 3,058.1
other units         11,936        12,018        1,704.4 → 1,704.2
==================  ============  ============  ==============

Placed netlist
--------------

``make flow-place`` took attempt 3 through scan stitching and detailed
placement with four threads. The placement's repair ended at +26.8 ps
(release 2.2's placed stage: +27.0 ps), with 9,272.1 µm² of movable cells
against 9,173.0 µm², and ``make flow-check`` passed in both modes.
The ``rtl`` check on the placed DEF, with its scan flops and eight chains
held in functional mode as ``[[inserted]]`` says, proved every point with
no note, in 336 s::

    PASS  rtl          6 of 6 items passed, 336 s
    registers pass 12103 of 12103 registers' next states proved equal to the RTL
    macros pass 1596 of 1596 macro inputs proved equal to the RTL

Release 2.2's placed DEF (from an export of ``2eda46b``, so that the check
read release 2.2's RTL) gave, in 858 s::

    note: not a full proof: 733 of 37913 compare points rest on 20000 random cycles (u_dequant.gen_s3[0].stage_register[10], ...)

Products account for 715 of them (714 on the synthesized netlist) and
control bits for 18 (8): chunk fields of the row pass, the dequantizer's
slot ``shift``, ``rd_keep`` and ``rd_valid``.

Cell count of release 2.2
-------------------------

Sign-off's ``size`` check counts 62,499 cells in release 2.2's synthesized
netlist (``synth_cells``), and synthesis reports 62,517. The netlist holds
62,517 instances, of which 18 are the macros: thirteen ``fakeram_256x64``,
four ``fakeregfile_128x64`` and one ``fakeram7_64x28``. Synthesis counts
them as cells, and sign-off counts standard cells only, as the project's own
unit report does (total 62,499). Tie cells (one high, one low) and the 406
clock gates are in both counts. Sign-off's ``logic_cells`` (62,274) leaves
out 186 buffers, 37 ``HB1xp67`` cells and the two tie cells as well, which
together make the difference of 225. No fill or tap cell is in either,
since both counts read the netlist before the floorplan.

Decision
--------

Release 2.3 keeps release 2.2's RTL, and ``f8d78b7`` takes the multiplier
form of ``bb27a8b`` back out. Attempt 3 proves every point, but it misses
release 1.1's goal of at most 63,500 cells after synthesis by 252 cells
(63,752 in sign-off's count), which sign-off's ``goals`` check holds, and it
takes 116.7 µm² of the about 450 µm² that release 2.3 had free below 52.0% of
the L before its spare cells, which took 344 µm² (runs record "Spare cells of
release 2.3"). The item stays open in the README with the count and the
cause: 722 points on release 2.2's synthesized netlist, 733 on its placed
netlist and 730 of 37,938 in release 2.3's run rest on random
cycles, the upper bits of every product of the design.

The check did not run on a routed netlist of the change, nor did a full run
of the flow or sign-off.
