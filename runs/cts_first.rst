First clock tree and global route
=================================

The scan stitch, gate splitting, clock tree and global route stages ran on the
same working-tree netlist as ``place_first.rst``.

Scan
----

18,664 flops went into 16 chains: 0 to 14 with 1,238 or 1,239 clk flops
each, chain 15 with the 87 reg_clk flops. The shift simulation passed all 16
chains at 100 MHz, each at its exact length and polarity, and failed as it
must on a chain cut open and on one a flop short.

Clock tree
----------

Splitting the gated groups by location took the clock gates from 330 (up to
1,890 registers each) to 744 (at most 32). A trunk built to the gates alone
(gates as the sinks of ``-clk_nets``) put the gates at 240 to 325 ps and the
registers at 183 to 287 ps, with up to 860 ps of slew at the macro gates, so
the run used the tree builder's own balancing instead. After repair at both
corners:

.. list-table::
   :header-rows: 1

   * - corner
     - skew (ps)
     - insertion (ps)
     - setup WNS (ps)
     - hold WNS (ps)
   * - SS, after the tree and repair
     - 22.5
     - 339.5
     - +33.7
     - +12.1
   * - FF, after the tree and repair
     - 25.6
     - 202
     - +230.6
     - +9.7
   * - SS, after global route
     - 151.3
     - 483.2
     - +0.8
     - -82.9
   * - FF, after global route
     - 89.7
     - 
     - +236.7
     - -83.1

Hold repair added 10,161 buffers on 9,668 endpoints, most of them probably on
the direct QN-to-SI scan links.

Global route
------------

Overflow ended at 0 on every layer (M2 21%, M3 34%, M4 49%, M5 26%, M6 22%,
M7 11% used). The tightest spot, at (62.7, 148.2) um between the first data
macros, reached 122% of what detailed routing can fill.

What it decided
---------------

After global route the clock check fails: the late registers all sit in one
split group, ``g_lane[0].u_plq.half0``, whose branch routes much longer than
estimated. The plan's balanced M6 and M7 trunk to every gate is not built yet,
the macros are not clocked early, and the hold buffers and the 22-level
scan_en tree that repair built need a designed answer. Detailed routing was
not started.
