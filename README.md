# Kanazawa-ITE

Kanazawa-ITE is the integrity-tree engine of one DDR5 subchannel in a server
memory encryption controller. It verifies every counter-tree node that it
fetches against its parent's counter with a Carter-Wegman MAC (a GF(2^64)
hash XORed with an AES pad from the neighbouring cipher pipeline), updates the
path on every write, and caches 256 nodes. The block is closed flat in ASAP7
at 900 MHz with 13 SRAM macros, on an L-shaped outline whose notch holds the
cipher pipeline. It has 96,717 placed standard cells, about twice the
50,000 instances that the plan estimated (`doc/specification.rst`, Sizes).

Release 1.5 is the design at commit 7c76173. It mends four faults that
simulation of release 1.4 at its ports showed against `doc/interface.rst`,
in one change of the RTL and one new layout run. `make signoff` on a fresh clone of
7c76173 passed all 13 steps in 134 minutes and ended in SIGNOFF PASS (29
checks passed, the record 24 of 24 within 2%). The release run, `signoff
run signoff/ite.toml --release` once on that build's layout with its own
output folder, ended in SIGNOFF PASS too (29 checks, 69 minutes, beside
`make ir-corners`). `make handoff
HANDOFF_REQUIRE_SIGNOFF=1` on that build, from the clean tree of 7c76173,
built the folder and passed its check (60 items; SDC read-back 20 of 20
figures) with its bad cases caught; the manifest names 7c76173 without
`dirty` and the sign-off run as SIGNOFF PASS on this build's final DEF.
Later commits change only documents, records and two time budgets; among
them, the interface now bounds every `ch_in_ready` stall, also while a
write's update passes its rows (`runs/ch_in_bound.rst`). The
design meets every target of the specification that sign-off and the
project's own checks measure, with the margins below, except the size:
96,717 placed cells against the planned about 50,000, which stands in
`signoff/pending` under the project's own key, outside what sign-off
judges.

![Routed layout: standard cells coloured by unit (lanes red, orange, yellow, green; dispatch blue; lookup violet; node cache magenta; finish cyan), macros grey, the cipher notch at the north-east](doc/layout_routed.png)

The picture is drawn by `scripts/layout_picture.py` from the routed DEF
after the ECO stages (`7_3_setup_eco.def`, before filler) of the layout of
commit 1d40718, which the `make signoff` run of 7c76173 rebuilt byte for byte. The four lanes stand in a row along
the south edge, each over its PLQ file, with the data macros along the
north edge and the tag and root macros in the north-west corner; the
dispatch (blue) fills the band between the data macros and the lanes.

## Release 1.5

- **Initialize requests and `STATUS.idle`.** An initialize taken while the
  engine drained after `enable` was cleared was served and reported done,
  and the stop then wrote a dirty node over it; and `STATUS.idle` fell
  while only initializes ran, so a commit among them was refused. One
  condition, the interface's idle, now gates `STATUS.idle`, the commits and
  the initializes: it counts every read, write and reserved request,
  refused ones included, and no initialize (`doc/design_review.rst`, case
  26).
- **Idle after reset.** `STATUS.idle` rose about 130 cycles after
  `STATUS.ready`, so a commit made as soon as `ready` read 1 was refused.
  The tag walk now sets the lookup's flushed flag, and refused requests no
  longer hold off the sweep, so idle rises on the edge of ready (case 27).
- **Node slots follow `LANES`.** With three lanes, 48 node slots and 16 line
  slots could be owed to 48 queue slots, and `ch_in_ready` waited 149
  cycles on the cipher pipeline. The count is now 16 x `LANES` - 16, which
  is 48 at four lanes, as before (case 28).
- **A register read cut by `rst_n`.** A read whose acknowledge was crossing
  back when `rst_n` came completed with 0 and `aborted` clear. The read
  word is no longer cleared in reset (case 29).
- **ECO 1's reset is in the RTL.** The reset of the request table's counter
  flags, which release 1.4 added by ECO on release 1.3's database, is now a
  line of `rtl/ite_dispatch.sv`. ECO 1's scripts, patch and sign-off
  configuration stay in `eco/` and `signoff/ite_eco1.toml`; they run at
  commit 0d3fa33, and this Makefile no longer includes them.
- **Tests.** Four tests of the bench fail on release 1.4 and pass on the
  mended RTL: `idle_rules`, `reset_commit`, `reset_read` (`make
  bench-rules`, CI) and `late_pads` at three, four and five lanes (`make
  bench-lanes`, CI). Sign-off's bench check takes at most 12 runs, so these
  run outside its list; the same-start comparison of `make signoff` runs
  the first three on both netlists, and `make bench-release-case` runs all
  four on release 1.4's RTL, where each fails for its own fault. Three
  monitors in every test bound the longest `ch_in_ready` stall with a beat
  waiting (16 cycles), the time from `rp_req` to `rp_ack` (16 `reg_clk`
  cycles) and any fall of `fe_req_ready` without `rst_n`. The 12 earlier
  tests keep their stimulus and figures.
- **Layout.** A new run of the unchanged flow on the mended RTL (79,825
  cells after synthesis against release 1.3's 79,836). Every port moves on
  the RTL's cycle in every test on both netlists, from an unknown start
  and from random values (`make gate-same-start-final`).
- **Documents.** The interface, the integration notes and the
  specification give the outcomes that a reader of the ports had to guess:
  the idle rule, the bring-up order, the channel and register-port bounds,
  the reset values of each register, the initialize's ordering, the node's
  cache set and the throughput streams. The change was reviewed from the
  interface, the specification and the change alone, with an internal
  monitor of the idle conditions beside every test at three to five lanes
  and beside random traffic, and no fault in the RTL was found
  (`doc/design_review.rst`).

The figures below come from the `make signoff` run of 7c76173 on a fresh
clone (final DEF sha256 `ac5d3c1f906d...`, the same as the working build's),
and release 1.4's from `runs/eco1_reset.rst`.

| figure | release 1.4 (9bbfa0a) | release 1.5 (7c76173) |
|---|---|---|
| the bench's four new tests | fail (`idle_rules` at cycle 2875, `reset_commit` at 201, `reset_read` at 8510, `late_pads` at three lanes with 152 cycles of `ch_in_ready` low) | pass (`late_pads`: 4, 0 and 0 cycles at three, four and five lanes) |
| standard cells after synthesis (sign-off's count) | 80,817 (patched release 1.3) | 79,825 |
| placed standard cells | 95,622 (16,361 um2) | 96,717 (16,428 um2) |
| utilization of the L after routing | 59.78% | 59.94% |
| sign-off setup slack at SS | +31.6 ps | +7.8 ps |
| sign-off hold slack at SS, TT and FF | +24.7, +13.1, +7.5 ps | +26.1, +13.8, +7.8 ps |
| clk skew and insertion at SS (flow's check) | 42.9 and 326.3 ps | 30.2 and 324.0 ps |
| static IR drop at TT, VDD and VSS | 0.70% and 1.05% | 0.70% and 1.05% |
| static IR drop at SS and FF, VDD and VSS | 0.86% and 1.30%; 0.58% and 0.88% | 0.86% and 1.29%; 0.58% and 0.87% |
| power on the workload at TT | 67.7 mW | 67.9 mW |
| SLVT share of the final cells | 12.0% | 12.4% |
| mutants caught, all and control | 93.3%, 90% | 90%, 95% |
| throughput windows, early, late, mixed and contended (cycles a read) | 10.04, 10.44, 10.00, 10.10 | the same cycles |

The run record is `runs/interface_mend.rst`.

### Targets and results of release 1.5

Layout figures are sign-off's, after extraction with propagated clocks, 5%
derates and the specification's uncertainty, from the sign-off run of
that `make signoff` run, unless a row names the flow's own check. Paths through the
macros rest on typical-only views and are estimates, and so are power and
IR drop, which take the specification's macro powers.

| target | specification | measured | margin | status |
|---|---|---|---|---|
| core clock at SS, both modes | 1.111 ns | sign-off: worst setup slack +7.8 ps (func, SS; 36 of 36 slack items), from `ch_in_side[59]` to lane 3's `lane_free` | +7.8 ps | met |
| hold at SS and FF | no violation | sign-off: +26.1 ps at SS, +13.8 ps at TT, +7.8 ps at FF | +7.8 ps | met |
| clock skew, every corner and mode | 80 ps (design target 65 ps) | flow's check: clk 30.2 ps at SS, 29.0 at TT, 30.3 at FF, the same in func and shift; sign-off's clocks check passes (port skew 12.4 ps at SS, clock slew 31.6 ps of 60) | 49.8 ps at SS | met |
| clock insertion delay, every corner and mode | 350 ps (design target 330 ps) | flow's check: clk 324.0 ps at SS, 265.1 at TT, 237.5 at FF | 26.0 ps at SS | met |
| static IR drop, every rail | 2% of the corner's supply | sign-off: VDD 0.86%, VSS 1.29% of 0.63 V at SS; 0.70% and 1.05% of 0.70 V at TT; 0.58% and 0.87% of 0.77 V at FF | 0.71 points at SS | met (estimate) |
| clock nets root to gates on M6/M7 | zero violations | 132 trunk nets to 1,845 gates, none off M6/M7 outside the pin windows | | met |
| padding at cells with five or more signal pins | zero violations | 48,914 padded cells, none short | | met |
| one M6/M7 track in four empty | zero violations | 462,162 shapes checked, none on a reserved track | | met |
| router, DRC and LVS | no violation | 0 router markers, opens or shorts; DRC 0 outside the 9 rules that stock blocks also break (160,711 markers there, not judged); LVS passes with the macros as black boxes | | met |
| SLVT share | at most 32% | 12.4% of the final cells | 19.6 points | met |
| read that misses every level | one per 10 cycles | 10.0 cycles; late lines 10.4, mixed 10.0, with set contention 10.1 (bench bound 10.2) | | met |
| L0 hit to counter response | 6 cycles | 6 cycles | | met |
| outline | frozen at 51,300 to 51,360 um2 | 248.184 by 206.820 um, 51,329 um2 | | met |
| utilization after routing | at most 60% of the L (the floorplan check) | 59.94% (51.14% at the floorplan) | 0.06 points | met |
| placed instances | about 50,000 | 96,717 placed cells | | missed: see What is open |
| SRAM macros | 13 | 13 | | met |
| testbench | every run passes | sign-off: 12 of 12 runs on the RTL, gate-level runs 24 of 24 items; `make bench-rules` 3 of 3 and `make bench-lanes` 3 of 3 on the RTL; the same-start comparison matches the RTL at every port on all 15 tests, on the synthesized and the final netlist, from an unknown start and from random values (60 netlist runs) | | met |
| mutants | 85% of all, 70% of control | 90% (27 of 30), 95% (19 of 20); survivors 7, 24, 30 and 90, each with its reason in `tb/README.rst` | | met; survivors listed |
| coverage of lines and branches | 90% | 99.1% and 98.9% | | met |
| scan shift through every chain | 16 chains | every chain shifts as stitched in the final netlist | | met |
| no control output unknown after reset | four-state, RTL and netlists | pass from an unknown and three random starts, on the RTL and the final netlist | | met |
| equivalence | proof | sign-off's equiv check (the final netlist against the synthesized one) passes; its rtl check proves 21,571 of 21,581 registers' next states and passes the other 10 on 64 random runs of 20,000 cycles; `make equiv-rtl` (CI) proves the synthesized netlist equal to Yosys's reading of the RTL | | met |
| power on the workload | none | 67.9 mW at TT | | estimate |

## Earlier releases

| release | commit | change | record |
|---|---|---|---|
| 1.4 | 9bbfa0a | ECO 1 on release 1.3's routed database: the core reset clears the request table's counter flags, which kept both netlists from losing `ch_in_ready` from an unknown start; 80 AND gates, nothing moved | `runs/eco1_reset.rst` |
| 1.3 | 075f2c5 | area recovery on the frozen outline: the lane multiplier by Karatsuba's method, 59.76% after routing | `runs/area_recovery.rst` |
| 1.2 | 8235770 | the bench drives each input from a variable of its top module, so that Verilator follows every input of a netlist; time budgets on every own run (b3f1b8a) | `runs/bench_drive.rst`, `runs/time_budgets.rst` |
| 1.1 | 4beeaa0 | the same-start comparison of the RTL and the netlists; SIGNOFF OPEN on two `tool:` rows of the gate-level runs | `runs/gatesim_same_start.rst`, `runs/pass_fourth.rst` |
| 1.0 | 3db6d92 | the first closed layout and its hand-off folder; SIGNOFF OPEN on the gate-level runs, listed | `runs/pass_third.rst`, `runs/handoff_pass.rst` |

Each release's targets table and closing runs are in its record and in the
README of its commit.

## What is open

- **The size.** 96,717 placed cells against the plan's about 50,000. The
  lanes take about 8,530 cells each, the plan's figure, and the rest of the
  engine about 45,700 against 16,000, mostly the request table's 80 parent
  counters of 56 bits with their read multiplexers and the finish unit's
  three 16-deep FIFOs (`doc/specification.rst`, Sizes, and its area plan,
  which judges both). Neither is padded or cut. The locked limit of 100,000
  cells applies to the synthesized netlist with a factor of 1.5, so
  sign-off's size check passes and cannot show this miss, which stands in
  `signoff/pending` under the project's own key.
- **Utilization after routing is at its bound.** The routed layout fills
  59.94% of the L, 0.06 points (about 24 um2) under the floorplan check's
  60%. The same flow gave 59.76% on release 1.3's RTL, with 126 fewer clock
  gates after splitting (`runs/interface_mend.rst`). An ECO that adds about 24 um2,
  some 300 buffers, would fail the check.
- **Thin timing margins.** Setup at SS keeps +7.8 ps in sign-off's timing,
  on the path from `ch_in_side[59]` through the fill's lane pick to lane
  3's `lane_free` (release 1.4: +31.6 ps on the same input's path to
  `rotate_mask`). Hold at FF keeps +7.8 ps. Both are met, and no ECO was
  run for them.
- **Port bounds from derivation.** The interface's bound on a
  `ch_in_ready` stall, 16 cycles plus 56 for each write outstanding in it
  (`runs/ch_in_bound.rst`), and its 16 `reg_clk` cycles to `rp_ack` rest on
  reasoning over the RTL, not on a proof. The bench's monitors count every
  stall and access in every test, and saw at most 7 cycles on `ch_in` and
  5 or 6 `reg_clk` cycles. No test holds `ch_in_ready` low across a whole
  update: the record's measurement found at most two of an update's rows
  inside one stall. The bench's monitor fails any stall above 16 cycles,
  writes or not, which is tighter than the interface.
- **Surviving mutants.** Sign-off's mutant run in `make signoff` at 7c76173 leaves
  four, 7, 24, 30 and 90, within the bars, each with the reason that no
  port-visible test kills it (`tb/README.rst`): a reset value of
  `slot_started` that is never read before its slot is allocated; a lost
  reset on the dispatch's input valid that only a reset shorter than the
  specification's minimum could show; a pin written on a lookup result that
  the commit always rewrites; and the order in which the write port copies
  two waiting buffers, which the specification leaves free. Which mutants
  sign-off proves equivalent can differ between runs.
- **Proofs that leave something out.** Sign-off's `rtl` check proves
  21,571 of 21,581 registers' next states and leaves the other 10,
  `lane_load` bits of the four lanes' PLQ, to 64 random runs of 20,000
  cycles. `make equiv-place` compares the placed netlist with synthesis's
  own reference, since against Yosys's reading it had no answer after 600
  s. No proof compares runs from the same start; the same-start comparison
  does that in simulation.
- **Unset words in the lanes' queues.** Two words that reset leaves unset
  stay unknown inside the RTL from an unknown start: a free slot's ready
  flag in `ite_plq`, which the event match computes from slot fields that no
  entry has written, and the candidate's ID while no candidate is valid.
  Both are gated off every port by flags that reset clears, and the
  same-start comparison shows every port of both netlists on the RTL's
  cycle from an unknown start, but another netlist of the same RTL could
  pass them on. They are risks, not shown faults.
- **Idle lags the input register by a cycle.** The review of the change
  found that a commit can be taken in the cycle in which a refused read or a
  reserved request enters the table. Such a request changes nothing that a
  commit touches, so nothing shows at the ports, and no change was made.
- **Outputs not from a register.** The wide data outputs leave straight
  from registers, but `ch_mreq_valid`, `ch_wb_valid` and `ch_in_ready` pass
  through two or three gates (`doc/integration.rst`, Outputs and their
  registers).
- **A reset edge on a clock edge.** `test=reset` moves `rst_n` at times
  that can fall on an edge of `clk` to the picosecond. Whether the engine
  takes such an edge or the next one is decided by the simulator's order of
  events (`runs/bench_drive.rst`). No test checks which; the comparisons
  leave four periods after such an edge out and count them, and
  `test=reset_read` moves its falls off the edges.
- **Budgets not tried on a slower machine.** The time budgets rest on four
  times the runs measured here; no run was made on a machine at a third of
  our speed. The Murphi models keep the requirements' five-minute limit,
  and the runs of `make handoff` have no budget.
- **Not in CI.** The Murphi models (`make model`) run outside CI, and their
  last runs are recorded in `model/README.rst`. `make bench-drive-compare`,
  `make bench-release-case` and their bad inputs run in `make signoff`
  only, since they take earlier sources from the repository's history, and
  so do the layout after placement, its checks and the same-start
  comparison of the final netlist.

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
| `eco/` | ECO 1 of release 1.4 on release 1.3's routed database: the RTL patch, its layout stages and make rules, which run at commit 0d3fa33 |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | the sign-off configuration (`ite.toml`), the specification's locked limits, the bump sources and the pending list; `ite_eco1.toml` is ECO 1's, which runs at 0d3fa33 |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv`, the figures that sign-off's record check compares |
| `tests/` | the model's tests; `tests/cases/` test inputs and unit benches written here |

## Building and testing

The project needs the installed `signoff` command (the sign-off), the tools
listed in `tools/README.rst`, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME`. `build/` is where every result goes.

The test command, which CI runs, is:

    make ci

It runs the sign-off's lock, design, bench, mutant and coverage checks, the
reference model's tests, the four-state reset check, synthesis, the check
that the wide data outputs leave straight from registers, the equivalence
of the synthesized netlist against Yosys's reading of the RTL, the
same-start comparison of the RTL and the synthesized netlist with its bad
case, the simulator fault's smallest case, the layout through detailed
placement with the layout gate's bad-input cases, the grid's IR check at
the slow, typical and fast corners with its bad case, the equivalence of
the placed netlist, the early sign-off on the placed DEF and the floorplan
and scan check, the bad input of the time budgets, the proof of the hash
lane's multiplier and the lane's unit bench, each with its bad case, and
the bench's runs outside sign-off's list (`make bench-rules`, `make
bench-lanes` and its bad case), 22 steps, and ends with a line `N passed,
N failed`. It passed 22 of 22 in 24 minutes on fresh clones of 9555cee and
9ee18fb on 15 cores, each beside a sign-off run. `tools/README.rst` says which tool runs each step.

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
RTL (`make bench-drive-compare` and its bad input) and runs the new tests
on release 1.4's RTL, where each must fail (`make bench-release-case`). It
then rebuilds everything from a clean checkout to GDS and the hand-off
views (GDS, abstract LEF, timing models and SPEF at both corners, netlist,
SDC in `build/ite/layout/views/`), runs the project's own checks on the
final layout (scan shift through every chain, the three rule proofs,
utilization, skew and insertion in every mode and corner, SLVT share, the
four-state reset check of the final netlist, the same-start comparison of
the RTL with the synthesized and the final netlist on every test from an
unknown start and from random values, the bump sources), the whole
sign-off run, and sign-off's power and IR drop again at SS and FF, side by
side (`make ir-corners`). It runs outside CI. On a fresh clone of 7c76173 it passed 13 of 13 steps in 134 minutes on 15 cores; most of it is the same-start comparison of the final netlist and sign-off. Own checks
whose miss stands in `signoff/pending` under a key of the project's own
print OPEN instead of FAIL; none of the own checks has such a row. `make
final` stops after the GDS and the views.

`make handoff` then gathers what chip integration receives into
`build/ite/handoff/`: GDS, database, DEF, an abstract drawn over the L,
netlists with and without filler and taps, Liberty and SPEF at SS, TT and FF,
an SDC for each mode with its timing reports, the layout check, IR and scan
reports, the notch pins, the integration notes and a manifest. It reads each
SDC back in a fresh session of the flow's timer and checks the folder, and
`make handoff-cases` shows that check failing on bad inputs. The manifest
names the build's `make signoff` run, or says that the build holds none.
`HANDOFF_REQUIRE_SIGNOFF=1`, for a release, makes `make handoff` fail
unless a whole sign-off run of the same final DEF passed. The run records are
`runs/handoff_first.rst` and `runs/handoff_pass.rst`.
