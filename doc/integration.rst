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
again. At the slow corner the block's derate adds about <figure> ps to each
clock-to-output arc. Figures that rest on the SRAM views are estimates.

Each model also gives the block's clock insertion, as its minimum and maximum
clock tree path. Time the block with propagated clocks. With an ideal clock
the timer takes the insertion off the arcs (the minimum off the setup checks
and the maximum off the clock-to-output delays), which moves them by
<figure> to <figure> ps at the slow corner.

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

On the final layout the models agree with the block within <figure> ps, and
<figure> driver without a load is listed.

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

``clk`` drives one tree for every flop and every SRAM clock pin. Insertion at
the slow corner is 198 ps on average and at most 272 ps, and the registers on
the port paths, which include the ``req_`` and ``res_`` registers that face
reconstruction across the notch, sit within 11 ps of their common mean at SS
and 12 ps at FF in functional mode. Each SRAM clock pin leads the flops that
launch into it by 22 to 27 ps at SS. Port budgets count from that
mean, so balance reconstruction's tree to the notch boundary with the
insertion that ``iqt.clock.rpt`` gives. The report also lists the insertion at
each SRAM clock pin and the skew between each macro and the flops it talks
to.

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

The block's static IR drop is 1.73% of the supply, against 3% on each rail.
Sign-off adds 2.0 mW for each 256x64 macro, 1.5 mW for each 128x64 and 0.5 mW
for the 64x28 to the power that the macros' Liberty views give, so the figure
is an upper bound for the specification's case. The core's own drop adds to
the block's, so the 3% is shared between the levels: the core's grid may drop
at most 1.27% at the block's M9 pins.
