Clock tree and final layout of release 2.0
==========================================

The netlist of commit ``5232fb1`` (61,894 standard cells, 12,081 flops, 406
clock gates) went through the unchanged floorplan, grid, placement and tree
steps at the frozen outline, with the ECO stage of commit ``cc99bde``. Runs
at six threads (23:20 UTC) and eight threads (00:01 UTC) gave the same final
DEF byte for byte, and the release run of commit ``4b6d7ba``, whose flow
inputs equal ``5232fb1``'s, gave that DEF again.

Tree
----

The tree step asks for the port registers 32 ps and the SRAM clock pins 25 ps
ahead of the other sinks, as in release 1.1. After the tree, on estimated
wires, the port registers' mean arrival was 208.2 ps at SS, 10 ps late, and
the lead trims put every SRAM lead inside the window. The routed wires moved
both: the port registers came to 197.9 ps, and eleven of the 22 SRAM leads
left the window, the longest at 39.5 ps (``u_res_ram_1_y0``) and 39.4 ps
(``u_res_ram_1_y2``)::

    eco: round 1
    eco: 0 idle tie cells, 11 SRAM leads, 0 setup, 0 hold and 0 slew, load or fanout misses
    eco: lead of u_resbank.u_res_ram_1_y0.u_macro/clk from 39.5 to 28.0 ps by sizing 5 trims
    eco: took out trim sram_lead8820 of u_resbank.u_res_ram_1_y2.u_macro/clk, lead 39.4 ps
    eco: round 3
    eco: 0 idle tie cells, 0 SRAM leads, 0 setup, 0 hold and 0 slew, load or fanout misses
    eco: port registers' mean 197.9 ps at SS, 129.8 ps at FF, notch at 198.0 and 126.4

The first ECO round resized the trims of ten pins and took launch trims out
of ``u_res_ram_1_y2`` (the step added in ``cc99bde``, runs record "Area of
release 2.0"). Before that step, a lead past 30 ps whose trims were all at
their fastest kept its lead, because a buffer of the pin's own delayed it
past the window's other end. The port registers came within the notch's
tolerance without a threshold-voltage swap at the root.

Figures
-------

Release 1.1's figures are those of its release run. Both columns come from
the own clock report (``scripts/clock_report.tcl`` for the notch,
``flow/clock_report.tcl`` for the rest) and the design-target check.

=============================================  ==================  ==================
Figure, final layout                           Release 1.1         Release 2.0
=============================================  ==================  ==================
Port registers' mean arrival, SS / FF          199.3 / 126.3 ps    197.9 / 129.7 ps
Clock at the notch, target                     198.0 / 126.4 ps    198.0 / 126.4 ps
Port registers to their mean, farthest, SS     6.3 ps              4.8 ps
Global skew over every sink, SS                72.9 ps             72.3 ps
Sinks                                          11,028              12,103
Latest insertion, SS                           286.5 ps            286.2 ps
SRAM leads, 22 pins                            21.6 to 28.5 ps     21.5 to 27.9 ps
Hold buffers, share of cell area               2.8%                3.4%
SLVT share of cells                            10.1%               7.7%
Cell area                                      9,879 µm²           10,790 µm²
Utilization over the L                         51.8%               54.2%
Router violations after the ECO stage          0                   0
=============================================  ==================  ==================

Every clock target holds. The utilization is 0.2 points past the
design-target check's window and stands in ``signoff/pending`` (runs record
"Area of release 2.0"). The die and all 167 pins equal release 1.1's, by
``scripts/compare_pins.py`` against ``tests/pins/release-1.1.pins``.

Worst setup paths
-----------------

``make report-paths`` on the release layout (01:20 UTC) printed the launch
and capture clock paths of the five worst setup paths at SS, as runs record
"Capture clock on the worst setup paths" did on release 1.1's tree::

    max 1  slack 17.8 ps
      clock at launch 243.8 ps, at capture 208.4 ps, capture minus launch -35.4 ps
      parting at clkbuf_leaf_62_clk/Y after 6 common cells, pessimism removed 26.9 ps
      below it launch 58.1 ps, capture 49.7 ps, capture minus launch -8.4 ps; midway between early and late +2.5 ps
    max 2  slack 20.4 ps
      parting at clkbuf_4_12__f_clk/Y after 5 common cells, pessimism removed 22.4 ps
      below it launch 85.7 ps, capture 70.5 ps, capture minus launch -15.2 ps; midway between early and late +0.4 ps
    max 5  slack 20.9 ps
      parting at clkbuf_2_1_0_clk/Y after 3 common cells, pessimism removed 13.1 ps
      below it launch 156.9 ps, capture 134.3 ps, capture minus launch -22.6 ps; midway between early and late +3.0 ps

All five run from a lane's ``product``, ``step_first`` or ``subtract`` to its
``total`` or ``difference`` in the passes, as on release 1.1's tree. The
35 to 40 ps between launch and capture is again the late launch against the
early capture: midway between early and late, the capture clock comes 0.1 ps
before to 3.0 ps after the launch, and the timer gives back the shared part
above the parting point. What the check pays is the spread below that point,
8.4 to 22.6 ps. In path 1 both registers hang on one leaf buffer and part
only at their two clock gates, whose loads differ (30.6 and 25.6 ps through
the gate). The lanes' launch and capture registers are gated on different
stage valids (the specification's gating rule 2), so each has a gate of its
own, and the tree builder places those gates by location. No change to the
tree was made: the trial of runs record "Capture clock on the worst setup
paths", hanging capture gates on their launch gates' leaf nets, helped the
chosen paths at the cost of their neighbours.
