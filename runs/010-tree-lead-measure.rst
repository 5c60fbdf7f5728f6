SRAM clock lead as the tree step measures it
============================================

After release 1.0, this investigation looked for the reason why the tree
step and the step after it read different SRAM clock leads. That difference
is why the launching flops of ten residual banks are delayed, and those
flops set the global skew of 74.7 ps (run record "Closure run with the locked
limits"). The cause was found and a change was tried through to the final
layout. The change was not adopted, and the flow of release 1.0 is
unchanged.

Cause
-----

The tree step lifts each SRAM clock gate up the tree and measures the lead in
its own session. The step after it reads the database back and measures again.
On the closure run's databases the two disagreed by up to 29 ps. The
difference has three parts, measured on the closure run's tree database.

- The trunk's double-width rule is assigned before the lifts. In that session
  the estimates price a net that has just taken the rule at about 0.55 times
  the resistance that a session reading the database back gives it
  (``clknet_0_clk`` 805 Ω against 1,460 Ω, ``clknet_2_2__f_clk`` 1,267 Ω
  against 2,232 Ω, with equal capacitance). The wire from
  ``clkbuf_2_2__f_clk`` to the clock gate of unit 0's ``cb`` bank took
  16.6 ps in the tree step and 28.1 ps read back. This part is 13 to 15 ps
  and is there before any lift.
- Each lead is written when its gate is lifted. Later gates lifted onto the
  same trunk nets load them and delay the pins measured before, by up to
  14 ps. Unit 0's ``cb`` pin moved from 180.5 to 196.9 ps within the session.
- The tree step reads the late arrival, and the step after it the mean of
  the early and late arrivals at the slow corner. This part is 1 to 5 ps.

Legalization plays no part. The tree step's legalization moved no cell, and
the leads were the same before and after it.

================================  ==========================  ==========================
Lead (ps)                         unit 1 ``y2``               unit 0 ``cb``
================================  ==========================  ==========================
tree step, as it reported         6.3                         32.1
same session, all lifts done      4.4 late, 3.9 mean          17.8 late, 15.2 mean
read back                         −10.1 late, −9.1 mean       4.7 late, 3.4 mean
================================  ==========================  ==========================

Change tried
------------

The tree step assigned the trunk's rule after the lifts, measured every lead
as the mean of the early and late arrivals at the slow corner, and wrote its
report once all gates were lifted. Its leads then agreed with the read-back
within 0.1 ps on all 22 pins. The change ran from the closure run's placed
database to the final layout on a working tree, and the own clock report read
the final layout on its extracted wires.

==================================  =====================  =====================
Figure                              release 1.0            change tried
==================================  =====================  =====================
Leads, tree step less read-back     up to 29 ps            at most 0.1 ps
Pins trimmed with flop buffers      17, 137 buffers        12, 52 buffers
Global skew, SS, final layout       74.7 ps                65.3 ps
Latest insertion, SS                262.5 ps               268.9 ps
Port registers' mean, SS            198.0 ps               222.0 ps
SRAM leads, final layout            20.9 to 28.3 ps        20.2 to 28.0 ps
Detailed routing                    0 violations           3 violations
==================================  =====================  =====================

The routed layout kept three M4 spacing violations at one input pin of the
coefficient macro ``coef_ram[1]`` (70.3, 77.3 µm), between the pin's wire,
the macro and a ``VDD`` wire, which six rounds of the ECO stage's router did
not clear. The router reported the pin as hemmed in by obstructions and
supply wires. This layout would fail sign-off's routing and DRC checks, so the
change was not adopted. The sign-off command was not run on it.

Two variants were also tried. Reading the flop mean again after each lift,
in one pass, gave a final global skew of 66.1 ps with two leads outside the
window (17.0 and 19.2 ps). Repeating the lifts until no gate moved gave
65.0 ps at the step after the tree and was not routed.

Next steps
----------

The change measures the leads correctly and lowers the global skew by 9 ps.
It should come back together with room for pin access at the coefficient
macros' M4 pins, and then needs a whole sign-off run of its own. The routed
layout reads clock arrivals 12 to 14 ps earlier than the estimates after the
tree, which fits the trunk's rule halving its resistance there, so the ECO
stage's re-trim of the leads on extracted wires stays needed.
