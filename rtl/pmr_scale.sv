// Output scaling lane
module pmr_scale (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        first_load,
  input  logic        multiply_enable,
  input  logic        add_enable,
  input  logic        round_enable,
  input  logic [27:0] low_value,
  input  logic [27:0] high_value,
  input  logic [7:0]  cfg_gain,
  input  logic [4:0]  cfg_shift,
  output logic [15:0] result,
  output logic        saturated
);

  // Add three rows without carry propagation
  function automatic logic [71:0] compress(logic [35:0] first, logic [35:0] second, logic [35:0] third);
    logic [35:0] sum;
    logic [35:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Copy the configuration and the select into the lane
  // Synthesis merges equal registers across lanes unless the process is kept, and one merged
  // register then drives the partial products of all eight lanes. GAIN and SHIFT only change
  // while idle, so the copy costs no latency.
  logic [7:0] gain;
  logic [4:0] shift;
  logic       select_high;

  (* keep *)
  always_ff @(posedge clk) begin
    gain        <= cfg_gain;
    shift       <= cfg_shift;
    select_high <= first_load;
  end

  logic signed [27:0] value;

  assign value = select_high ? high_value : low_value;

  // Reduce the eight partial products to a carry-save pair
  // The full 28 x 8 product does not fit one cycle at the slow corner, so the
  // carry-propagating add waits for the next stage.
  logic [7:0][35:0] partial;
  logic [71:0]      level_a;
  logic [71:0]      level_b;
  logic [71:0]      level_c;
  logic [71:0]      level_d;
  logic [71:0]      level_e;
  logic [71:0]      level_f;
  logic [35:0]      product_sum;
  logic [35:0]      product_carry;
  logic             multiply_clk;

  for (genvar k = 0; k < 8; k++) begin : gen_partial
    assign partial[k] = gain[k] ? 36'(36'(value) <<< k) : 36'd0;
  end

  assign level_a = compress(partial[0], partial[1], partial[2]);
  assign level_b = compress(partial[3], partial[4], partial[5]);
  assign level_c = compress(level_a[35:0], level_a[71:36], level_b[35:0]);
  assign level_d = compress(level_b[71:36], partial[6], partial[7]);
  assign level_e = compress(level_c[35:0], level_c[71:36], level_d[35:0]);
  assign level_f = compress(level_e[35:0], level_e[71:36], level_d[71:36]);

  pmr_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    product_sum   <= level_f[35:0];
    product_carry <= level_f[71:36];
  end

  // Add the carry-save pair
  logic [35:0] product;
  logic        add_clk;

  pmr_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (add_enable),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    product <= product_sum + product_carry;
  end

  // Shift and find the rounding increment
  // Ties round away from zero: a positive value goes up whenever its round bit is set, a negative
  // one only when some lower bit is set too.
  logic [35:0] shifted;
  logic        round_bit;
  logic        sticky;
  logic [15:0] window;
  logic        in_range;
  logic        negative;
  logic        increment;
  logic        upper_ones;
  logic        round_clk;

  assign shifted = 36'($signed(product) >>> shift);

  always_comb begin
    round_bit = 1'b0;
    sticky    = 1'b0;
    for (int i = 0; i < 31; i++) begin
      if (5'(i + 1) == shift) begin
        round_bit = product[i];
      end
      if (5'(i + 1) < shift) begin
        sticky = sticky || product[i];
      end
    end
  end

  pmr_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_enable),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    window    <= shifted[15:0];
    in_range  <= (&shifted[35:15]) || !(|shifted[35:15]);
    negative  <= product[35];
    increment <= round_bit && (!product[35] || sticky);
    upper_ones <= &shifted[35:16];
  end

  // Round and saturate into the output register
  logic [16:0] rounded;
  logic        overflow;

  assign rounded  = {window[15], window} + {16'd0, increment};
  assign overflow = rounded[16] != rounded[15];

  always_comb begin
    if (!in_range) begin
      result = negative ? 16'h8000 : 16'h7FFF;
    end else if (overflow) begin
      result = 16'h7FFF;
    end else begin
      result = rounded[15:0];
    end
  end

  // Flag a value outside the 16-bit range after rounding
  // The clamp hides two rounding cases: 32767 rounded up saturates, and -32769 rounded up to
  // -32768 does not, although its floor was out of range. The flag is registered with the
  // output beat, because the rounding carry arrives late in the cycle.
  always_ff @(posedge clk) begin
    saturated <= in_range ? overflow : !(upper_ones && overflow);
  end

endmodule
