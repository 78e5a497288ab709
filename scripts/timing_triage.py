#!/usr/bin/env python3
# Timing triage of the flow's path reports

import argparse
import re
import sys
from dataclasses import dataclass, field

MEMORIES = ({f"u_win_bank{bank}.u_macro" for bank in range(4)}
            | {f"u_half_bank{bank}.u_macro" for bank in range(2)}
            | {f"u_quarter_bank{bank}.u_macro" for bank in range(2)}
            | {"u_cu_buffer.u_macro"})
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

# Path headers
POINT = re.compile(r"(Startpoint|Endpoint): (\S+)(?: \((.+)\))?")
WRAPPED = re.compile(r" +\((.+)\)")
DESCRIPTIONS = [
    re.compile(r"(?:input|output) port(?: clocked by (\S+))?"),
    re.compile(r"(?:rising|falling) edge-triggered flip-flop clocked by (\S+?)(?: inverted)?"),
    re.compile(r"(?:rising|falling) clock gating-check end-point clocked by (\S+)"),
    re.compile(r"(?:recovery|removal) check against (?:rising|falling)-edge clock (\S+)"),
]

# Path rows: delay, time, edge and description, the delay left blank on totals
ROW = re.compile(r" *(?:(-?\d+\.\d+) +)?(-?\d+\.\d+) ([\^v ]) (\S.*)")
PIN = re.compile(r"(\S+) \((\S+)\)")
LABEL = re.compile(r"clock \S+ \((?:rise|fall) edge\)|clock network delay \((?:propagated|ideal)\)"
                   r"|clock source latency|clock uncertainty|clock reconvergence pessimism"
                   r"|(?:input|output) external delay|library (?:setup|hold|recovery|removal) time"
                   r"|(?:max|min)_delay")
SLACK = re.compile(r" *(-?\d+\.\d+)   slack \((MET|VIOLATED)\)")

COLUMNS = ["class", "start unit", "end unit", "endpoints", "worst slack (ps)", "worst endpoint"]


def fail(message):
    sys.exit(f"timing_triage: FAIL, {message}")


@dataclass
class Path:
    line: int
    start: str = ""
    start_port: bool = False
    start_clock: str = ""
    end: str = ""
    end_port: bool = False
    end_clock: str = ""
    group: str = ""
    path_type: str = ""
    corner: str = ""
    end_pin: str = ""
    end_cell: str = ""
    slack: float = 0.0
    text: list = field(default_factory=list)


class Cursor:
    """Lines of one path in a report, taken in order."""

    def __init__(self, filename, lines, first, last):
        self.filename = filename
        self.lines = lines
        self.first = first
        self.last = last
        self.position = first

    def take(self):
        if self.position == self.last:
            fail(f"{self.filename}:{self.last}: the path from line {self.first + 1} ends before its slack line")
        self.position += 1
        return self.lines[self.position - 1]

    def bad(self, line, number=None):
        fail(f"{self.filename}:{number or self.position}: cannot parse '{line}'")

    def expect(self, pattern):
        line = self.take()
        match = re.fullmatch(pattern, line)
        if not match:
            self.bad(line)
        return match.group(1) if match.groups() else line

    def row(self, total):
        """Time, description and pin of the next row, where the only total allowed is the one named."""
        line = self.take()
        match = ROW.fullmatch(line)
        if not match:
            self.bad(line)
        _, time, edge, text = match.groups()
        pin = PIN.fullmatch(text)
        if text == total or LABEL.fullmatch(text):
            return float(time), text, None
        if edge != " " and pin:
            return float(time), text, (pin.group(1), pin.group(2))
        self.bad(line)


def read_point(cursor, keyword):
    """Name, whether it is a port, and the clock of a start or end point."""
    line = cursor.take()
    match = POINT.fullmatch(line)
    if not match or match.group(1) != keyword:
        cursor.bad(line)
    name, description = match.group(2), match.group(3)
    if description is None:
        line = cursor.take()
        wrapped = WRAPPED.fullmatch(line)
        if not wrapped:
            cursor.bad(line)
        description = wrapped.group(1)
    for pattern in DESCRIPTIONS:
        described = pattern.fullmatch(description)
        if described:
            return name, description.startswith(("input port", "output port")), described.group(1) or ""
    cursor.bad(line)


def on_point(pin, cell, name, port):
    if port:
        return pin == name and cell in ("in", "out")
    return pin.startswith(name + "/")


def parse_path(cursor):
    path = Path(line=cursor.first + 1)
    path.start, path.start_port, path.start_clock = read_point(cursor, "Startpoint")
    path.end, path.end_port, path.end_clock = read_point(cursor, "Endpoint")
    path.group = cursor.expect(r"Path Group: (.+)")
    path.path_type = cursor.expect(r"Path Type: (max|min)")
    path.corner = cursor.expect(r"Corner: (\S+)")
    cursor.expect(r"")
    cursor.expect(r" +Delay +Time +Description")
    cursor.expect(r"-+")

    # Read the data path up to its arrival
    pins = []
    while True:
        time, text, pin = cursor.row("data arrival time")
        if text == "data arrival time":
            arrival = time
            break
        if pin:
            pins.append(pin)
    if not pins or not on_point(*pins[-1], path.end, path.end_port):
        fail(f"{cursor.filename}:{cursor.position}: the data path of line {path.line} does not end at {path.end}")
    if not any(on_point(*pin, path.start, path.start_port) for pin in pins):
        fail(f"{cursor.filename}:{cursor.position}: the data path of line {path.line} does not pass {path.start}")
    path.end_pin, path.end_cell = pins[-1]

    # Read the required time and the slack
    cursor.expect(r"")
    while True:
        time, text, pin = cursor.row("data required time")
        if text == "data required time":
            required = time
            break
    cursor.expect(r"-+")
    for expected, total in ((required, "data required time"), (-arrival, "data arrival time")):
        time, text, pin = cursor.row(total)
        if text != total or abs(time - expected) > 0.001:
            cursor.bad(cursor.lines[cursor.position - 1])
    cursor.expect(r"-+")
    line = cursor.take()
    verdict = SLACK.fullmatch(line)
    if not verdict:
        cursor.bad(line)
    path.slack = float(verdict.group(1))
    path.text = cursor.lines[cursor.first:cursor.position]

    # Hold the slack to its own times, as a changed figure would otherwise pass
    margin = required - arrival if path.path_type == "max" else arrival - required
    met = verdict.group(2) == "MET"
    if abs(path.slack - margin) > 0.02 or (met and path.slack < 0) or (not met and path.slack > 0):
        fail(f"{cursor.filename}:{cursor.position}: slack {path.slack:.2f} ({verdict.group(2)}) "
             f"does not follow from required {required:.2f} and arrival {arrival:.2f}")
    for number in range(cursor.position, cursor.last):
        if cursor.lines[number].strip():
            cursor.bad(cursor.lines[number], number + 1)
    return path


def read_report(filename, path_type, corner):
    print(f"timing_triage: reading {filename}")
    try:
        with open(filename) as report:
            lines = report.read().splitlines()
    except OSError as error:
        fail(f"cannot read {filename}: {error.strerror}")
    if not any(line.strip() for line in lines):
        fail(f"{filename} is empty")
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        fail(f"{filename} holds no path")
    for number in range(starts[0]):
        if lines[number].strip():
            fail(f"{filename}:{number + 1}: cannot parse '{lines[number]}'")

    paths = []
    for first, last in zip(starts, starts[1:] + [len(lines)]):
        path = parse_path(Cursor(filename, lines, first, last))
        if path.path_type != path_type or path.corner != corner:
            fail(f"{filename}:{path.line}: a {path.path_type} path at corner {path.corner}, "
                 f"where {path_type} paths at corner {corner} were expected")
        paths.append(path)
    groups = {}
    for path in paths:
        groups[path.group] = groups.get(path.group, 0) + 1
    counts = ", ".join(f"{group} {count}" for group, count in sorted(groups.items()))
    print(f"timing_triage: {len(paths)} {path_type} paths at corner {corner} in {len(groups)} path groups ({counts})")
    return paths


def unit(name, port):
    if port:
        return re.sub(r"(\[\d+\])+$", "", name)
    hierarchy, _, leaf = name.rpartition(".")
    if re.fullmatch(r"_\d+_", leaf):
        fail(f"{name} is a combinational cell, which no path should start or end at")
    return hierarchy or "top"


# An endpoint takes the first class that fits, so scan_en into a reg_clk flop counts as a crossing
# and a scan link from a port as a scan link, not as input.
def path_class(path):
    if path.end_pin.endswith("/SI") and path.end_cell.startswith("SDFH"):
        return "scan link"
    if path.start_clock and path.end_clock and path.start_clock != path.end_clock:
        return "crossing"
    if path.start in MEMORIES:
        return "SRAM read"
    if path.end in MEMORIES:
        return "SRAM write"
    if path.start_port:
        return "input"
    if path.end_port:
        return "output"
    return "register to register"


def group_endpoints(paths):
    """Rows of class, start unit, end unit, count, worst slack and worst endpoint, the worst first."""
    # Keep the worst path of an endpoint that several path groups report
    worst = {}
    for path in paths:
        if path.end_pin not in worst or path.slack < worst[path.end_pin].slack:
            worst[path.end_pin] = path
    groups = {}
    for path in worst.values():
        key = (path_class(path), unit(path.start, path.start_port), unit(path.end, path.end_port))
        count, slack, endpoint = groups.get(key, (0, None, ""))
        if slack is None or path.slack < slack:
            slack, endpoint = path.slack, path.end_pin
        groups[key] = (count + 1, slack, endpoint)
    rows = [[*key, count, slack, endpoint] for key, (count, slack, endpoint) in groups.items()]
    rows.sort(key=lambda row: (row[4], row[:3]))
    return rows, len(worst)


def print_table(title, rows):
    cells = [COLUMNS] + [[kind, start, end, str(count), f"{slack:.2f}", endpoint]
                         for kind, start, end, count, slack, endpoint in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(COLUMNS))]
    print()
    print(title)
    print()
    for number, row in enumerate(cells):
        text = [cell.rjust(width) if column in (3, 4) and number else cell.ljust(width)
                for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(text).rstrip())
        if number == 0:
            print("  ".join("-" * width for width in widths))


def rst_table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [COLUMNS] + [[kind, f"``{start}``", f"``{end}``", str(count), f"{slack:.2f}", f"``{endpoint}``"]
                            for kind, start, end, count, slack, endpoint in rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Group the worst setup and hold endpoints by unit and class.")
    parser.add_argument("setup", help="worst setup endpoints at the slow corner, full format")
    parser.add_argument("hold", help="worst hold endpoints at the fast corner, full format")
    parser.add_argument("worst", help="worst setup paths at the slow corner, clock expanded")
    parser.add_argument("--rst", metavar="FILE", help="also write the tables as reStructuredText")
    arguments = parser.parse_args()

    # Read the three reports
    setup = read_report(arguments.setup, "max", "slow")
    hold = read_report(arguments.hold, "min", "fast")
    worst = sorted(read_report(arguments.worst, "max", "slow"), key=lambda path: path.slack)[:3]
    if len(worst) < 3:
        fail(f"{arguments.worst} holds {len(worst)} paths, fewer than three")
    if abs(worst[0].slack - min(path.slack for path in setup)) > 0.001:
        fail(f"the worst setup slack is {worst[0].slack:.2f} ps in {arguments.worst} but "
             f"{min(path.slack for path in setup):.2f} ps in {arguments.setup}, so they come from different runs")

    # Group and print the endpoints
    tables = []
    for name, check, paths in (("Setup", "slow", setup), ("Hold", "fast", hold)):
        rows, endpoints = group_endpoints(paths)
        title = f"{name} at {CORNER_NAMES[check]}, {endpoints} endpoints, the worst of each path group"
        print_table(title, rows)
        tables.append(rst_table(title, rows))

    # Print the worst setup paths as reported
    print()
    print(f"Three worst setup paths at SS, from {arguments.worst}")
    for path in worst:
        print()
        print("\n".join(path.text))

    if arguments.rst:
        with open(arguments.rst, "w") as output:
            output.write("\n".join(tables))
        print(f"\ntiming_triage: wrote {arguments.rst}")


if __name__ == "__main__":
    main()
