module bcr_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  output logic        hold,
  output logic        hold_start,

  // table RAM group
  output logic        bist_en_t,
  output logic [7:0]  bist_addr_t,
  output logic        bist_wr_t,
  output logic        bist_rd_t,
  output logic        bist_wdata_t,
  output logic        bist_expect_t,

  // record RAM group
  output logic        bist_en_r,
  output logic [8:0]  bist_addr_r,
  output logic        bist_wr_r,
  output logic        bist_rd_r,
  output logic        bist_wdata_r,
  output logic        bist_expect_r,

  output logic        bist_clear,
  output logic        done,
  input  logic [17:0] fail,
  output logic [17:0] fail_status
);

  typedef enum logic [2:0] {
    IDLE,
    ENTRY,
    MARCH,
    SETTLE,
    RELEASE,
    DONE
  } state_t;

  state_t state;
  state_t state_next;
  logic   aborted;
  logic   table_idle;
  logic   record_idle;

  always_comb begin
    state_next = state;

    case (state)
      IDLE: begin
        if (run) begin
          state_next = ENTRY;
        end
      end

      ENTRY: begin
        state_next = MARCH;
      end

      MARCH: begin
        if (table_idle && record_idle) begin
          state_next = SETTLE;
        end
      end

      // hold falls three cycles after bist_en, because the collar adds a cycle and the RAM allows
      // no access at the edge that samples the change or at the next one
      SETTLE: begin
        state_next = RELEASE;
      end

      RELEASE: begin
        state_next = (run && !aborted) ? DONE : IDLE;
      end

      DONE: begin
        if (!run) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      aborted     <= 1'b0;
      hold        <= 1'b0;
      hold_start  <= 1'b0;
      done        <= 1'b0;
      fail_status <= '0;
    end else begin
      state       <= state_next;
      aborted     <= (state != IDLE) && (state != DONE) && (aborted || !run);
      hold        <= (state_next != IDLE) && (state_next != DONE);
      hold_start  <= state_next == ENTRY;
      done        <= state_next == DONE;
      fail_status <= fail;
    end
  end

  // one pulse clears the lane enables and the collars' fail flags
  assign bist_clear = hold_start;

  // sequencers start together, a cycle after hold rises
  bcr_bist_march #(
    .AW (8)
  ) u_table_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (state == ENTRY),
    .stop        (!run),
    .idle        (table_idle),
    .bist_en     (bist_en_t),
    .bist_addr   (bist_addr_t),
    .bist_wr     (bist_wr_t),
    .bist_rd     (bist_rd_t),
    .bist_wdata  (bist_wdata_t),
    .bist_expect (bist_expect_t)
  );

  bcr_bist_march #(
    .AW (9)
  ) u_record_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (state == ENTRY),
    .stop        (!run),
    .idle        (record_idle),
    .bist_en     (bist_en_r),
    .bist_addr   (bist_addr_r),
    .bist_wr     (bist_wr_r),
    .bist_rd     (bist_rd_r),
    .bist_wdata  (bist_wdata_r),
    .bist_expect (bist_expect_r)
  );

endmodule
