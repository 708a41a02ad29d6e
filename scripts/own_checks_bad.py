#!/usr/bin/env python3
"""Faulty copies of a gate netlist, on which the scan shift and reset checks must fail."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import scan_shift  # noqa: E402


def statement_span(text, instance):
    """Start and end of an instance statement in the netlist text."""
    name = re.escape(instance)
    found = re.search(rf"(?:\\{name}\s|(?<![\w\\$.]){name}(?=[\s(]))\s*\(", text)
    if found is None:
        raise SystemExit(f"instance {instance} not found in the text")
    start = text.rfind("\n", 0, found.start()) + 1
    return start, text.index(";", found.end()) + 1


def reconnect(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"{instance} has no pin {pin}")
    return text[:start] + statement + text[end:]


def reference(netlist, name):
    """A net as the netlist text writes it."""
    select = re.fullmatch(r"(.+)\[\d+\]", name)
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) or select and select.group(1) in netlist.widths:
        return name
    return f"\\{name} "


def chain_fault(netlist_path, kind, chain):
    """Netlist text with one chain's middle flop cut off, skipped or out of shift."""
    netlist = gate_netlist.Netlist(netlist_path)
    models = gate_netlist.CellModels(gate_netlist.KIT_MODELS, gate_netlist.MACRO_MODELS)
    chains, _, faults = scan_shift.trace_chains(netlist, models, len(netlist.ports["scan_in"][1]))
    if faults:
        raise SystemExit(f"the chains are faulty already: {faults[0]}")
    flops = chains[chain][0]
    middle = len(flops) // 2
    with open(netlist_path) as source:
        text = source.read()
    if kind == "cut":
        text = reconnect(text, flops[middle], "SI", "1'b0")
        note = f"chain {chain} cut at the scan input of {flops[middle]}"
    elif kind == "skip":
        _, pins = netlist.instances[flops[middle - 1]]
        text = reconnect(text, flops[middle + 1], "SI", reference(netlist, pins["QN"][0]))
        note = f"{flops[middle + 1]} takes its scan input from {flops[middle - 1]}"
    else:
        text = reconnect(text, flops[middle], "SE", "1'b0")
        note = f"scan enable of {flops[middle]} tied low"
    return text, note


def reset_fault(netlist_path, output):
    """Netlist text in which the flop behind an output holds its value and has no reset."""
    netlist = gate_netlist.Netlist(netlist_path)
    models = gate_netlist.CellModels(gate_netlist.KIT_MODELS, gate_netlist.MACRO_MODELS)
    loads = netlist.connections()
    net = netlist.net(output)
    for _ in range(16):
        source = gate_netlist.driver(netlist, loads, models, net)
        if source is None:
            raise SystemExit(f"nothing drives {output}")
        instance, pin = source
        cell, pins = netlist.instances[instance]
        if "D" in pins:
            break
        if not gate_netlist.REPEATER.match(cell):
            raise SystemExit(f"{output} comes from {instance} ({cell}), not from a flop")
        net = netlist.net(pins["A"][0])
    else:
        raise SystemExit(f"no flop found behind {output}")

    with open(netlist_path) as source:
        text = source.read()
    if pin == "QN":
        # D takes the flop's own true value through an inverter, so QN holds
        hold = "own_checks_hold"
        text = reconnect(text, instance, "D", hold)
        end = text.rindex("endmodule")
        text = (text[:end] + f" wire {hold};\n INVx1_ASAP7_75t_R own_checks_hold_inverter "
                f"(.A({reference(netlist, pins['QN'][0])}), .Y({hold}));\n" + text[end:])
    else:
        text = reconnect(text, instance, "D", reference(netlist, pins[pin][0]))
    return text, f"{instance} ({cell}) behind {output} holds its value and has no reset"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["cut", "skip", "scan-enable", "reset"])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--output", default="host_req_rd_ready")
    args = parser.parse_args()

    if args.fault == "reset":
        text, note = reset_fault(args.netlist, args.output)
    else:
        text, note = chain_fault(args.netlist, args.fault, args.chain)
    os.makedirs(os.path.dirname(os.path.abspath(args.copy)), exist_ok=True)
    with open(args.copy, "w") as copy:
        copy.write(f"// Faulty copy of {args.netlist}, written by {os.path.basename(__file__)}: {note}\n")
        copy.write(text)
    print(f"{args.copy}: {note}")


if __name__ == "__main__":
    main()
