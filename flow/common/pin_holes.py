"""Write a block's LEF obstructions from its outline and pins.

write_abstract_lef -bloat_occupied_layers blocks each used layer over the
bounding box of its shapes, which depends on the stage it is written from
(4.87 um beyond the slice's south edge at the pin stage) and covers the
pins, so the top's router found no access point on the slice's Metal4 pins
(DRT-0073). This replaces the obstruction section: every layer given is
blocked over the whole outline, except for a hole around each signal pin on
that layer, the pin's width plus a margin on each side, from the outline's
edge to the pin's inner end plus the margin. Pins must touch the outline's
south edge; anything else is an error. The result depends only on the
outline and the pins, so the shape view and the routed abstract agree.

usage: pin_holes.py IN.lef OUT.lef LAYER...
"""

import sys

MARGIN = 0.5  # um beyond each pin, more than Metal2 to Metal5 spacing


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main(source, target, layers):
    lines = open(source).read().split("\n")

    # Outline and signal pin rectangles by layer
    width = height = None
    pins = {}
    pin_use = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            width, height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin_use = None
        elif words[0] == "USE" and len(words) > 1:
            pin_use = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and not in_obs and pin_use == "SIGNAL":
            pins.setdefault(layer, []).append(tuple(float(w) for w in words[1:5]))
    if width is None:
        sys.exit("pin_holes.py: no SIZE in the LEF")
    if not pins:
        sys.exit("pin_holes.py: no signal pins in the LEF")

    # The new obstruction section
    obs = ["  OBS"]
    opened = 0
    for layer in layers:
        holes = []
        for px0, py0, px1, py1 in pins.get(layer, []):
            if py0 > 1e-6:
                sys.exit(f"pin_holes.py: a {layer} pin at y {py0} does not touch the south edge")
            holes.append([max(0.0, px0 - MARGIN), min(width, px1 + MARGIN), py1 + MARGIN])
        holes.sort()
        merged = []
        for hole in holes:
            if merged and hole[0] <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], hole[1])
                merged[-1][2] = max(merged[-1][2], hole[2])
            else:
                merged.append(hole)
        top = max([hole[2] for hole in merged], default=0.0)
        rects = [(0.0, top, width, height)]
        start = 0.0
        for hx0, hx1, hy in merged:
            if hx0 > start:
                rects.append((start, 0.0, hx0, top))
            if hy < top:
                rects.append((hx0, hy, hx1, top))
            start = hx1
        if start < width and top > 0.0:
            rects.append((start, 0.0, width, top))
        obs.append(f"    LAYER {layer} ;")
        for rect in rects:
            obs.append(f"     RECT  {' '.join(fmt(v) for v in rect)} ;")
        opened += len(merged)
    obs.append("  END")
    if not opened:
        sys.exit("pin_holes.py: no signal pin lies on the layers given; nothing was opened")

    # Replace the old section
    out = []
    skipping = False
    placed = False
    for line in lines:
        words = line.split()
        if words == ["OBS"]:
            skipping = True
            continue
        if skipping:
            if words == ["END"]:
                skipping = False
                out.extend(obs)
                placed = True
            continue
        out.append(line)
    if not placed:
        sys.exit("pin_holes.py: the LEF has no obstruction section to replace")
    open(target, "w").write("\n".join(out))
    print(f"pin_holes.py: obstructions on {len(layers)} layers, {opened} holes around signal pins")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
