#!/usr/bin/env python3
"""Prove a layout's netlist equal to the RTL with eqcheck, against a reference that gatesyn writes.

Scan outputs are taken off both sides and scan_en is held at 0, so the proof is of functional mode.
eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder
of WORK with its inputs in WORK/in.
"""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")


def liberty_files():
    lib = PLATFORM / "lib/NLDM"
    files = []
    for flavour in ("L", "R", "SL"):
        files += [lib / f"asap7sc7p5t_AO_{flavour}VT_SS_nldm_211120.lib.gz",
                  lib / f"asap7sc7p5t_INVBUF_{flavour}VT_SS_nldm_220122.lib.gz",
                  lib / f"asap7sc7p5t_OA_{flavour}VT_SS_nldm_211120.lib.gz",
                  lib / f"asap7sc7p5t_SEQ_{flavour}VT_SS_nldm_220123.lib",
                  lib / f"asap7sc7p5t_SIMPLE_{flavour}VT_SS_nldm_211120.lib.gz"]
    return files + [lib / "fakeram_256x128.lib", lib / "fakeram_32x46.lib"]


def drop_output(text, port):
    """The netlist without output PORT: the port leaves the header and its declaration becomes a wire."""
    text = re.sub(rf"(\bmodule\s+\w+\s*\([^;]*?)\b{re.escape(port)}\s*,\s*", r"\1", text, count=1, flags=re.S)
    text = re.sub(rf"(\bmodule\s+\w+\s*\([^;]*?),\s*\b{re.escape(port)}\s*\)", r"\1)", text, count=1, flags=re.S)
    return re.sub(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="file with the RTL sources, one a line")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the synthesis stages, as hints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--scan-output", default="scan_out")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--extra-lib", action="append", default=[])
    parser.add_argument("--threads", default="6")
    parser.add_argument("--wall", default="1500")
    args = parser.parse_args()

    project = Path.cwd()
    work = Path(args.work).resolve()
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)
    libs = [str(path) for path in liberty_files()] + [str(Path(lib).resolve()) for lib in args.extra_lib]
    sources = [str(project / line.strip()) for line in Path(args.files).read_text().splitlines() if line.strip()]

    reference = inputs / "reference.v"
    command = ["gatesyn", "ref", "--top", args.top, "-o", str(reference),
               "--findings", str(work / "findings.txt"), "--remove-port", args.scan_output]
    for lib in libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    subprocess.run(command + sources, check=True, cwd=work)

    netlist = inputs / "netlist.v"
    netlist.write_text(drop_output(Path(args.netlist).read_text(), args.scan_output))
    shutil.copytree(Path(args.stages).resolve(), inputs / "stages")

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    job = work / "job.yaml"
    job.write_text("\n".join([
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "constants: {scan_en: 0}",
        "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    if result.returncode != 0:
        sys.exit(f"eqcheck exit {result.returncode}: not proved (see {work}/eqcheck.log)")
    print(f"eqcheck: {args.netlist} equals the RTL of {args.top}")


if __name__ == "__main__":
    main()
