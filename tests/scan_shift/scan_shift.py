#!/usr/bin/env python3
"""Scan shift simulation of every chain of a level's gate netlist, with Icarus."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from gate_models import write_models  # noqa: E402

LEVELS = ("crux_sched", "crux_merge", "crux_pmu")
PARTITION_INSTANCES = {"u_sched0": "crux_sched", "u_sched1": "crux_sched", "u_sched2": "crux_sched",
                       "u_sched3": "crux_sched", "u_merge": "crux_merge"}
CHAIN_COUNT_NAMES = {"crux_sched": "SCHED_SCAN_CHAINS", "crux_merge": "MERGE_SCAN_CHAINS", "crux_pmu": "TOP_SCAN_CHAINS"}
ASSIGNMENT = "assign"
BUFFER = re.compile(r"^((BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)|assign)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_")
SRAM = "fakeregfile_128x64"
HALF_PERIOD_NS = 5


class CheckError(Exception):
    pass


# Netlist reading
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.driver = {}


def net_name(tokens, position):
    """One net reference at tokens[position]: a name, a name with a bit select, or a constant."""
    name = tokens[position]
    if name.startswith("\\"):
        name = name[1:]
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def read_netlist(path):
    text = Path(path).read_text()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise CheckError(f"{path}: unexpected '{tokens[position]}' outside a module")
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                declaration = tokens[position + 1:end]
                width = None
                if declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                if word != "wire":
                    for name in declaration:
                        if name != ",":
                            module.ports[name.lstrip("\\")] = (word, width)
                position = end + 1
                continue
            if word == "assign":
                target, after = net_name(tokens, position + 1)
                if tokens[after] != "=":
                    raise CheckError(f"{path}: cannot read the assignment to {target}")
                source, after = net_name(tokens, after + 1)
                if tokens[after] != ";":
                    raise CheckError(f"{path}: only plain net assignments are read, not the one to {target}")
                module.instances[f"assign {target}"] = (ASSIGNMENT, {"A": [source], "Y": [target]})
                position = after + 1
                continue
            master = word
            instance = tokens[position + 1].lstrip("\\")
            position += 2
            if tokens[position] != "(":
                raise CheckError(f"{path}: cannot read instance {instance} of {master}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise CheckError(f"{path}: cannot read the pins of {instance}")
                pin = tokens[position + 1]
                position += 3
                nets = []
                if tokens[position] == "{":
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        name, position = net_name(tokens, position)
                        nets.append(name)
                    position += 1
                elif tokens[position] != ")":
                    name, position = net_name(tokens, position)
                    nets.append(name)
                if tokens[position] != ")":
                    raise CheckError(f"{path}: cannot read pin {pin} of {instance}")
                position += 1
                pins[pin] = nets
            position += 1
            if tokens[position] != ";":
                raise CheckError(f"{path}: missing ';' after instance {instance}")
            position += 1
            module.instances[instance] = (master, pins)
        position += 1
    return modules


def pin_bits(module, instance, pin, nets, masters):
    """Pin name with bit index for each net of a connection, MSB first as written."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    master = masters.get(module.instances[instance][0])
    if master is None:
        msb, lsb = len(nets) - 1, 0
    elif pin not in master.ports or master.ports[pin][1] is None:
        raise CheckError(f"{module.name}: bus on pin {pin} of {instance} without a known width")
    else:
        msb, lsb = master.ports[pin][1]
    step = -1 if msb >= lsb else 1
    bits = list(range(msb, lsb + step, step))
    if len(bits) != len(nets):
        raise CheckError(f"{module.name}: pin {pin} of {instance} has {len(nets)} nets for {len(bits)} bits")
    return [(f"{pin}[{bit}]", net) for bit, net in zip(bits, nets)]


def index_connections(module, masters):
    for instance, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            for pin_bit, net in pin_bits(module, instance, pin, nets, masters):
                output = (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y" \
                    or SCAN_FLOP.match(master) and pin == "QN" \
                    or CLOCK_GATE.match(master) and pin == "GCLK" \
                    or master in masters and masters[master].ports.get(pin, ("",))[0] == "output"
                if output:
                    module.driver[net] = (instance, pin_bit)
                else:
                    module.loads.setdefault(net, []).append((instance, pin_bit))


# Chain tracing
def follow(module, net, target, limit=64):
    """Walk forward from net through buffers and inverters to target, an (instance, pin) or a port net name.
    Returns the number of inverters on the way, or None."""
    frontier = [(net, 0)]
    seen = set()
    for _ in range(limit):
        following = []
        for current, inversions in frontier:
            if current == target:
                return inversions
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in module.loads.get(current, ()):
                if (instance, pin) == target:
                    return inversions
                master = module.instances[instance][0]
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = module.instances[instance][1].get("Y")
                    if output:
                        following.append((output[0], inversions + (1 if INVERTER.match(master) else 0)))
        frontier = following
        if not frontier:
            return None
    return None


def source_port(module, net, limit=64):
    """Walk back from net through buffers and inverters to the port that drives it."""
    inversions = 0
    for _ in range(limit):
        if net in module.ports and module.ports[net][0] == "input":
            return net, inversions
        if "[" in net and net.split("[")[0] in module.ports and module.ports[net.split("[")[0]][0] == "input":
            return net, inversions
        if net not in module.driver:
            return net, inversions
        instance, pin = module.driver[net]
        master = module.instances[instance][0]
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return f"{instance} ({master})", inversions
        inversions += 1 if INVERTER.match(master) else 0
        net = module.instances[instance][1]["A"][0]
    return net, inversions


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "chain" or len(fields) < 5 or not fields[1].isdigit() or not fields[3].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line[:60]}'")
        bit, clock, length = int(fields[1]), fields[2], int(fields[3])
        flops = [name.replace("\\", "") for name in fields[4:]]
        if len(flops) != length:
            raise CheckError(f"{path}:{number}: chain {bit} lists {len(flops)} flops for length {length}")
        if bit in chains:
            raise CheckError(f"{path}:{number}: chain {bit} appears twice")
        chains[bit] = (clock, flops)
    return chains


def scan_width(module):
    for port in ("scan_in", "scan_out"):
        if port not in module.ports or module.ports[port][1] is None:
            raise CheckError(f"{module.name} has no scan port bus {port}")
    msb, lsb = module.ports["scan_in"][1]
    if lsb != 0 or module.ports["scan_out"][1] != (msb, lsb):
        raise CheckError(f"{module.name}: scan ports are not [N-1:0] of one width")
    return msb + 1


def trace_level(level, module, chain_file, partitions):
    """Chains of one level as {bit: dict(length, inversions, clock, where)}."""
    chains = read_chain_file(chain_file)
    width = scan_width(module)
    flops_seen = set()
    traced = {}
    for bit, (clock, flops) in sorted(chains.items()):
        if bit >= width:
            raise CheckError(f"{level}: chain {bit} is beyond scan_in[{width - 1}:0]")
        net = f"scan_in[{bit}]"
        inversions = 0
        for flop in flops:
            if flop not in module.instances:
                raise CheckError(f"{level} chain {bit}: {flop} is not in the netlist")
            if not SCAN_FLOP.match(module.instances[flop][0]):
                raise CheckError(f"{level} chain {bit}: {flop} is a {module.instances[flop][0]}, not an SDFH")
            if flop in flops_seen:
                raise CheckError(f"{level} chain {bit}: {flop} is on two chains")
            flops_seen.add(flop)
            step = follow(module, net, (flop, "SI"))
            if step is None:
                raise CheckError(f"{level} chain {bit}: no path from {net} to {flop}/SI")
            inversions += step + 1
            net = module.instances[flop][1]["QN"][0]
        step = follow(module, net, f"scan_out[{bit}]")
        if step is None:
            raise CheckError(f"{level} chain {bit}: no path from the last flop to scan_out[{bit}]")
        inversions += step
        traced[bit] = dict(length=len(flops), inversions=inversions, clock=clock, where="")

    # The chains that pass through partitions, found from the ports
    for bit in range(width):
        if bit in traced:
            continue
        found = None
        start = f"scan_in[{bit}]"
        for instance, partition in partitions.items():
            if instance not in module.instances:
                continue
            for pin_bit in range(partition["width"]):
                inward = follow(module, start, (instance, f"scan_in[{pin_bit}]"))
                if inward is not None:
                    found = (instance, partition, pin_bit, inward)
                    break
            if found:
                break
        if not found:
            raise CheckError(f"{level}: scan_in[{bit}] starts no chain and reaches no partition")
        instance, partition, pin_bit, inward = found
        inner = partition["chains"].get(pin_bit)
        if inner is None:
            raise CheckError(f"{level}: scan_in[{bit}] reaches {instance} scan_in[{pin_bit}], which has no chain")
        tail = module.instances[instance][1]["scan_out"]
        tail_net = dict(pin_bits(module, instance, "scan_out", tail, partition["masters"]))[f"scan_out[{pin_bit}]"]
        outward = follow(module, tail_net, f"scan_out[{bit}]")
        if outward is None:
            raise CheckError(f"{level}: {instance} scan_out[{pin_bit}] does not reach scan_out[{bit}]")
        traced[bit] = dict(length=inner["length"], inversions=inward + inner["inversions"] + outward,
                           clock=inner["clock"], where=f"via {instance} chain {pin_bit} ")

    unchained = [name for name, (master, _) in module.instances.items()
                 if SCAN_FLOP.match(master) and name not in flops_seen]
    if unchained:
        raise CheckError(f"{level}: {len(unchained)} scan flops are on no chain, for example {unchained[0]}")
    others = sorted({master for master, _ in module.instances.values()
                     if SEQUENTIAL.match(master) and not SCAN_FLOP.match(master) and not CLOCK_GATE.match(master)})
    if others:
        raise CheckError(f"{level}: sequential cells outside scan: {', '.join(others)}")
    return traced


def clock_gates(level, module, prefix=""):
    """Hierarchical names of the clock gates, each checked to take SE from scan_en."""
    gates = []
    for name, (master, pins) in module.instances.items():
        if not CLOCK_GATE.match(master):
            continue
        port, inversions = source_port(module, pins.get("SE", [""])[0])
        if port != "scan_en" or inversions % 2:
            raise CheckError(f"{level}: clock gate {name} takes SE from {port}, inverted {inversions} times, "
                             "not from scan_en")
        escaped = verilog_name(name)
        gates.append(prefix + escaped + (" " if escaped != name else ""))
    return gates


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name


def chain_constant(package, name):
    match = re.search(rf"\b{name}\s*=\s*(\d+)", Path(package).read_text())
    if not match:
        raise CheckError(f"{package} does not define {name}")
    return int(match.group(1))


# Testbench
def write_bench(level, module, traced, gates, clocks, seed, out):
    width = scan_width(module)
    streams = {}
    for bit, chain in traced.items():
        length = chain["length"]
        rng = random.Random(f"{seed}:{level}:{bit}")
        pattern = [0] * length + [1] + [0] * length + [1] * length + [0] + [1] * length
        pattern += [rng.randint(0, 1) for _ in range(2 * length)]
        streams[bit] = pattern
    cycles = max(len(streams[bit]) + traced[bit]["length"] for bit in traced) + 1

    stimulus, expected, care = [], [], []
    for cycle in range(cycles):
        drive, want, compare = ["0"] * width, ["0"] * width, ["0"] * width
        for bit, chain in traced.items():
            pattern = streams[bit]
            if cycle < len(pattern):
                drive[width - 1 - bit] = str(pattern[cycle])
            shifted = cycle - chain["length"]
            if 0 <= shifted < len(pattern):
                want[width - 1 - bit] = str(pattern[shifted] ^ (chain["inversions"] & 1))
                compare[width - 1 - bit] = "1"
        stimulus.append("".join(drive))
        expected.append("".join(want))
        care.append("".join(compare))
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("care", care)):
        (out / f"{name}.mem").write_text("\n".join(rows) + "\n")

    connections = []
    for port, (direction, bus) in sorted(module.ports.items()):
        if port in ("scan_in", "scan_out", "scan_en"):
            continue
        if direction == "input":
            connections.append(f"    .{verilog_name(port)}({'clk' if port in clocks else chr(39) + '0'})")
        else:
            connections.append(f"    .{verilog_name(port)}()")
    connections += ["    .scan_en(scan_en)", "    .scan_in(scan_in)", "    .scan_out(scan_out)"]

    lines = [
        f"// Written by tests/scan_shift/scan_shift.py for {level}",
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        f"  localparam int WIDTH = {width};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int GATES = {len(gates)};",
        "  reg clk = 1'b0;",
        "  reg scan_en = 1'b1;",
        "  reg [WIDTH-1:0] scan_in = '0;",
        "  wire [WIDTH-1:0] scan_out;",
        "  reg [WIDTH-1:0] stimulus [0:CYCLES-1];",
        "  reg [WIDTH-1:0] expected [0:CYCLES-1];",
        "  reg [WIDTH-1:0] care [0:CYCLES-1];",
        "  integer compared [0:WIDTH-1];",
        "  integer wrong [0:WIDTH-1];",
        "  integer unknown [0:WIDTH-1];",
        "  integer first_wrong [0:WIDTH-1];",
        "  integer gate_edges [0:GATES > 0 ? GATES-1 : 0];",
        "  integer cycle, bit_index, failed, gates_failed;",
        "",
        f"  {level} dut (",
        ",\n".join(connections),
        "  );",
        "",
    ]
    for index, gate in enumerate(gates):
        lines.append(f"  always @(posedge dut.{gate}.GCLK) gate_edges[{index}] = gate_edges[{index}] + 1;")
    lines += [
        "",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    $readmemb("expected.mem", expected);',
        '    $readmemb("care.mem", care);',
        "    for (bit_index = 0; bit_index < WIDTH; bit_index++) begin",
        "      compared[bit_index] = 0;",
        "      wrong[bit_index] = 0;",
        "      unknown[bit_index] = 0;",
        "      first_wrong[bit_index] = -1;",
        "    end",
        "    for (bit_index = 0; bit_index < GATES; bit_index++) gate_edges[bit_index] = 0;",
        "",
        "    // Compare after each rising edge, then drive the next bit",
        f"    #{HALF_PERIOD_NS};",
        "    for (cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (bit_index = 0; bit_index < WIDTH; bit_index++) begin",
        "        if (care[cycle][bit_index]) begin",
        "          compared[bit_index] = compared[bit_index] + 1;",
        "          if (scan_out[bit_index] !== 1'b0 && scan_out[bit_index] !== 1'b1) begin",
        "            unknown[bit_index] = unknown[bit_index] + 1;",
        "            if (first_wrong[bit_index] < 0) first_wrong[bit_index] = cycle;",
        "          end else if (scan_out[bit_index] !== expected[cycle][bit_index]) begin",
        "            wrong[bit_index] = wrong[bit_index] + 1;",
        "            if (first_wrong[bit_index] < 0) first_wrong[bit_index] = cycle;",
        "          end",
        "        end",
        "      end",
        "      scan_in = stimulus[cycle];",
        f"      #{HALF_PERIOD_NS} clk = 1'b1;",
        f"      #{HALF_PERIOD_NS} clk = 1'b0;",
        "    end",
        "",
        "    failed = 0;",
    ]
    for bit in range(width):
        chain = traced[bit]
        lines += [
            f'    $display("chain {bit} {chain["where"]}clock {chain["clock"]} length {chain["length"]} inversions '
            f'{chain["inversions"]} compared %0d wrong %0d unknown %0d first %0d %s",',
            f"             compared[{bit}], wrong[{bit}], unknown[{bit}], first_wrong[{bit}],",
            f'             (compared[{bit}] == {len(streams[bit])} && wrong[{bit}] == 0 && unknown[{bit}] == 0) ? "pass" : "FAIL");',
            f"    if (!(compared[{bit}] == {len(streams[bit])} && wrong[{bit}] == 0 && unknown[{bit}] == 0)) failed++;",
        ]
    lines += ["    gates_failed = 0;"]
    for index, gate in enumerate(gates):
        lines += [
            f"    if (gate_edges[{index}] != CYCLES) begin",
            f'      $display("gate %s passed %0d of %0d clock edges FAIL", "{gate.replace(chr(92), chr(92) * 2)}", gate_edges[{index}], CYCLES);',
            "      gates_failed++;",
            "    end",
        ]
    lines += [
        '    $display("gates %0d failed %0d %s", GATES, gates_failed, gates_failed == 0 ? "pass" : "FAIL");',
        '    $display("summary chains %0d failed %0d cycles %0d %s", WIDTH, failed, CYCLES,',
        '             failed == 0 && gates_failed == 0 ? "pass" : "FAIL");',
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    (out / "scan_shift_tb.v").write_text("\n".join(lines))
    return cycles, {bit: len(streams[bit]) for bit in streams}


def run_level(level, args, root):
    out = Path(args.out) / level
    out.mkdir(parents=True, exist_ok=True)
    netlists = {name: Path(path) for name, path in args.netlists.items()}
    needed = [level] + (sorted(set(PARTITION_INSTANCES.values())) if level == "crux_pmu" else [])
    for name in needed:
        if not netlists[name].is_file():
            raise CheckError(f"netlist {netlists[name]} is missing")
        if not Path(args.chains[name]).is_file():
            raise CheckError(f"chain file {args.chains[name]} is missing")

    modules = {}
    for name in needed:
        read = read_netlist(netlists[name])
        if name not in read:
            raise CheckError(f"{netlists[name]} does not hold module {name}")
        modules.update(read)
    for module in modules.values():
        index_connections(module, modules)

    package = root / "rtl" / "crux_pkg.sv"
    partitions = {}
    gates = []
    if level == "crux_pmu":
        for instance, partition in PARTITION_INSTANCES.items():
            if instance not in modules[level].instances:
                raise CheckError(f"crux_pmu has no instance {instance}")
            if modules[level].instances[instance][0] != partition:
                raise CheckError(f"crux_pmu {instance} is a {modules[level].instances[instance][0]}")
            chains = trace_level(partition, modules[partition], args.chains[partition], {})
            partitions[instance] = dict(chains=chains, width=scan_width(modules[partition]), masters=modules)
            port, inversions = source_port(modules[level], modules[level].instances[instance][1]["scan_en"][0])
            if port != "scan_en" or inversions % 2:
                raise CheckError(f"crux_pmu: scan_en of {instance} comes from {port}, inverted {inversions} times")
            gates += clock_gates(partition, modules[partition], prefix=f"{instance}.")
    traced = trace_level(level, modules[level], args.chains[level], partitions)
    gates += clock_gates(level, modules[level])

    own = len(read_chain_file(args.chains[level]))
    required = chain_constant(package, CHAIN_COUNT_NAMES[level])
    if own != required:
        raise CheckError(f"{level}: {own} chains of its own, {CHAIN_COUNT_NAMES[level]} is {required}")
    width = scan_width(modules[level])
    if sorted(traced) != list(range(width)):
        raise CheckError(f"{level}: chains found for {len(traced)} of {width} scan bits")

    clocks = sorted({chain["clock"] for chain in traced.values()})
    for clock in clocks:
        if clock not in modules[level].ports:
            raise CheckError(f"{level}: chain clock {clock} is not a port")
    cycles, lengths = write_bench(level, modules[level], traced, gates, clocks, args.seed, out)

    models, model_names = write_models(args.flow_home, out / "models")
    masters = {master for module in modules.values() for master, _ in module.instances.values()}
    missing = sorted(masters - model_names - set(modules) - {SRAM, ASSIGNMENT})
    if missing:
        raise CheckError(f"{level}: no simulation model for {', '.join(missing)}")
    sram_model = root / "sim" / "fakeregfile_128x64.sv"
    if SRAM in masters and not sram_model.is_file():
        raise CheckError(f"{sram_model} is missing")

    sources = [out / "scan_shift_tb.v"] + [netlists[name] for name in needed] + models
    if SRAM in masters:
        sources.append(sram_model)
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb"] + \
        [str(Path(source).resolve()) for source in sources]
    print(f"{level}: compiling {len(sources)} files, {len(traced)} chains, {len(gates)} clock gates, {cycles} cycles",
          flush=True)
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise CheckError(f"{level}: iverilog failed, see {compile_log}:\n" + "".join(compile_log.read_text().splitlines(True)[-10:]))

    run_log = out / "simulation.log"
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    output = run_log.read_text().splitlines()
    if result.returncode != 0:
        raise CheckError(f"{level}: vvp exited with {result.returncode}, see {run_log}")

    return check_output(level, output, traced, lengths, cycles)


def check_output(level, output, traced, lengths, cycles):
    chain_line = re.compile(r"^chain (\d+) (via \S+ chain \d+ )?clock (\S+) length (\d+) inversions (\d+) compared (\d+) wrong (\d+) "
                            r"unknown (\d+) first (-?\d+) (pass|FAIL)$")
    failures = 0
    seen = set()
    summary = None
    gates = None
    for line in output:
        match = chain_line.match(line)
        if match:
            bit = int(match.group(1))
            compared, wrong, unknown = int(match.group(6)), int(match.group(7)), int(match.group(8))
            good = match.group(10) == "pass" and wrong == 0 and unknown == 0 and compared == lengths[bit]
            short = compared != lengths[bit]
            print(f"{level} {line}" + (f" (expected {lengths[bit]} compared)" if short else ""))
            seen.add(bit)
            failures += 0 if good else 1
        elif line.startswith("gate "):
            print(f"{level} {line}")
        elif re.match(r"^gates \d+ failed \d+ (pass|FAIL)$", line):
            gates = line
            print(f"{level} {line}")
        elif re.match(r"^summary chains \d+ failed \d+ cycles \d+ (pass|FAIL)$", line):
            summary = line
        elif re.match(r"^\S+:\d+: \$finish called at \d+", line):
            continue
        else:
            print(f"{level} unexpected simulator output: {line}")
            failures += 1
    missing = sorted(set(traced) - seen)
    if missing:
        print(f"{level} no result for chains {missing}")
        failures += len(missing)
    if gates is None or not gates.endswith(" pass"):
        print(f"{level} clock gate check {'missing' if gates is None else 'failed'}")
        failures += 1
    if summary is None:
        print(f"{level} simulation ended without a summary")
        failures += 1
    elif not summary.endswith(" pass"):
        failures += 1
    print(f"{level} summary: {len(seen)} chains simulated over {cycles} shift cycles, "
          f"{'pass' if failures == 0 else f'FAIL ({failures} problems)'}", flush=True)
    return failures


def main():
    root = Path(__file__).resolve().parents[2]
    parser = argparse.ArgumentParser(description="Scan shift simulation of the gate netlists")
    parser.add_argument("levels", nargs="*", help=f"levels to simulate (default {' '.join(LEVELS)})")
    parser.add_argument("--rev", default=os.environ.get("REV", "base"))
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="netlist of a level (default build/REV/LEVEL/final/LEVEL.v)")
    parser.add_argument("--chains", action="append", default=[], metavar="LEVEL=PATH",
                        help="chain file of a level (default build/REV/LEVEL/scan_chains.txt)")
    parser.add_argument("--out", default=None, help="work folder (default build/REV/scan_shift)")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    args.levels = args.levels or list(LEVELS)
    for level in args.levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")

    build = root / "build" / args.rev
    netlists = {level: build / level / "final" / f"{level}.v" for level in LEVELS}
    chains = {level: build / level / "scan_chains.txt" for level in LEVELS}
    for option, table in ((args.netlist, netlists), (args.chains, chains)):
        for item in option:
            level, _, path = item.partition("=")
            if level not in LEVELS or not path:
                parser.error(f"expected LEVEL=PATH, got {item}")
            table[level] = Path(path)
    args.netlists, args.chains = netlists, chains
    args.out = Path(args.out) if args.out else build / "scan_shift"

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FLOW_HOME is not set")
        return 1
    args.flow_home = flow_home
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"{tool} is not on PATH")
            return 1

    failures = 0
    for level in args.levels:
        try:
            failures += run_level(level, args, root)
        except (CheckError, OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"{level} error: {error}")
            failures += 1
    print(f"scan shift: {'pass' if failures == 0 else 'FAIL'} ({', '.join(args.levels)})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
