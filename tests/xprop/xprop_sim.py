#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "scan"))
import cells  # noqa: E402

TESTBENCH = ROOT / "tests" / "xprop" / "xprop_tb.sv"
MACRO_MODELS = sorted((ROOT / "models").glob("*.sv"))


def fail(message):
    print(f"XPROP FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# The bad input opens the reset pin of the core reset synchronizer's flops, as
# a missing via would, so the core domain never sees its reset.
def cut_reset(text):
    pattern = re.compile(r"(DFFASRHQN\w*\s+\\u_core_reset\.stage\S*\s*\()(.*?)(\);)", re.S)
    count = 0

    def open_pin(match):
        nonlocal count
        count += 1
        pins = re.sub(r"\.RESETN\s*\([^()]*\)", ".RESETN()", match.group(2))
        return match.group(1) + pins + match.group(3)

    text = pattern.sub(open_pin, text)
    if count == 0:
        fail("no flop of u_core_reset found to cut")
    return text, count


# start states
# Every sequential primitive of the kit models takes its clock and data from a
# start clock and value for the first 30 ps, so that a run can load any state
# into each flop and latch before the first clock edge. The asynchronous set
# and reset of the reset synchronizer flops still win over that load.
PRIMITIVE = re.compile(r"^(\s*)(altos_(?:dff|latch)\w*) \((\w+), notifier, (\w+), (\w+)(.*?)\);", re.M)
START_LOGIC = """
	parameter START_INDEX = -1;
	reg start_phase = 1'b1;
	reg start_clk = 1'b0;
	reg start_d = 1'bx;
	wire start_clk_pin = start_phase ? start_clk : {clock};
	wire start_d_pin = start_phase ? start_d : {data};
	initial begin
		#0.01;
		if (START_INDEX >= 0 && xprop_tb.random_start) begin
			start_d = xprop_tb.start_state[START_INDEX];
			#0.01 start_clk = 1'b1;
			#0.01 start_clk = 1'b0;
		end
		start_phase = 1'b0;
	end
"""
CELL = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|[A-Za-z_]\w*)(\s*\()", re.M)
FULL_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
INVERTING = re.compile(r"^(INV|NAND|NOR|AOI|OAI|XNOR)")


def add_start_logic(library_text):
    sequential = set()

    def edit(match):
        text = match.group(0)
        primitives = PRIMITIVE.findall(text)
        if not primitives:
            return text
        if len(primitives) != 1:
            fail(f"cell {match.group(1)} has {len(primitives)} sequential primitives")
        _, _, _, clock, data, _ = primitives[0]
        sequential.add(match.group(1))
        return PRIMITIVE.sub(lambda m: START_LOGIC.format(clock=clock, data=data) + f"{m.group(1)}{m.group(2)} "
                             f"({m.group(3)}, notifier, start_clk_pin, start_d_pin{m.group(6)});", text)

    return CELL.sub(edit, library_text), sequential


def number_sequential(netlist_text, sequential):
    names = []

    def edit(match):
        if match.group(2) not in sequential:
            return match.group(0)
        names.append((match.group(4), match.group(2)))
        return f"{match.group(1)}{match.group(2)} #(.START_INDEX({len(names) - 1})){match.group(3)}{match.group(4)}{match.group(5)}"

    return INSTANCE.sub(edit, netlist_text), names


# The closed start loads every clock gate latch closed, and every flop that
# reaches a gate's enable through buffers and gates with the value that
# pulls the enable low, counting the inverting stages on the way.
def closed_gate_starts(netlist_text, names):
    drivers = {}
    inputs = {}
    cells = {}
    for match in FULL_INSTANCE.finditer(netlist_text):
        cell, name, body = match.groups()
        cells[name] = cell
        pins = dict(PIN.findall(body + ","))
        inputs[name] = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    index = {name: position for position, (name, _) in enumerate(names)}
    starts = {}
    gates = [name for name, cell in cells.items() if cell.startswith("ICG")]
    for gate in gates:
        starts[index[gate]] = 0
        pending = [(inputs[gate].get("ENA", ""), 0, 0)]
        while pending:
            net, parity, depth = pending.pop()
            driver = drivers.get(net)
            if driver is None or depth > 6:
                continue
            if driver in index:
                starts.setdefault(index[driver], parity)
                continue
            inverting = 1 if INVERTING.match(cells[driver]) else 0
            for input_net in inputs[driver].values():
                pending.append((input_net, parity ^ inverting, depth + 1))
    return gates, starts


def write_start(path, count, seed, closed, invert=False):
    generator = random.Random(seed)
    values = [generator.getrandbits(1) ^ invert for _ in range(count)]
    for position, value in closed.items():
        values[position] = value
    Path(path).write_text("".join(f"{value}\n" for value in values))


def simulate(image, workdir, run_name, start_file, timeout):
    log = workdir / f"sim_{run_name}.log"
    command = ["vvp", "-n", str(image)]
    if start_file:
        command.append(f"+start={start_file}")
    run(command, log, timeout)
    return log


def judge_log(run_name, log):
    lines = log.read_text().splitlines()
    verdict = [line for line in lines if line.startswith("XPROP ")]
    unknown = {}
    busy = {}
    for line in lines:
        if line.startswith("unknown "):
            _, name, value, when = line.split()
            first, count = unknown.get(name, (when, 0))
            unknown[name] = (first, count + 1)
        elif line.startswith("busy "):
            _, name, value, when, edge = line.split()
            first, count = busy.get(name, ((when, edge, value), 0))
            busy[name] = (first, count + 1)
        elif line.startswith(("control samples", "no rx_credit")):
            print(f"{run_name}: {line}")
    for name, (first, count) in unknown.items():
        print(f"{run_name}: unknown {name}: first at {first} ns, {count} samples")
    for name, ((when, edge, value), count) in busy.items():
        print(f"{run_name}: {name} not idle in reset: first {value} at {when} ns after reset edge {edge}, {count} samples")
    return verdict == ["XPROP PASS"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="gate netlist of whitecap_cce (ASAP7 cells and macros)")
    parser.add_argument("--workdir", default="build/xprop")
    parser.add_argument("--cut-reset", action="store_true",
                        help="bad input: open the RESETN pins of the core reset synchronizer")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--seeds", type=int, default=8, help="random start states to run")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    workdir = Path(args.workdir)
    workdir.mkdir(parents=True, exist_ok=True)
    start = time.time()

    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"netlist {netlist} not found")
    text = netlist.read_text()
    label = netlist.name
    if args.cut_reset:
        text, count = cut_reset(text)
        print(f"bad input: RESETN opened on {count} flops of u_core_reset")
        label += " with the core reset cut"
    library = workdir / "cells.v"
    try:
        cells.write_library(text, library, "icarus")
    except cells.CellModelError as error:
        fail(str(error))
    library_text, sequential = add_start_logic(library.read_text())
    library.write_text(library_text)
    numbered, names = number_sequential(text, sequential)
    if not names:
        fail("no flop or latch found in the netlist")
    if len(names) > 262144:
        fail(f"{len(names)} flops and latches, more than the testbench's start memory holds")
    gates, closed = closed_gate_starts(text, names)
    if not gates:
        fail("no clock gate found in the netlist")
    if len(closed) == len(gates):
        fail("no flop found on the clock gate enables")
    print(f"{len(names)} flops and latches, {len(gates)} clock gates, "
          f"{len(closed) - len(gates)} flops on the gate enables")
    design_file = workdir / "netlist.v"
    design_file.write_text(numbered)
    sources = [str(library), str(design_file)]
    sources += [str(path) for path in MACRO_MODELS]

    # specify blocks stay off: Icarus cannot take the kit's edge-sensitive
    # ifnone paths, and its delayed timing-check nets then become copies
    image = workdir / "xprop.vvp"
    run(["iverilog", "-g2012", "-s", "xprop_tb", "-o", str(image), str(TESTBENCH)] + sources,
        workdir / "compile.log", args.timeout)

    # one run from x, two with every gate closed and the other flops in
    # complementary states, then random states
    runs = [("x", None)]
    for invert in (False, True):
        run_name = f"closed{int(invert)}"
        start_file = workdir / f"start_{run_name}.txt"
        write_start(start_file, len(names), 0, closed, invert)
        runs.append((run_name, start_file))
    for seed in range(1, args.seeds + 1):
        start_file = workdir / f"start_seed{seed}.txt"
        write_start(start_file, len(names), seed, {})
        runs.append((f"seed{seed}", start_file))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        logs = list(pool.map(lambda item: simulate(image, workdir, item[0], item[1], args.timeout), runs))

    failed = [run_name for (run_name, _), log in zip(runs, logs) if not judge_log(run_name, log)]
    elapsed = time.time() - start
    if failed:
        fail(f"{label}, runs {' '.join(failed)} of {len(runs)}, {elapsed:.0f} s, see {workdir}")
    print(f"XPROP PASS: {label}, {len(runs)} start states, every control output idle from the first "
          f"edge of reset and known after it, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
