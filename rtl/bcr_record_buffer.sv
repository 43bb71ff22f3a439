module bcr_record_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,

  input  logic         wr_valid,
  input  logic [191:0] wr_record,
  output logic         full,
  output logic         almost_full,
  output logic [9:0]   level,
  output logic         written,

  output logic         rd_valid,
  output logic [191:0] rd_record,
  input  logic         record_done,

  input  logic         bist_en,
  input  logic [8:0]   bist_addr,
  input  logic         bist_wr,
  input  logic         bist_rd,
  input  logic         bist_wdata,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [5:0]   bist_fail
);

  logic         write_q;
  logic [8:0]   write_addr_q;
  logic [191:0] write_data_q;
  logic [8:0]   fill_ptr;
  logic [9:0]   commit_ptr;
  logic [9:0]   read_ptr;
  logic         read_q;
  logic [8:0]   read_addr_q;
  logic         fetch_q;
  logic [1:0]   outstanding;
  logic         readable;
  logic         issue;
  logic         accept;
  logic [9:0]   level_next;

  assign accept = wr_valid && !hold;

  // write register beside the RAM column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q      <= 1'b0;
      write_addr_q <= '0;
      fill_ptr     <= '0;
      commit_ptr   <= '0;
    end else if (hold) begin
      write_q      <= 1'b0;
      write_addr_q <= '0;
      fill_ptr     <= '0;
      commit_ptr   <= '0;
    end else begin
      write_q      <= accept;
      write_addr_q <= fill_ptr;
      fill_ptr     <= fill_ptr + 9'(accept);
      commit_ptr   <= commit_ptr + 10'(write_q);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_data_q <= wr_record;
    end
  end

  assign written = write_q;

  // level counts from the merge's output to the last beat at the east edge
  // The merge stops on it, so the RAM never holds more than 512 records that are not yet read, and a write never
  // meets an unread entry.
  assign level_next = level + 10'(accept) - 10'(record_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level       <= '0;
      full        <= 1'b0;
      almost_full <= 1'b0;
    end else if (hold) begin
      level       <= '0;
      full        <= 1'b0;
      almost_full <= 1'b0;
    end else begin
      level       <= level_next;
      full        <= level_next == 10'd512;
      almost_full <= level_next == 10'd511;
    end
  end

  // reads
  // A record becomes readable in the cycle after its RAM write, so it is read two edges after it is written at the
  // earliest. Three credits cover the capture flops and the output stage's two record registers. The capture flops
  // can hold a record, because the RAM keeps its read data until the next read, and no read is issued while they do.
  assign readable = commit_ptr != read_ptr;
  assign issue    = readable && (outstanding != 2'd3) && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q      <= 1'b0;
      read_addr_q <= '0;
      read_ptr    <= '0;
      fetch_q     <= 1'b0;
      rd_valid    <= 1'b0;
      outstanding <= '0;
    end else if (hold) begin
      read_q      <= 1'b0;
      read_addr_q <= '0;
      read_ptr    <= '0;
      fetch_q     <= 1'b0;
      rd_valid    <= 1'b0;
      outstanding <= '0;
    end else begin
      read_q      <= issue;
      read_addr_q <= read_ptr[8:0];
      read_ptr    <= read_ptr + 10'(issue);
      fetch_q     <= read_q;
      rd_valid    <= fetch_q;
      outstanding <= outstanding + 2'(issue) - 2'(record_done);
    end
  end

  // RAM slices, 32 bits each
  bcr_record_ram u_slice0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .func_hold   (hold),
    .wr_en       (write_q),
    .wr_addr     (write_addr_q),
    .wr_data     (write_data_q[31:0]),
    .rd_en       (read_q),
    .rd_addr     (read_addr_q),
    .rd_data     (rd_record[31:0]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  bcr_record_ram u_slice1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .func_hold   (hold),
    .wr_en       (write_q),
    .wr_addr     (write_addr_q),
    .wr_data     (write_data_q[63:32]),
    .rd_en       (read_q),
    .rd_addr     (read_addr_q),
    .rd_data     (rd_record[63:32]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  bcr_record_ram u_slice2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .func_hold   (hold),
    .wr_en       (write_q),
    .wr_addr     (write_addr_q),
    .wr_data     (write_data_q[95:64]),
    .rd_en       (read_q),
    .rd_addr     (read_addr_q),
    .rd_data     (rd_record[95:64]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  bcr_record_ram u_slice3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .func_hold   (hold),
    .wr_en       (write_q),
    .wr_addr     (write_addr_q),
    .wr_data     (write_data_q[127:96]),
    .rd_en       (read_q),
    .rd_addr     (read_addr_q),
    .rd_data     (rd_record[127:96]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  bcr_record_ram u_slice4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .func_hold   (hold),
    .wr_en       (write_q),
    .wr_addr     (write_addr_q),
    .wr_data     (write_data_q[159:128]),
    .rd_en       (read_q),
    .rd_addr     (read_addr_q),
    .rd_data     (rd_record[159:128]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  bcr_record_ram u_slice5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .func_hold   (hold),
    .wr_en       (write_q),
    .wr_addr     (write_addr_q),
    .wr_data     (write_data_q[191:160]),
    .rd_en       (read_q),
    .rd_addr     (read_addr_q),
    .rd_data     (rd_record[191:160]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

endmodule
