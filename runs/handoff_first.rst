First hand-off folder
=====================

``make handoff`` at d8a392d built ``build/ite/handoff`` from a copy of the
baseline build of 6b17b8c, which had been laid out through ``make final``.
No flow script, setting or RTL file changed between 5c10817 (the ``make
signoff`` run of ``pass_first.rst``) and 6b17b8c, so the final layout is the
one that run signed off. ``make layout-checks`` was run here first, with
three threads, to give the rule, clock and SLVT reports. The hand-off run
took 255 s with three threads and ended FAILED: 42 of its 49 checks passed
and all five bad cases were caught.

What failed
-----------

Three things failed, and each is a real gap, not a fault of the check.

* The read-back of both SDCs in OpenROAD leaves endpoints without a clock
  (below), so ``sdc_readback.rpt`` is not written.
* ``ir_slow.rpt``, ``ir_fast.rpt`` and their pictures are missing. The
  per-corner grid check that writes them is on another branch. A trial
  merge of that branch resolves the folder's rule for
  ``ir_slow.png`` to the grid check's own ``ir_%.rpt`` and ``ir_%.png``
  rules, but the merge was not kept and the files were never built here.
* The build holds no ``make signoff`` run (``build/ite/signoff.log``), so
  the manifest names none and fails. The copy was made through ``make
  final`` only.

SDC read-back
-------------

Each mode's SDC is written by the timer from the final database, with both
corners loaded from the views' SPEF and the tree marked as built. The
flow's figures below come from the same session. The port budgets are
resolved against the register nearest the mean clock arrival
(``-reference_pin``), and the slow library is taken off the driving cells.
Each SDC is then read in a fresh OpenROAD session with the hand-off netlist
(``ite.v``) and the corner's SPEF. The same four sessions were also run by
hand in the flow's own timer on the same files, which gave the flow's
figures exactly (20 of 20 within the tolerance).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flow: setup / hold WNS (ps)
     - OpenROAD read-back
     - flow's timer on the hand-off files
     - unconstrained endpoints: flow, OpenROAD, flow's timer
   * - func, SS
     - +91.0 / +10.9
     - +92.0 / +10.9
     - +91.0 / +10.9
     - 48, 4,127, 48
   * - func, FF
     - +252.6 / +2.6
     - +252.6 / +2.5
     - +252.6 / +2.6
     - 48, 4,127, 48
   * - shift, SS
     - +738.2 / +10.9
     - no path timed
     - +738.2 / +10.9
     - 48, 41,032, 48
   * - shift, FF
     - +867.4 / +2.6
     - no path timed
     - +867.4 / +2.6
     - 48, 41,032, 48

TNS is 0 everywhere. The tolerance is 2 ps on WNS and TNS and none on the
count of unconstrained endpoints. In functional mode the slacks agree
within it, but the count does not, and a slack alone would have passed.
Sign-off's own figures for the same layout at 5c10817 were +111.0 ps of
setup slack (SS) and +1.7 ps of hold slack (FF), from its own extraction.

The cause is the clock gates' Liberty, not the SDC. ASAP7's ``ICGx*`` cells
carry the rising CLK to GCLK edge only on an arc without a ``when``
condition. Once a constant makes one of the conditioned arcs true, OpenROAD
(and OpenSTA 3.1.0, tried at SS) disables the unconditioned arc, so every
register behind that gate loses its rising clock. In functional mode this
hits the 184 gates whose enable is the constant 1. In shift mode ``scan_en`` at 1
makes it hit all 1,273. The flow's timer keeps the arc and reads the
hand-off files back to the flow's figures exactly. A chip team that times
this block in OpenROAD or OpenSTA will see these registers unconstrained
until the Liberty or the timer is mended, so the check stays failing.

Abstract
--------

The abstract that the router writes (``8_2_final.lef``) has one obstruction
of 248.184 by 206.82 um on each of its 20 layers, which covers the notch and
every reserved M6 and M7 track. ``scripts/abstract_lef.py`` redraws the
obstructions as the two rectangles of the L on every layer. On M6 and M7 it
then cuts out each reserved-track blockage of the final DEF, widened by the
layer's spacing on both sides (808 tracks on M6, 970 on M7). On M5 it cuts
out each cipher pin and its 0.096 um gap to the notch edge, widened by the
M5 spacing (196 pins). The pins are kept as written. Before writing, the
script read the final DEF's 999,555 routing and pin shapes on M5 to M7 and
found none inside a window it opens, apart from each cipher pin's own net in
front of that pin. The check found nothing of the abstract inside the notch
and no reserved track or cipher pin gap under an obstruction. OpenROAD's LEF reader took the file as one block with
2,596 obstructions and 1,096 pins.

Timing by port group
--------------------

Worst slacks in functional mode, in ps, from ``timing_func_*_paths.rpt``:

.. list-table::
   :header-rows: 1

   * - group
     - setup SS, from ports
     - setup SS, to ports
     - hold FF, from ports
     - hold FF, to ports
   * - ``fe_``
     - +134.8
     - +385.1
     - +15.1
     - +18.0
   * - ``ch_``
     - +117.9
     - +91.8
     - +3.7
     - +15.0
   * - ``cph_``
     - +145.7
     - +390.2
     - +10.3
     - +29.8
   * - ``rp_``
     - +4,956.4
     - +4,968.8
     - +7.8
     - +57.7
   * - ``scan_``
     - +531.9
     - +495.1
     - +2.6
     - +72.4

By clock, setup at SS is +91.0 ps on ``clk`` and +4,956.4 ps on ``reg_clk``,
and hold at FF is +2.6 and +7.8 ps. Skew and insertion come from the layout
checks and are the same in both modes: ``clk`` 79.9 and 341.4 ps at SS, 62.7
and 246.8 ps at FF, and ``reg_clk`` 21.4 and 131.3 ps at SS.

The folder
----------

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - from
   * - ``ite.gds``, ``ite.odb``, ``ite.def``
     - 231,405,284, 368,628,717, 220,159,661
     - the GDS merge and ``8_2_final``
   * - ``ite.lef``
     - 272,359
     - ``scripts/abstract_lef.py``
   * - ``ite.v``, ``ite_physical.v``
     - 19,629,495, 57,420,249
     - ``8_2_final.v`` (no filler or taps), ``8_2_final_pg.v``
   * - ``ite_slow.lib``, ``ite_fast.lib``
     - 2,761,805, 2,835,908
     - ``8_3_views``, one corner a session
   * - ``ite_slow.spef``, ``ite_fast.spef``
     - 156,520,631, 156,520,729
     - ``8_3_views``
   * - ``ite_func.sdc``, ``ite_shift.sdc``
     - 459,323, 459,359
     - ``9_1_mode_timing``
   * - ``timing_MODE.rpt`` and ``timing_MODE_CORNER_paths.rpt``
     - 280 to 281, 94,043 to 95,555
     - ``9_1_mode_timing``
   * - ``readback_MODE_CORNER.rpt``
     - 199 to 276
     - ``9_2_sdc_readback``
   * - ``clock_MODE_CORNER.rpt``
     - 1,413 to 1,430
     - ``8_4_clock_check`` of the layout checks
   * - ``rules.rpt``, ``cell_counts.txt``
     - 1,674, 281
     - the layout checks: the three rules, 59.46% utilization, SLVT 4.7% of
       101,676 cells
   * - ``scan_chains.rpt``, ``scan_chains_ordered.rpt``,
       ``scan_chains_ordered.order``
     - 2,775, 2,822, 998,827
     - ``4_1`` and ``5_2``, 16 chains
   * - ``notch_pins.csv``
     - 14,551
     - ``scripts/notch_pin_table.py``
   * - ``floorplan_check.rpt``
     - 2,088
     - ``scripts/check_floorplan.py`` on the final DEF, the notch pin table
       included (40 passed)
   * - ``manifest.txt``
     - 3,272
     - ``scripts/handoff_manifest.py``

The typical corner has no views in this build, so none are handed off.
