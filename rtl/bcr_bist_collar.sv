module bcr_bist_collar #(
  parameter int AW = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          bist_en,
  input  logic [AW-1:0] bist_addr,
  input  logic          bist_wr,
  input  logic          bist_rd,
  input  logic          bist_wdata,
  input  logic          bist_expect,
  input  logic          bist_clear,
  output logic          bist_fail,

  input  logic [31:0]   read_data,

  output logic          ram_bist_en,
  output logic [AW-1:0] ram_bist_addr,
  output logic          ram_bist_wr,
  output logic          ram_bist_rd,
  output logic [31:0]   ram_bist_wdata
);

  logic wdata_q;
  logic clear_q;
  logic [1:0] expect_pipe;
  logic [1:0] check_pipe;
  logic expect_q;
  logic mismatch;

  // broadcast register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_bist_en   <= 1'b0;
      ram_bist_addr <= '0;
      ram_bist_wr   <= 1'b0;
      ram_bist_rd   <= 1'b0;
      wdata_q       <= 1'b0;
      expect_q      <= 1'b0;
      clear_q       <= 1'b0;
    end else begin
      ram_bist_en   <= bist_en;
      ram_bist_addr <= bist_addr;
      ram_bist_wr   <= bist_wr;
      ram_bist_rd   <= bist_rd;
      wdata_q       <= bist_wdata;
      expect_q      <= bist_expect;
      clear_q       <= bist_clear;
    end
  end

  assign ram_bist_wdata = {32{wdata_q}};

  // the expected value follows the read through the RAM and the capture flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe  <= '0;
      expect_pipe <= '0;
    end else begin
      check_pipe  <= {check_pipe[0], ram_bist_rd};
      expect_pipe <= {expect_pipe[0], expect_q};
    end
  end

  assign mismatch = check_pipe[1] && (read_data != {32{expect_pipe[1]}});

  // sticky fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (clear_q) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
