package bcr_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NPRED = 10;
  localparam int LANES = 4;
  localparam int FLAGS = LANES * NPRED;

  // global registers
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CTRL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_RECORDS = 16'h000C;
  localparam bit [31:0] ID_VALUE = {16'h0BC2, 8'h01, 8'(NPRED)};

  // lane registers, offsets within the lane block
  localparam bit [15:0] REG_LANE_CFG = 16'h000;
  localparam bit [15:0] REG_ERR_BEAT = 16'h004;
  localparam bit [15:0] REG_ERR_ADDR = 16'h008;
  localparam bit [15:0] REG_CYCLES = 16'h00C;
  localparam bit [15:0] REG_MATCHES = 16'h010;
  localparam bit [15:0] REG_TIME = 16'h014;
  localparam bit [15:0] REG_OPEN = 16'h018;

  // predicate registers, offsets within the predicate block
  localparam bit [15:0] REG_ADDR_VALUE = 16'h00;
  localparam bit [15:0] REG_ADDR_MASK = 16'h04;
  localparam bit [15:0] REG_DATA_VALUE_LO = 16'h08;
  localparam bit [15:0] REG_DATA_VALUE_HI = 16'h0C;
  localparam bit [15:0] REG_DATA_MASK_LO = 16'h10;
  localparam bit [15:0] REG_DATA_MASK_HI = 16'h14;
  localparam bit [15:0] REG_ATTR = 16'h18;
  localparam bit [15:0] REG_PRED_CTRL = 16'h1C;
  localparam bit [15:0] REG_HITS = 16'h20;

  // status bits
  localparam int STATUS_DRAINED = 0;
  localparam int STATUS_REJECTED = 1;
  localparam int STATUS_BIST = 2;
  localparam int STATUS_EMPTY = 3;
  localparam int STATUS_FULL = 4;

  // test access port
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_SCAN_MODE = 4'b0010;
  localparam bit [3:0] IR_BIST_CTRL = 4'b0011;
  localparam bit [3:0] IR_BIST_STATUS = 4'b0100;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [3:0] IR_CAPTURE = 4'b0101;
  localparam bit [31:0] IDCODE_VALUE = 32'h10BC2001;
  localparam int BIST_STATUS_BITS = 19;
  localparam int BIST_HOLD_CYCLES = 5127;

  localparam bit [7:0] MATCH_MARK = 8'hA5;

  function automatic bit [15:0] lane_reg(int lane, bit [15:0] offset);
    return 16'(16'h1000 * (lane + 1)) + offset;
  endfunction

  function automatic bit [15:0] pred_reg(int lane, int pred, bit [15:0] offset);
    return lane_reg(lane, 16'(16'h100 + 16'h40 * pred) + offset);
  endfunction

  // memory fault injection, read by the RAM models
  string fault_scope [2];
  bit fault_active [2];
  int fault_address [2];
  int fault_bit [2];
  bit fault_value [2];
  int unsigned fault_epoch = 0;

  function automatic bit has_part(string path, string part);
    int width = part.len();
    if (width == 0) return 1;
    for (int i = 0; i + width <= path.len(); i++) begin
      if (path.substr(i, i + width - 1) == part) return 1;
    end
    return 0;
  endfunction

  // every word of the scope, separated by spaces, must be part of the path
  function automatic bit scope_fits(string path, string scope);
    int start = 0;
    for (int i = 0; i <= scope.len(); i++) begin
      if (i == scope.len() || scope[i] == " ") begin
        if (i > start && !has_part(path, scope.substr(start, i - 1))) return 0;
        start = i + 1;
      end
    end
    return 1;
  endfunction

  function automatic int fault_slot(string path);
    for (int slot = 0; slot < 2; slot++) begin
      if (fault_active[slot] && scope_fits(path, fault_scope[slot])) return slot;
    end
    return -1;
  endfunction

  function automatic void set_fault(int slot, string scope, int address, int bit_index, bit value);
    fault_scope[slot] = scope;
    fault_address[slot] = address;
    fault_bit[slot] = bit_index;
    fault_value[slot] = value;
    fault_active[slot] = 1;
    fault_epoch++;
  endfunction

  function automatic void clear_faults();
    fault_active[0] = 0;
    fault_active[1] = 0;
    fault_epoch++;
  endfunction

  // own random numbers, so a run repeats whatever the simulator seeds
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int below(int n);
    if (n <= 1) return 0;
    return int'(rand32() % 32'(n));
  endfunction

  function automatic bit chance(int permille);
    return below(1000) < permille;
  endfunction

  function automatic bit [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  typedef struct packed {
    bit [7:0] strobe;
    bit [7:0] tag;
    bit [63:0] data;
    bit [31:0] address;
    bit [15:0] delta;
  } transition_t;

  typedef struct packed {
    bit [1:0] zero;
    bit [11:0] match;
    bit [1:0] lane;
    bit [7:0] beat;
    bit [7:0] tag;
    bit [15:0] attributes;
    bit [63:0] data;
    bit [31:0] address;
    bit [15:0] latency;
    bit [31:0] stamp;
  } cycle_t;

  typedef struct {
    bit split;
    bit both_edges;
    int clock_line;
    int address_line;
    int data_line;
    int len_pos;
  } lane_cfg_t;

  typedef struct {
    bit enable;
    bit [31:0] addr_value;
    bit [31:0] addr_mask;
    bit [63:0] data_value;
    bit [63:0] data_mask;
    bit [15:0] attr_value;
    bit [15:0] attr_mask;
  } predicate_t;

  typedef struct {
    bit [31:0] address;
    bit [15:0] attributes;
    bit [31:0] start;
    bit [7:0] seq;
    int count;
    int beats;
  } tenure_t;

  function automatic bit [31:0] lane_cfg_word(lane_cfg_t c);
    bit [31:0] w = 0;
    w[0] = c.split;
    w[1] = c.both_edges;
    w[6:4] = 3'(c.clock_line);
    w[10:8] = 3'(c.address_line);
    w[14:12] = 3'(c.data_line);
    w[19:16] = 4'(c.len_pos);
    return w;
  endfunction

  function automatic lane_cfg_t lane_cfg_of(bit [31:0] w);
    lane_cfg_t c;
    c.split = w[0];
    c.both_edges = w[1];
    c.clock_line = int'(w[6:4]);
    c.address_line = int'(w[10:8]);
    c.data_line = int'(w[14:12]);
    c.len_pos = int'(w[19:16]);
    return c;
  endfunction

  function automatic int beats_of(bit [15:0] attributes, int len_pos);
    return 1 + int'((attributes >> len_pos) & 16'hF);
  endfunction

  function automatic string cycle_text(bit [191:0] value);
    cycle_t c = value;
    return $sformatf("lane %0d time %h latency %h address %h data %h attr %h tag %h beat %0d match %h top %b",
                     c.lane, c.stamp, c.latency, c.address, c.data, c.attributes, c.tag, c.beat, c.match, c.zero);
  endfunction

  // cycle records in merge order: by the sign of the time difference, then by lane
  function automatic bit earlier(bit [191:0] a, bit [191:0] b);
    int gap = int'(a[31:0] - b[31:0]);
    if (gap != 0) return gap < 0;
    return a[177:176] < b[177:176];
  endfunction

  // queues that sit in arrays are reached through methods only, which keeps the simulator from mixing them up
  class edge_fifo;
    longint items [$];
    function void put(longint value);
      items.push_back(value);
    endfunction
    function longint head();
      return items[0];
    endfunction
    function void drop();
      void'(items.pop_front());
    endfunction
    function int size();
      return items.size();
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  class record_fifo;
    bit [191:0] items [$];
    function void put(bit [191:0] value);
      items.push_back(value);
    endfunction
    function bit [191:0] head();
      return items[0];
    endfunction
    function bit [191:0] at(int index);
      return items[index];
    endfunction
    function void drop();
      void'(items.pop_front());
    endfunction
    function int size();
      return items.size();
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  // times another lane must reach within 4 cycles
  typedef struct {
    bit [31:0] stamp;
    longint deadline;
    bit excused;
  } duty_t;

  class duty_list;
    duty_t items [$];
    function void put(bit [31:0] stamp, longint deadline);
      duty_t d;
      d.stamp = stamp;
      d.deadline = deadline;
      d.excused = 0;
      items.push_back(d);
    endfunction
    function void clear();
      items.delete();
    endfunction
    function bit overdue(bit [31:0] now, bit active, bit stalled, longint edge_index, output bit [31:0] stamp);
      bit late = 0;
      stamp = 0;
      for (int d = items.size() - 1; d >= 0; d--) begin
        if (!active || int'(now - items[d].stamp) >= 0) begin
          items.delete(d);
        end else begin
          if (stalled) items[d].excused = 1;
          if (edge_index > items[d].deadline) begin
            if (!items[d].excused) begin
              late = 1;
              stamp = items[d].stamp;
            end
            items.delete(d);
          end
        end
      end
      return late;
    endfunction
  endclass

  // the lane as the interface describes it, one transferred record at a time
  class lane_model;
    int lane;
    lane_cfg_t cfg;
    predicate_t pred [NPRED];
    bit [31:0] now;
    bit [7:0] last_strobe;
    bit tag_open [256];
    tenure_t tag_tenure [256];
    tenure_t order [$];
    bit [7:0] next_seq;
    int unsigned err_beat;
    int unsigned err_addr;
    int unsigned cycles;
    int unsigned match_count;
    int unsigned hits [NPRED];

    function new(int lane);
      this.lane = lane;
      reset();
    endfunction

    function void reset();
      cfg = lane_cfg_of(0);
      for (int p = 0; p < NPRED; p++) pred[p] = '{default: 0};
      clear_state();
      clear_counters();
    endfunction

    function void clear_state();
      now = 0;
      last_strobe = 0;
      next_seq = 0;
      drop_tenures();
    endfunction

    function void drop_tenures();
      for (int t = 0; t < 256; t++) tag_open[t] = 0;
      order.delete();
    endfunction

    function void clear_counters();
      err_beat = 0;
      err_addr = 0;
      cycles = 0;
      match_count = 0;
      for (int p = 0; p < NPRED; p++) hits[p] = 0;
    endfunction

    function int open_count();
      int n = 0;
      if (!cfg.split) return order.size();
      for (int t = 0; t < 256; t++) n += int'(tag_open[t]);
      return n;
    endfunction

    function bit [7:0] open_seq(int index);
      return order[index].seq;
    endfunction

    function bit [NPRED-1:0] match_of(bit [31:0] address, bit [63:0] data, bit [15:0] attributes);
      bit [NPRED-1:0] m = 0;
      for (int p = 0; p < NPRED; p++) begin
        m[p] = pred[p].enable
               && ((address ^ pred[p].addr_value) & pred[p].addr_mask) == 0
               && ((data ^ pred[p].data_value) & pred[p].data_mask) == 0
               && ((attributes ^ pred[p].attr_value) & pred[p].attr_mask) == 0;
      end
      return m;
    endfunction

    function void emit(tenure_t t, bit [63:0] data, bit [7:0] tag, ref cycle_t made [$]);
      cycle_t c;
      bit [31:0] span = now - t.start;
      bit [NPRED-1:0] m = match_of(t.address, data, t.attributes);
      c = '0;
      c.stamp = now;
      c.latency = span > 32'hFFFF ? 16'hFFFF : span[15:0];
      c.address = t.address;
      c.data = data;
      c.attributes = t.attributes;
      c.tag = tag;
      c.beat = 8'(t.count);
      c.lane = 2'(lane);
      c.match = 12'(m);
      cycles++;
      if (m != 0) match_count++;
      for (int p = 0; p < NPRED; p++) begin
        if (m[p] && hits[p] != 32'hFFFF_FFFF) hits[p]++;
      end
      made.push_back(c);
    endfunction

    function tenure_t open_tenure(transition_t r, bit [15:0] attributes);
      tenure_t t;
      t.address = r.address;
      t.attributes = attributes;
      t.start = now;
      t.seq = 0;
      t.count = 0;
      t.beats = beats_of(attributes, cfg.len_pos);
      return t;
    endfunction

    function void take(transition_t r, ref cycle_t made [$]);
      bit clock_edge;
      bit address_phase;
      bit data_phase;
      bit [15:0] attributes;
      now += 32'(r.delta);
      clock_edge = r.strobe[cfg.clock_line] && !last_strobe[cfg.clock_line];
      if (cfg.both_edges) clock_edge = r.strobe[cfg.clock_line] != last_strobe[cfg.clock_line];
      last_strobe = r.strobe;
      if (!clock_edge) return;
      address_phase = r.strobe[cfg.address_line];
      data_phase = r.strobe[cfg.data_line];
      attributes = {r.strobe, r.tag};

      if (cfg.split) begin
        if (address_phase) begin
          if (tag_open[r.tag]) err_addr++;
          tag_open[r.tag] = 1;
          tag_tenure[r.tag] = open_tenure(r, attributes);
        end
        if (data_phase) begin
          if (!tag_open[r.tag]) begin
            err_beat++;
          end else begin
            emit(tag_tenure[r.tag], r.data, r.tag, made);
            tag_tenure[r.tag].count++;
            if (tag_tenure[r.tag].count == tag_tenure[r.tag].beats) tag_open[r.tag] = 0;
          end
        end
        return;
      end

      // in-order bus: the beat belongs to a tenure of an earlier record
      if (data_phase) begin
        if (order.size() == 0) begin
          err_beat++;
        end else begin
          emit(order[0], r.data, order[0].seq, made);
          order[0].count++;
          if (order[0].count == order[0].beats) void'(order.pop_front());
        end
      end
      if (address_phase) begin
        if (order.size() >= 16) begin
          err_addr++;
        end else begin
          tenure_t t = open_tenure(r, attributes);
          t.seq = next_seq;
          next_seq++;
          order.push_back(t);
        end
      end
    endfunction
  endclass

  typedef struct {
    int edge_permille;
    int address_permille;
    int beat_permille;
    int both_permille;
    int error_permille;
    int same_tag_permille;
    int single_permille;
    int max_open;
    int max_beats;
    int match_permille;
    int address_pool;
    int data_pool;
    int idle_permille;
  } knobs_t;

  function automatic knobs_t default_knobs();
    knobs_t k;
    k.edge_permille = 1000;
    k.address_permille = 350;
    k.beat_permille = 450;
    k.both_permille = 150;
    k.error_permille = 0;
    k.same_tag_permille = 500;
    k.single_permille = 400;
    k.max_open = 12;
    k.max_beats = 8;
    k.match_permille = 0;
    k.address_pool = 0;
    k.data_pool = 0;
    k.idle_permille = 0;
    return k;
  endfunction

  // source of one lane's records, which follows the protocol to know what is open
  class lane_agent;
    int lane;
    lane_cfg_t cfg;
    bit [31:0] last_stamp;
    bit clock_level;
    int remaining [256];
    int queue [$];
    int last_beat_tag;
    bit [31:0] address_pool [8];
    bit [63:0] data_pool [8];
    string fault;

    function new(int lane);
      this.lane = lane;
      cfg = lane_cfg_of(0);
      for (int i = 0; i < 8; i++) begin
        address_pool[i] = rand32();
        data_pool[i] = rand64();
      end
      restart();
    endfunction

    function void restart();
      last_stamp = 0;
      clock_level = 0;
      for (int t = 0; t < 256; t++) remaining[t] = 0;
      queue.delete();
      last_beat_tag = -1;
      fault = "";
    endfunction

    function void drop_tenures();
      for (int t = 0; t < 256; t++) remaining[t] = 0;
      queue.delete();
      last_beat_tag = -1;
    endfunction

    function int open_total();
      int n = 0;
      if (!cfg.split) return queue.size();
      for (int t = 0; t < 256; t++) n += int'(remaining[t] > 0);
      return n;
    endfunction

    function int pick_tag(bit want_open);
      int found [$];
      for (int i = 0; i < 16; i++) begin
        int t = below(256);
        if ((remaining[t] > 0) == want_open) return t;
      end
      for (int t = 0; t < 256; t++) begin
        if ((remaining[t] > 0) == want_open) found.push_back(t);
      end
      if (found.size() == 0) return -1;
      return found[below(found.size())];
    endfunction

    // levels of the bus-clock line for a record that is an edge, and for one that is not
    function bit edge_level();
      return cfg.both_edges ? !clock_level : 1'b1;
    endfunction

    function bit still_level();
      return cfg.both_edges ? clock_level : 1'b0;
    endfunction

    // one record at the given time, with clock as the level of the bus-clock line
    function transition_t build(bit [31:0] stamp, bit clock, bit address_phase, bit data_phase,
                                bit [7:0] tag, int beats, bit [31:0] address, bit [63:0] data);
      transition_t r;
      bit [31:0] span = stamp - last_stamp;
      bit [15:0] attributes;
      bit [15:0] fixed = 0;
      bit [3:0] length = 4'(beats - 1);
      bit clock_edge;
      bit aq;
      bit dq;
      if (span > 32'hFFFF) fault = $sformatf("lane %0d delta %0d does not fit", lane, span);
      r.delta = span[15:0];
      r.address = address;
      r.data = data;
      attributes = {8'(rand32()), tag};
      attributes[8 + cfg.address_line] = address_phase;
      attributes[8 + cfg.data_line] = data_phase;
      attributes[8 + cfg.clock_line] = clock;
      fixed[8 + cfg.address_line] = 1;
      fixed[8 + cfg.data_line] = 1;
      fixed[8 + cfg.clock_line] = 1;
      if (cfg.split) fixed[7:0] = 8'hFF;
      for (int i = 0; i < 4; i++) begin
        if (cfg.len_pos + i < 16 && !fixed[cfg.len_pos + i]) attributes[cfg.len_pos + i] = length[i];
      end
      r.strobe = attributes[15:8];
      r.tag = attributes[7:0];
      clock_edge = cfg.both_edges ? clock != clock_level : clock && !clock_level;
      clock_level = clock;
      last_stamp = stamp;
      if (!clock_edge) return r;

      aq = r.strobe[cfg.address_line];
      dq = r.strobe[cfg.data_line];
      beats = beats_of(attributes, cfg.len_pos);
      if (cfg.split) begin
        if (aq) remaining[r.tag] = beats;
        if (dq && remaining[r.tag] > 0) begin
          remaining[r.tag]--;
          last_beat_tag = r.tag;
        end
      end else begin
        if (dq && queue.size() > 0) begin
          queue[0]--;
          if (queue[0] == 0) void'(queue.pop_front());
        end
        if (aq && queue.size() < 16) queue.push_back(beats);
      end
      return r;
    endfunction

    function transition_t quiet(bit [31:0] stamp);
      return build(stamp, still_level(), rand32() % 2 == 1, rand32() % 2 == 1, 8'(rand32()), 1, rand32(), rand64());
    endfunction

    function bit [63:0] beat_data(knobs_t k, bit allow_match, output bit matched);
      bit [63:0] data = k.data_pool > 0 ? data_pool[below(k.data_pool)] : rand64();
      matched = 0;
      if (k.data_pool > 0) return data;
      if (allow_match && chance(k.match_permille)) begin
        matched = 1;
        data[63:56] = MATCH_MARK;
      end else if (data[63:56] == MATCH_MARK) begin
        data[63:56] = ~MATCH_MARK;
      end
      return data;
    endfunction

    function transition_t random_record(bit [31:0] stamp, knobs_t k, bit allow_match, output bit matched);
      int open = open_total();
      int roll;
      int kind;
      bit error;
      int tag;
      int beats;
      bit [31:0] address;
      bit [63:0] data;
      matched = 0;
      if (clock_level && !cfg.both_edges) begin
        return build(stamp, chance(100), rand32() % 2 == 1, rand32() % 2 == 1, 8'(rand32()), 1, rand32(), rand64());
      end
      if (!chance(k.edge_permille)) return quiet(stamp);

      // kinds: 0 none, 1 address, 2 beat, 3 address and beat
      roll = below(1000);
      kind = 0;
      if (roll < k.address_permille) kind = 1;
      else if (roll < k.address_permille + k.beat_permille) kind = 2;
      else if (roll < k.address_permille + k.beat_permille + k.both_permille) kind = 3;
      error = chance(k.error_permille);
      if (!error) begin
        if (kind == 2 && open == 0) kind = 1;
        if (kind == 1 && open >= k.max_open) kind = open > 0 ? 2 : 0;
        if (kind == 3 && open >= k.max_open) kind = 2;
        if (kind == 3 && !cfg.split && open == 0) kind = 1;
      end
      if (!cfg.split && kind == 3 && queue.size() >= 16) kind = 2;
      if (!cfg.split && kind == 2 && queue.size() == 0 && !error) kind = 1;

      beats = chance(k.single_permille) ? 1 : 1 + below(k.max_beats);
      address = k.address_pool > 0 ? address_pool[below(k.address_pool)] : rand32();
      tag = rand32() % 256;
      if (cfg.split) begin
        case (kind)
          1, 3: tag = pick_tag(error);
          2: begin
            if (error) tag = pick_tag(0);
            else if (last_beat_tag >= 0 && remaining[last_beat_tag] > 0 && chance(k.same_tag_permille)) tag = last_beat_tag;
            else tag = pick_tag(1);
          end
          default: ;
        endcase
        if (tag < 0) begin
          kind = 0;
          tag = 0;
        end
      end
      data = (kind >= 2 && !error) ? beat_data(k, allow_match, matched) : rand64();
      if (data[63:56] == MATCH_MARK && !matched) data[63:56] = ~MATCH_MARK;
      return build(stamp, edge_level(), kind == 1 || kind == 3, kind >= 2, 8'(tag), beats, address, data);
    endfunction
  endclass
endpackage
