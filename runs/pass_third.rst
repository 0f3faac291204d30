Closing sign-off run and release 1.0
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
3db6d92, the layout of ``pass_second.rst`` with the slew buffers of the
routed ECO, and the pending rows of the late-line window. It took
90 minutes on 15 cores and passed all 9 of its steps, since a sign-off run
that ends open exits cleanly. The sign-off run's verdict is SIGNOFF OPEN::

    PASS  electrical   13 of 13 items passed, 1566 s
    PASS  slack        36 of 36 items passed, 1570 s
    OPEN  gatesim      22 of 24 items passed, 1965 s
    PASS  ir           2 of 2 items passed, 2022 s
    PASS  routing      6 of 6 items passed, 2518 s
    PASS  clocks       16 of 16 items passed, 2790 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN ite (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open items are the late-line throughput window of ``test=mixed_lines``
on the final netlist (from every start) and on the synthesized netlist
(from seed 1), which ``signoff/pending`` lists with their cause. The
project's own steps all passed: the shift simulation of the 16 chains and
its broken-chain cases, the rule proofs and their cases, utilization,
the clock check in every mode and corner, SLVT, the four-state reset check
of the final netlist and the bump sources. Sign-off's power and IR at SS
and FF (``make ir-corners``) passed at both corners, each in a run of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func / shift
     - +41.4 / +693.3 ps
     - +165.4 / +787.0 ps
     - +222.7 / +834.7 ps
   * - hold slack, both modes
     - +30.4 ps
     - +16.1 ps
     - +8.1 ps
   * - clk skew and insertion, flow's check, both modes
     - 39.0 and 329.9 ps
     - 36.2 and 270.4 ps
     - 36.7 and 241.9 ps
   * - sign-off's mean clk arrival, port skew (limit 55.6 ps)
     - 280.4 ps, 17.6 ps
     - 227.7 ps
     - 201.7 ps
   * - IR drop VDD / VSS, share of the corner's supply
     - 0.86% / 1.29% (8.12 mV)
     - 0.70% / 1.05% (7.32 mV)
     - 0.58% / 0.87% (6.68 mV)
   * - power on the workload
     - 68.8 mW
     - 68.6 mW
     - 74.2 mW

Other figures of the run: 0 router markers, opens and shorts over 1.124 m
of signal wire; DRC 0 outside the 9 rules that stock blocks also break
(162,079 markers there, not judged, on 105 of 525 windows); LVS passes with
the macros as black boxes; 113,622 placed cells of 18,146 um2 on 51,329 um2
of die; coverage 99.1% of lines and 98.9% of branches; mutants 93.3% of all
and 90% of control, with survivors 24, 28, 90 and 110; goals
``bench_miss_read_cycles`` 10 (10.03 in the window), hit latency 6 and the
die area. The bench's other figures were late lines 10.4, mixed 10.0, set
contention 10.1 and the worst pattern 22 cycles a read. The run wrote
``runs/signoff.csv``.

Release run
-----------

``signoff run signoff/ite.toml --release -D build=build/ite --out
build/ite/so_release`` then ran once on the same layout, beside
``make ir-corners``. It ended in SIGNOFF FAIL, because the release bars
allow nothing open, on the same two gate-level items::

    FAIL  gatesim      22 of 24 items passed, 2330 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL ite (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed again, and ``record`` found all 21 figures that
the make signoff run had written within 2% of it.

Hand-off
--------

``make handoff`` on the same build took 2 minutes on 3 threads and passed
its check, 59 items, with its bad cases caught. The folder holds 40 files
and the manifest. The SDC of each mode, read back in a fresh session of the
flow's timer at SS and FF, gave the flow's worst slacks, TNS and 48
unconstrained endpoints in all 20 figures. The grid check before routing
gave 0.68% (VDD) and 0.66% (VSS) of 0.63 V at SS and 0.45% and 0.44% of
0.77 V at FF. The manifest names the commit as ``3db6d92 dirty``, because
the run had rewritten ``runs/signoff.csv`` in that clone, and names the
sign-off run by its verdict and time and the final DEF that it judged.
``HANDOFF_REQUIRE_SIGNOFF=1`` was not set, since it asks for SIGNOFF PASS.
