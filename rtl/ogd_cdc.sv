module ogd_cdc (
  input  logic               hclk,

  input  logic               commit_request,
  output logic               commit_acknowledge,
  output logic               framing_event,
  output logic               stale_event,
  output logic               discard_event,
  output logic [15:0]        frame_count,

  input  logic signed [17:0] bank_pose_a,
  input  logic signed [17:0] bank_pose_b,
  input  logic signed [17:0] bank_pose_d,
  input  logic signed [17:0] bank_pose_e,
  input  logic signed [23:0] bank_pose_tx,
  input  logic signed [23:0] bank_pose_ty,
  input  logic [7:0]         bank_decay,
  input  logic [15:0]        bank_clamp,
  input  logic [7:0]         bank_occ_threshold,
  input  logic [15:0]        bank_ego_box,
  input  logic [15:0]        bank_target_frame,
  input  logic               bank_clear_prev,
  input  logic [255:0]       bank_table,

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

  localparam logic signed [17:0] UNIT = 18'sh10000;

  // request into clk_core
  logic request_sync;

  ogd_sync u_request_sync (
    .clk (clk),
    .d   (commit_request),
    .q   (request_sync)
  );

  // The transfer bank is stable while the synchronised request is high, so the target
  // compare is registered under the request and reads 0 in the first cycle of a request.
  logic [15:0] frame_distance;
  logic        target_match;
  logic        target_passed;

  assign frame_distance = frame_number - bank_target_frame;

  always_ff @(posedge clk) begin
    target_match <= request_sync && (frame_number == bank_target_frame);
    target_passed <= request_sync && (frame_distance != 16'd0) && !frame_distance[15];
  end

  // decision at the frame start
  logic reset_first;
  logic acknowledge;
  logic request_open;
  logic take;
  logic discard;

  always_ff @(posedge clk) begin
    reset_first <= rst;
  end

  // a request that is high when the reset ends is discarded before any frame can take it
  assign request_open = request_sync && !acknowledge && !reset_first;
  assign take = frame_start && request_open && target_match;
  assign discard = (frame_start && request_open && target_passed) || (reset_first && request_sync);

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (take || discard) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  logic        start_delayed;
  logic        take_delayed;
  logic        first_frame;
  logic [15:0] start_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delayed <= 1'b0;
      take_delayed <= 1'b0;
      set_load <= 1'b0;
    end else begin
      start_delayed <= frame_start;
      take_delayed <= take;
      set_load <= start_delayed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_frame <= 1'b1;
    end else if (start_delayed) begin
      first_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      start_frame <= frame_number;
    end
  end

  // core settings, loaded in the cycle after the frame start
  logic settings_clock;

  ogd_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (start_delayed || rst),
    .test_enable (test_mode),
    .gclk        (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (rst) begin
      set_decay <= 8'h78;
      set_clamp_min <= -8'sd100;
      set_clamp_max <= 8'sd100;
      set_occ_threshold <= 8'sh20;
      set_ego_box <= 16'd0;
      set_table <= '0;
    end else if (take_delayed) begin
      set_decay <= bank_decay;
      set_clamp_min <= bank_clamp[7:0];
      set_clamp_max <= bank_clamp[15:8];
      set_occ_threshold <= bank_occ_threshold;
      set_ego_box <= bank_ego_box;
      set_table <= bank_table;
    end
  end

  // pose, frame and unknown-previous flag are rewritten at every frame start and in reset
  always_ff @(posedge settings_clock) begin
    if (take_delayed) begin
      set_pose_a <= bank_pose_a;
      set_pose_b <= bank_pose_b;
      set_pose_d <= bank_pose_d;
      set_pose_e <= bank_pose_e;
      set_pose_tx <= bank_pose_tx;
      set_pose_ty <= bank_pose_ty;
    end else begin
      set_pose_a <= UNIT;
      set_pose_b <= '0;
      set_pose_d <= '0;
      set_pose_e <= UNIT;
      set_pose_tx <= '0;
      set_pose_ty <= '0;
    end
    set_frame <= start_frame;
    set_prev_unknown <= first_frame || (take_delayed && bank_clear_prev);
  end

  // Status events are sent as pulses, high for 8 cycles and low for at least 8, and events of
  // one kind in between merge. A toggle would report a false event when rst clears it.
  logic [2:0] status_raised;
  logic [2:0] status_pulse;

  assign status_raised = {discard, frame_start && !take, framing_error};

  for (genvar kind = 0; kind < 3; kind++) begin : gen_status
    logic       pending;
    logic       pulse;
    logic [3:0] timer;
    logic       launch;

    assign launch = pending && (timer == 4'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        pending <= 1'b0;
        pulse <= 1'b0;
        timer <= 4'd0;
      end else begin
        pending <= (pending && !launch) || status_raised[kind];
        if (launch) begin
          pulse <= 1'b1;
          timer <= 4'd15;
        end else begin
          if (timer == 4'd8) begin
            pulse <= 1'b0;
          end
          if (timer != 4'd0) begin
            timer <= timer - 4'd1;
          end
        end
      end
    end

    assign status_pulse[kind] = pulse;
  end

  // a reset clears many bits of the gray code at once, and their arrival in hclk is skewed.
  // frame_hold rises four cycles before that clear and falls at least three cycles after it,
  // and FRAME reads 0 while hclk sees it high.
  logic [5:0]  reset_history;
  logic        frame_hold;
  logic [15:0] frame_gray;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[4:0], rst};
    frame_hold <= rst || (|reset_history);
  end

  always_ff @(posedge clk) begin
    if (reset_history[3]) begin
      frame_gray <= '0;
    end else if (frame_start && !rst) begin
      frame_gray <= frame_number ^ (frame_number >> 1);
    end
  end

  // hclk side
  ogd_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (commit_acknowledge)
  );

  logic [2:0] status_sync;
  logic [2:0] status_seen;

  ogd_sync #(.WIDTH(3)) u_status_sync (
    .clk (hclk),
    .d   (status_pulse),
    .q   (status_sync)
  );

  always_ff @(posedge hclk) begin
    status_seen <= status_sync;
  end

  assign framing_event = status_sync[0] && !status_seen[0];
  assign stale_event = status_sync[1] && !status_seen[1];
  assign discard_event = status_sync[2] && !status_seen[2];

  logic [15:0] frame_gray_sync;
  logic        frame_hold_sync;
  logic [15:0] frame_gray_shown;

  ogd_sync #(.WIDTH(16)) u_frame_sync (
    .clk (hclk),
    .d   (frame_gray),
    .q   (frame_gray_sync)
  );

  ogd_sync u_frame_hold_sync (
    .clk (hclk),
    .d   (frame_hold),
    .q   (frame_hold_sync)
  );

  assign frame_gray_shown = frame_hold_sync ? 16'd0 : frame_gray_sync;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      frame_count[bit_index] = ^(frame_gray_shown >> bit_index);
    end
  end

endmodule
