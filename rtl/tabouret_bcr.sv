module tabouret_bcr #(
  parameter int NPRED = 10
) (
  // core clock and reset
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // transition input, west edge
  input  logic [511:0]           tr_data,
  input  logic [3:0]             tr_valid,
  output logic [3:0]             tr_ready,

  // trigger flags, west edge
  output logic [4*NPRED-1:0]     trig_flag,

  // record output, east edge
  output logic [63:0]            rec_data,
  output logic                   rec_valid,
  output logic                   rec_last,
  input  logic                   rec_ready,

  // AHB-Lite slave, south edge
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [15:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,

  // TAP, south edge
  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   trst_n,

  // scan
  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  // clocks and resets
  logic test_mode;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  bcr_clock_mux u_fabric_clock_mux (
    .clk_func (hclk),
    .clk_test (clk_core),
    .select   (test_mode),
    .clk_out  (fabric_clk)
  );

  bcr_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  bcr_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // register bus and lane control
  logic                reg_wr;
  logic                reg_rd;
  logic [15:2]         reg_addr;
  logic [31:0]         reg_wdata;
  logic [3:0][31:0]    lane_rdata;
  logic [3:0]          lane_enable;
  logic                lane_clear;
  logic [3:0]          lane_idle;
  logic                hold;
  logic                hold_start;

  // lanes to merge
  logic [3:0]          head_valid;
  logic [3:0][191:0]   head_record;
  logic [3:0]          head_pop;
  logic [3:0][31:0]    watermark;

  // self-test buses
  logic                bist_en_t;
  logic [7:0]          bist_addr_t;
  logic                bist_wr_t;
  logic                bist_rd_t;
  logic                bist_wdata_t;
  logic                bist_expect_t;
  logic                bist_en_r;
  logic [8:0]          bist_addr_r;
  logic                bist_wr_r;
  logic                bist_rd_r;
  logic                bist_wdata_r;
  logic                bist_expect_r;
  logic                bist_clear;
  logic [17:0]         bist_fail;

  // lanes
  bcr_lane #(
    .NPRED (NPRED),
    .LANE  (0)
  ) u_lane0 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .tr_data     (tr_data[127:0]),
    .tr_valid    (tr_valid[0]),
    .tr_ready    (tr_ready[0]),
    .trig_flag   (trig_flag[NPRED-1:0]),
    .enable      (lane_enable[0]),
    .clear       (lane_clear),
    .hold        (hold),
    .scan_enable (scan_en),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (lane_rdata[0]),
    .head_valid  (head_valid[0]),
    .head_record (head_record[0]),
    .head_pop    (head_pop[0]),
    .watermark   (watermark[0]),
    .idle        (lane_idle[0]),
    .bist_en     (bist_en_t),
    .bist_addr   (bist_addr_t),
    .bist_wr     (bist_wr_t),
    .bist_rd     (bist_rd_t),
    .bist_wdata  (bist_wdata_t),
    .bist_expect (bist_expect_t),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2:0])
  );

  bcr_lane #(
    .NPRED (NPRED),
    .LANE  (1)
  ) u_lane1 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .tr_data     (tr_data[255:128]),
    .tr_valid    (tr_valid[1]),
    .tr_ready    (tr_ready[1]),
    .trig_flag   (trig_flag[2*NPRED-1:NPRED]),
    .enable      (lane_enable[1]),
    .clear       (lane_clear),
    .hold        (hold),
    .scan_enable (scan_en),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (lane_rdata[1]),
    .head_valid  (head_valid[1]),
    .head_record (head_record[1]),
    .head_pop    (head_pop[1]),
    .watermark   (watermark[1]),
    .idle        (lane_idle[1]),
    .bist_en     (bist_en_t),
    .bist_addr   (bist_addr_t),
    .bist_wr     (bist_wr_t),
    .bist_rd     (bist_rd_t),
    .bist_wdata  (bist_wdata_t),
    .bist_expect (bist_expect_t),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5:3])
  );

  bcr_lane #(
    .NPRED (NPRED),
    .LANE  (2)
  ) u_lane2 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .tr_data     (tr_data[383:256]),
    .tr_valid    (tr_valid[2]),
    .tr_ready    (tr_ready[2]),
    .trig_flag   (trig_flag[3*NPRED-1:2*NPRED]),
    .enable      (lane_enable[2]),
    .clear       (lane_clear),
    .hold        (hold),
    .scan_enable (scan_en),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (lane_rdata[2]),
    .head_valid  (head_valid[2]),
    .head_record (head_record[2]),
    .head_pop    (head_pop[2]),
    .watermark   (watermark[2]),
    .idle        (lane_idle[2]),
    .bist_en     (bist_en_t),
    .bist_addr   (bist_addr_t),
    .bist_wr     (bist_wr_t),
    .bist_rd     (bist_rd_t),
    .bist_wdata  (bist_wdata_t),
    .bist_expect (bist_expect_t),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[8:6])
  );

  bcr_lane #(
    .NPRED (NPRED),
    .LANE  (3)
  ) u_lane3 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .tr_data     (tr_data[511:384]),
    .tr_valid    (tr_valid[3]),
    .tr_ready    (tr_ready[3]),
    .trig_flag   (trig_flag[4*NPRED-1:3*NPRED]),
    .enable      (lane_enable[3]),
    .clear       (lane_clear),
    .hold        (hold),
    .scan_enable (scan_en),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (lane_rdata[3]),
    .head_valid  (head_valid[3]),
    .head_record (head_record[3]),
    .head_pop    (head_pop[3]),
    .watermark   (watermark[3]),
    .idle        (lane_idle[3]),
    .bist_en     (bist_en_t),
    .bist_addr   (bist_addr_t),
    .bist_wr     (bist_wr_t),
    .bist_rd     (bist_rd_t),
    .bist_wdata  (bist_wdata_t),
    .bist_expect (bist_expect_t),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[11:9])
  );

  // merge, record buffer and east output
  logic         merge_valid;
  logic [191:0] merge_record;
  logic         merge_empty;
  logic         buffer_full;
  logic         buffer_almost_full;
  logic [9:0]   buffer_level;
  logic         record_written;
  logic         read_valid;
  logic [191:0] read_record;
  logic         record_done;

  bcr_merge u_merge (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .hold               (hold),
    .lane_enable        (lane_enable),
    .head_valid         (head_valid),
    .head_record        (head_record),
    .watermark          (watermark),
    .head_pop           (head_pop),
    .buffer_full        (buffer_full),
    .buffer_almost_full (buffer_almost_full),
    .out_valid          (merge_valid),
    .out_record         (merge_record),
    .empty              (merge_empty)
  );

  bcr_record_buffer u_record_buffer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .hold        (hold),
    .wr_valid    (merge_valid),
    .wr_record   (merge_record),
    .full        (buffer_full),
    .almost_full (buffer_almost_full),
    .level       (buffer_level),
    .written     (record_written),
    .rd_valid    (read_valid),
    .rd_record   (read_record),
    .record_done (record_done),
    .bist_en     (bist_en_r),
    .bist_addr   (bist_addr_r),
    .bist_wr     (bist_wr_r),
    .bist_rd     (bist_rd_r),
    .bist_wdata  (bist_wdata_r),
    .bist_expect (bist_expect_r),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[17:12])
  );

  bcr_output_stage u_output (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .hold        (hold),
    .rd_valid    (read_valid),
    .rd_record   (read_record),
    .record_done (record_done),
    .rec_data    (rec_data),
    .rec_valid   (rec_valid),
    .rec_last    (rec_last),
    .rec_ready   (rec_ready)
  );

  // register access
  logic         capture;
  logic [15:2]  fabric_addr;
  logic         fabric_write;
  logic         launch;
  logic         finish;
  logic         acknowledge;
  logic         core_ready;
  logic [31:0]  read_data;
  logic         access_start;
  logic [15:2]  access_addr;
  logic         access_write;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;

  bcr_ahb_slave u_ahb (
    .clk          (fabric_clk),
    .rst_n        (fabric_rst_n),
    .hsel         (hsel),
    .haddr        (haddr[15:2]),
    .htrans       (htrans[1]),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .capture      (capture),
    .access_addr  (fabric_addr),
    .access_write (fabric_write),
    .launch       (launch),
    .finish       (finish),
    .acknowledge  (acknowledge),
    .core_ready   (core_ready),
    .read_data    (read_data)
  );

  bcr_reg_crossing u_crossing (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .capture      (capture),
    .fabric_addr  (fabric_addr),
    .fabric_write (fabric_write),
    .fabric_wdata (hwdata),
    .launch       (launch),
    .finish       (finish),
    .acknowledge  (acknowledge),
    .core_ready   (core_ready),
    .read_data    (read_data),
    .core_clk     (clk_core),
    .core_rst_n   (core_rst_n),
    .access_start (access_start),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  bcr_core_regs #(
    .NPRED (NPRED)
  ) u_core_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .access_start   (access_start),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .reg_wr         (reg_wr),
    .reg_rd         (reg_rd),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .lane_rdata     (lane_rdata),
    .lane_enable    (lane_enable),
    .lane_clear     (lane_clear),
    .lane_idle      (lane_idle),
    .merge_empty    (merge_empty),
    .record_written (record_written),
    .buffer_level   (buffer_level),
    .hold           (hold),
    .hold_start     (hold_start)
  );

  // test access port and memory self-test
  logic        bist_run;
  logic        bist_run_core;
  logic        bist_done;
  logic [17:0] bist_fail_status;

  bcr_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail_status)
  );

  bcr_sync u_bist_run_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (bist_run),
    .q     (bist_run_core)
  );

  // fail flags are steady once done is seen in the tck domain
  bcr_bist_ctrl u_bist (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .run           (bist_run_core),
    .hold          (hold),
    .hold_start    (hold_start),
    .bist_en_t     (bist_en_t),
    .bist_addr_t   (bist_addr_t),
    .bist_wr_t     (bist_wr_t),
    .bist_rd_t     (bist_rd_t),
    .bist_wdata_t  (bist_wdata_t),
    .bist_expect_t (bist_expect_t),
    .bist_en_r     (bist_en_r),
    .bist_addr_r   (bist_addr_r),
    .bist_wr_r     (bist_wr_r),
    .bist_rd_r     (bist_rd_r),
    .bist_wdata_r  (bist_wdata_r),
    .bist_expect_r (bist_expect_r),
    .bist_clear    (bist_clear),
    .done          (bist_done),
    .fail          (bist_fail),
    .fail_status   (bist_fail_status)
  );

endmodule
