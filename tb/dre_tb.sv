module dre_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int DMA_WORDS      = 32768;
  localparam int MAC_WORDS      = 65536;
  localparam int PACKET_WORDS   = 16384;
  localparam int BLOCK_WORDS    = 4096;
  localparam int MATCH_WINDOW   = 96;    // packets past the head whose time match is tracked
  localparam int CONTEXT_MARGIN = 256;   // cycles from a context update to that packet's first beat
  localparam int WRITE_SLOTS    = 256;
  localparam int ERROR_LIMIT    = 20;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_EXPECTED_SEQ = 12'h008;
  localparam logic [11:0] ADDR_COMMAND      = 12'h00C;
  localparam logic [11:0] ADDR_COUNT_BLOCKS = 12'h020;
  localparam logic [11:0] ADDR_COUNT_LENGTH_ERRORS = 12'h02C;
  localparam logic [11:0] ADDR_COUNT_LOST   = 12'h034;
  localparam logic [11:0] ADDR_COUNT_PACKETS = 12'h038;
  localparam logic [11:0] ADDR_COUNT_OVERRUN = 12'h03C;
  localparam logic [11:0] ADDR_COUNT_RECORD_ERRORS = 12'h040;
  localparam logic [11:0] ADDR_CTX_FLOW     = 12'h100;
  localparam logic [11:0] ADDR_CTX_COMMAND  = 12'h104;
  localparam logic [11:0] ADDR_CTX_DATA     = 12'h120;
  localparam logic [31:0] ID_VALUE          = 32'h44524501;

  localparam int COUNTERS = 9;
  localparam logic [11:0] COUNTER_ADDRESS [COUNTERS] = '{
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040};
  localparam string COUNTER_NAME [COUNTERS] = '{
    "COUNT_BLOCKS", "COUNT_CRC_ERRORS", "COUNT_OFFSET_ERRORS", "COUNT_LENGTH_ERRORS",
    "COUNT_STALE", "COUNT_LOST", "COUNT_PACKETS", "COUNT_OVERRUN", "COUNT_RECORD_ERRORS"};

  // driver modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_LOW    = 3;
  localparam int READY_FROM   = 4;    // low until the edge mac_ready_from, then high
  localparam int REPLAY_AHEAD = 0;
  localparam int REPLAY_HELD  = 1;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [511:0] dma_tdata = '0;
  logic [63:0]  dma_tkeep = '0;
  logic         dma_tlast = 1'b0;
  logic [1:0]   dma_tdest = '0;
  logic         dma_tvalid = 1'b0;
  logic         dma_tready;
  logic [3:0]   dma_lane_ready;
  logic [511:0] mac_tdata;
  logic [63:0]  mac_tkeep;
  logic         mac_tlast;
  logic         mac_tuser;
  logic         mac_tvalid;
  logic         mac_tready = 1'b1;
  logic [63:0]  replay_time = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  dre_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .dma_tdata      (dma_tdata),
    .dma_tkeep      (dma_tkeep),
    .dma_tlast      (dma_tlast),
    .dma_tdest      (dma_tdest),
    .dma_tvalid     (dma_tvalid),
    .dma_tready     (dma_tready),
    .dma_lane_ready (dma_lane_ready),
    .mac_tdata      (mac_tdata),
    .mac_tkeep      (mac_tkeep),
    .mac_tlast      (mac_tlast),
    .mac_tuser      (mac_tuser),
    .mac_tvalid     (mac_tvalid),
    .mac_tready     (mac_tready),
    .replay_time    (replay_time),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESULTS
  int     error_count = 0;
  string  first_error = "";
  longint watchdog_cycles = 200000;
  string  test_name = "workload";
  bit     verbose = 1'b0;
  int     lag_override = -1;

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  logic [31:0] sequence_state = 32'h2545_f491;
  logic [31:0] engine_state   = 32'h9e37_79b9;
  logic [31:0] jitter_state   = 32'h7f4a_7c15;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int random_range(input int low, input int high);
    sequence_state = xorshift(sequence_state);
    return low + int'(sequence_state % 32'(high - low + 1));
  endfunction

  function automatic int engine_range(input int high);
    engine_state = xorshift(engine_state);
    return int'(engine_state % 32'(high));
  endfunction

  function automatic logic [31:0] random_word();
    sequence_state = xorshift(sequence_state);
    return sequence_state;
  endfunction

  // CLOCKS
  real core_period = 1.0395;
  real reg_period  = 10.037;    // near 10 ns but no integer multiple of either core period

  initial begin : clocks
    real half;
    int  seed;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0395;
    if ($value$plusargs("seed=%d", seed)) begin
      sequence_state = sequence_state ^ 32'(seed);
      engine_state   = engine_state ^ 32'(seed * 7);
      jitter_state   = jitter_state ^ 32'(seed * 13);
    end
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        // random start phase, then a jitter of up to 20 ps on each half period
        jitter_state = xorshift(jitter_state);
        #(real'(jitter_state % 10000) / 1000.0);
        forever begin
          jitter_state = xorshift(jitter_state);
          half = reg_period / 2.0 + (real'(jitter_state % 41) - 20.0) / 1000.0;
          #(half);
          reg_clk = ~reg_clk;
        end
      end
    join
  end

  // CASE DATA
  logic [31:0]  summary    [16];
  logic [607:0] dma_mem    [DMA_WORDS];
  logic [583:0] mac_mem    [MAC_WORDS];
  logic [95:0]  packet_mem [PACKET_WORDS];
  logic [63:0]  block_mem  [BLOCK_WORDS];

  string case_name = "";
  bit    case_ok = 1'b0;
  bit    mapping_ok = 1'b0;       // every packet is placed in its block
  int    dma_count = 0;
  int    mac_count = 0;
  int    packet_count = 0;
  int    block_count = 0;

  int    beat_block         [DMA_WORDS];
  int    lane_next          [DMA_WORDS];
  int    block_first_beat   [BLOCK_WORDS + 1];
  int    block_first_packet [BLOCK_WORDS + 1];
  int    packet_first_beat  [PACKET_WORDS + 1];
  int    packet_block       [PACKET_WORDS];
  int    previous_of_flow     [PACKET_WORDS];   // earlier packet of the flow in the same block, or -1

  function automatic int beat_gap(input int index);
    return int'(dma_mem[index][607:592]);
  endfunction

  function automatic int beat_lane(input int index);
    return int'(dma_mem[index][585:584]);
  endfunction

  function automatic bit beat_last(input int index);
    return dma_mem[index][576];
  endfunction

  function automatic logic [63:0] packet_stamp(input int index);
    return packet_mem[index][95:32];
  endfunction

  function automatic int packet_length(input int index);
    return int'(packet_mem[index][31:16]);
  endfunction

  function automatic int packet_flow(input int index);
    return int'(packet_mem[index][15:8]);
  endfunction

  function automatic int packet_rows(input int index);
    return (packet_length(index) + 63) / 64;
  endfunction

  function automatic logic [255:0] packet_header(input int index);
    return mac_mem[packet_first_beat[index]][255:0];
  endfunction

  function automatic logic [31:0] block_seq(input int index);
    return block_mem[index][63:32];
  endfunction

  function automatic logic [7:0] block_status(input int index);
    return block_mem[index][31:24];
  endfunction

  // drained whole or up to a bad record
  function automatic bit block_drained(input int index);
    return (block_status(index) & 8'h13) == 0;
  endfunction

  function automatic int block_lane(input int index);
    return int'(block_mem[index][23:16]);
  endfunction

  function automatic int block_length(input int index);
    return int'(block_mem[index][15:0]);
  endfunction

  function automatic logic [511:0] keep_mask(input logic [63:0] keep);
    logic [511:0] mask;
    for (int i = 0; i < 64; i++)
      mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  // CASE LOADING
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string directory;
    string names [5];
    int    lane_last [4];
    int    last_of_flow [128];
    int    packet;
    int    bytes;
    int    beat;
    int    block;
    longint good_bytes;
    bit     tail_record_error;
    string  placed;

    names = '{"summary.hex", "dma.hex", "mac.hex", "packets.hex", "blocks.hex"};
    directory = {"tests/cases/", name, "/"};
    case_name = name;
    case_ok = 1'b1;
    mapping_ok = 1'b0;
    foreach (names[i])
      if (!file_exists({directory, names[i]})) begin
        fail($sformatf("case file %s%s is missing", directory, names[i]));
        case_ok = 1'b0;
      end
    if (!case_ok)
      return;

    // summary first, for the line counts
    foreach (summary[i])
      summary[i] = 32'hffff_ffff;
    $readmemh({directory, "summary.hex"}, summary);
    if (summary[15] != 0 || summary[12] == 32'hffff_ffff) begin
      fail($sformatf("%ssummary.hex does not hold 16 lines", directory));
      case_ok = 1'b0;
      return;
    end
    dma_count    = int'(summary[0]);
    mac_count    = int'(summary[1]);
    packet_count = int'(summary[2]);
    block_count  = int'(summary[12]);
    if (dma_count == 0 || block_count == 0) begin
      fail($sformatf("case %s has no DMA beats or no blocks", name));
      case_ok = 1'b0;
    end
    if (dma_count > DMA_WORDS - 1 || mac_count > MAC_WORDS - 1 ||
        packet_count > PACKET_WORDS - 1 || block_count > BLOCK_WORDS - 1) begin
      fail($sformatf("case %s is larger than the testbench holds", name));
      case_ok = 1'b0;
    end
    if (!case_ok)
      return;

    // sentinels show how many lines each file really held
    for (int i = 0; i <= dma_count; i++)
      dma_mem[i] = {16'hffff, 8'hff, 584'h0};
    for (int i = 0; i <= mac_count; i++)
      mac_mem[i] = {8'hff, 576'h0};
    for (int i = 0; i <= packet_count; i++)
      packet_mem[i] = {88'h0, 8'hff};
    for (int i = 0; i <= block_count; i++)
      block_mem[i] = {32'h0, 8'h0, 8'hff, 16'h0};
    $readmemh({directory, "dma.hex"}, dma_mem, 0, dma_count - 1);
    if (mac_count > 0)
      $readmemh({directory, "mac.hex"}, mac_mem, 0, mac_count - 1);
    if (packet_count > 0)
      $readmemh({directory, "packets.hex"}, packet_mem, 0, packet_count - 1);
    $readmemh({directory, "blocks.hex"}, block_mem, 0, block_count - 1);

    if (dma_mem[dma_count - 1][591:584] == 8'hff ||
        (mac_count > 0 && mac_mem[mac_count - 1][583:576] == 8'hff) ||
        (packet_count > 0 && packet_mem[packet_count - 1][7:0] == 8'hff) ||
        block_mem[block_count - 1][23:16] == 8'hff) begin
      fail($sformatf("case %s: a file holds fewer lines than summary.hex states", name));
      case_ok = 1'b0;
      return;
    end

    // blocks by their tlast beats, and each lane's chain of beats
    block = 0;
    block_first_beat[0] = 0;
    for (int k = 0; k < 4; k++)
      lane_last[k] = -1;
    for (int i = 0; i < dma_count; i++) begin
      if (dma_mem[i][591:586] != 0) begin
        fail($sformatf("case %s: DMA beat %0d has tdest %0d", name, i, dma_mem[i][591:584]));
        case_ok = 1'b0;
      end
      beat_block[i] = block;
      lane_next[i] = -1;
      if (lane_last[beat_lane(i)] >= 0)
        lane_next[lane_last[beat_lane(i)]] = i;
      lane_last[beat_lane(i)] = i;
      if (beat_last(i)) begin
        block++;
        if (block <= BLOCK_WORDS)
          block_first_beat[block] = i + 1;
      end
    end
    if (block != block_count) begin
      fail($sformatf("case %s: dma.hex holds %0d blocks, blocks.hex %0d", name, block, block_count));
      case_ok = 1'b0;
      return;
    end

    // beats of each packet
    beat = 0;
    for (int p = 0; p < packet_count; p++) begin
      packet_first_beat[p] = beat;
      beat += packet_rows(p);
    end
    packet_first_beat[packet_count] = beat;
    if (beat != mac_count) begin
      fail($sformatf("case %s: packets.hex needs %0d MAC beats, mac.hex holds %0d", name, beat, mac_count));
      case_ok = 1'b0;
      return;
    end
    for (int p = 0; p < packet_count; p++)
      if (mac_mem[packet_first_beat[p + 1] - 1][576] != 1'b1) begin
        fail($sformatf("case %s: packet %0d does not end on a tlast beat", name, p));
        case_ok = 1'b0;
        return;
      end

    // packets of each drained block, in order, where the records fill it exactly
    mapping_ok = 1'b1;
    packet = 0;
    good_bytes = 0;
    for (int b = 0; b < block_count; b++) begin
      block_first_packet[b] = packet;
      if (block_drained(b))
        good_bytes += block_length(b);

      // A block ended by a bad record is placed only when it is the last
      // drained block, which then holds every packet left.
      tail_record_error = block_drained(b) && (block_status(b) & 8'h20) != 0;
      for (int later = b + 1; later < block_count; later++)
        if (block_drained(later))
          tail_record_error = 1'b0;
      if (block_drained(b) && (block_status(b) & 8'h20) != 0 && !tail_record_error)
        mapping_ok = 1'b0;
      if (block_status(b) == 0 || tail_record_error) begin
        for (int f = 0; f < 128; f++)
          last_of_flow[f] = -1;
        bytes = 0;
        while ((tail_record_error || bytes < block_length(b)) && packet < packet_count) begin
          packet_block[packet] = b;
          previous_of_flow[packet] = last_of_flow[packet_flow(packet) % 128];
          last_of_flow[packet_flow(packet) % 128] = packet;
          bytes += 8 + (packet_length(packet) + 7) / 8 * 8;
          packet++;
        end
        if (tail_record_error ? bytes >= block_length(b) : bytes != block_length(b))
          mapping_ok = 1'b0;
      end
    end
    block_first_packet[block_count] = packet;
    if (packet != packet_count)
      mapping_ok = 1'b0;
    if (good_bytes != longint'(summary[3]))
      mapping_ok = 1'b0;

    placed = mapping_ok ? "" : ", packets not placed in blocks";
    note($sformatf("case %s: %0d DMA beats, %0d blocks, %0d packets, %0d MAC beats, %0d decoded bytes%s",
                   name, dma_count, block_count, packet_count, mac_count, summary[3], placed));
  endtask

  // CORE RESET TRACKING
  longint cycle = 0;
  bit     core_low = 1'b0;           // core_rst_n as sampled
  longint core_low_edge = 0;         // first edge that sampled it low
  longint core_high_edge = -100;     // first edge that sampled it high again
  bit     core_checks = 1'b0;        // outputs are judged once the first reset has ended

  // The third synchronizer flop is set at the second edge after the one that
  // first sampled the port low, the logic resets at the third, and its
  // registered outputs are sampled in reset from the fourth. Release is the same.
  function automatic bit core_in_reset(input longint edge_index);
    return core_checks && edge_index >= core_low_edge + 4 &&
           (core_low || edge_index <= core_high_edge + 3);
  endfunction

  function automatic bit core_running(input longint edge_index);
    return core_checks && edge_index >= core_high_edge + 4 &&
           (!core_low || edge_index <= core_low_edge + 3);
  endfunction

  // DMA DRIVER
  bit       dma_enable = 1'b0;
  bit       dma_inorder = 1'b0;
  int       dma_lag = 0;               // edges by which the driver's view of dma_lane_ready lags
  int       dma_idle_percent = 0;
  int       dma_head [4] = '{-1, -1, -1, -1};
  int       dma_order_next = 0;
  int       dma_stop = DMA_WORDS;     // beats from here on wait
  int       dma_hold = -1;            // this beat alone waits
  int       dma_idle_run = 0;
  bit       dma_valid_now = 1'b0;      // a beat is on the port in this cycle
  int       dma_beat_now = 0;
  bit [3:0] ready_seen [3] = '{4'h0, 4'h0, 4'h0};
  int       late_beats [4] = '{0, 0, 0, 0};
  int       dma_accepted = 0;
  int       dma_late = 0;                // beats sent after dma_lane_ready fell
  int       force_lane = 0;              // lane of beats sent outside the rule
  int       force_count = 0;
  longint   dma_first_cycle = -1;
  real      dma_first_time = 0.0;
  bit       block_omit [BLOCK_WORDS];
  longint   block_accept_first [BLOCK_WORDS];

  function automatic void dma_skip_omitted();
    while (dma_order_next < dma_count && block_omit[beat_block[dma_order_next]])
      dma_order_next++;
    for (int k = 0; k < 4; k++)
      while (dma_head[k] >= 0 && block_omit[beat_block[dma_head[k]]])
        dma_head[k] = lane_next[dma_head[k]];
  endfunction

  function automatic bit dma_finished();
    dma_skip_omitted();
    if (dma_inorder)
      return dma_order_next >= dma_count;
    return dma_head[0] < 0 && dma_head[1] < 0 && dma_head[2] < 0 && dma_head[3] < 0;
  endfunction

  function automatic void dma_point_at(input int block);
    int first;
    first = block < block_count ? block_first_beat[block] : dma_count;
    dma_order_next = first;
    for (int k = 0; k < 4; k++)
      dma_head[k] = -1;
    for (int i = first; i < dma_count; i++)
      if (dma_head[beat_lane(i)] < 0)
        dma_head[beat_lane(i)] = i;
    dma_idle_run = 1000;
  endfunction

  task automatic dma_monitor();
    if (dma_valid_now && dma_tready) begin
      dma_accepted++;
      if (dma_first_cycle < 0) begin
        dma_first_cycle = cycle;
        dma_first_time = $realtime;
      end
      if (block_accept_first[beat_block[dma_beat_now]] < 0)
        block_accept_first[beat_block[dma_beat_now]] = cycle;
      if (verbose && beat_last(dma_beat_now))
        note($sformatf("block %0d (seq %0d, lane %0d) sent", beat_block[dma_beat_now],
                       block_seq(beat_block[dma_beat_now]), beat_lane(dma_beat_now)));
    end else if (dma_valid_now && core_running(cycle)) begin
      fail($sformatf("DMA beat %0d not taken with the core out of reset", dma_beat_now));
    end
    if (core_in_reset(cycle) && (dma_tready !== 1'b0 || dma_lane_ready !== 4'h0))
      fail("dma_tready or dma_lane_ready high during a core reset");
    if (core_running(cycle) && dma_tready !== 1'b1)
      fail("dma_tready low with the core out of reset");
  endtask

  task automatic dma_drive();
    int       candidates [4];
    int       count;
    int       lane;
    int       beat;
    bit [3:0] view;

    ready_seen[2] = ready_seen[1];
    ready_seen[1] = ready_seen[0];
    ready_seen[0] = dma_lane_ready;
    for (int k = 0; k < 4; k++)
      if (ready_seen[0][k])
        late_beats[k] = 0;
      else if (core_rst_n !== 1'b1 || dma_tready !== 1'b1)
        late_beats[k] = 2;
    view = ready_seen[lag_override >= 0 ? lag_override : dma_lag];

    // A beat for lane k needs dma_lane_ready[k] in the driver's own view, and at
    // most two beats may follow the fall that this edge saw.
    dma_valid_now = 1'b0;
    beat = -1;
    if (force_count > 0 && dma_tready === 1'b1 && dma_head[force_lane] >= 0) begin
      beat = dma_head[force_lane];
      force_count--;
    end else if (dma_enable && dma_tready === 1'b1 && core_rst_n &&
                 !(dma_idle_percent > 0 && engine_range(100) < dma_idle_percent)) begin
      dma_skip_omitted();
      if (dma_inorder) begin
        if (dma_order_next < dma_count && dma_order_next < dma_stop && dma_order_next != dma_hold) begin
          lane = beat_lane(dma_order_next);
          if (view[lane] && (ready_seen[0][lane] || late_beats[lane] < 2) &&
              dma_idle_run >= beat_gap(dma_order_next))
            beat = dma_order_next;
        end
      end else begin
        count = 0;
        for (int k = 0; k < 4; k++)
          if (dma_head[k] >= 0 && dma_head[k] < dma_stop && dma_head[k] != dma_hold && view[k] &&
              (ready_seen[0][k] || late_beats[k] < 2) &&
              dma_idle_run >= beat_gap(dma_head[k])) begin
            candidates[count] = k;
            count++;
          end
        if (count > 0)
          beat = dma_head[candidates[engine_range(count)]];
      end
    end

    if (beat >= 0) begin
      lane = beat_lane(beat);
      if (dma_inorder)
        dma_order_next = beat + 1;
      for (int k = 0; k < 4; k++)
        if (dma_head[k] == beat)
          dma_head[k] = lane_next[beat];
      if (dma_inorder)
        dma_point_heads_after(beat);
      if (!ready_seen[0][lane]) begin
        late_beats[lane]++;
        dma_late++;
      end
      dma_valid_now = 1'b1;
      dma_beat_now = beat;
      dma_idle_run = 0;
      dma_tdata <= dma_mem[beat][511:0];
      dma_tkeep <= dma_mem[beat][575:512];
      dma_tlast <= dma_mem[beat][576];
      dma_tdest <= dma_mem[beat][585:584];
    end else begin
      dma_idle_run++;
    end
    dma_tvalid <= dma_valid_now;
  endtask

  // In-order mode keeps the lane heads behind its own pointer, so that a switch
  // of mode in mid-case sends nothing twice.
  function automatic void dma_point_heads_after(input int beat);
    for (int k = 0; k < 4; k++)
      if (dma_head[k] >= 0 && dma_head[k] <= beat)
        dma_head[k] = -1;
    for (int i = beat + 1; i < dma_count; i++) begin
      if (dma_head[beat_lane(i)] < 0 || dma_head[beat_lane(i)] <= beat)
        dma_head[beat_lane(i)] = i;
      if (dma_head[0] > beat && dma_head[1] > beat && dma_head[2] > beat && dma_head[3] > beat)
        break;
    end
  endfunction

  // MAC READY AND REPLAY TIME
  int          mac_ready_mode = READY_ALWAYS;
  int          mac_ready_percent = 100;
  int          mac_stall_left = 0;
  longint      mac_ready_from = 0;
  bit          mac_ready_now = 1'b1;
  int          replay_mode = REPLAY_AHEAD;
  logic [63:0] replay_value = '0;     // on the port in this cycle
  logic [63:0] replay_previous = '0;  // on the port in the cycle before
  logic [63:0] replay_target = '0;    // held value, set by the sequence
  bit          latency_check = 1'b0;
  longint      match_cycle [PACKET_WORDS];

  task automatic mac_ready_drive();
    case (mac_ready_mode)
      READY_ALWAYS: mac_ready_now = 1'b1;
      READY_RANDOM: mac_ready_now = engine_range(100) < mac_ready_percent;
      READY_STALLS: begin
        if (mac_stall_left > 0) begin
          mac_stall_left--;
          mac_ready_now = 1'b0;
        end else if (engine_range(1000) < 3) begin
          mac_stall_left = 100 + engine_range(700);
          mac_ready_now = 1'b0;
        end else begin
          mac_ready_now = engine_range(100) < mac_ready_percent;
        end
      end
      READY_FROM:   mac_ready_now = cycle + 1 >= mac_ready_from;
      default: mac_ready_now = 1'b0;
    endcase
    mac_tready <= mac_ready_now;
  endtask

  task automatic replay_drive();
    int last;
    replay_previous = replay_value;
    if (replay_mode == REPLAY_AHEAD)
      replay_value = replay_value + 64'd1;
    else
      replay_value = replay_target;
    replay_time <= replay_value;
    if (latency_check) begin
      last = mac_packet + MATCH_WINDOW;
      if (last > packet_count)
        last = packet_count;
      for (int p = mac_packet; p < last; p++)
        if (match_cycle[p] < 0 && replay_value >= packet_stamp(p))
          match_cycle[p] = cycle;
    end
  endtask

  // MAC CHECKER
  int           mac_expect = 0;        // next beat of mac_mem
  int           mac_packet = 0;        // packet of that beat
  bit           mac_in_frame = 1'b0;   // a beat without tlast was taken
  bit           mac_cut_pending = 1'b0;
  bit           first_beat_seen = 1'b0;
  int           skip_block = -1;       // a block whose packets are not expected
  longint       packet_end_cycle = 0;  // first cycle after the previous packet's last beat was taken
  longint       packet_first_cycle [PACKET_WORDS];
  longint       mac_last_cycle = -1;
  real          mac_last_time = 0.0;
  int           beats_checked = 0;
  int           frames_cut = 0;
  int           closing_taken = 0;     // beats of the closing shape taken
  bit           closing_before = 1'b0; // the last beat taken closed a cut frame
  int           worst_latency = 0;
  int           latency_checked = 0;
  bit           hold_valid = 1'b0;
  logic [511:0] hold_data;
  logic [63:0]  hold_keep;
  logic         hold_last;
  logic         hold_user;

  // context writes for the checker
  bit           context_mode = 1'b0;
  int           context_flow = 0;
  int           context_block = -1;
  logic [255:0] context_delta = '0;
  logic [255:0] write_value   [WRITE_SLOTS];
  longint       write_request [WRITE_SLOTS];
  longint       write_ack     [WRITE_SLOTS];
  int           write_count = 0;
  int           write_retired = 0;
  int           writes_seen = 0;
  int           writes_between = 0;    // seen by a packet that follows one of its flow in the block
  logic [255:0] context_leftover = '0;   // the flow's context before the current pass

  function automatic void clear_packet_history();
    for (int p = 0; p < PACKET_WORDS; p++) begin
      match_cycle[p] = -1;
      packet_first_cycle[p] = -1;
    end
  endfunction

  // The first 32 bytes of a packet of the watched flow differ from the model by
  // a fixed pattern from the last context write that the flow's packets in this
  // block have seen. A write is seen by exactly one packet, or is cleared by a
  // block start.
  function automatic logic [255:0] context_check(input logic [255:0] observed);
    int           packet;
    int           block;
    logic [255:0] prior;
    longint       block_start;

    packet = mac_packet;
    block = packet_block[packet];
    prior = previous_of_flow[packet] < 0 ? '0 : packet_header(previous_of_flow[packet]);
    if (block != context_block) begin
      context_block = block;
      context_delta = '0;
    end
    for (int j = write_count - 1; j >= write_retired; j--)
      if (observed == (write_value[j] ^ prior) && observed != context_delta) begin
        context_delta = observed;
        write_retired = j + 1;
        writes_seen++;
        if (previous_of_flow[packet] >= 0)
          writes_between++;
        return observed;
      end
    if (observed != context_delta) begin
      fail($sformatf("packet %0d of flow %0d matches no order of the context writes", packet, context_flow));
      return observed;
    end
    block_start = packet_first_cycle[block_first_packet[block]];
    for (int j = write_retired; j < write_count; j++)
      if (write_ack[j] > 0 && block_start >= 0 && block_start < write_request[j] &&
          packet_first_cycle[packet] > write_ack[j] + CONTEXT_MARGIN) begin
        fail($sformatf("context write %0d to flow %0d not seen by packet %0d", j, context_flow, packet));
        write_retired = j + 1;
      end
    return context_delta;
  endfunction

  task automatic check_beat(input logic [511:0] data, input logic [63:0] keep,
                            input logic last, input logic user);
    logic [583:0] expected;
    logic [511:0] expected_data;
    logic [511:0] mask;
    int           byte_index;

    if (mac_expect >= mac_count) begin
      fail($sformatf("MAC beat beyond the %0d that case %s predicts", mac_count, case_name));
      return;
    end
    expected = mac_mem[mac_expect];
    expected_data = expected[511:0];
    if (context_mode && mac_expect == packet_first_beat[mac_packet] &&
        packet_flow(mac_packet) == context_flow)
      expected_data[255:0] = expected_data[255:0] ^
                             context_check(data[255:0] ^ expected_data[255:0]);
    mask = keep_mask(expected[575:512]);
    if (keep !== expected[575:512] || last !== expected[576] ||
        (expected[576] && user !== expected[577]) ||
        ((data ^ expected_data) & mask) != '0) begin
      byte_index = -1;
      for (int i = 63; i >= 0; i--)
        if (expected[512 + i] && data[8*i +: 8] !== expected_data[8*i +: 8])
          byte_index = i;
      fail($sformatf("MAC beat %0d (packet %0d) differs: keep %h/%h last %b/%b user %b/%b first bad byte %0d",
                     mac_expect, mac_packet, keep, expected[575:512], last, expected[576],
                     user, expected[577], byte_index));
    end
    beats_checked++;
    mac_expect++;
    if (expected[576]) begin
      if (verbose)
        note($sformatf("packet %0d sent", mac_packet));
      mac_packet++;
      mac_in_frame = 1'b0;
      first_beat_seen = 1'b0;
      packet_end_cycle = cycle;
    end else begin
      mac_in_frame = 1'b1;
    end
  endtask

  task automatic mac_monitor();
    bit     valid;
    bit     taken;
    bit     closing;
    bit     repeated;
    bit     in_reset;
    longint first_cycle;
    longint start;

    valid = mac_tvalid === 1'b1;
    taken = valid && mac_ready_now;
    closing = mac_tlast === 1'b1 && mac_tuser === 1'b1 && mac_tkeep === 64'h1;

    // a beat that waits for mac_tready stays as it is
    if (hold_valid && (core_running(cycle) || mac_cut_pending) &&
        (!valid || mac_tdata !== hold_data || mac_tkeep !== hold_keep ||
         mac_tlast !== hold_last || mac_tuser !== hold_user))
      fail("MAC beat changed or withdrawn before mac_tready");
    hold_valid = core_checks && valid && !mac_ready_now;
    hold_data = mac_tdata;
    hold_keep = mac_tkeep;
    hold_last = mac_tlast;
    hold_user = mac_tuser;
    if (!core_checks)
      return;
    if (!mac_in_frame && skip_block >= 0 && mac_packet == block_first_packet[skip_block] &&
        block_first_packet[skip_block + 1] > mac_packet) begin
      mac_packet = block_first_packet[skip_block + 1];
      mac_expect = packet_first_beat[mac_packet];
    end

    in_reset = core_in_reset(cycle);
    if (in_reset && mac_in_frame)
      mac_cut_pending = 1'b1;
    if (in_reset && valid && !mac_cut_pending)
      fail("mac_tvalid high during a core reset with no frame to close");

    // release time and latency of each packet's first beat
    if (valid && core_running(cycle) && !mac_in_frame && !mac_cut_pending && !first_beat_seen &&
        mac_packet < packet_count) begin
      first_beat_seen = 1'b1;
      first_cycle = cycle - 1;
      packet_first_cycle[mac_packet] = first_cycle;
      if (replay_previous < packet_stamp(mac_packet))
        fail($sformatf("packet %0d left with replay_time %0d below its stamp %0d",
                       mac_packet, replay_previous, packet_stamp(mac_packet)));
      if (latency_check) begin
        start = match_cycle[mac_packet] > packet_end_cycle ? match_cycle[mac_packet] : packet_end_cycle;
        latency_checked++;
        if (match_cycle[mac_packet] < 0)
          fail($sformatf("packet %0d left with no time match recorded", mac_packet));
        else if (first_cycle > start + 4)
          fail($sformatf("packet %0d first beat %0d cycles after its release condition",
                         mac_packet, first_cycle - start));
        if (first_cycle - start > worst_latency)
          worst_latency = int'(first_cycle - start);
      end
    end

    if (taken) begin
      mac_last_cycle = cycle;
      mac_last_time = $realtime;
      repeated = closing && closing_before;
      closing_before = repeated;
      if (closing)
        closing_taken++;

      // No packet is one byte long, so a closing beat right after another is the same beat taken twice.
      if (repeated) begin
        fail("the closing beat of a frame cut by the core reset was taken twice");
      end else if (mac_cut_pending) begin
        if (closing) begin
          mac_cut_pending = 1'b0;
          mac_in_frame = 1'b0;
          closing_before = 1'b1;
          frames_cut++;
        end else begin
          fail("a frame cut by the core reset was not closed with tlast, tuser and one byte");
        end
      end else if (in_reset) begin
        fail("MAC beat taken during a core reset");
      end else begin
        check_beat(mac_tdata, mac_tkeep, mac_tlast, mac_tuser);
      end
    end
  endtask

  // CORE ENGINE
  // The functional constraints leave setup on the scan ports to the shift mode, since scan_en is
  // low in every functional run. This holds the bench to that.
  always @(posedge core_clk)
    if (scan_en !== 1'b0)
      fail("scan_en is not low in a functional run");

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (core_rst_n !== 1'b1 && !core_low) begin
      core_low = 1'b1;
      core_low_edge = cycle;
    end else if (core_rst_n === 1'b1 && core_low) begin
      core_low = 1'b0;
      core_high_edge = cycle;
      core_checks = 1'b1;
    end
    dma_monitor();
    mac_monitor();
    dma_drive();
    mac_ready_drive();
    replay_drive();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
    if (error_count >= 100)
      finish_bench();
  end

  // REGISTER PORT MONITOR
  longint      reg_cycle = 0;
  bit          reg_low = 1'b0;
  longint      reg_low_edge = 0;
  longint      reg_high_edge = -100;
  bit          reg_checks = 1'b0;
  bit          ack_before = 1'b0;
  bit          request_before = 1'b0;
  logic [31:0] ack_data = '0;
  int          ack_rises = 0;

  function automatic bit reg_in_reset(input longint edge_index);
    return reg_checks && edge_index >= reg_low_edge + 4 &&
           (reg_low || edge_index <= reg_high_edge + 3);
  endfunction

  // reg_ack bound
  parameter int REG_ACK_CYCLES = 8;
  int          core_high_edges = 0;
  realtime     core_reset_seen = 0.0;
  realtime     request_rise = 0.0;
  bit          request_open = 1'b0;
  bit          request_bounded = 1'b0;
  bit          request_reset = 1'b0;
  bit          request_late = 1'b0;
  longint      request_edge = 0;
  logic [11:0] request_address = '0;
  int          requests_seen = 0;
  int          ack_checked = 0;
  int          ack_reset_excluded = 0;
  int          ack_context_writes = 0;
  longint      ack_worst = 0;
  logic [11:0] ack_worst_address = '0;
  realtime     ack_worst_time = 0.0;

  // An access overlaps a reset from the first edge that samples the reset's port low through the
  // third edge after it samples it high again, when the release reaches the ports.
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1)
      core_high_edges = 0;
    else if (core_high_edges < 5)
      core_high_edges++;
    if (core_high_edges <= 4)
      core_reset_seen = $realtime;
  end

  always @(posedge reg_req)
    request_rise = $realtime;

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (reg_rst_n !== 1'b1 && !reg_low) begin
      reg_low = 1'b1;
      reg_low_edge = reg_cycle;
    end else if (reg_rst_n === 1'b1 && reg_low) begin
      reg_low = 1'b0;
      reg_high_edge = reg_cycle;
      reg_checks = 1'b1;
    end
    if (reg_checks) begin
      if (reg_in_reset(reg_cycle) && reg_ack !== 1'b0)
        fail("reg_ack high during a register reset");
      if (reg_ack === 1'b1 && !ack_before) begin
        ack_rises++;
        ack_data = reg_rdata;
        if (!request_before && !reg_low)
          fail("reg_ack rose with no request");
      end else if (reg_ack === 1'b1 && reg_rdata !== ack_data) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      if (reg_ack !== 1'b1 && ack_before && request_before && !reg_low && reg_cycle > reg_low_edge + 5)
        fail("reg_ack fell while reg_req was high");
    end
    if (reg_req === 1'b1 && !request_before) begin
      requests_seen++;
      request_open = 1'b1;
      request_edge = reg_cycle;
      request_address = reg_addr;
      request_bounded = !(reg_write === 1'b1 && reg_addr === ADDR_CTX_COMMAND);
      request_reset = 1'b0;
      request_late = 1'b0;
    end
    // Latency counts the edges from the first that samples reg_req high to the first that samples
    // reg_ack high, which are the edges after reg_req rises up to the one that raises reg_ack.
    if (request_open) begin
      if (reg_low || reg_cycle <= reg_high_edge + 3 || core_reset_seen >= request_rise)
        request_reset = 1'b1;
      if (request_bounded && !request_reset && !request_late && reg_cycle - request_edge > REG_ACK_CYCLES) begin
        request_late = 1'b1;
        fail($sformatf("reg_ack not within %0d reg_clk cycles of reg_req for the access to %h",
                       REG_ACK_CYCLES, request_address));
      end
      if (reg_ack === 1'b1 && !ack_before) begin
        request_open = 1'b0;
        if (!request_bounded) begin
          ack_context_writes++;
        end else if (request_reset && !request_late) begin
          ack_reset_excluded++;
        end else begin
          ack_checked++;
          if (reg_cycle - request_edge > ack_worst) begin
            ack_worst = reg_cycle - request_edge;
            ack_worst_address = request_address;
            ack_worst_time = request_rise;
          end
        end
      end else if (reg_req !== 1'b1) begin
        request_open = 1'b0;
        if (!request_bounded)
          ack_context_writes++;
        else if (request_reset)
          ack_reset_excluded++;
        else
          fail($sformatf("request to %h withdrawn without reg_ack and without a reset", request_address));
      end
    end
    request_before = reg_req;
    ack_before = reg_ack === 1'b1;
  end

  // REGISTER HOST
  // The host works on the falling edge of reg_clk, so that the port sees its
  // request at the next rising edge and its reads see settled outputs.
  longint reg_request_cycle = 0;
  int     register_accesses = 0;
  longint reg_ack_cycle = 0;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    int rises;

    done = 1'b0;
    read_data = '0;
    @(negedge reg_clk);
    if (reg_rst_n !== 1'b1)
      return;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_request_cycle = cycle;
    register_accesses++;
    rises = ack_rises;

    // the host is reset with the port and drops its request
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > 500) begin
        fail($sformatf("no reg_ack for the access to %h", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    reg_ack_cycle = cycle;
    reg_req = 1'b0;

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1)
        return;
      if (reg_ack !== 1'b1)
        break;
      waited++;
      if (waited > 500) begin
        fail($sformatf("reg_ack stays high after the access to %h", address));
        return;
      end
    end
    if (ack_rises - rises != 1)
      fail($sformatf("reg_ack rose %0d times for one access to %h", ack_rises - rises, address));
    done = 1'b1;
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          done;
    reg_access(1'b1, address, data, ignored, done);
    if (!done)
      fail($sformatf("register write to %h did not complete", address));
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("register read of %h did not complete", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(negedge reg_clk);
  endtask

  task automatic finish_bench();
    note($sformatf("%0d MAC beats compared, %0d DMA beats taken, %0d register accesses, %0d frames cut",
                   beats_checked, dma_accepted, register_accesses, frames_cut));
    note($sformatf("reg_ack bound of %0d reg_clk cycles: %0d accesses checked, worst %0d (access to %h requested at %0.3f ns), %0d excluded for a reset, %0d CTX_COMMAND writes",
                   REG_ACK_CYCLES, ack_checked, ack_worst, ack_worst_address, ack_worst_time,
                   ack_reset_excluded, ack_context_writes));
    require(register_accesses == 0 || ack_checked > 0, "no register access was held to the reg_ack bound");
    require(requests_seen == register_accesses,
            $sformatf("%0d register requests made, %0d seen by the register monitor", register_accesses, requests_seen));
    require(!request_open, "a register access is still open at the end of the run");
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s, first: %s", error_count, test_name, first_error);
    $finish;
  endtask

  task automatic require(input bit condition, input string what);
    if (!condition)
      fail({"cannot run: ", what});
  endtask

  task automatic replay_far_ahead();
    logic [63:0] highest;
    highest = '0;
    for (int p = 0; p < packet_count; p++)
      if (packet_stamp(p) > highest)
        highest = packet_stamp(p);
    if (replay_value < highest + 64'd1000000)
      replay_value = highest + 64'd1000000;
    replay_mode = REPLAY_AHEAD;
  endtask

  function automatic logic [63:0] lowest_stamp();
    logic [63:0] lowest;
    lowest = '1;
    for (int p = 0; p < packet_count; p++)
      if (packet_stamp(p) < lowest)
        lowest = packet_stamp(p);
    return lowest;
  endfunction

  // Points the checker and the DMA at the first beat of a block.
  task automatic traffic_point_at(input int block);
    mac_packet = block < block_count ? block_first_packet[block] : packet_count;
    mac_expect = packet_first_beat[mac_packet];
    first_beat_seen = 1'b0;
    packet_end_cycle = cycle;
    clear_packet_history();
    dma_point_at(block);
  endtask

  task automatic traffic_start(input int block, input logic [31:0] expected_seq);
    for (int b = 0; b < BLOCK_WORDS; b++) begin
      block_accept_first[b] = -1;
    end
    reg_write_word(ADDR_EXPECTED_SEQ, expected_seq);
    @(negedge core_clk);
    traffic_point_at(block);
    dma_enable = 1'b1;
  endtask

  task automatic wait_traffic_done(input int limit, input int last_beat);
    int          waited;
    logic [31:0] expected_seq;
    logic [31:0] status;
    waited = 0;
    while (!(dma_finished() && mac_expect >= last_beat)) begin
      wait_cycles(16);
      waited += 16;
      if (waited > limit) begin
        reg_read_word(ADDR_EXPECTED_SEQ, expected_seq);
        reg_read_word(ADDR_STATUS, status);
        fail($sformatf("case %s not done after %0d cycles: MAC beat %0d of %0d, DMA %s, lane ready %b, EXPECTED_SEQ %0d, STATUS %h",
                       case_name, limit, mac_expect, last_beat,
                       dma_finished() ? "done" : "not done", dma_lane_ready, expected_seq, status));
        return;
      end
    end
    wait_cycles(64);
  endtask

  function automatic int traffic_limit();
    return 16 * dma_count + 8 * mac_count + 20000;
  endfunction

  task automatic wait_dma_settled();
    int last;
    int still;
    still = 0;
    last = dma_accepted;
    while (!dma_finished() && still < 300) begin
      wait_cycles(10);
      if (dma_accepted == last)
        still += 10;
      else
        still = 0;
      last = dma_accepted;
    end
  endtask

  task automatic check_counters(input logic [31:0] expected [COUNTERS], input string what);
    for (int i = 0; i < COUNTERS; i++)
      reg_expect(COUNTER_ADDRESS[i], expected[i], {what, " ", COUNTER_NAME[i]});
  endtask

  function automatic void summary_counters(output logic [31:0] expected [COUNTERS]);
    expected = '{summary[4], summary[5], summary[6], summary[7], summary[8], summary[9],
                 summary[2], 32'd0, summary[10]};
  endfunction

  task automatic check_summary_counters();
    logic [31:0] expected [COUNTERS];
    summary_counters(expected);
    check_counters(expected, case_name);
  endtask

  task automatic check_counters_zero(input string what);
    logic [31:0] expected [COUNTERS];
    expected = '{default: 32'd0};
    check_counters(expected, what);
  endtask

  task automatic check_idle_status(input string what);
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      reg_read_word(ADDR_STATUS, status);
      if (status == 0)
        return;
      wait_cycles(100);
    end
    fail($sformatf("%s: STATUS stays %h with no traffic left", what, status));
  endtask

  task automatic core_reset_pulse(input int length);
    @(negedge core_clk);
    dma_enable = 1'b0;
    core_rst_n = 1'b0;
    wait_cycles(length);
    core_rst_n = 1'b1;
    wait_cycles(6);
  endtask

  // A whole case with the model's counters at the end.
  task automatic run_case(input string name, input bit inorder, input int lag, input int ready_mode,
                          input int ready_percent = 70);
    load_case(name);
    if (!case_ok)
      return;
    watchdog_cycles = cycle + 2 * traffic_limit();
    replay_far_ahead();
    mac_ready_mode = ready_mode;
    mac_ready_percent = ready_percent;
    dma_inorder = inorder;
    dma_lag = lag;
    traffic_start(0, summary[11]);
    wait_traffic_done(traffic_limit(), mac_count);
    require(beats_checked > 0 || mac_count == 0, $sformatf("case %s: no MAC beat was compared", name));
    check_summary_counters();
    check_idle_status(name);
  endtask

  // GROUPED RELEASE
  // Replay time is held below the stamps and then stepped through a few packets
  // at a time. A group is kept to a third of the release buffer and is released
  // only after the buffer has had time to fill, so each of its packets is
  // waiting when its stamp is reached and the four-cycle bound applies to it.
  task automatic release_in_groups(input int max_rows, input int max_packets, input int settle);
    int          first;
    int          last;
    int          rows;
    int          waited;
    int          groups;
    logic [63:0] highest;

    first = mac_packet;
    groups = 0;
    while (first < packet_count) begin
      rows = 0;
      highest = '0;
      last = first;
      while (last < packet_count) begin
        if (last > first && (rows + packet_rows(last) > max_rows || last - first >= max_packets) &&
            packet_stamp(last) > highest)
          break;
        rows += packet_rows(last);
        if (packet_stamp(last) > highest)
          highest = packet_stamp(last);
        last++;
      end
      latency_check = rows <= max_rows && last - first <= max_packets;
      groups++;
      mac_ready_mode = groups % 2 == 0 ? READY_RANDOM : READY_ALWAYS;
      mac_ready_percent = 60;

      for (int p = first; p < last; p++) begin
        if (packet_stamp(p) > replay_target) begin
          if (p > first) begin
            waited = 0;
            while (packet_first_cycle[p - 1] < 0 && mac_packet < p && waited < 20000) begin
              wait_cycles(1);
              waited++;
            end
            wait_cycles(random_range(0, 2 * packet_rows(p - 1) + 4));
          end
          replay_target = packet_stamp(p);
        end
      end

      waited = 0;
      while (mac_packet < last && waited < 40000) begin
        wait_cycles(4);
        waited += 4;
      end
      if (mac_packet < last) begin
        fail($sformatf("packets %0d to %0d not sent after their stamps were reached", first, last - 1));
        latency_check = 1'b0;
        return;
      end
      latency_check = 1'b0;
      wait_cycles(settle);
      first = last;
    end
    mac_ready_mode = READY_ALWAYS;
  endtask

  // TESTS
  task automatic test_workload();
    longint window;
    longint lane_bytes [4];
    int     lane;
    logic [31:0] expected [COUNTERS];

    load_case("workload");
    if (!case_ok)
      return;
    watchdog_cycles = cycle + 2 * traffic_limit() + 20000;
    replay_far_ahead();
    mac_ready_mode = READY_ALWAYS;
    dma_inorder = 1'b0;
    dma_lag = 2;
    dma_first_cycle = -1;
    traffic_start(0, summary[11]);
    wait_traffic_done(traffic_limit(), mac_count);
    require(beats_checked == mac_count, "workload: not every MAC beat was compared");
    require(mapping_ok, "workload: blocks.hex and packets.hex do not agree");
    require(dma_late > 0, "workload: no beat used the two-beat slack of dma_lane_ready");
    note($sformatf("workload: %0d beats sent after dma_lane_ready fell", dma_late));

    // rate from the first DMA beat taken to the last MAC beat taken
    window = mac_last_cycle - dma_first_cycle;
    if (window <= 0 || dma_first_cycle < 0) begin
      fail("workload: no load window");
      return;
    end
    for (int k = 0; k < 4; k++)
      lane_bytes[k] = 0;
    for (int b = 0; b < block_count; b++)
      if (block_drained(b)) begin
        lane = block_lane(b) % 4;
        lane_bytes[lane] += block_length(b);
      end
    $display("FIGURE decoded_bytes_per_kcycle %0d", longint'(summary[3]) * 1000 / window);
    for (int k = 0; k < 4; k++)
      $display("FIGURE lane%0d_decoded_bytes_per_kcycle %0d", k, lane_bytes[k] * 1000 / window);
    $display("FIGURE load_cycles %0d", window);
    $display("FIGURE load_start_ns %0.3f", dma_first_time);
    $display("FIGURE load_end_ns %0.3f", mac_last_time);

    summary_counters(expected);
    check_counters(expected, "workload");
    check_idle_status("workload");

    // idle stretch with the replay time still counting
    wait_cycles(200);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    wait_cycles(4000);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  task automatic test_inorder();
    run_case("workload", 1'b1, 0, READY_ALWAYS);
    if (case_ok && mac_last_cycle > dma_first_cycle)
      $display("FIGURE inorder_decoded_bytes_per_kcycle %0d",
               longint'(summary[3]) * 1000 / (mac_last_cycle - dma_first_cycle));
  endtask

  // The errors case, then beats sent outside the dma_lane_ready rule, of which
  // those without room are dropped and counted, costing only their own block.
  task automatic test_errors();
    int          lane;
    int          block;
    logic [31:0] dropped;
    logic [31:0] expected [COUNTERS];

    errors_with_held_tail();
    if (!case_ok)
      return;
    core_reset_pulse(16);
    load_case("workload");
    if (!case_ok)
      return;
    require(mapping_ok, "workload: blocks.hex and packets.hex do not agree");
    watchdog_cycles = cycle + 4 * traffic_limit();
    replay_far_ahead();
    mac_ready_mode = READY_LOW;
    dma_inorder = 1'b0;
    dma_lag = 0;
    traffic_start(0, summary[11]);
    wait_dma_settled();
    wait_cycles(100);
    lane = -1;
    for (int k = 0; k < 4; k++)
      if (dma_head[k] >= 0 && dma_lane_ready[k] === 1'b0 &&
          block_first_beat[beat_block[dma_head[k]] + 1] - dma_head[k] >= 8)
        lane = k;
    require(lane >= 0, "overrun: no full lane with eight beats left in its block");
    if (lane < 0)
      return;
    block = beat_block[dma_head[lane]];

    // two beats that the rule allows and four that it does not
    @(negedge core_clk);
    force_lane = lane;
    force_count = 6;
    wait_cycles(20);
    skip_block = block;
    mac_ready_mode = READY_ALWAYS;
    wait_traffic_done(traffic_limit(), mac_count);
    skip_block = -1;
    summary_counters(expected);
    expected[0] = summary[4] - 1;
    expected[3] = summary[7] + 1;
    expected[6] = summary[2] - 32'(block_first_packet[block + 1] - block_first_packet[block]);

    // The lane keeps a beat beyond the rule while it still has room, so the
    // drop count depends on the FIFO's fill. Six beats against at most five
    // free entries drop at least one; the two allowed beats are never dropped.
    reg_read_word(ADDR_COUNT_OVERRUN, dropped);
    if (dropped < 32'd1 || dropped > 32'd4)
      fail($sformatf("overrun: COUNT_OVERRUN %0d, expected 1 to 4", dropped));
    expected[7] = dropped;
    check_counters(expected, "overrun");
  endtask

  // First block whose header alone shows a length error, or -1.
  function automatic int header_error_block();
    logic [511:0] data;
    int           decoded;
    int           compressed;
    for (int b = 0; b < block_count; b++) begin
      if ((block_status(b) & 8'h13) != 8'h03 || block_first_beat[b + 1] - block_first_beat[b] < 2)
        continue;
      data = dma_mem[block_first_beat[b]][511:0];
      decoded = int'({data[47:40], data[39:32]});
      compressed = int'({data[63:56], data[55:48]});
      if (decoded % 8 != 0 || decoded < 8 || decoded > 4096 || compressed < 36 || compressed > 4096)
        return b;
    end
    return -1;
  endfunction

  // The errors case, with the last beat of a block whose header shows a length
  // error held back. Length is the highest code, so the lane's result is final
  // once the header is read, and the block must be judged without its tail.
  task automatic errors_with_held_tail();
    int          held;
    int          lower;
    logic [31:0] count;

    load_case("errors");
    if (!case_ok)
      return;
    watchdog_cycles = cycle + 2 * traffic_limit() + 20000;
    replay_far_ahead();
    mac_ready_mode = READY_RANDOM;
    mac_ready_percent = 70;
    dma_inorder = 1'b0;
    dma_lag = 1;
    held = header_error_block();
    require(held >= 0, "errors: no block of two beats or more whose header shows a length error");
    dma_hold = held >= 0 ? block_first_beat[held + 1] - 1 : -1;
    traffic_start(0, summary[11]);

    if (held >= 0) begin
      lower = 0;
      for (int b = 0; b < block_count; b++)
        if ((block_status(b) & 8'h13) == 8'h03 && $signed(block_seq(b) - block_seq(held)) <= 0)
          lower++;
      wait_dma_settled();
      count = '0;
      for (int i = 0; i < 40 && count < 32'(lower); i++) begin
        reg_read_word(ADDR_COUNT_LENGTH_ERRORS, count);
        if (count < 32'(lower))
          wait_cycles(100);
      end
      if (count < 32'(lower))
        fail($sformatf("block %0d (seq %0d) with a bad header is not judged while its last beat is held: COUNT_LENGTH_ERRORS %0d, expected at least %0d",
                       held, block_seq(held), count, lower));
      else
        note($sformatf("errors: block %0d judged with its last beat held, COUNT_LENGTH_ERRORS %0d", held, count));
      @(negedge core_clk);
      dma_hold = -1;
    end

    wait_traffic_done(traffic_limit(), mac_count);
    require(beats_checked > 0, "errors: no MAC beat was compared");
    check_summary_counters();
    check_idle_status("errors");
  endtask

  task automatic test_lengths();
    run_case("lengths", 1'b0, 0, READY_ALWAYS);
    if (!case_ok)
      return;
    core_reset_pulse(16);
    run_case("records", 1'b0, 1, READY_RANDOM);
    if (!case_ok)
      return;
    core_reset_pulse(16);
    run_case("overruns", 1'b1, 0, READY_RANDOM, 60);
  endtask

  task automatic test_stalls();
    logic [63:0] lowest;

    // small frames released a few at a time against the four-cycle bound
    load_case("small");
    if (!case_ok)
      return;
    watchdog_cycles = cycle + 4 * traffic_limit() + 100000;
    lowest = lowest_stamp();
    require(lowest > 0, "small: a stamp of 0 cannot be held back");
    replay_target = lowest - 64'd1;
    replay_mode = REPLAY_HELD;
    mac_ready_mode = READY_ALWAYS;
    dma_inorder = 1'b0;
    dma_lag = 1;
    traffic_start(0, summary[11]);
    wait_dma_settled();
    wait_cycles(400);
    release_in_groups(20, 12, 300);
    wait_traffic_done(traffic_limit(), mac_count);
    require(latency_checked > 0, "small: no packet was held to the release bound");
    note($sformatf("small: %0d packets held to the release bound, worst %0d cycles",
                   latency_checked, worst_latency));
    check_summary_counters();

    // the same frames through random and long MAC stalls
    core_reset_pulse(16);
    load_case("small");
    if (!case_ok)
      return;
    replay_far_ahead();
    mac_ready_mode = READY_STALLS;
    mac_ready_percent = 50;
    traffic_start(0, summary[11]);
    wait_traffic_done(8 * traffic_limit(), mac_count);
    check_summary_counters();

    core_reset_pulse(16);
    load_case("workload");
    if (!case_ok)
      return;
    watchdog_cycles = cycle + 8 * traffic_limit() + 100000;
    replay_far_ahead();
    mac_ready_mode = READY_STALLS;
    mac_ready_percent = 60;
    dma_lag = 2;
    traffic_start(0, summary[11]);
    wait_traffic_done(8 * traffic_limit(), mac_count);
    check_summary_counters();
    check_idle_status("stalls");
  endtask

  // Register map, block order through EXPECTED_SEQ and SKIP, and context access.
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] expected [COUNTERS];
    logic [31:0] patterns [4];
    logic [11:0] unlisted [8];
    int          skipped;

    watchdog_cycles = cycle + 200000;

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_expect(ADDR_EXPECTED_SEQ, 32'h0, "EXPECTED_SEQ after reset");
    reg_expect(ADDR_COMMAND, 32'h0, "COMMAND");
    reg_expect(ADDR_CTX_COMMAND, 32'h0, "CTX_COMMAND");
    check_counters_zero("after reset");
    unlisted = '{12'h010, 12'h01C, 12'h044, 12'h0FC, 12'h108, 12'h11C, 12'h140, 12'hFFC};
    foreach (unlisted[i])
      reg_expect(unlisted[i], 32'h0, "unlisted address");

    // access
    patterns = '{32'hffff_ffff, 32'ha5a5_5a5a, 32'h5a5a_a5a5, 32'h0000_0000};
    foreach (patterns[i]) begin
      reg_write_word(ADDR_EXPECTED_SEQ, patterns[i]);
      reg_expect(ADDR_EXPECTED_SEQ, patterns[i], "EXPECTED_SEQ");
    end
    for (int i = 0; i < 8; i++)
      reg_write_word(ADDR_CTX_DATA + 12'(4 * i), 32'h0101_0101 * (i + 1) ^ 32'h8040_2010);
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_CTX_DATA + 12'(4 * i), 32'h0101_0101 * (i + 1) ^ 32'h8040_2010, "CTX_DATA");
    reg_write_word(ADDR_CTX_FLOW, 32'h7f);
    reg_read_word(ADDR_CTX_FLOW, data);
    if (data[6:0] !== 7'h7f)
      fail($sformatf("CTX_FLOW reads %h after a write of 7f", data));
    reg_write_word(ADDR_CTX_FLOW, 32'h2a);
    reg_read_word(ADDR_CTX_FLOW, data);
    if (data[6:0] !== 7'h2a)
      fail($sformatf("CTX_FLOW reads %h after a write of 2a", data));
    reg_write_word(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_word(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_write_word(12'h010, 32'hffff_ffff);
    reg_expect(12'h010, 32'h0, "unlisted address after a write");
    reg_write_word(ADDR_COMMAND, 32'h0);
    reg_expect(ADDR_EXPECTED_SEQ, 32'h0, "EXPECTED_SEQ after COMMAND 0");
    reg_write_word(ADDR_COMMAND, 32'h1);
    reg_expect(ADDR_EXPECTED_SEQ, 32'h1, "EXPECTED_SEQ after SKIP");
    reg_expect(ADDR_COUNT_LOST, 32'h1, "COUNT_LOST after SKIP");
    reg_expect(ADDR_COMMAND, 32'h0, "COMMAND after SKIP");
    reg_write_word(ADDR_COUNT_LOST, 32'h1234);
    reg_expect(ADDR_COUNT_LOST, 32'h0, "COUNT_LOST after a clearing write");

    // a block that no later block follows in its lane, passed over with SKIP
    load_case("smoke");
    if (!case_ok)
      return;
    require(mapping_ok && block_count >= 4, "smoke: needs four clean blocks");
    skipped = block_count - 3;
    block_omit[skipped] = 1'b1;
    replay_far_ahead();
    mac_ready_mode = READY_ALWAYS;
    dma_inorder = 1'b0;
    dma_lag = 0;
    traffic_start(0, summary[11]);
    while (!(dma_finished() && mac_packet >= block_first_packet[skipped]))
      wait_cycles(16);
    wait_cycles(600);
    if (mac_packet != block_first_packet[skipped] || mac_in_frame)
      fail("SKIP: packets left past a missing block");
    reg_expect(ADDR_EXPECTED_SEQ, block_seq(skipped), "EXPECTED_SEQ at the missing block");
    @(negedge core_clk);
    mac_packet = block_first_packet[skipped + 1];
    mac_expect = packet_first_beat[mac_packet];
    reg_write_word(ADDR_COMMAND, 32'h1);
    wait_traffic_done(traffic_limit(), mac_count);
    summary_counters(expected);
    expected[0] = summary[4] - 1;
    expected[5] = summary[9] + 1;
    expected[6] = summary[2] - 32'(block_first_packet[skipped + 1] - block_first_packet[skipped]);
    check_counters(expected, "SKIP");
    reg_expect(ADDR_EXPECTED_SEQ, block_seq(block_count - 1) + 1, "EXPECTED_SEQ after the case");

    // counters clear on a write of any value
    for (int i = 0; i < COUNTERS; i++) begin
      reg_write_word(COUNTER_ADDRESS[i], random_word());
      reg_expect(COUNTER_ADDRESS[i], 32'h0, {"clearing write to ", COUNTER_NAME[i]});
    end
    block_omit[skipped] = 1'b0;

    // EXPECTED_SEQ two behind: two lost blocks, then the same output
    core_reset_pulse(16);
    traffic_start(0, summary[11] - 32'd2);
    wait_traffic_done(traffic_limit(), mac_count);
    summary_counters(expected);
    expected[5] = summary[9] + 2;
    check_counters(expected, "EXPECTED_SEQ two behind");

    // EXPECTED_SEQ one ahead: the first block is stale
    core_reset_pulse(16);
    traffic_start(0, summary[11] + 32'd1);
    @(negedge core_clk);
    mac_packet = block_first_packet[1];
    mac_expect = packet_first_beat[mac_packet];
    wait_traffic_done(traffic_limit(), mac_count);
    summary_counters(expected);
    expected[0] = summary[4] - 1;
    expected[4] = summary[8] + 1;
    expected[6] = summary[2] - 32'(block_first_packet[1]);
    check_counters(expected, "EXPECTED_SEQ one ahead");

    core_reset_pulse(16);
    test_contexts();
  endtask

  // context of one flow through the register port
  task automatic context_write(input int flow, input logic [255:0] value, input bit tracked);
    int slot;
    reg_write_word(ADDR_CTX_FLOW, 32'(flow));
    for (int i = 0; i < 8; i++)
      reg_write_word(ADDR_CTX_DATA + 12'(4 * i), value[32*i +: 32]);
    slot = write_count;
    if (tracked) begin
      write_value[slot] = value;
      write_request[slot] = cycle;
      write_ack[slot] = 0;
      write_count++;
    end
    reg_write_word(ADDR_CTX_COMMAND, 32'h2);
    if (tracked)
      write_ack[slot] = reg_ack_cycle;
  endtask

  task automatic context_read(input int flow, output logic [255:0] value,
                              output longint request, output longint ack);
    logic [31:0] word;
    reg_write_word(ADDR_CTX_FLOW, 32'(flow));
    reg_write_word(ADDR_CTX_COMMAND, 32'h1);
    request = reg_request_cycle;
    ack = reg_ack_cycle;
    for (int i = 0; i < 8; i++) begin
      reg_read_word(ADDR_CTX_DATA + 12'(4 * i), word);
      value[32*i +: 32] = word;
    end
  endtask

  // A read in traffic returns the context after some packet of the flow that
  // was in flight around the access, zero after a block start, or what the
  // flow held before the pass if no block has started yet.
  task automatic context_read_check(input logic [255:0] value, input longint request, input longint ack);
    int  earlier;
    bit  found;
    bit  zero_allowed;

    while (cycle < ack + CONTEXT_MARGIN + 16)
      wait_cycles(16);
    earlier = -1;
    for (int p = 0; p < packet_count; p++)
      if (packet_flow(p) == context_flow && packet_first_cycle[p] >= 0 && packet_first_cycle[p] < request)
        earlier = p;
    found = earlier >= 0 ? value == packet_header(earlier) : value == context_leftover;
    zero_allowed = earlier < 0;
    for (int p = earlier + 1; p < packet_count; p++) begin
      if (packet_first_cycle[p] < 0 || packet_first_cycle[p] > ack + CONTEXT_MARGIN)
        break;
      if (earlier >= 0 && packet_block[p] != packet_block[earlier])
        zero_allowed = 1'b1;
      if (packet_flow(p) == context_flow && value == packet_header(p))
        found = 1'b1;
    end
    // a later block may have started, and cleared the contexts, before the ack
    for (int b = earlier < 0 ? 0 : packet_block[earlier] + 1; b < block_count; b++)
      if (block_drained(b) && block_accept_first[b] >= 0 && block_accept_first[b] < ack)
        zero_allowed = 1'b1;
    if (value == '0 && zero_allowed)
      found = 1'b1;
    if (!found)
      fail($sformatf("context read of flow %0d gives %h, which matches no order against its packets (last packet before %0d)",
                     context_flow, value, earlier));
  endtask

  // Holds a block's last beat, stages a context access, then lets the block go
  // and issues the access a given number of cycles later, so that the accesses
  // sweep across the drain of the flow's packets.
  task automatic context_step(input int block, input int offset, input bit write);
    logic [255:0] value;
    logic [31:0]  word;
    longint       request;
    longint       ack;
    int           slot;

    dma_stop = block_first_beat[block + 1] - 1;
    while (dma_order_next < dma_stop)
      wait_cycles(4);
    wait_cycles(100);
    reg_write_word(ADDR_CTX_FLOW, 32'(context_flow));
    value = {random_word(), random_word(), random_word(), random_word(),
             random_word(), random_word(), random_word(), random_word()};
    if (write)
      for (int i = 0; i < 8; i++)
        reg_write_word(ADDR_CTX_DATA + 12'(4 * i), value[32*i +: 32]);
    slot = write_count;
    if (write) begin
      write_value[slot] = value;
      write_ack[slot] = 0;
    end

    @(negedge core_clk);
    dma_stop = DMA_WORDS;
    wait_cycles(offset);
    if (write) begin
      write_request[slot] = cycle;
      write_count++;
    end
    reg_write_word(ADDR_CTX_COMMAND, write ? 32'h2 : 32'h1);
    request = reg_request_cycle;
    ack = reg_ack_cycle;
    if (write) begin
      write_ack[slot] = ack;
    end else begin
      for (int i = 0; i < 8; i++) begin
        reg_read_word(ADDR_CTX_DATA + 12'(4 * i), word);
        value[32*i +: 32] = word;
      end
      context_read_check(value, request, ack);
    end
  endtask

  task automatic context_pass(input int first_offset, input int step, input bit write);
    int offset;
    @(negedge core_clk);
    clear_packet_history();
    write_retired = write_count;
    context_block = -1;
    context_delta = '0;
    traffic_start(0, summary[11]);
    offset = first_offset;
    for (int b = 0; b < block_count; b++) begin
      context_step(b, offset, write);
      offset += step;
    end
    wait_traffic_done(traffic_limit(), mac_count);
    check_idle_status("contexts pass");
  endtask

  task automatic test_contexts();
    int           limit;
    int           counts [128];
    int           flow;
    int           last_block;
    longint       request;
    longint       ack;
    logic [255:0] value;
    logic [255:0] expected;
    logic [31:0]  status;

    load_case("contexts");
    if (!case_ok)
      return;
    require(mapping_ok, "contexts: blocks.hex and packets.hex do not agree");
    watchdog_cycles = cycle + 150000;
    for (int f = 0; f < 128; f++)
      counts[f] = 0;
    for (int p = 0; p < packet_count; p++)
      counts[packet_flow(p) % 128]++;
    flow = 0;
    for (int f = 0; f < 128; f++)
      if (counts[f] >= counts[flow])
        flow = f;
    context_flow = flow;
    replay_far_ahead();
    mac_ready_mode = READY_ALWAYS;
    dma_inorder = 1'b1;
    dma_lag = 0;

    // writes swept across the drain of each block, the case sent once a pass
    context_mode = 1'b1;
    write_count = 0;
    writes_seen = 0;
    for (int pass = 0; pass < 8; pass++)
      context_pass(pass * 12, 4, 1'b1);
    context_mode = 1'b0;
    note($sformatf("contexts: %0d writes to flow %0d, %0d seen by its packets, %0d of them between two",
                   write_count, flow, writes_seen, writes_between));
    require(writes_between > 0, "contexts: no context write fell between two packets of the flow");

    // reads swept the same way; the last block starts the contexts afresh
    // even when a bad first record leaves it without packets
    last_block = 0;
    for (int b = 0; b < block_count; b++)
      if (block_drained(b))
        last_block = b;
    context_read(flow, context_leftover, request, ack);
    for (int pass = 0; pass < 8; pass++) begin
      context_pass(pass * 12 + 2, 4, 1'b0);
      context_leftover = '0;
      for (int p = 0; p < packet_count; p++)
        if (packet_block[p] == last_block && packet_flow(p) == flow)
          context_leftover = packet_header(p);
    end

    // one read while the MAC is stalled and the release buffer is full
    dma_inorder = 1'b0;
    traffic_start(0, summary[11]);
    mac_ready_mode = READY_LOW;
    wait_dma_settled();
    wait_cycles(300);
    reg_read_word(ADDR_STATUS, status);
    // 64 cycles for the access, and both crossings with a registered stage on each side
    limit = 64 + 8 + int'(8.0 * reg_period / core_period);
    context_read(flow, value, request, ack);
    note($sformatf("contexts: CTX_COMMAND acknowledged %0d core cycles after its request with the MAC stalled",
                   ack - request));
    if (ack - request > limit)
      fail($sformatf("CTX_COMMAND took %0d core cycles with the MAC stalled, more than %0d",
                     ack - request, limit));
    mac_ready_mode = READY_ALWAYS;
    wait_traffic_done(traffic_limit(), mac_count);
    check_idle_status("contexts");

    // after the last block each flow holds its last header of that block
    for (int f = 0; f < 128; f++) begin
      if (counts[f] == 0 && f % 25 != 1)
        continue;
      expected = '0;
      for (int p = 0; p < packet_count; p++)
        if (packet_block[p] == last_block && packet_flow(p) == f)
          expected = packet_header(p);
      context_read(f, value, request, ack);
      if (value !== expected)
        fail($sformatf("context of flow %0d after the case is %h, expected %h", f, value, expected));
    end
    expected = {random_word(), random_word(), random_word(), random_word(),
                random_word(), random_word(), random_word(), random_word()};
    context_write(flow, expected, 1'b0);
    context_read(flow, value, request, ack);
    if (value !== expected)
      fail($sformatf("context of flow %0d reads %h after a write of %h", flow, value, expected));
    reg_expect(ADDR_COUNT_BLOCKS, 17 * summary[4], "COUNT_BLOCKS after 17 passes of contexts");
    reg_expect(ADDR_COUNT_PACKETS, 17 * summary[2], "COUNT_PACKETS after 17 passes of contexts");
    reg_expect(ADDR_COUNT_RECORD_ERRORS, 17 * summary[10], "COUNT_RECORD_ERRORS after 17 passes of contexts");
  endtask

  // Core reset alone: in each cycle of a register access, around the first
  // cycle after it ends, and in each cycle of a block transfer and a MAC frame.
  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected [COUNTERS];
    bit          done;
    int          span;
    int          restart;
    int          target;
    longint      fall;
    longint      start;

    watchdog_cycles = cycle + 250000;

    // length of a plain access in core cycles
    start = cycle;
    reg_read_word(ADDR_ID, data);
    span = int'(cycle - start) + 4;
    note($sformatf("core_reset: a register access spans %0d core cycles", span - 4));

    for (int d = 0; d <= span; d++) begin
      for (int kind = 0; kind < 3; kind++) begin
        value = 32'h5000_0000 + 32'(d * 4 + kind);
        reg_write_word(ADDR_EXPECTED_SEQ, kind == 2 ? 32'd5 : value);
        fall = 0;
        fork
          reg_access(kind != 0, kind == 2 ? ADDR_COMMAND : ADDR_EXPECTED_SEQ,
                     kind == 2 ? 32'h1 : value, data, done);
          begin
            @(posedge reg_req);
            wait_cycles(d);
            fall = cycle;
            core_reset_pulse(16);
          end
        join
        if (!done)
          fail($sformatf("access %0d cut by a core reset %0d cycles in did not complete", kind, d));
        if (kind == 0 && data !== value && data !== 32'h0)
          fail($sformatf("read of EXPECTED_SEQ with a core reset %0d cycles in returned %h", d, data));
        reg_read_word(ADDR_EXPECTED_SEQ, data);
        if (kind == 0 && data !== 32'h0)
          fail($sformatf("EXPECTED_SEQ is %h after a core reset", data));
        if (kind == 1 && data !== 32'h0 && !(data === value && fall < reg_ack_cycle))
          fail($sformatf("write of EXPECTED_SEQ with a core reset %0d cycles in leaves %h", d, data));
        if (kind == 2 && data !== 32'h0 && !(data === 32'h1 && fall < reg_ack_cycle))
          fail($sformatf("SKIP with a core reset %0d cycles in leaves EXPECTED_SEQ %h", d, data));
      end
    end
    check_counters_zero("after core resets");

    // a request held during the reset, which ends 0 to 15 cycles after it
    for (int d = 0; d < 16; d++) begin
      value = 32'h7000_0000 + 32'(d);
      fork
        begin
          @(negedge core_clk);
          core_rst_n = 1'b0;
          wait_cycles(16);
          wait (reg_req === 1'b1);
          wait_cycles(d);
          core_rst_n = 1'b1;
          fall = cycle;
        end
        begin
          wait_cycles(12);
          reg_access(1'b1, ADDR_EXPECTED_SEQ, value, data, done);
        end
      join
      if (!done)
        fail("write held during a core reset did not complete");
      if (reg_ack_cycle < fall + 3)
        fail($sformatf("write acknowledged %0d cycles after the core reset port rose", reg_ack_cycle - fall));
      reg_expect(ADDR_EXPECTED_SEQ, value, "write held during a core reset");
    end

    // a request raised in the cycles after the reset ends
    for (int d = 0; d < 24; d++) begin
      value = 32'h7100_0000 + 32'(d);
      core_rst_n = 1'b0;
      wait_cycles(16);
      core_rst_n = 1'b1;
      wait_cycles(d % 6);
      reg_write_word(ADDR_EXPECTED_SEQ, value);
      reg_expect(ADDR_EXPECTED_SEQ, value, "write just after a core reset");
    end

    // traffic cut in each cycle of a block transfer
    load_case("smoke");
    if (!case_ok)
      return;
    require(mapping_ok && block_count >= 4, "smoke: needs clean blocks for restarts");
    replay_far_ahead();
    mac_ready_mode = READY_ALWAYS;
    dma_inorder = 1'b0;
    dma_lag = 1;
    restart = 0;
    traffic_start(0, block_seq(0));
    target = 2;
    span = 0;
    for (int b = 0; b < block_count; b++)
      if (block_first_beat[b + 1] - block_first_beat[b] > span) begin
        span = block_first_beat[b + 1] - block_first_beat[b];
        target = b;
      end
    span = 2 * span + 8;
    for (int d = 0; d <= span; d++) begin
      if (restart > target)
        core_reset_restart(16, target, restart);
      while (block_accept_first[target] < 0 && !dma_finished())
        wait_cycles(1);
      wait_cycles(d);
      core_reset_restart(16 + d % 5, -1, restart);
    end

    // traffic cut in each cycle of a long MAC frame
    target = -1;
    for (int p = 0; p < packet_count; p++)
      if (target < 0 || packet_rows(p) > packet_rows(target))
        target = p;
    span = packet_rows(target) + 4;
    for (int d = 0; d <= span; d++) begin
      mac_ready_mode = d % 4 == 3 ? READY_RANDOM : READY_ALWAYS;
      mac_ready_percent = 50;
      if (mac_packet > target)
        core_reset_restart(16, packet_block[target], restart);
      while (packet_first_cycle[target] < 0 && mac_packet <= target)
        wait_cycles(1);
      wait_cycles(d);
      core_reset_restart(16 + d % 3, -1, restart);
    end
    closing_beat_sweep(target, restart);
    mac_ready_mode = READY_ALWAYS;
    wait_traffic_done(traffic_limit(), mac_count);
    note($sformatf("core_reset: %0d frames closed by a reset", frames_cut));
    require(frames_cut > 0, "core_reset: no frame was cut");
    expected = '{default: 32'd0};
    expected[0] = 32'(block_count - restart);
    expected[6] = 32'(packet_count - block_first_packet[restart]);
    check_counters(expected, "after the last restart");
  endtask

  // A long frame is cut while its third beat waits for mac_tready, which rises
  // at a swept edge from 6 before the first edge that samples core_rst_n high
  // to 10 after the reset has released. The closing beat is taken once.
  task automatic closing_beat_sweep(input int target, inout int restart);
    int     closed;
    int     cut;
    longint rise;

    require(packet_length(target) >= 900 && packet_length(target) <= 2000,
            "core_reset: no frame of 900 to 2000 bytes to cut");
    mac_ready_mode = READY_ALWAYS;
    core_reset_restart(16, packet_block[target], restart);
    for (int d = -6; d <= 13; d++) begin
      while (mac_packet <= target && !(mac_packet == target && mac_expect == packet_first_beat[target] + 1))
        @(negedge core_clk);

      // the first beat was taken at the last edge, the second goes at the next
      mac_ready_from = cycle + 1000000;
      mac_ready_mode = READY_FROM;
      wait_cycles(2);
      require(mac_packet == target && mac_expect == packet_first_beat[target] + 2,
              "core_reset: the long frame's first two beats were not taken in a row");
      dma_enable = 1'b0;
      core_rst_n = 1'b0;
      rise = cycle + 17;
      mac_ready_from = rise + d;
      closed = closing_taken;
      cut = frames_cut;
      wait_cycles(16);
      restart = restart_block();
      core_rst_n = 1'b1;
      wait_cycles(24);
      require(core_high_edge == rise, "core_reset: core_rst_n was not sampled high at the planned edge");
      if (closing_taken - closed != 1 || frames_cut - cut != 1)
        fail($sformatf("frame cut with mac_tready first high %0d edges from core_rst_n's rise: %0d closing beats taken, expected 1",
                       d, closing_taken - closed));
      mac_ready_mode = READY_ALWAYS;
      traffic_start(restart, block_seq(restart));
    end
  endtask

  // Resets the core in traffic, and restarts the DMA at the block of the first
  // packet not yet wholly sent, with EXPECTED_SEQ loaded first.
  function automatic int restart_block();
    if (mac_packet >= packet_count)
      return block_count;
    return packet_block[mac_packet];
  endfunction

  task automatic core_reset_restart(input int length, input int forced, output int restart);
    @(negedge core_clk);
    dma_enable = 1'b0;
    core_rst_n = 1'b0;
    wait_cycles(length);
    restart = forced >= 0 ? forced : restart_block();
    core_rst_n = 1'b1;
    wait_cycles(6);
    if (restart < block_count)
      traffic_start(restart, block_seq(restart));
    else
      traffic_point_at(restart);
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [11:0] address;
    bit          done;
    int          span;
    longint      start;

    load_case("workload");
    if (!case_ok)
      return;
    watchdog_cycles = cycle + 100000;
    replay_far_ahead();
    mac_ready_mode = READY_RANDOM;
    mac_ready_percent = 90;
    dma_inorder = 1'b0;
    dma_lag = 1;
    dma_idle_percent = 60;
    traffic_start(0, summary[11]);

    start = reg_cycle;
    reg_read_word(ADDR_ID, data);
    span = int'(reg_cycle - start) + 2;

    for (int d = 0; d <= span; d++) begin
      for (int kind = 0; kind < 2; kind++) begin
        address = ADDR_CTX_DATA + 12'(4 * (d % 8));
        value = random_word();
        reg_read_word(address, old_value);
        fork
          reg_access(kind == 1, kind == 1 ? address : ADDR_ID, value, data, done);
          begin
            @(posedge reg_req);
            wait_reg_cycles(d);
            reg_rst_n = 1'b0;
            wait_reg_cycles(8 + d % 3);
            reg_rst_n = 1'b1;
          end
        join
        if (done && kind == 0 && data !== ID_VALUE)
          fail($sformatf("read of ID with a register reset %0d cycles in returned %h", d, data));
        wait_reg_cycles(2 + d % 3);
        if (kind == 0) begin
          reg_expect(ADDR_ID, ID_VALUE, "first read after a register reset");
        end else begin
          reg_read_word(address, data);
          if (data !== old_value && data !== value)
            fail($sformatf("write cut by a register reset left %h, neither %h nor %h", data, old_value, value));
          reg_write_word(address, value);
          reg_expect(address, value, "repeated write after a register reset");
        end
      end
    end
    dma_idle_percent = 0;
    wait_traffic_done(traffic_limit(), mac_count);
    check_summary_counters();
  endtask

  // Both resets at their minimum lengths, in several orders, from time 0 and
  // then from the state that traffic leaves.
  task automatic both_resets_once(input int order, output int restart);
    int          core_delay;
    int          reg_delay;
    longint      core_fall;
    longint      core_release;
    longint      request;
    longint      ack;
    bit          done;
    bit          done_early;
    logic [31:0] data;
    logic [31:0] data_early;

    case (order)
      0: begin core_delay = 25; reg_delay = 25; end                          // together, an access in flight
      1: begin core_delay = 0;  reg_delay = 5;  end                          // core first
      2: begin core_delay = 0;  reg_delay = 0;  end                          // together
      default: begin core_delay = 100 + random_range(0, 20); reg_delay = 25; end  // core ends last
    endcase
    restart = 0;
    core_fall = 0;
    core_release = 0;
    request = 0;
    ack = 0;
    done_early = 1'b0;
    fork
      begin
        wait_cycles(core_delay);
        @(negedge core_clk);
        dma_enable = 1'b0;
        core_rst_n = 1'b0;
        core_fall = cycle;
        wait_cycles(16);
        restart = restart_block();
        core_rst_n = 1'b1;
        core_release = cycle;
      end
      begin
        wait_cycles(reg_delay);
        reg_rst_n = 1'b0;
        wait_reg_cycles(8);
        reg_rst_n = 1'b1;
        // an access in the first cycle after the register reset ends
        wait_reg_cycles(2);
        reg_access(1'b0, ADDR_EXPECTED_SEQ, '0, data, done);
        request = reg_request_cycle;
        ack = reg_ack_cycle;
      end
      begin
        if (order == 0 || order == 3)
          reg_access(1'b0, ADDR_ID, '0, data_early, done_early);
      end
    join
    if (done_early && data_early !== ID_VALUE)
      fail($sformatf("access in flight at both resets returned %h", data_early));
    if (!done)
      fail($sformatf("first access after both resets (order %0d) did not complete", order));
    else if (data !== 32'h0)
      fail($sformatf("first access after both resets (order %0d) read EXPECTED_SEQ %h", order, data));
    if (request >= core_fall + 5 && request < core_release && ack < core_release + 3)
      fail("an access completed before the core reset had ended");
    wait_cycles(6);
    reg_expect(ADDR_ID, ID_VALUE, "ID after both resets");
    reg_expect(ADDR_COUNT_PACKETS, 32'h0, "COUNT_PACKETS after both resets");
  endtask

  task automatic test_both_resets();
    int          restart;
    logic [31:0] expected [COUNTERS];

    watchdog_cycles = 100000;

    // from time 0, both low from the random start state
    fork
      begin
        wait_cycles(16);
        core_rst_n = 1'b1;
      end
      begin
        wait_reg_cycles(8);
        reg_rst_n = 1'b1;
        wait_reg_cycles(2);
        reg_expect(ADDR_ID, ID_VALUE, "first access after the resets from time 0");
      end
    join
    reg_expect(ADDR_EXPECTED_SEQ, 32'h0, "EXPECTED_SEQ after the resets from time 0");
    check_counters_zero("after the resets from time 0");

    load_case("smoke");
    if (!case_ok)
      return;
    require(mapping_ok, "smoke: blocks.hex and packets.hex do not agree");
    replay_far_ahead();
    mac_ready_mode = READY_RANDOM;
    mac_ready_percent = 80;
    dma_inorder = 1'b0;
    dma_lag = 1;
    restart = 0;
    traffic_start(0, block_seq(0));
    for (int i = 0; i < 8; i++) begin
      wait_cycles(random_range(100, 900));
      both_resets_once(i % 4, restart);
      if (restart < block_count)
        traffic_start(restart, block_seq(restart));
      else
        traffic_point_at(restart);
    end
    wait_traffic_done(traffic_limit(), mac_count);
    expected = '{default: 32'd0};
    expected[0] = 32'(block_count - restart);
    expected[6] = 32'(packet_count - block_first_packet[restart]);
    check_counters(expected, "after the last pair of resets");
  endtask

  task automatic test_idle();
    logic [63:0] lowest;
    logic [31:0] status;

    // traffic, then idle with nothing held
    run_case("smoke", 1'b0, 1, READY_ALWAYS);
    if (!case_ok)
      return;
    watchdog_cycles = cycle + 60000;
    wait_cycles(200);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    wait_cycles(8000);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    check_idle_status("after idle");

    // a reset after idle
    core_reset_pulse(16);
    reg_expect(ADDR_EXPECTED_SEQ, 32'h0, "EXPECTED_SEQ after a reset in idle");
    check_counters_zero("after a reset in idle");

    // packets held through a long idle, then released against the bound
    load_case("idle");
    if (!case_ok)
      return;
    watchdog_cycles = cycle + 2 * traffic_limit() + 60000;
    lowest = lowest_stamp();
    require(lowest > 0, "idle: a stamp of 0 cannot be held back");
    replay_target = lowest > 64'd1000000 ? lowest - 64'd1000000 : '0;
    replay_value = replay_target;
    replay_mode = REPLAY_HELD;
    mac_ready_mode = READY_ALWAYS;
    dma_lag = 0;
    traffic_start(0, summary[11]);
    wait_dma_settled();
    wait_cycles(10000);
    reg_read_word(ADDR_STATUS, status);
    if (status[4] !== 1'b1)
      fail($sformatf("STATUS %h does not show the held packets", status));
    release_in_groups(20, 12, 300);
    wait_traffic_done(traffic_limit(), mac_count);
    require(latency_checked > 0, "idle: no packet was held to the release bound");
    check_summary_counters();
    check_idle_status("idle");
  endtask

  // MAIN SEQUENCE
  initial begin : sequence_main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("lag=%d", lag_override))
      lag_override = -1;
    for (int b = 0; b < BLOCK_WORDS; b++) begin
      block_omit[b] = 1'b0;
      block_accept_first[b] = -1;
    end
    clear_packet_history();
    note($sformatf("run %s, core_clk %0.4f ns", test_name, core_period));

    // both resets from time 0, longer than their minimum lengths
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    if (test_name == "both_resets") begin
      test_both_resets();
    end else begin
      wait_cycles(24);
      core_rst_n = 1'b1;
      wait_reg_cycles(10);
      reg_rst_n = 1'b1;
      wait_reg_cycles(4);
      case (test_name)
        "workload":   test_workload();
        "inorder":    test_inorder();
        "errors":     test_errors();
        "lengths":    test_lengths();
        "history":    run_case("history", 1'b0, 2, READY_ALWAYS);
        "stalls":     test_stalls();
        "registers":  test_registers();
        "core_reset": test_core_reset();
        "reg_reset":  test_reg_reset();
        "idle":       test_idle();
        "smoke":      run_case("smoke", 1'b0, 2, READY_RANDOM);
        default:      fail({"unknown run ", test_name});
      endcase
    end
    wait_cycles(50);
    finish_bench();
  end

endmodule
