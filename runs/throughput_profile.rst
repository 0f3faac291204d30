Lane profile of full misses
===========================

``make profile`` runs the workload and mixed-line bench runs with the
monitor ``tb/ite_lane_profile.sv`` bound into the design. A window opens at
the first descriptor taken after 16 requests were in flight together and
closes at the last descriptor taken before the pass drains, so it holds 112
of the pass's 128 reads. Each cycle of a window counts every lane as busy
(reading a word into its hash unit) or idle by the first cause that holds:
nothing waiting, a start ready but not yet picked or lost to another lane,
no nonce credit, a full record FIFO, a ready object still in a buffer or
being written (write port or buffer), or only objects waiting for their
parent counter. A ``ch_in`` cycle is a beat, a stall with its cause, or idle
with the engine ready. The windows are short, so their cycles-a-read figure
("taken", from the first to the last descriptor) moves by about 0.1 with
the edges. The bench's own figure comes from its own window.

At the RTL freeze the profile was taken at commit a6d8886 (RTL as at
82a650a), and after the change at a9e85ea.

Before
------

Idle cycles by cause, summed over the four lanes, and the lane busy range.

.. list-table::
   :header-rows: 1

   * - window (lines)
     - cycles
     - a read taken
     - ``ch_in`` busy
     - lanes busy
     - write port or buffer
     - counter unknown
     - start pick or lost
     - ID life (median, max)
   * - workload 1 (early)
     - 1,160
     - 10.45
     - 99.3%
     - 97.2 to 98.5%
     - 46
     - 6
     - 37
     - 162, 188
   * - workload 2 (early)
     - 1,157
     - 10.42
     - 98.6%
     - 96.5 to 97.8%
     - 56
     - 13
     - 50
     - 165, 247
   * - mixed 3 (mixed)
     - 1,118
     - 10.07
     - 100.0%
     - 99.1 to 99.9%
     - 12
     - 0
     - 9
     - 160, 227

``ch_in`` was idle with the engine ready in 8 and 16 cycles of the workload
windows, because IDs lived past 160 cycles. At 99% of first beats exactly
one lane was free, so each object's lane was set by its place in the
stream. The last node beat of a read came 77 to 83 cycles (median) before
its ID was free, 36 to 41 of them waiting for its L0 node to start.

After
-----

.. list-table::
   :header-rows: 1

   * - window (lines)
     - cycles
     - a read taken
     - ``ch_in`` busy
     - lanes busy
     - write port or buffer
     - counter unknown
     - start pick or lost
     - ID life (median, max)
   * - workload 1 (early)
     - 1,116
     - 10.05
     - 100.0%
     - 99.4 to 99.9%
     - 0
     - 0
     - 14
     - 159, 227
   * - workload 2 (early)
     - 1,118
     - 10.07
     - 100.0%
     - 98.9 to 99.9%
     - 0
     - 7
     - 15
     - 158, 224
   * - mixed 3 (mixed)
     - 1,124
     - 10.13
     - 100.0%
     - 98.7 to 99.6%
     - 0
     - 15
     - 17
     - 159, 249

Two or more lanes were free at 84% of first beats. The last node beat now
comes 46 to 49 cycles (median) before the ID is free, and the queue of
requests waits at the channel instead (descriptor to first beat 102 cycles,
median, against 70 to 76). No window had a cycle without nonce credit or
with a full record FIFO.

What stays open
---------------

The bench still prints ``FIGURE miss_read_cycles 11`` and
``FIGURE mixed_miss_read_cycles 12``: its figure rounds up over 96
responses. The late-line pass of ``test=mixed_lines`` stays at 11.4 to 11.6
a read taken, before and after, because the bench's channel sends a late
line only when no node reply is waiting, so the ID waits for its line with
the channel idle (147 to 164 idle cycles in the window). These windows are
too short to show the steady state, and no longer window was run here.

Synthesis at the slow corner (``make synth``) gave 95,417 cells and 21,564
registers against 87,885 and 19,204 at the freeze. The second buffer and
its read path take about 1,900 cells a lane. The layout estimate misses the
clock by 12 ps against 19 ps before, in both cases on writeback output
paths, which the change does not touch.
A static timing run of both netlists (OpenSTA, ideal clock, no wire load,
ports not constrained, so only a comparison) gave the worst path into the
PLQs 344 ps of slack against 590 ps before (into the register file's write
data, through the new buffer select), into the fill 302 ps against 249 ps,
and into the hash lanes' product registers 424 ps against 430 ps. The lane's
two-cycle loop is unchanged.

Not done here: sign-off's mutant, coverage and gate-level runs, and the
Murphi pipeline model, which still describes one fill buffer a lane and the
lowest-lane start.
