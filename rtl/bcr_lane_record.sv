module bcr_lane_record #(
  parameter int NPRED = 10
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hold,
  input  logic               clear,

  input  logic               s5_valid,
  input  logic               s5_cycle,
  input  logic [31:0]        s5_time,
  input  logic [31:0]        s5_start,
  input  logic [31:0]        s5_address,
  input  logic [63:0]        s5_data,
  input  logic [15:0]        s5_attributes,
  input  logic [7:0]         s5_tag,
  input  logic [3:0]         s5_beat,
  input  logic [NPRED-1:0]   match_address,
  input  logic [NPRED-1:0]   match_attributes,
  input  logic [NPRED-1:0]   pred_enable,

  output logic               s6_valid,
  output logic               s6_push,
  output logic [NPRED-1:0]   s6_match,
  output logic [NPRED+171:0] s6_entry,
  output logic [31:0]        watermark
);

  // match bits and latency
  logic [NPRED-1:0] match;
  logic [31:0]      elapsed;
  logic [15:0]      latency;

  assign match   = match_address & match_attributes & pred_enable & {NPRED{s5_cycle}};
  assign elapsed = s5_time - s5_start;
  assign latency = (elapsed[31:16] != 16'd0) ? 16'hFFFF : elapsed[15:0];

  // L5 register
  logic [31:0] s6_time;
  logic [15:0] s6_latency;
  logic [31:0] s6_address;
  logic [63:0] s6_data;
  logic [15:0] s6_attributes;
  logic [7:0]  s6_tag;
  logic [3:0]  s6_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_push  <= 1'b0;
      s6_match <= '0;
    end else if (hold) begin
      s6_valid <= 1'b0;
      s6_push  <= 1'b0;
      s6_match <= '0;
    end else begin
      s6_valid <= s5_valid;
      s6_push  <= |match;
      s6_match <= match;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_time <= '0;
    end else if (s5_valid) begin
      s6_time <= s5_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_latency    <= '0;
      s6_address    <= '0;
      s6_data       <= '0;
      s6_attributes <= '0;
      s6_tag        <= '0;
      s6_beat       <= '0;
    end else if (s5_cycle) begin
      s6_latency    <= latency;
      s6_address    <= s5_address;
      s6_data       <= s5_data;
      s6_attributes <= s5_attributes;
      s6_tag        <= s5_tag;
      s6_beat       <= s5_beat;
    end
  end

  assign s6_entry = {s6_match, s6_beat, s6_tag, s6_attributes, s6_data, s6_address, s6_latency, s6_time};

  // watermark
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark <= '0;
    end else if (clear) begin
      watermark <= '0;
    end else if (s6_valid & ~hold) begin
      watermark <= s6_time;
    end
  end

endmodule
