#!/usr/bin/env python3

import os
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|INVxp\w+|CKINVDCx\w+)_ASAP7_75t_")
LOCKUP_LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_")

# First stages of the reset synchronizers (stages[0]) and of the two-flop
# synchronizers (meta). A chain ending there would carry a metastable value
# straight to a port.
FIRST_STAGE = re.compile(r"\.(stages\[0\]|meta(\[\d+\])?)\$")


def read_netlist(path):
    """Return cells {instance: (cell, {pin: net})} and assigns {lhs: rhs}."""
    with open(path) as file:
        text = file.read()
    start = text.find("module ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL: no module in {path}")
    body = text[text.find(";", start) + 1:end]

    cells = {}
    assigns = {}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words or words[0] in ("input", "output", "inout", "wire", "reg"):
            continue
        if words[0] == "assign":
            lhs, _, rhs = words[1].partition("=")
            assigns[clean(lhs)] = clean(rhs)
            continue
        cell = words[0]
        rest = words[1]
        if rest.startswith("\\"):
            name_end = re.search(r"\s", rest).start()
        else:
            name_end = rest.find("(")
        instance = clean(rest[:name_end])
        cells[instance] = (cell, parse_pins(rest[name_end:]))
    return cells, assigns


def split_statements(body):
    """Split on semicolons outside escaped identifiers."""
    statement = []
    index = 0
    length = len(body)
    while index < length:
        char = body[index]
        if char == "\\":
            end = index
            while end < length and not body[end].isspace():
                end += 1
            statement.append(body[index:end])
            index = end
            continue
        if char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
        index += 1


def parse_pins(text):
    """Parse .PIN(NET) connections; concatenations are kept as text."""
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        position = match.end()
        while text[position].isspace():
            position += 1
        if text[position] == "\\":
            end = position
            while not text[end].isspace():
                end += 1
        elif text[position] == "{":
            end = text.index("}", position) + 1
        else:
            end = text.index(")", position)
        pins[match.group(1)] = clean(text[position:end])
    return pins


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_flow_list(path):
    chains = {}
    current = None
    with open(path) as file:
        for line in file:
            header = re.match(r"^chain (\d+) (\S+) (\S+) (\d+)\s*$", line)
            if header:
                current = int(header.group(1))
                chains[current] = {"scan_in": header.group(2), "scan_out": header.group(3),
                                   "length": int(header.group(4)), "flops": []}
            elif line.strip() and current is not None and line.startswith(" "):
                chains[current]["flops"].append(line.strip().replace("\\", ""))
            elif line.strip():
                sys.exit(f"FAIL: unparsed line in {path}: {line.rstrip()}")
    return chains


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py NETLIST FLOW_CHAIN_LIST OUTPUT")
    netlist_path, flow_list_path, output_path = sys.argv[1:]
    if os.path.exists(output_path):
        os.remove(output_path)
    cells, assigns = read_netlist(netlist_path)
    flow_chains = read_flow_list(flow_list_path)
    failures = []

    # CONNECTIVITY
    loads = {}
    for instance, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "SI") or (pin == "D" and LOCKUP_LATCH.match(cell)):
                loads.setdefault(net, []).append((instance, pin))
    for lhs, rhs in assigns.items():
        loads.setdefault(rhs, []).append((None, lhs))

    def endpoints(net):
        """SI pins and scan_out ports reached through buffers, inverters and lockup latches."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append(("port", net, inversions))
            for instance, pin in loads.get(net, []):
                if instance is None:
                    stack.append((pin, inversions))
                    continue
                cell, pins = cells[instance]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", instance, inversions))
                elif pin == "A" and BUFFER.match(cell):
                    stack.append((pins.get("Y"), inversions))
                elif pin == "A" and INVERTER.match(cell):
                    stack.append((pins.get("Y"), inversions + 1))
                elif pin == "D" and LOCKUP_LATCH.match(cell):
                    stack.append((pins.get("Q"), inversions))
        return found

    # TRACE
    traced = {}
    on_chain = {}
    for chain in range(CHAINS):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        net = scan_in
        while True:
            found = endpoints(net)
            if len(found) != 1:
                where = flops[-1][0] if flops else scan_in
                what = "ends" if not found else "forks to " + ", ".join(item[1] for item in found[:3])
                failures.append(f"chain {chain} {what} after {where}")
                break
            kind, name, link_inversions = found[0]
            inversions += link_inversions
            if kind == "port":
                if name != scan_out:
                    failures.append(f"chain {chain} from {scan_in} reaches {name}")
                break
            if name in on_chain:
                failures.append(f"flop {name} is on chains {on_chain[name]} and {chain}")
                break
            on_chain[name] = chain
            # The flop stores its SI value and drives its complement on QN.
            flops.append((name, cells[name][0], inversions % 2))
            inversions += 1
            net = cells[name][1].get("QN")
        traced[chain] = {"scan_in": scan_in, "scan_out": scan_out, "flops": flops,
                         "inverting": inversions % 2 == 1}

    # COVERAGE
    scan_flops = [name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")

    # AGREEMENT WITH THE FLOW'S LIST
    for chain in range(CHAINS):
        listed = flow_chains.get(chain)
        names = [flop[0] for flop in traced[chain]["flops"]]
        if listed is None:
            failures.append(f"chain {chain} is not in {flow_list_path}")
            continue
        if listed["length"] != len(listed["flops"]):
            failures.append(f"chain {chain} is listed with length {listed['length']} "
                            f"but {len(listed['flops'])} flops")
        if len(names) != listed["length"]:
            failures.append(f"chain {chain} has {len(names)} flops in the netlist, "
                            f"{listed['length']} in {flow_list_path}")
        for position, (netlist_name, listed_name) in enumerate(zip(names, listed["flops"])):
            if netlist_name != listed_name:
                failures.append(f"chain {chain} position {position + 1} is {netlist_name} "
                                f"in the netlist, {listed_name} in {flow_list_path}")
                break

    # SYNCHRONIZER ENDS
    for chain in range(CHAINS):
        flops = traced[chain]["flops"]
        if flops and FIRST_STAGE.search(flops[-1][0]):
            failures.append(f"chain {chain} ends on a synchronizer's first stage, {flops[-1][0]}")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)

    # CHAIN LIST
    # Header: chain, scan_in, scan_out, length, inverting or direct at scan_out.
    # Flop lines: position from scan_in, 1 where the flop holds the complement of
    # the bit shifted in at scan_in, cell, instance.
    with open(output_path, "w") as file:
        file.write("# Generated by make scan-chains (scripts/scan_chains.py) from the routed netlist; "
                   "do not edit.\n")
        file.write("# Fields: chain NUMBER SCAN_IN SCAN_OUT LENGTH POLARITY, then a line a flop in shift "
                   "order: position from scan_in, 1 if it holds the complement of the bit shifted in, "
                   "cell, instance (Arnstadt-NAT scan chain list, section Format).\n")
        for chain in range(CHAINS):
            entry = traced[chain]
            polarity = "inverting" if entry["inverting"] else "direct"
            file.write(f"chain {chain} {entry['scan_in']} {entry['scan_out']} "
                       f"{len(entry['flops'])} {polarity}\n")
            for position, (name, cell, inverted) in enumerate(entry["flops"], 1):
                file.write(f"  {position} {inverted} {cell} {name}\n")

    lengths = [len(traced[chain]["flops"]) for chain in range(CHAINS)]
    print(f"scan chains: {CHAINS} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, "
          f"{sum(traced[chain]['inverting'] for chain in range(CHAINS))} inverting")


if __name__ == "__main__":
    main()
