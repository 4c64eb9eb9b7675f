#!/usr/bin/env python3
"""Count the cells between each page-state SRAM's read data and its bank's registers.

The cone of a bank is every combinational cell that lies on a path from the read data
pins of the bank's SRAM to a register of the bank, read from a flat netlist. The count
of all eight cones, against the slice's cells, bounds what threshold-voltage assignment
on the page-state update can take of the SLVT share.
"""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def parse(path):
    text = open(path).read()
    module = text[text.index("module "):]
    cells = {}
    for kind, name, body in INSTANCE.findall(module):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            net = net.strip()
            if net.startswith("{"):
                for index, bit in enumerate(net[1:-1].split(",")):
                    pins[f"{pin}[{index}]"] = bit.strip()
            else:
                pins[pin] = net
        cells[name] = (kind, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = parse(args.netlist)
    drivers = {}
    loads = defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS or pin.startswith("rd_out") or pin.startswith("rdata_out"):
                drivers[net] = name
            else:
                loads[net].append(name)

    def sequential(kind):
        return kind.startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "fake"))

    total = sum(1 for kind, _ in cells.values() if not kind.startswith(("TAPCELL", "FILLER", "DECAP")))
    all_cones = set()
    print("bank  cells in the cone")
    for bank in range(8):
        sram = f"\\g_ps[{bank}].u_sram.u_ram"
        if sram not in cells:
            sys.exit(f"bank_cones: no SRAM {sram} in {args.netlist}")
        forward = set()
        frontier = [net for pin, net in cells[sram][1].items() if pin.startswith("rd_out") and net]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in loads.get(net, []):
                kind, pins = cells[load]
                if sequential(kind) or load in forward:
                    continue
                forward.add(load)
                frontier.extend(n for p, n in pins.items() if p in OUTPUTS and n)
        all_cones |= forward
        print(f"{bank:4d}  {len(forward)}")
    share = 100.0 * len(all_cones) / total
    print(f"all   {len(all_cones)} of {total} cells ({share:.1f}%)")


if __name__ == "__main__":
    main()
