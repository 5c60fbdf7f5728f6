Four-state check on the final netlists
======================================

The specification asks for the four-state check on the ECO's final netlist
(section "Release 2.3.1"). Its testbench reads ``column_busy``, ``row_busy`` and
``u_reset.rst`` in the RTL's hierarchy and binds to ``iqt_clock_gate``, so
it ran on RTL only, and release 2.3.1's own checks ran it on the patched RTL.
``make check-xcheck-netlist`` runs the unchanged testbench on a flat netlist
through a generated wrapper, as the verification notes describe (section
"Four-state check of a netlist"). It is an own check of both releases.

Both final netlists
-------------------

The netlists were those of release 2.3's rebuilt final layout (DEF matching
``runs/release-2.3.sha256``, netlist sha256 ``69e6f15a...``) and of the
ECO's final layout (``90ccaf54...``). The wrapper found every register that
the testbench reads::

    xcheck: netlist register column_busy from u_pass_col.busy$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R)
    xcheck: netlist register row_busy from u_pass_row.busy$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R)
    xcheck: 418 clock gate cells watched at their ENA and SE pins, 406 behind a clock gate wrapper and 12 spare
    xcheck: scan_in held at 0 at the netlist, scan_en at 0 by the bench, 0 registers not observable

Both netlists met the five reset points at the edges that the RTL gives
(2,001, 1,507, 40, 84 and 6 after their releases) and printed::

    xcheck: 5 of 5 resets in mid-traffic made, 0 cycles with a ready or valid high in a reset window, 0 cycles differ after a release
    xcheck: 5655 cycles checked, 0 with an unknown control output (3652 and 0 since the first reset in mid-traffic)
    xcheck: 418 clock gates watched, 2363790 enable samples from edge 4 on (edge 1 samples rst_n low), 0 unknown in 0 gates
    XCHECK PASS

================================  ==============  ===============  ===============
Figure                            RTL             2.3 netlist      2.3.1 netlist
================================  ==============  ===============  ===============
cycles checked, unknown           5,655, 0        5,655, 0         5,655, 0
gates watched                     406             418              418
enable samples, unknown           2,295,930, 0    2,363,790, 0     2,363,790, 0
register gates open in reset      60 of 384       60 of 384        60 of 384
time (``make``)                   1.1 s           7.1 s            6.4 s
================================  ==============  ===============  ===============

The first run on release 2.3's netlist failed, because the testbench checked
``scan_out`` as on the RTL, where it is tied low::

    xcheck: cycle 1 after reset acted (after the first reset): coef_ready 0 req_ready 0 res_valid 0 res_last 0 scan_out 11111x1x
    xcheck: 5655 cycles checked, 5655 with an unknown control output (3652 and 3652 since the first reset in mid-traffic)

Chains 0 and 2 end at data registers without a reset, which the interface
allows, since ``scan_out`` carries the last flop of each chain. The wrapper
was changed to hand the testbench ``scan_out`` tied low and to report the
netlist's own::

    xcheck: not checked on the netlist: scan_out[0] unknown in 5655 of 5655 cycles after reset acted, chain end u_dequant.slot_dc[1][3]$_DFFE_PP_
    xcheck: not checked on the netlist: scan_out[2] unknown in 42 of 5655 cycles after reset acted, chain end u_pass_col.data_first[2]$_DFF_P_

The other six bits were known in every cycle.

Bad inputs
----------

Three copies of the netlists were edited by hand in
``build/badinputs/xcheck-netlist``. In the first, a copy of release 2.3's
netlist, the inverter in front of
``res_last``'s output buffer takes ``QN`` of retire's ``res_unit`` register,
which has no reset, in place of ``res_last``'s. The testbench ended with
``XCHECK FAIL`` and ``make check-xcheck-netlist`` exited 2::

    xcheck: cycle 1 after reset acted (after the first reset): coef_ready 0 req_ready 0 res_valid 0 res_last x scan_out 00000000
    xcheck: cycle 1 after the release: after the first reset coef_ready 0 req_ready 0 res_valid 0 res_last x res_data 000000000000
    xcheck: cycle 1 after the release: after reset 2 (both passes busy, an answer half sent) coef_ready 0 req_ready 0 res_valid 0 res_last 0 res_data 000000000000
    xcheck: 5 of 5 resets in mid-traffic made, 0 cycles with a ready or valid high in a reset window, 3141 cycles differ after a release
    xcheck: 5655 cycles checked, 1511 with an unknown control output (3652 and 0 since the first reset in mid-traffic)

``res_last`` is unknown until the first answer loads ``res_unit``, and after
each later reset it keeps the stale value, so the comparison after the
release catches it too.

In the second, also of release 2.3, the column pass busy flop was renamed,
so that the wrapper cannot find ``column_busy``. The check failed and said
why::

    xcheck: note: column_busy is not observable on this netlist (0 flops match u_pass_col\.busy\$\w+), the bench sees it unknown
    xcheck: no edge with both passes busy, an answer half sent in 2000 cycles, no reset there
    xcheck: 0 of 5 resets in mid-traffic made, 0 cycles with a ready or valid high in a reset window, 2000 cycles differ after a release

In the third, of release 2.3.1's netlist, the 4:0:0 flag lost its reset.
Input ``B2`` of ``spare_decode_005_oai22_0``, the reset term of the flag's
hold multiplexer, was moved to the island's tie-high net. That copy passed with the figures of
the good netlist. The codedgroups case begins with a picture settings packet,
which loads the flag with 0 after every reset before any unit ends, so the
flag is never unknown when retire loads a count.

Not checked
-----------

The netlists were simulated without delays. ``scan_out`` is not checked on a
netlist. A register that the traffic loads before any output depends on it,
like the 4:0:0 flag, can lose its reset unseen. The full own checks and
sign-off were not run for this record, only the two four-state keys of each
release.
