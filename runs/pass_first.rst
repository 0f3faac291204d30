First full pass: clean route, GDS and the whole sign-off run
===========================================================

This pass took the design from the first detailed route (``route_first.rst``,
840 router markers) to a clean route, the final database, the GDS and the
hand-off views, and ran the whole sign-off command on it three times. The
last run, from ``make signoff`` on a fresh clone, ended in SIGNOFF OPEN with
only the throughput goal open. Each
layout run below is the whole flow from the synthesized netlist on 8
threads (about 5 minutes to GDS), on the RTL of commit 82a650a, which did
not change in this pass. Times are at SS unless a column says FF; timing is
after extraction with propagated clocks.

Router markers
--------------

The 392 markers at the cipher pins were end-of-line and spacing faults on M5
between each pin and the obstruction by which the router holds the notch
outside the L. Pins that stop 0.048 um short of the notch edge still left
196 spacing faults, since a wide shape on M5 needs 0.072 um. The pins now
stop 0.096 um short (two M5 pitches), and the cipher pipeline's wires cross
that gap.

The 445 markers at the third PLQ file came from an M5 strap of the grid 0.104
um inside its pin edge, which put M4 to M5 vias among the signal pins'
access wires. The other three files had no strap there by chance. Each macro
now moves east by up to ten sites to where its pin edge lies farthest from
the nearest M5 strap (0.246 to 0.262 um for all 13). The route then ended
with no marker, and has in every run since.

Clock tree
----------

The trunk and leaf cells moved to SLVT, which took the tap arrival from 260
to 281 ps down to 223 to 247 ps. After the first whole sign-off run, two
faults of the tree were found and fixed:

- Six register clock pins in ``g_lane[0].u_plq`` reached 63.8 ps of edge at
  TT, against sign-off's 60 ps. Leaf buffers, or gates that drive their
  registers themselves, are now stepped up until their registers see 50 ps
  on the placement estimate.
- The latest sink was then a finish FIFO register behind ``clk_tap_58``, a
  BUFx10 that drove 47 gates with a 118 ps edge. The gates that split late
  groups add are hung on the taps after the taps are sized, so the taps are
  now sized again for 60 ps at their gates (25 steps).

The first fix alone gave 79.5 ps of skew and 355.1 ps of insertion; both
together gave 63.1 and 340.8 ps. Insertion stays within 10 to 25 ps of the
350 ps limit, so it is the first figure to watch.

Ports and scan enable
---------------------

A timing run of sign-off on the first clean route found 248 ports meeting
logic with no buffer, 0.48 ns edges at the scan enable's trunk buffers (one
net from the east edge to eight trunks across the die), and scan ports with
no budget in functional mode. Placement now starts with a buffer at every
signal port, the enable tree has a spine level (5 levels, 587 cells), and
the scan pins keep 0.2 ns in functional mode. The whole run that followed
still found 24 ports without a buffer, since repair had folded theirs into
logic, so the port buffers are now dont-touch (1,002 kept).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - flow commit
     - router markers
     - setup / hold SS (ps)
     - hold FF (ps)
     - skew / insertion SS (ps)
     - notes
   * - route-1
     - 2cc208d
     - 840
     - +64.9 / +8.1
     - +1.9
     - 109.6 / 408.6 (global route)
     - ``route_first.rst``
   * - route-2
     - de58e02
     - 0
     - +99.6 / +7.4
     - +3.9
     - 75.1 / 331.5 (global route)
     - notch pins, macro pin edges, SLVT clock cells
   * - route-3
     - bcd2eef
     - 0
     - +101.2 / +11.6
     - +2.8
     - 76.1 / 342.6
     - port buffers, enable spine; whole sign-off run below
   * - route-4
     - working tree
     - 0
     - +116.0 / +27.6
     - +5.6
     - 79.5 / 355.1
     - register edges held to 50 ps; insertion over the limit
   * - route-5
     - 169440f
     - 0
     - +128.2 / +24.2
     - +3.6
     - 63.1 / 340.8
     - taps sized again
   * - route-6
     - c6ba508
     - 0
     - +91.0 / +10.9
     - +2.6
     - 66.3 / 327.8
     - port buffers kept

From route-3 on, skew and insertion are those of the project's clock check
on the final database with extracted wires, derates included.

Whole sign-off run on route-3
-----------------------------

The run took 47.5 minutes on the machine's 15 cores and ended in SIGNOFF
FAIL. These passed: lock, size, design, bench, coverage, placement, grid,
crossings, equivalence (``equiv`` and ``rtl``), mutants, LVS, parasitics,
corners, slack (36 of 36), power, macros, DRC, IR, routing, exceptions,
constrained and sdc. The failures and their fixes::

    FAIL  structure    4 of 6 items passed
          fail constant_output: 9 constant outputs not listed ...: ch_mreq_desc[48], ...
          fail unread_input: 48 unread inputs not listed ...: ch_in_side[56], cph_pad[56], ...
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 24 ports meet logic with no buffer or pad between: ch_in_data[148], ...
    FAIL  gatesim      22 of 24 items passed
          fail synth/test=reset_access: ... root 8 after a commit cut by rst_n 0 clk periods in:
               83442df295bdbf, expected 00000000000000 or 81000008c0de00
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 63.846 ps (at most 60), g_lane[0].u_plq.half0[222]$_DFF_P_/CLK; 6 of 19204 pins over
    ERROR record       runs/signoff.csv has no row for ite

- The constant outputs and unread inputs are the bits that the interface
  specification defines as 0, and the pad bits above a 56-bit MAC. They are
  listed under ``[[allow]]`` in ``signoff/ite.toml``.
- The port buffers and the clock edges are the fixes above.
- ``reset_access`` assumed that a root never written reads 0. In the gate
  simulation the macro model powers up with other contents, so the run now
  reads each root before it cuts its commit. The gate simulation of the
  synthesized netlist then passed with seed 1.
- The record is written by the next run (``--record``).

Figures of that run: 101,561 placed cells, 16,253 um2 of cells, 1.015 m of
signal wire, 0 router violations, 0 DRC violations outside the rules that
stock blocks also break (117,543 markers in those, not judged), power 62.0
mW at TT on the workload (49.5 mW of it in the macros' estimates), static
drop 12.2 mV (1.74% of 0.7 V, limit 2%).

make signoff at 894e0d5
-----------------------

The first ``make signoff`` from a fresh clone rebuilt the same layout as
route-6 (the flow is deterministic at a pinned thread count) and ran every
own check and the whole sign-off in 54 minutes. Every own check passed.
Sign-off passed 26 checks and failed one::

    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 63.823 ps (at most 60), g_lane[0].u_plq.half0[242]$_DFF_P_/CLK; 1 of 19204 pins over
    OPEN  goals        1 of 2 items passed
    SIGNOFF FAIL ite (not signed off): 26 passed; failed: clocks; open: goals

That register lies 20.7 um from its leaf buffer, a BUFx24 already, and the
routed M2 and M3 wire sets its edge. The next two registers read 59.1 and
52.4 ps, also about 21 um out.

ECO for the last clock edges
----------------------------

Three fixes were tried on route-6, each judged by our clock check at SS
(skew limit 80 ps) and by the slowest register clock edge at TT:

.. list-table::
   :header-rows: 1

   * - fix
     - slowest edge at TT (ps)
     - clk skew and insertion at SS (ps)
   * - none (route-6)
     - 62.8
     - 66.3 and 327.8
   * - in the tree stage, a buffer for each register over 12 um from its leaf
     - 43.6
     - 77.0 and 339.0, 1,690 buffers, FF hold +1.1
   * - the same over 20 um
     - 65.6 (another register, 20.7 um out)
     - 83.0 and 344.6, one trunk jog on M5
   * - ECO on the routed block, a buffer halfway along the wire
     - 52.4
     - 84.4 and 345.9
   * - ECO, the leaf net routed again on M4 and M5 at twice the width
     - 221.9
     - 98.7 and 360.2
   * - ECO, a buffer beside each register over 55 ps (kept)
     - 52.4
     - 79.9 and 341.4

Changes in the tree stage move every group a little, and skew moved by up
to 17 ps from run to run, so the fix is an ECO on the routed block
(``7_2_eco.tcl``). It touches two registers and their two leaf nets, leaves
timing as it was (SS setup +91.0 ps, hold +10.9 ps; FF hold +2.6 ps) and
routes clean, but the two later clocks leave 0.1 ps of skew to spare at SS.
The wide reroute was not looked into further.

make signoff at 5c10817
-----------------------

The second ``make signoff`` from a fresh clone, with the ECO, passed all 8
of its steps in 55 minutes and recorded ``runs/signoff.csv``::

    === layout-checks
    trunk: PASS  132 trunk nets to 1273 clock gates, 40058 shapes read, 0 routing elements off M6/M7 outside pin windows
    padding: PASS  48827 padded cells of 182 masters, 0 sides short of 1 site
    tracks: PASS  456354 shapes on M6/M7 checked, 0 on reserved tracks
    utilization: PASS  59.46 % of the core of the L (23867.5 of 40137.1 um2)
    clock check func slow passed: clk skew 79.9 ps insertion 341.4 ps over 19146 sinks, reg_clk skew 21.4 ps insertion 131.3 ps over 87 sinks
    clock check func typical passed: clk skew 68.1 ps insertion 278.1 ps over 19146 sinks, ...
    clock check func fast passed: clk skew 62.7 ps insertion 246.8 ps over 19146 sinks, ...
    slvt: PASS  4.7 % of 101676 standard cells, limit 32 %
    === xprop-final
    xprop: pass, every control output known and at its reset value in every run
    === signoff-run
    PASS  clocks       16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    OPEN  goals        1 of 2 items passed
    SIGNOFF OPEN ite (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    8 passed, 0 failed

Worst paths of sign-off's timing (functional mode)::

    setup, SS: u_writeback.stage_a_base[6] to u_writeback.out_address[47]        slack +0.1110 ns
               g_lane[1].u_plq.read_word[2] to u_finish.record_count[4]          slack +0.1147 ns
               u_lookup.compare_set[1] to u_lookup.context_q[1][7]               slack +0.1154 ns
    hold, FF:  scan_in[8] to u_dispatch.g_counter[10].g_object[4].word[50]       slack +0.0017 ns
               ch_in_data[83] to u_fill.stage_data[83]                           slack +0.0023 ns
               scan_in[0] to g_lane[0].u_plq.slot_object[16]                     slack +0.0056 ns

The worst hold paths start at input ports, whose minimum input delay is 0,
so they leave only a few picoseconds. Figures of the run: 101,676 placed
cells, 16,235 um2 of cells, 1.011 m of signal wire and 1,249,945 vias, 0
router violations, power 61.9 mW at TT on the workload (49.5 mW of it in
the macros' estimates), static drop 12.16 mV (1.74% of 0.7 V), coverage
98.5% of lines and 98.4% of branches, mutants 93.3% and 95% of control.

Not checked in this pass
------------------------

The decks' DRC ran on 105 of the die's 525 windows, as sign-off draws them.
The macros are black boxes in LVS and DRC, since the kit ships no layout for
them. Timing through the macros rests on their typical-only views and is an
estimate. ASAP7 has no antenna rules, so the antenna check did not apply.
