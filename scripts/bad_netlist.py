#!/usr/bin/env python3

import re
import sys


def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if line.startswith("chain "):
                current = int(fields[1])
                chains[current] = []
            elif fields and not line.startswith("#"):
                chains[current].append(fields[3])
    return chains


def instance_span(text, name):
    """Start and end of the statement that instantiates NAME."""
    match = re.search(r"\s\\" + re.escape(name) + r" ", text)
    if match is None:
        sys.exit(f"FAIL: no instance {name}")
    return match.start(), text.index(";", match.end())


def exchange_pins(text, first, second, pin):
    nets = []
    for name in (first, second):
        start, end = instance_span(text, name)
        match = re.compile(r"\." + pin + r"\(([^)]*)\)").search(text, start, end)
        if match is None:
            sys.exit(f"FAIL: {name} has no {pin} pin")
        nets.append(match)
    # Replace the later one first so that the earlier offsets stay valid.
    edits = sorted([(nets[0], nets[1].group(1)), (nets[1], nets[0].group(1))],
                   key=lambda edit: edit[0].start(1), reverse=True)
    for match, net in edits:
        text = text[:match.start(1)] + net + text[match.end(1):]
    return text


def exchange_names(text, first, second):
    placeholder = "bad_netlist_placeholder"
    for old, new in ((first, placeholder), (second, first), (placeholder, second)):
        start, _ = instance_span(text, old)
        text = text[:start + 2] + new + text[start + 2 + len(old):]
    return text


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("links", "ends", "macros"):
        sys.exit("usage: bad_netlist.py links|ends|macros NETLIST OUTPUT [CHAIN_LIST]")
    mode, netlist_path, output_path = sys.argv[1:4]
    if mode != "macros":
        if len(sys.argv) != 5:
            sys.exit(f"FAIL: {mode} needs the chain list")
        chains = read_chain_list(sys.argv[4])
    with open(netlist_path) as file:
        text = file.read()

    # Two flops on different chains exchange their SI nets.
    if mode == "links":
        first = chains[3][99]
        second = chains[9][899]
        text = exchange_pins(text, first, second, "SI")
        print(f"SI of {first} (chain 3) and {second} (chain 9) exchanged")

    # The last flop of chain 0 takes the name of a synchronizer's first stage.
    elif mode == "ends":
        last = chains[0][-1]
        names = re.findall(r"\s\\(\S+\.meta(?:\[\d+\])?\$\S*) ", text)
        if not names:
            sys.exit("FAIL: no synchronizer first stage in the netlist")
        text = exchange_names(text, last, names[0])
        print(f"{last} (end of chain 0) and {names[0]} exchange names")

    # Two context macros of bank 0 exchange names, so that their fail bits trade places.
    else:
        first = "u_frag.u_bank[0].u_way[0].u_ram"
        second = "u_frag.u_bank[0].u_way[1].u_ram"
        text = exchange_names(text, first, second)
        print(f"{first} and {second} exchange names")

    with open(output_path, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
