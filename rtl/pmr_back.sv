// Back end
module pmr_back (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fire,
  input  logic [7:0]   fire_column,
  input  logic         fire_last_line,
  input  logic         fire_tlast,
  input  logic [383:0] column_data,
  input  logic         line_end,
  input  logic         line_end_group,
  input  logic         line_end_filler,
  input  logic [7:0]   cfg_gain,
  input  logic [4:0]   cfg_shift,
  output logic         m_axis_tvalid,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         saturation
);

  localparam int LANES = 8;

  // Azimuth accumulator
  logic         sum_valid;
  logic         sum_tlast;
  logic [447:0] sum_word;

  pmr_azimuth u_azimuth (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fire           (fire),
    .fire_column    (fire_column),
    .fire_last_line (fire_last_line),
    .fire_tlast     (fire_tlast),
    .column_data    (column_data),
    .group_end      (line_end && line_end_group),
    .sum_valid      (sum_valid),
    .sum_tlast      (sum_tlast),
    .sum_word       (sum_word)
  );

  // Scaling control
  // Eight lanes take components 0 to 7 in one cycle and 8 to 15 in the next.
  logic multiply_load;
  logic multiply_valid;
  logic multiply_high;
  logic multiply_last;
  logic add_valid;
  logic add_last;
  logic round_valid;
  logic round_last;
  logic select_high;

  assign select_high   = multiply_valid && !multiply_high;
  assign multiply_load = sum_valid || select_high;

  always_ff @(posedge clk) begin
    multiply_valid <= rst_n && multiply_load;
    multiply_high  <= rst_n && select_high;
    add_valid      <= rst_n && multiply_valid;
    round_valid    <= rst_n && add_valid;
  end

  always_ff @(posedge clk) begin
    multiply_last <= select_high && sum_tlast;
    add_last      <= multiply_last;
    round_last    <= add_last;
  end

  // Scaling lanes
  logic [127:0]     beat_data;
  logic [LANES-1:0] lane_saturated;

  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    pmr_scale u_scale (
      .clk             (clk),
      .scan_en         (scan_en),
      .first_load      (sum_valid),
      .multiply_enable (multiply_load),
      .add_enable      (multiply_valid),
      .round_enable    (add_valid),
      .low_value       (sum_word[28*j +: 28]),
      .high_value      (sum_word[28*(j+LANES) +: 28]),
      .cfg_gain        (cfg_gain),
      .cfg_shift       (cfg_shift),
      .result          (beat_data[16*j +: 16]),
      .saturated       (lane_saturated[j])
    );
  end

  // Report a saturated matrix while its second beat is in the output registers
  // Beat 1 always follows beat 0 on the next edge, so beat 0's flag is held for one cycle only.
  logic add_high;
  logic round_high;
  logic sent_valid;
  logic sent_high;
  logic beat_saturated;
  logic first_saturated;

  always_ff @(posedge clk) begin
    add_high   <= multiply_high;
    round_high <= add_high;
    sent_valid <= rst_n && round_valid;
    sent_high  <= round_high;
  end

  assign beat_saturated = |lane_saturated;

  always_ff @(posedge clk) begin
    first_saturated <= sent_valid && !sent_high && beat_saturated;
  end

  assign saturation = sent_valid && sent_high && (beat_saturated || first_saturated);

  // Output stream
  pmr_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (round_valid),
    .beat_last     (round_last),
    .beat_data     (beat_data),
    .filler        (line_end && line_end_filler),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

`ifndef SYNTHESIS
  // Judge only after a reset, since simulation may start from any state
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the spacing of matrices at the lanes
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(sum_valid && multiply_valid))
        else $error("matrix reaches scaling before the previous one left");
    end
  end
`endif

endmodule
