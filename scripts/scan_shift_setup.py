#!/usr/bin/env python3
# Scan shift simulation inputs
#
# Usage: scan_shift_setup.py NETLIST SCAN_FILE CELL_MODEL_DIR OUT_DIR
#
# Writes into OUT_DIR:
#   cells.v       a wrapper for every LVT and SLVT cell of the netlist around
#                 the kit's RVT model of the same cell (the kit has no others)
#   ports.svh     the port connections of the netlist top for the testbench
#   chains.svh    chain count, lengths and the QN of every flop in shift order

import re
import sys
from pathlib import Path


def fail(message):
    print(f"scan_shift_setup: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: scan_shift_setup.py NETLIST SCAN_FILE CELL_MODEL_DIR OUT_DIR")

netlist = Path(sys.argv[1])
scan_file = Path(sys.argv[2])
model_dir = Path(sys.argv[3])
out_dir = Path(sys.argv[4])
out_dir.mkdir(parents=True, exist_ok=True)

# Read the kit's RVT cell headers
header = re.compile(r"^module\s+(\w+_ASAP7_75t_R)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule",
                    re.M | re.S)
rvt_ports = {}
model_files = sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v"))
if not model_files:
    fail(f"no RVT cell models in {model_dir}")
model_files.append(model_dir / "empty.v")
for path in model_files:
    for match in header.finditer(path.read_text()):
        ports = [p.strip() for p in (match.group(2) or "").split(",") if p.strip()]
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", match.group(3), re.M):
            for name in names.split(","):
                directions[name.strip()] = direction
        rvt_ports[match.group(1)] = [(p, directions.get(p, "input")) for p in ports]

# Find the cells and the top ports of the netlist
text = netlist.read_text()
top = re.search(r"^module\s+kalymnos_sou\b", text, re.M)
if not top:
    fail(f"{netlist} has no module kalymnos_sou")
used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s", text, re.M)))
declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M)

# Wrap each LVT and SLVT cell around its RVT twin
lines = ["// Cell wrappers for the scan shift simulation", ""]
wrapped = 0
for cell in used:
    if cell.endswith("_R"):
        continue
    twin = re.sub(r"_(L|SL)$", "_R", cell)
    if twin not in rvt_ports:
        fail(f"no RVT model for {cell}")
    ports = rvt_ports[twin]
    lines.append(f"module {cell} ({', '.join(p for p, _ in ports)});")
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    if ports:
        connections = ", ".join(f".{p}({p})" for p, _ in ports)
        lines.append(f"  {twin} model ({connections});")
    lines.append("endmodule")
    lines.append("")
    wrapped += 1
(out_dir / "cells.v").write_text("\n".join(lines))

# Tie every input that the test does not drive to 0
driven = {"core_clk", "hclk", "core_rst_n", "hresetn", "test_mode", "scan_en", "scan_in"}
port_lines = []
for direction, width, name in declarations:
    if name in driven or name == "scan_out":
        port_lines.append(f"  .{name}({name}),")
    elif direction == "input":
        port_lines.append(f"  .{name}('0),")
    else:
        port_lines.append(f"  .{name}(),")
if not any(line.startswith("  .scan_out(") for line in port_lines):
    fail(f"{netlist} has no scan_out port")
port_lines[-1] = port_lines[-1].rstrip(",")
(out_dir / "ports.svh").write_text("\n".join(port_lines) + "\n")

# Read the chains in shift order
chains = []
current = None
for number, raw in enumerate(scan_file.read_text().splitlines(), 1):
    line = raw.strip()
    if not line:
        continue
    head = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)$", line)
    if head:
        current = {"index": int(head.group(1)), "clock": head.group(2),
                   "length": int(head.group(3)), "flops": []}
        chains.append(current)
    elif current is None:
        fail(f"{scan_file}:{number}: flop name before the first chain line")
    else:
        current["flops"].append(line.replace("\\", ""))

if len(chains) != 16:
    fail(f"{scan_file} lists {len(chains)} chains, 16 expected")
for position, chain in enumerate(chains):
    if chain["index"] != position:
        fail(f"{scan_file}: chain {chain['index']} stands in place {position}")
    if len(chain["flops"]) != chain["length"]:
        fail(f"{scan_file}: chain {position} declares {chain['length']} flops "
             f"and lists {len(chain['flops'])}")

# Check that every listed flop is an instance of the netlist
instances = set(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+\\(\S+)\s", text, re.M))
for chain in chains:
    for flop in chain["flops"]:
        if flop not in instances:
            fail(f"chain {chain['index']}: {flop} is no scan flop of {netlist}")

longest = max(chain["length"] for chain in chains)
chain_lines = [
    f"localparam int CHAINS = {len(chains)};",
    f"localparam int LONGEST = {longest};",
    "localparam int CHAIN_LENGTH [CHAINS] = '{"
    + ", ".join(str(chain["length"]) for chain in chains) + "};",
    "localparam string CHAIN_CLOCK [CHAINS] = '{"
    + ", ".join(f'"{chain["clock"]}"' for chain in chains) + "};",
    "",
    "// QN of each flop, bit 0 nearest scan_in",
    "logic [LONGEST-1:0] stage_qn [CHAINS];",
]
for chain in chains:
    padding = longest - chain["length"]
    terms = [f"dut.\\{flop} .QN" for flop in reversed(chain["flops"])]
    if padding:
        terms.insert(0, f"{padding}'b0")
    chain_lines.append(f"assign stage_qn[{chain['index']}] = {{")
    chain_lines.append(",\n".join(f"  {term}" for term in terms))
    chain_lines.append("};")
(out_dir / "chains.svh").write_text("\n".join(chain_lines) + "\n")

print(f"scan_shift_setup: {wrapped} cell wrappers, {len(chains)} chains, "
      f"{sum(c['length'] for c in chains)} flops, longest {longest}")
