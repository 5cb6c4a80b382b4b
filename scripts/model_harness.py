"""Timing models of uwb_acq against its netlist in a chip-level harness, port bit by port bit."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

# port budgets of the specification ("Port timing"), in ps, by mode
BUDGETS = {
    "func": [
        ("rx_valid", "input", 355.0), ("rx_data", "input", 355.0),
        ("report_ready", "input", 445.0), ("report_", "output", 445.0),
        ("feedthrough_in", "input", 445.0), ("feedthrough_out", "output", 445.0),
        ("scan_en", "input", 266.7), ("scan_in", "input", 266.7), ("scan_out", "output", 266.7),
    ],
    "shift": [
        ("rx_valid", "input", 3000.0), ("rx_data", "input", 3000.0),
        ("report_ready", "input", 3000.0), ("report_", "output", 3000.0),
        ("feedthrough_in", "input", 3000.0), ("feedthrough_out", "output", 3000.0),
        ("scan_en", "input", 3000.0), ("scan_in", "input", 3000.0), ("scan_out", "output", 3000.0),
    ],
}

# rst_n is asynchronous and bounded inside the block. scan_en is held at 0 in func, where its register
# stays only so that both modes share one harness netlist and one set of parasitics.
UNTIMED = {"clk", "rst_n"}
HELD = {"func": {"scan_en"}, "shift": set()}

AGREE = 5.0
PESSIMISM = 10.0

GROUPS = ("rx_valid, rx_data", "report_ready", "report outputs", "feedthrough_in", "feedthrough_out",
          "scan_en", "scan_in", "scan_out")


def group_of(port):
    name = port.split("[")[0]
    if name in ("rx_valid", "rx_data"):
        return "rx_valid, rx_data"
    if name.startswith("report_") and name != "report_ready":
        return "report outputs"
    return name


def netlist_ports(path):
    """Port bits of module uwb_acq in the hand-off netlist, with their directions."""
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports["%s[%d]" % (name, bit)] = direction
            elif line.startswith(" wire") or line.startswith("endmodule"):
                break
    return ports


def budget_of(mode, port, direction):
    for prefix, side, budget in BUDGETS[mode]:
        if direction == side and port.split("[")[0].startswith(prefix):
            return budget
    return None


def instance_name(port, direction):
    return ("launch_" if direction == "input" else "capture_") + re.sub(r"\[(\d+)\]", r"_\1", port)


def clock_name(direction, budget):
    whole, fraction = ("%.1f" % budget).split(".")
    return "%s_%sp%s_budget_clock" % ("launch" if direction == "input" else "capture", whole, fraction)


def write_harness(folder, mode, ports):
    """Harness top of one mode: the block and one ideal register at every timed port bit."""
    clocks = sorted({clock_name(direction, budget_of(mode, port, direction))
                     for port, direction in ports.items() if budget_of(mode, port, direction) is not None})
    inputs = ["clk", "rst_n"] + clocks
    buses = {}
    for port in ports:
        match = re.match(r"(\w+)\[(\d+)\]", port)
        if match:
            buses[match.group(1)] = max(buses.get(match.group(1), 0), int(match.group(2)))
    lines = ["module uwb_acq_harness (%s);" % ", ".join(inputs)]
    lines += ["  input %s;" % name for name in inputs]
    for name, high in sorted(buses.items()):
        lines.append("  wire [%d:0] %s;" % (high, name))
    for port in sorted(ports):
        if "[" not in port and port not in inputs:
            lines.append("  wire %s;" % port)
    for port, direction in sorted(ports.items()):
        budget = budget_of(mode, port, direction)
        if budget is None:
            continue
        clock = clock_name(direction, budget)
        if direction == "input":
            lines.append("  harness_launch %s (.CLK(%s), .Q(%s));" % (instance_name(port, direction), clock, port))
        else:
            lines.append("  harness_capture %s (.CLK(%s), .D(%s));" % (instance_name(port, direction), clock, port))
    connections = []
    for name in sorted(set(port.split("[")[0] for port in ports)):
        connections.append(".%s(%s)" % (name, name))
    lines.append("  uwb_acq block (%s);" % ", ".join(connections))
    lines.append("endmodule")
    with open(os.path.join(folder, "harness_%s.v" % mode), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_registers(folder, corner, input_slew, load):
    """Ideal registers of the harness: no clock to output, no setup or hold, a fixed output slew and the
    specification's output load on their data pin."""
    text = """library (harness_registers_%(corner)s) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  cell (harness_launch) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "IQ"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (Q) {
      direction : output;
      function : "IQ";
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0"); }
        cell_fall (scalar) { values ("0"); }
        rise_transition (scalar) { values ("%(slew)g"); }
        fall_transition (scalar) { values ("%(slew)g"); }
      }
    }
  }
  cell (harness_capture) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) {
      direction : input;
      capacitance : %(load)g;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
  }
}
""" % {"corner": corner, "slew": input_slew, "load": load}
    with open(os.path.join(folder, "harness_registers_%s.lib" % corner), "w") as handle:
        handle.write(text)


def write_spef(source, target, ports):
    """The block's parasitics at the harness's top level: every name under the instance block, and each
    port node moved to the pin of the outside register on that port, so that the port nets reach the
    registers. (Read with -path, a port net stops at the block's pin and its outside pin stays unannotated.)"""
    moved = {}
    for port, direction in ports.items():
        if port in UNTIMED:
            continue
        if direction == "input":
            moved[port] = (instance_name(port, direction) + ":Q", "O")
        else:
            moved[port] = (instance_name(port, direction) + ":D", "I")
    section = None
    with open(source) as reader, open(target + ".part", "w") as writer:
        for line in reader:
            if line.startswith("*DESIGN "):
                line = '*DESIGN "uwb_acq_harness"\n'
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "net"
            elif section == "map" and line.startswith("*"):
                index, name = line.split()
                if name not in ports:
                    line = "%s block/%s\n" % (index, name)
            elif section == "ports":
                words = line.split()
                if words and words[0] in moved:
                    continue
            elif section == "net" and line.startswith("*P "):
                words = line.split()
                if words[1] in moved:
                    pin, direction = moved[words[1]]
                    line = "*I %s %s\n" % (pin, direction)
            elif section == "net" and line[:1].isdigit():
                words = line.split()
                if any(word in moved for word in words[1:3]):
                    words = [moved[word][0] if word in moved else word for word in words]
                    line = " ".join(words) + "\n"
            writer.write(line)
    os.replace(target + ".part", target)


def shift_arc(source, target, port, check, amount):
    """Copy of a model with the setup or hold constraint of one port moved by amount ps."""
    with open(source) as handle:
        text = handle.read()
    start = text.index('pin("%s")' % port)
    end = text.index("pin(", start + 4)
    block = text[start:end]
    kind = block.index("timing_type : %s_rising;" % check)
    stop = block.index("timing()", kind) if "timing()" in block[kind:] else len(block)

    def moved(match):
        return '%s"%.5f"' % (match.group(1), float(match.group(2)) + amount)

    changed, count = re.subn(r'(values\()"([-0-9.]+)"', moved, block[kind:stop])
    if count != 2:
        raise ValueError("%s: %d constraint tables of %s %s" % (source, count, port, check))
    with open(target, "w") as handle:
        handle.write(text[:start] + block[:kind] + changed + block[stop:] + text[end:])


def run_sta(folder, corner, mode, view, environment):
    out = os.path.join(folder, "%s_%s_%s.tsv" % (mode, corner, view))
    log = os.path.join(folder, "%s_%s_%s.log" % (mode, corner, view))
    if os.path.exists(out):
        os.remove(out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_harness.tcl")
    environment = dict(os.environ, HARNESS_CORNER=corner, HARNESS_MODE=mode, HARNESS_VIEW=view,
                       HARNESS_DIR=folder, HARNESS_OUT=out, **environment)
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-no_init", "-exit", "-threads", "2", script],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
    return status, out, log


def read_slacks(path):
    """Latency and {(instance, check): slack} of one run; a slack that is not a number stays a string."""
    slacks = {}
    latency = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "latency" and len(fields) == 2:
                latency = float(fields[1])
                continue
            if len(fields) != 3:
                raise ValueError("unparsed line in %s: %r" % (path, line))
            try:
                slacks[(fields[0], fields[1])] = float(fields[2])
            except ValueError:
                slacks[(fields[0], fields[1])] = fields[2]
    return latency, slacks


def compare(corner, mode, ports, netlist, model, table):
    """Rows of one corner and mode; a row fails outside the bar or without two figures."""
    rows = []
    for port, direction in sorted(ports.items()):
        budget = budget_of(mode, port, direction)
        if budget is None or port in HELD[mode]:
            continue
        instance = instance_name(port, direction)
        for check in ("setup", "hold"):
            flat = netlist.get((instance, check))
            modelled = model.get((instance, check))
            if not isinstance(flat, float) or not isinstance(modelled, float) or abs(flat) > 1e9 or abs(modelled) > 1e9:
                rows.append((corner, mode, port, check, budget, flat, modelled, None, "FAIL"))
                continue
            pessimism = flat - modelled
            verdict = "PASS" if -AGREE <= pessimism <= PESSIMISM else "FAIL"
            rows.append((corner, mode, port, check, budget, flat, modelled, pessimism, verdict))
    with open(table, "w") as handle:
        handle.write("corner\tmode\tport\tcheck\tbudget_ps\tnetlist_slack_ps\tmodel_slack_ps\tmodel_minus_netlist_ps\tresult\n")
        for row in rows:
            handle.write("\t".join("" if value is None else ("%.2f" % value if isinstance(value, float) else str(value))
                                   for value in row) + "\n")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--work", required=True, help="scratch folder of the harness")
    parser.add_argument("--run", required=True, help="name of the run whose views are timed")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--clock-slew", required=True, help="clk slew the models assume, e.g. SS=130,FF=58")
    parser.add_argument("--input-slew", required=True, help="input slew the models assume, e.g. SS=15,FF=8")
    parser.add_argument("--load", type=float, default=5.0, help="output load of the specification, fF")
    parser.add_argument("--model", action="append", default=[],
                        help="MODE:CORNER:LATE:EARLY in place of the hand-off's model files")
    parser.add_argument("--shift", help="PORT:CHECK:PS, a bad input: the model's arc moved by PS in a copy "
                        "(setup or hold constraint), which must then be the only failing arc")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    handoff = os.path.abspath(arguments.handoff)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    corners = arguments.corners.split(",")
    modes = arguments.modes.split(",")
    clock_slew = dict(item.split("=") for item in arguments.clock_slew.split(","))
    input_slew = dict(item.split("=") for item in arguments.input_slew.split(","))
    problems = []

    netlist = os.path.join(handoff, "uwb_acq.v")
    if not os.path.exists(netlist):
        print("FAIL no netlist %s" % netlist)
        sys.exit(1)
    ports = netlist_ports(netlist)
    timed = {port: direction for port, direction in ports.items() if port not in UNTIMED}
    if len(ports) < 400:
        print("FAIL only %d port bits read from %s" % (len(ports), netlist))
        sys.exit(1)

    models = {}
    for mode in modes:
        prefix = "uwb_acq_" if mode == "func" else "uwb_acq_shift_"
        for corner in corners:
            models[(mode, corner)] = (os.path.join(handoff, prefix + corner.lower() + ".lib"),
                                      os.path.join(handoff, prefix + corner.lower() + "_early.lib"))
    for item in arguments.model:
        mode, corner, late, early = item.split(":")
        models[(mode, corner)] = (os.path.abspath(late), os.path.abspath(early))
    if arguments.shift:
        port, check, amount = arguments.shift.rsplit(":", 2)
        for key, files in list(models.items()):
            if key[0] in modes and key[1] in corners:
                copies = tuple(os.path.join(work, "shifted_" + os.path.basename(path)) for path in files)
                for path, copy in zip(files, copies):
                    shift_arc(path, copy, port, check, float(amount))
                models[key] = copies

    for corner in corners:
        write_registers(work, corner, float(input_slew[corner]), arguments.load)
    for mode in modes:
        write_harness(work, mode, ports)

    # netlist runs first, since the model runs take their latency
    common = {corner: dict(HARNESS_CLOCK_SLEW=clock_slew[corner]) for corner in corners}
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for mode in modes:
            for corner in corners:
                spef = os.path.join(handoff, "uwb_acq_%s.spef" % corner.lower())
                missing = [path for path in (spef,) + models[(mode, corner)] if not os.path.exists(path)]
                if missing:
                    problems.append("%s %s: missing %s" % (mode, corner, ", ".join(missing)))
                    continue
                harness_spef = os.path.join(work, "harness_%s.spef" % corner)
                if not os.path.exists(harness_spef) or os.path.getmtime(harness_spef) < os.path.getmtime(spef):
                    write_spef(spef, harness_spef, ports)
                environment = dict(common[corner], HARNESS_NETLIST=netlist, HARNESS_SPEF=harness_spef)
                futures[pool.submit(run_sta, work, corner, mode, "netlist", environment)] = (mode, corner)
        for future in concurrent.futures.as_completed(futures):
            results[(futures[future], "netlist")] = future.result()
        futures = {}
        for (mode, corner), view in list(results):
            status, out, log = results[((mode, corner), view)]
            if status != 0 or not os.path.exists(out):
                problems.append("%s %s netlist: sta exited %d (%s)" % (mode, corner, status, log))
                continue
            latency, _ = read_slacks(out)
            if latency is None:
                problems.append("%s %s netlist: no latency in %s" % (mode, corner, out))
                continue
            late, early = models[(mode, corner)]
            environment = dict(common[corner], HARNESS_MODEL=late, HARNESS_MODEL_EARLY=early,
                               HARNESS_LATENCY="%.4f" % latency)
            futures[pool.submit(run_sta, work, corner, mode, "model", environment)] = (mode, corner)
        for future in concurrent.futures.as_completed(futures):
            results[(futures[future], "model")] = future.result()

    rows = []
    for mode in modes:
        for corner in corners:
            if ((mode, corner), "netlist") not in results or ((mode, corner), "model") not in results:
                continue
            status, out, log = results[((mode, corner), "model")]
            if status != 0 or not os.path.exists(out):
                problems.append("%s %s model: sta exited %d (%s)" % (mode, corner, status, log))
                continue
            try:
                latency, flat = read_slacks(results[((mode, corner), "netlist")][1])
                _, modelled = read_slacks(out)
            except ValueError as error:
                problems.append(str(error))
                continue
            print("%s %s: mean clock arrival at the block's registers %.1f ps after the edge at clk" % (
                mode, corner, latency))
            rows += compare(corner, mode, timed, flat, modelled,
                            os.path.join(work, "%s_%s.tsv" % (mode, corner)))

    # worst arcs of each group
    print("\nRun %s, model minus netlist in the arc's sense (slack of the netlist minus slack of the model,"
          " positive = model pessimistic), bar -%.0f to +%.0f ps:" % (arguments.run, AGREE, PESSIMISM))
    print("%-6s %-6s %-20s %-6s %5s %9s %9s %-22s %4s" % (
        "mode", "corner", "ports", "check", "bits", "budget", "low", "high", "fail"))
    for mode in modes:
        for corner in corners:
            for group in GROUPS:
                for check in ("setup", "hold"):
                    chosen = [row for row in rows if row[0] == corner and row[1] == mode
                              and group_of(row[2]) == group and row[3] == check]
                    if not chosen:
                        continue
                    values = [row for row in chosen if row[7] is not None]
                    failed = sum(1 for row in chosen if row[8] == "FAIL")
                    if values:
                        low = min(values, key=lambda row: row[7])
                        high = max(values, key=lambda row: row[7])
                        print("%-6s %-6s %-20s %-6s %5d %9.1f %+9.1f %+9.1f %-12s %4d" % (
                            mode, corner, group, check, len(chosen), chosen[0][4], low[7], high[7],
                            "(" + high[2] + ")", failed))
                    else:
                        print("%-6s %-6s %-20s %-6s %5d %9.1f %9s %9s %-12s %4d" % (
                            mode, corner, group, check, len(chosen), chosen[0][4], "-", "-", "", failed))

    failures = [row for row in rows if row[8] == "FAIL"]
    for row in failures[:40]:
        print("FAIL %s %s %s %s: netlist %s, model %s, model minus netlist %s" % (
            row[1], row[0], row[2], row[3], row[5], row[6], "-" if row[7] is None else "%+.1f" % row[7]))
    if len(failures) > 40:
        print("... %d failing arcs in all" % len(failures))
    expected = len(modes) * len(corners)
    if len({(row[0], row[1]) for row in rows}) != expected:
        problems.append("only %d of %d corner and mode runs compared" % (
            len({(row[0], row[1]) for row in rows}), expected))
    for problem in problems:
        print("FAIL " + problem)

    arcs = len(rows)
    if arguments.shift:
        port, check, _ = arguments.shift.rsplit(":", 2)
        named = [row for row in failures if row[2] == port and row[3] == check]
        others = [row for row in failures if not (row[2] == port and row[3] == check)]
        if named and not others and not problems:
            print("HARNESS on %s with %s moved by %s ps: failed on exactly that arc (%s), %d arcs passed" % (
                arguments.run, port + " " + check, arguments.shift.rsplit(":", 1)[1],
                "; ".join("%s %s model minus netlist %+.1f" % (row[1], row[0], row[7]) for row in named),
                arcs - len(named)))
            sys.exit(0)
        print("HARNESS on %s: expected a failure on %s %s alone, found %d there and %d elsewhere, %d problems" % (
            arguments.run, port, check, len(named), len(others), len(problems)))
        sys.exit(1)
    if failures or problems:
        print("HARNESS on %s: FAIL, %d of %d arcs outside the bar, %d problems" % (
            arguments.run, len(failures), arcs, len(problems)))
        sys.exit(1)
    print("HARNESS on %s: PASS, %d arcs within -%.0f to +%.0f ps" % (arguments.run, arcs, AGREE, PESSIMISM))


if __name__ == "__main__":
    main()
