The ``ch_in_ready`` bound with a write's update
===============================================

Release 1.5's interface bounded a ``ch_in_ready`` stall with a beat
waiting at 16 cycles only while no write's update passed its rows through
the fill, and gave no upper figure for a stall during an update. The ports
cannot show when an update passes rows, so a stall could not be checked
against either sentence. This record derives one bound for every stall,
from the RTL of 7c76173 (``rtl/ite_fill.sv``, ``rtl/ite_plq.sv``,
``rtl/ite_dispatch.sv``, ``rtl/ite_node_cache.sv``, ``rtl/ite_finish.sv``),
and gives the stalls that the bench's tests show. Nothing in the RTL, the
bench or the layout changed.

The bound now in ``doc/interface.rst`` (Channel beats): with a beat
waiting, ``ch_in_ready`` is low for at most 16 + 56 x W consecutive
cycles, for ``LANES`` 3 to 5, where W counts every write outstanding at
some time during the stall (not the most in one cycle: writes taken during
a stall whose paths hit at every level are updated without a beat on
``ch_in``, so more than 16 can inject rows in one stall); W is at most 31,
so at most 1,752 cycles.

Derivation
----------

It is reasoning over the RTL, not a proof. A stall is a run of cycles with
``ch_in_valid`` 1 and ``ch_in_ready`` 0 after the walk. Cycle numbers below
count edges; "lane free at c" means that the registered ``lane_free`` of
``ite_plq`` is 1 in cycle c.

1. **No beat enters during a stall.** ``ch_in_ready`` is 1 while
   ``expect_second`` is 1, so every object in a lane has both beats once a
   stall begins, and the only objects allocated during a stall are rows
   that the fill injects for a write's update.

2. **Some lane has a free slot.** Node slots are reserved by count before a
   fetch (16 x ``LANES`` - 16, the update's four rows included), and lines
   have one slot for each ID. The waiting beat's object holds its
   reservation but no slot, so the slots in use number at most 16 x
   ``LANES`` - 1. A reservation returns when a node's read ends; the
   start grant is one-hot across lanes and a read lasts eight cycles, so
   two lanes never return one in the same cycle. Initialize objects take
   no lane slot, and an ID's line, a refused request's included, is never
   in a lane twice.

3. **A lane with a free slot that takes no new object is free within ten
   cycles of any cycle s.** With both buffers in use at s:

   - a direct read in progress frees its buffer by s + 8, and a port
     already writing frees its buffer by s + 7; the port waits only for a
     second beat, which is in (item 1) or, for an injected row, comes at
     most two cycles after the first;
   - an idle port with a buffer that is not held begins it at s and frees
     it at s + 7;
   - if both buffers are held (parent counter valid, ``read_free``, no
     refusal in the cycle before), the registered start pick makes a
     candidate at s + 1. A start from a buffer reads it from s + 2 to
     s + 9. A start of another slot clears ``read_free``, and a refusal
     sets ``refused``, so in both cases the hold drops at s + 2 and the
     port frees the buffer at s + 9.

   A held buffer is always startable once its second beat is in: no
   buffer can be started from the file without being begun by the port or
   read directly, since a start that is not direct either falls on the
   port's ``write_start`` of that buffer or finds the slot already filled.
   The only held buffer that waits for its second beat is an injected row,
   whose second half lands at most two cycles after the first; from s =
   a + 1 with the other buffer held, the port begins at a + 3 and the lane
   is free at a + 11 = s + 10. The freed buffer shows in ``lane_free`` a
   cycle later, so the lane is free by s + 10, whatever the cipher pipeline
   does with its credits.
   This is the "one of its buffers frees within nine cycles" of the
   specification (Slots).

4. **A stall without rows lasts at most 10 cycles.** By items 2 and 3 a
   lane is free by T0 + 10, where T0 is the stall's first cycle, and with
   the fill idle ``ch_in_ready`` is then 1. The interface keeps its figure
   of 16, which this meets. A row granted just before T0 and allocated
   during the stall counts among the rows of item 6; left out, it could
   make a stall of 12 cycles with no row started in it.

5. **Each injected row adds at most 14 cycles.** The fill leaves idle for
   a row on ``inject_request`` alone, waits in HALF0 for a free lane and a
   half-0 grant, then passes HALF1 and TAIL, and spends one idle cycle
   between rows (``ready`` = any lane free). The data-port grant of a row
   waits at most one cycle in HALF0 and one in HALF1: only a MAC read's
   lock or a MAC write can stand in front of it, and a MAC read is never
   granted over an injection that asks for the same half. The only fill
   writes during a stall are the injected rows' own halves, which never
   fall in the half and cycle that an injection asks for. A row granted at g is allocated
   in its lane at a = g + 2. From a + 1, no lane takes another object until
   the next row is granted, so by item 3 a lane is free by a + 11. If the
   fill is then idle (between two rows, or in the six or more idle cycles
   between one update's last row and the next update's first), the stall
   ends. Otherwise the next row takes that lane: it is granted by a + 12
   and allocated by a + 14.

6. **Rows and writes.** With R rows injected during the stall, the first
   allocated by T0 + 13 (or by T0 + 3 for a row already granted at T0),
   the stall ends by the last allocation + 11, so it lasts at most
   10 + 14 x R cycles. Each update injects four rows, and a write is
   outstanding until its second response, which waits for all four rows to
   be rehashed, so R is at most 4 x W, and 10 + 56 x W is at most
   16 + 56 x W. The interface keeps 16 as the base, its figure for stalls
   without writes, which leaves six cycles of slack.

7. **W is at most 31.** A request taken during a stall cannot complete
   before the stall ends, since its second response waits for its line on
   ``ch_in``. The request that owns the waiting beat cannot complete either.
   So at most 15 IDs can pass to new writes during a stall, besides the
   at most 16 requests outstanding when it begins.

Why no smaller figure for updates. Within one update, the write port of
the lane that takes the rows frees a buffer every eight cycles, which puts
a stall across one whole update near 50 cycles. Whether two updates can
follow each other inside one stall depends on whether a lane frees a
buffer within the idle cycles between them. Reasoning finds cases in which
it does not: a start from a buffer held at the word-7 cycle of a read
delays the port by one cycle, making nine cycles instead of eight. So the
bound counts every write outstanding during the stall.

A second reading of the RTL against items 1 to 7, made apart from the
derivation, found no counterexample. It led to the notes on reservations
in item 2, on startable buffers in item 3 and on rows granted before T0 in
item 4, and to counting W over the whole stall.

Stalls in the bench's tests
---------------------------

The bench's own monitor counts every stall against 16 cycles in every test
(``FIGURE ch_in_stall_cycles``). For this record a measurement-only module,
made for this run and not kept in the tree, was bound into ``ite`` in the
bench's file list. For each stall it counted the rows started (fill state
from idle to HALF0, plus one if a row was under way at the stall's first
cycle) and the write entries of the request table. It flagged any stall
above 10 + 14 x R cycles or above 16 + 56 x W cycles. With both limits set
to 1 cycle, it flagged 301 of 409 stalls in ``test=random`` at three lanes,
so its flags were seen to work.

Runs (the simulator, the bench's command line with ``ITE_TB_LANES`` and
``+ch_in_stall_bound=100000``, RTL of 7c76173): the twelve tests of
``design.json``, ``idle_rules``, ``reset_commit``, ``reset_read`` and
``late_pads`` at seed 1, and ``random``, ``mixed_lines`` and ``workload``
at seeds 2 to 12, each at 3, 4 and 5 lanes (147 runs).

.. list-table::
   :header-rows: 1

   * - lanes
     - runs
     - stalls
     - longest
     - longest with no row
     - longest with no write outstanding
     - most rows in one stall
     - flagged
   * - 3
     - 49
     - 19,807
     - 7 (2 rows)
     - 4
     - 4
     - 2
     - 0
   * - 4
     - 49
     - 6,137
     - 5 (1 row)
     - none
     - none
     - 1
     - 0
   * - 5
     - 49
     - 6,082
     - 5 (1 row)
     - none
     - none
     - 1
     - 0

The 25 runs of ``workload``, ``mixed_lines`` and ``early_lines`` at three
lanes end in ``BENCH FAIL`` on their throughput windows, which are built
for four lanes (``tb/README.rst``, Lane counts). None of them failed on
``ch_in``, and their stalls are counted above. The longest stalls agree with
the bench's own figure (7 cycles at three lanes, 5 at four and five).

What was not run
----------------

No test drives a stall across a whole update, let alone across two: the
runs above put at most two rows inside one stall. The figures of 56 cycles
for each write and 31 writes rest on the derivation alone. The bench's
monitor still fails any stall above 16 cycles, also while writes are
outstanding, which is tighter than the interface. Every test passes it.

``make ci`` passed 22 of 22 on fresh clones of 79201f0 (22 minutes) and of
6524b99 (19 minutes).
