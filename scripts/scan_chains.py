#!/usr/bin/env python3
"""Scan chain description of a hand-off.

usage: scan_chains.py write STAGE_CHAINS DESCRIPTION
       scan_chains.py check DESCRIPTION NETLIST
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


def read_stage_chains(path):
    chains = {}
    for line in open(path):
        words = [braced or plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", line)]
        if not words:
            continue
        if words[0] != "chain" or len(words) < 4 or not words[1].isdigit() or not words[3].isdigit():
            sys.exit(f"{path}: cannot read the line starting {line[:60]!r}")
        chain, clock, length = int(words[1]), words[2], int(words[3])
        registers = [re.sub(r"\\(.)", r"\1", word) for word in words[4:]]
        if len(registers) != length or chain in chains:
            sys.exit(f"{path}: chain {chain} is listed twice or gives {length} registers and lists {len(registers)}")
        chains[chain] = (clock, registers)
    if not chains:
        sys.exit(f"{path}: no chain")
    return chains


def write(stage_path, out_path):
    chains = read_stage_chains(stage_path)
    with open(out_path, "w") as out:
        for chain, (clock, registers) in sorted(chains.items()):
            out.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {clock} {len(registers)}\n")
            out.writelines(f"  {register}\n" for register in registers)
    print(f"scan chains: {len(chains)} chains, {sum(len(r) for _, r in chains.values())} registers in {out_path}")


def read_description(path):
    chains = {}
    faults = []
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if line.startswith("chain "):
            if len(words) != 6 or not words[1].isdigit() or not words[5].isdigit():
                sys.exit(f"{path}:{number}: the header is not 'chain N SCAN_IN SCAN_OUT CLOCK LENGTH'")
            chain = int(words[1])
            if chain in chains:
                faults.append(f"chain {chain} is described twice")
            current = {"scan_in": words[2], "scan_out": words[3], "clock": words[4], "length": int(words[5]),
                       "registers": []}
            chains[chain] = current
        elif current is None or len(words) != 1 or not line.startswith("  "):
            sys.exit(f"{path}:{number}: a register line must follow a chain header, indented, one name alone")
        else:
            current["registers"].append(words[0])
    return chains, faults


def read_netlist(path):
    text = open(path).read()
    cells, drivers = {}, {}
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)?\s*\)")
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.lstrip("\\") for pin, net in connection.findall(body) if net}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        drivers[target.lstrip("\\")] = ("assign", source.lstrip("\\"))
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells, drivers


# the register or port behind a net, through buffers and inverters, and through clock gates on a clock
def source_of(net, cells, drivers, clock=False):
    inversions = 0
    while net in drivers:
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        master, pins = cells[name]
        if master.startswith(BUFFERS):
            net = pins.get("A")
        elif master.startswith(INVERTERS):
            net = pins.get("A")
            inversions += 1
        elif clock and master.startswith("ICG"):
            net = pins.get("CLK")
        elif pin == "QN" and "SI" in pins:
            return name, inversions
        else:
            return f"{name} ({master})", inversions
    return net, inversions


def check(description_path, netlist_path):
    chains, faults = read_description(description_path)
    cells, drivers = read_netlist(netlist_path)
    scan_registers = {name for name, (master, pins) in cells.items() if "SI" in pins and "SE" in pins}

    # successors from the SI pins
    following = {}
    for register in scan_registers:
        source, _ = source_of(cells[register][1]["SI"], cells, drivers)
        following.setdefault(source, []).append(register)

    walked = set()
    for chain, described in sorted(chains.items()):
        before = len(faults)
        registers = described["registers"]
        if described["length"] != len(registers):
            faults.append(f"chain {chain}: the header gives {described['length']} registers, {len(registers)} are listed")

        # the chain as the netlist has it, from its scan input to its scan output
        order, here = [], described["scan_in"]
        while here in following:
            after = following[here]
            if len(after) > 1:
                faults.append(f"chain {chain}: {here} feeds the scan inputs of {len(after)} registers, "
                              f"{' and '.join(sorted(after)[:2])}")
            here = sorted(after)[0]
            if here in walked:
                faults.append(f"chain {chain}: {here} is reached twice")
                break
            walked.add(here)
            order.append(here)
        end, _ = source_of(described["scan_out"], cells, drivers)
        if not order:
            faults.append(f"chain {chain}: no register shifts from {described['scan_in']}")
        elif end != order[-1]:
            faults.append(f"chain {chain}: {described['scan_out']} is driven by {end}, "
                          f"while the chain from {described['scan_in']} ends at {order[-1]}")

        if len(order) != len(registers):
            faults.append(f"chain {chain}: {len(order)} registers in the netlist, {len(registers)} described")
        for position, (ours, theirs) in enumerate(zip(registers, order), 1):
            if ours != theirs:
                faults.append(f"chain {chain}: register {position} is {ours} in the description "
                              f"and {theirs} in the netlist")
                break

        clocks = {}
        for register in order:
            root, inversions = source_of(cells[register][1].get("CLK", ""), cells, drivers, clock=True)
            clocks.setdefault((root, inversions % 2), []).append(register)
        for (root, inverted), members in clocks.items():
            if root != described["clock"] or inverted:
                edge = "falling" if inverted else "rising"
                faults.append(f"chain {chain}: {len(members)} registers shift on the {edge} edge of {root}, "
                              f"not on {described['clock']}, first {members[0]}")

        status = "fail" if len(faults) > before else "pass"
        print(f"chain {chain}: {described['scan_in']} to {described['scan_out']} on {described['clock']}, "
              f"{len(order)} registers in the netlist, {len(registers)} described, {status}")

    for register in sorted(scan_registers - walked)[:5]:
        faults.append(f"{register} is on no described chain")
    if len(scan_registers - walked) > 5:
        faults.append(f"{len(scan_registers - walked) - 5} more scan registers are on no described chain")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"scan chains pass: {len(chains)} chains and {len(walked)} registers as in {netlist_path}" if not faults
          else f"scan chains fail: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("write", "check"):
        sys.exit(__doc__.strip())
    if sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3])
    else:
        sys.exit(check(sys.argv[2], sys.argv[3]))
