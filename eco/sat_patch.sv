// Release 1.3 saturation patch
module pmr_sat_patch (
  input  logic             clk_core,
  input  logic             clk_cfg,
  input  logic [7:0]       round_clk,
  input  logic             scan_en,
  input  logic             core_rst_n,
  input  logic             cfg_rst_n,

  input  logic [7:0][35:16] lane_stage,
  input  logic [7:0]       lane_shift4,
  input  logic [7:0]       lane_carry,
  input  logic [7:0]       lane_window15,
  input  logic [7:0]       lane_in_range,
  input  logic             round_valid,
  input  logic             multiply_high,

  input  logic             write_ready,
  input  logic             read_ready,
  input  logic             awvalid,
  input  logic             wvalid,
  input  logic             arvalid,
  input  logic [3:0]       wstrb,
  input  logic [11:2]      awaddr,
  input  logic [11:2]      araddr,
  input  logic             wdata4,
  input  logic [15:0]      rdata_d,
  input  logic             read_error_d,
  input  logic             write_error_d,

  output logic [15:0]      rdata_next,
  output logic             read_error_next,
  output logic             write_error_next
);

  // Lane flags
  // The shifter's last stage moves by 16 when SHIFT[4] is set, so bits 35 to 16 of the shifted
  // product are bits 35 to 32 of its input then, and bits 35 to 16 otherwise.
  logic [7:0] upper_ones;
  logic [7:0] lane_saturated;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    logic overflow;

    always_ff @(posedge round_clk[lane]) begin
      upper_ones[lane] <= lane_shift4[lane] ? &lane_stage[lane][35:32] : &lane_stage[lane][35:16];
    end

    assign overflow = lane_carry[lane] && !lane_window15[lane];

    always_ff @(posedge clk_core) begin
      lane_saturated[lane] <= lane_in_range[lane] ? overflow : !(upper_ones[lane] && overflow);
    end
  end

  // Matrix event with beat 1 in the output registers
  logic add_high;
  logic round_high;
  logic sent_valid;
  logic sent_high;
  logic beat_saturated;
  logic first_saturated;
  logic saturation;

  always_ff @(posedge clk_core) begin
    add_high   <= multiply_high;
    round_high <= add_high;
    sent_valid <= core_rst_n && round_valid;
    sent_high  <= round_high;
  end

  assign beat_saturated = |lane_saturated;

  always_ff @(posedge clk_core) begin
    first_saturated <= sent_valid && !sent_high && beat_saturated;
  end

  assign saturation = sent_valid && sent_high && (beat_saturated || first_saturated);

  // Control port decode
  logic write_accept;
  logic read_accept;
  logic write_full;
  logic write_status;
  logic write_sat_count;
  logic read_id;
  logic read_status;
  logic read_sat_count;

  assign write_accept    = write_ready && cfg_rst_n && awvalid && wvalid;
  assign read_accept     = read_ready && cfg_rst_n && arvalid;
  assign write_full      = write_accept && wstrb == 4'hF;
  assign write_status    = write_full && awaddr == 10'h002;
  assign write_sat_count = write_full && awaddr == 10'h00A;
  assign read_id         = read_accept && araddr == 10'h000;
  assign read_status     = read_accept && araddr == 10'h002;
  assign read_sat_count  = read_accept && araddr == 10'h00A;

  // Clear strobes
  logic clear_sat_strobe;
  logic clear_sat_count_strobe;

  always_ff @(posedge clk_cfg) begin
    clear_sat_strobe       <= cfg_rst_n && write_status && wdata4;
    clear_sat_count_strobe <= cfg_rst_n && write_sat_count;
  end

  // Strobe edges in the core domain
  logic [1:0] strobe_seen;
  logic [1:0] pulse;
  logic [1:0] strobe;

  assign strobe = {clear_sat_count_strobe, clear_sat_strobe};

  always_ff @(posedge clk_core) begin
    strobe_seen <= {2{core_rst_n}} & strobe;
    pulse       <= {2{core_rst_n}} & strobe & ~strobe_seen;
  end

  // Flag and counter
  logic        sat_flag;
  logic [15:0] sat_count;
  logic        sat_count_clk;

  always_ff @(posedge clk_core) begin
    sat_flag <= core_rst_n && (saturation || (sat_flag && !pulse[0]));
  end

  sg13g2_slgcp_1 u_sat_count_gate (
    .CLK  (clk_core),
    .GATE (!core_rst_n || saturation || pulse[1]),
    .SCE  (scan_en),
    .GCLK (sat_count_clk)
  );

  always_ff @(posedge sat_count_clk) begin
    if (!core_rst_n) begin
      sat_count <= '0;
    end else if (pulse[1]) begin
      sat_count <= {15'd0, saturation};
    end else if (sat_count != 16'hFFFF) begin
      sat_count <= sat_count + 16'd1;
    end
  end

  // Read data and responses
  // The old read data is zero for 0x028 and has no bit 4 at STATUS; ID bits 1 and 0 swap.
  logic [15:0] read_extra;

  always_comb begin
    read_extra = read_sat_count ? sat_count : 16'd0;
    read_extra[4] = read_extra[4] || (read_status && sat_flag);
    read_extra[1] = read_extra[1] || read_id;
  end

  assign rdata_next       = (rdata_d & ~{15'd0, read_id}) | read_extra;
  assign read_error_next  = read_error_d && !read_sat_count;
  assign write_error_next = write_error_d && !write_sat_count;

endmodule
