#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import gzip
import re
import subprocess
import sys

# The kit's clock gates, as the testbench models ICGx1_ASAP7_75t_R: the latch is open while CLK
# is low and holds ENA or SE, and GCLK is CLK while the latch holds 1
CLOCK_GATE = """
module {name} (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="simulation models of the kit's cells from Liberty and LEF")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    # Translate each cell's Liberty function. Cells that Liberty gives only as a state
    # table, the clock gates, are left out and need a model of their own.
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in arguments.liberty)
    script += f" write_verilog -noattr {arguments.output}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("models: FAIL, Yosys could not translate the Liberty files")
        return 1
    text = open(arguments.output).read()
    modeled = set(re.findall(r"^module (\S+?)\(", text, re.M))

    # Give every cell with only supply pins (taps, fill, decap) an empty module
    empty = []
    for path in arguments.lef:
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", open(path).read(), re.S | re.M):
            pins = re.findall(r"^\s*PIN (\S+)\n(.*?)END \1", body, re.S | re.M)
            supply = [pin for pin, pin_body in pins if re.search(r"USE (POWER|GROUND)", pin_body)]
            if name not in modeled and len(supply) == len(pins):
                empty.append(name)
    # Give every clock gate of the libraries the testbench's model
    gates = set()
    for path in arguments.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            gates.update(re.findall(r"^\s*cell\s*\(\s*(ICG\w+)\s*\)", library.read(), re.M))
    gates -= modeled

    with open(arguments.output, "a") as models:
        for name in sorted(set(empty)):
            models.write(f"\nmodule {name};\nendmodule\n")
        for name in sorted(gates):
            models.write(CLOCK_GATE.format(name=name))

    print(f"models: {len(modeled)} cells from Liberty, {len(set(empty))} cells without logic, "
          f"{len(gates)} clock gates, in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
