One-cycle resets in the four-state check
========================================

The interface document's Reset section gives no minimum length for a pulse
of ``rst_n``, but the four-state check drew every reset in mid-traffic from 2
to 6 cycles. The check now resets twice at each of its five points of the
traffic, first for one cycle and then for 2 to 6 cycles as the seed draws, so
it makes ten resets in mid-traffic. A reset is only started once the window
of the one before it has closed. Without that, a ready or valid that rose
too early could meet the next point inside the window and hide the fault
under the next reset's number.

Runs on the RTL of 919ebe7
--------------------------

In ``iqt_reset`` the port handshake flops take ``port_reset = ~rst_n``, which
is high only at edges that sample the pin low, while the reset copies act
from the second edge. After a one-cycle pulse (edge 1 samples ``rst_n`` low,
edge 2 samples it high) a ready or valid is therefore high after edge 2, and
the beat presented in the first cycle moves at the next edge while the logic
behind the port is still in reset. ``make check-xcheck`` at seed 1, in part::

    xcheck: reset 2 (both passes busy, an answer half sent): coef_ready 0 req_ready 0 res_valid 1 after edge 2 from the fall of rst_n (rst_n of the last three edges 101)
    xcheck: reset 4 (both passes busy, req_ready high and no request): coef_ready 1 req_ready 1 res_valid 0 after edge 2 from the fall of rst_n (rst_n of the last three edges 101)
    xcheck: reset 6 (both passes busy, a coefficient beat inside a TU moving): coef_ready 1 req_ready 0 res_valid 0 after edge 2 from the fall of rst_n (rst_n of the last three edges 101)
    xcheck: reset 8 (both passes busy, a TU header moving): coef_ready 1 req_ready 0 res_valid 0 after edge 2 from the fall of rst_n (rst_n of the last three edges 101)
    xcheck: reset 10 (the edge after a configuration packet): coef_ready 1 req_ready 0 res_valid 0 after edge 2 from the fall of rst_n (rst_n of the last three edges 101)
    xcheck: no edge with the edge after a configuration packet in 2000 cycles, no reset there
    xcheck: reset 4 (both passes busy, req_ready high and no request, 1 low): 3 window cycles, 1 with a ready or valid high; then 225 beats, 3 requests, 0 residual beats, first beat and request at edges 2 and 2; 201 of 1499 cycles differ from the first release
    xcheck: reset 10 (the edge after a configuration packet, 1 low): 3 window cycles, 1 with a ready or valid high; then 284 beats, 58 requests, 2190 residual beats, first beat and request at edges 2 and 5; 418 of 2000 cycles differ from the first release
    xcheck: 9 of 10 resets in mid-traffic made, 5 cycles with a ready or valid high in a reset window, 626 cycles differ after a release
    xcheck: FAIL: simulation (exit 1), see .../checks/xcheck/run.log

Every one-cycle reset leaves one cycle high in its window, and the resets of
2 to 6 cycles leave none. After reset 10 the first beat of the configuration
packet moved at edge 2, while the reset copies were still high, 418 cycles
of the outputs then differ, and the configuration point of reset 11 never
comes. Seeds 2 to 5 gave the same failure.

The same check passes on a working copy of 919ebe7 with
``port_reset = ~(rst_n & sample)``, which holds the port flops at the edge
after the one that samples the pin low as well. That change is not part of
this record's commit::

    xcheck: reset 2 (both passes busy, an answer half sent, 1 low): 3 window cycles, 0 with a ready or valid high; then 226 beats, 3 requests, 0 residual beats, first beat and request at edges 5 and 5; 0 of 1509 cycles differ from the first release
    xcheck: reset 10 (the edge after a configuration packet, 1 low): 3 window cycles, 0 with a ready or valid high; then 1 beats, 1 requests, 0 residual beats, first beat and request at edges 5 and 5; 0 of 5 cycles differ from the first release
    xcheck: 10 of 10 resets in mid-traffic made, 0 cycles with a ready or valid high in a reset window, 0 cycles differ after a release
    xcheck: 8802 cycles checked, 0 with an unknown control output (6799 and 0 since the first reset in mid-traffic)
    XCHECK PASS
    xcheck: PASS

After a one-cycle reset the first beat and request move at edge 5, as after
every longer one. Seeds 2 to 5 passed as well. On that working copy,
``make check-cycles`` gave all four sets identical to their references
(11, 11, 10 and 1 runs), ``make unit`` passed, and the bench's reset run
(``+test=reset +seed=9``, registers starting at zero) printed ``BENCH PASS``
at 16,951 cycles, as on 919ebe7.

The four bad copies of the run record *Resets at several points of the
traffic, and scan_en at SS*, made from that working copy, all fail the
check:

=================  ==========================================================
Copy               Result at seed 1
=================  ==========================================================
``coef_ready``     15 cycles high in a reset window, 1,263 differ, 8 of 10
                   resets made
``req_ready``      5 cycles high in a reset window, 151 differ
``res_valid``      6 cycles high in a reset window, 1 differs
``context_valid``  1,567 cycles differ, 9 of 10 resets made
=================  ==========================================================

Run time
--------

Five runs of ``scripts/xcheck.sh`` each, compilation included, on a machine
with a load of about 10:

=======================================  ======================  ======================
RTL                                      One reset a point       Two resets a point
=======================================  ======================  ======================
919ebe7 (``port_reset = ~rst_n``)        1.06 to 1.33 s, pass    1.37 to 1.76 s, fail
``port_reset = ~(rst_n & sample)``       0.84 to 1.35 s, pass    1.19 to 1.53 s, pass
=======================================  ======================  ======================

Not run
-------

The check with one-cycle pulses has not been run on a netlist
(``make check-xcheck-netlist``), and the whole ``make test``, the sign-off
command and Verilator were not run on this change. The bench's own reset run
still holds ``rst_n`` low for 2 to 6 cycles.
