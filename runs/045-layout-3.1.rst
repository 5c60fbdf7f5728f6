Layout of release 3.1
=====================

The first layout of the two-row groups (``9ffa131``) filled 52.19% of the
L, 73.5 µm² over the 9,940 µm² that 52.0% allows. Synthesis at 833 ps gave
64,515 cells and 18,272.6 µm², against 63,877 cells and 18,196.9 µm² for
the same RTL without the groups, so the groups cost about 75 µm² before the
flow's scan flops, tree and repair. Five runs to the final layout followed,
each at eight threads from the RTL. The flow repeats exactly at a pinned
thread count: the second run of ``2bde329``'s content built the same
netlist and the same 1,366 tree buffers.

=====  ==========================================  ============  =========  ============  ============================
Run    RTL and flow                                Synthesis     Tree       Cell area     Clock report, SS
                                                   cells         buffers    (util.)
=====  ==========================================  ============  =========  ============  ============================
1      ``9ffa131``, spare pitch 17.5 µm            64,515        633 fin.   10,013.1      not kept
                                                                            (52.19%)
2      lookup trims, spare pitch 19.0 µm           64,477        1,366      9,977.6       notch 207.2 ps, skew 71.1
                                                                            (52.10%)
3      lookup trims, spare pitch 17.5 µm           64,477        1,105      10,000.0      notch 196.9 ps, skew 78.1,
                                                                            (52.15%)      two leads over 30 ps
4      3 with one entry register a lane pair,      64,383        784        9,907.2       skew 83.4 ps, lead 7.8 ps at
       pitch 19.0 µm                                                        (51.92%)      ``res_ram_1_y2``
5      ``e67012e``: 4 with 12-bit residual         63,851        889        9,846.5       notch 199.4 ps, skew 75.8,
       registers and the increment trimmed                                  (51.76%)      leads 23.2 to 28.3 ps
=====  ==========================================  ============  =========  ============  ============================

"Tree buffers" counts what the tree builder made (run 1: the tree buffers in
the final layout, since its tree log was overwritten). "Lookup trims" are
the two-row lookup's half phase, its derived increment and its flag from
the data stage, 30 flops fewer.

Diagnosis
---------

The tree builder's result swings by some 80 µm² between runs whose inputs
differ a little: 784 to 1,366 buffers, 8 to 12 levels, and with them the
clock at the notch, the skew and the SRAM leads. Run 2's twelve levels put
the port registers 9.2 ps past the notch's 198.0 ps, and run 4's eight
levels clocked unit 1's north-west banks after their flops, which the lead
trim could not bring back. A layout whose area fits only with a small tree
would pass or fail on that swing. The fix was therefore taken from the
registers, whose area does not swing: synthesis without kept registers
listed the bits that equal another or never change, and among them stood
the column lookups' four entry registers a group, of which only two differ
in a two-row group, the residual samples' sign copies in both output stages
and the matrix increment's zero bit. Run 5 holds 111 flops fewer than run
3, and its synthesis equals the area of the RTL before the groups.

The grid spare islands moved from a pitch of 17.5 µm to 19.0 µm, whose
widest gap of 13.4 µm keeps every cell within 15 µm of a spare of each
type. Runs 2 and 3 differ only in the pitch: 312.2 against 349.1 µm² of
spare cells.

Run 5 on sign-off
-----------------

On the working tree's build of run 5, ``signoff run`` with its layout and
power checks gave at 833 ps::

    figures: synth_cells=63833 cell_area_um2=9846.5 power_mw=60.52 period_ns=0.833
             setup_slack_ns=0.017744 hold_slack_ns=0.005943 clock_and_sequential_power_mw=13.067

and at 943 ps ``power_mw=57.538``, ``setup_slack_ns=0.12774`` and
``clock_and_sequential_power_mw=11.549``. Both goals of the flops and the
clock tree, open since release 3.0, are met, and their rows left
``signoff/pending``. Setup at 833 ps keeps +17.7 ps, 7 ps less than release
3.0, and hold +5.9 ps at FF, 2.7 ps less. The release run (runs record
"Release 3.1 run") rebuilt this layout from the commit.

Not checked
-----------

Runs 1 to 4 were not signed off. Run 1's sign-off was started, but run 2
rebuilt the same folder while it ran, so its figures are not given.
