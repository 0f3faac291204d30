# Time budgets of the own checks' runs, in seconds
#
# Every run of a simulator, a solver or the timer inside one of our own
# checks goes through scripts/timed_run.py, which stops the run at its
# budget and fails the check, and each check prints every run's time beside
# its budget. Sign-off's own runs keep the limits of the sign-off command.
#
# A budget is four times the longest run of its kind that we measured,
# rounded up to whole five minutes: three times leaves room for a machine
# at a third of the speed, and the fourth share for one that is busy. The
# five-minute floor covers a compile on a loaded file system. Measured on
# 15 cores at 8235770 (runs/pass_fifth.rst, make ci of the same commit) and
# again with these budgets (runs/time_budgets.rst).
#
# The simulator runs were not made shorter. The four-state simulator takes
# as long with two or four threads as with one (test=config on the final
# netlist from random values: 157, 157 and 162 s, with the same port
# trace), so each run now has one thread and the checks run twice as many
# side by side. Its fast two-state forms took 133 s there but 10 GB, and a
# cache of the compile saves only its 10 s. The longest tests (reset,
# reset_access) are sequences from time zero, and splitting them would
# change what they test.

TIMED_RUN = $(PYTHON) scripts/timed_run.py

# Same-start comparison (scripts/gate.mk), one test on one design. Longest
# runs of make signoff at 7c76173, 15 tests from an unknown start and from
# random values with 12 runs side by side: RTL 3.9 s (reset), synthesized
# netlist 418.1 s (reset, random values) and final netlist 1,938.8 s
# (reset_access, random values). Release 1.3's runs, every test from random
# values only, took 4.2, 248.9 and 642.9 s.
BUDGET_GATE_RTL := 300
BUDGET_GATE_SYNTH := 1800
BUDGET_GATE_FINAL := 7800

# Bench drive comparison: a Verilator build of either bench took 16 s, and
# no run of a test on the RTL more than 4 s.
BUDGET_BENCH_BUILD := 300
BUDGET_BENCH_RUN := 300

# The bench's runs outside design.json's list on the RTL, and their bad
# cases (scripts/bench_extra.mk): 0.8 to 1.9 s each, build included.
BUDGET_BENCH_LANES := 300

# Four-state reset check, one start: RTL 0.2 s, final netlist 12.2 s.
BUDGET_XPROP := 300

# Scan shift simulation of the final netlist, and each broken-chain case:
# under 10 s.
BUDGET_SCAN_SIM := 300

# The simulator fault's smallest case: each Verilator build, run and
# four-state run, under 30 s.
BUDGET_SIM_CASE := 300

# Equivalence, each job: the synthesized netlist against the RTL took 55 s
# in make ci and 77 s in runs/gatesim_same_start.rst, the placed one 23 s.
# The job's own wall-clock limit is the budget, and the run gets one more
# minute, so that the prover's own stop is reported.
BUDGET_EQUIV := 600

# Timer and grid checks of the layout: each stage gate under 5 s, each IR
# drop run 3 s, each clock check 14 s, the rule proofs 15 s.
BUDGET_LAYOUT_CHECK := 300

# The reference model's tests: 0.6 s.
BUDGET_MODEL_TEST := 300

# The hash lane's multiplier proof, each job: the lane against its
# schoolbook copy took 2.5 to 3.6 s in nine runs on a machine with a load of
# 4 to 7, the bad case 0.5 s. The job's own wall-clock limit is the budget,
# and the run gets one more minute, as in the equivalence jobs above.
BUDGET_CLMUL_PROOF := 300

# The hash lane's unit bench, compile and run: 0.1 s at most, per seed and
# for the bad case.
BUDGET_HASH_LANE := 300
