#!/usr/bin/env python3
"""Runs the bench on the RTL and on gate netlists from the same start and compares their ports.

Every run writes a port trace (tb/ite_port_trace.sv): one line at each rising edge of
clk with each handshake's valid and ready and the words that go with them, and one at
each falling edge of reg_clk for the register port. Lines pair up by their time. From
the first sample with the reset high, a netlist's trace has to equal the RTL's of the
same test sample for sample: every valid, ready and credit, and each word while its
valid (for rp_rdata, rp_ack) is high. An unknown bit is a value of its own: the netlist
has to show the RTL's unknowns and no others. A netlist from a random start holds no
unknowns, and there an unknown digit of the RTL, a value that its reset leaves open,
matches any digit.

The reset pins are asynchronous and each is synchronized by two flops. Where the bench
moves a reset pin on the very edge of the clock that samples it, the simulator's order of
events decides whether the synchronizer takes that edge or the next, and either is
right. The samples from such an edge to four periods of that clock after it are not
compared, in both traces; the report counts them and names the edges. The runs use the four-state simulator, with the
cell models that the scan shift check writes; a start is 'x' (every register unknown) or
'random:N' (every register of the engine two-state, from seed N).

Each design has a time budget for one run (--budget NAME=SECONDS, from scripts/budgets.mk),
and the report gives every run's time against it. A run fails when the simulator fails or
reaches its budget, the bench does not print BENCH PASS,
a trace is missing, short or has a line that does not parse, or a netlist differs from
the RTL. The report lists the first difference with both trace lines, and the bench's
throughput windows of each run beside the RTL's.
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
from scan_shift_sim import cell_models  # noqa: E402
import timed_run  # noqa: E402

# name, then the fields of each group in the trace line
GROUPS = [
    ("fe_req", ["valid", "ready", "desc"]),
    ("fe_rsp", ["valid", "ready", "data"]),
    ("ch_mreq", ["valid", "ready", "desc"]),
    ("ch_in", ["valid", "ready", "side"]),
    ("ch_wb", ["valid", "ready", "data"]),
    ("cph_nonce", ["valid", "nonce", "credit"]),
    ("cph_pad", ["valid", "credit"]),
]
# the register port, written apart at the falling edge of reg_clk
REG_GROUPS = [
    ("rp", ["req", "ack", "rdata"]),
]
# words compared only while the named bit of their group is high
QUALIFIED = {"desc": "valid", "data": "valid", "side": "valid", "nonce": "valid", "rdata": "ack"}
WIDTH = {"fe_req.desc": 16, "fe_rsp.data": 16, "ch_mreq.desc": 16, "ch_in.side": 16,
         "ch_wb.data": 64, "cph_nonce.nonce": 32, "rp.rdata": 8}

WINDOW = re.compile(r"window with (?P<name>[\w ,]+?): cycles (?P<first>\d+) to (?P<last>\d+), (?P<cycles>\d+) cycles, "
                    r"(?P<reads>\d+) line responses, (?P<per_read>[\d.]+) cycles a read")


class TraceError(Exception):
    pass


def parse_line(line, number, path, groups):
    words = line.split()
    expected = 2 + sum(1 + len(fields) for _, fields in groups)
    if len(words) != expected:
        raise TraceError("%s:%d: %d fields where %d belong: %s" % (path, number, len(words), expected, line.strip()))
    record = {"time": words[0], "rst_n": words[1]}
    if not re.fullmatch(r"\d+", words[0]):
        raise TraceError("%s:%d: time is not a number: %s" % (path, number, line.strip()))
    position = 2
    for group, fields in groups:
        if words[position] != group:
            raise TraceError("%s:%d: expected group %s, found %s" % (path, number, group, words[position]))
        position += 1
        for field in fields:
            value = words[position]
            position += 1
            width = WIDTH.get("%s.%s" % (group, field), 1)
            pattern = r"[01xXzZ]" if width == 1 else r"[0-9a-fA-FxXzZ]{%d}" % width
            if not re.fullmatch(pattern, value):
                raise TraceError("%s:%d: %s.%s is not a value of its width: %s" % (path, number, group, field, value))
            record["%s.%s" % (group, field)] = value.lower()
    return record


def read_trace(path, groups):
    if not os.path.isfile(path):
        raise TraceError("%s: no trace was written" % path)
    records = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            records.append(parse_line(line, number, path, groups))
    if not records:
        raise TraceError("%s: the trace is empty" % path)
    return records


def compared_fields(record, groups):
    """The fields of one sample that are judged, with their values."""
    fields = {}
    for group, names in groups:
        for name in names:
            key = "%s.%s" % (group, name)
            qualifier = QUALIFIED.get(name)
            if qualifier is None:
                fields[key] = record[key]
            elif record["%s.%s" % (group, qualifier)] == "1":
                fields[key] = record[key]
    return fields


def read_async(path):
    """Edges of the reset pins: a list of (time in ps, pin)."""
    if not os.path.isfile(path):
        raise TraceError("%s: no list of reset pin edges was written" % path)
    edges = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = re.fullmatch(r"(\d+) (rst_n|reg_rst_n) [01xXzZ]", line.strip())
            if not match:
                raise TraceError("%s:%d: not a reset pin edge: %s" % (path, number, line.strip()))
            edges.append((int(match.group(1)), match.group(2)))
    return edges


def period_of(records):
    times = [int(r["time"]) for r in records]
    steps = sorted(b - a for a, b in zip(times, times[1:]) if b > a)
    if not steps:
        raise TraceError("a trace with fewer than two samples")
    return steps[len(steps) // 2]


def ambiguous_windows(edges, clk_records, reg_records):
    """Windows (first, last, pin, time) after reset pin edges that fall on their clock's edge."""
    clk_period, reg_period = period_of(clk_records), period_of(reg_records)
    clk_edges = {int(r["time"]) for r in clk_records}
    # reg_clk rises half a period before each falling edge, where the register port is sampled
    reg_edges = {int(r["time"]) - reg_period // 2 for r in reg_records}
    windows = []
    for time, pin in edges:
        if pin == "rst_n" and time in clk_edges:
            windows.append((time, time + 4 * clk_period, pin, time))
        elif pin == "reg_rst_n" and time in reg_edges:
            windows.append((time, time + 4 * reg_period, pin, time))
    return windows


def same_value(rtl, netlist, rtl_x_free):
    if rtl == netlist:
        return True
    if not rtl_x_free or len(rtl) != len(netlist):
        return False
    return all(a == b or a in "xz" for a, b in zip(rtl, netlist))


def compare(reference, candidate, groups, windows=(), rtl_x_free=False):
    """Returns (samples compared, differing samples, first difference or None).

    Samples pair up by their time. From the first sample of the RTL with its reset
    high, each time has to appear in both traces, except the last of either, which
    falls on the instant the bench ends its run.
    """
    start = next((int(r["time"]) for r in reference if r["rst_n"] == "1"), None)
    if start is None:
        raise TraceError("the RTL trace never shows its reset high")
    ref_at = {int(r["time"]): r for r in reference}
    ref_index = {int(r["time"]): i for i, r in enumerate(reference)}
    cand_at = {int(r["time"]): r for r in candidate}
    ends = {int(reference[-1]["time"]), int(candidate[-1]["time"])}
    times = sorted(t for t in set(ref_at) | set(cand_at) if t >= start)
    compared = 0
    differing = 0
    skipped = 0
    first = None
    for time in times:
        if any(low <= time <= high for low, high, _, _ in windows):
            skipped += 1
            continue
        ref, cand = ref_at.get(time), cand_at.get(time)
        if ref is None or cand is None:
            if time in ends:
                continue
            why = ["no sample of the %s at this time" % ("netlist" if cand is None else "RTL")]
        else:
            compared += 1
            why = []
            if ref["rst_n"] != cand["rst_n"]:
                why.append("reset %s against %s" % (cand["rst_n"], ref["rst_n"]))
            ref_fields, cand_fields = compared_fields(ref, groups), compared_fields(cand, groups)
            for key in sorted(set(ref_fields) | set(cand_fields)):
                a, b = ref_fields.get(key, "-"), cand_fields.get(key, "-")
                if not same_value(a, b, rtl_x_free):
                    why.append("%s %s against %s" % (key, b, a))
        if why:
            differing += 1
            if first is None:
                first = {"time": time, "index": ref_index.get(time, -1), "why": "; ".join(why[:6])}
    return compared, differing, first, skipped


def simulate(run_dir, files, command_template, top, plusargs, budget_s):
    os.makedirs(run_dir, exist_ok=True)
    file_list = os.path.abspath(os.path.join(run_dir, "files.f"))
    with open(file_list, "w") as stream:
        for path in files:
            stream.write(os.path.abspath(path) + "\n")
    words = {"files": file_list, "top": top}
    command = [part.format(**words) for part in shlex.split(command_template)] + plusargs
    log_path = os.path.join(run_dir, "sim.log")
    status, seconds = timed_run.run(command, budget_s, log_path, run_dir)
    text = open(log_path, errors="replace").read()
    return status, text, seconds, log_path


def start_flags(start, template):
    if start == "x":
        return ""
    match = re.fullmatch(r"random:(\d+)", start)
    if not match:
        raise SystemExit("a start is 'x' or 'random:N', not %r" % start)
    return template.format(seed=match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, help="design.json, for the RTL files and the bench")
    parser.add_argument("--models", nargs="+", required=True, help="own models of the macros and the clock gate")
    parser.add_argument("--trace", required=True, help="the port trace module")
    parser.add_argument("--netlist", action="append", default=[], metavar="NAME=PATH", help="a netlist to compare")
    parser.add_argument("--tests", required=True, help="comma-separated bench tests")
    parser.add_argument("--starts", default="x", help="comma-separated starts of the netlists: x or random:N")
    parser.add_argument("--rtl-start", default="x", help="the start of the RTL runs")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} for the RTL")
    parser.add_argument("--netlist-simulator", required=True, help="command with {files} and {top} for a netlist")
    parser.add_argument("--random-start", required=True, help="flags of a random start, with {seed}")
    parser.add_argument("--period-ns", default="1.111")
    parser.add_argument("--budget", action="append", default=[], metavar="NAME=SECONDS",
                        help="time budget of one run of a design: rtl, or a netlist's name")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not args.netlist:
        raise SystemExit("no netlist to compare")
    design = json.load(open(args.design))
    bench = design["bench"]
    os.makedirs(args.out, exist_ok=True)
    cells = cell_models(args.out, args.models)
    rtl_files = list(args.models) + design["files"] + bench["files"] + [args.trace]
    netlists = []
    for item in args.netlist:
        name, _, path = item.partition("=")
        if not name or not path or not os.path.isfile(path):
            raise SystemExit("netlist %r: give NAME=PATH of an existing file" % item)
        netlists.append((name, path))
    tests = [t for t in args.tests.split(",") if t]
    starts = [s for s in args.starts.split(",") if s]
    budgets = {}
    for item in args.budget:
        name, _, seconds = item.partition("=")
        if not re.fullmatch(r"\d+", seconds) or int(seconds) <= 0:
            raise SystemExit("budget %r: give NAME=SECONDS" % item)
        budgets[name] = int(seconds)
    for name in ["rtl"] + [name for name, _ in netlists]:
        if name not in budgets:
            raise SystemExit("no time budget for %s (--budget %s=SECONDS)" % (name, name))
    timed_run.stop_on_signals()

    jobs = []
    for test in tests:
        jobs.append((test, "rtl", args.rtl_start, rtl_files, args.simulator))
        for name, path in netlists:
            for start in starts:
                files = [cells] + list(args.models) + [path] + bench["files"] + [args.trace]
                jobs.append((test, name, start, files, args.netlist_simulator))

    def run(job):
        test, name, start, files, template = job
        run_dir = os.path.abspath(os.path.join(args.out, test, "%s.%s" % (name, start.replace(":", ""))))
        trace = os.path.join(run_dir, "ports.txt")
        for path in (trace, trace + ".reg", trace + ".async"):
            if os.path.exists(path):
                os.remove(path)
        command = template + " " + start_flags(start, args.random_start)
        plusargs = ["+test=%s" % test, "+period_ns=%s" % args.period_ns, "+port_trace=%s" % trace]
        status, text, seconds, log_path = simulate(run_dir, files, command, bench["top"], plusargs, budgets[name])
        return job, status, text, seconds, log_path, trace

    # The later netlists, the final one in make signoff, run longest, so their
    # runs start first and the RTL's last; the report keeps the order above.
    rank = {name: index for index, (name, _) in enumerate(netlists)}
    order = sorted(range(len(jobs)), key=lambda index: -rank.get(jobs[index][1], -1))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        done = dict(zip(order, pool.map(run, [jobs[index] for index in order])))
    results = [done[index] for index in range(len(jobs))]

    failures = []
    rows = []
    references = {}
    for job, status, text, seconds, log_path, trace in results:
        test, name, start = job[0], job[1], job[2]
        problems = []
        if status != 0:
            problems.append("the simulator ended with %s (%s)" % (status, log_path))
        if not re.search(r"^BENCH PASS$", text, re.M):
            problems.append("no BENCH PASS in %s" % log_path)
        windows = ["%s %s-%s %s" % (m.group("name"), m.group("first"), m.group("last"), m.group("per_read"))
                   for m in WINDOW.finditer(text)]
        records = None
        try:
            records = {"clk": read_trace(trace, GROUPS), "reg_clk": read_trace(trace + ".reg", REG_GROUPS),
                       "async": read_async(trace + ".async")}
        except TraceError as error:
            problems.append(str(error))
        if name == "rtl":
            references[test] = records
        rows.append({"test": test, "design": name, "start": start, "seconds": seconds, "problems": problems, "notes": [],
                     "windows": windows, "records": records, "log": log_path})

    for row in rows:
        if row["design"] == "rtl":
            row["verdict"] = "reference" if not row["problems"] else "FAIL"
            continue
        reference = references.get(row["test"])
        if reference is None:
            row["problems"].append("no RTL trace of test %s to compare with" % row["test"])
        elif row["records"] is not None:
            try:
                windows = ambiguous_windows(reference["async"], reference["clk"], reference["reg_clk"])
            except TraceError as error:
                row["problems"].append(str(error))
                windows = []
            if windows:
                row["notes"].append("not compared: %s" % ", ".join("%d ps to %d ps after %s on its clock's edge"
                                                                    % (low, high, pin) for low, high, pin, _ in windows))
            for clock, groups in (("clk", GROUPS), ("reg_clk", REG_GROUPS)):
                ref_records, records = reference[clock], row["records"][clock]
                try:
                    compared, differing, first, skipped = compare(ref_records, records, groups, windows,
                                                                  rtl_x_free=row["start"] != "x")
                except TraceError as error:
                    row["problems"].append("%s: %s" % (clock, error))
                    continue
                if skipped:
                    row["notes"].append("%s: %d samples of %d not compared in those windows" % (clock, skipped, compared + skipped))
                if first is not None:
                    time = first["time"]
                    lines = []
                    for label, trace_records in (("rtl:    ", ref_records), ("netlist:", records)):
                        match = [r for r in trace_records if int(r["time"]) == time]
                        if match:
                            lines.append("    %s %s" % (label, " ".join(str(v) for v in match[0].values())))
                    row["problems"].append("differs from the RTL at %s in %d of %d samples, first at %d ps (edge %d of the RTL's trace): %s\n%s"
                                           % (clock, differing, compared, time, first["index"], first["why"], "\n".join(lines)))
        row["verdict"] = "same" if not row["problems"] else "FAIL"

    print("same-start comparison: RTL start %s; netlists %s; starts %s"
          % (args.rtl_start, ", ".join("%s=%s" % n for n in netlists), ", ".join(starts)))
    print("%-14s %-8s %-9s %-9s %-14s %s" % ("test", "design", "start", "verdict", "seconds/budget",
                                              "windows (name first-last cycles a read)"))
    for row in rows:
        time_text = "%.1f/%d" % (row["seconds"], budgets[row["design"]])
        print("%-14s %-8s %-9s %-9s %-14s %s" % (row["test"], row["design"], row["start"], row["verdict"], time_text,
                                                 "; ".join(row["windows"]) or "-"))
        for note in row["notes"]:
            print("  note: %s" % note)
        for problem in row["problems"]:
            print("  %s" % problem)
            failures.append(problem)
    for name in budgets:
        times = [row for row in rows if row["design"] == name]
        if times:
            longest = max(times, key=lambda row: row["seconds"])
            print("time: %s, longest of %d runs (%s, %s start): %s" % (name, len(times), longest["test"], longest["start"],
                                                                     timed_run.describe(longest["seconds"], budgets[name])))
    print("gate-same-start: %d runs, %d failed" % (len(rows), sum(1 for r in rows if r["verdict"] == "FAIL")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
