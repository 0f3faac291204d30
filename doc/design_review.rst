Design review
=============

The plan was reviewed before design work from the requirements and the
plan alone, apart from its writing: concrete cases were worked through it,
and faults that a case could show were recorded. A second reading of the
plan against the requirements added cases 11 to 16, the reset tests of the
first full pass found case 17, and the lane profile at the RTL freeze
found case 18. The change of case 18 was reviewed in the same way, from the
specification and the change alone, which found cases 19 to 21. The gate-level runs of release 1.0 found
case 22. The area plan of release 1.3 (the lane multiplier by Karatsuba's
method, and the candidates that it rejects) was reviewed from the
requirements, the specification and the change, which found cases 23 and
24 and no fault in the RTL. That review worked the multiplier on chosen
operands, all 4,096 single-bit pairs and 20,000 random pairs, a parent
counter after its entry is freed, the finish FIFOs full with credits and
pads held back, a reset in mid-traffic and a write's path update. Case 25 is the gate-level failure from an unknown start that
release 1.3 left open, fixed by ECO 1 (release 1.4). Its patch was reviewed
from the specification, the interface and the change alone: a reset in
mid-traffic, an entry taken in the first cycle after reset, a counter
write in the last cycle of reset and in the first after it, and every
other register that reset leaves unset, worked through the patched RTL and
probed in simulation. It found no fault in the RTL. It corrected two
documents that still described release 1.3 (the interface's Resets
section and the README), and it named two unset words in the lanes'
queues (a free slot's ready flag, which the event match leaves unknown, and
the candidate's ID while no candidate is valid) as risks that no run shows
reaching a port. Cases 26 to 29 came from simulating release 1.4 at its
ports against the interface, with four and three lanes. Their change was
reviewed from the interface, the specification and the change alone: an
initialize in the cycle that ``enable`` rises or falls, initializes around
a refused read, a stop with dirty rows and writebacks at each phase, op-3
requests, the flushed flag against served writes, the slot counts at three,
four and five lanes, and a reset in each state of a register access. An
internal monitor of the idle conditions ran beside every test at three to
five lanes and beside random traffic with ``enable`` toggled, and failed
on release 1.4. It found no fault in the RTL. The table keeps each fault's
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Testbench runs are named by their plusargs (see
``tb/README.rst``). Every named run exists and passes on the current design,
except where the row says open; the figures are in the README and in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A read misses L3 and L2 and memory returns an old but
       self-consistent pair. L3 fails against the root, but L2 matches
       under the old L3 counter; if it were installed, later hits under it
       would pass a replayed path.
     - high
     - A request's fetched rows become valid together, only once every
       fetched level from the topmost down has passed. On a failure all its
       pending rows stay invalid.
     - ``test=tamper`` (replay at two and at four levels, and the next
       access fetches again; ``failed_write_id_reuse`` and
       ``failed_read_rows_reused`` follow two Murphi counterexamples); both
       Murphi models.
   * - 2
     - With ``ch_wb_ready`` low, a second request misses the victim node
       and fetches it before the writeback leaves, so it reads a stale copy
       and fails on honest memory. Keeping the old tag instead lets a hit
       pin a row that the fill then overwrites.
     - high
     - Retag at victim choice, read a dirty victim into the writeback
       buffer, send its write descriptor ahead of any later fetch, and hold
       lookups of that node until both beats have left. The channel orders
       by ``ch_mreq`` handshake order.
     - ``test=victims`` (set conflicts, dirty victims, ``ch_wb_ready`` low
       for long stretches; ``installed_write`` follows a Murphi
       counterexample); both Murphi models.
   * - 3
     - A line that arrives long before its L0 node holds its lane; 15
       objects queue behind it, the lane's slots fill, ``ch_in_ready``
       falls and L0 can never arrive.
     - high
     - Slots are reserved before any fetch, lines from their own 16 line
       slots, and a lane starts any slot whose object and nonce inputs are
       present.
     - ``test=early_lines`` (lines first, L0 delayed 200 cycles, watchdog);
       Murphi pipeline model.
   * - 4
     - A read that misses every level with dirty victims and all counter
       indices 0 puts 12 accesses on data macro 0 in 10 cycles.
     - medium
     - Parent and line counters come from the fill beats or the pinned hit
       row; row state lives in flip-flops; accesses are tabulated in the
       specification. The 10-cycle figure is claimed for clean victims and
       any address pattern.
     - ``test=worst`` (worst address pattern, its figure); ``test=victims``
       reports a dirty-victim figure; the access table in the
       specification.
   * - 5
     - A request in the first cycle after ``rst_n`` reads unknown tags; a
       core reset during a write loses dirty nodes while the root keeps its
       new value.
     - high
     - Clock gates open during reset; the tag walk writes all 64 rows
       invalid before ``fe_req_ready`` rises; a core reset sets
       ``tree_lost`` and requests are refused until software recovers the
       region and sets ``enable``.
     - ``test=reset`` (each reset alone in mid-traffic at its minimum
       length with an access in the first cycle after it, both together in
       either order, 12 resets from random traffic states, the tag walk and
       ``tree_lost``); the four-state reset check (``make xprop``, and on
       the final netlist in ``make signoff``), with no control output
       unknown after reset from an unknown and from three random starts.
   * - 6
     - Key and root values arrive in 32-bit halves while traffic runs, so
       lanes hash with a torn key and a root read-modify-write can
       interleave with an engine increment.
     - high
     - Shadow halves commit on the high-half write; K = H^2 by a fixed XOR
       network; commits are taken only while idle, refused with a status
       bit otherwise; a root word is written in one macro access.
     - ``test=config``.
   * - 7
     - After ``rst_n`` alone, a reply to a fetch made before the reset
       arrives with a reused ID and is written into a new request's row.
     - high
     - The front end, the channel data path and the cipher pipeline share
       ``rst_n`` and drop their outstanding transfers with it; the
       interface and the integration notes say so.
     - ``test=reset`` (the neighbour models drop outstanding transfers,
       each core reset must find some in flight, and the traffic after it
       is judged against the model).
   * - 8
     - At about 68 mW an M8 and M9 mesh fed at bump points drops about 4%.
     - high
     - Bumps as points across each pad, array stated; M5 straps; an M8 and
       M9 mesh of 1.6 um straps, each net every 6 um, over the whole L; the
       grid shows 1.5% or less of each corner's supply at the estimated
       power before routing.
     - The grid check at SS, TT and FF after placement (``make place``);
       sign-off ``ir`` on the routed design at the bump sources at TT and,
       by ``make ir-corners``, at SS and FF (``runs/ir_corners.rst``).
   * - 9
     - A trunk running east from the west ``clk`` pin spreads the port
       registers by about 124 ps at SS, and unbalanced gated trees take skew
       past 80 ps.
     - high
     - A balanced M6 and M7 trunk to every gate at equal length, small and
       alike gated groups, about 220 ps of insertion.
     - The own clock check at both corners and in every mode, sign-off
       ``clocks``, and the trunk rule check on the routed design
       (``runs/pass_first.rst``).
   * - 10
     - A lane with its fill buffer counts about 10,100 cells, and hold
       buffers at the macro inputs could add 5,400, so three lanes could
       come nearer 50,000 than four.
     - medium
     - Count three, four and five lanes at the first synthesis and set
       LANES to come nearest 50,000 instances and 13 macros.
     - ``runs/synth_lanes.rst``; the placed instance count in ``runs/``.
   * - 11
     - Write W waits for its L1 node; read R on the same L0 node is held
       with no slot. Its line reaches ``ch_in`` ahead of W's nodes, finds no
       slot and blocks ``ch_in``, so W never finishes. Running out of slots
       does the same: 16 full misses need 80 slots and there are 64.
     - high
     - Every read and write owns one of 16 line slots from acceptance, apart
       from 48 node slots reserved by count before a fetch. A line may be
       sent only after its descriptor transfer.
     - ``test=early_lines`` (a held read whose line arrives first); Murphi
       pipeline model.
   * - 12
     - After a stop and a change of key, base or roots, a node cached
       under the old settings is still trusted and dirty, so a read returns
       its old counter and its writeback overwrites the new tree.
     - high
     - A stop drains the table, writes back every dirty row and invalidates
       every row before ``idle``; configuration commits are taken only while
       idle.
     - ``test=config`` (stop, reconfigure, re-initialize, read).
   * - 13
     - Read A's corrupt L0 node fails; read B waits on A's pending L1 row
       and fails with it, although its own path is intact. The verdict
       depends on timing.
     - high
     - On a failure the waiting requests look up again and fetch their own
       paths; only the request whose own path failed reports it.
     - ``test=tamper`` (a bad L0 node with reads waiting under the same L1
       node).
   * - 14
     - After power-up the region holds random data and every MAC needs an
       AES pad; with no way to make the first valid tree, every access
       fails.
     - high
     - An initialize request, taken only while ``enable`` is 0, writes one
       node with zero counters and its pad as MAC, without reading the old
       contents.
     - ``test=init``.
   * - 15
     - A core reset during a register write clears the acknowledge while
       the port side still holds its request, so the core executes the
       write again after reset and can re-enable the engine.
     - high
     - After ``rst_n`` the core acknowledges a request already high without
       executing it and sets ``STATUS.aborted``; it executes only after it
       has seen the request low.
     - ``test=reset`` (``rst_n`` at each phase of a register access);
       ``test=reset_access`` (each reset in every ``clk`` cycle of a root
       commit and of an enable write); the register port's own bench,
       ``tests/cases/regs_tb.sv``.
   * - 16
     - With lanes fixed at dispatch, a line that arrives one request early
       lands on the same lane as the next node, which then waits about five
       cycles, about 15 cycles a read instead of 10.
     - medium
     - Node slots are reserved by count and the lane is chosen when an
       object arrives, in rotation among lanes with a free slot and fill
       buffer.
     - ``test=mixed_lines`` (early, late and mixed lines, its figure).
   * - 17
     - ``rst_n`` at its specified minimum of 4 ``clk`` cycles falls just
       after ``rp_req`` rises on an ``enable`` write. The request reaches
       the core only at the next ``reg_clk`` edge, after the core's reset
       has ended, so the core executes it: ``enable`` is set and
       ``tree_lost`` cleared although the tree was lost.
     - high
     - ``rst_n`` must outlast the next ``reg_clk`` edge and the request
       synchronizer, so that the core finds the request high when it leaves
       reset and drops it. The minimum is now 28 ``clk`` cycles (31.1 ns);
       the core's own registers need 4.
     - ``test=reset_access``, which failed at 4 cycles and passes at 28.
   * - 18
     - Full misses with lines early, 16 in flight. With one fill buffer a
       lane takes an object only every 8 cycles, so the lane of each object
       is set by its place in the ``ch_in`` stream. A lane that draws a run
       of early lines has nothing it can start and idles while the others
       queue up to five objects, and IDs live 162 to 165 cycles against the
       160 that one read every 10 cycles allows: 10.4 cycles a read.
     - medium
     - Two object buffers a lane. The write port leaves alone a buffer
       whose object could start now, and the lane starts it straight from
       the buffer, so write cycles are spared and a lane can take two
       objects in a row. The fill sends an object that can start to the
       free lane with the least ready work and a waiting line to the one
       with the most.
     - ``test=workload``, ``test=mixed_lines``, ``test=early_lines``
       (nonce credits 500 cycles late, which held buffers would stall);
       ``make profile`` (``runs/throughput_profile.rst``), and the
       contended window of ``test=early_lines`` (case 19).
   * - 19
     - No bench run fails without the fix of case 18. On the workload
       pattern of the time the fix gave 10.08 cycles a read, the RTL at
       freeze 10.31, a rotation pick 10.25 and lanes that never start from
       a buffer 10.11, and the bench printed 11 for every one. On the
       stream of the full-miss window, which keeps cache sets apart, the
       RTL at freeze also gives 10.01 to 10.06.
     - medium
     - A contended window in ``test=early_lines``: reads that still miss
       every level but meet in cache sets, measured like the full-miss
       window, and the run fails above 10.2 cycles a read. The RTL at
       freeze gives 10.48 to 10.89 there over seeds 1 to 8 and fails; the
       present RTL gives 10.09 to 10.12.
     - ``test=early_lines`` (``FIGURE contended_miss_read_cycles``), and
       its bad input ``+nonce_credit_delay=40``, which gives 14.3 and fails.
   * - 20
     - The pipeline model still had one buffer a lane, freed on drain, and
       the lowest-lane start, so the deadlock proof of cases 3 and 11 no
       longer described the queues. A hold of a ready buffer is exactly the
       kind of rule that stops ``ch_in`` when nonce credits stay away.
     - medium
     - The pipeline model now has two buffers a lane, the hold with its
       release after one refused start, starts from a buffer, and the load
       rules of the lane pick, and a third size of one lane with four
       slots and one credit.
     - ``make model`` (five runs), and the fault runs
       ``fault_pipeline_hold`` and ``fault_pipeline_fill``, which stop
       ``ch_in`` for good without the release, and three more buffer faults.
   * - 21
     - A write line counts as ready in the lane pick although its new
       counter comes only after the update, so in 128 writes with early
       lines 98 write lines went to the least loaded lane instead of the
       most loaded one (28.80 against 28.65 cycles a write).
     - low
     - None in the RTL, which is frozen and whose writes meet no target.
       The specification's lane pick now says that a write line is placed
       like a node.
     - None; the write figure is not bound.
   * - 22
     - In sign-off's gate-level runs the netlists took some reads on other
       cycles than the RTL from the same start (first at cycle 21086 of
       ``test=mixed_lines`` from all ones), and the late-line window failed
       or slowed to 10.92 cycles a read. The fill's lane pick read entry
       10's counter as missing: the simulator of those runs computes the
       pick's decode of ``ch_in_side[59:58]`` at time zero only, so it keeps
       its start value (``runs/gatesim_same_start.rst``).
     - low: no fault of the design
     - None in the RTL, the netlists or the flow: the fault is the
       simulator's. Verilator 5.046 does not schedule logic whose only
       inputs are interface members that a class writes through a virtual
       interface; it computes such logic in its settle code at time zero
       only. In the netlists those are the gates that read nothing but an
       input port; the RTL registers its inputs first and never showed it.
       The bench now drives each input of the engine from a variable of
       its top module that a process copies from the interface member, at
       time zero and at each change, and the class is unchanged. With that
       drive every gate-level run follows the RTL (``runs/bench_drive.rst``).
     - ``make sim-stale-case`` (CI): the nine gates of the decode with the
       project's bench, stale on every edge with the ports straight from
       the interface and on none with the bench's drive, and on none in
       the four-state simulator either way; ``make bench-drive-compare``
       (make signoff), both drives on the RTL, with its bad input
       ``bench-drive-compare-case``; ``make gate-same-start`` (CI) and
       ``gate-same-start-final`` (make signoff), with the bad input
       ``gate-same-start-case``, a netlist with that decode held, which
       differs from cycle 21093 on; sign-off's gatesim check.
   * - 23
     - The specification said the Karatsuba multiplier's XOR trees were
       shallower than the schoolbook tree. Flattened, product bit 63 has
       324 AND terms, some with operands that are XORs of 16 input bits,
       and its best balanced tree has 11 gate levels against 7.
     - low: reasoning only
     - The specification now says that the stage is deeper and that the
       lower fan-out of the registers (8 loads a bit instead of 64) pays for
       it, as the synthesis estimate (8 ps faster at SS) and the routed
       slack show.
     - Sign-off's slack check on the routed layout (``runs/area_recovery.rst``);
       ``make clmul-proof`` (CI) for the product itself, with its bad input
       ``tests/cases/hash_lane_clmul_fault.sv``.
   * - 24
     - The area plan kept the finish FIFOs at 16 entries because the 16
       nonce credits allow full rate up to about 28 cycles of cipher
       latency. From the RTL a start record stays open for L + 5 cycles,
       so 16 records hold full rate only up to L = 26, the record FIFO
       binds before the credits (27), and 12 entries hold it up to L = 18.
     - low: reasoning only
     - The specification's plan gives the limits as 26 and 18 cycles; the
       decision to keep 16 entries stands, since the interface allows any
       latency and the bench's stress runs reach 29.
     - None for the bound itself; ``+test=random`` runs at cipher latencies
       up to 29 and ``+test=workload`` measures the window at 12.
   * - 25
     - From an unknown start both netlists of release 1.3 lose
       ``ch_in_ready`` in ``test=config``: unknown from edge 21085, while
       the RTL keeps it at 1. Reset left the request table's counter flags
       unset, the RTL reads a flag only once its entry has taken a
       descriptor, but the netlists' lane-pick multiplexer passes the flags
       of entries not yet taken.
     - medium: a gate-level regression from unknown values stops; from
       random values the netlists match the RTL
     - The reset that clears ``e_valid`` clears ``e_ctr_valid`` too. It was
       first made as ECO 1 on release 1.3's routed database
       (``runs/eco1_reset.rst``) and is in the RTL from release 1.5.
     - ``make gate-same-start-final`` (make signoff): every test from an
       unknown start and from random values, the synthesized and the final
       netlist against the RTL; ``make xprop`` and ``xprop-final``.
   * - 26
     - With ``enable`` cleared while a write still waits for its pads, an
       initialize of the write's L0 node is served: it is reported done,
       and the stop then writes the write's dirty node over it. Initializes
       taken while the stop writes dirty rows back are served too. And
       with 200 initializes sent while idle, ``STATUS.idle`` falls, so a
       root commit among them is refused. The dispatch refused an
       initialize only while ``enable`` was 1, and idle counted initialize
       entries and initialize writes.
     - high: a re-initialization during a drain is reported done and lost
     - One condition, the interface's idle, gates ``STATUS.idle``, the
       commits and the initializes. Idle counts every read, write and
       reserved request, refused ones included, and no initialize.
     - ``test=idle_rules`` (bench, sign-off's gate-level runs); release 1.4
       fails it at cycle 2875.
   * - 27
     - After ``rst_n``, ``STATUS.idle`` rises about 130 cycles after
       ``ready``, so a key, base, offset or root commit made as soon as
       ``ready`` reads 1 is refused (5 of 8 resets). The lookup's flushed
       flag reset to 0 and was cleared while any entry was valid, refused
       ones included, so idle waited for a sweep of all 64 sets after the
       walk and after every refused read or write.
     - high: a lost key commit leaves H = 0 and no counter authenticated
     - The walk sets the flushed flag, and refused requests neither hold
       off the sweep nor clear the flag. Idle rises on the edge of ready.
     - ``test=reset_commit``; release 1.4 fails it at cycle 201.
   * - 28
     - With ``LANES`` = 3, 48 node slots beside 16 line slots can be owed to
       the 48 slots of the lanes' queues, so with pads 200 cycles late
       ``ch_in_ready`` stays low for 149 cycles, waiting on the cipher
       pipeline.
     - medium: the laid-out block has four lanes, where the count was right
     - ``NODE_SLOTS`` = 16 x ``LANES`` - 16, with its width from ``LANES``.
     - ``make bench-lanes`` (CI): ``test=late_pads`` at 3, 4 and 5 lanes
       within the bench's bound of 16 cycles; release 1.4 at three lanes
       fails it with 152 cycles; the bad case ``bench-lanes-case``.
   * - 29
     - A register read cut by ``rst_n`` while its acknowledge crosses back
       to ``reg_clk`` completes with ``rp_rdata`` = 0, and ``aborted``
       stays clear. The read word's clock gate opened in reset and cleared
       the word.
     - medium: a wrong register word that nothing marks
     - The read word is left alone in reset.
     - ``test=reset_read``: ``rst_n`` swept over a ``ROOT_LO`` and an
       ``ID`` read; release 1.4 fails it at cycle 8510.
