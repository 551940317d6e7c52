`timescale 1ns/1ps

// Self-checking testbench of one search slice, driven at its own ports
module lme_slice_tb;

  import lme_model::*;
  import lme_tb_pkg::*;

  // A bench may not read the slice's parameter, so it assumes the default of eight banks
  localparam int NUM_BANKS = 8;
  localparam int CREDITS = 16;
  localparam int CLEAR_LIMIT = 400;

  logic core_clk;
  logic core_rst_n;
  logic in_valid;
  wire in_ready;
  logic [63:0] in_data;
  logic [7:0] in_keep;
  logic in_last;
  logic load_valid;
  logic [15:0] load_addr;
  logic [63:0] load_data;
  wire match_valid;
  wire [63:0] match_data;
  logic match_credit;
  wire stat_ready;
  wire stat_idle;
  wire stat_beat;
  wire [1:0] stat_lookup;
  wire [1:0] stat_candidate;
  wire stat_match;
  wire stat_desc_error;
  wire stat_load_error;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  lme_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_last(in_last),
    .load_valid(load_valid),
    .load_addr(load_addr),
    .load_data(load_data),
    .match_valid(match_valid),
    .match_data(match_data),
    .match_credit(match_credit),
    .stat_ready(stat_ready),
    .stat_idle(stat_idle),
    .stat_beat(stat_beat),
    .stat_lookup(stat_lookup),
    .stat_candidate(stat_candidate),
    .stat_match(stat_match),
    .stat_desc_error(stat_desc_error),
    .stat_load_error(stat_load_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test;
  int seed;
  real period_ns;
  int errors;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "streams";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6667;
  end

  // Clock
  initial begin
    core_clk = 1'b0;
    #0.1;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  longint cycle;
  bit judging;

  initial begin
    cycle = 0;
    judging = 0;
    errors = 0;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test, cycle, message);
  endfunction

  // Tables, model and traffic
  lme_random random;
  lme_driver driver;
  lme_tables tables;
  lme_checker scoreboard;
  lme_lane lane;

  initial begin
    random = new(seed);
    driver = new(NUM_BANKS);
    tables = new(NUM_BANKS);
    scoreboard = new("slice", 0, tables);
    lane = new(random);
  end

  // Shard driver
  bit driving;
  int gap_percent;
  shard_t current;
  longint shards_taken;
  longint words_taken;
  longint shard_cycles[$];

  initial begin
    driving = 0;
    gap_percent = 0;
    shards_taken = 0;
    words_taken = 0;
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_last = 1'b0;
  end

  always @(posedge core_clk) begin
    if (in_valid && in_ready && judging) begin
      scoreboard.take(current, cycle);
      shards_taken++;
      if (current.keep[0])
        words_taken++;
      shard_cycles.push_back(cycle);
    end
    if (!in_valid || in_ready) begin
      if (driving && lane.size() > 0 && !random.chance(gap_percent)) begin
        current = lane.queue.pop_front();
        in_valid <= 1'b1;
        in_data <= current.data;
        in_keep <= current.keep;
        in_last <= current.last;
      end else begin
        in_valid <= 1'b0;
        in_data <= 64'(random.next());
        in_keep <= 8'(random.next());
        in_last <= random.chance(50);
      end
    end
  end

  // Records and credits
  typedef struct {
    longint cycle;
    logic [63:0] data;
  } timed_record_t;

  bit withhold;
  int credit_delay_max;
  int outstanding;
  int busy_cycles;
  int manual_returns;
  longint credit_due[$];
  timed_record_t record_log[$];

  initial begin
    withhold = 0;
    credit_delay_max = 4;
    outstanding = 0;
    busy_cycles = 0;
    manual_returns = 0;
    match_credit = 1'b0;
  end

  always @(posedge core_clk) begin
    if (judging && match_valid) begin
      if (outstanding >= CREDITS)
        fail($sformatf("record %s sent with no credit left", record_text(match_data)));
      if (match_data[63:62] != 2'b00)
        fail($sformatf("record %h has slice bits set", match_data));
      outstanding++;
      scoreboard.record(match_data, cycle);
      record_log.push_back('{cycle, match_data});
      credit_due.push_back(cycle + 1 + random.below(credit_delay_max + 1));
    end
    if (judging && match_credit)
      outstanding--;
    if (judging && credit_due.size() > 0 && ((!withhold && credit_due[0] <= cycle) || manual_returns > 0)) begin
      void'(credit_due.pop_front());
      if (manual_returns > 0)
        manual_returns--;
      match_credit <= 1'b1;
    end else begin
      match_credit <= 1'b0;
    end
    if (judging && outstanding > 0)
      busy_cycles++;
    else
      busy_cycles = 0;
    if (busy_cycles > 3 && stat_idle)
      fail($sformatf("stat_idle high with %0d records not yet credited", outstanding));
  end

  // Status counters
  longint stat_beats;
  longint stat_lookups;
  longint stat_candidates;
  longint stat_matches;
  longint stat_desc_errors;
  longint stat_load_errors;
  longint window_candidates;
  bit measuring;

  task automatic clear_stats();
    stat_beats = 0;
    stat_lookups = 0;
    stat_candidates = 0;
    stat_matches = 0;
    stat_desc_errors = 0;
    stat_load_errors = 0;
  endtask

  initial begin
    clear_stats();
    measuring = 0;
    window_candidates = 0;
  end

  always @(posedge core_clk) begin
    if (judging && core_rst_n) begin
      stat_beats += stat_beat;
      stat_lookups += stat_lookup;
      stat_candidates += stat_candidate;
      stat_matches += stat_match;
      stat_desc_errors += stat_desc_error;
      stat_load_errors += stat_load_error;
      if (measuring)
        window_candidates += stat_candidate;
      if (stat_lookup == 2'd3 || stat_candidate == 2'd3)
        fail($sformatf("stat_lookup %0d, stat_candidate %0d above two a cycle", stat_lookup, stat_candidate));
    end
  end

  // Loads
  initial begin
    load_valid = 1'b0;
    load_addr = '0;
    load_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Tasks drive at the falling edge, so that the slice never sees a bench change in the
  // same time step as the rising edge that samples it
  task automatic load_word(logic [15:0] address, logic [63:0] data);
    @(negedge core_clk);
    load_valid = 1'b1;
    load_addr = address;
    load_data = data;
    @(negedge core_clk);
    load_valid = 1'b0;
  endtask

  // One word a cycle, back to back
  task automatic load_all(lme_driver source);
    logic [15:0] address[$];
    logic [63:0] data[$];
    source.loads(address, data);
    foreach (address[i]) begin
      @(negedge core_clk);
      load_valid = 1'b1;
      load_addr = address[i];
      load_data = data[i];
      tables.load(address[i], data[i]);
    end
    @(negedge core_clk);
    load_valid = 1'b0;
  endtask

  // Reset and table clear
  task automatic reset_slice(int length);
    int waited;
    waited = 0;
    judging = 0;
    driving = 0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) begin
      @(negedge core_clk);
      if (waited > 1 && in_ready)
        fail("in_ready high during reset");
      if (waited > 1 && match_valid)
        fail("match_valid high during reset");
      waited++;
    end
    core_rst_n = 1'b1;
    withhold = 0;
    outstanding = 0;
    credit_due.delete();
    record_log.delete();
    shard_cycles.delete();
    scoreboard.discard(cycle);
    tables.clear();
    clear_stats();
    @(posedge core_clk);
    judging = 1;
    waited = 0;
    while (!stat_ready && waited < CLEAR_LIMIT) begin
      @(negedge core_clk);
      if (match_valid)
        fail("match_valid high during the table clear");
      waited++;
    end
    if (!stat_ready)
      fail($sformatf("stat_ready still low %0d cycles after reset", CLEAR_LIMIT));
    $display("slice ready %0d cycles after reset", waited);
  endtask

  // Sends what is queued and waits until every stream is closed and credited
  task automatic drain(int limit);
    int waited;
    waited = 0;
    driving = 1;
    while ((lane.size() > 0 || in_valid || scoreboard.outstanding() > 0 || outstanding > 0 ||
            !stat_idle) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not drained after %0d cycles: %0d shards queued, %0d streams open, %0d records uncredited, idle %0b",
                     limit, lane.size(), scoreboard.outstanding(), outstanding, stat_idle));
  endtask

  task automatic check_counts();
    if (stat_beats != scoreboard.beats)
      fail($sformatf("stat_beat counted %0d beats, expected %0d", stat_beats, scoreboard.beats));
    if (stat_lookups != scoreboard.lookups)
      fail($sformatf("stat_lookup counted %0d lookups, expected %0d", stat_lookups, scoreboard.lookups));
    if (stat_candidates != scoreboard.candidates)
      fail($sformatf("stat_candidate counted %0d candidates, expected %0d", stat_candidates, scoreboard.candidates));
    if (stat_matches != scoreboard.match_records)
      fail($sformatf("stat_match counted %0d match records, expected %0d", stat_matches, scoreboard.match_records));
    if (stat_desc_errors != scoreboard.descriptor_errors)
      fail($sformatf("stat_desc_error pulsed %0d times, expected %0d", stat_desc_errors, scoreboard.descriptor_errors));
  endtask

  task automatic place_all(bit placed);
    if (!placed)
      fail($sformatf("needle set does not fit: %s", driver.reason));
  endtask

  // Match latency, one needle at a time with nothing else in flight
  int worst_latency;

  task automatic measure(byte_queue_t bytes, int last_byte, string what, bit separate_end = 0);
    int shard_index;
    longint taken_cycle;
    longint seen_cycle;
    int latency;
    record_log.delete();
    shard_cycles.delete();
    lane.add_bytes(bytes, 1, separate_end);
    drain(2000);
    shard_index = last_byte / 8;
    if (shard_index >= shard_cycles.size()) begin
      fail($sformatf("%s: shard %0d was never taken", what, shard_index));
      return;
    end
    taken_cycle = shard_cycles[shard_index];
    seen_cycle = -1;
    foreach (record_log[i])
      if (!record_log[i].data[61] && record_log[i].data[31:0] == 32'(last_byte) && seen_cycle < 0)
        seen_cycle = record_log[i].cycle;
    if (seen_cycle < 0) begin
      fail($sformatf("%s: no match record", what));
      return;
    end
    latency = int'(seen_cycle - taken_cycle);
    $display("latency %0d cycles: %s", latency, what);
    if (latency > 15)
      fail($sformatf("%s: match_valid %0d cycles after the shard was taken, limit 15", what, latency));
    if (latency > worst_latency)
      worst_latency = latency;
  endtask

  task automatic run_latency();
    string letters;
    lme_needle needle;
    byte_queue_t text;
    int next;
    lme_needle short_needles[$];
    letters = "ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmnopqrstuvwxyz";
    next = 0;
    for (int length = 1; length <= 8; length++) begin
      driver.set_prefix(length - 1, length);
      needle = new("", length, length - 1, length % NUM_BANKS);
      for (int i = 0; i < length; i++)
        needle.text.push_back(letters[next++]);
      place_all(driver.place(needle));
      short_needles.push_back(needle);
    end
    // a 64-byte needle that mismatches at its second byte
    driver.set_prefix(8, 1);
    needle = new("", 40, 8, 0);
    needle.text = chain(text_bytes("#"), repeat_byte("+", 63));
    place_all(driver.place(needle));
    // a needle cut off by its stream's end, ahead of a short one on the same bank
    driver.set_prefix(9, 1);
    driver.set_prefix(10, 1);
    needle = new("%ab$x-cut-by-end", 41, 9, NUM_BANKS - 1);
    place_all(driver.place(needle));
    needle = new("$x", 42, 10, NUM_BANKS - 1);
    place_all(driver.place(needle));
    load_all(driver);

    worst_latency = 0;
    foreach (short_needles[n]) begin
      for (int offset = 0; offset < 8; offset += 3) begin
        text = chain(chain(quiet_bytes(random, offset), short_needles[n].text), quiet_bytes(random, 9));
        measure(text, offset + short_needles[n].length() - 1,
                $sformatf("needle of %0d bytes at offset %0d", short_needles[n].length(), offset));
      end
    end
    foreach (short_needles[n]) begin
      text = chain(chain(quiet_bytes(random, 2), text_bytes("#.")), short_needles[n].text);
      text = chain(text, quiet_bytes(random, 9));
      measure(text, 4 + short_needles[n].length() - 1,
              $sformatf("needle of %0d bytes behind a false 64-byte candidate", short_needles[n].length()));
    end

    // The end comes in a shard of its own, so the bank drops the cut needle only when the stream
    // number moves, with no word check of its own in flight.
    measure(text_bytes("123%ab$x"), 7, "needle of 2 bytes behind a candidate cut off by its stream's end", 1);
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  // Candidate rate with more candidates offered than the slice can take
  task automatic run_rate(bit alternating);
    logic [7:0] triggers[8];
    lme_needle needle;
    byte_queue_t text;
    int length;
    int group;
    real rate;
    int window;
    // even and odd candidate indices in turn
    triggers = '{8'h24, 8'h21, 8'h26, 8'h23, 8'h2a, 8'h25, 8'h40, 8'h2b};
    driver.set_prefix(0, 1);
    for (int k = 0; k < 8; k++) begin
      needle = new("", k + 1, 0, k % NUM_BANKS);
      needle.text.push_back(triggers[k]);
      if (alternating) begin
        // the periodic stream matches the first 15 bytes, so every word is read
        for (int i = 1; i < 15; i++)
          needle.text.push_back((i % 3 == 0) ? triggers[(k + i / 3) % 8] : ((i % 3 == 1) ? "a" : "b"));
        needle.text.push_back("Z");
      end else begin
        length = random.range(4, 16);
        for (int i = 1; i < length; i++)
          needle.text.push_back("a" + 8'(random.below(3)));
      end
      place_all(driver.place(needle));
    end
    load_all(driver);

    if (alternating) begin
      for (group = 0; group < 6400; group++) begin
        text.push_back(triggers[group % 8]);
        text.push_back("a");
        text.push_back("b");
      end
    end else begin
      for (int i = 0; i < 19200; i++)
        text.push_back(random.chance(38) ? triggers[random.below(8)] : "a" + 8'(random.below(3)));
    end
    lane.add_bytes(text, 1);
    driving = 1;
    repeat (400) @(posedge core_clk);
    window = 1600;
    window_candidates = 0;
    measuring = 1;
    repeat (window) @(posedge core_clk);
    measuring = 0;
    rate = real'(window_candidates) / real'(window);
    $display("%0d candidates in %0d cycles", window_candidates, window);
    if (alternating)
      $display("FIGURE candidate_rate_alternating %.3f", rate);
    else
      $display("FIGURE candidate_rate %.3f", rate);
    // The rated rate is min(NUM_BANKS/3, 2) = 2. The bench accepts 5% less: the plan's own estimate
    // for random indices is 1.99, and a 1600-cycle window after warm-up adds about 1% of spread.
    if (rate < 1.90)
      fail($sformatf("%0.3f candidates a cycle, expected min(%0d/3, 2) = 2 within 5%%", rate, NUM_BANKS));
    if (lane.size() == 0)
      fail("the stream ran dry inside the measured window");
    drain(20000);
  endtask

  task automatic run_streams();
    place_all(streams_needles(driver));
    load_all(driver);
    credit_delay_max = 6;
    streams_traffic(lane, random);
    drain(5000);
    gap_percent = 30;
    streams_traffic(lane, random);
    drain(5000);
  endtask

  task automatic run_dashes();
    place_all(dashes_needles(driver));
    load_all(driver);
    dashes_traffic(lane, random);
    drain(8000);
    gap_percent = 25;
    dashes_traffic(lane, random);
    drain(8000);
  endtask

  // Credits run out and come back one at a time
  task automatic run_credits();
    lme_needle needle;
    byte_queue_t text;
    int seen;
    driver.set_prefix(0, 1);
    needle = new("#", 1, 0, 2);
    place_all(driver.place(needle));
    load_all(driver);
    withhold = 1;
    for (int i = 0; i < 40; i++)
      text = chain(text, chain(text_bytes("#"), quiet_bytes(random, random.below(6))));
    lane.add_bytes(text, 1);
    driving = 1;
    repeat (600) @(posedge core_clk);
    if (record_log.size() != CREDITS)
      fail($sformatf("%0d records with %0d credits and none returned", record_log.size(), CREDITS));
    if (stat_idle)
      fail("stat_idle high with every credit out");
    for (int n = 0; n < 8; n++) begin
      seen = record_log.size();
      manual_returns = 1;
      repeat (40) @(posedge core_clk);
      if (record_log.size() != seen + 1)
        fail($sformatf("one returned credit gave %0d records", record_log.size() - seen));
    end
    withhold = 0;
    drain(4000);
  endtask

  // Records held back long enough that the queue, the hit FIFO and the history guard fill up
  task automatic run_backpressure();
    lme_needle needle;
    byte_queue_t text;
    longint taken_before;
    int stalled;
    driver.set_prefix(0, 1);
    driver.set_prefix(1, 4);
    needle = new("#", 1, 0, 0);
    place_all(driver.place(needle));
    needle = new("$", 2, 0, 1);
    place_all(driver.place(needle));
    needle = new("KEY=value-of-sixteen", 3, 1, 5);
    place_all(driver.place(needle));
    needle = new("", 4, 1, 6);
    needle.text = chain(text_bytes("LONG"), repeat_byte("=", 60));
    place_all(driver.place(needle));
    load_all(driver);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 30; i++)
        text = chain(text, chain(text_bytes(random.chance(50) ? "#" : "$"), quiet_bytes(random, random.below(3))));
      text = chain(text, quiet_bytes(random, 8 * 200));
      text = chain(text, text_bytes("KEY=value-of-sixteen"));
      text = chain(text, quiet_bytes(random, 8 * 150));
      text = chain(text, chain(text_bytes("LONG"), repeat_byte("=", 60)));
      text = chain(text, quiet_bytes(random, 8 * 100));
    end
    lane.add_bytes(text, 1);
    withhold = 1;
    driving = 1;
    stalled = 0;
    taken_before = shards_taken;
    repeat (3000) begin
      @(posedge core_clk);
      if (!in_ready && in_valid)
        stalled++;
    end
    $display("%0d shards taken and %0d cycles stalled with credits held", shards_taken - taken_before, stalled);
    if (stalled < 1000)
      fail($sformatf("ingress stalled only %0d of 3000 cycles with every credit held", stalled));
    withhold = 0;
    drain(30000);
  endtask

  task automatic run_errors();
    place_all(errors_needles(driver));
    load_all(driver);
    errors_traffic(lane, random);
    drain(5000);
    if (stat_desc_errors == 0)
      fail("no descriptor error reported");
    errors_traffic(lane, random);
    drain(5000);
  endtask

  // Loads during the clear, while busy and while idle
  task automatic run_loads();
    lme_needle needle;
    lme_driver second;
    byte_queue_t text;
    longint previous;

    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    clear_stats();
    judging = 1;
    repeat (20) begin
      if (stat_ready)
        break;
      load_word(16'h0800, 64'h1122_3344_5566_7788);
    end
    repeat (12) @(posedge core_clk);
    $display("%0d load errors during the clear", stat_load_errors);
    if (stat_load_errors != 20)
      fail($sformatf("20 loads during the table clear gave %0d load errors", stat_load_errors));
    while (!stat_ready)
      @(posedge core_clk);

    driver.set_prefix(0, 2);
    needle = new("ab-cd", 1, 0, 0);
    place_all(driver.place(needle));
    load_all(driver);
    repeat (12) @(posedge core_clk);
    if (stat_load_errors != 20)
      fail("a load to an idle, ready slice gave a load error");

    // records outstanding
    previous = stat_load_errors;
    withhold = 1;
    lane.add_bytes(chain(text_bytes("xx ab-cd yy ab-cd"), quiet_bytes(random, 40)), 1);
    driving = 1;
    repeat (200) @(posedge core_clk);
    load_word(16'h0800, 64'h0);
    load_word(16'h0000 + 2 * 8'h61, 64'h0);
    load_word(16'h0001 + 2 * 8'h61, 64'h0);
    repeat (12) @(posedge core_clk);
    if (stat_load_errors - previous != 3)
      fail($sformatf("3 loads with records outstanding gave %0d load errors", stat_load_errors - previous));
    withhold = 0;
    drain(3000);

    // shards in flight
    previous = stat_load_errors;
    for (int i = 0; i < 200; i++)
      text = chain(text, chain(text_bytes("ab-cd "), quiet_bytes(random, random.below(9))));
    lane.add_bytes(text, 1);
    driving = 1;
    repeat (30) @(posedge core_clk);
    for (int i = 0; i < 8; i++)
      load_word(16'h0800 + 16'(i), 64'hdead_beef_0000_0000 | 64'(i));
    repeat (12) @(posedge core_clk);
    if (stat_load_errors - previous != 8)
      fail($sformatf("8 loads while shards were in flight gave %0d load errors", stat_load_errors - previous));
    drain(8000);

    // idle again: a new needle set takes effect
    second = new(NUM_BANKS);
    second.set_prefix(0, 2);
    needle = new("ab-cd", 1, 0, 0);
    place_all(second.place(needle));
    second.set_prefix(1, 1);
    needle = new("@", 2, 1, 3);
    place_all(second.place(needle));
    previous = stat_load_errors;
    load_all(second);
    repeat (12) @(posedge core_clk);
    if (stat_load_errors != previous)
      fail("loads to an idle slice gave load errors");
    lane.add_bytes(chain(text_bytes("@ab-cd@"), quiet_bytes(random, 20)), 1);
    drain(3000);
  endtask

  // Every bucket at every prefix length in turn: each mask bit on every lane, prefixes that reach
  // into the shard before within a stream and across a stream start, and the case folding of the
  // hash at every byte of the window
  task automatic run_prefixes();
    string head_letters;
    string tail_letters;
    lme_needle needle;
    lme_needle pair[$];
    byte_queue_t head;
    int length;
    int tries;
    head_letters = "@ABCDEFGHIJKLMNOPQRSTUVWXYZ[`az{";
    tail_letters = "bcdefghijkmnopqrstuvwxy";
    for (int phase = 0; phase < 8; phase++) begin
      if (phase > 0) begin
        drain(8000);
        check_counts();
        reset_slice(6);
        driver = new(NUM_BANKS);
      end

      // Buckets b and b + 8 share a prefix, so that every hit gives two elements at one position
      pair.delete();
      for (int b = 0; b < 8; b++) begin
        length = (b + phase) % 8 + 1;
        driver.set_prefix(b, length);
        driver.set_prefix(b + 8, length);
        tries = 0;
        do begin
          head = pick_bytes(random, head_letters, length);
          tries++;
        end while (free_slots(driver, head) < 2 && tries < 100);
        for (int n = 0; n < 2; n++) begin
          needle = new("", 16 * phase + 2 * b + n + 1, b + 8 * n, (b + 3 * n) % NUM_BANKS);
          needle.text = chain(head, pick_bytes(random, tail_letters, random.range(n, 8)));
          place_all(driver.place(needle));
          pair.push_back(needle);
        end
      end
      load_all(driver);
      gap_percent = phase % 2 == 1 ? 25 : 0;

      // each needle with its prefix ending on every lane
      foreach (pair[n])
        for (int offset = 0; offset < 8; offset++)
          lane.add_bytes(chain(chain(quiet_bytes(random, offset), pair[n].text), quiet_bytes(random, random.range(1, 9))), 1);

      // a prefix cut by a stream start never hits, whether the stream before ends on a full shard,
      // on a separate end or on a partial shard
      for (int b = 0; b < 8; b++) begin
        needle = pair[2 * b];
        length = driver.prefix[b];
        for (int split = 1; split < length; split++) begin
          lane.add_bytes(chain(quiet_bytes(random, 8 * random.range(1, 2) - split), part(needle.text, 0, split)), 1,
                         random.chance(30));
          lane.add_bytes(chain(part(needle.text, split, needle.length() - split), quiet_bytes(random, 4)), 1);
        end
        if (length > 1) begin
          lane.add_bytes(chain(quiet_bytes(random, 6), part(needle.text, 0, 1)), 1);
          lane.add_bytes(chain(part(needle.text, 1, needle.length() - 1), quiet_bytes(random, 4)), 1);
        end
      end
    end
    gap_percent = 0;
  endtask

  // Verify bank cases on every bank, the history tags at every word address, and the guard
  // holding the history of candidates that cannot retire
  task automatic run_banks();
    byte_queue_t text;
    lme_needle needle;
    longint words_before;
    longint words;
    place_all(tags_needles(driver));
    place_all(blocker_needles(driver, random));
    place_all(slow_needles(driver, random, 64));
    driver.set_prefix(2, 1);
    needle = new("~", 100, 2, 0);
    place_all(driver.place(needle));
    load_all(driver);
    blocker_traffic(lane, random, driver);
    slow_traffic(lane, random, driver);
    tags_traffic(lane, random);
    drain(20000);

    // With every credit held, 40 matches fill the record path and the queue, and the history of
    // the youngest, at word 39, must stay until it retires. Two more shards may wait in the skid
    // buffer ahead of the history write.
    text.delete();
    for (int i = 0; i < 40; i++)
      text = chain(text, chain(text_bytes("~"), quiet_bytes(random, 7)));
    text = chain(text, quiet_bytes(random, 8 * 300));
    words_before = words_taken;
    withhold = 1;
    lane.add_bytes(text, 1);
    driving = 1;
    repeat (1000) @(posedge core_clk);
    words = words_taken - words_before;
    $display("%0d words taken with every credit held behind 40 matches", words);
    if (words > 39 + 128 + 2)
      fail($sformatf("%0d words taken while the match at word 39 could not retire", words));
    if (words <= 40)
      fail($sformatf("only %0d words taken, the matches never all entered", words));
    withhold = 0;
    drain(8000);
  endtask

  // Random needles, streams, gaps and credit delays
  task automatic run_random();
    byte_queue_t text;
    int length;
    random_needles(driver, random, 40);
    load_all(driver);
    $display("%0d needles placed", driver.needles.size());
    credit_delay_max = 12;
    for (int n = 0; n < 60; n++) begin
      length = random.chance(10) ? 0 : random.range(1, random.chance(20) ? 600 : 120);
      text = random_stream(driver, random, length);
      lane.add_bytes(text, 1, random.chance(30));
      if (random.chance(20))
        lane.add_empty(random.range(1, 4));
      if (n == 30)
        gap_percent = 20;
    end
    driving = 1;
    repeat (1500) @(posedge core_clk);
    withhold = 1;
    repeat (700) @(posedge core_clk);
    withhold = 0;
    drain(40000);
  endtask

  // Watchdog
  initial begin
    #(period_ns * 200000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL %s: watchdog", test);
    $finish;
  end

  initial begin
    core_rst_n = 1'b0;
    errors += model_self_check();
    repeat (3) @(posedge core_clk);
    // The slice has been in reset for two edges, so the history macros' check of a read and a
    // write of one word may start
    fakeregfile_128x64_check::armed = 1'b1;
    if (test == "loads") begin
      repeat (5) @(posedge core_clk);
      run_loads();
    end else begin
      reset_slice(6);
      case (test)
        "latency": run_latency();
        "rate": run_rate(0);
        "rate_alternating": run_rate(1);
        "streams": run_streams();
        "dashes": run_dashes();
        "credits": run_credits();
        "backpressure": run_backpressure();
        "errors": run_errors();
        "random": run_random();
        "prefixes": run_prefixes();
        "banks": run_banks();
        default: fail($sformatf("no test named %s", test));
      endcase
    end
    drain(20000);
    check_counts();
    scoreboard.final_check();
    errors += scoreboard.errors;
    $display("%0d records, %0d streams, %0d shards, %0d cycles", scoreboard.records_seen, scoreboard.streams_closed,
             shards_taken, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
