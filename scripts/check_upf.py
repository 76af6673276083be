#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tkinter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from clamp_structure import PART, TOP, cone, value  # noqa: E402

# commands read, with their count of names, their options and the words each
# takes, and their flags; any other option fails the check
SYNTAX = {
    "upf_version": (1, {}, set()),
    "create_supply_port": (1, {"-direction": 1}, set()),
    "create_supply_net": (1, {}, set()),
    "connect_supply_net": (1, {"-ports": 1}, set()),
    "create_supply_set": (1, {"-function": 1}, set()),
    "create_power_domain": (1, {"-elements": 1, "-supply": 1}, {"-include_scope"}),
    "add_power_state": (1, {"-state": 2}, set()),
    "set_isolation": (1, {"-domain": 1, "-elements": 1, "-exclude_elements": 1, "-applies_to": 1,
                          "-isolation_supply": 1, "-clamp_value": 1, "-isolation_signal": 1,
                          "-isolation_sense": 1, "-location": 1, "-instance": 1}, set()),
    "set_level_shifter": (1, {"-domain": 1, "-applies_to": 1}, {"-no_shift"}),
}
REPEATED = {"-function", "-supply", "-state"}
SUPPLY_TERM = re.compile(r"^(power|ground)\s*==\s*`\{\s*(FULL_ON|OFF)\s*(?:,\s*([-0-9.]+)\s*)?\}$")
LOGIC_TERM = re.compile(r"^([A-Za-z_]\w*)\s*==\s*([A-Za-z_]\w*)$")
failures = []


def report(kind, item, text):
    print(f"{kind} {item}: {text}", flush=True)
    if kind == "FAIL":
        failures.append(item)


def read_upf(path):
    """Commands of the file in the order that Tcl runs them, with their words."""
    interpreter = tkinter.Tcl()
    commands = []
    for name in SYNTAX:
        interpreter.createcommand(name, lambda *words, name=name: commands.append((name, words)) or "")
    try:
        interpreter.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        where = interpreter.eval("set ::errorInfo").splitlines()
        line = next((text.strip() for text in where if "line" in text and path in text), "")
        report("FAIL", "upf", f"cannot read {path}: {error} {line}".rstrip())
        return interpreter, []
    return interpreter, commands


def parse(name, words):
    count, keys, flags = SYNTAX[name]
    positional = []
    options = {}
    given = set()
    index = 0
    while index < len(words):
        word = words[index]
        if word in keys:
            take = keys[word]
            if index + take >= len(words):
                raise ValueError(f"{name} {word} lacks its value")
            values = list(words[index + 1:index + 1 + take])
            if word in REPEATED:
                options.setdefault(word, []).append(values if take > 1 else values[0])
            elif word in options:
                raise ValueError(f"{name} gives {word} twice")
            else:
                options[word] = values if take > 1 else values[0]
            index += 1 + take
        elif word in flags:
            given.add(word)
            index += 1
        elif word.startswith("-"):
            raise ValueError(f"{name} {word} is not read by this check")
        else:
            positional.append(word)
            index += 1
    if len(positional) != count:
        raise ValueError(f"{name} takes {count} name, given {positional}")
    return positional[0], options, given


def intent(interpreter, commands):
    split = interpreter.splitlist
    model = {"ports": {}, "nets": set(), "port_nets": {}, "sets": {}, "domains": {}, "states": {},
             "isolation": [], "shifters": []}
    for name, words in commands:
        try:
            target, options, flags = parse(name, words)
        except ValueError as error:
            report("FAIL", "upf", str(error))
            continue
        if name == "create_supply_port":
            model["ports"][target] = options.get("-direction", "in")
        elif name == "create_supply_net":
            model["nets"].add(target)
        elif name == "connect_supply_net":
            for port in split(options.get("-ports", "")):
                model["port_nets"][port] = target
        elif name == "create_supply_set":
            functions = {}
            for function in options.get("-function", []):
                pair = split(function)
                if len(pair) != 2 or pair[0] not in ("power", "ground"):
                    report("FAIL", "upf", f"supply set {target} has the function '{function}'")
                    continue
                functions[pair[0]] = pair[1]
            model["sets"][target] = functions
        elif name == "create_power_domain":
            supplies = {}
            for supply in options.get("-supply", []):
                pair = split(supply)
                if len(pair) != 2:
                    report("FAIL", "upf", f"domain {target} has the supply '{supply}'")
                    continue
                supplies[pair[0]] = pair[1]
            model["domains"][target] = {"elements": list(split(options.get("-elements", ""))),
                                        "scope": "-include_scope" in flags,
                                        "primary": supplies.get("primary")}
        elif name == "add_power_state":
            states = model["states"].setdefault(target, {})
            for state_name, attributes in options.get("-state", []):
                words = list(split(attributes))
                state = {"legal": True}
                index = 0
                while index < len(words):
                    word = words[index]
                    if word in ("-supply_expr", "-logic_expr", "-simstate") and index + 1 < len(words):
                        state[word[1:]] = words[index + 1]
                        index += 2
                    elif word in ("-legal", "-illegal"):
                        state["legal"] = word == "-legal"
                        index += 1
                    else:
                        report("FAIL", "upf", f"state {target}.{state_name} has '{word}', not read by this check")
                        index += 1
                states[state_name] = state
        elif name == "set_isolation":
            strategy = {"name": target, "domain": options.get("-domain"),
                        "elements": list(split(options["-elements"])) if "-elements" in options else None,
                        "exclude": list(split(options.get("-exclude_elements", ""))),
                        "applies_to": options.get("-applies_to", "outputs"),
                        "supply": options.get("-isolation_supply"),
                        "clamp": options.get("-clamp_value"),
                        "signal": options.get("-isolation_signal"),
                        "sense": options.get("-isolation_sense", "high"),
                        "location": options.get("-location", "self"),
                        "cells": {}}
            for pair in split(options.get("-instance", "")):
                words = split(pair)
                if len(words) != 2:
                    report("FAIL", "upf", f"{target} -instance has the entry '{pair}'")
                    continue
                cell, port = words
                if port in strategy["cells"]:
                    report("FAIL", "upf", f"{target} names two cells for {port}")
                strategy["cells"][port] = cell
            model["isolation"].append(strategy)
        elif name == "set_level_shifter":
            model["shifters"].append({"name": target, "domain": options.get("-domain"),
                                      "no_shift": "-no_shift" in flags})
    return model


def check_intent(model):
    """References between the file's own objects."""
    for port, net in sorted(model["port_nets"].items()):
        if port not in model["ports"]:
            report("FAIL", "upf", f"{net} is connected to {port}, which is no supply port")
        if net not in model["nets"]:
            report("FAIL", "upf", f"{net} is connected to {port} but never created")
    for port in sorted(set(model["ports"]) - set(model["port_nets"])):
        report("FAIL", "upf", f"supply port {port} has no supply net")
    for name, functions in sorted(model["sets"].items()):
        for function in ("power", "ground"):
            if functions.get(function) not in model["nets"]:
                report("FAIL", "upf", f"supply set {name} has no {function} net among the supply nets")
    scopes = [name for name, domain in model["domains"].items() if domain["scope"]]
    if len(scopes) != 1:
        report("FAIL", "upf", f"{len(scopes)} domains include the top scope, expected one")
    for name, domain in sorted(model["domains"].items()):
        if domain["primary"] not in model["sets"]:
            report("FAIL", "upf", f"domain {name} has no primary supply set")
        if not domain["scope"] and not domain["elements"]:
            report("FAIL", "upf", f"domain {name} has no elements")
    for strategy in model["isolation"]:
        where = strategy["name"]
        if strategy["domain"] not in model["domains"] or model["domains"][strategy["domain"]]["scope"]:
            report("FAIL", "upf", f"{where} isolates {strategy['domain']}, which is no switched domain")
        if strategy["supply"] not in model["sets"]:
            report("FAIL", "upf", f"{where} has no isolation supply set")
        if strategy["clamp"] not in ("0", "1"):
            report("FAIL", "upf", f"{where} clamps to {strategy['clamp']}, which this check does not read")
        if strategy["sense"] not in ("low", "high"):
            report("FAIL", "upf", f"{where} has the sense {strategy['sense']}")
        if strategy["applies_to"] != "outputs" or strategy["location"] != "parent":
            report("FAIL", "upf", f"{where} applies to {strategy['applies_to']} at {strategy['location']}; "
                                  "this check reads outputs isolated in the parent")
        if not strategy["signal"]:
            report("FAIL", "upf", f"{where} has no isolation signal")
    return scopes[0] if len(scopes) == 1 else None


def resolve(model, name, state, seen=()):
    """Supply set states that a state of a domain or supply set stands for."""
    if name in model["sets"]:
        return {name: state}
    if (name, state) in seen:
        raise ValueError(f"{name}.{state} refers to itself")
    states = model["states"].get(name, {})
    if state not in states:
        raise ValueError(f"{name} has no state {state}")
    expression = states[state].get("logic_expr")
    if expression is None:
        raise ValueError(f"{name}.{state} has no logic expression")
    found = {}
    for term in expression.split("&&"):
        match = LOGIC_TERM.match(term.strip())
        if not match:
            raise ValueError(f"{name}.{state} has the term '{term.strip()}', not read by this check")
        for supply, supply_state in resolve(model, match[1], match[2], seen + ((name, state),)).items():
            if found.get(supply, supply_state) != supply_state:
                raise ValueError(f"{name}.{state} needs {supply} both {found[supply]} and {supply_state}")
            found[supply] = supply_state
    return found


def check_states(model, scope):
    # supply set states: on or off, and the level when on
    supply_on = {}
    volts = {}
    for name in sorted(model["sets"]):
        states = model["states"].get(name)
        if not states:
            report("FAIL", "states", f"supply set {name} has no states")
            continue
        for state_name, state in states.items():
            terms = {}
            for term in state.get("supply_expr", "").split("&&"):
                match = SUPPLY_TERM.match(term.strip())
                if not match:
                    report("FAIL", "states", f"{name}.{state_name} has the term '{term.strip()}', "
                                             "not read by this check")
                    continue
                terms[match[1]] = (match[2] == "FULL_ON", match[3])
            if "power" not in terms:
                continue
            supply_on[(name, state_name)] = terms["power"][0]
            if terms["power"][0] and terms["power"][1] is not None:
                volts.setdefault(name, set()).add(float(terms["power"][1]))

    if scope is None or scope not in model["states"]:
        report("FAIL", "states", f"the top domain {scope} has no states")
        return volts
    nets = {name: functions.get("power") for name, functions in model["sets"].items()}
    legal = 0
    reported = set()
    for state_name, state in model["states"][scope].items():
        try:
            supplies = resolve(model, scope, state_name)
        except ValueError as error:
            report("FAIL", "states", str(error))
            continue
        missing = sorted(set(model["sets"]) - set(supplies))
        if missing:
            report("FAIL", "states", f"{scope}.{state_name} leaves {', '.join(missing)} open")
            continue
        power = {}
        for supply, supply_state in supplies.items():
            if (supply, supply_state) not in supply_on:
                report("FAIL", "states", f"{supply} has no supply expression for {supply_state}")
                break
            power[supply] = supply_on[(supply, supply_state)]
        else:
            text = ", ".join(f"{nets[supply]} {'on' if power[supply] else 'off'}" for supply in sorted(power))
            if not state["legal"]:
                report("note", "states", f"{scope}.{state_name} is illegal: {text}")
                continue
            legal += 1
            report("note", "states", f"{scope}.{state_name}: {text}")
            for strategy in model["isolation"]:
                domain = model["domains"].get(strategy["domain"], {}).get("primary")
                if domain not in power or strategy["supply"] not in power:
                    continue
                if power[domain] and not power[strategy["supply"]] and (domain, strategy["supply"]) not in reported:
                    reported.add((domain, strategy["supply"]))
                    report("FAIL", "states", f"{scope}.{state_name} has {nets[domain]} on while "
                                             f"{nets[strategy['supply']]}, which powers its clamps, is off")
    if not legal:
        report("FAIL", "states", f"{scope} has no legal state")
    return volts


def read_supplies(path):
    """Supply pins and the connections of each special net of a DEF, from
    SPECIALNETS and from the same nets under NETS."""
    def unescape(text):
        return re.sub(r"\\(.)", r"\1", text)

    pins = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("PINS "):
                    section = "pins"
                elif text.startswith("SPECIALNETS "):
                    section = "special"
                elif text.startswith("NETS ") and nets:
                    section = "nets"
                continue
            if text in ("END PINS", "END SPECIALNETS", "END NETS"):
                if section == "nets":
                    break
                section = None
                current = None
                continue
            if section == "pins":
                match = re.match(r"- (\S+) \+ NET (\S+) .*\+ USE (POWER|GROUND)", text)
                if match:
                    pins[unescape(match[1])] = (unescape(match[2]), match[3])
                continue
            if text.startswith("- "):
                name = unescape(text.split()[1])
                # a supply net's cells joined outside the grid's rules are
                # listed under NETS, as regular connections of that net
                if section == "nets" and name not in nets:
                    current = None
                    continue
                current = nets.setdefault(name, {"cells": {}, "all": set()})
                text = text[2 + len(text.split()[1]):]
            if current is None:
                continue
            head = re.split(r"(?:^|\s)\+|;", text)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance == "*":
                    current["all"].add(unescape(pin))
                elif instance != "PIN":
                    current["cells"].setdefault(unescape(instance), set()).add(unescape(pin))
            if head != text:
                current = None
    return pins, nets


def main():
    parser = argparse.ArgumentParser(description="Read the UPF against the top netlist and its supplies.")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--top", required=True, help="top netlist, with the partition as a macro")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of the same netlist")
    parser.add_argument("--part-ports", required=True, help="a file that declares the partition's ports")
    parser.add_argument("--test-port", default="test_mode",
                        help="the one other input that may open the clamps besides the isolation signal")
    parser.add_argument("--cells", required=True, help="cell models written from Liberty")
    parser.add_argument("--clock-gate", required=True)
    parser.add_argument("--sram", required=True)
    args = parser.parse_args()

    for path in (args.upf, args.top, args.def_file, args.part_ports, args.cells, args.clock_gate, args.sram):
        if not os.path.isfile(path):
            report("FAIL", "inputs", f"{path} does not exist")
    if failures:
        return finish()

    # the file itself
    interpreter, commands = read_upf(args.upf)
    if not commands:
        return finish()
    model = intent(interpreter, commands)
    report("note", "upf", f"{len(commands)} commands read: {len(model['ports'])} supply ports, "
                          f"{len(model['domains'])} domains, {len(model['isolation'])} isolation strategies")
    scope = check_intent(model)
    volts = check_states(model, scope)
    for shifter in model["shifters"]:
        domain = model["domains"].get(shifter["domain"])
        if not shifter["no_shift"] or domain is None or scope is None:
            report("FAIL", "upf", f"level shifter strategy {shifter['name']} is not read by this check")
            continue
        levels = volts.get(domain["primary"], set()) | volts.get(model["domains"][scope]["primary"], set())
        if len(levels) != 1:
            report("FAIL", "states", f"{shifter['name']} shifts nothing, but the supplies are at "
                                     f"{', '.join(f'{level:g} V' for level in sorted(levels)) or 'no level'}")

    # netlist and supplies
    try:
        library = netlist.read([args.cells, args.clock_gate, args.sram], ports_only=True)
        library.update({PART: netlist.read([args.part_ports], ports_only=True)[PART]})
        logic = netlist.cell_logic(args.cells)
        modules = netlist.read([args.top])
        if TOP not in modules:
            report("FAIL", "inputs", f"{args.top} holds no module {TOP}")
            return finish()
        netlist.add_pinless(library, modules[TOP])
        graph = netlist.Graph(modules[TOP], library)
        pins, nets = read_supplies(args.def_file)
    except (netlist.NetlistError, KeyError, OSError) as error:
        report("FAIL", "inputs", str(error))
        return finish()

    def supplied(instance, net):
        if net not in nets:
            return False
        if instance in nets[net]["cells"]:
            return True
        explicit = {pin for other in nets.values() for pin in other["cells"].get(instance, ())}
        return bool(nets[net]["all"] - explicit)

    # supplies
    for port, net in sorted(model["port_nets"].items()):
        if port not in pins:
            report("FAIL", "supplies", f"supply port {port} is no supply pin of {TOP} in {args.def_file}")
        elif pins[port][0] != net:
            report("FAIL", "supplies", f"supply pin {port} is on {pins[port][0]}, the UPF puts it on {net}")
    for net in sorted(model["nets"]):
        if net not in nets:
            report("FAIL", "supplies", f"supply net {net} is not in {args.def_file}")
    for name, functions in sorted(model["sets"].items()):
        for function, use in (("power", "POWER"), ("ground", "GROUND")):
            port = next((port for port, net in model["port_nets"].items() if net == functions.get(function)), None)
            if port in pins and pins[port][1] != use:
                report("FAIL", "supplies", f"{functions[function]} is the {function} of {name} "
                                           f"but its pin is USE {pins[port][1]}")

    # domains
    power_nets = {functions.get("power") for functions in model["sets"].values()}
    switched = {}
    for name, domain in sorted(model["domains"].items()):
        if domain["scope"]:
            continue
        functions = model["sets"].get(domain["primary"], {})
        for element in domain["elements"]:
            instance = element.replace("/", ".")
            if instance not in graph.instances:
                report("FAIL", "domains", f"element {element} of {name} is not an instance of {TOP}")
                continue
            switched[instance] = name
            for function in ("power", "ground"):
                if not supplied(instance, functions.get(function)):
                    report("FAIL", "supplies", f"{element} of {name} is not on {functions.get(function)}")
            others = sorted(net for net in power_nets - {functions.get("power")} if supplied(instance, net))
            if others:
                report("FAIL", "supplies", f"{element} of {name} is also on {', '.join(others)}")
        report("note", "domains", f"{name}: {', '.join(domain['elements'])} on {functions.get('power')}")
    for cell in modules[TOP].instances:
        if cell.master == PART and cell.name not in switched:
            report("FAIL", "domains", f"partition {cell.name} is in no switched domain")
    if scope is not None:
        power = model["sets"].get(model["domains"][scope]["primary"], {}).get("power")
        rest = [name for name in graph.instances if name not in switched]
        off = [name for name in rest if not supplied(name, power)]
        if off:
            report("FAIL", "supplies", f"{len(off)} of {len(rest)} instances of the top domain are not on "
                                       f"{power}: {', '.join(sorted(off)[:5])}")
        else:
            report("pass", "supplies", f"{len(rest)} instances of {scope} on {power}, "
                                       f"{len(switched)} of the switched domains on their own supplies")

    # isolation: every output of a switched element is covered by one strategy
    outputs = {}
    for instance in switched:
        cell = graph.instances[instance]
        for port in library[cell.master].ports.values():
            if port.direction == "output":
                for bit in port.bits():
                    outputs[f"{instance.replace('.', '/')}/{bit}"] = (cell, bit, port.name)

    def matches(element, name):
        cell, bit, port = outputs[name]
        instance = cell.name.replace(".", "/")
        return element in (instance, f"{instance}/{port}", f"{instance}/{bit}")

    covered = {}
    for strategy in model["isolation"]:
        domain = model["domains"].get(strategy["domain"])
        if domain is None:
            continue
        for element in (strategy["elements"] or []) + strategy["exclude"]:
            if not any(matches(element, name) for name in outputs):
                report("FAIL", "isolation", f"{strategy['name']} names {element}, which is no output "
                                            "of a switched element")
        for name, (cell, _, _) in outputs.items():
            if switched[cell.name] != strategy["domain"]:
                continue
            if strategy["elements"] is not None and not any(matches(e, name) for e in strategy["elements"]):
                continue
            if any(matches(element, name) for element in strategy["exclude"]):
                continue
            covered.setdefault(name, []).append(strategy)
        for port in strategy["cells"]:
            if port not in outputs:
                report("FAIL", "isolation", f"{strategy['name']} names a cell for {port}, which is no output "
                                            "of a switched element")
    for name in outputs:
        if name not in covered:
            report("FAIL", "isolation", f"{name} has no isolation strategy")
        elif len(covered[name]) > 1:
            report("FAIL", "isolation", f"{name} is covered by "
                                        f"{', '.join(strategy['name'] for strategy in covered[name])}")

    # isolation signal and the named cells in the netlist
    test_net = graph.net(args.test_port) if args.test_port in graph.driver else None
    for strategy in model["isolation"]:
        where = strategy["name"]
        signal = strategy["signal"] or ""
        supply = model["sets"].get(strategy["supply"], {})
        source = None
        inverted = False
        if graph.driver.get(graph.net(signal), ("",))[0] not in ("", "constant"):
            source = graph.driver[graph.net(signal)]
        else:
            # synthesis folds a register's net into its flop, which keeps the name with _reg
            flop = graph.instances.get(signal.replace("/", ".") + "_reg")
            if flop is not None:
                for pin, inverse in (("Q", False), ("QN", True)):
                    net = flop.net.get(pin)
                    if net is not None and graph.driver.get(net) == (flop.name, pin):
                        source, inverted = (flop.name, pin), inverse
                        break
        if source is None:
            report("FAIL", "signal", f"isolation signal {signal} of {where} is not in {args.top} "
                                     f"(no net {signal} and no flop {signal}_reg)")
            continue
        signal_net = graph.instances[source[0]].net[source[1]] if source[0] != "port" else graph.net(signal)
        if source[0] != "port":
            for function in ("power", "ground"):
                if not supplied(source[0], supply.get(function)):
                    report("FAIL", "supplies", f"{source[0]}, which drives {signal}, is not on "
                                               f"{supply.get(function)}")
        closing = 0 if strategy["sense"] == "low" else 1
        clamp = int(strategy["clamp"]) if strategy["clamp"] in ("0", "1") else None
        passed = 0
        unread = []
        for name, (cell, bit, _) in sorted(outputs.items()):
            if strategy not in covered.get(name, []):
                continue
            named = strategy["cells"].get(name)
            if named is None:
                report("FAIL", "isolation", f"{where} names no existing cell for {name}, so a tool "
                                            "would insert one")
                continue
            gate_name = named.replace("/", ".")
            net = cell.net.get(bit)
            loads = graph.loads.get(net, []) if net is not None else []
            if not loads:
                if gate_name in graph.instances:
                    report("FAIL", "isolation", f"{name} reaches nothing, but {named} is in the netlist")
                else:
                    unread.append(name)
                continue
            if gate_name not in graph.instances:
                report("FAIL", "isolation", f"{named}, the cell of {name} in {where}, is not in {args.top}")
                continue
            if len(loads) != 1 or loads[0][0] != gate_name:
                listed = ", ".join(f"{load}/{pin}" for load, pin in loads[:3])
                report("FAIL", "isolation", f"{name} reaches {listed}, not only {named}")
                continue
            gate = graph.instances[gate_name]
            for function in ("power", "ground"):
                if not supplied(gate_name, supply.get(function)):
                    report("FAIL", "supplies", f"{named} is not on {supply.get(function)}")
            if gate.master not in logic:
                report("FAIL", "isolation", f"{named} is a {gate.master}, which has no combinational model")
                continue
            enables = [gate.net[pin] for pin in netlist.pins_of(library, gate, "input") if gate.net[pin] != net]
            output = netlist.pins_of(library, gate, "output")
            if len(enables) != 1 or len(output) != 1:
                report("FAIL", "isolation", f"{named} has {len(enables)} inputs besides {name}")
                continue
            sources, stranger = cone(graph, library, logic, enables[0])
            allowed = {source, ("port", args.test_port)}
            if stranger or not sources or not sources <= allowed or source not in sources:
                found = ", ".join(sorted(f"{a}/{b}" for a, b in sources)) or "nothing"
                report("FAIL", "isolation", f"{named} is enabled from {found}"
                                            f"{', ' + stranger if stranger else ''}, not from {signal}")
                continue
            results = {}
            for data in (0, 1):
                for level in (0, 1):
                    given = {net: data, signal_net: level ^ inverted}
                    if test_net is not None:
                        given[test_net] = 0
                    try:
                        results[(data, level)] = value(graph, library, logic, gate.net[output[0]], given, {})
                    except (KeyError, netlist.NetlistError) as error:
                        results[(data, level)] = None
                        report("FAIL", "isolation", f"{named} cannot be evaluated: {error}")
            if any(results[(data, closing)] != clamp for data in (0, 1)):
                report("FAIL", "isolation", f"{named} gives {results[(0, closing)]} and {results[(1, closing)]} "
                                            f"with {signal} at {closing}, expected the clamp value {clamp}")
                continue
            if any(results[(data, 1 - closing)] != data for data in (0, 1)):
                report("FAIL", "isolation", f"{named} does not pass {name} with {signal} at {1 - closing}")
                continue
            passed += 1
        if unread:
            report("note", "isolation", f"{where}: {len(unread)} outputs unread by the top, their cells removed "
                                        f"with the dead logic: {', '.join(unread)}")
        if passed:
            report("pass", "isolation", f"{where}: {passed} outputs reach the top only through their named "
                                        f"cells, which give {clamp} while {signal} is {closing}")
    report("note", "outputs", f"{len(outputs)} outputs of switched elements checked")
    return finish()


def finish():
    if failures:
        count = len(failures)
        items = ", ".join(sorted(set(failures)))
        print(f"check-upf: FAIL ({count} failure{'s' if count > 1 else ''} in {items})")
        return 1
    print("check-upf: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
