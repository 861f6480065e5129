module egress_repacker_tb;
  import egr_pkg::*;
  import egr_ref_pkg::*;

  localparam int GRACE = 4;                 // core cycles for a reset to reach every output
  localparam int REG_TIMEOUT = 32;          // clk_reg cycles out of reset for reg_ack to move
  localparam int CORE_RESET_CYCLES = 16;    // minimum rst_core_n length
  localparam int REG_RESET_CYCLES = 4;      // minimum rst_reg_n length
  localparam int VERDICT_LIMIT = 1024;      // cycles from a first beat without its verdict to the verdict

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  real period_ns = 0.909;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk_core = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk_core = 1'b0;
    end
  end

  // clk_reg is asynchronous to clk_core, so its phase is arbitrary.
  initial begin
    #3.217;
    forever begin
      clk_reg = 1'b1;
      #5.0;
      clk_reg = 1'b0;
      #5.0;
    end
  end

  // DUT PINS
  logic          rst_core_n = 1'b0;
  logic          rst_reg_n = 1'b0;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [2:0]    scan_in = '0;
  wire  [2:0]    scan_out;
  logic [31:0]   verdict_valid = '0;
  logic [31:0]   verdict_fail = '0;
  logic [319:0]  verdict_seq = '0;
  logic [7:0]    xbar_valid = '0;
  wire  [23:0]   xbar_ready;
  logic [7:0]    xbar_sop = '0;
  logic [7:0]    xbar_eop = '0;
  logic [2047:0] xbar_data = '0;
  logic [55:0]   xbar_len = '0;
  logic [15:0]   xbar_class = '0;
  logic [39:0]   xbar_data_credits = '0;
  logic [39:0]   xbar_ingress_port = '0;
  logic [79:0]   xbar_ingress_seq = '0;
  logic [7:0]    xbar_known = '0;
  logic [7:0]    xbar_fail = '0;
  wire  [383:0]  credit_release_hdr;
  wire  [767:0]  credit_release_data;
  wire  [7:0]    egress_valid;
  wire  [7:0]    egress_sof;
  wire  [2047:0] egress_data;
  logic [7:0]    link_ready = '0;
  logic [7:0]    link_credit_valid = '0;
  logic [15:0]   link_credit_class = '0;
  logic [63:0]   link_credit_hdr = '0;
  logic [95:0]   link_credit_data = '0;
  logic [7:0]    link_ack_valid = '0;
  logic [7:0]    link_ack_nak = '0;
  logic [79:0]   link_ack_seq = '0;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;

  egress_repacker dut (.*);

  // RUN STATE
  longint cycle = 0;
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned serial_next = 1;
  longint max_cycles = 12000;
  bit finished = 0;

  egr_port_model models[PARTITIONS];
  egr_release_model releases;
  egr_register_map registers;

  // CROSSBAR DRIVER
  egr_tlp xbar_queue[PARTITIONS][$];
  egr_tlp presented[PARTITIONS];
  int presented_beat[PARTITIONS];
  bit in_progress[PARTITIONS];
  logic [2:0] ready_last[PARTITIONS];
  longint accepted_count[PARTITIONS][3];
  longint accepted_beats[PARTITIONS][3];

  // INGRESS LANES
  egr_ingress_flit lane_open[INGRESS_PORTS];
  int lane_open_tlps[INGRESS_PORTS];
  int lane_open_limit[INGRESS_PORTS];
  longint lane_open_since[INGRESS_PORTS];
  int lane_next_seq[INGRESS_PORTS];
  longint lane_last_due[INGRESS_PORTS];
  egr_ingress_flit lane_queue[INGRESS_PORTS][$];
  bit lane_failing[INGRESS_PORTS];
  int lane_fail_seq[INGRESS_PORTS];
  int lane_fail_more[INGRESS_PORTS];
  int lane_replay_until[INGRESS_PORTS];

  // TRAFFIC KNOBS
  bit gen_on[PARTITIONS];
  int gen_depth[PARTITIONS];
  int gen_rate[PARTITIONS];                 // percent per cycle
  int gen_weight[PARTITIONS][3];
  int gen_len_min[PARTITIONS][3];
  int gen_len_max[PARTITIONS][3];
  bit gen_full_beats = 0;                   // only lengths that fill their beats well
  int gen_lane_min = 0;
  int gen_lane_max = 19;                    // lanes 20 to 31 are kept for directed flits
  int verdict_delay_min = 1;
  int verdict_delay_max = 40;
  int fail_permille = 0;                    // per ingress flit
  int flit_tlps_max = 4;
  bit verdict_junk_pending = 0;             // idle lanes carry the next verdict's sequence, result inverted

  // LINK KNOBS
  int ready_pct[PARTITIONS];
  int ready_force[PARTITIONS];              // -1 random by ready_pct, else the level
  int ready_period[PARTITIONS];             // 0 off, else high for one cycle in this many
  bit ack_on[PARTITIONS];
  int ack_period = 8;
  bit nak_outstanding[PARTITIONS];
  int nak_permille[PARTITIONS];             // random Naks, per cycle
  int nak_offset[PARTITIONS];               // -1 off, else Nak this many cycles into the next flit
  longint nak_pause_until[PARTITIONS];
  int naks_sent[PARTITIONS];
  bit credit_hold[PARTITIONS][3];
  int capacity_hdr[PARTITIONS][3];
  int capacity_data[PARTITIONS][3];
  int credit_init_step[PARTITIONS];         // -1 waiting for the port, 0 to 2 classes left, 3 done
  int return_delay = 12;

  typedef struct {
    longint cycle;
    int port;
    int cls;
    int hdr;
    int data;
    bit returned;                           // credits of processed TLPs, not new buffer space
  } grant_plan_t;
  grant_plan_t grant_plan[$];

  typedef struct {
    longint cycle;
    int port;
    bit nak;
    int seq;
  } ack_plan_t;
  ack_plan_t ack_plan[$];

  // RESETS
  bit core_reset = 1'b1;
  bit power_on = 1'b1;
  longint reset_start = 0;
  longint reset_end = -1;
  bit ready_up[PARTITIONS];
  int core_low_reg_edges = 0;
  int reg_low_reg_edges = 0;
  bit reg_started = 0;
  bit reg_abort = 0;

  // FIGURES
  longint window_start = -1;
  longint window_end = -1;
  longint window_beats[PARTITIONS];
  longint last_egress = 0;
  longint last_egress_port[PARTITIONS];
  longint flit_starts[PARTITIONS][$];       // recent egress_sof cycles

  // RANDOM HELPERS
  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return int'($urandom_range(high, low));
  endfunction

  function automatic bit chance(int pct);
    return $urandom_range(99) < pct;
  endfunction

  // INGRESS FLITS
  function automatic void queue_verdict(egr_ingress_flit flit, longint due);
    if (due <= lane_last_due[flit.lane])
      due = lane_last_due[flit.lane] + 1;
    flit.due = due;
    lane_last_due[flit.lane] = due;
    lane_queue[flit.lane].push_back(flit);
  endfunction

  function automatic egr_ingress_flit open_lane(int lane, longint now);
    egr_ingress_flit flit;
    if (lane_replay_until[lane] >= 0 && lane_next_seq[lane] == lane_replay_until[lane])
      lane_replay_until[lane] = -1;
    flit = new(lane, lane_next_seq[lane]);
    lane_next_seq[lane] = (lane_next_seq[lane] + 1) % 1024;
    if (lane_replay_until[lane] >= 0) begin
      flit.replay_copy = 1;
      flit.fail = 0;
      queue_verdict(flit, now);
    end
    else if (lane_failing[lane])
      flit.fail = 1;
    else
      flit.fail = $urandom_range(999) < fail_permille;
    lane_open[lane] = flit;
    lane_open_tlps[lane] = 0;
    lane_open_limit[lane] = pick(1, flit_tlps_max);
    lane_open_since[lane] = now;
    return flit;
  endfunction

  // After a failing flit the ingress port reports every later flit as failing, then replays from it.
  function automatic void close_lane(int lane, longint now);
    egr_ingress_flit flit;
    flit = lane_open[lane];
    lane_open[lane] = null;
    if (flit == null || flit.replay_copy)
      return;
    queue_verdict(flit, now + pick(verdict_delay_min, verdict_delay_max));
    if (lane_failing[lane])
      lane_fail_more[lane]--;
    else if (flit.fail) begin
      lane_failing[lane] = 1;
      lane_fail_seq[lane] = flit.seq;
      lane_fail_more[lane] = pick(0, 2) - 1;
    end
    if (lane_failing[lane] && lane_fail_more[lane] < 0) begin
      lane_failing[lane] = 0;
      lane_replay_until[lane] = lane_next_seq[lane];
      lane_next_seq[lane] = lane_fail_seq[lane];
    end
  endfunction

  // Directed flits use lanes that the generator leaves alone.
  function automatic egr_ingress_flit open_directed(int lane);
    egr_ingress_flit flit;
    flit = new(lane, lane_next_seq[lane]);
    lane_next_seq[lane] = (lane_next_seq[lane] + 1) % 1024;
    return flit;
  endfunction

  function automatic egr_ingress_flit replay_directed(int lane, int seq);
    egr_ingress_flit flit;
    flit = new(lane, seq);
    flit.replay_copy = 1;
    return flit;
  endfunction

  function automatic void verdict_at(egr_ingress_flit flit, bit fail, longint at);
    flit.fail = fail;
    queue_verdict(flit, at);
  endfunction

  function automatic egr_tlp send_tlp(int port, int cls, int len, egr_ingress_flit flit);
    egr_tlp tlp;
    tlp = new(serial_next, port, cls, len, flit);
    serial_next++;
    xbar_queue[port].push_back(tlp);
    return tlp;
  endfunction

  function automatic int pick_length(int port, int cls);
    int len;
    len = pick(gen_len_min[port][cls], gen_len_max[port][cls]);
    // 59 DW leave a flit every 8 cycles, so a full-rate source needs at least 7.4 DW per beat.
    if (gen_full_beats)
      while (len * 64 < ((len + 7) / 8) * 8 * 59 + 8)
        len = pick(gen_len_min[port][cls], gen_len_max[port][cls]);
    return len;
  endfunction

  function automatic int pick_class(int port);
    int total;
    int draw;
    total = gen_weight[port][0] + gen_weight[port][1] + gen_weight[port][2];
    draw = pick(0, total - 1);
    if (draw < gen_weight[port][0])
      return CLASS_P;
    if (draw < gen_weight[port][0] + gen_weight[port][1])
      return CLASS_NP;
    return CLASS_CPL;
  endfunction

  function automatic void generate_traffic(longint now);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (gen_on[p] && xbar_queue[p].size() < gen_depth[p] && chance(gen_rate[p])) begin
        int cls;
        int lane;
        egr_ingress_flit flit;
        egr_tlp tlp;
        cls = pick_class(p);
        lane = pick(gen_lane_min, gen_lane_max);
        flit = (lane_open[lane] != null) ? lane_open[lane] : open_lane(lane, now);
        tlp = send_tlp(p, cls, pick_length(p, cls), flit);
        lane_open_tlps[lane]++;
        if (lane_open_tlps[lane] >= lane_open_limit[lane])
          close_lane(lane, now);
      end
    end
    for (int lane = gen_lane_min; lane <= gen_lane_max; lane++)
      if (lane_open[lane] != null && now - lane_open_since[lane] > 24)
        close_lane(lane, now);
  endfunction

  // CROSSBAR
  function automatic bit available(egr_tlp tlp, longint now);
    if (tlp.not_before > now)
      return 0;
    if (tlp.flit.replay_copy && !tlp.flit.known_at(now))
      return 0;
    return 1;
  endfunction

  function automatic int beats_of(egr_tlp tlp);
    return (tlp.len + 7) / 8;
  endfunction

  // The crossbar offers the oldest first beat of a class whose ready it saw high.
  function automatic void choose_tlp(int port, longint now);
    egr_tlp best;
    egr_tlp fallback;
    bit class_seen[3];
    best = null;
    fallback = null;
    class_seen = '{0, 0, 0};
    foreach (xbar_queue[port][i]) begin
      egr_tlp tlp;
      tlp = xbar_queue[port][i];
      if (class_seen[tlp.cls])
        continue;
      class_seen[tlp.cls] = 1;
      if (!available(tlp, now))
        continue;
      if (fallback == null)
        fallback = tlp;
      if (best == null && ready_last[port][tlp.cls])
        best = tlp;
    end
    presented[port] = (best != null) ? best : fallback;
    presented_beat[port] = 0;
  endfunction

  task automatic drive_xbar(int port, longint now);
    egr_tlp tlp;
    logic [255:0] beat;
    int b;
    if (!in_progress[port])
      choose_tlp(port, now);
    tlp = presented[port];
    if (tlp == null) begin
      xbar_valid[port] <= 1'b0;
      xbar_sop[port] <= 1'($urandom());
      xbar_eop[port] <= 1'($urandom());
      xbar_class[2 * port +: 2] <= 2'($urandom());
      xbar_known[port] <= 1'($urandom());
      return;
    end
    b = presented_beat[port];
    for (int i = 0; i < 8; i++) begin
      int index;
      index = 8 * b + i;
      beat[32 * i +: 32] = (index < tlp.len) ? tlp.dw[index] : {16'(tlp.serial), 16'(index)} ^ 32'h5a5a_0f0f;
    end
    xbar_valid[port] <= 1'b1;
    xbar_sop[port] <= (b == 0);
    xbar_eop[port] <= (b == beats_of(tlp) - 1);
    xbar_data[256 * port +: 256] <= beat;
    if (b == 0) begin
      xbar_len[7 * port +: 7] <= 7'(tlp.len);
      xbar_class[2 * port +: 2] <= 2'(tlp.cls);
      xbar_data_credits[5 * port +: 5] <= 5'(tlp.data_credits);
      xbar_ingress_port[5 * port +: 5] <= 5'(tlp.flit.lane);
      xbar_ingress_seq[10 * port +: 10] <= 10'(tlp.flit.seq);
      xbar_known[port] <= tlp.flit.known_at(now);
      xbar_fail[port] <= tlp.flit.known_at(now) ? tlp.flit.fail : 1'($urandom());
    end
    else begin
      // These fields are read on the first beat only; the class is held because the handshake uses it.
      xbar_len[7 * port +: 7] <= 7'($urandom());
      xbar_class[2 * port +: 2] <= 2'(tlp.cls);
      xbar_data_credits[5 * port +: 5] <= 5'($urandom());
      xbar_ingress_port[5 * port +: 5] <= 5'($urandom());
      xbar_ingress_seq[10 * port +: 10] <= 10'($urandom());
      xbar_known[port] <= 1'($urandom());
      xbar_fail[port] <= 1'($urandom());
    end
  endtask

  function automatic void remove_from_queue(int port, egr_tlp tlp);
    foreach (xbar_queue[port][i])
      if (xbar_queue[port][i] == tlp) begin
        xbar_queue[port].delete(i);
        return;
      end
  endfunction

  function automatic void accept_beat(int port, longint now, bit lost);
    egr_tlp tlp;
    tlp = presented[port];
    if (presented_beat[port] == 0) begin
      if (lost)
        tlp.lost = 1;
      else
        models[port].handshake(tlp, now, TRACKER_DEPTH);
      accepted_count[port][tlp.cls]++;
      in_progress[port] = 1;
    end
    if (!lost && !tlp.known_fail)
      accepted_beats[port][tlp.cls]++;
    if (presented_beat[port] == beats_of(tlp) - 1) begin
      tlp.last_beat = now;
      releases.accepted(tlp.flit.lane, tlp.cls, tlp.data_credits);
      remove_from_queue(port, tlp);
      in_progress[port] = 0;
      presented[port] = null;
    end
    else
      presented_beat[port]++;
  endfunction

  // A TLP cut by a core reset is given up, as the switch does with its crossbar.
  function automatic void abandon_tlp(int port);
    if (in_progress[port] && presented[port] != null) begin
      presented[port].lost = 1;
      remove_from_queue(port, presented[port]);
    end
    in_progress[port] = 0;
    presented[port] = null;
  endfunction

  function automatic bit link_inputs_live(longint now);
    return !core_reset && reset_end >= 0 && now >= reset_end + 8;
  endfunction

  // VERDICT LANES
  task automatic drive_verdicts(longint now);
    for (int lane = 0; lane < INGRESS_PORTS; lane++) begin
      // Ingress ports present nothing while the core is in reset and for 8 cycles after it.
      if (!link_inputs_live(now))
        verdict_valid[lane] <= 1'b0;
      else if (lane_queue[lane].size() > 0 && lane_queue[lane][0].due <= now) begin
        egr_ingress_flit flit;
        flit = lane_queue[lane].pop_front();
        flit.presented = now;
        verdict_valid[lane] <= 1'b1;
        verdict_fail[lane] <= flit.fail;
        verdict_seq[10 * lane +: 10] <= 10'(flit.seq);
      end
      // The fields of an idle lane are junk. This junk names the flit that the lane will
      // report next, so a tracker entry that takes a verdict without its own lane's valid
      // records the wrong result.
      else if (verdict_junk_pending && lane_queue[lane].size() > 0) begin
        verdict_valid[lane] <= 1'b0;
        verdict_fail[lane] <= !lane_queue[lane][0].fail;
        verdict_seq[10 * lane +: 10] <= 10'(lane_queue[lane][0].seq);
      end
      else begin
        verdict_valid[lane] <= 1'b0;
        verdict_fail[lane] <= 1'($urandom());
        verdict_seq[10 * lane +: 10] <= 10'($urandom());
      end
    end
  endtask

  // LINK LAYER
  function automatic bit planned_grant(int port, longint now, output grant_plan_t plan);
    foreach (grant_plan[i])
      if (grant_plan[i].port == port && grant_plan[i].cycle <= now) begin
        plan = grant_plan[i];
        grant_plan.delete(i);
        return 1;
      end
    return 0;
  endfunction

  function automatic bit planned_ack(int port, longint now, output ack_plan_t plan);
    foreach (ack_plan[i])
      if (ack_plan[i].port == port && ack_plan[i].cycle <= now) begin
        plan = ack_plan[i];
        ack_plan.delete(i);
        return 1;
      end
    return 0;
  endfunction

  function automatic bit nak_planned(int port);
    foreach (ack_plan[i])
      if (ack_plan[i].port == port && ack_plan[i].nak)
        return 1;
    return 0;
  endfunction

  task automatic send_credit(int port, longint now, int cls, int hdr, int data, bit initial_grant);
    link_credit_valid[port] <= 1'b1;
    link_credit_class[2 * port +: 2] <= 2'(cls);
    link_credit_hdr[8 * port +: 8] <= 8'(hdr);
    link_credit_data[12 * port +: 12] <= 12'(data);
    models[port].link_credit(now, cls, hdr, data, initial_grant);
    egr_log::debug($sformatf("port %0d: credit class %0d hdr %0d data %0d", port, cls, hdr, data));
  endtask

  task automatic send_ack(int port, longint now, bit nak, int seq);
    link_ack_valid[port] <= 1'b1;
    link_ack_nak[port] <= nak;
    link_ack_seq[10 * port +: 10] <= 10'(seq);
    models[port].link_event(now, nak, seq);
    if (nak) begin
      nak_outstanding[port] = 1;
      naks_sent[port]++;
    end
  endtask

  task automatic drive_link(int port, longint now);
    grant_plan_t grant;
    ack_plan_t plan;
    bit ready;
    bit credit_sent;
    bit ack_sent;
    egr_port_model model;
    model = models[port];

    if (ready_force[port] >= 0)
      ready = ready_force[port][0];
    else if (ready_period[port] > 0)
      ready = (now % ready_period[port]) == 0;
    else
      ready = chance(ready_pct[port]);
    link_ready[port] <= ready;

    // CREDITS, ONE UPDATE A CYCLE
    credit_sent = 0;
    if (link_inputs_live(now) && planned_grant(port, now, grant)) begin
      send_credit(port, now, grant.cls, grant.hdr, grant.data, !grant.returned);
      credit_sent = 1;
    end
    else if (link_inputs_live(now) && credit_init_step[port] >= 0 && credit_init_step[port] < 3) begin
      int cls;
      cls = credit_init_step[port];
      credit_init_step[port]++;
      if (capacity_hdr[port][cls] > 0 || capacity_data[port][cls] > 0) begin
        send_credit(port, now, cls, capacity_hdr[port][cls], capacity_data[port][cls], 1);
        credit_sent = 1;
      end
    end
    else if (link_inputs_live(now) && credit_init_step[port] == 3) begin
      for (int offset = 0; offset < 3 && !credit_sent; offset++) begin
        int cls;
        cls = (int'(now) + offset) % 3;
        if (!credit_hold[port][cls] && (model.return_hdr[cls] > 0 || model.return_data[cls] > 0)) begin
          int hdr;
          int data;
          hdr = (model.return_hdr[cls] > 255) ? 255 : int'(model.return_hdr[cls]);
          data = (model.return_data[cls] > 4095) ? 4095 : int'(model.return_data[cls]);
          model.return_hdr[cls] -= hdr;
          model.return_data[cls] -= data;
          send_credit(port, now, cls, hdr, data, 0);
          credit_sent = 1;
        end
      end
    end
    if (!credit_sent) begin
      link_credit_valid[port] <= 1'b0;
      link_credit_class[2 * port +: 2] <= 2'($urandom());
      link_credit_hdr[8 * port +: 8] <= 8'($urandom());
      link_credit_data[12 * port +: 12] <= 12'($urandom());
    end

    // ACK AND NAK
    if (nak_outstanding[port] && !model.replay_active && !model.nak_waiting() && !nak_planned(port))
      nak_outstanding[port] = 0;
    ack_sent = 0;
    if (!link_inputs_live(now)) begin
    end
    else if (planned_ack(port, now, plan)) begin
      sequence_list_t window;
      window = model.window_after_events();
      // A planned sequence of -1 names the oldest flit of the window when the Nak is sent.
      if (plan.seq >= 0)
        send_ack(port, now, plan.nak, plan.seq);
      else if (window.size() > 0)
        send_ack(port, now, plan.nak, window[0]);
      ack_sent = plan.seq >= 0 || window.size() > 0;
    end
    else if (!nak_outstanding[port] && now >= nak_pause_until[port] && model.unacked.size() > 0
             && nak_permille[port] > 0 && $urandom_range(999) < nak_permille[port]) begin
      sequence_list_t window;
      window = model.window_after_events();
      if (window.size() > 0) begin
        send_ack(port, now, 1, window[pick(0, window.size() - 1)]);
        nak_pause_until[port] = now + pick(16, 80);
        ack_sent = 1;
      end
    end
    else if (ack_on[port] && !nak_outstanding[port] && model.unacked.size() > 0 && (now % ack_period) == (port % ack_period)) begin
      send_ack(port, now, 0, model.unacked[model.unacked.size() - 1]);
      ack_sent = 1;
    end
    if (!ack_sent) begin
      link_ack_valid[port] <= 1'b0;
      link_ack_nak[port] <= 1'($urandom());
      link_ack_seq[10 * port +: 10] <= 10'($urandom());
    end
  endtask

  // OBSERVATION
  function automatic void observe_port(int port, longint now, bit grace, bit quiet_reset);
    logic [2:0] ready;
    egr_tlp tlp;
    ready = xbar_ready[3 * port +: 3];
    tlp = presented[port];

    if (quiet_reset) begin
      if (ready != 3'b000)
        egr_log::error($sformatf("port %0d: xbar_ready %b during core reset", port, ready));
      if (egress_valid[port])
        egr_log::error($sformatf("port %0d: egress_valid during core reset", port));
    end

    // READY RULES
    if (!core_reset && in_progress[port] && tlp != null) begin
      if (!ready[tlp.cls])
        egr_log::error($sformatf("port %0d: ready of class %s fell in the middle of %s", port, class_name(tlp.cls), tlp.name()));
      for (int c = 0; c < 3; c++)
        if (c != tlp.cls && ready[c])
          egr_log::error($sformatf("port %0d: ready of class %s high in the middle of %s", port, class_name(c), tlp.name()));
    end
    if (xbar_valid[port] && tlp != null && ready[tlp.cls] && !(power_on && core_reset))
      accept_beat(port, now, core_reset);
    ready_last[port] = ready;

    // READY AFTER A CORE RESET
    if (!core_reset && reset_end >= 0 && now <= reset_end + 8 && !ready_up[port]) begin
      if (ready == 3'b111) begin
        ready_up[port] = 1;
        credit_init_step[port] = 0;
      end
      else if (now == reset_end + 8)
        egr_log::error($sformatf("port %0d: xbar_ready is %b eight cycles after the core reset", port, ready));
    end
    if (!core_reset && !ready_up[port] && now > reset_end + 8 && ready == 3'b111) begin
      ready_up[port] = 1;
      credit_init_step[port] = 0;
    end

    // EGRESS
    models[port].link_ready_cycle(now, link_ready[port]);
    if (!core_reset) begin
      models[port].egress_cycle(now, egress_valid[port], egress_sof[port], egress_data[256 * port +: 256]);
      if (egress_valid[port]) begin
        last_egress = now;
        last_egress_port[port] = now;
      end
      if (egress_valid[port] && now >= window_start && now < window_end)
        window_beats[port]++;
      if (egress_valid[port] && egress_sof[port]) begin
        flit_starts[port].push_back(now);
        if (flit_starts[port].size() > 64)
          void'(flit_starts[port].pop_front());
      end
      if (egress_valid[port] && egress_sof[port] && nak_offset[port] >= 0)
        plan_offset_nak(port, now);
    end
  endfunction

  // A Nak in cycle `offset` of the next flit, with back-to-back flits 8 cycles apart.
  function automatic void plan_offset_nak(int port, longint now);
    ack_plan_t plan;
    if (nak_outstanding[port] || now < nak_pause_until[port] || models[port].unacked.size() == 0)
      return;
    plan.cycle = now + FLIT_BEATS + nak_offset[port];
    plan.port = port;
    plan.nak = 1;
    plan.seq = -1;
    ack_plan.push_back(plan);
    nak_outstanding[port] = 1;
    nak_pause_until[port] = plan.cycle + 40;
    nak_offset[port] = (nak_offset[port] + 1) % FLIT_BEATS;
  endfunction

  function automatic void observe_releases(bit quiet_reset);
    for (int i = 0; i < INGRESS_PORTS; i++)
      for (int c = 0; c < 3; c++) begin
        logic [3:0] hdr;
        logic [7:0] data;
        hdr = credit_release_hdr[4 * (3 * i + c) +: 4];
        data = credit_release_data[8 * (3 * i + c) +: 8];
        if (hdr == '0 && data == '0)
          continue;
        if (quiet_reset)
          egr_log::error($sformatf("credit release for ingress port %0d during core reset", i));
        else
          releases.released(i, c, hdr, data);
      end
  endfunction

  function automatic void count_fail_verdicts(longint now);
    if (core_reset || now < reset_end + 4)
      return;
    for (int lane = 0; lane < INGRESS_PORTS; lane++)
      if (verdict_valid[lane] && verdict_fail[lane])
        registers.fail_total++;
  endfunction

  function automatic void core_reset_begins(longint now);
    for (int p = 0; p < PARTITIONS; p++) begin
      models[p].reset(now);
      abandon_tlp(p);
      ready_up[p] = 0;
      credit_init_step[p] = -1;
      nak_outstanding[p] = 0;
    end
    registers.reset();
    grant_plan.delete();
    ack_plan.delete();
  endfunction

  function automatic void core_reset_ends(longint now);
    for (int p = 0; p < PARTITIONS; p++) begin
      abandon_tlp(p);
      models[p].reset(now);
    end
    registers.reset();
  endfunction

  // ENGINE
  // Each rising edge ends cycle `cycle`: its pins are observed, then the inputs of the next cycle are driven.
  task automatic engine();
    longint now;
    bit grace;
    bit quiet_reset;
    now = cycle;
    egr_log::now = now;

    if (!rst_core_n && !core_reset) begin
      core_reset = 1;
      reset_start = now;
      core_reset_begins(now);
    end
    else if (rst_core_n && core_reset) begin
      core_reset = 0;
      power_on = 0;
      reset_end = now;
      core_reset_ends(now);
    end
    grace = core_reset && now < reset_start + GRACE;
    quiet_reset = core_reset && now >= reset_start + GRACE;
    if (core_reset && now == reset_start + GRACE)
      releases.forget();

    if (!(power_on && core_reset)) begin
      for (int p = 0; p < PARTITIONS; p++)
        observe_port(p, now, grace, quiet_reset);
      observe_releases(quiet_reset);
      count_fail_verdicts(now);
    end
    if (!core_reset)
      for (int p = 0; p < PARTITIONS; p++)
        models[p].tick(now);

    cycle = now + 1;
    generate_traffic(cycle);
    for (int p = 0; p < PARTITIONS; p++)
      drive_xbar(p, cycle);
    drive_verdicts(cycle);
    for (int p = 0; p < PARTITIONS; p++)
      drive_link(p, cycle);

    if (cycle >= max_cycles && !finished) begin
      egr_log::error($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));
      finish_run();
    end
  endtask

  always @(posedge clk_core)
    engine();

  // REGISTER PORT CHECKS
  // These checks run on the rising edge of clk_reg and see the outputs as the edge before left them.
  logic reg_ack_last = 1'b0;
  logic reg_req_last = 1'b0;
  realtime ack_rise_time = -1.0;
  realtime reg_edge_time = -1.0;
  longint ack_rise_cycle = -1;

  // The register port's copy of the core reset is asserted on the second clk_reg edge after
  // rst_core_n falls and released on the second edge after it rises. A reg_ack seen rising now
  // rose on the edge before, which the copy as it stood two edges ago decided.
  bit core_copy_first = 1'b0;
  bit core_copy = 1'b0;
  bit core_copy_before = 1'b0;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rise_cycle = cycle;
  end

  always @(posedge clk_reg) begin
    reg_edge_time = $realtime;
    core_low_reg_edges = rst_core_n ? 0 : core_low_reg_edges + 1;
    reg_low_reg_edges = rst_reg_n ? 0 : reg_low_reg_edges + 1;
    if (rst_reg_n && !power_on)
      reg_started = 1;
    if (reg_started) begin
      if (reg_ack !== 1'b1 && reg_rdata !== '0)
        egr_log::error($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && !reg_ack_last && !reg_req_last)
        egr_log::error("reg_ack rose without a request");
      if (reg_ack === 1'b1 && !reg_ack_last && core_copy_before)
        egr_log::error("reg_ack rose while the register port sees the core reset");
      if (reg_ack === 1'b1 && reg_low_reg_edges >= 2)
        egr_log::error("reg_ack high during the register port reset");
    end
    core_copy_before = core_copy;
    core_copy = core_copy_first;
    core_copy_first = !rst_core_n;
    reg_ack_last = (reg_ack === 1'b1);
    reg_req_last = reg_req;
  end

  // REGISTER MASTER
  // The master drives and samples on the falling edge of clk_reg, half a cycle away from the block's edge.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit ok);
    @(negedge clk_reg);
    reg_access_now(write, address, data, rdata, ok);
  endtask

  // The same access, with reg_req raised at the current falling edge.
  task automatic reg_access_now(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] rdata, output bit ok);
    int waited;
    ok = 0;
    rdata = '0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk_reg);
      if (rst_core_n && core_low_reg_edges == 0 && !core_reset)
        waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT && !reg_abort);
    if (reg_ack !== 1'b1) begin
      reg_req = 1'b0;
      if (!reg_abort)
        egr_log::error($sformatf("register %s of %h: no reg_ack in %0d clk_reg cycles", write ? "write" : "read", address, REG_TIMEOUT));
      return;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack === 1'b1 && waited < REG_TIMEOUT && !reg_abort);
    if (reg_ack === 1'b1 && !reg_abort)
      egr_log::error($sformatf("register access of %h: reg_ack stayed high", address));
    reg_write = 1'($urandom());
    reg_addr = 16'($urandom());
    reg_wdata = $urandom();
    ok = !reg_abort;
  endtask

  task automatic reg_check(input logic [15:0] address, input string what);
    logic [31:0] value;
    logic [31:0] expected;
    bit ok;
    reg_access(0, address, '0, value, ok);
    expected = registers.read(address);
    if (ok && value !== expected)
      egr_log::error($sformatf("register %h (%s) read %h, %h expected", address, what, value, expected));
  endtask

  task automatic reg_set(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit ok;
    reg_access(1, address, data, value, ok);
    if (ok)
      registers.write(address, data);
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until(longint at);
    while (cycle < at)
      @(negedge clk_core);
  endtask

  function automatic bit port_idle(int port);
    return xbar_queue[port].size() == 0 && !in_progress[port] && models[port].quiet();
  endfunction

  function automatic bit all_idle();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!port_idle(p) || nak_outstanding[p])
        return 0;
      for (int c = 0; c < 3; c++)
        if (models[p].return_hdr[c] > 0 || models[p].return_data[c] > 0)
          return 0;
    end
    for (int lane = 0; lane < INGRESS_PORTS; lane++)
      if (lane_queue[lane].size() > 0 || lane_open[lane] != null)
        return 0;
    return releases.settled() && cycle > last_egress + 16 && grant_plan.size() == 0 && ack_plan.size() == 0;
  endfunction

  task automatic wait_port_idle(int port, int limit);
    int waited;
    waited = 0;
    while (!(port_idle(port) && cycle > last_egress_port[port] + 4) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit)
      egr_log::error($sformatf("port %0d not idle after %0d cycles", port, limit));
  endtask

  // The start of the flit that holds the beat at the pins in `pins`
  function automatic longint flit_start_of(int port, longint pins);
    longint start;
    start = -1;
    foreach (flit_starts[port][i])
      if (flit_starts[port][i] <= pins)
        start = flit_starts[port][i];
    return start;
  endfunction

  task automatic wait_seen(egr_tlp tlp, int limit);
    int waited;
    waited = 0;
    while (!tlp.seen && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  // Stop the sources, open the link and wait until every TLP, verdict, marker and release has settled.
  task automatic drain(int limit);
    int waited;
    for (int p = 0; p < PARTITIONS; p++) begin
      gen_on[p] = 0;
      ready_force[p] = 1;
      ready_period[p] = 0;
      ack_on[p] = 1;
      nak_permille[p] = 0;
      nak_offset[p] = -1;
      for (int c = 0; c < 3; c++)
        credit_hold[p][c] = 0;
    end
    for (int lane = 0; lane < INGRESS_PORTS; lane++)
      if (lane_open[lane] != null)
        close_lane(lane, cycle);
    waited = 0;
    while (!all_idle() && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      egr_log::error($sformatf("traffic did not settle in %0d cycles", limit));
      for (int p = 0; p < PARTITIONS; p++)
        if (!port_idle(p))
          egr_log::note($sformatf("port %0d: %0d queued, %0d pending in the model, %0d awaiting verdict or marker",
                        p, xbar_queue[p].size(), models[p].pending.size(), models[p].awaiting.size()));
      if (!releases.settled())
        egr_log::note("credit releases still short of the accepted TLPs");
    end
  endtask

  // RESETS
  task automatic core_reset_pulse(int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int length);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (length) @(negedge clk_reg);
    rst_reg_n = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    wait_cycles(12);
  endtask

  // SET-UP
  function automatic void set_defaults();
    for (int p = 0; p < PARTITIONS; p++) begin
      models[p] = new(p);
      gen_on[p] = 0;
      gen_depth[p] = 4;
      gen_rate[p] = 30;
      gen_weight[p] = '{50, 20, 30};
      gen_len_min[p] = '{1, 1, 1};
      gen_len_max[p] = '{MAX_TLP_DW, 8 * MAX_NP_BEATS, MAX_TLP_DW};
      ready_pct[p] = 100;
      ready_force[p] = -1;
      ready_period[p] = 0;
      ack_on[p] = 1;
      nak_permille[p] = 0;
      nak_offset[p] = -1;
      nak_pause_until[p] = 0;
      capacity_hdr[p] = '{64, 32, 64};
      capacity_data[p] = '{1024, 256, 1024};
      credit_hold[p] = '{0, 0, 0};
      credit_init_step[p] = -1;
      presented[p] = null;
      in_progress[p] = 0;
      ready_last[p] = '0;
    end
    for (int lane = 0; lane < INGRESS_PORTS; lane++) begin
      lane_open[lane] = null;
      lane_next_seq[lane] = pick(0, 1023);
      lane_last_due[lane] = 0;
      lane_failing[lane] = 0;
      lane_replay_until[lane] = -1;
    end
    releases = new();
    registers = new();
    for (int p = 0; p < PARTITIONS; p++)
      registers.ports[p] = models[p];
  endfunction

  function automatic void set_return_delay(int delay);
    return_delay = delay;
    for (int p = 0; p < PARTITIONS; p++)
      models[p].return_delay = delay;
  endfunction

  // END OF RUN
  function automatic void finish_run();
    int worst;
    int samples;
    finished = 1;
    for (int p = 0; p < PARTITIONS; p++)
      models[p].final_check();
    if (!core_reset)
      releases.final_check();
    worst = -1;
    samples = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      samples += models[p].latency_samples;
      if (models[p].worst_latency > worst)
        worst = models[p].worst_latency;
    end
    $display("NOTE run %s: %0d cycles, %0d uncontended TLPs with worst first-beat latency %0d", test_name, cycle, samples, worst);
    begin
      longint tlps;
      longint flits;
      longint markers;
      longint replays;
      longint drops;
      tlps = 0;
      flits = 0;
      markers = 0;
      replays = 0;
      drops = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        tlps += models[p].tlps_seen;
        flits += models[p].flit_count;
        markers += models[p].marker_count;
        replays += models[p].replay_count;
        drops += models[p].drop_total();
      end
      $display("NOTE run %s: %0d TLPs at the pins, %0d new flits, %0d markers, %0d replayed flits, %0d drops since the last reset",
               test_name, tlps, flits, markers, replays, drops);
    end
    print_figures(worst, samples);
    $display("NOTE run %s: %0d mismatches, %0d of them marker placement", test_name, egr_log::errors, egr_log::marker_errors);
    if (egr_log::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  `include "egr_tests.svh"

  // RUN SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    egr_log::trace = $test$plusargs("trace");
    void'($urandom(seed));
    set_defaults();
    configure_test();
    power_on_reset();
    run_test();
    finish_run();
  end

endmodule
