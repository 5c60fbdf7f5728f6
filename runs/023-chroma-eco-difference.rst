Logic difference of the chroma request ECO
==========================================

Release 2.1 changes one line of retire's request decode (``eco/rtl.patch``).
The ECO starts from release 2.0.1's routed database, so the first step is to
find how little of that database has to change.

Start database
--------------

``make chroma-eco`` rebuilt release 2.0.1 from ``827bd42`` in an empty build
folder with eight threads. Its final DEF has the SHA-256 checksum
``4c1b6a18…387b4e``. The release 2.0.1 run kept no DEF of its own, but the
trial of the same flow change on ``5232fb1``, made just before it, gave its
final DEF byte for byte (runs record "Release 2.0.1 run"), and that trial's
DEF, still in the build cache, has the same checksum. The checksum stands in
``runs/release-2.0.1.sha256``, and ``make`` compares every rebuilt final DEF
with it before the ECO runs.

Synthesis
---------

The patched RTL, synthesized with release 2.0.1's script, gave 61,679 cells
against 61,912, and a worst estimated slack of −231 ps against −253 ps. The
synthesis is timing driven over the whole block, so its netlist differs far
beyond retire, and comparing netlists by name or structure would have taken
in hundreds of cells that compute what release 2.0.1 already computes.

Difference
----------

``flow/logic_diff.py`` simulates both netlists on 4,096 random patterns with
the same pattern on each register, macro output and input port of one name.
Registers pair by name without the suffix of the flop kind that synthesis
inferred, since ``u_retire.rd_y[1]`` was a flop with a synchronous reset in
release 2.0.1 and is a plain flop after the change. Of 14,527 compared
points (the scan pins and ``scan_out`` aside), twelve differ::

    logic_diff: 14527 observation points, 12 differ
    logic_diff: round 1: net u_retire._02197_ takes chroma_eco_net_4_Y (4 new cells), 4 points repaired
    logic_diff: round 2: net u_retire._02123_ takes chroma_eco_net_6_Y (2 new cells), 1 points repaired
    ...
    logic_diff: round 8: net u_retire._02180_ takes chroma_eco_net_35_Y (5 new cells), 1 points repaired
    logic_diff: round 9: pin u_retire.end_y[1]$_DFF_P_/D leaves u_retire._02145_ for chroma_eco_net_36_Y (1 new cells)
    logic_diff: 36 new cells, 9 nets take a new driver, in 41.8 s

The first version stopped with one point left, ``end_y[1]``, whose net also
fed points that must keep their function. Moving that register's D pin alone
onto the new logic, as the last resort of each round, finished the search.

==============================================  =================  ==================
Figure                                          Release 2.0.1      Release 2.1 (ECO)
==============================================  =================  ==================
Cells after synthesis                           61,912             61,679
Cells of the routed netlist, fill and taps out  70,718             70,736
Differing points                                                   12, all in retire
Nets that take a new driver                                        9, and one D pin
Cells added by the change                                          36
Cells left without loads and removed                               18
==============================================  =================  ==================

The random patterns only find candidates. Sign-off's ``equiv`` check
proved the ECO's final netlist equal to the patched synthesis, and its
``rtl`` check compared it with the patched RTL (runs record "Release 2.1
run").
