#!/usr/bin/env python3
# Macro clock-pin activity against the bench's access counts

import argparse
import json
import re
import sys

# Gate instances below the design under test, and the macro clock pin that each one drives
GATE_PINS = [
    (re.compile(r"^(u_quarter_bank\d+)\.u_write_gate$"), "wclk"),
    (re.compile(r"^(u_quarter_bank\d+)\.u_read_gate$"), "rclk"),
    (re.compile(r"^(u_\w+)\.u_clock_gate$"), "clk"),
]
LINE = re.compile(r"^GATE (\S+) pulses (\d+) cycles (\d+)\s*$")


def main():
    parser = argparse.ArgumentParser(description="hold each macro clock pin's activity in the power run to "
                                                 "the share of cycles in which the bench saw it pulse")
    parser.add_argument("report", help="power_report.json of power_report.py")
    parser.add_argument("log", help="bench log with lines 'GATE <path> pulses <P> cycles <C>'")
    # The two runs may frame the workload differently by the opening reset and the idle cycles at
    # its end, about 0.3% of its 68,683 cycles, in which no macro is accessed
    parser.add_argument("--tolerance-pct", type=float, default=0.5,
                        help="largest difference of the two shares, in percent of the cycles")
    arguments = parser.parse_args()

    try:
        report = json.load(open(arguments.report))
        pins = {(pin["instance"], pin["pin"]): pin for pin in report["macro_pins"]}
        log = open(arguments.log).read().splitlines()
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"macro-activity: FAIL, cannot read the inputs: {error}")
        return 1
    if not pins:
        print(f"macro-activity: FAIL, no macro clock pins in {arguments.report}")
        return 1

    # Read the bench's counts and map each gate to its macro pin
    failures = []
    counted = {}
    others = 0
    for line in log:
        if not line.startswith("GATE"):
            continue
        match = LINE.match(line)
        if not match:
            failures.append(f"unparsed line '{line}'")
            continue
        path, pulses, cycles = match.group(1), int(match.group(2)), int(match.group(3))
        key = None
        for pattern, pin in GATE_PINS:
            found = pattern.match(path)
            if found:
                key = (f"{found.group(1)}.u_macro", pin)
                break
        if key is None:
            others += 1
            continue
        if key not in pins:
            failures.append(f"{path} drives no macro clock pin of the power run")
            continue
        if key in counted or cycles == 0 or pulses > cycles:
            failures.append(f"{path}: {'counted twice' if key in counted else f'{pulses} pulses in {cycles} cycles'}")
            continue
        counted[key] = (path, pulses / cycles)

    # Compare pin by pin
    print(f"{'macro clock pin':<32}{'power run':>11}{'bench':>11}{'difference':>12}")
    for key in sorted(pins):
        pin = pins[key]
        name = f"{key[0]}/{key[1]}"
        if key not in counted:
            failures.append(f"{name}: no GATE line in {arguments.log}")
            continue
        path, share = counted[key]
        difference = 100.0 * (pin["pulse_share"] - share)
        print(f"{name:<32}{100 * pin['pulse_share']:>10.2f}%{100 * share:>10.2f}%{difference:>+11.2f}%")

        # A pin whose activity is the clock's own was never reached by the workload's activity
        source = "" if pin["origin"] == "saif" else f" (activity of the {pin['origin']}, not of the workload)"
        if abs(difference) > arguments.tolerance_pct:
            failures.append(f"{name}: pulses in {100 * pin['pulse_share']:.2f}% of cycles in the power run{source}, "
                            f"{path} in {100 * share:.2f}% on the bench")
        elif source:
            failures.append(f"{name}: pulses as counted, but the power run took its activity{source}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"macro-activity: FAIL, {len(failures)} faults on {len(pins)} pins, tolerance {arguments.tolerance_pct}% "
              f"of cycles")
        return 1
    print(f"macro-activity: PASS, {len(pins)} pins within {arguments.tolerance_pct}% of cycles, "
          f"{others} register gates of the log left aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
