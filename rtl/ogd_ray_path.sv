module ogd_ray_path #(
  parameter int NUM_WALKERS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         fused_valid,
  input  logic [6:0]   fused_row,
  input  logic [5:0]   fused_pair,
  input  logic         fused_tag,
  input  logic [1:0]   fused_occ,
  input  logic [15:0]  set_ego_box,
  output logic [1:0]   half_free,

  output logic         ray_valid,
  input  logic         ray_ready,
  output logic [127:0] ray_data,
  output logic         ray_last
);

  // bitmap writer
  logic [3:0]       write_request;
  logic [1:0][6:0]  write_address;
  logic [1:0][63:0] write_data;
  logic [3:0]       write_grant;
  logic             frame_done;
  logic             frame_half;
  logic [1:0][15:0] ego_box_half;

  ogd_bitmap_writer u_writer (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .fused_valid   (fused_valid),
    .fused_row     (fused_row),
    .fused_pair    (fused_pair),
    .fused_tag     (fused_tag),
    .fused_occ     (fused_occ),
    .set_ego_box   (set_ego_box),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .frame_done    (frame_done),
    .frame_half    (frame_half),
    .ego_box_half  (ego_box_half)
  );

  // walker and bank wiring
  logic [NUM_WALKERS-1:0][3:0]  walker_request;
  logic [NUM_WALKERS-1:0][6:0]  walker_address;
  logic [NUM_WALKERS-1:0][3:0]  walker_grant;
  logic [NUM_WALKERS-1:0][3:0]  walker_return;
  logic [3:0][NUM_WALKERS-1:0]  bank_request;
  logic [3:0][NUM_WALKERS-1:0]  bank_grant;
  logic [3:0][NUM_WALKERS-1:0]  bank_return;
  logic [3:0][63:0]             return_data;

  for (genvar b = 0; b < 4; b++) begin : gen_bank_wire
    for (genvar w = 0; w < NUM_WALKERS; w++) begin : gen_walker_wire
      assign bank_request[b][w] = walker_request[w][b];
      assign walker_grant[w][b] = bank_grant[b][w];
      assign walker_return[w][b] = bank_return[b][w];
    end
  end

  // bitmap banks
  ogd_bitmap_bank #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_bmbank0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_request  (bank_request[0]),
    .read_address  (walker_address),
    .read_grant    (bank_grant[0]),
    .write_request (write_request[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_grant   (write_grant[0]),
    .return_valid  (bank_return[0]),
    .return_data   (return_data[0])
  );

  ogd_bitmap_bank #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_bmbank1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_request  (bank_request[1]),
    .read_address  (walker_address),
    .read_grant    (bank_grant[1]),
    .write_request (write_request[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_grant   (write_grant[1]),
    .return_valid  (bank_return[1]),
    .return_data   (return_data[1])
  );

  ogd_bitmap_bank #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_bmbank2 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_request  (bank_request[2]),
    .read_address  (walker_address),
    .read_grant    (bank_grant[2]),
    .write_request (write_request[2]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_grant   (write_grant[2]),
    .return_valid  (bank_return[2]),
    .return_data   (return_data[2])
  );

  ogd_bitmap_bank #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_bmbank3 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_request  (bank_request[3]),
    .read_address  (walker_address),
    .read_grant    (bank_grant[3]),
    .write_request (write_request[3]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_grant   (write_grant[3]),
    .return_valid  (bank_return[3]),
    .return_data   (return_data[3])
  );

  // walkers
  logic                          walker_start;
  logic                          walker_half;
  logic [NUM_WALKERS-1:0]        record_valid;
  logic [NUM_WALKERS-1:0][22:0]  record;
  logic [NUM_WALKERS-1:0]        record_take;

  for (genvar i = 0; i < NUM_WALKERS; i++) begin : gen_walker
    ogd_walker #(
      .NUM_WALKERS (NUM_WALKERS),
      .INDEX       (i)
    ) u_walker (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .start        (walker_start),
      .half         (walker_half),
      .ego_box_half (ego_box_half),
      .request      (walker_request[i]),
      .address      (walker_address[i]),
      .grant        (walker_grant[i]),
      .return_valid (walker_return[i]),
      .return_data  (return_data),
      .record_valid (record_valid[i]),
      .record       (record[i]),
      .record_take  (record_take[i])
    );
  end

  // ray control
  ogd_ray_ctrl #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_rayctrl (
    .clk          (clk),
    .rst          (rst),
    .frame_done   (frame_done),
    .frame_half   (frame_half),
    .half_free    (half_free),
    .walker_start (walker_start),
    .walker_half  (walker_half),
    .record_valid (record_valid),
    .record       (record),
    .record_take  (record_take),
    .ray_valid    (ray_valid),
    .ray_ready    (ray_ready),
    .ray_data     (ray_data),
    .ray_last     (ray_last)
  );

endmodule
