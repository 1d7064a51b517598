#!/usr/bin/env python3
"""The top's layout check on a three-lane top that keeps every rule, and on broken copies of it."""
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECKS = ("layout", "channels", "slvt", "clamp paths", "clamp enables", "clamp places")
LANES = 3


def cells_lef():
    pins = {"AND2x2": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}, "NAND2xp5": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
            "INVx1": {"A": "INPUT", "Y": "OUTPUT"}, "BUFx2": {"A": "INPUT", "Y": "OUTPUT"}}
    text = ["SITE asap7sc7p5t", "  CLASS CORE ;", "  SIZE 0.054 BY 0.270 ;", "END asap7sc7p5t"]
    for flavour in ("R", "SL"):
        for cell, directions in pins.items():
            name = f"{cell}_ASAP7_75t_{flavour}"
            text += [f"MACRO {name}", "  CLASS CORE ;", "  SIZE 0.324 BY 0.270 ;"]
            for pin, direction in directions.items():
                text += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {pin}"]
            text.append(f"END {name}")
    text += ["MACRO TAPCELL_ASAP7_75t_L", "  CLASS CORE WELLTAP ;", "  SIZE 0.108 BY 0.270 ;", "END TAPCELL_ASAP7_75t_L"]
    text += ["MACRO lmh_lane", "  CLASS BLOCK ;", "  SIZE 20 BY 10 ;"]
    for pin, direction in (("d_in", "INPUT"), ("d_out", "OUTPUT"), ("sts", "OUTPUT"), ("scan_out[0]", "OUTPUT"),
                           ("scan_out[1]", "OUTPUT"), ("VDD", "INOUT")):
        text += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
    text.append("END lmh_lane")
    return "\n".join(text) + "\n"


def design(gap=10, flavour="R", unclamped=False, doubled=False, wrong_enable=False, uninverted=False,
           over_lane=False, hop=False, renamed=False, buffered=False, between=False, forked=False):
    """Netlist and DEF of a top with three lanes, each with three clamped outputs in the band above it."""
    cell = lambda name: f"{name}_ASAP7_75t_{flavour}"
    lines = ["module lmh_top (din, a, b, sts_out, scan_out);", "  input din;", "  input [2:0] a;", "  input [2:0] b;",
             "  output [2:0] sts_out;", "  output [5:0] scan_out;", "  wire c01, c12;"]
    places = {}
    lane_x = [5.0 + lane * (20 + 10) for lane in range(LANES)]
    lane_x[2] = lane_x[1] + 20 + gap
    for lane in range(LANES):
        d_in = "din" if lane == 0 else f"c{lane - 1}{lane}"
        d_out = f"c{lane}{lane + 1}" if lane < LANES - 1 else ""
        if between and lane == 0:
            d_out = "c01_a"
            lines.append(f"  {cell('BUFx2')} lane_link_buffer (.A(c01_a), .Y(c01));")
            places["lane_link_buffer"] = (cell("BUFx2"), lane_x[0] + 21.0, 12.54, "PLACED")
        if hop and lane == 1:
            d_in, d_out = "din", ""
        if hop and lane == 2:
            d_in = "c01"
        sts = "sts_out[1]" if unclamped and lane == 1 else f"s{lane}"
        lines.append(f"  lmh_lane u_lane{lane} (.d_in({d_in}), .d_out({d_out}), .sts({sts}), "
                     f".scan_out({{so{lane}_1, so{lane}_0}}));")
        places[f"u_lane{lane}"] = ("lmh_lane", lane_x[lane], 1.0, "FIXED")

        x = lane_x[lane]
        lines.append(f"  {cell('NAND2xp5')} control{lane} (.A(a[{lane}]), .B(b[{lane}]), .Y(ctl{lane}));")
        invert_input = f"ctl{lane}"
        if forked and lane == 2:
            # Repair's inverter pairs: the lane's inverter and one gate's enable on two branches
            lines.append(f"  {cell('INVx1')} pair_a (.A(ctl2), .Y(ctl2_a));")
            lines.append(f"  {cell('INVx1')} pair_b (.A(ctl2_a), .Y(ctl2_b));")
            lines.append(f"  {cell('INVx1')} pair_c (.A(ctl2_a), .Y(ctl2_c));")
            lines.append(f"  {cell('INVx1')} pair_d (.A(ctl2_c), .Y(ctl2_d));")
            for index, name in enumerate(("pair_a", "pair_b", "pair_c", "pair_d")):
                places[name] = (cell("INVx1"), x + 5.4 + 0.54 * index, 12.27, "PLACED")
            invert_input = "ctl2_b"
        lines.append(f"  {cell('INVx1')} \\u_clamp_lane{lane}.u_invert  (.A({invert_input}), .Y(ctl{lane}_n));")
        places[f"control{lane}"] = (cell("NAND2xp5"), x, 12.27, "PLACED")
        places[f"u_clamp_lane{lane}.u_invert"] = (cell("INVx1"), x + 0.54, 12.27, "PLACED")
        enable = f"ctl{lane}_n"
        if wrong_enable and lane == 1:
            enable = "ctl0_n"
        if uninverted and lane == 2:
            enable = "ctl2"
        sources = [f"s{lane}", f"so{lane}_0", f"so{lane}_1"]
        if buffered and lane == 0:
            lines.append(f"  {cell('BUFx2')} lane_side_buffer (.A(s0), .Y(s0_b));")
            places["lane_side_buffer"] = (cell("BUFx2"), x, 12.54, "PLACED")
            sources[0] = "s0_b"
        if unclamped and lane == 1:
            sources[0] = "1'b0"
        targets = [f"sts_out[{lane}]", f"scan_out[{2 * lane}]", f"scan_out[{2 * lane + 1}]"]
        if doubled and lane == 0:
            targets[0] = "q0"
            lines.append(f"  {cell('AND2x2')} \\u_clamp_again.g_gate[0].u_gate  (.A(q0), .B(ctl0_n), .Y(sts_out[0]));")
            places["u_clamp_again.g_gate[0].u_gate"] = (cell("AND2x2"), x + 3.24, 12.0, "PLACED")
        for bit, (source, target) in enumerate(zip(sources, targets)):
            name = f"u_clamp_lane{lane}.g_gate[{bit}].u_gate"
            if renamed and lane == 2 and bit == 0:
                name = "remap1"
            gate_enable = "ctl2_d" if forked and lane == 2 and bit == 1 else enable
            lines.append(f"  {cell('AND2x2')} \\{name}  (.A({source}), .B({gate_enable}), .Y({target}));")
            places[name] = (cell("AND2x2"), x + 0.54 * bit, 12.0, "PLACED")
    if over_lane:
        places["u_clamp_lane0.g_gate[0].u_gate"] = (cell("AND2x2"), 10.0, 5.0, "PLACED")
    lines.append("  TAPCELL_ASAP7_75t_L tap0 ();")
    places["tap0"] = ("TAPCELL_ASAP7_75t_L", 1.08, 12.0, "PLACED")
    lines.append("endmodule")

    components = [f"    - {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {master} + {status} "
                  f"( {round(x * 1000)} {round(y * 1000)} ) N ;" for name, (master, x, y, status) in places.items()]
    rows = [f"ROW ROW_{row} asap7sc7p5t 1080 {12000 + 270 * row} {'N' if row % 2 == 0 else 'FS'} DO 1800 BY 1 STEP 54 0 ;"
            for row in range(4)]
    layout = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN lmh_top ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 100000 14000 ) ;", *rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        "PINS 1 ;", "    - din + NET din + DIRECTION INPUT + USE SIGNAL", "      + PORT", "        + LAYER M4 ( -12 -12 ) ( 12 12 )",
        "        + FIXED ( 0 5000 ) N ;", "END PINS",
        "NETS 1 ;", "    - din ( PIN din ) ( u_lane0 d_in ) + USE SIGNAL ;", "END NETS",
        "END DESIGN"]) + "\n"
    return "\n".join(lines) + "\n", layout


class CheckTop(unittest.TestCase):
    def run_check(self, netlist, layout, lef=None, drop_def=False):
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            (folder / "cells.lef").write_text(lef or cells_lef())
            (folder / "top.v").write_text(netlist)
            if not drop_def:
                (folder / "top.def").write_text(layout)
            result = subprocess.run([sys.executable, str(HERE / "check_top.py"), "--def", str(folder / "top.def"),
                                     "--netlist", str(folder / "top.v"), "--lef", str(folder / "cells.lef"),
                                     "--lanes", str(LANES)], capture_output=True, text=True)
        lines = {line.split(":")[0]: line for line in result.stdout.splitlines() if ":" in line}
        return result, lines

    def expect(self, failing, **change):
        result, lines = self.run_check(*design(**change))
        for name in CHECKS:
            self.assertIn(name, lines, result.stdout + result.stderr)
            verdict = "FAIL" if name in failing else "PASS"
            self.assertTrue(lines[name].startswith(f"{name}: {verdict}"), lines[name])
        self.assertEqual(result.returncode, 1 if failing else 0, result.stdout)
        return lines

    def expect_unreadable(self, netlist, layout, words, **options):
        result, lines = self.run_check(netlist, layout, **options)
        self.assertEqual(result.returncode, 1, result.stdout)
        for name in CHECKS:
            self.assertTrue(lines[name].startswith(f"{name}: FAIL, not run"), lines[name])
        self.assertIn(words, lines["layout"])

    def test_good_top_passes(self):
        lines = self.expect(())
        self.assertIn("9 lane outputs each pass one clamp gate, 2 go straight to the next lane", lines["clamp paths"])
        self.assertIn("0 buffers or inverters stand between 0 lane pins", lines["clamp paths"])
        self.assertIn("0 top cells on 0 nets from lane to lane", lines["clamp paths"])
        self.assertIn("0 of 15 cells are SLVT, 0.0%", lines["slvt"])
        self.assertIn("1 tap, filler and decap cells", lines["slvt"])

    def test_wide_channel_fails(self):
        lines = self.expect(("channels",), gap=12.5)
        self.assertIn("u_lane1 to u_lane2 12.500 um", lines["channels"])

    def test_slvt_top_fails(self):
        lines = self.expect(("slvt",), flavour="SL")
        self.assertIn("15 of 15 cells are SLVT, 100.0%", lines["slvt"])

    def test_buffer_before_a_clamp_fails(self):
        lines = self.expect(("clamp paths",), buffered=True)
        self.assertIn("1 top cells stand between 1 lane pins and their clamps (u_lane0/sts)", lines["clamp paths"])

    def test_cell_between_two_lanes_fails(self):
        lines = self.expect(("clamp paths",), between=True)
        self.assertIn("1 top cells stand on 1 nets from lane to lane (u_lane0/d_out)", lines["clamp paths"])

    def test_unclamped_output_fails(self):
        lines = self.expect(("clamp paths",), unclamped=True)
        self.assertIn("u_lane1/sts reaches port sts_out[1] without a clamp gate", lines["clamp paths"])
        self.assertIn("isolate no lane output (u_clamp_lane1.g_gate[0].u_gate)", lines["clamp paths"])

    def test_second_clamp_fails(self):
        lines = self.expect(("clamp paths",), doubled=True)
        self.assertIn("drives the clamp u_clamp_again.g_gate[0].u_gate", lines["clamp paths"])

    def test_clamp_replaced_by_the_layout_tool_fails(self):
        lines = self.expect(("clamp paths",), renamed=True)
        self.assertIn("1 lane outputs are clamped by gates that are not the RTL's clamps (remap1 on u_lane2/sts)",
                      lines["clamp paths"])

    def test_lane_to_lane_skipping_a_lane_fails(self):
        lines = self.expect(("clamp paths",), hop=True)
        self.assertIn("u_lane0/d_out goes to u_lane2/d_in, not the next lane's d_in", lines["clamp paths"])

    def test_enable_of_another_lane_fails(self):
        lines = self.expect(("clamp enables",), wrong_enable=True)
        self.assertIn("u_clamp_lane1.g_gate[0].u_gate/B does not follow the clamp control of u_lane1", lines["clamp enables"])

    def test_enable_through_forked_inverter_pairs_passes(self):
        lines = self.expect((), forked=True)
        self.assertIn("9 clamp gates follow, inverted, the clamp controls of 3 lanes", lines["clamp enables"])

    def test_enable_without_inversion_fails(self):
        lines = self.expect(("clamp enables",), uninverted=True)
        self.assertIn("without an inversion", lines["clamp enables"])

    def test_clamp_over_a_lane_fails(self):
        lines = self.expect(("clamp places",), over_lane=True)
        self.assertIn("u_clamp_lane0.g_gate[0].u_gate over u_lane0", lines["clamp places"])

    def test_missing_def_fails(self):
        self.expect_unreadable(*design(), "cannot read", drop_def=True)

    def test_unknown_def_statement_fails(self):
        netlist, layout = design()
        self.expect_unreadable(netlist, layout.replace("END DESIGN", "SOMETHING 1 2 ;\nEND DESIGN"), "cannot read 'SOMETHING")

    def test_cut_def_fails(self):
        netlist, layout = design()
        self.expect_unreadable(netlist, layout.replace("END DESIGN\n", ""), "no END DESIGN")

    def test_component_count_fails(self):
        netlist, layout = design()
        start = layout.index("COMPONENTS ")
        count = int(layout[start:].split()[1])
        self.expect_unreadable(netlist, layout.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + 1} ;"), "announces")

    def test_unreadable_netlist_fails(self):
        netlist, layout = design()
        self.expect_unreadable(netlist.replace("endmodule", "always @(posedge din) q <= a;\nendmodule"), layout,
                               "cannot read the statement")

    def test_cell_missing_from_lef_fails(self):
        lef = cells_lef().replace("MACRO BUFx2_ASAP7_75t_R", "MACRO BUFx3_ASAP7_75t_R").replace(
            "END BUFx2_ASAP7_75t_R", "END BUFx3_ASAP7_75t_R")
        self.expect_unreadable(*design(buffered=True), "no LEF holds", lef=lef)

    def test_def_without_an_instance_fails(self):
        netlist, layout = design(buffered=True)
        kept = [line for line in layout.splitlines() if "lane_side_buffer" not in line]
        start = next(index for index, line in enumerate(kept) if line.startswith("COMPONENTS"))
        kept[start] = f"COMPONENTS {int(kept[start].split()[1]) - 1} ;"
        result, lines = self.run_check(netlist, "\n".join(kept) + "\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("1 netlist instances are not in the DEF (lane_side_buffer)", lines["layout"])
        self.assertTrue(lines["channels"].startswith("channels: FAIL, not run"))


if __name__ == "__main__":
    unittest.main(verbosity=2)
