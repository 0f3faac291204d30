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

The DRC column counts the router's markers after detailed routing.
