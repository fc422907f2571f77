// Runs of the top-level testbench, selected with +test=NAME

  function automatic logic [39:0] buffer_base(int s);
    return {8'(s + 1), 32'(32'h0040_0000 * (s + 1))};
  endfunction

  function automatic logic [39:0] save_area(int index);
    return 40'hF0_0000_0000 + 40'h10000 * 40'(index);
  endfunction

  task automatic program_all(logic [31:0] size, logic [31:0] stride);
    set_phase("program the streams");
    for (int s = 0; s < STREAMS; s++) begin
      program_stream(s, buffer_base(s), size, stride);
    end
  endtask

  function automatic void push_write(int s, int bytes, logic [4:0] context_id);
    write_t w;
    w = '{seq: generated_next[s], stream: 2'(s), context_id: context_id, bytes: 6'(bytes), data: rng.data256()};
    generated_next[s]++;
    u_producers.push(w);
  endfunction

  // The write with a given sequence number, from the front ends' lists or newly made
  function automatic write_t head_write(int s, logic [15:0] seq);
    write_t w;
    if (!u_producers.take(s, seq, w)) begin
      w = '{seq: seq, stream: 2'(s), context_id: model.job.context_id[s], bytes: 6'd32, data: rng.data256()};
      if (seq == generated_next[s]) begin
        generated_next[s]++;
      end
    end
    return w;
  endfunction

  // Head writes of all four streams arriving together at two or three ports
  task automatic head_burst(bit three_ports);
    write_t heads [STREAMS];
    set_phase($sformatf("head writes of four streams at %0d ports", three_ports ? 3 : 2));
    quiesce();
    for (int s = 0; s < STREAMS; s++) begin
      heads[s] = head_write(s, model.job.head_seq[s]);
    end
    u_producers.push_directed(0, heads[0]);
    u_producers.push_directed(0, heads[1]);
    if (three_ports) begin
      u_producers.push_directed(3, heads[2]);
      u_producers.push_directed(5, heads[3]);
    end else begin
      u_producers.push_directed(5, heads[2]);
      u_producers.push_directed(5, heads[3]);
    end
    cycles(40);
    if (model.all_expected_bytes() != 0 || u_producers.presenting() != 0) begin
      cycles(200);
    end
    u_producers.set_paused(1'b0);
  endtask

  // Two runs of one stream's writes that commit back to back with a short gap: with no context change,
  // stall, drain or 16 idle cycles between them, every line they touch is written once
  task automatic packing();
    write_t w;
    logic [15:0] head;
    int writes_before;
    int lines;
    set_phase("line packing across a short gap");
    quiesce();
    u_axi.set_pressure(100, 100, 100, 100, 2, 2, 1'b0);
    head = model.job.head_seq[0];
    for (int i = 1; i <= 41; i++) begin
      if (i != 21) begin
        w = '{seq: head + 16'(i), stream: 2'd0, context_id: model.job.context_id[0], bytes: 6'(4 * rng.range(1, 8)),
              data: rng.data256()};
        u_producers.push_directed(i % 4, w);
      end
    end
    cycles(40);
    writes_before = model.stream_writes[0];
    model.stream_lines[0].delete();
    w = '{seq: head, stream: 2'd0, context_id: model.job.context_id[0], bytes: 6'd32, data: rng.data256()};
    u_producers.push_directed(4, w);
    cycles(14);
    w = '{seq: head + 16'd21, stream: 2'd0, context_id: model.job.context_id[0], bytes: 6'd32, data: rng.data256()};
    u_producers.push_directed(5, w);
    for (int s = 0; s < STREAMS; s++) begin
      generated_next[s] = (s == 0) ? head + 16'd42 : generated_next[s];
    end
    while (model.all_expected_bytes() != 0 || u_producers.presenting() != 0) begin
      cycles(1);
    end
    cycles(40);
    lines = model.stream_lines[0].num();
    tb_note($sformatf("%0d writes of stream 0 on %0d lines", model.stream_writes[0] - writes_before, lines));
    if (model.stream_writes[0] - writes_before != lines) begin
      tb_error($sformatf("two runs of stream 0 with a short gap took %0d line writes for %0d lines",
                         model.stream_writes[0] - writes_before, lines));
    end
    u_producers.set_paused(1'b0);
  endtask

  // Count a stream's line writes from here on
  int lines_mark [STREAMS];

  function automatic void mark_lines(int s);
    lines_mark[s] = model.stream_writes[s];
    model.stream_lines[s].delete();
  endfunction

  function automatic void check_lines_once(int s, string what);
    int writes;
    int lines;
    writes = model.stream_writes[s] - lines_mark[s];
    lines = model.stream_lines[s].num();
    tb_note($sformatf("%0d writes of stream %0d on %0d lines", writes, s, lines));
    if (writes != lines) begin
      tb_error($sformatf("%s: stream %0d took %0d line writes for %0d lines", what, s, writes, lines));
    end
  endfunction

  function automatic write_t make_write(int s, logic [15:0] seq, logic [4:0] context_id, int bytes);
    return '{seq: seq, stream: 2'(s), context_id: context_id, bytes: 6'(bytes), data: rng.data256()};
  endfunction

  // Two streams commit one write per cycle each, so that their records are read side by side in one
  // pair. With no context change, stall, drain or 16 idle cycles, every line of either is written once
  task automatic packing_side_by_side(int first, int second);
    logic [15:0] head [2];
    int streams [2];
    set_phase($sformatf("line packing of streams %0d and %0d read side by side", first, second));
    quiesce();
    u_axi.set_pressure(100, 100, 100, 100, 2, 2, 1'b0);
    streams = '{first, second};
    foreach (streams[k]) begin
      head[k] = model.job.head_seq[streams[k]];
      mark_lines(streams[k]);
    end
    for (int i = 0; i < 40; i++) begin
      foreach (streams[k]) begin
        u_producers.push_directed(streams[k] + 4 * k, make_write(streams[k], head[k] + 16'(i),
                                  model.job.context_id[streams[k]], 4 * rng.range(1, 4)));
      end
    end
    foreach (streams[k]) begin
      generated_next[streams[k]] = head[k] + 16'd40;
    end
    while (u_producers.remaining() != 0 || model.all_expected_bytes() != 0) begin
      cycles(1);
    end
    cycles(40);
    foreach (streams[k]) begin
      check_lines_once(streams[k], "two streams read side by side");
    end
    u_producers.set_paused(1'b0);
  endtask

  // One write of each stream every fourth cycle, the streams a cycle apart, so that no write waits for
  // another, until every slot of every window has been written. Each reaches the base at the latency
  task automatic every_slot_at_latency();
    logic [15:0] head [STREAMS];
    set_phase("every slot of every stream at the pipeline's latency");
    quiesce();
    u_axi.set_pressure(100, 100, 100, 100, 2, 2, 1'b0);
    for (int s = 0; s < STREAMS; s++) begin
      head[s] = model.job.head_seq[s];
    end
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      for (int s = 0; s < STREAMS; s++) begin
        latency_exact[model.key(s, head[s] + 16'(i))] = 1'b1;
        u_producers.push_directed(s, make_write(s, head[s] + 16'(i), model.job.context_id[s], 4 * rng.range(0, 8)));
        cycles(1);
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      generated_next[s] = head[s] + 16'(WINDOW_DEPTH);
    end
    quiesce();
    if (latency_exact.num() != 0) begin
      tb_error($sformatf("%0d writes of the every-slot phase did not pass the window base", latency_exact.num()));
    end
    u_producers.set_paused(1'b0);
  endtask

  // Score of a port's older entry
  function automatic int grant_score(write_t w, int wait_count);
    return (wait_count > 7 ? 7 : wait_count) + (8 - payload_bytes(w.bytes) / 4) / 2;
  endfunction

  // Writes at every port with no read under way, so that the grants follow the arbitration rules
  // alone: head writes first, then ordinary writes by score. Streams 2 and 3 get ordinary writes,
  // and with heads set, streams 0 and 1 each get their head write among those of two ports. A model of
  // the skid entries, waits and the rotating pointer predicts every pop, and so every ready
  task automatic arbitration_order(int per_stream, bit heads, int head_port = 0);
    write_t pool [$];
    write_t lists [8][$];
    write_t entries [8][$];
    write_t w;
    int wait_count [8];
    int taken [8][$];
    int pointer;
    int last;
    int head_ports [$];
    int pair_port;
    int first;
    int second;
    int score;
    int best_score;
    int p;
    int cycle_count;
    int total;
    logic [15:0] head [STREAMS];
    logic [1:0] bank_offset [STREAMS];
    logic [1:0] head_class_stream;
    logic [1:0] head_class_bank;
    bit mismatch;
    set_phase($sformatf("arbitration order, %0d ordinary writes per stream, %0d head writes", per_stream, heads ? 2 : 0));
    quiesce();
    u_axi.set_pressure(100, 100, 100, 100, 2, 2, 1'b0);
    for (int s = 0; s < STREAMS; s++) begin
      head[s] = model.job.head_seq[s];
      bank_offset[s] = 2'(model.job.head_slot[s]) - head[s][1:0];
    end
    for (int s = 2; s < STREAMS; s++) begin
      for (int i = s - 1; i < per_stream + s - 1; i++) begin
        pool.push_back(make_write(s, head[s] + 16'(i), model.job.context_id[s], rng.chance(5) ? 5 : 4 * rng.range(0, 8)));
      end
    end
    pool.shuffle();
    foreach (pool[i]) begin
      lists[i % 8].push_back(pool[i]);
    end
    for (p = 0; p < 8; p++) begin
      lists[p].sort() with (int'(item.stream) * 65536 + int'(16'(item.seq - head[item.stream])));
      wait_count[p] = 0;
    end
    if (heads) begin
      for (int s = 0; s < 2; s++) begin
        p = (head_port + 3 * s) % 8;
        lists[p].insert(rng.below(lists[p].size() + 1), make_write(s, head[s], model.job.context_id[s], 4 * rng.range(0, 8)));
      end
    end

    // A lone write at port 7 is granted alone, which leaves the pointer at port 0
    u_producers.push_directed(7, make_write(3, head[3] + 16'd1, model.job.context_id[3], 32));
    cycles(12);
    pointer = 0;
    total = 0;
    for (p = 0; p < 8; p++) begin
      foreach (lists[p][i]) begin
        u_producers.push_directed(p, lists[p][i]);
        total++;
      end
    end

    mismatch = 1'b0;
    cycle_count = 0;
    while (!mismatch && total != 0) begin
      @(negedge core_clk);
      cycle_count++;
      if (cycle_count > 400) begin
        tb_error("arbitration order: the ports did not empty in 400 cycles");
        break;
      end

      // Ready follows the entries held
      for (p = 0; p < 8; p++) begin
        taken[p].delete();
        if (prod_ready[p] != (entries[p].size() < 2)) begin
          tb_error($sformatf("arbitration order: port %0d ready %0d with %0d entries expected", p, prod_ready[p], entries[p].size()));
          mismatch = 1'b1;
        end
      end

      // Head writes from either entry: a port with two of them first, else the first two head ports from the pointer
      head_ports.delete();
      pair_port = -1;
      last = -1;
      for (int k = 0; k < 8; k++) begin
        p = (pointer + k) % 8;
        foreach (entries[p][e]) begin
          if (entries[p][e].stream < 2 && entries[p][e].seq == head[entries[p][e].stream]) begin
            taken[p].push_back(e);
          end
        end
        if (taken[p].size() == 2 && pair_port < 0) begin
          pair_port = p;
        end
        if (taken[p].size() != 0) begin
          head_ports.push_back(p);
        end
      end
      if (pair_port >= 0) begin
        head_ports = '{pair_port};
      end else if (head_ports.size() > 2) begin
        head_ports = head_ports[0:1];
      end
      for (p = 0; p < 8; p++) begin
        if (!(p inside {head_ports})) begin
          taken[p].delete();
        end else if (pair_port < 0) begin
          taken[p] = taken[p][0:0];
        end
      end
      if (head_ports.size() != 0) begin
        last = head_ports[head_ports.size() - 1];
        w = entries[last][taken[last][0]];
        head_class_stream = w.stream;
        head_class_bank = 2'(w.seq) + bank_offset[w.stream];
      end

      // Ordinary writes by score beside at most one head write, ties to the first port from the pointer,
      // and never on the bank of the grant beside them
      first = -1;
      second = -1;
      if (pair_port < 0 && head_ports.size() < 2) begin
        best_score = -1;
        for (int k = 0; k < 8; k++) begin
          p = (pointer + k) % 8;
          if (entries[p].size() != 0 && entries[p][0].stream >= 2) begin
            score = grant_score(entries[p][0], wait_count[p]);
            if (score > best_score) begin
              first = p;
              best_score = score;
            end
          end
        end
        if (head_ports.size() == 0 && first >= 0) begin
          w = entries[first][0];
          head_class_stream = w.stream;
          head_class_bank = 2'(w.seq) + bank_offset[w.stream];
          best_score = -1;
          for (int k = 0; k < 8; k++) begin
            p = (pointer + k) % 8;
            if (p != first && entries[p].size() != 0 && entries[p][0].stream >= 2 &&
                !(entries[p][0].stream == head_class_stream && 2'(entries[p][0].seq) + bank_offset[entries[p][0].stream] == head_class_bank)) begin
              score = grant_score(entries[p][0], wait_count[p]);
              if (score > best_score) begin
                second = p;
                best_score = score;
              end
            end
          end
        end else if (first >= 0) begin
          // Beside a head write, the best candidate off the head's bank
          best_score = -1;
          first = -1;
          for (int k = 0; k < 8; k++) begin
            p = (pointer + k) % 8;
            if (entries[p].size() != 0 && entries[p][0].stream >= 2 &&
                !(entries[p][0].stream == head_class_stream && 2'(entries[p][0].seq) + bank_offset[entries[p][0].stream] == head_class_bank)) begin
              score = grant_score(entries[p][0], wait_count[p]);
              if (score > best_score) begin
                second = p;
                best_score = score;
              end
            end
          end
        end
      end
      if (first >= 0) begin
        taken[first].push_back(0);
        last = first;
      end
      if (second >= 0) begin
        taken[second].push_back(0);
        last = second;
      end
      if (last >= 0) begin
        pointer = (last + 1) % 8;
      end

      // Pops, waits and captures at the edge that ends the cycle
      for (p = 0; p < 8; p++) begin
        if (0 inside {taken[p]}) begin
          wait_count[p] = 0;
        end else if (entries[p].size() != 0) begin
          wait_count[p]++;
        end else begin
          wait_count[p] = 0;
        end
        for (int e = entries[p].size() - 1; e >= 0; e--) begin
          if (e inside {taken[p]}) begin
            entries[p].delete(e);
          end
        end
        if (prod_valid[p] && prod_ready[p]) begin
          w = '{seq: prod_seq[p], stream: prod_stream[p], context_id: prod_context[p], bytes: prod_bytes[p], data: prod_data[p]};
          entries[p].push_back(w);
          total--;
        end
      end
      if (total == 0 && entries[0].size() + entries[1].size() + entries[2].size() + entries[3].size() + entries[4].size() +
          entries[5].size() + entries[6].size() + entries[7].size() != 0) begin
        total = -1;
      end else if (total < 0 && entries[0].size() + entries[1].size() + entries[2].size() + entries[3].size() +
                   entries[4].size() + entries[5].size() + entries[6].size() + entries[7].size() == 0) begin
        total = 0;
      end
    end
    tb_note($sformatf("arbitration order matched the model for %0d cycles", cycle_count));

    // Let the streams commit
    for (int s = 0; s < STREAMS; s++) begin
      if (!heads || s >= 2) begin
        u_producers.push_directed(s, make_write(s, head[s], model.job.context_id[s], 32));
      end
      generated_next[s] = head[s] + 16'(s < 2 ? 1 : per_stream + s - 1);
    end
    if (mismatch) begin
      u_producers.clear();
    end
    quiesce();
    for (int s = 0; s < STREAMS && !mismatch; s++) begin
      if (model.job.head_seq[s] != generated_next[s]) begin
        tb_error($sformatf("arbitration order: stream %0d committed up to %0d, not %0d", s, model.job.head_seq[s], generated_next[s]));
      end
    end
    u_producers.set_paused(1'b0);
  endtask

  task automatic wait_remaining(int count, int limit = 20000);
    longint start;
    start = core_cycle;
    while (u_producers.remaining() > count && core_cycle - start < limit) begin
      cycles(1);
    end
  endtask

  // Wait until enough ports hold a write that is not taken
  task automatic wait_busy_ports(int count, int limit = 3000);
    longint start;
    int waiting;
    start = core_cycle;
    forever begin
      @(negedge core_clk);
      waiting = 0;
      for (int p = 0; p < 8; p++) begin
        if (prod_valid[p] && !prod_ready[p]) begin
          waiting++;
        end
      end
      if (waiting >= count || core_cycle - start > limit) begin
        break;
      end
    end
  endtask

  task automatic wait_stalled(int s, int limit = 5000);
    longint start;
    start = core_cycle;
    while (!(model.job.stalled[s] && model.expected_bytes(s) == 0)) begin
      cycles(1);
      if (core_cycle - start > limit) begin
        tb_error($sformatf("stream %0d not stalled with its bytes written after %0d cycles (model stalled %0d, %0d bytes expected)",
                           s, limit, model.job.stalled[s], model.expected_bytes(s)));
        break;
      end
    end
  endtask

  // Stop the front ends once hold is up, so that a write can still be presented in its first cycle
  task automatic pause_after_hold();
    while (preempt_phase < 2) begin
      @(negedge core_clk);
    end
    u_producers.set_paused(1'b1);
  endtask

  task automatic check_all_stream_registers();
    for (int s = 0; s < STREAMS; s++) begin
      check_stream_registers(s);
    end
  endtask

  // smoke: bring-up and a few writes of every stream through every port
  task automatic test_smoke();
    workload_t work;
    watchdog_limit = 8000;
    start_up();
    set_phase("registers after reset");
    check_known(REG_CTRL);
    check_all_stream_registers();
    program_all(32'h0001_0000, 32'h0001_0000);
    write_ok(REG_CTRL, 32'h1);
    restart_generation();
    work = mixed(24, 0, 1, 1);
    work.field_percent = 0;
    for (int s = 0; s < STREAMS; s++) begin
      generate_stream(s, work);
    end
    final_checks();
    every_slot_at_latency();
    final_checks();
  endtask

  // sustained: the throughput workload of the interface specification
  task automatic test_sustained();
    longint figure;
    watchdog_limit = 14000;
    start_up();
    program_all(32'h0010_0000, 32'h0);
    u_axi.set_pressure(100, 100, 100, 100, 8, 8, 1'b0);
    for (int p = 0; p < 8; p++) begin
      u_producers.configure(p, 4'(1 << (p % 4)), 100, 0);
    end
    restart_generation();
    for (int s = 0; s < STREAMS; s++) begin
      generate_stream(s, in_order(3300, 32, 0));
    end
    set_phase("sustained traffic");
    write_ok(REG_CTRL, 32'h1);
    while (window_start < 0 || core_cycle < window_start + 4000) begin
      cycles(10);
    end
    figure = window_bytes * 1000 / 4000;
    $display("FIGURE bytes_per_kcycle %0d", figure);
    if (figure < 64000) begin
      tb_error($sformatf("sustained rate %0d bytes per 1,000 cycles, below the 64,000 of the specification", figure));
    end
    tb_note($sformatf("measurement window from cycle %0d, traffic from cycle %0d", window_start, traffic_start));
    final_checks();
  endtask

  // random: random ports, byte counts, contexts and arrival order, and head bursts
  task automatic test_random();
    watchdog_limit = 30000;
    start_up();
    program_all(32'h0000_8000, 32'h0000_8000);
    write_ok(REG_CTRL, 32'h1);
    random_ports(40, 4);
    u_axi.set_pressure(75, 75, 100, 100, 1, 24, 1'b1);
    restart_generation();
    for (int s = 0; s < STREAMS; s++) begin
      generate_stream(s, mixed(420, 0, 7, 12));
    end
    set_phase("random traffic");
    wait_remaining(1100);
    head_burst(1'b0);
    wait_remaining(500);
    head_burst(1'b1);
    drain();
    packing();
    packing_side_by_side(1, 2);
    packing_side_by_side(3, 0);
    arbitration_order(40, 1'b0);
    for (int p = 0; p < 8; p++) begin
      arbitration_order(16, 1'b1, p);
    end
    final_checks();
  endtask

  // wrap: a resumed image near the end of the sequence range, run across the wrap
  task automatic test_wrap();
    sou_job j;
    write_t w;
    logic [15:0] head;
    values_t v;
    int distances [4] = '{1, 4, 5, WINDOW_DEPTH - 1};
    int bytes;
    watchdog_limit = 30000;
    start_up();
    program_all(32'h0001_0000, 32'h0001_0000);
    write_ok(REG_CTRL, 32'h1);
    random_ports(60, 2);
    u_axi.set_pressure(90, 90, 80, 80, 1, 12, 1'b1);

    set_phase("build an image near the sequence wrap");
    j = new();
    skip_seq.delete();
    for (int s = 0; s < STREAMS; s++) begin
      head = 16'(65536 - 120 - 40 * s);
      j.head_seq[s] = head;
      j.head_slot[s] = int'(head) % WINDOW_DEPTH;
      j.context_id[s] = 5'(s + 1);
      v = '{committed: 32'(32'h300 + 32'h40 * s), pending: 32'(32'h300 + 32'h40 * s),
            written: 32'(24 + s), generated: 32'(30 + s)};
      j.live[s][s + 1] = v;
      j.stored[s][s + 1] = '{committed: 32'h100, pending: 32'h100, written: 32'd5, generated: 32'd6};
      j.live[s][0] = '{committed: 32'h80, pending: 32'h80, written: 32'd2, generated: 32'd3};
      j.stored[s][0] = j.live[s][0];
      foreach (distances[i]) begin
        bytes = 4 * rng.range(1, 8);
        w = '{seq: head + 16'(distances[i]), stream: 2'(s), context_id: 5'(s + 1), bytes: 6'(bytes),
              data: rng.data256()};
        j.entries[model.key(s, w.seq)] = w;
        skip_seq[s * 65536 + int'(w.seq)] = 1'b1;
      end
    end
    model.preload(memory, save_area(1), j, rng);
    u_producers.set_paused(1'b1);
    preempt(1'b1, save_area(1));
    check_all_stream_registers();
    for (int s = 0; s < STREAMS; s++) begin
      check_table_word(1'b0, (s + 1) * 4 + s);
      check_table_word(1'b1, ((s + 1) * 4 + s) * 2 + 1);
    end

    set_phase("traffic across the sequence wrap");
    restart_generation();
    for (int s = 0; s < STREAMS; s++) begin
      generate_stream(s, mixed(660, 1, 6, 10));
    end
    u_producers.set_paused(1'b0);
    drain();
    preempt(1'b0, save_area(2));
    final_checks();
  endtask

  // contexts: context changes inside every stream, and the tables after swaps
  task automatic test_contexts();
    workload_t work;
    int index;
    watchdog_limit = 30000;
    start_up();
    program_all(32'h0000_1000, 32'h0000_1000);

    // Streams 2 and 3 have every context region on the same bytes
    write_ok(stream_register(2, STRIDE), 32'h0);
    write_ok(stream_register(3, STRIDE), 32'h0);
    write_ok(REG_CTRL, 32'h1);
    random_ports(50, 2);
    u_axi.set_pressure(90, 90, 100, 100, 2, 10, 1'b1);
    restart_generation();
    work = mixed(400, 0, 31, 6);
    work.run_min = 1;
    work.run_max = 3;
    for (int s = 0; s < STREAMS; s++) begin
      generate_stream(s, work);
    end
    set_phase("traffic with context changes");
    wait_remaining(800);

    set_phase("tables in mid-run");
    quiesce();
    for (int s = 0; s < STREAMS; s++) begin
      read_check(stream_register(s, CONTEXT), model.context_register(s), '1, $sformatf("CONTEXT of stream %0d", s));
      check_table_word(1'b0, int'(model.job.context_id[s]) * 4 + s);
      check_table_word(1'b0, rng.below(32) * 4 + s);
      index = rng.below(32) * 4 + s;
      check_table_word(1'b1, index * 2 + rng.below(2));
    end
    u_producers.set_paused(1'b0);
    final_checks();

    set_phase("tables at the end");
    for (int c = 0; c < 32; c++) begin
      check_table_word(1'b0, c * 4 + 1);
    end
    for (int i = 0; i < 8; i++) begin
      check_table_word(1'b1, rng.below(256));
    end

  endtask

  // stall: one stream at its buffer end while the others run, then a resize
  task automatic test_stall();
    workload_t work;
    logic [31:0] head_before;
    watchdog_limit = 30000;
    start_up();
    program_all(32'h0001_0000, 32'h0001_0000);
    program_stream(1, buffer_base(1), 32'd1300, 32'h0001_0000);
    write_ok(REG_CTRL, 32'h1);
    random_ports(70, 4);
    u_axi.set_pressure(85, 85, 100, 100, 1, 10, 1'b1);
    restart_generation();
    work = mixed(420, 0, 3, 8);
    work.field_percent = 0;
    for (int s = 0; s < STREAMS; s++) begin
      if (s == 0 || s == 2) begin
        generate_stream(s, work);
      end
    end

    // Stream 3 fills context 0, moves to context 1, and stalls on its return to context 0
    program_stream(3, buffer_base(3), 32'd200, 32'h0001_0000);
    for (int i = 0; i < 6; i++) begin
      push_write(3, 32, 5'd0);
    end
    for (int i = 0; i < 2; i++) begin
      push_write(3, 32, 5'd1);
    end
    push_write(3, 32, 5'd0);
    for (int i = 0; i < 40; i++) begin
      push_write(3, 4 * rng.range(0, 8), 5'd2);
    end

    // 1,280 bytes, a zero-byte write at the limit, 12 bytes that leave a partial line, a visit to
    // context 1 with room to spare, and a return to context 0 that cannot fit
    for (int i = 0; i < 40; i++) begin
      push_write(1, 32, 5'd0);
    end
    push_write(1, 0, 5'd0);
    push_write(1, 12, 5'd0);
    push_write(1, 32, 5'd1);
    push_write(1, 32, 5'd1);
    push_write(1, 32, 5'd0);
    for (int i = 0; i < 300; i++) begin
      push_write(1, 4 * rng.range(1, 8), 5'd0);
    end

    set_phase("stream 1 stalls at its buffer end");
    wait_stalled(1);
    cycles(50);
    head_before = model.head_register(1);
    read_check(stream_register(1, STATUS), 32'h1, '1, "STATUS of the stalled stream");
    read_check(stream_register(1, HEAD), head_before, '1, "HEAD of the stalled stream");
    read_check(stream_register(1, CONTEXT), 32'h0, '1, "CONTEXT of the stalled stream");
    read_check(stream_register(0, STATUS), 32'h0, 32'h1, "STATUS of a running stream");

    set_phase("a SIZE write that does not release the stall");
    write_ok(stream_register(1, SIZE), 32'd1310);
    cycles(100);
    read_check(stream_register(1, STATUS), 32'h1, '1, "STATUS after a SIZE too small");
    read_check(stream_register(1, HEAD), head_before, '1, "HEAD after a SIZE too small");

    set_phase("a SIZE write that releases it");
    write_ok(stream_register(1, SIZE), 32'h0001_0000);

    set_phase("stream 3 stalls after a context change");
    wait_stalled(3);
    read_check(stream_register(3, STATUS), 32'h1, '1, "STATUS after a stall on a context change");
    read_check(stream_register(3, CONTEXT), 32'h0, '1, "CONTEXT after a stall on a context change");
    check_table_word(1'b0, 1 * 4 + 3);
    write_ok(stream_register(3, SIZE), 32'h0001_0000);

    // The bench holds twelve runs at most, so the stall run also takes the trials of stall_flush
    // once its traffic has drained
    set_phase("traffic of the stall run drains");
    drain();
    watchdog_limit = core_cycle + 20000;
    stall_flush_trials();
    final_checks();
    stall_flush_verdict();
  endtask

  // Lines of a stream written more than once across a stall, with their counts
  string stall_flush_misses [$];

  // Writes of 32 bytes that each other stream sends during a trial
  int beside_writes [STREAMS] = '{default: 0};

  // A run of writes that commit back to back and end at the buffer end, with the write that does not
  // fit already in the window, so that the stall begins while the last records are still being read.
  // Meanwhile each other stream sends its beside_writes.
  // From the first commit of the run to the release, every line of the stream goes out at most once
  task automatic stall_after_run(int s, int count, int bytes);
    logic [15:0] head;
    logic [4:0] context_id;
    logic [31:0] committed;
    int writes;
    int line_writes [bit [33:0]];
    logic [15:0] other_head;
    set_phase($sformatf("stream %0d stalls after %0d writes of %0d bytes, beside %0d, %0d, %0d and %0d writes", s, count,
                        bytes, beside_writes[0], beside_writes[1], beside_writes[2], beside_writes[3]));
    quiesce();
    head = model.job.head_seq[s];
    context_id = model.job.context_id[s];
    committed = model.job.live[s][context_id].committed;
    write_ok(stream_register(s, SIZE), committed + 32'(count * bytes));
    mark_lines(s);

    // Fill the window behind the head, then let the head commit them all
    for (int i = 1; i <= count; i++) begin
      u_producers.push_directed((s + i) % 8, make_write(s, head + 16'(i), context_id, i == count ? 32 : bytes));
    end
    cycles(40);

    // Keep the reads of the other streams going meanwhile, so that the run's records are read between theirs
    for (int other = 0; other < STREAMS; other++) begin
      if (other == s) begin
        continue;
      end
      other_head = model.job.head_seq[other];
      for (int i = 0; i < beside_writes[other]; i++) begin
        u_producers.push_directed(other + 4 * (i % 2), make_write(other, other_head + 16'(i),
                                  model.job.context_id[other], 32));
      end
      generated_next[other] = other_head + 16'(beside_writes[other]);
    end
    u_producers.push_directed(s, make_write(s, head, context_id, bytes));
    generated_next[s] = head + 16'(count + 1);
    wait_stalled(s);
    cycles(40);

    // Count the line writes before the release
    writes = model.stream_writes[s] - lines_mark[s];
    line_writes = model.stream_lines[s];
    $display("stall_flush: stream %0d offset %0d to %0d, %0d line writes on %0d lines", s, committed,
             committed + 32'(count * bytes), writes, line_writes.num());
    foreach (line_writes[line]) begin
      if (line_writes[line] > 1) begin
        stall_flush_misses.push_back($sformatf("stream %0d line %h written %0d times across its stall", s,
                                               {line, 6'b0}, line_writes[line]));
        $display("stall_flush: FAIL, %s", stall_flush_misses[$]);
      end
    end

    set_phase($sformatf("release of stream %0d", s));
    write_ok(stream_register(s, SIZE), 32'h0001_0000);
    quiesce();
  endtask

  // Buffer-end stalls that begin while the last record committed before them is read (review row L8),
  // from a quiet unit whose streams all have room; every line of a stream goes out once across its stall
  task automatic stall_flush_trials();
    u_axi.set_pressure(100, 100, 100, 100, 2, 2, 1'b0);

    // Runs that end inside a line, one that ends on a line boundary, and one that starts mid-line
    stall_after_run(0, 5, 12);
    stall_after_run(1, 9, 20);
    stall_after_run(2, 3, 4);
    stall_after_run(3, 2, 32);
    stall_after_run(0, 6, 8);

    // The same under write back-pressure
    u_axi.set_pressure(60, 60, 100, 100, 1, 8, 1'b1);
    stall_after_run(1, 7, 28);
    stall_after_run(2, 12, 16);

    // The same beside writes of the other three streams, whose read pairs go ahead of the last record of
    // the run, so that it reaches the read path several cycles after the others. Six writes keep that gap
    // under the 16 idle cycles after which the open line is sent anyway.
    u_axi.set_pressure(100, 100, 100, 100, 2, 2, 1'b0);
    beside_writes = '{6, 6, 6, 6};
    stall_after_run(0, 5, 12);
    stall_after_run(1, 3, 20);
    stall_after_run(2, 5, 12);
    stall_after_run(3, 7, 8);

    // Twelve writes of each other stream hold the last record of the run for longer than those 16 idle
    // cycles, so the idle flush must wait for it as well (review row L9): before that fix the line of
    // stream 2 went out twice here
    beside_writes = '{12, 12, 12, 12};
    stall_after_run(2, 5, 12);

    // Beside ten writes of stream 3 and three of stream 0, so that the last record of the run is read
    // together with one of stream 0 instead of alone
    beside_writes = '{3, 0, 0, 10};
    stall_after_run(2, 3, 12);
    beside_writes = '{default: 0};
    u_producers.set_paused(1'b0);
  endtask

  // The misses of the trials, after the final checks
  task automatic stall_flush_verdict();
    if (stall_flush_misses.size() != 0) begin
      tb_error($sformatf("%0d lines written more than once across a stall, the first: %s", stall_flush_misses.size(),
                         stall_flush_misses[0]));
      $error("stall_flush: FAIL, %0d lines written more than once across a stall", stall_flush_misses.size());
    end else begin
      $display("stall_flush: PASS");
    end
  endtask

  // stall_flush: the trials alone, from reset (make stall-flush)
  task automatic test_stall_flush();
    watchdog_limit = 20000;
    start_up();
    program_all(32'h0001_0000, 32'h0001_0000);
    write_ok(REG_CTRL, 32'h1);
    restart_generation();
    stall_flush_trials();
    final_checks();
    stall_flush_verdict();
  endtask

  // stall_idle_flush: the last record of a stalled run held behind twelve writes of each other stream, longer
  // than the 16 idle cycles after which the open line is sent (review row L9), alone from reset
  // (make stall-idle-flush); the same case is one of the trials of stall_flush and of the stall run
  task automatic test_stall_idle_flush();
    watchdog_limit = 20000;
    start_up();
    program_all(32'h0001_0000, 32'h0001_0000);
    write_ok(REG_CTRL, 32'h1);
    restart_generation();
    u_axi.set_pressure(100, 100, 100, 100, 2, 2, 1'b0);
    beside_writes = '{12, 12, 12, 12};
    stall_after_run(2, 5, 12);
    beside_writes = '{default: 0};
    u_producers.set_paused(1'b0);
    final_checks();
    stall_flush_verdict();
  endtask

  // preempt: save in mid-traffic, a new job, its save, resume of the first job, resume of the second
  task automatic test_preempt();
    int tag_table;
    int tag_select_write;
    int tag_select_read;
    watchdog_limit = 45000;
    start_up();
    program_all(32'h0001_0000, 32'h0000_0800);
    write_ok(REG_CTRL, 32'h1);
    random_ports(80, 2);
    u_axi.set_pressure(90, 90, 90, 90, 1, 8, 1'b1);

    set_phase("job A");
    restart_generation();
    for (int s = 0; s < STREAMS; s++) begin
      generate_stream(s, mixed(480, 0, 7, 10));
    end
    cycles(500);
    wait_busy_ports(3);

    // Save A with register accesses while it runs
    set_phase("save job A in mid-traffic");
    request_preempt(1'b0, save_area(1));
    tag_table = u_ahb.post(1'b0, REG_TBL_LO, '0);
    register_written(REG_TBL_SEL, 32'h1AB);
    tag_select_write = u_ahb.post(1'b1, REG_TBL_SEL, 32'h1AB);
    tag_select_read = u_ahb.post(1'b0, REG_TBL_SEL, '0);
    pause_after_hold();
    wait_preempt();
    wait_access(tag_select_read);
    if (!u_ahb.response(tag_table)) begin
      tb_error("TBL_DATA_LO read during a save returned OKAY");
    end
    if (u_ahb.response(tag_select_write) || u_ahb.read_data(tag_select_read) != 32'h1AB) begin
      tb_error($sformatf("TBL_SEL write during a save: response %0d, reads %h",
                         u_ahb.response(tag_select_write), u_ahb.read_data(tag_select_read)));
    end
    if (waiting_at_hold == 0) begin
      tb_error("no write was waiting at a port when hold rose");
    end
    if (presented_in_hold == 0) begin
      tb_error("no write was presented in the cycle hold rose");
    end
    u_producers.stash(0);
    check_all_stream_registers();
    read_check(REG_GSTATUS, 32'h0, '1, "GSTATUS after the save");
    check_table_word(1'b0, 4 * 3 + 2);
    u_producers.set_paused(1'b0);

    // Job B starts at sequence 0 with the base it sees when hold falls
    set_phase("job B");
    restart_generation();
    for (int s = 0; s < STREAMS; s++) begin
      generate_stream(s, mixed(300, 16, 23, 10));
    end
    cycles(400);
    wait_busy_ports(2);
    set_phase("save job B in mid-traffic");
    request_preempt(1'b0, save_area(2));
    pause_after_hold();
    wait_preempt();
    u_producers.stash(1);

    set_phase("resume job A");
    u_producers.set_paused(1'b1);
    request_preempt(1'b1, save_area(1));
    tag_table = u_ahb.post(1'b0, REG_TBL_HI, '0);
    wait_preempt();
    wait_access(tag_table);
    if (!u_ahb.response(tag_table)) begin
      tb_error("TBL_DATA_HI read during a resume returned OKAY");
    end
    check_all_stream_registers();
    for (int s = 0; s < STREAMS; s++) begin
      check_table_word(1'b0, rng.below(8) * 4 + s);
    end
    u_producers.unstash(0);
    u_producers.set_paused(1'b0);
    cycles(300);

    // Resume B while A runs: what A can commit is written, the rest is dropped
    set_phase("resume job B while job A runs");
    request_preempt(1'b1, save_area(2));
    pause_after_hold();
    wait_preempt();
    u_producers.clear();
    u_producers.unstash(1);
    check_all_stream_registers();
    u_producers.set_paused(1'b0);
    final_checks();
  endtask

  // preempt_stall: save while a stream is stalled at its buffer end, resume, resize
  task automatic test_preempt_stall();
    workload_t work;
    write_t w;
    watchdog_limit = 35000;
    start_up();
    program_all(32'h0001_0000, 32'h0001_0000);
    program_stream(2, buffer_base(2), 32'd700, 32'h0001_0000);
    write_ok(REG_CTRL, 32'h1);
    random_ports(80, 2);
    u_axi.set_pressure(90, 90, 90, 90, 1, 8, 1'b1);
    restart_generation();
    for (int s = 0; s < STREAMS; s++) begin
      work = mixed(s == 2 ? 360 : 460, 0, (s == 2) ? 0 : 3, 8);
      work.field_percent = 0;
      generate_stream(s, work);
    end

    set_phase("stream 2 stalls with writes behind it");
    wait_stalled(2);
    while (model.waiting_entries() < 20) begin
      cycles(1);
    end
    set_phase("save during the stall");
    request_preempt(1'b0, save_area(3));
    pause_after_hold();
    wait_preempt();
    check_all_stream_registers();

    set_phase("resume the stalled job");
    preempt(1'b1, save_area(3));
    read_check(stream_register(2, STATUS), 32'h1, 32'h1, "STATUS of the restored stall");
    check_all_stream_registers();
    u_producers.set_paused(1'b0);
    cycles(300);
    read_check(stream_register(2, STATUS), 32'h1, 32'h1, "STATUS of the restored stall in traffic");

    set_phase("resize the stalled stream");
    write_ok(stream_register(2, SIZE), 32'h0001_0000);
    drain();

    // Full port buffers and no write presented just before the request, then a write that must wait in hold
    set_phase("save with a write waiting behind full port buffers as hold rises");
    cycles(30);
    for (int s = 0; s < STREAMS; s++) begin
      for (int i = 0; i < 4; i++) begin
        w = '{seq: generated_next[s] + 16'(i), stream: 2'(s), context_id: 5'd0, bytes: 6'd32, data: rng.data256()};
        u_producers.push_directed(i < 2 ? s + 4 : s, w);
      end
      generated_next[s] += 4;
    end
    @(negedge core_clk);
    @(negedge core_clk);
    request_preempt(1'b0, save_area(8));
    @(negedge core_clk);
    w = '{seq: generated_next[3], stream: 2'd3, context_id: 5'd0, bytes: 6'd20, data: rng.data256()};
    u_producers.offer_once(3, w);
    @(negedge core_clk);
    if (u_producers.offer_taken(3)) begin
      generated_next[3]++;
      tb_note($sformatf("write presented at the request edge %0d, port 3 ready %0d", preempt_request_cycle, prod_ready[3]));
    end
    wait_preempt();
    preempt(1'b1, save_area(8));

    // Quiet saves with writes presented at the edge that takes the request, the first cycle of hold
    for (int k = 0; k < 2; k++) begin
      set_phase($sformatf("quiet save with %0d writes presented as hold rises", k == 0 ? 1 : 8));
      cycles(30);
      request_preempt(1'b0, save_area(6 + k));
      @(negedge core_clk);
      for (int p = 0; p < 8; p++) begin
        if (k == 1 || p == 3) begin
          w = '{seq: generated_next[p % 4] + 16'(p / 4), stream: 2'(p % 4), context_id: 5'd0, bytes: 6'd24,
                data: rng.data256()};
          u_producers.offer_once(p, w);
        end
      end
      @(negedge core_clk);
      for (int p = 0; p < 8; p++) begin
        if ((k == 1 || p == 3) && u_producers.offer_taken(p)) begin
          generated_next[p % 4]++;
        end
      end
      wait_preempt();
      restart_generation();
    end

    final_checks();
  endtask

  // axi_errors: back-pressure on every channel, error responses on commits, saves and resumes
  task automatic test_axi_errors();
    watchdog_limit = 45000;
    start_up();
    program_all(32'h0001_0000, 32'h0001_0000);
    write_ok(REG_CTRL, 32'h1);
    random_ports(70, 2);
    u_axi.set_pressure(55, 55, 50, 60, 0, 30, 1'b1);
    u_axi.inject_commit_error(20);
    restart_generation();
    for (int s = 0; s < STREAMS; s++) begin
      generate_stream(s, mixed(330, 0, 3, 8));
    end
    set_phase("traffic under back-pressure");
    cycles(600);

    set_phase("save with an error response to a commit write in its drain");
    request_preempt(1'b0, save_area(3));
    pause_after_hold();
    u_axi.inject_commit_error(0);
    wait_preempt();
    preempt(1'b1, save_area(3));
    u_producers.set_paused(1'b0);
    cycles(400);

    set_phase("save with an error response");
    u_axi.inject_save_error(30);
    request_preempt(1'b0, save_area(1), 1'b1);
    pause_after_hold();
    wait_preempt();

    set_phase("resume with an error response");
    u_axi.inject_read_error(40);
    preempt(1'b1, save_area(1), 1'b1);
    u_producers.set_paused(1'b0);
    cycles(500);
    u_axi.inject_commit_error(7);
    drain();

    set_phase("save without errors");
    preempt(1'b0, save_area(2));
    if (u_axi.data_before_address == 0 || u_axi.address_before_data == 0) begin
      tb_error($sformatf("write data before its address %0d times, after it %0d times; both must occur",
                         u_axi.data_before_address, u_axi.address_before_data));
    end
    final_checks();
  endtask

  // registers: reset values, access rules, errors, and access during a save and a resume
  task automatic test_registers();
    logic [11:0] addresses [$];
    logic [11:0] read_only [$];
    logic [31:0] value;
    logic [31:0] data;
    logic resp;
    int tags [$];
    int gstatus_seen;
    logic [31:0] sizes [6];
    write_t w;
    watchdog_limit = 40000;
    start_up();

    set_phase("reset values");
    addresses = '{12'h000, 12'h004, 12'h00C, 12'h010, 12'h01C, 12'h020, 12'h0FC, 12'h200, 12'h400, 12'hFFC};
    for (int s = 0; s < STREAMS; s++) begin
      for (int offset = 0; offset < 'h40; offset += 4) begin
        addresses.push_back(stream_register(s, offset));
      end
    end
    foreach (addresses[i]) begin
      check_known(addresses[i]);
    end
    read_check(REG_GSTATUS, 32'h0, '1, "GSTATUS after reset");
    read_check(REG_TBL_LO, 32'h0, '1, "TBL_DATA_LO after reset");
    read_check(REG_TBL_HI, 32'h0, '1, "TBL_DATA_HI after reset");
    check_all_stream_registers();

    set_phase("read and write every register");
    addresses = '{REG_CTRL, REG_TBL_SEL};
    for (int s = 0; s < STREAMS; s++) begin
      addresses.push_back(stream_register(s, BASE_LO));
      addresses.push_back(stream_register(s, BASE_HI));
      addresses.push_back(stream_register(s, SIZE));
      addresses.push_back(stream_register(s, STRIDE));
    end
    foreach (addresses[i]) begin
      write_ok(addresses[i], 32'hFFFF_FFFF);
      check_known(addresses[i]);
      value = 32'(rng.next());
      write_ok(addresses[i], value);
      check_known(addresses[i]);
      write_ok(addresses[i], 32'h0);
      check_known(addresses[i]);
    end

    set_phase("writes to read-only and unmapped addresses");
    read_only = '{REG_ID, REG_GSTATUS, REG_OVERFLOW, REG_TBL_LO, REG_TBL_HI, 12'h01C, 12'h0FC, 12'h200, 12'hFFC};
    for (int s = 0; s < STREAMS; s++) begin
      read_only.push_back(stream_register(s, HEAD));
      read_only.push_back(stream_register(s, CONTEXT));
      read_only.push_back(stream_register(s, 'h1C));
      read_only.push_back(stream_register(s, 'h3C));
    end
    foreach (read_only[i]) begin
      write_ok(read_only[i], 32'hFFFF_FFFF);
      check_known(read_only[i]);
    end
    read_check(REG_GSTATUS, 32'h0, '1, "GSTATUS after writes");
    check_all_stream_registers();

    set_phase("size and alignment errors, idle and foreign transfers");
    tags.delete();
    tags.push_back(u_ahb.post(1'b1, REG_CTRL, 32'h1, 3'd0));
    tags.push_back(u_ahb.post(1'b1, REG_CTRL, 32'h1, 3'd1));
    tags.push_back(u_ahb.post(1'b1, REG_TBL_SEL, 32'h55, 3'd3));
    tags.push_back(u_ahb.post(1'b0, REG_ID, 32'h0, 3'd0));
    tags.push_back(u_ahb.post(1'b1, 12'h005, 32'h1));
    tags.push_back(u_ahb.post(1'b0, 12'h002, 32'h0));
    tags.push_back(u_ahb.post(1'b1, stream_register(0, SIZE) + 12'h1, 32'h1234));
    foreach (tags[i]) begin
      wait_access(tags[i]);
      if (!u_ahb.response(tags[i])) begin
        tb_error($sformatf("transfer %0d with a bad size or alignment returned OKAY", i));
      end
    end
    void'(u_ahb.post(1'b1, REG_CTRL, 32'h1, 3'd2, 0, 1'b1, 2'b00));
    void'(u_ahb.post(1'b1, REG_CTRL, 32'h1, 3'd2, 0, 1'b1, 2'b01));
    void'(u_ahb.post(1'b1, REG_CTRL, 32'h1, 3'd2, 0, 1'b0, 2'b10));
    void'(u_ahb.post(1'b1, REG_TBL_SEL, 32'h77, 3'd2, 0, 1'b0, 2'b10));
    hclk_cycles(20);
    check_known(REG_CTRL);
    check_known(REG_TBL_SEL);
    check_known(stream_register(0, SIZE));

    set_phase("back-to-back transfers");
    tags.delete();
    for (int i = 0; i < 6; i++) begin
      value = 32'(rng.next());
      sizes[i] = value;
      register_written(stream_register(i % 4, SIZE), value);
      tags.push_back(u_ahb.post(1'b1, stream_register(i % 4, SIZE), value));
      tags.push_back(u_ahb.post(1'b0, stream_register(i % 4, SIZE), '0));
      tags.push_back(u_ahb.post(1'b0, REG_ID, '0));
    end
    foreach (tags[i]) begin
      wait_access(tags[i]);
      if (u_ahb.response(tags[i])) begin
        tb_error($sformatf("back-to-back transfer %0d returned ERROR", i));
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (u_ahb.read_data(tags[3 * i + 2]) != ID_VALUE) begin
        tb_error($sformatf("back-to-back ID read %0d returned %h", i, u_ahb.read_data(tags[3 * i + 2])));
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (u_ahb.read_data(tags[3 * i + 1]) != sizes[i]) begin
        tb_error($sformatf("back-to-back SIZE read %0d returned %h, expected %h", i, u_ahb.read_data(tags[3 * i + 1]),
                           sizes[i]));
      end
    end

    set_phase("field error and write-one-to-clear");
    program_all(32'h0001_0000, 32'h0001_0000);
    write_ok(REG_CTRL, 32'h1);
    restart_generation();
    w = '{seq: 16'd0, stream: 2'd2, context_id: 5'd0, bytes: 6'd5, data: rng.data256()};
    generated_next[2]++;
    u_producers.push_directed(6, w);
    w = '{seq: 16'd0, stream: 2'd3, context_id: 5'd0, bytes: 6'd40, data: rng.data256()};
    generated_next[3]++;
    u_producers.push_directed(1, w);
    push_write(2, 16, 5'd0);
    cycles(60);
    read_check(stream_register(2, STATUS), 32'h2, '1, "STATUS after a field error");
    read_check(stream_register(3, STATUS), 32'h2, '1, "STATUS after a field error");
    write_ok(stream_register(2, STATUS), 32'hFFFF_FFFD);
    read_check(stream_register(2, STATUS), 32'h2, '1, "STATUS after writing 0 to FIELD_ERROR");
    write_ok(stream_register(2, STATUS), 32'h2);
    check_stream_registers(2);
    write_ok(stream_register(3, STATUS), 32'hFFFF_FFFF);
    check_all_stream_registers();

    set_phase("save waits while ENABLE is 0");
    write_ok(REG_CTRL, 32'h0);
    push_write(0, 16, 5'd0);
    cycles(30);
    request_preempt(1'b0, save_area(1), 1'b0, 400);
    cycles(300);
    if (preempt_phase != 2) begin
      tb_error($sformatf("save did not wait for ENABLE with a write presented (sideband phase %0d)", preempt_phase));
    end
    read_check(REG_GSTATUS, 32'h6, '1, "GSTATUS while the save waits");
    read_error(REG_TBL_LO, "TBL_DATA_LO during a save");
    write_ok(REG_TBL_SEL, 32'h0C5);
    check_known(REG_TBL_SEL);
    write_ok(REG_CTRL, 32'h1);

    // Read GSTATUS through the drain, image and clear until the completion waits
    gstatus_seen = 0;
    while (preempt_phase != 3) begin
      reg_read(REG_GSTATUS, data, resp);
      if (resp || data[31:3] != 0) begin
        tb_error($sformatf("GSTATUS during a save: response %0d, value %h", resp, data));
      end
      if (preempt_phase != 3 && !data[1]) begin
        tb_error($sformatf("GSTATUS %h during a save without PREEMPT_BUSY", data));
      end
      gstatus_seen |= int'(data);
    end
    if (gstatus_seen != 7) begin
      tb_error($sformatf("GSTATUS during the save showed bits %b, expected CLEARING, PREEMPT_BUSY and HOLD", gstatus_seen));
    end
    read_check(REG_GSTATUS, 32'h2, '1, "GSTATUS with the completion not taken");
    wait_preempt();
    read_check(REG_GSTATUS, 32'h0, '1, "GSTATUS after the completion");
    check_all_stream_registers();

    set_phase("resume with register access");
    request_preempt(1'b1, save_area(1));
    tags.delete();
    tags.push_back(u_ahb.post(1'b0, REG_TBL_LO, '0));
    register_written(stream_register(1, STRIDE), 32'h0001_0040);
    tags.push_back(u_ahb.post(1'b1, stream_register(1, STRIDE), 32'h0001_0040));
    tags.push_back(u_ahb.post(1'b0, REG_GSTATUS, '0));
    wait_preempt();
    foreach (tags[i]) begin
      wait_access(tags[i]);
    end
    data = u_ahb.read_data(tags[2]);
    if (!u_ahb.response(tags[0]) || u_ahb.response(tags[1]) || u_ahb.response(tags[2]) || !data[1]) begin
      tb_error($sformatf("access during a resume: TBL_DATA_LO %0d, STRIDE write %0d, GSTATUS %0d %h",
                         u_ahb.response(tags[0]), u_ahb.response(tags[1]), u_ahb.response(tags[2]), u_ahb.read_data(tags[2])));
    end
    check_known(stream_register(1, STRIDE));
    write_ok(stream_register(1, STRIDE), 32'h0001_0000);
    for (int s = 0; s < STREAMS; s++) begin
      generate_stream(s, mixed(40, 0, 3, 4));
    end
    final_checks();
  endtask

  // core_reset: the core reset alone, in mid-traffic and during a save
  task automatic test_core_reset();
    int tag_pending;
    int tag_during;
    int tag_after;
    write_t w;
    watchdog_limit = 70000;
    start_up();
    program_all(32'h0001_0000, 32'h0001_0000);
    write_ok(REG_CTRL, 32'h1);
    random_ports(70, 2);
    u_axi.set_pressure(80, 80, 100, 100, 1, 16, 1'b1);
    restart_generation();
    for (int s = 0; s < STREAMS; s++) begin
      generate_stream(s, mixed(400, 0, 5, 8));
    end
    set_phase("traffic before the first core reset");
    cycles(600);

    // An odd number of accesses, then one left pending across the reset
    if (u_ahb.completed_ours % 2 == 0) begin
      check_known(REG_ID);
    end
    set_phase("core reset with an access pending");
    tag_pending = u_ahb.post(1'b0, stream_register(1, SIZE), '0);
    hclk_cycles(1);
    core_reset_assert();
    tag_during = u_ahb.post(1'b1, REG_TBL_SEL, 32'h33);
    cycles(8);
    core_reset_release();

    // A register access, a producer write and a sideband request in the first cycle after it
    tag_after = u_ahb.post(1'b0, REG_ID, '0);
    restart_generation();
    w = '{seq: 16'd0, stream: 2'd1, context_id: 5'd0, bytes: 6'd32, data: rng.data256()};
    generated_next[1]++;
    u_producers.push_directed(3, w);
    request_preempt(1'b0, save_area(4));
    wait_access(tag_after);
    if (!u_ahb.response(tag_after)) begin
      tb_error("register read in the first cycle after the core reset returned OKAY during the clear");
    end
    wait_access(tag_pending);
    wait_access(tag_during);
    if (!u_ahb.response(tag_pending) && u_ahb.read_data(tag_pending) != 32'h0001_0000) begin
      tb_error($sformatf("SIZE read pending at the core reset returned %h", u_ahb.read_data(tag_pending)));
    end
    if (!u_ahb.response(tag_during)) begin
      tb_error("register write during the core reset returned OKAY");
    end
    set_phase("table clear after the core reset");
    wait_clear();
    check_known(REG_TBL_SEL);
    check_known(REG_CTRL);
    check_known(stream_register(1, SIZE));

    set_phase("save waits for ENABLE, then takes the first write");
    program_all(32'h0001_0000, 32'h0001_0000);
    cycles(50);
    write_ok(REG_CTRL, 32'h1);
    wait_preempt();

    set_phase("second job");
    restart_generation();
    for (int s = 0; s < STREAMS; s++) begin
      generate_stream(s, mixed(300, 0, 5, 8));
    end
    cycles(500);

    // An even number of accesses, then a core reset while a save runs, with an access pending
    if (u_ahb.completed_ours % 2 != 0) begin
      check_known(REG_ID);
    end
    set_phase("core reset during a save");
    request_preempt(1'b0, save_area(5));
    while (preempt_phase < 2) begin
      cycles(1);
    end
    cycles(30);
    tag_pending = u_ahb.post(1'b0, stream_register(2, SIZE), '0);
    hclk_cycles(3);
    core_reset_assert();
    cycles(6);
    core_reset_release();
    wait_access(tag_pending);
    if (!u_ahb.response(tag_pending) && u_ahb.read_data(tag_pending) != 32'h0001_0000) begin
      tb_error($sformatf("SIZE read pending at the core reset returned %h", u_ahb.read_data(tag_pending)));
    end
    wait_clear();
    read_check(REG_GSTATUS, 32'h0, '1, "GSTATUS after a core reset during a save");
    check_all_stream_registers();

    set_phase("third job");
    program_all(32'h0001_0000, 32'h0001_0000);
    write_ok(REG_CTRL, 32'h1);
    restart_generation();
    for (int s = 0; s < STREAMS; s++) begin
      generate_stream(s, mixed(200, 0, 5, 8));
    end
    drain();

    // In scan mode the core reset bypasses its synchronizer; it must still reset the unit
    set_phase("core reset with test_mode high");
    test_mode = 1'b1;
    core_reset_assert();
    cycles(6);
    core_reset_release();
    cycles(4);
    test_mode = 1'b0;
    wait_clear();
    check_known(REG_CTRL);
    check_all_stream_registers();

    // Both resets together after an odd number of accesses, with one pending
    if (u_ahb.completed_ours % 2 == 0) begin
      check_known(REG_ID);
    end
    set_phase("both resets together");
    tag_pending = u_ahb.post(1'b1, REG_TBL_SEL, 32'h0AA);
    hclk_cycles(2);
    core_reset_assert();
    u_ahb.fabric_reset(6);
    hclk_cycles(10);
    core_reset_release();
    wait_access(tag_pending);
    wait_clear();
    check_known(REG_TBL_SEL);
    check_known(REG_CTRL);

    // Resets that overlap for less than 4 hclk cycles, in both release orders, after odd and
    // even access counts since the handshake was last reset. Both ends of the handshake
    // must take the same decision: an access offered in the first hclk cycle after each
    // reset ends reaches the core in its reset or clear and gets ERROR, and every later
    // access gets its own answer.
    // Each kind of trial runs with an odd and an even count: 13 overlaps with the fabric
    // reset released first, 6 with the core reset released first, then twice both resets
    // falling in one hclk cycle. core_reset_assert and core_reset_release add 0.05 to
    // 0.95 ns to the times below.
    for (int trial = 0; trial < 42; trial++) begin
      real overlap_ns;
      real rise_ns;
      bit fabric_first;
      int parity;
      int kind;
      int tags [$];
      longint unsigned base_count;
      logic [31:0] value;
      parity = trial % 2;
      kind = trial / 2;
      fabric_first = kind < 13;
      if (kind < 10) begin
        overlap_ns = 0.3 + 0.4 * real'(kind);
      end else if (kind < 13) begin
        overlap_ns = 5.0 + 2.0 * real'(kind - 10);
      end else if (kind < 17) begin
        overlap_ns = 0.5 + 1.0 * real'(kind - 13);
      end else begin
        overlap_ns = 5.3 + 2.0 * real'(kind - 17);
      end

      // Both resets long together, so that the handshake is reset, then an odd or even count
      set_phase($sformatf("short overlap %0d: handshake reset", trial));
      core_reset_assert();
      u_ahb.fabric_reset(6);
      hclk_cycles(8);
      core_reset_release();
      while (u_ahb.in_reset()) begin
        hclk_cycles(1);
      end
      base_count = u_ahb.completed_ours;
      tags.delete();
      for (int i = 0; i < 1 + parity; i++) begin
        tags.push_back(u_ahb.post(1'b0, REG_ID, '0));
      end
      foreach (tags[i]) begin
        wait_access(tags[i]);
      end
      if (u_ahb.completed_ours - base_count != longint'(1 + parity)) begin
        tb_error($sformatf("short overlap %0d: %0d accesses completed for %0d", trial,
                           u_ahb.completed_ours - base_count, 1 + parity));
      end
      hclk_cycles(2);

      tags.delete();
      if (kind >= 19) begin
        // Both resets fall in one hclk cycle while a read is in its data phase; hresetn
        // is low over one edge and core_rst_n for 6 core cycles
        set_phase($sformatf("short overlap %0d: both fall in one cycle, %s", trial,
                            parity ? "even count" : "odd count"));
        tags.push_back(u_ahb.post(1'b0, REG_TBL_LO, '0));
        while (!u_ahb.in_data_phase(tags[0])) begin
          hclk_cycles(1);
        end
        u_ahb.fabric_reset(1);
        tags.push_back(u_ahb.post(1'b0, REG_ID, '0));
        @(posedge hclk);
        core_reset_assert();
        cycles(6);
        core_reset_release();
        tags.push_back(u_ahb.post(1'b0, REG_ID, '0));
        tags.delete(0);
      end else if (fabric_first) begin
        // core_rst_n falls overlap_ns before hresetn rises and rises after it
        set_phase($sformatf("short overlap %0d: %.1f ns, fabric reset released first, %s", trial,
                            overlap_ns, parity ? "even count" : "odd count"));
        u_ahb.fabric_reset(5);
        tags.push_back(u_ahb.post(1'b0, REG_ID, '0));
        @(posedge hclk);
        rise_ns = $realtime + 5.0 * hclk_period_ns;
        #(rise_ns - overlap_ns - 0.5 - $realtime);
        core_reset_assert();
        cycles(int'(overlap_ns / core_period_ns) + 4 + rng.below(4));
        core_reset_release();
        tags.push_back(u_ahb.post(1'b0, REG_ID, '0));
      end else begin
        // hresetn falls while core_rst_n is low and rises after it; core_rst_n rises
        // overlap_ns after hresetn falls
        set_phase($sformatf("short overlap %0d: %.1f ns, core reset released first, %s", trial,
                            overlap_ns, parity ? "even count" : "odd count"));
        core_reset_assert();
        cycles(5);
        @(negedge hclk);
        u_ahb.fabric_reset(5);
        tags.push_back(u_ahb.post(1'b0, REG_ID, '0));
        @(posedge hclk);
        #(overlap_ns - 0.5);
        core_reset_release();
      end

      // Every access offered after the resets reaches the core in its reset or clear
      foreach (tags[i]) begin
        wait_access(tags[i]);
        if (u_ahb.state(tags[i]) != 1 || !u_ahb.response(tags[i])) begin
          tb_error($sformatf("short overlap %0d: access %0d after the resets %s", trial, i,
                             u_ahb.state(tags[i]) != 1 ? "was lost" : "returned OKAY during the core's reset or clear"));
        end
      end
      wait_clear();
      value = 32'(rng.next()) & 32'h1FF;
      write_ok(REG_TBL_SEL, value);
      read_check(REG_TBL_SEL, value, '1, $sformatf("TBL_SEL after short overlap %0d", trial));
      check_known(REG_ID);
    end

    set_phase("fourth job");
    program_all(32'h0001_0000, 32'h0001_0000);
    write_ok(REG_CTRL, 32'h1);
    restart_generation();
    for (int s = 0; s < STREAMS; s++) begin
      generate_stream(s, mixed(60, 0, 5, 8));
    end
    final_checks();
  endtask

  // fabric_reset: the fabric reset alone, with core traffic running throughout
  task automatic test_fabric_reset();
    int tags [$];
    logic [31:0] pending_value;
    logic [31:0] value;
    logic [31:0] first;
    int gap;
    bit read_first;
    watchdog_limit = 45000;
    start_up();
    program_all(32'h0001_0000, 32'h0001_0000);
    write_ok(REG_CTRL, 32'h1);
    random_ports(60, 2);
    u_axi.set_pressure(85, 85, 100, 100, 1, 16, 1'b1);
    restart_generation();
    for (int s = 0; s < STREAMS; s++) begin
      generate_stream(s, mixed(520, 0, 3, 8));
    end
    cycles(300);

    for (int trial = 0; trial < 6; trial++) begin
      set_phase($sformatf("fabric reset %0d", trial));

      // Accesses before the reset: an even or odd count, and maybe one pending
      if (int'(u_ahb.completed_ours % 2) != trial % 2) begin
        check_known(REG_ID);
      end
      pending_value = 32'h100 + 32'(trial);
      if (trial >= 2) begin
        void'(u_ahb.post(1'b1, REG_TBL_SEL, pending_value));
        hclk_cycles(1 + trial % 3);
      end
      u_ahb.fabric_reset(3 + trial % 3);

      // Accesses from the first, second or third cycle after hresetn rises
      gap = trial % 3;
      read_first = (trial % 2) == 0;
      value = 32'(rng.next()) & 32'h1FF;
      tags.delete();
      if (read_first) begin
        tags.push_back(u_ahb.post(1'b0, REG_TBL_SEL, '0, 3'd2, gap));
        tags.push_back(u_ahb.post(1'b1, REG_TBL_SEL, value));
      end else begin
        tags.push_back(u_ahb.post(1'b1, REG_TBL_SEL, value, 3'd2, gap));
        tags.push_back(u_ahb.post(1'b0, REG_TBL_SEL, '0));
      end
      tags.push_back(u_ahb.post(1'b0, REG_TBL_SEL, '0));
      tags.push_back(u_ahb.post(1'b0, REG_ID, '0));
      tags.push_back(u_ahb.post(1'b0, stream_register(trial % 4, SIZE), '0));
      foreach (tags[i]) begin
        wait_access(tags[i]);
        if (u_ahb.response(tags[i])) begin
          tb_error($sformatf("access %0d after fabric reset %0d returned ERROR", i, trial));
        end
      end
      first = u_ahb.read_data(tags[read_first ? 0 : 1]);
      if (read_first && first != 32'(tbl_sel_shadow) && !(trial >= 2 && first == pending_value)) begin
        tb_error($sformatf("TBL_SEL read first after fabric reset %0d returned %h", trial, first));
      end
      if (!read_first && first != value) begin
        tb_error($sformatf("TBL_SEL written first after fabric reset %0d reads %h, expected %h", trial, first, value));
      end
      if (u_ahb.read_data(tags[2]) != value || u_ahb.read_data(tags[3]) != ID_VALUE ||
          u_ahb.read_data(tags[4]) != size_shadow[trial % 4]) begin
        tb_error($sformatf("after fabric reset %0d: TBL_SEL %h (expected %h), ID %h, SIZE %h",
                           trial, u_ahb.read_data(tags[2]), value, u_ahb.read_data(tags[3]), u_ahb.read_data(tags[4])));
      end
      tbl_sel_shadow = value[8:0];
      cycles(100 + rng.below(200));
    end

    // A write whose address phase is taken behind a read's wait states, cut by a fabric
    // reset that begins before the master drives the write's data, with HWDATA still
    // carrying the read's. The write may be performed or not, so SIZE reads the value it
    // held or the value written, never what HWDATA carried in reset.
    for (int edges = 1; edges <= 3; edges++) begin
      logic [31:0] stale;
      logic [31:0] size_read;
      logic resp;
      int read_tag;
      int write_tag;
      set_phase($sformatf("write cut by a fabric reset of %0d edges", edges));
      write_ok(stream_register(1, SIZE), 32'h4000_0000);
      stale = 32'hBAD0_0052 + 32'h100 * 32'(edges);
      read_tag = u_ahb.post(1'b0, stream_register(2, HEAD), stale);
      write_tag = u_ahb.post(1'b1, stream_register(1, SIZE), 32'h0001_0004);
      u_ahb.fabric_reset_after(read_tag, edges);
      wait_access(write_tag);
      if (u_ahb.state(read_tag) != 1 || u_ahb.response(read_tag)) begin
        tb_error($sformatf("HEAD read before the cut write did not complete with OKAY (state %0d)",
                           u_ahb.state(read_tag)));
      end
      if (u_ahb.state(write_tag) != 2) begin
        tb_error("the SIZE write was not cut by the fabric reset");
      end
      for (int i = 0; i < 2; i++) begin
        reg_read(stream_register(1, SIZE), size_read, resp);
        if (resp || (size_read != 32'h4000_0000 && size_read != 32'h0001_0004)) begin
          tb_error($sformatf("SIZE read %0d after a write cut by a fabric reset of %0d edges: %h %s",
                             i, edges, size_read, resp ? "ERROR" : "OKAY"));
        end
      end
      write_ok(stream_register(1, SIZE), 32'h0001_0000);
      cycles(50 + rng.below(100));
    end
    check_known(REG_CTRL);
    final_checks();
  endtask

  // Run selection
  initial begin
    @(negedge core_clk);
    tb_note($sformatf("run %s, seed %0d, window depth %0d", test_name, seed, WINDOW_DEPTH));
    case (test_name)
      "smoke": test_smoke();
      "sustained": test_sustained();
      "random": test_random();
      "wrap": test_wrap();
      "contexts": test_contexts();
      "stall": test_stall();
      "stall_flush": test_stall_flush();
      "stall_idle_flush": test_stall_idle_flush();
      "preempt": test_preempt();
      "preempt_stall": test_preempt_stall();
      "axi_errors": test_axi_errors();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      default: tb_error($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end
