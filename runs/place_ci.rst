Placement in CI
===============

``make ci`` from a fresh clone, with an empty HOME, ran synthesis, the layout
through detailed placement, the placed equivalence, the early sign-off and
the floorplan check, first at commit 79df8ce (about 10 minutes) and again at
2dc11af (11 minutes, all 10 steps passed). Between the two the PLQ's start
pick began to rotate (82a650a) and the testbench gained tests; the netlist
grew by 595 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - 79df8ce
     - 2dc11af
   * - cells after synthesis (logic, buffers, ties)
     - 87,290 (87,143, 145, 2)
     - 87,885 (87,731, 152, 2)
   * - registers, clock gates, macros
     - 19,140, 333, 13
     - 19,204, 333, 13
   * - SLVT share at synthesis
     - 3.1%
     - 3.1%
   * - outline (W by H), notch corner
     - 248.184 by 206.820 um, (148.932, 113.670)
     - the same
   * - core of the L, utilization at the floorplan
     - 40,137.1 um2, 51.89%
     - 40,137.1 um2, 52.00%
   * - utilization after detailed placement
     - 56.92% (100,584 instances)
     - 57.19% (101,215 instances)
   * - setup WNS and TNS, SS, ideal clocks
     - +97.5 ps, 0
     - +155.1 ps, 0
   * - hold WNS before the clock tree
     - -7.0 ps
     - -7.2 ps
   * - static drop at 68 mW, 64 bumps
     - VDD 9.81 mV (1.40%), VSS 8.24 mV (1.18%) of 0.70 V
     - the same
   * - placed netlist against the RTL
     - equivalent (scan_en held at 0)
     - equivalent
   * - early sign-off on the placed DEF
     - lock, placement, exceptions, constrained and sdc pass
     - the same
   * - floorplan and scan check
     - 38 passed on the detailed DEF, 36 on the global one
     - the same

The drop is counted against the typical supply of 0.70 V, as sign-off's ir
check does. Against the slow corner's 0.63 V the VDD drop is 1.56%, just over
the 1.5% that the specification asks of the grid before routing, so the grid
item stays open.

At 79df8ce the mutant check failed only because the pending list still held
a row for it after the testbench had reached the bars; the row was then
removed. At 2dc11af it caught 28 of 30 and 18 of 20.
