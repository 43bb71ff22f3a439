module bcr_reg_crossing (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        capture,
  input  logic [15:2] fabric_addr,
  input  logic        fabric_write,
  input  logic [31:0] fabric_wdata,
  input  logic        launch,
  input  logic        finish,
  output logic        acknowledge,
  output logic        core_ready,
  output logic [31:0] read_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_start,
  output logic [15:2] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic request;
  logic request_core;
  logic busy;
  logic ack;

  // held access, no reset
  // Neither reset may disturb these while the core takes them, so a write lands whole or not at all. The data
  // register is also the input register of hwdata.
  always_ff @(posedge fabric_clk) begin
    if (capture) begin
      access_addr  <= fabric_addr;
      access_write <= fabric_write;
      access_wdata <= fabric_wdata;
    end
  end

  // request, fabric side
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  bcr_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // core side, four-phase
  assign access_start = request_core && !busy && !ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      ack  <= 1'b0;
    end else begin
      if (access_start) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      if (busy && access_done && request_core) begin
        ack <= 1'b1;
      end else if (!request_core) begin
        ack <= 1'b0;
      end
    end
  end

  // read snapshot, no reset
  always_ff @(posedge core_clk) begin
    if (busy && access_done) begin
      read_data <= access_rdata;
    end
  end

  bcr_sync u_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (ack),
    .q     (acknowledge)
  );

  // core ready
  // The core's own reset level crosses, without an extra register, so the fabric sees the core ready within two
  // fabric cycles of its reset synchronizer releasing. The synchronizer has no reset, so it still follows the core
  // while the fabric is in reset and is right from the fabric's first cycle.
  bcr_sync u_core_ready_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_ready)
  );

endmodule
