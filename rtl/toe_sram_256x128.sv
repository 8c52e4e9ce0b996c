// Single-port 256x128 SRAM with its inputs registered beside the macro.
module toe_sram_256x128 (
  input  logic clk,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // INPUT REGISTERS
  logic enable_q;
  logic write_enable_q;
  logic [7:0] address_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_enable_q <= write_enable;
    address_q <= address;
    write_data_q <= write_data;
  end

  // MACRO
  fakeram_256x128 macro (
    .clk(clk),
    .ce_in(enable_q),
    .we_in(write_enable_q),
    .addr_in(address_q),
    .wd_in(write_data_q),
    .rd_out(read_data)
  );

endmodule
