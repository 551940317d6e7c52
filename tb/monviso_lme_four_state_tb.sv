`timescale 1ns/1ps

// Four-state check of the engine: from an unknown start, no control output is unknown after reset
module monviso_lme_four_state_tb;

  import lme_model::*;

  localparam real CORE_PERIOD_NS = 0.6667;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_NS = 100.0;
  localparam int CYCLE_LIMIT = 20000;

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

  initial begin
    core_clk = 1'b0;
    #0.1;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #1.3;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  int cycle;
  int errors;
  bit core_checking;
  bit apb_checking;

  initial begin
    cycle = 0;
    errors = 0;
    core_checking = 0;
    apb_checking = 0;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("FOUR-STATE FAIL cycle %0d: %s", cycle, message);
  endfunction

  // Control outputs, sampled away from their clock's edge
  always @(negedge core_clk) begin
    if (core_checking) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        fail($sformatf("s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      // The keep bits come from a reset flag, so they are known even without a beat
      if ($isunknown(m_axis_tkeep))
        fail($sformatf("m_axis_tkeep %h", m_axis_tkeep));
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tkeep, m_axis_tdata}))
        fail($sformatf("m_axis_tkeep %h, m_axis_tdata %h with m_axis_tvalid", m_axis_tkeep, m_axis_tdata));
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checking && $isunknown({apb_pready, apb_pslverr}))
      fail($sformatf("apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
  end

  // Records
  int records;
  logic [63:0] seen[$];

  always @(posedge core_clk) begin
    if (core_checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      seen.push_back(m_axis_tdata[63:0]);
      if (m_axis_tkeep === 16'hffff)
        seen.push_back(m_axis_tdata[127:64]);
    end
  end

  // APB master, driving a nanosecond after the rising edge
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    int waits;
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 'x;
    apb_pstrb = write ? 4'hf : 'x;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 200) begin
      @(posedge apb_clk);
      #1.0;
      waits++;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (waits >= 200)
      fail($sformatf("APB access to %h never ended", address));
    if (!write && $isunknown(rdata))
      fail($sformatf("read of %h gave %h", address, rdata));
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    apb_access(1, address, value, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("write to %h ended with pslverr %b", address, error));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(0, address, '0, value, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h ended with pslverr %b", address, error));
  endtask

  task automatic load_word(logic [15:0] address, logic [63:0] data);
    write_register(12'h020, {12'd0, 4'hf, address});
    write_register(12'h024, data[31:0]);
    write_register(12'h028, data[63:32]);
  endtask

  // Data inputs are unknown whenever their valid is low
  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tuser = 'x;
    m_axis_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
    scan_en = 1'b0;
    scan_in = '0;
    records = 0;
  end

  logic [7:0] prefix[$];
  logic [8:0] index;
  logic [31:0] value;

  initial begin
    #(RESET_NS);
    fakeregfile_128x64_check::armed = 1'b1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_checking = 1;
    @(negedge apb_clk);
    apb_checking = 1;

    // Slices ready
    value = '0;
    while (value[3:0] !== 4'hf && cycle < CYCLE_LIMIT)
      read_register(12'h00c, value);

    // Needle "abc" in bucket 0 (P = 3), bank 0, word 0, id 5, in every slice
    prefix = '{"a", "b", "c"};
    index = prefix_hash(prefix);
    load_word(16'h1000, 64'd2);
    load_word(16'h0000 + 16'(2 * 8'h61), 64'h4);
    load_word(16'h0001 + 16'(2 * 8'h61), 64'h0);
    load_word(16'h0000 + 16'(2 * 8'h62), 64'h2);
    load_word(16'h0001 + 16'(2 * 8'h62), 64'h0);
    load_word(16'h0000 + 16'(2 * 8'h63), 64'h1);
    load_word(16'h0001 + 16'(2 * 8'h63), 64'h0);
    load_word(16'h0400 + 16'(index), {32'd0, make_descriptor(0, 0, 0, 3, 0, 5)});
    load_word(16'h0800, 64'h0000_0000_0063_6261);
    write_register(12'h008, 32'h0000_000f);

    // One beat, every shard "xxabcxxx" ending its stream
    @(negedge core_clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {4{64'h7878_7863_6261_7878}};
    s_axis_tkeep = 32'hffff_ffff;
    s_axis_tuser = 4'hf;
    @(posedge core_clk);
    while (s_axis_tready !== 1'b1 && cycle < CYCLE_LIMIT)
      @(posedge core_clk);
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tuser = 'x;

    while (seen.size() < 8 && cycle < CYCLE_LIMIT)
      @(negedge core_clk);
    repeat (100) @(negedge core_clk);

    // Status, errors and counters
    read_register(12'h000, value);
    read_register(12'h004, value);
    read_register(12'h008, value);
    read_register(12'h00c, value);
    if (value[8:0] !== 9'h0ff)
      fail($sformatf("STATUS %h after the traffic, expected 0ff", value));
    read_register(12'h010, value);
    if (value !== 32'h0)
      fail($sformatf("ERROR %h after the traffic", value));
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 4; c++)
        read_register(12'h100 + 12'(16 * k + 4 * c), value);

    if (seen.size() != 8)
      fail($sformatf("%0d records, expected a match and an end from each slice", seen.size()));
    foreach (seen[i])
      if (seen[i][61:0] !== match_record(5, 4) && seen[i][61:0] !== end_record(8))
        fail($sformatf("record %h", seen[i]));
    if (errors == 0) begin
      $display("FOUR-STATE PASS monviso_lme: no unknown control output in %0d core cycles after reset", cycle);
    end else begin
      $display("FOUR-STATE FAIL monviso_lme: %0d unknown or wrong samples", errors);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
