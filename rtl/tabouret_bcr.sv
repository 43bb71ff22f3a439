module tabouret_bcr #(
  parameter int NPRED = 10
) (
  // core clock and reset
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // transition input, west edge
  input  logic [511:0]           tr_data,
  input  logic [3:0]             tr_valid,
  output logic [3:0]             tr_ready,

  // trigger flags, west edge
  output logic [4*NPRED-1:0]     trig_flag,

  // record output, east edge
  output logic [63:0]            rec_data,
  output logic                   rec_valid,
  output logic                   rec_last,
  input  logic                   rec_ready,

  // AHB-Lite slave, south edge
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [15:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,

  // TAP, south edge
  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   trst_n,

  // scan
  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

endmodule
