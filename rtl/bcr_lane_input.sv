module bcr_lane_input #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         hold,

  input  logic [127:0] tr_data,
  input  logic         tr_valid,
  output logic         tr_ready,

  input  logic [4:0]   fifo_count,

  output logic         s0_valid,
  output logic [127:0] s0_data
);

  logic take;

  assign take = tr_valid & tr_ready;

  // L0 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= take & ~hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_data <= '0;
    end else begin
      s0_data <= tr_data;
    end
  end

  // FIFO credit
  // A record reaches the match FIFO at the 7th edge after its transfer and the
  // count arrives here two edges late, so room is kept for the transfers of the
  // last eight edges, for one at the coming edge and for one at the next.
  logic [4:0] fifo_level;
  logic [6:0] history;
  logic [3:0] in_flight;
  logic [5:0] demand;
  logic       ready_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_level <= '0;
      history    <= '0;
    end else begin
      fifo_level <= fifo_count;
      history    <= {history[5:0], s0_valid};
    end
  end

  always_comb begin
    in_flight = {3'd0, s0_valid};
    for (int i = 0; i < 7; i++) begin
      in_flight = in_flight + {3'd0, history[i]};
    end
  end

  assign demand     = {1'b0, fifo_level} + {2'd0, in_flight} + {5'd0, tr_ready};
  assign ready_next = enable & ~hold & (demand < 6'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tr_ready <= 1'b0;
    end else begin
      tr_ready <= ready_next;
    end
  end

endmodule
