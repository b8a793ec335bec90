// Register ring node, register file and the ring side of both handshakes.
module s3d_ring (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_strobe,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_strobe,
  output logic         write_req,
  output logic [15:0]  write_address,
  output logic [7:0]   write_data,
  output logic [23:0]  write_colour,   // staged Y, Cb, Cr
  input  logic         write_ack,
  input  logic         status_req,
  input  logic [143:0] status_word,    // {frames, errors, place, depth}
  output logic         status_ack
);

  localparam logic [7:0] NODE = 8'h53;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_WAIT,      // request held back until the last acknowledge falls
    WRITE_REQUEST
  } write_state_t;

  logic [7:0]   stage1_data;
  logic         stage1_strobe;
  logic [7:0]   out_data_next;

  logic         reset_last;
  logic         packet_start;
  logic         packet_open;
  logic [2:0]   packet_byte;   // index of the byte in stage 1
  logic         for_node;
  logic         served;
  logic         command_write;
  logic [7:0]   address_high;
  logic [7:0]   address_low;
  logic         at_command;
  logic         at_data;
  logic         accept;
  logic         read_now;
  logic         write_now;

  logic [15:0]  address;
  logic         page_zero;
  logic         config_hit;
  logic         clear_hit;
  logic         palette_hit;
  logic         entry_hit;
  logic         stage_hit;
  logic         handshake_hit;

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

  logic [7:0]   stage_y;
  logic [7:0]   stage_cb;
  logic [7:0]   stage_cr;

  logic [2:0]   region;
  logic [11:0]  region_field;
  logic [7:0]   read_data;

  write_state_t write_state;
  logic         write_ack_sync;
  logic         write_busy;
  logic         write_start;

  logic         status_req_sync;
  logic [143:0] status_copy;

  // FORWARDING PATH
  // These flops have no reset, so bytes pass through a node in reset.
  always_ff @(posedge clk) begin
    stage1_data <= ring_in_data;
    stage1_strobe <= ring_in_strobe;
    ring_out_data <= out_data_next;
    ring_out_strobe <= stage1_strobe;
  end

  always_comb begin
    out_data_next = stage1_data;
    if (accept)
      out_data_next[0] = 1'b1;
    if (read_now)
      out_data_next = read_data;
  end

  // PACKET PARSER
  // The parser looks at stage 1, where the byte before it is in the output
  // flop. A packet whose first byte arrived during reset is not served.
  assign packet_start = stage1_strobe && !ring_out_strobe && !reset_last;
  assign at_command = packet_open && stage1_strobe && packet_byte == 3'd1;
  assign at_data = packet_open && stage1_strobe && packet_byte == 3'd4;

  // The done bit leaves before the low address byte arrives, so a write
  // is refused while any handshake is in progress, whatever its address.
  assign accept = !rst && at_command && for_node && !stage1_data[0] && !(stage1_data[7] && write_busy);
  assign read_now = !rst && at_data && served && !command_write;
  assign write_now = !rst && at_data && served && command_write;

  always_ff @(posedge clk) begin
    reset_last <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      packet_byte <= 3'd0;
      for_node <= 1'b0;
      served <= 1'b0;
      command_write <= 1'b0;
      address_high <= 8'h00;
      address_low <= 8'h00;
    end else begin
      if (packet_start) begin
        packet_open <= 1'b1;
        packet_byte <= 3'd1;
        for_node <= stage1_data == NODE;
      end else if (packet_open) begin
        if (!stage1_strobe || packet_byte == 3'd4)
          packet_open <= 1'b0;
        packet_byte <= packet_byte + 3'd1;
      end

      if (at_command) begin
        served <= accept;
        command_write <= stage1_data[7];
      end

      if (packet_open && packet_byte == 3'd2)
        address_high <= stage1_data;
      if (packet_open && packet_byte == 3'd3)
        address_low <= stage1_data;
    end
  end

  // ADDRESS DECODE
  assign address = {address_high, address_low};
  assign page_zero = address_high == 8'h00;
  assign config_hit = page_zero && ((address_low >= 8'h01 && address_low <= 8'h0D) || (address_low >= 8'h10 && address_low <= 8'h57));
  assign clear_hit = address == 16'h0070;
  assign palette_hit = address_high[7:4] == 4'h1;
  assign entry_hit = palette_hit && address_low[1:0] == 2'd3;
  assign stage_hit = palette_hit ? address_low[1:0] != 2'd3 : page_zero && address_low >= 8'h80 && address_low <= 8'h82;
  assign handshake_hit = config_hit || clear_hit || entry_hit;

  // REGISTER FILE
  s3d_config_bank u_registers (
    .clk               (clk),
    .rst               (rst),
    .write_enable      (write_now),
    .write_address     (address),
    .write_data        (stage1_data),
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
    .cfg_region_plane  (cfg_region_plane)
  );

  // PALETTE STAGING
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_y <= 8'h00;
      stage_cb <= 8'h00;
      stage_cr <= 8'h00;
    end else if (write_now && stage_hit) begin
      case (address_low[1:0])
        2'd0: stage_y <= stage1_data;
        2'd1: stage_cb <= stage1_data;
        default: stage_cr <= stage1_data;
      endcase
    end
  end

  // READ DATA
  // Regions sit at 0x10 + 8r, so r is bits 5:3 less two.
  assign region = address_low[5:3] - 3'd2;

  always_comb begin
    case (address_low[2:1])
      2'd0: region_field = cfg_region_x0[12*region +: 12];
      2'd1: region_field = cfg_region_x1[12*region +: 12];
      2'd2: region_field = cfg_region_y0[12*region +: 12];
      default: region_field = cfg_region_y1[12*region +: 12];
    endcase
  end

  always_comb begin
    read_data = 8'h00;
    if (page_zero) begin
      if (address_low >= 8'h10 && address_low <= 8'h4F)
        read_data = address_low[0] ? {4'h0, region_field[11:8]} : region_field[7:0];
      else if (address_low >= 8'h50 && address_low <= 8'h57)
        read_data = {6'd0, cfg_region_plane[address_low[2:0]], cfg_region_en[address_low[2:0]]};
      else if (address_low >= 8'h60 && address_low <= 8'h6F)
        read_data = status_copy[64*address_low[0] + 8*address_low[3:1] +: 8];
      else begin
        case (address_low)
          8'h00: read_data = NODE;
          8'h01: read_data = {5'd0, cfg_plane_en, cfg_layout};
          8'h02: read_data = cfg_height[7:0];
          8'h03: read_data = {4'h0, cfg_height[11:8]};
          8'h04: read_data = cfg_threshold[7:0];
          8'h05: read_data = {2'd0, cfg_threshold[13:8]};
          8'h06: read_data = cfg_margin[7:0];
          8'h07: read_data = {2'd0, cfg_margin[13:8]};
          8'h08: read_data = {5'd0, cfg_smooth_k};
          8'h09: read_data = cfg_place_margin;
          8'h0A: read_data = cfg_comfort_near;
          8'h0B: read_data = cfg_comfort_far;
          8'h0C: read_data = cfg_default_place[7:0];
          8'h0D: read_data = cfg_default_place[15:8];
          8'h70: read_data = status_copy[135:128];
          8'h71: read_data = status_copy[143:136];
          8'h80: read_data = stage_y;
          8'h81: read_data = stage_cb;
          8'h82: read_data = stage_cr;
          default: read_data = 8'h00;
        endcase
      end
    end
  end

  // WRITE HANDSHAKE
  s3d_sync u_write_ack_sync (
    .clk (clk),
    .d   (write_ack),
    .q   (write_ack_sync)
  );

  // A handshake ends when this side sees the acknowledge, which the pclk
  // side raises with the write and holds through a pclk reset. The next
  // write's request waits until that acknowledge has fallen.
  assign write_busy = write_state != WRITE_IDLE;
  assign write_start = write_now && handshake_hit && !write_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state <= WRITE_IDLE;
      write_req <= 1'b0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (write_start) begin
            write_state <= write_ack_sync ? WRITE_WAIT : WRITE_REQUEST;
            write_req <= !write_ack_sync;
          end
        end
        WRITE_WAIT: begin
          if (!write_ack_sync) begin
            write_state <= WRITE_REQUEST;
            write_req <= 1'b1;
          end
        end
        default: begin
          if (write_ack_sync) begin
            write_state <= WRITE_IDLE;
            write_req <= 1'b0;
          end
        end
      endcase
    end
  end

  // The held word has no reset. A ring reset then cannot change it while
  // the pclk side may still take it, so a cut write is whole or lost.
  always_ff @(posedge clk) begin
    if (write_start) begin
      write_address <= address;
      write_data <= stage1_data;
      write_colour <= {stage_y, stage_cb, stage_cr};
    end
  end

  // STATUS HANDSHAKE
  s3d_sync u_status_req_sync (
    .clk (clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      status_ack <= 1'b0;
      status_copy <= '0;
    end else if (status_req_sync && !status_ack) begin
      status_copy <= status_word;
      status_ack <= 1'b1;
    end else if (!status_req_sync && status_ack) begin
      status_ack <= 1'b0;
    end
  end

endmodule
