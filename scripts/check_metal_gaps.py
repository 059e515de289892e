"""Measures every gap between routing-metal shapes, and between via cuts, of a GDS, over the whole die.

For each routing layer M2 to M7 of ASAP7 the layer's shapes are merged (all levels of the
hierarchy, flat) and closed along one axis: every part of a straight line along that axis that
leaves metal and meets metal again within the limit is a gap. The closing is exact for
rectilinear shapes, and it keeps gaps whose facing edges are short or overlap by as little as one
database unit, such as the step where a via's landing pad is one nanometre off its wire.

Limits, from the rule text of the kit's design rules (ASAP7 design rule manual, metal spacing
rules, as quoted by the flow's KLayout deck):
  M4 to M7, along the layer's routing direction (S.2): 40 nm between wire ends.
  M4, M5 across the routing direction (S.1): 24 nm; M6, M7: 32 nm.
  M2, M3, along the routing direction, by the lengths of the two merged edges that face each
  other across the gap: 18 nm when both are over 36 nm long (S.1), 25 nm when one is (S.2),
  27 nm when both are 24 to 36 nm (S.3), 31 nm when both are 24 nm or shorter (S.4, S.5; a wire
  end, whose end-to-end spacing the technology LEF also sets to 31 nm); one edge under 24 nm
  against one of 24 to 36 nm, which the text leaves open, takes 27 nm.
  M2, M3, across the routing direction: 18 nm (S.1, and the technology LEF's spacing). The rule
  text's wider spacing for short parallel edges is not applied across, where the technology
  LEF's end-of-line rules and the rule text differ.
  Vias V1 to V3: 18 nm (S.1, between cuts in line; the corner-to-corner rules S.2 to S.4, of
  23 to 30 nm, are not applied); V4, V5: 33 nm; V6, V7: 45 nm (S.1 to S.3), all measured
  corner to corner (Euclidean) between cuts.
M1 is not measured: the router starts at M2, so M1 holds only the library cells' own layouts.
Corner-to-corner spacing (S.6), tip-to-tip spacing on adjacent tracks (S.3 of M4 to M7) and
parallel run length (S.5 of M4 to M7) are not measured here.

Prints one line per gap below its limit (layer, direction, centre in um, gap and facing length
in nm, the two edge lengths, the limit) and 'check_metal_gaps: PASS' or 'check_metal_gaps: FAIL';
exits 1 on a gap, a missing file, an unread GDS or a layer with no shapes.
"""
import argparse
import sys

import klayout.db as db

# layer, GDS number, routing direction ('h' wires run along x), limit along, limit across
LAYERS = [
    ("M2", 20, "h", None, 18.0),
    ("M3", 30, "v", None, 18.0),
    ("M4", 40, "h", 40.0, 24.0),
    ("M5", 50, "v", 40.0, 24.0),
    ("M6", 60, "h", 40.0, 32.0),
    ("M7", 70, "v", 40.0, 32.0),
]
VIAS = [("V1", 21, 18.0), ("V2", 25, 18.0), ("V3", 35, 18.0), ("V4", 45, 33.0),
        ("V5", 55, 33.0), ("V6", 65, 45.0), ("V7", 75, 45.0)]
LOWER_WIDEST = 31.0  # the largest M2/M3 spacing limit, to which the closing reaches


def lower_limit(first, second):
    """M2, M3 spacing limit in nm for two facing edges of the given lengths in nm."""
    if first > 36 and second > 36:
        return 18.0
    if first > 36 or second > 36:
        return 25.0
    if first >= 24 and second >= 24:
        return 27.0
    if first <= 24 and second <= 24:
        return 31.0
    return 27.0


def closing(region, axis, reach):
    """Closes the region along one axis ('x' or 'y') by 2 * reach database units."""
    dx, dy = (reach, 0) if axis == "x" else (0, reach)
    grown = region.sized(dx, dy, 2)
    grown.merge()
    return grown.sized(-dx, -dy, 2)


def gap_boxes(region, axis, limit_dbu):
    """Rectangles of the gaps along one axis up to limit_dbu long (edges of the gap included)."""
    reach = (limit_dbu + 1) // 2
    gaps = closing(region, axis, reach) - region
    boxes = []
    for polygon in gaps.each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids if axis == "x"
                                                  else db.Polygon.TD_vtrapezoids):
            boxes.append(piece.bbox())
    return boxes


def facing_edges(region, boxes, axis):
    """For each gap box, the lengths in dbu of the two metal edges at its two ends."""
    if not boxes:
        return []
    probe = db.Region()
    for box in boxes:
        probe.insert(box.enlarged(1, 1))
    edges = region.edges().interacting(probe)
    if axis == "x":
        lines = {}
        for edge in edges.each():
            if edge.p1.x == edge.p2.x:
                lines.setdefault(edge.p1.x, []).append((min(edge.p1.y, edge.p2.y), max(edge.p1.y, edge.p2.y)))
    else:
        lines = {}
        for edge in edges.each():
            if edge.p1.y == edge.p2.y:
                lines.setdefault(edge.p1.y, []).append((min(edge.p1.x, edge.p2.x), max(edge.p1.x, edge.p2.x)))

    def length_at(coordinate, low, high):
        best = 0
        for start, end in lines.get(coordinate, []):
            if start < high and end > low:
                best = max(best, end - start)
        return best

    result = []
    for box in boxes:
        if axis == "x":
            result.append((length_at(box.left, box.bottom, box.top), length_at(box.right, box.bottom, box.top)))
        else:
            result.append((length_at(box.bottom, box.left, box.right), length_at(box.top, box.left, box.right)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6",
                        help="layers measured, each of which must have shapes")
    parser.add_argument("--limit-lines", type=int, default=200, help="gap lines printed at most")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"check_metal_gaps: FAIL {arguments.gds} does not read: {error}")
        return 1
    top = layout.cell(arguments.top)
    if top is None:
        print(f"check_metal_gaps: FAIL {arguments.gds} has no cell {arguments.top}")
        return 1
    dbu_nm = layout.dbu * 1000.0
    found = []
    wanted = arguments.layers.split(",")
    unknown = [name for name in wanted if name not in [row[0] for row in LAYERS + VIAS]]
    if unknown:
        print(f"check_metal_gaps: FAIL unknown layers {unknown}")
        return 1
    for name, number, direction, along, across in LAYERS:
        if name not in wanted:
            continue
        index = layout.find_layer(number, 0)
        if index is None:
            print(f"check_metal_gaps: FAIL {name} ({number}/0) has no shapes in {arguments.top}")
            return 1
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            print(f"check_metal_gaps: FAIL {name} ({number}/0) has no shapes in {arguments.top}")
            return 1
        along_axis = "x" if direction == "h" else "y"
        across_axis = "y" if direction == "h" else "x"
        if along is None:
            checks = [("along", along_axis, LOWER_WIDEST), ("across", across_axis, across)]
        else:
            checks = [("along", along_axis, along), ("across", across_axis, across)]
        counted = 0
        for label, axis, reach_nm in checks:
            limit_dbu = int(round(reach_nm / dbu_nm))
            boxes = gap_boxes(region, axis, limit_dbu)
            for box, (first, second) in zip(boxes, facing_edges(region, boxes, axis)):
                gap = (box.width() if axis == "x" else box.height()) * dbu_nm
                facing = (box.height() if axis == "x" else box.width()) * dbu_nm
                first_nm, second_nm = first * dbu_nm, second * dbu_nm
                if along is None and label == "along":
                    limit = lower_limit(first_nm, second_nm)
                else:
                    limit = reach_nm
                if gap < limit - 1e-6:
                    centre = box.center()
                    found.append((name, label, centre.x * layout.dbu, centre.y * layout.dbu,
                                  gap, facing, first_nm, second_nm, limit))
                    counted += 1
        print(f"check_metal_gaps: {name} {counted} gaps below the limit")
    for name, number, limit in VIAS:
        if name not in wanted:
            continue
        index = layout.find_layer(number, 0)
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        region.merge()
        if region.is_empty():
            print(f"check_metal_gaps: FAIL {name} ({number}/0) has no shapes in {arguments.top}")
            return 1
        limit_dbu = int(round(limit / dbu_nm))
        pairs = region.space_check(limit_dbu, False, db.Metrics.Euclidian)
        places = {}
        for pair in pairs.each():
            box = pair.bbox()
            key = (box.left, box.bottom, box.right, box.top)
            distance = pair.distance() * dbu_nm
            if key not in places or distance < places[key]:
                places[key] = distance
        for (left, bottom, right, top_), distance in sorted(places.items()):
            if distance < limit - 1e-6:
                found.append((name, "cut", (left + right) / 2 * layout.dbu, (bottom + top_) / 2 * layout.dbu,
                              distance, 0.0, 0.0, 0.0, limit))
        print(f"check_metal_gaps: {name} {sum(1 for row in found if row[0] == name)} cut pairs below the limit")
    for index, (name, label, x, y, gap, facing, first, second, limit) in enumerate(found):
        if index == arguments.limit_lines:
            print(f"check_metal_gaps: {len(found) - index} more gaps not printed")
            break
        if label == "cut":
            print(f"GAP {name} cut to cut at ({x:.3f}, {y:.3f}) um: {gap:.2f} nm, limit {limit:.0f} nm")
            continue
        print(f"GAP {name} {label} at ({x:.3f}, {y:.3f}) um: {gap:.2f} nm over {facing:.2f} nm, "
              f"edges {first:.2f} and {second:.2f} nm, limit {limit:.0f} nm")
    if found:
        print(f"check_metal_gaps: FAIL {len(found)} gaps below the kit's spacing in {arguments.top}")
        return 1
    print(f"check_metal_gaps: PASS no gap below the kit's spacing on {arguments.layers} of {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
