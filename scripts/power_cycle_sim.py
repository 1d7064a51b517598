#!/usr/bin/env python3
"""Four-state power cycle of the top and its eight lanes on the layout netlists (make power-cycle-sim)."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains  # noqa: E402
import scan_sim  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
BENCH = "tests/sim/power_cycle_tb.sv"
SRAM_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_32x46.sv"]
SEQUENTIAL_MODELS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
LANE = "lmh_lane"
POWERED = "lmh_lane_powered"
KIT_CELL = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL)$")
# The clamp that --broken opens: lane 0's first scan output, which reaches the top's scan_out[0]. An
# open clamp on lane 7's merge valid was tried and is not seen at the top's outputs in this sequence.
# "open" ties its enable high, "early" to the pwr_lane_good pin, so that it opens as soon as power-good
# rises, well before the lanes are on, and closes when it falls.
BROKEN_LANE = "u_lane0"
BROKEN_PIN = "scan_out[0]"
BROKEN_ENABLES = {"open": "1'b1", "early": "pwr_lane_good"}
# Clamp blocks of the power intent, each with its gates in the order of the lane outputs it isolates
CLAMP_BLOCKS = [(f"u_clamp_lane{lane}", f"u_lane{lane}",
                 ["sts_final", "sts_nonfinite"] + [f"scan_out[{bit}]" for bit in range(4)]) for lane in range(8)]
CLAMP_BLOCKS.append(("u_clamp_merge", "u_lane7",
                     [f"mg_out_data[{bit}]" for bit in range(46)] + ["mg_out_first", "mg_out_valid"]))


def sequential_cells(platform):
    """Kit cells with state: the base name of each and the outputs of its tables that take a notifier."""
    source = Path(platform) / "verilog" / "stdcell" / SEQUENTIAL_MODELS
    if not source.is_file():
        sys.exit(f"missing kit model {source}")
    cells = {}
    for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b(.*?)\bendmodule", source.read_text(), re.S):
        states = re.findall(r"\baltos_\w+\s*\(\s*(\w+)\s*,\s*notifier\b", match.group(2))
        if states:
            cells[match.group(1)] = states
    if "DFFHQNx1" not in cells or "SDFHx1" not in cells:
        sys.exit(f"{source}: no flop with a notifier found")
    return cells


def sram_arrays(models):
    """Module name, width and depth of the storage array of each SRAM model."""
    arrays = {}
    for name in models:
        if not (REPOSITORY / name).is_file():
            sys.exit(f"missing SRAM model {name}")
        text = (REPOSITORY / name).read_text()
        module = re.search(r"\bmodule\s+(\w+)", text)
        array = re.search(r"\blogic\s*\[\s*(\d+)\s*:\s*0\s*\]\s*mem\s*\[\s*(\d+)\s*\]", text)
        if not module or not array:
            sys.exit(f"{name}: no module with an array mem [DEPTH]")
        arrays[module.group(1)] = (int(array.group(1)) + 1, int(array.group(2)))
    return arrays


class Lane:
    """The lane netlist's ports in order, its sequential instances and its SRAM instances."""

    def __init__(self, path, cells, arrays):
        self.path = path
        self.text = Path(path).read_text()
        plain = re.sub(r"//[^\n]*|/\*.*?\*/", "", self.text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\w+)", plain)
        if modules.count(LANE) != 1:
            sys.exit(f"{path}: {modules.count(LANE)} modules named {LANE}, one expected")
        if POWERED in modules:
            sys.exit(f"{path}: already has a module {POWERED}")
        match = re.search(r"\bmodule\s+" + LANE + r"\s*\((.*?)\);(.*?)\bendmodule", plain, re.S)
        self.order = [name.strip() for name in match.group(1).split(",")]
        self.ports = {}
        self.flops = []
        self.srams = []
        unknown = set()
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                if declaration.group(1) == "inout":
                    sys.exit(f"{path}: inout ports are not handled")
                width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1 if declaration.group(2) else 1
                if declaration.group(2) and int(declaration.group(3)) != 0:
                    sys.exit(f"{path}: port range [{declaration.group(2)}:{declaration.group(3)}] is not handled")
                for name in declaration.group(4).split(","):
                    self.ports[name.strip()] = (declaration.group(1), width)
                continue
            if re.match(r"(wire|supply0|supply1|tri)\b", statement):
                continue
            if statement.startswith("assign"):
                continue
            instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if not instance:
                sys.exit(f"{path}: cannot read the statement '{statement[:80]}'")
            cell, name = instance.groups()
            kit = KIT_CELL.match(cell)
            if cell in arrays:
                self.srams.append((name, cell))
            elif kit and kit.group(1) in cells:
                self.flops.append((name, cells[kit.group(1)]))
            elif not kit:
                unknown.add(cell)
        if unknown:
            sys.exit(f"{path}: instances of modules that are neither kit cells nor SRAM models: {sorted(unknown)}")
        missing = [name for name in self.order if name not in self.ports]
        if missing:
            sys.exit(f"{path}: ports without a declaration: {missing}")
        if not self.flops or not self.srams:
            sys.exit(f"{path}: {len(self.flops)} flops and {len(self.srams)} SRAMs found")

    def write_renamed(self, copy):
        text, count = re.subn(r"\bmodule\s+" + LANE + r"\b", f"module {POWERED}", self.text)
        if count != 1:
            sys.exit(f"{self.path}: cannot rename module {LANE}")
        copy.write_text(f"// Generated by scripts/power_cycle_sim.py from {self.path}: module {LANE} renamed "
                        f"{POWERED}\n" + text)


def reference(name):
    """A hierarchical name part; an escaped name needs its closing space."""
    return name + " " if name.startswith("\\") else name


def write_shell(lane, arrays, path):
    """The lane shell: the netlist inside a model of the switched rail."""
    lines = [
        f"// Generated by scripts/power_cycle_sim.py from {lane.path}: the lane on the switched rail VDD_LANE",
        "// (power_cycle_tb.vdd_lane). While the rail is off every output and every input of the netlist, its",
        "// clock included, is unknown. When the rail falls and when it returns, every flop's notifier toggles,",
        "// which makes the kit's table unknown, and every SRAM word is written unknown.",
        "`timescale 1ns/1ps",
        "",
        f"module {LANE} ({', '.join(lane.order)});",
    ]
    for name in lane.order:
        direction, width = lane.ports[name]
        lines.append(f"  {direction} {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{name};")
    lines += [
        "",
        "  wire rail = power_cycle_tb.vdd_lane;",
    ]
    connections = []
    for name in lane.order:
        direction, width = lane.ports[name]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input" and name == "clk":
            lines.append("  wire powered_clk = rail ? clk : 1'bx;")
        elif direction == "input":
            lines.append(f"  wire {vector}powered_{name} = rail ? {name} : {{{width}{{1'bx}}}};")
        else:
            lines.append(f"  wire {vector}powered_{name};")
            lines.append(f"  assign {name} = rail ? powered_{name} : {{{width}{{1'bx}}}};")
        connections.append(f"    .{name}(powered_{name})")
    lines += ["", f"  {POWERED} u_core (", ",\n".join(connections), "  );", ""]

    lines += ["  // Notifiers start at 0, so that each toggle is a change", "  initial begin"]
    lines += [f"    u_core.{reference(name)}.notifier = 1'b0;" for name, _ in lane.flops]
    lines += ["  end", "", "  task automatic corrupt();"]
    lines += [f"    u_core.{reference(name)}.notifier = ~u_core.{reference(name)}.notifier;" for name, _ in lane.flops]
    for name, cell in lane.srams:
        lines.append(f"    for (int word = 0; word < {arrays[cell][1]}; word++) "
                     f"u_core.{reference(name)}.mem[word] = 'x;")
    lines += ["  endtask", "", "  // Flops and SRAM words that hold anything but unknown",
              "  task automatic count_known(output int flops, output int words);", "    flops = 0;", "    words = 0;"]
    for name, states in lane.flops:
        for state in states:
            lines.append(f"    if (u_core.{reference(name)}.{state} !== 1'bx) flops++;")
    for name, cell in lane.srams:
        lines.append(f"    for (int word = 0; word < {arrays[cell][1]}; word++) "
                     f"if (u_core.{reference(name)}.mem[word] !== {{{arrays[cell][0]}{{1'bx}}}}) words++;")
    words = sum(arrays[cell][1] for _, cell in lane.srams)
    flops = sum(len(states) for _, states in lane.flops)
    lines += [
        "  endtask",
        "",
        "  always @(rail) begin",
        "    int known_flops;",
        "    int known_words;",
        "    corrupt();",
        "    // The simulator's tables take a notifier's change one step of precision later",
        "    #0.001;",
        "    count_known(known_flops, known_words);",
        f"    power_cycle_tb.lane_corrupted($sformatf(\"%m\"), rail, {flops}, known_flops, {words}, known_words);",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def top_sources(top):
    """The top's netlist, or the RTL files of a design description less the lane's own top file."""
    if top.endswith(".json"):
        design = json.loads(Path(top).read_text())
        lane_top = f"rtl/{LANE}.sv"
        files = [name for name in design.get("files") or [] if name != lane_top]
        if not files or len(files) == len(design.get("files")):
            sys.exit(f"{top}: no RTL files, or no {lane_top} to leave out")
        return [str(REPOSITORY / name) for name in files], True
    return [str(Path(top).resolve())], False


def forward_to_gates(netlist, net, inverted=0):
    """The gates that a net reaches past buffers and inverters, each with the parity of the inversions."""
    gates = []
    for name, (cell, pins) in netlist.instances.items():
        for pin, value in pins.items():
            if value != net or pin not in ("A", "B", "C", "D"):
                continue
            if scan_chains.BUFFER.match(cell):
                gates += forward_to_gates(netlist, pins["Y"], inverted)
            elif scan_chains.INVERTER.match(cell):
                gates += forward_to_gates(netlist, pins["Y"], inverted ^ 1)
            else:
                gates.append((name, pin, inverted))
    return gates


def write_clamp_probe(top, rtl, path):
    """The clamp controls and gate outputs under the power intent's names, for the testbench to watch."""
    controls = [f"{block}.u_invert" for block, _, _ in CLAMP_BLOCKS]
    gates = [(f"{block}.g_gate[{index}].u_gate", f"{lane}/{port}")
             for block, lane, ports in CLAMP_BLOCKS for index, port in enumerate(ports)]
    if rtl:
        def reference_to(name):
            return name
    else:
        text = Path(top).read_text()
        found = set(re.findall(r"^\s*\w+\s+\\(u_clamp_\w+\.(?:u_invert|g_gate\[\d+\]\.u_gate))\s", text, re.M))
        expected = set(controls) | {gate for gate, _ in gates}
        if found != expected:
            sys.exit(f"{top}: clamp instances differ from the power intent's, missing {sorted(expected - found)[:4]}, "
                     f"extra {sorted(found - expected)[:4]}")

        def reference_to(name):
            return "\\" + name + " "
    lines = [
        f"// Generated by scripts/power_cycle_sim.py from {top}: the clamps of the power intent",
        "module clamp_probe;",
        "  parameter int CONTROLS = 0;",
        "  parameter int GATES = 0;",
        "",
        f"  wire [{len(controls) - 1}:0] controls;",
        f"  wire [{len(gates) - 1}:0] gates;",
        f"  string control_names [{len(controls)}];",
        f"  string gate_names [{len(gates)}];",
        "",
    ]
    lines += [f"  assign controls[{index}] = power_cycle_tb.dut.{reference_to(name)}.A;"
              for index, name in enumerate(controls)]
    lines += [f"  assign gates[{index}] = power_cycle_tb.dut.{reference_to(name)}.Y;"
              for index, (name, _) in enumerate(gates)]
    lines += ["", "  initial begin"]
    lines += [f'    control_names[{index}] = "{name}/A";' for index, name in enumerate(controls)]
    lines += [f'    gate_names[{index}] = "{name}/Y ({port})";' for index, (name, port) in enumerate(gates)]
    lines += [
        f"    if (CONTROLS != {len(controls)} || GATES != {len(gates)}) begin",
        f'      power_cycle_tb.fail($sformatf("the testbench watches %0d clamp controls and %0d gates, the power intent '
        f'has {len(controls)} and {len(gates)}", CONTROLS, GATES));',
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")
    return len(controls), len(gates)


def break_clamp(top_path, copy, kind):
    """A copy of the top netlist with the clamp of one lane output open (always, or with power-good)."""
    netlist = scan_chains.Netlist(top_path)
    instance = netlist.instances.get(BROKEN_LANE)
    if instance is None or instance[0] != LANE or BROKEN_PIN not in instance[1]:
        sys.exit(f"{top_path}: no {LANE} {BROKEN_LANE} with {BROKEN_PIN} connected")
    gates = forward_to_gates(netlist, instance[1][BROKEN_PIN])
    if len(gates) != 1 or not scan_chains.CLAMP.match(netlist.instances[gates[0][0]][0]) or gates[0][2]:
        sys.exit(f"{BROKEN_LANE}/{BROKEN_PIN} reaches {gates}, one clamp (an AND gate) expected")
    gate, data_pin, _ = gates[0]
    enable_pin = "B" if data_pin == "A" else "A"
    text = scan_sim.rewire(Path(top_path).read_text(), gate, enable_pin, BROKEN_ENABLES[kind])
    copy.write_text(f"// Generated by scripts/power_cycle_sim.py from {top_path}: clamp {gate} enabled by "
                    f"{BROKEN_ENABLES[kind]}\n" + text)
    print(f"broken copy: clamp {gate} of {BROKEN_LANE}/{BROKEN_PIN} has {enable_pin} tied to {BROKEN_ENABLES[kind]}")
    return gate


def simulate(args, out, sources, plusargs):
    file_list = out / "files.f"
    file_list.write_text("\n".join(["// Generated by scripts/power_cycle_sim.py", *sources, str(REPOSITORY / BENCH)])
                         + "\n")
    # Leading NAME=VALUE words of the simulator command go into its environment, as in a shell
    words = shlex.split(args.simulator)
    environment = dict(os.environ)
    while words and re.match(r"[A-Za-z_]\w*=", words[0]):
        name, value = words.pop(0).split("=", 1)
        environment[name] = value
    if not words:
        sys.exit("the simulator command is empty")
    command = words + ["-f", str(file_list), "--top", "power_cycle_tb", f"+first={args.first}",
                       f"+second={args.second}", *plusargs]
    log = out / "sim.log"
    start = time.monotonic()
    try:
        with log.open("w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    cwd=REPOSITORY, env=environment)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    except OSError as error:
        sys.exit(f"cannot run the simulator: {error}")
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    print("\n".join(line for line in text.splitlines()
                    if line.startswith(("power-cycle-sim", "ERROR at", "STEP ", "case ", "rail ", "lanes ", "scenario "))
                    or "u_lane0" in line or " note: " in line or "power-cycle-sim: FAIL" in line))
    print(f"simulation: exit {code if code is not None else 'none, timed out'}, {seconds:.0f} s, log {log}")
    return code, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command, four-state; leading NAME=VALUE words are set in its environment")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--top", required=True,
                        help="top netlist; a design description (.json) runs the top's RTL instead")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--first", default="tests/cases/basic/step0", help="vectors of the step before the cycle")
    parser.add_argument("--second", default="tests/cases/one_row/step0",
                        help="vectors of the step after the cycle, at H = 256")
    parser.add_argument("--broken", choices=sorted(BROKEN_ENABLES),
                        help=f"run a copy of the top netlist with the clamp of {BROKEN_LANE}/{BROKEN_PIN} held "
                             "open (open) or opened by pwr_lane_good (early), which must fail")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    for path in (args.lane, args.top):
        if not Path(path).is_file():
            sys.exit(f"missing netlist {path}")
    for step in (args.first, args.second):
        for suffix in (".cfg", ".hs", ".res"):
            if not (REPOSITORY / (step + suffix)).is_file():
                sys.exit(f"missing vectors {step}{suffix}")
    out = Path(args.out) / (f"broken_{args.broken}" if args.broken else "good")
    out.mkdir(parents=True, exist_ok=True)

    models = scan_sim.cell_models(args.platform, out / "cells")
    cells = sequential_cells(args.platform)
    arrays = sram_arrays(SRAM_MODELS)
    lane = Lane(args.lane, cells, arrays)
    print(f"lane: {len(lane.flops)} flops and {len(lane.srams)} SRAMs of {args.lane}")
    lane.write_renamed(out / f"{POWERED}.v")
    write_shell(lane, arrays, out / "lane_shell.sv")

    top, rtl = top_sources(args.top)
    controls, gates = write_clamp_probe(args.top, rtl, out / "clamp_probe.sv")
    print(f"clamps: {controls} controls and {gates} gates of the power intent watched")
    if args.broken:
        if rtl:
            sys.exit("--broken needs the top's netlist")
        copy = out / "lmh_top.v"
        broken_gate = break_clamp(top[0], copy, args.broken)
        top = [str(copy)]

    sources = [*[f"-v {model}" for model in models], *[str(REPOSITORY / name) for name in SRAM_MODELS],
               str(out / f"{POWERED}.v"), str(out / "lane_shell.sv"), *top, str(out / "clamp_probe.sv")]
    # The early clamp is looked for in the power-up scenarios alone, which keeps that run short
    code, text = simulate(args, out, sources, ["+scenarios_only"] if args.broken == "early" else [])
    if "not to be trusted" in text:
        sys.exit("power-cycle-sim failed: the simulator says that its output is not to be trusted")
    passed = code == 0 and "power-cycle-sim: PASS" in text and "power-cycle-sim: FAIL" not in text
    if not args.broken:
        if not passed:
            tail = "\n".join(text.splitlines()[-15:])
            sys.exit(f"power-cycle-sim failed\n{tail}")
        print("power-cycle-sim: PASS")
        return
    # Each broken copy must be caught by its own check, not by a crash or a timeout: the open clamp by the
    # unknown-output check, the early one first by the clamp watch of the power-up scenarios
    errors = [line for line in text.splitlines() if line.startswith("ERROR at")]
    if args.broken == "open":
        caught = "unknown output: scan_out" in text
    else:
        caught = bool(errors) and "clamp open in scenario" in errors[0] and broken_gate.lstrip("\\") in errors[0]
    if code == 1 and "power-cycle-sim: FAIL" in text and caught:
        print(f"power-cycle-sim on the broken copy ({args.broken}): failed as it must")
        return
    sys.exit(f"power-cycle-sim did not catch the {args.broken} clamp")


if __name__ == "__main__":
    main()
