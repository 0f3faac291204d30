Area recovery on the frozen outline
===================================

Release 1.2 met every target that sign-off and our own checks measure
except the utilization: its synthesized netlist of 14,482 um2 filled 55.29%
of the L at the floorplan against the specification's 52%, and 61.2% after
detailed placement and 64.2% after routing, over the floorplan check's 52%
plus 8 points. The outline was derived at the RTL freeze from a netlist of
13,162 um2, and the lane rules of the throughput fix added 1,320 um2 after
it. The outline is a locked goal, so the netlist had to shrink.

Where the area was
------------------

``scripts/cell_count.py --units`` with the cells' LEF sizes on the netlist
of release 1.2 (rebuilt at 86289ce) gave the lanes 6,951 um2 of 14,482, of
which 4,009 um2 were the four hash units, the dispatch 3,108 (its 80 parent
counters alone 1,329), the finish 1,566 and the node cache 881. The hash
unit's carry-less multiplier was a schoolbook array of 4,096 AND terms and
their XOR trees, which synthesis built from AO332, full adders and OR2
cells. Registers took 6,296 um2 in all, and their count follows from the
function (``doc/specification.rst``, Sizes, gives each case).

The change
----------

Each candidate of the area plan (``doc/specification.rst``, Area plan on the
frozen outline) that could be built was first synthesized with the
release's script, in a scratch copy of the RTL that differed from 86289ce
only in the change (for the two settings, in a copy of the script), and
read by its area and by the synthesis estimate of the clock:

.. list-table::
   :header-rows: 1

   * - trial
     - standard cells
     - um2
     - registers
     - estimate of the clock
   * - release 1.2 (86289ce)
     - 96,130
     - 14,481.9
     - 21,564
     - met, 0 ps to spare
   * - multiplier, one Karatsuba step, half sums registered
     - 87,496
     - 13,885.3
     - 21,820
     - met, 3 ps
   * - two steps, all half sums registered
     - 83,057
     - 13,390.3
     - 22,204
     - met, 0 ps
   * - two steps, the second step's half sums combinational
     - 83,109
     - 13,269.5
     - 21,820
     - missed by 1 ps
   * - three steps, the lower steps' half sums combinational
     - 80,538
     - 12,915.1
     - 21,820
     - met, 3 ps
   * - four steps, the lower steps' half sums combinational
     - 80,157
     - 12,902.1
     - 21,820
     - met, 20 ps
   * - four steps, all half sums combinational (kept)
     - 79,836
     - 12,817.9
     - 21,564
     - met, 1 ps; the lane's worst path 8 ps
   * - synthesis set to favour area
     - 95,142
     - 14,432.0
     - 21,564
     - met, 5 ps
   * - synthesis without kept registers
     - 95,087
     - 14,357.8
     - 21,375
     - missed by 2 ps

The kept form needs no register and no cycle more than the schoolbook
array, and the bench gave the same figures to the cycle in Verilator before
it was committed (d6bf788): 10.04 cycles a read with lines early, 10.44 late,
10.00 mixed and 10.10 with set contention, in windows of 5,941, 6,180, 5,921
and 5,980 cycles, the same as at 86289ce. ``make clmul-proof`` (CI) proves
the lane's product equal to the schoolbook product for every operand and
key, register by register against the lane of 86289ce, in about 3 s, and
shows the copy with one term left out of the middle product differing at
the product register. ``make hash-lane-test`` runs the lane's unit bench on
four seeds and requires its corrupted key to fail.

The other candidates were not taken (the plan gives each reason). The
multiplier alone takes the netlist 1,664 um2 down, to 0.85 points under the
target at the floorplan, and the routed layout under 60%.

Layout
------

The flow, its scripts and its settings did not change. From the floorplan
to the GDS the run took about 3 minutes, and the same stages on a fresh
clone of 075f2c5 in ``make signoff`` gave the same ``8_2_final.def``
(sha256 ``731c2ff4fa7d...``) and ``7_3_setup_eco.def`` (``60a32d030058...``)
byte for byte. Global routing ended without overflow, and detailed routing
without markers. The flow's timing of the routed block::

    before the setup ECO
    slow  setup WNS     28.6 ps  TNS        0.0 ps   hold WNS     26.1 ps  TNS        0.0 ps
    fast  setup WNS    215.4 ps  TNS        0.0 ps   hold WNS      6.0 ps  TNS        0.0 ps
    after the setup ECO, 2 cells swapped
    slow  setup WNS     28.8 ps  TNS        0.0 ps   hold WNS     26.1 ps  TNS        0.0 ps

The floorplan check on the placed and routed DEFs::

    3_2_detail_place: PASS  utilization over the L: 56.61 % of 40137.1 um2
    8_2_final:        PASS  utilization over the L: 59.76 % of 40137.1 um2

Layout added 15,706 cells and 3,536 um2 to the netlist, against 17,492
cells and 3,664 um2 at release 1.2. Most of it is the scan flops (about
1,600 um2 more than the plain flops, as before, since the registers did not
change), buffers (1,322 um2 added against 1,328) and copies of the clock
gates (1,374 added against 1,542).

Sign-off
--------

Before the closing run, a whole sign-off run with ``--record`` on the
layout of the working build (the same DEF) renewed ``runs/signoff.csv``
(32f9454), since the cell area, the cell count and the slacks moved by more
than the record's 2%. It ended in SIGNOFF PASS with 28 checks passed. The
closing ``make signoff`` on a fresh clone of 075f2c5 then compared its
figures with that record.

``make signoff`` on a fresh clone of 32f9454 passed its own steps
(bench-drive comparison and its case, the layout, scan shift, layout checks
and cases, the four-state reset check, the same-start comparison, bumps),
and its sign-off run was stopped after the slack check had passed, at 1,242
s, with every check so far passed, when a second ``make signoff`` reached its own sign-off run, so that
only one whole sign-off ran at a time. That second run, on a fresh clone of
075f2c5 (32f9454 and a fix of the same-start comparison's bad case, which
only ``make ci`` runs, and documents), is the closing run. It ran all 12
steps in 89 minutes, its first hour beside the other build::

    === signoff-run
    PASS  slack        36 of 36 items passed, 833 s
    PASS  gatesim      24 of 24 items passed, 1673 s
    PASS  ir           2 of 2 items passed, 1804 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === ir-corners
    pass drop/VDD: 0.86159 % (at most 2), 5.43 mV at u_node_cache.g_tag[0].u_tag.u_macro (9.961, 178.896)
    pass drop/VSS: 1.2992 % (at most 2), 8.18 mV at u_node_cache.g_tag[2].u_tag.u_macro (9.961, 164.496)
    ir-corners: SS passed
    pass drop/VDD: 0.57792 % (at most 2), 4.45 mV at u_node_cache.g_tag[0].u_tag.u_macro (9.961, 178.896)
    pass drop/VSS: 0.8774 % (at most 2), 6.76 mV at u_node_cache.g_tag[2].u_tag.u_macro (9.961, 164.496)
    ir-corners: FF passed
    12 passed, 0 failed

Its same-start comparison gave the netlists the RTL's windows at the same
cycles from random values, and its longest runs were 221.7 s (synthesized
netlist) and 659.5 s (final) against budgets of 1,200 and 2,700 s, with
the other build's sign-off run beside it::

    mixed_lines    final    random:1  same      427.0/2700     lines late 20738-26918 10.44; lines mixed 27754-33675 10.00
    early_lines    final    random:1  same      339.1/2700     lines early, contended 32108-38088 10.10
    gate-same-start: 36 runs, 0 failed

The mutant draw is the same as in the recording run: 28 of 30 caught among
all logic and 18 of 20 among control, survivors 24, 30, 90 and 110
(``tb/README.rst``). Coverage is 99.1% of lines and 98.9% of branches.
``make ci`` on a fresh clone of 32f9454 passed 19 of 19 steps in 18
minutes; its floorplan check printed ``37 passed, 0 open, 0 failed``.
On a fresh clone of 7365e7c (075f2c5 and documents) it passed 19 of 19 in
13 minutes.

Release run and hand-off
------------------------

``signoff run signoff/ite.toml --release -D build=build/ite --out
build/ite/so_release`` ran once on the layout of the closing run, beside its
``ir-corners`` step and then beside ``make handoff`` and ``make ci``, and
took 42 minutes::

    PASS  gatesim      24 of 24 items passed, 1840 s
    PASS  routing      6 of 6 items passed, 2509 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff HANDOFF_REQUIRE_SIGNOFF=1`` on the same build, from the clean
tree of 075f2c5, passed its check with 59 items and caught its bad cases.
The SDC read-back gave 20 figures, 0 off, and the floorplan check of the
final DEF ``40 passed, 0 open, 0 failed``. The manifest reads::

    commit: 075f2c5c990bbdcf292c2906943a1d924ebfc4e9
    sign-off run: SIGNOFF PASS, build/ite/so/report.json of 2026-12-27 10:00 UTC, on this build's final DEF; sign-off records no commit

Before and after
----------------

"Before" is release 1.2 (``make signoff`` at 8235770 and b3f1b8a,
``pass_fifth.rst`` and ``time_budgets.rst``); "after" is the closing run.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - standard cells after synthesis
     - 96,130 (14,481.9 um2)
     - 79,836 (12,817.9 um2)
   * - the four lanes after synthesis
     - 49,930 cells, 6,950.8 um2, 7,564 registers
     - 34,115 cells, 5,311.9 um2, 7,564 registers
   * - the rest by unit
     - dispatch 3,107.5 um2, finish 1,565.6, node cache 881.1, writeback
       656.6, lookup 490.3, fill 270.2, others 559.8
     - dispatch 3,094.2 um2, finish 1,562.3, node cache 872.8, writeback
       660.1, lookup 490.5, fill 270.8, others 555.3
   * - registers
     - 21,564
     - 21,564
   * - utilization of the L at the floorplan
     - 55.29%
     - 51.15%
   * - after detailed placement
     - 61.22%
     - 56.61%
   * - after routing
     - 64.23%
     - 59.76%
   * - placed standard cells
     - 113,622 (18,146 um2)
     - 95,542 (16,354 um2)
   * - sign-off setup WNS and TNS at SS
     - +41.4 ps, 0
     - +32.3 ps, 0
   * - sign-off hold at SS, TT and FF
     - +30.4, +16.1, +8.1 ps
     - +24.7, +13.1, +7.5 ps
   * - clk skew at SS, TT and FF (flow's check)
     - 39.0, 36.2, 36.7 ps
     - 42.9, 41.1, 42.9 ps
   * - clk insertion at SS, TT and FF (flow's check)
     - 329.9, 270.4, 241.9 ps
     - 326.3, 268.0, 240.8 ps
   * - sign-off static IR drop, VDD and VSS
     - SS 0.86% and 1.29%, TT 0.70% and 1.05%, FF 0.58% and 0.87%
     - SS 0.86% and 1.30%, TT 0.70% and 1.05%, FF 0.58% and 0.88%
   * - power on the workload at TT
     - 68.7 mW
     - 67.7 mW
   * - SLVT share
     - 9.5%
     - 12.1%
   * - windows with lines early, late, mixed and contended (cycles a
       read; bound 10.2 on the contended one)
     - 10.04, 10.44, 10.00, 10.10
     - 10.04, 10.44, 10.00, 10.10, over the same cycles
   * - worst address pattern, hit latency
     - 22, 6 cycles
     - 22, 6 cycles

What was not checked
--------------------

The trials other than the kept one were synthesized only, not laid out.
The utilization after routing leaves 0.24 points to the floorplan check's
bound. The netlists still fail ``test=config`` from an unknown start in the
four-state simulator, as at release 1.2, since the request table's flags did
not change: run by hand at c1917a8 on both netlists of this layout,
``ch_in.ready`` is unknown from edge 21085 on, as before. The ``lane_load`` points of sign-off's
``rtl`` check still rest on random cycles (10 of 66,623, 12 before), since
the load count was not restructured.
