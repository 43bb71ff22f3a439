module bcr_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        test_mode,
  output logic        bist_run,
  input  logic        bist_done,
  input  logic [17:0] bist_fail
);

  // The synchronizer of the self-test done flag belongs to the TAP controller, so that no tck
  // flop stands on a scan chain and every chain shifts on clk_core alone.
  logic bist_done_sync;

  bcr_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (bist_done_sync)
  );

  localparam logic [3:0]  IR_CAPTURE  = 4'b0101;
  localparam logic [3:0]  IDCODE      = 4'b0001;
  localparam logic [3:0]  SCAN_MODE   = 4'b0010;
  localparam logic [3:0]  BIST_CTRL   = 4'b0011;
  localparam logic [3:0]  BIST_STATUS = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h10BC2001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        length_19;
  logic        length_1;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // instruction and test mode change on the falling edge, as 1149.1 requires
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      test_mode   <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      test_mode   <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode   <= ir_shift == SCAN_MODE;
    end
  end

  // data registers share one shifter, 32, 19 or 1 bits long
  assign length_19 = instruction == BIST_STATUS;
  assign length_1  = (instruction != IDCODE) && !length_19;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      dr_shift <= IDCODE_VALUE;
        BIST_CTRL:   dr_shift <= {31'd0, bist_run};
        BIST_STATUS: dr_shift <= {13'd0, bist_fail & {18{bist_done_sync}}, bist_done_sync};
        default:     dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift[31]    <= tdi;
      dr_shift[30:19] <= dr_shift[31:20];
      dr_shift[18]    <= length_19 ? tdi : dr_shift[19];
      dr_shift[17:1]  <= dr_shift[18:2];
      dr_shift[0]     <= length_1 ? tdi : dr_shift[1];
    end
  end

  // BIST start level
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_run <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == BIST_CTRL)) begin
      bist_run <= dr_shift[0];
    end
  end

  // tdo launches on the falling edge and is low outside the shift states
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
