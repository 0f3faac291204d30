ECO 1: reset of the request table's counter flags
=================================================

Release 1.3 (075f2c5) was signed off with one gate-level failure left
open since release 1.1. From an unknown start both of its netlists fail
``test=config`` in the four-state simulator: ``ch_in_ready`` is unknown
from edge 21085 of the RTL's trace, where the RTL holds it at 1. The
request table's counter flags (``e_ctr_valid``, five for each of the 16
entries) are cleared when an entry takes a descriptor, not by reset. The
RTL reads a flag only once its entry has taken a descriptor, but the
netlists' lane-pick multiplexer passes the flags of entries not yet taken
(``doc/design_review.rst``, case 25). ECO 1 fixes this on release 1.3's
frozen, signed-off database, as release 1.4.

The change
----------

``eco/ite_eco1.patch`` adds ``e_ctr_valid <= '0;`` to the synchronous
reset branch that already clears ``e_valid`` and ``release_active`` in
``rtl/ite_dispatch.sv``. make applies it to a copy of ``rtl/`` in
``build/ite_eco1/rtl`` and synthesizes the copy with the release's script
(80,817 cells, ``files.synth`` of the ECO's sign-off). The bench is
unchanged.

``eco/ite_eco1_route.tcl`` reads release 1.3's final database and finds
the registers by name: the 80 registers of ``u_dispatch.e_ctr_valid``,
the same count as in the patched synthesis. The synchronized reset is the
tree of buffers and inverters behind ``u_rst_sync.stage2``, whose QN is
the inverse of the reset that clears ``e_valid``. 38 of its nets carry
that polarity. Each register gets an ``AND2x2`` between its data net and
its D pin, whose other input is the nearest of those nets, at most 8 new
loads a net (11 nets were used). The gate goes on the nearest sites that
fillers alone cover, no closer than the padding of a neighbour with five
or more signal pins, within four rows of the register. The gates stand
0.27 to 0.84 um from their D pins (median 0.32 um). The fillers on those
sites are removed, the 171 nets whose pins changed (80 data nets, 80 new
ones and 11 reset nets) lose their wires and are routed again, by the
incremental global route and the detailed route. No antenna violation was
left, so no repair round ran. ``eco/ite_eco1_final.tcl`` fills the sites
left over under the prefix ``FILLER_ECO1_`` and writes the database, DEF,
netlists, SDC and abstract under the flow's final names, so that the
views, checks and hand-off rules serve them.

No other unset register showed up once the flags were reset: every test
from an unknown start matches the RTL on both netlists (below), so the
patch stays one line.

Nothing was repaired for timing, since the change did not need it: the
new gates' data paths keep +140.1 ps of setup and +36.9 ps of hold in the
stage's own extraction. Sign-off's worst setup path is release 1.3's, from
``ch_in_side[59]`` to ``u_fill.rotate_mask[3]``, which the ECO did not
edit; its slack moved from +32.3 to +31.6 ps with the extraction around
the rerouted nets.

Before and after
----------------

Release 1.3 is the ``make signoff`` run of 075f2c5. ECO 1 is the working
build of 7d0bd0e (the layout in ``build/ite_eco1``, DEF sha256
``f58d9bfe9cdc...``), with sign-off's whole run (``make eco-signoff-run
SIGNOFF_FLAGS=--record``), ``make eco-ir-corners``, ``make eco-checks``
and ``make eco-same-start``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - ECO 1
   * - same-start comparison from an unknown start
     - ``test=config`` fails on both netlists, ``ch_in_ready`` unknown from edge 21085
     - 12 of 12 tests the same as the RTL on the patched synthesis and on the final netlist
   * - same-start comparison from random values (seed 1)
     - 12 of 12 tests the same
     - 12 of 12 tests the same
   * - sign-off verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed (frozen and goals new)
   * - cells added, removed, resized, moved (frozen check)
     -
     - 80, 0, 0, 0
   * - nets routed again (frozen check)
     -
     - 186: the 80 new nets, the 91 of release 1.3 whose pins changed, and 15 neighbours that the router moved
   * - cells after synthesis
     - 79,836
     - 80,817 (the patched RTL synthesized afresh; the layout keeps release 1.3's)
   * - placed standard cells
     - 95,542 (16,353.9 um2)
     - 95,622 (16,360.9 um2)
   * - utilization of the L after routing (floorplan check's 60%)
     - 59.76%
     - 59.78%
   * - setup slack at SS (sign-off)
     - +32.3 ps
     - +31.6 ps
   * - hold slack at SS, TT and FF (sign-off)
     - +24.7, +13.1, +7.5 ps
     - +24.7, +13.1, +7.5 ps
   * - clk skew and insertion at SS, TT, FF (flow's check, func and shift)
     - 42.9 / 326.3, 41.1 / 268.0, 42.9 / 240.8 ps
     - the same
   * - static IR drop, VDD and VSS: SS, TT, FF
     - 0.86/1.30%, 0.70/1.05%, 0.58/0.88%
     - 0.86/1.30%, 0.70/1.05%, 0.58/0.88%, the same
   * - power on the workload at TT
     - 67.7 mW
     - 67.7 mW
   * - router markers, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass (160,080 markers in the 10 rules that stock blocks also break, not judged; 160,048 before)
   * - the three rules (trunk, padding, tracks)
     - pass
     - pass: 132 trunk nets, 49,141 padded cells, 474,446 shapes on M6 and M7
   * - SLVT share
     - 12.1%
     - 12.0%
   * - mutants, coverage
     - 93.3% and 90%; 99.1% and 98.9%
     - the same, the same four survivors
   * - throughput windows (RTL and both netlists)
     - 10.04, 10.44, 10.00, 10.10
     - the same, on the same cycles

Some lines of the reports::

    eco: u_dispatch.e_ctr_valid: 80 registers in the database, 80 in the patched synthesis
    eco: 38 nets carry the inverse of the synchronized reset
    cells added: 80; fillers removed: 277
    nets routed again: 171, of which 80 new, 11 reset nets
    PASS  frozen       6 of 6 items passed
    PASS  goals        9 of 9 items passed
    figures: cells_added=80 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=186
    config         final    x         same      6.0/2700       -
    utilization: PASS  59.78 % of the core of the L (23992.9 of 40137.1 um2)
    SIGNOFF PASS ite_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The failing case
----------------

``make eco-same-start-release`` runs the comparison once on release
1.3's final netlist against its own RTL, from an unknown start, and must
fail. It does, on the same edge as before the ECO::

    differs from the RTL at clk in 11097 of 21069 samples, first at 23447077 ps
    (edge 21085 of the RTL's trace): ch_in.ready x against 1

The mutant that removes the new reset is release 1.3's RTL, which passes
the locked bench. ``tb/README.rst`` lists it with the reason.

The ECO's own targets
---------------------

``signoff/ite_eco1.toml`` holds them as goals, from the change itself. One
gate for each counter flag gives at most 80 cells added. No start cell may
be removed, moved or resized. A gate cuts one data net and makes one new
net, and the reset nets that can take a gate are the 38 of the tree, so
the ECO itself touches at most 198 nets. The ceiling of 200 nets routed
again rounds that up, and this run gave 186.

The frozen check leaves filler cells out of its comparison. An ``except``
for the removed fillers therefore matches no change, and the check fails
an ``except`` that matches nothing (the first run of the check, with
``except = ["FILLER_*"]``, failed so). The table keeps ports, pins, pin
order, outline, clock tree and placement, with no ``except``.

Closing runs
------------

``make signoff`` on a fresh clone of a7aa2cd ran 20 steps in 85 minutes:
the 12 steps of release 1.3 passed (its sign-off run SIGNOFF PASS, 29
checks), ``release-def`` found the final DEF's sha256 ``731c2ff4...``, and
``eco-same-start-release`` failed release 1.3's netlist at edge 21085 as
it must. The other six ECO steps failed, all on one line: ``eco-layout``
copies release 1.3's IR reports and maps at SS and FF, which the working
build held from earlier runs but ``make signoff``'s build of release 1.3
does not make (it makes only the typical corner's, for the bumps). Since
9bbfa0a ``eco-layout`` makes them first. In the same clone, pulled to
9bbfa0a, the eight ECO steps then passed: the ECO's final DEF came out
byte for byte as in the working build (sha256 ``f58d9bfe9cdc...``),
``eco-checks`` and ``eco-same-start`` (60 runs, 0 failed) passed, and the
ECO's sign-off run ended in SIGNOFF PASS with 30 checks, the record 21 of
21 within 2% of the figures above. ``make eco-ir-corners`` passed at SS and FF with the drops above. The release run
(``signoff run signoff/ite_eco1.toml --release``, its own output folder)
on that layout ended in SIGNOFF PASS, 30 checks passed, in 44 minutes::

    PASS  frozen       6 of 6 items passed, 526 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ite_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff HANDOFF_REQUIRE_SIGNOFF=1`` in that clean clone built release 1.4's folder
from the ECO's database and passed its check (60 items, SDC read-back 20 of
20 figures, 17 bad cases caught); the manifest names 9bbfa0a without
``dirty`` and the sign-off run as SIGNOFF PASS on this build's final DEF.
``make ci`` passed 20 of 20 steps on a fresh clone of 08951a5 in 16
minutes.

A single ``make signoff`` of 9bbfa0a in one piece, from a fresh clone, has
not been run.

What failed on the way
----------------------

- The first ECO make called the layout's own rules in a make of the ECO's
  build and kept them off the final database with ``-o``, which GNU make
  does not pass to sub-makes. ``xprop-final`` runs a sub-make, which laid
  the patched netlist out afresh from floorplan to final and wrote over
  the ECO's database while the first sign-off run was reading it. That
  run, the same-start comparison of the time and the own checks were
  stopped and thrown away. ``FLOW_FROZEN=1`` now takes the stages' rules
  out of the ECO's make and every make under it, so a missing result
  stops the make instead. All figures above come from the runs after that
  fix.
- The first draft of the frozen table had the ``except`` above.

Not checked
-----------

- A one-off comparison of the NETS sections of the two final DEFs (a
  short script, not a make target) found the 3,553 nets marked as clock
  nets byte for byte the same, 80 new nets, and 106 changed nets of
  release 1.3: the 91 whose pins the ECO changed and 15 neighbours. This
  is the split of the 186 above; the trunk rule proof and sign-off's frozen
  clock_tree item are the checks that stand.
- The flow's own IR reports of the placed grid in the hand-off folder are
  release 1.3's; the ECO adds 80 gates and changes no grid. Sign-off's IR
  drop of the ECO's layout is in the table.
- The two unset words in the lanes' queues that the review named as risks
  (``doc/design_review.rst``) are not probed in the netlists beyond the
  same-start comparison, which shows no port affected.
