Integration notes
=================

These notes are for the chip team that places the 24 engines. The ports
and protocols are in :doc:`interface`; this page lists what the neighbours
must do and what the block expects from the chip.

Neighbours
----------

Front end
  Gives each outstanding request its own 4-bit ID, and takes both
  responses of every read and write. It may hold ``fe_rsp_ready`` low;
  the engine then holds its responses and, once its table is full, stops
  taking descriptors.

Channel data path
  Serves ``ch_mreq`` in handshake order, so a node read after a node write
  of the same address returns the written data, and returns node reads on
  ``ch_in`` in request order, two consecutive beats an object. It fetches
  and stores data lines itself and sends a read's stored line, or a
  write's new ciphertext, only after the request's descriptor transfer.
  It must accept ``ch_wb`` beats without waiting for ``ch_in`` to move.

Cipher pipeline
  Abuts the notch. It returns pads in nonce order and keeps the credit
  rules of :doc:`interface`. Its pins follow the order in ``flow/pins/``.

Shared reset
  The front end, the channel data path and the cipher pipeline of the
  subchannel share ``rst_n`` with the engine, and each drops its
  outstanding transfers with it: requests and responses, node reads and
  lines, writebacks, nonces, pads and credits. A reply to a transfer made
  before the reset must never reach the engine after it, because IDs and
  slots restart together. The reset generator holds ``rst_n`` low for at
  least 28 ``clk`` cycles (31.1 ns), so that a register access in flight is
  dropped and not executed after the reset.

Cipher pins
  The cipher pins stop 0.096 um short of the notch edges, inside the
  block, because the router holds the area outside the L as an obstruction
  and M5 needs 0.072 um of spacing to it. The cipher pipeline's pin wires
  reach across that gap to the pins in the abstract LEF.

Software
--------

After ``rst_n``, software waits for ``STATUS.ready``, writes the key, the
base, the level offsets and all 128 root counters, initializes every node of
the region with initialize requests (74,880 of them), writes every data line
and sets ``enable``. ``STATUS.tree_lost`` tells it, after any core reset, that
this must be done again, since the cached dirty nodes were lost and the root
counters no longer match memory. To change the key, the base, the offsets or
the roots later, it clears ``enable``, waits for ``STATUS.idle``, writes the new
values and sets ``enable`` again. A commit that comes while the engine is not
idle is refused and sets ``STATUS.refused``.

Clocks and power
----------------

``clk`` enters at mid-height on the west edge and ``reg_clk`` on the north
edge. The two are asynchronous. Signals use M1 to M7, M8 and M9 carry the
block's power, and one M6 and M7 track in four is left empty over the whole
outline for the chip's sideband and neighbour routing. The bump array that
the block's IR analysis assumes is stated in the floorplan script
(``flow/``); the chip's bumps must be at least as dense over the block.

Hand-off views
--------------

The hand-off set is the GDS, the LEF abstract, Liberty views at the slow and
fast corners, the final netlist, the SPEF and the SDC by mode. The block is
placed but not yet routed, so only the netlist and the SDC exist so far;
the README lists what is open. The macros'
Liberty views are typical only, so timing through them carries a 10%
derate and is an estimate.
