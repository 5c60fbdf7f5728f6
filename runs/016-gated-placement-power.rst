Placed timing and power estimate of the gated design
====================================================

Before the gated design was routed, its placement was timed and its power
was estimated from the workload's activity. The placed figures below come
from the release run's placed database (``a440fc6``), whose placed area the
first gated placement also gave, and from a placed database of release 1.0's
flow (``dd8cd4e``) rebuilt beside it.

==========================================  ==============  ==============
Figure, placed design                       Release 1.0     Release 1.1
==========================================  ==============  ==============
Cells and area after placement repair       20,654 µm²      19,920 µm²
Placement repair's last row, slack          +26.0 ps        +24.8 ps
Worst setup, functional, ideal clocks       –               0 violations
Worst hold, functional, ideal clocks        –               +24.6 ps
==========================================  ==============  ==============

The placement repair closes setup at the slow corner with a margin of 10 ps
in both designs, so the placed slack says little about the routed one. The
gated design is 734 µm² smaller as placed, most of it the hold multiplexers
of the row window and the records.

Power estimate
--------------

Sign-off's power check needs a routed design: run on the first gated tree's
DEF, it stopped with ``extraction found no routed net``. The estimate was
therefore made from the workload's activity on the RTL and release 1.0's
power report. ``make gate-activity`` ran the workload on the gated RTL and
counted, for each gate, the clock edges with its enable high. Weighted by
flops, a gated flop is clocked on 28.04% of the 255,762 edges. Release 1.0's
report gave 1.16 µW for a flop whose data never toggles, so the 9,882 gated
flops were expected to save about 9,882 × 1.16 µW × 0.72 = 8.3 mW of their
15.94 mW, which put the flops near 7.7 mW and the total near 65 mW before
any saving in the tree. The leaf nets below the gates and the gates
themselves were not estimated.

=====================================  =============  =============  =============
Figure, TT, workload run               Release 1.0    Estimate       Release 1.1
=====================================  =============  =============  =============
Flops                                  15.94 mW       about 7.7 mW   7.71 mW
Clock tree                             6.41 mW        not estimated  5.26 mW
Total                                  73.35 mW       about 65 mW    63.54 mW
=====================================  =============  =============  =============

The release 1.1 column is the release run's sign-off power check. The flops'
estimate held within 0.1 mW. The tree took 1.2 mW less than in release 1.0,
which the estimate left out.

Not checked: no power figure was taken at global route, and the estimate
left out the glitch power that sign-off also leaves out.
