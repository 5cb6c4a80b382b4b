#!/usr/bin/env python3
"""Logic of release 1.1's new registers, copied from the patched copy's synthesis into release 1.0's netlist."""

import argparse
import re
import sys

AUTO_NAME = re.compile(r"^_\d+_$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


def read_netlist(path):
    """Cells, their connections and the top's ports of one flat structural Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    cells = {}
    ports = set()
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            ports.add(net_name(re.sub(r"^\w+\s*(\[\d+:\d+\])?\s*", "", statement)))
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((net_name(left), net_name(right)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"unparsed statement: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
        cells[net_name(name)] = (master, pins)
    return cells, ports, aliases


def read_directions(lef_paths):
    """Output pins of each master, from the LEF files."""
    outputs = {}
    for path in lef_paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                    outputs[master].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells, self.ports, aliases = read_netlist(path)
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.names = {}
        for net in list(parent):
            self.names.setdefault(find(net), set()).add(net)
        self.driver = {}
        self.nets = set()
        for name, (master, pins) in self.cells.items():
            if master not in outputs:
                sys.exit(f"no LEF for {master}")
            for pin, net in pins.items():
                net = find(net)
                self.nets.add(net)
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)

    def aliases(self, net):
        return self.names.get(net, {net})


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched copy's synthesis")
    parser.add_argument("--old", required=True, help="netlist of the start database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--twin", nargs=2, metavar=("NEW", "OLD"), default=("strongest", "report_every"),
                        help="a new register is placed and clocked as the register whose name has OLD for NEW")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    new = Netlist(args.new, outputs)
    old = Netlist(args.old, outputs)
    old_names = set()
    for net in old.nets | set(old.names):
        old_names |= old.aliases(net)
    old_names |= old.ports

    new_flops = sorted(name for name, (master, _) in new.cells.items() if is_flop(master) and name not in old.cells)
    gone = sorted(name for name, (master, _) in old.cells.items()
                  if is_flop(master) and name not in new.cells and not name.startswith(args.prefix))
    if not new_flops:
        sys.exit("the patched synthesis has no register that the start lacks")

    registers = []
    for name in new_flops:
        twin = name.replace(args.twin[0], args.twin[1])
        if twin == name or twin not in old.cells:
            sys.exit(f"new register {name} has no twin {twin} in the start")
        clock = new.find(new.cells[name][1]["CLK"])
        twin_clock = new.find(new.cells[twin][1]["CLK"])
        if clock != twin_clock:
            sys.exit(f"{name} and {twin} are on different clocks in the patched synthesis")
        registers.append({"name": name, "twin": twin})

    # Each net of a new register's input cone is an existing net where the start has its name, a register's
    # output or a port; otherwise its driver is copied and its inputs are followed in turn.
    cells = []
    copied = {}

    def resolve(net):
        net = new.find(net)
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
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

    # Registers of the start whose next state reads a new register: the change of their logic is the
    # ECO's own, and the stage checks that it patches exactly these.
    reads_new = {}

    def reads(net):
        net = new.find(net)
        if net in reads_new:
            return reads_new[net]
        reads_new[net] = False
        driver = new.driver.get(net)
        result = False
        if driver:
            cell, _ = driver
            master, pins = new.cells[cell]
            if is_flop(master):
                result = cell in new_flops
            elif not any(not AUTO_NAME.match(name) and name in old_names for name in new.aliases(net)):
                result = any(reads(input_net) for pin, input_net in pins.items() if pin not in outputs[master])
        reads_new[net] = result
        return result

    sys.setrecursionlimit(100000)
    changed = sorted(name for name, (master, pins) in new.cells.items()
                     if is_flop(master) and name not in new_flops and reads(pins["D"]))

    # one Tcl list a line: register NAME TWIN D, cell NAME MASTER {PIN SPEC ...}; a SPEC is {KIND NAME [PIN]}
    def spec(value):
        return "{" + " ".join("{" + word + "}" for word in value) + "}"

    with open(args.out, "w") as handle:
        for register in registers:
            handle.write(f"register {{{register['name']}}} {{{register['twin']}}} {spec(register['D'])}\n")
        for cell in cells:
            pins = " ".join(f"{pin} {spec(value)}" for pin, value in sorted(cell["pins"].items()))
            handle.write(f"cell {{{cell['name']}}} {cell['master']} {{{pins}}}\n")
        for name in changed:
            handle.write(f"changed {{{name}}}\n")
        for name in gone:
            handle.write(f"gone {{{name}}}\n")
    print(f"{len(registers)} new registers, {len(cells)} cells copied into their input cones, "
          f"{len(changed)} registers of the start that read them, {len(gone)} registers of the start not in the patched synthesis")


if __name__ == "__main__":
    main()
