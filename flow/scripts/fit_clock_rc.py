#!/usr/bin/env python3
"""Fits per-layer wire RC of the clock nets to a routed run's extraction.

Reads the detailed-route wire lengths of the clock nets, by layer, as
flow/scripts/clock_wire_lengths.tcl writes them, and the nominal SPEF that the
ECO stage writes for its last round. Each net's total capacitance and the sum
of its resistors are fitted by least squares as a sum over the layers of
length times a per-micron value, plus a per-via value. The result is written
as set_layer_rc lines in the platform's units (kohm and pF per micron) for
clock_tree.tcl's set_clock_rc, which scales them to each corner as the
platform's values are scaled.

Usage: fit_clock_rc.py LENGTHS SPEF RUN OUTPUT
"""
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
# A layer that carries less than this share of the clock wire is not fitted,
# and keeps the platform's value.
MIN_SHARE = 0.01


def fail(message):
    sys.stderr.write("fit_clock_rc: %s\n" % message)
    sys.exit(1)


def read_lengths(path):
    nets = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
            fail("%s: unexpected header %s" % (path, " ".join(header)))
        columns = [name[:-3] for name in header[5:]]
        if columns != LAYERS:
            fail("%s: layer columns %s" % (path, " ".join(columns)))
        for number, line in enumerate(stream, 2):
            words = line.split()
            if not words:
                continue
            if words[0] != "drt:" or len(words) != 5 + len(LAYERS):
                fail("%s:%d: unparsed line" % (path, number))
            nets[words[1].replace("\\", "")] = [float(w) for w in words[5:]] + [float(words[4])]
    if not nets:
        fail("%s: no nets" % path)
    return nets


def read_spef(path, wanted):
    names, cap, res = {}, {}, {}
    net, section = None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
                    continue
                if words:
                    section = None
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1].replace("\\", ""))
                net = name if name in wanted else None
                if net:
                    cap[net] = float(words[2])
                    res[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net, section = None, None
            elif section == "res" and net:
                words = line.split()
                if len(words) != 4:
                    fail("%s: unparsed resistor line in %s: %s" % (path, net, line.strip()))
                res[net] += float(words[3])
    return cap, res


def least_squares(rows, values):
    size = len(rows[0])
    normal = [[sum(r[i] * r[j] for r in rows) for j in range(size)] for i in range(size)]
    right = [sum(r[i] * v for r, v in zip(rows, values)) for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda k: abs(normal[k][col]))
        if abs(normal[pivot][col]) < 1e-12:
            fail("singular fit at column %d" % col)
        normal[col], normal[pivot] = normal[pivot], normal[col]
        right[col], right[pivot] = right[pivot], right[col]
        for k in range(size):
            if k != col:
                factor = normal[k][col] / normal[col][col]
                normal[k] = [a - factor * b for a, b in zip(normal[k], normal[col])]
                right[k] -= factor * right[col]
    return [right[i] / normal[i][i] for i in range(size)]


def main():
    if len(sys.argv) != 5:
        fail("usage: fit_clock_rc.py LENGTHS SPEF RUN OUTPUT")
    lengths_path, spef_path, run, output = sys.argv[1:]
    lengths = read_lengths(lengths_path)
    cap, res = read_spef(spef_path, lengths)
    missing = [n for n in lengths if n not in cap]
    if missing:
        fail("%d clock nets not in the SPEF, first %s" % (len(missing), missing[0]))
    names = sorted(lengths)
    total = [sum(lengths[n][i] for n in names) for i in range(len(LAYERS))]
    used = [i for i in range(len(LAYERS)) if total[i] >= MIN_SHARE * sum(total)]
    rows = [[lengths[n][i] for i in used] + [lengths[n][-1]] for n in names]
    c = least_squares(rows, [cap[n] for n in names])
    r = least_squares(rows, [res[n] for n in names])
    if min(c[:-1]) <= 0 or min(r) <= 0:
        fail("a fitted value is not positive: C %s R %s" % (c, r))

    def rms(values, fitted):
        return (sum(((f - v) / v) ** 2 for v, f in zip(values, fitted) if v > 0) / len(values)) ** 0.5

    fit_c = [sum(a * b for a, b in zip(row, c)) for row in rows]
    fit_r = [sum(a * b for a, b in zip(row, r)) for row in rows]
    lines = [
        "# Generated by flow/scripts/fit_clock_rc.py; do not edit.",
        "# Per-layer wire RC of the clock nets, fitted to the nominal extraction of",
        "# run %s (%d clock nets, detailed-route lengths by layer)." % (run, len(names)),
        "# Relative RMS error of the fit per net: capacitance %.3f, resistance %.3f." % (
            rms([cap[n] for n in names], fit_c), rms([res[n] for n in names], fit_r)),
        "# Layers with less than %d%% of the clock wire keep the platform's values:" % (MIN_SHARE * 100),
        "# %s." % ", ".join("%s (%.0f um)" % (LAYERS[i], total[i]) for i in range(len(LAYERS)) if i not in used),
        "# The via value is one fit over Via1 to Via4. Units: kohm and pF per micron.",
    ]
    for k, i in enumerate(used):
        lines.append("# %s: %.0f um of clock wire" % (LAYERS[i], total[i]))
        lines.append("set_layer_rc -layer %s -resistance %.3E -capacitance %.3E"
                     % (LAYERS[i], r[k] / 1000.0, c[k]))
    for via in VIAS:
        lines.append("set_layer_rc -via %s -resistance %.3E" % (via, r[-1] / 1000.0))
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
