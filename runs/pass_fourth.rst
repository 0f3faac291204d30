Sign-off run and release 1.1
============================

``make signoff`` ran on a fresh clone of commit 4beeaa0: the RTL, constraints
and layout flow of release 1.0 (``pass_third.rst``), with the same-start
comparison of the RTL and the netlists as a new step and the gate-level rows
of ``signoff/pending`` as ``tool:`` rows (``gatesim_same_start.rst``). It took
108 minutes on 15 cores and passed all 10 of its steps. It rebuilt the layout of
release 1.0 byte for byte (``7_3_setup_eco.def`` and ``8_2_final.def`` have the
sha256 of that run's), and every figure below equals that run's. The sign-off run's verdict
is SIGNOFF OPEN::

    PASS  electrical   13 of 13 items passed, 1420 s
    PASS  slack        36 of 36 items passed, 1429 s
    OPEN  gatesim      22 of 24 items passed, 1926 s
    PASS  ir           2 of 2 items passed, 2390 s
    PASS  clocks       16 of 16 items passed, 2780 s
    PASS  routing      6 of 6 items passed, 2946 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN ite (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The open items are the two ``tool:`` rows: the late-line window of
``test=mixed_lines`` in sign-off's gate-level runs, on the final netlist from
all four starts and on the synthesized netlist from seed 1. The run did not
rewrite ``runs/signoff.csv``, and its ``record`` check found all 21 recorded
figures within 2% of the closing run of release 1.0.

Same-start comparison
---------------------

``make gate-same-start-final`` ran every test of the bench on the RTL and on
the synthesized and final netlists in the four-state simulator, the netlists
from random values of every register of the engine, and the window tests
from an unknown start as well. All 42 runs matched the RTL sample for sample
(``build/ite/gate_same_start.all_random.txt``, ``.windows_x.txt``)::

    test           design   start     verdict   seconds  windows (name first-last cycles a read)
    early_lines    synth    random:1  same      128.7    lines early, contended 32108-38088 10.10
    early_lines    final    random:1  same      347.4    lines early, contended 32108-38088 10.10
    workload       synth    random:1  same      116.3    lines early 20659-26600 10.04
    workload       final    random:1  same      293.1    lines early 20659-26600 10.04
    mixed_lines    rtl      x         reference 1.1      lines late 20738-26918 10.44; lines mixed 27754-33675 10.00
    mixed_lines    synth    random:1  same      157.2    lines late 20738-26918 10.44; lines mixed 27754-33675 10.00
    mixed_lines    final    random:1  same      408.1    lines late 20738-26918 10.44; lines mixed 27754-33675 10.00
    reset          final    random:1  same      596.3    -
      note: clk: 15 samples of 94385 not compared in those windows
    gate-same-start: 36 runs, 0 failed
    mixed_lines    final    x         same      6.8      lines late 20738-26918 10.44; lines mixed 27754-33675 10.00
    gate-same-start: 6 runs, 0 failed

The 15 samples of ``test=reset`` that were not compared follow the three
edges of ``rst_n`` that the bench puts on an edge of ``clk`` (42,342,181,
98,896,277 and 101,786,365 ps), four periods each.

The late-line window of sign-off's own gate-level runs, in Verilator, for
comparison (``build/ite/so/gatesim``)::

    synth  ones   cycles 20738 to 27201, 592 reads, 10.92 cycles a read   BENCH PASS
    synth  seed1  cycles 20767 to 23229, 210 reads, 11.72 cycles a read   BENCH FAIL (no refilled L3 pair at slot 129)
    synth  seed2  cycles 20738 to 26911, 592 reads, 10.43 cycles a read   BENCH PASS
    final  ones   cycles 20764 to 25320, 396 reads, 11.51 cycles a read   BENCH FAIL (slot 222)
    final  seed1  cycles 20755 to 24433, 312 reads, 11.79 cycles a read   BENCH FAIL (slot 180)
    final  seed2  cycles 20764 to 27210, 580 reads, 11.11 cycles a read   BENCH FAIL (slot 314)

Seed 3 gave the same as seed 2 on both netlists.

Figures
-------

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
   * - IR drop VDD / VSS, share of the corner's supply
     - 0.86% / 1.29% (8.12 mV)
     - 0.70% / 1.05% (7.32 mV)
     - 0.58% / 0.87% (6.68 mV)
   * - power on the workload
     - 68.8 mW
     - 68.6 mW
     - 74.2 mW

Other figures of the run: 0 router markers over 1.124 m of signal wire; DRC 0
outside the 9 rules that stock blocks also break (162,079 markers there, not
judged); LVS passes with the macros as black boxes; 113,622 placed cells of
18,146 um2 on 51,329 um2 of die; coverage 99.1% of lines and 98.9% of
branches; mutants 93.3% of all and 90% of control (46 caught, 4 proved
equivalent, survivors 24, 28, 90 and 110, ``tb/README.rst``); the bench's
figures 10.0 cycles a read in the full-miss window, late lines 10.4, mixed
10.0, set contention 10.1, the worst pattern 22, hit latency 6. The project's
own steps all passed: the shift simulation of the 16 chains and its cases,
the rule proofs and their cases, utilization (64.23% after routing), the
clock check in every mode and corner, SLVT (9.5%), the four-state reset check
of the final netlist, the same-start comparison and the bump sources.
Sign-off's ``rtl`` check passed with 12 of 66,623 points, ``lane_load`` bits
of the lanes' PLQ, resting on 20,000 random cycles.

Release run
-----------

``signoff run signoff/ite.toml --release -D build=build/ite --out
build/ite/so_release`` then ran once on the same layout, beside ``make
ir-corners``, and took 48 minutes. It ended in SIGNOFF FAIL, because the
release bars allow nothing open, on the same two gate-level items::

    FAIL  gatesim      22 of 24 items passed, 1918 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL ite (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed again, and ``record`` found all 21 figures of
``runs/signoff.csv`` within 2%.

Hand-off
--------

``make handoff HANDOFF_REQUIRE_SIGNOFF=1`` then ran on the same build, in the
clone's clean tree at 4beeaa0: the run had left ``runs/signoff.csv`` as
committed, so there was no record to commit first. It took 1 minute 43 s,
built the folder (40 files that the manifest lists with their sha256, the manifest and the check log) and passed its check, 59 items,
with every bad case caught. The SDC of each mode, read back in a fresh
session of the flow's timer at SS and FF, gave the flow's figures in all 20
(``20 figures, 0 off``). The manifest names ``commit:
4beeaa08943019477fa34f105fd9c62f9019e704``, without ``dirty``, and the
sign-off run as SIGNOFF OPEN on this build's final DEF. The target then
failed on the requirement alone::

    FAIL  the sign-off run ended SIGNOFF OPEN, and only SIGNOFF PASS is signed off, and HANDOFF_REQUIRE_SIGNOFF is set
