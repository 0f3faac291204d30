Sign-off run and release 1.2
============================

``make signoff`` ran on a fresh clone of commit 8235770: the RTL, constraints
and layout flow of release 1.1 (``pass_fourth.rst``), with the bench's new
drive of the engine's inputs (``bench_drive.rst``), the two ``tool:`` rows
of ``signoff/pending`` removed, and the comparison of the two drives as its
first two steps. It took 103 minutes on 15 cores, beside a ``make ci`` of
the same commit for its first 16 minutes, and passed all 12 of its steps.
It rebuilt the layout of releases 1.0 and 1.1 byte for byte: ``8_2_final.def``
has sha256 ``93f4a9c7f95ed7592b5757e62f3ea49a58f9b05afafae7ad20bff7d43fb0f42d``
and ``7_3_setup_eco.def`` ``e36d16a4a1bf...``, as in the run of 4beeaa0. The
sign-off run's verdict is SIGNOFF PASS::

    PASS  bench        16 of 16 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  mutants      2 of 2 items passed, 335 s
    PASS  rtl          7 of 7 items passed, 565 s
    PASS  lvs          7 of 7 items passed, 663 s
    PASS  slack        36 of 36 items passed, 1197 s
    PASS  drc          3 of 3 items passed, 1345 s
    PASS  gatesim      24 of 24 items passed, 1534 s
    PASS  ir           2 of 2 items passed, 1769 s
    PASS  clocks       16 of 16 items passed, 2515 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run did not rewrite ``runs/signoff.csv``, and its ``record`` check found
all 21 recorded figures within 2% of the closing run of release 1.0; the
only one that moved is the power, 68.708 mW against 68.588 (0.2%).

Gate-level runs
---------------

Sign-off's ``gatesim`` ran the 12 tests on both netlists from all ones and
from seeds 1 to 3: every item passes from all four starts. Every throughput
window of those runs equals the RTL's at the same cycles: late lines 10.44
(cycles 20738 to 26918), mixed lines 10.00 (27754 to 33675), early lines
with set contention 10.10 (32108 to 38088), early lines 10.04 (20659 to
26600), eight runs each.

``make gate-same-start-final`` ran every test on the RTL and on the two
netlists in the four-state simulator from random values, and the window
tests from an unknown start as well: 36 and 6 runs, none failed, with the
same windows. As in release 1.1, 15 samples at ``clk`` and one at
``reg_clk`` of ``test=reset`` were not compared, after the three edges of
``rst_n`` that the bench puts on an edge of ``clk`` (42,342,181, 98,896,277
and 101,786,365 ps).

The bench's drive
-----------------

The first two steps gave (``bench_drive.rst`` has the whole table)::

    bench-drive-compare: 24 comparisons, 0 differ or failed, 0 problems
    case bench-drive-compare late drive caught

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
     - 0.86% / 1.29% (8.14 mV)
     - 0.70% / 1.05% (7.33 mV)
     - 0.58% / 0.87% (6.70 mV)
   * - power on the workload
     - 68.9 mW
     - 68.7 mW
     - 74.3 mW

The TT figures of IR drop and power come from the sign-off run, the SS and FF
ones from ``make ir-corners`` of the same ``make signoff``. Other figures of
the run: 0 router markers over 1.124 m of signal wire; DRC 0 outside the 9
rules that stock blocks also break (162,079 markers there, not judged); LVS
passes with the macros as black boxes; 113,622 placed cells of 18,146 um2 on
51,329 um2 of die; coverage 99.1% of lines and 98.9% of branches; mutants
93.3% of all and 90% of control (46 caught, 4 proved equivalent, survivors
24, 28, 90 and 110, ``tb/README.rst``); the bench's figures 10.0 cycles a
read in the full-miss window, late lines 10.4, mixed 10.0, set contention
10.1, the worst pattern 22, hit latency 6. The project's own steps all
passed: the shift simulation of the 16 chains and its cases, the rule proofs
and their cases, utilization after routing (64.23%), the clock check in every
mode and corner, SLVT (9.5%), the four-state reset check of the final
netlist, the same-start comparison and the bump sources. Sign-off's ``rtl``
check passed with 12 of 66,623 points, ``lane_load`` bits of the lanes' PLQ,
resting on 20,000 random cycles.

What stays open is outside what sign-off judges: the size (113,622 placed
cells against the plan's about 50,000) and the utilization at the floorplan
(55.29% of the L against 52%), both in ``signoff/pending`` under the
project's own keys. The floorplan check prints the utilization as OPEN; it
ran in ``make ci`` of the same commit (``36 passed, 1 open, 0 failed``) and
in the hand-off below (``39 passed, 1 open, 0 failed``).

Release run
-----------

``signoff run signoff/ite.toml --release -D build=build/ite --out
build/ite/so_release`` then ran once on the same layout, beside ``make
ir-corners``, and took 45 minutes::

    PASS  mutants      2 of 2 items passed, 419 s
    PASS  slack        36 of 36 items passed, 1421 s
    PASS  gatesim      24 of 24 items passed, 1734 s
    PASS  ir           2 of 2 items passed, 2070 s
    PASS  clocks       16 of 16 items passed, 2702 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, as in the sign-off run, under the release bars, which
allow nothing open.

Hand-off
--------

``make handoff HANDOFF_REQUIRE_SIGNOFF=1`` then ran on the same build, in the
clone's clean tree at 8235770, and passed in 1 minute 36 s. It built the
folder and passed its check, 59 items, with every bad case caught. The SDC of
each mode, read back in a fresh session of the flow's timer at SS and FF,
gave the flow's figures in all 20 (``20 figures, 0 off``). The manifest
names ``commit: 82357709f1361d0d5570136855ed292aaee705a1``, without
``dirty``, and the sign-off run::

    sign-off run: SIGNOFF PASS, build/ite/so/report.json of 2026-12-27 00:34 UTC, on this build's final DEF; sign-off records no commit
    59 passed, 0 failed

CI
--

``make ci`` on a fresh clone of 8235770, with an empty ``HOME``, passed 16
of 16 steps in 16 minutes, beside the ``make signoff`` run. Its
``sim-stale-case`` lines::

    sim-stale-case: ports straight from the interface: Verilator 2000 stale of 2000, four-state simulator 0
    sim-stale-case: ports from the bench's drive: Verilator 0 stale of 2000, four-state simulator 0
