#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(
    0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import netlist  # noqa: E402

TOP = "songea_wce"


def main():
    parser = argparse.ArgumentParser(description="Give the output of a reset synchroniser a gate load "
                                                 "in a copy of the top netlist.")
    parser.add_argument("netlist")
    parser.add_argument("register")
    parser.add_argument("out")
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        raise SystemExit(f"make_bad: {args.netlist} does not exist")

    module = netlist.read([args.netlist])[TOP]
    stage = [cell for cell in module.instances if cell.name == args.register]
    if len(stage) != 1:
        raise SystemExit(f"make_bad: {len(stage)} instances {args.register}")
    outputs = [bits[0] for pin, bits in stage[0].pins.items() if pin in ("Q", "QN")]
    if len(outputs) != 1:
        raise SystemExit(f"make_bad: {args.register} has {len(outputs)} outputs")

    # the synchroniser output as a data term of a gate
    added = ["  wire bad_spare;",
             f"  AND2x2_ASAP7_75t_R bad_gate (.A({outputs[0]}), .B(1'b1), .Y(bad_spare));"]
    with open(args.netlist) as handle:
        text = handle.read()
    start = text.index(f"module {TOP}")
    end = text.index("endmodule", start)
    text = text[:end] + "\n".join(added) + "\n" + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
