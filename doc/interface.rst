Interface
=========

The engine ``ite`` verifies and updates the counter tree of one DDR5
subchannel. Everything a neighbour sees is given here: ports, transfer
formats, responses, the register map, ordering, and what each reset does.
A testbench can be written from this page alone.

All transfers on ``clk`` use valid and ready. A transfer happens on a rising
edge of ``clk`` where valid and ready are both high. A sender keeps valid and
the payload stable until the transfer, and valid never depends on ready.

Ports
-----

``LANES`` is the number of hash lanes, 3 to 5 (4 in this block). It changes
no port.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - dir
     - bits
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active, synchronized inside
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, low active, synchronized inside
   * - ``fe_req_valid``
     - in
     - 1
     - clk
     - request descriptor valid
   * - ``fe_req_ready``
     - out
     - 1
     - clk
     - engine takes a descriptor
   * - ``fe_req_desc``
     - in
     - 64
     - clk
     - request descriptor
   * - ``fe_rsp_valid``
     - out
     - 1
     - clk
     - response valid
   * - ``fe_rsp_ready``
     - in
     - 1
     - clk
     - front end takes a response
   * - ``fe_rsp_data``
     - out
     - 64
     - clk
     - response word
   * - ``ch_mreq_valid``
     - out
     - 1
     - clk
     - metadata request valid
   * - ``ch_mreq_ready``
     - in
     - 1
     - clk
     - channel takes a metadata request
   * - ``ch_mreq_desc``
     - out
     - 64
     - clk
     - node read or node write descriptor
   * - ``ch_in_valid``
     - in
     - 1
     - clk
     - channel beat valid
   * - ``ch_in_ready``
     - out
     - 1
     - clk
     - engine takes a beat
   * - ``ch_in_data``
     - in
     - 256
     - clk
     - half of a node or of a data line
   * - ``ch_in_side``
     - in
     - 64
     - clk
     - beat sideband
   * - ``ch_wb_valid``
     - out
     - 1
     - clk
     - node writeback beat valid
   * - ``ch_wb_ready``
     - in
     - 1
     - clk
     - channel takes a writeback beat
   * - ``ch_wb_data``
     - out
     - 256
     - clk
     - half of a node being written
   * - ``cph_nonce_valid``
     - out
     - 1
     - clk
     - nonce to the cipher pipeline
   * - ``cph_nonce``
     - out
     - 128
     - clk
     - nonce
   * - ``cph_nonce_credit``
     - in
     - 1
     - clk
     - one nonce credit returned
   * - ``cph_pad_valid``
     - in
     - 1
     - clk
     - pad from the cipher pipeline
   * - ``cph_pad``
     - in
     - 64
     - clk
     - pad, AES-128 output bits 63:0
   * - ``cph_pad_credit``
     - out
     - 1
     - clk
     - one pad credit returned
   * - ``rp_req``
     - in
     - 1
     - reg_clk
     - register request
   * - ``rp_write``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``rp_addr``
     - in
     - 16
     - reg_clk
     - byte address of a 32-bit register
   * - ``rp_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``rp_ack``
     - out
     - 1
     - reg_clk
     - register acknowledge
   * - ``rp_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``rp_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

The cipher handshake is credit based, so ``cph_nonce_valid`` and
``cph_pad_valid`` have no ready.

Addresses and objects
---------------------

The protected region holds 2^19 data lines of 64 bytes. A line is named by
its 19-bit line index ``L``. Its counters sit in four levels of nodes:

.. list-table::
   :header-rows: 1

   * - level
     - nodes
     - index of the node on the path of line L
     - slot of the counter in that node
   * - L0
     - 65,536
     - ``L >> 3``
     - ``L & 7``
   * - L1
     - 8,192
     - ``L >> 6``
     - ``(L >> 3) & 7``
   * - L2
     - 1,024
     - ``L >> 9``
     - ``(L >> 6) & 7``
   * - L3
     - 128
     - ``L >> 12``
     - ``(L >> 9) & 7``
   * - root
     - 128 counters
     - (on chip)
     - ``L >> 12``

The counter of a line is in its L0 node. The parent counter of a node at
level k is the counter of that node in its node at level k+1, and the
parent counter of an L3 node is root counter ``L >> 12``.

The byte address of node ``n`` at level ``k`` is
``NODE_BASE + 64 * (LEVEL_OFFSET[k] + n)``, taken modulo 2^48. Both values
come from registers.

Node format
~~~~~~~~~~~

A node is 64 bytes, eight 64-bit words ``w[0..7]``. Word i holds counter
``c[i]`` in bits 55:0 and MAC bits ``7i+6 .. 7i`` in bits 62:56. Bit 63 is
written as 0 and ignored on reads. Counters count modulo 2^56, the root
counters too.

A node at level k with index n and parent counter p is intact when

``MAC == hash(c[0..7])[55:0] ^ pad(nonce(k, address, p))[55:0]``

where ``hash`` is the GF(2^64) polynomial ``sum(c[i] * H^(8-i))`` for i = 0
to 7, over the counters zero-extended to 64 bits, with the modulus
x^64+x^4+x^3+x+1, and H is the key register. Bit j of a 64-bit word is the
coefficient of x^j.

Data lines
~~~~~~~~~~

A data line is eight 64-bit ciphertext words. Its MAC is
``hash(w[0..7])[55:0] ^ pad(nonce(4, 64 * L, line counter))[55:0]``, with the
words taken whole. The stored MAC of a line travels in the channel
sideband with the line.

Nonce
~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:120
     - object type: 0 to 3 for a node of level L0 to L3, 4 for a data line
   * - 119:64
     - parent counter (for a line, its line counter)
   * - 63:48
     - 0
   * - 47:0
     - byte address: the node's address, or ``64 * L`` for line L

The pad is AES-128 of the nonce under the cipher pipeline's key, bits 63:0
of the ciphertext, with byte 0 of the AES state taken from nonce bits
127:120. Only pad bits 55:0 are used.

Front end
---------

Request descriptor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - operation: 0 read, 1 write, 2 initialize node, 3 reserved
   * - 61:58
     - request ID
   * - 57:19
     - 0
   * - 18:0
     - line index L (read, write); for initialize: bits 17:16 the level and
       bits 15:0 the node index

The node index of an initialize is not checked against the size of its
level.

The front end gives each outstanding request its own ID. A read or write is
outstanding from its descriptor transfer until its second response has been
taken, an initialize until its only response has been taken. A descriptor
with the ID of an outstanding request is a protocol error whose outcome is
not defined.

``fe_req_ready`` is 1 from the end of the tag walk until the next
``rst_n``, so a descriptor is taken on the first rising edge at which it is
valid.

Response word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - kind: 0 counter, 1 line check, 2 write tag, 3 initialize done
   * - 61:60
     - status: 0 pass, 1 integrity failure, 2 refused, 3 reserved
   * - 59:56
     - request ID
   * - 55:0
     - value

Each request gets these responses, in this order for its ID. Responses of
different IDs come in any order.

.. list-table::
   :header-rows: 1

   * - request
     - first response
     - second response
   * - read
     - counter: the line counter, when the path passed
     - line check: pass when the line's MAC matched and the path passed
   * - write
     - counter: the new line counter, when the path passed
     - write tag: the new ciphertext's MAC, to be stored with the line
   * - initialize
     - initialize done
     - none

A read or write whose path fails verification gets status 1 in both
responses and changes no counter. A request taken while it can't be served
gets status 2 in all its responses: a read or write while ``CONTROL.enable``
is 0, and an initialize unless ``STATUS.idle`` is 1. A reserved
operation is answered like a refused read: a counter and a line-check
response, both with status 2. A refused or failed response carries value 0.
Line-check and initialize-done responses carry value 0. Every read, every
write and every reserved operation still consumes its data line from the
channel (a reserved operation's line comes as a read line), so its second
response follows the line. The line of a refused or reserved request still
passes a lane and spends one nonce, with line counter 0.

A node-cache hit on L0, with no other request in the way, gives its counter
response at most 6 cycles after the descriptor transfer (the transfer edge
is cycle 0, and with ``fe_rsp_ready`` high the response is taken by edge
6).

Channel
-------

Metadata request
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1 for a node write, 0 for a node read
   * - 62:59
     - request ID (read), 0 (write)
   * - 58:57
     - level
   * - 56:48
     - 0
   * - 47:0
     - node byte address, 64-byte aligned

The engine asks only for nodes. The memory controller fetches and stores
data lines itself.

Node writes carry their data on ``ch_wb``: two beats for each write
descriptor, in descriptor order, beat 0 (words 0 to 3) first. Beat 0 of a
node write is valid from the cycle after its descriptor transfer, and beat
1 from the cycle after beat 0 is taken. Neither waits on anything but
``ch_wb_ready``.

The channel serves metadata requests in their transfer order: a node read
after a node write of the same address returns the written node. It
returns node reads on ``ch_in`` in their request order.

Channel beats
~~~~~~~~~~~~~

An object is two beats on ``ch_in``, beat 0 (words 0 to 3, word i in data
bits ``64i+63 .. 64i``) and then beat 1 (words 4 to 7). The two beats of an
object are consecutive transfers. Objects of different kinds may interleave
freely between objects.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - kind: 0 node, 1 read line, 2 write line, 3 reserved
   * - 61:58
     - request ID
   * - 57
     - beat number
   * - 56
     - 0
   * - 55:0
     - node: level in bits 1:0; read line, beat 1: the stored MAC; else 0

A read line is the stored ciphertext of a read's line with its stored MAC.
A write line is the new ciphertext of a write's line, to be tagged. The
channel may send a line only after its request's descriptor transfer, and
then at any time, before or after the request's nodes.

The engine keeps room in its lanes for every accepted request's line and
every node it has asked for, and a lane's object buffers empty at a word a
cycle. ``ch_in_ready`` therefore falls only while no lane has both an empty
buffer and a free slot, or while a write's update passes its four rows
through the fill, and it never waits on another port. With a beat waiting,
``ch_in_ready`` is low for at most 16 + 56 x W consecutive cycles, for
every ``LANES`` from 3 to 5, where W counts every write that is
outstanding at some time during the stall: 16 cycles while no write is
outstanding, 72 with one. W is at most 31, so no stall lasts longer than
1,752 cycles.

Cipher pipeline
---------------

The engine starts with 16 nonce credits, spends one for each
``cph_nonce_valid`` cycle, and gains one for each cycle with
``cph_nonce_credit`` high. The cipher pipeline starts with 16 pad credits,
spends one for each ``cph_pad_valid`` cycle and gains one for each cycle
with ``cph_pad_credit`` high. Pads come back in nonce order, at any latency.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The host raises
``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata`` stable; the engine
raises ``rp_ack`` when the access is done, with ``rp_rdata`` valid for a
read; the host drops ``rp_req``; the engine drops ``rp_ack``. The host
raises ``rp_req`` again only after ``rp_ack`` has fallen. Each access
crosses into the core clock and back. ``rp_ack`` rises within 16
``reg_clk`` cycles of ``rp_req`` rising, for every register and while
traffic runs, unless ``rst_n`` comes during the access (see Resets).

Register map
~~~~~~~~~~~~

Reserved bits read 0. An address that is not listed reads 0 and ignores
writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x49544531
   * - 0x0004
     - ``CONTROL``
     - RW
     - bit 0 ``enable``
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - bit 0 ``idle``, bit 1 ``ready``, bit 2 ``tree_lost``, bit 3
       ``refused``, bit 4 ``aborted``
   * - 0x0010
     - ``KEY_LO``
     - RW
     - H bits 31:0 (shadow)
   * - 0x0014
     - ``KEY_HI``
     - RW
     - H bits 63:32; the write commits H
   * - 0x0018
     - ``BASE_LO``
     - RW
     - ``NODE_BASE`` bits 31:6 in bits 31:6 (shadow)
   * - 0x001C
     - ``BASE_HI``
     - RW
     - ``NODE_BASE`` bits 47:32 in bits 15:0; the write commits the base
   * - 0x0020 + 4k
     - ``LEVEL_OFFSET[k]``
     - RW
     - bits 31:0, offset of level k in 64-byte units (k = 0 to 3)
   * - 0x0100
     - ``ROOT_INDEX``
     - RW
     - bits 6:0, root counter selected
   * - 0x0104
     - ``ROOT_LO``
     - RW
     - root counter bits 31:0 (shadow on write; the counter on read)
   * - 0x0108
     - ``ROOT_HI``
     - RW
     - root counter bits 55:32 in bits 23:0; the write commits the counter

``STATUS`` bits:

- ``idle`` is 1 when ``enable`` is 0, every read, write and reserved
  operation has formed both its responses (at most two of them may still
  wait for ``fe_rsp_ready``), every dirty node has been written back and
  left on ``ch_wb``, and every tag is invalid. Initialize requests in
  flight leave it at 1.
- ``ready`` is 1 once the tag walk after ``rst_n`` has ended. Until the
  walk has ended, ``ready`` and ``idle`` read 0 and commits are refused.
  With ``enable`` at 0, ``idle`` rises together with ``ready``.
- ``tree_lost`` is set by ``rst_n`` and cleared by a write of 1 to
  ``enable``. While set, the root counters need not match memory.
- ``refused`` is set when a commit of the key, the base, an offset or a
  root counter is refused. Writing 1 clears it.
- ``aborted`` is set when the core drops a register access because
  ``rst_n`` came while it was in flight. Writing 1 clears it.

Configuration writes (the commits of ``KEY_HI``, ``BASE_HI``,
``LEVEL_OFFSET[k]`` and ``ROOT_HI``) take effect only while ``idle`` is 1.
At any other time they change nothing and set ``refused``. The low halves
are shadows and may be written at any time. The engine forms ``K = H^2``
from a committed key.

Commits are taken while initialize requests are in flight, since these
leave ``idle`` at 1. An initialize takes the base and its level's offset
twice, for its nonce when the nonce is issued and for its node write when
the write's descriptor is formed, each time as then committed. A commit of
``BASE_HI`` or of its level's ``LEVEL_OFFSET`` in between makes the node go
to the new address with a MAC made for the old one. The key and the root
counters do not enter an initialized node.

``KEY_LO`` and ``BASE_LO`` read back their shadows, and ``KEY_HI`` and
``BASE_HI`` the committed values. A ``ROOT_HI`` commit writes the counter that
``ROOT_INDEX`` selects at the time of the commit. Writes to ``STATUS`` bits 0
to 2 are ignored.

Reading ``ROOT_LO`` or ``ROOT_HI`` returns the stored counter selected by
``ROOT_INDEX``. The two halves are read in separate accesses, so a counter
read while traffic runs can be torn, and roots are best read while idle.
Engine accesses to the root macro come first and delay a root access by at
most three ``clk`` cycles.

Bringing up the engine
~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n``, software waits for ``ready``, writes the key, the base, the
offsets and all 128 root counters as 0, initializes every node of the region
with initialize requests, sets ``enable``, and writes every data line
through write requests. Each initialize request writes its node to memory
with zero counters and MACs made from the hash (0) and the pad of a nonce
with parent counter 0, on ``ch_mreq`` and ``ch_wb``, so the region needs no
MAC computed elsewhere.

To change the key, the base, the offsets or the roots later, software
clears ``enable``, waits for ``idle``, writes the new values and sets
``enable`` again.

Ordering
--------

Requests whose paths meet take effect in descriptor order. A path meets
another when the two lines share their L3 node (``L >> 12`` equal), so:

- A read taken after a write on the same L3 node sees the write's
  counters: for the same line, its counter response carries the write's new
  counter.
- A write taken after a read on the same L3 node does not change what
  that read returns.
- Two reads of one line return the same counter, in any response order.
- Requests on different L3 nodes are independent, and their responses may
  overtake each other.

A request held behind another is still taken on ``fe_req``. It waits
inside the engine and keeps its line slot.

No request is ordered after an initialize. The front end sends a request
on a line under an initialized node only after the initialize done
response, which comes once both ``ch_wb`` beats of the node have been
taken.

An integrity failure belongs only to the request whose own path failed.
A request that was waiting on rows that failed looks them up again and
fetches its own path, so it gets a verdict of its own.

The engine writes a node back before any later read of it on ``ch_mreq``,
and holds a lookup of a node that is being written back until both of its
``ch_wb`` beats have left.

Resets
------

Both resets are low active, asynchronous at the pins, and synchronized
inside by two flip-flops of their own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 28 cycles of ``clk`` (31.1 ns)
     - Sets ``CONTROL``, ``KEY_LO``, ``KEY_HI``, ``BASE_LO``, ``BASE_HI``,
       every ``LEVEL_OFFSET``, ``ROOT_INDEX`` and the ``ROOT_LO`` shadow to
       0 and ``STATUS`` to 0x4 (``tree_lost``). The root counters keep their
       contents. Clears the request table, fill buffers, lane state and
       credits, then walks the 64 tag rows (64 cycles after the
       synchronized reset ends) before ``STATUS.ready``. Drops every
       outstanding transfer.
   * - ``reg_rst_n``
     - 3 cycles of ``reg_clk``
     - Clears the register port's side of the handshake and ``rp_ack``.
       The core keeps its registers. The host drops ``rp_req`` with
       ``reg_rst_n``, and a request still high after it is executed as a
       new access.

Two cycles fill the synchronizer and the third applies the reset to every
register that has one, with its clock gate open. The core itself needs four
cycles of ``rst_n``, the fourth being margin for the synchronizer's first
stage, but
``rst_n`` must also outlast the register port's handshake. A request that
is on ``rp_req`` when ``rst_n`` falls reaches the core only after the next
``reg_clk`` edge and the core's request synchronizer, up to 12.3 ns later,
and the core must find it high when it leaves reset, so that it drops the
request as below. With 4 cycles, such a request arrived after the reset and
was executed. Three ``reg_clk`` cycles (28 ``clk`` cycles) cover it with
margin. After ``reg_rst_n`` the port
side starts a new access only once it has seen the core's acknowledge low,
so a stale acknowledge is never taken for a new access.

While a domain is in reset, and until the tag walk has ended after
``rst_n``, no port of that domain takes a transfer. The reset acts through
its synchronizer, so from the third rising edge of ``clk`` after ``rst_n``
falls until the walk has ended, ``fe_req_ready``, ``ch_in_ready``,
``ch_mreq_valid``, ``ch_wb_valid``, ``cph_nonce_valid``, ``cph_pad_credit``
and ``fe_rsp_valid`` are 0, and from the third rising edge of ``reg_clk``
after ``reg_rst_n`` falls until it rises, ``rp_ack`` is 0.

The front end, the channel data path and the cipher pipeline of the
subchannel share ``rst_n``, and each drops its outstanding transfers with
it: requests and responses, node reads and lines, writebacks, nonces, pads
and credits. After ``rst_n`` both credit counts start again at 16.

A core reset alone loses the cached tree, so the root counters no longer
match memory. ``tree_lost`` tells software to reload and initialize the
region before it sets ``enable``.

A register access in flight when ``rst_n`` arrives ends in one of two
ways. If the core's acknowledge reaches the port side before the reset
clears it, the access completes with its own read word, which reset leaves
alone. Otherwise the access is dropped. After ``rst_n`` the core
acknowledges the request that it finds still high without executing it
again, with read data 0, and sets ``aborted``. A dropped access may or may
not have taken effect before the reset. The core executes a request only
after it has seen the request low.

Reset leaves unset the words and the per-entry state behind a flag that it
clears: payloads and descriptors held beside a valid flag, the request
table's fields of each entry (set when the entry takes a descriptor, while
reset clears the entry's valid flag and its five counter flags), stored
MACs and counters read from memory, the hash lanes' operands, products and
results, the buffered objects and their gathers, the entries of the finish
unit's FIFOs, the nonce words, and the contents of the SRAMs and register
files. Each is written before a flag that reset clears says it holds
something, and none of them decides the cycle on which a port's valid,
ready or credit changes. The core's register read word is not reset
either. It is written before every acknowledge that the core sends, so an
access that completes across a reset takes the word written for it.

Two checks of the project support this. From an unknown start every
control output is known after reset (``make xprop``, on the RTL and the
netlists), and from an unknown start and from random values of every
register the synthesized and the final netlist move every port on the
RTL's cycle in every test of the bench (``make gate-same-start-final``).
