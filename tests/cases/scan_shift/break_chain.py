#!/usr/bin/env python3
# ============================================================================
# break_chain.py
# Bad copies of a routed netlist for the shift test
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift  # noqa: E402


def chain_flops(connectivity, chain):
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        step = connectivity.step(net)
        if step is None or step[0] != "flop":
            return flops
        flops.append(step[1])
        net = connectivity.outputs[(step[1], "QN")]


def pin_pattern(instance, pin):
    return re.compile(r"(\s\\?" + re.escape(instance) + r"\s*\((?:[^;]*?))\." + pin + r"\(([^()]*)\)", re.S)


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist with one scan fault")
    parser.add_argument("netlist")
    parser.add_argument("design")
    parser.add_argument("fault", choices=["swap", "cut", "hold"])
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    module = scan_shift.parse_netlist(args.netlist)[args.design]
    connectivity = scan_shift.Connectivity(module, {args.design: module})
    first = chain_flops(connectivity, 0)[100]
    second = chain_flops(connectivity, 2)[300]

    def pin_net(instance, pin):
        return pin_pattern(instance, pin).search(text).group(2)

    def set_pin(text, instance, pin, net):
        return pin_pattern(instance, pin).sub(lambda match: match.group(1) + f".{pin}({net})", text, count=1)

    # The hold fault leaves the chain whole for the trace, and only the
    # shift itself can find the flop that loads D.
    if args.fault == "swap":
        first_net, second_net = pin_net(first, "SI"), pin_net(second, "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
    elif args.fault == "cut":
        text = set_pin(text, first, "SI", "")
    else:
        text = set_pin(text, first, "SE", "1'b0")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"{args.fault}: {first}" + (f" and {second}" if args.fault == "swap" else ""))


if __name__ == "__main__":
    main()
