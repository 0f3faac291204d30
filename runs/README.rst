Runs
====

One row for each run that decided something. Times are at the slow corner
(SS) unless a column says otherwise; before the clock tree the clocks are
ideal and the wires estimated. "working tree" means the RTL as it stood
before it was first committed, so those figures come from a netlist that no
commit reproduces exactly.

.. list-table::
   :header-rows: 1
   :widths: 14 12 11 9 9 9 8 6 12 20

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - synth-lanes
     - working tree
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 86,611 cells (4 lanes)
     - ``synth_lanes.rst``
   * - place-1
     - working tree
     - detailed placement
     - -196 then +81
     - 0
     - -7
     - 
     - 
     - 100,287 instances, 57.0%
     - ``place_first.rst``
   * - cts-1
     - working tree
     - global route
     - +0.8
     - 0
     - -83 (SS), -83 (FF)
     - 0
     - 
     - 
     - ``cts_first.rst``
   * - cts-2
     - working tree
     - global route
     - +59.3
     - 0
     - +22.0 (SS), +1.2 (FF)
     - 0
     - 
     - 108,268 instances
     - ``cts_trunk.rst``
   * - route-1
     - 2dc11af
     - detailed route
     - +64.9 (SS)
     - 0
     - +8.1 (SS), +1.9 (FF)
     - 60
     - 840
     - 
     - ``route_first.rst``
   * - ci-79df8ce
     - 79df8ce
     - detailed placement
     - +97
     - 0
     - -7
     - 
     - 
     - 100,584 instances, 56.9%
     - ``place_ci.rst``
   * - ci-2dc11af
     - 2dc11af
     - detailed placement
     - +155
     - 0
     - -7
     - 
     - 
     - 101,215 instances, 57.2%
     - ``place_ci.rst``
   * - route-2
     - de58e02
     - detailed route
     - +99.6
     - 0
     - +7.4 (SS), +3.9 (FF)
     - 
     - 0
     - 
     - ``pass_first.rst``
   * - route-3
     - bcd2eef
     - GDS, whole sign-off
     - +101.2
     - 0
     - +11.6 (SS), +2.8 (FF)
     - 
     - 0
     - 101,561 cells, 59.5%
     - ``pass_first.rst``
   * - route-5
     - 169440f
     - GDS
     - +128.2
     - 0
     - +24.2 (SS), +3.6 (FF)
     - 
     - 0
     - 
     - ``pass_first.rst``
   * - signoff-894e0d5
     - 894e0d5
     - GDS, whole sign-off
     - +91.0
     - 0
     - +10.9 (SS), +2.6 (FF)
     - 0
     - 0
     - 59.5%
     - ``pass_first.rst``
   * - signoff-5c10817
     - 5c10817
     - ECO, GDS, whole sign-off
     - +91.0
     - 0
     - +10.9 (SS), +2.6 (FF)
     - 0
     - 0
     - 101,676 cells, 59.5%
     - ``pass_first.rst``
   * - ir-grid
     - cc4251e
     - ECO, GDS, sign-off power and IR at SS, TT and FF
     - +85.2
     - 0
     - +26.3 (SS), +5.8 (FF)
     - 0
     - 0
     - 102,021 cells, 59.6%
     - ``ir_corners.rst``
   * - handoff-d8a392d
     - d8a392d (layout of 6b17b8c)
     - hand-off folder
     - +91.0 (func)
     - 0
     - +10.9 (SS), +2.6 (FF)
     - 
     - 
     - 101,676 cells, 59.5%
     - ``handoff_first.rst``
   * - handoff-afe8e4a
     - afe8e4a (layout of 6b17b8c)
     - hand-off folder
     - +91.0 (func)
     - 0
     - +10.9 (SS), +2.6 (FF)
     - 
     - 
     - 101,676 cells, 59.5%
     - ``handoff_pass.rst``
   * - handoff-5db7221
     - 5db7221 (grid of b2acbc4)
     - layout, hand-off folder
     - +90.0 (func)
     - 0
     - +19.8 (SS), -0.6 (FF)
     - 
     - 
     - 101,746 cells, 59.5%
     - ``handoff_pass.rst``

   * - profile-a9e85ea
     - a9e85ea
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 95,417 cells
     - ``throughput_profile.rst``
   * - lane-1
     - working tree
     - global placement
     - -60.1 (estimate)
     - -402.2
     - 
     - 
     - 
     - HPWL 1.105 m
     - ``lane_place.rst``
   * - lane-2
     - working tree, as 796c69f
     - detailed route
     - +77.4
     - 0
     - +1.1 (SS), -7.3 (FF)
     - 0
     - 
     - 103,494 cells, 59.8%
     - ``lane_place.rst``
   * - tree-1
     - working tree
     - global route
     - +74.3
     - 0
     - +30.7 (SS), +12.0 (FF)
     - 0
     - 
     - 
     - ``lane_place.rst``
   * - tree-2
     - working tree
     - global route
     - +65.1
     - 0
     - +30.7 (SS), +12.0 (FF)
     - 0
     - 
     - 
     - ``lane_place.rst``
   * - tree-3
     - c88b55b
     - detailed route
     - +83.5
     - 0
     - +17.0 (SS), +1.6 (FF)
     - 0
     - 
     - 103,842 cells, 60.0%
     - ``lane_place.rst``
   * - gate-pad
     - 87b0d22
     - GDS, own checks
     - +97.6
     - 0
     - +23.2 (SS), +1.6 (FF)
     - 0
     - 0
     - 103,948 cells, 60.1%
     - ``lane_place.rst``
   * - ir-merge
     - 87b0d22 and ir
     - GDS, own checks
     - +73.8
     - 0
     - +21.8 (SS), -2.7 (FF)
     - 0
     - 
     - 104,386 cells, 60.1%
     - ``lane_place.rst``
   * - ecoland
     - working tree
     - GDS, own checks
     - +57.1
     - 0
     - +3.5 (SS), -7.5 (FF)
     - 0
     - 0
     - 104,163 cells, 60.1%
     - ``lane_place.rst``
   * - holdmargin
     - working tree
     - GDS, own checks
     - +55.9
     - 0
     - +5.6 (SS), -5.6 (FF)
     - 0
     - 
     - 120,750 cells, 63.4%
     - ``lane_place.rst``
   * - holdeco
     - 9a6d4d2
     - ECO, GDS, own checks
     - +57.1
     - 0
     - +24.1 (SS), +2.8 (FF)
     - 0
     - 0
     - 104,164 cells, 60.1%
     - ``lane_place.rst``
   * - ir-merge-2
     - 9a6d4d2 and ir
     - ECO, GDS, own checks
     - +69.0
     - 0
     - +25.5 (SS), +1.8 (FF)
     - 0
     - 
     - 
     - ``lane_place.rst``
   * - taps
     - 6b32ac3
     - ECO, GDS, own checks
     - +77.9
     - 0
     - +21.8 (SS), +5.3 (FF)
     - 0
     - 0
     - 104,412 cells, 60.1%
     - ``lane_place.rst``
   * - ir-merge-3
     - 6b32ac3 and ir
     - ECO, GDS, own checks
     - +74.5
     - 0
     - +22.7 (SS), +4.7 (FF)
     - 0
     - 0
     - 104,610 cells, 60.2%
     - ``lane_place.rst``
   * - final
     - 6cee2ac
     - ECO, GDS, own checks
     - +121.3
     - 0
     - +24.5 (SS), +3.8 (FF)
     - 0
     - 0
     - 104,461 cells, 60.2%
     - ``lane_place.rst``
   * - int-3
     - 4ba6214 and later, working tree
     - ECO, GDS, own checks
     - +2.5
     - 0
     - +22.4 (SS), -2.8 (FF)
     - 0
     - 0
     - 113,520 cells, 64.2%
     - ``closure_integration.rst``
   * - int-5
     - 9d8b80f, working tree
     - ECO, GDS, own checks
     - -9.0
     - -21.5
     - +29.3 (SS), +5.4 (FF)
     - 0
     - 0
     - 113,520 cells, 64.2%
     - ``closure_integration.rst``
   * - int-7
     - 4c0aa7b
     - setup ECO, GDS, own checks
     - +22.6
     - 0
     - +31.0 (SS), +8.4 (FF)
     - 0
     - 0
     - 113,615 cells, 64.2%
     - ``closure_integration.rst``
   * - pass-second
     - 8811e13
     - make signoff: SIGNOFF FAIL (electrical, gatesim)
     - +41.4
     - 0
     - +30.4 (SS), +7.3 (FF)
     - 0
     - 0
     - 113,615 cells, 18,145 um2
     - ``pass_second.rst``
   * - pass-third
     - 3db6d92
     - make signoff: SIGNOFF OPEN (gatesim, listed)
     - +41.4
     - 0
     - +30.4 (SS), +8.1 (FF)
     - 0
     - 0
     - 113,622 cells, 18,146 um2
     - ``pass_third.rst``
   * - gatesim-same-start
     - 3db6d92 (netlists), eac4878 (checks)
     - gate-level runs traced: the simulator keeps the lane pick's decode at its start value; both netlists equal the RTL in the four-state simulator
     - 
     - 
     - 
     - 
     - 
     - 
     - ``gatesim_same_start.rst``
   * - pass-fourth
     - 4beeaa0
     - make signoff: SIGNOFF OPEN (gatesim, tool: rows); same-start comparison 42 of 42
     - +41.4
     - 0
     - +30.4 (SS), +8.1 (FF)
     - 0
     - 0
     - 113,622 cells, 18,146 um2
     - ``pass_fourth.rst``
   * - bench-drive
     - 20db6bc (bench), 4beeaa0 (layout)
     - the bench's new drive: the same traces, input changes and report lines as release 1.1's bench on the RTL (24 of 24); sign-off's gatesim on release 1.1's layout 24 of 24; mutants 93.3% / 90%
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_drive.rst``
   * - pass-fifth
     - 8235770
     - make signoff: SIGNOFF PASS; release run SIGNOFF PASS
     - +41.4
     - 0
     - +30.4 (SS), +8.1 (FF)
     - 0
     - 0
     - 113,622 cells, 18,146 um2
     - ``pass_fifth.rst``
   * - time-budgets
     - b3f1b8a
     - make signoff: every own step within its time budget, SIGNOFF PASS; same layout as pass-fifth
     - +41.4
     - 0
     - +30.4 (SS), +8.1 (FF)
     - 0
     - 0
     - 113,622 cells, 18,146 um2
     - ``time_budgets.rst``
   * - area-trials
     - 86289ce with one change each
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 14,482 um2 down to 12,818 (multiplier in four Karatsuba steps) among nine trials
     - ``area_recovery.rst``
   * - area-recovery
     - 075f2c5
     - make signoff: SIGNOFF PASS; utilization 51.15% at the floorplan, 59.76% after routing
     - +32.3
     - 0
     - +24.7 (SS), +7.5 (FF)
     - 0
     - 0
     - 95,542 cells, 16,354 um2
     - ``area_recovery.rst``
   * - eco1-reset
     - 7d0bd0e (working build)
     - ECO 1 on release 1.3's final database: SIGNOFF PASS of ``ite_eco1``; 80 cells added, none moved, 186 nets rerouted
     - +31.6
     - 0
     - +24.7 (SS), +7.5 (FF)
     - 0
     - 0
     - 95,622 cells, 16,361 um2
     - ``eco1_reset.rst``
   * - eco1-closing
     - a7aa2cd, ECO steps at 9bbfa0a (fresh clone)
     - make signoff: release 1.3 SIGNOFF PASS; ECO steps failed on a missing IR report, then passed at 9bbfa0a with SIGNOFF PASS of ``ite_eco1`` (30 checks)
     - +31.6
     - 0
     - +24.7 (SS), +7.5 (FF)
     - 0
     - 0
     - 95,622 cells, 16,361 um2
     - ``eco1_reset.rst``
   * - interface-mend
     - 1d40718 (working build)
     - mended RTL laid out afresh; sign-off run: every check passed but design (15 bench runs, at most 12), record renewed; utilization 59.94% after routing
     - +7.8
     - 0
     - +26.1 (SS), +7.8 (FF)
     - 0
     - 0
     - 96,717 cells, 16,428 um2
     - ``interface_mend.rst``
   * - release-1.5
     - 7c76173 (fresh clone)
     - make signoff: 13 of 13 steps, SIGNOFF PASS (29 checks, record 24 of 24); the release run SIGNOFF PASS; the same final DEF as the working build
     - +7.8
     - 0
     - +26.1 (SS), +7.8 (FF)
     - 0
     - 0
     - 96,717 cells, 16,428 um2
     - ``interface_mend.rst``
   * - ch-in-bound
     - 7c76173 (RTL)
     - testbench: 147 runs at 3, 4 and 5 lanes with a measurement of every ``ch_in`` stall; longest 7 cycles (2 rows), none above the derived bound
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ch_in_bound.rst``

The DRC column counts the router's markers after detailed routing.
