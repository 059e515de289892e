#!/usr/bin/env python3
"""Step and stage times of one `make signoff` run, as reStructuredText for its record in runs/.

Reads build/signoff-status (each step's exit code and seconds, and the run's start) and the
flow's stage logs under build/tile and build/cluster ("Elapsed time" of each OpenROAD or Yosys
step, base and ECO variants), and prints the tables. The ECO stage runs through the flow's 'run'
target, which prints no elapsed time: its time is taken from the file times, from the newest
earlier log of that level to its own log, and marked so. A step without its .rc or .time file,
a log without either, or a missing folder stops the script with an error; nothing is printed
as zero.

    python3 scripts/run_times.py [--build build]
"""
import argparse
import pathlib
import re
import sys

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")


def fail(message):
    print(f"run_times: {message}", file=sys.stderr)
    sys.exit(1)


def minutes(seconds):
    return f"{seconds / 60:.1f}"


def steps(status):
    if not status.is_dir():
        fail(f"{status} does not exist")
    start = status / "start"
    if not start.is_file():
        fail(f"{start} does not exist")
    rows = []
    for rc in sorted(status.glob("*.rc")):
        name = rc.stem
        time = status / f"{name}.time"
        if not time.is_file():
            fail(f"{name} has an exit code but no time")
        code = rc.read_text().strip()
        seconds = time.read_text().strip()
        if not code.isdigit() or not seconds.isdigit():
            fail(f"{name}: cannot read exit code {code!r} or time {seconds!r}")
        rows.append((name, int(code), int(seconds), (status / f"{name}.time").stat().st_mtime))
    if not rows:
        fail(f"{status} holds no step")
    return int(start.read_text().strip()), sorted(rows, key=lambda r: r[3] - r[2])


def stages(build, level):
    logs = build / level / "logs" / "asap7" / level
    if not logs.is_dir():
        fail(f"{logs} does not exist")
    rows = []
    every = sorted(logs.glob("*/*.log"), key=lambda p: p.stat().st_mtime)
    for variant in sorted(p for p in logs.iterdir() if p.is_dir()):
        for log in sorted(variant.glob("*.log")):
            found = ELAPSED.findall(log.read_text(errors="replace"))
            name = f"{variant.name}/{log.stem}"
            if not found:
                end = log.stat().st_mtime
                earlier = [p.stat().st_mtime for p in every if p.stat().st_mtime < end and p != log]
                if not earlier:
                    fail(f"{log} has no elapsed time and no earlier log")
                rows.append((f"{name} (file times)", end - max(earlier)))
                continue
            seconds = 0.0
            for hours, mins, secs in found:
                seconds += int(hours or 0) * 3600 + int(mins) * 60 + float(secs)
            rows.append((name, seconds))
    if not rows:
        fail(f"{logs} holds no stage log")
    return rows


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    start, rows = steps(build / "signoff-status")
    end = max(r[3] for r in rows)
    print("Steps of ``make signoff`` (build/signoff-status), in the order they started; "
          "steps of one phase run side by side.\n")
    print(table(["step", "exit", "minutes", "started at (min)"],
                [[f"``{n}``", str(c), minutes(s), minutes(m - s - start)] for n, c, s, m in rows]))
    print(f"\nWall time from the start to the last step's end: {minutes(end - start)} min.\n")
    for level in ("tile", "cluster"):
        found = stages(build, level)
        print(f"Stages of the {level}'s flow (the logs' elapsed times, "
              f"{minutes(sum(s for _, s in found))} min in all):\n")
        print(table(["stage", "minutes"], [[f"``{n}``", minutes(s)] for n, s in found]))
        print()


if __name__ == "__main__":
    main()
