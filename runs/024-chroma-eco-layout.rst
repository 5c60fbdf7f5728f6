Placement and routing of the chroma request ECO
===============================================

The 36 new cells went into release 2.0.1's routed database with every other
cell locked (``flow/functional_eco.tcl``). Four tries on working trees
between ``6c5072f`` and ``9d887a3``, and one on ``ce01aa4``, led to the stage
as committed. Each took about two minutes to GDS with eight threads.

First tries
-----------

The first try started each new cell at the middle of every pin of every net
it touched. A new cell on a net of high fanout, such as the request
register's buffered outputs, landed far from its path (one at x = 20 µm,
y = 24 µm, about 150 µm from retire), and the routed design missed setup by
310 ps at ``rd_valid``. The stage then took only the drivers of a cell's inputs and the
loads of its outputs, eight times over so that chains settle. 35 of the 36
cells then landed in an area of 7 µm by 9 µm in retire, and the one that
drives the coverage lookup's select (``chroma_eco_4``) beside the lookup,
9.7 µm from its start because no site was free nearer. Setup still missed::

    u_retire.rd_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL) 1114.0 1330.5 -216.4 (VIOLATED)
    u_retire.rd_keep[1]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)   1113.8 1304.2 -190.4 (VIOLATED)
    u_retire.rd_keep[0]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)   1116.8 1296.7 -179.9 (VIOLATED)

The path runs from the request register through the four new cells of the
lookup's row select, each of the smallest size that synthesis picked for its
own placement, and then through release 2.0.1's lookup tree (572 ps). The
select's AO32x1 cell drove 40 µm of wire to that inverter, which drove 17.6 fF
with a slew of 204 ps.

Repair
------

The stage now repairs setup and hold on the extracted wires, with every cell
of release 2.0.1 held, so only new cells can change. Repair sized nine new
cells (``chroma_eco_4`` to INVx3) and added no buffer. ``rd_valid`` then had
+12.2 ps in the flow's own timing, and the block's worst path, outside
retire, +10.5 ps as before. In the try before, a new cell sized up had
pushed its neighbour ``u_resbank._4114_`` one site aside, which sign-off's
``frozen`` check failed::

    FAIL  frozen       6 of 7 items passed, 569 s
            fail placement: 1 changes: u_resbank._4114_ (was 74.304 153.63 MX, is 74.25 153.63 MX)

The held cells are now locked before the repair as well as around the
legalization, and the frozen check then passed with the 18 removed cells as
its only exceptions::

    PASS  frozen       7 of 7 items passed, 176 s
    figures: cells_added=36 cells_removed=18 cells_resized=0 cells_moved=0 nets_rerouted=95

Retire paths before and after
-----------------------------

The flow's slack on the extracted wires of each final layout, at SS for setup
and FF for hold, on the paths into every register whose next value changed:

================  ==============  ==============  ==============  ==============
Register          Setup, 2.0.1    Setup, 2.1      Hold, 2.0.1     Hold, 2.1
================  ==============  ==============  ==============  ==============
``rd_valid``      +79.6 ps        +12.2 ps        +109.8 ps       +114.4 ps
``rd_keep[0]``    +114.6 ps       +48.7 ps        +98.0 ps        +98.0 ps
``rd_keep[1]``    +105.6 ps       +38.2 ps        +105.9 ps       +105.9 ps
``rd_y[1]``       +724.5 ps       +599.0 ps       +44.5 ps        +66.5 ps
``rd_y[5]``       +612.4 ps       +572.8 ps       +57.2 ps        +47.3 ps
``beat_y[1]``     +263.0 ps       +170.1 ps       +52.1 ps        +42.3 ps
``beat_y[5]``     +300.1 ps       +212.6 ps       +45.9 ps        +52.0 ps
``end_y[1]``      +704.2 ps       +599.7 ps       +39.0 ps        +40.3 ps
``end_y[5:2]``    +465.2 ps       +379.9 ps       +36.0 ps        +49.2 ps
whole block       +10.5 ps        +10.5 ps        +9.3 ps         +9.3 ps
================  ==============  ==============  ==============  ==============

The last two rows give the worst bit of ``end_y`` and the block's worst
paths, which lie outside retire and did not change. The coverage lookup now
has 12 ps in the flow's timing, where it had 80 ps, so a later change on that
path has little room.

What the ECO touched
--------------------

Seventy-two nets touched a new or removed cell or the moved pin and lost
their wires. The router rerouted 95 nets in all, the rest being neighbours
whose wires it took up. Utilization over the L went from 10,722 to 10,724 µm²
of cells, 54.0% in both. The fill was taken out and placed again, and sign-off
does not count fill cells among moved or removed ones.
