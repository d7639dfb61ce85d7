module ogd_regs (
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               test_mode,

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

  output logic               commit_request,
  input  logic               commit_acknowledge,
  input  logic               framing_event,
  input  logic               stale_event,
  input  logic               discard_event,
  input  logic [15:0]        frame_count,

  output logic signed [17:0] bank_pose_a,
  output logic signed [17:0] bank_pose_b,
  output logic signed [17:0] bank_pose_d,
  output logic signed [17:0] bank_pose_e,
  output logic signed [23:0] bank_pose_tx,
  output logic signed [23:0] bank_pose_ty,
  output logic [7:0]         bank_decay,
  output logic [15:0]        bank_clamp,
  output logic [7:0]         bank_occ_threshold,
  output logic [15:0]        bank_ego_box,
  output logic [15:0]        bank_target_frame,
  output logic               bank_clear_prev,
  output logic [255:0]       bank_table
);

  localparam int REGISTERS = 24;

  localparam int CTRL = 0;
  localparam int STATUS = 1;
  localparam int FRAME = 2;
  localparam int POSE_A = 4;
  localparam int POSE_B = 5;
  localparam int POSE_D = 6;
  localparam int POSE_E = 7;
  localparam int POSE_TX = 8;
  localparam int POSE_TY = 9;
  localparam int DECAY = 10;
  localparam int CLAMP = 11;
  localparam int OCC_THRESHOLD = 12;
  localparam int TARGET_FRAME = 13;
  localparam int FLAGS = 14;
  localparam int EGO_BOX = 15;
  localparam int MARGIN = 16;

  // implemented bits and reset values of the settings
  function automatic logic [31:0] field_mask(input int index);
    case (index)
      POSE_A, POSE_B, POSE_D, POSE_E: return 32'h0003_FFFF;
      POSE_TX, POSE_TY: return 32'h00FF_FFFF;
      DECAY, OCC_THRESHOLD: return 32'h0000_00FF;
      CLAMP, TARGET_FRAME: return 32'h0000_FFFF;
      FLAGS: return 32'h0000_0001;
      default: return index >= MARGIN ? 32'hFFFF_FFFF : 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      POSE_A, POSE_E: return 32'h0001_0000;
      DECAY: return 32'h0000_0078;
      CLAMP: return 32'h0000_649C;
      OCC_THRESHOLD: return 32'h0000_0020;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // no wait states, no errors
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  logic       transfer;
  logic       hit;
  logic [3:0] lanes;

  assign transfer = hsel && hready && (htrans == 2'b10 || htrans == 2'b11);
  assign hit = haddr[11:7] == 5'd0;

  assign lanes = hsize == 3'd0 ? 4'b0001 << haddr[1:0] : hsize == 3'd1 ? {haddr[1], haddr[1], !haddr[1], !haddr[1]} : 4'b1111;

  logic       write_pending;
  logic [4:0] write_index;
  logic [3:0] write_lanes;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= transfer && hwrite && hit;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer && hwrite) begin
      write_index <= haddr[6:2];
      write_lanes <= lanes;
    end
  end

  // data phase
  logic [31:0]          lane_mask;
  logic [REGISTERS-1:0] write_select;

  assign lane_mask = {{8{write_lanes[3]}}, {8{write_lanes[2]}}, {8{write_lanes[1]}}, {8{write_lanes[0]}}};

  always_comb begin
    for (int index = 0; index < REGISTERS; index++) begin
      write_select[index] = write_pending && (write_index == 5'(index));
    end
  end

  // settings register file
  logic                           register_clock;
  logic [REGISTERS-1:0][31:0]     settings;
  logic [REGISTERS-1:0][31:0]     settings_next;

  always_comb begin
    for (int index = 0; index < REGISTERS; index++) begin
      if (write_select[index]) begin
        settings_next[index] = ((settings[index] & ~lane_mask) | (hwdata & lane_mask)) & field_mask(index);
      end else begin
        settings_next[index] = settings[index] & field_mask(index);
      end
    end
  end

  ogd_clock_gate u_register_gate (
    .clk         (hclk),
    .enable      (write_pending || !hresetn),
    .test_enable (test_mode),
    .gclk        (register_clock)
  );

  always_ff @(posedge register_clock) begin
    for (int index = 0; index < REGISTERS; index++) begin
      if (!hresetn) begin
        settings[index] <= reset_value(index);
      end else begin
        settings[index] <= settings_next[index];
      end
    end
  end

  // The footprint is kept out of the settings array, so that the ECO on the release 1.0 layout
  // finds its flip-flops by name.
  logic [15:0] ego_box;
  logic [15:0] ego_box_next;

  assign ego_box_next = write_select[EGO_BOX] ? (ego_box & ~lane_mask[15:0]) | (hwdata[15:0] & lane_mask[15:0]) : ego_box;

  always_ff @(posedge register_clock) begin
    if (!hresetn) begin
      ego_box <= 16'd0;
    end else begin
      ego_box <= ego_box_next;
    end
  end

  // commit handshake
  logic commit_write;
  logic commit_busy;
  logic commit_accept;

  assign commit_write = write_select[CTRL] && write_lanes[0] && hwdata[0];
  assign commit_busy = commit_request || commit_acknowledge;
  assign commit_accept = commit_write && !commit_busy && hresetn;

  // a request is raised only while the synchronised acknowledge is low, also after hresetn,
  // so an acknowledge still in flight from a cancelled request cannot retire a new one
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_request <= 1'b0;
    end else if (commit_accept) begin
      commit_request <= 1'b1;
    end else if (commit_acknowledge) begin
      commit_request <= 1'b0;
    end
  end

  // transfer bank
  logic bank_clock;

  ogd_clock_gate u_bank_gate (
    .clk         (hclk),
    .enable      (commit_accept),
    .test_enable (test_mode),
    .gclk        (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    bank_pose_a <= settings[POSE_A][17:0];
    bank_pose_b <= settings[POSE_B][17:0];
    bank_pose_d <= settings[POSE_D][17:0];
    bank_pose_e <= settings[POSE_E][17:0];
    bank_pose_tx <= settings[POSE_TX][23:0];
    bank_pose_ty <= settings[POSE_TY][23:0];
    bank_decay <= settings[DECAY][7:0];
    bank_clamp <= settings[CLAMP][15:0];
    bank_occ_threshold <= settings[OCC_THRESHOLD][7:0];
    bank_ego_box <= ego_box;
    bank_target_frame <= settings[TARGET_FRAME][15:0];
    bank_clear_prev <= settings[FLAGS][0];
    bank_table <= settings[MARGIN +: 8];
  end

  // status, sticky bits cleared by writing 1
  logic [4:0] status;
  logic [4:0] status_clear;
  logic [4:0] status_event;
  logic [4:0] status_next;

  assign status_clear = write_select[STATUS] && write_lanes[0] ? hwdata[4:0] & 5'b11101 : 5'b00000;
  assign status_event = {discard_event, stale_event, commit_write && commit_busy, 1'b0, framing_event};
  assign status_next = (status & ~status_clear) | status_event;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status <= 5'b00000;
    end else begin
      status <= status_next;
    end
  end

  // read data, with a write in its data phase merged
  logic [REGISTERS-1:0][31:0] read_value;

  assign read_value = {settings_next[REGISTERS-1:EGO_BOX+1], 16'd0, ego_box_next, settings_next[EGO_BOX-1:FRAME+1],
                       16'd0, frame_count, 27'd0, status_next[4:2], commit_busy || commit_accept, status_next[0], 32'd0};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (transfer && !hwrite) begin
      hrdata <= hit && haddr[6:2] < 5'(REGISTERS) ? read_value[haddr[6:2]] : 32'd0;
    end
  end

endmodule
