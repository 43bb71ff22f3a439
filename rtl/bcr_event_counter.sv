module bcr_event_counter #(
  parameter bit SATURATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;
  logic        step;

  // a saturating counter stops at all ones
  if (SATURATE) begin : g_saturate
    assign step = count & ~&value;
  end else begin : g_wrap
    assign step = count;
  end

  // Two 16-bit halves keep the carry chain short; the carry into the high half is decided a
  // count ahead. A clear wins over a count in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low      <= '0;
      high     <= '0;
      low_full <= 1'b0;
    end else if (clear) begin
      low      <= '0;
      high     <= '0;
      low_full <= 1'b0;
    end else if (step) begin
      low      <= low + 16'd1;
      high     <= high + 16'(low_full);
      low_full <= low == 16'hFFFE;
    end
  end

  assign value = {high, low};

endmodule
