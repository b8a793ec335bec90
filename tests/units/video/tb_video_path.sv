`timescale 1ns/1ps

// Unit test of the video path: input, frame sequence, blend, filter, tags and latency.
module tb_video_path;

  localparam realtime HALF = 0.5ns;
  localparam int WIDTH = 3840;
  localparam int FRAMES = 7;
  localparam int CLEAN_FRAMES = 2;   // streamed with no stall, latency measured
  localparam int GARBAGE = 5;        // non-sof pairs before each frame
  localparam int LATENCY = 11;

  int heights [FRAMES] = '{4, 4, 5, 4, 4, 4, 4};
  bit layouts [FRAMES] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};

  // DESIGN UNDER TEST
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [1:0]  port_valid = '0;
  logic [31:0] port_entry [2];         // {sof, eol, pixel}
  logic        vin_l_ready;
  logic        vin_r_ready;
  logic        cfg_layout = 1'b0;
  logic [11:0] cfg_height = 12'd2160;
  logic        pal_we = 1'b0;
  logic        sync_clear = 1'b0;
  logic        est_done = 1'b1;
  logic        reader_ready = 1'b0;
  logic        plane_lead = 1'b1;
  logic        advance;
  logic        boundary;
  logic        pair_valid;
  logic [29:0] pair_l;
  logic [29:0] pair_r;
  logic [11:0] pair_x;
  logic [11:0] pair_y;
  logic        pair_last;
  logic        video_valid;
  logic        video_layout;
  logic        video_frame_start;
  logic        video_line_start;
  logic        video_line_end;
  logic        video_odd;
  logic [7:0]  sync_errors;
  logic [7:0]  frame_count;
  logic        plane_ready;
  logic [31:0] plane [4];              // left 0, right 0, left 1, right 1
  logic        blend_valid;
  logic [29:0] blend_l;
  logic [29:0] blend_r;
  logic        blend_layout;
  logic        blend_frame_start;
  logic        blend_line_start;
  logic        blend_line_end;
  logic        blend_odd;
  logic [1:0]  wb_valid;
  logic [1:0]  wb_ready = '0;
  logic [29:0] wb_data [2];
  logic [3:0]  wb_tag [2];

  s3d_video_in u_video_in (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .vin_l_valid       (port_valid[0]),
    .vin_l_ready       (vin_l_ready),
    .vin_l_data        (port_entry[0][29:0]),
    .vin_l_sof         (port_entry[0][31]),
    .vin_l_eol         (port_entry[0][30]),
    .vin_r_valid       (port_valid[1]),
    .vin_r_ready       (vin_r_ready),
    .vin_r_data        (port_entry[1][29:0]),
    .vin_r_sof         (port_entry[1][31]),
    .vin_r_eol         (port_entry[1][30]),
    .cfg_layout        (cfg_layout),
    .cfg_height        (cfg_height),
    .pal_we            (pal_we),
    .sync_clear        (sync_clear),
    .est_done          (est_done),
    .reader_ready      (reader_ready),
    .plane_lead        (plane_lead),
    .advance           (advance),
    .boundary          (boundary),
    .pair_valid        (pair_valid),
    .pair_l            (pair_l),
    .pair_r            (pair_r),
    .pair_x            (pair_x),
    .pair_y            (pair_y),
    .pair_last         (pair_last),
    .video_valid       (video_valid),
    .video_layout      (video_layout),
    .video_frame_start (video_frame_start),
    .video_line_start  (video_line_start),
    .video_line_end    (video_line_end),
    .video_odd         (video_odd),
    .sync_errors       (sync_errors),
    .frame_count       (frame_count)
  );

  s3d_blend u_blend (
    .clk               (clk),
    .rst               (rst),
    .advance           (advance),
    .video_valid       (video_valid),
    .video_l           (pair_l),
    .video_r           (pair_r),
    .video_layout      (video_layout),
    .video_frame_start (video_frame_start),
    .video_line_start  (video_line_start),
    .video_line_end    (video_line_end),
    .video_odd         (video_odd),
    .plane_ready       (plane_ready),
    .plane_l0          (plane[0]),
    .plane_r0          (plane[1]),
    .plane_l1          (plane[2]),
    .plane_r1          (plane[3]),
    .blend_valid       (blend_valid),
    .blend_l           (blend_l),
    .blend_r           (blend_r),
    .blend_layout      (blend_layout),
    .blend_frame_start (blend_frame_start),
    .blend_line_start  (blend_line_start),
    .blend_line_end    (blend_line_end),
    .blend_odd         (blend_odd)
  );

  s3d_pack u_pack (
    .clk               (clk),
    .rst               (rst),
    .advance           (advance),
    .blend_valid       (blend_valid),
    .blend_l           (blend_l),
    .blend_r           (blend_r),
    .blend_layout      (blend_layout),
    .blend_frame_start (blend_frame_start),
    .blend_line_start  (blend_line_start),
    .blend_line_end    (blend_line_end),
    .blend_odd         (blend_odd),
    .wb_l_valid        (wb_valid[0]),
    .wb_l_ready        (wb_ready[0]),
    .wb_l_data         (wb_data[0]),
    .wb_l_tag          (wb_tag[0]),
    .wb_r_valid        (wb_valid[1]),
    .wb_r_ready        (wb_ready[1]),
    .wb_r_data         (wb_data[1]),
    .wb_r_tag          (wb_tag[1])
  );

  // REFERENCE
  logic [31:0] random_state = 32'h5eed_1234;
  int          errors = 0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [31:0] mix(input int value, input int salt);
    logic [31:0] state;
    state = 32'(value) * 32'h9e37_79b1 + 32'(salt) * 32'h85eb_ca6b;
    state ^= state >> 15;
    state *= 32'hc2b2_ae35;
    state ^= state >> 13;
    return state;
  endfunction

  // pixel n of the whole run, eye e
  function automatic logic [29:0] video_pixel(input int index, input int eye);
    return 30'(mix(index, 10 + eye));
  endfunction

  // plane entry k of the run: 0 left 0, 1 right 0, 2 left 1, 3 right 1
  function automatic logic [31:0] plane_entry(input int index, input int which);
    logic [31:0] entry;
    entry = mix(index, 20 + which);
    case (entry[1:0])
      2'd0: entry[7:0] = 8'h00;
      2'd1: entry[7:0] = 8'hff;
      default: ;
    endcase
    return entry;
  endfunction

  function automatic logic [9:0] blend_reference(input int alpha, input logic [7:0] plane_value, input int video);
    int total;
    int rounded;
    total = alpha * int'({plane_value, plane_value[7:6]}) + (255 - alpha) * video;
    rounded = total + 128;
    return 10'((rounded + (rounded >> 8)) >> 8);
  endfunction

  function automatic logic [29:0] blended(input int index, input int eye);
    logic [29:0] video;
    logic [31:0] over0;
    logic [31:0] over1;
    logic [29:0] result;
    video = video_pixel(index, eye);
    over0 = plane_entry(index, eye);
    over1 = plane_entry(index, 2 + eye);
    for (int component = 0; component < 3; component++) begin
      logic [9:0] once;
      once = blend_reference(int'(over0[7:0]), over0[31 - 8 * component -: 8], int'(video[29 - 10 * component -: 10]));
      result[29 - 10 * component -: 10] = blend_reference(int'(over1[7:0]), over1[31 - 8 * component -: 8], int'(once));
    end
    return result;
  endfunction

  // STREAMS AND EXPECTED OUTPUT
  // Per eye, the pixels to send, and per eye the outputs with the pixel
  // index whose transfer the latency counts from.
  typedef struct {
    logic [31:0] entry;
    int          index;       // run pixel index, -1 for a discarded pair
    int          column;
  } send_t;

  typedef struct {
    logic [29:0] data;
    logic [3:0]  tag;
    int          depends;     // run pixel index
    int          column;      // column of that pixel
  } output_t;

  send_t   sends [2][$];
  output_t outputs [2][$];
  int      frame_base [FRAMES + 1];
  int      error_pairs [FRAMES];
  int      sent_index [2];
  longint  transfer_cycle [2][int];

  task automatic build_frame(input int frame);
    int          height;
    int          base;
    logic [29:0] line [2][WIDTH];
    height = heights[frame];
    base = frame_base[frame];
    frame_base[frame + 1] = base + WIDTH * height;
    error_pairs[frame] = 0;

    for (int garbage = 0; garbage < GARBAGE; garbage++) begin
      for (int eye = 0; eye < 2; eye++) begin
        send_t item;
        item.entry = {1'b0, 1'(garbage == 2), 30'(mix(frame * 16 + garbage, 30 + eye))};
        item.index = -1;
        item.column = -1;
        sends[eye].push_back(item);
      end
    end

    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        int   index;
        logic sof [2];
        logic eol [2];
        bit   wrong;
        index = base + y * WIDTH + x;
        for (int eye = 0; eye < 2; eye++) begin
          sof[eye] = (x == 0) && (y == 0);
          eol[eye] = (x == WIDTH - 1);
        end
        // sync faults: frame 2 a few, frame 3 enough to saturate
        if (frame == 2) begin
          if (y == 1 && x == 100) eol[0] = 1'b1;
          if (y == 2 && x == WIDTH - 1) eol[0] = 1'b0;
          if (y == 1 && x == 7) sof[0] = 1'b1;
          if (y == 3 && x == 9) sof[1] = 1'b1;
          if (y == 3 && x == 11) begin
            eol[1] = 1'b1;
            sof[1] = 1'b1;
          end
          if (y == 0 && x == WIDTH - 1) eol[1] = 1'b0;
        end
        if (frame == 3 && y == 1 && x >= 1000 && x < 1300) begin
          eol[1] = 1'b1;
        end
        wrong = (eol[0] != (x == WIDTH - 1)) || (sof[0] && !(x == 0 && y == 0)) || (eol[1] != eol[0]) || (sof[1] != sof[0]);
        if (wrong) begin
          error_pairs[frame]++;
        end
        for (int eye = 0; eye < 2; eye++) begin
          send_t item;
          item.entry = {sof[eye], eol[eye], video_pixel(index, eye)};
          item.index = index;
          item.column = x;
          sends[eye].push_back(item);
          line[eye][x] = blended(index, eye);
        end
      end

      for (int eye = 0; eye < 2; eye++) begin
        if (layouts[frame]) begin
          for (int x = 0; x < WIDTH; x++) begin
            output_t item;
            item.data = line[eye][x];
            item.tag = {1'b1, 1'(eye), 1'(x == 0 && y == 0), 1'(x == WIDTH - 1)};
            item.depends = base + y * WIDTH + x;
            item.column = x;
            outputs[eye].push_back(item);
          end
        end else begin
          for (int j = 0; j < WIDTH / 2; j++) begin
            output_t item;
            for (int component = 0; component < 3; component++) begin
              int top;
              int left;
              int middle;
              int right;
              top = 29 - 10 * component;
              left = int'(line[eye][j == 0 ? 0 : 2 * j - 1][top -: 10]);
              middle = int'(line[eye][2 * j][top -: 10]);
              right = int'(line[eye][2 * j + 1][top -: 10]);
              item.data[top -: 10] = 10'((left + 2 * middle + right + 2) >> 2);
            end
            item.tag = {1'b0, 1'(eye), 1'(j == 0 && y == 0), 1'(j == WIDTH / 2 - 1)};
            item.depends = base + y * WIDTH + 2 * j + 1;
            item.column = 2 * j + 1;
            outputs[eye].push_back(item);
          end
        end
      end
    end
  endtask

  initial begin
    frame_base[0] = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      build_frame(frame);
    end
  end

  // CLOCK AND RESET
  longint cycle = 0;
  bit     stress = 1'b0;
  int     boundaries = 0;

  initial begin
    forever begin
      #HALF;
      clk = ~clk;
    end
  end

  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= reset_cycles + 1;
    if (reset_cycles == 4) begin
      rst <= 1'b0;
    end
  end

  // SOURCES
  // Each eye sends on its own, and in stress mode with random gaps.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int eye = 0; eye < 2; eye++) begin
      logic ready;
      ready = (eye == 0) ? vin_l_ready : vin_r_ready;
      if (!rst && port_valid[eye] && ready) begin
        send_t item;
        item = sends[eye].pop_front();
        if (item.index >= 0) begin
          transfer_cycle[eye][item.index] = cycle;
        end
        port_valid[eye] <= 1'b0;
      end
      if (!rst && !(port_valid[eye] && !ready) && sends[eye].size() != 0 && (!stress || next_random() % 5 != 0)) begin
        port_valid[eye] <= 1'b1;
        port_entry[eye] <= sends[eye][0].entry;
      end
    end
  end

  // SINKS
  int      received [2];
  int      latency_checked = 0;
  int      latency_worst = 0;
  logic    held_valid [2];
  logic [33:0] held_word [2];

  always @(posedge clk) begin
    for (int eye = 0; eye < 2; eye++) begin
      if (!rst && held_valid[eye] && (!wb_valid[eye] || {wb_tag[eye], wb_data[eye]} !== held_word[eye])) begin
        errors++;
        $error("eye %0d: a stalled output changed", eye);
      end
      if (!rst && wb_valid[eye] && wb_ready[eye]) begin
        output_t expected;
        if (outputs[eye].size() == 0) begin
          errors++;
          $error("eye %0d: output with none expected", eye);
        end else begin
          expected = outputs[eye].pop_front();
          if (wb_data[eye] !== expected.data || wb_tag[eye] !== expected.tag) begin
            errors++;
            if (errors < 20) begin
              $error("eye %0d output %0d: got %h tag %b, expected %h tag %b", eye, received[eye],
                     wb_data[eye], wb_tag[eye], expected.data, expected.tag);
            end
          end
          // latency from the later eye, for pixels not held by the boundary
          if (!stress && eye == 0 && expected.column >= 2) begin
            longint later;
            int     measured;
            later = transfer_cycle[0][expected.depends];
            if (transfer_cycle[1][expected.depends] > later) begin
              later = transfer_cycle[1][expected.depends];
            end
            measured = int'(cycle - later);
            latency_checked++;
            if (measured > latency_worst) begin
              latency_worst = measured;
            end
            if (measured != LATENCY) begin
              errors++;
              if (errors < 20) begin
                $error("output %0d: latency %0d, expected %0d", received[eye], measured, LATENCY);
              end
            end
          end
        end
        received[eye]++;
      end
      held_valid[eye] <= !rst && wb_valid[eye] && !wb_ready[eye];
      held_word[eye] <= {wb_tag[eye], wb_data[eye]};
      wb_ready[eye] <= !stress || (next_random() % 10 < 7);
    end
    if (!rst && (received[0] - received[1] > 2 || received[1] - received[0] > 2)) begin
      errors++;
      $error("one eye ran %0d outputs ahead", received[0] - received[1]);
    end
  end

  // PLANE STREAM, PALETTE WRITES AND LEAD
  int plane_pops = 0;

  always_comb begin
    for (int which = 0; which < 4; which++) begin
      plane[which] = plane_entry(plane_pops, which);
    end
  end

  always @(posedge clk) begin
    if (plane_ready) begin
      plane_pops <= plane_pops + 1;
    end
    pal_we <= stress && (next_random() % 40 == 0);
    plane_lead <= !stress || (next_random() % 8 != 0);
  end

  // ESTIMATOR AND READER MODELS
  // The estimator flag falls one cycle after it sees the last pair, the
  // reader flag falls at the boundary and rises a while later.
  int done_wait = 0;
  int reader_wait = 0;

  always @(posedge clk) begin
    if (pair_valid && pair_last) begin
      est_done <= 1'b0;
      done_wait <= 20 + int'(next_random() % 200);
    end else if (done_wait > 0) begin
      done_wait <= done_wait - 1;
      if (done_wait == 1) begin
        est_done <= 1'b1;
      end
    end
    if (boundary) begin
      reader_ready <= 1'b0;
      reader_wait <= 1 + int'(next_random() % 40);
    end else if (reader_wait > 0) begin
      reader_wait <= reader_wait - 1;
      if (reader_wait == 1) begin
        reader_ready <= 1'b1;
      end
    end
  end

  // SEQUENCE CHECKS
  int   frame = -1;
  int   pairs = 0;
  int   expected_errors = 0;
  bit   waiting_reader = 1'b0;
  bit   seen_done = 1'b1;
  int   pair_index = 0;
  logic last_pal_we = 1'b0;
  logic last_lead = 1'b1;
  longint first_pair_cycle;
  longint last_pair_cycle;

  always @(posedge clk) begin
    last_pal_we <= pal_we;
    last_lead <= plane_lead;
    if (!rst && est_done) begin
      seen_done <= 1'b1;
    end

    if (!rst && boundary) begin
      if (!seen_done) begin
        errors++;
        $error("boundary before the estimator was done");
      end
      if (frame >= 0 && pairs != WIDTH * heights[frame]) begin
        errors++;
        $error("frame %0d had %0d pairs", frame, pairs);
      end
      if (frame >= 0 && frame < CLEAN_FRAMES && last_pair_cycle - first_pair_cycle != longint'(pairs) - 1) begin
        errors++;
        $error("frame %0d took %0d cycles for %0d pairs", frame, last_pair_cycle - first_pair_cycle + 1, pairs);
      end
      if (frame >= 0) begin
        expected_errors = expected_errors + error_pairs[frame];
        if (expected_errors > 255) begin
          expected_errors = 255;
        end
        if (sync_errors != 8'(expected_errors)) begin
          errors++;
          $error("frame %0d: sync errors %0d, expected %0d", frame, sync_errors, expected_errors);
        end
      end
      frame++;
      pairs = 0;
      waiting_reader = 1'b1;
      boundaries++;
      if (frame < FRAMES) begin
        cfg_layout <= layouts[frame];
        cfg_height <= 12'(heights[frame]);
      end
      stress <= (frame >= CLEAN_FRAMES);
    end
    if (!rst && frame_count != 8'(boundaries) && !boundary) begin
      errors++;
      $error("frame count %0d after %0d boundaries", frame_count, boundaries);
    end

    // clear the count between frames 3 and 4
    sync_clear <= 1'b0;
    if (!rst && boundary && frame == 4) begin
      sync_clear <= 1'b1;
      expected_errors = 0;
    end

    if (!rst && pair_valid) begin
      if (waiting_reader) begin
        errors++;
        $error("pair taken before the reader was ready");
      end
      if (last_pal_we || !last_lead) begin
        errors++;
        $error("pair taken during a palette write or without plane lead");
      end
      if (pair_x != 12'(pairs % WIDTH) || pair_y != 12'(pairs / WIDTH)) begin
        errors++;
        $error("pair at %0d,%0d, expected %0d,%0d", pair_x, pair_y, pairs % WIDTH, pairs / WIDTH);
      end
      if (pair_l !== video_pixel(frame_base[frame] + pairs, 0) || pair_r !== video_pixel(frame_base[frame] + pairs, 1)) begin
        errors++;
        $error("pair %0d of frame %0d has the wrong pixels", pairs, frame);
      end
      if (pair_last != (pairs == WIDTH * heights[frame] - 1)) begin
        errors++;
        $error("pair_last wrong at pair %0d", pairs);
      end
      if (pairs == 0) begin
        first_pair_cycle = cycle;
      end
      last_pair_cycle = cycle;
      if (pair_last) begin
        seen_done <= 1'b0;
      end
      pairs++;
    end
    if (!rst && waiting_reader && reader_ready && !boundary) begin
      waiting_reader = 1'b0;
    end
  end

  // END
  initial begin
    wait (!rst);
    wait (outputs[0].size() == 0 && outputs[1].size() == 0);
    repeat (20) @(posedge clk);
    if (frame != FRAMES - 1) begin
      errors++;
      $error("ended in frame %0d", frame);
    end
    if (plane_pops != frame_base[FRAMES]) begin
      errors++;
      $error("%0d plane entries taken for %0d pixels", plane_pops, frame_base[FRAMES]);
    end
    if (latency_checked == 0) begin
      errors++;
      $error("no latency measured");
    end
    $display("latency %0d cycles over %0d outputs", latency_worst, latency_checked);
    if (errors == 0) begin
      $display("PASS tb_video_path: %0d frames, %0d and %0d outputs", FRAMES, received[0], received[1]);
    end else begin
      $display("FAIL tb_video_path: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
