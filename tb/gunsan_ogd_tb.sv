`timescale 1ns/1ps

module gunsan_ogd_tb;

  localparam int FRAME_BEATS = 8192;
  localparam int GRID_BEATS = 2048;
  localparam int RAY_BEATS = 90;
  localparam int SET_WORDS = 20;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_INPUTS = 8;
  localparam int MAX_ENTRIES = 40;
  localparam int MAX_STARTS = 64;
  localparam int PRINT_LIMIT = 20;
  localparam int RW_COUNT = 19;

  // the skid register of ingress can take one beat after a tuser beat before s_axis_tready falls for padding
  localparam int PAD_SKID_BEATS = 1;

  // rays of a frame at three walkers: 120 rays a walker, each at most 64 steps, 6 cycles of setup and a bank grant
  // of at most four cycles, counted from 50 cycles of fill after the frame's last beat or from the end of the
  // previous ray packet, whichever is later
  localparam int RAY_BUDGET = 120 * (64 + 6 + 4);
  localparam int RAY_FILL = 50;

  // s_axis_tready may fall only before this beat of a frame in a steady stream, at up to 15 degrees of yaw (sine in
  // units of 2^-16) and two cells of shift
  localparam int STEADY_FROM_BEAT = 64;
  localparam longint STEADY_SINE = 16962;
  localparam longint STEADY_SHIFT = 2 * 65536;

  // rst_core_n in consecutive cycles of a ray cast, counted from the last ingress beat of the frame. The first ray
  // beat has left by then, and the span is longer than one ray of a walker in the wall frame.
  localparam int RAY_RESET_FROM = 104;
  localparam int RAY_RESETS = 16;

  // ego footprint runs: clk_core resets and hresetn in the ray cast, counted from the last ingress beat of the frame,
  // and the cycles by which the ray packet of frame n must outlast the start of frame n + 2 at least once in
  // ego_frames, so that a footprint copy written at that frame start would reach the last rays of frame n
  localparam int EGO_RAY_RESET = 1500;
  localparam int EGO_RAY_HRESET_EARLY = 200;
  localparam int EGO_RAY_HRESET_LATE = 3000;
  localparam int EGO_OVERLAP = 50;
  localparam int EGO_STRAY_BEATS = 64;

  // rst_core_n of reset_edges and frame_crossing falls this share of a clk_core period after a rising edge
  localparam real RESET_AFTER_EDGE = 0.3;

  // FRAME read in every hclk cycle around a clk_core reset, and the frame number whose Gray code 0x1fff has 13 bits
  // set
  localparam int FRAME_READS = 48;
  localparam logic [15:0] GRAY_FRAME = 16'h1555;

  // hclk cycles from the end of a COMMIT data phase to the tuser beat that is meant to load the set
  localparam int COMMIT_MARGIN = 5;
  // FRAME and the clk_core flags of STATUS lag by up to six hclk cycles
  localparam int STATUS_LAG = 10;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_FRAME = 12'h008;
  localparam logic [11:0] REG_POSE_A = 12'h010;
  localparam logic [11:0] REG_POSE_B = 12'h014;
  localparam logic [11:0] REG_POSE_E = 12'h01c;
  localparam logic [11:0] REG_POSE_TX = 12'h020;
  localparam logic [11:0] REG_DECAY = 12'h028;
  localparam logic [11:0] REG_CLAMP = 12'h02c;
  localparam logic [11:0] REG_OCC_THRESHOLD = 12'h030;
  localparam logic [11:0] REG_TARGET_FRAME = 12'h034;
  localparam logic [11:0] REG_FLAGS = 12'h038;
  localparam logic [11:0] REG_EGO_BOX = 12'h03c;
  localparam logic [11:0] REG_MARGIN0 = 12'h040;

  localparam int FRAMING_ERROR = 0;
  localparam int COMMIT_BUSY = 1;
  localparam int COMMIT_IGNORED = 2;
  localparam int STALE_POSE = 3;
  localparam int SET_DISCARDED = 4;
  localparam logic [31:0] STATUS_BITS = 32'h1f;
  localparam logic [31:0] CORE_FLAGS = 32'h18;
  localparam logic [31:0] CLEAR_PREV = 32'h1;
  localparam logic [31:0] FAR_TARGET = 32'h7fff;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] BYTE = 3'd0;
  localparam logic [2:0] HALFWORD = 3'd1;
  localparam logic [2:0] WORD = 3'd2;

  // clocks and resets
  real period_ns = 1.0;
  real hclk_period_ns = 2.0;
  real hclk_phase_ns = 0.37;
  real core_hold_ns = 0.1;
  real hclk_hold_ns = 0.2;
  bit clocks_running = 1'b0;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;

  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;

  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  wire m_axis_tid;
  wire m_axis_tuser;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = WORD;
  logic [2:0] hburst = 3'b000;
  logic [3:0] hprot = 4'b0011;
  logic hmastlock = 1'b0;
  wire hready;
  logic [31:0] hwdata = '0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // single slave on the bus
  assign hready = hreadyout;

  gunsan_ogd dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "normal";
  string test_list [$];
  string phase = "start";
  int seed = 1;
  int errors = 0;
  int watchdog_cycles = 100000;
  bit check_complete = 1'b1;
  int extra_frames = 10;

  logic [31:0] rng_ingress = 32'h1;
  logic [31:0] rng_egress = 32'h1;
  logic [31:0] rng_test = 32'h1;

  // model vectors
  logic [31:0] count_mem [0:0];
  logic [31:0] set_mem [0:SET_WORDS*MAX_FRAMES-1];
  logic [255:0] in_mem [0:MAX_INPUTS*FRAME_BEATS-1];
  logic [127:0] grid_mem [0:MAX_FRAMES*GRID_BEATS-1];
  logic [127:0] ray_mem [0:MAX_FRAMES*RAY_BEATS-1];
  bit input_loaded [0:MAX_INPUTS-1];
  int frame_input [0:MAX_FRAMES-1];
  logic [31:0] frame_flags [0:MAX_FRAMES-1];
  logic [31:0] box_mem [0:MAX_FRAMES-1];
  bit frame_footprint [0:MAX_FRAMES-1];
  int frame_count = 0;
  int input_count = 0;

  // ingress plan, one entry per frame or burst of stray beats
  int plan_input [0:MAX_ENTRIES-1];
  int plan_beats [0:MAX_ENTRIES-1];
  int plan_tlast_at [0:MAX_ENTRIES-1];
  int plan_expect [0:MAX_ENTRIES-1];
  bit plan_tuser [0:MAX_ENTRIES-1];
  bit plan_go [0:MAX_ENTRIES-1];
  int plan_stalls [0:MAX_ENTRIES-1];
  int plan_pad [0:MAX_ENTRIES-1];
  int plan_count = 0;
  int drv_entry = 0;
  int drv_beat = 0;
  bit ingress_accepted = 1'b0;
  bit padding = 1'b0;
  int valid_gap_pct = 0;
  int ingress_stalls = 0;

  // egress ready pattern
  int tready_gap_pct = 0;
  int stall_chance = 0;
  int stall_length = 0;
  int stall_left = 0;
  bit tready_hold_low = 1'b0;

  // frames and packets since the last clk_core reset
  int frames_started = 0;
  int start_map [0:MAX_STARTS-1];
  int start_cycle [0:MAX_STARTS-1];
  int grid_done = 0;
  int rays_done = 0;
  int grid_beat = 0;
  int ray_beat = 0;
  int grid_cut = 0;
  int ray_cut = 0;
  int grid_beats_seen = 0;
  int ray_beats_seen = 0;
  logic [127:0] act_rays [0:MAX_FRAMES*RAY_BEATS-1];

  // steady stream: stalls by frame, frame ends and ray packet timing
  bit steady_check = 1'b0;
  int start_stalls [0:MAX_STARTS-1];
  int steady_stalls [0:MAX_STARTS-1];
  int frame_end_cycle [0:MAX_STARTS-1];
  int ray_first_cycle [0:MAX_STARTS-1];
  int ray_last_cycle [0:MAX_STARTS-1];
  bit egress_quiet = 1'b0;

  bit m_pending = 1'b0;
  logic [127:0] m_held_data = '0;
  logic [2:0] m_held_side = '0;

  // clk_core reset tracking
  int cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_reset_len = 20;
  logic [1:0] core_reset_seen = 2'b00;
  int core_edges_seen = 0;
  bit core_in_reset = 1'b0;
  bit core_ports_checked = 1'b0;
  int core_resets = 0;
  bit first_beat_offered = 1'b0;

  // clk_core outputs change only at a rising edge of clk_core, checked from the end of the first power-on reset
  realtime core_rise_at = -1.0;
  bit port_timing_check = 1'b0;

  // hclk side
  int hclk_cycle = 0;
  int h_low_edges = 0;
  bit h_reset_acted = 1'b0;
  realtime ahb_free_at = -1.0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // register map
  function automatic logic [11:0] rw_address(input int i);
    if (i < 9) return REG_POSE_A + 4 * i;
    if (i == 9) return REG_TARGET_FRAME;
    if (i == 10) return REG_FLAGS;
    return REG_MARGIN0 + 4 * (i - 11);
  endfunction

  function automatic logic [31:0] rw_mask(input int i);
    if (i < 4) return 32'h0003ffff;
    if (i < 6) return 32'h00ffffff;
    if (i == 6 || i == 8) return 32'h000000ff;
    if (i == 7 || i == 9) return 32'h0000ffff;
    if (i == 10) return 32'h00000001;
    return 32'hffffffff;
  endfunction

  function automatic logic [31:0] rw_reset(input int i);
    if (i == 0 || i == 3) return 32'h00010000;
    if (i == 6) return 32'h00000078;
    if (i == 7) return 32'h0000649c;
    if (i == 8) return 32'h00000020;
    return 32'h0;
  endfunction

  function automatic string rw_name(input int i);
    if (i == 0) return "POSE_A";
    if (i == 1) return "POSE_B";
    if (i == 2) return "POSE_D";
    if (i == 3) return "POSE_E";
    if (i == 4) return "POSE_TX";
    if (i == 5) return "POSE_TY";
    if (i == 6) return "DECAY";
    if (i == 7) return "CLAMP";
    if (i == 8) return "OCC_THRESHOLD";
    if (i == 9) return "TARGET_FRAME";
    if (i == 10) return "FLAGS";
    return $sformatf("MARGIN%0d", i - 11);
  endfunction

  // set.hex word k of a frame: POSE_A .. OCC_THRESHOLD, FLAGS, MARGIN0 .. MARGIN7, CUT, INPUT
  function automatic logic [11:0] set_address(input int k);
    if (k < 9) return REG_POSE_A + 4 * k;
    if (k == 9) return REG_FLAGS;
    return REG_MARGIN0 + 4 * (k - 10);
  endfunction

  function automatic logic [31:0] set_word(input int f, input int k);
    return set_mem[f * SET_WORDS + k];
  endfunction

  // verdict
  task report_error(input string text);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, text);
    else if (errors == PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endtask

  task end_run;
    $display("test %s: %0d frames started, %0d grid and %0d ray beats, %0d ingress stall cycles, %0d core resets",
             test_name, frames_started, grid_beats_seen, ray_beats_seen, ingress_stalls, core_resets);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task fatal(input string text);
    report_error(text);
    end_run();
  endtask

  // clocks
  // the time of a rising edge is taken before the edge, so that no process can see the edge first
  initial begin : core_clock
    wait (clocks_running);
    forever begin
      #(period_ns / 2.0);
      if (!clk_core)
        core_rise_at = $realtime;
      clk_core = ~clk_core;
    end
  end

  initial begin : fabric_clock
    wait (clocks_running);
    #(hclk_phase_ns);
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  // clk_core side: sample just before the edge takes effect, drive shortly after it
  initial begin : core_side
    wait (clocks_running);
    forever begin
      @(posedge clk_core);
      core_sample();
      #(core_hold_ns);
      core_drive();
    end
  end

  always @(s_axis_tready or m_axis_tvalid or m_axis_tlast or m_axis_tid or m_axis_tuser or m_axis_tdata) begin
    if (port_timing_check && $realtime != core_rise_at)
      report_error($sformatf("clk_core outputs changed %0.3f ns after a rising edge of clk_core: s_axis_tready %b, m_axis_tvalid %b, tlast %b, tid %b, tuser %b",
                             $realtime - core_rise_at, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tid, m_axis_tuser));
  end

  task core_reset_flush;
    grid_cut = grid_beat;
    ray_cut = ray_beat;
    frames_started = 0;
    grid_done = 0;
    rays_done = 0;
    grid_beat = 0;
    ray_beat = 0;
    m_pending = 1'b0;
    padding = 1'b0;
    core_resets++;
  endtask

  task core_sample;
    bit in_reset;
    bit entering;
    bit ports_checked;
    bit first_after;
    bit starting;
    cycle++;
    if (cycle > watchdog_cycles)
      fatal($sformatf("watchdog: no end after %0d cycles, waiting for %s", cycle, phase));

    // reset state
    // The clk_core reset follows rst_core_n as seen at the edge two before, in both directions, so a release
    // that one edge sees ends it for one cycle. The first two edges have no such history, and count as reset
    // without a check, since the synchroniser holds its power-on state until then. The history is counted
    // rather than left unknown, because the netlist runs are two-state.
    in_reset = core_edges_seen < 2 || core_reset_seen[1] !== 1'b1;
    entering = in_reset && !core_in_reset;
    first_after = !in_reset && core_in_reset;
    core_in_reset = in_reset;
    if (entering)
      core_reset_flush();
    ports_checked = core_edges_seen >= 2 && core_reset_seen[1] === 1'b0;
    if (ports_checked) begin
      if (s_axis_tready !== 1'b0)
        report_error("s_axis_tready is not low while clk_core is in reset");
      if (m_axis_tvalid !== 1'b0)
        report_error("m_axis_tvalid is not low while clk_core is in reset");
    end
    if (first_after) begin
      first_beat_offered = s_axis_tvalid;
      if (s_axis_tvalid && s_axis_tready !== 1'b1)
        report_error("the beat offered in the first cycle after the clk_core reset was not taken");
    end
    core_reset_seen = {core_reset_seen[0], rst_core_n};
    if (core_edges_seen < 2)
      core_edges_seen++;
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_high_edges < 3) begin
      core_high_edges++;
    end

    // side-band outputs after a clk_core reset
    if (ports_checked && !core_ports_checked)
      egress_quiet = 1'b1;
    core_ports_checked = ports_checked;
    if (egress_quiet && m_axis_tvalid === 1'b1)
      egress_quiet = 1'b0;
    if (egress_quiet && {m_axis_tlast, m_axis_tid, m_axis_tuser} !== 3'b000) begin
      report_error($sformatf("m_axis_tlast %b, m_axis_tid %b and m_axis_tuser %b after a clk_core reset, before the first beat, expected 0",
                             m_axis_tlast, m_axis_tid, m_axis_tuser));
      egress_quiet = 1'b0;
    end

    if (!in_reset && (^({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tid, m_axis_tuser}) === 1'bx))
      report_error($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b tlast %b tid %b tuser %b",
                             s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tid, m_axis_tuser));

    // ingress
    ingress_accepted = s_axis_tvalid && s_axis_tready === 1'b1;
    if (ingress_accepted) begin
      // a tuser beat that cuts a frame is held while ingress pads, and its frame starts when the padding ends
      starting = 1'b0;
      if (plan_pad[drv_entry] == 0) begin
        starting = s_axis_tuser;
      end else if (drv_beat == 0) begin
        plan_stalls[drv_entry] = 0;
        padding = 1'b1;
      end else if (padding && plan_stalls[drv_entry] >= plan_pad[drv_entry]) begin
        starting = 1'b1;
        padding = 1'b0;
      end else if (padding && drv_beat > PAD_SKID_BEATS) begin
        report_error($sformatf("beat %0d after a tuser beat at position %0d taken after %0d cycles with s_axis_tready low, padding takes %0d",
                               drv_beat, FRAME_BEATS - plan_pad[drv_entry], plan_stalls[drv_entry], plan_pad[drv_entry]));
        starting = 1'b1;
        padding = 1'b0;
      end
      if (!in_reset && starting) begin
        if (frames_started < MAX_STARTS) begin
          start_map[frames_started] = plan_expect[drv_entry];
          start_cycle[frames_started] = cycle;
        end
        $display("cycle %0d: frame %0d started", cycle, frames_started);
        frames_started++;
      end
      if (!in_reset && plan_tuser[drv_entry] && drv_beat == FRAME_BEATS - 1 && frames_started > 0
          && frames_started <= MAX_STARTS)
        frame_end_cycle[frames_started - 1] = cycle;
      drv_beat++;
      if (drv_beat >= plan_beats[drv_entry]) begin
        drv_entry++;
        drv_beat = 0;
      end
    end else if (s_axis_tvalid && !in_reset) begin
      ingress_stalls++;
      plan_stalls[drv_entry]++;
      if (plan_tuser[drv_entry])
        count_stall(drv_beat);
    end

    // egress
    if (in_reset) begin
      m_pending = 1'b0;
    end else begin
      if (m_pending && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== m_held_data
                        || {m_axis_tid, m_axis_tuser, m_axis_tlast} !== m_held_side))
        report_error("an egress beat changed or was withdrawn before it was taken");
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        egress_beat();
      m_pending = m_axis_tvalid === 1'b1 && !m_axis_tready;
      m_held_data = m_axis_tdata;
      m_held_side = {m_axis_tid, m_axis_tuser, m_axis_tlast};
    end
  endtask

  task egress_beat;
    int rays;
    int length;
    int frame;
    int beat;
    int model;
    int ray_start;
    logic [127:0] expected;
    string name;
    if ((^(m_axis_tid) === 1'bx))
      report_error("m_axis_tid is unknown on a transfer");
    rays = m_axis_tid === 1'b1;
    length = rays ? RAY_BEATS : GRID_BEATS;
    name = rays ? "rays" : "grid";
    frame = rays ? rays_done : grid_done;
    beat = rays ? ray_beat : grid_beat;

    if (m_axis_tuser === 1'b1 && beat != 0) begin
      report_error($sformatf("%s packet of frame %0d restarted at beat %0d without a reset", name, frame, beat));
      frame++;
      beat = 0;
    end
    if (beat == 0 && frame >= frames_started)
      report_error($sformatf("%s packet for frame %0d, but only %0d frames started", name, frame, frames_started));
    if (m_axis_tuser !== (beat == 0))
      report_error($sformatf("%s frame %0d beat %0d: tuser expected %0d, got %b", name, frame, beat, beat == 0, m_axis_tuser));
    if (m_axis_tlast !== (beat == length - 1))
      report_error($sformatf("%s frame %0d beat %0d: tlast expected %0d, got %b", name, frame, beat, beat == length - 1, m_axis_tlast));

    model = (frame < frames_started && frame < MAX_STARTS) ? start_map[frame] : -1;
    if (model >= 0) begin
      expected = rays ? ray_mem[model * RAY_BEATS + beat] : grid_mem[model * GRID_BEATS + beat];
      if (m_axis_tdata !== expected)
        report_error($sformatf("%s frame %0d (model frame %0d) beat %0d: expected %h, got %h",
                               name, frame, model, beat, expected, m_axis_tdata));
    end
    if (rays && model >= 0 && frame_footprint[model])
      check_box_hits(frame, model, beat, m_axis_tdata);
    if (rays && frame < MAX_FRAMES)
      act_rays[frame * RAY_BEATS + beat] = m_axis_tdata;
    if (rays && frame < MAX_STARTS) begin
      if (beat == 0)
        ray_first_cycle[frame] = cycle;
      if (beat == length - 1) begin
        ray_last_cycle[frame] = cycle;
        if (steady_check && frame_end_cycle[frame] > 0) begin
          ray_start = frame_end_cycle[frame] + RAY_FILL;
          if (frame > 0 && ray_last_cycle[frame - 1] > ray_start)
            ray_start = ray_last_cycle[frame - 1];
          if (cycle - ray_start > RAY_BUDGET)
            report_error($sformatf("ray packet of frame %0d took %0d cycles, at most %0d expected", frame, cycle - ray_start, RAY_BUDGET));
        end
      end
    end

    beat++;
    if (beat == length) begin
      $display("cycle %0d: %s packet of frame %0d complete", cycle, name, frame);
      frame++;
      beat = 0;
    end
    if (rays) begin
      rays_done = frame;
      ray_beat = beat;
      ray_beats_seen++;
    end else begin
      grid_done = frame;
      grid_beat = beat;
      grid_beats_seen++;
    end
  endtask

  // a hit never lies inside the footprint that the frame's set holds
  function automatic bit in_box(input logic [31:0] box, input int row, input int column);
    return row >= 64 - box[15:12] && row <= 64 + box[11:8] && column >= 64 - box[7:4] && column <= 64 + box[3:0];
  endfunction

  task check_box_hits(input int frame, input int model, input int beat, input logic [127:0] data);
    int j;
    logic [31:0] record;
    for (j = 0; j < 4; j++) begin
      record = data[32 * j +: 32];
      if (record[22] === 1'b1 && in_box(box_mem[model], record[21:15], record[14:8]))
        report_error($sformatf("rays frame %0d (model frame %0d) ray %0d: hit at (%0d, %0d) inside EGO_BOX %04h",
                               frame, model, 4 * beat + j, record[21:15], record[14:8], box_mem[model][15:0]));
    end
  endtask

  // a rotation without scaling, and the shift of the ego cell
  function automatic bit steady_pose(input int f);
    logic [31:0] word;
    longint a;
    longint b;
    longint d;
    longint e;
    longint tx;
    longint ty;
    longint shift_x;
    longint shift_y;
    longint norm;
    bit steady;
    steady = 1'b1;
    if (f >= 0) begin
      word = set_word(f, 0);
      a = $signed(word[17:0]);
      word = set_word(f, 1);
      b = $signed(word[17:0]);
      word = set_word(f, 2);
      d = $signed(word[17:0]);
      word = set_word(f, 3);
      e = $signed(word[17:0]);
      word = set_word(f, 4);
      tx = $signed(word[23:0]);
      word = set_word(f, 5);
      ty = $signed(word[23:0]);
      norm = a * a + d * d - 64'sd4294967296;
      shift_x = 64 * (a + b) + tx - 64 * 65536;
      shift_y = 64 * (d + e) + ty - 64 * 65536;
      if (a < 0 || d > STEADY_SINE || d < -STEADY_SINE || a - e > 1 || e - a > 1 || b + d > 1 || b + d < -1)
        steady = 1'b0;
      if (norm > 64'sd4194304 || norm < -64'sd4194304)
        steady = 1'b0;
      if (shift_x * shift_x + shift_y * shift_y > STEADY_SHIFT * STEADY_SHIFT)
        steady = 1'b0;
    end
    return steady;
  endfunction

  task count_stall(input int beat);
    int frame;
    frame = beat == 0 ? frames_started : frames_started - 1;
    if (frame >= 0 && frame < MAX_STARTS) begin
      if (beat < STEADY_FROM_BEAT) begin
        start_stalls[frame]++;
      end else begin
        steady_stalls[frame]++;
        if (steady_check && steady_pose(plan_expect[drv_entry]))
          report_error($sformatf("frame %0d (model frame %0d): s_axis_tready low at beat %0d of a steady stream",
                                 frame, plan_expect[drv_entry], beat));
      end
    end
  endtask

  task core_drive;
    int entry;
    int beat;
    int k;
    // timed release of rst_core_n
    if (!rst_core_n && core_reset_len > 0 && core_low_edges >= core_reset_len) begin
      rst_core_n = 1'b1;
      core_reset_len = 0;
    end

    // ingress: hold a beat until it is taken, otherwise offer the next one or noise
    if (!s_axis_tvalid || ingress_accepted) begin
      entry = drv_entry;
      beat = drv_beat;
      rng_ingress = xorshift(rng_ingress);
      if (entry < plan_count && beat < plan_beats[entry] && (beat > 0 || plan_go[entry])
          && (valid_gap_pct == 0 || rng_ingress % 100 >= valid_gap_pct)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tuser = plan_tuser[entry] && beat == 0;
        s_axis_tlast = beat == plan_tlast_at[entry];
        if (plan_input[entry] >= 0) begin
          s_axis_tdata = in_mem[plan_input[entry] * FRAME_BEATS + beat];
        end else begin
          for (k = 0; k < 8; k++) begin
            rng_ingress = xorshift(rng_ingress);
            s_axis_tdata[32 * k +: 32] = rng_ingress;
          end
        end
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tuser = rng_ingress[7];
        s_axis_tlast = rng_ingress[9];
        s_axis_tdata[31:0] = rng_ingress;
        s_axis_tdata[255:224] = ~rng_ingress;
      end
    end

    // egress ready
    rng_egress = xorshift(rng_egress);
    if (tready_hold_low) begin
      m_axis_tready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
    end else if (stall_chance > 0 && rng_egress[31:12] % stall_chance == 0) begin
      stall_left = stall_length;
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = tready_gap_pct == 0 || rng_egress[11:0] % 100 >= tready_gap_pct;
    end
  endtask

  // hclk side checks
  initial begin : fabric_side
    wait (clocks_running);
    forever begin
      @(posedge hclk);
      hclk_cycle++;
      if (!hresetn) begin
        h_low_edges++;
        if (h_low_edges >= 2)
          h_reset_acted = 1'b1;
      end else begin
        h_low_edges = 0;
      end
      if (h_reset_acted && (hreadyout !== 1'b1 || hresp !== 1'b0))
        report_error($sformatf("hreadyout %b and hresp %b, expected 1 and 0", hreadyout, hresp));
    end
  end

  // ahb master, driven from the test thread only
  task ahb_idle_bus;
    rng_test = xorshift(rng_test);
    hsel = rng_test[0];
    htrans = IDLE;
    hwrite = rng_test[1];
    haddr = rw_address(rng_test[15:8] % RW_COUNT);
    hsize = WORD;
    hburst = rng_test[18:16];
    hprot = rng_test[23:20];
    hmastlock = rng_test[24];
    rng_test = xorshift(rng_test);
    hwdata = rng_test;
  endtask

  task ahb_align;
    if ($realtime != ahb_free_at) begin
      @(posedge hclk);
      #(hclk_hold_ns);
      ahb_free_at = $realtime;
    end
  endtask

  task ahb_cycle(input logic select, input logic [1:0] trans, input logic write, input logic [11:0] address,
                 input logic [2:0] size, input logic [31:0] wdata, output logic [31:0] rdata);
    ahb_align();
    hsel = select;
    htrans = trans;
    hwrite = write;
    haddr = address;
    hsize = size;
    hburst = 3'b000;
    @(posedge hclk);
    #(hclk_hold_ns);
    ahb_idle_bus();
    if (write)
      hwdata = wdata;
    @(posedge hclk);
    rdata = hrdata;
    #(hclk_hold_ns);
    ahb_idle_bus();
    ahb_free_at = $realtime;
  endtask

  task ahb_write_sized(input logic [11:0] address, input logic [2:0] size, input logic [31:0] data);
    logic [31:0] unused;
    ahb_cycle(1'b1, NONSEQ, 1'b1, address, size, data, unused);
  endtask

  task ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_write_sized(address, WORD, data);
  endtask

  task ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_cycle(1'b1, NONSEQ, 1'b0, address, WORD, 32'h0, data);
    if ((^(data) === 1'bx))
      report_error($sformatf("hrdata unknown on a read of 0x%03h", address));
  endtask

  task ahb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("read of %s (0x%03h): expected %08h, got %08h under mask %08h",
                             what, address, expected & mask, value & mask, mask));
  endtask

  // write, then a read of raddr in the write's data phase
  task ahb_write_read(input logic [11:0] waddr, input logic [2:0] size, input logic [31:0] wdata,
                      input logic [11:0] raddr, output logic [31:0] rdata);
    ahb_align();
    hsel = 1'b1;
    htrans = NONSEQ;
    hwrite = 1'b1;
    haddr = waddr;
    hsize = size;
    hburst = 3'b000;
    @(posedge hclk);
    #(hclk_hold_ns);
    hsel = 1'b1;
    htrans = NONSEQ;
    hwrite = 1'b0;
    haddr = raddr;
    hsize = WORD;
    hwdata = wdata;
    @(posedge hclk);
    #(hclk_hold_ns);
    ahb_idle_bus();
    @(posedge hclk);
    rdata = hrdata;
    #(hclk_hold_ns);
    ahb_idle_bus();
    ahb_free_at = $realtime;
  endtask

  // two writes back to back, the second address phase in the first data phase
  task ahb_write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                      input logic [11:0] second_address, input logic [31:0] second_data);
    ahb_align();
    hsel = 1'b1;
    htrans = NONSEQ;
    hwrite = 1'b1;
    haddr = first_address;
    hsize = WORD;
    hburst = 3'b000;
    @(posedge hclk);
    #(hclk_hold_ns);
    haddr = second_address;
    hwdata = first_data;
    @(posedge hclk);
    #(hclk_hold_ns);
    ahb_idle_bus();
    hwdata = second_data;
    @(posedge hclk);
    #(hclk_hold_ns);
    ahb_idle_bus();
    ahb_free_at = $realtime;
  endtask

  task ahb_burst4(input logic [11:0] address, input logic [127:0] data);
    int i;
    ahb_align();
    for (i = 0; i <= 4; i++) begin
      if (i < 4) begin
        hsel = 1'b1;
        htrans = i == 0 ? NONSEQ : SEQ;
        hwrite = 1'b1;
        haddr = address + 4 * i;
        hsize = WORD;
        hburst = 3'b011;
      end else begin
        ahb_idle_bus();
      end
      if (i > 0)
        hwdata = data[32 * (i - 1) +: 32];
      @(posedge hclk);
      #(hclk_hold_ns);
    end
    ahb_idle_bus();
    ahb_free_at = $realtime;
  endtask

  task hclk_idle(input int cycles);
    ahb_align();
    repeat (cycles) begin
      @(posedge hclk);
      #(hclk_hold_ns);
      ahb_idle_bus();
    end
    ahb_free_at = $realtime;
  endtask

  // hresetn for a number of hclk edges, with write transfers on the bus that must not be taken
  task hreset_pulse(input int edges);
    ahb_align();
    hresetn = 1'b0;
    repeat (edges) begin
      rng_test = xorshift(rng_test);
      hsel = 1'b1;
      htrans = NONSEQ;
      hwrite = 1'b1;
      haddr = rw_address(rng_test[7:0] % RW_COUNT);
      hsize = WORD;
      @(posedge hclk);
      #(hclk_hold_ns);
      rng_test = xorshift(rng_test);
      hwdata = rng_test;
    end
    hresetn = 1'b1;
    ahb_idle_bus();
    ahb_free_at = $realtime;
  endtask

  // a write whose data phase meets the first cycle of hresetn
  task write_into_reset(input logic [11:0] address, input logic [31:0] data);
    ahb_align();
    hsel = 1'b1;
    htrans = NONSEQ;
    hwrite = 1'b1;
    haddr = address;
    hsize = WORD;
    @(posedge hclk);
    #(hclk_hold_ns);
    ahb_idle_bus();
    hwdata = data;
    hresetn = 1'b0;
    repeat (8) begin
      @(posedge hclk);
      #(hclk_hold_ns);
      ahb_idle_bus();
    end
    hresetn = 1'b1;
    ahb_free_at = $realtime;
  endtask

  // rst_core_n is released by core_drive once it has been low at the given number of edges, counted afresh at
  // every assertion
  task core_assert(input int edges);
    rst_core_n = 1'b0;
    core_reset_len = edges;
    core_low_edges = 0;
  endtask

  // rst_core_n alone, asserted between edges
  task core_reset(input int edges);
    @(posedge clk_core);
    #(0.4 * period_ns);
    core_assert(edges);
    wait (rst_core_n);
  endtask

  task wait_core_running;
    wait (rst_core_n && core_high_edges >= 3);
  endtask

  task both_resets;
    ahb_align();
    core_assert(16);
    hreset_pulse(8);
  endtask

  task core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // settings and commit
  task write_set_fields(input int f, input logic [31:0] target, input logic [31:0] flags, input bit write_box);
    int k;
    for (k = 0; k < 18; k++)
      ahb_write(set_address(k), k == 9 ? (set_word(f, k) | flags) : set_word(f, k));
    if (write_box)
      ahb_write(REG_EGO_BOX, box_mem[f]);
    ahb_write(REG_TARGET_FRAME, target);
  endtask

  task write_set(input int f, input logic [31:0] target, input logic [31:0] flags);
    write_set_fields(f, target, flags, frame_footprint[f]);
  endtask

  task commit;
    ahb_write(REG_CTRL, 32'h1);
    hclk_idle(1);
    ahb_expect(REG_STATUS, 32'h1 << COMMIT_BUSY, 32'h1 << COMMIT_BUSY, "STATUS after COMMIT");
  endtask

  task wait_commit_idle;
    logic [31:0] status;
    int polls;
    polls = 0;
    ahb_read(REG_STATUS, status);
    while (status[COMMIT_BUSY] !== 1'b0 && polls < 400) begin
      ahb_read(REG_STATUS, status);
      polls++;
    end
    if (status[COMMIT_BUSY] !== 1'b0)
      fatal("STATUS commit busy did not clear");
  endtask

  task expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    ahb_expect(REG_STATUS, expected, mask, what);
  endtask

  task check_reset_values(input logic [31:0] status_mask);
    int i;
    for (i = 0; i < RW_COUNT; i++)
      ahb_expect(rw_address(i), rw_reset(i), 32'hffffffff, {rw_name(i), " after reset"});
    ahb_expect(REG_CTRL, 32'h0, 32'hffffffff, "CTRL after reset");
    expect_status(32'h0, status_mask, "STATUS after reset");
  endtask

  task write_register_noise;
    int i;
    for (i = 0; i < RW_COUNT; i++)
      ahb_write(rw_address(i), ~rw_reset(i));
  endtask

  // ingress plan
  task plan_add(input int input_index, input int beats, input int tlast_at, input int expect_frame,
                input bit tuser, input bit go, output int entry);
    if (plan_count >= MAX_ENTRIES)
      fatal("ingress plan is full");
    entry = plan_count;
    plan_input[entry] = input_index;
    plan_beats[entry] = beats;
    plan_tlast_at[entry] = tlast_at;
    plan_expect[entry] = expect_frame;
    plan_tuser[entry] = tuser;
    plan_stalls[entry] = 0;
    plan_pad[entry] = 0;
    plan_go[entry] = go;
    plan_count++;
  endtask

  task plan_frame(input int f, input int expect_frame, output int entry);
    int cut;
    cut = set_word(f, 18);
    plan_add(frame_input[f], cut, cut == FRAME_BEATS ? FRAME_BEATS - 1 : -1, expect_frame, 1'b1, 1'b0, entry);
    if (entry > 0 && plan_tuser[entry - 1] && plan_beats[entry - 1] < FRAME_BEATS)
      plan_pad[entry] = FRAME_BEATS - plan_beats[entry - 1];
  endtask

  task wait_started(input int count);
    phase = $sformatf("the start of frame %0d", count - 1);
    wait (frames_started >= count);
  endtask

  task wait_packets(input int count);
    phase = $sformatf("%0d grid and ray packets", count);
    wait (grid_done >= count && rays_done >= count);
  endtask

  task wait_beat(input int entry, input int beat);
    phase = $sformatf("beat %0d of ingress entry %0d", beat, entry);
    wait (drv_entry > entry || (drv_entry == entry && drv_beat >= beat));
  endtask

  // vectors; a scenario loaded after another follows it with its first frame reading the previous grid as unknown
  task load_scenario(input string name);
    load_vectors("tests/cases/", name, 1'b0);
  endtask

  // footprint scenarios add box.hex, the EGO_BOX of each frame's set
  task load_footprint_scenario(input string name);
    load_vectors("tests/cases_footprint/", name, 1'b1);
  endtask

  task load_vectors(input string root, input string name, input bit footprint);
    string dir;
    int first;
    int count;
    int f;
    int index;
    int inputs;
    int cut;
    dir = {root, name};
    first = frame_count;
    count_mem[0] = 'x;
    $readmemh({dir, "/count.hex"}, count_mem);
    count = count_mem[0];
    if ((^(count_mem[0]) === 1'bx) || count == 0 || first + count > MAX_FRAMES)
      fatal($sformatf("%s/count.hex gives %0d frames after %0d loaded, %0d are supported", dir, count, first, MAX_FRAMES));
    $readmemh({dir, "/set.hex"}, set_mem, SET_WORDS * first, SET_WORDS * (first + count) - 1);
    for (f = first; f < first + count; f++) begin
      box_mem[f] = footprint ? 'x : 32'h0;
      frame_footprint[f] = footprint;
    end
    if (footprint) begin
      $readmemh({dir, "/box.hex"}, box_mem, first, first + count - 1);
      if ((^(box_mem[first + count - 1]) === 1'bx))
        fatal($sformatf("%s/box.hex is missing or short", dir));
    end
    inputs = 0;
    for (f = first; f < first + count; f++) begin
      index = set_word(f, 19);
      cut = set_word(f, 18);
      if ((^(set_word(f, 19)) === 1'bx) || index < 0 || input_count + index >= MAX_INPUTS)
        fatal($sformatf("%s frame %0d uses input %0d", dir, f - first, index));
      if (cut < 1 || cut > FRAME_BEATS)
        fatal($sformatf("%s frame %0d has CUT %0d", dir, f - first, cut));
      frame_input[f] = input_count + index;
      frame_flags[f] = f == first && first > 0 ? CLEAR_PREV : 32'h0;
      if (!input_loaded[frame_input[f]]) begin
        in_mem[frame_input[f] * FRAME_BEATS + FRAME_BEATS - 1] = 'x;
        $readmemh($sformatf("%s/in_%0d.hex", dir, index), in_mem, frame_input[f] * FRAME_BEATS,
                  frame_input[f] * FRAME_BEATS + FRAME_BEATS - 1);
        if ((^(in_mem[frame_input[f] * FRAME_BEATS + FRAME_BEATS - 1]) === 1'bx))
          fatal($sformatf("%s/in_%0d.hex is missing or short", dir, index));
        input_loaded[frame_input[f]] = 1'b1;
      end
      if (index >= inputs)
        inputs = index + 1;
      grid_mem[f * GRID_BEATS + GRID_BEATS - 1] = 'x;
      ray_mem[f * RAY_BEATS + RAY_BEATS - 1] = 'x;
      $readmemh($sformatf("%s/grid_%0d.hex", dir, f - first), grid_mem, f * GRID_BEATS, f * GRID_BEATS + GRID_BEATS - 1);
      $readmemh($sformatf("%s/rays_%0d.hex", dir, f - first), ray_mem, f * RAY_BEATS, f * RAY_BEATS + RAY_BEATS - 1);
      if ((^(grid_mem[f * GRID_BEATS + GRID_BEATS - 1]) === 1'bx) || (^(ray_mem[f * RAY_BEATS + RAY_BEATS - 1]) === 1'bx))
        fatal($sformatf("%s frame %0d: grid or ray file is missing or short", dir, f - first));
    end
    frame_count = first + count;
    input_count = input_count + inputs;
    $display("scenario %s: %0d frames as frames %0d to %0d", name, count, first, frame_count - 1);
  endtask

  // ray k of a frame received since the last reset
  function automatic logic [31:0] ray_record(input int frame, input int k);
    logic [127:0] word;
    word = act_rays[frame * RAY_BEATS + k / 4];
    return word >> (32 * (k % 4));
  endfunction

  task check_wall_rays(input int frame);
    int k;
    logic [31:0] record;
    for (k = 44; k <= 46; k++) begin
      record = ray_record(frame, k);
      if (record[31:23] != k || record[22] !== 1'b1 || record[21:15] + record[14:8] != 131)
        report_error($sformatf("frame %0d ray %0d: record %08h does not stop on the wall (row + column 131)", frame, k, record));
    end
  endtask

  // the scenario's frames back to back, each committed for its own frame number
  task stream_frames(input int count);
    int first;
    int f;
    int entry;
    first = plan_count;
    for (f = 0; f < count; f++)
      plan_frame(f, f, entry);
    phase = "the first commit";
    write_set(0, 0, frame_flags[0]);
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[first] = 1'b1;
    for (f = 0; f < count; f++) begin
      wait_started(f + 1);
      if (f + 1 < count)
        write_set(f + 1, f + 1, frame_flags[f + 1]);
      else
        hclk_idle(STATUS_LAG);
      wait_commit_idle();
      ahb_expect(REG_FRAME, f, 32'hffffffff, "FRAME");
      if (f + 1 < count) begin
        commit();
        hclk_idle(COMMIT_MARGIN);
        plan_go[first + f + 1] = 1'b1;
      end
    end
    wait_packets(count);
  endtask

  task stream_timing(input int count);
    int f;
    for (f = 0; f < count && f < MAX_STARTS; f++)
      $display("frame %0d: %0d stall cycles before beat %0d and %0d from it; last beat at cycle %0d, ray packet from %0d to %0d",
               f, start_stalls[f], STEADY_FROM_BEAT, steady_stalls[f], frame_end_cycle[f], ray_first_cycle[f], ray_last_cycle[f]);
  endtask

  task test_normal;
    load_scenario("normal");
    watchdog_cycles = 20000 * frame_count + 20000;
    steady_check = 1'b1;
    stream_frames(frame_count);
    stream_timing(frame_count);
    expect_status(32'h0, 32'hffffffff, "STATUS after the run");
  endtask

  task test_backpressure;
    load_scenario("normal");
    watchdog_cycles = 30000 * frame_count + 20000;
    valid_gap_pct = 20;
    tready_gap_pct = 30;
    stall_chance = 2500;
    stall_length = 700;
    stream_frames(frame_count);
    expect_status(32'h0, 32'hffffffff, "STATUS after the run");
  endtask

  task test_settings;
    load_scenario("settings");
    load_scenario("turn");
    watchdog_cycles = 20000 * frame_count + 20000;
    steady_check = 1'b1;
    stream_frames(frame_count);
    stream_timing(frame_count);
    expect_status(32'h0, 32'hffffffff, "STATUS after the run");
  endtask

  task test_wall;
    int f;
    load_scenario("wall");
    watchdog_cycles = 20000 * frame_count + 20000;
    steady_check = 1'b1;
    stream_frames(frame_count);
    stream_timing(frame_count);
    for (f = 0; f < frame_count; f++)
      check_wall_rays(f);
    expect_status(32'h0, 32'hffffffff, "STATUS after the run");
  endtask

  task test_workload;
    int intervals;
    int total;
    int f;
    load_scenario("workload");
    watchdog_cycles = 20000 * frame_count + 20000;
    steady_check = 1'b1;
    stream_frames(frame_count);
    stream_timing(frame_count);
    expect_status(32'h0, 32'hffffffff, "STATUS after the run");
    intervals = frame_count - 1;
    if (intervals < 4)
      fatal("the workload needs at least five frames");
    for (f = 1; f < frame_count; f++)
      $display("frame %0d started %0d cycles after frame %0d", f, start_cycle[f] - start_cycle[f - 1], f - 1);
    total = start_cycle[frame_count - 1] - start_cycle[0];
    $display("FIGURE frame_cycles %0d", (total + intervals / 2) / intervals);
  endtask

  task check_framing_flag(input string what);
    expect_status(32'h1 << FRAMING_ERROR, 32'h1 << FRAMING_ERROR, {"framing error after ", what});
    ahb_write(REG_STATUS, 32'h1 << FRAMING_ERROR);
    hclk_idle(STATUS_LAG);
    expect_status(32'h0, 32'h1 << FRAMING_ERROR, {"framing error cleared after ", what});
  endtask

  task test_framing;
    int stray;
    int e0;
    int e1;
    int e2;
    load_scenario("framing");
    watchdog_cycles = 20000 * frame_count + 20000;

    // stray beats, one with tlast, before the first tuser
    plan_add(-1, 37, 5, -1, 1'b0, 1'b1, stray);
    plan_frame(0, 0, e0);
    plan_frame(1, 1, e1);
    plan_frame(2, 2, e2);
    plan_tlast_at[e1] = 1000;
    plan_tlast_at[e2] = -1;
    if (set_word(0, 18) != 4096 || set_word(1, 18) != 8191 || set_word(2, 18) != FRAME_BEATS)
      fatal("scenario framing: frames are not cut at 4096, 8191 and whole");

    wait_beat(stray + 1, 0);
    if (plan_stalls[stray] != 0)
      report_error($sformatf("stray beats before the first tuser were stalled for %0d cycles", plan_stalls[stray]));
    hclk_idle(STATUS_LAG);
    ahb_write(REG_STATUS, STATUS_BITS);
    hclk_idle(STATUS_LAG);
    expect_status(32'h0, STATUS_BITS, "STATUS cleared before frame 0");

    write_set(0, 0, 32'h0);
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e0] = 1'b1;
    wait_started(1);
    write_set(1, 1, 32'h0);
    wait_commit_idle();
    expect_status(32'h0, 32'h1 << FRAMING_ERROR, "framing error in a clean frame");
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e1] = 1'b1;

    // tuser at position 4096
    wait_started(2);
    hclk_idle(STATUS_LAG);
    check_framing_flag("frame 0 cut at beat 4096");
    write_set(2, 2, 32'h0);
    wait_commit_idle();
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e2] = 1'b1;

    // tlast on beat 1000
    wait_beat(e1, 1001);
    hclk_idle(STATUS_LAG + 10);
    check_framing_flag("tlast on beat 1000");

    // tuser at position 8191
    wait_started(3);
    hclk_idle(STATUS_LAG);
    check_framing_flag("frame 1 cut at beat 8191");

    // beat 8191 without tlast
    wait_beat(e2 + 1, 0);
    hclk_idle(STATUS_LAG + 10);
    check_framing_flag("beat 8191 without tlast");

    wait_packets(3);
    expect_status(32'h0, 32'hffffffff, "STATUS after the run");
  endtask

  task test_reset_core;
    int e0;
    int e1;
    int e2;
    load_scenario("normal");
    watchdog_cycles = 80000;
    plan_frame(0, 0, e0);
    plan_frame(1, 1, e1);
    plan_frame(0, 0, e2);

    write_set(0, 0, 32'h0);
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e0] = 1'b1;
    wait_started(1);
    write_set(1, 1, 32'h0);
    wait_commit_idle();
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e1] = 1'b1;
    wait_started(2);

    // a set that is still pending when the reset comes
    wait_beat(e1, 2000);
    write_set(2, 2, 32'h0);
    wait_commit_idle();
    commit();

    // egress held off so that its clock gates are closed, then the reset around beat 5000
    wait_beat(e1, 4900);
    tready_hold_low = 1'b1;
    core_cycles(120);
    if (grid_done != 1 || grid_beat == 0)
      report_error($sformatf("expected an open grid packet of frame 1 before the reset, %0d done and %0d beats", grid_done, grid_beat));
    plan_beats[e1] = drv_beat + 48;
    phase = "the clk_core reset";
    core_reset(16);
    wait_core_running();
    if (!first_beat_offered)
      report_error("no beat was offered in the first cycle after the clk_core reset");
    $display("clk_core reset cut the grid packet at beat %0d and the ray packet at beat %0d", grid_cut, ray_cut);
    core_cycles(20);
    tready_hold_low = 1'b0;

    // the pending set is discarded, then frame 0 is committed again
    wait_commit_idle();
    hclk_idle(STATUS_LAG);
    expect_status(32'h1 << SET_DISCARDED, STATUS_BITS & ~(32'h1 << FRAMING_ERROR), "STATUS after the clk_core reset");
    ahb_write(REG_STATUS, STATUS_BITS);
    write_set(0, 0, 32'h0);
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e2] = 1'b1;
    wait_started(1);
    hclk_idle(STATUS_LAG);
    ahb_expect(REG_FRAME, 32'h0, 32'hffffffff, "FRAME after the clk_core reset");
    expect_status(32'h0, CORE_FLAGS, "STATUS after the new frame 0");
    wait_packets(1);
    resets_in_rays();
  endtask

  // clk_core reset in each cycle of a ray
  task resets_in_rays;
    int wall;
    int entry;
    int j;
    wall = frame_count;
    load_scenario("wall");
    watchdog_cycles = cycle + (RAY_RESETS + 1) * 10000 + 20000;
    for (j = 0; j <= RAY_RESETS; j++) begin
      plan_frame(wall, wall, entry);
      write_set(wall, frames_started, CLEAR_PREV);
      commit();
      hclk_idle(COMMIT_MARGIN);
      plan_go[entry] = 1'b1;
      wait_beat(entry + 1, 0);
      if (j < RAY_RESETS) begin
        phase = $sformatf("the clk_core reset %0d cycles after the last beat", RAY_RESET_FROM + j);
        core_cycles(RAY_RESET_FROM + j);
        if (rays_done != frames_started - 1 || ray_beat == 0)
          report_error($sformatf("expected an open ray packet of frame %0d at the reset, %0d done and %0d beats",
                                 frames_started - 1, rays_done, ray_beat));
        core_reset(16);
        wait_core_running();
        wait_commit_idle();
      end
    end
    wait_packets(1);
  endtask

  task test_reset_ahb;
    int first;
    int entry;
    int frames;
    int f;
    int m;
    int j;
    logic [31:0] value;
    load_scenario("normal");
    frames = extra_frames;
    watchdog_cycles = 11000 * frames + 20000;
    first = plan_count;
    for (f = 0; f < frames; f++) begin
      m = f < frame_count ? f : 0;
      plan_frame(m, m, entry);
    end

    // registers return to reset values with the register clock gate closed
    phase = "hresetn with the bus idle";
    write_register_noise();
    hclk_idle(30);
    hreset_pulse(8);
    check_reset_values(STATUS_BITS);

    // a write whose data phase meets the reset is not taken
    write_into_reset(REG_DECAY, 32'h11);
    ahb_expect(REG_DECAY, 32'h78, 32'hffffffff, "DECAY after a write into hresetn");

    // commits cancelled in each cycle of the request crossing
    for (j = -1; j <= 6; j++) begin
      phase = $sformatf("hresetn %0d cycles after COMMIT", j);
      if (j < 0) begin
        write_into_reset(REG_CTRL, 32'h1);
      end else begin
        ahb_write(REG_CTRL, 32'h1);
        hclk_idle(j);
        hreset_pulse(8);
      end
      hclk_idle(STATUS_LAG);
      expect_status(32'h0, STATUS_BITS, "STATUS after a cancelled commit");
    end

    write_set(0, 0, 32'h0);
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[first] = 1'b1;

    // hresetn in each cycle after clk_core takes a set, with the stream running
    for (f = 0; f < frames; f++) begin
      wait_started(f + 1);
      phase = $sformatf("hresetn %0d hclk cycles after frame %0d started", f % 10, f);
      repeat (f % 10 + 1) @(posedge hclk);
      #(hclk_hold_ns);
      ahb_free_at = $realtime;
      hreset_pulse(8);
      if (f % 2 == 0) begin
        ahb_write(REG_TARGET_FRAME, FAR_TARGET);
        ahb_expect(REG_TARGET_FRAME, FAR_TARGET, 32'hffffffff, "TARGET_FRAME written in the first cycle after hresetn");
      end else begin
        ahb_expect(REG_POSE_A, 32'h00010000, 32'hffffffff, "POSE_A read in the first cycle after hresetn");
        ahb_write(REG_TARGET_FRAME, FAR_TARGET);
      end

      // a new request must wait for its own acknowledge
      commit();
      hclk_idle(40);
      expect_status(32'h1 << COMMIT_BUSY, 32'h1 << COMMIT_BUSY, "STATUS while a commit for a far frame is pending");
      hreset_pulse(8);
      hclk_idle(STATUS_LAG);
      expect_status(32'h0, STATUS_BITS, "STATUS after cancelling the pending commit");
      ahb_read(REG_FRAME, value);
      if (value !== f)
        report_error($sformatf("FRAME reads %0d after hresetn, expected %0d", value, f));

      if (f + 1 < frames) begin
        m = f + 1 < frame_count ? f + 1 : 0;
        write_set(m, f + 1, f + 1 < frame_count ? 32'h0 : CLEAR_PREV);
        commit();
        hclk_idle(COMMIT_MARGIN);
        plan_go[first + f + 1] = 1'b1;
      end
    end
    wait_packets(frames);
  endtask

  task both_reset_checks(input int step);
    logic [31:0] pattern;
    // first hclk cycle after hresetn
    rng_test = xorshift(rng_test);
    pattern = rng_test;
    if (step % 2 == 0) begin
      ahb_write(REG_MARGIN0 + 28, pattern);
      ahb_expect(REG_MARGIN0 + 28, pattern, 32'hffffffff, "MARGIN7 written in the first cycle after the resets");
    end else begin
      ahb_expect(REG_POSE_E, 32'h00010000, 32'hffffffff, "POSE_E read in the first cycle after the resets");
    end
    ahb_expect(REG_TARGET_FRAME, 32'h0, 32'hffffffff, "TARGET_FRAME after the resets");
    wait_core_running();
    hclk_idle(STATUS_LAG);
    expect_status(32'h0, 32'h0e, "STATUS after both resets");

    // a new request waits for its own acknowledge, which a clk_core reset gives
    ahb_write(REG_TARGET_FRAME, FAR_TARGET);
    commit();
    hclk_idle(40);
    expect_status(32'h1 << COMMIT_BUSY, 32'h1 << COMMIT_BUSY, "STATUS while a commit is pending after both resets");
    core_reset(16);
    wait_core_running();
    wait_commit_idle();
    hclk_idle(STATUS_LAG);
    expect_status(32'h1 << SET_DISCARDED, 32'h1e, "STATUS after a clk_core reset discarded the pending set");
    ahb_write(REG_STATUS, STATUS_BITS);
  endtask

  task test_reset_both;
    int e0;
    int e1;
    int stop_cycle;
    int j;
    int pick;
    logic [31:0] value;
    load_scenario("normal");
    watchdog_cycles = 60000;
    plan_frame(0, 0, e0);
    plan_frame(0, 0, e1);

    // random start state: a frame in flight, gaps on both streams and register traffic
    valid_gap_pct = 10;
    tready_gap_pct = 25;
    write_set(0, 0, 32'h0);
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e0] = 1'b1;
    wait_started(1);
    rng_test = xorshift(rng_test);
    stop_cycle = cycle + 300 + rng_test[31:8] % 6000;
    phase = "random traffic";
    while (cycle < stop_cycle) begin
      rng_test = xorshift(rng_test);
      pick = rng_test[31:24] % 8;
      if (pick < 4) begin
        ahb_write(rw_address(rng_test[15:8] % RW_COUNT), xorshift(rng_test));
      end else if (pick < 6) begin
        ahb_read(rw_address(rng_test[15:8] % RW_COUNT), value);
      end else if (pick == 6) begin
        ahb_write(REG_CTRL, 32'h1);
      end else begin
        ahb_write(REG_STATUS, rng_test);
      end
    end
    $display("both resets at cycle %0d, ingress beat %0d, egress grid beat %0d", cycle, drv_beat, grid_beat);
    plan_beats[e0] = drv_beat + 1;
    phase = "both resets from the random state";
    both_resets();
    both_reset_checks(0);
    valid_gap_pct = 0;
    tready_gap_pct = 0;

    // both resets in each cycle of the request crossing
    for (j = 0; j < 4; j++) begin
      phase = $sformatf("both resets %0d cycles after COMMIT", j);
      ahb_write(REG_TARGET_FRAME, FAR_TARGET);
      ahb_write(REG_CTRL, 32'h1);
      hclk_idle(j);
      both_resets();
      both_reset_checks(j + 1);
    end

    // and of the acknowledge crossing, which a clk_core reset starts
    for (j = 0; j < 11; j++) begin
      phase = $sformatf("both resets %0d cycles into the acknowledge", j);
      ahb_write(REG_TARGET_FRAME, FAR_TARGET);
      commit();
      core_reset(16);
      repeat (j + 1) @(posedge hclk);
      #(hclk_hold_ns);
      ahb_free_at = $realtime;
      both_resets();
      both_reset_checks(j);
    end

    // a frame afterwards
    write_set(0, 0, 32'h0);
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e1] = 1'b1;
    wait_started(1);
    hclk_idle(STATUS_LAG);
    expect_status(32'h0, CORE_FLAGS, "STATUS after the frame that follows the resets");
    wait_packets(1);
  endtask

  function automatic bit identity_frame(input int f);
    int k;
    if (set_word(f, 0) != 32'h10000 || set_word(f, 3) != 32'h10000)
      return 1'b0;
    if (set_word(f, 1) != 0 || set_word(f, 2) != 0 || set_word(f, 4) != 0 || set_word(f, 5) != 0)
      return 1'b0;
    for (k = 6; k < 18; k++)
      if (set_word(f, k) != set_word(f - 1, k))
        return 1'b0;
    return 1'b1;
  endfunction

  task test_commit;
    int stale;
    int frames;
    int f;
    int k;
    int entry;
    int commit_cycle;
    load_scenario("wall");

    // a frame committed with the identity pose and the settings of the frame before it
    stale = -1;
    for (f = frame_count - 1; f >= 1; f--)
      if (identity_frame(f))
        stale = f;
    if (stale < 0)
      fatal("scenario wall has no frame with the identity pose and the settings of the frame before it");
    frames = stale < 2 ? stale + 3 : stale + 2;
    watchdog_cycles = 20000 * frames + 20000;
    for (f = 0; f <= stale; f++)
      plan_frame(f, f, entry);
    plan_frame(stale, -1, entry);
    if (frames > stale + 2)
      plan_frame(0, 0, entry);

    // just before the first frame start
    write_set(0, 0, 32'h0);
    commit();
    commit_cycle = cycle;
    hclk_idle(COMMIT_MARGIN);
    plan_go[0] = 1'b1;
    wait_started(1);
    $display("frame 0 started %0d cycles after its commit", start_cycle[0] - commit_cycle);
    hclk_idle(STATUS_LAG);
    expect_status(32'h0, CORE_FLAGS, "STATUS after a commit just before frame 0");

    // well after the start of the frame before
    for (f = 1; f < stale; f++) begin
      wait_beat(f - 1, 3000);
      write_set(f, f, 32'h0);
      wait_commit_idle();
      commit();
      hclk_idle(COMMIT_MARGIN);
      plan_go[f] = 1'b1;
      wait_started(f + 1);
      hclk_idle(STATUS_LAG);
      expect_status(32'h0, CORE_FLAGS, $sformatf("STATUS after frame %0d", f));
    end

    // the stale frame has no set, and a late set with another pose and table follows its start
    write_set(stale - 1, stale, 32'h0);
    ahb_write(REG_POSE_TX, 32'h00030000);
    for (k = 0; k < 8; k++)
      ahb_write(REG_MARGIN0 + 4 * k, ~set_word(stale - 1, 10 + k));
    wait_commit_idle();
    plan_go[stale] = 1'b1;
    wait_started(stale + 1);
    commit();
    $display("commit for frame %0d done %0d cycles after its start", stale, cycle - start_cycle[stale]);
    hclk_idle(STATUS_LAG);
    expect_status(32'h1 << STALE_POSE, CORE_FLAGS, $sformatf("STATUS after frame %0d started without a set", stale));
    ahb_write(REG_STATUS, 32'h1 << STALE_POSE);

    // the next frame discards the late set
    plan_go[stale + 1] = 1'b1;
    wait_started(stale + 2);
    hclk_idle(STATUS_LAG);
    expect_status(32'h1 << SET_DISCARDED, 32'h1 << SET_DISCARDED, $sformatf("STATUS after frame %0d met the late set", stale + 1));
    wait_commit_idle();
    ahb_write(REG_STATUS, STATUS_BITS);
    hclk_idle(STATUS_LAG);
    expect_status(32'h0, STATUS_BITS, "STATUS cleared");

    // well after a frame start, when no frame before the stale one gave that case
    if (frames > stale + 2) begin
      wait_beat(stale + 1, 3000);
      write_set(0, stale + 2, CLEAR_PREV);
      commit();
      hclk_idle(COMMIT_MARGIN);
      plan_go[stale + 2] = 1'b1;
      wait_started(stale + 3);
      hclk_idle(STATUS_LAG);
      expect_status(32'h0, CORE_FLAGS, "STATUS after the last frame");
    end
    ahb_expect(REG_FRAME, frames - 1, 32'hffffffff, "FRAME in the last frame");
    wait_packets(frames);
    for (f = 0; f < frames; f++)
      if (start_map[f] >= 0)
        check_wall_rays(f);
  endtask

  task test_ahb;
    int e0;
    int i;
    int k;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [11:0] unused [0:6];
    load_scenario("normal");
    watchdog_cycles = 40000;
    plan_frame(0, 0, e0);

    // reset values, the first read in the first cycle after hresetn
    phase = "register checks";
    check_reset_values(32'hffffffff);
    ahb_expect(REG_FRAME, 32'h0, 32'hffffffff, "FRAME after reset");

    // unused addresses
    unused[0] = 12'h00c;
    unused[1] = 12'h064;
    unused[2] = 12'h060;
    unused[3] = 12'h0fc;
    unused[4] = 12'h410;
    unused[5] = 12'h840;
    unused[6] = 12'hffc;
    for (i = 0; i < 7; i++) begin
      ahb_write(unused[i], 32'hffffffff);
      ahb_expect(unused[i], 32'h0, 32'hffffffff, $sformatf("unused address 0x%03h", unused[i]));
    end
    check_reset_values(32'hffffffff);

    // widths, and a read in the data phase of a write to the same register
    for (i = 0; i < RW_COUNT; i++) begin
      ahb_write_read(rw_address(i), WORD, 32'hffffffff, rw_address(i), value);
      if (value !== rw_mask(i))
        report_error($sformatf("%s read right after writing ones: expected %08h, got %08h", rw_name(i), rw_mask(i), value));
      ahb_write(rw_address(i), 32'h0);
      ahb_expect(rw_address(i), 32'h0, 32'hffffffff, {rw_name(i), " after writing zero"});
      rng_test = xorshift(rng_test);
      pattern = rng_test;
      ahb_write_read(rw_address(i), WORD, pattern, rw_address(i), value);
      if (value !== (pattern & rw_mask(i)))
        report_error($sformatf("%s read right after a write: expected %08h, got %08h", rw_name(i), pattern & rw_mask(i), value));
    end

    // command and read-only registers
    ahb_write(REG_CTRL, 32'hfffffffe);
    ahb_expect(REG_CTRL, 32'h0, 32'hffffffff, "CTRL");
    ahb_write(REG_FRAME, 32'hffffffff);
    ahb_expect(REG_FRAME, 32'h0, 32'hffffffff, "FRAME after a write");
    ahb_write(REG_STATUS, 32'hffffffff);
    expect_status(32'h0, 32'hffffffff, "STATUS without a commit");

    // COMMIT is bit 0 of byte lane 0 only
    ahb_write_sized(REG_CTRL + 1, BYTE, 32'hffffffff);
    ahb_write_sized(REG_CTRL + 2, HALFWORD, 32'hffffffff);
    ahb_write_sized(REG_CTRL + 3, BYTE, 32'hffffffff);
    hclk_idle(1);
    expect_status(32'h0, 32'hffffffff, "STATUS after CTRL writes to byte lanes 1 to 3");

    // byte and halfword lanes
    ahb_write(REG_MARGIN0 + 12, 32'h11223344);
    ahb_write_sized(REG_MARGIN0 + 14, BYTE, 32'h5faa3c96);
    ahb_expect(REG_MARGIN0 + 12, 32'h11aa3344, 32'hffffffff, "MARGIN3 after a byte write to lane 2");
    ahb_write_sized(REG_MARGIN0 + 12, HALFWORD, 32'h1234beef);
    ahb_expect(REG_MARGIN0 + 12, 32'h11aabeef, 32'hffffffff, "MARGIN3 after a halfword write to lanes 0 and 1");
    ahb_write_sized(REG_MARGIN0 + 15, BYTE, 32'h77665544);
    ahb_write_sized(REG_MARGIN0 + 13, BYTE, 32'h99880133);
    ahb_expect(REG_MARGIN0 + 12, 32'h77aa01ef, 32'hffffffff, "MARGIN3 after byte writes to lanes 3 and 1");
    ahb_write_sized(REG_MARGIN0 + 14, HALFWORD, 32'hcafe0000);
    ahb_write_read(REG_MARGIN0 + 12, BYTE, 32'h1234565a, REG_MARGIN0 + 12, value);
    if (value !== 32'hcafe015a)
      report_error($sformatf("MARGIN3 read right after a byte write: expected cafe015a, got %08h", value));
    ahb_write_read(REG_MARGIN0 + 14, HALFWORD, 32'h0bad7777, REG_MARGIN0 + 12, value);
    if (value !== 32'h0bad015a)
      report_error($sformatf("MARGIN3 read right after a halfword write: expected 0bad015a, got %08h", value));
    ahb_write(REG_POSE_A, 32'h00010000);
    ahb_write_sized(REG_POSE_A + 2, BYTE, 32'h00ff0000);
    ahb_write_sized(REG_POSE_A + 3, BYTE, 32'hff000000);
    ahb_expect(REG_POSE_A, 32'h00030000, 32'hffffffff, "POSE_A after byte writes to lanes 2 and 3");

    // an incrementing burst is taken as single transfers
    ahb_burst4(REG_MARGIN0 + 16, 128'h44444444_33333333_22222222_11111111);
    for (k = 0; k < 4; k++)
      ahb_expect(REG_MARGIN0 + 16 + 4 * k, 32'h11111111 * (k + 1), 32'hffffffff, $sformatf("MARGIN%0d after a burst", 4 + k));

    // transfers for another slave and idle transfers are not taken
    ahb_write(REG_POSE_B, 32'h0);
    ahb_cycle(1'b0, NONSEQ, 1'b1, REG_POSE_B, WORD, 32'h1234, value);
    ahb_cycle(1'b1, IDLE, 1'b1, REG_POSE_B, WORD, 32'h5678, value);
    ahb_cycle(1'b0, NONSEQ, 1'b1, REG_CTRL, WORD, 32'h1, value);
    ahb_cycle(1'b1, IDLE, 1'b1, REG_CTRL, WORD, 32'h1, value);
    ahb_expect(REG_POSE_B, 32'h0, 32'hffffffff, "POSE_B after unselected and idle writes");
    expect_status(32'h0, 32'hffffffff, "STATUS after unselected and idle COMMIT writes");

    // COMMIT while busy is ignored and the transfer bank is kept
    phase = "commit while busy";
    write_set(0, 0, 32'h0);
    ahb_write_sized(REG_CTRL, BYTE, 32'hfefefe01);
    hclk_idle(1);
    expect_status(32'h1 << COMMIT_BUSY, STATUS_BITS, "STATUS after a byte write of COMMIT");
    for (k = 0; k < 8; k++)
      ahb_write(REG_MARGIN0 + 4 * k, 32'h7f7f7f7f);
    ahb_write(REG_OCC_THRESHOLD, 32'h80);
    ahb_write(REG_CLAMP, 32'h7f80);
    ahb_write(REG_CTRL, 32'h1);
    hclk_idle(1);
    expect_status((32'h1 << COMMIT_BUSY) | (32'h1 << COMMIT_IGNORED), STATUS_BITS, "STATUS after COMMIT while busy");
    ahb_write(REG_STATUS, 32'h1 << COMMIT_IGNORED);
    hclk_idle(1);
    expect_status(32'h1 << COMMIT_BUSY, STATUS_BITS, "STATUS after clearing commit ignored");
    ahb_expect(REG_MARGIN0, 32'h7f7f7f7f, 32'hffffffff, "MARGIN0 after an ignored COMMIT");
    plan_go[e0] = 1'b1;
    wait_started(1);
    wait_commit_idle();
    hclk_idle(STATUS_LAG);
    expect_status(32'h0, STATUS_BITS, "STATUS after frame 0 started");
    wait_packets(1);
  endtask

  // ego footprint
  task test_ego_cells;
    load_footprint_scenario("ego_cells");
    watchdog_cycles = 20000 * frame_count + 20000;
    steady_check = 1'b1;
    stream_frames(frame_count);
    stream_timing(frame_count);
    expect_status(32'h0, 32'hffffffff, "STATUS after the run");
  endtask

  task check_corner_ray(input int frame, input int k, input int row, input int column);
    logic [31:0] record;
    record = ray_record(frame, k);
    if (record[31:23] != k || record[22] !== 1'b1 || record[21:15] != row || record[14:8] != column || record[7:0] != 16)
      report_error($sformatf("frame %0d ray %0d: record %08h, expected a hit at (%0d, %0d) on step 16", frame, k, record, row, column));
  endtask

  task test_ego_corners;
    load_footprint_scenario("ego_corners");
    watchdog_cycles = 20000 * frame_count + 20000;
    steady_check = 1'b1;
    if (box_mem[0] != 32'hffff || box_mem[1] != 32'hffff)
      fatal("scenario ego_corners: frames 0 and 1 do not have EGO_BOX 0xffff");
    stream_frames(frame_count);
    stream_timing(frame_count);
    expect_status(32'h0, 32'hffffffff, "STATUS after the run");

    // frame 0 has a ring one cell outside the footprint, so each diagonal ray stops on the side cell of step 16
    check_corner_ray(0, 45, 80, 79);
    check_corner_ray(0, 135, 80, 49);
    check_corner_ray(0, 225, 48, 49);
    check_corner_ray(0, 315, 48, 79);

    // frame 1 has only the four cells diagonally outside the corners
    check_corner_ray(1, 45, 80, 80);
    check_corner_ray(1, 135, 80, 48);
    check_corner_ray(1, 225, 48, 48);
    check_corner_ray(1, 315, 48, 80);
  endtask

  task test_ego_frames;
    int f;
    int overlap;
    int longest;
    load_footprint_scenario("ego_frames");
    watchdog_cycles = 20000 * frame_count + 20000;
    steady_check = 1'b1;
    stream_frames(frame_count);
    stream_timing(frame_count);
    expect_status(32'h0, 32'hffffffff, "STATUS after the run");

    // the set of frame n + 2 must load while the rays of frame n are still cast
    longest = -RAY_BUDGET;
    for (f = 0; f + 2 < frame_count; f++) begin
      overlap = ray_last_cycle[f] - start_cycle[f + 2];
      $display("frame %0d (EGO_BOX %04h): ray packet ends %0d cycles after frame %0d (EGO_BOX %04h) started",
               f, box_mem[f][15:0], overlap, f + 2, box_mem[f + 2][15:0]);
      if (overlap > longest)
        longest = overlap;
    end
    if (longest < EGO_OVERLAP)
      report_error($sformatf("no ray packet outlasted the start of the frame after next by %0d cycles (longest %0d)",
                             EGO_OVERLAP, longest));
  endtask

  // stray beats offered during a clk_core reset, so that one is offered in the first cycle after it
  task core_reset_with_beats(input int stray);
    plan_go[stray] = 1'b1;
    core_reset(16);
    wait_core_running();
    if (!first_beat_offered)
      report_error("no beat was offered in the first cycle after the clk_core reset");
  endtask

  task test_ego_reset_core;
    int e0;
    int e1;
    int e2;
    int e3;
    int e4;
    int e5;
    int e6;
    int e7;
    int stray;
    load_footprint_scenario("ego_reset_core");
    watchdog_cycles = 120000;
    plan_frame(0, 0, e0);
    plan_frame(1, 1, e1);
    plan_frame(2, 2, e2);
    plan_frame(3, 3, e3);
    plan_frame(4, 4, e4);
    plan_add(-1, EGO_STRAY_BEATS, -1, -1, 1'b0, 1'b0, stray);
    plan_frame(5, 5, e5);
    plan_frame(6, 6, e6);
    plan_frame(7, 7, e7);

    // frames 0 and 1, and a set with a new EGO_BOX pending when rst_core_n comes in mid-frame 1
    write_set(0, 0, 32'h0);
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e0] = 1'b1;
    wait_started(1);
    write_set(1, 1, 32'h0);
    wait_commit_idle();
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e1] = 1'b1;
    wait_started(2);
    wait_beat(e1, 2000);
    write_set(2, 2, 32'h0);
    wait_commit_idle();
    commit();
    wait_beat(e1, 5000);
    plan_beats[e1] = drv_beat + 48;
    phase = "rst_core_n in mid-frame with a set pending";
    core_reset(16);
    wait_core_running();
    if (!first_beat_offered)
      report_error("no beat was offered in the first cycle after the clk_core reset");
    wait_commit_idle();
    hclk_idle(STATUS_LAG);
    expect_status(32'h1 << SET_DISCARDED, STATUS_BITS & ~(32'h1 << FRAMING_ERROR), "STATUS after the reset discarded the set");
    ahb_write(REG_STATUS, STATUS_BITS);

    // frame 0 with a shifted pose and the EGO_BOX written before the reset, frame 1 with no set keeps its
    // EGO_BOX, frame 2 cut in its ray cast
    write_set_fields(2, 0, 32'h0, 1'b0);
    ahb_expect(REG_EGO_BOX, box_mem[2], 32'hffffffff, "EGO_BOX after the clk_core reset");
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e2] = 1'b1;
    wait_started(1);
    wait_commit_idle();
    plan_go[e3] = 1'b1;
    wait_started(2);
    hclk_idle(STATUS_LAG);
    expect_status(32'h1 << STALE_POSE, CORE_FLAGS, "STATUS after frame 1 started without a set");
    ahb_write(REG_STATUS, STATUS_BITS);
    write_set(4, 2, 32'h0);
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e4] = 1'b1;
    wait_started(3);
    wait_beat(stray, 0);
    phase = "rst_core_n in the ray cast of frame 2";
    core_cycles(EGO_RAY_RESET);
    if (rays_done != 2 || ray_beat == 0)
      report_error($sformatf("expected an open ray packet of frame 2 at the reset, %0d done and %0d beats", rays_done, ray_beat));
    core_reset_with_beats(stray);
    hclk_idle(STATUS_LAG);
    expect_status(32'h0, CORE_FLAGS, "STATUS after the reset in the ray cast");

    // new footprints on frames 0 and 1, then a reset in frame 1's rays just after a COMMIT of a set for frame 0
    write_set(5, 0, 32'h0);
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e5] = 1'b1;
    wait_started(1);
    write_set(6, 1, 32'h0);
    wait_commit_idle();
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e6] = 1'b1;
    wait_started(2);
    wait_beat(e7, 0);
    phase = "rst_core_n in the ray cast of frame 1 and the request of a commit";
    core_cycles(EGO_RAY_RESET);
    if (rays_done != 1 || ray_beat == 0)
      report_error($sformatf("expected an open ray packet of frame 1 at the reset, %0d done and %0d beats", rays_done, ray_beat));
    write_set(4, 0, 32'h0);
    wait_commit_idle();
    ahb_write(REG_CTRL, 32'h1);

    // frame 0 is offered from the third edge of the reset, so it starts in the first cycle after it, and the
    // pending set for frame 0 is discarded all the same; the frame uses the reset values
    @(posedge clk_core);
    #(0.4 * period_ns);
    core_assert(16);
    core_cycles(3);
    plan_go[e7] = 1'b1;
    wait (rst_core_n);
    wait_core_running();
    if (!first_beat_offered || frames_started != 1)
      report_error($sformatf("frame 0 did not start in the first cycle after the clk_core reset, %0d frames started", frames_started));
    wait_commit_idle();
    hclk_idle(STATUS_LAG);
    expect_status((32'h1 << STALE_POSE) | (32'h1 << SET_DISCARDED), CORE_FLAGS,
                  "STATUS after a frame started with the pending set in the first cycle after the reset");
    ahb_write(REG_STATUS, STATUS_BITS);
    wait_packets(1);
  endtask

  task test_ego_reset_ahb;
    int e0;
    int e1;
    int e2;
    int e3;
    int e4;
    int i;
    int j;
    logic [31:0] value;
    load_footprint_scenario("ego_reset_ahb");
    watchdog_cycles = 80000;

    // the register: reset value, width, write data bypass and byte lanes
    phase = "EGO_BOX register checks";
    ahb_expect(REG_EGO_BOX, 32'h0, 32'hffffffff, "EGO_BOX after reset");
    ahb_write_read(REG_EGO_BOX, WORD, 32'hffffffff, REG_EGO_BOX, value);
    if (value !== 32'h0000ffff)
      report_error($sformatf("EGO_BOX read right after writing ones: expected 0000ffff, got %08h", value));
    ahb_write_sized(REG_EGO_BOX + 1, BYTE, 32'h5a5a3c5a);
    ahb_write_sized(REG_EGO_BOX + 2, HALFWORD, 32'h12340000);
    ahb_expect(REG_EGO_BOX, 32'h00003cff, 32'hffffffff, "EGO_BOX after byte writes to lanes 1 and 2");
    ahb_write_sized(REG_EGO_BOX, BYTE, 32'h00000081);
    ahb_expect(REG_EGO_BOX, 32'h00003c81, 32'hffffffff, "EGO_BOX after a byte write to lane 0");
    ahb_write(REG_EGO_BOX, 32'h0);
    ahb_write_sized(REG_EGO_BOX + 1, BYTE, 32'hffffa5ff);
    ahb_expect(REG_EGO_BOX, 32'h0000a500, 32'hffffffff, "EGO_BOX after a byte write to lane 1 over zero");

    // every other setting takes only the lanes that a byte or halfword write enables
    for (i = 0; i < RW_COUNT; i++) begin
      ahb_write(rw_address(i), 32'h0);
      ahb_write_sized(rw_address(i) + 1, BYTE, 32'hffffffff);
      ahb_expect(rw_address(i), 32'h0000ff00, rw_mask(i), {rw_name(i), " after a byte write to lane 1 over zero"});
      ahb_write(rw_address(i), 32'h0);
      ahb_write_sized(rw_address(i) + 2, HALFWORD, 32'hffffffff);
      ahb_expect(rw_address(i), 32'hffff0000, rw_mask(i), {rw_name(i), " after a halfword write to lanes 2 and 3 over zero"});
    end

    // hresetn with the bus idle and with a write in its data phase, then an access in the first cycle after it
    hreset_pulse(8);
    ahb_expect(REG_EGO_BOX, 32'h0, 32'hffffffff, "EGO_BOX read in the first cycle after hresetn");
    write_into_reset(REG_EGO_BOX, 32'h00001234);
    ahb_write_read(REG_EGO_BOX, WORD, 32'h0000a5c3, REG_EGO_BOX, value);
    if (value !== 32'h0000a5c3)
      report_error($sformatf("EGO_BOX written in the first cycle after hresetn: expected 0000a5c3, got %08h", value));
    hreset_pulse(8);
    ahb_expect(REG_EGO_BOX, 32'h0, 32'hffffffff, "EGO_BOX after hresetn");

    plan_frame(0, 0, e0);
    plan_frame(1, 1, e1);
    plan_frame(2, 2, e2);
    plan_frame(3, 3, e3);
    plan_frame(4, 4, e4);
    write_set(0, 0, 32'h0);
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e0] = 1'b1;
    wait_started(1);

    // a set with a new EGO_BOX for frame 1, cancelled by hresetn in each cycle from the data phase of COMMIT on
    for (j = -1; j <= 6; j++) begin
      phase = $sformatf("hresetn %0d cycles after COMMIT of a new EGO_BOX", j);
      write_set(3, 1, 32'h0);
      wait_commit_idle();
      if (j < 0) begin
        write_into_reset(REG_CTRL, 32'h1);
      end else begin
        ahb_write(REG_CTRL, 32'h1);
        hclk_idle(j);
        hreset_pulse(8);
      end
      ahb_expect(REG_EGO_BOX, 32'h0, 32'hffffffff, "EGO_BOX read in the first cycle after hresetn");
      hclk_idle(STATUS_LAG);
      expect_status(32'h0, STATUS_BITS, "STATUS after a cancelled commit");
    end

    // frame 1 discards a set whose target passed 128 frames before, and so keeps frame 0's EGO_BOX and other
    // settings with the identity pose
    write_set(3, 32'h0000ff81, 32'h0);
    commit();
    plan_go[e1] = 1'b1;
    wait_started(2);
    hclk_idle(STATUS_LAG);
    wait_commit_idle();
    expect_status((32'h1 << STALE_POSE) | (32'h1 << SET_DISCARDED), CORE_FLAGS,
                  "STATUS after frame 1 discarded a set for frame 65409");
    ahb_write(REG_STATUS, STATUS_BITS);

    // hresetn twice in the ray cast of frame 2, whose EGO_BOX is written in the address phase of COMMIT and so
    // committed
    write_set_fields(2, 2, 32'h0, 1'b0);
    ahb_write_pair(REG_EGO_BOX, box_mem[2], REG_CTRL, 32'h1);
    hclk_idle(1);
    expect_status(32'h1 << COMMIT_BUSY, 32'h1 << COMMIT_BUSY, "STATUS after COMMIT");
    hclk_idle(COMMIT_MARGIN);
    plan_go[e2] = 1'b1;
    wait_started(3);
    wait_beat(e3, 0);
    phase = "hresetn in the ray cast of frame 2";
    core_cycles(EGO_RAY_HRESET_EARLY);
    hreset_pulse(8);
    ahb_write(REG_EGO_BOX, 32'h0000ffff);
    ahb_expect(REG_EGO_BOX, 32'h0000ffff, 32'hffffffff, "EGO_BOX written in the first cycle after hresetn");
    core_cycles(EGO_RAY_HRESET_LATE - EGO_RAY_HRESET_EARLY);
    if (rays_done != 2 || ray_beat == 0)
      report_error($sformatf("expected an open ray packet of frame 2 at hresetn, %0d done and %0d beats", rays_done, ray_beat));
    hreset_pulse(8);
    ahb_expect(REG_EGO_BOX, 32'h0, 32'hffffffff, "EGO_BOX read in the first cycle after hresetn");

    // frame 3, with an EGO_BOX written in the data phase of COMMIT, which only the next COMMIT would carry, and
    // hresetn in its first cycles
    write_set(3, 3, 32'h0);
    ahb_write_pair(REG_CTRL, 32'h1, REG_EGO_BOX, ~box_mem[3]);
    hclk_idle(1);
    expect_status(32'h1 << COMMIT_BUSY, 32'h1 << COMMIT_BUSY, "STATUS after COMMIT");
    ahb_expect(REG_EGO_BOX, ~box_mem[3], 32'h0000ffff, "EGO_BOX written in the data phase of COMMIT");
    hclk_idle(COMMIT_MARGIN);
    plan_go[e3] = 1'b1;
    wait_started(4);
    phase = "hresetn at the start of frame 3";
    @(posedge hclk);
    #(hclk_hold_ns);
    ahb_free_at = $realtime;
    hreset_pulse(8);
    ahb_expect(REG_EGO_BOX, 32'h0, 32'hffffffff, "EGO_BOX read in the first cycle after hresetn");

    // frame 4 is committed without a write of EGO_BOX, so it carries the reset value 0
    write_set_fields(4, 4, 32'h0, 1'b0);
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e4] = 1'b1;
    wait_started(5);
    hclk_idle(STATUS_LAG);
    expect_status(32'h0, CORE_FLAGS, "STATUS after frame 4");
    wait_packets(5);
  endtask

  // short run for the four-state simulator
  task test_xcheck;
    int e0;
    load_scenario("normal");
    watchdog_cycles = 6000;
    check_complete = 1'b0;
    plan_frame(0, 0, e0);
    plan_beats[e0] = 700;
    tready_gap_pct = 30;
    write_set(0, 0, 32'h0);
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e0] = 1'b1;
    wait_beat(e0 + 1, 0);
    core_cycles(300);
    core_reset(16);
    wait_core_running();
    core_cycles(20);
    hreset_pulse(8);
    ahb_expect(REG_POSE_A, 32'h00010000, 32'hffffffff, "POSE_A after hresetn");
    core_cycles(100);
  endtask

  // STATUS read in the data phase of a COMMIT write
  task test_commit_readback;
    logic [31:0] value;
    watchdog_cycles = 5000;
    phase = "STATUS read in the data phase of COMMIT";
    expect_status(32'h0, 32'hffffffff, "STATUS before COMMIT");

    // accepted COMMIT, then a second read
    ahb_write_read(REG_CTRL, WORD, 32'h1, REG_STATUS, value);
    if (value !== 32'h1 << COMMIT_BUSY)
      report_error($sformatf("STATUS read in the data phase of an accepted COMMIT: expected %08h, got %08h", 32'h1 << COMMIT_BUSY, value));
    expect_status(32'h1 << COMMIT_BUSY, 32'hffffffff, "STATUS read after the first read");

    // ignored COMMIT
    ahb_write_read(REG_CTRL, WORD, 32'h1, REG_STATUS, value);
    if (value !== ((32'h1 << COMMIT_BUSY) | (32'h1 << COMMIT_IGNORED)))
      report_error($sformatf("STATUS read in the data phase of a COMMIT while busy: expected %08h, got %08h",
                             (32'h1 << COMMIT_BUSY) | (32'h1 << COMMIT_IGNORED), value));

    // hresetn cancels the commit, which clk_core has not taken without a frame start
    hreset_pulse(8);
    expect_status(32'h0, 32'hffffffff, "STATUS after hresetn cancelled the commit");

    // accepted COMMIT by a byte write to lane 0
    ahb_write_read(REG_CTRL, BYTE, 32'hfefefe01, REG_STATUS, value);
    if (value !== 32'h1 << COMMIT_BUSY)
      report_error($sformatf("STATUS read in the data phase of a byte write of COMMIT: expected %08h, got %08h", 32'h1 << COMMIT_BUSY, value));
    expect_status(32'h1 << COMMIT_BUSY, 32'hffffffff, "STATUS read after the byte write's first read");
  endtask

  // rst_core_n between edges with s_axis_tready high and m_axis_tvalid held high by a stall
  task test_reset_edges;
    int e0;
    int edges;
    load_scenario("normal");
    watchdog_cycles = 20000;
    plan_frame(0, 0, e0);
    write_set(0, 0, 32'h0);
    commit();
    hclk_idle(COMMIT_MARGIN);
    plan_go[e0] = 1'b1;
    wait_started(1);

    phase = "the first grid beat";
    wait (m_axis_tvalid === 1'b1);
    tready_hold_low = 1'b1;
    core_cycles(4);

    phase = "s_axis_tready and m_axis_tvalid both high";
    edges = 0;
    @(posedge clk_core);
    while (!(s_axis_tready === 1'b1 && m_axis_tvalid === 1'b1) && edges < 100) begin
      @(posedge clk_core);
      edges++;
    end
    if (edges >= 100)
      fatal("s_axis_tready and m_axis_tvalid were not high together while egress was stalled");

    // the beats that remain of the entry are offered through the reset and dropped after it
    plan_beats[e0] = drv_beat + 48;
    phase = "rst_core_n between edges";
    #(RESET_AFTER_EDGE * period_ns);
    core_assert(16);
    $display("rst_core_n falls at %0.1f ns, %0.2f ns after a rising edge of clk_core, s_axis_tready %b, m_axis_tvalid %b",
             $realtime, $realtime - core_rise_at, s_axis_tready, m_axis_tvalid);

    // the outputs as they stood at the fall, up to the first edge after it
    @(posedge clk_core);
    if (s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b1)
      report_error($sformatf("at the first clk_core edge after rst_core_n fell: s_axis_tready %b and m_axis_tvalid %b, expected 1 and 1",
                             s_axis_tready, m_axis_tvalid));
    wait (rst_core_n);
    wait_core_running();
    if (!first_beat_offered)
      report_error("no beat was offered in the first cycle after the clk_core reset");
    core_cycles(20);
    tready_hold_low = 1'b0;
  endtask

  // back-to-back reads of one address, one in every hclk cycle
  logic [31:0] stream_reads [0:FRAME_READS-1];

  task ahb_read_every_cycle(input logic [11:0] address, input int count);
    int i;
    ahb_align();
    for (i = 0; i <= count; i++) begin
      if (i < count) begin
        hsel = 1'b1;
        htrans = NONSEQ;
        hwrite = 1'b0;
        haddr = address;
        hsize = WORD;
        hburst = 3'b000;
      end else begin
        ahb_idle_bus();
      end
      @(posedge hclk);
      if (i > 0) begin
        stream_reads[i - 1] = hrdata;
        if ((^(hrdata) === 1'bx))
          report_error($sformatf("hrdata unknown on a read of 0x%03h", address));
      end
      #(hclk_hold_ns);
    end
    ahb_idle_bus();
    ahb_free_at = $realtime;
  endtask

`ifdef RTL_PROBES
  // A beat taken at an edge at which the logic behind the port applies its reset is lost inside the design.
  always @(posedge clk_core) begin
    if (port_timing_check && s_axis_tvalid && s_axis_tready === 1'b1 && dut.u_ingress.rst !== 1'b0)
      report_error("a beat was taken on s_axis at a clk_core edge at which ingress is in reset");
    if (port_timing_check && m_axis_tvalid === 1'b1 && m_axis_tready && dut.u_egress.rst !== 1'b0)
      report_error("a beat was taken on m_axis at a clk_core edge at which egress is in reset");
  end

  // frame_gray reaches u_frame_sync with a transport delay of its own for each bit, spread over the 1.0 ns that
  // bounds the crossing, so that an hclk edge can take bits of the old and the new code
  logic [15:0] gray_arrival;
  logic [15:0] gray_first_stage;
  bit gray_skew = 1'b0;
  int gray_in_flight = 0;

  for (genvar i = 0; i < 16; i++) begin : gen_gray_arrival
    localparam real DELAY_NS = 0.05 + 0.075 * (i % 13);
    always @(dut.u_ctrl.u_cdc.frame_gray[i])
      gray_arrival[i] <= #(DELAY_NS) dut.u_ctrl.u_cdc.frame_gray[i];
  end

  // Icarus joins an input port to the net that drives it, so a force on u_frame_sync.d would hold frame_gray as
  // well. The first stage of the synchroniser is forced instead, with what it takes from the late bits.
  always @(posedge hclk) begin
    gray_first_stage <= gray_arrival;
    if (gray_skew && gray_arrival !== dut.u_ctrl.u_cdc.frame_gray)
      gray_in_flight++;
  end

  // FRAME read in every hclk cycle across a reset of clk_core at frame GRAY_FRAME. The second round asserts the
  // reset one clk_core cycle later against hclk, so that in one of the two an hclk edge falls within the spread
  // of arrivals whichever clk_core edge changes frame_gray.
  task test_frame_crossing;
    int round;
    int entry;
    int i;
    bit cleared;
    load_scenario("normal");
    watchdog_cycles = 6000;
    for (round = 0; round < 2; round++) begin
      plan_add(frame_input[0], 16, -1, -1, 1'b1, 1'b0, entry);

      // Running 5,461 frames would take minutes, so the frame counter of clk_core is set to GRAY_FRAME between
      // edges just before the frame starts. The frame has no set and is cut by the reset.
      phase = $sformatf("frame %0d of round %0d", GRAY_FRAME, round);
      @(posedge clk_core);
      #(RESET_AFTER_EDGE * period_ns);
      dut.u_ingress.frame_number = GRAY_FRAME;
      plan_go[entry] = 1'b1;
      wait_started(1);
      hclk_idle(STATUS_LAG);
      ahb_expect(REG_FRAME, GRAY_FRAME, 32'hffffffff, "FRAME before the clk_core reset");

      force dut.u_ctrl.u_cdc.u_frame_sync.meta = gray_first_stage;
      gray_skew = 1'b1;
      phase = $sformatf("FRAME across the clk_core reset of round %0d", round);
      fork
        ahb_read_every_cycle(REG_FRAME, FRAME_READS);
        begin
          repeat (4) @(posedge hclk);
          repeat (round + 1) @(posedge clk_core);
          #(RESET_AFTER_EDGE * period_ns);
          core_assert(16);
        end
      join
      wait_core_running();
      gray_skew = 1'b0;
      release dut.u_ctrl.u_cdc.u_frame_sync.meta;

      // the old number until it reads 0, and 0 from then on
      cleared = 1'b0;
      for (i = 0; i < FRAME_READS; i++) begin
        if (stream_reads[i] === 32'h0)
          cleared = 1'b1;
        else if (cleared)
          report_error($sformatf("round %0d, read %0d of FRAME in consecutive hclk cycles: %08h after 0, expected 0",
                                 round, i, stream_reads[i]));
        else if (stream_reads[i] !== GRAY_FRAME)
          report_error($sformatf("round %0d, read %0d of FRAME in consecutive hclk cycles: %08h, expected %08h or 0",
                                 round, i, stream_reads[i], GRAY_FRAME));
      end
      if (!cleared)
        report_error($sformatf("round %0d: FRAME did not read 0 within %0d hclk cycles of the clk_core reset", round, FRAME_READS));
    end
    $display("frame_gray was in flight at %0d hclk edges", gray_in_flight);
    if (gray_in_flight == 0)
      report_error("no hclk edge took frame_gray in flight, so the crossing was not tested");
  endtask
`else
  task test_frame_crossing;
    check_complete = 1'b0;
    report_error("frame_crossing reaches inside the design, so it runs only on the RTL in a build with RTL_PROBES defined");
  endtask
`endif

  task final_checks;
    core_cycles(50);
    if (grid_beat != 0 || ray_beat != 0)
      report_error($sformatf("packets left open: grid at beat %0d, rays at beat %0d", grid_beat, ray_beat));
    if (grid_done != frames_started || rays_done != frames_started)
      report_error($sformatf("%0d frames started but %0d grid and %0d ray packets completed", frames_started, grid_done, rays_done));
  endtask

  task init_bench;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "normal";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("frames=%d", extra_frames))
      extra_frames = 10;
    hclk_period_ns = 2.0 * period_ns;
    core_hold_ns = 0.1 * period_ns;
    hclk_hold_ns = 0.1 * hclk_period_ns;

    // hclk keeps an offset of a non-integer number of clk_core periods
    hclk_phase_ns = 0.37 * period_ns;
    if (test_name == "reset_both") begin
      if (seed % 4 == 1)
        hclk_phase_ns = 0.13 * period_ns;
      else if (seed % 4 == 2)
        hclk_phase_ns = 0.71 * period_ns;
      else if (seed % 4 == 3)
        hclk_phase_ns = 0.83 * period_ns;
    end

    rng_ingress = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    rng_egress = 32'h7f4a7c15 ^ (seed * 32'hc2b2ae35);
    rng_test = 32'h2545f491 ^ (seed * 32'h27d4eb2f);
    if (rng_ingress == 0)
      rng_ingress = 32'h1;
    if (rng_egress == 0)
      rng_egress = 32'h1;
    if (rng_test == 0)
      rng_test = 32'h1;

    clear_bench();
    $display("test %s, seed %0d, clk_core %0.3f ns, hclk %0.3f ns offset %0.3f ns",
             test_name, seed, period_ns, hclk_period_ns, hclk_phase_ns);
  endtask

  task power_on_reset;
    phase = "the power-on reset";
    core_assert(20);
    hresetn = 1'b0;
    repeat (12) @(posedge hclk);
    #(hclk_hold_ns);
    hresetn = 1'b1;
    ahb_idle_bus();
    ahb_free_at = $realtime;
    wait_core_running();
    port_timing_check = 1'b1;
  endtask

  // Every test is a process of its own, started by name. Verilator then gives each test a function of its own,
  // and the bench compiles in seconds rather than minutes.
  int test_request = 0;

  function automatic int test_code(input string name);
    if (name == "normal")
      return 1;
    if (name == "backpressure")
      return 2;
    if (name == "framing")
      return 3;
    if (name == "settings")
      return 4;
    if (name == "wall")
      return 5;
    if (name == "reset_core")
      return 6;
    if (name == "reset_ahb")
      return 7;
    if (name == "reset_both")
      return 8;
    if (name == "commit")
      return 9;
    if (name == "ahb")
      return 10;
    if (name == "workload")
      return 11;
    if (name == "xcheck")
      return 12;
    if (name == "ego_cells")
      return 13;
    if (name == "ego_corners")
      return 14;
    if (name == "ego_frames")
      return 15;
    if (name == "ego_reset_core")
      return 16;
    if (name == "ego_reset_ahb")
      return 17;
    if (name == "commit_readback")
      return 18;
    if (name == "reset_edges")
      return 19;
    if (name == "frame_crossing")
      return 20;
    return 0;
  endfunction

  task run_test(input string name);
    test_request = test_code(name);
    if (test_request == 0)
      report_error({"unknown test ", name});
    wait (test_request == 0);
  endtask

  initial begin : normal_process
    wait (test_request == 1);
    test_normal();
    test_request = 0;
  end

  initial begin : backpressure_process
    wait (test_request == 2);
    test_backpressure();
    test_request = 0;
  end

  initial begin : framing_process
    wait (test_request == 3);
    test_framing();
    test_request = 0;
  end

  initial begin : settings_process
    wait (test_request == 4);
    test_settings();
    test_request = 0;
  end

  initial begin : wall_process
    wait (test_request == 5);
    test_wall();
    test_request = 0;
  end

  initial begin : reset_core_process
    wait (test_request == 6);
    test_reset_core();
    test_request = 0;
  end

  initial begin : reset_ahb_process
    wait (test_request == 7);
    test_reset_ahb();
    test_request = 0;
  end

  initial begin : reset_both_process
    wait (test_request == 8);
    test_reset_both();
    test_request = 0;
  end

  initial begin : commit_process
    wait (test_request == 9);
    test_commit();
    test_request = 0;
  end

  initial begin : ahb_process
    wait (test_request == 10);
    test_ahb();
    test_request = 0;
  end

  initial begin : workload_process
    wait (test_request == 11);
    test_workload();
    test_request = 0;
  end

  initial begin : xcheck_process
    wait (test_request == 12);
    test_xcheck();
    test_request = 0;
  end

  initial begin : ego_cells_process
    wait (test_request == 13);
    test_ego_cells();
    test_request = 0;
  end

  initial begin : ego_corners_process
    wait (test_request == 14);
    test_ego_corners();
    test_request = 0;
  end

  initial begin : ego_frames_process
    wait (test_request == 15);
    test_ego_frames();
    test_request = 0;
  end

  initial begin : ego_reset_core_process
    wait (test_request == 16);
    test_ego_reset_core();
    test_request = 0;
  end

  initial begin : ego_reset_ahb_process
    wait (test_request == 17);
    test_ego_reset_ahb();
    test_request = 0;
  end

  initial begin : commit_readback_process
    wait (test_request == 18);
    test_commit_readback();
    test_request = 0;
  end

  initial begin : reset_edges_process
    wait (test_request == 19);
    test_reset_edges();
    test_request = 0;
  end

  initial begin : frame_crossing_process
    wait (test_request == 20);
    test_frame_crossing();
    test_request = 0;
  end

  // +test=a,b runs b after a, from both resets and an empty plan, so that the sign-off bench stays within its
  // number of runs
  task split_tests;
    int i;
    int from;
    from = 0;
    for (i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
  endtask

  task clear_bench;
    int i;
    frame_count = 0;
    input_count = 0;
    plan_count = 0;
    drv_entry = 0;
    drv_beat = 0;
    valid_gap_pct = 0;
    tready_gap_pct = 0;
    stall_chance = 0;
    stall_length = 0;
    stall_left = 0;
    tready_hold_low = 1'b0;
    steady_check = 1'b0;
    check_complete = 1'b1;
    for (i = 0; i < MAX_INPUTS; i++)
      input_loaded[i] = 1'b0;
    for (i = 0; i < MAX_FRAMES; i++) begin
      frame_input[i] = 0;
      frame_flags[i] = 32'h0;
      box_mem[i] = 32'h0;
      frame_footprint[i] = 1'b0;
    end
    for (i = 0; i < MAX_ENTRIES; i++) begin
      plan_input[i] = -1;
      plan_beats[i] = 0;
      plan_tlast_at[i] = -1;
      plan_expect[i] = -1;
      plan_tuser[i] = 1'b0;
      plan_go[i] = 1'b0;
      plan_stalls[i] = 0;
      plan_pad[i] = 0;
    end
    for (i = 0; i < MAX_STARTS; i++) begin
      start_map[i] = -1;
      start_cycle[i] = 0;
      start_stalls[i] = 0;
      steady_stalls[i] = 0;
      frame_end_cycle[i] = 0;
      ray_first_cycle[i] = 0;
      ray_last_cycle[i] = 0;
    end
    for (i = 0; i < MAX_FRAMES * RAY_BEATS; i++)
      act_rays[i] = '0;
    cycle = 0;
  endtask

  initial begin : main
    int i;
    init_bench();
    split_tests();
    clocks_running = 1'b1;
    for (i = 0; i < test_list.size(); i++) begin
      if (i > 0) begin
        $display("test %s done at %0.1f ns, %0d errors so far", test_list[i - 1], $realtime, errors);
        clear_bench();
        @(posedge clk_core);
        #(0.4 * period_ns);
      end
      power_on_reset();
      run_test(test_list[i]);
      if (check_complete)
        final_checks();
    end
    end_run();
  end

endmodule
