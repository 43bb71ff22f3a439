module bcr_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import bcr_tb_pkg::*;

  // clocks and resets
  real period_ns;
  logic clk_core;
  logic hclk;
  logic tck;
  logic rst_core_n;
  logic hresetn;
  logic trst_n;

  // west edge
  logic [511:0] tr_data;
  logic [3:0] tr_valid;
  logic [3:0] tr_ready;
  logic [FLAGS-1:0] trig_flag;

  // east edge
  logic [63:0] rec_data;
  logic rec_valid;
  logic rec_last;
  logic rec_ready;

  // ahb
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  // tap and scan
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tabouret_bcr dut (
    .clk_core (clk_core),
    .rst_core_n (rst_core_n),
    .tr_data (tr_data),
    .tr_valid (tr_valid),
    .tr_ready (tr_ready),
    .trig_flag (trig_flag),
    .rec_data (rec_data),
    .rec_valid (rec_valid),
    .rec_last (rec_last),
    .rec_ready (rec_ready),
    .hclk (hclk),
    .hresetn (hresetn),
    .hsel (hsel),
    .haddr (haddr),
    .htrans (htrans),
    .hwrite (hwrite),
    .hsize (hsize),
    .hwdata (hwdata),
    .hready (hready),
    .hreadyout (hreadyout),
    .hrdata (hrdata),
    .hresp (hresp),
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo),
    .trst_n (trst_n),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // one slave on the bus
  assign hready = hreadyout;

  // clock phases are chosen so that no two edges ever meet
  initial begin
    period_ns = 7.692;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    #0.370;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    #3.101;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    tck = 1'b0;
    #11.701;
    forever #25.0 tck = ~tck;
  end

  longint cyc = 0;

  always @(posedge clk_core) cyc <= cyc + 1;

  string test_name;
  int errors = 0;
  int max_errors = 1;
  longint watchdog_ns = 3_000_000;

  function automatic void fail(string why);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %s: %s at %t", test_name, why, $realtime);
      $error("%s", why);
      $finish;
    end else begin
      $display("ERROR: %s: %s at %t", test_name, why, $realtime);
    end
  endfunction

  function automatic void note(string text);
    $display("%s: %s", test_name, text);
  endfunction

  // scoreboard state
  lane_model model [LANES];
  lane_agent agent [LANES];
  record_fifo expect_q [LANES];
  record_fifo made_log [LANES];
  edge_fifo flag_q [FLAGS];
  bit [3:0] enabled = 0;
  bit monitor_on = 0;
  bit lossy = 0;
  bit relaxed = 0;
  bit quiet = 0;
  bit enable_watch = 0;
  longint records_out = 0;
  longint flags_seen = 0;

  // records read from the model vectors, compared in order when file_mode is set
  bit file_mode = 0;
  bit [192:0] file_expect [0:4095];
  int file_index = 0;

  // transition source, one step a record for every lane
  typedef struct packed {
    bit [3:0] present;
    bit [3:0][127:0] record;
  } step_t;

  step_t step_q [$];
  step_t step_now;
  bit [3:0] step_taken = 0;
  bit step_live = 0;
  longint offered [LANES];
  longint accepted [LANES];
  longint refused = 0;
  longint first_offer = -1;
  longint last_transfer = 0;
  bit garbage_idle = 0;
  bit [3:0] leaving = 0;
  bit [3:0] gone = 0;

  knobs_t knobs [LANES];
  bit [31:0] base_time = 0;
  int gap_min = 1;
  int gap_max = 16;
  bit equal_times = 0;
  int absent_run [LANES];

  // source rule checks
  bit [31:0] src_time [LANES];
  duty_list duty [LANES];

  function automatic void take(int k, transition_t r, longint edge_index);
    cycle_t made [$];
    model[k].take(r, made);
    foreach (made[i]) begin
      made_log[k].put(made[i]);
      if (made[i].match != 0) begin
        expect_q[k].put(made[i]);
        for (int p = 0; p < NPRED; p++) begin
          if (made[i].match[p]) flag_q[k * NPRED + p].put(edge_index);
        end
      end
    end
    src_time[k] = model[k].now;
  endfunction

  function automatic void source_rules(bit [3:0] moved, longint edge_index);
    bit stalled = 0;
    for (int k = 0; k < LANES; k++) begin
      if (enabled[k] && tr_ready[k] !== 1'b1) stalled = 1;
    end
    for (int j = 0; j < LANES; j++) begin
      if (!moved[j] || !enabled[j]) continue;
      for (int i = 0; i < LANES; i++) begin
        if (i == j || !enabled[i]) continue;
        if (int'(src_time[i] - src_time[j]) < 0) duty[i].put(src_time[j], edge_index + 4);
      end
    end
    for (int i = 0; i < LANES; i++) begin
      bit [31:0] stamp;
      if (duty[i].overdue(src_time[i], enabled[i], stalled, edge_index, stamp)) begin
        fail($sformatf("source rule 2: lane %0d has no record at time %h or later within 4 cycles", i, stamp));
      end
      for (int j = i + 1; j < LANES; j++) begin
        int gap = int'(src_time[i] - src_time[j]);
        if (enabled[i] && enabled[j] && (gap >= 2 ** 30 || gap <= -(2 ** 30))) begin
          fail($sformatf("source rule 3: lanes %0d and %0d are %0d ticks apart", i, j, gap));
        end
      end
    end
  endfunction

  // tr_ready of one lane against the credit rule, while the count of its match FIFO is known and steady
  int credit_lane = -1;
  int credit_fifo = 0;
  bit [7:0] credit_history = 0;
  bit credit_armed = 0;
  bit credit_expect = 0;
  longint credit_refusals = 0;

  function automatic void credit_step(bit moved);
    bit ready = tr_ready[credit_lane] === 1'b1;
    if (credit_armed && ready != credit_expect) begin
      fail($sformatf("tr_ready[%0d] is %b with %0d records in the match FIFO and %0d transfers over the last 8 edges, expected %b",
                     credit_lane, ready, credit_fifo, $countones(credit_history), credit_expect));
    end
    if (!ready) credit_refusals++;
    credit_expect = credit_fifo + $countones(credit_history) + int'(ready) <= 15;
    credit_armed = 1;
    credit_history = {credit_history[6:0], moved};
  endfunction

  always @(negedge clk_core) begin : feeder
    bit [3:0] moved;
    moved = 0;
    if (!step_live || (step_taken & step_now.present) == step_now.present) begin
      step_live = 0;
      if (step_q.size() > 0) begin
        step_now = step_q.pop_front();
        step_now.present &= ~gone;
        step_taken = 0;
        step_live = 1;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      // a lane being disabled is dropped from the source once it stops accepting
      if (step_live && step_now.present[k] && !step_taken[k] && leaving[k] && tr_ready[k] !== 1'b1) begin
        step_taken[k] = 1;
        gone[k] = 1;
      end
      if (step_live && step_now.present[k] && !step_taken[k]) begin
        tr_valid[k] = 1'b1;
        tr_data[128 * k +: 128] = step_now.record[k];
        offered[k]++;
        if (first_offer < 0) first_offer = cyc + 1;
        if (tr_ready[k] === 1'b1) begin
          step_taken[k] = 1;
          accepted[k]++;
          moved[k] = 1;
          last_transfer = cyc + 1;
          take(k, step_now.record[k], cyc + 1);
        end else begin
          refused++;
          if (tr_ready[k] !== 1'b0 && monitor_on) fail($sformatf("tr_ready[%0d] unknown", k));
        end
      end else begin
        tr_valid[k] = 1'b0;
        if (garbage_idle) tr_data[128 * k +: 128] = {rand64(), rand64()};
      end
    end
    if (monitor_on) source_rules(moved, cyc + 1);
    if (credit_lane >= 0) credit_step(moved[credit_lane]);
  end

  function automatic void feed_abort();
    step_q.delete();
    step_live = 0;
    step_taken = 0;
    for (int k = 0; k < LANES; k++) duty[k].clear();
  endfunction

  // trigger flags: every predicted flag must come 9 edges after its transfer edge
  always @(negedge clk_core) begin : flag_monitor
    if (monitor_on) begin
      for (int b = 0; b < FLAGS; b++) begin
        if (trig_flag[b] === 1'b1) begin
          flags_seen++;
          if (flag_q[b].size() == 0) begin
            fail($sformatf("trig_flag[%0d] (lane %0d predicate %0d) high with no matching record", b, b / NPRED, b % NPRED));
          end else begin
            longint delay;
            delay = cyc - flag_q[b].head();
            flag_q[b].drop();
            if (delay > 11) fail($sformatf("trigger latency %0d cycles on trig_flag[%0d] is over 11", delay, b));
            else if (delay != 9) fail($sformatf("trigger latency %0d cycles on trig_flag[%0d], specified 9", delay, b));
          end
        end else if (trig_flag[b] !== 1'b0) begin
          fail($sformatf("trig_flag[%0d] unknown", b));
        end
        while (flag_q[b].size() > 0 && cyc - flag_q[b].head() > 11) begin
          if (!lossy) begin
            fail($sformatf("trig_flag[%0d] missing for the record transferred at cycle %0d (latency over 11)", b, flag_q[b].head()));
          end
          flag_q[b].drop();
        end
      end
    end
  end

  // record output
  int ready_mode = 1;
  int beat_allowance = 0;
  int beat_index = 0;
  bit [191:0] assembly;
  bit last_valid = 0;
  bit last_moved = 0;
  bit [63:0] last_data;
  bit last_last;
  longint beats_moved = 0;

  function automatic void check_record(bit [191:0] got);
    int pick = -1;
    records_out++;
    if (file_mode) begin
      if (file_expect[file_index][192]) begin
        fail($sformatf("record %0d beyond the expected file: %s", file_index, cycle_text(got)));
      end else if (got !== file_expect[file_index][191:0]) begin
        fail($sformatf("record %0d: got %s, file expects %s", file_index, cycle_text(got), cycle_text(file_expect[file_index][191:0])));
      end
      file_index++;
    end
    if (relaxed) begin
      pick = int'(got[177:176]);
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (expect_q[k].size() > 0 && (pick < 0 || earlier(expect_q[k].head(), expect_q[pick].head()))) pick = k;
      end
    end
    if (pick < 0 || expect_q[pick].size() == 0) begin
      fail($sformatf("record %0d not expected: %s", records_out, cycle_text(got)));
      return;
    end
    if (got !== expect_q[pick].head()) begin
      fail($sformatf("record %0d: got %s, expected %s", records_out, cycle_text(got), cycle_text(expect_q[pick].head())));
      return;
    end
    expect_q[pick].drop();
  endfunction

  always @(negedge clk_core) begin : output_monitor
    bit ready;
    bit moved;
    case (ready_mode)
      0: ready = 1'b0;
      2: ready = !rec_ready;
      3: ready = chance(500);
      4: ready = beat_allowance > 0;
      default: ready = 1'b1;
    endcase
    rec_ready = ready;
    moved = 0;
    if (monitor_on) begin
      if (last_valid && !last_moved && !lossy && !quiet) begin
        if (rec_valid !== 1'b1 || rec_data !== last_data || rec_last !== last_last) begin
          fail("rec_valid, rec_data or rec_last changed before the beat moved");
        end
      end
      if (rec_valid === 1'b1) begin
        moved = ready;
        if (moved) begin
          if (rec_last !== (beat_index == 2)) fail($sformatf("rec_last is %b on beat %0d of a record", rec_last, beat_index));
          assembly[64 * beat_index +: 64] = rec_data;
          beat_index++;
          beats_moved++;
          if (ready_mode == 4) beat_allowance--;
          if (beat_index == 3) begin
            beat_index = 0;
            check_record(assembly);
          end
        end
      end else if (rec_valid !== 1'b0) begin
        fail("rec_valid unknown");
      end
    end
    last_valid = rec_valid === 1'b1;
    last_moved = moved;
    last_data = rec_data;
    last_last = rec_last;
  end

  // ports that must be low, and lanes that must not accept
  always @(negedge clk_core) begin : port_watch
    if (quiet) check_quiet("");
    if (enable_watch) begin
      for (int k = 0; k < LANES; k++) begin
        if (!enabled[k] && tr_ready[k] !== 1'b0) fail($sformatf("tr_ready[%0d] high while the lane is disabled", k));
      end
    end
  end

  function automatic void check_quiet(string when);
    if (tr_ready !== 4'b0 || rec_valid !== 1'b0 || trig_flag !== '0) begin
      fail($sformatf("ports not low%s: tr_ready %b rec_valid %b trig_flag %h", when, tr_ready, rec_valid, trig_flag));
    end
  endfunction

  function automatic int pending_records();
    int n = 0;
    for (int k = 0; k < LANES; k++) n += expect_q[k].size();
    return n;
  endfunction

  function automatic void forget_expectations();
    for (int k = 0; k < LANES; k++) expect_q[k].clear();
    for (int b = 0; b < FLAGS; b++) flag_q[b].clear();
    beat_index = 0;
  endfunction

  // ahb master
  typedef struct {
    bit write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [2:0] size;
    bit [1:0] trans;
    bit select;
    int id;
  } ahb_req_t;

  typedef struct {
    bit [31:0] rdata;
    bit error;
    int waits;
    bit cut;
    realtime done_at;
  } ahb_rsp_t;

  ahb_req_t ahb_q [$];
  ahb_rsp_t ahb_rsp [int];
  int ahb_ids = 0;
  ahb_req_t data_phase;
  bit dp_live = 0;
  int dp_waits = 0;
  bit dp_error = 0;
  bit wdata_due = 0;
  bit [31:0] wdata_next;
  bit ahb_check = 0;
  int ahb_wait_min = 1000;
  int ahb_wait_max = 0;
  int ahb_wait_limit = 40;

  always @(negedge hclk) begin : ahb_master
    if (hresetn !== 1'b1) begin
      if (ahb_check && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b during hresetn", hreadyout, hresp));
      end
      if (dp_live) ahb_rsp[data_phase.id] = '{32'h0, 1'b0, dp_waits, 1'b1, $realtime};
      dp_live = 0;
      wdata_due = 0;
      hsel = 1'b0;
      htrans = 2'b00;
    end else begin
      if (wdata_due) begin
        hwdata = wdata_next;
        wdata_due = 0;
      end
      if (dp_live) begin
        if (hreadyout === 1'b1) begin
          if (hresp === 1'b1 && !dp_error) fail("ERROR response without its first cycle");
          if (hresp === 1'b0 && dp_error) fail("hresp fell before the second cycle of an ERROR response");
          if (hresp !== 1'b0 && hresp !== 1'b1) fail("hresp unknown");
          ahb_rsp[data_phase.id] = '{hrdata, hresp === 1'b1, dp_waits, 1'b0, $realtime};
          dp_live = 0;
        end else if (hreadyout === 1'b0) begin
          dp_waits++;
          if (hresp === 1'b1) begin
            if (dp_error) fail("ERROR response longer than two cycles");
            dp_error = 1;
          end else if (dp_error) begin
            fail("hresp fell inside an ERROR response");
          end
          if (dp_waits > ahb_wait_limit) begin
            fail($sformatf("access to %h not done after %0d wait cycles", data_phase.addr, dp_waits));
            dp_live = 0;
          end
        end else begin
          fail("hreadyout unknown");
        end
      end else if (ahb_check && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b with no access in its data phase", hreadyout, hresp));
      end

      if (hreadyout === 1'b1) begin
        if (ahb_q.size() > 0) begin
          ahb_req_t r;
          r = ahb_q.pop_front();
          hsel = r.select;
          haddr = r.addr;
          htrans = r.trans;
          hwrite = r.write;
          hsize = r.size;
          if (r.select && r.trans[1]) begin
            data_phase = r;
            dp_live = 1;
            dp_waits = 0;
            dp_error = 0;
            if (r.write) begin
              wdata_due = 1;
              wdata_next = r.wdata;
            end
          end else begin
            ahb_rsp[r.id] = '{32'h0, 1'b0, 0, 1'b0, $realtime};
          end
        end else begin
          // idle cycles carry another slave's traffic, which must be ignored
          hsel = 1'b0;
          htrans = 2'(rand32());
          haddr = 16'(rand32());
          hwrite = rand32() % 2 == 1;
          hsize = 3'd2;
        end
      end
    end
  end

  // the bench keeps what it wrote, so that the model follows the configuration
  bit [31:0] rw_shadow [int];

  function automatic bit [31:0] rw_mask(bit [15:0] addr);
    int k = int'(addr[15:12]) - 1;
    int offset = int'(addr[11:0]);
    int field;
    if (k < 0 || k >= LANES) return 0;
    if (offset == 0) return 32'h000F_7773;
    if (offset < 'h100) return 0;
    if ((offset - 'h100) / 'h40 >= NPRED) return 0;
    field = (offset - 'h100) % 'h40;
    if (field <= 'h18) return 32'hFFFF_FFFF;
    if (field == 'h1C) return 32'h1;
    return 0;
  endfunction

  function automatic void shadow_write(bit [15:0] addr, bit [31:0] value);
    int k = int'(addr[15:12]) - 1;
    int offset = int'(addr[11:0]);
    int p;
    int field;
    if (addr == REG_RECORDS) records_out = 0;
    if (k < 0 || k >= LANES) return;
    if (rw_mask(addr) != 0) rw_shadow[int'(addr)] = value & rw_mask(addr);
    case (offset)
      'h000: begin
        model[k].cfg = lane_cfg_of(value);
        agent[k].cfg = lane_cfg_of(value);
      end
      'h004: model[k].err_beat = 0;
      'h008: model[k].err_addr = 0;
      'h00C: model[k].cycles = 0;
      'h010: model[k].match_count = 0;
      default: ;
    endcase
    if (offset < 'h100) return;
    p = (offset - 'h100) / 'h40;
    field = (offset - 'h100) % 'h40;
    if (p >= NPRED) return;
    case (field)
      'h00: model[k].pred[p].addr_value = value;
      'h04: model[k].pred[p].addr_mask = value;
      'h08: model[k].pred[p].data_value[31:0] = value;
      'h0C: model[k].pred[p].data_value[63:32] = value;
      'h10: model[k].pred[p].data_mask[31:0] = value;
      'h14: model[k].pred[p].data_mask[63:32] = value;
      'h18: begin
        model[k].pred[p].attr_value = value[15:0];
        model[k].pred[p].attr_mask = value[31:16];
      end
      'h1C: model[k].pred[p].enable = value[0];
      'h20: model[k].hits[p] = 0;
      default: ;
    endcase
  endfunction

  function automatic void shadow_reset();
    rw_shadow.delete();
    for (int k = 0; k < LANES; k++) begin
      model[k].reset();
      agent[k].cfg = model[k].cfg;
    end
    enabled = 0;
    records_out = 0;
  endfunction


  // tap state, followed by the bench to check tdo
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;

  function automatic tap_state_t tap_next(tap_state_t s, bit m);
    case (s)
      TLR: return m ? TLR : RTI;
      RTI: return m ? SELECT_DR : RTI;
      SELECT_DR: return m ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return m ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return m ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return m ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return m ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return m ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return m ? SELECT_DR : RTI;
      SELECT_IR: return m ? TLR : CAPTURE_IR;
      CAPTURE_IR: return m ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return m ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return m ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return m ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return m ? UPDATE_IR : SHIFT_IR;
      default: return m ? SELECT_DR : RTI;
    endcase
  endfunction

  // model vectors
  bit [36:0] cfg_words [0:8191];
  bit [128:0] lane0_vectors [0:4095];
  bit [128:0] lane1_vectors [0:4095];
  bit [128:0] lane2_vectors [0:4095];
  bit [128:0] lane3_vectors [0:4095];

  function automatic bit [128:0] lane_vector(int k, int i);
    case (k)
      0: return lane0_vectors[i];
      1: return lane1_vectors[i];
      2: return lane2_vectors[i];
      default: return lane3_vectors[i];
    endcase
  endfunction

  // pins set by the sequences are driven by a module process, because the simulator
  // does not wake the logic behind a variable written inside a class method
  bit want_rst_core_n = 1;
  bit want_hresetn = 1;
  bit want_trst_n = 1;
  bit want_tms = 1;
  bit want_tdi = 0;
  event pins_changed;

  always @(pins_changed) begin
    rst_core_n = want_rst_core_n;
    hresetn = want_hresetn;
    trst_n = want_trst_n;
    tms = want_tms;
    tdi = want_tdi;
  end

  // the sequences live in a class, so that the simulator compiles each task once
  class bench;
    function new();
      for (int k = 0; k < LANES; k++) begin
        knobs[k] = default_knobs();
        absent_run[k] = 0;
      end
    endfunction

    function void core_reset_pin(bit value);
      want_rst_core_n = value;
      -> pins_changed;
    endfunction

    function void fabric_reset_pin(bit value);
      want_hresetn = value;
      -> pins_changed;
    endfunction

    function void tap_reset_pin(bit value);
      want_trst_n = value;
      -> pins_changed;
    endfunction

    function void tap_pins(bit m, bit d);
      want_tms = m;
      want_tdi = d;
      -> pins_changed;
    endfunction

    function int ahb_push(bit write, bit [15:0] addr, bit [31:0] wdata, bit [2:0] size, bit [1:0] trans, bit select);
      ahb_req_t r;
      r.write = write;
      r.addr = addr;
      r.wdata = wdata;
      r.size = size;
      r.trans = trans;
      r.select = select;
      r.id = ahb_ids;
      ahb_ids++;
      ahb_q.push_back(r);
      return r.id;
    endfunction

    task ahb_wait(int id, output ahb_rsp_t rsp);
      while (!ahb_rsp.exists(id)) @(posedge hclk);
      rsp = ahb_rsp[id];
      ahb_rsp.delete(id);
    endtask

    task ahb_access(bit write, bit [15:0] addr, bit [31:0] wdata, bit [2:0] size, output ahb_rsp_t rsp);
      int id = ahb_push(write, addr, wdata, size, 2'b10, 1'b1);
      ahb_wait(id, rsp);
    endtask

    function void count_waits(ahb_rsp_t rsp);
      if (rsp.waits < ahb_wait_min) ahb_wait_min = rsp.waits;
      if (rsp.waits > ahb_wait_max) ahb_wait_max = rsp.waits;
    endfunction

    task reg_read(bit [15:0] addr, output bit [31:0] value);
      ahb_rsp_t rsp;
      ahb_access(1'b0, addr, 32'h0, 3'd2, rsp);
      if (rsp.cut) fail($sformatf("read of %h cut by hresetn", addr));
      else if (rsp.error) fail($sformatf("read of %h got an ERROR response", addr));
      else count_waits(rsp);
      value = rsp.rdata;
    endtask

    task reg_write(bit [15:0] addr, bit [31:0] value);
      ahb_rsp_t rsp;
      ahb_access(1'b1, addr, value, 3'd2, rsp);
      if (rsp.cut) fail($sformatf("write of %h cut by hresetn", addr));
      else if (rsp.error) fail($sformatf("write of %h got an ERROR response", addr));
      else count_waits(rsp);
      shadow_write(addr, value);
    endtask

    task reg_expect(bit [15:0] addr, bit [31:0] want, string what);
      bit [31:0] got;
      reg_read(addr, got);
      if (got !== want) fail($sformatf("%s (%h) reads %h, expected %h", what, addr, got, want));
    endtask

    task reg_expect_masked(bit [15:0] addr, bit [31:0] want, bit [31:0] mask, string what);
      bit [31:0] got;
      reg_read(addr, got);
      if ((got & mask) !== (want & mask)) fail($sformatf("%s (%h) reads %h, expected %h under mask %h", what, addr, got, want, mask));
    endtask

    task check_rw_shadow(string when);
      foreach (rw_shadow[a]) begin
        reg_expect_masked(16'(a), rw_shadow[a], rw_mask(16'(a)), $sformatf("register %s", when));
      end
    endtask

    // core waits
    task core_cycles(int n);
      repeat (n) @(posedge clk_core);
    endtask

    task hclk_cycles(int n);
      repeat (n) @(posedge hclk);
    endtask

    // lane control
    task ctrl_write(bit [3:0] value, bit expect_accept);
      bit [3:0] was = enabled;
      bit [31:0] got;
      bit [31:0] status;
      enable_watch = 0;
      if (expect_accept && was == 0 && value != 0) restart_sources();
      reg_write(REG_CTRL, {28'h0, value});
      reg_read(REG_CTRL, got);
      reg_read(REG_STATUS, status);
      if (expect_accept) begin
        if (got[3:0] !== value) fail($sformatf("CTRL write of %h from %h not taken, reads %h", value, was, got));
        if ((value & ~was) != 0 && status[STATUS_REJECTED]) fail($sformatf("CTRL write of %h from %h taken but STATUS.enable rejected is set", value, was));
      end else begin
        if (got[3:0] !== was) fail($sformatf("CTRL write of %h from %h should be ignored, reads %h", value, was, got));
        if (!status[STATUS_REJECTED]) fail($sformatf("CTRL write of %h from %h ignored without STATUS.enable rejected", value, was));
      end
      enabled = got[3:0];
      core_cycles(4);
      enable_watch = 1;
    endtask

    function void restart_sources();
      base_time = 0;
      for (int k = 0; k < LANES; k++) begin
        model[k].clear_state();
        agent[k].restart();
        absent_run[k] = 0;
        src_time[k] = 0;
        duty[k].clear();
      end
    endfunction

    task start_lanes(bit [3:0] lanes);
      int waited = 0;
      ctrl_write(lanes, 1'b1);
      while ((tr_ready & lanes) !== lanes) begin
        @(posedge clk_core);
        waited++;
        if (waited > 64) begin
          fail($sformatf("tr_ready %b not high 64 cycles after enabling lanes %b", tr_ready, lanes));
          break;
        end
      end
    endtask

    task configure_lane(int k, bit split, int clock_line, int address_line, int data_line, int len_pos, bit both_edges = 0);
      lane_cfg_t c;
      c.split = split;
      c.both_edges = both_edges;
      c.clock_line = clock_line;
      c.address_line = address_line;
      c.data_line = data_line;
      c.len_pos = len_pos;
      reg_write(lane_reg(k, REG_LANE_CFG), lane_cfg_word(c));
    endtask

    function predicate_t no_predicate();
      predicate_t v = '{default: 0};
      return v;
    endfunction

    // the predicate is disabled while its fields change
    task set_predicate(int k, int p, predicate_t v);
      predicate_t old = model[k].pred[p];
      if (old.enable) reg_write(pred_reg(k, p, REG_PRED_CTRL), 32'h0);
      if (old.addr_value != v.addr_value) reg_write(pred_reg(k, p, REG_ADDR_VALUE), v.addr_value);
      if (old.addr_mask != v.addr_mask) reg_write(pred_reg(k, p, REG_ADDR_MASK), v.addr_mask);
      if (old.data_value[31:0] != v.data_value[31:0]) reg_write(pred_reg(k, p, REG_DATA_VALUE_LO), v.data_value[31:0]);
      if (old.data_value[63:32] != v.data_value[63:32]) reg_write(pred_reg(k, p, REG_DATA_VALUE_HI), v.data_value[63:32]);
      if (old.data_mask[31:0] != v.data_mask[31:0]) reg_write(pred_reg(k, p, REG_DATA_MASK_LO), v.data_mask[31:0]);
      if (old.data_mask[63:32] != v.data_mask[63:32]) reg_write(pred_reg(k, p, REG_DATA_MASK_HI), v.data_mask[63:32]);
      if (old.attr_value != v.attr_value || old.attr_mask != v.attr_mask) reg_write(pred_reg(k, p, REG_ATTR), {v.attr_mask, v.attr_value});
      if (v.enable) reg_write(pred_reg(k, p, REG_PRED_CTRL), 32'h1);
    endtask

    function predicate_t marker_predicate();
      predicate_t v = no_predicate();
      v.enable = 1;
      v.data_value[63:56] = MATCH_MARK;
      v.data_mask[63:56] = 8'hFF;
      return v;
    endfunction

    function predicate_t match_all();
      predicate_t v = no_predicate();
      v.enable = 1;
      return v;
    endfunction

    function bit [31:0] sparse_mask(int bits);
      bit [31:0] m = 0;
      for (int i = 0; i < bits; i++) m[below(32)] = 1;
      return m;
    endfunction

    // marker plus a few more compared bits, so that matched beats hit a varying subset
    function predicate_t marker_mix();
      predicate_t v = marker_predicate();
      v.addr_mask = sparse_mask(below(3));
      v.addr_value = rand32();
      v.data_mask[31:0] = sparse_mask(below(2));
      v.data_value[31:0] = rand32();
      v.attr_mask = 16'(sparse_mask(below(2)));
      v.attr_value = 16'(rand32());
      return v;
    endfunction

    task clear_predicates();
      for (int k = 0; k < LANES; k++) begin
        for (int p = 0; p < NPRED; p++) begin
          if (model[k].pred[p].enable) reg_write(pred_reg(k, p, REG_PRED_CTRL), 32'h0);
        end
      end
    endtask

    // traffic
    function int next_gap();
      if (gap_max <= gap_min) return gap_min;
      return gap_min + below(gap_max - gap_min + 1);
    endfunction

    function void check_agents();
      for (int k = 0; k < LANES; k++) begin
        if (agent[k].fault != "") fail($sformatf("stimulus: %s", agent[k].fault));
      end
    endfunction

    function void gen_steps(int n, bit [3:0] lanes, bit budget_on);
      for (int s = 0; s < n; s++) begin
        step_t st = '0;
        int gap = next_gap();
        int budget = 1;
        int first = below(LANES);
        for (int j = 0; j < LANES; j++) begin
          int k = (first + j) % LANES;
          bit matched;
          bit [31:0] stamp;
          if (!lanes[k]) continue;
          if (knobs[k].idle_permille > 0 && absent_run[k] < 3 && chance(knobs[k].idle_permille)) begin
            absent_run[k]++;
            continue;
          end
          absent_run[k] = 0;
          stamp = base_time + ((equal_times || gap == 0) ? 0 : 32'(below(gap)));
          st.record[k] = agent[k].random_record(stamp, knobs[k], budget > 0 || !budget_on, matched);
          st.present[k] = 1;
          if (matched) budget--;
        end
        base_time += 32'(gap);
        if (st.present != 0) step_q.push_back(st);
      end
      // the lanes meet at one time, so that the stream may stop here
      quiet_step(lanes, 1);
      check_agents();
    endfunction

    // the record buffer drains in far less than 20,000 cycles, so a source held that long is stuck
    task wait_fed(int backlog = 0);
      longint start = cyc;
      while (step_q.size() > backlog || (backlog == 0 && step_live)) begin
        @(posedge clk_core);
        if (cyc - start > 20000 && cyc - last_transfer > 20000) begin
          fail($sformatf("source stuck: %0d steps left, tr_ready %b, tr_valid %b", step_q.size(), tr_ready, tr_valid));
          break;
        end
      end
    endtask

    task run_steps(int n, bit [3:0] lanes, bit budget_on);
      while (n > 0) begin
        int chunk = n > 256 ? 256 : n;
        gen_steps(chunk, lanes, budget_on);
        n -= chunk;
        wait_fed(64);
      end
    endtask

    // a step in which every lane in lanes is time-only
    function void quiet_step(bit [3:0] lanes, int gap);
      step_t st = '0;
      for (int k = 0; k < LANES; k++) begin
        if (!lanes[k]) continue;
        st.record[k] = agent[k].quiet(base_time);
        st.present[k] = 1;
      end
      base_time += 32'(gap);
      step_q.push_back(st);
    endfunction

    // time-only steps that move every lane on by ticks
    function void advance(bit [3:0] lanes, longint ticks);
      while (ticks > 0) begin
        int gap = ticks > 60000 ? 60000 : int'(ticks);
        quiet_step(lanes, gap);
        ticks -= gap;
      end
    endfunction

    // one bus-clock edge on the lanes in focus and time-only records on the others (kind 1 address, 2 beat, 3 both, 0 neither)
    function void directed(bit [3:0] lanes, bit [3:0] focus, int kind, int tag, int beats, int gap = 0);
      step_t st = '0;
      bit need_fall = 0;
      for (int k = 0; k < LANES; k++) begin
        if (focus[k] && agent[k].clock_level && !agent[k].cfg.both_edges) need_fall = 1;
      end
      if (need_fall) quiet_step(lanes, gap > 0 ? 0 : 1 + below(4));
      // one build call for every lane, since the simulator evaluated both arms of an if that assigned one target
      for (int k = 0; k < LANES; k++) begin
        bit [63:0] data;
        bit on;
        bit level;
        if (!lanes[k]) continue;
        data = rand64();
        data[63:56] = MATCH_MARK;
        on = focus[k];
        level = on ? agent[k].edge_level() : agent[k].still_level();
        st.record[k] = agent[k].build(base_time, level, on && (kind == 1 || kind == 3), on && kind >= 2, 8'(tag), beats, rand32(), data);
        st.present[k] = 1;
      end
      base_time += 32'(gap > 0 ? gap : 1 + below(6));
      step_q.push_back(st);
      check_agents();
    endfunction

    // qualifiers on a record that holds the bus clock level, which is not an edge
    function void held_clock(bit [3:0] lanes, bit [3:0] focus, int tag);
      step_t st = '0;
      for (int k = 0; k < LANES; k++) begin
        bit on;
        bit level;
        if (!lanes[k]) continue;
        on = focus[k] && (agent[k].clock_level || agent[k].cfg.both_edges);
        level = agent[k].cfg.both_edges ? agent[k].clock_level : on;
        st.record[k] = agent[k].build(base_time, level, on, on, 8'(tag), 1, rand32(), rand64());
        st.present[k] = 1;
      end
      base_time += 32'(1 + below(6));
      step_q.push_back(st);
    endfunction

    // one core cycle a token, as the model documentation writes them: A(t,n), D(t) and AD(t,n) on the
    // split bus, A(n), D and AD(n) on the in-order bus, - for a record without a bus-clock edge and . for no record
    function void play(bit [3:0] lanes, bit [3:0] focus, string text);
      int i = 0;
      bit split = 0;
      for (int k = 0; k < LANES; k++) begin
        if (focus[k]) split = agent[k].cfg.split;
      end
      while (i < text.len()) begin
        string name = "";
        int numbers [$];
        int kind;
        int tag;
        int beats;
        if (text[i] == " " || text[i] == ",") begin
          i++;
          continue;
        end
        while (i < text.len() && text[i] inside {"A", "D", "-", "."}) begin
          name = {name, text.substr(i, i)};
          i++;
        end
        if (i < text.len() && text[i] == "(") begin
          int value = 0;
          i++;
          while (i < text.len() && text[i] != ")") begin
            if (text[i] == ",") begin
              numbers.push_back(value);
              value = 0;
            end else begin
              value = value * 10 + int'(text[i] - "0");
            end
            i++;
          end
          numbers.push_back(value);
          i++;
        end

        if (name == "-") begin
          quiet_step(lanes, 1);
          continue;
        end
        if (name == ".") begin
          step_q.push_back('0);
          continue;
        end
        case (name)
          "A": kind = 1;
          "D": kind = 2;
          "AD": kind = 3;
          default: begin
            fail($sformatf("stimulus: no record named %s in %s", name, text));
            return;
          end
        endcase
        tag = (split && numbers.size() > 0) ? numbers[0] : 0;
        beats = 0;
        if (kind != 2) beats = split ? numbers[1] : numbers[0];
        directed(lanes, focus, kind, tag, beats, 1);
        for (int k = 0; k < LANES; k++) begin
          bit [15:0] attributes = step_q[step_q.size() - 1].record[k][127:112];
          if (focus[k] && kind != 2 && beats_of(attributes, agent[k].cfg.len_pos) != beats) begin
            fail($sformatf("stimulus: lane %0d cannot code %0d beats in %s", k, beats, text));
          end
        end
      end
    endfunction

    // a sequence from the enable on, with the cycle records and errors it must give on each lane in focus;
    // made lists each cycle record as beat/expected beats
    task sequence_case(bit [3:0] focus, string text, int beat_errors, int address_errors, int open, string made);
      int unsigned beat_before [LANES];
      int unsigned address_before [LANES];
      longint refused_before;
      start_lanes(4'hF);
      for (int k = 0; k < LANES; k++) begin
        made_log[k].clear();
        beat_before[k] = model[k].err_beat;
        address_before[k] = model[k].err_addr;
      end
      refused_before = refused;
      play(4'hF, focus, text);
      settle();
      if (refused != refused_before) fail($sformatf("%s: a lane refused a record, so the records were not in consecutive cycles", text));
      for (int k = 0; k < LANES; k++) begin
        string got = "";
        if (!focus[k]) continue;
        for (int i = 0; i < made_log[k].size(); i++) begin
          cycle_t c = made_log[k].at(i);
          got = {got, i > 0 ? " " : "", $sformatf("%0d/%0d", c.beat, beats_of(c.attributes, model[k].cfg.len_pos))};
        end
        if (got != made || model[k].err_beat - beat_before[k] != 32'(beat_errors)
            || model[k].err_addr - address_before[k] != 32'(address_errors) || model[k].open_count() != open) begin
          fail($sformatf("model on lane %0d for %s: cycle records %s, %0d ERR_BEAT, %0d ERR_ADDR, %0d open; the documentation gives %s, %0d, %0d, %0d",
                         k, text, got, model[k].err_beat - beat_before[k], model[k].err_addr - address_before[k], model[k].open_count(),
                         made, beat_errors, address_errors, open));
        end
      end
      check_counters(1'b0);
      flush();
    endtask

    // checks at rest
    task settle();
      wait_fed();
      core_cycles(24);
      for (int b = 0; b < FLAGS; b++) begin
        if (flag_q[b].size() > 0 && !lossy) fail($sformatf("trig_flag[%0d] never came for %0d records", b, flag_q[b].size()));
      end
    endtask

    task check_counters(bit with_hits);
      for (int k = 0; k < LANES; k++) begin
        reg_expect(lane_reg(k, REG_ERR_BEAT), model[k].err_beat, $sformatf("lane %0d ERR_BEAT", k));
        reg_expect(lane_reg(k, REG_ERR_ADDR), model[k].err_addr, $sformatf("lane %0d ERR_ADDR", k));
        reg_expect(lane_reg(k, REG_CYCLES), model[k].cycles, $sformatf("lane %0d CYCLES", k));
        reg_expect(lane_reg(k, REG_MATCHES), model[k].match_count, $sformatf("lane %0d MATCHES", k));
        reg_expect(lane_reg(k, REG_TIME), model[k].now, $sformatf("lane %0d TIME", k));
        reg_expect(lane_reg(k, REG_OPEN), 32'(model[k].open_count()), $sformatf("lane %0d OPEN", k));
        if (with_hits) begin
          for (int p = 0; p < NPRED; p++) begin
            reg_expect(pred_reg(k, p, REG_HITS), model[k].hits[p], $sformatf("lane %0d predicate %0d HITS", k, p));
          end
        end
      end
    endtask

    task wait_records(int limit);
      longint start = cyc;
      while (pending_records() > 0 || beat_index != 0) begin
        @(posedge clk_core);
        if (cyc - start > limit) begin
          fail($sformatf("%0d expected records not seen after %0d cycles (lane queues %0d %0d %0d %0d)", pending_records(), limit,
                         expect_q[0].size(), expect_q[1].size(), expect_q[2].size(), expect_q[3].size()));
          break;
        end
      end
    endtask

    // disable every lane, which lets the match FIFOs drain whatever the watermarks say
    task flush();
      bit [31:0] status;
      bit [31:0] records;
      int saved_mode = ready_mode;
      if (ready_mode == 0) ready_mode = 1;
      ctrl_write(4'b0000, 1'b1);
      wait_records(40000);
      core_cycles(40);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_DRAINED] || !status[STATUS_EMPTY] || status[STATUS_FULL] || status[25:16] != 0) begin
        fail($sformatf("STATUS %h after the flush, expected drained, empty, level 0", status));
      end
      reg_read(REG_RECORDS, records);
      if (records !== 32'(records_out)) fail($sformatf("RECORDS %0d, %0d records came out", records, records_out));
      relaxed = 0;
      ready_mode = saved_mode;
    endtask

    task finish_traffic(bit with_hits);
      settle();
      check_counters(with_hits);
      flush();
    endtask

    function void reset_figures();
      for (int k = 0; k < LANES; k++) begin
        offered[k] = 0;
        accepted[k] = 0;
      end
      first_offer = -1;
    endfunction

    function int accept_permille();
      int lowest = 1000;
      for (int k = 0; k < LANES; k++) begin
        if (offered[k] > 0 && accepted[k] * 1000 / offered[k] < lowest) lowest = int'(accepted[k] * 1000 / offered[k]);
      end
      return lowest;
    endfunction

    // tap master



    // tdo is launched on the falling edge, so it is read at the rising edge of the same state
    task tap_clock(bit m, bit d, output bit out);
      @(negedge tck);
      #5.0;
      tap_pins(m, d);
      @(posedge tck);
      out = tdo;
      if (want_trst_n) begin
        if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
          fail($sformatf("tdo %b in TAP state %s", tdo, tap_state.name()));
        end
        tap_state = tap_next(tap_state, m);
      end
    endtask

    task tap_reset_tms();
      bit out;
      repeat (5) tap_clock(1'b1, 1'b0, out);
      if (tap_state != TLR) fail("TAP model not in Test-Logic-Reset");
      tap_clock(1'b0, 1'b0, out);
    endtask

    task tap_idle();
      bit out;
      if (tap_state == TLR) tap_clock(1'b0, 1'b0, out);
      if (tap_state != RTI) fail($sformatf("TAP scan started in state %s", tap_state.name()));
    endtask

    task tap_ir(bit [3:0] code, output bit [3:0] captured);
      bit out;
      tap_idle();
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      for (int i = 0; i < 4; i++) begin
        tap_clock(i == 3, code[i], out);
        captured[i] = out;
      end
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
    endtask

    task tap_dr(bit [63:0] value, int length, output bit [63:0] captured);
      bit out;
      tap_idle();
      captured = 0;
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      for (int i = 0; i < length; i++) begin
        tap_clock(i == length - 1, value[i], out);
        captured[i] = out;
      end
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
    endtask

    task tap_instruction(bit [3:0] code);
      bit [3:0] captured;
      tap_ir(code, captured);
      if (captured !== IR_CAPTURE) fail($sformatf("IR capture %b, expected %b", captured, IR_CAPTURE));
    endtask

    // the pulse starts between tck edges, so that its release never meets one
    task tap_pulse_trst();
      #7.0;
      tap_reset_pin(1'b0);
      tap_state = TLR;
      #100.0;
      tap_reset_pin(1'b1);
    endtask

    task bist_status(output bit [18:0] status);
      bit [63:0] captured;
      tap_instruction(IR_BIST_STATUS);
      tap_dr(64'h0, BIST_STATUS_BITS, captured);
      status = captured[18:0];
    endtask

    task bist_start_bit(bit value, output bit previous);
      bit [63:0] captured;
      tap_instruction(IR_BIST_CTRL);
      tap_dr({63'h0, value}, 1, captured);
      previous = captured[0];
    endtask

    // reset handling
    task core_reset(realtime length);
      core_reset_pin(1'b0);
      lossy = 1;
      quiet = 1;
      feed_abort();
      shadow_reset();
      #0.5;
      check_quiet(" just after rst_core_n fell");
      #(length - 0.5);
      core_reset_pin(1'b1);
    endtask

    // ports stay low for 2 cycles after the release, and then the bench forgets what was lost
    task after_core_reset();
      core_cycles(2);
      @(negedge clk_core);
      quiet = 0;
      forget_expectations();
      lossy = 0;
    endtask

    // the first access after a reset may come 2 cycles of each clock after the release
    task after_release();
      fork
        core_cycles(2);
        hclk_cycles(2);
      join
    endtask

    // the resets fall just after time 0, so that a netlist from a random state sees their edges
    task power_up();
      monitor_on = 0;

      // Resets start released, so that each synchronizer loads ones from its first clocks and
      // the assertion below is an edge at every asynchronous reset pin, from any start state.
      core_reset_pin(1'b1);
      fabric_reset_pin(1'b1);
      tap_reset_pin(1'b1);
      #160.0;
      core_reset_pin(1'b0);
      fabric_reset_pin(1'b0);
      tap_reset_pin(1'b0);
      #60.0;
      quiet = 1;
      #60.0;
      tap_reset_pin(1'b1);
      #140.0;
      core_reset_pin(1'b1);
      #17.0;
      fabric_reset_pin(1'b1);
      after_release();
      @(negedge clk_core);
      quiet = 0;
      forget_expectations();
      monitor_on = 1;
      ahb_check = 1;
      enable_watch = 1;
      reg_expect(REG_ID, ID_VALUE, "ID");
    endtask

    // lane set-ups
    task mixed_lanes(bit both_edges = 0);
      configure_lane(0, 1'b1, 0, 1, 2, 12, both_edges);
      configure_lane(1, 1'b0, 3, 4, 5, 0, both_edges);
      configure_lane(2, 1'b1, 7, 6, 5, 8, both_edges);
      configure_lane(3, 1'b0, 1, 0, 2, 4, both_edges);
    endtask

    task marker_predicates(bit mixed);
      for (int k = 0; k < LANES; k++) begin
        for (int p = 0; p < NPRED; p++) begin
          predicate_t v = (mixed && p > 0) ? marker_mix() : marker_predicate();
          if (p == NPRED - 1) v.enable = 0;
          set_predicate(k, p, v);
        end
      end
    endtask

    function void set_knobs(knobs_t k);
      for (int i = 0; i < LANES; i++) knobs[i] = k;
    endfunction

    // run: workload
    task test_workload();
      knobs_t k = default_knobs();
      longint cycles;
      int accept;
      mixed_lanes();
      marker_predicates(1'b1);
      ready_mode = 1;
      start_lanes(4'hF);
      k.match_permille = 160;
      k.error_permille = 10;
      k.max_beats = 8;
      set_knobs(k);
      gap_min = 1;
      gap_max = 24;
      reset_figures();
      run_steps(3600, 4'hF, 1'b1);
      wait_fed();
      cycles = last_transfer - first_offer + 1;
      accept = accept_permille();
      $display("FIGURE accept_permille %0d", accept);
      $display("FIGURE cycles %0d", cycles);
      finish_traffic(1'b1);
      note($sformatf("%0d records, %0d flags", records_out, flags_seen));
      if (accept < 1000) fail($sformatf("lanes accepted %0d records per thousand offered at full rate", accept));
    endtask

    // every record out and the lanes still enabled
    task expect_drained_enabled();
      bit [31:0] status;
      core_cycles(4);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_DRAINED] || !status[STATUS_EMPTY] || status[25:16] != 0) begin
        fail($sformatf("STATUS %h with the lanes enabled and every record out, expected drained, empty, level 0", status));
      end
    endtask

    // lanes on both edges, with the beat count clear of the tag and of the strobes in use
    task edge_lanes(bit split);
      configure_lane(0, split, 0, 1, 2, 12, 1'b1);
      configure_lane(1, split, 7, 6, 5, 8, 1'b1);
      configure_lane(2, split, 3, 0, 1, 12, 1'b1);
      configure_lane(3, split, 4, 6, 7, 8, 1'b1);
    endtask

    // the story on each lane alone, which takes every record at once
    task full_rate_stories(bit split);
      reset_figures();
      for (int i = 0; i < LANES; i++) begin
        if (split) split_story(4'hF, 4'(1 << i));
        else inorder_story(4'hF, 4'(1 << i));
        quiet_step(4'hF, 1);
        wait_fed();
        wait_records(20000);
        expect_drained_enabled();
      end
      if (accept_permille() < 1000) fail($sformatf("one lane at a time on both edges: %0d per thousand accepted", accept_permille()));
    endtask

    // run: split-transaction bus
    task split_story(bit [3:0] lanes, bit [3:0] focus);
      // back-to-back beats on one tag
      directed(lanes, focus, 1, 8'h11, 16);
      repeat (16) directed(lanes, focus, 2, 8'h11, 0);
      // a beat at the edge after its address
      directed(lanes, focus, 1, 8'h22, 1);
      directed(lanes, focus, 2, 8'h22, 0);
      // address and beat in one record
      directed(lanes, focus, 3, 8'h33, 1);
      directed(lanes, focus, 3, 8'h34, 4);
      repeat (3) directed(lanes, focus, 2, 8'h34, 0);
      // interleaved tags returning out of order
      directed(lanes, focus, 1, 8'h40, 3);
      directed(lanes, focus, 1, 8'h41, 2);
      directed(lanes, focus, 1, 8'h42, 4);
      directed(lanes, focus, 2, 8'h41, 0);
      directed(lanes, focus, 2, 8'h40, 0);
      directed(lanes, focus, 2, 8'h42, 0);
      directed(lanes, focus, 1, 8'h43, 2);
      directed(lanes, focus, 2, 8'h40, 0);
      directed(lanes, focus, 2, 8'h43, 0);
      directed(lanes, focus, 2, 8'h41, 0);
      directed(lanes, focus, 2, 8'h42, 0);
      directed(lanes, focus, 2, 8'h40, 0);
      directed(lanes, focus, 2, 8'h42, 0);
      directed(lanes, focus, 2, 8'h43, 0);
      directed(lanes, focus, 2, 8'h42, 0);
      // bursts of every length
      for (int n = 1; n <= 16; n++) begin
        directed(lanes, focus, 1, 8'h50 + n, n);
        for (int b = 0; b < n; b++) directed(lanes, focus, 2, 8'h50 + n, 0);
      end
      // beat on a free tag, address on an open tag
      directed(lanes, focus, 2, 8'h77, 0);
      directed(lanes, focus, 1, 8'h60, 4);
      directed(lanes, focus, 2, 8'h60, 0);
      directed(lanes, focus, 1, 8'h60, 2);
      repeat (3) directed(lanes, focus, 2, 8'h60, 0);
      directed(lanes, focus, 1, 8'h61, 3);
      directed(lanes, focus, 3, 8'h61, 2);
      repeat (2) directed(lanes, focus, 2, 8'h61, 0);
      // qualifiers on a record that is not a bus-clock edge
      directed(lanes, focus, 1, 8'h62, 2);
      held_clock(lanes, focus, 8'h62);
      repeat (2) directed(lanes, focus, 2, 8'h62, 0);
      // latency up to and past 0xFFFF
      directed(lanes, focus, 1, 8'h70, 3, 10);
      advance(lanes, 65524);
      directed(lanes, focus, 2, 8'h70, 0, 1);
      directed(lanes, focus, 2, 8'h70, 0, 1);
      directed(lanes, focus, 2, 8'h70, 0, 1);
      directed(lanes, focus, 1, 8'h71, 1, 10);
      advance(lanes, 140000);
      directed(lanes, focus, 2, 8'h71, 0);
      // an edge with neither qualifier, and a reused tag
      directed(lanes, focus, 0, 8'h11, 1);
      directed(lanes, focus, 3, 8'h11, 1);
    endtask

    task test_split();
      knobs_t k = default_knobs();
      configure_lane(0, 1'b1, 0, 1, 2, 12);
      configure_lane(1, 1'b1, 7, 6, 5, 8);
      configure_lane(2, 1'b1, 1, 3, 2, 12);
      configure_lane(3, 1'b1, 6, 4, 5, 2);
      for (int i = 0; i < LANES; i++) begin
        set_predicate(i, 0, match_all());
        set_predicate(i, 1, marker_predicate());
      end
      garbage_idle = 1;
      start_lanes(4'hF);
      for (int i = 0; i < LANES; i++) begin
        split_story(4'hF, 4'(1 << i));
      end
      split_story(4'hF, 4'hF);
      wait_fed();
      finish_traffic(1'b1);

      // every change of the bus clock is an edge, so the stories run at one edge a record
      edge_lanes(1'b1);
      start_lanes(4'hF);
      full_rate_stories(1'b1);
      split_story(4'hF, 4'hF);
      wait_fed();
      finish_traffic(1'b1);

      // sequences from the lane models, one record a cycle
      sequence_case(4'hF, "A(0,1), D(0), A(0,1)", 0, 0, 1, "0/1");
      sequence_case(4'hF, "A(0,1), D(0), D(0)", 1, 0, 0, "0/1");
      sequence_case(4'hF, "A(0,2), AD(0,1), D(0)", 1, 1, 0, "0/1");
      sequence_case(4'hF, "A(0,1), -, A(0,1)", 0, 1, 1, "");
      sequence_case(4'hF, "A(0,1), ., A(0,1)", 0, 1, 1, "");
      sequence_case(4'hF, "A(0,1), A(0,1)", 0, 1, 1, "");
      sequence_case(4'hF, "A(0,1), -, D(0)", 0, 0, 0, "0/1");
      sequence_case(4'hF, "A(0,1), ., D(0)", 0, 0, 0, "0/1");
      sequence_case(4'hF, "A(0,1), A(0,2), D(0), A(0,1), D(0)", 0, 2, 0, "0/2 0/1");
      sequence_case(4'hF, "A(0,2), A(0,1), D(0), D(0)", 1, 1, 0, "0/1");
      sequence_case(4'hF, "A(0,2), D(0), -, A(1,1)", 0, 0, 2, "0/2");
      sequence_case(4'hF, "A(0,2), D(0), D(0)", 0, 0, 0, "0/2 1/2");
      sequence_case(4'hF, "A(0,1), A(1,1), D(0)", 0, 0, 1, "0/1");
      sequence_case(4'hF, "AD(0,1), AD(0,1), D(0)", 1, 0, 0, "0/1 0/1");
      sequence_case(4'hF, "A(0,2), A(1,2), D(0), D(1), D(0), D(1)", 0, 0, 0, "0/2 0/2 1/2 1/2");

      // random traffic with errors, every cycle record visible, two lanes on both edges
      configure_lane(0, 1'b1, 0, 1, 2, 12);
      configure_lane(1, 1'b1, 7, 6, 5, 8, 1'b1);
      configure_lane(2, 1'b1, 1, 3, 2, 12);
      configure_lane(3, 1'b1, 6, 4, 5, 2, 1'b1);
      start_lanes(4'hF);
      k.edge_permille = 700;
      k.error_permille = 40;
      k.max_beats = 16;
      k.max_open = 40;
      k.match_permille = 300;
      set_knobs(k);
      gap_min = 0;
      gap_max = 40;
      run_steps(1500, 4'hF, 1'b0);
      finish_traffic(1'b1);

      // the same at full rate with sparse matches
      for (int i = 0; i < LANES; i++) set_predicate(i, 0, no_predicate());
      start_lanes(4'hF);
      k.edge_permille = 1000;
      k.match_permille = 200;
      set_knobs(k);
      gap_min = 1;
      reset_figures();
      run_steps(1500, 4'hF, 1'b1);
      wait_fed();
      note($sformatf("full rate with errors: %0d per thousand accepted", accept_permille()));
      finish_traffic(1'b1);
    endtask

    // run: in-order bus
    task inorder_story(bit [3:0] lanes, bit [3:0] focus);
      // single-beat tenures back to back, then their beats back to back
      directed(lanes, focus, 1, 0, 1);
      directed(lanes, focus, 1, 0, 1);
      directed(lanes, focus, 2, 0, 0);
      directed(lanes, focus, 2, 0, 0);
      // each record brings the next address and the beat of the tenure before
      directed(lanes, focus, 1, 0, 1);
      repeat (12) directed(lanes, focus, 3, 0, 1);
      directed(lanes, focus, 2, 0, 0);
      // the same with bursts
      directed(lanes, focus, 1, 0, 2);
      directed(lanes, focus, 3, 0, 3);
      directed(lanes, focus, 2, 0, 0);
      directed(lanes, focus, 3, 0, 1);
      directed(lanes, focus, 2, 0, 0);
      directed(lanes, focus, 2, 0, 0);
      directed(lanes, focus, 3, 0, 16);
      repeat (16) directed(lanes, focus, 2, 0, 0);
      // burst tenures queued, then all beats back to back
      directed(lanes, focus, 1, 0, 4);
      directed(lanes, focus, 1, 0, 1);
      directed(lanes, focus, 1, 0, 16);
      directed(lanes, focus, 1, 0, 2);
      repeat (23) directed(lanes, focus, 2, 0, 0);
      // a beat with nothing open, and both qualifiers with nothing open
      directed(lanes, focus, 2, 0, 0);
      directed(lanes, focus, 3, 0, 2);
      repeat (2) directed(lanes, focus, 2, 0, 0);
      // qualifiers on a record that holds the clock high
      directed(lanes, focus, 1, 0, 1);
      held_clock(lanes, focus, 0);
      directed(lanes, focus, 2, 0, 0);
      // latency past 0xFFFF
      directed(lanes, focus, 1, 0, 2, 5);
      advance(lanes, 65530);
      directed(lanes, focus, 2, 0, 0, 1);
      directed(lanes, focus, 2, 0, 0, 1);
    endtask

    // sixteen open tenures and addresses too many, then a record whose beat makes room for its own address
    task inorder_limit(bit [3:0] lanes, bit [3:0] focus);
      bit [7:0] first [LANES];
      int unsigned address_before [LANES];
      wait_fed();
      for (int k = 0; k < LANES; k++) begin
        first[k] = model[k].next_seq;
        address_before[k] = model[k].err_addr;
        if (focus[k] && model[k].open_count() != 0) fail($sformatf("stimulus: lane %0d has tenures open before the limit case", k));
      end
      for (int i = 0; i < 16; i++) directed(lanes, focus, 1, 0, 1 + i % 3);
      directed(lanes, focus, 1, 0, 1);
      directed(lanes, focus, 1, 0, 5);
      settle();
      for (int k = 0; k < LANES; k++) begin
        if (focus[k]) begin
          reg_expect(lane_reg(k, REG_OPEN), 32'd16, $sformatf("lane %0d OPEN with 16 tenures", k));
          reg_expect(lane_reg(k, REG_ERR_ADDR), model[k].err_addr, $sformatf("lane %0d ERR_ADDR", k));
        end
      end

      // the beat closes the oldest, a tenure of one beat, so the address is taken
      directed(lanes, focus, 3, 0, 2);
      // the beat leaves the oldest open, so the address is dropped
      directed(lanes, focus, 3, 0, 1);
      directed(lanes, focus, 2, 0, 0);
      directed(lanes, focus, 1, 0, 1);
      settle();
      for (int k = 0; k < LANES; k++) begin
        if (!focus[k]) continue;
        if (model[k].err_addr - address_before[k] != 3) fail($sformatf("model on lane %0d: %0d addresses dropped at the limit, 3 expected", k, model[k].err_addr - address_before[k]));
        // dropped addresses take no sequence number, so the open tenures are numbered 2 to 17 from the first
        for (int i = 0; i < model[k].open_count(); i++) begin
          if (model[k].open_seq(i) != 8'(first[k] + 2 + i)) fail($sformatf("model on lane %0d: open tenure %0d numbered %0d", k, i, model[k].open_seq(i) - first[k]));
        end
        if (model[k].open_count() != 16) fail($sformatf("model on lane %0d: %0d tenures open at the limit", k, model[k].open_count()));
        reg_expect(lane_reg(k, REG_OPEN), 32'd16, $sformatf("lane %0d OPEN after the beat made room", k));
        reg_expect(lane_reg(k, REG_ERR_ADDR), model[k].err_addr, $sformatf("lane %0d ERR_ADDR after the beat made room", k));
      end
      repeat (36) directed(lanes, focus, 2, 0, 0);
    endtask

    task test_inorder();
      knobs_t k = default_knobs();
      configure_lane(0, 1'b0, 0, 1, 2, 12);
      configure_lane(1, 1'b0, 7, 6, 5, 8);
      configure_lane(2, 1'b0, 1, 3, 2, 0);
      configure_lane(3, 1'b0, 6, 4, 5, 3);
      for (int i = 0; i < LANES; i++) begin
        set_predicate(i, 0, match_all());
        set_predicate(i, 2, marker_predicate());
      end
      garbage_idle = 1;
      start_lanes(4'hF);
      for (int i = 0; i < LANES; i++) inorder_story(4'hF, 4'(1 << i));
      inorder_story(4'hF, 4'hF);
      inorder_limit(4'hF, 4'b0101);
      wait_fed();
      finish_traffic(1'b1);

      // both edges
      edge_lanes(1'b0);
      start_lanes(4'hF);
      full_rate_stories(1'b0);
      inorder_story(4'hF, 4'hF);
      inorder_limit(4'hF, 4'hF);
      wait_fed();
      finish_traffic(1'b1);

      sequence_case(4'hF, "A(1), -, D", 0, 0, 0, "0/1");
      sequence_case(4'hF, "A(1), ., D", 0, 0, 0, "0/1");
      sequence_case(4'hF, "A(1), AD(1)", 0, 0, 1, "0/1");
      sequence_case(4'hF, "A(1), D", 0, 0, 0, "0/1");
      sequence_case(4'hF, "AD(1)", 1, 0, 1, "");
      sequence_case(4'hF, "A(1), A(2), D, D, D", 0, 0, 0, "0/1 0/2 1/2");
      sequence_case(4'hF, "A(2), AD(1), D, D", 0, 0, 0, "0/2 1/2 0/1");

      // random traffic with errors, sequence numbers wrap, two lanes on both edges
      configure_lane(0, 1'b0, 0, 1, 2, 12);
      configure_lane(1, 1'b0, 7, 6, 5, 8, 1'b1);
      configure_lane(2, 1'b0, 1, 3, 2, 0);
      configure_lane(3, 1'b0, 6, 4, 5, 3, 1'b1);
      start_lanes(4'hF);
      k.edge_permille = 800;
      k.error_permille = 30;
      k.max_beats = 4;
      k.max_open = 16;
      k.address_permille = 450;
      k.beat_permille = 350;
      k.both_permille = 200;
      k.match_permille = 300;
      set_knobs(k);
      gap_min = 0;
      gap_max = 30;
      run_steps(2000, 4'hF, 1'b0);
      finish_traffic(1'b1);

      for (int i = 0; i < LANES; i++) set_predicate(i, 0, no_predicate());
      start_lanes(4'hF);
      k.edge_permille = 1000;
      k.match_permille = 200;
      set_knobs(k);
      gap_min = 1;
      reset_figures();
      run_steps(1200, 4'hF, 1'b1);
      wait_fed();
      note($sformatf("full rate in order: %0d per thousand accepted", accept_permille()));
      finish_traffic(1'b1);
    endtask

    // run: predicates
    function predicate_t random_predicate(int k);
      predicate_t v = no_predicate();
      int kind = below(7);
      v.enable = !chance(150);
      case (kind)
        0: begin
          v.addr_mask = 32'hFFFF_FFFF;
          v.addr_value = agent[k].address_pool[below(6)];
        end
        1: begin
          v.addr_mask = 32'hFFFF_FFFF << (8 + below(20));
          v.addr_value = agent[k].address_pool[below(6)] ^ 32'(below(256));
        end
        2: begin
          v.data_mask = 64'hFFFF_FFFF_FFFF_FFFF;
          v.data_value = agent[k].data_pool[below(6)];
        end
        3: begin
          v.data_mask = rand64() & rand64();
          v.data_value = agent[k].data_pool[below(6)];
        end
        4: begin
          v.attr_mask = 16'(rand32()) & 16'(rand32());
          v.attr_value = 16'(rand32());
        end
        5: begin
          v.addr_mask = sparse_mask(4);
          v.addr_value = agent[k].address_pool[below(6)];
          v.data_mask = {sparse_mask(3), sparse_mask(3)};
          v.data_value = agent[k].data_pool[below(6)];
          v.attr_mask = 16'(sparse_mask(2));
          v.attr_value = 16'(rand32());
        end
        default: begin
          v.addr_mask = 32'hFFFF_FFFF;
          v.addr_value = rand32();
        end
      endcase
      return v;
    endfunction

    task test_predicates();
      knobs_t k = default_knobs();
      mixed_lanes();
      k.edge_permille = 700;
      k.error_permille = 5;
      k.address_pool = 6;
      k.data_pool = 6;
      k.max_beats = 4;
      set_knobs(k);
      gap_min = 0;
      gap_max = 12;
      for (int round = 0; round < 3; round++) begin
        clear_predicates();
        for (int i = 0; i < LANES; i++) begin
          for (int p = 0; p < NPRED; p++) begin
            predicate_t v = random_predicate(i);
            // twins and a disabled twin, so that several predicates match one cycle
            if (p == 3) v = model[i].pred[2];
            if (p == 4) begin
              v = model[i].pred[2];
              v.enable = 0;
            end
            set_predicate(i, p, v);
          end
        end
        start_lanes(4'hF);
        run_steps(900, 4'hF, 1'b0);
        finish_traffic(1'b1);
        // counters are cleared by a write of any value
        for (int i = 0; i < LANES; i++) begin
          for (int p = 0; p < NPRED; p++) reg_write(pred_reg(i, p, REG_HITS), rand32());
        end
        note($sformatf("round %0d: %0d records, %0d flags", round, records_out, flags_seen));
      end
      for (int i = 0; i < LANES; i++) begin
        for (int p = 0; p < NPRED; p++) reg_expect(pred_reg(i, p, REG_HITS), 0, "HITS after its clear");
      end
    endtask

    // run: merge
    task test_merge();
      knobs_t k = default_knobs();
      bit [31:0] value;
      int accept;
      mixed_lanes();
      marker_predicates(1'b0);
      ready_mode = 1;

      // time order across lanes
      start_lanes(4'hF);
      k.match_permille = 250;
      k.edge_permille = 800;
      set_knobs(k);
      gap_min = 0;
      gap_max = 50;
      run_steps(1200, 4'hF, 1'b1);
      settle();
      flush();

      // equal times, several lanes matching in one step
      start_lanes(4'hF);
      equal_times = 1;
      k.match_permille = 200;
      set_knobs(k);
      gap_min = 0;
      gap_max = 3;
      run_steps(600, 4'hF, 1'b0);
      for (int n = 0; n < 20; n++) directed(4'hF, 4'hF, 3, 8'(n), 1);
      equal_times = 0;
      settle();
      flush();

      // one lane idle between time-only records while another matches at full rate
      start_lanes(4'hF);
      k.match_permille = 1000;
      k.edge_permille = 1000;
      knobs[0] = k;
      k.match_permille = 0;
      knobs[2] = k;
      knobs[3] = k;
      k.edge_permille = 0;
      k.idle_permille = 500;
      knobs[1] = k;
      gap_min = 1;
      gap_max = 40;
      reset_figures();
      run_steps(1200, 4'hF, 1'b1);
      wait_fed();
      accept = accept_permille();
      note($sformatf("lane 1 idle, lane 0 matching: %0d per thousand accepted", accept));
      if (accept < 1000) fail($sformatf("an idle lane held the merge: %0d per thousand accepted", accept));
      settle();
      flush();

      // sparse matches at full rate
      k = default_knobs();
      k.match_permille = 40;
      set_knobs(k);
      start_lanes(4'hF);
      gap_min = 1;
      gap_max = 30;
      reset_figures();
      run_steps(1500, 4'hF, 1'b1);
      wait_fed();
      accept = accept_permille();
      $display("FIGURE accept_permille %0d", accept);
      if (accept < 1000) fail($sformatf("sparse matches at full rate: %0d per thousand accepted", accept));
      settle();
      flush();

      // lane enable rules: clearing is always taken, setting only from all disabled and drained
      start_lanes(4'hF);
      k.match_permille = 300;
      set_knobs(k);
      run_steps(200, 4'hF, 1'b1);
      wait_fed();
      ctrl_write(4'b0111, 1'b1);
      ctrl_write(4'b1111, 1'b0);
      reg_write(REG_STATUS, 32'h2);
      reg_expect_masked(REG_STATUS, 32'h0, 32'h2, "STATUS.enable rejected after its clear");
      ctrl_write(4'b0111, 1'b1);
      reg_expect_masked(REG_STATUS, 32'h0, 32'h2, "STATUS.enable rejected after rewriting the same enables");
      // drain of a disabled lane while the others run on
      gen_steps(700, 4'b0111, 1'b1);
      core_cycles(150);
      relaxed = 1;
      leaving = 4'b0100;
      ctrl_write(4'b0011, 1'b1);
      wait_fed();
      if (gone != 4'b0100) fail("lane 2 still accepting after its disable");
      leaving = 0;
      gone = 0;
      run_steps(300, 4'b0011, 1'b1);
      settle();
      check_counters(1'b0);
      flush();

      // times start from 0 again when lanes are enabled from all disabled
      for (int i = 0; i < LANES; i++) begin
        reg_read(lane_reg(i, REG_TIME), value);
        if (value == 0) fail($sformatf("lane %0d TIME is 0 before the new enable", i));
      end
      start_lanes(4'hF);
      for (int i = 0; i < LANES; i++) reg_expect(lane_reg(i, REG_TIME), 0, $sformatf("lane %0d TIME after the enable", i));
      run_steps(300, 4'hF, 1'b1);
      settle();
      check_counters(1'b0);

      flush();
    endtask

    // run: lane times past 0xFFFFFFFF
    // Every lane counts on every other record, so that each counter also waits at 0xFFFF. The split lanes
    // alternate an address on an open tag, with its first beat, and a beat on a free tag. In-order lane 1
    // alternates both qualifiers with nothing open and a beat, and lane 3 keeps 16 tenures open and sends
    // both qualifiers. Data bit 55 is set in even steps only.
    task count_steps(int n, int gap);
      int sent = 0;
      int busy_tag [LANES];
      int free_tag [LANES];
      for (int k = 0; k < LANES; k++) begin
        busy_tag[k] = agent[k].pick_tag(1'b0);
        free_tag[k] = agent[k].pick_tag(1'b0);
        while (free_tag[k] == busy_tag[k]) free_tag[k] = agent[k].pick_tag(1'b0);
      end
      while (sent < n) begin
        for (int s = 0; s < 256 && sent < n; s++) begin
          step_t st = '0;
          for (int k = 0; k < LANES; k++) begin
            bit even = sent % 2 == 0;
            bit address_phase;
            bit data_phase = 1;
            int tag = 0;
            int beats = 1;
            bit [63:0] data = {~MATCH_MARK, even, 55'(rand64())};
            if (agent[k].cfg.split) begin
              address_phase = even;
              tag = even ? busy_tag[k] : free_tag[k];
              beats = 2;
            end else if (k == 1) begin
              address_phase = even;
            end else begin
              address_phase = 1;
              data_phase = sent >= 16;
              beats = 16;
            end
            st.record[k] = agent[k].build(base_time, agent[k].edge_level(), address_phase, data_phase, 8'(tag), beats, rand32(), data);
            st.present[k] = 1;
          end
          base_time += 32'(gap);
          step_q.push_back(st);
          sent++;
        end
        check_agents();
        wait_fed(64);
      end
    endtask

    task test_wrap();
      knobs_t k;
      mixed_lanes(1'b1);
      marker_predicates(1'b0);
      ready_mode = 1;
      start_lanes(4'hF);

      // Lane 3 predicate 5 matches the beats of even steps, 65,592 in all, so that HITS ends with bit 16 set.
      // These records outrun the record output and stretch the count by about half.
      begin
        predicate_t v = no_predicate();
        v.enable = 1;
        v.data_value[55] = 1'b1;
        v.data_mask[55] = 1'b1;
        set_predicate(3, 5, v);
      end

      // counters past 0xFFFF, on lanes that take an edge in every record
      count_steps(131200, 32000);
      quiet_step(4'hF, 1);
      settle();
      for (int i = 0; i < LANES; i++) begin
        note($sformatf("lane %0d counts %0d ERR_BEAT, %0d ERR_ADDR, %0d CYCLES", i, model[i].err_beat, model[i].err_addr, model[i].cycles));
      end
      note($sformatf("lane 3 predicate 5 counts %0d HITS", model[3].hits[5]));
      if (model[3].hits[5] < 32'h1_0000 || model[3].hits[5] > 32'h1_FFFF) fail($sformatf("stimulus: %0d hits on lane 3 predicate 5", model[3].hits[5]));
      check_counters(1'b1);
      set_predicate(3, 5, marker_predicate());

      k = default_knobs();
      k.match_permille = 300;
      set_knobs(k);
      gap_min = 1;
      gap_max = 30;
      run_steps(200, 4'hF, 1'b1);

      // the times run up to the wrap, with a tenure that spans it
      advance(4'hF, 64'h1_0000_0000 - 400000 - 64'(base_time));
      k = default_knobs();
      k.match_permille = 300;
      set_knobs(k);
      gap_min = 1;
      gap_max = 600;
      run_steps(400, 4'hF, 1'b1);
      for (int i = 0; i < LANES; i++) begin
        directed(4'hF, 4'(1 << i), 1, 8'h90, 2, 200);
      end
      gap_min = 1000;
      gap_max = 4000;
      run_steps(600, 4'hF, 1'b1);
      for (int i = 0; i < LANES; i++) begin
        repeat (2) directed(4'hF, 4'(1 << i), 2, 8'h90, 0, 100);
      end
      settle();
      note($sformatf("lane times after the wrap %h %h %h %h", model[0].now, model[1].now, model[2].now, model[3].now));
      if (model[0].now > 32'h4000_0000) fail("the wrap case did not wrap");
      check_counters(1'b0);
      flush();
    endtask

    // run: record output
    task test_output();
      knobs_t k = default_knobs();
      bit [31:0] status;
      longint start;
      longint beats_before;
      mixed_lanes();
      marker_predicates(1'b0);

      // fill the record buffer and the match FIFOs
      ready_mode = 0;
      start_lanes(4'hF);
      k.match_permille = 450;
      set_knobs(k);
      gap_min = 1;
      gap_max = 20;
      gen_steps(1400, 4'hF, 1'b1);
      start = cyc;
      last_transfer = cyc;
      while (cyc - last_transfer < 300) begin
        @(posedge clk_core);
        if (cyc - start > 20000) begin
          fail("the source never stalled with rec_ready low");
          break;
        end
      end
      if (tr_ready === 4'hF) fail("tr_ready all high with the record buffer full");
      reg_read(REG_STATUS, status);
      if (!status[STATUS_FULL] || status[STATUS_EMPTY] || status[25:16] != 512 || status[STATUS_DRAINED]) begin
        fail($sformatf("STATUS %h with the buffer full, expected full, level 512, not drained", status));
      end
      reg_expect(REG_RECORDS, 512, "RECORDS with the buffer full");
      if (beats_moved != 0) fail("beats moved with rec_ready low");

      // enables may be cleared but not set again until the lanes drain
      feed_abort();
      ctrl_write(4'b0000, 1'b1);
      ctrl_write(4'b1111, 1'b0);
      reg_write(REG_STATUS, 32'h2);

      // drain with rec_ready toggling every cycle
      ready_mode = 2;
      beats_before = beats_moved;
      start = cyc;
      wait_records(200000);
      note($sformatf("toggled drain: %0d beats in %0d cycles", beats_moved - beats_before, cyc - start));
      if (beats_moved - beats_before > (cyc - start) / 2 + 2) fail("more beats than rec_ready allowed");
      core_cycles(40);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_EMPTY] || !status[STATUS_DRAINED]) fail($sformatf("STATUS %h after the drain", status));
      reg_expect(REG_RECORDS, 32'(records_out), "RECORDS after the drain");

      // traffic with rec_ready toggling, then random
      start_lanes(4'hF);
      k.match_permille = 150;
      set_knobs(k);
      run_steps(800, 4'hF, 1'b1);
      ready_mode = 3;
      run_steps(800, 4'hF, 1'b1);
      finish_traffic(1'b0);

      // one beat a cycle with rec_ready high
      ready_mode = 0;
      start_lanes(4'hF);
      k.match_permille = 300;
      set_knobs(k);
      run_steps(500, 4'hF, 1'b1);
      settle();
      core_cycles(20);
      reg_read(REG_STATUS, status);
      note($sformatf("%0d records waiting", status[25:16]));
      if (status[25:16] < 100) fail($sformatf("only %0d records in the buffer", status[25:16]));
      ready_mode = 1;
      beats_before = beats_moved;
      @(negedge clk_core);
      start = cyc;
      while (beats_moved - beats_before < 300) @(negedge clk_core);
      note($sformatf("300 beats in %0d cycles with rec_ready high", cyc - start));
      if (cyc - start > 304) fail($sformatf("300 beats took %0d cycles with rec_ready high", cyc - start));
      finish_traffic(1'b0);

      // one lane alone, every beat matching, stops with the buffer, its two merge candidates and its match FIFO full
      ready_mode = 0;
      start_lanes(4'b0001);
      for (int n = 0; n < 40; n++) begin
        directed(4'b0001, 4'b0001, 1, 8'h20, 16);
        repeat (16) directed(4'b0001, 4'b0001, 2, 8'h20, 0);
      end
      start = cyc;
      last_transfer = cyc;
      while (cyc - last_transfer < 100) begin
        @(posedge clk_core);
        if (cyc - start > 20000) begin
          fail("lane 0 alone never stalled with rec_ready low");
          break;
        end
      end
      feed_abort();
      note($sformatf("lane 0 alone holds %0d records", pending_records()));
      if (pending_records() != 512 + 2 + 16) fail($sformatf("lane 0 alone stopped with %0d records held, expected 530", pending_records()));

      // ten records out leave six in the match FIFO, which still lets the lane take a record every cycle
      beat_allowance = 30;
      ready_mode = 4;
      core_cycles(200);
      if (beat_allowance != 0) fail($sformatf("%0d of 30 allowed beats did not move", beat_allowance));
      credit_watch(6);
      if (credit_refusals != 0) fail($sformatf("six records in the match FIFO: %0d records refused at full rate", credit_refusals));
      // a seventh stops the lane once in nine cycles
      directed(4'b0001, 4'b0001, 1, 8'h21, 1);
      directed(4'b0001, 4'b0001, 2, 8'h21, 0);
      wait_fed();
      core_cycles(12);
      credit_watch(7);
      note($sformatf("seven records in the match FIFO: %0d refusals", credit_refusals));
      if (credit_refusals == 0) fail("seven records in the match FIFO and no record refused at full rate");
      ready_mode = 1;
      flush();
    endtask

    // records without a bus cycle at full rate on lane 0, with tr_ready checked in every cycle
    task credit_watch(int fifo);
      credit_fifo = fifo;
      credit_armed = 0;
      credit_history = 0;
      credit_refusals = 0;
      credit_lane = 0;
      for (int n = 0; n < 60; n++) quiet_step(4'b0001, 1);
      wait_fed();
      credit_lane = -1;
    endtask

    // run: ahb slave
    task expect_error(bit write, bit [15:0] addr, bit [2:0] size);
      ahb_rsp_t rsp;
      ahb_access(write, addr, rand32(), size, rsp);
      if (!rsp.error) fail($sformatf("%s of %h with hsize %0d got OKAY", write ? "write" : "read", addr, size));
    endtask

    task test_ahb();
      bit [31:0] value;
      int ids [$];
      bit [15:0] addrs [$];
      bit [31:0] values [$];
      ahb_rsp_t rsp;
      int probe [$];

      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_expect(REG_CTRL, 0, "CTRL after reset");
      reg_expect(REG_STATUS, 32'h9, "STATUS after reset");
      reg_expect(REG_RECORDS, 0, "RECORDS after reset");
      for (int k = 0; k < LANES; k++) begin
        for (int a = 0; a <= 'h18; a += 4) reg_expect(lane_reg(k, 16'(a)), 0, "lane register after reset");
        for (int p = 0; p < NPRED; p++) begin
          for (int a = 0; a <= 'h20; a += 4) reg_expect(pred_reg(k, p, 16'(a)), 0, "predicate register after reset");
        end
      end

      // every writable register, written back to back and read back to back
      for (int k = 0; k < LANES; k++) begin
        addrs.push_back(lane_reg(k, REG_LANE_CFG));
        for (int p = 0; p < NPRED; p++) begin
          for (int a = 0; a <= 'h1C; a += 4) addrs.push_back(pred_reg(k, p, 16'(a)));
        end
      end
      foreach (addrs[i]) begin
        bit [31:0] v = rand32() & rw_mask(addrs[i]);
        if (addrs[i][11:0] >= 'h100 && addrs[i][5:0] == 6'h1C) v = 0;
        values.push_back(v);
        ids.push_back(ahb_push(1'b1, addrs[i], v, 3'd2, 2'b10, 1'b1));
      end
      foreach (ids[i]) begin
        ahb_wait(ids[i], rsp);
        if (rsp.error || rsp.cut) fail($sformatf("write of %h failed", addrs[i]));
        count_waits(rsp);
        shadow_write(addrs[i], values[i]);
      end
      ids.delete();
      foreach (addrs[i]) ids.push_back(ahb_push(1'b0, addrs[i], 0, 3'd2, 2'b10, 1'b1));
      foreach (ids[i]) begin
        ahb_wait(ids[i], rsp);
        if (rsp.error || rsp.cut) fail($sformatf("read of %h failed", addrs[i]));
        if ((rsp.rdata & rw_mask(addrs[i])) !== values[i]) fail($sformatf("back-to-back read of %h got %h, expected %h", addrs[i], rsp.rdata, values[i]));
        count_waits(rsp);
      end

      // a write and a read of one register back to back
      for (int i = 0; i < 8; i++) begin
        bit [15:0] a = pred_reg(i % LANES, i % NPRED, REG_ADDR_VALUE);
        bit [31:0] v = rand32();
        int w = ahb_push(1'b1, a, v, 3'd2, 2'b10, 1'b1);
        int r = ahb_push(1'b0, a, 0, 3'd2, 2'b10, 1'b1);
        ahb_wait(w, rsp);
        shadow_write(a, v);
        ahb_wait(r, rsp);
        if (rsp.rdata !== v) fail($sformatf("read after write of %h got %h, expected %h", a, rsp.rdata, v));
      end

      // idle, busy and unselected transfers get a zero-wait OKAY and change nothing
      probe.push_back(ahb_push(1'b1, REG_CTRL, 32'hF, 3'd2, 2'b00, 1'b1));
      probe.push_back(ahb_push(1'b1, REG_CTRL, 32'hF, 3'd2, 2'b01, 1'b1));
      probe.push_back(ahb_push(1'b1, REG_CTRL, 32'hF, 3'd2, 2'b10, 1'b0));
      probe.push_back(ahb_push(1'b1, lane_reg(0, REG_LANE_CFG), 32'h0, 3'd2, 2'b11, 1'b0));
      foreach (probe[i]) ahb_wait(probe[i], rsp);
      hclk_cycles(2);
      reg_expect(REG_CTRL, 0, "CTRL after idle, busy and unselected transfers");
      check_rw_shadow("after idle transfers");

      // any hsize but word gets ERROR and no access
      for (int s = 0; s < 8; s++) begin
        if (s == 2) continue;
        expect_error(1'b1, pred_reg(1, 1, REG_ADDR_MASK), 3'(s));
        expect_error(1'b0, pred_reg(1, 1, REG_ADDR_MASK), 3'(s));
        expect_error(1'b1, REG_CTRL, 3'(s));
      end
      reg_expect(REG_CTRL, 0, "CTRL after ERROR writes");
      check_rw_shadow("after ERROR writes");

      // unmapped addresses read 0 and ignore writes
      probe.delete();
      probe = '{'h0010, 'h0FFC, 'h0020, 'h101C, 'h1020, 'h10FC, 'h1000 + 'h100 + 'h40 * NPRED, 'h1124, 'h113C,
                'h5000, 'h6014, 'hFFFC, 'h4000 + 'h100 + 'h40 * 15 + 'h20};
      foreach (probe[i]) begin
        reg_write(16'(probe[i]), 32'hFFFF_FFFF);
        reg_expect(16'(probe[i]), 0, "unmapped address");
      end
      check_rw_shadow("after writes to unmapped addresses");

      // read-only registers ignore writes
      reg_write(REG_ID, 32'h0);
      reg_expect(REG_ID, ID_VALUE, "ID after a write");
      reg_write(REG_STATUS, 32'hFFFF_FFFD);
      reg_expect(REG_STATUS, 32'h9, "STATUS after writing ones to its read-only bits");

      // counters counting, then cleared by writes
      mixed_lanes();
      for (int i = 0; i < LANES; i++) begin
        for (int p = 0; p < NPRED; p++) set_predicate(i, p, p < 3 ? match_all() : no_predicate());
      end
      begin
        knobs_t k = default_knobs();
        k.error_permille = 80;
        set_knobs(k);
      end
      ready_mode = 0;
      start_lanes(4'hF);
      run_steps(150, 4'hF, 1'b0);
      settle();
      check_counters(1'b1);
      reg_read(REG_STATUS, value);
      note($sformatf("STATUS with records waiting %h", value));
      if (value[STATUS_EMPTY] || value[25:16] == 0 || value[25:16] > 32'(pending_records())) begin
        fail($sformatf("STATUS %h, %0d records waiting", value, pending_records()));
      end
      reg_expect(REG_RECORDS, value[25:16], "RECORDS with records waiting");
      for (int i = 0; i < LANES; i++) begin
        reg_write(lane_reg(i, REG_TIME), 32'h0);
        reg_write(lane_reg(i, REG_OPEN), 32'h0);
      end
      check_counters(1'b1);
      for (int i = 0; i < LANES; i++) begin
        reg_write(lane_reg(i, REG_ERR_BEAT), 32'h1);
        reg_write(lane_reg(i, REG_ERR_ADDR), 32'hFFFF_FFFF);
        reg_write(lane_reg(i, REG_CYCLES), 32'h5);
        reg_write(lane_reg(i, REG_MATCHES), 32'h0);
        for (int p = 0; p < 3; p++) reg_write(pred_reg(i, p, REG_HITS), rand32());
      end
      check_counters(1'b1);
      for (int i = 0; i < LANES; i++) begin
        reg_expect(lane_reg(i, REG_CYCLES), 0, "CYCLES after its clear");
        reg_expect(pred_reg(i, 0, REG_HITS), 0, "HITS after its clear");
      end
      ready_mode = 1;
      flush();
      reg_write(REG_RECORDS, 32'h1234);
      reg_expect(REG_RECORDS, 0, "RECORDS after its clear");
      note($sformatf("wait cycles from %0d to %0d", ahb_wait_min, ahb_wait_max));
    endtask

    // run: resets
    task traffic_setup();
      knobs_t k = default_knobs();
      mixed_lanes();
      marker_predicates(1'b1);
      k.match_permille = 200;
      k.error_permille = 10;
      set_knobs(k);
      gap_min = 1;
      gap_max = 20;
      ready_mode = 3;
    endtask

    task registers_at_reset();
      reg_expect(REG_CTRL, 0, "CTRL after rst_core_n");
      reg_expect(REG_STATUS, 32'h9, "STATUS after rst_core_n");
      reg_expect(REG_RECORDS, 0, "RECORDS after rst_core_n");
      for (int k = 0; k < LANES; k++) begin
        for (int a = 0; a <= 'h18; a += 4) reg_expect(lane_reg(k, 16'(a)), 0, $sformatf("lane %0d register after rst_core_n", k));
        for (int a = 0; a <= 'h20; a += 4) reg_expect(pred_reg(k, NPRED - 1, 16'(a)), 0, $sformatf("lane %0d predicate register after rst_core_n", k));
        reg_expect(pred_reg(k, 0, REG_PRED_CTRL), 0, "PRED_CTRL after rst_core_n");
      end
    endtask

    // a reset pulse that starts a given time after the address phase of one access
    task reset_in_handshake(bit core, bit write, realtime offset);
      bit [15:0] target = pred_reg(2, 5, REG_ADDR_VALUE);
      bit [15:0] other = pred_reg(1, 5, REG_ADDR_VALUE);
      bit [31:0] old_value = 32'h5A5A_0F0F;
      bit [31:0] new_value = 32'hA5A5_F0F0;
      bit [31:0] got;
      ahb_rsp_t rsp;
      int id;
      realtime asserted;
      reg_write(target, old_value);
      reg_write(other, 32'h1234_5678);
      @(posedge hclk);
      id = ahb_push(write, target, new_value, 3'd2, 2'b10, 1'b1);
      @(posedge hclk);
      #(offset);
      asserted = $realtime;
      if (core) begin
        fork
          core_reset(200.0);
          ahb_wait(id, rsp);
        join
        fork
          after_core_reset();
          after_release();
        join
      end else begin
        fabric_reset_pin(1'b0);
        #200.0;
        fabric_reset_pin(1'b1);
        ahb_wait(id, rsp);
        after_release();
      end
      reg_read(target, got);
      if (core) begin
        if (!rsp.error && rsp.done_at > asserted + 60.0) fail($sformatf("access %0.1f ns into its handshake got OKAY across rst_core_n", offset));
        if (!write && !rsp.error && rsp.rdata !== old_value) fail($sformatf("read cut by rst_core_n returned %h", rsp.rdata));
        if (got !== 0) fail($sformatf("register %h after rst_core_n at %0.1f ns into a %s reads %h", target, offset, write ? "write" : "read", got));
        reg_expect(other, 0, "neighbour register after rst_core_n");
        shadow_reset();
      end else begin
        if (write && got !== old_value && got !== new_value) begin
          fail($sformatf("write cut by hresetn at %0.1f ns landed in part: %h", offset, got));
        end
        if (!write && got !== old_value) fail($sformatf("read cut by hresetn at %0.1f ns changed the register to %h", offset, got));
        reg_expect(other, 32'h1234_5678, "neighbour register after hresetn");
        shadow_write(target, got);
      end
    endtask

    // a core reset pulse a given time after the address phase of the first of two accesses back to back
    task reset_in_pair(realtime offset);
      bit [15:0] first = pred_reg(3, 2, REG_ADDR_VALUE);
      bit [15:0] second = pred_reg(3, 3, REG_ADDR_MASK);
      ahb_rsp_t rsp [2];
      int id [2];
      realtime asserted;
      @(posedge hclk);
      id[0] = ahb_push(1'b1, first, 32'h1357_9BDF, 3'd2, 2'b10, 1'b1);
      id[1] = ahb_push(1'b0, second, 0, 3'd2, 2'b10, 1'b1);
      @(posedge hclk);
      #(offset);
      asserted = $realtime;
      fork
        core_reset(200.0);
        begin
          ahb_wait(id[0], rsp[0]);
          ahb_wait(id[1], rsp[1]);
        end
      join
      fork
        after_core_reset();
        after_release();
      join
      for (int i = 0; i < 2; i++) begin
        if (!rsp[i].error && rsp[i].done_at > asserted + 60.0) begin
          fail($sformatf("access %0d of a pair got OKAY across rst_core_n %0.1f ns after the first address phase", i, offset));
        end
      end
      reg_expect(first, 0, "register written in a pair cut by rst_core_n");
    endtask

    task test_resets();
      bit [31:0] value;
      bit [63:0] captured;
      ahb_rsp_t rsp;
      int span;

      // from whatever state the design started in
      registers_at_reset();

      // rst_core_n alone in mid-traffic
      traffic_setup();
      start_lanes(4'hF);
      gen_steps(3000, 4'hF, 1'b1);
      core_cycles(700 + below(20));
      #(below(7000) / 1000.0);
      fork
        core_reset(200.0);
        begin
          // an access during the core reset gets ERROR
          #20.0;
          ahb_access(1'b0, REG_ID, 0, 3'd2, rsp);
          if (!rsp.error) fail("read during rst_core_n got OKAY");
        end
      join
      fork
        after_core_reset();
        after_release();
      join
      reg_expect(REG_ID, ID_VALUE, "ID in the first access after rst_core_n");
      registers_at_reset();
      traffic_setup();
      check_rw_shadow("after configuring again");
      // records offered before tr_ready rises, so that the first goes in the first cycle it is high
      fork
        start_lanes(4'hF);
        begin
          #1.0;
          gen_steps(40, 4'hF, 1'b1);
        end
      join
      run_steps(600, 4'hF, 1'b1);
      finish_traffic(1'b1);

      // hresetn alone in mid-traffic: traffic goes on and is checked
      start_lanes(4'hF);
      gen_steps(2000, 4'hF, 1'b1);
      core_cycles(300);
      #(below(20000) / 1000.0);
      fabric_reset_pin(1'b0);
      #200.0;
      fabric_reset_pin(1'b1);
      after_release();
      reg_expect(REG_CTRL, 32'hF, "CTRL in the first access after hresetn");
      check_rw_shadow("after hresetn");
      finish_traffic(1'b1);

      // trst_n alone in mid-traffic, then the TAP at once
      start_lanes(4'hF);
      gen_steps(1500, 4'hF, 1'b1);
      core_cycles(200);
      tap_instruction(IR_BYPASS);
      tap_pulse_trst();
      tap_dr(64'h0, 32, captured);
      if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h in the first scan after trst_n", captured[31:0]));
      finish_traffic(1'b1);

      // all three together at their minimum lengths, in mid-traffic
      start_lanes(4'hF);
      gen_steps(1500, 4'hF, 1'b1);
      core_cycles(300);
      #(below(7000) / 1000.0);
      fork
        core_reset(200.0);
        begin
          fabric_reset_pin(1'b0);
          #200.0;
          fabric_reset_pin(1'b1);
        end
        tap_pulse_trst();
      join
      fork
        after_core_reset();
        after_release();
      join
      reg_expect(REG_ID, ID_VALUE, "ID in the first access after all resets");
      registers_at_reset();
      tap_dr(64'h0, 32, captured);
      if (captured[31:0] !== IDCODE_VALUE) fail("IDCODE after all resets");

      // rst_core_n in a run of trigger flags on lane 0, after which no flag may come
      mixed_lanes(1'b1);
      set_predicate(0, 0, marker_predicate());
      start_lanes(4'hF);
      directed(4'hF, 4'b0001, 1, 8'h30, 16);
      repeat (16) directed(4'hF, 4'b0001, 2, 8'h30, 0);
      begin
        int flags = 0;
        for (int n = 0; n < 200 && flags < 3; n++) begin
          @(negedge clk_core);
          flags = trig_flag[0] === 1'b1 ? flags + 1 : 0;
        end
        if (flags < 3) fail("stimulus: no run of trigger flags on lane 0");
      end
      #(below(7000) / 1000.0);
      core_reset(200.0);
      fork
        after_core_reset();
        after_release();
      join
      core_cycles(40);

      // each reset in each cycle of a write and of a read handshake
      reg_write(pred_reg(0, 0, REG_ADDR_VALUE), 32'h0);
      span = (ahb_wait_max + 3) * 20;
      note($sformatf("handshakes of up to %0d wait cycles, reset offsets over %0d ns", ahb_wait_max, span));
      for (int write = 1; write >= 0; write--) begin
        for (int core = 0; core < 2; core++) begin
          for (int t = 0; t < span; t += 7) reset_in_handshake(core == 1, write == 1, t + below(3000) / 1000.0);
        end
      end

      // and through the second of two accesses back to back
      for (int t = 100; t < 330; t += 7) reset_in_pair(t + below(3000) / 1000.0);

      // the TAP runs on through a longer core reset
      fork
        core_reset(3000.0);
        begin
          #50.0;
          tap_dr(64'h0, 32, captured);
          if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h read during rst_core_n", captured[31:0]));
        end
      join
      fork
        after_core_reset();
        after_release();
      join

      // a core reset that starts in the first cycle of an access
      fork
        core_reset(200.0);
        begin
          ahb_access(1'b1, REG_CTRL, 32'hF, 3'd2, rsp);
          if (!rsp.error) fail("write in the first cycle of rst_core_n got OKAY");
        end
      join
      fork
        after_core_reset();
        after_release();
      join
      reg_expect(REG_CTRL, 0, "CTRL after a write during rst_core_n");
    endtask

    // run: memory self-test
    task bist_wait_done(longint started, output bit [18:0] status);
      longint limit = started + BIST_HOLD_CYCLES + 400;
      bit [63:0] captured;
      status = 0;
      tap_instruction(IR_BIST_STATUS);
      while (!status[0]) begin
        tap_dr(64'h0, BIST_STATUS_BITS, captured);
        status = captured[18:0];
        if (cyc > limit) begin
          fail($sformatf("BIST not done after %0d cycles", cyc - started));
          break;
        end
      end
      if (cyc - started < BIST_HOLD_CYCLES - 4) fail($sformatf("BIST done after %0d cycles, a march takes %0d", cyc - started, BIST_HOLD_CYCLES));
    endtask

    // start a run through the TAP, with whatever traffic is flowing
    task bist_begin(output longint started);
      bit previous;
      bit [31:0] status;
      lossy = 1;
      bist_start_bit(1'b1, previous);
      started = cyc;
      if (previous) fail("BIST start bit already set");
      core_cycles(8);
      feed_abort();
      quiet = 1;
      enabled = 0;
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BIST]) fail($sformatf("STATUS %h while BIST runs", status));
      reg_expect(REG_CTRL, 0, "CTRL while BIST runs");
    endtask

    task bist_end();
      bit [31:0] status;
      core_cycles(8);
      quiet = 0;
      forget_expectations();
      lossy = 0;
      reg_read(REG_STATUS, status);
      if (status[STATUS_BIST] || !status[STATUS_DRAINED] || !status[STATUS_EMPTY] || status[25:16] != 0) begin
        fail($sformatf("STATUS %h after BIST, expected drained, empty, not running", status));
      end
      for (int k = 0; k < LANES; k++) begin
        model[k].drop_tenures();
        agent[k].drop_tenures();
        reg_expect(lane_reg(k, REG_OPEN), 0, $sformatf("lane %0d OPEN after BIST", k));
      end
      check_rw_shadow("after BIST");
    endtask

    task clear_lane_counters(bit with_hits);
      for (int k = 0; k < LANES; k++) begin
        reg_write(lane_reg(k, REG_ERR_BEAT), 0);
        reg_write(lane_reg(k, REG_ERR_ADDR), 0);
        reg_write(lane_reg(k, REG_CYCLES), 0);
        reg_write(lane_reg(k, REG_MATCHES), 0);
        if (with_hits) begin
          for (int p = 0; p < NPRED; p++) reg_write(pred_reg(k, p, REG_HITS), 0);
        end
      end
      reg_write(REG_RECORDS, 0);
    endtask

    // faults planned for the next run go in once the hold has cleared the record path,
    // because a stuck bit would also spoil the traffic before the run
    string plan_scope [2];
    int plan_address [2];
    int plan_bit [2];
    bit plan_value [2];

    function void plan_fault(int slot, string scope, int address, int bit_index, bit value);
      plan_scope[slot] = scope;
      plan_address[slot] = address;
      plan_bit[slot] = bit_index;
      plan_value[slot] = value;
    endfunction

    task bist_run_checked(bit [18:0] want, string what);
      longint started;
      bit [18:0] status;
      bit previous;
      bist_begin(started);
      for (int slot = 0; slot < 2; slot++) begin
        if (plan_scope[slot] != "") set_fault(slot, plan_scope[slot], plan_address[slot], plan_bit[slot], plan_value[slot]);
        plan_scope[slot] = "";
      end
      bist_wait_done(started, status);
      clear_faults();
      if (status !== want) fail($sformatf("BIST_STATUS %b %s, expected %b", status, what, want));
      else note($sformatf("BIST_STATUS %h %s", status, what));
      bist_start_bit(1'b0, previous);
      if (!previous) fail("BIST start bit read 0 while set");
      bist_status(status);
      if (status !== 0) fail($sformatf("BIST_STATUS %b after the start bit was cleared", status));
      bist_end();
    endtask

    task test_bist();
      longint started;
      bit [18:0] status;
      bit previous;
      bit [18:0] want;

      tap_reset_tms();
      bist_status(status);
      if (status !== 0) fail($sformatf("BIST_STATUS %b before any run", status));
      traffic_setup();
      ready_mode = 1;

      // clean memories, started in mid-traffic
      start_lanes(4'hF);
      gen_steps(1000, 4'hF, 1'b1);
      core_cycles(600);
      begin
        bit [31:0] seen;
        ahb_rsp_t rsp;
        bist_begin(started);
        ahb_access(1'b1, REG_CTRL, 32'hF, 3'd2, rsp);
        reg_read(REG_STATUS, seen);
        if (!seen[STATUS_REJECTED]) fail("enable during BIST not rejected");
        reg_write(REG_STATUS, 32'h2);
        bist_wait_done(started, status);
        if (status !== 19'h1) fail($sformatf("BIST_STATUS %b on clean memories", status));
        bist_start_bit(1'b0, previous);
        bist_end();
      end
      clear_lane_counters(1'b1);
      start_lanes(4'hF);
      run_steps(500, 4'hF, 1'b1);
      finish_traffic(1'b1);

      // one faulty memory in each group, in a second run in mid-traffic
      plan_fault(0, "u_lane2 u_table_attr", 37, 5, 1'b1);
      plan_fault(1, "u_slice4", -1, 30, 1'b0);
      want = 19'h1;
      want[1 + 3 * 2 + 1] = 1;
      want[1 + 12 + 4] = 1;
      start_lanes(4'hF);
      gen_steps(700, 4'hF, 1'b1);
      core_cycles(300);
      bist_run_checked(want, "with lane 2 attributes and record slice 4 faulty");

      plan_fault(0, "u_lane0 u_table_addr", 200, 0, 1'b0);
      plan_fault(1, "u_slice0", 511, 31, 1'b1);
      want = 19'h1;
      want[1] = 1;
      want[13] = 1;
      bist_run_checked(want, "with lane 0 address and record slice 0 faulty");

      plan_fault(0, "u_lane3 u_table_time", 0, 17, 1'b1);
      plan_fault(1, "u_slice5", 128, 9, 1'b1);
      want = 19'h1;
      want[1 + 3 * 3 + 2] = 1;
      want[1 + 12 + 5] = 1;
      bist_run_checked(want, "with lane 3 start time and record slice 5 faulty");

      clear_lane_counters(1'b0);
      start_lanes(4'hF);
      run_steps(300, 4'hF, 1'b1);
      finish_traffic(1'b0);

      // a run ended by a TAP reset in mid-traffic
      start_lanes(4'hF);
      gen_steps(700, 4'hF, 1'b1);
      core_cycles(300);
      bist_begin(started);
      core_cycles(1500);
      tap_pulse_trst();
      core_cycles(20);
      begin
        bit [31:0] value;
        reg_read(REG_STATUS, value);
        if (value[STATUS_BIST]) fail("self-test still running after trst_n");
      end
      tap_clock(1'b0, 1'b0, previous);
      bist_status(status);
      if (status !== 0) fail($sformatf("BIST_STATUS %b after a run ended by trst_n", status));
      bist_end();
      clear_lane_counters(1'b0);
      start_lanes(4'hF);
      run_steps(300, 4'hF, 1'b1);
      finish_traffic(1'b0);

      // a run ended by clearing the start bit
      start_lanes(4'hF);
      gen_steps(700, 4'hF, 1'b1);
      core_cycles(300);
      bist_begin(started);
      core_cycles(700);
      bist_start_bit(1'b0, previous);
      core_cycles(10);
      bist_status(status);
      if (status !== 0) fail($sformatf("BIST_STATUS %b after a run ended by BIST_CTRL", status));
      bist_end();
      clear_lane_counters(1'b0);
      start_lanes(4'hF);
      run_steps(300, 4'hF, 1'b1);
      finish_traffic(1'b0);

      // start bits cleared by trst_n a few core cycles after they were set, so that runs end in their first cycles
      for (int t = 0; t < 24; t++) begin
        bit [31:0] value;
        tap_instruction(IR_BIST_CTRL);
        tap_clock(1'b1, 1'b0, previous);
        tap_clock(1'b0, 1'b0, previous);
        tap_clock(1'b0, 1'b0, previous);
        tap_clock(1'b1, 1'b1, previous);
        tap_clock(1'b1, 1'b0, previous);
        #(20.0 + 1.7 * t);
        tap_reset_pin(1'b0);
        tap_state = TLR;
        #100.0;
        tap_reset_pin(1'b1);
        core_cycles(20);
        reg_read(REG_STATUS, value);
        if (value[STATUS_BIST]) fail($sformatf("self-test running after a start bit cleared %0.1f ns into Update-DR", 20.0 + 1.7 * t));
        tap_clock(1'b0, 1'b0, previous);
        bist_status(status);
        if (status !== 0) fail($sformatf("BIST_STATUS %b after a run cut short", status));
      end
      bist_end();
      start_lanes(4'hF);
      run_steps(200, 4'hF, 1'b1);
      finish_traffic(1'b0);
    endtask

    // run: tap
    task test_tap();
      bit [63:0] captured;
      bit [3:0] ir;
      bit [18:0] status;
      bit previous;
      bit out;
      bit [63:0] pattern;

      // IDCODE is selected in Test-Logic-Reset
      tap_pulse_trst();
      tap_clock(1'b0, 1'b0, out);
      tap_dr(64'h0, 32, captured);
      if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h after trst_n", captured[31:0]));
      tap_ir(IR_BYPASS, ir);
      if (ir !== IR_CAPTURE) fail($sformatf("IR capture %b", ir));
      tap_reset_tms();
      tap_dr(64'h0, 32, captured);
      if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h after five TMS ones", captured[31:0]));

      // IDCODE selected explicitly, then shifted through 64 bits
      tap_instruction(IR_IDCODE);
      pattern = {32'hC0DE_F00D, 32'h0};
      tap_dr(pattern, 64, captured);
      if (captured[31:0] !== IDCODE_VALUE || captured[63:32] !== 32'h0) fail($sformatf("IDCODE shift gave %h", captured));

      // BYPASS and every code without its own register is one bit long and captures 0
      for (int code = 0; code < 16; code++) begin
        if (code inside {1, 2, 3, 4}) continue;
        tap_instruction(4'(code));
        pattern = rand64();
        tap_dr(pattern, 40, captured);
        if (captured[39:0] !== {pattern[38:0], 1'b0}) fail($sformatf("code %b is not a one-bit bypass: %h", code, captured[39:0]));
      end

      // SCAN_MODE selected, shifted and left, with the fabric side on the test clock meanwhile
      pattern = rand64();
      reg_write(pred_reg(0, 1, REG_ADDR_VALUE), pattern[31:0]);
      ahb_check = 0;
      tap_instruction(IR_SCAN_MODE);
      tap_dr(pattern, 20, captured);
      if (captured[19:0] !== {pattern[18:0], 1'b0}) fail($sformatf("SCAN_MODE register is not one bit: %h", captured[19:0]));
      // The slave runs on clk_core and may take the write more than once, and sample hwdata before this master
      // drives it again, so hwdata already holds the value from the write above.
      begin
        ahb_rsp_t rsp;
        ahb_access(1'b1, pred_reg(0, 2, REG_ADDR_VALUE), pattern[31:0], 3'd2, rsp);
      end
      core_cycles(40);
      tap_instruction(IR_IDCODE);
      tap_dr(64'h0, 32, captured);
      if (captured[31:0] !== IDCODE_VALUE) fail("IDCODE after SCAN_MODE");
      hclk_cycles(4);
      ahb_check = 1;
      reg_expect(REG_ID, ID_VALUE, "ID after SCAN_MODE was left");
      reg_expect(pred_reg(0, 2, REG_ADDR_VALUE), pattern[31:0], "register written over AHB in SCAN_MODE");
      shadow_write(pred_reg(0, 2, REG_ADDR_VALUE), pattern[31:0]);
      traffic_setup();
      start_lanes(4'hF);
      run_steps(300, 4'hF, 1'b1);
      finish_traffic(1'b0);

      // SCAN_MODE left through Test-Logic-Reset by TMS, and by trst_n
      ahb_check = 0;
      tap_instruction(IR_SCAN_MODE);
      tap_reset_tms();
      hclk_cycles(4);
      ahb_check = 1;
      reg_expect(REG_ID, ID_VALUE, "ID after SCAN_MODE was left by TMS");
      ahb_check = 0;
      tap_instruction(IR_SCAN_MODE);
      tap_pulse_trst();
      tap_clock(1'b0, 1'b0, out);
      hclk_cycles(4);
      ahb_check = 1;
      reg_expect(REG_ID, ID_VALUE, "ID after SCAN_MODE was left by trst_n");

      // a scan through Pause-DR keeps its bits
      tap_instruction(IR_IDCODE);
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      pattern = 0;
      for (int i = 0; i < 10; i++) begin
        tap_clock(i == 9, 1'b0, out);
        pattern[i] = out;
      end
      tap_clock(1'b0, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      for (int i = 10; i < 32; i++) begin
        tap_clock(i == 31, 1'b0, out);
        pattern[i] = out;
      end
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      if (pattern[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE through Pause-DR gave %h", pattern[31:0]));

      // an instruction shifted through Pause-IR twice
      tap_instruction(IR_BYPASS);
      tap_idle();
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      tap_clock(1'b0, IR_IDCODE[0], out);
      ir[0] = out;
      tap_clock(1'b1, IR_IDCODE[1], out);
      ir[1] = out;
      tap_clock(1'b0, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      tap_clock(1'b1, IR_IDCODE[2], out);
      ir[2] = out;
      tap_clock(1'b0, 1'b0, out);
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      tap_clock(1'b1, IR_IDCODE[3], out);
      ir[3] = out;
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      if (ir !== IR_CAPTURE) fail($sformatf("IR capture %b through Pause-IR", ir));
      tap_dr(64'h0, 32, captured);
      if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h after an instruction shifted through Pause-IR", captured[31:0]));

      // an instruction scan without a shift updates the captured 0101, which is a bypass code
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b1, 1'b0, out);
      tap_clock(1'b0, 1'b0, out);
      pattern = rand64();
      tap_dr(pattern, 40, captured);
      if (captured[39:0] !== {pattern[38:0], 1'b0}) fail($sformatf("no bypass after an instruction scan without a shift: %h", captured[39:0]));

      // BIST_STATUS and BIST_CTRL read paths
      bist_status(status);
      if (status !== 0) fail($sformatf("BIST_STATUS %b before any run", status));
      bist_start_bit(1'b0, previous);
      if (previous) fail("BIST start bit set after reset");
      begin
        longint started;
        bist_begin(started);
        bist_start_bit(1'b1, previous);
        if (!previous) fail("BIST start bit does not read back");
        // a data scan without a shift updates the start bit with its own captured value
        tap_clock(1'b1, 1'b0, out);
        tap_clock(1'b0, 1'b0, out);
        tap_clock(1'b1, 1'b0, out);
        tap_clock(1'b1, 1'b0, out);
        tap_clock(1'b0, 1'b0, out);
        bist_status(status);
        if (status !== 0) fail($sformatf("BIST_STATUS %b while a run is under way", status));
        bist_wait_done(started, status);
      end
      if (status !== 19'h1) fail($sformatf("BIST_STATUS %b at the end of a clean run", status));
      bist_start_bit(1'b0, previous);
      bist_status(status);
      if (status !== 0) fail($sformatf("BIST_STATUS %b after the start bit was cleared", status));
      bist_end();
    endtask

    // run: vectors of the reference model

    task test_model();
      int n;
      bit ctrl_seen = 0;
      foreach (cfg_words[i]) cfg_words[i] = 37'h10_0000_0000;
      for (int i = 0; i < 4096; i++) begin
        lane0_vectors[i] = {1'b1, 128'h0};
        lane1_vectors[i] = {1'b1, 128'h0};
        lane2_vectors[i] = {1'b1, 128'h0};
        lane3_vectors[i] = {1'b1, 128'h0};
      end
      foreach (file_expect[i]) file_expect[i] = {1'b1, 192'h0};
      $readmemh("tests/cases/model_mixed.cfg", cfg_words);
      $readmemh("tests/cases/model_mixed.lane0.hex", lane0_vectors);
      $readmemh("tests/cases/model_mixed.lane1.hex", lane1_vectors);
      $readmemh("tests/cases/model_mixed.lane2.hex", lane2_vectors);
      $readmemh("tests/cases/model_mixed.lane3.hex", lane3_vectors);
      $readmemh("tests/cases/model_mixed.expect", file_expect);
      if (file_expect[0][192] || lane0_vectors[0][128] || cfg_words[0][36]) fail("model vectors missing or empty");

      for (int i = 0; i + 1 < 8192 && !cfg_words[i][36] && !cfg_words[i + 1][36]; i += 2) begin
        bit [15:0] a = cfg_words[i][15:0];
        bit [31:0] v = cfg_words[i + 1][31:0];
        if (a == REG_CTRL) begin
          ctrl_write(v[3:0], 1'b1);
          ctrl_seen = 1;
        end else begin
          reg_write(a, v);
        end
      end
      if (!ctrl_seen) ctrl_write(4'hF, 1'b1);
      ready_mode = 1;
      file_mode = 1;
      file_index = 0;

      n = 0;
      for (int i = 0; i < 4096; i++) begin
        step_t st = '0;
        for (int k = 0; k < LANES; k++) begin
          bit [128:0] v = lane_vector(k, i);
          if (!v[128] && enabled[k]) begin
            st.present[k] = 1;
            st.record[k] = v[127:0];
          end
        end
        if (st.present == 0) break;
        step_q.push_back(st);
        n++;
      end
      note($sformatf("%0d records a lane", n));
      settle();
      flush();
      core_cycles(50);
      if (!file_expect[file_index][192]) fail($sformatf("%0d records came out, the file expects more", file_index));
      note($sformatf("%0d records as the file expects", file_index));
      file_mode = 0;
    endtask

  endclass

  bench runner;

  initial begin
    int seed;
    seed = 1;
    $timeformat(-9, 3, " ns", 0);
    tr_valid = 4'h0;
    tr_data = '0;
    rec_ready = 1'b0;
    hsel = 1'b0;
    haddr = 16'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    want_rst_core_n = 1'b1;
    want_hresetn = 1'b1;
    want_trst_n = 1'b1;
    want_tms = 1'b1;
    want_tdi = 1'b0;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      model[k] = new(k);
      agent[k] = new(k);
      expect_q[k] = new;
      made_log[k] = new;
      duty[k] = new;
      offered[k] = 0;
      accepted[k] = 0;
      src_time[k] = 0;
    end
    for (int b = 0; b < FLAGS; b++) flag_q[b] = new;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    rng_seed(seed);
    clear_faults();
    case (test_name)
      "wrap": watchdog_ns = 6_000_000;
      "bist": watchdog_ns = 4_000_000;
      default: watchdog_ns = 3_000_000;
    endcase

    runner = new;
    runner.power_up();
    case (test_name)
      "workload": runner.test_workload();
      "split": runner.test_split();
      "inorder": runner.test_inorder();
      "predicates": runner.test_predicates();
      "merge": runner.test_merge();
      "wrap": runner.test_wrap();
      "output": runner.test_output();
      "ahb": runner.test_ahb();
      "resets": runner.test_resets();
      "bist": runner.test_bist();
      "tap": runner.test_tap();
      "model": runner.test_model();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    runner.core_cycles(20);
    if (pending_records() != 0) fail($sformatf("%0d expected records never came", pending_records()));
    if (errors > 0) begin
      $display("BENCH FAIL: %s: %0d errors", test_name, errors);
      $error("%0d errors", errors);
    end else begin
      note($sformatf("done at %t, %0d core cycles, %0d records checked", $realtime, cyc, records_out));
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #1;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog after %0d ns", watchdog_ns));
    $finish;
  end
endmodule
