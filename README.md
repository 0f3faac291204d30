# Kanazawa-ITE

Kanazawa-ITE is the integrity-tree engine of one DDR5 subchannel in a server
memory encryption controller. It verifies every counter-tree node that it
fetches against its parent's counter with a Carter-Wegman MAC (a GF(2^64)
hash XORed with an AES pad from the neighbouring cipher pipeline), updates the
path on every write, and caches 256 nodes. The block is closed flat in ASAP7
at 900 MHz, with about 50,000 placed instances and 13 SRAM macros, on an
L-shaped outline whose notch holds the cipher pipeline.

This design is not signed off. It is laid out at full size to GDS with no
router violation and timing met after extraction, but the whole sign-off
run leaves misses open, listed below and in `signoff/pending`. The figures
come from the runs named in `runs/`, at the commits given there.

![Routed layout: standard cells coloured by unit (lanes red, orange, yellow, green; dispatch blue; lookup violet; node cache magenta; finish cyan), macros grey, the cipher notch at the north-east](doc/layout_routed.png)

The picture is drawn by `scripts/layout_picture.py` from the routed DEF
after the ECO (`7_2_eco.def`, before filler) of the `make signoff` run at
5c10817.

## RTL freeze

The RTL is frozen as of commit 82a650a. From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
frozen netlist fixes the outline at 52% utilization: a bounding box of
248.184 by 206.820 um (W = 1.2 H, 51,329 um2) with the notch corner at
(148.932, 113.670), so the notch takes 40% of the width and 45% of the
height, and 40,137 um2 of core in the L (`doc/specification.rst`, Outline
at RTL freeze; `flow/settings.tcl` keeps it).

## Targets and results

Layout figures come from `make signoff SIGNOFF_FLAGS=--record` on a fresh
clone of commit 5c10817 (`runs/pass_first.rst`); later commits change
documents, and the power grid with its IR checks, whose figures on a new
layout are in `runs/ir_corners.rst`. Timing is after extraction with
propagated clocks, 5% derates and the specification's uncertainty; paths
through the macros rest on typical-only views and are estimates.

| target | specification | measured | status |
|---|---|---|---|
| core clock at SS | 1.111 ns | sign-off: worst setup slack +111.0 ps over both modes and all corners (36 of 36 slack items); the flow's own extraction: +91.0 ps | met |
| hold at SS and FF | no violation | sign-off: worst hold slack +1.7 ps (FF, from `scan_in[8]`); the flow's: +10.9 ps at SS, +2.6 ps at FF | met |
| placed instances | about 50,000 | 101,676 placed cells (87,885 after synthesis) | missed: see below |
| SRAM macros | 13 | 13 | met |
| utilization at the floorplan | 52% over the L | 52.00% of 40,137 um2 (59.5% after routing) | met |
| outline | W = 1.2 H, notch 40% by 45% | 248.184 by 206.820 um, notch at (148.932, 113.670) | met; frozen |
| clock skew and insertion, every corner and mode | 80 ps, 350 ps | clk: 79.9 and 341.4 ps at SS, 68.1 and 278.1 ps at TT, 62.7 and 246.8 ps at FF, the same in func and shift | met, with 0.1 ps of skew to spare |
| clock nets root to gates on M6/M7 | zero violations | 132 trunk nets to 1,273 gates, none off M6/M7 beyond 0.2 um of a pin | met |
| padding at cells with five or more signal pins | zero violations | 48,827 padded cells, none short | met |
| one M6/M7 track in four empty | zero violations | 456,354 shapes checked, none on a reserved track | met |
| router, DRC and LVS | no violation | 0 router markers; DRC 0 outside the 10 rules that stock blocks also break (117,591 markers there, not judged); LVS passes with the macros as black boxes | met |
| static IR drop | 2% a rail | 12.16 mV, 1.74% of 0.7 V at the workload's 61.9 mW, fed at the bump sources | met |
| SLVT share | at most 32% | 4.7% of the final cells | met |
| read that misses every level | one per 10 cycles | 11 cycles | missed |
| L0 hit to counter response | 6 cycles | 6 cycles | met |
| testbench | every run passes | 12 of 12 runs on RTL; 24 of 24 gate-level runs on the synthesized and final netlists | met |
| mutants | 85% of all, 70% of control | 93.3% (28 of 30), 95% (19 of 20) | met; 3 survivors listed |
| coverage of lines and branches | 90% | 98.5% and 98.4% | met |
| scan shift through every chain | 16 chains | every chain shifts as stitched in the final netlist | met |
| no control output unknown after reset | four-state, RTL and netlists | pass from an unknown and three random starts | met |

## What is open

- **Sign-off.** `make signoff` on a fresh clone of 5c10817 passed all 8 of
  its steps, and the sign-off run ended in SIGNOFF OPEN: 27 checks pass and
  the only failure is the goal `bench_miss_read_cycles`, which stands in
  `signoff/pending`. The design is therefore not signed off. The checks
  that did not apply: antenna (ASAP7 has no antenna rules), frozen, rebuilt,
  levels and faults (none configured), and the record, which this run wrote
  (`runs/signoff.csv`).
- **Clock margins.** After the ECO that gave two far registers their own
  clock buffer, skew at SS is 79.9 ps against 80 and insertion 341.4 ps
  against 350. Each change of the tree stage moved skew by up to 17 ps, so
  any later change of the layout must be checked against these.
- **Size.** The netlist has 87,885 cells against the plan's 50,000. The lanes
  are about 10,400 cells each, as the design review predicted, but the rest
  of the engine is about 45,000 against 16,000. The dispatch unit alone has
  about 17,900 cells and 7,400 registers, mostly the request table's 80
  parent counters of 56 bits and the multiplexers that read them, and the
  three 16-deep FIFOs of the finish unit add more. `runs/synth_lanes.rst`
  has the counts for three, four and five lanes; LANES stays at four, the
  only count with 13 macros and a 10-cycle lane budget. The locked limit of
  100,000 cells is twice the plan's size, so sign-off's size check passes and
  cannot show this miss.
- **Miss throughput.** 11 cycles a read against 10 (listed in
  `signoff/pending`). Lanes and `ch_in` both run at full load at 10 cycles,
  so every idle lane cycle counts. A trace found the lanes' fixed start
  order starving high slots; with a rotating pick (commit 82a650a) the
  measured window gives 10.3 cycles, and what remains is structural: at
  full load only one lane's fill buffer is free when an object arrives, and
  requests live 162 to 164 cycles against the 160 that 16 IDs allow.
- **Grid and clock tree.** Sign-off's IR check at SS found the grid of
  5c10817 over the limit (13.52 mV on VSS, 2.15% of 0.63 V, at the tag
  macros). The M8 and M9 mesh is now 1.6 um straps every 6 um for each net,
  and on a new layout sign-off's drop is 1.20% at SS (`runs/ir_corners.rst`).
  The grid change moved the detailed placement, and on that layout the
  clock tree misses its limits at SS (skew 100.4 ps, insertion 376.6 ps)
  and TT, and one router patch breaks the trunk rule, so the tree needs
  margin before the next `make signoff`.
- **Lane placement.** The lanes are placed without guides, and the layout
  does not show the plan's row of lanes, each around its own PLQ file. The
  hash lanes gather in the east (centroids at x = 167 to 224 um), while the
  PLQ logic of every lane sits with the dispatch unit in the west centre
  (x = 70 to 101 um), and the PLQ files of lanes 2 and 3 stand at x = 147
  and 197 um, away from both. Timing is met with this placement.
- **Surviving mutants.** Three mutants survive within the bars, each with
  the reason that no port-visible test kills it: a lost reset on the
  dispatch's input valid that only a reset shorter than the specification's
  minimum could show; a pin written on a lookup result that the commit
  always rewrites (equivalent by reading, not proved); and a commit with
  dirty victims that no longer waits for queued writebacks, which changes
  only when such a request may commit, an order that the specification
  leaves free. The fourth survivor of the last pass is now killed by
  `init_against_claim` in `test=init`.
- **Noticed.** The equivalence proofs of `make equiv` and `make equiv-place`
  pass only with the RTL's x taken as any value, because `ite_lookup` and
  `ite_finish` read past the end of a range (`tools/README.rst`).
  Sign-off's own equivalence checks pass.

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
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | the model's tests; `tests/cases/` test inputs and unit benches written here |

## Building and testing

The project needs the installed `signoff` command (the sign-off), the tools
listed in `tools/README.rst`, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME`. `build/` is where every result goes.

The test command, which CI runs, is:

    make ci

It runs the sign-off's lock, design, bench and mutant checks, the reference
model's tests, the four-state reset check, synthesis, the layout through
detailed placement with the layout gate's bad-input cases, the grid's IR
check at the slow, typical and fast corners with its bad case, the equivalence
of the placed netlist, the early sign-off on the placed DEF and the
floorplan and scan check, and ends with a line `N passed, N failed`. It takes
about ten minutes. `tools/README.rst` says which tool runs each step.

`make model` runs the Murphi models (outside CI).

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views (GDS, abstract LEF, timing models and SPEF at both corners,
netlist, SDC in `build/ite/layout/views/`), then runs the project's own
checks on the final layout (scan shift through every chain, the three rule
proofs, utilization, skew and insertion in every mode and corner, SLVT
share, the four-state reset check of the final netlist, the bump sources),
the whole sign-off run, and sign-off's power and IR drop again at SS and FF
(`make ir-corners`, about 40 minutes). It runs outside CI and takes about
an hour and a half on 15 cores, most of it in sign-off. `make final` stops
after the GDS and the views.

`make handoff` then gathers what chip integration receives into
`build/ite/handoff/`: GDS, database, DEF, an abstract drawn over the L,
netlists with and without filler and taps, Liberty and SPEF at SS, TT and FF,
an SDC for each mode with its timing reports, the layout check, IR and scan
reports, the notch pins and a manifest. It reads each SDC back in a fresh
session of the flow's timer and checks the folder, and `make handoff-cases`
shows that check failing on bad inputs. The manifest names the build's
`make signoff` run, or says that the build holds none.
`HANDOFF_REQUIRE_SIGNOFF=1`, for a release, makes `make handoff` fail
unless a whole sign-off run of the same final DEF passed. The run records are
`runs/handoff_first.rst` and `runs/handoff_pass.rst`.
