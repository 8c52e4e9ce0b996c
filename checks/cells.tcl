yosys -import
source flow/settings.tcl

# CELL MODELS
# Every cell of the three flavours becomes a plain Verilog module. Cells
# without a Liberty function, the clock gate among them, are left out, and
# the clock gate's model comes from the testbench.
foreach lib $slow_libs {
  read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $build_dir/checks/cells.v
