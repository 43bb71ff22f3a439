module bcr_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hold,
  input  logic [3:0]        lane_enable,

  input  logic [3:0]        head_valid,
  input  logic [3:0][191:0] head_record,
  input  logic [3:0][31:0]  watermark,
  output logic [3:0]        head_pop,

  input  logic              buffer_full,
  input  logic              buffer_almost_full,
  output logic              out_valid,
  output logic [191:0]      out_record,
  output logic              empty
);

  logic [3:0][1:0][191:0] entry;
  logic [3:0][1:0]        count;
  logic [3:0]             write_ptr;
  logic [3:0]             read_ptr;
  logic [3:0]             candidate;
  logic [3:0][31:0]       slot_time;
  logic [3:0][31:0]       watermark_q;
  logic [3:0][3:0]        first_of_pair;
  logic [3:0][3:0]        watermark_passed;
  logic [3:0][3:0]        lane_clear;
  logic [3:0]             take;
  logic [3:0]             taken;
  logic [3:0]             taken_ptr;
  logic                   room;

  // a is earlier than b when their 32-bit difference is negative
  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return 1'((a - b) >> 31);
  endfunction

  // watermarks come a long way from the lane bands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark_q <= '0;
    end else begin
      watermark_q <= watermark;
    end
  end

  // candidate slots
  // Each lane has two entries used in turn, so a pop depends only on registered state and the compare stays out of
  // the loop back to the match FIFO. A take moves a read pointer and never the records, which keeps take to a few
  // loads. A lane with a run of records keeps one entry filled and is taken every cycle.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_pop[k] = head_valid[k] && (count[k] != 2'd2) && !hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else if (hold) begin
      count     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        count[k] <= count[k] + 2'(head_pop[k]) - 2'(take[k]);
      end
      write_ptr <= write_ptr ^ head_pop;
      read_ptr  <= read_ptr ^ take;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (head_pop[k]) begin
        entry[k][write_ptr[k]] <= head_record[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate[k] = count[k] != 2'd0;
      slot_time[k] = entry[k][read_ptr[k]][31:0];
    end
  end

  // time order
  // first_of_pair[j][i] says that lane j's candidate goes ahead of lane i's, ties going to the lower lane.
  // watermark_passed[j][i] says that lane i's watermark has passed lane j's candidate.
  always_comb begin
    first_of_pair    = '1;
    watermark_passed = '1;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (i > j) begin
          first_of_pair[j][i]    = !earlier(slot_time[i], slot_time[j]);
          first_of_pair[i][j]    = earlier(slot_time[i], slot_time[j]);
          watermark_passed[j][i] = !earlier(watermark_q[i], slot_time[j]);
        end else if (i < j) begin
          watermark_passed[j][i] = earlier(slot_time[j], watermark_q[i]);
        end
      end
    end
  end

  // An enabled lane without a candidate can only show a head written at the last edge, which is no earlier than
  // the watermark seen here, so the watermark alone decides. A disabled lane's watermark is ignored, but a head
  // that it still shows holds the others until it is a candidate.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (i == j) begin
          lane_clear[j][i] = 1'b1;
        end else if (candidate[i]) begin
          lane_clear[j][i] = first_of_pair[j][i];
        end else if (lane_enable[i]) begin
          lane_clear[j][i] = watermark_passed[j][i];
        end else begin
          lane_clear[j][i] = !head_valid[i];
        end
      end
    end
  end

  // room counts the record in the second stage as well
  assign room = !buffer_full && !(buffer_almost_full && out_valid);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      take[j] = candidate[j] && (&lane_clear[j]) && room && !hold;
    end
  end

  // second stage
  // The taken entry is read in the cycle after the take. It cannot be written before the next edge, because a
  // pop at the take's edge goes to the other entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken     <= '0;
      taken_ptr <= '0;
    end else begin
      taken     <= take;
      taken_ptr <= read_ptr;
    end
  end

  assign out_valid = |taken;

  always_comb begin
    out_record = '0;
    for (int k = 0; k < 4; k++) begin
      out_record = out_record | ({192{taken[k]}} & entry[k][taken_ptr[k]]);
    end
  end

  assign empty = (count == '0) && !out_valid;

endmodule
