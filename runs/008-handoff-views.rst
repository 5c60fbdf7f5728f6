Hand-off views read back (draft)
================================

This record covers the first run of ``make check-handoff``, on the layout of
the second release run (commit ``c6047d9``, see "SRAM clock lead and the
second release run"). The final stage's files were copied into
``build/hc/flow/final/``, the views were built from them with ``make
handoff`` and then read back. The flow itself did not run. The closure
layout will be checked the same way with the defaults.

::

    make handoff FLOW_DIR=build/hc/flow HANDOFF_DIR=build/hc/handoff \
        -o build/hc/flow/final/iqt.final.odb -o build/hc/flow/final/iqt.final.gds
    make check-handoff FLOW_DIR=build/hc/flow HANDOFF_DIR=build/hc/handoff \
        HANDOFF_CHECK_DIR=build/hc/check

On 2026-12-21 the views took 66 s and the checks 3 to 3.5 minutes, with
four threads. Every check passed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 56 10

   * - Check
     - What it read
     - Result
   * - abstract
     - ``SIZE 219 BY 219``, 167 pins (77 ``coef_``, 18 ``req_``, 51
       ``res_``, 19 on the south edge, ``VDD`` and ``VSS``) with the DEF's
       shapes, obstructions over the L on M1 to M9 and none in the notch
       from (131.4, 120.45) µm
     - PASS
   * - timing
     - 16 ports at each corner, largest difference 0.29 ps (slow), 0.38 ps
       (typical) and 0.30 ps (fast), all on clock-to-output arcs
     - PASS
   * - sdc
     - both ``*.final.sdc`` files, 522 lines and 328 port delays each, all
       with ``-reference_pin`` on ``u_pass_col.lane_data[68]$_DFF_P_/CLK``,
       read with no message
     - PASS
   * - files
     - ``iqt.v`` equal to ``iqt.final.v`` (sha256 ``8ab192038e8b7096``),
       145,126 statements equal to those of a netlist written from the DEF,
       ``iqt.gds`` equal to ``iqt.final.gds`` (``6dc55cfc6d2bfe14``)
     - PASS
   * - parasitics
     - 73,237 nets at each corner, one driver unannotated, ``_3616_/L``,
       which has no load
     - PASS

Lines from the slow corner's timing check::

    check_handoff_model: slow corner, iqt_slow.lib in check_handoff_wrapper.v
      port           arc                  block     model difference
      coef_valid     setup               112.46    112.46    -0.00  ok
      req_ready      clock_to_output     407.65    407.94     0.29  ok
      res_valid      clock_to_output     423.59    423.76     0.17  ok
    check_handoff_model: PASS, slow corner, 16 ports within 5.0 ps

Findings
--------

The clock-to-output arcs of the models carry no on-chip variation, while
their setup and hold arcs do. A model written with the derates set to 1.0
gave the same clock-to-output tables, and a ``coef_valid`` setup arc of
91.66 ps against 112.46 ps. Read without a derate, the clock-to-output arcs
fall short of the block's own timing.

Model less block, clock-to-output arcs of the six sampled outputs:

==========  =====================  ==========================
Corner      without a derate (ps)  with the block's derate (ps)
==========  =====================  ==========================
slow        −19.1 to −20.3         +0.04 to +0.29
fast        −10.3 to −10.9         +0.21 to +0.30
==========  =====================  ==========================

The integration notes said that the models carry the block's derates and that
a top must not derate them again. They now say that the top's cell derates
apply to the clock-to-output arcs, as a top's derate applies to every cell's
delay arcs, and not to the checks. The view scripts were left as they are.
The timing check derates the model's delay arcs as the functional constraints
do.

The models hold the block's insertion as a clock tree path (150.76 ps minimum
and 234.07 ps maximum at the slow corner). With an ideal clock in the wrapper
and no derate, the timer took it off the arcs: the ``coef_valid`` check moved by
150.76 ps and the ``res_valid`` delay from 403.58 to 169.51 ps. The check and
the notes use a propagated clock.

The netlist has a ``TIELOx1_ASAP7_75t_L`` cell, ``_3616_``, whose net
``_2729_`` has no load. It has no wire and so no parasitics. The check lists
it and passes. The cell is reported here and was not changed.

The views were written as the sign-off lessons ask. Each corner's session
read that corner's libraries alone (the fast one 15 FF files and no SS or TT
file), and the three model constraint files hold no ``set_driving_cell``.

Bad inputs
----------

Each check was seen to fail once on a copy of one view, the other views
linked to the good ones. The timing and parasitics cases ran the slow corner
alone.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Bad input
     - Failure line
   * - ``iqt.lef``, ``coef_data[0]`` moved up 0.192 µm along the west edge
     - ``FAIL pins as in the layout        167 in the abstract, 167 in the
       layout, other shapes 1: {coef_data[0]}``
   * - ``iqt.lef``, the M5 obstruction (0, 120.45)–(131.4, 219) removed
     - ``FAIL obstructions cover the L     9 layers, open: M5 at (65.7,
       169.725)``
   * - ``iqt_func.final.sdc`` with ``source /opt/signoff/sdc.tcl`` as line 6
     - ``FAIL stands alone                   523 lines, line 6, a source
       command; line 6, the sign-off installation``
   * - ``iqt_func.final.sdc`` with one ``-reference_pin`` on ``CK`` in place
       of ``CLK``
     - ``FAIL reference pins exist`` and ``FAIL reads without a message
       3 warnings or errors from read_sdc``, after ``[WARNING STA-0363] pin
       'u_pass_col.lane_data[68]$_DFF_P_/CK' not found.``
   * - ``iqt_slow.spef`` without the net of ``res_valid`` (``*D_NET *2847``)
     - ``check_handoff_parasitics: FAIL, slow corner, 1 loaded drivers
       unannotated: hold10029/Y``
   * - ``iqt.gds`` with byte 50,000,001 changed
     - ``FAIL GDS is sign-off's              sha256 1736cafe91a3d10d against
       6dc55cfc6d2bfe14, 109709590 bytes``
   * - ``iqt_slow.lib``, the setup arc of ``req_data[15]`` 20 ps higher
     - ``req_data[15]   setup                59.24     79.24    20.00  FAIL,
       over 5.0 ps``

With every view missing, each of the five checks failed on its first missing
file and the target printed ``check-handoff: 0 passed, 5 failed``.

Not checked
-----------

Hold arcs, the minimum clock-to-output delay and ports other than the 16
sampled ones were not compared, nor was shift mode. Whether the reference
register of the written constraints is still nearest the mean arrival at the
fast corner was not checked, since the files are written at the slow one. The
parasitic values and the GDS's content were not examined beyond their
identity with the files that sign-off read. The closure layout has not been
checked yet.
