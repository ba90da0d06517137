#!/usr/bin/env python3
"""Scan shift through every chain of a grk_tile or grk_top netlist."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.v")
STUBS = os.path.join(ROOT, "tests", "scan", "sram_stubs.v")
NOISE = "scan_shift_noise"

HEADER = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) (.+)$")
TOP_ENDS = re.compile(r"^scan_in\[(\d+)\] -> (\S+) scan_in\[(\d+)\] -> scan_out\[(\d+)\]$")
TILE_ENDS = re.compile(r"^scan_in\[(\d+)\] -> scan_out\[(\d+)\]$")
KIT_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
KIT_BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)\b.*?^\s*end\1\b", re.M | re.S)
KIT_OUTPUT = re.compile(r"^\s*output\s+([\w\s,]+);", re.M)
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][\w]+|\d+|\S", re.S)

# The kit's flop state is a UDP that updates at once, so in a zero-delay run a flop behind
# clock gates or clock buffers can take its neighbour's new value (Verilator does). We
# swap it for a non-blocking register, which samples on the same edge in every simulator.
KIT_FLOP_STATE = re.compile(r"altos_dff \((\w+), notifier, (\w+), (\w+), (\w+)\);")
FLOP_STATE = "reg \\1_state;\n\talways @(posedge \\2) \\1_state <= \\3;\n\tassign \\1 = \\1_state;"

# Flop and clock gate pins that shift mode never needs, since SE selects SI and
# forces the clock gates on
UNOBSERVED_PINS = {"D", "ENA"}

# Extra cycles beyond twice the longest chain, and the shortest window in which
# a delay may be claimed as a chain's length
MARGIN = 256
MIN_WINDOW = 128


class CheckError(Exception):
    pass


# Chain files

def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"chain file {path} not found")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = HEADER.match(line)
            if match:
                index, clock, count, ends = match.groups()
                if int(index) != len(chains):
                    raise CheckError(f"{path}:{number}: chain {index} out of order")
                chains.append({"index": int(index), "clock": clock, "count": int(count),
                               "ends": ends, "flops": []})
            elif line.startswith("  ") and line.strip() and chains:
                chains[-1]["flops"].append(line.strip())
            else:
                raise CheckError(f"{path}:{number}: cannot parse '{line}'")
    if not chains:
        raise CheckError(f"{path} holds no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["count"]:
            raise CheckError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} "
                             f"flops against a count of {chain['count']}")
    return chains


def expected_lengths(level, chains, tile_chains):
    lengths = []
    for chain in chains:
        index = chain["index"]
        match = TILE_ENDS.match(chain["ends"])
        if match:
            if int(match.group(1)) != index or int(match.group(2)) != index:
                raise CheckError(f"chain {index} runs '{chain['ends']}'")
            lengths.append(chain["count"])
            continue
        match = TOP_ENDS.match(chain["ends"])
        if level != "grk_top" or not match or int(match.group(1)) != index or int(match.group(4)) != index:
            raise CheckError(f"chain {index}: cannot parse '{chain['ends']}'")
        side = int(match.group(3))
        if side >= len(tile_chains):
            raise CheckError(f"chain {index}: the tile has no chain {side}")
        lengths.append(chain["count"] + tile_chains[side]["count"])
    return lengths


# Kit cell models

def read_kit():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(folder, "empty.v"))
    if len(sources) < 6 or not all(os.path.isfile(source) for source in sources):
        raise CheckError(f"kit cell models not found in {folder}")
    modules = {}
    primitives = {}
    for source in sources:
        with open(source) as handle:
            for match in KIT_BLOCK.finditer(handle.read()):
                target = modules if match.group(1) == "module" else primitives
                target.setdefault(match.group(2), match.group(0).strip())
    return modules, primitives


def kit_base(master):
    match = KIT_NAME.match(master)
    return match.group(1) if match else None


def kit_outputs(modules, master):
    text = modules.get(f"{kit_base(master)}_ASAP7_75t_R")
    if text is None:
        raise CheckError(f"no kit model for {master}")
    outputs = set()
    for group in KIT_OUTPUT.findall(text):
        outputs.update(name.strip() for name in group.split(","))
    return outputs, "altos_" in text


def write_cell_models(masters, modules, primitives, path):
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the kit's RVT models\n")
        handle.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for master in sorted(masters):
            base = kit_base(master)
            if f"{base}_ASAP7_75t_R" not in modules:
                raise CheckError(f"no kit model for {master}")
            text = modules[f"{base}_ASAP7_75t_R"].replace(f"{base}_ASAP7_75t_R", master, 1)
            text, swapped = KIT_FLOP_STATE.subn(FLOP_STATE, text)
            if swapped > 1 or (swapped == 0 and "altos_dff (" in text):
                raise CheckError(f"cannot replace the flop state of {master}")
            handle.write("`celldefine\n" + text + "\n`endcelldefine\n\n")


# Netlists as OpenROAD writes them, one module per file with named pins

def tokenize(text):
    return [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)
            if not match.group(0).startswith(("//", "/*"))]


def net_bits(tokens, vectors):
    bits = []
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word in "{},":
            position += 1
            continue
        if "'" in word or word.isdigit():
            bits.append(None)
            position += 1
            continue
        if position + 2 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == "]":
                bits.append(f"{word}[{tokens[position + 2]}]")
                position += 4
                continue
            if tokens[position + 3] == ":" and tokens[position + 5] == "]":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
                position += 6
                continue
            raise CheckError(f"cannot parse net {' '.join(tokens)}")
        if word in vectors:
            high, low = vectors[word]
            step = -1 if high >= low else 1
            bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(word)
        position += 1
    return bits


def parse_netlist(path, text):
    tokens = tokenize(text)
    words = [token[0] for token in tokens]
    if words.count("module") != 1 or words.count("endmodule") != 1 or words[0] != "module":
        raise CheckError(f"{path} must hold exactly one module")
    module = {"name": words[1], "text": text, "directions": {}, "vectors": {}, "instances": [],
              "assigns": [], "header_end": None, "declarations": []}

    statement = []
    for token in tokens[:words.index("endmodule")]:
        if token[0] != ";":
            statement.append(token)
            continue
        body = [word for word, _, _ in statement]
        start, end = statement[0][1], token[2]
        if body[0] == "module":
            module["header_end"] = end
        elif body[0] in ("input", "output", "inout", "wire"):
            module["declarations"].append((start, end))
            names = body[1:]
            if names and names[0] == "[":
                declared_range = (int(names[1]), int(names[3]))
                names = names[5:]
            else:
                declared_range = None
            for name in names:
                if name == ",":
                    continue
                if declared_range:
                    module["vectors"][name] = declared_range
                if body[0] != "wire":
                    module["directions"][name] = body[0]
        elif body[0] == "assign":
            equal = body.index("=")
            module["assigns"].append({"outputs": body[1:equal], "inputs": body[equal + 1:],
                                      "span": (start, end)})
        elif len(body) > 3 and body[2] == "(" and body[-1] == ")":
            module["instances"].append({"master": body[0], "name": body[1], "tokens": body[3:-1],
                                        "span": (start, end), "open": statement[2][2]})
        else:
            raise CheckError(f"{path}: cannot parse '{' '.join(body[:6])} ...'")
        statement = []
    for assign in module["assigns"]:
        assign["outputs"] = net_bits(assign["outputs"], module["vectors"])
        assign["inputs"] = net_bits(assign["inputs"], module["vectors"])
    for instance in module["instances"]:
        try:
            instance["pins"] = pin_map(instance["tokens"], module["vectors"], instance["name"])
        except IndexError:
            raise CheckError(f"{path}: cannot parse the pins of {instance['name']}")
        del instance["tokens"]
    return module


def pin_map(tokens, vectors, name):
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise CheckError(f"cannot parse the pins of {name}")
        depth = 1
        end = position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        pins[tokens[position + 1]] = net_bits(tokens[position + 3:end - 1], vectors)
        position = end
    return pins


# Scan cone
# We keep only the cells that reach a flop's SI, SE or CLK pin or a scan output, which
# keeps the top's build to a few minutes. Every net that a cut cell
# drove into a kept one takes a noise input instead (X under Icarus, a new random bit
# every cycle under Verilator), so a cut path that did matter still fails the check.

def prune(module, kit_modules, macros):
    drivers = {}
    cells = []
    kinds = {}
    for instance in module["instances"]:
        master = instance["master"]
        if master in macros:
            outputs, observed = macros[master]
            sequential = False
        elif kit_base(master):
            if master not in kinds:
                kinds[master] = kit_outputs(kit_modules, master)
            outputs, sequential = kinds[master]
            observed = {pin for pin in instance["pins"] if not (sequential and pin in UNOBSERVED_PINS)}
        else:
            raise CheckError(f"no model for {master} ({instance['name']})")
        inputs = []
        for pin, bits in instance["pins"].items():
            if pin in outputs:
                for bit in bits:
                    if bit:
                        drivers[bit] = len(cells)
            elif pin in observed:
                inputs.extend(bit for bit in bits if bit)
        cells.append({"instance": instance, "inputs": inputs, "sequential": sequential})
    for assign in module["assigns"]:
        for bit in assign["outputs"]:
            drivers[bit] = len(cells)
        cells.append({"assign": assign, "inputs": [bit for bit in assign["inputs"] if bit],
                      "sequential": False})

    kept = set()
    if module["directions"].get("scan_out") != "output" or "scan_out" not in module["vectors"]:
        raise CheckError(f"{module['name']} has no scan_out bus")
    high, low = module["vectors"]["scan_out"]
    pending = [f"scan_out[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    for index, cell in enumerate(cells):
        if cell["sequential"]:
            kept.add(index)
            pending.extend(cell["inputs"])
    needed = set()
    while pending:
        bit = pending.pop()
        if bit in needed:
            continue
        needed.add(bit)
        driver = drivers.get(bit)
        if driver is not None and driver not in kept:
            kept.add(driver)
            pending.extend(cells[driver]["inputs"])

    # Nets that a cut cell drove into a kept cell or a port take the noise
    loads = set()
    for index in kept:
        cell = cells[index]
        if "instance" in cell:
            for bits in cell["instance"]["pins"].values():
                loads.update(bit for bit in bits if bit)
        else:
            loads.update(bit for bit in cell["assign"]["inputs"] if bit)
    for name, direction in module["directions"].items():
        if direction == "output":
            loads.update(net_bits([name], module["vectors"]))
    noisy = sorted(bit for bit in loads if bit in drivers and drivers[bit] not in kept)
    live_inputs = set()
    for name, direction in module["directions"].items():
        if direction == "input" and any(bit in needed for bit in net_bits([name], module["vectors"])):
            live_inputs.add(name)
    return [cells[index] for index in sorted(kept)], noisy, live_inputs, len(cells)


def write_cone(module, kept, noisy, pruned_modules, path):
    text = module["text"]
    header = text[:module["header_end"]]
    header = header.replace("(", f"({NOISE},\n    ", 1)
    lines = [header, f"\n input {NOISE};\n"]
    lines.extend(" " + text[start:end] + "\n" for start, end in module["declarations"])
    for cell in kept:
        start, end = (cell["instance"] if "instance" in cell else cell["assign"])["span"]
        statement = text[start:end]
        if "instance" in cell and cell["instance"]["master"] in pruned_modules:
            cut = cell["instance"]["open"] - start
            statement = statement[:cut] + f".{NOISE}({NOISE}),\n    " + statement[cut:]
        lines.append(" " + statement + "\n")
    for bit in noisy:
        name = bit + " " if bit.startswith("\\") else bit
        lines.append(f" assign {name} = {NOISE};\n")
    lines.append("endmodule\n")
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py: the scan cone of " + module["name"] + "\n")
        handle.write("".join(lines))


# Faults for the bad-input run

def verilog_name(odb_name):
    name = re.sub(r"\\(.)", r"\1", odb_name)
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


def find_si(text, flop):
    pattern = re.compile(r"^\s*SDFH\w+\s+" + re.escape(verilog_name(flop).rstrip()) +
                         r"\s+\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"flop {flop} not found in the netlist")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    if not pin:
        raise CheckError(f"flop {flop} has no SI connection")
    start = match.start(1) + pin.start(1)
    return start, start + len(pin.group(1)), pin.group(1)


def inject(text, chains, kind, index):
    if index >= len(chains):
        raise CheckError(f"no chain {index} to take a fault")
    chain = chains[index]["flops"]
    flop = chain[len(chain) // 2]
    start, end, net = find_si(text, flop)
    if kind == "invert":
        text = text[:start] + "scan_shift_flip" + text[end:]
        cell = (" wire scan_shift_flip;\n"
                f" INVx1_ASAP7_75t_L scan_shift_flip_inv (.A({net}), .Y(scan_shift_flip));\n")
        text = text.replace("endmodule", cell + "endmodule")
        return text, f"SI of {flop} in chain {index} through an added inverter"
    if kind == "open":
        return text[:start] + text[end:], f"SI of {flop} in chain {index} left open"
    other = chains[(index + 1) % len(chains)]["flops"]
    partner = other[len(other) // 2]
    other_start, other_end, other_net = find_si(text, partner)
    for edit_start, edit_end, replacement in sorted([(start, end, other_net),
                                                      (other_start, other_end, net)], reverse=True):
        text = text[:edit_start] + replacement + text[edit_end:]
    return text, f"SI of {flop} in chain {index} swapped with SI of {partner}"


# Simulation and results

def run(command, log, timeout):
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")
    return time.monotonic() - started


# Bit t of each number is cycle t, for the values and for which of them are 0 or 1
def read_trace(path, chains, cycles):
    if not os.path.isfile(path):
        raise CheckError(f"{path} not written")
    with open(path) as handle:
        lines = handle.read().split()
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        raise CheckError(f"{path} holds {len(lines)} lines, {cycles} of {chains} bits expected")
    values = [0] * chains
    known = [0] * chains
    for cycle, line in enumerate(lines):
        for index in range(chains):
            bit = line[chains - 1 - index]
            if bit in "01":
                known[index] |= 1 << cycle
                values[index] |= int(bit) << cycle
            elif bit not in "xXzZ":
                raise CheckError(f"{path}: cannot parse '{line}'")
    return values, known


def matches(sent, seen, known, cycles):
    every = (1 << cycles) - 1
    found = []
    for delay in range(1, cycles - MIN_WINDOW + 1):
        span = every >> delay << delay
        if span & ~known:
            continue
        difference = (seen ^ (sent << delay)) & span
        if difference == 0:
            found.append(f"{delay}")
        elif difference == span:
            found.append(f"{delay}i")
    return found


def judge(index, sent, seen, known, length, cycles):
    window = ((1 << cycles) - 1) >> length << length
    unknown = bin(window & ~known).count("1")
    difference = (seen ^ (sent[index] << length)) & window
    inverts = length % 2 == 1
    found = matches(sent[index], seen, known, cycles)

    if unknown:
        result = f"FAIL X or Z in {unknown} of {cycles - length} cycles"
    elif difference == (window if inverts else 0):
        result = "pass"
    elif difference == (0 if inverts else window):
        result = "FAIL inverted"
    elif found:
        result = f"FAIL length {found[0].rstrip('i')}"
    else:
        result = "FAIL no delay matches"
        for other in range(len(sent)):
            crossed = matches(sent[other], seen, known, cycles) if other != index else []
            if crossed:
                result = f"FAIL carries chain {other} at {crossed[0]}"
                break
    return ",".join(found) or "none", result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["grk_tile", "grk_top"], required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--tile-netlist", help="the tile's netlist, for grk_top")
    parser.add_argument("--chains", required=True, help="the level's chain file")
    parser.add_argument("--tile-chains", help="the tile's chain file, for grk_top")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the scan cone")
    parser.add_argument("--inject", choices=["invert", "swap", "open"], help="fault to put in a copy of the netlist")
    parser.add_argument("--inject-chain", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build threads")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()

    try:
        tools = ["iverilog", "vvp"] if args.simulator == "icarus" else ["verilator"]
        for tool in tools:
            if not shutil.which(tool):
                raise CheckError(f"{tool} not found")
        netlists = [args.netlist]
        tile_chains = []
        if args.level == "grk_top":
            if not args.tile_netlist or not args.tile_chains:
                raise CheckError("grk_top needs --tile-netlist and --tile-chains")
            netlists.append(args.tile_netlist)
            tile_chains = read_chains(args.tile_chains)
        for netlist in netlists:
            if not os.path.isfile(netlist):
                raise CheckError(f"netlist {netlist} not found")
        chains = read_chains(args.chains)
        lengths = expected_lengths(args.level, chains, tile_chains)
        kit_modules, kit_primitives = read_kit()

        shutil.rmtree(args.out, ignore_errors=True)
        os.makedirs(args.out)
        texts = []
        for netlist in netlists:
            with open(netlist) as handle:
                texts.append(handle.read())
        if args.inject:
            texts[0], fault = inject(texts[0], chains, args.inject, args.inject_chain)
            netlists[0] = os.path.join(args.out, "faulty_" + os.path.basename(netlists[0]))
            with open(netlists[0], "w") as handle:
                handle.write(texts[0])
        modules = [parse_netlist(path, text) for path, text in zip(netlists, texts)]

        # The tile first, so that the top knows which tile pins its cone reaches
        stub_outputs = {"fakeram7_256x256": {"rd_out"}, "fakeram_256x128": {"rd_out"}}
        macros = {name: (outputs, set()) for name, outputs in stub_outputs.items()}
        sources = [BENCH, STUBS]
        masters = set()
        pruned_names = {module["name"] for module in modules}
        kept_count = total_count = 0
        for module in reversed(modules):
            for instance in module["instances"]:
                if kit_base(instance["master"]):
                    masters.add(instance["master"])
            path = os.path.join(args.out, module["name"] + (".v" if args.full else "_cone.v"))
            if args.full:
                with open(path, "w") as handle:
                    handle.write(module["text"])
            else:
                kept, noisy, live_inputs, total = prune(module, kit_modules, macros)
                write_cone(module, kept, noisy, pruned_names, path)
                kept_count += len(kept)
                total_count += total
                outputs = {name for name, direction in module["directions"].items() if direction == "output"}
                macros[module["name"]] = (outputs, live_inputs)
            sources.append(path)
        models = os.path.join(args.out, "cells.v")
        write_cell_models(masters, kit_modules, kit_primitives, models)
        sources.insert(2, models)

        count = len(chains)
        cycles = 2 * max(lengths) + MARGIN
        generator = random.Random(args.seed)
        sent = [generator.getrandbits(cycles) for _ in range(count)]
        pattern = os.path.join(args.out, "pattern.txt")
        with open(pattern, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(sent[index] >> cycle & 1) for index in reversed(range(count))) + "\n")

        trace = os.path.join(args.out, "trace.txt")
        defines = ["-DGRK_TOP"] if args.level == "grk_top" else []
        if not args.full:
            defines.append("-DSCAN_SHIFT_CONE")
        if args.simulator == "icarus":
            image = os.path.join(args.out, "scan_shift.vvp")
            build = ["iverilog", "-g2012", "-s", "scan_shift_tb", *defines,
                     f"-Pscan_shift_tb.CHAINS={count}", f"-Pscan_shift_tb.CYCLES={cycles}",
                     f"-Pscan_shift_tb.SEED={args.seed}", "-o", image, *sources]
            simulate = ["vvp", "-n", image]
        else:
            # The C++ is built at -O0 and without the DFG pass, which saves most of the
            # build on a gate netlist and costs little in the run
            objects = os.path.join(args.out, "obj_dir")
            build = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--Mdir", objects,
                     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-fno-dfg",
                     "--x-assign", "unique", "--x-initial", "unique",
                     "-Wno-fatal", "-Wno-SPECIFYIGN", "-Wno-PINMISSING", "-Wno-TIMESCALEMOD",
                     "--top-module", "scan_shift_tb", *defines,
                     f"-GCHAINS={count}", f"-GCYCLES={cycles}", f"-GSEED={args.seed}", *sources]
            simulate = [os.path.join(objects, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                        f"+verilator+seed+{args.seed}"]
        build_time = run(build, os.path.join(args.out, "build.log"), args.timeout)
        run_time = run([*simulate, f"+pattern={pattern}", f"+trace={trace}"],
                       os.path.join(args.out, "run.log"), args.timeout)
        seen, known = read_trace(trace, count, cycles)
    except (CheckError, OSError) as error:
        print(f"scan shift {args.level}: ERROR {error}")
        return 2

    scope = "every cell" if args.full else f"scan cone of {kept_count} of {total_count} netlist cells"
    lines = [f"scan shift {args.level}: {', '.join(netlists)}",
             f"{args.simulator}, {scope}, {count} chains, {cycles} cycles, "
             f"build {build_time:.1f} s, run {run_time:.1f} s",
             *([f"fault: {fault}"] if args.inject else []),
             "",
             "chain  expected  inverts  found          result"]
    failures = 0
    for index in range(count):
        found, result = judge(index, sent, seen[index], known[index], lengths[index], cycles)
        failures += result != "pass"
        inverts = "yes" if lengths[index] % 2 else "no"
        lines.append(f"{index:5}  {lengths[index]:8}  {inverts:7}  {found:13}  {result}")
    lines.append("")
    lines.append(f"scan shift {args.level}: {count - failures} pass, {failures} fail")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("scan shift: ERROR the script failed")
        sys.exit(2)
