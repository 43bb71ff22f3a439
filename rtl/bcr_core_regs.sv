module bcr_core_regs #(
  parameter int NPRED = 10
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            access_start,
  input  logic [15:2]     access_addr,
  input  logic            access_write,
  input  logic [31:0]     access_wdata,
  output logic            access_done,
  output logic [31:0]     access_rdata,

  output logic            reg_wr,
  output logic            reg_rd,
  output logic [15:2]     reg_addr,
  output logic [31:0]     reg_wdata,
  input  logic [3:0][31:0] lane_rdata,

  output logic [3:0]      lane_enable,
  output logic            lane_clear,
  input  logic [3:0]      lane_idle,
  input  logic            merge_empty,

  input  logic            record_written,
  input  logic [9:0]      buffer_level,

  input  logic            hold,
  input  logic            hold_start
);

  localparam logic [31:0] ID_VALUE = {16'h0BC2, 8'h01, 8'(NPRED)};

  localparam logic [11:0] ID_ADDR      = 12'h000;
  localparam logic [11:0] CTRL_ADDR    = 12'h004;
  localparam logic [11:0] STATUS_ADDR  = 12'h008;
  localparam logic [11:0] RECORDS_ADDR = 12'h00C;

  logic        global_range;
  logic        write_ctrl;
  logic        write_status;
  logic        write_records;
  logic        sets_enable;
  logic        enable_allowed;
  logic        drained;
  logic        rejected;
  logic        buffer_empty;
  logic        buffer_full;
  logic [31:0] records;
  logic [31:0] status_value;
  logic [31:0] local_value;
  logic [31:0] local_q1;
  logic [31:0] local_q2;
  logic [1:0]  read_pipe;

  // register bus, one access at a time
  // The lanes register the bus at their inputs and return read data two cycles after reg_rd, so the global
  // registers are delayed to match and every source is ORed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_wr    <= 1'b0;
      reg_rd    <= 1'b0;
      reg_addr  <= '0;
      reg_wdata <= '0;
      read_pipe <= '0;
    end else begin
      reg_wr    <= access_start && access_write;
      reg_rd    <= access_start && !access_write;
      read_pipe <= {read_pipe[0], reg_wr || reg_rd};
      if (access_start) begin
        reg_addr  <= access_addr;
        reg_wdata <= access_wdata;
      end
    end
  end

  assign access_done = read_pipe[1];

  always_comb begin
    access_rdata = local_q2;
    for (int k = 0; k < 4; k++) begin
      access_rdata = access_rdata | lane_rdata[k];
    end
  end

  // global register decode
  assign global_range  = reg_addr[15:12] == 4'd0;
  assign write_ctrl    = reg_wr && global_range && ({reg_addr[11:2], 2'b00} == CTRL_ADDR);
  assign write_status  = reg_wr && global_range && ({reg_addr[11:2], 2'b00} == STATUS_ADDR);
  assign write_records = reg_wr && global_range && ({reg_addr[11:2], 2'b00} == RECORDS_ADDR);

  // lane enables
  // Enables may be set only from all zero, with the lanes drained and no self-test, and that write also clears the
  // lanes' time state. Any other write that sets a bit is dropped whole.
  assign sets_enable    = |(reg_wdata[3:0] & ~lane_enable);
  assign enable_allowed = (lane_enable == 4'd0) && drained && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
      lane_clear  <= 1'b0;
      rejected    <= 1'b0;
    end else begin
      lane_clear <= write_ctrl && sets_enable && enable_allowed && !hold_start;

      if (hold_start) begin
        lane_enable <= '0;
      end else if (write_ctrl && (!sets_enable || enable_allowed)) begin
        lane_enable <= reg_wdata[3:0];
      end

      if (write_ctrl && sets_enable && !enable_allowed) begin
        rejected <= 1'b1;
      end else if (write_status && reg_wdata[1]) begin
        rejected <= 1'b0;
      end
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= (&lane_idle) && merge_empty;
    end
  end

  assign buffer_empty = buffer_level == 10'd0;
  assign buffer_full  = buffer_level == 10'd512;

  assign status_value = {6'd0, buffer_level, 11'd0, buffer_full, buffer_empty, hold, rejected, drained};

  // records written into the record buffer; a write clears and wins over a count
  bcr_event_counter u_records (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write_records),
    .count (record_written),
    .value (records)
  );

  // read data of the global registers
  always_comb begin
    local_value = '0;
    if (reg_rd && global_range) begin
      case ({reg_addr[11:2], 2'b00})
        ID_ADDR:      local_value = ID_VALUE;
        CTRL_ADDR:    local_value = {28'd0, lane_enable};
        STATUS_ADDR:  local_value = status_value;
        RECORDS_ADDR: local_value = records;
        default:      local_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_q1 <= '0;
      local_q2 <= '0;
    end else begin
      local_q1 <= local_value;
      local_q2 <= local_q1;
    end
  end

endmodule
