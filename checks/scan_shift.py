import argparse
import os
import random
import re
import subprocess
import sys

from netlist import NetlistError, escaped, instance_ports, instances, ports, top_module

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("work")
parser.add_argument("--cells", required=True, help="Verilog of the cells, from their Liberty")
parser.add_argument("--model", action="append", default=[], help="further cell models")
arguments = parser.parse_args()


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# CHAINS
chains = []
with open(arguments.chains) as description:
    for line in description:
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if len(words) != 6:
                fail(f"unparsed chain line: {line.strip()}")
            chains.append({"index": int(words[1]), "clock": words[2], "in": words[3], "out": words[4],
                           "length": int(words[5]), "flops": []})
        elif len(words) == 1 and chains:
            chains[-1]["flops"].append(words[0])
        else:
            fail(f"unparsed line: {line.strip()}")
if not chains:
    fail("the chain description is empty")
for chain in chains:
    if len(chain["flops"]) != chain["length"]:
        fail(f"chain {chain['index']} lists {len(chain['flops'])} flops against {chain['length']}")

# PORTS
try:
    with open(arguments.netlist) as netlist:
        body = top_module(netlist.read())
    declared = ports(body)
    placed = instances(body)
except (OSError, NetlistError) as error:
    fail(str(error))
port_names = {name for _, _, name in declared}
for needed in ["clk", "hclk", "rst_n", "hresetn", "scan_en", "scan_in", "scan_out"]:
    if needed not in port_names:
        fail(f"the netlist has no port {needed}")

# Every listed flop must be an instance of the netlist.
for chain in chains:
    for flop in chain["flops"]:
        if flop not in placed:
            fail(f"chain {chain['index']} names {flop}, which the netlist lacks")

# PATTERN
# Each SDFH flop inverts, so flop k of a chain (from 1 at the scan input)
# holds the input bit of k cycles earlier, inverted when k is odd.
random.seed(7)
longest = max(chain["length"] for chain in chains)
cycles = longest + 24
width = len(chains)
stimulus = [[random.randint(0, 1) for _ in range(cycles)] for _ in chains]


lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
for direction, width_text, name in declared:
    kind = "reg" if direction == "input" else "wire"
    lines.append(f"  {kind} {width_text} {name};")
lines.append(f"  toe dut ({instance_ports(declared)});")
lines.append("  integer errors = 0;")
lines.append("  integer cycle;")
for position, chain in enumerate(chains):
    bits = "".join(str(bit) for bit in reversed(stimulus[position]))
    lines.append(f"  reg [{cycles - 1}:0] pattern_{position} = {cycles}'b{bits};")
lines.append("  always #5 clk = ~clk;")
lines.append("  always #5 hclk = ~hclk;")
lines.append("  initial begin")
for direction, width_text, name in declared:
    if direction == "input" and name not in ("clk", "hclk"):
        lines.append(f"    {name} = 0;")
lines += ["    clk = 0;", "    hclk = 0;", "    rst_n = 1;", "    hresetn = 1;", "    scan_en = 1;"]
lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
for position, chain in enumerate(chains):
    lines.append(f"      scan_in[{chain['index']}] = pattern_{position}[cycle];")
lines.append("      @(posedge clk);")
lines.append("      #2;")
for position, chain in enumerate(chains):
    length = chain["length"]
    inverted = "~" if length % 2 else ""
    lines.append(f"      if (cycle + 1 >= {length} && scan_out[{chain['index']}] !== {inverted}pattern_{position}[cycle + 1 - {length}]) begin")
    lines.append(f"        if (errors < 20) $display(\"chain {chain['index']} cycle %0d: scan_out %b\", cycle, scan_out[{chain['index']}]);")
    lines.append("        errors = errors + 1;")
    lines.append("      end")

# Every flop is compared in every cycle too, which finds a chain stitched in
# another order than its description.
for position, chain in enumerate(chains):
    for place, flop in enumerate(chain["flops"], start=1):
        inverted = "~" if place % 2 else ""
        lines.append(f"      if (cycle + 1 >= {place} && dut.{escaped(flop)}.QN !== {inverted}pattern_{position}[cycle + 1 - {place}]) begin")
        lines.append(f"        if (errors < 20) $display(\"chain {chain['index']} flop {place} {flop} cycle %0d: %b\", cycle, dut.{escaped(flop)}.QN);")
        lines.append("        errors = errors + 1;")
        lines.append("      end")
lines.append("    end")

lines.append("    if (errors == 0) $display(\"SCAN SHIFT PASS\");")
lines.append("    else $display(\"SCAN SHIFT FAIL: %0d mismatches\", errors);")
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")

os.makedirs(arguments.work, exist_ok=True)
bench = os.path.join(arguments.work, "scan_shift_tb.v")
with open(bench, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# SIMULATION
image = os.path.join(arguments.work, "scan_shift.vvp")
compile_command = ["iverilog", "-g2012", "-o", image, bench, arguments.netlist, arguments.cells, *arguments.model]
result = subprocess.run(compile_command, capture_output=True, text=True, timeout=1800)
if result.returncode:
    print(result.stdout + result.stderr)
    fail("the netlist does not compile")
result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=3600)
print(result.stdout[-4000:])
if result.returncode or "SCAN SHIFT PASS" not in result.stdout:
    fail("the shift does not come through every chain as described")
for chain in chains:
    print(f"chain {chain['index']:2d} {chain['clock']:5s} {chain['length']:6d} flops")
print("SCAN SHIFT PASS")
