// Ruff-PMR testbench
`timescale 1ns/1ps

module pmr_tb;
  import pmr_model_pkg::*;

  // pixel kinds
  localparam int PIXEL_RANDOM      = 0;
  localparam int PIXEL_SPECKLE     = 1;
  localparam int PIXEL_SMALL       = 2;
  localparam int PIXEL_FULL_LOW    = 3;
  localparam int PIXEL_FULL_CROSS  = 4;
  localparam int PIXEL_FULL_SPLIT  = 5;
  localparam int PIXEL_FULL_RANDOM = 6;
  localparam int PIXEL_PLANNED     = 7;
  localparam int PIXEL_MEDIUM      = 8;

  // input spacing
  localparam int SPACE_REGULAR    = 0;
  localparam int SPACE_IRREGULAR  = 1;
  localparam int SPACE_EARLY      = 2;
  localparam int SPACE_EARLY_LAST = 3;

  // table fractions
  localparam int FRACTION_RANDOM = 0;
  localparam int FRACTION_HALF   = 1;
  localparam int FRACTION_EDGES  = 2;

  // work done beside a line
  localparam int HOOK_NONE          = 0;
  localparam int HOOK_CONFIG_WRITES = 1;
  localparam int HOOK_STATUS_READS  = 2;
  localparam int HOOK_SATURATION    = 3;

  // access offered in the first cycle after a reset
  localparam int FIRST_NONE        = 0;
  localparam int FIRST_TABLE_WRITE = 1;
  localparam int FIRST_TABLE_READ  = 2;
  localparam int FIRST_REG_READ    = 3;

  // Clocks

  real    period_ns;
  real    sample_lead_ns;
  logic   clk_core;
  logic   clk_cfg;
  logic   sample_clk;
  longint edge_count;

  // Ports

  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         s_axis_tvalid;
  logic [79:0]  s_axis_tdata;
  logic         s_axis_tlast;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // Input values for the next edge, set by the scenario tasks at a negedge. Module code copies them to the
  // ports, because Verilator misses changes that class code makes to signals that feed the clock-gate latches.
  typedef struct {
    logic        rst_core_n;
    logic        rst_cfg_n;
    logic        s_axis_tvalid;
    logic [79:0] s_axis_tdata;
    logic        s_axis_tlast;
    logic        s_axil_awvalid;
    logic [11:0] s_axil_awaddr;
    logic        s_axil_wvalid;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_bready;
    logic        s_axil_arvalid;
    logic [11:0] s_axil_araddr;
    logic        s_axil_rready;
  } drive_t;

  drive_t drive;

  pmr dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench state

  pmr_model    model;
  string       test_name;
  int          seed;
  int          units;
  int          period;
  int          latency;
  int          bench_errors;
  bit          idle_junk;
  int          beats_sent;
  longint      last_sent_edge;
  logic [31:0] table_plan [256];
  logic [79:0] pixel_plan [$];
  int          table_largest;
  bit          table_unknown;
  int          line_plan [$];
  int          hook_line;
  int          hook_code;
  int          sync_pixels;
  bit          measure;
  bit          measure_request;
  longint      measure_first;
  longint      measure_last;
  int          measure_beats;
  longint      write_delay [2];
  longint      write_accept_edge;
  longint      read_accept_edge;
  int          cfg_reset_epoch;
  longint      cfg_release_edge;
  longint      ready_low_from;
  longint      ready_low_to;
  longint      axi_resume_edge;
  int          axi_outstanding;
  bit          b_waiting;
  bit          r_waiting;
  logic [1:0]  b_seen;
  logic [1:0]  r_resp_seen;
  logic [31:0] r_data_seen;
  bit          finishing;
  string       text_buffer;
  int          port_timeouts;
  logic [15:0] table_reset_write;
  logic [15:0] table_reset_read;
  bit          square_residue [256];

  // Drive every input from time zero, since a gate-level run starts from random values
  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    drive = '{rst_core_n: 1'b0, rst_cfg_n: 1'b0, s_axis_tvalid: 1'b0, s_axis_tdata: '0, s_axis_tlast: 1'b0,
              s_axil_awvalid: 1'b0, s_axil_awaddr: '0, s_axil_wvalid: 1'b0, s_axil_wdata: '0, s_axil_wstrb: '0,
              s_axil_bready: 1'b1, s_axil_arvalid: 1'b0, s_axil_araddr: '0, s_axil_rready: 1'b1};
    bench_errors = 0;
    idle_junk = 1'b1;
    beats_sent = 0;
    last_sent_edge = 0;
    table_largest = 0;
    table_unknown = 1'b1;
    hook_line = -1;
    hook_code = HOOK_NONE;
    sync_pixels = 3;
    measure = 1'b0;
    measure_request = 1'b0;
    measure_first = -1;
    measure_last = -1;
    measure_beats = 0;
    write_delay[0] = 2;
    write_delay[1] = 2;
    write_accept_edge = -1;
    read_accept_edge = -1;
    cfg_reset_epoch = 0;
    cfg_release_edge = 0;
    ready_low_from = NEVER;
    ready_low_to = NEVER;
    axi_resume_edge = 14;
    axi_outstanding = 0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    b_seen = '0;
    r_resp_seen = '0;
    r_data_seen = '0;
    finishing = 1'b0;
    port_timeouts = 0;
    table_reset_write = '0;
    table_reset_read = '0;
    square_residue = '{default: 1'b0};
    units = 5;
    period = 2;
    latency = 18;
    for (int g = 0; g < 256; g++)
      table_plan[g] = '0;
    model = new(5, 18);
  end

  // Generate both clocks edge-aligned, clk_cfg rising on odd core edges, with a sample point just before each edge
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    sample_clk = 1'b0;
    edge_count = 0;
    period_ns = 7.2727;
    void'($value$plusargs("period_ns=%f", period_ns));
    sample_lead_ns = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0 - sample_lead_ns);
      sample_clk = 1'b1;
      #(sample_lead_ns);
      sample_clk = 1'b0;
      edge_count = edge_count + 1;
      clk_cfg = ~clk_cfg;
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Stop a run that hangs
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("watchdog=%d", limit));
    forever begin
      @(negedge clk_core);
      if (edge_count >= limit) begin
        fail($sformatf("watchdog: no verdict after %0d core cycles", limit));
        finish_run();
      end
    end
  end

  // Reporting

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR edge %0d: %s", edge_count, text);
  endfunction

  // Stop at once when the control port no longer answers
  task automatic port_dead(string text);
    fail(text);
    port_timeouts++;
    if (port_timeouts >= 4) begin
      $display("ERROR the control port stopped answering");
      finish_run();
    end
  endtask

  task automatic finish_run();
    int total;
    if (finishing)
      return;
    finishing = 1'b1;
    if (model.latency_max >= 0) begin
      $display("FIGURE latency_max_cycles %0d", model.latency_max);
      $display("FIGURE latency_min_cycles %0d", model.latency_min);
      if (model.latency_min != latency || model.latency_max != latency)
        fail($sformatf("latency measured from %0d to %0d edges, the specification's is exactly %0d for %0d units",
                       model.latency_min, model.latency_max, latency, units));
    end else begin
      fail("no matrix was measured in this run");
    end
    total = bench_errors + model.errors;
    $display("pmr_tb: %0d matrices and %0d fillers checked, %0d beats sent, %0d dropped, %0d edges",
             model.matrices_seen, model.fillers_seen, model.beats_seen, model.drops, edge_count);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // Feed the model and compare the outputs and the control port with it, just before every core edge

  always @(posedge sample_clk) begin
    longint upcoming;
    upcoming = edge_count + 1;
    model.tick(upcoming);
    if (s_axis_tvalid === 1'b1)
      model.beat(upcoming, s_axis_tdata, s_axis_tlast);
    check_beat_edge(upcoming);
    model.observe(upcoming, m_axis_tvalid === 1'b1, m_axis_tdata, m_axis_tlast);
    if (!clk_cfg)
      check_control_port(upcoming);
    if (bench_errors + model.errors > 100 && !finishing) begin
      $display("ERROR too many errors, stopping");
      finish_run();
    end
  end

  // Name the latency of a matrix whose first beat comes up to three edges off its own edge. The model
  // reports the beat as missing or wrong, so the run fails either way, and this records the latency.
  function automatic void check_beat_edge(longint at_edge);
    longint source;
    if (!model.checking || m_axis_tvalid !== 1'b1)
      return;
    if (model.expected.exists(at_edge) && model.expected[at_edge].data === m_axis_tdata)
      return;
    source = -1;
    foreach (model.missed[n])
      if (model.missed[n].first && !model.missed[n].filler && model.missed[n].data === m_axis_tdata
          && at_edge - model.missed[n].source_edge - latency <= 3)
        source = model.missed[n].source_edge;
    foreach (model.expected[e])
      if (source < 0 && e > at_edge && e <= at_edge + 3 && model.expected[e].first && !model.expected[e].filler
          && model.expected[e].data === m_axis_tdata)
        source = model.expected[e].source_edge;
    if (source >= 0) begin
      fail($sformatf("first beat of a matrix on m_axis at edge %0d, %0d edges after its completing beat instead of %0d",
                     at_edge, at_edge - source, latency));
      model.record_latency(int'(at_edge - source));
    end
  endfunction

  function automatic void check_control_port(longint at_edge);
    bit write_taken;
    bit read_taken;

    // readies while a synchronized reset is asserted
    if (at_edge >= ready_low_from && at_edge <= ready_low_to && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail($sformatf("control port ready high at edge %0d while a synchronized reset is asserted", at_edge));

    // a control reset drops every pending response
    if (at_edge < axi_resume_edge) begin
      axi_outstanding = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      return;
    end

    // idle values
    if (!s_axil_bvalid && s_axil_bresp != 2'd0)
      fail("s_axil_bresp not zero while s_axil_bvalid is low");
    if (!s_axil_rvalid && (s_axil_rresp != 2'd0 || s_axil_rdata != 32'd0))
      fail("s_axil_rdata or s_axil_rresp not zero while s_axil_rvalid is low");
    if (s_axil_rvalid && s_axil_rresp == RESP_SLVERR && s_axil_rdata != 32'd0)
      fail("s_axil_rdata not zero with SLVERR");
    if (s_axil_bvalid && s_axil_bresp != RESP_OKAY && s_axil_bresp != RESP_SLVERR)
      fail($sformatf("write response %0d is neither OKAY nor SLVERR", s_axil_bresp));
    if (s_axil_rvalid && s_axil_rresp != RESP_OKAY && s_axil_rresp != RESP_SLVERR)
      fail($sformatf("read response %0d is neither OKAY nor SLVERR", s_axil_rresp));

    // responses held until taken
    if (b_waiting && (!s_axil_bvalid || s_axil_bresp != b_seen))
      fail("write response changed before the master took it");
    if (r_waiting && (!s_axil_rvalid || s_axil_rresp != r_resp_seen || s_axil_rdata != r_data_seen))
      fail("read response changed before the master took it");
    b_waiting = s_axil_bvalid && !s_axil_bready;
    b_seen = s_axil_bresp;
    r_waiting = s_axil_rvalid && !s_axil_rready;
    r_resp_seen = s_axil_rresp;
    r_data_seen = s_axil_rdata;

    // one transfer at a time, address and data together
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready != s_axil_wready)
      fail("s_axil_awready and s_axil_wready differ");
    if (s_axil_bvalid && axi_outstanding != 1)
      fail("write response without an accepted write");
    if (s_axil_rvalid && axi_outstanding != 2)
      fail("read response without an accepted read");
    if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready))
      axi_outstanding = 0;
    write_taken = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
    read_taken = s_axil_arvalid && s_axil_arready;
    if (write_taken && read_taken)
      fail("a write and a read accepted in one cycle");
    if ((write_taken || read_taken) && axi_outstanding != 0)
      fail("a transfer accepted before the previous response was taken");
    if (write_taken)
      axi_outstanding = 1;
    else if (read_taken)
      axi_outstanding = 2;
  endfunction

  // Scenario library, kept in a class so that Verilator compiles each task once instead of inlining it at every call
  class pmr_bench;

    // Waiting on edges

    static task automatic wait_edges(int count);
      repeat (count) @(negedge clk_core);
    endtask

    // Return at a negedge after edge target
    static task automatic wait_until_edge(longint target);
      do
        @(negedge clk_core);
      while (edge_count < target);
    endtask

    // Return at a negedge while clk_cfg is high (phase 0) or low (phase 1)
    static task automatic wait_phase(int phase);
      do
        @(negedge clk_core);
      while (clk_cfg != (phase == 0));
    endtask

    // Control port master

    static task automatic write_offer(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      drive.s_axil_awvalid = 1'b1;
      drive.s_axil_awaddr = address;
      drive.s_axil_wvalid = 1'b1;
      drive.s_axil_wdata = data;
      drive.s_axil_wstrb = strobe;
    endtask

    static task automatic write_complete(logic [11:0] address, logic [31:0] data, bit apply,
                                         output logic [1:0] response, output longint accepted, output bit lost);
      int     epoch;
      longint waited;
      epoch = cfg_reset_epoch;
      response = RESP_SLVERR;
      accepted = -1;
      lost = 1'b0;

      // wait for the handshake
      waited = 0;
      forever begin
        @(posedge sample_clk);
        if (!clk_cfg && s_axil_awready && s_axil_wready)
          break;
        waited++;
        if (waited > 2000) begin
          port_dead($sformatf("write to 0x%03h never accepted", address));
          drive.s_axil_awvalid = 1'b0;
          drive.s_axil_wvalid = 1'b0;
          lost = 1'b1;
          return;
        end
      end
      accepted = edge_count + 1;
      write_accept_edge = accepted;
      epoch = cfg_reset_epoch;
      if (apply)
        model.apply_write(address, data, accepted);
      @(negedge clk_core);
      drive.s_axil_awvalid = 1'b0;
      drive.s_axil_wvalid = 1'b0;
      drive.s_axil_awaddr = 12'($urandom);
      drive.s_axil_wdata = $urandom;

      // wait for the response
      waited = 0;
      forever begin
        @(posedge sample_clk);
        if (!clk_cfg && s_axil_bvalid && s_axil_bready)
          break;
        waited++;
        if (epoch != cfg_reset_epoch && rst_cfg_n && edge_count > cfg_release_edge + 20) begin
          lost = 1'b1;
          return;
        end
        if (waited > 2000) begin
          port_dead($sformatf("write to 0x%03h never answered", address));
          lost = 1'b1;
          return;
        end
      end
      response = s_axil_bresp;

      // let the handshake edge pass before the caller moves bready
      @(negedge clk_core);
    endtask

    static task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, longint raise_edge, bit apply,
                                    output logic [1:0] response, output longint accepted, output bit lost);
      do
        @(negedge clk_core);
      while (edge_count + 1 < raise_edge);
      write_offer(address, data, strobe);
      write_complete(address, data, apply, response, accepted, lost);
    endtask

    static task automatic read_offer(logic [11:0] address);
      drive.s_axil_arvalid = 1'b1;
      drive.s_axil_araddr = address;
    endtask

    static task automatic read_complete(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                        output longint accepted, output longint answered, output bit lost);
      int     epoch;
      longint waited;
      data = '0;
      response = RESP_SLVERR;
      accepted = -1;
      answered = -1;
      lost = 1'b0;

      waited = 0;
      forever begin
        @(posedge sample_clk);
        if (!clk_cfg && s_axil_arready)
          break;
        waited++;
        if (waited > 2000) begin
          port_dead($sformatf("read of 0x%03h never accepted", address));
          drive.s_axil_arvalid = 1'b0;
          lost = 1'b1;
          return;
        end
      end
      accepted = edge_count + 1;
      read_accept_edge = accepted;
      epoch = cfg_reset_epoch;
      @(negedge clk_core);
      drive.s_axil_arvalid = 1'b0;
      drive.s_axil_araddr = 12'($urandom);

      waited = 0;
      forever begin
        @(posedge sample_clk);
        if (!clk_cfg && s_axil_rvalid && s_axil_rready)
          break;
        waited++;
        if (epoch != cfg_reset_epoch && rst_cfg_n && edge_count > cfg_release_edge + 20) begin
          lost = 1'b1;
          return;
        end
        if (waited > 2000) begin
          port_dead($sformatf("read of 0x%03h never answered", address));
          lost = 1'b1;
          return;
        end
      end
      answered = edge_count + 1;
      data = s_axil_rdata;
      response = s_axil_rresp;

      // let the handshake edge pass before the caller moves rready
      @(negedge clk_core);
    endtask

    static task automatic axi_read(logic [11:0] address, longint raise_edge, output logic [31:0] data, output logic [1:0] response,
                                   output longint accepted, output longint answered, output bit lost);
      do
        @(negedge clk_core);
      while (edge_count + 1 < raise_edge);
      read_offer(address);
      read_complete(address, data, response, accepted, answered, lost);
    endtask

    static function automatic string register_name(logic [11:0] address);
      case (address)
        ADDR_ID:            return "ID";
        ADDR_CTRL:          return "CTRL";
        ADDR_STATUS:        return "STATUS";
        ADDR_DROP_COUNT:    return "DROP_COUNT";
        ADDR_RANGE_LOOKS:   return "RANGE_LOOKS";
        ADDR_AZIMUTH_LOOKS: return "AZIMUTH_LOOKS";
        ADDR_TILE_LENGTH:   return "TILE_LENGTH";
        ADDR_GAIN:          return "GAIN";
        ADDR_SHIFT:         return "SHIFT";
        ADDR_PARAMS:        return "PARAMS";
        ADDR_SAT_COUNT:     return "SAT_COUNT";
        default:            return (address[11:10] == 2'b01) ? $sformatf("TABLE[%0d]", address[9:2]) : $sformatf("0x%03h", address);
      endcase
    endfunction

    static function automatic string response_name(int response);
      if (response == RESP_EITHER)
        return "OKAY or SLVERR";
      return (response == RESP_OKAY) ? "OKAY" : (response == RESP_SLVERR) ? "SLVERR" : $sformatf("%0d", response);
    endfunction

    // Write with the response that the model predicts, applying the effect at the handshake
    static task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                    output longint accepted);
      int         predicted;
      logic [1:0] response;
      bit         lost;
      predicted = model.write_response(address, data, strobe);
      axi_write(address, data, strobe, 0, predicted == RESP_OKAY, response, accepted, lost);
      if (lost)
        return;
      if (predicted != RESP_EITHER && response != predicted[1:0])
        fail($sformatf("write of 0x%08h to %s (strobe %b) got %s, expected %s", data, register_name(address), strobe,
                       response_name(response), response_name(predicted)));
      else if (predicted == RESP_EITHER && response == RESP_OKAY)
        model.apply_write(address, data, accepted);
    endtask

    static task automatic write_reg(logic [11:0] address, logic [31:0] data);
      longint accepted;
      reg_write(address, data, 4'hF, accepted);
    endtask

    static task automatic write_reg_strobe(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      longint accepted;
      reg_write(address, data, strobe, accepted);
    endtask

    // Read and compare with the model over the cycles the read spent in the block
    static task automatic read_reg(logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      longint     accepted;
      longint     answered;
      bit         lost;
      string      expectation;
      axi_read(address, 0, data, response, accepted, answered, lost);
      if (lost)
        return;
      if (!model.check_read(address, accepted, answered, data, response, expectation))
        fail($sformatf("read of %s returned 0x%08h %s, expected %s", register_name(address), data,
                       response_name(response), expectation));
    endtask

    static task automatic check_reg(logic [11:0] address);
      logic [31:0] data;
      read_reg(address, data);
    endtask

    static task automatic check_all_registers();
      check_reg(ADDR_ID);
      check_reg(ADDR_CTRL);
      check_reg(ADDR_STATUS);
      check_reg(ADDR_DROP_COUNT);
      check_reg(ADDR_RANGE_LOOKS);
      check_reg(ADDR_AZIMUTH_LOOKS);
      check_reg(ADDR_TILE_LENGTH);
      check_reg(ADDR_GAIN);
      check_reg(ADDR_SHIFT);
      check_reg(ADDR_PARAMS);
      check_reg(ADDR_SAT_COUNT);
    endtask

    // Measure how many edges after its offer a write is accepted, for each core phase
    static task automatic calibrate_writes();
      logic [1:0] response;
      longint     accepted;
      longint     raise_edge;
      bit         lost;
      for (int parity = 0; parity < 2; parity++) begin
        raise_edge = edge_count + 4;
        if (raise_edge % 2 != parity)
          raise_edge++;
        axi_write(ADDR_STATUS, 32'd0, 4'hF, raise_edge, 1'b1, response, accepted, lost);
        write_delay[parity] = accepted - raise_edge;
      end
    endtask

    // Offer a write so that the block accepts it at edge target, as calibrated
    static task automatic planned_write(logic [11:0] address, logic [31:0] data, longint target, bit apply,
                                        output logic [1:0] response, output longint accepted);
      longint raise_edge;
      bit     lost;
      raise_edge = target;
      for (longint candidate = target - 16; candidate <= target; candidate++)
        if (candidate + write_delay[candidate % 2] == target)
          raise_edge = candidate;
      axi_write(address, data, 4'hF, raise_edge, apply, response, accepted, lost);
    endtask

    // Input stream

    static function automatic logic [9:0] pixel_field(int kind, int position);
      int value;
      int channel;
      channel = position / 2;
      case (kind)
        PIXEL_SPECKLE: value = $urandom_range(340, 0) + $urandom_range(340, 0) + $urandom_range(340, 0) - 510;
        PIXEL_SMALL:   value = $urandom_range(7, 0) - 4;

        // four of these sum to at most 31752 in any component
        PIXEL_MEDIUM:  value = $urandom_range(126, 0) - 63;
        PIXEL_FULL_LOW: value = -512;
        PIXEL_FULL_CROSS: begin
          // HH (-,-), HV (+,+), VH (+,-), VV (-,+)
          case (position)
            0, 1, 5, 6: value = -512;
            default:    value = 511;
          endcase
        end
        PIXEL_FULL_SPLIT: value = (channel < 2) ? -512 : 511;
        PIXEL_FULL_RANDOM: value = ($urandom_range(1, 0) == 0) ? -512 : 511;
        default: value = $urandom_range(1023, 0) - 512;
      endcase
      return 10'(value);
    endfunction

    static function automatic logic [79:0] make_pixel(int kind);
      logic [79:0] beat;
      for (int position = 0; position < 8; position++)
        beat[10 * position +: 10] = pixel_field(kind, position);
      return beat;
    endfunction

    static function automatic void drive_stream(bit valid, logic [79:0] data, bit last);
      drive.s_axis_tvalid = valid;
      if (valid) begin
        drive.s_axis_tdata = data;
        drive.s_axis_tlast = last;
        beats_sent++;
        last_sent_edge = edge_count + 1;
        if (measure) begin
          if (measure_first < 0)
            measure_first = last_sent_edge;
          measure_last = last_sent_edge;
          measure_beats++;
        end
      end
    endfunction

    static task automatic stream_cycle(bit valid, logic [79:0] data, bit last);
      @(negedge clk_core);
      drive_stream(valid, data, last);
    endtask

    static task automatic stream_idle(int cycles);
      repeat (cycles)
        stream_cycle(1'b0, '0, 1'b0);
    endtask

    // Drive one beat for edge target, idling until then
    static task automatic beat_at(longint target, logic [79:0] data, bit last);
      forever begin
        @(negedge clk_core);
        if (edge_count + 1 >= target)
          break;
        drive_stream(1'b0, '0, 1'b0);
      end
      if (edge_count + 1 != target)
        fail($sformatf("stream planned a beat for edge %0d but reached it late", target));
      drive_stream(1'b1, data, last);
    endtask

    static function automatic int spacing_gap(int spacing, int position, int pixels);
      case (spacing)
        SPACE_IRREGULAR: begin
          if ($urandom_range(5, 0) == 0)
            return $urandom_range(30, period);
          return $urandom_range(period + 4, period - 1);
        end
        SPACE_EARLY: begin
          if (position > 0 && $urandom_range(6, 0) == 0)
            return $urandom_range(period - 2, 0);
          return period - 1;
        end
        SPACE_EARLY_LAST: begin
          if (position > 0 && position == pixels - 1)
            return 0;
          return period - 1;
        end
        default: return period - 1;
      endcase
    endfunction

    static task automatic send_pixels(int pixels, int kind, int spacing, bit with_last);
      for (int n = 0; n < pixels; n++) begin
        stream_idle(spacing_gap(spacing, n, pixels));
        if (kind == PIXEL_PLANNED && pixel_plan.size() > 0)
          stream_cycle(1'b1, pixel_plan.pop_front(), with_last && n == pixels - 1);
        else
          stream_cycle(1'b1, make_pixel(kind), with_last && n == pixels - 1);
      end
    endtask

    static task automatic send_line(int pixels, int kind, int spacing);
      send_pixels(pixels, kind, spacing, 1'b1);
    endtask

    // Ground table

    static function automatic logic [7:0] make_fraction(int mode);
      case (mode)
        FRACTION_HALF:  return ($urandom_range(3, 0) == 0) ? 8'($urandom) : 8'd128;
        FRACTION_EDGES: begin
          case ($urandom_range(3, 0))
            0: return 8'd0;
            1: return 8'd1;
            2: return 8'd255;
            default: return 8'd128;
          endcase
        end
        default: return 8'($urandom);
      endcase
    endfunction

    // Plan entries 0 to tile - 1 with rising indices, and junk after them
    static task automatic plan_table(int tile, int first, int step_max, int fraction_mode);
      int index;
      index = first;
      for (int g = 0; g < 256; g++) begin
        if (g < tile) begin
          table_plan[g] = {12'($urandom), 12'(index), make_fraction(fraction_mode)};
          table_largest = index;
          index += $urandom_range(step_max, 1);
        end else begin
          table_plan[g] = $urandom;
        end
      end
    endtask

    static function automatic int largest_index(int tile);
      int largest;
      largest = 0;
      for (int g = 0; g < tile; g++)
        if (int'(table_plan[g][19:8]) > largest)
          largest = int'(table_plan[g][19:8]);
      return largest;
    endfunction

    static task automatic load_table(int count);
      for (int g = 0; g < count && g < 256; g++)
        if (table_unknown || model.table_word[g] != table_plan[g] || model.table_either[g])
          write_reg(ADDR_TABLE + 12'(4 * g), table_plan[g]);
      if (count >= 256)
        table_unknown = 1'b0;
    endtask

    static task automatic read_table(int first, int count);
      for (int g = first; g < first + count && g < 256; g++)
        check_reg(ADDR_TABLE + 12'(4 * g));
    endtask

    // Scenario steps

    static task automatic configure(int range, int azimuth, int tile, int gain_value, int shift_value);
      write_reg(ADDR_RANGE_LOOKS, range);
      write_reg(ADDR_AZIMUTH_LOOKS, azimuth);
      write_reg(ADDR_TILE_LENGTH, tile);
      write_reg(ADDR_GAIN, gain_value);
      write_reg(ADDR_SHIFT, shift_value);
    endtask

    static task automatic clear_status();
      write_reg(ADDR_STATUS, 32'h1E);
      write_reg(ADDR_DROP_COUNT, 32'd0);
      write_reg(ADDR_SAT_COUNT, 32'd0);
    endtask

    // Set ENABLE and send the line that SYNC discards
    static task automatic start_block(int pixels, int kind, int spacing);
      longint accepted;
      reg_write(ADDR_CTRL, 32'd1, 4'hF, accepted);
      wait_until_edge(accepted + 8);
      send_line(pixels, kind, spacing);
    endtask

    // Clear ENABLE during the last line of a group, away from both boundaries
    static task automatic last_line_with_stop(int pixels, int kind, int spacing);
      if (pixels * period >= 40) begin
        fork
          send_line(pixels, kind, spacing);
          begin
            wait_edges(6);
            write_reg(ADDR_CTRL, 32'd0);
          end
        join
      end else begin
        stream_idle(8);
        write_reg(ADDR_CTRL, 32'd0);
        wait_until_edge(write_accept_edge + 5);
        send_line(pixels, kind, spacing);
      end
    endtask

    static task automatic wait_idle();
      stream_idle(2);
      if (model.state != CORE_DRAIN && model.state != CORE_IDLE)
        fail("the model expected the block to be draining");
      wait_until_edge(model.drain_end + 2);
      check_reg(ADDR_STATUS);
      if (model.last_expected_edge() >= 0)
        wait_until_edge(model.last_expected_edge() + 2);
    endtask

    static task automatic hook(int code);
      case (code)
        HOOK_CONFIG_WRITES: begin
          write_reg(ADDR_RANGE_LOOKS, 5);
          write_reg(ADDR_AZIMUTH_LOOKS, 3);
          write_reg(ADDR_TILE_LENGTH, 7);
          write_reg(ADDR_GAIN, 9);
          write_reg(ADDR_SHIFT, 4);
          write_reg(ADDR_TABLE, 32'h0000_0180);
          check_reg(ADDR_TABLE + 12'd12);
          check_reg(ADDR_RANGE_LOOKS);
          check_reg(ADDR_AZIMUTH_LOOKS);
          check_reg(ADDR_TILE_LENGTH);
          check_reg(ADDR_GAIN);
          check_reg(ADDR_SHIFT);
          check_reg(ADDR_CTRL);
          check_reg(ADDR_STATUS);
        end
        HOOK_STATUS_READS: begin
          check_reg(ADDR_STATUS);
          check_reg(ADDR_DROP_COUNT);
          check_reg(ADDR_CTRL);
        end
        HOOK_SATURATION: begin
          check_reg(ADDR_SAT_COUNT);
          check_reg(ADDR_STATUS);
        end
        default: ;
      endcase
    endtask

    // Run one configuration from IDLE to IDLE with the planned table and lines
    static task automatic run_case(string name, int range, int azimuth, int tile, int gain_value, int shift_value,
                                   int kind, int spacing, int groups, int saturated = -1);
      int full;
      int lines;
      int plan [$];
      int matrices_before;
      int fillers_before;
      int drops_before;
      int skips_before;
      int shorts_before;

      full = (largest_index(tile) + 2) * range;
      lines = groups * azimuth;
      if (line_plan.size() > 0) begin
        plan = line_plan;
        lines = plan.size();
      end else begin
        for (int l = 0; l < lines; l++)
          plan.push_back(full + $urandom_range(range - 1, 0));
      end
      line_plan.delete();

      $display("%s: R %0d, A %0d, tile %0d, gain %0d, shift %0d, %0d lines of up to %0d pixels",
               name, range, azimuth, tile, gain_value, shift_value, lines, full + range - 1);
      configure(range, azimuth, tile, gain_value, shift_value);
      load_table(tile + 1);
      matrices_before = model.matrices_seen;
      fillers_before = model.fillers_seen;
      drops_before = model.drops;
      skips_before = model.skips;
      shorts_before = model.shorts;

      start_block((sync_pixels > 0) ? sync_pixels : full, (kind == PIXEL_PLANNED) ? PIXEL_RANDOM : kind, spacing);
      if (measure_request) begin
        measure = 1'b1;
        measure_first = -1;
        measure_beats = 0;
      end
      for (int l = 0; l < lines; l++) begin
        if (l == lines - 1)
          last_line_with_stop(plan[l], kind, spacing);
        else if (l == hook_line)
          fork
            send_line(plan[l], kind, spacing);
            hook(hook_code);
          join
        else
          send_line(plan[l], kind, spacing);
      end
      hook_line = -1;
      measure = 1'b0;
      wait_idle();
      $display("%s: done, %0d matrices, %0d fillers, %0d drops, %0d skipped entries, %0d short lines",
               name, model.matrices_seen - matrices_before, model.fillers_seen - fillers_before,
               model.drops - drops_before, model.skips - skips_before, model.shorts - shorts_before);
      if (saturated >= 0)
        check_saturation(name, saturated);
      clear_status();
    endtask

    // SAT_COUNT and STATUS.SAT once the last matrix has settled, against the count that the case was built for
    static task automatic check_saturation(string name, int expected);
      logic [31:0] count;
      logic [31:0] status;
      wait_edges(FLAG_SLACK);
      if (model.flags_now().saturation_count != expected)
        fail($sformatf("%s: the model predicts %0d saturated matrices, the case was built for %0d", name,
                       model.flags_now().saturation_count, expected));
      read_reg(ADDR_SAT_COUNT, count);
      read_reg(ADDR_STATUS, status);
      if (count != expected || status[4] != (expected > 0))
        fail($sformatf("%s: SAT_COUNT %0d and STATUS.SAT %0d, expected %0d and %0d", name, count, status[4], expected,
                       expected > 0));
      else
        $display("%s: SAT_COUNT %0d, STATUS.SAT %0d", name, count, status[4]);

      // clear STATUS.SAT alone
      if (expected > 0) begin
        write_reg(ADDR_STATUS, 32'h10);
        read_reg(ADDR_SAT_COUNT, count);
        read_reg(ADDR_STATUS, status);
        if (count != expected || status[4])
          fail($sformatf("%s: SAT_COUNT %0d and STATUS.SAT %0d after a STATUS.SAT clear, expected %0d and 0", name,
                         count, status[4], expected));
      end
    endtask

    // Start of every run

    static task automatic initial_reset();
      ready_low_from = 10;
      wait_until_edge(12);
      model.checking = 1'b1;
      wait_until_edge(15);
      drive.rst_cfg_n = 1'b1;
      drive.rst_core_n = 1'b1;
      model.cfg_reset(0);
      model.cfg_release(edge_count + 1);
      ready_low_to = edge_count + 2;
      wait_until_edge(edge_count + 16);
    endtask

    static task automatic read_build();
      logic [31:0] data;
      logic [1:0]  response;
      longint      accepted;
      longint      answered;
      bit          lost;
      check_reg(ADDR_ID);
      axi_read(ADDR_PARAMS, 0, data, response, accepted, answered, lost);
      units = int'(data[3:0]);
      latency = int'(data[15:8]);
      if (units < 4 || units > 6) begin
        fail($sformatf("PARAMS.NUM_UNITS is %0d, outside 4 to 6", units));
        units = 5;
      end
      period = pixel_period(units);
      if (latency != 16 + period || response != RESP_OKAY || data[31:16] != 0 || data[7:4] != 0) begin
        fail($sformatf("PARAMS reads 0x%08h %s, expected latency %0d for %0d units", data, response_name(response),
                       16 + period, units));
        latency = 16 + period;
      end
      model.set_build(units, latency);
      $display("pmr_tb: NUM_UNITS %0d, pixel period P = %0d, latency L = %0d", units, period, latency);
    endtask

    // Resets

    static task automatic core_reset_pulse(int cycles, int first, logic [11:0] address, logic [31:0] data);
      longint assert_edge;
      longint release_edge;
      drive.rst_core_n = 1'b0;
      assert_edge = edge_count + 1;
      model.core_reset(assert_edge, 6);
      ready_low_from = assert_edge + 4;
      ready_low_to = NEVER;
      repeat (cycles)
        @(negedge clk_core);
      drive.rst_core_n = 1'b1;
      release_edge = edge_count + 1;
      model.core_release(release_edge, 3);
      ready_low_to = release_edge + 1;
      case (first)
        FIRST_TABLE_WRITE: write_offer(address, data, 4'hF);
        FIRST_TABLE_READ, FIRST_REG_READ: read_offer(address);
        default: ;
      endcase
    endtask

    static task automatic cfg_reset_pulse(int cycles, bit with_core, int first, logic [11:0] address);
      longint assert_edge;
      longint release_edge;
      drive.rst_cfg_n = 1'b0;
      if (with_core)
        drive.rst_core_n = 1'b0;
      assert_edge = edge_count + 1;
      cfg_reset_epoch++;
      model.cfg_reset(assert_edge);
      ready_low_from = assert_edge + 6;
      ready_low_to = NEVER;
      axi_resume_edge = NEVER;
      repeat (cycles)
        @(negedge clk_core);
      drive.rst_cfg_n = 1'b1;
      drive.rst_core_n = 1'b1;
      release_edge = edge_count + 1;
      cfg_release_edge = release_edge;
      model.cfg_release(release_edge);
      ready_low_to = release_edge + 1;
      axi_resume_edge = release_edge + 2;
      if (first == FIRST_REG_READ)
        read_offer(address);
    endtask

    // Complete the access that a reset task offered, and compare it with the model
    static task automatic finish_first_read(logic [11:0] address);
      logic [31:0] data;
      logic [1:0]  response;
      longint      accepted;
      longint      answered;
      bit          lost;
      string       expectation;
      read_complete(address, data, response, accepted, answered, lost);
      if (!lost && !model.check_read(address, accepted, answered, data, response, expectation))
        fail($sformatf("first read of %s after the reset returned 0x%08h %s, expected %s", register_name(address), data,
                       response_name(response), expectation));
    endtask

    // Tests

    static task automatic test_workload();
      int          range;
      int          gain_value;
      logic [31:0] drop_count;
      longint      cycles;
      range = 2 + $urandom_range(2, 0);
      gain_value = 128 + $urandom_range(63, 0);
      idle_junk = 1'b0;
      plan_table(256, $urandom_range(2, 0), 2, FRACTION_RANDOM);
      sync_pixels = 0;
      measure_request = 1'b1;
      run_case("workload", range, 4, 256, gain_value, 16, PIXEL_SPECKLE, SPACE_REGULAR, 3);
      measure_request = 1'b0;
      sync_pixels = 3;
      read_reg(ADDR_DROP_COUNT, drop_count);
      cycles = measure_last - measure_first + period;
      if (measure_beats <= int'(drop_count))
        fail("workload accepted no pixels");
      else
        $display("FIGURE cycles_per_pixel %0.3f", real'(cycles) / real'(measure_beats - int'(drop_count)));
    endtask

    // Two pixels whose sum gives value in off-diagonal component, with the other channels zero
    static task automatic plan_component(int component, longint value);
      int          pair;
      int          row;
      int          column;
      int          high;
      int          low;
      logic [79:0] first;
      logic [79:0] second;
      longint      sum_first [16];
      longint      sum_second [16];
      int          rows [6] = '{0, 0, 0, 1, 1, 2};
      int          columns [6] = '{1, 2, 3, 2, 3, 3};
      pair = (component - 4) / 2;
      row = rows[pair];
      column = columns[pair];
      high = -int'(value >>> 9);
      low = int'(value - ((value >>> 9) <<< 9));
      first = '0;
      second = '0;
      if (component % 2 == 0) begin
        first[20 * row +: 10] = -10'sd512;
        first[20 * column +: 10] = 10'(high);
        second[20 * row +: 10] = 10'd1;
        second[20 * column +: 10] = 10'(low);
      end else begin
        first[20 * row + 10 +: 10] = -10'sd512;
        first[20 * column +: 10] = 10'(high);
        second[20 * row + 10 +: 10] = 10'd1;
        second[20 * column +: 10] = 10'(low);
      end
      covariance(first, sum_first);
      covariance(second, sum_second);
      if (sum_first[component] + sum_second[component] != value)
        fail($sformatf("planned pixels give %0d in component %0d instead of %0d", sum_first[component] + sum_second[component],
                       component, value));
      pixel_plan.push_back(first);
      pixel_plan.push_back(second);
    endtask

    // A value whose low shift bits sit at or next to a rounding tie, or near the saturation limits for shift 0
    static function automatic longint rounding_target(int shift_value, int g);
      longint limits [16] = '{32767, 32768, 32769, 40000, 65535, 65536, 65537, 100000,
                              -32768, -32769, -32770, -40000, -65536, -65537, -100000, 0};
      longint half;
      longint bit_value;
      longint scale_value;
      int     variants;
      int     variant;
      if (shift_value == 0)
        return limits[(g / 8) % 16];
      half = longint'(1) <<< (shift_value - 1);
      scale_value = longint'(1) <<< shift_value;
      variants = (shift_value <= 2) ? 8 : 4;
      variant = (g / 8) % variants;
      bit_value = (shift_value > 1) ? longint'(1) <<< ((g / (8 * variants)) % (shift_value - 1)) : 0;
      if (scale_value * 2 < 200000)
        scale_value = scale_value * (1 + (g % 3));
      case (variant)
        0: return -scale_value + half + bit_value;
        1: return -scale_value + half;
        2: return scale_value + half + bit_value;
        3: return -scale_value + half - bit_value;

        // rounding that carries into the saturation limit, and just below it
        4: return 32767 * (longint'(1) <<< shift_value) + half;
        5: return 32767 * (longint'(1) <<< shift_value) + half - 1;
        6: return -32768 * (longint'(1) <<< shift_value) - half;
        default: return -32768 * (longint'(1) <<< shift_value) - half + 1;
      endcase
    endfunction

    // Pixels for tile + 1 slant columns at 8 range looks over lines lines, so that column g sums to exactly
    // target[g][m] in component 8 + m. Each channel pair gets two pixels per line that build the real and the
    // imaginary part in steps of about 1024, and the last line adds what remains.
    static task automatic plan_exact(int tile, int lines, longint target [257][8]);
      int          rows [4] = '{0, 1, 1, 2};
      int          columns [4] = '{3, 2, 3, 3};
      longint      remaining [2];
      longint      step;
      int          q;
      int          real_part;
      int          imaginary_part;
      logic [79:0] pixel;
      logic [79:0] pixels [16][257][8];
      for (int g = 0; g <= tile; g++) begin
        for (int pair = 0; pair < 4; pair++) begin
          remaining[0] = target[g][2 * pair];
          remaining[1] = target[g][2 * pair + 1];
          for (int l = 0; l < lines; l++) begin
            for (int part = 0; part < 2; part++) begin
              pixel = '0;
              if (l < lines - 1) begin
                // x_j = (-512, -512) gives -1024 q in the real part, x_j = (-511, 511) gives 1022 q in the imaginary part
                step = (part == 0) ? -1024 : 1022;
                q = int'(real'(remaining[part]) / real'(step * (lines - 1 - l)));
                if (q > 511)
                  q = 511;
                if (q < -512)
                  q = -512;
                remaining[part] -= step * q;
                pixel[20 * rows[pair] +: 20] = (part == 0) ? {-10'sd512, -10'sd512} : {10'sd511, -10'sd511};
                pixel[20 * columns[pair] +: 20] = {10'(q), 10'(q)};
              end else begin
                // x_j = 1 and x_k = (u, w) give u in the real part and -w in the imaginary part
                real_part = int'(remaining[0]);
                imaginary_part = int'(remaining[1]);
                if (part == 0) begin
                  real_part = (real_part > 511) ? 511 : (real_part < -512) ? -512 : real_part;
                  imaginary_part = (imaginary_part > 512) ? 512 : (imaginary_part < -511) ? -511 : imaginary_part;
                end else if (real_part > 511 || real_part < -512 || imaginary_part > 512 || imaginary_part < -511) begin
                  fail($sformatf("planned value of column %0d, pair %0d is out of reach", g, pair));
                end
                remaining[0] -= real_part;
                remaining[1] -= imaginary_part;
                pixel[20 * rows[pair] +: 20] = {10'd0, 10'd1};
                pixel[20 * columns[pair] +: 20] = {10'(-imaginary_part), 10'(real_part)};
              end
              pixels[l][g][2 * pair + part] = pixel;
            end
          end
        end
      end
      // check the plan against its targets before sending it
      for (int g = 0; g < tile; g++) begin
        longint sum [16];
        longint component [16];
        sum = '{default: 0};
        for (int l = 0; l < lines; l++)
          for (int slot = 0; slot < 8; slot++) begin
            covariance(pixels[l][g][slot], component);
            for (int c = 0; c < 16; c++)
              sum[c] += component[c];
          end
        for (int m = 0; m < 8; m++)
          if (sum[8 + m] != target[g][m])
            fail($sformatf("planned column %0d gives %0d in component %0d instead of %0d", g, sum[8 + m], 8 + m,
                           target[g][m]));
      end

      for (int l = 0; l < lines; l++)
        for (int g = 0; g <= tile; g++)
          for (int slot = 0; slot < 8; slot++)
            pixel_plan.push_back(pixels[l][g][slot]);
    endtask

    // Check rounding at shifts 18 to 30 with gain 128, at a tie plus one low bit, for every low bit from bit 7 up
    static task automatic exact_sweep();
      longint target [257][8];
      longint half;
      longint bit_value;
      int     tile;
      int     lines;
      int     low_bits;
      for (int shift_value = 18; shift_value <= 30; shift_value++) begin
        low_bits = shift_value - 8;
        tile = 2 * low_bits;
        lines = 2 + int'((longint'(3) <<< (shift_value - 9)) / (longint'(1) <<< 19));
        half = longint'(1) <<< (shift_value - 8);
        for (int g = 0; g <= tile; g++)
          for (int m = 0; m < 8; m++) begin
            bit_value = longint'(1) <<< ((g / 2 + m) % low_bits);
            target[g][m] = (g % 2 == 0) ? -half + bit_value : half + bit_value;
          end
        for (int g = 0; g < 256; g++)
          table_plan[g] = (g < tile) ? {12'd0, 12'(g), 8'd0} : 32'hFFFF_FFFF;
        plan_exact(tile, lines, target);
        for (int l = 0; l < lines; l++)
          line_plan.push_back(8 * (tile + 1));
        run_case($sformatf("looks rounding, shift %0d, gain 128", shift_value), 8, lines, tile, 128, shift_value,
                 PIXEL_PLANNED, SPACE_REGULAR, 1);
        pixel_plan.delete();
      end
    endtask

    static task automatic rounding_sweep();
      int tile;
      for (int shift_value = 0; shift_value <= 17; shift_value++) begin
        tile = (shift_value < 2) ? 128 : ((shift_value <= 2) ? 64 : 32) * (shift_value - 1);
        if (tile > 256)
          tile = 256;
        for (int g = 0; g < 256; g++)
          table_plan[g] = (g < tile) ? {12'd0, 12'(g), 8'd0} : 32'hFFFF_FFFF;
        for (int g = 0; g <= tile; g++)
          plan_component(8 + g % 8, rounding_target(shift_value, g));
        line_plan = '{2 * (tile + 1)};
        run_case($sformatf("looks rounding, shift %0d", shift_value), 2, 1, tile, 1, shift_value, PIXEL_PLANNED,
                 SPACE_REGULAR, 1);
        pixel_plan.delete();
      end
    endtask

    // Split value into first squared plus second squared, both at most 511
    static function automatic bit two_squares(longint value, output int first, output int second);
      longint rest;
      longint root;
      first = 0;
      second = 0;
      if (value < 0)
        return 1'b0;
      for (longint n = 0; n <= 511 && n * n <= value; n++) begin
        rest = value - n * n;
        root = longint'($sqrt(real'(rest)));
        while (root * root > rest)
          root--;
        while ((root + 1) * (root + 1) <= rest)
          root++;
        if (root * root == rest && root <= 511) begin
          first = int'(n);
          second = int'(root);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Residue of f (b - a) mod 256 for target 124 + t. An even fraction reaches only multiples of its largest
    // power of two, so the target drops to the multiple at or below it.
    static function automatic int rounding_residue(int fraction, int target);
      int common;
      common = fraction & -fraction;
      return ((124 + target) / common) * common;
    endfunction

    // Smallest positive d with f d equal to residue mod 256, and the step between such d
    static function automatic void rounding_difference(int fraction, int residue, output int first, output int step);
      step = 256 / (fraction & -fraction);
      first = step;
      for (int d = 1; d <= step; d++)
        if ((fraction * d) % 256 == residue) begin
          first = d;
          break;
        end
    endfunction

    // x_row = (scale, 0) and x_column = (u, -v) give scale u in the real part and scale v in the imaginary part
    static function automatic logic [79:0] pair_pixel(int row, int column, int scale, longint real_part,
                                                      longint imaginary_part);
      logic [79:0] pixel;
      pixel = '0;
      pixel[20 * row +: 10] = 10'(scale);
      pixel[20 * column +: 10] = 10'(real_part);
      pixel[20 * column + 10 +: 10] = 10'(-imaginary_part);
      return pixel;
    endfunction

    // Floor of value / divisor for a positive divisor
    static function automatic longint floor_divide(longint value, longint divisor);
      longint quotient;
      quotient = value / divisor;
      if (value % divisor != 0 && value < 0)
        quotient--;
      return quotient;
    endfunction

    static function automatic void column_sums(logic [79:0] pixels [8], int count, output longint sum [16]);
      longint component [16];
      sum = '{default: 0};
      for (int slot = 0; slot < count; slot++) begin
        covariance(pixels[slot], component);
        for (int c = 0; c < 16; c++)
          sum[c] += component[c];
      end
    endfunction

    // Pixels of slant columns a and b of one entry. Each channel pair takes a coarse pixel (scale 12 to 20)
    // in one column and a fine one (scale 1) in the other, so that its two components of b - a equal
    // difference[c]. Each diagonal then takes one single-channel pixel, in b for a positive step and in a for
    // a negative one, which moves it to difference[c] + m step[c] for the first m that it can reach.
    // A single pixel adds a sum of two squares, which covers only 129 residues mod 256, so the pair pixels
    // are drawn again, with the coarse part one step off at random, until every diagonal is within reach.
    static function automatic bit plan_rounding_entry(longint difference [16], longint step [16],
                                                      output logic [79:0] column_a [8], output logic [79:0] column_b [8]);
      int          rows [6] = '{0, 0, 0, 1, 1, 2};
      int          columns [6] = '{1, 2, 3, 2, 3, 3};
      longint      coarse [2];
      longint      fine [2];
      longint      sum_a [16];
      longint      sum_b [16];
      longint      base;
      longint      wanted;
      longint      rest;
      int          scale;
      int          used_a;
      int          used_b;
      int          first;
      int          second;
      int          swap;
      bit          found;
      bit          reachable;
      bit          fits;
      logic [79:0] pixel;

      for (int trial = 0; trial < 2000; trial++) begin

        // coarse and fine parts of each pair
        for (int p = 0; p < 6; p++) begin
          scale = $urandom_range(20, 12);
          for (int part = 0; part < 2; part++) begin
            coarse[part] = floor_divide(difference[4 + 2 * p + part] + scale / 2, scale);
            coarse[part] += $urandom_range(2, 0) - 1;
            fine[part] = difference[4 + 2 * p + part] - scale * coarse[part];
          end
          if ($urandom_range(1, 0) == 0) begin
            column_b[p] = pair_pixel(rows[p], columns[p], scale, coarse[0], coarse[1]);
            column_a[p] = pair_pixel(rows[p], columns[p], 1, -fine[0], -fine[1]);
          end else begin
            column_a[p] = pair_pixel(rows[p], columns[p], scale, -coarse[0], -coarse[1]);
            column_b[p] = pair_pixel(rows[p], columns[p], 1, fine[0], fine[1]);
          end
        end
        for (int slot = 6; slot < 8; slot++) begin
          column_a[slot] = '0;
          column_b[slot] = '0;
        end
        column_sums(column_a, 6, sum_a);
        column_sums(column_b, 6, sum_b);

        // every diagonal needs a reachable residue before searching
        reachable = 1'b1;
        for (int k = 0; k < 4; k++) begin
          bit any;
          any = 1'b0;
          base = sum_b[k] - sum_a[k];
          for (int m = 0; m < 256; m++) begin
            rest = (step[k] > 0) ? difference[k] + step[k] * m - base : base - difference[k] - step[k] * m;
            if (square_residue[int'(rest & 255)])
              any = 1'b1;
          end
          reachable &= any;
        end
        if (!reachable)
          continue;

        // one fixing pixel per channel
        used_a = 6;
        used_b = 6;
        fits = 1'b1;
        for (int k = 0; k < 4 && fits; k++) begin
          base = sum_b[k] - sum_a[k];
          found = 1'b0;
          rest = 0;
          for (int m = 0; !found && rest <= 12000; m++) begin
            wanted = difference[k] + step[k] * m;
            rest = (step[k] > 0) ? wanted - base : base - wanted;
            if (rest >= 0 && rest <= 12000)
              found = two_squares(rest, first, second);
          end
          if (!found || (step[k] > 0 && used_b == 8) || (step[k] < 0 && used_a == 8)) begin
            fits = 1'b0;
          end else begin
            pixel = '0;
            pixel[20 * k +: 10] = 10'(($urandom_range(1, 0) == 0) ? first : -first);
            pixel[20 * k + 10 +: 10] = 10'(($urandom_range(1, 0) == 0) ? second : -second);
            if (step[k] > 0) begin
              column_b[used_b] = pixel;
              used_b++;
            end else begin
              column_a[used_a] = pixel;
              used_a++;
            end
          end
        end

        // each column must stay inside the output range at gain 1 and shift 0
        column_sums(column_a, 8, sum_a);
        column_sums(column_b, 8, sum_b);
        for (int c = 0; c < 16; c++)
          if (sum_a[c] > 32767 || sum_a[c] < -32768 || sum_b[c] > 32767 || sum_b[c] < -32768)
            fits = 1'b0;
        if (!fits)
          continue;

        // shuffle the pixels inside each column
        for (int n = 7; n > 0; n--) begin
          swap = $urandom_range(n, 0);
          pixel = column_a[n];
          column_a[n] = column_a[swap];
          column_a[swap] = pixel;
          swap = $urandom_range(n, 0);
          pixel = column_b[n];
          column_b[n] = column_b[swap];
          column_b[swap] = pixel;
        end
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Fractions 1 to 255, each entry with its own two slant columns. Entry g of line l aims component c at
    // f (b - a) mod 256 = 124 + (l + c + g) mod 8, with b above a when l / 8 + c is even, so lines 0 to 15
    // give every component each target on both sides at every fraction. Gain 1, shift 0 and one azimuth look
    // send each result to the output unchanged.
    static task automatic resample_rounding(int first_line, int lines, ref int below [16], ref int at [16]);
      logic [79:0] column_a [8];
      logic [79:0] column_b [8];
      longint      difference [16];
      longint      step [16];
      longint      sum_a [16];
      longint      sum_b [16];
      longint      actual;
      int          fraction;
      int          target;
      int          residue [16];
      int          first;
      int          modulus;
      bit          negative;

      for (int g = 0; g < 256; g++)
        table_plan[g] = {12'($urandom), 12'(2 * g), (g < 255) ? 8'(g + 1) : 8'($urandom_range(255, 1))};

      for (int l = first_line; l < first_line + lines; l++) begin
        for (int g = 0; g < 256; g++) begin
          fraction = int'(table_plan[g][7:0]);
          for (int c = 0; c < 16; c++) begin
            target = (l + c + g) % 8;
            negative = ((l / 8 + c) % 2) == 1;
            residue[c] = rounding_residue(fraction, target);
            rounding_difference(fraction, residue[c], first, modulus);
            if (negative) begin
              difference[c] = first % modulus - modulus * (1 + ((c < 4) ? 0 : $urandom_range(1, 0)));
              step[c] = -modulus;
            end else begin
              difference[c] = first + modulus * ((c < 4) ? 0 : $urandom_range(1, 0));
              step[c] = modulus;
            end
          end
          if (!plan_rounding_entry(difference, step, column_a, column_b))
            fail($sformatf("no pixels found for entry %0d of rounding line %0d", g, l));

          // check the plan against its targets before sending it
          column_sums(column_a, 8, sum_a);
          column_sums(column_b, 8, sum_b);
          for (int c = 0; c < 16; c++) begin
            actual = sum_b[c] - sum_a[c];
            if ((((longint'(fraction) * actual) % 256) + 256) % 256 != residue[c] || (actual < 0) != (step[c] < 0)
                || sum_a[c] > 32767 || sum_a[c] < -32768 || sum_b[c] > 32767 || sum_b[c] < -32768)
              fail($sformatf("rounding line %0d, entry %0d, component %0d: a %0d, b %0d miss residue %0d",
                             l, g, c, sum_a[c], sum_b[c], residue[c]));
            else if (residue[c] < 128)
              below[c]++;
            else
              at[c]++;
          end
          for (int slot = 0; slot < 8; slot++)
            pixel_plan.push_back(column_a[slot]);
          for (int slot = 0; slot < 8; slot++)
            pixel_plan.push_back(column_b[slot]);
        end
        line_plan.push_back(4096);
      end

      run_case($sformatf("looks resampler rounding, lines %0d to %0d", first_line, first_line + lines - 1), 8, 1, 256,
               1, 0, PIXEL_PLANNED, SPACE_REGULAR, 1);
      if (pixel_plan.size() != 0)
        fail($sformatf("%0d planned pixels were not sent", pixel_plan.size()));
      pixel_plan.delete();
    endtask

    static task automatic resample_sweep();
      int below [16];
      int at [16];
      below = '{default: 0};
      at = '{default: 0};
      for (int x = 0; x < 256; x++)
        for (int y = 0; y < 256; y++)
          square_residue[(x * x + y * y) % 256] = 1'b1;
      for (int first_line = 0; first_line < 16; first_line += 4)
        resample_rounding(first_line, 4, below, at);
      for (int c = 0; c < 16; c++) begin
        $display("looks: resampler component %2d, %0d cases below the rounding point, %0d at or above it", c,
                 below[c], at[c]);
        if (below[c] == 0 || at[c] == 0)
          fail($sformatf("resampler rounding missed a side of the rounding point in component %0d", c));
      end

      // random fractions and columns, each component visible on the output
      plan_table(256, 0, 2, FRACTION_RANDOM);
      run_case("looks resampler, random fractions", 4, 1, 256, 1, 0, PIXEL_MEDIUM, SPACE_REGULAR, 3);
    endtask

    static task automatic test_looks();
      plan_table(256, 0, 1, FRACTION_RANDOM);
      run_case("looks R 2, A 1, tile 256", 2, 1, 256, 1 + $urandom_range(254, 0), 10 + $urandom_range(4, 0),
               PIXEL_RANDOM, SPACE_REGULAR, 2);

      // full scale sums of 8 range and 16 azimuth looks across every bank boundary
      plan_table(6, 0, 1, FRACTION_RANDOM);
      run_case("looks full scale, all -512", 8, 16, 6, 1, 11, PIXEL_FULL_LOW, SPACE_REGULAR, 1);
      run_case("looks full scale, crossed signs", 8, 16, 6, 255, 19, PIXEL_FULL_CROSS, SPACE_REGULAR, 1);
      run_case("looks full scale, split signs", 8, 16, 6, 2, 12, PIXEL_FULL_SPLIT, SPACE_REGULAR, 1);
      run_case("looks full scale, random signs, saturating", 8, 16, 6, 255, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1);
      run_case("looks full scale, shift 31", 8, 16, 6, 255, 31, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1);

      // one-column tiles
      plan_table(1, 0, 1, FRACTION_RANDOM);
      run_case("looks R 2, A 16, tile 1", 2, 16, 1, 7, 6, PIXEL_RANDOM, SPACE_REGULAR, 1);
      plan_table(1, 3, 1, FRACTION_RANDOM);
      run_case("looks R 8, A 1, tile 1", 8, 1, 1, 200, 17, PIXEL_RANDOM, SPACE_REGULAR, 2);

      // rounding ties in the resampler and at the output, gain 0 and mid-range look counts
      plan_table(32, 0, 2, FRACTION_HALF);
      run_case("looks ties, shift 1", 2, 2, 32, 1, 1, PIXEL_SMALL, SPACE_REGULAR, 2);
      run_case("looks ties, shift 2", 3, 1, 32, 3, 2, PIXEL_SMALL, SPACE_REGULAR, 2);
      plan_table(24, 1, 3, FRACTION_EDGES);
      run_case("looks R 5, A 3", 5, 3, 24, 77, 13, PIXEL_RANDOM, SPACE_REGULAR, 1);
      run_case("looks R 7, A 5, gain 0", 7, 5, 24, 0, 0, PIXEL_RANDOM, SPACE_REGULAR, 1);
      run_case("looks R 4, A 8, shift 3", 4, 8, 24, 5, 3, PIXEL_SMALL, SPACE_REGULAR, 1);

      // resampler results next to the rounding point in every component
      resample_sweep();

      // constructed values at every tie and saturation boundary, in every output lane
      rounding_sweep();
      exact_sweep();

      $display("looks: output ties %0d positive, %0d negative; resampler ties %0d; saturation %0d high, %0d low",
               model.ties_positive, model.ties_negative, model.resample_ties, model.saturated_high, model.saturated_low);
      if (model.ties_positive == 0 || model.ties_negative == 0 || model.resample_ties == 0
          || model.saturated_high == 0 || model.saturated_low == 0)
        fail("looks did not reach every rounding and saturation case");
    endtask

    // Write a clear at a planned edge, with an early beat offset edges from its handshake
    static task automatic drop_clear_trial(bit use_status, int offset, output int actual, output int outcome);
      longint      target;
      longint      accepted;
      logic [1:0]  response;
      logic [31:0] count;
      logic [31:0] status;
      longint      low;
      longint      high;
      bit          lost;
      int          count_before;

      count_before = model.flags_now().drop_count;
      target = edge_count + 70;
      if (target % 2 == 0)
        target++;
      fork
        planned_write(use_status ? ADDR_STATUS : ADDR_DROP_COUNT, use_status ? 32'h2 : 32'h0, target, 1'b1,
                      response, accepted);
        begin
          beat_at(target - 40, make_pixel(PIXEL_RANDOM), 1'b0);
          beat_at(target - 39, make_pixel(PIXEL_RANDOM), 1'b0);
          beat_at(target + offset - 1, make_pixel(PIXEL_RANDOM), 1'b0);
          beat_at(target + offset, make_pixel(PIXEL_RANDOM), 1'b0);
          stream_cycle(1'b0, '0, 1'b0);
        end
      join
      actual = int'(target + offset - accepted);
      wait_edges(40);
      axi_read(ADDR_DROP_COUNT, 0, count, response, low, high, lost);
      axi_read(ADDR_STATUS, 0, status, response, low, high, lost);
      if (use_status) begin
        outcome = status[1];
        if (count != count_before + 2)
          fail($sformatf("DROP_COUNT %0d after a STATUS clear, expected %0d", count, count_before + 2));
      end else begin
        outcome = int'(count);
        if (count > 1)
          fail($sformatf("DROP_COUNT %0d after a clear and one early beat", count));
        if (!status[1])
          fail("a DROP_COUNT write cleared STATUS.DROP");
      end
      model.adopt_flags(edge_count, status[1], int'(count));
    endtask

    static task automatic drop_clear_sweep(bit use_status);
      int    actual;
      int    outcome;
      int    results [32];
      int    last;
      int    transitions;
      string text;
      for (int n = 0; n < 32; n++)
        results[n] = -1;
      for (int offset = -4; offset <= 5; offset++) begin
        drop_clear_trial(use_status, offset, actual, outcome);
        if (actual >= -16 && actual < 16)
          results[actual + 16] = outcome;
      end

      // the flag stays cleared up to some offset, and set from there on
      last = -1;
      transitions = 0;
      text = "";
      for (int n = 0; n < 32; n++) begin
        if (results[n] < 0)
          continue;
        text = {text, $sformatf(" %0d:%0d", n - 16, results[n])};
        if (last == 1 && results[n] == 0)
          fail($sformatf("early beat %0d edges after the clear was lost, while an earlier one was kept", n - 16));
        if (last == 0 && results[n] == 1)
          transitions++;
        last = results[n];
      end
      $display("spacing: %0s clear against an early beat, offset:flag after the clear%s",
               use_status ? "STATUS" : "DROP_COUNT", text);
      if (transitions != 1)
        fail("the sweep of an early beat across a clear did not show exactly one change from cleared to kept");
    endtask

    static task automatic test_spacing();
      plan_table(24, 0, 2, FRACTION_RANDOM);
      run_case("spacing irregular", 3, 2, 24, 90, 14, PIXEL_RANDOM, SPACE_IRREGULAR, 2);
      plan_table(16, 0, 1, FRACTION_RANDOM);
      run_case("spacing early beats", 2, 3, 16, 60, 13, PIXEL_RANDOM, SPACE_EARLY, 3);
      run_case("spacing early TLAST", 2, 2, 16, 60, 13, PIXEL_RANDOM, SPACE_EARLY_LAST, 3);
      run_case("spacing early beats, 4 looks", 4, 2, 16, 30, 14, PIXEL_RANDOM, SPACE_EARLY, 2);

      // a clear and an early beat in the same core cycle
      calibrate_writes();
      $display("spacing: writes are accepted %0d and %0d edges after they are offered", write_delay[0], write_delay[1]);
      plan_table(4, 0, 1, FRACTION_RANDOM);
      configure(2, 1, 4, 50, 12);
      load_table(5);
      start_block(3, PIXEL_RANDOM, SPACE_REGULAR);
      model.clear_check = 1'b0;
      drop_clear_sweep(1'b0);
      drop_clear_sweep(1'b1);
      stream_idle(30);
      model.clear_check = 1'b1;
      last_line_with_stop(1, PIXEL_RANDOM, SPACE_REGULAR);
      wait_idle();
      clear_status();

      // saturate DROP_COUNT with beats on every edge during SYNC
      $display("spacing: DROP_COUNT saturation at 65535");
      configure(2, 1, 4, 50, 12);
      write_reg(ADDR_CTRL, 32'h1);
      wait_until_edge(write_accept_edge + 8);
      idle_junk = 1'b0;
      repeat ((65536 + 8) * period / (period - 1) + period)
        stream_cycle(1'b1, make_pixel(PIXEL_RANDOM), 1'b0);
      idle_junk = 1'b1;
      stream_idle(40);
      check_reg(ADDR_DROP_COUNT);
      check_reg(ADDR_STATUS);
      if (model.flags_now().drop_count != 65535)
        fail("the saturation case did not reach 65535 drops");
      write_reg(ADDR_CTRL, 32'h0);
      send_line(3, PIXEL_RANDOM, SPACE_REGULAR);
      send_line(10, PIXEL_RANDOM, SPACE_REGULAR);
      wait_idle();
      clear_status();
      check_reg(ADDR_DROP_COUNT);

      $display("spacing: %0d early beats on even edges, %0d on odd edges", model.early_even, model.early_odd);
      if (model.early_even == 0 || model.early_odd == 0)
        fail("early beats did not land on both core-edge parities");
    endtask

    static task automatic test_short();
      int full;

      // short lines in the middle, first and last place of a group
      plan_table(40, 0, 1, FRACTION_RANDOM);
      full = (largest_index(40) + 2) * 2;
      line_plan = '{full, full / 2, full, full};
      run_case("short middle line", 2, 4, 40, 40, 12, PIXEL_RANDOM, SPACE_REGULAR, 1);
      line_plan = '{full / 3, full, full, full};
      run_case("short first line", 2, 4, 40, 40, 12, PIXEL_RANDOM, SPACE_REGULAR, 1);
      line_plan = '{full, full, full, full / 2, full, full, full, 5};
      run_case("short last line", 2, 4, 40, 40, 12, PIXEL_RANDOM, SPACE_REGULAR, 2);
      line_plan = '{full / 2, full, 1, full + 7, full - 1};
      run_case("short lines, one look", 2, 1, 40, 40, 12, PIXEL_RANDOM, SPACE_REGULAR, 5);
      line_plan = '{full, full, full, full};
      run_case("exact lines", 2, 2, 40, 40, 12, PIXEL_RANDOM, SPACE_REGULAR, 2);

      // a repeated and a decreasing index at 8 range looks
      plan_table(12, 0, 2, FRACTION_RANDOM);
      table_plan[3][19:8] = table_plan[2][19:8];
      table_plan[7][19:8] = table_plan[5][19:8];
      run_case("order, repeated and decreasing index", 8, 2, 12, 3, 14, PIXEL_RANDOM, SPACE_REGULAR, 2);
      if (model.skips == 0)
        fail("order case skipped no entry");

      // the last entry skipped, so every line is short
      plan_table(10, 1, 2, FRACTION_RANDOM);
      table_plan[9][19:8] = table_plan[8][19:8] - 12'd1;
      run_case("order, last entry skipped", 8, 2, 10, 3, 14, PIXEL_RANDOM, SPACE_REGULAR, 1);
    endtask

    // ENABLE cleared offset edges after a boundary whose TLAST beat completes the last column, then table writes
    static task automatic enable_clear_trial(int offset);
      longint      start;
      longint      boundary;
      longint      accepted;
      longint      deadline;
      logic [1:0]  response;
      logic [31:0] data;
      bit          lost;
      bit          stopped;
      int          actual;
      int          next;
      int          refused;
      int          phase;
      string       outcome;

      start_block(3, PIXEL_RANDOM, SPACE_REGULAR);
      start = edge_count + 6;
      boundary = start + 17 * period;
      if ((boundary + offset) % 2 == 0) begin
        start++;
        boundary++;
      end
      fork
        begin
          for (int n = 0; n < 18; n++)
            beat_at(start + n * period, make_pixel(PIXEL_RANDOM), n == 17);
          stream_cycle(1'b0, '0, 1'b0);
        end
        planned_write(ADDR_CTRL, 32'd0, boundary + offset, 1'b1, response, accepted);
      join
      actual = int'(accepted - boundary);

      // write the table back to back, refused until IDLE and accepted from then on
      next = 0;
      refused = 0;
      stopped = 1'b0;
      phase = 1;
      deadline = boundary + latency + 48;
      while (next < 8) begin
        data = {table_plan[next][31:8], 8'($urandom)};
        axi_write(ADDR_TABLE + 12'(4 * next), data, 4'hF, 0, 1'b0, response, accepted, lost);
        if (response == RESP_OKAY) begin
          if (!stopped) begin
            stopped = 1'b1;
            if (phase == 1) begin
              if (actual > 4)
                fail($sformatf("block stopped at the boundary although ENABLE was cleared %0d edges after it", actual));
              else
                model.stop_at_boundary();
              outcome = "stopped at that boundary";
            end else begin
              outcome = "stopped at the next boundary";
            end
          end
          model.apply_write(ADDR_TABLE + 12'(4 * next), data, accepted);
          table_plan[next] = data;
          next++;
        end else begin
          refused++;
          if (stopped)
            fail("table write refused after the block had accepted one");
          if (phase == 1 && edge_count > deadline) begin
            model.keep_running();
            phase = 2;
            send_line(18, PIXEL_RANDOM, SPACE_REGULAR);
            stream_idle(2);
            deadline = model.drain_end + 40;
          end else if (phase == 2 && edge_count > deadline) begin
            fail("table writes still refused after the block should be idle");
            break;
          end
        end
      end
      $display("table: ENABLE cleared %0d edges after a boundary, %s, %0d table writes refused first",
               actual, outcome, refused);
      wait_until_edge(model.drain_end + 2);
      check_reg(ADDR_STATUS);
      read_table(0, 8);
      clear_status();
    endtask

    static task automatic test_table();
      logic [31:0] entry_zero;

      // reload between groups, with a different entry 0 each time
      plan_table(16, 0, 2, FRACTION_RANDOM);
      run_case("table A", 3, 2, 16, 50, 13, PIXEL_RANDOM, SPACE_REGULAR, 1);
      entry_zero = table_plan[0];
      plan_table(16, 1, 2, FRACTION_RANDOM);
      if (table_plan[0] == entry_zero)
        table_plan[0][7:0] = ~table_plan[0][7:0];
      run_case("table B", 3, 2, 16, 50, 13, PIXEL_RANDOM, SPACE_REGULAR, 1);
      table_plan[0][7:0] = table_plan[0][7:0] + 8'd77;
      run_case("table B, new entry 0", 3, 2, 16, 50, 13, PIXEL_RANDOM, SPACE_REGULAR, 1);

      // ENABLE cleared on each of the six cycles after a column-completing TLAST
      calibrate_writes();
      plan_table(8, 0, 1, FRACTION_RANDOM);
      for (int g = 0; g < 8; g++)
        table_plan[g][19:8] = 12'(g);
      configure(2, 1, 8, 100, 13);
      load_table(9);
      for (int offset = 1; offset <= 6; offset++)
        enable_clear_trial(offset);

      // configuration and table accesses while running
      plan_table(20, 0, 2, FRACTION_RANDOM);
      hook_line = 1;
      hook_code = HOOK_CONFIG_WRITES;
      run_case("table, writes while running", 2, 3, 20, 80, 13, PIXEL_RANDOM, SPACE_REGULAR, 1);
    endtask

    static task automatic test_regs();
      longint      write_edge;
      longint      read_edge;
      longint      accepted;
      longint      answered;
      logic [1:0]  response;
      logic [31:0] data;
      bit          lost;
      int          full;
      longint      release_edge;
      int          azimuth_values [7] = '{0, 1, 16, 17, 32, 33, 9};
      int          tile_values [7] = '{0, 1, 256, 257, 512, 513, 100};
      logic [31:0] gain_values [6] = '{0, 255, 256, 511, 32'h8000_0001, 17};
      int          shift_values [6] = '{0, 31, 32, 33, 64, 5};
      logic [11:0] unmapped [7] = '{12'h02C, 12'h030, 12'h100, 12'h3FC, 12'h800, 12'hC00, 12'hFFC};

      $display("regs: reset values");
      check_all_registers();

      $display("regs: read-back and out-of-range writes");
      for (int value = 0; value <= 10; value++) begin
        write_reg(ADDR_RANGE_LOOKS, value);
        check_reg(ADDR_RANGE_LOOKS);
      end
      write_reg(ADDR_RANGE_LOOKS, 32'h102);
      write_reg(ADDR_RANGE_LOOKS, 32'h8000_0003);
      check_reg(ADDR_RANGE_LOOKS);
      foreach (azimuth_values[n]) begin
        write_reg(ADDR_AZIMUTH_LOOKS, azimuth_values[n]);
        check_reg(ADDR_AZIMUTH_LOOKS);
      end
      foreach (tile_values[n]) begin
        write_reg(ADDR_TILE_LENGTH, tile_values[n]);
        check_reg(ADDR_TILE_LENGTH);
      end
      foreach (gain_values[n]) begin
        write_reg(ADDR_GAIN, gain_values[n]);
        check_reg(ADDR_GAIN);
      end
      foreach (shift_values[n]) begin
        write_reg(ADDR_SHIFT, shift_values[n]);
        check_reg(ADDR_SHIFT);
      end

      $display("regs: read-only, unmapped and partial-strobe accesses");
      write_reg(ADDR_ID, 32'h0);
      write_reg(ADDR_PARAMS, 32'hFFFF_FFFF);
      check_reg(ADDR_ID);
      check_reg(ADDR_PARAMS);
      foreach (unmapped[n]) begin
        check_reg(unmapped[n]);
        write_reg(unmapped[n], 32'h1);
      end
      write_reg_strobe(ADDR_GAIN, 32'h3, 4'b0001);
      write_reg_strobe(ADDR_CTRL, 32'h1, 4'b1110);
      write_reg_strobe(ADDR_CTRL, 32'h1, 4'b0000);
      write_reg_strobe(ADDR_TABLE + 12'd8, 32'h1234_5678, 4'b0111);
      write_reg_strobe(ADDR_STATUS, 32'hE, 4'b1000);
      check_reg(ADDR_GAIN);
      check_reg(ADDR_CTRL);
      check_reg(ADDR_STATUS);
      check_reg(ADDR_TABLE + 12'd8);

      $display("regs: table read and write while idle");
      write_reg(ADDR_TABLE + 12'h3FC, 32'hFFFF_FFFF);
      write_reg(ADDR_TABLE + 12'h200, 32'hA5A5_5A5A);
      write_reg(ADDR_TABLE + 12'h204, 32'h0000_0000);
      read_table(255, 1);
      read_table(128, 2);

      $display("regs: a write and a read offered in the same cycle");
      for (int trial = 0; trial < 4; trial++) begin
        logic [11:0] address;
        address = (trial < 2) ? ADDR_GAIN : ADDR_TABLE + 12'(4 * (200 + trial));
        data = $urandom_range(255, 0);
        fork
          begin
            wait_edges(trial % 2);
            axi_write(address, data, 4'hF, 0, 1'b1, response, write_edge, lost);
            if (response != RESP_OKAY)
              fail("write offered with a read got SLVERR");
          end
          begin
            wait_edges(trial % 2);
            axi_read(address, 0, data, response, read_edge, answered, lost);
          end
        join
        if (!(write_edge < read_edge))
          fail($sformatf("read accepted at edge %0d, not after the write at edge %0d", read_edge, write_edge));
        if (!model.check_read(address, read_edge, answered, data, response, text_buffer))
          fail($sformatf("read after a write offered in the same cycle returned 0x%08h, expected %s", data, text_buffer));
      end

      $display("regs: responses held until taken");
      drive.s_axil_bready = 1'b0;
      fork
        axi_write(ADDR_GAIN, 32'd42, 4'hF, 0, 1'b1, response, write_edge, lost);
        begin
          wait_edges(14);
          axi_read(ADDR_GAIN, 0, data, response, read_edge, answered, lost);
        end
        begin
          wait_edges(24);
          drive.s_axil_bready = 1'b1;
          release_edge = edge_count + 1;
        end
      join
      if (read_edge < release_edge)
        fail("read accepted while a write response was still held");
      if (data != 32'd42)
        fail($sformatf("GAIN reads %0d after the held write of 42", data));
      drive.s_axil_rready = 1'b0;
      fork
        axi_read(ADDR_SHIFT, 0, data, response, read_edge, answered, lost);
        begin
          wait_edges(14);
          axi_write(ADDR_SHIFT, 32'd9, 4'hF, 0, 1'b1, response, write_edge, lost);
        end
        begin
          wait_edges(24);
          drive.s_axil_rready = 1'b1;
          release_edge = edge_count + 1;
        end
      join
      if (write_edge < release_edge)
        fail("write accepted while a read response was still held");
      check_reg(ADDR_SHIFT);

      $display("regs: beats while idle are ignored");
      for (int n = 0; n < 12; n++)
        stream_cycle(1'b1, make_pixel(PIXEL_RANDOM), n % 4 == 3);
      stream_idle(40);
      check_reg(ADDR_STATUS);
      check_reg(ADDR_DROP_COUNT);

      $display("regs: ABORT while idle");
      write_reg(ADDR_CTRL, 32'h3);
      check_reg(ADDR_CTRL);
      check_reg(ADDR_STATUS);

      $display("regs: flags and counter, set by traffic and cleared one at a time");
      plan_table(10, 0, 1, FRACTION_RANDOM);
      table_plan[4][19:8] = table_plan[3][19:8];
      full = (largest_index(10) + 2) * 2;
      line_plan = '{full, full / 2};
      hook_line = 0;
      hook_code = HOOK_STATUS_READS;
      run_case_keep_flags("regs traffic", 2, 1, 10, 3, 4, PIXEL_RANDOM, SPACE_EARLY, 2);
      check_reg(ADDR_STATUS);
      check_reg(ADDR_DROP_COUNT);
      check_reg(ADDR_SAT_COUNT);
      if (!model.flags_now().saturation || model.flags_now().saturation_count < 2)
        fail("regs traffic did not saturate two matrices");
      write_reg(ADDR_STATUS, 32'h1);
      check_reg(ADDR_STATUS);
      write_reg(ADDR_STATUS, 32'h2);
      check_reg(ADDR_STATUS);
      check_reg(ADDR_DROP_COUNT);
      write_reg(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
      check_reg(ADDR_DROP_COUNT);
      check_reg(ADDR_SAT_COUNT);
      write_reg(ADDR_STATUS, 32'h4);
      check_reg(ADDR_STATUS);
      write_reg(ADDR_STATUS, 32'h8);
      check_reg(ADDR_STATUS);
      check_reg(ADDR_SAT_COUNT);

      $display("regs: SAT_COUNT and STATUS.SAT cleared one at a time");
      write_reg_strobe(ADDR_SAT_COUNT, 32'h0, 4'b0111);
      write_reg_strobe(ADDR_STATUS, 32'h10, 4'b1110);
      check_reg(ADDR_SAT_COUNT);
      check_reg(ADDR_STATUS);
      write_reg(ADDR_STATUS, 32'hFFFF_FFEF);
      check_reg(ADDR_STATUS);
      check_reg(ADDR_SAT_COUNT + 12'd2);
      write_reg(ADDR_SAT_COUNT + 12'd1, 32'h0000_1234);
      check_reg(ADDR_SAT_COUNT);
      check_reg(ADDR_STATUS);
      write_reg(ADDR_STATUS, 32'h10);
      check_reg(ADDR_STATUS);
      check_reg(ADDR_SAT_COUNT);

      $display("regs: table and configuration while ENABLE is set");
      write_reg(ADDR_CTRL, 32'h1);
      wait_until_edge(write_accept_edge + 8);
      write_reg(ADDR_GAIN, 32'd5);
      write_reg(ADDR_TABLE + 12'd4, 32'h0000_0101);
      write_reg(ADDR_SAT_COUNT, 32'hFFFF_FFFF);
      write_reg(ADDR_STATUS, 32'h10);
      check_reg(ADDR_TABLE + 12'd4);
      check_reg(ADDR_CTRL);
      check_reg(ADDR_SAT_COUNT);
      send_line(3, PIXEL_RANDOM, SPACE_REGULAR);
      last_line_with_stop((largest_index(10) + 2) * 2, PIXEL_RANDOM, SPACE_REGULAR);
      wait_idle();
      read_table(0, 11);
      check_all_registers();
      clear_status();
    endtask

    // Like run_case, but the flags stay for the caller to read
    static task automatic run_case_keep_flags(string name, int range, int azimuth, int tile, int gain_value, int shift_value,
                                              int kind, int spacing, int groups);
      int plan [$];
      int lines;
      plan = line_plan;
      line_plan.delete();
      lines = plan.size();
      $display("%s: R %0d, A %0d, tile %0d, %0d lines", name, range, azimuth, tile, lines);
      configure(range, azimuth, tile, gain_value, shift_value);
      load_table(tile + 1);
      start_block(3, kind, spacing);
      for (int l = 0; l < lines; l++) begin
        if (l == lines - 1)
          last_line_with_stop(plan[l], kind, spacing);
        else if (l == hook_line)
          fork
            send_line(plan[l], kind, spacing);
            hook(hook_code);
          join
        else
          send_line(plan[l], kind, spacing);
      end
      hook_line = -1;
      wait_idle();
      wait_edges(30);
      $display("%s: done, flags drop %0d order %0d short %0d, %0d drops", name, model.flags_now().drop,
               model.flags_now().order, model.flags_now().short_line, model.flags_now().drop_count);
    endtask

    // Saturating traffic, left in mid-line with saturated matrices in flight once SAT_COUNT has been seen counting
    static task automatic saturating_traffic(output int full);
      plan_table(8, 0, 1, FRACTION_RANDOM);
      full = (largest_index(8) + 2) * 2;
      configure(2, 1, 8, 255, 0);
      load_table(9);
      start_block(3, PIXEL_RANDOM, SPACE_REGULAR);
      send_line(full, PIXEL_FULL_RANDOM, SPACE_REGULAR);
      fork
        send_line(full, PIXEL_FULL_RANDOM, SPACE_REGULAR);
        begin
          wait_edges(latency + 4);
          check_reg(ADDR_SAT_COUNT);
          check_reg(ADDR_STATUS);
        end
      join
      send_pixels(full / 2, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1'b0);
      if (model.flags_now().saturation_count == 0)
        fail("no saturated matrix before the reset");
    endtask

    // A reset offset edges after the beat that completes a column on the last line, then a group to show recovery
    static task automatic pipeline_reset_sweep(bit control);
      int     full;
      longint completing;
      plan_table(4, 0, 1, FRACTION_RANDOM);
      full = (largest_index(4) + 2) * 2;
      configure(2, 1, 4, 200, 11);
      load_table(5);
      start_block(3, PIXEL_RANDOM, SPACE_REGULAR);
      for (int offset = 2; offset <= 21; offset += control ? 3 : 1) begin
        send_pixels(6, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1'b0);
        completing = last_sent_edge;
        wait_until_edge(completing + offset - 1);
        if (control) begin
          cfg_reset_pulse(8, 1'b0, FIRST_NONE, '0);
          wait_edges(16);
          check_reg(ADDR_SAT_COUNT);
          check_reg(ADDR_STATUS);
          configure(2, 1, 4, 200, 11);
          start_block(3, PIXEL_RANDOM, SPACE_REGULAR);
        end else begin
          core_reset_pulse(8, FIRST_NONE, '0, '0);
          wait_edges(16);
          check_reg(ADDR_SAT_COUNT);
          check_reg(ADDR_STATUS);
          send_line(3, PIXEL_RANDOM, SPACE_REGULAR);
        end
      end
      last_line_with_stop(full, PIXEL_RANDOM, SPACE_REGULAR);
      wait_idle();
      clear_status();
    endtask

    // A table access offered together with a rst_core_n pulse that starts lead edges later, so that the reset
    // meets the handshake, the core's SRAM access or the response. The synchronized reset is low after edge R + 1
    // for a port reset first sampled at edge R. An access accepted from R + 2 to R + 9 must end with SLVERR,
    // one answered by R + 1 or accepted from R + 10 on with OKAY, and one in between with either.
    static task automatic table_reset_trial(bit write_access, int entry, int lead);
      logic [11:0] address;
      logic [31:0] value;
      logic [31:0] data;
      logic [1:0]  response;
      longint      accepted;
      longint      answered;
      longint      reset_edge;
      bit          lost;
      string       kind;
      int          offset;

      address = ADDR_TABLE + 12'(4 * entry);
      value = $urandom;
      data = '0;
      kind = write_access ? "write" : "read";
      fork
        begin
          if (write_access) begin
            axi_write(address, value, 4'hF, 0, 1'b0, response, accepted, lost);
            answered = edge_count;
          end else begin
            axi_read(address, 0, data, response, accepted, answered, lost);
          end
        end
        begin
          wait_edges(lead);
          reset_edge = edge_count + 1;
          core_reset_pulse(8, FIRST_NONE, '0, '0);
        end
      join
      offset = int'(accepted - reset_edge);
      if (offset >= -8 && offset < 8 && write_access)
        table_reset_write[offset + 8] = 1'b1;
      else if (offset >= -8 && offset < 8)
        table_reset_read[offset + 8] = 1'b1;

      // response against the cycle at which the reset met the access
      if (lost) begin
        fail($sformatf("table %s of entry %0d was lost across rst_core_n", kind, entry));
      end else if (response == RESP_SLVERR && (answered <= reset_edge + 1 || accepted >= reset_edge + 10)) begin
        fail($sformatf("table %s accepted at edge %0d got SLVERR, but the core reset from edge %0d did not meet it",
                       kind, accepted, reset_edge));
      end else if (response == RESP_OKAY && accepted >= reset_edge + 2 && accepted <= reset_edge + 9) begin
        fail($sformatf("table %s accepted at edge %0d, during the core reset from edge %0d, got OKAY", kind, accepted,
                       reset_edge));
      end else if (response != RESP_OKAY && response != RESP_SLVERR) begin
        fail($sformatf("table %s got response %0d", kind, response));
      end

      // effect of the access
      if (write_access && response == RESP_OKAY)
        model.apply_write(address, value, accepted);
      else if (write_access)
        model.table_write_uncertain(entry, value);
      else if (response == RESP_OKAY && !model.table_matches(entry, data))
        fail($sformatf("table read of entry %0d across rst_core_n returned 0x%08h OKAY, expected 0x%08h", entry, data,
                       model.table_word[entry]));
      else if (response == RESP_SLVERR && data != 0)
        fail($sformatf("table read of entry %0d across rst_core_n returned 0x%08h with SLVERR", entry, data));

      // the first access after the reset is served normally
      wait_until_edge(reset_edge + 24);
      read_table(entry, 1);
      check_reg(ADDR_STATUS);
      $display("reset_core: table %s accepted %0d edges after rst_core_n fell, answered %s", kind, offset,
               response_name(response));
    endtask

    // rst_core_n in each core cycle of a table write and of a table read, on both clk_cfg phases
    static task automatic table_reset_sweep();
      for (int kind = 0; kind < 2; kind++)
        for (int phase = 0; phase < 2; phase++)
          for (int lead = 0; lead < 10; lead++) begin
            wait_phase(phase);
            table_reset_trial(kind == 0, 232 + lead, lead);
          end

      // the sweep must place the reset from after the response to the handshake itself
      for (int n = -6; n <= 3; n++) begin
        if (!table_reset_write[n + 8])
          fail($sformatf("no table write was accepted %0d edges after rst_core_n fell", n));
        if (!table_reset_read[n + 8])
          fail($sformatf("no table read was accepted %0d edges after rst_core_n fell", n));
      end
    endtask

    static task automatic test_reset_core();
      logic [31:0] data;
      logic [31:0] value;
      logic [1:0]  response;
      longint      accepted;
      longint      answered;
      longint      marker;
      bit          lost;
      int          full;
      logic [11:0] pending_read;

      // a table write waiting for the core when the core reset comes, with a status read behind it
      $display("reset_core: table write and status read pending across rst_core_n");
      for (int trial = 0; trial < 2; trial++) begin
        value = $urandom;
        pending_read = (trial == 0) ? ADDR_STATUS : ADDR_TABLE + 12'(4 * 205);
        marker = write_accept_edge;
        fork
          begin
            axi_write(ADDR_TABLE + 12'(4 * (200 + trial)), value, 4'hF, 0, 1'b0, response, accepted, lost);
            if (response == RESP_OKAY)
              model.apply_write(ADDR_TABLE + 12'(4 * (200 + trial)), value, accepted);
            else
              model.table_write_uncertain(200 + trial, value);
            $display("reset_core: interrupted table write answered %s", response_name(response));
          end
          begin
            do
              @(negedge clk_core);
            while (write_accept_edge == marker);
            if (trial == 1)
              @(negedge clk_core);
            core_reset_pulse(8, FIRST_NONE, '0, '0);
          end
          begin
            do
              @(negedge clk_core);
            while (write_accept_edge == marker);
            axi_read(pending_read, 0, data, response, accepted, answered, lost);
            if (!model.check_read(pending_read, accepted, answered, data, response, text_buffer))
              fail($sformatf("read of %s waiting across the core reset returned 0x%08h, expected %s",
                             register_name(pending_read), data, text_buffer));
          end
        join
        wait_edges(12);
        read_table(200 + trial, 1);
      end

      // a table read interrupted the same way
      marker = read_accept_edge;
      fork
        begin
          axi_read(ADDR_TABLE + 12'(4 * 210), 0, data, response, accepted, answered, lost);
          if (response == RESP_OKAY && data != model.table_word[210])
            fail($sformatf("interrupted table read returned 0x%08h OKAY, expected 0x%08h", data, model.table_word[210]));
          if (response == RESP_SLVERR && data != 0)
            fail("interrupted table read returned data with SLVERR");
          $display("reset_core: interrupted table read answered %s", response_name(response));
        end
        begin
          do
            @(negedge clk_core);
          while (read_accept_edge == marker);
          core_reset_pulse(8, FIRST_NONE, '0, '0);
        end
      join
      wait_edges(12);

      // the core reset in every cycle of a table access
      $display("reset_core: rst_core_n swept across a table write and a table read");
      table_reset_sweep();

      // the first access after the reset, released on both clk_cfg phases
      for (int phase = 0; phase < 2; phase++) begin
        $display("reset_core: table write in the first clk_cfg cycle after the reset, phase %0d", phase);
        value = $urandom;
        wait_phase(phase);
        core_reset_pulse(8, FIRST_TABLE_WRITE, ADDR_TABLE + 12'(4 * (220 + phase)), value);
        write_complete(ADDR_TABLE + 12'(4 * (220 + phase)), value, 1'b0, response, accepted, lost);
        if (response != RESP_OKAY)
          fail($sformatf("table write in the first cycle after rst_core_n got %s", response_name(response)));
        else
          model.apply_write(ADDR_TABLE + 12'(4 * (220 + phase)), value, accepted);
        read_table(220 + phase, 1);

        $display("reset_core: table read in the first clk_cfg cycle after the reset, phase %0d", phase);
        wait_phase(phase);
        core_reset_pulse(8, FIRST_TABLE_READ, ADDR_TABLE + 12'(4 * (220 + phase)), '0);
        finish_first_read(ADDR_TABLE + 12'(4 * (220 + phase)));

        $display("reset_core: register read in the first clk_cfg cycle after the reset, phase %0d", phase);
        wait_phase(phase);
        core_reset_pulse(8, FIRST_REG_READ, ADDR_GAIN, '0);
        finish_first_read(ADDR_GAIN);
        wait_edges(12);
      end

      // responses already waiting when the core reset comes
      $display("reset_core: a write response and a read response held across rst_core_n");
      for (int trial = 0; trial < 2; trial++) begin
        if (trial == 0)
          drive.s_axil_bready = 1'b0;
        else
          drive.s_axil_rready = 1'b0;
        fork
          begin
            if (trial == 0) begin
              axi_write(ADDR_GAIN, 32'd99, 4'hF, 0, 1'b1, response, accepted, lost);
              if (lost || response != RESP_OKAY)
                fail("a write response held across rst_core_n was not kept");
            end else begin
              read_reg(ADDR_GAIN, data);
            end
          end
          begin
            wait_edges(16);
            core_reset_pulse(8, FIRST_NONE, '0, '0);
            wait_edges(12);
            drive.s_axil_bready = 1'b1;
            drive.s_axil_rready = 1'b1;
          end
        join
      end

      // the core reset at every pipeline stage of a matrix, one core cycle apart
      $display("reset_core: rst_core_n 2 to 21 edges after a column-completing beat");
      pipeline_reset_sweep(1'b0);

      // the core reset in saturating traffic, with SAT_COUNT read in the first clk_cfg cycle after it
      for (int phase = 0; phase < 2; phase++) begin
        $display("reset_core: rst_core_n in saturating traffic, SAT_COUNT read first after it, phase %0d", phase);
        saturating_traffic(full);
        wait_phase(phase);
        core_reset_pulse(8, FIRST_REG_READ, ADDR_SAT_COUNT, '0);
        finish_first_read(ADDR_SAT_COUNT);
        check_reg(ADDR_STATUS);
        send_line(3, PIXEL_FULL_RANDOM, SPACE_REGULAR);
        last_line_with_stop(full, PIXEL_FULL_RANDOM, SPACE_REGULAR);
        wait_idle();
        clear_status();
      end

      // the core reset in mid-traffic with ENABLE set
      $display("reset_core: rst_core_n in the last line of a group, with a status read and a table write pending");
      plan_table(20, 0, 2, FRACTION_RANDOM);
      full = (largest_index(20) + 2) * 3;
      configure(3, 3, 20, 90, 14);
      load_table(21);
      start_block(3, PIXEL_RANDOM, SPACE_REGULAR);
      send_line(full, PIXEL_RANDOM, SPACE_EARLY);
      send_line(full, PIXEL_RANDOM, SPACE_REGULAR);
      send_pixels(full * 2 / 3, PIXEL_RANDOM, SPACE_REGULAR, 1'b0);
      marker = read_accept_edge;
      fork
        begin
          axi_read(ADDR_STATUS, 0, data, response, accepted, answered, lost);
          if (!model.check_read(ADDR_STATUS, accepted, answered, data, response, text_buffer))
            fail($sformatf("status read across the core reset returned 0x%08h, expected %s", data, text_buffer));
        end
        begin
          do
            stream_cycle(1'b0, '0, 1'b0);
          while (read_accept_edge == marker);
          core_reset_pulse(8, FIRST_NONE, '0, '0);
        end
        begin
          do
            @(negedge clk_core);
          while (read_accept_edge == marker);
          axi_write(ADDR_TABLE + 12'd4, 32'h0000_0200, 4'hF, 0, 1'b0, response, accepted, lost);
          if (response != RESP_SLVERR)
            fail("table write while ENABLE is set got OKAY");
        end
      join
      wait_edges(12);
      check_reg(ADDR_CTRL);
      check_reg(ADDR_STATUS);
      check_reg(ADDR_DROP_COUNT);
      check_reg(ADDR_RANGE_LOOKS);
      check_reg(ADDR_GAIN);

      // resynchronize on the next TLAST and finish a group
      $display("reset_core: resynchronizing on the next TLAST");
      send_pixels(full / 3, PIXEL_RANDOM, SPACE_REGULAR, 1'b1);
      send_line(full, PIXEL_RANDOM, SPACE_REGULAR);
      send_line(full, PIXEL_RANDOM, SPACE_REGULAR);
      last_line_with_stop(full, PIXEL_RANDOM, SPACE_REGULAR);
      wait_idle();
      read_table(0, 21);
      read_table(200, 2);
      read_table(210, 1);
      read_table(220, 2);
      clear_status();
      if (model.matrices_seen == 0)
        fail("no matrix after the core reset");
    endtask

    static task automatic test_reset_cfg();
      logic [1:0] response;
      longint     accepted;
      bit         lost;
      int         full;

      for (int phase = 0; phase < 2; phase++) begin
        $display("reset_cfg: rst_cfg_n in mid-line at phase %0d, with a write response held", phase);
        plan_table(24, 0, 2, FRACTION_RANDOM);
        full = (largest_index(24) + 2) * 3;
        configure(3, 2, 24, 7, 3);
        load_table(25);
        start_block(3, PIXEL_RANDOM, SPACE_REGULAR);
        send_line(full, PIXEL_RANDOM, SPACE_EARLY);
        send_pixels(full / 2, PIXEL_RANDOM, SPACE_REGULAR, 1'b0);
        drive.s_axil_bready = 1'b0;
        fork
          axi_write(ADDR_STATUS, 32'h0, 4'hF, 0, 1'b0, response, accepted, lost);
          begin
            wait_edges(12);
            wait_phase(phase);
            cfg_reset_pulse(8, 1'b0, FIRST_REG_READ, ADDR_CTRL);
            drive.s_axil_bready = 1'b1;
            finish_first_read(ADDR_CTRL);
          end
        join
        if (!lost)
          fail("a write response held across rst_cfg_n was not lost");
        wait_edges(16);
        check_all_registers();
        read_table(0, 25);

        $display("reset_cfg: normal traffic after the reset");
        run_case("reset_cfg traffic", 2, 2, 24, 11, 12, PIXEL_RANDOM, SPACE_REGULAR, 1);
      end

      // the control reset in saturating traffic, with SAT_COUNT read in the first clk_cfg cycle after it
      for (int phase = 0; phase < 2; phase++) begin
        $display("reset_cfg: rst_cfg_n in saturating traffic, SAT_COUNT read first after it, phase %0d", phase);
        saturating_traffic(full);
        wait_phase(phase);
        cfg_reset_pulse(8, 1'b0, FIRST_REG_READ, ADDR_SAT_COUNT);
        finish_first_read(ADDR_SAT_COUNT);
        check_reg(ADDR_STATUS);
        wait_edges(16);
        check_all_registers();
      end

      $display("reset_cfg: rst_cfg_n 2 to 20 edges after a column-completing beat");
      pipeline_reset_sweep(1'b1);
    endtask

    // Random configuration, traffic and register activity, left in mid-line
    static task automatic random_activity(output int tile);
      int range;
      int azimuth;
      int full;
      int lines;
      bit done;
      range = $urandom_range(8, 2);
      azimuth = $urandom_range(4, 1);
      tile = $urandom_range(24, 4);
      plan_table(tile, $urandom_range(3, 0), 3, FRACTION_RANDOM);
      full = (largest_index(tile) + 2) * range;
      configure(range, azimuth, tile, $urandom_range(255, 0), $urandom_range(20, 8));
      load_table(tile + 1);
      start_block($urandom_range(6, 1), PIXEL_RANDOM, SPACE_EARLY);
      lines = $urandom_range(2 * azimuth, 1);
      done = 1'b0;
      fork
        begin
          for (int l = 0; l < lines; l++)
            send_line(full + $urandom_range(range, 0) - range / 2, PIXEL_RANDOM,
                      ($urandom_range(1, 0) == 0) ? SPACE_EARLY : SPACE_IRREGULAR);
          send_pixels($urandom_range(full, 1), PIXEL_RANDOM, SPACE_REGULAR, 1'b0);
          done = 1'b1;
        end
        begin
          while (!done) begin
            case ($urandom_range(5, 0))
              0: check_reg(ADDR_STATUS);
              1: check_reg(ADDR_DROP_COUNT);
              2: check_reg(ADDR_CTRL);
              3: write_reg(ADDR_GAIN, $urandom_range(255, 0));
              4: check_reg(ADDR_TABLE + 12'(4 * $urandom_range(255, 0)));
              default: wait_edges($urandom_range(40, 1));
            endcase
          end
        end
      join
    endtask

    static task automatic test_reset_both();
      logic [1:0] response;
      longint     accepted;
      longint     raise_edge;
      longint     target;
      bit         lost;
      int         tile;
      int         control;

      calibrate_writes();
      for (int offset = 0; offset < 4; offset++) begin
        random_activity(tile);
        control = $urandom_range(2, 0);
        raise_edge = edge_count + 4;
        target = raise_edge + write_delay[raise_edge % 2];
        $display("reset_both: both resets asserted in the core cycle after edge h %0s %0d, where h accepts a CTRL write of %0d",
                 (offset == 0) ? "-" : "+", (offset == 0) ? 1 : offset - 1, control);
        fork
          axi_write(ADDR_CTRL, control, 4'hF, raise_edge, 1'b0, response, accepted, lost);
          begin
            wait_until_edge(target - 1 + offset);
            cfg_reset_pulse(8, 1'b1, FIRST_REG_READ, ADDR_ID);
            finish_first_read(ADDR_ID);
          end
        join
        if (accepted != target)
          $display("reset_both: the CTRL write was accepted at edge %0d, planned %0d", accepted, target);
        wait_edges(16);
        check_all_registers();
        read_table(0, tile + 1);

        // normal operation afterwards
        plan_table(12, 0, 2, FRACTION_RANDOM);
        run_case("reset_both traffic", 3, 2, 12, 45, 12, PIXEL_RANDOM, SPACE_REGULAR, 1);
      end
    endtask

    // Abort in the last line of a group, right after a column-completing beat
    static task automatic abort_trial(string name, int lines_before, int pixels_before);
      longint     target;
      longint     accepted;
      logic [1:0] response;
      int         full;
      int         matrices_before;

      full = (largest_index(30) + 2) * 2;
      start_block(3, PIXEL_RANDOM, SPACE_REGULAR);
      for (int l = 0; l < lines_before; l++)
        send_line(full, PIXEL_RANDOM, SPACE_REGULAR);
      send_pixels(pixels_before, PIXEL_RANDOM, SPACE_REGULAR, 1'b0);
      matrices_before = model.matrices_expected;

      // beats right up to the handshake, then none in the open window, then ignored ones
      target = edge_count + 20;
      if (target % 2 == 0)
        target++;
      fork
        planned_write(ADDR_CTRL, 32'h2, target, 1'b1, response, accepted);
        begin
          for (longint e = edge_count + 2; e < target; e += period)
            beat_at(e, make_pixel(PIXEL_RANDOM), 1'b0);
          stream_cycle(1'b0, '0, 1'b0);
        end
      join
      if (accepted != target)
        $display("%s: ABORT accepted at edge %0d, planned %0d", name, accepted, target);
      wait_until_edge(accepted + 4);
      for (int n = 0; n < 30; n++)
        stream_cycle(1'b1, make_pixel(PIXEL_RANDOM), n % 7 == 6);
      stream_idle(1);
      wait_idle();
      check_reg(ADDR_CTRL);
      check_reg(ADDR_DROP_COUNT);
      $display("%s: %0d matrices sent after ABORT from beats accepted before it", name,
               model.matrices_expected - matrices_before);
      clear_status();
    endtask

    static task automatic test_abort();
      longint     accepted;
      longint     boundary;
      logic [1:0] response;
      int         full;

      calibrate_writes();
      plan_table(30, 0, 1, FRACTION_RANDOM);
      full = (largest_index(30) + 2) * 2;
      configure(2, 3, 30, 60, 12);
      load_table(31);
      abort_trial("abort in the last line", 2, full / 2);
      run_case("abort, new start", 2, 3, 30, 60, 12, PIXEL_RANDOM, SPACE_REGULAR, 1);
      abort_trial("abort in the first line", 0, full / 2);
      run_case("abort, new start", 2, 3, 30, 60, 12, PIXEL_RANDOM, SPACE_REGULAR, 1);

      // ENABLE cleared after a boundary stops at the next one
      $display("abort: ENABLE cleared six edges after a group boundary");
      configure(2, 1, 30, 60, 12);
      start_block(3, PIXEL_RANDOM, SPACE_REGULAR);
      send_line(full, PIXEL_RANDOM, SPACE_REGULAR);
      boundary = last_sent_edge;
      fork
        planned_write(ADDR_CTRL, 32'h0, boundary + 6, 1'b1, response, accepted);
        send_line(full, PIXEL_RANDOM, SPACE_REGULAR);
      join
      $display("abort: ENABLE cleared %0d edges after the boundary", accepted - boundary);
      stream_idle(1);
      boundary = last_sent_edge;

      // beats after the stop are ignored, then ENABLE is set again while draining
      for (int n = 0; n < 10; n++)
        stream_cycle(1'b1, make_pixel(PIXEL_RANDOM), n == 9);
      write_reg(ADDR_CTRL, 32'h1);
      if (write_accept_edge > boundary + latency)
        fail("ENABLE was set after the block could have drained");
      wait_until_edge(model.drain_end + 10);
      $display("abort: ENABLE set while draining, started again");
      send_line(3, PIXEL_RANDOM, SPACE_REGULAR);
      send_line(full, PIXEL_RANDOM, SPACE_REGULAR);
      last_line_with_stop(full, PIXEL_RANDOM, SPACE_REGULAR);
      wait_idle();
      clear_status();

      $display("abort: ABORT during SYNC");
      write_reg(ADDR_CTRL, 32'h1);
      wait_until_edge(write_accept_edge + 8);
      send_pixels(4, PIXEL_RANDOM, SPACE_REGULAR, 1'b0);
      stream_idle(6);
      write_reg(ADDR_CTRL, 32'h2);
      wait_until_edge(write_accept_edge + 4);
      for (int n = 0; n < 20; n++)
        stream_cycle(1'b1, make_pixel(PIXEL_RANDOM), n % 5 == 4);
      wait_idle();
      check_reg(ADDR_CTRL);
      check_reg(ADDR_DROP_COUNT);
      clear_status();

      $display("abort: ABORT while idle");
      write_reg(ADDR_CTRL, 32'h2);
      check_reg(ADDR_CTRL);
      check_reg(ADDR_STATUS);
    endtask

    // Output saturation

    // Split value into four squares of at most 511 each
    static function automatic bit four_squares(longint value, output int squares [4]);
      longint rest;
      int     first;
      int     second;
      int     start;
      squares = '{default: 0};
      start = int'($sqrt(real'(value)));
      if (start > 511)
        start = 511;
      for (int a = start; a >= 0; a--) begin
        for (int b = a; b >= 0; b--) begin
          rest = value - longint'(a) * a - longint'(b) * b;
          if (rest < 0)
            continue;
          if (rest > 2 * 511 * 511)
            break;
          if (two_squares(rest, first, second)) begin
            squares = '{a, b, first, second};
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // The pair (in_phase, quadrature) times 1, -1, -j or j, so that x_j conj(x_k) lies on +Re, -Re, +Im or -Im
    static function automatic logic [19:0] turn(int in_phase, int quadrature, int phase);
      case (phase)
        0: return {10'(quadrature), 10'(in_phase)};
        1: return {10'(-quadrature), 10'(-in_phase)};
        2: return {10'(-in_phase), 10'(quadrature)};
        default: return {10'(in_phase), 10'(-quadrature)};
      endcase
    endfunction

    // Magnitude of the output for a product of that magnitude, before saturation
    static function automatic longint rounded_magnitude(longint product, int shift_value);
      if (shift_value == 0)
        return product;
      return (product + (longint'(1) <<< (shift_value - 1))) >>> shift_value;
    endfunction

    // Whether the output of an accumulated value lies outside -32768 to 32767 before saturation
    static function automatic bit outside_range(longint value, int gain_value, int shift_value);
      longint magnitude;
      magnitude = rounded_magnitude(((value < 0) ? -value : value) * gain_value, shift_value);
      return (value < 0) ? magnitude > 32768 : magnitude > 32767;
    endfunction

    // Largest accumulated value that the output does not saturate at this gain and shift
    static function automatic longint largest_unsaturated(int gain_value, int shift_value);
      if (shift_value == 0)
        return 32767 / gain_value;
      return ((longint'(32768) <<< shift_value) - (longint'(1) <<< (shift_value - 1)) - 1) / gain_value;
    endfunction

    // Gain and accumulated value that the output rounds to magnitude, the smallest such value or the largest, so
    // that the product sits within one gain step of a rounding point. The largest value for 32768 must also have
    // its floor at 32768 where a shift of 2 or more allows it, so that only rounding brings -32768.x back inside.
    // A diagonal takes the first gain from 255 down, an off-diagonal the first that leaves it least above the
    // largest unsaturated diagonal.
    static function automatic void saturation_target(longint magnitude, int shift_value, bit diagonal, bit largest,
                                                     output int gain_value, output longint value);
      longint candidate;
      longint excess;
      longint best;
      longint half;
      best = NEVER;
      gain_value = 0;
      value = 0;
      half = (shift_value > 0) ? longint'(1) <<< (shift_value - 1) : 0;
      for (int g = 255; g >= 1; g--) begin
        if (shift_value == 0 && magnitude % g != 0)
          continue;
        if (largest)
          candidate = (((magnitude + 1) <<< shift_value) - half - 1) / g;
        else
          candidate = ((magnitude <<< shift_value) - half + g - 1) / g;
        if (rounded_magnitude(candidate * g, shift_value) != magnitude)
          continue;
        if (largest && magnitude == 32768 && shift_value >= 2 && candidate * g <= (magnitude <<< shift_value))
          continue;
        excess = candidate - largest_unsaturated(g, shift_value);
        if (excess < 1)
          excess = 1;
        if (excess < best) begin
          best = excess;
          gain_value = g;
          value = candidate;
          if (diagonal)
            return;
        end
      end
    endfunction

    // Pixels of one entry at R 3 and fraction 80 over lines lines, six for each line, that sum to value in
    // component and to zero outside its two channels. Columns a and b share two base pixels per line. For an
    // off-diagonal component, channel k carries channel j's pixels turned onto the component's phase, and column
    // b adds the pixel pair (2, 1) or (1, 2), so b - a is 2 in the component and 4 and 1 in the diagonals. At
    // fraction 80 the resampler rounds these to 1 in the component and to 1 and 0 in the diagonals, and the lines
    // alternate which diagonal gains, so the component ends lines / 2 above both diagonals. Pixel data alone
    // keeps |C_jk| at most sqrt(C_jj C_kk), so only this rounding lets an off-diagonal component saturate alone.
    static function automatic bit plan_saturation_entry(int component, longint value, int lines,
                                                        output logic [79:0] pixels [16][6]);
      int          rows [6] = '{0, 0, 0, 1, 1, 2};
      int          columns [6] = '{1, 2, 3, 2, 3, 3};
      int          channel;
      int          partner;
      int          phase;
      int          squares [4];
      longint      total;
      longint      base;
      logic [79:0] pixel;

      for (int l = 0; l < 16; l++)
        for (int slot = 0; slot < 6; slot++)
          pixels[l][slot] = '0;
      phase = 0;
      if (component < 4) begin
        channel = component;
        partner = -1;
        total = value;
      end else begin
        channel = rows[(component - 4) / 2];
        partner = columns[(component - 4) / 2];
        phase = 2 * ((component - 4) % 2) + ((value < 0) ? 1 : 0);
        total = ((value < 0) ? -value : value) - lines;
      end

      for (int l = 0; l < lines; l++) begin
        base = total / lines + ((l < total % lines) ? 1 : 0);
        if (base < 0 || !four_squares(base, squares))
          return 1'b0;
        for (int half = 0; half < 2; half++) begin
          pixel = '0;
          pixel[20 * channel +: 20] = {10'(squares[2 * half + 1]), 10'(squares[2 * half])};
          if (partner >= 0)
            pixel[20 * partner +: 20] = turn(squares[2 * half], squares[2 * half + 1], phase);
          pixels[l][half] = pixel;
          pixels[l][3 + half] = pixel;
        end
        if (partner >= 0) begin
          pixel = '0;
          pixel[20 * channel +: 20] = {10'd0, (l % 2 == 0) ? 10'd2 : 10'd1};
          pixel[20 * partner +: 20] = turn((l % 2 == 0) ? 1 : 2, 0, phase);
          pixels[l][5] = pixel;
        end
      end
      return 1'b1;
    endfunction

    // Azimuth sum of an entry planned at fraction 80
    static function automatic void entry_sum(logic [79:0] pixels [16][6], int lines, output longint sum [16]);
      longint column_a [16];
      longint column_b [16];
      longint component [16];
      sum = '{default: 0};
      for (int l = 0; l < lines; l++) begin
        column_a = '{default: 0};
        column_b = '{default: 0};
        for (int slot = 0; slot < 3; slot++) begin
          covariance(pixels[l][slot], component);
          foreach (component[c])
            column_a[c] += component[c];
          covariance(pixels[l][3 + slot], component);
          foreach (component[c])
            column_b[c] += component[c];
        end
        foreach (sum[c])
          sum[c] += resample(column_a[c], column_b[c], 80);
      end
    endfunction

    // Check a planned entry: component at value, every other component inside the output range
    static function automatic bit check_saturation_entry(string name, logic [79:0] pixels [16][6], int lines,
                                                         int component, longint value, int gain_value,
                                                         int shift_value, bit saturating);
      longint sum [16];
      entry_sum(pixels, lines, sum);
      if (sum[component] != value || outside_range(sum[component], gain_value, shift_value) != saturating) begin
        fail($sformatf("%s: planned pixels give %0d in component %0d instead of %0d", name, sum[component], component,
                       value));
        return 1'b0;
      end
      for (int c = 0; c < 16; c++)
        if (c != component && outside_range(sum[c], gain_value, shift_value)) begin
          fail($sformatf("%s: planned pixels give %0d in component %0d, which saturates too", name, sum[c], c));
          return 1'b0;
        end
      return 1'b1;
    endfunction

    // One matrix with component at value, in a group of its own, and the SAT_COUNT it must leave
    static task automatic component_case(string name, int component, int gain_value, int shift_value, longint value,
                                         bit saturating);
      logic [79:0] pixels [16][6];
      longint      excess;
      int          lines;

      lines = 1;
      if (component >= 4) begin
        excess = ((value < 0) ? -value : value) - largest_unsaturated(gain_value, shift_value);
        lines = (excess < 1) ? 2 : 2 * int'(excess);
      end
      if (lines > 16 || !plan_saturation_entry(component, value, lines, pixels)) begin
        fail($sformatf("%s: no pixels found for %0d in component %0d", name, value, component));
        return;
      end
      if (!check_saturation_entry(name, pixels, lines, component, value, gain_value, shift_value, saturating))
        return;

      table_plan[0] = {12'($urandom), 12'd0, 8'd80};
      for (int l = 0; l < lines; l++) begin
        line_plan.push_back(6);
        for (int slot = 0; slot < 6; slot++)
          pixel_plan.push_back(pixels[l][slot]);
      end
      run_case(name, 3, lines, 1, gain_value, shift_value, PIXEL_PLANNED, SPACE_REGULAR, 1, saturating ? 1 : 0);
      pixel_plan.delete();
    endtask

    // Every component alone at 32767 and 32768, and the off-diagonals at -32768 and -32769, with shift 0 and
    // with a shift of 2 to 6. Diagonal components are never negative.
    static task automatic component_sweep();
      longint targets [4] = '{32767, 32768, -32768, -32769};
      longint target;
      longint magnitude;
      longint value;
      int     component;
      int     gain_value;
      int     shift_value;
      bit     saturating;
      int     cases;
      int     saturated;
      cases = 0;
      saturated = 0;

      // one flat loop without continue, because Verilator 5.046 loses updates to these counters made inside
      // nested loops or after a continue once the loop body waits
      for (int n = 0; n < 128; n++) begin
        component = n / 8;
        shift_value = (n % 8 < 4) ? 0 : 2 + component % 5;
        target = targets[n % 4];
        if (component >= 4 || target > 0) begin
          magnitude = (target < 0) ? -target : target;
          saturating = target > 32767 || target < -32768;
          saturation_target(magnitude, shift_value, component < 4, !saturating, gain_value, value);
          component_case($sformatf("saturation component %0d at %0d, gain %0d, shift %0d", component, target,
                                   gain_value, shift_value),
                         component, gain_value, shift_value, (target < 0) ? -value : value, saturating);
          cases++;
          saturated += saturating ? 1 : 0;
        end
      end
      $display("saturation: %0d single-component cases, %0d of them saturating", cases, saturated);
    endtask

    // Saturated and unsaturated matrices in one group, 12 edges apart, then alternating every 4 edges
    static task automatic mixed_groups();
      int          components [12] = '{9, 12, 2, 13, 5, 15, 8, 0, 11, 14, 4, 10};
      longint      values [12] = '{-32769, 32767, 32768, -32768, 32768, 32768, 32767, 32767, -32769, -32768, -32769,
                                   32768};
      logic [79:0] pixels [16][6];
      logic [79:0] entries [12][16][6];
      logic [79:0] pixel;
      int          squares [4];
      int          expected;
      bit          saturating;

      expected = 0;
      for (int g = 0; g < 12; g++) begin
        saturating = values[g] > 32767 || values[g] < -32768;
        expected += saturating ? 1 : 0;
        if (!plan_saturation_entry(components[g], values[g], 4, pixels)
            || !check_saturation_entry($sformatf("saturation mixed entry %0d", g), pixels, 4, components[g], values[g],
                                       1, 0, saturating))
          return;
        entries[g] = pixels;
        table_plan[g] = {12'($urandom), 12'(2 * g), 8'd80};
      end
      for (int l = 0; l < 4; l++) begin
        line_plan.push_back(72);
        for (int g = 0; g < 12; g++)
          for (int slot = 0; slot < 6; slot++)
            pixel_plan.push_back(entries[g][l][slot]);
      end
      run_case("saturation mixed, 12 edges apart", 3, 4, 12, 1, 0, PIXEL_PLANNED, SPACE_REGULAR, 1, expected);
      pixel_plan.delete();

      // fraction 0 passes column g unchanged, so a diagonal at 32768 and one at 32767 alternate
      expected = 0;
      for (int g = 0; g <= 16; g++) begin
        table_plan[g] = {12'($urandom), 12'(g), 8'd0};
        void'(four_squares((g % 2 == 0) ? 32768 : 32767, squares));
        for (int half = 0; half < 2; half++) begin
          pixel = '0;
          pixel[20 * (g % 4) +: 20] = {10'(squares[2 * half + 1]), 10'(squares[2 * half])};
          pixel_plan.push_back(pixel);
        end
        expected += (g % 2 == 0 && g < 16) ? 1 : 0;
      end
      line_plan.push_back(34);
      run_case("saturation mixed, 4 edges apart", 2, 1, 16, 1, 0, PIXEL_PLANNED, SPACE_REGULAR, 1, expected);
      pixel_plan.delete();
    endtask

    // A clear accepted at a planned edge, with beat 1 of a saturated matrix offset edges after its handshake
    static task automatic saturation_clear_trial(bit use_status, int offset, output int actual, output int outcome);
      longint      target;
      longint      accepted;
      longint      completing;
      logic [1:0]  response;
      logic [31:0] count;
      logic [31:0] status;
      longint      low;
      longint      high;
      bit          lost;
      int          count_before;

      count_before = model.flags_now().saturation_count;
      target = edge_count + 70;
      if (target % 2 == 0)
        target++;
      completing = target + offset - latency - 1;
      fork
        planned_write(use_status ? ADDR_STATUS : ADDR_SAT_COUNT, use_status ? 32'h10 : 32'h0, target, 1'b1,
                      response, accepted);
        begin
          for (int n = 0; n < 4; n++)
            beat_at(completing - period * (3 - n), make_pixel(PIXEL_FULL_RANDOM), n == 3);
          stream_cycle(1'b0, '0, 1'b0);
        end
      join
      if (response != RESP_OKAY)
        fail($sformatf("%s write while running got %s", use_status ? "STATUS" : "SAT_COUNT", response_name(response)));
      actual = int'(completing + latency + 1 - accepted);
      wait_edges(40);
      axi_read(ADDR_SAT_COUNT, 0, count, response, low, high, lost);
      axi_read(ADDR_STATUS, 0, status, response, low, high, lost);
      if (use_status) begin
        outcome = status[4];
        if (count != count_before + 1)
          fail($sformatf("SAT_COUNT %0d after a STATUS clear and one saturated matrix, expected %0d", count,
                         count_before + 1));
      end else begin
        outcome = int'(count);
        if (count > 1)
          fail($sformatf("SAT_COUNT %0d after a clear and one saturated matrix", count));
        if (!status[4])
          fail("a SAT_COUNT write cleared STATUS.SAT");
      end
      model.adopt_saturation(edge_count, status[4], int'(count));
    endtask

    // Beat 1 of a saturated matrix swept from 4 edges before to 9 edges after a clear's handshake
    static task automatic saturation_clear_sweep(bit use_status, output int turn_offset);
      int    actual;
      int    outcome;
      int    results [32];
      int    last;
      int    transitions;
      string text;
      for (int n = 0; n < 32; n++)
        results[n] = -1;
      for (int offset = -4; offset <= 9; offset++) begin
        saturation_clear_trial(use_status, offset, actual, outcome);
        if (actual >= -16 && actual < 16)
          results[actual + 16] = outcome;
      end

      // cleared up to some offset and kept from there on, never lost in between
      last = -1;
      transitions = 0;
      turn_offset = -100;
      text = "";
      for (int n = 0; n < 32; n++) begin
        if (results[n] < 0)
          continue;
        text = {text, $sformatf(" %0d:%0d", n - 16, results[n])};
        if (last == 1 && results[n] == 0)
          fail($sformatf("saturated matrix %0d edges after the clear was lost, while an earlier one was kept", n - 16));
        if (last == 0 && results[n] == 1) begin
          transitions++;
          turn_offset = n - 16;
        end
        last = results[n];
      end
      $display("saturation: %0s clear against a saturated matrix, offset of beat 1:%0s after the clear%s",
               use_status ? "STATUS" : "SAT_COUNT", use_status ? "SAT" : "SAT_COUNT", text);
      if (transitions != 1)
        fail("the sweep of a saturated matrix across a clear did not show exactly one change from cleared to kept");
    endtask

    static task automatic test_saturation();
      int          full;
      int          status_turn;
      int          count_turn;
      logic [31:0] count;
      longint      started;

      $display("saturation: each component alone at the output limits");
      component_sweep();

      $display("saturation: values that rounding takes across the limit or back inside it");
      component_case("saturation p = 65535, shift 1", 1, 255, 1, 257, 1'b1);
      component_case("saturation p = 65534, shift 1", 3, 2, 1, 32767, 1'b0);
      component_case("saturation p = 65535, shift 1, off-diagonal", 6, 1, 1, 65535, 1'b1);
      component_case("saturation p = -131073, shift 2", 10, 3, 2, -43691, 1'b0);
      component_case("saturation p = -131074, shift 2", 15, 2, 2, -65537, 1'b1);

      $display("saturation: gain 0 on full-scale pixels");
      plan_table(16, 0, 1, FRACTION_RANDOM);
      run_case("saturation gain 0", 8, 4, 16, 0, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 0);

      $display("saturation: saturated and unsaturated matrices back to back");
      mixed_groups();

      // the filler right after a saturated matrix, two edges after it, alone, and after a short middle line
      $display("saturation: filler after a short last line");
      plan_table(6, 0, 1, FRACTION_RANDOM);
      full = (largest_index(6) + 2) * 2;
      line_plan = '{full, 8};
      run_case("saturation filler next to the last matrix", 2, 2, 6, 255, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 3);
      line_plan = '{full, 9};
      run_case("saturation filler one pixel later", 2, 2, 6, 255, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 3);
      line_plan = '{full, 3};
      run_case("saturation filler alone", 2, 2, 6, 255, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 0);
      line_plan = '{full, full / 2, full, 1};
      run_case("saturation filler after one pixel", 2, 2, 6, 255, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 2);

      // clears while running, with the saturated matrix around the clear pulse
      $display("saturation: STATUS.SAT and SAT_COUNT clears against a saturated matrix");
      calibrate_writes();
      table_plan[0] = {12'($urandom), 12'd0, 8'($urandom)};
      configure(2, 1, 1, 255, 0);
      load_table(2);
      start_block(3, PIXEL_RANDOM, SPACE_REGULAR);
      send_line(4, PIXEL_FULL_RANDOM, SPACE_REGULAR);
      stream_idle(40);
      model.clear_check = 1'b0;
      saturation_clear_sweep(1'b1, status_turn);
      saturation_clear_sweep(1'b0, count_turn);
      model.clear_check = 1'b1;

      // both writes reach the core as one clear pulse each, through the same crossing
      if (status_turn != count_turn)
        fail($sformatf("a saturated matrix survives a STATUS clear from %0d edges after its handshake, %s %0d",
                       status_turn, "but a SAT_COUNT clear only from", count_turn));
      last_line_with_stop(4, PIXEL_FULL_RANDOM, SPACE_REGULAR);
      wait_idle();
      wait_edges(FLAG_SLACK);
      check_reg(ADDR_SAT_COUNT);
      check_reg(ADDR_STATUS);
      clear_status();

      // one matrix every 4 edges, the fastest that the input allows: 256 per line of 514 pixels
      $display("saturation: SAT_COUNT counting to 65535 and holding");
      plan_table(256, 0, 1, FRACTION_RANDOM);
      full = (largest_index(256) + 2) * 2;
      for (int l = 0; l < 257; l++)
        line_plan.push_back(full);
      hook_line = 128;
      hook_code = HOOK_SATURATION;
      started = edge_count;
      idle_junk = 1'b0;
      run_case("saturation count", 2, 1, 256, 1, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 65535);
      idle_junk = 1'b1;
      $display("saturation: %0d edges to saturate SAT_COUNT", edge_count - started);
      read_reg(ADDR_SAT_COUNT, count);
      if (count != 0)
        fail($sformatf("SAT_COUNT reads %0d after a clear at 65535", count));
      plan_table(4, 0, 1, FRACTION_RANDOM);
      run_case("saturation count after the clear", 2, 1, 4, 1, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 4);
    endtask

  endclass

  // Apply the planned inputs an eighth of a period after each negedge, and hold every beat for one edge only
  always @(negedge clk_core) begin
    #(period_ns / 8.0);
    rst_core_n = drive.rst_core_n;
    rst_cfg_n = drive.rst_cfg_n;
    s_axis_tvalid = drive.s_axis_tvalid;
    s_axis_tdata = drive.s_axis_tdata;
    s_axis_tlast = drive.s_axis_tlast;
    s_axil_awvalid = drive.s_axil_awvalid;
    s_axil_awaddr = drive.s_axil_awaddr;
    s_axil_wvalid = drive.s_axil_wvalid;
    s_axil_wdata = drive.s_axil_wdata;
    s_axil_wstrb = drive.s_axil_wstrb;
    s_axil_bready = drive.s_axil_bready;
    s_axil_arvalid = drive.s_axil_arvalid;
    s_axil_araddr = drive.s_axil_araddr;
    s_axil_rready = drive.s_axil_rready;
    drive.s_axis_tvalid = 1'b0;
    drive.s_axis_tdata = idle_junk ? {16'($urandom), $urandom, $urandom} : '0;
    drive.s_axis_tlast = idle_junk ? 1'($urandom) : 1'b0;
  end

  // Main sequence

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pmr_bench::wait_edges(1);
    $display("pmr_tb: test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);

    pmr_bench::initial_reset();
    pmr_bench::read_build();
    $display("pmr_tb: loading the ground table");
    pmr_bench::plan_table(256, 0, 1, FRACTION_RANDOM);
    pmr_bench::load_table(256);

    case (test_name)
      "workload":   pmr_bench::test_workload();
      "looks":      pmr_bench::test_looks();
      "spacing":    pmr_bench::test_spacing();
      "short":      pmr_bench::test_short();
      "table":      pmr_bench::test_table();
      "regs":       pmr_bench::test_regs();
      "reset_core": pmr_bench::test_reset_core();
      "reset_cfg":  pmr_bench::test_reset_cfg();
      "reset_both": pmr_bench::test_reset_both();
      "abort":      pmr_bench::test_abort();
      "saturation": pmr_bench::test_saturation();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    pmr_bench::wait_edges(latency + 10);
    if (model.pending_beats() != 0)
      fail($sformatf("%0d expected output beats never came", model.pending_beats()));
    finish_run();
  end

endmodule
