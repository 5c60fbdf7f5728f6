Clock tree of the gated design and the clock at the notch
=========================================================

Release 1.0 handed off the clock at the notch as the port registers' mean
arrival, 198.0 ps at SS and 126.4 ps at FF, and reconstruction's tree is
balanced to it. Release 1.1 had to keep that point while the tree gained 358
register clock gates and the SRAM leads were to be measured as the steps
after the tree read them back (run record "SRAM clock lead as the tree step
measures it"). These trials ran the tree step alone, from one placed
database each, and read the result back with the flow's clock summary on
placement estimates. They decided the tree step of release 1.1.

Release 1.0's placement
-----------------------

The first trials used the placed database of release 1.0's flow (``dd8cd4e``)
to find what moves the port registers.

==========================================  ==============  ==============  =========  =========
Tree step                                   Port mean SS    Port mean FF    Skew SS    Buffers
==========================================  ==============  ==============  =========  =========
release 1.0 (lifts, rule before the lifts)  207.5           132.6           50.9       453
leads as read back, rule after the lifts    217.7           140.6           66.3       453
no SRAM gate lifted onto the trunk          196.6           126.0           31.4       453
lift, gate moved to the buffer it passes    207.5           134.9           56.1       –
SRAM pins asked 25 ps early                 225.0           140.5           27.9       416
same, port registers asked 25 ps early      193.4           124.4           30.1       522
same, port registers asked 11 ps early      222.0           142.0           32.5       –
==========================================  ==============  ==============  =========  =========

Lifting an SRAM clock gate onto a trunk net hangs its pin and wire on a net
that every branch below shares, and with all gates lifted the port registers
came 21 ps later than with none. The change of the earlier run record moved
them by that much, since it lifted the gates as far as the measured leads
asked. Moving the lifted gate to the place of the buffer it passes left 11 ps.
Without lifts the leads were −11.9 to +3.3 ps, and the trims after the tree
then delayed the launching flops. Those include two chain ends and a port
register, which moved the farthest port register to 34.7 ps from the mean;
the trims now leave port registers alone, and the spread came back to 9.2 ps.

The tree builder can build a latency asked of a sink as skew. Asked for SRAM
pins 25 ps early, it gave leads of 13 to 25 ps with a skew of 27.9 ps, but it
got there by delaying every other sink, and the port registers went to
225 ps. Asking the port registers for an early arrival too brought them back,
at the cost of 70 buffers; at 11 ps it did not act.

Gated placement
---------------

The same steps then ran on the first placement of the gated netlist
(``a0356d0``). The tree builder puts a buffer below each register gate and
balances the free-running flops to the gated branches, so the whole tree is
one stage, about 20 ps, later than release 1.0's.

==============================================  ==============  ==============  =========  =========
Tree step                                       Port mean SS    Port mean FF    Skew SS    Buffers
==============================================  ==============  ==============  =========  =========
no SRAM gate lifted onto the trunk              218.3           139.8           50.5       604
SRAM pins asked 25 ps early                     225.7           146.6           38.0       635
tree on the root net only, gates unbuffered     255.4           161.8           89.0       198
buffers below the gates removed, gates sized    208.7           134.0           104.6      –
SRAM pins 25 ps, port registers 25 ps early     212.7           136.4           35.6       705
SRAM pins 25 ps, port registers 32 ps early     207.4           132.7           47.8       639
==============================================  ==============  ==============  =========  =========

A gate in the place of a leaf buffer, driving its 16 to 32 flops itself, is
what the specification's clocking section describes, and it was tried twice.
With the tree built on the root net alone the builder left the gated nets
unbuffered and unbalanced, and 11 nets passed the slew limit. Taking the
buffer out below each gate of a built tree, with the gate sized by its load,
made the gated flops later, since an ICG drives a leaf net more slowly than a
clock buffer does, and the skew passed 100 ps. The gates therefore keep a
buffer below them, and every flop sees the same number of stages.

The tree step of release 1.1 asks the tree builder for the SRAM clock pins
25 ps and the port registers 32 ps ahead of the other sinks, and lifts no
gate onto the trunk. A register gate whose flops come more than 10 ps after
the free-running flops' mean may move up within its branch; 11 of 358 did.
On the estimates of the tree step the port registers' mean was 206.9 ps at
SS and 132.3 ps at FF, and the routed layout read it about 10 ps earlier.

Port budgets
------------

With the port registers ahead of the other registers, the mean arrival of
all registers (225.9 ps at SS, 141.8 ps at FF) is no longer the clock at the
notch. Port budgets counted from that mean, as in release 1.0's constraints,
left the coefficient inputs 3.0 ps of hold at FF against a neighbour clocked
at the notch, where sign-off read 18.2 ps. The functional constraints now
count every port delay from the port register nearest the port registers'
mean, and raise each input's latest arrival by the time from there to the
mean of all registers, so that no budget is looser than one counted from the
mean. A first version gave the earliest and latest arrivals different
reference pins. The timer keeps one reference pin for each port delay, so the
latest arrivals moved 29.5 ps earlier, and sign-off's ``sdc`` check failed
on it (``[-0.02946, 0.3955] ns against the mean clock arrival at SS``).

Not checked here: the trials on release 1.0's placement were not routed.
