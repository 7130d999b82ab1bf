#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write them as a package for the scan shift testbench."""

import fnmatch
import os
import re
import sys
from pathlib import Path

PORTS = 9
# Timing repair can put a clock-class inverter (CKINVDC) on a data path too.
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_OUT_GATE = re.compile(r"scan_out\d+_gate")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*$", re.S)
FLOP = re.compile(r"^(DFF|SDF)")
SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"


def reset_sync_patterns():
    """The layout flow's name patterns of the reset synchronizer flops, which stay off the chains."""
    found = re.search(r"^set reset_sync_patterns \{([^}]*)\}", SETTINGS.read_text(), re.M)
    if not found or not found.group(1).split():
        sys.exit(f"scan_chains: no reset_sync_patterns in {SETTINGS}")
    return found.group(1).split()


def read_netlist(path):
    """Return instances as {name: (cell, {pin: net})} and the loads of every net."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"scan_chains: no module in {path}")

    instances = {}
    aliases = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg|supply0|supply1)\b", statement):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases.append((assign.group(1).strip(), assign.group(2).strip()))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            sys.exit(f"scan_chains: cannot read the statement '{statement[:80]}' in {path}")
        cell, name, pins = instance.groups()
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins) if net.strip()}
        instances[name.strip()] = (cell, connections)

    loads = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    for target, source in aliases:
        loads.setdefault(source, []).append(("assign " + target, target))
    return instances, loads


def scan_targets(net, parity, instances, loads, seen):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    targets = []
    if net in seen:
        return targets
    seen.add(net)
    port = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if port:
        targets.append(("port", int(port.group(1)), parity))
    for name, pin in loads.get(net, []):
        if name.startswith("assign "):
            targets += scan_targets(pin, parity, instances, loads, seen)
            continue
        cell, connections = instances[name]
        if pin == "SI":
            targets.append(("flop", name, parity))
        elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in connections:
            step = 1 if INVERTER.match(cell) else 0
            targets += scan_targets(connections["Y"], parity ^ step, instances, loads, seen)
        elif pin == "A" and SCAN_OUT_GATE.search(name) and cell.startswith("AND2") and "Y" in connections:
            # The scan output gate passes the chain while scan_en is high
            targets += scan_targets(connections["Y"], parity, instances, loads, seen)
    return targets


def trace(index, instances, loads):
    net = f"scan_in[{index}]"
    parity = 0
    flops = []
    on_chain = set()
    while True:
        targets = scan_targets(net, parity, instances, loads, set())
        where = f"after {flops[-1]}" if flops else "at its input"
        if len(targets) != 1:
            found = ", ".join(str(target[1]) for target in targets) or "nothing"
            raise ValueError(f"chain {index} {where} reaches {len(targets)} scan loads ({found})")
        kind, target, parity = targets[0]
        if kind == "port":
            if target != index:
                raise ValueError(f"chain {index} ends on scan_out[{target}]")
            return flops, parity
        if target in on_chain:
            raise ValueError(f"chain {index} loops at {target}")
        on_chain.add(target)
        flops.append(target)
        cell, connections = instances[target]
        output = connections.get("QN") or connections.get("Q")
        if output is None:
            raise ValueError(f"chain {index} stops at {target}, whose output is open")
        if "QN" in connections:
            parity ^= 1
        net = output


def used_spares():
    """Spares that a metal-only fix wired into the logic, from the list that USED_SPARES names."""
    listing = os.environ.get("USED_SPARES", "")
    if not listing:
        return set()
    names = set()
    for line in Path(listing).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        found = re.match(r"\s*(spare_\d+_\d+_[a-z0-9]+_\d+)\s+\S", line)
        if not found:
            raise SystemExit(f"scan_chains: unreadable line '{line}' in {listing}")
        names.add(found.group(1))
    if not names:
        raise SystemExit(f"scan_chains: {listing} names no spare")
    return names


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py NETLIST.v OUT.sv")
    source, target = sys.argv[1:]
    instances, loads = read_netlist(source)

    lengths = []
    parities = []
    failures = []
    chained = set()
    for index in range(PORTS):
        try:
            flops, parity = trace(index, instances, loads)
        except ValueError as error:
            failures.append(str(error))
            lengths.append(0)
            parities.append(0)
            continue
        chained.update(flops)
        lengths.append(len(flops))
        parities.append(parity)
        print(f"scan_chains: chain {index} has {len(flops)} flops, {'inverting' if parity else 'not inverting'}")

    scan_flops = {name for name, (cell, connections) in instances.items() if "SI" in connections or cell.startswith("SDF")}
    stray = sorted(scan_flops - chained)
    if stray:
        failures.append(f"{len(stray)} scan flops are on no chain, first {stray[0]}")
    print(f"scan_chains: {len(chained)} of {len(scan_flops)} scan flops on {PORTS} chains")

    # Flops off the chains
    # Spare flops and the reset synchronizers are left out of the chains on
    # purpose. Any other flop off a chain would go untested.
    patterns = reset_sync_patterns()
    wired = used_spares()
    functional_spares = []
    spares = []
    synchronizers = []
    others = []
    for name, (cell, connections) in instances.items():
        if not FLOP.match(cell) or name in chained:
            continue
        plain = name.lstrip("\\")
        if plain in wired:
            functional_spares.append(plain)
        elif plain.startswith("spare_"):
            spares.append(plain)
        elif any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
            synchronizers.append(plain)
        else:
            others.append(plain)
    functional_text = (f"{len(functional_spares)} functional spare ({', '.join(sorted(functional_spares))}), "
                       if wired else "")
    print(f"scan_chains: {len(functional_spares) + len(spares) + len(synchronizers) + len(others)} flops off the chains: "
          f"{functional_text}{len(spares)} spare, {len(synchronizers)} reset synchronizer, {len(others)} other")
    if others:
        failures.append(f"{len(others)} flops are off the chains and neither spares nor reset synchronizers, "
                        f"first {sorted(others)[0]}")
    if failures:
        for failure in failures:
            print(f"scan_chains: error: {failure}")
        sys.exit(1)

    lines = [
        f"// Generated by checks/scan_chains.py from {source}",
        "package scan_chains;",
        f"  localparam int CHAIN_COUNT = {PORTS};",
        f"  localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};",
        f"  localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, parities))}}};",
        f"  localparam int LONGEST_CHAIN = {max(lengths)};",
        "endpackage",
        "",
    ]
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
