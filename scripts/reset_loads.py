#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TOP = "songea_wce"
failures = []


def report(kind, item, text):
    print(f"{kind} {item}: {text}", flush=True)
    if kind == "FAIL":
        failures.append(item)


def loads_through_buffers(graph, library, logic, net, limit=200):
    """Loads of a net past buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > limit:
            raise netlist.NetlistError(f"more than {limit} nets behind buffers")
        for name, pin in graph.loads.get(net, []):
            if name == "port":
                found.append((name, pin))
                continue
            cell = graph.instances[name]
            cell_logic = logic.get(cell.master)
            if cell_logic and len(cell_logic[0]) == 1 and len(cell_logic[1]) == 1:
                pending.extend(cell.net[bit] for bit in netlist.pins_of(library, cell, "output"))
            else:
                found.append((name, pin))
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Hold the output of a reset synchroniser to a single register load.")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--register", required=True, help="the synchroniser's last stage")
    parser.add_argument("--cells", required=True, help="cell models written from Liberty")
    parser.add_argument("--clock-gate", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--part-ports", required=True, help="a file that declares the partition's ports")
    args = parser.parse_args()

    for path in (args.top, args.cells, args.clock_gate, args.sram, args.part_ports):
        if not os.path.isfile(path):
            report("FAIL", "inputs", f"{path} does not exist")
    if failures:
        return finish()
    try:
        library = netlist.read([args.cells, args.clock_gate, args.sram], ports_only=True)
        library.update(netlist.read([args.part_ports], ports_only=True))
        logic = netlist.cell_logic(args.cells)
        modules = netlist.read([args.top])
        if TOP not in modules:
            report("FAIL", "inputs", f"{args.top} holds no module {TOP}")
            return finish()
        netlist.add_pinless(library, modules[TOP])
        graph = netlist.Graph(modules[TOP], library)
        if args.register not in graph.instances:
            report("FAIL", "inputs", f"no instance {args.register}")
            return finish()
        stage = graph.instances[args.register]
        outputs = [bit for bit in netlist.pins_of(library, stage, "output") if graph.loads.get(stage.net[bit])]
        loads = []
        for bit in outputs:
            loads.extend(loads_through_buffers(graph, library, logic, stage.net[bit]))
    except (netlist.NetlistError, KeyError, OSError) as error:
        report("FAIL", "inputs", str(error))
        return finish()

    # one register's data input; scan inputs are read in shift mode alone
    data = []
    for name, pin in loads:
        master = "" if name == "port" else graph.instances[name].master
        if re.match(r"^(DFF|SDF)", master) and pin == "D":
            data.append(name)
        elif re.match(r"^SDF", master) and pin == "SI":
            report("note", "loads", f"scan input {name}/{pin}")
        else:
            where = pin if name == "port" else f"{master} {name}/{pin}"
            report("FAIL", "loads", f"{args.register} reaches {where}, which is not a register's data input")
    if len(data) != 1:
        report("FAIL", "loads", f"{args.register} reaches the data input of {len(data)} registers "
                                f"({', '.join(sorted(data)[:4]) or 'none'}), expected one")
    elif not failures:
        report("pass", "loads", f"{args.register} reaches only {data[0]}/D")
    return finish()


def finish():
    if failures:
        count = len(failures)
        print(f"check-reset-loads: FAIL ({count} failure{'s' if count > 1 else ''})")
        return 1
    print("check-reset-loads: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
