// Latency sampler

module paros_slice_sampler (
  input  logic        ev_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_rst_n,
  input  logic [19:0] tick_gray,
  input  logic        issue_valid,
  input  logic [4:0]  issue_tag,
  input  logic        return_valid,
  input  logic [4:0]  return_tag,
  input  logic        write_enable,
  input  logic        write_data,
  output logic        enable,
  output logic [31:0] orphans,
  output logic        sample_valid,
  output logic [15:0] sample
);

  logic [19:0] tick_sync;
  logic [19:0] tick_binary;
  logic [19:0] tick_now;
  logic        tick_counting;
  logic [1:0]  issue_delayed;
  logic [1:0]  return_delayed;
  logic [4:0]  issue_tag_delayed [2];
  logic [4:0]  return_tag_delayed [2];
  logic [19:0] issue_time [32];
  logic [31:0] outstanding;
  logic [31:0] outstanding_next;
  logic        issue;
  logic [4:0]  issue_tag_taken;
  logic [4:0]  return_tag_taken;
  logic        return_taken;
  logic        returned;
  logic        orphaned;
  logic [19:0] return_time;
  logic [19:0] return_now;
  logic [19:0] latency;

  // Bring the tick across
  paros_sync #(
    .WIDTH (20)
  ) u_tick_sync (
    .clk (ev_clk),
    .d   (tick_gray),
    .q   (tick_sync)
  );

  // Convert the tick to binary
  always_comb begin
    for (int i = 0; i < 20; i++) begin
      tick_binary[i] = ^(tick_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    tick_now <= tick_binary;
  end

  // Wait for the tick to count after a reset
  // Until then tick_now holds a tick from before the reset, or the tick
  // counter's reset value, so a request stamped with it would read short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_counting <= 1'b0;
    end else if (tick_binary != tick_now) begin
      tick_counting <= 1'b1;
    end
  end

  // Delay the requests to the tick sampled on their own edge
  // tick_now lags the synchronizer's first stage by two edges. Across an
  // ev_clk stop those stages keep the tick from before the stop, so a
  // request is stamped two edges after it was registered, with the tick
  // that the first stage sampled on that edge. The delay runs on the free
  // ev_clk so that it never holds a request from before the gate closed.
  always_ff @(posedge ev_clk) begin
    issue_delayed <= {issue_delayed[0], issue_valid};
    return_delayed <= {return_delayed[0], return_valid};
    issue_tag_delayed[0] <= issue_tag;
    issue_tag_delayed[1] <= issue_tag_delayed[0];
    return_tag_delayed[0] <= return_tag;
    return_tag_delayed[1] <= return_tag_delayed[0];
  end

  // Enable
  always_ff @(posedge clk) begin
    if (!ev_rst_n) begin
      enable <= 1'b0;
    end else if (write_enable) begin
      enable <= write_data;
    end
  end

  assign issue = enable & tick_counting & issue_delayed[1];
  assign return_taken = enable & tick_counting & return_delayed[1];
  assign issue_tag_taken = issue_tag_delayed[1];
  assign return_tag_taken = return_tag_delayed[1];

  // Store the issue time
  always_ff @(posedge clk) begin
    if (issue) begin
      issue_time[issue_tag_taken] <= tick_now;
    end
  end

  // Take the return against the old entry, then let the issue set its tag
  always_comb begin
    outstanding_next = outstanding;
    if (return_taken) begin
      outstanding_next[return_tag_taken] = 1'b0;
    end
    if (issue) begin
      outstanding_next[issue_tag_taken] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      returned <= 1'b0;
      orphaned <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      returned <= return_taken & outstanding[return_tag_taken];
      orphaned <= return_taken & !outstanding[return_tag_taken];
    end
  end

  always_ff @(posedge clk) begin
    if (return_taken) begin
      return_time <= issue_time[return_tag_taken];
      return_now <= tick_now;
    end
  end

  // Measure
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= returned;
    end
  end

  always_ff @(posedge clk) begin
    if (returned) begin
      latency <= return_now - return_time;
    end
  end

  assign sample = (|latency[19:16]) ? 16'hFFFF : latency[15:0];

  // Count orphans, saturating
  always_ff @(posedge clk) begin
    if (!ev_rst_n) begin
      orphans <= '0;
    end else if (orphaned && orphans != '1) begin
      orphans <= orphans + 32'd1;
    end
  end

endmodule
