// Core end of the register crossing, register map, counters and context access.
module dre_top_register_file (
  input  logic         clk,
  input  logic         rst,

  input  logic         register_reset,    // reg_rst_n synchronized to core_clk
  input  logic         request,           // from the register port, not yet synchronized
  input  logic         request_write,
  input  logic [9:0]   request_word,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic [31:0]  read_data,

  input  logic [3:0]   lane_busy,
  input  logic         record_busy,
  input  logic         draining,
  input  logic [31:0]  expected,
  output logic         load_strobe,
  output logic [31:0]  load_value,
  output logic         skip_strobe,

  input  logic         event_block,
  input  logic         event_crc,
  input  logic         event_offset,
  input  logic         event_length,
  input  logic         event_stale,
  input  logic         event_lost,
  input  logic         event_packet,
  input  logic         event_overrun,
  input  logic         event_record_error,

  output logic         ctx_req,
  output logic         ctx_write,
  output logic [6:0]   ctx_flow,
  output logic [255:0] ctx_wdata,
  input  logic         ctx_ack,
  input  logic [255:0] ctx_rdata,
  output logic         context_ahead      // a context request is about to start
);

  localparam logic [31:0] IDENTITY = 32'h4452_4501;

  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_STATUS       = 10'h001;
  localparam logic [9:0] WORD_EXPECTED_SEQ = 10'h002;
  localparam logic [9:0] WORD_COMMAND      = 10'h003;
  localparam logic [9:0] WORD_COUNT_FIRST  = 10'h008;
  localparam logic [9:0] WORD_CTX_FLOW     = 10'h040;
  localparam logic [9:0] WORD_CTX_COMMAND  = 10'h041;
  localparam logic [9:0] WORD_CTX_DATA     = 10'h048;

  localparam int COUNTERS = 9;

  // CROSSING
  logic        request_sync;
  logic        request_valid;
  logic        captured;          // access taken from the register port
  logic        context_pending;   // context access waits for ctx_ack
  logic        start;
  logic        perform;
  logic        context_command;
  logic        context_done;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_data;

  dre_sync u_request_sync (
    .clk (clk),
    .in  (request),
    .out (request_sync)
  );

  // The handshake flops are not cleared by the core reset, so an access in
  // flight still completes once. They settle while the register port is in
  // reset instead, and its request is ignored then because the port's own
  // flops are unknown until its reset acts.
  assign request_valid = request_sync & ~register_reset;
  assign start = request_valid & ~acknowledge & ~captured & ~context_pending;
  assign perform = captured & ~rst;
  assign context_command = access_write & (access_word == WORD_CTX_COMMAND) & (access_data[1] | access_data[0]);
  assign context_done = context_pending & (ctx_ack | rst);

  always_ff @(posedge clk)
    if (start) begin
      access_write <= request_write;
      access_word <= request_word;
      access_data <= request_data;
    end

  always_ff @(posedge clk)
    captured <= request_valid & (start | (captured & ~perform));

  always_ff @(posedge clk)
    if (context_pending)
      context_pending <= ~context_done;
    else
      context_pending <= perform & context_command;

  // A context access ends within 64 cycles, well inside the shortest register
  // reset, so one that the register port gave up ends while request_valid is
  // still low and is not acknowledged.
  always_ff @(posedge clk)
    acknowledge <= request_valid & (acknowledge | (perform & ~context_command) | context_done);

  // A core reset ends a context access at once, because the record partition
  // is reset with it and would never answer.
  assign ctx_req = context_pending;
  assign ctx_write = access_data[1];
  assign context_ahead = captured & context_command;

  // WRITE DECODE
  logic                write;
  logic [COUNTERS-1:0] counter_clear;

  assign write = perform & access_write;
  assign load_strobe = write & (access_word == WORD_EXPECTED_SEQ);
  assign load_value = access_data;
  assign skip_strobe = write & (access_word == WORD_COMMAND) & access_data[0];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_clear
    assign counter_clear[i] = write & (access_word == WORD_COUNT_FIRST + 10'(i));
  end

  // COUNTERS
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][1:0]  increment;

  assign increment[0] = {1'b0, event_block};
  assign increment[1] = {1'b0, event_crc};
  assign increment[2] = {1'b0, event_offset};
  assign increment[3] = {1'b0, event_length};
  assign increment[4] = {1'b0, event_stale};
  assign increment[5] = {1'b0, event_lost} + {1'b0, skip_strobe};
  assign increment[6] = {1'b0, event_packet};
  assign increment[7] = {1'b0, event_overrun};
  assign increment[8] = {1'b0, event_record_error};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    always_ff @(posedge clk)
      if (rst | counter_clear[i])
        count[i] <= 32'd0;
      else
        count[i] <= count[i] + {30'd0, increment[i]};
  end

  // CONTEXT STAGING
  logic [7:0] data_write;

  for (genvar i = 0; i < 8; i++) begin : g_context
    assign data_write[i] = write & (access_word == WORD_CTX_DATA + 10'(i));

    always_ff @(posedge clk)
      if (rst)
        ctx_wdata[32*i +: 32] <= 32'd0;
      else if (data_write[i])
        ctx_wdata[32*i +: 32] <= access_data;
      else if (context_pending & ctx_ack & ~ctx_write)
        ctx_wdata[32*i +: 32] <= ctx_rdata[32*i +: 32];
  end

  always_ff @(posedge clk)
    if (rst)
      ctx_flow <= 7'd0;
    else if (write & (access_word == WORD_CTX_FLOW))
      ctx_flow <= access_data[6:0];

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (access_word == WORD_ID)
      read_value = IDENTITY;
    if (access_word == WORD_STATUS)
      read_value = {26'd0, draining, record_busy, lane_busy};
    if (access_word == WORD_EXPECTED_SEQ)
      read_value = expected;
    for (int i = 0; i < COUNTERS; i++)
      if (access_word == WORD_COUNT_FIRST + 10'(i))
        read_value = count[i];
    if (access_word == WORD_CTX_FLOW)
      read_value = {25'd0, ctx_flow};
    for (int i = 0; i < 8; i++)
      if (access_word == WORD_CTX_DATA + 10'(i))
        read_value = ctx_wdata[32*i +: 32];
  end

  // Read data stays until the next access, which is what the register port
  // samples after the synchronized acknowledge.
  always_ff @(posedge clk)
    if (perform)
      read_data <= read_value;

endmodule
