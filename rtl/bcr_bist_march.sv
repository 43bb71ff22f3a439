module bcr_bist_march #(
  parameter int AW = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic          stop,
  output logic          idle,

  output logic          bist_en,
  output logic [AW-1:0] bist_addr,
  output logic          bist_wr,
  output logic          bist_rd,
  output logic          bist_wdata,
  output logic          bist_expect
);

  // elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ENABLE,
    SETTLE,
    MARCH,
    STOP
  } state_t;

  state_t        state;
  state_t        state_next;
  logic [2:0]    element;
  logic [2:0]    element_next;
  logic          phase;
  logic          phase_next;
  logic [AW-1:0] addr_next;
  logic          two_ops;
  logic          down;
  logic          next_down;
  logic          last_addr;
  logic          write_next;
  logic          read_value_next;

  assign two_ops   = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down      = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign last_addr = down ? (bist_addr == '0) : (bist_addr == '1);

  always_comb begin
    state_next   = state;
    element_next = element;
    phase_next   = phase;
    addr_next    = bist_addr;

    case (state)
      IDLE: begin
        if (start) begin
          state_next = ENABLE;
        end
      end

      // bist_en rises two cycles before the first access and falls two cycles after the last,
      // which keeps accesses off the RAM edges next to a BIST_EN change
      ENABLE: begin
        state_next = stop ? STOP : SETTLE;
      end

      SETTLE: begin
        if (stop) begin
          state_next = STOP;
        end else begin
          state_next   = MARCH;
          element_next = '0;
          phase_next   = 1'b0;
          addr_next    = '0;
        end
      end

      MARCH: begin
        if (stop) begin
          state_next = STOP;
        end else if (two_ops && !phase) begin
          phase_next = 1'b1;
        end else if (!last_addr) begin
          phase_next = 1'b0;
          addr_next  = down ? bist_addr - 1'b1 : bist_addr + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          state_next = STOP;
        end else begin
          element_next = element + 3'd1;
          phase_next   = 1'b0;
          addr_next    = next_down ? '1 : '0;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // the first operation of an element is its read, except in the opening w0
  assign write_next      = (element_next == 3'd0) || phase_next;
  assign read_value_next = (element_next == 3'd2) || (element_next == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      phase       <= 1'b0;
      bist_addr   <= '0;
      bist_en     <= 1'b0;
      bist_wr     <= 1'b0;
      bist_rd     <= 1'b0;
      bist_wdata  <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      state       <= state_next;
      element     <= element_next;
      phase       <= phase_next;
      bist_addr   <= addr_next;
      bist_en     <= state_next != IDLE;
      bist_wr     <= (state_next == MARCH) && write_next;
      bist_rd     <= (state_next == MARCH) && !write_next;
      bist_wdata  <= !read_value_next && (element_next != 3'd0);
      bist_expect <= read_value_next;
    end
  end

  assign idle = state == IDLE;

endmodule
