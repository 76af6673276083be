#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

VAR = re.compile(r"\$var\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+(\[[^\]]*\]))?\s+\$end")


def instances(path):
    """Instance names of a Verilog module, one instance a line as the RTL
    writes them."""
    with open(path) as handle:
        return re.findall(r"^\s*[A-Za-z_]\w*\s+(u_\w+)\s*\(", handle.read(), re.M)


def check_dump(path, scope_name, design, skip_pattern, limit=10):
    """Registers of the design that go from a known value to an unknown one
    in a VCD dump, with the design's instances other than those skipped
    required in the dump."""
    skip = re.compile(skip_pattern) if skip_pattern else None
    expected = {name for name in instances(design) if not (skip and skip.fullmatch(name))}
    watched = {}
    names = {}
    scope = []
    children = set()
    lines = []
    try:
        handle = open(path)
    except OSError as error:
        return False, [f"FAIL flops: {error}"]
    with handle:
        for line in handle:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
                here = ".".join(scope)
                if here.startswith(scope_name + ".") and here.count(".") == scope_name.count(".") + 1:
                    children.add(scope[-1])
                continue
            if line.startswith("$upscope"):
                scope.pop()
                continue
            if line.startswith("$var"):
                match = VAR.match(line)
                if not match:
                    return False, [f"FAIL flops: cannot read '{line}'"]
                kind, size, code, name, bits = match.groups()
                here = ".".join(scope)
                inside = here == scope_name or here.startswith(scope_name + ".")
                if kind != "reg" or not inside:
                    continue
                below = here[len(scope_name) + 1:].split(".") if here != scope_name else []
                if skip and any(skip.fullmatch(part) for part in below):
                    continue
                if code not in watched:
                    watched[code] = [None] * int(size)
                    names[code] = f"{here}.{name}{bits or ''}"
                continue
            if line.startswith("$enddefinitions"):
                break

        missing = sorted(expected - children)
        if missing:
            return False, [f"FAIL flops: the dump leaves out {', '.join(missing)}"]
        if not watched:
            return False, [f"FAIL flops: the dump holds no register under {scope_name}"]

        # value changes
        time = 0
        start = None
        unknown_at_start = set()
        failures = {}
        for line in handle:
            if not line or line[0] == "$":
                continue
            first = line[0]
            if first == "#":
                time = int(line[1:])
                if start is None:
                    start = time
                continue
            if first in "bB":
                value, code = line[1:].split()
            elif first in "01xzXZ":
                value, code = first, line[1:].strip()
            else:
                continue
            state = watched.get(code)
            if state is None:
                continue
            value = value.lower()
            size = len(state)
            if len(value) < size:
                value = value.rjust(size, value[0] if value[0] in "xz" else "0")
            for index, bit in enumerate(value[-size:]):
                known = bit in "01"
                if state[index] is None:
                    if not known:
                        unknown_at_start.add(code)
                elif state[index] and not known and code not in failures:
                    failures[code] = (time, size - 1 - index)
                state[index] = known

    total = sum(len(state) for state in watched.values())
    lines.append(f"note flops: {len(watched)} registers of the top, {total} bits, watched from {start} ps")
    if unknown_at_start:
        listed = ", ".join(sorted(names[code] for code in unknown_at_start)[:limit])
        lines.append(f"note flops: {len(unknown_at_start)} registers hold unknown bits when the dump starts: {listed}")
    for code, (time, bit) in sorted(failures.items(), key=lambda item: item[1][0])[:limit]:
        lines.append(f"FAIL flops: {names[code]} bit {bit} turns unknown at {time} ps")
    if failures:
        lines.append(f"FAIL flops: {len(failures)} registers turn unknown")
        return False, lines
    lines.append("pass flops: no register of the top turns from a known value to an unknown one")
    return True, lines


def main():
    parser = argparse.ArgumentParser(description="Run a four-state testbench in Icarus and judge its result.")
    parser.add_argument("--name", required=True, help="name of the check in the verdict")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--dump-scope", help="check the registers under this scope of the bench's dump")
    parser.add_argument("--design", help="RTL of the top, for the list of its instances")
    parser.add_argument("--skip", default="", help="instances the dump check leaves out")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    top = os.path.splitext(os.path.basename(args.bench))[0]
    binary = os.path.join(args.out, "sim.vvp")
    dump = os.path.join(args.out, "dump.vcd")
    problems = []

    for path in args.sources + [args.bench]:
        if not os.path.isfile(path):
            problems.append(f"{path} does not exist")
    if not problems:
        with open(os.path.join(args.out, "build.log"), "w") as handle:
            try:
                built = subprocess.run(["iverilog", "-g2012", "-s", top, "-o", binary] + args.sources
                                       + [args.bench], stdout=handle, stderr=subprocess.STDOUT)
                if built.returncode != 0:
                    problems.append(f"the bench did not compile, see {args.out}/build.log")
            except OSError as error:
                problems.append(f"iverilog did not start: {error}")
    if not problems:
        if os.path.exists(dump):
            os.remove(dump)
        with open(os.path.join(args.out, "sim.log"), "w") as handle:
            try:
                ran = subprocess.run(["vvp", "-n", binary, f"+dump={dump}"], stdout=handle,
                                     stderr=subprocess.STDOUT, timeout=args.timeout, cwd=args.out)
                if ran.returncode != 0:
                    problems.append(f"the simulation ended with exit {ran.returncode}")
            except subprocess.TimeoutExpired:
                problems.append(f"the simulation timed out after {args.timeout} s")
            except OSError as error:
                problems.append(f"vvp did not start: {error}")
        with open(os.path.join(args.out, "sim.log")) as handle:
            log = handle.read().splitlines()
        for line in log:
            if re.match(r"^(pass|note|FAIL) ", line):
                print(line)
        if any(line.startswith("FAIL ") for line in log):
            problems.append("the bench reported a failure")
        elif not any(line.startswith("pass ") for line in log):
            problems.append("the bench printed no pass line")
        if args.dump_scope and (os.path.exists(dump) or not problems):
            passed, lines = check_dump(dump, args.dump_scope, args.design, args.skip)
            for line in lines:
                print(line)
            if not passed:
                problems.append("the dump check failed")

    for problem in problems:
        print(f"FAIL run: {problem}")
    if problems:
        print(f"{args.name}: FAIL")
        return 1
    print(f"{args.name}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
