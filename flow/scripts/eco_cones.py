#!/usr/bin/env python3
"""Logic of an ECO's new registers, copied from the patched copy's synthesis into the start's netlist."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_cones import AUTO_NAME, Netlist, is_flop, read_directions  # noqa: E402

CONSTANTS = ("1'b0", "1'h0", "1'b1", "1'h1")


def base_name(cell):
    """A register's name without the suffix that synthesis gives its flop type."""
    return cell.split("$")[0]


def is_clock_gate(master):
    return master.startswith("ICG")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched copy's synthesis")
    parser.add_argument("--old", required=True, help="netlist of the start database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--twin", nargs=2, action="append", required=True, metavar=("NEW", "OLD"),
                        help="the new register NEW is placed and clocked as the start's register OLD (base names)")
    parser.add_argument("--patched", required=True,
                        help="register of the start whose output the stage patches by hand (base name)")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    new = Netlist(args.new, outputs)
    old = Netlist(args.old, outputs)
    old_names = set()
    for net in old.nets | set(old.names):
        old_names |= old.aliases(net)
    old_names |= old.ports

    old_by_base = {}
    for name, (master, _) in old.cells.items():
        if is_flop(master):
            old_by_base.setdefault(base_name(name), []).append(name)
    new_flops = sorted(name for name, (master, _) in new.cells.items() if is_flop(master) and name not in old.cells)
    gone = sorted(name for name, (master, _) in old.cells.items()
                  if is_flop(master) and name not in new.cells and not name.startswith(args.prefix))
    if not new_flops:
        sys.exit("the patched synthesis has no register that the start lacks")

    # Each new register's twin is named by the table, bit for bit.
    twins = dict(args.twin)
    registers = []
    for name in new_flops:
        base = base_name(name)
        stem, _, bit = base.partition("[")
        if stem not in twins:
            sys.exit(f"new register {name} has no twin in the table")
        twin_base = twins[stem] + ("[" + bit if bit else "")
        candidates = old_by_base.get(twin_base, [])
        if len(candidates) != 1:
            sys.exit(f"twin {twin_base} of {name} is {len(candidates)} registers in the start")
        twin = candidates[0]
        if twin not in new.cells:
            sys.exit(f"twin {twin} is not in the patched synthesis")
        if new.find(new.cells[name][1]["CLK"]) != new.find(new.cells[twin][1]["CLK"]):
            sys.exit(f"{name} and {twin} are on different clocks in the patched synthesis")
        registers.append({"name": name, "twin": twin})

    # Each net of a new register's input cone is an existing net where the start has its name, a register's
    # output or a port; otherwise its driver is copied and its inputs are followed in turn.
    cells = []
    copied = {}

    def resolve(net):
        net = new.find(net)
        if net in CONSTANTS:
            sys.exit(f"constant {net} in a copied cone")
        driver = new.driver.get(net)
        if driver:
            cell, pin = driver
            master = new.cells[cell][0]
            if is_flop(master):
                if cell in new_flops:
                    return ["new_register", cell, pin]
                if cell not in old.cells:
                    sys.exit(f"register {cell} is in neither netlist")
                return ["old_pin", cell, pin]
            # synthesis buffers are not copied; placement and repair buffer the copy
            if master.startswith("BUF"):
                return resolve(new.cells[cell][1]["A"])
        public = sorted(name for name in new.aliases(net) if not AUTO_NAME.match(name) and name in old_names)
        if public:
            return ["old_net", public[0]]
        if not driver:
            if net in new.ports:
                return ["old_net", net]
            sys.exit(f"net {net} has no driver in the patched synthesis")
        cell, pin = driver
        if cell not in copied:
            master, pins = new.cells[cell]
            copy_name = args.prefix + cell.strip("_").replace("$", "_")
            copied[cell] = copy_name
            entry = {"name": copy_name, "master": master, "pins": {}}
            cells.append(entry)
            for input_pin, input_net in sorted(pins.items()):
                if input_pin in outputs[master]:
                    entry["pins"][input_pin] = ["new_net", copy_name + "_" + input_pin]
                else:
                    entry["pins"][input_pin] = resolve(input_net)
        return ["new_net", copied[cell] + "_" + pin]

    for register in registers:
        register["D"] = resolve(new.cells[register["name"]][1]["D"])

    # The registers and clock gates whose next state or enable reads a new register in the patched
    # synthesis must be exactly those that read the hand-patched register in the start, so that the
    # patch on that one output reaches every logic change.
    def readers(netlist, sources):
        memo = {}

        def reads(net):
            net = netlist.find(net)
            if net in memo:
                return memo[net]
            memo[net] = False
            driver = netlist.driver.get(net)
            result = False
            if driver:
                cell, _ = driver
                master, pins = netlist.cells[cell]
                if is_flop(master):
                    result = cell in sources
                elif not is_clock_gate(master):
                    result = any(reads(input_net) for pin, input_net in pins.items() if pin not in outputs[master])
            memo[net] = result
            return result

        found = set()
        for name, (master, pins) in netlist.cells.items():
            if name in sources:
                continue
            inputs = [pins.get("D")] if is_flop(master) else [pins.get("ENA")] if is_clock_gate(master) else []
            if any(net is not None and reads(net) for net in inputs):
                found.add(name)
        return found

    sys.setrecursionlimit(100000)
    patched = old_by_base.get(args.patched, [])
    if len(patched) != 1:
        sys.exit(f"the patched register {args.patched} is {len(patched)} registers in the start")
    new_readers = readers(new, set(new_flops))
    old_readers = readers(old, set(patched))
    if new_readers != old_readers:
        only_new = sorted(new_readers - old_readers)
        only_old = sorted(old_readers - new_readers)
        sys.exit(f"readers of the new registers and of {patched[0]} differ: {len(only_new)} only in the patched "
                 f"synthesis ({' '.join(only_new[:8])}), {len(only_old)} only in the start ({' '.join(only_old[:8])})")

    # one Tcl list a line: register NAME TWIN D, cell NAME MASTER {PIN SPEC ...}, patched NAME, reader NAME;
    # a SPEC is {KIND NAME [PIN]}
    def spec(value):
        return "{" + " ".join("{" + word + "}" for word in value) + "}"

    with open(args.out, "w") as handle:
        for register in registers:
            handle.write(f"register {{{register['name']}}} {{{register['twin']}}} {spec(register['D'])}\n")
        for cell in cells:
            pins = " ".join(f"{pin} {spec(value)}" for pin, value in sorted(cell["pins"].items()))
            handle.write(f"cell {{{cell['name']}}} {cell['master']} {{{pins}}}\n")
        handle.write(f"patched {{{patched[0]}}}\n")
        for name in sorted(old_readers):
            handle.write(f"reader {{{name}}}\n")
        for name in gone:
            handle.write(f"gone {{{name}}}\n")
    print(f"{len(registers)} new registers, {len(cells)} cells copied into their input cones, "
          f"{len(old_readers)} registers and clock gates that read them and {patched[0]} alike, "
          f"{len(gone)} registers of the start not in the patched synthesis")


if __name__ == "__main__":
    main()
