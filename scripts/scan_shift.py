#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
SRAM = "fakeram_256x64"
BENCH = Path("tb/scan_shift_tb.sv")
CLOCK_TO_Q_NS = 0.02
PATTERN_BITS = 64
HALF_PERIOD_NS = 5.0
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)\s
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<space>\s+)
  | (?P<symbol>.)
""", re.S | re.X)


class Failure(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "escaped":
            yield "name", "\\" + match["escaped"]
        elif kind == "symbol":
            yield "symbol", match["symbol"]
        else:
            yield kind, match[kind]


class Parser:
    def __init__(self, path):
        self.path = path
        self.items = list(tokens(path.read_text()))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end" or (expected is not None and value != expected):
            raise Failure(f"{self.path}: expected {expected or 'more text'}, found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d*'", value):
            return [f"'{value}"]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() != "module":
                raise Failure(f"{self.path}: text outside a module at token {self.position}")
            module = Module(self.take().lstrip("\\"))
            self.take("(")
            while (value := self.take()) != ")":
                if value != ",":
                    module.ports.append(value)
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek()[1] == "[" else None
                while (value := self.take()) != ";":
                    if value == ",":
                        continue
                    if span is not None:
                        module.ranges[value] = span
                    if word != "wire":
                        module.directions[value] = word
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise Failure(f"{self.path}: assign of {len(source)} bits to {len(target)} in {module.name}")
                module.assigns += list(zip(target, source))
            elif word in ("supply0", "supply1", "parameter", "localparam", "defparam"):
                self.skip_statement()
            else:
                if self.peek()[1] == "#":
                    raise Failure(f"{self.path}: parameter override on {word} in {module.name}")
                name = self.take()
                pins = {}
                self.take("(")
                while (value := self.take()) != ")":
                    if value == ",":
                        continue
                    if value != ".":
                        raise Failure(f"{self.path}: {module.name}/{name} connects by position")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                self.take(";")
                module.instances.append(Instance(word, name, pins))


# CELL MODELS
def cell_library(netlist_texts, out):
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    flavours = sorted({flavour for text in netlist_texts for flavour in re.findall(r"_ASAP7_75t_(R|L|SL)\b", text)})
    parts = ["`timescale 1ns/10ps"]
    body = []
    for name in KIT_MODELS:
        path = stdcell / name
        if not path.is_file():
            raise Failure(f"no cell model {path}")
        text = path.read_text()

        # Flops and latches get a clock-to-output delay, so that zero-delay clock gates and buffers cause no race
        if "_SEQ_" in name:
            text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #{CLOCK_TO_Q_NS} (\2, \3);",
                                  text, flags=re.M)
            if count == 0:
                raise Failure(f"{path}: no flop output found for the clock-to-output delay")
        body.append(text)
    for flavour in flavours:
        parts.append("\n".join(body).replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    library = out / "cells.v"
    library.write_text("\n".join(parts))
    return library


def sram_model(out):
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog" / f"{SRAM}.v"
    if not source.is_file():
        raise Failure(f"no SRAM model {source}")
    # Icarus cannot parse the timing checks. The shift leaves every macro input unknown, so its warning goes.
    text, removed = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", source.read_text(), flags=re.S | re.M)
    text, quiet = re.subn(r"^\s*\$display\(\"warning:.*?\);", "", text, flags=re.M)
    if removed != 1 or quiet != 1:
        raise Failure(f"{source}: expected one specify block and one warning, found {removed} and {quiet}")
    copy = out / f"{SRAM}.v"
    copy.write_text(text)
    return copy


def model_directions(paths):
    directions = {}
    for path in paths:
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", path.read_text(), flags=re.S | re.M):
            pins = directions.setdefault(match[1], {})
            for found in re.finditer(r"\b(input|output|inout)\b\s*(?:reg\s*)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", match[2]):
                for pin in found[2].replace(",", " ").split():
                    pins[pin] = found[1]
    return directions


# CHAINS
class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.traces = {}
        self.flop_counts = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        return self.cells.get(master, {}).get(pin)

    def pin_bits(self, instance, pin):
        bits = instance.pins[pin]
        if instance.master in self.modules:
            names = self.modules[instance.master].bits(pin)
        elif len(bits) == 1:
            names = [pin]
        else:
            names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
        if len(names) != len(bits):
            raise Failure(f"{instance.name}: pin {pin} of {instance.master} has {len(names)} bits, "
                          f"connected to {len(bits)}")
        return dict(zip(names, bits))

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for instance in module.instances:
                if instance.master not in self.modules and instance.master not in self.cells:
                    raise Failure(f"{module.name}/{instance.name}: no model or netlist for {instance.master}")
                for pin in instance.pins:
                    if self.direction(instance.master, pin) == "output":
                        for name, net in self.pin_bits(instance, pin).items():
                            drivers.setdefault(net, []).append((instance, name))
            for target, source in module.assigns:
                drivers.setdefault(target, []).append((None, source))
            for net in module.port_bits("input"):
                drivers.setdefault(net, []).append((None, None))
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def is_scan_flop(self, master):
        return master not in self.modules and "SI" in self.cells.get(master, {})

    def flop_count(self, name):
        if name not in self.flop_counts:
            total = 0
            for instance in self.modules[name].instances:
                if self.is_scan_flop(instance.master):
                    total += 1
                elif instance.master in self.modules:
                    total += self.flop_count(instance.master)
            self.flop_counts[name] = total
        return self.flop_counts[name]

    # Follows an output bit back to the input bit that feeds it through buffers, inverters and scan flops
    def trace(self, name, output):
        key = (name, output)
        if key in self.traces:
            return self.traces[key]
        module = self.modules[name]
        drivers = self.driver_map(module)
        net = output
        length = 0
        inversions = 0
        flops = []
        seen = set()
        while True:
            if net in seen:
                raise Failure(f"{name}: the chain to {output} loops at {net}")
            seen.add(net)
            if net not in drivers:
                raise Failure(f"{name}: the chain to {output} meets {net}, which nothing drives")
            if len(drivers[net]) > 1:
                names = ", ".join("an input port" if pin is None else "an assign" if instance is None
                                  else f"{instance.name} {pin}" for instance, pin in drivers[net])
                raise Failure(f"{name}: the chain to {output} meets {net}, which has {len(drivers[net])} drivers: "
                              f"{names}")
            instance, pin = drivers[net][0]
            if pin is None:
                break
            if instance is None:
                net = pin
                continue
            label = f"{instance.name} ({instance.master})"
            if instance.master in self.modules:
                inner_length, inner_inversions, inner_input, inner_flops = self.trace(instance.master, pin)
                length += inner_length
                inversions += inner_inversions
                flops += [f"{instance.name}/{flop}" for flop in inner_flops]
                net = self.pin_bits(instance, inner_input.split("[")[0])[inner_input]
            elif self.is_scan_flop(instance.master) and pin in ("Q", "QN"):
                length += 1
                inversions += pin == "QN"
                flops.append(instance.name)
                net = self.connection(instance, "SI", output)
            elif BUFFER.match(instance.master):
                net = self.connection(instance, "A", output)
            elif INVERTER.match(instance.master):
                inversions += 1
                net = self.connection(instance, "A", output)
            else:
                raise Failure(f"{name}: the chain to {output} meets {label} at its pin {pin}")
        self.traces[key] = (length, inversions, net, flops)
        return self.traces[key]

    def connection(self, instance, pin, output):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1 or bits[0].startswith("'"):
            raise Failure(f"the chain to {output} meets {instance.name} with {pin} unconnected or tied")
        return bits[0]


# BENCH
def write_bench_inputs(top, chains, clocks, chain_clocks, ports, out):
    scan_in = top.bits(ports["scan_in"])
    scan_out = top.bits(ports["scan_out"])
    if len(scan_in) != len(chains) or len(scan_out) != len(chains):
        raise Failure(f"{top.name} has {len(scan_in)} scan inputs and {len(scan_out)} outputs for {len(chains)} chains")
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in clocks:
            connections.append(f".{port}(clocks[{clocks.index(port)}])")
        elif port == ports["scan_enable"]:
            connections.append(f".{port}(scan_en)")
        elif port == ports["scan_in"]:
            connections.append(f".{port}(scan_in)")
        elif port == ports["scan_out"]:
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            connections.append(f".{port}({len(top.bits(port))}'d0)")
        else:
            connections.append(f".{port}()")
    missing = [name for name in clocks + [ports["scan_enable"]] if name not in top.ports]
    if missing:
        raise Failure(f"{top.name} has no port {' '.join(missing)}")
    joined = ",\n    ".join(connections)
    (out / "scan_shift_dut.v").write_text(f"""module scan_shift_dut (
  input  [{len(clocks) - 1}:0] clocks,
  input        scan_en,
  input  [{len(chains) - 1}:0] scan_in,
  output [{len(chains) - 1}:0] scan_out
);

  {top.name} u_top (
    {joined}
  );

endmodule
""")

    def cases(values):
        return "\n".join(f"      {index}: return {value};" for index, value in enumerate(values))

    (out / "scan_shift_chains.svh").write_text(f"""localparam int CHAINS = {len(chains)};
localparam int CLOCKS = {len(clocks)};
localparam int PATTERN_BITS = {PATTERN_BITS};
localparam real HALF_PERIOD_NS = {HALF_PERIOD_NS};

function automatic int chain_length(int chain);
  case (chain)
{cases(length for length, _, _, _ in chains)}
    default: return 0;
  endcase
endfunction

function automatic bit chain_traced(int chain);
  case (chain)
{cases(int(bool(flops)) for _, _, _, flops in chains)}
    default: return 0;
  endcase
endfunction

function automatic bit chain_inverts(int chain);
  case (chain)
{cases(inversions % 2 for _, inversions, _, _ in chains)}
    default: return 0;
  endcase
endfunction

function automatic int chain_clock(int chain);
  case (chain)
{cases(clocks.index(clock) for clock in chain_clocks)}
    default: return 0;
  endcase
endfunction

function automatic string clock_name(int clock);
  case (clock)
{cases(f'"{clock}"' for clock in clocks)}
    default: return "";
  endcase
endfunction
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", required=True, help="clock of every chain not named in --chain-clock")
    parser.add_argument("--chain-clock", action="append", default=[], metavar="CHAIN=CLOCK")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", type=Path, default=Path("build/own_checks/scan_shift"))
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    start = time.monotonic()

    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not installed")
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
        print(f"scan_shift: {version[0] if version else 'iverilog gives no version'}")
        for path in args.netlist + [BENCH]:
            if not path.is_file():
                raise Failure(f"no {path}")
        chain_clocks = [args.clock] * args.chains
        for item in args.chain_clock:
            chain, _, clock = item.partition("=")
            if not chain.isdigit() or int(chain) >= args.chains or not clock:
                raise Failure(f"--chain-clock {item} names no chain of {args.chains}")
            chain_clocks[int(chain)] = clock
        clocks = list(dict.fromkeys(chain_clocks))
        args.out.mkdir(parents=True, exist_ok=True)

        # NETLISTS AND MODELS
        texts = [path.read_text() for path in args.netlist]
        modules = {}
        for path in args.netlist:
            modules.update(Parser(path).modules())
        if args.top not in modules:
            raise Failure(f"no module {args.top} in {' '.join(map(str, args.netlist))}")
        library = cell_library(texts, args.out)
        sram = sram_model(args.out)
        design = Design(modules, model_directions([library, sram]))
        top = modules[args.top]

        # CHAIN TRACE
        chains = []
        owners = {}
        faults = []
        for chain in range(args.chains):
            output = f"{args.scan_out}[{chain}]"
            try:
                length, inversions, source, flops = design.trace(args.top, output)
            except Failure as error:
                faults.append(f"chain {chain}: {error}")
                chains.append((0, 0, "", []))
                continue
            if source != f"{args.scan_in}[{chain}]":
                faults.append(f"chain {chain}: {output} is fed from {source}, not {args.scan_in}[{chain}]")
            for flop in flops:
                if flop in owners:
                    faults.append(f"chain {chain}: {flop} is on chain {owners[flop]} too")
                owners[flop] = chain
            chains.append((length, inversions, source, flops))
            print(f"scan_shift: chain {chain} on {chain_clocks[chain]}: {length} flops, {inversions} inversions "
                  f"({'inverted' if inversions % 2 else 'true'} at {output})")
        total = design.flop_count(args.top)
        if len(owners) != total:
            faults.append(f"{len(owners)} of {total} scan flops are on a chain")
        for fault in faults:
            print(f"scan_shift: {fault}")
        if not any(flops for _, _, _, flops in chains):
            raise Failure("no chain traced, nothing to simulate")

        # SIMULATION
        # Chains that did not trace are driven but not judged, so the others are still shown
        write_bench_inputs(top, chains, clocks, chain_clocks,
                           {"scan_in": args.scan_in, "scan_out": args.scan_out, "scan_enable": args.scan_enable},
                           args.out)
        image = args.out / "scan_shift.vvp"
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", str(args.out), "-o", str(image),
                   str(library), str(sram), *map(str, args.netlist), str(args.out / "scan_shift_dut.v"), str(BENCH)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        (args.out / "compile.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
        if result.returncode != 0:
            raise Failure(f"iverilog failed, see {args.out / 'compile.log'}: {result.stderr.strip()[:400]}")
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=args.timeout)
        (args.out / "run.log").write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.startswith("SCAN")]
        for line in lines[:-1]:
            print(f"scan_shift: {line.removeprefix('SCAN ')}")
        if result.returncode != 0 or not lines or lines[-1] != "SCAN PASS" or "SCAN FAIL" in result.stdout:
            raise Failure(f"the shift simulation failed, see {args.out / 'run.log'}")
        if faults:
            raise Failure(f"{len(faults)} chain faults in the netlist")
    except subprocess.TimeoutExpired as error:
        print(f"scan_shift: FAIL, {error.cmd[0]} took over {args.timeout} s")
        return 1
    except Failure as error:
        print(f"scan_shift: FAIL, {error} ({time.monotonic() - start:.0f} s)")
        return 1
    print(f"scan_shift: PASS, {args.chains} chains of {args.top} shift {PATTERN_BITS} bits each "
          f"({time.monotonic() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
