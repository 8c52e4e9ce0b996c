// AHB-Lite slave, clock-domain bridge, registers and counters.
module toe_ctrl
  import toe_pkg::*;
(
  input  logic hclk,
  input  logic fabric_reset,
  input  logic clk,
  input  logic core_reset,
  input  logic test_enable,

  // AHB-LITE SLAVE
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // CORE SIDE
  input  logic clear_done,
  input  logic [COUNTERS-1:0] count,
  output config_t cfg
);

endmodule
