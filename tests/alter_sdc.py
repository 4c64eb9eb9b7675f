"""Writes a copy of a hand-off SDC with one fault, for the read-back check's failure test.

rename-port renames the port of the first input delay, which then matches nothing.
raise-budget raises the first output's setup budget by 10 ps.
"""

import re
import sys

INPUT_DELAY = re.compile(r"^(set_input_delay .*\[get_ports \{)([^}]+)(\}\])$")
OUTPUT_BUDGET = re.compile(r"^set_output_delay (-?[0-9.]+)( .* -max .*)$")


def main():
    fault, source, target = sys.argv[1:4]
    altered = None
    with open(source) as sdc_in, open(target, "w") as sdc_out:
        for line in sdc_in:
            line = line.rstrip("\n")
            if altered is None and fault == "rename-port":
                match = INPUT_DELAY.match(line)
                if match:
                    altered = f"port {match.group(2)} renamed to {match.group(2)}_renamed"
                    line = f"{match.group(1)}{match.group(2)}_renamed{match.group(3)}"
            elif altered is None and fault == "raise-budget":
                match = OUTPUT_BUDGET.match(line)
                if match:
                    value = float(match.group(1)) + 10
                    altered = f"output budget {match.group(1)} raised to {value:.3f} ps in: {line}"
                    line = f"set_output_delay {value:.3f}{match.group(2)}"
            sdc_out.write(line + "\n")
    if altered is None:
        print(f"alter_sdc: nothing to {fault} in {source}")
        return 1
    print(f"alter_sdc: {altered}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
