// Four-state check that no control output of dre_top is unknown once reset has acted.
module dre_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 1.0395;
  localparam real REG_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int RESET_ACTS = 4;          // three synchronizer stages, then the output register
  localparam int IDLE_CYCLES = 300;
  localparam int SMOKE_LIMIT = 6000;
  localparam int TAIL_CYCLES = 200;
  localparam int DMA_WORDS = 4096;
  localparam int REPORT_LIMIT = 20;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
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
  logic [63:0]  replay_time = 64'h4000_0000_0000_0000;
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

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

  int core_edges = 0;
  int reg_edges = 0;

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  always @(posedge reg_clk)
    reg_edges <= reg_edges + 1;

  // RESETS
  // Both ports go low at time 0 and rise after exactly their minimum lengths.
  always @(negedge core_clk)
    if (core_edges == CORE_RESET_CYCLES)
      core_rst_n <= 1'b1;

  always @(negedge reg_clk)
    if (reg_edges == REG_RESET_CYCLES)
      reg_rst_n <= 1'b1;

  always @(negedge core_clk)
    replay_time <= replay_time + 64'd1;

  // UNKNOWN CHECKS
  // The top's own registered outputs are judged from the edge after the synchronized reset
  // reaches them. Outputs behind a partition's root clock gate are judged from the end of the
  // minimum reset length, which the interface sizes to open the gates and clear the partitions.
  int unknown_count = 0;
  int checked = 0;

  task automatic judge(input string name, input logic value, input string domain);
    if (value === 1'bx || value === 1'bz) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT)
        $display("FOURSTATE UNKNOWN %0.3f ns %s %s after %0d core and %0d reg edges",
                 $realtime, name, domain, core_edges, reg_edges);
    end
    checked++;
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= RESET_ACTS) begin
      judge("dma_tready", ^dma_tready, "core");
      judge("dma_lane_ready", ^dma_lane_ready, "core");
    end
    if (core_edges >= CORE_RESET_CYCLES) begin
      judge("mac_tvalid", ^mac_tvalid, "core");
      judge("mac_tlast", ^mac_tlast, "core");
      judge("mac_tuser", ^mac_tuser, "core");
      judge("mac_tkeep", ^mac_tkeep, "core");
      judge("scan_out", ^scan_out, "core");
    end
  end

  always @(negedge reg_clk)
    if (reg_edges >= RESET_ACTS)
      judge("reg_ack", ^reg_ack, "reg");

  // SMOKE BLOCK
  logic [607:0] dma_mem [DMA_WORDS];
  int dma_count = 0;
  int dma_next = 0;
  int dma_taken = 0;
  int mac_taken = 0;
  int gap_left = 0;
  bit sending = 1'b0;
  logic [3:0] ready_seen = '0;
  bit tready_seen = 1'b0;
  bit taken_seen = 1'b0;

  initial begin
    string path;
    if (!$value$plusargs("dma=%s", path))
      path = "tests/cases/smoke/dma.hex";
    for (int i = 0; i < DMA_WORDS; i++)
      dma_mem[i] = 'x;
    $readmemh(path, dma_mem);
    while (dma_count < DMA_WORDS && ^dma_mem[dma_count] !== 1'bx)
      dma_count++;
  end

  always @(posedge core_clk) begin
    ready_seen <= dma_lane_ready;
    tready_seen <= dma_tready;
    taken_seen <= dma_tvalid && dma_tready === 1'b1;
    if (mac_tvalid === 1'b1 && mac_tready)
      mac_taken <= mac_taken + 1;
  end

  // A beat goes out only in a cycle whose rising edge saw its lane ready, and stays until
  // dma_tready takes it.
  always @(negedge core_clk) begin
    if (taken_seen) begin
      dma_taken <= dma_taken + 1;
      dma_tvalid <= 1'b0;
    end
    if (sending && dma_next < dma_count && (!dma_tvalid || taken_seen)) begin
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else if (tready_seen === 1'b1 && ready_seen[dma_mem[dma_next][585:584]] === 1'b1) begin
        dma_tdest  <= dma_mem[dma_next][585:584];
        dma_tlast  <= dma_mem[dma_next][576];
        dma_tkeep  <= dma_mem[dma_next][575:512];
        dma_tdata  <= dma_mem[dma_next][511:0];
        dma_tvalid <= 1'b1;
        dma_next   <= dma_next + 1;
        if (dma_next + 1 < dma_count)
          gap_left <= int'(dma_mem[dma_next + 1][607:592]);
      end
    end
  end

  // SEQUENCE
  initial begin
    int waited;
    @(posedge reg_rst_n);
    repeat (IDLE_CYCLES)
      @(posedge core_clk);
    if (dma_count == 0) begin
      $display("FOURSTATE RESULT FAIL no beats read from the smoke case");
      $finish;
    end
    gap_left = int'(dma_mem[0][607:592]);
    sending = 1'b1;
    waited = 0;
    while (dma_taken < dma_count && waited < SMOKE_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (TAIL_CYCLES)
      @(posedge core_clk);
    if (unknown_count > 0)
      $display("FOURSTATE RESULT FAIL %0d unknown samples of %0d, %0d of %0d smoke beats taken",
               unknown_count, checked, dma_taken, dma_count);
    else if (dma_taken < dma_count)
      $display("FOURSTATE RESULT FAIL %0d of %0d smoke beats taken in %0d cycles",
               dma_taken, dma_count, SMOKE_LIMIT);
    else
      $display("FOURSTATE RESULT PASS %0d samples, %0d core cycles, %0d DMA beats, %0d MAC beats",
               checked, core_edges, dma_taken, mac_taken);
    $finish;
  end

endmodule
