Gated layouts to the release flow
=================================

Four layouts of the gated design went from synthesis to GDS before the
release run, each on a working tree of the ``tree`` branch with eight
threads, in about ten minutes each. The first was signed off in full with a
configuration that pointed at its files; the others were judged with the own
clock report on extracted wires.

First gated layout
------------------

The first layout (working tree after ``e2ebce0``, 18:03 to 18:12 UTC) used
the tree step of the run record "Clock tree of the gated design and the
clock at the notch" with release 1.0's ECO stage. The sign-off command ran
on it from 18:13 to 18:43 UTC and passed every check but ``record``, which
compared it with release 1.0's figures::

    PASS  slack        36 of 36 items passed, 496 s
    PASS  clocks       10 of 10 items passed, 1294 s
    PASS  power        3 of 3 items passed, 1572 s
    PASS  mutants      2 of 2 items passed, 1576 s
    PASS  drc          3 of 3 items passed, 1731 s
    FAIL  record       11 of 16 items passed, 0 s
            fail power_mw: 63.529, recorded as 73.349 (within 1.47)
            fail synth_cells: 56631, recorded as 65542 (within 1.31e+03)

The own clock report failed on four SRAM leads, 17.9 to 19.3 ps, which the
ECO stage could only resize and not extend. Global skew was 70.8 ps and the
port registers' mean 196.1 ps at SS and 125.6 ps at FF.

=====================================  ==============  ==============
Figure                                 1.0 release     first gated
=====================================  ==============  ==============
Setup slack, SS                        +18.3 ps        +28.6 ps
Hold slack, FF                         +11.6 ps        +10.2 ps
Power, TT, workload                    73.35 mW        63.53 mW
Clock and sequential power             22.35 mW        12.97 mW
Cells after synthesis                  65,542          56,631
Cell area                              10,455 µm²      9,864 µm²
Static IR drop                         1.75%           1.41%
Global skew, SS (clock report)         74.7 ps         70.8 ps
SRAM leads in 20 to 30 ps              22 of 22        18 of 22
Port registers' mean, SS               198.0 ps        196.1 ps
=====================================  ==============  ==============

The worst setup paths of the gated layout were not compared path by path with
release 1.0's; the release run's record lists them.

The following layouts
----------------------

=====================  ==========================================  ========  ==========  ========
Layout                 Change                                      Skew SS   Port SS     Leads
=====================  ==========================================  ========  ==========  ========
second (19:06)         ECO in rounds, short leads trimmed there,   81.8      196.6       22
                       port budgets from the notch
third (19:20)          port registers asked 28 ps early, not 32    73.7      193.0       19
fourth (19:42)         trims bounded by the earliest sink, root    72.9      199.3       22
                       buffers' Vt set to the notch
=====================  ==========================================  ========  ==========  ========

In the second layout the ECO stage's new rounds put every lead inside its
window, but the trims were bounded by the earliest SRAM pin. The port
registers are now 28 ps ahead of the SRAM pins, so delayed flops reached
272 ps against 190.6 ps at the earliest port register. Asking the port
registers for less lead moved their mean the other way, to 193.0 ps, so the
tree builder's response to that request is not monotonic at the scale of a
few picoseconds. The fourth layout bounds the trims by the earliest sink of
all, lets a trim be resized as long as it does not push the latest launching
flop further past the bound, and ends the ECO stage by giving the two root
buffers, which every sink's clock passes, LVT or SLVT while that brings the
port registers' mean nearer 198.0 ps. The swap took the mean from 195.8 to
199.3 ps at SS and 125.5 to 126.3 ps at FF.

The fourth layout passed every own check: the clock report in both modes
(global skew 72.9 ps at SS and 43.5 ps at FF, latest insertion 286.5 ps,
every lead inside 20 to 30 ps, port registers within 6.6 ps of their mean),
the scan shift through all eight chains, and the design targets
(utilization 51.8%, hold buffers 2.77%, SLVT 10.1%, signals on M2 to M7).
Its flow is the one of the release run.

Not checked: the second to fourth layouts were not run through the sign-off
command; the release run is.
