#!/usr/bin/env python3
"""Fits per-layer wire resistance and capacitance and per-via resistance to an extracted layout.

Each net's routed length per layer and via count (from wire_lengths.tcl) is set against the sum of its
resistors and its total capacitance in the SPEF, by non-negative least squares on the relative error.
A second fixed-seed sample of nets, kept out of the fit, scores the result.
"""

import argparse
import math
import random
import re
import sys

import numpy

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# the platform's values before the fit (ohm/um, fF/um, ohm a cut)
PLATFORM_R = {"M1": 70.4175, "M2": 46.2311, "M3": 36.3251, "M4": 20.3083, "M5": 19.3005,
              "M6": 11.8619, "M7": 12.5311}
PLATFORM_C = {"M1": 0.0, "M2": 0.184542, "M3": 0.153955, "M4": 0.189434, "M5": 0.171593,
              "M6": 0.176146, "M7": 0.147030}
PLATFORM_VIA = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2,
                "V7": 8.2, "V8": 6.3}
PLATFORM_SIGNAL = (32.3151, 0.173323)


def unescape(name):
    """the name without escapes, since the database and the SPEF escape brackets differently"""
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """{net: (sum of resistors in ohm, total capacitance in fF, resistor count)}"""
    names = {}
    nets = {}
    r_scale = c_scale = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2]]
            elif key == "*R_UNIT":
                r_scale = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2]]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                name = fields[1]
                net = unescape(names.get(name, name))
                nets[net] = [0.0, float(fields[2]) * c_scale, 0]
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP", "*END", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif section == "names" and key.startswith("*"):
                names[key] = fields[1]
            elif section == "res":
                nets[net][0] += float(fields[3]) * r_scale
                nets[net][2] += 1
    if r_scale is None or c_scale is None:
        sys.exit(f"{path}: no *R_UNIT or *C_UNIT")
    return nets


def read_lengths(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            values = dict(zip(header, line.rstrip("\n").split("\t")))
            for layer in ("M8", "M9", "V0", "V7", "V8", "V9"):
                if float(values.get(layer, 0)) != 0:
                    sys.exit(f"{values['net']}: wire or via on {layer}, which the fit leaves out")
            for cut in CUTS:
                if values[cut] != values[cut + "_cuts"]:
                    sys.exit(f"{values['net']}: a via on {cut} with several cuts")
            rows[unescape(values["net"])] = values
    return rows


def nnls(a, b, iterations=200):
    """Lawson-Hanson non-negative least squares: min |a x - b| with x >= 0."""
    rows, columns = a.shape
    x = numpy.zeros(columns)
    passive = numpy.zeros(columns, dtype=bool)
    gradient = a.T @ (b - a @ x)
    for _ in range(iterations):
        if passive.all() or gradient[~passive].max() <= 1e-10 * max(1.0, abs(gradient).max()):
            return x
        candidate = numpy.where(~passive, gradient, -numpy.inf).argmax()
        passive[candidate] = True
        while True:
            z = numpy.zeros(columns)
            z[passive] = numpy.linalg.lstsq(a[:, passive], b, rcond=None)[0]
            if (z[passive] > 0).all():
                x = z
                break
            blocked = passive & (z <= 0)
            step = numpy.min(x[blocked] / (x[blocked] - z[blocked]))
            x = x + step * (z - x)
            passive &= x > 1e-12
        gradient = a.T @ (b - a @ x)
    sys.exit("non-negative fit did not converge")


def score(predicted, measured):
    """R squared, median and 90th-percentile absolute relative error, and the total ratio"""
    predicted = numpy.asarray(predicted)
    measured = numpy.asarray(measured)
    residual = measured - predicted
    r2 = 1 - (residual ** 2).sum() / ((measured - measured.mean()) ** 2).sum()
    relative = numpy.abs(residual) / measured
    return (r2, numpy.median(relative), numpy.percentile(relative, 90), predicted.sum() / measured.sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lengths", help="table from wire_lengths.tcl")
    parser.add_argument("spef", help="extracted parasitics of the same database")
    parser.add_argument("--fanout", type=int, default=24)
    parser.add_argument("--sample", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--run", default="", help="run named in the Tcl file")
    parser.add_argument("--tcl", help="write the fitted values here")
    args = parser.parse_args()

    lengths = read_lengths(args.lengths)
    extracted = read_spef(args.spef)
    missing = [net for net in lengths if net not in extracted]
    if missing:
        sys.exit(f"{len(missing)} routed nets have no extracted parasitics, e.g. {missing[:3]}")

    # Nets with no wire or no resistor (abutted pins) say nothing about a layer.
    usable = [net for net, row in lengths.items()
              if extracted[net][2] > 0 and sum(float(row[m]) for m in METALS) > 0]
    large = sorted(net for net in usable if int(lengths[net]["loads"]) > args.fanout)
    small = sorted(net for net in usable if int(lengths[net]["loads"]) <= args.fanout)
    generator = random.Random(args.seed)
    drawn = generator.sample(small, 2 * args.sample)
    fitted_nets = large + drawn[:args.sample]
    scored_nets = drawn[args.sample:]

    def matrices(nets):
        length = numpy.array([[float(lengths[n][m]) for m in METALS] for n in nets])
        vias = numpy.array([[float(lengths[n][c]) for c in CUTS] for n in nets])
        resistance = numpy.array([extracted[n][0] for n in nets])
        capacitance = numpy.array([extracted[n][1] for n in nets])
        return length, vias, resistance, capacitance

    length, vias, resistance, capacitance = matrices(fitted_nets)
    design = numpy.hstack([length, vias])
    weight = 1.0 / resistance
    r_values = nnls(design * weight[:, None], numpy.ones(len(fitted_nets)))
    weight = 1.0 / capacitance
    c_values = nnls(length * weight[:, None], numpy.ones(len(fitted_nets)))
    layer_r = dict(zip(METALS, r_values[:len(METALS)]))
    via_r = dict(zip(CUTS, r_values[len(METALS):]))
    layer_c = dict(zip(METALS, c_values))

    # fit with wires only, to show what leaving the vias out does
    wire_only = nnls(length / resistance[:, None], numpy.ones(len(fitted_nets)))

    print(f"nets: {len(large)} with more than {args.fanout} loads, {args.sample} others drawn with seed {args.seed}, "
          f"{len(scored_nets)} more drawn for scoring, {len(usable)} routed nets in all")
    print(f"{'layer':6} {'R old':>8} {'R fit':>8} {'ratio':>6} {'C old':>7} {'C fit':>7} {'ratio':>6} "
          f"{'length um':>11} {'share':>6} {'wires only':>10}")
    total_length = length.sum(axis=0)
    for index, layer in enumerate(METALS):
        old_r, old_c = PLATFORM_R[layer], PLATFORM_C[layer]
        print(f"{layer:6} {old_r:8.2f} {layer_r[layer]:8.2f} {layer_r[layer] / old_r:6.2f} {old_c:7.4f} "
              f"{layer_c[layer]:7.4f} {(layer_c[layer] / old_c if old_c else math.nan):6.2f} "
              f"{total_length[index]:11.1f} {total_length[index] / total_length.sum():6.3f} {wire_only[index]:10.2f}")
    total_vias = vias.sum(axis=0)
    for index, cut in enumerate(CUTS):
        old = PLATFORM_VIA[cut]
        print(f"{cut:6} {old:8.2f} {via_r[cut]:8.2f} {via_r[cut] / old:6.2f} {'':7} {'':7} {'':6} {int(total_vias[index]):8d} vias")

    def predict(nets, with_vias=True):
        l, v, r, c = matrices(nets)
        r_fit = l @ r_values[:len(METALS)] + (v @ r_values[len(METALS):] if with_vias else 0)
        r_old = l @ numpy.array([PLATFORM_R[m] for m in METALS]) + v @ numpy.array([PLATFORM_VIA[c] for c in CUTS])
        r_old_wires = l @ numpy.array([PLATFORM_R[m] for m in METALS])
        c_fit = l @ c_values
        c_old = l @ numpy.array([PLATFORM_C[m] for m in METALS])
        return r, c, {"R fitted": r_fit, "R platform": r_old, "R platform, wires only": r_old_wires,
                      "R fitted wires only": l @ wire_only, "C fitted": c_fit, "C platform": c_old}

    print(f"\n{'set':28} {'model':26} {'R2':>6} {'median':>7} {'p90':>7} {'sum ratio':>9}")
    for label, nets in (("fitted nets", fitted_nets), ("large nets", large), ("scoring sample", scored_nets),
                        ("all routed nets", usable)):
        r, c, models = predict(nets)
        for model, values in models.items():
            measured = c if model.startswith("C") else r
            r2, median, p90, ratio = score(values, measured)
            print(f"{label:28} {model:26} {r2:6.3f} {median:7.3f} {p90:7.3f} {ratio:9.3f}")

    # Signal nets' share of length by layer weights the placement estimate, which has no layers.
    signal = [net for net in usable if lengths[net]["type"] != "CLOCK"]
    signal_length = numpy.array([sum(float(lengths[n][m]) for n in signal) for m in METALS])
    signal_vias = numpy.array([sum(float(lengths[n][c]) for n in signal) for c in CUTS])
    share = signal_length / signal_length.sum()
    signal_r = float(share @ r_values[:len(METALS)])
    signal_c = float(share @ c_values)
    via_per_um = float(signal_vias @ r_values[len(METALS):]) / signal_length.sum()
    print(f"\nsignal nets: {signal_length.sum():.0f} um, {int(signal_vias.sum())} vias; layer shares "
          + " ".join(f"{m} {s:.3f}" for m, s in zip(METALS, share)))
    print(f"placement estimate: {signal_r:.2f} ohm/um by layer, {via_per_um:.2f} ohm/um more from vias, "
          f"{signal_c:.4f} fF/um (platform {PLATFORM_SIGNAL[0]:.2f} ohm/um, {PLATFORM_SIGNAL[1]:.4f} fF/um)")

    if args.tcl:
        with open(args.tcl, "w") as tcl:
            tcl.write(f"# Wire and via parasitics fitted to the extraction of {args.run}, written by scripts/wire_rc_fit.py\n")
            tcl.write("# (kOhm and fF per um, kOhm a via)\n")
            for index, layer in enumerate(METALS):
                if total_length[index] == 0:
                    tcl.write(f"# no routed wire on {layer}, so the platform's value stays\n")
                    r, c = PLATFORM_R[layer], max(PLATFORM_C[layer], 1e-10)
                else:
                    r, c = layer_r[layer], layer_c[layer]
                tcl.write(f"set_layer_rc -layer {layer} -resistance {r / 1e3:.5E} -capacitance {c:.5E}\n")
            for cut in CUTS:
                tcl.write(f"set_layer_rc -via {cut} -resistance {via_r[cut] / 1e3:.5E}\n")
            tcl.write("\n# placement estimate: the layers weighted by the signal nets' length on them\n")
            tcl.write(f"set_wire_rc -signal -resistance {signal_r / 1e3:.5E} -capacitance {signal_c:.5E}\n")


if __name__ == "__main__":
    main()
