module bcr_match_fifo #(
  parameter int WIDTH = 182,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             scan_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [4:0]       count
);

  // the head register holds the oldest record, the slots the rest
  localparam int SLOTS = DEPTH - 1;

  logic [WIDTH-1:0] slot [SLOTS];
  logic [3:0]       write_slot;
  logic [3:0]       read_slot;
  logic [4:0]       stored;

  logic take;
  logic to_head;
  logic to_slot;
  logic refill;

  assign take    = pop & head_valid;
  assign to_head = push & (stored == 5'd0) & (~head_valid | take);
  assign to_slot = push & ~to_head;
  assign refill  = take & (stored != 5'd0);

  // slots, written through their own clock gates
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic             gclk;
    logic [WIDTH-1:0] entry;

    bcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (to_slot & (write_slot == 4'(i))),
      .test_enable (scan_enable),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= push_data;
      end
    end

    assign slot[i] = entry;
  end

  // slot pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      stored     <= '0;
    end else if (hold) begin
      write_slot <= '0;
      read_slot  <= '0;
      stored     <= '0;
    end else begin
      if (to_slot) begin
        write_slot <= (write_slot == 4'(SLOTS - 1)) ? 4'd0 : write_slot + 4'd1;
      end
      if (refill) begin
        read_slot <= (read_slot == 4'(SLOTS - 1)) ? 4'd0 : read_slot + 4'd1;
      end
      stored <= stored + {4'd0, to_slot} - {4'd0, refill};
    end
  end

  // head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (refill) begin
      head_data <= slot[read_slot];
    end else if (to_head) begin
      head_data <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      count      <= '0;
    end else if (hold) begin
      head_valid <= 1'b0;
      count      <= '0;
    end else begin
      head_valid <= (head_valid & ~take) | refill | to_head;
      count      <= count + {4'd0, push} - {4'd0, take};
    end
  end

endmodule
