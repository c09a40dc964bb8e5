#!/usr/bin/env python3
# Scan chain trace and flush

import argparse
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

CHANNELS = 8
CLK_CHAINS = 5
CHANNEL_RING_CHAIN = 5
TOP_RING_CHAIN = 46
TOP_CLK_CHAINS = range(40, 46)

# Liberty groups of the cell models, each in three threshold voltages
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
LIBERTY_VTS = ("RVT", "LVT", "SLVT")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = ("input", "output", "inout", "wire")

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def stop(message):
    print(f"FAIL scan: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"scan: {message}", flush=True)


class Netlist:
    """A flat netlist as OpenROAD writes it: ports, instances and assigns."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}
        text = pathlib.Path(path).read_text()
        tokens = TOKEN.findall(text)
        self.parse(tokens)
        for inst, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads.setdefault(net, []).append((inst, pin))

    @staticmethod
    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self, tokens):
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expect(value):
            token = take()
            if token != value:
                stop(f"{self.path}: expected '{value}' near token {position}, found '{token}'")

        def bit_range():
            expect("[")
            msb = int(take())
            expect(":")
            lsb = int(take())
            expect("]")
            return msb, lsb

        def reference():
            token = take()
            constant = re.match(r"(\d+)'", token)
            if constant:
                return [None] * int(constant.group(1))
            name = self.identifier(token)
            if position < len(tokens) and tokens[position] == "[":
                take()
                msb = int(take())
                lsb = msb
                if tokens[position] == ":":
                    take()
                    lsb = int(take())
                expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]

        def expression():
            if tokens[position] == ")":
                return []
            if tokens[position] == "{":
                take()
                bits = reference()
                while tokens[position] == ",":
                    take()
                    bits += reference()
                expect("}")
                return bits
            return reference()

        while position < len(tokens):
            token = take()
            if token == "module":
                self.name = take()
                while take() != ";":
                    pass
            elif token == "endmodule":
                break
            elif token in KEYWORDS:
                width = bit_range() if tokens[position] == "[" else None
                names = [self.identifier(take())]
                while tokens[position] == ",":
                    take()
                    names.append(self.identifier(take()))
                expect(";")
                for name in names:
                    if width:
                        self.widths[name] = width
                    if token != "wire":
                        self.ports[name] = token
            elif token == "assign":
                target = reference()
                expect("=")
                source = expression()
                expect(";")
                for bit, (left, right) in enumerate(zip(target, source)):
                    if right is not None:
                        self.instances[f"assign {left}"] = ("assign", {"A": right, "Y": left})
            else:
                master = token
                name = self.identifier(take())
                pins = {}
                expect("(")
                while tokens[position] != ")":
                    expect(".")
                    pin = take()
                    expect("(")
                    bits = expression()
                    expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                    if tokens[position] == ",":
                        take()
                expect(")")
                expect(";")
                self.instances[name] = (master, pins)

    def masters(self):
        return {master for master, _ in self.instances.values()}

    def is_output(self, net):
        return self.ports.get(re.sub(r"\[\d+\]$", "", net)) == "output"


def scan_terminals(netlist, net, inversions=0, depth=0):
    """The scan inputs and output ports that a net reaches through buffers and inverters."""
    found = []
    if netlist.is_output(net) and re.match(r"scan_out\[\d+\]$", net):
        found.append(("port", net, None, inversions))
    if depth > 16:
        return found
    for inst, pin in netlist.loads.get(net, []):
        master, pins = netlist.instances[inst]
        if master.startswith("SDF") and pin == "SI":
            found.append(("flop", inst, None, inversions))
        elif master == "zae_channel" and pin.startswith("scan_in["):
            found.append(("partition", inst, int(pin[8:-1]), inversions))
        elif pin == "A" and (master == "assign" or re.match(r"(BUF|HB)", master)):
            if pins.get("Y"):
                found += scan_terminals(netlist, pins["Y"], inversions, depth + 1)
        elif pin == "A" and master.startswith("INV"):
            if pins.get("Y"):
                found += scan_terminals(netlist, pins["Y"], inversions + 1, depth + 1)
    return found


def trace_chain(netlist, chain, partition_chains=None):
    """Walk a chain from its scan_in port. Returns its segments, the inverters on it and an error, if any."""
    segments = []
    inverters = 0
    net = f"scan_in[{chain}]"
    seen = set()
    where = net
    while True:
        ends = scan_terminals(netlist, net)
        if not ends:
            return segments, inverters, f"broken after {where}: net {net} reaches no scan input or scan_out"
        if len(ends) > 1:
            return segments, inverters, f"forks after {where}: {', '.join(end[1] for end in ends[:4])}"
        kind, name, index, inverted = ends[0]
        inverters += inverted
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return segments, inverters, f"ends on {name}"
            return segments, inverters, None
        if name in seen:
            return segments, inverters, f"loops at {name}"
        seen.add(name)
        master, pins = netlist.instances[name]
        if kind == "flop":
            if "QN" not in pins:
                return segments, inverters, f"{name} ({master}) has no QN output"
            segments.append(("flop", name))
            net = pins["QN"]
            where = name
        else:
            if partition_chains is None or index not in partition_chains:
                return segments, inverters, f"enters {name} on scan_in[{index}], which has no traced chain"
            inner = partition_chains[index]
            if inner["error"]:
                return segments, inverters, f"enters {name} chain {index}, which is broken inside the partition"
            segments.append(("partition", name, index))
            inverters += inner["inverters"]
            net = pins.get(f"scan_out[{index}]")
            where = f"{name}/scan_out[{index}]"
        if net is None:
            return segments, inverters, f"{where} drives no net"


def plant_breaks(path, netlist, breaks, chains):
    """Bypass a flop of a chain in a copy of the netlist: the next flop takes the bypassed flop's scan input."""
    text = pathlib.Path(path).read_text()
    for fault in breaks:
        flops = chains[fault["chain"]]["flops"]
        victim, after = flops[fault["position"] - 1], flops[fault["position"]]
        source = netlist.instances[victim][1]["SI"]
        bus = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\[\d+\]$", source)
        plain = re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", source) or (bus and bus.group(1) in netlist.widths)
        written = source if plain else f"\\{source} "
        name = re.escape(after if re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", after) else f"\\{after} ")
        match = re.search(rf"\s{name}\s*\(", text)
        if not match:
            stop(f"case: flop {after} not found in {path}")
        end = text.index(";", match.end())
        statement = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({written})", text[match.end():end])
        text = text[:match.end()] + statement + text[end:]
        progress(f"planted: chain {fault['chain']} flop {fault['position']} ({after}) now bypasses {victim}")
    pathlib.Path(path).write_text(text)


def load_report(path):
    """A stitch report, with the database's escapes taken out of the flop names as the netlist writes them."""
    chains = json.loads(pathlib.Path(path).read_text())
    if not chains.get("inverting_stages"):
        stop(f"{path} does not state that its stages invert")
    for entry in chains["chains"]:
        entry["flops"] = [re.sub(r"\\(.)", r"\1", name) for name in entry["flops"]]
        if len(entry["flops"]) != entry["length"]:
            stop(f"{path}: chain {entry['chain']} lists {len(entry['flops'])} flops for a length of {entry['length']}")
    return chains


def flop_names(segments):
    return [segment[1] for segment in segments if segment[0] == "flop"]


def check_channel(netlist, chains, label):
    """Trace every chain of a partition netlist against its stitch report."""
    traced = {}
    for entry in chains:
        chain = entry["chain"]
        segments, inverters, error = trace_chain(netlist, chain)
        names = flop_names(segments)
        traced[chain] = {"length": len(names), "inverters": inverters, "error": error}
        if error:
            report(f"{label} {chain} trace", False, f"{error}, {len(names)} flops traced of {entry['length']}")
        elif names != entry["flops"]:
            first = next((k for k, (a, b) in enumerate(zip(names, entry["flops"])) if a != b), min(len(names), entry["length"]))
            report(f"{label} {chain} trace", False,
                   f"{len(names)} flops, the report lists {entry['length']}, first difference at position {first}")
        else:
            report(f"{label} {chain} trace", True, f"{len(names)} flops in the report's order, {inverters} inverters")
    return traced


def check_top(netlist, top_chains, channel_traced, channel_length):
    """Trace the top's chains through the partitions and compare them with both stitch reports."""
    listed = {entry["chain"]: entry for entry in top_chains}
    expected = {}
    inverters = {}
    visits = {}
    for chain in range(TOP_RING_CHAIN + 1):
        segments, inverted, error = trace_chain(netlist, chain, channel_traced)
        inverters[chain] = inverted if not error else 0
        own = flop_names(segments)
        entered = [(segment[1], segment[2]) for segment in segments if segment[0] == "partition"]
        for visit in entered:
            visits.setdefault(visit, []).append(chain)
        length = len(own) + sum(channel_length[index] for _, index in entered)

        # expected structure: chains 0 to 39 cross one partition chain, 40 to 45 are the top's own, 46 is the ring
        if chain < CHANNELS * CLK_CHAINS:
            want_parts = [(f"u_channel_{chain // CLK_CHAINS}", chain % CLK_CHAINS)]
            want_flops = []
        elif chain in TOP_CLK_CHAINS:
            want_parts = []
            want_flops = listed[chain]["flops"] if chain in listed else None
        else:
            want_parts = [(f"u_channel_{index}", CHANNEL_RING_CHAIN) for index in range(CHANNELS)]
            want_flops = listed[chain]["flops"] if chain in listed else None
        expected[chain] = sum(channel_length[index] for _, index in want_parts) + len(want_flops or [])
        if want_flops is None:
            report(f"chain {chain} trace", False, "the top's stitch report does not list this chain")
            continue
        if chain == TOP_RING_CHAIN and listed[chain]["scan_in"] != f"u_channel_{CHANNELS - 1}/scan_out[{CHANNEL_RING_CHAIN}]":
            report(f"chain {chain} trace", False, f"the report starts the top's part at {listed[chain]['scan_in']}")
            continue
        if error:
            report(f"chain {chain} trace", False, f"{error}, {length} flops traced of {expected[chain]}")
        elif entered != want_parts or own != want_flops:
            report(f"chain {chain} trace", False,
                   f"crosses {entered} with {len(own)} top flops, expected {want_parts} with {len(want_flops)}")
        else:
            where = ", ".join(f"{inst} chain {index}" for inst, index in entered) or "the top only"
            report(f"chain {chain} trace", True, f"{length} flops through {where}, {inverted} inverters")
    repeated = {visit: chains for visit, chains in visits.items() if len(chains) > 1}
    report("partition chains", not repeated and len(visits) == CHANNELS * (CLK_CHAINS + 1),
           f"{len(visits)} partition chains crossed once of {CHANNELS * (CLK_CHAINS + 1)}"
           + (f", repeated {repeated}" if repeated else ""))
    return expected, inverters


def build_models(netlists, work, flow_home):
    """Cell modules from the Liberty views, a clock gate model and empty physical cells."""
    libraries = []
    for vt in LIBERTY_VTS:
        for group in LIBERTY_GROUPS:
            found = sorted(pathlib.Path(flow_home, "platforms/asap7/lib/NLDM").glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
            if not found:
                stop(f"no Liberty view of {group} {vt} under {flow_home}")
            libraries.append(found[0])
    cells = work / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries) + f" write_verilog -noattr {cells}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not cells.exists():
        stop(f"yosys could not read the Liberty views: {result.stderr.strip()[-400:]}")
    known = set(re.findall(r"^module (\S+?)\(", cells.read_text(), re.M))

    # Yosys leaves the clock gates out, so model each as a latch on the low phase.
    extra = []
    used = set().union(*(netlist.masters() for netlist in netlists)) - {"assign", "zae_channel", "fakeram_256x128"}
    for master in sorted(used - known):
        connected = any(pins for netlist in netlists for m, pins in netlist.instances.values() if m == master)
        if master.startswith("ICG"):
            extra.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  logic enable_latched;\n"
                         "  always_latch if (!CLK) enable_latched = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latched;\nendmodule\n")
        elif not connected:
            extra.append(f"module {master};\nendmodule\n")
        else:
            stop(f"no model for cell {master}")
    models = work / "models.v"
    models.write_text("\n".join(extra))
    progress(f"{len(known)} cell modules from {len(libraries)} Liberty views, {len(extra)} more written")
    return [cells, models]


def flush(args, root, work, level, sources, expected, inverters):
    """Compile the bench, shift a random pattern through every chain and compare what comes out."""
    chains = len(expected)
    longest = max(expected.values())
    cycles = 2 * longest + 32
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
    pattern_path = work / "pattern.txt"
    pattern_path.write_text("".join("".join(str(row[c]) for c in reversed(range(chains))) + "\n" for row in pattern))

    bench = f"scan_{level}_tb"
    sources = [root / "rtl/zae_pkg.sv", root / "tests/xprop_tb_pkg.sv", root / "tb/models/fakeram_256x128.sv",
               *sources, root / "tests/scan_shifter.sv", root / f"tests/{bench}.sv"]
    for path in sources:
        if not pathlib.Path(path).exists():
            stop(f"missing input {path}")
    if not shutil.which("verilator"):
        stop("verilator is not on PATH")
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", bench,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", str(objects), "-o", "sim"]

    # Build the partition once as a block of its own. Flattened eight times, the top took 25 minutes to convert.
    if level == "top":
        config = work / "hierarchy.vlt"
        config.write_text('`verilator_config\nhier_block -module "zae_channel"\n')
        command += ["--hierarchical", str(config)]
    command += [str(path) for path in sources]
    progress(f"compiling {bench} with Verilator on {args.threads} threads")
    start = time.time()
    with open(work / "compile.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        stop(f"Verilator failed, see {work / 'compile.log'}")
    compile_time = time.time() - start
    progress(f"compiled in {compile_time:.0f} s")

    trace_path = work / "trace.txt"
    trace_path.unlink(missing_ok=True)
    progress(f"shifting {cycles} cycles at 100 MHz, seed {args.seed}")
    start = time.time()
    result = subprocess.run([str(objects / "sim"), f"+pattern={pattern_path}", f"+trace={trace_path}", f"+cycles={cycles}",
                             "+verilator+rand+reset+2", f"+verilator+seed+{args.seed + 1}"], text=True,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    print(result.stdout, end="", flush=True)
    run_time = time.time() - start
    if result.returncode != 0 or not trace_path.exists():
        stop(f"the simulation failed with status {result.returncode}")
    rows = trace_path.read_text().split()
    if len(rows) != cycles + 1 or any(len(row) != chains for row in rows):
        stop(f"the trace has {len(rows)} samples, expected {cycles + 1} of {chains} bits")
    progress(f"simulated in {run_time:.1f} s")

    # The sample after k shift edges holds the bit that entered k - length edges before, inverted once a stage.
    for chain in sorted(expected):
        column = chains - 1 - chain
        sent = [str(row[chain]) for row in pattern]
        seen = [row[column] for row in rows]
        length = expected[chain]
        invert = (length + inverters[chain]) % 2
        flip = {"0": "1", "1": "0"}

        def mismatches(delay, inverted, first_only=False):
            wrong = []
            for k in range(delay, cycles + 1):
                if seen[k] != (flip[sent[k - delay]] if inverted else sent[k - delay]):
                    wrong.append(k)
                    if first_only:
                        break
            return wrong

        wrong = mismatches(length, invert)
        checked = cycles + 1 - length
        if not wrong:
            report(f"chain {chain} flush", True, f"length {length}, {'inverted' if invert else 'true'}, "
                   f"{checked} pattern bits out intact")
            continue

        # find the length at which the pattern does come out, if any
        measured = None
        for delay in range(1, cycles - 63):
            for inverted in (0, 1):
                if not mismatches(delay, inverted, first_only=True):
                    measured = (delay, inverted)
                    break
            if measured:
                break
        found = (f"the pattern comes out after {measured[0]} shifts, {'inverted' if measured[1] else 'true'}"
                 if measured else "the pattern does not come out at any length")
        report(f"chain {chain} flush", False,
               f"expected length {length}, {'inverted' if invert else 'true'}: {len(wrong)} of {checked} bits wrong, {found}")
    return compile_time, run_time, cycles


def main():
    parser = argparse.ArgumentParser(description="Trace and flush the scan chains of a stitched netlist")
    parser.add_argument("--level", choices=("channel", "top"), required=True)
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--channel-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", help="plant the faults of this case in copies of the netlists")
    args = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # check the inputs
    inputs = [args.channel_netlist, args.channel_chains]
    if args.level == "top":
        if not args.top_netlist or not args.top_chains:
            stop("the top needs --top-netlist and --top-chains")
        inputs += [args.top_netlist, args.top_chains]
    for path in inputs:
        if not pathlib.Path(path).is_file():
            stop(f"missing input {path}")
    channel_report = load_report(args.channel_chains)
    channel_chains = {entry["chain"]: entry for entry in channel_report["chains"]}
    if sorted(channel_chains) != list(range(CLK_CHAINS + 1)):
        stop(f"{args.channel_chains} lists chains {sorted(channel_chains)}, expected 0 to {CLK_CHAINS}")

    # copy the netlists, planting the case's faults
    case = json.loads(pathlib.Path(args.case).read_text())[args.level] if args.case else {}
    channel_path = work / "zae_channel.v"
    shutil.copyfile(args.channel_netlist, channel_path)
    progress(f"reading {args.channel_netlist}")
    channel = Netlist(channel_path)
    if case.get("channel"):
        plant_breaks(channel_path, channel, case["channel"], channel_chains)
        channel = Netlist(channel_path)
    progress(f"{channel.name}: {len(channel.instances)} instances and assigns")

    # trace the partition's chains
    channel_traced = check_channel(channel, channel_report["chains"],
                                   "chain" if args.level == "channel" else "partition chain")
    channel_length = {chain: entry["length"] for chain, entry in channel_chains.items()}
    netlists = [channel]
    if args.level == "channel":
        expected = dict(channel_length)
        inverters = {chain: channel_traced[chain]["inverters"] for chain in expected}
        sources = [channel_path]
    else:
        top_report = load_report(args.top_chains)
        top_path = work / "zae_top.v"
        shutil.copyfile(args.top_netlist, top_path)
        progress(f"reading {args.top_netlist}")
        top = Netlist(top_path)
        if case.get("top"):
            plant_breaks(top_path, top, case["top"], {entry["chain"]: entry for entry in top_report["chains"]})
            top = Netlist(top_path)
        progress(f"{top.name}: {len(top.instances)} instances and assigns")
        expected, inverters = check_top(top, top_report["chains"], channel_traced, channel_length)
        netlists.append(top)
        sources = [channel_path, top_path]

    # flush every chain
    sources = build_models(netlists, work, flow_home) + sources
    compile_time, run_time, cycles = flush(args, root, work, args.level, sources, expected, inverters)

    print(f"scan: {args.level}, {len(expected)} chains, longest {max(expected.values())} flops, {cycles} shift cycles, "
          f"compile {compile_time:.0f} s, simulation {run_time:.1f} s, total {time.time() - started:.0f} s", flush=True)
    if failures:
        print(f"scan: FAIL, {len(failures)} checks failed: {', '.join(failures)}", flush=True)
        sys.exit(1)
    print(f"scan: PASS, every chain traced and flushed", flush=True)


if __name__ == "__main__":
    main()
