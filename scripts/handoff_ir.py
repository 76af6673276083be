#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+(.+)$")
ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")


class Unread(Exception):
    pass


def lines_of(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unread(str(error))


def level_report(path, level):
    """Header lines and the row of each net of an ir_drop.tcl report."""
    lines = lines_of(path)
    if not any(line.startswith(f"done ir {level}:") for line in lines):
        raise Unread(f"{path} has no result of the {level} level")
    header = [line for line in lines[1:] if line.startswith(("database ", "power ", "each ", "fed "))]
    header += [line for line in lines if re.match(r"^\d+ loads, ", line)]
    rows = {}
    table = False
    for line in lines:
        if line.startswith("net ") and "drop_mv" in line:
            table = True
            continue
        if table:
            if not line.strip():
                break
            match = ROW.match(line)
            if not match:
                raise Unread(f"{path}: cannot read '{line}'")
            rows[match[1]] = (float(match[4]), float(match[5]), match[6])
    if not rows:
        raise Unread(f"{path} has no table of nets")
    return header, rows


def signoff_ir(path):
    """Items, status and notes of the ir check of a sign-off run."""
    try:
        with open(path) as handle:
            check = json.load(handle)["checks"]["ir"]
    except (OSError, ValueError, KeyError) as error:
        raise Unread(f"{path}: no ir check ({error})")
    drops = {}
    others = []
    for item in check.get("items", []):
        name = item.get("name", "")
        if name.startswith("drop/"):
            match = ITEM.match(item.get("text", ""))
            if not match:
                raise Unread(f"{path}: cannot read the item {name} '{item.get('text')}'")
            drops[name[len("drop/"):]] = (float(match[3]), float(match[1]), float(match[2]), item["status"],
                                          match[4])
        elif item.get("status") != "pass":
            others.append(f"{name}: {item.get('text')}")
    if not drops:
        raise Unread(f"{path}: the ir check has no drop items")
    return check.get("status"), drops, others, check.get("notes", [])


def main():
    parser = argparse.ArgumentParser(description="One table of the static IR drop of both levels.")
    parser.add_argument("--check-dir", required=True, help="folder of make check-ir")
    parser.add_argument("--rails", nargs="+", required=True, help="TOP_NET:PART_NET, as check-ir takes them")
    parser.add_argument("--part", required=True, help="partition's name")
    parser.add_argument("--top", required=True, help="top's name")
    parser.add_argument("--part-signoff", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top-signoff", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top_header, top_rows = level_report(os.path.join(args.check_dir, "top.rpt"), "top")
        part_header, part_rows = level_report(os.path.join(args.check_dir, "part.rpt"), "part")
        summary = lines_of(os.path.join(args.check_dir, "summary.txt"))
        signoff = {args.top: signoff_ir(args.top_signoff), args.part: signoff_ir(args.part_signoff)}
    except Unread as error:
        print(f"FAIL handoff_ir: {error}")
        return 1
    verdict = [line for line in summary if re.match(r"^(pass|FAIL) ir", line)]
    limits = [line for line in summary if line.startswith("limits:")]
    title = [line for line in summary if line.startswith("static ir drop at")]
    if not verdict or not limits or not title:
        print(f"FAIL handoff_ir: {args.check_dir}/summary.txt has no title, limits or verdict")
        return 1

    out = []
    out.append(f"static ir drop of {args.top} with its {args.part} partitions")
    out.append("")
    out.append(f"make check-ir: {title[0][len('static ir drop at '):]}, the two levels added on each rail")
    out.append(limits[0])
    out.extend(f"top: {line}" for line in top_header)
    out.extend(f"partition: {line}" for line in part_header)
    out.append("")
    out.append(f"{'rail':8} {'level':11} {'drop_mv':>8} {'drop_pct':>8} {'share':>6}  worst")
    for rail in args.rails:
        top_net, _, part_net = rail.partition(":")
        if top_net not in top_rows or (part_net and part_net not in part_rows):
            print(f"FAIL handoff_ir: no drop of {rail} in {args.check_dir}")
            return 1
        levels = [(args.top, top_rows[top_net], "")]
        if part_net:
            levels.append((args.part, part_rows[part_net], f", on the partition's {part_net}"))
        total_mv = sum(row[0] for _, row, _ in levels)
        total_pct = sum(row[1] for _, row, _ in levels)
        for level, (drop_mv, drop_pct, worst), net in levels:
            share = f"{100 * drop_mv / total_mv:5.0f}%" if total_mv else "-"
            out.append(f"{top_net:8} {level:11} {drop_mv:8.3f} {drop_pct:8.3f} {share:>6}  {worst}{net}")
        out.append(f"{top_net:8} {'both':11} {total_mv:8.3f} {total_pct:8.3f}")
    out.append("")
    out.extend(verdict)
    out.append("")

    out.append("signoff run, ir check: the workload power, each level on its own")
    for level, (_, _, _, notes) in signoff.items():
        out.extend(f"{level}: {note}" for note in notes)
    out.append("")
    out.append(f"{'rail':8} {'level':11} {'drop_mv':>8} {'drop_pct':>8} {'limit':>6}  {'item':6} worst")
    for rail in args.rails:
        top_net, _, part_net = rail.partition(":")
        for level, net, suffix in ((args.top, top_net, ""), (args.part, part_net, f", on the partition's {part_net}")):
            if not net:
                continue
            drops = signoff[level][1]
            if net not in drops:
                print(f"FAIL handoff_ir: the sign-off run of {level} has no drop on {net}")
                return 1
            drop_mv, drop_pct, limit, status, worst = drops[net]
            out.append(f"{top_net:8} {level:11} {drop_mv:8.3f} {drop_pct:8.3f} {limit:5g}%  {status:6} "
                       f"{worst}{suffix}")
    out.append("")
    for level, (status, _, others, _) in signoff.items():
        text = f"signoff ir {level}: {status}"
        if others:
            text += f", from {'; '.join(others)}"
        out.append(text)

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
