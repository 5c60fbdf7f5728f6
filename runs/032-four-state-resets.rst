Resets at several points of the traffic, and scan_en at SS
===========================================================

Up to release 2.2 the four-state check reset the design once in mid-traffic,
at the first cycle with both passes busy and an answer half sent. It
required every control output and enable to be known from the fourth edge of
a reset and the outputs after both releases to be equal, but nothing held
the ready and valid outputs low while ``rst_n`` was low. A copy of the RTL
whose ``coef_ready`` ignores the port reset therefore passed. Its
``coef_ready`` stays high for the two edges that the reset copies take to
act, and the outputs after the release are the same as on the real RTL.

Bad copies
----------

Each copy is the RTL of ``2eda46b`` (release 2.2) in a folder of the build
tree, with one line changed, checked with ``XCHECK_RTL=DIR
scripts/xcheck.sh codedgroups OUT`` at seed 1. None is committed.

=================  ================================================================
Copy               Change
=================  ================================================================
``coef_ready``     ``coef_ready <= (count_next != 2'd2) & ~port_reset;`` made
                   ``coef_ready <= (count_next != 2'd2);`` in ``iqt_intake.v``
``req_ready``      ``if (rst | port_reset)`` made ``if (rst)`` above
                   ``req_ready <= 1'b0;`` in ``iqt_retire.v``
``res_valid``      the same above ``res_valid <= 1'b0;``
``context_valid``  ``context_valid <= 2'b00;`` removed from the reset branch of
                   ``iqt_pass.v``
=================  ================================================================

The check of ``2eda46b`` passed the ``coef_ready`` copy at its one reset in
mid-traffic, at edge 3,276 after the release::

    xcheck: rst_n low for 3 cycles in mid-traffic, at coefficient beat 239 and request 48, both passes busy, 1554 residual beats moved
    xcheck: 0 of the first 2000 cycles after the release differ at the outputs between the two resets
    xcheck: 5281 cycles checked, 0 with an unknown control output (2003 and 0 since the reset in mid-traffic)
    XCHECK PASS

It passed the ``req_ready`` copy as well. It failed the ``res_valid`` copy
on an unknown enable of ``u_retire.u_gate_issue`` at edge 3,284, since
``res_valid`` stayed high while ``res_ready`` was unknown, and the
``context_valid`` copy on 834 of 2,000 cycles that differ.

Change
------

The check now holds ``coef_ready``, ``req_ready`` and ``res_valid`` to 0 in
every cycle from the edge that first samples ``rst_n`` low until two edges
after it is first sampled high again, as the interface document's Reset
section states, the first reset from the unknown start included. It resets
the design five times in mid-traffic, each at the first edge after the
latest release with its point of the traffic, and runs the case again from
its start after each release, with the first beat and request presented in
the first cycle:

=====  ==============================================================  ==========
Reset  Point, at the edge that first samples ``rst_n`` low             Edge
=====  ==============================================================  ==========
2      both passes busy, an answer half sent (sought after 2,000        2,001
       cycles, where the first run now ends)
3      both passes busy, ``req_ready`` high, the request withdrawn      1,507
4      both passes busy, a coefficient beat inside a TU moving          40
5      both passes busy, a TU header moving                             84
6      the edge after the last beat of a configuration packet           6
=====  ==============================================================  ==========

The request is withdrawn at reset 3 because requests wait in mid-traffic.
Each request that moves fills the two-entry request buffer and lowers
``req_ready`` at once, so a waiting request hides a ``req_ready`` that ignores
the port reset. A first attempt reset at a request moving instead, and the
``req_ready`` copy then failed only at the first reset. The comparison with
the first release now covers the cycles up to each reset as well as the
2,000 after the last.

Runs
----

On the real RTL::

    xcheck: 5 of 5 resets in mid-traffic made, 0 cycles with a ready or valid high in a reset window, 0 cycles differ after a release
    xcheck: 5655 cycles checked, 0 with an unknown control output (3652 and 0 since the first reset in mid-traffic)
    xcheck: 406 clock gates watched, 2295930 enable samples from edge 4 on (edge 1 samples rst_n low), 0 unknown in 0 gates
    XCHECK PASS
    xcheck: PASS

On the ``coef_ready`` copy, in part::

    xcheck: reset 1 (from the unknown start): coef_ready x req_ready 0 res_valid 0 after edge 1 from the fall of rst_n (rst_n of the last three edges 110)
    xcheck: reset 3 (both passes busy, req_ready high and no request): coef_ready 1 req_ready 0 res_valid 0 after edge 1 from the fall of rst_n (rst_n of the last three edges 110)
    xcheck: reset 4 (both passes busy, a coefficient beat inside a TU moving): coef_ready 1 req_ready 0 res_valid 0 after edge 2 from the fall of rst_n (rst_n of the last three edges 100)
    xcheck: reset 6 (the edge after a configuration packet): coef_ready 1 req_ready 0 res_valid 0 after edge 2 from the fall of rst_n (rst_n of the last three edges 100)
    xcheck: reset 2 (both passes busy, an answer half sent): 5 window cycles, 0 with a ready or valid high; then 225 beats, 2 requests, 0 residual beats, first beat and request at edges 5 and 5; 0 of 1506 cycles differ from the first release
    xcheck: 5 of 5 resets in mid-traffic made, 10 cycles with a ready or valid high in a reset window, 0 cycles differ after a release
    ERROR: .../tests/xcheck/iqt_xcheck_tb.sv:419: XCHECK FAIL
    xcheck: FAIL: simulation (exit 1), see .../record/bad/run.log

Each port that ignores the port reset is caught at its own points. At reset 2
the coefficient buffer is full, so ``coef_ready`` is already low there and
that reset alone would have passed the ``coef_ready`` copy.

==================  ====================================  ===================================
Copy                Before (``2eda46b``)                  After
==================  ====================================  ===================================
``coef_ready``      ``XCHECK PASS``                       fails at resets 1 and 3 to 6
``req_ready``       ``XCHECK PASS``                       fails at resets 1 and 3
``res_valid``       ``XCHECK FAIL``, unknown enable       fails at resets 1 and 2
``context_valid``   ``XCHECK FAIL``, 834 cycles differ    fails, 771 cycles after reset 6
                                                          differ
real RTL            ``XCHECK PASS``, 5,281 cycles         ``XCHECK PASS``, 5,655 cycles
==================  ====================================  ===================================

Seeds 2 to 5, which draw other reset lengths, gave the same verdicts on the
real RTL and the four copies. Ten runs of each version in turn on a machine
with a load of about 10 took a median of 1.64 s before (1.35 to 3.91 s) and
1.65 s after (1.31 to 2.12 s) for ``scripts/xcheck.sh``, compilation
included.

Scan enable at SS
-----------------

``make report-scan-enable`` (``scripts/scan_enable.tcl``) times ``scan_en`` at
SS with the flow's constraints, which leave it free with a multicycle of five
functional periods. It ran on a build of release 2.2's final layout whose
DEF has the checksum of ``runs/release-2.2.sha256``, the layout of the run
record "Release 2.2 run", with ``SCAN_EN_DB`` and ``SCAN_EN_SPEF`` naming its
database and parasitics, and took about 6 s::

    ok   scan flops reached             12081 with an arrival, 12081 on a path from scan_en
    scan flops: latest arrival: u_retire.gen_chroma_map[7].cb_entries[8]$_SDFF_PP0_/SE (rise), arrival 2345.7, 1623.4 after the port (722.3 there, 471.5 of input delay)
    scan flops: least slack: capture edge 4715.0, required 4813.8, slack 2470.5, settle 1522.5
    ok   clock gates reached            406 with an arrival, 406 on a path from scan_en
    clock gates: latest arrival: u_pass_row.u_output.g_word[0].u_gate_joint.u_cell/SE (fall), arrival 2044.4, 1322.4 after the port (722.0 there, 471.5 of input delay)
    clock gates: least slack: capture edge 4715.0, required 4775.5, slack 2731.1, settle 1261.9
    scan_enable: PASS

The path to the latest scan flop passes the input buffer and 21 repair
buffers and inverters (``rebuffer*``), 20 to 111 ps each, and the one to
the latest clock gate 15. The report failed, as it must, on the layout of
the same run before the scan swap (``FAIL scan flops found 0 SE pins``) and
on a copy of the final database with the SE pin of
``u_retire.gen_chroma_map[7].cb_entries[8]`` moved to a new net (``FAIL scan
flops reached 12081 with an arrival, 12080 on a path from scan_en``).

Not run
-------

The check and the report ran on release 2.2 only, since no layout of release
2.3 exists yet. ``make test``, the sign-off command and Verilator were not run
on these changes. The scan enable report covers setup at SS and gives no
hold figure at FF.
