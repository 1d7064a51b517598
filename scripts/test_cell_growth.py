#!/usr/bin/env python3
"""The cell census on a small routed block, and on broken copies of its files."""
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent

NETLIST = """\
module lmh_top(clk, hs_tdata, scan_out);
  input clk;
  input [0:0] hs_tdata;
  output scan_out;
  DFFHQNx1_ASAP7_75t_R \\u_loader.beat[0]$_DFF_P_  (
    .CLK(clk), .D(hs_tdata[0]), .QN(q)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(q), .Y(scan_out)
  );
  TIELOx1_ASAP7_75t_L _2_ (
    .L(low)
  );
  lmh_lane u_lane0 (
    .d_in(low)
  );
endmodule
"""

COMPONENTS = [
    ("u_loader.beat\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R"),
    ("_1_", "INVx1_ASAP7_75t_R"),
    ("u_lane0_1", "TIELOx1_ASAP7_75t_L"),
    ("u_lane0", "lmh_lane"),
    ("input1", "BUFx2_ASAP7_75t_R"),
    ("hold2", "HB1xp67_ASAP7_75t_R"),
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R"),
    ("rebuffer3", "INVx2_ASAP7_75t_R"),
    ("remap4", "AND2x2_ASAP7_75t_R"),
    ("TAP_0", "TAPCELL_ASAP7_75t_L"),
    ("FILLER_0_1", "FILLER_ASAP7_75t_L"),
]

NETS = [
    ("hs_tdata[0]", "( PIN hs_tdata[0] ) ( input1 A )"),
    ("net1", "( input1 Y )\n      ( hold2 A )"),
    ("net2", "( hold2 Y ) ( u_loader.beat\\[0\\]$_DFF_P_ D )"),
    ("clk", "( PIN clk ) ( clkbuf_0_clk A )"),
    ("clk_leaf", "( clkbuf_0_clk Y ) ( u_loader.beat\\[0\\]$_DFF_P_ CLK )"),
]


def routed_def(components=COMPONENTS, nets=NETS, declared=None, sections=("COMPONENTS", "PINS", "NETS")):
    text = ["VERSION 5.8 ;", "DESIGN lmh_top ;"]
    if "COMPONENTS" in sections:
        text.append(f"COMPONENTS {len(components) if declared is None else declared} ;")
        text += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in components]
        text.append("END COMPONENTS")
    if "PINS" in sections:
        text += ["PINS 2 ;",
                 "    - hs_tdata[0] + NET hs_tdata[0] + DIRECTION INPUT + USE SIGNAL",
                 "      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 500 ) N ;",
                 "    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;",
                 "END PINS"]
    if "NETS" in sections:
        text.append(f"NETS {len(nets)} ;")
        for name, pins in nets:
            text += [f"    - {name} {pins} + USE SIGNAL", "      + ROUTED M2 ( 100 200 ) ( 300 * ) ;"]
        text.append("END NETS")
    text.append("END DESIGN")
    return "\n".join(text) + "\n"


class CellGrowth(unittest.TestCase):
    def run_census(self, netlist=NETLIST, layout=None, ports=("hs_tdata*",)):
        with tempfile.TemporaryDirectory() as folder:
            Path(folder, "synth.v").write_text(netlist)
            Path(folder, "final.def").write_text(routed_def() if layout is None else layout)
            command = [sys.executable, str(HERE / "cell_growth.py"), "--synthesis", f"{folder}/synth.v",
                       "--where", "hold", f"final={folder}/final.def"]
            for pattern in ports:
                command += ["--ports", pattern]
            return subprocess.run(command, capture_output=True, text=True)

    @staticmethod
    def row(output, label):
        for line in output.splitlines():
            if line.startswith(label):
                return line[len(label):].split()
        raise AssertionError(f"no row {label}")

    def test_kinds(self):
        result = self.run_census()
        self.assertEqual(result.returncode, 0, result.stderr)
        expected = {"logic from synthesis": ["2", "2"], "tie cells": ["1", "1"], "port buffers": ["0", "1"],
                    "rebuilt logic": ["0", "1"], "clock tree buffers": ["0", "1"], "hold buffers": ["0", "1"],
                    "cells, taps and fill aside": ["3", "8"], "taps": ["0", "1"], "fill": ["0", "1"],
                    "hardened blocks": ["1", "1"]}
        for label, counts in expected.items():
            self.assertEqual(self.row(result.stdout, label), counts, label)
        self.assertIn("repair buffers (setup, slew, load)          0      1", result.stdout)

    def test_port_tree(self):
        result = self.run_census()
        tree = result.stdout.split("Repeaters fed from hs_tdata*")[1]
        self.assertEqual(self.row(tree, "port buffers"), ["1"])
        self.assertEqual(self.row(tree, "hold buffers"), ["1"])
        self.assertIn("port hs_tdata  register input      1", result.stdout)

    def test_unknown_cell(self):
        layout = routed_def(COMPONENTS + [("mystery5", "BUFx2_ASAP7_75t_R")])
        result = self.run_census(layout=layout)
        self.assertEqual(result.returncode, 1)
        self.assertIn("1 cells of no known kind, such as mystery5", result.stderr)

    def test_truncated_components(self):
        result = self.run_census(layout=routed_def(COMPONENTS[:-1], declared=len(COMPONENTS)))
        self.assertEqual(result.returncode, 1)
        self.assertIn("components read", result.stderr)

    def test_missing_nets(self):
        result = self.run_census(layout=routed_def(sections=("COMPONENTS", "PINS")))
        self.assertEqual(result.returncode, 1)
        self.assertIn("no NETS section", result.stderr)

    def test_unreadable_net(self):
        nets = NETS[:-1] + [("net2", "( hold2 Y ) ( u_loader.beat )")]
        result = self.run_census(layout=routed_def(nets=nets))
        self.assertEqual(result.returncode, 1)
        self.assertIn("cannot read the pins of net net2", result.stderr)

    def test_hierarchical_netlist(self):
        result = self.run_census(netlist=NETLIST + "module spare();\nendmodule\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("2 modules", result.stderr)

    def test_port_matches_nothing(self):
        result = self.run_census(ports=("w_data*",))
        self.assertEqual(result.returncode, 1)
        self.assertIn("no input port matches w_data*", result.stderr)


if __name__ == "__main__":
    unittest.main()
