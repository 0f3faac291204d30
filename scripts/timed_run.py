#!/usr/bin/env python3
"""Runs a command within a time budget (scripts/budgets.mk) and prints its time against the budget."""

import argparse
import os
import signal
import subprocess
import sys
import time

# A run that reaches its budget is stopped with every process that it started.
# As a command, the exit status is the command's own, or 124 after a time-out.
TIMED_OUT = 124
STOP_GRACE_S = 10

# process groups still running, so that an interrupt stops them too
running = set()


def stop(process):
    for sig in (signal.SIGTERM, signal.SIGKILL):
        try:
            os.killpg(process.pid, sig)
        except ProcessLookupError:
            return
        try:
            process.wait(timeout=STOP_GRACE_S)
            return
        except subprocess.TimeoutExpired:
            continue


def stop_all(signum, frame):
    for process in list(running):
        stop(process)
    sys.exit(128 + signum)


def stop_on_signals():
    """Called once by each script's main, since only the main thread receives signals."""
    signal.signal(signal.SIGTERM, stop_all)
    signal.signal(signal.SIGINT, stop_all)


def run(command, budget_s, log_path=None, cwd=None):
    """Returns (status, seconds), where status is the exit code or a sentence that says why the run failed."""
    started = time.monotonic()
    log = open(log_path, "w") if log_path else None
    try:
        if log:
            log.write("# %s\n" % " ".join(command))
            log.flush()
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT if log else None, cwd=cwd,
                                       start_new_session=True)
        except OSError as error:
            return "could not start: %s" % error, time.monotonic() - started
        running.add(process)
        try:
            status = process.wait(timeout=budget_s)
            if status < 0:
                status = "ended by signal %d" % -status
        except subprocess.TimeoutExpired:
            stop(process)
            status = "time-out, stopped at its budget of %d s" % budget_s
        finally:
            running.discard(process)
    finally:
        if log:
            log.close()
    return status, time.monotonic() - started


def describe(seconds, budget_s):
    """The time of a run against its budget, as every check prints it."""
    return "%.1f s of %d s (%.0f %%)" % (seconds, budget_s, 100.0 * seconds / budget_s)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--name", required=True, help="the run's name in the printed line")
    parser.add_argument("--budget", required=True, type=int, help="seconds")
    parser.add_argument("--log", help="the run's output goes here instead of to stdout")
    parser.add_argument("--cwd", help="folder to run in")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the command")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")
    if args.budget <= 0:
        parser.error("the budget must be positive")
    stop_on_signals()
    status, seconds = run(command, args.budget, args.log, args.cwd)
    print("time: %s %s" % (args.name, describe(seconds, args.budget)), flush=True)
    if status == 0:
        return 0
    reason = "exit %d" % status if isinstance(status, int) else status
    print("time: %s FAILED: %s%s" % (args.name, reason, "; see %s" % args.log if args.log else ""), flush=True)
    if isinstance(status, int) and status > 0:
        return status
    return TIMED_OUT if str(status).startswith("time-out") else 1


if __name__ == "__main__":
    sys.exit(main())
