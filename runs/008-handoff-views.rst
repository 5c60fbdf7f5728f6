Hand-off views read back
========================

The views that integration receives were built from the layout of the
closure run ("Closure run with the locked limits", commit ``a416012``) and
read back. In the clean clone of that run, after ``make signoff`` had passed,
these ran with the defaults::

    make handoff
    make check-handoff

On 2026-12-21 the views took 66 s, from 15:00 to 15:02 UTC, and the checks
4 minutes, with four threads. Every check passed, and the target printed
``check-handoff: 5 passed, 0 failed``. The first run of the checks, on the
layout of ``c6047d9``, is kept below where it found something.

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
       layers and shapes, obstructions over the L on all nine layers that
       the layout uses, and none in the notch from (131.4, 120.45) µm
     - PASS
   * - timing
     - 16 ports at each corner, largest difference 0.29 ps (slow), 0.37 ps
       (typical) and 0.29 ps (fast), all on clock-to-output arcs
     - PASS
   * - sdc
     - both ``*.final.sdc`` files, 521 lines and 328 port delays each, all
       with ``-reference_pin`` on ``u_pass_col.chunk_groups[38]$_DFFE_PP_/CLK``,
       read with no message
     - PASS
   * - files
     - ``iqt.v`` equal to ``iqt.final.v`` (sha256 ``1c4bf1b1402bd242``),
       146,354 statements equal to those of a netlist written from the DEF
       that sign-off read, ``iqt.gds`` equal to ``iqt.final.gds``
       (``264e3aed05d81536``)
     - PASS
   * - parasitics
     - 73,851 nets at each corner, every driver annotated, none without a
       load
     - PASS

Lines from the slow corner's timing check::

    check_handoff_model: slow corner, iqt_slow.lib in check_handoff_wrapper.v
      port           arc                  block     model difference
      coef_valid     setup               164.89    164.89    -0.00  ok
      req_ready      clock_to_output     403.33    403.62     0.29  ok
      res_valid      clock_to_output     429.64    429.81     0.17  ok
    check_handoff_model: PASS, slow corner, 16 ports within 5.0 ps

Each corner's view was written in a session of its own. The slow session read
15 SS libraries and no TT or FF one, the typical and fast sessions likewise,
and each dropped the one ``set_driving_cell`` line of the functional
constraints. The fast view holds the fast clock-to-output delay (219.60 ps
for ``req_ready``, against 403.62 ps in the slow view).

Findings
--------

The clock-to-output arcs of the models carry no on-chip variation, while
their setup and hold arcs do. On the layout of ``c6047d9``, a model written
with the derates set to 1.0 gave the same clock-to-output tables, and a
``coef_valid`` setup arc of 91.66 ps against 112.46 ps. Read without a
derate, the clock-to-output arcs fall short of the block's own timing. On the
closure layout the check was run once more with its derates set to 1.0, on a
copy of the script outside the project.

Model less block, clock-to-output arcs of the six sampled outputs, closure
layout:

==========  =====================  ==========================
Corner      without a derate (ps)  with the block's derate (ps)
==========  =====================  ==========================
slow        −18.9 to −20.3         +0.05 to +0.29
fast        −10.2 to −10.9         +0.22 to +0.29
==========  =====================  ==========================

The integration notes say that the top's cell derates apply to the
clock-to-output arcs, as a top's derate applies to every cell's delay arcs,
and not to the checks. The view scripts were left as they are. The timing
check derates the model's delay arcs as the functional constraints do.

The models hold the block's insertion as a clock tree path, 150.74 ps minimum
and 235.56 ps maximum at the slow corner on the closure layout, at the
smallest input transition. On the layout of ``c6047d9``, with an ideal clock
in the wrapper and no derate, the timer took it off the arcs: the
``coef_valid`` check moved by 150.76 ps and the ``res_valid`` delay from
403.58 to 169.51 ps. The check and the notes use a propagated clock.

On the layout of ``c6047d9`` the netlist had a ``TIELOx1_ASAP7_75t_L`` cell,
``_3616_``, whose net had no load and so no parasitics. It had driven the
scan outputs before the chains were stitched. The ECO stage now removes it
("Closure run with the locked limits"), and the closure layout has no
driver without a load.

Bad inputs
----------

These cases ran on the views of the ``c6047d9`` layout. Each check was seen
to fail once on a copy of one view, the other views linked to the good ones.
The timing and parasitics cases ran the slow corner alone.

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
   * - ``iqt_func.final.sdc`` with a ``source`` line as line 6, naming a
       script of the sign-off installation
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
identity with the files that sign-off read.
