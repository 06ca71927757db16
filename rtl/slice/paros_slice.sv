// Counter slice

module paros_slice #(
  parameter int COUNTERS = paros_pkg::COUNTERS
) (
  input  logic         ev_clk,
  input  logic         ev_rst_n,
  input  logic [255:0] events,
  input  logic [7:0]   ctx,
  input  logic         issue_valid,
  input  logic [4:0]   issue_tag,
  input  logic         return_valid,
  input  logic [4:0]   return_tag,
  input  logic         prof_clk,
  input  logic         prof_rst_n,
  input  logic [8:0]   epoch,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,
  output logic         smp_valid,
  input  logic         smp_ready,
  output logic [15:0]  smp_data,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_err,
  output logic         irq,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // Scan inputs are wired when the flow stitches the chains.
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  localparam int HALF = COUNTERS / 2;

  logic                      ev_reset_n;
  logic                      prof_reset_ev_n;
  logic                      ev_crossing_rst_n;
  logic                      prof_reset_n;
  logic                      ev_reset_prof_n;
  logic                      prof_crossing_rst_n;
  logic                      clk_a;
  logic                      clk_b;
  logic                      sampler_clk;
  logic                      feed_clk;
  logic [255:0]              events_q;
  logic [7:0]                ctx_q;
  logic                      issue_valid_q;
  logic [4:0]                issue_tag_q;
  logic                      return_valid_q;
  logic [4:0]                return_tag_q;
  logic [8:0]                epoch_sync;
  logic                      overflow_any;
  logic [7:0]                context_a1;
  logic [7:0]                context_a2;
  logic [7:0]                context_b1;
  logic [7:0]                context_b2;
  logic [15:0][COUNTERS-1:0] candidate;
  logic [COUNTERS-1:0][3:0]  select_line;
  logic [COUNTERS-1:0]       enable;
  logic [COUNTERS-1:0]       flags;
  logic [COUNTERS-1:0][47:0] shadows;
  logic [COUNTERS-1:0][31:0] counter_words;
  logic [1:0]                capture_pending;
  logic [COUNTERS-1:0]       shadow_load;
  logic [1:0]                capture_count;
  logic [8:0]                last_epoch;
  logic                      request;
  logic                      request_write;
  logic [7:0]                request_address;
  logic [31:0]               request_data;
  logic                      acknowledge;
  logic [31:0]               acknowledge_data;
  logic                      request_pending;
  logic [COUNTERS-1:0]       write_ctrl;
  logic [COUNTERS-1:0]       write_threshold_low;
  logic [COUNTERS-1:0]       write_threshold_high;
  logic [COUNTERS-1:0]       flag_clear;
  logic                      write_sampler;
  logic [31:0]               write_data;
  logic [2:0]                read_field;
  logic [19:0]               tick_gray;
  logic                      sampler_enable;
  logic [31:0]               orphans;
  logic [31:0]               drops;
  logic                      sample_valid;
  logic [15:0]               sample;
  logic                      fifo_busy;
  logic                      feed_busy;

  // Synchronize each reset into both domains
  paros_reset_sync u_ev_reset (
    .clk        (ev_clk),
    .rst_n      (ev_rst_n),
    .rst_sync_n (ev_reset_n)
  );

  paros_reset_sync u_prof_reset_ev (
    .clk        (ev_clk),
    .rst_n      (prof_rst_n),
    .rst_sync_n (prof_reset_ev_n)
  );

  paros_reset_sync u_prof_reset (
    .clk        (prof_clk),
    .rst_n      (prof_rst_n),
    .rst_sync_n (prof_reset_n)
  );

  paros_reset_sync u_ev_reset_prof (
    .clk        (prof_clk),
    .rst_n      (ev_rst_n),
    .rst_sync_n (ev_reset_prof_n)
  );

  // Hold both ends of every crossing while either domain is in reset
  assign ev_crossing_rst_n = ev_reset_n & prof_reset_ev_n;
  assign prof_crossing_rst_n = prof_reset_n & ev_reset_prof_n;

  // Gate the regions. A counter or the sampler is switched off only by a
  // register write, and the handshake keeps request_pending high for at
  // least four ev_clk cycles after the write edge, which drains the
  // pipeline behind it before the gate closes.
  paros_slice_region u_region_a (
    .clk       (ev_clk),
    .test_mode (test_mode),
    .request   ((|enable[HALF-1:0]) | request_pending | capture_pending[0] | !ev_reset_n),
    .gated_clk (clk_a)
  );

  paros_slice_region u_region_b (
    .clk       (ev_clk),
    .test_mode (test_mode),
    .request   ((|enable[COUNTERS-1:HALF]) | request_pending | capture_pending[1] | !ev_reset_n),
    .gated_clk (clk_b)
  );

  paros_slice_region u_region_sampler (
    .clk       (ev_clk),
    .test_mode (test_mode),
    .request   (sampler_enable | request_pending | !ev_crossing_rst_n),
    .gated_clk (sampler_clk)
  );

  paros_slice_region u_region_feed (
    .clk       (prof_clk),
    .test_mode (test_mode),
    .request   (feed_busy | fifo_busy | !prof_crossing_rst_n),
    .gated_clk (feed_clk)
  );

  // Capture at the event edge
  paros_slice_capture #(
    .COUNTERS (COUNTERS)
  ) u_capture (
    .ev_clk         (ev_clk),
    .rst_n          (ev_reset_n),
    .events         (events),
    .ctx            (ctx),
    .issue_valid    (issue_valid),
    .issue_tag      (issue_tag),
    .return_valid   (return_valid),
    .return_tag     (return_tag),
    .epoch          (epoch),
    .flags          (flags),
    .events_q       (events_q),
    .ctx_q          (ctx_q),
    .issue_valid_q  (issue_valid_q),
    .issue_tag_q    (issue_tag_q),
    .return_valid_q (return_valid_q),
    .return_tag_q   (return_tag_q),
    .epoch_sync     (epoch_sync),
    .overflow_any   (overflow_any)
  );

  // Delay the context to the match stage in each half
  always_ff @(posedge clk_a) begin
    context_a1 <= ctx_q;
    context_a2 <= context_a1;
  end

  always_ff @(posedge clk_b) begin
    context_b1 <= ctx_q;
    context_b2 <= context_b1;
  end

  // Select within each group of 16 lines
  for (genvar g = 0; g < 16; g++) begin : g_group
    paros_slice_filter_group #(
      .COUNTERS (COUNTERS)
    ) u_group (
      .clk_a     (clk_a),
      .clk_b     (clk_b),
      .lines     (events_q[16*g +: 16]),
      .select    (select_line),
      .enable    (enable),
      .discard   (write_ctrl),
      .candidate (candidate[g])
    );
  end

  // Count
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [7:0]  counter_context;
    logic [15:0] candidates;
    logic        counter_enable;
    logic [3:0]  line_select;
    logic        flag;
    logic [47:0] shadow;
    logic [31:0] read_word;

    if (c < HALF) begin : g_half_a
      assign counter_clk = clk_a;
      assign counter_context = context_a2;
    end else begin : g_half_b
      assign counter_clk = clk_b;
      assign counter_context = context_b2;
    end

    for (genvar g = 0; g < 16; g++) begin : g_candidate
      assign candidates[g] = candidate[g][c];
    end

    paros_slice_counter u_counter (
      .clk                  (counter_clk),
      .rst_n                (ev_reset_n),
      .candidates           (candidates),
      .context_delayed      (counter_context),
      .write_ctrl           (write_ctrl[c]),
      .write_threshold_low  (write_threshold_low[c]),
      .write_threshold_high (write_threshold_high[c]),
      .write_data           (write_data),
      .flag_clear           (flag_clear[c]),
      .shadow_load          (shadow_load[c]),
      .read_field           (read_field),
      .enable               (counter_enable),
      .line_select          (line_select),
      .flag                 (flag),
      .shadow               (shadow),
      .read_word            (read_word)
    );

    assign enable[c] = counter_enable;
    assign select_line[c] = line_select;
    assign flags[c] = flag;
    assign shadows[c] = shadow;
    assign counter_words[c] = read_word;
  end

  // Capture the snapshot
  paros_slice_snapshot #(
    .COUNTERS (COUNTERS)
  ) u_snapshot (
    .ev_clk          (ev_clk),
    .rst_n           (ev_crossing_rst_n),
    .ev_rst_n        (ev_reset_n),
    .epoch_sync      (epoch_sync),
    .capture_pending (capture_pending),
    .shadow_load     (shadow_load),
    .capture_count   (capture_count),
    .last_epoch      (last_epoch)
  );

  // Serve the slice registers
  paros_slice_registers #(
    .COUNTERS (COUNTERS)
  ) u_registers (
    .ev_clk               (ev_clk),
    .clk_a                (clk_a),
    .clk_b                (clk_b),
    .rst_n                (ev_crossing_rst_n),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .acknowledge          (acknowledge),
    .acknowledge_data     (acknowledge_data),
    .request_pending      (request_pending),
    .write_ctrl           (write_ctrl),
    .write_threshold_low  (write_threshold_low),
    .write_threshold_high (write_threshold_high),
    .flag_clear           (flag_clear),
    .write_sampler        (write_sampler),
    .write_data           (write_data),
    .read_field           (read_field),
    .counter_words        (counter_words),
    .flags                (flags),
    .sampler_enable       (sampler_enable),
    .drops                (drops),
    .orphans              (orphans),
    .last_epoch           (last_epoch)
  );

  // Sample latencies
  paros_slice_sampler u_sampler (
    .ev_clk       (ev_clk),
    .clk          (sampler_clk),
    .rst_n        (ev_crossing_rst_n),
    .ev_rst_n     (ev_reset_n),
    .tick_gray    (tick_gray),
    .issue_valid  (issue_valid_q),
    .issue_tag    (issue_tag_q),
    .return_valid (return_valid_q),
    .return_tag   (return_tag_q),
    .write_enable (write_sampler),
    .write_data   (write_data[0]),
    .enable       (sampler_enable),
    .orphans      (orphans),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  paros_slice_sample_fifo u_sample_fifo (
    .ev_clk      (ev_clk),
    .write_clk   (sampler_clk),
    .write_rst_n (ev_crossing_rst_n),
    .drop_rst_n  (ev_reset_n),
    .write_valid (sample_valid),
    .write_data  (sample),
    .drops       (drops),
    .prof_clk    (prof_clk),
    .read_clk    (feed_clk),
    .read_rst_n  (prof_crossing_rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .read_busy   (fifo_busy)
  );

  // Feed the top
  paros_slice_feed #(
    .COUNTERS (COUNTERS)
  ) u_feed (
    .prof_clk         (prof_clk),
    .feed_clk         (feed_clk),
    .prof_rst_n       (prof_reset_n),
    .crossing_rst_n   (prof_crossing_rst_n),
    .ev_alive         (ev_reset_prof_n),
    .tick_gray        (tick_gray),
    .capture_count    (capture_count),
    .capture_epoch    (last_epoch),
    .shadows          (shadows),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_err          (cfg_err),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .overflow_any     (overflow_any),
    .irq              (irq),
    .busy             (feed_busy)
  );

  // Tie off the scan outputs until the flow stitches the chains
  assign scan_out = '0;

endmodule
