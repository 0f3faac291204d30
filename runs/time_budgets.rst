Time budgets of the own checks
==============================

``make signoff`` on a fresh clone of 980602a, run on a second machine of 15
cores, rebuilt the layout of release 1.2 byte for byte and ended in SIGNOFF
PASS, but its step ``gate-same-start-final`` failed: the final netlist's
runs of ``test=reset``, ``reset_access`` and ``random`` from random values
were stopped at the script's fixed limit of 900 s::

    reset          final    random:1  FAIL      900.0    -
      the simulator ended with timeout after 900 s (.../all_random/reset/final.random1/sim.log)
    gate-same-start: 36 runs, 4 failed

That machine ran these simulations about 2.2 times slower than ours: the
final netlist took 894 s for ``test=mixed_lines`` (408 s in
``pass_fourth.rst``) and 757 s for ``test=workload`` (293 s), and
``test=reset`` had reached about half of its samples at 900 s. The limit left
only 1.5 times our longest run (600.7 s, ``reset_access`` in
``pass_fifth.rst``). The other checks had the same kind of limit or none:
900 s a run in the reset check and the bench drive comparison, 1,800 s for a
Verilator build and for the equivalence jobs, and no limit at all for the
scan shift simulation, the simulator fault's case, the rule proofs, the
clock checks, the layout gates, the grid checks and the model's tests, where
a hung run would have hung ``make``.

The change
----------

Every run of a simulator, a solver or the timer inside one of our own checks
now goes through ``scripts/timed_run.py``. It stops the run and every process
that the run started at its budget, and the run then fails its check, as a
crash or a missing log does. Each check prints every run's time against its
budget, and the same-start comparison also prints each design's longest run.
The budgets are in ``scripts/budgets.mk``: four times the longest run of its
kind that we measured, rounded up to whole five minutes. Three times leaves
room for a machine at a third of our speed, and the fourth share for one
that is busy. Sign-off's own runs keep the sign-off command's limits.

The runs were not made shorter one by one. The four-state simulator gave the
same time with one, two and four threads (``test=config`` on the final
netlist from random values: 157, 157 and 162 s, the same port trace each
time), so the same-start runs now ask for one thread and the comparison runs
12 of them side by side in ``make signoff`` instead of 6 runs of two
threads. Twelve runs side by side took 186 to 194 s each on that test.
Its fast two-state forms, a trial of this release, took 133 s but 10 GB, and
a cache of the compile saves only the compile's 10 s, so neither is used.
The longest tests are sequences from time zero that a split would change.
The comparison also starts the final netlist's runs first (b3f1b8a), so
that its longest runs no longer wait behind the shorter ones.

Before and after
----------------

Longest run of each kind and its limit. "Before" is the ``make signoff`` run
at 8235770 (``pass_fifth.rst``) and ``make ci`` at 980602a; "after" is
``make signoff`` and ``make ci`` on fresh clones of b3f1b8a, side by side on
the same 15 cores.

.. list-table::
   :header-rows: 1

   * - check and run
     - before
     - limit before
     - after
     - budget
   * - same-start comparison, final netlist (12 runs)
     - 600.7 s
     - 900 s
     - 634.3 s
     - 2,700 s
   * - same-start comparison, synthesized netlist (12 runs in make signoff, 4 in CI)
     - 217.7 s
     - 900 s
     - 224.6 s
     - 1,200 s
   * - same-start comparison, RTL
     - 2.0 s
     - 900 s
     - 2.3 s
     - 300 s
   * - bench drive comparison, Verilator build / run
     - 16 s / 4 s
     - 1,800 s / 900 s
     - 18.5 s / 4.2 s
     - 300 s / 300 s
   * - four-state reset check, RTL / final netlist
     - 0.2 s / 12.2 s
     - 900 s
     - 0.1 s / 12.3 s
     - 300 s
   * - scan shift simulation and its two cases
     - not printed
     - none
     - 1.6 s
     - 300 s
   * - simulator fault's case, Verilator build
     - not printed
     - none
     - 8.8 s
     - 300 s
   * - equivalence, synthesized / placed netlist
     - 55 s / 23 s
     - 1,800 s
     - 58.1 s / 22.6 s
     - 600 s (and one more minute for the prover to stop itself)
   * - rule proofs / clock checks (9 runs)
     - 15 s / 14 s
     - none
     - 12.3 s / 14.7 s
     - 300 s
   * - layout gates and grid checks
     - 3 s
     - none
     - 4.7 s
     - 300 s
   * - model's tests
     - 0.6 s
     - none
     - 0.9 s
     - 300 s

The "before" times of the checks that printed none come from the dates of
their logs. The step ``gate-same-start-final`` took 20.6 minutes at
8235770. At 454bb01, with 12 one-thread runs side by side, it took 15.7
minutes, and each run about 10% longer than with 6 (the final netlist's
``test=reset`` 642.9 s, the synthesized netlist's 248.9 s). The synthesized
netlist's budget was 900 s there and became 1,200 s at b3f1b8a, four times
that run. With the final netlist's runs first, at b3f1b8a, the step took
11.8 minutes.

The run
-------

``make signoff`` on a fresh clone of b3f1b8a took 88 minutes on 15
cores (103 at 8235770), beside ``make ci`` of the same commit for its first
16 minutes, and passed all 12 steps. The longest runs of its own checks
against their budgets::

    build verilator after: status 0, 18.5 s of 300 s (6 %)
    time: longest run (verilator reset_access after): 4.2 s of 300 s (1 %)
    scan: simulator run 1.3 s of 300 s (0 %)
    time: rule proofs 12.3 s of 300 s (4 %)
    time: clock check func slow 14.7 s of 300 s (5 %)
    xprop: random_1 (random start, seed 1): 12.3 s of 300 s (4 %), walk ended at clk cycle 71, pass
    time: synth, longest of 12 runs (reset, random:1 start): 224.6 s of 1200 s (19 %)
    time: final, longest of 12 runs (reset_access, random:1 start): 634.3 s of 2700 s (23 %)

It rebuilt the layout of release 1.2 byte for byte
(``8_2_final.def`` sha256 ``93f4a9c7f95e...``, ``7_3_setup_eco.def``
``e36d16a4a1bf...``), and its sign-off run gave the figures of
``pass_fifth.rst`` (setup +41.4 ps, hold +8.1 ps at FF, 68.708 mW)::

    PASS  gatesim      24 of 24 items passed, 1619 s
    PASS  routing      6 of 6 items passed, 2528 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's power and IR drop at SS and FF (``make ir-corners``) passed as
before: 68.9 and 74.3 mW, drop 0.86% (VDD) and 1.29% (VSS) at SS, 0.58% and
0.87% at FF.

``make ci`` on a fresh clone of b3f1b8a passed 17 of 17 steps in 16
minutes.

Bad input
---------

``make time-budget-case`` (CI) gives two runs a budget that they can't meet.
The synthesized netlist's run of ``test=mixed_lines`` from an unknown start
(8 s) gets 2 s in the same-start comparison, and a Verilator build of the
simulator fault's case gets 1 s through the command form of the timed
runner. Both must fail on the time-out. From ``make ci`` at b3f1b8a::

    mixed_lines    synth    x         FAIL      2.0/2          -
      the simulator ended with time-out, stopped at its budget of 2 s (.../time_budget_case/gate/mixed_lines/synth.x/sim.log)
    time: synth, longest of 1 runs (mixed_lines, x start): 2.0 s of 2 s (102 %)
    case time budget of the same-start comparison caught
    time: Verilator build of the simulator fault's case FAILED: time-out, stopped at its budget of 1 s; see build/ite/time_budget_case/build.log
    case time budget of a timed command caught

Found on the way
----------------

The scan shift simulation's target piped the script through ``tee`` and
then marked the step passed, so a failing shift simulation would not have
stopped ``make``. It now takes the script's own status. The layout gate's
bad cases counted any failure as caught; they now also need the gate's
finding in their log, so a time-out or a crash there fails the case.

Not checked
-----------

No run was made on a machine at a third of our speed, so the budgets rest on
the rule above and the times measured here. The Murphi models (``make
model``, outside CI) keep the five-minute limit that the requirements set
for them. The runs of ``make handoff`` have no budget.
