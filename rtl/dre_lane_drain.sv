// Block buffer states, offers to the top and the drain read port.
module dre_lane_drain (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  block_start,
  input  logic                  block_buffer,
  input  logic [31:0]           block_seq,
  input  logic [12:0]           block_length,
  input  logic [63:0]           block_stamp,
  input  logic                  block_done,
  input  logic                  block_done_buffer,
  input  logic [1:0]            block_status,
  output logic [1:0]            buffer_free,

  output logic                  drain_offer,
  output logic [31:0]           drain_offer_seq,
  output logic [12:0]           drain_offer_length,
  output logic [63:0]           drain_offer_stamp,
  output logic [1:0]            drain_offer_status,
  input  logic                  drain_read,
  input  logic                  drain_free,
  output logic                  drain_valid,
  output logic [511:0]          drain_data,

  output logic                  read_enable,
  output logic                  read_buffer,
  output logic [5:0]            read_row,
  input  logic [1:0][7:0][63:0] read_data,

  output logic                  busy
);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_DECODE,
    BUFFER_DONE,
    BUFFER_OFFER
  } buffer_state_t;

  buffer_state_t    state [2];
  logic [1:0][31:0] block_seqs;
  logic [1:0][12:0] block_lengths;
  logic [1:0][63:0] block_stamps;
  logic [1:0][1:0]  block_results;

  logic             offer_buffer;   // buffer of the oldest block not yet freed
  logic             free_seen;
  logic             read_seen;
  logic [5:0]       next_row;
  logic             data_due;
  logic             data_buffer;
  logic             offer_next;
  logic             offer_load;
  logic             offer_release;

  // BLOCK RECORDS
  always_ff @(posedge clk) begin
    if (block_start) begin
      block_seqs[block_buffer]    <= block_seq;
      block_lengths[block_buffer] <= block_length;
      block_stamps[block_buffer]  <= block_stamp;
    end
    if (block_done) begin
      block_results[block_done_buffer] <= block_status;
    end
  end

  // INPUT CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      free_seen <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      free_seen <= drain_free;
      read_seen <= drain_read;
    end
  end

  // OFFER
  // A free drops the offer at the next edge, and the other buffer's block
  // may be offered at that same edge, two cycles after drain_free.
  assign offer_release = drain_offer && free_seen;
  assign offer_next    = offer_release ? !offer_buffer : offer_buffer;
  assign offer_load    = (!drain_offer || offer_release) && (state[offer_next] == BUFFER_DONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state[0]     <= BUFFER_FREE;
      state[1]     <= BUFFER_FREE;
      offer_buffer <= 1'b0;
      drain_offer  <= 1'b0;
      next_row     <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (block_start && (block_buffer == 1'(b))) begin
          state[b] <= BUFFER_DECODE;
        end else if (block_done && (block_done_buffer == 1'(b))) begin
          state[b] <= BUFFER_DONE;
        end else if (offer_load && (offer_next == 1'(b))) begin
          state[b] <= BUFFER_OFFER;
        end else if (offer_release && (offer_buffer == 1'(b))) begin
          state[b] <= BUFFER_FREE;
        end
      end
      offer_buffer <= offer_next;
      if (offer_load) begin
        drain_offer <= 1'b1;
        next_row    <= '0;
      end else if (offer_release) begin
        drain_offer <= 1'b0;
      end else if (read_seen) begin
        next_row <= next_row + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      drain_offer_seq    <= block_seqs[offer_next];
      drain_offer_length <= block_lengths[offer_next];
      drain_offer_stamp  <= block_stamps[offer_next];
      drain_offer_status <= block_results[offer_next];
    end
  end

  assign buffer_free[0] = (state[0] == BUFFER_FREE);
  assign buffer_free[1] = (state[1] == BUFFER_FREE);

  // DRAIN READ
  assign read_enable = read_seen;
  assign read_buffer = offer_buffer;
  assign read_row    = next_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_due    <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      data_due    <= read_seen;
      drain_valid <= data_due;
    end
  end

  always_ff @(posedge clk) begin
    if (read_seen) begin
      data_buffer <= offer_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (data_due) begin
      drain_data <= read_data[data_buffer];
    end
  end

  assign busy = (state[0] != BUFFER_FREE) || (state[1] != BUFFER_FREE) ||
                drain_offer || read_seen || data_due;

endmodule
