`timescale 1ns/1ps

// Unit test of the ring node and the pclk side of its handshakes.
module tb_ring;

  localparam string BENCH = "tb_ring";
  localparam int    HISTORY = 1024;
  localparam int    ERROR_LIMIT = 30;

  // PARAMETERS OF THE RUN
  int      ring_ps = 10000;
  int      pclk_ps = 909;
  int      phase_ps = 3300;
  int      seed = 1;
  bit      bound_applies;   // pclk at least eleven times faster than ring_clk

  // CLOCKS
  bit      ring_running = 1'b1;
  bit      pclk_running = 1'b1;

  // MODEL
  logic [143:0]      ring_status;   // status copy the ring should show
  bit                status_known = 1'b1;
  logic [41:0]       palette_expected[$];
  logic [41:0]       palette_seen[$];
  int                clears_expected = 0;
  int                clears_seen = 0;

  // BOOKKEEPING
  int          last_packet_first = 0;
  int          last_handshake_first = -1000;
  int          last_pclk_reset_cycle = -1000;   // ring cycle
  int          last_pclk_stop_cycle = -1000;
  int          write_busy_start = 0;
  bit          write_busy_last = 1'b0;
  int          longest_write = 0;
  int          handshakes_timed = 0;
  int          status_watch_start = 0;
  bit          status_watch = 1'b0;
  bit          status_timing = 1'b1;   // off while resets may cut a transfer
  logic [143:0] status_watch_word;
  int          longest_status = 0;
  int          refusals = 0;
  bit          pal_we_last = 1'b0;
  bit          sync_clear_last = 1'b0;

`include "ring_bench_common.svh"

  // EXPECTED READS
  function automatic logic [7:0] expected_read(input logic [15:0] address);
    logic [7:0] offset = address[7:0];
    if (address[15:8] != 8'h00)
      return 8'h00;
    if (offset >= 8'h60 && offset <= 8'h6F)
      return ring_status[64*offset[0] + 8*offset[3:1] +: 8];
    if (offset == 8'h70)
      return ring_status[135:128];
    if (offset == 8'h71)
      return ring_status[143:136];
    return ring_bank[offset];
  endfunction

  function automatic bit status_address(input logic [15:0] address);
    return address[15:8] == 8'h00 && address[7:0] >= 8'h60 && address[7:0] <= 8'h71;
  endfunction

  // CLOCK GENERATORS
  task automatic run_ring_clock();
    #(phase_ps / 1000.0);
    forever begin
      #(ring_ps / 2000.0);
      ring_clk = ring_running ? ~ring_clk : 1'b0;
    end
  endtask

  task automatic run_pclk();
    forever begin
      #(pclk_ps / 2000.0);
      pclk = pclk_running ? ~pclk : 1'b0;
    end
  endtask

  // RING MONITOR
  always @(posedge ring_clk) begin
    ring_cycle++;
    in_history[ring_cycle % HISTORY] = {ring_in_strobe, ring_in_data};
    reset_history[ring_cycle % HISTORY] = ring_rst !== 1'b0;
    if (ring_rst === 1'b1)
      last_ring_reset_cycle = ring_cycle;
    if (!pclk_running)
      last_pclk_stop_cycle = ring_cycle;
    check_forwarding();
  end

  // HANDSHAKE TIMING
  always @(posedge ring_clk) begin
    int length;
    if (u_ring.write_busy && !write_busy_last)
      write_busy_start = ring_cycle;
    if (!u_ring.write_busy && write_busy_last) begin
      length = ring_cycle - write_busy_start;
      if (last_pclk_reset_cycle < write_busy_start - 1 && last_ring_reset_cycle < write_busy_start - 1
          && last_pclk_stop_cycle < write_busy_start - 1) begin
        handshakes_timed++;
        if (length > longest_write)
          longest_write = length;
        if (bound_applies && length > 12)
          fail($sformatf("write handshake took %0d ring cycles", length));
      end
    end
    write_busy_last = u_ring.write_busy;

    if (status_watch && u_ring.status_copy === status_watch_word) begin
      length = ring_cycle - status_watch_start;
      status_watch = 1'b0;
      if (length > longest_status)
        longest_status = length;
    end
    if (status_watch && ring_cycle - status_watch_start > 12 && bound_applies) begin
      status_watch = 1'b0;
      fail("status word not in the ring copy 12 ring cycles after status_send");
    end
  end

  // PCLK MONITOR
  always @(posedge pclk) begin
    pclk_cycle++;
    pclk_edge_time[pclk_cycle % 16] = $realtime;
    if (prst === 1'b1)
      last_pclk_reset_cycle = ring_cycle;

    if (pal_we === 1'b1)
      palette_seen.push_back({pal_sel, pal_addr, pal_wdata});
    if (pal_we === 1'b1 && pal_we_last)
      fail("pal_we high for two cycles");
    pal_we_last = pal_we === 1'b1;

    if (sync_clear === 1'b1)
      clears_seen++;
    if (sync_clear === 1'b1 && sync_clear_last)
      fail("sync_clear high for two cycles");
    sync_clear_last = sync_clear === 1'b1;

    check_configuration();
  end

  // PACKETS
  // Drives five bytes from the next falling edge and one idle byte.
  // first is the ring cycle whose rising edge samples byte 0.
  task automatic drive_packet(input logic [7:0] destination, input logic [7:0] command,
                              input logic [15:0] address, input logic [7:0] data, output int first);
    logic [7:0] bytes [5];
    bytes[0] = destination;
    bytes[1] = command;
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    bytes[4] = data;
    for (int k = 0; k < 5; k++) begin
      @(negedge ring_clk);
      ring_in_strobe = 1'b1;
      ring_in_data = bytes[k];
      if (k == 0) begin
        first = ring_cycle + 1;
        last_packet_first = first;
        if (destination == NODE && !command[0]) begin
          may_differ[first + 1] = 1'b1;
          may_differ[first + 4] = 1'b1;
        end
      end
    end
    ring_gap(1);
  endtask
  task automatic ring_read(input logic [15:0] address, input bit check, output logic [7:0] value);
    int         first;
    logic [7:0] command_out;
    drive_packet(NODE, READ, address, 8'(next_random()), first);
    collect_packet(first, command_out, value);
    expect_byte(command_out, 8'h01, $sformatf("command byte of a read of %04h", address));
    if (check && (status_known || !status_address(address)))
      expect_byte(value, expected_read(address), $sformatf("read of %04h", address));
  endtask

  task automatic read_check(input logic [15:0] address);
    logic [7:0] value;
    ring_read(address, 1'b1, value);
  endtask

  // A model update for an accepted write.
  task automatic apply_write(input logic [15:0] address, input logic [7:0] data, input int first);
    logic [7:0] offset = address[7:0];
    if (is_config(address)) begin
      ring_bank[offset] = stored_byte(offset, data);
      pending_bank[offset] = stored_byte(offset, data);
      last_handshake_first = first;
    end else if (address == 16'h0070) begin
      clears_expected++;
      last_handshake_first = first;
    end else if (address >= 16'h0080 && address <= 16'h0082) begin
      ring_bank[offset] = data;
    end else if (address[15:12] == 4'h1) begin
      if (address[1:0] == 2'd3) begin
        palette_expected.push_back({address[11:10], address[9:2], ring_bank[8'h80], ring_bank[8'h81], ring_bank[8'h82], data});
        last_handshake_first = first;
      end else begin
        ring_bank[8'h80 + 8'(address[1:0])] = data;
      end
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [7:0] data, output bit accepted);
    int         first;
    logic [7:0] command_out;
    logic [7:0] data_out;
    drive_packet(NODE, WRITE, address, data, first);
    collect_packet(first, command_out, data_out);
    expect_byte(data_out, data, "data byte of a write");
    checks++;
    if (command_out[7:1] !== WRITE[7:1])
      fail($sformatf("command byte of a write left as %02h", command_out));
    accepted = command_out[0] === 1'b1;
    if (accepted) begin
      apply_write(address, data, first);
    end else begin
      refusals++;
      if (bound_applies && first - last_handshake_first >= 16 && last_pclk_reset_cycle < last_handshake_first
          && last_ring_reset_cycle < first - 2)
        fail($sformatf("write refused %0d cycles after the last handshake write", first - last_handshake_first));
    end
  endtask

  task automatic write_retry(input logic [15:0] address, input logic [7:0] data);
    bit accepted = 1'b0;
    for (int attempt = 0; attempt < 40 && !accepted; attempt++) begin
      ring_write(address, data, accepted);
      if (!accepted)
        ring_gap(1 + random_below(10));
    end
    if (!accepted)
      fail($sformatf("write of %04h refused 40 times", address));
  endtask

  // Waits until neither handshake is busy.
  task automatic settle();
    int waited = 0;
    while ((u_ring.write_busy || write_ack || status_req || u_config.status_release || u_config.status_waiting
            || status_ack) && waited < 2000) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= 2000)
      fail("handshakes did not settle");
    ring_gap(3);

    // A write owed after a pclk reset reaches the pending copy a few pclk
    // cycles after the reset ends, when neither side is busy.
    if (pclk_running)
      repeat (4)
        @(negedge pclk);
  endtask

  task automatic pulse_boundary();
    @(negedge pclk);
    boundary = 1'b1;
    @(negedge pclk);
    boundary = 1'b0;
    active_bank = pending_bank;
  endtask

  task automatic send_status(input logic [143:0] word);
    @(negedge pclk);
    status_depth = word[63:0];
    status_place = word[127:64];
    sync_errors = word[135:128];
    frame_count = word[143:136];
    status_send = 1'b1;
    status_watch_word = word;
    status_watch_start = ring_cycle;
    status_watch = ring_running && status_timing;
    @(negedge pclk);
    status_send = 1'b0;
  endtask

  task automatic read_status(output logic [143:0] word);
    logic [7:0] value;
    for (int r = 0; r < 8; r++) begin
      ring_read(16'h0060 + 16'(2*r), 1'b0, value);
      word[8*r +: 8] = value;
      ring_read(16'h0061 + 16'(2*r), 1'b0, value);
      word[64 + 8*r +: 8] = value;
    end
    ring_read(16'h0070, 1'b0, value);
    word[135:128] = value;
    ring_read(16'h0071, 1'b0, value);
    word[143:136] = value;
  endtask

  task automatic check_palette();
    checks++;
    if (palette_seen.size() != palette_expected.size())
      fail($sformatf("%0d palette writes seen, %0d expected", palette_seen.size(), palette_expected.size()));
    else
      foreach (palette_seen[i])
        if (palette_seen[i] !== palette_expected[i])
          fail($sformatf("palette write %011h seen, %011h expected", palette_seen[i], palette_expected[i]));
    palette_seen.delete();
    palette_expected.delete();
    checks++;
    if (clears_seen != clears_expected)
      fail($sformatf("%0d sync_clear pulses seen, %0d expected", clears_seen, clears_expected));
    clears_seen = 0;
    clears_expected = 0;
  endtask

  // RESETS
  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset_model();
    ring_bank = reset_bank();
    ring_status = '0;
  endtask

  task automatic pclk_reset_model();
    pending_bank = reset_bank();
    active_bank = reset_bank();
  endtask

  task automatic wait_reset_end();
    while (ring_rst !== 1'b0 || prst !== 1'b0)
      @(negedge ring_clk);
  endtask

  // After a transfer that a reset may have cut, takes the active copy as it is
  // when it equals the model with the one register either old or new.
  task automatic resolve_register(input logic [7:0] offset, input logic [7:0] old_value, input logic [7:0] new_value,
                                  input bit must_be_new);
    logic [255:0][7:0] with_old = pending_bank;
    logic [255:0][7:0] with_new = pending_bank;
    with_old[offset] = old_value;
    with_new[offset] = new_value;
    cfg_check = 1'b0;
    pulse_boundary();
    @(negedge pclk);
    checks++;
    if (cfg_vector() === bank_vector(with_new)) begin
      pending_bank = with_new;
    end else if (cfg_vector() === bank_vector(with_old) && !must_be_new) begin
      pending_bank = with_old;
    end else begin
      fail($sformatf("register %02h neither old %02h nor new %02h after a cut transfer (must be new %0d)",
                     offset, old_value, new_value, must_be_new));
      pending_bank = with_new;
    end
    active_bank = pending_bank;
    cfg_check = 1'b1;
  endtask

  // TESTS
  task automatic test_reset_values();
    logic [15:0] others [10] = '{16'h0100, 16'h0FFF, 16'h1000, 16'h1003, 16'h1FFE, 16'h1FFF, 16'h2000, 16'h5300, 16'h8000, 16'hFFFF};
    for (int offset = 0; offset < 256; offset++)
      read_check(16'(offset));
    foreach (others[i])
      read_check(others[i]);
  endtask

  // Packets for other nodes, packets already done, cut packets, long bursts and idle noise.
  task automatic test_forwarding(input int count);
    int          first;
    logic [7:0]  command_out;
    logic [7:0]  data_out;
    for (int i = 0; i < count; i++) begin
      case (random_below(5))
        0: begin
          logic [7:0] destination = 8'(next_random());
          if (destination == NODE)
            destination = 8'h52;
          drive_packet(destination, random_below(2) != 0 ? WRITE : READ, 16'(next_random()), 8'(next_random()), first);
          collect_packet(first, command_out, data_out);
        end
        1: begin
          drive_packet(NODE, (random_below(2) != 0 ? WRITE : READ) | 8'h01, 16'(random_below(256)), 8'(next_random()), first);
          collect_packet(first, command_out, data_out);
        end
        2: begin
          int length = 1 + random_below(4);
          for (int k = 0; k < length; k++) begin
            @(negedge ring_clk);
            ring_in_strobe = 1'b1;
            ring_in_data = k == 0 ? 8'h52 : 8'(next_random());
          end
          ring_gap(1);
        end
        3: begin
          int length = 6 + random_below(6);
          for (int k = 0; k < length; k++) begin
            @(negedge ring_clk);
            ring_in_strobe = 1'b1;
            ring_in_data = 8'(next_random());
            if (k == 0 && ring_in_data == NODE)
              ring_in_data = 8'h00;
          end
          ring_gap(1);
        end
        default:
          ring_gap(1 + random_below(6));
      endcase
    end
    ring_gap(4);
  endtask

  // Every configuration register written, read back at once, used from the next boundary only.
  task automatic test_config_writes();
    logic [15:0] address;
    for (int i = 0; i < 85; i++) begin
      address = {8'h00, i < 13 ? 8'(i + 1) : 8'(i - 13 + 16)};
      write_retry(address, 8'(next_random()));
      read_check(address);
    end
    settle();
    pulse_boundary();
    ring_gap(5);
    for (int i = 0; i < 20; i++)
      write_retry(random_config_address(), 8'(next_random()));
    settle();
    ring_gap(10);
    pulse_boundary();
    ring_gap(5);
  endtask

  // Writes that change nothing: ID, read-only and unused addresses; SYNC_ERRORS clears once.
  task automatic test_odd_writes();
    logic [15:0] addresses [12] = '{16'h0000, 16'h000E, 16'h000F, 16'h0058, 16'h0060, 16'h006F, 16'h0071, 16'h0083,
                                    16'h00FF, 16'h0100, 16'h2000, 16'hFFFF};
    foreach (addresses[i]) begin
      write_retry(addresses[i], 8'(next_random()));
      read_check(addresses[i]);
    end
    write_retry(16'h0070, 8'(next_random()));
    read_check(16'h0070);
    settle();
    check_palette();
  endtask

  // A write while a handshake runs is refused, reads still served, the retry lands.
  // pclk stops before the request goes out, so the handshake cannot end.
  task automatic test_refusal();
    logic [15:0] first_address;
    logic [15:0] second_address;
    logic [7:0]  second_value;
    bit          accepted;
    int          stop;
    for (int i = 0; i < 20; i++) begin
      settle();
      first_address = random_config_address();
      second_address = random_config_address();
      second_value = 8'(next_random());
      stop = random_below(5);
      fork
        ring_write(first_address, 8'(next_random()), accepted);
        begin
          repeat (stop)
            @(negedge ring_clk);
          pclk_running = 1'b0;
        end
      join
      checks++;
      if (!accepted)
        fail("write to an idle node refused");
      case (i % 3)
        0: ring_write(second_address, second_value, accepted);
        1: ring_write(16'h0080 + 16'(random_below(3)), second_value, accepted);
        default: ring_write(16'h0000, second_value, accepted);
      endcase
      checks++;
      if (accepted)
        fail("write accepted while a handshake was in progress");
      read_check(second_address);
      read_check(first_address);
      ring_gap(random_below(20));
      pclk_running = 1'b1;
      settle();
      write_retry(second_address, second_value);
      read_check(second_address);
    end
    settle();
    pulse_boundary();
    ring_gap(5);
  endtask

  // Handshake writes whose packets start 16 cycles apart are never refused.
  task automatic test_spacing();
    int          first;
    int          previous;
    logic [7:0]  command_out;
    logic [7:0]  data_out;
    logic [15:0] address;
    logic [7:0]  data;
    settle();
    previous = ring_cycle - 100;
    for (int i = 0; i < 60; i++) begin
      address = i % 5 == 4 ? 16'h1003 + 16'(4 * random_below(1024)) : random_config_address();
      data = 8'(next_random());
      while (ring_cycle + 2 < previous + 16)
        ring_gap(1);
      drive_packet(NODE, WRITE, address, data, first);
      checks++;
      if (first - previous != 16 && i > 0)
        fail($sformatf("spacing test drove packets %0d cycles apart", first - previous));
      previous = first;
      collect_packet(first, command_out, data_out);
      if (command_out[0])
        apply_write(address, data, first);
      else if (bound_applies)
        fail("write refused with packets 16 cycles apart");
      else
        refusals++;
    end
    settle();
    check_palette();
    pulse_boundary();
    ring_gap(5);
  endtask

  // Staging through both address ranges, the entry written with the alpha byte.
  task automatic test_palette();
    logic [7:0] colour [3];
    int         table_index;
    int         entry;
    for (int i = 0; i < 40; i++) begin
      table_index = random_below(4);
      entry = random_below(256);
      foreach (colour[c]) begin
        colour[c] = 8'(next_random());
        if (i % 2 == 0)
          write_retry(16'h0080 + 16'(c), colour[c]);
        else
          write_retry(16'h1000 + 16'(table_index * 1024 + entry * 4 + c), colour[c]);
      end
      read_check(16'h0080);
      read_check(16'h0081);
      read_check(16'h0082);
      write_retry(16'h1003 + 16'(table_index * 1024 + entry * 4), 8'(next_random()));
      read_check(16'h1003 + 16'(table_index * 1024 + entry * 4));
      read_check(16'h1000 + 16'(table_index * 1024 + entry * 4));
    end
    settle();
    check_palette();
  endtask

  task automatic test_status();
    logic [143:0] word;
    for (int i = 0; i < 10; i++) begin
      word = random_word();
      send_status(word);
      ring_gap(13);
      ring_status = word;
      for (int r = 0; r < 8; r++) begin
        read_check(16'h0060 + 16'(2*r));
        read_check(16'h0061 + 16'(2*r));
      end
      read_check(16'h0070);
      read_check(16'h0071);
    end
  endtask

  // A word sent while the last one is in flight follows when that one ends,
  // with its own boundary's counts even when they moved since.
  task automatic test_status_in_flight();
    logic [143:0] first_word;
    logic [143:0] second_word;
    logic [143:0] seen;
    first_word = random_word();
    second_word = random_word();
    @(negedge ring_clk);
    ring_running = 1'b0;
    send_status(first_word);
    repeat (20)
      @(negedge pclk);
    send_status(second_word);
    @(negedge pclk);
    sync_errors = 8'(next_random());
    frame_count = 8'(next_random());
    repeat (20)
      @(negedge pclk);
    ring_running = 1'b1;
    ring_gap(40);
    settle();
    read_status(seen);
    checks++;
    if (seen !== second_word)
      fail($sformatf("status after two boundaries in flight: %036h, expected %036h", seen, second_word));
    ring_status = second_word;
  endtask

  // Writes landing close to a boundary go to this frame or the next, never lost.
  task automatic test_boundary_race();
    logic [15:0] address;
    logic [7:0]  old_value;
    logic [7:0]  new_value;
    int          first;
    int          offset;
    realtime     boundary_time;
    realtime     ack_time;
    bit          accepted;
    for (int i = 0; i < 60; i++) begin
      settle();
      address = random_config_address();
      old_value = pending_bank[address[7:0]];
      new_value = stored_byte(address[7:0], 8'(next_random()));
      if (new_value == old_value)
        new_value[0] = ~new_value[0];
      offset = random_below(12 * ring_ps / pclk_ps + 8);
      boundary_time = 0;
      ack_time = 0;
      cfg_check = 1'b0;
      fork
        ring_write(address, new_value, accepted);
        begin
          @(posedge ring_clk);
          repeat (offset)
            @(negedge pclk);
          boundary = 1'b1;
          @(posedge pclk);
          boundary_time = $realtime;
          @(negedge pclk);
          boundary = 1'b0;
        end
        begin
          do
            @(posedge pclk);
          while (write_ack !== 1'b1);
          ack_time = $realtime;
        end
      join
      settle();
      checks++;
      if (!accepted)
        fail("write to an idle node refused");
      @(negedge pclk);
      pending_bank[address[7:0]] = old_value;
      if (cfg_vector() === bank_vector(pending_bank) && ack_time <= boundary_time)
        fail($sformatf("a write that reached the pclk side before the boundary was left out (ack %0.3f, boundary %0.3f)", ack_time, boundary_time));
      else if (cfg_vector() !== bank_vector(pending_bank)) begin
        pending_bank[address[7:0]] = new_value;
        if (cfg_vector() !== bank_vector(pending_bank))
          fail("active configuration after a boundary race matches neither frame");
      end
      pending_bank[address[7:0]] = new_value;
      pulse_boundary();
      cfg_check = 1'b1;
    end
  endtask

  // Ring reset in mid-traffic: bytes keep flowing, registers return to reset,
  // the pclk side keeps its configuration.
  task automatic test_ring_reset_traffic();
    for (int i = 0; i < 6; i++) begin
      fork
        test_forwarding(20);
        begin
          ring_gap(5 + random_below(40));
          ring_reset(8);
        end
      join
      wait_reset_end();
      ring_reset_model();
      ring_gap(2);
      for (int offset = 0; offset < 256; offset += 1 + random_below(4))
        read_check(16'(offset));
    end
    read_check(16'h0080);
    for (int r = 0; r < 8; r++)
      read_check(16'h0060 + 16'(r));
  endtask

  // A packet whose first byte comes in the first cycle after the ring reset is served;
  // one whose first byte comes in the last cycle of the reset passes unchanged.
  // The port is released at a falling edge, so the reset ends at the second
  // rising edge after it and the next falling edge drives that first cycle.
  task automatic test_first_cycle_after_ring_reset();
    int          first;
    logic [7:0]  command_out;
    logic [7:0]  data_out;
    logic [15:0] address;
    logic [7:0]  value;
    bit          accepted;
    for (int i = 0; i < 8; i++) begin
      settle();
      address = random_config_address();
      value = 8'(next_random());
      ring_reset(8);
      ring_reset_model();
      case (i % 4)
        0: begin
          ring_gap(1);
          drive_packet(NODE, READ, 16'h0000, 8'h99, first);
          collect_packet(first, command_out, data_out);
          expect_byte(command_out, 8'h01, "read in the first cycle after reset, command");
          expect_byte(data_out, NODE, "read in the first cycle after reset, data");
        end
        1: begin
          ring_gap(1);
          ring_write(address, value, accepted);
          first = last_packet_first;
          checks++;
          if (!accepted)
            fail("write in the first cycle after reset refused");
          read_check(address);
          settle();
          pulse_boundary();
        end
        2: begin
          ring_gap(1);
          ring_write(16'h0081, value, accepted);
          first = last_packet_first;
          checks++;
          if (!accepted)
            fail("staging write in the first cycle after reset refused");
          read_check(16'h0081);
        end
        default: begin
          drive_packet(NODE, WRITE, address, value, first);
          collect_packet(first, command_out, data_out);
          expect_byte(command_out, WRITE, "write starting inside the reset, command");
          expect_byte(data_out, value, "write starting inside the reset, data");
          read_check(address);
        end
      endcase
      checks++;
      if (last_ring_reset_cycle != first - (i % 4 == 3 ? 0 : 1))
        fail($sformatf("test setup: byte 0 at cycle %0d, last reset edge at %0d", first, last_ring_reset_cycle));
    end
    settle();
  endtask

  // A write accepted while the pclk side still holds the acknowledge of the
  // last write waits for it to fall. pclk is stopped once the ring side has
  // seen the acknowledge, to hold it.
  task automatic test_stale_acknowledge();
    logic [15:0] address;
    logic [7:0]  old_value;
    logic [7:0]  new_value;
    bit          accepted;
    for (int i = 0; i < 4; i++) begin
      settle();
      write_retry(random_config_address(), 8'(next_random()));
      if (u_ring.write_busy === 1'b1)
        @(negedge u_ring.write_busy);
      pclk_running = 1'b0;
      checks++;
      if (write_ack !== 1'b1)
        fail("the node refused writes until the acknowledge fell");
      address = random_config_address();
      old_value = pending_bank[address[7:0]];
      new_value = stored_byte(address[7:0], ~old_value);
      ring_write(address, new_value, accepted);
      checks++;
      if (!accepted)
        fail("write refused while only the last acknowledge was high");
      ring_gap(10 + 5 * i);
      pclk_running = 1'b1;
      settle();
      pending_bank[address[7:0]] = old_value;
      resolve_register(address[7:0], old_value, new_value, 1'b1);
    end
  endtask

  // A status word sent just after a pclk reset, while the ring still
  // acknowledges the word before it, must still arrive.
  task automatic test_status_after_pclk_reset();
    logic [143:0] word;
    logic [143:0] seen;
    status_timing = 1'b0;
    for (int i = 0; i < 12; i++) begin
      settle();
      send_status(random_word());
      while (status_ack !== 1'b1)
        @(negedge pclk);
      repeat (i)
        @(negedge pclk);
      cfg_check = 1'b0;
      pclk_reset(8);
      while (prst !== 1'b0)
        @(negedge pclk);
      pclk_reset_model();
      cfg_check = 1'b1;
      word = random_word();
      send_status(word);
      settle();
      ring_status = word;
      read_status(seen);
      checks++;
      if (seen !== word)
        fail($sformatf("status word sent right after a pclk reset not shown (case %0d)", i));
    end
    status_timing = 1'b1;
  endtask

  // pclk reset alone: configuration back to reset, ring registers kept.
  task automatic test_pclk_reset_alone();
    settle();
    cfg_check = 1'b0;
    fork
      pclk_reset(8);
      begin
        for (int i = 0; i < 6; i++)
          read_check(random_config_address());
        write_retry(16'h0082, 8'(next_random()));
      end
    join
    wait_reset_end();
    pclk_reset_model();
    @(negedge pclk);
    cfg_check = 1'b1;
    for (int offset = 0; offset < 256; offset++)
      read_check(16'(offset));
    for (int i = 0; i < 10; i++)
      write_retry(random_config_address(), 8'(next_random()));
    settle();
    pulse_boundary();
    ring_gap(4);
  endtask

  // Ring reset at every cycle of a configuration write: applied or lost, never wrong.
  task automatic sweep_ring_reset_write();
    logic [15:0] address;
    logic [7:0]  old_value;
    logic [7:0]  new_value;
    int          first;
    logic [7:0]  command_out;
    logic [7:0]  data_out;
    for (int offset = 0; offset <= 24; offset++) begin
      settle();
      address = random_config_address();
      old_value = pending_bank[address[7:0]];
      new_value = stored_byte(address[7:0], ~old_value);
      fork
        begin
          drive_packet(NODE, WRITE, address, new_value, first);
          collect_packet(first, command_out, data_out);
        end
        begin
          repeat (offset)
            @(negedge ring_clk);
          ring_reset(8);
        end
      join
      expect_byte(data_out, new_value, "data byte of a write cut by a ring reset");
      checks++;
      if (command_out !== WRITE && command_out !== (WRITE | 8'h01))
        fail($sformatf("command byte of a write cut by a ring reset left as %02h", command_out));
      wait_reset_end();
      ring_reset_model();
      settle();
      resolve_register(address[7:0], old_value, new_value, 1'b0);
      read_check(address);
      read_check(16'h0080);
      write_retry(random_config_address(), 8'(next_random()));
      settle();
      pulse_boundary();
    end
  endtask

  // pclk reset at every pclk cycle of a write. The write lands when the reset
  // entered before the ring side saw the acknowledge, may land when the
  // handshake ended less than 3 pclk cycles before, and is lost with the
  // pending copy when it ended earlier. A lost palette write or clear was
  // applied once, before the reset.
  task automatic sweep_pclk_reset_write();
    logic [15:0]       address;
    logic [7:0]        new_value;
    logic [41:0]       entry;
    logic [255:0][7:0] with_old;
    logic [255:0][7:0] with_new;
    string             what;
    int                limit;
    int                kind;
    int                edges;
    int                total;
    int                after_exit;
    int                palette_before_exit;
    int                clears_before_exit;
    int                must_land = 0;
    int                must_lose = 0;
    bit                accepted;
    bit                packet_done;
    bit                ended;
    realtime           ended_at;
    realtime           entry_at;
    limit = 15 * ring_ps / pclk_ps + 12;
    for (int offset = 0; offset <= limit; offset++) begin
      settle();
      check_palette();
      kind = offset % 4;
      address = kind == 1 ? 16'h1003 + 16'(4 * random_below(1024)) : kind == 2 ? 16'h0070 : random_config_address();
      new_value = 8'(next_random());
      if (kind != 1 && kind != 2 && stored_byte(address[7:0], new_value) == reset_bank()[address[7:0]])
        new_value = ~new_value;
      packet_done = 1'b0;
      ended = 1'b0;
      cfg_check = 1'b0;
      fork
        begin
          ring_write(address, new_value, accepted);
          packet_done = 1'b1;
        end
        begin
          @(posedge ring_clk);
          repeat (offset)
            @(negedge pclk);
          pclk_reset(8);
        end
        begin
          wait (u_ring.write_busy === 1'b1 || packet_done);
          if (u_ring.write_busy === 1'b1) begin
            @(negedge u_ring.write_busy);
            ended_at = $realtime;
            ended = 1'b1;
          end
        end
        begin
          // A handshake that ends at the very edge of the entry counts as ended.
          @(posedge prst);
          entry_at = $realtime;
          #0.001;
          edges = ended ? pclk_edges_since(ended_at) : -1;
          @(negedge prst);
          palette_before_exit = palette_seen.size();
          clears_before_exit = clears_seen;
        end
      join
      wait_reset_end();
      settle();
      checks++;
      if (!accepted)
        fail("write to an idle node refused");
      pclk_reset_model();
      if (edges == -1)
        must_land++;
      else if (edges >= 3)
        must_lose++;
      what = edges == -1 ? "with the handshake in progress" : $sformatf("%0d pclk edges after the handshake ended", edges);
      if (kind == 1) begin
        entry = palette_expected.pop_back();
        total = palette_seen.size();
        after_exit = total - palette_before_exit;
        checks++;
        if (total > 2 || (edges == -1 && after_exit < 1) || (edges >= 0 && edges < 3 && total < 1)
            || (edges >= 3 && (total != 1 || after_exit != 0)))
          fail($sformatf("%0d palette writes, %0d after the reset, for a pclk reset at offset %0d %s",
                         total, after_exit, offset, what));
        foreach (palette_seen[i])
          if (palette_seen[i] !== entry)
            fail("palette write changed by a pclk reset");
        palette_seen.delete();
      end else if (kind == 2) begin
        total = clears_seen;
        after_exit = total - clears_before_exit;
        checks++;
        if (total > 2 || (edges == -1 && after_exit < 1) || (edges >= 0 && edges < 3 && total < 1)
            || (edges >= 3 && (total != 1 || after_exit != 0)))
          fail($sformatf("%0d sync_clear pulses, %0d after the reset, for a pclk reset at offset %0d %s",
                         total, after_exit, offset, what));
        clears_seen = 0;
        clears_expected = 0;
      end else begin
        with_old = reset_bank();
        with_new = with_old;
        with_new[address[7:0]] = stored_byte(address[7:0], new_value);
        pending_bank = with_old;
        pulse_boundary();
        @(negedge pclk);
        checks++;
        if (cfg_vector() === bank_vector(with_new) && edges < 3)
          pending_bank = with_new;
        else if (cfg_vector() === bank_vector(with_old) && edges != -1)
          pending_bank = with_old;
        else if (edges == -1)
          fail($sformatf("write of %02h to %04h lost by a pclk reset at offset %0d %s", new_value, address, offset, what));
        else if (edges >= 3)
          fail($sformatf("write of %02h to %04h kept through a pclk reset at offset %0d %s", new_value, address, offset, what));
        else
          fail($sformatf("register %02h neither reset nor new after a pclk reset at offset %0d %s", address[7:0], offset, what));
        active_bank = pending_bank;
      end
      cfg_check = 1'b1;
      read_check(address);
    end
    checks++;
    if (must_land == 0 || must_lose == 0)
      fail($sformatf("pclk reset sweep reached %0d resets in a handshake and %0d after one", must_land, must_lose));
  endtask

  // Resets at every cycle of a status transfer: the ring shows a whole word.
  task automatic sweep_status(input bit ring_side);
    logic [143:0] old_word;
    logic [143:0] new_word;
    logic [143:0] seen;
    int           limit;
    limit = ring_side ? 16 : 14 * ring_ps / pclk_ps + 12;
    status_timing = 1'b0;
    for (int offset = 0; offset <= limit; offset++) begin
      settle();
      old_word = ring_status;
      new_word = random_word();
      status_known = 1'b0;
      cfg_check = 1'b0;
      fork
        send_status(new_word);
        begin
          if (ring_side) begin
            repeat (offset)
              @(negedge ring_clk);
            ring_reset(8);
          end else begin
            repeat (offset)
              @(negedge pclk);
            pclk_reset(8);
          end
        end
      join
      wait_reset_end();
      if (ring_side)
        ring_reset_model();
      else
        pclk_reset_model();
      @(negedge pclk);
      cfg_check = 1'b1;
      settle();
      read_status(seen);
      checks++;
      if (ring_side ? seen !== new_word && seen !== '0 : seen !== new_word && seen !== old_word)
        fail($sformatf("status word %036h after a reset at offset %0d", seen, offset));
      ring_status = seen;
      status_known = 1'b1;
    end
    status_timing = 1'b1;
    new_word = random_word();
    send_status(new_word);
    ring_gap(14);
    ring_status = new_word;
    read_status(seen);
    checks++;
    if (seen !== new_word)
      fail("status transfer after the reset sweep");
  endtask

  // Both resets at minimum length, at every cycle of a write and a status transfer.
  task automatic sweep_both_resets();
    logic [15:0] address;
    logic [7:0]  new_value;
    logic [143:0] seen;
    logic [143:0] new_word;
    logic [255:0][7:0] defaults;
    int          first;
    logic [7:0]  command_out;
    logic [7:0]  data_out;
    defaults = reset_bank();
    status_timing = 1'b0;
    for (int offset = 0; offset <= 20; offset++) begin
      settle();
      address = random_config_address();
      new_value = stored_byte(address[7:0], 8'(next_random()));
      status_known = 1'b0;
      cfg_check = 1'b0;
      fork
        begin
          drive_packet(NODE, WRITE, address, new_value, first);
          collect_packet(first, command_out, data_out);
        end
        begin
          new_word = random_word();
          send_status(new_word);
        end
        begin
          repeat (offset)
            @(negedge ring_clk);
          fork
            ring_reset(8);
            pclk_reset(8);
          join
        end
      join
      wait_reset_end();
      ring_reset_model();
      pclk_reset_model();
      settle();
      resolve_register(address[7:0], defaults[address[7:0]], new_value, 1'b0);
      read_status(seen);
      checks++;
      if (seen !== new_word && seen !== '0)
        fail($sformatf("status word %036h after both resets at offset %0d", seen, offset));
      ring_status = seen;
      status_known = 1'b1;
      read_check(address);
    end
    status_timing = 1'b1;
  endtask

  task automatic final_check();
    logic [143:0] word;
    for (int i = 0; i < 85; i++)
      write_retry(i < 13 ? 16'(i + 1) : 16'(i - 13 + 16), 8'(next_random()));
    settle();
    pulse_boundary();
    for (int offset = 0; offset < 256; offset++)
      read_check(16'(offset));
    word = random_word();
    send_status(word);
    ring_gap(13);
    ring_status = word;
    for (int offset = 96; offset <= 113; offset++)
      read_check(16'(offset));
    test_palette();
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("ring_ps=%d", ring_ps));
    void'($value$plusargs("pclk_ps=%d", pclk_ps));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    bound_applies = pclk_ps * 11 <= ring_ps;
    $display("tb_ring: ring_clk %0d ps, pclk %0d ps, phase %0d ps, seed %0d", ring_ps, pclk_ps, phase_ps, seed);

    fork
      run_ring_clock();
      run_pclk();
    join_none

    // power-up with both resets asserted
    ring_reset_model();
    pclk_reset_model();
    power_up();
    palette_seen.delete();
    clears_seen = 0;
    cfg_check = 1'b1;

    $display("tb_ring: test_reset_values");
    test_reset_values();
    $display("tb_ring: test_forwarding");
    test_forwarding(300);
    $display("tb_ring: test_config_writes");
    test_config_writes();
    $display("tb_ring: test_odd_writes");
    test_odd_writes();
    $display("tb_ring: test_refusal");
    test_refusal();
    $display("tb_ring: test_spacing");
    test_spacing();
    $display("tb_ring: test_palette");
    test_palette();
    $display("tb_ring: test_status");
    test_status();
    $display("tb_ring: test_status_in_flight");
    test_status_in_flight();
    $display("tb_ring: test_boundary_race");
    test_boundary_race();
    $display("tb_ring: test_ring_reset_traffic");
    test_ring_reset_traffic();
    $display("tb_ring: test_first_cycle_after_ring_reset");
    test_first_cycle_after_ring_reset();
    $display("tb_ring: test_stale_acknowledge");
    test_stale_acknowledge();
    $display("tb_ring: test_status_after_pclk_reset");
    test_status_after_pclk_reset();
    $display("tb_ring: test_pclk_reset_alone");
    test_pclk_reset_alone();
    $display("tb_ring: sweep_ring_reset_write");
    sweep_ring_reset_write();
    $display("tb_ring: sweep_pclk_reset_write");
    sweep_pclk_reset_write();
    $display("tb_ring: sweep_status ring");
    sweep_status(1'b1);
    $display("tb_ring: sweep_status pclk");
    sweep_status(1'b0);
    $display("tb_ring: sweep_both_resets");
    sweep_both_resets();
    $display("tb_ring: final_check");
    final_check();
    settle();
    check_palette();

    $display("tb_ring: %0d checks, %0d refused writes, longest write handshake %0d ring cycles over %0d, longest status transfer %0d",
             checks, refusals, longest_write, handshakes_timed, longest_status);
    if (errors == 0 && handshakes_timed > 0)
      $display("tb_ring PASS");
    else
      $display("tb_ring FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("tb_ring FAIL: watchdog");
    $finish;
  end

endmodule
