First detailed route
====================

A trial of the whole chain, floorplan to detailed route, with the stages of
commit 2cc208d on the netlist of the RTL at 2dc11af (8 threads, about 5
minutes in all, 67 s of it in detailed routing). It was run to learn what
routing meets, although the clock tree still misses skew and insertion after
global route (``cts_trunk.rst``).

Global route ended with 60 tracks of overflow on 60 gcell edges. Detailed
routing stopped after 8 rounds with 840 violations. Timing after extraction
was met at both corners::

    slow  setup WNS     64.9 ps  TNS        0.0 ps   hold WNS      8.1 ps  TNS        0.0 ps
    fast  setup WNS    289.9 ps  TNS        0.0 ps   hold WNS      1.9 ps  TNS        0.0 ps

No antenna violation was found.

.. list-table::
   :header-rows: 1

   * - violation type
     - count
   * - end-of-line spacing
     - 291
   * - metal spacing
     - 230
   * - short
     - 216
   * - end-of-line keep-out
     - 55
   * - corner spacing
     - 45
   * - cut spacing
     - 3

Almost all lie on M4 (412) and M5 (405), in two places:

- 392 are the cipher pins on the notch's south edge (``cph_nonce``,
  ``cph_pad`` and their controls) against an obstruction: the routing
  blockage that fills the notch on every layer touches the pins, so their
  access wires run into it. The die is already an L, so the notch needs no
  routing blockage of its own, or one held back from the pin edge.
- About 445 sit around the third PLQ register file (x 150 to 175 um, y 0 to
  50 um), 298 of them between signal wires and VDD or VSS straps: the power
  straps and their vias crowd the macro's M4 pin edge. The grid needs a
  keep-out along each macro's pin edge, or the macro a wider halo on that
  side.

These two causes go into the next layout run, with the clock tree's late
groups; the DRC column of the run table counts the router's markers.
