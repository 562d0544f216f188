#!/usr/bin/env python3
"""Fit per-layer wire capacitance to a routed database's extraction.

Reads the routed DEF (wire segments per net and layer) and the SPEF of one
corner (total capacitance per net, coupling included, in the SPEF's
C_UNIT), and fits each layer's capacitance per um by least squares over the
nets longer than --min-um. Divides by --scale, the corner's capacitance
scale, to give the nominal values for layer_rc in flow/settings.tcl.

Usage: fit_layer_rc.py ROUTED.def CORNER.spef [--scale 1.12] [--min-um 50]
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SEGMENT = re.compile(r"(?:NEW|ROUTED) (Metal\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)")


def routed_lengths(path):
    """Routed length (um) per net and layer from a DEF's NETS section."""
    lengths = {}
    name = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                lengths[name] = [0.0] * len(LAYERS)
                continue
            match = SEGMENT.search(text)
            if match and "RECT" not in text and name is not None:
                layer, x0, y0, x1, y1 = match.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                lengths[name][LAYERS.index(layer)] += (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
    if not lengths:
        sys.exit(f"no NETS section read from {path}")
    return lengths


def net_capacitances(path):
    """Total capacitance (fF) per net from a SPEF's D_NET lines."""
    names = {}
    capacitances = {}
    unit = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                factor = {"PF": 1000.0, "FF": 1.0}.get(scale.upper())
                if factor is None:
                    sys.exit(f"unknown capacitance unit in {path}: {line.strip()}")
                unit = float(value) * factor
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                _, index, value = line.split()
                if unit is None:
                    sys.exit(f"no *C_UNIT line ahead of the nets in {path}")
                capacitances[names.get(index, index).replace("\\", "")] = float(value) * unit
            elif in_map and line.startswith("*") and len(line.split()) == 2:
                index, name = line.split()
                names[index] = name
    if not capacitances:
        sys.exit(f"no *D_NET line read from {path}")
    return capacitances


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--scale", type=float, default=1.12)
    parser.add_argument("--min-um", type=float, default=50.0)
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    capacitances = net_capacitances(args.spef_file)
    names = [n for n in lengths if n in capacitances and sum(lengths[n]) > args.min_um]
    if len(names) < 100:
        sys.exit(f"only {len(names)} nets over {args.min_um} um matched between DEF and SPEF")
    matrix = np.array([lengths[n] for n in names])
    totals = np.array([capacitances[n] for n in names])
    used = matrix.sum(axis=0) > 0
    fit = np.zeros(len(LAYERS))
    fit[used], *_ = np.linalg.lstsq(matrix[:, used], totals, rcond=None)
    ratio = totals / np.maximum(matrix @ fit, 1e-6)

    print(f"nets fitted: {len(names)} (over {args.min_um:g} um)")
    print(f"{'layer':8} {'routed um':>12} {'fF/um':>8} {'nominal pF/um':>14}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {matrix[:, index].sum():12.0f} {fit[index]:8.4f} {fit[index] / args.scale / 1000:14.4e}")
    print(f"extracted / fit: median {np.median(ratio):.3f}, 90th percentile {np.percentile(ratio, 90):.3f}")
    long_nets = matrix.sum(axis=1) > 200
    print(f"over 200 um ({long_nets.sum()} nets): 90th percentile {np.percentile(ratio[long_nets], 90):.3f}")


if __name__ == "__main__":
    main()
