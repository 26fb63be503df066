// Control registers
module pmr_regs #(
  parameter int NUM_UNITS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        enable,
  output logic [3:0]  cfg_range_looks,
  output logic [4:0]  cfg_azimuth_looks,
  output logic [8:0]  cfg_tile_length,
  output logic [7:0]  cfg_gain,
  output logic [4:0]  cfg_shift,

  output logic        abort_strobe,
  output logic        clear_drop_strobe,
  output logic        clear_order_strobe,
  output logic        clear_short_strobe,
  output logic        clear_count_strobe,
  output logic        clear_sat_strobe,
  output logic        clear_sat_count_strobe,
  input  logic        idle,
  input  logic        drop_flag,
  input  logic        order_flag,
  input  logic        short_flag,
  input  logic [15:0] drop_count,
  input  logic        sat_flag,
  input  logic [15:0] sat_count,

  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic        table_ok,
  input  logic [31:0] table_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'h504D5202;
  localparam int          PERIOD     = (10 + NUM_UNITS - 1) / NUM_UNITS;
  localparam int          LATENCY    = 16 + PERIOD;

  localparam logic [9:0] ADDRESS_ID            = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL          = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS        = 10'h002;
  localparam logic [9:0] ADDRESS_DROP_COUNT    = 10'h003;
  localparam logic [9:0] ADDRESS_RANGE_LOOKS   = 10'h004;
  localparam logic [9:0] ADDRESS_AZIMUTH_LOOKS = 10'h005;
  localparam logic [9:0] ADDRESS_TILE_LENGTH   = 10'h006;
  localparam logic [9:0] ADDRESS_GAIN          = 10'h007;
  localparam logic [9:0] ADDRESS_SHIFT         = 10'h008;
  localparam logic [9:0] ADDRESS_PARAMS        = 10'h009;
  localparam logic [9:0] ADDRESS_SAT_COUNT     = 10'h00A;

  logic write_ready;
  logic read_ready;
  logic table_release;
  logic table_busy;
  logic port_free;
  logic write_accept;
  logic read_accept;

  // Accept one transfer at a time
  // Readies are registered because the port budgets leave no time for a path from valid to ready.
  assign table_busy = table_request || table_release;
  assign port_free  = rst_n && core_rst_n && !write_ready && !read_ready && !table_busy
                      && !s_axil_bvalid && !s_axil_rvalid;

  always_ff @(posedge clk) begin
    write_ready <= port_free && s_axil_awvalid && s_axil_wvalid;
    read_ready  <= port_free && s_axil_arvalid && !s_axil_awvalid && !s_axil_wvalid;
  end

  // Gate the readies with the clk_cfg reset, which is a clk_cfg flip-flop and so
  // has the whole output budget, to refuse a transfer in the cycle the reset asserts.
  assign s_axil_awready = write_ready && rst_n;
  assign s_axil_wready  = write_ready && rst_n;
  assign s_axil_arready = read_ready && rst_n;
  assign write_accept   = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign read_accept    = s_axil_arready && s_axil_arvalid;

  // Decode writes
  logic       configurable;
  logic [9:0] write_word;
  logic       write_error;
  logic       write_table;
  logic       write_ctrl;
  logic       write_status;
  logic       write_drop_count;
  logic       write_sat_count;
  logic       write_range_looks;
  logic       write_azimuth_looks;
  logic       write_tile_length;
  logic       write_gain;
  logic       write_shift;

  assign configurable = !enable && idle;
  assign write_word   = s_axil_awaddr[11:2];

  always_comb begin
    write_error         = 1'b0;
    write_table         = 1'b0;
    write_ctrl          = 1'b0;
    write_status        = 1'b0;
    write_drop_count    = 1'b0;
    write_sat_count     = 1'b0;
    write_range_looks   = 1'b0;
    write_azimuth_looks = 1'b0;
    write_tile_length   = 1'b0;
    write_gain          = 1'b0;
    write_shift         = 1'b0;
    if (s_axil_wstrb != 4'hF) begin
      write_error = 1'b1;
    end else if (s_axil_awaddr[11:10] == 2'b01) begin
      write_table = configurable;
      write_error = !configurable;
    end else begin
      case (write_word)
        ADDRESS_CTRL: begin
          write_ctrl = 1'b1;
        end
        ADDRESS_STATUS: begin
          write_status = 1'b1;
        end
        ADDRESS_DROP_COUNT: begin
          write_drop_count = 1'b1;
        end
        ADDRESS_SAT_COUNT: begin
          write_sat_count = 1'b1;
        end
        ADDRESS_RANGE_LOOKS: begin
          write_range_looks = configurable && s_axil_wdata >= 32'd2 && s_axil_wdata <= 32'd8;
          write_error       = !write_range_looks;
        end
        ADDRESS_AZIMUTH_LOOKS: begin
          write_azimuth_looks = configurable && s_axil_wdata >= 32'd1 && s_axil_wdata <= 32'd16;
          write_error         = !write_azimuth_looks;
        end
        ADDRESS_TILE_LENGTH: begin
          write_tile_length = configurable && s_axil_wdata >= 32'd1 && s_axil_wdata <= 32'd256;
          write_error       = !write_tile_length;
        end
        ADDRESS_GAIN: begin
          write_gain  = configurable && s_axil_wdata <= 32'd255;
          write_error = !write_gain;
        end
        ADDRESS_SHIFT: begin
          write_shift = configurable && s_axil_wdata <= 32'd31;
          write_error = !write_shift;
        end
        default: begin
          write_error = 1'b1;
        end
      endcase
    end
  end

  // Decode reads
  logic [9:0]  read_word;
  logic        read_error;
  logic        read_table;
  logic [31:0] read_value;

  assign read_word = s_axil_araddr[11:2];

  // Byte offsets within a word are ignored
  logic unused_offset;

  assign unused_offset = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  always_comb begin
    read_error = 1'b0;
    read_table = 1'b0;
    read_value = '0;
    if (s_axil_araddr[11:10] == 2'b01) begin
      read_table = configurable;
      read_error = !configurable;
    end else begin
      case (read_word)
        ADDRESS_ID: begin
          read_value = IDENTIFIER;
        end
        ADDRESS_CTRL: begin
          read_value = {31'd0, enable};
        end
        ADDRESS_STATUS: begin
          read_value = {27'd0, sat_flag, short_flag, order_flag, drop_flag, idle};
        end
        ADDRESS_DROP_COUNT: begin
          read_value = {16'd0, drop_count};
        end
        ADDRESS_RANGE_LOOKS: begin
          read_value = {28'd0, cfg_range_looks};
        end
        ADDRESS_AZIMUTH_LOOKS: begin
          read_value = {27'd0, cfg_azimuth_looks};
        end
        ADDRESS_TILE_LENGTH: begin
          read_value = {23'd0, cfg_tile_length};
        end
        ADDRESS_GAIN: begin
          read_value = {24'd0, cfg_gain};
        end
        ADDRESS_SHIFT: begin
          read_value = {27'd0, cfg_shift};
        end
        ADDRESS_PARAMS: begin
          read_value = {16'd0, 8'(LATENCY), 4'd0, 4'(NUM_UNITS)};
        end
        ADDRESS_SAT_COUNT: begin
          read_value = {16'd0, sat_count};
        end
        default: begin
          read_error = 1'b1;
        end
      endcase
    end
  end

  // Enable and strobes
  logic register_write;

  assign register_write = write_accept && !write_error;

  always_ff @(posedge clk) begin
    enable             <= rst_n && (register_write && write_ctrl ? s_axil_wdata[0] && !s_axil_wdata[1] : enable);
    abort_strobe       <= rst_n && register_write && write_ctrl && s_axil_wdata[1];
    clear_drop_strobe  <= rst_n && register_write && write_status && s_axil_wdata[1];
    clear_order_strobe <= rst_n && register_write && write_status && s_axil_wdata[2];
    clear_short_strobe <= rst_n && register_write && write_status && s_axil_wdata[3];
    clear_count_strobe <= rst_n && register_write && write_drop_count;
    clear_sat_strobe       <= rst_n && register_write && write_status && s_axil_wdata[4];
    clear_sat_count_strobe <= rst_n && register_write && write_sat_count;
  end

  // Configuration registers
  logic range_looks_clk;
  logic azimuth_looks_clk;
  logic tile_length_clk;
  logic gain_clk;
  logic shift_clk;

  pmr_clock_gate u_range_looks_gate (
    .clk         (clk),
    .enable      (!rst_n || (register_write && write_range_looks)),
    .test_enable (scan_en),
    .gated_clk   (range_looks_clk)
  );

  always_ff @(posedge range_looks_clk) begin
    cfg_range_looks <= rst_n ? s_axil_wdata[3:0] : 4'd2;
  end

  pmr_clock_gate u_azimuth_looks_gate (
    .clk         (clk),
    .enable      (!rst_n || (register_write && write_azimuth_looks)),
    .test_enable (scan_en),
    .gated_clk   (azimuth_looks_clk)
  );

  always_ff @(posedge azimuth_looks_clk) begin
    cfg_azimuth_looks <= rst_n ? s_axil_wdata[4:0] : 5'd1;
  end

  pmr_clock_gate u_tile_length_gate (
    .clk         (clk),
    .enable      (!rst_n || (register_write && write_tile_length)),
    .test_enable (scan_en),
    .gated_clk   (tile_length_clk)
  );

  always_ff @(posedge tile_length_clk) begin
    cfg_tile_length <= rst_n ? s_axil_wdata[8:0] : 9'd256;
  end

  pmr_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (!rst_n || (register_write && write_gain)),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    cfg_gain <= rst_n ? s_axil_wdata[7:0] : 8'd1;
  end

  pmr_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (!rst_n || (register_write && write_shift)),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    cfg_shift <= rst_n ? s_axil_wdata[4:0] : 5'd0;
  end

  // Table access handshake
  // A core reset ends a waiting access with SLVERR. The release state then waits for
  // table_done to fall, so a late answer is never taken for the next access.
  logic table_start;
  logic table_finish;
  logic table_granted;
  logic table_payload_clk;

  assign table_start   = (write_accept && write_table) || (read_accept && read_table);
  assign table_finish  = table_request && (table_done || !core_rst_n);
  assign table_granted = core_rst_n && table_ok;

  always_ff @(posedge clk) begin
    table_request <= rst_n && (table_start || (table_request && !table_finish));
    table_release <= rst_n && (table_finish || (table_release && table_done));
  end

  pmr_clock_gate u_table_payload_gate (
    .clk         (clk),
    .enable      (table_start),
    .test_enable (scan_en),
    .gated_clk   (table_payload_clk)
  );

  always_ff @(posedge table_payload_clk) begin
    table_write      <= write_accept;
    table_address    <= write_accept ? s_axil_awaddr[9:2] : s_axil_araddr[9:2];
    table_write_data <= s_axil_wdata;
  end

  // Write response
  logic write_respond;
  logic write_respond_error;

  always_comb begin
    write_respond       = 1'b0;
    write_respond_error = 1'b0;
    if (write_accept && !write_table) begin
      write_respond       = 1'b1;
      write_respond_error = write_error;
    end else if (table_finish && table_write) begin
      write_respond       = 1'b1;
      write_respond_error = !table_granted;
    end
  end

  logic write_error_held;

  always_ff @(posedge clk) begin
    s_axil_bvalid    <= rst_n && (write_respond || (s_axil_bvalid && !s_axil_bready));
    write_error_held <= rst_n && (write_respond ? write_respond_error : write_error_held && s_axil_bvalid && !s_axil_bready);
  end

  assign s_axil_bresp = {write_error_held, 1'b0};

  // Read response
  logic        read_respond;
  logic        read_respond_error;
  logic [31:0] read_respond_data;
  logic        read_taken;
  logic        read_error_held;
  logic        read_data_clk;

  always_comb begin
    read_respond       = 1'b0;
    read_respond_error = 1'b0;
    read_respond_data  = '0;
    if (read_accept && !read_table) begin
      read_respond       = 1'b1;
      read_respond_error = read_error;
      read_respond_data  = read_error ? 32'd0 : read_value;
    end else if (table_finish && !table_write) begin
      read_respond       = 1'b1;
      read_respond_error = !table_granted;
      read_respond_data  = table_granted ? table_read_data : 32'd0;
    end
  end

  assign read_taken = s_axil_rvalid && s_axil_rready;

  always_ff @(posedge clk) begin
    s_axil_rvalid   <= rst_n && (read_respond || (s_axil_rvalid && !s_axil_rready));
    read_error_held <= rst_n && (read_respond ? read_respond_error : read_error_held && !read_taken);
  end

  assign s_axil_rresp = {read_error_held, 1'b0};

  // Load the read data, and zero when taken, so rdata is zero while rvalid is low
  pmr_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (!rst_n || read_respond || read_taken),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    s_axil_rdata <= {32{rst_n && read_respond}} & read_respond_data;
  end

endmodule
