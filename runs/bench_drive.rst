Bench drive: the engine's inputs from the bench module's own processes
=======================================================================

Release 1.1 stayed open on two gate-level runs of ``test=mixed_lines``,
which ``runs/gatesim_same_start.rst`` traced to the simulator of sign-off's
gate-level runs: Verilator 5.046 kept the netlists' decode of
``ch_in_side[59:58]`` at its value from time zero. This record covers the
change of the bench that avoids the fault, the runs that show it does the
same as before, and sign-off's gate-level runs with it. The RTL, the
constraints and the layout flow are those of release 1.1 (4beeaa0).

The change
----------

The class ``ite_bench`` still writes the members of the interface
``ite_tb_if``, with the same stimulus, drive times, sampling, checks and
window bounds. The engine's inputs are now variables of the module
``ite_tb``: for each input a process copies the member to the variable at
time zero, and then each time the member changes
(``initial begin pin = member; forever begin @(member); pin = member; end
end``). With ``ITE_TB_PORTS_FROM_INTERFACE`` defined, the engine reads the
members straight, as before; only ``make sim-stale-case`` uses that.

A copy that waits ``#0`` before it writes was tried first, on the working
tree before 20db6bc. The smallest case showed no stale edge with it either,
and a first comparison of all 12 tests in both simulators, which then
compared the port traces line by line with no windows, differed from
release 1.1's bench only in ``test=reset``, first at the same sample as the
copy without a delay. That form needs Verilator's ZERODLY warning turned
off, so the copy without a delay was kept.

The smallest case before and after
----------------------------------

``make sim-stale-case`` (CI) builds the bench around nine gates of the lane
pick, ``tests/cases/ite_stale_case.v``, in both forms and starts them from
random values (seed 2). Its lines in the ``make signoff`` run at 8235770::

    sim-stale-case: ports straight from the interface: Verilator 2000 stale of 2000, four-state simulator 0
    sim-stale-case: ports from the bench's drive: Verilator 0 stale of 2000, four-state simulator 0

The target fails when either Verilator count moves off what is expected
(stale edges with the straight ports, none with the bench's drive) or the
four-state simulator shows any.

In the C++ that Verilator writes for the two forms (``build/ite/
sim_stale_case/{straight,drive}/obj``, built by ``make sim-stale-case`` at
8235770), the
decode net ``d_a`` is assigned, apart from its start value, in these
functions:

.. list-table::
   :header-rows: 1

   * - form
     - file
     - functions that assign ``d_a``
   * - ports straight from the interface
     - ``Vite_tb___024root__0__Slow.cpp`` only
     - ``_stl_sequent__TOP__0``, ``_eval_stl`` (settle, at time zero)
   * - ports from the bench's drive
     - ``Vite_tb___024root__0.cpp`` and ``__Slow.cpp``
     - ``_act_sequent__TOP__4``, ``_eval_act`` (every active step), and the
       two settle functions

Old and new bench on the RTL
----------------------------

``make bench-drive-compare`` (in ``make signoff``) runs every test on the
RTL with the bench of 4f6b07d (release 1.1's) and with the new one, in
Verilator from random values (seed 1, both benches built alike) and in the
four-state simulator from an unknown start. Two monitors are bound into the
engine: the port trace of the same-start comparison and
``tb/ite_input_trace.sv``, which writes every change of every input port
with its time. ``scripts/bench_drive_compare.py`` then compares, for each
simulator and test: the reset pin edges; the port traces sample for sample;
every input's changes, their values and times (the last change in a time
step counting, time zero left out); and the bench's own report lines
(``test``, ``note``, ``FIGURE``, ``responses``, ``BENCH``). Its lines in the
``make signoff`` run at 8235770::

    simulator  test         verdict  samples clk/reg/resets     input changes, figures
    verilator  directed     same     28702/3192/5               8954, no figures
    verilator  tamper       same     39495/4392/5               6773, no figures
    verilator  victims      same     80907/8997/5               30575, no figures
    verilator  early_lines  same     38487/4280/5               32533, contended_miss_read_cycles 10.1
    verilator  worst        same     26616/2960/5               13431, worst_miss_read_cycles 22
    verilator  config       same     32184/3579/5               5359, no figures
    verilator  init         same     38380/4268/5               10923, no figures
    verilator  workload     same     35222/3917/5               29314, miss_read_cycles 10.0; hit_latency_cycles 6
    verilator  mixed_lines  same     34080/3790/5               55321, late_miss_read_cycles 10.4; mixed_miss_read_cycles 10.0
    verilator  reset        same     93442/10391/81             83623, no figures
      note: clk: 90854 of 93442 samples identical, 12 in 43 windows after a reset pin edge on its clock's edge, 2576 differ only in words that no valid qualifies; first: sample 38045: ...
    verilator  reset_access same     140655/15641/389           9450, no figures
    verilator  random       same     51383/5714/5               65224, no figures
    four_state directed     same     28243/3141/4               8608, no figures
    four_state tamper       same     39494/4392/4               6773, no figures
    four_state victims      same     81418/9054/4               31383, no figures
    four_state early_lines  same     38486/4280/4               32533, contended_miss_read_cycles 10.1
    four_state worst        same     26615/2960/4               13431, worst_miss_read_cycles 22
    four_state config       same     32183/3579/4               5359, no figures
    four_state init         same     38603/4293/4               11087, no figures
    four_state workload     same     35221/3917/4               29314, miss_read_cycles 10.0; hit_latency_cycles 6
    four_state mixed_lines  same     34079/3790/4               55321, late_miss_read_cycles 10.4; mixed_miss_read_cycles 10.0
    four_state reset        same     94421/10500/80             83799, no figures
      note: clk: 94413 of 94421 samples identical, 6 in 3 windows after a reset pin edge on its clock's edge, 2 differ only in words that no valid qualifies; first: sample 38078: ...
    four_state reset_access same     140654/15641/388           9450, no figures
    four_state random       same     48010/5339/4               61198, no figures
    bench-drive-compare: 24 comparisons, 0 differ or failed, 0 problems

In 11 of the 12 tests every sample of every trace is identical, in both
simulators, and so is every input change and every report line. In
``test=reset`` too, every input change and report line is identical, and
so are the register port's samples and the reset pin edges; but not every
sample at ``clk``:

- ``test=reset`` moves ``rst_n`` at times that can fall on an edge of
  ``clk`` to the picosecond. There the order of events in the simulator
  decides whether the engine sees the reset before or after that edge. With
  release 1.1's bench the member itself was the port, and the port trace
  sampled ``rst_n`` already low at 42,305,001 ps (Verilator); with the
  process between member and port, the edge's processes run first and see
  it still high, so the engine takes the reset one cycle later. The samples
  from such an edge to four periods after it differ: 12 in Verilator, 6 in
  the four-state simulator. The same-start comparison leaves these windows
  out by the same rule (``scripts/gate_same_start.py``).
- After that edge, the cipher port's nonce word differs while
  ``cph_nonce_valid`` is low, until the next nonce is sent (2,576 samples in
  Verilator, 2 in the four-state simulator). No valid qualifies those
  samples, in either run.

The comparison counts and names both kinds and passes them; any other
difference fails it. What it does not show: the order of a reset edge and
a clock edge that fall together is not the same as before, and no test
checks which order the engine takes.

The comparison's bad input, ``make bench-drive-compare-case`` (in ``make
signoff``), is the new bench with each input copied 1 ps after its member
changes; it fails in the four-state simulator on ``test=directed``::

    four_state directed     FAIL     28243/3141/4               8608, no figures
      reset pin edges differ: before 4, after 4
      input ch_in_data differs at change 1: before 2 ps 0000...0000, after 3 ps 0000...0000
      ...
    bench-drive-compare: 1 comparisons, 1 differ or failed, 20 problems
    case bench-drive-compare late drive caught

Sign-off's gate-level runs on release 1.1's layout
--------------------------------------------------

``signoff run signoff/ite.toml --only gatesim -j 8`` with its own output
folder, on the layout of the ``make signoff`` run of 4beeaa0
(``runs/pass_fourth.rst``; its ``8_2_final.def`` has sha256
``93f4a9c7f95e...``), from the working tree of 20db6bc with the two
``tool:`` rows still listed::

    PASS  gatesim      24 of 24 items passed, 1417 s
            note: nothing fails under the pending row ite:gatesim:final/test=mixed_lines in signoff 1.6d: remove the row if its fault is mended
            note: nothing fails under the pending row ite:gatesim:synth/test=mixed_lines in signoff 1.6d: remove the row if its fault is mended

All 96 runs (12 tests, four starts: all ones and seeds 1 to 3, two
netlists) printed BENCH PASS. Every window equals the RTL's, at the same
cycles, from every start on both netlists:

.. list-table::
   :header-rows: 1

   * - window
     - RTL
     - synthesized netlist, 4 starts
     - final netlist, 4 starts
   * - late lines (``test=mixed_lines``)
     - 10.44, cycles 20738 to 26918
     - 10.44, the same cycles
     - 10.44, the same cycles
   * - mixed lines (``test=mixed_lines``)
     - 10.00, cycles 27754 to 33675
     - 10.00, the same cycles
     - 10.00, the same cycles
   * - early lines, set contention (``test=early_lines``)
     - 10.10, cycles 32108 to 38088
     - 10.10, the same cycles
     - 10.10, the same cycles
   * - early lines (``test=workload``)
     - 10.04, cycles 20659 to 26600
     - 10.04, the same cycles
     - 10.04, the same cycles

The two ``tool:`` rows of ``signoff/pending`` were then removed (8235770).

Mutants and coverage with the new bench
---------------------------------------

``signoff run signoff/ite.toml --only mutants,coverage -j 4`` with its own
output folder, on the working tree of 20db6bc::

    PASS  coverage     3 of 3 items passed, 62 s
    PASS  mutants      2 of 2 items passed, 419 s

Lines 99.131% (1483 of 1496), branches 98.943% (655 of 662); mutants 93.3%
of all (28 of 30 caught, 2 proved equivalent) and 90% of control (18 of 20,
2 proved equivalent), the same as release 1.1's. The survivors are 24, 28,
90 and 110, as before (``tb/README.rst``).
