Capture clock on the worst setup paths
======================================

Release 1.1's record listed its five worst setup paths with the capturing
register clocked 36 to 40 ps before the launching one, and did not say where
in the tree that arose. The release layout was rebuilt for this on
2026-12-21 from 21:59 to 22:07 UTC, with ``make flow-final FLOW_THREADS=6``
in an export of ``db2b356``, whose RTL, constraints and flow are those of
``a440fc6``. It took 7 minutes 24 seconds, and it is the release layout: the
same five worst paths and slacks, 64,684 cells, 9,879.5 µm² of cells, and
the same clock report (global skew 72.9 ps, latest insertion 286.5 ps, port
registers' mean 199.3 ps at SS and 126.3 ps at FF). ``make report-paths``
now prints each path's launch and capture clock paths stage by stage and
the point where they part, and the paths below were traced with it.

Where the clocks part
---------------------

Four of the paths run inside the passes' lanes, from a column entry into a
lane's products, or from one lane stage into the next. Their launch and
capture clocks part at a third- or fourth-level buffer of the tree, 126 to
150 ps from the clock port, and the fifth path's at a leaf buffer (172 ps).
Below that point each clock passes a leaf buffer, its register clock gate
and the buffer below the gate, with the same number of stages on both
sides. Midway between early and late arrival, the capture clock comes 0 to
3.5 ps after the launch clock on every path, so the tree is balanced
between these registers.

The 36 to 40 ps is the late arrival at launch against the early arrival at
capture. At the slow corner the window between the two is about 16% of the
insertion: the 5% derates either way, and about 15 ps more from the clock
port's driver, the slews, which widen down the tree, and the clock gates'
arcs (15.1 ps at the first path's launching register with the derates
taken off). The timer gives back the window above the parting point, 19.4
to 28.7 ps, which the old report left out, so the setup check pays only the
window on the two branches below it, 11.4 to 17.9 ps::

    max 1  slack 24.4 ps
      clock at launch 244.0 ps, at capture 207.3 ps, capture minus launch -36.7 ps
      clock paths, ps: arrival as the check takes it, step, midway between early and late
        common   clkbuf_3_5_0_clk/Y                         BUFx8_ASAP7_75t_SL   136.4    33.5    126.6
        launch   clkbuf_4_9__f_clk/Y                        BUFx12f_ASAP7_75t_SL 160.9    21.8    149.4
        launch   clkbuf_leaf_74_clk/Y                       BUFx6f_ASAP7_75t_SL  183.9    20.0    170.5
        launch   ...g_entry[0].u_gate_entry.u_cell/GCLK     ICGx2_ASAP7_75t_R    213.7    29.1    197.4
        launch   clkbuf_0_u_pass_col__1463_/Y               BUFx16f_ASAP7_75t_SL 240.4    26.5    222.0
        launch   ...magnitude_entry[1]$_DFF_P_/CLK          SDFHx3_ASAP7_75t_SL  244.0     3.6    225.2
        capture  clkbuf_4_8__f_clk/Y                        BUFx12f_ASAP7_75t_SL 137.8    18.4    149.3
        capture  clkbuf_leaf_72_clk/Y                       BUFx12f_ASAP7_75t_SL 156.8    18.1    170.2
        capture  ...g_lanes[0].u_lane.u_gate_product.u_cell/GCLK ICGx2_ASAP7_75t_R 185.6  26.8    202.7
        capture  clkbuf_0_u_pass_col_g_lanes_0__u_lane__0092_/Y BUFx16f_ASAP7_75t_SL 206.5 20.5 225.7
        capture  ...g_lanes[0].u_lane.product[22]$_DFF_P_/CLK SDFHx1_ASAP7_75t_R  207.3     0.9    226.7
      parting at clkbuf_3_5_0_clk/Y after 4 common cells, pessimism removed 19.5 ps
      below it launch 107.6 ps, capture 90.5 ps, capture minus launch -17.1 ps; midway between early and late +1.5 ps

The lines are shortened here; ``build/checks/paths_setup.log`` holds every
stage with its wires.

=====  =========  ========================  ===========  ===============  ===============  ===========
Path   Slack, ps  Parting point, midway     Pessimism    Capture minus    Capture minus    Midway,
                                            removed, ps  launch, old      launch below     capture
                                                         report, ps       the parting, ps  minus launch
=====  =========  ========================  ===========  ===============  ===============  ===========
1      24.4       level 3, 126.6 ps         19.5         −36.7            −17.1            +1.5
2      24.6       level 3, 126.6 ps         19.5         −36.7            −17.1            +1.5
3      26.1       level 3, 125.5 ps         19.4         −37.3            −17.9            +1.9
4      26.2       level 4, 149.7 ps         23.1         −35.7            −12.5            +3.5
5      27.5       leaf, 172.2 ps            28.7         −40.1            −11.4            0.0
=====  =========  ========================  ===========  ===============  ===============  ===========

None of the flow's own tree steps is on these branches. No gate on them was
lifted, no lead trim delays them, and neither the port register nor the
SRAM advance asks anything of their registers. The notch step gives the two
root buffers another threshold voltage, and both clocks pass them, so the
timer gives that back too. At the tree stage, before any trim, repair or ECO,
the same five paths already part at the same buffers, and the old report's
figure reads −37.3 to −42.3 ps on placement estimates.

What sets the cost is how high the branches part. The tree builder groups
clock gates by place and not by the data between them. The four gates of
one lane lie within 20 µm of each other, yet in four of lanes 0 to 2 of the
two passes they hang on two different fourth-level buffers (row lane 2, of
path 3, among them), and in row lane 1, of path 4, on two leaf buffers. The
column entry gate that launches into lane 0 hangs on the fourth-level
buffer beside that lane's.

Gates joined by hand
--------------------

One trial on the tree stage's database hung the capturing gate of paths 1,
3 and 4 on the launching gate's leaf net and timed the paths on placement
estimates. The chosen paths gained, but the moved gates left their own
lane's next stages, which lost as much:

=======================================================  ===========  ===========
Path, tree stage, estimates                              Slack, ps    Slack, ps
                                                         as built     gates joined
=======================================================  ===========  ===========
column entry 0 into lane 0 product (path 1)              6.3          10.4
row lane 2 subtract into total (path 3)                  91.0         98.6
row lane 1 step_swap into difference (path 4)            52.1         54.2
column lane 0 product into total                         24.8         12.3
column lane 0 step_first into difference                 58.9         46.5
row lane 2 step_swap into difference                     19.2         15.6
global skew, SS                                          50.2         51.8
=======================================================  ===========  ===========

The port registers' mean (206.9 and 207.0 ps) and every SRAM lead stayed.
Joining gates helps a path only where the pair that it separates is less
critical, and the tree step knows nothing of the data paths. No fix was
adopted, and the tree step is as in release 1.1. The tree builder's own
useful skew option could delay capturing registers on critical paths. It was
not tried, since it moves sinks after the port register and SRAM advances
are built, and the notch, the leads and the skew would each have to be
found again.

The five worst hold endpoints at FF read the same way. The report's 21 to
22 ps of capture after launch is the window on a common path: the launching
and capturing flops hang on the same clock net, 0.1 to 0.5 ps apart, and the
timer gives back 20.6 to 22.1 ps.

Port registers
--------------

The port registers (every flop on a ``coef_``, ``req_``, ``res_`` or
``rst_n`` path, and in shift mode each chain's first and last flop) were
found from the ports by code of its own in the tree, trim and ECO steps,
the ECO stage's notch step, the functional constraints, the placed-design
check and both clock reports. They now come from one procedure,
``port_registers`` in ``constraints/port_registers.tcl``. The tree, trim
and ECO steps and the flow's clock summary ask for it with the chain ends,
as before, and the notch step, the constraints, the placed-design check and
the own clock report in functional mode without them. The search traces
disabled arcs too, as the placed-design check did, so that every mode finds
the same flops.

Sign-off sources each SDC with Tcl's ``source`` from the project's root, so
the functional constraints source the procedure from their own folder.
Synthesis lets an SDC read below its own folder, and it read the new file
without a warning and wrote the same netlist, byte for byte, as the release
constraints. The hand-off copies the file beside the committed SDC, and the
timing model and its check copy it beside their own edited copy of the
constraints.

Each user's set was read with the old code and with the new procedure in the
same session, on the release layout's placed database (flow constraints,
functional and shift) and on its tree stage and final database (flow,
functional and shift constraints). Every list of names was identical:

=====================================================  ============  ============
User                                                   Before        After
=====================================================  ============  ============
tree, trim and ECO steps, flow clock summary           269           269
ECO notch step                                         253           253
functional constraints, reference pin search           253           253
placed-design check: port registers, chain ends        253, 16       253, 16
own clock report, functional and shift                 253, 269      253, 269
=====================================================  ============  ============

The constraints as applied to the final layout, written out with
``write_sdc``, are the same file before and after, with the same reference
pin (``u_intake.entry_data[1][41]$_DFFE_PP_/CLK``) and a lead of 30 ps to the
mean of all registers. The own clock report gave the same report in both
modes, line for line, and the placed-design check the same lines.

The placed-design check still fails on the bad inputs of the run record
"Own checks on bad inputs": copies of the placed database with
``u_retire.res_valid`` or the chain end ``u_dequant.cw_data[31]`` moved onto
the output net of the SRAM gate ``u_resbank.u_clock_gate_0_y0``. Each ran as
``make -o CASE/placed/iqt.placed.odb flow-check FLOW_DIR=CASE``, with the
release scripts and with the new ones, and both printed::

    check: 253 port registers and 16 scan chain ends, 1 behind a clock gate
    check: clocked through a gate or not from clk: port register u_retire.res_valid$_SDFFE_PP0P_ behind u_resbank.u_clock_gate_0_y0.u_cell
    check: FAIL 1 port registers or chain ends behind a clock gate

with make exiting 2, and the same for the chain end. The new check, run by
hand with the shift constraints, failed on both copies in the same way. The
unchanged database passed in both modes.

The flow then ran again from a working tree with the scripts of
``e65fc5b``, into a folder of its own, with ``make flow-final
FLOW_THREADS=6 FLOW_DIR=build/flow-new``, from 22:23 to 22:30 UTC (7
minutes 13 seconds). Synthesis wrote the same netlist, and the DEF of every
stage from the floorplan to the final layout equals the release layout's.
These checks ran with the new scripts on the two rebuilt layouts:

=============================================================  ===================================
Run                                                            Result
=============================================================  ===================================
``signoff run signoff/iqt.toml --only sdc``, on the rebuilt    ``PASS sdc 20 of 20 items passed``,
release layout (22:13 to 22:28 UTC)                            900 s
``make flow-check flow-early``                                 ``check: PASS`` in both modes;
                                                               placement, exceptions, constrained
                                                               and sdc PASS, 231 s
``make handoff check-handoff``                                 ``check-handoff: 5 passed, 0
                                                               failed``, 250 s
``make report-paths``                                          the same paths and lines as on the
                                                               release layout
=============================================================  ===================================

Not checked
-----------

- The joined gates were timed at the tree stage alone, and not routed.
- The useful skew of the tree builder was not tried.
- The whole sign-off was not run on the rebuilt layouts, only its ``sdc``
  check and the early run, and ``make test`` was not run as a whole.
- The new hand-off views passed their checks but were not compared file by
  file with release 1.1's.
