Placement at commit 79df8ce
===========================

``make ci`` from a fresh clone of commit 79df8ce, with an empty HOME, ran
synthesis, the layout through detailed placement, the placed equivalence, the
early sign-off and the floorplan check. The whole run took about 10 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (logic, buffers, ties)
     - 87,290 (87,143, 145, 2)
   * - registers, clock gates, macros
     - 19,140, 333, 13
   * - SLVT share at synthesis
     - 3.1%
   * - outline (W by H), notch corner
     - 248.184 by 206.820 um, (148.932, 113.670)
   * - core of the L, utilization at the floorplan
     - 40,137.1 um2, 51.89%
   * - utilization after detailed placement
     - 56.92% (100,584 instances)
   * - setup WNS and TNS, SS, ideal clocks
     - +97.5 ps, 0
   * - hold WNS before the clock tree
     - -7.0 ps
   * - static drop at 68 mW, 64 bumps
     - VDD 9.81 mV (1.40%), VSS 8.24 mV (1.18%) of 0.70 V
   * - placed netlist against the RTL
     - equivalent (scan_en held at 0)
   * - early sign-off on the placed DEF
     - lock, placement, exceptions, constrained and sdc pass
   * - floorplan and scan check
     - 38 passed on the detailed DEF, 36 on the global one

The drop is counted against the typical supply of 0.70 V, as sign-off's ir
check does. Against the slow corner's 0.63 V the VDD drop is 1.56%, just over
the 1.5% that the specification asks of the grid before routing, so the grid
item stays open.

The mutant check of the same run failed only because the pending list still
held a row for it after the testbench had reached the bars; the row was then
removed.
