Second whole sign-off run: the lane rules on the new layout
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
39ffdbe, brought to 8811e13 before its sign-off step (the commits between
change only documents and ``signoff/pending``). It rebuilt the design from
the RTL to GDS on 8 threads and passed the project's own steps: the shift
simulation of all 16 chains, the three rule proofs, utilization, the clock
check in every mode and corner, SLVT, the four-state reset check of the
final netlist and the bump sources. The sign-off run then ended in SIGNOFF
FAIL with 26 checks passed and two failed::

    FAIL  electrical   7 of 13 items passed, 1303 s
            fail slew/func/SS: 8 pins over; worst u_finish.cph_nonce[5]$_DFF_P_/D 0.4565 ns (at most 0.32),
                 hold19297/A 0.3832 ns (at most 0.32)
    FAIL  gatesim      22 of 24 items passed, 1924 s
            fail final/test=mixed_lines: fails from seed1, seed2, seed3, ones: BENCH FAIL: cycle 24432:
                 miss stream: no L3 pair has had its set refilled at slot 180 (116 refills done, 26 missed)
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL ite (not signed off): 26 passed; failed: gatesim, electrical

Everything else passed, the goals included: ``bench_miss_read_cycles`` 10
(the window gave 10.03 cycles a read), hit latency 6 and the die area of
51,329 um2. The figures of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +41.4 ps (func, SS, data macro 3 into ``u_fill.stage_data[247]``)
   * - hold slack, worst
     - +7.3 ps (FF); +30.4 ps at SS
   * - clock skew and latency, sign-off's own
     - 34.8 ps of skew, 280.4 ps mean arrival at SS; port skew 17.6 ps
       against 55.6 ps
   * - IR drop at TT
     - VDD 0.70%, VSS 1.05% (7.32 mV at a tag macro) against 2%
   * - power on the workload
     - 68.6 mW, 52.3 mW of it the macros' estimates
   * - router and DRC
     - 0 router markers, 0 opens, 0 shorts; DRC 0 outside the 9 rules that
       stock blocks also break (162,066 markers there, not judged)
   * - coverage
     - 99.1% of lines, 98.9% of branches
   * - mutants
     - 93.3% of all (28 of 30), 90% of control (18 of 20); survivors 24,
       28, 90 and 110, whose reasons ``tb/README.rst`` gives
   * - placed cells
     - 113,615, 18,145 um2

The slew misses are nets that routing made long behind weak drivers: a
rebuffer before the cipher nonce register, a flop's QN that drives two
hold buffers, and a few nets in the dispatch unit. The flow's extraction
showed the same 7 nets. The routed ECO at SS (``7_3_setup_eco.tcl``) now
puts a BUFx6f beside the driver of each such net, legalizes the new
buffers alone and routes their nets again. On that layout sign-off's
``electrical`` passed 13 of 13 items and ``slack`` 36 of 36 (setup
+41.4 ps, hold +8.1 ps), in a run of those two checks only.

The gate-level failure is the bench's. Its late-line window chooses each
slot's addresses so that the cache set of an earlier L3 pair is refilled
before that pair comes back, and counts a refill only once the ports have
shown it. From a random start the window ran out of refilled pairs at slot
180 and stopped with 312 reads, fewer than its 500. The early and mixed
windows passed on every netlist and start. The bench was changed at that
cause; the next whole run is ``pass_third.rst``.

``make ir-corners`` ran sign-off's power and IR at SS and FF on this
layout too; its figures are in ``ir_corners.rst`` and the README.
