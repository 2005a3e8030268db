#!/usr/bin/env python3
"""Port slacks by interface

Reads the flat port slacks that 'make check-views' writes (flat_slow.tsv and flat_fast.tsv:
port, setup slack, hold slack, in ps) and prints the worst setup and hold slack of each
interface at both corners as an RST table, with the worst port of each. Ports that no cell
of the final netlist reads or drives are left out and named, because OpenSTA still reports a
slack on their own pin.
"""
import re
import sys
from pathlib import Path

GROUPS = [
    ("``phy_*``", "in", r"^phy_"),
    ("``ch_*_ready``", "in", r"^ch_[a-z]+_ready"),
    ("``ch_*_valid``, ``ch_*_data``, ``ch_*_side``", "out", r"^ch_[a-z]+_(valid|data|side)"),
    ("``tx_*``", "out", r"^tx_"),
    ("``axi_*`` inputs", "in", r"^axi_(aw|w|ar|b|r)(valid|ready|addr|data|strb|prot)"),
    ("``axi_*`` outputs", "out", r"^axi_"),
    ("``noc_in_*``", "in", r"^noc_in_"),
    ("``noc_out_*``", "out", r"^noc_out_"),
    ("``scan_in``", "in", r"^scan_in"),
    ("``scan_out``", "out", r"^scan_out"),
    ("resets", "in", r"^(core|cfg)_rst_n"),
    ("test controls", "in", r"^(scan_en|test_mode)"),
]
CONSTANT = {"test controls"}
AXI_OUTPUTS = re.compile(r"^axi_(awready|wready|bvalid|bresp|arready|rvalid|rdata|rresp)")


def read(path):
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"port_slacks: {path}:{number}: cannot read '{line}'")
        name, setup, hold = fields
        ports[name] = (float(setup) if setup else None, float(hold) if hold else None)
    return ports


def connected(netlist):
    text = Path(netlist).read_text()
    return set(re.findall(r"\.\w+\(\s*([^()\s]+)\s*\)", text))


def group_of(name):
    for label, direction, pattern in GROUPS:
        if not re.match(pattern, name):
            continue
        if label == "``axi_*`` inputs" and AXI_OUTPUTS.match(name):
            continue
        return label
    return None


def worst(values):
    present = [(slack, name) for slack, name in values if slack is not None]
    return min(present) if present else None


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: port_slacks.py VIEWS_DIR NETLIST RUN")
    views, netlist, run = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    corners = {corner: read(views / f"flat_{corner}.tsv") for corner in ("slow", "fast")}
    used = connected(netlist)
    unused = sorted(name for name in corners["slow"] if name not in used and name.replace("\\", "") not in used)
    for corner in corners.values():
        for name in unused:
            corner.pop(name, None)
    print(f"Port slacks by interface, flat timing of {run} (written by scripts/port_slacks.py)")
    unmatched = sorted(name for name in corners["slow"] if group_of(name) is None)
    if unmatched:
        sys.exit(f"port_slacks: {len(unmatched)} ports match no interface, the first {unmatched[0]}")
    print(f"Left out, read or driven by no cell: {', '.join(unused) or 'none'}")
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Ports\n     - Setup slack, SS / FF (ps)\n     - Hold slack, SS / FF (ps)\n     - Worst ports")
    for label, _, _ in GROUPS:
        if label in CONSTANT:
            print(f"   * - {label}\n     - held low in func\n     - held low in func\n     - not timed")
            continue
        cells = {}
        names = []
        for side, index in (("setup", 0), ("hold", 1)):
            figures = []
            for corner in ("slow", "fast"):
                found = worst([(slack[index], name) for name, slack in corners[corner].items() if group_of(name) == label])
                if found is None:
                    if side == "setup":
                        sys.exit(f"port_slacks: no {side} slack for {label} at {corner}")
                    figures.append("none")
                else:
                    figures.append(f"{found[0]:.1f}")
                    if found[0] < 0:
                        names.append(f"{side} {corner}: ``{found[1]}``")
            cells[side] = " / ".join(figures)
        print(f"   * - {label}\n     - {cells['setup']}\n     - {cells['hold']}\n     - {'; '.join(names) or 'met'}")


main()
