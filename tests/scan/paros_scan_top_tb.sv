// Top scan shift bench
`timescale 1ns/1ps

module paros_scan_top_tb;

  `include "scan_chains.svh"

  localparam real SCAN_PERIOD = 5.0;
  localparam real PROF_PERIOD = 1.0;
  localparam real EV_PERIOD = 0.909;
  localparam real HCLK_PERIOD = 2.0;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  logic prof_clk = 1'b0;
  logic hclk = 1'b0;
  logic [3:0] ev_clk = '0;

  logic [255:0] quadrant_event [4];
  logic [7:0] quadrant_ctx [4];
  logic [3:0] issue_valid = '0;
  logic [4:0] issue_tag [4];
  logic [3:0] return_valid = '0;
  logic [4:0] return_tag [4];
  logic [255:0] event_word;

  logic ahb_sel = 1'b0;
  logic [15:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = '0;
  logic [2:0] ahb_burst = '0;
  logic [3:0] ahb_prot = '0;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready = 1'b0;
  logic trace_ready = 1'b0;

  wire ahb_readyout;
  wire ahb_resp;
  wire [31:0] ahb_rdata;
  wire trace_valid;
  wire [63:0] trace_data;
  wire irq;

  logic [63:0] state = SEED ^ 64'h7A6B_5C4D_3E2F_1001;

  // Resets released and both test controls high for the whole run, while
  // the functional clocks keep running behind their clock muxes
  paros_pmu dut (
    .ev_clk0         (ev_clk[0]),
    .ev_rst0_n       (1'b1),
    .q0_event        (quadrant_event[0]),
    .q0_ctx          (quadrant_ctx[0]),
    .q0_issue_valid  (issue_valid[0]),
    .q0_issue_tag    (issue_tag[0]),
    .q0_return_valid (return_valid[0]),
    .q0_return_tag   (return_tag[0]),
    .ev_clk1         (ev_clk[1]),
    .ev_rst1_n       (1'b1),
    .q1_event        (quadrant_event[1]),
    .q1_ctx          (quadrant_ctx[1]),
    .q1_issue_valid  (issue_valid[1]),
    .q1_issue_tag    (issue_tag[1]),
    .q1_return_valid (return_valid[1]),
    .q1_return_tag   (return_tag[1]),
    .ev_clk2         (ev_clk[2]),
    .ev_rst2_n       (1'b1),
    .q2_event        (quadrant_event[2]),
    .q2_ctx          (quadrant_ctx[2]),
    .q2_issue_valid  (issue_valid[2]),
    .q2_issue_tag    (issue_tag[2]),
    .q2_return_valid (return_valid[2]),
    .q2_return_tag   (return_tag[2]),
    .ev_clk3         (ev_clk[3]),
    .ev_rst3_n       (1'b1),
    .q3_event        (quadrant_event[3]),
    .q3_ctx          (quadrant_ctx[3]),
    .q3_issue_valid  (issue_valid[3]),
    .q3_issue_tag    (issue_tag[3]),
    .q3_return_valid (return_valid[3]),
    .q3_return_tag   (return_tag[3]),
    .prof_clk        (prof_clk),
    .prof_rst_n      (1'b1),
    .hclk            (hclk),
    .ahb_resetn      (1'b1),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_burst       (ahb_burst),
    .ahb_prot        (ahb_prot),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .ahb_rdata       (ahb_rdata),
    .trace_valid     (trace_valid),
    .trace_data      (trace_data),
    .trace_ready     (trace_ready),
    .irq             (irq),
    .scan_clk        (scan_clk),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  paros_scan_checker #(
    .CHAINS  (CHAINS),
    .LENGTHS (LENGTHS),
    .PARITY  (PARITY),
    .CYCLES  (CYCLES),
    .SEED    (SEED)
  ) u_checker (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk;
  always #(PROF_PERIOD / 2.0) prof_clk = !prof_clk;
  always #(HCLK_PERIOD / 2.0) hclk = !hclk;

  // Run the quadrant clocks at unrelated phases
  initial begin
    #0.11;
    forever #(EV_PERIOD / 2.0) ev_clk[0] = !ev_clk[0];
  end

  initial begin
    #0.23;
    forever #(EV_PERIOD / 2.0) ev_clk[1] = !ev_clk[1];
  end

  initial begin
    #0.37;
    forever #(EV_PERIOD / 2.0) ev_clk[2] = !ev_clk[2];
  end

  initial begin
    #0.41;
    forever #(EV_PERIOD / 2.0) ev_clk[3] = !ev_clk[3];
  end

  function automatic logic [63:0] step(input logic [63:0] value);
    logic [63:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 7);
    result = result ^ (result << 17);
    return result;
  endfunction

  // Give every functional input new random values on each falling edge
  always @(negedge scan_clk) begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      for (int word = 0; word < 4; word++) begin
        state = step(state);
        event_word[64*word +: 64] = state;
      end
      quadrant_event[quadrant] = event_word;
      state = step(state);
      quadrant_ctx[quadrant] = state[7:0];
      issue_valid[quadrant] = state[8];
      issue_tag[quadrant] = state[13:9];
      return_valid[quadrant] = state[14];
      return_tag[quadrant] = state[19:15];
    end
    state = step(state);
    ahb_sel = state[0];
    ahb_addr = state[16:1];
    ahb_trans = state[18:17];
    ahb_write = state[19];
    ahb_size = state[22:20];
    ahb_burst = state[25:23];
    ahb_prot = state[29:26];
    ahb_ready = state[30];
    trace_ready = state[31];
    ahb_wdata = state[63:32];
  end

endmodule
