// Packet aligner: cuts packets out of the row buffer at byte 0 of a beat and reserves their release space.
module dre_record_align (
  input  logic         clk,
  input  logic         rst,

  // ROW BUFFER
  input  logic [4:0]   write_pointer,
  output logic [3:0]   window_row,
  output logic [2:0]   window_shift,
  input  logic [511:0] window_data,
  input  logic         window_last_a,
  input  logic [3:0]   window_words_a,
  input  logic         window_last_b,
  input  logic [3:0]   window_words_b,
  input  logic [63:0]  window_stamp,
  output logic         drain_credit,

  // DESCRIPTOR QUEUE
  input  logic         queue_valid,
  input  logic         queue_drop,
  input  logic         queue_block_first,
  input  logic [4:0]   queue_row,
  input  logic [2:0]   queue_word,
  input  logic [11:0]  queue_length,
  input  logic [5:0]   queue_beats,
  input  logic [6:0]   queue_flow,
  input  logic         queue_error_flag,
  input  logic [31:0]  queue_delta,
  output logic         queue_pop,

  // CONTEXT PIPELINE
  input  logic         slot_taken,        // a register access has this cycle's slot
  output logic         next_read,         // the queue head's context may be read now
  output logic [6:0]   next_flow,
  output logic         beat_valid,
  output logic         beat_clear,        // first packet of a block, or an empty bad block
  output logic         beat_first,
  output logic         beat_last,
  output logic [6:0]   beat_flow,
  output logic [511:0] beat_data,
  output logic [5:0]   beat_row,
  output logic [4:0]   beat_entry,
  output logic [31:0]  beat_delta,
  output logic [63:0]  beat_base,

  // RELEASE BUFFER
  output logic         admit,
  output logic [4:0]   admit_entry,
  output logic [11:0]  admit_length,
  output logic         admit_error_flag,
  input  logic         row_freed,
  input  logic         entry_freed,

  output logic         busy
);

  localparam int ROWS = dre_pkg::DRAIN_CREDITS;

  // Row pointers count modulo ROWS and carry a wrap bit, which tells a full
  // buffer from an empty one.
  function automatic logic [4:0] row_after(input logic [4:0] row, input logic [1:0] count);
    logic [4:0] sum;
    sum = {1'b0, row[3:0]} + {3'd0, count};
    return sum >= 5'(ROWS) ? {!row[4], 4'(sum - 5'(ROWS))} : {row[4], sum[3:0]};
  endfunction

  function automatic logic [3:0] rows_between(input logic [4:0] from, input logic [4:0] to);
    logic [4:0] difference;
    difference = to - from;
    return difference[3:0] - (to[4] != from[4] ? 4'(16 - ROWS) : 4'd0);
  endfunction

  // PACKET STATE
  logic        active;
  logic [4:0]  head;
  logic [2:0]  shift;
  logic [11:0] remaining;
  logic [6:0]  flow;
  logic [5:0]  next_row;       // release row of the next beat
  logic [5:0]  first_row;      // release row of the packet's first beat
  logic [5:0]  packet_beats;
  logic [4:0]  packet_entry;

  // RELEASE SPACE
  logic [5:0]  row_allocate;
  logic [4:0]  entry_allocate;
  logic [6:0]  rows_free;
  logic [5:0]  entries_free;
  logic [3:0]  credits_owed;

  // BEAT GEOMETRY
  logic        starting;
  logic [4:0]  row_a;
  logic [11:0] length;
  logic        last;
  logic [3:0]  words;          // words of the packet in this beat, 1 to 8
  logic [4:0]  end_word;       // end of those words, counted from word 0 of row A
  logic        need_b;
  logic        rows_present;
  logic        overrun;
  logic        row_a_done;
  logic        row_b_done;

  assign starting = !active;
  assign row_a    = starting ? queue_row : head;
  assign length   = starting ? queue_length : remaining;
  assign last     = length <= 12'd64;
  assign words    = last ? 4'((length[6:0] + 7'd7) >> 3) : 4'd8;
  assign end_word = {2'd0, window_shift} + {1'b0, words};
  assign need_b   = end_word > 5'd8;

  assign window_row   = row_a[3:0];
  assign window_shift = starting ? queue_word : shift;

  // Row B is not awaited behind a block's last row, where the beat can only
  // be an overrun.
  assign rows_present = row_a != write_pointer && (!need_b || window_last_a || row_after(row_a, 2'd1) != write_pointer);

  assign overrun = window_last_a ? end_word > {1'b0, window_words_a}
                                 : need_b && window_last_b && (end_word - 5'd8) > {1'b0, window_words_b};

  // Rows left behind by a packet that ends its block are freed at once, so an
  // idle partition holds no rows.
  assign row_a_done = end_word >= 5'd8 || (window_last_a && end_word == {1'b0, window_words_a});
  assign row_b_done = need_b && window_last_b && (end_word - 5'd8) == {1'b0, window_words_b};

  // CYCLE DECISION
  logic        room;
  logic        take_packet;
  logic        take_drop;
  logic        drop_packet;
  logic        send_beat;
  logic        abort;
  logic [4:0]  head_next;

  assign room = rows_free >= {1'b0, queue_beats} && entries_free != 6'd0;

  always_comb begin
    take_packet = 1'b0;
    take_drop   = 1'b0;
    drop_packet = 1'b0;
    send_beat   = 1'b0;
    abort       = 1'b0;
    head_next   = head;

    if (!slot_taken) begin
      if (active) begin
        if (rows_present) begin
          if (overrun) begin
            abort = 1'b1;
          end else begin
            send_beat = 1'b1;
            head_next = row_after(row_a, last ? {1'b0, row_a_done} + {1'b0, row_b_done} : 2'd1);
          end
        end
      end else if (queue_valid) begin
        if (queue_drop) begin
          take_drop = 1'b1;
          head_next = row_after(queue_row, 2'd1);
        end else if (rows_present) begin
          if (overrun) begin
            drop_packet = 1'b1;
          end else if (room) begin
            take_packet = 1'b1;
            send_beat   = 1'b1;
            head_next   = row_after(row_a, last ? {1'b0, row_a_done} + {1'b0, row_b_done} : 2'd1);
          end
        end
      end
    end
  end

  assign queue_pop = take_packet || take_drop || drop_packet;
  assign next_read = starting && queue_valid && !queue_drop;
  assign next_flow = queue_flow;

  always_ff @(posedge clk)
    if (rst) begin
      active <= 1'b0;
      head   <= '0;
    end else begin
      head <= head_next;
      if (take_packet && !last)
        active <= 1'b1;
      else if (abort || (send_beat && last))
        active <= 1'b0;
    end

  always_ff @(posedge clk)
    if (send_beat) begin
      shift     <= window_shift;
      remaining <= length - 12'd64;
    end

  always_ff @(posedge clk)
    if (take_packet) begin
      flow         <= queue_flow;
      first_row    <= row_allocate;
      packet_beats <= queue_beats;
      packet_entry <= entry_allocate;
    end

  always_ff @(posedge clk)
    if (rst)
      next_row <= '0;
    else if (send_beat)
      next_row <= (take_packet ? row_allocate : next_row) + 6'd1;

  // RELEASE SPACE
  // A packet reserves all its rows and one descriptor before its first beat,
  // so the context pipeline behind it never waits. An aborted packet gives
  // them back, and its written rows are overwritten by the next packet.
  assign admit            = take_packet;
  assign admit_entry      = entry_allocate;
  assign admit_length     = queue_length;
  assign admit_error_flag = queue_error_flag;

  // The sums are formed before the cycle's decision, which only selects one.
  logic [6:0] rows_kept;
  logic [5:0] entries_kept;

  assign rows_kept    = rows_free + {6'd0, row_freed};
  assign entries_kept = entries_free + {5'd0, entry_freed};

  always_ff @(posedge clk)
    if (rst) begin
      row_allocate   <= '0;
      entry_allocate <= '0;
      rows_free      <= 7'd64;
      entries_free   <= 6'd32;
    end else begin
      if (take_packet) begin
        row_allocate   <= row_allocate + queue_beats;
        entry_allocate <= entry_allocate + 5'd1;
      end else if (abort) begin
        row_allocate   <= first_row;
        entry_allocate <= packet_entry;
      end
      if (take_packet) begin
        rows_free    <= rows_kept - {1'b0, queue_beats};
        entries_free <= entries_kept - 6'd1;
      end else if (abort) begin
        rows_free    <= rows_kept + {1'b0, packet_beats};
        entries_free <= entries_kept + 6'd1;
      end else begin
        rows_free    <= rows_kept;
        entries_free <= entries_kept;
      end
    end

  // CREDITS
  // Up to ROWS rows can be freed in one cycle, but a credit is one pulse, so
  // the rest are owed and returned in the following cycles.
  logic [3:0] credits_due;

  assign credits_due = credits_owed + rows_between(head, head_next);

  always_ff @(posedge clk)
    if (rst) begin
      credits_owed <= '0;
      drain_credit <= 1'b0;
    end else begin
      credits_owed <= credits_due - {3'd0, credits_due != 4'd0};
      drain_credit <= credits_due != 4'd0;
    end

  // BEAT TO THE CONTEXT PIPELINE
  // Bytes past the packet's end are cleared so that tdata is defined under
  // the unused bytes of a last beat.
  logic [63:0] byte_mask;

  always_comb
    for (int i = 0; i < 64; i++)
      byte_mask[i] = !last || 7'(i) < length[6:0];

  always_ff @(posedge clk)
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= send_beat || (take_drop && queue_block_first);

  always_ff @(posedge clk)
    if (send_beat || take_drop) begin
      beat_clear <= take_drop || (take_packet && queue_block_first);
      beat_first <= take_packet;
      beat_last  <= last;
      beat_flow  <= starting ? queue_flow : flow;
      beat_row   <= take_packet ? row_allocate : next_row;
      beat_entry <= take_packet ? entry_allocate : packet_entry;
    end

  always_ff @(posedge clk)
    if (send_beat)
      for (int i = 0; i < 64; i++)
        beat_data[8*i +: 8] <= byte_mask[i] ? window_data[8*i +: 8] : 8'd0;

  always_ff @(posedge clk)
    if (take_packet) begin
      beat_delta <= queue_delta;
      beat_base  <= window_stamp;
    end

  assign busy = active || head != write_pointer || credits_owed != 4'd0 || drain_credit || beat_valid;

endmodule
