// Slice scan shift bench
`timescale 1ns/1ps

module paros_scan_slice_tb;

  `include "scan_chains.svh"

  localparam real SCAN_PERIOD = 5.0;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  logic [255:0] events = '0;
  logic [7:0] ctx = '0;
  logic issue_valid = 1'b0;
  logic [4:0] issue_tag = '0;
  logic return_valid = 1'b0;
  logic [4:0] return_tag = '0;
  logic [8:0] epoch = '0;
  logic rec_ready = 1'b0;
  logic smp_ready = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;

  wire rec_valid;
  wire [63:0] rec_data;
  wire smp_valid;
  wire [15:0] smp_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire cfg_err;
  wire irq;

  logic [63:0] state = SEED ^ 64'h0F1E_2D3C_4B5A_6978;

  // Resets released and both test controls high for the whole run. The
  // top's clock muxes put scan_clk on both clock pins.
  `SCAN_SLICE dut (
    .ev_clk       (scan_clk),
    .ev_rst_n     (1'b1),
    .events       (events),
    .ctx          (ctx),
    .issue_valid  (issue_valid),
    .issue_tag    (issue_tag),
    .return_valid (return_valid),
    .return_tag   (return_tag),
    .prof_clk     (scan_clk),
    .prof_rst_n   (1'b1),
    .epoch        (epoch),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_err      (cfg_err),
    .irq          (irq),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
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

  function automatic logic [63:0] step(input logic [63:0] value);
    logic [63:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 7);
    result = result ^ (result << 17);
    return result;
  endfunction

  // Give every functional input new random values on each falling edge
  always @(negedge scan_clk) begin
    for (int word = 0; word < 4; word++) begin
      state = step(state);
      events[64*word +: 64] = state;
    end
    state = step(state);
    ctx = state[7:0];
    issue_valid = state[8];
    issue_tag = state[13:9];
    return_valid = state[14];
    return_tag = state[19:15];
    epoch = state[28:20];
    rec_ready = state[29];
    smp_ready = state[30];
    cfg_req = state[31];
    cfg_write = state[32];
    cfg_addr = state[40:33];
    state = step(state);
    cfg_wdata = state[31:0];
  end

endmodule
