# Kanazawa-ITE

Kanazawa-ITE is the integrity-tree engine of one DDR5 subchannel in a server
memory encryption controller. It verifies every counter-tree node that it
fetches against its parent's counter with a Carter-Wegman MAC (a GF(2^64)
hash XORed with an AES pad from the neighbouring cipher pipeline), updates the
path on every write, and caches 256 nodes. The block is closed flat in ASAP7
at 900 MHz with 13 SRAM macros, on an L-shaped outline whose notch holds the
cipher pipeline. It has 95,622 placed standard cells, about twice the
50,000 instances that the plan estimated (`doc/specification.rst`, Sizes).

Release 1.4 is release 1.3 with ECO 1, a functional ECO on release 1.3's
routed database: the core reset now also clears the request table's counter
flags, so that the netlists keep every port known from an unknown start.
Both sign-off configurations end in SIGNOFF PASS on a fresh clone, but not
yet in one `make signoff`. On a fresh clone of a7aa2cd, `make signoff`
rebuilt release 1.3 byte for byte and its sign-off run passed (29 checks),
and then every step of ECO 1 failed on a copy of release 1.3's IR reports
that this build had not made. After that fix (9bbfa0a), the eight ECO steps
ran in the same clone and passed: ECO 1's sign-off run ended in SIGNOFF
PASS (30 checks, frozen, goals and the record among them), and the release run
(`signoff run signoff/ite_eco1.toml --release`, its own output folder) on
that layout ended in SIGNOFF PASS too (30 checks, 44 minutes). A single
`make signoff` of 9bbfa0a from a fresh clone is still to be run. The design meets
every target of the specification that sign-off and the project's own
checks measure, with the margins below, except the size: 95,622 placed
cells against the planned about 50,000, which stands in `signoff/pending`
under the project's own key, outside what sign-off judges.

![Routed layout: standard cells coloured by unit (lanes red, orange, yellow, green; dispatch blue; lookup violet; node cache magenta; finish cyan), macros grey, the cipher notch at the north-east](doc/layout_routed.png)

The picture is drawn by `scripts/layout_picture.py` from the routed DEF
after the ECO stages (`7_3_setup_eco.def`, before filler) of the `make
signoff` run at 075f2c5, release 1.3. ECO 1 adds 80 gates of 0.32 um in
the dispatch (blue) and moves nothing, which does not show at this scale. The four lanes stand in a row along the south edge,
each over its PLQ file, with the data macros along the north edge and the
tag and root macros in the north-west corner. The lanes are smaller than at
release 1.2, and the dispatch (blue) fills a wider band between the data
macros and the lanes.

## Release 1.4

Release 1.4 is release 1.3 with ECO 1, made as a block team does it after a
release: a script on the frozen, signed-off database, not a rebuild
(`runs/eco1_reset.rst`). It is the design at commit 9bbfa0a; later commits
change only documents and records. Release 1.3's RTL, constraints, layout scripts and
settings are unchanged, and `make signoff` rebuilds its database byte for
byte (`make release-def` checks the final DEF's sha256) and signs it off
with `signoff/ite.toml` before the ECO starts from it.

- **The fault.** From an unknown start both netlists of release 1.3 lose
  `ch_in_ready` in `test=config` of the four-state simulator, from edge
  21085 (`doc/design_review.rst`, case 25). Reset left the request table's
  counter flags unset, and the netlists' lane-pick multiplexer passes the
  flags of entries not yet taken, where the RTL reads only flags of taken
  entries. From random values the netlists matched the RTL, so no silicon
  failure is claimed, but a chip's gate-level regression from unknown
  values would stop on it.
- **The RTL change** is a patch, `eco/ite_eco1.patch`: the reset that
  clears `e_valid` clears `e_ctr_valid` too. make applies it to a copy of
  `rtl/` in `build/ite_eco1/rtl` and synthesizes that copy. The locked bench
  passes unchanged on the patched RTL.
- **The ECO stage** (`eco/ite_eco1_route.tcl`) reads release 1.3's final
  database, finds the 80 counter-flag registers by name, puts an AND gate
  with the synchronized reset that already clears the entry's valid flag
  at each data input, in filler sites beside the register, and routes only
  the nets that it cut or joined (171). It moves no cell. `eco/ite_eco1_final.tcl`
  fills again and writes the database, the netlists, the SDC and the
  abstract, from which make builds the GDS and the views. Timing needed no
  repair.
- **Its sign-off** is `signoff/ite_eco1.toml`: the same locked limits and
  bumps, the patched RTL as the design, its synthesis as `files.synth`, a
  `[frozen]` table against release 1.3's final DEF (ports, pins, pin order,
  outline, clock tree and placement) and the ECO's own goals, derived in
  the record: at most 80 cells added, none removed, moved or resized, at
  most 200 nets routed again.
- **The failing case is the test.** `make eco-same-start` runs every test
  of the bench from an unknown start and from random values on the patched
  synthesized netlist and on the ECO's final netlist, against the patched
  RTL: 48 of 48 netlist runs match at every port. `make
  eco-same-start-release` runs `test=config` once on release 1.3's final
  netlist, which still fails at edge 21085, so the comparison sees the
  fault. The mutant that removes the new reset is release 1.3's RTL, which
  the locked bench cannot kill (`tb/README.rst`).
- **Review.** The patch was reviewed from the specification, the interface
  and the change: reset in mid-traffic, an entry taken in the first cycle
  after reset, a counter write in the cycle that reset ends, and every
  other unset register. No fault in the RTL; two documents were corrected
  and two unset words in the lanes' queues are listed as risks below.

The figures below come from the ECO steps of that fresh clone at 9bbfa0a
(ECO 1's final DEF sha256 `f58d9bfe9cdc...`, the same as the working build
of 7d0bd0e that `runs/eco1_reset.rst` records): the whole sign-off run,
`make eco-ir-corners`, `make eco-checks` and `make eco-same-start`. `make
handoff HANDOFF_REQUIRE_SIGNOFF=1` in that clean clone built release 1.4's
folder (`build/ite_eco1/handoff/`) and passed its check (60 items, SDC
read-back 20 of 20 figures) with its bad cases caught; the manifest names
9bbfa0a without `dirty` and the sign-off run as SIGNOFF PASS on this
build's final DEF. `make ci` passed 20 of 20 steps on a fresh clone of
08951a5 in 16 minutes.

### Targets and results of release 1.4

Layout figures are sign-off's, after extraction with propagated clocks, 5%
derates and the specification's uncertainty, from ECO 1's sign-off run in that clone, unless
a row names the flow's own check. Paths through the macros rest on
typical-only views and are estimates, and so are power and IR drop, which
take the specification's macro powers.

| target | specification | measured | margin | status |
|---|---|---|---|---|
| core clock at SS, both modes | 1.111 ns | sign-off: worst setup slack +31.6 ps (func, SS; 36 of 36 slack items), on release 1.3's worst path | +31.6 ps | met |
| hold at SS and FF | no violation | sign-off: +24.7 ps at SS, +13.1 ps at TT, +7.5 ps at FF | +7.5 ps | met |
| clock skew, every corner and mode | 80 ps (design target 65 ps) | flow's check: clk 42.9 ps at SS, 41.1 at TT, 42.9 at FF, the same in func and shift; sign-off's clocks check passes (skew 37.8 ps, port skew 17.4 ps) | 37.1 ps at SS | met |
| clock insertion delay, every corner and mode | 350 ps (design target 330 ps) | flow's check: clk 326.3 ps at SS, 268.0 at TT, 240.8 at FF | 23.7 ps at SS | met |
| static IR drop, every rail | 2% of the corner's supply | sign-off: VDD 0.86%, VSS 1.30% of 0.63 V at SS; 0.70% and 1.05% of 0.70 V at TT; 0.58% and 0.88% of 0.77 V at FF, as at release 1.3 | 0.70 points at SS | met (estimate) |
| clock nets root to gates on M6/M7 | zero violations | 132 trunk nets to 1,719 gates, none off M6/M7 beyond 0.2 um of a pin | | met |
| padding at cells with five or more signal pins | zero violations | 49,141 padded cells, none short (the new gates have three signal pins) | | met |
| one M6/M7 track in four empty | zero violations | 474,446 shapes checked, none on a reserved track | | met |
| router, DRC and LVS | no violation | 0 router markers, opens or shorts; DRC 0 outside the 10 rules that stock blocks also break (160,080 markers there, not judged); LVS passes with the macros as black boxes | | met |
| SLVT share | at most 32% | 12.0% of the final cells | 20.0 points | met |
| read that misses every level | one per 10 cycles | 10.0 cycles; late lines 10.4, mixed 10.0, with set contention 10.1 (bench bound 10.2), the same cycles as release 1.3 | | met |
| L0 hit to counter response | 6 cycles | 6 cycles | | met |
| outline | frozen at 51,300 to 51,360 um2 | 248.184 by 206.820 um, 51,329 um2; sign-off's frozen check finds ports, pins, pin order, outline, clock tree and placement unchanged from release 1.3 | | met |
| utilization after routing | at most 60% of the L (the floorplan check) | 59.78% (51.15% at release 1.3's floorplan) | 0.22 points | met |
| ECO 1's own goals | 80 cells added, none removed, moved or resized, 200 nets routed again | 80, 0, 0, 0; 186 nets | 14 nets | met |
| placed instances | about 50,000 | 95,622 placed cells | | missed: see below |
| SRAM macros | 13 | 13 | | met |
| testbench | every run passes | 12 of 12 runs on the patched RTL; sign-off's gate-level runs 24 of 24 items; the same-start comparison matches the RTL at every port on all 12 tests from an unknown start and from random values, on the patched synthesized and the final netlist | | met |
| mutants | 85% of all, 70% of control | 93.3% (28 of 30), 90% (18 of 20), the same four survivors as release 1.3 | | met; survivors listed |
| coverage of lines and branches | 90% | 99.1% and 98.9% | | met |
| scan shift through every chain | 16 chains | every chain shifts as stitched in the ECO's final netlist | | met |
| no control output unknown after reset | four-state, RTL and netlists | pass from an unknown and three random starts, on the ECO's final netlist too | | met |
| equivalence | proof | sign-off's equiv check (the ECO's final netlist against the patched synthesis) passes; its rtl check passes with 10 of 66,623 points resting on random cycles, as at release 1.3 | | met |
| power on the workload | none | 67.7 mW at TT, of it 52.3 mW the macros' estimates | | estimate |

## Release 1.3

Release 1.3 is the design at commit 075f2c5. It recovers the area that the
lane rules of release 1.0 had added after the outline was frozen, on the
same outline, with no function cut: the same ports and behaviour, 16
request IDs, four lanes, 13 macros, the two-cycle hash loop, synchronous
resets, full scan and clock gating. The testbench of release 1.2 is locked
and passes unchanged.

- **The multiplier by Karatsuba's method.** Each step of the method builds a
  carry-less product from three products of half the width, and four steps
  take the lane's 64 by 64 product down to 81 products of 4 by 4 bits,
  about 1,300 AND terms instead of 4,096, with fewer XORs as well. The lane
  keeps its registers and cycles. The logic is deeper, but each register
  bit now drives 8 loads instead of 64, so the multiply stage is no slower
  (`doc/specification.rst`, The hash lane). A lane takes about 8,530 cells,
  the plan's figure, where it took 12,480.
- **The area plan.** `doc/specification.rst` (Area plan on the frozen
  outline) judges each candidate by what the function needs and gives its
  trial at synthesis: the multiplier in one to four steps, the finish
  FIFOs at 12 entries, three beats of object buffer a lane, a shared pool
  of parent counters, registers that hold their complement, and two
  synthesis settings. Only the multiplier was kept; the others cost
  throughput behind a slower cipher pipeline, the lanes' ability to take
  two objects in a row, a deadlock guard, or the equivalence checks, and
  the multiplier alone reaches the target.
- **New checks.** `make clmul-proof` (CI) proves the lane's product equal
  to the schoolbook product for every operand and key, and `make
  hash-lane-test` (CI) runs the lane's unit bench, each with a bad case that
  must fail.
- **Review.** The change and the rejected candidates were reviewed from the
  requirements, the specification and the plan (`doc/design_review.rst`,
  cases 23 and 24): no fault in the RTL, two corrections to the
  specification's reasoning.

| figure | release 1.2 (8235770) | release 1.3 (075f2c5) |
|---|---|---|
| standard cells after synthesis | 96,130 (14,482 um2) | 79,836 (12,818 um2) |
| the four lanes after synthesis | 49,930 cells, 6,951 um2 | 34,115 cells, 5,312 um2 |
| registers | 21,564 | 21,564 |
| utilization of the L: floorplan, after detailed placement, after routing | 55.29%, 61.22%, 64.23% | 51.15%, 56.61%, 59.76% |
| placed standard cells | 113,622 (18,146 um2) | 95,542 (16,354 um2) |
| sign-off setup slack (SS) | +41.4 ps | +32.3 ps |
| sign-off hold slack at SS, TT and FF | +30.4, +16.1, +8.1 ps | +24.7, +13.1, +7.5 ps |
| clk skew and insertion at SS (flow's check) | 39.0 and 329.9 ps | 42.9 and 326.3 ps |
| static IR drop at SS, VDD and VSS | 0.86% and 1.29% | 0.86% and 1.30% |
| power on the workload at TT | 68.7 mW | 67.7 mW |
| SLVT share of the final cells | 9.5% | 12.1% |
| miss-every-level windows, early, late, mixed and contended (cycles a read) | 10.04, 10.44, 10.00, 10.10 | 10.04, 10.44, 10.00, 10.10, the same cycles |
| worst address pattern, hit latency | 22, 6 cycles | 22, 6 cycles |

The throughput windows are the same to the cycle, on the RTL and on both
netlists, because the multiplier changes no register. The whole comparison
is in `runs/area_recovery.rst`.

Release 1.3 is the design at commit 075f2c5; later commits change only
documents and records. `make signoff` on a fresh clone of 075f2c5 passed
all 12 steps in 89 minutes and ended in SIGNOFF PASS (29 checks passed, the
record 21 of 21 within 2%). The release run, `signoff run signoff/ite.toml
--release` once on that build's layout with its own output folder, ended in
SIGNOFF PASS too (29 checks passed, 42 minutes). `make handoff
HANDOFF_REQUIRE_SIGNOFF=1` on that build, from the clean tree of 075f2c5,
built the folder and passed its check (59 items; SDC read-back 20 of 20
figures, 48 unconstrained endpoints in each mode) with its bad cases caught,
and its floorplan check on the final DEF gave 40 passed, 0 open, 0 failed.
The manifest names commit 075f2c5 without `dirty` and the sign-off run as
SIGNOFF PASS on this build's final DEF. `make ci` passed 19 of 19 steps on
fresh clones of 32f9454 (18 minutes) and 7365e7c (13 minutes).

## Release 1.2

Release 1.2 is the design at commit 8235770; later commits change only
documents and records. Its RTL, constraints and layout flow are those of
release 1.1 (4beeaa0) and 1.0 (3db6d92), so it has the same layout. Only
the bench's drive of the engine's inputs changed:

- **The bench's drive.** Release 1.1 stayed open on two gate-level runs of
  the late-line window, which `runs/gatesim_same_start.rst` traced to the
  simulator of sign-off's gate-level runs: Verilator 5.046 does not schedule
  logic whose only inputs are interface members that a class writes through
  a virtual interface, and so kept the netlists' decode of
  `ch_in_side[59:58]` at its value from time zero. The bench's class still
  writes the interface with the same stimulus, drive times, sampling and
  checks, but each input of the engine is now a variable of the bench's top
  module that a process copies from its member at time zero and at each
  change (`tb/README.rst`). `make sim-stale-case` (CI) keeps the record of
  the fault: on nine gates with the project's bench, Verilator shows 2,000
  stale edges of 2,000 with the ports straight from the interface and none
  with the bench's drive.
- **The same bench as before.** `make bench-drive-compare` runs every test
  on the RTL with release 1.1's bench and the new one, in Verilator and in
  the four-state simulator, and compares the port traces, every change of
  every input with its time, and the bench's report lines: 24 of 24 the
  same, and every FIGURE line unchanged. In `test=reset` the port traces
  differ only in the windows after a reset edge that falls on a clock edge
  to the picosecond, where the order of events decides which edge the
  engine takes (12 samples in Verilator, 6 in the four-state simulator),
  and in the nonce word while its valid is low (`runs/bench_drive.rst`).
  Its bad input, the drive 1 ps late, fails it.
- **Sign-off's gate-level runs pass.** With the new drive, all 96 runs (12
  tests, four starts, both netlists) pass and every throughput window equals
  the RTL's at the same cycles. The two `tool:` rows of `signoff/pending`
  are gone.
- **Mutants and coverage** ran again with the new bench: 93.3% of all and
  90% of control mutants, the same four survivors (`tb/README.rst`), and
  99.1% of lines and 98.9% of branches.

The release run, `signoff run signoff/ite.toml --release` once on the layout
of the `make signoff` run with its own output folder, ended in SIGNOFF PASS (29 checks passed, 45
minutes), with its `record` check finding all 21 recorded figures within 2%.
`make handoff HANDOFF_REQUIRE_SIGNOFF=1` on that build, from the clean tree
of 8235770, built the folder and passed its check (59 items; SDC read-back 20
of 20 figures) with its bad cases caught; the manifest names commit 8235770
without `dirty` and the sign-off run as SIGNOFF PASS on this build's final
DEF. `make ci` passed 16 of 16 steps on a fresh clone
of 8235770 in 16 minutes, beside the sign-off run.

**Time budgets, after the release.** A `make signoff` of 980602a on a
machine about 2.2 times slower than ours failed only because four runs of
the same-start comparison reached that script's fixed limit of 900 s a run.
Since b3f1b8a every run of a simulator, a solver or the timer inside one of
the project's own checks has a budget in `scripts/budgets.mk`: four times
the longest run of its kind that we measured, rounded up to five minutes,
which leaves room for a machine at a third of our speed. The run is stopped
there and fails its check, and every check prints each run's time against
its budget (the final netlist's longest same-start run: 634.3 s of 2,700
s). The same-start runs now use one thread each, since more are no faster,
and `make signoff` runs 12 of them side by side. `make time-budget-case` in CI shows runs under
budgets too short failing. `make signoff` on a fresh clone of b3f1b8a took
88 minutes on 15 cores, beside `make ci`, passed all 12 steps and
ended in SIGNOFF PASS with the same layout (`8_2_final.def` sha256
`93f4a9c7f95e...`); `make ci` passed 17 of 17 steps on a fresh clone of
b3f1b8a in 16 minutes (`runs/time_budgets.rst`).

Throughput of the late-line, mixed and contended windows on the RTL and on
the netlists (cycles a read over 592 reads), from sign-off's runs in the
`make signoff` run at 8235770 (RTL: the bench check; netlists: the gatesim
check, from all ones and from seeds 1 to 3) and from the same-start
comparison of that run (`make gate-same-start-final`, four-state simulator,
random values):

| window | RTL | synthesized netlist | final netlist |
|---|---|---|---|
| late lines (`test=mixed_lines`) | 10.44 (cycles 20738 to 26918) | 10.44, the same cycles, from every start in both simulators | 10.44, the same cycles, from every start in both simulators |
| mixed lines (`test=mixed_lines`) | 10.00 (cycles 27754 to 33675) | 10.00, the same cycles | 10.00, the same cycles |
| early lines, set contention (`test=early_lines`, bound 10.2) | 10.10 (cycles 32108 to 38088) | 10.10, the same cycles | 10.10, the same cycles |
| early lines (`test=workload`) | 10.04 (cycles 20659 to 26600) | 10.04, the same cycles | 10.04, the same cycles |

Release 1.1 (4beeaa0) traced the gate-level difference and added the
same-start comparison (`make gate-same-start` in CI, `gate-same-start-final`
in `make signoff`) and the equivalence against Yosys's reading of the RTL
(`make equiv-rtl`); its record is `runs/pass_fourth.rst`.

## Targets and results of release 1.3

Release 1.4's table is in its section above. Layout figures are sign-off's, after extraction with propagated clocks, 5%
derates and the specification's uncertainty, from the `make signoff` run of 075f2c5,
unless a row names the flow's own check. Paths through the macros rest on
typical-only views and are estimates, and so are power and IR drop, which
take the specification's macro powers.

| target | specification | measured | margin | status |
|---|---|---|---|---|
| core clock at SS, both modes | 1.111 ns | sign-off: worst setup slack +32.3 ps (func, SS; 36 of 36 slack items); the flow's extraction: +28.8 ps | +32.3 ps | met |
| hold at SS and FF | no violation | sign-off: +24.7 ps at SS, +13.1 ps at TT, +7.5 ps at FF | +7.5 ps | met |
| clock skew, every corner and mode | 80 ps (design target 65 ps) | flow's check: clk 42.9 ps at SS, 41.1 at TT, 42.9 at FF, the same in func and shift; sign-off's clocks check passes (skew 37.8 ps, port skew 17.4 ps against 55.6) | 37.1 ps at SS | met |
| clock insertion delay, every corner and mode | 350 ps (design target 330 ps) | flow's check: clk 326.3 ps at SS, 268.0 at TT, 240.8 at FF | 23.7 ps at SS | met |
| static IR drop, every rail | 2% of the corner's supply | sign-off: VDD 0.86%, VSS 1.30% of 0.63 V at SS; 0.70% and 1.05% of 0.70 V at TT; 0.58% and 0.88% of 0.77 V at FF | 0.70 points at SS | met (estimate) |
| grid drop before routing (the flow's budget) | 1.5% at each corner | the flow's grid check before routing: 0.68% (VDD) and 0.66% (VSS) of 0.63 V at SS, 0.55% and 0.54% at TT, 0.45% and 0.44% at FF | | met |
| clock nets root to gates on M6/M7 | zero violations | 132 trunk nets to 1,719 gates, none off M6/M7 beyond 0.2 um of a pin | | met |
| padding at cells with five or more signal pins | zero violations | 49,141 padded cells, none short | | met |
| one M6/M7 track in four empty | zero violations | 474,227 shapes checked, none on a reserved track | | met |
| router, DRC and LVS | no violation | 0 router markers, opens or shorts; DRC 0 outside the 10 rules that stock blocks also break (160,048 markers there, not judged); LVS passes with the macros as black boxes | | met |
| SLVT share | at most 32% | 12.1% of the final cells | 19.9 points | met |
| read that misses every level | one per 10 cycles | 10.0 cycles (10.03 in the window of 592 reads); late lines 10.4, mixed 10.0, with set contention 10.1 (bench bound 10.2) | | met |
| L0 hit to counter response | 6 cycles | 6 cycles | | met |
| outline | frozen at 51,300 to 51,360 um2 | 248.184 by 206.820 um, 51,329 um2 | | met |
| utilization at the floorplan | 52% over the L, up to 8 points more after layout (the floorplan check) | 51.15% on the frozen outline; 56.61% after detailed placement and 59.76% after routing | 0.85 points at the floorplan, 0.24 after routing | met |
| placed instances | about 50,000 | 95,542 placed cells (79,836 after synthesis) | | missed: see below |
| SRAM macros | 13 | 13 | | met |
| testbench | every run passes | 12 of 12 runs on RTL; sign-off's gate-level runs 24 of 24 items (96 runs: 12 tests, four starts, both netlists); in the four-state simulator the synthesized and final netlists run all 12 tests from random values and the window tests from an unknown start with every port on the RTL's cycle | | met |
| mutants | 85% of all, 70% of control | 93.3% (28 of 30), 90% (18 of 20) | | met; survivors listed |
| coverage of lines and branches | 90% | 99.1% and 98.9% | | met |
| scan shift through every chain | 16 chains | every chain shifts as stitched in the final netlist | | met |
| no control output unknown after reset | four-state, RTL and netlists | pass from an unknown and three random starts | | met |
| equivalence without the RTL's x as a free value | proof | `make equiv-rtl` (against Yosys's reading of the RTL) and `make equiv-place` pass in CI on a fresh clone of 075f2c5, both without that option; sign-off's equiv check passes, and its rtl check passes with 10 of 66,623 points resting on random cycles | | met |
| power on the workload | none | 67.7 mW at TT (67.8 at SS, 72.8 at FF), of it 52.3 mW the macros' estimates | | estimate |

## What is open

- **Sign-off is closed; the specification is met but for the size.**
  ECO 1's sign-off run ended in SIGNOFF PASS with 30 checks passed, and
  antenna (ASAP7 has no antenna rules), rebuilt, levels and faults not
  applicable; release 1.3's passed too. The two ran in one fresh clone
  but in two invocations, around the fix of 9bbfa0a, so the closing
  `make signoff` in one piece is still open. Sign-off does not judge the
  size below, and it stays open.
- **Size.** 95,622 placed cells against the plan's about 50,000. The lanes
  take about 8,530 cells each, the plan's figure, and the rest of the engine
  about 45,700 against 16,000, mostly the request table's 80 parent
  counters of 56 bits with their read multiplexers and the finish unit's
  three 16-deep FIFOs (`doc/specification.rst`, Sizes, and its area plan,
  which judges both). Neither is padded or cut. The locked limit of 100,000
  cells applies to the synthesized netlist with a factor of 1.5, so
  sign-off's size check passes and cannot show this miss, which stands in
  `signoff/pending` under the project's own key.
- **Utilization after routing is close to its bound.** ECO 1's routed
  layout fills 59.78% of the L, 0.22 points (about 88 um2) under the
  floorplan check's 60%. Another ECO that adds that much area, about 1,200
  buffers, would fail the check.
- **Thin margins.** Hold at FF keeps +7.5 ps in sign-off's timing. Insertion
  at SS is 326.3 ps, 3.7 ps under the design target of 330 ps and 23.7 ps
  under the limit. The worst setup paths are closed with +32.3 ps.
- **Surviving mutants.** The last sign-off mutant runs (in `make signoff`,
  of release 1.3 and of ECO 1's patched RTL) leave four, 24, 30, 90 and 110, within the bars, each with the
  reason that no port-visible test kills it (`tb/README.rst`): a lost reset
  on the dispatch's input valid that only a reset shorter than the
  specification's minimum could show; a pin written on a lookup result that
  the commit always rewrites (numbered 28 before release 1.3); the order in
  which the write port copies two waiting buffers, which the specification
  leaves free; and a dispatch wait whose removal changes only the traffic,
  not any verdict. Which mutants sign-off proves equivalent can differ
  between runs; `tb/README.rst` gives the reason for mutant 7 (a reset value
  of `slot_started`), which it set aside there. The mutant that removes
  ECO 1's reset is release 1.3's RTL, which the locked bench passes; only
  the same-start comparison of a netlist from an unknown start shows it.
- **Proofs that leave something out.** Sign-off's `rtl` check rests 10 of
  its 66,623 points, `lane_load` bits of the four lanes' PLQ, on 20,000
  random cycles instead of a proof (12 at release 1.2; the lane's load
  count was not restructured). `make equiv-place` compares the placed
  netlist with synthesis's own reference, since against Yosys's reading it
  had no answer after 600 s. No proof compares runs from the same start;
  the same-start comparison does that in simulation.
- **Unset words in the lanes' queues.** The review of ECO 1 found two
  words that reset leaves unset and that stay unknown inside the RTL from
  an unknown start: a free slot's ready flag in `ite_plq`, which the event
  match computes from slot fields that no entry has written, and the
  candidate's ID while no candidate is valid. Both are gated off every port
  by flags that reset clears, and the same-start comparison shows every
  port of both of ECO 1's netlists on the RTL's cycle from an unknown
  start, but another netlist of the same RTL could pass them on, as release
  1.3's did with the counter flags. They are risks, not shown faults, and
  no change was made for them. Release 1.3's netlists keep the counter-flag
  failure, which ECO 1 fixes (`runs/eco1_reset.rst`).
- **Outputs not from a register.** The wide data outputs leave straight
  from registers, but `ch_mreq_valid`, `ch_wb_valid` and `ch_in_ready` pass
  through two or three gates (`doc/integration.rst`, Outputs and their
  registers).
- **A reset edge on a clock edge.** `test=reset` moves `rst_n` at times
  that can fall on an edge of `clk` to the picosecond. Whether the engine
  takes such an edge or the next one is decided by the simulator's order of
  events, and with the bench's drive it is the next one where release 1.1's
  bench gave this one (`runs/bench_drive.rst`). No test checks which; the
  comparisons leave four periods after such an edge out and count them.
- **Budgets not tried on a slower machine.** The time budgets rest on four
  times the runs measured here; no run was made on a machine at a third of
  our speed. The Murphi models keep the requirements' five-minute limit,
  and the runs of `make handoff` have no budget.
- **Not in CI.** The Murphi models (`make model`) run outside CI, and their
  last runs are recorded in `model/README.rst`. `make bench-drive-compare`
  and its bad input run in `make signoff` only, since they take release
  1.1's bench from the repository's history. ECO 1's layout, checks and
  same-start comparison run in `make signoff` only; CI applies its patch
  and runs sign-off's lock, design and bench checks on the patched RTL
  (`make eco-bench`).

Sign-off is the installed `signoff` command, which the project needs but
does not contain; only SIGNOFF PASS counts as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` our own macro and clock-gate cell models |
| `tb/` | the top-level self-checking testbench and its neighbour models |
| `model/` | the Python reference model and the two Murphi protocol models |
| `doc/` | the specification, the interface, the integration notes and the design review table |
| `flow/` | constraints by mode, the layout stages from floorplan to GDS and their settings, the notch pin order, the own checks of the final layout |
| `eco/` | ECO 1 on release 1.3's routed database: the RTL patch, the ECO's layout stages and its make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | the sign-off configurations of release 1.3 (`ite.toml`) and of ECO 1 (`ite_eco1.toml`), the specification's locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | the model's tests; `tests/cases/` test inputs and unit benches written here |

## Building and testing

The project needs the installed `signoff` command (the sign-off), the tools
listed in `tools/README.rst`, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME`. `build/` is where every result goes.

The test command, which CI runs, is:

    make ci

It runs the sign-off's lock, design, bench and mutant checks, the reference
model's tests, the four-state reset check, synthesis, the check that the
wide data outputs leave straight from registers, the equivalence of the
synthesized netlist against Yosys's reading of the RTL, the same-start
comparison of the RTL and the synthesized netlist with its bad case, the
simulator fault's smallest case, the layout through detailed placement with
the layout gate's bad-input cases, the grid's IR check at the slow, typical
and fast corners with its bad case, the equivalence of the placed netlist,
the early sign-off on the placed DEF and the floorplan and scan check, the
bad input of the time budgets, the proof of the hash lane's multiplier and
the lane's unit bench, each with its bad case, and sign-off's lock, design
and bench checks on ECO 1's patched RTL, 20 steps, and ends with a line
`N passed, N failed`. It took 16 minutes on a fresh clone of 08951a5 on 15
cores, beside `make signoff` (23 minutes at 3d01712 beside two sign-off
runs). `tools/README.rst` says which tool runs each
step.

`make clmul-proof` proves that the hash lane's Karatsuba multiplier gives the
schoolbook carry-less product for every value of `operand` and `key_operand`.
The equivalence checker compares Yosys's reading of `rtl/ite_hash_lane.sv`
register by register with `tests/cases/hash_lane_schoolbook.sv`, the lane at
86289ce with its 64 shifted AND terms, so the product register's input is
proved equal. The copy holds the whole lane, and any other change of the lane
must be made in it too. The bad case, `tests/cases/hash_lane_clmul_fault.sv`,
leaves `low` out of the middle term of `clmul8` and must be shown to differ
at the product register. `make hash-lane-test` runs the lane's unit bench
(`tests/cases/hash_lane_tb.sv`) against its bit-serial GF(2^64) reference on
four seeds, each of which must end in `BENCH PASS`, and once with
`+corrupt_key=1`, which must end in `BENCH FAIL`.

Every run of a simulator, a solver or the timer inside the project's own
checks, in CI and in `make signoff`, has a time budget in
`scripts/budgets.mk`, four times its longest measured run rounded up to
five minutes. `scripts/timed_run.py` stops a run at its budget, and the run
then fails its check. Each check prints every run's time against its
budget, so the margin can be read from the log (`runs/time_budgets.rst`).
Sign-off's own runs keep the sign-off command's limits.

`make model` runs the Murphi models (outside CI).

`make signoff` first compares the bench's drive with release 1.1's on the
RTL (`make bench-drive-compare` and its bad input), then rebuilds everything
from a clean checkout to GDS and the hand-off views (GDS, abstract LEF, timing models and SPEF at both corners,
netlist, SDC in `build/ite/layout/views/`), then runs the project's own
checks on the final layout (scan shift through every chain, the three rule
proofs, utilization, skew and insertion in every mode and corner, SLVT
share, the four-state reset check of the final netlist, the same-start
comparison of the RTL with the synthesized and the final netlist on every
test, the bump sources), the whole sign-off run, and sign-off's power and IR
drop again at SS and FF, side by side (`make ir-corners`, about 28
minutes). Then it checks that release 1.3's final DEF is the released one
(`make release-def`), builds ECO 1 from that database (`eco-layout`,
`eco-final`, into `build/ite_eco1/`), runs the same own checks on the ECO's
layout and netlist (`eco-checks`), the same-start comparison on every test
from an unknown start and from random values (`eco-same-start`) and its
failing case on release 1.3's netlist (`eco-same-start-release`), and the
ECO's whole sign-off run and its IR drop at SS and FF (`eco-signoff-run`,
`eco-ir-corners`). It runs outside CI. On a fresh clone of a7aa2cd the
release 1.3 steps took 85 minutes on 15 cores, and the ECO steps, run
again there at 9bbfa0a, took 86 minutes beside the release run; most of it is sign-off. Own checks whose miss stands in
`signoff/pending` under a key of the project's own print OPEN instead of
FAIL; since release 1.3 none
of the own checks has such a row. `make final` stops
after the GDS and the views.

`make handoff` then gathers what chip integration receives for release 1.4
into `build/ite_eco1/handoff/`, from ECO 1's final database (`make
handoff-folder` makes release 1.3's in `build/ite/handoff/`): GDS, database, DEF, an abstract drawn over the L,
netlists with and without filler and taps, Liberty and SPEF at SS, TT and FF,
an SDC for each mode with its timing reports, the layout check, IR and scan
reports, the notch pins, the integration notes with the ECO note and a manifest. It reads each SDC back in a fresh
session of the flow's timer and checks the folder, and `make handoff-cases`
shows that check failing on bad inputs. The manifest names the build's
`make signoff` run, or says that the build holds none.
`HANDOFF_REQUIRE_SIGNOFF=1`, for a release, makes `make handoff` fail
unless a whole sign-off run of the same final DEF passed. The run records are
`runs/handoff_first.rst` and `runs/handoff_pass.rst`.
