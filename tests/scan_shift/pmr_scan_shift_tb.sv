// Scan shift check of the final netlist
//
// Holds scan_mode and scan_en high and both resets inactive, drives both
// clocks from one 40 ns edge as the tester does, and shifts a random
// sequence through all eight chains at once. Each chain must return its
// sequence on scan_out delayed by exactly its length in flip-flops (from
// +len0 .. +len7), with no unknown bit once the sequence has filled it.
`timescale 1ns/10ps
module pmr_scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MAX_LEN = 4096;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Unused outputs
  wire m_axis_tvalid, m_axis_tlast;
  wire [127:0] m_axis_tdata;
  wire s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  wire [1:0] s_axil_bresp, s_axil_rresp;
  wire [31:0] s_axil_rdata;

  pmr dut (
    .clk_core(clk), .clk_cfg(clk), .rst_core_n(1'b1), .rst_cfg_n(1'b1),
    .s_axis_tvalid(1'b0), .s_axis_tdata(80'd0), .s_axis_tlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tdata(m_axis_tdata), .m_axis_tlast(m_axis_tlast),
    .s_axil_awvalid(1'b0), .s_axil_awready(s_axil_awready), .s_axil_awaddr(12'd0),
    .s_axil_wvalid(1'b0), .s_axil_wready(s_axil_wready), .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(1'b0),
    .s_axil_bresp(s_axil_bresp), .s_axil_arvalid(1'b0), .s_axil_arready(s_axil_arready),
    .s_axil_araddr(12'd0), .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(1'b0),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #20 clk = ~clk;

  int len [CHAINS];
  bit pattern [CHAINS][2*MAX_LEN+64];
  int errors = 0;
  int unknown = 0;
  int cycles;
  int longest;
  int seed;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string arg;
      int value;
      arg = $sformatf("len%0d=%%d", c);
      if (!$value$plusargs(arg, value)) begin
        $display("scan_shift: FAIL: no length given for chain %0d", c);
        $finish;
      end
      len[c] = value;
      if (len[c] < 1 || len[c] > MAX_LEN) begin
        $display("scan_shift: FAIL: chain %0d length %0d is out of range", c, len[c]);
        $finish;
      end
      if (len[c] > longest) longest = len[c];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cycles = 2 * longest + 32;
    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < cycles; t++)
        pattern[c][t] = $random(seed);

    // Drive each bit after the falling edge, compare just before the rising one
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][t];
      #19;
      for (int c = 0; c < CHAINS; c++) begin
        int shifted;
        shifted = t - len[c];
        if (shifted >= 0) begin
          if (scan_out[c] === 1'bx || scan_out[c] === 1'bz) begin
            if (unknown < 10)
              $display("scan_shift: chain %0d cycle %0d: scan_out is unknown", c, t);
            unknown++;
          end else if (scan_out[c] !== pattern[c][shifted]) begin
            if (errors < 10)
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", c, t,
                       scan_out[c], pattern[c][shifted]);
            errors++;
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("scan_shift: chain %0d: %0d flip-flops", c, len[c]);
    if (errors == 0 && unknown == 0)
      $display("scan_shift: PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("scan_shift: FAIL: %0d wrong and %0d unknown bits", errors, unknown);
    $finish;
  end
endmodule
