// Flow context pipeline: read, rebuild and write back, with forwarding and a slot for register accesses.
module dre_record_context (
  input  logic         clk,
  input  logic         rst,

  // REGISTER ACCESS
  input  logic         ctx_req,
  input  logic         ctx_write,
  input  logic [6:0]   ctx_flow,
  input  logic [255:0] ctx_wdata,
  output logic         ctx_ack,
  output logic [255:0] ctx_rdata,
  output logic         slot_taken,

  // READ STAGE, FROM THE ALIGNER
  input  logic         next_read,
  input  logic [6:0]   next_flow,

  // REBUILD STAGE, THE ALIGNER'S OUTPUT REGISTERS
  input  logic         beat_valid,
  input  logic         beat_clear,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [6:0]   beat_flow,
  input  logic [511:0] beat_data,
  input  logic [5:0]   beat_row,
  input  logic [4:0]   beat_entry,
  input  logic [31:0]  beat_delta,
  input  logic [63:0]  beat_base,

  // WRITE STAGE, TO THE RELEASE BUFFER
  output logic         row_write,
  output logic [5:0]   row_address,
  output logic [511:0] row_data,
  output logic         stamp_write,
  output logic [4:0]   stamp_entry,
  output logic [63:0]  stamp,
  output logic         commit,

  output logic         busy
);

  // REGISTER REQUEST
  logic       request;
  logic       issued;
  logic       request_write;
  logic [6:0] request_flow;

  always_ff @(posedge clk)
    if (rst) begin
      request <= 1'b0;
      issued  <= 1'b0;
    end else begin
      request <= ctx_req;
      if (slot_taken)
        issued <= 1'b1;
      else if (!request)
        issued <= 1'b0;
    end

  always_ff @(posedge clk)
    if (ctx_req) begin
      request_write <= ctx_write;
      request_flow  <= ctx_flow;
    end

  assign slot_taken = request && !issued;

  // REBUILD STAGE ENTRY
  logic       slot_valid;
  logic       slot_write;
  logic [6:0] slot_flow;
  logic       rebuild_clear;
  logic       rebuild_beat;
  logic       rebuild_writes;
  logic [6:0] rebuild_flow;

  always_ff @(posedge clk)
    if (rst)
      slot_valid <= 1'b0;
    else
      slot_valid <= slot_taken;

  always_ff @(posedge clk)
    if (slot_taken) begin
      slot_write <= request_write;
      slot_flow  <= request_flow;
    end

  // A clear without a first beat stands for a block whose first record was bad.
  assign rebuild_clear  = beat_valid && beat_clear;
  assign rebuild_beat   = beat_valid && (beat_first || !beat_clear);
  assign rebuild_writes = (beat_valid && beat_first) || (slot_valid && slot_write);
  assign rebuild_flow   = slot_valid ? slot_flow : beat_flow;

  // WRITE STAGE ENTRY
  logic         write_valid;
  logic         write_beat;
  logic         write_context;
  logic         write_first;
  logic         write_last;
  logic [6:0]   write_flow;
  logic [511:0] write_data;
  logic [5:0]   write_row;
  logic [4:0]   write_entry;
  logic [31:0]  write_stamp_low;
  logic         write_carry;
  logic [31:0]  write_base_high;
  logic         write_block_first;

  // READ STAGE
  // The read of a flow that the write stage writes at the same edge is
  // skipped, because the memory can't order the two; the done register
  // forwards that word instead.
  logic [6:0]   read_flow;
  logic         read_collision;
  logic         read_enable;
  logic [dre_pkg::FLOW_COUNT-1:0] flow_valid;
  logic         match_write;
  logic         match_done;
  logic         context_valid;

  assign read_flow      = slot_taken ? request_flow : next_flow;
  assign read_collision = write_valid && write_context && write_flow == read_flow;
  assign read_enable    = (slot_taken || next_read) && !read_collision;

  always_ff @(posedge clk) begin
    match_write   <= rebuild_writes && rebuild_flow == read_flow;
    match_done    <= write_valid && write_context && write_flow == read_flow && !rebuild_clear;
    context_valid <= flow_valid[read_flow] && !rebuild_clear;
  end

  // CONTEXT MEMORY
  logic [255:0] read_data;
  logic [255:0] done_context;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    dre_ram_128x64 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_flow),
      .read_data     (read_data[64*q +: 64]),
      .write_enable  (write_valid && write_context),
      .write_address (write_flow),
      .write_data    (write_data[64*q +: 64])
    );
  end

  // Every context reads as zero after a clear. The clear acts at the edge
  // that moves it to the write stage, where it also wins over the set by the
  // older entry being written at that edge.
  always_ff @(posedge clk)
    if (rst || rebuild_clear)
      flow_valid <= '0;
    else if (write_valid && write_context)
      flow_valid[write_flow] <= 1'b1;

  always_ff @(posedge clk)
    if (write_valid && write_context)
      done_context <= write_data[255:0];

  // REBUILD STAGE
  logic [255:0] flow_context;
  logic [255:0] rebuilt;

  always_comb
    if (rebuild_clear)
      flow_context = '0;
    else if (match_write)
      flow_context = write_data[255:0];
    else if (match_done)
      flow_context = done_context;
    else if (context_valid)
      flow_context = read_data;
    else
      flow_context = '0;

  assign rebuilt = beat_data[255:0] ^ flow_context;

  // RUNNING STAMP
  // The 64-bit sum is split: the low half is added in the rebuild stage and
  // its carry goes into the high half in the write stage.
  logic [31:0] running_low;
  logic [31:0] running_high;
  logic [32:0] stamp_low;
  logic [31:0] stamp_high;

  assign stamp_low  = {1'b0, beat_clear ? beat_base[31:0] : running_low} + {1'b0, beat_delta};
  assign stamp_high = (write_block_first ? write_base_high : running_high) + {31'd0, write_carry};

  always_ff @(posedge clk)
    if (beat_valid && beat_first)
      running_low <= stamp_low[31:0];

  always_ff @(posedge clk)
    if (write_valid && write_beat && write_first)
      running_high <= stamp_high;

  // REBUILD TO WRITE
  always_ff @(posedge clk)
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= rebuild_beat || slot_valid;

  always_ff @(posedge clk)
    if (rebuild_beat || slot_valid) begin
      write_beat    <= rebuild_beat;
      write_context <= rebuild_writes;
      write_first   <= beat_first;
      write_last    <= beat_last;
      write_flow    <= rebuild_flow;
      write_row     <= beat_row;
      write_entry   <= beat_entry;
    end

  always_ff @(posedge clk)
    if (rebuild_beat)
      write_data[511:256] <= beat_data[511:256];

  always_ff @(posedge clk)
    if (slot_valid)
      write_data[255:0] <= ctx_wdata;
    else if (rebuild_beat)
      write_data[255:0] <= beat_first ? rebuilt : beat_data[255:0];

  always_ff @(posedge clk)
    if (beat_valid && beat_first) begin
      write_stamp_low   <= stamp_low[31:0];
      write_carry       <= stamp_low[32];
      write_base_high   <= beat_base[63:32];
      write_block_first <= beat_clear;
    end

  // REGISTER RESULT
  always_ff @(posedge clk)
    if (rst)
      ctx_ack <= 1'b0;
    else
      ctx_ack <= slot_valid;

  always_ff @(posedge clk)
    if (slot_valid && !slot_write)
      ctx_rdata <= flow_context;

  // WRITE STAGE
  assign row_write   = write_valid && write_beat;
  assign row_address = write_row;
  assign row_data    = write_data;
  assign stamp_write = write_valid && write_beat && write_first;
  assign stamp_entry = write_entry;
  assign stamp       = {stamp_high, write_stamp_low};
  assign commit      = write_valid && write_beat && write_last;

  assign busy = request || issued || slot_valid || write_valid || ctx_ack;

endmodule
