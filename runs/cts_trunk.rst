Balanced clock trunk and designed scan enable tree
==================================================

This run took the flow of ``cts_first.rst`` and replaced the clock structure:
gated groups split to at most 32 loads within 28 um, a trunk built by script
that halves each clock's gates down to 64 taps and joins subtrees at points
of equal wire length, the tree builder run on the gated nets only, macro
gates driving their macro clock pins directly, the chains reordered by gated
group, and a 4-level scan_en tree. The netlist came from the working tree
between commits e4fa5c6 and 23af690.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
     - cts-2
   * - SS skew and insertion after global route
     - 151.3 and 483.2 ps
     - 109.6 and 408.6 ps
   * - FF skew and insertion after global route
     - 89.7 and 278.6 ps
     - 91.6 and 289.2 ps
   * - clk trunk, root to every tap
     - 2 to 8 buffers, 66 to 428 um
     - 8 cells, 176.3 um
   * - gate arrival spread at SS
     - 96 ps
     - 43 ps
   * - macros against the register mean at SS
     - -12 to +7 ps
     - 2.8 to 24.4 ps early
   * - hold buffers
     - 10,229
     - 4,472
   * - scan_en tree
     - 956 cells, 22 levels
     - 585 cells, 4 levels
   * - SS setup and hold WNS after global route
     - +0.8 and -82.9 ps
     - +59.3 and +22.0 ps
   * - FF setup and hold WNS after global route
     - +236.7 and -83.1 ps
     - +256.6 and +1.2 ps
   * - overflow
     - 0
     - 0

At placement the tree met both limits (SS 53.9 ps of skew and 341.7 ps of
insertion). After global route, 98% of the registers arrive at SS within
305 to 352 ps, and a few dozen, in the lane fill-buffer groups
(``g_lane[0].u_plq`` and ``g_lane[1].u_plq``) and in ``u_fill.stage_data``,
arrive at 375 to 409 ps. Placement scatters those registers over the crowded
west-centre of the die (about x 50 to 100 um, y 60 to 140 um), where their
leaf wires on M2 to M5 detour and add 40 to 70 ps. The cure is compact gated
groups at placement, not more splitting.

Tried and dropped: buffers at the trunk's merge points (60 ps slower), 128
taps (insertion 430 ps), a 14 um span limit (2,674 groups with a median of 4
loads), and the tool's clock tree repair (117.6 to 111.1 ps of skew only).

Detailed routing was not started, since skew and insertion miss after global
route.
