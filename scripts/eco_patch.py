#!/usr/bin/env python3
"""Writes the cells that a functional ECO adds to the release layout.

usage: eco_patch.py RELEASE_NETLIST PATCHED_NETLIST OUT_DIR

Both netlists are flat synthesis results that keep register names. The registers that only the patched netlist
holds are added with their fan-in cones, copied down to registers and ports. The registers whose function
changed are listed in CHANGED_REGISTERS, each with the term that the patched RTL ORs into its next state; the
term is added and ORed in ahead of the register's D pin, so no existing cell is removed.

OUT_DIR/patch.txt holds one tab-separated record a line:
  flop   NAME MASTER                 a new register, named as in the patched netlist
  gate   NAME MASTER                 a new gate
  pin    INSTANCE PIN NET            a connection of a new cell
  rewire INSTANCE PIN NET            an existing register's pin moved to a new net
NET is new:NAME (a new net), q:REGISTER (the net on a register's QN), d:REGISTER (the net on an existing
register's D pin before the change) or port:NAME. Names are as the netlists write them, without escapes.
OUT_DIR/difference.txt gives the synthesized cell counts and the cells of the copy.
"""

import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
NET = r"(?:\\\S+\s|[^\s(),]+)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + NET + r")?\s*\)")

# registers whose next state gains an OR term: hrdata[15:0] takes PREDICTIONS while the select is set,
# in the wait state of a read with hresetn high
CHANGED_REGISTERS = [(f"u_control.u_ahb_regs.hrdata[{bit}]$_SDFF_PP0_",
                      f"u_control.u_status_xfer.status_ahb[{84 + bit}]$_SDFFE_PP0P_") for bit in range(16)]
SELECT = "u_control.u_ahb_regs.data_predictions$_SDFF_PP0_"
READY = "u_control.u_ahb_regs.hreadyout$_SDFF_PP1_"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    ports = set()
    for match in re.finditer(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            for bit in range(int(low), int(high) + 1):
                ports.add(f"{name}[{bit}]")
    if module is None or not ports:
        sys.exit(f"eco_patch: no module header or ports in {path}")
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
        cells[plain(name)] = (master, pins)
    return ports, cells


def is_register(master):
    return master.startswith("DFF") or master.startswith("SDF")


def is_boundary(master):
    return is_register(master) or master.startswith("fakeram") or master.startswith("ICG")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    release_path, patched_path, out_dir = sys.argv[1:]
    _, release = read_netlist(release_path)
    ports, patched = read_netlist(patched_path)

    drivers = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    new_registers = sorted(name for name, (master, _) in patched.items()
                           if is_register(master) and name not in release)
    gone = sorted(name for name, (master, _) in release.items() if is_register(master) and name not in patched)
    if gone:
        sys.exit(f"eco_patch: registers removed by the patch: {gone[:5]}")
    if not new_registers:
        sys.exit("eco_patch: the patched netlist adds no register")
    for register, source in CHANGED_REGISTERS:
        for name in (register, source):
            if name not in patched:
                sys.exit(f"eco_patch: {name} is not in the patched netlist")
    for name in (SELECT, READY):
        if name not in patched:
            sys.exit(f"eco_patch: {name} is not in the patched netlist")

    records = []
    copied = {}
    net_names = {}

    def new_net(source_net):
        if source_net not in net_names:
            net_names[source_net] = f"eco1_net{len(net_names)}"
        return "new:" + net_names[source_net]

    # fan-in cones
    # buffers are passed through and left to the repair of the new nets
    def reference(net):
        if net in ports:
            return "port:" + net
        if net not in drivers:
            sys.exit(f"eco_patch: net {net} has no driver")
        name, pin = drivers[net]
        master, pins = patched[name]
        if is_boundary(master):
            if pin != "QN":
                sys.exit(f"eco_patch: {name} drives the cone from {pin}")
            return "q:" + name
        if master.startswith("BUF"):
            return reference(pins["A"])
        if name not in copied:
            copied[name] = f"eco1_cell{len(copied)}"
            inputs = {p: reference(n) for p, n in pins.items() if p not in OUTPUT_PINS}
            records.append(("gate", copied[name], master))
            for p, n in pins.items():
                records.append(("pin", copied[name], p, new_net(n) if p in OUTPUT_PINS else inputs[p]))
        return new_net(net)

    for name in new_registers:
        master, pins = patched[name]
        records.append(("flop", name, master))
        records.append(("pin", name, "D", reference(pins["D"])))
    cone_cells = len(copied)

    # OR terms of the changed registers
    # en_n = ~(hresetn & ~hreadyout & select), term = ~(qn | en_n) = predictions bit & en
    records.append(("gate", "eco1_read_ready", "NAND2x1_ASAP7_75t_R"))
    records.append(("pin", "eco1_read_ready", "A", "port:hresetn"))
    records.append(("pin", "eco1_read_ready", "B", "q:" + READY))
    records.append(("pin", "eco1_read_ready", "Y", "new:eco1_read_ready_y"))
    records.append(("gate", "eco1_read_select", "OR2x2_ASAP7_75t_R"))
    records.append(("pin", "eco1_read_select", "A", "q:" + SELECT))
    records.append(("pin", "eco1_read_select", "B", "new:eco1_read_ready_y"))
    records.append(("pin", "eco1_read_select", "Y", "new:eco1_read_select_n"))
    for bit, (register, source) in enumerate(CHANGED_REGISTERS):
        term = f"eco1_read_term{bit}"
        join = f"eco1_read_or{bit}"
        records.append(("gate", term, "NOR2x1_ASAP7_75t_R"))
        records.append(("pin", term, "A", "q:" + source))
        records.append(("pin", term, "B", "new:eco1_read_select_n"))
        records.append(("pin", term, "Y", f"new:{term}_y"))
        records.append(("gate", join, "OR2x2_ASAP7_75t_R"))
        records.append(("pin", join, "A", "d:" + register))
        records.append(("pin", join, "B", f"new:{term}_y"))
        records.append(("pin", join, "Y", f"new:{join}_y"))
        records.append(("rewire", register, "D", f"new:{join}_y"))

    # a net may not share a name with a cell in the written netlist
    cell_names = {record[1] for record in records if record[0] in ("flop", "gate")}
    net_refs = {record[3][4:] for record in records if record[0] in ("pin", "rewire") and record[3].startswith("new:")}
    if cell_names & net_refs:
        sys.exit(f"eco_patch: nets named as cells: {sorted(cell_names & net_refs)[:5]}")

    with open(f"{out_dir}/patch.txt", "w") as out:
        for record in records:
            out.write("\t".join(record) + "\n")

    release_count = len(release)
    patched_count = len(patched)
    kinds = collections.Counter(record[2] for record in records if record[0] in ("flop", "gate"))
    added = sum(kinds.values())
    with open(f"{out_dir}/difference.txt", "w") as out:
        out.write(f"release synthesis cells {release_count}\n")
        out.write(f"patched synthesis cells {patched_count}\n")
        out.write(f"synthesized difference {patched_count - release_count}\n")
        out.write(f"new registers {len(new_registers)}\n")
        out.write(f"cone cells {cone_cells}\n")
        out.write(f"cells in the patch {added}\n")
        for master, count in sorted(kinds.items()):
            out.write(f"  {master} {count}\n")
    print(open(f"{out_dir}/difference.txt").read(), end="")


if __name__ == "__main__":
    main()
