module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [31:0] A_DIN,
  input A_DLY,
  output [31:0] A_DOUT,
  input [31:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM,
  input B_CLK,
  input B_MEN,
  input B_WEN,
  input B_REN,
  input [7:0] B_ADDR,
  input [31:0] B_DIN,
  input B_DLY,
  output [31:0] B_DOUT,
  input [31:0] B_BM,
  input B_BIST_CLK,
  input B_BIST_EN,
  input B_BIST_MEN,
  input B_BIST_WEN,
  input B_BIST_REN,
  input [7:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN,
  input [31:0] B_BIST_BM
);
  timeunit 1ns;
  timeprecision 1ps;

  reg [31:0] mem [0:256-1];
  reg [31:0] a_q;
  reg [31:0] b_q;

  // the self-test pins take over while BIST_EN is high
  wire a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0] b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  assign A_DOUT = a_q;
  assign B_DOUT = b_q;

  // fault injection: the instance name is matched when the bench changes its faults
  string here;
  int a_fault = -1;
  int b_fault = -1;
  int unsigned a_seen = 0;
  int unsigned b_seen = 0;

  initial begin
    here = $sformatf("%m");
    a_seen = bcr_tb_pkg::fault_epoch + 1;
    b_seen = a_seen;
  end

  function automatic [31:0] stuck(input integer slot, input [7:0] address, input [31:0] word);
    reg [31:0] value;
    begin
      value = word;
      if (slot >= 0) begin
        if (bcr_tb_pkg::fault_address[slot] < 0 || bcr_tb_pkg::fault_address[slot] == int'(address)) begin
          value[bcr_tb_pkg::fault_bit[slot]] = bcr_tb_pkg::fault_value[slot];
        end
      end
      stuck = value;
    end
  endfunction

  // a write with REN also returns the written word
  always @(posedge a_clk) begin
    if (a_seen != bcr_tb_pkg::fault_epoch) begin
      a_seen = bcr_tb_pkg::fault_epoch;
      a_fault = bcr_tb_pkg::fault_slot(here);
    end
    if (a_men && a_wen) begin
      mem[a_addr] <= stuck(a_fault, a_addr, (mem[a_addr] & ~a_bm) | (a_din & a_bm));
      if (a_ren) a_q <= stuck(a_fault, a_addr, (mem[a_addr] & ~a_bm) | (a_din & a_bm));
    end else if (a_men && a_ren) begin
      a_q <= stuck(a_fault, a_addr, mem[a_addr]);
    end
  end

  always @(posedge b_clk) begin
    if (b_seen != bcr_tb_pkg::fault_epoch) begin
      b_seen = bcr_tb_pkg::fault_epoch;
      b_fault = bcr_tb_pkg::fault_slot(here);
    end
    if (b_men && b_wen) begin
      mem[b_addr] <= stuck(b_fault, b_addr, (mem[b_addr] & ~b_bm) | (b_din & b_bm));
      if (b_ren) b_q <= stuck(b_fault, b_addr, (mem[b_addr] & ~b_bm) | (b_din & b_bm));
    end else if (b_men && b_ren) begin
      b_q <= stuck(b_fault, b_addr, mem[b_addr]);
    end
  end
endmodule
