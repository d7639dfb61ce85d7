module gunsan_ogd #(
  parameter int NUM_WALKERS = 3
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tid,
  output logic         m_axis_tuser,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int MEAS_DEPTH = 8;
  localparam int GRID_DEPTH = 4;

  logic               rst;

  logic               beat_valid;
  logic               beat_first;
  logic               beat_tag;
  logic               beat_pad;
  logic [255:0]       beat_data;
  logic               frame_start;
  logic [15:0]        frame_number;
  logic               framing_error;
  logic               meas_credit;

  logic               decode_valid;
  logic               decode_first;
  logic               decode_tag;
  logic [1:0]         decode_known;
  logic [31:0]        decode_cells;

  logic               prev_valid;
  logic               prev_ready;
  logic [31:0]        prev_cells;
  logic [1:0]         half_free;
  logic               grid_credit;

  logic               fuse_valid;
  logic               fuse_first;
  logic [6:0]         fuse_row;
  logic [5:0]         fuse_pair;
  logic               fuse_tag;
  logic [1:0]         fuse_known;
  logic [31:0]        fuse_meas;
  logic [31:0]        fuse_prev;

  logic               fused_valid;
  logic [6:0]         fused_row;
  logic [5:0]         fused_pair;
  logic               fused_tag;
  logic [31:0]        fused_cells;
  logic [1:0]         fused_occ;

  logic               ray_valid;
  logic               ray_ready;
  logic [127:0]       ray_data;
  logic               ray_last;

  logic               set_load;
  logic [15:0]        set_frame;
  logic signed [17:0] set_pose_a;
  logic signed [17:0] set_pose_b;
  logic signed [17:0] set_pose_d;
  logic signed [17:0] set_pose_e;
  logic signed [23:0] set_pose_tx;
  logic signed [23:0] set_pose_ty;
  logic [7:0]         set_decay;
  logic signed [7:0]  set_clamp_min;
  logic signed [7:0]  set_clamp_max;
  logic signed [7:0]  set_occ_threshold;
  logic [15:0]        set_ego_box;
  logic [255:0]       set_table;
  logic               set_prev_unknown;

  // lane 1 runs in step with lane 0, whose sideband is used for both
  /* verilator lint_off UNUSEDSIGNAL */
  logic               decode1_valid;
  logic               decode1_first;
  logic               decode1_tag;
  logic               fused1_valid;
  logic [6:0]         fused1_row;
  logic [5:0]         fused1_pair;
  logic               fused1_tag;
  logic [2:0]         unused_ahb;
  logic [15:0]        unused_scan;
  /* verilator lint_on UNUSEDSIGNAL */

  // hburst, hprot and hmastlock are not used, and the scan chains are stitched in the flow
  assign unused_ahb = {|hburst, |hprot, hmastlock};
  assign unused_scan = scan_in;
  assign scan_out = '0;

  ogd_reset_sync u_rst_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst         (rst)
  );

  ogd_ingress #(
    .CREDITS (MEAS_DEPTH)
  ) u_ingress (
    .clk           (clk_core),
    .rst           (rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .credit_return (meas_credit),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_tag      (beat_tag),
    .beat_pad      (beat_pad),
    .beat_data     (beat_data),
    .frame_start   (frame_start),
    .frame_number  (frame_number),
    .framing_error (framing_error)
  );

  ogd_decode u_decode0 (
    .clk       (clk_core),
    .rst       (rst),
    .set_table (set_table),
    .in_valid  (beat_valid),
    .in_first  (beat_first),
    .in_tag    (beat_tag),
    .in_pad    (beat_pad),
    .in_cell   (beat_data[127:0]),
    .out_valid (decode_valid),
    .out_first (decode_first),
    .out_tag   (decode_tag),
    .out_known (decode_known[0]),
    .out_cell  (decode_cells[15:0])
  );

  ogd_decode u_decode1 (
    .clk       (clk_core),
    .rst       (rst),
    .set_table (set_table),
    .in_valid  (beat_valid),
    .in_first  (beat_first),
    .in_tag    (beat_tag),
    .in_pad    (beat_pad),
    .in_cell   (beat_data[255:128]),
    .out_valid (decode1_valid),
    .out_first (decode1_first),
    .out_tag   (decode1_tag),
    .out_known (decode_known[1]),
    .out_cell  (decode_cells[31:16])
  );

  ogd_join #(
    .MEAS_DEPTH   (MEAS_DEPTH),
    .GRID_CREDITS (GRID_DEPTH)
  ) u_join (
    .clk         (clk_core),
    .rst         (rst),
    .meas_valid  (decode_valid),
    .meas_first  (decode_first),
    .meas_tag    (decode_tag),
    .meas_known  (decode_known),
    .meas_cells  (decode_cells),
    .meas_credit (meas_credit),
    .prev_valid  (prev_valid),
    .prev_ready  (prev_ready),
    .prev_cells  (prev_cells),
    .half_free   (half_free),
    .grid_credit (grid_credit),
    .fuse_valid  (fuse_valid),
    .fuse_first  (fuse_first),
    .fuse_row    (fuse_row),
    .fuse_pair   (fuse_pair),
    .fuse_tag    (fuse_tag),
    .fuse_known  (fuse_known),
    .fuse_meas   (fuse_meas),
    .fuse_prev   (fuse_prev)
  );

  ogd_fuse u_fuse0 (
    .clk               (clk_core),
    .rst               (rst),
    .set_decay         (set_decay),
    .set_clamp_min     (set_clamp_min),
    .set_clamp_max     (set_clamp_max),
    .set_occ_threshold (set_occ_threshold),
    .in_valid          (fuse_valid),
    .in_first          (fuse_first),
    .in_row            (fuse_row),
    .in_pair           (fuse_pair),
    .in_tag            (fuse_tag),
    .in_known          (fuse_known[0]),
    .in_prev           (fuse_prev[15:0]),
    .in_meas           (fuse_meas[15:0]),
    .out_valid         (fused_valid),
    .out_row           (fused_row),
    .out_pair          (fused_pair),
    .out_tag           (fused_tag),
    .out_cell          (fused_cells[15:0]),
    .out_occ           (fused_occ[0])
  );

  ogd_fuse u_fuse1 (
    .clk               (clk_core),
    .rst               (rst),
    .set_decay         (set_decay),
    .set_clamp_min     (set_clamp_min),
    .set_clamp_max     (set_clamp_max),
    .set_occ_threshold (set_occ_threshold),
    .in_valid          (fuse_valid),
    .in_first          (fuse_first),
    .in_row            (fuse_row),
    .in_pair           (fuse_pair),
    .in_tag            (fuse_tag),
    .in_known          (fuse_known[1]),
    .in_prev           (fuse_prev[31:16]),
    .in_meas           (fuse_meas[31:16]),
    .out_valid         (fused1_valid),
    .out_row           (fused1_row),
    .out_pair          (fused1_pair),
    .out_tag           (fused1_tag),
    .out_cell          (fused_cells[31:16]),
    .out_occ           (fused_occ[1])
  );

  ogd_egress #(
    .GRID_DEPTH (GRID_DEPTH)
  ) u_egress (
    .clk           (clk_core),
    .rst           (rst),
    .test_mode     (test_mode),
    .fused_valid   (fused_valid),
    .fused_row     (fused_row),
    .fused_pair    (fused_pair),
    .fused_cells   (fused_cells),
    .grid_credit   (grid_credit),
    .ray_valid     (ray_valid),
    .ray_ready     (ray_ready),
    .ray_data      (ray_data),
    .ray_last      (ray_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser)
  );

  ogd_warp_path u_warp (
    .clk              (clk_core),
    .rst              (rst),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .set_load         (set_load),
    .set_frame        (set_frame),
    .set_pose_a       (set_pose_a),
    .set_pose_b       (set_pose_b),
    .set_pose_d       (set_pose_d),
    .set_pose_e       (set_pose_e),
    .set_pose_tx      (set_pose_tx),
    .set_pose_ty      (set_pose_ty),
    .set_prev_unknown (set_prev_unknown),
    .fused_valid      (fused_valid),
    .fused_row        (fused_row),
    .fused_pair       (fused_pair),
    .fused_tag        (fused_tag),
    .fused_cells      (fused_cells),
    .prev_valid       (prev_valid),
    .prev_ready       (prev_ready),
    .prev_cells       (prev_cells)
  );

  ogd_ray_path #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_ray (
    .clk         (clk_core),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .fused_valid (fused_valid),
    .fused_row   (fused_row),
    .fused_pair  (fused_pair),
    .fused_tag   (fused_tag),
    .fused_occ   (fused_occ),
    .set_ego_box (set_ego_box),
    .half_free   (half_free),
    .ray_valid   (ray_valid),
    .ray_ready   (ray_ready),
    .ray_data    (ray_data),
    .ray_last    (ray_last)
  );

  ogd_control u_ctrl (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .clk               (clk_core),
    .rst               (rst),
    .test_mode         (test_mode),
    .frame_start       (frame_start),
    .frame_number      (frame_number),
    .framing_error     (framing_error),
    .set_load          (set_load),
    .set_frame         (set_frame),
    .set_pose_a        (set_pose_a),
    .set_pose_b        (set_pose_b),
    .set_pose_d        (set_pose_d),
    .set_pose_e        (set_pose_e),
    .set_pose_tx       (set_pose_tx),
    .set_pose_ty       (set_pose_ty),
    .set_decay         (set_decay),
    .set_clamp_min     (set_clamp_min),
    .set_clamp_max     (set_clamp_max),
    .set_occ_threshold (set_occ_threshold),
    .set_ego_box       (set_ego_box),
    .set_table         (set_table),
    .set_prev_unknown  (set_prev_unknown)
  );

endmodule
