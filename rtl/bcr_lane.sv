module bcr_lane #(
  parameter int NPRED = 10,
  parameter int LANE  = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [127:0]       tr_data,
  input  logic               tr_valid,
  output logic               tr_ready,

  output logic [NPRED-1:0]   trig_flag,

  input  logic               enable,
  input  logic               clear,
  input  logic               hold,
  input  logic               scan_enable,

  input  logic               reg_wr,
  input  logic               reg_rd,
  input  logic [15:2]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,

  output logic               head_valid,
  output logic [191:0]       head_record,
  input  logic               head_pop,

  output logic [31:0]        watermark,
  output logic               idle,

  input  logic               bist_en,
  input  logic [7:0]         bist_addr,
  input  logic               bist_wr,
  input  logic               bist_rd,
  input  logic               bist_wdata,
  input  logic               bist_expect,
  input  logic               bist_clear,
  output logic [2:0]         bist_fail
);

  localparam int ENTRY      = NPRED + 172;
  localparam int FIFO_DEPTH = 16;

  // configuration
  logic                        split;
  logic                        both_edges;
  logic [2:0]                  clock_select;
  logic [2:0]                  address_select;
  logic [2:0]                  data_select;
  logic [3:0]                  len_pos;
  logic [NPRED-1:0]            pred_enable;
  logic [NPRED-1:0][6:0]       pred_write;
  logic [31:0]                 write_data;
  logic [NPRED-1:0][6:0][31:0] pred_word;

  // L0
  logic         s0_valid;
  logic [127:0] s0_data;
  logic [4:0]   fifo_count;

  bcr_lane_input #(.FIFO_DEPTH(FIFO_DEPTH)) u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .hold       (hold),
    .tr_data    (tr_data),
    .tr_valid   (tr_valid),
    .tr_ready   (tr_ready),
    .fifo_count (fifo_count),
    .s0_valid   (s0_valid),
    .s0_data    (s0_data)
  );

  // L1
  logic        s1_valid;
  logic [31:0] s1_time;
  logic [31:0] s1_address;
  logic [63:0] s1_data;
  logic [15:0] s1_attributes;
  logic [3:0]  s1_length;
  logic        s1_addr_qual;
  logic        s1_data_qual;

  bcr_lane_time u_time (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .clear          (clear),
    .both_edges     (both_edges),
    .clock_select   (clock_select),
    .address_select (address_select),
    .data_select    (data_select),
    .len_pos        (len_pos),
    .s0_valid       (s0_valid),
    .s0_data        (s0_data),
    .s1_valid       (s1_valid),
    .s1_time        (s1_time),
    .s1_address     (s1_address),
    .s1_data        (s1_data),
    .s1_attributes  (s1_attributes),
    .s1_length      (s1_length),
    .s1_addr_qual   (s1_addr_qual),
    .s1_data_qual   (s1_data_qual)
  );

  // L2
  logic        s2_valid;
  logic [31:0] s2_time;
  logic [31:0] s2_address;
  logic [63:0] s2_data;
  logic [15:0] s2_attributes;
  logic [3:0]  s2_length;
  logic        s2_addr_qual;
  logic        s2_data_qual;
  logic        s2_open;
  logic        s2_beat;
  logic [3:0]  s2_beat_index;
  logic        s2_err_beat;
  logic        s2_err_addr;
  logic [7:0]  s2_read_index;
  logic [7:0]  s2_write_index;
  logic        s2_ram_read;
  logic        s2_near;
  logic        s2_far;
  logic [4:0]  queue_count;

  bcr_lane_protocol u_protocol (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .clear          (clear),
    .split          (split),
    .s1_valid       (s1_valid),
    .s1_time        (s1_time),
    .s1_address     (s1_address),
    .s1_data        (s1_data),
    .s1_attributes  (s1_attributes),
    .s1_length      (s1_length),
    .s1_addr_qual   (s1_addr_qual),
    .s1_data_qual   (s1_data_qual),
    .s2_valid       (s2_valid),
    .s2_time        (s2_time),
    .s2_address     (s2_address),
    .s2_data        (s2_data),
    .s2_attributes  (s2_attributes),
    .s2_length      (s2_length),
    .s2_addr_qual   (s2_addr_qual),
    .s2_data_qual   (s2_data_qual),
    .s2_open        (s2_open),
    .s2_beat        (s2_beat),
    .s2_beat_index  (s2_beat_index),
    .s2_err_beat    (s2_err_beat),
    .s2_err_addr    (s2_err_addr),
    .s2_read_index  (s2_read_index),
    .s2_write_index (s2_write_index),
    .s2_ram_read    (s2_ram_read),
    .s2_near        (s2_near),
    .s2_far         (s2_far),
    .queue_count    (queue_count)
  );

  // L3 and L4
  logic [31:0] l4_address;
  logic [15:0] l4_attributes;
  logic [63:0] s4_data;
  logic        s5_valid;
  logic        s5_cycle;
  logic [31:0] s5_time;
  logic [31:0] s5_start;
  logic [31:0] s5_address;
  logic [63:0] s5_data;
  logic [15:0] s5_attributes;
  logic [7:0]  s5_tag;
  logic [3:0]  s5_beat;
  logic        s5_err_beat;
  logic        s5_err_addr;
  logic [8:0]  split_open;
  logic        table_busy;

  bcr_lane_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .clear          (clear),
    .split          (split),
    .s2_valid       (s2_valid),
    .s2_time        (s2_time),
    .s2_address     (s2_address),
    .s2_data        (s2_data),
    .s2_attributes  (s2_attributes),
    .s2_length      (s2_length),
    .s2_addr_qual   (s2_addr_qual),
    .s2_data_qual   (s2_data_qual),
    .s2_open        (s2_open),
    .s2_beat        (s2_beat),
    .s2_beat_index  (s2_beat_index),
    .s2_err_beat    (s2_err_beat),
    .s2_err_addr    (s2_err_addr),
    .s2_read_index  (s2_read_index),
    .s2_write_index (s2_write_index),
    .s2_ram_read    (s2_ram_read),
    .s2_near        (s2_near),
    .s2_far         (s2_far),
    .l4_address     (l4_address),
    .l4_attributes  (l4_attributes),
    .s4_data        (s4_data),
    .s5_valid       (s5_valid),
    .s5_cycle       (s5_cycle),
    .s5_time        (s5_time),
    .s5_start       (s5_start),
    .s5_address     (s5_address),
    .s5_data        (s5_data),
    .s5_attributes  (s5_attributes),
    .s5_tag         (s5_tag),
    .s5_beat        (s5_beat),
    .s5_err_beat    (s5_err_beat),
    .s5_err_addr    (s5_err_addr),
    .open_count     (split_open),
    .busy           (table_busy),
    .bist_en        (bist_en),
    .bist_addr      (bist_addr),
    .bist_wr        (bist_wr),
    .bist_rd        (bist_rd),
    .bist_wdata     (bist_wdata),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // predicate words
  // address part: ADDR_VALUE, ADDR_MASK, DATA_VALUE_LO, DATA_MASK_LO
  // attribute part: DATA_VALUE_HI, DATA_MASK_HI, ATTR
  logic [NPRED-1:0][3:0]       address_write;
  logic [NPRED-1:0][3:0][31:0] address_word;
  logic [NPRED-1:0][63:0]      address_value;
  logic [NPRED-1:0][63:0]      address_mask;
  logic [NPRED-1:0][2:0]       attribute_write;
  logic [NPRED-1:0][2:0][31:0] attribute_word;
  logic [NPRED-1:0][47:0]      attribute_value;
  logic [NPRED-1:0][47:0]      attribute_mask;

  for (genvar p = 0; p < NPRED; p++) begin : g_pred
    assign address_write[p]   = {pred_write[p][4], pred_write[p][2], pred_write[p][1], pred_write[p][0]};
    assign attribute_write[p] = {pred_write[p][6], pred_write[p][5], pred_write[p][3]};

    assign address_value[p]   = {address_word[p][2], address_word[p][0]};
    assign address_mask[p]    = {address_word[p][3], address_word[p][1]};
    assign attribute_value[p] = {attribute_word[p][0], attribute_word[p][2][15:0]};
    assign attribute_mask[p]  = {attribute_word[p][1], attribute_word[p][2][31:16]};

    assign pred_word[p] = {attribute_word[p][2], attribute_word[p][1], address_word[p][3], attribute_word[p][0],
                           address_word[p][2], address_word[p][1], address_word[p][0]};
  end

  bcr_predicate_regs #(.NPRED(NPRED), .WORDS(4)) u_predicates_address (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .write       (address_write),
    .write_data  (write_data),
    .word        (address_word)
  );

  bcr_predicate_regs #(.NPRED(NPRED), .WORDS(3)) u_predicates_attributes (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .write       (attribute_write),
    .write_data  (write_data),
    .word        (attribute_word)
  );

  // field comparators
  logic [NPRED-1:0] match_address;
  logic [NPRED-1:0] match_attributes;

  bcr_field_compare #(.NPRED(NPRED), .WIDTH(64)) u_compare_address (
    .clk   (clk),
    .rst_n (rst_n),
    .field ({s4_data[31:0], l4_address}),
    .value (address_value),
    .mask  (address_mask),
    .match (match_address)
  );

  bcr_field_compare #(.NPRED(NPRED), .WIDTH(48)) u_compare_attributes (
    .clk   (clk),
    .rst_n (rst_n),
    .field ({s4_data[63:32], l4_attributes}),
    .value (attribute_value),
    .mask  (attribute_mask),
    .match (match_attributes)
  );

  // L5 and L6
  logic             s6_valid;
  logic             s6_push;
  logic [NPRED-1:0] s6_match;
  logic [ENTRY-1:0] s6_entry;

  bcr_lane_record #(.NPRED(NPRED)) u_record (
    .clk              (clk),
    .rst_n            (rst_n),
    .hold             (hold),
    .clear            (clear),
    .s5_valid         (s5_valid),
    .s5_cycle         (s5_cycle),
    .s5_time          (s5_time),
    .s5_start         (s5_start),
    .s5_address       (s5_address),
    .s5_data          (s5_data),
    .s5_attributes    (s5_attributes),
    .s5_tag           (s5_tag),
    .s5_beat          (s5_beat),
    .match_address    (match_address),
    .match_attributes (match_attributes),
    .pred_enable      (pred_enable),
    .s6_valid         (s6_valid),
    .s6_push          (s6_push),
    .s6_match         (s6_match),
    .s6_entry         (s6_entry),
    .watermark        (watermark)
  );

  // match FIFO
  logic [ENTRY-1:0] head_entry;

  bcr_match_fifo #(.WIDTH(ENTRY), .DEPTH(FIFO_DEPTH)) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (hold),
    .scan_enable (scan_enable),
    .push        (s6_push),
    .push_data   (s6_entry),
    .pop         (head_pop),
    .head_valid  (head_valid),
    .head_data   (head_entry),
    .count       (fifo_count)
  );

  logic [11:0] head_match;

  assign head_match  = 12'(head_entry[ENTRY-1:172]);
  assign head_record = {2'd0, head_match, 2'(LANE), 4'd0, head_entry[171:0]};

  // trigger flags
  bcr_trigger_pipe #(.NPRED(NPRED)) u_trigger (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (hold),
    .launch    (s6_match),
    .trig_flag (trig_flag)
  );

  // registers
  logic [8:0] open_tenures;

  assign open_tenures = split ? split_open : {4'd0, queue_count};

  bcr_lane_regs #(.NPRED(NPRED), .LANE(LANE)) u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_wr         (reg_wr),
    .reg_rd         (reg_rd),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .split          (split),
    .both_edges     (both_edges),
    .clock_select   (clock_select),
    .address_select (address_select),
    .data_select    (data_select),
    .len_pos        (len_pos),
    .pred_enable    (pred_enable),
    .pred_write     (pred_write),
    .write_data     (write_data),
    .pred_word      (pred_word),
    .count_err_beat (s5_err_beat),
    .count_err_addr (s5_err_addr),
    .count_cycle    (s5_cycle),
    .count_match    (s6_push),
    .count_hit      (s6_match),
    .time_now       (s1_time),
    .open_tenures   (open_tenures)
  );

  // idle, collected in two steps along the band
  // It shows the lane one cycle late, which only matters in the cycle after a
  // transfer, so while the lane is enabled.
  logic west_busy;
  logic lane_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_busy <= 1'b0;
      lane_busy <= 1'b0;
    end else begin
      west_busy <= (tr_valid & tr_ready) | s0_valid | s1_valid | s2_valid;
      lane_busy <= west_busy | table_busy | s5_valid | s6_valid | head_valid;
    end
  end

  assign idle = ~lane_busy;

endmodule
