#!/usr/bin/env python3
# ==============================================================================
# check_current_density.py  DC current density of the supply grid
# ==============================================================================

import argparse
import csv
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.005
BUCKET = 1.0


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------
# Routing limits are in mA per um of width. Cut limits are taken as mA per
# cut, as the signoff documentation reads this kit's LEF. Only the single-value
# form of DCCURRENTDENSITY is read, and a table stops the check.
def read_technology(path):
    layers = []
    info = {}
    vias = {}
    current = None
    via = None
    via_layer = None
    properties = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "LAYER" and len(words) == 2 and via is None and current is None:
                current = {"name": words[1], "type": None, "width": None, "limit": None}
            elif current is not None:
                if words[0] == "END" and words[1:2] == [current["name"]]:
                    layers.append(current["name"])
                    info[current["name"]] = current
                    current = None
                elif words[0] == "TYPE":
                    current["type"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 3:
                    current["width"] = float(words[1])
                elif words[0] == "DCCURRENTDENSITY":
                    if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                        raise CheckError(f"{path}:{number}: DCCURRENTDENSITY form not handled: {line.strip()}")
                    current["limit"] = float(words[2])
            elif words[0] == "VIA" and len(words) >= 2:
                via = {"name": words[1], "layers": [], "cuts": 0}
            elif via is not None:
                if words[0] == "END" and words[1:2] == [via["name"]]:
                    vias[via["name"]] = finish_via(via, layers, info)
                    via = None
                elif words[0] == "LAYER":
                    via_layer = words[1]
                    via["layers"].append(via_layer)
                elif words[0] == "RECT" and info.get(via_layer, {}).get("type") == "CUT":
                    via["cuts"] += 1
    if current is not None or via is not None:
        raise CheckError(f"{path}: LAYER or VIA without its END")
    if not any(info[name]["type"] == "ROUTING" for name in layers):
        raise CheckError(f"{path}: no routing layer")
    return layers, info, vias


def finish_via(via, layers, info):
    routing = sorted({name for name in via["layers"] if info.get(name, {}).get("type") == "ROUTING"},
                     key=layers.index)
    return {"layers": tuple(routing), "cuts": via["cuts"], "half": (0.0, 0.0)}


# ------------------------------------------------------------------------------
# DEF supply wiring
# ------------------------------------------------------------------------------
def def_sections(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.MULTILINE | re.DOTALL)
    nets = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    if not nets:
        raise CheckError(f"{path}: no SPECIALNETS section")
    return float(units.group(1)), vias.group(1) if vias else "", nets.group(1)


# Generated vias give their cut count by ROWCOL, fixed ones by their cut
# rectangles. The footprint is the cut array with its larger enclosure.
def read_def_vias(text, scale, info):
    vias = {}
    for item in text.split(";"):
        words = item.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"DEF via not read: {item.strip()[:80]}")
        name = words[1]
        if "+ LAYERS" in " ".join(words):
            index = words.index("LAYERS")
            bottom, top = words[index + 1], words[index + 3]
            rows, columns = 1, 1
            if "ROWCOL" in words:
                index = words.index("ROWCOL")
                rows, columns = int(words[index + 1]), int(words[index + 2])
            size = [float(value) / scale for value in words[words.index("CUTSIZE") + 1:][:2]]
            spacing = [float(value) / scale for value in words[words.index("CUTSPACING") + 1:][:2]]
            enclosure = [float(value) / scale for value in words[words.index("ENCLOSURE") + 1:][:4]]
            half_x = (columns * size[0] + (columns - 1) * spacing[0]) / 2 + max(enclosure[0], enclosure[2])
            half_y = (rows * size[1] + (rows - 1) * spacing[1]) / 2 + max(enclosure[1], enclosure[3])
            vias[name] = {"layers": (bottom, top), "cuts": rows * columns, "half": (half_x, half_y)}
        else:
            layers = [words[i + 1] for i, word in enumerate(words) if word == "RECT" and i + 1 < len(words)]
            cuts = sum(1 for layer in layers if info.get(layer, {}).get("type") == "CUT")
            routing = sorted({layer for layer in layers if info.get(layer, {}).get("type") == "ROUTING"},
                             key=list(info).index)
            vias[name] = {"layers": tuple(routing), "cuts": cuts, "half": (0.0, 0.0)}
    return vias


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def read_net_wiring(text, net, scale, via_defs):
    start = re.search(r"^\s*-\s+" + re.escape(net) + r"\s", text, re.MULTILINE)
    if not start:
        raise CheckError(f"net {net} has no special wiring in the DEF")
    end = text.find(";", start.end())
    words = tokens(text[start.end():end])

    # The connection list "( PIN VDD ) ( * VDD! )" comes before the wiring.
    if "+" not in words:
        raise CheckError(f"net {net} has no special wiring in the DEF")
    words = words[words.index("+"):]

    wires = []
    vias = []
    layer = None
    width = 0.0
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, width, last = words[index + 1], float(words[index + 2]) / scale, None
            index += 3
        elif word == "+":
            key = words[index + 1]
            if key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN"):
                index += 3
            elif key in ("ROUTED", "FIXED", "COVER"):
                index += 1
            elif key == "RECT":
                x1, y1, x2, y2 = (float(value) / scale for value in
                                  (words[index + 4], words[index + 5], words[index + 8], words[index + 9]))
                wires.append((words[index + 2], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 11
            else:
                raise CheckError(f"net {net}: '+ {key}' not handled")
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else float(values[0]) / scale
            y = last[1] if values[1] == "*" else float(values[1]) / scale
            if last is not None and width > 0:
                half = width / 2
                wires.append((layer, min(last[0], x) - half, min(last[1], y) - half,
                              max(last[0], x) + half, max(last[1], y) + half))
            last = (x, y)
            index = close + 1
        elif word in via_defs:
            repeat = (1, 1, 0.0, 0.0)
            if index + 1 < len(words) and words[index + 1] == "DO":
                repeat = (int(words[index + 2]), int(words[index + 4]),
                          float(words[index + 6]) / scale, float(words[index + 7]) / scale)
                index += 7
            for i in range(repeat[0]):
                for j in range(repeat[1]):
                    vias.append((word, last[0] + i * repeat[2], last[1] + j * repeat[3]))
            index += 1
        else:
            raise CheckError(f"net {net}: '{word}' in the special wiring not handled")
    return wires, vias


# ------------------------------------------------------------------------------
# Geometry lookup
# ------------------------------------------------------------------------------
class Wiring:
    def __init__(self, wires, vias, via_defs):
        self.horizontal = defaultdict(list)
        self.vertical = defaultdict(list)
        for layer, x1, y1, x2, y2 in wires:
            if x2 - x1 >= y2 - y1:
                for key in range(int(y1 // BUCKET), int(y2 // BUCKET) + 1):
                    self.horizontal[(layer, key)].append((x1, y1, x2, y2))
            if y2 - y1 >= x2 - x1:
                for key in range(int(x1 // BUCKET), int(x2 // BUCKET) + 1):
                    self.vertical[(layer, key)].append((x1, y1, x2, y2))
        self.vias = defaultdict(list)
        for name, x, y in vias:
            definition = via_defs[name]
            if len(definition["layers"]) != 2:
                continue
            half_x, half_y = definition["half"]
            for key_x in range(int((x - half_x) // BUCKET), int((x + half_x) // BUCKET) + 1):
                for key_y in range(int((y - half_y) // BUCKET), int((y + half_y) // BUCKET) + 1):
                    self.vias[(definition["layers"], key_x, key_y)].append(
                        (x, y, half_x, half_y, definition["cuts"]))

    # Width across the segment of the widest wire that holds it.
    def width(self, layer, x1, y1, x2, y2):
        best = None
        if abs(y1 - y2) > TOLERANCE and abs(x1 - x2) > TOLERANCE:
            return None
        if abs(y1 - y2) <= TOLERANCE:
            for left, bottom, right, top in self.horizontal.get((layer, int(y1 // BUCKET)), []):
                if (bottom - TOLERANCE <= y1 <= top + TOLERANCE and left - TOLERANCE <= min(x1, x2)
                        and max(x1, x2) <= right + TOLERANCE):
                    best = max(best or 0.0, top - bottom)
        if abs(x1 - x2) <= TOLERANCE:
            for left, bottom, right, top in self.vertical.get((layer, int(x1 // BUCKET)), []):
                if (left - TOLERANCE <= x1 <= right + TOLERANCE and bottom - TOLERANCE <= min(y1, y2)
                        and max(y1, y2) <= top + TOLERANCE):
                    best = max(best or 0.0, right - left)
        return best

    # A row that leaves a wire at an angle is the solver's tap into a cell or
    # macro pin. It is judged at the width of the wire that it leaves.
    def tap_width(self, layer, points):
        best = None
        for x, y in points:
            for index, key in ((self.horizontal, int(y // BUCKET)), (self.vertical, int(x // BUCKET))):
                for left, bottom, right, top in index.get((layer, key), []):
                    if left - TOLERANCE <= x <= right + TOLERANCE and bottom - TOLERANCE <= y <= top + TOLERANCE:
                        best = max(best or 0.0, min(right - left, top - bottom))
        return best

    # Cut count of the via between the two layers at either node. A via
    # centred on a node wins over one whose footprint only covers it.
    def cuts(self, layers, points):
        covering = None
        for x, y in points:
            for via_x, via_y, half_x, half_y, cuts in self.vias.get((layers, int(x // BUCKET), int(y // BUCKET)), []):
                if abs(via_x - x) <= TOLERANCE and abs(via_y - y) <= TOLERANCE:
                    return cuts
                if abs(via_x - x) <= half_x + TOLERANCE and abs(via_y - y) <= half_y + TOLERANCE:
                    covering = cuts if covering is None else min(covering, cuts)
        return covering


# ------------------------------------------------------------------------------
# Current files
# ------------------------------------------------------------------------------
def check_net(path, wiring, layers, info):
    routing = [name for name in layers if info[name]["type"] == "ROUTING"]
    worst = {}
    counts = defaultdict(lambda: [0, 0, 0])
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: header is {header}, expected {HEADER}")
        rows = 0
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise CheckError(f"{path}:{number}: {len(row)} fields")
            try:
                layer_a, layer_b = row[0], row[3]
                x1, y1, x2, y2 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                milliamps = abs(float(row[6])) * 1000.0
            except ValueError:
                raise CheckError(f"{path}:{number}: not a number in {row}")
            for layer in (layer_a, layer_b):
                if layer not in routing:
                    raise CheckError(f"{path}:{number}: {layer} is no routing layer of the technology")
            rows += 1

            if layer_a == layer_b:
                checked = layer_a
                width = wiring.width(layer_a, x1, y1, x2, y2)
                kind = 0
                if width is None:
                    width = wiring.tap_width(layer_a, [(x1, y1), (x2, y2)])
                    kind = 1
                if width is None:
                    width = info[layer_a]["width"]
                    kind = 2
                amount, unit = width, "um"
            else:
                low, high = sorted((routing.index(layer_a), routing.index(layer_b)))
                if high != low + 1:
                    raise CheckError(f"{path}:{number}: {layer_a} and {layer_b} are not adjacent")
                bottom, top = routing[low], routing[high]
                cut_layers = layers[layers.index(bottom) + 1:layers.index(top)]
                if len(cut_layers) != 1 or info[cut_layers[0]]["type"] != "CUT":
                    raise CheckError(f"{path}:{number}: no single cut layer between {bottom} and {top}")
                checked = cut_layers[0]
                cuts = wiring.cuts((bottom, top), [(x1, y1), (x2, y2)])
                kind = 0
                if cuts is None:
                    cuts = 1
                    kind = 2
                amount, unit = cuts, "cuts"

            limit = info[checked]["limit"]
            if limit is None:
                raise CheckError(f"{checked} carries current but has no DCCURRENTDENSITY")
            ratio = milliamps / amount / limit
            counts[checked][kind] += 1
            if checked not in worst or ratio > worst[checked][0]:
                worst[checked] = (ratio, milliamps, amount, unit, kind, x1, y1)
    if rows == 0:
        raise CheckError(f"{path}: no segment")
    return worst, counts


def main():
    platform = os.environ.get("FLOW_HOME", "") + "/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    parser = argparse.ArgumentParser(description="DC current density of supply wires and vias")
    parser.add_argument("--lef", default=platform, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the supply wiring")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the IR analysis")
    args = parser.parse_args()

    try:
        for path in [args.lef, args.def_file] + args.currents:
            if not Path(path).is_file():
                raise CheckError(f"{path} not found")
        layers, info, lef_vias = read_technology(args.lef)
        scale, via_text, net_text = def_sections(args.def_file)
        via_defs = dict(lef_vias)
        via_defs.update(read_def_vias(via_text, scale, info))

        failed = False
        print(f"{'net':6} {'layer':10} {'worst':>7} {'mA':>9} {'width or cuts':>15} {'at (um)':>22}"
              f"  {'on wires':>9} {'taps':>7} {'assumed':>8}")
        for path in args.currents:
            net = Path(path).name.removesuffix(".current.csv").split(".")[-1]
            wires, vias = read_net_wiring(net_text, net, scale, via_defs)
            worst, counts = check_net(path, Wiring(wires, vias, via_defs), layers, info)
            for layer in [name for name in layers if name in worst]:
                ratio, milliamps, amount, unit, kind, x, y = worst[layer]
                basis = (f"{amount:.3f} um" if unit == "um" else f"{amount} cuts") + ("", "+", "*")[kind]
                print(f"{net:6} {layer:10} {ratio:7.3f} {milliamps:9.4f} {basis:>15} {f'({x:.2f}, {y:.2f})':>22}"
                      f"  {counts[layer][0]:9d} {counts[layer][1]:7d} {counts[layer][2]:8d}")
                failed |= ratio > 1.0
        print("+ a tap into a pin, judged at the width of the wire that it leaves")
        print("* no wire or via in the DEF, so the layer's minimum width or a single cut is assumed")
    except CheckError as error:
        print(f"CURRENT DENSITY FAIL {error}")
        return 1

    print("CURRENT DENSITY FAIL worst ratio above 1.0" if failed else "CURRENT DENSITY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
