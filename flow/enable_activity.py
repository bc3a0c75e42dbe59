#!/usr/bin/env python3
# Enable activity of the register banks

import argparse
import collections
import re
import sys

LEVELS = (("slice", "rtu_slice"), ("top", "rtu"))
SLICES = 8
# The bench's throughput window opens once every slice holds a 256-ray batch.
WINDOW_OPEN_RAYS = 8 * 256
SHOWN_FLOPS = 30


def fail(message):
    print(f"enable-activity: {message}")
    sys.exit(1)


def read_registers(path):
    """Kept registers with their flops, and the width of every entry, removed bits included."""
    names = []
    widths = {}
    with open(path) as record:
        for line in record:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or fields[0] == "source":
                continue
            entry, bit = entry_of(fields[0])
            widths[entry] = max(widths.get(entry, 1), 1 if bit is None else bit + 1)
            if fields[1] == "kept":
                names.append((fields[0], fields[2]))
    if not names:
        fail(f"no kept register in {path}")
    return names, widths


def read_netlist_clocks(path):
    """Map each flop instance to the clock gate that drives its clock pin, or None."""
    instances = {}
    current = None
    header = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s*\($")
    pin = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
    with open(path) as netlist:
        for line in netlist:
            match = header.match(line)
            if match:
                current = (match.group(1), match.group(2).lstrip("\\"), {})
                continue
            if current is None:
                continue
            match = pin.match(line)
            if match:
                current[2][match.group(1)] = match.group(2).strip()
            elif line.strip() == ");":
                instances[current[1]] = (current[0], current[2])
                current = None

    # gated clock nets, followed through buffers
    gate_of_net = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("ICG"):
            gate_of_net[pins["GCLK"]] = name
    buffers = [(pins.get("A"), pins.get("Y")) for cell, pins in instances.values() if cell.startswith("BUF")]
    changed = True
    while changed:
        changed = False
        for source, sink in buffers:
            if source in gate_of_net and sink not in gate_of_net:
                gate_of_net[sink] = gate_of_net[source]
                changed = True

    gates = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith(("DFF", "SDF", "ASYNC_DFF")) and "CLK" in pins:
            gates[name] = gate_of_net.get(pins["CLK"])
    return gates


def read_instances(rtl_files):
    """Map each module to its instances and their modules, and to its arrays of single bits."""
    children = {}
    bit_arrays = {}
    instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.M)
    bit_array = re.compile(r"^\s*logic\s+(\w+)\s*\[[^\]]+\]", re.M)
    for path in rtl_files:
        text = open(path).read()
        for module in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            children[module.group(1)] = {m.group(2): m.group(1) for m in instance.finditer(module.group(2))}
            bit_arrays[module.group(1)] = {m.group(1) for m in bit_array.finditer(module.group(2))}
    return children, bit_arrays


def module_of(name, top, children):
    """Module that holds a register, found by walking its instance path."""
    module = top
    for segment in split_path(name)[:-1]:
        base = re.sub(r"\[\d+\]", "", segment)
        if base in children.get(module, {}):
            module = children[module][base]
    return module


def split_path(name):
    return re.findall(r"(?:\\.|[^.\[\]])+(?:\[\d+\])*", name)


def unit_of(name, top, children):
    """First-level unit below the level's top, as module (instance)."""
    segments = split_path(name)[:-1]
    for segment in segments:
        base = re.sub(r"\[\d+\]", "", segment)
        if base in children.get(top, {}):
            return f"{children[top][base]} ({base})"
    return top


def entry_of(name):
    """Register name without its bit index, and the bit."""
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bank_of(entry):
    return re.sub(r"\[\d+\]", "", entry)


def collect(level, top, build, children, bit_arrays):
    registers, widths = read_registers(f"{build}/synth/{top}.registers.tsv")
    gates = read_netlist_clocks(f"{build}/synth/{top}.v")
    banks = collections.OrderedDict()
    for name, instance in registers:
        if instance not in gates:
            fail(f"{top}: register {name} has no flop {instance} in the netlist")
        entry = entry_of(name)[0]
        # An array of single bits is read a bit at a time, because it has no vector to compare.
        if re.sub(r"\[\d+\]", "", split_path(name)[-1]) in bit_arrays.get(module_of(name, top, children), ()):
            entry = name
            widths[entry] = 1
        bank = banks.setdefault(bank_of(entry), {"unit": unit_of(name, top, children), "flops": 0,
                                                 "gated": 0, "entries": collections.OrderedDict()})
        bank["flops"] += 1
        gate = gates[instance]
        if gate is not None:
            bank["gated"] += 1
        item = bank["entries"].setdefault(entry, {"width": widths[entry], "gates": set()})
        item["gates"].add(gate)
    print(f"enable-activity: {top}: {len(registers)} registers in {len(banks)} banks, "
          f"{sum(b['gated'] for b in banks.values())} behind a clock gate")
    return banks


def gate_enable(gate):
    if not gate.endswith(".u_icg"):
        fail(f"clock gate {gate} is not an rtu_clock_gate")
    return gate[:-len(".u_icg")] + ".enable"


def rtl_reference(name):
    return ".".join(split_path(name))


def write_monitor(levels, path):
    """Write a bench top that holds rtu_tb and counts loads in the throughput window."""
    lines = ["// Enable activity monitor, generated by flow/enable_activity.py; do not edit", "",
             "module enable_activity_top;", "",
             "  rtu_tb tb ();", "",
             "  logic window;",
             "  longint unsigned window_cycles = 0;", "",
             "  // count in the bench's throughput window",
             f"  assign window = tb.accepted_rays >= {WINDOW_OPEN_RAYS} && tb.accepted_rays < tb.episode_rays;", "",
             "  always @(posedge tb.clk)",
             "    if (window)",
             "      window_cycles <= window_cycles + 1;", ""]
    finals = ["  final begin", '    $display("ACTIVITY window %0d", window_cycles);']
    number = 0
    for level, top, banks in levels:
        scopes = [f"tb.dut.u_slice_{s}" for s in range(SLICES)] if level == "slice" else ["tb.dut"]
        for bank_name, bank in banks.items():
            for copy, scope in enumerate(scopes):
                counter = f"bank_{number}"
                number += 1
                lines.append(f"  // {level} {copy} {bank_name}")
                lines.append(f"  longint unsigned {counter}_any = 0;")
                lines.append(f"  longint unsigned {counter}_sum = 0;")
                body = []
                loads = []
                for index, (entry, item) in enumerate(bank["entries"].items()):
                    gate = next(iter(item["gates"])) if len(item["gates"]) == 1 else None
                    if gate is not None:
                        loads.append(f"{scope}.{gate_enable(gate)}")
                    else:
                        previous = f"{counter}_{index}"
                        lines.append(f"  logic [{item['width'] - 1}:0] {previous};")
                        body.append(f"      {previous} <= {scope}.{rtl_reference(entry)};")
                        loads.append(f"({scope}.{rtl_reference(entry)} != {previous})")
                lines.append(f"  logic [{len(loads) - 1}:0] {counter}_loads;")
                for index, load in enumerate(loads):
                    lines.append(f"  assign {counter}_loads[{index}] = {load};")
                lines.append("  always @(posedge tb.clk) begin")
                lines.extend(body)
                lines.append("    if (window) begin")
                lines.append(f"      {counter}_any <= {counter}_any + {{63'd0, |{counter}_loads}};")
                lines.append(f"      {counter}_sum <= {counter}_sum + longint'($countones({counter}_loads));")
                lines.append("    end")
                lines.append("  end")
                lines.append("")
                finals.append(f'    $display("ACTIVITY {level} {copy} {bank_name} %0d %0d", {counter}_any, {counter}_sum);')
    finals.append("  end")
    lines.extend(finals)
    lines.extend(["", "endmodule"])
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"enable-activity: monitor of {number} bank copies written to {path}")


def read_counts(log):
    counts = {}
    window = None
    passed = False
    with open(log) as run:
        for line in run:
            fields = line.split()
            if line.startswith("ACTIVITY window"):
                window = int(fields[2])
            elif line.startswith("ACTIVITY "):
                counts[(fields[1], int(fields[2]), fields[3])] = (int(fields[4]), int(fields[5]))
            elif line.startswith("BENCH PASS"):
                passed = True
    if not passed:
        fail(f"the workload run did not pass, see {log}")
    if not window:
        fail(f"the throughput window of {log} is empty")
    return window, counts


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(rows, units, totals, window, path):
    """Write both tables as reStructuredText for the run record."""
    shown = [(f"``{r[1]}``", r[0], r[3], r[4], r[5], f"{r[6]:.1f}", f"{r[7]:.2f}")
             for r in sorted(rows, key=lambda r: (r[0] != "slice", -r[3], r[1])) if r[3] >= SHOWN_FLOPS]
    lines = [f".. written by flow/enable_activity.py from a window of {window} cycles", ""]
    lines += rst_table(("Bank", "Level", "Flops", "Entries", "Gated", "Bank loaded %", "Entry loaded %"), shown)
    lines.append("")
    shares = [(f"``{unit}``", level, flops, gated, f"{share(gated, flops):.1f}") for (level, unit), (flops, gated) in units.items()]
    shares += [("all", level, flops, gated, f"{share(gated, flops):.1f}") for level, (flops, gated) in totals.items()]
    lines += rst_table(("Unit", "Level", "Flops", "Gated", "Gated %"), shares)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"enable-activity: tables for the run record written to {path}")


def report(levels, log, out, rst):
    window, counts = read_counts(log)
    print(f"enable-activity: window of {window} cycles")
    rows = []
    units = collections.OrderedDict()
    totals = collections.OrderedDict()
    for level, top, banks in levels:
        copies = SLICES if level == "slice" else 1
        for bank_name, bank in banks.items():
            any_loads = 0
            entry_loads = 0
            for copy in range(copies):
                key = (level, copy, bank_name)
                if key not in counts:
                    fail(f"no count for {level} bank {bank_name} in copy {copy}")
                any_loads += counts[key][0]
                entry_loads += counts[key][1]
            entries = len(bank["entries"])
            gated = "yes" if bank["gated"] == bank["flops"] else "no" if bank["gated"] == 0 else "part"
            rows.append((level, bank_name, bank["unit"], bank["flops"], entries, gated,
                         share(any_loads, copies * window), share(entry_loads, copies * window * entries)))
            unit = units.setdefault((level, bank["unit"]), [0, 0])
            unit[0] += bank["flops"]
            unit[1] += bank["gated"]
            total = totals.setdefault(level, [0, 0])
            total[0] += bank["flops"]
            total[1] += bank["gated"]

    with open(out, "w") as table:
        table.write("level\tbank\tunit\tflops\tentries\tgated\tbank loaded %\tentry loaded %\n")
        for row in rows:
            table.write("\t".join(str(v) if not isinstance(v, float) else f"{v:.1f}" for v in row) + "\n")
    print(f"enable-activity: table of {len(rows)} banks written to {out}")

    write_rst(rows, units, totals, window, rst)

    print()
    print(f"{'level':6} {'bank':44} {'flops':>6} {'entries':>7} {'gated':>5} {'bank %':>7} {'entry %':>7}")
    for row in sorted(rows, key=lambda r: (r[0] != "slice", -r[3], r[1])):
        if row[3] >= SHOWN_FLOPS:
            print(f"{row[0]:6} {row[1]:44} {row[3]:6} {row[4]:7} {row[5]:>5} {row[6]:7.1f} {row[7]:7.1f}")
    print()
    print(f"{'level':6} {'unit':44} {'flops':>6} {'gated':>6} {'share %':>7}")
    for (level, unit), (flops, gated) in units.items():
        print(f"{level:6} {unit:44} {flops:6} {gated:6} {share(gated, flops):7.1f}")
    for level, (flops, gated) in totals.items():
        print(f"{level:6} {'all':44} {flops:6} {gated:6} {share(gated, flops):7.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("monitor", "report"))
    parser.add_argument("--build", default="build")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--monitor", default="build/activity/enable_monitor.sv")
    parser.add_argument("--log", default="build/activity/workload.log")
    parser.add_argument("--table", default="build/activity/banks.tsv")
    parser.add_argument("--rst", default="build/activity/banks.rst")
    arguments = parser.parse_args()

    children, bit_arrays = read_instances(arguments.rtl)
    levels = [(level, top, collect(level, top, arguments.build, children, bit_arrays)) for level, top in LEVELS]
    if arguments.step == "monitor":
        write_monitor(levels, arguments.monitor)
    else:
        report(levels, arguments.log, arguments.table, arguments.rst)


if __name__ == "__main__":
    main()
