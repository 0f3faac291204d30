Kanazawa-ITE specification
==========================

Kanazawa-ITE is the integrity-tree engine of one DDR5 subchannel in a server
memory encryption controller. It keeps a counter tree over 32 MiB of
protected memory, verifies every node that it fetches against its parent's
counter, and updates the path on every write. The chip carries 24 copies.
The block is closed flat in ASAP7 at 900 MHz as one level, ``ite``, with
13 SRAM macros. The plan estimated about 50,000 placed instances. The
design has 79,825 standard cells after synthesis and 96,717 placed,
about twice that estimate, for the reasons given under Sizes.

The ports, formats, register map, ordering and resets are in
:doc:`interface`, which is written to be verified from. This page explains
how the engine works inside, why it is sized as it is, and where it sits
on the die.

The counter tree
----------------

The tree has arity 8. The root is 128 counters in an on-chip macro. Below it
are four levels of 64-byte nodes, L3 (128 nodes), L2 (1,024), L1 (8,192) and
L0 (65,536), 74,880 nodes in all, and each L0 counter belongs to one 64-byte
data line, so one engine covers 2^19 lines.

A node holds eight 56-bit counters and a 56-bit MAC, spread over the top
bits of its eight words. The MAC is a Carter-Wegman tag: a GF(2^64)
polynomial hash of the eight counters, XORed with a pad. The pad is AES-128
of a nonce made of the node's address, its level and its parent's counter,
and the cipher pipeline in the notch makes it. Because a node's MAC needs
only its parent's counter, all the levels of a miss can be fetched and
verified at once, as long as none of them is trusted until every level
above it has passed.

As an example, take line 0x12345. Its L0 node is 0x2468 with the line's
counter in slot 5, its L1 node 0x48D in slot 0, its L2 node 0x91 in slot 5,
its L3 node 0x12 in slot 1, and the parent of that L3 node is root counter
0x12. A read that misses everywhere fetches the four nodes and the line,
and the five MACs are checked in parallel with pads from root[0x12] and the
counters that the fetched nodes themselves carry.

The cipher is AES-128 as the reference thesis, *Area and Resource Efficient
Architecture for AES on FPGA*, describes it in its chapter on AES (sections
on SubBytes, ShiftRows, MixColumns, AddRoundKey and key expansion). The
engine never computes AES itself; the reference model and the testbench do.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - unit
     - module
     - contents
   * - dispatch
     - ``ite_dispatch``
     - 16-entry request table indexed by request ID, the prefix hazard
       check, tag lookups, victim choice, slot reservation, fetch and
       writeback descriptors
   * - node cache
     - ``ite_node_cache``
     - 4 ways by 64 sets, 256 nodes; four fakeram7_64x28 tag macros (one a
       way) and four fakeram_256x128 data macros that together form a
       512-bit row at address {set, way}
   * - fill
     - ``ite_fill``
     - takes ``ch_in`` beats, writes node beats into the data macros,
       takes parent counters from the beats as they pass, and puts every
       object into an object buffer of the lane it picks
   * - pending-level queues
     - ``ite_plq`` (one a lane)
     - one fakeregfile_128x64 (16 slots of 8 words), two object buffers
       of two beats each, and the slot table that starts ready objects
   * - hash lanes
     - ``ite_hash_lane`` (one a lane)
     - one word a cycle; a 64 by 64 carry-less multiply and a reduction
       with one register between them
   * - finish
     - ``ite_finish``
     - hash and pad pairing, MAC compare, verdicts, counter increments, new
       MACs, cache installs and updates, responses
   * - root
     - ``ite_root``
     - one fakeram7_128x64; the engine has priority over the register port
   * - register port
     - ``ite_regs``
     - the four-phase port on ``reg_clk``, its crossing into ``clk``, the
       key, node base, offsets, control and status

A read flows like this. The descriptor enters an input register, the
dispatch checks it against older requests on the same L3 node, and looks up
L0, then L1, L2 and L3, stopping at the first hit, because a cached node is
trusted. On an L0 hit the counter is read from the data macros and
answered at once. Otherwise the dispatch claims a victim row for every
missing level, reserves a PLQ slot for each of them, and sends the fetches
top-down on ``ch_mreq``. As the nodes come back, the fill unit writes each
one into its pending row and into an object buffer of a lane, and copies the
counter at the child's slot into the request table as the child's parent
counter. A lane starts any object whose words are in its queue and whose
parent counter is known, issues the nonce and streams the eight words into
its hash unit. An object whose lane is free to start when it arrives is
read straight from its buffer and never written into the queue. The finish unit pairs each hash with its pad, compares, and
once every fetched level has passed it makes the pending rows valid
together and sends the counter response. The line has its own slot from
acceptance, goes through a lane in the same way with the line counter as
nonce counter, and its check is the second response.

A write verifies its path the same way. Once the path is trusted, the finish
unit reads the four rows, increments the root counter and the path's
counter in every level, answers with the new line counter, and sends the
four updated nodes through the lanes again with their new parent counters.
Their new MACs go into the rows, which become dirty. The write line's MAC,
made with the new line counter, is the write tag.

An initialize request writes one node with zero counters to memory. The
hash of zero counters is zero, so its MAC is the pad of
nonce(level, address, 0), and no lane is needed.

The hash lane
~~~~~~~~~~~~~

The lane computes ``sum(w[i] * H^(8-i))`` for one object in eight cycles.
Horner's rule with one accumulator would need the multiply and the
reduction in one cycle, which does not fit 1.111 ns at SS. We split the sum
into even and odd words, each with its own accumulator stepped every second
cycle by ``acc = (acc ^ w) * K`` with ``K = H^2``. The last odd step multiplies
by H instead, so

``acc_even = w0 H^8 + w2 H^6 + w4 H^4 + w6 H^2`` and
``acc_odd = w1 H^7 + w3 H^5 + w5 H^3 + w7 H``,

and the hash is their XOR. One multiplier serves both accumulators on
alternate cycles, with a register between the 127-bit carry-less product
and its reduction, so each accumulator's loop spans two cycles and the lane
still takes a word every cycle. The result leaves exactly 10 cycles after
the first word. Squaring in GF(2^64) is linear, so ``ite_regs`` forms K from
a committed H with a fixed XOR network.

The multiplier is built by Karatsuba's method. One step forms a product of
two 64-bit words from three products of 32 bits, ``aL bL``, ``aH bH`` and
``(aH + aL)(bH + bL)``, whose sum with the first two is the middle term.
Over GF(2) these sums are XORs and nothing carries, so no step widens its
operands. Four steps take the product down to 81 products of 4 by 4 bits,
about 1,300 AND terms instead of the schoolbook 4,096, with fewer XORs as
well. The half sums add XOR levels in front of the small products and the
middle terms add them behind, so the logic is deeper: a balanced tree for
product bit 63 needs 11 gate levels against the schoolbook's 7. Each
accumulator and key bit still reaches 64 AND terms, but most of them through
the half sums, so a register bit drives 8 loads instead of 64, and that
fan-out set the schoolbook stage's delay. The lower fan-out pays for the
extra levels: synthesis estimated the stage 8 ps faster at SS, and no lane
path is among the 20 worst of the routed layout. ``make clmul-proof``
proves the lane's product equal to the schoolbook one for every operand and
key.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A lane spends eight cycles on an object, so four lanes finish one MAC every
two cycles. A read that misses every level brings five objects (four nodes
and its line), ten beats on ``ch_in`` and forty lane cycles, so both the
channel and the lanes allow one such read every ten cycles. That is the
specification's figure, and the testbench measures it
(``FIGURE miss_read_cycles``). The queues' write ports are loaded as much,
since every object that is not started straight from a buffer is written
once, a word a cycle. With ``ch_in``, the write ports and the lanes all
fully used, a cycle in which a lane idles or ``ch_in`` waits is lost for
good. Lanes therefore start any ready slot, not only the oldest, and an
object is bound to a lane only when its first beat arrives.

Lane pick
  The fill picks a lane on each object's first beat, among the free lanes.
  A lane is free when, after the pick still in flight (which lands a cycle
  later), it keeps an empty object buffer and a free slot. An object whose
  parent counter counts as valid when it arrives (every node, a rehashed
  row, a write line, and a read line whose L0 node has passed) goes to the
  free lane with the fewest ready objects not yet started. A read line that
  still waits for its counter goes to the free lane with the most. A write
  line counts as ready although its new counter comes only after the
  path's update, so it is placed like a node. Ties go in rotation from the last
  pick, and beat 1 follows beat 0 into the same buffer. For example, with
  all four lanes free and 1, 0, 3 and 0 ready objects, a node goes to lane
  1 or lane 3, whichever comes first in rotation, and an early line goes to
  lane 2.

Object buffers and the write port
  Each lane has two buffers of one object each. The write port copies a
  buffer into the object's slot a word a cycle, the older buffer first, and
  frees it after the eighth word. It leaves a buffer alone while the lane is
  free to start (not reading, or reading its last word), the buffer's
  object has a valid parent counter, and the lane's start request was not
  refused in the previous cycle. Such an object is started straight from
  its buffer: the lane reads its words from the buffer with the same
  latency as from the register file, the slot is never written, and the
  buffer frees once the lane has read the eighth word. After a refused start
  (no nonce credit, a full record FIFO or another lane's start) the buffer
  goes to the write port after all, because nonce credits can stay away for
  hundreds of cycles and held buffers would then stop ``ch_in``.

Start pick
  A slot may start when its parent counter is valid and either its eight
  words are in the register file or its object waits in a buffer whose
  second beat is in or arrives in this cycle. Among those the pick rotates
  from the last started slot and is registered, so a slot that becomes
  ready starts a cycle later at the earliest. A buffered object that the
  write port has already begun is read from the register file behind the
  port: the port then writes a word every cycle, and it wrote word k at
  least one edge before the lane reads it, since the read starts the cycle
  after the start. Every start, from a buffer or from the file, takes the
  same number of cycles to the lane's hash, which the finish unit's
  in-order pairing needs.

The second buffer lets a lane that has run out of ready work take two
objects in a row while another lane works off its queue, so early lines,
which wait for their L0 node, no longer leave one lane idle while the others
queue. In the profile runs of ``runs/throughput_profile.rst`` the early-line
windows had ``ch_in`` busy in every cycle and each lane in 98.9% to 99.9% of
them, against 98.6% to 99.3% and 96.5% to 98.5% at the RTL freeze.

The testbench measures the figure over a steady-state window. It keeps 16
reads in flight, each missing every level with clean victims, at a channel
latency of 40 cycles and with lines sent early. Its front end gives the
reads their IDs in rotation over the free IDs, from the last one given,
which is the order in which the dispatch takes requests that wait for node
slots. The window opens at the first line response, from the 32nd read's
on, that leaves all 16 IDs held, and closes when the last read of the
stream is presented, before the issue stops. A
read counts when its line response, the second and last, arrives and frees
its ID. The figure is the window's cycles divided by the reads that
completed in it, rounded half up to one decimal (10.04 prints as 10.0, 10.05
as 10.1), and is printed as ``FIGURE miss_read_cycles``. The run fails
instead when the window can't be formed, that is, when fewer than 16 IDs are
held by reads (accepted, or waiting on ``fe_req``) at the end of any cycle of
the window, when it holds fewer than 500 reads, or when one of its reads did
not fetch all four nodes. The same window with lines sent late and with
lines mixed gives ``late_miss_read_cycles`` and ``mixed_miss_read_cycles``,
which no limit binds.

With lines early, each read's line is ready within two cycles of its
descriptor transfer, and the channel sends a ready line ahead of any
waiting node reply. With lines late, the channel sends a read's line after
its node replies, at least 60 cycles after the descriptor, and every
waiting node reply goes ahead of any line. With lines mixed, each line is
early or late at random, and when a line and a node reply are both
waiting, either goes first at random.

Node n of level k is cached in set (n mod 64) XOR 21k, in any of the
set's four ways. For example, L3 node 0x12 goes to set 0x12 XOR 63 = 0x2D.
The stream's clean victims and set limits below follow from this.

The tree has only 128 L3 nodes, so the stream comes back to each of them
after about 128 reads, and each must have left the cache by then. The
testbench can't see the cache, so it picks the stream two reads at a time as
they are issued, and brings an L3 node back only after its node reads on
``ch_mreq`` have shown four new rows of that node's set pending together. It
also keeps the reads in flight from asking any set for more than its four
ways, because a read that waits for a row of a full set is held up by the
cache rather than by the channel or the lanes, which this figure is about.

A second stream with lines early keeps only its target sets, those in which
it evicts L3 rows, within four rows. The sets of the reads' L3 and L1 nodes
are not limited, as with ordinary addresses, so that claims wait for rows
and node replies come in bursts that the lanes must absorb. Its window
gives ``contended_miss_read_cycles``, and the run fails above 10.2 cycles a
read. That bound is a regression guard for the lane rules above, not a
limit: the first stream can't tell them from the lane rules at the RTL
freeze, and this one can (``tb/README.rst``, Throughput window).

The lanes' busy share is measured at the ports. Each object that a lane
hashes issues exactly one nonce as it starts and keeps the lane for eight
cycles, so over a window of reads the share is 8 x nonces / (4 x cycles).
The testbench prints it beside each figure.

The hit path has six stages: the input register, the hazard check and set
index, the tag read, the data read, the counter select, and the output
register. An L0 hit without contention is answered within 6 cycles of the
descriptor transfer (``FIGURE hit_latency_cycles``).

Ordering protocol
-----------------

The protocol is the engine's main risk, so it was model-checked in Murphi
before the dispatch and cache RTL was written (see `Protocol models`_).

Request table and hazards
  An entry is indexed by request ID. A request is held while an older
  in-flight write has the same L3 index (``L >> 12``), and a write is also
  held while any older request on that L3 node is in flight. A read is in
  flight for this purpose until its counter response, a write until its
  four rows hold their new counters and MACs. Every path through one L3
  node shares that node, so this prefix compare is exact enough and costs
  sixteen 7-bit compares.

Slots
  Every accepted read or write owns a line slot from acceptance on. There
  are 16 line slots, one for each ID, kept apart from 16 x LANES - 16 node
  slots (48 with four lanes), so a line that arrives for a held request
  always finds room and can never block the node beats behind it. Node slots
  are reserved by count before a request sends its first fetch, and each
  object's lane is picked only when it arrives (see Lane pick), so some lane
  always has a free slot, and one of its buffers frees within nine cycles,
  since neither the write port nor a start from a buffer waits on anything
  but a refused start. With 16 full misses in flight the requests need 64
  node slots, so some wait at dispatch, never at ``ch_in``. A write's update
  reserves four node slots for its rows as well, and while the fill passes
  those rows to the lanes, first beats on ``ch_in`` wait, for at most 56
  cycles for each write (the interface, Channel beats).

Pending rows and validation
  A fetched node is written into a victim row marked pending as it
  arrives. A request's pending rows become valid together, and only once
  every fetched level from the topmost down has passed, because a pad made
  from an unverified parent proves nothing. If any level fails, all the
  request's pending rows become invalid. A request that was waiting on
  them looks them up again and fetches its own path, so a failure belongs
  only to the request whose own path failed.

Victims and writebacks
  The victim for every missing level is chosen at once, from ways that are
  neither pending nor pinned by a request in flight, and the claim is
  atomic: either every level gets its row or nothing is claimed and the
  request retries. A claimed row is retagged at once. A dirty victim is read
  into the writeback buffer, and its write descriptor goes out on
  ``ch_mreq`` ahead of the request's own fetches. Lookups also compare
  against every node whose writeback has been claimed but not finished, and
  wait until both of its beats have left on ``ch_wb``. The channel keeps
  ``ch_mreq`` order, so no later fetch can overtake the writeback.

Writes
  A write looks up every level, not only down to its first hit, because it
  increments the counter in every level. It fetches each level that
  misses, verified against the level above or the root, and pins every row
  it hits or installs until the row holds its new counters and MAC.

Failures and IDs
  A request whose path failed keeps its pending rows until every node it
  fetched has arrived, since a late node would otherwise be written into a
  row that another request has claimed. Only then are the rows invalidated
  and the waiters sent back to lookup. A request's ID is free again only
  once every fetched node has arrived, every pad of its objects is back and
  no row is pending under it, so a reused ID never takes a late node as its
  own. When two levels of one path fall into one set, their victims are
  different ways.

Stop and reconfiguration
  Clearing ``enable`` refuses new reads and writes, drains the table of
  them, writes back every dirty row and invalidates every row before
  ``STATUS.idle`` rises. Key, base, offset and root commits, and initialize
  requests, are taken only while idle, so no node cached under old
  settings survives a change, and no dirty row is written back under a new
  base. Initialize requests in flight leave the engine idle, so a commit
  can come while they run. :doc:`interface` (Register map) gives what an
  initialize then uses.

Tag walk
  After ``rst_n`` the engine writes all 64 rows of the four tag macros
  invalid before ``fe_req_ready`` rises, so the first request never reads
  an unknown tag. The walk leaves every row invalid and clean, as a sweep
  does, so ``STATUS.idle`` rises with ``STATUS.ready``.

Macro accesses per request
--------------------------

Every macro but the PLQ register files is single ported, so each must fit
its accesses into the ten cycles of a read that misses every level. The
table counts accesses per request kind on each macro. The line counter and
each fetched node's parent counter are taken from the fill beats as they
pass, or once from a hit row at lookup, so they cost no extra access, and
the row state (valid, pending, dirty, pins) lives in flip-flops, so
validation writes no macro.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - request kind
     - each tag macro
     - each data macro
     - root macro
   * - read, L0 hit
     - 1 read
     - 1 read
     - none
   * - read, hit at L1, L2 or L3
     - up to 4 reads, up to 3 writes
     - 1 read, up to 3 writes
     - none
   * - read, miss every level, clean victims
     - 4 reads, up to 4 writes
     - 4 writes
     - 1 read
   * - the same with dirty victims
     - 4 reads, up to 4 writes
     - up to 4 reads, 4 writes
     - 1 read
   * - write, path cached
     - up to 4 reads
     - 4 reads, 4 writes
     - 1 read, 1 write
   * - initialize
     - none
     - none
     - none

A write of a tag row touches only the way of the chosen victim, so the four
retag writes of a miss fall on one tag macro in the worst case, and that
macro then sees 8 accesses in 10 cycles. Each data macro holds two words of
every row, so a node fill writes each data macro exactly once, whatever the
counter indices of the address: a read that misses every level takes 4 of
the 10 cycles on each data macro for any address pattern, with clean
victims. Dirty victims add one read each, which is why the 10-cycle figure
is claimed for clean victims only; the testbench reports a figure for dirty
victims too. The PLQ register files have a write and a read port, and each
takes on average 10 words of each in 10 cycles over the four lanes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - core
     - ``clk``
     - 1.111 ns, setup uncertainty 33 ps, hold 8 ps
     - 10 ns
   * - register
     - ``reg_clk``
     - 10 ns, asynchronous to clk, setup uncertainty 300 ps
     - 10 ns

Every register is full scan and sits behind an integrated clock gate whose
test enable is ``scan_en``, so the tree from each clock root to the gates is
a pure trunk. The gate of every register that has a reset is forced open
while its domain is in reset, so the synchronous reset reaches each of them.
The register domain holds only the port registers and its side of the
handshake. Its words cross as held values qualified by two-flop
synchronizers of the request and acknowledge levels. ``rst_n`` and
``reg_rst_n`` each pass through a two-flop reset synchronizer of their own
domain, and their minimum lengths are in :doc:`interface`.

Scan shift runs at 100 MHz on 16 chains, split by clock domain, with
``reg_clk`` on chain 15. No chain ends on a synchronizer's first stage.

Floorplan
---------

Outline
  The outline is an L. Its bounding box is W by H with W = 1.2 H, and the
  cipher notch takes x > 0.6 W and y > 0.55 H. The L therefore covers
  ``1 - 0.4 * 0.45 = 0.82`` of the box. Its area is set so that cells, taps
  and macros fill 52% of it. The macros take 7,454 um2 (four data macros of
  16.72 by 84 um, four PLQ files of 8.36 by 33.6, four tag macros of 14.63
  by 6.0 and the root macro of 16.72 by 21.6). With the plan's estimate of
  7,200 um2 of cells, the L needs (7,200 + 7,454) / 0.52 = 28,180 um2, so
  ``0.82 * 1.2 * H^2 = 28,180``, which gives H = 169 um and W = 203 um, with the
  notch corner at (122, 93). The floorplan script derives the outline in the
  same way from the synthesized netlist's cell area, and the outline is
  fixed at RTL freeze.

Macros
  The data macros sit in one row against the north edge between x = 25 um
  and the notch's west edge, as two mirrored pairs (MY, R0, MY, R0). Their
  pins are all on M4 along one vertical edge, so each pair's pins face one
  shared channel, where the node datapath (row register, counter increment,
  MAC merge and the 512-bit read fan-out) is placed. This keeps the data
  macros and their buses out of the south-west corner, where the channel
  pins land. The tag and root macros stack on the west strip beside the
  dispatch logic and under the register-port pins. The four lanes lie in a
  row along the south half from about x = 45 um to the east edge, each with
  its PLQ file inside its region, and the fill unit runs along the ``ch_in``
  pin band below them. The finish unit sits at the notch's inner corner,
  where lane results, pads and cache updates meet. Only R0, MX, MY and R180
  are used.

Lane regions
  Each lane is placed as one unit, so that its data flows one way: from the
  ``ch_in`` pins into the fill buffer, through the PLQ file and the slot
  table into the hash unit, and out to the finish unit and the cipher pins
  at the notch's inner corner. For global placement the cells of each lane
  (``g_lane[i].*``: PLQ file, fill buffer, slot table and hash unit) get a
  region of their own. The regions form a row of equal columns from x = 45
  um to the core's east edge, lane 0 in the west, each 50.26 um wide with
  its PLQ file at its south-west corner. A region starts at the file's halo
  (y = 15.12 um), so the band below it stays free for the fill unit along
  the ``ch_in`` pins. Its height holds the lane's cells at 60% density,
  counted with their legalization padding, plus the file and its halo. At
  RTL freeze a lane has about 10,600 cells of 1,650 um2 with padding, so
  the height is (1,650 / 0.60 + 10.52 x 35.76) / 50.26 = 62.2 um, and the
  regions reach y = 77.3 um. The placer counts one site of padding on every
  cell, so it reads the regions as 67% full and fills them at that
  density. The regions are removed once global placement is done, which
  lets the repair, clock and hold buffers of every unit use them. The
  dispatch, finish, writeback and lookup units share the band between the
  regions and the notch height, and the west strip.

Pins
  ``fe_*`` on the west edge, ``clk`` at mid-height on the west edge,
  ``ch_in_*`` along the south edge from x = 80 um eastward, ``ch_mreq_*`` and
  ``ch_wb_*`` on the south-west, ``cph_*`` along the notch's south edge from
  the inner corner in the order of ``flow/pins/``, ``rp_*``, ``reg_clk`` and
  ``reg_rst_n`` on the north edge west of the data macros, and ``scan_*`` on
  the east edge below the notch.

Power grid
  M1 and M2 rails, minimum-width straps on M5, M6 and M7 on tracks of index
  1 mod 4, and an M8 and M9 mesh over the whole L, with stacked vias down to
  the rails and to the macros' M4 pins. The mesh straps are 1.6 um wide, and
  each net has one every 6 um, so VDD and VSS alternate every 3 um with
  1.4 um between them. The bumps sit on a 25 um checkerboard with 16 um pads
  on M9, as ``flow/settings.tcl`` states.

  At the macro estimates (6 mW per 256x128, 3 mW per 128x64 and per
  register file, 1.5 mW per 64x28, 45 mW in all) and 23 mW of logic the
  block draws 68 mW, about 1.7 W/mm2 over the 40,137 um2 core of the L. The
  load is densest on the west strip, where the four tag macros draw 17
  W/mm2 each (1.5 mW on 88 um2) and the root macro 8.3 W/mm2, against 4.3
  W/mm2 in a data macro. The strip lies against the die's west edge, so it
  is fed from one side only, and it is where the drop peaks at every corner.

  The static drop limit is 2% of each corner's own supply on each rail:
  12.6 mV at SS (0.63 V), 14.0 mV at TT (0.70 V) and 15.4 mV at FF (0.77 V).
  For the same power the current grows as 1/V, so the drop as a share of the
  supply grows as 1/V^2, and SS is the binding corner. A grid that drops 1%
  of 0.70 V drops (0.70 / 0.63)^2 = 1.23 times as much, 1.23%, of 0.63 V.
  The block's own grid is held to 1.5% at every corner before routing, at
  the estimated power and the corner's supply, which leaves the rest of the
  2% for the difference between estimate and workload and for the chip's
  share above the bumps. The macros and the logic keep their estimates at
  every corner. The 23 mW of logic are 1.4 to 1.8 times what sign-off's
  workload draws outside the macros at the three corners (12.6 mW at TT,
  16.7 mW at FF, the most).

  The mesh carries the current sideways from the bumps, so its sheet
  resistance sets most of the drop. ASAP7 allows M8 and M9 straps up to 2 um
  wide and asks 1 um between long straps. With 0.40 ohm a square (the value
  sign-off takes for both layers), one net's straps of width w
  every p give 0.40 p / w ohm a square: 1.5 ohm for 1.6 um every 6 um,
  against 3.3 ohm for the 1.2 um every 10 um of the first grid. Each pad
  then meets two or three straps of its own net instead of one or two. The
  mesh is the same over the whole L, because a second, denser pattern over
  the macros would need two strap patterns on one layer, which the grid
  builder does not make, and a uniform mesh costs no routing, since signals
  stay on M1 to M7. The grid check's and sign-off's figures at each corner
  are in ``runs/ir_corners.rst``.

Routing rules
  Signals route on M1 to M7, and M8 and M9 carry power. Clock nets from the
  root to the clock gates run on M6 and M7, apart from vias to pins. Every
  cell with five or more signal pins (every scan flop) gets one site of
  placement padding on each side before every legalization. M6 and M7
  tracks with index 3 mod 4 from the core origin stay empty over the whole
  outline, held by routing blockages, and the grid's vias and the clock
  trunk avoid them.

Clock tree
  The ``clk`` pin is at mid-height on the west edge. A balanced trunk on M6
  and M7 reaches every clock gate at the same length and through the same
  number of buffers, because a plain trunk running east would spread the
  port registers by about 124 ps at SS, beyond the window around the mean
  that sign-off allows at ports. Equal wire does not give equal delay, so
  once every gate hangs on its tap, sibling subtrees of the trunk are
  evened out by the sizes of their inverters and taps. The gated groups
  below the gates are small and alike. A group is cut into parts of at
  most 32 registers and 28 um a side, and each gate drives exactly one leaf
  buffer or its registers directly, because a gate that drives several
  leaf buffers is about 17 ps slower. The copies of a gate split this way
  hang on the nearest tap that drives fewer than 36 gates, so that no tap
  carries the copies of all its groups. The netlist puts about 1,930 gates
  on the 64 taps, 30 a tap, so the limit leaves a fifth of headroom. With a
  limit of 28 the near taps filled up and the last copies hung on taps up to
  400 um away (skew 122 ps at SS after global route). Every register
  therefore stands within about 30 um of its leaf buffer. Leaf nets route
  on M2 to M7. The parent counters of the request table sit under the most
  crowded part of the die, where leaf nets held to M2 to M5 detoured, and
  the latest register arrived at 375.6 ps at SS after global route,
  against 332.1 ps with M6 and M7 open to them. Clock gates keep four free sites
  on each side, so that the trunk reaches each gate's CLK pin by a via
  stack of its own rather than by a jog between two abutting gates. The
  macros are clocked a little early, within the skew target, to cut hold
  buffering at their inputs.

  The limits are 80 ps of skew and 350 ps of insertion delay at every
  corner in every mode. We build the tree to lower design targets at SS
  after detailed routing, in both the functional and the shift mode:

  .. list-table::
     :header-rows: 1

     * - figure
       - limit
       - margin
       - design target
     * - skew
       - 80 ps
       - 15 ps
       - 65 ps
     * - insertion delay
       - 350 ps
       - 20 ps
       - 330 ps

  The ECO stage on the routed block may still buffer a register whose
  clock edge is too slow, and such a buffer makes that register's clock
  about 15 ps later. Both margins hold one such buffer, so an ECO never
  takes the block over a limit, and insertion, which the latest register
  alone sets, keeps 5 ps more. Global route foretells the routed figures
  only to within about 10 ps, so the targets are judged after detailed
  routing.

Timing budgets
--------------

At SS the core period is 1,111 ps. Setup uncertainty takes 33 ps and the 5%
derate on cells and nets about another 50 ps of a full-cycle path, so a
register-to-register path has about 1,030 ps of logic and wire. The port
budgets are counted from the mean clock arrival at the registers: an input
with 445 ps outside leaves about 580 ps inside, so the front-end, channel
and cipher inputs go straight into a register. Every wide data output comes
straight from a register, while ``ch_mreq_valid``, ``ch_wb_valid`` and
``ch_in_ready`` pass through two or three gates after theirs, which their
budgets allow (:doc:`integration` lists each output). The register port has 4.5 ns of a 10 ns cycle outside and is timed
on ``reg_clk``.

Sizes
-----

The plan estimated about 8,500 instances a lane and 16,000 for the rest,
50,000 in all. The number of lanes is the sizing parameter, 3 to 5. The
first synthesis gave 76,261, 86,611 and 97,181 cells for three, four and
five lanes (``runs/synth_lanes.rst``), and LANES stays at four, since only
four lanes give 13 macros and a 10-cycle lane budget for a read that misses
every level.

The table gives the synthesized netlist by unit, counted from the instance
names by ``scripts/cell_count.py --units`` with the cells' LEF sizes, for
release 1.2 (commit 8235770) and for the netlist of the multiplier below.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - release 1.2 cells
     - release 1.2 um2
     - now cells
     - now um2
     - registers
   * - four lanes (``g_lane``), each with its object buffers, slot table,
       hash unit and PLQ file
     - 34,000
     - 49,930
     - 6,950.8
     - 34,115
     - 5,311.9
     - 7,564
   * - dispatch (``u_dispatch``)
     - 16,000 for all of the rest
     - 16,443
     - 3,107.5
     - 16,241
     - 3,094.2
     - 7,431
   * - finish (``u_finish``)
     -
     - 8,592
     - 1,565.6
     - 8,479
     - 1,562.3
     - 2,677
   * - node cache (``u_node_cache``)
     -
     - 6,657
     - 881.1
     - 6,504
     - 872.8
     - 1,026
   * - writeback (``u_writeback``)
     -
     - 3,847
     - 656.6
     - 3,892
     - 660.1
     - 1,315
   * - lookup (``u_lookup``)
     -
     - 3,552
     - 490.3
     - 3,555
     - 490.5
     - 556
   * - fill (``u_fill``)
     -
     - 1,873
     - 270.2
     - 1,864
     - 270.8
     - 415
   * - register port and control (``u_regs``), root (``u_root``) and reset
       synchronizers
     -
     - 1,414
     - 255.8
     - 1,409
     - 255.4
     - 580
   * - glue between units, without a unit name
     -
     - 3,835
     - 304.0
     - 3,790
     - 299.9
     - 0
   * - all, with the 13 macros (um2 of standard cells only)
     - 50,000
     - 96,143
     - 14,481.9
     - 79,849
     - 12,817.9
     - 21,564

A lane now takes about 8,530 cells, the plan's figure. The rest of the
engine takes about 45,700 cells against 16,000. The dispatch unit keeps,
for each of its 16 request IDs, five 56-bit parent counters and a 56-bit
MAC (80 counters, 4,480 registers) and reads them through wide
multiplexers, and the finish unit keeps three 16-deep FIFOs. The plan
below keeps both, for the reasons given there, so the size stays a
deviation from the plan.

Layout adds about 16,900 cells to the netlist: the clock tree (gate
copies, leaf buffers and the trunk), hold buffers at the macro and port
inputs, the scan enable tree, port buffers and tie cells. The final
netlist of the layout of commit 1d40718 has 96,717 standard cells of
16,428 um2, without the tap and filler cells (113,622 of 18,146 um2 at
release 1.2).

Area plan on the frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline was derived at the RTL freeze from a netlist of 13,162 um2
(below). The lane rules of the throughput fix then brought the netlist to
14,482 um2, which fills 55.29% of the L at the floorplan, and 64.23% after
routing, over the floorplan check's 52% plus 8 points. Back at 52.0% the
standard cells may take 20,871 - 7,454 - 257 = 13,160 um2 (core of the L,
minus macros and taps), so about 1,320 um2 had to go, and more to keep
the routed figure under 60%, because layout adds about 28% to the
synthesized area (scan flops, the clock tree, hold and repair buffers).

Each candidate was judged by what the function needs and tried at
synthesis (the synthesized area, and synthesis's own layout estimate of the clock) before
any was kept. The savings are against release 1.2's 14,481.9 um2.

.. list-table::
   :header-rows: 1

   * - change
     - unit
     - saving
     - cost
     - decision
   * - carry-less multiplier by Karatsuba's method, four steps to 4 by 4
       products, half sums combinational
     - hash lanes
     - 1,664 um2 (16,294 cells)
     - none in cycles or registers; the multiply stage estimated 8 ps
       faster
     - kept
   * - the same, one step (three 32 by 32 products) with registered half
       sums
     - hash lanes
     - 597 um2
     - 256 more registers
     - superseded
   * - the same, two steps, with all half sums registered, or only the
       first step's
     - hash lanes
     - 1,092 and 1,212 um2
     - 640 and 256 more registers
     - superseded
   * - the same, three steps, first half sums registered
     - hash lanes
     - 1,567 um2
     - 256 more registers
     - superseded
   * - finish FIFOs at 12 entries instead of 16, the record count capped
       at 12
     - finish
     - about 140 um2 (476 registers) and part of their read multiplexers
     - At full rate a start comes every two cycles, and its record stays
       open for L + 5 cycles, where L is the cipher pipeline's latency from
       nonce to pad (the lane's hash is ready 14 cycles after the start,
       never the later one from L = 9). With the bench's L of 12 about 9
       records are open. Sixteen entries hold full rate up to L = 26 and
       twelve only up to L = 18, while the interface allows any latency
       and the bench's stress runs reach 29, so fewer entries would slow
       the engine behind a slower cipher pipeline.
     - not taken
   * - one object buffer and a half (three beats) a lane instead of two
     - lanes
     - about 300 um2 (1,024 registers)
     - A lane could no longer take two objects in a row, which the
       second buffer is for (Object buffers above). The contended window
       is within 0.1 cycle of its bound of 10.2.
     - not taken
   * - parent counters in a shared pool instead of five an ID
     - dispatch
     - at most 16 counters (about 260 um2 of registers)
     - A counter is held from its parent's fill until its object's nonce,
       and the line counter until the response. With nonce credits held
       back for hundreds of cycles every counter can be waiting, and a
       pool must be reserved with the PLQ slots (64) to avoid the
       deadlock of design review case 3.
     - not taken
   * - registers that hold their complement, so that no inverter follows
       them
     - all
     - at most 276 um2 (6,298 registers drive an inverter)
     - Synthesis does it only when registers may change polarity, which breaks the
       equivalence checks. In the RTL it would turn outputs that leave
       straight from registers into inverted ones.
     - not taken
   * - synthesis set to favour area
     - all
     - 50 um2
     - none seen by the estimate
     - not needed
   * - synthesis without kept registers
     - all
     - 124 um2 (189 registers joined)
     - sign-off's ``rtl`` check cannot follow joined registers
     - not taken

The multiplier alone takes the netlist to 12,818 um2, which fills 51.15% of
the L at the floorplan (0.85 points under 52%). After placement the L is
56.6% full, and 59.8% after routing, within the floorplan check's 52% plus
8 points (``runs/area_recovery.rst``).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen as of commit 82a650a. Its synthesized netlist has 87,872
standard cells of 13,162 um2 (87,885 cells with the 13 macros of 7,454 um2).
With about 257 um2 of taps, 52% utilization of the L gives this outline,
which the floorplan script derives and which stays fixed from here on:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box W by H
     - 248.184 by 206.820 um (W/H = 1.2000)
   * - bounding box area
     - 51,329 um2
   * - notch corner
     - (148.932, 113.670) um, so the notch takes 40.0% of the width and
       45.0% of the height
   * - core of the L
     - 40,137 um2, with a margin of 8 rows and 40 sites inside the die
   * - utilization at the floorplan
     - 52.00%

Every number follows from the netlist's cell area by the derivation above,
so the outline is about 22% wider and taller than the plan's 204 by 170 um,
because the netlist is larger than the 50,000 instances planned. After
placement, the clock tree and repair, the L is 59.5% full.

Verification
------------

The reference model in ``model/`` is this specification in executable form:
AES-128, the GF(2^64) hash, nodes, MACs, the tree, and the responses to a
sequence of requests. The self-checking testbench in ``tb/`` is written from
:doc:`interface`, with its own models of the front end, the channel and the
cipher pipeline, and its runs are listed in its README. Sign-off runs it on
the RTL, on the synthesized and the final netlists, for coverage and for
mutants.

Protocol models
~~~~~~~~~~~~~~~

``make model`` runs two Murphi models of the ordering protocol (see
``model/README.rst`` for their sizes, what each leaves out and what they
found): one of the messages between the front end, the engine, the channel
and the cipher, in which a message that a state does not expect is an
error, and one of the pipeline cycle by cycle with all its tables. Both
check ownership, data, order and deadlock freedom at the smallest size at
which requests collide.

The pipeline model has the lanes as `Throughput and latency`_ describes
them: the lane pick by ready work, two object buffers a lane, the write
port that leaves a buffer alone while its object could start until a start
is refused, and starts straight from a buffer or from the register file
behind the port. It also checks that ``ch_in`` takes every beat while the
cipher keeps its nonce credits for good. With two slots a lane the buffers
can never refuse a beat, so a third size has one lane of four slots and
one nonce credit. The model places an object at its first beat, without the
cycle that the design's lane pick spends in flight, and objects are scaled
to two beats of one word. Each pipeline run takes under 30 s on 4 threads,
and every model run under two minutes (``make model`` at 4bcf62a).
