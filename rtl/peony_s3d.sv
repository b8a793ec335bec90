// Peony-S3D stereo format packer and subtitle depth placer.
module peony_s3d #(
  parameter int CANDIDATES = 48
) (
  // CLOCKS AND RESETS
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  // The layout stitches the chains and connects scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  output logic [3:0]   scan_phase,

  // VIDEO IN
  input  logic         vin_l_valid,
  output logic         vin_l_ready,
  input  logic [29:0]  vin_l_data,
  input  logic         vin_l_sof,
  input  logic         vin_l_eol,
  input  logic         vin_r_valid,
  output logic         vin_r_ready,
  input  logic [29:0]  vin_r_data,
  input  logic         vin_r_sof,
  input  logic         vin_r_eol,

  // PLANE DMA
  input  logic         dma_valid,
  output logic         dma_ready,
  input  logic [127:0] dma_data,
  input  logic         dma_plane,
  input  logic         dma_last,

  // WRITE-BACK
  output logic         wb_l_valid,
  input  logic         wb_l_ready,
  output logic [29:0]  wb_l_data,
  output logic [3:0]   wb_l_tag,
  output logic         wb_r_valid,
  input  logic         wb_r_ready,
  output logic [29:0]  wb_r_data,
  output logic [3:0]   wb_r_tag,

  // REGISTER RING
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_strobe,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_strobe
);

  // CLOCKS
  // Groups 1 to 3 get their loads when the layout moves registers onto
  // them, so every pclk register is on group 0 here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] clk_group;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       clk;
  logic       clk_ring;

  s3d_test_clocks u_test_clocks (
    .scan_clk   (scan_clk),
    .pclk       (pclk),
    .ring_clk   (ring_clk),
    .scan_en    (scan_en),
    .clk_group  (clk_group),
    .clk_ring   (clk_ring),
    .scan_phase (scan_phase)
  );

  assign clk = clk_group[0];

  // RESETS
  logic prst_n_sync;
  logic ring_rst_n_sync;
  logic rst;
  logic ring_rst;

  s3d_reset_sync u_prst_sync (
    .clk       (clk),
    .rst_n_in  (prst_n),
    .test_mode (test_mode),
    .rst_n_out (prst_n_sync)
  );

  s3d_reset_sync u_ring_rst_sync (
    .clk       (clk_ring),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  assign rst = ~prst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;

  // SCAN
  assign scan_out = '0;

  // ACTIVE CONFIGURATION
  logic         cfg_layout;
  logic [1:0]   cfg_plane_en;
  logic [11:0]  cfg_height;
  logic [13:0]  cfg_threshold;
  logic [13:0]  cfg_margin;
  logic [2:0]   cfg_smooth_k;
  logic [7:0]   cfg_place_margin;
  logic [7:0]   cfg_comfort_near;
  logic [7:0]   cfg_comfort_far;
  logic [15:0]  cfg_default_place;
  logic [95:0]  cfg_region_x0;
  logic [95:0]  cfg_region_x1;
  logic [95:0]  cfg_region_y0;
  logic [95:0]  cfg_region_y1;
  logic [7:0]   cfg_region_en;
  logic [7:0]   cfg_region_plane;

  // RING AND HANDSHAKES
  logic         write_req;
  logic [15:0]  write_address;
  logic [7:0]   write_data;
  logic [23:0]  write_colour;
  logic         write_ack;
  logic         status_req;
  logic [143:0] status_word;
  logic         status_ack;
  logic         pal_we;
  logic [1:0]   pal_sel;
  logic [7:0]   pal_addr;
  logic [31:0]  pal_wdata;
  logic         sync_clear;

  s3d_ring u_ring (
    .clk             (clk_ring),
    .rst             (ring_rst),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .write_req       (write_req),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_colour    (write_colour),
    .write_ack       (write_ack),
    .status_req      (status_req),
    .status_word     (status_word),
    .status_ack      (status_ack)
  );

  // CONFIGURATION AND STATUS
  logic         boundary;
  logic         tracker_done;
  logic [63:0]  status_depth;
  logic [63:0]  status_place;
  logic [7:0]   sync_errors;
  logic [7:0]   frame_count;

  s3d_config u_config (
    .clk               (clk),
    .rst               (rst),
    .ring_rst          (ring_rst),
    .scan_en           (scan_en),
    .write_req         (write_req),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_colour      (write_colour),
    .write_ack         (write_ack),
    .status_req        (status_req),
    .status_word       (status_word),
    .status_ack        (status_ack),
    .boundary          (boundary),
    .status_send       (tracker_done),
    .status_depth      (status_depth),
    .status_place      (status_place),
    .sync_errors       (sync_errors),
    .frame_count       (frame_count),
    .cfg_layout        (cfg_layout),
    .cfg_plane_en      (cfg_plane_en),
    .cfg_height        (cfg_height),
    .cfg_threshold     (cfg_threshold),
    .cfg_margin        (cfg_margin),
    .cfg_smooth_k      (cfg_smooth_k),
    .cfg_place_margin  (cfg_place_margin),
    .cfg_comfort_near  (cfg_comfort_near),
    .cfg_comfort_far   (cfg_comfort_far),
    .cfg_default_place (cfg_default_place),
    .cfg_region_x0     (cfg_region_x0),
    .cfg_region_x1     (cfg_region_x1),
    .cfg_region_y0     (cfg_region_y0),
    .cfg_region_y1     (cfg_region_y1),
    .cfg_region_en     (cfg_region_en),
    .cfg_region_plane  (cfg_region_plane),
    .pal_we            (pal_we),
    .pal_sel           (pal_sel),
    .pal_addr          (pal_addr),
    .pal_wdata         (pal_wdata),
    .sync_clear        (sync_clear)
  );

  // VIDEO INPUT
  logic         vin_l_ready_raw;
  logic         vin_r_ready_raw;
  logic         est_done;
  logic         reader_ready;
  logic         plane_lead;
  logic         advance;
  logic         pair_valid;
  logic [29:0]  pair_l;
  logic [29:0]  pair_r;
  logic [11:0]  pair_x;
  logic [11:0]  pair_y;
  // The estimator counts the pairs of a frame itself.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         pair_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         video_valid;
  logic         video_layout;
  logic         video_frame_start;
  logic         video_line_start;
  logic         video_line_end;
  logic         video_odd;

  s3d_video_in u_video_in (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .vin_l_valid       (vin_l_valid),
    .vin_l_ready       (vin_l_ready_raw),
    .vin_l_data        (vin_l_data),
    .vin_l_sof         (vin_l_sof),
    .vin_l_eol         (vin_l_eol),
    .vin_r_valid       (vin_r_valid),
    .vin_r_ready       (vin_r_ready_raw),
    .vin_r_data        (vin_r_data),
    .vin_r_sof         (vin_r_sof),
    .vin_r_eol         (vin_r_eol),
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

  // DISPARITY ESTIMATOR
  logic         line_read_left;
  logic [7:0]   line_read_left_addr;
  logic         line_read_right;
  logic         line_read_right_zero;
  logic [7:0]   line_read_right_addr;
  logic [383:0] line_left_data;
  logic [383:0] line_right_data;
  logic [11:0]  line_written_line;
  logic [8:0]   line_written_words;
  logic [7:0]   frame_near_valid;
  logic [63:0]  frame_near;

  s3d_luma_lines u_luma_lines (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .boundary             (boundary),
    .pair_valid           (pair_valid),
    .pair_l               (pair_l),
    .pair_r               (pair_r),
    .pair_x               (pair_x),
    .pair_y               (pair_y),
    .line_read_left       (line_read_left),
    .line_read_left_addr  (line_read_left_addr),
    .line_read_right      (line_read_right),
    .line_read_right_zero (line_read_right_zero),
    .line_read_right_addr (line_read_right_addr),
    .line_left_data       (line_left_data),
    .line_right_data      (line_right_data),
    .line_written_line    (line_written_line),
    .line_written_words   (line_written_words)
  );

  s3d_disparity #(
    .CANDIDATES (CANDIDATES)
  ) u_disparity (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .boundary             (boundary),
    .pair_valid           (pair_valid),
    .cfg_height           (cfg_height),
    .cfg_threshold        (cfg_threshold),
    .cfg_margin           (cfg_margin),
    .cfg_region_x0        (cfg_region_x0),
    .cfg_region_x1        (cfg_region_x1),
    .cfg_region_y0        (cfg_region_y0),
    .cfg_region_y1        (cfg_region_y1),
    .cfg_region_en        (cfg_region_en),
    .line_read_left       (line_read_left),
    .line_read_left_addr  (line_read_left_addr),
    .line_read_right      (line_read_right),
    .line_read_right_zero (line_read_right_zero),
    .line_read_right_addr (line_read_right_addr),
    .line_left_data       (line_left_data),
    .line_right_data      (line_right_data),
    .line_written_line    (line_written_line),
    .line_written_words   (line_written_words),
    .est_done             (est_done),
    .frame_near_valid     (frame_near_valid),
    .frame_near           (frame_near)
  );

  // DEPTH TRACKER
  logic [63:0]  offset_l;
  logic [63:0]  offset_r;
  logic [15:0]  default_offset_l;
  logic [15:0]  default_offset_r;

  s3d_depth_tracker u_depth_tracker (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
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

  // PLANES
  logic         dma_ready_raw;
  logic         index_valid;
  logic [31:0]  index_data;
  logic [3:0]   index_shown;
  logic         index_last;
  logic         index_ready;
  logic         index_lead;
  // The input takes a pair only under plane_lead, so the entry is always
  // there when the blend takes it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         plane_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         plane_ready;
  logic [31:0]  plane_l0;
  logic [31:0]  plane_r0;
  logic [31:0]  plane_l1;
  logic [31:0]  plane_r1;

  s3d_plane_fetch u_plane_fetch (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .dma_valid         (dma_valid),
    .dma_ready_raw     (dma_ready_raw),
    .dma_data          (dma_data),
    .dma_plane         (dma_plane),
    .dma_last          (dma_last),
    .boundary          (boundary),
    .tracker_done      (tracker_done),
    .cfg_plane_en      (cfg_plane_en),
    .cfg_height        (cfg_height),
    .cfg_region_x0     (cfg_region_x0),
    .cfg_region_x1     (cfg_region_x1),
    .cfg_region_y0     (cfg_region_y0),
    .cfg_region_y1     (cfg_region_y1),
    .cfg_region_en     (cfg_region_en),
    .cfg_region_plane  (cfg_region_plane),
    .offset_l          (offset_l),
    .offset_r          (offset_r),
    .default_offset_l  (default_offset_l),
    .default_offset_r  (default_offset_r),
    .reader_ready      (reader_ready),
    .pal_we            (pal_we),
    .index_valid       (index_valid),
    .index_data        (index_data),
    .index_shown       (index_shown),
    .index_last        (index_last),
    .index_ready       (index_ready),
    .index_lead        (index_lead)
  );

  s3d_palette u_palette (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .pal_we            (pal_we),
    .pal_sel           (pal_sel),
    .pal_addr          (pal_addr),
    .pal_wdata         (pal_wdata),
    .index_valid       (index_valid),
    .index_data        (index_data),
    .index_shown       (index_shown),
    .index_last        (index_last),
    .index_ready       (index_ready),
    .index_lead        (index_lead),
    .plane_valid       (plane_valid),
    .plane_ready       (plane_ready),
    .plane_l0          (plane_l0),
    .plane_r0          (plane_r0),
    .plane_l1          (plane_l1),
    .plane_r1          (plane_r1),
    .plane_lead        (plane_lead)
  );

  // BLEND
  logic         blend_valid;
  logic [29:0]  blend_l;
  logic [29:0]  blend_r;
  logic         blend_layout;
  logic         blend_frame_start;
  logic         blend_line_start;
  logic         blend_line_end;
  logic         blend_odd;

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
    .plane_l0          (plane_l0),
    .plane_r0          (plane_r0),
    .plane_l1          (plane_l1),
    .plane_r1          (plane_r1),
    .blend_valid       (blend_valid),
    .blend_l           (blend_l),
    .blend_r           (blend_r),
    .blend_layout      (blend_layout),
    .blend_frame_start (blend_frame_start),
    .blend_line_start  (blend_line_start),
    .blend_line_end    (blend_line_end),
    .blend_odd         (blend_odd)
  );

  // PACK
  logic         wb_l_valid_raw;
  logic         wb_r_valid_raw;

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
    .wb_l_valid        (wb_l_valid_raw),
    .wb_l_ready        (wb_l_ready),
    .wb_l_data         (wb_l_data),
    .wb_l_tag          (wb_l_tag),
    .wb_r_valid        (wb_r_valid_raw),
    .wb_r_ready        (wb_r_ready),
    .wb_r_data         (wb_r_data),
    .wb_r_tag          (wb_r_tag)
  );

  // PORT HANDSHAKES IN RESET
  // Gated by the synchroniser output itself, so no port offers or takes
  // a transfer while its logic is in reset.
  assign vin_l_ready = vin_l_ready_raw & prst_n_sync;
  assign vin_r_ready = vin_r_ready_raw & prst_n_sync;
  assign dma_ready = dma_ready_raw & prst_n_sync;
  assign wb_l_valid = wb_l_valid_raw & prst_n_sync;
  assign wb_r_valid = wb_r_valid_raw & prst_n_sync;

endmodule
