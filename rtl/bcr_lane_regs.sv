module bcr_lane_regs #(
  parameter int NPRED = 10,
  parameter int LANE  = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            reg_wr,
  input  logic                            reg_rd,
  input  logic [15:2]                     reg_addr,
  input  logic [31:0]                     reg_wdata,
  output logic [31:0]                     reg_rdata,

  output logic                            split,
  output logic                            both_edges,
  output logic [2:0]                      clock_select,
  output logic [2:0]                      address_select,
  output logic [2:0]                      data_select,
  output logic [3:0]                      len_pos,
  output logic [NPRED-1:0]                pred_enable,
  output logic [NPRED-1:0][6:0]           pred_write,
  output logic [31:0]                     write_data,
  input  logic [NPRED-1:0][6:0][31:0]     pred_word,

  input  logic                            count_err_beat,
  input  logic                            count_err_addr,
  input  logic                            count_cycle,
  input  logic                            count_match,
  input  logic [NPRED-1:0]                count_hit,
  input  logic [31:0]                     time_now,
  input  logic [8:0]                      open_tenures
);

  // bus input register
  logic        write_q;
  logic        read_q;
  logic [15:2] address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      write_q <= reg_wr;
      read_q  <= reg_rd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
    end else if (reg_wr | reg_rd) begin
      address_q <= reg_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (reg_wr) begin
      write_data <= reg_wdata;
    end
  end

  // decode
  logic       lane_hit;
  logic [9:0] offset;
  logic [3:0] word;

  assign lane_hit = address_q[15:12] == 4'(LANE + 1);
  assign offset   = address_q[11:2];
  assign word     = offset[3:0];

  logic [NPRED-1:0] pred_hit;

  always_comb begin
    for (int p = 0; p < NPRED; p++) begin
      pred_hit[p] = lane_hit & (offset[9:4] == 6'(p + 4));
    end
  end

  logic cfg_write;
  logic err_beat_write;
  logic err_addr_write;
  logic cycles_write;
  logic matches_write;

  assign cfg_write      = write_q & lane_hit & (offset == 10'd0);
  assign err_beat_write = write_q & lane_hit & (offset == 10'd1);
  assign err_addr_write = write_q & lane_hit & (offset == 10'd2);
  assign cycles_write   = write_q & lane_hit & (offset == 10'd3);
  assign matches_write  = write_q & lane_hit & (offset == 10'd4);

  logic [NPRED-1:0] ctrl_write;
  logic [NPRED-1:0] hits_write;

  always_comb begin
    for (int p = 0; p < NPRED; p++) begin
      for (int w = 0; w < 7; w++) begin
        pred_write[p][w] = write_q & pred_hit[p] & (word == 4'(w));
      end
      ctrl_write[p] = write_q & pred_hit[p] & (word == 4'd7);
      hits_write[p] = write_q & pred_hit[p] & (word == 4'd8);
    end
  end

  // lane configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split          <= 1'b0;
      both_edges     <= 1'b0;
      clock_select   <= '0;
      address_select <= '0;
      data_select    <= '0;
      len_pos        <= '0;
    end else if (cfg_write) begin
      split          <= write_data[0];
      both_edges     <= write_data[1];
      clock_select   <= write_data[6:4];
      address_select <= write_data[10:8];
      data_select    <= write_data[14:12];
      len_pos        <= write_data[19:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_enable <= '0;
    end else begin
      for (int p = 0; p < NPRED; p++) begin
        if (ctrl_write[p]) begin
          pred_enable[p] <= write_data[0];
        end
      end
    end
  end

  // counters, a write clears
  logic [31:0] err_beats;
  logic [31:0] err_addrs;
  logic [31:0] cycle_count;
  logic [31:0] match_count;

  bcr_event_counter u_err_beats (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (err_beat_write),
    .count (count_err_beat),
    .value (err_beats)
  );

  bcr_event_counter u_err_addrs (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (err_addr_write),
    .count (count_err_addr),
    .value (err_addrs)
  );

  bcr_event_counter u_cycles (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cycles_write),
    .count (count_cycle),
    .value (cycle_count)
  );

  bcr_event_counter u_matches (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (matches_write),
    .count (count_match),
    .value (match_count)
  );

  // predicate hits, saturating
  logic [NPRED-1:0][31:0] hits;

  for (genvar p = 0; p < NPRED; p++) begin : g_hits
    bcr_event_counter #(.SATURATE(1'b1)) u_hits (
      .clk   (clk),
      .rst_n (rst_n),
      .clear (hits_write[p]),
      .count (count_hit[p]),
      .value (hits[p])
    );
  end

  // read mux
  logic [31:0] cfg_word;
  logic [31:0] read_data;

  assign cfg_word = {12'd0, len_pos, 1'b0, data_select, 1'b0, address_select, 1'b0, clock_select, 2'd0, both_edges, split};

  always_comb begin
    read_data = '0;
    if (lane_hit) begin
      case (offset)
        10'd0:   read_data = cfg_word;
        10'd1:   read_data = err_beats;
        10'd2:   read_data = err_addrs;
        10'd3:   read_data = cycle_count;
        10'd4:   read_data = match_count;
        10'd5:   read_data = time_now;
        10'd6:   read_data = {23'd0, open_tenures};
        default: read_data = '0;
      endcase
    end
    for (int p = 0; p < NPRED; p++) begin
      for (int w = 0; w < 7; w++) begin
        read_data = read_data | ({32{pred_hit[p] & (word == 4'(w))}} & pred_word[p][w]);
      end
      read_data = read_data | {31'd0, pred_hit[p] & (word == 4'd7) & pred_enable[p]};
      read_data = read_data | ({32{pred_hit[p] & (word == 4'd8)}} & hits[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= {32{read_q}} & read_data;
    end
  end

endmodule
