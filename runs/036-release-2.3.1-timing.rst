Release 2.3.1 timing, own checks and hand-off
=============================================

These runs read the final layouts of release 2.3 and of its metal-only ECO,
release 2.3.1, side by side, on 2026-12-23, on a working tree of
``154c340`` with eight threads. Release 2.3's flow folder was built by the
same flow in another build folder and copied in. Its final DEF matched
``runs/release-2.3.sha256``, every stage's record of its inputs matched the
tree, and ``make flow-gds`` then ran nothing (``make -n`` lists every stage,
because each input record depends on ``FORCE``). The ECO's folder
(``build/mono_eco``) was copied in from the run of the runs record
"Metal-only ECO stage of release 2.3.1". Its final DEF has the checksum
``4b96c4c2…3390bc``. The logic difference ran again under ``make handoff``,
because its script is newer than its output, and wrote the same
``change.tcl``, so the layout and final stages did not run again.

The timing below is the flow's, from ``make report-paths`` and ``make
report-retire`` on the final database and its own parasitics, with
``PATHS_DB`` and ``PATHS_SPEF`` naming 2.3.1's final files for the ECO.
Sign-off extracts its own parasitics and gives +23.8 ps of setup at SS and
+7.6 ps of hold at FF on both layouts, where the flow gives +14.0 and +7.7 ps.

Worst setup paths
-----------------

The five worst setup paths at SS are the same paths with the same slacks on
both layouts, to 0.1 ps::

    max 1  slack 14.0 ps
      from u_pass_row.g_lanes[7].u_lane.subtract$_DFF_P_/QN             ( 132.7,   96.3)
      to   u_pass_row.g_lanes[7].u_lane.total[27]$_DFF_P_/D             ( 152.8,   96.3)
      cells 29, cell delay 740.3 ps, wire delay 3.3 ps (0%), pin-to-pin length 26.2 um
      clock at launch 259.4 ps, at capture 224.6 ps, capture minus launch -34.8 ps
      parting at clkbuf_1_0_0_clk/Y after 2 common cells, pessimism removed 12.0 ps
      below it launch 182.7 ps, capture 159.8 ps, capture minus launch -22.9 ps; midway between early and late +5.1 ps

=====  =======  ================================================  ==================  =========  =============
Path   Slack    Launch, capture                                   Cells, logic        Parting    Lost to OCV
=====  =======  ================================================  ==================  =========  =============
1      +14.0    row lane 7 ``subtract``, ``total[27]``            29, 740 ps          tree L2    28 ps
2      +19.1    row lane 11 ``subtract``, ``total[27]``           27, 749 ps          leaf       12 ps
3      +19.4    column lane 1 ``step_flip``, ``difference[26]``   27, 719 ps          tree L2    28 ps
4      +19.7    row lane 8 ``subtract``, ``total[26]``            28, 741 ps          leaf       11 ps
5      +21.4    row lane 4 ``step_flip``, ``difference[26]``      28, 745 ps          leaf       11 ps
=====  =======  ================================================  ==================  =========  =============

Each path lies inside one multiply-accumulate lane. It starts at the lane's
add-or-subtract control register, which drives 25 to 26 loads, so its
clock-to-output is 97 to 104 ps. It ends at the top bits of the
accumulator, through the accumulator adder's ripple carry chain of majority
and AOI21 cells (about 25 ps a cell), with a setup time of 33 to 35 ps. Wire
costs 3 to 5 ps over 20 to 31 µm. Cell delay is the limit. The launch
register sits behind the lane's product gate and the capture register
behind its total or difference gate. The launch clock is read late and the
capture early, and the 35 to 45 ps that the capture appears to lead by is
almost all derate: midway between early and late arrivals the two clocks
lie within 5.1 ps of each other. Paths 1 and 3 part at the second level of
the tree, so 150 to 183 ps of each branch is derated apart, and they lose
about 28 ps to OCV below the common point. Paths 2, 4 and 5 part at a leaf
buffer and lose 11 to 12 ps. No path of the retire loop, the SRAMs or the
ports is among the five.

Worst hold paths
----------------

The five worst hold paths at FF are also the same on both layouts. Each is a
scan-chain hop, a flop's ``QN`` wired straight to the next flop's ``SI``
with no cell between. Functional timing checks them because the hold check of
``SI`` does not depend on ``scan_en``::

    min 1  slack 7.7 ps
      from u_pass_col.u_output.select[0]$_SDFF_PP0_/QN                  (  65.9,   54.7)
      to   u_pass_col.u_output.select[5]$_SDFF_PP0_/SI                  (  65.6,   55.5)
      cells 0, cell delay 0.0 ps, wire delay 0.5 ps (100%), pin-to-pin length 1.1 um
      parting at clkbuf_6_4__f_clk/Y after 7 common cells, pessimism removed 17.0 ps
      below it launch 21.8 ps, capture 30.6 ps, capture minus launch +8.8 ps; midway between early and late +4.6 ps

=====  =======  ======================================================  ===========  ==============
Path   Slack    Launch, capture                                         Clock to QN  Capture later
=====  =======  ======================================================  ===========  ==============
1      +7.7     column pass ``select[0]``, ``select[5]``                27.5 ps      +8.8 ps
2      +9.2     row lane 7 ``step_first``, ``subtract``                 26.4 ps      +0.7 ps
3      +10.2    dequantizer slot 1 ``scale[1]``, ``scale[5]``           25.8 ps      +0.7 ps
4      +10.5    row window slot 3 ``bits[9]``, ``bits[10]``             40.6 ps      +15.2 ps
5      +10.5    retire ``busy``, row window loader ``base[0]``          25.6 ps      +0.3 ps
=====  =======  ======================================================  ===========  ==============

The slack of each is the launch flop's clock-to-QN less the hold time (3.5 to
8.6 ps), the 8 ps uncertainty and the capture clock's lead below the
parting point. Paths 2, 3 and 5 hang on one leaf net, so the skew is under
1 ps once the pessimism (21 to 23 ps) is removed, and the limit is the
SLVT launch flop's short clock-to-QN. Path 1 parts at a branch buffer,
and its capture leaf (15 loads) is 4.6 ps later at nominal and 8.8 ps
later as checked. Path 4 parts higher, at ``clkbuf_3_7__f_clk``, its capture
branch is 15.2 ps later as checked, and its RVT launch flop's 40.6 ps
clock-to-QN covers that. No hold buffer stands on any of them, and none
touches an SRAM pin.

The 4:0:0 flag
--------------

The stages of ``scripts/mono_flag.stages`` give the beat count registers of
retire (``u_retire.unit_beats``) from any start, the flag flop
``spare_decode_005_flop_0`` to those registers, and every path into the
flag flop. Setup and hold ran at both corners, each in a session of its own
(``make report-retire RETIRE_STAGES=scripts/mono_flag.stages`` for setup at
SS and hold at FF, and ``scripts/worst_paths.tcl`` by hand for the other
two). On 2.3 the flag flop is a tied spare, and only the count is timed.

==========================================  ==================  ==================
Path, slack in ps                           2.3                 2.3.1
==========================================  ==================  ==================
``unit_beats``, setup SS / FF               +289.4 / +616.5     +171.1 / +560.9
``unit_beats``, hold FF / SS                +36.1 / +86.2       +36.3 / +86.9
flag flop to ``unit_beats``, setup SS / FF  none                +541.6 / +726.5
flag flop to ``unit_beats``, hold FF / SS   none                +73.6 / +168.2
into the flag flop, setup SS / FF           tied                +268.4 / +579.5
into the flag flop, hold FF / SS            tied                +48.7 / +113.8
==========================================  ==================  ==================

The count lost 118 ps of setup at SS. Its worst path runs from
``size_area[1]`` through the beat-count adder to ``unit_beats[0][10]`` on
both layouts, and on 2.3.1 the spare AOI22 and NOR2 of the count bit's
multiplexer stand between the adder's XNOR and the register's OAI22::

    2.3    u_retire._07086_/Y (XNOR2xp5)           46.8    800.1
           u_retire._07088_/Y (OAI22xp5)           28.3    828.5   slack 289.4
    2.3.1  u_retire._07086_/Y (XNOR2xp5)           55.5    855.5
           spare_decode_008_aoi22_1/Y (AOI22xp5)   27.1    883.1
           spare_decode_008_nor2_2/Y (NOR2xp67)    34.7    917.8
           u_retire._07088_/Y (OAI22xp5)           28.9    947.4   slack 171.1

The two spare gates cost 62 ps. The rest is load that the ECO added to
the adder: the inverter after ``size_area[1]`` gained a load and a wire (2.9
to 5.3 fF, slew 72 to 124 ps, 24 ps slower), the AOI21 after it took 12 ps
more from that slower edge, and the XNOR's longer output wire took 9 ps.
The flag leaves its flop (clock-to-QN 99 ps) through the spare buffer
``spare_decode_008_buf_0``, which drives 17 loads 28 µm away, then one
spare inverter, AOI22 and NOR2 and the register's OAI22: 5 cells, 203 ps,
49 µm. Into the flag flop, the worst setup path starts at the intake's
``read_pointer``, runs through the configuration decode (11 cells, 519 ps)
and ends in the hold multiplexer's two spare OAI22 and inverter. The
worst hold path starts at bit 11 of the head entry
(``u_intake.entry_data[1][11]``), 5 cells. The shortest path from the flag
flop is its scan hop to ``spare_decode_005_flop_2/SI``, +29.4 ps at FF.

Retire read cycle
-----------------

``make report-retire`` gives the same worst path and slack into every
stage on both layouts:

=========  ========  ========
Stage      Setup     Hold
=========  ========  ========
request    +108.7    +24.5
lookup     +72.5     +46.3
address    +445.0    +28.9
bank       +58.0     +51.3
macro      +516.0    +16.2
read       +163.0    +204.5
select     +165.3    +75.4
output     +169.7    +43.0
=========  ========  ========

Own checks of release 2.3.1
---------------------------

``make functional-eco-own-checks`` passed every check in 8.0 minutes::

    scan_chains: 73054 instances, 12181 scan flops
    scan_shift: chain 0, 1522 flops, 257 bits checked, 0 wrong: ok
    own check mono_eco_scan_shift: PASS
    own check mono_eco_xcheck: PASS
    ok   slow: clock at the notch           port register nominal mean 199.4 ps, handed off at 198.0, within 5
    own check mono_eco_clock_report: PASS
    own check mono_eco_design_targets: PASS
    compare_pins: PASS, the die and all 167 pins equal the reference in name, direction, layer, shape and place
    own check mono_eco_pins: PASS
    own check mono_eco_cycles: PASS
    spare_cells: 4292 spare cells expected, 26 used, 0 new, 0 failures, 68744 logic cells, 164 on the retire read cycle, 253 port registers
    own check mono_eco_spare_cells: PASS
    sram_pin_access: PASS, none of 2712 SRAM signal pins has a supply via or strap within reach on M4 or M5
    own check mono_eco_sram_pin_access: PASS
    own check mono_eco_rtl_cycles: PASS
    compare_masks: 12 of 45 layers changed: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
    own check mono_eco_changed_masks: PASS

The shift check traces all 12,181 scan flops of the ECO netlist into the
eight chains, the used spare flop among them. The netlist cycle check and
the patched RTL's cycle check each gave 12, 12 and 11 runs identical to
release 2.1's RTL. The spare-cell check was then run by hand on a copy of the
used list without the two rows of ``spare_decode_008_buf_0``, and failed::

    spare_cells: 4292 spare cells expected, 25 used, 0 new, 2 failures, 68744 logic cells, 164 on the retire read cycle, 253 port registers
    FAIL: spare_decode_008_buf_0/A is not tied in its island
    FAIL: spare_decode_008_buf_0 drives mono_eco_net_24
    spare cells: FAIL

Hand-off views
--------------

``make handoff`` and ``make check-handoff`` on release 2.3.1 wrote and read
back the GDS, abstract, netlist, three Liberty views and parasitics, the
constraints of both modes, the spare list with 26 used spares marked, the
changed masks and the clock report::

    check-handoff: 7 passed, 0 failed

``make handoff check-handoff HANDOFF_RELEASE=2.3`` then built release 2.3's
views into ``build/flow/handoff`` and read them back in 3.0 minutes
(``check-handoff: 6 passed, 0 failed``, no mask list). The timing models of
both releases lie within 0.78 ps (slow), 0.28 ps (typical) and 0.38 ps (fast)
of the block. Both releases wrote their read-back logs to
``build/flow/handoff_check``, so checking release 2.3 overwrote 2.3.1's. The
folder now follows the views (``build/mono_eco/handoff_check`` for 2.3.1),
and ``make check-handoff`` passed again on 2.3.1 with its logs there.

The timing sessions that write the models report ``wns max -1267.05`` (2.3)
and ``-1268.21`` ps (2.3.1) at the slow corner. These are ``scan_en`` to
the scan-enable pins of the coverage maps, which the model's constraints
leave free and time in one functional period. They are not a check.

Figures
-------

==============================================  ==================  ==================
Figure                                          Release 2.3         Release 2.3.1
==============================================  ==================  ==================
Setup slack, SS, functional (flow)              +14.0 ps            +14.0 ps
Setup slack, FF, functional (flow)              +262.2 ps           +262.2 ps
Hold slack, FF / SS, functional (flow)          +7.7 / +26.5 ps     +7.7 / +26.5 ps
Five worst setup paths, SS                      +14.0 to +21.4 ps   the same paths
Five worst hold paths, FF                       +7.7 to +10.5 ps    the same paths
Beat count ``unit_beats``, setup SS             +289.4 ps           +171.1 ps
Flag to ``unit_beats``, setup SS / hold FF      none                +541.6 / +73.6 ps
Into the flag flop, setup SS / hold FF          tied                +268.4 / +48.7 ps
Retire read cycle, worst stage setup / hold     +58.0 / +16.2 ps    +58.0 / +16.2 ps
Clock at the notch, SS (nominal)                199.4 ps            199.4 ps
Hand-off checks                                 6 of 6              7 of 7
Timing models against the block, worst          0.78 ps             0.78 ps
==============================================  ==================  ==================

What was not checked
--------------------

The four-state check of ``make functional-eco-own-checks`` simulates the
patched RTL (``XCHECK_RTL`` names the patched copy), not the ECO's final
netlist, which the plan of release 2.3.1 asks for. Its testbench reads
signals of the RTL's hierarchy and binds to the clock gate wrapper, so it
does not run on a flat netlist as it stands. The ECO netlist's cycle check
and the scan-shift check are gate level. Shift mode was not timed here, and
nor was any path at the typical corner. The flow's parasitics were used
throughout, not sign-off's. No sign-off run and no ``make signoff`` from a
clean clone was made for these records, and ``make test-mono`` was not run.
