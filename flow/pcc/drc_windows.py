import collections
import glob
import os
import sys

import klayout.db as db

# usage: drc_windows.py STRAPS DRAW_FOLDER...
#        drc_windows.py --defs BASE_DEF ECO_DEF DRAW_FOLDER...
# The DRC check cuts the die into 21 x 16 windows and draws some of them; each drawn window's GDS holds
# the shapes that touch it and its margin, whole, which places the window. A window changed by the
# metal-only ECO is one that a new M7 piece (with its V6 arrays inside it) crosses. A window changed
# by a functional ECO is one that holds a cell added, removed or moved (fill and taps included), or a
# wire or via of a net whose routing differs between the two DEFs.
columns, rows = 21, 16
die_width, die_height = 202.722, 157.2
width, height = die_width / columns, die_height / rows


def window_of(x, y):
    return (min(int(x / width), columns - 1), min(int(y / height), rows - 1))


def windows_of_box(x0, y0, x1, y1):
    c0, r0 = window_of(min(x0, x1), min(y0, y1))
    c1, r1 = window_of(max(x0, x1), max(y0, y1))
    return {(c, r) for c in range(c0, c1 + 1) for r in range(r0, r1 + 1)}


def read_def(path):
    """Placed components by name, and the routing text of every signal and clock net."""
    components, nets = {}, {}
    section, name, text = None, None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if name is not None:
                nets[name] = " ".join(text)
            section, name = None, None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            at = words.index("(")
            components[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
        elif section == "NETS":
            if words[0] == "-":
                if name is not None:
                    nets[name] = " ".join(text)
                name, text = words[1], []
            text.append(line.strip())
    return components, nets


def route_points(text):
    """Segments and vias of a net's routing as boxes in microns."""
    boxes = []
    for statement in text.replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW").split("NEW")[1:]:
        numbers = []
        for group in statement.split("(")[1:]:
            fields = group.split(")")[0].split()
            numbers.append(fields[:2])
        points = []
        for fields in numbers:
            x = points[-1][0] if points and fields[0] == "*" else float(fields[0])
            y = points[-1][1] if points and fields[1] == "*" else float(fields[1])
            points.append((x, y))
            if "RECT" in statement:
                break
        if points:
            xs = [p[0] / 1000 for p in points]
            ys = [p[1] / 1000 for p in points]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


changed = set()
causes = collections.defaultdict(lambda: [set(), set()])
if sys.argv[1] == "--defs":
    base_components, base_nets = read_def(sys.argv[2])
    eco_components, eco_nets = read_def(sys.argv[3])
    cells = 0
    for name in set(base_components) | set(eco_components):
        if base_components.get(name) != eco_components.get(name):
            cells += 1
            for place in (base_components.get(name), eco_components.get(name)):
                if place:
                    x, y = place[1] / 1000, place[2] / 1000
                    for window in windows_of_box(x, y, x + 1.0, y + 0.27):
                        changed.add(window)
                        causes[window][0].add(name)
    nets = 0
    for name in set(base_nets) | set(eco_nets):
        if base_nets.get(name) != eco_nets.get(name):
            nets += 1
            for text in (base_nets.get(name), eco_nets.get(name)):
                for box in route_points(text or ""):
                    for window in windows_of_box(*box):
                        changed.add(window)
                        causes[window][1].add(name)
    print(f"changes: {cells} cells added, removed or moved, {nets} nets with other routing")
    folders = sys.argv[4:]
else:
    for line in open(sys.argv[1]):
        net, x, low, high = line.split()
        x, low, high = float(x), float(low), float(high)
        for row in range(int(low / height), int(high / height) + 1):
            for x_edge in (x - 0.144, x + 0.144):
                changed.add(window_of(x_edge, min(max(low, row * height), high)))
    folders = sys.argv[2:]

taken = collections.defaultdict(list)
for folder in folders:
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
drawn = collections.Counter(window[0] for window in taken)
print("windows drawn by column: " + " ".join(f"{column}:{drawn[column]}" for column in range(columns)))
for window in unchecked:
    if window in causes:
        cells, nets = causes[window]
        print(f"not drawn ({window[0]},{window[1]}): {len(cells)} cells, {len(nets)} nets: " + " ".join(sorted(nets)[:6]))
