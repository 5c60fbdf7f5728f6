Retire read cycle in releases 2.0.1, 2.1 and 2.2
================================================

A request to retire passes these registers before its first beat leaves: the
request skid registers, the coverage lookup and bank address (``rd_valid``,
``rd_keep``, ``rd_y``, ``rd_w``, ``rd_comp``, ``rd_unit``), the registers at
the banks, the macro pins, and then the SRAM read and the 12-way select into
the output register (``res_data``) or the output queue, which drives the
``res_`` port. Release 2.1's ECO placed its new row select 9.7 µm from its
load and took ``rd_valid`` from +79.6 to +12.2 ps (runs record "Placement and
routing of the chroma request ECO"). This record gives the slack of every
stage of that cycle in the final layouts of releases 2.0.1, 2.1 and 2.2.

Stages
------

``make report-retire`` times the final layout with the flow's timer on its
extracted parasitics and the functional constraints, setup at SS and hold at
FF, and reports the worst path into each stage of
``scripts/retire_read_cycle.stages``. Each stage is a set of endpoints, and
three of them also name their start points, because their endpoints take
other paths too.

===========  ============================================================  ===================================
Stage        Endpoints                                                     Start points
===========  ============================================================  ===================================
request      ``request_head``, ``request_spare``                           any
lookup       ``rd_valid``, ``rd_keep``                                     any
address      ``rd_y``, ``rd_w``, ``rd_comp``, ``rd_unit``                  any
bank         the banks' ``address_inverse``, ``chip_enable``,              retire's ``rd_`` registers
             ``write_enable``, ``retire_select_early``, ``upper_early``
macro        ``addr_in``, ``ce_in`` and ``we_in`` of the 12 residual       any
             macros
read         ``res_data`` and the output queue's registers                 the 12 residual macros
select       ``res_data`` and the output queue's registers                 ``retire_select_late``,
                                                                           ``upper_late``
output       ports ``res_data``, ``res_valid``, ``res_last``               any
===========  ============================================================  ===================================

Every pattern must match in the layout, or the report stops. Every pattern
matched in all three layouts, with the same endpoint counts (32, 3, 13, 136,
120, 252, 252 and 50), since the ECO added no register and release 2.2 keeps
the register names. A copy of the file with ``u_retire.rd_mask*/D`` added to
the lookup stage failed on release 2.0.1's layout, as it must::

    Error: worst_paths.tcl, 348 worst_paths: stage lookup: u_retire.rd_mask*/D matches no pin or port
    make: *** [Makefile:140: report-retire] Error 1

A line with a label alone also failed.

Results
-------

All figures are slacks in ps.

=========  ===========  =========  =========  ==========  ========  ========
Stage      Setup 2.0.1  Setup 2.1  Setup 2.2  Hold 2.0.1  Hold 2.1  Hold 2.2
=========  ===========  =========  =========  ==========  ========  ========
request    +27.5        +27.2      +41.1      +25.0       +24.8     +22.6
lookup     +79.6        +12.2      +117.8     +98.0       +98.0     +67.6
address    +610.1       +572.8     +478.9     +21.1       +21.6     +21.4
bank       +70.9        +70.8      +111.1     +49.2       +49.9     +44.4
macro      +392.3       +392.3     +442.7     +19.2       +19.2     +21.9
read       +249.1       +249.1     +145.7     +211.1      +211.1    +199.8
select     +298.1       +297.5     +177.3     +104.1      +104.1    +84.7
output     +232.3       +232.1     +167.1     +52.3       +52.4     +38.4
block      +10.45       +10.45     +22.86     +9.28       +9.28     +9.53
=========  ===========  =========  =========  ==========  ========  ========

The last row is the block's worst slack in the same timing, outside retire in
every layout. The figures of 2.0.1 and 2.1 repeat those of the ECO's record
(+79.6 and +12.2 ps at ``rd_valid``, +98.0 ps hold at ``rd_keep[0]``).

The ECO changed only the lookup and the address stage. Every other stage of
2.1 is within 0.7 ps of 2.0.1. In 2.1 the lookup's worst path starts at the
request register and runs through the new row select::

    max lookup  slack 12.2 ps
      from u_retire.request_head[0]$_DFFE_PP_/QN                        ( 119.6,  140.0)
      to   u_retire.rd_valid$_SDFF_PP0_/D                               (  68.7,  132.2)
      cells 19, cell delay 740.9 ps, wire delay 27.6 ps (4%), pin-to-pin length 252.3 um

Release 2.2 builds the same function from synthesis on, so the lookup is
placed again. Its worst path now starts at retire's ``busy`` register and is
shorter, and the lookup has +117.8 ps, 38.2 ps more than in 2.0.1::

    max lookup  slack 117.8 ps
      from u_retire.busy$_SDFFE_PP0P_/QN                                (  78.2,  127.0)
      to   u_retire.rd_valid$_SDFF_PP0_/D                               (  87.9,  119.7)
      cells 17, cell delay 670.5 ps, wire delay 21.4 ps (3%), pin-to-pin length 178.5 um

The request stage gains setup slack (+41.1 ps against +27.5 ps in 2.0.1),
and the hold slack of the request registers (+22.6 ps) and of the macro
pins (+21.9 ps on ``addr_in[2]`` of ``u_res_ram_1_y2``) is within 3 ps of
2.0.1's.

The read stage keeps 146 to 266 ps in every layout. In 2.0.1 and 2.1 its
worst path comes from the Cr bank of unit 0 (``u_res_ram_0_cr``, centre at
209.5, 22.1 µm), 217 to 220 µm from the output register as the report
measures it, from the macro's centre. The specification's estimate of the
read cycle assumed about 150 µm from every bank pin. In 2.2 it comes from the
Cb bank of unit 1, 140.5 µm away, through seven cells of the select::

    max read  slack 145.7 ps
      from u_resbank.u_res_ram_1_cb.u_macro/rd_out[6]                   (  86.1,  196.0)
      to   u_retire.res_data[6]$_DFFE_PP_/D                             ( 122.8,  110.3)
      cells 7, cell delay 447.5 ps, wire delay 9.4 ps (2%), pin-to-pin length 140.5 um

In 2.2 the tightest stages of the cycle are the request stage for setup, and
for hold the address, macro and request stages, each with 21 to 23 ps.

Layouts and commands
--------------------

=======  ====================================  ====================  =============================
Release  Layout                                Final DEF (sha256)    Checksum recorded in
=======  ====================================  ====================  =============================
2.0.1    ``d798f9b``, ``make flow-gds``        ``4c1b6a18…387b4e``   ``runs/release-2.0.1.sha256``
2.1      ``d798f9b``, ``make chroma-eco``      ``95dd3b44…08ce62``   runs record "Release 2.1 run"
2.2      ``a6eec5c``, ``make flow-final``      ``9570b5cb…b49527``   ``runs/release-2.2.sha256``
=======  ====================================  ====================  =============================

Release 2.2's report ran on a build of a working tree whose final DEF has
the release run's checksum.

Releases 2.0.1 and 2.1 were rebuilt in a worktree of ``d798f9b`` beside this
checkout, with an empty build folder, as the table of releases gives::

    git worktree add ../wt-21 d798f9b
    make flow-gds FLOW_THREADS=4      # 5 min 44 s
    make chroma-eco FLOW_THREADS=4    # 3 min 11 s
        sha256sum --check runs/release-2.0.1.sha256
        build/flow/final/iqt.final.def: OK
        logic_diff: 36 new cells, 9 nets take a new driver, in 26.5 s
        functional_eco: 36 cells of the change, 5 cells of repair and fill, 18 removed, 72 nets routed again

Both final DEFs matched the release runs' checksums with four threads, where
the release runs used eight. The instructions worked as written, except that
the README of ``d798f9b`` itself names neither ``make flow-gds`` nor ``make
chroma-eco`` in its table of targets. Both targets are in its Makefile.

The reports ran from this checkout. The paths below are written relative to
it::

    make report-retire FLOW_THREADS=4 PATHS_DB=../wt-21/build/flow/final/iqt.final.odb \
        PATHS_SPEF=../wt-21/build/flow/final/iqt.final.spef RETIRE_DIR=build/checks/retire-2.0.1
    make report-retire FLOW_THREADS=4 PATHS_DB=../wt-21/build/chroma_eco/final/iqt.final.odb \
        PATHS_SPEF=../wt-21/build/chroma_eco/final/iqt.final.spef RETIRE_DIR=build/checks/retire-2.1
    make report-retire FLOW_THREADS=4 RETIRE_DIR=build/checks/retire-2.2

Each takes about 10 s. In a checkout of release 2.2, ``make report-retire``
alone times ``build/flow/final``.

What was not checked
--------------------

- The figures are the flow's timing, not sign-off's, whose block slack read
  +15.5 ps where the flow reads +10.5 ps on the same 2.0.1 layout. The
  shift mode is not reported.
- A first report on an earlier build of release 2.2 (``e3f3b83``, 53.08%
  of the L, before the small inverting cells) gave the lookup +85.0 ps. The
  table gives the release layout.
- The pin-to-pin length adds the distances between the centres of the cells
  along the path, the macro's centre for an SRAM, and is not the routed
  length.
- The SRAM timing views are typical only, so the read and macro stages are
  estimates.
