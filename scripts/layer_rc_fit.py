#!/usr/bin/env python3
# Per-layer wire RC from an extraction

import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]


def read_def_wires(path):
    units = 1000
    nets = {}
    net = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE"):
                units = int(line.split()[3])
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    nets[net] = np.zeros(len(LAYERS) + len(VIAS))
                    continue
                match = re.match(r"(?:\+ ROUTED|NEW) (\w+)\s+(.*)", text)
                if not match or net is None:
                    continue
                layer, rest = match.groups()
                x = y = None
                length = 0
                for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                    nx = x if px == "*" else int(px)
                    ny = y if py == "*" else int(py)
                    if x is not None:
                        length += abs(nx - x) + abs(ny - y)
                    x, y = nx, ny
                if layer in LAYERS:
                    nets[net][LAYERS.index(layer)] += length / units
                for via in re.findall(r"\b(Via\d)_\w+", rest.split(")")[-1]):
                    if via in VIAS:
                        nets[net][len(LAYERS) + VIAS.index(via)] += 1
    return nets


def read_spef_totals(path):
    names = {}
    totals = {}
    scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                totals[net] = [float(fields[2]) * scale, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = "net"
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3])
    return totals


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: layer_rc_fit.py ROUTED.def NOMINAL.spef OUTPUT_PREFIX")
    def_path, spef_path, prefix = sys.argv[1:]

    # Pair routed lengths with extracted totals
    print(f"Reading {def_path} and {spef_path}", flush=True)
    wires = read_def_wires(def_path)
    totals = read_spef_totals(spef_path)
    names = [name for name, row in wires.items() if name in totals and row[: len(LAYERS)].sum() > 0]
    if len(names) < 1000:
        sys.exit(f"only {len(names)} routed nets found in both files")
    matrix = np.array([wires[name] for name in names])
    capacitance = np.array([totals[name][0] for name in names])
    resistance = np.array([totals[name][1] for name in names])
    print(f"Nets paired: {len(names)} of {len(wires)} routed", flush=True)

    # Fit capacitance on length, resistance on length and cuts
    # Coupling capacitance is counted as grounded, as an estimate has no
    # neighbours to couple to.
    lengths = matrix[:, : len(LAYERS)]
    cap_per_um = np.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    res_fit = np.linalg.lstsq(matrix, resistance, rcond=None)[0]
    residual = np.sqrt(np.mean(((lengths @ cap_per_um - capacitance) / np.maximum(capacitance, 1e-3)) ** 2))
    if np.any(cap_per_um <= 0) or np.any(res_fit <= 0):
        sys.exit("a fitted value is not positive")

    # Write one fragment for each corner
    # The fragments are in the timer's units, kohm and pF per micron.
    report = [f"{name}: {lengths[:, i].sum():.0f} um, {cap_per_um[i]:.4f} fF/um, {res_fit[i]:.4f} ohm/um"
              for i, name in enumerate(LAYERS)]
    report += [f"{name}: {int(matrix[:, len(LAYERS) + i].sum())} cuts, {res_fit[len(LAYERS) + i]:.2f} ohm"
               for i, name in enumerate(VIAS)]
    report.append(f"Capacitance fit, rms relative error per net: {residual:.3f}")
    for line in report:
        print(line)
    for corner, factor in (("slow", 1.12), ("typ", 1.0), ("fast", 0.88)):
        with open(f"{prefix}_{corner}.tcl", "w") as out:
            out.write(f"# Wire RC fitted to extraction, {corner} corner\n")
            out.write(f"# Generated by scripts/layer_rc_fit.py from {def_path} and {spef_path}\n")
            for i, name in enumerate(LAYERS):
                out.write(f"set_layer_rc -layer {name} -resistance {res_fit[i] / 1e3:.5E} "
                          f"-capacitance {cap_per_um[i] * factor / 1e3:.5E}\n")
            for i, name in enumerate(VIAS):
                out.write(f"set_layer_rc -via {name} -resistance {res_fit[len(LAYERS) + i] / 1e3:.4E}\n")
            mean_cap = capacitance.sum() / lengths.sum() * factor / 1e3
            mean_res = (lengths @ res_fit[: len(LAYERS)]).sum() / lengths.sum() / 1e3
            out.write(f"set_wire_rc -signal -resistance {mean_res:.5E} -capacitance {mean_cap:.5E}\n")
        print(f"Wrote {prefix}_{corner}.tcl")


if __name__ == "__main__":
    main()
