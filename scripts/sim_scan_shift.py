#!/usr/bin/env python3

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

PERIOD_NS = 10
CHAINS = 12

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="stitched netlist, written here when --odb is given")
parser.add_argument("--odb", help="placed or routed database to write the netlist from")
parser.add_argument("--top", required=True)
parser.add_argument("--chains", required=True, help="scan_chains.txt of this level")
parser.add_argument("--tile-chains", help="the tile's scan_chains.txt, for a level that holds tiles")
parser.add_argument("--tiles", type=int, default=8)
parser.add_argument("--extra", nargs="*", default=[], help="more models: hardened blocks, macros")
parser.add_argument("--work", required=True)
parser.add_argument("--hold-register", nargs="*", default=[], metavar="INSTANCE=VALUE",
                    help="registers whose output the bench forces, as sign-off's shift mode holds them by "
                         "case analysis (the cluster's test-mode synchronizer, which the TAP held in reset "
                         "would leave at 0)")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
netlist = pathlib.Path(args.netlist)


def fail(message):
    print(f"SCAN FAIL {args.top}: {message}")
    sys.exit(1)


# netlist from the database
if args.odb:
    netlist.parent.mkdir(parents=True, exist_ok=True)
    subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                    "scripts/sim_scan_netlist.tcl"],
                   env={**os.environ, "SCAN_ODB": args.odb, "SCAN_NETLIST": str(netlist)},
                   check=True)
if not netlist.is_file():
    fail(f"no netlist {netlist}")

# expected length of each chain
def chain_lengths(path):
    lengths = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) \S+ \S+ length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
        match = re.match(r"chain (\d+) \S+ \S+ top (\d+) \+ (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2)) + int(match.group(3))
    return lengths


expected = chain_lengths(args.chains)
if args.tile_chains:
    tile = chain_lengths(args.tile_chains)
    expected = {c: length + args.tiles * tile[c] for c, length in expected.items()}
if sorted(expected) != list(range(CHAINS)):
    fail(f"{args.chains} does not list chains 0 to {CHAINS - 1}")

# ports of the top
text = netlist.read_text()
module = re.search(r"^module\s+%s\s*\(.*?^endmodule" % re.escape(args.top), text, re.S | re.M)
if not module:
    fail(f"no module {args.top} in {netlist}")
ports = []
for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                             module.group(0), re.M):
    width = int(msb) - int(lsb) + 1 if msb else 1
    for name in names.split(","):
        ports.append((direction, name.strip(), width))
names = {name for _, name, _ in ports}
for required in ("clk", "scan_en", "scan_in", "scan_out"):
    if required not in names:
        fail(f"{args.top} has no port {required}")

# stimulus: a walking one, alternating, pseudo-random, then zeros until all of it is out
flush = max(expected.values()) + 16
streams = []
for c in range(CHAINS):
    generator = random.Random(c)
    stream = [1] + [0] * 16
    stream += [(k + c) % 2 for k in range(64)]
    stream += [generator.randint(0, 1) for _ in range(64)]
    stream += [0] * flush
    streams.append(stream)
cycles = len(streams[0])
with open(work / "scan_in.mem", "w") as memory:
    for k in range(cycles):
        memory.write("".join(str(streams[c][k]) for c in reversed(range(CHAINS))) + "\n")

# held inputs: shift mode, resets inactive, the TAP held in reset
held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "trst_n": 0}

# held registers: the net on the register's Q (the value) or QN (its inverse) is forced
forces = []
for entry in args.hold_register:
    instance, _, value = entry.partition("=")
    if value not in ("0", "1"):
        fail(f"--hold-register {entry}: the value is 0 or 1")
    cells = re.findall(r"^\s*(\S+)\s+\\%s\S*\s+\((.*?)\);" % re.escape(instance), module.group(0), re.S | re.M)
    cells = [(cell, body) for cell, body in cells if re.search(r"\.QN?\(", body)]
    if len(cells) != 1:
        fail(f"--hold-register {entry}: {len(cells)} registers named {instance}* in {netlist}")
    cell, body = cells[0]
    pin = re.search(r"\.(QN?)\(\s*(\\\S+ |[^)\s]+)\s*\)", body)
    if not pin:
        fail(f"--hold-register {entry}: no net on the output of {instance}")
    forced = int(value) ^ (pin.group(1) == "QN")
    forces.append(f"  initial force dut.{pin.group(2).rstrip()} = 1'b{forced};")
    print(f"SCAN {args.top}: {instance} ({cell}) held at {value}, its {pin.group(1)} net {pin.group(2).strip()} forced to {forced}")
declarations = []
connections = []
for direction, name, width in ports:
    vector = f"[{width - 1}:0] " if width > 1 else ""
    if direction == "input" and name not in ("clk", "scan_in"):
        declarations.append(f"  logic {vector}{name} = {held.get(name, 0)};")
    elif direction == "output" and name != "scan_out":
        declarations.append(f"  wire {vector}{name};")
    connections.append(f"    .{name}({name})")

bench = f"""`timescale 1ns/1ps

module sim_scan_shift_bench;

  logic clk = 1'b0;
  logic [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
{chr(10).join(declarations)}
  logic [{CHAINS - 1}:0] stream [0:{cycles - 1}];

  {args.top} dut (
{("," + chr(10)).join(connections)}
  );

  always #({PERIOD_NS / 2}) clk = ~clk;
{chr(10).join(forces)}

  // scan_in changes just after the falling edge; scan_out is read at the end of the low phase,
  // when the output lockup latch passes the last flop and the next rising edge has not come
  initial begin
    $readmemb("{work / 'scan_in.mem'}", stream);
    for (int k = 0; k < {cycles}; k++) begin
      #1;
      scan_in = stream[k];
      #3;
      $display("SO %0d %b", k, scan_out);
      @(negedge clk);
    end
    $finish;
  end

endmodule
"""
(work / "bench.sv").write_text(bench)

cells = work / "cells.v"
subprocess.run(["scripts/sim_cells.sh", str(cells)], check=True)
compile_log = subprocess.run(
    ["iverilog", "-g2012", "-s", "sim_scan_shift_bench", "-o", str(work / "sim.vvp"),
     str(work / "bench.sv"), str(netlist), *args.extra, str(cells)],
    capture_output=True, text=True)
(work / "compile.log").write_text(compile_log.stdout + compile_log.stderr)
if compile_log.returncode:
    print(compile_log.stderr[-3000:])
    fail("netlist does not compile")
run = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], capture_output=True, text=True)
(work / "sim.log").write_text(run.stdout + run.stderr)

# scan_out stream of each chain
observed = [[] for _ in range(CHAINS)]
for line in run.stdout.splitlines():
    match = re.match(r"SO (\d+) ([01xz]+)$", line)
    if match:
        bits = match.group(2)
        for c in range(CHAINS):
            observed[c].append(bits[CHAINS - 1 - c])
if len(observed[0]) != cycles:
    fail(f"simulation gave {len(observed[0])} of {cycles} cycles")

# every flop starts unknown, so the first known bit is the walking one, and its cycle is the
# chain's length
failures = 0
print(f"SCAN {args.top}: {netlist}, {cycles} shift cycles at {PERIOD_NS} ns")
print(f"{'chain':>5} {'expected':>8} {'measured':>8} {'parity':>6} {'errors':>6}  result")
for c in range(CHAINS):
    known = [k for k, bit in enumerate(observed[c]) if bit in "01"]
    if not known:
        print(f"{c:>5} {expected[c]:>8} {'-':>8} {'-':>6} {'-':>6}  FAIL never known")
        failures += 1
        continue
    length = known[0]
    parity = int(observed[c][length]) ^ streams[c][0]
    errors = sum(observed[c][k] != str(streams[c][k - length] ^ parity) for k in range(length, cycles))
    good = length == expected[c] and parity == expected[c] % 2 and errors == 0
    failures += not good
    print(f"{c:>5} {expected[c]:>8} {length:>8} {parity:>6} {errors:>6}  {'pass' if good else 'FAIL'}")

if failures:
    fail(f"{failures} of {CHAINS} chains wrong")
print(f"SCAN PASS {args.top}: {CHAINS} chains shift with the stitched lengths and parities")
