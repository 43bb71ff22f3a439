module bcr_predicate_regs #(
  parameter int NPRED = 10,
  parameter int WORDS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_enable,
  input  logic [NPRED-1:0][WORDS-1:0]         write,
  input  logic [31:0]                         write_data,
  output logic [NPRED-1:0][WORDS-1:0][31:0]   word
);

  for (genvar p = 0; p < NPRED; p++) begin : g_pred
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic        gclk;
      logic [31:0] stored;

      bcr_clock_gate u_gate (
        .clk         (clk),
        .enable      (write[p][w]),
        .test_enable (scan_enable),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= write_data;
        end
      end

      assign word[p][w] = stored;
    end
  end

endmodule
