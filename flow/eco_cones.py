"""Patch cones of a functional ECO, from two netlists of one synthesis flow.

Every sequential cell, macro and output port of the patched netlist is an
endpoint. An endpoint is changed when a SAT proof of its input pins against
the start netlist's fails, or when the start netlist lacks it. Its fan-in
cone is copied from the patched netlist down to registers, macros and
ports, which keep their names through the flow. Gates are copied whole,
since the flow resizes, buffers and removes the synthesised gates of the
start netlist. The result is a Tcl file for flow/eco_insert.tcl.
"""

import argparse
import gzip
import os
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_PINS = {"CLK"}


def read_liberty_pins(paths, wanted):
    """Pin directions of the cells named in wanted."""
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    directions.setdefault(cell, {})[pin] = match.group(1)
                    pin = None
    return directions


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
        if not start:
            sys.exit(f"eco_cones: no module {top} in {path}")
        end = text.index("\nendmodule", start.start())
        body = text[start.start():end]
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.alias = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.alias[clean(left)] = clean(right)
        self.cells = {}
        pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("module", "input", "output", "wire", "assign", "reg"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = clean(net)
            self.cells[clean(name)] = (master, connections)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


class Design:
    """Drivers, loads and structural signatures of one netlist."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = []
        for name, (master, connections) in netlist.cells.items():
            pins = directions.get(master)
            for pin, net in connections.items():
                net = netlist.resolve(net)
                if pins is None:
                    unknown.append((name, pin, net))
                elif pins.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.driver[port] = ("", port)
        # pins of macros and hardened blocks drive what nothing else drives
        for name, pin, net in unknown:
            if net in self.driver:
                self.loads[net].append((name, pin))
            else:
                self.driver[net] = (name, pin)
        self.signatures = {}

    def is_output(self, name, pin, net):
        pins = self.directions.get(self.netlist.cells[name][0])
        if pins is not None:
            return pins.get(pin) == "output"
        return self.driver.get(net) == (name, pin)

    def endpoint_pins(self):
        inputs = set()
        outputs = set()
        for name, (master, connections) in self.netlist.cells.items():
            if self.kind(name) not in ("sequential", "macro"):
                continue
            for pin, net in connections.items():
                net = self.netlist.resolve(net)
                if self.is_output(name, pin, net):
                    inputs.add(f"q:{name}/{pin}")
                else:
                    outputs.add(f"d:{name}/{pin}")
        outputs |= {f"o:{port}" for port in self.netlist.outputs}
        return inputs, outputs

    def kind(self, name):
        if name == "":
            return "port"
        master = self.netlist.cells[name][0]
        if master not in self.directions:
            return "macro"
        if SEQUENTIAL.match(master):
            return "sequential"
        if TIE.match(master):
            return "tie"
        return "gate"

    def signature(self, net):
        net = self.netlist.resolve(net)
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current not in self.driver:
                if current in ("1'b0", "1'b1", "1'h0", "1'h1"):
                    self.signatures[current] = "const:" + current
                else:
                    self.signatures[current] = "open:" + current
                stack.pop()
                continue
            name, pin = self.driver[current]
            kind = self.kind(name)
            if kind == "port":
                self.signatures[current] = "port:" + pin
                stack.pop()
                continue
            master, connections = self.netlist.cells[name]
            if kind in ("sequential", "macro"):
                self.signatures[current] = f"q:{name}/{pin}"
                stack.pop()
                continue
            if kind == "tie":
                self.signatures[current] = "tie:" + master
                stack.pop()
                continue
            inputs = sorted((p, self.netlist.resolve(n)) for p, n in connections.items() if p != pin)
            pending = [n for p, n in inputs if n not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            text = master + "/" + pin + "(" + ",".join(f"{p}={self.signatures[n]}" for p, n in inputs) + ")"
            self.signatures[current] = "g:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        """Each endpoint's input pins with their signatures."""
        result = {}
        for name, (master, connections) in self.netlist.cells.items():
            kind = self.kind(name)
            if kind not in ("sequential", "macro"):
                continue
            pins = self.directions.get(master)
            inputs = {}
            for pin, net in connections.items():
                net = self.netlist.resolve(net)
                if pins is not None and pins.get(pin) == "output":
                    continue
                if pins is None and self.driver.get(net) == (name, pin):
                    continue
                inputs[pin] = self.signature(net)
            result[name] = (master, inputs)
        for port in self.netlist.outputs:
            result["port:" + port] = ("port", {"": self.signature(port)})
        return result


def escape(name):
    return "\\" + name + " "


def write_cut(design, module, path, outputs, inputs):
    """The netlist's logic between its endpoints, with each endpoint's
    output pins as inputs and its input pins as outputs, named alike in both
    netlists; internal nets take the module's name so that none match."""
    netlist = design.netlist

    def local(net):
        return net if net.startswith("1'") else escape(module + "." + net)

    pins_in = {}
    pins_out = {}
    gates = []
    for name, (master, connections) in netlist.cells.items():
        kind = design.kind(name)
        if kind in ("sequential", "macro"):
            for pin, net in connections.items():
                net = netlist.resolve(net)
                if design.is_output(name, pin, net):
                    pins_in[f"q:{name}/{pin}"] = net
                elif f"d:{name}/{pin}" in outputs:
                    pins_out[f"d:{name}/{pin}"] = net
            continue
        text = ", ".join(f".{pin}({local(netlist.resolve(net))})" for pin, net in connections.items())
        gates.append(f"  {master} {escape(module + '.cell.' + name)} ({text});")
    for port in netlist.outputs:
        if f"o:{port}" in outputs:
            pins_out[f"o:{port}"] = netlist.resolve(port)
    ports = [f"i:{port}" for port in sorted(netlist.inputs)] + sorted(inputs) + sorted(pins_out)
    with open(path, "w") as handle:
        handle.write(f"module {module} (" + ", ".join(escape(port) for port in ports) + ");\n")
        for port in sorted(netlist.inputs):
            handle.write(f"  input {escape('i:' + port)};\n")
            handle.write(f"  wire {local(port)};\n")
            handle.write(f"  assign {local(port)} = {escape('i:' + port)};\n")
        for name in sorted(inputs):
            handle.write(f"  input {escape(name)};\n")
        for name in sorted(pins_out):
            handle.write(f"  output {escape(name)};\n")
        nets = set()
        for name, (master, connections) in netlist.cells.items():
            nets.update(netlist.resolve(net) for net in connections.values())
        for net in sorted(nets - set(netlist.inputs)):
            if not net.startswith("1'"):
                handle.write(f"  wire {local(net)};\n")
        for name, net in sorted(pins_in.items()):
            handle.write(f"  assign {local(net)} = {escape(name)};\n")
        for name, net in sorted(pins_out.items()):
            handle.write(f"  assign {escape(name)} = {local(net)};\n")
        handle.write("\n".join(gates) + "\nendmodule\n")


def changed_by_proof(start, patched, liberty, folder):
    """Endpoints whose inputs the patch changes, by a SAT proof of each."""
    start_in, start_out = start.endpoint_pins()
    patched_in, patched_out = patched.endpoint_pins()
    common = start_out & patched_out
    inputs = start_in | patched_in
    write_cut(start, "gold", f"{folder}/cut_start.v", common, inputs)
    write_cut(patched, "gate", f"{folder}/cut_patched.v", common, inputs)
    with open(f"{folder}/equiv.ys", "w") as handle:
        for path in liberty:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"read_verilog {folder}/cut_start.v {folder}/cut_patched.v\n")
        handle.write("hierarchy\nflatten\nopt_clean\nequiv_make gold gate equiv\nhierarchy -top equiv\n")
        handle.write("equiv_simple\nequiv_status\n")
    log = f"{folder}/equiv.log"
    result = subprocess.run(["yosys", "-q", "-l", log, f"{folder}/equiv.ys"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    text = open(log).read()
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if result.returncode != 0 or not summary:
        sys.exit(f"eco_cones: the proof did not run, see {log}")
    failed = re.findall(r"Trying to prove \$equiv for \\(\S+):ezsat\s+failed", text)
    if len(failed) != int(summary.group(2)):
        sys.exit(f"eco_cones: {summary.group(2)} unproven points but {len(failed)} failed proofs in {log}")
    changed = set()
    for point in failed:
        kind, rest = point.split(":", 1)
        changed.add("port:" + rest if kind == "o" else rest.rsplit("/", 1)[0])
    return changed, int(summary.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name of new gates and nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start_netlist = Netlist(arguments.start, arguments.top)
    patched_netlist = Netlist(arguments.patched, arguments.top)
    masters = {master for master, _ in start_netlist.cells.values()}
    masters |= {master for master, _ in patched_netlist.cells.values()}
    directions = read_liberty_pins(arguments.liberty, masters)
    start = Design(start_netlist, directions)
    patched = Design(patched_netlist, directions)

    start_endpoints = start.endpoints()
    patched_endpoints = patched.endpoints()
    removed = sorted(set(start_endpoints) - set(patched_endpoints))
    if removed:
        sys.exit("eco_cones: endpoints removed by the patch: " + " ".join(removed[:20]))

    # a net of the start design for each signature, by its driver's pin
    existing = {}
    for net, (name, pin) in start.driver.items():
        signature = start.signature(net)
        if signature.startswith("open:"):
            continue
        existing.setdefault(signature, (name, pin))

    folder = os.path.dirname(os.path.abspath(arguments.out))
    proved_changed, proved = changed_by_proof(start, patched, arguments.liberty, folder)
    changed = []
    added = []
    for name, (master, inputs) in sorted(patched_endpoints.items()):
        if name not in start_endpoints:
            added.append(name)
        elif name in proved_changed or set(start_endpoints[name][1]) != set(inputs):
            changed.append(name)
    if any(name.startswith("port:") for name in added + changed):
        sys.exit("eco_cones: the patch changes an output port's cone, which this stage does not take")
    changed_macros = [name for name in changed if patched.kind(name) == "macro"]
    if changed_macros:
        sys.exit("eco_cones: the patch changes the inputs of " + " ".join(changed_macros))

    # walk the patched cones back to nets that the start design has
    new_gates = {}
    new_nets = {}
    token = {}

    def net_token(net):
        net = patched_netlist.resolve(net)
        if net in token:
            return token[net]
        signature = patched.signature(net)
        if signature in existing and signature.split(":")[0] in ("port", "q"):
            name, pin = existing[signature]
            token[net] = f"port {pin}" if name == "" else f"pin {{{name}}} {pin}"
            return token[net]
        if signature.startswith("const:") or signature.startswith("open:"):
            sys.exit(f"eco_cones: no driver in the start design for {net} ({signature})")
        name, pin = patched.driver[net]
        if patched.kind(name) in ("sequential", "macro") and name in start_endpoints:
            token[net] = f"pin {{{name}}} {pin}"
            return token[net]
        new_name = f"{arguments.prefix}_net_{len(new_nets)}"
        new_nets[net] = new_name
        token[net] = f"net {new_name}"
        if patched.kind(name) in ("sequential", "macro"):
            return token[net]
        if name not in new_gates:
            new_gates[name] = None
            master, connections = patched_netlist.cells[name]
            pins = []
            for cell_pin, cell_net in sorted(connections.items()):
                cell_net = patched_netlist.resolve(cell_net)
                if directions.get(master, {}).get(cell_pin) == "output":
                    continue
                pins.append((cell_pin, cell_net))
            new_gates[name] = (master, pins, pin, new_name)
            for cell_pin, cell_net in pins:
                net_token(cell_net)
        return token[net]

    sys.setrecursionlimit(100000)
    rewires = []
    for name in changed:
        master, inputs = patched_endpoints[name]
        connections = patched_netlist.cells[name][1]
        for pin, signature in sorted(inputs.items()):
            if start_endpoints[name][1].get(pin) == signature:
                continue
            rewires.append((name, pin, net_token(connections[pin])))
    flops = []
    for name in added:
        master, connections = patched_netlist.cells[name]
        flops.append(name)
        for pin, net in sorted(connections.items()):
            if directions.get(master, {}).get(pin) == "output":
                continue
            if pin in CLOCK_PINS:
                continue
            net_token(net)

    with open(arguments.out, "w") as handle:
        handle.write("# generated by flow/eco_cones.py\n")
        handle.write(f"set eco_changed {{{' '.join('{' + name + '}' for name in changed)}}}\n")
        handle.write("set eco_gates {\n")
        for name, (master, pins, out_pin, new_net) in new_gates.items():
            inputs = " ".join(f"{{{pin} {{{token[patched_netlist.resolve(net)]}}}}}" for pin, net in pins)
            handle.write(f"  {{{{{name}}} {master} {out_pin} {new_net} {{{inputs}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_flops {\n")
        for name in flops:
            master, connections = patched_netlist.cells[name]
            inputs = []
            clock = None
            outputs = []
            for pin, net in sorted(connections.items()):
                net = patched_netlist.resolve(net)
                if directions.get(master, {}).get(pin) == "output":
                    outputs.append(f"{{{pin} {{net {new_nets.get(net, '')}}}}}")
                    continue
                if pin in CLOCK_PINS:
                    clock = pin
                    siblings = sorted(other for other, other_pin in patched.loads.get(net, [])
                                      if other != name and other in start_endpoints and other_pin == pin
                                      and REGISTER.match(patched_netlist.cells[other][0]))
                    if not siblings:
                        sys.exit(f"eco_cones: no register of the start design shares the clock of {name}")
                    inputs.append(f"{{{pin} {{clock {' '.join('{' + s + '}' for s in siblings)}}}}}")
                    continue
                inputs.append(f"{{{pin} {{{token[net]}}}}}")
            handle.write(f"  {{{{{name}}} {master} {{{' '.join(inputs)}}} {{{' '.join(outputs)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_rewires {\n")
        for name, pin, net in rewires:
            handle.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"endpoint pins proved unchanged: {proved}\n")
        handle.write(f"changed endpoints: {len(changed)}\n")
        handle.write(f"added registers: {len(added)}\n")
        handle.write(f"new gates: {len(new_gates)}\n")
        handle.write(f"rewired pins: {len(rewires)}\n")
        for name in changed:
            handle.write(f"changed {name}\n")
        for name in added:
            handle.write(f"added {name}\n")
    print(open(arguments.report).read().split("changed ")[0].strip())


if __name__ == "__main__":
    main()
