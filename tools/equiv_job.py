#!/usr/bin/env python3
# Awka-AME eqcheck job

import argparse
import os
import re
import sys


def remove_outputs(text, names):
    # Drop the ports from the header and their declarations, and leave the pins that drove them open
    match = re.search(r"^\s*module\s+\w+\s*\(([^;]*)\);", text, re.M)
    if not match:
        sys.exit("equiv: no module header in the netlist")
    ports = [port.strip() for port in match.group(1).split(",")]
    for name in names:
        if name not in ports:
            sys.exit("equiv: the netlist has no port %s" % name)
    kept = [port for port in ports if port not in names]
    text = text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):]

    for name in names:
        text, declared = re.subn(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\n" % re.escape(name), "", text, flags=re.M)
        if declared != 1:
            sys.exit("equiv: %s is declared %d times as an output" % (name, declared))
        text, pins = re.subn(r"\(\s*%s(\s*\[\d+\])?\s*\)" % re.escape(name), "()", text)
        print("equiv: removed output %s and opened %d pins" % (name, pins))
        if re.search(r"\b%s\b" % re.escape(name), text):
            sys.exit("equiv: %s is still named in the netlist" % name)
    return text


def quoted(items):
    return "[%s]" % ", ".join("'%s'" % item for item in items)


def main():
    parser = argparse.ArgumentParser(description="write the netlist copy and the job of an equivalence check")
    parser.add_argument("--folder", required=True, help="run folder; the inputs go into its in/")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input=value")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wall", type=int, required=True, help="seconds")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    inputs = os.path.join(args.folder, "in")
    for name in ("ref.v", "ref.v.boxes"):
        if not os.path.isfile(os.path.join(inputs, name)):
            sys.exit("equiv: %s is missing from %s" % (name, inputs))
    if not args.lib or not args.clock:
        sys.exit("equiv: give the libraries and every clock")

    # Copy the netlist without the outputs that the reference lacks
    with open(args.netlist) as source:
        text = source.read()
    text = remove_outputs(text, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(text)

    # Write the job, with paths relative to the run folder
    constants = ", ".join("%s: %s" % tuple(pair.split("=")) for pair in args.hold)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(args.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted(args.clock),
    ]
    # With two clocks the pulse rule must be off, so glitches and crossings go unchecked here.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {%s}" % constants)
    lines += [
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(args.folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print("equiv: job in %s, clocks %s, held %s" % (os.path.join(args.folder, "job.yaml"),
                                                    " ".join(args.clock), " ".join(args.hold) or "nothing"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
