module ogd_bitmap_writer (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic             fused_valid,
  input  logic [6:0]       fused_row,
  input  logic [5:0]       fused_pair,
  input  logic             fused_tag,
  input  logic [1:0]       fused_occ,
  input  logic [15:0]      set_ego_box,

  output logic [3:0]       write_request,
  output logic [1:0][6:0]  write_address,
  output logic [1:0][63:0] write_data,
  input  logic [3:0]       write_grant,

  output logic             frame_done,
  output logic             frame_half,
  output logic [1:0][15:0] ego_box_half
);

  logic gclk;

  ogd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (fused_valid | rst),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // The tile-row buffer is a shift register of the last 451 beats, newest at the bottom. A tile's
  // first byte is 451 beats old when its last beat arrives, so the word is read from fixed offsets.
  logic [901:0] history;
  logic [903:0] window;

  always_ff @(posedge gclk) begin
    history <= window[901:0];
  end

  assign window = {history, fused_occ};

  // tile word from fixed beat offsets
  logic [63:0] tile;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 4; j++) begin
        tile[8*i+2*j +: 2] = window[2*(64*(7-i)+3-j) +: 2];
      end
    end
  end

  // tile completion
  logic       tile_done;
  logic       last_tile;
  logic       parity;
  logic [3:0] bank_select;

  assign tile_done = fused_valid & (fused_row[2:0] == 3'd7) & (fused_pair[1:0] == 2'd3);
  assign last_tile = (fused_row == 7'd127) & (fused_pair == 6'd63);
  assign parity = fused_pair[2];

  always_comb begin
    bank_select = '0;
    bank_select[{fused_row[3], fused_pair[2]}] = tile_done;
  end

  // write word and address by tile column parity
  always_ff @(posedge gclk) begin
    if (tile_done) begin
      write_data[parity] <= tile;
      write_address[parity] <= {fused_tag, fused_row[6:4], fused_pair[5:3]};
    end
  end

  // write requests and frame completion
  logic last_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_request <= '0;
      last_pending <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      write_request <= (write_request & ~write_grant) | bank_select;
      last_pending <= (last_pending & ~write_grant[3]) | (tile_done & last_tile);
      frame_done <= last_pending & write_grant[3];
    end
  end

  assign frame_half = write_address[1][6];

  // Each half keeps the footprint of the frame written into it. Frame n + 1 loads its set before
  // frame n's rays start, so a single copy taken at the ray start would be one frame late.
  logic first_cell;

  assign first_cell = fused_valid & (fused_row == 7'd0) & (fused_pair == 6'd0);

  always_ff @(posedge gclk) begin
    if (first_cell) begin
      ego_box_half[fused_tag] <= set_ego_box;
    end
  end

endmodule
