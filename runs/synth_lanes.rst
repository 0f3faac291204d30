First synthesis at three, four and five lanes
=============================================

The plan counts cells for 3, 4 and 5 hash lanes at the first synthesis of the
complete RTL and then sets ``LANES``. We ran this at the slow corner with the
functional constraints and the same settings as the main synthesis:

.. code-block:: sh

   make synth-lanes BUILD=build/F1/ite

The target synthesizes the design once for each lane count with the
``LANES`` parameter set, then counts the cells of each netlist with
``scripts/cell_count.py``. Buffers and ties are counted apart, as sign-off
does, and the macros are counted on their own.

Counts
------

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - logic cells
     - buffers
     - ties
     - registers
     - clock gates
     - macros
     - SLVT
   * - 3
     - 76,261
     - 76,070
     - 189
     - 2
     - 17,374
     - 315
     - 12
     - 4.0%
   * - 4
     - 86,611
     - 86,406
     - 203
     - 2
     - 18,663
     - 330
     - 13
     - 3.4%
   * - 5
     - 97,181
     - 96,915
     - 264
     - 2
     - 19,952
     - 345
     - 14
     - 2.4%

Each lane adds about 10,400 cells and 1,289 registers, against the plan's
8,500 cells. The rest of the engine takes about 45,000 cells, against the
plan's 16,000. At four lanes the cells split by unit as below (taken from
the instance names of the four-lane netlist).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - dispatch (``u_dispatch``)
     - 16,717
     - 7,420
   * - each lane (``g_lane[i]``)
     - 10,470 to 10,580
     - 1,285
   * - finish (``u_finish``)
     - 8,603
     - 2,616
   * - node cache (``u_node_cache``)
     - 6,348
     - 1,026
   * - lookup (``u_lookup``)
     - 3,093
     - 517
   * - writeback (``u_writeback``)
     - 2,839
     - 1,012
   * - fill (``u_fill``)
     - 2,150
     - 352
   * - register port and control (``u_regs``)
     - 1,228
     - 577

Choice
------

``LANES`` stays at 4. Only four lanes give the specification's 13 macros,
and the throughput goal needs them too. A read that misses every level
brings five objects of eight words, so it takes 40 lane cycles, which is 10
cycles on four lanes and 13.3 on three, over the goal of 10. Three lanes come
nearer 50,000 cells (76,261 against 86,611) only because they drop a lane.
The excess is outside the lanes. Most of it is the dispatch unit, whose
7,420 registers are 40% of all registers, so the count has to come down in
the RTL of the dispatch and finish units, and no lane count brings it near
50,000.

Timing at synthesis
-------------------

By the synthesis estimate of the layout, three lanes met the 1,111 ps clock
with 8 ps to spare, four lanes with 5 ps, and five lanes missed it by 1 ps.
The worst path of the ideal-clock report of the main synthesis (``make
synth``) runs from the input ``fe_rsp_ready``, after its 445 ps budget,
through 22 cells to ``u_dispatch/e_inflight[12]``, and misses by 134 ps.
The specification wants front-end inputs to go straight into a register, so
this path is a fault of the RTL rather than of synthesis. The next worst by
the estimate runs from ``u_writeback/buffer_state`` through logic to the
output ``ch_wb_data``.

Not checked
-----------

These are counts before placement, buffering, hold repair and scan. Only
the four-lane netlist of ``make synth`` went on to equivalence. The
four-lane netlist of this sweep, with ``LANES`` given as a parameter, has
86,611 cells, and the one built with the RTL's own value has 86,999. The two
runs differ only in how the parameter reaches the design.
