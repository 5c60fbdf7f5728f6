Gated RTL against release 1.0 at the ports
==========================================

Release 1.1 must be cycle-identical to release 1.0 at the ports: every run
of the locked testbench gives the same output beats in the same cycles and
the same cycle count. ``make check-cycles`` simulated every run on the RTL
of ``b338fac`` and on the gated RTL of ``4201187`` (the same RTL as
``a0356d0``), traced every accepted ``coef_`` and ``req_`` beat, every
``res_`` beat with its data and the ready and valid outputs in each cycle,
and compared the traces. It ran on 2026-12-21 at 19:15 UTC.

=============================  ==============  ==============  ===========
Run                            1.0 cycles      1.1 cycles      Traces
=============================  ==============  ==============  ===========
``+test=workload``             255,763         255,763         identical
``+test=mixed +seed=1``        28,260          28,260          identical
``+test=mixed +seed=2``        27,586          27,586          identical
``+test=scaling +seed=3``      18,290          18,290          identical
``+test=slowrecon +seed=4``    82,532          82,532          identical
``+test=edgeunits +seed=5``    24,039          24,039          identical
``+test=codedgroups +seed=6``  4,116           4,116           identical
``+test=joint +seed=7``        7,509           7,509           identical
``+test=config +seed=8``       31,630          31,630          identical
``+test=reset +seed=9``        15,375          15,375          identical
``+test=pushes +seed=10``      37,393          37,393          identical
=============================  ==============  ==============  ===========

::

    compare_cycles: tests/cycles/reference.txt agrees with the reference traces
    compare_cycles: PASS, 11 of 11 runs identical to b338fac

The sign-off bench passed every run on the gated RTL with the same cycle
counts, and the worst workload segment stays at 0.727 samples a cycle. The
comparison runs in ``make test``. Without the history it compares each run's
cycle count and trace hash with ``tests/cycles/reference.txt``, which the
script writes from ``b338fac``. Each check of the gating was seen to fail on a
bad input (run record "Own checks on bad inputs", section "Checks of
register clock gating"): the comparison on a ``coef_ready`` held low one
cycle after each unit's last beat, the enable check on an enable forced
unknown, the placed check on a port register's clock moved behind a gate.

The four-state reset check (``make check-xcheck`` on ``4201187``) watched
all 380 clock gate enables from the fourth edge after reset, 1,140,760
samples, and found none unknown::

    xcheck: 380 clock gates watched, 1140760 enable samples from edge 4 on (edge 1 samples rst_n low), 0 unknown in 0 gates
    XCHECK PASS

The scan shift simulation passed through all eight chains of the first gated
placed netlist with no wrong bit. On a netlist of the residual store's and
retire controller's gates alone, it failed in chain 3 when one gate's test
enable was tied low, so the test depends on the gates' test enable.

Mutants
-------

Sign-off's mutant check caught 27 of 30 in the whole draw and 16 of 20 in the
control draw, against 28 of 30 and 16 of 20 for release 1.0; both stay above
their bars of 85% and 70%. The gated RTL changes the text that the draw picks
from, so the two draws are not the same mutants. Five survivors are release
1.0's. Two are new, and no run of the locked bench shows either:

- ``u_resbank.bank_write``, bit 8 of ``col_write_hit`` stuck at 1. Every read
  of bank 8 then also writes the held write data into the word it reads. That
  word is only read again after it is written again, so the port never sees
  it. 321,084 bank reads over the runs had no second read of a word without a
  write between, and the mutant passed 221 further runs (each case at 10 to
  50 more seeds, and the workload).
- ``u_dequant.ram_ce``, the header term stuck at 1. It adds reads of the
  scaling-list SRAM. Each beat that needs a scaling factor still gets its own
  read two cycles before it uses it, and no other beat uses the SRAM's
  output. It passed the same 221 runs.

The verification notes list every survivor with what was tried.
