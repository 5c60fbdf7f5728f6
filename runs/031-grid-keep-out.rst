Grid keep-out at SRAM signal pins
=================================

Release 2.3 keeps every supply via and strap of the grid out of the pin
access distance of each SRAM signal pin on M4 and M5. The grid stage and the
new own check ``make check-sram-access`` take that distance from the
technology LEF through ``flow/sram_pin_access.tcl``, and both printed::

    pin access on M4: spacing 0.072 + VIA45 pad 0.046 + enclosure 0.011, 3 tracks of 0.048 = 0.144 um
    pin access on M5: spacing 0.072 + VIA45 pad 0.046 + enclosure 0.011, 3 tracks of 0.048 = 0.144 um

The spacing is the largest entry of the layer's width spacing table, the pad
is the longer side of VIA45's shape on the layer, and the enclosure is the
largest overhang of V4's enclosure rules. The sum of 0.129 µm rounds up to
three tracks.

Release 2.2
-----------

On release 2.2's final layout (DEF checksum ``9570b5cb…b49527``) the check
lists no pin::

    sram_pin_access: 2712 signal pins on 18 SRAMs
    sram_pin_access: 61403 supply shapes searched
    sram_pin_access: PASS, none of 2712 SRAM signal pins has a supply via or strap within reach on M4 or M5

A copy of the check with a reach of 1.5 µm put the nearest grid shape of
every pin at 0.416 µm (1,254 pins, at the SRAM straps beside the pin edges of
eight macros), 0.824 µm, 0.882 µm or 1.104 µm. The check therefore does not
fail on release 2.2's layout. The three M4 violations of the first release
run of 2.2 were at ``wdata_in[5]`` of ``u_coefbuf.coef_ram[1]``, with the
marker between the signal net and VDD at (70.266, 77.316). A query of that
layout finds the macro's own M4 VDD pin at (70.248, 77.328) to (78.512,
77.424), 0.024 µm from the signal pin (70.200, 77.280) to (70.224, 77.304)
on both axes, while the nearest grid shapes are the M5 strap and the VIA45
pads from x = 70.640 µm. The violations were at the SRAM's supply pin, not
at a via of the grid. The 256x64 and 128x64 views place their M4 supply pins
0.024 µm from the signal pins at the macro edge, which no grid setting can
change, so the router stays responsible for that gap.

Bad input
---------

To see the check fail, the grid stage was run on this floorplan with the SRAM
straps at an offset of 0.2 µm instead of 0.5 µm, which puts them 0.116 µm from
the pins, and without the keep-out step. A keep-out of the M4 spacing plus a
wire width (0.048 µm) would let such a strap stand::

    pin u_resbank.u_res_ram_1_y1.u_macro/we_in at (77.706, 172.848): 1 supply shapes within reach, nearest VSS strap on M5 at 0.116 um
    sram_pin_access: FAIL, 1254 of 2712 SRAM signal pins have a supply via or strap within reach on M4 or M5

With the keep-out step the same grid printed ``power grid: removed 452 vias
and cut 8 straps at SRAM signal pins``, every SRAM kept vias from its M4
supply pins to the straps on both nets, and the check passed. An offset of
0.06 µm, with straps over the pins, gave the same counts.

Release 2.3 grid
----------------

On the frozen floorplan the keep-out step removes nothing (``removed 0 vias
and cut 0 straps``), and the grid's special nets equal release 2.2's. The
flow ran with four threads on 2026-12-22, synthesis and floorplan from 20:36
UTC on ``2eda46b`` and the stages from the grid on ``478c337`` from 20:44 to
the final layout at 20:53, and its final DEF has release 2.2's checksum.
As in release 2.2, the first detailed route left three violations on M4 at
``net10160`` of the same macro, a short and two spacing markers against its
own VSS pin. The timing ECO's rounds left one at ``net10161``, and its last
routing took that net first and ended with none. The
final stage printed ``finish: 0 router violations, 0 wiring faults``.

``signoff run`` then checked the final layout on a copy of the configuration,
with routing, grid, and power with ir, each with its own output folder::

    PASS  routing      6 of 6 items passed, 488 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  power        3 of 3 items passed, 1604 s
    PASS  ir           2 of 2 items passed, 1858 s
            drop/VDD: 1.069 % (at most 3), 7.48 mV at clkbuf_leaf_259_clk (113.994, 134.73)
            drop/VSS: 1.0889 % (at most 3), 7.62 mV at clkbuf_leaf_8_clk (113.994, 186.84)

The router found no violation (``router_violations=0``), and the workload
run gave 57.11 mW, as in release 2.2. Power and IR drop are estimates, since
the SRAMs' power is only what their Liberty views and the limits give.

================================  ==============  ================
Figure                            Release 2.2     Release 2.3 grid
================================  ==============  ================
Pins listed by the check          0 of 2,712      0 of 2,712
Nearest grid shape to a pin       0.416 µm        0.416 µm
Router violations, final          0               0
Static IR drop, VDD / VSS         1.07% / 1.09%   1.07% / 1.09%
================================  ==============  ================

Release 2.2's IR drop is that of its release run (runs record "Release 2.2
run").

Not run
-------

No full sign-off, DRC, LVS or timing check was run on this layout, since it
is release 2.2's, whose release run passed them. The keep-out step's removal
of vias and straps ran only on the two grids of the bad input, not in a
layout taken to routing. The check and the grid stage leave the SRAMs' own
supply pins out, so they cannot see the hazard that caused the violations of
2.2's first release run.
