#!/usr/bin/env python3
# Awka-AME digests of the released layouts and views

import argparse
import hashlib
import os
import struct
import sys

# Layouts and views of each release, by folder under the build
RELEASES = {
    "1.0": ("ame", ["final.def", "final.v", "final.spef", "final.gds", "chains.txt",
                    "handoff/ame_top.gds", "handoff/ame_top.lef", "handoff/ame_top.v", "handoff/ame_top.spef",
                    "handoff/ame_top_ss.lib", "handoff/ame_top_ff.lib", "handoff/ame_top_ss.sdc",
                    "handoff/ame_top_ff.sdc", "handoff/reports/ss_func.rpt", "handoff/reports/ss_shift.rpt",
                    "handoff/reports/ff_func.rpt", "handoff/reports/ff_shift.rpt"]),
    "1.1": ("eco", ["final.def", "final.v", "final.gds", "scan_chains.txt",
                    "handoff/ame_top.gds", "handoff/ame_top.lef", "handoff/ame_top.v", "handoff/ame_top.spef",
                    "handoff/ame_top_ss.lib", "handoff/ame_top_ff.lib", "handoff/ame_top_ss.sdc",
                    "handoff/ame_top_ff.sdc", "handoff/reports/ss_func.rpt", "handoff/reports/ss_shift.rpt",
                    "handoff/reports/ff_func.rpt", "handoff/reports/ff_shift.rpt"]),
    "2.0": ("ame_1200", ["final.def", "final.v", "final.spef", "final.gds", "chains.txt",
                         "handoff/ame_top.gds", "handoff/ame_top.lef", "handoff/ame_top.v", "handoff/ame_top.spef",
                         "handoff/ame_top_ss.lib", "handoff/ame_top_ff.lib", "handoff/ame_top_ss.sdc",
                         "handoff/ame_top_ff.sdc", "handoff/reports/ss_func.rpt", "handoff/reports/ss_shift.rpt",
                         "handoff/reports/ff_func.rpt", "handoff/reports/ff_shift.rpt"]),
    "2.1": ("ame_1200_lp_2_1", ["final.def", "final.v", "final.spef", "final.gds", "chains.txt",
                                "handoff/ame_top.gds", "handoff/ame_top.lef", "handoff/ame_top.v",
                                "handoff/ame_top.spef", "handoff/ame_top_ss.lib", "handoff/ame_top_ff.lib",
                                "handoff/ame_top_ss.sdc", "handoff/ame_top_ff.sdc", "handoff/reports/ss_func.rpt",
                                "handoff/reports/ss_shift.rpt", "handoff/reports/ff_func.rpt",
                                "handoff/reports/ff_shift.rpt"]),
    "2.2": ("ame_1200_lp", ["final.def", "final.v", "final.spef", "final.gds", "chains.txt",
                            "handoff/ame_top.gds", "handoff/ame_top.lef", "handoff/ame_top.v", "handoff/ame_top.spef",
                            "handoff/ame_top_ss.lib", "handoff/ame_top_ff.lib", "handoff/ame_top_ss.sdc",
                            "handoff/ame_top_ff.sdc", "handoff/ame_top_ss_shift.lib", "handoff/ame_top_ff_shift.lib",
                            "handoff/ame_top_ss_shift.sdc", "handoff/ame_top_ff_shift.sdc",
                            "handoff/reports/ss_func.rpt", "handoff/reports/ss_shift.rpt",
                            "handoff/reports/ff_func.rpt", "handoff/reports/ff_shift.rpt"]),
    "3.0": ("ame_compact", ["final.def", "final.v", "final.spef", "final.gds", "chains.txt",
                            "handoff/ame_top.gds", "handoff/ame_top.lef", "handoff/ame_top.v", "handoff/ame_top.spef",
                            "handoff/ame_top_ss.lib", "handoff/ame_top_ff.lib", "handoff/ame_top_ss.sdc",
                            "handoff/ame_top_ff.sdc", "handoff/ame_top_ss_shift.lib", "handoff/ame_top_ff_shift.lib",
                            "handoff/ame_top_ss_shift.sdc", "handoff/ame_top_ff_shift.sdc",
                            "handoff/reports/ss_func.rpt", "handoff/reports/ss_shift.rpt",
                            "handoff/reports/ff_func.rpt", "handoff/reports/ff_shift.rpt"]),
}
GDS_STAMPED = {0x01, 0x05}


def gds_content(data):
    # Zero the modification and access times of the library and of each structure
    out = bytearray(data)
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            raise ValueError(f"record of length {length} at byte {position}")
        if kind in GDS_STAMPED:
            if length != 28:
                raise ValueError(f"time stamp record of length {length} at byte {position}")
            out[position + 4:position + 28] = bytes(24)
        if kind == 0x04:
            return bytes(out[:position + length])
        position += length
    raise ValueError("no end of library record")


def spef_content(data):
    # Drop the line that carries the time of extraction
    lines = data.split(b"\n")
    stamped = [number for number, line in enumerate(lines[:10]) if line.startswith(b"*DATE ")]
    if len(stamped) != 1:
        raise ValueError("no single *DATE line in the header")
    del lines[stamped[0]]
    return b"\n".join(lines)


def digest(path):
    data = open(path, "rb").read()
    if path.endswith(".gds"):
        data = gds_content(data)
    elif path.endswith(".spef"):
        data = spef_content(data)
    return hashlib.sha256(data).hexdigest()


def compute(folders, releases=None):
    rows = []
    for release, (folder, files) in RELEASES.items():
        if releases and release not in releases:
            continue
        if not folders[folder]:
            sys.exit(f"digests: FAIL, no build folder given for {release}")
        for name in files:
            path = os.path.join(folders[folder], name)
            if not os.path.isfile(path):
                sys.exit(f"digests: FAIL, {path} is missing")
            try:
                rows.append((release, f"{folder}/{name}", digest(path)))
            except ValueError as error:
                sys.exit(f"digests: FAIL, {path}: {error}")
            print(f"digests: {release} {folder}/{name}", flush=True)
    return rows


def main():
    parser = argparse.ArgumentParser(description="write or compare the digests of the 1.0 to 3.0 layouts and views")
    parser.add_argument("--ame", help="the build folder of the 1.0 layout")
    parser.add_argument("--eco", help="the build folder of the 1.1 ECO")
    parser.add_argument("--grade", help="the build folder of the 2.0 grade")
    parser.add_argument("--lp", help="the build folder of the 2.1 power recovery")
    parser.add_argument("--lp22", help="the build folder of the gated grade signed off, 2.2")
    parser.add_argument("--compact", help="the build folder of the compact derivative, 3.0")
    parser.add_argument("--write", metavar="FILE")
    parser.add_argument("--check", metavar="FILE")
    parser.add_argument("--update", metavar="FILE", help="rewrite only the rows of the --release given")
    parser.add_argument("--release", choices=sorted(RELEASES), help="the release whose rows --update rewrites")
    args = parser.parse_args()
    if [bool(args.write), bool(args.check), bool(args.update)].count(True) != 1:
        sys.exit("digests: FAIL, give exactly one of --write, --check and --update")
    if bool(args.update) != bool(args.release):
        sys.exit("digests: FAIL, --update and --release go together")

    folders = {"ame": args.ame, "eco": args.eco, "ame_1200": args.grade, "ame_1200_lp_2_1": args.lp,
               "ame_1200_lp": args.lp22, "ame_compact": args.compact}
    rows = compute(folders, [args.release] if args.release else None)

    # Replace one release's rows in place, keeping the header and every other row
    if args.update:
        lines = open(args.update).read().splitlines()
        kept = [line for line in lines if line.startswith("#") or len(line.split()) != 3 or line.split()[1] != args.release]
        if len(lines) - len(kept) != len(rows):
            sys.exit(f"digests: FAIL, {args.update} holds {len(lines) - len(kept)} rows of {args.release}, "
                     f"not {len(rows)}")
        first = next(number for number, line in enumerate(lines) if not line.startswith("#")
                     and len(line.split()) == 3 and line.split()[1] == args.release)
        new = [f"{value}  {release}  {name}" for release, name, value in rows]
        position = sum(1 for line in lines[:first] if line in kept)
        kept[position:position] = new
        with open(args.update, "w") as file:
            file.write("\n".join(kept) + "\n")
        print(f"digests: rewrote the {len(rows)} digests of {args.release} in {args.update}")
        return
    if args.write:
        with open(args.write, "w") as file:
            file.write("# Generated by scripts/release_digests.py (make release-digests); do not edit.\n")
            file.write("# SHA-256 of each file of the 1.0 (ame/), 1.1 (eco/), 2.0 (ame_1200/), 2.1 (ame_1200_lp_2_1/), 2.2\n")
            file.write("# (ame_1200_lp/) and 3.0 (ame_compact/) builds. GDS files are digested with the time stamps of the\n")
            file.write("# library and structure records zeroed, SPEF files without the *DATE line.\n")
            for release, name, value in rows:
                file.write(f"{value}  {release}  {name}\n")
        print(f"digests: wrote {len(rows)} digests to {args.write}")
        return

    recorded = {}
    for line in open(args.check):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"digests: FAIL, cannot read the line '{line.rstrip()}' of {args.check}")
        recorded[fields[2]] = (fields[1], fields[0])
    built = {name: value for _, name, value in rows}
    if set(built) != set(recorded):
        sys.exit(f"digests: FAIL, {args.check} lists {sorted(set(recorded) ^ set(built))} differently")
    differ = [name for name in built if built[name] != recorded[name][1]]
    for name in differ:
        print(f"digests: FAIL, {recorded[name][0]} {name} differs from the recorded digest")
    if differ:
        sys.exit(f"digests: FAIL, {len(differ)} of {len(built)} files differ")
    print(f"digests: PASS, all {len(built)} files of 1.0, 1.1, 2.0, 2.1, 2.2 and 3.0 equal their recorded digests")


if __name__ == "__main__":
    main()
