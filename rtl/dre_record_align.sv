// Packet aligner: cuts packets out of the row buffer at byte 0 of a beat and reserves their release space.
module dre_record_align (
  input  logic         clk,
  input  logic         rst,

  // ROW BUFFER
  input  logic [4:0]   write_pointer,
  output logic [8*dre_pkg::DRAIN_CREDITS-1:0] column_select,   // one-hot per column, bit 12*column + row
  output logic [63:0]  rotate_select,     // one-hot per word, bit 8*word + column
  output logic [dre_pkg::DRAIN_CREDITS-1:0] stamp_select,      // one-hot, row A
  input  logic [511:0] window_data,
  input  logic [63:0]  window_stamp,
  input  logic [11:0]  rows_last,
  input  logic [47:0]  rows_words,
  output logic         drain_credit,

  // DESCRIPTOR QUEUE
  input  logic         queue_valid,
  input  logic         queue_drop,
  input  logic         queue_block_first,
  input  logic [4:0]   queue_row,
  input  logic [4:0]   queue_row_b,
  input  logic [2:0]   queue_word,
  input  logic         queue_last,
  input  logic [4:0]   queue_end_word,
  input  logic [11:0]  queue_length,
  input  logic [5:0]   queue_beats,
  input  logic [6:0]   queue_flow,
  input  logic         queue_error_flag,
  input  logic [31:0]  queue_delta,
  output logic         queue_pop,
  input  logic [3:0]   window_hold_row,
  input  logic [3:0]   window_hold_row_b,
  input  logic [2:0]   window_hold_word,
  input  logic [3:0]   window_pop_row,
  input  logic [3:0]   window_pop_row_b,
  input  logic [2:0]   window_pop_word,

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

  // Checks of one beat against its rows, for the active packet and for the
  // queue head alike: both sets are formed from registers, in parallel, and
  // the cycle's decision only picks one.
  typedef struct packed {
    logic present;
    logic overrun;
    logic advance_one;    // the beat frees one row
    logic advance_two;    // the beat frees two rows
  } beat_check_t;

  function automatic beat_check_t check_beat(
    input logic [4:0] row,
    input logic [4:0] row_b,
    input logic       last,
    input logic [4:0] end_word,
    input logic       last_a,
    input logic [3:0] words_a,
    input logic       last_b,
    input logic [3:0] words_b,
    input logic [4:0] pointer
  );
    beat_check_t check;
    logic        need_b;
    logic [4:0]  end_word_b;
    logic        done_a;
    logic        done_b;

    need_b     = end_word > 5'd8;
    end_word_b = end_word - 5'd8;
    done_a     = end_word >= 5'd8 || (last_a && end_word == {1'b0, words_a});
    done_b     = need_b && last_b && end_word_b == {1'b0, words_b};

    // Row B is not awaited behind a block's last row, where the beat can only
    // be an overrun. A beat that is not the packet's last and ends exactly at
    // the block's end is an overrun too, since the next beat would start in
    // the next block.
    check.present     = row != pointer && (!need_b || last_a || row_b != pointer);
    check.overrun     = last_a ? end_word > {1'b0, words_a} || (!last && end_word == {1'b0, words_a})
                               : need_b && last_b && (end_word_b > {1'b0, words_b} || (!last && end_word_b == {1'b0, words_b}));
    check.advance_one = last ? done_a && !done_b : 1'b1;
    check.advance_two = last && done_b;
    return check;
  endfunction

  // PACKET STATE
  logic        active;
  logic [4:0]  head;
  logic [4:0]  head_b;         // the row after head
  logic [2:0]  shift;
  logic [11:0] remaining;
  logic        active_last;    // the next beat is the packet's last
  logic [4:0]  active_end_word;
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
  logic [6:0]  rows_kept;      // with the row freed in the last cycle
  logic [5:0]  entries_kept;
  logic        row_freed_late;
  logic        entry_freed_late;
  logic [3:0]  credits_owed;

  // BEAT GEOMETRY
  logic        starting;
  logic [11:0] length;
  logic        last;

  assign starting = !active;
  assign length   = starting ? queue_length : remaining;
  assign last     = starting ? queue_last : active_last;


  // ROW CHECKS
  beat_check_t active_check;
  beat_check_t queue_check;

  assign active_check = check_beat(head, head_b, active_last, active_end_word,
                                   rows_last[head[3:0]], rows_words[4*head[3:0] +: 4],
                                   rows_last[head_b[3:0]], rows_words[4*head_b[3:0] +: 4], write_pointer);
  assign queue_check  = check_beat(queue_row, queue_row_b, queue_last, queue_end_word,
                                   rows_last[queue_row[3:0]], rows_words[4*queue_row[3:0] +: 4],
                                   rows_last[queue_row_b[3:0]], rows_words[4*queue_row_b[3:0] +: 4], write_pointer);

  // CYCLE DECISION
  logic        room;
  logic        take_packet;
  logic        take_drop;
  logic        drop_packet;
  logic        send_beat;
  logic        abort;

  assign room = rows_kept >= {1'b0, queue_beats} && entries_kept != 6'd0;

  always_comb begin
    take_packet = 1'b0;
    take_drop   = 1'b0;
    drop_packet = 1'b0;
    send_beat   = 1'b0;
    abort       = 1'b0;

    if (!slot_taken) begin
      if (active) begin
        if (active_check.present) begin
          if (active_check.overrun)
            abort = 1'b1;
          else
            send_beat = 1'b1;
        end
      end else if (queue_valid) begin
        if (queue_drop) begin
          take_drop = 1'b1;
        end else if (queue_check.present) begin
          if (queue_check.overrun) begin
            drop_packet = 1'b1;
          end else if (room) begin
            take_packet = 1'b1;
            send_beat   = 1'b1;
          end
        end
      end
    end
  end

  assign queue_pop = take_packet || take_drop || drop_packet;
  assign next_read = starting && queue_valid && !queue_drop;
  assign next_flow = queue_flow;

  // HEAD
  // The rows one and two past head and past the queue head are formed
  // beside the decision, which then selects the new head and the row after it.
  logic [4:0] head_c;
  logic [4:0] head_d;
  logic [4:0] queue_row_c;
  logic [4:0] queue_row_d;
  logic       active_one;
  logic       active_two;
  logic       queue_one;
  logic       queue_two;

  assign head_c      = row_after(head_b, 2'd1);
  assign head_d      = row_after(head_b, 2'd2);
  assign queue_row_c = row_after(queue_row_b, 2'd1);
  assign queue_row_d = row_after(queue_row_b, 2'd2);
  assign active_one  = send_beat && !starting && active_check.advance_one;
  assign active_two  = send_beat && !starting && active_check.advance_two;
  assign queue_one   = take_drop || (take_packet && queue_check.advance_one);
  assign queue_two   = take_packet && queue_check.advance_two;

  always_ff @(posedge clk)
    if (rst) begin
      active <= 1'b0;
      head   <= '0;
      head_b <= 5'd1;
    end else begin
      if (active_one) begin
        head   <= head_b;
        head_b <= head_c;
      end else if (active_two) begin
        head   <= head_c;
        head_b <= head_d;
      end else if (queue_one) begin
        head   <= queue_row_b;
        head_b <= queue_row_c;
      end else if (queue_two) begin
        head   <= queue_row_c;
        head_b <= queue_row_d;
      end else if (take_packet) begin
        head   <= queue_row;
        head_b <= queue_row_b;
      end
      if (take_packet && !last)
        active <= 1'b1;
      else if (abort || (send_beat && last))
        active <= 1'b0;
    end

  // WINDOW SELECT
  // The window's rows and shift are registered one-hot for the cycle ahead,
  // from the new head when the packet goes on and from the queue head
  // otherwise, so the wide row select and rotate start at flops. Every
  // candidate is decoded beside the decision, which selects one last.
  function automatic logic [ROWS-1:0] row_hot(input logic [4:0] row);
    for (int r = 0; r < ROWS; r++)
      row_hot[r] = row[3:0] == 4'(r);
  endfunction

  function automatic logic [7:0] columns_from_a(input logic [2:0] shift_words);
    for (int c = 0; c < 8; c++)
      columns_from_a[c] = 3'(c) >= shift_words;
  endfunction

  function automatic logic [63:0] rotate_hot(input logic [2:0] shift_words);
    for (int c = 0; c < 8; c++)
      for (int source = 0; source < 8; source++)
        rotate_hot[8*c + source] = 3'(c) + shift_words == 3'(source);
  endfunction

  function automatic logic [8*ROWS-1:0] column_hot(input logic [7:0] from_a, input logic [ROWS-1:0] hot_a, input logic [ROWS-1:0] hot_b);
    for (int c = 0; c < 8; c++)
      column_hot[ROWS*c +: ROWS] = from_a[c] ? hot_a : hot_b;
  endfunction

  logic            active_next;
  logic [2:0]      shift_go;
  logic [ROWS-1:0] go_a;
  logic [ROWS-1:0] go_b;
  logic [ROWS-1:0] pop_a;
  logic [ROWS-1:0] pop_b;
  logic [ROWS-1:0] hold_a;
  logic [ROWS-1:0] hold_b;

  assign active_next = (take_packet && !last) || (active && !(abort || (send_beat && last)));
  assign shift_go    = starting ? queue_word : shift;
  assign pop_a       = row_hot({1'b0, window_pop_row});
  assign pop_b       = row_hot({1'b0, window_pop_row_b});
  assign hold_a      = row_hot({1'b0, window_hold_row});
  assign hold_b      = row_hot({1'b0, window_hold_row_b});

  // A packet that goes on after its first beat has freed exactly its first row.
  always_comb
    if (active_one) begin
      go_a = row_hot(head_b);
      go_b = row_hot(head_c);
    end else if (active_two) begin
      go_a = row_hot(head_c);
      go_b = row_hot(head_d);
    end else if (take_packet) begin
      go_a = row_hot(queue_row_b);
      go_b = row_hot(queue_row_c);
    end else begin
      go_a = row_hot(head);
      go_b = row_hot(head_b);
    end

  always_ff @(posedge clk)
    if (active_next) begin
      column_select <= column_hot(columns_from_a(shift_go), go_a, go_b);
      rotate_select <= rotate_hot(shift_go);
      stamp_select  <= go_a;
    end else if (queue_pop) begin
      column_select <= column_hot(columns_from_a(window_pop_word), pop_a, pop_b);
      rotate_select <= rotate_hot(window_pop_word);
      stamp_select  <= pop_a;
    end else begin
      column_select <= column_hot(columns_from_a(window_hold_word), hold_a, hold_b);
      rotate_select <= rotate_hot(window_hold_word);
      stamp_select  <= hold_a;
    end

  // NEXT BEAT
  // The next beat's length checks are formed when a beat is sent.
  logic [11:0] remaining_next;
  logic        remaining_last;
  logic [3:0]  remaining_words;

  assign remaining_next  = length - 12'd64;
  assign remaining_last  = remaining_next <= 12'd64;
  assign remaining_words = remaining_last ? 4'((remaining_next[6:0] + 7'd7) >> 3) : 4'd8;

  always_ff @(posedge clk)
    if (send_beat) begin
      remaining       <= remaining_next;
      active_last     <= remaining_last;
      active_end_word <= {2'd0, starting ? queue_word : shift} + {1'b0, remaining_words};
    end

  // The packet's own registers are loaded in every cycle without a packet,
  // so the one taken leaves its values, which are then held.
  always_ff @(posedge clk)
    if (starting) begin
      shift        <= queue_word;
      flow         <= queue_flow;
      first_row    <= row_allocate;
      packet_beats <= queue_beats;
      packet_entry <= entry_allocate;
    end

  always_ff @(posedge clk)
    if (rst)
      next_row <= '0;
    else if (send_beat)
      next_row <= (starting ? row_allocate : next_row) + 6'd1;

  // RELEASE SPACE
  // A packet reserves all its rows and one descriptor before its first beat,
  // so the context pipeline behind it never waits. An aborted packet gives
  // them back, and its written rows are overwritten by the next packet.
  // The descriptor's length and flag are written to the free entry whenever
  // a packet could be taken, because that entry is unused until then.
  assign admit            = starting && queue_valid && entries_kept != 6'd0;
  assign admit_entry      = entry_allocate;
  assign admit_length     = queue_length;
  assign admit_error_flag = queue_error_flag;

  // A row or entry freed by the release buffer is registered first and added
  // in the next cycle, which keeps mac_tready out of the counters. The room
  // check adds it too, so the counts seen are those of an immediate update.
  always_ff @(posedge clk)
    if (rst) begin
      row_freed_late   <= 1'b0;
      entry_freed_late <= 1'b0;
    end else begin
      row_freed_late   <= row_freed;
      entry_freed_late <= entry_freed;
    end

  assign rows_kept    = rows_free + {6'd0, row_freed_late};
  assign entries_kept = entries_free + {5'd0, entry_freed_late};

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
  // the rest are owed and returned in the following cycles. The owed count
  // is summed for every number of freed rows, and the decision picks one.
  logic [3:0] skipped;          // rows before the queue head's first row
  logic [3:0] due_active [3];
  logic [3:0] due_queue  [3];
  logic [3:0] credits_due;

  assign skipped = rows_between(head, queue_row);

  always_comb
    for (int n = 0; n < 3; n++) begin
      due_active[n] = credits_owed + 4'(n);
      due_queue[n]  = credits_owed + skipped + 4'(n);
    end

  always_comb
    if (queue_two)
      credits_due = due_queue[2];
    else if (queue_one)
      credits_due = due_queue[1];
    else if (take_packet)
      credits_due = due_queue[0];
    else if (active_two)
      credits_due = due_active[2];
    else if (active_one)
      credits_due = due_active[1];
    else
      credits_due = due_active[0];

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
  // the unused bytes of a last beat. The beat registers are read only in the
  // cycle after a beat is sent, so they are loaded whenever one could be.
  logic [63:0] byte_mask;
  logic        beat_load;

  always_comb
    for (int i = 0; i < 64; i++)
      byte_mask[i] = !last || 7'(i) < length[6:0];

  assign beat_load = active || queue_valid;

  always_ff @(posedge clk)
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= send_beat || (take_drop && queue_block_first);

  always_ff @(posedge clk)
    if (beat_load) begin
      beat_clear <= take_drop || (take_packet && queue_block_first);
      beat_first <= take_packet;
      beat_last  <= last;
      beat_flow  <= starting ? queue_flow : flow;
      beat_row   <= starting ? row_allocate : next_row;
      beat_entry <= starting ? entry_allocate : packet_entry;
    end

  always_ff @(posedge clk)
    if (beat_load)
      for (int i = 0; i < 64; i++)
        beat_data[8*i +: 8] <= byte_mask[i] ? window_data[8*i +: 8] : 8'd0;

  always_ff @(posedge clk)
    if (starting) begin
      beat_delta <= queue_delta;
      beat_base  <= window_stamp;
    end

  assign busy = active || head != write_pointer || credits_owed != 4'd0 || drain_credit || beat_valid;

endmodule
