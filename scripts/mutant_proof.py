#!/usr/bin/env python3
"""Prove a mutant of the RTL equivalent to the original by k-induction on a miter of the two, or show
that the two part (make mutant-proofs). The mutants, their settings and lemmas are in
scripts/mutant_proofs.json."""
import argparse
import fnmatch
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

SPEC = Path(__file__).with_name("mutant_proofs.json")

# SRAM macros and the roles of their pins
MACROS = {
    "fakeram_256x128": {"clk": "clk", "ce": "ce_in", "we": "we_in", "addr": "addr_in", "wdata": "wd_in",
                        "rdata": "rd_out", "addr_bits": 8, "data_bits": 128},
    "fakeram_32x46": {"clk": "clk", "ce": "ce_in", "we": "we_in", "addr": "addr_in", "wdata": "wd_in",
                      "rdata": "rd_out", "addr_bits": 5, "data_bits": 46},
}


def fail(message):
    print(f"mutant-proof: {message}", file=sys.stderr)
    sys.exit(1)


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def design_files(design):
    files = json.loads(Path(design).read_text()).get("files") or []
    if not files:
        fail(f"{design}: no RTL files")
    for name in files:
        if not Path(name).is_file():
            fail(f"{design}: missing {name}")
    return files


def apply_edit(folder, edit):
    path = folder / edit["file"]
    lines = path.read_text().splitlines(keepends=True)
    index = edit["line"] - 1
    if index >= len(lines) or lines[index].count(edit["from"]) != 1:
        fail(f"{edit['file']}:{edit['line']} does not hold '{edit['from']}' exactly once")
    lines[index] = lines[index].replace(edit["from"], edit["to"])
    path.write_text("".join(lines))
    return lines[index].strip()


def macro_stubs(path):
    text = []
    for name, pins in MACROS.items():
        text.append(f"(* blackbox *)\nmodule {name} (input {pins['clk']}, input {pins['ce']}, input {pins['we']}, "
                    f"input [{pins['addr_bits'] - 1}:0] {pins['addr']}, input [{pins['data_bits'] - 1}:0] "
                    f"{pins['wdata']}, output [{pins['data_bits'] - 1}:0] {pins['rdata']});\nendmodule\n")
    path.write_text("".join(text))


def cut(folder, files, top, stubs, name):
    """Flat design with its flip-flops and macros turned into ports, as JSON and RTLIL"""
    script = "\n".join([
        f"read_verilog -sv -lib {stubs}",
        f"read_slang --top {top} --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing "
        f"--ignore-assertions {' '.join(files)}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory_map",
        "opt_clean",
        "dffunmap",
        "opt_clean -purge",
        "setundef -zero",
        f"write_json {name}.before.json",
        "expose -dff -evert-dff",
        "expose -evert " + " ".join(f"t:{macro}" for macro in MACROS),
        "opt_clean",
        f"rename {top} {name}",
        f"write_json {name}.json",
        f"write_rtlil {name}.il",
    ])
    (folder / f"{name}.ys").write_text(script + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{name}.log", "-s", f"{name}.ys"], cwd=folder,
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"Yosys could not read the {name} design (see {folder / (name + '.log')})")

    # Every flip-flop bit must have become exactly one state bit, and nothing else may hold state
    before = json.loads((folder / f"{name}.before.json").read_text())["modules"][top]["cells"]
    holding = sorted({cell["type"] for cell in before.values() if cell["type"] != "$dff"
                      and re.search(r"dff|dlatch|ff\b|_FF_|\$sr|_SR_|\$mem|\$fsm", cell["type"])})
    if holding:
        fail(f"{name}: cells that hold state but are no plain flip-flop: {', '.join(holding)}")
    flop_bits = sum(int(cell["parameters"]["WIDTH"], 2) for cell in before.values() if cell["type"] == "$dff")
    ports = json.loads((folder / f"{name}.json").read_text())["modules"][name]["ports"]
    state_bits = sum(len(port["bits"]) for key, port in ports.items()
                     if port["direction"] == "input" and key.endswith(".q"))
    if flop_bits != state_bits:
        fail(f"{name}: {flop_bits} flip-flop bits but {state_bits} state bits after the cut")
    return ports


def split_ports(ports, top_ports):
    state, inputs, outputs, pins, reads = {}, {}, {}, {}, {}
    for key, port in ports.items():
        width = len(port["bits"])
        if port["direction"] == "input" and key.endswith(".q"):
            state[key[:-2]] = width
        elif key in top_ports:
            (inputs if port["direction"] == "input" else outputs)[key] = width
        elif port["direction"] == "input":
            reads[key] = width
        elif not (key.endswith(".d") or key.endswith(".c")):
            pins[key] = width
    return state, inputs, outputs, pins, reads


def macro_instances(pins, reads):
    """Macro instances by name, with the role of each pin"""
    instances = {}
    for key in list(pins) + list(reads):
        instance, _, pin = key.rpartition(".")
        for macro in MACROS.values():
            roles = {value: role for role, value in macro.items() if isinstance(value, str)}
            if pin in roles:
                instances.setdefault(instance, {})[roles[pin]] = key
    for instance, roles in instances.items():
        if set(roles) != {"clk", "ce", "we", "addr", "wdata", "rdata"}:
            fail(f"macro {instance} has pins {sorted(roles)}")
    if set(pins) | set(reads) != {key for roles in instances.values() for key in roles.values()}:
        fail("ports that are neither state, top ports nor macro pins")
    return instances


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def mutated_cone(module, edit, differ):
    """Registers of the mutant whose next value can depend on the edited file or on a register in differ.
    The whole file counts, because constant folding can leave no cell that names the edited line."""
    ports, cells = module["ports"], module["cells"]
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    driver[bit] = name
    register = {bit: key[:-2] for key, port in ports.items() if port["direction"] == "input" and key.endswith(".q")
                for bit in port["bits"]}
    place = f"{edit['file']}:"
    reads, touches, seen = {}, set(), {}

    def visit(start):
        found, hit, stack = set(), False, [start]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen[bit] = True
            if bit in register:
                found.add(register[bit])
                continue
            cell = cells.get(driver.get(bit))
            if cell is None:
                continue
            hit = hit or place in cell.get("attributes", {}).get("src", "")
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    stack.extend(bits)
        return found, hit

    for key, port in ports.items():
        if port["direction"] == "output" and key.endswith(".d"):
            seen.clear()
            found, hit = set(), False
            for bit in port["bits"]:
                more, more_hit = visit(bit)
                found |= more
                hit = hit or more_hit
            reads[key[:-2]] = found
            if hit:
                touches.add(key[:-2])
    cone = touches | set(differ)
    while True:
        grown = {name for name, sources in reads.items() if sources & cone} | cone
        if grown == cone:
            return cone
        cone = grown


def next_value_logic(module, top_ports):
    """For each register, a structural digest of its next-value logic and the registers that logic reads.
    Equal digests in the two designs mean the same function of the same registers and top-level inputs."""
    ports, cells = module["ports"], module["cells"]
    source = {}
    for key, port in ports.items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                source[bit] = ("q", key[:-2], index) if key.endswith(".q") else ("in", key, index)
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for index, bit in enumerate(bits):
                    driver[bit] = (name, pin, index)
    digest, reads = {}, {}

    def visit(start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in digest:
                stack.pop()
                continue
            if not isinstance(bit, int):
                digest[bit], reads[bit] = hashlib.sha1(repr(("const", bit)).encode()).hexdigest(), (frozenset(), False)
                stack.pop()
                continue
            if bit in source:
                kind, name, index = source[bit]
                outside = kind == "in" and name not in top_ports
                digest[bit] = hashlib.sha1(repr(source[bit]).encode()).hexdigest()
                reads[bit] = (frozenset([name]) if kind == "q" else frozenset(), outside)
                stack.pop()
                continue
            if bit not in driver:
                digest[bit], reads[bit] = hashlib.sha1(repr(("undriven", bit)).encode()).hexdigest(), (frozenset(), True)
                stack.pop()
                continue
            name, pin, index = driver[bit]
            cell = cells[name]
            inputs = [(key, bits) for key, bits in sorted(cell["connections"].items())
                      if cell["port_directions"].get(key) != "output"]
            waiting = [other for _, bits in inputs for other in bits if other not in digest]
            if waiting:
                stack.extend(waiting)
                continue
            text = repr((cell["type"], sorted(cell["parameters"].items()), pin, index,
                         [(key, [digest[other] for other in bits]) for key, bits in inputs]))
            digest[bit] = hashlib.sha1(text.encode()).hexdigest()
            registers, outside = frozenset(), False
            for _, bits in inputs:
                for other in bits:
                    registers |= reads[other][0]
                    outside = outside or reads[other][1]
            reads[bit] = (registers, outside)
            stack.pop()

    result = {}
    for key, port in ports.items():
        if port["direction"] == "output" and key.endswith(".d"):
            registers, outside = frozenset(), False
            for bit in port["bits"]:
                visit(bit)
                registers |= reads[bit][0]
                outside = outside or reads[bit][1]
            result[key[:-2]] = ("".join(digest[bit] for bit in port["bits"]), registers, outside)
    return result


def expand(expression, defines):
    """{def:name} stands for a shared part of several expressions"""
    for _ in range(10):
        def replace(match):
            if match.group(1) not in defines:
                fail(f"no definition {match.group(1)}")
            return "(" + defines[match.group(1)] + ")"
        expanded = re.sub(r"\{def:([^{}]+)\}", replace, expression)
        if expanded == expression:
            return expanded
        expression = expanded
    fail(f"definitions nest too deep in '{expression[:60]}'")


def expression_text(expression, state, differ, inputs, outputs, monitors, reset):
    """{name} is a register of the original, {gate:name} the mutant's copy, {in:port} and {out:port} the ports
    (the reset as the designs see it), {mon:name} a register of the miter's own"""
    def replace(match):
        kind, name = match.group(1), match.group(2)
        if kind == "in:" and name == reset:
            return "lane_reset_n"
        if kind == "in:" and name in inputs:
            return escape("in_" + name)
        if kind == "mon:" and name in monitors:
            return escape("mon_" + name)
        if kind == "out:" and name in outputs:
            return escape("gold_o_" + name)
        if kind in (None, "gate:") and name in state:
            return escape(("gate" if kind and name in differ else "gold") + "_q_" + name)
        fail(f"'{match.group(0)}' names no port or register")
    return re.sub(r"\{(gate:|in:|out:|mon:)?([^{}]+)\}", replace, expression)


def write_miter(folder, mutant, defines, gold_ports, gate_ports, gold_module, gate_module, top_ports, reset, reset_cycles):
    """Miter of the two cut designs. Both start from one power-up state with the reset pin held low.
    A register of the mutant outside "differ" reads the original's, and the miter asserts that both
    designs give it the same next value, so the proof shows the two agree in every register but those
    and on every output. Lemmas are assertions on the original's registers, proved with the rest."""
    gold_state, inputs, outputs, gold_pins, gold_reads = split_ports(gold_ports, top_ports)
    gate_state, gate_inputs, gate_outputs, gate_pins, gate_reads = split_ports(gate_ports, top_ports)
    if (inputs, outputs, gold_pins, gold_reads) != (gate_inputs, gate_outputs, gate_pins, gate_reads):
        fail("the two designs differ in their ports or macros")
    instances = macro_instances(gold_pins, gold_reads)

    differ = [name for name in gate_state if matches(name, mutant.get("differ", []))]
    for pattern in mutant.get("differ", []) + mutant.get("free", []):
        if not any(fnmatch.fnmatchcase(name, pattern) for name in gate_state):
            fail(f"'{pattern}' matches no register")
    unpaired = [name for name in gate_state if gold_state.get(name) != gate_state[name]]
    free = [name for name in gold_state if matches(name, mutant.get("free", [])) and name not in differ]
    cone = mutated_cone(gate_module, mutant["edit"], differ)
    unsafe = [name for name in free if name in cone]
    if unsafe:
        fail(f"registers that the mutated file can reach cannot be left free: {', '.join(unsafe[:8])}")
    lost = [name for name in gold_state if name not in gate_state]

    lines = ["// Generated by scripts/mutant_proof.py: do not edit", "module miter ("]
    ports = ["input clk"]
    ports += [f"input [{width - 1}:0] {escape('in_' + key)}" for key, width in inputs.items() if key != "clk"]
    ports += [f"input [{width - 1}:0] {escape('gold_q_' + name + '_power_up')}" for name, width in gold_state.items()]
    ports += [f"input [{width - 1}:0] {escape('gate_q_' + name + '_power_up')}" for name in unpaired
              for width in [gate_state[name]]]
    ports += [f"input [{gold_state[name] - 1}:0] {escape('free_' + name)}" for name in free]
    for instance, roles in instances.items():
        width = gold_reads[roles["rdata"]]
        ports += [f"input [{width - 1}:0] {escape('read_' + instance)}",
                  f"input [{width - 1}:0] {escape('read_gate_' + instance)}"]
    lines.append(",\n".join("  " + port for port in ports))
    lines.append(");")

    # Power-up and reset
    lines += ["  reg first = 1'b1;", "  always @(posedge clk) first <= 1'b0;",
              f"  reg [7:0] reset_count = 8'd0;",
              f"  always @(posedge clk) if (reset_count != 8'd{reset_cycles}) reset_count <= reset_count + 8'd1;",
              f"  wire in_reset = reset_count != 8'd{reset_cycles};",
              f"  wire lane_reset_n = in_reset ? 1'b0 : {escape('in_' + reset)};",
              f"  always @* assert(reset_count <= 8'd{reset_cycles});"]

    # Original's state, free registers and the mutant's own copies
    for name, width in gold_state.items():
        q, d, r = (escape(f"gold_{kind}_{name}") for kind in ("q", "d", "r"))
        power_up = escape(f"gold_q_{name}_power_up")
        lines.append(f"  wire [{width - 1}:0] {d};")
        if name in free:
            lines.append(f"  wire [{width - 1}:0] {q} = {escape('free_' + name)};")
            continue
        lines += [f"  reg [{width - 1}:0] {r} = 0;", f"  always @(posedge clk) {r} <= {d};",
                  f"  wire [{width - 1}:0] {q} = first ? {power_up} : {r};"]

    # Where a register's next-value logic is the same in both designs and every register it reads agrees,
    # the mutant's next value is the original's. The miter says so, which spares the solver from proving
    # two copies of the same logic equal (a multiplier, for one, is hard for it).
    gold_logic, gate_logic = next_value_logic(gold_module, top_ports), next_value_logic(gate_module, top_ports)
    agree = {}
    for name in gate_state:
        if name in unpaired or name in free or name not in gold_logic or name not in gate_logic:
            continue
        (gold_digest, _, _), (gate_digest, reads, outside) = gold_logic[name], gate_logic[name]
        if gold_digest == gate_digest and not outside:
            agree[name] = " && ".join(f"{escape('gate_q_' + other)} == {escape('gold_q_' + other)}"
                                      for other in sorted(reads) if other in differ)
    for name, width in gate_state.items():
        q, d, r = (escape(f"gate_{kind}_{name}") for kind in ("q", "d", "r"))
        lines.append(f"  wire [{width - 1}:0] {d};")
        same = agree.get(name)
        if name in differ or name in unpaired:
            start = escape(f"gate_q_{name}_power_up" if name in unpaired else f"gold_q_{name}")
            value = f"({same}) ? {escape('gold_d_' + name)} : {d}" if same else d
            lines += [f"  reg [{width - 1}:0] {r} = 0;", f"  always @(posedge clk) {r} <= {value};",
                      f"  wire [{width - 1}:0] {q} = first ? {start} : {r};"]
        else:
            lines.append(f"  wire [{width - 1}:0] {q} = {escape('gold_q_' + name)};")
            if name not in free:
                lines.append(f"  always @* assert({'(' + same + ') || ' if same else ''}{d} == {escape('gold_d_' + name)});")

    # Outputs
    for side in ("gold", "gate"):
        for key, width in list(outputs.items()) + list(gold_pins.items()):
            lines.append(f"  wire [{width - 1}:0] {escape(side + '_o_' + key)};")
    for key in outputs:
        lines.append(f"  always @* assert({escape('gold_o_' + key)} == {escape('gate_o_' + key)});")

    # SRAM operations: both designs write the same words. The read data is the same in both where both
    # made the same access in the cycle before; where they read different words, or only one of them
    # read, the mutant's read data is its own. Both take the same data as they power up.
    for instance, roles in instances.items():
        gold_pin, gate_pin = ({role: escape(f"{side}_o_{key}") for role, key in roles.items() if role != "rdata"}
                              for side in ("gold", "gate"))
        write = [f"({pins['ce']} && {pins['we']})" for pins in (gold_pin, gate_pin)]
        same_access = (f"{gold_pin['ce']} == {gate_pin['ce']} && (!{gold_pin['ce']} || ({gold_pin['addr']} == "
                       f"{gate_pin['addr']} && {gold_pin['we']} == {gate_pin['we']}))")
        shared = escape("read_" + instance + "_shared")
        lines += [f"  always @* assert({write[0]} == {write[1]});",
                  f"  always @* if ({write[0]}) assert({gold_pin['addr']} == {gate_pin['addr']} && "
                  f"{gold_pin['wdata']} == {gate_pin['wdata']});",
                  f"  reg {shared} = 1'b0;",
                  f"  always @(posedge clk) {shared} <= {same_access};"]

    # Lemmas, which hold once the first reset has settled the registers they name
    monitors = mutant.get("monitors", {})

    def text(expression):
        return expression_text(expand(expression, defines), gold_state, differ, inputs, outputs, monitors, reset)

    settle = mutant.get("lemmas_from", 4)
    for index, lemma in enumerate(mutant.get("lemmas", [])):
        lines.append(f"  always @* if (reset_count >= 8'd{settle}) assert({text(lemma)}); // lemma {index}")

    # Input rules of the interface that the proof relies on, with the registers that follow them
    for name, monitor in monitors.items():
        register = escape("mon_" + name)
        lines += [f"  reg [{monitor['width'] - 1}:0] {register} = 0;",
                  f"  always @(posedge clk) {register} <= {text(monitor['next'])};"]
    for rule in mutant.get("assume", []):
        lines.append(f"  always @* assume({text(rule)});")

    # Input sequences that the rules must still allow, so that they are seen not to exclude normal use
    for index, goal in enumerate(mutant.get("reach", [])):
        lines.append(f"  always @* if (!in_reset) cover({text(goal)}); // reach {index}")

    # Both designs
    for side in ("gold", "gate"):
        state = gold_state if side == "gold" else gate_state
        connections = []
        for key in inputs:
            if key == "clk":
                connections.append(".clk(clk)")
            elif key == reset:
                connections.append(f".{escape(key)}(lane_reset_n)")
            else:
                connections.append(f".{escape(key)}({escape('in_' + key)})")
        for name in state:
            connections += [f".{escape(name + '.q')}({escape(side + '_q_' + name)})",
                            f".{escape(name + '.d')}({escape(side + '_d_' + name)})"]
        for key in list(outputs) + list(gold_pins):
            connections.append(f".{escape(key)}({escape(side + '_o_' + key)})")
        for instance, roles in instances.items():
            shared = escape("read_" + instance)
            data = shared if side == "gold" else (f"{escape('read_' + instance + '_shared')} || in_reset ? {shared} : "
                                                  f"{escape('read_gate_' + instance)}")
            connections.append(f".{escape(roles['rdata'])}({data})")
        lines.append(f"  {side} u_{side} (\n    " + ",\n    ".join(connections) + "\n  );")
    lines.append("endmodule")
    (folder / "miter.sv").write_text("\n".join(lines) + "\n")
    return differ, unpaired, free, lost, sum(gold_state.values()), len([name for name in agree if agree[name]])


def write_sby(folder, mutant):
    """Base case by bounded model checking on the AIG, the inductive step by SMT, and the sequences that the
    input rules must allow by a cover run"""
    depth = mutant.get("depth", 20)
    text = f"""[tasks]
base
step
reach

[options]
base: mode bmc
step: mode prove
reach: mode cover
~reach: depth {depth}
reach: depth {mutant.get("reach_depth", 64)}

[engines]
base: abc bmc3
step: smtbmc --induction yices
reach: smtbmc yices

[script]
read_verilog -sv -formal miter.sv
read_rtlil gold.il
read_rtlil gate.il
prep -top miter
flatten
opt_merge -share_all
opt -fast

[files]
miter.sv
gold.il
gate.il
"""
    (folder / "proof.sby").write_text(text)


def run_sby(folder, task, timeout):
    start = time.monotonic()
    # SBY runs in a process group of its own, so that a time-out also ends the solvers it started
    process = subprocess.Popen(["sby", "-f", "proof.sby", task], cwd=folder, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        log, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        log, _ = process.communicate()
        log += f"\ntimed out after {timeout} s\n"
    (folder / f"{task}.log").write_text(log)
    status = re.search(r"DONE \((\w+), rc=\d+\)", log)
    status = status.group(1) if status else "TIMEOUT" if "timed out" in log else "ERROR"
    return status, time.monotonic() - start, log


def what_failed(folder, log):
    """Kind and name of the first failed assertion, as the miter names it"""
    where = re.search(r"failed assertion \S+ at miter\.sv:(\d+)\.", log)
    if not where:
        return "unknown", "an assertion"
    line = (folder / "miter.sv").read_text().splitlines()[int(where.group(1)) - 1]
    for pattern, kind, text in ((r"// (lemma \d+)", "lemma", "{}"), (r"gate_d_(\S+)", "state", "next value of {}"),
                                (r"gold_o_(\S+)", "port", "value on {}")):
        found = re.search(pattern, line)
        if found:
            return kind, text.format(found.group(1))
    return "unknown", f"the assertion on line {where.group(1)} of miter.sv"


def settle(name, spec, out, timeout):
    """Verdict on one mutant: equivalent, different or undecided"""
    mutant = spec["mutants"][name]
    if "settings" in mutant:
        mutant = {**spec["mutants"][mutant["settings"]], "edit": mutant["edit"]}
    design = json.loads(Path(mutant["design"]).read_text())
    files = design_files(mutant["design"])
    reset = design["reset"]["port"]

    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    for side in ("gold", "gate"):
        for file in files:
            (folder / side / file).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(file, folder / side / file)
    changed = apply_edit(folder / "gate", mutant["edit"])
    print(f"{name}: {mutant['edit']['file']}:{mutant['edit']['line']} becomes '{changed}'")

    stubs = folder / "macros.v"
    macro_stubs(stubs)
    ports = {side: cut(folder / side, files, design["top"], stubs, side) for side in ("gold", "gate")}
    for side in ("gold", "gate"):
        for suffix in (".json", ".il"):
            shutil.copyfile(folder / side / (side + suffix), folder / (side + suffix))
    top_ports = set(json.loads((folder / "gold" / "gold.before.json").read_text())["modules"][design["top"]]["ports"])
    gate_module = json.loads((folder / "gate.json").read_text())["modules"]["gate"]
    gold_module = json.loads((folder / "gold.json").read_text())["modules"]["gold"]
    differ, unpaired, free, lost, bits, shared = write_miter(folder, mutant, spec.get("defines", {}), ports["gold"],
                                                             ports["gate"], gold_module, gate_module, top_ports,
                                                             reset, spec["reset_cycles"])
    print(f"{name}: {bits} state bits; registers that may differ: {', '.join(differ) or 'none'}"
          + (f"; left free: {len(free)}" if free else "")
          + (f"; next values taken from the original where their inputs agree: {shared}" if shared else "")
          + (f"; new in the mutant: {', '.join(unpaired)}" if unpaired else "")
          + (f"; gone from the mutant: {', '.join(lost)}" if lost else ""))
    write_sby(folder, mutant)

    depth = mutant.get("depth", 20)
    base, base_seconds, base_log = run_sby(folder, "base", timeout)
    if base == "FAIL":
        kind, what = what_failed(folder, base_log)
        frame = re.search(r"asserted in frame (\d+)", base_log)
        if kind in ("state", "port"):
            print(f"{name}: different, from power-up the mutant's {what} differs from the original's in cycle "
                  f"{frame.group(1) if frame else '?'} ({base_seconds:.0f} s); trace in {folder}/proof_base/engine_0")
            return "different"
        print(f"{name}: not decided, {what} fails from power-up, so the proof's own setting is wrong; see {folder}/base.log")
        return "undecided"
    if base != "PASS":
        print(f"{name}: base case not decided ({base.lower()}) after {base_seconds:.0f} s; see {folder}/base.log")
        return "undecided"
    step, step_seconds, step_log = run_sby(folder, "step", timeout)
    if "Status returned by engine for induction: pass" in step_log:
        print(f"{name}: proved equivalent by k-induction of depth {depth} "
              f"(base case {base_seconds:.0f} s, step {step_seconds:.0f} s)")
        goals = mutant.get("reach", [])
        if not goals:
            return "equivalent"
        reach, reach_seconds, reach_log = run_sby(folder, "reach", timeout)
        steps = re.findall(r"reached cover statement .* step (\d+)", reach_log)
        if reach != "PASS" or len(steps) != len(goals):
            print(f"{name}: not decided, the input rules allow {len(steps)} of the {len(goals)} sequences that they "
                  f"must allow ({reach.lower()}, {reach_seconds:.0f} s); see {folder}/reach.log")
            return "undecided"
        print(f"{name}: the input rules allow {'the sequence' if len(goals) == 1 else f'all {len(goals)} sequences'} "
              f"under reach, reached in cycle {', '.join(steps)} ({reach_seconds:.0f} s)")
        return "equivalent"
    print(f"{name}: not proved, the inductive step breaks {what_failed(folder, step_log)[1]} after {step_seconds:.0f} s, "
          f"which decides nothing; see {folder}/step.log")
    return "undecided"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mutants", nargs="*", help="names in scripts/mutant_proofs.json, all of them by default")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each prover run")
    args = parser.parse_args()

    spec = json.loads(SPEC.read_text())
    names = args.mutants or list(spec["mutants"])
    unknown = [name for name in names if name not in spec["mutants"]]
    if unknown:
        fail(f"no mutant {', '.join(unknown)} in {SPEC}")
    out = Path(args.out).resolve()
    wrong = []
    for name in names:
        expect = spec["mutants"][name]["expect"]
        verdict = settle(name, spec, out, args.timeout)
        if verdict != expect:
            wrong.append(f"{name} ({verdict}, {expect} expected)")
    if wrong:
        fail("failed: " + "; ".join(wrong))
    print(f"mutant-proof: {len(names)} mutants, every verdict as expected")


if __name__ == "__main__":
    main()
