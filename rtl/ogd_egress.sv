module ogd_egress #(
  parameter int GRID_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         fused_valid,
  input  logic [6:0]   fused_row,
  input  logic [5:0]   fused_pair,
  input  logic [31:0]  fused_cells,
  output logic         grid_credit,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [127:0] ray_data,
  input  logic         ray_last,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tid,
  output logic         m_axis_tuser
);

  localparam int GRID_BITS = $clog2(GRID_DEPTH);

  logic [95:0]        pack;
  logic               grid_write;
  logic               grid_read;
  logic               fifo_clk;
  logic [129:0]       grid_entry [GRID_DEPTH];
  logic [GRID_BITS:0] grid_write_pointer;
  logic [GRID_BITS:0] grid_read_pointer;
  logic               grid_available;
  logic [129:0]       grid_head;

  logic               prefer_ray;
  logic               ray_open;
  logic               take_ray;
  logic               next_valid;
  logic [127:0]       next_data;
  logic               next_last;
  logic               next_id;
  logic               next_user;

  logic               skid_valid;
  logic [127:0]       skid_data;
  logic               skid_last;
  logic               skid_id;
  logic               skid_user;
  logic               output_free;
  logic               output_valid;
  logic               output_last;
  logic               output_id;
  logic               output_user;

  // packer, the fourth beat of a word goes straight into the fifo
  assign grid_write = fused_valid && (&fused_pair[1:0]);

  always_ff @(posedge clk) begin
    if (fused_valid) begin
      case (fused_pair[1:0])
        2'd0: pack[31:0] <= fused_cells;
        2'd1: pack[63:32] <= fused_cells;
        2'd2: pack[95:64] <= fused_cells;
        default: ;
      endcase
    end
  end

  // grid fifo
  ogd_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (grid_write || grid_read || rst),
    .test_enable (test_mode),
    .gclk        (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (grid_write) begin
      grid_entry[grid_write_pointer[GRID_BITS-1:0]] <= {fused_row == 7'd0 && fused_pair[5:2] == 4'd0,
                                                        &fused_row && &fused_pair[5:2],
                                                        fused_cells,
                                                        pack};
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      grid_write_pointer <= '0;
      grid_read_pointer <= '0;
    end else begin
      if (grid_write) begin
        grid_write_pointer <= grid_write_pointer + 1'b1;
      end
      if (grid_read) begin
        grid_read_pointer <= grid_read_pointer + 1'b1;
      end
    end
  end

  assign grid_available = grid_write_pointer != grid_read_pointer;
  assign grid_head = grid_entry[grid_read_pointer[GRID_BITS-1:0]];

  // stream select, alternating when both are waiting
  assign ray_ready = !skid_valid && (prefer_ray || !grid_available);
  assign grid_read = !skid_valid && grid_available && (!prefer_ray || !ray_valid);
  assign take_ray = ray_ready && ray_valid;
  assign next_valid = grid_read || take_ray;
  assign next_data = grid_read ? grid_head[127:0] : ray_data;
  assign next_last = grid_read ? grid_head[128] : ray_last;
  assign next_id = !grid_read;
  assign next_user = grid_read ? grid_head[129] : !ray_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_ray <= 1'b0;
      ray_open <= 1'b0;
      grid_credit <= 1'b0;
    end else begin
      if (grid_read) begin
        prefer_ray <= 1'b1;
      end else if (take_ray) begin
        prefer_ray <= 1'b0;
      end
      if (take_ray) begin
        ray_open <= !ray_last;
      end
      grid_credit <= grid_read;
    end
  end

  // output register at the pins and its skid entry
  assign output_free = !output_valid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (output_free && (skid_valid || next_valid)) begin
      m_axis_tdata <= skid_valid ? skid_data : next_data;
    end
  end

  // The skid entry loads each beat offered while it is empty: its content counts only once
  // skid_valid rises, so its enable does not wait for m_axis_tready.
  always_ff @(posedge clk) begin
    if (!skid_valid && next_valid) begin
      skid_data <= next_data;
      skid_last <= next_last;
      skid_id <= next_id;
      skid_user <= next_user;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      output_valid <= 1'b0;
      output_last <= 1'b0;
      output_id <= 1'b0;
      output_user <= 1'b0;
    end else if (skid_valid) begin
      if (output_free) begin
        skid_valid <= 1'b0;
        output_valid <= 1'b1;
        output_last <= skid_last;
        output_id <= skid_id;
        output_user <= skid_user;
      end
    end else if (next_valid) begin
      if (output_free) begin
        output_valid <= 1'b1;
        output_last <= next_last;
        output_id <= next_id;
        output_user <= next_user;
      end else begin
        skid_valid <= 1'b1;
      end
    end else if (output_free) begin
      output_valid <= 1'b0;
    end
  end

  // the port is gated with rst, so it goes quiet in the cycle before rst clears the registers
  // above and no beat leaves at that edge
  assign m_axis_tvalid = output_valid && !rst;
  assign m_axis_tlast = output_last && !rst;
  assign m_axis_tid = output_id && !rst;
  assign m_axis_tuser = output_user && !rst;

endmodule
