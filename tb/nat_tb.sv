`timescale 1ns/1ps

module nat_tb;
  import nat_model_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CTRL         = 12'h004;
  localparam bit [11:0] REG_AGE_LIMIT    = 12'h008;
  localparam bit [11:0] REG_STATUS       = 12'h00C;
  localparam bit [11:0] REG_BIST_START   = 12'h010;
  localparam bit [11:0] REG_BIST_FAIL_LO = 12'h014;
  localparam bit [11:0] REG_BIST_FAIL_HI = 12'h018;
  localparam bit [11:0] REG_BIST_CYCLES  = 12'h01C;
  localparam bit [11:0] REG_CNT_IN       = 12'h040;
  localparam bit [11:0] REG_CNT_OUT      = 12'h044;
  localparam bit [11:0] REG_CNT_STATUS   = 12'h048;
  localparam bit [11:0] REG_CNT_PARKED   = 12'h06C;
  localparam bit [11:0] REG_POOL         = 12'h100;
  localparam bit [31:0] ID_VALUE         = 32'h4E415401;

  localparam int LATENCY_LIMIT = 13;
  localparam int READY_LIMIT   = 300;
  localparam int SCRUB_PERIOD  = 1024;

  // CLOCKS AND RESETS
  realtime core_half = 0.339ns;
  realtime apb_half  = 5ns;
  logic core_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic apb_rst_n = 1;

  // Both resets fall just after time zero, so that their flops see an edge.
  initial begin
    #(10ps);
    core_rst_n = 0;
    apb_rst_n = 0;
  end

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half = period_ns * 0.5ns;
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(1.234ns);
    forever begin
      #(apb_half);
      apb_clk = ~apb_clk;
    end
  end

  initial begin
    #(3.1ns);
    forever begin
      #(5ns);
      scan_clk = ~scan_clk;
    end
  end

  // DUT
  logic         in_valid = 0;
  logic         in_ready;
  logic [511:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 0;
  logic [511:0] out_data;
  logic [15:0]  ts_now = 16'h0100;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  arnstadt_nat dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .ts_now      (ts_now),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  nat_model  model = new();
  nat_random random;
  string     test_name = "workload";
  int        seed = 1;
  longint    cycle = 0;
  longint    cycle_limit = 200000;
  bit [31:0] next_handle = 32'h0001_0000;
  bit [31:0] pool_shadow [64];
  int        printed_errors = 0;

  function automatic void fail(string message);
    model.fail(message);
    if (printed_errors < 25)
      $display("ERROR at cycle %0d: %s", cycle, message);
    printed_errors++;
  endfunction

  // INPUT DRIVER
  class nat_beat;
    bit        idle;
    bit [511:0] data;
    nat_record lanes [2];
  endclass

  nat_beat   send_queue [$];
  nat_beat   current = null;
  bit        accepted_now = 0;
  longint    accepted_beats = 0;
  longint    accepted_descriptors = 0;
  longint    first_accept_cycle = -1;
  longint    last_accept_cycle = -1;
  bit        log_accepts = 0;
  longint    accept_log [$];

  always @(negedge core_clk) begin
    if (accepted_now || !in_valid) begin
      accepted_now = 0;
      current = null;
      in_valid <= 1'b0;
      if (send_queue.size() > 0) begin
        current = send_queue.pop_front();
        if (current.idle) begin
          current = null;
        end else begin
          in_valid <= 1'b1;
          in_data <= current.data;
        end
      end
    end
  end

  // OUTPUT READY AND TIMESTAMP
  typedef enum int {READY_HIGH, READY_RANDOM, READY_BURSTS, READY_PERIODIC} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 50;
  int          burst_left = 0;
  bit          burst_level = 1;
  int          ready_period = 39;
  int          ready_low = 13;
  int          ready_phase = 0;
  int          stall_left = 0;
  int          ts_step = 0;
  int          ts_jump = 0;

  // A stall of stall_left cycles goes ahead of every mode
  always @(negedge core_clk) begin
    if (stall_left > 0) begin
      out_ready <= 1'b0;
      stall_left--;
    end else begin
      case (ready_mode)
        READY_HIGH:
          out_ready <= 1'b1;
        READY_RANDOM:
          out_ready <= random.chance(ready_percent);
        READY_PERIODIC: begin
          out_ready <= ready_phase >= ready_low;
          ready_phase = (ready_phase + 1) % ready_period;
        end
        default: begin
          if (burst_left == 0) begin
            burst_level = !burst_level;
            burst_left = burst_level ? random.range(1, 40) : random.range(1, random.chance(20) ? 120 : 12);
          end
          burst_left--;
          out_ready <= burst_level;
        end
      endcase
    end
    ts_now <= ts_now + 16'(ts_step) + 16'(ts_jump);
    ts_jump = 0;
  end

  // MONITOR
  longint    out_beats = 0;
  longint    last_stall = -1;
  int        silent_cycles = 0;
  bit        previous_valid = 0;
  bit        previous_taken = 0;
  logic [511:0] previous_data = '0;
  bit        core_was_reset = 0;
  longint    release_cycle = -1;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    model.ts_latest = ts_now;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end

    // ports in reset
    if (!core_rst_n) begin
      core_was_reset = 1;
      release_cycle = cycle;
      if (in_ready !== 1'b0)
        fail("in_ready not low while core_rst_n is low");
      if (out_valid !== 1'b0)
        fail("out_valid not low while core_rst_n is low");
    end else if (core_was_reset) begin
      if ($isunknown(in_ready) || $isunknown(out_valid))
        fail("in_ready or out_valid unknown after reset");
      if (release_cycle >= 0 && in_ready === 1'b1)
        release_cycle = -1;
      if (release_cycle >= 0 && cycle - release_cycle > READY_LIMIT) begin
        fail($sformatf("in_ready not high %0d cycles after core_rst_n rose", READY_LIMIT));
        release_cycle = -1;
      end
    end

    // input handshake
    if (core_rst_n && in_valid && in_ready === 1'b1) begin
      accepted_now = 1;
      accepted_beats++;
      if (log_accepts)
        accept_log.push_back(cycle);
      if (current != null) begin
        for (int lane = 0; lane < 2; lane++)
          if (current.lanes[lane] != null) begin
            model.accept(current.lanes[lane], cycle, ts_now);
            accepted_descriptors++;
            if (first_accept_cycle < 0)
              first_accept_cycle = cycle;
            last_accept_cycle = cycle;
          end
      end
    end

    // output handshake
    if (core_rst_n && previous_valid && !previous_taken && core_was_reset) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before its beat was taken");
      else if (out_data !== previous_data)
        fail("out_data changed before its beat was taken");
    end
    if (core_rst_n && out_valid === 1'b1 && out_ready) begin
      for (int lane = 0; lane < 2; lane++)
        if (out_data[lane*256] !== 1'b0) begin
          if ($isunknown(out_data[lane*256 +: 256]))
            fail($sformatf("out_data lane %0d has unknown bits", lane));
          model.observe(descriptor_t'(out_data[lane*256 +: 256]), cycle, out_beats, lane, last_stall);
        end
      out_beats++;
    end
    previous_valid = core_rst_n && out_valid === 1'b1;
    previous_taken = out_ready;
    previous_data = out_data;

    if (accepted_now || out_valid !== 1'b0 || !out_ready)
      silent_cycles = 0;
    else
      silent_cycles++;

    // Latency is judged where out_ready stayed high from the accepting cycle
    // on, also straight after a stall.
    if (!out_ready)
      last_stall = cycle;
  end

  always @(posedge apb_clk)
    if (!apb_rst_n && apb_pready !== 1'b0)
      fail("apb_pready not low while apb_rst_n is low");

  // APB MASTER
  bit apb_abort = 0;

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error, output bit done,
                              input bit immediate = 0);
    int waited = 0;
    read_data = 0;
    error = 0;
    done = 0;
    if (!immediate)
      @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n || apb_abort)
        break;
      if (apb_pready === 1'b1) begin
        done = 1;
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    if (done && $isunknown({read_data, error}))
      fail($sformatf("APB access to %h returned unknown bits", address));
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0);
    bit [31:0] ignored;
    bit error;
    bit done;
    apb_transfer(1, address, data, ignored, error, done);
    if (done && error != expect_error)
      fail($sformatf("APB write to %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
    bit error;
    bit done;
    apb_transfer(0, address, 0, data, error, done);
    if (done && error != expect_error)
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_check(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  task automatic write_pool(int index, bit [31:0] value);
    apb_write(REG_POOL + 12'(4 * index), value);
    pool_shadow[index] = value;
    model.set_pool(index, value);
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || current != null)
      @(posedge core_clk);
  endtask

  // The block is quiet once every beat has been sent and nothing has left
  // for a while; whatever has not left must have parked.
  task automatic wait_quiet(int quiet = 64);
    ready_mode = READY_HIGH;
    wait_sent();
    @(posedge core_clk);
    while (silent_cycles < quiet)
      @(posedge core_clk);
    model.settle();
  endtask

  task automatic wait_in_ready(string what);
    int waited = 0;
    while (in_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > READY_LIMIT) begin
        fail($sformatf("%s: in_ready not high %0d cycles after core_rst_n rose", what, READY_LIMIT));
        return;
      end
    end
  endtask

  // RESETS
  task automatic assert_core_reset();
    @(negedge core_clk);
    #(0.1ns);
    core_rst_n = 0;
    model.core_reset();
    foreach (pool_shadow[i])
      pool_shadow[i] = 0;
  endtask

  task automatic core_reset_pulse(string what, int length_ns = 80);
    assert_core_reset();
    #(length_ns * 1ns);
    core_rst_n = 1;
    @(posedge core_clk);
    wait_in_ready(what);
    apb_check(REG_STATUS, 32'h1, 32'h1, {what, ", ready after reset"});
  endtask

  // DESCRIPTORS
  function automatic bit [87:0] random_key(bit [7:0] proto);
    return {random.word(), random.word(), proto, 16'(random.word())};
  endfunction

  function automatic bit [7:0] random_proto();
    case (random.range(0, 9))
      0, 1, 2, 3: return PROTO_TCP;
      4, 5, 6:    return PROTO_UDP;
      7:          return PROTO_ICMP;
      default:    return random.chance(50) ? 8'd47 : 8'(random.range(0, 255));
    endcase
  endfunction

  // A key of the given protocol whose hash is index (bank in [10:8], row in [7:0]).
  function automatic bit [87:0] steered_key(bit [10:0] index, bit [7:0] proto);
    bit [87:0] key = random_key(proto);
    key[10:0] = 0;
    key[10:0] = hash_of(key) ^ index;
    return key;
  endfunction

  // One packet or fragment. The rest is the part of the L4 checksum that the
  // descriptor does not carry; a correct checksum goes in.
  function automatic nat_record make_descriptor(bit [87:0] key, bit mf, bit [12:0] offset, bit has_xlat,
                                                bit [5:0] pool, bit [15:0] port, bit zero_result = 0);
    descriptor_t d = '0;
    bit [15:0] rest = 16'(random.word());
    nat_record record;
    d.desc_valid = 1;
    d.has_xlat = has_xlat;
    d.pkt_handle = next_handle;
    next_handle++;
    {d.ip_src, d.ip_dst, d.ip_proto, d.ip_id} = key;
    d.ip_mf = mf;
    d.ip_frag_off = offset;
    d.ip_ttl = 8'(random.range(1, 255));
    d.ip_len = mf ? 16'd1500 : 16'(random.range(28, 1500));
    d.l4_sport = 16'(random.word());
    d.l4_dport = 16'(random.word());
    d.l4_csum = 16'(random.word());
    d.xlat_pool = pool;
    d.xlat_port = port;
    d.ip_csum = ip_checksum(d);
    if (offset == 0 && l4_rewritten(d.ip_proto)) begin
      if (zero_result) begin
        descriptor_t after = d;
        after.ip_src = pool_shadow[pool];
        after.l4_sport = port;
        rest = ~l4_carried_sum(after);
      end
      d.l4_csum = l4_checksum(d, rest);
      if (d.ip_proto == PROTO_UDP && !zero_result && random.chance(8))
        d.l4_csum = 16'h0000;
    end
    record = new(d, rest);
    return record;
  endfunction

  function automatic bit [5:0] random_pool();
    return 6'(random.range(0, 63));
  endfunction

  function automatic nat_record unfragmented(bit [87:0] key, bit has_xlat = 1);
    return make_descriptor(key, 0, 0, has_xlat, random_pool(), 16'(random.word()), random.chance(3));
  endfunction

  function automatic nat_record first_fragment(bit [87:0] key, bit has_xlat = 1);
    return make_descriptor(key, 1, 0, has_xlat, random_pool(), 16'(random.word()), random.chance(3));
  endfunction

  // Later fragment number part (1, 2, ...). Its xlat fields are noise.
  function automatic nat_record later_fragment(bit [87:0] key, int part, bit last);
    return make_descriptor(key, !last, 13'(185 * part), random.chance(50), random_pool(), 16'(random.word()));
  endfunction

  task automatic add_datagram(ref nat_record stream [$], input bit [87:0] key, input int parts,
                              input bit has_xlat = 1);
    stream.push_back(first_fragment(key, has_xlat));
    for (int part = 1; part < parts; part++)
      stream.push_back(later_fragment(key, part, part == parts - 1));
  endtask

  // BEATS
  function automatic nat_beat make_beat(nat_record lane0, nat_record lane1);
    nat_beat beat = new();
    beat.idle = 0;
    beat.lanes[0] = lane0;
    beat.lanes[1] = lane1;
    for (int lane = 0; lane < 2; lane++) begin
      if (beat.lanes[lane] != null)
        beat.data[lane*256 +: 256] = beat.lanes[lane].in;
      else if (random.chance(50))
        beat.data[lane*256 +: 256] = {random.word(), random.word(), random.word(), random.word(),
                                      random.word(), random.word(), random.word(), random.word()} & ~256'd1;
      else
        beat.data[lane*256 +: 256] = '0;
    end
    return beat;
  endfunction

  task automatic send_beat(nat_record lane0, nat_record lane1);
    send_queue.push_back(make_beat(lane0, lane1));
  endtask

  task automatic send_idle(int count);
    repeat (count) begin
      nat_beat beat = new();
      beat.idle = 1;
      send_queue.push_back(beat);
    end
  endtask

  // Two descriptors a beat in stream order, with optional gaps and half beats.
  task automatic send_stream(ref nat_record stream [$], input int idle_percent = 0, input int half_percent = 0);
    int next = 0;
    while (next < stream.size()) begin
      if (idle_percent > 0 && random.chance(idle_percent)) begin
        send_idle(random.range(1, 3));
        continue;
      end
      if (half_percent > 0 && random.chance(half_percent)) begin
        if (random.chance(50))
          send_beat(stream[next], null);
        else
          send_beat(null, stream[next]);
        next++;
        if (random.chance(10))
          send_beat(null, null);
        continue;
      end
      send_beat(stream[next], next + 1 < stream.size() ? stream[next + 1] : null);
      next += 2;
    end
  endtask

  // Send the first fragment of every list still parked, so that each leaves.
  task automatic release_open_lists();
    bit [87:0] keys [$];
    nat_record stream [$];
    wait_quiet();
    if (model.pending_keys(keys) == 0)
      return;
    foreach (keys[i])
      stream.push_back(first_fragment(keys[i]));
    send_stream(stream);
    wait_quiet();
  endtask

  // COUNTERS
  task automatic check_counters(string what);
    apb_check(REG_CNT_IN, 32'hFFFFFFFF, 32'(model.count_in), {what, ", CNT_IN"});
    apb_check(REG_CNT_OUT, 32'hFFFFFFFF, 32'(model.count_out), {what, ", CNT_OUT"});
    for (int i = 0; i < 8; i++)
      apb_check(REG_CNT_STATUS + 12'(4 * i), 32'hFFFFFFFF, 32'(model.count_status[i]),
                $sformatf("%s, CNT_STATUS %0d", what, i));
    apb_check(REG_CNT_PARKED, 32'hFFFFFFFF, 32'(model.count_parked), {what, ", CNT_PARKED"});
  endtask

  // START
  task automatic start(int pools = 8);
    #(80ns + 10ps);
    core_rst_n = 1;
    apb_rst_n = 1;
    for (int i = 0; i < pools; i++)
      write_pool(random.range(0, 63), random.word());
    wait_in_ready("first reset");
  endtask

  // END
  task automatic finish_run();
    model.final_check();
    $display("FIGURE latency_cycles %0d", model.worst_latency);
    if (model.latency_samples == 0)
      model.fail("no latency was measured");
    $display("descriptors accepted %0d, beats out %0d, cycles %0d, park-full choices %0d",
             accepted_descriptors, out_beats, cycle, model.park_full_choices);
    $display("left as OWN %0d CONTEXT %0d RELEASED %0d NO_ROOM %0d PARK_FULL %0d AGED %0d NO_XLAT %0d FLUSH %0d",
             model.count_status[0], model.count_status[1], model.count_status[2], model.count_status[3],
             model.count_status[4], model.count_status[5], model.count_status[6], model.count_status[7]);
    if (model.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (model.errors[i])
        $display("FAIL: %s", model.errors[i]);
      $display("BENCH FAIL: %0d errors in test %s", model.error_count, test_name);
    end
    $finish;
  endtask

  // TESTS
  // MIXED TRAFFIC
  // Unfragmented packets, datagrams in order and out of order, later
  // fragments of known datagrams, refreshes and a few orphans.
  task automatic mixed_traffic(ref nat_record stream [$], input int count, input int late_percent = 10);
    bit [87:0] known [$];
    nat_record late [$];
    int        late_due [$];
    while (stream.size() < count) begin
      int pick = random.range(0, 99);
      bit [87:0] key = random_key(random_proto());
      if (pick < 35) begin
        stream.push_back(unfragmented(key, !random.chance(4)));
      end else if (pick < 65) begin
        bit has_xlat = !random.chance(3);
        add_datagram(stream, key, random.range(2, 4), has_xlat);
        if (has_xlat)
          known.push_back(key);
      end else if (pick < 65 + late_percent) begin
        int parts = random.range(2, 6);
        for (int part = parts - 1; part >= 1; part--)
          stream.push_back(later_fragment(key, part, part == parts - 1));
        late.push_back(first_fragment(key));
        late_due.push_back(stream.size() + random.range(0, 30));
        known.push_back(key);
      end else if (pick < 90 && known.size() > 0) begin
        stream.push_back(later_fragment(known[random.range(0, known.size() - 1)], random.range(1, 8),
                                        random.chance(30)));
      end else if (pick < 97 && known.size() > 0) begin
        stream.push_back(first_fragment(known[random.range(0, known.size() - 1)]));
      end else begin
        // mostly a first fragment that comes much later, else an orphan
        stream.push_back(later_fragment(key, random.range(1, 8), random.chance(50)));
        if (random.chance(90)) begin
          late.push_back(first_fragment(key));
          late_due.push_back(stream.size() + random.range(100, 600));
        end
      end
      for (int i = late.size() - 1; i >= 0; i--)
        if (late_due[i] <= stream.size()) begin
          stream.push_back(late[i]);
          late.delete(i);
          late_due.delete(i);
        end
      if (known.size() > 64)
        void'(known.pop_front());
    end
    foreach (late[i])
      stream.push_back(late[i]);
  endtask

  // WORKLOAD
  task automatic test_workload();
    nat_record stream [$];
    longint    begin_cycle;
    cycle_limit = 60000;
    ts_step = 1;
    start(16);
    apb_write(REG_AGE_LIMIT, 32'hFF);
    model.set_age_limit(8'hFF);
    mixed_traffic(stream, 12000);
    begin_cycle = cycle;
    send_stream(stream, 2, 4);
    wait_sent();
    $display("FIGURE cycles %0d", cycle - begin_cycle);
    release_open_lists();
    check_counters("workload");
  endtask

  // FULL RATE
  function automatic string rate_text(longint descriptors, longint first, longint last);
    real rate = 0.0;
    if (last >= first && first >= 0)
      rate = real'(descriptors) / real'(last - first + 1);
    return $sformatf("%0.3f", rate);
  endfunction

  task automatic test_unfragmented();
    nat_record stream [$];
    real       rate;
    cycle_limit = 30000;
    start(16);
    repeat (8000) begin
      bit [87:0] key = random_key(random_proto());
      stream.push_back(unfragmented(key, !random.chance(2)));
    end
    send_stream(stream);
    wait_sent();
    rate = real'(accepted_descriptors) / real'(last_accept_cycle - first_accept_cycle + 1);
    $display("FIGURE desc_per_cycle %s", rate_text(accepted_descriptors, first_accept_cycle, last_accept_cycle));
    if (rate < 2.0)
      fail($sformatf("unfragmented traffic accepted at %0.3f descriptors a cycle, below 2", rate));
    wait_quiet();
    check_counters("unfragmented");
  endtask

  task automatic test_fragments();
    nat_record stream [$];
    real       rate;
    cycle_limit = 30000;
    start(16);
    while (stream.size() < 8000)
      add_datagram(stream, random_key(random_proto()), random.range(2, 4));
    send_stream(stream);
    wait_sent();
    rate = real'(accepted_descriptors) / real'(last_accept_cycle - first_accept_cycle + 1);
    $display("FIGURE frag_desc_per_cycle %s", rate_text(accepted_descriptors, first_accept_cycle, last_accept_cycle));
    if (rate < 1.5)
      fail($sformatf("all-fragment traffic accepted at %0.3f descriptors a cycle, below 1.5", rate));
    wait_quiet();
    check_counters("fragments");
  endtask

  // OUT OF ORDER AND PARK BUFFER
  task automatic later_parts(ref nat_record stream [$], input bit [87:0] key, input int parts);
    for (int part = 1; part < parts; part++)
      stream.push_back(later_fragment(key, part, part == parts - 1));
  endtask

  task automatic test_out_of_order();
    nat_record stream [$];
    bit [87:0] keys [$];
    cycle_limit = 60000;
    start(8);

    // long datagrams whose first fragment comes last
    for (int round = 0; round < 3; round++) begin
      bit [87:0] key = random_key(random_proto());
      for (int part = 19; part >= 1; part--)
        stream.push_back(later_fragment(key, part, part == 19));
      stream.push_back(first_fragment(key));
    end
    send_stream(stream);
    wait_quiet();

    // three long datagrams of one bank, interleaved, first fragments last
    begin
      bit [2:0] bank = 3'(random.range(0, 7));
      stream.delete();
      keys.delete();
      for (int i = 0; i < 3; i++)
        keys.push_back(steered_key({bank, 8'(random.range(0, 255))}, random_proto()));
      for (int part = 17; part >= 1; part--)
        foreach (keys[i])
          stream.push_back(later_fragment(keys[i], part, part == 17));
      foreach (keys[i])
        stream.push_back(first_fragment(keys[i]));
      send_stream(stream);
      wait_quiet();
    end

    // fill the park buffer past its 128 entries
    stream.delete();
    keys.delete();
    for (int i = 0; i < 34; i++) begin
      keys.push_back(random_key(random_proto()));
      for (int part = 1; part <= 4; part++)
        stream.push_back(later_fragment(keys[i], part, part == 4));
    end
    send_stream(stream);
    wait_quiet();

    // releases in flight while new early fragments arrive
    stream.delete();
    for (int i = 0; i < 34; i++) begin
      if (i % 2 == 0)
        stream.push_back(first_fragment(keys[i]));
      repeat (random.range(1, 3))
        stream.push_back(later_fragment(random_key(random_proto()), random.range(1, 5), random.chance(50)));
    end
    send_stream(stream, 5, 10);
    wait_quiet();
    release_open_lists();

    // refill after releases: two early fragments of different packets in one beat
    for (int occupancy = 126; occupancy <= 127; occupancy++) begin
      stream.delete();
      keys.delete();
      while (stream.size() < occupancy) begin
        bit [87:0] key = random_key(random_proto());
        keys.push_back(key);
        repeat (occupancy - stream.size() >= 3 ? 3 : occupancy - stream.size())
          stream.push_back(later_fragment(key, stream.size() % 7 + 1, 0));
      end
      send_stream(stream);
      wait_quiet();
      if (model.open_parked != occupancy)
        fail($sformatf("bench: park buffer at %0d, wanted %0d", model.open_parked, occupancy));
      send_beat(later_fragment(random_key(PROTO_UDP), 2, 1), later_fragment(random_key(PROTO_TCP), 3, 0));
      send_beat(later_fragment(random_key(PROTO_UDP), 1, 0), later_fragment(random_key(PROTO_TCP), 4, 1));
      wait_quiet();
      release_open_lists();
    end

    // park, release, and park again into entries just given back
    stream.delete();
    keys.delete();
    for (int i = 0; i < 42; i++) begin
      keys.push_back(random_key(random_proto()));
      later_parts(stream, keys[i], 4);
    end
    send_stream(stream);
    wait_quiet();
    stream.delete();
    for (int i = 0; i < 42; i++) begin
      stream.push_back(first_fragment(keys[i]));
      stream.push_back(later_fragment(random_key(random_proto()), 1, 0));
      stream.push_back(later_fragment(random_key(random_proto()), 2, 0));
    end
    send_stream(stream);
    wait_quiet();
    release_open_lists();

    // datagrams in random order, interleaved
    stream.delete();
    repeat (300) begin
      nat_record datagram [$];
      add_datagram(datagram, random_key(random_proto()), random.range(2, 6));
      datagram.shuffle();
      foreach (datagram[i])
        stream.insert(random.range(stream.size() > 12 ? stream.size() - 12 : 0, stream.size()), datagram[i]);
    end
    send_stream(stream, 3, 5);
    wait_quiet();
    release_open_lists();
    check_counters("out of order");

    // lists released in pairs, so that both slots of a release beat carry
    // fragments of lists with different translations
    for (int round = 0; round < 4; round++) begin
      stream.delete();
      keys.delete();
      for (int i = 0; i < 8; i++) begin
        keys.push_back(random_key(random_proto()));
        later_parts(stream, keys[i], 5);
      end
      send_stream(stream);
      wait_quiet();
      for (int i = 0; i < 8; i += 2)
        send_beat(first_fragment(keys[i]), first_fragment(keys[i + 1]));
      wait_quiet();
    end
    check_counters("out of order after paired releases");
  endtask

  // HAZARDS
  function automatic bit [10:0] random_index();
    return 11'(random.range(0, 2047));
  endfunction

  // Fragments of one datagram in adjacent beats and in both lanes.
  task automatic hazard_pattern(int pattern, bit [10:0] index);
    bit [87:0] key = steered_key(index, random_proto());
    bit [87:0] other = steered_key(index, random_proto());
    case (pattern)
      0: begin
        send_beat(first_fragment(key), later_fragment(key, 1, 0));
        send_beat(later_fragment(key, 2, 0), later_fragment(key, 3, 1));
      end
      1: begin
        send_beat(unfragmented(other), first_fragment(key));
        send_beat(later_fragment(key, 1, 1), first_fragment(other));
      end
      2: begin
        bit [87:0] keys [5];
        foreach (keys[i])
          keys[i] = steered_key(index, random_proto());
        send_beat(first_fragment(keys[0]), null);
        send_beat(first_fragment(keys[1]), null);
        send_beat(first_fragment(keys[2]), first_fragment(keys[3]));
        send_beat(first_fragment(keys[4]), later_fragment(keys[0], 1, 1));
        send_beat(later_fragment(keys[1], 1, 1), later_fragment(keys[2], 1, 1));
        send_beat(later_fragment(keys[3], 1, 1), later_fragment(keys[4], 1, 1));
      end
      3: begin
        send_beat(later_fragment(key, 1, 0), null);
        send_beat(later_fragment(key, 2, 0), null);
        send_beat(later_fragment(key, 3, 0), first_fragment(key));
        send_beat(later_fragment(key, 4, 1), null);
      end
      4: begin
        send_beat(later_fragment(key, 2, 1), null);
        send_beat(first_fragment(key), later_fragment(key, 1, 0));
      end
      5: begin
        send_beat(later_fragment(key, 1, 0), later_fragment(key, 2, 0));
        send_beat(later_fragment(key, 3, 0), later_fragment(key, 4, 1));
        send_beat(first_fragment(key), later_fragment(other, 1, 0));
        send_beat(first_fragment(other), later_fragment(key, 5, 0));
      end
      6: begin
        send_beat(first_fragment(key), first_fragment(other));
        send_beat(later_fragment(other, 1, 0), later_fragment(key, 1, 1));
        send_beat(first_fragment(key), later_fragment(other, 2, 1));
      end
      default: begin
        send_beat(later_fragment(key, 1, 0), first_fragment(key));
        send_beat(later_fragment(key, 2, 1), later_fragment(other, 1, 1));
        send_beat(first_fragment(other), null);
      end
    endcase
  endtask

  // Fill the row of key with new keys: the model knows how many fit, so a
  // second context for one key shows up as an early DROP_NO_ROOM.
  task automatic fill_row(bit [87:0] key);
    nat_record stream [$];
    bit [10:0] index = hash_of(key);
    repeat (5)
      stream.push_back(first_fragment(steered_key(index, random_proto())));
    send_stream(stream);
    wait_quiet();
  endtask

  // The scrubber may or may not free an aged pending context before its
  // first fragment makes it valid. Either outcome is allowed: the parked
  // fragments all leave released or all leave as DROP_AGED.
  task automatic aged_pending_round(int spacing);
    bit [87:0] keys [$];
    nat_record stream [$];
    // Rows that are far from full, so that aged contexts of earlier
    // traffic never decide whether a new context fits.
    for (int i = 0; i < 16; i++) begin
      bit [87:0] key = random_key(random_proto());
      while (model.row_count[hash_of(key)] > 1)
        key = random_key(random_proto());
      keys.push_back(key);
      stream.push_back(later_fragment(keys[i], 1, 0));
      stream.push_back(later_fragment(keys[i], 2, 1));
    end
    send_stream(stream);
    wait_quiet();
    ts_jump = (int'(model.age_limit) + 2) * 256;
    foreach (keys[i]) begin
      if (spacing > 0)
        send_idle(spacing);
      send_beat(first_fragment(keys[i]), null);
    end
    wait_quiet();
  endtask

  task automatic full_scrub();
    wait_quiet();
    ts_jump = (int'(model.age_limit) + 2) * 256;
    wait_cycles(SCRUB_PERIOD + 40);
    model.scrub_all();
    wait_quiet();
  endtask

  // Every beat holds two keys of one bank, so each beat splits and the
  // bank reads every cycle while the changes of the same ways queue up.
  // Each new translation of a key takes another pool address, so that a
  // stale change that survives shows in ip_src.
  task automatic rewrite_full_rows(int row_total);
    bit [2:0]  bank = 3'(random.range(0, 7));
    bit [10:0] rows [$];
    bit [87:0] keys [$];
    int        last_pool [$];
    int        pools [$];
    nat_record stream [$];
    foreach (pool_shadow[i]) begin
      bit distinct = pool_shadow[i] != 0;
      foreach (pools[j])
        if (pool_shadow[pools[j]] == pool_shadow[i])
          distinct = 0;
      if (distinct)
        pools.push_back(i);
    end
    while (rows.size() < row_total) begin
      bit [10:0] row = {bank, 8'(random.range(0, 255))};
      if (model.row_count[row] == 0 && !(row inside {rows}))
        rows.push_back(row);
    end
    for (int i = 0; i < 4 * row_total; i++) begin
      keys.push_back(steered_key(rows[i / 4], random_proto()));
      last_pool.push_back(step_pool(0, pools.size()));
      stream.push_back(rewrite(keys[i], pools, last_pool[i]));
    end
    send_stream(stream);
    wait_quiet();
    repeat (64) begin
      int        pair [2];
      nat_record lanes [2];
      pair[0] = random.range(0, keys.size() - 1);
      pair[1] = (pair[0] + random.range(1, keys.size() - 1)) % keys.size();
      foreach (pair[lane]) begin
        int key = pair[lane];
        if (random.chance(70)) begin
          int next = step_pool(last_pool[key], pools.size());
          lanes[lane] = rewrite(keys[key], pools, next);
          last_pool[key] = next;
        end else begin
          lanes[lane] = later_fragment(keys[key], 1, 0);
        end
      end
      send_beat(lanes[0], lanes[1]);
    end
    wait_quiet();
    for (int i = 0; i < keys.size(); i += 2)
      send_beat(later_fragment(keys[i], 2, 1), later_fragment(keys[i + 1], 2, 1));
    wait_quiet();
  endtask

  // First fragment with a chosen pool
  function automatic nat_record rewrite(bit [87:0] key, int pools [$], int next);
    if (pools.size() < 2)
      return first_fragment(key);
    return make_descriptor(key, 1, 0, 1, 6'(pools[next]), 16'(random.word()), random.chance(3));
  endfunction

  // Any pool of the list but the last
  function automatic int step_pool(int last, int count);
    return count < 2 ? 0 : (last + random.range(1, count - 1)) % count;
  endfunction

  task automatic test_hazards();
    nat_record stream [$];
    bit [10:0] indices [4];
    cycle_limit = 60000;
    start(8);
    indices[0] = random_index();
    indices[1] = {indices[0][10:8], 8'(random.range(0, 255))};
    indices[2] = random_index();
    indices[3] = random_index();

    // same key and same row in adjacent beats and both lanes
    repeat (120) begin
      hazard_pattern(random.range(0, 7), random.chance(30) ? indices[random.range(0, 3)] : random_index());
      if (random.chance(40))
        send_idle(random.range(1, 3));
    end
    wait_quiet();
    release_open_lists();

    // a lookup held by a bank conflict behind two waiting writes
    for (int variant = 0; variant < 8; variant++) begin
      bit [2:0]  bank = 3'(random.range(0, 7));
      bit [87:0] key = steered_key({bank, 8'(random.range(0, 255))}, random_proto());
      bit [87:0] neighbour = steered_key({bank, 8'(random.range(0, 255))}, random_proto());
      bit [87:0] other = steered_key({bank, 8'(random.range(0, 255))}, random_proto());
      if (variant % 2 == 1) begin
        send_beat(first_fragment(other), null);
        wait_quiet();
      end
      send_beat(first_fragment(key), first_fragment(neighbour));
      send_idle(variant / 2);
      send_beat(later_fragment(key, 1, 0), later_fragment(other, 1, 0));
      send_beat(later_fragment(neighbour, 1, 1), later_fragment(key, 2, 1));
      wait_quiet();
      release_open_lists();
      fill_row(key);
    end

    // four beats back to back, each with two keys of one bank
    for (int round = 0; round < 6; round++) begin
      bit [2:0]  bank = 3'(random.range(0, 7));
      bit [87:0] keys [8];
      foreach (keys[i])
        keys[i] = steered_key({bank, 8'(random.range(0, 255))}, random_proto());
      if (round % 2 == 0) begin
        foreach (keys[i])
          send_beat(first_fragment(keys[i]), null);
        wait_quiet();
        for (int i = 0; i < 8; i += 2)
          send_beat(later_fragment(keys[i], 1, 0), later_fragment(keys[i + 1], 1, 0));
      end else begin
        for (int i = 0; i < 8; i += 2)
          send_beat(first_fragment(keys[i]), first_fragment(keys[i + 1]));
      end
      wait_quiet();
    end
    release_open_lists();
    check_counters("hazards");

    // repeated changes of full rows in one bank while the window is full
    for (int round = 0; round < 8; round++)
      rewrite_full_rows(round % 2 == 0 ? 2 : 4);
    release_open_lists();
    check_counters("hazards after rewrites");

    // a pending context ages as its first fragment arrives
    aged_pending_round(70);
    aged_pending_round(0);
    full_scrub();
    check_counters("hazards after ageing");

    scrub_against_lanes();
    check_counters("hazards after scrubs against lanes");

    split_cost();
    check_counters("hazards after split streams");
  endtask

  // A split costs the beat and every beat behind it one cycle, and in_ready
  // falls only where a beat would wait more than three cycles. With out_ready
  // high and no change to the table, a stream in which one beat of every few
  // splits is therefore taken in one cycle a beat plus one a split. Both
  // lanes of a split beat look up known keys of one bank.
  task automatic split_cost();
    bit [87:0] keys [$];
    for (int i = 0; i < 16; i++) begin
      bit [10:0] index = {3'(i % 8), 8'(random.range(0, 255))};
      while (model.row_count[index] >= ROW_WAYS || model.row_may_shrink(index))
        index[7:0] = 8'(random.range(0, 255));
      keys.push_back(steered_key(index, random_proto()));
      send_beat(first_fragment(keys[i]), null);
    end
    wait_quiet();

    for (int gap = 0; gap <= 7; gap++) begin
      int     beats = 0;
      longint span;
      accept_log.delete();
      log_accepts = 1;
      repeat (5) begin
        int bank = random.range(0, 7);
        send_beat(later_fragment(keys[bank], 1, 0), later_fragment(keys[bank + 8], 1, 0));
        beats++;
        repeat (gap) begin
          send_beat(unfragmented(random_key(random_proto())), unfragmented(random_key(random_proto())));
          beats++;
        end
      end
      wait_sent();
      @(posedge core_clk);
      log_accepts = 0;
      span = accept_log[accept_log.size() - 1] - accept_log[0] + 1;
      if (span > beats + 5)
        fail($sformatf("%0d beats with 5 splits, %0d beats apart, took %0d cycles to accept, expected %0d", beats,
                       gap, span, beats + 5));
      wait_quiet();
    end
  endtask

  // Aged contexts in empty rows of the even banks meet lookups and refreshes
  // in lane 1 while the scrubber visits and revisits those rows. A lane-1
  // read every fifth cycle lands in the S6 cycle of a scrub that issued in
  // the first idle bank cycle, which is where the scrub must cancel. A
  // refresh that a scrub undoes shows when a later fragment of its key parks.
  task automatic scrub_against_lanes();
    bit [87:0] aged_keys [$];
    bit [87:0] fresh_keys [$];
    bit [10:0] rows [$];
    nat_record stream [$];
    for (int r = 0; r < 6; r++) begin
      bit [10:0] index = random_index();
      while (model.row_count[index] > 0 || index[8])
        index = random_index();
      rows.push_back(index);
      repeat (3)
        aged_keys.push_back(steered_key(index, random_proto()));
    end
    foreach (aged_keys[i])
      send_beat(null, first_fragment(aged_keys[i]));
    wait_quiet();
    ts_jump = (int'(model.age_limit) + 2) * 256;
    wait_cycles(4);

    foreach (rows[r]) begin
      fresh_keys.push_back(steered_key(rows[r], random_proto()));
      send_beat(null, first_fragment(fresh_keys[r]));
    end
    wait_quiet();
    foreach (rows[r])
      for (int k = 0; k < 60; k++) begin
        if (k % 20 == 19)
          send_beat(null, first_fragment(aged_keys[r * 3 + k / 20]));
        else
          send_beat(null, later_fragment(fresh_keys[r], 1, 1));
        send_idle(4);
      end
    wait_quiet();

    foreach (aged_keys[i])
      stream.push_back(later_fragment(aged_keys[i], 9, 1));
    send_stream(stream);
    wait_quiet();
    release_open_lists();
  endtask

  // CAPACITY AND AGEING
  task automatic set_age_limit(bit [7:0] limit);
    apb_write(REG_AGE_LIMIT, {24'd0, limit});
    model.set_age_limit(limit);
  endtask

  task automatic set_scrub(bit enable);
    apb_write(REG_CTRL, {31'd0, enable});
    model.set_scrub(enable);
  endtask

  task automatic jump_and_idle(int jump, int idle);
    wait_quiet();
    ts_jump = jump;
    wait_cycles(idle);
    model.scrub_all();
    wait_quiet();
  endtask

  task automatic test_ageing();
    nat_record stream [$];
    bit [87:0] full_keys [$];
    bit [87:0] pending_keys [$];
    bit [10:0] full_index;
    bit [10:0] mixed_index;
    cycle_limit = 120000;
    ts_step = 0;
    start(8);

    // a full row, and a row with valid and pending contexts
    full_index = random_index();
    mixed_index = random_index();
    for (int i = 0; i < 6; i++)
      full_keys.push_back(steered_key(full_index, random_proto()));
    for (int i = 0; i < 4; i++)
      stream.push_back(first_fragment(full_keys[i]));
    stream.push_back(first_fragment(full_keys[4]));
    stream.push_back(later_fragment(full_keys[5], 1, 0));
    for (int i = 0; i < 4; i++)
      stream.push_back(later_fragment(full_keys[i], 1, 1));
    // The mixed row in an even bank and the same row in an odd bank, so that
    // both scrub pointers find a row that they must visit again, often in the
    // same cycle.
    for (int half = 0; half < 2; half++) begin
      mixed_index[8] = 1'(half);
      for (int i = 0; i < 2; i++) begin
        bit [87:0] key = steered_key(mixed_index, random_proto());
        add_datagram(stream, key, 2);
      end
      for (int i = 0; i < 2; i++) begin
        pending_keys.push_back(steered_key(mixed_index, random_proto()));
        later_parts(stream, pending_keys[$], 4);
      end
      stream.push_back(later_fragment(steered_key(mixed_index, random_proto()), 1, 0));
    end
    send_stream(stream);
    wait_quiet();

    // one period short of the limit nothing is freed
    jump_and_idle(16 * 256, SCRUB_PERIOD + 40);
    stream.delete();
    for (int i = 0; i < 4; i++)
      stream.push_back(later_fragment(full_keys[i], 2, 1));
    send_stream(stream);
    wait_quiet();

    // past the limit every context goes, parked fragments as DROP_AGED
    jump_and_idle(256, SCRUB_PERIOD + 40);
    stream.delete();
    for (int i = 0; i < 4; i++)
      stream.push_back(later_fragment(full_keys[i], 3, 1));
    for (int i = 0; i < 5; i++)
      stream.push_back(first_fragment(steered_key(full_index, random_proto())));
    send_stream(stream);
    wait_quiet();
    release_open_lists();

    // a refreshed context lives on
    stream.delete();
    for (int i = 0; i < 3; i++)
      stream.push_back(first_fragment(full_keys[i]));
    send_stream(stream);
    wait_quiet();
    ts_jump = 10 * 256;
    wait_cycles(4);
    stream.delete();
    stream.push_back(first_fragment(full_keys[0]));
    send_stream(stream);
    jump_and_idle(8 * 256, SCRUB_PERIOD + 40);
    stream.delete();
    for (int i = 0; i < 3; i++)
      stream.push_back(later_fragment(full_keys[i], 4, 1));
    send_stream(stream);
    wait_quiet();
    release_open_lists();

    // a short limit
    set_age_limit(8'h02);
    stream.delete();
    repeat (40)
      add_datagram(stream, random_key(random_proto()), 2);
    repeat (6)
      later_parts(stream, random_key(random_proto()), 3);
    send_stream(stream);
    wait_quiet();
    jump_and_idle(3 * 256, SCRUB_PERIOD + 40);

    // scrubber off keeps aged contexts
    set_scrub(0);
    set_age_limit(8'h10);
    stream.delete();
    full_keys.delete();
    repeat (20) begin
      bit [87:0] key = random_key(random_proto());
      full_keys.push_back(key);
      add_datagram(stream, key, 2);
    end
    later_parts(stream, random_key(random_proto()), 3);
    send_stream(stream);
    wait_quiet();
    jump_and_idle(40 * 256, SCRUB_PERIOD + 40);
    stream.delete();
    foreach (full_keys[i])
      stream.push_back(later_fragment(full_keys[i], 2, 1));
    send_stream(stream);
    wait_quiet();
    // Contexts may go as soon as the scrubber is on again.
    set_scrub(1);
    wait_cycles(SCRUB_PERIOD + 40);
    model.scrub_all();
    wait_quiet();

    // the age wraps with the timestamp
    wait_quiet();
    ts_jump = int'(16'hF800 - ts_now);
    wait_cycles(4);
    stream.delete();
    repeat (20)
      add_datagram(stream, random_key(random_proto()), 2);
    repeat (4)
      later_parts(stream, random_key(random_proto()), 3);
    send_stream(stream);
    wait_quiet();
    jump_and_idle(18 * 256, SCRUB_PERIOD + 40);
    check_counters("ageing");

    scrub_against_lane1();
    check_counters("ageing after scrubs against lane 1");

    aged_row_revisits();
    check_counters("ageing after revisits of rows with two aged lists");

    for (int round = 0; round < 2; round++)
      aged_lists_against_stalls(50);
    check_counters("ageing after aged lists against stalls");
  endtask

  // A visit frees only the first aged pending context of a row, and the row
  // is visited again once the visit's own change has left the window and
  // the history (Arnstadt-NAT specification, section Scrubber), not a pass
  // later. Each chosen row, in the lower half of its bank, holds two
  // pending contexts of one parked fragment, and both fragments of a row
  // must leave as DROP_AGED within REVISIT_BOUND cycles of each other,
  // against 1,024 cycles for a pass at idle input. Spread rows lie at least
  // 17 rows apart in random banks, so that their revisits do not wait for
  // each other. Clustered rows are one row in four banks, which a pass
  // visits within four cycles, so that up to four rows wait at once, as many
  // as the scrubber keeps.
  localparam int REVISIT_BOUND = 64;

  task automatic aged_row_revisits();
    aged_rows_revisited(0);
    // Which revisit place a row takes depends on the order of the visits,
    // so the clustered round runs six times.
    repeat (6)
      aged_rows_revisited(1);
  endtask

  task automatic aged_rows_revisited(bit clustered);
    bit [10:0] rows [$];
    nat_record stream [$];
    longint    widest;
    bit [7:0]  row;
    bit [2:0]  banks [$];
    full_scrub();
    set_age_limit(8'h00);
    if (clustered) begin
      // A row index below 128 that is empty in four banks
      do begin
        row = 8'(random.range(0, 127));
        banks.delete();
        for (int bank = 0; bank < 8; bank++)
          if (model.row_count[{3'(bank), row}] == 0)
            banks.push_back(3'(bank));
      end while (banks.size() < 4);
      banks.shuffle();
      for (int i = 0; i < 4; i++)
        rows.push_back({banks[i], row});
    end else begin
      for (int i = 0; i < 6; i++) begin
        bit [10:0] index;
        do
          index = {3'(random.range(0, 7)), 8'(20 * i + random.range(0, 3))};
        while (model.row_count[index] != 0);
        rows.push_back(index);
      end
    end
    foreach (rows[i])
      for (int k = 0; k < 2; k++)
        stream.push_back(later_fragment(steered_key(rows[i], random_proto()), random.range(1, 8), random.chance(50)));
    send_stream(stream);
    wait_quiet();
    if (model.open_parked != 2 * rows.size())
      fail($sformatf("bench: %0d fragments parked, wanted %0d", model.open_parked, 2 * rows.size()));

    ts_jump = 2 * 256;
    wait_cycles(4);
    model.scrub_all();
    wait_cycles(2 * SCRUB_PERIOD + 40);
    wait_quiet();
    widest = 0;
    foreach (rows[i]) begin
      nat_record first = stream[2 * i];
      nat_record second = stream[2 * i + 1];
      longint apart = first.out_cycle - second.out_cycle;
      if (first.state != REC_LEFT || second.state != REC_LEFT)
        fail($sformatf("row %h: aged fragments %h and %h have not both left", rows[i], first.in.pkt_handle,
                       second.in.pkt_handle));
      else if (apart > REVISIT_BOUND || apart < -REVISIT_BOUND)
        fail($sformatf("row %h: aged fragments %h and %h left at cycles %0d and %0d, more than %0d apart",
                       rows[i], first.in.pkt_handle, second.in.pkt_handle, first.out_cycle, second.out_cycle,
                       REVISIT_BOUND));
      else if (first.out.status != DROP_AGED || second.out.status != DROP_AGED)
        fail($sformatf("row %h: aged fragments %h and %h left as %s and %s", rows[i], first.in.pkt_handle,
                       second.in.pkt_handle, status_name(first.out.status), status_name(second.out.status)));
      else if ((apart < 0 ? -apart : apart) > widest)
        widest = apart < 0 ? -apart : apart;
    end
    if (clustered)
      $display("revisits of clustered rows: the two aged fragments of a row left at most %0d cycles apart", widest);
    else
      $display("revisits of spread rows: the two aged fragments of a row left at most %0d cycles apart", widest);
    set_age_limit(8'h10);
  endtask

  // Sixty aged pending contexts of one fragment each while out_ready is high
  // one cycle in every 400 and unfragmented traffic waits at the input. The
  // release queue stays full, so the scrubber keeps the aged contexts and
  // revisits their rows. The rows are in the odd banks, where slot B's pass
  // and the revisits in place of slot A can both visit a row. Each parked
  // fragment must leave once as DROP_AGED, and the park buffer must then
  // still hold and release 120 fragments.
  task automatic aged_lists_against_stalls(int beats);
    bit [10:0] rows [$];
    nat_record stream [$];
    full_scrub();
    set_age_limit(8'h00);
    while (rows.size() < 60) begin
      bit [10:0] index = {3'(2 * random.range(0, 3) + 1), 8'(random.range(0, 255))};
      if (model.row_count[index] == 0 && !(index inside {rows})) begin
        rows.push_back(index);
        stream.push_back(later_fragment(steered_key(index, random_proto()), random.range(1, 8), random.chance(50)));
      end
    end
    send_stream(stream);
    wait_quiet();
    if (model.open_parked != 60)
      fail($sformatf("bench: %0d fragments parked, wanted 60", model.open_parked));

    ts_jump = 2 * 256;
    wait_cycles(4);
    model.scrub_all();
    stream.delete();
    repeat (2 * beats)
      stream.push_back(unfragmented(random_key(random_proto())));
    ready_mode = READY_PERIODIC;
    ready_period = 400;
    ready_low = 399;
    ready_phase = 0;
    send_stream(stream);
    wait_sent();
    // The aged lists leave within a scrub pass once the output runs.
    ready_mode = READY_HIGH;
    wait_cycles(SCRUB_PERIOD + 40);
    wait_quiet();

    set_age_limit(8'h10);
    stream.delete();
    repeat (40)
      later_parts(stream, random_key(random_proto()), 4);
    send_stream(stream);
    wait_quiet();
    release_open_lists();
  endtask

  // Later fragments of an aged context come in lane 1 every fifth cycle, one
  // row in each even bank. A scrub visit reads the row only in a cycle
  // without a lane read, so when it reaches S6 a read of the row is in S2 to
  // S5 and the visit is cancelled. Every lookup must find the context live.
  task automatic scrub_against_lane1();
    bit [87:0] keys [4];
    nat_record lookups [$];
    int        rounds = 300;
    set_scrub(0);
    foreach (keys[b]) begin
      bit [10:0] index = {3'(2 * b), 8'(random.range(0, 255))};
      while (model.row_count[index] > 0)
        index[7:0] = 8'(random.range(0, 255));
      keys[b] = steered_key(index, random_proto());
      send_beat(null, first_fragment(keys[b]));
    end
    wait_quiet();
    ts_jump = (int'(model.age_limit) + 2) * 256;
    wait_cycles(4);

    // The scrubber comes on once the reads run.
    accept_log.delete();
    log_accepts = 1;
    for (int round = 0; round < rounds; round++) begin
      foreach (keys[b]) begin
        lookups.push_back(later_fragment(keys[b], round % 8 + 1, 0));
        send_beat(null, lookups[lookups.size() - 1]);
      end
      send_idle(1);
    end
    wait_cycles(20);
    set_scrub(1);
    wait_sent();
    @(posedge core_clk);
    log_accepts = 0;
    set_scrub(0);
    if (accept_log.size() != 4 * rounds)
      fail($sformatf("bench: %0d lookup beats accepted, expected %0d", accept_log.size(), 4 * rounds));
    else
      foreach (accept_log[i])
        if (accept_log[i] - accept_log[0] != i + i / 4) begin
          fail($sformatf("bench: lookup beat %0d accepted in cycle %0d, off its fifth-cycle slot", i, accept_log[i]));
          break;
        end
    wait_quiet();
    release_open_lists();

    foreach (lookups[i])
      if (lookups[i].state != REC_LEFT || lookups[i].out.status != XLAT_CONTEXT) begin
        fail($sformatf("handle %h, a lane-1 lookup of an aged context that scrub visits met, %s, expected %s",
                       lookups[i].in.pkt_handle, lookups[i].state == REC_LEFT ?
                       {"left as ", status_name(lookups[i].out.status)} : "never left", status_name(XLAT_CONTEXT)));
        break;
      end
    set_scrub(1);
  endtask

  // OUTPUT BACKPRESSURE
  bit [87:0] split_keys [$];

  // Valid contexts for 16 keys in 16 empty rows of one bank
  task automatic split_contexts();
    bit [2:0]  bank = 3'(random.range(0, 7));
    bit [10:0] rows [$];
    split_keys.delete();
    while (rows.size() < 16) begin
      bit [10:0] index = {bank, 8'(random.range(0, 255))};
      if (model.row_count[index] == 0 && !(index inside {rows})) begin
        rows.push_back(index);
        split_keys.push_back(steered_key(index, random_proto()));
        send_beat(first_fragment(split_keys[$]), null);
      end
    end
    wait_quiet();
  endtask

  // Both lanes look up different keys of one bank, so every beat splits and
  // leaves as two output beats.
  task automatic send_split_beats(int count);
    repeat (count) begin
      int first = random.range(0, 15);
      int second = (first + random.range(1, 15)) % 16;
      send_beat(later_fragment(split_keys[first], random.range(1, 8), 0),
                later_fragment(split_keys[second], random.range(1, 8), 0));
    end
  endtask

  // Stream order, with a split beat of the split keys in about percent of the beats
  task automatic send_with_splits(ref nat_record stream [$], input int percent);
    int next = 0;
    while (next < stream.size()) begin
      if (random.chance(percent)) begin
        send_split_beats(1);
        continue;
      end
      send_beat(stream[next], next + 1 < stream.size() ? stream[next + 1] : null);
      next += 2;
    end
  endtask

  // out_ready is low for length cycles once beats more output beats have left.
  // The count is read 1 ps after the edge, once the monitor has taken the beat.
  task automatic stall_after(int beats, int length);
    longint target = out_beats + beats;
    do begin
      @(posedge core_clk);
      #(1ps);
    end while (out_beats < target);
    stall_left = length;
  endtask

  task automatic split_stall(int beats, int length);
    send_split_beats(60);
    stall_after(beats, length);
    wait_sent();
    wait_quiet();
  endtask

  // Every beat of a split stream reaches the output as two beats. Stalls of
  // one cycle at eight phases and long stalls must lose no descriptor, and
  // cost none that is accepted after the stall more than 13 cycles.
  task automatic split_streams_against_stalls();
    int lengths [4] = '{13, 14, 20, 40};
    split_contexts();
    for (int phase = 0; phase < 8; phase++)
      split_stall(20 + phase, 1);
    foreach (lengths[i])
      split_stall(20, lengths[i]);
    check_counters("backpressure after split streams");
  endtask

  task automatic test_backpressure();
    nat_record stream [$];
    cycle_limit = 60000;
    start(8);
    split_streams_against_stalls();
    mixed_traffic(stream, 3000);
    ready_mode = READY_BURSTS;
    send_stream(stream, 3, 5);
    wait_sent();
    stream.delete();
    mixed_traffic(stream, 2000);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    send_stream(stream);
    wait_sent();
    stream.delete();
    mixed_traffic(stream, 2000);
    ready_percent = 85;
    send_stream(stream, 2, 0);
    wait_sent();
    stream.delete();
    mixed_traffic(stream, 2000);
    ready_mode = READY_PERIODIC;
    ready_period = 39;
    ready_low = 13;
    ready_phase = 0;
    send_with_splits(stream, 40);
    wait_sent();
    stream.delete();
    ready_mode = READY_HIGH;
    mixed_traffic(stream, 1000);
    send_stream(stream, 20, 0);
    wait_quiet();
    release_open_lists();
    check_counters("backpressure");
  endtask

  // REGISTERS AND POOL TABLE
  function automatic nat_record pooled_packet(bit [5:0] pool, bit first);
    return make_descriptor(random_key(random_proto()), first, 0, 1, pool, 16'(random.word()), random.chance(5));
  endfunction

  task automatic check_pool_table(string what);
    for (int i = 0; i < 64; i++)
      apb_check(REG_POOL + 12'(4 * i), 32'hFFFFFFFF, pool_shadow[i], $sformatf("%s, POOL[%0d]", what, i));
  endtask

  task automatic apb_reset_then_read(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] data;
    bit error;
    bit done;
    @(negedge apb_clk);
    #(1ns);
    apb_rst_n = 0;
    #(80ns);
    apb_rst_n = 1;
    apb_transfer(0, address, 0, data, error, done, 1);
    if (!done || error || (data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %h in the first cycle after apb_rst_n: done %0d pslverr %0d data %h", what,
                     address, done, error, data));
  endtask

  task automatic test_registers();
    nat_record stream [$];
    bit [31:0] data;
    bit [11:0] unmapped [7] = '{12'h020, 12'h03C, 12'h070, 12'h0FC, 12'h200, 12'h800, 12'hFFC};
    cycle_limit = 120000;
    start(0);

    // reset values
    apb_check(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    apb_check(12'h003, 32'hFFFFFFFF, ID_VALUE, "ID, low address bits ignored");
    apb_check(REG_CTRL, 32'h1, 32'h1, "CTRL after reset");
    apb_check(REG_AGE_LIMIT, 32'hFF, 32'h10, "AGE_LIMIT after reset");
    apb_check(REG_STATUS, 32'hFF, 32'h01, "STATUS after reset");
    apb_check(REG_BIST_FAIL_LO, 32'hFFFFFFFF, 0, "BIST_FAIL_LO after reset");
    apb_check(REG_BIST_FAIL_HI, 32'h3, 0, "BIST_FAIL_HI after reset");
    apb_check(REG_BIST_CYCLES, 32'hFFFFFFFF, 0, "BIST_CYCLES after reset");
    check_counters("after reset");
    check_pool_table("after reset");

    // read and write
    for (int i = 0; i < 64; i++)
      write_pool(i, random.word());
    check_pool_table("written");
    apb_check(REG_POOL + 12'(4 * 37 + 2), 32'hFFFFFFFF, pool_shadow[37], "POOL, low address bits ignored");
    set_age_limit(8'hA5);
    apb_check(REG_AGE_LIMIT, 32'hFF, 32'hA5, "AGE_LIMIT written");
    set_age_limit(8'h10);
    set_scrub(0);
    apb_check(REG_CTRL, 32'h1, 32'h0, "CTRL written");
    set_scrub(1);

    // read-only registers and unmapped addresses
    apb_write(REG_ID, 32'h0, 1);
    apb_check(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    apb_write(REG_STATUS, 32'hFFFFFFFF, 1);
    apb_write(REG_BIST_FAIL_LO, 32'hFFFFFFFF, 1);
    apb_write(REG_BIST_FAIL_HI, 32'hFFFFFFFF, 1);
    apb_write(REG_BIST_CYCLES, 32'hFFFFFFFF, 1);
    apb_write(REG_CNT_IN, 32'h1234, 1);
    apb_write(REG_CNT_STATUS + 12'h8, 32'h1234, 1);
    apb_write(REG_CNT_PARKED, 32'h1234, 1);
    apb_check(REG_STATUS, 32'hFF, 32'h01, "STATUS after a write");
    apb_check(REG_BIST_FAIL_LO, 32'hFFFFFFFF, 0, "BIST_FAIL_LO after a write");
    apb_check(REG_BIST_FAIL_HI, 32'h3, 0, "BIST_FAIL_HI after a write");
    apb_check(REG_BIST_CYCLES, 32'hFFFFFFFF, 0, "BIST_CYCLES after a write");
    check_counters("after writes to counters");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1);
      if (data !== 0)
        fail($sformatf("unmapped address %h reads %h", unmapped[i], data));
    end

    // every pool entry in use
    for (int i = 0; i < 64; i++) begin
      stream.push_back(pooled_packet(6'(i), 0));
      add_datagram(stream, random_key(random_proto()), 2);
      stream[stream.size() - 2].in.xlat_pool = 6'(i);
      stream.push_back(pooled_packet(6'(i), 1));
    end
    send_stream(stream, 5, 5);
    wait_quiet();
    release_open_lists();

    // entries rewritten between bursts
    for (int burst = 0; burst < 3; burst++) begin
      repeat (12)
        write_pool(random.range(0, 63), random.word());
      stream.delete();
      mixed_traffic(stream, 300);
      send_stream(stream, 5, 5);
      wait_quiet();
    end
    release_open_lists();
    check_counters("pool traffic");

    // an APB reset keeps the core side and the traffic
    set_age_limit(8'h33);
    set_scrub(0);
    write_pool(5, 32'hC0A80105);
    stream.delete();
    mixed_traffic(stream, 1200);
    send_stream(stream, 2, 4);
    wait_cycles(200);
    apb_reset_then_read(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    wait_cycles(100);
    apb_reset_then_read(REG_CTRL, 32'h1, 32'h0, "CTRL kept through apb_rst_n");
    apb_check(REG_AGE_LIMIT, 32'hFF, 32'h33, "AGE_LIMIT kept through apb_rst_n");
    wait_quiet();
    check_pool_table("kept through apb_rst_n");
    release_open_lists();
    check_counters("kept through apb_rst_n");
    set_scrub(1);

    // a core reset clears the core side and replays no write
    write_pool(7, 32'h0A000007);
    stream.delete();
    mixed_traffic(stream, 400);
    send_stream(stream);
    wait_cycles(150);
    core_reset_pulse("core reset after configuration");
    apb_check(REG_CTRL, 32'h1, 32'h1, "CTRL after core reset");
    apb_check(REG_AGE_LIMIT, 32'hFF, 32'h10, "AGE_LIMIT after core reset");
    wait_quiet();
    release_open_lists();
    check_pool_table("after core reset");
    repeat (40)
      @(posedge apb_clk);
    apb_check(REG_POOL + 12'(4 * 7), 32'hFFFFFFFF, 0, "POOL[7] a while after core reset");

    // accesses while the core is in reset
    assert_core_reset();
    apb_check(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID during core reset");
    apb_read(REG_CTRL, data, 1);
    apb_write(REG_POOL + 12'(4 * 3), 32'h01020304, 1);
    apb_read(REG_POOL + 12'(4 * 3), data, 1);
    core_rst_n = 1;
    @(posedge core_clk);
    wait_in_ready("after accesses in core reset");
    apb_check(REG_POOL + 12'(4 * 3), 32'hFFFFFFFF, 0, "POOL[3] written during core reset");
    stream.delete();
    mixed_traffic(stream, 200);
    send_stream(stream);
    wait_quiet();
    release_open_lists();
    check_counters("registers");
  endtask

  // RESETS
  longint    apb_cycle = 0;
  realtime   apb_done_at = 0;

  always @(posedge apb_clk) begin
    apb_cycle++;
    if (apb_psel && apb_penable && apb_pready === 1'b1)
      apb_done_at = $realtime;
  end

  task automatic both_reset_pulse(string what);
    @(negedge core_clk);
    #(0.1ns);
    core_rst_n = 0;
    apb_rst_n = 0;
    model.core_reset();
    foreach (pool_shadow[i])
      pool_shadow[i] = 0;
    #(80ns);
    apb_rst_n = 1;
    #(random.range(0, 3) * 1ns);
    core_rst_n = 1;
    @(posedge core_clk);
    wait_in_ready(what);
  endtask

  // A pool write with a reset asserted after step apb_clk cycles of it:
  // kind 0 core_rst_n, 1 apb_rst_n, 2 both.
  task automatic reset_in_handshake(int kind, int step);
    int        index = random.range(0, 63);
    bit [31:0] old_value = pool_shadow[index];
    bit [31:0] value = random.word();
    bit [31:0] replacement = random.word();
    bit [31:0] data;
    bit        error;
    bit        done;
    realtime   asserted_at = 0;
    bit        finished_before;
    fork
      apb_transfer(1, REG_POOL + 12'(4 * index), value, data, error, done);
      begin
        @(negedge apb_clk);
        repeat (step)
          @(negedge apb_clk);
        #(1ns);
        asserted_at = $realtime;
        if (kind != 1) begin
          core_rst_n = 0;
          model.core_reset();
          foreach (pool_shadow[i])
            pool_shadow[i] = 0;
        end
        if (kind != 0)
          apb_rst_n = 0;
        #(80ns);
        core_rst_n = 1;
        apb_rst_n = 1;
      end
    join
    finished_before = done && apb_done_at < asserted_at;
    if (kind != 1) begin
      @(posedge core_clk);
      wait_in_ready($sformatf("reset kind %0d in APB step %0d", kind, step));
    end
    case (kind)
      0: begin
        if (!done)
          fail($sformatf("APB write lost when core_rst_n fell in step %0d", step));
        else if (!finished_before && !error)
          fail($sformatf("APB write in progress when core_rst_n fell in step %0d ended without pslverr", step));
        apb_check(REG_POOL + 12'(4 * index), 32'hFFFFFFFF, 0, $sformatf("core reset in APB step %0d", step));
      end
      1: begin
        apb_read(REG_POOL + 12'(4 * index), data);
        // Carried out at most once: the write may have reached the core
        // before apb_rst_n fell, but it must not happen twice.
        if (finished_before ? data !== value : (data !== old_value && data !== value))
          fail($sformatf("apb reset in APB step %0d: POOL[%0d] reads %h, old %h, written %h", step, index, data,
                         old_value, value));
        pool_shadow[index] = data;
        model.set_pool(index, data);
      end
      default:
        apb_check(REG_POOL + 12'(4 * index), 32'hFFFFFFFF, 0, $sformatf("both resets in APB step %0d", step));
    endcase

    // no replay
    repeat (30)
      @(posedge apb_clk);
    apb_check(REG_POOL + 12'(4 * index), 32'hFFFFFFFF, pool_shadow[index],
              $sformatf("reset kind %0d in APB step %0d, a while later", kind, step));
    write_pool(index, replacement);
    repeat (30)
      @(posedge apb_clk);
    apb_check(REG_POOL + 12'(4 * index), 32'hFFFFFFFF, replacement,
              $sformatf("reset kind %0d in APB step %0d, after a new write", kind, step));
  endtask

  task automatic test_resets();
    nat_record stream [$];
    bit [31:0] data;
    bit        error;
    bit        done;
    longint    start_cycle;
    int        length;
    cycle_limit = 150000;
    start(8);

    // core reset alone in traffic
    mixed_traffic(stream, 1500);
    send_stream(stream, 2, 4);
    wait_cycles(random.range(200, 600));
    core_reset_pulse("core reset in traffic");
    wait_sent();
    release_open_lists();
    check_counters("after core reset in traffic");

    // APB reset alone in traffic, with an access in flight
    stream.delete();
    mixed_traffic(stream, 1500);
    send_stream(stream, 2, 4);
    wait_cycles(random.range(100, 400));
    fork
      apb_transfer(0, REG_CNT_IN, 0, data, error, done);
      begin
        repeat (random.range(1, 4))
          @(negedge apb_clk);
        apb_reset_then_read(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
      end
    join
    wait_sent();
    release_open_lists();
    check_counters("after apb reset in traffic");

    // both resets in traffic
    stream.delete();
    mixed_traffic(stream, 1500);
    send_stream(stream, 2, 4);
    wait_cycles(random.range(100, 400));
    both_reset_pulse("both resets in traffic");
    apb_check(REG_STATUS, 32'h1, 32'h1, "ready after both resets");
    wait_sent();
    release_open_lists();
    check_counters("after both resets in traffic");

    // a descriptor and an APB access in the first cycle after core_rst_n rises
    for (int round = 0; round < 3; round++) begin
      bit [87:0] key = random_key(random_proto());
      assert_core_reset();
      send_beat(first_fragment(key), later_fragment(key, 1, 1));
      #(80ns);
      core_rst_n = 1;
      @(negedge apb_clk);
      apb_transfer(0, round == 0 ? REG_CTRL : REG_AGE_LIMIT, 0, data, error, done, 1);
      if (!done || error || data[0] !== (round == 0 ? 1'b1 : 1'b0) || (round != 0 && data[7:0] !== 8'h10))
        fail($sformatf("access in the first cycle after core_rst_n rose: done %0d pslverr %0d data %h",
                       done, error, data));
      wait_quiet();
    end
    apb_reset_then_read(REG_STATUS, 32'h1, 32'h1, "STATUS");
    write_pool(9, 32'hAC100009);
    apb_check(REG_POOL + 12'(4 * 9), 32'hFFFFFFFF, 32'hAC100009, "POOL[9] after apb reset");

    // a core reset during the init sweep
    assert_core_reset();
    #(80ns);
    core_rst_n = 1;
    wait_cycles(random.range(20, 200));
    core_reset_pulse("core reset during the init sweep");

    // every reset in every cycle of an APB write
    start_cycle = apb_cycle;
    write_pool(1, 32'h11111111);
    length = int'(apb_cycle - start_cycle);
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step <= length + 1; step++)
        reset_in_handshake(kind, step);

    // traffic still right
    for (int i = 0; i < 8; i++)
      write_pool(random.range(0, 63), random.word());
    stream.delete();
    mixed_traffic(stream, 600);
    send_stream(stream, 2, 4);
    wait_quiet();
    release_open_lists();
    check_counters("resets");
  endtask

  // MEMORY BIST
  longint ready_low_run = 0;

  always @(posedge core_clk)
    if (in_ready === 1'b1)
      ready_low_run = 0;
    else
      ready_low_run++;

  task automatic check_ready_stays(int cycles, string what);
    repeat (cycles) begin
      @(posedge core_clk);
      if (in_ready !== 1'b1) begin
        fail($sformatf("%s: in_ready fell", what));
        return;
      end
    end
  endtask

  // BIST GROUP PLAN
  // Group g is way g of every bank, with park macro g in groups 0 and 1. While the
  // March runs, a macro's chip and write enables may be active only while its own
  // group runs, and its accesses must follow March C- over its own words.
  localparam int MACROS = 34;

  bit plan_armed = 0;
  bit plan_started = 0;
  bit plan_closed = 0;
  bit plan_rerun = 0;
  int plan_group = -1;
  bit plan_left [4];
  int plan_accesses [MACROS];
  bit plan_down [MACROS];
  int plan_faults [MACROS];
  int plan_model [MACROS];
  int plan_edges [MACROS];
  bit sample_enable [MACROS];
  bit sample_write [MACROS];
  int sample_address [MACROS];
  int sample_background [MACROS];

  function automatic int plan_group_of(int macro);
    return (macro < 32) ? macro % 4 : macro - 32;
  endfunction

  function automatic int plan_words(int macro);
    return (macro < 32) ? 256 : 64;
  endfunction

  // Digit after the first occurrence of key in path, else -1
  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) begin
        for (int j = i + key.len(); j < path.len(); j++)
          if (path[j] >= "0" && path[j] <= "9")
            return path[j] - "0";
        return -1;
      end
    return -1;
  endfunction

  // The SRAM model's instance path names its macro in the RTL and in flat netlists
  // alike, numbered as the fail bits: 4 x bank + way, park macro p as 32 + p.
  function automatic int macro_of(string path, int words);
    int bank = digit_after(path, "u_bank");
    int way = digit_after(path, "u_way");
    int park = digit_after(path, "u_park");
    if (words == 64 && park >= 0 && park < 2)
      return 32 + park;
    if (words == 256 && bank >= 0 && bank < 8 && way >= 0 && way < 4)
      return 4 * bank + way;
    return -1;
  endfunction

  function automatic string macro_name(int macro);
    if (macro < 32)
      return $sformatf("bank %0d way %0d", macro / 4, macro % 4);
    return $sformatf("park macro %0d", macro - 32);
  endfunction

  // Only the first fault of a macro is reported, the rest are counted
  function automatic void plan_fault(int macro, string message);
    if (plan_faults[macro] == 0)
      fail($sformatf("BIST plan: %s (group %0d) %s", macro_name(macro), plan_group_of(macro), message));
    plan_faults[macro]++;
  endfunction

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. The first
  // and the last element may run in either direction.
  function automatic void plan_access(int macro, bit write, int address, int background);
    int  words = plan_words(macro);
    int  step = plan_accesses[macro];
    int  element;
    int  index;
    bit  expect_write;
    bit  expect_background;

    plan_accesses[macro]++;
    if (step >= 10 * words) begin
      plan_fault(macro, $sformatf("accessed after its %0d March accesses", 10 * words));
      return;
    end

    if (step < words) begin
      element = 0;
      index = step;
      expect_write = 1;
      expect_background = 0;
    end else if (step < 9 * words) begin
      element = 1 + (step - words) / (2 * words);
      index = ((step - words) % (2 * words)) / 2;
      expect_write = (step - words) % 2;
      expect_background = (element % 2 == 1) ? expect_write : !expect_write;
    end else begin
      element = 5;
      index = step - 9 * words;
      expect_write = 0;
      expect_background = 0;
    end

    if ((element == 0 || element == 5) && index == 0)
      plan_down[macro] = (address == words - 1);
    if (element == 3 || element == 4 || ((element == 0 || element == 5) && plan_down[macro]))
      index = words - 1 - index;

    if (write && !expect_write)
      plan_fault(macro, $sformatf("written in the read of March element %0d at address %0d", element, index));
    else if (!write && expect_write)
      plan_fault(macro, $sformatf("read where March element %0d writes address %0d", element, index));
    else if (address != index)
      plan_fault(macro, $sformatf("accessed at address %0d where March element %0d is at %0d", address,
                                  element, index));
    else if (write && background != expect_background)
      plan_fault(macro, $sformatf("written with background %0d in March element %0d at address %0d",
                                  background, element, index));
  endfunction

  function automatic void plan_arm();
    int found [MACROS];
    plan_armed = 1;
    plan_started = 0;
    plan_closed = 0;
    plan_rerun = 0;
    plan_group = -1;
    foreach (plan_left[group])
      plan_left[group] = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      plan_accesses[macro] = 0;
      plan_down[macro] = 0;
      plan_faults[macro] = 0;
      plan_model[macro] = -1;
      found[macro] = 0;
    end
    for (int model = 0; model < sram_model_pkg::instance_count && model < sram_model_pkg::MODELS; model++) begin
      int macro = macro_of(sram_model_pkg::model_path[model], sram_model_pkg::model_words[model]);
      if (macro < 0) begin
        fail({"BIST plan: no macro for SRAM model ", sram_model_pkg::model_path[model]});
      end else begin
        plan_model[macro] = model;
        plan_edges[macro] = sram_model_pkg::port_edges[model];
        found[macro]++;
      end
    end
    for (int macro = 0; macro < MACROS; macro++)
      if (found[macro] != 1)
        fail($sformatf("BIST plan: %0d SRAM models found as %s", found[macro], macro_name(macro)));
  endfunction

  // A macro without a clock edge since the last cycle made no access
  function automatic void plan_samples();
    for (int macro = 0; macro < MACROS; macro++) begin
      int model = plan_model[macro];
      sample_enable[macro] = 0;
      sample_write[macro] = 0;
      if (model >= 0 && sram_model_pkg::port_edges[model] != plan_edges[macro]) begin
        plan_edges[macro] = sram_model_pkg::port_edges[model];
        sample_enable[macro] = sram_model_pkg::port_enable[model];
        sample_write[macro] = sram_model_pkg::port_write[model];
        sample_address[macro] = sram_model_pkg::port_address[model];
        sample_background[macro] = sram_model_pkg::port_background[model];
      end
    end
  endfunction

  // The March opens with writes of zeros to most macros of one group in the same
  // cycle, which no drain access does, and it closes once every macro without a
  // fault has had its ten accesses per word. The init sweep after it is not checked.
  function automatic void plan_cycle();
    int members [4] = '{0, 0, 0, 0};
    int opening [4] = '{0, 0, 0, 0};
    int running = -1;
    bit complete = 1;

    for (int macro = 0; macro < MACROS; macro++)
      if (sample_enable[macro]) begin
        members[plan_group_of(macro)]++;
        if (sample_write[macro] && sample_background[macro] == 0)
          opening[plan_group_of(macro)]++;
      end

    foreach (opening[group])
      if (opening[group] >= 5)
        plan_started = 1;
    if (!plan_started)
      return;

    foreach (members[group])
      if (members[group] > 0 && (running < 0 || members[group] > members[running]))
        running = group;
    if (running >= 0 && running != plan_group) begin
      if (plan_group >= 0)
        plan_left[plan_group] = 1;
      if (plan_left[running] && !plan_rerun) begin
        fail($sformatf("BIST plan: group %0d runs again after group %0d", running, plan_group));
        plan_rerun = 1;
      end
      plan_group = running;
    end

    for (int macro = 0; macro < MACROS; macro++) begin
      string pin = sample_enable[macro] ? "chip" : "write";
      if ((sample_enable[macro] || sample_write[macro]) &&
          plan_group_of(macro) != plan_group)
        plan_fault(macro, $sformatf("has its %s enable asserted while group %0d runs", pin, plan_group));
      else if (sample_enable[macro])
        plan_access(macro, sample_write[macro], sample_address[macro],
                    sample_background[macro]);
      if (plan_faults[macro] == 0 && plan_accesses[macro] < 10 * plan_words(macro))
        complete = 0;
    end
    plan_closed = complete;
  endfunction

  always @(negedge core_clk)
    if (plan_armed && !plan_closed) begin
      plan_samples();
      plan_cycle();
    end

  function automatic int plan_faulty();
    int count = 0;
    for (int macro = 0; macro < MACROS; macro++)
      if (plan_faults[macro] > 0)
        count++;
    return count;
  endfunction

  function automatic void plan_finish();
    plan_armed = 0;
    if (!plan_started)
      fail("BIST plan: no March seen at the SRAM ports");
    else
      for (int macro = 0; macro < MACROS; macro++)
        if (plan_accesses[macro] != 10 * plan_words(macro))
          plan_fault(macro, $sformatf("had %0d March accesses, expected %0d", plan_accesses[macro],
                                      10 * plan_words(macro)));
    for (int macro = 0; macro < MACROS; macro++)
      if (plan_faults[macro] > 1)
        $display("BIST plan: %s broke the plan in %0d cycles", macro_name(macro), plan_faults[macro]);
    $display("BIST plan: %0d of %0d macros ran March C- in their own group only", MACROS - plan_faulty(),
             MACROS);
  endfunction

  task automatic run_bist(output bit [31:0] status, output bit [31:0] fail_low, output bit [31:0] fail_high,
                          output bit [31:0] cycles, input bit report = 1);
    bit seen_busy = 0;
    int polls = 0;
    plan_arm();
    apb_write(REG_BIST_START, 32'h1);
    while (ready_low_run < 2000)
      @(posedge core_clk);
    // Nothing has been accepted since in_ready fell for the run, so the
    // flush comes after every accepted descriptor.
    model.flush();
    apb_write(REG_BIST_START, 32'h1);
    forever begin
      apb_read(REG_STATUS, status);
      polls++;
      if (status[1])
        seen_busy = 1;
      if (status[2] && !status[1])
        break;
      if (polls > 2000) begin
        fail("BIST never finished");
        break;
      end
    end
    if (!seen_busy)
      fail("STATUS never showed BIST busy");
    plan_finish();
    apb_read(REG_BIST_FAIL_LO, fail_low);
    apb_read(REG_BIST_FAIL_HI, fail_high);
    apb_read(REG_BIST_CYCLES, cycles);
    if (report) begin
      $display("FIGURE bist_cycles %0d", cycles);
      $display("FIGURE bist_groups %0d", status[7:4]);
    end
    if (cycles == 0 || cycles > 11999)
      fail($sformatf("BIST_CYCLES %0d, expected 1 to 11999", cycles));
    if (status[7:4] != 4)
      fail($sformatf("BIST ran %0d groups, expected 4", status[7:4]));
    wait_in_ready("after BIST");
    apb_read(REG_STATUS, status);
    if (status[3:0] != {status[3], 3'b101})
      fail($sformatf("STATUS %h once in_ready rose after BIST, expected ready and done", status));
  endtask

  task automatic test_bist();
    nat_record stream [$];
    bit [87:0] known [$];
    bit [31:0] status;
    bit [31:0] fail_low;
    bit [31:0] fail_high;
    bit [31:0] cycles;
    int        fault = -1;
    void'($value$plusargs("sram_fault=%d", fault));
    cycle_limit = 80000;
    start(8);

    if (fault >= 0) begin
      // The stuck bit would corrupt live contexts or parked fragments, so
      // only unfragmented traffic runs with a fault planted.
      repeat (200)
        stream.push_back(unfragmented(random_key(random_proto())));
      send_stream(stream, 10, 0);
      wait_quiet();
      run_bist(status, fail_low, fail_high, cycles);
      if (status[3])
        fail("BIST passed with a fault planted");
      if ($countones({fail_high[1:0], fail_low}) != 1)
        fail($sformatf("BIST fail bits %h_%h, expected exactly one macro", fail_high[1:0], fail_low));
      if (fail_high[31:2] != 0)
        fail($sformatf("BIST_FAIL_HI %h has bits above the park macros", fail_high));
      stream.delete();
      repeat (200)
        stream.push_back(unfragmented(random_key(random_proto())));
      send_stream(stream, 10, 0);
      wait_quiet();
      check_counters("bist with a fault");

      // the results stay until a core reset
      apb_check(REG_STATUS, 32'hFF, status & 32'hFF, "STATUS after traffic");
      apb_check(REG_BIST_FAIL_LO, 32'hFFFFFFFF, fail_low, "BIST_FAIL_LO after traffic");
      apb_check(REG_BIST_FAIL_HI, 32'hFFFFFFFF, fail_high, "BIST_FAIL_HI after traffic");
      core_reset_pulse("core reset after a failed BIST");
      apb_check(REG_STATUS, 32'hFF, 32'h01, "STATUS after core reset");
      apb_check(REG_BIST_FAIL_LO, 32'hFFFFFFFF, 0, "BIST_FAIL_LO after core reset");
      apb_check(REG_BIST_FAIL_HI, 32'h3, 0, "BIST_FAIL_HI after core reset");
      return;
    end

    // contexts, parked fragments, and traffic as BIST starts
    repeat (40) begin
      bit [87:0] key = random_key(random_proto());
      known.push_back(key);
      add_datagram(stream, key, 2);
    end
    repeat (12)
      later_parts(stream, random_key(random_proto()), 4);
    send_stream(stream);
    wait_quiet();
    stream.delete();
    mixed_traffic(stream, 600, 0);
    send_stream(stream, 2, 4);
    wait_cycles(40);
    run_bist(status, fail_low, fail_high, cycles);
    if (!status[3] || fail_low != 0 || fail_high[1:0] != 0)
      fail($sformatf("BIST failed with no fault planted: STATUS %h, fail bits %h_%h", status, fail_high[1:0],
                     fail_low));
    wait_quiet();

    // every context is gone
    stream.delete();
    for (int i = 0; i < 10; i++)
      stream.push_back(later_fragment(known[i], 1, 1));
    send_stream(stream);
    wait_quiet();
    release_open_lists();

    // an APB reset replays no BIST start
    stream.delete();
    repeat (4)
      later_parts(stream, random_key(random_proto()), 3);
    send_stream(stream);
    wait_quiet();
    apb_reset_then_read(REG_STATUS, 32'hFF, status & 32'hFF, "STATUS kept through apb_rst_n");
    check_ready_stays(1500, "after apb_rst_n");
    apb_check(REG_BIST_CYCLES, 32'hFFFFFFFF, cycles, "BIST_CYCLES kept through apb_rst_n");
    release_open_lists();

    // a core reset clears the results and replays no BIST start
    core_reset_pulse("core reset after BIST");
    check_ready_stays(1500, "after core reset");
    apb_check(REG_STATUS, 32'hFF, 32'h01, "STATUS after core reset");
    apb_check(REG_BIST_FAIL_LO, 32'hFFFFFFFF, 0, "BIST_FAIL_LO after core reset");
    apb_check(REG_BIST_FAIL_HI, 32'h3, 0, "BIST_FAIL_HI after core reset");
    apb_check(REG_BIST_CYCLES, 32'hFFFFFFFF, 0, "BIST_CYCLES after core reset");
    stream.delete();
    mixed_traffic(stream, 300);
    send_stream(stream);
    wait_quiet();
    release_open_lists();
    check_counters("bist");

    bist_against_held_output();
    check_counters("bist against a held output");
  endtask

  // One fragment is parked and out_ready is held low until the output holds,
  // then BIST starts. The pipeline drains, but the flushed fragment can only
  // go into a beat of its own, which is not made while the output holds. The
  // March must therefore wait until out_ready has risen.
  task automatic bist_against_held_output();
    bit [31:0] status;
    bit [31:0] fail_low;
    bit [31:0] fail_high;
    bit [31:0] cycles;
    send_beat(later_fragment(random_key(random_proto()), 1, 0), null);
    wait_quiet();
    if (model.open_parked != 1)
      fail($sformatf("bench: %0d fragments parked, wanted 1", model.open_parked));
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    repeat (6)
      send_beat(unfragmented(random_key(random_proto())), unfragmented(random_key(random_proto())));
    wait_sent();
    fork
      begin
        wait_cycles(400);
        if (plan_started)
          fail("BIST March started while the output held and the flushed fragment had no beat");
        ready_mode = READY_HIGH;
      end
    join_none
    run_bist(status, fail_low, fail_high, cycles, 0);
    if (!status[3])
      fail($sformatf("BIST failed with no fault planted: STATUS %h", status));
    wait_quiet();
  endtask

  initial begin
    foreach (pool_shadow[i])
      pool_shadow[i] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed));
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload":      test_workload();
      "unfragmented":  test_unfragmented();
      "fragments":     test_fragments();
      "out_of_order":  test_out_of_order();
      "hazards":       test_hazards();
      "ageing":        test_ageing();
      "backpressure":  test_backpressure();
      "registers":     test_registers();
      "resets":        test_resets();
      "bist":          test_bist();
      default:         fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
