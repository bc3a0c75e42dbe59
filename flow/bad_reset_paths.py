"""Bad netlist for the reset fan-out check: one gate's input is moved onto the core reset
synchronizer's output, as an asynchronously gated port ready would be."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# find the synchronizer's output net
match = re.search(r"u_core_reset_sync\.rst_sync_n\S*\s*\(\s*\.QN\((\w+)\)", text)
if not match:
    sys.exit("bad: the core reset synchronizer's output was not found")
reset_net = match[1]

# move the first AND2's A input onto it
gate = re.search(r"(AND2x2_ASAP7_75t_R \S+ \((?:\s*\.\w+\(\w+\),)*?\s*\.A\()(\w+)(\))", text)
if not gate:
    sys.exit("bad: no AND2 gate found")
text = text[:gate.start(2)] + reset_net + text[gate.end(2):]
open(target, "w").write(text)
print(f"bad: {gate[1].split()[1]} input A moved from {gate[2]} to {reset_net}")
