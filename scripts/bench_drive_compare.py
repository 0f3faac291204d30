#!/usr/bin/env python3
"""Runs two versions of the bench on the RTL and shows that they drive and see the same.

The two benches differ only in how the engine's inputs are driven. Each test runs on the
RTL with both, in Verilator (from the start values that a flag gives, the same for both)
and in the four-state simulator (from an unknown start), with two monitors bound into the
engine: the port trace (tb/ite_port_trace.sv: handshakes at every rising edge of clk,
the register port at every falling edge of reg_clk, and the reset pin edges) and the input
trace (tb/ite_input_trace.sv: every change of every input port, with its time).

For each simulator and test the 'after' bench has to show, against the 'before' bench:
  - the same reset pin edges, and the same port trace sample for sample. A sample whose
    line is not identical is counted and named in a note, and passes only in two cases:
    it lies in a window after a reset pin edge that falls on its clock's edge (the rule
    of scripts/gate_same_start.py: there the simulator's order of events decides whether
    the engine takes that edge or the next), or it differs only in a word that its valid
    (for rp_rdata, rp_ack) qualifies in neither run;
  - the same input changes: for each port the values that it takes and when, where several
    changes of one port in one time step count as the last, and time zero, before the
    bench's first drive, is left out;
  - the same lines of the bench's own report (test, note, FIGURE, responses, BENCH), and
    BENCH PASS. The FIGURE lines of monitors that only the 'after' bench has (--after-only)
    are left out of that comparison, but each must be in every run of the 'after' bench.
Builds and runs each have a time budget (--build-budget, --run-budget, from
scripts/budgets.mk), and the report gives every build's and run's time against it.
A run fails when a simulator or a build fails or reaches its budget, when a trace is missing or
empty or holds a line that does not parse, or when anything above differs. The report
names the first difference of each kind.
"""

import argparse
import json
import os
import re
import shlex
import sys
from concurrent.futures import ThreadPoolExecutor

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_same_start import (GROUPS, REG_GROUPS, TraceError, ambiguous_windows, compared_fields,  # noqa: E402
                             parse_line, read_async)
import timed_run  # noqa: E402

REPORT = re.compile(r"^(test |note: |FIGURE |responses: |BENCH )")
INPUT_LINE = re.compile(r"(\d+) (\w+) ([0-9a-fA-FxXzZ]+)")


class CompareError(Exception):
    pass


def run_command(command, log_path, cwd, budget_s):
    status, seconds = timed_run.run(command, budget_s, log_path, cwd)
    return status, open(log_path, errors="replace").read(), seconds


def write_file_list(path, files):
    with open(path, "w") as stream:
        for name in files:
            if not os.path.isfile(name):
                raise SystemExit("no such file: %s" % name)
            stream.write(os.path.abspath(name) + "\n")
    return os.path.abspath(path)


def trace_lines(path):
    if not os.path.isfile(path):
        raise CompareError("%s: no trace was written" % path)
    lines = [line.rstrip("\n") for line in open(path) if line.strip() and not line.startswith("#")]
    if not lines:
        raise CompareError("%s: the trace is empty" % path)
    return lines


def input_changes(path):
    """For each port, the list of (time, value) after time zero, one per time step, changes only."""
    if not os.path.isfile(path):
        raise CompareError("%s: no input trace was written" % path)
    last_in_step = {}
    order = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = INPUT_LINE.fullmatch(line.strip())
            if not match:
                raise CompareError("%s:%d: not an input change: %s" % (path, number, line.strip()))
            key = (int(match.group(1)), match.group(2))
            if key not in last_in_step:
                order.append(key)
            last_in_step[key] = match.group(3).lower()
    if not order:
        raise CompareError("%s: the input trace is empty" % path)
    changes = {}
    for time_ps, port in sorted(order):
        if time_ps == 0:
            continue
        value = last_in_step[(time_ps, port)]
        series = changes.setdefault(port, [])
        if not series or series[-1][1] != value:
            series.append((time_ps, value))
    return changes


def first_line_difference(before, after):
    for index, (a, b) in enumerate(zip(before, after)):
        if a != b:
            return "line %d: before '%s', after '%s'" % (index + 1, a, b)
    if len(before) != len(after):
        return "before has %d lines, after %d" % (len(before), len(after))
    return None


def compare_trace(before_path, after_path, groups, windows):
    """Sample by sample. Returns (counts, first real difference or None, first difference of any kind)."""
    a, b = trace_lines(before_path), trace_lines(after_path)
    counts = {"samples": len(b), "identical": 0, "window": 0, "held": 0, "differ": 0}
    first = None
    first_any = None
    if len(a) != len(b):
        first = "before has %d samples, after %d" % (len(a), len(b))
    for index, (line_a, line_b) in enumerate(zip(a, b)):
        if line_a == line_b:
            counts["identical"] += 1
            continue
        where = "sample %d: before '%s', after '%s'" % (index + 1, line_a, line_b)
        first_any = first_any or where
        try:
            record_a = parse_line(line_a, index + 1, before_path, groups)
            record_b = parse_line(line_b, index + 1, after_path, groups)
        except TraceError as error:
            raise CompareError(str(error))
        time_ps = int(record_a["time"])
        if record_a["time"] == record_b["time"] and any(low <= time_ps <= high for low, high, _, _ in windows):
            counts["window"] += 1
        elif (record_a["time"] == record_b["time"] and record_a["rst_n"] == record_b["rst_n"]
              and compared_fields(record_a, groups) == compared_fields(record_b, groups)):
            counts["held"] += 1
        else:
            counts["differ"] += 1
            first = first or where
    return counts, first, first_any


def compare_runs(before, after, after_only=()):
    """Returns (problems, notes, counts) for two finished runs of one test.

    A port trace sample counts as the same when its line is identical. Two kinds of other
    samples are counted and reported but do not fail: those in the windows after a reset
    pin edge that falls on its clock's edge (scripts/gate_same_start.py), where the order
    of events in the simulator decides whether the engine takes that edge or the next,
    and those whose only difference is a word that its valid (for rp_rdata, rp_ack) does
    not qualify in either run.
    """
    problems = []
    notes = []
    counts = {}
    windows = []
    try:
        edges_a = read_async(before["trace"] + ".async")
        edges_b = read_async(after["trace"] + ".async")
        if edges_a != edges_b:
            problems.append("reset pin edges differ: before %d, after %d" % (len(edges_a), len(edges_b)))
        counts["resets"] = len(edges_b)
        windows = ambiguous_windows(edges_a, [{"time": t} for t in (l.split()[0] for l in trace_lines(before["trace"]))],
                                    [{"time": t} for t in (l.split()[0] for l in trace_lines(before["trace"] + ".reg"))])
    except (TraceError, CompareError) as error:
        problems.append(str(error))
    for suffix, label, groups in (("", "clk", GROUPS), (".reg", "reg_clk", REG_GROUPS)):
        try:
            trace_counts, first, first_any = compare_trace(before["trace"] + suffix, after["trace"] + suffix,
                                                           groups, windows)
        except CompareError as error:
            problems.append(str(error))
            continue
        counts[label] = trace_counts["samples"]
        if trace_counts["identical"] != trace_counts["samples"]:
            notes.append("%s: %d of %d samples identical, %d in %d windows after a reset pin edge on its clock's edge, "
                         "%d differ only in words that no valid qualifies; first: %s"
                         % (label, trace_counts["identical"], trace_counts["samples"], trace_counts["window"],
                            len(windows), trace_counts["held"], first_any))
        if first:
            problems.append("port trace at %s differs in %d samples, first at %s" % (label, trace_counts["differ"], first))
    try:
        a, b = input_changes(before["inputs"]), input_changes(after["inputs"])
        counts["input changes"] = sum(len(v) for v in b.values())
        for port in sorted(set(a) | set(b)):
            series_a, series_b = a.get(port, []), b.get(port, [])
            if series_a != series_b:
                index = next((i for i, (x, y) in enumerate(zip(series_a, series_b)) if x != y),
                             min(len(series_a), len(series_b)))
                show = lambda s: "%d ps %s" % s[index] if index < len(s) else "none"
                problems.append("input %s differs at change %d: before %s, after %s"
                                % (port, index + 1, show(series_a), show(series_b)))
    except CompareError as error:
        problems.append(str(error))
    report_a = [line for line in before["text"].splitlines() if REPORT.match(line)]
    report_b = [line for line in after["text"].splitlines() if REPORT.match(line)]
    for name in after_only:
        own = [line for line in report_b if line.split()[:2] == ["FIGURE", name]]
        if not own:
            problems.append("the after bench printed no FIGURE %s" % name)
        report_b = [line for line in report_b if line not in own]
    counts["report lines"] = len(report_b)
    counts["figures"] = [line for line in report_b if line.startswith("FIGURE ")]
    difference = first_line_difference(report_a, report_b)
    if difference:
        problems.append("bench report differs: %s" % difference)
    return problems, notes, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, help="design.json, for the RTL files, the bench's top and its files")
    parser.add_argument("--models", nargs="+", required=True, help="own models of the macros")
    parser.add_argument("--monitors", nargs="+", required=True, help="the port trace and the input trace modules")
    parser.add_argument("--before", nargs="+", required=True, help="the files of the earlier bench, in order")
    parser.add_argument("--after", nargs="+", help="the files of the later bench; design.json's bench by default")
    parser.add_argument("--tests", required=True, help="comma-separated bench tests")
    parser.add_argument("--after-only", default="",
                        help="comma-separated FIGURE names that only the after bench prints")
    parser.add_argument("--verilator-build", default="",
                        help="command with {files}, {top} and {dir} that builds {dir}/bench; empty: no Verilator runs")
    parser.add_argument("--verilator-start", default="", help="run-time flags of Verilator's start values")
    parser.add_argument("--simulator", default="", help="four-state simulator command with {files} and {top}; empty: none")
    parser.add_argument("--period-ns", default="1.111")
    parser.add_argument("--build-budget", type=int, required=True, help="seconds for one Verilator build")
    parser.add_argument("--run-budget", type=int, required=True, help="seconds for one run of a test")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.build_budget <= 0 or args.run_budget <= 0:
        raise SystemExit("a budget must be positive")
    timed_run.stop_on_signals()

    design = json.load(open(args.design))
    bench = design["bench"]
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    benches = {"before": list(args.before), "after": list(args.after or bench["files"])}
    tests = [t for t in args.tests.split(",") if t]
    if not tests:
        raise SystemExit("no tests")
    simulators = []
    if args.verilator_build:
        simulators.append("verilator")
    if args.simulator:
        simulators.append("four_state")
    if not simulators:
        raise SystemExit("no simulator")

    file_lists = {}
    for name, files in benches.items():
        file_lists[name] = write_file_list(os.path.join(out, "%s.f" % name),
                                           list(args.models) + design["files"] + files + list(args.monitors))

    failures = []
    binaries = {}
    if "verilator" in simulators:
        def build(name):
            build_dir = os.path.join(out, "verilator_%s" % name)
            os.makedirs(build_dir, exist_ok=True)
            words = {"files": file_lists[name], "top": bench["top"], "dir": build_dir}
            command = [part.format(**words) for part in shlex.split(args.verilator_build)]
            status, _, seconds = run_command(command, os.path.join(build_dir, "build.log"), out, args.build_budget)
            binary = os.path.join(build_dir, "bench")
            print("build verilator %s: status %s, %s" % (name, status, timed_run.describe(seconds, args.build_budget)))
            if status != 0 or not os.path.isfile(binary):
                return name, None, "Verilator build of the %s bench failed: %s (%s)" % (name, status, build_dir)
            return name, binary, None

        with ThreadPoolExecutor(max_workers=2) as pool:
            for name, binary, problem in pool.map(build, benches):
                binaries[name] = binary
                if problem:
                    failures.append(problem)

    jobs = [(simulator, test, name) for simulator in simulators for test in tests for name in benches]

    def run(job):
        simulator, test, name = job
        run_dir = os.path.join(out, simulator, test, name)
        os.makedirs(run_dir, exist_ok=True)
        trace = os.path.join(run_dir, "ports.txt")
        inputs = os.path.join(run_dir, "inputs.txt")
        for path in (trace, trace + ".reg", trace + ".async", inputs):
            if os.path.exists(path):
                os.remove(path)
        plusargs = ["+test=%s" % test, "+period_ns=%s" % args.period_ns, "+port_trace=%s" % trace,
                    "+input_trace=%s" % inputs]
        if simulator == "verilator":
            if binaries.get(name) is None:
                return job, "not built", "", 0.0, trace, inputs
            command = [binaries[name]] + shlex.split(args.verilator_start) + plusargs
        else:
            words = {"files": file_lists[name], "top": bench["top"]}
            command = [part.format(**words) for part in shlex.split(args.simulator)] + plusargs
        status, text, seconds = run_command(command, os.path.join(run_dir, "sim.log"), run_dir, args.run_budget)
        return job, status, text, seconds, trace, inputs

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = {job: rest for job, *rest in pool.map(run, jobs)}

    failed = 0
    print("bench drive comparison: before %s; after %s" % (" ".join(args.before), " ".join(benches["after"])))
    print("time budgets: %d s a build, %d s a run; the seconds column gives the before and after runs" % (args.build_budget, args.run_budget))
    print("%-10s %-12s %-8s %-16s %-26s %s" % ("simulator", "test", "verdict", "seconds b/a", "samples clk/reg/resets",
                                                "input changes, figures"))
    longest = (0.0, None)
    for simulator in simulators:
        for test in tests:
            runs = {}
            problems = []
            times = []
            for name in benches:
                status, text, seconds, trace, inputs = results[(simulator, test, name)]
                times.append("%.1f" % seconds)
                if seconds >= longest[0]:
                    longest = (seconds, "%s %s %s" % (simulator, test, name))
                if status != 0:
                    problems.append("%s bench: the simulator ended with %s" % (name, status))
                if not re.search(r"^BENCH PASS$", text, re.M):
                    problems.append("%s bench: no BENCH PASS" % name)
                runs[name] = {"text": text, "trace": trace, "inputs": inputs}
            differences, notes, counts = compare_runs(runs["before"], runs["after"],
                                                      [n for n in args.after_only.split(",") if n])
            problems += differences
            samples = "/".join(str(counts.get(k, "-")) for k in ("clk", "reg_clk", "resets"))
            figures = "; ".join(line[len("FIGURE "):] for line in counts.get("figures", [])) or "no figures"
            print("%-10s %-12s %-8s %-16s %-26s %s, %s" % (simulator, test, "same" if not problems else "FAIL",
                                                         "/".join(times), samples, counts.get("input changes", "-"), figures))
            if problems:
                failed += 1
            for note in notes:
                print("  note: %s" % note)
            for problem in problems:
                print("  %s" % problem)
                failures.append(problem)
    print("time: longest run (%s): %s" % (longest[1], timed_run.describe(longest[0], args.run_budget)))
    print("bench-drive-compare: %d comparisons, %d differ or failed, %d problems"
          % (len(simulators) * len(tests), failed, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
