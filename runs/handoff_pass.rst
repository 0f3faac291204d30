Hand-off with the read-back in the flow's timer
===============================================

Two ``make handoff`` runs were made with three threads. The first, at
afe8e4a, used the copied baseline build of 6b17b8c, whose layout is the one
that ``make signoff`` judged at 5c10817 (``pass_first.rst``). The second, at
5db7221, came after the merge of the per-corner grid check (dba785a). That
merge brings the new power grid of ``ir_corners.rst``, which changes
``flow/settings.tcl`` and so re-stamps every layout stage. The block was
therefore laid out again in a copy of the build (``make BUILD=build/grid
FLOW_THREADS=3 final place layout-checks``, 7 min 43 s). Its routed DEF has
the same sha256 (``ae8582fb``) as the layout on which ``ir_corners.rst``
ran sign-off's power and IR checks.

Neither run passed. The first failed only on the four IR files, which had
no rule before the merge. The second failed only on the clock check of the
new layout at SS.

SDC read-back
-------------

Each written SDC is now read back in a fresh session of the flow's timer,
with only the hand-off netlist, the corner's Liberty and SPEF, and the SDC.
On both layouts all 20 figures agree with the flow's to 0.0 ps, and the
count of unconstrained endpoints is 48 in every mode and corner. Figures
are in ps, setup WNS / hold WNS, and TNS is 0 except where given.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - baseline: flow
     - baseline: read-back
     - baseline: sign-off at 5c10817
     - new grid: flow
     - new grid: read-back
   * - func, SS
     - +91.0 / +10.9
     - +91.0 / +10.9
     - +111.0 setup
     - +90.0 / +19.8
     - +90.0 / +19.8
   * - func, FF
     - +252.6 / +2.6
     - +252.6 / +2.6
     - +1.7 hold
     - +272.7 / -0.6 (TNS -0.6)
     - +272.7 / -0.6 (TNS -0.6)
   * - shift, SS
     - +738.2 / +10.9
     - +738.2 / +10.9
     - not recorded
     - +714.3 / +19.8
     - +714.3 / +19.8
   * - shift, FF
     - +867.4 / +2.6
     - +867.4 / +2.6
     - not recorded
     - +848.2 / -0.6 (TNS -0.6)
     - +848.2 / -0.6 (TNS -0.6)

Sign-off's figures come from its own extraction and are its worst setup
slack at SS and worst hold slack at FF (``runs/signoff.csv``). No sign-off
timing exists for the new layout.

The read-back in OpenROAD, recorded in ``handoff_first.rst``, is kept here
as an observation. On the baseline files it left 4,127 endpoints
unconstrained in functional mode and 41,032 in shift mode, against 48. ASAP7's
``ICGx*`` cells carry the rising CLK to GCLK edge only on an arc without a
``when``. Once a constant makes one of the conditioned arcs true, OpenROAD
26Q2 and OpenSTA 3.1.0 disable that unconditioned arc, and
``sta::set_cond_default_arcs_enabled 1`` does not bring it back. That hits
the 184 gates whose enable is tied to 1 in functional mode and all 1,273
gates in shift mode, where ``scan_en`` is 1. The integration notes
(``doc/integration.rst``, "Timing the block") tell the chip team how to see
this fault.

What failed
-----------

At afe8e4a, 46 of 51 checks passed. ``ir_slow.rpt``, ``ir_fast.rpt`` and
their pictures were missing, and so were their manifest entries. On the
baseline placement, the merged flow's grid check gives 1.84% of 0.63 V on VDD
at SS against a budget of 1.5% (``ir_corners.rst``). For that reason the
baseline layout can't be handed off with passing IR reports.

At 5db7221, 57 of 59 checks passed. The hand-off check now reads the
verdicts of the clock and rule reports, and the clock check of the new
layout fails at SS in both modes::

    FAIL  clock_func_slow.rpt: clock check passed: clk: skew 96.0 ps over 80 ps;
          clk: insertion delay 377.8 ps over 350 ps, at 8 of 19146 sinks

``make layout-checks`` also fails it at TT (83.0 ps), which the folder does
not carry. FF passes (76.1 ps). ``ir_corners.rst`` gives the cause, which is
that the new grid moves the placement. The new layout also has -0.6 ps of
hold slack at FF in both modes. The hand-off does not gate on slack, so this
shows only in the timing reports.

.. list-table::
   :header-rows: 1

   * - 
     - ``handoff_first.rst`` (d8a392d)
     - afe8e4a, baseline
     - 5db7221, new grid
   * - checks passed
     - 42 of 49
     - 46 of 51
     - 57 of 59
   * - read-back
     - OpenROAD, fails on unconstrained endpoints
     - flow's timer, 20 of 20
     - flow's timer, 20 of 20
   * - TT Liberty and SPEF
     - not built
     - handed off
     - handed off
   * - IR reports
     - missing
     - missing
     - worst rail 0.68% (SS) and 0.45% (FF) of the supply, both pass
   * - manifest's sign-off line
     - fails, no log
     - no make signoff run in this build
     - no make signoff run in this build
   * - bad cases caught
     - 5 of 5
     - 8 of 8
     - 9 of 9
   * - run time
     - 255 s
     - 64 s
     - 94 s, after the layout

``make floorplan-check`` on the new layout passed (37 checks, the bad
floorplan and the swapped cipher pins caught).

Not checked
-----------

No ``make signoff`` run exists in either build, so both manifests say so.
``HANDOFF_REQUIRE_SIGNOFF=1`` has been seen to fail only on its bad cases,
never on a real build. The SDCs are read back at SS and FF, not at TT. A
layout check report older than the final database is refused, and that
guard was seen to fail once by hand, on an older ``slvt.log``. It has no bad
input in ``tests/cases``. The hand-off check reads the clock and rule
verdicts but not the SLVT share in ``cell_counts.txt``. CI (``.ci/run``)
was not run for these commits.
