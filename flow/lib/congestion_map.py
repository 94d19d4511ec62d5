#!/usr/bin/env python3
"""Global-route congestion map from the router's guides."""

import argparse
import struct
import sys
import zlib

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


# An empty guide file, a guide line that does not parse and a missing input each end the run
# with exit status 1 and no map, so the stage fails.
class InputError(Exception):
    pass


# inputs

def read_facts(path):
    facts = {"tracks": {}, "macros": [], "blockages": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            try:
                key = words[0]
                if key == "dbu":
                    facts["dbu"] = int(words[1])
                elif key == "die":
                    facts["die"] = tuple(int(word) for word in words[1:5])
                elif key in ("gcell_x", "gcell_y"):
                    facts[key] = np.array([int(word) for word in words[1:]], dtype=np.int64)
                elif key == "tracks":
                    if words[2] not in ("horizontal", "vertical"):
                        raise ValueError(words[2])
                    facts["tracks"][words[1]] = (words[2], np.array([int(word) for word in words[3:]], dtype=np.int64))
                elif key == "macro":
                    facts["macros"].append((words[1], words[2], *(int(word) for word in words[3:7])))
                elif key == "blockage":
                    facts["blockages"].append((words[1], *(int(word) for word in words[2:6])))
                else:
                    raise ValueError(key)
            except (ValueError, IndexError, TypeError) as error:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    for key in ("dbu", "die", "gcell_x", "gcell_y"):
        if key not in facts:
            raise InputError(f"{path}: no '{key}' line")
    for layer in LAYERS:
        if layer not in facts["tracks"] or len(facts["tracks"][layer][1]) < 2:
            raise InputError(f"{path}: no tracks for {layer}")
    if len(facts["gcell_x"]) < 2 or len(facts["gcell_y"]) < 2:
        raise InputError(f"{path}: the gcell grid is empty")
    return facts


def gcell_range(edges, low, high):
    first = int(np.searchsorted(edges, low, side="right")) - 1
    last = int(np.searchsorted(edges, high, side="left")) - 1
    return first, max(first, last)


def read_guides(path, x_edges, y_edges, directions):
    """Nets per gcell and layer; a net counts once in a gcell however many of its guides cover it."""
    columns = len(x_edges) - 1
    rows = len(y_edges) - 1
    plane = columns * rows
    layer_index = {name: index for index, name in enumerate(LAYERS)}
    x_low, x_high = x_edges[0], x_edges[-1]
    y_low, y_high = y_edges[0], y_edges[-1]
    cells = []
    nets = 0
    net = None
    inside = False
    covered = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words == ["("] and net is not None:
                    inside = True
                    covered = set()
                elif len(words) == 1 and net is None:
                    net = words[0]
                else:
                    raise InputError(f"{path}:{number}: expected a net name or '(', got '{line.strip()}'")
                continue
            if words == [")"]:
                cells.extend(covered)
                nets += 1
                net = None
                inside = False
                continue
            if len(words) != 5:
                raise InputError(f"{path}:{number}: cannot read guide '{line.strip()}' of net {net}")
            try:
                x0, y0, x1, y1 = (int(word) for word in words[:4])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read guide '{line.strip()}' of net {net}")
            if x0 >= x1 or y0 >= y1 or x0 < x_low or y0 < y_low or x1 > x_high or y1 > y_high:
                raise InputError(f"{path}:{number}: guide '{line.strip()}' of net {net} is empty or off the die")
            layer = layer_index.get(words[4])
            if layer is None:
                # pin access on M1 uses no routing track
                if words[4] == "M1":
                    continue
                raise InputError(f"{path}:{number}: layer {words[4]} is not a signal layer")
            first_x, last_x = gcell_range(x_edges, x0, x1)
            first_y, last_y = gcell_range(y_edges, y0, y1)
            # A guide one gcell long in the layer's direction is a via or pin patch, which the
            # router does not count against the tracks, so only longer guides are wire.
            if directions[layer] == "horizontal" and first_x == last_x:
                continue
            if directions[layer] == "vertical" and first_y == last_y:
                continue
            base = layer * plane
            for row in range(first_y, last_y + 1):
                start = base + row * columns
                covered.update(range(start + first_x, start + last_x + 1))
    if inside or net is not None:
        raise InputError(f"{path}: ends inside the guides of net {net}")
    if nets == 0:
        raise InputError(f"{path}: holds no guides")
    demand = np.bincount(np.array(cells, dtype=np.int64), minlength=len(LAYERS) * plane)
    return demand.reshape(len(LAYERS), rows, columns).astype(float), nets


# capacity

def layer_capacity(direction, tracks, blockages, x_edges, y_edges):
    """Free tracks per gcell in the preferred direction, with blocked track lengths taken off."""
    if direction == "horizontal":
        along, across = x_edges, y_edges
    else:
        along, across = y_edges, x_edges
    tracks = np.sort(tracks)
    lane = np.searchsorted(across, tracks, side="right") - 1
    valid = (lane >= 0) & (lane < len(across) - 1)
    per_lane = np.bincount(lane[valid], minlength=len(across) - 1).astype(float)
    capacity = np.repeat(per_lane[:, None], len(along) - 1, axis=1)

    # A track is blocked where a wire or obstruction comes within half a pitch of it.
    margin = float(np.median(np.diff(tracks))) / 2.0
    intervals = {}
    for x0, y0, x1, y1 in blockages:
        if direction == "horizontal":
            low, high, start, end = y0, y1, x0, x1
        else:
            low, high, start, end = x0, x1, y0, y1
        first = np.searchsorted(tracks, low - margin, side="right")
        last = np.searchsorted(tracks, high + margin, side="left")
        for track in range(first, last):
            intervals.setdefault(track, []).append((start, end))

    widths = np.diff(along).astype(float)
    blocked = np.zeros_like(capacity)
    for track, spans in intervals.items():
        if not valid[track]:
            continue
        spans.sort()
        merged = [list(spans[0])]
        for start, end in spans[1:]:
            if start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        for start, end in merged:
            first, last = gcell_range(along, max(start, along[0]), min(end, along[-1]))
            for index in range(first, last + 1):
                overlap = min(end, along[index + 1]) - max(start, along[index])
                if overlap > 0:
                    blocked[lane[track], index] += overlap / widths[index]
    capacity = np.maximum(capacity - blocked, 0.0)
    if direction == "vertical":
        capacity = capacity.T
    return capacity


# picture

def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# white at 0, yellow at 50%, red at 100%, purple above
COLOR_STOPS = [(0.0, (255, 255, 255)), (0.5, (255, 230, 80)), (0.8, (245, 140, 40)), (1.0, (210, 30, 30))]
OVER_COLOR = (120, 0, 140)
EMPTY_COLOR = (225, 225, 225)


def colorize(usage):
    image = np.zeros(usage.shape + (3,))
    levels = [stop for stop, _ in COLOR_STOPS]
    for channel in range(3):
        image[..., channel] = np.interp(np.nan_to_num(usage, nan=0.0), levels,
                                        [color[channel] for _, color in COLOR_STOPS])
    image[usage > 1.0] = OVER_COLOR
    image[np.isnan(usage)] = EMPTY_COLOR
    return image


def render(path, usage, facts, x_edges, y_edges, width=500):
    x0, y0, x1, y1 = facts["die"]
    height = round(width * (y1 - y0) / (x1 - x0))
    x_centres = x0 + (np.arange(width) + 0.5) * (x1 - x0) / width
    y_centres = y1 - (np.arange(height) + 0.5) * (y1 - y0) / height
    columns = np.clip(np.searchsorted(x_edges, x_centres, side="right") - 1, 0, len(x_edges) - 2)
    rows = np.clip(np.searchsorted(y_edges, y_centres, side="right") - 1, 0, len(y_edges) - 2)
    pixels = colorize(usage)[rows[:, None], columns[None, :]]

    def to_pixel_x(x):
        return int(np.clip(round((x - x0) / (x1 - x0) * width), 0, width - 1))

    def to_pixel_y(y):
        return int(np.clip(round((y1 - y) / (y1 - y0) * height), 0, height - 1))

    def frame(left, bottom, right, top, color):
        left, right = to_pixel_x(left), to_pixel_x(right)
        top, bottom = to_pixel_y(top), to_pixel_y(bottom)
        pixels[top:bottom + 1, left] = color
        pixels[top:bottom + 1, right] = color
        pixels[top, left:right + 1] = color
        pixels[bottom, left:right + 1] = color

    for _, _, left, bottom, right, top in facts["macros"]:
        frame(left, bottom, right, top, (30, 60, 140))
    frame(x0, y0, x1, y1, (40, 40, 40))
    write_png(path, pixels)
    return width, height


# summary

def strip_regions(macros):
    """Channel between the two macro columns and the inner column, from the columns' x."""
    columns = {}
    for macro in macros:
        columns.setdefault(macro[2], []).append(macro)
    strip = sorted((x, members) for x, members in columns.items() if len(members) > 1)
    if len(strip) < 2:
        raise InputError("the database has no two columns of macros")
    (_, inner), (_, outer) = strip[-2], strip[-1]
    bottom = min(macro[3] for macro in inner + outer)
    top = max(macro[5] for macro in inner + outer)
    inner_right = max(macro[4] for macro in inner)
    outer_left = min(macro[2] for macro in outer)
    channel = (inner_right, bottom, outer_left, top)
    inner_column = (min(macro[2] for macro in inner), bottom, inner_right, top)
    return channel, inner_column, sorted(inner, key=lambda macro: -macro[3])


def region_mask(box, x_edges, y_edges):
    x_centres = (x_edges[:-1] + x_edges[1:]) / 2.0
    y_centres = (y_edges[:-1] + y_edges[1:]) / 2.0
    inside_x = (x_centres > box[0]) & (x_centres < box[2])
    inside_y = (y_centres > box[1]) & (y_centres < box[3])
    return inside_y[:, None] & inside_x[None, :]


def usage_of(demand, capacity):
    with np.errstate(divide="ignore", invalid="ignore"):
        usage = demand / capacity
    usage[(capacity <= 0) & (demand > 0)] = np.inf
    usage[(capacity <= 0) & (demand <= 0)] = np.nan
    return usage


def figures(demand, capacity, usage, mask=None):
    if mask is not None:
        demand, capacity, usage = demand[..., mask], capacity[..., mask], usage[..., mask]
    total = capacity.sum()
    share = demand.sum() / total if total > 0 else float("inf")
    # Gcells left with less than a track are counted as over, not ranked, because any wire the
    # router put there gives a meaningless ratio.
    ranked = usage[capacity >= 1.0]
    peak = float(np.max(ranked)) if ranked.size else 0.0
    over = int(np.sum(demand > capacity))
    return share, peak, over


def percent(value):
    return "over capacity with no track" if np.isinf(value) else f"{100.0 * value:.1f}%"


def summary(demand, capacity, usage, nets, facts, x_edges, y_edges, adjustment):
    dbu = facts["dbu"]
    lines = [f"congestion map: {nets} nets, {len(x_edges) - 1} x {len(y_edges) - 1} gcells, "
             f"capacity from the track grids less power wiring and macro obstructions, "
             f"less {100 * adjustment:.0f}%"]
    share, peak, over = figures(demand, capacity, usage)
    starved = int(np.sum((demand > 0) & (capacity < 1.0)))
    lines.append(f"overall usage {percent(share)}, worst gcell {percent(peak)}, {over} gcell layers over capacity, "
                 f"{starved} of them with wire on less than one free track")
    lines.append("")
    lines.append(f"{'layer':6} {'demand':>9} {'capacity':>10} {'usage':>7} {'worst':>7} {'over':>6}")
    for index, layer in enumerate(LAYERS):
        share, peak, over = figures(demand[index], capacity[index], usage[index])
        lines.append(f"{layer:6} {demand[index].sum():9.0f} {capacity[index].sum():10.0f} "
                     f"{100 * share:6.1f}% {100 * peak:6.1f}% {over:6d}")

    # worst gcells
    lines.append("")
    lines.append("worst gcells with at least one free track (um)")
    ranked = np.where(capacity >= 1.0, np.nan_to_num(usage, nan=-1.0), -1.0)
    for flat in np.argsort(ranked, axis=None)[::-1][:10]:
        layer, row, column = np.unravel_index(flat, usage.shape)
        lines.append(f"  {LAYERS[layer]:3} x {x_edges[column] / dbu:7.2f} to {x_edges[column + 1] / dbu:7.2f}"
                     f"  y {y_edges[row] / dbu:7.2f} to {y_edges[row + 1] / dbu:7.2f}"
                     f"  {demand[layer, row, column]:3.0f} nets on {capacity[layer, row, column]:5.2f} tracks"
                     f"  {percent(usage[layer, row, column])}")

    # strip regions
    channel, inner_column, inner = strip_regions(facts["macros"])
    mask = region_mask(channel, x_edges, y_edges)
    lines.append("")
    lines.append(f"channel between the macro columns, x {channel[0] / dbu:.2f} to {channel[2] / dbu:.2f}, "
                 f"y {channel[1] / dbu:.2f} to {channel[3] / dbu:.2f} um ({int(mask.sum())} gcells)")
    for index, layer in enumerate(LAYERS):
        share, peak, over = figures(demand[index], capacity[index], usage[index], mask)
        lines.append(f"  {layer}  usage {percent(share)}, worst gcell {percent(peak)}, {over} over")
    six = LAYERS.index("M6")
    mask = region_mask(inner_column, x_edges, y_edges)
    share, peak, over = figures(demand[six], capacity[six], usage[six], mask)
    lines.append("")
    lines.append(f"M6 over the inner column, x {inner_column[0] / dbu:.2f} to {inner_column[2] / dbu:.2f} um: "
                 f"usage {percent(share)}, worst gcell {percent(peak)}, {over} over")
    for name, _, left, bottom, right, top in inner:
        row_mask = region_mask((left, bottom, right, top), x_edges, y_edges)
        share, peak, over = figures(demand[six], capacity[six], usage[six], row_mask)
        lines.append(f"  {name:24} usage {percent(share)}, worst gcell {percent(peak)}, {over} over")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide")
    parser.add_argument("facts")
    parser.add_argument("--adjustment", type=float, required=True)
    parser.add_argument("--output", required=True, help="prefix of the PNG and text outputs")
    arguments = parser.parse_args()

    try:
        facts = read_facts(arguments.facts)
        x_edges = np.append(facts["gcell_x"], facts["die"][2])
        y_edges = np.append(facts["gcell_y"], facts["die"][3])
        if np.any(np.diff(x_edges) <= 0) or np.any(np.diff(y_edges) <= 0):
            raise InputError(f"{arguments.facts}: the gcell grid does not increase up to the die edge")
        directions = [facts["tracks"][layer][0] for layer in LAYERS]
        demand, nets = read_guides(arguments.guide, x_edges, y_edges, directions)

        capacity = np.zeros_like(demand)
        for index, layer in enumerate(LAYERS):
            direction, tracks = facts["tracks"][layer]
            blockages = [box[1:] for box in facts["blockages"] if box[0] == layer]
            capacity[index] = layer_capacity(direction, tracks, blockages, x_edges, y_edges)
        capacity *= 1.0 - arguments.adjustment
        usage = usage_of(demand, capacity)

        lines = summary(demand, capacity, usage, nets, facts, x_edges, y_edges, arguments.adjustment)
    except (OSError, InputError) as error:
        print(f"congestion map: {error}", file=sys.stderr)
        return 1

    worst = np.full(usage.shape[1:], np.nan)
    for index in range(len(LAYERS)):
        worst = np.fmax(worst, usage[index])
    size = render(f"{arguments.output}.png", worst, facts, x_edges, y_edges)
    render(f"{arguments.output}_M6.png", usage[LAYERS.index("M6")], facts, x_edges, y_edges)
    lines.append("")
    lines.append(f"maps {arguments.output}.png (worst layer) and {arguments.output}_M6.png, {size[0]} x {size[1]} px: "
                 "white 0%, yellow 50%, red 100%, purple over capacity, grey no tracks, macros framed in blue")
    text = "\n".join(lines) + "\n"
    with open(f"{arguments.output}.txt", "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
