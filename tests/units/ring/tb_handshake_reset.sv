`timescale 1ns/1ps

// Unit test of the write and status handshakes around resets and paused clocks.
module tb_handshake_reset;

  localparam string      BENCH = "tb_handshake_reset";
  localparam int         HISTORY = 4096;
  localparam int         ERROR_LIMIT = 100;
  localparam int         KIND_CONFIG = 1;
  localparam int         KIND_ENTRY = 2;
  localparam int         KIND_CLEAR = 3;

  // PARAMETERS OF THE RUN
  int      seed = 1;
  string   test = "all";
  int      stress_steps = 200;

  // CLOCKS
  // A paused clock rests low and restarts with a rising edge at once.
  int      ring_ps = 10000;
  int      pclk_ps = 909;
  bit      ring_running = 1'b0;
  bit      pclk_running = 1'b0;
  bit      ring_resting = 1'b1;
  bit      pclk_resting = 1'b1;

  // MODEL OF THE REGISTERS
  logic [23:0]       staging;
  bit                status_check = 1'b0;
  bit                write_check = 1'b0;   // off until both power-up resets end

  // ACCEPTED HANDSHAKE WRITES
  // Each is applied in order of acceptance. A pclk reset that enters while
  // one is in progress owes it to the reset pending copy.
  typedef struct {
    int          kind;
    logic [15:0] address;
    logic [7:0]  data;
    logic [41:0] entry;        // {palette, index, Y, Cb, Cr, alpha}
    int          first;        // ring cycle of byte 0
    realtime     accepted_at;
    bit          started;      // the ring side began its handshake
    bit          ended;        // the ring side saw the acknowledge, or a ring reset
    realtime     ended_at;
    int          applied;
    bit          may_lose;     // a ring reset came after the acceptance
    bit          may_repeat;   // a pclk reset came near the end of its handshake
    bit          may_double;   // applied once for a repeat of an equal write before it
    bit          owed;         // in progress at a pclk reset, not applied since
    realtime     owed_since;
    int          reset_edges;  // pclk edges from the end to the last pclk reset, -1 in progress
    bit          lost;
  } handshake_t;

  handshake_t  writes [int];
  int          write_count = 0;
  int          next_write = 0;       // oldest write neither applied nor lost
  int          last_applied = -1;
  int          running_write = -1;   // write whose handshake the ring side runs
  int          write_of_packet [int];

  // STATUS WORDS SENT
  logic [143:0] sent_word [int];
  bit           sent_must [int];     // sent with neither reset near, so it must arrive
  int           sent_count = 0;
  int           last_arrived = -1;
  realtime      last_arrived_at = 0;
  logic [143:0] shown_word = '0;
  logic [143:0] shown_history [HISTORY];

  // BOOKKEEPING
  realtime     ring_edge_time [HISTORY];
  realtime     last_ring_entry = -1.0;
  realtime     last_pclk_entry = -1.0;
  int          pclk_resets = 0;
  int          ring_resets = 0;
  int          owed_writes = 0;
  int          accepted_writes = 0;
  int          refused_writes = 0;
  int          lost_writes = 0;
  int          status_arrivals = 0;

`include "ring_bench_common.svh"

  // RANDOM RANGES
  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // REGISTER MAP
  function automatic bit is_entry(input logic [15:0] address);
    return address[15:12] == 4'h1 && address[1:0] == 2'd3;
  endfunction

  function automatic bit is_staging(input logic [15:0] address);
    if (address[15:12] == 4'h1)
      return address[1:0] != 2'd3;
    return address >= 16'h0080 && address <= 16'h0082;
  endfunction

  function automatic int handshake_kind(input logic [15:0] address);
    if (is_config(address))
      return KIND_CONFIG;
    if (is_entry(address))
      return KIND_ENTRY;
    if (address == 16'h0070)
      return KIND_CLEAR;
    return 0;
  endfunction

  // CLOCK GENERATORS
  task automatic run_clock(ref logic clock, ref bit running, ref bit resting, ref int period_ps);
    forever begin
      resting = 1'b1;
      wait (running);
      resting = 1'b0;
      clock = 1'b1;
      #(period_ps / 2000.0);
      clock = 1'b0;
      #(period_ps / 2000.0);
    end
  endtask

  // The clock completes its cycle and then rests low.
  task automatic pause_ring();
    ring_running = 1'b0;
    wait (ring_resting);
  endtask

  task automatic pause_pclk();
    pclk_running = 1'b0;
    wait (pclk_resting);
  endtask

  // One cycle of a resting ring clock.
  task automatic single_ring_cycle();
    ring_clk = 1'b1;
    #(ring_ps / 2000.0);
    ring_clk = 1'b0;
    #(ring_ps / 2000.0);
  endtask

  // RING MONITOR
  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_edge_time[ring_cycle % HISTORY] = $realtime;
    in_history[ring_cycle % HISTORY] = {ring_in_strobe, ring_in_data};
    reset_history[ring_cycle % HISTORY] = ring_rst !== 1'b0;
    shown_history[(ring_cycle - 1) % HISTORY] = u_ring.status_copy;
    if (ring_rst === 1'b1) begin
      last_ring_reset_cycle = ring_cycle;
      ring_bank = reset_bank();
      staging = '0;
    end
    check_forwarding();
    if (status_check && u_ring.status_copy !== shown_word)
      status_arrived(u_ring.status_copy, reset_history[(ring_cycle - 1) % HISTORY]);
  end

  // STATUS ARRIVALS
  // Words arrive whole and in the order sent. A word may be skipped only
  // when a reset came after its boundary.
  task automatic status_arrived(input logic [143:0] word, input bit in_reset);
    int found = -1;
    checks++;
    if (in_reset) begin
      if (word !== '0)
        fail($sformatf("status copy %036h in a cycle of ring reset", word));
      shown_word = word;
      return;
    end
    for (int j = last_arrived + 1; j < sent_count && found < 0; j++)
      if (sent_word[j] === word)
        found = j;
    if (found < 0) begin
      if (last_arrived >= 0 && word === sent_word[last_arrived] && last_ring_entry > last_arrived_at)
        fail($sformatf("status word %036h taken again after a ring reset cut its transfer", word));
      else
        fail($sformatf("status copy %036h is no word sent after the last one shown", word));
      shown_word = word;
      return;
    end
    for (int j = last_arrived + 1; j < found; j++)
      if (sent_must[j])
        fail($sformatf("status word %0d (%036h) skipped, word %0d arrived", j, sent_word[j], found));
    last_arrived = found;
    last_arrived_at = $realtime;
    shown_word = word;
    status_arrivals++;
  endtask

  // WRITE HANDSHAKE ON THE RING SIDE
  // The handshake runs from write_start until the ring side sees the
  // acknowledge. The node refuses a write exactly while one is in progress.
  always @(posedge u_ring.write_busy) begin
    if (!write_check) begin
      running_write = -1;
    end else if (!write_of_packet.exists(ring_cycle - 5)) begin
      fail("ring side began a handshake for no accepted write");
    end else begin
      running_write = write_of_packet[ring_cycle - 5];
      writes[running_write].started = 1'b1;
    end
  end

  always @(negedge u_ring.write_busy) begin
    if (running_write >= 0 && !writes[running_write].ended) begin
      writes[running_write].ended = 1'b1;
      writes[running_write].ended_at = $realtime;
    end
    running_write = -1;
  end

  // RESET ENTRIES
  // A ring reset may lose every write accepted before it. A pclk reset
  // owes the reset pending copy each write in progress as it enters.
  always @(posedge ring_rst) begin
    last_ring_entry = $realtime;
    ring_resets++;
    for (int j = 0; j < write_count; j++) begin
      if (writes[j].accepted_at <= $realtime) begin
        writes[j].may_lose = 1'b1;
        writes[j].owed = 1'b0;
        if (!writes[j].ended) begin
          writes[j].ended = 1'b1;
          writes[j].ended_at = $realtime;
        end
      end
    end
    for (int j = last_arrived + 1; j < sent_count; j++)
      sent_must[j] = 1'b0;
  end

  always @(posedge prst) begin
    int edges;
    last_pclk_entry = $realtime;
    pclk_resets++;
    for (int j = last_applied < 0 ? 0 : last_applied; j < write_count; j++) begin
      if (writes[j].lost || writes[j].accepted_at > $realtime)
        continue;
      if (!writes[j].ended || writes[j].ended_at > $realtime) begin
        writes[j].reset_edges = -1;
        if (writes[j].applied > 0) begin
          writes[j].owed = 1'b1;
          writes[j].owed_since = $realtime;
          owed_writes++;
        end
        writes[j].may_repeat = 1'b1;
      end else begin
        edges = pclk_edges_since(writes[j].ended_at);
        writes[j].reset_edges = edges;
        if (edges < 3)
          writes[j].may_repeat = 1'b1;
      end
    end
    for (int j = last_arrived + 1; j < sent_count; j++)
      sent_must[j] = 1'b0;
  end

  // WRITES SEEN ON THE PCLK SIDE
  // A write is due once the ring side has begun its handshake. Where two
  // due writes carry the same value, the one that no ring reset cut is
  // taken first. A pclk reset allows one more application of a write near
  // the end of its handshake. When the next due write carries the same
  // value, the repeat cannot be told from that write, so the next write
  // is credited and may then be seen once more.
  function automatic bit same_write(input int index, input int kind, input logic [15:0] address, input logic [7:0] data,
                                    input logic [41:0] entry);
    if (writes[index].kind != kind)
      return 1'b0;
    if (kind == KIND_CONFIG)
      return writes[index].address === address && stored_byte(address[7:0], writes[index].data) === stored_byte(address[7:0], data);
    if (kind == KIND_ENTRY)
      return writes[index].entry === entry;
    return 1'b1;
  endfunction

  // A palette write or clear seen at the first edge of a pclk reset is
  // still owed when its handshake was in progress as the reset entered.
  task automatic applied(input int index, input bit in_reset);
    writes[index].applied++;
    if (in_reset && !writes[index].may_lose && writes[index].reset_edges == -1) begin
      writes[index].owed = 1'b1;
      writes[index].owed_since = $realtime;
      writes[index].may_repeat = 1'b1;
    end else begin
      writes[index].owed = 1'b0;
    end
    if (writes[index].kind == KIND_CONFIG)
      pending_bank[writes[index].address[7:0]] = stored_byte(writes[index].address[7:0], writes[index].data);
  endtask

  task automatic write_seen(input int kind, input logic [15:0] address, input logic [7:0] data, input logic [41:0] entry,
                            input bit in_reset);
    int found = -1;
    string what;
    checks++;
    what = kind == KIND_ENTRY ? $sformatf("palette write %011h", entry)
         : kind == KIND_CLEAR ? "SYNC_ERRORS clear" : $sformatf("write of %02h to %04h", data, address);
    for (int j = next_write; j < write_count && found < 0; j++)
      if (!writes[j].lost && !writes[j].may_lose && writes[j].started && same_write(j, kind, address, data, entry))
        found = j;
    for (int j = next_write; j < write_count && found < 0; j++)
      if (!writes[j].lost && writes[j].started && same_write(j, kind, address, data, entry))
        found = j;
    if (last_applied >= 0 && same_write(last_applied, kind, address, data, entry)
        && (writes[last_applied].owed || (writes[last_applied].may_repeat && found < 0))) begin
      if (!writes[last_applied].owed || last_pclk_entry <= writes[last_applied].owed_since)
        writes[last_applied].may_repeat = 1'b0;
      applied(last_applied, in_reset);
      return;
    end
    if (last_applied >= 0 && same_write(last_applied, kind, address, data, entry) && writes[last_applied].may_repeat) begin
      writes[last_applied].may_repeat = 1'b0;
      writes[found].may_double = 1'b1;
    end
    if (found < 0 && last_applied >= 0 && same_write(last_applied, kind, address, data, entry)
        && writes[last_applied].may_double) begin
      writes[last_applied].may_double = 1'b0;
      applied(last_applied, in_reset);
      return;
    end
    if (found < 0) begin
      if (last_applied >= 0 && same_write(last_applied, kind, address, data, entry))
        fail($sformatf("%s applied again with no pclk reset near the end of its handshake", what));
      else
        fail($sformatf("%s on the pclk side matches no accepted write that is due", what));
      return;
    end
    for (int j = next_write; j < found; j++) begin
      if (writes[j].lost)
        continue;
      if (!writes[j].may_lose)
        fail($sformatf("accepted write of %02h to %04h lost with no ring reset after it (%s came next)",
                       writes[j].data, writes[j].address, what));
      writes[j].lost = 1'b1;
      lost_writes++;
    end
    if (last_applied >= 0 && writes[last_applied].owed)
      fail($sformatf("write of %02h to %04h in progress at the pclk reset at %0.3f ns not applied after it (%s came next)",
                     writes[last_applied].data, writes[last_applied].address, writes[last_applied].owed_since, what));
    if (last_applied >= 0)
      writes[last_applied].owed = 1'b0;
    last_applied = found;
    next_write = found + 1;
    applied(found, in_reset);
  endtask

  // PCLK MONITOR
  // The model's copies follow the resets, the boundaries and the writes
  // that the pclk side applies. The active copy is compared at every edge.
  always @(posedge pclk) begin
    pclk_cycle++;
    pclk_edge_time[pclk_cycle % 16] = $realtime;
    if (prst === 1'b1) begin
      pending_bank = reset_bank();
      active_bank = reset_bank();
    end else begin
      if (boundary === 1'b1)
        active_bank = pending_bank;
      if (write_check && u_config.u_pending.write_enable === 1'b1 && is_config(u_config.u_pending.write_address))
        write_seen(KIND_CONFIG, u_config.u_pending.write_address, u_config.u_pending.write_data, '0, 1'b0);
    end
    if (write_check && pal_we === 1'b1)
      write_seen(KIND_ENTRY, '0, '0, {pal_sel, pal_addr, pal_wdata}, prst === 1'b1);
    if (write_check && sync_clear === 1'b1)
      write_seen(KIND_CLEAR, 16'h0070, '0, '0, prst === 1'b1);
  end

  always @(negedge pclk) begin
    check_configuration();
  end

  // PACKETS
  // A packet's done bit is decided at the edge that takes byte 1 out of
  // stage 1, and it is on ring_out before byte 4 comes in.
  task automatic packet_outcome(input logic [7:0] destination, input logic [7:0] command, input logic [15:0] address,
                                input logic [7:0] data, input int first);
    bit served;
    int kind;
    bit in_progress = 1'b0;
    served = destination == NODE && !command[0] && out_history[(first + 1) % HISTORY][0] === 1'b1;
    if (destination != NODE || command[0] || !command[7])
      return;
    for (int j = 0; j < write_count; j++)
      if (writes[j].accepted_at < ring_edge_time[(first + 1) % HISTORY]
          && (!writes[j].ended || writes[j].ended_at > ring_edge_time[(first + 1) % HISTORY]))
        in_progress = 1'b1;
    checks++;
    if (!served) begin
      if (last_ring_reset_cycle < first - 1 && !in_progress)
        fail($sformatf("write of %02h to %04h refused with no handshake in progress", data, address));
      refused_writes++;
      return;
    end
    if (in_progress)
      fail($sformatf("write of %02h to %04h accepted while a handshake was in progress", data, address));
    accepted_writes++;
    kind = handshake_kind(address);
    if (last_ring_reset_cycle < first + 3) begin
      if (is_config(address))
        ring_bank[address[7:0]] = stored_byte(address[7:0], data);
      if (is_staging(address))
        staging[8 * (2 - int'(address[1:0])) +: 8] = data;
    end
    if (kind != 0) begin
      writes[write_count] = '{kind: kind, address: address, data: data,
                              entry: {address[11:10], address[9:2], staging, data}, first: first,
                              accepted_at: ring_edge_time[(first + 2) % HISTORY], started: 1'b0, ended: 1'b0, ended_at: 0.0,
                              applied: 0, may_lose: 1'b0, may_repeat: 1'b0, may_double: 1'b0, owed: 1'b0, owed_since: 0.0,
                              reset_edges: -2, lost: 1'b0};
      if (last_ring_entry >= writes[write_count].accepted_at) begin
        writes[write_count].may_lose = 1'b1;
        writes[write_count].ended = 1'b1;
        writes[write_count].ended_at = last_ring_entry;
      end
      if (last_pclk_entry >= writes[write_count].accepted_at) begin
        writes[write_count].reset_edges = -1;
        writes[write_count].may_repeat = 1'b1;
      end
      write_of_packet[first] = write_count;
      write_count++;
    end
  endtask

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
      if (k == 4)
        packet_outcome(destination, command, address, data, first);
      ring_in_strobe = 1'b1;
      ring_in_data = bytes[k];
      if (k == 0) begin
        first = ring_cycle + 1;
        if (destination == NODE && !command[0]) begin
          may_differ[first + 1] = 1'b1;
          may_differ[first + 4] = 1'b1;
        end
      end
    end
    ring_gap(1);
  endtask

  // The value a read placed at the byte-4 cycle of packet first must have.
  function automatic logic [7:0] expected_read(input logic [15:0] address, input int first);
    logic [7:0]   offset = address[7:0];
    logic [143:0] shown = shown_history[(first + 4) % HISTORY];
    if (address[15:8] != 8'h00)
      return 8'h00;
    if (offset >= 8'h60 && offset <= 8'h6F)
      return shown[64*offset[0] + 8*offset[3:1] +: 8];
    if (offset == 8'h70)
      return shown[135:128];
    if (offset == 8'h71)
      return shown[143:136];
    if (offset >= 8'h80 && offset <= 8'h82)
      return staging[8 * (2 - int'(offset[1:0])) +: 8];
    return ring_bank[offset];
  endfunction

  // Reads check only when no ring reset came near the packet.
  task automatic ring_read(input logic [15:0] address, output logic [7:0] value);
    int         first;
    logic [7:0] command_out;
    logic [7:0] expected;
    drive_packet(NODE, READ, address, 8'(next_random()), first);
    collect_packet(first, command_out, value);
    expected = expected_read(address, first);
    if (last_ring_reset_cycle < first - 1) begin
      expect_byte(command_out, 8'h01, $sformatf("command byte of a read of %04h", address));
      expect_byte(value, expected, $sformatf("read of %04h", address));
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [7:0] data, output bit accepted);
    int         first;
    logic [7:0] command_out;
    logic [7:0] data_out;
    drive_packet(NODE, WRITE, address, data, first);
    collect_packet(first, command_out, data_out);
    if (last_ring_reset_cycle < first - 1) begin
      expect_byte(data_out, data, "data byte of a write");
      checks++;
      if (command_out[7:1] !== WRITE[7:1])
        fail($sformatf("command byte of a write left as %02h", command_out));
    end
    accepted = command_out[0] === 1'b1;
  endtask

  task automatic read_status(output logic [143:0] word);
    logic [7:0] value;
    for (int r = 0; r < 8; r++) begin
      ring_read(16'h0060 + 16'(2*r), value);
      word[8*r +: 8] = value;
      ring_read(16'h0061 + 16'(2*r), value);
      word[64 + 8*r +: 8] = value;
    end
    ring_read(16'h0070, value);
    word[135:128] = value;
    ring_read(16'h0071, value);
    word[143:136] = value;
  endtask

  // PCLK SIDE STIMULUS
  task automatic pulse_boundary();
    @(negedge pclk);
    boundary = 1'b1;
    @(negedge pclk);
    boundary = 1'b0;
  endtask

  // Depth and placement stay as sent until the next word, as from the tracker.
  task automatic send_status(input logic [143:0] word);
    @(negedge pclk);
    send_status_now(word);
  endtask

  task automatic send_status_now(input logic [143:0] word);
    status_depth = word[63:0];
    status_place = word[127:64];
    sync_errors = word[135:128];
    frame_count = word[143:136];
    status_send = 1'b1;
    sent_word[sent_count] = word;
    sent_must[sent_count] = prst !== 1'b1 && ring_rst !== 1'b1;
    sent_count++;
    @(negedge pclk);
    status_send = 1'b0;
  endtask

  // RESETS
  // At least 8 + extra ring_clk cycles and 4 pclk periods.
  task automatic ring_reset(input int extra);
    realtime start;
    int      count = 0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    start = $realtime;
    while (count < 8 + extra || $realtime - start < 4.0 * pclk_ps / 1000.0) begin
      @(negedge ring_clk);
      count++;
    end
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_reset_end();
    while (ring_rst !== 1'b0 || prst !== 1'b0 || ring_rst_n !== 1'b1 || prst_n !== 1'b1)
      @(negedge ring_clk);
  endtask

  // Waits until neither handshake is busy, then a few cycles of each clock
  // for a write that the pclk side owes after a reset.
  task automatic settle();
    int waited = 0;
    wait_reset_end();
    while ((u_ring.write_busy || write_ack || write_req || status_req || u_config.status_release
            || u_config.status_waiting || status_ack) && waited < 4000) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= 4000)
      fail("handshakes did not settle");
    ring_gap(3);
    repeat (6)
      @(negedge pclk);
  endtask

  // Every accepted write applied or lost to a ring reset, none owed.
  task automatic check_writes(input string when);
    checks++;
    for (int j = next_write; j < write_count; j++) begin
      if (writes[j].lost)
        continue;
      if (writes[j].applied == 0 && !writes[j].may_lose)
        fail($sformatf("%s: accepted write of %02h to %04h never applied", when, writes[j].data, writes[j].address));
      if (writes[j].applied == 0) begin
        writes[j].lost = 1'b1;
        lost_writes++;
      end
    end
    if (last_applied >= 0 && writes[last_applied].owed) begin
      fail($sformatf("%s: write of %02h to %04h in progress at the pclk reset at %0.3f ns not applied after it",
                     when, writes[last_applied].data, writes[last_applied].address, writes[last_applied].owed_since));
      writes[last_applied].owed = 1'b0;
    end
    next_write = write_count;
  endtask

  // Every word that must arrive has arrived, and the last one is shown.
  task automatic check_status(input string when);
    logic [143:0] seen;
    checks++;
    for (int j = last_arrived + 1; j < sent_count; j++)
      if (sent_must[j])
        fail($sformatf("%s: status word %0d (%036h) never arrived", when, j, sent_word[j]));
    read_status(seen);
  endtask

  // TESTS
  // Both clocks restart from rest, pclk phase_ps after ring_clk.
  task automatic set_clocks(input int new_ring_ps, input int new_pclk_ps, input int phase_ps);
    settle();
    pause_ring();
    pause_pclk();
    ring_ps = new_ring_ps;
    pclk_ps = new_pclk_ps;
    #1;
    ring_running = 1'b1;
    #(phase_ps / 1000.0);
    pclk_running = 1'b1;
    ring_gap(2);
  endtask

  // The active copy after a boundary, with register offset either old or new.
  task automatic expect_register(input logic [7:0] offset, input logic [7:0] old_value, input logic [7:0] new_value,
                                 input bit may_be_old, input string what);
    settle();
    pulse_boundary();
    @(negedge pclk);
    checks++;
    if (active_bank[offset] !== new_value && !(may_be_old && active_bank[offset] === old_value))
      fail($sformatf("%s: register %02h is %02h, expected %02h%s", what, offset, active_bank[offset], new_value,
                     may_be_old ? $sformatf(" or %02h", old_value) : ""));
  endtask

  // A pclk reset entering at each pclk cycle from the first byte of a write
  // to CONTROL until well after its handshake. The reference is the ring
  // side's own view: the write must land when the reset entered before the
  // ring side saw the acknowledge (the node refused writes until then), it
  // may land when the handshake ended less than 3 pclk cycles before, and
  // it is lost with the pending copy when the handshake ended earlier.
  task automatic sweep_write_at_pclk_reset(input int new_ring_ps, input int new_pclk_ps, input int phase_ps);
    int      index;
    int      limit;
    int      must_land = 0;
    int      must_lose = 0;
    int      either = 0;
    int      wrong = 0;
    bit      accepted;
    realtime entry;
    set_clocks(new_ring_ps, new_pclk_ps, phase_ps);
    limit = 16 * ring_ps / pclk_ps;
    for (int offset = 0; offset <= limit; offset++) begin
      settle();
      index = write_count;
      fork
        ring_write(16'h0001, 8'h01, accepted);
        begin
          @(negedge ring_clk);
          @(posedge ring_clk);
          repeat (offset)
            @(posedge pclk);
          pclk_reset(8);
        end
      join
      entry = last_pclk_entry;
      checks++;
      if (!accepted || write_count != index + 1) begin
        fail("write of CONTROL to an idle node refused");
        continue;
      end
      expect_register(8'h01, 8'h00, 8'h01, 1'b1, "CONTROL after a pclk reset");
      checks++;
      if (writes[index].accepted_at > entry || writes[index].reset_edges == -1) begin
        must_land++;
        if (cfg_layout !== 1'b1)
          wrong++;
        if (cfg_layout !== 1'b1 && wrong <= 3)
          fail($sformatf("write of CONTROL lost: pclk %0d ps, pclk reset entered at %0.3f ns, %0.1f ring cycles after byte 0, with the handshake in progress (the node refused writes until %0.3f ns)",
                         pclk_ps, entry, (entry - ring_edge_time[writes[index].first % HISTORY]) * 1000.0 / ring_ps,
                         writes[index].ended_at));
      end else if (writes[index].reset_edges < 3) begin
        either++;
      end else begin
        must_lose++;
        if (cfg_layout !== 1'b0)
          wrong++;
        if (cfg_layout !== 1'b0 && wrong <= 3)
          fail($sformatf("write of CONTROL kept: pclk reset entered at %0.3f ns, %0d pclk edges after the handshake ended",
                         entry, writes[index].reset_edges));
      end
    end
    $display("tb_handshake_reset: pclk %0d ps: %0d resets in a handshake, %0d within 3 pclk cycles of its end, %0d after",
             pclk_ps, must_land, either, must_lose);
    checks++;
    if (wrong > 3)
      fail($sformatf("pclk %0d ps: CONTROL wrong after %0d of %0d pclk resets, 3 shown", pclk_ps, wrong, limit + 1));
    checks++;
    if (must_land == 0 || must_lose == 0)
      fail("the sweep did not reach both sides of the end of the handshake");
  endtask

  // Status words that the sweeps below recognise.
  function automatic logic [143:0] status_pattern(input logic [7:0] frames, input logic [7:0] place, input logic [7:0] depth);
    return {frames, 8'h00, {8{place}}, {8{depth}}};
  endfunction

  task automatic expect_status(input logic [143:0] word, input string what);
    logic [143:0] seen;
    read_status(seen);
    checks++;
    if (seen !== word)
      fail($sformatf("%s: status %036h, expected %036h", what, seen, word));
  endtask

  // PLACE(0) and FRAME_COUNT read 30 ring cycles after the new word, the
  // whole word 200 ring cycles after it.
  task automatic expect_new_word(input logic [143:0] word, input string what);
    logic [7:0] value;
    int         start;
    start = ring_cycle;
    while (ring_cycle < start + 30)
      @(negedge ring_clk);
    ring_read(16'h0061, value);
    expect_byte(value, word[71:64], $sformatf("%s: PLACE(0)", what));
    ring_read(16'h0071, value);
    expect_byte(value, word[143:136], $sformatf("%s: FRAME_COUNT", what));
    while (ring_cycle < start + 200)
      @(negedge ring_clk);
    expect_status(word, what);
  endtask

  // First boundary after a pclk reset (PLACE 0x30), sent while ring_clk is
  // held low, with one or two ring edges in the pause; prst_n low for 8
  // cycles; the next boundary's word sent in the first cycle after the
  // reset; ring_clk restarting half_cycles half pclk cycles after prst_n
  // rises, which is two cycles before the domain leaves reset.
  task automatic status_after_paused_reset(input int edges, input int half_cycles);
    logic [143:0] word_before;
    logic [143:0] word_first;
    logic [143:0] word_new;
    string        what;
    what = $sformatf("paused ring_clk, %0d edges, restart %0.1f pclk cycles after prst_n rose", edges, half_cycles / 2.0);
    word_before = status_pattern(8'h05, 8'h20, 8'(next_random()));
    word_first = status_pattern(8'h01, 8'h30, 8'(next_random()));
    word_new = status_pattern(8'h01, 8'h00, 8'(next_random()));
    settle();
    send_status(word_before);
    settle();
    pclk_reset(8);
    settle();
    pause_ring();
    send_status(word_first);
    repeat (3)
      @(negedge pclk);
    repeat (edges)
      single_ring_cycle();
    fork
      begin
        pclk_reset(8);
        #(half_cycles * pclk_ps / 2000.0);
        ring_running = 1'b1;
      end
      begin
        @(negedge prst);
        send_status(word_new);
      end
    join
    expect_new_word(word_new, what);
  endtask

  // The same with ring_clk running, prst_n falling delay pclk cycles after
  // status_send rises for the first word.
  task automatic status_after_running_reset(input int delay);
    logic [143:0] word_first;
    logic [143:0] word_new;
    string        what;
    what = $sformatf("ring_clk %0d ps, prst_n falling %0d pclk cycles after status_send", ring_ps, delay);
    word_first = status_pattern(8'h01, 8'h30, 8'(next_random()));
    word_new = status_pattern(8'h01, 8'h00, 8'(next_random()));
    settle();
    pclk_reset(8);
    settle();
    fork
      send_status(word_first);
      begin
        @(negedge pclk);
        repeat (delay)
          @(negedge pclk);
        prst_n = 1'b0;
        repeat (8)
          @(negedge pclk);
        prst_n = 1'b1;
      end
    join
    @(negedge prst);
    send_status(word_new);
    expect_new_word(word_new, what);
  endtask

  task automatic sweep_status_at_pclk_reset();
    set_clocks(10000, 909, 3300);
    for (int edges = 1; edges <= 2; edges++)
      for (int half_cycles = 0; half_cycles <= 34; half_cycles++)
        status_after_paused_reset(edges, half_cycles);
    for (int phase = 0; phase < 3; phase++) begin
      set_clocks(12500, 909, 1700 + 4100 * phase);
      for (int delay = 0; delay <= 60; delay++)
        status_after_running_reset(delay);
    end
  endtask

  // pclk at 148 ns: a ring reset of the minimum length (4 pclk cycles)
  // entering at each ring cycle across a configuration write, and a second
  // write whose packet starts in the first ring cycle after the reset. The
  // first may land or be lost, the second must land and stay.
  task automatic sweep_write_at_ring_reset();
    logic [15:0] address_first;
    logic [15:0] address_second;
    logic [7:0]  old_first;
    logic [7:0]  old_second;
    logic [7:0]  value_first;
    logic [7:0]  value_second;
    int          first;
    bit          accepted_first;
    bit          accepted_second;
    logic [7:0]  command_out;
    logic [7:0]  data_out;
    set_clocks(10000, 148000, 2500);
    for (int offset = 0; offset <= 70; offset++) begin
      settle();
      address_first = random_config_address();
      address_second = address_first;
      while (offset % 2 == 1 && address_second == address_first)
        address_second = random_config_address();
      old_first = pending_bank[address_first[7:0]];
      old_second = pending_bank[address_second[7:0]];
      value_first = stored_byte(address_first[7:0], ~old_first);
      value_second = stored_byte(address_second[7:0], ~old_second);
      if (address_second == address_first)
        value_second = stored_byte(address_second[7:0], value_first ^ 8'h01);
      fork
        ring_write(address_first, value_first, accepted_first);
        begin
          @(negedge ring_clk);
          @(posedge ring_clk);
          repeat (offset)
            @(posedge ring_clk);
          ring_reset(0);
          ring_gap(1);
          drive_packet(NODE, WRITE, address_second, value_second, first);
          collect_packet(first, command_out, data_out);
          accepted_second = command_out[0] === 1'b1;
        end
      join
      checks++;
      if (last_ring_reset_cycle != first - 1)
        fail($sformatf("test setup: byte 0 at cycle %0d, last reset edge at %0d", first, last_ring_reset_cycle));
      checks++;
      if (!accepted_second)
        fail($sformatf("write in the first cycle after a ring reset refused (reset %0d cycles after the first write)", offset));
      if (address_second == address_first) begin
        expect_register(address_second[7:0], 8'h00, value_second, 1'b0, "second write after a ring reset");
      end else begin
        expect_register(address_second[7:0], 8'h00, value_second, 1'b0, "second write after a ring reset");
        expect_register(address_first[7:0], old_first, value_first, 1'b1, "write cut by a ring reset");
      end
      check_writes($sformatf("ring reset %0d cycles into a write", offset));
    end
  endtask

  // STRESS
  // Random clock periods, pauses of either clock, resets of either side at
  // the minimum length or longer, and random traffic from both sides. The
  // monitors above check every write, palette write and status word.
  bit stress_stop = 1'b0;

  task automatic stress_periods();
    int choice = random_below(4);
    ring_ps = random_between(3100, 25000);
    if (choice < 2)
      pclk_ps = random_between(700, 1500);
    else if (choice == 2)
      pclk_ps = random_between(1500, 15000);
    else begin
      // a ring reset of 8 ring cycles and one of 4 pclk cycles are then equal
      ring_ps = random_between(3100, 7500);
      pclk_ps = 2 * ring_ps + random_between(-ring_ps / 10, ring_ps / 10);
    end
  endtask

  task automatic stress_ring_traffic();
    int          first;
    logic [7:0]  command_out;
    logic [7:0]  data_out;
    logic [7:0]  value;
    bit          accepted;
    int          choice;
    while (!stress_stop) begin
      choice = random_below(100);
      if (choice < 30)
        ring_write(random_config_address(), 8'(next_random()), accepted);
      else if (choice < 38)
        ring_write(random_below(2) != 0 ? 16'h0080 + 16'(random_below(3)) : 16'h1000 + 16'(4 * random_below(1024) + random_below(3)),
                   8'(next_random()), accepted);
      else if (choice < 48)
        ring_write(16'h1003 + 16'(4 * random_below(1024)), 8'(next_random()), accepted);
      else if (choice < 52)
        ring_write(16'h0070, 8'(next_random()), accepted);
      else if (choice < 56)
        ring_write(random_below(2) != 0 ? 16'h0000 : 16'h0058 + 16'(random_below(24)), 8'(next_random()), accepted);
      else if (choice < 72)
        ring_read(16'h0060 + 16'(random_below(18)), value);
      else if (choice < 82)
        ring_read(random_below(2) != 0 ? random_config_address() : 16'h0080 + 16'(random_below(3)), value);
      else if (choice < 90) begin
        drive_packet(8'h52, random_below(2) != 0 ? WRITE : READ, 16'(next_random()), 8'(next_random()), first);
        collect_packet(first, command_out, data_out);
      end else
        ring_gap(random_between(1, 8));
    end
  endtask

  // Half the pclk resets are followed at once by a status word.
  task automatic stress_pclk_traffic();
    int   cycles;
    bit   reset_end;
    logic reset_before = 1'b0;
    while (!stress_stop) begin
      cycles = random_between(5, 200);
      reset_end = 1'b0;
      while (cycles > 0 && !reset_end) begin
        @(negedge pclk);
        cycles--;
        reset_end = reset_before === 1'b1 && prst === 1'b0 && random_below(2) == 0;
        reset_before = prst;
      end
      if (reset_end && !stress_stop && u_config.status_waiting !== 1'b1) begin
        send_status_now(random_word());
      end else if (prst === 1'b0 && !stress_stop && u_config.status_waiting !== 1'b1) begin
        case (random_below(3))
          0: pulse_boundary();
          1: send_status(random_word());
          default: begin
            fork
              pulse_boundary();
              send_status(random_word());
            join
          end
        endcase
      end
    end
  endtask

  // Both domains out of reset, then a few cycles of each clock.
  task automatic stress_guard();
    while (ring_rst !== 1'b0 || prst !== 1'b0)
      @(negedge ring_clk);
    repeat (4)
      @(negedge ring_clk);
    repeat (4)
      @(negedge pclk);
  endtask

  task automatic stress_step();
    int extra;
    case (random_below(11))
      0: stress_periods();
      1: begin
        pause_ring();
        if (random_below(2) != 0) begin
          repeat (random_between(1, 40))
            @(negedge pclk);
          repeat (random_between(1, 2))
            single_ring_cycle();
        end
        if (random_below(2) != 0) begin
          repeat (random_between(0, 30))
            @(negedge pclk);
          pclk_reset(8 + (random_below(3) == 0 ? random_below(20) : 0));
          repeat (random_between(0, 20))
            @(negedge pclk);
        end else begin
          #(random_between(1, 60) * ring_ps / 1000.0);
        end
        ring_running = 1'b1;
      end
      2: begin
        pause_pclk();
        #(random_between(1, 60) * ring_ps / 1000.0);
        pclk_running = 1'b1;
        stress_guard();
      end
      3, 4: begin
        pclk_reset(8 + (random_below(3) == 0 ? random_below(20) : 0));
        stress_guard();
      end
      5, 6: begin
        ring_reset(random_below(3) == 0 ? random_below(20) : 0);
        stress_guard();
      end
      7: begin
        extra = random_below(20);
        fork
          ring_reset(random_below(3) == 0 ? random_below(20) : 0);
          begin
            if (random_below(2) != 0)
              repeat (extra)
                @(negedge ring_clk);
            else
              repeat (extra)
                @(negedge pclk);
            pclk_reset(8 + (random_below(3) == 0 ? random_below(20) : 0));
          end
        join
        stress_guard();
      end
      default:
        #(random_between(5, 100) * ring_ps / 1000.0);
    endcase
  endtask

  task automatic stress(input int steps);
    logic [143:0] word;
    $display("tb_handshake_reset: stress, seed %0d, %0d steps", seed, steps);
    stress_stop = 1'b0;
    fork
      stress_ring_traffic();
      stress_pclk_traffic();
      begin
        for (int step = 0; step < steps; step++)
          stress_step();
        stress_stop = 1'b1;
      end
    join
    ring_running = 1'b1;
    pclk_running = 1'b1;
    settle();
    check_writes("after the stress");
    pulse_boundary();
    for (int offset = 0; offset < 128; offset += 1 + random_below(4)) begin
      logic [7:0] value;
      ring_read(16'(offset), value);
    end
    word = random_word();
    send_status(word);
    settle();
    check_status("after the stress");
    checks++;
    if (shown_word !== word)
      fail("last status word of the stress not shown");
    checks++;
    if (accepted_writes == 0 || refused_writes == 0 || status_arrivals == 0 || pclk_resets < 2 || ring_resets < 2)
      fail("the stress did not reach every kind of event");
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("stress_steps=%d", stress_steps));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    $display("tb_handshake_reset: seed %0d, test %s, stress steps %0d", seed, test, stress_steps);

    fork
      run_clock(ring_clk, ring_running, ring_resting, ring_ps);
      run_clock(pclk, pclk_running, pclk_resting, pclk_ps);
    join_none
    ring_running = 1'b1;
    #3.3;
    pclk_running = 1'b1;

    // power-up with both resets asserted
    power_up();
    ring_bank = reset_bank();
    staging = '0;
    pending_bank = reset_bank();
    active_bank = reset_bank();
    shown_word = u_ring.status_copy;
    status_check = 1'b1;
    cfg_check = 1'b1;
    write_check = 1'b1;

    if (test == "all" || test == "sweep_write_at_pclk_reset") begin
      $display("tb_handshake_reset: sweep_write_at_pclk_reset");
      sweep_write_at_pclk_reset(10000, 909, 3300);
      sweep_write_at_pclk_reset(10000, 1000, 0);
      sweep_write_at_pclk_reset(10000, 1000, 400);
    end
    if (test == "all" || test == "sweep_status_at_pclk_reset") begin
      $display("tb_handshake_reset: sweep_status_at_pclk_reset");
      sweep_status_at_pclk_reset();
    end
    if (test == "all" || test == "sweep_write_at_ring_reset") begin
      $display("tb_handshake_reset: sweep_write_at_ring_reset");
      sweep_write_at_ring_reset();
    end
    if ((test == "all" || test == "stress") && stress_steps > 0) begin
      stress_periods();
      stress(stress_steps);
    end
    settle();
    check_writes("at the end");
    check_status("at the end");

    $display("tb_handshake_reset: %0d checks, %0d writes accepted, %0d refused, %0d lost to ring resets, %0d owed after pclk resets, %0d status words arrived, %0d pclk resets, %0d ring resets",
             checks, accepted_writes, refused_writes, lost_writes, owed_writes, status_arrivals, pclk_resets, ring_resets);
    if (errors == 0 && checks > 0)
      $display("tb_handshake_reset PASS");
    else
      $display("tb_handshake_reset FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    $display("tb_handshake_reset FAIL: watchdog");
    $finish;
  end

endmodule
