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
``build/flow/handoff/``. It runs the whole flow first when the final layout
is missing.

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
``iqt_func.sdc``,          the block's constraints by mode, as committed, and as
``iqt_shift.sdc``,         written out after the layout with the reference pin of
``*.final.sdc``            the port delays resolved
``iqt.clock.rpt``          the clock report of the final layout
=========================  ======================================================

Each timing model is written in a session of its own, with that corner's
libraries alone, from the functional constraints without their driving cells,
so that no arc counts a driver at the clock port. The setup and hold arcs
carry the block's own on-chip variation: 5% early and late on cells and nets,
and 10% on the SRAM macros, whose views are typical only. The clock-to-output
arcs are plain delay arcs and carry none. Your top's cell derates apply to
them as to any cell, and must not be applied to the setup and hold checks
again. The block's derate adds 19 to 20 ps to each clock-to-output arc at
the slow corner and 10 to 11 ps at the fast one. Figures that rest on the SRAM
views are estimates.

Each model also gives the block's clock insertion, as its minimum and maximum
clock tree path. Time the block with propagated clocks. With an ideal clock
the timer takes the insertion off the arcs (the minimum off the setup checks
and the maximum off the clock-to-output delays), which moves them by about
151 ps and 236 ps at the slow corner.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make check-handoff`` reads each view back and compares it with the final
layout and with the files that sign-off read. Run it after ``make handoff``
with the same ``FLOW_DIR`` and ``HANDOFF_DIR``. It builds nothing, so a
missing view fails its check, as does a file that does not parse or a report
that gives no figure. Each check prints its items and ends with a ``PASS`` or
``FAIL`` line, and the target ends with a count of the checks that passed
and failed. The logs and the block's timing tables go to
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
       ``read_sdc`` gives no warning or error.
     - Whether the reference register is still nearest the mean arrival at
       the fast corner, since the file is written at the slow one. The
       budgets themselves, which sign-off holds in the committed files.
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

On the layout of release 1.0 every check passed. The models agree with the
block within 0.37 ps, and every driver of the netlist has a load and its
parasitics (run record "Hand-off views read back").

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

``clk`` drives one tree for every flop and every SRAM clock pin. The figures
below are an excerpt of ``iqt.clock.rpt`` from the layout of release 1.0 (run
record "Closure run with the locked limits"), timed on its extracted wires in
functional mode. An arrival is the mean of the early and late arrivals at a
pin, in ps from the edge at ``clk``.

=================  ===========================  ===========================
Sinks              SS                           FF
=================  ===========================  ===========================
11,002 flops       181.8 to 242.1, mean 199.0   115.2 to 154.4, mean 128.7
22 SRAM pins       167.4 to 199.8, mean 183.7   103.8 to 131.3, mean 117.8
Latest insertion   262.5 (late arrival)         167.5 (late arrival)
Global skew        74.7                         50.6
=================  ===========================  ===========================

Insertion is at most 350 ps and the global skew at most 80 ps, both at SS.

Port registers
~~~~~~~~~~~~~~

These are the registers on the port paths, with the arrival of each
interface's registers and their spread.

=========  =========  =================================  =================================
Interface  Registers  SS: min, mean, max (spread)        FF: min, mean, max (spread)
=========  =========  =================================  =================================
``coef_``  154        197.3, 199.6, 200.8 (3.5)          125.3, 128.1, 129.6 (4.3)
``req_``   35         194.9, 197.2, 204.5 (9.5)          122.7, 125.9, 135.6 (12.9)
``res_``   63         191.6, 194.4, 205.5 (14.0)         119.9, 122.5, 136.1 (16.3)
``rst_n``  5          195.8, 199.4, 206.5 (10.6)         123.2, 128.0, 138.1 (14.9)
all        253        mean 198.0, farthest 8.5           mean 126.4, farthest 11.6
=========  =========  =================================  =================================

The port budgets count from the mean arrival of all port registers, 198.0 ps
at SS and 126.4 ps at FF, and every register sits within 30 ps of it. The
block's constraints name the register nearest that mean as the reference pin
of the port delays, and sign-off timed every port register at its own
arrival, so the spread inside an interface is already paid for inside the
block.

Balance reconstruction's tree so that its registers that drive ``req_`` and
capture ``res_`` are clocked at the same time as these registers, that is,
198 ps at SS and 126 ps at FF after the edge that reaches the block's ``clk``
pin. A reconstruction register that is clocked later than that by some
amount takes that amount from the ``req_`` setup budget (470 ps), since its
request leaves later, and from the hold margin of ``res_``, since it samples
later. One that is clocked earlier takes it from the ``res_`` setup budget
(375 ps) and from the hold margin of ``req_``. The timing models carry the
block's insertion as a clock tree path (150.74 ps minimum and 235.56 ps
maximum at SS, at the smallest clock transition of their tables), so a top
that is timed with propagated clocks and these models includes it.

SRAM clock pins
~~~~~~~~~~~~~~~

Each SRAM clock pin is clocked ahead of the flops that launch into it (the
lead), so that input hold at the SRAM needs few delay cells. The table gives
each pin's arrival at SS and FF, the mean arrival of its launching and
capturing flops at SS, the lead at SS, and the skew, which is the largest
distance between the pin and any flop that it talks to. The read data of
every residual bank reaches the same registers through the bank select, so
the twelve banks share one capturing set. The write ports of the two-port
macros have no capturing flops.

=========================  =======  =======  =======  =====  =======  =======  =======
SRAM clock pin             SS       FF       Launch   Lead   Capture  Skew SS  Skew FF
=========================  =======  =======  =======  =====  =======  =======  =======
``coef_ram[0]`` rclk         185.8    120.9    207.3   21.5    201.1     42.5     28.2
``coef_ram[0]`` wclk         185.8    120.8    207.8   22.1        -     50.4     33.6
``coef_ram[1]`` rclk         184.5    119.6    205.4   20.9    200.4     52.7     33.8
``coef_ram[1]`` wclk         183.3    118.6    205.9   22.6        -     50.2     34.6
``coef_ram[2]`` rclk         178.1    113.2    199.7   21.5    199.0     22.8     17.9
``coef_ram[2]`` wclk         176.4    111.9    200.5   24.1        -     29.8     25.8
``coef_ram[3]`` rclk         175.9    111.2    200.1   24.2    198.5     25.6     20.7
``coef_ram[3]`` wclk         177.0    111.9    200.2   23.2        -     28.7     23.8
``desc_ram`` clk             178.2    110.2    199.1   20.9    205.5     50.5     32.5
``scale_ram`` clk            179.4    112.3    203.1   23.7    205.9     56.6     41.5
``res_ram_0_cb`` clk         185.3    120.4    213.6   28.3    194.5     40.5     24.1
``res_ram_0_cr`` clk         185.1    120.6    212.8   27.7    194.5     37.3     23.8
``res_ram_0_y0`` clk         170.6    105.7    194.0   23.4    194.5     27.8     25.2
``res_ram_0_y1`` clk         181.3    116.9    208.9   27.6    194.5     35.1     22.9
``res_ram_0_y2`` clk         167.4    103.8    193.8   26.4    194.5     41.2     28.2
``res_ram_0_y3`` clk         181.6    117.8    209.9   28.2    194.5     34.7     24.3
``res_ram_1_cb`` clk         193.2    125.6    221.3   28.1    194.5     39.4     26.4
``res_ram_1_cr`` clk         199.8    128.2    224.5   24.7    194.5     37.6     25.6
``res_ram_1_y0`` clk         196.2    128.4    218.7   22.5    194.5     46.0     22.6
``res_ram_1_y1`` clk         190.4    123.1    218.7   28.3    194.5     35.1     18.8
``res_ram_1_y2`` clk         199.2    131.3    227.5   28.3    194.5     41.8     18.1
``res_ram_1_y3`` clk         187.7    119.5    214.1   26.4    194.5     33.8     17.9
=========================  =======  =======  =======  =====  =======  =======  =======

The coefficient macros are ``u_coefbuf.coef_ram[N].u_coef_ram.u_macro``, the
descriptor and scaling macros ``u_coefbuf.u_desc_ram.u_macro`` and
``u_dequant.u_scale_ram.u_macro``, and the residual banks
``u_resbank.u_res_ram_U_B.u_macro``. Every lead lies in the specification's
window of 20 to 30 ps at SS. The SRAMs sit inside the block and talk to no
port, so nothing at the top needs to be balanced to them.

Port budgets
------------

=================  =======================================  ================
Interface          Budget outside the block                 Mode
=================  =======================================  ================
``coef_``          425 ps, both directions                  functional
``req_``           470 ps, both directions                  functional
``res_``           375 ps, both directions                  functional
``rst_n``, scan    half the period                          both
=================  =======================================  ================

Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as
driving 5 fF. In shift mode ``clk`` runs at 10 ns with ``scan_en`` held at 1,
and every port has half the period.

Power
-----

The block's static IR drop is 1.75% of the supply, against 3% on each rail.
Sign-off adds 2.0 mW for each 256x64 macro, 1.5 mW for each 128x64 and 0.5 mW
for the 64x28 to the power that the macros' Liberty views give, so the figure
is an upper bound for the specification's case. The core's own drop adds to
the block's, so the 3% is shared between the levels, and the core's grid may
drop at most 1.25% at the block's M9 pins.
