Interface mend: idle, initialize refusal, node slots and the register read word
===============================================================================

Release 1.4 (0d3fa33, release 1.3 with ECO 1) was simulated at its ports
against ``doc/interface.rst`` with four and three lanes, and four faults
showed (``doc/design_review.rst``, cases 26 to 29):

- An initialize taken while the engine drained after ``enable`` was
  cleared, or while the stop still wrote dirty rows back, was served and
  reported done, and the stop could then write a dirty node over it. And
  with 200 initializes sent while idle, ``STATUS.idle`` fell and a root
  commit among them was refused. The dispatch refused an initialize only
  while ``enable`` was 1, and formed idle from every table entry and from
  the writeback unit's idle, which counted initialize writes.
- ``STATUS.idle`` rose about 130 cycles after ``STATUS.ready``, so the
  bring-up's first commit was refused in 5 of 8 resets. The lookup's
  flushed flag reset to 0 and was cleared whenever the dispatch did not
  ask for a sweep, which it did not until the cycle after the walk, nor
  while any entry was valid, refused ones included. Idle then waited for
  a sweep of all 64 sets.
- With ``LANES`` = 3, ``NODE_SLOTS`` stayed 48, so 48 node slots and 16
  line slots could be owed to the 48 slots of three lanes' queues, and
  with late pads ``ch_in_ready`` stayed low for 149 cycles.
- The register read word's clock gate opened in reset, so a read whose
  acknowledge was already crossing to ``reg_clk`` completed with 0, and
  the port then dropped its request, so no ``aborted`` followed.

The change
----------

One RTL commit (1d40718) mends all four:

- ``ite_dispatch``: an initialize is refused unless ``STATUS.idle`` is 1
  and ``enable`` 0. Idle is ``enable`` 0, the flushed flag, no read, write
  or reserved request in the table or the input register (refused ones
  included) and the writeback unit idle, which now leaves initialize
  writes out. The sweep request leaves refused requests out and no longer
  waits for the walk.
- ``ite_lookup``: the last cycle of the walk sets the flushed flag, since
  the walk leaves every row invalid and clean.
- ``ite``, ``ite_dispatch``, ``ite_lookup``: ``NODE_SLOTS`` = 16 x
  ``LANES`` - 16, with the reservation counter's width from it (6 bits at
  three and four lanes, 7 at five).
- ``ite_regs``: the read word's gate no longer opens in reset.
- ``ite_dispatch``: the counter flags' reset of ECO 1 (``eco/ite_eco1.patch``)
  is in the source.

Synthesis gave 79,825 cells by sign-off's count, against 79,836 for release 1.3's RTL. Since the
RTL changed in several units, the block was laid out afresh with the
unchanged flow rather than by ECO on release 1.4's database.

Tests
-----

Each test was run on release 1.4's RTL (release 1.3's sources with ECO 1's
patch) and on the mended RTL, in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - test
     - release 1.4
     - mended RTL
   * - ``idle_rules``
     - ``BENCH FAIL: cycle 2875 (3196666): refused initialize of L0 node at 0012344bd940 wrote its node``
     - ``BENCH PASS``
   * - ``reset_commit``
     - ``BENCH FAIL: cycle 201 (223700): after power-up: the first STATUS read that shows ready shows idle 0 (00000006)``
     - ``BENCH PASS``
   * - ``reset_read``
     - ``BENCH FAIL: cycle 8510 (9463700): read of 0x0104 cut by rst_n 16.1 ns after rp_req rose returned 00000000, expected 000042d3, and aborted is clear``
     - ``BENCH PASS``; 43 of 66 cut reads returned their word and 23 were reported aborted, for ``ROOT_LO`` and for ``ID``
   * - ``late_pads``, three lanes
     - ``BENCH FAIL: cycle 8900 (9896466): ch_in_ready low for 17 cycles with a beat waiting, above the bound of 16`` (152 cycles in all)
     - ``BENCH PASS``, 4 cycles at most (0 at four and five lanes)

``make bench-release-case`` repeats the left column in ``make signoff``.
Sign-off's design check refused 15 runs in ``design.json`` (at most 12), so
the three four-lane tests run in ``make bench-rules`` and in the same-start
comparison, outside sign-off's list. On the synthesized netlist from an
unknown start, ``reset_read`` first failed at its third reset: that
``rst_n`` fall came on a rising edge of ``clk`` to the picosecond, and the
netlist took the next edge. The test now moves such a fall 100 ps past the
edge, and the three tests then matched the RTL on the synthesized netlist
from an unknown start and from random values (9 runs).

The monitors that every test now carries gave, on the mended RTL at four
lanes, at most 5 cycles of ``ch_in_ready`` low with a beat waiting (7 in
``reset`` and ``reset_commit`` at three lanes), 5 or 6 ``reg_clk`` cycles
from ``rp_req`` to ``rp_ack``, and no fall of ``fe_req_ready``.

Layout
------

The flow, its scripts and its settings did not change. From the floorplan
to the GDS the run took under 6 minutes. Global routing ended without
overflow and detailed routing without markers. The flow's timing of the
routed block::

    before the setup ECO
    slow  setup WNS     17.6 ps  TNS        0.0 ps   hold WNS     24.0 ps  TNS        0.0 ps
    fast  setup WNS    208.8 ps  TNS        0.0 ps   hold WNS      2.9 ps  TNS        0.0 ps
    after the setup ECO, 0 cells swapped
    slow  setup WNS     17.6 ps  TNS        0.0 ps   hold WNS     24.0 ps  TNS        0.0 ps

``make layout-checks`` on the final layout::

    trunk: PASS  132 trunk nets to 1845 clock gates, 54799 shapes read, 0 routing elements off M6/M7 outside pin windows
    padding: PASS  48914 padded cells of 182 masters, 0 sides short of 1 site
    tracks: PASS  462162 shapes on M6/M7 checked, 0 on reserved tracks
    utilization: 59.94 % here against 51.14 % at the floorplan (+8.80 points); standard cells 16428.1 um2 against 12813.4 um2 (+28.2 %)
    clock check func slow passed: clk skew 30.2 ps insertion 324.0 ps over 21506 sinks, reg_clk skew 12.1 ps insertion 120.0 ps over 87 sinks
    slvt: PASS  12.4 % of 96717 standard cells, limit 32 %

The utilization after routing, 59.94%, is 0.06 points under the check's
60%, where release 1.3's RTL gave 59.76% in the same flow. The clock gate
stage split the gates by location into 1,538 groups (1,193 copies added),
and the trunk check counts 1,845 gates against 1,719 at release 1.3. The
synthesized netlist is 11 cells smaller than release 1.3's, so the growth
comes from the layout of the same logic, not from the change.

Sign-off
--------

``make signoff`` on a fresh clone of 7c76173 rebuilt the same layout
(``8_2_final.def`` sha256 ``ac5d3c1f906d...``, the working build's byte for
byte) and ran every step: 13 of 13 passed in 134 minutes, among them ``bench-release-case``, the layout checks, the four-state reset check of the final netlist, the same-start comparison and ``ir-corners`` (SS: 0.86% and 1.29%; FF: 0.58% and 0.87%). Its sign-off run::

    PASS  slack        36 of 36 items passed, 1142 s
    PASS  gatesim      24 of 24 items passed, 1992 s
    PASS  ir           2 of 2 items passed, 2301 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path is an input path, ``ch_in_side[59]`` to lane 3's
``lane_free`` through the fill's lane pick, at +7.8 ps, where release 1.4's
worst path ran from the same input to ``rotate_mask`` at +31.6 ps. The
input's budget of 555 ps leaves about 0.5 ns of the period for the decode
and the pick. The path meets timing, so no ECO ran. The worst hold path is ``rp_wdata[4]`` into
the port's held word, +7.8 ps at FF.

The same-start comparison of the final netlist (``make
gate-same-start-final``) ran 15 tests, the 12 of ``design.json`` and the
three new ones, on both netlists from an unknown start and from random
values: 75 runs, 15 of them the RTL's reference runs, 0 failed, with the
throughput windows on the RTL's cycles. Its longest run,
the final netlist's ``reset_access`` from random values, took 1,938.8 s of
its 2,700 s budget (release 1.3: 634.3 s for the longest), so the budgets of
the synthesized and the final netlist became 1,800 and 7,800 s, four times
the longest run (396b925).

The release run, ``signoff run signoff/ite.toml --release`` with its own
output folder on that build's layout, ended in SIGNOFF PASS with the same
29 checks in 69 minutes, beside ``make ir-corners``. ``make handoff
HANDOFF_REQUIRE_SIGNOFF=1`` from the same clean tree passed its 60 items and
its SDC read-back (20 of 20 figures), and the manifest names 7c76173 without
``dirty``.

Sign-off's mutant run drew 31 mutants of all logic and 22 of control and
left four survivors, 7, 24, 30 and 90 (90% and 95%); ``tb/README.rst``
gives each one's reason.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (9bbfa0a)
     - release 1.5 (7c76173)
   * - standard cells after synthesis (sign-off's count)
     - 80,817
     - 79,825
   * - placed standard cells
     - 95,622 (16,361 um2)
     - 96,717 (16,428 um2)
   * - utilization after routing
     - 59.78%
     - 59.94%
   * - sign-off setup slack at SS
     - +31.6 ps
     - +7.8 ps
   * - sign-off hold slack at SS, TT and FF
     - +24.7, +13.1, +7.5 ps
     - +26.1, +13.8, +7.8 ps
   * - clk skew and insertion at SS (flow's check)
     - 42.9 and 326.3 ps
     - 30.2 and 324.0 ps
   * - static IR drop at TT, VDD and VSS
     - 0.70% and 1.05%
     - 0.70% and 1.05%
   * - static IR drop at SS and FF, VDD and VSS
     - 0.86% and 1.30%; 0.58% and 0.88%
     - 0.86% and 1.29%; 0.58% and 0.87%
   * - power on the workload at TT
     - 67.7 mW
     - 67.9 mW
   * - SLVT share
     - 12.0%
     - 12.4%
   * - mutants, all and control
     - 93.3%, 90%
     - 90%, 95%
   * - throughput windows (cycles a read)
     - 10.04, 10.44, 10.00, 10.10
     - the same, on the same cycles

What was not run
----------------

No ECO was tried on release 1.4's database. The bound of 16 cycles on
``ch_in_ready`` holds, by the reasoning in ``doc/interface.rst``, while no
write's update passes its rows through the fill; with an update, reasoning
alone puts a stall at about 43 cycles in the worst case, and no test drives
that case. The monitor of every test counts those cycles too and stayed at
7 or below.
