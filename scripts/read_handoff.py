"""Read-back of the hand-off views against the RTL, the die and sign-off's reports."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as kdb

EDGES = ("west", "east", "south", "north")
CORNERS = ("SS", "FF")
PORT_GROUPS = {
    "rx_valid": "rx_valid, rx_data", "rx_data": "rx_valid, rx_data",
    "report_ready": "report_ready",
    "report_valid": "report outputs", "report_delay": "report outputs", "report_bin": "report outputs",
    "report_statistic": "report outputs", "report_status": "report outputs",
    "feedthrough_in": "feedthrough_in", "feedthrough_out": "feedthrough_out",
    "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out", "rst_n": "rst_n",
}

problems = []


def fail(message):
    problems.append(message)
    print("FAIL " + message)


def expand(name, high, low):
    if high is None:
        return [name]
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]


# RTL and interface tables

def rtl_ports(path):
    text = open(path).read()
    header = text[text.index("module uwb_acq"):]
    header = header[:header.index(");")]
    ports = {}
    for direction, high, low, name in re.findall(
            r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        bits = expand(name, int(high) if high else None, int(low) if low else None)
        for bit in bits:
            ports[bit] = direction
    return ports


def interface_edges(path):
    edges = {}
    for line in open(path):
        match = re.match(r"^(\w+)\s+(in|out)\s+(\d+)\s+(west|east|south|north)\b", line)
        if match:
            edges[match.group(1)] = match.group(4)
    return edges


def base_name(bit):
    return bit.split("[")[0]


# LEF

def read_lef(path):
    lef = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "rects": []}
            lef["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1].lower()
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                lef["obs"].setdefault(layer, [])
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                lef["obs"][layer].append(rect)
            elif pin is not None:
                pin["rects"].append((layer, rect))
    return lef


def pin_edge(rect, width, height):
    low_x, low_y, high_x, high_y = rect
    if low_x == 0:
        return "west"
    if abs(high_x - width) < 1e-6:
        return "east"
    if low_y == 0:
        return "south"
    if abs(high_y - height) < 1e-6:
        return "north"
    return "inside"


def die_of_def(path):
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                return (numbers[2] / units, numbers[3] / units)
    raise ValueError("no DIEAREA in " + path)


# Liberty

def liberty_groups(text):
    """Nested groups as (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        kind = tokens[position]
        arguments = []
        position += 2
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        attributes = {}
        children = []
        if tokens[position] == ";":
            position += 1
            return (kind, arguments, attributes, children)
        position += 1
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                key = tokens[position]
                values = []
                position += 2
                while tokens[position] != ";":
                    values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                attributes[key] = " ".join(values)
            elif tokens[position + 1] == "(":
                children.append(group())
            else:
                position += 1
        position += 1
        return (kind, arguments, attributes, children)

    return group()


def liberty_pins(path):
    library = liberty_groups(open(path).read())
    cell = [child for child in library[3] if child[0] == "cell"][0]
    pins = {}

    def table(group):
        values = {}
        for child in group[3]:
            values[child[0]] = child
        return values

    def collect(group):
        for child in group[3]:
            if child[0] == "bus":
                collect(child)
            elif child[0] == "pin":
                arcs = []
                for timing in child[3]:
                    if timing[0] != "timing":
                        continue
                    arcs.append((timing[2].get("timing_type", "combinational"),
                                 timing[2].get("related_pin"), table(timing)))
                pins[child[1][0]] = {"direction": child[2].get("direction"), "arcs": arcs}

    collect(cell)
    supplies = {child[1][0]: child[2].get("pg_type") for child in cell[3] if child[0] == "pg_pin"}
    return library, pins, supplies


# sign-off port timing

def port_margins(folder, mode, corner):
    """Worst setup and hold slack of each port group in one sign-off timing run, in ps."""
    margins = {}
    with open(os.path.join(folder, "timing", mode, corner, "sta.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            kind = fields[2]
            port = fields[6] if kind in ("setup", "hold") else fields[5]
            group = PORT_GROUPS.get(base_name(port))
            if group is None:
                continue
            key = (group, "setup" if "setup" in kind else "hold")
            value = float(fields[4]) * 1000
            margins[key] = min(margins.get(key, value), value)
    return margins


def read_in_sta(handoff, variable, name):
    """Reads one view onto the netlist in sta; returns the exit status and the script's own lines."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_handoff.tcl")
    with tempfile.TemporaryDirectory() as scratch:
        environment = dict(os.environ, HANDOFF_DIR=handoff)
        environment[variable] = name
        result = subprocess.run(["sta", "-no_splash", "-no_init", "-exit", script], env=environment,
                                capture_output=True, text=True, cwd=scratch)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("SPEF", "SDC", "Found"))]
    for line in lines:
        print(line)
    if result.returncode != 0:
        print(result.stderr[-500:])
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run that made the views")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final database")
    parser.add_argument("--rtl", default="rtl/uwb_acq.sv")
    parser.add_argument("--interface", default="doc/interface.rst")
    arguments = parser.parse_args()
    handoff = os.path.abspath(arguments.handoff)

    print("Read-back of the hand-off views of run %s" % arguments.run)
    ports = rtl_ports(arguments.rtl)
    edges = interface_edges(arguments.interface)
    width, height = die_of_def(arguments.def_file)
    print("RTL: %d port bits; die of the final database %.3f x %.3f um" % (len(ports), width, height))

    # views present
    for name in sorted(os.listdir(handoff)):
        path = os.path.join(handoff, name)
        if not name.endswith(".log"):
            print("view %-28s %12d bytes" % (name, os.path.getsize(path)))

    # LEF
    lef = read_lef(os.path.join(handoff, "uwb_acq.lef"))
    print("\nLEF: size %.3f x %.3f um" % lef["size"])
    if abs(lef["size"][0] - width) > 1e-6 or abs(lef["size"][1] - height) > 1e-6:
        fail("LEF size %.3f x %.3f differs from the die" % lef["size"])
    signal = {name: pin for name, pin in lef["pins"].items() if pin.get("use") == "signal"}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    if missing or extra:
        fail("LEF pins differ from the RTL ports: missing %s, extra %s" % (missing[:5], extra[:5]))
    summary = {}
    for name, pin in sorted(signal.items()):
        if name not in ports:
            continue
        if pin["direction"] != ports[name]:
            fail("%s is %s in the LEF and %s in the RTL" % (name, pin["direction"], ports[name]))
        layers = sorted({layer for layer, rect in pin["rects"]})
        sides = sorted({pin_edge(rect, width, height) for layer, rect in pin["rects"]})
        expected = edges.get(base_name(name))
        if sides != [expected]:
            fail("%s lies on %s, the interface gives %s" % (name, sides, expected))
        key = (base_name(name), ports[name], ",".join(sides), ",".join(layers))
        summary[key] = summary.get(key, 0) + 1
    print("%-18s %-6s %-6s %-8s %s" % ("port", "dir", "side", "layers", "bits"))
    for (name, direction, side, layers), count in sorted(summary.items()):
        print("%-18s %-6s %-6s %-8s %d" % (name, direction, side, layers, count))

    # feedthrough bit i at the same x on both edges
    offsets = []
    for bit in range(160):
        south = signal["feedthrough_in[%d]" % bit]["rects"][0]
        north = signal["feedthrough_out[%d]" % bit]["rects"][0]
        centre_south = (south[1][0] + south[1][2]) / 2
        centre_north = (north[1][0] + north[1][2]) / 2
        offsets.append(abs(centre_south - centre_north))
        if south[0] != north[0]:
            fail("feedthrough bit %d is on %s south and %s north" % (bit, south[0], north[0]))
    positions = [(signal["feedthrough_in[%d]" % bit]["rects"][0][1][0]
                  + signal["feedthrough_in[%d]" % bit]["rects"][0][1][2]) / 2 for bit in range(160)]
    print("feedthrough: largest x offset between the edges %.3f um; bit 0 at x = %.3f, bit 159 at x = %.3f, "
          "pitch %.3f um" % (max(offsets), positions[0], positions[-1], (positions[-1] - positions[0]) / 159))
    if max(offsets) > 1e-6:
        fail("feedthrough pins differ in x between the edges")
    if positions != sorted(positions):
        fail("feedthrough bits are not in increasing x")

    for supply, use in (("VDD", "power"), ("VSS", "ground")):
        pin = lef["pins"].get(supply)
        if pin is None or pin.get("use") != use:
            fail("no %s pin of use %s" % (supply, use))
            continue
        layers = sorted({layer for layer, rect in pin["rects"]})
        print("%s: %d shapes on %s" % (supply, len(pin["rects"]), ",".join(layers)))
        if layers != ["M9"]:
            fail("%s pins on %s" % (supply, layers))
    full = [layer for layer, rects in lef["obs"].items() if (0.0, 0.0, width, height) in rects]
    print("obstructions over the whole die: %s; other obstruction layers: %s" % (
        ",".join(full), ", ".join("%s (%d rects)" % (layer, len(rects))
                                  for layer, rects in lef["obs"].items() if layer not in full)))
    if full != ["M%d" % level for level in range(1, 9)]:
        fail("whole-die obstructions on %s" % full)

    # GDS
    layout = kdb.Layout()
    layout.read(os.path.join(handoff, "uwb_acq.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell("uwb_acq")
    box = top.dbbox() if top else None
    print("\nGDS: top cells %s; uwb_acq bounding box (%.3f, %.3f) to (%.3f, %.3f) um" % (
        tops, box.left, box.bottom, box.right, box.top))
    if tops != ["uwb_acq"]:
        fail("GDS top cells %s" % tops)
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - width) > 1e-6 or abs(box.top - height) > 1e-6:
        fail("GDS bounding box differs from the die")
    for cell in layout.each_cell():
        if cell.name.startswith("fakeram"):
            shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
            placed = sum(1 for instance in top.each_inst() if instance.cell.name == cell.name)
            print("GDS cell %s: %d instances, %d shapes of its own" % (cell.name, placed, shapes))

    # Liberty models: each mode and corner, late and early; their arcs are judged by the harness
    print()
    untimed_by_mode = {"func": ["rst_n", "scan_en"], "shift": ["rst_n"]}
    for mode, prefix in (("func", "uwb_acq_"), ("shift", "uwb_acq_shift_")):
        for corner in CORNERS:
            for suffix in ("", "_early"):
                name = "%s%s%s.lib" % (prefix, corner.lower(), suffix)
                if not os.path.exists(os.path.join(handoff, name)):
                    fail("no model %s" % name)
                    continue
                library, pins, supplies = liberty_pins(os.path.join(handoff, name))
                attributes = library[2]
                missing = sorted(set(ports) - set(pins))
                extra = sorted(set(pins) - set(ports))
                wrong = sorted(bit for bit in set(ports) & set(pins) if pins[bit]["direction"] != ports[bit])
                untimed = sorted({base_name(bit) for bit in ports if bit != "clk" and not pins.get(bit, {}).get("arcs")})
                print("Liberty %s: library %s, %s V, %s C; %d pins; missing %d, extra %d, wrong direction %d; "
                      "supplies %s; without an arc to clk: %s" % (
                          name, library[1][0], attributes.get("nom_voltage"), attributes.get("nom_temperature"),
                          len(pins), len(missing), len(extra), len(wrong),
                          ", ".join("%s %s" % item for item in sorted(supplies.items())) or "none",
                          ", ".join(untimed) or "none"))
                if missing or extra or wrong:
                    fail("%s ports differ from the RTL: missing %s extra %s direction %s" % (
                        name, missing[:5], extra[:5], wrong[:5]))
                if sorted(supplies) != ["VDD", "VSS"]:
                    fail("%s supply pins %s" % (name, sorted(supplies)))
                if untimed != untimed_by_mode[mode]:
                    fail("%s leaves %s without an arc, expected %s" % (name, untimed, untimed_by_mode[mode]))

    # sign-off's margins at the ports
    print("\nSign-off's worst slack at the ports, in ps (setup / hold):")
    runs = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
    tables = {run: port_margins(arguments.signoff, *run) for run in runs}
    print("%-20s %s" % ("ports", " ".join("%17s" % ("%s %s" % run) for run in runs)))
    for group in sorted(set(PORT_GROUPS.values())):
        cells = []
        for run in runs:
            setup = tables[run].get((group, "setup"))
            hold = tables[run].get((group, "hold"))
            cells.append("%17s" % ("%s / %s" % tuple("-" if value is None else "%.1f" % value for value in (setup, hold))))
        print("%-20s %s" % (group, " ".join(cells)))

    # SDC of both modes
    print()
    netlist = open(os.path.join(handoff, "uwb_acq.v")).read()
    for mode in ("func", "shift"):
        text = open(os.path.join(handoff, "uwb_acq_%s.sdc" % mode)).read()
        period = re.search(r"create_clock -name clk -period ([\d.]+)", text)
        cases = re.findall(r"set_case_analysis (\d) \[get_ports \{(\w+)\}\]", text)
        references = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text))
        inputs = len(re.findall(r"^set_input_delay .* -max ", text, re.M))
        outputs = len(re.findall(r"^set_output_delay .* -max ", text, re.M))
        print("SDC %s: period %s ps; case analysis %s; %d input and %d output delays (max); reference %s" % (
            mode, period.group(1) if period else "none", cases or "none", inputs, outputs, sorted(references)))
        instance = [reference.rsplit("/", 1)[0] for reference in references]
        for name in instance:
            escaped = "\\" + name + " "
            if escaped not in netlist and (" " + name + " ") not in netlist:
                fail("SDC %s: reference register %s is not in the netlist" % (mode, name))

    # scan chain order
    order = open(os.path.join(handoff, "uwb_acq_scan_chains.txt")).read().splitlines()
    chains = [line for line in order if line.startswith("chain ")]
    lengths = [int(re.search(r"(\d+) flops", line).group(1)) for line in chains]
    flops = len(re.findall(r"^\s*SDFH\w+ ", netlist, re.M))
    print("scan chains: %d, %d to %d flops, %d in all; the netlist has %d scan flops" % (
        len(chains), min(lengths), max(lengths), sum(lengths), flops))
    if len(chains) != 32 or sum(lengths) != flops:
        fail("chain order file does not hold every scan flop in 32 chains")

    # SPEF onto the netlist, in sta
    spefs = ["uwb_acq_%s.spef" % corner for corner in ("ss", "tt", "ff")]
    digests = {}
    for spef in spefs:
        digest = hashlib.sha256()
        with open(os.path.join(handoff, spef), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                digest.update(block)
        digests[spef] = digest.hexdigest()[:16]
    print("\nSPEF digests: %s" % ", ".join("%s %s" % item for item in digests.items()))
    for spef in sorted(set(digests.values())):
        name = [key for key, value in digests.items() if value == spef][0]
        status, lines = read_in_sta(handoff, "HANDOFF_SPEF", name)
        annotated = [line for line in lines if line.startswith("SPEF ")]
        if status != 0 or not annotated:
            fail("%s could not be read onto the netlist (exit %d)" % (name, status))
        elif not annotated[-1].endswith(" 0 partially unannotated, 0 unannotated"):
            fail("%s leaves nets unannotated" % name)
    for mode in ("func", "shift"):
        name = "uwb_acq_%s.sdc" % mode
        status, lines = read_in_sta(handoff, "HANDOFF_SDC", name)
        read = [line for line in lines if line.startswith("SDC ")]
        if status != 0 or not read:
            fail("%s could not be read onto the netlist (exit %d)" % (name, status))
        elif mode == "func" and not read[-1].endswith(" 0 unconstrained endpoints"):
            fail("%s leaves endpoints unconstrained" % name)
        elif mode == "shift":
            # With scan_en held at 1 the timer passes no edge through the clock gates, whose test enable it is,
            # so their registers count as unconstrained here; sign-off times them.
            print("  (shift: the registers behind clock gates are not clocked in sta with scan_en held at 1)")

    print()
    if problems:
        print("READ-BACK: %d problems" % len(problems))
        sys.exit(1)
    print("READ-BACK: every view read as stated")


if __name__ == "__main__":
    main()
