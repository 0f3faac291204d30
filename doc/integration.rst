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

Outputs and their registers
---------------------------

Each wide data output leaves the block straight from a flip-flop, so that
its whole output budget (445 ps on the front end, 555 ps on the channel,
390 ps to the cipher pipeline) is left to the neighbour's wire and logic.
The flops that synthesis may use have only an inverted output, so a port
bit is the flop's ``QN`` through an inverter, and layout adds a buffer at
every port. ``make output-registers`` reads the synthesized netlist and fails
if a bit of ``fe_rsp_data``, ``ch_mreq_desc``, ``ch_wb_data``,
``cph_nonce`` or ``rp_rdata`` passes any other cell.

The table lists every output of the netlist synthesized from commit
8786552, as ``make output-registers`` printed it.

.. list-table::
   :header-rows: 1
   :widths: 20 8 18 54

   * - output
     - bits
     - from a register
     - register
   * - ``fe_req_ready``
     - 1
     - yes
     - ``u_dispatch.fe_req_ready``
   * - ``fe_rsp_valid``
     - 1
     - yes
     - ``u_dispatch.fe_rsp_valid``
   * - ``fe_rsp_data``
     - 64
     - yes
     - ``u_dispatch.fe_rsp_data``
   * - ``ch_mreq_valid``
     - 1
     - no
     - ``u_writeback.out_valid``, gated by the write buffer's state
   * - ``ch_mreq_desc``
     - 64
     - yes, bits 56:48 tied to 0
     - ``u_writeback.out_entry``, ``u_writeback.out_address``
   * - ``ch_in_ready``
     - 1
     - no
     - logic of ``u_fill``
   * - ``ch_wb_valid``
     - 1
     - no
     - decoded from ``u_writeback.buffer_state``
   * - ``ch_wb_data``
     - 256
     - yes
     - ``u_writeback.g_buffer[0..3].word``
   * - ``cph_nonce_valid``
     - 1
     - yes
     - ``u_finish.cph_nonce_valid``
   * - ``cph_nonce``
     - 128
     - yes
     - ``u_finish.cph_nonce``
   * - ``cph_pad_credit``
     - 1
     - yes
     - ``u_finish.cph_pad_credit``
   * - ``rp_ack``
     - 1
     - yes
     - ``u_regs.u_port.rp_ack``
   * - ``rp_rdata``
     - 32
     - yes
     - ``u_regs.u_port.rp_rdata``
   * - ``scan_out``
     - 16
     - tied to 0
     - the chains' last flops once they are stitched in layout

``ch_wb_data`` is driven by the lower four words of the writeback buffer.
When beat 0 is taken, the upper four words move into them on the same edge
and become beat 1, so the register stage adds no cycle at the port. A
write's beats follow its descriptor transfer on ``ch_mreq``, in descriptor
order, and a back-pressured beat stays stable because nothing loads the
lower words until ``ch_wb_ready`` is high. While ``ch_wb_valid`` is low the
port shows whatever the buffer holds. In ``ch_mreq_desc`` the request ID
field of a node write is cleared as the descriptor register loads, so no
gate sits between that register and the port.

The three outputs marked no are single valid and ready bits. In the same
netlist they leave two or three cells after their registers
(``ch_mreq_valid`` and ``ch_in_ready`` three, ``ch_wb_valid`` two), and
the port constraints time them against the same budgets.
