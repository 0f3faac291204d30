# Kanazawa-ITE

Kanazawa-ITE is the integrity-tree engine of one DDR5 subchannel in a server
memory encryption controller. It verifies every counter-tree node that it
fetches against its parent's counter with a Carter-Wegman MAC (a GF(2^64)
hash XORed with an AES pad from the neighbouring cipher pipeline), updates the
path on every write, and caches 256 nodes. The block is closed flat in ASAP7
at 900 MHz, with about 50,000 placed instances and 13 SRAM macros, on an
L-shaped outline whose notch holds the cipher pipeline.

This design is not signed off. The figures below come from the runs named
in `runs/`, at the commit given in each row.

![Placed layout at commit 2dc11af: standard cells coloured by unit (lanes red, orange, yellow, green; dispatch blue; lookup violet; node cache magenta; finish cyan), macros grey, the cipher notch at the north-east](doc/layout_placed.png)

The picture is drawn from the placed DEF by `scripts/layout_picture.py`.

## Targets and results

Figures from `make ci` on a fresh clone of commit 2dc11af (`runs/place_ci.rst`),
and the sign-off bench and mutant checks of the same run; coverage from the
CI's sign-off step run again at eb34c1f, whose RTL and testbench are those of
2dc11af. Timing before the
clock tree is at SS with ideal clocks and estimated wires, so it is an
estimate; the macros' views are typical only.

| target | specification | measured | status |
|---|---|---|---|
| core clock at SS | 1.111 ns | setup WNS +155.1 ps, TNS 0 after detailed placement | met at placement; not routed |
| hold at SS and FF | no violation | -7.2 ps before the clock tree | open: after the tree |
| placed instances | about 50,000 | 101,215 (87,885 cells after synthesis) | missed: see below |
| SRAM macros | 13 | 13 | met |
| utilization at the floorplan | 52% over the L | 52.00% of 40,137 um2 (57.2% after placement) | met |
| outline | W = 1.2 H, notch 40% by 45% | 248.184 by 206.820 um, notch at (148.932, 113.670) | met; outline not frozen |
| static drop of the grid before routing | 1.5% a rail | VDD 1.40%, VSS 1.18% of 0.70 V (1.56% of 0.63 V) | open: borderline at SS supply |
| read that misses every level | one per 10 cycles | 11 cycles | missed |
| L0 hit to counter response | 6 cycles | 6 cycles | met |
| SLVT share | at most 32% | 3.1% at synthesis | met at synthesis |
| testbench | every run passes | 11 of 11 runs | met |
| mutants | 85% of all, 70% of control | 93.3% (28 of 30), 90% (18 of 20) | met; 4 survivors listed |
| coverage of lines and branches | 90% | 98.5% and 98.4% | met |
| equivalence of the placed netlist | proved | equivalent, scan_en held 0 | met |
| early sign-off (constraints, taps) | pass | lock, placement, sdc, constrained, exceptions pass | met |
| three manufacturability rules | zero violations on the routed database | applied by script; proofs need routing | open |
| clock skew and insertion | 80 ps, 350 ps | 109.6 ps and 408.6 ps at SS after global route (`runs/cts_trunk.rst`, working tree before 23af690) | open |

## What is open

The design is placed at full size but not routed, so nothing of the layout
is signed off yet. These items are open:

- **Size.** The netlist has 87,885 cells against the plan's 50,000. The lanes
  are about 10,400 cells each, as the design review predicted, but the rest
  of the engine is about 45,000 against 16,000. The dispatch unit alone has
  about 17,900 cells and 7,400 registers, mostly the request table's 80
  parent counters of 56 bits and the multiplexers that read them, and the
  three 16-deep FIFOs of the finish unit add more. `runs/synth_lanes.rst`
  has the counts for three, four and five lanes; LANES stays at four, the
  only count with 13 macros and a 10-cycle lane budget.
- **Miss throughput.** 11 cycles a read against 10 (listed in
  `signoff/pending`). Lanes and `ch_in` both run at full load at 10 cycles,
  so every idle lane cycle counts. A trace found the lanes' fixed start
  order starving high slots; with a rotating pick (commit 82a650a) the
  measured window gives 10.3 cycles, and what remains is structural: at
  full load only one lane's fill buffer is free when an object arrives, and
  requests live 162 to 164 cycles against the 160 that 16 IDs allow.
- **Clock tree.** A balanced trunk (8 cells and 176 um from the root to
  every tap) meets skew and insertion at placement, but after global route
  a few dozen registers of scattered gated groups arrive late, giving
  109.6 ps of skew and 408.6 ps of insertion at SS (`runs/cts_trunk.rst`).
- **Routing.** A first detailed route met timing after extraction at both
  corners (SS setup +64.9 ps, hold +8.1 ps) but left 840 router violations,
  almost all at the cipher pins against the notch's routing blockage and
  around one PLQ macro's pin edge under the power straps
  (`runs/route_first.rst`). GDS, the whole sign-off run, the rule proofs on
  a routed database and the RTL freeze are not done. Coverage runs in CI.
- **Grid drop.** 1.40% of the typical supply, 1.56% of the slow corner's.
- **Protocol counterexamples as tests.** The Murphi models found four
  faults in the protocol as first written (`model/README.rst`). The first
  (a write that stops at its first hit) is exercised by the testbench's
  writes after reads; the other three are races between a failure and late
  node arrivals, ID reuse and victim choice that no run targets yet.
- **Tests not yet written.** The testbench checks the behaviour that
  `doc/interface.rst` defines; it does not cover gaps between the two beats
  of a `ch_in` object or a reset from a random start state (the four-state
  reset check covers that at the ports). Four mutants survive within the
  bars: a lost reset on the dispatch's input valid that only a reset
  shorter than the specification's minimum could show, a pin written on a
  lookup result that the commit always rewrites (equivalent by reading, not
  proved), a commit with dirty victims that no longer waits for queued
  writebacks, and an initialize that can take metadata-queue room while a
  lookup commits, which a sweep of 64 settings never caught
  (`build/ci/so/mutants/mutants.csv` after `make ci`).

Sign-off is the installed `signoff` command, which the project needs but
does not contain; only SIGNOFF PASS counts as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` our own macro and clock-gate cell models |
| `tb/` | the top-level self-checking testbench and its neighbour models |
| `model/` | the Python reference model and the two Murphi protocol models |
| `doc/` | the specification, the interface, the integration notes and the design review table |
| `flow/` | constraints by mode, the floorplan-to-placement stages and their settings, the notch pin order |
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
detailed placement with the layout gate's bad-input cases, the equivalence
of the placed netlist, the early sign-off on the placed DEF and the
floorplan and scan check, and ends with a line `N passed, N failed`. It takes
about ten minutes. `tools/README.rst` says which tool runs each step.

`make model` runs the Murphi models (outside CI).
