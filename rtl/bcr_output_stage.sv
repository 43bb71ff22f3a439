module bcr_output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,

  input  logic         rd_valid,
  input  logic [191:0] rd_record,
  output logic         record_done,

  output logic [63:0]  rec_data,
  output logic         rec_valid,
  output logic         rec_last,
  input  logic         rec_ready
);

  logic         captured;
  logic         pending;
  logic         load;
  logic         staged_valid;
  logic [191:0] staged;
  logic [127:0] upper;
  logic         upper_ahead;
  logic         load_upper;
  logic         middle;
  logic         move;
  logic         refill;
  logic         ready_valid;
  logic         ready_last;
  logic         ready_middle;
  logic [63:0]  ready_data;
  logic         waiting_valid;
  logic         waiting_last;
  logic         waiting_middle;
  logic [63:0]  waiting_data;

  // rec_ready arrives late in the cycle
  // It selects only the next rec_data and a few control flops. The staging register and the upper beats load on
  // registered conditions, so the record registers do not hang on the port.
  assign move    = rec_valid && rec_ready;
  assign refill  = staged_valid && (!rec_valid || (move && rec_last));

  // staging register, fed by the record buffer's capture flops
  // A record that finds the staging register full waits in the capture flops. The staging register takes the next
  // record in the edge it empties only when the output was idle, which keeps rec_ready off its enable.
  assign pending = rd_valid || captured;
  assign load    = pending && (!staged_valid || !rec_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured     <= 1'b0;
      staged_valid <= 1'b0;
    end else if (hold) begin
      captured     <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      captured     <= pending && !load;
      staged_valid <= load || (staged_valid && !refill);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      staged <= rd_record;
    end
  end

  // upper beats
  // They take the staged record's beats 1 and 2 once the last beat of the record before is showing, and so are
  // ready for the refill whenever it comes.
  assign load_upper = staged_valid && !upper_ahead && (!rec_valid || rec_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_ahead <= 1'b0;
    end else if (hold) begin
      upper_ahead <= 1'b0;
    end else begin
      upper_ahead <= !refill && (upper_ahead || load_upper);
    end
  end

  always_ff @(posedge clk) begin
    if (load_upper) begin
      upper <= staged[191:64];
    end
  end

  // east output register
  // Both next states are formed from registers, and rec_ready only picks one of them.
  always_comb begin
    ready_valid  = staged_valid || (rec_valid && !rec_last);
    ready_last   = rec_valid && !rec_last && middle;
    ready_middle = rec_valid && !rec_last && !middle;
    if (staged_valid && (!rec_valid || rec_last)) begin
      ready_data = staged[63:0];
    end else if (rec_valid && !rec_last) begin
      ready_data = middle ? upper[127:64] : upper[63:0];
    end else begin
      ready_data = rec_data;
    end

    waiting_valid  = rec_valid || staged_valid;
    waiting_last   = rec_valid && rec_last;
    waiting_middle = rec_valid && middle;
    waiting_data   = (staged_valid && !rec_valid) ? staged[63:0] : rec_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid   <= 1'b0;
      rec_last    <= 1'b0;
      middle      <= 1'b0;
      rec_data    <= '0;
      record_done <= 1'b0;
    end else if (hold) begin
      rec_valid   <= 1'b0;
      rec_last    <= 1'b0;
      middle      <= 1'b0;
      record_done <= 1'b0;
    end else begin
      record_done <= move && rec_last;
      rec_valid   <= rec_ready ? ready_valid : waiting_valid;
      rec_last    <= rec_ready ? ready_last : waiting_last;
      middle      <= rec_ready ? ready_middle : waiting_middle;
      rec_data    <= rec_ready ? ready_data : waiting_data;
    end
  end

endmodule
