Melfi-IQT integration notes
===========================

Melfi-IQT is delivered as a hardened flat block, ``iqt``, for the decoder
core's floorplan. This page tells you what you receive, how the block's
outline and pins sit, and what the block expects from its neighbours. The
port behaviour is in the Melfi-IQT interface document, and the design itself
in the Melfi-IQT specification.

Hand-off views
--------------

``make handoff`` builds every view of the final layout into
``build/flow/handoff/``, and runs the flow first when the final layout is
missing. Both speed grades share that one layout, so only the functional
constraints come once for each grade, as ``iqt_func_833.sdc`` (1.2 GHz) and
``iqt_func_943.sdc`` (1.06 GHz).

=========================  ======================================================
File                       Contents
=========================  ======================================================
``iqt.gds``                the layout, with the kit's cells merged; the SRAM
                           macros stay as empty cells for the chip's merge
``iqt.lef``                the abstract: outline, pins and obstructions
``iqt_slow.lib``,          timing models at SS (0.63 V, 100 C), TT and FF, each
``iqt_typical.lib``,       written in a session of its own
``iqt_fast.lib``
``iqt.v``                  the final netlist, without fill, decap and tap cells
``iqt_slow.spef`` and      parasitics extracted from the final layout
the other corners
``iqt_func_833.sdc``,      the functional constraints of each speed grade, which
``iqt_func_943.sdc``       set the period in ps and source ``iqt_func.sdc`` from
                           their own folder
``iqt_func.sdc``,          the block's constraints by mode, as committed
``iqt_shift.sdc``
``*.final.sdc``            each grade's functional constraints and the shift
                           constraints, written out after the layout with the
                           reference pin of the port delays resolved
``port_registers.tcl``     the search for the port registers, which the committed
                           functional constraints source from their own folder
``iqt.clock.rpt``          the clock report of the final layout, functional mode
``iqt.spares.csv``         the spare-cell list: instance, cell, type, kind and
                           place of every spare (see `Spare cells`_)
=========================  ======================================================

Each timing model is written in a session of its own, with that corner's
libraries alone, from the functional constraints of the 1.2 GHz grade without
their driving cells, so that no arc counts a driver at the clock port. The setup and hold arcs
carry the block's own on-chip variation: 5% early and late on cells and nets,
and 10% on the SRAM macros, whose views are typical only. The clock-to-output
arcs are plain delay arcs and carry none. Your top's cell derates apply to
them as to any cell, and must not be applied to the setup and hold checks
again. On release 2.1's models the block's derate added 20 to 23 ps to each
clock-to-output arc at the slow corner and 11 to 12 ps at the fast one, and
this was not measured again on release 2.2's or 2.3's. Figures that rest on
the SRAM views are estimates.

Each model also gives the block's clock insertion, as its minimum and maximum
clock tree path. Time the block with propagated clocks. With an ideal clock
the timer takes the insertion off the arcs (the minimum off the setup checks
and the maximum off the clock-to-output delays), which moves them by about
178 ps and 252 ps at the slow corner.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make check-handoff`` reads each view back and compares it with the final
layout and with the files that sign-off read. Run it after ``make handoff``
with the same ``HANDOFF_LAYOUT`` and ``HANDOFF_DIR``. It builds nothing, so a
missing view fails its check, as does a file that does not parse or a report
that gives no figure. Each check prints its items and ends with a ``PASS`` or
``FAIL`` line, and the target ends with a count of the checks that passed
and failed. The spare-cell list is read back against the final DEF and the
hand-off netlist. The logs and the block's timing tables go to
``build/flow/handoff_check/``.

.. list-table::
   :header-rows: 1
   :widths: 12 28 36 24

   * - Check
     - Reads
     - Passes when
     - Leaves out
   * - ``abstract``
     - ``iqt.lef`` with the kit's technology LEF, and the final DEF, in
       OpenROAD
     - ``SIZE`` is the die. Every pin has the layers and rectangles of its
       pin in the DEF. Each signal pin lies on its edge from the pin table
       below, with 77, 18, 51 and 19 pins. No pin and no obstruction reaches
       into the notch. On every routing layer that the DEF uses (M1 to M9),
       the obstructions cover both rectangles of the L.
     - The position along an edge, which the floorplan check holds on the
       placed design. Antenna and other pin properties.
   * - ``timing``
     - Each corner's model, placed once in a wrapper, in OpenSTA. The final
       database with that corner's SPEF and the functional constraints, in
       the layout tool.
     - For 16 ports of the ``coef_``, ``req_`` and ``res_`` interfaces, the
       model's setup and clock-to-output arcs agree with the block's own
       timing of the same paths within 5 ps, at every corner. Both sides use
       a propagated clock, no driving cell and a 5 fF load, and the wrapper
       derates the model's delay arcs as the block's constraints do.
     - Hold arcs, the minimum clock-to-output delay, the other ports
       (``rst_n`` and scan among them), shift mode, pulse width and minimum
       period.
   * - ``sdc``
     - Each ``*.final.sdc`` with the committed file of its mode and the final
       DEF, in OpenROAD
     - The file sources nothing and names neither the sign-off installation
       nor its helpers. Every ``set_input_delay`` and ``set_output_delay``
       has a number, a clock and a ``-reference_pin`` on a pin of the final
       netlist, and every port but ``clk`` has a maximum and a minimum.
       ``read_sdc`` gives no warning or error. ``clk`` has the period of the
       grade or mode (833 ps, 943 ps, 10 ns in shift).
     - Whether the reference register is still nearest the port registers'
       mean arrival at the fast corner, since the file is written at the
       slow one. The budgets themselves, which sign-off holds in the
       committed files.
   * - ``files``
     - ``iqt.v``, ``iqt.gds``, the final stage's netlist and DEF, and
       ``[files]`` of the sign-off configuration
     - ``[files] def`` is the final stage's DEF, from which sign-off writes
       the netlist that its equivalence and LVS checks read. ``iqt.v`` is
       byte-identical with the final stage's netlist, and holds the same
       statements and connections as a netlist written from that DEF.
       ``iqt.gds`` is byte-identical with ``[files] gds``.
     - Whether sign-off passed on those files, which its own report gives.
   * - ``parasitics``
     - Each corner's SPEF with ``iqt.v``, in OpenSTA
     - Every driver with a load is annotated. A driver without a load has no
       wire, so it has no parasitics, and the check lists it.
     - The values. The corners are extracted with the platform's one set of
       rules, so the three files hold nearly the same parasitics.
   * - ``spares``
     - ``iqt.spares.csv`` with the final DEF and ``iqt.v``
     - The list has its seven columns. Every listed spare stands in the DEF
       with the listed cell, place and orientation, and in ``iqt.v`` as the
       listed cell. Every instance of the DEF named ``spare_`` is listed.
     - The spares' connections (tie nets, clocks, scan enable and chains),
       which the spare cell check of ``make signoff`` holds on the final
       layout.

On the layout of release 2.3 every check passed, and the target printed
``check-handoff: 6 passed, 0 failed`` (runs record "Release 2.3 run"). The
models agree with the block within 0.78 ps at every corner (0.38 ps on
release 2.2's layout), every loaded net of the netlist has its parasitics,
and all 4,292 listed spares stand in the DEF and the netlist as listed. The
parasitics check lists the 3,800 outputs of the spare gates as drivers
without a load, and no other. To build the views of an older release, run the same targets in a
worktree of its commit (README, table of releases).

Outline and pins
----------------

The block's bounding box is 219 µm by 219 µm. The notch at the north-east
corner is 0.4 × 219 = 87.6 µm wide and 0.45 × 219 = 98.55 µm tall, so it spans
x from 131.4 µm to 219 µm and y from 120.45 µm to 219 µm in the block's
coordinates. Inside the block, rows, placement and every routing layer are
blocked over the notch.

A LEF macro is a rectangle, and ASAP7's technology LEF defines no overlap
layer that could describe an L, so the abstract's ``SIZE`` is the bounding
box. Its obstructions draw the L instead: on every layer that the block uses
they cover the two rectangles (0, 0)–(219, 120.45) and (0, 120.45)–(131.4,
219) µm and leave the notch open, so that the top can route there to the
request and residual pins. When you place reconstruction in the notch, allow
its overlap with this block's bounding box over the notch area given above.

===================  ==============================  =====
Pins                 Edge                            Count
===================  ==============================  =====
``coef_*``           west edge, around mid-height    77
``req_*``            the notch's west edge,          18
                     near the inner corner
``res_*``            the notch's south edge,         51
                     near the inner corner
``clk``, ``rst_n``,  south edge, ``clk`` near        19
``scan_*``           0.45 of the width
===================  ==============================  =====

The supplies ``VDD`` and ``VSS`` are pins on the M8 and M9 straps. Signals use
M1 to M7 only.

Clock
-----

``clk`` drives one tree for every flop and every SRAM clock pin. Gated flops
are sinks like any other flop, and every figure in this section counts them.
Each of the 384 register clock gates takes its clock from a branch of the tree.
In release 3.1, 244 of them drive their flops directly, and the others
drive a leaf buffer of their own. The other 22 gates pass the
clock of an SRAM port only in cycles with an access. The 12 spare clock gates
take their clock from a leaf of the tree and clock the 84 gated spare flops
(see `Spare cells`_). Their enables are tied low, but the constraints hold
them open, as an ECO leaves them, so the figures count these flops as
clocked.

The figures below are an excerpt of ``iqt.clock.rpt`` from the layout of
release 3.1 (runs record "Release 3.1 run"), timed on its extracted wires in
functional mode with the constraints' 5% derate, in ps from the edge at
``clk``. Insertion is the latest late (derated) arrival. Every other figure
uses each pin's nominal arrival, the mean of its early and late (derated)
arrivals.

=================  ==============  ===========================  ===========================
Sinks              Basis           SS                           FF
=================  ==============  ===========================  ===========================
12,115 flops       nominal         194.0 to 269.8, mean 224.3   123.2 to 171.7, mean 141.5
22 SRAM pins       nominal         207.0 to 223.3, mean 212.5   128.3 to 140.7, mean 132.5
Latest insertion   late (derated)  291.0                        184.2
Global skew        nominal         75.8                         48.5
=================  ==============  ===========================  ===========================

Insertion is at most 350 ps and the global skew at most 80 ps, both at SS.

Every gated flop has its gate as one stage more, and the tree gives the
free-running flops the same number of stages. The tree is asked for the port
registers 39 ps (36 ps in release 2.2) and the SRAM clock pins 25 ps ahead of
the other flops and builds that difference as skew, so the other registers
come later than the port registers. The port registers' mean arrival, which is
the clock at the notch, is 199.5 ps at SS and 128.5 ps at FF. The mean arrival
of all registers, which sign-off reports as the block's clock arrival, is
224.3 ps at SS and 141.5 ps at FF, 24.8 ps and 13.0 ps later. In release 2.3
it was 38.7 ps later at SS. At 1.2 GHz sign-off allows every port register
and chain end at most 41.65 ps (5% of 833 ps) from that mean, and the
farthest is 30.3 ps away at SS (``u_pass_col.g_lanes[8].u_lane.finish``) and 18.3 ps
at FF.

Port registers
~~~~~~~~~~~~~~

These are the registers on the port paths, with the nominal arrival of each
interface's registers and their spread. None of them sits behind a clock gate.
The last row gives the 16 ungated spare flops, which the tree clocks with the
port registers but which do not count in their mean.

===============  =========  =================================  =================================
Interface        Registers  SS: min, mean, max (spread)        FF: min, mean, max (spread)
===============  =========  =================================  =================================
``coef_``        154        195.1, 197.1, 201.2 (6.0)          124.7, 127.1, 130.3 (5.6)
``req_``         35         201.1, 203.9, 205.7 (4.6)          129.2, 131.2, 132.5 (3.4)
``res_``         63         201.3, 202.9, 205.9 (4.6)          126.1, 130.6, 134.3 (8.3)
``rst_n``        5          196.2, 200.9, 203.4 (7.2)          124.8, 129.0, 131.2 (6.3)
all              253        mean 199.5, farthest 6.4           mean 128.5, farthest 5.8
ungated spares   16         195.6, 200.1, 204.9 (9.3)          126.3, 129.0, 131.7 (5.4)
===============  =========  =================================  =================================

The port registers' mean arrival is the clock at the notch. Release 1.0
handed it off at 198.0 ps at SS and 126.4 ps at FF, and release 3.1 holds it
within 1.5 ps at SS and 2.1 ps at FF of those figures, inside the 5 ps that
the specification allows. Each ungated spare flop lies within 5.4 ps of the
port registers' mean at both corners, and the clock report lists each one.
Sign-off measures the port registers, with the scan chain ends, against the
mean arrival of all registers instead, and there the farthest is 30.3 ps away
at SS in the clock report, within the 41.65 ps (5% of 833 ps) that sign-off
allows at 1.2 GHz and the 47.15 ps at 1.06 GHz. Sign-off
timed every port register at its own arrival, so the spread inside an
interface is already paid for inside the block.

Balance reconstruction's tree so that its registers that drive ``req_`` and
capture ``res_`` are clocked at the same time as these registers, that is,
200 ps at SS and 128 ps at FF after the edge that reaches the block's ``clk``
pin. A notch that was balanced to release 1.0 can stay as it is. A
reconstruction register that is clocked later than that by some amount takes
that amount from the ``req_`` setup budget (470 ps), since its request leaves
later, and from the hold margin of ``res_``, since it samples later. One that
is clocked earlier takes it from the ``res_`` setup budget (375 ps) and from
the hold margin of ``req_``. The timing models carry the block's insertion as
a clock tree path (174.05 ps minimum and 260.45 ps maximum for a rising clock
at SS, at the smallest clock transition of their tables), so a top that is
timed with propagated clocks and these models includes it.

SRAM clock pins
~~~~~~~~~~~~~~~

Each SRAM clock pin is clocked ahead of the flops that launch into it (the
lead), so that input hold at the SRAM needs few delay cells. The table gives
each pin's arrival at SS and FF, the mean arrival of its launching and
capturing flops at SS, the lead at SS, and the skew, which is the largest
distance between the pin and any flop that it talks to. Every figure uses
nominal arrivals. The read data of every residual bank reaches the same
registers through the bank select, so the twelve banks share one capturing
set. The write ports of the two-port macros have no capturing flops.

=========================  =======  =======  =======  =====  =======  =======  =======
SRAM clock pin             SS       FF       Launch   Lead   Capture  Skew SS  Skew FF
=========================  =======  =======  =======  =====  =======  =======  =======
``coef_ram[0]`` rclk         208.4    129.1    235.6   27.2    212.9     27.4     21.1
``coef_ram[0]`` wclk         208.5    129.1    232.2   23.8        -     52.3     35.9
``coef_ram[1]`` rclk         207.6    128.5    235.0   27.4    213.7     28.0     21.6
``coef_ram[1]`` wclk         207.4    128.3    231.5   24.0        -     45.5     32.0
``coef_ram[2]`` rclk         210.2    131.4    235.0   24.8    215.8     25.5     18.8
``coef_ram[2]`` wclk         210.9    131.8    235.6   24.7        -     49.5     31.2
``coef_ram[3]`` rclk         211.6    132.5    234.8   23.2    215.1     24.0     17.6
``coef_ram[3]`` wclk         211.2    132.1    239.5   28.3        -     43.5     29.9
``desc_ram`` clk             208.6    130.0    232.9   24.4    212.4     27.6     18.1
``scale_ram`` clk            207.0    129.6    234.4   27.4    230.7     29.3     20.9
``res_ram_0_cb`` clk         213.0    134.8    239.5   26.5    218.9     51.1     31.5
``res_ram_0_cr`` clk         213.3    134.7    241.1   27.8    218.9     55.3     33.1
``res_ram_0_y0`` clk         208.9    128.9    235.1   26.2    218.9     31.8     23.2
``res_ram_0_y1`` clk         212.3    134.2    239.6   27.3    218.9     30.3     19.8
``res_ram_0_y2`` clk         211.8    131.5    236.1   24.3    218.9     45.4     28.4
``res_ram_0_y3`` clk         211.2    133.0    238.4   27.2    218.9     30.8     19.1
``res_ram_1_cb`` clk         219.6    132.9    244.5   24.9    218.9     35.9     24.1
``res_ram_1_cr`` clk         219.9    132.9    244.8   24.9    218.9     42.1     27.6
``res_ram_1_y0`` clk         216.7    137.2    239.9   23.2    218.9     53.1     34.6
``res_ram_1_y1`` clk         223.3    138.4    248.4   25.1    218.9     36.2     26.0
``res_ram_1_y2`` clk         220.2    140.7    243.4   23.2    218.9     30.2     19.2
``res_ram_1_y3`` clk         214.4    132.6    239.3   24.8    218.9     27.8     21.1
=========================  =======  =======  =======  =====  =======  =======  =======

The coefficient macros are ``u_coefbuf.coef_ram[N].u_coef_ram.u_macro``, the
descriptor and scaling macros ``u_coefbuf.u_desc_ram.u_macro`` and
``u_dequant.u_scale_ram.u_macro``, and the residual banks
``u_resbank.u_res_ram_U_B.u_macro``. Every lead lies in the specification's
window of 20 to 30 ps at SS, from 23.2 to 28.3 ps. The window holds at SS,
where the tree is built, and at FF the leads are 12.4 to 21.0 ps. The SRAMs
sit inside the block and talk to no port, so nothing at the top needs to be
balanced to them.

Spare cells
-----------

Release 3.1 holds 4,095 spare cells for metal-only ECOs, in 181 islands over
the standard-cell region (release 2.3: 4,292 in 190). ``iqt.spares.csv`` lists every one with its
instance, cell, type, kind and place. The type is the function (``nand2``,
``nor2``, ``inv``, ``buf``, ``aoi22``, ``oai22``, ``xor2``, ``tielo``,
``tiehi``, ``sdfh`` or ``icg``). The place is the placement point of the
final DEF in µm in the block's coordinates (``x_um`` and ``y_um``) and the
orientation in the database's names (``R0`` or ``MX``, which the DEF writes
as N and FS).

================  =====  ========================================================
Kind              Cells  Contents
================  =====  ========================================================
``grid``          1,892  86 islands on a 19.0 µm grid, so that every standard
                         cell lies within 15 µm of a spare gate of each type
``control``       2,090  95 islands at retire's request path (55, five of them
                         from the routed repair), the port registers, the
                         intake's decode and the descriptor registers, so that
                         every cell of the request path and every port
                         register lies within 5 µm of a spare gate of each type
``gated flop``    84     scan flops (``SDFHx1``) behind the spare clock gates,
                         three in each of 28 islands
``ungated flop``  16     scan flops (``SDFHx1``) on the free clock, two in each
                         of eight islands at the notch and the coefficient port
``clock gate``    13     clock gates (``ICGx1``) with their enable tied low,
                         each for the gated flops of up to three islands
all               4,095
================  =====  ========================================================

An island holds four NAND2, four NOR2, four inverters, two buffers, two
AOI22, two OAI22 and two XOR2 gates, with a tie-low and a tie-high cell, and
the inputs of every gate are tied to the tie cell of its row pair. The 55
islands at retire are SLVT and the others LVT. A spare flop has its data
input tied low, its scan enable on ``scan_en`` and its output in a scan chain,
never at a chain's end, so that shift passes through every spare flop and
using one changes no chain's ends.

Only the 16 ungated spare flops may serve as a port register of ``coef_``,
``req_`` or ``res_``. The tree clocks them with the port registers at both
corners, and the clock report lists each one against the port registers'
mean. A gated spare flop has one clock stage more and must not. No spare flop
may drive an SRAM input or capture an SRAM output, because those flops need
the 20 to 30 ps lead of the SRAM clock pin, which metal cannot give.

A gated spare flop takes no clock in functional mode until its spare clock
gate is opened. To use one, move the gate's enable from the tie-low net to the
island's tie-high cell or to a logic enable. The other flops behind that gate
are then clocked too, with their data still tied low. The committed
constraints hold the spare gates' enables at 1 by case analysis, so the views
time every spare flop as clocked.

Release 2.3.1 used 26 spares: 24 gates, the gated flop
``spare_decode_005_flop_0`` for the 4:0:0 flag and its clock gate
``spare_clock_gate_01``, whose enable it moved to the island's tie-high
cell. The two other flops behind that gate are now clocked on every edge and
load their tied-low data. The ``used`` column of release 2.3.1's list marks
the 26, and the free spares keep every cell within 13.4 µm of a spare of each
type (15 µm before), and retire's request path and the port registers within
5 µm.

A metal-only ECO keeps every cell and its place, the fill, M1 and the power
layers M8 and M9, and changes only the signal wiring on M2 to M7 and its vias.
A spare gate is used by cutting its inputs from the tie net and wiring them to
the logic, and its output to its load. A spare flop is used by moving its data
input from the tie-low net to the logic, and its clock, scan enable and chain
stay.

Port budgets
------------

=================  =======================================  ================
Interface          Budget outside the block                 Mode
=================  =======================================  ================
``coef_``          425 ps, both directions                  functional
``req_``           470 ps, both directions                  functional
``res_``           375 ps, both directions                  functional
``rst_n``          471.5 ps                                 functional
``rst_n``, scan    half the period                          shift
``scan_``          half the period                          functional
=================  =======================================  ================

The budgets are in absolute picoseconds and are the same in both speed
grades, so the 1.2 GHz grade asks nothing more of the neighbours. ``rst_n``
keeps the 471.5 ps that half of 943 ps gave it. Inside the block the
1.2 GHz grade leaves 110 ps less on every port path than the 1.06 GHz grade.

In functional mode every port delay of the ``coef_``, ``req_`` and ``res_``
interfaces counts from the port register nearest the port registers' mean
arrival. The written ``iqt_func.final.sdc`` names its clock pin as the
reference pin (``u_retire.res_data[42]$_DFFE_PP_/CLK``). Sign-off counts
budgets from the mean arrival of all registers, which comes later, so each
input's latest arrival and each output's earliest required time are moved by
the time from that register to the mean of all registers, 38 ps in the
written file. The latest arrivals are therefore 463 ps on the ``coef_``
inputs, 508 ps on the ``req_`` inputs and 413 ps on ``res_ready``, and every
output of the three interfaces has a minimum delay of −38 ps. No budget is
looser than one counted from the mean of all registers.

For reconstruction nothing changes. Balance its tree to the port registers as
before, and it gets at least the budgets in the table. The move only makes the
block's own checks stricter, by 38 ps on the setup of each input and on the
hold of each output.

Reset and scan in functional mode, and every port in shift mode, count from
the register nearest the mean arrival of all registers, which the written
files name as ``u_dequant.gen_s3[3].stage_register[6]$_DFF_P_/CLK``.
Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as
driving 5 fF. In shift mode ``clk`` runs at 10 ns with ``scan_en`` held at 1,
and every port has half the period.

Scan enable
~~~~~~~~~~~

``scan_en`` drives the scan-enable pin (SE) of every scan flop and the
test-enable pin (SE) of every clock gate. Neither mode of the block's
constraints times these paths, because functional mode holds ``scan_en`` at 0
and shift mode holds it at 1. The flow times them with ``scan_en`` free, at the
functional clock, with its input delay of half a period and a multicycle of
five functional periods (4,165 ps at 833 ps) for setup.

From release 3.0, ``scan_en`` drives a buffer tree of its own, built after
the clock tree: 512 ``BUFx3`` leaves of 24 or 25 enable pins each, grouped by
place, under 64 and then 8 ``BUFx8`` buffers. Release 2.3 drove it through
the buffers that timing repair had added, up to 19 deep.

``make report-scan-enable`` gives the latest arrival at these pins on the
final layout at SS, with its extracted wires, and the path of least slack
against the flow's constraint. The table gives the figures of release 3.1
from that report on its final layout (runs record "Release 3.1 run"). Times are late and derated, in ps, with the functional clock at
833 ps.

==================  ======  ===========================  ========  ========
Pins                Count   Latest arrival after port    Settle    Slack
==================  ======  ===========================  ========  ========
SE of scan flops    12,115  595.9                        489.5     3,012.8
SE of clock gates   419     595.9                        549.5     2,952.9
==================  ======  ===========================  ========  ========

The latest arrival at the scan flops ends at
``u_dequant.gen_s5[1].stage_register[16]`` and their path of least slack at
``u_intake.count[1]``. The latest arrival at the clock gates and their path
of least slack end at ``u_dequant.gen_s5[6].u_gate_s5``. The counts include the
spare flops and the spare clock gates. The settle time and slack in the table
are those of the path of least slack.

The settle time is the time from a change of ``scan_en`` at its port to the
``clk`` edge at the clock port that first shifts or captures with the new
value. It is the arrival after the port, plus the pin's setup time and the
28 ps of uncertainty, less the early clock arrival at that flop or gate. Your
top or tester must let ``scan_en`` settle at the port at least 549.5 ps
before that edge, which is less than one period at 1.2 GHz. The flow lays
the block out to a stricter rule, which you can design to instead:
``scan_en`` changes at most half a functional period after a clock edge,
counted like the other reset and scan inputs from the register nearest the
mean arrival of all registers, and the fifth edge after that one is the first
to shift or capture with it. A slower test clock leaves more time. The report
covers setup at SS alone and gives no hold figure.

The timing models carry the setup arcs of ``scan_en`` as the functional
constraints leave them, free and checked in one functional period, so a top
that times ``scan_en`` at the functional clock sees it fail by about 1,270 ps
at SS (the model-writing session of release 2.3 reported a worst slack of
−1,267 ps; on release 3.1, whose ``scan_en`` tree is faster, it reports
−367 ps at SS and −113 ps at TT). Hold ``scan_en`` at
0 in your functional mode, or give it the settle time above.

Power
-----

On the layout of release 3.1 (runs record "Release 3.1 run") sign-off gives
the block 60.52 mW at TT over the testbench's workload run at 1.2 GHz, and
57.54 mW at 1.06 GHz, 13.07 mW and 11.55 mW of it in the flops and the clock
tree, within their goals of 13.4 mW and 11.84 mW. Release 3.0 took 61.30 mW
and 58.22 mW on its own workload. The figures rest on the SRAM views, so
they are estimates. Release 3.1's workload run is 953,911 cycles, against
805,022 in releases 2.0 to 3.0 and 255,763 in release 1.1, because its
segments changed, so the figures cannot be compared directly between those
releases.

The block's static IR drop is at most 1.51% at 1.2 GHz and 1.36% at
1.06 GHz, against 3% on each rail. Sign-off adds 2.0 mW for each 256x64 macro, 1.5 mW
for each 128x64 and 0.5 mW for the 64x28 to the power that the macros'
Liberty views give, so the figure is an upper bound for the specification's
case. The core's own drop adds to
the block's, so the 3% is shared between the levels, and the core's grid may
drop at most 1.49% at the block's M9 pins at 1.2 GHz.

Changes to the hand-off
-----------------------

Release 2.0 takes the TUs with a side of 1 or 2 samples and the chroma TUs at
an offset of 2 samples that a 4:2:0 stream holds. No pin changes, and neither
do the port budgets, the outline or the clock at the notch. Every field keeps
its place, every field that release 2.0 adds is zero in a release 1.1 stream,
and such a stream gives the same output in the same cycles. What the
neighbours send and ask for changes as follows. The Melfi-IQT interface
document gives every field and rule.

The entropy decoder
~~~~~~~~~~~~~~~~~~~

- A chroma TU with a side of 2 samples gets its own header with a log2 size
  of 1, and a chroma TU at an x or y of 2 mod 4 sets x_half or y_half (header
  bits 38 and 39). Such a TU uses DCT-II or transform skip in both
  directions, and never LFNST.
- An ISP CU whose sub-partitions have a side of 1 or 2 samples goes as one
  group: one header with the CU's position and log2 sizes, isp (bits 41:40,
  1 for a horizontal split and 2 for a vertical one), sub_coded (bits 45:42)
  with a bit for each sub-partition that has coefficients, the
  sub-partition's transform types (0 on the side of 1 or 2), and one coded
  region that holds the coded region of every coded sub-partition. The beats
  of the coded sub-partitions follow in the order of their index, each one
  sending every group of the region that lies in it, and ``coef_last`` marks
  the last beat of the group. An ISP CU whose sub-partitions are at least 4
  wide and tall goes as separate TUs, as before.
- Narrow TUs and sub-partitions use the coefficient groups of ITU-T H.266
  (1x16, 16x1, 2x8, 8x2 and 2x2), each mapped onto beats of four levels as
  the interface document's table of group shapes gives. ``coef_pos`` keeps its
  fields: group column, group row and beat.
- A configuration packet never stands inside a group, and neither does any
  other header or a unit-end beat. Send a packet before the group's header or
  after its last beat. The intake holds a packet until the pipeline is idle,
  so a packet inside a group can stop the stream for good.

Reconstruction
~~~~~~~~~~~~~~

The request keeps its 16 bits, but now names a rectangle of 4x4 to 64x64
samples (32x32 in chroma) in units of 4 samples, which holds whole TUs.
Request the unit in prediction order, all its luma before its chroma, every
sample of the unit inside the picture in exactly one rectangle:

- a TU at least 4 samples wide and tall at a multiple of 4 samples, on its
  own, as before,
- a grouped ISP CU as one rectangle, except that an 8xN CU of 2xN
  sub-partitions (N = 8 to 64) is two 4xN rectangles, the left one first,
  because H.266 predicts its right 4-wide region from the reconstructed left
  one, and one 8-wide answer in raster order would send rows of the right
  region before the left one is complete,
- chroma TUs with a side of 2 or an offset of 2 samples in the smallest
  rectangle of at least 4x4 samples that holds them and cuts no other TU, at
  most 8x32 or 32x8 chroma samples. The chroma of a 16-wide inter region split
  into 4, 8 and 4 luma samples, for example, is one 8-wide rectangle.

The answer is the rectangle in raster order, four samples a beat, with zeros
where no header of the unit covered a sample, and its first beat leaves
within five cycles as before. Every sample of every answer counts toward the
unit's release, so a rectangle requested twice releases the unit early.

Intra chroma TUs of height 2, and intra chroma TUs at a y of 2 mod 4, occur in
4:2:0 streams and are predicted one by one. Where two of them share rows of
one rectangle, the answer delivers rows of the right-hand TU before the
left-hand TU is complete. Under release 2.0, reconstruction must take those
beats and hold them until it has reconstructed the TU on their left, and must
not hold ``res_ready`` low to wait, because the rows it waits for come later
in the same answer. The worst case is a 32-wide rectangle whose rows 2 to 5
hold eight 4x4 intra TUs. When the last row of the first TU arrives,
reconstruction holds rows 2 to 4 of the other seven, 7 × 3 × 4 = 84 samples
(21 beats), and it can free them TU by TU as the last row of each arrives.
Release 2.1 removes this obligation for a reconstruction that requests such
TUs one by one.

Release 2.1
~~~~~~~~~~~

Release 2.1 changes only the chroma requests that reconstruction may send,
as an ECO on the layout of release 2.0.1. Pins, fields, port budgets and the
outline stay as they are, and the entropy decoder may now set bit 37 (LFNST)
on a chroma TU of at least 4x4 samples at a y of 2 mod 4, with DCT-II in
both directions.

A chroma request may name a rectangle 2 samples tall (log2 height 1) and may
start at a y of 2 mod 4, which bit 9 of ``req_data`` gives for chroma. The
first row of a chroma rectangle is 4 × ``req_data[8:6]`` + 2 × ``req_data[9]``.
Request the unit in prediction order, all its luma before its chroma, every
sample of the unit inside the picture in exactly one rectangle:

- luma TUs and grouped ISP CUs as in release 2.0,
- every chroma TU at least 4 samples wide, at an x that is a multiple of 4,
  that is 2 samples tall or lies at a y of 2 mod 4, on its own, intra or
  inter, in the order of prediction,
- every other aligned chroma TU of at least 4x4 samples on its own,
- the chroma TUs that are 2 samples wide or lie at an x of 2 mod 4 in the
  smallest rectangle of at least 4x4 samples that holds them and takes in no
  TU that is requested on its own. Such a rectangle can start at a y of 2
  mod 4 (a 4x4 rectangle at a y of 2 around two 2x4 TUs, for example).

Each answer then holds one TU or CU, or inter TUs that need no neighbour, so
the hold of up to 21 beats is no longer needed, and reconstruction may hold
``res_ready`` low at any beat. The answer's first beat leaves within five
cycles as before, and every beat counts toward the unit's release. Do not mix
the release 2.0 rectangle of a chroma group with the release 2.1 requests of
the TUs inside it. The 8x8 rectangle of an inter 8x2 TU at (0, 6) after the
intra 8x2 and 4x4 TUs above it, for example, takes in those TUs a second time
and releases the unit 48 samples early, so the next requests are answered from
the next unit.

A reconstruction of release 2.0 never sets bit 9 of a chroma request or uses
a log2 height of 1. Release 2.1 decodes every request without those codes as
release 2.0 does, so such a reconstruction gets exactly release 2.0's answers
in the same cycles, and keeps the obligation above. Every testbench run of
the release 2.0 cases on the RTL of release 2.1 passes with the same cycle
count as on release 2.0.1.

Release 2.2
~~~~~~~~~~~

Release 2.2 changes nothing at the ports. It is release 2.1's function laid
out again in the same outline, with the same pins, port budgets and clock at
the notch, so a neighbour built for release 2.1 works with it as it is. Every
view is new, since every cell is placed and routed anew. Take the timing
models, netlist and parasitics of release 2.2 together, and check the top's
timing again with them.

Release 2.3
~~~~~~~~~~~

Release 2.3 changes nothing at the ports. It is release 2.2's function laid
out again with spare cells (see `Spare cells`_), in the same outline, with the
same pins and port budgets. The clock at the notch is now 199.4 ps at SS and
128.7 ps at FF, within the 5 ps of release 1.0's figures, so a notch balanced
to release 1.0 or 2.2 can stay as it is. The written constraints count the
port delays from a new reference register, 38 ps ahead of the mean of all
registers (see `Port budgets`_). The block's IR drop is 1.42%, against 1.09%
on release 2.2, so the core's grid may drop at most 1.58% at the block's M9
pins. The hand-off views add the spare-cell list. Every view is new, so take
the timing models, netlist and parasitics of release 2.3 together, and check
the top's timing again with them.

Release 2.3.1
~~~~~~~~~~~~~

Release 2.3.1 takes 4:0:0 pictures (Melfi-IQT interface, Configuration
packets and Pipeline units). It is a metal-only ECO on release 2.3's layout:
every cell, its place, the fill, the pins, the outline, the clock tree and the
power layers M8 and M9 are release 2.3's, and only signal wiring on M2 to M7
and the vias V1 to V6 change. The changed-mask list of the hand-off views
names the layers to remake.

Two conditions at the chip come with it, and both must hold in the same chip
release:

- The source of the configuration packets sets bit 11 of the picture settings
  whenever the sequence's chroma format is 4:0:0, and clears it otherwise. A
  4:0:0 stream sent with bit 11 clear is counted as 4:2:0, so each unit stays
  held after its luma, and the next unit's requests are answered from the
  held unit's store.
- Reconstruction stops requesting dummy chroma for 4:0:0 units. Until
  release 2.3.1 it had to request both chroma planes of every unit and drop
  the zeros, 512 beats for every 1,024 luma beats of a whole unit. With bit 11
  set, a reconstruction that keeps doing so releases each unit early and gets
  every later unit's answers from the wrong store (Melfi-IQT interface, Where
  requests meet).

Release 2.3 ignores bit 11, so a stream of release 2.3.1 with bit 11 clear
runs unchanged on release 2.3, in the same cycles. A 4:2:0 stream gives the
same answers in the same cycles on both releases.

The abstract, the pins, the constraints and the port budgets are release
2.3's. The GDS, the netlist, the parasitics and the timing models are new,
and so are the spare-cell list, which marks the used spares, and the list of
changed masks. The ECO changed 12 of the GDS's 45 layers, M2 to M7 and V1 to
V6, and neither M1 nor M8, M9, V7 or V8. The clock report of release 2.3.1's
layout gives the same clock at the notch as release 2.3's.

Release 3.0
~~~~~~~~~~~

Release 3.0 is release 2.3.1's function laid out again, in the same outline
with the same pins, and signed off in two speed grades on that one layout:
1.2 GHz (833 ps) and 1.06 GHz (943 ps). A chip of either grade takes the same
GDS, abstract, netlist, parasitics and timing models. Only the functional
constraints differ, ``iqt_func_833.sdc`` or ``iqt_func_943.sdc``.

What changes for the chip at 1.2 GHz:

- The port budgets outside the block stay in picoseconds (see `Port
  budgets`_), so the neighbours keep the time they had at 1.06 GHz, and
  ``rst_n`` keeps 471.5 ps. The block absorbs the shorter period inside.
- The clock at the notch stays where release 1.0 handed it off: 199.0 ps at
  SS and 126.2 ps at FF, so a notch balanced to an earlier release can stay.
  The rest of the tree comes earlier than in release 2.3, and the mean
  arrival of all registers is 26.9 ps after the port registers at SS (38.7 ps
  in release 2.3).
- ``scan_en`` drives a buffer tree of its own and must settle 491.1 ps
  before the first edge that shifts or captures with it (see `Scan
  enable`_). At 1.2 GHz the flow's rule of five functional periods is
  4,165 ps.
- The block takes more power at 1.2 GHz (see `Power`_), and its IR drop is
  1.58% against 3% (1.42% at 1.06 GHz).

Every view is new, so take the timing models, netlist and parasitics of
release 3.0 together, and check the top's timing again with them. The
timing models are written from the 1.2 GHz constraints. The spare-cell list
is new, and no spare is used.

Release 3.1
~~~~~~~~~~~

Release 3.1 repairs two faults of release 3.0 at the ports and is laid out
again in the same outline with the same pins, signed off at 833 ps and
943 ps on one layout as release 3.0 was. What changes for the neighbours:

- A pulse of ``rst_n`` of one cycle now keeps ``coef_ready``, ``req_ready``
  and ``res_valid`` low for the whole reset window, as for longer pulses.
  Release 3.0 could raise ``coef_ready``, and ``res_valid`` with an answer
  in flight, after the edge that followed such a pulse.
- A stream with 2-wide chroma TUs runs faster, and their answers can come
  earlier, with the same data. The worst fully coded stream of the workload
  sustains 0.719 samples a cycle, and a stream that codes chroma alone fills
  each unit within the 8,727 cycles of 4K60. The rules of the interface for
  requests and answers are unchanged.
- Every view is new: take the GDS, abstract, netlist, parasitics, timing
  models and spare-cell list of release 3.1 together.

