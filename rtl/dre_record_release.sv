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
  // stage in front of the skid register. The head packet's first row waits
  // there for its release. A released beat leaves the read port whenever the
  // skid register is empty, into the output register if the MAC takes a
  // beat and into the skid register otherwise, so the read enable depends
  // on flops only.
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
  logic       skid_valid;
  logic       leave;
  logic       read_rest;
  logic       read_head0;
  logic       read_head1;
  logic       read;

  assign leave   = held && (!held_first || ready) && !skid_valid;
  assign advance = leave && held_first;

  assign read_rest  = rest_beats != 6'd0;
  assign read_head0 = !read_rest && head0_valid && !head_read;
  assign read_head1 = !read_rest && advance && head1_valid;
  assign read       = (!held || leave) && (read_rest || read_head0 || read_head1);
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
      else if (leave)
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

  // SKID REGISTER
  // It is loaded with every beat that leaves the read port, and it counts as
  // full only when the output register did not take that beat.
  logic         accept;
  logic [511:0] skid_data;
  logic         skid_first;
  logic         skid_last;
  logic [6:0]   skid_bytes;
  logic         skid_error_flag;

  assign accept = !mac_tvalid || mac_tready;

  always_ff @(posedge clk)
    if (rst)
      skid_valid <= 1'b0;
    else
      skid_valid <= !accept && (skid_valid || leave);

  always_ff @(posedge clk)
    if (leave) begin
      skid_data       <= read_data;
      skid_first      <= held_first;
      skid_last       <= held_last;
      skid_bytes      <= held_bytes;
      skid_error_flag <= held_error_flag;
    end

  // OUTPUT REGISTER
  // The control flops here have no plain reset, because a frame cut by a
  // core reset must still be closed. A beat that continues a started frame
  // becomes one closing beat with tlast and tuser, held until mac_tready,
  // also after the reset. A first beat that was not taken is withdrawn.
  // mac_tready only enables this register, which loads whenever it may, so
  // the data under a low mac_tvalid is undefined; the sideband bits are held
  // at a defined value then.
  logic        mac_first;      // the beat on the port is a packet's first
  logic        mac_cut;        // the beat on the port closes a cut frame
  logic        next_valid;
  logic        next_first;
  logic        next_last;
  logic [6:0]  next_bytes;
  logic        next_error_flag;
  logic [63:0] last_keep;

  assign next_valid      = skid_valid || leave;
  assign next_first      = skid_valid ? skid_first : held_first;
  assign next_last       = skid_valid ? skid_last : held_last;
  assign next_bytes      = skid_valid ? skid_bytes : held_bytes;
  assign next_error_flag = skid_valid ? skid_error_flag : held_error_flag;

  always_comb
    for (int i = 0; i < 64; i++)
      last_keep[i] = 7'(i) < next_bytes;

  always_ff @(posedge clk)
    if (rst) begin
      mac_tvalid <= (mac_tvalid && mac_tready && !mac_tlast) || (mac_tvalid && !mac_tready && !mac_first);
      mac_tlast  <= 1'b1;
      mac_tuser  <= 1'b1;
      mac_tkeep  <= 64'd1;
      mac_first  <= 1'b0;
      mac_cut    <= 1'b1;
    end else if (accept) begin
      mac_tvalid <= next_valid;
      mac_tlast  <= next_valid && next_last;
      mac_tuser  <= next_valid && next_last && next_error_flag;
      mac_tkeep  <= (next_valid && next_last) ? last_keep : '1;
      mac_first  <= next_first;
      mac_cut    <= 1'b0;
    end

  always_ff @(posedge clk)
    if (accept)
      mac_tdata <= skid_valid ? skid_data : read_data;

  always_ff @(posedge clk)
    if (rst)
      sts_packet <= 1'b0;
    else
      sts_packet <= mac_tvalid && mac_tready && mac_tlast && !mac_cut;

  assign busy = head0_valid || head1_valid || fetched != committed || held || read_rest || skid_valid || mac_tvalid;

endmodule
