#!/usr/bin/env python3
# ============================================================================
# cdr_loop.py  Measured CDR loop delay against its limit
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

LIMIT_CYCLES = 6.0

FRONT_END = ["strg_pkg.sv", "strg_lane_capture.sv", "strg_crossing.sv",
             "strg_interp.sv", "strg_cdr.sv"]


def main():
    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Measure the CDR loop delay in simulation.")
    parser.add_argument("--rtl", default=os.path.join(repo, "rtl"),
                        help="folder holding the front-end RTL")
    parser.add_argument("--build", default="/tmp/strg_cdr_loop_{}".format(os.getpid()),
                        help="scratch folder for the simulator")
    args = parser.parse_args()

    # Build and run the CDR testbench, whose loop run injects the phase step
    sources = [os.path.join(args.rtl, name) for name in FRONT_END]
    sources.append(os.path.join(repo, "tests", "unit", "strg_cdr_tb.sv"))
    build = subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal",
                            "-Wno-lint", "-Wno-style", "--top-module", "strg_cdr_tb",
                            "--Mdir", args.build] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        sys.stdout.write(build.stdout + build.stderr)
        print("cdr_loop: the testbench did not build")
        return 1
    run = subprocess.run([os.path.join(args.build, "Vstrg_cdr_tb")],
                         capture_output=True, text=True, cwd=repo)

    found = re.findall(r"^cdr_loop_cycles ([0-9.]+)$", run.stdout, re.MULTILINE)
    if not found:
        sys.stdout.write(run.stdout[-2000:])
        print("cdr_loop: no loop delay was measured")
        return 1
    cycles = float(found[-1])
    print("cdr_loop_cycles {:.1f}".format(cycles))
    if cycles > LIMIT_CYCLES:
        print("cdr_loop: {:.1f} lane cycles exceeds the limit of {:.0f}".format(cycles, LIMIT_CYCLES))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
