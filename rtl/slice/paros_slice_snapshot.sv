// Snapshot capture control

module paros_slice_snapshot #(
  parameter int COUNTERS = 16
) (
  input  logic                ev_clk,
  input  logic                rst_n,
  input  logic                ev_rst_n,
  input  logic [8:0]          epoch_sync,
  output logic [1:0]          capture_pending,
  output logic [COUNTERS-1:0] shadow_load,
  output logic [1:0]          capture_count,
  output logic [8:0]          last_epoch
);

  localparam int HALF = COUNTERS / 2;

  logic [8:0] previous;
  logic [8:0] previous_binary;
  logic       change;

  assign change = epoch_sync != previous;

  // Follow the epoch, also in reset, so that a release never captures
  always_ff @(posedge ev_clk) begin
    previous <= epoch_sync;
  end

  // Detect the change into the first rank, one register per half
  always_ff @(posedge ev_clk) begin
    if (!rst_n) begin
      capture_pending <= '0;
    end else begin
      capture_pending <= {2{change}};
    end
  end

  // Drive the shadows from the second rank, one register per counter
  always_ff @(posedge ev_clk) begin
    if (!rst_n) begin
      shadow_load <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        shadow_load[c] <= (c < HALF) ? capture_pending[0] : capture_pending[1];
      end
    end
  end

  // Convert the epoch to binary
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      previous_binary[i] = ^(previous >> i);
    end
  end

  // Count captures in Gray code on the shadows' edge
  // After an ev_clk restart the epoch synchronizer can show two changes a
  // cycle apart. A count, unlike a toggle, still differs from the feed's
  // last value when both captures fall within one of its samples.
  always_ff @(posedge ev_clk) begin
    if (!rst_n) begin
      capture_count <= '0;
    end else if (shadow_load[0]) begin
      capture_count <= {capture_count[0], !capture_count[1]};
    end
  end

  // Keep the epoch of the last capture
  always_ff @(posedge ev_clk) begin
    if (!ev_rst_n) begin
      last_epoch <= '0;
    end else if (shadow_load[0]) begin
      last_epoch <= previous_binary;
    end
  end

endmodule
