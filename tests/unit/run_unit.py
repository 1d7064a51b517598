#!/usr/bin/env python3
"""Builds and runs the arithmetic unit testbenches with Verilator.

Usage: run_unit.py [--out DIR] [--corrupt UNIT] [UNIT ...]

Vectors come from the reference model. The dot-product array runs at four
and at eight weights a cycle. With --corrupt, one expected result of UNIT is
changed and that unit must then fail, which shows that the check can fail.
Exits 1 on any failure, including a missing tool or a run without its PASS line.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
RTL = os.path.join(ROOT, "rtl")
UNIT = os.path.join(ROOT, "tests", "unit")

ADDER = ["lmh_fp32_add.sv"]
EXP = ["lmh_exp.sv", "lmh_fp_exp_table.sv"]
FMA = ["lmh_fma.sv"]
LN = ["lmh_ln.sv", "lmh_fp_ln_table.sv", "lmh_fp_csa.sv"]
CLOSE = ["lmh_block_close.sv"]
LSE = ["lmh_lse.sv"] + ADDER + EXP + FMA
DOT = ["lmh_dot_array.sv", "lmh_e4m3_product.sv", "lmh_block_sum.sv", "lmh_fp_csa.sv",
       "lmh_block_close.sv", "lmh_accumulator.sv"] + ADDER

# name: (testbench, vectors, RTL files, package, weights a cycle)
RUNS = {
    "add": ("tb_fp32_add", "add", ADDER, False, None),
    "exp": ("tb_exp", "exp", EXP, False, None),
    "fma": ("tb_fma", "fma", FMA, False, None),
    "ln": ("tb_ln", "ln", LN, False, None),
    "close": ("tb_block_close", "close", CLOSE, False, None),
    "lse": ("tb_lse", "lse", LSE, True, None),
    "dot8": ("tb_dot_array", "dot", DOT, True, 8),
    "dot4": ("tb_dot_array", "dot", DOT, True, 4),
}


def package_copy(out_dir, weights):
    """The package with LANE_WEIGHTS set, for the dot-product array."""
    with open(os.path.join(RTL, "lmh_pkg.sv")) as source:
        text = source.read()
    text, count = re.subn(r"localparam int LANE_WEIGHTS = \d+;",
                          "localparam int LANE_WEIGHTS = %d;" % weights, text)
    if count != 1:
        raise RuntimeError("LANE_WEIGHTS not found in lmh_pkg.sv")
    path = os.path.join(out_dir, "lmh_pkg_w%d.sv" % weights)
    with open(path, "w") as out:
        out.write(text)
    return path


def corrupt(path, vectors):
    """Flip one bit of the first expected result in a file of vectors."""
    with open(path) as source:
        lines = source.read().split()
    if vectors == "lse":
        # step count, rows of the first step, then five words a row, then m_in, s_in, m_out
        index = 2 + 5 * int(lines[1], 16) + 2
    elif vectors == "dot":
        # case count, then H, rows and gap, the hidden words, three words a slice,
        # and the first row's finite mask before its logit of head 0
        size = int(lines[1], 16)
        rows = int(lines[2], 16)
        index = 4 + size + 3 * (size // 8) * rows + 1
    else:
        index = {"add": 4, "exp": 2, "fma": 4, "ln": 2, "close": 7}[vectors]
    lines[index] = "%08x" % (int(lines[index], 16) ^ 1)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run(name, out_dir, bad):
    bench, vectors, files, with_package, weights = RUNS[name]
    sources = []
    if with_package:
        if weights is None:
            sources.append(os.path.join(RTL, "lmh_pkg.sv"))
        else:
            sources.append(package_copy(out_dir, weights))
    sources += [os.path.join(RTL, f) for f in files]
    sources.append(os.path.join(UNIT, bench + ".sv"))
    build = os.path.join(out_dir, "obj_" + name)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench, "-Mdir", build, "-o", bench] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print("%s: build failed\n%s" % (name, result.stderr[-2000:]))
        return False
    vector_file = os.path.join(out_dir, vectors + ".hex")
    if bad:
        bad_file = os.path.join(out_dir, vectors + "_corrupt.hex")
        shutil.copyfile(vector_file, bad_file)
        corrupt(bad_file, vectors)
        vector_file = bad_file
    result = subprocess.run([os.path.join(build, bench), "+vectors=" + vector_file],
                            capture_output=True, text=True, timeout=1800)
    passed = result.returncode == 0 and re.search(r"^PASS ", result.stdout, re.M) is not None
    summary = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL", "MISMATCH"))]
    print("%s: %s" % (name, "; ".join(summary[:3]) or "no result line"))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit"))
    parser.add_argument("--corrupt")
    parser.add_argument("units", nargs="*")
    args = parser.parse_args()
    names = args.units or list(RUNS)
    unknown = [name for name in names + ([args.corrupt] if args.corrupt else []) if name not in RUNS]
    if unknown:
        sys.exit("unknown unit: %s" % ", ".join(unknown))
    if shutil.which("verilator") is None:
        sys.exit("verilator not found")
    os.makedirs(args.out, exist_ok=True)

    failed = []
    tables = subprocess.run([sys.executable, os.path.join(UNIT, "gen_fp_tables.py"), "--check", RTL])
    if tables.returncode != 0:
        failed.append("tables")
    vectors = subprocess.run([sys.executable, os.path.join(UNIT, "gen_vectors.py"), args.out])
    if vectors.returncode != 0:
        sys.exit("vector generation failed")

    if args.corrupt:
        if run(args.corrupt, args.out, True):
            failed.append(args.corrupt + " passed on corrupted vectors")
        else:
            print("%s: fails on corrupted vectors, as it must" % args.corrupt)
    else:
        for name in names:
            if not run(name, args.out, False):
                failed.append(name)

    if failed:
        print("FAIL: " + ", ".join(failed))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
