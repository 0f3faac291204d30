#!/usr/bin/env python3
"""Runs the reset bench on the top and fails where a control output is unknown or wrong after reset.

Every run has the time budget that --budget gives (scripts/budgets.mk), and fails when it reaches it.
"""

import argparse
import json
import os
import re
import shlex
import sys

# The cell models come from the scan shift script; no bytecode is left in the tree.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import cell_models  # noqa: E402
import timed_run  # noqa: E402

CONTROL_SUFFIXES = ("_valid", "_ready", "_credit", "_ack")
CONTROL_NAMES = ("scan_out",)

# In a stitched netlist these outputs carry the last flop of each chain,
# which holds data, so they are reported there but not judged.
CHAIN_OUTPUTS = set()

SUMMARY_LINES = [
    ("start", re.compile(r"^xprop start cycle 1 control (?P<bits>\S+ \S+) nonce (?P<nonce>\S+)$")),
    ("bad", re.compile(r"^xprop bad (?P<name>\w+) cycle (?P<cycle>\d+) value (?P<value>\S+)$")),
    ("release", re.compile(r"^xprop reset_release clk (?P<clk>\d+) reg_clk (?P<reg_clk>\d+)$")),
    ("walk", re.compile(r"^xprop walk_end (?P<cycle>\d+|none)$")),
    ("control", re.compile(r"^xprop control (?P<name>\w+) (?P<clock>\w+) known_from (?P<known_from>-?\d+) "
                           r"checked (?P<first>\d+)\.\.(?P<last>-?\d+) samples (?P<samples>\d+) "
                           r"unknown (?P<unknown>\d+) wrong (?P<wrong>\d+) first_bad (?P<first_bad>-?\d+)$")),
    ("data", re.compile(r"^xprop data (?P<name>\w+) valid (?P<valid>\w+) samples (?P<samples>\d+) "
                        r"unknown (?P<unknown>\d+) unknown_while_valid (?P<while_valid>\d+)$")),
    ("done", re.compile(r"^xprop done$")),
]


def top_outputs(path, top):
    """Output ports of module top, from ANSI or netlist-style declarations."""
    text = open(path, errors="replace").read()
    module = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        raise SystemExit("%s: no module %s" % (path, top))
    outputs = []
    declaration = re.compile(r"^\s*output\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[,;)]?\s*$")
    for line in module.group(1).splitlines():
        match = declaration.match(line.split("//")[0])
        if match:
            outputs.extend(name.strip() for name in match.group(1).split(",") if name.strip())
    if not outputs:
        raise SystemExit("%s: module %s has no outputs that could be read" % (path, top))
    return outputs


def is_control(name):
    return name.endswith(CONTROL_SUFFIXES) or name in CONTROL_NAMES


def parse_log(text):
    """The bench's own summary lines; any other line that starts with the
    bench's word is an error, so a changed bench can't pass unread."""
    result = {"start": None, "bad": [], "release": None, "walk": None, "control": {}, "data": {},
              "done": False, "unparsed": []}
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith("xprop "):
            continue
        for kind, pattern in SUMMARY_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            result["unparsed"].append(line)
            continue
        fields = match.groupdict()
        if kind in ("control", "data"):
            result[kind][fields["name"]] = fields
        elif kind == "bad":
            result["bad"].append(fields)
        elif kind == "done":
            result["done"] = True
        else:
            result[kind] = fields
    return result


def judge(name, result, outputs, start_kind):
    """Problems of one run as text lines, an empty list for a pass."""
    problems = ["unparsed line: %s" % line for line in result["unparsed"]]
    if not result["done"]:
        problems.append("the bench did not finish")
        return problems
    if result["release"] is None:
        problems.append("no reset release line")
    if result["walk"] is None or result["walk"]["cycle"] == "none":
        problems.append("the tag walk did not end (fe_req_ready never rose)")
    if result["start"] is None:
        problems.append("no start state line")
    else:
        start = result["start"]["bits"] + " " + result["start"]["nonce"]
        unknown_start = re.search(r"[xXzZ]", start) is not None
        if start_kind == "unknown" and not unknown_start:
            problems.append("the outputs were known before the reset arrived, so the run did not start unknown")
        if start_kind == "random" and unknown_start:
            problems.append("unknown outputs before the reset in a two-state start")

    # every output is either checked as control or listed as data
    for port in outputs:
        if is_control(port) and port not in result["control"]:
            problems.append("control output %s was not checked" % port)
        elif port not in result["control"] and port not in result["data"]:
            problems.append("output %s is neither checked nor listed as data" % port)
    for port in list(result["control"]) + list(result["data"]):
        if port not in outputs:
            problems.append("the bench reports %s, which the top does not have" % port)

    for port, fields in result["control"].items():
        if port in CHAIN_OUTPUTS:
            print("xprop: %s, driven by the scan chains, unknown in %s of %s samples (not judged)"
                  % (port, fields["unknown"], fields["samples"]))
            continue
        if int(fields["samples"]) == 0:
            problems.append("%s: no samples" % port)
        if int(fields["unknown"]):
            problems.append("%s: unknown in %s of %s samples, first at %s cycle %s"
                            % (port, fields["unknown"], fields["samples"], fields["clock"], fields["first_bad"]))
        if int(fields["wrong"]):
            problems.append("%s: high in %s of %s samples where it must be low, first at %s cycle %s"
                            % (port, fields["wrong"], fields["samples"], fields["clock"], fields["first_bad"]))
    for port, fields in result["data"].items():
        if int(fields["while_valid"]):
            problems.append("%s: unknown in %s samples while %s was not low"
                            % (port, fields["while_valid"], fields["valid"]))
    return problems


def report_table(result):
    lines = ["  %-16s %-8s %10s %12s %8s %8s %6s" % ("control output", "clock", "known from", "checked", "samples",
                                                    "unknown", "wrong")]
    for port, fields in result["control"].items():
        known = int(fields["known_from"])
        known_text = str(known) if known <= int(fields["last"]) else "never"
        lines.append("  %-16s %-8s %10s %12s %8s %8s %6s" % (port, fields["clock"], known_text,
                                                             "%s..%s" % (fields["first"], fields["last"]),
                                                             fields["samples"], fields["unknown"], fields["wrong"]))
    for port, fields in result["data"].items():
        lines.append("  data %-16s unknown in %s of %s samples, %s while %s was not low"
                     % (port, fields["unknown"], fields["samples"], fields["while_valid"], fields["valid"]))
    return lines


def simulate(name, out_dir, files, defines, command_template, extra, seed, budget_s):
    """Writes the file list, runs the simulator and returns its log, exit code and seconds."""
    run_dir = os.path.join(out_dir, name)
    os.makedirs(run_dir, exist_ok=True)
    file_list = os.path.abspath(os.path.join(run_dir, "files.f"))
    with open(file_list, "w") as stream:
        for define in defines:
            stream.write("+define+%s\n" % define)
        for path in files:
            stream.write(os.path.abspath(path) + "\n")
    words = {"files": file_list, "top": "xprop_tb", "seed": str(seed)}
    command = [part.format(**words) for part in shlex.split(command_template)]
    command += [part.format(**words) for part in shlex.split(extra)]
    log_path = os.path.join(run_dir, "sim.log")
    status, seconds = timed_run.run(command, budget_s, log_path, run_dir)
    return open(log_path, errors="replace").read(), status, seconds, log_path


def run_case(name, out_dir, files, defines, args, extra, seed, outputs, start_kind, table=True):
    text, status, seconds, log_path = simulate(name, out_dir, files, defines, args.simulator, extra, seed, args.budget)
    result = parse_log(text)
    problems = []
    if status != 0:
        problems.append("the simulator ended with %s; see %s" % (status, log_path))
    problems += judge(name, result, outputs, start_kind)
    walk = result["walk"]["cycle"] if result["walk"] else "?"
    start = "%s %s" % (result["start"]["bits"], result["start"]["nonce"]) if result["start"] else "?"
    print("xprop: %s (%s start, seed %d): %s, walk ended at clk cycle %s, %s"
          % (name, start_kind, seed, timed_run.describe(seconds, args.budget), walk, "pass" if not problems else "FAIL"))
    print("  outputs at clk cycle 1: %s" % start)
    if table or problems:
        for line in report_table(result):
            print(line)
    for problem in problems:
        print("  %s: %s" % (name, problem))
    if status != 0:
        print("\n".join("  | " + line for line in text.splitlines()[-15:]))
    return problems, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json with the top and its source list")
    parser.add_argument("--models", nargs="+", required=True, help="own models of the macros and the clock gate")
    parser.add_argument("--bench", required=True, help="the reset bench")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs; {files} is the file list, {top} the bench, {seed} the seed")
    parser.add_argument("--random-start", required=True, help="options added for a random two-state start, with {seed}")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3], help="seeds of the random starts")
    parser.add_argument("--netlist", help="run a synthesized netlist of the top instead of the RTL")
    parser.add_argument("--bad-input", help="wrapper of the top with an unreset control register")
    parser.add_argument("--bad-top", help="module name of that wrapper")
    parser.add_argument("--bad-port", help="the only output that must fail with that wrapper")
    parser.add_argument("--chain-outputs", nargs="+", default=[],
                        help="outputs that the scan chains drive in a stitched netlist, reported but not judged")
    parser.add_argument("--budget", type=int, required=True, help="seconds for one run")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()
    if args.budget <= 0:
        raise SystemExit("xprop: the budget must be positive")
    timed_run.stop_on_signals()
    CHAIN_OUTPUTS.update(args.chain_outputs)

    design = json.load(open(args.design))
    top = design["top"]
    os.makedirs(args.out, exist_ok=True)
    if args.netlist:
        if not os.path.isfile(args.netlist):
            raise SystemExit("xprop: no netlist %s" % args.netlist)
        sources = [cell_models(args.out, args.models)] + args.models + [args.netlist]
        outputs = top_outputs(args.netlist, top)
    else:
        sources = list(args.models) + design["files"]
        top_files = [path for path in design["files"] if re.search(r"^\s*module\s+%s\b" % re.escape(top),
                                                                   open(path).read(), re.M)]
        if len(top_files) != 1:
            raise SystemExit("xprop: module %s found in %d sources" % (top, len(top_files)))
        outputs = top_outputs(top_files[0], top)
    print("xprop: %s with %d outputs, %d of them control" % (args.netlist or "RTL of " + top, len(outputs),
                                                             sum(is_control(port) for port in outputs)))

    failed = []
    problems, _ = run_case("four_state", args.out, sources + [args.bench], [], args, "", 1, outputs, "unknown")
    if problems:
        failed.append("four_state")
    starts = {}
    for seed in args.seeds:
        name = "random_%d" % seed
        problems, result = run_case(name, args.out, sources + [args.bench], [], args, args.random_start, seed,
                                    outputs, "random", table=False)
        if problems:
            failed.append(name)
        if result["start"]:
            starts[seed] = result["start"]["bits"] + " " + result["start"]["nonce"]
    if len(args.seeds) > 1 and len(starts) == len(args.seeds) and len(set(starts.values())) == 1:
        print("xprop: every seed gave the same start state, so the random start had no effect")
        failed.append("random start")

    # The bad input must fail on its own port and on nothing else.
    if args.bad_input:
        if not (args.bad_top and args.bad_port):
            raise SystemExit("xprop: --bad-input needs --bad-top and --bad-port")
        problems, result = run_case("bad_input", args.out, sources + [args.bad_input, args.bench],
                                    ["XPROP_DUT=%s" % args.bad_top], args, "", 1, outputs, "unknown")
        failing = {port for port, fields in result["control"].items()
                   if int(fields["unknown"]) or int(fields["wrong"])}
        others = [problem for problem in problems if not problem.startswith(args.bad_port + ":")
                  and not problem.endswith("while %s was not low" % args.bad_port)]
        if failing == {args.bad_port} and not others:
            print("xprop: the bad input %s fails as it must, on %s alone" % (args.bad_input, args.bad_port))
        else:
            print("xprop: FAIL, the bad input %s must fail on %s alone, but failing outputs are %s"
                  % (args.bad_input, args.bad_port, sorted(failing) or "none"))
            failed.append("bad_input")

    if failed:
        print("xprop: FAIL in %s" % ", ".join(failed))
        return 1
    print("xprop: pass, every control output known and at its reset value in every run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
