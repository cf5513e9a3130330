#!/usr/bin/env python3
"""Fit per-layer wire and via RC to OpenRCX segments of routed layouts, scaled to a sign-off corner."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


def fail(message):
    sys.exit(f"fit_rc: {message}")


def read_spef(path):
    """A SPEF's capacitance and resistance factors (the numbers of *C_UNIT and *R_UNIT), and its nets' total in fF."""
    factors = {}
    to_ff = {"PF": 1e3, "FF": 1.0}
    unit_ff = None
    total = 0.0
    nets = 0
    with open(path) as stream:
        for line in stream:
            if not line.startswith(("*C_UNIT", "*R_UNIT", "*D_NET")):
                continue
            fields = line.split()
            try:
                value = float(fields[-1] if fields[0] == "*D_NET" else fields[1])
                if len(fields) != 3 or not math.isfinite(value):
                    raise ValueError
                if fields[0] == "*C_UNIT":
                    unit_ff = to_ff[fields[2].upper()]
                elif fields[0] == "*R_UNIT" and fields[2].upper() not in ("OHM", "KOHM"):
                    raise ValueError
            except (ValueError, KeyError):
                fail(f"{path}: cannot read {line.strip()}")
            if fields[0] == "*D_NET":
                total += value
                nets += 1
            else:
                factors[fields[0][1]] = value
    if len(factors) != 2 or nets == 0:
        fail(f"{path}: no units or no nets")
    return factors["C"], factors["R"], total * factors["C"] * unit_ff, nets


def read_segments(path):
    wires = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    vias = defaultdict(lambda: [0, 0, 0.0])
    with open(path) as stream:
        header = stream.readline().strip()
        if header != "net,type,layer,kind,long_um,short_um,cuts,res_ohm,cap_ff":
            fail(f"{path}: not a segment file from fit_rc.tcl")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").rsplit(",", 8)
            try:
                _, kind_of_net, layer, kind, long_um, short_um, cuts, ohms, femtofarads = fields
                long_um, short_um, ohms, femtofarads = map(float, (long_um, short_um, ohms, femtofarads))
                cuts = int(cuts)
                if not all(map(math.isfinite, (long_um, short_um, ohms, femtofarads))):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot read {line.strip()}")
            if kind == "wire":
                # the router ends a wire half its width past its end point
                length = max(long_um - short_um, 0.0)
                entry = wires[kind_of_net, layer]
                entry[0] += 1
                entry[1] += length
                entry[2] += ohms
                entry[3] += femtofarads
                entry[4] += length * ohms
                entry[5] += length * femtofarads
                entry[6] += length * length
            elif kind == "via" and layer:
                entry = vias[layer]
                entry[0] += 1
                entry[1] += cuts
                entry[2] += ohms
            else:
                fail(f"{path}:{number}: unknown segment {line.strip()}")
    if not wires:
        fail(f"{path}: no wire segments")
    return wires, vias


def read_lengths(path):
    """Global-route and detailed-route length by net type and layer, in um."""
    lengths = defaultdict(lambda: [0.0, 0.0])
    with open(path) as stream:
        if stream.readline().strip() != "net,type,layer,global_um,detailed_um":
            fail(f"{path}: not a length file from fit_rc.tcl")
        for number, line in enumerate(stream, 2):
            try:
                _, net, layer, global_um, detailed_um = line.rstrip("\n").rsplit(",", 4)
                global_um, detailed_um = float(global_um), float(detailed_um)
                if not (math.isfinite(global_um) and math.isfinite(detailed_um)):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot read {line.strip()}")
            lengths[net, layer][0] += global_um
            lengths[net, layer][1] += detailed_um
    if not lengths:
        fail(f"{path}: no routed length")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="FILE",
                        help="NAME SEGMENTS SPEF [LENGTHS]: a level's segment file from fit_rc.tcl, sign-off's SPEF "
                             "of the same layout at the corner, and the route lengths that fit_rc.tcl wrote")
    parser.add_argument("--kit", required=True, help="the kit's setRC.tcl, for comparison")
    parser.add_argument("--write", help="the set_layer_rc file to write")
    parser.add_argument("--basis", choices=("detailed", "global"), default="detailed",
                        help="divide each layer's extracted R and C by its detailed-route or its global-route length")
    parser.add_argument("--wire-rc", choices=("kit", "fit"), default="kit",
                        help="set_wire_rc from the kit, or from every layer's detailed routes together")
    arguments = parser.parse_args()
    if any(len(level) not in (3, 4) for level in arguments.level):
        fail("each --level takes NAME SEGMENTS SPEF and, for the global basis, LENGTHS")
    with_lengths = all(len(level) == 4 for level in arguments.level)
    if arguments.basis == "global" and not with_lengths:
        fail("the global basis needs the route lengths of every level")

    kit = {}
    if not Path(arguments.kit).is_file():
        fail(f"{arguments.kit} is missing")
    kit_text = Path(arguments.kit).read_text()
    for kind, layer, ohms, farads in re.findall(
            r"^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?", kit_text, re.M):
        kit[layer] = (float(ohms), float(farads) if farads else None)
    for net in ("signal", "clock"):
        found = re.search(rf"^set_wire_rc\s+-{net}\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", kit_text, re.M)
        if not found:
            fail(f"{arguments.kit}: no set_wire_rc -{net}")
        kit[net] = (float(found[1]), float(found[2]))
    if not any(layer in kit for layer in ROUTING):
        fail(f"{arguments.kit}: no set_layer_rc line")

    # totals by level, net type and layer
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    via_totals = defaultdict(lambda: [0, 0, 0.0])
    scale = None
    for name, segment_path, spef_path, *length_path in arguments.level:
        for path in [segment_path, spef_path] + length_path:
            if not Path(path).is_file():
                fail(f"{path} is missing")
        spef_c, spef_r, spef_total, spef_nets = read_spef(spef_path)
        if spef_r != 1.0:
            fail(f"{spef_path}: resistance is scaled (R_UNIT {spef_r}), which this fit does not model")
        if scale is not None and spef_c != scale:
            fail(f"{spef_path}: C_UNIT differs from the other levels' corner")
        scale = spef_c
        wires, vias = read_segments(segment_path)
        extracted = sum(entry[3] for entry in wires.values())
        ratio = extracted * scale / spef_total
        print(f"{name}: {sum(entry[0] for entry in wires.values())} wire segments, capacitance at the corner"
              f" {extracted * scale / 1e3:.2f} pF against the SPEF's {spef_total / 1e3:.2f} pF ({spef_nets} nets)")
        if abs(ratio - 1) > 0.02:
            fail(f"{segment_path} and {spef_path} do not describe the same layout")
        lengths = read_lengths(length_path[0]) if length_path else {}
        for (net, layer), entry in wires.items():
            entry = entry + lengths.get((net, layer), [0.0, 0.0])
            for key in ((name, net, layer), (name, "all", layer), ("both", net, layer), ("both", "all", layer)):
                for index, value in enumerate(entry):
                    totals[key][index] += value
        for layer, entry in vias.items():
            for key in ((name, layer), ("both", layer)):
                for index, value in enumerate(entry):
                    via_totals[key][index] += value

    def fit(key, basis):
        """Ohms and fF a micron, total over total, or None where nothing was routed."""
        count, length, ohms, femtofarads, moment_ohms, moment_ff, square, global_length, _ = totals[key]
        if basis == "global":
            length = global_length
        if length <= 0:
            return None
        return ohms / length, femtofarads * scale / length

    def least_squares(key):
        count, length, ohms, femtofarads, moment_ohms, moment_ff, square, *_ = totals[key]
        return moment_ohms / square, moment_ff * scale / square

    def kit_figures(name):
        ohms, farads = kit.get(name, (None, None))
        return (f"{ohms * 1e3:8.3f}" if ohms is not None else f"{'-':>8}",
                f"{farads * 1e3:8.4f}" if farads is not None else f"{'-':>8}")

    levels = [level[0] for level in arguments.level] + (["both"] if len(arguments.level) > 1 else [])
    print(f"\nwire RC at the corner (capacitance times {scale:g}), ohm/um and fF/um. lsq is least squares through")
    print("the origin, grt divides by the global route's length, and grt/drt is the ratio of the routes' lengths")
    print(f"{'level':14} {'nets':7} {'layer':10} {'drt_mm':>8} {'grt/drt':>7} {'R':>8} {'R_lsq':>8} {'R_grt':>8} {'R_kit':>8}"
          f" {'C':>8} {'C_lsq':>8} {'C_grt':>8} {'C_kit':>8}")
    for level in levels:
        for net in ("all", "signal", "clock"):
            for layer in ROUTING:
                key = (level, net, layer)
                result = fit(key, "detailed")
                if result is None:
                    continue
                routed = fit(key, "global") if with_lengths else None
                ratio = totals[key][7] / totals[key][8] if with_lengths and totals[key][8] else float("nan")
                lsq = least_squares(key)
                kit_r, kit_c = kit_figures(layer)
                routed_r, routed_c = (f"{routed[0]:8.3f}", f"{routed[1]:8.4f}") if routed else (f"{'-':>8}", f"{'-':>8}")
                print(f"{level:14} {net:7} {layer:10} {totals[key][1] / 1e3:8.1f} {ratio:7.3f} {result[0]:8.3f} {lsq[0]:8.3f}"
                      f" {routed_r} {kit_r} {result[1]:8.4f} {lsq[1]:8.4f} {routed_c} {kit_c}")
            pooled = [sum(totals[level, net, layer][index] for layer in ROUTING) for index in range(4)]
            if pooled[1] > 0:
                kit_r, kit_c = kit_figures("clock" if net == "clock" else "signal")
                print(f"{level:14} {net:7} {'together':10} {pooled[1] / 1e3:8.1f} {'':7} {pooled[2] / pooled[1]:8.3f}"
                      f" {'':8} {'':8} {kit_r} {pooled[3] * scale / pooled[1]:8.4f} {'':8} {'':8} {kit_c}")

    print("\nvia resistance, ohms a via")
    print(f"{'level':14} {'layer':8} {'vias':>9} {'cuts_per_via':>12} {'R':>8} {'R_kit':>8}")
    for level in levels:
        for layer in CUTS:
            count, cuts, ohms = via_totals[level, layer]
            if count:
                print(f"{level:14} {layer:8} {count:9d} {cuts / count:12.3f} {ohms / count:8.3f} {kit_figures(layer)[0]}")

    if not arguments.write:
        return
    level = levels[-1]
    lines = [f"# generated by scripts/correlation/fit_rc.py from {', '.join(level[0] for level in arguments.level)}"
             f" on the {arguments.basis} routes' lengths, capacitance times {scale:g} as in sign-off's SPEF",
             f"# kohm and pf a micron, kohm a via. set_wire_rc from the {arguments.wire_rc}, unrouted layers from the kit"]
    for layer in ROUTING:
        result = fit((level, "all", layer), arguments.basis)
        if result is not None:
            lines.append(f"set_layer_rc -layer {layer} -resistance {result[0] / 1e3:.5E} -capacitance {result[1] / 1e3:.5E}")
        elif layer in kit:
            lines.append(f"set_layer_rc -layer {layer} -resistance {kit[layer][0]:.5E} -capacitance {kit[layer][1]:.5E}")
    for net in ("signal", "clock"):
        ohms, farads = kit[net]
        if arguments.wire_rc == "fit":
            pooled = [sum(totals[level, net, layer][index] for layer in ROUTING) for index in range(4)]
            ohms, farads = pooled[2] / pooled[1] / 1e3, pooled[3] * scale / pooled[1] / 1e3
        lines.append(f"set_wire_rc -{net} -resistance {ohms:.5E} -capacitance {farads:.5E}")
    lines.append("")
    for layer in CUTS + ["TopVia2"]:
        count, cuts, ohms = via_totals[level, layer]
        if count:
            lines.append(f"set_layer_rc -via {layer} -resistance {ohms / count / 1e3:.5E}")
        elif layer in kit:
            lines.append(f"set_layer_rc -via {layer} -resistance {kit[layer][0]:.5E}")
    Path(arguments.write).write_text("\n".join(lines) + "\n")
    print(f"\nwrote {arguments.write}")


if __name__ == "__main__":
    main()
