import argparse
import os
import subprocess
import sys

from netlist import NetlistError, instance_ports, ports, top_module

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("work")
parser.add_argument("--cells", required=True, help="Verilog of the cells, from their Liberty")
parser.add_argument("--model", action="append", default=[], help="further cell and macro models")
arguments = parser.parse_args()

CONTROL = ["s_axis_tready", "m_axis_tvalid", "rsp_valid", "adm_valid", "ahb_hreadyout", "ahb_hresp"]
READY_INPUTS = ["m_axis_tready", "rsp_ready", "adm_ready", "ahb_hready"]
# The specification's shortest reset is 16 hclk cycles. Times are in units of
# a tenth of the core period, and hclk runs at 2.5 core periods.
CORE_HALF = 5
FABRIC_HALF = 12.5
RESET_LENGTH = 16 * 2 * FABRIC_HALF
WATCH = 200 * 2 * CORE_HALF


def fail(message):
    print(f"RESET X FAIL: {message}")
    sys.exit(1)


try:
    with open(arguments.netlist) as netlist:
        declared = ports(top_module(netlist.read()))
except (OSError, NetlistError) as error:
    fail(str(error))
names = {name for _, _, name in declared}
for needed in CONTROL + READY_INPUTS + ["clk", "hclk", "rst_n", "hresetn", "scan_en"]:
    if needed not in names:
        fail(f"the netlist has no port {needed}")

# BENCH
# The flops start unknown. After each reset, alone or together, every control
# output is sampled at each core and fabric edge for 200 core cycles.
lines = ["`timescale 1ns/10ps", "module reset_x_tb;"]
for direction, width, name in declared:
    lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
lines.append(f"  toe dut ({instance_ports(declared)});")
lines += [
    "  integer unknown = 0;",
    "  reg watching = 0;",
    "  reg [8*16-1:0] phase;",
    f"  always #{CORE_HALF} clk = ~clk;",
    f"  always #{FABRIC_HALF} hclk = ~hclk;",
    "  always @(posedge clk or posedge hclk) begin",
    "    #1;",
    "    if (watching) begin",
]
for output in CONTROL:
    lines += [
        f"      if ({output} !== 1'b0 && {output} !== 1'b1) begin",
        f"        if (unknown < 20) $display(\"%0s: {output} is %b at %0t\", phase, {output}, $time);",
        "        unknown = unknown + 1;",
        "      end",
    ]
lines += ["    end", "  end", "", "  initial begin"]
for direction, width, name in declared:
    if direction == "input" and name not in ("clk", "hclk"):
        lines.append(f"    {name} = {'1' if name in READY_INPUTS else '0'};")
lines += ["    clk = 0;", "    hclk = 0;"]


def reset(label, core, fabric):
    steps = [f"    phase = \"{label}\";", "    watching = 0;"]
    if core:
        steps.append("    rst_n = 0;")
    if fabric:
        steps.append("    hresetn = 0;")
    steps += [f"    #{RESET_LENGTH};", "    rst_n = 1;", "    hresetn = 1;", "    watching = 1;", f"    #{WATCH};"]
    return steps


lines += reset("both resets", True, True)
lines += reset("core reset", True, False)
lines += reset("fabric reset", False, True)
lines += [
    "    if (unknown == 0) $display(\"RESET X PASS\");",
    "    else $display(\"RESET X FAIL: %0d unknown samples\", unknown);",
    "    $finish;",
    "  end",
    "endmodule",
]

os.makedirs(arguments.work, exist_ok=True)
bench = os.path.join(arguments.work, "reset_x_tb.v")
with open(bench, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# SIMULATION
image = os.path.join(arguments.work, "reset_x.vvp")
result = subprocess.run(["iverilog", "-g2012", "-o", image, bench, arguments.netlist, arguments.cells, *arguments.model],
                        capture_output=True, text=True, timeout=1800)
if result.returncode:
    print(result.stdout + result.stderr)
    fail("the netlist does not compile")
result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=3600)
print(result.stdout[-4000:])
if result.returncode or "RESET X PASS" not in result.stdout:
    fail("a control output is unknown after a reset")
print("RESET X PASS")
