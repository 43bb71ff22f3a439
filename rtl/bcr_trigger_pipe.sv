module bcr_trigger_pipe #(
  parameter int NPRED = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic [NPRED-1:0] launch,
  output logic [NPRED-1:0] trig_flag
);

  logic [NPRED-1:0] hop1;
  logic [NPRED-1:0] hop2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop1      <= '0;
      hop2      <= '0;
      trig_flag <= '0;
    end else if (hold) begin
      hop1      <= '0;
      hop2      <= '0;
      trig_flag <= '0;
    end else begin
      hop1      <= launch;
      hop2      <= hop1;
      trig_flag <= hop2;
    end
  end

endmodule
