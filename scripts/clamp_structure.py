#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PART = "wce_part"
TOP = "songea_wce"
PARTITIONS = 4
HIGH_OUTPUTS = ("bist_fail",)
EXPECTED_LOW = 87
EXPECTED_HIGH = 2
failures = []


def report(kind, item, text):
    print(f"{kind} {item}: {text}", flush=True)
    if kind == "FAIL":
        failures.append(item)


def cone(graph, library, logic, net, limit=500):
    """Sources of a net through combinational cells: ports and flop outputs,
    or the first cell that has no combinational model."""
    sources = set()
    stranger = None
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > limit:
            return sources, f"a cone of more than {limit} nets"
        driver = graph.driver.get(net)
        if driver is None:
            return sources, f"undriven net {net}"
        if driver[0] in ("port", "constant"):
            sources.add(driver)
            continue
        cell = graph.instances[driver[0]]
        if cell.master in logic:
            pending.extend(cell.net[pin] for pin in netlist.pins_of(library, cell, "input"))
        elif re.match(r"^(DFF|SDF)", cell.master):
            sources.add((cell.name, driver[1]))
        else:
            stranger = f"{cell.master} {cell.name}"
            break
    return sources, stranger


def value(graph, library, logic, net, given, memo):
    if net in given:
        return given[net]
    if net in memo:
        return memo[net]
    driver = graph.driver[net]
    if driver[0] == "constant":
        result = int(driver[1][-1])
    else:
        cell = graph.instances[driver[0]]
        inputs = {pin: value(graph, library, logic, cell.net[pin], given, memo)
                  for pin in netlist.pins_of(library, cell, "input")}
        result = netlist.evaluate(logic[cell.master], inputs)[driver[1]]
    memo[net] = result
    return result


def main():
    parser = argparse.ArgumentParser(
        description="Hold every partition output of the top netlist to its clamp gate.")
    parser.add_argument("--top", required=True, help="top netlist, with the partition as a macro")
    parser.add_argument("--part-ports", required=True, help="a file that declares the partition's ports")
    parser.add_argument("--cells", required=True, help="cell models written from Liberty")
    parser.add_argument("--clock-gate", required=True)
    parser.add_argument("--sram", required=True)
    args = parser.parse_args()

    for path in (args.top, args.part_ports, args.cells, args.clock_gate, args.sram):
        if not os.path.isfile(path):
            report("FAIL", "inputs", f"{path} does not exist")
    if failures:
        return finish(0)
    try:
        library = netlist.read([args.cells, args.clock_gate, args.sram], ports_only=True)
        library.update({PART: netlist.read([args.part_ports], ports_only=True)[PART]})
        logic = netlist.cell_logic(args.cells)
        modules = netlist.read([args.top])
        if TOP not in modules:
            report("FAIL", "inputs", f"{args.top} holds no module {TOP}")
            return finish(0)
        netlist.add_pinless(library, modules[TOP])
        graph = netlist.Graph(modules[TOP], library)
    except (netlist.NetlistError, KeyError, OSError) as error:
        report("FAIL", "inputs", str(error))
        return finish(0)

    parts = sorted((cell for cell in modules[TOP].instances if cell.master == PART),
                   key=lambda cell: cell.name)
    names = [cell.name for cell in parts]
    wanted = [f"u_part{index}" for index in range(PARTITIONS)]
    if names != wanted:
        report("FAIL", "instances", f"partition instances {names}, expected {wanted}")

    # one load for each output, an input of the matching clamp gate
    checked = 0
    enables = {}
    for cell in parts:
        clamp = "u_clamp" + cell.name[len("u_part"):] + "."
        outputs = netlist.pins_of(library, cell, "output")
        declared = [bit for port in library[PART].ports.values() if port.direction == "output"
                    for bit in port.bits()]
        checked += len(declared)
        for bit in declared:
            if bit not in cell.net:
                report("FAIL", "clamps", f"{cell.name}/{bit} is not connected")
        low = high = 0
        unused = []
        for bit in outputs:
            net = cell.net[bit]
            where = f"{cell.name}/{bit}"
            if netlist.is_constant(net):
                report("FAIL", "clamps", f"{where} is tied to {net}")
                continue
            loads = graph.loads.get(net, [])
            if not loads:
                # an output that the top never reads reaches nothing, and
                # synthesis removes its clamp gate with the dead logic
                unused.append(bit)
                continue
            if len(loads) != 1:
                listed = ", ".join(f"{name}/{pin}" for name, pin in loads[:4]) or "nothing"
                report("FAIL", "clamps", f"{where} drives {len(loads)} loads ({listed}), "
                                         "expected one clamp gate")
                continue
            name, pin = loads[0]
            if name == "port":
                report("FAIL", "clamps", f"{where} drives the top port {pin} without a clamp")
                continue
            gate = graph.instances[name]
            high_side = bit.split("[")[0] in HIGH_OUTPUTS
            kind = "OR2" if high_side else "AND2"
            logic_of = logic.get(gate.master)
            if logic_of and len(logic_of[0]) == 1 and len(logic_of[1]) == 1:
                report("FAIL", "clamps", f"{where} drives the {gate.master} {name} before any clamp")
                continue
            if not gate.master.startswith(kind + "x"):
                report("FAIL", "clamps", f"{where} drives {gate.master} {name}, expected an {kind} clamp gate")
                continue
            if not name.startswith(clamp):
                report("FAIL", "clamps", f"{where} drives {name}, which is not in {clamp[:-1]}")
                continue
            others = [gate.net[other] for other in netlist.pins_of(library, gate, "input") if other != pin]
            if len(others) != 1:
                report("FAIL", "clamps", f"{where} reaches {name} with {len(others)} other inputs")
                continue
            enables.setdefault((kind, others[0]), []).append(where)
            if high_side:
                high += 1
            else:
                low += 1
        unused_high = sum(1 for bit in unused if bit.split("[")[0] in HIGH_OUTPUTS)
        text = (f"{cell.name}: {low + high} outputs, {low} through AND2 and {high} through OR2 gates "
                f"in {clamp[:-1]}, {len(unused)} unread by the top")
        if unused:
            report("note", "clamps", f"{cell.name} outputs unread by the top: {', '.join(unused)}")
        if (low + len(unused) - unused_high, high + unused_high) == (EXPECTED_LOW, EXPECTED_HIGH):
            report("pass", "clamps", text)
        else:
            report("FAIL", "clamps", f"{text}, expected {EXPECTED_LOW} and {EXPECTED_HIGH}")

    # every enable comes from the clamp flop and test_mode
    flops = set()
    opening = {}
    for (kind, net), users in sorted(enables.items()):
        sources, stranger = cone(graph, library, logic, net)
        ports = {source[1] for source in sources if source[0] == "port"}
        held = {source for source in sources if source[0] not in ("port", "constant")}
        if stranger or ports != {"test_mode"} or len(held) != 1:
            found = sorted(ports) + sorted(f"{name}/{pin}" for name, pin in held)
            gates = f"{len(users)} gate" + ("s" if len(users) > 1 else "")
            report("FAIL", "enable", f"the {kind} enable {net} of {gates} ({users[0]}) comes from "
                                     f"{', '.join(found) or 'nothing'}{', ' + stranger if stranger else ''}, "
                                     "expected the clamp flop and test_mode")
            continue
        flop, flop_pin = next(iter(held))
        flop_net = graph.instances[flop].net[flop_pin]
        flops.update(held)
        table = {}
        for flop_value, test_value in itertools.product((0, 1), repeat=2):
            given = {flop_net: flop_value, graph.net("test_mode"): test_value}
            table[(flop_value, test_value)] = value(graph, library, logic, net, given, {})
        open_value = 1 if kind == "AND2" else 0
        if table[(0, 1)] != open_value or table[(1, 1)] != open_value:
            report("FAIL", "enable", f"the {kind} enable {net} ({users[0]}) is not opened by test_mode")
            continue
        if table[(0, 0)] == table[(1, 0)]:
            report("FAIL", "enable", f"the {kind} enable {net} ({users[0]}) does not follow the clamp flop")
            continue
        opening[(kind, net)] = 0 if table[(0, 0)] == open_value else 1
    if len(flops) > 1:
        report("FAIL", "enable", f"the enables come from {len(flops)} flops: "
                                 f"{', '.join(sorted(name for name, _ in flops))}")
    elif len(set(opening.values())) > 1:
        report("FAIL", "enable", "the clamp flop opens some gates at 0 and others at 1")
    elif opening and len(opening) == len(enables):
        name, pin = next(iter(flops))
        report("pass", "enable", f"{len(enables)} enable nets, all from {name}/{pin} and test_mode. "
                                 f"test_mode opens every gate, and {pin} at {next(iter(opening.values()))} "
                                 "opens the AND2 and OR2 gates together")
    return finish(checked)


def finish(checked):
    print(f"note outputs: {checked} partition outputs checked")
    if failures:
        count = len(failures)
        items = ", ".join(sorted(set(failures)))
        print(f"check-clamps: FAIL ({count} failure{'s' if count > 1 else ''} in {items})")
        return 1
    print("check-clamps: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
