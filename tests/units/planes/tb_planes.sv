`timescale 1ns/1ps

// Unit test of the depth tracker, plane reader and palettes against a model.
module tb_planes;

  localparam int W = 3840;
  localparam int FRAMES = 25;
  localparam int RESET_FRAME = 23;      // reset in the middle of this frame
  localparam int USED_INDICES = 200;    // mid-frame palette writes go above

  // FRAME DESCRIPTION
  typedef struct {
    int height;
    bit [1:0] plane_en;
    int x0 [8];
    int x1 [8];
    int y0 [8];
    int y1 [8];
    bit [7:0] region_en;
    bit [7:0] region_plane;
    int smooth_k;
    int place_margin;
    int comfort_near;
    int comfort_far;
    int default_place [2];
    bit [7:0] near_valid;   // results of the frame that ended
    int near [8];
    bit full_rate;          // no stalls anywhere, one pixel a cycle expected
    string name;
  } frame_t;

  frame_t frames [FRAMES];

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic         boundary = 1'b0;
  logic [7:0]   frame_near_valid = '0;
  logic [63:0]  frame_near = '0;
  logic [1:0]   cfg_plane_en = '0;
  logic [11:0]  cfg_height = 12'd2160;
  logic [2:0]   cfg_smooth_k = 3'd2;
  logic [7:0]   cfg_place_margin = 8'd2;
  logic [7:0]   cfg_comfort_near = 8'd60;
  logic [7:0]   cfg_comfort_far = 8'hEC;
  logic [15:0]  cfg_default_place = '0;
  logic [95:0]  cfg_region_x0 = '0;
  logic [95:0]  cfg_region_x1 = '0;
  logic [95:0]  cfg_region_y0 = '0;
  logic [95:0]  cfg_region_y1 = '0;
  logic [7:0]   cfg_region_en = '0;
  logic [7:0]   cfg_region_plane = '0;

  logic [63:0]  offset_l;
  logic [63:0]  offset_r;
  logic [15:0]  default_offset_l;
  logic [15:0]  default_offset_r;
  logic [63:0]  status_depth;
  logic [63:0]  status_place;
  logic         tracker_done;

  logic         dma_valid = 1'b0;
  logic [127:0] dma_data = '0;
  logic         dma_plane = 1'b0;
  logic         dma_last = 1'b0;
  logic         dma_ready_raw;
  logic         reader_ready;

  logic         pal_we = 1'b0;
  logic [1:0]   pal_sel = '0;
  logic [7:0]   pal_addr = '0;
  logic [31:0]  pal_wdata = '0;

  logic         index_valid;
  logic [31:0]  index_data;
  logic [3:0]   index_shown;
  logic         index_last;
  logic         index_ready;
  logic         index_lead;

  logic         plane_valid;
  logic         plane_ready = 1'b0;
  logic [31:0]  plane_l0;
  logic [31:0]  plane_r0;
  logic [31:0]  plane_l1;
  logic [31:0]  plane_r1;
  logic         plane_lead;

  s3d_depth_tracker u_depth_tracker (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .boundary          (boundary),
    .frame_near_valid  (frame_near_valid),
    .frame_near        (frame_near),
    .cfg_smooth_k      (cfg_smooth_k),
    .cfg_place_margin  (cfg_place_margin),
    .cfg_comfort_near  (cfg_comfort_near),
    .cfg_comfort_far   (cfg_comfort_far),
    .cfg_default_place (cfg_default_place),
    .offset_l          (offset_l),
    .offset_r          (offset_r),
    .default_offset_l  (default_offset_l),
    .default_offset_r  (default_offset_r),
    .status_depth      (status_depth),
    .status_place      (status_place),
    .tracker_done      (tracker_done)
  );

  s3d_plane_fetch u_plane_fetch (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .dma_valid        (dma_valid),
    .dma_data         (dma_data),
    .dma_plane        (dma_plane),
    .dma_last         (dma_last),
    .dma_ready_raw    (dma_ready_raw),
    .boundary         (boundary),
    .tracker_done     (tracker_done),
    .reader_ready     (reader_ready),
    .cfg_plane_en     (cfg_plane_en),
    .cfg_height       (cfg_height),
    .cfg_region_x0    (cfg_region_x0),
    .cfg_region_x1    (cfg_region_x1),
    .cfg_region_y0    (cfg_region_y0),
    .cfg_region_y1    (cfg_region_y1),
    .cfg_region_en    (cfg_region_en),
    .cfg_region_plane (cfg_region_plane),
    .offset_l         (offset_l),
    .offset_r         (offset_r),
    .default_offset_l (default_offset_l),
    .default_offset_r (default_offset_r),
    .pal_we           (pal_we),
    .index_valid      (index_valid),
    .index_data       (index_data),
    .index_shown      (index_shown),
    .index_last       (index_last),
    .index_ready      (index_ready),
    .index_lead       (index_lead)
  );

  s3d_palette u_palette (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .pal_we      (pal_we),
    .pal_sel     (pal_sel),
    .pal_addr    (pal_addr),
    .pal_wdata   (pal_wdata),
    .index_valid (index_valid),
    .index_data  (index_data),
    .index_shown (index_shown),
    .index_last  (index_last),
    .index_ready (index_ready),
    .index_lead  (index_lead),
    .plane_valid (plane_valid),
    .plane_ready (plane_ready),
    .plane_l0    (plane_l0),
    .plane_r0    (plane_r0),
    .plane_l1    (plane_l1),
    .plane_r1    (plane_r1),
    .plane_lead  (plane_lead)
  );

  // BOOKKEEPING
  int errors = 0;
  int pixel_checks = 0;
  int shown_checks = 0;
  int tracker_checks = 0;
  int stall_cycles = 0;
  int full_rate_frames = 0;
  int mid_frame_palette_writes = 0;
  int dma_late_cycles = 0;
  int min_filled = 1000;
  int frame_min_filled;
  logic [31:0] random_state = 32'h2545_f491;

  function automatic int next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state & 32'h7fff_ffff);
  endfunction

  function automatic int pick(input int low, input int high);
    return low + next_random() % (high - low + 1);
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $display("%t ERROR %s", $realtime, what);
  endtask

  // PLANE DATA
  // Every plane index is a hash of its frame, plane, line and column, so
  // the DMA driver and the checker need no storage.
  function automatic int plane_index(input int frame, input int plane, input int line, input int column);
    logic [31:0] hash;
    hash = 32'(frame) * 32'h9e37_79b1 ^ 32'(plane) * 32'h85eb_ca6b ^ 32'(line) * 32'hc2b2_ae35 ^ 32'(column) * 32'h27d4_eb2f;
    hash ^= hash >> 15;
    hash *= 32'h2c1b_3c6d;
    hash ^= hash >> 12;
    return int'(hash % USED_INDICES);
  endfunction

  logic [31:0] palette [4][256];

  // TRACKER MODEL
  int smooth [8];
  int model_depth [8];
  int model_place [8];
  int model_offset [2][8];
  int model_default [2][2];

  function automatic int floor_shift(input int value, input int shift);
    return value >>> shift;
  endfunction

  function automatic void tracker_update(input frame_t frame);
    for (int region = 0; region < 8; region++) begin
      if (frame.near_valid[region]) begin
        int target;
        target = frame.near[region] * 256;
        if (target >= smooth[region])
          smooth[region] = target;
        else
          smooth[region] = smooth[region] + floor_shift(target - smooth[region], frame.smooth_k);
      end
    end
    for (int region = 0; region < 8; region++) begin
      int sum;
      int place;
      model_depth[region] = floor_shift(smooth[region] + 128, 8);
      sum = model_depth[region] + frame.place_margin;
      place = (sum < frame.comfort_far) ? frame.comfort_far : sum;
      place = (place > frame.comfort_near) ? frame.comfort_near : place;
      model_place[region] = place;
      model_offset[0][region] = floor_shift(place + 1, 1);
      model_offset[1][region] = -floor_shift(place, 1);
    end
    for (int plane = 0; plane < 2; plane++) begin
      model_default[0][plane] = floor_shift(frame.default_place[plane] + 1, 1);
      model_default[1][plane] = -floor_shift(frame.default_place[plane], 1);
    end
  endfunction

  function automatic int signed8(input logic [7:0] value);
    return int'(signed'(value));
  endfunction

  task automatic check_tracker();
    for (int region = 0; region < 8; region++) begin
      tracker_checks++;
      if (signed8(offset_l[8*region +: 8]) != model_offset[0][region] || signed8(offset_r[8*region +: 8]) != model_offset[1][region]
          || signed8(status_depth[8*region +: 8]) != model_depth[region] || signed8(status_place[8*region +: 8]) != model_place[region])
        fail($sformatf("tracker region %0d: offsets %0d %0d depth %0d place %0d, expected %0d %0d %0d %0d", region,
          signed8(offset_l[8*region +: 8]), signed8(offset_r[8*region +: 8]), signed8(status_depth[8*region +: 8]),
          signed8(status_place[8*region +: 8]), model_offset[0][region], model_offset[1][region], model_depth[region], model_place[region]));
    end
    for (int plane = 0; plane < 2; plane++) begin
      tracker_checks++;
      if (signed8(default_offset_l[8*plane +: 8]) != model_default[0][plane] || signed8(default_offset_r[8*plane +: 8]) != model_default[1][plane])
        fail($sformatf("default offsets of plane %0d", plane));
    end
  endtask

  // MAPPING MODEL
  function automatic int plane_position(input frame_t frame, input int plane, input int eye, input int line, input int column);
    int position;
    if (!frame.plane_en[plane])
      return -1;
    for (int region = 7; region >= 0; region--) begin
      if (frame.region_en[region] && frame.region_plane[region] == plane[0] && frame.y0[region] <= line && line <= frame.y1[region]) begin
        position = column - model_offset[eye][region];
        if (frame.x0[region] <= position && position <= frame.x1[region])
          return (position < W) ? position : -1;
      end
    end
    position = column - model_default[eye][plane];
    for (int region = 0; region < 8; region++) begin
      if (frame.region_en[region] && frame.region_plane[region] == plane[0] && frame.y0[region] <= line && line <= frame.y1[region]
          && frame.x0[region] <= position && position <= frame.x1[region])
        return -1;
    end
    return (position >= 0 && position < W) ? position : -1;
  endfunction

  function automatic logic [127:0] expected_entry(input int frame_number, input int line, input int column);
    logic [127:0] entry;
    entry = '0;
    for (int channel = 0; channel < 4; channel++) begin
      int position;
      position = plane_position(frames[frame_number], channel / 2, channel % 2, line, column);
      if (position >= 0) begin
        entry[32*channel +: 32] = palette[channel][plane_index(frame_number, channel / 2, line, position)];
        shown_checks++;
      end
    end
    return entry;
  endfunction

  // FRAME LIST
  function automatic frame_t quiet_frame(input int height, input string name);
    frame_t frame;
    frame.height = height;
    frame.plane_en = 2'b11;
    for (int region = 0; region < 8; region++) begin
      frame.x0[region] = 0;
      frame.x1[region] = 0;
      frame.y0[region] = 0;
      frame.y1[region] = 0;
      frame.near[region] = 0;
    end
    frame.region_en = '0;
    frame.region_plane = '0;
    frame.smooth_k = 0;
    frame.place_margin = 0;
    frame.comfort_near = 127;
    frame.comfort_far = -128;
    frame.default_place[0] = 0;
    frame.default_place[1] = 0;
    frame.near_valid = '0;
    frame.full_rate = 1'b1;
    frame.name = name;
    return frame;
  endfunction

  // With k = 0, no margin and open comfort limits, p is the frame result.
  function automatic void place_region(inout frame_t frame, input int region, input int plane, input int x0, input int x1, input int place);
    frame.region_en[region] = 1'b1;
    frame.region_plane[region] = plane[0];
    frame.x0[region] = x0;
    frame.x1[region] = x1;
    frame.y0[region] = 0;
    frame.y1[region] = 4095;
    frame.near_valid[region] = 1'b1;
    frame.near[region] = place;
  endfunction

  function automatic frame_t random_frame(input bit full_rate, input string name);
    frame_t frame;
    frame = quiet_frame(pick(4, 6), name);
    frame.plane_en = 2'(pick(0, 3));
    if (pick(0, 3) != 0)
      frame.plane_en = 2'b11;
    for (int region = 0; region < 8; region++) begin
      int width;
      frame.region_en[region] = pick(0, 3) != 0;
      frame.region_plane[region] = pick(0, 1) != 0;
      width = (pick(0, 2) == 0) ? pick(1, 8) : pick(1, 1500);
      frame.x0[region] = pick(0, 4095);
      frame.x1[region] = (pick(0, 9) == 0) ? pick(0, 4095) : frame.x0[region] + width;
      if (frame.x1[region] > 4095)
        frame.x1[region] = 4095;
      frame.y0[region] = pick(0, 4);
      frame.y1[region] = (pick(0, 3) == 0) ? 4095 : pick(0, 5);
      frame.near_valid[region] = pick(0, 2) != 0;
      frame.near[region] = pick(-128, 127);
    end
    frame.smooth_k = pick(0, 7);
    frame.place_margin = pick(-20, 20);
    frame.comfort_near = pick(-10, 127);
    frame.comfort_far = pick(-128, 10);
    frame.default_place[0] = pick(-128, 127);
    frame.default_place[1] = pick(-128, 127);
    frame.full_rate = full_rate;
    return frame;
  endfunction

  // Narrow regions packed into a few dozen columns, so that nearly every
  // pixel of both eyes starts a new run in one plane.
  function automatic frame_t crowded_frame(input int plane, input int pattern, input string name);
    frame_t frame;
    frame = quiet_frame(4, name);
    frame.default_place[plane] = (pattern == 0) ? 0 : pick(-40, 40);
    frame.default_place[1 - plane] = pick(-60, 60);
    for (int region = 0; region < 8; region++) begin
      int x0;
      int width;
      case (pattern)
        0: begin
          x0 = 1000 + 2 * region;
          width = 1;
        end
        1: begin
          x0 = 2000 + region;
          width = 1;
        end
        default: begin
          x0 = 3000 + pick(0, 40);
          width = pick(1, 3);
        end
      endcase
      place_region(frame, region, plane, x0, x0 + width - 1, (pattern == 0) ? 40 : ((region % 2 == 0) ? pick(20, 127) : pick(-128, -20)));
    end
    return frame;
  endfunction

  // The worst layouts that a search over narrow clusters found: each
  // row is x0, x1 and p of the eight regions, the default p last. Both
  // eyes start new runs in nearly every column, about 17 reads more than
  // columns in a row.
  int worst_layout [3][25] = '{
    '{15, 16, 5,   15, 16, -1,  10, 10, 6,   6, 7, -6,   5, 5, 3,    15, 16, -8,  22, 22, 0,   10, 10, -2,  11},
    '{21, 21, 6,   15, 18, -7,  8, 8, 3,     15, 16, 5,  16, 16, 14, 23, 23, 5,   15, 16, 0,   6, 6, 3,     -5},
    '{15, 16, -2,  -1, 1, 12,   7, 7, 4,     13, 16, 8,  5, 5, -10,  15, 16, 3,   14, 16, -7,  22, 22, 0,   -4}
  };

  function automatic frame_t worst_frame(input int layout, input int plane, input int shift, input string name);
    frame_t frame;
    frame = quiet_frame(4, name);
    for (int region = 0; region < 8; region++)
      place_region(frame, region, plane, shift + worst_layout[layout][3*region], shift + worst_layout[layout][3*region + 1],
        worst_layout[layout][3*region + 2]);
    frame.default_place[plane] = worst_layout[layout][24];
    return frame;
  endfunction

  initial begin
    frame_t frame;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9e37_79b9 | 32'd1;

    frames[0] = quiet_frame(4, "default placement only");

    frame = quiet_frame(4, "eight abutting regions");
    for (int region = 0; region < 8; region++)
      place_region(frame, region, 0, 480 * region, 480 * region + 479, -70 + 19 * region);
    frame.default_place[1] = 30;
    frames[1] = frame;

    frame = quiet_frame(5, "region edge with offsets on both eyes");
    place_region(frame, 0, 0, 1000, 1999, 40);
    place_region(frame, 1, 1, 500, 2500, -30);
    frame.default_place[1] = -10;
    frame.y0[1] = 1;
    frame.y1[1] = 3;
    frames[2] = frame;

    frames[3] = crowded_frame(0, 0, "narrow regions, plane 0");
    frames[4] = crowded_frame(1, 1, "abutting one-pixel regions, plane 1");
    frames[5] = crowded_frame(0, 2, "random narrow cluster, plane 0");
    frames[6] = crowded_frame(1, 2, "random narrow cluster, plane 1");

    frame = quiet_frame(4, "eight abutting regions, both planes");
    for (int region = 0; region < 8; region++)
      place_region(frame, region, region % 2, 480 * region, 480 * region + 479, (region % 2 == 0) ? 60 - 17 * region : -50 + 23 * region);
    frame.default_place[0] = -7;
    frame.default_place[1] = 9;
    frames[7] = frame;

    frame = quiet_frame(4, "plane 0 disabled");
    frame.plane_en = 2'b10;
    place_region(frame, 2, 1, 100, 3000, 25);
    frames[8] = frame;

    frame = quiet_frame(4, "both planes disabled");
    frame.plane_en = 2'b00;
    frames[9] = frame;

    frames[10] = worst_frame(0, 0, 2000, "worst cluster, mid-line, plane 0");
    frames[11] = worst_frame(1, 1, 10, "worst cluster, line start, plane 1");
    frames[12] = worst_frame(2, 0, 3800, "worst cluster, line end, plane 0");

    for (int number = 13; number < FRAMES; number++)
      frames[number] = random_frame(number % 3 == 0, $sformatf("random %0d", number));
    frames[RESET_FRAME].full_rate = 1'b0;
  end

  // CONFIGURATION
  task automatic apply_configuration(input frame_t frame);
    cfg_plane_en = frame.plane_en;
    cfg_height = 12'(frame.height);
    cfg_smooth_k = 3'(frame.smooth_k);
    cfg_place_margin = 8'(frame.place_margin);
    cfg_comfort_near = 8'(frame.comfort_near);
    cfg_comfort_far = 8'(frame.comfort_far);
    cfg_default_place = {8'(frame.default_place[1]), 8'(frame.default_place[0])};
    for (int region = 0; region < 8; region++) begin
      cfg_region_x0[12*region +: 12] = 12'(frame.x0[region]);
      cfg_region_x1[12*region +: 12] = 12'(frame.x1[region]);
      cfg_region_y0[12*region +: 12] = 12'(frame.y0[region]);
      cfg_region_y1[12*region +: 12] = 12'(frame.y1[region]);
    end
    cfg_region_en = frame.region_en;
    cfg_region_plane = frame.region_plane;
  endtask

  // DMA DRIVER
  // Sends every enabled plane's lines, frame after frame, as far ahead as
  // the back buffers allow.
  int  dma_frame = 0;
  int  dma_line = 0;
  int  dma_plane_number = 0;
  int  dma_beat = 0;
  bit  dma_done = 1'b0;
  bit  dma_fire;
  bit  dma_gaps = 1'b0;

  function automatic bit dma_skip_disabled();
    while (dma_frame < FRAMES && !frames[dma_frame].plane_en[dma_plane_number]) begin
      dma_plane_number++;
      if (dma_plane_number == 2) begin
        dma_plane_number = 0;
        dma_line++;
        if (dma_line == frames[dma_frame].height) begin
          dma_line = 0;
          dma_frame++;
        end
      end
    end
    return dma_frame < FRAMES;
  endfunction

  // In some frames with stalls allowed, a line starts late, so that the
  // reader has to wait for it at its swap.
  int  dma_pause = 0;
  int  dma_paused_line = -1;

  task automatic dma_present();
    if (dma_fire)
      dma_valid = 1'b0;
    if (!dma_skip_disabled()) begin
      dma_done = 1'b1;
      dma_valid = 1'b0;
      return;
    end
    if (!dma_valid && dma_beat == 0 && !frames[dma_frame].full_rate && dma_frame % 2 == 0
        && dma_paused_line != 4 * dma_line + 2 * dma_plane_number + dma_frame * 64) begin
      dma_paused_line = 4 * dma_line + 2 * dma_plane_number + dma_frame * 64;
      dma_pause = (pick(0, 1) != 0) ? pick(2000, 6000) : 0;
    end
    if (dma_pause > 0) begin
      dma_pause--;
      dma_late_cycles++;
      return;
    end
    dma_plane = dma_plane_number[0];
    dma_last = dma_beat == 239;
    for (int lane = 0; lane < 16; lane++)
      dma_data[8*lane +: 8] = 8'(plane_index(dma_frame, dma_plane_number, dma_line, 16 * dma_beat + lane));
    // a beat once offered stays offered until it is taken
    if (!dma_valid || dma_fire)
      dma_valid = !dma_gaps || pick(0, 3) != 0;
  endtask

  task automatic dma_advance();
    dma_beat++;
    if (dma_beat == 240) begin
      dma_beat = 0;
      dma_plane_number++;
      if (dma_plane_number == 2) begin
        dma_plane_number = 0;
        dma_line++;
        if (dma_line == frames[dma_frame].height) begin
          dma_line = 0;
          dma_frame++;
        end
      end
    end
  endtask

  always @(posedge clk)
    dma_fire <= dma_valid & dma_ready_raw;

  // STREAM CONSUMER
  // Accepts a pair whenever plane_lead is high and no palette write holds
  // the input, and pops the plane stream one or two cycles later (one in
  // the video path).
  int  consume_frame = -1;
  int  accepted = 0;
  int  popped = 0;
  bit  consuming = 1'b0;
  bit  random_stalls = 1'b0;
  bit  palette_traffic = 1'b0;
  bit  [1:0] pop_pipe = '0;
  int  pop_delay = 1;
  int  stop_cycles = 0;
  int  consumer_stops = 0;
  int  palette_loading = 1024;

  task automatic consumer_step();
    bit accept;
    int total;
    total = (consume_frame >= 0) ? W * frames[consume_frame].height : 0;

    // palette load, then writes to entries that the planes do not use
    pal_we = 1'b0;
    if (palette_loading < 1024) begin
      pal_we = 1'b1;
      pal_sel = 2'(palette_loading / 256);
      pal_addr = 8'(palette_loading % 256);
      pal_wdata = 32'(next_random());
      palette[pal_sel][pal_addr] = pal_wdata;
      palette_loading++;
    end else if (palette_traffic && pick(0, 199) == 0) begin
      pal_we = 1'b1;
      pal_sel = 2'(pick(0, 3));
      pal_addr = 8'(pick(USED_INDICES, 255));
      pal_wdata = 32'(next_random());
      palette[pal_sel][pal_addr] = pal_wdata;
      mid_frame_palette_writes++;
    end

    // short gaps, and now and then a long stop as from write-back
    if (random_stalls && stop_cycles == 0 && pick(0, 499) == 0) begin
      stop_cycles = pick(20, 80);
      consumer_stops++;
    end
    if (stop_cycles > 0)
      stop_cycles--;
    accept = consuming && accepted < total && plane_lead === 1'b1 && !pal_we && stop_cycles == 0 && (!random_stalls || pick(0, 4) != 0);
    if (consuming && accepted < total && !pal_we && plane_lead !== 1'b1 && frames[consume_frame].full_rate) begin
      stall_cycles++;
      if (stall_cycles < 20)
        $display("stall in frame %0d after %0d pairs, %0d colours queued", consume_frame, accepted, u_palette.count);
    end
    if (accept)
      accepted++;

    plane_ready = pop_pipe[pop_delay - 1];
    pop_pipe = {pop_pipe[0], accept};
    if (plane_ready) begin
      logic [127:0] expected;
      logic [127:0] actual;
      int line;
      int column;
      line = popped / W;
      column = popped % W;
      expected = expected_entry(consume_frame, line, column);
      actual = {plane_r1, plane_l1, plane_r0, plane_l0};
      pixel_checks++;
      if (plane_valid !== 1'b1)
        fail($sformatf("frame %0d pop of pixel %0d,%0d with the stream empty", consume_frame, column, line));
      else if (actual !== expected)
        fail($sformatf("frame %0d pixel %0d,%0d: got %h expected %h", consume_frame, column, line, actual, expected));
      popped++;
    end
  endtask

  // FILL MARGIN
  // Slots filled ahead of the head during full-rate frames, to show how
  // much of the ring the worst layouts use.
  always @(posedge clk) begin
    if (consuming && consume_frame >= 0 && frames[consume_frame].full_rate && accepted > 64 && accepted < W * frames[consume_frame].height - 200) begin
      int filled;
      filled = 1000;
      for (int eye = 0; eye < 2; eye++) begin
        if (int'(u_plane_fetch.g_fill[0].u_fill.filled[eye]) < filled)
          filled = int'(u_plane_fetch.g_fill[0].u_fill.filled[eye]);
        if (int'(u_plane_fetch.g_fill[1].u_fill.filled[eye]) < filled)
          filled = int'(u_plane_fetch.g_fill[1].u_fill.filled[eye]);
      end
      if (filled < min_filled)
        min_filled = filled;
      if (filled < frame_min_filled)
        frame_min_filled = filled;
    end
  end

  // DRIVERS
  bit dma_enabled = 1'b0;


  always @(negedge clk) begin
    if (rst) begin
      dma_valid = 1'b0;
      plane_ready = 1'b0;
      pal_we = 1'b0;
      pop_pipe = '0;
    end else begin
      if (dma_enabled && !dma_done) begin
        if (dma_fire)
          dma_advance();
        dma_present();
      end
      consumer_step();
    end
  end

  // RESET CHECKS
  // From the second edge of reset on, no valid or ready may be high, and
  // out of reset no control output may be unknown.
  int reset_edges = 0;
  int control_checks = 0;

  always @(posedge clk) begin
    if (rst)
      reset_edges++;
    else
      reset_edges = 0;
    #0.1;
    if (reset_edges >= 2) begin
      if (dma_ready_raw !== 1'b0 || reader_ready !== 1'b0 || plane_valid !== 1'b0 || plane_lead !== 1'b0 || index_valid !== 1'b0 || tracker_done !== 1'b0)
        fail("a ready or valid is high in reset");
    end else if (!rst) begin
      control_checks++;
      if ($isunknown({dma_ready_raw, reader_ready, plane_valid, plane_lead, index_valid, index_ready, index_lead, index_last, tracker_done}))
        fail("a control output is unknown");
    end
  end

  // SEQUENCE
  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic load_palettes();
    palette_loading = 0;
    while (palette_loading < 1024)
      @(negedge clk);
  endtask

  task automatic run_frame(input int number, input bit cut_by_reset);
    frame_t frame;
    int cycles;
    frame = frames[number];

    // frame boundary: results in, then the new configuration
    @(negedge clk);
    boundary = 1'b1;
    frame_near_valid = frame.near_valid;
    for (int region = 0; region < 8; region++)
      frame_near[8*region +: 8] = 8'(frame.near[region]);
    @(negedge clk);
    boundary = 1'b0;
    frame_near_valid = '0;
    apply_configuration(frame);
    tracker_update(frame);
    if (reader_ready !== 1'b0)
      fail("reader_ready stays high after the boundary");

    cycles = 0;
    while (tracker_done !== 1'b1 && cycles < 64) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= 64)
      fail("no tracker_done");
    check_tracker();

    cycles = 0;
    while (reader_ready !== 1'b1 && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= 20000)
      fail($sformatf("frame %0d: reader_ready never rose", number));

    // the frame itself
    random_stalls = !frame.full_rate && number % 2 == 0;
    pop_delay = 1 + number % 2;
    palette_traffic = number % 2 == 1;
    dma_gaps = !frame.full_rate && number % 3 == 2;
    consume_frame = number;
    accepted = 0;
    popped = 0;
    consuming = 1'b1;
    if (frame.full_rate)
      full_rate_frames++;
    frame_min_filled = 1000;
    if (cut_by_reset) begin
      wait_cycles(W + 1234);
      @(negedge clk);
      rst = 1'b1;
      wait_cycles(8);
      consuming = 1'b0;
      @(negedge clk);
      rst = 1'b0;
      return;
    end
    cycles = 0;
    while (popped < W * frame.height && cycles < 200000) begin
      @(negedge clk);
      cycles++;
    end
    if (popped != W * frame.height)
      fail($sformatf("frame %0d: %0d of %0d pixels popped", number, popped, W * frame.height));
    consuming = 1'b0;
    if (index_valid !== 1'b0 || plane_valid !== 1'b0)
      fail($sformatf("frame %0d: entries left over after the frame", number));
    if (frame.full_rate)
      $display("frame %0d, %s: %0d lines in %0d cycles, at least %0d slots filled ahead", number, frame.name, frame.height, cycles, frame_min_filled);
    else
      $display("frame %0d, %s: %0d lines in %0d cycles, consumer stalls %0d", number, frame.name, frame.height, cycles, random_stalls);

    // estimator drain before the next boundary
    wait_cycles(150 + pick(0, 100));
  endtask

  initial begin
    for (int region = 0; region < 8; region++)
      smooth[region] = 0;
    rst = 1'b1;
    wait_cycles(8);
    @(negedge clk);
    rst = 1'b0;
    load_palettes();
    dma_enabled = 1'b1;
    wait_cycles(600);

    for (int number = 0; number < FRAMES; number++) begin
      if (number == RESET_FRAME) begin
        run_frame(number, 1'b1);
        // after a reset the buffers are empty: the DMA starts again with
        // the next frame, and the tracker's s is back at zero
        for (int region = 0; region < 8; region++)
          smooth[region] = 0;
        dma_frame = number + 1;
        dma_line = 0;
        dma_plane_number = 0;
        dma_beat = 0;
        dma_done = 1'b0;
        wait_cycles(600);
      end else begin
        run_frame(number, 1'b0);
      end
    end

    if (stall_cycles != 0)
      fail($sformatf("%0d stall cycles in full-rate frames", stall_cycles));
    if (pixel_checks < 100000 || shown_checks < 100000 || tracker_checks < 100 || full_rate_frames < 10 || mid_frame_palette_writes < 20 || control_checks < 100000 || dma_late_cycles < 10000 || consumer_stops < 20)
      fail($sformatf("too few checks: pixels %0d shown %0d tracker %0d full-rate frames %0d palette writes %0d controls %0d late DMA %0d stops %0d",
        pixel_checks, shown_checks, tracker_checks, full_rate_frames, mid_frame_palette_writes, control_checks, dma_late_cycles, consumer_stops));
    $display("tb_planes: %0d pixels (%0d shown plane pixels), %0d tracker checks, %0d full-rate frames, %0d mid-frame palette writes, %0d cycles of late DMA lines, %0d long consumer stops",
      pixel_checks, shown_checks, tracker_checks, full_rate_frames, mid_frame_palette_writes, dma_late_cycles, consumer_stops);
    $display("tb_planes: fewest filled ring slots ahead of the head at full rate: %0d", min_filled);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0)
      $fatal(1, "tb_planes FAIL: %0d errors", errors);
    $display("tb_planes PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $fatal(1, "tb_planes FAIL: watchdog");
  end

endmodule
