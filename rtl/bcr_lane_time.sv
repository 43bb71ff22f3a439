module bcr_lane_time (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         clear,
  input  logic         both_edges,
  input  logic [2:0]   clock_select,
  input  logic [2:0]   address_select,
  input  logic [2:0]   data_select,
  input  logic [3:0]   len_pos,

  input  logic         s0_valid,
  input  logic [127:0] s0_data,

  output logic         s1_valid,
  output logic [31:0]  s1_time,
  output logic [31:0]  s1_address,
  output logic [63:0]  s1_data,
  output logic [15:0]  s1_attributes,
  output logic [3:0]   s1_length,
  output logic         s1_addr_qual,
  output logic         s1_data_qual
);

  logic [15:0] delta;
  logic [7:0]  tag;
  logic [7:0]  strobe;
  logic [7:0]  last_strobe;
  logic        bus_edge;
  logic [19:0] attribute_span;

  assign delta  = s0_data[15:0];
  assign tag    = s0_data[119:112];
  assign strobe = s0_data[127:120];

  // a double-data-rate bus, or a front end that toggles the line once a bus clock
  assign bus_edge = both_edges ? (strobe[clock_select] ^ last_strobe[clock_select]) : (strobe[clock_select] & ~last_strobe[clock_select]);

  // bits above the attributes read as zero
  assign attribute_span = {4'd0, strobe, tag};

  // time and strobe history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_time     <= '0;
      last_strobe <= '0;
    end else if (clear) begin
      s1_time     <= '0;
      last_strobe <= '0;
    end else if (s0_valid) begin
      s1_time     <= s1_time + {16'd0, delta};
      last_strobe <= strobe;
    end
  end

  // L1 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid & ~hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_address    <= '0;
      s1_data       <= '0;
      s1_attributes <= '0;
      s1_length     <= '0;
      s1_addr_qual  <= 1'b0;
      s1_data_qual  <= 1'b0;
    end else if (s0_valid) begin
      s1_address    <= s0_data[47:16];
      s1_data       <= s0_data[111:48];
      s1_attributes <= {strobe, tag};
      s1_length     <= attribute_span[{1'b0, len_pos} +: 4];
      s1_addr_qual  <= bus_edge & strobe[address_select];
      s1_data_qual  <= bus_edge & strobe[data_select];
    end
  end

endmodule
