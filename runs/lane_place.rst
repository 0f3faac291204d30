Lanes placed as units, and a clock tree with margin
===================================================

This pass placed each lane as one unit and rebuilt the clock tree to design
targets below the specification's limits (``doc/specification.rst``,
Floorplan, Lane regions and Clock tree). Every run took the synthesized
netlist of the frozen RTL (82a650a) through the whole layout flow on 8
threads. The starting point is the build of commit 6b17b8c, called base
below, whose layout is the one of ``pass_first.rst``. Times are at SS
unless a column names another corner. Setup and hold after detailed route
come from the flow's own timing on extracted wires, and skew and insertion
from the flow's clock check (after global route) and from ``make
layout-checks`` (after detailed route and the ECO, functional mode; the shift
and flow modes read the same).

Lane placement
--------------

In base the placer spread each lane over the die. The hash units gathered
in the east, the slot tables and fill buffers of all four lanes sat with the
dispatch unit in the west centre, and the PLQ files of lanes 2 and 3 stood
apart from both. The fill buffers' gated groups spanned up to 147 um, and
their registers and ``u_fill.stage_data`` were the latest clock sinks.

Each lane now gets a region for global placement, a column of 50.26 um from
x = 45 um eastward over its PLQ file, sized for its cells at 60% density
(``flow/scripts/3_1_global_place.tcl``). The regions are removed after global
placement. The first try also gave the finish unit a box at the notch's inner
corner. That raised the wire length of global placement by 36% (0.813 to
1.105 m), 0.178 m of it on nets between the dispatch and finish units, since
the finish unit reads the request table's entries over wide buses. The finish
unit was therefore left to the placer, which puts it beside the dispatch unit
on the band above the lanes.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - lane regions (final)
   * - wire length of global placement (HPWL)
     - 0.813 m
     - 0.811 m
   * - setup WNS after detailed placement, ideal clocks
     - +115.5 ps
     - +166.2 ps
   * - setup WNS after global route and repair
     - +72.2 ps
     - +115.4 ps
   * - global route wire length, overflow
     - 1.230 m, 0
     - 1.245 m, 0
   * - gcells at or over their tracks
     - 1
     - 8
   * - span of the lanes' gated groups before splitting (median, 90%, largest)
     - 37.0, 112.3, 146.9 um
     - 29.4, 43.7, 50.9 um
   * - span of the dispatch unit's gated groups (median, 90%, largest)
     - 56.9, 64.7, 93.7 um
     - 67.3, 109.1, 115.3 um
   * - static IR drop at placement (VDD)
     - 1.38%
     - 1.37%

The lanes' groups became compact, and the dispatch unit's spread, since it
now shares the band above the lanes with the finish unit. Its groups are
split to 28 um parts all the same. The pictures are drawn by
``scripts/layout_picture.py`` from the DEF after detailed placement, with
``--um-per-pixel 0.5``: base (``lane_place_before.png``) and the final run
(``lane_place_after.png``), lanes red, orange, yellow and green, dispatch
blue, finish cyan, node cache magenta.

.. image:: lane_place_before.png

.. image:: lane_place_after.png

Clock tree
----------

With the lanes in place (run lane-2) the clock check after global route read
56.2 ps of skew and 333.5 ps of insertion. Timing the tree register by
register showed two causes:

- The trunk reached its gates between 235.7 and 266.4 ps. Its branches have
  equal wire, but the taps' inputs were 15 ps apart, the west and north-west
  taps late. With every gate at the mean arrival the register spread would
  have been 35 ps instead of 56.
- Gates that drove three to five leaf buffers took 35 ps where a gate with one
  takes 18, and their 93 groups (2,684 registers) held the latest 10 to 30 ps.

The tree stage now copies every gate that drives several leaf buffers once
for each buffer (it did so before only for groups 15 ps behind the aim), and
once every gate hangs on its tap it evens out sibling subtrees of the trunk,
from the taps upward, by stepping their inverters and taps a size at a time
(``flow/scripts/5_3_clock_tree.tcl``). The spread of mean register arrival
between taps fell from 25 to 17 ps. A second pass over the gated groups after
the trunk balance changed nothing (run tree-2) and was dropped.

The copies of split gates first hung on the tap of their original gate, and
some taps came to drive up to 47 gates with 106 ps edges at SS, beyond the
largest tap's reach. Each copy now hangs on the nearest tap that drives
fewer than 28 gates (run taps). The spread of mean register arrival between
taps then fell to 9.3 ps (293.8 to 303.1 ps), and skew after global route
from 43.4 to 32.8 ps (run taps).

Two abutting clock gates of one trunk net then had their CLK pins joined by
the router on M4 and M5, 0.02 to 0.09 um outside the trunk rule's window, and
``make layout-checks`` failed the trunk rule (runs lane-2 and tree-3). Clock
gates now keep four free sites on each side, which passed (gate-pad). With
the ``ir`` branch's grid merged, one gate still landed just outside the
window. Its CLK pin lay 0.09 um from an M5 strap, and the router dropped from
M6 0.21 um away and jogged on M4 to the pin. The ECO stage on the routed block now
finds such gates and moves each up to three sites along its row to where its
pin stands farthest from the straps, and routes its nets again
(``flow/scripts/7_2_eco.tcl``). Three gates moved in the final run.

Hold at FF
----------

After detailed route one scan input read -7.3 ps (lane-2, ``scan_in[2]``
into ``g_lane[1].u_plq.mac_gather[50]``) and -7.5 ps (ecoland,
``scan_in[0]`` into ``u_dispatch.e_rows[117]``) of hold at FF. Such an input
is timed from the clock of one register (178 ps at FF in holdmargin), and the
capturing register, in a late gated group, is clocked about 40 ps later (219
ps). The path read at least 20 ps worse after extraction than on the global
route's estimates, where repair had left it 12 ps. Raising the repair's hold
margin at global route to 25 ps (run holdmargin) added 16,587 cells (63.4%
of the L) and still left -5.6 ps on the same pin, 31 ps below the estimate,
so it was dropped. The ECO stage now puts a buffer in front of every data pin
still short of 3 ps of hold at FF on the extracted wires, where setup leaves
room. The run holdeco needed one buffer (hold +2.8 ps at FF after the ECO),
taps four (+5.3 ps) and the final run two (+3.8 ps).

Sign-off's timing, clocks and slews
-----------------------------------

``signoff run signoff/ite.toml --only slack,clocks,electrical`` on the layout
of run taps (6b32ac3) passed slack (36 of 36 items, setup +79.1 ps and hold
+4.2 ps in its own timing) and clocks (16 of 16), and failed electrical::

    fail slew/func/SS: 26 pins over; worst g_lane[0].u_hash.u_gate_operand.u_icg_part1/ENA 0.4948 ns (at most 0.32)

The enable of a gate that the tree stage splits reaches every copy, and
nothing repaired such nets after the split. Repair after the tree now fixes
slews and loads before setup and hold (``flow/scripts/5_4_repair.tcl``). It
found 7 slew faults on the placement estimate and added 14 buffers, and the
routed block's worst slew at SS is 284.6 ps against 320 in the flow's own
timing, where the layout of run taps read 537.6 ps on the same pin. On the
final layout sign-off then passed electrical (13 of 13 items), slack (36
of 36, setup +130.3 ps and hold +2.8 ps in its own timing) and clocks (16
of 16), and ended in SIGNOFF PARTIAL, since the other checks were left
out.

Final run
---------

The final run is ``final`` below, at commit 6cee2ac. Detailed route ended
with 0 router violations and 1.021 m of wire, and the ECO added two hold
buffers and moved three gates. Every own check of ``make layout-checks``
passed (trunk, padding, tracks, utilization at 60.22% of the L, clock checks
in three modes at three corners, SLVT share 5.4%). ``make
floorplan-check`` passed (36 checks). Its figures against the design targets
of 65 ps and 330 ps, with base for comparison:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup WNS at SS after the ECO
     - +91.0 ps
     - +121.3 ps
   * - hold WNS at SS and FF after the ECO
     - +10.9, +2.6 ps
     - +24.5, +3.8 ps
   * - clk skew and insertion after the tree's repair, placement estimate, SS
     - 59.3, 310.5 ps
     - 36.4, 302.1 ps
   * - the same, TT
     - 47.3, 249.4 ps
     - 28.0, 243.7 ps
   * - the same, FF
     - 42.5, 220.0 ps
     - 25.7, 215.3 ps
   * - clk skew and insertion after global route, SS
     - 72.1, 333.4 ps
     - 33.2, 316.0 ps
   * - the same, TT
     - 70.0, 281.7 ps
     - 27.3, 256.0 ps
   * - the same, FF
     - 84.4, 270.2 ps (skew over 80)
     - 33.4, 232.6 ps
   * - clk skew and insertion after detailed route and the ECO, SS
     - 79.9, 341.4 ps
     - 34.6, 323.8 ps
   * - the same, TT
     - 68.1, 278.1 ps
     - 27.2, 261.3 ps
   * - the same, FF
     - 62.7, 246.8 ps
     - 26.5, 231.8 ps
   * - routed signal wire
     - 1.011 m
     - 1.021 m
   * - standard cells, utilization of the L
     - 101,676, 59.46%
     - 104,461, 60.22%

The worst hold path at FF, +3.8 ps, runs into the root macro's write data.

With the ``ir`` branch merged
-----------------------------

The ``ir`` branch (722b298) widens and tightens the M8 and M9 mesh. Merged
with 87b0d22 (run ir-merge), it kept the lane regions, but one gate landed
off its trunk net, and the insertion delay at SS came out at 334.7 ps after
detailed route, 4.7 ps over the design target. That run led to the trunk
landing ECO. Merged with 6b32ac3 (run ir-merge-3), every own check
passed, with skew and insertion after detailed route and the ECO of 36.5
and 328.4 ps at SS, 29.8 and 265.2 ps at TT and 28.8 and 236.0 ps at FF,
setup +74.5 ps at SS and hold +4.7 ps at FF after one hold buffer; that
merge predates the slew repair of 6cee2ac. The merges were made in a scratch
copy of the repository, and this branch does not contain the ``ir``
commits.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - setup / hold FF after route (ps)
     - skew / insertion SS, global route (ps)
     - skew / insertion SS, routed (ps)
   * - base
     - 6b17b8c
     - none
     - +91.0 / +2.6
     - 72.1 / 333.4
     - 79.9 / 341.4
   * - lane-1
     - working tree
     - lane regions and a finish box; global placement only
     - 
     - 
     - 
   * - lane-2
     - working tree, as 796c69f
     - lane regions
     - +77.4 / -7.3
     - 56.2 / 333.5
     - 50.3 / 333.6, trunk rule failed
   * - tree-1
     - working tree
     - trunk balance
     - 
     - 51.1 / 327.6
     - 
   * - tree-2
     - working tree
     - groups stepped again after the trunk balance
     - 
     - 52.2 / 326.8
     - 
   * - tree-3
     - c88b55b
     - one leaf buffer a gate
     - +83.5 / +1.6
     - 43.8 / 318.0
     - 46.1 / 328.4, trunk rule failed
   * - gate-pad
     - 87b0d22
     - four free sites beside clock gates
     - +97.6 / +1.6
     - 39.4 / 321.5
     - 35.9 / 326.6
   * - ir-merge
     - 87b0d22 and ir
     - the ``ir`` branch's grid
     - +73.8 / -2.7
     - 46.8 / 329.0
     - 45.9 / 334.7
   * - ecoland
     - working tree
     - second group pass dropped, trunk landing ECO
     - +57.1 / -7.5
     - 43.4 / 325.5
     - 37.9 / 328.3
   * - holdmargin
     - working tree
     - hold margin 25 ps at global route
     - +55.9 / -5.6
     - 43.0 / 326.9
     - 37.6 / 328.8
   * - holdeco
     - 9a6d4d2
     - hold ECO
     - +57.1 / +2.8 (after the ECO)
     - 43.4 / 325.5
     - 37.9 / 328.3
   * - ir-merge-2
     - 9a6d4d2 and ir
     - the ``ir`` branch's grid
     - +69.0 / +1.8
     - 48.1 / 328.7
     - 45.7 / 333.9
   * - taps
     - 6b32ac3
     - copies of split gates on the nearest tap with room
     - +77.9 / +5.3 (after the ECO)
     - 32.8 / 317.4
     - 33.2 / 325.7
   * - ir-merge-3
     - 6b32ac3 and ir
     - the ``ir`` branch's grid
     - +74.5 / +4.7 (after the ECO)
     - 35.7 / 320.9
     - 36.5 / 328.4
   * - final
     - 6cee2ac
     - slews repaired after the tree
     - +121.3 / +3.8 (after the ECO)
     - 33.2 / 316.0
     - 34.6 / 323.8

Overflow after global route was 0 in every run that reached it. Setup and
hold after route are before the ECO, except where a row says otherwise.
Commit 55ec05c moves code only and leaves the layout as it was.

Not checked
-----------

The whole sign-off command was not run. Only its slack, clocks and
electrical checks ran, on the layouts of runs taps and final. Lane regions were judged at one
density (60%) and one seed. The PLQ files were not moved, since they already
stand at the south-west corners of their regions. The branches that change
the lanes' RTL (``thru``) and the finish and writeback units (``rtlfix``)
were not merged here; the regions find the lanes by the ``g_lane[i]`` prefix
of the flat netlist, and the script stops if it finds a different number of
lanes than PLQ files.
