import collections
import glob
import os
import sys

import klayout.db as db

# usage: drc_windows.py STRAPS DRAW_FOLDER...
# The DRC check cuts the die into 21 x 16 windows and draws some of them; each drawn window's GDS holds
# the shapes that touch it and its margin, whole, which places the window. A window changed by the
# ECO is one that a new M7 piece (with its V6 arrays inside it) crosses.
columns, rows = 21, 16
die_width, die_height = 202.722, 157.2
width, height = die_width / columns, die_height / rows


def window_of(x, y):
    return (min(int(x / width), columns - 1), min(int(y / height), rows - 1))


changed = set()
for line in open(sys.argv[1]):
    net, x, low, high = line.split()
    x, low, high = float(x), float(low), float(high)
    for row in range(int(low / height), int(high / height) + 1):
        for x_edge in (x - 0.144, x + 0.144):
            changed.add(window_of(x_edge, min(max(low, row * height), high)))

taken = collections.defaultdict(list)
for folder in sys.argv[2:]:
    name = os.path.basename(folder.rstrip("/"))
    windows = []
    for path in sorted(glob.glob(f"{folder}/drc/window*.gds")):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = [db.Box()]
        for index in layout.layer_indexes():
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                boxes.append(shapes.shape().bbox().transformed(shapes.trans()))
                shapes.next()
        boxes = boxes[1:]
        if not boxes:
            sys.exit(f"{path}: no shapes to place the window")
        # every shape touches the window and its margin, so the nearest far edges bound it
        left = min(box.right for box in boxes) * layout.dbu
        right = max(box.left for box in boxes) * layout.dbu
        bottom = min(box.top for box in boxes) * layout.dbu
        top_edge = max(box.bottom for box in boxes) * layout.dbu
        windows.append(window_of((left + right) / 2, (bottom + top_edge) / 2))
    if not windows:
        sys.exit(f"{folder}: no drawn windows")
    markers = collections.Counter()
    for line in open(f"{folder}/drc/violations.txt"):
        if line.strip():
            markers[line.split()[0]] += 1
    for window in windows:
        taken[window].append(name)
    hit = sorted(set(windows) & changed)
    print(f"{name}: {len(set(windows))} windows, {len(hit)} changed: {' '.join(f'({c},{r})' for c, r in hit)}")
    print(f"{name}: markers " + ", ".join(f"{rule} {count}" for rule, count in sorted(markers.items())))

unchecked = sorted(changed - set(taken))
print(f"changed windows: {len(changed)}, drawn: {len(changed) - len(unchecked)}, not drawn: {len(unchecked)}")
print("not drawn: " + " ".join(f"({c},{r})" for c, r in unchecked))
