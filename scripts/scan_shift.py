#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layout_views import KIT, ROOT, ViewError, read_netlist, top_option

AREA = ROOT / "build" / "scan_shift"

# SHIFT MODE
HALF_PERIOD_NS = 2.5
TIED_HIGH = ("scan_en", "test_mode")

# CELL MODELS
# The platform's Liberty set at TT, one file a group and threshold.
LIBERTY_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
                  "INVBUF_{vt}_TT_nldm_220122.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}_TT_nldm_220123.lib"]
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
CLOCK_GATE_MODEL = "ICGx2_ASAP7_75t_L"
CLOCK_GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}

LEVELS = {"fsync_slice": ["fsync_slice"], "fsync_top": ["fsync_slice", "fsync_top"]}
BLOCK = "fsync_slice"

BUILD_TIMEOUT_S = 1500
RUN_TIMEOUT_S = 600

# NETLIST
PHYSICAL_ONLY = re.compile(r"^[ \t]*[A-Za-z_][A-Za-z0-9_$]*[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)


def read_level(path, name):
    """The module and the netlist text without physical-only instances."""
    if not path.exists():
        raise ViewError(f"{path} does not exist")
    text, dropped = PHYSICAL_ONLY.subn("", path.read_text())
    return read_netlist(path, name, text), text, dropped


def is_constant(bit):
    return bit.startswith("1'b")


# CELL LIBRARY
class Library:
    def __init__(self):
        self.pins = {}
        self.widths = {}

    def add(self, name, directions, widths):
        self.pins[name] = directions
        self.widths[name] = widths

    def pin_bits(self, cell, pin, count):
        if pin not in self.widths.get(cell, {}):
            return [pin] if count == 1 else [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]
        msb, lsb = self.widths[cell][pin]
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


ANSI_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)")


def module_texts(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\\?\S+?)\s*[(;#].*?^endmodule\b", text, re.M | re.S)}


def ports_of(text):
    directions = {}
    widths = {}
    for match in ANSI_PORT.finditer(text):
        direction, msb, lsb, name = match.groups()
        directions[name] = direction
        if msb is not None:
            widths[name] = (int(msb), int(lsb))
    return directions, widths


def liberty_models(cells, folder):
    """Behavioural models of the used kit cells, from the Liberty by Yosys."""
    thresholds = set()
    for cell in cells:
        suffix = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
        if not suffix or suffix.group(1) not in THRESHOLDS:
            raise ViewError(f"cell {cell} is not an ASAP7 7.5-track cell")
        thresholds.add(THRESHOLDS[suffix.group(1)])
    files = [KIT / "lib" / "NLDM" / ("asap7sc7p5t_" + group.format(vt=vt))
             for vt in sorted(thresholds) for group in LIBERTY_GROUPS]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise ViewError(f"Liberty file missing: {missing[0]}")
    everything = folder / "liberty_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    script += f"write_verilog -noattr {everything}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not everything.exists():
        raise ViewError(f"Yosys could not read the Liberty: {(result.stderr or result.stdout).strip()[-300:]}")
    return module_texts(everything.read_text())


INTERNAL = re.compile(r"\b_\d+_\b")


def lean_model(text):
    """Folds the one-gate wires of a Yosys cell model into one expression and drops state nothing reads."""
    if re.search(r"^\s*else\b|^\s*always @\(.*,", text, re.M):
        return text
    assigns = dict(re.findall(r"^\s*assign (_\d+_) = (.*);$", text, re.M))
    folded = {}

    def fold(expression):
        def substitute(match):
            name = match.group(0)
            if name not in assigns:
                return name
            if name not in folded:
                folded[name] = fold(assigns[name])
            return f"({folded[name]})"
        return INTERNAL.sub(substitute, expression)

    # STATEMENTS
    # An always block is joined with the line of its body.
    head = []
    statements = []
    for line in text.splitlines():
        if re.match(r"\s*(wire|reg) _\d+_;$", line) or re.match(r"\s*assign _\d+_ = ", line):
            continue
        if re.match(r"\s*(module|input|output|wire|reg)\b", line):
            head.append(line)
        elif statements and statements[-1].lstrip().startswith("always") and "\n" not in statements[-1]:
            statements[-1] += "\n" + fold(line)
        elif line.strip() != "endmodule":
            statements.append(fold(line))

    # UNREAD STATE
    ports = set(re.findall(r"^\s*(?:input|output) (\S+);", text, re.M))
    target = re.compile(r"(\w+)\s*<?=\s")
    while True:
        targets = [target.search(statement).group(1) for statement in statements]
        reads = [target.sub("", statement, count=1) for statement in statements]
        unread = {index for index, name in enumerate(targets) if name not in ports
                  and not any(re.search(rf"\b{name}\b", read) for read in reads)}
        if not unread:
            break
        statements = [statement for index, statement in enumerate(statements) if index not in unread]
    names = set(re.findall(r"\b\w+\b", "\n".join(statements)))
    head = [line for line in head if not re.match(r"\s*(wire|reg) (\w+);$", line)
            or re.match(r"\s*(?:wire|reg) (\w+);$", line).group(1) in names]
    state = sorted(name for name in set(INTERNAL.findall("\n".join(statements))))
    return "\n".join(head + [f"  reg {name};" for name in state] + statements + ["endmodule", ""])


def prove_models(originals, models, folder):
    """Proves each folded cell model equal to the Yosys model it was folded from."""
    changed = sorted(cell for cell in models if models[cell] != originals[cell])
    if not changed:
        return
    reference = folder / "cells_reference.v"
    reference.write_text("\n".join(originals[cell].replace(f"module {cell}(", f"module reference_{cell}(", 1)
                                   for cell in changed) + "\n")
    script = [f"read_verilog {reference} {folder / 'cells.v'}", "proc", "async2sync", "opt_clean"]
    script += [f"equiv_make reference_{cell} {cell} proof_{cell}" for cell in changed]
    script += ["equiv_simple -seq 2", "equiv_induct", "equiv_status -assert"]
    log = folder / "cells_proof.log"
    with open(log, "w") as output:
        result = subprocess.run(["yosys", "-p", "; ".join(script)], stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ViewError(f"the folded cell models differ from the Liberty ones (see {log})")


def clock_gate_wrapper(cell):
    return (f"module {cell} (\n  input  logic CLK,\n  input  logic ENA,\n  input  logic SE,\n"
            f"  output logic GCLK\n);\n\n  {CLOCK_GATE_MODEL} model (\n    .CLK  (CLK),\n    .ENA  (ENA),\n"
            f"    .SE   (SE),\n    .GCLK (GCLK)\n  );\n\nendmodule\n")


def build_library(netlists, folder):
    """Writes the models of every cell of the netlists; fails on a cell without one."""
    folder.mkdir(parents=True, exist_ok=True)
    library = Library()
    used = {}
    for module in netlists.values():
        for instance, (cell, pins) in module.instances.items():
            used.setdefault(cell, (instance, set(pins)))

    # MACROS AND SIMULATION MODELS
    sim_files = sorted((ROOT / "sim").glob("*.sv"))
    sim_files.sort(key=lambda path: not re.search(r"^package\b", path.read_text(), re.M))
    sim_modules = {}
    for path in sim_files:
        for name, text in module_texts(path.read_text()).items():
            sim_modules[name] = (path, text)
    for name, module in netlists.items():
        widths = {port: module.widths[port] for port in module.ports if port in module.widths}
        library.add(name, {port: module.directions.get(port) for port in module.ports}, widths)

    # KIT CELLS
    kit_cells = sorted(cell for cell in used if cell not in netlists and cell not in sim_modules
                       and not cell.startswith("ICG"))
    liberty = liberty_models(kit_cells, folder) if kit_cells else {}
    cell_texts = {}
    gate_texts = []
    for cell in sorted(used):
        if cell in netlists:
            continue
        if cell in sim_modules:
            directions, widths = ports_of(sim_modules[cell][1])
            library.add(cell, directions, widths)
        elif cell.startswith("ICG"):
            instance, pins = used[cell]
            if not pins <= CLOCK_GATE_PINS:
                raise ViewError(f"clock gate {instance} ({cell}) has pins {sorted(pins)}, "
                              f"the model has {sorted(CLOCK_GATE_PINS)}")
            gate_texts.append(clock_gate_wrapper(cell))
            library.add(cell, {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}, {})
        elif cell in liberty:
            text = liberty[cell]
            directions = dict((name, direction) for direction, name in
                              re.findall(r"^\s*(input|output|inout)\s+(\S+);", text, re.M))
            cell_texts[cell] = lean_model(text)
            library.add(cell, directions, {})
        else:
            raise ViewError(f"no simulation model for {cell} ({used[cell][0]} first)")
    if any(cell.startswith("ICG") for cell in used) and CLOCK_GATE_MODEL not in sim_modules:
        raise ViewError(f"sim/ has no model {CLOCK_GATE_MODEL} for the clock gates")

    (folder / "cells.v").write_text("\n".join(cell_texts.values()))
    prove_models(liberty, cell_texts, folder)
    (folder / "clock_gates.sv").write_text("\n".join(gate_texts))
    files = [folder / "cells.v", folder / "clock_gates.sv"] + sim_files
    return library, files


# CONNECTIVITY
class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = defaultdict(list)
        self.pin_nets = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    self.drivers[bit].append(("port", bit))
        for left, right in module.assigns:
            self.drivers[left].append(("assign", right))
        for instance, (cell, pins) in module.instances.items():
            directions = library.pins[cell]
            nets = {}
            for pin, bits in pins.items():
                pin_bits = library.pin_bits(cell, pin, len(bits))
                if pin not in directions or len(pin_bits) != len(bits):
                    raise ViewError(f"{instance} ({cell}) connects {len(bits)} bits to pin {pin}, which the model "
                                  + ("lacks" if pin not in directions else f"has {len(pin_bits)} bits wide"))
                for pin_bit, bit in zip(pin_bits, bits):
                    nets[pin_bit] = bit
                    if directions[pin] == "output" and not is_constant(bit):
                        self.drivers[bit].append(("cell", instance, pin_bit))
            self.pin_nets[instance] = nets

    def cell(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, pin):
        return self.pin_nets[instance].get(pin)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise ViewError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]


def role(cell):
    for pattern, name in ((r"SDFH", "scan flop"), (r"SDFL", "falling-edge scan flop"), (r"(BUF|HB)", "buffer"),
                          (r"(INV|CKINV)", "inverter"), (r"DLL", "lockup latch"), (r"DHL", "high latch"),
                          (r"ICG", "clock gate"), (BLOCK + "$", "block")):
        if re.match(pattern, cell):
            return name
    return "logic"


# TRACE
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = []
        self.buffers = 0
        self.inverters = 0
        self.inner = []
        self.parity = 0
        self.faults = []
        self.complete = False

    @property
    def length(self):
        return len(self.flops) + sum(length for _, _, length in self.inner)

    def describe(self):
        parts = [f"{len(self.flops):,} flops"]
        for instance, chain, length in self.inner:
            parts.append(f"{len(self.latches)} lockup latch{'es' if len(self.latches) != 1 else ''}")
            parts.append(f"{instance} chain {chain} ({length:,})")
        if self.buffers or self.inverters:
            parts.append(f"{self.buffers} buffers, {self.inverters} inverters")
        return ", ".join(parts)


class Tracer:
    def __init__(self, connectivity, block_chains):
        self.connectivity = connectivity
        self.block_chains = block_chains
        self.memo = {}

    def to_port(self, net, port, through_gates):
        """Parity from the port to the net through buffers and inverters, and clock gates if allowed."""
        path = []
        parity = 0
        result = None
        while result is None:
            if (net, port, through_gates) in self.memo:
                cached = self.memo[(net, port, through_gates)]
                result = cached if isinstance(cached, str) else cached ^ parity
                break
            path.append((net, parity))
            if len(path) > 10000 or net in (entry for entry, _ in path[:-1]):
                result = f"{net} loops"
                break
            if is_constant(net):
                result = f"tied to {net}"
                break
            try:
                driver = self.connectivity.driver(net)
            except ViewError as error:
                result = str(error)
                break
            if driver[0] == "port":
                result = parity if driver[1] == port else f"reaches port {driver[1]}, not {port}"
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            cell = self.connectivity.cell(instance)
            kind = role(cell)
            if kind in ("buffer", "inverter"):
                parity ^= kind == "inverter"
                net = self.connectivity.net(instance, "A")
            elif kind == "clock gate" and through_gates:
                test = self.to_port(self.connectivity.net(instance, "SE"), "scan_en", False)
                if test != 0:
                    result = f"clock gate {instance} has SE {describe_parity(test)}"
                net = self.connectivity.net(instance, "CLK")
            else:
                result = f"passes {instance} ({cell})"
            if net is None and result is None:
                result = f"an input of {instance} is open"
        for entry, offset in path:
            self.memo[(entry, port, through_gates)] = result if isinstance(result, str) else result ^ offset
        return result

    def check_control(self, chain, instance, pin, port, through_gates):
        result = self.to_port(self.connectivity.net(instance, pin), port, through_gates)
        if result != 0:
            chain.faults.append(f"{instance} {pin}: {describe_parity(result) if result in (0, 1) else result}")

    def trace(self, index):
        chain = Chain(index)
        scan_in = f"scan_in[{index}]"
        net = f"scan_out[{index}]"
        seen = set()
        needs_lockup = False
        while True:
            if net is None:
                chain.faults.append(f"open scan input after {chain.flops[-1] if chain.flops else 'the output'}")
                return chain
            if net in seen or len(seen) > 100000:
                chain.faults.append(f"loops back to net {net}")
                return chain
            seen.add(net)
            if is_constant(net):
                chain.faults.append(f"tied to {net}")
                return chain
            try:
                driver = self.connectivity.driver(net)
            except ViewError as error:
                chain.faults.append(str(error))
                return chain
            if driver[0] == "port":
                if driver[1] != scan_in:
                    chain.faults.append(f"reaches port {driver[1]}, not {scan_in}")
                chain.complete = driver[1] == scan_in
                return chain
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            cell = self.connectivity.cell(instance)
            kind = role(cell)
            if kind == "scan flop" and pin == "QN":
                if needs_lockup:
                    chain.faults.append(f"no lockup latch between {instance} and the block chain")
                    needs_lockup = False
                chain.flops.append(instance)
                chain.parity ^= 1
                self.check_control(chain, instance, "SE", "scan_en", False)
                self.check_control(chain, instance, "CLK", "clk", True)
                net = self.connectivity.net(instance, "SI")
            elif kind in ("buffer", "inverter"):
                chain.buffers += kind == "buffer"
                chain.inverters += kind == "inverter"
                chain.parity ^= kind == "inverter"
                net = self.connectivity.net(instance, "A")
            elif kind == "lockup latch":
                chain.latches.append(instance)
                needs_lockup = False
                self.check_control(chain, instance, "CLK", "clk", True)
                net = self.connectivity.net(instance, "D")
            elif kind == "block" and re.match(r"scan_out\[\d+\]$", pin):
                inner = int(pin[9:-1])
                block = self.block_chains.get(inner)
                if block is None or block.faults or not block.complete:
                    chain.faults.append(f"{instance} chain {inner} is broken inside the block")
                    return chain
                chain.inner.append((instance, inner, block.length))
                chain.parity ^= block.parity
                needs_lockup = True
                self.check_control(chain, instance, "scan_en", "scan_en", False)
                self.check_control(chain, instance, "clk", "clk", False)
                net = self.connectivity.net(instance, f"scan_in[{inner}]")
            else:
                chain.faults.append(f"{instance} ({cell}) drives the chain from {pin}")
                return chain


def describe_parity(result):
    if result == 0:
        return "in phase"
    if result == 1:
        return "inverted"
    return result


def trace_level(module, library, block_chains):
    """Traces every chain of a level and checks that each scan flop is on exactly one."""
    tracer = Tracer(Connectivity(module, library), block_chains)
    count = len(module.bits("scan_in"))
    if count != len(module.bits("scan_out")) or "scan_in" not in module.directions:
        raise ViewError(f"{module.name} has no matching scan_in and scan_out buses")
    chains = {index: tracer.trace(index) for index in range(count)}
    owners = Counter(flop for chain in chains.values() for flop in chain.flops)
    scan_flops = [name for name, (cell, _) in module.instances.items() if cell.startswith("SDF")]
    spares = [name for name in scan_flops if name not in owners and tied_spare(tracer.connectivity, name)]
    unchained = [name for name in scan_flops if name not in owners and name not in spares]
    twice = [name for name, number in owners.items() if number > 1]
    return chains, scan_flops, spares, unchained, twice


# SPARE FLOPS
# A spare flop stays off the chains with its D, SI and SE on its group's
# TIELO, so it needs no shift test. A spare that is wired otherwise counts
# as a scan flop on no chain.
def tied_spare(connectivity, name):
    if not re.fullmatch(r"spare_\d+_\d+_sdf", name):
        return False
    tie = name[:-len("sdf")] + "tielo"
    if tie not in connectivity.module.instances or not connectivity.cell(tie).startswith("TIELO"):
        return False
    for pin in ("D", "SI", "SE"):
        net = connectivity.net(name, pin)
        if net is None or connectivity.drivers.get(net) != [("cell", tie, "L")]:
            return False
    return True


def settings_chains(level):
    match = re.search(r"^set scan_chains (\d+)", (ROOT / "flow" / f"{level}.tcl").read_text(), re.M)
    if not match:
        raise ViewError(f"flow/{level}.tcl sets no scan_chains")
    return int(match.group(1))


# STIMULUS
def stimulus(chains, longest, seed):
    """Random head, flush of 0, flush of 1 and a random tail, each longer than the longest chain."""
    generator = random.Random(seed)
    head = longest + 64
    flush = longest + 8
    tail = longest + 8
    streams = []
    for _ in range(chains):
        bits = [generator.getrandbits(1) for _ in range(head)] + [0] * flush + [1] * flush
        streams.append(bits + [generator.getrandbits(1) for _ in range(tail)])
    segments = [("random", 0, head), ("zeros", head, head + flush), ("ones", head + flush, head + 2 * flush),
                ("tail", head + 2 * flush, head + 2 * flush + tail)]
    return streams, segments


def segment_of(segments, index):
    return next(name for name, first, last in segments if first <= index < last)


# HARNESS
def harness(module, chains, cycles):
    declarations = []
    connections = []
    randomized = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(module.bits(port))
        if port in ("clk", "scan_in", "scan_out") or port in TIED_HIGH:
            continue
        if direction == "input":
            declarations.append(f"  logic [{width - 1}:0] {port};" if width > 1 else f"  logic {port};")
            words = ", ".join(["$urandom"] * ((width + 31) // 32))
            randomized.append(f"    {port} = {width}'({{{words}}});" if width > 32 else f"    {port} = {width}'($urandom);")
            connections.append(f"    .{port} ({port}),")
        else:
            connections.append(f"    .{port} (),")
    tied = [f"    .{port} (1'b1)," for port in TIED_HIGH]
    lines = [
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clk;",
        "  logic [CHAINS-1:0] scan_in;",
        "  logic [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] stimulus [CYCLES];",
        *declarations,
        "  string stimulus_path;",
        "  string samples_path;",
        "  int samples;",
        "",
        f"  {module.name} dut (",
        "    .clk (clk),",
        *tied,
        *connections,
        "    .scan_in (scan_in),",
        "    .scan_out (scan_out)",
        "  );",
        "",
        "  // Functional inputs, resets included, take fresh random values every",
        "  // cycle, since shift must not depend on them.",
        "  task automatic drive(int cycle);",
        "    scan_in = stimulus[cycle];",
        *randomized,
        "  endtask",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"stimulus=%s\", stimulus_path) || !$value$plusargs(\"samples=%s\", samples_path)) begin",
        "      $fatal(1, \"stimulus and samples files not given\");",
        "    end",
        "    $readmemb(stimulus_path, stimulus);",
        "    samples = $fopen(samples_path, \"w\");",
        "    clk = 1'b0;",
        "    drive(0);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      #{HALF_PERIOD_NS} clk = 1'b1;",
        f"      #{HALF_PERIOD_NS} $fwrite(samples, \"%b\\n\", scan_out);",
        "      clk = 1'b0;",
        "      if (cycle + 1 < CYCLES) drive(cycle + 1);",
        "    end",
        "    $fclose(samples);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# SIMULATION
def run_logged(command, log, cwd, timeout, what):
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ViewError(f"{what} timed out after {timeout} s (see {log})")
        except FileNotFoundError:
            raise ViewError(f"{what}: {command[0]} not found")
    if result.returncode != 0:
        tail = Path(log).read_text().strip().splitlines()[-5:]
        raise ViewError(f"{what} failed with exit code {result.returncode} (see {log}): " + " | ".join(tail))
    return time.time() - started


def simulate(folder, files, module, chains, streams, seed, threads):
    cycles = len(streams[0])
    harness_path = folder / "scan_shift_tb.sv"
    harness_path.write_text(harness(module, chains, cycles))
    stimulus_path = folder / "stimulus.mem"
    stimulus_path.write_text("".join("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n"
                                     for cycle in range(cycles)))
    samples_path = folder / "samples.txt"
    if samples_path.exists():
        samples_path.unlink()

    # BUILD
    # The block stays a module of its own, so that its four placements share
    # one copy of the code. The DFG optimizer is off because on a flat gate
    # netlist it took most of ten minutes, and the C++ is built at -O0, since
    # the run is seconds either way.
    build = folder / "obj"
    config = folder / "scan_shift.vlt"
    config.write_text(f"`verilator_config\nno_inline -module \"{BLOCK}\"\n")
    command = ["verilator", "--binary", "--top-module", "scan_shift_tb", "--Mdir", str(build),
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-fno-dfg",
               "--build-jobs", str(threads), "--verilate-jobs", str(threads), "--output-split", "20000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(config), *[str(path) for path in files], str(harness_path)]
    build_seconds = run_logged(command, folder / "verilate.log", folder, BUILD_TIMEOUT_S, "Verilator build")

    # RUN
    run_seconds = run_logged([str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                              f"+stimulus={stimulus_path}", f"+samples={samples_path}"],
                             folder / "run.log", folder, RUN_TIMEOUT_S, "simulation")
    if not samples_path.exists():
        raise ViewError("the simulation wrote no samples")
    lines = samples_path.read_text().split()
    if len(lines) != cycles:
        raise ViewError(f"the simulation wrote {len(lines)} samples, {cycles} expected")
    samples = [[None] * cycles for _ in range(chains)]
    for cycle, line in enumerate(lines):
        if len(line) != chains:
            raise ViewError(f"sample {cycle} has {len(line)} bits, {chains} expected")
        for chain, bit in enumerate(reversed(line)):
            samples[chain][cycle] = int(bit) if bit in "01" else bit
    return samples, build_seconds, run_seconds


def compare(stream, samples, length, parity, segments):
    """Checks samples against the stream delayed by the length; returns faults and compared cycles."""
    faults = []
    unknown = [cycle for cycle, bit in enumerate(samples) if bit not in (0, 1)]
    if unknown:
        faults.append(f"unknown value '{samples[unknown[0]]}' at cycle {unknown[0]} ({len(unknown)} cycles)")
    if length is None:
        return faults, 0
    if length == 0:
        faults.append("no flop on the chain")
        return faults, 0
    mismatches = Counter()
    first = None
    compared = 0
    for cycle in range(length - 1, len(samples)):
        index = cycle - length + 1
        expected = stream[index] ^ parity
        compared += 1
        if samples[cycle] != expected:
            segment = segment_of(segments, index)
            mismatches[segment] += 1
            if first is None:
                first = (cycle, index, segment, expected, samples[cycle])
    if first:
        cycle, index, segment, expected, seen = first
        split = ", ".join(f"{count} in {name}" for name, count in mismatches.items())
        faults.append(f"first mismatch at cycle {cycle} (input bit {index}, {segment}): "
                      f"{seen} for {expected}; {sum(mismatches.values())} mismatches ({split})")
    return faults, compared


def measure(stream, samples):
    """Finds the delay and inversion that fit every sample, without the trace."""
    cycles = len(samples)
    text = "".join(str(bit) for bit in samples)
    window = 64
    start = cycles - window
    for parity in (0, 1):
        source = "".join(str(bit ^ parity) for bit in stream)
        position = source.find(text[start:])
        while position >= 0:
            length = start - position + 1
            if length >= 1 and text[length - 1:] == source[:cycles - length + 1]:
                return length, parity
            position = source.find(text[start:], position + 1)
    return None, None


# LEVEL CHECK
def check_level(level, netlist_paths, seed, threads, folder, figures):
    failed = []
    started = time.time()

    def result(name, ok, detail):
        line = f"{'PASS' if ok else 'FAIL'} {name}: {detail}"
        print(line, flush=True)
        figures.append(line)
        if not ok:
            failed.append(name)

    # NETLISTS
    folder.mkdir(parents=True, exist_ok=True)
    modules = {}
    texts = {}
    for name in LEVELS[level]:
        module, text, dropped = read_level(netlist_paths[name], name)
        modules[name] = module
        texts[name] = folder / f"{name}.v"
        texts[name].write_text(text)
        print(f"NOTE {name}: {len(module.instances):,} instances read from {netlist_paths[name]}, "
              f"{dropped:,} physical-only left out", flush=True)
    library, model_files = build_library(modules, folder)

    # TRACE
    block_chains = {}
    levels = LEVELS[level]
    for name in levels:
        chains, scan_flops, spares, unchained, twice = trace_level(modules[name], library,
                                                                   block_chains if name != BLOCK else {})
        expected = settings_chains(name)
        result(f"{name} chain count", len(chains) == expected, f"{len(chains)} chains, flow/{name}.tcl sets {expected}")
        for index, chain in chains.items():
            detail = f"{chain.length:,} flops ({chain.describe()}), output {'inverted' if chain.parity else 'in phase'}"
            if chain.faults:
                detail = f"{len(chain.faults)} faults, {chain.faults[0]}; " + detail
            result(f"{name} chain {index} trace", chain.complete and not chain.faults and chain.length > 0, detail)
        result(f"{name} coverage", scan_flops and not unchained and not twice,
               f"{len(scan_flops) - len(unchained) - len(spares):,} of {len(scan_flops) - len(spares):,} scan flops "
               f"on a chain, {len(twice)} on two, {len(spares)} spare flops tied off"
               + (f"; {unchained[0]} on none" if unchained else "") + (f"; {twice[0]} on two" if twice else ""))
        if name == BLOCK:
            block_chains = chains
    trace_seconds = time.time() - started

    # SHIFT
    module = modules[level]
    count = len(chains)
    lengths = [chain.length if chain.complete and chain.length else None for chain in chains.values()]
    longest = max([length for length in lengths if length] + [1])
    streams, segments = stimulus(count, longest, seed)
    samples, build_seconds, run_seconds = simulate(folder, [*model_files, *[texts[name] for name in levels]],
                                                   module, count, streams, seed, threads)
    for index, chain in chains.items():
        length = lengths[index]
        faults, compared = compare(streams[index], samples[index], length, chain.parity, segments)
        measured, parity = measure(streams[index], samples[index])
        fit = (f"the samples fit {measured:,} flops, {'inverted' if parity else 'in phase'}" if measured
               else "no shift delay fits the samples")
        if length is None:
            faults.append("the trace gives no length to compare")
        if measured is None or (length is not None and (measured != length or parity != chain.parity)):
            faults.append(fit)
        compared_text = f"{compared:,} cycles compared at {length:,} flops" if length else "not compared"
        result(f"{level} chain {index} shift", not faults,
               "; ".join(faults + [compared_text]) if faults else f"{compared_text}, {fit}")

    total = time.time() - started
    summary = (f"{level}: {'PASS' if not failed else 'FAIL'}, {len(failed)} failed, chain lengths "
               + " ".join(f"{length:,}" if length else "-" for length in lengths)
               + f", {len(streams[0]):,} cycles, seed {seed}; trace {trace_seconds:.0f} s, build {build_seconds:.0f} s, "
               f"run {run_seconds:.0f} s, total {total:.0f} s")
    print(summary, flush=True)
    figures.append(summary)
    return not failed


# BROKEN COPIES
def pin_pattern(instance, pin):
    return re.compile(rf"(^ \S+ {re.escape(instance)}\s*\((?:[^;]*?),?\s*\.{pin}\()([^)]*?)(\))", re.M | re.S)


def connection(text, instance, pin):
    match = pin_pattern(instance, pin).search(text)
    if not match:
        raise ViewError(f"pin {pin} of {instance} not found")
    return match.group(2)


def reconnect(text, instance, pin, net):
    connection(text, instance, pin)
    return pin_pattern(instance, pin).sub(lambda match: match.group(1) + net + match.group(3), text, count=1)


def break_netlist(kind, text, module, chain):
    """Returns a copy of a netlist with one deliberate scan fault, and what it is."""
    flops = list(reversed(chain.flops))
    if kind == "swapped":
        first, second = flops[100], flops[200]
        broken = reconnect(text, first, "SI", connection(text, second, "SI"))
        return reconnect(broken, second, "SI", connection(text, first, "SI")), f"SI of {first} and {second} swapped"
    if kind == "cut":
        flop = flops[len(flops) // 2]
        broken = text.replace("\n wire ", "\n wire scan_cut_open;\n wire ", 1)
        return reconnect(broken, flop, "SI", "scan_cut_open"), f"SI of {flop} left open"
    if kind == "shift-disabled":
        flop = flops[len(flops) // 3]
        return reconnect(text, flop, "SE", "1'b0"), f"SE of {flop} tied low"
    if kind == "clock-gate":
        gates = sorted(name for name, (cell, _) in module.instances.items() if cell.startswith("ICG"))
        if not gates:
            raise ViewError("no clock gate to break")
        return reconnect(text, gates[0], "SE", "1'b0"), f"SE of clock gate {gates[0]} tied low"
    if kind == "lockup-bypassed":
        if not chain.latches:
            raise ViewError("chain 0 has no lockup latch")
        latch = chain.latches[0]
        cell = module.instances[latch][0]
        data = connection(text, latch, "D")
        output = connection(text, latch, "Q")
        statement = re.compile(rf"^ {cell} {re.escape(latch)}\s*\([^;]*;", re.M)
        return (statement.sub(f" BUFx2_ASAP7_75t_L {latch} (.A({data}),\n    .Y({output}));", text, count=1),
                f"lockup latch {latch} replaced by a buffer")
    if kind in ("spare-untied", "top-spare-untied"):
        spares = sorted(name for name in module.instances if re.fullmatch(r"spare_\d+_\d+_sdf", name))
        if not spares:
            raise ViewError("no spare flop to break")
        return reconnect(text, spares[0], "SE", connection(text, flops[0], "SE")), f"SE of {spares[0]} on scan_en"
    raise ValueError(kind)


BREAKS = [("swapped", BLOCK), ("cut", BLOCK), ("shift-disabled", BLOCK), ("clock-gate", BLOCK),
          ("spare-untied", BLOCK), ("lockup-bypassed", "fsync_top"), ("top-spare-untied", "fsync_top")]


def run_broken(kind, level, path, seed):
    """Runs the whole check on one broken copy; returns the stages that failed, or None if it passed or crashed."""
    option = "--slice-netlist" if level == BLOCK else "--top-netlist"
    folder = path.parent / kind
    result = subprocess.run([sys.executable, __file__, level, option, str(path), "--seed", str(seed),
                             "--threads", "1", "--out", str(folder)], capture_output=True, text=True)
    (path.parent / f"{kind}.log").write_text(result.stdout + result.stderr)
    shutil.rmtree(folder / level / "obj", ignore_errors=True)
    lines = result.stdout.splitlines()
    failures = [line[5:] for line in lines if line.startswith("FAIL ")]
    stages = set()
    for line in failures:
        if re.search(r" (trace|coverage|count):", line):
            stages.add("trace")
        elif " shift:" in line and re.search(r"mismatch|no shift delay fits|unknown value", line):
            stages.add("shift")
        elif " shift:" not in line:
            stages.add("other")
    finished = any(line.startswith(f"{level}: FAIL") for line in lines)
    if result.returncode != 1 or "Traceback" in result.stderr or not finished or not failures or "other" in stages:
        return None, result.returncode, lines[-1] if lines else result.stderr.strip()[-200:]
    return sorted(stages), result.returncode, failures[0]


def self_test(netlist_paths, seed, threads):
    folder = AREA / "broken"
    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # COPIES
    jobs = []
    for level in sorted({level for _, level in BREAKS}, reverse=True):
        text = netlist_paths[level].read_text()
        names = LEVELS[level]
        modules = {name: read_level(netlist_paths[name], name)[0] for name in names}
        library, _ = build_library(modules, folder / f"models_{level}")
        block_chains = {}
        for name in names:
            block_chains = trace_level(modules[name], library, block_chains if name != BLOCK else {})[0]
        chain = block_chains[0]
        if chain.faults or chain.length < 300:
            raise ViewError(f"chain 0 of {netlist_paths[level]} is not fit to break: {chain.length} flops, "
                          f"{chain.faults[0] if chain.faults else 'too short'}")
        for kind, broken_level in BREAKS:
            if broken_level != level:
                continue
            broken, what = break_netlist(kind, text, modules[level], chain)
            if broken == text:
                raise ViewError(f"{kind}: the copy could not be broken")
            path = folder / f"{kind}.v"
            path.write_text(broken)
            jobs.append((kind, level, path, what))

    # CHECKS
    # One thread each, so that the copies run side by side.
    with ThreadPoolExecutor(max_workers=threads) as pool:
        results = list(pool.map(lambda job: run_broken(job[0], job[1], job[2], seed), jobs))
    caught = 0
    lines = []
    for (kind, level, path, what), (stages, code, detail) in zip(jobs, results):
        if stages:
            caught += 1
            lines.append(f"PASS {kind} ({level}, {what}): the check fails in {' and '.join(stages)}, {detail}")
        else:
            lines.append(f"FAIL {kind} ({level}, {what}): the check did not fail on it as it must "
                         f"(exit {code}, {detail})")
    lines.append(f"self-test: {caught} of {len(jobs)} broken copies caught in {time.time() - started:.0f} s")
    print("\n".join(lines))
    (folder / "figures.txt").write_text("\n".join(lines) + "\n")
    return 0 if caught == len(jobs) == len(BREAKS) else 1


def main():
    parser = argparse.ArgumentParser(description="Traces and shifts every scan chain of the routed netlists.")
    parser.add_argument("levels", nargs="*", help="fsync_slice, fsync_top or both (default)")
    top_option(parser)
    parser.add_argument("--slice-netlist", type=Path, default=ROOT / "build" / "fsync_slice" / "final.v")
    parser.add_argument("--top-netlist", type=Path, help="top netlist instead of the one in --top")
    parser.add_argument("--seed", type=int, default=1, help="stimulus and start state seed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, help="build folder (default build/scan_shift)")
    parser.add_argument("--self-test", action="store_true", help="check broken copies, each of which must fail")
    args = parser.parse_args()
    netlist_paths = {"fsync_slice": args.slice_netlist.resolve(), "fsync_top": (args.top_netlist or args.top.netlist).resolve()}
    unknown = [level for level in args.levels if level not in LEVELS]
    if unknown:
        parser.error(f"unknown level {unknown[0]}")
    started = time.time()
    if args.self_test:
        try:
            return self_test(netlist_paths, args.seed, args.threads)
        except (ViewError, OSError) as error:
            print(f"FAIL self-test: {error}")
            return 1
    passed = True
    figures = []
    for level in args.levels or list(LEVELS):
        folder = (args.out or AREA) / level
        try:
            passed &= check_level(level, netlist_paths, args.seed, args.threads, folder, figures)
        except (ViewError, OSError) as error:
            print(f"FAIL {level}: {error}", flush=True)
            figures.append(f"FAIL {level}: {error}")
            passed = False
    figures.append(f"scan shift: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s")
    print(figures[-1])
    (args.out or AREA).mkdir(parents=True, exist_ok=True)
    ((args.out or AREA) / "figures.txt").write_text("\n".join(figures) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
