"""Results of the BIST runs on the netlists, gathered from their logs into one file.

Exits 1, and writes nothing, when a run did not pass or its log can't be read whole.
"""

import argparse
import hashlib
import os
import re
import sys

SLICES = 8

PATTERNS = {
    "fault": re.compile(r"^fault: planted in (\S+), word (\d+) bit (\d+) stuck at ([01])$"),
    "expected": re.compile(r"^bist: expected: (.+)$"),
    "status": re.compile(r"^bist: BIST_STATUS ([0-9a-f]{8}), done, read at ([\d.]+) us, ([\d.]+) us after the start$"),
    "fail_bits": re.compile(r"^bist: fail bits of slices 7 to 0: ([01]{8})$"),
    "slice": re.compile(r"^bist: slice (\d) BIST_RESULT ([0-9a-f]{8}) in the March \((\d+) reads\), "
                        r"([0-9a-f]{8}) after the run: (.+)$"),
    "march_end": re.compile(r"^bist: BIST_RESULT read in the March until ([\d.]+) us$"),
    "memories": re.compile(r"^bist: slice (\d) BIST_MEMORIES ([0-9a-f]{8}) at done, ([0-9a-f]{8}) after the reopened "
                           r"ports, BIST_RESULT ([0-9a-f]{8}) after the run: (.+)$"),
    "memories_read": re.compile(r"^bist: BIST_MEMORIES read at ([\d.]+) us and at ([\d.]+) us$"),
    "interrupt": re.compile(r"^bist: done interrupt at ([\d.]+) us, ([\d.]+) us after the start$"),
    "status_reopened": re.compile(r"^bist: BIST_STATUS ([0-9a-f]{8}) after the reopened ports$"),
    "irq": re.compile(r"^bist: IRQ_STATUS ([0-9a-f]{8}), apb_irq ([01xz])$"),
    "pass": re.compile(r"^bist: PASS at ([\d.]+) us, ([\d.]+) us from the start to the reopened ports$"),
    "fail": re.compile(r"^bist FAIL (.+)$"),
    "step": re.compile(r"^bist: (ports open|ports closed|BIST_CTRL written) .+$"),
    "exit": re.compile(r"^run: exit (\d+) after (\d+) s$"),
}
EXPECTED_FAILURE = re.compile(r"^slice (\d) fails (.+), every other memory clean$")
EXPECTED_CLEAN = "every slice clean"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_files(run, path, netlists):
    if not os.path.isfile(path):
        run["problems"].append(f"no file list at {path}")
        return
    with open(path) as stream:
        files = stream.read().split()
    missing = [netlist for netlist in netlists if netlist not in files]
    if missing:
        run["problems"].append(f"{', '.join(missing)} not simulated")
    run["models"] = [name for name in files if re.search(r"(ram|regfile)\w*\.s?v$", os.path.basename(name))]


def read_run(label, simulation, path, files, netlists):
    run = {"label": label, "simulation": simulation, "log": path, "faults": [], "slices": {}, "memories": {},
           "failures": [], "problems": []}
    read_files(run, files, netlists)
    if not os.path.isfile(path):
        run["problems"].append(f"no log at {path}")
        return run
    with open(path, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            for name, pattern in PATTERNS.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                if line.startswith(("bist", "fault")):
                    run["problems"].append(f"unread line: {line}")
                continue
            if name == "fault":
                run["faults"].append(match.groups())
            elif name == "slice":
                run["slices"][int(match.group(1))] = match.groups()[1:]
            elif name == "memories":
                run["memories"][int(match.group(1))] = match.groups()[1:]
            elif name == "fail":
                run["failures"].append(match.group(1))
            elif name != "step":
                run[name] = match.groups()
    judge(run)
    return run


def judge(run):
    problems = run["problems"]
    # a bench that reads BIST_MEMORIES after the run in place of BIST_RESULT in the March
    after_run = bool(run["memories"]) and not run["slices"]
    required = ("interrupt", "memories_read", "status_reopened") if after_run else ("march_end",)
    for name in ("expected", "status", "fail_bits") + required + ("irq", "pass", "exit"):
        if name not in run:
            problems.append(f"no {name.replace('_', ' ')} line")
    if "exit" in run and run["exit"][0] != "0":
        problems.append(f"the simulator ended with {run['exit'][0]}")
    problems.extend(f"the bench found: {failure}" for failure in run["failures"])
    missing = sorted(set(range(SLICES)) - set(run["memories"] if after_run else run["slices"]))
    if missing:
        problems.append(f"no {'BIST_MEMORIES' if after_run else 'BIST_RESULT'} line for slices {missing}")
    if after_run:
        judge_memories(run)

    # the log's own expectation, held against the planted fault and every slice's memories
    if "expected" not in run:
        return
    expected = run["expected"][0]
    failing = EXPECTED_FAILURE.match(expected)
    if expected != EXPECTED_CLEAN and not failing:
        problems.append(f"unread expectation: {expected}")
        return
    if len(run["faults"]) != (1 if failing else 0):
        problems.append(f"{len(run['faults'])} faults planted, expected {expected}")
    for slice_index, (*_, memories) in list(run["slices"].items()) + list(run["memories"].items()):
        wanted = f"failed {failing.group(2)}" if failing and int(failing.group(1)) == slice_index else "clean"
        if memories != wanted:
            problems.append(f"slice {slice_index}: {memories}, expected {wanted}")


def judge_memories(run):
    problems = run["problems"]
    if "status" in run and "status_reopened" in run and run["status_reopened"][0] != run["status"][0]:
        problems.append(f"BIST_STATUS {run['status_reopened'][0]} after the reopened ports, {run['status'][0]} at done")
    for slice_index, (at_done, reopened, _, _) in run["memories"].items():
        if reopened != at_done:
            problems.append(f"slice {slice_index}: BIST_MEMORIES {reopened} after the reopened ports, {at_done} at done")
        if "fail_bits" in run:
            fail_bit = run["fail_bits"][0][SLICES - 1 - slice_index]
            if (fail_bit == "1") != (int(at_done, 16) != 0):
                problems.append(f"slice {slice_index}: fail bit {fail_bit} with BIST_MEMORIES {at_done}")


def describe(run):
    lines = []
    verdict = "pass" if not run["problems"] else "FAIL"
    lines.append(f"{run['label']}, {run['simulation']}: {verdict}")
    lines.append(f"  log          {run['log']}")
    if run.get("models"):
        lines.append(f"  models       {' '.join(run['models'])}")
    for memory, word, bit, value in run["faults"]:
        lines.append(f"  fault        {memory}, word {word} bit {bit} stuck at {value}")
    if not run["faults"]:
        lines.append("  fault        none")
    if "expected" in run:
        lines.append(f"  expected     {run['expected'][0]}")
    if "status" in run and "fail_bits" in run:
        lines.append(f"  BIST_STATUS  {run['status'][0]}, done {run['status'][2]} us after the start, "
                     f"fail bits of slices 7 to 0 {run['fail_bits'][0]}")
    if "interrupt" in run:
        lines.append(f"  apb_irq      {run['interrupt'][1]} us after the start")
    if "status_reopened" in run:
        lines.append(f"  BIST_STATUS  {run['status_reopened'][0]} after the reopened ports")
    if "irq" in run:
        lines.append(f"  IRQ_STATUS   {run['irq'][0]}, apb_irq {run['irq'][1]}")
    if "pass" in run and "exit" in run:
        lines.append(f"  time         {run['pass'][0]} us simulated, {run['exit'][1]} s of wall time")
    if run["slices"]:
        lines.append(f"  BIST_RESULT  in the March, read until {run.get('march_end', ('?',))[0]} us, "
                     "and after the run")
        lines.append("    slice    March     after     memories")
        for slice_index in sorted(run["slices"]):
            in_march, reads, after, memories = run["slices"][slice_index]
            lines.append(f"    slice {slice_index}  {in_march}  {after}  {memories} ({reads} reads)")
    if run["memories"]:
        read_at = run.get("memories_read", ("?", "?"))
        lines.append(f"  BIST_MEMORIES  read at done ({read_at[0]} us) and after the reopened ports ({read_at[1]} us), "
                     "with BIST_RESULT after the run")
        lines.append("    slice    done      reopened  result    memories")
        for slice_index in sorted(run["memories"]):
            at_done, reopened, result, memories = run["memories"][slice_index]
            lines.append(f"    slice {slice_index}  {at_done}  {reopened}  {result}  {memories}")
    for problem in run["problems"]:
        lines.append(f"  problem      {problem}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="a netlist the runs simulated")
    parser.add_argument("--top-rtl", action="store_true", help="the top was simulated from its RTL")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--seed", required=True, help="random start of the two-state runs")
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("LABEL", "SIMULATION", "LOG", "FILES"), help="a run, its log and its file list")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    runs = [read_run(*run, arguments.netlist) for run in arguments.run]
    report = ["BIST over APB on the routed netlists, gathered by scripts/sim_bist_results.py", ""]
    if arguments.top_rtl:
        report.append("top from its RTL, with no routed netlist")
    width = max(len(path) for path in arguments.netlist + [arguments.bench])
    for path in arguments.netlist + [arguments.bench]:
        report.append(f"{path:<{width}}  sha256 {digest(path)}")
    report.append(f"two-state runs start from random values with seed {arguments.seed}, four-state runs from X")
    report.append("")
    report.append(f"{'run':<12}{'simulation':<12}verdict")
    for run in runs:
        report.append(f"{run['label']:<12}{run['simulation']:<12}{'pass' if not run['problems'] else 'FAIL'}")
    for run in runs:
        report.append("")
        report.extend(describe(run))

    failed = [run for run in runs if run["problems"]]
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    if failed:
        for run in failed:
            print("\n".join(describe(run)))
        sys.exit(f"bist results: {len(failed)} of {len(runs)} runs did not pass, and nothing was written")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print(f"bist results: {len(runs)} runs pass ({arguments.output})")


if __name__ == "__main__":
    main()
