module ogd_ingress #(
  parameter int CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  input  logic         credit_return,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_tag,
  output logic         beat_pad,
  output logic [255:0] beat_data,

  output logic         frame_start,
  output logic [15:0]  frame_number,
  output logic         framing_error
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic                   ready;
  logic                   capture_valid;
  logic [255:0]           capture_data;
  logic                   capture_last;
  logic                   capture_user;
  logic                   skid_valid;
  logic [255:0]           skid_data;
  logic                   skid_last;
  logic                   skid_user;
  logic                   head_valid;
  logic [255:0]           head_data;
  logic                   head_last;
  logic                   head_user;

  logic [12:0]            position;
  logic                   padding;
  logic                   tag;
  logic [CREDIT_BITS-1:0] credits;
  logic                   frame_open;
  logic                   last_position;
  logic                   credit_ok;
  logic                   pop;
  logic                   emit;
  logic                   start;
  logic                   pad_start;
  logic                   error_event;

  // ready is a copy of the empty skid entry. the reset term is taken after the flop so that
  // s_axis_tready falls in the cycle before rst clears ingress and rises in the first cycle
  // after the reset ends.
  assign s_axis_tready = ready & !rst;

  // capture register at the pins
  always_ff @(posedge clk) begin
    if (ready) begin
      capture_data <= s_axis_tdata;
      capture_last <= s_axis_tlast;
      capture_user <= s_axis_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else if (ready) begin
      capture_valid <= s_axis_tvalid;
    end
  end

  // skid entry
  always_ff @(posedge clk) begin
    if (!skid_valid && capture_valid && !pop) begin
      skid_data <= capture_data;
      skid_last <= capture_last;
      skid_user <= capture_user;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      ready <= 1'b1;
    end else begin
      skid_valid <= (skid_valid || capture_valid) && !pop;
      ready <= !((skid_valid || capture_valid) && !pop);
    end
  end

  assign head_valid = skid_valid || capture_valid;
  assign head_data = skid_valid ? skid_data : capture_data;
  assign head_last = skid_valid ? skid_last : capture_last;
  assign head_user = skid_valid ? skid_user : capture_user;

  // framing
  assign frame_open = |position;
  assign last_position = &position;
  assign credit_ok = credits != '0;

  always_comb begin
    pop = 1'b0;
    emit = 1'b0;
    start = 1'b0;
    pad_start = 1'b0;
    if (padding) begin
      emit = credit_ok;
    end else if (head_valid) begin
      if (head_user && frame_open) begin
        pad_start = 1'b1;
      end else if (!head_user && !frame_open) begin
        pop = 1'b1;
      end else begin
        pop = credit_ok;
        emit = credit_ok;
        start = credit_ok && head_user;
      end
    end
  end

  assign error_event = pad_start || (emit && !padding && (head_last != last_position));
  assign frame_start = start;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      padding <= 1'b0;
      tag <= 1'b0;
      frame_number <= '0;
      framing_error <= 1'b0;
    end else begin
      if (emit) begin
        position <= position + 13'd1;
      end
      if (pad_start) begin
        padding <= 1'b1;
      end else if (emit && last_position) begin
        padding <= 1'b0;
      end
      if (start) begin
        tag <= frame_number[0];
        frame_number <= frame_number + 16'd1;
      end
      framing_error <= error_event;
    end
  end

  // credits for the measurement fifo
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else if (emit && !credit_return) begin
      credits <= credits - 1'b1;
    end else if (!emit && credit_return) begin
      credits <= credits + 1'b1;
    end
  end

  // beat register towards decode
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      beat_first <= start;
      beat_tag <= start ? frame_number[0] : tag;
      beat_pad <= padding;
      beat_data <= head_data;
    end
  end

endmodule
