// Ruff-PMR reference model
package pmr_model_pkg;

  // register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_DROP_COUNT    = 12'h00C;
  localparam logic [11:0] ADDR_RANGE_LOOKS   = 12'h010;
  localparam logic [11:0] ADDR_AZIMUTH_LOOKS = 12'h014;
  localparam logic [11:0] ADDR_TILE_LENGTH   = 12'h018;
  localparam logic [11:0] ADDR_GAIN          = 12'h01C;
  localparam logic [11:0] ADDR_SHIFT         = 12'h020;
  localparam logic [11:0] ADDR_PARAMS        = 12'h024;
  localparam logic [11:0] ADDR_SAT_COUNT     = 12'h028;
  localparam logic [11:0] ADDR_TABLE         = 12'h400;

  localparam logic [31:0] ID_VALUE    = 32'h504D5202;
  localparam logic [1:0]  RESP_OKAY   = 2'd0;
  localparam logic [1:0]  RESP_SLVERR = 2'd2;

  // a response that the model cannot predict
  localparam int RESP_EITHER = -1;

  // idle bit values in the idle log
  localparam int IDLE_LOW    = 0;
  localparam int IDLE_HIGH   = 1;
  localparam int IDLE_EITHER = 2;

  // flags may lag their event by this many edges
  localparam int FLAG_SLACK = 24;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  typedef enum int {
    CORE_IDLE,
    CORE_SYNC,
    CORE_RUN,
    CORE_DRAIN,
    CORE_RESET
  } core_state_t;

  typedef struct {
    logic [127:0] data;
    bit           last;
    bit           first;
    bit           filler;
    bit           optional;
    longint       source_edge;
    int           column;
    int           group;
  } expected_beat_t;

  typedef struct {
    longint at_edge;
    bit     drop;
    bit     order;
    bit     short_line;
    bit     saturation;
    int     drop_count;
    int     saturation_count;
  } flag_entry_t;

  typedef struct {
    longint at_edge;
    int     idle;
  } idle_entry_t;

  typedef struct {
    longint low;
    longint high;
    string  reason;
  } window_t;

  // Arithmetic

  function automatic longint input_field(logic [79:0] beat, int channel, bit quadrature);
    logic signed [9:0] value;
    value = beat[20 * channel + 10 * quadrature +: 10];
    return longint'(value);
  endfunction

  function automatic void covariance(input logic [79:0] beat, output longint component [16]);
    longint in_phase [4];
    longint quadrature [4];
    int     pair_row [6];
    int     pair_column [6];
    int     c;

    for (int k = 0; k < 4; k++) begin
      in_phase[k]   = input_field(beat, k, 1'b0);
      quadrature[k] = input_field(beat, k, 1'b1);
    end

    // diagonal terms
    for (int k = 0; k < 4; k++)
      component[k] = in_phase[k] * in_phase[k] + quadrature[k] * quadrature[k];

    // upper off-diagonal terms in component order
    pair_row    = '{0, 0, 0, 1, 1, 2};
    pair_column = '{1, 2, 3, 2, 3, 3};
    for (int p = 0; p < 6; p++) begin
      c = 4 + 2 * p;
      component[c]     = in_phase[pair_row[p]] * in_phase[pair_column[p]]
                       + quadrature[pair_row[p]] * quadrature[pair_column[p]];
      component[c + 1] = quadrature[pair_row[p]] * in_phase[pair_column[p]]
                       - in_phase[pair_row[p]] * quadrature[pair_column[p]];
    end
  endfunction

  function automatic longint resample(longint a, longint b, int fraction);
    return (256 * a + longint'(fraction) * (b - a) + 128) >>> 8;
  endfunction

  function automatic longint wrap28(longint value);
    logic signed [27:0] narrow;
    narrow = value[27:0];
    return longint'(narrow);
  endfunction

  // Gain and rounded shift, before saturation
  function automatic longint round_scaled(longint value, int gain, int shift);
    longint product;
    longint magnitude;

    product = value * longint'(gain);
    if (shift == 0)
      return product;
    magnitude = (product < 0) ? -product : product;
    magnitude = (magnitude + (longint'(1) <<< (shift - 1))) >>> shift;
    return (product < 0) ? -magnitude : magnitude;
  endfunction

  function automatic bit saturates(longint value, int gain, int shift);
    longint result;
    result = round_scaled(value, gain, shift);
    return result > 32767 || result < -32768;
  endfunction

  function automatic longint scale(longint value, int gain, int shift);
    longint result;
    result = round_scaled(value, gain, shift);
    if (result > 32767)
      result = 32767;
    if (result < -32768)
      result = -32768;
    return result;
  endfunction

  function automatic logic [127:0] pack_beat(longint scaled [16], int half);
    logic [127:0] beat;
    beat = '0;
    for (int c = 0; c < 8; c++)
      beat[16 * c +: 16] = scaled[8 * half + c][15:0];
    return beat;
  endfunction

  function automatic int pixel_period(int units);
    return (10 + units - 1) / units;
  endfunction

  // Cycle model of the block, fed with every sampled input beat and every control event

  class pmr_model;

    int units;
    int period;
    int latency;
    int errors;
    int error_limit;
    bit checking;

    // registers as software sees them
    bit          enable;
    int          range_looks;
    int          azimuth_looks;
    int          tile_length;
    int          gain;
    int          shift;
    logic [31:0] table_word [256];
    logic [31:0] table_other [256];
    bit          table_either [256];

    // core copy, taken at each start
    core_state_t state;
    int          run_range;
    int          run_azimuth;
    int          run_tile;
    int          run_gain;
    int          run_shift;
    logic [31:0] run_table [256];

    // rate guard
    bit     have_accepted;
    longint accepted_edge;

    // line, group and accumulator
    int     line;
    int     pixel_count;
    int     pixel_in_column;
    longint partial [16];
    longint column_a [16];
    longint column_b [16];
    int     columns_done;
    int     entry;
    int     fired_index;
    bit     tail_fired;
    int     skip_run;
    longint sum [256][16];
    bit     written [256];

    // timed transitions
    longint drain_end;
    bit     release_pending;
    longint release_edge;
    bit     settle_pending;
    longint settle_edge;
    int     settle_value;
    longint enable_clear_edge;
    longint boundary_edge;
    bit     boundary_open;
    longint last_clear_edge;
    longint last_event_edge;
    bit     clear_check;

    // logs and expectations
    flag_entry_t    flags [$];
    idle_entry_t    idles [$];
    window_t        forbidden [$];
    expected_beat_t expected [longint];
    expected_beat_t missed [$];
    longint         saturation_pending [$];

    // counters
    int     beats_seen;
    int     pixels_accepted;
    int     drops;
    int     skips;
    int     shorts;
    int     lines_done;
    int     groups_done;
    int     group_number;
    int     matrices_expected;
    int     fillers_expected;
    int     matrices_seen;
    int     fillers_seen;
    int     matrices_saturated;
    int     latency_min;
    int     latency_max;
    int     early_even;
    int     early_odd;
    int     ties_positive;
    int     ties_negative;
    int     resample_ties;
    int     saturated_high;
    int     saturated_low;
    longint last_beat_edge;

    function new(int units_value, int latency_value);
      units = units_value;
      period = pixel_period(units_value);
      latency = latency_value;
      errors = 0;
      error_limit = 40;
      checking = 1'b0;
      for (int g = 0; g < 256; g++) begin
        table_word[g] = '0;
        table_other[g] = '0;
        table_either[g] = 1'b0;
        run_table[g] = '0;
        written[g] = 1'b0;
        for (int c = 0; c < 16; c++)
          sum[g][c] = 0;
      end
      reset_registers();
      run_range = range_looks;
      run_azimuth = azimuth_looks;
      run_tile = tile_length;
      run_gain = gain;
      run_shift = shift;
      state = CORE_IDLE;
      have_accepted = 1'b0;
      accepted_edge = 0;
      line = 0;
      restart_line();
      drain_end = 0;
      release_pending = 1'b0;
      release_edge = 0;
      settle_pending = 1'b0;
      settle_edge = 0;
      settle_value = IDLE_HIGH;
      enable_clear_edge = -NEVER;
      boundary_edge = -NEVER;
      boundary_open = 1'b0;
      last_clear_edge = -NEVER;
      last_event_edge = -NEVER;
      clear_check = 1'b1;
      beats_seen = 0;
      pixels_accepted = 0;
      drops = 0;
      skips = 0;
      shorts = 0;
      lines_done = 0;
      groups_done = 0;
      group_number = 0;
      matrices_expected = 0;
      fillers_expected = 0;
      matrices_seen = 0;
      fillers_seen = 0;
      matrices_saturated = 0;
      latency_min = 1 << 30;
      latency_max = -1;
      early_even = 0;
      early_odd = 0;
      ties_positive = 0;
      ties_negative = 0;
      resample_ties = 0;
      saturated_high = 0;
      saturated_low = 0;
      last_beat_edge = -NEVER;
      flags.push_back('{at_edge: 0, drop: 1'b0, order: 1'b0, short_line: 1'b0, saturation: 1'b0, drop_count: 0,
                        saturation_count: 0});
      idles.push_back('{at_edge: 0, idle: IDLE_HIGH});
    endfunction

    function void set_build(int units_value, int latency_value);
      units = units_value;
      period = pixel_period(units_value);
      latency = latency_value;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR model: %s", text);
    endfunction

    function void reset_registers();
      enable = 1'b0;
      range_looks = 2;
      azimuth_looks = 1;
      tile_length = 256;
      gain = 1;
      shift = 0;
    endfunction

    // Logs

    function void push_flags(longint at_edge, bit drop, bit order, bit short_line, bit saturation, int drop_count,
                             int saturation_count);
      flags.push_back('{at_edge: at_edge, drop: drop, order: order, short_line: short_line, saturation: saturation,
                        drop_count: drop_count, saturation_count: saturation_count});
      while (flags.size() > 64 && flags[1].at_edge < at_edge - 1000)
        void'(flags.pop_front());
    endfunction

    function flag_entry_t flags_now();
      return flags[flags.size() - 1];
    endfunction

    function void flag_event(longint at_edge, bit drop, bit order, bit short_line);
      flag_entry_t now;
      now = flags_now();
      if (drop && now.drop_count < 65535)
        now.drop_count++;
      push_flags(at_edge, now.drop | drop, now.order | order, now.short_line | short_line, now.saturation,
                 now.drop_count, now.saturation_count);
      last_event_edge = at_edge;
    endfunction

    // A saturated matrix counts at the edge that puts its beat 1 on m_axis
    function void saturation_event(longint at_edge);
      flag_entry_t now;
      now = flags_now();
      if (now.saturation_count < 65535)
        now.saturation_count++;
      push_flags(at_edge, now.drop, now.order, now.short_line, 1'b1, now.drop_count, now.saturation_count);
    endfunction

    function void push_idle(longint at_edge, int value);
      idles.push_back('{at_edge: at_edge, idle: value});
      while (idles.size() > 64 && idles[1].at_edge < at_edge - 1000)
        void'(idles.pop_front());
    endfunction

    function int idle_now();
      return idles[idles.size() - 1].idle;
    endfunction

    function void settle_idle(longint at_edge, int value);
      settle_pending = 1'b1;
      settle_edge = at_edge;
      settle_value = value;
    endfunction

    // Beats that would land in a window the specification leaves open are a bench fault
    function void forbid(longint low, longint high, string reason);
      forbidden.push_back('{low: low, high: high, reason: reason});
    endfunction

    function void forbid_until(longint high);
      if (forbidden.size() > 0)
        forbidden[forbidden.size() - 1].high = high;
    endfunction

    function bit beat_allowed(longint at_edge);
      while (forbidden.size() > 0 && forbidden[0].high < at_edge - 10000)
        void'(forbidden.pop_front());
      foreach (forbidden[w])
        if (at_edge >= forbidden[w].low && at_edge <= forbidden[w].high) begin
          error($sformatf("bench drove a beat at edge %0d inside an open window (%s, edges %0d to %0d)",
                          at_edge, forbidden[w].reason, forbidden[w].low, forbidden[w].high));
          return 1'b0;
        end
      return 1'b1;
    endfunction

    // Configuration and table as software sees them

    // An access accepted during a reset is accepted after its release, when the core is idle
    function bit core_idle();
      return (state == CORE_IDLE && idle_now() == IDLE_HIGH) || (state == CORE_RESET && release_pending);
    endfunction

    function bit config_writable();
      return !enable && core_idle();
    endfunction

    function bit idle_known();
      return idle_now() != IDLE_EITHER || (state == CORE_RESET && release_pending);
    endfunction

    function bit table_index_mapped(logic [11:0] address);
      return address[11:10] == 2'b01 && address[1:0] == 2'b00;
    endfunction

    function int write_response(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      bit in_range;
      address[1:0] = 2'b00;
      if (strobe != 4'hF)
        return RESP_SLVERR;
      case (address)
        ADDR_CTRL, ADDR_STATUS, ADDR_DROP_COUNT, ADDR_SAT_COUNT:
          return RESP_OKAY;
        ADDR_RANGE_LOOKS:   in_range = data >= 2 && data <= 8;
        ADDR_AZIMUTH_LOOKS: in_range = data >= 1 && data <= 16;
        ADDR_TILE_LENGTH:   in_range = data >= 1 && data <= 256;
        ADDR_GAIN:          in_range = data <= 255;
        ADDR_SHIFT:         in_range = data <= 31;
        default: begin
          if (!table_index_mapped(address))
            return RESP_SLVERR;
          in_range = 1'b1;
        end
      endcase
      if (!in_range || enable)
        return RESP_SLVERR;
      if (!idle_known())
        return RESP_EITHER;
      return config_writable() ? RESP_OKAY : RESP_SLVERR;
    endfunction

    // Apply a write that completes with OKAY, accepted at edge at_edge
    function void apply_write(logic [11:0] address, logic [31:0] data, longint at_edge);
      address[1:0] = 2'b00;
      case (address)
        ADDR_CTRL: begin
          if (data[1])
            abort(at_edge);
          else
            set_enable(data[0], at_edge);
        end
        ADDR_STATUS:        clear_flags(at_edge, data[1], data[2], data[3], data[4], 1'b0, 1'b0);
        ADDR_DROP_COUNT:    clear_flags(at_edge, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
        ADDR_SAT_COUNT:     clear_flags(at_edge, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
        ADDR_RANGE_LOOKS:   range_looks = int'(data);
        ADDR_AZIMUTH_LOOKS: azimuth_looks = int'(data);
        ADDR_TILE_LENGTH:   tile_length = int'(data);
        ADDR_GAIN:          gain = int'(data);
        ADDR_SHIFT:         shift = int'(data);
        default: begin
          table_word[address[9:2]] = data;
          table_either[address[9:2]] = 1'b0;
        end
      endcase
    endfunction

    // A table write cut by a core reset may or may not have taken effect
    function void table_write_uncertain(int g, logic [31:0] data);
      if (table_word[g] != data) begin
        table_other[g] = data;
        table_either[g] = 1'b1;
      end
    endfunction

    function void table_settle(int g, logic [31:0] data);
      table_word[g] = data;
      table_either[g] = 1'b0;
    endfunction

    // Compare a read with the register image and with the logs over edges low to high
    function bit check_read(logic [11:0] address, longint low, longint high, logic [31:0] data, logic [1:0] response,
                            output string expectation);
      logic [31:0] value;
      int g;
      expectation = "";
      address[1:0] = 2'b00;
      case (address)
        ADDR_ID:            value = ID_VALUE;
        ADDR_CTRL:          value = {31'd0, enable};
        ADDR_RANGE_LOOKS:   value = range_looks;
        ADDR_AZIMUTH_LOOKS: value = azimuth_looks;
        ADDR_TILE_LENGTH:   value = tile_length;
        ADDR_GAIN:          value = gain;
        ADDR_SHIFT:         value = shift;
        ADDR_PARAMS:        value = {16'd0, 8'(latency), 4'd0, 4'(units)};
        ADDR_STATUS: begin
          if (response != RESP_OKAY) begin
            expectation = "OKAY";
            return 1'b0;
          end
          return status_possible(low, high, data, expectation);
        end
        ADDR_DROP_COUNT: begin
          if (response != RESP_OKAY) begin
            expectation = "OKAY";
            return 1'b0;
          end
          return drop_count_possible(low, high, data, expectation);
        end
        ADDR_SAT_COUNT: begin
          if (response != RESP_OKAY) begin
            expectation = "OKAY";
            return 1'b0;
          end
          return saturation_count_possible(low, high, data, expectation);
        end
        default: begin
          if (!table_index_mapped(address)) begin
            expectation = "0 with SLVERR (unmapped)";
            return data == 0 && response == RESP_SLVERR;
          end
          g = int'(address[9:2]);
          if (enable || !core_idle()) begin
            if (!idle_known() && !enable) begin
              expectation = "either a table read or 0 with SLVERR (idle changing)";
              return (data == 0 && response == RESP_SLVERR) || (response == RESP_OKAY && table_matches(g, data));
            end
            expectation = "0 with SLVERR (not idle)";
            return data == 0 && response == RESP_SLVERR;
          end
          if (table_either[g]) begin
            expectation = $sformatf("0x%08h or 0x%08h with OKAY", table_word[g], table_other[g]);
            if (response == RESP_OKAY && table_matches(g, data)) begin
              table_settle(g, data);
              return 1'b1;
            end
            return 1'b0;
          end
          value = table_word[g];
        end
      endcase
      expectation = $sformatf("0x%08h with OKAY", value);
      return data == value && response == RESP_OKAY;
    endfunction

    function bit table_matches(int g, logic [31:0] data);
      return data == table_word[g] || (table_either[g] && data == table_other[g]);
    endfunction

    // Accept any flag value in effect at some edge from low to high
    function bit status_possible(longint low, longint high, logic [31:0] data, output string expectation);
      longint start;
      bit idle_ok;
      bit flags_ok;
      start = low - FLAG_SLACK;
      if (start < last_clear_edge + 4 && last_clear_edge + 4 <= low)
        start = last_clear_edge + 4;
      idle_ok = idle_possible(low - 2, high, data[0]);
      flags_ok = 1'b0;
      expectation = "";
      for (int n = 0; n < flags.size(); n++) begin
        if (in_effect(n, start, high)) begin
          expectation = {expectation, $sformatf(" 0x%0h", {flags[n].saturation, flags[n].short_line, flags[n].order,
                                                             flags[n].drop})};
          if (data[4:1] == {flags[n].saturation, flags[n].short_line, flags[n].order, flags[n].drop})
            flags_ok = 1'b1;
        end
      end
      expectation = $sformatf("IDLE %s, flags [4:1] one of%s, other bits 0", idle_text(low - 2, high), expectation);
      return idle_ok && flags_ok && data[31:5] == 0;
    endfunction

    function bit drop_count_possible(longint low, longint high, logic [31:0] data, output string expectation);
      longint start;
      bit ok;
      start = low - FLAG_SLACK;
      if (start < last_clear_edge + 4 && last_clear_edge + 4 <= low)
        start = last_clear_edge + 4;
      ok = 1'b0;
      expectation = "one of";
      for (int n = 0; n < flags.size(); n++) begin
        if (in_effect(n, start, high)) begin
          expectation = {expectation, $sformatf(" %0d", flags[n].drop_count)};
          if (data == flags[n].drop_count)
            ok = 1'b1;
        end
      end
      return ok;
    endfunction

    function bit saturation_count_possible(longint low, longint high, logic [31:0] data, output string expectation);
      longint start;
      bit ok;
      start = low - FLAG_SLACK;
      if (start < last_clear_edge + 4 && last_clear_edge + 4 <= low)
        start = last_clear_edge + 4;
      ok = 1'b0;
      expectation = "one of";
      for (int n = 0; n < flags.size(); n++) begin
        if (in_effect(n, start, high)) begin
          expectation = {expectation, $sformatf(" %0d", flags[n].saturation_count)};
          if (data == flags[n].saturation_count)
            ok = 1'b1;
        end
      end
      return ok;
    endfunction

    function bit in_effect(int n, longint low, longint high);
      bit later;
      later = (n + 1 < flags.size()) && flags[n + 1].at_edge <= low;
      return !later && flags[n].at_edge <= high;
    endfunction

    function bit idle_possible(longint low, longint high, bit value);
      for (int n = 0; n < idles.size(); n++) begin
        if ((n + 1 < idles.size()) && idles[n + 1].at_edge <= low)
          continue;
        if (idles[n].at_edge > high)
          continue;
        if (idles[n].idle == IDLE_EITHER || idles[n].idle == int'(value))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function string idle_text(longint low, longint high);
      string text;
      text = "";
      for (int n = 0; n < idles.size(); n++) begin
        if ((n + 1 < idles.size()) && idles[n + 1].at_edge <= low)
          continue;
        if (idles[n].at_edge > high)
          continue;
        text = {text, (idles[n].idle == IDLE_EITHER) ? "x" : $sformatf("%0d", idles[n].idle)};
      end
      return text;
    endfunction

    // Control events

    function void clear_flags(longint at_edge, bit drop, bit order, bit short_line, bit saturation, bit drop_count,
                              bit saturation_count);
      flag_entry_t now;
      now = flags_now();
      if (clear_check && (drop || order || short_line || drop_count) && at_edge - last_event_edge < FLAG_SLACK)
        error($sformatf("bench cleared status at edge %0d, %0d edges after an event", at_edge, at_edge - last_event_edge));

      // a saturated matrix already in the pipeline may land on either side of the clear pulse
      if (clear_check && (saturation || saturation_count) && saturation_pending.size() > 0)
        error($sformatf("bench cleared saturation at edge %0d with a saturated matrix due at edge %0d", at_edge,
                        saturation_pending[0]));
      push_flags(at_edge, now.drop & !drop, now.order & !order, now.short_line & !short_line,
                 now.saturation & !saturation, drop_count ? 0 : now.drop_count,
                 saturation_count ? 0 : now.saturation_count);
      last_clear_edge = at_edge;
    endfunction

    // Take values read from the block where a case leaves the exact cycle open
    function void adopt_flags(longint at_edge, bit drop, int drop_count);
      flag_entry_t now;
      now = flags_now();
      push_flags(at_edge, drop, now.order, now.short_line, now.saturation, drop_count, now.saturation_count);
    endfunction

    function void adopt_saturation(longint at_edge, bit saturation, int saturation_count);
      flag_entry_t now;
      now = flags_now();
      push_flags(at_edge, now.drop, now.order, now.short_line, saturation, now.drop_count, saturation_count);
    endfunction

    function void set_enable(bit value, longint at_edge);
      if (value) begin
        enable = 1'b1;
        if (state == CORE_IDLE && idle_now() == IDLE_HIGH)
          start(at_edge);
        else if (state == CORE_IDLE)
          error($sformatf("bench set ENABLE at edge %0d while IDLE is still settling", at_edge));
        else if (state == CORE_DRAIN)
          forbid(at_edge, drain_end + 8, "ENABLE set while draining");
      end else begin
        enable = 1'b0;
        enable_clear_edge = at_edge;
        if (state == CORE_RUN && at_edge - boundary_edge <= 4)
          boundary_open = 1'b1;
      end
    endfunction

    // Leave IDLE for SYNC, copy the configuration and restart the sequencer, accumulator and counts
    function void start(longint at_edge);
      state = CORE_SYNC;
      run_range = range_looks;
      run_azimuth = azimuth_looks;
      run_tile = tile_length;
      run_gain = gain;
      run_shift = shift;
      for (int g = 0; g < 256; g++) begin
        if (table_either[g])
          error($sformatf("table entry %0d is uncertain at a start; read it back first", g));
        run_table[g] = table_word[g];
        written[g] = 1'b0;
      end
      check_table(at_edge);
      have_accepted = 1'b0;
      line = 0;
      restart_line();
      push_idle(at_edge, IDLE_EITHER);
      settle_idle(at_edge + 9, IDLE_LOW);
      forbid(at_edge - period, at_edge + 8, "start after ENABLE");
    endfunction

    // Report tables outside the region where the sequencer is exact
    function void check_table(longint at_edge);
      int last_index;
      int run;
      last_index = -1;
      run = 0;
      for (int g = 0; g < run_tile; g++) begin
        if (int'(run_table[g][19:8]) <= last_index) begin
          run++;
          if (run > 1)
            error($sformatf("table has two skipped entries in a row at entry %0d, which the specification leaves open", g));
        end else begin
          last_index = int'(run_table[g][19:8]);
          run = 0;
        end
      end
    endfunction

    function void abort(longint at_edge);
      enable = 1'b0;
      case (state)
        CORE_RUN, CORE_SYNC: begin
          state = CORE_DRAIN;
          drain_end = at_edge + latency + 8;
          push_idle(at_edge, IDLE_EITHER);
          settle_idle(drain_end, IDLE_HIGH);
          forbid(at_edge, at_edge + 4, "abort");
        end
        default: ;
      endcase
    endfunction

    // The bench saw the block stop at the boundary just before an ENABLE clear inside the open window
    function void stop_at_boundary();
      if (!boundary_open || state != CORE_RUN || last_beat_edge > boundary_edge)
        error("bench resolved a boundary that is not open");
      state = CORE_DRAIN;
      drain_end = boundary_edge + latency + 8;
      push_idle(boundary_edge, IDLE_EITHER);
      settle_idle(drain_end, IDLE_HIGH);
      boundary_open = 1'b0;
    endfunction

    function void keep_running();
      boundary_open = 1'b0;
    endfunction

    // Reset the core domain before edge at_edge, so that outputs more than span edges later are lost
    function void core_reset(longint at_edge, int span);
      longint keys [$];
      foreach (expected[e])
        if (e >= at_edge)
          keys.push_back(e);
      foreach (keys[n]) begin
        if (keys[n] <= at_edge + span)
          expected[keys[n]].optional = 1'b1;
        else
          expected.delete(keys[n]);
      end
      state = CORE_RESET;
      release_pending = 1'b0;
      settle_pending = 1'b0;
      boundary_open = 1'b0;
      have_accepted = 1'b0;
      line = 0;
      restart_line();
      for (int g = 0; g < 256; g++)
        written[g] = 1'b0;
      saturation_pending.delete();
      push_flags(at_edge, 1'b0, 1'b0, 1'b0, 1'b0, 0, 0);
      last_clear_edge = at_edge;
      push_idle(at_edge, IDLE_EITHER);
      forbid(at_edge - 1, NEVER, "reset");
    endfunction

    function void core_release(longint at_edge, int delay);
      release_pending = 1'b1;
      release_edge = at_edge + delay;
      forbid_until(at_edge + delay + 6);
    endfunction

    function void cfg_reset(longint at_edge);
      reset_registers();
      core_reset(at_edge, 10);
    endfunction

    function void cfg_release(longint at_edge);
      core_release(at_edge, 6);
    endfunction

    // Advance the timed transitions to edge at_edge
    function void tick(longint at_edge);
      while (saturation_pending.size() > 0 && saturation_pending[0] <= at_edge)
        saturation_event(saturation_pending.pop_front());
      if (state == CORE_DRAIN && at_edge >= drain_end) begin
        state = CORE_IDLE;
        if (enable)
          start(at_edge);
      end
      if (release_pending && at_edge >= release_edge) begin
        release_pending = 1'b0;
        if (enable) begin
          state = CORE_SYNC;
          run_range = range_looks;
          run_azimuth = azimuth_looks;
          run_tile = tile_length;
          run_gain = gain;
          run_shift = shift;
          for (int g = 0; g < 256; g++)
            run_table[g] = table_word[g];
          settle_idle(at_edge + 2, IDLE_LOW);
        end else begin
          state = CORE_IDLE;
          settle_idle(at_edge + 2, IDLE_HIGH);
        end
      end
      if (settle_pending && at_edge >= settle_edge) begin
        settle_pending = 1'b0;
        push_idle(at_edge, settle_value);
      end
    endfunction

    // Datapath

    function void restart_line();
      pixel_count = 0;
      pixel_in_column = 0;
      columns_done = 0;
      entry = 0;
      fired_index = -1;
      tail_fired = 1'b0;
      skip_run = 0;
      for (int c = 0; c < 16; c++) begin
        partial[c] = 0;
        column_a[c] = 0;
        column_b[c] = 0;
      end
    endfunction

    // Process an input beat sampled at edge at_edge
    function void beat(longint at_edge, logic [79:0] data, bit last);
      bit early;
      beats_seen++;
      if (!beat_allowed(at_edge))
        return;
      if (state != CORE_SYNC && state != CORE_RUN)
        return;
      last_beat_edge = at_edge;

      // rate guard
      early = have_accepted && (at_edge - accepted_edge < period);
      if (early) begin
        drops++;
        if (at_edge % 2 == 0)
          early_even++;
        else
          early_odd++;
        flag_event(at_edge, 1'b1, 1'b0, 1'b0);
      end else begin
        have_accepted = 1'b1;
        accepted_edge = at_edge;
      end

      if (state == CORE_SYNC) begin
        if (last) begin
          state = CORE_RUN;
          line = 0;
          restart_line();
        end
        return;
      end

      if (!early)
        accept_pixel(at_edge, data);
      if (last)
        end_line(at_edge);
    endfunction

    function void accept_pixel(longint at_edge, logic [79:0] data);
      longint component [16];
      covariance(data, component);
      pixels_accepted++;
      pixel_count++;
      for (int c = 0; c < 16; c++)
        partial[c] += component[c];
      pixel_in_column++;
      if (pixel_in_column == run_range) begin
        column_a = column_b;
        column_b = partial;
        for (int c = 0; c < 16; c++)
          partial[c] = 0;
        pixel_in_column = 0;
        complete_column(at_edge, columns_done);
        columns_done++;
      end
    endfunction

    function int entry_index(int g);
      return int'(run_table[g][19:8]);
    endfunction

    function void complete_column(longint at_edge, int column);
      if (entry < run_tile && entry_index(entry) + 1 == column)
        fire(at_edge, entry);
    endfunction

    function void fire(longint at_edge, int g);
      longint r [16];
      longint scaled [16];
      int fraction;
      bit saturated;
      fraction = int'(run_table[g][7:0]);
      for (int c = 0; c < 16; c++) begin
        r[c] = resample(column_a[c], column_b[c], fraction);
        if (((longint'(fraction) * (column_b[c] - column_a[c])) & 255) == 128)
          resample_ties++;
        sum[g][c] = written[g] ? wrap28(sum[g][c] + r[c]) : wrap28(r[c]);
      end
      written[g] = 1'b1;
      fired_index = entry_index(g);
      if (g == run_tile - 1)
        tail_fired = 1'b1;

      if (line == run_azimuth - 1) begin
        saturated = 1'b0;
        for (int c = 0; c < 16; c++) begin
          scaled[c] = scale(sum[g][c], run_gain, run_shift);
          saturated |= saturates(sum[g][c], run_gain, run_shift);
          count_rounding(sum[g][c]);
        end
        expect_beat(at_edge + latency, pack_beat(scaled, 0), 1'b0, 1'b1, 1'b0, at_edge, g);
        expect_beat(at_edge + latency + 1, pack_beat(scaled, 1), g == run_tile - 1, 1'b0, 1'b0, at_edge, g);
        matrices_expected++;
        if (saturated) begin
          saturation_pending.push_back(at_edge + latency + 1);
          matrices_saturated++;
        end
      end

      // skip entries that do not move forward
      entry++;
      while (entry < run_tile && entry_index(entry) <= fired_index) begin
        skips++;
        flag_event(at_edge, 1'b0, 1'b1, 1'b0);
        entry++;
      end
    endfunction

    // Coverage of the output rounding and saturation
    function void count_rounding(longint value);
      longint product;
      longint magnitude;
      product = value * longint'(run_gain);
      magnitude = (product < 0) ? -product : product;
      if (run_shift > 0 && (magnitude & ((longint'(1) <<< run_shift) - 1)) == (longint'(1) <<< (run_shift - 1))) begin
        if (product > 0)
          ties_positive++;
        else
          ties_negative++;
      end
      magnitude = (run_shift > 0) ? (magnitude + (longint'(1) <<< (run_shift - 1))) >>> run_shift : magnitude;
      if (product > 0 && magnitude > 32767)
        saturated_high++;
      if (product < 0 && magnitude > 32768)
        saturated_low++;
    endfunction

    function void end_line(longint at_edge);
      if (!tail_fired) begin
        shorts++;
        flag_event(at_edge, 1'b0, 1'b0, 1'b1);
        if (line == run_azimuth - 1) begin
          expect_beat(at_edge + latency + 2, '0, 1'b0, 1'b1, 1'b1, at_edge, -1);
          expect_beat(at_edge + latency + 3, '0, 1'b1, 1'b0, 1'b1, at_edge, -1);
          fillers_expected++;
        end
      end
      lines_done++;
      line++;
      if (line == run_azimuth)
        group_boundary(at_edge);
      restart_line();
    endfunction

    function void group_boundary(longint at_edge);
      line = 0;
      groups_done++;
      group_number++;
      boundary_edge = at_edge;
      for (int g = 0; g < 256; g++)
        written[g] = 1'b0;
      if (!enable) begin
        if (at_edge - enable_clear_edge <= 4)
          error($sformatf("bench cleared ENABLE at edge %0d, within four cycles before the boundary at %0d",
                          enable_clear_edge, at_edge));
        state = CORE_DRAIN;
        drain_end = at_edge + latency + 8;
        push_idle(at_edge, IDLE_EITHER);
        settle_idle(drain_end, IDLE_HIGH);
      end
    endfunction

    // Output side

    function void expect_beat(longint at_edge, logic [127:0] data, bit last, bit first, bit filler, longint source, int column);
      if (expected.exists(at_edge)) begin
        error($sformatf("two output beats expected at edge %0d (sources %0d and %0d)", at_edge, expected[at_edge].source_edge, source));
        return;
      end
      expected[at_edge] = '{data: data, last: last, first: first, filler: filler, optional: 1'b0,
                         source_edge: source, column: column, group: group_number};
    endfunction

    function int pending_beats();
      return expected.num();
    endfunction

    function longint last_expected_edge();
      longint key;
      if (expected.last(key))
        return key;
      return -1;
    endfunction

    function string describe(expected_beat_t beat);
      if (beat.filler)
        return $sformatf("filler beat %0d of the line ended at edge %0d", beat.first ? 0 : 1, beat.source_edge);
      return $sformatf("beat %0d of column %0d (group %0d, completing beat at edge %0d)",
                       beat.first ? 0 : 1, beat.column, beat.group, beat.source_edge);
    endfunction

    function void record_latency(int value);
      if (value < latency_min)
        latency_min = value;
      if (value > latency_max)
        latency_max = value;
    endfunction

    // Compare what the block drives for edge with the expectation
    function void observe(longint at_edge, bit valid, logic [127:0] data, bit last);
      expected_beat_t beat;
      bit found;
      found = expected.exists(at_edge);
      if (found) begin
        beat = expected[at_edge];
        expected.delete(at_edge);
      end
      if (!checking)
        return;

      if (found && valid) begin
        if (data !== beat.data || last !== beat.last) begin
          error($sformatf("edge %0d: %s has data %h last %b, expected %h last %b",
                          at_edge, describe(beat), data, last, beat.data, beat.last));
        end else if (beat.first && !beat.filler) begin
          record_latency(int'(at_edge - beat.source_edge));
        end
        if (beat.filler)
          fillers_seen += beat.first ? 0 : 1;
        else
          matrices_seen += beat.first ? 1 : 0;
        return;
      end

      if (found) begin
        if (!beat.optional) begin
          error($sformatf("edge %0d: %s is missing", at_edge, describe(beat)));
          missed.push_back(beat);
          if (missed.size() > 16)
            void'(missed.pop_front());
        end
        if (data !== '0 || last !== 1'b0)
          error($sformatf("edge %0d: m_axis_tdata %h or m_axis_tlast %b not zero while m_axis_tvalid is low", at_edge, data, last));
        return;
      end

      if (valid) begin
        string near;
        near = "";
        foreach (missed[n])
          if (missed[n].data == data && missed[n].last == last) begin
            near = $sformatf(", equal to the missing %s (latency %0d instead of %0d)",
                             describe(missed[n]), at_edge - missed[n].source_edge - (missed[n].first ? 0 : 1), latency);
            if (missed[n].first && !missed[n].filler)
              record_latency(int'(at_edge - missed[n].source_edge));
          end
        foreach (expected[e])
          if (e > at_edge && e <= at_edge + 12 && expected[e].data == data && expected[e].last == last)
            near = $sformatf(", equal to %s due at edge %0d", describe(expected[e]), e);
        error($sformatf("edge %0d: unexpected output beat %h last %b%s", at_edge, data, last, near));
        return;
      end

      if (data !== '0 || last !== 1'b0)
        error($sformatf("edge %0d: m_axis_tdata %h or m_axis_tlast %b not zero while m_axis_tvalid is low", at_edge, data, last));
    endfunction

  endclass

endpackage
