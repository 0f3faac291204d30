Layout of the lane rules with the new grid, lane regions and tree
=================================================================

This pass put together the RTL with two object buffers a lane (design
review case 18), the bounded indices and registered wide outputs, the
power grid of ``ir_corners.rst`` and the lane regions and clock tree of
``lane_place.rst``. Each of those had been laid out alone on the netlist at
the RTL freeze. The RTL change adds about 2,000 cells a lane and 2,360
registers, so the netlist went from 87,885 to 96,143 cells and the gated
groups from about 1,600 to 1,930. All runs are the full flow on 8 threads
from the working tree of commits 4ba6214 to 4c0aa7b; the figures are the
flow's own, on its global-route estimates or its extraction.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - SS setup WNS after detailed route
     - SS hold / FF hold
     - clk skew and insertion at SS
   * - int-1
     - RTL only, on the flow at 6b17b8c
     - +65.9 ps
     - +24.8 / -20.6 ps (before the ECO)
     - not checked
   * - int-2
     - with the grid, lane regions and tree
     - stopped at the tree
     - 
     - 
   * - int-3
     - trunk legalized again after its size steps
     - +2.5 ps
     - +22.4 / -2.8 ps
     - 126.3 and 413.4 ps, failed
   * - int-4
     - taps take 36 gates
     - not routed
     - 
     - 91.0 and 375.6 ps after global route, failed
   * - int-5
     - leaf nets on M2 to M7
     - -9.0 ps (+22.2 ps at global route)
     - +29.3 / +5.4 ps
     - 36.6 and 330.2 ps
   * - int-6
     - setup repair keeps 30 ps at global route
     - -1.1 ps
     - +31.0 / +8.4 ps
     - 39.0 and 329.9 ps
   * - int-7
     - setup ECO by threshold swaps, aiming 30 ps
     - +22.6 ps
     - +31.0 / +8.4 ps
     - 39.0 and 329.9 ps

int-2 stopped in the tree stage on three trunk inverters that overlapped
tap cells. The trunk balance sizes its inverters after they are fixed in
place, and a wider inverter can then cover its neighbour. The trunk is now
released, legalized with the rest and fixed again.

int-3 failed the clock check by far (126.3 ps of skew, 413.4 ps of
insertion at SS). The gates' own arrivals spread over 106 ps, and the trunk
wire from the root to a gate ran from 312 to 601 um, against 317 to 388 um
on the netlist at the freeze. The copies of split gates hang on the
nearest tap that drives fewer than 28 gates, and with 1,930 gates on 64
taps (30 a tap) the near taps filled up, so the last copies hung on taps
across the die. The limit is now 36 gates, a fifth above the mean.

After that, in int-4, the gates arrived within 36.6 ps, but registers of
the request table's parent counters still arrived up to 375.6 ps. They sit
around (85, 155) um, under the most crowded part of the die (about 5% of the
die above the router's capacity, against 2.1% at the freeze), and their
leaf wires, held to M2 to M5, detoured there. Their leaf buffers stood only
21 to 32 um away. With M6 and M7 open to the leaf nets the latest register
came at 332.1 ps at global route and 330.2 ps after routing.

int-5 then missed setup by 9.0 ps on four paths from a data macro into the
fill stage (``u_fill.stage_data``), which had read +22.2 ps on the global
route's estimates. The data macros stand at the north edge and the fill
along the south edge, and the capture registers carry five hold buffers
for their port inputs. The global route's repair now aims 30 ps over the
limit, which gave -1.1 ps after routing, and a new ECO stage
(``7_3_setup_eco.tcl``) swaps cells on the failing paths to SLVT in place,
which keeps every place and route. It swapped 12 cells and gave +22.6 ps
with hold unchanged.

The run int-7 passed every check of ``make layout-checks``: the three rules
(132 trunk nets to 1,887 gates, 54,401 padded cells, 491,866 shapes off the
reserved tracks), utilization 64.22% of the L, SLVT 9.5% of 113,615 cells,
and the clock check in every mode and corner (at TT 36.2 and 270.4 ps, at
FF 36.7 and 241.9 ps). Sign-off was not run on these builds; the whole run
of this layout is ``pass_second.rst``.

The late path into the fill stage and the crowded counters of the request
table are the two places where this layout has the least room. Neither was
changed at its cause, which is in the RTL and the floorplan.
