module bcr_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [15:2] haddr,
  input  logic [1:1]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        capture,
  output logic [15:2] access_addr,
  output logic        access_write,
  output logic        launch,
  output logic        finish,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    PEND,
    WAIT,
    ERROR1,
    ERROR2
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       start;
  logic [2:0] size_q;
  logic       complete;

  // address phase, taken straight from the pins
  assign start = hsel && htrans[1] && hready;

  // address phase registers at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_addr  <= '0;
      access_write <= 1'b0;
      size_q       <= '0;
    end else if (start) begin
      access_addr  <= haddr;
      access_write <= hwrite;
      size_q       <= hsize;
    end
  end

  // An access waits in PEND while the acknowledge of the one before is still high. A core reset ends it with
  // ERROR, and the request is dropped at once so that the core cannot take it when its reset ends.
  always_comb begin
    state_next = state;
    launch     = 1'b0;
    finish     = 1'b0;
    complete   = 1'b0;

    case (state)
      IDLE, ERROR2: begin
        state_next = start ? DECIDE : IDLE;
      end

      DECIDE: begin
        if ((size_q != 3'b010) || !core_ready) begin
          state_next = ERROR1;
        end else if (acknowledge) begin
          state_next = PEND;
        end else begin
          state_next = WAIT;
          launch     = 1'b1;
        end
      end

      PEND: begin
        if (!core_ready) begin
          state_next = ERROR1;
        end else if (!acknowledge) begin
          state_next = WAIT;
          launch     = 1'b1;
        end
      end

      WAIT: begin
        if (!core_ready) begin
          state_next = ERROR1;
          finish     = 1'b1;
        end else if (acknowledge) begin
          state_next = IDLE;
          finish     = 1'b1;
          complete   = 1'b1;
        end
      end

      ERROR1: begin
        state_next = ERROR2;
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign capture = state == DECIDE;

  // response registers at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else begin
      state     <= state_next;
      hreadyout <= (state_next == IDLE) || (state_next == ERROR2);
      hresp     <= (state_next == ERROR1) || (state_next == ERROR2);
      if (complete && !access_write) begin
        hrdata <= read_data;
      end
    end
  end

endmodule
