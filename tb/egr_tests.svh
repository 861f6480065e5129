  // ADDRESSES
  function automatic logic [15:0] partition_address(int port, logic [11:0] offset);
    return {4'(port), offset};
  endfunction

  function automatic logic [15:0] top_address(logic [11:0] offset);
    return {4'd8, offset};
  endfunction

  // COMMON TRAFFIC
  function automatic void traffic_on(int port, int rate);
    gen_on[port] = 1;
    gen_rate[port] = rate;
  endfunction

  function automatic void all_traffic(int rate);
    for (int p = 0; p < PARTITIONS; p++)
      traffic_on(p, rate);
  endfunction

  function automatic void stop_traffic();
    for (int p = 0; p < PARTITIONS; p++)
      gen_on[p] = 0;
  endfunction

  // A TLP that the crossbar offers from cycle `at`, with its verdict before or after the handshake.
  function automatic egr_tlp directed_tlp(int port, int lane, int cls, int len, bit known, bit fail, longint at, int verdict_delay);
    egr_ingress_flit flit;
    egr_tlp tlp;
    flit = open_directed(lane);
    if (known)
      verdict_at(flit, fail, at - 2);
    else
      verdict_at(flit, fail, at + verdict_delay);
    tlp = send_tlp(port, cls, len, flit);
    tlp.not_before = at;
    return tlp;
  endfunction

  function automatic void grant_at(int port, int cls, int hdr, int data, longint at);
    grant_plan_t plan;
    plan.cycle = at;
    plan.port = port;
    plan.cls = cls;
    plan.hdr = hdr;
    plan.data = data;
    plan.returned = 0;
    grant_plan.push_back(plan);
  endfunction

  // Credits of TLPs that the receiver has processed while the class's returns are held
  function automatic void return_at(int port, int cls, int hdr, int data, longint at);
    grant_plan_t plan;
    expect_true(models[port].return_hdr[cls] >= hdr && models[port].return_data[cls] >= data,
                $sformatf("port %0d: %0d %s header credits held back, %0d to return", port, models[port].return_hdr[cls], class_name(cls), hdr));
    models[port].return_hdr[cls] -= hdr;
    models[port].return_data[cls] -= data;
    plan.cycle = at;
    plan.port = port;
    plan.cls = cls;
    plan.hdr = hdr;
    plan.data = data;
    plan.returned = 1;
    grant_plan.push_back(plan);
  endfunction

  function automatic void ack_at(int port, bit nak, int seq, longint at);
    ack_plan_t plan;
    plan.cycle = at;
    plan.port = port;
    plan.nak = nak;
    plan.seq = seq;
    ack_plan.push_back(plan);
    if (nak)
      nak_outstanding[port] = 1;
  endfunction

  function automatic void expect_true(bit condition, string text);
    if (!condition)
      egr_log::error(text);
  endfunction

  // CONFIGURATION BEFORE THE POWER-ON RESET
  function automatic void configure_test();
    case (test_name)
      "workload": begin
        for (int p = 0; p < PARTITIONS; p++) begin
          capacity_hdr[p] = '{200, 32, 200};
          capacity_data[p] = '{3200, 256, 3200};
        end
      end
      "markers": begin
        for (int p = 4; p < 6; p++) begin
          capacity_hdr[p] = '{1, 32, 64};
          capacity_data[p] = '{16, 256, 1024};
        end
      end
      "ordering": begin
        capacity_hdr[0][CLASS_NP] = 0;
        capacity_data[0][CLASS_NP] = 0;
        capacity_hdr[1][CLASS_P] = 0;
        capacity_data[1][CLASS_P] = 0;
        capacity_hdr[2][CLASS_CPL] = 0;
        capacity_data[2][CLASS_CPL] = 0;
        capacity_hdr[3][CLASS_NP] = 0;
        capacity_data[3][CLASS_NP] = 0;
        for (int p = 4; p < 6; p++) begin
          capacity_hdr[p] = '{3, 2, 3};
          capacity_data[p] = '{40, 8, 40};
        end
      end
      "tracker": begin
        for (int p = 1; p < PARTITIONS; p++) begin
          capacity_hdr[p][CLASS_CPL] = 0;
          capacity_data[p][CLASS_CPL] = 0;
        end
      end
      "staging": begin
        capacity_hdr[0][CLASS_NP] = 0;
        capacity_data[0][CLASS_NP] = 0;
      end
      "marker_ends": begin
        for (int p = 0; p < PARTITIONS; p++) begin
          capacity_hdr[p][CLASS_CPL] = 0;
          capacity_data[p][CLASS_CPL] = 0;
        end
      end
      "early_drops": begin
        for (int p = 0; p < PARTITIONS; p++) begin
          capacity_hdr[p] = '{255, 0, 0};
          capacity_data[p] = '{4095, 0, 0};
        end
      end
      default: begin
      end
    endcase
  endfunction

  // WORKLOAD
  // Every port at full rate with long TLPs, full credits, an open link and prompt Acks.
  task automatic test_workload();
    max_cycles = 6000;
    verdict_delay_min = 1;
    verdict_delay_max = 60;
    flit_tlps_max = 6;
    gen_full_beats = 1;
    for (int p = 0; p < PARTITIONS; p++) begin
      gen_weight[p] = '{70, 0, 30};
      gen_len_min[p] = '{56, 1, 56};
      gen_len_max[p] = '{MAX_TLP_DW, 1, MAX_TLP_DW};
      gen_depth[p] = 4;
    end
    all_traffic(100);
    window_start = cycle + 300;
    window_end = window_start + 2000;
    wait_until(window_end + 8);
    drain(3000);
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(partition_address(p, REG_FLIT_COUNT), "FLIT_COUNT");
    reg_check(partition_address(7, REG_CREDIT_P), "CREDIT_P");
    reg_check(partition_address(7, REG_CREDIT_CPL), "CREDIT_CPL");
  endtask

  // LATENCY
  // One TLP at a time on every port, of every class and many lengths, with the partition idle.
  task automatic test_latency();
    int lengths[$];
    int np_lengths[$];
    int sent[PARTITIONS];
    int steps;
    max_cycles = 5000;
    lengths = '{1, 2, 7, 8, 9, 15, 16, 17, 31, 32, 33, 58, 59, 60, 63, 64, 65, 71, 72};
    np_lengths = '{1, 3, 4, 8, 9, 12, 16};
    steps = 27;
    sent = '{default: 0};
    for (int step = 0; step < steps; step++) begin
      longint at;
      at = cycle + 3;
      for (int p = 0; p < PARTITIONS; p++) begin
        int cls;
        int len;
        egr_tlp tlp;
        cls = (step + p) % 3;
        len = (cls == CLASS_NP) ? np_lengths[(step + p) % np_lengths.size()] : lengths[(step * 3 + p) % lengths.size()];
        tlp = directed_tlp(p, 24 + p, cls, len, ((step + p) % 2) == 0, 0, at + (step % 4), 6 + step % 9);
        sent[p]++;
      end
      for (int p = 0; p < PARTITIONS; p++)
        wait_port_idle(p, 300);
      wait_cycles(6 + step % 5);
    end
    for (int p = 0; p < PARTITIONS; p++)
      expect_true(models[p].latency_samples == sent[p],
                  $sformatf("port %0d: %0d of %0d isolated TLPs counted as uncontended", p, models[p].latency_samples, sent[p]));
  endtask

  // MARKERS
  // Failing verdicts after admission at many offsets over background traffic.
  task automatic marker_offsets(int port);
    for (int step = 0; step < 20; step++) begin
      egr_tlp tlp;
      longint at;
      int offset;
      at = cycle + 2;
      offset = port + 3 * step;
      tlp = directed_tlp(port, 24 + port, (step % 3 == 1) ? CLASS_CPL : CLASS_P, 1 + (step * 13 + port * 7) % MAX_TLP_DW, 0, 1, at, offset);
      wait_cycles(24 + offset);
      // Background TLPs whose verdicts are late can hold every tracker entry for a while
      for (int waited = 0; waited < 200 && tlp.handshake < 0; waited++)
        @(negedge clk_core);
      expect_true(tlp.handshake >= 0, $sformatf("port %0d: directed %s not accepted", port, tlp.name()));
    end
  endtask

  // A TLP that waits only for the credits of a cancelled one reaches the pins 8 cycles after the marker flit starts.
  task automatic marker_rollback(int port);
    for (int step = 0; step < 14; step++) begin
      egr_tlp first;
      egr_tlp second;
      longint at;
      at = cycle + 2;
      first = directed_tlp(port, 24 + port, CLASS_P, 4 + (step * 17) % 69, 0, 1, at, 3 + step * 3);
      second = directed_tlp(port, 26 + port, CLASS_P, 1 + (step * 29) % MAX_TLP_DW, 1, 0, at + 1, 0);
      wait_seen(second, 400);
      expect_true(first.marked && second.seen, $sformatf("port %0d: rollback case %0d did not complete", port, step));
      if (first.marked && second.seen)
        expect_true(second.first_pins == first.marker_start + 8,
                    $sformatf("port %0d: %s at %0d, marker flit of %s at %0d, so %0d expected", port, second.name(),
                              second.first_pins, first.name(), first.marker_start, first.marker_start + 8));
      wait_port_idle(port, 400);
    end
  endtask

  // Many markers in one flit, and markers held back by link_ready.
  task automatic marker_groups(int port);
    for (int group = 0; group < 3; group++) begin
      egr_ingress_flit flit;
      egr_tlp tlps[$];
      int count;
      longint at;
      count = (group == 0) ? 6 : ((group == 1) ? TRACKER_DEPTH * 3 / 4 : TRACKER_DEPTH);
      flit = open_directed(20);
      at = cycle + 2;
      for (int i = 0; i < count; i++) begin
        egr_tlp tlp;
        tlp = send_tlp(port, (i % 2) ? CLASS_P : CLASS_NP, 1 + (i * 3) % 4, flit);
        tlp.not_before = at;
        tlps.push_back(tlp);
      end
      verdict_at(flit, 1, at + count + 20);
      if (group == 2) begin
        wait_until(at + count + 16);
        ready_force[port] = 0;
        wait_cycles(60);
        ready_force[port] = -1;
      end
      wait_port_idle(port, 500);
      foreach (tlps[i])
        expect_true(tlps[i].marked, $sformatf("port %0d: %s of group %0d has no marker", port, tlps[i].name(), group));
    end
  endtask

  task automatic test_markers();
    max_cycles = 7000;
    fail_permille = 120;
    verdict_delay_min = 2;
    verdict_delay_max = 50;
    for (int p = 0; p < 4; p++) begin
      gen_weight[p] = '{60, 10, 30};
      gen_depth[p] = 3;
      traffic_on(p, 15);
    end
    gen_depth[7] = 4;
    traffic_on(7, 60);
    ready_pct[7] = 80;
    fork
      marker_offsets(0);
      marker_offsets(1);
      marker_offsets(2);
      marker_offsets(3);
      marker_rollback(4);
      marker_rollback(5);
      marker_groups(6);
    join
    stop_traffic();
    drain(3000);
    for (int p = 4; p < 7; p++)
      reg_check(partition_address(p, REG_MARKER_COUNT), "MARKER_COUNT");
  endtask

  // ORDERING
  task automatic ordering_np_blocked(int port);
    egr_tlp head;
    egr_tlp later[$];
    longint seen_before;
    longint grant;
    head = directed_tlp(port, 24 + port, CLASS_NP, 4, 1, 0, cycle + 2, 0);
    for (int i = 0; i < 6; i++)
      later.push_back(directed_tlp(port, 24 + port, CLASS_NP, 1 + i * 2, 1, 0, cycle + 4 + i, 0));
    gen_weight[port] = '{60, 0, 40};
    gen_len_min[port] = '{1, 1, 1};
    traffic_on(port, 40);
    wait_cycles(40);
    seen_before = models[port].tlps_seen;
    wait_cycles(2000);
    expect_true(!head.seen, $sformatf("port %0d: MRd sent with no NP credits", port));
    expect_true(models[port].tlps_seen - seen_before > 100,
                $sformatf("port %0d: only %0d P and Cpl TLPs passed the blocked MRd in 2000 cycles", port, models[port].tlps_seen - seen_before));
    expect_true(accepted_count[port][CLASS_NP] <= DESCRIPTOR_DEPTH && accepted_beats[port][CLASS_NP] <= NP_REGION_BEATS,
                $sformatf("port %0d: %0d NP TLPs, %0d beats staged with no NP credits", port, accepted_count[port][CLASS_NP], accepted_beats[port][CLASS_NP]));
    grant = cycle + 1;
    grant_at(port, CLASS_NP, 16, 64, grant);
    wait_seen(head, 200);
    expect_true(head.seen, $sformatf("port %0d: MRd not sent after the NP grant", port));
    gen_on[port] = 0;
  endtask

  // The older TLP of class `blocked` waits for credits; `behind` TLPs of other classes follow it.
  task automatic ordering_pair(int port, int blocked, int hold);
    egr_tlp head;
    egr_tlp followers[$];
    head = directed_tlp(port, 24 + port, blocked, 8, 1, 0, cycle + 2, 0);
    for (int i = 0; i < 6; i++) begin
      int cls;
      cls = (blocked + 1 + i % 2) % 3;
      followers.push_back(directed_tlp(port, 24 + port, cls, (cls == CLASS_NP) ? 4 : 20 + i, 1, 0, cycle + 4 + i, 0));
    end
    wait_cycles(hold);
    expect_true(!head.seen, $sformatf("port %0d: %s sent with no credits", port, head.name()));
    foreach (followers[i]) begin
      bit allowed;
      allowed = may_pass(followers[i].cls, blocked);
      expect_true(followers[i].seen == allowed,
                  $sformatf("port %0d: %s %s while %s waits for credits", port, followers[i].name(), followers[i].seen ? "sent" : "held", head.name()));
    end
    grant_at(port, blocked, 16, 256, cycle + 1);
    wait_port_idle(port, 400);
  endtask

  task automatic test_ordering();
    max_cycles = 5000;
    for (int p = 4; p < PARTITIONS; p++) begin
      gen_depth[p] = 6;
      gen_weight[p] = '{40, 30, 30};
      traffic_on(p, 50);
    end
    models[4].return_delay = 60;
    models[5].return_delay = 25;
    fork
      ordering_np_blocked(0);
      ordering_pair(1, CLASS_P, 300);
      ordering_pair(2, CLASS_CPL, 300);
      ordering_pair(3, CLASS_NP, 300);
    join
    stop_traffic();
    drain(3000);
  endtask

  // TRACKER
  // More TLPs of one ingress flit than tracker entries; the verdict does not wait for them.
  task automatic tracker_overflow(int port, bit fail);
    egr_ingress_flit flit;
    egr_tlp tlps[$];
    longint at;
    int unknown;
    flit = open_directed(24);
    at = cycle + 2;
    for (int i = 0; i < TRACKER_DEPTH + 4; i++) begin
      egr_tlp tlp;
      tlp = send_tlp(port, CLASS_P, 1 + i % 4, flit);
      tlp.not_before = at;
      tlps.push_back(tlp);
    end
    verdict_at(flit, fail, at + 150);
    wait_until(at + 60);
    if (!fail)
      reg_check(partition_address(port, REG_TRACKER_USED), "TRACKER_USED");
    wait_until(at + 145);
    unknown = 0;
    foreach (tlps[i])
      if (tlps[i].handshake >= 0)
        unknown++;
    expect_true(unknown == TRACKER_DEPTH, $sformatf("port %0d: %0d TLPs of one flit accepted before its verdict, %0d expected", port, unknown, TRACKER_DEPTH));
    wait_port_idle(port, 600);
    foreach (tlps[i])
      if (fail)
        expect_true(tlps[i].known_fail || tlps[i].marked, $sformatf("port %0d: failing %s neither discarded nor marked", port, tlps[i].name()));
      else
        expect_true(tlps[i].seen, $sformatf("port %0d: %s not delivered", port, tlps[i].name()));
  endtask

  // Two ingress flits whose TLPs cross in two partitions.
  task automatic tracker_crossed();
    egr_ingress_flit first;
    egr_ingress_flit second;
    egr_tlp tlps[$];
    longint at;
    first = open_directed(25);
    second = open_directed(26);
    at = cycle + 2;
    for (int i = 0; i < TRACKER_DEPTH + 1; i++)
      tlps.push_back(send_tlp(1, CLASS_P, 2 + i % 5, first));
    for (int i = 0; i < TRACKER_DEPTH + 1; i++)
      tlps.push_back(send_tlp(1, CLASS_P, 2 + i % 5, second));
    for (int i = 0; i < TRACKER_DEPTH + 1; i++)
      tlps.push_back(send_tlp(2, CLASS_P, 3 + i % 4, second));
    for (int i = 0; i < TRACKER_DEPTH + 1; i++)
      tlps.push_back(send_tlp(2, CLASS_P, 3 + i % 4, first));
    foreach (tlps[i])
      tlps[i].not_before = at;
    verdict_at(first, 0, at + 120);
    verdict_at(second, 0, at + 125);
    wait_port_idle(1, 800);
    wait_port_idle(2, 800);
    foreach (tlps[i])
      expect_true(tlps[i].seen, $sformatf("crossed %s not delivered", tlps[i].name()));
  endtask

  // A failing verdict before, in and after the admission cycle; admission follows the Cpl grant by 2 cycles.
  task automatic tracker_sweep(int port, int offset);
    egr_ingress_flit flit;
    egr_tlp tlp;
    egr_tlp follower;
    longint at;
    longint grant;
    at = cycle + 2;
    grant = at + 20;
    flit = open_directed(27);
    verdict_at(flit, 1, grant + offset);
    tlp = send_tlp(port, CLASS_CPL, 8 + port, flit);
    tlp.not_before = at;
    grant_at(port, CLASS_CPL, 1, tlp.data_credits, grant);
    wait_until(grant + 30);
    if (offset < 0)
      expect_true(!tlp.seen, $sformatf("port %0d: %s sent although its failing verdict came %0d cycles before the grant", port, tlp.name(), -offset));
    else begin
      expect_true(tlp.seen && tlp.first_pins == grant + CREDIT_DELAY + ADMIT_TO_PINS,
                  $sformatf("port %0d: %s with verdict %0d cycles after the grant at %0d reached the pins at %0d, %0d expected",
                            port, tlp.name(), offset, grant, tlp.first_pins, grant + CREDIT_DELAY + ADMIT_TO_PINS));
      wait_port_idle(port, 200);
      expect_true(tlp.marked, $sformatf("port %0d: %s admitted with its verdict %0d cycles after the grant has no marker", port, tlp.name(), offset));
    end
    follower = directed_tlp(port, 27, CLASS_CPL, 8, 1, 0, cycle + 4, 0);
    wait_port_idle(port, 200);
    expect_true(follower.seen, $sformatf("port %0d: %s stuck after the sweep case %0d", port, follower.name(), offset));
  endtask

  // The TLP spans ingress flits 100 and 101 and takes the verdict of 101, which fails after 100 fails.
  task automatic tracker_two_flits(int port);
    egr_ingress_flit first;
    egr_ingress_flit second;
    egr_tlp tlp;
    longint at;
    first = open_directed(28);
    second = open_directed(28);
    at = cycle + 2;
    tlp = send_tlp(port, CLASS_P, 68, second);
    tlp.not_before = at;
    verdict_at(first, 1, at + 5);
    verdict_at(second, 1, at + 12);
    wait_port_idle(port, 300);
    expect_true(tlp.marked, $sformatf("port %0d: two-flit %s has no marker", port, tlp.name()));
  endtask

  // An ingress replay between the first and the second copy of a TLP.
  task automatic tracker_ingress_replay(int port, bit link_held);
    egr_ingress_flit flit;
    egr_ingress_flit copy;
    egr_tlp first;
    egr_tlp second;
    longint at;
    flit = open_directed(29);
    at = cycle + 2;
    first = send_tlp(port, CLASS_P, 20, flit);
    first.not_before = at;
    if (link_held) begin
      wait_seen(first, 100);
      wait_until(first.last_pins + 2);
      ready_force[port] = 0;
      verdict_at(flit, 1, cycle + 2);
      copy = replay_directed(29, flit.seq);
      verdict_at(copy, 0, cycle + 30);
      second = send_tlp(port, CLASS_P, 20, copy);
      wait_cycles(300);
      expect_true(!first.marked && second.handshake >= 0,
                  $sformatf("port %0d: marker or second copy out of order while link_ready is low", port));
      ready_force[port] = -1;
    end
    else begin
      verdict_at(flit, 1, at + 6);
      copy = replay_directed(29, flit.seq);
      verdict_at(copy, 0, at + 20);
      second = send_tlp(port, CLASS_P, 20, copy);
    end
    wait_port_idle(port, 400);
    expect_true(first.marked, $sformatf("port %0d: first copy %s has no marker", port, first.name()));
    expect_true(second.seen && !second.marked && second.known, $sformatf("port %0d: second copy %s not delivered as known", port, second.name()));
  endtask

  // Every tracker entry of every partition holds a passing and a failing TLP of every ingress
  // port. In each round partition p takes TRACKER_DEPTH + 2 one-beat TLPs of one ingress flit on
  // lane (round + 3p) mod 32, which passes or fails as a whole. The first TRACKER_DEPTH take every
  // entry, whatever order the tracker fills its free entries in, and the last two wait at the
  // crossbar until the verdict comes. The second 32 rounds repeat the first with every verdict
  // inverted. The verdicts come in three cycles, and the idle lanes carry junk that names their
  // pending flits, so an entry that takes the valid of another lane records the wrong result.
  task automatic tracker_entries();
    verdict_junk_pending = 1;
    for (int round = 0; round < 2 * INGRESS_PORTS; round++) begin
      egr_ingress_flit flits[PARTITIONS];
      egr_tlp held[PARTITIONS][$];
      egr_tlp waiting[PARTITIONS][$];
      longint at;
      longint verdict;
      at = cycle + 2;
      verdict = at + 40;
      for (int p = 0; p < PARTITIONS; p++) begin
        int lane;
        lane = (round + 3 * p) % INGRESS_PORTS;
        flits[p] = open_directed(lane);
        for (int i = 0; i < TRACKER_DEPTH + 2; i++) begin
          egr_tlp tlp;
          tlp = send_tlp(p, (i + p + round) % 3, 1 + (i + 3 * round) % 8, flits[p]);
          tlp.not_before = at;
          if (i < TRACKER_DEPTH)
            held[p].push_back(tlp);
          else
            waiting[p].push_back(tlp);
        end
        // Odd lanes fail in the first 32 rounds and even lanes in the second, so every round
        // mixes both results on the verdict bus. The cycle of the verdict goes by partition, since
        // the lanes of one round are 3 apart.
        verdict_at(flits[p], (lane % 2) ^ (round >= INGRESS_PORTS), verdict + (p + round) % 3);
      end
      wait_until(verdict - 1);

      // A full tracker drops every ready.
      for (int p = 0; p < PARTITIONS; p++) begin
        int accepted;
        int early;
        accepted = 0;
        early = 0;
        foreach (held[p][i])
          if (held[p][i].handshake >= 0)
            accepted++;
        foreach (waiting[p][i])
          if (waiting[p][i].handshake >= 0)
            early++;
        expect_true(accepted == TRACKER_DEPTH && early == 0 && ready_last[p] == 3'b000,
                    $sformatf("port %0d round %0d: %0d of %0d TLPs with verdicts outstanding accepted, %0d beyond the tracker depth, xbar_ready %b",
                              p, round, accepted, TRACKER_DEPTH, early, ready_last[p]));
      end
      for (int p = 0; p < PARTITIONS; p++)
        wait_port_idle(p, 400);
      for (int p = 0; p < PARTITIONS; p++) begin
        foreach (held[p][i])
          if (held[p][i].flit.fail)
            expect_true(held[p][i].marked, $sformatf("port %0d round %0d: failing %s not cancelled", p, round, held[p][i].name()));
          else
            expect_true(held[p][i].seen && !held[p][i].marked, $sformatf("port %0d round %0d: passing %s not delivered", p, round, held[p][i].name()));
        foreach (waiting[p][i])
          expect_true(waiting[p][i].flit.fail ? waiting[p][i].known_fail : waiting[p][i].seen,
                      $sformatf("port %0d round %0d: %s held at the crossbar not handled by its known verdict", p, round, waiting[p][i].name()));
      end
    end
    verdict_junk_pending = 0;
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(partition_address(p, REG_TRACKER_USED), "TRACKER_USED after the entry rounds");
  endtask

  task automatic test_tracker();
    max_cycles = 14000;
    // Cpl credits come only from the sweep's grants, one for each case.
    for (int p = 1; p < PARTITIONS; p++)
      credit_hold[p][CLASS_CPL] = 1;
    tracker_overflow(0, 0);
    tracker_overflow(0, 1);
    reg_check(partition_address(0, REG_DROP_COUNT), "DROP_COUNT");
    tracker_crossed();
    for (int round = 0; round < 2; round++)
      for (int p = 1; p < PARTITIONS; p++)
        tracker_sweep(p, round ? 4 - p : p - 4);
    for (int p = 1; p < 4; p++)
      reg_check(partition_address(p, REG_DROP_COUNT), "DROP_COUNT");
    tracker_two_flits(0);
    tracker_ingress_replay(0, 0);
    tracker_ingress_replay(4, 1);

    // Cpl credits for the entry rounds
    for (int p = 1; p < PARTITIONS; p++) begin
      credit_hold[p][CLASS_CPL] = 0;
      grant_at(p, CLASS_CPL, 64, 1024, cycle + 1);
    end
    wait_cycles(8);
    tracker_entries();
    drain(2000);
  endtask

  // REPLAY
  task automatic replay_ack_then_nak(int port);
    int done;
    done = 0;
    for (int round = 0; round < 10; round++) begin
      int waited;
      ack_on[port] = 0;
      waited = 0;
      while ((models[port].unacked.size() < 4 || nak_outstanding[port]) && waited < 400) begin
        @(negedge clk_core);
        waited++;
      end
      if (models[port].unacked.size() >= 4 && !nak_outstanding[port]) begin
        ack_at(port, 0, models[port].unacked[0], cycle + 1 + round % 2);
        // The last rounds name a flit that is already acknowledged, which replays the whole window.
        if (round == 8)
          ack_at(port, 1, models[port].unacked[0], cycle + 2 + round % 2);
        else if (round == 9)
          ack_at(port, 1, (models[port].unacked[0] + 1021) % 1024, cycle + 2 + round % 2);
        else
          ack_at(port, 1, models[port].unacked[2], cycle + 2 + round % 2);
        done++;
      end
      ack_on[port] = 1;
      wait_cycles(60);
    end
    expect_true(done == 10, $sformatf("port %0d: only %0d of 10 Ack-then-Nak cases placed", port, done));
  endtask

  task automatic replay_window_full(int port);
    for (int round = 0; round < 2; round++) begin
      int waited;
      ack_on[port] = 0;
      waited = 0;
      while (models[port].unacked.size() < REPLAY_FLITS && waited < 600) begin
        @(negedge clk_core);
        waited++;
      end
      expect_true(models[port].unacked.size() == REPLAY_FLITS,
                  $sformatf("port %0d: %0d flits unacknowledged, the window should fill to %0d", port, models[port].unacked.size(), REPLAY_FLITS));
      wait_cycles(100);

      // The Ack that opens the full window acts on the flit three cycles later, which must
      // start then, since data waits and link_ready is high.
      if (models[port].unacked.size() == REPLAY_FLITS) begin
        longint at;
        at = cycle + 2;
        ack_at(port, 0, models[port].unacked[round], at);
        wait_until(at + 4);
        expect_true(flit_start_of(port, at + 3) == at + 3,
                    $sformatf("port %0d: Ack at %0d opened the full window, but no flit started at %0d", port, at, at + 3));
      end
      ack_on[port] = 1;
      wait_cycles(200);
    end
    // then random Naks, so that this port replays as well
    nak_permille[port] = 20;
  endtask

  task automatic replay_restart(int port);
    int done;
    done = 0;
    for (int round = 0; round < 6; round++) begin
      int waited;
      ack_on[port] = 0;
      waited = 0;
      while ((models[port].unacked.size() < 8 || nak_outstanding[port]) && waited < 400) begin
        @(negedge clk_core);
        waited++;
      end
      if (models[port].unacked.size() >= 8) begin
        ack_at(port, 1, models[port].unacked[0], cycle + 1);
        waited = 0;
        while (!models[port].replay_active && waited < 100) begin
          @(negedge clk_core);
          waited++;
        end
        wait_cycles(4 + round * 3);
        if (models[port].replay_active && models[port].replay_list.size() > 2) begin
          ack_at(port, 1, models[port].replay_list[1], cycle + 1);
          done++;
        end
      end
      wait_cycles(120);
      ack_on[port] = 1;
      wait_cycles(40);
    end
    expect_true(done >= 4, $sformatf("port %0d: only %0d Naks placed during a replay", port, done));
  endtask

  task automatic test_replay();
    max_cycles = 6000;
    fail_permille = 40;
    for (int p = 0; p < PARTITIONS; p++) begin
      gen_depth[p] = 4;
      gen_weight[p] = '{60, 10, 30};
      gen_len_min[p] = '{16, 1, 16};
    end
    all_traffic(80);
    for (int p = 0; p < 4; p++)
      nak_offset[p] = 2 * p;
    ready_pct[6] = 50;
    nak_permille[6] = 8;
    fork
      replay_ack_then_nak(4);
      replay_window_full(5);
      replay_restart(7);
      begin
        wait_cycles(1500);
        // one-cycle permissions, so link_ready falls in s-2 of every flit
        ready_period[6] = 11;
        wait_cycles(1500);
      end
    join
    // a Nak of the oldest flit on every port, three times
    ready_period[6] = 0;
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PARTITIONS; p++)
        if (!nak_outstanding[p])
          ack_at(p, 1, -1, cycle + 2 + p);
      wait_cycles(120);
    end
    expect_true(models[6].ready_fell_flits >= 50, $sformatf("port 6: only %0d flits saw link_ready fall in s-2", models[6].ready_fell_flits));
    for (int p = 0; p < 4; p++)
      expect_true(naks_sent[p] >= 16, $sformatf("port %0d: only %0d Naks placed across flit offsets", p, naks_sent[p]));
    // Every port's replay RAM sends back data of its own
    for (int p = 0; p < PARTITIONS; p++)
      expect_true(models[p].replay_count >= 6, $sformatf("port %0d: only %0d replayed flits compared", p, models[p].replay_count));
    drain(3000);

    // a Nak with an empty window starts no replay
    ack_at(0, 1, (models[0].next_new_seq + 1023) % 1024, cycle + 2);
    wait_cycles(60);
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(partition_address(p, REG_REPLAY_COUNT), "REPLAY_COUNT");
  endtask

  // STAGING AND SIZES
  task automatic staging_lengths(int port);
    int count;
    count = 0;
    for (int len = 1; len <= MAX_TLP_DW; len++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int cls;
        int size;
        egr_tlp tlp;
        cls = (kind + port) % 3;
        size = (cls == CLASS_NP) ? 1 + (len - 1) % (8 * MAX_NP_BEATS) : ((cls == CLASS_CPL) ? MAX_TLP_DW + 1 - len : len);
        while (xbar_queue[port].size() >= 6)
          @(negedge clk_core);
        count++;
        tlp = directed_tlp(port, 24 + port, cls, size, (count % 3) != 0, (count % 11) == 0 && (count % 3) != 0, cycle + 1, 4 + count % 20);
      end
    end
    wait_port_idle(port, 1500);
  endtask

  // The NP region is nearly full and NP credits are zero: Posted TLPs still flow.
  task automatic staging_np_full(int port);
    egr_tlp nps[$];
    longint seen_before;
    int staged;
    int beats;
    gen_weight[port] = '{100, 0, 0};
    traffic_on(port, 30);
    for (int i = 0; i < DESCRIPTOR_DEPTH + 3; i++)
      nps.push_back(directed_tlp(port, 24 + port, CLASS_NP, (i % 4 == 3) ? 4 : 9 + i % 8, 1, 0, cycle + 2 + i, 0));
    seen_before = models[port].tlps_seen;
    staged = 0;
    beats = 0;
    repeat (400) begin
      @(negedge clk_core);
      if (accepted_count[port][CLASS_NP] != staged) begin
        expect_true(beats <= NP_REGION_BEATS - MAX_NP_BEATS,
                    $sformatf("port %0d: NP first beat accepted with %0d of %0d region beats in use", port, beats, NP_REGION_BEATS));
        staged = accepted_count[port][CLASS_NP];
      end
      beats = accepted_beats[port][CLASS_NP];
    end
    expect_true(staged <= DESCRIPTOR_DEPTH && beats <= NP_REGION_BEATS,
                $sformatf("port %0d: %0d NP TLPs with %0d beats staged with no NP credits", port, staged, beats));
    expect_true(!in_progress[port] || presented[port].cls != CLASS_NP, $sformatf("port %0d: an NP TLP holds the crossbar port", port));
    expect_true(models[port].tlps_seen - seen_before > 20,
                $sformatf("port %0d: only %0d Posted TLPs passed the full NP region", port, models[port].tlps_seen - seen_before));
    gen_on[port] = 0;
    grant_at(port, CLASS_NP, 32, 256, cycle + 1);
    wait_port_idle(port, 600);
    foreach (nps[i])
      expect_true(nps[i].seen, $sformatf("port %0d: %s not sent after the NP grant", port, nps[i].name()));
  endtask

  task automatic test_staging();
    max_cycles = 5000;
    fork
      staging_np_full(0);
      staging_lengths(1);
      staging_lengths(2);
      staging_lengths(3);
      staging_lengths(4);
      staging_lengths(5);
      staging_lengths(6);
      staging_lengths(7);
    join
    drain(2000);
    for (int p = 1; p < 4; p++)
      reg_check(partition_address(p, REG_DROP_COUNT), "DROP_COUNT");
  endtask

  // RESETS
  task automatic check_flowing(string what);
    longint delivered;
    delivered = 0;
    for (int p = 0; p < PARTITIONS; p++)
      delivered -= models[p].tlps_seen;
    wait_cycles(150);
    for (int p = 0; p < PARTITIONS; p++)
      delivered += models[p].tlps_seen;
    expect_true(delivered > 20, $sformatf("traffic does not flow %s", what));
  endtask

  // Both resets at once, each at its minimum length, then an access at once.
  task automatic reset_both();
    logic [31:0] value;
    bit ok;
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      reg_reset_pulse(REG_RESET_CYCLES);
    join
    reg_access(0, top_address(REG_TOP_ID), '0, value, ok);
    expect_true(ok && value == TOP_ID, $sformatf("ID read %h after both resets", value));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit ok;
    max_cycles = 16000;
    fail_permille = 60;
    all_traffic(60);
    ready_pct[5] = 70;
    nak_permille[6] = 4;
    wait_cycles(400);

    // core reset alone, then a register access at once
    for (int p = 0; p < PARTITIONS; p++)
      reg_set(partition_address(p, REG_SCRATCH), 32'h2700_0000 | 32'(p));
    reg_set(top_address(REG_TOP_SCRATCH), 32'h2700_0008);
    core_reset_pulse(CORE_RESET_CYCLES);
    reg_access(0, top_address(REG_TOP_ID), '0, value, ok);
    expect_true(ok && value == TOP_ID, $sformatf("ID read %h right after the core reset", value));
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(partition_address(p, REG_SCRATCH), "SCRATCH after the core reset");
    reg_check(top_address(REG_TOP_SCRATCH), "SCRATCH after the core reset");
    check_flowing("after the core reset");

    // A core reset in scan mode takes the synchronizer bypass and must still reset the core.
    reg_set(top_address(REG_TOP_SCRATCH), 32'h2700_0009);
    scan_mode = 1'b1;
    wait_cycles(4);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_cycles(4);
    scan_mode = 1'b0;
    reg_check(top_address(REG_TOP_SCRATCH), "SCRATCH after a core reset in scan mode");
    check_flowing("after a core reset in scan mode");

    // register port reset alone with a write in flight
    reg_set(top_address(REG_TOP_SCRATCH), 32'h0bad_cafe);
    fork
      begin
        reg_access(1, top_address(REG_TOP_SCRATCH), 32'h1234_5678, value, ok);
      end
      begin
        #25.0;
        reg_abort = 1;
        reg_reset_pulse(REG_RESET_CYCLES);
        reg_abort = 0;
      end
    join
    reg_req = 1'b0;
    reg_access(0, top_address(REG_TOP_SCRATCH), '0, value, ok);
    expect_true(ok && (value == 32'h0bad_cafe || value == 32'h1234_5678),
                $sformatf("SCRATCH read %h after a register port reset during its write", value));
    registers.top_scratch = value;
    check_flowing("across the register port reset");

    reset_both();
    check_flowing("after both resets");

    // from random states
    for (int round = 0; round < 3; round++) begin
      ready_pct[round] = pick(40, 100);
      nak_permille[7 - round] = pick(0, 10);
      wait_cycles(pick(50, 400));
      if (round == 1)
        reset_both();
      else
        core_reset_pulse(pick(CORE_RESET_CYCLES, 3 * CORE_RESET_CYCLES));
      reg_check(top_address(REG_TOP_SCRATCH), "SCRATCH after a core reset");
    end
    check_flowing("after the last reset");
    drain(3000);
    // counters, credits and tracker as counted since the last reset
    for (int p = 0; p < PARTITIONS; p++)
      registers_map(p);
  endtask

  // CORE RESET ACROSS A REGISTER TRANSFER
  // The register port sees the core reset from the second clk_reg edge after rst_core_n falls. An
  // access whose reg_ack has not risen by that edge is in flight and completes after the reset,
  // and one whose reg_ack has risen was performed before it. With `hold` the master keeps reg_req
  // high until four clk_reg cycles after the reset, so the core repeats an access performed before it.
  int transfer_outcomes[3];                 // in flight, acknowledged during the reset's first edges, before the reset

  task automatic transfer_case(bit write, int offset, logic [15:0] address, bit hold);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] data;
    bit ok;
    bit req_at_reset;
    bit req_at_release;
    bit req_settled;
    bit performed;
    bit edge_met;
    bit released;
    string kind;
    longint reset_at;
    realtime request_time;
    realtime reset_time;
    realtime release_time;
    realtime seen_time;
    realtime allowed_time;
    string timing;
    old_value = 32'h5a00_0000 | 32'(offset);
    data = 32'hc300_0000 | 32'(offset);
    kind = write ? "write" : "read";
    if (!write)
      reg_set(address, old_value);
    released = 0;
    fork
      if (hold)
        transfer_hold(write, address, data, released, value);
      else
        reg_access(write, address, data, value, ok);
      begin
        @(posedge reg_req);
        request_time = $realtime;
        repeat (offset) @(negedge clk_core);
        req_at_reset = reg_req;
        reset_at = cycle;
        reset_time = $realtime;
        edge_met = reg_edge_time == reset_time;
        rst_core_n = 1'b0;
        fork
          begin
            @(posedge clk_reg);
            edge_met = edge_met || $realtime == reset_time;
            @(posedge clk_reg);
            seen_time = $realtime;
          end
          begin
            repeat (CORE_RESET_CYCLES) @(negedge clk_core);
            rst_core_n = 1'b1;
            released = 1;
            release_time = $realtime;
            edge_met = edge_met || reg_edge_time == release_time;
            req_at_release = reg_req;
            fork
              begin
                repeat (10) @(negedge clk_core);
                req_settled = (reg_req == req_at_release);
              end
              begin
                @(posedge clk_reg);
                edge_met = edge_met || $realtime == release_time;
                repeat (2) @(posedge clk_reg);
                allowed_time = $realtime;
              end
            join
          end
        join
      end
    join
    // reg_ack rises on a clk_reg edge, so a rise on the second edge itself counts as before it.
    performed = ack_rise_time >= request_time && ack_rise_time <= seen_time;
    expect_true(!edge_met, $sformatf("core reset %0d cycles into an access: rst_core_n moved on a clk_reg edge, so the case has no defined outcome", offset));
    timing = $sformatf("(core reset from %0d to %0d, reg_ack rose in %0d)", reset_at, reset_at + CORE_RESET_CYCLES, ack_rise_cycle);
    transfer_outcomes[!performed ? 0 : ((ack_rise_time > reset_time) ? 1 : 2)]++;
    if (req_at_reset && !performed)
      expect_true(ack_rise_time >= allowed_time,
                  $sformatf("%0s of %h in flight at a core reset %0d cycles into it: reg_ack rose at %.3f ns, before the third clk_reg edge after the reset at %.3f ns %s",
                            kind, address, offset, ack_rise_time, allowed_time, timing));
    if (write) begin
      reg_access(0, address, '0, value, ok);
      if (!req_at_reset)
        expect_true(value == 32'h0, $sformatf("write of %h closed before a core reset %0d cycles into it read back %h", address, offset, value));
      else if (performed)
        expect_true(!req_settled || value == (req_at_release ? data : 32'h0),
                    $sformatf("write of %h acknowledged by the second clk_reg edge of a core reset %0d cycles into it read back %h %s", address, offset, value, timing));
      else
        expect_true(value == data, $sformatf("write of %h in flight at a core reset %0d cycles into it read back %h %s", address, offset, value, timing));
    end
    else begin
      if (!req_at_reset || performed)
        expect_true(value == old_value, $sformatf("read of %h acknowledged by the second clk_reg edge of a core reset %0d cycles into it gave %h %s", address, offset, value, timing));
      else
        expect_true(value == 32'h0, $sformatf("read of %h in flight at a core reset %0d cycles into it gave %h, the reset value expected %s", address, offset, value, timing));
    end
    registers.reset();
  endtask

  // A master that keeps reg_req high after reg_ack until the core reset is over, while reg_ack
  // must stay high with reg_rdata as it rose.
  task automatic transfer_hold(input bit write, input logic [15:0] address, input logic [31:0] data,
                               ref bit released, output logic [31:0] rdata);
    int waited;
    bit reported;
    string kind;
    kind = write ? "write" : "read";
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 3 * REG_TIMEOUT);
    rdata = reg_rdata;
    expect_true(reg_ack === 1'b1, $sformatf("held %0s of %h: no reg_ack in %0d clk_reg cycles", kind, address, 3 * REG_TIMEOUT));
    reported = 0;
    waited = 0;
    while (waited < 4) begin
      @(negedge clk_reg);
      if (released)
        waited++;
      if (!reported && (reg_ack !== 1'b1 || reg_rdata !== rdata)) begin
        egr_log::error($sformatf("held %0s of %h: reg_ack %b, reg_rdata %h while reg_req is high, %h kept expected",
                                 kind, address, reg_ack, reg_rdata, rdata));
        reported = 1;
      end
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack === 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    expect_true(reg_ack !== 1'b1, $sformatf("held %0s of %h: reg_ack stayed high after the drop", kind, address));
    reg_write = 1'($urandom());
    reg_addr = 16'($urandom());
    reg_wdata = $urandom();
  endtask

  // The master holds reg_req across a core reset that starts with reg_ack high, drops it while the
  // core repeats the access and raises the next request at the falling edge where reg_ack is seen
  // low. Kinds: 0 and 1 hold a read of a constant and then read another, 2 and 3 hold a write of a
  // SCRATCH register and then write or read the other, and 4 holds a write of the SCRATCH register
  // of the farthest partition and then reads the top's ID.
  task automatic transfer_repeat_case(int kind, int delay);
    logic [15:0] held_address;
    logic [31:0] held_value;
    logic [15:0] other_address;
    logic [31:0] other_value;
    logic [31:0] captured;
    logic [31:0] value;
    bit held_write;
    bit ok;
    bit monitoring;
    bit reported;
    int waited;
    int p;
    string what;
    p = (kind == 4) ? PARTITIONS - 1 : (kind + delay) % PARTITIONS;
    held_write = kind >= 2;
    case (kind)
      0: begin
        held_address = partition_address(p, REG_CAPS);
        held_value = PARTITION_CAPS;
        other_address = top_address(REG_TOP_ID);
      end
      1: begin
        held_address = top_address(REG_TOP_ID);
        held_value = TOP_ID;
        other_address = partition_address(p, REG_CAPS);
      end
      2: begin
        held_address = top_address(REG_TOP_SCRATCH);
        held_value = 32'h3c00_0000 | 32'(delay);
        other_address = partition_address(p, REG_SCRATCH);
      end
      3: begin
        held_address = partition_address(p, REG_SCRATCH);
        held_value = 32'h3d00_0000 | 32'(delay);
        other_address = top_address(REG_TOP_SCRATCH);
      end
      default: begin
        held_address = partition_address(p, REG_SCRATCH);
        held_value = 32'h3f00_0000 | 32'(delay);
        other_address = top_address(REG_TOP_ID);
      end
    endcase
    other_value = 32'h4e00_0000 | 32'(delay);
    what = $sformatf("access of %h held across a core reset, dropped %0d cycles after it", held_address, delay);

    // held access, acknowledged before the reset
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = held_write;
    reg_addr = held_address;
    reg_wdata = held_write ? held_value : 32'($urandom());
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    captured = reg_rdata;
    expect_true(reg_ack === 1'b1, $sformatf("%s: no reg_ack before the reset", what));
    expect_true(captured === (held_write ? 32'h0 : held_value), $sformatf("%s: read %h before the reset", what, captured));

    // core reset, and the drop while the core repeats the access
    monitoring = 1;
    reported = 0;
    fork
      begin
        while (monitoring) begin
          @(negedge clk_reg);
          if (monitoring && !reported && (reg_ack !== 1'b1 || reg_rdata !== captured)) begin
            egr_log::error($sformatf("%s: reg_ack %b, reg_rdata %h while reg_req is held, %h kept expected", what, reg_ack, reg_rdata, captured));
            reported = 1;
          end
        end
      end
      begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (delay) @(negedge clk_core);
        monitoring = 0;
      end
    join
    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack === 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    expect_true(reg_ack !== 1'b1, $sformatf("%s: reg_ack stayed high after the drop", what));

    // the next access at once
    if (kind == 2) begin
      reg_access_now(1, other_address, other_value, value, ok);
      reg_access(0, other_address, '0, value, ok);
      expect_true(ok && value == other_value, $sformatf("%s: the next access wrote %h, %h read back", what, other_value, value));
    end
    else begin
      reg_access_now(0, other_address, '0, value, ok);
      other_value = (kind == 0 || kind == 4) ? TOP_ID : ((kind == 1) ? PARTITION_CAPS : 32'h0);
      expect_true(ok && value == other_value, $sformatf("%s: the next access, a read of %h, gave %h, %h expected", what, other_address, value, other_value));
    end
    if (held_write) begin
      reg_access(0, held_address, '0, value, ok);
      egr_log::debug($sformatf("%s: held write read back %h", what, value));
      expect_true(ok && (value == held_value || value == 32'h0), $sformatf("%s: the held write of %h read back %h", what, held_value, value));
    end
    registers.reset();
  endtask

  task automatic test_reset_transfer();
    longint start;
    int span;
    logic [31:0] value;
    bit ok;
    max_cycles = 60000;
    start = cycle;
    reg_access(1, top_address(REG_TOP_SCRATCH), 32'h1, value, ok);
    span = int'(cycle - start) + 4;
    $display("NOTE one register write takes %0d core cycles at the pins", span - 4);
    for (int offset = 0; offset < span; offset++)
      transfer_case(1, offset, (offset % 2) ? top_address(REG_TOP_SCRATCH) : partition_address(offset % PARTITIONS, REG_SCRATCH), 0);
    for (int offset = 0; offset < span; offset += 2)
      transfer_case(0, offset, (offset % 4) ? top_address(REG_TOP_SCRATCH) : partition_address(offset % PARTITIONS, REG_SCRATCH), 0);
    for (int offset = 1; offset < span; offset += 2)
      transfer_case(offset % 4 == 1, offset, (offset % 4 == 1) ? partition_address(offset % PARTITIONS, REG_SCRATCH) : top_address(REG_TOP_SCRATCH), 1);
    $display("NOTE core resets across an access: %0d in flight, %0d acknowledged between the fall of rst_core_n and the second clk_reg edge, %0d acknowledged before the fall",
             transfer_outcomes[0], transfer_outcomes[1], transfer_outcomes[2]);
    for (int delay = 0; delay < 36; delay += 3)
      for (int kind = 0; kind < 4; kind++)
        transfer_repeat_case(kind, delay);
    for (int delay = 0; delay < 12; delay++)
      transfer_repeat_case(4, delay);
  endtask

  // REGISTERS
  task automatic registers_scratch();
    for (int p = 0; p < PARTITIONS; p++)
      reg_set(partition_address(p, REG_SCRATCH), 32'h1111_1111 * (p + 1));
    reg_set(top_address(REG_TOP_SCRATCH), 32'hfeed_f00d);
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(partition_address(p, REG_SCRATCH), "SCRATCH");
    reg_check(top_address(REG_TOP_SCRATCH), "SCRATCH");

    // unmapped and read-only addresses ignore writes
    reg_set(16'h9004, 32'hdead_0001);
    reg_set(16'h0104, 32'hdead_0002);
    reg_set(16'hf004, 32'hdead_0003);
    reg_set(partition_address(2, REG_CAPS), 32'hdead_0004);
    reg_set(top_address(REG_TOP_ID), 32'hdead_0005);
    reg_set(partition_address(3, REG_CREDIT_P), 32'hdead_0006);
    reg_set(partition_address(3, REG_TRACKER_USED), 32'hdead_0007);
    reg_check(partition_address(0, REG_SCRATCH), "SCRATCH after unmapped writes");
    reg_check(partition_address(1, REG_SCRATCH), "SCRATCH after unmapped writes");
    reg_check(top_address(REG_TOP_SCRATCH), "SCRATCH after unmapped writes");
    reg_check(partition_address(2, REG_CAPS), "CAPS after a write");
    reg_check(top_address(REG_TOP_ID), "ID after a write");
    reg_check(partition_address(3, REG_CREDIT_P), "CREDIT_P after a write");
    reg_check(partition_address(3, REG_TRACKER_USED), "TRACKER_USED after a write");
    reg_set(partition_address(5, REG_SCRATCH), 32'hffff_ffff);
    reg_check(partition_address(5, REG_SCRATCH), "SCRATCH");
    reg_set(partition_address(5, REG_SCRATCH), 32'h0);
    reg_check(partition_address(5, REG_SCRATCH), "SCRATCH");
  endtask

  // Every offset of every partition and of the top written with a value of its own, then all read
  // back, so that a write that reaches a second register shows.
  task automatic registers_write_all();
    logic [11:0] offsets[$];
    offsets = '{REG_CAPS, REG_SCRATCH, REG_FLIT_COUNT, REG_MARKER_COUNT, REG_REPLAY_COUNT, REG_DROP_COUNT,
                REG_TRACKER_USED, 12'h01c, REG_CREDIT_P, REG_CREDIT_NP, REG_CREDIT_CPL, 12'h02c};
    for (int p = 0; p < PARTITIONS; p++)
      foreach (offsets[i])
        reg_set(partition_address(p, offsets[i]), {8'(16 * p + i), 24'h96_c35a ^ 24'(i * 32'h0111_1111)});
    reg_set(top_address(REG_TOP_ID), 32'h6b5a_0000);
    reg_set(top_address(REG_TOP_SCRATCH), 32'h6b5a_0004);
    reg_set(top_address(REG_VERDICT_FAIL_COUNT), 32'h6b5a_0008);
    for (int p = 0; p < PARTITIONS; p++)
      registers_map(p);
    reg_check(top_address(REG_TOP_ID), "ID");
    reg_check(top_address(REG_TOP_SCRATCH), "SCRATCH");
    reg_check(top_address(REG_VERDICT_FAIL_COUNT), "VERDICT_FAIL_COUNT");
  endtask

  task automatic registers_map(int port);
    logic [11:0] offsets[$];
    offsets = '{REG_CAPS, REG_SCRATCH, REG_FLIT_COUNT, REG_MARKER_COUNT, REG_REPLAY_COUNT, REG_DROP_COUNT,
                REG_TRACKER_USED, 12'h01c, REG_CREDIT_P, REG_CREDIT_NP, REG_CREDIT_CPL, 12'h02c, 12'h040, 12'h0fc};
    foreach (offsets[i])
      reg_check(partition_address(port, offsets[i]), $sformatf("partition %0d offset %h", port, offsets[i]));
  endtask

  // Counter writes while the counter moves: the written value is taken and counting goes on from it.
  task automatic registers_counter_race();
    egr_ingress_flit flits[4][$];
    longint request;
    longint finish;
    logic [31:0] value;
    logic [31:0] written;
    bit ok;
    longint low;
    longint high;
    for (int i = 0; i < 4; i++)
      for (int n = 0; n < 160; n++) begin
        egr_ingress_flit flit;
        flit = open_directed(24 + i);
        verdict_at(flit, 1, cycle + 4 + n);
        flits[i].push_back(flit);
      end
    wait_cycles(20);
    written = 32'h7000_0000;
    request = cycle;
    reg_access(1, top_address(REG_VERDICT_FAIL_COUNT), written, value, ok);
    finish = cycle;
    wait_cycles(200);
    reg_access(0, top_address(REG_VERDICT_FAIL_COUNT), '0, value, ok);
    // Counted cycles after the write lie between the acknowledge and the request at the pins.
    high = 4 * (flits[0][159].presented - request + 1);
    low = 4 * (flits[0][159].presented - finish);
    if (low < 0)
      low = 0;
    expect_true(ok && value >= written + low && value <= written + high && (value - written) % 4 == 0,
                $sformatf("VERDICT_FAIL_COUNT read %h after a write of %h while it counts, %h to %h expected", value, written, written + low, written + high));
    registers.fail_written = value;
    registers.fail_base = registers.fail_total;

    // a partition counter while new flits start
    traffic_on(4, 100);
    wait_cycles(100);
    reg_access(1, partition_address(4, REG_FLIT_COUNT), 32'hffff_fff0, value, ok);
    stop_traffic();
    drain(1000);
    reg_access(0, partition_address(4, REG_FLIT_COUNT), '0, value, ok);
    expect_true(ok && (value >= 32'hffff_fff0 || value < 32'h100),
                $sformatf("FLIT_COUNT read %h after a write of fffffff0 during traffic", value));
    registers.counter_written[4][COUNT_FLITS] = value;
    registers.counter_base[4][COUNT_FLITS] = models[4].counter_total(COUNT_FLITS);
  endtask

  task automatic test_registers();
    egr_ingress_flit held;
    egr_tlp waiting[$];
    max_cycles = 50000;

    // constants and decoding
    reg_check(top_address(REG_TOP_ID), "ID");
    reg_check(16'h8001, "ID, byte address 1");
    reg_check(16'h8003, "ID, byte address 3");
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(partition_address(p, REG_CAPS), "CAPS");
    reg_check(16'h9000, "unmapped");
    reg_check(16'ha004, "unmapped");
    reg_check(16'hf0fc, "unmapped");
    reg_check(16'h0100, "partition address with bits 11 to 8 set");
    reg_check(16'h7f08, "partition address with bits 11 to 8 set");
    reg_check(16'h8100, "top offset outside the map");
    reg_check(16'h800c, "top offset outside the map");
    registers_scratch();
    registers_write_all();

    // counters after traffic with failures, Naks and drops
    fail_permille = 150;
    all_traffic(50);
    nak_permille[3] = 10;
    wait_cycles(800);
    stop_traffic();
    drain(2000);
    registers_map(0);
    registers_map(3);
    registers_map(7);
    for (int p = 1; p < 7; p++)
      if (p != 3) begin
        reg_check(partition_address(p, REG_FLIT_COUNT), "FLIT_COUNT");
        reg_check(partition_address(p, REG_MARKER_COUNT), "MARKER_COUNT");
        reg_check(partition_address(p, REG_DROP_COUNT), "DROP_COUNT");
      end
    reg_check(top_address(REG_VERDICT_FAIL_COUNT), "VERDICT_FAIL_COUNT");

    // counter writes, carries into the high bytes and wrap on every partition
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_set(partition_address(p, REG_FLIT_COUNT), (p % 2) ? 32'h00ff_fff0 : 32'hffff_fff0);
      reg_set(partition_address(p, REG_MARKER_COUNT), (p % 2) ? 32'hffff_fff0 : 32'h00ff_fff0);
      reg_set(partition_address(p, REG_REPLAY_COUNT), (p % 2) ? 32'h00ff_fffc : 32'hffff_fffc);
      reg_set(partition_address(p, REG_DROP_COUNT), (p % 2) ? 32'hffff_ffff : 32'h00ff_ffff);
    end
    fail_permille = 300;
    all_traffic(60);
    for (int p = 0; p < PARTITIONS; p++)
      nak_permille[p] = 20;
    wait_cycles(300);
    stop_traffic();
    drain(2000);
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_check(partition_address(p, REG_FLIT_COUNT), "FLIT_COUNT after a large write");
      reg_check(partition_address(p, REG_MARKER_COUNT), "MARKER_COUNT after a large write");
      reg_check(partition_address(p, REG_REPLAY_COUNT), "REPLAY_COUNT after a large write");
      reg_check(partition_address(p, REG_DROP_COUNT), "DROP_COUNT after a large write");
    end

    // tracker entries held by TLPs whose verdicts wait
    held = open_directed(28);
    for (int i = 0; i < 5; i++) begin
      egr_tlp tlp;
      tlp = send_tlp(2, CLASS_P, 4 + i, held);
      tlp.not_before = cycle + 2;
      waiting.push_back(tlp);
    end
    wait_cycles(40);
    reg_check(partition_address(2, REG_TRACKER_USED), "TRACKER_USED with five verdicts outstanding");
    verdict_at(held, 0, cycle + 2);
    wait_cycles(40);
    reg_check(partition_address(2, REG_TRACKER_USED), "TRACKER_USED after the verdict");

    // credits after a grant
    grant_at(6, CLASS_NP, 7, 99, cycle + 2);
    wait_cycles(20);
    reg_check(partition_address(6, REG_CREDIT_NP), "CREDIT_NP after a grant");

    registers_counter_race();
    registers_map(4);
    reg_check(top_address(REG_VERDICT_FAIL_COUNT), "VERDICT_FAIL_COUNT");

    // failing verdicts on all 32 lanes in one cycle
    begin
      longint at;
      at = cycle + 4;
      for (int lane = 0; lane < INGRESS_PORTS; lane++)
        verdict_at(open_directed(lane), 1, at);
      wait_cycles(80);
      reg_check(top_address(REG_VERDICT_FAIL_COUNT), "VERDICT_FAIL_COUNT after 32 lanes in one cycle");
    end
  endtask

  // TLP ENDS AND MARKER FLITS
  // Partition p takes lane p for the flits whose TLPs hold tracker entries, lane 8+p for the
  // failing flits of the cases and lane 16+p for TLPs with known passing verdicts.
  egr_tlp holders[PARTITIONS][$];           // oldest first

  // A holder keeps its tracker entry until the passing verdict of its own flit.
  function automatic egr_tlp ends_holder(int port);
    egr_tlp tlp;
    tlp = send_tlp(port, CLASS_P, 2 + holders[port].size() % 4, open_directed(port));
    tlp.not_before = cycle + 1;
    holders[port].push_back(tlp);
    return tlp;
  endfunction

  // Holders take every entry before the first case.
  task automatic ends_fill(int port);
    for (int i = 0; i < TRACKER_DEPTH; i++)
      void'(ends_holder(port));
    foreach (holders[port][i]) begin
      wait_seen(holders[port][i], 200);
      expect_true(holders[port][i].seen, $sformatf("port %0d: %s holding an entry not delivered", port, holders[port][i].name()));
    end
    while (cycle <= last_egress_port[port] + 4)
      @(negedge clk_core);
  endtask

  // Every ready is low while the holders take every entry. The oldest holder then passes, which
  // leaves its entry as the only free one for the case's TLP.
  task automatic ends_free(int port, string what);
    egr_tlp oldest;
    int waited;
    oldest = holders[port].pop_front();
    expect_true(ready_last[port] == 3'b000, $sformatf("port %0d, %s: xbar_ready %b with every tracker entry held", port, what, ready_last[port]));
    expect_true(cycle + 1 < oldest.handshake + VERDICT_LIMIT,
                $sformatf("port %0d, %s: %s from %0d would get its verdict after %0d cycles", port, what, oldest.name(), oldest.handshake, VERDICT_LIMIT));
    verdict_at(oldest.flit, 0, cycle + 1);
    waited = 0;
    while (ready_last[port] != 3'b111 && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    expect_true(ready_last[port] == 3'b111, $sformatf("port %0d, %s: xbar_ready %b after a holder passed", port, what, ready_last[port]));
  endtask

  // Once the case's TLP has its entry, a new holder waits at the crossbar for the entry that the
  // TLP's marker frees.
  task automatic ends_take(int port, egr_tlp target, string what);
    egr_tlp holder;
    int waited;
    waited = 0;
    while (target.handshake < 0 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    expect_true(target.handshake >= 0, $sformatf("port %0d, %s: %s not accepted", port, what, target.name()));
    holder = ends_holder(port);
    waited = 0;
    while (!(target.marked && holder.seen && xbar_queue[port].size() == 0 && models[port].pending_count() == 0
             && cycle > last_egress_port[port] + 4) && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    expect_true(holder.seen, $sformatf("port %0d, %s: new holder %s not delivered", port, what, holder.name()));
  endtask

  // The failing TLP is the first to end in beat 7 of a flit, at DW 56, 57 or 58 by `kind`, and the
  // next flit follows back to back. A Completion ahead of it in arrival order waits for credits
  // until the TLP has been read and then fills that next flit. The verdict comes in or after the
  // handshake and at most 8 cycles before the next flit, so the marker must be in that flit.
  task automatic ends_last_beat(int port, int turn, int kind);
    egr_tlp follower;
    egr_tlp filler;
    egr_tlp target;
    longint at;
    longint verdict;
    string what;
    what = $sformatf("turn %0d, kind %0d", turn, kind);
    ends_free(port, what);
    at = cycle + 4;
    follower = directed_tlp(port, 16 + port, CLASS_CPL, 8, 1, 0, at, 0);
    filler = directed_tlp(port, 16 + port, CLASS_P, 56 - 8 * kind, 1, 0, at, 0);
    target = send_tlp(port, CLASS_P, 9 * kind + 1, open_directed(8 + port));
    target.not_before = at;

    // First beats in at, at+1 and at+8-kind. The filler's flit reaches the pins in at+8 and the
    // next flit in at+16, and the Completion is admitted on a grant at the pins in at+9.
    verdict = at + 8 - ((turn + kind) % (kind + 1));
    verdict_at(target.flit, 1, verdict);
    grant_at(port, CLASS_CPL, 1, follower.data_credits, at + 9);
    ends_take(port, target, what);
    expect_true(target.marked && target.marker_start == target.last_pins + 1
                && flit_start_of(port, target.last_pins) == target.last_pins - 7
                && target.flit.presented >= target.handshake
                && target.flit.presented + MARKER_DELAY <= target.marker_start,
                $sformatf("port %0d, %s: %s with verdict at %0d, last DW at %0d in the flit from %0d, marker flit at %0d; the case needs its last DW in beat 7 and the marker in the next flit",
                          port, what, target.name(), target.flit.presented, target.last_pins,
                          flit_start_of(port, target.last_pins), target.marker_start));
  endtask

  // A TLP of 72 DW arrives at an idle egress and fails soon after its handshake. Its last DW is in
  // the second flit, which starts late enough for the verdict, so the marker must wait for the third.
  task automatic ends_span(int port, int turn);
    egr_tlp target;
    longint at;
    string what;
    what = $sformatf("turn %0d, span", turn);
    ends_free(port, what);
    at = cycle + 2;
    target = send_tlp(port, CLASS_P, MAX_TLP_DW, open_directed(8 + port));
    target.not_before = at;
    verdict_at(target.flit, 1, at + turn % 8);
    ends_take(port, target, what);
    expect_true(target.marked && target.last_flit == target.first_flit + 1
                && flit_start_of(port, target.last_pins) >= target.flit.presented + MARKER_DELAY
                && target.flit.presented >= target.handshake
                && target.marker_start > target.last_pins,
                $sformatf("port %0d, %s: %s with verdict at %0d, last DW at %0d in the flit from %0d, marker flit at %0d; the case needs a second flit that the verdict could reach",
                          port, what, target.name(), target.flit.presented, target.last_pins,
                          flit_start_of(port, target.last_pins), target.marker_start));
  endtask

  // Known passing TLPs first, so that the failing TLPs of the cases take numbers from 768 on,
  // with bits 8 and 9 set.
  task automatic ends_numbers(int port);
    egr_tlp last;
    longint at;
    at = cycle + 50;
    for (int group = 0; group < 48; group++) begin
      egr_ingress_flit flit;
      flit = open_directed(16 + port);
      verdict_at(flit, 0, cycle + 1);
      for (int i = 0; i < 16; i++) begin
        last = send_tlp(port, CLASS_P, 1 + i % 2, flit);
        last.not_before = at;
      end
    end
    wait_seen(last, 2000);
    expect_true(last.seen && last.number == 767, $sformatf("port %0d: %s, the last of 768 known TLPs, has number %0d", port, last.name(), last.number));
    while (cycle <= last_egress_port[port] + 4)
      @(negedge clk_core);
  endtask

  // Each case frees the oldest holder, so its TLP takes the entry that the holder took, and the
  // new holder takes that entry back. The holders take the entries in a fixed rotation, so the
  // cases of one kind visit every entry in turn, whatever order the tracker fills its free
  // entries in.
  task automatic ends_port(int port);
    credit_hold[port][CLASS_CPL] = 1;
    ends_numbers(port);
    ends_fill(port);
    for (int kind = 0; kind < 4; kind++)
      for (int turn = 0; turn < TRACKER_DEPTH; turn++)
        if (kind < 3)
          ends_last_beat(port, turn, kind);
        else
          ends_span(port, turn);

    // the last holders pass
    expect_true(ready_last[port] == 3'b000, $sformatf("port %0d: xbar_ready %b with every tracker entry held", port, ready_last[port]));
    foreach (holders[port][i])
      verdict_at(holders[port][i].flit, 0, cycle + 1);
    holders[port].delete();
    wait_port_idle(port, 400);
  endtask

  task automatic test_marker_ends();
    max_cycles = 8000;
    fork
      ends_port(0);
      ends_port(1);
      ends_port(2);
      ends_port(3);
      ends_port(4);
      ends_port(5);
      ends_port(6);
      ends_port(7);
    join
    drain(2000);
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_check(partition_address(p, REG_MARKER_COUNT), "MARKER_COUNT");
      reg_check(partition_address(p, REG_TRACKER_USED), "TRACKER_USED");
    end
  endtask

  // DROPS BEFORE ADMISSION
  // Partition p takes lane p for its failing Non-Posted flit, lane 8+p for its failing Completion
  // flit, lane 16+p for TLPs with known passing verdicts and lane 24+p for the Posted TLPs that
  // wait for their verdicts.
  localparam int EARLY_POSTED_BOUND = 32;   // cycles from the offer to the last Posted TLP at the pins
  localparam int EARLY_ENTRY_BOUND = 32;    // cycles from the verdict that frees an entry to the handshake that takes it
  localparam int EARLY_VERDICT_DELAY = 900;
  localparam int EARLY_POSTED_COUNT = 48;

  function automatic int accepted_of(egr_tlp tlps[$]);
    int count;
    count = 0;
    foreach (tlps[i])
      if (tlps[i].handshake >= 0)
        count++;
    return count;
  endfunction

  // The Non-Posted and Completion heads wait for credits, and eight TLPs that fail before admission
  // wait behind them to be dropped. Their entries must be free, so Posted TLPs pass the heads.
  task automatic drops_two_classes();
    egr_tlp heads[PARTITIONS][$];
    egr_tlp failed[PARTITIONS][$];
    egr_tlp posted[PARTITIONS][$];
    int lengths[6];
    longint at;
    longint offers;
    longint last_pins;
    int sent;
    lengths = '{1, 9, 40, 17, 4, 33};
    at = cycle + 4;
    offers = at + 1;
    for (int p = 0; p < PARTITIONS; p++) begin
      egr_ingress_flit np_flit;
      egr_ingress_flit cpl_flit;
      egr_tlp tlp;
      // A 4 DW Non-Posted TLP with one data credit is a configuration or I/O write.
      tlp = directed_tlp(p, 16 + p, CLASS_NP, 4, 1, 0, at, 0);
      tlp.data_credits = 1;
      heads[p].push_back(tlp);
      heads[p].push_back(directed_tlp(p, 16 + p, CLASS_CPL, 12, 1, 0, at, 0));
      np_flit = open_directed(p);
      cpl_flit = open_directed(8 + p);
      for (int i = 0; i < 10; i++) begin
        tlp = send_tlp(p, CLASS_NP, 1 + (i + p) % 4, np_flit);
        tlp.data_credits = i % 2;
        tlp.not_before = offers;
        failed[p].push_back(tlp);
        tlp = send_tlp(p, CLASS_CPL, 4 - (i + p) % 4, cpl_flit);
        tlp.data_credits = (i + 1) % 2;
        tlp.not_before = offers;
        failed[p].push_back(tlp);
      end
      verdict_at(np_flit, 1, offers + 200);
      verdict_at(cpl_flit, 1, offers + 200);
      for (int i = 0; i < 6; i++)
        posted[p].push_back(directed_tlp(p, 16 + p, CLASS_P, lengths[(i + p) % 6], 1, 0, offers + 400, 0));
    end

    // eight accepted, every class stalled until the verdicts
    for (int check = 0; check < 2; check++) begin
      wait_until(offers + (check ? 190 : 20));
      for (int p = 0; p < PARTITIONS; p++)
        expect_true(accepted_of(failed[p]) == TRACKER_DEPTH && ready_last[p] == 3'b000,
                    $sformatf("port %0d: %0d of 20 TLPs without verdicts accepted, %0d expected, xbar_ready %b", p,
                              accepted_of(failed[p]), TRACKER_DEPTH, ready_last[p]));
      if (!check)
        reg_check(partition_address(0, REG_TRACKER_USED), "TRACKER_USED with eight verdicts outstanding");
    end

    // the failing verdicts free the entries
    wait_until(offers + 210);
    reg_check(partition_address(2, REG_TRACKER_USED), "TRACKER_USED after verdicts that fail before admission");
    wait_until(offers + 320);
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_true(ready_last[p] == 3'b111,
                  $sformatf("port %0d: xbar_ready %b with only dropped TLPs behind the waiting heads", p, ready_last[p]));
      expect_true(accepted_of(failed[p]) == 20, $sformatf("port %0d: %0d of 20 failing TLPs accepted", p, accepted_of(failed[p])));
    end

    // Posted TLPs pass the waiting heads. The six hold 17 beats, so the last first beat moves 16
    // cycles after the offer and reaches the pins within the 8-cycle first-beat limit and one
    // flit more for the older TLPs of the burst.
    wait_until(offers + 400 + EARLY_POSTED_BOUND + 1);
    last_pins = -1;
    sent = 0;
    for (int p = 0; p < PARTITIONS; p++)
      foreach (posted[p][i]) begin
        expect_true(posted[p][i].seen && posted[p][i].first_pins <= offers + 400 + EARLY_POSTED_BOUND,
                    $sformatf("port %0d: %s offered at %0d, handshake %0d, at the pins %0d, %0d cycles allowed", p, posted[p][i].name(),
                              offers + 400, posted[p][i].handshake, posted[p][i].first_pins, EARLY_POSTED_BOUND));
        if (posted[p][i].seen)
          sent++;
        if (posted[p][i].first_pins > last_pins)
          last_pins = posted[p][i].first_pins;
      end
    $display("NOTE %0d of %0d Posted TLPs that pass the waiting heads at the pins within %0d cycles of their offer", sent, 6 * PARTITIONS,
             EARLY_POSTED_BOUND);
    if (sent > 0)
      $display("NOTE the last of them at the pins %0d cycles after the offer", last_pins - offers - 400);
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(partition_address(p, REG_TRACKER_USED), "TRACKER_USED after the Posted TLPs");

    // credits for the heads alone
    for (int p = 0; p < PARTITIONS; p++) begin
      grant_at(p, CLASS_NP, 1, heads[p][0].data_credits, cycle + 1);
      grant_at(p, CLASS_CPL, 1, heads[p][1].data_credits, cycle + 1);
    end
    for (int p = 0; p < PARTITIONS; p++)
      wait_port_idle(p, 400);
    for (int p = 0; p < PARTITIONS; p++) begin
      foreach (heads[p][i])
        expect_true(heads[p][i].seen, $sformatf("port %0d: %s not sent after its grant", p, heads[p][i].name()));
      foreach (failed[p][i])
        expect_true(!failed[p][i].seen && !failed[p][i].marked,
                    $sformatf("port %0d: %s, which failed before admission, %s", p, failed[p][i].name(), failed[p][i].seen ? "sent" : "marked"));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_check(partition_address(p, REG_DROP_COUNT), "DROP_COUNT after the drops");
      reg_check(partition_address(p, REG_CREDIT_NP), "CREDIT_NP after the drops");
      reg_check(partition_address(p, REG_CREDIT_CPL), "CREDIT_CPL after the drops");
    end
    reg_check(partition_address(3, REG_MARKER_COUNT), "MARKER_COUNT after the drops");
  endtask

  // Seven Non-Posted TLPs fail before admission behind a Non-Posted head without credits. Posted
  // TLPs whose verdicts come late then take all eight entries in turn.
  task automatic drops_np_posted();
    egr_tlp heads[PARTITIONS];
    egr_tlp failed[PARTITIONS][$];
    egr_tlp posted[PARTITIONS][$];
    int next_verdict[PARTITIONS];
    longint at;
    longint offer;
    longint last_handshake;
    longint last_pins;
    int accepted;
    bit scheduling;
    at = cycle + 4;
    offer = at + 250;
    for (int p = 0; p < PARTITIONS; p++) begin
      egr_ingress_flit flit;
      credit_hold[p][CLASS_CPL] = 0;
      grant_at(p, CLASS_CPL, 64, 1024, cycle + 1);
      heads[p] = directed_tlp(p, 16 + p, CLASS_NP, 4, 1, 0, at, 0);
      heads[p].data_credits = 1;
      flit = open_directed(p);
      for (int i = 0; i < TRACKER_DEPTH - 1; i++) begin
        egr_tlp tlp;
        tlp = send_tlp(p, CLASS_NP, 1 + (i + p) % 4, flit);
        tlp.data_credits = i % 2;
        tlp.not_before = at + 1;
        failed[p].push_back(tlp);
      end
      verdict_at(flit, 1, at + 60);
      for (int i = 0; i < EARLY_POSTED_COUNT; i++) begin
        egr_tlp tlp;
        tlp = send_tlp(p, CLASS_P, 1 + (5 * i + p) % 24, open_directed(24 + p));
        tlp.not_before = offer;
        posted[p].push_back(tlp);
      end
      next_verdict[p] = 0;
    end

    // Each Posted TLP's passing verdict comes a fixed time after its own handshake.
    scheduling = 1;
    fork
      while (scheduling) begin
        @(negedge clk_core);
        for (int p = 0; p < PARTITIONS; p++)
          while (next_verdict[p] < EARLY_POSTED_COUNT && posted[p][next_verdict[p]].handshake >= 0) begin
            verdict_at(posted[p][next_verdict[p]].flit, 0, posted[p][next_verdict[p]].handshake + EARLY_VERDICT_DELAY);
            next_verdict[p]++;
          end
      end
      begin
        wait_until(at + 70);
        reg_check(partition_address(4, REG_TRACKER_USED), "TRACKER_USED after seven verdicts that fail before admission");

        // eight Posted TLPs at once, before any of their verdicts
        wait_until(offer + EARLY_VERDICT_DELAY - 10);
        for (int p = 0; p < PARTITIONS; p++)
          expect_true(accepted_of(posted[p]) == TRACKER_DEPTH,
                      $sformatf("port %0d: %0d Posted TLPs accepted before their verdicts, %0d expected with the failed Non-Posted TLPs' entries free",
                                p, accepted_of(posted[p]), TRACKER_DEPTH));
        wait_until(offer + 1500);
        accepted = 0;
        for (int p = 0; p < PARTITIONS; p++)
          accepted += accepted_of(posted[p]);
        $display("NOTE %0d of %0d Posted TLPs wait at the crossbar 1500 cycles after their offer", EARLY_POSTED_COUNT * PARTITIONS - accepted,
                 EARLY_POSTED_COUNT * PARTITIONS);

        // Every entry is taken again soon after a verdict frees it. The cycle in which a ready rises
        // is not specified, so the bound only has to tell a free entry from one still held.
        wait_until(offer + (EARLY_POSTED_COUNT / TRACKER_DEPTH - 1) * (EARLY_VERDICT_DELAY + EARLY_ENTRY_BOUND) + EARLY_ENTRY_BOUND);
        scheduling = 0;
      end
    join
    last_handshake = -1;
    last_pins = -1;
    accepted = 0;
    for (int p = 0; p < PARTITIONS; p++)
      foreach (posted[p][i]) begin
        longint free_at;
        free_at = (i < TRACKER_DEPTH) ? offer : posted[p][i - TRACKER_DEPTH].flit.presented;
        expect_true(posted[p][i].handshake >= 0 && free_at >= 0 && posted[p][i].handshake <= free_at + EARLY_ENTRY_BOUND,
                    $sformatf("port %0d: Posted %s accepted at %0d, an entry was free from the verdict at %0d", p, posted[p][i].name(),
                              posted[p][i].handshake, free_at));
        if (posted[p][i].handshake >= 0)
          accepted++;
        if (posted[p][i].handshake > last_handshake)
          last_handshake = posted[p][i].handshake;
      end
    for (int p = 0; p < PARTITIONS; p++) begin
      wait_seen(posted[p][EARLY_POSTED_COUNT - 1], 100);
      foreach (posted[p][i])
        if (posted[p][i].first_pins > last_pins)
          last_pins = posted[p][i].first_pins;
    end
    $display("NOTE %0d of %0d Posted TLPs with verdicts %0d cycles after their handshakes accepted, the last %0d cycles after the offer and at the pins %0d cycles after it",
             accepted, EARLY_POSTED_COUNT * PARTITIONS, EARLY_VERDICT_DELAY, last_handshake - offer, last_pins - offer);

    // credits for the head alone
    for (int p = 0; p < PARTITIONS; p++)
      grant_at(p, CLASS_NP, 1, heads[p].data_credits, cycle + 1);
    for (int p = 0; p < PARTITIONS; p++)
      wait_port_idle(p, EARLY_VERDICT_DELAY + 200);
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_true(heads[p].seen, $sformatf("port %0d: %s not sent after its grant", p, heads[p].name()));
      foreach (failed[p][i])
        expect_true(!failed[p][i].seen && !failed[p][i].marked,
                    $sformatf("port %0d: %s, which failed before admission, %s", p, failed[p][i].name(), failed[p][i].seen ? "sent" : "marked"));
      foreach (posted[p][i])
        expect_true(posted[p][i].seen && !posted[p][i].marked, $sformatf("port %0d: passing %s not delivered", p, posted[p][i].name()));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_check(partition_address(p, REG_DROP_COUNT), "DROP_COUNT after the drops");
      reg_check(partition_address(p, REG_TRACKER_USED), "TRACKER_USED after the drops");
      reg_check(partition_address(p, REG_CREDIT_NP), "CREDIT_NP after the drops");
    end
  endtask

  // The Posted class's grant at reset fills its counter, so its later credits come from the
  // returns that the link partner holds back.
  function automatic void credit_for(int port, int cls, int hdr, int data);
    if (cls == CLASS_P)
      return_at(port, cls, hdr, data, cycle + 1);
    else
      grant_at(port, cls, hdr, data, cycle + 1);
  endfunction

  // A known passing head of class `cls` waits for credits, and `count` TLPs of one ingress flit
  // behind it fail before admission. Credits for the head alone let it go, and the rest drop. With
  // `holder`, a TLP of another class that passes later takes a tracker entry first, so that the
  // failing TLPs take the others.
  task automatic drops_round(int cls, int count, bit holder);
    egr_tlp heads[PARTITIONS];
    egr_tlp holders[PARTITIONS];
    egr_tlp failed[PARTITIONS][$];
    longint at;
    at = cycle + 4;
    for (int p = 0; p < PARTITIONS; p++) begin
      egr_ingress_flit flit;
      heads[p] = directed_tlp(p, 16 + p, cls, 4, 1, 0, at, 0);
      if (holder)
        holders[p] = directed_tlp(p, 24 + p, (cls == CLASS_P) ? CLASS_CPL : CLASS_P, 2, 0, 0, at, 60);
      flit = open_directed(p);
      for (int i = 0; i < count; i++) begin
        egr_tlp tlp;
        tlp = send_tlp(p, cls, 1 + (i + p) % 4, flit);
        tlp.data_credits = i % 2;
        tlp.not_before = at + 1;
        failed[p].push_back(tlp);
      end
      verdict_at(flit, 1, at + 40);
    end
    wait_until(at + 50);
    for (int p = 0; p < PARTITIONS; p++)
      credit_for(p, cls, 1, heads[p].data_credits);
    for (int p = 0; p < PARTITIONS; p++)
      wait_port_idle(p, 300);
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_true(heads[p].seen, $sformatf("port %0d: %s not sent after its grant", p, heads[p].name()));
      if (holder)
        expect_true(holders[p].seen, $sformatf("port %0d: %s not sent", p, holders[p].name()));
      foreach (failed[p][i])
        expect_true(failed[p][i].handshake >= 0 && !failed[p][i].seen && !failed[p][i].marked,
                    $sformatf("port %0d: %s, which failed before admission, %s", p, failed[p][i].name(),
                              failed[p][i].seen ? "sent" : (failed[p][i].marked ? "marked" : "not accepted")));
    end
  endtask

  // Known passing TLPs of class `cls` on credits of their own, which move the class queue on.
  task automatic drops_pass(int cls, int count);
    egr_tlp tlps[PARTITIONS][$];
    for (int p = 0; p < PARTITIONS; p++) begin
      credit_for(p, cls, count, 0);
      for (int i = 0; i < count; i++)
        tlps[p].push_back(directed_tlp(p, 16 + p, cls, 1 + (i + p) % 4, 1, 0, cycle + 4, 0));
    end
    for (int p = 0; p < PARTITIONS; p++)
      wait_port_idle(p, 300);
    for (int p = 0; p < PARTITIONS; p++)
      foreach (tlps[p][i])
        expect_true(tlps[p][i].seen, $sformatf("port %0d: passing %s not sent", p, tlps[p][i].name()));
  endtask

  // Posted TLPs of one DW take no data credits, so as many as the port has header credits leave
  // it none.
  task automatic spend_posted_credits();
    egr_tlp last[PARTITIONS];
    for (int p = 0; p < PARTITIONS; p++)
      credit_hold[p][CLASS_P] = 1;
    for (int p = 0; p < PARTITIONS; p++)
      wait_port_idle(p, 300);
    for (int p = 0; p < PARTITIONS; p++) begin
      egr_ingress_flit flit;
      flit = open_directed(16 + p);
      verdict_at(flit, 0, cycle + 1);
      for (longint i = 0; i < models[p].available_hdr(CLASS_P); i++) begin
        last[p] = send_tlp(p, CLASS_P, 1, flit);
        last[p].not_before = cycle + 4;
      end
    end
    for (int p = 0; p < PARTITIONS; p++)
      wait_port_idle(p, 1000);
    for (int p = 0; p < PARTITIONS; p++)
      expect_true(last[p].seen && models[p].available_hdr(CLASS_P) == 0,
                  $sformatf("port %0d: %0d Posted header credits left", p, models[p].available_hdr(CLASS_P)));
  endtask

  // The head of each round stands one descriptor slot further on, so that over a class's rounds
  // every slot holds a waiting head while the TLPs behind it fail, once with each tracker entry
  // among theirs, and a passing TLP after every slot has held a failed one.
  task automatic drops_every_slot(int cls);
    for (int turn = 0; turn < 2 * DESCRIPTOR_DEPTH; turn++) begin
      drops_round(cls, DESCRIPTOR_DEPTH - 1, turn >= DESCRIPTOR_DEPTH);
      drops_pass(cls, 1);
    end
  endtask

  task automatic test_early_drops();
    max_cycles = 24000;
    for (int p = 0; p < PARTITIONS; p++) begin
      credit_hold[p][CLASS_NP] = 1;
      credit_hold[p][CLASS_CPL] = 1;
    end
    drops_two_classes();
    drops_every_slot(CLASS_NP);
    drops_every_slot(CLASS_CPL);
    drops_np_posted();
    spend_posted_credits();
    drops_every_slot(CLASS_P);
    drops_pass(CLASS_P, DESCRIPTOR_DEPTH + 1);
    drops_pass(CLASS_NP, DESCRIPTOR_DEPTH + 1);
    drops_pass(CLASS_CPL, DESCRIPTOR_DEPTH + 1);
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(partition_address(p, REG_DROP_COUNT), "DROP_COUNT after every round");
    drain(2000);
  endtask

  // RUN SELECTION
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "markers": test_markers();
      "ordering": test_ordering();
      "tracker": test_tracker();
      "replay": test_replay();
      "staging": test_staging();
      "resets": test_resets();
      "reset_transfer": test_reset_transfer();
      "registers": test_registers();
      "marker_ends": test_marker_ends();
      "early_drops": test_early_drops();
      default: egr_log::error($sformatf("no run named %s", test_name));
    endcase
  endtask

  function automatic void print_figures(int worst, int samples);
    case (test_name)
      "workload": begin
        longint slowest;
        slowest = -1;
        for (int p = 0; p < PARTITIONS; p++) begin
          longint rate;
          rate = (window_end > window_start && cycle >= window_end) ? window_beats[p] * 1000 / (window_end - window_start) : 0;
          $display("NOTE port %0d: %0d egress beats in the %0d-cycle window", p, window_beats[p], window_end - window_start);
          if (slowest < 0 || rate < slowest)
            slowest = rate;
        end
        $display("FIGURE egress_beats_per_kcycle %0d", slowest);
        if (slowest < 1000)
          egr_log::error($sformatf("sustained egress rate %0d beats per 1000 cycles, 1000 required", slowest));
      end
      "latency": begin
        if (samples == 0)
          egr_log::error("no uncontended TLP was measured");
        $display("FIGURE first_beat_latency_cycles %0d", worst);
      end
      "markers":
        $display("FIGURE marker_placement_errors %0d", egr_log::marker_errors);
      default: begin
      end
    endcase
  endfunction
