#!/usr/bin/env python3
"""Bad floorplan for the floorplan check"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW = os.path.join(ROOT, os.environ.get("FLOW", os.path.join("build", "flow")))
OUT = os.path.join(FLOW, "tests")

# One slice pair, the four line stores, a withdrawn NAND2xp5 and s_axis_tvalid on the north edge
DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ltm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122160 42480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - g_slice\\[0\\].u_slice.u_sram_a.u_macro fakeram_256x128 + FIRM ( 40000 -42600 ) FN ;
    - g_slice\\[0\\].u_slice.u_sram_b.u_macro fakeram_256x128 + FIRM ( 66720 -42600 ) N ;
    - u_input_pyramid.u_sram_s0.u_macro fakeram_256x64 + FIRM ( 1080 1080 ) FN ;
    - u_input_pyramid.u_sram_s1.u_macro fakeram_256x64 + FIRM ( 27800 1080 ) N ;
    - u_input_pyramid.u_sram_s2.u_macro fakeram_256x64 + FIRM ( 44520 1080 ) FN ;
    - u_level_filter.u_sram_s3.u_macro fakeram_256x64 + FIRM ( 52720 1080 ) N ;
    - g_slice\\[0\\].u_slice.stage$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 90000 20000 ) N ;
    - _100_ NAND2xp5_ASAP7_75t_R + PLACED ( 91000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 61000 42438 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 122118 20000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_slice\\[0\\].u_slice.stage$_DFF_P_ SI ) + USE SIGNAL ;
    - stage ( g_slice\\[0\\].u_slice.stage$_DFF_P_ QN ) ( _100_ A ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( _100_ B ) + USE SIGNAL ;
END NETS
END DESIGN
"""

NETLIST = """module ltm (s_axis_tvalid, scan_out);
  input s_axis_tvalid;
  output scan_out;
  NAND2xp5_ASAP7_75t_R _100_ (
    .Y(scan_out),
    .A(s_axis_tvalid),
    .B(s_axis_tvalid)
  );
endmodule
"""


def main():
    os.makedirs(OUT, exist_ok=True)
    def_path = os.path.join(OUT, "floorplan_bad.def")
    netlist_path = os.path.join(OUT, "floorplan_bad.v")
    with open(def_path, "w") as file:
        file.write(DEF)
    with open(netlist_path, "w") as file:
        file.write(NETLIST)
    print("wrote %s and %s" % (def_path, netlist_path), flush=True)

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef")]
    withdrawn = os.path.join(FLOW, "withdrawn_cells.txt")
    command = [sys.executable, os.path.join(ROOT, "flow", "check_floorplan.py"),
               "--config", os.path.join(ROOT, "flow", "config"), "--lef", *lefs,
               "--withdrawn", withdrawn, "--synth", netlist_path,
               "--floorplan", def_path, "--placed", def_path]
    print("running the floorplan check on the bad floorplan", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)

    expected = ["FAIL pin sides", "FAIL withdrawn cells in the synthesized netlist", "FAIL withdrawn cells in the placed design"]
    missing = [line for line in expected if line not in result.stdout]
    if result.returncode != 1 or missing:
        print("floorplan_bad: the check did not fail as it must (exit %d, missing %s)" % (result.returncode, missing))
        return 1
    print("floorplan_bad: the check failed on the bad floorplan, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
