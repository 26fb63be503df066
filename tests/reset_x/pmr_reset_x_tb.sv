// Four-state reset check
`timescale 1ns / 1ps

module pmr_reset_x_tb;

  localparam real CORE_HALF_NS  = 7.2727 / 2.0;
  localparam real CFG_PERIOD_NS = 14.5454;
  localparam int  RESET_CYCLES  = 4;
  localparam int  SETTLE_CYCLES = 3;
  localparam int  QUIET_EDGES   = 200;
  localparam int  WAIT_LIMIT    = 50;
  localparam int  OUTPUTS       = 12;

  logic         clk_core = 1'b0;
  logic         clk_cfg  = 1'b0;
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

  pmr u_dut (.*);

  // Toggle clk_cfg at each clk_core rising edge to keep the clocks edge-aligned
  always begin
    #(CORE_HALF_NS);
    clk_core = 1'b1;
    clk_cfg  = ~clk_cfg;
    #(CORE_HALF_NS);
    clk_core = 1'b0;
  end

  // Watch the control outputs
  string   output_name [OUTPUTS];
  int      first_edge [OUTPUTS];
  realtime first_time [OUTPUTS];
  string   first_value [OUTPUTS];
  logic    [OUTPUTS-1:0] unknown_now;
  logic    checking = 1'b0;
  int      core_edge = 0;
  int      release_edge = 0;
  int      check_start_edge = 0;
  logic [31:0] expected_id;
  int      errors = 0;

  initial begin
    output_name[0]  = "m_axis_tvalid";
    output_name[1]  = "m_axis_tlast";
    output_name[2]  = "s_axil_awready";
    output_name[3]  = "s_axil_wready";
    output_name[4]  = "s_axil_bvalid";
    output_name[5]  = "s_axil_bresp";
    output_name[6]  = "s_axil_arready";
    output_name[7]  = "s_axil_rvalid";
    output_name[8]  = "s_axil_rresp";
    output_name[9]  = "m_axis_tdata";
    output_name[10] = "s_axil_rdata";
    output_name[11] = "scan_out";
    for (int i = 0; i < OUTPUTS; i++) begin
      first_edge[i] = -1;
    end
  end

  always_comb begin
    unknown_now = {$isunknown(scan_out),       $isunknown(s_axil_rdata),
                   $isunknown(m_axis_tdata),   $isunknown(s_axil_rresp),
                   $isunknown(s_axil_rvalid),  $isunknown(s_axil_arready),
                   $isunknown(s_axil_bresp),   $isunknown(s_axil_bvalid),
                   $isunknown(s_axil_wready),  $isunknown(s_axil_awready),
                   $isunknown(m_axis_tlast),   $isunknown(m_axis_tvalid)};
  end

  function automatic string value_of(int index);
    case (index)
      0:       return $sformatf("%b", m_axis_tvalid);
      1:       return $sformatf("%b", m_axis_tlast);
      2:       return $sformatf("%b", s_axil_awready);
      3:       return $sformatf("%b", s_axil_wready);
      4:       return $sformatf("%b", s_axil_bvalid);
      5:       return $sformatf("%b", s_axil_bresp);
      6:       return $sformatf("%b", s_axil_arready);
      7:       return $sformatf("%b", s_axil_rvalid);
      8:       return $sformatf("%b", s_axil_rresp);
      9:       return $sformatf("%h", m_axis_tdata);
      10:      return $sformatf("%h", s_axil_rdata);
      default: return $sformatf("%b", scan_out);
    endcase
  endfunction

  // Sample at each core edge, as a receiving flip-flop would
  always @(posedge clk_core) begin
    core_edge++;
    if (checking) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown_now[i] && first_edge[i] < 0) begin
          first_edge[i]  = core_edge;
          first_time[i]  = $realtime;
          first_value[i] = value_of(i);
          $display("reset_x: %s unknown at core edge %0d (%0.3f ns, edge %0d after release), value %s",
                   output_name[i], core_edge, $realtime, core_edge - release_edge, first_value[i]);
        end
      end
    end
  end

  // Register access on the control port
  function automatic logic handshake(input int which);
    case (which)
      0:       return s_axil_arready;
      1:       return s_axil_rvalid;
      2:       return s_axil_awready;
      default: return s_axil_bvalid;
    endcase
  endfunction

  task automatic wait_cfg(input int which);
    string names [4] = '{"s_axil_arready", "s_axil_rvalid", "s_axil_awready", "s_axil_bvalid"};
    int    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (handshake(which) !== 1'b1 && cycles < WAIT_LIMIT);
    if (handshake(which) !== 1'b1) begin
      $display("reset_x: ERROR %s not seen within %0d clk_cfg cycles (last value %b)",
               names[which], WAIT_LIMIT, handshake(which));
      errors++;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge clk_cfg);
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready  <= 1'b1;
    wait_cfg(0);
    s_axil_arvalid <= 1'b0;
    s_axil_araddr  <= '0;
    wait_cfg(1);
    data     = s_axil_rdata;
    response = s_axil_rresp;
    s_axil_rready <= 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(posedge clk_cfg);
    s_axil_awaddr  <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata   <= data;
    s_axil_wstrb   <= 4'hF;
    s_axil_wvalid  <= 1'b1;
    s_axil_bready  <= 1'b1;
    wait_cfg(2);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    s_axil_awaddr  <= '0;
    s_axil_wdata   <= '0;
    wait_cfg(3);
    response = s_axil_bresp;
    s_axil_bready <= 1'b0;
  endtask

  task automatic expect_read(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    read_register(address, data, response);
    $display("reset_x: read %s (0x%03h) = 0x%08h, rresp %b", name, address, data, response);
    if (data !== expected || response !== 2'b00) begin
      $display("reset_x: ERROR %s read 0x%08h with rresp %b, expected 0x%08h with OKAY", name, data, response, expected);
      errors++;
    end
  endtask

  // Run the sequence
  initial begin
    logic [1:0] response;
    int unknown_outputs;
    int noted_outputs;

    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = 'x;
    s_axis_tlast   = 1'bx;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;
    rst_core_n     = 1'b0;
    rst_cfg_n      = 1'b0;
    $display("reset_x: both resets asserted at 0 ns for %0d clk_cfg cycles", RESET_CYCLES);

    #(RESET_CYCLES * CFG_PERIOD_NS);
    rst_core_n   = 1'b1;
    rst_cfg_n    = 1'b1;
    release_edge = core_edge;
    $display("reset_x: resets released at %0.3f ns, after core edge %0d", $realtime, core_edge);

    #(SETTLE_CYCLES * CFG_PERIOD_NS);
    checking         = 1'b1;
    check_start_edge = core_edge + 1;
    $display("reset_x: checking outputs from %0.3f ns, core edge %0d on", $realtime, check_start_edge);

    repeat (QUIET_EDGES) @(posedge clk_core);
    $display("reset_x: %0d idle core edges checked, core edge %0d", QUIET_EDGES, core_edge);

    // Read ID, then write and read back RANGE_LOOKS
    // The block answers ID 0x504D5202; +id=HEX expects another
    if (!$value$plusargs("id=%h", expected_id)) begin
      expected_id = 32'h504D5202;
    end
    expect_read("ID", 12'h000, expected_id);
    write_register(12'h010, 32'd5, response);
    $display("reset_x: write RANGE_LOOKS (0x010) = 5, bresp %b", response);
    if (response !== 2'b00) begin
      $display("reset_x: ERROR RANGE_LOOKS write answered bresp %b, expected OKAY", response);
      errors++;
    end
    expect_read("RANGE_LOOKS", 12'h010, 32'd5);

    repeat (20) @(posedge clk_core);
    checking = 1'b0;
    $display("reset_x: checked core edges %0d to %0d", check_start_edge, core_edge);

    // Report each unknown output once
    unknown_outputs = 0;
    noted_outputs = 0;
    // In a stitched netlist scan_out is the Q of each chain's last
    // flip-flop, a datapath register without reset: +scan_out_free reports
    // it without counting it, since it is scan data, not a control output.
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_edge[i] >= 0 && i == 11 && $test$plusargs("scan_out_free")) begin
        $display("reset_x: note: scan_out unknown from core edge %0d (scan data from flip-flops without reset), not counted",
                 first_edge[i]);
        noted_outputs++;
      end else if (first_edge[i] >= 0) begin
        unknown_outputs++;
        $display("reset_x: X %-14s first at core edge %0d (%0.3f ns), value %s",
                 output_name[i], first_edge[i], first_time[i], first_value[i]);
      end
    end
    if (unknown_outputs == 0 && errors == 0) begin
      $display("reset_x: PASS (%0d outputs known on every core edge, register access correct)",
               OUTPUTS - noted_outputs);
    end else begin
      $display("reset_x: FAIL (%0d outputs unknown, %0d access errors)", unknown_outputs, errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20us;
    $display("reset_x: FAIL (bench watchdog at %0t)", $realtime);
    $finish;
  end

endmodule
