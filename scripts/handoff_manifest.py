#!/usr/bin/env python3
"""Manifest of the hand-off folder: the commit, the build and its make signoff run, and each file's sha256 and size."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(path):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))


def signoff_run(report_path, final_def):
    """The sign-off line of the manifest, and a fault when the build holds no
    whole sign-off run of its own final DEF that passed."""
    if not os.path.isfile(report_path):
        return "no make signoff run in this build (%s is missing)" % report_path, "no make signoff run in this build"
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        judged = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return "unreadable sign-off report %s: %s" % (report_path, error), "the sign-off report can't be read"

    # Sign-off keys its inputs by the path it was given, which may be relative
    # to another checkout, so the final DEF is found by its name.
    digests = [digest for path, digest in judged.items() if os.path.basename(path) == os.path.basename(final_def)]
    ours = sha256(final_def) if os.path.isfile(final_def) else None
    if not digests:
        tie = "a run that read no %s" % os.path.basename(final_def)
    elif ours in digests:
        tie = "on this build's final DEF"
    else:
        tie = "on another final DEF than this build's (sha256 %s)" % digests[0][:12]
    line = "SIGNOFF %s, %s of %s, %s; sign-off records no commit" % (verdict, report_path, utc(report_path), tie)

    if verdict == "PARTIAL":
        return line, "the sign-off report is of a partial run, not a whole make signoff"
    if ours not in digests:
        return line, "the sign-off run judged another final DEF"
    if verdict != "PASS":
        return line, "the sign-off run ended SIGNOFF %s, and only SIGNOFF PASS is signed off" % verdict
    return line, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--final-db", required=True, help="the final database of the build")
    parser.add_argument("--final-def", required=True, help="the final DEF, which sign-off judges")
    parser.add_argument("--signoff-report", required=True, help="report.json of the build's make signoff run")
    parser.add_argument("--require-signoff", action="store_true",
                        help="fail unless the build holds a whole sign-off run of its final DEF that passed")
    args = parser.parse_args()

    if not os.path.isfile(args.final_db):
        print("FAIL  no final database %s" % args.final_db)
        return 1

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                           check=True).stdout.strip()
    state = commit + (" dirty" if dirty else "")
    run, fault = signoff_run(args.signoff_report, args.final_def)

    lines = ["ite hand-off", "commit: " + state,
             "build: %s of %s" % (args.final_db, utc(args.final_db)),
             "sign-off run: " + run,
             "written: " + time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime()), ""]
    for name in args.files:
        path = os.path.join(args.folder, name)
        if os.path.isfile(path):
            lines.append("%s  %d  %s" % (sha256(path), os.path.getsize(path), name))
        else:
            lines.append("missing  0  %s" % name)
    with open(os.path.join(args.folder, args.out), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("manifest: sign-off run: %s" % run)
    if fault and args.require_signoff:
        print("FAIL  %s, and HANDOFF_REQUIRE_SIGNOFF is set" % fault)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
