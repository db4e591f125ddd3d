import collections
import heapq
import re
import sys

import pandas as pd

# usage: ir_split.py IR_FOLDER NET [X_MIN], on the files that the IR check leaves for one net
folder, net = sys.argv[1], sys.argv[2]
x_min = float(sys.argv[3]) if len(sys.argv) > 3 else None

# widths of the grid's pieces on each layer: rails, the srams' M4 pins, the straps
width_um = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.096, "M5": 0.12, "M6": 0.288, "M7": 0.288}
# cuts in each via of the grid between two layers
cuts = {"M1": 1, "M2": 3, "M3": 2, "M4": 2, "M5": 2, "M6": 4}

script = open(f"{folder}/{net}.tcl").read()
ohms = dict(re.findall(r'"(\w+)" "([\d.]+)"', re.search(r"set ::so::ohms \[list (.*?)\]\n", script).group(1)))
ohms = {layer: float(value) for layer, value in ohms.items()}
volts = float(re.search(r'set ::so::volts "([\d.]+)"', script).group(1))
feeds = [
    ((int(x0) + int(x1)) / 2000.0, (int(y0) + int(y1)) / 2000.0)
    for x0, y0, x1, y1 in re.findall(r'\[list "M7" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', script)
]
if not feeds:
    sys.exit(f"{folder}/{net}.tcl: no feed points found")

nodes = {}


def node(layer, x, y):
    key = (layer, round(x, 4), round(y, 4))
    if key not in nodes:
        nodes[key] = len(nodes)
    return nodes[key]


pieces = collections.defaultdict(list)
currents = pd.read_csv(f"{folder}/{net}.current.csv")
currents.columns = ["layer0", "x0", "y0", "layer1", "x1", "y1", "amps"]
for layer0, x0, y0, layer1, x1, y1, amps in currents.itertuples(index=False):
    a = node(layer0, x0, y0)
    b = node(layer1, x1, y1)
    if layer0 == layer1:
        resistance = ohms[layer0] * (abs(x1 - x0) + abs(y1 - y0)) / width_um[layer0]
        level = layer0
    else:
        lower = min(layer0, layer1)
        resistance = ohms["V" + lower[1:]] / cuts[lower]
        level = "V" + lower[1:]
    drop = abs(amps) * resistance
    pieces[a].append((b, drop, level))
    pieces[b].append((a, drop, level))

# Upstream of a pin along the current the voltage only rises, so the smallest summed drop from any feed
# point to a node is the node's drop, and the path that gives it follows the current.
m7 = [(key, index) for key, index in nodes.items() if key[0] == "M7"]
starts = [min(m7, key=lambda item: (item[0][1] - x) ** 2 + (item[0][2] - y) ** 2)[1] for x, y in feeds]
drop_to = {start: 0.0 for start in starts}
came_from = {}
queue = [(0.0, start) for start in starts]
heapq.heapify(queue)
while queue:
    drop, here = heapq.heappop(queue)
    if drop > drop_to.get(here, float("inf")):
        continue
    for there, step, level in pieces[here]:
        if drop + step < drop_to.get(there, float("inf")):
            drop_to[there] = drop + step
            came_from[there] = (here, level)
            heapq.heappush(queue, (drop + step, there))

pins = pd.read_csv(f"{folder}/{net}.voltage.csv")
pins.columns = ["instance", "terminal", "layer", "x", "y", "volts"]
measured = (volts - pins.volts) if net != "VSS" else pins.volts
if x_min is not None:
    measured = measured[pins.x > x_min]
worst = measured.idxmax()
x, y = pins.x[worst], pins.y[worst]
m1 = [(key, index) for key, index in nodes.items() if key[0] == "M1"]
key, here = min(m1, key=lambda item: (item[0][1] - x) ** 2 + (item[0][2] - y) ** 2)
print(f"{net}: worst pin {pins.instance[worst]} at ({x:.3f}, {y:.3f}) um, {measured[worst] * 1000:.2f} mV in the check")
print(f"{net}: path drop {drop_to[here] * 1000:.2f} mV from {len(feeds)} feed points")

split = collections.Counter()
path = []
while here in came_from:
    previous, level = came_from[here]
    split[level] += (drop_to[here] - drop_to[previous]) * 1000
    path.append(here)
    here = previous
names = {index: key for key, index in nodes.items()}
feed = names[here]
print(f"{net}: fed at ({feed[1]:.2f}, {feed[2]:.2f}) um on M7")
order = ["M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]
for level in order:
    if split[level] > 0.005:
        print(f"{net}: {level:3s} {split[level]:6.2f} mV {split[level] / drop_to[path[0]] / 10:5.1f} %")
