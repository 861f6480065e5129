package egr_ref_pkg;
  import egr_pkg::*;

  // CYCLE RULES OF THE SPECIFICATION
  localparam int LATENCY_LIMIT = 8;         // handshake to first beat at the pins
  localparam int LATENCY_NOMINAL = 7;
  localparam int MARKER_DELAY = 8;          // verdict at the pins to the marker flit start
  localparam int ADMIT_TO_PINS = 5;         // admission to first beat at the pins
  localparam int CREDIT_DELAY = 2;          // link credit at the pins to the credit check
  localparam int ROLLBACK_DELAY = 2;        // marker flit start to the credit return
  localparam int LINK_DELAY = 3;            // link_ input to the first flit it acts on
  localparam int VERDICT_MATCH = 2;         // verdict at the pins to the cycle it is recorded
  localparam logic [31:0] TOP_ID = 32'h4547_5231;
  localparam logic [31:0] PARTITION_CAPS = {8'(TRACKER_DEPTH), 8'd32, 16'd128};

  // REGISTER OFFSETS
  localparam logic [11:0] REG_CAPS = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h004;
  localparam logic [11:0] REG_FLIT_COUNT = 12'h008;
  localparam logic [11:0] REG_MARKER_COUNT = 12'h00C;
  localparam logic [11:0] REG_REPLAY_COUNT = 12'h010;
  localparam logic [11:0] REG_DROP_COUNT = 12'h014;
  localparam logic [11:0] REG_TRACKER_USED = 12'h018;
  localparam logic [11:0] REG_CREDIT_P = 12'h020;
  localparam logic [11:0] REG_CREDIT_NP = 12'h024;
  localparam logic [11:0] REG_CREDIT_CPL = 12'h028;
  localparam logic [11:0] REG_TOP_ID = 12'h000;
  localparam logic [11:0] REG_TOP_SCRATCH = 12'h004;
  localparam logic [11:0] REG_VERDICT_FAIL_COUNT = 12'h008;

  // COUNTER INDICES
  localparam int COUNT_FLITS = 0;
  localparam int COUNT_MARKERS = 1;
  localparam int COUNT_REPLAYS = 2;
  localparam int COUNT_DROPS = 3;

  // PCIe passing rule at the credit gate
  function automatic bit may_pass(int younger_class, int older_class);
    if (younger_class == CLASS_P)
      return older_class != CLASS_P;
    if (younger_class == CLASS_CPL)
      return older_class == CLASS_NP;
    return 0;
  endfunction

  function automatic string class_name(int cls);
    case (cls)
      CLASS_P: return "P";
      CLASS_NP: return "NP";
      CLASS_CPL: return "Cpl";
      default: return "?";
    endcase
  endfunction

  // Data credits as the crossbar would report them for a TLP of this class and length.
  function automatic int data_credits_for(int cls, int len);
    int payload;
    if (cls == CLASS_NP)
      payload = (len > 4) ? len - 4 : 0;
    else
      payload = (len > 8) ? len - 8 : 0;
    return (payload + 3) / 4 > MAX_DATA_CREDITS ? MAX_DATA_CREDITS : (payload + 3) / 4;
  endfunction

  // ERROR LOG
  class egr_log;
    static int errors = 0;
    static int marker_errors = 0;
    static int printed = 0;
    static longint now = 0;

    static function void error(string text);
      errors++;
      if (printed < 80) begin
        $display("MISMATCH cycle %0d: %s", now, text);
        printed++;
      end
      else if (printed == 80) begin
        $display("MISMATCH further mismatches are counted but not printed");
        printed++;
      end
    endfunction

    static function void marker_error(string text);
      marker_errors++;
      error(text);
    endfunction

    static bit trace = 0;

    static function void debug(string text);
      if (trace)
        $display("TRACE cycle %0d: %s", now, text);
    endfunction

    static function void note(string text);
      $display("NOTE cycle %0d: %s", now, text);
    endfunction
  endclass

  // INGRESS FLIT
  // One copy of an ingress flit of one ingress port. Its verdict is presented once, on lane `lane`.
  class egr_ingress_flit;
    int lane;
    int seq;
    bit fail;
    bit replay_copy;
    longint due = -1;                      // earliest cycle for the verdict
    longint presented = -1;                // cycle the verdict is at the pins

    function new(int lane_in, int seq_in);
      lane = lane_in;
      seq = seq_in;
    endfunction

    // The first beat carries the verdict only if it was presented before the handshake cycle.
    function bit known_at(longint cycle);
      return presented >= 0 && presented < cycle;
    endfunction
  endclass

  // TLP
  class egr_tlp;
    int unsigned serial;
    int port;
    int cls;
    int len;
    int data_credits;
    egr_ingress_flit flit;
    logic [31:0] dw[];

    // crossbar side
    longint handshake = -1;
    longint last_beat = -1;
    bit known;
    bit known_fail;

    // egress side
    bit seen;
    int number = -1;
    longint first_pins = -1;
    longint last_pins = -1;
    int first_flit = -1;
    int last_flit = -1;
    bit marked;
    bit missed;
    longint marker_start = -1;
    bit dropped;
    bit processed;
    longint process_at = -1;
    bit lost;                              // cut by a core reset
    longint not_before = 0;                // earliest cycle the crossbar may present it

    function new(int unsigned serial_in, int port_in, int cls_in, int len_in, egr_ingress_flit flit_in);
      serial = serial_in;
      port = port_in;
      cls = cls_in;
      len = len_in;
      flit = flit_in;
      data_credits = data_credits_for(cls_in, len_in);
      dw = new[len_in];
      dw[0] = {1'b1, 2'(cls_in), 7'(len_in), 22'(serial_in)};
      for (int i = 1; i < len_in; i++)
        dw[i] = $urandom();
    endfunction

    function int ingress_port();
      return flit.lane;
    endfunction

    // Failing verdict that reaches the tracker on the verdict pins, not on the beat.
    function bit fails_late();
      return !known && flit.fail;
    endfunction

    function bit verdict_seen_by(longint cycle);
      return flit.presented >= 0 && flit.presented <= cycle;
    endfunction

    // A TLP that X may have overtaken because it was dropped before admission: its failing
    // verdict was recorded at least one cycle before an admission that lies 5 cycles ahead of the pins.
    function bit droppable_before(longint pins_cycle);
      return fails_late() && flit.presented >= 0 && flit.presented + VERDICT_MATCH + 1 + ADMIT_TO_PINS <= pins_cycle;
    endfunction

    function string name();
      return $sformatf("TLP %0d (%s len %0d, ingress %0d seq %0d)", serial, class_name(cls), len, flit.lane, flit.seq);
    endfunction
  endclass

  // CREDIT HISTORY
  // Marks in cycle order, one class each. Plain queues in a class: Verilator 5.046 misreads
  // arrays of queues of structs.
  class egr_credit_history;
    longint cycles[$];
    longint hdr[$];
    longint data[$];

    function void add(longint cycle, longint hdr_in, longint data_in);
      cycles.push_back(cycle);
      hdr.push_back(hdr_in);
      data.push_back(data_in);
    endfunction

    function void clear();
      cycles.delete();
      hdr.delete();
      data.delete();
    endfunction

    // the last mark at or before `cycle`
    function longint at(longint cycle, bit of_data);
      longint result;
      result = 0;
      foreach (cycles[i])
        if (cycles[i] <= cycle)
          result = of_data ? data[i] : hdr[i];
      return result;
    endfunction

    function void drop_front();
      void'(cycles.pop_front());
      void'(hdr.pop_front());
      void'(data.pop_front());
    endfunction
  endclass

  typedef struct {
    longint cycle;
    bit nak;
    int seq;
  } link_event_t;

  typedef int sequence_list_t[$];

  // EGRESS PORT MODEL
  // Expected TLP stream, flit format, markers, credits, replay and tracker bounds of one partition.
  class egr_port_model;
    int port;

    // accepted TLPs
    egr_tlp pending[$];                    // accepted, not discarded, not yet at the pins, in arrival order
    egr_tlp by_number[$];                  // in egress order; the index is the egress TLP number
    egr_tlp by_serial[int unsigned];
    egr_tlp entry_holders[$];              // unknown TLPs that may still hold a tracker entry
    egr_tlp awaiting[$];                   // at the pins, verdict unknown or failing and not yet marked
    egr_tlp to_process[$];                 // at the pins and passing, waiting for the receiver

    // credits
    egr_credit_history granted[3];         // cumulative grants at the pins
    egr_credit_history rolled[3];          // cumulative rollbacks, by marker flit start
    longint granted_hdr[3];
    longint granted_data[3];
    longint charged_hdr[3];
    longint charged_data[3];
    longint rolled_hdr[3];
    longint rolled_data[3];

    // downstream receiver
    longint capacity_hdr[3];
    longint capacity_data[3];
    longint occupancy_hdr[3];
    longint occupancy_data[3];
    egr_credit_history frees[3];           // credit returns at the pins, applied in time order
    longint return_hdr[3];                 // processed, not yet returned
    longint return_data[3];
    int return_delay = 12;

    // link layer
    bit ready_history[1024];
    bit valid_history[1024];
    link_event_t link_events[$];
    int unacked[$];
    logic [2047:0] sent_flits[int];
    int next_new_seq;
    int replay_list[$];
    bit replay_active;
    longint last_replay_cycle = -1000;
    longint last_nak_cycle = -1000;
    int new_flit_index;

    // flit being received
    logic [255:0] beats[8];
    int beat_count;
    bit in_flit;
    longint flit_start;

    // TLP stream parser
    egr_tlp current;
    int current_pos;
    int skip_dws;

    // counters and figures
    longint flit_count;
    longint marker_count;
    longint replay_count;
    longint known_fail_count;
    longint dropped_count;
    longint beats_total;
    int worst_latency = -1;
    int latency_samples;
    int last_latency = -1;
    longint reset_release = 0;
    longint tlps_seen;
    longint ready_fell_flits;              // flits whose link_ready fell in s-2

    function new(int port_in);
      port = port_in;
      for (int c = 0; c < 3; c++) begin
        granted[c] = new();
        rolled[c] = new();
        frees[c] = new();
      end
      reset(0);
    endfunction

    function void reset(longint cycle);
      pending.delete();
      by_number.delete();
      by_serial.delete();
      entry_holders.delete();
      awaiting.delete();
      to_process.delete();
      for (int c = 0; c < 3; c++) begin
        granted[c].clear();
        rolled[c].clear();
        frees[c].clear();
        granted_hdr[c] = 0;
        granted_data[c] = 0;
        charged_hdr[c] = 0;
        charged_data[c] = 0;
        rolled_hdr[c] = 0;
        rolled_data[c] = 0;
        capacity_hdr[c] = 0;
        capacity_data[c] = 0;
        occupancy_hdr[c] = 0;
        occupancy_data[c] = 0;
        return_hdr[c] = 0;
        return_data[c] = 0;
      end
      link_events.delete();
      unacked.delete();
      sent_flits.delete();
      replay_list.delete();
      next_new_seq = 0;
      replay_active = 0;
      new_flit_index = 0;
      beat_count = 0;
      in_flit = 0;
      current = null;
      current_pos = 0;
      skip_dws = 0;
      flit_count = 0;
      marker_count = 0;
      replay_count = 0;
      known_fail_count = 0;
      dropped_count = 0;
      reset_release = cycle;
    endfunction

    function string where();
      return $sformatf("port %0d", port);
    endfunction

    // CREDIT HISTORY
    function longint granted_at(int cls, longint cycle, bit data);
      return granted[cls].at(cycle, data);
    endfunction

    function longint rolled_at(int cls, longint cycle, bit data);
      return rolled[cls].at(cycle, data);
    endfunction

    function void link_credit(longint cycle, int cls, int hdr, int data, bit initial_grant);
      if (cls > 2)
        return;
      granted_hdr[cls] += hdr;
      granted_data[cls] += data;
      granted[cls].add(cycle, granted_hdr[cls], granted_data[cls]);
      if (initial_grant) begin
        capacity_hdr[cls] += hdr;
        capacity_data[cls] += data;
      end
      else
        frees[cls].add(cycle, hdr, data);
      if (granted_hdr[cls] - charged_hdr[cls] + rolled_hdr[cls] > 255 || granted_data[cls] - charged_data[cls] + rolled_data[cls] > 4095)
        egr_log::error($sformatf("%s: bench granted more %s credits than the counters hold", where(), class_name(cls)));
    endfunction

    function longint available_hdr(int cls);
      return granted_hdr[cls] - charged_hdr[cls] + rolled_hdr[cls];
    endfunction

    function longint available_data(int cls);
      return granted_data[cls] - charged_data[cls] + rolled_data[cls];
    endfunction

    // CROSSBAR SIDE
    function void handshake(egr_tlp tlp, longint cycle, int tracker_limit);
      int held;
      held = entries_held(cycle);
      if (held >= tracker_limit)
        egr_log::error($sformatf("%s: %s accepted while %0d tracker entries are still in use", where(), tlp.name(), held));
      tlp.handshake = cycle;
      tlp.known = tlp.flit.known_at(cycle);
      egr_log::debug($sformatf("%s: handshake %s known %0d", where(), tlp.name(), tlp.known));
      tlp.known_fail = tlp.known && tlp.flit.fail;
      by_serial[tlp.serial] = tlp;
      if (tlp.known_fail)
        known_fail_count++;
      else
        pending.push_back(tlp);
      if (!tlp.known)
        entry_holders.push_back(tlp);
    endfunction

    // Lower bound of the tracker entries in use when the ready of `cycle` was decided. A verdict
    // at the pins in t is matched in t+2 and a marker flit at s frees its entries in s+2, so an
    // entry counts up to and including those cycles.
    function int entries_held(longint cycle);
      int held;
      egr_tlp keep[$];
      held = 0;
      foreach (entry_holders[i]) begin
        egr_tlp tlp;
        bit counts;
        bit stale;
        tlp = entry_holders[i];
        counts = 0;
        stale = 0;
        if (tlp.flit.presented < 0 || tlp.flit.presented + VERDICT_MATCH >= cycle)
          counts = 1;
        else if (!tlp.flit.fail)
          stale = tlp.flit.presented < cycle - 8;
        else if (tlp.seen && !tlp.marked)
          // The flit now arriving may be its marker flit, which frees the entry 2 cycles after it starts.
          counts = !(in_flit && flit_start + ROLLBACK_DELAY < cycle);
        else if (tlp.marked)
          begin
            counts = tlp.marker_start + ROLLBACK_DELAY >= cycle;
            stale = tlp.marker_start < cycle - 8;
          end
        else if (tlp.dropped)
          stale = 1;
        if (counts && tlp.handshake <= cycle - 1)
          held++;
        if (!stale)
          keep.push_back(tlp);
      end
      entry_holders = keep;
      return held;
    endfunction

    function int pending_count();
      return pending.size();
    endfunction

    // EGRESS SIDE
    function void link_ready_cycle(longint cycle, bit ready);
      ready_history[cycle % 1024] = ready;
    endfunction

    function void link_event(longint cycle, bit nak, int seq);
      link_event_t event_in;
      event_in.cycle = cycle;
      event_in.nak = nak;
      event_in.seq = seq;
      link_events.push_back(event_in);
      egr_log::debug($sformatf("%s: %s %0d", where(), nak ? "Nak" : "Ack", seq));
      if (nak)
        last_nak_cycle = cycle;
    endfunction

    function void egress_cycle(longint cycle, bit valid, bit sof, logic [255:0] data);
      valid_history[cycle % 1024] = valid;
      if (!valid) begin
        if (sof)
          egr_log::error($sformatf("%s: egress_sof without egress_valid", where()));
        if (data != '0)
          egr_log::error($sformatf("%s: egress_data not zero while egress_valid is low", where()));
        if (in_flit)
          egr_log::error($sformatf("%s: flit from cycle %0d ended after %0d beats", where(), flit_start, beat_count));
        in_flit = 0;
        beat_count = 0;
        return;
      end
      beats_total++;
      if (sof) begin
        if (in_flit)
          egr_log::error($sformatf("%s: egress_sof on beat %0d of the flit from cycle %0d", where(), beat_count, flit_start));
        in_flit = 1;
        beat_count = 0;
        flit_start = cycle;
      end
      else if (!in_flit) begin
        egr_log::error($sformatf("%s: egress_valid without a flit start", where()));
        return;
      end
      beats[beat_count] = data;
      beat_count++;
      if (beat_count == FLIT_BEATS) begin
        process_flit(flit_start);
        in_flit = 0;
        beat_count = 0;
      end
    endfunction

    function logic [31:0] flit_dw(int index);
      return beats[index / 8][32 * (index % 8) +: 32];
    endfunction

    function logic [2047:0] flit_bits();
      logic [2047:0] bits;
      for (int b = 0; b < FLIT_BEATS; b++)
        bits[256 * b +: 256] = beats[b];
      return bits;
    endfunction

    function bit in_window(int seq);
      foreach (unacked[i])
        if (unacked[i] == seq)
          return 1;
      return 0;
    endfunction

    function bit free_through(int seq);
      if (!in_window(seq))
        return 0;
      while (unacked.size() > 0) begin
        int head;
        head = unacked.pop_front();
        if (head == seq)
          break;
      end
      return 1;
    endfunction

    // Acks and Naks at the pins in cycle x act on flits that start in x+3 or later.
    function void apply_link_events(longint start);
      while (link_events.size() > 0 && link_events[0].cycle + LINK_DELAY <= start) begin
        link_event_t event_now;
        event_now = link_events.pop_front();
        // A Nak outside the window frees nothing and replays the whole window.
        void'(free_through(event_now.seq));
        if (event_now.nak) begin
          replay_list = unacked;
          replay_active = replay_list.size() > 0;
        end
      end
    endfunction

    // The window as the design sees it once the Acks and Naks already sent have acted.
    function sequence_list_t window_after_events();
      sequence_list_t window;
      window = unacked;
      foreach (link_events[i]) begin
        bit found;
        found = 0;
        foreach (window[j])
          if (window[j] == link_events[i].seq)
            found = 1;
        if (found)
          while (window.size() > 0) begin
            int head;
            head = window.pop_front();
            if (head == link_events[i].seq)
              break;
          end
      end
      return window;
    endfunction

    function bit nak_waiting();
      foreach (link_events[i])
        if (link_events[i].nak)
          return 1;
      return 0;
    endfunction

    function void process_flit(longint start);
      logic [255:0] last;
      int k;
      int seq;
      logic [2047:0] bits;
      last = beats[7];
      k = last[110:106];
      seq = last[105:96];
      bits = flit_bits();
      egr_log::debug($sformatf("%s: flit at %0d seq %0d k %0d dw0 %h dw8 %h %s", where(), start, seq, k, flit_dw(0), flit_dw(8),
                     replay_active ? "replay" : "new"));
      if (last[255:112] != '0 || last[111])
        egr_log::error($sformatf("%s: flit at %0d has non-zero DLP, CRC or FEC bytes: %h", where(), start, last[255:96]));
      if (!ready_history[(start - 3) % 1024])
        egr_log::error($sformatf("%s: flit started at %0d without link_ready in cycle %0d", where(), start, start - 3));
      apply_link_events(start);

      if (!ready_history[(start - 2) % 1024])
        ready_fell_flits++;

      // A new flit where a replay is due: report it once and follow the design from here.
      if (replay_active && seq == next_new_seq && !(sent_flits.exists(seq) && sent_flits[seq] == bits)) begin
        egr_log::error($sformatf("%s: new flit %0d at %0d where the replay of %0d is due", where(), seq, start, replay_list[0]));
        replay_list.delete();
        replay_active = 0;
      end

      // REPLAYED FLIT
      if (replay_active) begin
        int expected;
        // A flit freed by an Ack after the replay was decided may be skipped.
        while (replay_list.size() > 1 && replay_list[0] != seq && !in_window(replay_list[0]))
          void'(replay_list.pop_front());
        expected = replay_list.pop_front();
        if (replay_list.size() == 0)
          replay_active = 0;
        last_replay_cycle = start + 7;
        replay_count++;
        if (seq != expected)
          egr_log::error($sformatf("%s: flit at %0d has sequence %0d, replay of %0d expected", where(), start, seq, expected));
        else if (!sent_flits.exists(seq))
          egr_log::error($sformatf("%s: replay of flit %0d that was never sent", where(), seq));
        else if (sent_flits[seq] != bits)
          egr_log::error($sformatf("%s: replayed flit %0d at %0d differs from its first copy", where(), seq, start));
        return;
      end

      // NEW FLIT
      if (seq != next_new_seq) begin
        if (sent_flits.exists(seq) && sent_flits[seq] == bits)
          egr_log::error($sformatf("%s: flit %0d replayed at %0d with no Nak in force", where(), seq, start));
        else
          egr_log::error($sformatf("%s: new flit at %0d has sequence %0d, %0d expected", where(), start, seq, next_new_seq));
      end
      if (unacked.size() >= REPLAY_FLITS)
        egr_log::error($sformatf("%s: new flit at %0d while %0d flits are unacknowledged", where(), start, unacked.size()));
      if (k > TRACKER_DEPTH)
        egr_log::error($sformatf("%s: flit at %0d carries %0d markers", where(), start, k));
      unacked.push_back(seq);
      sent_flits[seq] = bits;
      next_new_seq = (seq + 1) % 1024;
      flit_count++;
      marker_count += k;
      begin
        bit carries;
        int marker_numbers[$];
        int marker_beats[$];
        carries = (k > 0) || (current != null);
        for (int i = 0; i <= 58 - k; i++) begin
          logic [31:0] value;
          value = flit_dw(i);
          if (current != null || value != '0)
            carries = 1;
          parse_dw(value, start + i / 8, new_flit_index);
        end
        if (!carries)
          egr_log::error($sformatf("%s: flit at %0d carries neither TLP data nor markers", where(), start));
        for (int j = 0; j < k; j++) begin
          logic [31:0] value;
          value = flit_dw(59 - k + j);
          if (value[31:16] != MARKER_CODE)
            egr_log::error($sformatf("%s: marker DW %0d of flit at %0d is %h", where(), 59 - k + j, start, value));
          marker_numbers.push_back(value[15:0]);
          marker_beats.push_back((59 - k + j) / 8);
        end
        check_markers(start, new_flit_index, marker_numbers, marker_beats);
      end
      new_flit_index++;
    endfunction

    // TLP STREAM
    function void parse_dw(logic [31:0] value, longint pins, int flit_index);
      if (skip_dws > 0) begin
        skip_dws--;
        return;
      end
      if (current == null) begin
        int unsigned serial;
        if (value == '0)
          return;
        serial = value[21:0];
        if (!by_serial.exists(serial) || value[31] != 1'b1) begin
          egr_log::error($sformatf("%s: DW %h at %0d starts no TLP that was accepted", where(), value, pins));
          skip_dws = (value[28:22] > 0) ? value[28:22] - 1 : 0;
          return;
        end
        current = by_serial[serial];
        current_pos = 0;
        tlp_header(current, pins, flit_index);
      end
      if (value != current.dw[current_pos])
        egr_log::error($sformatf("%s: %s DW %0d at %0d is %h, %h expected", where(), current.name(), current_pos, pins, value, current.dw[current_pos]));
      current_pos++;
      if (current_pos == current.len) begin
        tlp_end(current, pins, flit_index);
        current = null;
      end
    endfunction

    function int pending_index(egr_tlp tlp);
      foreach (pending[i])
        if (pending[i] == tlp)
          return i;
      return -1;
    endfunction

    function void tlp_header(egr_tlp tlp, longint pins, int flit_index);
      int index;
      index = pending_index(tlp);
      tlp.first_pins = pins;
      tlp.first_flit = flit_index;
      if (tlp.known_fail)
        egr_log::error($sformatf("%s: %s was accepted with a known failing verdict and still sent", where(), tlp.name()));
      if (tlp.seen || index < 0) begin
        egr_log::error($sformatf("%s: %s sent again or never accepted", where(), tlp.name()));
        return;
      end
      tlp.seen = 1;
      tlp.number = by_number.size();
      by_number.push_back(tlp);
      tlps_seen++;
      check_order(tlp, index, pins);
      check_latency(tlp, pins);
      check_credits(tlp, pins);
      charged_hdr[tlp.cls] += 1;
      charged_data[tlp.cls] += tlp.data_credits;
      pending.delete(pending_index(tlp));
    endfunction

    function void tlp_end(egr_tlp tlp, longint pins, int flit_index);
      tlp.last_pins = pins;
      tlp.last_flit = flit_index;
      if (tlp.known)
        schedule_process(tlp, pins);
      else
        awaiting.push_back(tlp);
    endfunction

    // ORDERING AT THE CREDIT GATE
    function void check_order(egr_tlp tlp, int index, longint pins);
      bit head_seen[3];
      egr_tlp heads[$];
      head_seen = '{0, 0, 0};
      for (int i = 0; i < index; i++) begin
        egr_tlp older;
        older = pending[i];
        if (older.cls == tlp.cls || !may_pass(tlp.cls, older.cls)) begin
          if (older.droppable_before(pins)) begin
            older.dropped = 1;
            dropped_count++;
            continue;
          end
          if (older.cls == tlp.cls)
            egr_log::error($sformatf("%s: %s at %0d passed %s of its own class", where(), tlp.name(), pins, older.name()));
          else
            egr_log::error($sformatf("%s: %s at %0d passed %s, which it may not pass", where(), tlp.name(), pins, older.name()));
          continue;
        end
        if (!head_seen[older.cls]) begin
          head_seen[older.cls] = 1;
          heads.push_back(older);
        end
      end

      // An older head that surely had its credits and was not blocked must have gone first.
      foreach (heads[i]) begin
        egr_tlp head;
        bit blocked;
        longint hdr_low;
        longint data_low;
        head = heads[i];
        if (head.droppable_before(pins))
          continue;
        blocked = 0;
        foreach (pending[j]) begin
          if (pending[j] == head)
            break;
          if (!may_pass(head.cls, pending[j].cls))
            blocked = 1;
        end
        if (blocked)
          continue;
        hdr_low = granted_at(head.cls, tlp.handshake, 0) - charged_hdr[head.cls];
        data_low = granted_at(head.cls, tlp.handshake, 1) - charged_data[head.cls];
        if (hdr_low >= 1 && data_low >= head.data_credits)
          egr_log::error($sformatf("%s: %s at %0d passed %s, which had its credits (%0d hdr, %0d data)", where(), tlp.name(), pins, head.name(), hdr_low, data_low));
      end

      // Drop the resolved entries from the pending list.
      begin
        egr_tlp rest[$];
        foreach (pending[i])
          if (!pending[i].dropped)
            rest.push_back(pending[i]);
        pending = rest;
      end
    endfunction

    // Credits that the TLP's admission, at least 5 cycles before the pins, could have seen.
    function void check_credits(egr_tlp tlp, longint pins);
      longint hdr_high;
      longint data_high;
      hdr_high = granted_at(tlp.cls, pins - ADMIT_TO_PINS - CREDIT_DELAY, 0)
               + rolled_at(tlp.cls, pins - ADMIT_TO_PINS - ROLLBACK_DELAY - 1, 0) - charged_hdr[tlp.cls];
      data_high = granted_at(tlp.cls, pins - ADMIT_TO_PINS - CREDIT_DELAY, 1)
                + rolled_at(tlp.cls, pins - ADMIT_TO_PINS - ROLLBACK_DELAY - 1, 1) - charged_data[tlp.cls];
      if (hdr_high < 1 || data_high < tlp.data_credits)
        egr_log::error($sformatf("%s: %s at %0d was admitted without credits (at most %0d hdr, %0d data)", where(), tlp.name(), pins, hdr_high, data_high));

      // downstream receiver
      apply_frees(tlp.cls, pins);
      occupancy_hdr[tlp.cls] += 1;
      occupancy_data[tlp.cls] += tlp.data_credits;
      if (occupancy_hdr[tlp.cls] > capacity_hdr[tlp.cls] || occupancy_data[tlp.cls] > capacity_data[tlp.cls])
        egr_log::error($sformatf("%s: receiver overrun by %s at %0d: %0d/%0d hdr, %0d/%0d data in use", where(), tlp.name(), pins,
                       occupancy_hdr[tlp.cls], capacity_hdr[tlp.cls], occupancy_data[tlp.cls], capacity_data[tlp.cls]));
    endfunction

    function void apply_frees(int cls, longint cycle);
      while (frees[cls].cycles.size() > 0 && frees[cls].cycles[0] <= cycle) begin
        occupancy_hdr[cls] -= frees[cls].hdr[0];
        occupancy_data[cls] -= frees[cls].data[0];
        frees[cls].drop_front();
      end
    endfunction

    // LATENCY
    // A TLP is uncontended when the partition and its egress port are idle from its handshake on.
    function bit uncontended(egr_tlp tlp, longint pins);
      longint hdr_low;
      longint data_low;
      if (tlp.handshake < reset_release + 12)
        return 0;
      if (by_number.size() > 1) begin
        egr_tlp previous;
        previous = by_number[by_number.size() - 2];
        if (previous.last_pins < 0 || previous.last_pins >= tlp.handshake)
          return 0;
      end
      foreach (pending[i])
        if (pending[i] != tlp && pending[i].handshake < tlp.handshake)
          return 0;
      foreach (awaiting[i])
        if (awaiting[i].flit.fail && awaiting[i].flit.presented >= 0 && !awaiting[i].marked)
          return 0;
      for (longint c = tlp.handshake; c < pins && c < tlp.handshake + LATENCY_LIMIT; c++)
        if (valid_history[c % 1024])
          return 0;
      for (longint c = tlp.handshake - 3; c <= pins - 3; c++)
        if (!ready_history[c % 1024])
          return 0;
      if (last_nak_cycle >= tlp.handshake - 16 || last_replay_cycle >= tlp.handshake - 8 || replay_active)
        return 0;
      if (unacked.size() > REPLAY_FLITS - 4)
        return 0;
      hdr_low = granted_at(tlp.cls, tlp.handshake, 0) - charged_hdr[tlp.cls];
      data_low = granted_at(tlp.cls, tlp.handshake, 1) - charged_data[tlp.cls];
      return hdr_low >= 1 && data_low >= tlp.data_credits;
    endfunction

    function void check_latency(egr_tlp tlp, longint pins);
      int latency;
      last_latency = -1;
      if (!uncontended(tlp, pins))
        return;
      latency = pins - tlp.handshake;
      last_latency = latency;
      latency_samples++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        egr_log::error($sformatf("%s: uncontended %s took %0d cycles from handshake %0d to the pins", where(), tlp.name(), latency, tlp.handshake));
    endfunction

    // MARKERS
    function void check_markers(longint start, int flit_index, int numbers[$], int marker_beats[$]);
      egr_tlp due[$];
      egr_tlp keep[$];
      bit found[];

      // Verdicts that arrived since the TLP reached the pins.
      foreach (awaiting[i]) begin
        egr_tlp tlp;
        tlp = awaiting[i];
        if (tlp.flit.presented < 0 || tlp.flit.presented >= start) begin
          keep.push_back(tlp);
          continue;
        end
        if (!tlp.flit.fail) begin
          schedule_process(tlp, tlp.flit.presented > tlp.last_pins ? tlp.flit.presented : tlp.last_pins);
          continue;
        end
        if (start >= tlp.flit.presented + MARKER_DELAY && tlp.last_flit < flit_index)
          due.push_back(tlp);
        keep.push_back(tlp);
      end
      awaiting = keep;

      found = new[due.size()];
      foreach (numbers[j]) begin
        int hit;
        hit = -1;
        foreach (due[i])
          if (due[i].number % 65536 == numbers[j])
            hit = i;
        if (hit >= 0) begin
          if (found[hit])
            egr_log::marker_error($sformatf("%s: flit at %0d repeats the marker of TLP number %0d", where(), start, numbers[j]));
          found[hit] = 1;
          continue;
        end
        if (numbers[j] < by_number.size()) begin
          egr_tlp named;
          named = by_number[numbers[j]];
          if (named.missed) begin
            egr_log::note($sformatf("%s: late marker of number %0d in flit at %0d", where(), numbers[j], start));
            mark(named, start, marker_beats[j]);
            continue;
          end
          if (named.marked)
            egr_log::marker_error($sformatf("%s: second marker of %s (number %0d) in flit at %0d", where(), named.name(), numbers[j], start));
          else if (!named.flit.fail || named.known)
            egr_log::marker_error($sformatf("%s: marker for passing %s (number %0d) in flit at %0d", where(), named.name(), numbers[j], start));
          else
            egr_log::marker_error($sformatf("%s: early marker for %s (number %0d, verdict %0d, last DW in flit %0d) in flit %0d at %0d",
                                  where(), named.name(), numbers[j], named.flit.presented, named.last_flit, flit_index, start));
        end
        else
          egr_log::marker_error($sformatf("%s: marker for unknown TLP number %0d in flit at %0d", where(), numbers[j], start));
      end

      foreach (due[i]) begin
        if (found[i]) begin
          int beat;
          beat = 7;
          foreach (numbers[j])
            if (numbers[j] == due[i].number % 65536)
              beat = marker_beats[j];
          mark(due[i], start, beat);
        end
        else if (!due[i].missed) begin
          due[i].missed = 1;
          egr_log::marker_error($sformatf("%s: marker for %s (number %0d, verdict %0d, last DW in flit %0d) missing from new flit %0d at %0d",
                                where(), due[i].name(), due[i].number, due[i].flit.presented, due[i].last_flit, flit_index, start));
        end
      end
    endfunction

    function void mark(egr_tlp tlp, longint start, int beat);
      egr_tlp keep[$];
      tlp.marked = 1;
      tlp.marker_start = start;
      rolled_hdr[tlp.cls] += 1;
      rolled_data[tlp.cls] += tlp.data_credits;
      rolled[tlp.cls].add(start, rolled_hdr[tlp.cls], rolled_data[tlp.cls]);
      apply_frees(tlp.cls, start + beat);
      occupancy_hdr[tlp.cls] -= 1;
      occupancy_data[tlp.cls] -= tlp.data_credits;
      foreach (awaiting[i])
        if (awaiting[i] != tlp)
          keep.push_back(awaiting[i]);
      awaiting = keep;
    endfunction

    // DOWNSTREAM RECEIVER
    function void schedule_process(egr_tlp tlp, longint from_cycle);
      tlp.process_at = from_cycle + return_delay;
      to_process.push_back(tlp);
    endfunction

    function void tick(longint cycle);
      egr_tlp keep[$];
      egr_tlp wait_list[$];

      // Link events that no flit has picked up: every flit they could not act on has been received.
      while (!in_flit && link_events.size() > 0 && link_events[0].cycle + LINK_DELAY + FLIT_BEATS <= cycle)
        apply_link_events(link_events[0].cycle + LINK_DELAY);

      foreach (awaiting[i]) begin
        egr_tlp tlp;
        tlp = awaiting[i];
        if (tlp.flit.presented >= 0 && tlp.flit.presented < cycle && !tlp.flit.fail)
          schedule_process(tlp, tlp.flit.presented > tlp.last_pins ? tlp.flit.presented : tlp.last_pins);
        else
          wait_list.push_back(tlp);
      end
      awaiting = wait_list;
      foreach (to_process[i]) begin
        egr_tlp tlp;
        tlp = to_process[i];
        if (tlp.process_at <= cycle) begin
          tlp.processed = 1;
          return_hdr[tlp.cls] += 1;
          return_data[tlp.cls] += tlp.data_credits;
        end
        else
          keep.push_back(tlp);
      end
      to_process = keep;
    endfunction

    // QUIESCENCE AND END OF RUN
    function bit quiet();
      if (in_flit || current != null || replay_active || to_process.size() > 0)
        return 0;
      foreach (pending[i])
        if (!pending[i].fails_late() || !pending[i].verdict_seen_by(egr_log::now - 40))
          return 0;
      foreach (awaiting[i])
        if (!awaiting[i].marked)
          return 0;
      return 1;
    endfunction

    // Failing TLPs that never reached the pins were dropped before admission.
    function void settle_drops();
      egr_tlp rest[$];
      foreach (pending[i]) begin
        if (pending[i].fails_late() && pending[i].verdict_seen_by(egr_log::now - 40)) begin
          pending[i].dropped = 1;
          dropped_count++;
        end
        else
          rest.push_back(pending[i]);
      end
      pending = rest;
    endfunction

    function void final_check();
      settle_drops();
      foreach (pending[i])
        egr_log::error($sformatf("%s: %s accepted at %0d never reached the pins", where(), pending[i].name(), pending[i].handshake));
      foreach (awaiting[i])
        if (awaiting[i].flit.fail && !awaiting[i].marked)
          egr_log::marker_error($sformatf("%s: %s never got its marker", where(), awaiting[i].name()));
        else if (awaiting[i].flit.presented < 0)
          egr_log::error($sformatf("%s: %s has no verdict at the end of the run", where(), awaiting[i].name()));
    endfunction

    function longint drop_total();
      longint waiting;
      waiting = 0;
      foreach (pending[i])
        if (pending[i].fails_late() && pending[i].verdict_seen_by(egr_log::now - 40))
          waiting++;
      return known_fail_count + dropped_count + waiting;
    endfunction

    function int tracker_used();
      int used;
      used = 0;
      foreach (pending[i])
        if (!pending[i].known && pending[i].flit.presented < 0)
          used++;
      foreach (awaiting[i])
        if (awaiting[i].flit.presented < 0 || (awaiting[i].flit.fail && !awaiting[i].marked))
          used++;
      return used;
    endfunction

    function longint counter_total(int which);
      case (which)
        COUNT_FLITS: return flit_count;
        COUNT_MARKERS: return marker_count;
        COUNT_REPLAYS: return replay_count;
        default: return drop_total();
      endcase
    endfunction
  endclass

  // INGRESS CREDIT RELEASE
  // Sums of the releases at the top pins against the TLPs whose last beat was accepted.
  class egr_release_model;
    longint expected_hdr[INGRESS_PORTS][3];
    longint expected_data[INGRESS_PORTS][3];
    longint seen_hdr[INGRESS_PORTS][3];
    longint seen_data[INGRESS_PORTS][3];

    function void accepted(int ingress_port, int cls, int data);
      expected_hdr[ingress_port][cls] += 1;
      expected_data[ingress_port][cls] += data;
    endfunction

    function void released(int ingress_port, int cls, int hdr, int data);
      seen_hdr[ingress_port][cls] += hdr;
      seen_data[ingress_port][cls] += data;
      if (seen_hdr[ingress_port][cls] > expected_hdr[ingress_port][cls] || seen_data[ingress_port][cls] > expected_data[ingress_port][cls])
        egr_log::error($sformatf("credit release for ingress port %0d class %s exceeds the accepted TLPs: %0d/%0d hdr, %0d/%0d data",
                       ingress_port, class_name(cls), seen_hdr[ingress_port][cls], expected_hdr[ingress_port][cls],
                       seen_data[ingress_port][cls], expected_data[ingress_port][cls]));
    endfunction

    // Releases still in flight when a core reset starts are lost.
    function void forget();
      for (int i = 0; i < INGRESS_PORTS; i++)
        for (int c = 0; c < 3; c++) begin
          expected_hdr[i][c] = seen_hdr[i][c];
          expected_data[i][c] = seen_data[i][c];
        end
    endfunction

    function bit settled();
      for (int i = 0; i < INGRESS_PORTS; i++)
        for (int c = 0; c < 3; c++)
          if (seen_hdr[i][c] != expected_hdr[i][c] || seen_data[i][c] != expected_data[i][c])
            return 0;
      return 1;
    endfunction

    function void final_check();
      for (int i = 0; i < INGRESS_PORTS; i++)
        for (int c = 0; c < 3; c++)
          if (seen_hdr[i][c] != expected_hdr[i][c] || seen_data[i][c] != expected_data[i][c])
            egr_log::error($sformatf("credit release for ingress port %0d class %s: %0d hdr, %0d data released, %0d hdr, %0d data accepted",
                           i, class_name(c), seen_hdr[i][c], seen_data[i][c], expected_hdr[i][c], expected_data[i][c]));
    endfunction
  endclass

  // REGISTER MAP
  class egr_register_map;
    egr_port_model ports[PARTITIONS];
    logic [31:0] partition_scratch[PARTITIONS];
    logic [31:0] top_scratch;
    logic [31:0] counter_written[PARTITIONS][4];
    longint counter_base[PARTITIONS][4];
    logic [31:0] fail_written;
    longint fail_base;
    longint fail_total;

    function new();
      reset();
    endfunction

    function void reset();
      top_scratch = '0;
      fail_written = '0;
      fail_base = 0;
      fail_total = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        partition_scratch[p] = '0;
        for (int i = 0; i < 4; i++) begin
          counter_written[p][i] = '0;
          counter_base[p][i] = 0;
        end
      end
    endfunction

    // 0 to 7 a partition, 8 the top, -1 unmapped
    static function int target(logic [15:0] address);
      if (address[15:12] < PARTITIONS)
        return (address[11:8] == 4'd0) ? int'(address[15:12]) : -1;
      if (address[15:12] == 4'd8)
        return 8;
      return -1;
    endfunction

    static function int counter_of(logic [11:0] offset);
      case (offset)
        REG_FLIT_COUNT: return COUNT_FLITS;
        REG_MARKER_COUNT: return COUNT_MARKERS;
        REG_REPLAY_COUNT: return COUNT_REPLAYS;
        REG_DROP_COUNT: return COUNT_DROPS;
        default: return -1;
      endcase
    endfunction

    function void write(logic [15:0] address, logic [31:0] data);
      int unit;
      logic [11:0] offset;
      unit = target(address);
      offset = {address[11:2], 2'b00};
      if (unit == 8) begin
        if (offset == REG_TOP_SCRATCH)
          top_scratch = data;
        else if (offset == REG_VERDICT_FAIL_COUNT) begin
          fail_written = data;
          fail_base = fail_total;
        end
      end
      else if (unit >= 0) begin
        int which;
        which = counter_of(offset);
        if (offset == REG_SCRATCH)
          partition_scratch[unit] = data;
        else if (which >= 0) begin
          counter_written[unit][which] = data;
          counter_base[unit][which] = ports[unit].counter_total(which);
        end
      end
    endfunction

    function logic [31:0] credit_word(egr_port_model model, int cls);
      return {8'd0, 8'(model.available_hdr(cls)), 4'd0, 12'(model.available_data(cls))};
    endfunction

    function logic [31:0] read(logic [15:0] address);
      int unit;
      logic [11:0] offset;
      unit = target(address);
      offset = {address[11:2], 2'b00};
      if (unit < 0)
        return '0;
      if (unit == 8) begin
        case (offset)
          REG_TOP_ID: return TOP_ID;
          REG_TOP_SCRATCH: return top_scratch;
          REG_VERDICT_FAIL_COUNT: return fail_written + 32'(fail_total - fail_base);
          default: return '0;
        endcase
      end
      case (offset)
        REG_CAPS: return PARTITION_CAPS;
        REG_SCRATCH: return partition_scratch[unit];
        REG_TRACKER_USED: return 32'(ports[unit].tracker_used());
        REG_CREDIT_P: return credit_word(ports[unit], CLASS_P);
        REG_CREDIT_NP: return credit_word(ports[unit], CLASS_NP);
        REG_CREDIT_CPL: return credit_word(ports[unit], CLASS_CPL);
        default: begin
          int which;
          which = counter_of(offset);
          if (which < 0)
            return '0;
          return counter_written[unit][which] + 32'(ports[unit].counter_total(which) - counter_base[unit][which]);
        end
      endcase
    endfunction
  endclass

endpackage
