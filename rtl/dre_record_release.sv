// Release buffer: holds packets in arrival order and sends each to the MAC when the replay time reaches its stamp.
module dre_record_release (
  input  logic         clk,
  input  logic         rst,

  // ADMISSION, FROM THE ALIGNER
  input  logic         admit,
  input  logic [4:0]   admit_entry,
  input  logic [11:0]  admit_length,
  input  logic         admit_error_flag,
  output logic         row_freed,
  output logic         entry_freed,

  // WRITE STAGE, FROM THE CONTEXT PIPELINE
  input  logic         row_write,
  input  logic [5:0]   row_address,
  input  logic [511:0] row_data,
  input  logic         stamp_write,
  input  logic [4:0]   stamp_entry,
  input  logic [63:0]  stamp,
  input  logic         commit,

  input  logic [63:0]  replay_time,

  output logic [511:0] mac_tdata,
  output logic [63:0]  mac_tkeep,
  output logic         mac_tlast,
  output logic         mac_tuser,
  output logic         mac_tvalid,
  input  logic         mac_tready,

  output logic         sts_packet,
  output logic         busy
);

  localparam int ENTRIES = 32;

  // DESCRIPTORS
  logic [63:0] entry_stamp      [ENTRIES];
  logic [11:0] entry_length     [ENTRIES];
  logic        entry_error_flag [ENTRIES];
  logic [5:0]  committed;      // entries written up to their last beat
  logic [5:0]  fetched;        // entries moved to the head registers

  always_ff @(posedge clk)
    if (admit) begin
      entry_length[admit_entry]     <= admit_length;
      entry_error_flag[admit_entry] <= admit_error_flag;
    end

  always_ff @(posedge clk)
    if (stamp_write)
      entry_stamp[stamp_entry] <= stamp;

  // HEAD REGISTERS
  // Head 0 is the next packet to release and head 1 the one after it. Both
  // stamps are compared every cycle, so a new head's result is ready when the
  // previous packet is released.
  logic        head0_valid;
  logic [63:0] head0_stamp;
  logic [5:0]  head0_beats;
  logic [6:0]  head0_last_bytes;
  logic        head0_error_flag;
  logic        head1_valid;
  logic [63:0] head1_stamp;
  logic [5:0]  head1_beats;
  logic [6:0]  head1_last_bytes;
  logic        head1_error_flag;
  logic        load_head1;
  logic        shift_head;
  logic        advance;
  logic [11:0] fetch_length;

  assign fetch_length = entry_length[fetched[4:0]];
  assign load_head1   = fetched != committed && (!head1_valid || shift_head);
  assign shift_head   = head1_valid && (!head0_valid || advance);
  assign entry_freed  = load_head1;

  always_ff @(posedge clk)
    if (rst) begin
      committed   <= '0;
      fetched     <= '0;
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
    end else begin
      committed <= committed + {5'd0, commit};
      fetched   <= fetched + {5'd0, load_head1};
      if (shift_head)
        head0_valid <= 1'b1;
      else if (advance)
        head0_valid <= 1'b0;
      if (load_head1)
        head1_valid <= 1'b1;
      else if (shift_head)
        head1_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (load_head1) begin
      head1_stamp      <= entry_stamp[fetched[4:0]];
      head1_beats      <= fetch_length[11:6] + {5'd0, fetch_length[5:0] != 6'd0};
      head1_last_bytes <= {fetch_length[5:0] == 6'd0, fetch_length[5:0]};
      head1_error_flag <= entry_error_flag[fetched[4:0]];
    end

  always_ff @(posedge clk)
    if (shift_head) begin
      head0_stamp      <= head1_stamp;
      head0_beats      <= head1_beats;
      head0_last_bytes <= head1_last_bytes;
      head0_error_flag <= head1_error_flag;
    end

  // RELEASE COMPARE
  // The replay time is registered at the port, the 32-bit halves are compared
  // in the next stage and combined in the release decision.
  logic [63:0] replay;
  logic [2:0]  compare0;
  logic [2:0]  compare1;
  logic [2:0]  head0_compare;   // high greater, high equal, low greater or equal
  logic        ready;

  always_ff @(posedge clk)
    replay <= replay_time;

  always_comb begin
    compare0 = {replay[63:32] > head0_stamp[63:32], replay[63:32] == head0_stamp[63:32], replay[31:0] >= head0_stamp[31:0]};
    compare1 = {replay[63:32] > head1_stamp[63:32], replay[63:32] == head1_stamp[63:32], replay[31:0] >= head1_stamp[31:0]};
  end

  always_ff @(posedge clk)
    head0_compare <= shift_head ? compare1 : compare0;

  assign ready = head0_valid && (head0_compare[2] || (head0_compare[1] && head0_compare[0]));

  // ROW READER
  // The memory's read port holds its data until the next read, so it is the
  // stage in front of the output register. The head packet's first row waits
  // there for its release. mac_tready reaches the read enable through a few
  // gates, so a stalled beat is never overwritten.
  logic       held;
  logic       held_first;
  logic       held_last;
  logic [6:0] held_bytes;
  logic       held_error_flag;
  logic [5:0] rest_beats;       // beats of the current packet still to read
  logic [6:0] rest_last_bytes;
  logic       rest_error_flag;
  logic       head_read;        // head 0's first row has been read
  logic [5:0] read_row;
  logic       accept;
  logic       release_beat;
  logic       move;
  logic       read_rest;
  logic       read_head0;
  logic       read_head1;
  logic       read;

  assign accept       = !mac_tvalid || mac_tready;
  assign release_beat = held && (!held_first || ready);
  assign move         = release_beat && accept;
  assign advance      = move && held_first;

  assign read_rest  = rest_beats != 6'd0;
  assign read_head0 = !read_rest && head0_valid && !head_read;
  assign read_head1 = !read_rest && advance && head1_valid;

  // The read enable is formed for both values of accept, which then selects
  // one, so mac_tready passes only two gates on its way to the memory.
  logic read_taken;
  logic read_stalled;

  assign read_taken   = (!held || release_beat) && (read_rest || read_head0 || (!read_rest && release_beat && held_first && head1_valid));
  assign read_stalled = !held && (read_rest || read_head0);
  assign read         = accept ? read_taken : read_stalled;
  assign row_freed  = read;

  always_ff @(posedge clk)
    if (rst) begin
      held       <= 1'b0;
      rest_beats <= '0;
      head_read  <= 1'b0;
      read_row   <= '0;
    end else begin
      if (read)
        held <= 1'b1;
      else if (move)
        held <= 1'b0;
      if (read && read_rest)
        rest_beats <= rest_beats - 6'd1;
      else if (read && read_head0)
        rest_beats <= head0_beats - 6'd1;
      else if (read && read_head1)
        rest_beats <= head1_beats - 6'd1;
      if (advance)
        head_read <= read && read_head1;
      else if (read && read_head0)
        head_read <= 1'b1;
      read_row <= read_row + {5'd0, read};
    end

  always_ff @(posedge clk)
    if (read) begin
      if (read_rest) begin
        held_first      <= 1'b0;
        held_last       <= rest_beats == 6'd1;
        held_bytes      <= rest_last_bytes;
        held_error_flag <= rest_error_flag;
      end else if (read_head0) begin
        held_first      <= 1'b1;
        held_last       <= head0_beats == 6'd1;
        held_bytes      <= head0_last_bytes;
        held_error_flag <= head0_error_flag;
      end else begin
        held_first      <= 1'b1;
        held_last       <= head1_beats == 6'd1;
        held_bytes      <= head1_last_bytes;
        held_error_flag <= head1_error_flag;
      end
    end

  always_ff @(posedge clk)
    if (read && read_head0) begin
      rest_last_bytes <= head0_last_bytes;
      rest_error_flag <= head0_error_flag;
    end else if (read && read_head1) begin
      rest_last_bytes <= head1_last_bytes;
      rest_error_flag <= head1_error_flag;
    end

  // PACKET MEMORY
  logic [511:0] read_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    dre_ram_64x64 u_ram (
      .clk           (clk),
      .read_enable   (read),
      .read_address  (read_row),
      .read_data     (read_data[64*b +: 64]),
      .write_enable  (row_write),
      .write_address (row_address),
      .write_data    (row_data[64*b +: 64]),
      .write_bytes   (8'hff)
    );
  end

  // OUTPUT REGISTER
  // The control flops here have no plain reset, because a frame cut by a
  // core reset must still be closed. A beat that continues a started frame
  // becomes one closing beat with tlast and tuser, held until mac_tready,
  // also after the reset. A first beat that was not taken is withdrawn.
  logic        mac_first;      // the beat on the port is a packet's first
  logic        mac_cut;        // the beat on the port closes a cut frame
  logic [63:0] last_keep;

  always_comb
    for (int i = 0; i < 64; i++)
      last_keep[i] = 7'(i) < held_bytes;

  always_ff @(posedge clk)
    if (rst) begin
      mac_tvalid <= (mac_tvalid && mac_tready && !mac_tlast) || (mac_tvalid && !mac_tready && !mac_first);
      mac_tlast  <= 1'b1;
      mac_tuser  <= 1'b1;
      mac_tkeep  <= 64'd1;
      mac_first  <= 1'b0;
      mac_cut    <= 1'b1;
    end else if (move) begin
      mac_tvalid <= 1'b1;
      mac_tlast  <= held_last;
      mac_tuser  <= held_last && held_error_flag;
      mac_tkeep  <= held_last ? last_keep : '1;
      mac_first  <= held_first;
      mac_cut    <= 1'b0;
    end else if (mac_tready) begin
      mac_tvalid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (move)
      mac_tdata <= read_data;

  always_ff @(posedge clk)
    if (rst)
      sts_packet <= 1'b0;
    else
      sts_packet <= mac_tvalid && mac_tready && mac_tlast && !mac_cut;

  assign busy = head0_valid || head1_valid || fetched != committed || held || read_rest || mac_tvalid;

endmodule
