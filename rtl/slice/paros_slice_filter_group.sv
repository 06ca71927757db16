// Filter group

module paros_slice_filter_group #(
  parameter int COUNTERS = 16
) (
  input  logic                     clk_a,
  input  logic                     clk_b,
  input  logic [15:0]              lines,
  input  logic [COUNTERS-1:0][3:0] select,
  input  logic [COUNTERS-1:0]      enable,
  input  logic [COUNTERS-1:0]      discard,
  output logic [COUNTERS-1:0]      candidate
);

  localparam int HALF = COUNTERS / 2;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic picked;
    logic taken;

    // Pick the line and drop it while the counter is disabled, so that the
    // pipeline behind it drains to zero before its gate closes. A CTRL
    // write discards the event in this stage, which its old select and
    // enable picked.
    assign picked = lines[select[c]] & enable[c] & !discard[c];

    if (c < HALF) begin : g_half_a
      always_ff @(posedge clk_a) begin
        taken <= picked;
      end
    end else begin : g_half_b
      always_ff @(posedge clk_b) begin
        taken <= picked;
      end
    end

    assign candidate[c] = taken;
  end

endmodule
