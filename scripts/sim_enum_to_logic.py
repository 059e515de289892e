#!/usr/bin/env python3
# Icarus rejects a conditional between two labels of one enumeration as an assignment that
# needs a cast, which the other simulators accept. So the RTL is copied with each enumerated
# type written as a plain vector and its labels as localparams of the same values.

import pathlib
import re
import sys

ENUM = re.compile(r"typedef\s+enum\s+(logic\s*\[[^\]]+\])\s*\{([^}]*)\}\s*(\w+)\s*;", re.S)


def plain(match):
    base, body, name = match.group(1), match.group(2), match.group(3)
    lines = [f"typedef {base} {name};"]
    labels = [item.strip() for item in body.split(",") if item.strip()]
    for value, label in enumerate(labels):
        if "=" in label:
            sys.exit(f"enum {name}: explicit label values are not handled")
        lines.append(f"  localparam {name} {label} = {value};")
    return "\n".join(lines)


out = pathlib.Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
for source in sys.argv[2:]:
    text = pathlib.Path(source).read_text()
    (out / pathlib.Path(source).name).write_text(ENUM.sub(plain, text))
