#!/usr/bin/env python3
# Awka-AME whole sign-off summary

import argparse
import sys
import time
from pathlib import Path


def clock(seconds):
    return time.strftime("%H:%M", time.localtime(seconds))


def read_status(path):
    """Return the verdict, start, end and detail of a part, or None where the file is missing."""
    try:
        fields = path.read_text().split()
    except OSError:
        return None
    if len(fields) != 4 or fields[0] not in ("passed", "failed", "skipped"):
        return ("unreadable", None, None, " ".join(fields))
    if fields[0] == "skipped":
        return ("skipped", None, None, fields[3])
    try:
        return (fields[0], int(fields[1]), int(fields[2]), fields[3])
    except ValueError:
        return ("unreadable", None, None, " ".join(fields))


def last_verdict(log):
    try:
        lines = log.read_text(errors="replace").splitlines()
    except OSError:
        return "no log"
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    return verdicts[-1] if verdicts else "no verdict line"


def memory_peak(path):
    """Return the largest sample in GiB and its time, or None where there is no sample."""
    try:
        lines = path.read_text().splitlines()
    except OSError:
        return None
    samples = []
    for line in lines:
        fields = line.split()
        if line.startswith("#") or len(fields) != 2:
            continue
        try:
            samples.append((int(fields[1]), int(fields[0])))
        except ValueError:
            continue
    if not samples:
        return None
    kilobytes, when = max(samples)
    return kilobytes / 1024 / 1024, when, len(samples)


parser = argparse.ArgumentParser(description="list every part of make signoff with its verdict and time")
parser.add_argument("logs", type=Path, help="folder of the parts' logs and status files")
parser.add_argument("parts", nargs="+", help="the parts, in the order to list them")
arguments = parser.parse_args()

# Collect each part's verdict
rows = []
missed = []
starts = []
ends = []
for part in arguments.parts:
    log = arguments.logs / f"{part}.log"
    status = read_status(arguments.logs / f"{part}.status")
    if status is None:
        verdict, started, minutes, note = "NOT RUN", "-", "-", "no status file"
    else:
        kind, start, end, detail = status
        if kind == "passed":
            verdict, note = "passed", ""
        elif kind == "failed":
            verdict, note = "FAILED", f"exit {detail}"
        elif kind == "skipped":
            verdict, note = "SKIPPED", f"{detail} did not pass"
        else:
            verdict, note = "FAILED", f"unreadable status '{detail}'"
        started = clock(start) if start else "-"
        minutes = f"{(end - start) / 60:.0f}" if start else "-"
        if start:
            starts.append(start)
            ends.append(end)
    if part.startswith("run-") and status and status[0] in ("passed", "failed"):
        note = f"{note}; {last_verdict(log)}" if note else last_verdict(log)
    if verdict != "passed":
        missed.append(part)
    rows.append((part, verdict, started, minutes, note))
    print(f"signoff-summary: {part} {verdict}")

lines = [f"# written by scripts/signoff_summary.py from the status files in {arguments.logs}", ""]
lines.append(f"{'part':<20} {'verdict':<8} {'start':>5} {'min':>4}  note")
for part, verdict, started, minutes, note in rows:
    lines.append(f"{part:<20} {verdict:<8} {started:>5} {minutes:>4}  {note}")
lines.append("")

# Wall time and the machine's memory in use
if starts:
    lines.append(f"wall time: {(max(ends) - min(starts)) / 60:.0f} min, from {clock(min(starts))} to {clock(max(ends))}")
peak = memory_peak(arguments.logs / "memory.txt")
if peak:
    gibibytes, when, count = peak
    lines.append(f"memory in use: peak {gibibytes:.1f} GiB at {clock(when)}, from {count} samples")
else:
    lines.append("memory in use: no samples in memory.txt")

if missed:
    lines.append(f"signoff: FAIL, {len(missed)} of {len(rows)} parts did not pass: {' '.join(missed)}")
else:
    lines.append(f"signoff: PASS, all {len(rows)} parts passed")

text = "\n".join(lines) + "\n"
(arguments.logs / "summary.txt").write_text(text)
print(text, end="")
sys.exit(1 if missed else 0)
