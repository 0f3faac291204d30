First placement at 900 MHz
==========================

The first run of the layout stages took the netlist of the complete RTL
through floorplan, scan swap, macros, pins, grid, the three manufacturability
rules, global and detailed placement. The RTL was the working tree before its
first commit, so this run cannot be repeated exactly; ``place_ci.rst`` has the
same stages at a commit.

Outline
-------

The netlist had 86,986 cells (12,969 um2) and 13 macros (7,454 um2), far
more than the plan's 7,200 um2 of cells, so the L came out at 247.2 by
206.0 um instead of 204 by 170, with the notch corner at (148.3, 113.4). The
core of the L was 39,832 um2, 51.9% full at the floorplan and 57.0% after the
scan swap, taps and repair (100,287 instances).

Timing
------

Without repair after the first legalization, the worst setup slack was -196 ps,
on ``ch_in_side[61]`` into the fill unit's row register::

    ch_in_side[61] (input, 555 ps budget) -> u_fill.stage_row[*]

Synthesis alone already missed that path by 134 ps. Setup repair after the
first legalization closed it, and the worst slack became +81 ps with no
negative endpoint. The worst path was then ``fe_rsp_ready`` into the dispatch's
pick stage, 445 ps of input budget and 22 logic levels, which breaks the
specification's rule that port inputs go straight into a register. The RTL was
changed for that path later (commit 23af690).

Hold before the clock tree was -7 ps; it is repaired after the tree.

Power grid
----------

With 64 bumps (VDD and VSS alternating on a 25 um checkerboard, 16 um pads on
M9, fed at points on the straps under each pad) and 68 mW of estimated power
(the macro estimates and 23 mW of logic spread by cell area), the static drop
was 7.56 mV on VDD (1.08%) and 6.99 mV on VSS (1.00%) of 0.70 V. With 14 um
pads VDD read 1.52%, which is why the pads are 16 um.

Not checked
-----------

The SLVT share after repair, router DRC on the grid's hand-placed vias, and
whether pins on the notch edges raise DRC markers.
