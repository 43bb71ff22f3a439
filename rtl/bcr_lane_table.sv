module bcr_lane_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        clear,
  input  logic        split,

  input  logic        s2_valid,
  input  logic [31:0] s2_time,
  input  logic [31:0] s2_address,
  input  logic [63:0] s2_data,
  input  logic [15:0] s2_attributes,
  input  logic [3:0]  s2_length,
  input  logic        s2_addr_qual,
  input  logic        s2_data_qual,
  input  logic        s2_open,
  input  logic        s2_beat,
  input  logic [3:0]  s2_beat_index,
  input  logic        s2_err_beat,
  input  logic        s2_err_addr,
  input  logic [7:0]  s2_read_index,
  input  logic [7:0]  s2_write_index,
  input  logic        s2_ram_read,
  input  logic        s2_near,
  input  logic        s2_far,

  output logic [31:0] l4_address,
  output logic [15:0] l4_attributes,
  output logic [63:0] s4_data,

  output logic        s5_valid,
  output logic        s5_cycle,
  output logic [31:0] s5_time,
  output logic [31:0] s5_start,
  output logic [31:0] s5_address,
  output logic [63:0] s5_data,
  output logic [15:0] s5_attributes,
  output logic [7:0]  s5_tag,
  output logic [3:0]  s5_beat,
  output logic        s5_err_beat,
  output logic        s5_err_addr,

  output logic [8:0]  open_count,
  output logic        busy,

  input  logic        bist_en,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic        bist_wdata,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail
);

  // side-band of the RAM access
  logic        s3_valid;
  logic [31:0] s3_time;
  logic [31:0] s3_address;
  logic [63:0] s3_data;
  logic [15:0] s3_attributes;
  logic [3:0]  s3_length;
  logic        s3_addr_qual;
  logic        s3_data_qual;
  logic        s3_open;
  logic        s3_beat;
  logic [3:0]  s3_beat_index;
  logic        s3_err_beat;
  logic        s3_err_addr;
  logic [7:0]  s3_read_index;
  logic [7:0]  s3_write_index;
  logic        s3_near;
  logic        s3_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & ~hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_time        <= '0;
      s3_address     <= '0;
      s3_data        <= '0;
      s3_attributes  <= '0;
      s3_length      <= '0;
      s3_addr_qual   <= 1'b0;
      s3_data_qual   <= 1'b0;
      s3_open        <= 1'b0;
      s3_beat        <= 1'b0;
      s3_beat_index  <= '0;
      s3_err_beat    <= 1'b0;
      s3_err_addr    <= 1'b0;
      s3_read_index  <= '0;
      s3_write_index <= '0;
      s3_near        <= 1'b0;
      s3_far         <= 1'b0;
    end else if (s2_valid) begin
      s3_time        <= s2_time;
      s3_address     <= s2_address;
      s3_data        <= s2_data;
      s3_attributes  <= s2_attributes;
      s3_length      <= s2_length;
      s3_addr_qual   <= s2_addr_qual;
      s3_data_qual   <= s2_data_qual;
      s3_open        <= s2_open;
      s3_beat        <= s2_beat;
      s3_beat_index  <= s2_beat_index;
      s3_err_beat    <= s2_err_beat;
      s3_err_addr    <= s2_err_addr;
      s3_read_index  <= s2_read_index;
      s3_write_index <= s2_write_index;
      s3_near        <= s2_near;
      s3_far         <= s2_far;
    end
  end

  // open tenures of the split bus
  logic [255:0] open_vector;
  logic         vector_open;

  assign vector_open = open_vector[s3_read_index];

  // L4 inputs
  logic        s4_valid;
  logic [31:0] s4_time;
  logic [31:0] s4_address;
  logic [15:0] s4_attributes;
  logic [3:0]  s4_length;
  logic        s4_addr_qual;
  logic        s4_data_qual;
  logic        s4_open;
  logic        s4_beat;
  logic [3:0]  s4_beat_index;
  logic        s4_err_beat;
  logic        s4_err_addr;
  logic [7:0]  s4_read_index;
  logic [7:0]  s4_write_index;
  logic        s4_vector_open;
  logic        s4_from_near;
  logic        s4_from_far;
  logic        s4_from_ram;
  logic        s4_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid & ~hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_time        <= '0;
      s4_address     <= '0;
      s4_data        <= '0;
      s4_attributes  <= '0;
      s4_length      <= '0;
      s4_addr_qual   <= 1'b0;
      s4_data_qual   <= 1'b0;
      s4_open        <= 1'b0;
      s4_beat        <= 1'b0;
      s4_beat_index  <= '0;
      s4_err_beat    <= 1'b0;
      s4_err_addr    <= 1'b0;
      s4_read_index  <= '0;
      s4_write_index <= '0;
      s4_vector_open <= 1'b0;
      s4_from_near   <= 1'b0;
      s4_from_far    <= 1'b0;
      s4_from_ram    <= 1'b0;
      s4_new         <= 1'b0;
    end else if (s3_valid) begin
      s4_time        <= s3_time;
      s4_address     <= s3_address;
      s4_data        <= s3_data;
      s4_attributes  <= s3_attributes;
      s4_length      <= s3_length;
      s4_addr_qual   <= s3_addr_qual;
      s4_data_qual   <= s3_data_qual;
      s4_open        <= s3_open;
      s4_beat        <= s3_beat;
      s4_beat_index  <= s3_beat_index;
      s4_err_beat    <= s3_err_beat;
      s4_err_addr    <= s3_err_addr;
      s4_read_index  <= s3_read_index;
      s4_write_index <= s3_write_index;
      s4_vector_open <= vector_open;
      s4_from_near   <= s3_near;
      s4_from_far    <= s3_far & ~s3_near;
      s4_from_ram    <= ~s3_near & ~s3_far;
      s4_new         <= split & s3_addr_qual;
    end
  end

  // table RAMs
  logic        write_tenure;
  logic        write_attr;
  logic [31:0] attr_word;
  logic [31:0] ram_address;
  // bits 31:24 of the attribute word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ram_attr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] ram_time;

  bcr_table_ram u_table_addr (
    .clk         (clk),
    .rst_n       (rst_n),
    .func_hold   (hold),
    .wr_en       (write_tenure),
    .wr_addr     (s4_write_index),
    .wr_data     (s4_address),
    .rd_en       (s2_ram_read),
    .rd_addr     (s2_read_index),
    .rd_data     (ram_address),
    .bist_en     (bist_en),
    .bist_addr   ({1'b0, bist_addr}),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  bcr_table_ram u_table_attr (
    .clk         (clk),
    .rst_n       (rst_n),
    .func_hold   (hold),
    .wr_en       (write_attr),
    .wr_addr     (s4_write_index),
    .wr_data     (attr_word),
    .rd_en       (s2_ram_read),
    .rd_addr     (s2_read_index),
    .rd_data     (ram_attr),
    .bist_en     (bist_en),
    .bist_addr   ({1'b0, bist_addr}),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  bcr_table_ram u_table_time (
    .clk         (clk),
    .rst_n       (rst_n),
    .func_hold   (hold),
    .wr_en       (write_tenure),
    .wr_addr     (s4_write_index),
    .wr_data     (s4_time),
    .rd_en       (s2_ram_read),
    .rd_addr     (s2_read_index),
    .rd_data     (ram_time),
    .bist_en     (bist_en),
    .bist_addr   ({1'b0, bist_addr}),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  // bypass registers, one and two records ahead
  logic [31:0] near_address;
  logic [15:0] near_attributes;
  logic [31:0] near_time;
  logic [3:0]  near_length;
  logic [3:0]  near_count;
  logic        near_open;
  logic [31:0] far_address;
  logic [15:0] far_attributes;
  logic [31:0] far_time;
  logic [3:0]  far_length;
  logic [3:0]  far_count;
  logic        far_open;

  // entry before this record
  logic [31:0] entry_address;
  logic [15:0] entry_attributes;
  logic [31:0] entry_time;
  logic [3:0]  entry_length;
  logic [3:0]  entry_count;
  logic        entry_open;

  always_comb begin
    entry_address    = ({32{s4_from_near}} & near_address)
                     | ({32{s4_from_far}}  & far_address)
                     | ({32{s4_from_ram}}  & ram_address);
    entry_attributes = ({16{s4_from_near}} & near_attributes)
                     | ({16{s4_from_far}}  & far_attributes)
                     | ({16{s4_from_ram}}  & ram_attr[15:0]);
    entry_time       = ({32{s4_from_near}} & near_time)
                     | ({32{s4_from_far}}  & far_time)
                     | ({32{s4_from_ram}}  & ram_time);
    entry_length     = ({4{s4_from_near}}  & near_length)
                     | ({4{s4_from_far}}   & far_length)
                     | ({4{s4_from_ram}}   & ram_attr[19:16]);
    entry_count      = ({4{s4_from_near}}  & near_count)
                     | ({4{s4_from_far}}   & far_count)
                     | ({4{s4_from_ram}}   & ram_attr[23:20]);
    entry_open       = (s4_from_near & near_open)
                     | (s4_from_far  & far_open)
                     | (s4_from_ram  & s4_vector_open);
  end

  // entry seen by the beat, a new split tenure replaces it
  logic [31:0] cycle_address;
  logic [15:0] cycle_attributes;
  logic [31:0] cycle_time;
  logic [3:0]  cycle_length;
  logic [3:0]  cycle_count;
  logic        cycle_open;

  assign cycle_address    = s4_new ? s4_address : entry_address;
  assign cycle_attributes = s4_new ? s4_attributes : entry_attributes;
  assign cycle_time       = s4_new ? s4_time : entry_time;
  assign cycle_length     = s4_new ? s4_length : entry_length;
  assign cycle_count      = {4{~s4_new}} & entry_count;
  assign cycle_open       = s4_new | entry_open;

  // split beat count
  logic       split_beat;
  logic       last_beat;
  logic [3:0] next_count;
  logic       next_open;

  assign split_beat = s4_data_qual & cycle_open;
  assign last_beat  = cycle_count == cycle_length;
  assign next_count = split_beat ? cycle_count + 4'd1 : cycle_count;
  assign next_open  = cycle_open & ~(split_beat & last_beat);

  // entry after this record
  logic [31:0] update_address;
  logic [15:0] update_attributes;
  logic [31:0] update_time;
  logic [3:0]  update_length;
  logic [3:0]  update_count;
  logic        update_open;

  assign update_address    = split ? cycle_address : s4_address;
  assign update_attributes = split ? cycle_attributes : s4_attributes;
  assign update_time       = split ? cycle_time : s4_time;
  assign update_length     = split ? cycle_length : s4_length;
  assign update_count      = split ? next_count : 4'd0;
  assign update_open       = split ? next_open : 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_address    <= '0;
      near_attributes <= '0;
      near_time       <= '0;
      near_length     <= '0;
      near_count      <= '0;
      near_open       <= 1'b0;
      far_address     <= '0;
      far_attributes  <= '0;
      far_time        <= '0;
      far_length      <= '0;
      far_count       <= '0;
      far_open        <= 1'b0;
    end else begin
      near_address    <= update_address;
      near_attributes <= update_attributes;
      near_time       <= update_time;
      near_length     <= update_length;
      near_count      <= update_count;
      near_open       <= update_open;
      far_address     <= near_address;
      far_attributes  <= near_attributes;
      far_time        <= near_time;
      far_length      <= near_length;
      far_count       <= near_count;
      far_open        <= near_open;
    end
  end

  // port A write
  assign write_tenure = s4_valid & s4_open;
  assign write_attr   = write_tenure | (s4_valid & split & split_beat);
  assign attr_word    = {8'd0, update_count, update_length, update_attributes};

  // open-tenure vector and count
  logic touch;
  logic opened;
  logic closed;

  assign touch  = s4_valid & split & (s4_addr_qual | s4_data_qual);
  assign opened = touch & next_open & ~entry_open;
  assign closed = touch & ~next_open & entry_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_vector <= '0;
      open_count  <= '0;
    end else if (clear | hold) begin
      open_vector <= '0;
      open_count  <= '0;
    end else begin
      if (touch) begin
        open_vector[s4_write_index] <= next_open;
      end
      if (opened) begin
        open_count <= open_count + 9'd1;
      end else if (closed) begin
        open_count <= open_count - 9'd1;
      end
    end
  end

  // comparator fields
  assign l4_address    = cycle_address;
  assign l4_attributes = cycle_attributes;

  // L4 results
  logic cycle_made;

  assign cycle_made = split ? split_beat : s4_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid    <= 1'b0;
      s5_cycle    <= 1'b0;
      s5_err_beat <= 1'b0;
      s5_err_addr <= 1'b0;
    end else begin
      s5_valid    <= s4_valid & ~hold;
      s5_cycle    <= s4_valid & ~hold & cycle_made;
      s5_err_beat <= s4_valid & ~hold & (split ? s4_data_qual & ~cycle_open : s4_err_beat);
      s5_err_addr <= s4_valid & ~hold & (split ? s4_addr_qual & entry_open : s4_err_addr);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_time <= '0;
    end else if (s4_valid) begin
      s5_time <= s4_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_start      <= '0;
      s5_address    <= '0;
      s5_data       <= '0;
      s5_attributes <= '0;
      s5_tag        <= '0;
      s5_beat       <= '0;
    end else if (s4_valid & cycle_made) begin
      s5_start      <= cycle_time;
      s5_address    <= cycle_address;
      s5_data       <= s4_data;
      s5_attributes <= cycle_attributes;
      s5_tag        <= s4_read_index;
      s5_beat       <= split ? cycle_count : s4_beat_index;
    end
  end

  assign busy = s3_valid | s4_valid;

endmodule
