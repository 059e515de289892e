import argparse
import hashlib
import json
import os
import subprocess
import sys
import tomllib

LEVELS = ("tile", "cluster")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sources(handoff):
    path = os.path.join(handoff, "check", "sources.tsv")
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"handoff_manifest: FAIL cannot read {path}: {error}")
    for row in rows:
        if len(row) != 3:
            sys.exit(f"handoff_manifest: FAIL {path} has a line that is not level, file and source: {row}")
    return rows


def signoff_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_manifest: FAIL cannot read {path}: {error}")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        sys.exit(f"handoff_manifest: FAIL {path} lists no inputs")
    return report


def runs(arguments):
    found = {}
    for level in LEVELS:
        folder = getattr(arguments, f"{level}_signoff")
        report = signoff_report(folder)
        found[level] = {
            "folder": os.path.abspath(folder),
            "label": f"sign-off {os.path.abspath(folder)} ({report.get('name')}, SIGNOFF {report.get('verdict')})",
            "hashes": set(report["inputs"].values()),
        }
    return found


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff_manifest: FAIL no git commit for the manifest: {error}")
    return head.stdout.strip() + ("+changes" if changes.stdout.strip() else "")


def modes(arguments):
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    entries = config.get("mode")
    if not entries:
        sys.exit(f"handoff_manifest: FAIL {arguments.config} names no mode")
    for mode in entries:
        if not mode.get("sdc"):
            sys.exit(f"handoff_manifest: FAIL mode {mode.get('name')} of {arguments.config} reads no SDC")
        for sdc in mode["sdc"]:
            print(mode["name"], sdc)


def check(arguments):
    found = runs(arguments)
    rows = sources(arguments.handoff)
    failures = []

    # the final databases and layouts must be the ones that each level's sign-off read
    for level in LEVELS:
        final = getattr(arguments, f"{level}_final")
        for name in ("6_final.odb", "6_final.gds"):
            path = os.path.join(final, name)
            if sha256(path) not in found[level]["hashes"]:
                failures.append(f"{path} is not the file that {found[level]['label']} read")
        database = os.path.getmtime(os.path.join(final, "6_final.odb"))
        for row_level, file, source in rows:
            if row_level == level and os.path.dirname(source) == os.path.abspath(final) and \
                    not source.endswith((".odb", ".gds")) and os.path.getmtime(source) < database:
                failures.append(f"{source} is older than the database 6_final.odb beside it")

    for level, file, source in rows:
        if file.endswith(".sdc") and sha256(source) not in found[level]["hashes"]:
            failures.append(f"{source} differs from the SDC that {found[level]['label']} read")
        if level == "tile" and file.endswith((".lef", ".lib", ".gds")) and sha256(source) not in found["cluster"]["hashes"]:
            failures.append(f"{source} is not the tile view that {found['cluster']['label']} read")
        if file.endswith(".spef") and not source.startswith(found[level]["folder"] + os.sep):
            failures.append(f"{source} was not extracted by {found[level]['label']}")

    for failure in failures:
        print(f"handoff_manifest: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"handoff_manifest: {len(rows)} views, each from the database or run that sign-off judged")


def run_of(found, level, final, source, digest):
    if level is None:
        return "make handoff"
    if digest in found[level]["hashes"]:
        return f"read by {found[level]['label']}"
    if source.startswith(found[level]["folder"] + os.sep):
        return f"written by {found[level]['label']}"
    if source.endswith(".odb"):
        return f"make handoff, from the database that {found[level]['label']} read"
    if os.path.dirname(source) == os.path.abspath(final):
        return f"flow results beside the database that {found[level]['label']} read"
    return "committed file"


def write(arguments):
    found = runs(arguments)
    rows = sources(arguments.handoff)
    origin = {os.path.join(level, file): (level, source) for level, file, source in rows}
    revision = commit()
    lines = ["file\tbytes\tsha256\tsource\trun\tcommit"]
    for folder, _, names in sorted(os.walk(arguments.handoff)):
        for name in sorted(names):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, arguments.handoff)
            if relative == "MANIFEST.tsv":
                continue
            level, source = origin.get(relative, (None, "make handoff"))
            digest = sha256(path)
            final = getattr(arguments, f"{level}_final") if level else ""
            run = run_of(found, level, final, source, digest)
            lines.append(f"{relative}\t{os.path.getsize(path)}\t{digest}\t{source}\t{run}\t{revision}")
    with open(os.path.join(arguments.handoff, "MANIFEST.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(lines) - 1} files in {os.path.join(arguments.handoff, 'MANIFEST.tsv')}, commit {revision}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
listing = commands.add_parser("modes")
listing.add_argument("config")
for name in ("check", "write"):
    command = commands.add_parser(name)
    command.add_argument("--handoff", required=True)
    for level in LEVELS:
        command.add_argument(f"--{level}-final", required=True)
        command.add_argument(f"--{level}-signoff", required=True)
arguments = parser.parse_args()
{"modes": modes, "check": check, "write": write}[arguments.command](arguments)
