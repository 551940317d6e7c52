// APB side of the register block. Plain registers answer in the first access
// cycle from outputs registered in the setup cycle. A write to LOAD_DATA_HI and
// a read of a counter start a toggle handshake with the core side and hold
// apb_pready low until it is acknowledged, or end with an error while the core
// domain is in reset. So does a write to ENABLE, which that reset holds at 0.
module lme_regs (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  // Bits 1:0 of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                  apb_pwdata,
  input  logic [3:0]                   apb_pstrb,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,

  // To the core side, held while they cross
  output logic [lme_pkg::SLICES-1:0]   enable,
  output logic                         load_request,
  output logic [19:0]                  load_address,
  output logic [63:0]                  load_word,
  output logic                         snapshot_request,
  output logic [3:0]                   snapshot_select,
  output logic [7:0]                   error_acknowledge,

  // From the core side
  input  logic                         core_rst,
  input  logic                         load_acknowledge,
  input  logic                         snapshot_acknowledge,
  input  logic [31:0]                  snapshot_data,
  input  logic [7:0]                   error_request,
  input  logic [lme_pkg::SLICES-1:0]   status_ready,
  input  logic [lme_pkg::SLICES-1:0]   status_idle,
  input  logic [lme_pkg::SLICES-1:0]   enable_echo
);

  localparam int SLICES = lme_pkg::SLICES;

  // The slice is built with its default of eight verify banks.
  localparam int NUM_BANKS = 8;

  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(lme_pkg::RECORD_CREDITS), 4'(SLICES), 4'(NUM_BANKS)};

  // Synchronizers from the core side
  logic                core_rst_seen;
  logic                load_acknowledge_seen;
  logic                snapshot_acknowledge_seen;
  logic [7:0]          error_request_seen;
  logic [SLICES-1:0]   ready_seen;
  logic [SLICES-1:0]   idle_seen;
  logic [SLICES-1:0]   echo_seen;

  lme_sync #(.STAGES (2)) u_core_rst_sync (.clk (clk), .d (core_rst), .q (core_rst_seen));
  lme_sync #(.STAGES (2)) u_load_sync (.clk (clk), .d (load_acknowledge), .q (load_acknowledge_seen));
  lme_sync #(.STAGES (2)) u_snapshot_sync (.clk (clk), .d (snapshot_acknowledge), .q (snapshot_acknowledge_seen));

  for (genvar i = 0; i < 8; i++) begin : g_error_sync
    lme_sync #(.STAGES (2)) u_sync (.clk (clk), .d (error_request[i]), .q (error_request_seen[i]));
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_status_sync
    lme_sync #(.STAGES (2)) u_ready_sync (.clk (clk), .d (status_ready[k]), .q (ready_seen[k]));
    lme_sync #(.STAGES (2)) u_idle_sync (.clk (clk), .d (status_idle[k]), .q (idle_seen[k]));
    lme_sync #(.STAGES (2)) u_echo_sync (.clk (clk), .d (enable_echo[k]), .q (echo_seen[k]));
  end

  // Address decode
  logic [9:0]  word;
  logic [31:0] strobe;
  logic        is_load;
  logic        is_count;
  logic        waits;

  assign word = apb_paddr[11:2];
  assign strobe = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};
  assign is_load = apb_pwrite && word == 10'h00a;
  assign is_count = !apb_pwrite && word[9:4] == 6'h04;
  assign waits = is_load || is_count;

  // A write to ENABLE while the core domain is in reset ends with an error,
  // because ENABLE is held at 0 then.
  logic enable_write;

  assign enable_write = apb_pwrite && word == 10'h002;

  // An idle bit reads 0 until the core side has echoed the enable written last.
  logic [SLICES-1:0] idle_view;
  logic [7:0]        error;
  logic [31:0]       read_value;

  assign idle_view = idle_seen & ~(echo_seen ^ enable);

  always_comb
    case (word)
      10'h000: read_value = lme_pkg::ID_VALUE;
      10'h001: read_value = CONFIG_VALUE;
      10'h002: read_value = 32'(enable);
      10'h003: read_value = {23'd0, core_rst_seen, idle_view, ready_seen};
      10'h004: read_value = 32'(error);
      10'h008: read_value = {12'd0, load_address};
      10'h009: read_value = load_word[31:0];
      10'h00a: read_value = load_word[63:32];
      default: read_value = 32'd0;
    endcase

  // Transfer control
  typedef enum logic [2:0] {
    IDLE,
    LOAD_ISSUE,
    LOAD_WAIT,
    SNAPSHOT_ISSUE,
    SNAPSHOT_WAIT
  } state_t;

  state_t state;
  logic   complete;
  logic   write_done;
  logic   load_clear;
  logic   snapshot_clear;

  assign complete = apb_psel && apb_penable && apb_pready;
  assign write_done = complete && apb_pwrite && state == IDLE && !is_load && !apb_pslverr;
  assign load_clear = load_acknowledge_seen == load_request;
  assign snapshot_clear = snapshot_acknowledge_seen == snapshot_request;

  always_ff @(posedge clk)
    if (rst) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      load_request <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      case (state)
        // Decode in the setup phase, or in an access phase that found the
        // block in reset. The answer holds after the transfer ends, so that it
        // reads the same before and after the completing edge.
        IDLE:
          if (apb_psel && (!apb_penable || !apb_pready)) begin
            apb_prdata <= apb_pwrite ? 32'd0 : read_value;
            apb_pslverr <= 1'b0;
            if (!waits) begin
              apb_pready <= 1'b1;
              apb_pslverr <= core_rst_seen && enable_write;
            end else if (core_rst_seen) begin
              apb_prdata <= 32'd0;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              apb_pready <= 1'b0;
              state <= is_load ? LOAD_ISSUE : SNAPSHOT_ISSUE;
            end
          end

        LOAD_ISSUE:
          if (core_rst_seen) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= IDLE;
          end else if (load_clear) begin
            load_request <= !load_request;
            state <= LOAD_WAIT;
          end

        LOAD_WAIT:
          if (core_rst_seen) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= IDLE;
          end else if (load_clear) begin
            apb_pready <= 1'b1;
            state <= IDLE;
          end

        SNAPSHOT_ISSUE:
          if (core_rst_seen) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= IDLE;
          end else if (snapshot_clear) begin
            snapshot_request <= !snapshot_request;
            state <= SNAPSHOT_WAIT;
          end

        SNAPSHOT_WAIT:
          if (core_rst_seen) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= IDLE;
          end else if (snapshot_clear) begin
            apb_prdata <= snapshot_data;
            apb_pready <= 1'b1;
            state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end

  // Load staging, where LOAD_DATA_HI changes only when its load is issued
  always_ff @(posedge clk)
    if (rst) begin
      load_address <= '0;
      load_word <= '0;
      snapshot_select <= '0;
    end else begin
      if (write_done && word == 10'h008)
        load_address <= (load_address & ~strobe[19:0]) | (apb_pwdata[19:0] & strobe[19:0]);
      if (write_done && word == 10'h009)
        load_word[31:0] <= (load_word[31:0] & ~strobe) | (apb_pwdata & strobe);
      if (state == LOAD_ISSUE && !core_rst_seen && load_clear)
        load_word[63:32] <= (load_word[63:32] & ~strobe) | (apb_pwdata & strobe);
      if (state == SNAPSHOT_ISSUE && !core_rst_seen && snapshot_clear)
        snapshot_select <= apb_paddr[5:2];
    end

  // Enables
  always_ff @(posedge clk)
    if (rst || core_rst_seen)
      enable <= '0;
    else if (write_done && enable_write)
      enable <= (enable & ~strobe[SLICES-1:0]) | (apb_pwdata[SLICES-1:0] & strobe[SLICES-1:0]);

  // Error flags. An event in the cycle of a clearing write leaves its bit set.
  logic [7:0] error_event;
  logic [7:0] error_clear;

  assign error_event = error_request_seen ^ error_acknowledge;
  assign error_clear = (write_done && word == 10'h004) ? (apb_pwdata[7:0] & strobe[7:0]) : 8'd0;

  always_ff @(posedge clk)
    if (rst) begin
      error <= '0;
      error_acknowledge <= '0;
    end else if (core_rst_seen) begin
      error <= '0;
      error_acknowledge <= error_request_seen;
    end else begin
      error <= (error & ~error_clear) | error_event;
      error_acknowledge <= error_request_seen;
    end

endmodule
