#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to an extracted layout.

Reads a routed DEF (signal nets with their ROUTED segments) and the nominal
SPEF that the finish stage extracted from the same database, and fits, by
non-negative least squares over the signal nets, the capacitance and the
resistance per micron of each routing layer:

    C_net = sum over layers of c_layer * length_layer
    R_net = sum over layers of r_layer * length_layer + r_via * vias

It writes a Tcl file of set_layer_rc and set_wire_rc commands at nominal RC,
which flow/layer_rc.tcl scales to each corner. Usage:

    calibrate_rc.py ROUTED.def NOMINAL.spef RUN_NAME > flow/layer_rc_fit.tcl
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_def(path):
    """Return {net: (lengths per layer in um, via count)} for signal nets,
    and the same for clock nets."""
    nets = {}
    clocks = {}
    dbu = 1000.0
    in_nets = False
    name = None
    use_signal = True
    lengths = None
    vias = 0
    layer = None
    last = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as f:
        for line in f:
            s = line.strip()
            if s.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(s.split()[3])
            if s.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if s.startswith("END NETS"):
                break
            if s.startswith("- "):
                if name is not None:
                    (nets if use_signal else clocks)[name] = (lengths, vias)
                name = s.split()[1]
                lengths = dict.fromkeys(LAYERS, 0.0)
                vias = 0
                use_signal = True
                layer = None
                continue
            if "+ USE CLOCK" in s:
                use_signal = False
            elif "+ USE" in s and "SIGNAL" not in s:
                name = None
            m = re.search(r"(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)\s+(.*)", s)
            if m:
                layer = m.group(1)
                rest = m.group(2)
                last = None
            elif layer is not None and s.startswith("("):
                rest = s
            else:
                continue
            if "RECT" in rest or "VIRTUAL" in rest:
                rest = rest.split("RECT")[0].split("VIRTUAL")[0]
            tokens = point.split(rest)
            # point.split yields [before, x, y, between, x, y, between, ...]
            for i in range(1, len(tokens) - 1, 3):
                x, y = tokens[i], tokens[i + 1]
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None and layer in lengths:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                last = (x, y)
                between = tokens[i + 2].strip().rstrip(";").strip()
                if between:
                    vias += 1
            if s.endswith(";"):
                if name is not None:
                    (nets if use_signal else clocks)[name] = (lengths, vias)
                name = None
                layer = None
    if name is not None:
        (nets if use_signal else clocks)[name] = (lengths, vias)
    return nets, clocks


def read_spef(path):
    """Return {net: (total capacitance in pF, total resistance in ohm)}."""
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as f:
        for line in f:
            s = line.strip()
            if not s:
                continue
            if s.startswith("*NAME_MAP"):
                section = "map"
                continue
            if s.startswith("*D_NET"):
                _, ref, cap = s.split()[:3]
                net = names.get(ref, ref)
                nets[net] = [float(cap), 0.0]
                section = None
                continue
            if s.startswith("*RES"):
                section = "res"
                continue
            if s.startswith("*END"):
                section = None
                net = None
                continue
            if s.startswith("*CONN") or s.startswith("*CAP"):
                section = None
                continue
            if section == "map":
                if s.startswith("*") and len(s.split()) == 2:
                    ref, name = s.split()
                    names[ref] = name.replace("\\", "")
                else:
                    section = None
            elif section == "res" and net is not None:
                nets[net][1] += float(s.split()[3])
    return nets


def nnls(a, b):
    """Non-negative least squares by active-set iteration (small problems)."""
    free = list(range(a.shape[1]))
    while True:
        x = np.zeros(a.shape[1])
        sol, *_ = np.linalg.lstsq(a[:, free], b, rcond=None)
        x[free] = sol
        negative = [j for j in free if x[j] < 0]
        if not negative:
            return x
        free = [j for j in free if j not in negative]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, spef_path, run = sys.argv[1:]
    routed, clocks = read_def(def_path)
    extracted = read_spef(spef_path)
    if not routed or not extracted:
        sys.exit("ERROR: no routed nets or no extracted nets read")
    rows, caps, ress = [], [], []
    for name, (lengths, vias) in routed.items():
        if name not in extracted:
            continue
        total = sum(lengths.values())
        if total < 20.0:
            continue
        rows.append([lengths[layer] for layer in LAYERS] + [vias])
        caps.append(extracted[name][0])
        ress.append(extracted[name][1])
    if len(rows) < 1000:
        sys.exit(f"ERROR: only {len(rows)} nets matched between DEF and SPEF")
    a = np.array(rows)
    c = nnls(a[:, :4], np.array(caps))
    r = nnls(a, np.array(ress))
    fit_c = a[:, :4] @ c
    err = np.abs(fit_c - np.array(caps)) / np.maximum(np.array(caps), 1e-6)
    total_len = a[:, :4].sum()
    print(f"# Generated by scripts/calibrate_rc.py from run {run}: do not edit.")
    print(f"# Nominal RC per micron fitted over {len(rows)} signal nets of 20 um and")
    print(f"# more (median capacitance error {np.median(err) * 100:.1f}%, 90th")
    print(f"# percentile {np.percentile(err, 90) * 100:.1f}%). Units: pF/um and kohm/um.")
    print("set ::layer_rc_nominal {")
    for i, layer in enumerate(LAYERS):
        print(f"  {layer} {{{r[i] / 1000.0:.5e} {c[i]:.5e}}}")
    print("}")
    avg_c = float(np.array(caps).sum() / total_len)
    avg_r = float(np.array(ress).sum() / total_len / 1000.0)
    print(f"set ::wire_rc_nominal {{{avg_r:.5e} {avg_c:.5e}}}")
    print(f"set ::via_r_nominal {r[4] / 1000.0:.5e}")
    clock_len = clock_c = clock_r = 0.0
    for name, (lengths, vias) in clocks.items():
        if name in extracted:
            clock_len += sum(lengths.values())
            clock_c += extracted[name][0]
            clock_r += extracted[name][1]
    if clock_len < 1000.0:
        sys.exit("ERROR: no routed clock nets matched between DEF and SPEF")
    print(f"set ::clock_wire_rc_nominal {{{clock_r / clock_len / 1000.0:.5e} {clock_c / clock_len:.5e}}}")


if __name__ == "__main__":
    main()
