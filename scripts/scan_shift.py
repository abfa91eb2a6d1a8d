#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

PATTERN_BITS = 64


# netlist reading
def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part) for part in expression[1:-1].split(",")]
    return [plain(expression)] if expression else []


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.instances = []
        self.loads = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if declaration:
                width = abs(int(declaration[2]) - int(declaration[3])) + 1 if declaration[2] else 1
                for port in declaration[4].split(","):
                    self.ports[plain(port)] = (declaration[1], width)
                continue
            if re.match(r"(wire|reg|supply[01]|tri)\b", statement):
                continue
            alias = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if alias:
                self.add_instance("assign", f"assign_{len(self.instances)}",
                                  {"A": split_nets(alias[2]), "Y": split_nets(alias[1])})
                continue
            instance = re.match(r"(\\?\S+)\s+(\\\S+\s|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{name}: cannot read '{statement[:80]}'")
            pins = {pin: split_nets(nets)
                    for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", instance[3])}
            self.add_instance(plain(instance[1]), plain(instance[2]), pins)

    def add_instance(self, cell, name, pins):
        index = len(self.instances)
        self.instances.append((cell, name, pins))
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                self.loads.setdefault(net, []).append((index, pin, bit))

    def port_bit(self, port, bit):
        return f"{port}[{bit}]" if self.ports[port][1] > 1 else port


def read_modules(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    return {match[1]: Module(match[1], match[2])
            for match in re.finditer(r"\bmodule\s+(\S+?)\s*\(.*?\);(.*?)\bendmodule", text, re.S)}


# chain tracing
def kind(cell):
    if re.match(r"(BUF|HB\d|assign)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if re.match(r"SDF", cell):
        return "scan flop"
    return None


def next_stops(module, net, blocks, seen=None):
    """Scan inputs, block scan inputs and ports reached from a net through buffers and inverters."""
    seen = seen or set()
    if net in seen:
        return []
    seen.add(net)
    stops = []
    port = re.match(r"(\w+)(?:\[(\d+)\])?$", net)
    if port and port[1] == "scan_out" and port[1] in module.ports:
        stops.append(("port", port[1], int(port[2] or 0), 0))
    for index, pin, bit in module.loads.get(net, []):
        cell, name, pins = module.instances[index]
        role = kind(cell)
        if role == "scan flop" and pin == "SI":
            stops.append(("flop", index, 0, 0))
        elif role in ("buffer", "inverter") and pin == "A":
            for stop in next_stops(module, pins["Y"][0], blocks, seen):
                stops.append(stop[:3] + (stop[3] ^ (role == "inverter"),))
        elif cell in blocks and pin == "scan_in":
            stops.append(("block", index, bit, 0))
    return stops


def trace(module, blocks, chain, members=None):
    """Length and inversion count of one chain, or the reason it is broken.

    members, if given, collects each flop and block stop in chain order with
    the inversions from the scan input up to it."""
    net = module.port_bit("scan_in", chain)
    length = 0
    inversions = 0
    for _ in range(1_000_000):
        stops = next_stops(module, net, blocks)
        if len(stops) != 1:
            found = ", ".join(f"{stop[0]} {stop[1]}" for stop in stops) or "nothing"
            return None, f"net {net} after {length} flops reaches {found}"
        where, index, bit, inverted = stops[0]
        inversions += inverted
        if members is not None and where != "port":
            members.append((where, index, bit, inversions))
        if where == "port":
            if bit != chain:
                return None, f"ends on scan_out[{bit}]"
            return (length, inversions), None
        cell, name, pins = module.instances[index]
        if where == "flop":
            length += 1
            output = "QN" if "QN" in pins else "Q"
            inversions += output == "QN"
            net = pins.get(output, [None])[0]
        else:
            inner = blocks[cell].get(bit)
            if inner is None:
                return None, f"{name} chain {bit} is broken"
            length += inner[0]
            inversions += inner[1]
            net = list(reversed(pins["scan_out"]))[bit]
        if not net:
            return None, f"{name} drives no net"
    return None, "does not end"


def read_blocks(paths, verbose=True):
    """Chains of each hardened block, by scan input."""
    blocks = {}
    for path in paths:
        for name, module in read_modules(path).items():
            blocks[name] = {}
            for chain in range(module.ports.get("scan_in", (None, 0))[1]):
                result, problem = trace(module, {}, chain)
                if verbose:
                    print(f"{name} chain {chain}: "
                          + (f"{result[0]} flops, {result[1]} inversions" if result else f"broken, {problem}"))
                if result:
                    blocks[name][chain] = result
    return blocks


# simulation
def connections(module, driven):
    """Bench port list: inputs in driven by their expression, other inputs low, outputs open but scan_out."""
    ports = []
    for port, (direction, width) in module.ports.items():
        if direction == "output":
            ports.append(f".{port}({'scan_out' if port == 'scan_out' else ''})")
        else:
            tied = f"{width}'d0"
            ports.append(f".{port}({driven.get(port, tied)})")
    return ", ".join(ports)


def run_icarus(work, bench, sources, timeout, done, check="scan_shift"):
    """Builds and runs one bench, and returns its output lines once it has printed done."""
    build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "bench.vvp"), "-s", bench, *sources],
                           capture_output=True, text=True)
    errors = [line for line in build.stderr.splitlines() if "sorry:" not in line]
    if build.returncode != 0:
        sys.exit(f"{check}: Icarus build failed\n" + "\n".join(errors[:20]))
    log = work / "run.log"
    try:
        with open(log, "w") as output:
            run = subprocess.run(["vvp", "-n", str(work / "bench.vvp")], stdout=output, stderr=subprocess.STDOUT,
                                 timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"{check}: no result within {timeout} s, see {log}")
    lines = log.read_text().splitlines()
    if run.returncode != 0 or done not in lines:
        sys.exit(f"{check}: simulation did not finish, see {log}")
    return lines


def simulate(module, chains, args):
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    count = module.ports["scan_in"][1]
    longest = max(length for length, _ in chains.values())
    cycles = longest + PATTERN_BITS
    generator = random.Random(1)
    pattern = [[generator.getrandbits(1) for _ in range(count)] for _ in range(cycles)]
    (work / "scan_in.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

    driven = {"clk": "clock", "cfg_clk": "clock", "scan_in": "scan_in"}
    driven.update({port: "1'b1" for port in ("test_mode", "scan_en", "rst_n", "cfg_rst_n")})
    bench = f"""`timescale 1ns/1ps
module scan_shift_bench;
  reg clock = 0;
  reg [{count - 1}:0] scan_in;
  wire [{count - 1}:0] scan_out;
  reg [{count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  {module.name} dut ({connections(module, driven)});
  always #5 clock = ~clock;
  initial begin
    $readmemb("{work / 'scan_in.mem'}", pattern);
    scan_in = pattern[0];
    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      $display("after %0d %b", cycle, scan_out);
      if (cycle % 256 == 0) $fflush;
      if (cycle < {cycles}) scan_in = pattern[cycle];
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
    (work / "bench.v").write_text(bench)
    sources = [str(work / "bench.v"), *args.netlist, *args.block, *args.cells, *args.models]
    lines = run_icarus(work, "scan_shift_bench", sources, args.timeout, "SHIFT DONE")
    log = work / "run.log"

    outputs = {}
    for line in lines:
        fields = re.match(r"after (\d+) ([01xz]+)$", line)
        if fields:
            outputs[int(fields[1])] = fields[2][::-1]
    if len(outputs) != cycles:
        sys.exit(f"scan_shift: {len(outputs)} of {cycles} output lines read from {log}")

    # After edge e a chain of L flops shows the bit taken at edge e - L + 1,
    # and after edge L - 1 still the first flop's unknown start value.
    results = {}
    for chain, (length, inversions) in chains.items():
        flip = inversions % 2
        early = outputs[length - 1][chain] if length > 1 else "x"
        wrong = [cycle for cycle in range(length, cycles + 1)
                 if outputs[cycle][chain] != str(pattern[cycle - length][chain] ^ flip)]
        results[chain] = (early in "xz" and not wrong, early, len(wrong))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module to shift, dbf_tile or dbf_top")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlist holding the module")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks that it instantiates")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models for Icarus")
    parser.add_argument("--models", nargs="*", default=[], help="macro simulation models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    for path in [*args.netlist, *args.block, *args.cells, *args.models]:
        if not Path(path).is_file():
            sys.exit(f"scan_shift: missing input {path}")

    try:
        blocks = read_blocks(args.block)
        modules = {}
        for path in args.netlist:
            modules.update(read_modules(path))
    except ValueError as error:
        sys.exit(f"scan_shift: {error}")
    if args.top not in modules:
        sys.exit(f"scan_shift: {args.top} is not in {' '.join(args.netlist)}")
    module = modules[args.top]
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        sys.exit(f"scan_shift: {args.top} has no scan_in or scan_out port")

    failures = []
    chains = {}
    problems = {}
    count = module.ports["scan_in"][1]
    if count != args.chains:
        failures.append(f"{args.top} has {count} scan inputs, {args.chains} expected")
    for chain in range(count):
        result, problem = trace(module, blocks, chain)
        if result:
            chains[chain] = result
        else:
            problems[chain] = problem

    results = simulate(module, chains, args) if chains else {}
    for chain in range(count):
        if chain in problems:
            print(f"FAIL chain {chain}: broken, {problems[chain]}")
            failures.append(f"chain {chain}")
            continue
        length, inversions = chains[chain]
        passed, early, wrong = results[chain]
        print(f"{'PASS' if passed else 'FAIL'} chain {chain}: {length} flops, {inversions} inversions, "
              f"output after {length - 1} edges '{early}', {wrong} wrong bits after {length}")
        if not passed:
            failures.append(f"chain {chain}")

    print("SCAN SHIFT " + (f"FAIL: {', '.join(failures)}" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
