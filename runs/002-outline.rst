Outline from the first placed area
==================================

The plan's trial outline was a bounding box of 202 µm by 202 µm, from an
estimate of 7,000 µm² of cells. The first placement of the full design, on
the working tree of 2026-12-21 08:04 UTC, filled 61.1% of the L's area of
0.82 × 202² = 33,459 µm², so about 10,100 µm² of cells and taps stood beside
10,340 µm² of macros, against the specification's 52%.

The cells are larger than the estimate assumed: 0.13 µm² a cell on average
after synthesis, and scan flops (SDFH) larger than the plain flops they
replace. The outline was therefore recomputed from the placed area of the next run
(08:29 UTC, 10,283 µm² of cells and taps):

    (10,283 + 10,340) µm² / 0.52 / 0.82 = 48,366 µm², so W = H = 219.9 µm

The flow's default became W = H = 219 µm, which gave 52.4% on the working
tree after ``c5bc06e`` (08:29 UTC). At that size each arm still holds three
columns of two 256x64 banks, with 6 to 7 µm to spare, and the farthest luma
bank's read pins lie 123 µm from the elbow.

========================  =============  =============
Figure                    202 µm         219 µm
========================  =============  =============
L area (µm²)              33,459         39,326
Utilization over the L    61.1%          52.4%
Placed WNS, SS, func      −81.6 ps       −89.0 ps
Placed TNS, SS, func      −8,408 ps      −7,795 ps
========================  =============  =============

The outline is not frozen. It follows the placed area again at RTL freeze,
together with the pins. Clock tree, hold buffers and timing repair will add
area that this figure does not contain yet.
