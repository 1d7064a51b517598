#!/usr/bin/env python3
"""The floorplan check passes a small lane that keeps every rule, and fails each broken copy of it."""
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent

LEF = """
MACRO fakeram_256x128
  SIZE 16.72 BY 84 ;
END fakeram_256x128
MACRO fakeram_32x46
  SIZE 6.08 BY 11.2 ;
END fakeram_32x46
MACRO SDFHx1_ASAP7_75t_R
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_SL
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_SL
MACRO BLOCKx1_ASAP7_75t_R
  SIZE 49.14 BY 10 ;
END BLOCKx1_ASAP7_75t_R
"""

CONFIG = """
export SCAN_CHAINS = clk:0-3
export MACRO_ROWS_HALO_X = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
"""


def netlist():
    lines = ["module lmh_lane ();"]
    lines += [f"  BLOCKx1_ASAP7_75t_R block{index} ( );" for index in range(10)]
    lines += [f"  fakeram_256x128 head{index} ( );" for index in range(4)]
    lines += ["  fakeram_32x46 list ( );", "endmodule"]
    return "\n".join(lines) + "\n"


def layout(orientation="FN", east_y=50000, link=True, intruder=False, flavour="R"):
    """A 200 x 100 um core in a 1 um margin; the SRAMs stand on its south edge."""
    rows = "\n".join(f"ROW ROW_{row} asap7sc7p5t 1000 {1000 + 270 * row} N DO 3704 BY 1 STEP 54 0 ;"
                     for row in range(371))
    macros = [("head0", "fakeram_256x128", 20000, orientation), ("head1", "fakeram_256x128", 60000, "N"),
              ("head2", "fakeram_256x128", 120000, "FN"), ("head3", "fakeram_256x128", 160000, "N"),
              ("list", "fakeram_32x46", 194920, "N")]
    components = [f"    - {name} {master} + FIXED ( {x} 1000 ) {turn} ;" for name, master, x, turn in macros]
    flops = [(chain, stage) for chain in range(4) for stage in range(2)]
    components += [f"    - f{chain}_{stage} SDFHx1_ASAP7_75t_{flavour} + PLACED ( {50000 + 20000 * chain} {95000 + 270 * stage} ) N ;"
                   for chain, stage in flops]
    if intruder:
        components.append("    - close SDFHx1_ASAP7_75t_R + PLACED ( 37500 30000 ) N ;")
    pins = [("hs_in_valid", "M4", 0, 50000), ("hs_out_valid", "M4", 202000, east_y), ("wt_valid", "M5", 101000, 102000),
            ("clk", "M5", 100000, 102000)]
    pins += [(f"scan_in[{chain}]", "M5", 95000 + 500 * chain, 102000) for chain in range(4)]
    pins += [(f"scan_out[{chain}]", "M5", 105000 + 500 * chain, 102000) for chain in range(4)]
    pin_text = [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER {layer} ( -12 -12 ) ( 12 12 )\n        + FIXED ( {x} {y} ) N ;"
                for name, layer, x, y in pins]
    pin_text.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n      + PORT\n        + LAYER M7 ( -272 -50000 ) ( 272 50000 )\n        + FIXED ( 5000 51000 ) N ;")
    nets = []
    for chain in range(4):
        nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( f{chain}_0 SI ) ;")
        nets.append(f"    - link{chain} ( f{chain}_0 QN ) " + (f"( f{chain}_1 SI ) ;" if link or chain else ";"))
        nets.append(f"    - scan_out[{chain}] ( PIN scan_out[{chain}] ) ( f{chain}_1 QN ) ;")
    return f"""VERSION 5.8 ;
DESIGN lmh_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 202000 102000 ) ;
{rows}
COMPONENTS {len(components)} ;
{chr(10).join(components)}
END COMPONENTS
PINS {len(pin_text)} ;
{chr(10).join(pin_text)}
END PINS
NETS {len(nets)} ;
{chr(10).join(nets)}
END NETS
END DESIGN
"""


CASES = [
    ("a lane that keeps every rule", {}, CONFIG, 0),
    ("a column turned by 90 degrees", {"orientation": "E"}, CONFIG, 1),
    ("a column with its pins on the wrong edge", {"orientation": "N"}, CONFIG, 1),
    ("an east chain pin off its west twin's height", {"east_y": 40000}, CONFIG, 1),
    ("a broken scan chain", {"link": False}, CONFIG, 1),
    ("a cell inside a macro's keep-out", {"intruder": True}, CONFIG, 1),
    ("signals allowed on M7", {}, CONFIG.replace("MAX_ROUTING_LAYER = M6", "MAX_ROUTING_LAYER = M7"), 1),
    ("three scan chains", {}, CONFIG.replace("clk:0-3", "clk:0-2"), 1),
    ("every flop in SLVT", {"flavour": "SL"}, CONFIG, 1),
]


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "cells.lef").write_text(LEF)
        (folder / "netlist.v").write_text(netlist())
        for title, change, config, expected in CASES:
            (folder / "lane.def").write_text(layout(**change))
            (folder / "config.mk").write_text(config)
            result = subprocess.run([sys.executable, str(HERE / "check_floorplan.py"), "--def", str(folder / "lane.def"),
                                     "--netlist", str(folder / "netlist.v"), "--config", str(folder / "config.mk"),
                                     "--lef", str(folder / "cells.lef")], capture_output=True, text=True)
            if result.returncode == expected:
                passed += 1
                print(f"ok   {title}")
            else:
                failed += 1
                print(f"FAIL {title}: exit {result.returncode}, expected {expected}\n{result.stdout}{result.stderr}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
