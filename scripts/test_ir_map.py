#!/usr/bin/env python3
"""The IR maps on a two-lane top whose grid is solved here, and on broken copies of its reports."""
import os
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import ir_map  # noqa: E402

SUPPLY = 0.7
SHEET_OHMS = 0.4
PIN_WIDTH = 0.544
LANE_SIZE = (20.0, 10.0)
LANES = {"u_lane0": (5.0, 2.0, "N"), "u_lane1": (35.0, 2.0, "FS")}
PIN_X = {"VDD": (5.0, 15.0), "VSS": (3.0, 13.0)}
CHAIN_Y = (0.5, 2.0, 3.5, 5.0, 6.5, 8.0, 9.5)
STRAP_Y = (2.0, 8.0)
LANE_AMPS = 5e-3
VIA_SIEMENS = 20.0
TIE_OHMS = 1e-3


def lane_lef():
    lines = ["VERSION 5.8 ;", "MACRO lane", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {LANE_SIZE[0]} BY {LANE_SIZE[1]} ;"]
    for pin, columns in PIN_X.items():
        lines += [f"  PIN {pin}", "    DIRECTION INOUT ;", "    USE POWER ;" if pin == "VDD" else "    USE GROUND ;",
                  "    PORT", "      LAYER M7 ;"]
        lines += [f"        RECT {x - PIN_WIDTH / 2:.3f} 0.5 {x + PIN_WIDTH / 2:.3f} 9.5 ;" for x in columns]
        lines += ["    END", f"  END {pin}"]
    lines += ["  OBS", "    LAYER M1 ;", "      RECT 0 0 20 10 ;", "  END", "END lane", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def top_def():
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 20000 ) ;",
             "COMPONENTS 3 ;"]
    for name, (x, y, orientation) in LANES.items():
        lines.append(f"    - {name} lane + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {orientation} ;")
    lines += ["    - band_cell INVx1_ASAP7_75t_R", "      + PLACED ( 1000 15000 ) N ;", "END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def solve_lane_rail(pin):
    """The top's grid of one lane rail: each pin shape a chain on M7, tapped by vias from two M8 straps fed
    at both ends of the die, and each lane drawing its current at the middle of its pin shapes."""
    ground = pin == "VSS"
    nodes, edges = [], []

    def node(layer, x, y):
        key = (layer, round(x * 1000), round(y * 1000))
        if key not in nodes:
            nodes.append(key)
        return nodes.index(key)

    def wire(first, second, siemens, listed=True):
        edges.append((first, second, siemens, listed))

    loads = {}
    strap_nodes = {}
    for name, (x0, y0, orientation) in LANES.items():
        place = ir_map.placement(x0, y0, orientation, LANE_SIZE)
        middles = []
        for column in PIN_X[pin]:
            chain = [node("M7", *place(column, y)) for y in CHAIN_Y]
            for index in range(len(CHAIN_Y) - 1):
                length = abs(CHAIN_Y[index + 1] - CHAIN_Y[index])
                wire(chain[index], chain[index + 1], PIN_WIDTH / (SHEET_OHMS * length))
            for y in STRAP_Y:
                x, top_y = place(column, y)
                strap = node("M8", x, top_y)
                wire(node("M7", x, top_y), strap, VIA_SIEMENS)
                strap_nodes.setdefault(round(top_y, 3), []).append((x, strap))
            middles.append(chain[CHAIN_Y.index(5.0)])
        virtual = node("lane", *place(10.0, 5.0))
        for middle in middles:
            wire(middle, virtual, 1 / TIE_OHMS, listed=False)
        loads[name] = virtual

    fixed = []
    for y, row in strap_nodes.items():
        ends = [(1.0, node("M8", 1.0, y)), (59.0, node("M8", 59.0, y))]
        fixed += [index for _, index in ends]
        row = sorted(row + ends)
        for (x_a, a), (x_b, b) in zip(row, row[1:]):
            wire(a, b, 1.6 / (SHEET_OHMS * (x_b - x_a)))

    count = len(nodes)
    conductance = np.zeros((count, count))
    for a, b, siemens, _ in edges:
        conductance[a, a] += siemens
        conductance[b, b] += siemens
        conductance[a, b] -= siemens
        conductance[b, a] -= siemens
    injected = np.zeros(count)
    for virtual in loads.values():
        injected[virtual] = LANE_AMPS if ground else -LANE_AMPS
    supply = 0.0 if ground else SUPPLY
    free = [index for index in range(count) if index not in fixed]
    volts = np.full(count, supply)
    matrix = conductance[np.ix_(free, free)]
    volts[free] = np.linalg.solve(matrix, injected[free] - conductance[np.ix_(free, fixed)] @ volts[fixed])
    return nodes, edges, loads, volts


def voltage_rows(points, pin):
    return ["Instance,Terminal,Layer,X location,Y location,Voltage"] + [
        f"{name},{pin},M1,{x:.4f},{y:.4f},{volts:.6f}" for name, x, y, volts in points]


CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"


def write_net(folder, net, rows, supply, segments=None):
    """One net's files in the order a sign-off run writes them: its deck, the voltage and current reports,
    then its log. SEGMENTS are (the segment's nodes, its exact current); without them, a few stand in."""
    if segments is None:
        segments = [(f"M1,{index:.4f},0.0000,M1,{index + 1:.4f},0.0000", 1.2345e-5 * (index + 1) ** 1.5)
                    for index in range(7)]
    drops = [abs(supply - float(row.split(",")[5])) for row in rows[1:]]
    currents = np.array([current for _, current in segments])
    (folder / f"{net}.tcl").write_text(f'set ::so::ohms [list "M7" "{SHEET_OHMS}" "M8" "{SHEET_OHMS}"]\n')
    (folder / f"{net}.voltage.csv").write_text("\n".join(rows) + "\n")
    (folder / f"{net}.current.csv").write_text(
        "\n".join([CURRENT_HEADER] + [f"{nodes},{current:.3e}" for nodes, current in segments]) + "\n")
    (folder / f"{net}.log").write_text(
        f"Net              : {net}\nSupply voltage   : {supply:.2e} V\nWorstcase IR drop: {max(drops):.2e} V\n"
        f"Maximum current    : {currents.max():.2e} A\nAverage current    : {currents.mean():.2e} A\n"
        f"Number of resistors: {len(segments)}\n")


def build(root):
    """Two sign-off run folders, the layouts and the lane's abstract; returns the solved lane rails."""
    (root / "lane.lef").write_text(lane_lef())
    (root / "top.def").write_text(top_def())
    (root / "lane.def").write_text("VERSION 5.8 ;\nDESIGN lane ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                                   "DIEAREA ( 0 0 ) ( 20000 10000 ) ;\nCOMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n")
    top_ir, lane_ir = root / "top" / "ir", root / "lane" / "ir"
    top_ir.mkdir(parents=True)
    lane_ir.mkdir(parents=True)

    band = [(f"band{index}", 2.0 + 4.0 * index, 15.0, SUPPLY - 1e-4 * index) for index in range(12)]
    write_net(top_ir, "VDD", voltage_rows(band, "VDD"), SUPPLY)

    solved = {}
    for net, pin in (("VDD_LANE", "VDD"), ("VSS", "VSS")):
        nodes, edges, loads, volts = solve_lane_rail(pin)
        supply = 0.0 if pin == "VSS" else SUPPLY
        points = [(name, nodes[index][1] / 1000, nodes[index][2] / 1000, volts[index]) for name, index in loads.items()]
        if pin == "VSS":
            points += [(name, x, y, 2e-4 + (SUPPLY - volts)) for name, x, y, volts in band]
        segments = []
        for a, b, siemens, listed in edges:
            if listed:
                (layer_a, x_a, y_a), (layer_b, x_b, y_b) = nodes[a], nodes[b]
                segments.append((f"{layer_a},{x_a / 1000:.4f},{y_a / 1000:.4f},{layer_b},{x_b / 1000:.4f},"
                                 f"{y_b / 1000:.4f}", abs(siemens * (volts[a] - volts[b]))))
        write_net(top_ir, net, voltage_rows(points, pin), supply, segments)
        solved[net] = (nodes, volts)

        cells = [(f"cell{index}", 1.0 + 1.5 * index, 1.0 + 0.7 * index, (supply + 1e-4 * index) if pin == "VSS"
                  else supply - 1e-4 * index) for index in range(12)]
        write_net(lane_ir, pin, voltage_rows(cells, pin), supply)
    return solved


def command(root, out, nets=("VDD", "VDD_LANE", "VSS")):
    return [sys.executable, str(HERE / "ir_map.py"), "--top-run", str(root / "top"), "--top-label", "top run",
            "--top-commit", "abc1234", "--lane-run", str(root / "lane"), "--lane-label", "lane run",
            "--lane-commit", "def5678", "--top-def", str(root / "top.def"), "--lane-def", str(root / "lane.def"),
            "--lane-lef", str(root / "lane.lef"), "--volts", str(SUPPLY), "--out", str(out)] + \
        [word for net in nets for word in ("--net", net)]


class IrMapTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.root = Path(self.folder.name)
        self.solved = build(self.root)

    def tearDown(self):
        self.folder.cleanup()

    def run_maps(self):
        return subprocess.run(command(self.root, self.root / "maps"), capture_output=True, text=True)

    def rewrite(self, report, text):
        """A report of the same run with other contents: written, then its log ends after it."""
        report.write_text(text)
        log = report.with_name(report.name.split(".")[0] + ".log")
        os.utime(log, ns=(report.stat().st_mtime_ns,) * 2)

    def assert_fails(self, *words):
        result = self.run_maps()
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("ir_map: FAIL", result.stdout)
        for word in words:
            self.assertIn(word, result.stdout)

    def test_draws_every_map(self):
        result = self.run_maps()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        for name in ("ir_top_VDD", "ir_top_VDD_LANE", "ir_top_VSS", "ir_lane_VDD", "ir_lane_VSS"):
            picture = (self.root / "maps" / f"{name}.png").read_bytes()
            self.assertTrue(picture.startswith(b"\x89PNG\r\n\x1a\n"), name)
            self.assertIn(b"scripts/ir_map.py", picture)
        self.assertNotIn("one value", result.stdout)

    def test_rebuilds_the_pin_voltages(self):
        for net, pin in (("VDD_LANE", "VDD"), ("VSS", "VSS")):
            nodes, volts = self.solved[net]
            supply = 0.0 if pin == "VSS" else SUPPLY
            report = ir_map.read_voltages(self.root / "top" / "ir" / f"{net}.voltage.csv")
            lane_volts = {name: value for name, value in zip(report["name"], report["volts"]) if name in LANES}
            macros = ir_map.read_lef(self.root / "lane.lef")
            shapes = [box for _, box in macros["lane"]["pins"][pin]]
            lanes = {name: ir_map.placement(x, y, orientation, LANE_SIZE) for name, (x, y, orientation) in LANES.items()}
            current = self.root / "top" / "ir" / f"{net}.current.csv"
            edges = ir_map.read_pin_currents(current, "M7", 1000, len(current.read_text().splitlines()) - 1)
            rebuilt = ir_map.lane_pin_drops(edges, "M7", lanes, shapes, lane_volts, supply, SHEET_OHMS, 1000)
            exact = {(round(x / 1000, 3), round(y / 1000, 3)): value
                     for (layer, x, y), value in zip(nodes, volts) if layer == "M7"}
            compared = 0
            for name in LANES:
                profiles, reason = rebuilt[name]
                self.assertIsNone(reason, f"{net} {name}")
                for profile in profiles:
                    x = round((profile["box"][0] + profile["box"][2]) / 2, 3)
                    for position, drop in zip(profile["positions"], profile["drop"]):
                        self.assertAlmostEqual(abs(supply - exact[x, round(position, 3)]), drop, delta=2e-5)
                        compared += 1
            self.assertEqual(compared, len(LANES) * len(PIN_X[pin]) * len(CHAIN_Y))

    def test_truncated_report_fails(self):
        report = self.root / "top" / "ir" / "VSS.voltage.csv"
        text = report.read_text()
        self.rewrite(report, text[:len(text) - 9])
        self.assert_fails("cut short")

    def test_truncated_current_report_fails(self):
        report = self.root / "top" / "ir" / "VDD_LANE.current.csv"
        text = report.read_text()
        self.rewrite(report, text[:text.index("\n", len(text) // 2) - 3])
        self.assert_fails("VDD_LANE.current.csv", "cut short")

    def test_current_report_short_of_lines_fails(self):
        report = self.root / "top" / "ir" / "VSS.current.csv"
        lines = report.read_text().splitlines()
        self.rewrite(report, "\n".join(lines[:-5]) + "\n")
        self.assert_fails(f"holds {len(lines) - 6} segments where the solver's log counts {len(lines) - 1}")

    def test_missing_column_fails(self):
        report = self.root / "lane" / "ir" / "VDD.voltage.csv"
        self.rewrite(report, report.read_text().replace("Voltage", "Volts", 1))
        self.assert_fails("no column Voltage")

    def test_unparsed_line_fails(self):
        report = self.root / "top" / "ir" / "VDD.voltage.csv"
        lines = report.read_text().splitlines()
        lines[3] = lines[3].rsplit(",", 1)[0] + ",0.69x"
        self.rewrite(report, "\n".join(lines) + "\n")
        self.assert_fails("VDD.voltage.csv:4", "cannot read")

    def test_net_without_points_fails(self):
        report = self.root / "top" / "ir" / "VDD.voltage.csv"
        self.rewrite(report, report.read_text().splitlines()[0] + "\n")
        self.assert_fails("holds no voltages")

    def test_missing_file_fails(self):
        (self.root / "top" / "ir" / "VSS.current.csv").unlink()
        self.assert_fails("cannot read", "VSS.current.csv")

    def test_report_of_another_run_fails(self):
        shutil.copy(self.root / "top" / "ir" / "VDD_LANE.log", self.root / "top" / "ir" / "VSS.log")
        self.assert_fails("not of one run")

    def set_log(self, net, key, value):
        log = self.root / "top" / "ir" / f"{net}.log"
        lines = [f"{line.split(':')[0]}: {value}" if line.startswith(key) else line
                 for line in log.read_text().splitlines()]
        log.write_text("\n".join(lines) + "\n")

    def test_terminal_drop_beyond_the_grids_worst_passes(self):
        # The release 1.1 case: the solver prints the worst of its grid's nodes, 0.6 of a unit below the
        # worst lane terminal of its voltage report, which hangs below the grid by its own connection
        report = ir_map.read_voltages(self.root / "top" / "ir" / "VDD_LANE.voltage.csv")
        worst = float(np.abs(SUPPLY - report["volts"]).max())
        self.set_log("VDD_LANE", "Worstcase IR drop", f"{worst - 0.6 * 10 ** (np.floor(np.log10(worst)) - 2):.2e} V")
        result = self.run_maps()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_log_without_a_current_line_fails(self):
        log = self.root / "top" / "ir" / "VDD_LANE.log"
        log.write_text("".join(line for line in log.read_text().splitlines(True) if not line.startswith("Maximum")))
        self.assert_fails("VDD_LANE.log has no 'Maximum current' line")

    def test_largest_current_of_another_run_fails(self):
        report = self.root / "top" / "ir" / "VDD.current.csv"
        largest = max(float(line.rsplit(",", 1)[1]) for line in report.read_text().splitlines()[1:])
        self.set_log("VDD", "Maximum current", f"{largest * 1.02:.2e} A")
        self.assert_fails("VDD.current.csv has a largest current", "not of one run")

    def test_largest_current_within_both_roundings_passes_and_one_unit_more_fails(self):
        # The report prints four digits and the log three: 2.285e-04 in the report may be the
        # 2.2849e-04 that the log rounds to 2.28e-04, but not what it rounds to 2.27e-04
        report = self.root / "top" / "ir" / "VDD.current.csv"
        lines = report.read_text().splitlines()
        at = max(range(1, len(lines)), key=lambda index: float(lines[index].rsplit(",", 1)[1]))
        lines[at] = lines[at].rsplit(",", 1)[0] + ",2.285e-04"
        self.rewrite(report, "\n".join(lines) + "\n")
        mean = np.mean([float(line.rsplit(",", 1)[1]) for line in lines[1:]])
        self.set_log("VDD", "Average current", f"{mean:.2e} A")
        self.set_log("VDD", "Maximum current", "2.28e-04 A")
        result = self.run_maps()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.set_log("VDD", "Maximum current", "2.27e-04 A")
        self.assert_fails("largest current of 0.0002285 A where", "prints 2.27e-04 A")

    def test_mean_current_of_another_run_fails(self):
        report = self.root / "top" / "ir" / "VSS.current.csv"
        mean = np.mean([float(line.rsplit(",", 1)[1]) for line in report.read_text().splitlines()[1:]])
        self.set_log("VSS", "Average current", f"{mean * 1.03:.2e} A")
        self.assert_fails("VSS.current.csv has a mean current", "not of one run")

    def test_voltage_report_older_than_the_deck_fails(self):
        folder = self.root / "top" / "ir"
        deck = (folder / "VDD_LANE.tcl").stat().st_mtime
        os.utime(folder / "VDD_LANE.voltage.csv", (deck - 10, deck - 10))
        self.assert_fails("VDD_LANE.tcl", "VDD_LANE.voltage.csv was written before", "not of one run")

    def test_current_report_after_the_log_fails(self):
        folder = self.root / "lane" / "ir"
        end = (folder / "VSS.log").stat().st_mtime
        os.utime(folder / "VSS.current.csv", (end + 10, end + 10))
        self.assert_fails("VSS.log was written before", "VSS.current.csv", "not of one run")

    def test_pin_currents_that_break_the_law_fall_back_and_say_so(self):
        report = self.root / "top" / "ir" / "VDD_LANE.current.csv"
        lines = report.read_text().splitlines()
        chain = max((index for index, line in enumerate(lines) if line.startswith("M7,") and ",M7," in line),
                    key=lambda index: float(lines[index].rsplit(",", 1)[1]))
        fields = lines[chain].split(",")
        fields[-1] = f"{3 * float(fields[-1]):.3e}"
        lines[chain] = ",".join(fields)
        self.rewrite(report, "\n".join(lines) + "\n")
        # The solver that wrote these currents prints their largest and mean in its log
        currents = [float(line.rsplit(",", 1)[1]) for line in lines[1:]]
        self.set_log("VDD_LANE", "Maximum current", f"{max(currents):.2e} A")
        self.set_log("VDD_LANE", "Average current", f"{np.mean(currents):.2e} A")
        result = self.run_maps()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("taken as the lane's one value", result.stdout)
        self.assertIn(b"did not rebuild", (self.root / "maps" / "ir_top_VDD_LANE.png").read_bytes())


if __name__ == "__main__":
    unittest.main()
