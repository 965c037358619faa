# Metal and active fill

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24
ACTIV_MASK_DATATYPE = 20
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0)]

# Fill rules of the kit's layout rules, in um: the shapes' width range, their space to each other, to drawn shapes,
# to cells and to TRANS, and the gap cut across open areas. The gap sets the density where nothing else is drawn
# (65% for squares of 5 um at a gap of 1.2 um), so it is wider than the fill space. Each tile of a metal is filled to
# at most half its area, to keep clear of the 60% global maximum, which Metal5 nears over the SRAMs without it.
LAYERS = {
    "Activ": dict(layer=1, width=(1.0, 5.0), fill_space=0.42, space=0.42, cell_space=1.1, trans=1.0, gap=1.2),
    "GatPoly": dict(layer=5, width=(0.7, 5.0), fill_space=0.8, space=1.1, cell_space=1.1, trans=1.1, gap=1.2),
    "Metal1": dict(layer=8, width=(1.0, 5.0), fill_space=0.42, space=0.42, trans=1.0, gap=1.2, most=0.5, in_macros=False),
    "Metal2": dict(layer=10, width=(1.0, 5.0), fill_space=0.42, space=0.42, trans=1.0, gap=1.2, most=0.5, in_macros=False),
    "Metal3": dict(layer=30, width=(1.0, 5.0), fill_space=0.42, space=0.42, trans=1.0, gap=1.2, most=0.5, in_macros=False),
    "Metal4": dict(layer=50, width=(1.0, 5.0), fill_space=0.42, space=0.42, trans=1.0, gap=1.2, most=0.5, in_macros=False),
    "Metal5": dict(layer=67, width=(1.0, 5.0), fill_space=0.42, space=0.42, trans=1.0, gap=1.2, most=0.5),
    "TopMetal1": dict(layer=126, width=(5.0, 10.0), fill_space=3.0, space=3.0, trans=4.9, gap=3.0),
}

# Density bounds of the kit's density rules: global (minimum, maximum) and each 800 um window's (minimum, maximum)
WINDOW_UM = 800.0
STEP_UM = 400.0
DENSITY = {
    "Activ": ((0.35, 0.55), (0.25, 0.65)),
    "GatPoly": ((0.15, None), None),
    "Metal1": ((0.35, 0.60), (0.25, 0.75)),
    "Metal2": ((0.35, 0.60), (0.25, 0.75)),
    "Metal3": ((0.35, 0.60), (0.25, 0.75)),
    "Metal4": ((0.35, 0.60), (0.25, 0.75)),
    "Metal5": ((0.35, 0.60), (0.25, 0.75)),
    "TopMetal1": ((0.25, 0.70), None),
    "TopMetal2": ((0.25, 0.70), None),
}
MEASURED = dict(Activ=1, GatPoly=5, Metal1=8, Metal2=10, Metal3=30, Metal4=50, Metal5=67, TopMetal1=126, TopMetal2=134)

TILE_UM = 250.0

layout = top = die = None
front_end_cells = set()


def log(text):
    print(f"fill: {text}", flush=True)


def um(value):
    return int(round(value / layout.dbu))


def layers_numbered(number, skip=()):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number and layout.get_info(index).datatype not in skip]


def layer_index(number, datatype):
    found = layout.find_layer(number, datatype)
    return found if found is not None else -1


def shapes_near(indexes, box, top_only=False):
    region = db.Region()
    for index in indexes:
        if index < 0:
            continue
        shapes = top.begin_shapes_rec_touching(index, box)
        if top_only:
            shapes.max_depth = 0
        region.insert(shapes)
    return region


def outlines_near(box, macros_only):
    """Outlines of the placed cells that hold front-end layers (every logic, fill and tap cell and the SRAMs)."""
    region = db.Region()
    for instance in top.each_overlapping_inst(box):
        cell = instance.cell
        if macros_only and not cell.name.startswith("RM_"):
            continue
        if cell.cell_index() in front_end_cells:
            region.insert(instance.bbox())
    return region


def fill_tile(job):
    """Fill one tile of one layer, returning the fill shapes in database units."""
    name, box_coords = job
    rules = LAYERS[name]
    tile = db.Box(*box_coords)
    space = um(rules["space"])
    reach = max(space, um(rules.get("cell_space", 0)), um(rules["trans"])) + um(1.0)
    near = tile.enlarged(reach, reach)

    # Keep away from every shape of the layer. The cells' front-end shapes lie inside their outlines, which are kept
    # out as a whole below.
    front_end = "cell_space" in rules
    drawn = shapes_near(layers_numbered(rules["layer"], skip=(FILL_DATATYPE, NOFILL_DATATYPE)), near, top_only=front_end)
    blocked = drawn.sized(space)
    blocked += shapes_near([layer_index(*TRANS)], near).sized(um(rules["trans"]))
    blocked += shapes_near([layer_index(rules["layer"], NOFILL_DATATYPE)], near)
    if rules["layer"] in (8, 10, 30, 50, 67):
        blocked += shapes_near([layer_index(*NO_METAL_FILL)], near)

    # Keep front-end fill off every cell, and the lower metals' fill out of the SRAMs
    if front_end:
        blocked += outlines_near(near, macros_only=False).sized(um(rules["cell_space"]))
        if name == "GatPoly":
            blocked += shapes_near([layer_index(LAYERS["Activ"]["layer"], FILL_DATATYPE)], near).sized(space)
    elif not rules.get("in_macros", True):
        blocked += outlines_near(near, macros_only=True).sized(space)

    # Keep half a gap inside the tile and the die, so that fill of the next tile keeps its distance
    inner = tile & die
    half = um(rules["gap"]) // 2
    inner = db.Box(inner.left + half, inner.bottom + half, inner.right - half, inner.top - half)
    if inner.empty() or inner.width() <= 0 or inner.height() <= 0:
        return name, []
    free = db.Region(inner) - blocked

    # Drop what is narrower than the minimum width. Cut open areas, which hold a whole square and its gap, both ways
    # by the full gap, and the channels between wires only where they run longer than the maximum width, by the fill
    # space, so that a channel keeps most of its area.
    low, high = (um(value) for value in rules["width"])
    gap, fill_space = um(rules["gap"]), um(rules["fill_space"])
    pieces = opened(free, low)
    open_area = opened(pieces, high + gap)
    channels = opened(pieces - open_area.sized(fill_space), low)
    open_area = opened(open_area - cuts(near, high + gap, gap, across=True) - cuts(near, high + gap, gap, across=False), low)
    endless = die.width() + die.height()
    wide = channels.with_bbox_width(high + 1, endless, False)
    channels = channels.with_bbox_width(high + 1, endless, True) + opened(wide - cuts(near, high + fill_space, fill_space, True), low)
    tall = channels.with_bbox_height(high + 1, endless, False)
    channels = channels.with_bbox_height(high + 1, endless, True) + opened(tall - cuts(near, high + fill_space, fill_space, False), low)
    pieces = open_area + channels

    # Drop pieces that come closer than the fill space, or that are narrower than the minimum width
    close = pieces.space_check(um(rules["fill_space"])).polygons(1) + pieces.width_check(low).polygons(1)
    pieces -= pieces.interacting(close)
    kept = list(pieces.each())

    # Thin the fill where the tile would pass its cap, dropping pieces in diagonal stripes so that the rest stays even
    if "most" in rules:
        area = db.Region(inner)
        excess = (drawn & area).area() + pieces.area() - rules["most"] * area.area()
        pitch = high + gap
        kept.sort(key=lambda polygon: (polygon.bbox().center().x // pitch * 3 + polygon.bbox().center().y // pitch) % 10)
        dropped = 0
        while dropped < len(kept) and excess > 0:
            excess -= kept[dropped].area()
            dropped += 1
        kept = kept[dropped:]
    return name, [outline(polygon) for polygon in kept]


def outline(polygon):
    """A polygon as its hull and holes, in points that pass between processes. A piece of an open area keeps a hole
    where a lone via or wire end lies inside it."""
    return ([(point.x, point.y) for point in polygon.each_point_hull()],
            [[(point.x, point.y) for point in polygon.each_point_hole(hole)] for hole in range(polygon.holes())])


def opened(region, width):
    """The region without the parts narrower than width."""
    return region.sized(-(width // 2)).sized(width // 2)


def cuts(box, pitch, gap, across):
    """Slits of the given gap at the given pitch from the die origin, across x (vertical slits) or across y."""
    region = db.Region()
    if across:
        for x in range(box.left - box.left % pitch, box.right + pitch, pitch):
            region.insert(db.Box(x - gap // 2, box.bottom, x + gap - gap // 2, box.top))
    else:
        for y in range(box.bottom - box.bottom % pitch, box.top + pitch, pitch):
            region.insert(db.Box(box.left, y - gap // 2, box.right, y + gap - gap // 2))
    return region


def tiles(name):
    """Tiles of about TILE_UM, a whole number of cut pitches wide, so that the cuts fall on the tile edges."""
    pitch = um(LAYERS[name]["width"][1] + LAYERS[name]["gap"])
    step = max(round(TILE_UM / (pitch * layout.dbu)), 1) * pitch
    return [(x, y, min(x + step, die.right), min(y + step, die.top))
            for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]


def check_tile(job):
    """Hold the fill of one tile of one layer to the fill rules: (shapes, faults)."""
    name, box_coords = job
    rules = LAYERS[name]
    tile = db.Box(*box_coords)
    space = um(rules["space"])
    reach = max(space, um(rules.get("cell_space", 0)), um(rules["fill_space"])) + um(1.0)
    near = tile.enlarged(reach, reach)
    fill = shapes_near([layer_index(rules["layer"], FILL_DATATYPE)], near, top_only=True)
    inside = fill.interacting(db.Region(tile))
    if inside.is_empty():
        return 0, []
    low, high = (um(value) for value in rules["width"])
    endless = die.width() + die.height()
    faults = []

    def fault(shapes, text):
        faults.extend(f"{name} fill {text} at {polygon.bbox().to_dtype(layout.dbu)}" for polygon in shapes.each())

    # Check the distance to drawn shapes, cells, SRAMs and the active fill, one database unit short of each rule
    drawn = shapes_near(layers_numbered(rules["layer"], skip=(FILL_DATATYPE, NOFILL_DATATYPE)), near)
    fault(inside.interacting(drawn.sized(space - 1)), f"closer than {rules['space']} um to a drawn shape")
    if "cell_space" in rules:
        fault(inside.interacting(outlines_near(near, macros_only=False).sized(um(rules["cell_space"]) - 1)), "over or beside a cell")
    elif not rules.get("in_macros", True):
        fault(inside.interacting(outlines_near(near, macros_only=True).sized(space - 1)), "over or beside an SRAM")
    if name == "GatPoly":
        active = shapes_near([layer_index(LAYERS["Activ"]["layer"], FILL_DATATYPE)], near, top_only=True)
        fault(inside.interacting(active.sized(space - 1)), "closer than its space to the active fill")

    # Check width, size and the space between fill shapes
    fault(inside.interacting(inside.width_check(low).polygons(1)), f"narrower than {rules['width'][0]} um")
    fault(inside.with_bbox_width(high + 1, endless, False) + inside.with_bbox_height(high + 1, endless, False), f"wider than {rules['width'][1]} um")
    fault(inside.interacting(fill.space_check(um(rules["fill_space"])).polygons(1)), f"closer than {rules['fill_space']} um to other fill")
    return sum(1 for polygon in inside.each() if tile.contains(polygon.bbox().center())), faults


def grid_edges(low, high):
    """Window edges as the kit's density deck steps them, with a last window flush with the far edge."""
    size, step = um(WINDOW_UM), um(STEP_UM)
    count = max(1 + (high - low - size) // step, 1)
    starts = [low + k * step for k in range(count)]
    if high - low > size + (count - 1) * step:
        starts.append(high - size)
    return sorted(set(starts)), size


def measure_part(job):
    """Area of each measured layer inside one grid part, drawing and fill merged, less slits."""
    box = db.Box(*job)
    areas = {}
    for name, number in MEASURED.items():
        counted = [layer_index(number, 0), layer_index(number, FILL_DATATYPE)]
        if name == "Activ":
            counted.append(layer_index(number, ACTIV_MASK_DATATYPE))
        region = shapes_near(counted, box)
        region -= shapes_near([layer_index(number, SLIT_DATATYPE)], box)
        areas[name] = (region & db.Region(box)).area()
    return job, areas


def measure(threads):
    """Global and window densities of every measured layer: {layer: (global, [(window box, density)])}."""
    starts_x, size_x = grid_edges(die.left, die.right)
    starts_y, size_y = grid_edges(die.bottom, die.top)
    windows = [db.Box(x, y, min(x + size_x, die.right), min(y + size_y, die.top)) for x in starts_x for y in starts_y]
    cuts_x = sorted({die.left, die.right} | {w.left for w in windows} | {w.right for w in windows})
    cuts_y = sorted({die.bottom, die.top} | {w.bottom for w in windows} | {w.top for w in windows})
    parts = [(x0, y0, x1, y1) for x0, x1 in zip(cuts_x, cuts_x[1:]) for y0, y1 in zip(cuts_y, cuts_y[1:])]
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        areas = dict(pool.map(measure_part, parts))
    result = {}
    for name in MEASURED:
        total = sum(part[name] for part in areas.values()) / die.area()
        inside = []
        for window in windows:
            area = sum(part_areas[name] for part, part_areas in areas.items() if db.Box(*part).inside(window))
            inside.append((window, area / window.area()))
        result[name] = (total, inside)
    return result


def report(densities, skip):
    """Print the density table and return the rules that it breaks."""
    faults = []
    print(f"{'layer':<10} {'global':>7} {'min window':>11} {'max window':>11}  bounds")
    for name, (total, windows) in densities.items():
        (low, high), window_bounds = DENSITY[name]
        lowest = min(windows, key=lambda item: item[1])
        highest = max(windows, key=lambda item: item[1])
        bounds = f"global {low:.0%} to {high:.0%}" if high else f"global {low:.0%} or more"
        if window_bounds:
            bounds += f", windows {window_bounds[0]:.0%} to {window_bounds[1]:.0%}"
        print(f"{name:<10} {total:7.2%} {lowest[1]:11.2%} {highest[1]:11.2%}  {bounds}")
        broken = []
        if total < low:
            broken.append(f"global {total:.2%} below {low:.0%}")
        if high and total > high:
            broken.append(f"global {total:.2%} above {high:.0%}")
        if window_bounds:
            for window, density in windows:
                where = f"window ({window.left * layout.dbu:.2f}, {window.bottom * layout.dbu:.2f})"
                if density < window_bounds[0]:
                    broken.append(f"{where} {density:.2%} below {window_bounds[0]:.0%}")
                if density > window_bounds[1]:
                    broken.append(f"{where} {density:.2%} above {window_bounds[1]:.0%}")
        if broken and name in skip:
            print(f"{'':<10} not held: {'; '.join(broken)}")
        else:
            faults += [f"{name} {text}" for text in broken]
    return faults


def load(path, top_name):
    global layout, top, die, front_end_cells
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        sys.exit(f"fill: {path} has no cell {top_name}")
    top = layout.cell(top_name)
    die = top.bbox()
    front_end_cells = set()
    for index in [layer_index(*layer) for layer in FRONT_END]:
        if index < 0:
            continue
        for cell in layout.each_cell():
            if not cell.bbox_per_layer(index).empty():
                front_end_cells.add(cell.cell_index())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", help="write the filled layout here; without it, only measure")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--not-held", action="append", default=[], help="a layer whose bounds are reported but not held")
    args = parser.parse_args()
    started = time.time()

    # Read the merged layout
    log(f"reading {args.gds}")
    load(args.gds, args.top)
    log(f"die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, {len(front_end_cells)} cells with front-end layers")

    if args.output:
        # Refuse a layout that holds fill already, since new fill would overlap it
        for number in [rules["layer"] for rules in LAYERS.values()]:
            if layer_index(number, FILL_DATATYPE) >= 0 and not top.bbox_per_layer(layer_index(number, FILL_DATATYPE)).empty():
                sys.exit(f"fill: {args.gds} holds fill on layer {number} already")

        # Fill each layer tile by tile, front end first since the poly fill keeps away from the active fill
        for group in (["Activ"], ["GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]):
            jobs = [(name, tile) for name in group for tile in tiles(name)]
            with multiprocessing.get_context("fork").Pool(args.threads) as pool:
                results = pool.map(fill_tile, jobs, chunksize=1)
            counts = {}
            for name, outlines in results:
                shapes = top.shapes(layout.layer(LAYERS[name]["layer"], FILL_DATATYPE))
                for hull, holes in outlines:
                    polygon = db.Polygon([db.Point(x, y) for x, y in hull])
                    for hole in holes:
                        polygon.insert_hole([db.Point(x, y) for x, y in hole])
                    shapes.insert(polygon)
                counts[name] = counts.get(name, 0) + len(outlines)
            for name, count in counts.items():
                log(f"{name}: {count} fill shapes")
        log(f"filled in {time.time() - started:.0f} s")

    # Hold the fill to its rules, and measure every layer as the density rules do
    jobs = [(name, tile) for name in LAYERS for tile in tiles(name)]
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        checked = pool.map(check_tile, jobs, chunksize=1)
    faults = []
    for name in LAYERS:
        found = [result for job, result in zip(jobs, checked) if job[0] == name]
        shapes = sum(count for count, _ in found)
        broken = sorted({text for _, texts in found for text in texts})
        log(f"{name}: {shapes} fill shapes checked, {len(broken)} break the fill rules")
        faults += broken
    densities = measure(args.threads)
    faults += report(densities, set(args.not_held))

    if args.output:
        options = db.SaveLayoutOptions()
        options.write_context_info = False
        layout.write(args.output, options)
        log(f"wrote {args.output}")
    log(f"took {time.time() - started:.0f} s")
    if faults:
        for fault in faults[:40]:
            log(f"fault: {fault}")
        if len(faults) > 40:
            log(f"and {len(faults) - 40} faults more")
        sys.exit(1)
    log("fill within its rules, and every held layer within its density bounds")


if __name__ == "__main__":
    main()
