module bcr_record_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        func_hold,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic        bist_wdata,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        write_enable;
  logic        read_enable;
  logic [31:0] ram_dout;
  logic        ram_bist_en;
  logic [8:0]  ram_bist_addr;
  logic        ram_bist_wr;
  logic        ram_bist_rd;
  logic [31:0] ram_bist_wdata;

  assign write_enable = wr_en && !func_hold;
  assign read_enable  = rd_en && !func_hold;

  // read capture beside the RAM pins, shared with the BIST compare
  // it loads every cycle, since the RAM holds its output between reads and an enable would lengthen the read path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= ram_dout;
    end
  end

  bcr_bist_collar #(
    .AW (9)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (bist_en),
    .bist_addr      (bist_addr),
    .bist_wr        (bist_wr),
    .bist_rd        (bist_rd),
    .bist_wdata     (bist_wdata),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .read_data      (rd_data),
    .ram_bist_en    (ram_bist_en),
    .ram_bist_addr  (ram_bist_addr),
    .ram_bist_wr    (ram_bist_wr),
    .ram_bist_rd    (ram_bist_rd),
    .ram_bist_wdata (ram_bist_wdata)
  );

  // port A writes, port B reads
  RM_IHPSG13_2P_512x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .A_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (ram_bist_en),
    .A_BIST_MEN  (ram_bist_wr),
    .A_BIST_WEN  (1'b1),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (ram_bist_addr),
    .A_BIST_DIN  (ram_bist_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (rd_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (ram_dout),
    .B_BM        ('0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (ram_bist_en),
    .B_BIST_MEN  (ram_bist_rd),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (ram_bist_addr),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
