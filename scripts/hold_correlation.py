#!/usr/bin/env python3
# ==========================================================================
# hold_correlation.py  Hold and net RC, estimate against extraction
# ==========================================================================
# Reads the tables that hold_correlation.tcl writes into one folder.
# Usage: hold_correlation.py FOLDER [ESTIMATE_LABEL] [LAYER_RC_OUT]

import math
import os
import re
import sys

import numpy

folder = sys.argv[1]
estimate = sys.argv[2] if len(sys.argv) > 2 else "estimated"
layer_rc_out = sys.argv[3] if len(sys.argv) > 3 else None
modes = ["func", "shift", "flow"]
parts = ["slack", "launch", "data", "data_wire", "data_cell", "capture", "library_hold", "crpr_uncertainty"]
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_table(name):
    with open(f"{folder}/{name}") as channel:
        header = channel.readline().rstrip("\n").split("\t")
        rows = {}
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            row = dict(zip(header, fields))
            rows[fields[0]] = row
    return rows


def endpoint_class(name):
    if name.endswith("/SI"):
        return "SI"
    if "u_macro/" in name:
        return "SRAM"
    return "other"


def spread(values):
    values = numpy.array(values)
    return (f"{len(values):4d} {values.mean():7.2f} {values.std():6.2f} {values.min():7.2f} "
            f"{numpy.percentile(values, 5):7.2f} {numpy.percentile(values, 95):7.2f} {values.max():7.2f}")


# Hold slack and its parts, extracted minus estimated
print(f"Hold at FF, extracted minus {estimate}, worst 200 extracted endpoints, ps")
print(f"{'mode':6} {'class':6} {'part':17} {'n':>4} {'mean':>7} {'sd':>6} {'min':>7} {'p5':>7} {'p95':>7} {'max':>7}")
for mode in modes:
    if not os.path.exists(f"{folder}/{estimate}_{mode}.paths"):
        continue
    extracted = read_table(f"extracted_{mode}.paths")
    estimated = read_table(f"{estimate}_{mode}.paths")
    same_start = sum(extracted[e]["startpoint"] == estimated[e]["startpoint"] for e in extracted if e in estimated)
    groups = {"all": list(extracted)}
    for name in extracted:
        groups.setdefault(endpoint_class(name), []).append(name)
    for group in ["all", "SI", "SRAM", "other"]:
        names = [n for n in groups.get(group, []) if n in estimated]
        if not names:
            continue
        for part in parts:
            values = [float(extracted[n][part]) - float(estimated[n][part]) for n in names]
            print(f"{mode:6} {group:6} {part:17} {spread(values)}")
        values = [(float(extracted[n]["launch"]) - float(extracted[n]["capture"]))
                  - (float(estimated[n]["launch"]) - float(estimated[n]["capture"])) for n in names]
        print(f"{mode:6} {group:6} {'launch - capture':17} {spread(values)}")
    print(f"{mode:6} same startpoint in both views: {same_start} of {len(extracted)}")
    estimated_slacks = [float(estimated[n]["slack"]) for n in extracted if n in estimated]
    print(f"{mode:6} {estimate} slack of these endpoints: {spread(estimated_slacks)}")
    print()

# Clock arrival at the registers
if not os.path.exists(f"{folder}/{estimate}_flow.clock"):
    sys.exit(0)
extracted = read_table("extracted_flow.clock")
estimated = read_table(f"{estimate}_flow.clock")
names = [n for n in extracted if n in estimated]
print(f"Clock at FF, {len(names)} register clock pins, extracted minus {estimate}, ps")
for label, key in [("sink latency", "fast_sink"), ("leaf driver latency", "fast_driver")]:
    values = [float(extracted[n][key]) - float(estimated[n][key]) for n in names]
    print(f"  {label:22} {spread(values)}")
values = [(float(extracted[n]["fast_sink"]) - float(extracted[n]["fast_driver"]))
          - (float(estimated[n]["fast_sink"]) - float(estimated[n]["fast_driver"])) for n in names]
print(f"  {'leaf wire':22} {spread(values)}")
leaf_extracted = [float(extracted[n]["fast_sink"]) - float(extracted[n]["fast_driver"]) for n in names]
leaf_estimated = [float(estimated[n]["fast_sink"]) - float(estimated[n]["fast_driver"]) for n in names]
print(f"  leaf wire mean, extracted {numpy.mean(leaf_extracted):.2f}, {estimate} {numpy.mean(leaf_estimated):.2f}")
for corner in ["slow", "fast"]:
    sink_extracted = [float(extracted[n][f"{corner}_sink"]) for n in names]
    sink_estimated = [float(estimated[n][f"{corner}_sink"]) for n in names]
    print(f"  {corner} latency mean {numpy.mean(sink_extracted):.1f} extracted, {numpy.mean(sink_estimated):.1f} {estimate}; "
          f"spread max - min {max(sink_extracted) - min(sink_extracted):.1f}, {max(sink_estimated) - min(sink_estimated):.1f}")
print()

# Net RC, from the SPEF files
if estimate != "estimated":
    sys.exit(0)


def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    scale = {"PF": 1000.0, "FF": 1.0, "OHM": 0.001, "KOHM": 1.0}
    c_unit = r_unit = 1.0
    with open(path) as channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                c_unit = float(line.split()[1]) * scale[line.split()[2].upper()]
            if line.startswith("*R_UNIT"):
                r_unit = float(line.split()[1]) * scale[line.split()[2].upper()]
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line and not line.startswith("*D_NET") and not line.startswith("*PORTS"):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                nets[net] = [float(total) * c_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3]) * r_unit
    return nets


def read_lengths(path, tool):
    lengths = {}
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) < 15 or fields[0] != f"{tool}:":
                continue
            lengths[fields[1]] = [float(fields[4])] + [float(x) for x in fields[6:12]]
    return lengths


spef_extracted = read_spef(f"{folder}/5_route_rcx.spef")
spef_estimated = read_spef(f"{folder}/estimated_fast.spef")
global_lengths = read_lengths(f"{folder}/estimated.lengths", "grt")
detailed_lengths = read_lengths(f"{folder}/extracted.lengths", "drt")
clock_nets = set()
for name in spef_extracted:
    if name.startswith("clknet") or name == "clk" or "clk_regs" in name:
        clock_nets.add(name)

nets = [n for n in spef_extracted if n in spef_estimated and n in global_lengths and n in detailed_lengths]
print(f"Net RC at FF, {len(nets)} nets in both SPEF files, sums over each class")
print(f"{'class':7} {'nets':>6} {'grt um':>10} {'drt um':>10} {'C est fF':>9} {'C ext fF':>9} {'ratio':>6} "
      f"{'R est kohm':>10} {'R ext kohm':>10} {'ratio':>6}")
for label, members in [("clock", [n for n in nets if n in clock_nets]), ("signal", [n for n in nets if n not in clock_nets])]:
    grt = sum(sum(global_lengths[n][1:]) for n in members)
    drt = sum(sum(detailed_lengths[n][1:]) for n in members)
    c_est = sum(spef_estimated[n][0] for n in members)
    c_ext = sum(spef_extracted[n][0] for n in members)
    r_est = sum(spef_estimated[n][1] for n in members)
    r_ext = sum(spef_extracted[n][1] for n in members)
    print(f"{label:7} {len(members):6d} {grt:10.0f} {drt:10.0f} {c_est:9.3f} {c_ext:9.3f} {c_ext / c_est:6.3f} "
          f"{r_est:10.1f} {r_ext:10.1f} {r_ext / r_est:6.3f}")

# Capacitance ratio net by net, nets above 0.5 fF in the estimate
for label, members in [("clock", [n for n in nets if n in clock_nets]), ("signal", [n for n in nets if n not in clock_nets])]:
    ratios = [spef_extracted[n][0] / spef_estimated[n][0] for n in members if spef_estimated[n][0] > 0.5]
    print(f"{label:7} C ext/est per net {spread(ratios)}")

# Per-layer length, global against detailed
print()
print("Signal wire length by layer, um, all nets")
signal = [n for n in nets if n not in clock_nets]
for index, layer in enumerate(layers):
    grt = sum(global_lengths[n][index + 1] for n in signal)
    drt = sum(detailed_lengths[n][index + 1] for n in signal)
    grt_clock = sum(global_lengths[n][index + 1] for n in nets if n in clock_nets)
    drt_clock = sum(detailed_lengths[n][index + 1] for n in nets if n in clock_nets)
    print(f"  {layer}  signal grt {grt:9.0f} drt {drt:9.0f} ratio {drt / grt if grt else math.nan:5.3f}   "
          f"clock grt {grt_clock:7.0f} drt {drt_clock:7.0f}")

# Layer C and R per um of global-route length that reproduce the extraction
# Each net is one equation: its extracted C (or R) against its global-route
# length on each layer, plus a constant per pin for the access wires.
pins = {n: global_lengths[n][0] for n in nets}
for label, members in [("signal", signal), ("clock", [n for n in nets if n in clock_nets])]:
    if len(members) < 20:
        continue
    matrix = numpy.array([[global_lengths[n][i + 1] for i in range(len(layers))] + [pins[n]] for n in members])
    used = [i for i in range(len(layers)) if matrix[:, i].sum() > 0] + [len(layers)]
    matrix = matrix[:, used]
    capacitance = numpy.array([spef_extracted[n][0] for n in members])
    resistance = numpy.array([spef_extracted[n][1] for n in members])
    c_fit = numpy.linalg.lstsq(matrix, capacitance, rcond=None)[0]
    r_fit = numpy.linalg.lstsq(matrix, resistance, rcond=None)[0]
    c_fit_est = numpy.linalg.lstsq(matrix, numpy.array([spef_estimated[n][0] for n in members]), rcond=None)[0]
    r_fit_est = numpy.linalg.lstsq(matrix, numpy.array([spef_estimated[n][1] for n in members]), rcond=None)[0]
    names = [layers[i] if i < len(layers) else "per pin" for i in used]
    print()
    print(f"{label} nets, fitted per um of global-route length (per pin for the last), extracted and {estimate}")
    for name, c_x, c_e, r_x, r_e in zip(names, c_fit, c_fit_est, r_fit, r_fit_est):
        print(f"  {name:8} C {c_x:8.4f} {c_e:8.4f} fF   R {r_x:8.4f} {r_e:8.4f} kohm")

# Platform layer RC scaled by routed over global length of the signal nets
if layer_rc_out:
    with open(f"{folder}/setRC.tcl") as channel:
        platform = re.findall(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", channel.read())
    with open(layer_rc_out, "w") as channel:
        channel.write("# Generated by scripts/hold_correlation.py from the global and detailed routes of release 1.0\n")
        for name, resistance, capacitance in platform:
            if name not in layers:
                continue
            index = layers.index(name) + 1
            ratio = sum(detailed_lengths[n][index] for n in signal) / sum(global_lengths[n][index] for n in signal)
            channel.write(f"set_layer_rc -layer {name} -resistance {float(resistance) * ratio:.5E} "
                          f"-capacitance {float(capacitance) * ratio:.5E}\n")
