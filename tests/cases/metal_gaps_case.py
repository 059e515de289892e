"""Writes the inputs of scripts/check_metal_gaps.py's test: two small GDS files on ASAP7's
routing layers, one whose every marked gap breaks the kit's spacing, one whose every gap is at
or just over its limit. Generated in the build folder by `make test-metal-gaps`; no GDS is
committed.

    python3 tests/cases/metal_gaps_case.py bad OUT.gds
    python3 tests/cases/metal_gaps_case.py good OUT.gds

Both have top cell gaps_case and one plain wire on each layer M2 to M7 and each via V1 to V7,
far from the rest, so that no layer is empty.
"""
import sys

import klayout.db as db

LAYER = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70,
         "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75}
WIDTH = {"M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
HORIZONTAL = {"M2", "M4", "M6"}


def main():
    kind, out = sys.argv[1], sys.argv[2]
    if kind not in ("bad", "good"):
        sys.exit("metal_gaps_case: the first argument is bad or good")
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("gaps_case")
    scale = 4  # database units a nanometre

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(LAYER[layer], 0)).insert(
            db.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale))

    def wire(layer, start, end, track, offset=0):
        """A wire from start to end (nm) along the layer's direction, centred on track."""
        half = WIDTH[layer] // 2
        if layer in HORIZONTAL:
            box(layer, start, track - half + offset, end, track + half + offset)
        else:
            box(layer, track - half + offset, start, track + half + offset, end)

    def cut(layer, x, y, size=18):
        box(layer, x, y, x + size, y + size)

    bad = kind == "bad"
    # every layer has a plain wire or cut, well apart from the cases below
    for index, name in enumerate(LAYER):
        if name in WIDTH:
            wire(name, 0, 2000, 100000 + 1000 * index)
        else:
            cut(name, 100000 + 1000 * index, 100000)

    # 1. M6 wire ends on one track: 2 nm apart (bad), 40 nm (good)
    gap = 2 if bad else 40
    wire("M6", 0, 1000, 1000)
    wire("M6", 1000 + gap, 2000, 1000)
    # 2. M5 wire ends on one track: 10 nm (bad), 40 nm (good)
    gap = 10 if bad else 40
    wire("M5", 3000, 4000, 1000)
    wire("M5", 4000 + gap, 5000, 1000)
    # 3. M6 wire ends whose facing edges overlap by 1 nm only (a via pad's step): 20 nm (bad);
    #    no overlap at all (good), which is tip-to-tip on adjacent places and not measured here
    gap = 20
    wire("M6", 0, 1000, 3000)
    wire("M6", 1000 + gap, 2000, 3000, offset=31 if bad else 32)
    # 4. M2 wire ends (18 nm edges, limit 31 nm): 25 nm (bad), 31 nm (good)
    gap = 25 if bad else 31
    wire("M2", 0, 1000, 5000)
    wire("M2", 1000 + gap, 2000, 5000)
    # 5. M3 wires on neighbouring tracks, side by side: 15 nm apart (bad), 18 nm (good)
    space = 15 if bad else 18
    wire("M3", 3000, 5000, 5000)
    wire("M3", 3000, 5000, 5000 + 18 + space)
    # 6. M4 wires side by side: 20 nm (bad), 24 nm (good)
    space = 20 if bad else 24
    wire("M4", 0, 2000, 7000)
    wire("M4", 0, 2000, 7000 + 24 + space)
    # 7. M7 wire ends on one track: 30 nm (bad), 40 nm (good)
    gap = 30 if bad else 40
    wire("M7", 3000, 4000, 7000)
    wire("M7", 4000 + gap, 5000, 7000)
    # 8. V5 cuts 24 nm apart (bad), 33 nm (good)
    space = 24 if bad else 33
    cut("V5", 0, 9000, 24)
    cut("V5", 24 + space, 9000, 24)
    # 9. V6 cuts 32 nm apart (bad), 45 nm (good)
    space = 32 if bad else 45
    cut("V6", 3000, 9000, 32)
    cut("V6", 3032 + space, 9000, 32)
    # 10. M6 wire end facing a long wire's step of 1 nm (a pad 1 nm off its wire): 20 nm (bad)
    #     from the step's short edge only; the good layout keeps the pad in line
    wire("M6", 0, 1000, 11000)
    wire("M6", 954, 1000, 11000, offset=1 if bad else 0)  # the pad
    wire("M6", 1020, 2000, 11000 + 32)  # the next track up, its end 20 nm past the pad

    layout.write(out)
    print(f"metal_gaps_case: wrote {kind} case {out}")


if __name__ == "__main__":
    main()
