Area measures of release 2.2
============================

Release 2.1 fills 53.99% of the L with 10,724.1 µm² of cells. At 52.0% the
cells may take 9,939.6 µm² (0.52 × 39,328.0 − 10,340.5 − 170.4), so 784.5
µm² had to go. This record weighs the measures of the specification's
section "Release 2.2" on runs to the final layout, and gives the first
attempt, which combines them. Every figure of cell area comes from
``scripts/cell_classes.py`` on the final DEF; the utilization is the same
figure that the design-target check reads.

Release 2.1 by class
--------------------

Releases 2.0.1 and 2.1 were rebuilt from ``d798f9b`` in a fresh worktree
(runs record "Retire read cycle in releases 2.0.1, 2.1 and 2.2"), and both
final DEFs equal the release runs' checksums. On release 2.1's DEF::

    class                              cells       um2   share  synth um2
    logic                              49322    5364.4   50.0%     5310.4
    flops                              12081    4425.3   41.3%     3524.3
    repair buffers and inverters        4272     318.2    3.0%        0.0
    hold buffers                        3820     302.7    2.8%        0.0
    clock tree buffers                   835     201.0    1.9%        0.0
    clock gates                          406     112.5    1.0%      112.5
    cells                              70736   10724.1
    logic: 5078.8 um2 synthesized and kept, +14.3 um2 by resizing, 271.2 um2 new from repair, 231.6 um2 of synthesized logic removed
    utilization over the L 53.99%, cells allowed at 52.0% 9939.6 um2, +784.5 um2 against it

The design-target check on release 2.1's final database fails, as it must
under the new bound::

    FAIL utilization over the L     53.99% (cells 10724.1, taps 170.4, macros 10340.5 um2), target at most 52.0%
    design_targets: FAIL, 1 checks missed

The hold buffers, each followed to the pin it serves::

    1784  scan input
    1144  SRAM input
     627  SRAM input through logic
     117  flop data through logic from an input port
     108  flop data
      40  other, mostly SRAM input through logic

So 1,801 serve SRAM inputs and are counted as fixed, 1,791 serve scan inputs
in shift mode, and 228 serve port and flop paths.

Runs
----

Each run went from synthesis to the final layout with eight threads
(``make flow-final``), about five minutes each. The table gives each class
against release 2.1 and the planned share of its measure.

=============================  ========  ========  ========  ========  =======
Class (µm²)                    2.1       Run 4     Run 5     Attempt   Share
                                                             1
=============================  ========  ========  ========  ========  =======
logic                          5,364.4   5,294.4   4,270.1   4,369.4   504
flops                          4,425.3   4,418.3   4,419.0   4,423.1   0
repair buffers and inverters   318.2     239.2     309.0     300.9     80
hold buffers                   302.7     133.2     66.8      94.0      165
clock tree buffers             201.0     165.4     177.5     186.1     35
clock gates                    112.5     112.5     112.5     112.5
cells                          10,724.1  10,363.0  9,354.8   9,485.9
utilization over the L         53.99%    53.08%    50.51%    50.85%
cells after synthesis          61,661    61,086    63,559    62,517
=============================  ========  ========  ========  ========  =======

Run 4 (``e3f3b83``, 2026-12-22 15:34) holds measures 1 to 3 and the mapping
at the most effort. It repeats a run of the same content made before the
shares were set, whose logs were not kept, to the same cell area. The
``scan_en`` multicycle and the chain order took 79.0 µm² of repair and 169.5
µm² of hold buffers, the branch buffers 35.6 µm² of the tree, and the mapping
70.0 µm² of logic. The chain order cut the links between flops on different
clock nets from 8,264 to 943. The utilization stayed at 53.08%, 423.3 µm²
over the bound, which the plan then gave to the registers.

Before run 4, a run with power recovery after the timing repair at placement
changed no cell at placement, so that step was left out. A run before that
one, also without kept logs, gave 10,412.8 µm² with measures 1 and 2 alone.

Run 4's synthesis showed where the logic goes: 9,403 inverters (418 µm²),
about 5,000 of them behind a flop, whose only output is inverted, and 1,300
in front of a flop's data pin, 5,761 XOR and XNOR cells of x2 drive (0.160
µm² each) and 2,533 majority cells (0.131 µm²).
The library has inverting cells of xp5 and xp67 drive for most of these
(XOR2xp5 0.131 µm², MAJIxp5 0.102 µm², AOI21xp5 0.073 µm², NAND2xp5 0.058
µm²), which the flow had barred as the platform's defaults do, to ease
routing. Run 5 (working tree from ``e3f3b83``) let synthesis and the layout
take every xp cell. The logic fell by 1,024 µm², the block routed with no
violation, and setup and hold closed (+18.2 ps at SS, +9.4 ps at FF). Its
synthesized netlist had 63,559 cells, over release 1.1's goal of 63,500,
because the xp33 cells split the logic into more and smaller gates.

Synthesis alone then compared two ways to bar the weakest cells::

    xp33 barred                        cells 62517  area 18106.386
    xp33, xp25, xp2 and xp75 barred    cells 62451  area 18122.978
    every xp cell (run 5)              cells 63559  area 18025.306
    no xp cell (run 4)                 cells 61086  area 19023.978

The flow bars the xp33 cells alone. The plan's shares were set again before
the first attempt: measure 4 takes 504 µm² and the registers none.

Registers
---------

Synthesis at high effort without kept registers (``set_keep_registers``
left out, the register policy still ``keep``), and once with the register
policy ``free``, listed each register bit that it drops and why. Both kept
about 11,800 of the 12,081 flops::

    class                 bits   examples
    equal to another      244    the reset copies, the lanes' accumulate and step copies,
                                 the column pass's matrix entries (63), the output words' halves
    constant from reset    49    the row pass's matrix increment (12), issue and chunk fields
    unread                 75    descriptor fields that only constant registers read

The equal bits are mostly copies that the RTL makes on purpose to split a
fan-out, and the rest would give at most about 100 µm² of flops, so the RTL
was not changed. These runs were synthesis only and are not a flow setting.

Attempt 1
---------

``3af327a`` combines measures 1 to 4 in one run to the final layout
(2026-12-22 15:50 to 15:55). Against the shares:

==================================  =======  =========  ===============
Measure                             Share    Class      Gain on 2.1
==================================  =======  =========  ===============
1 ``scan_en`` multicycle            80       repair     17.3
2 chain order                       165      hold       208.7
3 branch buffers                    35       tree       14.9
4 area mapping with small cells     504      logic      995.0
5 registers                         0        flops      2.2
total                               784                 1,238.2
==================================  =======  =========  ===============

The cells take 9,485.9 µm², 50.85% of the L and 453.8 µm² under the bound.
Measure 4 overshoots its share by twice, and measures 1 and 3 fall short:
the smaller cells need more repair buffers (300.9 µm² against 239.2 in run
4) and more clock tree buffers (1,037 against 892) than the x1 and x2 cells
did, for the same RTL.

The hold buffers now serve::

     714  SRAM input
     315  scan input
     275  SRAM input through logic
     117  flop data through logic from an input port
     109  flop data
      22  other

The delay cells that hold repair may now take (``HB1xp67`` and up) give more
delay each than a buffer, so even the fixed class at the SRAM inputs fell,
from 1,801 to 997.

The flow's own timing on the final layout::

    u_pass_row.g_lanes[8].u_lane.difference[27]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1124.4 1099.9   24.5 (MET)
    u_pass_row.g_context[0].info_low[6]$_DFF_P_/SI (SDFHx2_ASAP7_75t_SL)  154.5  163.4    8.8 (MET)
    route: 0 violations left
    SLVT 6607 cells, 9.6%

Its own checks passed the scan shift, the four-state check, the design
targets and the pins, and failed the clock report::

    FAIL slow: clock at the notch           port register mean 208.9 ps, handed off at 198.0, within 5
    FAIL fast: clock at the notch           port register mean 137.3 ps, handed off at 126.4, within 5

The clock at the notch
----------------------

The tree is asked for the port registers 32 ps ahead of the other sinks
(``notch_clock_advance``), and the routed design's own stage swaps the root
buffers between LVT and SLVT to bring their mean within 1.5 ps of 198.0 ps.
With the smaller cells the tree came out later: the port registers' mean was
217.8 ps after the tree and 208.9 ps after routing, with both root buffers
already SLVT, so the stage had nothing left to take::

    eco: port registers' mean 208.9 ps at SS, 137.3 ps at FF, notch at 198.0 and 126.4
    eco: 2 clock buffers carry every sink's clock
    eco: port registers' mean 208.9 ps at SS, 137.3 ps at FF after the swaps

The tree builds only part of an asked advance, so the advance was measured
on runs of the same tree (working trees from ``3af327a``, two at a time with
seven threads each), and the clock report read on each final layout:

=======  ==============  ==============  ============  ==========  ==================================
Advance  Mean after the  Mean after      SS and FF     Global      Clock report
(ps)     tree, SS (ps)   routing and     in the clock  skew, SS
                         swaps, SS (ps)  report (ps)   (ps)
=======  ==============  ==============  ============  ==========  ==================================
32       217.8           208.9           208.9, 137.3  70.5        fails the notch
36       205.4           196.7           196.7, 126.9  74.3        passes
38       199.6           196.1           196.1, 125.3  76.4        passes
43       197.7           196.8           196.8, 124.6  82.3        fails the skew
48       188.5           193.1           193.1, 122.8  79.2        passes, 0.8 ps from the skew limit
=======  ==============  ==============  ============  ==========  ==================================

At 43 ps the latest sink arrived at 300.0 ps, against 284.1 to 289.6 ps in
the other runs, and the global skew failed. That run's tree was not traced
further. At 48 ps the root swaps could not bring the mean back within 1.5 ps. An advance of 36
ps needs no swap, keeps 5.7 ps of the skew limit, and is the flow's setting
from ``c12515e``. Its layout takes 9,490.5 µm² of cells (50.86%), with +22.9
ps of setup slack at SS and +9.5 ps of hold slack at FF in the flow's timing.

What was not done
-----------------

- No register of the RTL was changed, so the specification's check of each
  register group for unreachable bits and narrower storage was made only as
  far as synthesis finds constant and equal bits. A range analysis of the
  lanes' sums and the dequantizer's stages was not made.
- The xp cells were weighed on this block alone. They are the library's
  weakest drives, and the routed design kept 0 violations, but no
  other block was tried.
- The logs of the first two weighing runs were not kept; their figures above
  are those noted at the time.
