Gate-level runs from the same start: the cause of the late-line window on the netlists
======================================================================================

Sign-off's gate-level runs of ``test=mixed_lines`` failed or slowed the late-line
throughput window on the netlists of the closing layout (commit 3db6d92, ``pass_third.rst``),
while the RTL repeats its run to the cycle from any start. This record traces the first
difference, finds its cause and shows what the netlists do once they are simulated
faithfully. The netlists are those of the closing run's build at 3db6d92; the RTL and the
bench are unchanged since then.

Method
------

- The RTL bench and the synthesized netlist, each built by Verilator 5.046 with the same
  options as sign-off's gate-level runs, run ``test=mixed_lines`` from all ones
  (``+verilator+rand+reset+1``). A probe bound into the bench writes the ports at every
  rising edge of ``clk``, and a second one the 332 control registers of the fill, the
  dispatch, the finish unit and the four lanes (4,450 bits, paired by name; a netlist flop
  holds its register's value).
- The first differing register leads to the fill's lane pick. Its input cone in the
  netlist (232 nets) is dumped in the middle of that cycle, and each net's value is checked
  against its own gate's function of its inputs' values.
- The same netlists then run in the four-state simulator from an unknown start and from
  random starts (``make gate-same-start``, ``make gate-same-start-final``).

First difference
----------------

The ports agree until cycle 21093, where the RTL sends a nonce and the netlist does not
(``cph_nonce_valid``; the netlist sends it at cycle 21100)::

    rtl     21093 r1 fe 01 2000000000055403 | 01 0900000000000000 | mq 11 0e00001234400c00 | in 11 | wb 01 .. | n 1 0000000001340500 0
    netlist 21093 r1 fe 01 2000000000055403 | 01 0900000000000000 | mq 11 0e00001234400c00 | in 11 | wb 01 .. | n 0 000000123463fbc0 0

The registers agree until the edge at the end of cycle 21086, where the fill picks another
lane for the first beat of a read line for entry 10 (``stage_kind`` 01, ``stage_id`` 1010
after the edge). Before the edge both runs hold the same values (RTL | netlist)::

    21086 g_lane[0..3].u_plq.lane_free   1 1 1 1 | 1 1 1 1
    21086 g_lane[0..3].u_plq.lane_load   1 0 0 0 | 1 0 0 0
    21086 u_fill.current_lane            0001    | 0001
    21086 u_fill.rotate_mask             1110    | 1110
    21086 u_dispatch.e_ctr_valid[10]     11111   | 11111
    21087 u_fill.current_lane            0010    | 0001     <<<
    21087 u_fill.rotate_mask             1100    | 1110     <<<
    21087 g_lane[0].u_plq.lane_free      1       | 0        <<<
    21087 g_lane[1].u_plq.lane_free      0       | 1        <<<

Entry 10's counter has arrived (``e_ctr_valid[10][4]``), so the line can start on arrival
and goes to the free lane with the least ready work after lane 0: lane 1, as the RTL
picks. The netlist picks lane 0, the lane with the most work, as if the counter were
missing.

Cause
-----

Evaluated from the values of its inputs, the netlist's cone of ``u_fill.current_lane``
gives lane 1, as the RTL does; the same function, checked against the RTL's on 20,000
random values of the lane frees and loads, the rotation, the side band's kind and entry
and the counter flags (the rest of its 63 inputs as at cycle 21086), never differs. In the simulation, two nets of the cone hold values that their
own gates do not give:

- the outputs of cells ``_17743_`` (``~ch_in_side[59] | ch_in_side[58]``) and ``_17744_``
  (``~ch_in_side[58] | ~ch_in_side[59]``) of the synthesized netlist, the decode of the side
  band's entry bits for the counter flags of ``entry_counter_valid[side_id][4]``;
- mid-cycle at cycle 21086, ``ch_in_side[59:58]`` is 10, so they ought to be 0 and 1; they
  are 1 and 0, their values for 11, which is also their value at time zero from all ones.
  Sampled through cycles 21083 to 21089 they never move while the side band does.

The model that Verilator builds computes these two nets in its time-zero (settle) code
only, and in none of the functions that run after time zero; of the 35,193 nets of the
netlist that it keeps as variables, every other one is computed in both. They read nothing but ``ch_in_side``, which the
bench writes through its virtual interface from a class. The final netlist's model shows
the same two nets (cells ``_17744_`` and ``remap18926`` there) computed at time zero
only. The nets therefore keep their start value: from all ones the decode reads every
entry as 11 or 10, the fill takes some read lines for lines without their counter and
sends them to the busiest lane, and from cycle 21086 on the dispatch takes reads on other
cycles than on the RTL. From a random start the stuck value differs, which is why the
netlists' runs depend on their start and the RTL's do not.

This is a fault of the simulator, not of the netlist: the fill's decode is a function of
an input port alone, and the netlist computes it as the RTL does.

Smallest case
-------------

``tests/cases/ite_stale_case.v`` is the engine's port list around nine gates of the same
shape (the two decode gates, the mux of the counter flags and the lane flop), written for
the case; ``tests/cases/ite_stale_probe.sv`` compares, at every falling edge of ``clk``,
the decode with the same function of the bench's ``ch_in_side``. ``make sim-stale-case``
builds it with the project's bench in Verilator (``--binary --timing --x-initial unique
--x-assign unique``) and runs ``test=directed`` from random values (seed 2), and runs the
same files in the four-state simulator as a control. On this machine::

    STALE first at 1000 ns: ch_in_side[59:58] 00, decode 10
    STALE checked 2000 falling edges, 2000 with a stale decode      (Verilator 5.046)
    STALE checked 2000 falling edges, 0 with a stale decode         (four-state simulator)

With seeds 1, 4 and 5 the start value happens to equal the bench's, and Verilator shows
no stale decode. Small benches of our own that write an interface member from a class
through a virtual interface, with the same nine gates, did not show the fault: it needs
the project's bench around it, which was not reduced further.

After: the netlists in the four-state simulator
-----------------------------------------------

The four-state simulator runs the same bench on the netlists from an unknown start and
from random starts of every register of the engine. ``make gate-same-start`` (CI, the
synthesized netlist) and ``make gate-same-start-final`` (sign-off, the synthesized and the
final netlist on every test) compare the port traces with the RTL's sample for sample.
The script on the closing build's netlists (``--tests mixed_lines --starts x``)::

    test           design   start     verdict   seconds  windows (name first-last cycles a read)
    mixed_lines    rtl      x         reference 1.8      lines late 20738-26918 10.44; lines mixed 27754-33675 10.00
    mixed_lines    synth    x         same      8.4      lines late 20738-26918 10.44; lines mixed 27754-33675 10.00
    mixed_lines    final    x         same      5.9      lines late 20738-26918 10.44; lines mixed 27754-33675 10.00

``make gate-same-start`` on the synthesized netlist of this commit's RTL (the same
netlist, byte for byte), with a random start as well::

    mixed_lines    synth    random:1  same      178.9    lines late 20738-26918 10.44; lines mixed 27754-33675 10.00
    early_lines    rtl      x         reference 2.5      lines early, contended 32108-38088 10.10
    early_lines    synth    x         same      6.2      lines early, contended 32108-38088 10.10
    early_lines    synth    random:1  same      141.1    lines early, contended 32108-38088 10.10

So both netlists take every read on the RTL's cycle, and the late-line window holds its
592 reads at 10.44 cycles a read as on the RTL. The figures of the sign-off build are in
``pass_fourth.rst``.

The bad input: a copy of the synthesized netlist with the two decode cells held at the
values that Verilator kept from all ones (``scripts/netlist_stuck.py``; ``make
gate-same-start-case``) fails the comparison, and reproduces in the four-state simulator
the figures of Verilator's gate-level run::

    mixed_lines    stuck    x         FAIL      8.1      lines late 20738-27201 10.92; lines mixed 28114-34036 10.00
      differs from the RTL at clk in 13072 of 34043 samples, first at 23455973 ps (edge 21093 of the RTL's
      trace): cph_nonce.nonce - against 04000000000000000000000001340500; cph_nonce.valid 0 against 1
      differs from the RTL at reg_clk in 121 of 3786 samples, first at 30063701 ps (edge 3006 of the RTL's
      trace): rp.req 0 against 1

The late-line window from 20738 to 27201 at 10.92 cycles a read is what Verilator's run
of the synthesized netlist gave from all ones, to the cycle, and the first difference
falls on the same port and edge, 21093: the stuck decode accounts for the whole of it.

The equivalence checks
----------------------

``make equiv-place`` had passed in CI on the placed netlist of the same RTL.
Its proof, like that of ``make equiv``, claims that every power-up of the
netlist acts, after the reset, as some power-up of the golden, with the
registers free; it does not compare runs from the same start, which is the
comparison above. Its golden is ``ref.v``, the reference that synthesis
writes of its own reading of the RTL, so a misreading of the RTL by
synthesis would stand on both sides. ``make equiv-rtl`` now takes as golden
the RTL as Yosys's ``read_slang`` reads it, independent of synthesis, and the
synthesized netlist passed it in 77 s (``EQUIVALENT (exit 0)``, mode replace,
registers free). The placed netlist against that golden had no answer after
600 s and was stopped, so ``equiv-place`` keeps ``ref.v``.

The netlist with the decode held, against the same golden and job
(``budget_wall_s`` 1,500), ended without a proof::

    diagnosis: points that differ, with registers paired by name or behaviour (15):
      g_lane_reg[0].u_plq.lane_free[0]:data, g_lane_reg[1].u_plq.lane_free[0]:data, ... and 11 more
    diagnosis: suspect: _18745_ (AND4x1_ASAP7_75t_L) net _14935_, should be the complement
      of the golden's u_fill.arrive_ready; a change here can mend all
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end of its wall budget

Exit 2 fails the make target like a difference, and the diagnosis names the
lane pick's ``arrive_ready``, the net behind the held decode. Modes that pair
registers one to one (``registers: paired``, ``mode: strict``) refused both
this netlist and the good one for registers without a partner, so the job
stays in mode replace.

What stays open
---------------

Sign-off's gate-level runs stay in Verilator, so the two ``gatesim`` rows of
``signoff/pending`` stay, with reasons that start with ``tool:``. The same-start
comparison in the four-state simulator stands in for them, and ``make sim-stale-case``
fails once the fault no longer shows, as the sign that those rows are to be tried again.

Afterwards
----------

With the bench's drive of release 1.2 (``bench_drive.rst``), sign-off's
gate-level runs of both netlists pass from every start, and the two
``tool:`` rows were removed from ``signoff/pending``.
