module ogd_control (
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               hsel,
  input  logic [11:0]        haddr,
  input  logic [1:0]         htrans,
  input  logic               hwrite,
  input  logic [2:0]         hsize,
  input  logic [31:0]        hwdata,
  input  logic               hready,
  output logic [31:0]        hrdata,
  output logic               hreadyout,
  output logic               hresp,

  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,

  input  logic               frame_start,
  input  logic [15:0]        frame_number,
  input  logic               framing_error,

  output logic               set_load,
  output logic [15:0]        set_frame,
  output logic signed [17:0] set_pose_a,
  output logic signed [17:0] set_pose_b,
  output logic signed [17:0] set_pose_d,
  output logic signed [17:0] set_pose_e,
  output logic signed [23:0] set_pose_tx,
  output logic signed [23:0] set_pose_ty,
  output logic [7:0]         set_decay,
  output logic signed [7:0]  set_clamp_min,
  output logic signed [7:0]  set_clamp_max,
  output logic signed [7:0]  set_occ_threshold,
  output logic [15:0]        set_ego_box,
  output logic [255:0]       set_table,
  output logic               set_prev_unknown
);

  logic               commit_request;
  logic               commit_acknowledge;
  logic               framing_event;
  logic               stale_event;
  logic               discard_event;
  logic [15:0]        frame_count;
  logic signed [17:0] bank_pose_a;
  logic signed [17:0] bank_pose_b;
  logic signed [17:0] bank_pose_d;
  logic signed [17:0] bank_pose_e;
  logic signed [23:0] bank_pose_tx;
  logic signed [23:0] bank_pose_ty;
  logic [7:0]         bank_decay;
  logic [15:0]        bank_clamp;
  logic [7:0]         bank_occ_threshold;
  logic [15:0]        bank_ego_box;
  logic [15:0]        bank_target_frame;
  logic               bank_clear_prev;
  logic [255:0]       bank_table;

  ogd_regs u_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .test_mode          (test_mode),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .framing_event      (framing_event),
    .stale_event        (stale_event),
    .discard_event      (discard_event),
    .frame_count        (frame_count),
    .bank_pose_a        (bank_pose_a),
    .bank_pose_b        (bank_pose_b),
    .bank_pose_d        (bank_pose_d),
    .bank_pose_e        (bank_pose_e),
    .bank_pose_tx       (bank_pose_tx),
    .bank_pose_ty       (bank_pose_ty),
    .bank_decay         (bank_decay),
    .bank_clamp         (bank_clamp),
    .bank_occ_threshold (bank_occ_threshold),
    .bank_ego_box       (bank_ego_box),
    .bank_target_frame  (bank_target_frame),
    .bank_clear_prev    (bank_clear_prev),
    .bank_table         (bank_table)
  );

  ogd_cdc u_cdc (
    .hclk               (hclk),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .framing_event      (framing_event),
    .stale_event        (stale_event),
    .discard_event      (discard_event),
    .frame_count        (frame_count),
    .bank_pose_a        (bank_pose_a),
    .bank_pose_b        (bank_pose_b),
    .bank_pose_d        (bank_pose_d),
    .bank_pose_e        (bank_pose_e),
    .bank_pose_tx       (bank_pose_tx),
    .bank_pose_ty       (bank_pose_ty),
    .bank_decay         (bank_decay),
    .bank_clamp         (bank_clamp),
    .bank_occ_threshold (bank_occ_threshold),
    .bank_ego_box       (bank_ego_box),
    .bank_target_frame  (bank_target_frame),
    .bank_clear_prev    (bank_clear_prev),
    .bank_table         (bank_table),
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .frame_start        (frame_start),
    .frame_number       (frame_number),
    .framing_error      (framing_error),
    .set_load           (set_load),
    .set_frame          (set_frame),
    .set_pose_a         (set_pose_a),
    .set_pose_b         (set_pose_b),
    .set_pose_d         (set_pose_d),
    .set_pose_e         (set_pose_e),
    .set_pose_tx        (set_pose_tx),
    .set_pose_ty        (set_pose_ty),
    .set_decay          (set_decay),
    .set_clamp_min      (set_clamp_min),
    .set_clamp_max      (set_clamp_max),
    .set_occ_threshold  (set_occ_threshold),
    .set_ego_box        (set_ego_box),
    .set_table          (set_table),
    .set_prev_unknown   (set_prev_unknown)
  );

endmodule
