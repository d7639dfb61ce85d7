module ogd_walker #(
  parameter int NUM_WALKERS = 4,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         start,
  input  logic         half,
  input  logic [1:0][15:0] ego_box_half,

  output logic [3:0]   request,
  output logic [6:0]   address,
  input  logic [3:0]   grant,
  input  logic [3:0]   return_valid,
  input  logic [255:0] return_data,

  output logic         record_valid,
  output logic [22:0]  record,
  input  logic         record_take
);

  function automatic logic [16:0] slope_table(input logic [5:0] phi);
    case (phi)
      6'd0:    slope_table = 17'd0;
      6'd1:    slope_table = 17'd1144;
      6'd2:    slope_table = 17'd2289;
      6'd3:    slope_table = 17'd3435;
      6'd4:    slope_table = 17'd4583;
      6'd5:    slope_table = 17'd5734;
      6'd6:    slope_table = 17'd6888;
      6'd7:    slope_table = 17'd8047;
      6'd8:    slope_table = 17'd9210;
      6'd9:    slope_table = 17'd10380;
      6'd10:   slope_table = 17'd11556;
      6'd11:   slope_table = 17'd12739;
      6'd12:   slope_table = 17'd13930;
      6'd13:   slope_table = 17'd15130;
      6'd14:   slope_table = 17'd16340;
      6'd15:   slope_table = 17'd17560;
      6'd16:   slope_table = 17'd18792;
      6'd17:   slope_table = 17'd20036;
      6'd18:   slope_table = 17'd21294;
      6'd19:   slope_table = 17'd22566;
      6'd20:   slope_table = 17'd23853;
      6'd21:   slope_table = 17'd25157;
      6'd22:   slope_table = 17'd26478;
      6'd23:   slope_table = 17'd27818;
      6'd24:   slope_table = 17'd29179;
      6'd25:   slope_table = 17'd30560;
      6'd26:   slope_table = 17'd31964;
      6'd27:   slope_table = 17'd33392;
      6'd28:   slope_table = 17'd34846;
      6'd29:   slope_table = 17'd36327;
      6'd30:   slope_table = 17'd37837;
      6'd31:   slope_table = 17'd39378;
      6'd32:   slope_table = 17'd40951;
      6'd33:   slope_table = 17'd42560;
      6'd34:   slope_table = 17'd44205;
      6'd35:   slope_table = 17'd45889;
      6'd36:   slope_table = 17'd47615;
      6'd37:   slope_table = 17'd49385;
      6'd38:   slope_table = 17'd51202;
      6'd39:   slope_table = 17'd53070;
      6'd40:   slope_table = 17'd54991;
      6'd41:   slope_table = 17'd56970;
      6'd42:   slope_table = 17'd59009;
      6'd43:   slope_table = 17'd61113;
      6'd44:   slope_table = 17'd63287;
      default: slope_table = 17'd65536;
    endcase
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [1:0] slot_distance(input logic [1:0] slot, input logic [1:0] origin);
    slot_distance = (slot >= origin) ? slot - origin : slot + 2'd3 - origin;
  endfunction

  // Positions 48 to 63 lie before the ego cell, and their inverted low bits give the distance
  // less one. Positions 64 to 79 lie at or after it, and their low bits give the distance.
  function automatic logic footprint_axis(input logic [6:0] position, input logic [3:0] plus, input logic [3:0] minus);
    footprint_axis = ((position[6:4] == 3'd4) & (position[3:0] <= plus)) | ((position[6:4] == 3'd3) & (~position[3:0] < minus));
  endfunction

  logic gclk;
  logic running;
  logic setup;
  logic run;
  logic finish;
  logic flush;
  logic spare_valid;

  ogd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running | record_valid | start | rst),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  assign run = running & ~setup;
  assign flush = setup | finish;

  // ray sequence, angle is k mod 90
  logic [1:0] quadrant;
  logic [6:0] angle;
  logic [6:0] angle_sum;
  logic       angle_wrap;
  logic       last_ray;
  logic       frame_half;

  assign angle_sum = angle + 7'(NUM_WALKERS);
  assign angle_wrap = angle_sum >= 7'd90;
  assign last_ray = (quadrant == 2'd3) & angle_wrap;

  always_ff @(posedge gclk) begin
    if (rst) begin
      running <= 1'b0;
      setup <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      setup <= 1'b1;
    end else if (finish) begin
      running <= ~last_ray;
      setup <= ~last_ray;
    end else if (setup & ~spare_valid) begin
      setup <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      quadrant <= 2'd0;
      angle <= 7'(INDEX);
      frame_half <= half;
    end else if (finish) begin
      quadrant <= quadrant + 2'(angle_wrap);
      angle <= angle_wrap ? angle_sum - 7'd90 : angle_sum;
    end
  end

  // ray setup
  logic [5:0]  phi;
  logic [16:0] slope;
  logic        major_is_col;
  logic        row_negative;
  logic        col_negative;

  assign phi = (angle <= 7'd45) ? angle[5:0] : 6'(7'd90 - angle);

  always_ff @(posedge gclk) begin
    if (setup) begin
      slope <= slope_table(phi);
      major_is_col <= quadrant[0] ? (angle >= 7'd45) : (angle <= 7'd45);
      row_negative <= ((quadrant == 2'd2) & (angle != 7'd0)) | (quadrant == 2'd3);
      col_negative <= ((quadrant == 2'd1) & (angle != 7'd0)) | (quadrant == 2'd2);
    end
  end

  // tile buffer, three slots in ray order
  logic [2:0]       slot_valid;
  logic [2:0]       slot_requested;
  logic [2:0]       slot_ready;
  logic [2:0][7:0]  slot_tile;
  logic [2:0][63:0] slot_data;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [1:0]       fetch;
  logic [1:0]       free;

  always_comb begin
    free = 2'd0;
    for (int i = 0; i < 3; i++) begin
      free = free + {1'b0, ~slot_valid[i]};
    end
  end

  // lookahead stepper, finds the tiles of the ray
  logic [7:0]  look_row;
  logic [7:0]  look_col;
  logic [16:0] look_error;
  logic        look_done;
  logic [7:0]  look_next_row;
  logic [7:0]  look_next_col;
  logic [16:0] look_next_error;
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]  look_side_row;
  logic [6:0]  look_side_col;
  // verilator lint_on UNUSEDSIGNAL
  logic        look_side_valid;
  logic        look_next_inside;
  logic        look_advance;

  ogd_ray_step u_look_step (
    .row          (look_row),
    .col          (look_col),
    .error        (look_error),
    .slope        (slope),
    .major_is_col (major_is_col),
    .row_negative (row_negative),
    .col_negative (col_negative),
    .next_row     (look_next_row),
    .next_col     (look_next_col),
    .next_error   (look_next_error),
    .side_row     (look_side_row),
    .side_col     (look_side_col),
    .side_valid   (look_side_valid),
    .next_inside  (look_next_inside)
  );

  // tile push stage
  logic       push_valid;
  logic [7:0] push_side_tile;
  logic       push_side_valid;
  logic [7:0] push_main_tile;
  logic       push_main_inside;
  logic [7:0] last_tile;
  logic       last_tile_valid;
  logic       side_push;
  logic [7:0] after_side_tile;
  logic       after_side_valid;
  logic       main_push;
  logic [1:0] needed;
  logic       push_go;

  assign side_push = push_side_valid & ~(last_tile_valid & (push_side_tile == last_tile));
  assign after_side_tile = push_side_valid ? push_side_tile : last_tile;
  assign after_side_valid = push_side_valid | last_tile_valid;
  assign main_push = push_main_inside & ~(after_side_valid & (push_main_tile == after_side_tile));
  assign needed = 2'(side_push) + 2'(main_push);
  assign push_go = run & push_valid & (needed <= free);
  assign look_advance = run & ~look_done & (~push_valid | push_go);

  always_ff @(posedge gclk) begin
    if (setup) begin
      look_row <= 8'd64;
      look_col <= 8'd64;
      look_error <= 17'h10000;
    end else if (look_advance) begin
      look_row <= look_next_row;
      look_col <= look_next_col;
      look_error <= look_next_error;
    end
  end

  always_ff @(posedge gclk) begin
    if (look_advance) begin
      push_side_tile <= {look_side_row[6:3], look_side_col[6:3]};
      push_side_valid <= look_side_valid;
      push_main_tile <= {look_next_row[6:3], look_next_col[6:3]};
      push_main_inside <= look_next_inside;
    end
  end

  always_ff @(posedge gclk) begin
    if (flush) begin
      look_done <= 1'b0;
      push_valid <= 1'b0;
      last_tile_valid <= 1'b0;
    end else begin
      if (look_advance) begin
        look_done <= ~look_next_inside;
      end
      push_valid <= look_advance | (push_valid & ~push_go);
      if (push_go) begin
        last_tile <= main_push ? push_main_tile : after_side_tile;
        last_tile_valid <= after_side_valid | main_push;
      end
    end
  end

  // main stepper
  logic [7:0]  main_row;
  logic [7:0]  main_col;
  logic [16:0] main_error;
  logic [6:0]  main_steps;
  logic [7:0]  main_next_row;
  logic [7:0]  main_next_col;
  logic [16:0] main_next_error;
  logic [6:0]  main_side_row;
  logic [6:0]  main_side_col;
  logic        main_side_valid;
  logic        main_next_inside;
  logic        main_advance;

  ogd_ray_step u_main_step (
    .row          (main_row),
    .col          (main_col),
    .error        (main_error),
    .slope        (slope),
    .major_is_col (major_is_col),
    .row_negative (row_negative),
    .col_negative (col_negative),
    .next_row     (main_next_row),
    .next_col     (main_next_col),
    .next_error   (main_next_error),
    .side_row     (main_side_row),
    .side_col     (main_side_col),
    .side_valid   (main_side_valid),
    .next_inside  (main_next_inside)
  );

  // The footprint is tested on the current row and column and on their neighbours one step
  // ahead, and bit 0 of each stepped coordinate picks the result. This keeps the test off the
  // stepping path.
  logic [15:0] ego_box;
  logic [7:0]  row_ahead;
  logic [7:0]  col_ahead;
  logic        ego_row_here;
  logic        ego_row_ahead;
  logic        ego_col_here;
  logic        ego_col_ahead;
  logic        ego_side_row;
  logic        ego_side_col;
  logic        ego_next_row;
  logic        ego_next_col;

  assign ego_box = ego_box_half[frame_half];
  assign row_ahead = row_negative ? main_row - 8'd1 : main_row + 8'd1;
  assign col_ahead = col_negative ? main_col - 8'd1 : main_col + 8'd1;
  assign ego_row_here = footprint_axis(main_row[6:0], ego_box[11:8], ego_box[15:12]);
  assign ego_row_ahead = footprint_axis(row_ahead[6:0], ego_box[11:8], ego_box[15:12]);
  assign ego_col_here = footprint_axis(main_col[6:0], ego_box[3:0], ego_box[7:4]);
  assign ego_col_ahead = footprint_axis(col_ahead[6:0], ego_box[3:0], ego_box[7:4]);
  assign ego_side_row = (main_side_row[0] ^ main_row[0]) ? ego_row_ahead : ego_row_here;
  assign ego_side_col = (main_side_col[0] ^ main_col[0]) ? ego_col_ahead : ego_col_here;
  assign ego_next_row = (main_next_row[0] ^ main_row[0]) ? ego_row_ahead : ego_row_here;
  assign ego_next_col = (main_next_col[0] ^ main_col[0]) ? ego_col_ahead : ego_col_here;

  // cell test stage
  logic       test_valid;
  logic [6:0] test_side_row;
  logic [6:0] test_side_col;
  logic       test_side_valid;
  logic [6:0] test_main_row;
  logic [6:0] test_main_col;
  logic       test_main_inside;
  logic [6:0] test_last_row;
  logic [6:0] test_last_col;
  logic [6:0] test_steps;
  logic       test_ready;
  logic       test_side_ego;
  logic       test_main_ego;

  assign main_advance = run & (~test_valid | test_ready);

  always_ff @(posedge gclk) begin
    if (setup) begin
      main_row <= 8'd64;
      main_col <= 8'd64;
      main_error <= 17'h10000;
      main_steps <= 7'd0;
    end else if (main_advance) begin
      main_row <= main_next_row;
      main_col <= main_next_col;
      main_error <= main_next_error;
      main_steps <= main_steps + 7'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (flush) begin
      test_valid <= 1'b0;
    end else if (main_advance) begin
      test_valid <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (main_advance) begin
      test_side_row <= main_side_row;
      test_side_col <= main_side_col;
      test_side_valid <= main_side_valid;
      test_side_ego <= ego_side_row & ego_side_col;
      test_main_row <= main_next_row[6:0];
      test_main_col <= main_next_col[6:0];
      test_main_inside <= main_next_inside;
      test_main_ego <= ego_next_row & ego_next_col;
      test_last_row <= main_row[6:0];
      test_last_col <= main_col[6:0];
      test_steps <= main_steps + 7'd1;
    end
  end

  // slot lookup and bit select
  logic [7:0]  side_tile;
  logic [7:0]  main_tile;
  logic [2:0]  side_match;
  logic [2:0]  main_match;
  logic [63:0] side_word;
  logic [63:0] main_word;
  logic        side_hit;
  logic        main_hit;
  logic [1:0]  main_slot;
  logic [1:0]  pop_count;

  assign side_tile = {test_side_row[6:3], test_side_col[6:3]};
  assign main_tile = {test_main_row[6:3], test_main_col[6:3]};

  always_comb begin
    side_word = '0;
    main_word = '0;
    main_slot = 2'd0;
    for (int i = 0; i < 3; i++) begin
      side_match[i] = slot_valid[i] & (slot_tile[i] == side_tile);
      main_match[i] = slot_valid[i] & (slot_tile[i] == main_tile);
      side_word = side_word | (side_match[i] ? slot_data[i] : 64'd0);
      main_word = main_word | (main_match[i] ? slot_data[i] : 64'd0);
      main_slot = main_slot | (main_match[i] ? 2'(i) : 2'd0);
    end
  end

  assign test_ready = test_valid
                    & (~test_side_valid | |(side_match & slot_ready))
                    & (~test_main_inside | |(main_match & slot_ready));
  assign side_hit = test_side_valid & ~test_side_ego & side_word[{test_side_row[2:0], test_side_col[2:0]}];
  assign main_hit = test_main_inside & ~test_main_ego & main_word[{test_main_row[2:0], test_main_col[2:0]}];
  assign finish = run & test_ready & (side_hit | main_hit | ~test_main_inside);
  assign pop_count = slot_distance(main_slot, head);

  // Records wait in a two-entry queue. A ray starts only while the spare entry is empty, so a
  // finishing ray always finds room and the cell test never stalls on ray control.
  logic [22:0] finish_record;
  logic [22:0] spare;

  always_comb begin
    if (side_hit) begin
      finish_record = {1'b1, test_side_row, test_side_col, 1'b0, test_steps};
    end else if (test_main_inside) begin
      finish_record = {1'b1, test_main_row, test_main_col, 1'b0, test_steps};
    end else begin
      finish_record = {1'b0, test_last_row, test_last_col, 1'b0, test_steps - 7'd1};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      record_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (record_take) begin
      record_valid <= spare_valid | finish;
      spare_valid <= 1'b0;
    end else if (finish) begin
      record_valid <= 1'b1;
      spare_valid <= record_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (record_take) begin
      record <= spare_valid ? spare : finish_record;
    end else if (finish & ~record_valid) begin
      record <= finish_record;
    end
  end

  always_ff @(posedge gclk) begin
    if (finish & record_valid & ~record_take) begin
      spare <= finish_record;
    end
  end

  // tile fetch
  logic       granted;
  logic [1:0] request_slot;
  logic       request_load;
  logic       fetch_ready;
  logic [7:0] fetch_tile;
  logic       line_valid;
  logic [1:0] line_slot;
  logic       return_slot_valid;
  logic [1:0] return_slot;
  logic [63:0] return_word;

  logic [3:0] fetch_bank;

  assign granted = |(grant & request);
  assign request_load = run & (~|request | granted);
  assign fetch_ready = slot_valid[fetch] & ~slot_requested[fetch];
  assign fetch_tile = slot_tile[fetch];

  always_comb begin
    fetch_bank = 4'd0;
    fetch_bank[{fetch_tile[4], fetch_tile[0]}] = fetch_ready;
  end

  always_ff @(posedge gclk) begin
    if (rst | flush) begin
      request <= 4'd0;
    end else if (request_load) begin
      request <= fetch_bank;
    end
  end

  always_ff @(posedge gclk) begin
    if (request_load) begin
      address <= {frame_half, fetch_tile[7:5], fetch_tile[3:1]};
      request_slot <= fetch;
    end
  end

  // tile return, two cycles after the grant
  always_ff @(posedge gclk) begin
    if (flush) begin
      line_valid <= 1'b0;
      return_slot_valid <= 1'b0;
    end else begin
      line_valid <= granted;
      return_slot_valid <= line_valid;
    end
  end

  always_ff @(posedge gclk) begin
    line_slot <= request_slot;
    return_slot <= line_slot;
  end

  always_comb begin
    return_word = '0;
    for (int b = 0; b < 4; b++) begin
      return_word = return_word | (return_valid[b] ? return_data[64*b +: 64] : 64'd0);
    end
  end

  // slot state
  always_ff @(posedge gclk) begin
    if (flush) begin
      slot_valid <= 3'd0;
      head <= 2'd0;
      tail <= 2'd0;
      fetch <= 2'd0;
    end else begin
      if (test_ready & test_main_inside) begin
        head <= main_slot;
        for (int i = 0; i < 3; i++) begin
          if (slot_distance(2'(i), head) < pop_count) begin
            slot_valid[i] <= 1'b0;
          end
        end
      end
      if (push_go & side_push) begin
        slot_valid[tail] <= 1'b1;
        slot_requested[tail] <= 1'b0;
        slot_ready[tail] <= 1'b0;
        slot_tile[tail] <= push_side_tile;
      end
      if (push_go & main_push) begin
        slot_valid[side_push ? next_slot(tail) : tail] <= 1'b1;
        slot_requested[side_push ? next_slot(tail) : tail] <= 1'b0;
        slot_ready[side_push ? next_slot(tail) : tail] <= 1'b0;
        slot_tile[side_push ? next_slot(tail) : tail] <= push_main_tile;
      end
      if (push_go) begin
        tail <= (needed == 2'd2) ? next_slot(next_slot(tail)) : ((needed == 2'd1) ? next_slot(tail) : tail);
      end
      if (request_load & fetch_ready) begin
        slot_requested[fetch] <= 1'b1;
        fetch <= next_slot(fetch);
      end
      if (return_slot_valid) begin
        slot_ready[return_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (return_slot_valid) begin
      slot_data[return_slot] <= return_word;
    end
  end

endmodule
