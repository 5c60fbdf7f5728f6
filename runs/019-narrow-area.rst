Area of release 2.0
===================

The first synthesis of release 2.0 (commit ``c62c29f``, runs record "First
synthesis of release 2.0") had 64,998 standard cells against the goal of
63,500, and its first routed layout filled 54.8% of the L at the frozen
219 µm outline, against the specification's 52% and the design-target
check's window of 2 points. The architecture had estimated the 2.0 additions
at 4,000 to 5,000 cells; they were 8,350. Each RTL step below was run through
the whole bench, the cycle comparison with release 1.0, the unit tests, the
four-state check and placement before it was taken.

Step 1: retire and banks
------------------------

Retire set each coverage entry from its own copy of the mark's area, two
cells an entry over 1,536 entries. The area is now formed once and shared by
the six maps, and an entry loads ``entries | mark_area``, which equals the
old input whenever the entry's gate is open. The banks decoded a joint
Cb-Cr word on the luma banks, which the passes never address, and every
register that drives a macro pin needed an inverter behind its flop, since
the kit's scan flops have only an inverted output. The luma banks no longer
decode the joint word, and the bank address and whole-word data registers
hold their complement (``address_inverse``, ``data_inverse``), so the macro
pins take the flop outputs with no inverter (commit ``7b3a437``).

Step 2: passes
--------------

The column pass copied every landed chunk that held partial writes into a
second result stage (384 result flops, 119 description flops and 13 gates),
so that the next chunk did not wait for the chroma banks' read-modify-writes.
The next chunk now waits in the lane accumulators instead: its sums stay
there while words of the chunk before are pending, and it lands in the cycle
its results load. The output stage's ``a − b + offset`` became ``a + ~b +
offset + 1`` (commit ``75d5214``). Without either stage the chroma-only
segment of 4x8 CUs fell to 0.571 samples a cycle; with the parked chunk it
keeps 0.761.

Step 3: complement storage, not taken
-------------------------------------

About 5,000 inverters of the netlist stand right behind a flop output. Two
trials held more registers as their complement: the coefficient buffer's
macro inputs, the scaling list's inputs and four dequantizer stages
(61,017 cells), and the passes' write data, chunk fields and issue copies
(61,062 cells). Each took out more than 800 cells, but an inverter is about
0.044 µm², and placement's timing repair resized thousands of cells around
the changed paths: the placed area moved by −24 µm² and +74 µm², and the
synthesis estimate kept 0 and 1 ps of its margin. Neither trial was taken.

Step 4: placement margin, not taken
-----------------------------------

Placement repairs setup up to a margin of 10 ps at the slow corner, to leave
room for the tree and the routed wires. A layout of ``5232fb1`` with a
margin of 5 ps placed 42 µm² smaller, but its final cell area came out
10,810 µm² against 10,790, and the port registers' mean arrival 205.8 ps
at SS, 7.8 ps past the notch, which the root buffers could not bring back.
The margin stayed at 10 ps.

Figures
-------

Cells are standard cells after synthesis without the 18 macros, from the
flow's report by unit. The whole-design count of one RTL repeats exactly, but
a small change of the RTL moves the count of untouched units by up to a few
hundred cells.

=====================  ===========  ===========  ===========  ===========
Unit                   Release 1.1  ``c62c29f``  ``7b3a437``  ``5232fb1``
=====================  ===========  ===========  ===========  ===========
intake                 407          408          406          405
dequantizer            7,125        7,247        7,313        7,538
coefficient buffer     1,093        1,324        1,316        1,308
column pass            16,299       20,440       20,189       19,095
row pass               22,197       22,906       22,813       23,149
residual banks         4,125        4,484        3,862        3,853
retire                 4,853        7,619        5,992        5,985
reset and top level    550          570          555          561
total                  56,631       64,998       62,446       61,894
=====================  ===========  ===========  ===========  ===========

The release 1.1 column is runs record "Gated synthesis" less its macros.
The layouts of the three 2.0 netlists, each at the frozen outline with the
flow of their commit, gave these figures (cell area as the design-target
check counts it, without the taps of 170 µm²).

=========================  ============  ============  ============
Final layout               ``c62c29f``   ``7b3a437``   ``5232fb1``
=========================  ============  ============  ============
Cell area                  11,174 µm²    11,054 µm²    10,790 µm²
Utilization over the L     55.1%         54.8%         54.2%
Hold buffers               2.8%          3.6%          3.4%
Clock at the notch, SS/FF  204.5/131.9   198.8/128.6   197.9/129.7
Skew over every sink       73.6 ps       69.4 ps       72.3 ps
SRAM leads outside 20-30   2             0             0
=========================  ============  ============  ============

The ``7b3a437`` layout went through sign-off (every check but ``record``
passed, and ``record`` only found the release 1.1 figures in
``runs/signoff.csv``): setup +20.5 ps at SS, hold +6.7 ps at FF, 59.90 mW,
flops and tree 12.31 mW. On that layout the ECO stage first left one SRAM
lead at 31.8 ps, because a buffer of the pin's own delayed it past the
window's other end. A routed lead past 30 ps now takes out launch trims one
at a time first (commit ``cc99bde``), which brought it to 23.8 ps.

Not checked: the placed area of each step was read from the placement's log
only, and the hold-buffer share varies by a point between layouts of almost
the same netlist.
