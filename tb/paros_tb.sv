// Paros-PMU top-level testbench

module paros_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int QUADRANTS = 4;
  localparam int BINS = 128;
  localparam int MAX_COUNTERS = 32;
  localparam int MAX_STIMULUS = 4096;

  // Top register offsets
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_INTERVAL = 16'h008;
  localparam logic [15:0] REG_EPOCH = 16'h00C;
  localparam logic [15:0] REG_SKIPPED = 16'h010;
  localparam logic [15:0] REG_TRACE_SKIPPED = 16'h014;
  localparam logic [15:0] REG_TRACE_TRUNCATED = 16'h018;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h01C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h020;
  localparam logic [15:0] REG_SNAP_COUNT = 16'h024;
  localparam logic [15:0] REG_DRAIN_TIMEOUT = 16'h028;
  localparam logic [15:0] REG_HIST_CTRL = 16'h030;
  localparam logic [15:0] REG_SNAP_STATUS = 16'h100;

  // ID without C in bits 7:0, revision 0x03
  localparam logic [31:0] ID_BASE = 32'h5041_0300;

  // Slice register words
  localparam int WORD_CTRL = 0;
  localparam int WORD_THRESH_LO = 1;
  localparam int WORD_THRESH_HI = 2;
  localparam int WORD_VALUE_LO = 3;
  localparam int WORD_SHADOW_LO = 5;
  localparam int WORD_OVERFLOW = 8'hF0;
  localparam int WORD_SAMPLER = 8'hF1;
  localparam int WORD_DROPS = 8'hF2;
  localparam int WORD_ORPHANS = 8'hF3;
  localparam int WORD_INFO = 8'hF4;
  localparam int WORD_LAST_EPOCH = 8'hF5;

  // SNAP_STATUS fields: valid, missing mask and epoch
  localparam logic [31:0] STATUS_FIELDS = 32'h8000_F1FF;

  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_TRACE = 32'h2;

  // Run options
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int unsigned seed = 1;
  real prof_period = 1.0;
  real hclk_period = 2.002;
  real ev_period [QUADRANTS] = '{0.9090, 0.9074, 0.9106, 0.9082};
  real ev_phase [QUADRANTS] = '{0.137, 0.412, 0.268, 0.655};
  bit options_ready = 0;

  // Sizes read from the design
  int counters = 16;
  int stride = 8;
  int slots = 32;
  int snapshot_records = 64;

  int errors = 0;
  bit monitor_on = 0;

  // Clocks
  logic prof_clk = 1'b0;
  logic hclk = 1'b0;
  logic [3:0] ev_clk = '0;
  logic [3:0] ev_running = '1;
  logic prof_running = 1'b1;
  logic scan_clk = 1'b0;
  logic scan_clk_late = 1'b0;
  bit scan_mode = 0;
  real scan_period = 5.0;

  initial begin
    wait (options_ready);
    if (!scan_mode) begin
      #0.05;
      forever begin
        #(prof_period / 2.0);
        prof_clk = prof_running ? ~prof_clk : 1'b0;
      end
    end
  end

  initial begin
    wait (options_ready);
    if (!scan_mode) begin
      #0.31;
      forever begin
        #(hclk_period / 2.0);
        hclk = ~hclk;
      end
    end
  end

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_ev_clock
    initial begin
      wait (options_ready);
      if (!scan_mode) begin
        #(0.05 + ev_phase[q]);
        forever begin
          #(ev_period[q] / 2.0);
          ev_clk[q] = ev_running[q] ? ~ev_clk[q] : 1'b0;
        end
      end
    end
  end

  initial begin
    wait (options_ready);
    if (scan_mode) begin
      #0.05;
      forever begin
        #(scan_period / 2.0);
        scan_clk = ~scan_clk;
      end
    end
  end

  initial begin
    wait (options_ready);
    if (scan_mode) begin
      #1.05;
      forever begin
        #(scan_period / 2.0);
        scan_clk_late = ~scan_clk_late;
      end
    end
  end

  // Bench timing references. In scanmode the bench acts 1 ns after each
  // scan_clk edge, so that a tree clocked on the wrong edge samples a
  // different value from the others instead of racing the bench.
  wire bus_clk = scan_mode ? scan_clk_late : hclk;
  wire link_clk = scan_mode ? scan_clk_late : prof_clk;
  wire link_sample_clk = scan_mode ? scan_clk : prof_clk;
  wire [3:0] quadrant_clk = scan_mode ? {4{scan_clk_late}} : ev_clk;

  // Resets and test pins
  logic prof_rst_n = 1'b0;
  logic [3:0] ev_rst_n = '0;
  logic ahb_resetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  // Quadrant ports
  logic [255:0] q_event [QUADRANTS];
  logic [7:0] q_ctx [QUADRANTS];
  logic q_issue_valid [QUADRANTS];
  logic [4:0] q_issue_tag [QUADRANTS];
  logic q_return_valid [QUADRANTS];
  logic [4:0] q_return_tag [QUADRANTS];

  // AHB-Lite master
  logic ahb_sel = 1'b0;
  logic [15:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [2:0] ahb_burst = 3'd0;
  logic [3:0] ahb_prot = 4'b0011;
  logic [31:0] ahb_wdata = '0;
  wire ahb_ready;
  wire ahb_readyout;
  wire ahb_resp;
  wire [31:0] ahb_rdata;
  bit ahb_busy = 0;

  // Feed HREADYOUT back as HREADY, since the slave is alone on the bus
  assign ahb_ready = ahb_readyout;

  // Trace link and interrupt
  wire trace_valid;
  wire [63:0] trace_data;
  logic trace_ready = 1'b1;
  wire irq;

  paros_pmu dut (
    .ev_clk0           (ev_clk[0]),
    .ev_clk1           (ev_clk[1]),
    .ev_clk2           (ev_clk[2]),
    .ev_clk3           (ev_clk[3]),
    .ev_rst0_n         (ev_rst_n[0]),
    .ev_rst1_n         (ev_rst_n[1]),
    .ev_rst2_n         (ev_rst_n[2]),
    .ev_rst3_n         (ev_rst_n[3]),
    .q0_event          (q_event[0]),
    .q0_ctx            (q_ctx[0]),
    .q0_issue_valid    (q_issue_valid[0]),
    .q0_issue_tag      (q_issue_tag[0]),
    .q0_return_valid   (q_return_valid[0]),
    .q0_return_tag     (q_return_tag[0]),
    .q1_event          (q_event[1]),
    .q1_ctx            (q_ctx[1]),
    .q1_issue_valid    (q_issue_valid[1]),
    .q1_issue_tag      (q_issue_tag[1]),
    .q1_return_valid   (q_return_valid[1]),
    .q1_return_tag     (q_return_tag[1]),
    .q2_event          (q_event[2]),
    .q2_ctx            (q_ctx[2]),
    .q2_issue_valid    (q_issue_valid[2]),
    .q2_issue_tag      (q_issue_tag[2]),
    .q2_return_valid   (q_return_valid[2]),
    .q2_return_tag     (q_return_tag[2]),
    .q3_event          (q_event[3]),
    .q3_ctx            (q_ctx[3]),
    .q3_issue_valid    (q_issue_valid[3]),
    .q3_issue_tag      (q_issue_tag[3]),
    .q3_return_valid   (q_return_valid[3]),
    .q3_return_tag     (q_return_tag[3]),
    .prof_clk          (prof_clk),
    .prof_rst_n        (prof_rst_n),
    .hclk              (hclk),
    .ahb_resetn        (ahb_resetn),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_burst         (ahb_burst),
    .ahb_prot          (ahb_prot),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_readyout      (ahb_readyout),
    .ahb_resp          (ahb_resp),
    .ahb_rdata         (ahb_rdata),
    .trace_valid       (trace_valid),
    .trace_data        (trace_data),
    .trace_ready       (trace_ready),
    .irq               (irq),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Report results

  function automatic void fail(string message);
    errors++;
    $display("%10.3f ns  ERROR  %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%10.3f ns  %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("%10.3f ns  %s done", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("%10.3f ns  %s done with %0d errors", $realtime, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    finish_run();
    forever #1000;
  endtask

  // Split record fields

  function automatic int record_epoch(logic [63:0] record);
    return int'(record[63:55]);
  endfunction

  function automatic int record_slice(logic [63:0] record);
    return int'(record[54:53]);
  endfunction

  function automatic int record_counter(logic [63:0] record);
    return int'(record[52:48]);
  endfunction

  function automatic logic [47:0] record_value(logic [63:0] record);
    return record[47:0];
  endfunction

  function automatic logic [63:0] make_record(int epoch, int slice, int counter, logic [47:0] value);
    logic [8:0] epoch_bits = epoch[8:0];
    logic [1:0] slice_bits = slice[1:0];
    logic [4:0] counter_bits = counter[4:0];
    return {epoch_bits, slice_bits, counter_bits, value};
  endfunction

  function automatic logic [31:0] status_word(int epoch, logic [3:0] missing);
    logic [8:0] epoch_bits = 9'(epoch % 512);
    return {1'b1, 15'b0, missing, 3'b0, epoch_bits};
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("epoch %0d slice %0d counter %0d value %0d", record_epoch(record), record_slice(record),
                     record_counter(record), record_value(record));
  endfunction

  // Quadrant stimulus state

  longint ev_cycle [QUADRANTS];
  bit steady [QUADRANTS];
  bit noise [QUADRANTS];
  logic [7:0] ctx_fixed [QUADRANTS];
  logic [7:0] ctx_random [QUADRANTS];
  int burst_left [QUADRANTS][MAX_COUNTERS];
  int burst_busy [QUADRANTS];
  int counter_line [QUADRANTS][MAX_COUNTERS];
  logic [255:0] counter_lines [QUADRANTS];
  logic [263:0] filter_stimulus [MAX_STIMULUS];
  int vector_next [QUADRANTS];
  int vector_end [QUADRANTS];
  logic [15:0] sampler_program [QUADRANTS][$];
  logic [255:0] held_lines [QUADRANTS];
  logic [255:0] window_lines [QUADRANTS];
  int window_left [QUADRANTS];
  bit stop_after_program [QUADRANTS];

  // Rising ev_clk edges of each quadrant, numbered from 0, with the times of the latest ones
  localparam int EDGE_RING = 8192;
  longint ev_edge_count [QUADRANTS];
  real ev_edge_ring [QUADRANTS][EDGE_RING];

  // Program words that carried a request, with the quadrant and the edge that registered each
  bit request_log_on = 1'b0;
  int request_quadrant [$];
  logic [15:0] request_word [$];
  longint request_edge [$];

  // Random request traffic
  bit traffic_issue [QUADRANTS];
  int traffic_percent = 12;
  int traffic_min_latency = 4;
  int traffic_max_latency = 50;
  logic [31:0] tag_busy [QUADRANTS];
  longint tag_due [QUADRANTS][32];
  longint tag_issue_cycle [QUADRANTS][32];
  real tag_issue_time [QUADRANTS][32];

  // Completed request pairs
  int pair_quadrant [$];
  real pair_issue_time [$];
  real pair_return_time [$];
  longint pair_cycles [$];

  // Give each counter its own event line, spread over the groups
  function automatic int line_of(int counter);
    return (counter * 37 + 11) % 256;
  endfunction

  function automatic void set_counter_line(int q, int c, int line);
    counter_line[q][c] = line;
    counter_lines[q] = '0;
    for (int k = 0; k < counters; k++) counter_lines[q][counter_line[q][k]] = 1'b1;
  endfunction

  function automatic logic [15:0] traffic_step(int q);
    logic [15:0] word = '0;
    int tag = -1;
    int free_count = 0;
    int pick;

    // Return the oldest due tag
    for (int t = 0; t < 32; t++) begin
      if (tag_busy[q][t] && tag_due[q][t] <= ev_cycle[q]) begin
        if (tag < 0 || tag_due[q][t] < tag_due[q][tag]) tag = t;
      end
    end
    if (tag >= 0) begin
      word[7] = 1'b1;
      word[4:0] = tag[4:0];
      tag_busy[q][tag] = 1'b0;
      pair_quadrant.push_back(q);
      pair_issue_time.push_back(tag_issue_time[q][tag]);
      pair_return_time.push_back($realtime);
      pair_cycles.push_back(ev_cycle[q] - tag_issue_cycle[q][tag]);
    end

    // Issue on another free tag
    if (traffic_issue[q] && $urandom_range(99, 0) < traffic_percent) begin
      for (int t = 0; t < 32; t++) if (!tag_busy[q][t] && t != tag) free_count++;
      if (free_count > 0) begin
        pick = $urandom_range(free_count - 1, 0);
        for (int t = 0; t < 32; t++) begin
          if (!tag_busy[q][t] && t != tag) begin
            if (pick == 0) begin
              word[15] = 1'b1;
              word[12:8] = t[4:0];
              tag_busy[q][t] = 1'b1;
              tag_due[q][t] = ev_cycle[q] + $urandom_range(traffic_max_latency, traffic_min_latency);
              tag_issue_cycle[q][t] = ev_cycle[q];
              tag_issue_time[q][t] = $realtime;
            end
            pick--;
          end
        end
      end
    end
    return word;
  endfunction

  function automatic void quadrant_step(int q);
    logic [255:0] lines = '0;
    logic [7:0] ctx;
    logic [15:0] word = '0;

    // Drive the event lines
    if (noise[q]) for (int i = 0; i < 8; i++) lines[32 * i +: 32] = $urandom;
    lines = lines & ~counter_lines[q];
    if (steady[q]) lines = lines | counter_lines[q];
    if (burst_busy[q] > 0) begin
      for (int c = 0; c < counters; c++) begin
        if (burst_left[q][c] > 0) begin
          lines[counter_line[q][c]] = 1'b1;
          burst_left[q][c]--;
          if (burst_left[q][c] == 0) burst_busy[q]--;
        end
      end
    end
    lines = lines | held_lines[q];
    if (window_left[q] > 0) begin
      lines = lines | window_lines[q];
      window_left[q]--;
    end
    ctx = (ctx_fixed[q] & ~ctx_random[q]) | (8'($urandom) & ctx_random[q]);
    if (vector_next[q] < vector_end[q]) begin
      {ctx, lines} = filter_stimulus[vector_next[q]];
      vector_next[q]++;
    end
    q_event[q] = lines;
    q_ctx[q] = ctx;

    // Drive issue and return
    if (sampler_program[q].size() > 0) begin
      word = sampler_program[q].pop_front();
      if (request_log_on && (word[15] || word[7])) begin
        request_quadrant.push_back(q);
        request_word.push_back(word);
        request_edge.push_back(ev_edge_count[q]);
      end

      // Stop ev_clk while it is low, so that this word is registered on the first edge
      // after the restart
      if (sampler_program[q].size() == 0 && stop_after_program[q]) begin
        ev_running[q] = 1'b0;
        stop_after_program[q] = 1'b0;
      end
    end
    else if (tag_busy[q] != 0 || traffic_issue[q]) word = traffic_step(q);
    q_issue_valid[q] = word[15];
    q_issue_tag[q] = word[12:8];
    q_return_valid[q] = word[7];
    q_return_tag[q] = word[4:0];
    ev_cycle[q]++;
  endfunction

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_quadrant
    always @(negedge quadrant_clk[q]) quadrant_step(q);

    always @(posedge quadrant_clk[q]) begin
      ev_edge_ring[q][ev_edge_count[q] % EDGE_RING] = $realtime;
      ev_edge_count[q]++;
    end
  end

  task automatic burst(int q, int counter, int cycles);
    if (cycles <= 0) return;
    if (burst_left[q][counter] == 0) burst_busy[q]++;
    burst_left[q][counter] = cycles;
  endtask

  task automatic wait_bursts();
    for (int q = 0; q < QUADRANTS; q++) begin
      while (burst_busy[q] > 0 || vector_next[q] < vector_end[q] || sampler_program[q].size() > 0 || window_left[q] > 0) begin
        @(negedge quadrant_clk[q]);
      end
    end
  endtask

  task automatic wait_ev_cycles(int q, int cycles);
    repeat (cycles) @(negedge quadrant_clk[q]);
  endtask

  // Reset bookkeeping

  // Windows in which a reset may lose samples, with the quadrants they touch
  int disturb_mask [$];
  real disturb_start [$];
  real disturb_end [$];
  real ev_reset_time [QUADRANTS][$];
  real prof_reset_time [$];
  int prof_low_cycles = 0;
  bit ahb_reset_seen = 1'b0;

  function automatic int open_disturb(int mask);
    disturb_mask.push_back(mask);
    disturb_start.push_back($realtime - 40.0);
    disturb_end.push_back(1.0e12);
    return disturb_mask.size() - 1;
  endfunction

  function automatic void close_disturb(int index);
    disturb_end[index] = $realtime + 40.0;
  endfunction

  function automatic bit pair_disturbed(int index);
    int q = pair_quadrant[index];
    for (int w = 0; w < disturb_mask.size(); w++) begin
      if (disturb_mask[w][q] && pair_issue_time[index] < disturb_end[w] && pair_return_time[index] > disturb_start[w]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Trace link monitor

  logic [63:0] trace_record [$];
  longint trace_cycle [$];
  real trace_time [$];
  int segment_first [$];
  int segment_length [$];
  int segment_epoch [$];
  longint prof_cycle = 0;
  bit trace_previous_valid = 1'b0;
  bit trace_previous_ready = 1'b0;
  logic [63:0] trace_previous_data = '0;
  int segment_last_position = -1;

  always @(posedge link_sample_clk) begin
    int position;
    int epoch;
    prof_cycle++;
    if (!prof_rst_n) prof_low_cycles++;
    else prof_low_cycles = 0;
    if (monitor_on) begin
      // Check that valid and data hold until ready
      if (trace_previous_valid && !trace_previous_ready && prof_rst_n && prof_reset_recent() == 0) begin
        if (!trace_valid) fail("trace_valid fell before trace_ready took the record");
        else if (trace_data != trace_previous_data) fail("trace_data changed while trace_valid waited for trace_ready");
      end
      // The assertion reaches the logic within 2 edges of the fall, and the output
      // registers take their reset value on the next edge
      if (prof_low_cycles >= 4 && trace_valid) fail("trace_valid high while prof_clk domain is in reset");
      if (prof_low_cycles >= 4 && irq) fail("irq high while prof_clk domain is in reset");

      // Take the record and split snapshots
      if (trace_valid && trace_ready) begin
        position = record_slice(trace_data) * MAX_COUNTERS + record_counter(trace_data);
        epoch = record_epoch(trace_data);
        trace_record.push_back(trace_data);
        trace_cycle.push_back(prof_cycle);
        trace_time.push_back($realtime);
        if (segment_epoch.size() == 0 || epoch != segment_epoch[segment_epoch.size() - 1] || position <= segment_last_position) begin
          segment_first.push_back(trace_record.size() - 1);
          segment_length.push_back(0);
          segment_epoch.push_back(epoch);
        end
        segment_length[segment_length.size() - 1]++;
        segment_last_position = position;
      end
    end
    trace_previous_valid = trace_valid;
    trace_previous_ready = trace_ready;
    trace_previous_data = trace_data;
  end

  function automatic int prof_reset_recent();
    for (int i = 0; i < prof_reset_time.size(); i++) begin
      if ($realtime - prof_reset_time[i] < 80.0 && $realtime >= prof_reset_time[i]) return 1;
    end
    return 0;
  endfunction

  // Trace ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_HALF = 1;
  localparam int READY_STALL = 2;
  int ready_mode = READY_HIGH;
  int stall_from = 0;
  int stall_after = 5;
  bit stall_latched = 0;

  always @(negedge link_clk) begin
    case (ready_mode)
      READY_HIGH: trace_ready = 1'b1;
      READY_HALF: trace_ready = ~trace_ready;
      default: begin
        if (!stall_latched && segment_length.size() > stall_from && segment_length[segment_length.size() - 1] == stall_after) begin
          stall_latched = 1'b1;
        end
        trace_ready = stall_latched ? 1'b0 : ~trace_ready;
      end
    endcase
  end

  // Wait for a snapshot to end on the link
  task automatic wait_snapshot(int from_segment, int epoch, int records, real timeout_ns, output int index);
    real limit = $realtime + timeout_ns;
    index = -1;
    while (index < 0) begin
      for (int i = from_segment; i < segment_epoch.size(); i++) begin
        if (segment_epoch[i] == epoch && (segment_length[i] >= records || i < segment_epoch.size() - 1)) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        if ($realtime > limit) begin
          fail($sformatf("no snapshot of epoch %0d on the trace link within %0.0f ns", epoch, timeout_ns));
          return;
        end
        @(negedge link_clk);
      end
    end
  endtask

  // Check one snapshot on the link and return the slices sent whole. In a slice of strict
  // every counter has counted since its last reset, so all shadows are equal. In the
  // other slices a counter left disabled holds 0.
  function automatic int check_snapshot(int index, bit equal_values, bit allow_cut, string what, int strict = 4'hF);
    int first = segment_first[index];
    int count [4] = '{0, 0, 0, 0};
    logic [47:0] common [4];
    bit has_common [4] = '{0, 0, 0, 0};
    int present = 0;
    logic [63:0] record;
    int slice;
    int counter;
    for (int i = 0; i < segment_length[index]; i++) begin
      record = trace_record[first + i];
      slice = record_slice(record);
      counter = record_counter(record);
      if (counter >= counters) begin
        fail($sformatf("%s: record with counter number %0d beyond C = %0d (%s)", what, counter, counters, record_text(record)));
      end else if (counter != count[slice]) begin
        fail($sformatf("%s: slice %0d record out of order, counter %0d where %0d was due", what, slice, counter, count[slice]));
        count[slice] = counter;
      end
      count[slice]++;
      if (equal_values && (record_value(record) != 0 || strict[slice])) begin
        if (!has_common[slice]) begin
          common[slice] = record_value(record);
          has_common[slice] = 1'b1;
        end else if (record_value(record) != common[slice]) begin
          fail($sformatf("%s: slice %0d counter %0d shadow %0d differs from %0d in the same snapshot", what, slice, counter,
                         record_value(record), common[slice]));
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (count[s] == counters) present |= 1 << s;
      else if (count[s] != 0 && !allow_cut) fail($sformatf("%s: slice %0d sent %0d of %0d records", what, s, count[s], counters));
    end
    return present;
  endfunction

  // Watch irq and the AHB reset values

  int irq_falls = 0;
  bit irq_previous = 1'b0;

  always @(posedge link_sample_clk) begin
    if (monitor_on) begin
      if (irq_previous && !irq) irq_falls++;
    end
    irq_previous = irq;
  end

  always @(posedge bus_clk) begin
    if (monitor_on && !ahb_reset_seen && (!ahb_readyout || ahb_resp)) begin
      fail("ahb_readyout or ahb_resp not at its reset value while ahb_resetn is low");
    end
    ahb_reset_seen = ahb_resetn;
  end

  // Check that every registered output changes only at a rising edge of its clock
  real prof_edge_time = -1.0;
  real hclk_edge_time = -1.0;
  int edge_faults = 0;
  wire dut_hclk = scan_mode ? scan_clk : hclk;

  always @(posedge link_sample_clk) prof_edge_time = $realtime;
  always @(posedge dut_hclk) hclk_edge_time = $realtime;

  always @(trace_valid or trace_data or irq) begin
    if (monitor_on && $realtime != prof_edge_time) begin
      edge_faults++;
      if (edge_faults <= 5) fail("trace_valid, trace_data or irq changed away from a rising edge of its clock");
    end
  end

  always @(ahb_readyout or ahb_resp or ahb_rdata) begin
    if (monitor_on && $realtime != hclk_edge_time) begin
      edge_faults++;
      if (edge_faults <= 5) fail("ahb_readyout, ahb_resp or ahb_rdata changed away from a rising edge of its clock");
    end
  end

  // AHB-Lite transfers

  // Drive the bus from one process. Verilator inlines every task call, and one copy of the
  // protocol keeps the compiled bench small.
  bit bus_request = 0;
  bit bus_log = 0;
  bit bus_request_write;
  logic [15:0] bus_request_address;
  logic [31:0] bus_request_wdata;
  logic [2:0] bus_request_size;
  logic [31:0] bus_reply_rdata;
  bit bus_reply_error;
  bit bus_reply_aborted;

  initial begin : bus_master
    int waits;
    bit error_first;
    forever begin
      wait (bus_request);

      // Start while hclk is low so that the next rising edge samples the address
      if (bus_clk) @(negedge bus_clk);
      bus_reply_rdata = '0;
      bus_reply_error = 1'b0;
      bus_reply_aborted = 1'b0;
      error_first = 1'b0;

      // Present the address
      ahb_sel = 1'b1;
      ahb_trans = 2'b10;
      ahb_write = bus_request_write;
      ahb_addr = bus_request_address;
      ahb_size = bus_request_size;
      waits = 0;
      while (!ahb_readyout) begin
        @(negedge bus_clk);
        if (++waits > 300) abort_run($sformatf("AHB address phase at 0x%04h never accepted", bus_request_address));
      end
      @(negedge bus_clk);
      ahb_sel = 1'b0;
      ahb_trans = 2'b00;
      ahb_wdata = bus_request_wdata;

      // Wait out the data phase, or give up if ahb_resetn falls
      waits = 0;
      while (ahb_resetn && !ahb_readyout) begin
        if (ahb_resp) error_first = 1'b1;
        @(negedge bus_clk);
        if (++waits > 300) abort_run($sformatf("AHB transfer at 0x%04h hung for 300 hclk cycles", bus_request_address));
      end
      if (bus_log) note($sformatf("AHB %0s 0x%04h: %0d waits, resp %0d, rdata 0x%08h", bus_request_write ? "write" : "read",
                                  bus_request_address, waits, ahb_resp, ahb_rdata));
      if (!ahb_resetn) begin
        bus_reply_aborted = 1'b1;
      end else begin
        bus_reply_rdata = ahb_rdata;
        bus_reply_error = ahb_resp;
        if (ahb_resp && !error_first) fail($sformatf("ERROR response at 0x%04h without its first cycle", bus_request_address));
        @(posedge bus_clk);
      end
      bus_request = 0;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output bit aborted);
    while (ahb_busy || !ahb_resetn) @(negedge bus_clk);
    ahb_busy = 1;
    bus_request_write = write;
    bus_request_address = address;
    bus_request_wdata = wdata;
    bus_request_size = size;
    bus_request = 1;
    wait (!bus_request);
    rdata = bus_reply_rdata;
    error = bus_reply_error;
    aborted = bus_reply_aborted;
    ahb_busy = 0;
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error, aborted);
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    ahb_transfer(1'b1, address, data, 3'd2, unused, error, aborted);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bus_read(address, data, error);
    if (error) fail($sformatf("read of 0x%04h got an ERROR response", address));
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    bit error;
    bus_write(address, data, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%04h got an ERROR response", data, address));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, expected & mask, mask));
    end
  endtask

  function automatic logic [15:0] slice_reg(int q, int word);
    return 16'h1000 + 16'(q) * 16'h400 + 16'(word) * 16'h4;
  endfunction

  function automatic logic [15:0] bank_word(int bank, int address);
    return 16'h8000 + 16'(bank) * 16'h800 + 16'(address) * 16'h8;
  endfunction

  function automatic logic [15:0] bin_word(int slice, int bin);
    return 16'hC000 + 16'(slice) * 16'h400 + 16'(bin) * 16'h8;
  endfunction

  function automatic logic [31:0] counter_ctrl(bit enable, bit clear, int select, logic [7:0] match, logic [7:0] mask);
    logic [7:0] select_bits = select[7:0];
    return {mask, match, select_bits, 6'b0, clear, enable};
  endfunction

  // Read a 64-bit word as high, low and high again, until the two highs agree
  task automatic read_wide(input logic [15:0] address, output logic [63:0] data);
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] again;
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_reg(address + 16'h4, high);
      read_reg(address, low);
      read_reg(address + 16'h4, again);
      if (high == again) break;
    end
    data = {again, low};
  endtask

  task automatic read_counter(input int q, input int c, input bit shadow, output logic [47:0] value);
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] again;
    int word = 8 * c + (shadow ? WORD_SHADOW_LO : WORD_VALUE_LO);
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_reg(slice_reg(q, word + 1), high);
      read_reg(slice_reg(q, word), low);
      read_reg(slice_reg(q, word + 1), again);
      if (high == again) break;
    end
    value = {again[15:0], low};
  endtask

  task automatic read_record(input int slice, input int counter, input int slot, output logic [63:0] record);
    int bank = 2 * slice + counter % 2;
    int address = slot * stride + counter / 2;
    logic [31:0] high;
    logic [31:0] low;
    read_reg(bank_word(bank, address) + 16'h4, high);
    read_reg(bank_word(bank, address), low);
    record = {high, low};
  endtask

  task automatic read_bins(input int slice, input int last_bin, output longint counts [BINS]);
    logic [31:0] low;
    logic [31:0] high;
    for (int b = 0; b < BINS; b++) counts[b] = 0;
    for (int b = 0; b <= last_bin; b++) begin
      read_reg(bin_word(slice, b), low);
      counts[b] = longint'(low);
    end
    read_reg(bin_word(slice, 0) + 16'h4, high);
    if (high[15:0] != 0) fail($sformatf("histogram %0d bin 0 count bits 47:32 read %0d", slice, high[15:0]));
  endtask

  // Clear the histograms
  task automatic clear_histograms(input logic [31:0] after);
    logic [31:0] data;
    int polls = 0;
    write_reg(REG_HIST_CTRL, 32'h2);
    do begin
      read_reg(REG_HIST_CTRL, data);
      polls++;
    end while (data[1] && polls < 200);
    if (data[1]) fail("HIST_CTRL.clear still reads 1 after 200 polls");
    write_reg(REG_HIST_CTRL, after);
  endtask

  task automatic wait_drain_idle();
    logic [31:0] data;
    int polls = 0;
    do begin
      read_reg(REG_EPOCH, data);
      polls++;
    end while (data[16] && polls < 400);
    if (data[16]) fail("EPOCH shows a drain in progress after 400 polls");
  endtask

  // Bring the design out of reset

  task automatic read_sizes();
    logic [31:0] id;
    read_reg(REG_ID, id);
    if (id[31:8] != ID_BASE[31:8]) fail($sformatf("ID reads 0x%08h, expected 0x%06hxx", id, ID_BASE[31:8]));
    counters = int'(id[7:0]);
    if (counters < 12 || counters > 20) abort_run($sformatf("ID gives C = %0d, outside 12 to 20", counters));
    stride = (counters + 1) / 2;
    slots = 256 / stride;
    snapshot_records = 4 * counters;
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < counters; c++) set_counter_line(q, c, line_of(c));
    end
    note($sformatf("C = %0d, STRIDE = %0d, SLOTS = %0d", counters, stride, slots));
  endtask

  task automatic configure_counters(input int q, input bit clear);
    for (int c = 0; c < counters; c++) write_reg(slice_reg(q, 8 * c + WORD_CTRL), counter_ctrl(1'b1, clear, line_of(c), 8'h00, 8'h00));
  endtask

  task automatic start_up();
    prof_rst_n = 1'b0;
    ev_rst_n = '0;
    ahb_resetn = 1'b0;
    for (int q = 0; q < QUADRANTS; q++) begin
      q_event[q] = '0;
      q_ctx[q] = '0;
      q_issue_valid[q] = 1'b0;
      q_issue_tag[q] = '0;
      q_return_valid[q] = 1'b0;
      q_return_tag[q] = '0;
      ctx_fixed[q] = '0;
      ctx_random[q] = '0;
      tag_busy[q] = '0;
    end
    options_ready = 1;
    #(scan_mode ? 20.0 * scan_period : 60.0);
    ev_rst_n = '1;
    prof_rst_n = 1'b1;
    @(negedge bus_clk);
    ahb_resetn = 1'b1;
    #(scan_mode ? 8.0 * scan_period : 40.0);
    monitor_on = 1;
    read_sizes();
  endtask

  // Match samples to histogram bins

  // Each item is a sample that the bench made, with the bins it may land in. An optional
  // item may be lost or land in any bin.
  int item_low [$];
  int item_high [$];
  bit item_needed [$];

  function automatic void clear_items();
    item_low.delete();
    item_high.delete();
    item_needed.delete();
  endfunction

  function automatic int tick_bin(longint ticks, int shift);
    longint clipped = ticks > 65535 ? 65535 : ticks;
    longint bin = clipped >> shift;
    return bin > 127 ? 127 : int'(bin);
  endfunction

  // Add a sample by its latency in ev_clk cycles, allowing one tick plus a margin
  function automatic void add_latency_item(int q, longint cycles, int shift, real margin, bit needed);
    real ticks = real'(cycles) * ev_period[q] / prof_period;
    longint low = longint'($ceil(ticks - 1.0 - margin));
    longint high = longint'($floor(ticks + 1.0 + margin));
    if (low < 0) low = 0;
    item_low.push_back(needed ? tick_bin(low, shift) : 0);
    item_high.push_back(needed ? tick_bin(high, shift) : BINS - 1);
    item_needed.push_back(needed);
  endfunction

  // Fail when a needed sample finds no bin of its window, or when more counts are left over
  // than there are optional samples
  function automatic void match_histogram(string what, longint counts [BINS]);
    int order [$];
    int pool [$];
    longint room;
    longint spare = 0;
    int needed = 0;
    int optional = 0;
    int pick;
    longint total = 0;
    for (int b = 0; b < BINS; b++) total += counts[b];
    for (int i = 0; i < item_low.size(); i++) begin
      if (item_needed[i]) needed++;
      else optional++;
    end
    for (int b = 0; b < BINS; b++) begin
      for (int i = 0; i < item_low.size(); i++) if (item_needed[i] && item_low[i] == b) pool.push_back(i);
      room = counts[b];
      while (room > 0 && pool.size() > 0) begin
        pick = 0;
        for (int k = 1; k < pool.size(); k++) if (item_high[pool[k]] < item_high[pool[pick]]) pick = k;
        pool.delete(pick);
        room--;
      end
      spare += room;
      for (int k = 0; k < pool.size(); k++) begin
        if (item_high[pool[k]] == b) begin
          fail($sformatf("%s: a sample due in bins %0d to %0d is missing", what, item_low[pool[k]], item_high[pool[k]]));
          pool.delete(k);
          k--;
        end
      end
    end
    if (spare > optional) begin
      fail($sformatf("%s: %0d counts that no sample explains (total %0d, %0d samples due, %0d optional)", what,
                     spare - optional, total, needed, optional));
    end
    note($sformatf("%s: histogram total %0d, samples due %0d, optional %0d", what, total, needed, optional));
  endfunction

  // Add a sample by its true latency in prof_clk periods, allowing one tick
  function automatic void add_ticks_item(real ticks, int shift, bit needed);
    longint low = longint'($ceil(ticks - 1.02));
    longint high = longint'($floor(ticks + 1.02));
    if (low < 0) low = 0;
    item_low.push_back(needed ? tick_bin(low, shift) : 0);
    item_high.push_back(needed ? tick_bin(high, shift) : BINS - 1);
    item_needed.push_back(needed);
  endfunction

  function automatic real ev_edge_time(int q, longint edge_number);
    return ev_edge_ring[q][edge_number % EDGE_RING];
  endfunction

  // Find the edges that registered the last issue of a tag of quadrant q and its return
  task automatic logged_request(input int q, input int tag, output longint issue_edge, output longint return_edge);
    issue_edge = -1;
    return_edge = -1;
    foreach (request_word[i]) begin
      if (request_quadrant[i] != q) continue;
      if (request_word[i][15] && request_word[i][12:8] == 5'(tag)) begin
        issue_edge = request_edge[i];
        return_edge = -1;
      end
      if (request_word[i][7] && request_word[i][4:0] == 5'(tag) && issue_edge >= 0 && return_edge < 0) return_edge = request_edge[i];
    end
  endtask

  function automatic void clear_request_log();
    request_quadrant.delete();
    request_word.delete();
    request_edge.delete();
  endfunction

  // True latency of a logged request in prof_clk periods
  task automatic logged_ticks(input int q, input int tag, output real ticks, output longint issue_edge);
    longint return_edge;
    logged_request(q, tag, issue_edge, return_edge);
    ticks = -1.0;
    if (issue_edge < 0 || return_edge < 0) fail($sformatf("request log holds no issue and return of tag %0d in quadrant %0d", tag, q));
    else ticks = (ev_edge_time(q, return_edge) - ev_edge_time(q, issue_edge)) / prof_period;
  endtask

  // A clear erases the samples binned before it, and samples around it may go either way
  real hist_clear_start = -1.0e12;
  real hist_clear_end = -1.0e12;

  // Check one quadrant's random traffic against its histogram
  task automatic check_traffic_histogram(input int q, input int shift, input int last_bin, output longint counts [BINS]);
    clear_items();
    for (int i = 0; i < pair_quadrant.size(); i++) begin
      if (pair_quadrant[i] == q && pair_return_time[i] > hist_clear_start - 40.0) begin
        add_latency_item(q, pair_cycles[i], shift, 0.02, !pair_disturbed(i) && pair_return_time[i] > hist_clear_end + 40.0);
      end
    end
    read_bins(q, last_bin, counts);
    match_histogram($sformatf("histogram %0d", q), counts);
  endtask

  // Run workload

  task automatic test_workload();
    int window = 2000;
    logic [47:0] value;
    logic [7:0] match;
    logic [7:0] mask;
    logic [31:0] data;
    real rate = 0.0;
    real drain = 0.0;
    real worst = 0.0;
    int full = 0;
    int first_snapshot;
    int present;
    logic [47:0] last_value [4] = '{0, 0, 0, 0};
    longint counts [BINS];
    int during;
    int early_quadrant [$];
    int early_bin [$];
    longint early_count [$];

    // Set filters that match on every cycle
    note("workload: configuring every counter of the four slices");
    for (int q = 0; q < QUADRANTS; q++) begin
      ctx_fixed[q] = 8'hA4;
      ctx_random[q] = 8'h0E;
      for (int c = 0; c < counters; c++) begin
        mask = 8'hF0 | 8'(c % 2);
        match = (8'hA4 & mask) | (8'($urandom) & ~mask);
        write_reg(slice_reg(q, 8 * c + WORD_CTRL), counter_ctrl(1'b1, 1'b1, line_of(c), match, mask));
      end
      write_reg(slice_reg(q, WORD_SAMPLER), 32'h1);
    end
    clear_histograms(32'h201);
    write_reg(REG_INTERVAL, 32'd700);
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
    for (int q = 0; q < QUADRANTS; q++) begin
      noise[q] = 1'b1;
      traffic_issue[q] = 1'b1;
    end
    traffic_percent = 25;
    first_snapshot = segment_epoch.size();

    // Count over the window, reading bins while samples arrive
    $display("FIGURE window_start_ns %0.1f", $realtime);
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < counters; c++) burst(q, c, window);
    end
    #300;
    hist_clear_start = $realtime;
    clear_histograms(32'h201);
    hist_clear_end = $realtime;
    note("workload: histograms cleared while samples arrive");

    // Hold the samples in the slices for one write, which is too short to fill a FIFO
    write_reg(REG_HIST_CTRL, 32'h200);
    write_reg(REG_HIST_CTRL, 32'h201);
    for (int r = 0; r < 64; r++) begin
      read_reg(bin_word(r % 4, 2 + (r / 4) % 4), data);
      early_quadrant.push_back(r % 4);
      early_bin.push_back(2 + (r / 4) % 4);
      early_count.push_back(longint'(data));
    end
    wait_bursts();
    $display("FIGURE window_end_ns %0.1f", $realtime);
    note($sformatf("workload: count window of %0d ev_clk cycles done", window));

    // Let requests return and drains end
    for (int q = 0; q < QUADRANTS; q++) traffic_issue[q] = 1'b0;
    #300;
    write_reg(REG_CTRL, CTRL_TRACE);
    wait_drain_idle();
    #200;
    for (int q = 0; q < QUADRANTS; q++) noise[q] = 1'b0;

    // Measure the counting rate
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < counters; c++) begin
        read_counter(q, c, 1'b0, value);
        if (value != 48'(window)) fail($sformatf("slice %0d counter %0d counted %0d in a window of %0d cycles", q, c, value, window));
        rate += real'(value) / real'(window);
      end
    end
    $display("FIGURE count_rate %0.3f", rate);
    if (rate < real'(4 * counters) - 0.0005 || rate > real'(4 * counters) + 0.0005) begin
      fail($sformatf("count_rate %0.3f, expected %0d", rate, 4 * counters));
    end

    // Measure the drain on the link
    for (int i = first_snapshot; i < segment_epoch.size(); i++) begin
      present = check_snapshot(i, 1'b1, 1'b0, $sformatf("workload epoch %0d", segment_epoch[i]));
      if (present != 4'hF) fail($sformatf("workload epoch %0d: slices 0x%0h sent, expected all four", segment_epoch[i], present));
      if (i > first_snapshot && segment_epoch[i] != (segment_epoch[i - 1] + 1) % 512) begin
        fail($sformatf("workload: epoch %0d follows %0d on the link", segment_epoch[i], segment_epoch[i - 1]));
      end
      for (int k = 0; k < segment_length[i]; k++) begin
        value = record_value(trace_record[segment_first[i] + k]);
        if (value < last_value[record_slice(trace_record[segment_first[i] + k])]) fail("workload: a shadow went backwards between snapshots");
      end
      for (int k = 0; k < segment_length[i]; k++) last_value[record_slice(trace_record[segment_first[i] + k])] = record_value(trace_record[segment_first[i] + k]);
      if (segment_length[i] == snapshot_records) begin
        drain = real'(trace_cycle[segment_first[i] + segment_length[i] - 1] - trace_cycle[segment_first[i]] + 1) / real'(snapshot_records);
        if (drain > worst) worst = drain;
        full++;
      end
    end
    if (full == 0) fail("workload: no full snapshot reached the trace link");
    $display("FIGURE drain_cycles_per_counter %0.3f", worst);
    if (worst != 1.0) fail($sformatf("drain_cycles_per_counter %0.3f, expected 1.0", worst));
    note($sformatf("workload: %0d full snapshots on the trace link", full));

    // Check samples and skip counters
    for (int q = 0; q < QUADRANTS; q++) begin
      expect_reg(slice_reg(q, WORD_ORPHANS), '1, 0, $sformatf("slice %0d ORPHANS", q));
      during = 0;
      for (int i = 0; i < pair_quadrant.size(); i++) begin
        if (pair_quadrant[i] == q && pair_return_time[i] > hist_clear_start - 40.0 && pair_return_time[i] < hist_clear_end + 40.0) during++;
      end
      read_reg(slice_reg(q, WORD_DROPS), data);
      if (data > during) fail($sformatf("slice %0d DROPS %0d, but only %0d samples came while the histograms cleared", q, data, during));
      check_traffic_histogram(q, 2, BINS - 1, counts);
      for (int i = 0; i < early_quadrant.size(); i++) begin
        if (early_quadrant[i] == q && early_count[i] > counts[early_bin[i]]) begin
          fail($sformatf("histogram %0d bin %0d read %0d during traffic, more than its final %0d", q, early_bin[i], early_count[i], counts[early_bin[i]]));
        end
        for (int k = 0; k < i; k++) begin
          if (early_quadrant[i] == q && early_quadrant[k] == q && early_bin[k] == early_bin[i] && early_count[k] > early_count[i]) begin
            fail($sformatf("histogram %0d bin %0d fell from %0d to %0d between reads", q, early_bin[i], early_count[k], early_count[i]));
          end
        end
      end
    end
    expect_reg(REG_SKIPPED, '1, 0, "SKIPPED");
    expect_reg(REG_TRACE_SKIPPED, '1, 0, "TRACE_SKIPPED");
    expect_reg(REG_TRACE_TRUNCATED, '1, 0, "TRACE_TRUNCATED");
  endtask

  // Run cases

  // Vectors from the reference model. A value of all ones marks a line that a file lacked.
  logic [31:0] case_filter_ctrl [16];
  logic [31:0] case_filter_len [1];
  logic [47:0] case_filter_expect [16];
  logic [31:0] case_sampler_len [1];
  logic [15:0] case_sampler_stimulus [MAX_STIMULUS];
  logic [31:0] case_sampler_expect [MAX_STIMULUS + 2];
  logic [31:0] case_fifo_expect [3];

  task automatic load_filter_cases(output int length);
    for (int i = 0; i < 16; i++) case_filter_ctrl[i] = '1;
    for (int i = 0; i < 16; i++) case_filter_expect[i] = '1;
    for (int i = 0; i < MAX_STIMULUS; i++) filter_stimulus[i] = '1;
    case_filter_len[0] = '1;
    $readmemh({cases_dir, "/filter_ctrl.hex"}, case_filter_ctrl);
    $readmemh({cases_dir, "/filter_len.hex"}, case_filter_len);
    $readmemh({cases_dir, "/filter_stim.hex"}, filter_stimulus);
    $readmemh({cases_dir, "/filter_expect.hex"}, case_filter_expect);
    length = int'(case_filter_len[0]);
    if (case_filter_len[0] == '1 || length < 1 || length > MAX_STIMULUS) abort_run("filter_len.hex missing or out of range");
    if (filter_stimulus[length - 1] == '1) abort_run("filter_stim.hex missing or shorter than filter_len.hex");
    for (int i = 0; i < 16; i++) begin
      if (case_filter_ctrl[i] == '1) abort_run("filter_ctrl.hex missing or short");
      if (case_filter_expect[i] == '1) abort_run("filter_expect.hex missing or short");
    end
  endtask

  task automatic load_sampler_cases(output int length, output int samples);
    for (int i = 0; i < MAX_STIMULUS; i++) case_sampler_stimulus[i] = '1;
    for (int i = 0; i < MAX_STIMULUS + 2; i++) case_sampler_expect[i] = '1;
    case_sampler_len[0] = '1;
    $readmemh({cases_dir, "/sampler_len.hex"}, case_sampler_len);
    $readmemh({cases_dir, "/sampler_stim.hex"}, case_sampler_stimulus);
    $readmemh({cases_dir, "/sampler_expect.hex"}, case_sampler_expect);
    length = int'(case_sampler_len[0]);
    if (case_sampler_len[0] == '1 || length < 1 || length > MAX_STIMULUS) abort_run("sampler_len.hex missing or out of range");
    if (case_sampler_stimulus[length - 1] == '1) abort_run("sampler_stim.hex missing or shorter than sampler_len.hex");
    samples = int'(case_sampler_expect[0]);
    if (case_sampler_expect[0] == '1 || case_sampler_expect[1] == '1 || samples > MAX_STIMULUS) abort_run("sampler_expect.hex missing");
    if (samples > 0 && case_sampler_expect[samples + 1] == '1) abort_run("sampler_expect.hex shorter than its sample count");
  endtask

  task automatic test_cases();
    int used = counters < 16 ? counters : 16;
    int length;
    int samples;
    logic [47:0] value;
    logic [31:0] data;
    logic [31:0] drops;
    longint counts [BINS];
    longint total = 0;

    // Run the filter vectors
    load_filter_cases(length);
    note($sformatf("cases: %0d filter vectors on counters 0 to %0d of every slice", length, used - 1));
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < used; c++) write_reg(slice_reg(q, 8 * c + WORD_CTRL), case_filter_ctrl[c] | 32'h2);
    end
    for (int q = 0; q < QUADRANTS; q++) begin
      vector_next[q] = 0;
      vector_end[q] = length;
    end
    wait_bursts();
    #30;
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < used; c++) begin
        read_counter(q, c, 1'b0, value);
        if (value != case_filter_expect[c]) begin
          fail($sformatf("slice %0d counter %0d (CTRL 0x%08h) counted %0d, model expects %0d", q, c, case_filter_ctrl[c], value,
                         case_filter_expect[c]));
        end
      end
    end

    // Run the sampler vectors
    load_sampler_cases(length, samples);
    note($sformatf("cases: %0d sampler cycles, %0d samples expected", length, samples));
    clear_histograms(32'h1);
    write_reg(slice_reg(0, WORD_SAMPLER), 32'h1);
    for (int i = 0; i < length; i++) sampler_program[0].push_back(case_sampler_stimulus[i]);
    wait_bursts();
    #400;
    expect_reg(slice_reg(0, WORD_ORPHANS), '1, case_sampler_expect[1], "slice 0 ORPHANS");
    read_reg(slice_reg(0, WORD_DROPS), drops);
    if (drops != 0) note($sformatf("cases: slice 0 DROPS = %0d", drops));
    clear_items();
    for (int i = 0; i < samples; i++) add_latency_item(0, longint'(case_sampler_expect[i + 2]), 0, 0.5, drops == 0);
    read_bins(0, BINS - 1, counts);
    for (int b = 0; b < BINS; b++) total += counts[b];
    if (total != longint'(samples) - longint'(drops)) fail($sformatf("histogram 0 holds %0d samples, model made %0d and %0d were dropped", total, samples, drops));
    match_histogram("cases histogram 0", counts);
  endtask

  // Run ring

  logic [47:0] ring_value [64][4][MAX_COUNTERS];

  function automatic int ring_burst(int k, int s, int c);
    return 1 + (k * 7 + s * 5 + c * 3) % 29;
  endfunction

  task automatic test_ring();
    int interval = 8 * counters + 200;
    int snapshots = slots + 1;
    int from;
    int index;
    int k;
    int epoch;
    logic [63:0] record;
    logic [63:0] expected;
    logic [31:0] data;
    int mismatches = 0;

    // Add up the bursts before each capture
    for (int n = 0; n < snapshots; n++) begin
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < counters; c++) ring_value[n][s][c] = (n == 0 ? 48'd0 : ring_value[n - 1][s][c]) + 48'(ring_burst(n, s, c));
      end
    end

    note($sformatf("ring: %0d snapshots at INTERVAL %0d, wrapping %0d slots", snapshots, interval, slots));
    for (int q = 0; q < QUADRANTS; q++) configure_counters(q, 1'b1);
    write_reg(REG_INTERVAL, interval);
    write_reg(REG_CTRL, CTRL_TRACE);
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < counters; c++) burst(q, c, ring_burst(0, q, c));
    end
    wait_bursts();
    #20;
    from = segment_epoch.size();
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);

    // Drive each burst between two captures
    for (int n = 0; n < snapshots; n++) begin
      wait_snapshot(from, n + 1, snapshot_records, 4.0 * interval + 1000.0, index);
      if (index < 0) abort_run("ring: snapshots stopped");
      if (n + 1 < snapshots) begin
        for (int q = 0; q < QUADRANTS; q++) begin
          for (int c = 0; c < counters; c++) burst(q, c, ring_burst(n + 1, q, c));
        end
        wait_bursts();
        #10;
        read_reg(REG_EPOCH, data);
        if (data[8:0] != 9'(n + 1)) abort_run($sformatf("ring: epoch %0d already reached before burst %0d settled", data[8:0], n + 1));
      end
      if ((n + 1) % 8 == 0) note($sformatf("ring: snapshot %0d of %0d on the trace link", n + 1, snapshots));
    end
    write_reg(REG_CTRL, CTRL_TRACE);
    wait_drain_idle();
    #300;

    // Compare the trace link
    for (int n = 0; n < snapshots; n++) begin
      wait_snapshot(from, n + 1, snapshot_records, 10.0, index);
      if (index < 0) continue;
      if (segment_length[index] != snapshot_records) fail($sformatf("ring: epoch %0d has %0d records on the link", n + 1, segment_length[index]));
      for (int i = 0; i < segment_length[index] && i < snapshot_records; i++) begin
        expected = make_record(n + 1, i / counters, i % counters, ring_value[n][i / counters][i % counters]);
        record = trace_record[segment_first[index] + i];
        if (record != expected) begin
          mismatches++;
          if (mismatches <= 10) fail($sformatf("ring trace: %s, expected %s", record_text(record), record_text(expected)));
        end
      end
    end

    // Check the snapshot registers
    expect_reg(REG_SNAP_COUNT, '1, snapshots, "SNAP_COUNT");
    expect_reg(REG_SKIPPED, '1, 0, "SKIPPED");
    expect_reg(REG_EPOCH, 32'h1FF, snapshots, "EPOCH");
    for (int slot = 0; slot < slots; slot++) begin
      k = slot == 0 ? slots : slot;
      expect_reg(REG_SNAP_STATUS + 16'(4 * slot), STATUS_FIELDS, status_word(k + 1, 0), $sformatf("SNAP_STATUS[%0d]", slot));
    end

    // Compare every bank record
    note("ring: reading every record of the banks");
    for (int slot = 0; slot < slots; slot++) begin
      k = slot == 0 ? slots : slot;
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < counters; c++) begin
          read_record(s, c, slot, record);
          expected = make_record(k + 1, s, c, ring_value[k][s][c]);
          if (record != expected) begin
            mismatches++;
            if (mismatches <= 20) fail($sformatf("ring bank slot %0d: %s, expected %s", slot, record_text(record), record_text(expected)));
          end
        end
      end
    end
    if (mismatches > 0) fail($sformatf("ring: %0d records differ", mismatches));
  endtask

  // Run skips

  // Stop the timer half an interval after a whole number of intervals, and return that number
  task automatic stop_timer(input real set_time, input int interval, output int expiries);
    real length = real'(interval) * prof_period;
    expiries = int'($ceil(($realtime - set_time) / length));
    #(set_time + (real'(expiries) + 0.5) * length - $realtime);
    @(negedge bus_clk);
    if ($realtime - set_time > (real'(expiries) + 0.8) * length) fail("skips: timer stop issued too late");
    write_reg(REG_CTRL, CTRL_TRACE);
  endtask

  // Count the snapshots that the link carried whole, in part or not at all
  task automatic count_link_view(input int first_snapshot, input int first_epoch, input int last_epoch,
                                 output int whole, output int partial, output int absent);
    int seen [int];
    whole = 0;
    partial = 0;
    absent = 0;
    for (int i = first_snapshot; i < segment_epoch.size(); i++) begin
      if (seen.exists(segment_epoch[i])) fail($sformatf("epoch %0d appears twice on the trace link", segment_epoch[i]));
      seen[segment_epoch[i]] = segment_length[i];
    end
    for (int e = first_epoch; e <= last_epoch; e++) begin
      if (!seen.exists(e % 512)) absent++;
      else if (seen[e % 512] == snapshot_records) whole++;
      else partial++;
    end
  endtask

  // Clear CTRL.trace while a record waits on the link. The reader's snapshot ends without a
  // count, the waiting record stays until trace_ready takes it, and setting CTRL.trace again
  // starts the reader at the next snapshot to complete.
  task automatic trace_clear_phase(int interval, int truncated, int skipped);
    int cut;
    int epoch;
    int index;
    logic [31:0] data;

    note("skips: CTRL.trace cleared while a record waits on the link");
    stall_from = segment_epoch.size();
    stall_after = 3;
    stall_latched = 1'b0;
    ready_mode = READY_STALL;
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
    wait (stall_latched);
    cut = segment_epoch.size() - 1;
    write_reg(REG_CTRL, CTRL_RUN);
    #(real'(4 * interval) * prof_period);
    if (!trace_valid) fail("skips: the waiting record left the link after CTRL.trace was cleared, with trace_ready low");
    ready_mode = READY_HIGH;
    #(real'(4 * interval) * prof_period);
    if (segment_epoch.size() != cut + 1) fail($sformatf("skips: %0d snapshots sent after CTRL.trace was cleared", segment_epoch.size() - cut - 1));
    if (segment_length[cut] != stall_after + 1) fail($sformatf("skips: cut snapshot shows %0d records, expected the 3 sent and the one waiting", segment_length[cut]));

    // Set CTRL.trace again
    read_reg(REG_EPOCH, data);
    epoch = int'(data[8:0]);
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
    wait_next_snapshot(cut + 1, real'(8 * interval) * prof_period, index);
    if (index >= 0) begin
      if (segment_epoch[index] != epoch && segment_epoch[index] != (epoch + 1) % 512) begin
        fail($sformatf("skips: after CTRL.trace was set at epoch %0d the link started with epoch %0d", epoch, segment_epoch[index]));
      end
      void'(check_snapshot(index, 1'b1, 1'b0, "skips after CTRL.trace set again"));
    end
    write_reg(REG_CTRL, CTRL_TRACE);
    wait_drain_idle();
    expect_reg(REG_TRACE_TRUNCATED, '1, truncated, "TRACE_TRUNCATED after clearing CTRL.trace");
    expect_reg(REG_TRACE_SKIPPED, '1, skipped, "TRACE_SKIPPED after clearing CTRL.trace");
  endtask

  task automatic test_skips();
    int interval = 4 * counters;
    real set_time;
    int expiries;
    int first;
    int stalled;
    int stall_epoch;
    int whole;
    int partial;
    int absent;
    int snaps;
    int skipped;
    int newest;
    int oldest;
    int epoch;
    int last;
    logic [31:0] data;
    logic [63:0] record;

    note($sformatf("skips: INTERVAL %0d, the shortest drain of %0d records", interval, snapshot_records));
    for (int q = 0; q < QUADRANTS; q++) configure_counters(q, 1'b1);
    for (int q = 0; q < QUADRANTS; q++) steady[q] = 1'b1;
    write_reg(REG_INTERVAL, interval);
    write_reg(REG_CTRL, CTRL_TRACE);
    first = segment_epoch.size();
    @(negedge bus_clk);
    set_time = $realtime;
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);

    // Run with trace_ready high, then at 50% duty
    while (segment_epoch.size() < first + 7) @(negedge link_clk);
    note("skips: trace_ready at 50% duty");
    ready_mode = READY_HALF;
    while (segment_epoch.size() < first + 18) @(negedge link_clk);

    // Stall until the writer has lapped the reader twice
    stall_from = segment_epoch.size();
    stall_after = 5;
    stall_latched = 1'b0;
    ready_mode = READY_STALL;
    wait (stall_latched);
    stalled = segment_epoch.size() - 1;
    stall_epoch = segment_epoch[stalled];
    note($sformatf("skips: trace_ready low after 5 records of epoch %0d, for two laps of the banks", stall_epoch));
    #(real'((2 * slots + 4) * 2 * interval) * prof_period);
    stop_timer(set_time, interval, expiries);
    wait_drain_idle();

    // Check that each interval advanced or skipped once
    read_reg(REG_SNAP_COUNT, data);
    snaps = int'(data);
    read_reg(REG_SKIPPED, data);
    skipped = int'(data);
    note($sformatf("skips: %0d intervals, SNAP_COUNT %0d, SKIPPED %0d", expiries, snaps, skipped));
    if (snaps + skipped != expiries) fail($sformatf("SNAP_COUNT %0d + SKIPPED %0d != %0d intervals", snaps, skipped, expiries));
    if (snaps != (expiries + 1) / 2 || skipped != expiries / 2) begin
      fail($sformatf("a drain of one cycle per counter alternates snapshot and skip: expected %0d and %0d", (expiries + 1) / 2, expiries / 2));
    end
    expect_reg(REG_EPOCH, 32'h1FF, snaps % 512, "EPOCH");
    expect_reg(REG_IRQ_STATUS, 32'h30, 32'h30, "IRQ_STATUS skipped and trace-lost bits");

    // Enable and clear the two sticky bits one at a time
    write_reg(REG_IRQ_ENABLE, 32'h20);
    wait_irq(1'b1, "skips: IRQ_ENABLE bit 5 with the trace-lost bit set");
    write_reg(REG_IRQ_STATUS, 32'h20);
    wait_irq(1'b0, "skips: after clearing IRQ_STATUS bit 5");
    expect_reg(REG_IRQ_STATUS, 32'h30, 32'h10, "IRQ_STATUS after clearing bit 5");
    write_reg(REG_IRQ_ENABLE, 32'h10);
    wait_irq(1'b1, "skips: IRQ_ENABLE bit 4 with the skipped bit set");
    write_reg(REG_IRQ_STATUS, 32'h10);
    wait_irq(1'b0, "skips: after clearing IRQ_STATUS bit 4");
    expect_reg(REG_IRQ_STATUS, 32'h30, 32'h00, "IRQ_STATUS after clearing bit 4");
    write_reg(REG_IRQ_ENABLE, 32'h0);

    // Check the status table
    for (int slot = 0; slot < slots; slot++) begin
      epoch = snaps - ((snaps - 1 - slot) % slots + slots) % slots;
      expect_reg(REG_SNAP_STATUS + 16'(4 * slot), STATUS_FIELDS, status_word(epoch, 0), $sformatf("SNAP_STATUS[%0d]", slot));
    end

    // Release the link. The drain of epoch E + SLOTS ends the stalled snapshot E, and the
    // reader resumes at E + SLOTS - 1. The drain of E + 2 SLOTS - 1 overwrites that one
    // before any of it is sent, and the reader resumes at E + 2 SLOTS - 2.
    ready_mode = READY_HIGH;
    #(real'((snaps - stall_epoch - 2 * slots + 4) * snapshot_records + 400) * prof_period);
    for (int i = first; i < segment_epoch.size(); i++) void'(check_snapshot(i, 1'b1, i == stalled, $sformatf("skips epoch %0d", segment_epoch[i])));
    if (segment_length[stalled] != stall_after && segment_length[stalled] != stall_after + 1) begin
      fail($sformatf("skips: stalled snapshot shows %0d records, expected the 5 sent and at most the one waiting", segment_length[stalled]));
    end
    newest = snaps;
    oldest = stall_epoch + 2 * slots - 2;
    if (segment_epoch.size() - stalled - 1 != newest - oldest + 1) begin
      fail($sformatf("skips: %0d snapshots (epochs %0d to %0d) sent after the stall, expected epochs %0d to %0d",
                     segment_epoch.size() - stalled - 1, segment_epoch.size() > stalled + 1 ? segment_epoch[stalled + 1] : -1,
                     segment_epoch[segment_epoch.size() - 1], oldest, newest));
    end
    else if (segment_epoch[stalled + 1] != oldest % 512 || segment_epoch[segment_epoch.size() - 1] != newest % 512) begin
      fail("skips: reader did not resume at the newest completed snapshot");
    end
    count_link_view(first, 1, snaps, whole, partial, absent);
    note($sformatf("skips: link carried %0d whole, %0d partly, %0d not at all", whole, partial, absent));
    if (partial != 1 || absent != 2 * slots - 3) fail($sformatf("skips: expected 1 snapshot partly sent and %0d passed over", 2 * slots - 3));

    // Compare the newest snapshot with the banks
    last = segment_epoch.size() - 1;
    if (segment_epoch[last] == newest % 512 && segment_length[last] == snapshot_records) begin
      for (int i = 0; i < snapshot_records; i++) begin
        read_record(i / counters, i % counters, (newest - 1) % slots, record);
        if (record != trace_record[segment_first[last] + i]) begin
          fail($sformatf("skips bank: %s, the link carried %s", record_text(record), record_text(trace_record[segment_first[last] + i])));
        end
      end
    end
    expect_reg(REG_TRACE_TRUNCATED, '1, partial, "TRACE_TRUNCATED");
    expect_reg(REG_TRACE_SKIPPED, '1, absent, "TRACE_SKIPPED");
    trace_clear_phase(interval, partial, absent);

    // Repeat at the shortest interval
    note("skips: INTERVAL written as 5, which acts as 16");
    prof_rst_n = 1'b0;
    prof_reset_time.push_back($realtime);
    #40;
    prof_rst_n = 1'b1;
    #20;
    write_reg(REG_INTERVAL, 32'd5);
    write_reg(REG_CTRL, CTRL_TRACE);
    first = segment_epoch.size();
    @(negedge bus_clk);
    set_time = $realtime;
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
    #(24.0 * 16.0 * prof_period);
    stop_timer(set_time, 16, expiries);
    wait_drain_idle();
    read_reg(REG_SNAP_COUNT, data);
    snaps = int'(data);
    read_reg(REG_SKIPPED, data);
    skipped = int'(data);
    note($sformatf("skips: %0d intervals of 16, SNAP_COUNT %0d, SKIPPED %0d", expiries, snaps, skipped));
    if (snaps + skipped != expiries) fail($sformatf("SNAP_COUNT %0d + SKIPPED %0d != %0d intervals of 16 cycles", snaps, skipped, expiries));
    if (snaps < 1 || snaps > slots) fail("skips: unexpected snapshot count at INTERVAL 16");
    for (int slot = 0; slot < snaps && slot < slots; slot++) begin
      expect_reg(REG_SNAP_STATUS + 16'(4 * slot), STATUS_FIELDS, status_word(slot + 1, 0), $sformatf("SNAP_STATUS[%0d]", slot));
    end
    #(real'((snaps + 1) * snapshot_records + 300) * prof_period);
    for (int i = first; i < segment_epoch.size(); i++) void'(check_snapshot(i, 1'b1, 1'b0, $sformatf("skips epoch %0d", segment_epoch[i])));
    count_link_view(first, 1, snaps, whole, partial, absent);
    expect_reg(REG_TRACE_TRUNCATED, '1, partial, "TRACE_TRUNCATED");
    expect_reg(REG_TRACE_SKIPPED, '1, absent, "TRACE_SKIPPED");
    if (whole != snaps) fail($sformatf("skips: %0d of %0d snapshots whole on the link at INTERVAL 16", whole, snaps));

    // With slice 3 held in reset every drain lasts DRAIN_TIMEOUT, so the skips follow from it.
    // Values below 128 act as 128, and INTERVAL 44 puts the third interval end between 128 and 135.
    ev_reset_time[3].push_back($realtime);
    ev_rst_n[3] = 1'b0;
    drain_timeout_phase(40, 128, 44, 24);
    drain_timeout_phase(135, 135, 44, 24);
    drain_timeout_phase(100, 128, 24, 25);
    ev_rst_n[3] = 1'b1;
  endtask

  // Run the timer at INTERVAL interval with a drain of length cycles, and check that each
  // snapshot is followed by the intervals that end inside its drain
  task automatic drain_timeout_phase(int written, int length, int interval, int count);
    real set_time;
    int expiries;
    int snaps;
    int skipped;
    int period = length / interval + 1;

    note($sformatf("skips: slice 3 in reset, DRAIN_TIMEOUT written as %0d, INTERVAL %0d", written, interval));
    pulse_prof_reset(40.0);
    #20;
    write_reg(REG_INTERVAL, interval);
    write_reg(REG_DRAIN_TIMEOUT, written);
    @(negedge bus_clk);
    set_time = $realtime;
    write_reg(REG_CTRL, CTRL_RUN);
    #(real'(count * interval) * prof_period);
    stop_timer(set_time, interval, expiries);
    wait_drain_idle();
    read_snapshot_counts(snaps, skipped);
    note($sformatf("skips: %0d intervals, SNAP_COUNT %0d, SKIPPED %0d", expiries, snaps, skipped));
    if (snaps != (expiries + period - 1) / period || skipped != expiries - snaps) begin
      fail($sformatf("a drain of %0d cycles at INTERVAL %0d gives one snapshot in %0d intervals: expected %0d and %0d",
                     length, interval, period, (expiries + period - 1) / period, expiries - (expiries + period - 1) / period));
    end
    expect_reg(REG_SNAP_STATUS, STATUS_FIELDS, status_word(1, 4'b1000), "SNAP_STATUS[0] with slice 3 in reset");
  endtask

  task automatic read_snapshot_counts(output int snaps, output int skipped);
    logic [31:0] data;
    read_reg(REG_SNAP_COUNT, data);
    snaps = int'(data);
    read_reg(REG_SKIPPED, data);
    skipped = int'(data);
  endtask

  // Reset helpers

  int resets_interval = 400;
  int resets_timeout = 150;

  task automatic pulse_ev_reset(int q, real length);
    ev_reset_time[q].push_back($realtime);
    ev_rst_n[q] = 1'b0;
    #(length);
    ev_rst_n[q] = 1'b1;
  endtask

  task automatic pulse_prof_reset(real length);
    prof_reset_time.push_back($realtime);
    prof_rst_n = 1'b0;
    #(length);
    prof_rst_n = 1'b1;
  endtask

  function automatic bit near_prof_reset(real start, real stop);
    foreach (prof_reset_time[i]) if (prof_reset_time[i] >= start && prof_reset_time[i] <= stop) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit near_ev_reset(int q, real start, real stop);
    foreach (ev_reset_time[q][i]) if (ev_reset_time[q][i] >= start && ev_reset_time[q][i] <= stop) return 1'b1;
    return 1'b0;
  endfunction

  // Read a register right after its domain leaves reset. ERROR is allowed only while the
  // release is still crossing, and the first OKAY must carry the right data.
  task automatic first_access(input logic [15:0] address, input logic [31:0] expected, input real release_time, input string what);
    logic [31:0] data;
    bit error;
    real start;
    for (int attempt = 0; attempt < 40; attempt++) begin
      start = $realtime;
      bus_read(address, data, error);
      if (!error) begin
        if (data != expected) fail($sformatf("%s: first read after reset gave 0x%08h, expected 0x%08h", what, data, expected));
        return;
      end
      if (start > release_time + 40.0) begin
        fail($sformatf("%s: access still ends in ERROR %0.1f ns after the reset ended", what, start - release_time));
        return;
      end
    end
    fail($sformatf("%s: no OKAY response after reset", what));
  endtask

  task automatic program_top();
    write_reg(REG_INTERVAL, resets_interval);
    write_reg(REG_DRAIN_TIMEOUT, resets_timeout);
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
  endtask

  // Enable two counters while the slice's events are low, so that every enabled counter
  // of the slice holds the same value afterwards
  task automatic program_slice(int q);
    steady[q] = 1'b0;
    wait_ev_cycles(q, 8);
    write_reg(slice_reg(q, WORD_CTRL), counter_ctrl(1'b1, 1'b0, line_of(0), 8'h00, 8'h00));
    write_reg(slice_reg(q, 8 * (counters - 1) + WORD_CTRL), counter_ctrl(1'b1, 1'b0, line_of(counters - 1), 8'h00, 8'h00));
    wait_ev_cycles(q, 8);
    steady[q] = 1'b1;
  endtask

  task automatic start_traffic_all();
    for (int q = 0; q < QUADRANTS; q++) configure_counters(q, 1'b1);
    for (int q = 0; q < QUADRANTS; q++) write_reg(slice_reg(q, WORD_SAMPLER), 32'h1);
    clear_histograms(32'h201);
    for (int q = 0; q < QUADRANTS; q++) begin
      steady[q] = 1'b1;
      traffic_issue[q] = 1'b1;
    end
  endtask

  task automatic stop_traffic_all();
    for (int q = 0; q < QUADRANTS; q++) traffic_issue[q] = 1'b0;
    #(real'(traffic_max_latency) * 1.2 + 100.0);
  endtask

  // Check the snapshots on the link around resets. A slice may be missing only near its
  // own reset, and an epoch may be lost or repeated only across prof_rst_n.
  task automatic check_link_after_resets(int first, string what);
    real start;
    real stop;
    real previous;
    bit cut;
    int present;
    int strict;
    int count [4];
    for (int i = first; i < segment_epoch.size(); i++) begin
      start = trace_time[segment_first[i]];
      stop = trace_time[segment_first[i] + segment_length[i] - 1];
      cut = near_prof_reset(start - 100.0, stop + 200.0);
      strict = 0;
      for (int q = 0; q < 4; q++) if (!near_ev_reset(q, 0.0, start)) strict |= 1 << q;
      present = check_snapshot(i, 1'b1, cut, $sformatf("%s epoch %0d", what, segment_epoch[i]), strict);
      count = '{0, 0, 0, 0};
      for (int k = 0; k < segment_length[i]; k++) count[record_slice(trace_record[segment_first[i] + k])]++;
      for (int q = 0; q < 4; q++) begin
        if (count[q] == 0 && !cut && !near_ev_reset(q, start - real'(resets_interval + 2 * resets_timeout + 200), stop)) begin
          fail($sformatf("%s epoch %0d: slice %0d missing with no reset near it", what, segment_epoch[i], q));
        end
      end
      if (i > first) begin
        previous = trace_time[segment_first[i - 1]];
        if (!near_prof_reset(previous - 100.0, start)) begin
          if (segment_epoch[i] == segment_epoch[i - 1]) fail($sformatf("%s: epoch %0d sent twice", what, segment_epoch[i]));
          else if (segment_epoch[i] != (segment_epoch[i - 1] + 1) % 512) fail($sformatf("%s: epoch %0d follows %0d", what, segment_epoch[i], segment_epoch[i - 1]));
        end
      end
    end
  endtask

  // Run resets

  task automatic ev_reset_trial(int q, real offset, bit concurrent);
    logic [31:0] data;
    bit error;
    int window;
    real release_time;
    #(real'($urandom_range(300, 100)));
    window = open_disturb(1 << q);
    if (concurrent) begin
      fork
        begin
          #(offset < 0.0 ? -offset : 0.0);
          bus_read(slice_reg(q, WORD_INFO), data, error);
          if (!error && data != 32'(counters)) fail($sformatf("slice %0d INFO read 0x%08h across its reset", q, data));
        end
        begin
          #(offset > 0.0 ? offset : 0.0);
          pulse_ev_reset(q, 20.0);
        end
      join
      release_time = ev_reset_time[q][ev_reset_time[q].size() - 1] + 20.0;
    end else begin
      pulse_ev_reset(q, 20.0);
      release_time = $realtime;
      @(negedge bus_clk);
    end
    first_access(slice_reg(q, WORD_INFO), counters, release_time, $sformatf("slice %0d after ev_rst%0d_n", q, q));
    write_reg(slice_reg(q, WORD_SAMPLER), 32'h1);
    close_disturb(window);
    expect_reg(slice_reg(q, WORD_CTRL), '1, 0, $sformatf("slice %0d CTRL[0] after ev_rst%0d_n", q, q));
    program_slice(q);
  endtask

  task automatic prof_reset_trial(real offset, bit concurrent);
    logic [31:0] data;
    bit error;
    int window;
    real release_time;
    #(real'($urandom_range(300, 100)));
    window = open_disturb(4'hF);
    if (concurrent) begin
      fork
        begin
          #(offset < 0.0 ? -offset : 0.0);
          bus_read(slice_reg(1, WORD_INFO), data, error);
          if (!error && data != 32'(counters)) fail($sformatf("slice 1 INFO read 0x%08h across prof_rst_n", data));
        end
        begin
          #(offset > 0.0 ? offset : 0.0);
          pulse_prof_reset(40.0);
        end
      join
      release_time = prof_reset_time[prof_reset_time.size() - 1] + 40.0;
    end else begin
      fork
        pulse_prof_reset(40.0);
        begin
          #16;
          bus_read(REG_ID, data, error);
          if (!error) fail("an AHB transfer begun inside prof_rst_n ended OKAY");
        end
      join
      release_time = prof_reset_time[prof_reset_time.size() - 1] + 40.0;
    end
    first_access(REG_ID, ID_BASE | 32'(counters), release_time, "ID after prof_rst_n");
    write_reg(REG_HIST_CTRL, 32'h201);
    close_disturb(window);
    expect_reg(REG_INTERVAL, '1, 32'h1000, "INTERVAL after prof_rst_n");
    program_top();
  endtask

  task automatic ahb_reset_trial(int cycles, logic [31:0] value);
    logic [31:0] data;
    logic [31:0] first_data;
    bit error;
    bit first_error;
    bit aborted;
    #(real'($urandom_range(100, 20)));
    fork
      begin
        ahb_transfer(1'b1, slice_reg(2, WORD_THRESH_LO), 32'hDEAD_0000 | 32'(cycles), 3'd2, data, error, aborted);
      end
      begin
        @(negedge bus_clk);
        repeat (cycles) @(negedge bus_clk);
        ahb_resetn = 1'b0;
        repeat (8) @(negedge bus_clk);
        ahb_resetn = 1'b1;
        bus_read(REG_ID, first_data, first_error);
        if (first_error || first_data != (ID_BASE | 32'(counters))) begin
          fail($sformatf("read in the first address phase after ahb_resetn gave 0x%08h, error %0d", first_data, first_error));
        end
        bus_write(REG_DRAIN_TIMEOUT, value, first_error);
        if (first_error) fail("write after ahb_resetn ended in ERROR");
        bus_write(slice_reg(2, WORD_THRESH_LO), value, first_error);
        if (first_error) fail("slice write after ahb_resetn ended in ERROR");
      end
    join

    // A write cut off by ahb_resetn must not land after the writes that followed it
    #100;
    expect_reg(REG_DRAIN_TIMEOUT, '1, value, "DRAIN_TIMEOUT written after ahb_resetn");
    expect_reg(slice_reg(2, WORD_THRESH_LO), '1, value, "slice 2 THRESH_LO written after ahb_resetn");
  endtask

  // Assert several resets together for the longest minimum length, release them apart
  task automatic combined_trial(logic [5:0] mask);
    int window;
    real delay [5];
    int ahb_cycles = $urandom_range(5, 0);
    real release_time;
    #(real'($urandom_range(300, 100)));
    window = open_disturb(mask[4] ? 4'hF : int'(mask[3:0]));
    for (int i = 0; i < 5; i++) delay[i] = real'($urandom_range(120, 0)) / 10.0;
    @(negedge bus_clk);
    if (mask[4]) prof_reset_time.push_back($realtime);
    for (int q = 0; q < 4; q++) if (mask[q]) ev_reset_time[q].push_back($realtime);
    if (mask[4]) prof_rst_n = 1'b0;
    for (int q = 0; q < 4; q++) if (mask[q]) ev_rst_n[q] = 1'b0;
    if (mask[5]) ahb_resetn = 1'b0;
    #40;
    fork
      begin
        if (mask[4]) begin
          #(delay[4]);
          prof_rst_n = 1'b1;
        end
      end
      begin
        if (mask[0]) begin
          #(delay[0]);
          ev_rst_n[0] = 1'b1;
        end
      end
      begin
        if (mask[1]) begin
          #(delay[1]);
          ev_rst_n[1] = 1'b1;
        end
      end
      begin
        if (mask[2]) begin
          #(delay[2]);
          ev_rst_n[2] = 1'b1;
        end
      end
      begin
        if (mask[3]) begin
          #(delay[3]);
          ev_rst_n[3] = 1'b1;
        end
      end
      begin
        if (mask[5]) begin
          @(negedge bus_clk);
          repeat (ahb_cycles) @(negedge bus_clk);
          ahb_resetn = 1'b1;
        end
      end
    join
    release_time = $realtime;
    first_access(REG_ID, ID_BASE | 32'(counters), release_time, $sformatf("ID after resets 0x%02h", mask));
    if (mask[4]) write_reg(REG_HIST_CTRL, 32'h201);
    for (int q = 0; q < 4; q++) begin
      if (mask[q]) begin
        first_access(slice_reg(q, WORD_INFO), counters, release_time, $sformatf("slice %0d after resets 0x%02h", q, mask));
        write_reg(slice_reg(q, WORD_SAMPLER), 32'h1);
      end
    end
    close_disturb(window);
    if (mask[4]) begin
      expect_reg(REG_INTERVAL, '1, 32'h1000, "INTERVAL after prof_rst_n");
      program_top();
    end
    for (int q = 0; q < 4; q++) begin
      if (mask[q]) begin
        expect_reg(slice_reg(q, WORD_CTRL), '1, 0, $sformatf("slice %0d CTRL[0] after its reset", q));
        program_slice(q);
      end
    end
  endtask

  // Samples after prof_rst_n

  localparam int RESET_TAGS = 14;

  // Pulse prof_rst_n for its minimum length with every sampler enabled. Each slice issues
  // tag t on consecutive edges from the release and returns it 16 + 8t cycles later, so
  // that at shift 0 every sample names its tag by its bin. A sample must be within one tick
  // of its request. Once an issue gives a sample every later one must, and so must every
  // issue registered 9 ns or more after the release.
  task automatic sampler_after_prof_reset();
    logic [15:0] program_words [$];
    logic [31:0] data;
    bit error;
    real release_time;
    longint first_edge;
    longint issue_edge;
    real ticks [QUADRANTS][RESET_TAGS];
    int low [RESET_TAGS];
    int high [RESET_TAGS];
    int issued_on [QUADRANTS][RESET_TAGS];
    real issued_ns [QUADRANTS][RESET_TAGS];
    bit seen [RESET_TAGS];
    longint counts [BINS];
    int first_tag;
    int owner;

    for (int i = 0; i <= 16 + 9 * (RESET_TAGS - 1); i++) program_words.push_back(16'h0000);
    for (int t = 0; t < RESET_TAGS; t++) begin
      program_words[t] |= {1'b1, 2'b00, 5'(t), 8'h00};
      program_words[16 + 9 * t] |= {8'h00, 1'b1, 2'b00, 5'(t)};
    end
    for (int q = 0; q < QUADRANTS; q++) write_reg(slice_reg(q, WORD_SAMPLER), 32'h1);
    clear_histograms(32'h1);
    clear_request_log();
    request_log_on = 1'b1;

    // Start the programs at the release
    #(real'($urandom_range(1000, 0)) / 1000.0);
    pulse_prof_reset(40.0);
    release_time = $realtime;
    for (int q = 0; q < QUADRANTS; q++) begin
      foreach (program_words[i]) sampler_program[q].push_back(program_words[i]);
    end

    // Enable the histograms at shift 0 once the release has reached hclk
    for (int attempt = 0; attempt < 20; attempt++) begin
      bus_write(REG_HIST_CTRL, 32'h1, error);
      if (!error) break;
    end
    if (error) fail("resets: HIST_CTRL write still ends in ERROR after prof_rst_n");
    wait_bursts();
    request_log_on = 1'b0;
    #300;

    // Take the edge times before the ring of recent edges moves on
    for (int q = 0; q < QUADRANTS; q++) begin
      first_edge = ev_edge_count[q];
      while (first_edge > ev_edge_count[q] - EDGE_RING + 1 && ev_edge_time(q, first_edge - 1) > release_time) first_edge--;
      for (int t = 0; t < RESET_TAGS; t++) begin
        logged_ticks(q, t, ticks[q][t], issue_edge);
        issued_on[q][t] = int'(issue_edge - first_edge);
        issued_ns[q][t] = ev_edge_time(q, issue_edge) - release_time;
      end
    end

    for (int q = 0; q < QUADRANTS; q++) begin
      for (int t = 0; t < RESET_TAGS; t++) begin
        low[t] = tick_bin(longint'($ceil(ticks[q][t] - 1.02)), 0);
        high[t] = tick_bin(longint'($floor(ticks[q][t] + 1.02)), 0);
        seen[t] = 1'b0;
      end

      // Give each count to the tag whose window holds its bin
      read_bins(q, BINS - 1, counts);
      first_tag = -1;
      for (int b = 0; b < BINS; b++) begin
        if (counts[b] == 0) continue;
        owner = -1;
        for (int t = 0; t < RESET_TAGS; t++) if (b >= low[t] && b <= high[t]) owner = t;
        if (owner < 0 || counts[b] > 1 || seen[owner]) begin
          fail($sformatf("resets: histogram %0d bin %0d counted %0d after prof_rst_n, which no request explains (%0s)", q, b, counts[b],
                         nearest_request(b, ticks[q], issued_on[q])));
        end else begin
          seen[owner] = 1'b1;
        end
      end
      for (int t = 0; t < RESET_TAGS; t++) if (seen[t] && first_tag < 0) first_tag = t;
      for (int t = 0; t < RESET_TAGS; t++) begin
        if (seen[t]) continue;
        if (issued_ns[q][t] >= 9.0) begin
          fail($sformatf("resets: slice %0d issue on edge %0d, %0.2f ns after prof_rst_n rose, gave no sample", q, issued_on[q][t], issued_ns[q][t]));
        end else if (first_tag >= 0 && t > first_tag) begin
          fail($sformatf("resets: slice %0d issue on edge %0d after prof_rst_n gave no sample, the one on edge %0d did", q, issued_on[q][t],
                         issued_on[q][first_tag]));
        end
      end
      note($sformatf("resets: slice %0d counted bins%0s after prof_rst_n, the first sample from the issue on edge %0d, %0.2f ns after the release",
                     q, counted_bins(counts), first_tag < 0 ? -1 : issued_on[q][first_tag], first_tag < 0 ? -1.0 : issued_ns[q][first_tag]));
    end
  endtask

  function automatic string nearest_request(int bin, real ticks [RESET_TAGS], int issued_on [RESET_TAGS]);
    int best = 0;
    for (int t = 1; t < RESET_TAGS; t++) if ((ticks[t] - bin) * (ticks[t] - bin) < (ticks[best] - bin) * (ticks[best] - bin)) best = t;
    return $sformatf("nearest is the issue on edge %0d, %0.2f ticks", issued_on[best], ticks[best]);
  endfunction

  task automatic test_resets();
    int first;
    logic [5:0] mask;
    longint counts [BINS];

    resets_interval = 400;
    resets_timeout = 150;
    note("resets: traffic on every quadrant, snapshots every 400 cycles");
    start_traffic_all();
    first = segment_epoch.size();
    program_top();

    // Pulse each ev_clk reset
    note("resets: ev_rst0_n across a slice register access");
    for (int d = -8; d <= 16; d++) ev_reset_trial(0, 0.37 + real'(d), 1'b1);
    note("resets: each ev_clk reset alone with an access right after it");
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 3; k++) ev_reset_trial(q, 0.0, 1'b0);
    end
    for (int q = 1; q < 4; q++) ev_reset_trial(q, real'($urandom_range(200, 0)) / 10.0, 1'b1);

    // Pulse prof_rst_n
    note("resets: prof_rst_n across an AHB slice access");
    for (int d = -6; d <= 14; d += 2) prof_reset_trial(0.21 + real'(d) * 1.43, 1'b1);
    note("resets: prof_rst_n alone with accesses during and right after it");
    for (int k = 0; k < 4; k++) prof_reset_trial(0.0, 1'b0);

    // Pulse ahb_resetn
    note("resets: ahb_resetn in each cycle of a transfer");
    for (int d = 0; d < 12; d++) ahb_reset_trial(d, 32'(resets_timeout + 2 * (d % 2)));
    write_reg(REG_DRAIN_TIMEOUT, resets_timeout);

    // Pulse resets together
    note("resets: resets together");
    combined_trial(6'h3F);
    combined_trial(6'h1F);
    for (int k = 0; k < 4; k++) begin
      mask = 6'($urandom_range(63, 1));
      if (mask[5:4] == 2'b00 && mask[3:0] != 4'hF) mask[4] = $urandom_range(1, 0) == 1;
      combined_trial(mask);
    end

    // Settle and check
    stop_traffic_all();
    #(real'(resets_interval) * prof_period);
    write_reg(REG_CTRL, CTRL_TRACE);
    wait_drain_idle();
    #(real'(4 * snapshot_records) * prof_period);
    note($sformatf("resets: checking %0d snapshots on the trace link", segment_epoch.size() - first));
    check_link_after_resets(first, "resets");
    for (int q = 0; q < QUADRANTS; q++) check_traffic_histogram(q, 2, BINS - 1, counts);

    // Sample right after prof_rst_n
    note("resets: requests on the first edges after prof_rst_n, with every sampler enabled");
    sampler_after_prof_reset();
  endtask

  // Run ahbreset

  // Write, then read in the next address phase while the write waits
  task automatic ahb_write_then_read(input logic [15:0] write_address, input logic [31:0] wdata,
                                     input logic [15:0] read_address, output logic [31:0] rdata,
                                     output bit write_error, output bit read_error);
    int waits = 0;
    while (ahb_busy) @(negedge bus_clk);
    ahb_busy = 1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b1;
    ahb_addr = write_address;
    ahb_size = 3'd2;
    while (!ahb_readyout) @(negedge bus_clk);
    @(negedge bus_clk);
    ahb_wdata = wdata;
    ahb_write = 1'b0;
    ahb_addr = read_address;
    while (!ahb_readyout) begin
      @(negedge bus_clk);
      if (++waits > 300) abort_run("pipelined write hung");
    end
    write_error = ahb_resp;
    @(negedge bus_clk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    waits = 0;
    while (!ahb_readyout) begin
      @(negedge bus_clk);
      if (++waits > 300) abort_run("pipelined read hung");
    end
    rdata = ahb_rdata;
    read_error = ahb_resp;
    @(posedge bus_clk);
    ahb_busy = 0;
  endtask

  task automatic pulse_ahb_reset();
    @(negedge bus_clk);
    ahb_resetn = 1'b0;
    repeat (8) @(negedge bus_clk);
    ahb_resetn = 1'b1;
  endtask

  task automatic test_ahbreset();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] last_interval = 32'h1000;
    bit error;
    bit read_error;

    for (int trial = 0; trial < 12; trial++) begin
      #(real'($urandom_range(70, 0)) / 10.0);
      value = 32'h100 + 32'(trial * 37);
      pulse_ahb_reset();
      case (trial % 4)
        0: begin
          bus_write(REG_INTERVAL, value, error);
          if (error) fail("write in the first address phase after ahb_resetn ended in ERROR");
          last_interval = value;
          expect_reg(REG_INTERVAL, '1, value, "INTERVAL written in the first address phase");
          note($sformatf("ahbreset: write 0x%08h in the first address phase", value));
        end
        1: begin
          bus_read(REG_INTERVAL, data, error);
          if (error) fail("read in the first address phase after ahb_resetn ended in ERROR");
          else if (data != last_interval) fail($sformatf("read in the first address phase gave 0x%08h, expected 0x%08h", data, last_interval));
          note("ahbreset: read in the first address phase");
        end
        2: begin
          ahb_write_then_read(REG_DRAIN_TIMEOUT, value, REG_DRAIN_TIMEOUT, data, error, read_error);
          if (error || read_error) fail("pipelined write and read after ahb_resetn ended in ERROR");
          else if (data != value) fail($sformatf("pipelined read after the write gave 0x%08h, expected 0x%08h", data, value));
          note("ahbreset: write and pipelined read in the first two address phases");
        end
        default: begin
          bus_write(slice_reg(trial % 4, WORD_THRESH_LO), value, error);
          if (error) fail("slice write in the first address phase after ahb_resetn ended in ERROR");
          expect_reg(slice_reg(trial % 4, WORD_THRESH_LO), '1, value, "THRESH_LO written in the first address phase");
          note($sformatf("ahbreset: slice %0d write in the first address phase", trial % 4));
        end
      endcase
    end

    bridge_release_trials();
    ahb_reset_stopped_write();
    bridge_timeout(100.0, 32'h0000_0777);
    bridge_timeout(0.0, 32'h0000_0999);
  endtask

  // Cut off a write with ahb_resetn while prof_clk is stopped, so that the prof_clk side
  // never sees it. The write must not land when prof_clk runs again.
  task automatic ahb_reset_stopped_write();
    logic [31:0] data;
    bit error;
    bit aborted;

    note("ahbreset: ahb_resetn under a write that waits on a stopped prof_clk");
    write_reg(slice_reg(1, WORD_THRESH_LO), 32'h0000_1111);
    #100;
    prof_running = 1'b0;
    #10;
    fork
      ahb_transfer(1'b1, slice_reg(1, WORD_THRESH_LO), 32'h0000_2222, 3'd2, data, error, aborted);
      begin
        repeat (12) @(negedge bus_clk);
        ahb_resetn = 1'b0;
        repeat (8) @(negedge bus_clk);
        ahb_resetn = 1'b1;
      end
    join
    if (!aborted) fail("the write under ahb_resetn was not cut off");
    #20;
    prof_running = 1'b1;
    #200;
    expect_reg(slice_reg(1, WORD_THRESH_LO), '1, 32'h0000_1111, "slice 1 THRESH_LO after a write cut off by ahb_resetn");
  endtask

  // Read ID with its address phase on the given hclk edge after prof_rst_n rises. Up to
  // edge 2 the release has not reached hclk and the read must end in ERROR. From edge 5
  // it must be answered normally.
  task automatic bridge_release_trial(int edge_number);
    logic [31:0] data;
    bit error;
    prof_reset_time.push_back($realtime);
    prof_rst_n = 1'b0;
    #40;
    @(posedge bus_clk);
    #0.3;
    prof_rst_n = 1'b1;
    repeat (edge_number - 1) @(posedge bus_clk);
    #0.1;
    bus_read(REG_ID, data, error);
    if (edge_number <= 2 && !error) fail($sformatf("read on hclk edge %0d after prof_rst_n rose ended OKAY", edge_number));
    if (edge_number >= 5 && error) fail($sformatf("read on hclk edge %0d after prof_rst_n rose ended in ERROR", edge_number));
    if (!error && data != (ID_BASE | 32'(counters))) fail($sformatf("read on hclk edge %0d after prof_rst_n rose gave 0x%08h", edge_number, data));
    note($sformatf("ahbreset: read on hclk edge %0d after prof_rst_n rose: %0s", edge_number, error ? "error response" : "OKAY"));
  endtask

  task automatic bridge_release_trials();
    for (int n = 1; n <= 7; n++) bridge_release_trial(n);
  endtask

  // Stop prof_clk so that the bridge times out, then restart it. With settle_ns short the
  // clock stops while the previous access's handshake is still returning to idle.
  task automatic bridge_timeout(real settle_ns, logic [31:0] value);
    logic [31:0] data;
    bit error;
    real start;
    real cycles;
    real restart;

    note($sformatf("ahbreset: prof_clk stopped %0.0f ns after an access, under an AHB read", settle_ns));
    write_reg(REG_INTERVAL, value);
    #(settle_ns);
    prof_running = 1'b0;
    start = $realtime;
    bus_read(REG_INTERVAL, data, error);
    cycles = ($realtime - start) / hclk_period;
    if (!error) fail("read with prof_clk stopped ended OKAY");
    if (cycles < 255.0 || cycles > 264.0) fail($sformatf("read with prof_clk stopped ended after %0.1f hclk cycles, expected 256 and the ERROR", cycles));
    note($sformatf("ahbreset: read got the error response after %0.1f hclk cycles", cycles));

    // Every transfer ends in ERROR at once until the expired read is answered
    for (int k = 0; k < 3; k++) begin
      start = $realtime;
      if (k == 1) bus_write(REG_INTERVAL, 32'h0000_0555, error);
      else bus_read(REG_ID, data, error);
      cycles = ($realtime - start) / hclk_period;
      if (!error) fail("transfer after a bridge timeout ended OKAY with prof_clk still stopped");
      if (cycles > 5.0) fail($sformatf("transfer after a bridge timeout took %0.1f hclk cycles, expected ERROR at once", cycles));
    end
    prof_running = 1'b1;
    restart = $realtime;
    first_access(REG_INTERVAL, value, restart, "INTERVAL after prof_clk restarted");
    expect_reg(REG_ID, '1, ID_BASE | 32'(counters), "ID after prof_clk restarted");
  endtask

  // Run ids

  // Wait for the next snapshot on the link after a given count of snapshots
  task automatic wait_next_snapshot(input int after, input real timeout_ns, output int index);
    real limit = $realtime + timeout_ns;
    index = -1;
    while (segment_epoch.size() <= after || (segment_length[after] < snapshot_records && segment_epoch.size() == after + 1)) begin
      if ($realtime > limit) begin
        fail($sformatf("no snapshot on the trace link within %0.0f ns", timeout_ns));
        return;
      end
      @(negedge link_clk);
    end
    index = after;
  endtask

  // Move every counter of every slice through the 16 groups, one group per round. Each round
  // clears the counters, counts a burst of known length and reads the counts from a snapshot.
  task automatic sweep_selects();
    int index;
    int line;
    int expected;
    logic [63:0] record;
    int mismatches = 0;

    write_reg(REG_INTERVAL, 32'd16);
    for (int round = 0; round < 16; round++) begin
      // Select a new group with clear. Every line is held low around the writes, since the
      // specification does not say which select meets an event already in the pipeline.
      for (int q = 0; q < QUADRANTS; q++) noise[q] = 1'b0;
      wait_ev_cycles(0, 8);
      for (int q = 0; q < QUADRANTS; q++) begin
        for (int c = 0; c < counters; c++) begin
          line = 16 * ((c + round) % 16) + (c * 5 + (c / 16) * 7 + round * 3 + q) % 16;
          set_counter_line(q, c, line);
          write_reg(slice_reg(q, 8 * c + WORD_CTRL), counter_ctrl(1'b1, 1'b1, line, 8'h00, 8'h00));
        end
      end

      // Count against noise on the other lines and take one snapshot
      wait_ev_cycles(0, 8);
      for (int q = 0; q < QUADRANTS; q++) noise[q] = 1'b1;
      for (int q = 0; q < QUADRANTS; q++) begin
        for (int c = 0; c < counters; c++) burst(q, c, 1 + (3 * c + 5 * q + round) % 11);
      end
      wait_bursts();
      #10;
      index = segment_epoch.size();
      write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
      wait_next_snapshot(index, 1000.0, index);
      write_reg(REG_CTRL, CTRL_TRACE);
      wait_drain_idle();
      if (index < 0) return;

      // Compare the counts
      for (int i = 0; i < snapshot_records; i++) begin
        record = trace_record[segment_first[index] + i];
        expected = 1 + (3 * (i % counters) + 5 * (i / counters) + round) % 11;
        if (record_value(record) != 48'(expected)) begin
          mismatches++;
          if (mismatches <= 10) begin
            fail($sformatf("select round %0d: slice %0d counter %0d on line %0d counted %0d, expected %0d", round, i / counters,
                           i % counters, counter_line[i / counters][i % counters], record_value(record), expected));
          end
        end
      end
    end
    for (int q = 0; q < QUADRANTS; q++) noise[q] = 1'b0;
    note($sformatf("ids: every counter swept over the 16 groups, %0d counts wrong", mismatches));
  endtask

  // Read back the counter registers of every slice, twice, after writing thresholds
  task automatic read_back_registers();
    logic [31:0] data;
    logic [31:0] again;
    logic [31:0] expected;

    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < counters; c++) begin
        write_reg(slice_reg(q, 8 * c + WORD_THRESH_LO), {8'hA5, 8'(q), 8'(c), 8'h3C});
        write_reg(slice_reg(q, 8 * c + WORD_THRESH_HI), {16'h0, 8'(128 + c), 8'(q)});
      end
    end
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < counters; c++) begin
        expected = counter_ctrl(1'b1, 1'b0, counter_line[q][c], 8'h00, 8'h00);
        read_reg(slice_reg(q, 8 * c + WORD_CTRL), data);
        read_reg(slice_reg(q, 8 * c + WORD_CTRL), again);
        if (data != expected || again != expected) fail($sformatf("slice %0d CTRL[%0d] reads 0x%08h then 0x%08h, expected 0x%08h", q, c, data, again, expected));
        expect_reg(slice_reg(q, 8 * c + WORD_THRESH_LO), '1, {8'hA5, 8'(q), 8'(c), 8'h3C}, $sformatf("slice %0d THRESH_LO[%0d]", q, c));
        expect_reg(slice_reg(q, 8 * c + WORD_THRESH_HI), '1, {16'h0, 8'(128 + c), 8'(q)}, $sformatf("slice %0d THRESH_HI[%0d]", q, c));
      end
      expect_reg(slice_reg(q, WORD_INFO), '1, 32'(counters), $sformatf("slice %0d INFO", q));
    end
    note("ids: counter registers of every slice read back");
  endtask

  // CTRL writes with events in flight

  localparam int LINE_OLD = 8'h12;
  localparam int LINE_NEW = 8'h56;
  localparam int LINE_MIXED = 8'h52;
  localparam int WINDOW_EDGES = 1 << 20;

  // Clear a counter from line 0x12 to line 0x56 while only line 0x52 is high, which has the
  // group of 0x56 and the position of 0x12, and then hold the old and the new line high on
  // every edge across a write of the new select to every counter. A write that takes effect
  // on edge w counts the events up to edge w - 4 by the old fields and those from edge w on
  // by the new ones, and loses the three in between.
  task automatic ctrl_in_flight();
    int q;
    int c;
    int edges [QUADRANTS];
    int index;
    logic [47:0] value;
    logic [63:0] record;

    note("ids: CTRL cleared from line 0x12 to line 0x56 while only line 0x52 is high, 24 trials");
    for (int trial = 0; trial < 24; trial++) begin
      q = trial % 4;
      c = (5 * (trial / 4) + q) % counters;
      held_lines[q] = '0;
      held_lines[q][LINE_MIXED] = 1'b1;
      write_reg(slice_reg(q, 8 * c + WORD_CTRL), counter_ctrl(1'b1, 1'b1, LINE_OLD, 8'h00, 8'h00));
      #(20.0 + real'($urandom_range(40000, 0)) / 1000.0);
      write_reg(slice_reg(q, 8 * c + WORD_CTRL), counter_ctrl(trial % 8 < 4, 1'b1, LINE_NEW, 8'h00, 8'h00));
      #30;
      read_counter(q, c, 1'b0, value);
      if (value != 0) begin
        fail($sformatf("slice %0d counter %0d reads %0d after a clear from line 0x%02h to line 0x%02h with enable %0d, expected 0", q, c,
                       value, LINE_OLD, LINE_NEW, trial % 8 < 4));
      end
      held_lines[q] = '0;
    end

    // Write every counter of every slice inside one window per pass, the slices taking turns
    for (int pass = 0; pass < 2; pass++) begin
      note($sformatf("ids: CTRL of every counter written from line 0x12 to line 0x56 while both are high, line 0x52 %s",
                     pass == 1 ? "high" : "low"));
      for (int q = 0; q < QUADRANTS; q++) begin
        for (int c = 0; c < counters; c++) write_reg(slice_reg(q, 8 * c + WORD_CTRL), counter_ctrl(1'b1, 1'b1, LINE_OLD, 8'h00, 8'h00));
      end
      for (int q = 0; q < QUADRANTS; q++) wait_ev_cycles(q, 8);

      // Open the windows, write the new selects and close the windows 16 edges later
      for (int q = 0; q < QUADRANTS; q++) begin
        window_lines[q] = '0;
        window_lines[q][LINE_OLD] = 1'b1;
        window_lines[q][LINE_NEW] = 1'b1;
        window_lines[q][LINE_MIXED] = pass == 1;
        window_left[q] = WINDOW_EDGES;
      end
      wait_ev_cycles(0, 12 + $urandom_range(12, 0));
      for (int c = 0; c < counters; c++) begin
        for (int q = 0; q < QUADRANTS; q++) write_reg(slice_reg(q, 8 * c + WORD_CTRL), counter_ctrl(1'b1, 1'b0, LINE_NEW, 8'h00, 8'h00));
      end
      for (int q = 0; q < QUADRANTS; q++) wait_ev_cycles(q, 16);
      for (int q = 0; q < QUADRANTS; q++) begin
        if (window_left[q] == 0) fail($sformatf("ids: the window of slice %0d closed before its CTRL writes ended", q));
        edges[q] = WINDOW_EDGES - window_left[q];
        window_left[q] = 0;
      end

      // Take the counts from one snapshot on the trace link
      for (int q = 0; q < QUADRANTS; q++) wait_ev_cycles(q, 8);
      index = segment_epoch.size();
      write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
      wait_next_snapshot(index, 1000.0, index);
      write_reg(REG_CTRL, CTRL_TRACE);
      wait_drain_idle();
      if (index < 0) return;

      // Expect every edge of the window counted but the three before the write
      for (int i = 0; i < snapshot_records; i++) begin
        record = trace_record[segment_first[index] + i];
        q = record_slice(record);
        c = record_counter(record);
        value = record_value(record);
        if (value != 48'(edges[q] - 3)) begin
          fail($sformatf("slice %0d counter %0d counted %0d events of %0d edges across a write from line 0x%02h to line 0x%02h, expected %0d", q, c,
                         value, edges[q], LINE_OLD, LINE_NEW, edges[q] - 3));
        end
      end
    end
  endtask

  task automatic test_ids();
    int interval = 8 * counters + 200;
    int first;
    int index;
    logic [47:0] value [2][4][MAX_COUNTERS];
    logic [63:0] record;
    logic [63:0] expected;
    logic [31:0] data;

    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < counters; c++) begin
        value[0][s][c] = 48'(1 + s * counters + c);
        value[1][s][c] = value[0][s][c] + 48'(1 + (s * counters + c) % 5);
      end
    end
    note("ids: every counter of every slice counts its own number of events");
    for (int q = 0; q < QUADRANTS; q++) configure_counters(q, 1'b1);
    write_reg(REG_INTERVAL, interval);
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < counters; c++) burst(q, c, int'(value[0][q][c]));
    end
    wait_bursts();
    #20;

    // Take the first snapshot with the trace reader off
    first = segment_epoch.size();
    write_reg(REG_CTRL, CTRL_RUN);
    do begin
      read_reg(REG_SNAP_COUNT, data);
    end while (data == 0 && $realtime < 4.0 * interval + 2000.0);
    if (data != 1) abort_run($sformatf("ids: SNAP_COUNT %0d while waiting for the first snapshot", data));
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < counters; c++) burst(q, c, int'(value[1][q][c] - value[0][q][c]));
    end
    wait_bursts();
    #10;
    read_reg(REG_EPOCH, data);
    if (data[8:0] != 9'd1) abort_run("ids: epoch 2 came before the second burst settled");
    wait_snapshot(first, 2, snapshot_records, 4.0 * interval + 500.0, index);
    write_reg(REG_CTRL, CTRL_TRACE);
    wait_drain_idle();

    // Compare the trace link, which must start at the snapshot after CTRL.trace was set
    if (segment_epoch.size() <= first || segment_epoch[first] != 2) fail("ids: the trace link did not start with epoch 2");
    if (index >= 0) begin
      if (segment_length[index] != snapshot_records) fail($sformatf("ids: epoch 2 has %0d records on the link", segment_length[index]));
      for (int i = 0; i < segment_length[index] && i < snapshot_records; i++) begin
        expected = make_record(2, i / counters, i % counters, value[1][i / counters][i % counters]);
        record = trace_record[segment_first[index] + i];
        if (record != expected) fail($sformatf("ids trace: %s, expected %s", record_text(record), record_text(expected)));
      end
    end

    // Compare the banks
    note("ids: reading both snapshots from the banks");
    for (int n = 0; n < 2; n++) begin
      expect_reg(REG_SNAP_STATUS + 16'(4 * n), STATUS_FIELDS, status_word(n + 1, 0), $sformatf("SNAP_STATUS[%0d]", n));
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < counters; c++) begin
          read_record(s, c, n, record);
          expected = make_record(n + 1, s, c, value[n][s][c]);
          if (record != expected) fail($sformatf("ids bank slot %0d: %s, expected %s", n, record_text(record), record_text(expected)));
        end
      end
    end

    sweep_selects();
    read_back_registers();
    ctrl_in_flight();
  endtask

  // Run fifo

  // Return free tags on every edge with SAMPLER.enable at 0, and hold ORPHANS to its value.
  // The returns go on while the bench reads INFO, because a disabled sampler's clock runs
  // only while a slice access is in flight.
  task automatic returns_while_disabled();
    logic [31:0] orphans [QUADRANTS];
    bit reading = 1'b1;
    int tag = 0;

    note("fifo: returns on free tags during slice reads with SAMPLER.enable at 0");
    for (int q = 0; q < QUADRANTS; q++) begin
      write_reg(slice_reg(q, WORD_SAMPLER), 32'h0);
      read_reg(slice_reg(q, WORD_ORPHANS), orphans[q]);
    end

    // Read INFO twice per slice while the returns run
    fork
      begin
        for (int q = 0; q < QUADRANTS; q++) begin
          for (int k = 0; k < 2; k++) expect_reg(slice_reg(q, WORD_INFO), '1, counters, $sformatf("slice %0d INFO with the sampler off", q));
        end
        reading = 1'b0;
      end
      while (reading) begin
        for (int q = 0; q < QUADRANTS; q++) begin
          while (sampler_program[q].size() < 4) begin
            sampler_program[q].push_back({8'h00, 1'b1, 2'b00, 5'(tag)});
            tag = (tag + 1) % 32;
          end
        end
        #(prof_period);
      end
    join
    wait_bursts();
    #20;

    // Expect no return taken
    for (int q = 0; q < QUADRANTS; q++) begin
      expect_reg(slice_reg(q, WORD_ORPHANS), '1, orphans[q], $sformatf("slice %0d ORPHANS after returns with SAMPLER.enable at 0", q));
    end
  endtask

  task automatic test_fifo();
    int returns;
    int expected_drops;
    int deviation;
    int expected;
    logic [31:0] drops;
    longint counts [BINS];
    longint total;
    longint in_window;
    logic [15:0] word;

    for (int i = 0; i < 3; i++) case_fifo_expect[i] = '1;
    $readmemh({cases_dir, "/fifo_expect.hex"}, case_fifo_expect);
    if (case_fifo_expect[0] == '1 || case_fifo_expect[1] == '1 || case_fifo_expect[2] == '1) abort_run("fifo_expect.hex missing or short");
    returns = int'(case_fifo_expect[0]);
    expected_drops = int'(case_fifo_expect[1]);
    deviation = int'(case_fifo_expect[2]);
    if (returns < 1 || returns > 100000) abort_run("fifo_expect.hex gives no train length");

    for (int q = 0; q < QUADRANTS; q++) write_reg(slice_reg(q, WORD_SAMPLER), 32'h1);
    clear_histograms(32'h1);

    // Return 32 requests back to back
    note("fifo: 32 back-to-back returns on every quadrant");
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int i = 0; i < 32; i++) sampler_program[q].push_back({1'b1, 2'b00, 5'(i), 8'h00});
      for (int i = 0; i < 10; i++) sampler_program[q].push_back(16'h0000);
      for (int i = 0; i < 32; i++) sampler_program[q].push_back({8'h00, 1'b1, 2'b00, 5'(i)});
    end
    wait_bursts();
    #300;
    for (int q = 0; q < QUADRANTS; q++) begin
      expect_reg(slice_reg(q, WORD_DROPS), '1, 0, $sformatf("slice %0d DROPS after 32 returns", q));
      expect_reg(slice_reg(q, WORD_ORPHANS), '1, 0, $sformatf("slice %0d ORPHANS after 32 returns", q));
      clear_items();
      for (int i = 0; i < 32; i++) add_latency_item(q, 42, 0, 0.02, 1'b1);
      read_bins(q, 63, counts);
      match_histogram($sformatf("histogram %0d after 32 returns", q), counts);
    end
    clear_histograms(32'h1);

    // Return one request per cycle
    note($sformatf("fifo: train of %0d returns, one per ev_clk cycle", returns));
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int j = 0; j < returns + 16; j++) begin
        word = '0;
        if (j < returns) word[15:8] = {1'b1, 2'b00, 5'(j % 32)};
        if (j >= 16) word[7:0] = {1'b1, 2'b00, 5'((j - 16) % 32)};
        sampler_program[q].push_back(word);
      end

      // Return three tags that are no longer outstanding
      for (int k = 0; k < 3; k++) sampler_program[q].push_back({8'h00, 1'b1, 2'b00, 5'((returns + 1 + k) % 32)});
    end
    wait_bursts();
    #500;
    for (int q = 0; q < QUADRANTS; q++) begin
      read_reg(slice_reg(q, WORD_DROPS), drops);
      expected = expected_drops + int'($floor(real'(returns) * (ev_period[0] - ev_period[q]) / prof_period + 0.5));
      note($sformatf("fifo: slice %0d DROPS %0d, model %0d within %0d", q, drops, expected, q == 0 ? deviation : deviation + 2));
      if (int'(drops) > expected + (q == 0 ? deviation : deviation + 2) || int'(drops) < expected - (q == 0 ? deviation : deviation + 2)) begin
        fail($sformatf("slice %0d DROPS %0d after a train of %0d, model expects %0d", q, drops, returns, expected));
      end
      expect_reg(slice_reg(q, WORD_ORPHANS), '1, 3, $sformatf("slice %0d ORPHANS after the train", q));
      read_bins(q, 31, counts);
      total = 0;
      in_window = 0;
      for (int b = 0; b < BINS; b++) total += counts[b];
      for (int b = 12; b <= 17; b++) in_window += counts[b];
      if (total != longint'(returns) - longint'(drops) || in_window != total) begin
        fail($sformatf("histogram %0d holds %0d samples (%0d in bins 12 to 17), expected %0d", q, total, in_window, returns - int'(drops)));
      end
    end
    returns_while_disabled();
  endtask

  // Run irq

  int irq_count [MAX_COUNTERS];

  task automatic count_once(int c);
    burst(0, c, 1);
    irq_count[c]++;
  endtask

  task automatic wait_irq(bit level, string what);
    int cycles = 0;
    while (irq !== level && cycles < 40) begin
      @(negedge link_clk);
      cycles++;
    end
    if (irq !== level) fail($sformatf("irq not %0d: %s", level, what));
  endtask

  // Clear flag 0 while counter 1 reaches its threshold o cycles later
  task automatic two_flag_trial(int o, output bit dropped);
    int falls;
    write_reg(slice_reg(0, 8 * 0 + WORD_THRESH_LO), 32'(irq_count[0] + 1));
    write_reg(slice_reg(0, 8 * 1 + WORD_THRESH_LO), 32'(irq_count[1] + 1));
    count_once(0);
    wait_irq(1'b1, "after counter 0 reached its threshold");
    falls = irq_falls;
    fork
      write_reg(slice_reg(0, WORD_OVERFLOW), 32'h1);
      begin
        wait_ev_cycles(0, o);
        count_once(1);
      end
    join
    #25;
    expect_reg(slice_reg(0, WORD_OVERFLOW), 32'h3, 32'h2, "OVERFLOW after clearing flag 0 as flag 1 sets");
    dropped = irq_falls != falls;
    write_reg(slice_reg(0, WORD_OVERFLOW), 32'h3);
    wait_irq(1'b0, "after clearing both flags");
  endtask

  // Clear flag 0 while counter 0 reaches its threshold again o cycles later
  task automatic one_flag_trial(int o, output bit kept, output bit dropped);
    int falls;
    logic [31:0] data;
    write_reg(slice_reg(0, WORD_THRESH_LO), 32'(irq_count[0] + 1));
    count_once(0);
    wait_irq(1'b1, "after counter 0 reached its threshold");
    write_reg(slice_reg(0, WORD_THRESH_LO), 32'(irq_count[0] + 1));
    falls = irq_falls;
    fork
      write_reg(slice_reg(0, WORD_OVERFLOW), 32'h1);
      begin
        wait_ev_cycles(0, o);
        count_once(0);
      end
    join
    #25;
    read_reg(slice_reg(0, WORD_OVERFLOW), data);
    kept = data[0];
    dropped = irq_falls != falls;
    if (!kept && irq) fail("irq high with no flag set");
    if (kept) write_reg(slice_reg(0, WORD_OVERFLOW), 32'h1);
    wait_irq(1'b0, "after clearing flag 0");
  endtask

  // Set the overflow flag of every counter of every slice, then clear each one
  task automatic overflow_clear_all();
    logic [31:0] all_flags = 32'((64'(1) << counters) - 1);

    note("irq: set and clear the overflow flag of every counter");
    for (int q = 0; q < QUADRANTS; q++) begin
      configure_counters(q, 1'b1);
      for (int c = 0; c < counters; c++) begin
        write_reg(slice_reg(q, 8 * c + WORD_THRESH_HI), 32'h0);
        write_reg(slice_reg(q, 8 * c + WORD_THRESH_LO), 32'h1);
      end
    end
    for (int q = 0; q < QUADRANTS; q++) for (int c = 0; c < counters; c++) burst(q, c, 1);
    wait_bursts();
    #40;
    for (int q = 0; q < QUADRANTS; q++) begin
      expect_reg(slice_reg(q, WORD_OVERFLOW), '1, all_flags, $sformatf("OVERFLOW of slice %0d after every counter reached THRESH", q));
    end

    // Clear the flags one at a time
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < counters; c++) begin
        write_reg(slice_reg(q, WORD_OVERFLOW), 32'(1) << c);
        expect_reg(slice_reg(q, WORD_OVERFLOW), '1, all_flags & ~((32'(2) << c) - 32'(1)),
                   $sformatf("OVERFLOW of slice %0d after clearing flag %0d", q, c));
      end
    end
  endtask

  // Snapshot completed bit

  localparam logic [31:0] IRQ_SNAPSHOT = 32'h40;

  // Take an odd interval. Successive completions then fall on both phases of hclk, so a
  // clearing write can land on the completing edge itself.
  localparam int SNAPSHOT_INTERVAL = 301;

  // Number each irq change by the prof_clk edge that made it
  longint irq_rise_edge [$];
  longint irq_fall_edge [$];
  bit irq_was_high = 1'b0;

  always @(negedge link_clk) begin
    if (irq === 1'b1 && !irq_was_high) irq_rise_edge.push_back(prof_cycle);
    if (irq !== 1'b1 && irq_was_high) irq_fall_edge.push_back(prof_cycle);
    irq_was_high = irq === 1'b1;
  end

  // While a slice is missing, every drain ends on DRAIN_TIMEOUT, so completion k falls on
  // edge completion_first + k * completion_period and leaves SNAP_COUNT at completion_count + k
  longint completion_first;
  longint completion_period;
  int completion_count;

  function automatic longint next_completion(longint from_edge);
    longint k = (from_edge - completion_first + completion_period) / completion_period;
    return completion_first + k * completion_period;
  endfunction

  function automatic int count_at(longint completion);
    return completion_count + int'((completion - completion_first) / completion_period);
  endfunction

  task automatic wait_rise(input int index, input string what, output longint edge_number);
    int cycles = 0;
    while (irq_rise_edge.size() <= index && cycles < 2 * SNAPSHOT_INTERVAL) begin
      @(negedge link_clk);
      cycles++;
    end
    edge_number = -1;
    if (irq_rise_edge.size() > index) edge_number = irq_rise_edge[index];
    else fail($sformatf("irq did not rise: %s", what));
  endtask

  // Clear bit 6 and return the prof_clk edge on which the write took effect, seen as the
  // irq fall one edge later
  task automatic clear_snapshot_bit(output longint call, output longint written);
    int index = irq_fall_edge.size();
    call = prof_cycle;
    write_reg(REG_IRQ_STATUS, IRQ_SNAPSHOT);
    wait_irq(1'b0, "after clearing IRQ_STATUS bit 6");
    written = irq_fall_edge.size() > index ? irq_fall_edge[index] - 1 : -1;
  endtask

  // Poll until SNAP_COUNT passes count, with bit 6 clear before. A read of IRQ_STATUS and
  // a read of SNAP_COUNT must never disagree about the completion.
  task automatic poll_completion(input logic [31:0] count, input string what);
    logic [31:0] earlier;
    logic [31:0] status;
    logic [31:0] later;
    int polls = 0;
    do begin
      read_reg(REG_SNAP_COUNT, earlier);
      read_reg(REG_IRQ_STATUS, status);
      read_reg(REG_SNAP_COUNT, later);
      if (earlier != count && !status[6]) fail($sformatf("%s: SNAP_COUNT read %0d, then IRQ_STATUS bit 6 read 0", what, earlier));
      if (status[6] && later == count) fail($sformatf("%s: IRQ_STATUS bit 6 read 1, then SNAP_COUNT still read %0d", what, later));
      polls++;
    end while (later == count && polls < 100);
    if (later != count + 1) fail($sformatf("%s: SNAP_COUNT %0d after polling from %0d", what, later, count));
  endtask

  task automatic expect_snapshot(int count, logic [3:0] missing, string what);
    expect_reg(REG_SNAP_COUNT, '1, count, $sformatf("SNAP_COUNT %s", what));
    expect_reg(REG_SNAP_STATUS + 16'(4 * ((count - 1) % slots)), STATUS_FIELDS, status_word(count, missing), $sformatf("SNAP_STATUS %s", what));
  endtask

  // Write the clearing 1 offset cycles from a completion. The write clears bit 6 on its
  // own edge unless it is the completing edge, and irq shows both edges a cycle later.
  task automatic snapshot_clear_trial(input int offset, inout int latency, inout int outcome [3]);
    longint rise;
    longint due;
    longint call;
    longint written;
    int falls;
    int rises;
    bit expected;

    // Start with bit 6 set
    if (!irq_was_high) wait_rise(irq_rise_edge.size(), "completion before a clearing trial", rise);
    due = next_completion(prof_cycle + latency + 40);
    call = due + offset - latency;
    while (prof_cycle < call) @(negedge link_clk);
    falls = irq_fall_edge.size();
    rises = irq_rise_edge.size();
    write_reg(REG_IRQ_STATUS, IRQ_SNAPSHOT);
    while (prof_cycle < due + 8) @(negedge link_clk);

    // Sort by the write edge
    if (irq_fall_edge.size() == falls) begin
      outcome[1]++;
      expected = 1'b1;
      if (irq_rise_edge.size() != rises) fail("irq rose with bit 6 set and no clear");
    end else begin
      written = irq_fall_edge[falls] - 1;
      latency = int'(written - call);
      if (written == due) fail($sformatf("a clearing write on the completing edge %0d cleared bit 6", due));
      expected = written < due;
      if (written < due) begin
        outcome[0]++;
        if (irq_rise_edge.size() != rises + 1 || irq_rise_edge[rises] != due + 1) begin
          fail($sformatf("irq did not rise on edge %0d after the completion on edge %0d, cleared %0d edges before",
                         due + 1, due, due - written));
        end
      end else begin
        outcome[2]++;
        if (irq_rise_edge.size() != rises) fail($sformatf("irq rose after bit 6 was cleared %0d edges after the completion", written - due));
      end
    end
    expect_reg(REG_IRQ_STATUS, 32'h7F, expected ? IRQ_SNAPSHOT : 32'h0, $sformatf("IRQ_STATUS after a clear at offset %0d", offset));
    expect_reg(REG_SNAP_COUNT, '1, count_at(due), "SNAP_COUNT after a clearing trial");
  endtask

  // Hold bit 6 and IRQ_ENABLE bit 6 across each reset
  task automatic snapshot_resets();
    logic [31:0] data;
    bit error;
    int falls;
    real release_time;

    note("irq: bit 6 across ev_rst{q}_n, ahb_resetn and prof_rst_n");
    falls = irq_fall_edge.size();
    for (int q = 0; q < QUADRANTS; q++) begin
      pulse_ev_reset(q, 20.0);
      first_access(REG_IRQ_STATUS, IRQ_SNAPSHOT, $realtime, $sformatf("IRQ_STATUS after ev_rst%0d_n", q));
    end
    for (int k = 0; k < 2; k++) begin
      pulse_ahb_reset();
      bus_read(k == 0 ? REG_IRQ_STATUS : REG_IRQ_ENABLE, data, error);
      if (error || data != IRQ_SNAPSHOT) begin
        fail($sformatf("%0s in the first address phase after ahb_resetn read 0x%08h, error %0d", k == 0 ? "IRQ_STATUS" : "IRQ_ENABLE", data, error));
      end
    end
    expect_reg(REG_IRQ_ENABLE, 32'h7F, IRQ_SNAPSHOT, "IRQ_ENABLE after ev_rst{q}_n and ahb_resetn");
    if (irq_fall_edge.size() != falls || irq !== 1'b1) fail("irq fell across ev_rst{q}_n or ahb_resetn with bit 6 set and enabled");

    // Take one snapshot after each prof_rst_n and read the other register first the second time
    for (int k = 0; k < 2; k++) begin
      pulse_prof_reset(40.0);
      release_time = $realtime;
      if (irq !== 1'b0) fail("irq high after prof_rst_n");
      first_access(k == 0 ? REG_IRQ_STATUS : REG_IRQ_ENABLE, 0, release_time, "IRQ_STATUS or IRQ_ENABLE after prof_rst_n");
      expect_reg(k == 0 ? REG_IRQ_ENABLE : REG_IRQ_STATUS, '1, 0, "IRQ_ENABLE or IRQ_STATUS after prof_rst_n");
      if (k == 1) break;
      write_reg(REG_INTERVAL, SNAPSHOT_INTERVAL);
      write_reg(REG_CTRL, CTRL_RUN);
      poll_completion(0, "first snapshot after prof_rst_n");
      write_reg(REG_CTRL, 0);
      expect_snapshot(1, 4'b0000, "after prof_rst_n");
      write_reg(REG_IRQ_ENABLE, IRQ_SNAPSHOT);
      wait_irq(1'b1, "bit 6 enabled after the first snapshot after prof_rst_n");
      wait_drain_idle();
    end
  endtask

  // Check completions against the edges that calibration predicts
  task automatic snapshot_timed(input int latency);
    longint call;
    longint written;
    longint due;
    int rises;
    int outcome [3] = '{0, 0, 0};

    // Assert ev_rst1_n in a drain, and stop ev_clk2 over another
    for (int k = 0; k < 2; k++) begin
      clear_snapshot_bit(call, written);
      rises = irq_rise_edge.size();
      due = next_completion(prof_cycle + 180);
      while (prof_cycle < due - (k == 0 ? 110 : 160)) @(negedge link_clk);
      if (k == 0) pulse_ev_reset(1, 20.0);
      else ev_running[2] = 1'b0;
      while (prof_cycle < due + 4) @(negedge link_clk);
      ev_running[2] = 1'b1;
      if (irq_rise_edge.size() != rises + 1 || irq_rise_edge[rises] != due + 1) begin
        fail($sformatf("irq did not rise on edge %0d after a drain with %0s", due + 1, k == 0 ? "ev_rst1_n" : "ev_clk2 stopped"));
      end
      expect_snapshot(count_at(due), k == 0 ? 4'b1010 : 4'b1100, k == 0 ? "with ev_rst1_n in the drain" : "with ev_clk2 stopped");
      expect_reg(REG_IRQ_STATUS, 32'h7F, IRQ_SNAPSHOT, "IRQ_STATUS after a drain with a slice marked missing");
    end

    // Sweep a clearing write across the completing edge
    note("irq: clearing write against the completing edge, over a sweep of offsets");
    for (int t = 0; t < 24; t++) snapshot_clear_trial(t % 3 - 1, latency, outcome);
    note($sformatf("irq: clear before the completing edge %0d times, on it %0d, after it %0d", outcome[0], outcome[1], outcome[2]));
    if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0) fail("irq: the clearing sweep did not reach both sides of the completing edge and the edge itself");
  endtask

  task automatic snapshot_irq();
    logic [31:0] count;
    longint call;
    longint written;
    longint rise [3];
    int rises;
    int falls;
    int latency;
    logic [31:0] target;
    int polls;

    // Check the enable bit alone
    note("irq: IRQ_STATUS bit 6 and IRQ_ENABLE bit 6");
    write_reg(REG_IRQ_ENABLE, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'h7F, 32'h0, "IRQ_STATUS before the first snapshot");
    write_reg(REG_IRQ_ENABLE, IRQ_SNAPSHOT);
    expect_reg(REG_IRQ_ENABLE, 32'h7F, IRQ_SNAPSHOT, "IRQ_ENABLE after writing bit 6");
    write_reg(REG_IRQ_ENABLE, 32'h3F);
    expect_reg(REG_IRQ_ENABLE, 32'h7F, 32'h3F, "IRQ_ENABLE after writing bits 5 to 0");
    read_reg(REG_SNAP_COUNT, count);

    // Complete a snapshot of all four slices with bit 6 masked
    rises = irq_rise_edge.size();
    write_reg(REG_INTERVAL, SNAPSHOT_INTERVAL);
    write_reg(REG_CTRL, CTRL_RUN);
    poll_completion(count, "snapshot with every slice");
    write_reg(REG_CTRL, 0);
    count++;
    expect_snapshot(count, 4'b0000, "with every slice");
    expect_reg(REG_IRQ_STATUS, 32'h7F, IRQ_SNAPSHOT, "IRQ_STATUS after a snapshot with every slice");
    if (irq_rise_edge.size() != rises) fail("irq rose for bit 6 with IRQ_ENABLE bit 6 clear");

    // Write 0, enable, and write 1
    write_reg(REG_IRQ_STATUS, 32'h3F);
    write_reg(REG_IRQ_STATUS, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'h7F, IRQ_SNAPSHOT, "IRQ_STATUS after writes with 0 in bit 6");
    if (irq !== 1'b0) fail("irq high with bit 6 masked");
    write_reg(REG_IRQ_ENABLE, IRQ_SNAPSHOT);
    wait_irq(1'b1, "after IRQ_ENABLE bit 6 with bit 6 set");
    expect_reg(REG_IRQ_STATUS, 32'h7F, IRQ_SNAPSHOT, "IRQ_STATUS after writing IRQ_ENABLE");
    write_reg(REG_IRQ_ENABLE, 32'h0);
    wait_irq(1'b0, "after clearing IRQ_ENABLE bit 6");
    write_reg(REG_IRQ_ENABLE, IRQ_SNAPSHOT);
    wait_irq(1'b1, "after setting IRQ_ENABLE bit 6 again");
    clear_snapshot_bit(call, written);
    expect_reg(REG_IRQ_STATUS, 32'h7F, 32'h0, "IRQ_STATUS after writing 1 to bit 6");
    expect_reg(REG_IRQ_ENABLE, 32'h7F, IRQ_SNAPSHOT, "IRQ_ENABLE after writing 1 to IRQ_STATUS bit 6");

    // Complete two snapshots, the second with bit 6 still set
    rises = irq_rise_edge.size();
    write_reg(REG_CTRL, CTRL_RUN);
    poll_completion(count, "snapshot with bit 6 enabled");
    count++;
    wait_rise(rises, "after a snapshot with bit 6 enabled", rise[0]);
    falls = irq_fall_edge.size();
    target = count + 1;
    polls = 0;
    do begin
      read_reg(REG_SNAP_COUNT, count);
      polls++;
    end while (count < target && polls < 100);
    write_reg(REG_CTRL, 0);
    expect_reg(REG_IRQ_STATUS, 32'h7F, IRQ_SNAPSHOT, "IRQ_STATUS after a drain ended with bit 6 set");
    if (irq_fall_edge.size() != falls || irq_rise_edge.size() != rises + 1) fail("irq changed as a drain ended with bit 6 set");
    wait_drain_idle();
    count = target;
    expect_snapshot(int'(count), 4'b0000, "after a drain with bit 6 set");

    // Hold slice 3 in reset so that every drain ends on DRAIN_TIMEOUT
    note("irq: snapshots with slice 3 in reset, completion edges from irq");
    ev_reset_time[3].push_back($realtime);
    ev_rst_n[3] = 1'b0;
    write_reg(REG_DRAIN_TIMEOUT, 32'd128);
    clear_snapshot_bit(call, written);
    rises = irq_rise_edge.size();
    write_reg(REG_CTRL, CTRL_RUN);
    poll_completion(count, "snapshot with slice 3 in reset");
    count++;
    expect_snapshot(int'(count), 4'b1000, "with slice 3 in reset");
    wait_rise(rises, "after a snapshot with slice 3 in reset", rise[0]);
    for (int k = 1; k < 3; k++) begin
      clear_snapshot_bit(call, written);
      if (k == 1) latency = int'(written - call);
      wait_rise(rises + k, "after a timed-out drain", rise[k]);
    end
    completion_first = rise[0] - 1;
    completion_period = rise[1] - rise[0];
    completion_count = int'(count);
    note($sformatf("irq: completions every %0d edges, a clearing write lands %0d edges after its call", completion_period, latency));
    if (rise[2] - rise[1] != completion_period) fail($sformatf("completions %0d then %0d edges apart", completion_period, rise[2] - rise[1]));

    if (rise[0] > 0 && rise[1] > rise[0] && rise[2] > rise[1]) snapshot_timed(latency);
    else fail("irq: no completion edges seen on irq, so the timed checks were left out");

    // Stop with bit 6 set
    if (!irq_was_high) wait_rise(irq_rise_edge.size(), "before the resets", rise[0]);
    write_reg(REG_CTRL, 0);
    wait_drain_idle();
    ev_rst_n[3] = 1'b1;
    snapshot_resets();
    write_reg(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_irq();
    bit dropped [64];
    bit kept [64];
    int low_offset = -1;
    int high_offset = -1;
    int boundary = -1;
    int both = 0;
    bit k;
    bit d;

    for (int c = 0; c < 2; c++) write_reg(slice_reg(0, 8 * c + WORD_CTRL), counter_ctrl(1'b1, 1'b1, line_of(c), 8'h00, 8'h00));
    for (int c = 0; c < 2; c++) write_reg(slice_reg(0, 8 * c + WORD_THRESH_HI), 32'h0);
    irq_count[0] = 0;
    irq_count[1] = 0;

    // Check level, enable and clear
    note("irq: flag, IRQ_STATUS level and IRQ_ENABLE");
    write_reg(slice_reg(0, WORD_THRESH_LO), 32'd1);
    count_once(0);
    #30;
    expect_reg(slice_reg(0, WORD_OVERFLOW), '1, 32'h1, "OVERFLOW after counter 0 reached THRESH");
    expect_reg(REG_IRQ_STATUS, 32'h3F, 32'h1, "IRQ_STATUS with flag 0 of slice 0");
    if (irq !== 1'b0) fail("irq high while IRQ_ENABLE is 0");
    write_reg(REG_IRQ_STATUS, 32'h1);
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS slice bit after writing 1 (level, read-only)");
    write_reg(REG_IRQ_ENABLE, 32'h1);
    wait_irq(1'b1, "after IRQ_ENABLE");
    write_reg(slice_reg(0, WORD_OVERFLOW), 32'h1);
    wait_irq(1'b0, "after clearing the only flag");
    expect_reg(REG_IRQ_STATUS, 32'h3F, 32'h0, "IRQ_STATUS after clearing the flag");

    // Clear one flag as another sets
    note("irq: clearing flag 0 while flag 1 sets, over a sweep of offsets");
    for (int o = 0; o < 40; o += 2) begin
      two_flag_trial(o, d);
      dropped[o] = d;
      if (!d && o > low_offset) low_offset = o;
      if (d && (high_offset < 0 || o < high_offset)) high_offset = o;
    end
    if (high_offset < 0) fail("irq never fell over the sweep, so the clear never came before the set");
    if (low_offset < 0) fail("irq fell in every trial, also when flag 1 set before flag 0 cleared");
    for (int o = 0; o < 40; o += 2) if (!dropped[o] && high_offset >= 0 && o >= high_offset + 4) fail($sformatf("irq held at offset %0d after falling at %0d", o, high_offset));
    for (int o = 0; o < 40; o += 2) if (dropped[o] && low_offset >= 0 && o <= low_offset - 4) fail($sformatf("irq fell at offset %0d though it held at %0d", o, low_offset));
    note($sformatf("irq: held up to offset %0d, fell from offset %0d", low_offset, high_offset));

    // Clear a flag as its counter sets it
    note("irq: clearing flag 0 as counter 0 reaches its threshold");
    for (int o = 0; o < 40; o += 2) begin
      one_flag_trial(o, k, d);
      kept[o] = k;
      if (k && boundary < 0) boundary = o;
    end
    if (boundary < 0) abort_run("flag 0 was never kept over the sweep");
    for (int pass = 0; pass < 4; pass++) begin
      for (int o = (boundary > 4 ? boundary - 4 : 0); o <= boundary + 2; o++) begin
        one_flag_trial(o, k, d);
        if (k && !d) both++;
        if (!k && o >= boundary + 2) fail($sformatf("flag 0 lost at offset %0d though kept from offset %0d", o, boundary));
      end
    end
    note($sformatf("irq: flag kept from offset %0d, %0d trials kept it with irq held", boundary, both));
    if (both == 0) fail("no trial kept the flag with irq held, so a set in the clearing cycle was lost");
    clear_sweep();
    overflow_clear_all();
    snapshot_irq();
  endtask

  // Write CTRL.clear to counter 2 while one event reaches it o cycles later. The counter
  // reads 0 when the increment comes first or in the clearing cycle, and 1 when it comes later.
  task automatic clear_sweep();
    logic [47:0] value;
    int zeros = 0;
    int ones = 0;

    note("irq: CTRL.clear against an increment, over a sweep of offsets");
    write_reg(slice_reg(0, 8 * 2 + WORD_CTRL), counter_ctrl(1'b1, 1'b1, line_of(2), 8'h00, 8'h00));
    for (int pass = 0; pass < 2; pass++) begin
      for (int o = 0; o < 24; o++) begin
        burst(0, 2, 40);
        wait_bursts();
        #20;
        fork
          write_reg(slice_reg(0, 8 * 2 + WORD_CTRL), counter_ctrl(1'b1, 1'b1, line_of(2), 8'h00, 8'h00));
          begin
            wait_ev_cycles(0, o);
            burst(0, 2, 1);
          end
        join
        #25;
        read_counter(0, 2, 1'b0, value);
        if (value == 0) zeros++;
        else if (value == 1) ones++;
        else fail($sformatf("counter 2 reads %0d after CTRL.clear met an event at offset %0d, expected 0 or 1", value, o));
      end
    end
    note($sformatf("irq: the event was cleared in %0d trials and counted in %0d", zeros, ones));
    if (zeros == 0 || ones == 0) fail("irq: the clear sweep did not cross the clearing cycle");
  endtask

  // Run corners

  task automatic corner_sampler();
    logic [15:0] program_words [$];
    longint counts [BINS];

    for (int q = 0; q < QUADRANTS; q++) write_reg(slice_reg(q, WORD_SAMPLER), 32'h1);
    clear_histograms(32'h1);

    // Exercise the tag rules
    note("corners: issue and return on one tag in one cycle, second issue, return on a free tag");
    for (int i = 0; i < 170; i++) program_words.push_back(16'h0000);
    program_words[0] = {1'b1, 2'b00, 5'd3, 8'h00};
    program_words[10] = {1'b1, 2'b00, 5'd3, 1'b1, 2'b00, 5'd3};
    program_words[25] = {8'h00, 1'b1, 2'b00, 5'd3};
    program_words[30] = {1'b1, 2'b00, 5'd4, 1'b1, 2'b00, 5'd4};
    program_words[50] = {8'h00, 1'b1, 2'b00, 5'd4};
    program_words[60] = {1'b1, 2'b00, 5'd5, 8'h00};
    program_words[70] = {1'b1, 2'b00, 5'd5, 8'h00};
    program_words[100] = {8'h00, 1'b1, 2'b00, 5'd5};
    program_words[110] = {8'h00, 1'b1, 2'b00, 5'd6};
    program_words[111] = {8'h00, 1'b1, 2'b00, 5'd3};
    for (int q = 0; q < QUADRANTS; q++) begin
      foreach (program_words[i]) sampler_program[q].push_back(program_words[i]);
    end

    // Add a latency beyond bin 127 at shift 0 in slice 0, whose bins are all read
    sampler_program[0][2] = {1'b1, 2'b00, 5'd7, 8'h00};
    sampler_program[0][165] = {8'h00, 1'b1, 2'b00, 5'd7};
    wait_bursts();
    #300;
    for (int q = 0; q < QUADRANTS; q++) begin
      expect_reg(slice_reg(q, WORD_ORPHANS), '1, 3, $sformatf("slice %0d ORPHANS after the tag cases", q));
      expect_reg(slice_reg(q, WORD_DROPS), '1, 0, $sformatf("slice %0d DROPS after the tag cases", q));
      clear_items();
      add_latency_item(q, 10, 0, 0.02, 1'b1);
      add_latency_item(q, 15, 0, 0.02, 1'b1);
      add_latency_item(q, 20, 0, 0.02, 1'b1);
      add_latency_item(q, 30, 0, 0.02, 1'b1);
      if (q == 0) add_latency_item(q, 163, 0, 0.02, 1'b1);
      read_bins(q, q == 0 ? BINS - 1 : 47, counts);
      match_histogram($sformatf("histogram %0d after the tag cases", q), counts);
    end

    // Hit one bin on consecutive cycles
    note("corners: one histogram bin on consecutive cycles");
    clear_histograms(32'h401);
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int i = 0; i < 20; i++) sampler_program[q].push_back({1'b1, 2'b00, 5'(i + 8), 8'h00});
      for (int i = 0; i < 20; i++) sampler_program[q].push_back(16'h0000);
      for (int i = 0; i < 20; i++) sampler_program[q].push_back({8'h00, 1'b1, 2'b00, 5'(i + 8)});
    end
    wait_bursts();
    #300;
    for (int q = 0; q < QUADRANTS; q++) begin
      read_bins(q, 15, counts);
      if (counts[2] != 20) fail($sformatf("histogram %0d bin 2 counted %0d of 20 samples on consecutive cycles", q, counts[2]));
      for (int b = 0; b < 16; b++) if (b != 2 && counts[b] != 0) fail($sformatf("histogram %0d bin %0d counted %0d, expected 0", q, b, counts[b]));
    end
  endtask

  // Count prof_clk edges from the release of prof_rst_n, which clears the tick counter
  longint prof_release_cycle = 0;

  always @(posedge prof_rst_n) prof_release_cycle = prof_cycle;

  // Issue and return across tick 2^19, where bit 19 of the tick first rises
  localparam int CROSSING_PAIRS = 16;
  localparam int CROSSING_SPACING = 30;
  localparam int CROSSING_LATENCY = 70;

  task automatic corner_tick_crossing();
    longint start_cycle = prof_release_cycle + (longint'(1) << 19) - 300;
    int length = (CROSSING_PAIRS - 1) * CROSSING_SPACING + CROSSING_LATENCY + 1;
    logic [15:0] program_words [$];
    longint counts [BINS];

    note("corners: issue and return across tick 2^19");
    for (int q = 0; q < QUADRANTS; q++) write_reg(slice_reg(q, WORD_SAMPLER), 32'h1);
    clear_histograms(32'h1);

    // Build the pairs, one tag each
    for (int i = 0; i < length; i++) program_words.push_back(16'h0000);
    for (int i = 0; i < CROSSING_PAIRS; i++) begin
      program_words[i * CROSSING_SPACING][15:8] = {1'b1, 2'b00, 5'(i)};
      program_words[i * CROSSING_SPACING + CROSSING_LATENCY][7:0] = {1'b1, 2'b00, 5'(i)};
    end

    // Wait until the tick is 300 short of 2^19, so that the pairs in the middle of the
    // train are issued before it and returned after it
    if (prof_cycle > start_cycle) begin
      fail($sformatf("corners: tick already %0d, past the start of the 2^19 crossing", prof_cycle - prof_release_cycle));
      return;
    end
    note($sformatf("corners: waiting %0d prof_clk cycles for the tick to near 2^19", start_cycle - prof_cycle));

    // Stop the quadrant clocks for most of the wait, which only the tick needs
    ev_running = '0;
    while (prof_cycle < start_cycle - 1000) #(real'(start_cycle - 1000 - prof_cycle) * prof_period);
    ev_running = '1;
    while (prof_cycle < start_cycle) #(real'(start_cycle - prof_cycle) * prof_period);
    for (int q = 0; q < QUADRANTS; q++) begin
      foreach (program_words[i]) sampler_program[q].push_back(program_words[i]);
    end
    wait_bursts();
    #300;

    // Expect every sample near its latency, none saturated
    for (int q = 0; q < QUADRANTS; q++) begin
      expect_reg(slice_reg(q, WORD_DROPS), '1, 0, $sformatf("slice %0d DROPS after the 2^19 crossing", q));
      clear_items();
      for (int i = 0; i < CROSSING_PAIRS; i++) add_latency_item(q, CROSSING_LATENCY, 0, 0.02, 1'b1);
      read_bins(q, BINS - 1, counts);
      match_histogram($sformatf("histogram %0d across tick 2^19", q), counts);
    end
  endtask

  task automatic busy_transfer();
    int waits = 0;
    while (ahb_busy) @(negedge bus_clk);
    ahb_busy = 1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b01;
    ahb_write = 1'b0;
    ahb_addr = REG_ID;
    while (!ahb_readyout) @(negedge bus_clk);
    @(negedge bus_clk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    if (!ahb_readyout || ahb_resp) fail("BUSY transfer did not get a zero-wait OKAY");
    @(posedge bus_clk);
    ahb_busy = 0;
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    ahb_transfer(write, address, 32'h0, size, data, error, aborted);
    if (!error) fail($sformatf("%s at 0x%04h ended OKAY, expected ERROR", what, address));
  endtask

  // Check every register at its reset value
  task automatic corner_reset_values();
    note("corners: reset values of the top and slice registers");
    expect_reg(REG_CTRL, '1, 0, "CTRL at reset");
    expect_reg(REG_INTERVAL, '1, 32'h1000, "INTERVAL at reset");
    expect_reg(REG_EPOCH, '1, 0, "EPOCH at reset");
    expect_reg(REG_SKIPPED, '1, 0, "SKIPPED at reset");
    expect_reg(REG_TRACE_SKIPPED, '1, 0, "TRACE_SKIPPED at reset");
    expect_reg(REG_TRACE_TRUNCATED, '1, 0, "TRACE_TRUNCATED at reset");
    expect_reg(REG_IRQ_STATUS, '1, 0, "IRQ_STATUS at reset");
    expect_reg(REG_IRQ_ENABLE, '1, 0, "IRQ_ENABLE at reset");
    expect_reg(REG_SNAP_COUNT, '1, 0, "SNAP_COUNT at reset");
    expect_reg(REG_DRAIN_TIMEOUT, '1, 32'h400, "DRAIN_TIMEOUT at reset");
    expect_reg(REG_HIST_CTRL, '1, 0, "HIST_CTRL at reset");
    for (int k = 0; k < slots; k++) expect_reg(REG_SNAP_STATUS + 16'(4 * k), '1, 0, $sformatf("SNAP_STATUS[%0d] at reset", k));
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int word = 0; word < 8 * counters; word++) begin
        if (word % 8 != 7) expect_reg(slice_reg(q, word), '1, 0, $sformatf("slice %0d word 0x%02h at reset", q, word));
      end
      for (int word = WORD_OVERFLOW; word <= WORD_LAST_EPOCH; word++) begin
        expect_reg(slice_reg(q, word), '1, word == WORD_INFO ? 32'(counters) : 0, $sformatf("slice %0d word 0x%02h at reset", q, word));
      end
    end
  endtask

  // Write the read-only top registers, which must end in ERROR and change nothing
  task automatic corner_read_only();
    logic [15:0] address [$];
    note("corners: writes to read-only top registers and to SNAP_STATUS beyond SLOTS");
    address = '{REG_ID, REG_EPOCH, REG_SKIPPED, REG_TRACE_SKIPPED, REG_TRACE_TRUNCATED, REG_SNAP_COUNT, REG_SNAP_STATUS,
                REG_SNAP_STATUS + 16'(4 * (slots - 1)), REG_SNAP_STATUS + 16'(4 * slots), REG_SNAP_STATUS + 16'h0FC};
    foreach (address[i]) begin
      logic [31:0] unused;
      bit error;
      bit aborted;
      ahb_transfer(1'b1, address[i], 32'hFFFF_FFFF, 3'd2, unused, error, aborted);
      if (!error) fail($sformatf("write to read-only 0x%04h ended OKAY", address[i]));
    end
    expect_reg(REG_ID, '1, ID_BASE | 32'(counters), "ID after a write");
    expect_reg(REG_EPOCH, '1, 0, "EPOCH after a write");
    expect_reg(REG_SKIPPED, '1, 0, "SKIPPED after a write");
    expect_reg(REG_TRACE_SKIPPED, '1, 0, "TRACE_SKIPPED after a write");
    expect_reg(REG_TRACE_TRUNCATED, '1, 0, "TRACE_TRUNCATED after a write");
    expect_reg(REG_SNAP_COUNT, '1, 0, "SNAP_COUNT after a write");
    expect_reg(REG_SNAP_STATUS, '1, 0, "SNAP_STATUS[0] after a write");
    expect_reg(REG_SNAP_STATUS + 16'(4 * (slots - 1)), '1, 0, "last SNAP_STATUS after a write");
  endtask

  // Expected contents of slice word w after corner_slice_windows has set it up
  logic [31:0] window_orphans [QUADRANTS];

  // Orphan returns of each slice, enough to set ORPHANS bit 12
  function automatic int window_orphan_count(int q);
    return 4096 + 37 * q + 1;
  endfunction

  function automatic logic [31:0] window_word(int q, int word);
    int c = word / 8;
    logic [47:0] shadow = 48'(3 + c + 5 * q);
    logic [47:0] value = shadow + 48'(1 + 2 * c);
    if (word < 8 * counters) begin
      case (word % 8)
        0: return counter_ctrl(1'b0, 1'b0, line_of(c), 8'(17 * c + q), 8'(29 * c + 3));
        1: return {8'h5A, 8'(q), 8'(c), 8'hC3};
        2: return {16'h0, 8'(q + 1), 8'(c + 7)};
        3: return value[31:0];
        4: return {16'h0, value[47:32]};
        5: return shadow[31:0];
        6: return {16'h0, shadow[47:32]};
        default: return 0;
      endcase
    end
    case (word)
      WORD_SAMPLER: return 32'h1;
      WORD_ORPHANS: return window_orphans[q] + 32'(window_orphan_count(q));
      WORD_INFO: return 32'(counters);
      WORD_LAST_EPOCH: return 32'h1;
      default: return 0;
    endcase
  endfunction

  function automatic bit window_empty(int word);
    return word < 8 * counters ? word % 8 == 7 : (word < WORD_OVERFLOW || word > WORD_LAST_EPOCH);
  endfunction

  task automatic check_slice_windows(bit registers_only, string what);
    logic [31:0] data;
    int mismatches = 0;
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int word = 0; word < 256; word++) begin
        if (registers_only && window_empty(word) && word % 16 != 15) continue;
        read_reg(slice_reg(q, word), data);
        if (data != window_word(q, word)) begin
          mismatches++;
          if (mismatches <= 10) fail($sformatf("%s: slice %0d word 0x%02h reads 0x%08h, expected 0x%08h", what, q, word, data, window_word(q, word)));
        end
      end
    end
  endtask

  // Give every slice register its own value, then read each slice's whole window
  task automatic corner_slice_windows();
    int index;
    logic [31:0] data;

    note("corners: every word of every slice window");
    for (int q = 0; q < QUADRANTS; q++) read_reg(slice_reg(q, WORD_ORPHANS), window_orphans[q]);
    for (int q = 0; q < QUADRANTS; q++) configure_counters(q, 1'b1);
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < counters; c++) burst(q, c, 3 + c + 5 * q);
    end
    wait_bursts();
    #30;
    write_reg(REG_INTERVAL, 32'd200);
    write_reg(REG_CTRL, CTRL_RUN);
    index = 0;
    do begin
      read_reg(REG_SNAP_COUNT, data);
      index++;
    end while (data == 0 && index < 100);
    write_reg(REG_CTRL, 0);
    if (data != 1) fail($sformatf("corners: SNAP_COUNT %0d after the window snapshot", data));
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < counters; c++) burst(q, c, 1 + 2 * c);
    end
    wait_bursts();
    #30;
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < counters; c++) begin
        for (int k = 0; k < 3; k++) write_reg(slice_reg(q, 8 * c + k), window_word(q, 8 * c + k));
      end
      write_reg(slice_reg(q, WORD_SAMPLER), 32'h1);
      for (int k = 0; k < window_orphan_count(q); k++) sampler_program[q].push_back({8'h00, 1'b1, 2'b00, 5'(20 + k % 8)});
    end
    wait_bursts();
    #50;
    check_slice_windows(1'b0, "window");

    // Words without a register ignore writes
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int word = 0; word < 256; word++) if (window_empty(word)) write_reg(slice_reg(q, word), 32'hFFFF_FFFF);
    end
    check_slice_windows(1'b1, "window after writes to empty words");
    for (int q = 0; q < QUADRANTS; q++) write_reg(slice_reg(q, WORD_SAMPLER), 32'h0);
  endtask

  task automatic corner_bus();
    logic [31:0] first;
    logic [31:0] second;

    note("corners: bus errors, BUSY, empty slice words, read without side effects");
    expect_error(1'b0, REG_ID, 3'd1, "halfword read");
    expect_error(1'b0, REG_ID + 16'h2, 3'd2, "misaligned read");
    expect_error(1'b0, 16'h0400, 3'd2, "read of an unmapped address");
    expect_error(1'b0, 16'h4000, 3'd2, "read of an unmapped address");
    expect_error(1'b0, 16'hE000, 3'd2, "read of an unmapped address");
    expect_error(1'b1, bank_word(3, 5), 3'd2, "write to a snapshot bank");
    expect_error(1'b1, bin_word(1, 7), 3'd2, "write to a histogram");
    busy_transfer();
    expect_reg(slice_reg(1, 8 * 2 + 7), '1, 0, "slice 1 word 8c+7");
    write_reg(slice_reg(1, 8 * 2 + 7), 32'hFFFF_FFFF);
    expect_reg(slice_reg(1, 8 * 2 + 7), '1, 0, "slice 1 word 8c+7 after a write");
    expect_reg(slice_reg(1, 8 * counters + WORD_CTRL), '1, 0, "slice 1 CTRL of counter C");
    expect_reg(slice_reg(1, 8'hFF), '1, 0, "slice 1 word 0xFF");
    expect_reg(slice_reg(2, WORD_INFO), '1, 32'(counters), "slice 2 INFO");
    read_reg(REG_IRQ_STATUS, first);
    read_reg(REG_IRQ_STATUS, second);
    if (first != second) fail("IRQ_STATUS changed between two reads");
  endtask

  // Read bank words while the writer drains and the reader sends, and match each with the
  // record of the same epoch and ID on the trace link. The interval is a full drain and 16
  // cycles, so the writer fills one snapshot while the reader sends the one before, and the
  // reads go round the eight banks to meet both of them on one bank.
  task automatic corner_bank_readout();
    int interval = 4 * counters + 16;
    int first;
    int index;
    logic [31:0] data;
    logic [63:0] record;
    logic [63:0] read_records [$];
    logic [15:0] key;
    logic [47:0] sent [int];
    int slot;
    int bank;
    int s;
    int c;
    int epoch;

    note("corners: AHB readout against bank writes and the trace reader");
    for (int q = 0; q < QUADRANTS; q++) configure_counters(q, 1'b1);
    for (int q = 0; q < QUADRANTS; q++) steady[q] = 1'b1;
    write_reg(REG_INTERVAL, interval);
    write_reg(REG_DRAIN_TIMEOUT, 32'd200);
    write_reg(REG_CTRL, CTRL_TRACE);
    first = segment_epoch.size();
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
    wait_snapshot(first, slots + 1, snapshot_records, real'(slots + 8) * real'(interval) * 2.0, index);
    if (index < 0) abort_run("corners: snapshots stopped");
    for (int n = 0; n < 120; n++) begin
      read_reg(REG_EPOCH, data);
      epoch = int'(data[8:0]);
      slot = (epoch - 1 - n % 2 + slots) % slots;
      bank = n % 8;
      s = bank / 2;
      c = 2 * $urandom_range((counters - 1 - bank % 2) / 2, 0) + bank % 2;
      read_wide(bank_word(bank, slot * stride + c / 2), record);
      read_records.push_back(record);
      if (record_slice(record) != s || record_counter(record) != c) fail($sformatf("bank word of slice %0d counter %0d holds %s", s, c, record_text(record)));
      if ((record_epoch(record) - 1) % slots != slot) fail($sformatf("bank slot %0d holds %s", slot, record_text(record)));
    end
    write_reg(REG_CTRL, CTRL_TRACE);
    wait_drain_idle();
    #(real'(3 * interval) * prof_period);
    for (int i = first; i < segment_epoch.size(); i++) void'(check_snapshot(i, 1'b0, 1'b0, $sformatf("corners readout epoch %0d", segment_epoch[i])));
    foreach (trace_record[i]) begin
      key = trace_record[i][63:48];
      sent[int'(key)] = record_value(trace_record[i]);
    end
    foreach (read_records[i]) begin
      key = read_records[i][63:48];
      if (!sent.exists(int'(key))) fail($sformatf("AHB read %s, which the trace link never carried", record_text(read_records[i])));
      else if (sent[int'(key)] != record_value(read_records[i])) begin
        fail($sformatf("AHB read %s, the trace link carried value %0d", record_text(read_records[i]), sent[int'(key)]));
      end
    end
    note($sformatf("corners: %0d bank reads matched the trace link", read_records.size()));
    corner_quiet_readout(sent);

    // Restart the snapshots for the absent-slice cases
    write_reg(REG_INTERVAL, 4 * counters + 40);
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
  endtask

  // Read the two newest snapshots with the timer stopped, CTRL.trace clear and the link
  // empty, so that only the AHB read itself keeps the bank clocks running. Each half is
  // read once and must equal the record that the trace link carried.
  task automatic corner_quiet_readout(input logic [47:0] sent [int]);
    logic [31:0] data;
    logic [63:0] record;
    logic [15:0] key;
    int newest;
    int slot;
    int reads = 0;

    note("corners: bank readout with the timer stopped, CTRL.trace clear and the link empty");
    write_reg(REG_CTRL, 0);
    #(20.0 * prof_period);
    if (trace_valid) fail("corners: trace_valid high after CTRL.trace was cleared with trace_ready high");
    read_reg(REG_EPOCH, data);
    newest = int'(data[8:0]);
    for (int k = 0; k < 2; k++) begin
      slot = (newest - 1 - k + slots) % slots;
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < counters; c++) begin
          read_record(s, c, slot, record);
          reads++;
          key = record[63:48];
          if (record_epoch(record) != (newest - k + 512) % 512 || record_slice(record) != s || record_counter(record) != c) begin
            fail($sformatf("quiet bank read of slot %0d slice %0d counter %0d gave %s", slot, s, c, record_text(record)));
          end else if (!sent.exists(int'(key))) begin
            fail($sformatf("quiet bank read gave %s, which the trace link never carried", record_text(record)));
          end else if (sent[int'(key)] != record_value(record)) begin
            fail($sformatf("quiet bank read gave %s, the trace link carried value %0d", record_text(record), sent[int'(key)]));
          end
        end
      end
    end
    note($sformatf("corners: %0d quiet bank reads matched the trace link", reads));
  endtask

  // Access slices held in reset or stopped
  task automatic corner_absent_slices();
    logic [31:0] data;
    bit error;
    int first;
    int index;
    int present;
    int epoch;
    real start;

    note("corners: AHB access to a slice held in reset");
    ev_reset_time[2].push_back($realtime);
    ev_rst_n[2] = 1'b0;
    #30;
    for (int k = 0; k < 2; k++) begin
      start = $realtime;
      if (k == 0) bus_read(slice_reg(2, WORD_INFO), data, error);
      else bus_write(slice_reg(2, WORD_THRESH_LO), 32'h55, error);
      if (!error) fail("access to a slice in reset ended OKAY");
      if ($realtime - start > 80.0) fail($sformatf("access to a slice in reset took %0.1f ns", $realtime - start));
    end
    first = segment_epoch.size();
    read_reg(REG_EPOCH, data);
    epoch = int'(data[8:0]) + 2;
    wait_snapshot(first, epoch % 512, 3 * counters, 20000.0, index);
    if (index >= 0) begin
      present = check_snapshot(index, 1'b1, 1'b0, "corners slice 2 in reset", 4'b1011);
      if (present != 4'b1011) fail($sformatf("with slice 2 in reset the link sent slices 0x%0h", present));
      #(real'(2 * counters) * prof_period);
      expect_reg(REG_SNAP_STATUS + 16'(4 * ((epoch - 1) % slots)), STATUS_FIELDS, status_word(epoch, 4'b0100), "SNAP_STATUS with slice 2 in reset");
    end
    expect_reg(REG_IRQ_STATUS, 32'h4, 32'h0, "IRQ_STATUS slice 2 bit while in reset");
    ev_rst_n[2] = 1'b1;
    start = $realtime;
    @(negedge bus_clk);
    first_access(slice_reg(2, WORD_INFO), counters, start, "slice 2 after its reset");

    note("corners: AHB access to a slice whose ev_clk is stopped");
    ev_running[3] = 1'b0;
    #10;
    for (int k = 0; k < 2; k++) begin
      start = $realtime;
      bus_read(slice_reg(3, WORD_INFO), data, error);
      if (!error) fail("access to a slice with ev_clk stopped ended OKAY");
      note($sformatf("corners: access %0d to the stopped slice ended after %0.1f ns", k, $realtime - start));

      // Bound the error by the slice's 64 cycles, twice for an access that waits on the
      // previous handshake, plus the bridge
      if ($realtime - start > 128.0 * prof_period + 40.0) fail($sformatf("access to a stopped slice took %0.1f ns", $realtime - start));
    end
    first = segment_epoch.size();
    read_reg(REG_EPOCH, data);
    epoch = int'(data[8:0]) + 2;
    for (int n = 0; n < 2; n++) begin
      wait_snapshot(first, (epoch + n) % 512, 3 * counters, 20000.0, index);
      if (index < 0) break;
      present = check_snapshot(index, 1'b1, 1'b0, "corners ev_clk3 stopped", 4'b1011);
      if (present != 4'b0111) fail($sformatf("with ev_clk3 stopped the link sent slices 0x%0h", present));
    end
    #(real'(2 * counters) * prof_period);
    expect_reg(REG_SNAP_STATUS + 16'(4 * ((epoch - 1) % slots)), STATUS_FIELDS, status_word(epoch, 4'b1000), "SNAP_STATUS with ev_clk3 stopped");
    ev_running[3] = 1'b1;
    #200;
    first_access(slice_reg(3, WORD_INFO), counters, $realtime, "slice 3 after its ev_clk restarted");
    first = segment_epoch.size();
    read_reg(REG_EPOCH, data);
    epoch = int'(data[8:0]) + 2;
    wait_snapshot(first, epoch % 512, snapshot_records, 20000.0, index);
    if (index >= 0) begin
      present = check_snapshot(index, 1'b1, 1'b0, "corners ev_clk3 restarted", 4'b1011);
      if (present != 4'hF) fail($sformatf("after ev_clk3 restarted the link sent slices 0x%0h", present));
    end
    write_reg(REG_CTRL, CTRL_TRACE);
  endtask

  // Time a slice access against a top register read and the slice's 64-cycle bound
  task automatic corner_slice_timing();
    logic [31:0] data;
    bit error;
    real start;
    real top_ns;
    real took;
    int slices [3] = '{1, 2, 3};

    start = $realtime;
    read_reg(REG_ID, data);
    top_ns = $realtime - start;
    note($sformatf("corners: a top register read takes %0.1f ns", top_ns));

    foreach (slices[i]) begin
      int q = slices[i];

      // Expect the error at once while the ev_clk domain is in reset
      note($sformatf("corners: access timing of slice %0d held in reset", q));
      ev_reset_time[q].push_back($realtime);
      ev_rst_n[q] = 1'b0;
      #30;
      for (int k = 0; k < 4; k++) begin
        start = $realtime;
        if (k % 2 == 0) bus_read(slice_reg(q, WORD_INFO), data, error);
        else bus_write(slice_reg(q, 8 + WORD_THRESH_LO), 32'h33, error);
        took = $realtime - start;
        note($sformatf("corners: access %0d to slice %0d in reset ended after %0.1f ns", k, q, took));
        if (!error) fail($sformatf("access %0d to slice %0d in reset ended OKAY", k, q));
        if (took > top_ns + 16.0 * prof_period) begin
          fail($sformatf("access %0d to slice %0d in reset took %0.1f ns, a top read %0.1f ns", k, q, took, top_ns));
        end
        #(real'(k) * 3.0 * prof_period);
      end
      ev_rst_n[q] = 1'b1;
      start = $realtime;
      @(negedge bus_clk);
      first_access(slice_reg(q, WORD_INFO), counters, start, $sformatf("slice %0d after its reset", q));

      // Reset the ev_clk domain under an access that waits on a stopped ev_clk. The
      // next access after the restart must be answered normally.
      note($sformatf("corners: slice %0d reset under a waiting access", q));
      ev_running[q] = 1'b0;
      #10;
      fork
        bus_read(slice_reg(q, WORD_INFO), data, error);
        begin
          #20;
          ev_reset_time[q].push_back($realtime);
          ev_rst_n[q] = 1'b0;
        end
      join
      if (!error) fail($sformatf("access to slice %0d reset while it waited ended OKAY", q));
      ev_running[q] = 1'b1;
      #100;
      ev_rst_n[q] = 1'b1;
      #200;
      bus_read(slice_reg(q, WORD_INFO), data, error);
      if (error || data != counters) fail($sformatf("slice %0d INFO reads 0x%08h, error %0d, after a reset under an access", q, data, error));

      // Expect the error only after 64 prof_clk cycles with ev_clk stopped
      note($sformatf("corners: access timing of slice %0d with ev_clk stopped", q));
      write_reg(slice_reg(q, 8 * 3 + WORD_THRESH_LO), 32'h0000_0A50 + 32'(q));
      ev_running[q] = 1'b0;
      #10;
      for (int k = 0; k < 2; k++) begin
        start = $realtime;
        bus_read(slice_reg(q, WORD_INFO), data, error);
        took = $realtime - start;
        note($sformatf("corners: access %0d to slice %0d with ev_clk stopped ended after %0.1f ns", k, q, took));
        if (!error) fail($sformatf("access to slice %0d with ev_clk stopped ended OKAY", q));
        if (took < 64.0 * prof_period) fail($sformatf("access to slice %0d with ev_clk stopped ended after %0.1f ns, before 64 prof_clk cycles", q, took));
      end

      // Restart ev_clk under a read of another register. The read must not take the
      // expired read's answer.
      fork
        bus_read(slice_reg(q, 8 * 3 + WORD_THRESH_LO), data, error);
        begin
          #5;
          ev_running[q] = 1'b1;
        end
      join
      note($sformatf("corners: read of slice %0d as ev_clk restarted gave 0x%08h, error %0d", q, data, error));
      if (!error && data != 32'h0000_0A50 + 32'(q)) fail($sformatf("THRESH_LO of slice %0d counter 3 reads 0x%08h as ev_clk restarts", q, data));
      #200;
      first_access(slice_reg(q, WORD_INFO), counters, $realtime, $sformatf("slice %0d after its ev_clk restarted", q));
    end
  endtask

  // Stop each quadrant's ev_clk for its own time with requests around the stop. Tags 3 and
  // 1 are issued 24 and 12 edges before the first edge after the restart and returned on
  // edges 2 and 1 after it. Tags 2 and 4 are issued on edges 1 and 2 and returned 40 and 56
  // cycles later. Every sample must be within one tick of the time between its edges.
  task automatic sampler_restart_round(input string what, input real stop_ns [QUADRANTS], input int shift);
    longint counts [BINS];
    logic [31:0] data;
    longint issue_edge;
    real ticks [QUADRANTS][4];
    logic [15:0] stop_words [$];
    logic [15:0] restart_words [$];

    note($sformatf("corners: requests on the first two edges after ev_clk stops of %0s", what));
    clear_histograms(32'h1 | (32'(shift) << 8));
    clear_request_log();
    request_log_on = 1'b1;
    for (int i = 0; i < 25; i++) stop_words.push_back(16'h0000);
    stop_words[0] = {1'b1, 2'b00, 5'd3, 8'h00};
    stop_words[12] = {1'b1, 2'b00, 5'd1, 8'h00};
    stop_words[24] = {1'b1, 2'b00, 5'd2, 1'b1, 2'b00, 5'd1};
    for (int i = 0; i < 57; i++) restart_words.push_back(16'h0000);
    restart_words[0] = {1'b1, 2'b00, 5'd4, 1'b1, 2'b00, 5'd3};
    restart_words[39] = {8'h00, 1'b1, 2'b00, 5'd2};
    restart_words[56] = {8'h00, 1'b1, 2'b00, 5'd4};

    // Stop after the word of the restart edge, and restart at the clock's own period
    for (int q = 0; q < QUADRANTS; q++) begin
      stop_after_program[q] = 1'b1;
      foreach (stop_words[i]) sampler_program[q].push_back(stop_words[i]);
    end
    fork
      restart_after_stop(0, stop_ns[0], restart_words);
      restart_after_stop(1, stop_ns[1], restart_words);
      restart_after_stop(2, stop_ns[2], restart_words);
      restart_after_stop(3, stop_ns[3], restart_words);
    join
    wait_bursts();
    request_log_on = 1'b0;
    #300;

    for (int q = 0; q < QUADRANTS; q++) begin
      for (int t = 1; t <= 4; t++) logged_ticks(q, t, ticks[q][t - 1], issue_edge);
    end
    // Read only the bins of the four windows. The slice made four samples, so a sample
    // that misses its window leaves it empty.
    for (int q = 0; q < QUADRANTS; q++) begin
      clear_items();
      for (int t = 0; t < 4; t++) add_ticks_item(ticks[q][t], shift, 1'b1);
      for (int b = 0; b < BINS; b++) counts[b] = 0;
      for (int b = 0; b < BINS; b++) begin
        foreach (item_low[i]) begin
          if (b >= item_low[i] && b <= item_high[i]) begin
            read_reg(bin_word(q, b), data);
            counts[b] = longint'(data);
            break;
          end
        end
      end
      match_histogram($sformatf("histogram %0d after a stop of %0.1f ns", q, stop_ns[q]), counts);
      note($sformatf("corners: histogram %0d counted bins%0s of the windows for latencies of %0.2f, %0.2f, %0.2f and %0.2f ticks", q, counted_bins(counts),
                     ticks[q][0], ticks[q][1], ticks[q][2], ticks[q][3]));
    end
  endtask

  function automatic string counted_bins(longint counts [BINS]);
    string text = "";
    for (int b = 0; b < BINS; b++) begin
      if (counts[b] == 1) text = {text, $sformatf(" %0d", b)};
      else if (counts[b] > 1) text = {text, $sformatf(" %0d (%0d times)", b, counts[b])};
    end
    return text;
  endfunction

  task automatic restart_after_stop(input int q, input real stop_ns, input logic [15:0] words [$]);
    wait (!ev_running[q]);
    #(stop_ns);
    foreach (words[i]) sampler_program[q].push_back(words[i]);
    ev_running[q] = 1'b1;
  endtask

  task automatic corner_sampler_restart();
    real stop_ns [QUADRANTS];

    for (int q = 0; q < QUADRANTS; q++) write_reg(slice_reg(q, WORD_SAMPLER), 32'h1);
    stop_ns = '{23.3, 47.9, 71.4, 96.2};
    sampler_restart_round("23 to 96 ns", stop_ns, 0);
    stop_ns = '{88.1, 20.6, 59.7, 34.2};
    sampler_restart_round("21 to 88 ns", stop_ns, 0);
    stop_ns = '{2487.3, 415.8, 1592.4, 951.1};
    sampler_restart_round("416 ns to 2.49 us at HIST_CTRL.shift 5", stop_ns, 5);
    for (int q = 0; q < QUADRANTS; q++) write_reg(slice_reg(q, WORD_SAMPLER), 32'h0);
  endtask

  task automatic test_corners();
    corner_reset_values();
    corner_read_only();
    corner_bus();
    corner_sampler();
    corner_slice_windows();
    corner_bank_readout();
    corner_absent_slices();
    corner_slice_timing();
    corner_sampler_restart();
    corner_tick_crossing();
  endtask

  // Run epoch

  // Time the first snapshot from setting CTRL.run, once from a fresh start and once after
  // the timer ran for 400 of its 600 cycles and was stopped
  task automatic timer_hold_check();
    int first;
    int index;
    real start;
    real latency;
    real again;

    note("epoch: interval timer held while CTRL.run is clear");
    write_reg(REG_INTERVAL, 32'd600);
    write_reg(REG_CTRL, CTRL_TRACE);
    first = segment_epoch.size();
    start = $realtime;
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
    wait_next_snapshot(first, 2000.0, index);
    write_reg(REG_CTRL, CTRL_TRACE);
    wait_drain_idle();
    if (index < 0) return;
    latency = trace_time[segment_first[index]] - start;

    // Run for 400 cycles, stop for 300, and run again
    first = segment_epoch.size();
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
    #(400.0 * prof_period);
    write_reg(REG_CTRL, CTRL_TRACE);
    #(300.0 * prof_period);
    if (segment_epoch.size() != first) fail("epoch: a snapshot came while the timer was stopped before its interval ended");
    start = $realtime;
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
    wait_next_snapshot(first, 2000.0, index);
    write_reg(REG_CTRL, CTRL_TRACE);
    wait_drain_idle();
    if (index < 0) return;
    again = trace_time[segment_first[index]] - start;
    note($sformatf("epoch: first record %0.1f ns after CTRL.run from a fresh start, %0.1f ns after a restart", latency, again));
    if (again < latency - 15.0 || again > latency + 15.0) fail("epoch: the interval timer did not restart from its start after CTRL.run was cleared");
  endtask

  // Poll EPOCH until it moves past the given epoch, and return the start of the read that
  // first showed the new one. The change lies within one read of that time.
  task automatic wait_epoch_change(input int old_epoch, input real timeout_ns, output int epoch, output real change);
    logic [31:0] data;
    real limit = $realtime + timeout_ns;
    real read_start = $realtime;
    epoch = old_epoch;
    while (epoch == old_epoch && $realtime < limit) begin
      read_start = $realtime;
      read_reg(REG_EPOCH, data);
      epoch = int'(data[8:0]);
    end
    change = read_start;
    if (epoch == old_epoch) begin
      fail($sformatf("epoch: EPOCH stayed at %0d for %0.0f ns", old_epoch, timeout_ns));
      epoch = -1;
    end
  endtask

  // Stop ev_clk0 so that slice 0 misses epoch E, and start it again 40 cycles before
  // E + 1, after the drain of E has timed out. Slice 0 then drains E late, and the top
  // must discard those records and take E + 1 whole from every slice.
  task automatic late_drain_check();
    int interval = 200;
    int first;
    int index;
    int present;
    int epoch;
    int late_epoch;
    int next_epoch;
    real change;
    logic [31:0] data;

    note("epoch: slice 0 drains a missed epoch after the top timed it out");
    wait_drain_idle();
    read_reg(REG_EPOCH, data);
    epoch = int'(data[8:0]);
    write_reg(REG_INTERVAL, interval);
    write_reg(REG_DRAIN_TIMEOUT, 128);
    first = segment_epoch.size();
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);

    // Stop ev_clk0 after one capture
    wait_epoch_change(epoch, 3.0 * real'(interval) * prof_period, epoch, change);
    if (epoch < 0) return;
    #(100.0 * prof_period - ($realtime - change));
    ev_running[0] = 1'b0;
    wait_epoch_change(epoch, 2.0 * real'(interval) * prof_period, late_epoch, change);
    if (late_epoch < 0) return;

    // Restart it 40 cycles before the next epoch
    #(real'(interval - 40) * prof_period - ($realtime - change));
    ev_running[0] = 1'b1;
    note($sformatf("epoch: ev_clk0 restarted %0.1f ns after EPOCH showed %0d", $realtime - change, late_epoch));
    wait_epoch_change(late_epoch, 2.0 * real'(interval) * prof_period, next_epoch, change);
    if (next_epoch < 0) return;

    // Expect E without slice 0 and E + 1 whole
    wait_snapshot(first, late_epoch, 3 * counters, 10.0, index);
    if (index >= 0) begin
      present = check_snapshot(index, 1'b0, 1'b0, $sformatf("epoch %0d with ev_clk0 stopped", late_epoch));
      if (present != 4'b1110) fail($sformatf("epoch %0d with ev_clk0 stopped sent slices 0x%0h", late_epoch, present));
    end
    wait_snapshot(first, next_epoch, snapshot_records, 4.0 * real'(interval), index);
    if (index >= 0) begin
      present = check_snapshot(index, 1'b0, 1'b0, $sformatf("epoch %0d after a late drain", next_epoch));
      if (present != 4'hF) fail($sformatf("epoch %0d after a late drain sent slices 0x%0h", next_epoch, present));
    end

    // Stop the timer and read the status of both
    write_reg(REG_CTRL, CTRL_TRACE);
    wait_drain_idle();
    expect_reg(REG_SNAP_STATUS + 16'(4 * ((late_epoch - 1) % slots)), STATUS_FIELDS, status_word(late_epoch, 4'b0001),
               $sformatf("SNAP_STATUS of epoch %0d with ev_clk0 stopped", late_epoch));
    expect_reg(REG_SNAP_STATUS + 16'(4 * ((next_epoch - 1) % slots)), STATUS_FIELDS, status_word(next_epoch, 4'b0000),
               $sformatf("SNAP_STATUS of epoch %0d after a late drain", next_epoch));
  endtask

  // Stop every ev_clk after its slice has drained epoch n, and restart each about a
  // nanosecond before or after the change to n + 2. With every slice stopped, the drain of
  // n + 1 ends exactly DRAIN_TIMEOUT cycles after its change, which irq shows, and n + 2
  // follows INTERVAL cycles after n + 1. A slice that sees n + 2 on its first edges must
  // deliver each of its records once, within DRAIN_TIMEOUT.
  task automatic restart_near_change_check();
    int interval = 400;
    int timeout = 128;
    int windows = 15;
    int epoch;
    int first;
    int rises;
    int missed = 0;
    real change;
    real half;
    real offset;
    real restart_offset [QUADRANTS];
    string what;
    longint grid;
    longint next_change;
    longint last_edge;
    logic [31:0] data;

    note($sformatf("epoch: every ev_clk stopped across a drain and restarted near the next epoch change, %0d restarts", windows * 4));
    wait_drain_idle();
    write_reg(REG_INTERVAL, interval);
    write_reg(REG_DRAIN_TIMEOUT, timeout);
    write_reg(REG_IRQ_ENABLE, 32'h40);
    read_reg(REG_EPOCH, data);
    epoch = int'(data[8:0]);
    first = segment_epoch.size();
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
    wait_epoch_change(epoch, 2.0 * real'(interval) * prof_period, epoch, change);
    if (epoch < 0) return;

    for (int window = 0; window <= windows; window++) begin
      // Stop every slice once it has drained epoch n, then check n if the restarts were for it
      if ($realtime < change + 150.0 * prof_period) #(change + 150.0 * prof_period - $realtime);
      if (window == windows) begin
        check_restart_snapshot(first, epoch, change, what, missed);
        break;
      end
      ev_running = '0;
      write_reg(REG_IRQ_STATUS, 32'h40);
      rises = irq_rise_edge.size();
      if (window > 0) check_restart_snapshot(first, epoch, change, what, missed);
      while (irq_rise_edge.size() == rises && $realtime < change + real'(interval + 2 * timeout) * prof_period) @(negedge link_clk);
      if (irq_rise_edge.size() == rises) begin
        fail($sformatf("epoch: no snapshot completed after epoch %0d with every slice stopped", (epoch + 1) % 512));
        ev_running = '1;
        return;
      end

      // Date the change to n + 2 from the timed-out drain, and restart each clock on a rising
      // edge of its own grid near its offset
      next_change = irq_rise_edge[rises] - 1 - timeout + interval;
      change = prof_edge_time + real'(next_change - prof_cycle) * prof_period;
      for (int q = 0; q < QUADRANTS; q++) begin
        offset = -2.0 + 4.0 * ((real'(4 * window + q) * 0.618034) - $floor(real'(4 * window + q) * 0.618034));
        half = ev_period[q] / 2.0;
        last_edge = ev_edge_count[q] - 1;
        grid = longint'($floor((change + offset - ev_edge_time(q, last_edge)) / half + 0.5));
        restart_offset[q] = ev_edge_time(q, last_edge) + real'(grid) * half - change;
      end
      fork
        restart_at(0, change + restart_offset[0] - ev_period[0] / 4.0);
        restart_at(1, change + restart_offset[1] - ev_period[1] / 4.0);
        restart_at(2, change + restart_offset[2] - ev_period[2] / 4.0);
        restart_at(3, change + restart_offset[3] - ev_period[3] / 4.0);
      join
      epoch = (epoch + 2) % 512;
      what = $sformatf("epoch %0d after restarts at %0.2f, %0.2f, %0.2f and %0.2f ns from its change", epoch, restart_offset[0],
                       restart_offset[1], restart_offset[2], restart_offset[3]);
    end
    write_reg(REG_CTRL, CTRL_TRACE);
    wait_drain_idle();
    write_reg(REG_IRQ_ENABLE, 32'h0);
    write_reg(REG_IRQ_STATUS, 32'h40);
    note($sformatf("epoch: %0d of %0d snapshots after the restarts lacked a slice", missed, windows));
  endtask

  // Expect the snapshot of an epoch whole from every slice, once the reader has had time to
  // send it after the drain timeout
  task automatic check_restart_snapshot(input int first, input int epoch, input real change, input string what, inout int missed);
    int index = -1;
    int present;
    if ($realtime < change + real'(4 * snapshot_records + 200) * prof_period) #(change + real'(4 * snapshot_records + 200) * prof_period - $realtime);
    for (int i = first; i < segment_epoch.size(); i++) if (segment_epoch[i] == epoch) index = i;
    if (index < 0) begin
      missed++;
      fail($sformatf("%s: no record of it on the trace link", what));
    end else begin
      present = check_snapshot(index, 1'b1, 1'b0, what, 4'b1101);
      if (present != 4'hF) begin
        missed++;
        fail($sformatf("%s: slices 0x%0h sent", what, present));
      end else begin
        note(what);
      end
    end
    expect_reg(REG_SNAP_STATUS + 16'(4 * ((epoch - 1) % slots)), STATUS_FIELDS, status_word(epoch, 4'b0000), $sformatf("SNAP_STATUS of %s", what));
  endtask

  task automatic restart_at(input int q, input real time_ns);
    #(time_ns - $realtime);
    ev_running[q] = 1'b1;
  endtask

  task automatic test_epoch();
    int interval = 300;
    real run_time;
    real change;
    int first;
    int index;
    int present;
    int epoch;
    int epoch_before;
    int ones;
    bit sent;
    logic [31:0] data;
    logic [47:0] last_value [4][MAX_COUNTERS];
    logic [47:0] value;
    logic [63:0] record;

    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < MAX_COUNTERS; c++) last_value[s][c] = '0;
    end
    resets_interval = interval;
    resets_timeout = 100;
    for (int q = 0; q < QUADRANTS; q++) configure_counters(q, 1'b1);
    for (int q = 0; q < QUADRANTS; q++) steady[q] = 1'b1;
    write_reg(REG_INTERVAL, interval);
    write_reg(REG_DRAIN_TIMEOUT, resets_timeout);
    write_reg(REG_CTRL, CTRL_TRACE);
    first = segment_epoch.size();
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
    run_time = $realtime;

    // Pulse ev_rst1_n during drains
    note("epoch: ev_rst1_n pulses across the drain of a snapshot");
    for (int t = 0; t < 10; t++) begin
      epoch = 2 + 2 * t;
      change = run_time + real'(epoch * interval) * prof_period;
      if (change + real'(t * 10) > $realtime) #(change + real'(t * 10) - $realtime);
      pulse_ev_reset(1, 20.0);
      first_access(slice_reg(1, WORD_LAST_EPOCH), 0, $realtime, "slice 1 LAST_EPOCH after ev_rst1_n");
      program_slice(1);
      wait_snapshot(first, epoch + 1, snapshot_records, 4.0 * interval, index);
      wait_snapshot(first, epoch, 3 * counters, 10.0, index);
      if (index < 0) continue;
      present = check_snapshot(index, 1'b1, 1'b0, $sformatf("epoch %0d", epoch), 4'b1101);
      sent = present[1];
      if ((present & 4'b1101) != 4'b1101) fail($sformatf("epoch %0d: ev_rst1_n disturbed the other slices (sent 0x%0h)", epoch, present));
      ones = 0;
      for (int k = 0; k < segment_length[index]; k++) begin
        if (record_slice(trace_record[segment_first[index] + k]) == 1 && record_value(trace_record[segment_first[index] + k]) != 0) ones++;
      end
      if (present[1] && ones == 0) fail($sformatf("epoch %0d: slice 1 sent a capture of cleared counters", epoch));
      expect_reg(REG_SNAP_STATUS + 16'(4 * ((epoch - 1) % slots)), STATUS_FIELDS,
                 status_word(epoch, present[1] ? 4'b0000 : 4'b0010), $sformatf("SNAP_STATUS of epoch %0d", epoch));
      wait_snapshot(first, epoch + 1, snapshot_records, 10.0, index);
      if (index >= 0) begin
        present = check_snapshot(index, 1'b1, 1'b0, $sformatf("epoch %0d", epoch + 1), 4'b1101);
        if (present != 4'hF) fail($sformatf("epoch %0d: slice 1 did not answer the epoch after its reset (sent 0x%0h)", epoch + 1, present));
      end
      expect_reg(slice_reg(1, WORD_LAST_EPOCH), 32'h1FF, epoch + 1, "slice 1 LAST_EPOCH one epoch after its reset");
      note($sformatf("epoch: pulse %0d ns into epoch %0d, slice 1 %0s", t * 10, epoch, sent ? "sent" : "missing"));
    end

    // Pulse prof_rst_n between drains
    note("epoch: prof_rst_n between drains");
    read_reg(REG_EPOCH, data);
    epoch = int'(data[8:0]);
    change = run_time + real'((epoch + 1) * interval) * prof_period;
    if ($realtime < change - real'(interval) + 200.0) #(change - real'(interval) + 200.0 - $realtime);
    read_reg(REG_EPOCH, data);
    epoch_before = int'(data[8:0]);
    for (int i = segment_epoch.size() - 1; i >= 0; i--) begin
      if (segment_epoch[i] == epoch_before && segment_length[i] == snapshot_records) begin
        for (int k = 0; k < segment_length[i]; k++) begin
          record = trace_record[segment_first[i] + k];
          last_value[record_slice(record)][record_counter(record)] = record_value(record);
        end
        break;
      end
    end
    pulse_prof_reset(40.0);
    first_access(REG_ID, ID_BASE | 32'(counters), $realtime, "ID after prof_rst_n");
    #200;
    for (int q = 0; q < 4; q++) expect_reg(slice_reg(q, WORD_LAST_EPOCH), 32'h1FF, epoch_before, $sformatf("slice %0d LAST_EPOCH after prof_rst_n", q));
    expect_reg(REG_EPOCH, 32'h101FF, 0, "EPOCH after prof_rst_n");
    expect_reg(REG_SNAP_COUNT, '1, 0, "SNAP_COUNT after prof_rst_n");

    // Pulse prof_rst_n during a drain
    note("epoch: prof_rst_n during a drain");
    write_reg(REG_INTERVAL, interval);
    write_reg(REG_DRAIN_TIMEOUT, resets_timeout);
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
    run_time = $realtime;
    #(real'(interval) * prof_period + 30.0 - ($realtime - run_time));
    pulse_prof_reset(40.0);
    first_access(REG_ID, ID_BASE | 32'(counters), $realtime, "ID after prof_rst_n");
    #200;
    for (int q = 0; q < 4; q++) begin
      read_reg(slice_reg(q, WORD_LAST_EPOCH), data);
      if (data[8:0] != 9'(epoch_before) && data[8:0] != 9'd1) fail($sformatf("slice %0d LAST_EPOCH %0d after prof_rst_n, expected %0d or 1", q, data[8:0], epoch_before));
    end

    // Check the first snapshot after it
    write_reg(REG_INTERVAL, interval);
    write_reg(REG_DRAIN_TIMEOUT, resets_timeout);
    first = segment_epoch.size();
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
    wait_snapshot(first, 1, snapshot_records, 4.0 * interval, index);
    if (index >= 0) begin
      present = check_snapshot(index, 1'b1, 1'b0, "epoch 1 after prof_rst_n", 4'b1101);
      if (present != 4'hF) fail($sformatf("epoch 1 after prof_rst_n sent slices 0x%0h", present));
      for (int k = 0; k < segment_length[index]; k++) begin
        record = trace_record[segment_first[index] + k];
        value = last_value[record_slice(record)][record_counter(record)];
        if (record_value(record) < value || (record_value(record) == value && value != 0)) begin
          fail($sformatf("epoch 1 after prof_rst_n: %s not above the shadow %0d before the reset", record_text(record), value));
          break;
        end
      end
    end
    write_reg(REG_CTRL, CTRL_TRACE);
    timer_hold_check();
    late_drain_check();
    restart_near_change_check();
  endtask

  // Run scanmode

  // Bursts of the scanmode run, the same in every slice
  function automatic int scan_burst(int c);
    return 5 + 3 * c;
  endfunction

  task automatic test_scanmode();
    int first;
    int index;
    logic [31:0] data;
    logic [47:0] value;
    logic [47:0] base;
    logic [63:0] record;
    longint counts [BINS];

    note("scanmode: test_mode 1 and scan_en 0, every tree on scan_clk at 5.0 ns, functional clocks still");

    // Write and read over AHB
    write_reg(REG_INTERVAL, 32'h0000_0321);
    expect_reg(REG_INTERVAL, '1, 32'h0000_0321, "INTERVAL in scanmode");

    // Write both counter halves while every counter is off
    note("scanmode: register writes with every counter and sampler disabled");
    for (int q = 0; q < QUADRANTS; q++) begin
      write_reg(slice_reg(q, WORD_THRESH_LO), 32'hA000_0000 | 32'(q));
      write_reg(slice_reg(q, 8 * (counters - 1) + WORD_THRESH_HI), 32'h0000_B000 | 32'(q));
      write_reg(slice_reg(q, 8 * (counters - 1) + WORD_CTRL), counter_ctrl(1'b0, 1'b0, 77, 8'h12, 8'h34));
    end
    for (int q = 0; q < QUADRANTS; q++) begin
      expect_reg(slice_reg(q, WORD_THRESH_LO), '1, 32'hA000_0000 | 32'(q), $sformatf("slice %0d THRESH_LO[0] in scanmode", q));
      expect_reg(slice_reg(q, 8 * (counters - 1) + WORD_THRESH_HI), '1, 32'h0000_B000 | 32'(q), $sformatf("slice %0d THRESH_HI[C-1] in scanmode", q));
      expect_reg(slice_reg(q, 8 * (counters - 1) + WORD_CTRL), '1, counter_ctrl(1'b0, 1'b0, 77, 8'h12, 8'h34), $sformatf("slice %0d CTRL[C-1] in scanmode", q));
      expect_reg(slice_reg(q, WORD_INFO), '1, 32'(counters), $sformatf("slice %0d INFO in scanmode", q));
    end

    // Count bursts
    note("scanmode: counting bursts on every counter");
    for (int q = 0; q < QUADRANTS; q++) begin
      configure_counters(q, 1'b1);
      write_reg(slice_reg(q, WORD_THRESH_LO), 32'h0);
    end
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < counters; c++) burst(q, c, scan_burst(c));
    end
    wait_bursts();
    #(10.0 * scan_period);
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int c = 0; c < counters; c += counters - 1) begin
        read_counter(q, c, 1'b0, value);
        if (value != 48'(scan_burst(c))) fail($sformatf("scanmode: slice %0d counter %0d counted %0d, expected %0d", q, c, value, scan_burst(c)));
      end
    end

    // Drain a snapshot while every event line of every counter is high, with trace_ready at
    // 50% duty. One clock drives every slice alike, so each counter's count since the burst
    // is the same in every slice and for every counter.
    note("scanmode: one snapshot drained with steady events and trace_ready at 50% duty");
    ready_mode = READY_HALF;
    for (int q = 0; q < QUADRANTS; q++) steady[q] = 1'b1;
    write_reg(REG_INTERVAL, 32'd200);
    first = segment_epoch.size();
    write_reg(REG_CTRL, CTRL_RUN | CTRL_TRACE);
    wait_next_snapshot(first, 400.0 * scan_period, index);
    write_reg(REG_CTRL, CTRL_TRACE);
    wait_drain_idle();
    for (int q = 0; q < QUADRANTS; q++) steady[q] = 1'b0;
    #(20.0 * scan_period);
    if (index >= 0) begin
      if (segment_length[index] != snapshot_records) fail($sformatf("scanmode: snapshot has %0d records on the link", segment_length[index]));
      base = record_value(trace_record[segment_first[index]]) - 48'(scan_burst(0));
      if (base == 0) fail("scanmode: no event counted between the burst and the capture");
      for (int i = 0; i < segment_length[index] && i < snapshot_records; i++) begin
        record = trace_record[segment_first[index] + i];
        if (record[63:48] != make_record(1, i / counters, i % counters, 48'h0) >> 48) fail($sformatf("scanmode: record %0d is %s", i, record_text(record)));
        if (record_value(record) != base + 48'(scan_burst(i % counters))) begin
          fail($sformatf("scanmode: %s, expected value %0d", record_text(record), base + 48'(scan_burst(i % counters))));
        end
      end
      expect_reg(REG_SNAP_STATUS, STATUS_FIELDS, status_word(1, 0), "SNAP_STATUS[0] in scanmode");
      for (int s = 0; s < 4; s++) begin
        read_record(s, counters - 1, 0, record);
        if (record != trace_record[segment_first[index] + s * counters + counters - 1]) fail($sformatf("scanmode: bank holds %s", record_text(record)));
      end
    end
    ready_mode = READY_HIGH;

    // Sample a latency of 12 cycles in every slice
    note("scanmode: latency samples and histograms");
    for (int q = 0; q < QUADRANTS; q++) write_reg(slice_reg(q, WORD_SAMPLER), 32'h1);
    clear_histograms(32'h1);
    for (int q = 0; q < QUADRANTS; q++) begin
      sampler_program[q].push_back({1'b1, 2'b00, 5'd9, 8'h00});
      for (int i = 0; i < 11; i++) sampler_program[q].push_back(16'h0000);
      sampler_program[q].push_back({8'h00, 1'b1, 2'b00, 5'd9});
    end
    wait_bursts();
    #(60.0 * scan_period);
    for (int q = 0; q < QUADRANTS; q++) begin
      clear_items();
      add_latency_item(q, 12, 0, 0.02, 1'b1);
      read_bins(q, 31, counts);
      match_histogram($sformatf("scanmode histogram %0d", q), counts);
    end

    // Raise an overflow flag and irq
    note("scanmode: overflow flag and irq");
    read_counter(2, 0, 1'b0, value);
    write_reg(slice_reg(2, WORD_THRESH_LO), 32'(value[31:0] + 3));
    write_reg(REG_IRQ_ENABLE, 32'h4);
    burst(2, 0, 2);
    wait_bursts();
    #(20.0 * scan_period);
    expect_reg(slice_reg(2, WORD_OVERFLOW), '1, 0, "slice 2 OVERFLOW before the threshold");
    if (irq !== 1'b0) fail("scanmode: irq high before the threshold");
    burst(2, 0, 1);
    wait_bursts();
    wait_irq(1'b1, "scanmode: after counter 0 of slice 2 reached its threshold");
    expect_reg(slice_reg(2, WORD_OVERFLOW), '1, 1, "slice 2 OVERFLOW at the threshold");
    expect_reg(REG_IRQ_STATUS, 32'h3F, 32'h4, "IRQ_STATUS in scanmode");
    write_reg(slice_reg(2, WORD_OVERFLOW), 32'h1);
    wait_irq(1'b0, "scanmode: after clearing the flag");
  endtask

  // Main sequence

  localparam real WATCHDOG_NS = 200000.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    bus_log = $test$plusargs("bus_log");
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", prof_period));
    void'($urandom(seed));
    for (int q = 0; q < QUADRANTS; q++) begin
      ev_cycle[q] = 0;
      steady[q] = 1'b0;
      noise[q] = 1'b0;
      burst_busy[q] = 0;
      vector_next[q] = 0;
      vector_end[q] = 0;
      traffic_issue[q] = 1'b0;
      counter_lines[q] = '0;
      held_lines[q] = '0;
      window_lines[q] = '0;
      window_left[q] = 0;
      stop_after_program[q] = 1'b0;
      ev_edge_count[q] = 0;
      for (int c = 0; c < MAX_COUNTERS; c++) burst_left[q][c] = 0;
    end
    if (test_name == "scanmode") begin
      scan_mode = 1;
      test_mode = 1'b1;
      prof_period = scan_period;
      hclk_period = scan_period;
      for (int q = 0; q < QUADRANTS; q++) ev_period[q] = scan_period;
    end
    note($sformatf("run %s, seed %0d, prof_clk %0.3f ns", test_name, seed, prof_period));

    // Allow corners its wait for the tick counter to reach 2^19
    fork
      begin
        #(WATCHDOG_NS + (test_name == "corners" ? real'(1 << 19) * prof_period : 0.0));
        abort_run("watchdog: the run did not finish");
      end
    join_none
    start_up();
    tests_ready = 1;
    wait (test_done);
    finish_run();
  end

  // Start each run in its own process, which keeps the compiled bench small
  bit tests_ready = 0;
  bit test_done = 0;

  initial begin
    wait (tests_ready);
    if (test_name != "workload" && test_name != "cases" && test_name != "ring" && test_name != "skips" &&
        test_name != "resets" && test_name != "ahbreset" && test_name != "ids" && test_name != "fifo" &&
        test_name != "irq" && test_name != "corners" && test_name != "epoch" && test_name != "scanmode") begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1;
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "cases") begin
      test_cases();
      test_done = 1;
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "ring") begin
      test_ring();
      test_done = 1;
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "skips") begin
      test_skips();
      test_done = 1;
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "ahbreset") begin
      test_ahbreset();
      test_done = 1;
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "ids") begin
      test_ids();
      test_done = 1;
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "fifo") begin
      test_fifo();
      test_done = 1;
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "irq") begin
      test_irq();
      test_done = 1;
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "corners") begin
      test_corners();
      test_done = 1;
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "epoch") begin
      test_epoch();
      test_done = 1;
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "scanmode") begin
      test_scanmode();
      test_done = 1;
    end
  end

endmodule
