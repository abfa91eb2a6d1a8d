#!/usr/bin/env python3
"""Scan capture through the clock gates: shift in, one capture clock, shift out."""

import argparse
import random
import re
import sys
import time
from pathlib import Path

from scan_shift import connections, kind, read_modules, run_icarus, trace

SHOWN = 10
SAMPLE_WIDTH = 64
EMPTY = {
    "tested": "no register behind a closed gate with D different from Q",
    "open": "no register behind an open gate",
    "ungated": "no ungated register",
}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def readable(path):
    return re.sub(r"\\(\S+) ", r"\1", path)


def sequential(cell):
    return re.match(r"(SDF|DFF|DHL|DLL)", cell) is not None


# clock gates in front of every register
def clock_drivers(module):
    drivers = {}
    for index, (cell, _, pins) in enumerate(module.instances):
        if cell.startswith("ICG"):
            drivers[pins["GCLK"][0]] = (index, 0)
        elif kind(cell) in ("buffer", "inverter"):
            for position, net in enumerate(pins.get("Y", [])):
                drivers[net] = (index, position)
    return drivers


def clock_source(module, drivers, net):
    """Clock port, gates passed and inversions from a clock net back to its port."""
    gates = []
    inversions = 0
    for _ in range(1000):
        if net in module.ports:
            return (net, gates, inversions), None
        if net not in drivers:
            return None, f"net {net} is not driven by a clock buffer, inverter or gate"
        index, position = drivers[net]
        cell, name, pins = module.instances[index]
        if cell.startswith("ICG"):
            gates.append(escaped(name))
            net = pins["CLK"][0]
        else:
            inversions += kind(cell) == "inverter"
            net = pins["A"][position]
    return None, f"net {net} loops"


def registers(modules, name, prefix=""):
    """Every register below a module, by path: (cell, gates, clock port, inversions), and what could not be traced."""
    module = modules[name]
    drivers = clock_drivers(module)
    sources = {}
    found = {}
    problems = []
    for cell, instance, pins in module.instances:
        path = prefix + escaped(instance)
        if cell in modules:
            inner, inner_problems = registers(modules, cell, path + ".")
            problems += inner_problems
        elif sequential(cell):
            inner = {path: (cell, [], "CLK", 0)}
        else:
            continue

        # A register inside a block continues from the block pin of its clock port.
        for register, (register_cell, gates, port, inversions) in inner.items():
            net = pins.get(port, [None])[0]
            if net not in sources:
                sources[net] = clock_source(module, drivers, net)
            source, problem = sources[net]
            if problem:
                problems.append(f"{readable(register)}: {problem}")
                continue
            outer_port, outer_gates, outer_inversions = source
            found[register] = (register_cell, gates + [prefix + gate for gate in outer_gates], outer_port,
                               inversions + outer_inversions)
    return found, problems


def gates_of(modules, name, prefix=""):
    found = []
    for cell, instance, _ in modules[name].instances:
        if cell in modules:
            found += gates_of(modules, cell, prefix + escaped(instance) + ".")
        elif cell.startswith("ICG"):
            found.append(prefix + escaped(instance))
    return found


# chain order
def chains_of(modules, name):
    """Per chain: length, inversions and its registers in order with the inversions up to each."""
    module = modules[name]
    inner = {cell: chains_of(modules, cell) for cell in {instance[0] for instance in module.instances}
             if cell in modules}
    blocks = {cell: {chain: result[:2] for chain, result in chains.items() if not isinstance(result, str)}
              for cell, chains in inner.items()}
    result = {}
    for chain in range(module.ports.get("scan_in", (None, 0))[1]):
        members = []
        traced, problem = trace(module, blocks, chain, members)
        if problem:
            result[chain] = problem
            continue
        order = []
        for where, index, bit, inversions in members:
            cell, instance, _ = module.instances[index]
            if where == "flop":
                order.append((escaped(instance), inversions))
            else:
                order += [(escaped(instance) + "." + path, inversions + inner_inversions)
                          for path, inner_inversions in inner[cell][bit][2]]
        result[chain] = (traced[0], traced[1], order)
    return result


# simulation
def sample_lines(label, signals):
    lines = []
    for start in range(0, len(signals), SAMPLE_WIDTH):
        chunk = signals[start:start + SAMPLE_WIDTH]
        lines.append(f'    $display("{label} {"%b" * len(chunk)}", {", ".join(chunk)});')
    return "\n".join(lines)


def read_samples(lines, label, count):
    bits = "".join(line.split()[1] for line in lines if line.startswith(label + " "))
    if len(bits) != count:
        sys.exit(f"scan_capture: {len(bits)} of {count} {label} samples read")
    return bits


def simulate(module, chains, order, gates, args, seed):
    """One pattern: values before the capture edge and every chain's output after it."""
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    count = module.ports["scan_in"][1]
    longest = max(length for length, _, _ in chains.values())
    generator = random.Random(seed)
    pattern = [[generator.getrandbits(1) for _ in range(count)] for _ in range(longest)]
    (work / "scan_in.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

    # data inputs hold one random word each
    driven = {"clk": "clock", "cfg_clk": "clock", "scan_in": "scan_in", "scan_en": "scan_en",
              "test_mode": "1'b1", "rst_n": "reset_n", "cfg_rst_n": "reset_n"}
    for port, (direction, width) in module.ports.items():
        if direction == "input" and port not in driven:
            driven[port] = f"{width}'h{generator.getrandbits(width):x}"

    sampled = "\n".join([
        sample_lines("enable", [f"dut.{gate}.ENA" for gate in gates]),
        sample_lines("test", [f"dut.{gate}.SE" for gate in gates]),
        sample_lines("data", [f"dut.{path}.D" for path in order]),
        sample_lines("state", [f"dut.{path}.QN" for path in order]),
    ])
    bench = f"""`timescale 1ns/1ps
module scan_capture_bench;
  reg clock = 0;
  reg scan_en = 1;
  reg reset_n;
  reg [{count - 1}:0] scan_in;
  wire [{count - 1}:0] scan_out;
  reg [{count - 1}:0] pattern [0:{longest - 1}];
  integer cycle;
  {module.name} dut ({connections(module, driven)});
  always #5 clock = ~clock;
  initial begin
    $readmemb("{work / 'scan_in.mem'}", pattern);
    reset_n = 0;
    scan_in = pattern[0];
    #2 reset_n = 1;
    for (cycle = 1; cycle <= {longest}; cycle = cycle + 1) begin
      @(negedge clock);
      if (cycle < {longest}) scan_in = pattern[cycle];
    end
    scan_en = 0;
    #4;
{sampled}
    for (cycle = {longest + 1}; cycle <= {2 * longest}; cycle = cycle + 1) begin
      @(negedge clock);
      scan_en = 1;
      $display("after %0d %b", cycle, scan_out);
    end
    $display("CAPTURE DONE");
    $finish;
  end
endmodule
"""
    (work / "bench.v").write_text(bench)
    sources = [str(work / "bench.v"), *args.netlist, *args.block, *args.cells, *args.models]
    start = time.monotonic()
    lines = run_icarus(work, "scan_capture_bench", sources, args.timeout, "CAPTURE DONE", "scan_capture")
    print(f"pattern {seed}: {2 * longest} clock edges simulated in {time.monotonic() - start:.0f} s")

    outputs = {}
    for line in lines:
        fields = re.match(r"after (\d+) ([01xz]+)$", line)
        if fields:
            outputs[int(fields[1])] = fields[2][::-1]
    if len(outputs) != longest:
        sys.exit(f"scan_capture: {len(outputs)} of {longest} output lines read from {work / 'run.log'}")
    return {
        "pattern": pattern,
        "longest": longest,
        "enable": read_samples(lines, "enable", len(gates)),
        "test": read_samples(lines, "test", len(gates)),
        "data": read_samples(lines, "data", len(order)),
        "state": read_samples(lines, "state", len(order)),
        "outputs": outputs,
    }


def flip(value, inverted):
    return value if value not in "01" or not inverted else "10"[int(value)]


def compare(chains, found, gates, run):
    """Expected against captured value of every register on a chain."""
    enable = dict(zip(gates, run["enable"]))
    longest = run["longest"]
    position = 0
    figures = {"closed": 0, "tested": 0, "open": 0, "ungated": 0, "unknown": 0, "shift": 0}
    mismatches = []
    exercised = set()
    for chain, (length, inversions, order) in chains.items():
        for step, (path, before_inversions) in enumerate(order, start=1):
            data = run["data"][position]
            state = flip(run["state"][position], True)
            position += 1

            # the bit shifted in at edge longest - step + 1 sits in this register
            loaded = flip(str(run["pattern"][longest - step][chain]), before_inversions % 2)
            figures["shift"] += state != loaded
            captured = flip(run["outputs"][longest + 1 + length - step][chain], (inversions - before_inversions) % 2)

            register_gates = found[path][1]
            enables = "".join(enable[gate] for gate in register_gates)
            if "0" in enables:
                group, expected = "closed", state
                if state in "01" and data in "01" and state != data:
                    figures["tested"] += 1
                    exercised.update(gate for gate in register_gates if enable[gate] == "0")
            elif not register_gates:
                group, expected = "ungated", data
            elif set(enables) == {"1"}:
                group, expected = "open", data
            else:
                group, expected = "unknown", "x"
            if expected not in "01":
                group = "unknown"
            figures[group] += 1
            if group != "unknown" and captured != expected:
                mismatches.append((path, register_gates, enables, data, state, expected, captured))
    figures["exercised"] = len(exercised)
    return figures, mismatches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module to test, dbf_tile or dbf_top")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlist holding the module")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks that it instantiates")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models for Icarus")
    parser.add_argument("--models", nargs="*", default=[], help="macro simulation models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=3, help="patterns to try until one closes a gate")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    for path in [*args.netlist, *args.block, *args.cells, *args.models]:
        if not Path(path).is_file():
            sys.exit(f"scan_capture: missing input {path}")

    try:
        modules = {}
        for path in [*args.block, *args.netlist]:
            modules.update(read_modules(path))
    except ValueError as error:
        sys.exit(f"scan_capture: {error}")
    if args.top not in modules:
        sys.exit(f"scan_capture: {args.top} is not in {' '.join(args.netlist)}")
    module = modules[args.top]
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        sys.exit(f"scan_capture: {args.top} has no scan_in or scan_out port")

    # chains and clocks
    failures = []
    chains = chains_of(modules, args.top)
    broken = {chain: result for chain, result in chains.items() if isinstance(result, str)}
    for chain, problem in broken.items():
        print(f"FAIL chain {chain}: broken, {problem}")
    if broken or len(chains) != args.chains:
        print(f"SCAN CAPTURE FAIL: {len(chains) - len(broken)} of {args.chains} chains traced")
        sys.exit(1)
    order = [path for _, _, members in chains.values() for path, _ in members]

    found, problems = registers(modules, args.top)
    for problem in problems[:SHOWN]:
        print(f"FAIL clock of {problem}")
    if problems:
        failures.append("clock tracing")
    scanned = [path for path, info in found.items() if kind(info[0]) == "scan flop"]
    unscanned = len(found) - len(scanned)
    missing = sorted(set(scanned) - set(order))
    inverted = sorted(path for path, info in found.items() if info[3] % 2)
    unclocked = sorted(path for path, info in found.items() if info[2] not in ("clk", "cfg_clk"))
    gates = gates_of(modules, args.top)
    print(f"{'PASS' if not missing else 'FAIL'} chains: {len(chains)} traced, {len(order)} registers on them, "
          f"{len(missing)} scan registers on none, {unscanned} unscanned registers not observed")
    if missing:
        failures.append("scan registers off the chains")
    if inverted:
        print(f"FAIL inverted clock: {len(inverted)} registers, first {readable(inverted[0])}")
        failures.append("inverted clock")
    if unclocked:
        print(f"FAIL clock port: {len(unclocked)} registers clocked from neither clk nor cfg_clk, "
              f"first {readable(unclocked[0])}")
        failures.append("clock port")
    if not gates:
        failures.append("no clock gates")
    if failures:
        print(f"SCAN CAPTURE FAIL: {', '.join(failures)}")
        sys.exit(1)

    # Try further patterns only when a group is empty, because a pattern
    # that closes no gate in front of a changing register tests nothing.
    for seed in range(1, args.patterns + 1):
        run = simulate(module, chains, order, gates, args, seed)
        figures, mismatches = compare(chains, found, gates, run)
        empty = [EMPTY[group] for group in EMPTY if not figures[group]]
        if not empty:
            break
        print(f"pattern {seed}: {', '.join(empty)}")

    closed_gates = run["enable"].count("0")
    print(f"{'PASS' if not figures['shift'] else 'FAIL'} shift in: {figures['shift']} registers "
          f"differ from the pattern before capture")
    print(f"INFO gates: {len(gates)}, enable low {closed_gates}, high {run['enable'].count('1')}, "
          f"unknown {len(gates) - closed_gates - run['enable'].count('1')}, "
          f"test enable high in capture {run['test'].count('1')}")
    print(f"{'PASS' if figures['tested'] else 'FAIL'} closed gates: {figures['closed']} registers, "
          f"{figures['tested']} with D different from Q, behind {figures['exercised']} gates")
    print(f"{'PASS' if figures['open'] else 'FAIL'} open gates: {figures['open']} registers")
    print(f"{'PASS' if figures['ungated'] else 'FAIL'} ungated: {figures['ungated']} registers")
    print(f"INFO not compared: {figures['unknown']} registers with an unknown enable or value")
    compared = len(order) - figures["unknown"]
    print(f"{'PASS' if not mismatches else 'FAIL'} mismatches: {len(mismatches)} of {compared} registers")
    for path, register_gates, enables, data, state, expected, captured in sorted(mismatches)[:SHOWN]:
        print(f"  {readable(path)}: gate {' '.join(readable(gate) for gate in register_gates) or 'none'} "
              f"enable {enables or '-'}, D {data}, Q {state}, expected {expected}, captured {captured}")

    if figures["shift"]:
        failures.append("shift in")
    failures += empty
    if mismatches:
        failures.append("mismatches")
    print("SCAN CAPTURE " + (f"FAIL: {', '.join(failures)}" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
