module bcr_lane_protocol (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        clear,
  input  logic        split,

  input  logic        s1_valid,
  input  logic [31:0] s1_time,
  input  logic [31:0] s1_address,
  input  logic [63:0] s1_data,
  input  logic [15:0] s1_attributes,
  input  logic [3:0]  s1_length,
  input  logic        s1_addr_qual,
  input  logic        s1_data_qual,

  output logic        s2_valid,
  output logic [31:0] s2_time,
  output logic [31:0] s2_address,
  output logic [63:0] s2_data,
  output logic [15:0] s2_attributes,
  output logic [3:0]  s2_length,
  output logic        s2_addr_qual,
  output logic        s2_data_qual,
  output logic        s2_open,
  output logic        s2_beat,
  output logic [3:0]  s2_beat_index,
  output logic        s2_err_beat,
  output logic        s2_err_addr,
  output logic [7:0]  s2_read_index,
  output logic [7:0]  s2_write_index,
  output logic        s2_ram_read,
  output logic        s2_near,
  output logic        s2_far,

  output logic [4:0]  queue_count
);

  // in-order queue of expected last-beat indices
  logic [7:0]       head;
  logic [7:0]       tail;
  logic [3:0]       beats;
  logic [15:0][3:0] last_index;
  logic [3:0]       head_last;

  logic       ordered_beat;
  logic       ordered_close;
  logic [4:0] count_after_beat;
  logic       ordered_open;
  logic [3:0] next_head;

  assign ordered_beat     = s1_data_qual & (queue_count != 5'd0);
  assign ordered_close    = ordered_beat & (beats == head_last);
  assign count_after_beat = queue_count - {4'd0, ordered_close};
  assign ordered_open     = s1_addr_qual & (~queue_count[4] | ordered_close);
  assign next_head        = head[3:0] + 4'd1;

  logic ordered_step;

  assign ordered_step = s1_valid & ~split;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      beats       <= '0;
      queue_count <= '0;
    end else if (clear | hold) begin
      head        <= '0;
      tail        <= '0;
      beats       <= '0;
      queue_count <= '0;
    end else if (ordered_step) begin
      if (ordered_close) begin
        head  <= head + 8'd1;
        beats <= '0;
      end else if (ordered_beat) begin
        beats <= beats + 4'd1;
      end
      if (ordered_open) begin
        tail <= tail + 8'd1;
      end
      queue_count <= count_after_beat + {4'd0, ordered_open};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_index <= '0;
    end else if (ordered_step & ordered_open) begin
      last_index[tail[3:0]] <= s1_length;
    end
  end

  // last-beat index of the oldest tenure, kept apart from the queue for speed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_last <= '0;
    end else if (ordered_step) begin
      if (ordered_close & (queue_count != 5'd1)) begin
        head_last <= last_index[next_head];
      end else if (ordered_close | (queue_count == 5'd0)) begin
        head_last <= s1_length;
      end
    end
  end

  // table requests
  logic [7:0] tag;
  logic [7:0] read_index;
  logic [7:0] write_index;
  logic       read;
  logic       write;
  logic       open;

  assign tag         = s1_attributes[7:0];
  assign read_index  = split ? tag : head;
  assign write_index = split ? tag : tail;
  assign read        = split ? s1_data_qual : ordered_beat;
  assign write       = split ? s1_addr_qual | s1_data_qual : ordered_open;
  assign open        = split ? s1_addr_qual : ordered_open;

  // bypass selection against the two records ahead
  // The write of the record two ahead lands at the edge that samples this
  // read, so a read that meets either record ahead is not made and the entry
  // comes from the bypass registers.
  logic       s2_write;
  logic       far_write;
  logic [7:0] far_index;
  logic       near;
  logic       far;

  assign near = s2_write & (s2_write_index == read_index);
  assign far  = far_write & (far_index == read_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_write <= 1'b0;
      far_index <= '0;
    end else begin
      far_write <= s2_write & ~hold;
      far_index <= s2_write_index;
    end
  end

  // L2 register
  logic step;

  assign step = s1_valid & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid    <= 1'b0;
      s2_write    <= 1'b0;
      s2_ram_read <= 1'b0;
    end else begin
      s2_valid    <= step;
      s2_write    <= step & write;
      s2_ram_read <= step & read & ~near & ~far;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_time        <= '0;
      s2_address     <= '0;
      s2_data        <= '0;
      s2_attributes  <= '0;
      s2_length      <= '0;
      s2_addr_qual   <= 1'b0;
      s2_data_qual   <= 1'b0;
      s2_open        <= 1'b0;
      s2_beat        <= 1'b0;
      s2_beat_index  <= '0;
      s2_err_beat    <= 1'b0;
      s2_err_addr    <= 1'b0;
      s2_read_index  <= '0;
      s2_write_index <= '0;
      s2_near        <= 1'b0;
      s2_far         <= 1'b0;
    end else if (s1_valid) begin
      s2_time        <= s1_time;
      s2_address     <= s1_address;
      s2_data        <= s1_data;
      s2_attributes  <= s1_attributes;
      s2_length      <= s1_length;
      s2_addr_qual   <= s1_addr_qual;
      s2_data_qual   <= s1_data_qual;
      s2_open        <= open;
      s2_beat        <= ordered_beat;
      s2_beat_index  <= beats;
      s2_err_beat    <= s1_data_qual & ~split & ~ordered_beat;
      s2_err_addr    <= s1_addr_qual & ~split & ~ordered_open;
      s2_read_index  <= read_index;
      s2_write_index <= write_index;
      s2_near        <= near;
      s2_far         <= far;
    end
  end

endmodule
