// Ruff-PMR top level
module pmr #(
  parameter int NUM_UNITS = 5
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         s_axis_tvalid,
  input  logic [79:0]  s_axis_tdata,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Reset synchronizers
  // The core reset also follows the clk_cfg reset, because the datapath cannot run on reset
  // configuration.
  logic cfg_rst_n;
  logic core_rst_n;

  pmr_reset_sync u_cfg_reset (
    .clk        (clk_cfg),
    .reset_in_n (rst_cfg_n),
    .scan_mode  (scan_mode),
    .bypass_n   (rst_cfg_n),
    .reset_n    (cfg_rst_n)
  );

  pmr_reset_sync u_core_reset (
    .clk        (clk_core),
    .reset_in_n (rst_core_n && cfg_rst_n),
    .scan_mode  (scan_mode),
    .bypass_n   (rst_core_n),
    .reset_n    (core_rst_n)
  );

  // Control registers
  logic        enable;
  logic [3:0]  cfg_range_looks;
  logic [4:0]  cfg_azimuth_looks;
  logic [8:0]  cfg_tile_length;
  logic [7:0]  cfg_gain;
  logic [4:0]  cfg_shift;
  logic        abort_strobe;
  logic        clear_drop_strobe;
  logic        clear_order_strobe;
  logic        clear_short_strobe;
  logic        clear_count_strobe;
  logic        clear_sat_strobe;
  logic        clear_sat_count_strobe;
  logic        idle;
  logic        drop_flag;
  logic        order_flag;
  logic        short_flag;
  logic [15:0] drop_count;
  logic        sat_flag;
  logic [15:0] sat_count;
  logic        table_request;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic        table_done;
  logic        table_ok;
  logic [31:0] table_read_data;

  pmr_regs #(
    .NUM_UNITS (NUM_UNITS)
  ) u_regs (
    .clk                (clk_cfg),
    .rst_n              (cfg_rst_n),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .enable             (enable),
    .cfg_range_looks    (cfg_range_looks),
    .cfg_azimuth_looks  (cfg_azimuth_looks),
    .cfg_tile_length    (cfg_tile_length),
    .cfg_gain           (cfg_gain),
    .cfg_shift          (cfg_shift),
    .abort_strobe       (abort_strobe),
    .clear_drop_strobe  (clear_drop_strobe),
    .clear_order_strobe (clear_order_strobe),
    .clear_short_strobe (clear_short_strobe),
    .clear_count_strobe (clear_count_strobe),
    .clear_sat_strobe   (clear_sat_strobe),
    .clear_sat_count_strobe (clear_sat_count_strobe),
    .idle               (idle),
    .drop_flag          (drop_flag),
    .order_flag         (order_flag),
    .short_flag         (short_flag),
    .drop_count         (drop_count),
    .sat_flag           (sat_flag),
    .sat_count          (sat_count),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_ok           (table_ok),
    .table_read_data    (table_read_data)
  );

  // Core status
  logic abort;
  logic drop_event;
  logic order_event;
  logic short_event;
  logic saturation;

  pmr_status u_status (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .drop_event         (drop_event),
    .order_event        (order_event),
    .short_event        (short_event),
    .abort_strobe       (abort_strobe),
    .clear_drop_strobe  (clear_drop_strobe),
    .clear_order_strobe (clear_order_strobe),
    .clear_short_strobe (clear_short_strobe),
    .clear_count_strobe (clear_count_strobe),
    .saturation_event   (saturation),
    .clear_sat_strobe   (clear_sat_strobe),
    .clear_sat_count_strobe (clear_sat_count_strobe),
    .abort_pulse        (abort),
    .drop_flag          (drop_flag),
    .order_flag         (order_flag),
    .short_flag         (short_flag),
    .drop_count         (drop_count),
    .sat_flag           (sat_flag),
    .sat_count          (sat_count)
  );

  // Front end
  logic         fire;
  logic [7:0]   fire_column;
  logic         fire_last_line;
  logic         fire_tlast;
  logic [383:0] column_data;
  logic         line_end;
  logic         line_end_group;
  logic         line_end_filler;

  pmr_front #(
    .NUM_UNITS (NUM_UNITS)
  ) u_front (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tlast      (s_axis_tlast),
    .enable            (enable),
    .abort             (abort),
    .cfg_range_looks   (cfg_range_looks),
    .cfg_azimuth_looks (cfg_azimuth_looks),
    .cfg_tile_length   (cfg_tile_length),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_done        (table_done),
    .table_ok          (table_ok),
    .table_read_data   (table_read_data),
    .idle              (idle),
    .drop_event        (drop_event),
    .order_event       (order_event),
    .short_event       (short_event),
    .fire              (fire),
    .fire_column       (fire_column),
    .fire_last_line    (fire_last_line),
    .fire_tlast        (fire_tlast),
    .column_data       (column_data),
    .line_end          (line_end),
    .line_end_group    (line_end_group),
    .line_end_filler   (line_end_filler)
  );

  // Back end
  pmr_back u_back (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fire            (fire),
    .fire_column     (fire_column),
    .fire_last_line  (fire_last_line),
    .fire_tlast      (fire_tlast),
    .column_data     (column_data),
    .line_end        (line_end),
    .line_end_group  (line_end_group),
    .line_end_filler (line_end_filler),
    .cfg_gain        (cfg_gain),
    .cfg_shift       (cfg_shift),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .saturation      (saturation)
  );

  // Scan outputs, connected when the chains are stitched
  assign scan_out = 8'd0;

  logic unused_scan;

  assign unused_scan = ^scan_in;

endmodule
