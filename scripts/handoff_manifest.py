#!/usr/bin/env python3
"""Manifest of the hand-off folder: the commit, the make signoff run and each file's sha256 and size."""

import argparse
import hashlib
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff-log", required=True, help="log of the make signoff run whose final database is handed off")
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                           check=True).stdout.strip()
    state = commit + (" dirty" if dirty else "")
    if os.path.isfile(args.signoff_log) and os.path.getsize(args.signoff_log):
        stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(args.signoff_log)))
        with open(args.signoff_log) as handle:
            verdict = handle.read().strip().splitlines()[-1]
        run = "make signoff at %s, %s, ending '%s'" % (state, stamp, verdict)
    else:
        run = "none, %s is missing" % args.signoff_log

    lines = ["ite hand-off", "commit: " + state, "sign-off run: " + run,
             "written: " + time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime()), ""]
    for name in args.files:
        path = os.path.join(args.folder, name)
        if os.path.isfile(path):
            lines.append("%s  %d  %s" % (sha256(path), os.path.getsize(path), name))
        else:
            lines.append("missing  0  %s" % name)
    with open(os.path.join(args.folder, args.out), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
