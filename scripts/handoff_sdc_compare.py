"""Compares the slacks of the project's constraints and of the hand-off SDC, mode by mode.

Each result file comes from scripts/handoff_sdc_slack.tcl, with its log beside it. A missing or
unread result, a warning or error while the constraints were read, or a difference above the
tolerance in the worst slack, the TNS, any port's worst slack or the worst slack of the slew,
fanout and capacitance limits fails.
"""

import argparse
import pathlib
import re
import sys

UNMATCHED = re.compile(r"not found|matches nothing|does nothing|names nothing")
READING = "handoff check: reading"
READ = "handoff check: constraints read"
CHECKS = ("setup", "hold")
LIMITS = ("slew", "fanout", "capacitance")


def read_result(path):
    """Returns {check: (corner, worst, total)}, with the limits' slacks under "limits", and
    {port: (setup, hold)}, None where no path is timed."""
    summary = {}
    ports = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[0] in CHECKS and len(words) == 4:
            summary[words[0]] = (words[1], float(words[2]), float(words[3]))
        elif words[0] == "limits" and len(words) == 4:
            summary["limits"] = tuple(float(word) for word in words[1:])
        elif words[0] == "port" and len(words) == 4:
            ports[words[1]] = tuple(None if word == "none" else float(word) for word in words[2:])
        elif words[0] != "constraints":
            raise ValueError(f"unread line '{line}'")
    if set(summary) != {*CHECKS, "limits"} or not ports:
        raise ValueError("no setup, hold, limits or port lines")
    return summary, ports


def log_faults(path):
    """Lines of the log that show a constraint which did not read cleanly."""
    faults = []
    inside = False
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith(READING):
            inside = True
        elif line.startswith(READ):
            inside = False
        if UNMATCHED.search(line) or (inside and ("[WARNING" in line or "[ERROR" in line)):
            faults.append(line)
    return faults


def shown(slack):
    return "untimed" if slack is None else f"{slack:.3f}"


def differs(first, second, tolerance):
    if first is None or second is None:
        return first is not second
    return abs(first - second) > tolerance


def compare(level, mode, project_path, handoff_path, tolerance, rows, limit_rows, port_rows):
    faults = []
    results = {}
    for name, path in (("project", project_path), ("hand-off", handoff_path)):
        try:
            results[name] = read_result(path)
            faults += [f"{level} {mode} {name}: {line}" for line in log_faults(pathlib.Path(path).with_suffix(".log"))]
        except (OSError, ValueError, IndexError) as error:
            faults.append(f"{level} {mode} {name}: no result ({error})")
    if len(results) < 2:
        return faults
    (project, project_ports), (handoff, handoff_ports) = results["project"], results["hand-off"]

    for check in CHECKS:
        corner, project_worst, project_total = project[check]
        _, handoff_worst, handoff_total = handoff[check]
        rows.append((level, mode, check, corner, project_worst, handoff_worst, project_total, handoff_total))
        if differs(project_worst, handoff_worst, tolerance) or differs(project_total, handoff_total, tolerance):
            faults.append(f"{level} {mode} {check} at {corner}: project {project_worst:.3f} (tns {project_total:.3f}), "
                          f"hand-off {handoff_worst:.3f} (tns {handoff_total:.3f})")

    limit_rows.append((level, mode, project["limits"], handoff["limits"]))
    for name, first, second in zip(LIMITS, project["limits"], handoff["limits"]):
        if differs(first, second, tolerance):
            faults.append(f"{level} {mode} {name} limit: project {first:.3f}, hand-off {second:.3f}")

    if set(project_ports) != set(handoff_ports):
        faults.append(f"{level} {mode}: the port lists differ")
    largest = 0.0
    timed = 0
    for port in sorted(set(project_ports) & set(handoff_ports)):
        for check, first, second in zip(CHECKS, project_ports[port], handoff_ports[port]):
            if differs(first, second, tolerance):
                faults.append(f"{level} {mode} port {port} {check}: project {shown(first)}, hand-off {shown(second)}")
            elif first is not None:
                timed += 1
                largest = max(largest, abs(first - second))
    port_rows.append((level, mode, len(project_ports), timed, largest))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "MODE", "PROJECT", "HANDOFF"))
    args = parser.parse_args()

    faults = []
    rows = []
    limit_rows = []
    port_rows = []
    for level, mode, project_path, handoff_path in args.run:
        faults += compare(level, mode, project_path, handoff_path, args.tolerance, rows, limit_rows, port_rows)

    print("worst slack and TNS in ps, project's constraints and hand-off SDC")
    print(f"{'level':<10} {'mode':<8} {'check':<6} {'corner':<6} {'project':>9} {'hand-off':>9} "
          f"{'tns project':>12} {'tns hand-off':>13}")
    for level, mode, check, corner, project_worst, handoff_worst, project_total, handoff_total in rows:
        print(f"{level:<10} {mode:<8} {check:<6} {corner:<6} {project_worst:>9.3f} {handoff_worst:>9.3f} "
              f"{project_total:>12.3f} {handoff_total:>13.3f}")
    print()
    print("worst slack of the limits, in ps, loads and fF")
    print(f"{'level':<10} {'mode':<8} {'slew':>8} {'hand-off':>9} {'fanout':>7} {'hand-off':>9} "
          f"{'capacitance':>12} {'hand-off':>9}")
    for level, mode, project_limits, handoff_limits in limit_rows:
        values = " ".join(f"{first:>{width}.1f} {second:>9.1f}"
                          for first, second, width in zip(project_limits, handoff_limits, (8, 7, 12)))
        print(f"{level:<10} {mode:<8} {values}")
    print()
    print("worst slack of the paths from each input and to each output")
    print(f"{'level':<10} {'mode':<8} {'ports':>6} {'slacks':>7} {'largest difference':>19}")
    for level, mode, count, timed, largest in port_rows:
        print(f"{level:<10} {mode:<8} {count:>6} {timed:>7} {largest:>19.3f}")
    print()
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"pass: the hand-off SDC agrees with the project's constraints within {args.tolerance} ps in every mode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
