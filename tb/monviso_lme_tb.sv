`timescale 1ns/1ps

// Self-checking testbench of the Monviso-LME engine at its top ports
module monviso_lme_tb;

  import lme_model::*;
  import lme_tb_pkg::*;

  localparam int SLICES = 4;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_SKEW_NS = 1.0;
  localparam real RESET_MIN_NS = 50.0;
  localparam int TREADY_RESET_EDGES = 4;
  localparam int MVALID_RESET_EDGES = 8;
  localparam int PREADY_RESET_EDGES = 4;
  localparam int SETTLE_CYCLES = 64;
  localparam int APB_LIMIT = 200;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_ENABLE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00c;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_LOAD_ADDR = 12'h020;
  localparam logic [11:0] REG_LOAD_LO = 12'h024;
  localparam logic [11:0] REG_LOAD_HI = 12'h028;
  localparam logic [11:0] REG_COUNT = 12'h100;

  logic core_clk;
  logic core_rst_n;
  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic [3:0] s_axis_tuser;
  logic s_axis_tvalid;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire m_axis_tvalid;
  logic m_axis_tready;
  logic apb_clk;
  logic apb_rst_n;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  monviso_lme dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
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
    errors = 0;
  end

  // Clocks, with a phase between them that changes with the seed
  initial begin
    core_clk = 1'b0;
    #0.1;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #0.1;
    #(0.9 + 0.37 * (seed % 13));
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  longint cycle;
  longint apb_cycle;

  initial begin
    cycle = 0;
    apb_cycle = 0;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge apb_clk)
    apb_cycle <= apb_cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // Model state: one table image and one scoreboard per slice
  lme_random random;
  lme_driver driver;
  lme_tables tables[SLICES];
  lme_checker scoreboard[SLICES];
  lme_lane lanes[SLICES];
  int num_banks;

  initial begin
    random = new(seed);
    num_banks = 8;
    for (int k = 0; k < SLICES; k++) begin
      tables[k] = new(8);
      scoreboard[k] = new($sformatf("slice %0d", k), k, tables[k]);
      lanes[k] = new(random);
    end
  end

  // Error flags that the bench expects
  logic [7:0] expected_error;
  longint descriptor_errors_seen[SLICES];

  initial begin
    expected_error = '0;
    for (int k = 0; k < SLICES; k++)
      descriptor_errors_seen[k] = 0;
  end

  // Which shards each slice takes, as far as the bench can tell
  typedef enum int {TAKE, UNSURE, DROP, DROP_TO_END, QUIET} gate_t;

  gate_t gate[SLICES];
  bit ingress_open[SLICES];
  logic [3:0] enables;
  logic [3:0] held_lanes;
  logic [3:0] enabling;
  bit settling;
  bit judging;

  initial begin
    judging = 0;
    enables = '0;
    held_lanes = '0;
    enabling = '0;
    settling = 0;
    for (int k = 0; k < SLICES; k++) begin
      gate[k] = DROP;
      ingress_open[k] = 0;
    end
  end

  function automatic void accept_shard(int k, shard_t shard);
    bit carries;
    carries = shard.keep != '0 || shard.last;
    case (gate[k])
      TAKE: scoreboard[k].take(shard, cycle);
      UNSURE: begin
        if (carries && !scoreboard[k].stream_open())
          fail($sformatf("bench: slice %0d got a new stream while its enable was changing", k));
        if (shard.last)
          fail($sformatf("bench: slice %0d got a stream end while its enable was changing", k));
        scoreboard[k].take(shard, cycle);
      end
      DROP_TO_END: begin
        if (shard.last)
          gate[k] = settling && enabling[k] ? QUIET : TAKE;
      end
      QUIET: if (carries) fail($sformatf("bench: slice %0d got bytes while its enable was changing", k));
      default: ;
    endcase
    if (shard.last)
      ingress_open[k] = 0;
    else if (shard.keep != '0)
      ingress_open[k] = 1;
  endfunction

  // Ingress driver
  longint bytes_taken_cycle[SLICES];
  bit streaming;
  int gap_percent;
  shard_t beat[SLICES];
  longint beats_accepted;
  bit measuring;
  longint window_beats;
  longint window_valid;
  lme_slice_model rate_model[SLICES];

  initial begin
    streaming = 0;
    gap_percent = 0;
    beats_accepted = 0;
    measuring = 0;
    window_beats = 0;
    window_valid = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = '0;
  end

  function automatic bit lanes_empty();
    for (int k = 0; k < SLICES; k++)
      if (lanes[k].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic shard_t idle_shard();
    shard_t shard;
    shard.data = {random.next()};
    shard.keep = '0;
    shard.last = 1'b0;
    return shard;
  endfunction

  always @(posedge core_clk) begin
    if (judging && s_axis_tvalid && s_axis_tready) begin
      beats_accepted++;
      if (measuring)
        window_beats++;
      for (int k = 0; k < SLICES; k++) begin
        if (beat[k].keep != '0)
          bytes_taken_cycle[k] = cycle;
        accept_shard(k, beat[k]);
        if (rate_model[k] != null)
          rate_model[k].shard(beat[k].data, beat[k].keep, beat[k].last);
      end
    end
    if (measuring && s_axis_tvalid)
      window_valid++;
    if (!s_axis_tvalid || s_axis_tready) begin
      if (streaming && !lanes_empty() && !random.chance(gap_percent)) begin
        for (int k = 0; k < SLICES; k++) begin
          beat[k] = (lanes[k].size() > 0 && !held_lanes[k]) ? lanes[k].queue.pop_front() : idle_shard();
          s_axis_tdata[64*k +: 64] <= beat[k].data;
          s_axis_tkeep[8*k +: 8] <= beat[k].keep;
          s_axis_tuser[k] <= beat[k].last;
        end
        s_axis_tvalid <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {4{random.next()}};
        s_axis_tkeep <= 32'(random.next());
        s_axis_tuser <= 4'(random.next());
      end
    end
  end

  // Match stream monitor
  int ready_percent;
  bit hold_check;
  logic [127:0] held_data;
  logic [15:0] held_keep;
  longint records_taken;
  bit tready_forbidden;
  bit mvalid_forbidden;
  bit core_in_reset;

  initial begin
    ready_percent = 100;
    hold_check = 0;
    records_taken = 0;
    tready_forbidden = 0;
    mvalid_forbidden = 0;
    core_in_reset = 0;
    m_axis_tready = 1'b0;
  end

  longint match_cycle[SLICES];

  task automatic take_record(logic [63:0] value);
    int k;
    k = value[63:62];
    records_taken++;
    if (!value[61])
      match_cycle[k] = cycle;
    scoreboard[k].record(value, cycle);
  endtask

  always @(posedge core_clk) begin
    if (judging) begin
      if (hold_check && !core_in_reset && (!m_axis_tvalid || m_axis_tdata != held_data || m_axis_tkeep != held_keep))
        fail("m_axis beat changed or dropped before it was taken");
      if (m_axis_tvalid && m_axis_tready) begin
        if ($test$plusargs("trace")) $display("%0d m_axis %h %h", cycle, m_axis_tkeep, m_axis_tdata);
        if (m_axis_tkeep == 16'h00ff) begin
          take_record(m_axis_tdata[63:0]);
        end else if (m_axis_tkeep == 16'hffff) begin
          take_record(m_axis_tdata[63:0]);
          take_record(m_axis_tdata[127:64]);
        end else begin
          fail($sformatf("m_axis_tkeep %h", m_axis_tkeep));
        end
      end
      if (mvalid_forbidden && m_axis_tvalid)
        fail("m_axis_tvalid high while the core is in reset or clearing");
      if (tready_forbidden && s_axis_tready)
        fail("s_axis_tready high while the core is in reset, clearing or with every slice disabled");
    end
    hold_check = judging && m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_keep = m_axis_tkeep;
    m_axis_tready <= random.chance(ready_percent);
  end

  // APB master
  realtime apb_done_time;
  bit apb_aborted;
  longint apb_released_at;
  longint apb_setup_cycle;
  longint apb_end_cycle;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_done_time = -1.0;
    apb_released_at = 0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // The master drives a nanosecond after the rising edge and samples at the falling edge, so that
  // the design never sees a bench change in the same time step as the clock edge that samples it.
  // A transfer starts at the next apb_clk edge, or at once after the last transfer's end.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit error,
                            output int waits);
    logic ready;
    logic [31:0] data;
    logic slave_error;
    logic reset_seen;
    if ($realtime != apb_done_time) begin
      @(posedge apb_clk);
      #(APB_SKEW_NS);
    end
    apb_aborted = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'(random.next());
    apb_pstrb = write ? strobe : 4'h0;
    @(posedge apb_clk);
    apb_setup_cycle = cycle;
    #(APB_SKEW_NS);
    apb_penable = 1'b1;
    waits = 0;
    rdata = '0;
    error = 1'b0;
    forever begin
      @(negedge apb_clk);
      ready = apb_pready;
      data = apb_prdata;
      slave_error = apb_pslverr;
      reset_seen = !apb_rst_n;
      @(posedge apb_clk);
      if (reset_seen || !apb_rst_n) begin
        apb_aborted = 1;
        break;
      end
      if (ready === 1'b1)
        break;
      waits++;
      if (waits > APB_LIMIT) begin
        fail($sformatf("APB %s of %h never ended", write ? "write" : "read", address));
        apb_aborted = 1;
        break;
      end
    end
    if (!apb_aborted) begin
      rdata = data;
      error = slave_error;
    end
    apb_end_cycle = cycle;
    #(APB_SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_done_time = $realtime;
  endtask

  // A plain register access ends in its first cycle without error
  task automatic write_register(logic [11:0] address, logic [31:0] value, logic [3:0] strobe = 4'hf);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(1, address, value, strobe, rdata, error, waits);
    if (apb_aborted)
      return;
    if (error)
      fail($sformatf("write of %h to %h ended with pslverr", value, address));
    if (waits != 0 && apb_cycle > apb_released_at + 8)
      fail($sformatf("write to %h took %0d wait states", address, waits));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bit error;
    int waits;
    apb_access(0, address, '0, 4'h0, value, error, waits);
    if (apb_aborted)
      return;
    if (error)
      fail($sformatf("read of %h ended with pslverr", address));
    if (waits != 0 && (address < REG_COUNT || address >= REG_COUNT + 12'h040) && apb_cycle > apb_released_at + 8)
      fail($sformatf("read of %h took %0d wait states", address, waits));
  endtask

  // The first transfers after an APB reset may wait while the reset synchronizer releases
  task automatic read_after_reset(logic [11:0] address, output logic [31:0] value);
    bit error;
    int waits;
    apb_access(0, address, '0, 4'h0, value, error, waits);
    if (!apb_aborted && error)
      fail($sformatf("read of %h ended with pslverr", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] wanted, string what);
    logic [31:0] value;
    read_register(address, value);
    if (!apb_aborted && value !== wanted)
      fail($sformatf("%s: %h reads %h, expected %h", what, address, value, wanted));
  endtask

  // Loads, skipping register writes whose value is already there
  logic [31:0] load_address_value;
  logic [31:0] load_low_value;
  int load_waits_max;

  initial begin
    load_address_value = '0;
    load_low_value = '0;
    load_waits_max = 0;
  end

  task automatic issue_load(logic [3:0] mask, logic [15:0] address, logic [63:0] data, output bit error);
    logic [31:0] rdata;
    int waits;
    if ({12'd0, mask, address} != load_address_value) begin
      write_register(REG_LOAD_ADDR, {12'd0, mask, address});
      load_address_value = {12'd0, mask, address};
    end
    if (data[31:0] != load_low_value) begin
      write_register(REG_LOAD_LO, data[31:0]);
      load_low_value = data[31:0];
    end
    apb_access(1, REG_LOAD_HI, data[63:32], 4'hf, rdata, error, waits);
    if (waits > load_waits_max)
      load_waits_max = waits;
  endtask

  // Slices in the mask take the word unless refused is set for them
  task automatic load_word(logic [3:0] mask, logic [15:0] address, logic [63:0] data, logic [3:0] refused = '0);
    bit error;
    issue_load(mask, address, data, error);
    if (error)
      fail($sformatf("load of %h to %h ended with pslverr", data, address));
    for (int k = 0; k < SLICES; k++) begin
      if (mask[k] && !refused[k])
        tables[k].load(address, data);
      if (mask[k] && refused[k])
        expected_error[4 + k] = 1'b1;
    end
  endtask

  task automatic load_tables(lme_driver source, logic [3:0] mask = 4'hf);
    logic [15:0] address[$];
    logic [63:0] data[$];
    source.loads(address, data);
    foreach (address[i])
      load_word(mask, address[i], data[i]);
    check_error_register("after loading the tables");
  endtask

  task automatic check_error_register(string what);
    logic [31:0] value;
    for (int k = 0; k < SLICES; k++)
      if (scoreboard[k].descriptor_errors > descriptor_errors_seen[k])
        expected_error[k] = 1'b1;
    read_register(REG_ERROR, value);
    if (value !== {24'd0, expected_error})
      fail($sformatf("%s: ERROR reads %h, expected %h", what, value, expected_error));
  endtask

  task automatic clear_error_register();
    write_register(REG_ERROR, 32'hff);
    expected_error = '0;
    for (int k = 0; k < SLICES; k++)
      descriptor_errors_seen[k] = scoreboard[k].descriptor_errors;
  endtask

  // Enables, with the window in which the bench cannot tell whether a shard was taken.
  // Lanes whose slice could either take or drop a new stream in that window are held idle.
  function automatic logic [3:0] plan_enables(logic [3:0] value);
    logic [3:0] hold;
    hold = '0;
    for (int k = 0; k < SLICES; k++) begin
      if (enables[k] && !value[k]) begin
        if (gate[k] == TAKE && scoreboard[k].stream_open()) begin
          scoreboard[k].allow_cut(scoreboard[k].open_bytes() - 256);
          gate[k] = UNSURE;
        end else if (gate[k] == TAKE) begin
          gate[k] = QUIET;
          hold[k] = 1'b1;
        end else begin
          gate[k] = DROP;
        end
      end
      if (!enables[k] && value[k] && gate[k] == DROP) begin
        if (ingress_open[k]) begin
          gate[k] = DROP_TO_END;
        end else if (enables == '0) begin
          // with every slice disabled no beat is taken before the new enables act
          gate[k] = TAKE;
        end else begin
          gate[k] = QUIET;
          hold[k] = 1'b1;
        end
      end
    end
    enabling = value & ~enables;
    settling = 1;
    if (value != '0)
      tready_forbidden = 0;
    held_lanes = hold;
    return hold;
  endfunction

  function automatic void settle_gates(logic [3:0] value);
    for (int k = 0; k < SLICES; k++) begin
      if (gate[k] == UNSURE) begin
        scoreboard[k].seal();
        gate[k] = DROP;
      end
      if (gate[k] == QUIET)
        gate[k] = value[k] ? TAKE : DROP;
    end
    enables = value;
    settling = 0;
    enabling = '0;
    held_lanes = '0;
    tready_forbidden = value == '0;
  endfunction

  task automatic wait_held(logic [3:0] hold);
    int waited;
    waited = 0;
    while (waited < 200) begin
      bit clear;
      clear = 1;
      for (int k = 0; k < SLICES; k++)
        if (hold[k] && s_axis_tvalid && (beat[k].keep != '0 || beat[k].last))
          clear = 0;
      if (clear)
        return;
      @(posedge core_clk);
      waited++;
    end
    fail("bench: a held lane still offers a shard");
  endtask

  task automatic set_enables(logic [3:0] value);
    logic [3:0] hold;
    hold = plan_enables(value);
    wait_held(hold);
    write_register(REG_ENABLE, {28'd0, value});
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    settle_gates(value);
  endtask

  // Waits for ready slices after a core reset
  task automatic wait_ready(int limit_apb = 400);
    logic [31:0] value;
    int polls;
    polls = 0;
    forever begin
      read_after_reset(REG_STATUS, value);
      if (value[3:0] == 4'hf && !value[8])
        break;
      polls++;
      if (polls > limit_apb / 2) begin
        fail($sformatf("slices not ready: STATUS %h", value));
        break;
      end
    end
  endtask

  // Sends what is queued and waits for every stream's end record
  task automatic drain(int limit);
    int waited;
    bit busy;
    waited = 0;
    streaming = 1;
    forever begin
      busy = !lanes_empty() || s_axis_tvalid;
      for (int k = 0; k < SLICES; k++)
        if (scoreboard[k].outstanding() > 0)
          busy = 1;
      if (!busy || waited >= limit)
        break;
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      for (int k = 0; k < SLICES; k++)
        if (scoreboard[k].outstanding() > 0)
          fail($sformatf("slice %0d: %0d streams without an end record after %0d cycles (ENABLE %h)", k,
                         scoreboard[k].outstanding(), limit, enables));
      if (!lanes_empty())
        fail("ingress still has shards queued");
    end
    repeat (8) @(posedge core_clk);
  endtask

  task automatic check_idle_status();
    logic [31:0] value;
    repeat (40) @(posedge core_clk);
    read_register(REG_STATUS, value);
    if (value[8:0] !== 9'h0ff)
      fail($sformatf("STATUS %h with the engine drained, expected ready and idle 0ff", value));
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    longint wanted;
    for (int k = 0; k < SLICES; k++) begin
      for (int c = 0; c < 4; c++) begin
        read_register(REG_COUNT + 12'(16 * k + 4 * c), value);
        case (c)
          0: wanted = scoreboard[k].beats;
          1: wanted = scoreboard[k].lookups;
          2: wanted = scoreboard[k].candidates;
          default: wanted = scoreboard[k].match_records;
        endcase
        if (value !== 32'(wanted))
          fail($sformatf("%s: COUNT slice %0d counter %0d reads %0d, expected %0d", what, k, c, value, wanted));
      end
    end
  endtask

  // The ports follow the pin through the synchronizer and the reset pipeline, so the bench
  // forbids tready from the fourth core_clk edge and tvalid from the eighth
  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    core_in_reset = 1;
    fork
      begin
        repeat (TREADY_RESET_EDGES) @(posedge core_clk);
        @(negedge core_clk);
        tready_forbidden = 1;
        repeat (MVALID_RESET_EDGES - TREADY_RESET_EDGES) @(posedge core_clk);
        @(negedge core_clk);
        core_reset_took();
      end
    join_none
  endtask

  // Records and beats in flight when the reset acts are lost
  function automatic void core_reset_took();
    for (int k = 0; k < SLICES; k++) begin
      scoreboard[k].discard(cycle);
      lanes[k].queue.delete();
      gate[k] = DROP;
      ingress_open[k] = 0;
    end
    streaming = 0;
    enables = '0;
    settling = 0;
    enabling = '0;
    held_lanes = '0;
    expected_error = '0;
    for (int k = 0; k < SLICES; k++)
      descriptor_errors_seen[k] = 0;
    tready_forbidden = 1;
    mvalid_forbidden = 1;
  endfunction

  task automatic core_reset_end();
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset(realtime length);
    core_reset_begin();
    #(length);
    core_reset_end();
    repeat (MVALID_RESET_EDGES + 2) @(posedge core_clk);
    core_in_reset = 0;
  endtask

  task automatic after_core_reset();
    wait_ready();
    mvalid_forbidden = 0;
    for (int k = 0; k < SLICES; k++)
      tables[k].clear();
    load_address_value = '0;
    load_low_value = '0;
    expect_register(REG_ENABLE, 32'h0, "after a core reset");
    expect_register(REG_ERROR, 32'h0, "after a core reset");
  endtask

  task automatic apb_reset(realtime length);
    apb_rst_n = 1'b0;
    #(length);
    apb_rst_n = 1'b1;
    apb_released_at = apb_cycle;
  endtask

  // The APB side forgets its registers, so the load registers the bench skips writing are 0 again
  function automatic void apb_reset_took();
    load_address_value = '0;
    load_low_value = '0;
    expected_error = '0;
    for (int k = 0; k < SLICES; k++)
      descriptor_errors_seen[k] = scoreboard[k].descriptor_errors;
  endfunction

  // Engine start
  task automatic start_engine();
    logic [31:0] value;
    wait_ready();
    read_register(REG_CONFIG, value);
    num_banks = value[3:0];
    if (value[7:4] != 4'd4 || value[15:8] != 8'd16 || num_banks < 4 || num_banks > 8)
      fail($sformatf("CONFIG reads %h, expected 4 slices, 16 credits and 4 to 8 banks", value));
    if (num_banks < 1 || num_banks > 8)
      num_banks = 8;
    for (int k = 0; k < SLICES; k++)
      tables[k].num_banks = num_banks;
    driver = new(num_banks);
    $display("engine ready at cycle %0d, %0d banks a slice", cycle, num_banks);
  endtask

  task automatic place_all(bit placed);
    if (!placed)
      fail($sformatf("needle set does not fit: %s", driver.reason));
  endtask

  task automatic finish_checks(string what);
    drain(40000);
    for (int k = 0; k < SLICES; k++)
      scoreboard[k].final_check();
    check_idle_status();
    check_counters(what);
    check_error_register(what);
  endtask

  // Sustained workload at the full ingress rate
  task automatic run_workload();
    logic [7:0] triggers[8];
    string filler;
    string planted_bytes;
    lme_needle needle;
    lme_needle planted[$];
    byte_queue_t text;
    int length;
    int bucket;
    int placed;
    real rate;
    longint candidates_before;
    longint candidates_after;
    int window;

    triggers = '{8'h24, 8'h21, 8'h26, 8'h23, 8'h2a, 8'h25, 8'h40, 8'h2b};
    filler = "0123456789 .:;,=_abcdefghijklmnopqrstuvwxyz";
    planted_bytes = "ABCDEFGHIJ";

    note("one-byte prefixes: mostly false candidates in every bank");
    driver.set_prefix(0, 1);
    for (int k = 0; k < 8; k++) begin
      needle = new("", k + 1, 0, k % num_banks);
      needle.text.push_back(triggers[k]);
      length = random.range(3, 16);
      for (int i = 1; i < length; i++)
        needle.text.push_back(filler[random.below(filler.len())]);
      place_all(driver.place(needle));
    end

    note("needles of 1 to 16 bytes planted in the stream, true matches");
    for (int b = 8; b < 16; b++)
      driver.set_prefix(b, b - 7);
    placed = 0;
    while (placed < 16) begin
      bucket = 8 + placed % 8;
      length = placed < 8 ? driver.prefix[bucket] : random.range(driver.prefix[bucket], 16);
      needle = new("", 100 + placed, bucket, placed % num_banks);
      for (int i = 0; i < length; i++)
        needle.text.push_back(planted_bytes[random.below(planted_bytes.len())]);
      if (driver.place(needle)) begin
        planted.push_back(needle);
        placed++;
      end
    end
    load_tables(driver);
    set_enables(4'hf);

    note("streams of 200 to 2000 bytes on every lane, one beat a cycle");
    for (int k = 0; k < SLICES; k++) begin
      while (lanes[k].size() < 6000) begin
        length = random.range(200, 2000);
        text.delete();
        while (text.size() < length) begin
          if (random.chance(1)) begin
            needle = planted[random.below(planted.size())];
            foreach (needle.text[i])
              text.push_back(needle.text[i]);
          end else if (random.chance(18)) begin
            text.push_back(triggers[random.below(8)]);
          end else begin
            text.push_back(filler[random.below(filler.len())]);
          end
        end
        lanes[k].add_bytes(text, 1, random.chance(20));
      end
      rate_model[k] = new(tables[k]);
    end
    streaming = 1;
    repeat (500) @(posedge core_clk);
    candidates_before = 0;
    for (int k = 0; k < SLICES; k++)
      candidates_before += rate_model[k].candidates;
    window = 3000;
    measuring = 1;
    repeat (window) @(posedge core_clk);
    measuring = 0;
    candidates_after = 0;
    for (int k = 0; k < SLICES; k++)
      candidates_after += rate_model[k].candidates;
    rate = window_valid > 0 ? 32.0 * real'(window_beats) / real'(window_valid) : 0.0;
    $display("workload: %0d beats in %0d cycles with tvalid, %.3f candidates a cycle a slice",
             window_beats, window_valid, real'(candidates_after - candidates_before) / real'(SLICES * window));
    $display("FIGURE bytes_per_cycle %.3f", rate);
    if (rate < 32.0)
      fail($sformatf("%.3f bytes a cycle, the specification asks for 32", rate));
    for (int k = 0; k < SLICES; k++) begin
      rate_model[k] = null;
      lanes[k].queue.delete();
      lanes[k].add_bytes(quiet_bytes(random, 5), 1);
    end
  endtask

  task automatic run_streams();
    place_all(streams_needles(driver));
    load_tables(driver);
    set_enables(4'hf);
    for (int k = 0; k < SLICES; k++)
      streams_traffic(lanes[k], random);
    drain(10000);
    gap_percent = 30;
    ready_percent = 60;
    for (int k = 0; k < SLICES; k++) begin
      if (k == 2)
        lanes[k].add_empty(7);
      streams_traffic(lanes[k], random);
    end
    drain(10000);
  endtask

  task automatic run_dashes();
    place_all(dashes_needles(driver));
    load_tables(driver);
    set_enables(4'hf);
    for (int k = 0; k < SLICES; k++) begin
      lanes[k].add_empty(k);
      dashes_traffic(lanes[k], random);
    end
    drain(10000);
    ready_percent = 50;
    for (int k = 0; k < SLICES; k++)
      dashes_traffic(lanes[k], random);
    drain(10000);
  endtask

  // m_axis held low long enough that every queue and the history guards fill up
  task automatic run_backpressure();
    lme_needle needle;
    byte_queue_t text;
    logic [31:0] value;
    longint accepted;
    int stalled;
    driver.set_prefix(0, 1);
    driver.set_prefix(1, 4);
    needle = new("#", 1, 0, 0);
    place_all(driver.place(needle));
    needle = new("$", 2, 0, 1 % num_banks);
    place_all(driver.place(needle));
    needle = new("KEY=value-of-sixteen", 3, 1, 2 % num_banks);
    place_all(driver.place(needle));
    needle = new("", 4, 1, num_banks - 1);
    needle.text = chain(text_bytes("LONG"), repeat_byte("=", 60));
    place_all(driver.place(needle));
    load_tables(driver);
    set_enables(4'hf);
    for (int k = 0; k < SLICES; k++) begin
      text.delete();
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 40; i++)
          text = chain(text, chain(text_bytes(random.chance(50) ? "#" : "$"), quiet_bytes(random, random.below(3))));
        text = chain(text, quiet_bytes(random, 8 * (150 + 40 * k)));
        text = chain(text, text_bytes("KEY=value-of-sixteen"));
        text = chain(text, quiet_bytes(random, 8 * 140));
        text = chain(text, chain(text_bytes("LONG"), repeat_byte("=", 60)));
        text = chain(text, quiet_bytes(random, 8 * 90));
      end
      lanes[k].add_bytes(text, 1);
    end
    ready_percent = 0;
    streaming = 1;
    accepted = beats_accepted;
    stalled = 0;
    repeat (2000) begin
      @(posedge core_clk);
      if (s_axis_tvalid && !s_axis_tready)
        stalled++;
    end
    read_register(REG_STATUS, value);
    if (value[7:4] != 4'h0)
      fail($sformatf("STATUS %h shows idle slices with records held at m_axis", value));
    repeat (2000) begin
      @(posedge core_clk);
      if (s_axis_tvalid && !s_axis_tready)
        stalled++;
    end
    $display("%0d beats taken and %0d cycles stalled with m_axis_tready low", beats_accepted - accepted, stalled);
    if (stalled < 2000)
      fail($sformatf("ingress stalled only %0d of 4000 cycles with m_axis_tready low", stalled));
    ready_percent = 100;
    drain(40000);
    ready_percent = 30;
    for (int k = 0; k < SLICES; k++)
      lanes[k].add_bytes(text, 1);
    drain(60000);
    ready_percent = 100;
  endtask

  task automatic run_errors();
    place_all(errors_needles(driver));
    load_tables(driver);
    set_enables(4'hf);
    for (int k = 0; k < SLICES; k++)
      errors_traffic(lanes[k], random);
    drain(10000);
    check_error_register("after bad descriptors");
    clear_error_register();
    check_error_register("after clearing ERROR");
    for (int k = 0; k < SLICES; k += 2)
      errors_traffic(lanes[k], random);
    drain(10000);
    check_error_register("after bad descriptors on two slices");
  endtask

  // Register block
  task automatic run_registers();
    logic [31:0] rdata;
    bit error;
    int waits;
    lme_needle needle;
    logic [11:0] unused[8];
    logic [11:0] address;

    unused = '{12'h014, 12'h018, 12'h01c, 12'h02c, 12'h030, 12'h0fc, 12'h140, 12'hffc};
    expect_register(REG_ID, 32'h4c4d_4501, "ID");
    expect_register(REG_ID | 12'h003, 32'h4c4d_4501, "ID with address bits 1 and 0 set");
    expect_register(REG_CONFIG, {16'd0, 8'd16, 4'd4, 4'(num_banks)}, "CONFIG");
    expect_register(REG_STATUS, 32'h0000_00ff, "STATUS when ready and idle");
    expect_register(REG_ENABLE, 32'h0, "ENABLE after reset");
    expect_register(REG_ERROR, 32'h0, "ERROR after reset");
    expect_register(REG_LOAD_ADDR, 32'h0, "LOAD_ADDR after reset");
    expect_register(REG_LOAD_LO, 32'h0, "LOAD_DATA_LO after reset");
    expect_register(REG_LOAD_HI, 32'h0, "LOAD_DATA_HI after reset");

    note("read-write registers, reserved bits and strobes");
    write_register(REG_LOAD_ADDR, 32'hffff_ffff);
    expect_register(REG_LOAD_ADDR, 32'h000f_ffff, "LOAD_ADDR reserved bits");
    write_register(REG_LOAD_ADDR, 32'h0003_1234, 4'b0101);
    expect_register(REG_LOAD_ADDR, 32'h0003_ff34, "LOAD_ADDR after a write of bytes 0 and 2");
    write_register(REG_LOAD_ADDR, 32'h0000_0000, 4'b0000);
    expect_register(REG_LOAD_ADDR, 32'h0003_ff34, "LOAD_ADDR after a write with no strobes");
    write_register(REG_LOAD_LO, 32'h1234_5678);
    write_register(REG_LOAD_LO, 32'hab00_cd00, 4'b1010);
    expect_register(REG_LOAD_LO, 32'hab34_cd78, "LOAD_DATA_LO after a write of bytes 1 and 3");
    write_register(REG_ENABLE, 32'hffff_fff5, 4'b1110);
    expect_register(REG_ENABLE, 32'h0, "ENABLE after a write without byte 0");
    write_register(REG_ENABLE, 32'h0000_0000);
    write_register(REG_LOAD_ADDR, 32'h0000_0000);
    write_register(REG_LOAD_LO, 32'h0000_0000);
    load_address_value = '0;
    load_low_value = '0;

    note("read-only registers ignore writes");
    write_register(REG_ID, 32'h0);
    write_register(REG_CONFIG, 32'h0);
    write_register(REG_STATUS, 32'h0);
    expect_register(REG_ID, 32'h4c4d_4501, "ID after a write");
    expect_register(REG_CONFIG, {16'd0, 8'd16, 4'd4, 4'(num_banks)}, "CONFIG after a write");
    expect_register(REG_STATUS, 32'h0000_00ff, "STATUS after a write");

    note("unused addresses");
    for (int a = 0; a < 64; a++) begin
      address = 12'(random.below(4096)) & 12'hffc;
      if (address <= REG_ERROR || (address >= REG_LOAD_ADDR && address <= REG_LOAD_HI) ||
          (address >= REG_COUNT && address < REG_COUNT + 12'h040))
        continue;
      write_register(address, 32'(random.next()));
      expect_register(address, 32'h0, "unused address");
    end
    foreach (unused[i]) begin
      write_register(unused[i], 32'hffff_ffff);
      expect_register(unused[i], 32'h0, "unused address");
    end
    expect_register(REG_ENABLE, 32'h0, "ENABLE after writes to unused addresses");
    expect_register(REG_LOAD_ADDR, 32'h0, "LOAD_ADDR after writes to unused addresses");

    note("counters ignore writes and read 0 before traffic");
    write_register(REG_COUNT, 32'h1234);
    check_counters("after reset");

    note("loads: one refused by an enabled slice sets its flag, ERROR is W1C and honours strobes");
    driver.set_prefix(0, 3);
    needle = new("abc", 7, 0, 0);
    place_all(driver.place(needle));
    load_tables(driver);
    set_enables(4'b0101);
    load_word(4'b0011, 16'h0801, 64'h0123_4567_89ab_cdef, 4'b0001);
    repeat (60) @(posedge core_clk);
    check_error_register("after a load to an enabled slice");
    write_register(REG_ERROR, 32'h0000_00ff, 4'b1110);
    check_error_register("after a W1C write without byte 0");
    write_register(REG_ERROR, 32'h0000_0020);
    check_error_register("after a W1C write of an unset bit");
    write_register(REG_ERROR, 32'h0000_0010);
    expected_error[4] = 1'b0;
    check_error_register("after a W1C write of the set bit");

    note("counters count traffic");
    for (int k = 0; k < SLICES; k++)
      lanes[k].add_bytes(chain(quiet_bytes(random, 20 + k), text_bytes("abc abc")), 1);
    drain(4000);
    check_counters("after traffic");
    apb_access(1, REG_COUNT + 12'h010, 32'hffff_ffff, 4'hf, rdata, error, waits);
    if (error || waits != 0)
      fail($sformatf("write to a counter: pslverr %0b after %0d wait states", error, waits));
    check_counters("after a write to a counter");
    set_enables(4'hf);
    write_register(REG_ENABLE, 32'hffff_fff0, 4'b1110);
    expect_register(REG_ENABLE, 32'h0000_000f, "ENABLE after a write without byte 0");
    write_register(REG_ENABLE, 32'h0000_0f0f, 4'b0010);
    expect_register(REG_ENABLE, 32'h0000_000f, "ENABLE after a write of byte 1");
    expect_register(REG_STATUS, 32'h0000_00ff, "STATUS with traffic done");
    $display("longest load took %0d wait states", load_waits_max);

    note("idle bits read 0 while the slices settle after an enable change");
    idle_after_enable(4'h0);
    idle_after_enable(4'hf);
  endtask

  // A STATUS read takes its idle bits from the synchronizer output at its setup edge, so they
  // show the core domain as it was two apb_clk edges earlier. Set up four edges after an ENABLE
  // write, the read shows the core 30 core cycles after the write. The core domain takes the
  // enables a cycle or more after the write, so its 31 cycles of settling have not yet passed.
  task automatic idle_after_enable(logic [3:0] value);
    logic [3:0] changed;
    logic [31:0] status;
    longint written_at;
    changed = value ^ enables;
    wait_held(plan_enables(value));
    write_register(REG_ENABLE, {28'd0, value});
    written_at = apb_end_cycle;
    repeat (2) @(posedge apb_clk);
    read_register(REG_STATUS, status);
    if (apb_setup_cycle - written_at > 61)
      fail($sformatf("bench: STATUS read set up %0d core cycles after the ENABLE write", apb_setup_cycle - written_at));
    if ((status[7:4] & changed) != 4'h0)
      fail($sformatf("STATUS %h %0d core cycles after ENABLE changed to %h, expected idle 0 for slices %b",
                     status, apb_setup_cycle - written_at, value, changed));
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    settle_gates(value);
    expect_register(REG_STATUS, 32'h0000_00ff, "STATUS after the slices settled");
  endtask

  // Loads while enabled, disables in mid-stream and resumption
  task automatic run_enables();
    lme_needle needle;
    lme_driver changed;
    byte_queue_t long_text;
    longint closed_at;
    driver.set_prefix(0, 2);
    driver.set_prefix(1, 1);
    needle = new("hit", 1, 0, 0);
    place_all(driver.place(needle));
    needle = new("@", 2, 1, num_banks - 1);
    place_all(driver.place(needle));
    load_tables(driver);

    note("with every enable clear the ingress takes nothing");
    for (int k = 0; k < SLICES; k++)
      lanes[k].add_bytes(text_bytes("hit @ hit"), 1);
    streaming = 1;
    tready_forbidden = 1;
    repeat (200) @(posedge core_clk);
    if (beats_accepted != 0)
      fail($sformatf("%0d beats taken with every slice disabled", beats_accepted));

    note("enable: the waiting beats are taken");
    set_enables(4'hf);
    drain(3000);

    note("loads while enabled are refused and leave the tables alone");
    needle = new("hid", 3, 0, 1);
    changed = new(num_banks);
    changed.set_prefix(0, 2);
    place_all(changed.place(needle));
    load_word(4'b0110, 16'h0400 + 16'(changed.needle_index(needle)),
              changed.image.candidate[changed.needle_index(needle)], 4'b0110);
    repeat (60) @(posedge core_clk);
    check_error_register("after loads to enabled slices");
    clear_error_register();
    for (int k = 0; k < SLICES; k++)
      lanes[k].add_bytes(chain(text_bytes("hid hit @"), quiet_bytes(random, 9)), 1);
    drain(3000);

    note("a disabled slice with records still held at m_axis is busy and refuses loads");
    ready_percent = 0;
    for (int k = 0; k < SLICES; k++)
      lanes[k].add_bytes(chain(text_bytes("@@@@ hit @@"), quiet_bytes(random, 20)), 1);
    streaming = 1;
    repeat (300) @(posedge core_clk);
    set_enables(4'b1110);
    load_word(4'b0001, 16'h0800, 64'h0, 4'b0001);
    repeat (60) @(posedge core_clk);
    check_error_register("after a load to a slice with records held");
    clear_error_register();
    ready_percent = 100;
    drain(3000);
    set_enables(4'hf);

    note("disable in mid-stream: an end record at once, later shards dropped, resume at the next stream");
    long_text = quiet_bytes(random, 8 * 900);
    for (int i = 0; i < 40; i++)
      long_text[random.below(long_text.size() - 3) + 1] = "@";
    lanes[1].add_bytes(long_text, 1);
    lanes[1].add_bytes(chain(text_bytes("hit and @"), quiet_bytes(random, 30)), 1);
    for (int k = 0; k < SLICES; k++)
      if (k != 1)
        lanes[k].add_bytes(chain(quiet_bytes(random, 8 * 1000), text_bytes("@ hit")), 1);
    streaming = 1;
    repeat (100) @(posedge core_clk);
    closed_at = cycle;
    set_enables(4'b1101);
    if (scoreboard[1].outstanding() > 0)
      fail($sformatf("slice 1 sent no end record within %0d cycles of its disable", cycle - closed_at));
    repeat (100) @(posedge core_clk);
    set_enables(4'hf);
    drain(6000);

    note("disabled over a whole stream end: enabling between streams takes the next stream");
    lanes[2].add_bytes(quiet_bytes(random, 8 * 300), 1);
    for (int k = 0; k < SLICES; k++)
      if (k != 2)
        lanes[k].add_bytes(quiet_bytes(random, 8 * 700), 1);
    streaming = 1;
    repeat (60) @(posedge core_clk);
    set_enables(4'b1011);
    repeat (400) @(posedge core_clk);
    set_enables(4'hf);
    lanes[2].add_bytes(chain(text_bytes("hit first"), quiet_bytes(random, 30)), 1);
    drain(8000);

    note("a slice enabled while its stream runs waits for the next one");
    set_enables(4'b0111);
    lanes[3].add_bytes(quiet_bytes(random, 8 * 200), 1);
    lanes[3].add_bytes(chain(text_bytes("hit second"), quiet_bytes(random, 30)), 1);
    for (int k = 0; k < 3; k++)
      lanes[k].add_bytes(quiet_bytes(random, 8 * 400), 1);
    streaming = 1;
    repeat (80) @(posedge core_clk);
    set_enables(4'hf);
    drain(8000);

    note("disable every slice: the ingress stops");
    set_enables(4'h0);
    for (int k = 0; k < SLICES; k++)
      lanes[k].add_text("hit", 1);
    streaming = 1;
    repeat (200) @(posedge core_clk);
    set_enables(4'hf);
    drain(3000);
  endtask

  // Each reset alone in mid-traffic, a transfer in the first cycle after each, and the shortest resets
  task automatic busy_traffic(int shards);
    for (int k = 0; k < SLICES; k++)
      lanes[k].add_bytes(random_stream(driver, random, 8 * shards), 1);
  endtask

  // Few table words, so that the reloads after each core reset stay short
  task automatic reset_needles();
    lme_needle needle;
    driver.set_prefix(0, 1);
    driver.set_prefix(1, 2);
    needle = new("#", 1, 0, 0);
    place_all(driver.place(needle));
    needle = new("ab", 2, 1, 1 % num_banks);
    place_all(driver.place(needle));
    needle = new("ba-dc-ba", 3, 1, 2 % num_banks);
    place_all(driver.place(needle));
    needle = new("", 4, 0, num_banks - 1);
    needle.text = chain(text_bytes("/"), repeat_byte("c", 20));
    place_all(driver.place(needle));
  endtask

  // ENABLE is held at 0 while STATUS[8] reads 1, so a write to it then must end with an error
  task automatic refused_enable_write(string when);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(1, REG_ENABLE, 32'h0000_000f, 4'hf, rdata, error, waits);
    if (apb_aborted || !error)
      fail($sformatf("an ENABLE write %s ended without pslverr", when));
    expect_register(REG_ENABLE, 32'h0, $sformatf("ENABLE after a write %s", when));
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    int waits;
    bit saw_core_reset;
    bit landed;

    reset_needles();
    load_tables(driver);
    set_enables(4'hf);
    busy_traffic(400);
    ready_percent = 70;
    streaming = 1;
    repeat (300) @(posedge core_clk);

    note("core reset alone, long enough to watch STATUS");
    core_reset_begin();
    saw_core_reset = 0;
    for (int i = 0; i < 8; i++) begin
      read_register(REG_STATUS, value);
      if (value[8])
        saw_core_reset = 1;
    end
    if (!saw_core_reset)
      fail("STATUS[8] never read 1 during a core reset");
    expect_register(REG_ID, 32'h4c4d_4501, "ID during a core reset");
    issue_load(4'hf, 16'h0800, 64'h1, error);
    if (!error)
      fail("a load during a core reset ended without pslverr");
    apb_access(0, REG_COUNT, '0, 4'h0, rdata, error, waits);
    if (!error)
      fail("a counter read during a core reset ended without pslverr");
    refused_enable_write("during a core reset");

    note("a load in the first apb_clk cycle after the reset ends, then a counter read");
    write_register(REG_LOAD_ADDR, 32'h0005_0800);
    write_register(REG_LOAD_LO, 32'h0000_0002);
    load_address_value = 32'h0005_0800;
    load_low_value = 32'h2;
    @(posedge apb_clk);
    core_reset_end();
    apb_access(1, REG_LOAD_HI, 32'h0, 4'hf, rdata, error, waits);
    landed = !error;
    if (landed)
      fail("a load in the first apb_clk cycle after a core reset ended without pslverr");
    apb_access(0, REG_COUNT + 12'h014, '0, 4'h0, rdata, error, waits);
    if (!error && rdata != 0)
      fail($sformatf("a counter read right after a core reset gave %0d", rdata));
    repeat (MVALID_RESET_EDGES) @(posedge core_clk);
    core_in_reset = 0;
    wait_ready();
    mvalid_forbidden = 0;
    for (int k = 0; k < SLICES; k++)
      tables[k].clear();
    expect_register(REG_ENABLE, 32'h0, "ENABLE after a core reset");

    note("the load either ended with pslverr or reached slices that were clearing or ready");
    read_register(REG_ERROR, value);
    if (!landed && value != 0)
      fail($sformatf("ERROR %h after a load refused with pslverr", value));
    if (landed && value != 32'h0000_0050 && value != 32'h0)
      fail($sformatf("ERROR %h after a load to slices 0 and 2 right after a core reset", value));
    if (landed && value == 32'h0) begin
      tables[0].load(16'h0800, 64'h2);
      tables[2].load(16'h0800, 64'h2);
    end
    $display("load right after a core reset: pslverr %0b, ERROR %h", !landed, value);
    clear_error_register();
    check_counters("after a core reset");

    note("an ENABLE write in the first apb_clk cycle after a core reset ends");
    core_reset_begin();
    repeat (4)
      read_register(REG_STATUS, value);
    if (!value[8])
      fail($sformatf("STATUS %h before the end of a core reset, expected bit 8 set", value));
    @(posedge apb_clk);
    core_reset_end();
    refused_enable_write("in the first apb_clk cycle after a core reset");
    repeat (MVALID_RESET_EDGES) @(posedge core_clk);
    core_in_reset = 0;
    after_core_reset();

    // A refused write that acts late raises s_axis_tready, which the port monitor forbids here
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    note("the tables were cleared: the old needles no longer match");
    set_enables(4'hf);
    expect_register(REG_ENABLE, 32'h0000_000f, "ENABLE written once STATUS[8] reads 0");
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready low with every slice enabled and no beat offered");
    busy_traffic(60);
    drain(5000);
    set_enables(4'h0);
    load_tables(driver);
    set_enables(4'hf);
    busy_traffic(60);
    drain(5000);

    note("APB reset alone in mid-traffic: ENABLE clears, open streams close, tables stay");
    for (int k = 0; k < SLICES; k++)
      lanes[k].add_bytes(random_stream(driver, random, 8 * (600 + 50 * k)), 1);
    streaming = 1;
    repeat (150) @(posedge core_clk);
    void'(plan_enables(4'h0));
    fork
      apb_reset(300.0);
      begin
        repeat (PREADY_RESET_EDGES) @(posedge apb_clk);
        while (!apb_rst_n) begin
          @(negedge apb_clk);
          if (!apb_rst_n && apb_pready !== 1'b0)
            fail("apb_pready high during an APB reset");
        end
      end
    join
    apb_reset_took();
    note("a transfer in the first apb_clk cycle after the reset ends");
    read_after_reset(REG_ID, value);
    if (value !== 32'h4c4d_4501)
      fail($sformatf("ID read right after an APB reset gave %h", value));
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    settle_gates(4'h0);
    expect_register(REG_ENABLE, 32'h0, "ENABLE after an APB reset");
    expect_register(REG_LOAD_ADDR, 32'h0, "LOAD_ADDR after an APB reset");
    expect_register(REG_LOAD_HI, 32'h0, "LOAD_DATA_HI after an APB reset");
    repeat (100) @(posedge core_clk);
    set_enables(4'hf);
    busy_traffic(40);
    drain(20000);
    check_counters("after an APB reset");

    note("both resets together at the shortest length");
    busy_traffic(300);
    streaming = 1;
    repeat (200) @(posedge core_clk);
    void'(plan_enables(4'h0));
    core_reset_begin();
    apb_reset(RESET_MIN_NS);
    core_reset_end();
    apb_reset_took();
    repeat (MVALID_RESET_EDGES + 2) @(posedge core_clk);
    core_in_reset = 0;
    after_core_reset();
    expect_register(REG_LOAD_ADDR, 32'h0, "LOAD_ADDR after both resets");
    check_counters("after both resets");
    load_tables(driver);
    set_enables(4'hf);
    busy_traffic(60);
    drain(8000);

    note("core reset alone at the shortest length");
    load_word(4'hf, 16'h0000, 64'h0, 4'hf);
    core_reset(RESET_MIN_NS);
    after_core_reset();
    check_counters("after a short core reset");
    set_enables(4'hf);
    busy_traffic(40);
    drain(8000);
    set_enables(4'h0);
    load_tables(driver);

    note("APB reset alone at the shortest length");
    set_enables(4'b1010);
    write_register(REG_LOAD_ADDR, 32'h000a_0123);
    write_register(REG_LOAD_LO, 32'h5555_aaaa);
    busy_traffic(8);
    drain(4000);
    void'(plan_enables(4'h0));
    apb_reset(RESET_MIN_NS);
    apb_reset_took();
    expect_register(REG_ENABLE, 32'h0, "ENABLE after a short APB reset");
    expect_register(REG_LOAD_ADDR, 32'h0, "LOAD_ADDR after a short APB reset");
    expect_register(REG_LOAD_LO, 32'h0, "LOAD_DATA_LO after a short APB reset");
    settle_gates(4'h0);
    set_enables(4'hf);
    busy_traffic(50);
    drain(8000);
  endtask

  // Resets against a load or a counter read that crosses between the clocks. Each point starts a
  // reset a number of core cycles after a fixed start, and the transfer begins TRANSFER_LEAD
  // apb_clk cycles after that start, so that a reset can also act on it before its setup phase.
  // An APB reset is sampled only at apb_clk edges, and a core reset reaches the APB side only
  // through its synchronizer, so one point an apb_clk cycle covers the APB side. The core side
  // takes and answers the request in the core cycles after the apb_clk edge that toggles it, so
  // a core reset is also tried in every core cycle around that edge.
  localparam int TRANSFER_LEAD = 4;
  localparam int CORE_WINDOW = 14;

  longint sweep_start;
  int core_ratio;
  int request_offset;
  int transfer_span;

  task automatic sweep_access(bit is_load, int step, output logic [31:0] rdata, output bit error);
    int waits;
    repeat (TRANSFER_LEAD) @(posedge apb_clk);
    if (is_load)
      apb_access(1, REG_LOAD_HI, 32'h0, 4'hf, rdata, error, waits);
    else
      apb_access(0, REG_COUNT + 12'(4 * (step % 16)), '0, 4'h0, rdata, error, waits);
  endtask

  // A transfer with no reset gives the core cycle of its request edge and its length
  task automatic measure_sweep(bit is_load);
    logic [31:0] rdata;
    bit error;
    #(APB_SKEW_NS);
    sweep_start = cycle;
    sweep_access(is_load, 0, rdata, error);
    if (error)
      fail("a transfer with no reset ended with pslverr");
    core_ratio = int'(APB_PERIOD_NS / period_ns + 0.5);
    request_offset = int'(apb_setup_cycle - sweep_start) + core_ratio;
    transfer_span = int'(apb_end_cycle - sweep_start) + 3 * core_ratio;
    $display("sweep: request edge %0d core cycles after the start, %0d cycles in all", request_offset,
             transfer_span);
  endtask

  function automatic void sweep_points(bit core_side, ref int points[$]);
    points.delete();
    for (int offset = 0; offset <= transfer_span; offset++) begin
      if (offset % core_ratio == 0)
        points.push_back(offset);
      else if (core_side && offset >= request_offset - CORE_WINDOW && offset <= request_offset + CORE_WINDOW)
        points.push_back(offset);
    end
  endfunction

  task automatic sweep(bit is_load, bit core_side);
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    int points[$];
    int tries;
    int waits;
    logic [63:0] good;
    logic [15:0] address;
    // The loads of the measure and of a core sweep go to an address outside every table, and a
    // core sweep's to no slice, since its slices are clearing
    if (is_load) begin
      write_register(REG_LOAD_ADDR, core_side ? 32'h0000_2000 : 32'h000f_2000);
      load_address_value = core_side ? 32'h0000_2000 : 32'h000f_2000;
    end
    measure_sweep(is_load);
    sweep_points(core_side, points);
    foreach (points[n]) begin
      // A load cut by an APB reset needs a word of its own each point, because it may land. A core
      // reset clears the tables, so its loads go to no slice.
      address = 16'h0800 + 16'(n % 16);
      good = tables[0].needle[0][n % 16];
      if (is_load && !core_side) begin
        write_register(REG_LOAD_ADDR, {12'd0, 4'hf, address});
        write_register(REG_LOAD_LO, ~good[31:0]);
      end
      #(APB_SKEW_NS);
      fork
        sweep_access(is_load, n, rdata, error);
        begin
          repeat (points[n]) @(posedge core_clk);
          if (core_side) begin
            core_reset_begin();
            #(RESET_MIN_NS);
            core_reset_end();
          end else begin
            apb_reset(RESET_MIN_NS);
          end
        end
      join
      if (core_side) begin
        repeat (MVALID_RESET_EDGES + 2) @(posedge core_clk);
        core_in_reset = 0;
        for (int k = 0; k < SLICES; k++)
          tables[k].clear();
        // The same transfer again at once, until the core side takes it
        tries = 0;
        do begin
          if (is_load)
            apb_access(1, REG_LOAD_HI, 32'h0, 4'hf, rdata, error, waits);
          else
            apb_access(0, REG_COUNT + 12'(4 * (n % 16)), '0, 4'h0, rdata, error, waits);
          if (!error && !is_load && rdata != 0)
            fail($sformatf("core reset %0d cycles into a sweep: a counter read %0d", points[n], rdata));
          tries++;
        end while (error && tries < 20);
        if (error)
          fail($sformatf("core reset %0d cycles into a sweep: 20 transfers after it ended with pslverr", points[n]));
        expect_register(REG_ERROR, 32'h0, $sformatf("core reset %0d cycles into a sweep", points[n]));
      end else begin
        apb_reset_took();
        settle_gates(4'h0);
        read_after_reset(REG_ID, value);
        if (value !== 32'h4c4d_4501)
          fail($sformatf("APB reset %0d cycles into a sweep: ID reads %h", points[n], value));
        if (is_load) begin
          expect_register(REG_LOAD_LO, 32'h0, $sformatf("APB reset %0d cycles into a load", points[n]));
          load_word(4'hf, address, good);
        end
      end
    end
  endtask

  task automatic matches_after_sweep(string what);
    byte_queue_t text;
    set_enables(4'hf);
    for (int k = 0; k < SLICES; k++) begin
      text.delete();
      foreach (driver.needles[n])
        text = chain(text, chain(driver.needles[n].text, quiet_bytes(random, 3)));
      lanes[k].add_bytes(text, 1);
      scoreboard[k].clear_counts();
    end
    drain(8000);
    for (int k = 0; k < SLICES; k++)
      if (scoreboard[k].match_records != driver.needles.size())
        fail($sformatf("slice %0d: %0d of %0d needles matched after %s", k, scoreboard[k].match_records,
                       driver.needles.size(), what));
    set_enables(4'h0);
  endtask

  task automatic run_crossings();
    lme_needle needle;
    string letters;

    note("eight needles of 16 bytes fill words 0 to 15 of bank 0");
    letters = "abcd";
    driver.set_prefix(0, 4);
    while (driver.needles.size() < 8) begin
      needle = new("", driver.needles.size() + 1, 0, 0);
      for (int i = 0; i < 4; i++)
        needle.text.push_back(letters[random.below(4)]);
      for (int i = 4; i < 16; i++)
        needle.text.push_back("e" + 8'(random.below(22)));
      void'(driver.place(needle));
    end
    load_tables(driver);

    note("APB resets in loads and counter reads");
    sweep(1, 0);
    sweep(0, 0);
    matches_after_sweep("APB resets in loads");

    note("core resets in loads and counter reads");
    sweep(1, 1);
    sweep(0, 1);
    wait_ready();
    mvalid_forbidden = 0;
    load_tables(driver);
    matches_after_sweep("core resets in loads");
  endtask

  // Long needles whose words arrive slowly or never in every bank, and the history tags at every
  // word address, in every slice
  task automatic run_banks();
    lme_needle needle;
    place_all(tags_needles(driver));
    place_all(slow_needles(driver, random, 40));
    driver.set_prefix(5, 1);
    driver.set_prefix(6, 1);
    needle = new("#ab$x-cut-by-end", 300, 5, num_banks - 1);
    place_all(driver.place(needle));
    needle = new("$x", 301, 6, num_banks - 1);
    place_all(driver.place(needle));
    load_tables(driver);
    set_enables(4'hf);
    for (int k = 0; k < SLICES; k++) begin
      slow_traffic(lanes[k], random, driver);
      tags_traffic(lanes[k], random);
    end
    gap_percent = 10;
    ready_percent = 70;
    drain(20000);
    ready_percent = 100;
    gap_percent = 0;

    note("a short match behind a candidate that its stream's end cuts off, on the same bank");
    for (int k = 0; k < SLICES; k++) begin
      measure_latency(k, text_bytes("123456$x"), "alone");
      measure_latency(k, text_bytes("123#ab$x"), "behind the cut candidate");
    end
  endtask

  // The limit is the slice's 15 cycles plus the spine's fixed 8 cycles to the slice and back,
  // which are the same for every slice. The stream is one full shard with its end in a shard of
  // its own. The word's tag then does not end the cut candidate, and the bank drops it only when
  // the end shard moves the stream number.
  task automatic measure_latency(int k, byte_queue_t text, string what);
    int latency;
    lanes[k].add_bytes(text, 1, 1);
    match_cycle[k] = -1;
    drain(2000);
    if (match_cycle[k] < 0) begin
      fail($sformatf("slice %0d: no match record %s", k, what));
      return;
    end
    latency = int'(match_cycle[k] - bytes_taken_cycle[k]);
    $display("slice %0d: latency %0d cycles %s", k, latency, what);
    if (latency > 15 + 8)
      fail($sformatf("slice %0d: match record at m_axis %0d cycles after its beat was taken %s, limit %0d",
                     k, latency, what, 15 + 8));
  endtask

  // Random needles, streams, gaps and backpressure
  task automatic run_random();
    int length;
    random_needles(driver, random, 24);
    load_tables(driver);
    $display("%0d needles placed", driver.needles.size());
    set_enables(4'hf);
    for (int k = 0; k < SLICES; k++) begin
      for (int n = 0; n < 25; n++) begin
        length = random.chance(10) ? 0 : random.range(1, random.chance(20) ? 800 : 150);
        lanes[k].add_bytes(random_stream(driver, random, length), 1, random.chance(30));
        if (random.chance(20))
          lanes[k].add_empty(random.range(1, 6));
      end
    end
    gap_percent = 10;
    streaming = 1;
    for (int phase = 0; phase < 6; phase++) begin
      ready_percent = phase % 3 == 0 ? 100 : (phase % 3 == 1 ? 40 : 0);
      repeat (600) @(posedge core_clk);
    end
    ready_percent = 80;
    drain(40000);
    ready_percent = 100;
  endtask

  // Watchdog
  initial begin
    #(period_ns * 600000.0);
    $display("BENCH FAIL %s: watchdog at cycle %0d", test, cycle);
    $finish;
  end

  // Start from reset: both resets held while the clocks run
  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_in_reset = 1;
    errors += model_self_check();
    #(2.0 * RESET_MIN_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    // Every slice has been in reset for many cycles, so the history macros' check of a read and
    // a write of one word may start
    fakeregfile_128x64_check::armed = 1'b1;
    repeat (4) @(posedge core_clk);
    judging = 1;
    tready_forbidden = 1;
    mvalid_forbidden = 1;
    core_in_reset = 0;
    start_engine();
    mvalid_forbidden = 0;
    case (test)
      "workload": run_workload();
      "streams": run_streams();
      "dashes": run_dashes();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "registers": run_registers();
      "enables": run_enables();
      "resets": run_resets();
      "crossings": run_crossings();
      "random": run_random();
      "banks": run_banks();
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_checks("at the end");
    $display("%0d records, %0d beats, %0d core cycles", records_taken, beats_accepted, cycle);
    if (errors == 0 && scoreboard[0].errors + scoreboard[1].errors + scoreboard[2].errors + scoreboard[3].errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors + scoreboard[0].errors + scoreboard[1].errors +
               scoreboard[2].errors + scoreboard[3].errors);
    $finish;
  end

endmodule
