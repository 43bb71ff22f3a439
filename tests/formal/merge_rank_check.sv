module merge_rank_check (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hold,
  input  wire [3:0]   lane_enable,
  input  wire [3:0]   lane_idle,
  input  wire [3:0]   head_valid,
  input  wire [767:0] head_record,
  input  wire [127:0] watermark,
  input  wire         buffer_full,
  input  wire         buffer_almost_full
);

  wire [3:0]   head_pop;
  wire         out_valid;
  wire [191:0] out_record;
  wire         empty;
  wire [15:0]  first_of_pair;
  wire [127:0] slot_time;
  wire [3:0]   candidate;

  bcr_merge u_merge (
    .clk                (clk),
    .rst_n              (rst_n),
    .hold               (hold),
    .lane_enable        (lane_enable),
    .lane_idle          (lane_idle),
    .head_valid         (head_valid),
    .head_record        (head_record),
    .watermark          (watermark),
    .head_pop           (head_pop),
    .buffer_full        (buffer_full),
    .buffer_almost_full (buffer_almost_full),
    .out_valid          (out_valid),
    .out_record         (out_record),
    .empty              (empty),
    .first_of_pair      (first_of_pair),
    .slot_time          (slot_time),
    .candidate          (candidate)
  );

  function [31:0] lane_time(input integer lane);
    lane_time = slot_time[32 * lane +: 32];
  endfunction

  function ahead(input integer j, input integer i);
    ahead = first_of_pair[4 * j + i];
  endfunction

  // the window of 2^31 ticks after one candidate holds every candidate
  reg [3:0] window_from;
  reg       in_window;
  reg       close;
  reg [31:0] difference;
  integer a, b, c;

  always @* begin
    in_window = 1'b0;
    close     = 1'b1;
    for (a = 0; a < 4; a = a + 1) begin
      window_from[a] = candidate[a];
      for (b = 0; b < 4; b = b + 1) begin
        difference = lane_time(b) - lane_time(a);
        if (candidate[a] && candidate[b] && difference[31]) window_from[a] = 1'b0;
        if (candidate[a] && candidate[b] && difference > 32'h4000_0000 && difference < 32'hC000_0000) close = 1'b0;
      end
      in_window = in_window | window_from[a];
    end
  end

  // a total order of the candidates, which is the sign order inside such a window
  always @* begin
    for (a = 0; a < 4; a = a + 1) begin
      for (b = 0; b < 4; b = b + 1) begin
        if (a != b && candidate[a] && candidate[b]) begin
          assert (ahead(a, b) != ahead(b, a));
          difference = lane_time(b) - lane_time(a);
          if (in_window || close) begin
            assert (ahead(a, b) == (!difference[31] && (difference != 0 || a < b)));
          end
          for (c = 0; c < 4; c = c + 1) begin
            if (c != a && c != b && candidate[c] && ahead(a, b) && ahead(b, c)) assert (ahead(a, c));
          end
        end
      end
    end
  end

endmodule
