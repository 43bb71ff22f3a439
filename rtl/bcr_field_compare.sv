module bcr_field_compare #(
  parameter int NPRED = 10,
  parameter int WIDTH = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [WIDTH-1:0]            field,
  input  logic [NPRED-1:0][WIDTH-1:0] value,
  input  logic [NPRED-1:0][WIDTH-1:0] mask,
  output logic [NPRED-1:0]            match
);

  logic [NPRED-1:0] equal;

  always_comb begin
    for (int p = 0; p < NPRED; p++) begin
      equal[p] = ~|((field ^ value[p]) & mask[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      match <= equal;
    end
  end

endmodule
