Closure of release 3.0
======================

``make signoff SIGNOFF_ARGS=--record`` ran on a working tree of ``2187881``
on 2026-12-23 from 08:43 UTC, with eight threads for the flow and seven
cores for each of the two sign-offs. The flow built release 3.0 from the RTL
to GDS at 833 ps in 14 minutes, with the measures of the specification's
section "Measures of release 3.0". Its layout is the one that run 4 of the
runs record "Clock tree of the 1.2 GHz grade" reached from the trial's
placed database with four threads: the same cell area (9,930.8 µm²), the
same setup and hold in the flow's timing (+16.7 ps at SS, +8.9 ps at FF)
and the same tree (1,046 buffers).

Own checks and the spare cells
------------------------------

The own checks ran on the final layout at 833 ps::

    own check scan_shift: PASS
    own check xcheck: PASS
    own check xcheck_netlist: PASS
    own check clock_report: PASS
    own check design_targets: PASS
    own check pins: PASS
    own check cycles: PASS
    own check spare_cells: FAIL
    own check sram_pin_access: PASS

The cycle check found every run identical on the final netlist: 11, 11 and
10 runs of the three earlier sets against release 2.1's RTL, and the 4:0:0
run against release 2.3.1's RTL (``b0f2d93``). The spare-cell check failed
on two counts::

    FAIL: spare_clock_gate_10 is ICGx3_ASAP7_75t_SL, not ICGx1_ASAP7_75t_L
    ... (eight spare clock gates)
    FAIL: 1 retire cells lie farther than 5.0 um from a spare of some type (worst 5.23 um)

The step that lets register clock gates drive their flops had taken the
spare clock gates too, since they clock their spare flops like any other
gate, and made eight of them SLVT ``ICGx3``. The step now leaves them, with
their buffers (``a0507c4``), and the layout was built again from the tree
on for the release run. One cell of retire's request path lies 5.23 µm from
the nearest spare ``OAI22``, against 5.0 µm. The islands are placed within
3 µm of such cells at global placement, and this cell moved after it.

Worst paths at 833 ps
---------------------

``make report-paths`` on the final layout and its own parasitics::

    max 1  slack 16.7 ps  req_valid -> u_retire.request_head[1], 7 cells, 235.6 ps
    max 2  slack 17.8 ps  coef_valid -> u_intake.entry_data[1][41], 8 cells, 251.8 ps
    max 3  slack 17.8 ps  column lane 5 subtract -> total[27], 27 cells, 645.0 ps
           clock at launch 239.5 ps, at capture 200.3 ps, capture minus launch -39.2 ps
           parting at clkbuf_leaf_33_clk/Y after 6 common cells, pessimism removed 29.6 ps
    max 4  slack 18.3 ps  coef_valid -> u_intake.write_pointer, 8 cells, 252.7 ps
    max 5  slack 19.2 ps  column lane 5 subtract -> total[26], 27 cells, 644.6 ps

    min 1  slack 8.9 ps   u_dequant.gen_s4[0].stage_register[25] -> [26]/SI, no cell
    min 2  slack 9.2 ps   u_dequant.gen_slot[0].scale[3] -> scale[1]/SI, no cell
    min 3  slack 9.4 ps   u_dequant.gen_slot[1].scale[3] -> scale[1]/SI, no cell
    min 4  slack 9.9 ps   u_dequant.gen_slot[1].scale[1] -> scale[0]/SI, no cell
    min 5  slack 10.1 ps  u_dequant.gen_slot[0].scale[2] -> scale[4]/SI, no cell

Two kinds of path limit setup. The input paths from ``req_valid`` and
``coef_valid`` count their input delay from the mean arrival of all
registers, which the measures brought 9 ps earlier, so the data arrives
earlier against port registers that stayed at the notch. The next step for
them is the port-picking logic of the plan (the skid entries' data loaded on
every cycle, ``request_head`` loaded from both values of ``req_valid``),
which would keep the ports' cycles. The lane paths lose 39 ps between launch
and capture clock: ``subtract`` is clocked through a gate that keeps its
branch buffer, while ``total``'s gate now drives its flops directly and
comes about 18 ps earlier. Keeping a lane's gates on the same footing (all
four with or without the buffer) would give that back. The hold figures are
shift paths between neighbouring scan flops in the dequantizer, with the
capture clock 24 ps after the launch clock. Hold repair pads them to its
routed margin of 6 ps, and they keep 8.9 ps.

By class at SS (``make report-path-classes``) no endpoint is negative and 7
of 14,110 are below +20 ps: two lane accumulators, the request stage, two
input paths and two dequantizer registers.

``make report-scan-enable``: the latest scan-enable pin sees ``scan_en``
515.0 ps after the port (1,181.6 ps with the 666.6 ps at the port), and
the least slack against the five-period constraint (4,165 ps) is 3,081.0 ps
at the scan flops and 3,025.7 ps at the clock gates.

Sign-off at both periods
------------------------

Both sign-offs passed every check but one goal, the power of the flops and
the clock tree::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  goals        5 of 6 items passed
            fail clock_and_sequential_power_mw: 14.121 (at most 13.4)
    figures: ... cell_area_um2=9930.8 ... power_mw=61.255 period_ns=0.833 setup_slack_ns=0.02137 hold_slack_ns=0.008467
    SIGNOFF FAIL iqt_1200 (not signed off): 27 passed; failed: goals

    FAIL  goals        5 of 6 items passed
            fail clock_and_sequential_power_mw: 12.48 (at most 11.84)
    figures: ... power_mw=58.186 period_ns=0.943 setup_slack_ns=0.13137 hold_slack_ns=0.008467
    SIGNOFF FAIL iqt (not signed off): 27 passed; failed: goals

The run started before ``signoff/pending`` listed the two power goals, so
it reports them as failures and not as open items.

==========================================  ==============  ==============
Figure (sign-off)                           833 ps          943 ps
==========================================  ==============  ==============
setup, SS, functional                       +21.4 ps        +131.4 ps
hold, FF and SS                             +8.5, +20.5 ps  +8.5, +20.5 ps
scan shift, 10 ns                           +4.57 ns        +4.57 ns
port registers to the mean of all           31.1 ps         31.1 ps
registers (limit 5% of the period)          (41.65)         (47.15)
global skew, clock latency                  74.6, 225.8 ps  74.6, 225.8 ps
IR drop                                     1.56%           1.40%
power of the workload run at TT             61.26 mW        58.19 mW
flops and clock tree                        14.12 mW        12.48 mW
cell area                                   9,930.8 µm²     9,930.8 µm²
cells after synthesis (sign-off's count)    63,817          63,817
==========================================  ==============  ==============

Power of the flops and the clock tree
-------------------------------------

The flops and the tree take 14.12 mW at 833 ps (6.40 mW in the clock
network, 7.72 mW in the flops), against the goal of 13.4 mW, and 12.48 mW at
943 ps against release 2.3's 11.84 mW. Per cycle this is about 8% more than
release 2.3.1's 11.50 mW at 943 ps. The power by instance of the trial's
sign-off puts the excess in the tree: the tree builder at 833 ps makes 1,271
buffers where release 2.3 has 924, and their internal power alone is
3.17 mW. Two measures were run for it, each judged by sign-off's power check
at 833 ps:

===========================================  ===============  =====================
Layout                                       Flops and tree   Of which clock network
===========================================  ===============  =====================
trial                                        14.30 mW         6.58 mW
clock gates drive their flops (this layout)  14.12 mW         6.40 mW
and 502 flops back to RVT                    14.09 mW         6.40 mW
===========================================  ===============  =====================

Without the branch buffers below 226 gates the tree's own power fell by
0.93 mW, but the gates, now driving their flops, took 0.76 mW more. The
flops that repair had left LVT or SLVT were given RVT where every path
through them kept 25 ps of setup at SS, in a step at the end of the routed
design's repair (502 of 951). The flops' power fell by only 0.03 mW, so that
step was not kept.
The settings of the tree builder that drop 250 to 350 buffers
(``-no_timing``, ``-max_skew``) move the whole tree 14 to 30 ps later
(runs record "Clock tree of the 1.2 GHz grade"), and the clock at the notch
would then fail. A third attempt, a tree built without timing whose port
registers are brought back to the notch by a short branch of their own, was
not run. Both power goals stay open in ``signoff/pending``.
