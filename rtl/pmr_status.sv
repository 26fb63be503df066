// Core status flags
module pmr_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        drop_event,
  input  logic        order_event,
  input  logic        short_event,
  input  logic        abort_strobe,
  input  logic        clear_drop_strobe,
  input  logic        clear_order_strobe,
  input  logic        clear_short_strobe,
  input  logic        clear_count_strobe,
  input  logic        saturation_event,
  input  logic        clear_sat_strobe,
  input  logic        clear_sat_count_strobe,
  output logic        abort_pulse,
  output logic        drop_flag,
  output logic        order_flag,
  output logic        short_flag,
  output logic [15:0] drop_count,
  output logic        sat_flag,
  output logic [15:0] sat_count
);

  logic [6:0] strobe;
  logic [6:0] strobe_seen;
  logic [6:0] pulse;
  logic       clear_drop;
  logic       clear_order;
  logic       clear_short;
  logic       clear_count;
  logic       clear_sat;
  logic       clear_sat_count;

  // Detect strobe edges
  // Each clk_cfg strobe lasts two core cycles, so only its rising edge makes a pulse.
  assign strobe = {clear_sat_count_strobe, clear_sat_strobe, abort_strobe, clear_count_strobe,
                   clear_short_strobe, clear_order_strobe, clear_drop_strobe};

  always_ff @(posedge clk) begin
    strobe_seen <= {7{rst_n}} & strobe;
    pulse       <= {7{rst_n}} & strobe & ~strobe_seen;
  end

  assign clear_drop  = pulse[0];
  assign clear_order = pulse[1];
  assign clear_short = pulse[2];
  assign clear_count = pulse[3];
  assign abort_pulse = pulse[4];
  assign clear_sat       = pulse[5];
  assign clear_sat_count = pulse[6];

  // Sticky flags, set wins
  always_ff @(posedge clk) begin
    drop_flag  <= rst_n && (drop_event || (drop_flag && !clear_drop));
    order_flag <= rst_n && (order_event || (order_flag && !clear_order));
    short_flag <= rst_n && (short_event || (short_flag && !clear_short));
    sat_flag   <= rst_n && (saturation_event || (sat_flag && !clear_sat));
  end

  // Drop counter
  logic count_clk;

  pmr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || drop_event || clear_count),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (clear_count) begin
      drop_count <= {15'd0, drop_event};
    end else if (drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Saturation counter
  logic sat_count_clk;

  pmr_clock_gate u_sat_count_gate (
    .clk         (clk),
    .enable      (!rst_n || saturation_event || clear_sat_count),
    .test_enable (scan_en),
    .gated_clk   (sat_count_clk)
  );

  always_ff @(posedge sat_count_clk) begin
    if (!rst_n) begin
      sat_count <= '0;
    end else if (clear_sat_count) begin
      sat_count <= {15'd0, saturation_event};
    end else if (sat_count != 16'hFFFF) begin
      sat_count <= sat_count + 16'd1;
    end
  end

endmodule
