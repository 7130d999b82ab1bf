#!/usr/bin/env python3
"""Power of a signed-off layout by unit, cell class, register group, clock gate and bank pin."""

import argparse
import collections
import json
import re
import sys

BUFFER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE_CELL = re.compile(r"^ICG")
BANK_CELL = re.compile(r"^fakeregfile")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
UNITS = ["u_release.u_status", "u_release.u_outq", "u_release", "u_intake", "u_filter", "u_regs",
         "u_addr_bank", "u_data_bank"]


def fail(message):
    print(f"power breakdown: FAIL {message}")
    sys.exit(1)


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            name, cell = fields[0], fields[1]
            try:
                watts = [float(value) if value else 0.0 for value in fields[2:]]
            except ValueError:
                fail(f"unparsed line in {path}: {line.strip()}")
            rows.append((name, cell, *watts))
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(path) as activity:
        for line in activity:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"unparsed line in {path}: {line.strip()[:80]}")
            name = match.group(1).replace("\\", "")
            rates[name] = float(match.group(2))
    if not rates:
        fail(f"no activity read from {path}")
    return rates


def read_netlist(path):
    """Instance -> (cell, {pin: net}) from a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text.split(");", 1)[1] if text.startswith("module") else text
    instances = {}
    statement = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
    for part in re.split(r";\s*\n", body):
        match = statement.match(part + ";")
        if not match or match.group(1) in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        name = match.group(2).lstrip("\\")
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net.strip().lstrip("\\")
        instances[name] = (match.group(1), pins)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit):
            return unit
    return "top"


def cell_class(name, cell):
    if BANK_CELL.match(cell):
        return "banks"
    if name.startswith("spare_"):
        return "spare cells"
    if FLOP_CELL.match(cell):
        return "flops"
    if GATE_CELL.match(cell):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload", "clock_trunk")) or cell.startswith("CKINV"):
        return "clock buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if BUFFER_CELL.match(cell):
        return "repair buffers"
    if cell.startswith(("TAP", "FILL", "DECAP")):
        return "taps and fill"
    return "logic"


def register_group(name):
    group = re.sub(r"\[\d+\]", "[]", name)
    group = re.sub(r"\$_\w+$", "", group)
    return group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", help="sign-off output folder (report.json, power/, activity/)")
    parser.add_argument("netlist", help="final netlist of the layout")
    parser.add_argument("--clock-hz", type=float, default=1e9 / 1.176)
    args = parser.parse_args()

    report = json.load(open(f"{args.signoff_dir}/report.json"))
    figures = report.get("figures", {})
    rows = read_table(f"{args.signoff_dir}/power/instances.tsv")
    rates = read_activity(f"{args.signoff_dir}/activity/activity.tcl")
    instances = read_netlist(args.netlist)
    rows = [row for row in rows if not row[1].startswith(("TAPCELL", "FILLER", "DECAP"))]
    missing = [name for name, *_ in rows if name not in instances]
    if len(missing) > len(rows) // 100:
        fail(f"{len(missing)} instances of the power table are not in {args.netlist}, e.g. {missing[:3]}")

    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (BANK_CELL.match(cell) and pin.startswith("dout")):
                driver[net] = name

    def source_of(name):
        seen = 0
        while seen < 64:
            cell, pins = instances.get(name, ("", {}))
            if not BUFFER_CELL.match(cell) or "A" not in pins:
                return name
            net = pins["A"]
            if net not in driver:
                return "port " + net
            name = driver[net]
            seen += 1
        return name

    power = {name: (cell, internal, switching, leakage, total)
             for name, cell, internal, switching, leakage, total in rows}
    print("Sign-off figures (mW)")
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "leakage_power_mw", "internal_power_mw", "switching_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
        print(f"  {key:28s} {figures[key]:8.3f}")
    table_mw = 1e3 * sum(entry[4] for entry in power.values())
    print(f"  {'instance table sum':28s} {table_mw:8.3f} (without the banks' allowance)")
    print(f"  {'outside the banks':28s} {figures['power_mw'] - figures['macro_power_mw']:8.3f}")

    # by unit and class, inserted cells counted with the unit of their source
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_source = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = cell_class(name, cell)
        entry = by_class[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        owner = name
        if kind in ("repair buffers", "hold buffers", "port buffers") or (kind == "logic" and BUFFER_CELL.match(cell)):
            owner = source_of(name)
            source = register_group(owner) if not owner.startswith("port ") else re.sub(r"\[\d+\]", "[]", owner)
            by_source[(kind, source)][0] += 1
            by_source[(kind, source)][1] += total
        unit = "clock tree" if kind in ("clock buffers",) else kind if kind in ("spare cells", "taps and fill") else unit_of(owner)
        by_unit[unit][0] += 1
        by_unit[unit][1] += total
    print("\nBy unit (mW; inserted buffers counted with the unit that drives them)")
    for unit, (count, watts) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:24s} {count:7d} {1e3 * watts:8.3f}")
    print("\nBy cell class (mW)")
    print(f"  {'class':18s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    for kind, (count, internal, switching, leakage, total) in sorted(by_class.items(), key=lambda item: -item[1][4]):
        print(f"  {kind:18s} {count:7d} {1e3 * internal:9.3f} {1e3 * switching:9.3f} {1e3 * leakage:8.3f} {1e3 * total:8.3f}")

    print("\nBuffers by what drives them, top 25 (mW)")
    for (kind, source), (count, watts) in sorted(by_source.items(), key=lambda item: -item[1][1])[:25]:
        print(f"  {kind:15s} {source[:70]:70s} {count:5d} {1e3 * watts:7.3f}")

    # clock tree and gates
    clock = args.clock_hz * 2
    print("\nClock gates: open share on the workload (output toggles over input toggles)")
    gates = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        if not GATE_CELL.match(cell):
            continue
        clk = rates.get(f"{name}.CLK")
        gclk = rates.get(f"{name}.GCLK")
        if clk is None or gclk is None:
            fail(f"no activity for clock gate {name}")
        group = re.sub(r"\[\d+\]", "[]", name)
        gates[group][0] += 1
        gates[group][1] += gclk / clk if clk else 0.0
        gates[group][2] += total
    for group, (count, share, watts) in sorted(gates.items(), key=lambda item: -item[1][2]):
        print(f"  {group[:72]:72s} {count:4d} open {100 * share / count:5.1f}% {1e3 * watts:7.3f} mW")

    print("\nFlops by unit and register group (clocked share, mW), top 40")
    flops = collections.defaultdict(lambda: [0, 0.0, 0.0])
    ungated = collections.defaultdict(int)
    for name, (cell, internal, switching, leakage, total) in power.items():
        if not FLOP_CELL.match(cell) or name.startswith("spare_"):
            continue
        rate = rates.get(f"{name}.CLK")
        if rate is None:
            fail(f"no activity for flop clock {name}")
        group = register_group(name)
        flops[group][0] += 1
        flops[group][1] += rate / clock
        flops[group][2] += total
        if rate > 0.99 * clock:
            ungated[unit_of(name)] += 1
    for group, (count, share, watts) in sorted(flops.items(), key=lambda item: -item[1][2])[:40]:
        print(f"  {group[:72]:72s} {count:5d} clocked {100 * share / count:5.1f}% {1e3 * watts:7.3f}")
    print("  flops clocked every cycle, by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(ungated.items())))

    print("\nBanks by pin (toggles per cycle)")
    for name, (cell, internal, switching, leakage, total) in sorted(power.items()):
        if not BANK_CELL.match(cell):
            continue
        pins = {pin: rates.get(f"{name}.{pin}", 0.0) / args.clock_hz for pin in ("rclk", "wclk", "ren_in", "wen_in")}
        def bus(prefix):
            return sum(rate for pin, rate in rates.items() if pin.startswith(f"{name}.{prefix}[")) / args.clock_hz
        read_address = bus("raddr_in")
        write_address = bus("waddr_in")
        write_data = bus("wdata_in")
        print(f"  {name:18s} {cell:18s} {1e3 * total:6.3f} mW  rclk {pins['rclk']:.3f} wclk {pins['wclk']:.3f} "
              f"ren {pins['ren_in']:.3f} wen {pins['wen_in']:.3f} read address {read_address:.2f} "
              f"write address {write_address:.2f} write data {write_data:.2f}")

    # hold buffers by chain, classed by the pin they end on and what drives the chain
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    chains = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, (cell, pins) in instances.items():
        if not name.startswith("hold") or driver.get(pins.get("A"), "").startswith("hold"):
            continue
        start = source_of(name)
        start_kind = "input port" if start.startswith("port ") or start.startswith("input") else "register or logic"
        members = [name]
        ends = []
        frontier = [name]
        while frontier:
            current = frontier.pop()
            for load, pin in loads.get(instances[current][1].get("Y", ""), []):
                if load.startswith("hold"):
                    members.append(load)
                    frontier.append(load)
                else:
                    ends.append((load, pin))
        for load, pin in ends or [("none", "none")]:
            load_cell = instances.get(load, ("", {}))[0]
            end_kind = "scan input" if pin == "SI" else "bank pin" if BANK_CELL.match(load_cell) else "data pin"
            key = (end_kind, start_kind)
            chains[key][0] += 1
        key = ((ends and ("scan input" if ends[0][1] == "SI" else "bank pin" if BANK_CELL.match(instances.get(ends[0][0], ("", {}))[0]) else "data pin")) or "none", start_kind)
        chains[key][1] += len(members)
        chains[key][2] += sum(power.get(member, ("", 0, 0, 0, 0))[4] for member in members)
    print("\nHold buffers by chain: end pin, start, chain ends, buffers, mW")
    for (end_kind, start_kind), (ends, buffers, watts) in sorted(chains.items()):
        print(f"  {end_kind:12s} {start_kind:18s} {ends:6d} {buffers:6d} {1e3 * watts:7.3f}")

    # clock tree by level from the root
    levels = collections.Counter()
    for name, (cell, pins) in instances.items():
        if cell_class(name, cell) != "clock buffers":
            continue
        depth = 0
        current = name
        while depth < 32:
            net = instances[current][1].get("A", "")
            upstream = driver.get(net)
            if upstream is None or cell_class(upstream, instances[upstream][0]) != "clock buffers":
                break
            current = upstream
            depth += 1
        levels[(depth, instances[name][0])] += 1
    print("\nClock buffers by level below the first buffer, and cell")
    for (depth, cell), count in sorted(levels.items()):
        print(f"  level {depth} {cell:22s} {count:4d}")

    spares = by_class.get("spare cells", [0, 0, 0, 0, 0])
    print(f"\nSpare cells: {spares[0]}, {1e3 * spares[4]:.3f} mW")


if __name__ == "__main__":
    main()
