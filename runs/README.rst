Runs
====

Each row is one run of the flow or the sign-off command. A run on a working
tree names the commit it started from and says so. Records of the runs that
decided something are beside this file.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 10 12 8 8 8 10 20

   * - Date and time (UTC)
     - Tree
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (µm²)
     - Record
   * - 2026-12-21 08:04
     - d481be6.. working tree, outline 202 µm
     - placed
     - −81.6
     - −8,408
     -
     -
     -
     - 10,283
     - ``002-outline.rst``
   * - 2026-12-21 08:29
     - c5bc06e working tree, outline 219 µm
     - placed
     - −89.0
     - −7,795
     - +12
     -
     -
     - 10,283
     - ``001-first-synthesis.rst``, ``002-outline.rst``
   * - 2026-12-21 08:33
     - 8d04901 working tree
     - sign-off lock, design, bench
     -
     -
     -
     -
     -
     -
     - bench figure 0.727
   * - 2026-12-21 09:05 to 09:20
     - 9e3e938 and a2b9e3b working trees
     - placed (runs r0 to r9)
     - −108.0 to +25.5
     - −6,460 to 0
     - +9.8 (SS, ideal clock)
     -
     -
     - 9,698 to 10,403
     - ``003-placed-timing.rst``
   * - 2026-12-21 08:55 to 09:15
     - a2b9e3b working tree, runs A to E
     - post-CTS to GDS
     -
     -
     -
     - 19 edges
     - 3, then 0
     -
     - ``004-first-signoff.rst``
   * - 2026-12-21 09:17
     - a2b9e3b working tree, run F
     - GDS, whole sign-off: FAIL (gatesim, record)
     - +26.3
     - 0
     - +7.4 (FF)
     - none (9 edges over the reserved capacity)
     - 0
     - 10,457
     - ``004-first-signoff.rst``
   * - 2026-12-21 09:58
     - ac8031f, clean checkout
     - GDS, whole sign-off: PASS
     - +26.3
     - 0
     - +7.4 (FF)
     - none (9 edges over the reserved capacity)
     - 0
     - 10,457
     - ``005-release-signoff.rst``
   * - 2026-12-21 10:40 to 11:15
     - ac8031f working tree, SRAM lead trim
     - GDS, sign-off slack, clocks, electrical, sdc, constrained, placement, routing: PASS
     - +19.4
     - 0
     - +4.5 (FF)
     - none (9 edges over the reserved capacity)
     - 0
     - 10,411
     - ``006-sram-clock-lead.rst``
   * - 2026-12-21 11:22
     - c6047d9, clean checkout
     - GDS, whole sign-off: PASS, own checks: PASS
     - +19.4
     - 0
     - +4.5 (FF)
     - none (9 edges over the reserved capacity)
     - 0
     - 10,411
     - ``006-sram-clock-lead.rst``
   * - 2026-12-21 12:38 to 13:05
     - 76cf026 working trees, runs closure1, A and B
     - GDS; closure1 sign-off slack, clocks, electrical: PASS
     - +6.9 (closure1)
     - 0
     - +8.2 (FF, closure1)
     -
     - 0
     -
     - ``009-closure.rst``, tried and dropped
   * - 2026-12-21 13:03 to 13:30
     - 76cf026 and 3526d42 working trees, runs closure2 and closure3
     - GDS; closure2 sign-off slack, clocks, electrical: PASS
     - +18.3 (closure2)
     - 0
     - +11.6 (FF, closure2)
     -
     - 0
     -
     - ``009-closure.rst``
   * - 2026-12-21 14:09
     - a416012, clean clone beside the checkout
     - GDS, whole sign-off with lock and goals: PASS, own checks: PASS
     - +18.3
     - 0
     - +11.6 (FF)
     - none (18 edges over the reserved capacity)
     - 0
     - 10,455
     - ``009-closure.rst``
   * - 2026-12-21 15:03 to 15:10
     - a416012 working tree, SRAM clock gates lifted after the tree
     - post-CTS
     -
     -
     -
     -
     -
     -
     - ``009-closure.rst``, tried and dropped
   * - 2026-12-21 15:21 to 15:29
     - a416012 working tree, SRAM clock gates hung on nearby tree nets
     - CTS
     -
     -
     -
     -
     -
     -
     - ``009-closure.rst``, tried and dropped
   * - 2026-12-21 15:36 to 15:50
     - a416012 working trees, tree step measuring leads as read back, three variants
     - post-CTS
     - 0
     - 0
     - +10.0 (estimate)
     -
     -
     -
     - ``010-tree-lead-measure.rst``
   * - 2026-12-21 15:53 to 16:10
     - a416012 working trees, tree step measuring leads as read back, two variants
     - final layout, own clock report
     - 0 (ECO stage)
     - 0
     -
     - none (11 edges over the reserved capacity)
     - 3
     -
     - ``010-tree-lead-measure.rst``, not adopted
   * - 2026-12-21 18:20 to 18:46
     - 25270bd working tree (the RTL of a0356d0), ``make test``
     - placed; sign-off lock to mutants and cycle identity: PASS; placed
       check: FAIL (15 chain ends behind a gate)
     -
     -
     -
     -
     -
     - 9,533 (cells and taps)
     - ``007-own-checks-bad-inputs.rst``
   * - 2026-12-21 17:18 to 17:49
     - dd8cd4e (release 1.0's flow), tree step trials on its placement
     - post-CTS
     -
     -
     -
     -
     -
     -
     - ``012-gated-tree.rst``
   * - 2026-12-21 17:50 to 18:01
     - a0356d0 working tree, gated placement and six tree step trials
     - CTS
     -
     -
     -
     -
     -
     -
     - ``011-gated-synthesis.rst``, ``012-gated-tree.rst``
   * - 2026-12-21 18:03 to 18:43
     - e2ebce0 working tree, first gated layout, whole sign-off
     - final layout; sign-off FAIL on ``record`` alone (release 1.0's
       figures); four SRAM leads short
     - +28.6 (sign-off)
     - 0
     - +10.2 (sign-off)
     - none
     - 0
     - 9,864
     - ``014-gated-layout.rst``
   * - 2026-12-21 18:43 to 19:00
     - c6e9c82 working tree, sign-off ``sdc``, ``slack``, ``clocks`` on the
       first gated layout with earliest and latest input arrivals on two
       reference pins
     - sign-off FAIL on ``sdc``
     -
     -
     - +3.0 (sign-off)
     -
     -
     -
     - ``012-gated-tree.rst``
   * - 2026-12-21 19:06 to 19:16
     - a316ba1 working tree, ECO in rounds
     - final layout; clock report FAIL (global skew 81.8 ps)
     - 0 (ECO stage)
     - 0
     -
     - none
     - 0
     - 9,857
     - ``014-gated-layout.rst``
   * - 2026-12-21 19:20 to 19:31
     - same, port registers asked 28 ps early
     - final layout; clock report FAIL (notch 193.0 ps, three leads)
     - 0 (ECO stage)
     - 0
     -
     - none
     - 0
     -
     - ``014-gated-layout.rst``
   * - 2026-12-21 19:42 to 19:58
     - a316ba1 working tree, the flow committed as 9be3766 and 2c31845
     - final layout; every own check PASS
     - 0 (ECO stage)
     - 0
     - +10.2 (ECO stage)
     - none
     - 0
     - 9,879
     - ``014-gated-layout.rst``
   * - 2026-12-21 20:00 to 20:37
     - a440fc6, clean clone beside the checkout, empty build and home
       folders
     - GDS, whole sign-off with lock and goals: PASS, own checks: PASS
     - +28.7
     - 0
     - +10.1 (FF)
     - none
     - 0
     - 9,879
     - ``015-release-1.1.rst``, ``016-gated-placement-power.rst``
   * - 2026-12-21 20:00 to 20:10
     - a440fc6, clean clone, empty home folder, ``.ci/run``
     - placed; ``make test``: 6 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
   * - 2026-12-21 20:38 to 20:42
     - a440fc6, the release run's clone, ``make handoff`` and
       ``make check-handoff``
     - hand-off views: 5 checks passed, 0 failed
     -
     -
     -
     -
     -
     -
     - ``015-release-1.1.rst``
   * - 2026-12-21 21:59 to 22:07
     - db2b356, an export with the RTL, constraints and flow of a440fc6,
       ``make flow-final`` with six threads
     - final layout, the same as release 1.1's
     - 0 (ECO stage)
     - 0
     - +10.2 (ECO stage)
     - none
     - 0
     - 9,879
     - ``017-capture-clock.rst``
   * - 2026-12-21 22:10 to 22:15
     - db2b356 working tree, capturing gates of three worst paths hung on
       their launching gates' leaf nets
     - CTS
     -
     -
     -
     -
     -
     -
     - ``017-capture-clock.rst``, tried and dropped
   * - 2026-12-21 22:13 to 22:28
     - db2b356 working tree with the constraints of e65fc5b, sign-off
       ``sdc`` on the rebuilt release layout
     - sign-off ``sdc``: PASS
     -
     -
     -
     -
     -
     -
     - ``017-capture-clock.rst``
   * - 2026-12-21 22:23 to 22:30
     - 0220e5a working tree with the scripts of e65fc5b, ``make
       flow-final`` with six threads into ``build/flow-new``
     - final layout, every stage's DEF the same as release 1.1's
     - 0 (ECO stage)
     - 0
     - +10.2 (ECO stage)
     - none
     - 0
     - 9,879
     - ``017-capture-clock.rst``
   * - 2026-12-21 22:31 to 22:39
     - e65fc5b, the same layout, ``make handoff check-handoff``, ``make
       flow-check flow-early``
     - hand-off views: 5 checks passed, 0 failed; placed checks and early
       sign-off: PASS
     -
     -
     -
     -
     -
     -
     - ``017-capture-clock.rst``
   * - 2026-12-21, after 22:49
     - c62c29f, integrated RTL of release 2.0, synthesis at 4 and 6 threads
     - placed (functional mode, ideal clock)
     - +17.9
     - 0
     - +24.8
     -
     -
     -
     - ``018-narrow-synthesis.rst``
   * - 2026-12-21 22:49 to 23:00
     - c62c29f, ``make flow-final`` with six threads
     - final layout
     - 0 (ECO stage)
     - 0
     -
     - none
     - 0
     - 11,174, utilization 55.1%, two SRAM leads and the clock at the notch
       (204.5 ps) off their targets
     - ``019-narrow-area.rst``
   * - 2026-12-21 23:02 to 23:52
     - a864f70 (RTL of 7b3a437) with the ECO stage of cc99bde, ``make
       flow-final``, then ``make flow-signoff``
     - sign-off: 27 checks passed, ``record`` failed on the 1.1 figures in
       ``runs/signoff.csv``
     - +20.5 (SS)
     - 0
     - +6.7 (FF)
     - none
     - 0
     - 10,947 (sign-off), utilization 54.8%
     - ``019-narrow-area.rst``
   * - 2026-12-21 23:20 to 23:32
     - 5232fb1 (both area steps), ``make flow-final`` with six threads
     - final layout
     - 0 (ECO stage)
     - 0
     -
     - none
     - 0
     - 10,790, utilization 54.2%
     - ``019-narrow-area.rst``
   * - 2026-12-21 23:53 to 00:01
     - 5232fb1 working tree, placement setup margin 5 ps in place of 10,
       ``make flow-final`` with eight threads
     - final layout, not taken: port registers' mean 205.8 ps at SS
     - 0 (ECO stage)
     - 0
     -
     - none
     - 0
     - 10,810, utilization 54.2%
     - ``019-narrow-area.rst``
   * - 2026-12-22 00:09 to 00:54
     - fresh clone of 4b6d7ba, empty build and home folders, ``make signoff
       SIGNOFF_ARGS=--record`` with eight threads
     - sign-off: SIGNOFF PASS, 28 checks; own checks: scan shift, four-state
       and clock report passed, design targets open (utilization 54.2%)
     - +23.9 (SS)
     - 0
     - +12.6 (FF)
     - none
     - 0
     - 10,790
     - ``021-release-2.0.rst``, ``020-narrow-tree-layout.rst``
   * - 2026-12-22 00:55 to 01:00
     - the same clone and layout, ``make handoff check-handoff``
     - hand-off views: 5 checks passed, 0 failed; models within 0.33 ps
     -
     -
     -
     -
     -
     -
     - ``021-release-2.0.rst``
   * - 2026-12-22 00:55 to 01:12
     - the same clone and layout, sign-off ``power`` with release 1.1's
       workload run
     - 64.12 mW, flops and tree 13.43 mW
     -
     -
     -
     -
     -
     -
     - ``021-release-2.0.rst``
   * - 2026-12-22 01:25 to 02:12
     - fresh clone of 15cdead (hold repaired to 8 and 6 ps), empty build and
       home folders, ``make signoff SIGNOFF_ARGS=--record`` with eight threads
     - sign-off: SIGNOFF PASS, 28 checks; every own check passed
       (utilization 54.0%)
     - +15.5 (SS)
     - 0
     - +9.1 (FF)
     - none
     - 0
     - 10,722
     - ``022-release-2.0.1.rst``
   * - 2026-12-22 03:21 to 03:27
     - ``827bd42`` and ``6c5072f`` (the same design and flow), empty build
       folder, ``make flow-gds`` with eight threads
     - GDS of release 2.0.1, final DEF byte for byte the trial's of
       ``5232fb1``
     - +10.5 (flow's own timing)
     -
     - +9.3 (FF, flow)
     - none
     - 0
     - 10,722
     - ``023-chroma-eco-difference.rst``
   * - 2026-12-22 03:33 to 03:48
     - working trees from ``6c5072f`` to ``9d887a3``, ECO tries 1 to 4
     - ECO to GDS
     - −310.6, −216.4, +1.3, +5.2 (flow's own timing)
     - −869 to 0
     - +9.3 (FF, flow)
     - none
     - 0
     - 10,724
     - ``024-chroma-eco-layout.rst``
   * - 2026-12-22 03:48 to 04:20
     - working tree of ``92606c5``, the ECO of try 4
     - whole sign-off of the ECO: FAIL (frozen, one moved cell; record);
       netlist cycle check: 12 of 12 and 11 of 11 runs identical
     - +15.5 (SS)
     - 0
     - +9.1 (FF)
     - none
     - 0
     - 10,724
     - ``024-chroma-eco-layout.rst``
   * - 2026-12-22 04:21 to 04:26
     - working tree of ``ce01aa4``, ECO try 5, held cells locked before
       repair
     - ECO to GDS, sign-off frozen, design and bench: frozen passed, 36
       added, 18 removed, 0 moved, 95 nets rerouted
     - +10.5 (flow's own timing)
     - 0
     - +9.3 (FF, flow)
     - none
     - 0
     - 10,724
     - ``024-chroma-eco-layout.rst``
   * - 2026-12-22 04:28 to 04:48
     - fresh clone of ``d798f9b``, empty home folder, ``.ci/run``
     - ``make test``: 7 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
   * - 2026-12-22 04:28 to 06:05
     - fresh clone of ``d798f9b``, empty build and home folders, ``make
       signoff SIGNOFF_ARGS=--record`` with eight threads
     - sign-off of release 2.0.1: SIGNOFF PASS, 28 checks; of release 2.1:
       SIGNOFF PASS, 29 checks; every own check passed on both layouts
     - +15.5 (SS)
     - 0
     - +9.1 (FF)
     - none
     - 0
     - 10,724
     - ``025-release-2.1.rst``
   * - 2026-12-22 06:06 to 06:12
     - the same clone and the ECO's layout, ``make handoff check-handoff``
     - hand-off views: 5 checks passed, 0 failed; models within 0.37 ps
     -
     -
     -
     -
     -
     -
     - ``025-release-2.1.rst``
   * - 2026-12-22 15:36 to 15:46
     - worktree of ``d798f9b``, empty build folder, ``make flow-gds`` and
       then ``make chroma-eco`` with four threads
     - GDS of releases 2.0.1 and 2.1, both final DEFs equal to the release
       runs' checksums; ``make report-retire`` on both and on a build of
       ``e3f3b83``
     - +10.5 (flow's own timing)
     - 0
     - +9.3 (FF, flow)
     - none
     - 0
     - 10,722 and 10,724
     - ``028-retire-read-cycle.rst``
   * - 2026-12-22 15:38 to 15:51
     - ``e3f3b83`` and working trees to ``bf55a28`` (RTL of ``f0b6292``),
       ``make throughput-2.1`` and the workload run beside it
     - RTL simulation: stream requested the release 2.1 way, 8 segments,
       worst 0.798441; workload run 0.727273; ``make check-cycles`` 12, 12
       and 11 runs identical
     -
     -
     -
     -
     -
     -
     - ``027-throughput-2.1-requests.rst``
   * - 2026-12-22 15:34 to 15:39
     - ``e3f3b83``, run 4 of the area measures: measures 1 to 3 and the
       mapping at the most effort
     - final
     - +11.2 (flow's own timing)
     - 0
     - +7.5 (FF, flow)
     - none
     - 0
     - 10,363.0 (53.08%)
     - ``026-area-measures-2.2.rst``
   * - 2026-12-22 15:41 to 15:49
     - working tree from ``e3f3b83``, run 5: every xp cell allowed
     - final
     - +18.2 (flow)
     - 0
     - +9.4 (FF, flow)
     - none
     - 0
     - 9,354.8 (50.51%)
     - ``026-area-measures-2.2.rst``
   * - 2026-12-22 15:50 to 15:59
     - ``c6e9b13``, attempt 1, then its own checks
     - final; the clock report failed the notch (208.9 ps)
     - +24.5 (flow)
     - 0
     - +8.8 (FF, flow)
     - none
     - 0
     - 9,485.9 (50.85%)
     - ``026-area-measures-2.2.rst``
   * - 2026-12-22 16:05 to 16:29
     - working trees from ``3af327a``, the port registers' advance at 43,
       48, 36 and 38 ps, two runs at a time
     - final, clock report on each; the figures of the 43 and 48 ps runs
       beside the clock report were not kept
     - +22.9 at 36 ps, +20.9 at 38 ps (flow)
     - 0
     - +9.5 at 36 ps, +8.2 at 38 ps (FF, flow)
     - none
     - 0
     - 9,490.5 at 36 ps, 9,436.0 at 38 ps
     - ``026-area-measures-2.2.rst``
   * - 2026-12-22 16:30 to 17:19
     - fresh clone of ``c12515e``, ``make signoff SIGNOFF_ARGS=--record``
     - sign-off failed: three M4 spacing violations at one SRAM pin; power
       and IR drop stopped when the clone was moved
     - +29.0 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - none
     - 3
     - 9,490.5 (50.86%)
     - ``029-release-2.2.rst``
   * - 2026-12-22 17:15 to 17:28
     - fresh clone of ``a6eec5c``, ``make signoff SIGNOFF_ARGS=--record``
     - flow to GDS; sign-off refused a folder that the first run had
       written into
     -
     -
     -
     - none
     - 0
     - 9,490.5
     - ``029-release-2.2.rst``
   * - 2026-12-22 17:28 to 18:21, then 18:22 to 18:25
     - fresh clone of ``a6eec5c``, ``make signoff SIGNOFF_ARGS=--record``,
       then ``make handoff``, ``make check-handoff`` and ``make picture``
     - SIGNOFF PASS, every own check passing, hand-off read back
     - +29.0 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - none
     - 0
     - 9,490.5 (50.86%)
     - ``029-release-2.2.rst``
   * - 2026-12-22 20:36 to 20:53, then sign-off checks
     - ``2eda46b`` (synthesis, floorplan) and ``478c337`` (from the grid),
       ``make flow-final``, then ``signoff run --only`` routing, grid, and
       power with ir
     - final layout equal to release 2.2's; routing, grid, power and ir
       passed, IR drop 1.07% / 1.09%
     - +22.9 (flow)
     - 0
     - +9.5 (FF, flow)
     - none
     - 0
     - 9,490.5
     - ``031-grid-keep-out.rst``
   * - 2026-12-22 20:38 to 20:53
     - ``2eda46b``, release 2.2's synthesized netlist, ``rtl`` check on its
       floorplan DEF
     - synthesized; 722 of 37,913 points on random cycles
     - −338.7 (synthesis)
     - −132,577
     -
     -
     -
     - 7,986.8 (synthesized)
     - ``030-equivalence-proof.rst``
   * - 2026-12-22 20:47 to 21:08
     - ``2eda46b`` working tree, synthesis without hard-to-prove rewrites
     - synthesized; 718 points on random cycles
     - −312.2 (synthesis)
     - −144,285
     -
     -
     -
     - 7,977.5 (synthesized)
     - ``030-equivalence-proof.rst``
   * - 2026-12-22 21:32 to 21:39
     - ``2eda46b`` working tree, products written out with two constant rows
     - synthesized; every point proved, 64,781 cells
     - −258.2 (synthesis)
     - −106,151
     -
     -
     -
     - 8,170.4 (synthesized)
     - ``030-equivalence-proof.rst``
   * - 2026-12-22 21:41 to 21:48
     - ``2eda46b`` working tree, products written out with folded
       constants (committed as ``bb27a8b``)
     - synthesized; every point proved, 63,770 cells
     - −282.1 (synthesis)
     - −113,620
     -
     -
     -
     - 8,103.4 (synthesized)
     - ``030-equivalence-proof.rst``
   * - 2026-12-22 21:49 to 21:50
     - ``bb27a8b``, ``make flow-place`` with four threads
     - placed
     - +26.8 (placement repair)
     - 0
     -
     -
     -
     - 9,272.1 (movable cells)
     - ``030-equivalence-proof.rst``
   * - 2026-12-22 21:51 to 22:06
     - export of ``2eda46b``, ``rtl`` check on release 2.2's placed DEF
     - placed; 733 of 37,913 points on random cycles
     -
     -
     -
     -
     -
     - 9,173.0 (movable cells)
     - ``030-equivalence-proof.rst``
   * - 2026-12-22 20:46 to 21:28
     - ``2eda46b`` working tree, global placement with spare sites on
       release 2.2's scan-swapped database, three trials
     - global placement; 98, 47 and then 30 retire islands after three
       rounds as the targets were narrowed and held
     -
     -
     -
     -
     -
     -
     - ``033-spare-cells.rst``
   * - 2026-12-22 20:50 to 21:23
     - ``2eda46b`` working tree, spare cells run 1, ``make flow-route``,
       then sign-off's timing group
     - routed; notch 204.5 ps; 8 cells beyond 5 µm of a spare;
       ``constrained`` failed on 17 scan inputs in each mode
     - +26.0 (sign-off)
     - 0
     - +7.5 (FF, sign-off)
     - none
     - 0
     - 9,816.1
     - ``033-spare-cells.rst``
   * - 2026-12-22 21:12 to 21:20
     - ``2eda46b`` working tree, spare cells run 2, ``make flow-final``
     - final; notch 200.3 ps, skew 90.3 ps; 3 cells beyond 5 µm
     -
     -
     -
     - none
     - 0
     - 9,799.5
     - ``033-spare-cells.rst``
   * - 2026-12-22 21:26 to 21:32
     - run 2's placed design, tree advance 36 and 39 ps, to the final layout
     - final; notch 200.8 and 198.7 ps, skew 76.3 and 72.3 ps
     -
     -
     -
     -
     -
     -
     - ``033-spare-cells.rst``
   * - 2026-12-22 21:35 to 21:41
     - ``8715230`` working tree, spare cells run 3, ``make flow-final``
     - final; notch 199.4 ps, skew 64.4 ps; spare cell check passed
     - +14.0 (flow)
     - 0
     - +7.7 (FF, flow)
     - none
     - 0
     - 9,812.9 (51.68%)
     - ``033-spare-cells.rst``
   * - 2026-12-22 21:44 to 22:33
     - run 3's layout, whole sign-off on the working tree of ``2e84ac2``
     - SIGNOFF FAIL: ``equiv`` undecided on 14 gated spare flops,
       ``constrained`` on the 12 spare gate enables; 26 checks passed
     - +23.8 (sign-off)
     - 0
     - +7.6 (FF, sign-off)
     - none
     - 0
     - 9,812.9
     - ``033-spare-cells.rst``, ``034-release-2.3.rst``
   * - 2026-12-22 21:54 to 22:24
     - run 3's layout, ``equiv`` with the spare gates held open, timing
       group with the gates open by case analysis
     - ``equiv`` and ``constrained`` passed
     -
     -
     -
     -
     -
     -
     - ``034-release-2.3.rst``
   * - 2026-12-22 22:14 to 22:33
     - ``8715230`` with the gates' case analysis, ``make flow-final`` and
       the placed-design checks of continuous integration
     - final DEF equal to run 3's; placed checks and equivalence passed
     - +14.0 (flow)
     - 0
     - +7.7 (FF, flow)
     - none
     - 0
     - 9,812.9
     - ``034-release-2.3.rst``
   * - 2026-12-22 22:33 to 23:36, then 23:37 to 23:41
     - fresh clone of ``0fc24e5``, ``make signoff SIGNOFF_ARGS=--record``,
       then ``make handoff``, ``make check-handoff`` and ``make picture``
     - SIGNOFF PASS, every own check passing, hand-off read back
     - +23.8 (sign-off)
     - 0
     - +7.6 (FF, sign-off)
     - none
     - 0
     - 9,812.9 (51.68%)
     - ``034-release-2.3.rst``
   * - 2026-12-22 22:41 to 23:04
     - clean clone of ``b862934``, ``.ci/run`` with an empty home folder,
       beside the release run
     - passed: ``make test``, 8 passed, 0 failed, in 22.5 minutes
     -
     -
     -
     -
     -
     -
     - ``034-release-2.3.rst``
   * - 2026-12-22 23:44 to 00:02
     - clean clone of ``94c39af``, ``.ci/run`` with an empty home folder
     - passed: ``make test``, 8 passed, 0 failed, in 17.6 minutes
     -
     -
     -
     -
     -
     -
     - ``034-release-2.3.rst``
   * - 2026-12-23 01:47 to 01:56
     - ``7af469b`` working tree, ``make functional-eco`` on release 2.3's
       final database (DEF checksum matched), three fixes of the stage
     - ECO GDS; 24 spare gates, 1 spare flop and 1 clock gate used,
       58 nets rerouted, M2 to M7 and V1 to V6 changed
     - +14.0 (flow)
     - 0
     - +7.7 (FF, flow)
     - none
     - 0
     - 9,812.9
     - ``035-mono-eco-stage.rst``
   * - 2026-12-23 02:35 to 02:57
     - ``4351464`` working tree, ``make functional-eco-signoff
       SIGNOFF_ARGS=--record`` and ``make functional-eco-own-checks``
     - SIGNOFF PASS (iqt_mono_eco), every own check passing
     - +23.8 (sign-off)
     - 0
     - +7.6 (FF, sign-off)
     - none
     - 0
     - 9,812.9 (51.68%)
     - ``035-mono-eco-stage.rst``
   * - 2026-12-23 01:42 to 02:30
     - ``11a24a9`` checkout, release 2.3's flow (``make flow-gds``) and
       ``make flow-signoff`` on four cores, on a new machine
     - SIGNOFF PASS (iqt), 29 passed; final DEF equal to
       ``runs/release-2.3.sha256``
     - +23.8 (sign-off)
     - 0
     - +7.6 (FF, sign-off)
     - none
     - 0
     - 9,812.9 (51.68%)
     - ``038-release-2.3.1.rst``
   * - 2026-12-23 03:02 to 03:59
     - fresh clone of ``542a0ec``, ``make signoff SIGNOFF_ARGS=--record``,
       empty build and home folders
     - SIGNOFF PASS for iqt and iqt_mono_eco, every own check passing;
       7 of 7 hand-off checks on release 2.3.1
     - +23.8 (both)
     - 0
     - +7.6 (FF, both)
     - none
     - 0
     - 9,812.9 (51.68%, both)
     - ``038-release-2.3.1.rst``
   * - 2026-12-23 03:59 to 04:57
     - fresh clone of ``ec0ee68``, ``make signoff SIGNOFF_ARGS=--record``,
       empty build and home folders; the release run of 2.3.1
     - SIGNOFF PASS for iqt and iqt_mono_eco, every own check passing;
       7 of 7 hand-off checks on release 2.3.1
     - +23.8 (both)
     - 0
     - +7.6 (FF, both)
     - none
     - 0
     - 9,812.9 (51.68%, both)
     - ``038-release-2.3.1.rst``
   * - 2026-12-23 06:52 to 07:03
     - ``4c6e801`` working tree, 833 ps
     - final (release 3.0 trial)
     - +18.7
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 9,968.4 (52.07%)
     - ``039-trial-833.rst``
   * - 2026-12-23 07:03 to 08:03
     - ``4c6e801`` working tree, ``signoff run signoff/iqt_1200.toml``
     - SIGNOFF FAIL: 25 passed; power and ir (workload at 943 ps), goals
       (cell area), record
     - +23.9 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     -
     - 0
     - 9,968.4
     - ``039-trial-833.rst``
   * - 2026-12-23 07:12 to 07:20
     - ``ff77667`` working trees, 833 ps
     - placed: synthesis margin 3%; power recovery after repair
     - +14.0; +17.8
     -
     -
     -
     -
     - movable 9,290.6; 9,249.3
     - ``039-trial-833.rst``
   * - 2026-12-23 07:24 to 07:33
     - ``e46a52e`` working tree, run 1: register clock gates drive their
       flops, from the 833 ps trial's placed database, four threads
     - GDS
     - +16.7 (flow)
     - 0
     - +8.7 (FF, flow)
     - none
     - 0
     - 9,925.9 (51.97%)
     - ``040-clock-tree-1200.rst``
   * - 2026-12-23 07:34 to 07:45
     - ``fb9cd7b`` working tree, run 2: run 1 with the scan enable tree built
       at placement, from the trial's scan-stitched database
     - GDS; the clock at the notch (203.5 ps SS, 133.3 ps FF) and two SRAM
       leads fail the clock report
     - +15.9 (flow)
     - 0
     - +7.1 (FF, flow)
     - none
     - 0
     - 9,886.9 (51.87%)
     - ``040-clock-tree-1200.rst``
   * - 2026-12-23 07:50 to 07:59
     - ``fb9cd7b`` working tree, run 4: run 1 with lane gates under one leaf
       and the scan enable tree after the clock tree, from the trial's
       placed database
     - GDS; clock report passing in both modes
     - +16.7 (flow)
     - 0
     - +8.9 (FF, flow)
     - none
     - 0
     - 9,930.8 (51.98%)
     - ``040-clock-tree-1200.rst``
   * - 2026-12-23 08:01 to 08:09
     - ``fb9cd7b`` working tree, run 5: run 4 with scan enable leaves of up
       to 50 pins on x4 buffers, from run 4's tree
     - GDS
     - +15.0 (flow)
     - 0
     - +8.6 (FF, flow)
     - none
     - 0
     - 9,913.5 (51.93%)
     - ``040-clock-tree-1200.rst``
   * - 2026-12-23 08:01 to 08:38
     - ``c73c804`` working tree, ``signoff run --only clocks`` and ``--only
       equiv,slack,electrical`` (``iqt_1200``) on run 4's layout
     - SIGNOFF PARTIAL, 4 of 4 checks passing
     - +21.4 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - none
     - 0
     - 9,930.8 (51.98%)
     - ``040-clock-tree-1200.rst``
   * - 2026-12-23 08:43 to 10:00
     - ``2187881`` working tree, ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF FAIL for iqt_1200 and iqt, 27 passed, the flops and tree
       power goal failing at both periods; own checks passing but
       spare_cells
     - +21.4 (833 ps), +131.4 (943 ps), sign-off
     - 0
     - +8.5 (FF, sign-off)
     - none
     - 0
     - 9,930.8 (51.98%)
     - ``041-closure-3.0.rst``
   * - 2026-12-23 08:55 to 09:34
     - ``2187881`` working tree, 502 flops back to RVT after the routed
       repair, ``signoff run --only power`` (iqt_1200)
     - power only: flops and tree 14.09 mW, not kept
     - +16.7 (flow)
     - 0
     - +8.9 (FF, flow)
     - none
     - 0
     - 9,930.8
     - ``041-closure-3.0.rst``
   * - 2026-12-23 10:11 to 11:17
     - fresh clone of ``a0507c4``, ``make signoff SIGNOFF_ARGS=--record``,
       empty build and home folders; the release run of 3.0
     - SIGNOFF OPEN for iqt_1200 and iqt (27 passed, the flops and tree
       power goal open), every own check passing; 6 of 6 hand-off checks
     - +24.7 (833 ps), +134.7 (943 ps)
     - 0
     - +8.6 (FF, both)
     - none
     - 0
     - 9,912.5 (51.93%, both)
     - ``042-release-3.0.rst``
   * - 2026-12-23 21:25 to 21:38
     - ``9ffa131`` working tree, the two-row groups, spare pitch 17.5 µm
     - final; its sign-off overlapped the next run in the same folder, so
       no figure of it is given
     - (flow) met
     - 0
     -
     - none
     - 0
     - 10,013.1 (52.19%)
     - ``045-layout-3.1.rst``
   * - 2026-12-23 21:36 to 21:45
     - ``2bde329`` working tree, lookup trims, spare pitch 19.0 µm
     - final; notch 207.2 ps
     - (flow) met
     - 0
     -
     - none
     - 0
     - 9,977.6 (52.10%)
     - ``045-layout-3.1.rst``
   * - 2026-12-23 21:52 to 22:08
     - ``2bde329``'s RTL, spare pitch 17.5 µm, beside run 4
     - final; two SRAM leads over 30 ps
     - (flow) met
     - 0
     -
     - none
     - 0
     - 10,000.0 (52.15%)
     - ``045-layout-3.1.rst``
   * - 2026-12-23 22:01 to 22:08
     - ``2bde329``'s RTL with one entry register a lane pair, spare pitch
       19.0 µm
     - final; skew 83.4 ps, an SRAM lead of 7.8 ps
     - (flow) met
     - 0
     -
     - none
     - 0
     - 9,907.2 (51.92%)
     - ``045-layout-3.1.rst``
   * - 2026-12-23 22:14 to 22:43
     - ``e67012e`` with spare pitch 19.0 µm (content of ``84bb275``),
       working tree; ``signoff run`` of the layout and power checks at both
       periods
     - final; every layout, timing, clock and power check passing, goals
       open only for figures that the partial run did not measure
     - +17.7 (833 ps), +127.7 (943 ps), sign-off
     - 0
     - +5.9 (FF, sign-off)
     - none
     - 0
     - 9,846.5 (51.76%)
     - ``045-layout-3.1.rst``
   * - 2026-12-23 22:44 to 23:25
     - fresh clone of ``ca5779f``, ``make signoff SIGNOFF_ARGS=--record``,
       empty build and home folders; the first release run of 3.1
     - SIGNOFF PASS for iqt_1200 and iqt (28 passed); own check spare_cells
       failing (three request-path cells up to 8.96 µm from a spare); 6 of 6
       hand-off checks
     - +17.7 (833 ps), +127.7 (943 ps)
     - 0
     - +5.9 (FF, both)
     - none
     - 0
     - 9,846.5 (51.76%, both)
     - ``046-release-3.1.rst``
   * - 2026-12-23 23:51 to 2026-12-24 00:32
     - fresh clone of ``d755256``, ``make signoff SIGNOFF_ARGS=--record``,
       empty build and home folders; the release run of 3.1
     - SIGNOFF PASS for iqt_1200 and iqt (28 passed), every own check
       passing; 6 of 6 hand-off checks
     - +17.7 (833 ps), +127.7 (943 ps)
     - 0
     - +5.9 (FF, both)
     - none
     - 0
     - 9,854.5 (51.78%, both)
     - ``046-release-3.1.rst``
