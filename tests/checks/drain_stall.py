#!/usr/bin/env python3
"""Judge the drain-stall runs of one release, one log a start."""

import argparse
import pathlib
import re
import sys

MISS = "window after the drain took"
WINDOW = re.compile(r"^window (before|after) the drain: (\d+) requests and (\d+) releases in (\d+) cycles")
CHECK_FIRED = re.compile(r"Assertion failed in [^:]*_checks:")


def judge(path):
    if not path.exists():
        return "fail", "no log"
    lines = [line for line in path.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    windows = {}
    for line in lines:
        match = WINDOW.match(line)
        if match:
            windows[match.group(1)] = f"{match.group(2)} requests and {match.group(3)} releases"
    text = "\n".join(lines)
    failures = [line for line in lines if "BENCH FAIL" in line]
    if CHECK_FIRED.search(text):
        return "fail", "a bound check fired: " + CHECK_FIRED.search(text).group(0)
    if lines and lines[-1] == "BENCH PASS" and not failures and not re.search(r"%Error|%Fatal", text):
        return "pass", windows.get("after", "no window line")
    if len(failures) == 1 and MISS in failures[0]:
        return "miss", "before the drain {}, after it {}".format(windows.get("before", "?"), windows.get("after", "?"))
    if failures:
        return "fail", failures[0]
    return "fail", "neither BENCH PASS nor a bench failure: " + (lines[-1] if lines else "empty log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--seeds", required=True, type=int, help="starts 1 to N")
    parser.add_argument("--name", required=True)
    parser.add_argument("--listed", action="store_true", help="the release has a row in signoff/pending")
    args = parser.parse_args()

    counts = {"pass": 0, "miss": 0, "fail": 0}
    for seed in range(1, args.seeds + 1):
        verdict, detail = judge(args.dir / f"{seed}.log")
        counts[verdict] += 1
        if verdict != "pass":
            print(f"{verdict}  {args.name} start {seed}: {detail}")

    print(f"{args.name}: {counts['pass']} of {args.seeds} starts pass, {counts['miss']} miss the window "
          f"after the drain, {counts['fail']} fail otherwise")
    # A listed release must still miss somewhere, or its row is out of date. Any failure
    # other than the window after the drain fails the target either way.
    status = 0
    if counts["fail"]:
        status = 1
    if args.listed and counts["miss"] == 0:
        print(f"FAIL  {args.name} misses at no start, and its row in signoff/pending is out of date")
        status = 1
    if not args.listed and counts["miss"]:
        print(f"FAIL  {args.name} misses the window after the drain and has no row in signoff/pending")
        status = 1
    if args.listed and counts["miss"] and not counts["fail"]:
        print(f"miss  {args.name}, listed in signoff/pending")
    return status


if __name__ == "__main__":
    sys.exit(main())
