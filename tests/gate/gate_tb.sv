module gate_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import bcr_tb_pkg::*;

  localparam real CORE_PERIOD = 7.692;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real TAP_PERIOD = 50.0;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 16;
  localparam int RAMS = 18;
  localparam int PATTERN_BITS = 256;
  localparam bit [31:0] ID_REGISTER = {16'h0BC2, 8'h01, 8'(NPRED)};

  // clocks and resets
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  bit core_running = 1'b1;
  bit fabric_running = 1'b1;
  bit tap_running = 1'b1;

  // ports
  logic [511:0] tr_data = '0;
  logic [3:0] tr_valid = '0;
  logic [3:0] tr_ready;
  logic [FLAGS-1:0] trig_flag;
  logic [63:0] rec_data;
  logic rec_valid;
  logic rec_last;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tabouret_bcr dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tr_data    (tr_data),
    .tr_valid   (tr_valid),
    .tr_ready   (tr_ready),
    .trig_flag  (trig_flag),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_last   (rec_last),
    .rec_ready  (1'b1),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (32'h0),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // free-running clocks, each stopped low when its flag is cleared, at phases that never meet
  initial begin
    #0.37;
    forever begin
      #(CORE_PERIOD / 2.0);
      if (core_running) clk_core = ~clk_core;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(FABRIC_PERIOD / 2.0);
      if (fabric_running) hclk = ~hclk;
    end
  end

  initial begin
    #11.7;
    forever begin
      #(TAP_PERIOD / 2.0);
      if (tap_running) tck = ~tck;
    end
  end

  longint core_cycles = 0;

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  longint tap_edges = 0;
  longint fabric_edges = 0;

  always @(tck) tap_edges++;
  always @(hclk) fabric_edges++;

  string test;
  int errors = 0;

  function automatic void fail(string why);
    errors++;
    $display("gate %s: error: %s at %t", test, why, $realtime);
  endfunction

  task automatic finish();
    if (errors == 0) begin
      $display("gate %s: pass", test);
    end else begin
      $display("gate %s: fail, %0d error%s", test, errors, errors == 1 ? "" : "s");
      $error("gate %s failed", test);
    end
    $finish;
  endtask

  task automatic reset_all();
    trst_n = 1'b0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    tms = 1'b1;
    #200;
    trst_n = 1'b1;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(posedge clk_core);
  endtask

  // tap master, with a model of the controller's state
  typedef enum {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = RESET;
  longint update_cycle;
  longint capture_cycle;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      RESET:      return mode ? RESET : IDLE;
      IDLE:       return mode ? SELECT_DR : IDLE;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : IDLE;
      SELECT_IR:  return mode ? RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : IDLE;
    endcase
  endfunction

  // tdo leaves on the falling edge and is taken at the next rising one, low outside the shift states
  task automatic tap_clock(bit mode, bit data, output bit out);
    @(negedge tck);
    if (tap_state == UPDATE_DR) update_cycle = core_cycles;
    tms = mode;
    tdi = data;
    @(posedge tck);
    if (tap_state == CAPTURE_DR) capture_cycle = core_cycles;
    out = tdo;
    if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
      fail($sformatf("tdo is %b in %s", tdo, tap_state.name()));
    end
    tap_state = tap_next(tap_state, mode);
  endtask

  task automatic tap_trst();
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    #100;
    trst_n = 1'b1;
    tap_state = RESET;
  endtask

  task automatic tap_idle();
    bit out;
    tap_clock(1'b0, 1'b0, out);
    if (tap_state != IDLE) fail($sformatf("TAP model in %s, not Run-Test/Idle", tap_state.name()));
  endtask

  task automatic ir_scan(bit [3:0] code, output bit [3:0] captured);
    bit out;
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

  task automatic instruction(bit [3:0] code);
    bit [3:0] captured;
    ir_scan(code, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("Capture-IR gave %b", captured));
  endtask

  task automatic dr_scan(bit [63:0] value, int length, output bit [63:0] captured);
    bit out;
    captured = '0;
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

  // a register of the given length shows its captured value and then the bits shifted in
  task automatic check_register(string name, int length, bit [31:0] expected);
    bit [63:0] pattern;
    bit [63:0] captured;
    bit [63:0] mask;
    int total;
    total = length + 16;
    pattern = {$urandom, $urandom};
    pattern[total - 1] = 1'b0;
    mask = (64'd1 << length) - 1;
    dr_scan(pattern, total, captured);
    if ((captured & mask) !== (64'(expected) & mask)) begin
      fail($sformatf("%s captured %h, expected %h", name, captured & mask, expected));
    end else if ((captured >> length) !== (pattern & ((64'd1 << 16) - 1))) begin
      fail($sformatf("%s is not %0d bits long: shifted %h, got %h back", name, length, pattern, captured));
    end else begin
      $display("gate %s: %s, %0d bit%s, captured %h", test, name, length, length == 1 ? "" : "s", expected);
    end
  endtask

  task automatic bist_status(output bit [18:0] status);
    bit [63:0] captured;
    instruction(IR_BIST_STATUS);
    dr_scan(64'h0, BIST_STATUS_BITS, captured);
    status = captured[18:0];
  endtask

  task automatic bist_start_bit(bit value, output bit previous);
    bit [63:0] captured;
    instruction(IR_BIST_CTRL);
    dr_scan({63'h0, value}, 1, captured);
    previous = captured[0];
  endtask

  // ahb read with the fabric clock taken from clk_core, which only test mode allows
  task automatic core_clocked_read(bit [15:0] address, output bit served, output bit [31:0] data);
    int waits;
    @(negedge clk_core);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge clk_core);
    @(negedge clk_core);
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    @(posedge clk_core);
    while (hreadyout !== 1'b1 && waits < 40) begin
      waits++;
      @(posedge clk_core);
    end
    served = waits > 0 && hreadyout === 1'b1;
    data = hrdata;
  endtask

  // test: instructions and their data registers
  task automatic test_tap();
    bit [3:0] unlisted [4] = '{4'b0000, 4'b0110, 4'b1000, 4'b1110};
    bit [63:0] captured;
    bit served;
    bit [31:0] data;
    bit out;

    reset_all();
    tap_trst();
    tap_idle();
    check_register("IDCODE after trst_n", 32, IDCODE_VALUE);

    instruction(IR_BYPASS);
    check_register("BYPASS", 1, 0);
    foreach (unlisted[i]) begin
      instruction(unlisted[i]);
      check_register($sformatf("code %b as BYPASS", unlisted[i]), 1, 0);
    end

    repeat (5) tap_clock(1'b1, 1'b0, out);
    if (tap_state != RESET) fail("TAP model not in Test-Logic-Reset after five tms edges");
    tap_idle();
    check_register("IDCODE after five tms edges", 32, IDCODE_VALUE);

    instruction(IR_BIST_STATUS);
    check_register("BIST_STATUS before a run", BIST_STATUS_BITS, 0);
    instruction(IR_BIST_CTRL);
    check_register("BIST_CTRL", 1, 0);

    // with hclk stopped, the fabric side answers on clk_core only in test mode
    @(negedge hclk);
    fabric_running = 1'b0;
    instruction(IR_SCAN_MODE);
    check_register("SCAN_MODE", 1, 0);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #200;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(posedge clk_core);
    core_clocked_read(REG_ID, served, data);
    if (!served || data !== ID_REGISTER) begin
      fail($sformatf("ID read in SCAN_MODE with hclk stopped: served %b, data %h", served, data));
    end else begin
      $display("gate %s: SCAN_MODE runs the fabric side on clk_core, ID %h", test, data);
    end
    instruction(IR_BYPASS);
    repeat (10) @(posedge clk_core);
    core_clocked_read(REG_ID, served, data);
    if (served) fail("ID read served on clk_core after SCAN_MODE was left");
    else $display("gate %s: BYPASS leaves the fabric side on hclk", test);

    tap_trst();
    tap_idle();
    dr_scan(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h after the last trst_n", captured[31:0]));
    finish();
  endtask

  // test: a clean self-test, then runs with faulty RAMs
  function automatic string ram_scope(int ram);
    string kinds [3] = '{"u_table_addr", "u_table_attr", "u_table_time"};
    if (ram < 12) return $sformatf("u_lane%0d %s", ram / 3, kinds[ram % 3]);
    return $sformatf("u_slice%0d", ram - 12);
  endfunction

  task automatic bist_run(bit [18:0] expected, string what);
    bit [18:0] status;
    bit previous;
    longint started;
    longint seen;

    bist_start_bit(1'b1, previous);
    started = update_cycle;
    instruction(IR_BIST_STATUS);
    status = '0;
    while (!status[0] && core_cycles - started < 2 * BIST_HOLD_CYCLES) begin
      bit [63:0] captured;
      dr_scan(64'h0, BIST_STATUS_BITS, captured);
      status = captured[18:0];
    end
    seen = capture_cycle - started;

    if (!status[0]) fail($sformatf("no done within %0d core cycles %s", 2 * BIST_HOLD_CYCLES, what));
    else if (seen < BIST_HOLD_CYCLES || seen > BIST_HOLD_CYCLES + 400) begin
      fail($sformatf("done seen %0d core cycles after the start %s", seen, what));
    end
    for (int ram = 0; ram < RAMS; ram++) begin
      if (status[ram + 1] !== expected[ram + 1]) begin
        fail($sformatf("RAM %0d (%s) %s %s", ram, ram_scope(ram), status[ram + 1] ? "fails" : "passes", what));
      end
    end
    if (status === expected) begin
      $display("gate %s: BIST_STATUS %h %s, done seen %0d core cycles after the start", test, status, what, seen);
    end

    bist_start_bit(1'b0, previous);
    if (!previous) fail("the start bit read back 0 during a run");
    bist_status(status);
    if (status !== '0) fail($sformatf("BIST_STATUS %h after the start bit was cleared", status));
  endtask

  task automatic test_bist();
    bit [18:0] status;
    bit [18:0] expected;

    reset_all();
    tap_trst();
    tap_idle();
    bist_status(status);
    if (status !== '0) fail($sformatf("BIST_STATUS %h before any run", status));

    bist_run(19'h1, "on clean RAMs");

    // two faulty RAMs a run, until every fail bit has been seen
    for (int ram = 0; ram < RAMS / 2; ram++) begin
      int other;
      other = ram + RAMS / 2;
      set_fault(0, ram_scope(ram), (37 * ram) % 256, (5 * ram + 3) % 32, ram[0]);
      set_fault(1, ram_scope(other), (101 * ram + 7) % 512, (7 * ram + 1) % 32, !ram[0]);
      expected = 19'h1;
      expected[ram + 1] = 1'b1;
      expected[other + 1] = 1'b1;
      bist_run(expected, $sformatf("with RAMs %0d and %0d faulty", ram, other));
      clear_faults();
    end
    finish();
  endtask

  // test: every chain flushed with its own random pattern
  task automatic test_scan();
    string table_file;
    int file;
    int lengths [CHAINS];
    int longest;
    int cycles;
    bit [CHAINS-1:0] sent [$];
    logic [CHAINS-1:0] seen [$];
    string failed;
    bit [3:0] captured;
    longint stopped_edges;

    if (!$value$plusargs("scan_table=%s", table_file)) begin
      fail("no +scan_table given");
      finish();
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", table_file));
      finish();
    end
    begin
      string line;
      int chain;
      int flops;
      int lockups;
      string scan_input;
      string scan_output;
      int count;
      count = 0;
      void'($fgets(line, file));
      while ($fgets(line, file) > 0) begin
        if ($sscanf(line, "%d %s %s %d %d", chain, scan_input, scan_output, flops, lockups) == 5) begin
          lengths[chain] = flops;
          count++;
        end
      end
      $fclose(file);
      if (count != CHAINS) begin
        fail($sformatf("%s lists %0d chains", table_file, count));
        finish();
      end
    end
    longest = 0;
    foreach (lengths[chain]) longest = lengths[chain] > longest ? lengths[chain] : longest;
    cycles = longest + PATTERN_BITS;

    // hclk and clk_core stop low before SCAN_MODE is loaded, because test_mode switches the fabric clock between them
    reset_all();
    tap_trst();
    tap_idle();
    @(negedge hclk);
    fabric_running = 1'b0;
    @(negedge clk_core);
    core_running = 1'b0;
    ir_scan(IR_SCAN_MODE, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("Capture-IR gave %b", captured));

    // tck stops low in Run-Test/Idle for the whole shift, and scan_en changes only with every clock stopped and a
    // tester period before the next edge, because its tree is not timed in any mode
    @(negedge tck);
    tap_running = 1'b0;
    #SHIFT_PERIOD;
    scan_en = 1'b1;
    #SHIFT_PERIOD;
    stopped_edges = tap_edges + fabric_edges;

    rng_seed(1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      bit [CHAINS-1:0] bits;
      bits = CHAINS'(rand32());
      scan_in = bits;
      sent.push_back(bits);
      #(SHIFT_PERIOD / 2.0);
      seen.push_back(scan_out);
      clk_core = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk_core = 1'b0;
    end
    #SHIFT_PERIOD;
    scan_en = 1'b0;
    if (tap_edges + fabric_edges != stopped_edges || tck !== 1'b0 || hclk !== 1'b0) begin
      fail("tck or hclk moved during the shift");
    end else begin
      $display("gate %s: %0d shift cycles at %0.1f ns with tck and hclk held low", test, cycles, SHIFT_PERIOD);
    end

    // bit k comes out just ahead of edge k + length
    failed = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int found;
      wrong = 0;
      for (int k = 0; k < PATTERN_BITS; k++) begin
        if (seen[lengths[chain] + k][chain] !== sent[k][chain]) wrong++;
      end
      if (wrong == 0) begin
        $display("gate %s: chain %0d, %0d flops, pattern out after %0d cycles", test, chain, lengths[chain], lengths[chain]);
        continue;
      end
      found = -1;
      for (int delay = 1; delay + PATTERN_BITS / 2 <= cycles && found < 0; delay++) begin
        bit same;
        same = 1'b1;
        for (int k = 0; k < PATTERN_BITS / 2 && same; k++) begin
          if (seen[delay + k][chain] !== sent[k][chain]) same = 1'b0;
        end
        if (same) found = delay;
      end
      if (found < 0) fail($sformatf("chain %0d: pattern never out, %0d of %0d bits wrong", chain, wrong, PATTERN_BITS));
      else fail($sformatf("chain %0d: pattern out after %0d cycles, %0d flops in the definition", chain, found, lengths[chain]));
      failed = {failed, failed == "" ? "" : " ", $sformatf("%0d", chain)};
    end
    if (failed != "") $display("gate %s: failing chains %s", test, failed);
    finish();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "none";
    case (test)
      "tap": test_tap();
      "bist": test_bist();
      "scan": test_scan();
      default: begin
        fail("no +test=tap, bist or scan");
        finish();
      end
    endcase
  end

  // a run that hangs fails
  initial begin
    #10ms;
    fail("time-out");
    finish();
  end

endmodule
