// Counter slice testbench

module paros_slice_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int MAX_COUNTERS = 32;
  localparam int WORD_THRESH_LO = 1;
  localparam int WORD_VALUE_LO = 3;
  localparam int WORD_OVERFLOW = 8'hF0;
  localparam int WORD_SAMPLER = 8'hF1;
  localparam int WORD_ORPHANS = 8'hF3;
  localparam int WORD_INFO = 8'hF4;
  localparam int WORD_LAST_EPOCH = 8'hF5;
  localparam int WORD_SHADOW_LO = 5;
  localparam int WORD_SHADOW_HI = 6;

  string test_name = "latency";
  int unsigned seed = 1;
  int trials = 48;
  real prof_period = 1.0;
  real ev_period = 0.909;
  real epoch_delay = 0.0;
  bit options_ready = 0;
  int errors = 0;
  int counters = 16;

  // Clocks
  logic prof_clk = 1'b0;
  logic ev_clk = 1'b0;
  real ev_edge_time [$];
  longint first_event_edge = 0;

  initial begin
    wait (options_ready);
    #0.05;
    forever begin
      #(prof_period / 2.0);
      prof_clk = ~prof_clk;
    end
  end

  logic ev_running = 1'b1;
  real ev_first_rise = 0.0;

  // Restart a stopped clock at ev_first_rise when one is set, off the clock's own grid
  initial begin
    wait (options_ready);
    #0.213;
    forever begin
      #(ev_period / 2.0);
      ev_clk = ev_running ? ~ev_clk : 1'b0;
      if (!ev_running && ev_first_rise > $realtime) begin
        #(ev_first_rise - $realtime);
        ev_first_rise = 0.0;
        ev_running = 1'b1;
        ev_clk = 1'b1;
      end
    end
  end

  always @(posedge ev_clk) ev_edge_time.push_back($realtime);

  // Slice ports
  logic ev_rst_n = 1'b0;
  logic prof_rst_n = 1'b0;
  logic [255:0] events = '0;
  logic [7:0] ctx = '0;
  logic [8:0] epoch = '0;
  wire rec_valid;
  wire [63:0] rec_data;
  wire smp_valid;
  wire [15:0] smp_data;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire cfg_err;
  wire irq;
  wire [3:0] scan_out;
  logic issue_valid = 1'b0;
  logic [4:0] issue_tag = '0;
  logic return_valid = 1'b0;
  logic [4:0] return_tag = '0;

  paros_slice_south dut (
    .ev_clk       (ev_clk),
    .ev_rst_n     (ev_rst_n),
    .events       (events),
    .ctx          (ctx),
    .issue_valid  (issue_valid),
    .issue_tag    (issue_tag),
    .return_valid (return_valid),
    .return_tag   (return_tag),
    .prof_clk     (prof_clk),
    .prof_rst_n   (prof_rst_n),
    .epoch        (epoch),
    .rec_valid    (rec_valid),
    .rec_ready    (1'b1),
    .rec_data     (rec_data),
    .smp_valid    (smp_valid),
    .smp_ready    (1'b1),
    .smp_data     (smp_data),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_err      (cfg_err),
    .irq          (irq),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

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

  function automatic int line_of(int counter);
    return (counter * 37 + 11) % 256;
  endfunction

  function automatic logic [8:0] gray(int value);
    logic [8:0] binary = value[8:0];
    return binary ^ (binary >> 1);
  endfunction

  // Collect records from the feed
  logic [63:0] records [$];

  always @(posedge prof_clk) begin
    if (rec_valid && prof_rst_n) records.push_back(rec_data);
  end

  // Access a register on the cfg_ port
  task automatic cfg_access(input bit write, input int word, input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int cycles = 0;
    @(negedge prof_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = word[7:0];
    cfg_wdata = wdata;
    while (!cfg_ack) begin
      @(negedge prof_clk);
      if (++cycles > 200) begin
        fail($sformatf("cfg_ack never came for word 0x%02h", word));
        finish_run();
      end
    end
    rdata = cfg_rdata;
    error = cfg_err;
    @(negedge prof_clk);
    if (cfg_ack) fail("cfg_ack high for more than one cycle");
    cfg_req = 1'b0;
    @(negedge prof_clk);
  endtask

  task automatic cfg_write_word(input int word, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    cfg_access(1'b1, word, data, unused, error);
    if (error) fail($sformatf("cfg write of word 0x%02h ended with an error", word));
  endtask

  task automatic cfg_read_word(input int word, output logic [31:0] data);
    bit error;
    cfg_access(1'b0, word, 32'h0, data, error);
    if (error) fail($sformatf("cfg read of word 0x%02h ended with an error", word));
  endtask

  // Change the epoch at a chosen phase after a rising ev_clk edge, then check the capture
  task automatic epoch_trial(int trial, int next_epoch, real phase, ref int late_count);
    real change;
    int first_edge;
    int latched;
    int taken;
    logic [47:0] value;
    logic [63:0] record;
    logic [31:0] low;
    logic [31:0] high;
    real limit;

    // Change the epoch
    @(posedge ev_clk);
    change = ev_edge_time[ev_edge_time.size() - 1] + 3.0 * ev_period + phase;
    #(change - $realtime);
    records.delete();
    if (epoch_delay > 0.0) #(epoch_delay);
    epoch = gray(next_epoch);

    // Wait for the records
    limit = $realtime + 200.0;
    while (records.size() < counters && $realtime < limit) @(negedge prof_clk);
    if (records.size() < counters) begin
      fail($sformatf("trial %0d: %0d of %0d records after the epoch change", trial, records.size(), counters));
      return;
    end

    // Find the latching edge from the shadow value. Every counter counts on every cycle from
    // a known edge, so a shadow that holds v was loaded on edge v + 4 after that edge.
    first_edge = ev_edge_time.size() - 1;
    while (first_edge > 0 && ev_edge_time[first_edge - 1] >= change - 0.0001) first_edge--;
    value = records[0][47:0];
    for (int c = 0; c < counters; c++) begin
      record = records[c];
      if (record[63:55] != 9'(next_epoch) || record[54:53] != 2'd0 || record[52:48] != 5'(c)) begin
        fail($sformatf("trial %0d: record %0d is epoch %0d slice %0d counter %0d", trial, c, record[63:55], record[54:53], record[52:48]));
      end
      if (record[47:0] != value) fail($sformatf("trial %0d: counter %0d shadow %0d, counter 0 shadow %0d", trial, c, record[47:0], value));
    end
    latched = int'(longint'(value) + first_event_edge + 4);
    taken = latched - first_edge;
    if (latched < first_edge + 4) begin
      fail($sformatf("trial %0d: shadows latched on edge %0d counted from the change, before edge 5", trial, taken + 1));
    end else if (latched >= ev_edge_time.size() || ev_edge_time[latched] - change > 6.0 * ev_period + 0.001) begin
      fail($sformatf("trial %0d: shadows latched on edge %0d counted from the change, later than 6 periods", trial, taken + 1));
    end
    if (taken == 5) late_count++;

    // Compare the registers with the records
    cfg_read_word(WORD_LAST_EPOCH, low);
    if (low[8:0] != 9'(next_epoch)) fail($sformatf("trial %0d: LAST_EPOCH %0d, expected %0d", trial, low[8:0], next_epoch));
    cfg_read_word(8 * (counters - 1) + WORD_SHADOW_LO, low);
    cfg_read_word(8 * (counters - 1) + WORD_SHADOW_HI, high);
    if ({high[15:0], low} != value) fail($sformatf("trial %0d: SHADOW of counter %0d reads %0d, record gave %0d", trial, counters - 1, {high[15:0], low}, value));
  endtask

  task automatic test_latency();
    logic [31:0] data;
    int late_count = 0;
    real phase;
    logic [255:0] lines = '0;

    cfg_read_word(WORD_INFO, data);
    counters = int'(data[7:0]);
    if (counters < 1 || counters > MAX_COUNTERS) begin
      fail($sformatf("INFO gives C = %0d", counters));
      return;
    end
    note($sformatf("latency: C = %0d, %0d epoch changes over one ev_clk period", counters, trials));

    // Count on every cycle from one known edge
    for (int c = 0; c < counters; c++) begin
      cfg_write_word(8 * c, {8'h00, 8'h00, 8'(line_of(c)), 6'b0, 1'b1, 1'b1});
      lines[line_of(c)] = 1'b1;
    end
    @(negedge ev_clk);
    events = lines;
    first_event_edge = ev_edge_time.size();

    // Sweep the change over the ev_clk period, once exactly on an edge
    for (int trial = 0; trial < trials; trial++) begin
      phase = trial == 0 ? 0.0 : ev_period * real'(trial) / real'(trials) + real'($urandom_range(50, 0)) / 10000.0;
      epoch_trial(trial, trial + 1, phase, late_count);
    end
    note($sformatf("latency: %0d of %0d changes latched on edge 6", late_count, trials));
  endtask

  // Record rising prof_clk edges, for counting the edges between two times
  real prof_edge_time [$];

  always @(posedge prof_clk) prof_edge_time.push_back($realtime);

  function automatic int prof_edges_between(real start, real stop);
    int count = 0;
    foreach (prof_edge_time[i]) if (prof_edge_time[i] > start && prof_edge_time[i] <= stop) count++;
    return count;
  endfunction

  // Time of the ev_clk edge that registers an event driven now, and of later edges
  function automatic real next_ev_edge(int later);
    return ev_edge_time[ev_edge_time.size() - 1] + real'(later + 1) * ev_period;
  endfunction

  // Check that an access ends with cfg_err, cfg_rdata at 0, within the given cycles
  task automatic expect_cfg_error(input bit write, input int word, input int low, input int high, input string what);
    logic [31:0] data;
    bit error;
    real start;
    int cycles;
    @(negedge prof_clk);
    start = $realtime;
    cfg_access(write, word, 32'hFFFF_FFFF, data, error);
    cycles = prof_edges_between(start, $realtime) - 2;
    if (!error) fail($sformatf("%s: access ended without cfg_err", what));
    if (data != 0) fail($sformatf("%s: cfg_rdata 0x%08h with cfg_err, expected 0", what, data));
    if (cycles < low || cycles > high) fail($sformatf("%s: cfg_ack after %0d cycles, expected %0d to %0d", what, cycles, low, high));
    note($sformatf("%s: error after %0d prof_clk cycles", what, cycles));
  endtask

  // Raise the overflow flag of counter 0 with one event and time irq from the event
  task automatic flag_trial(int trial, ref int edges_seen [8]);
    logic [31:0] low;
    real flag_edge;
    real limit;
    int edges;
    cfg_read_word(WORD_VALUE_LO, low);
    cfg_write_word(WORD_THRESH_LO, low + 1);
    repeat (trial % 5 + 2) @(negedge ev_clk);
    #(real'(trial) * prof_period / 7.0);
    if (ev_clk) @(negedge ev_clk);

    // The event is registered on the next edge, counted on the fourth after it, and the
    // flag is set on the fifth
    flag_edge = next_ev_edge(5);
    events[line_of(0)] = 1'b1;
    @(negedge ev_clk);
    events[line_of(0)] = 1'b0;
    limit = $realtime + 40.0;
    while (!irq && $realtime < limit) @(posedge prof_clk);
    if (!irq) begin
      fail($sformatf("flag trial %0d: irq never rose", trial));
      return;
    end
    edges = prof_edges_between(flag_edge, $realtime);
    if (edges < 8) edges_seen[edges]++;
    if (edges < 3 || edges > 4) fail($sformatf("flag trial %0d: irq rose on prof_clk edge %0d after the flag's ev_clk edge, expected 3 or 4", trial, edges));
    cfg_read_word(WORD_OVERFLOW, low);
    if (low != 1) fail($sformatf("flag trial %0d: OVERFLOW reads 0x%08h", trial, low));
    cfg_write_word(WORD_OVERFLOW, 32'h1);
    limit = $realtime + 40.0;
    while (irq && $realtime < limit) @(posedge prof_clk);
    if (irq) fail($sformatf("flag trial %0d: irq stayed high after the flag was cleared", trial));
  endtask

  task automatic test_ports();
    logic [31:0] data;
    int edges_seen [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    real limit;

    cfg_read_word(WORD_INFO, data);
    counters = int'(data[7:0]);
    if (counters < 1 || counters > MAX_COUNTERS) begin
      fail($sformatf("INFO gives C = %0d", counters));
      return;
    end

    // Time the overflow flag through irq over a sweep of phases
    note("ports: overflow flag and irq timing");
    cfg_write_word(0, {8'h00, 8'h00, 8'(line_of(0)), 6'b0, 1'b1, 1'b1});
    for (int trial = 0; trial < 24; trial++) flag_trial(trial, edges_seen);
    note($sformatf("ports: irq on prof_clk edge 3 after the flag %0d times, edge 4 %0d times", edges_seen[3], edges_seen[4]));

    // Access the slice while its ev_clk domain is in reset
    note("ports: accesses with the ev_clk domain in reset");
    @(negedge ev_clk);
    ev_rst_n = 1'b0;
    #20;
    expect_cfg_error(1'b0, WORD_INFO, 0, 4, "read in ev reset");
    expect_cfg_error(1'b1, WORD_THRESH_LO, 0, 4, "write in ev reset");

    // Change the epoch in reset. The slice takes it as its previous one without a capture.
    records.delete();
    epoch = gray(40);
    #30;
    ev_rst_n = 1'b1;
    #60;
    if (records.size() != 0) fail($sformatf("ports: %0d records for an epoch that changed during ev reset", records.size()));
    cfg_read_word(WORD_LAST_EPOCH, data);
    if (data != 0) fail($sformatf("ports: LAST_EPOCH reads %0d after ev reset, expected 0", data));
    epoch = gray(41);
    limit = $realtime + 100.0;
    while (records.size() < counters && $realtime < limit) @(negedge prof_clk);
    if (records.size() != counters) fail($sformatf("ports: %0d records after the first epoch change following ev reset", records.size()));
    else if (records[0][63:55] != 9'd41) fail($sformatf("ports: record of epoch %0d, expected 41", records[0][63:55]));

    // Access the slice while ev_clk is stopped
    note("ports: accesses with ev_clk stopped");
    ev_running = 1'b0;
    #10;
    expect_cfg_error(1'b0, WORD_INFO, 64, 70, "read with ev_clk stopped");
    expect_cfg_error(1'b0, WORD_INFO, 64, 140, "read after a timed-out access");
    ev_running = 1'b1;
    #30;
    cfg_read_word(WORD_INFO, data);
    if (data != 32'(counters)) fail($sformatf("ports: INFO reads 0x%08h after ev_clk restarted", data));
  endtask

  // Issue and return words, one per ev_clk edge: issue valid and tag in bits 15 and 12:8,
  // return valid and tag in bits 7 and 4:0
  logic [15:0] request_program [$];
  bit stop_after_program = 1'b0;
  int request_edge [$];
  logic [15:0] request_word [$];

  // Clear the word on every edge. An initializer on its declaration runs only once, so
  // the last word of a program would be driven again on every later edge.
  always @(negedge ev_clk) begin
    logic [15:0] word;
    word = '0;
    if (request_program.size() > 0) begin
      word = request_program.pop_front();
      if (word != 0) begin
        request_edge.push_back(ev_edge_time.size());
        request_word.push_back(word);
      end

      // Stop ev_clk while it is low, so that this word is registered on the first edge
      // after the restart
      if (request_program.size() == 0 && stop_after_program) begin
        ev_running = 1'b0;
        stop_after_program = 1'b0;
      end
    end
    issue_valid = word[15];
    issue_tag = word[12:8];
    return_valid = word[7];
    return_tag = word[4:0];
  end

  function automatic logic [15:0] issue_word(int tag);
    return {1'b1, 2'b00, 5'(tag), 8'h00};
  endfunction

  function automatic logic [15:0] return_word(int tag);
    return {8'h00, 1'b1, 2'b00, 5'(tag)};
  endfunction

  // Collect latency samples
  logic [15:0] samples [$];

  always @(posedge prof_clk) begin
    if (smp_valid && prof_rst_n) samples.push_back(smp_data);
  end

  // Find the edges that registered the issue and the return of a tag, from the request log
  task automatic request_edges(input int tag, output int issue_edge, output int return_edge);
    issue_edge = -1;
    return_edge = -1;
    foreach (request_word[i]) begin
      if (request_word[i][15] && request_word[i][12:8] == 5'(tag)) issue_edge = request_edge[i];
      if (request_word[i][7] && request_word[i][4:0] == 5'(tag) && issue_edge >= 0 && return_edge < 0) return_edge = request_edge[i];
    end
  endtask

  // True latency in prof_clk periods between two registering edges
  function automatic real true_ticks(int issue_edge, int return_edge);
    return (ev_edge_time[return_edge] - ev_edge_time[issue_edge]) / prof_period;
  endfunction

  function automatic real distance(logic [15:0] sample, real ticks);
    return real'(sample) > ticks ? real'(sample) - ticks : ticks - real'(sample);
  endfunction

  function automatic bit within_tick(logic [15:0] sample, real ticks);
    return real'(sample) >= ticks - 1.02 && real'(sample) <= ticks + 1.02;
  endfunction

  // Run sampler

  localparam int TAGS = 32;
  localparam real SAMPLER_READY_NS = 9.0;

  // Pulse prof_rst_n for its minimum length with both clocks running. Tag d is issued on
  // edge d after the release and returned 300 + 8d cycles later, so that every sample
  // names its tag. A sample must be within one tick of its request. An issue may also give
  // no sample, but once one does, every later one must, and so must every issue registered
  // 9 ns or more after the release.
  task automatic prof_reset_trial(input int trial, input real phase, output int first_sampled, output real first_ns);
    real start;
    real delay;
    bit late;
    real release_time;
    int first_edge;
    int issue_edge [TAGS];
    int return_edge [TAGS];
    real due [TAGS];
    bit seen [TAGS];
    int best;
    int previous = -1;
    logic [15:0] program_words [$];

    // Build the program from edge 0 after the release
    for (int i = 0; i <= 300 + 9 * (TAGS - 1); i++) program_words.push_back(16'h0000);
    for (int t = 0; t < TAGS; t++) begin
      program_words[t] |= issue_word(t);
      program_words[300 + 9 * t] |= return_word(t);
      seen[t] = 1'b0;
    end
    request_edge.delete();
    request_word.delete();
    samples.delete();

    // Release about 45 ev_clk periods after a falling edge, at the given phase of prof_clk,
    // and load the program so that its first word is registered on the first edge after
    // the release
    @(negedge ev_clk);
    start = $realtime;
    delay = phase - (start + 45.0 * ev_period - prof_edge_time[prof_edge_time.size() - 1]);
    delay = delay - $floor(delay / prof_period) * prof_period;
    if (delay > ev_period / 2.0 - 0.02 && delay < ev_period / 2.0 + 0.02) delay = delay + 0.04;
    late = delay > ev_period / 2.0;
    release_time = start + 45.0 * ev_period + delay;
    fork
      begin
        #(release_time - 40.0 - $realtime);
        prof_rst_n = 1'b0;
        #40.0;
        prof_rst_n = 1'b1;
      end
      begin
        #((44.5 + real'(late)) * ev_period + 0.01);
        foreach (program_words[i]) request_program.push_back(program_words[i]);
      end
    join
    while (request_program.size() > 0) @(negedge ev_clk);
    #100;

    // Match each sample with the tag whose latency is nearest
    first_edge = ev_edge_time.size();
    while (first_edge > 0 && ev_edge_time[first_edge - 1] > release_time) first_edge--;
    for (int t = 0; t < TAGS; t++) begin
      request_edges(t, issue_edge[t], return_edge[t]);
      if (issue_edge[t] != first_edge + t || return_edge[t] < 0) begin
        fail($sformatf("prof_rst_n trial %0d: tag %0d issued on edge %0d after the release, expected %0d", trial, t, issue_edge[t] - first_edge, t));
        return;
      end
      due[t] = true_ticks(issue_edge[t], return_edge[t]);
    end
    first_sampled = -1;
    foreach (samples[i]) begin
      best = 0;
      for (int t = 1; t < TAGS; t++) if (distance(samples[i], due[t]) < distance(samples[i], due[best])) best = t;
      if (first_sampled < 0) first_sampled = best;
      if (!within_tick(samples[i], due[best])) begin
        fail($sformatf("prof_rst_n trial %0d: sample %0d, nearest request issued on edge %0d after the release has %0.2f ticks",
                       trial, samples[i], best, due[best]));
      end else if (best <= previous) begin
        fail($sformatf("prof_rst_n trial %0d: sample %0d for the issue on edge %0d came after the one for edge %0d", trial, samples[i], best, previous));
      end
      seen[best] = 1'b1;
      previous = best;
    end

    // Take every issue after the first one that gave a sample, and every one from 9 ns on
    first_ns = first_sampled < 0 ? -1.0 : ev_edge_time[issue_edge[first_sampled]] - release_time;
    for (int t = 0; t < TAGS; t++) begin
      if (seen[t]) continue;
      if (ev_edge_time[issue_edge[t]] - release_time >= SAMPLER_READY_NS) begin
        fail($sformatf("prof_rst_n trial %0d: the issue on edge %0d, %0.2f ns after the release, gave no sample", trial, t,
                       ev_edge_time[issue_edge[t]] - release_time));
      end else if (first_sampled >= 0 && t > first_sampled) begin
        fail($sformatf("prof_rst_n trial %0d: the issue on edge %0d gave no sample, though the one on edge %0d did", trial, t, first_sampled));
      end
    end
    note($sformatf("sampler: prof_rst_n trial %0d released %0.3f ns after a prof_clk edge, %0d samples, first from the issue on edge %0d, %0.2f ns after the release",
                   trial, phase, samples.size(), first_sampled, first_ns));
  endtask

  // Issue tag 1 before an ev_clk stop and return it on the given edge after the restart, and
  // issue tag 2 on that edge and return it 200 cycles later. The restart edge is edge 1.
  task automatic restart_sample_trial(input int trial, input int edge_number, input real stop_ns);
    logic [15:0] stop_words [$];
    logic [15:0] restart_words [$];
    int issue_edge [3];
    int return_edge [3];
    real due [3];

    request_edge.delete();
    request_word.delete();
    samples.delete();

    // Stop after the word for the restart edge
    stop_words.push_back(issue_word(1));
    for (int i = 0; i < 19; i++) stop_words.push_back(16'h0000);
    for (int i = 0; i < 199 + edge_number; i++) restart_words.push_back(16'h0000);
    if (edge_number == 1) stop_words[19] = issue_word(2) | return_word(1);
    else restart_words[0] = issue_word(2) | return_word(1);
    restart_words[198 + edge_number] = return_word(2);
    stop_after_program = 1'b1;
    foreach (stop_words[i]) request_program.push_back(stop_words[i]);
    wait (!ev_running);

    // Restart at the clock's own period
    #(stop_ns);
    foreach (restart_words[i]) request_program.push_back(restart_words[i]);
    ev_running = 1'b1;
    while (request_program.size() > 0) @(negedge ev_clk);
    #100;

    // Compare the two samples with the edge times
    for (int t = 1; t <= 2; t++) begin
      request_edges(t, issue_edge[t], return_edge[t]);
      due[t] = true_ticks(issue_edge[t], return_edge[t]);
    end
    if (samples.size() != 2) begin
      fail($sformatf("restart trial %0d: %0d samples after a stop of %0.1f ns, expected 2", trial, samples.size(), stop_ns));
      return;
    end
    if (!within_tick(samples[0], due[1])) begin
      fail($sformatf("restart trial %0d: return on edge %0d after a stop of %0.1f ns gave %0d for %0.2f ticks", trial, edge_number, stop_ns,
                     samples[0], due[1]));
    end
    if (!within_tick(samples[1], due[2])) begin
      fail($sformatf("restart trial %0d: issue on edge %0d after a stop of %0.1f ns gave %0d for %0.2f ticks", trial, edge_number, stop_ns,
                     samples[1], due[2]));
    end
    note($sformatf("sampler: stop of %0.1f ns, edge %0d: return sample %0d for %0.2f ticks, issue sample %0d for %0.2f ticks", stop_ns,
                   edge_number, samples[0], due[1], samples[1], due[2]));
  endtask

  task automatic test_sampler();
    int first_sampled;
    real first_ns;
    int earliest = 1000;
    int latest = -1;
    real earliest_ns = 1000.0;
    real latest_ns = -1.0;
    real stops [8] = '{20.0, 45.0, 90.0, 180.0, 370.0, 740.0, 1480.0, 2500.0};

    note("sampler: SAMPLER.enable set, prof_rst_n for 40 ns at 8 phases, tags issued on edges 0 to 31 after the release");
    cfg_write_word(WORD_SAMPLER, 32'h1);
    for (int trial = 0; trial < 8; trial++) begin
      prof_reset_trial(trial, (real'(trial) + 0.3) * prof_period / 8.0, first_sampled, first_ns);
      if (first_sampled >= 0 && first_sampled < earliest) earliest = first_sampled;
      if (first_sampled > latest) latest = first_sampled;
      if (first_ns >= 0.0 && first_ns < earliest_ns) earliest_ns = first_ns;
      if (first_ns > latest_ns) latest_ns = first_ns;
    end
    note($sformatf("sampler: after prof_rst_n the first issue to give a sample was on edge %0d to %0d after the release, %0.2f to %0.2f ns",
                   earliest, latest, earliest_ns, latest_ns));

    note("sampler: requests on the first and second edges after ev_clk stops of 20 ns to 2.5 us");
    for (int trial = 0; trial < 16; trial++) begin
      restart_sample_trial(trial, 1 + trial % 2, stops[trial / 2] + real'($urandom_range(900, 0)) / 1000.0);
    end
  endtask

  // Run restart

  // Count every line of every counter on every edge from one known edge, as the latency
  // run does, so that a shadow names the edge that loaded it
  task automatic count_every_edge();
    logic [255:0] lines = '0;
    for (int c = 0; c < counters; c++) begin
      cfg_write_word(8 * c, {8'h00, 8'h00, 8'(line_of(c)), 6'b0, 1'b1, 1'b1});
      lines[line_of(c)] = 1'b1;
    end
    @(negedge ev_clk);
    events = lines;
    first_event_edge = ev_edge_time.size();
  endtask

  // Stop ev_clk after the slice has drained epoch k - 1, change the epoch to k during the
  // stop, restart 100 to 400 ns later, and change it to k + 1 at the given number of periods
  // after the first edge (negative: before it). Records of k may come first, in counter
  // order and possibly cut off. Then the C records of k + 1 must come exactly once each, in
  // counter order, all loaded on edge 5 or 6 of the change.
  task automatic restart_epoch_trial(input int trial, input int k, input real periods, ref int outcome [3]);
    real last_edge;
    int grid;
    real restart;
    real first_rise;
    real change;
    int first_edge;
    int latched;
    int old_records = 0;
    int new_records = 0;
    bit wrong = 1'b0;
    string order;
    logic [47:0] value;
    logic [63:0] record;
    real limit;
    string what = $sformatf("restart trial %0d (k + 1 at %0.2f periods)", trial, periods);

    // Stop while high, so that the clock falls at the next half period and stays low
    @(posedge ev_clk);
    last_edge = $realtime;
    ev_running = 1'b0;
    #20;
    records.delete();
    epoch = gray(k);

    // Restart a quarter period after a point of the clock's grid, so that the first rising
    // edge comes a quarter period later
    grid = int'($ceil(($realtime + real'($urandom_range(400, 100)) - last_edge) / (ev_period / 2.0)));
    restart = last_edge + real'(grid) * ev_period / 2.0 + ev_period / 4.0;
    first_rise = restart + ev_period / 4.0;
    change = first_rise + periods * ev_period;
    fork
      begin
        #(restart - $realtime);
        ev_running = 1'b1;
      end
      begin
        #(change - $realtime);
        epoch = gray(k + 1);
      end
    join

    // Collect the records of k + 1, and any that follow them
    limit = $realtime + 200.0;
    while ($realtime < limit) begin
      @(negedge prof_clk);
      new_records = 0;
      foreach (records[i]) if (records[i][63:55] == 9'(k + 1)) new_records++;
      if (new_records >= counters) break;
    end
    #60;

    // Check the order
    new_records = 0;
    order = "";
    foreach (records[i]) begin
      record = records[i];
      if (record[63:55] == 9'(k) && new_records == 0) begin
        if (record[52:48] != 5'(old_records)) fail($sformatf("%s: record of epoch %0d for counter %0d where %0d was due", what, k, record[52:48], old_records));
        old_records++;
      end else if (record[63:55] == 9'(k + 1)) begin
        if (record[52:48] != 5'(new_records)) wrong = 1'b1;
        order = {order, $sformatf(" %0d", record[52:48])};
        new_records++;
      end else begin
        fail($sformatf("%s: record of epoch %0d counter %0d, expected epochs %0d and %0d", what, record[63:55], record[52:48], k, k + 1));
      end
    end
    if (wrong || new_records > counters) fail($sformatf("%s: records of epoch %0d came for counters%s", what, k + 1, order));
    if (new_records < counters) fail($sformatf("%s: %0d of %0d records of epoch %0d", what, new_records, counters, k + 1));
    if (new_records != counters) return;

    // Find the loading edge from the shadows, counting from the first edge at or after the change
    first_edge = ev_edge_time.size() - 1;
    while (first_edge > 0 && ev_edge_time[first_edge - 1] >= change - 0.0001) first_edge--;
    value = '0;
    foreach (records[i]) begin
      if (records[i][63:55] != 9'(k + 1)) continue;
      if (records[i][52:48] == 5'd0) value = records[i][47:0];
      else if (records[i][47:0] != value) fail($sformatf("%s: counter %0d shadow %0d, counter 0 shadow %0d", what, records[i][52:48], records[i][47:0], value));
    end
    latched = int'(longint'(value) + first_event_edge + 4);
    if (latched - first_edge < 4 || latched - first_edge > 5) begin
      fail($sformatf("%s: shadows of epoch %0d loaded on edge %0d of the change, expected 5 or 6", what, k + 1, latched - first_edge + 1));
    end
    outcome[old_records == 0 ? 0 : old_records == counters ? 1 : 2]++;
  endtask

  task automatic test_restart();
    int outcome [3] = '{0, 0, 0};
    real fractions [3] = '{-0.6, -0.1, 0.4};
    int k = 2;
    logic [31:0] data;

    cfg_read_word(WORD_INFO, data);
    counters = int'(data[7:0]);
    note($sformatf("restart: C = %0d, epoch changes to k during an ev_clk stop and to k + 1 at 0 to 31 periods after the restart", counters));
    count_every_edge();
    epoch = gray(1);
    #100;
    for (int trial = 0; trial < 96; trial++) begin
      restart_epoch_trial(trial, k, real'(trial / 3) + fractions[trial % 3] + real'($urandom_range(100, 0)) / 1000.0, outcome);
      k = (k + 2) % 510;
      if (trial % 24 == 23) note($sformatf("restart: %0d trials done", trial + 1));
    end
    note($sformatf("restart: epoch k sent whole in %0d trials, cut off in %0d, not at all in %0d", outcome[1], outcome[2], outcome[0]));
  endtask

  // Run late

  // Restart phases over one prof_clk period, and the periods after the restart in which
  // the epoch moves on to k + 1
  localparam int LATE_PHASES = 100;
  localparam int LATE_PERIODS = 4;
  localparam real LATE_CHANGE_NS = 0.269;

  // Count every edge on every counter, counter c from c edges after counter 0, so that a
  // record that carries another counter's shadow is seen
  task automatic count_from_staggered_edges();
    for (int c = 0; c < counters; c++) cfg_write_word(8 * c, {8'h00, 8'h00, 8'(line_of(c)), 6'b0, 1'b1, 1'b1});
    @(negedge ev_clk);
    first_event_edge = ev_edge_time.size();
    for (int c = 0; c < counters; c++) begin
      events[line_of(c)] = 1'b1;
      @(negedge ev_clk);
    end
  endtask

  // Stop ev_clk with epoch k - 1 drained, change the epoch to k during the stop, and
  // restart 60 to 120 ns later with the first rising edge at the given phase after a
  // prof_clk edge. Change the epoch to k + 1 0.269 ns after restart edge j, which is
  // 0.640 ns ahead of the edge that samples it, so k is captured on restart edge 5 and
  // k + 1 on edge j + 5. Records of k may come first, in counter order and possibly cut
  // off. The C records of k + 1 must follow once each, in counter order, each with its
  // counter's value before edge j + 5.
  task automatic late_restart_trial(input int k, input real phase, input int j, output bit failed);
    int errors_before = errors;
    real first_rise;
    real change;
    real limit;
    int first_edge;
    int old_records = 0;
    int new_records = 0;
    int wrong_values = 0;
    bit out_of_order = 1'b0;
    logic [8:0] older = 9'(k - 1);
    logic [8:0] old_epoch = 9'(k);
    logic [8:0] new_epoch = 9'(k + 1);
    logic [47:0] load_value;
    logic [47:0] expected;
    logic [63:0] record;
    string order = "";
    string what = $sformatf("restart %0.3f ns after prof_clk, k + 1 in period %0d", phase, j);

    // Stop while high, so that the clock falls at the next half period and stays low
    @(posedge ev_clk);
    ev_running = 1'b0;
    #5;
    records.delete();
    epoch = gray(k);

    // Restart off the clock's grid at the phase, and move on to k + 1 in period j
    first_edge = ev_edge_time.size();
    first_rise = prof_edge_time[prof_edge_time.size() - 1] + $ceil(real'($urandom_range(120, 60)) / prof_period) * prof_period + phase;
    change = first_rise + real'(j - 1) * ev_period + LATE_CHANGE_NS;
    ev_first_rise = first_rise;
    #(change - $realtime);
    epoch = gray(k + 1);
    if (ev_edge_time.size() <= first_edge || ev_edge_time[first_edge] - first_rise > 0.0001 || first_rise - ev_edge_time[first_edge] > 0.0001) begin
      fail($sformatf("%s: ev_clk did not restart at %0.3f ns", what, first_rise));
      failed = 1'b1;
      return;
    end

    // Collect the records of k + 1, and any that follow them
    limit = $realtime + 200.0;
    while ($realtime < limit) begin
      @(negedge prof_clk);
      new_records = 0;
      foreach (records[i]) if (records[i][63:55] == new_epoch) new_records++;
      if (new_records >= counters) break;
    end
    #40;

    // Check epochs, order and values. A shadow of counter c loaded on edge e holds
    // e - first_event_edge - 4 - c.
    load_value = 48'(longint'(first_edge + j) - first_event_edge);
    new_records = 0;
    foreach (records[i]) begin
      record = records[i];
      if (record[54:53] != 2'd0) fail($sformatf("%s: record %0d carries slice number %0d", what, i, record[54:53]));
      if (record[63:55] == new_epoch) begin
        order = {order, $sformatf(" %0d", record[52:48])};
        if (record[52:48] != 5'(new_records)) out_of_order = 1'b1;
        expected = load_value - 48'(record[52:48]);
        if (record[47:0] != expected) begin
          if (wrong_values == 0) fail($sformatf("%s: counter %0d of epoch %0d holds %0d, expected %0d", what, record[52:48], new_epoch, record[47:0], expected));
          wrong_values++;
        end
        new_records++;
      end else if (record[63:55] == old_epoch) begin
        if (new_records > 0) fail($sformatf("%s: record of epoch %0d counter %0d after records of epoch %0d", what, old_epoch, record[52:48], new_epoch));
        else if (record[52:48] != 5'(old_records)) fail($sformatf("%s: record of epoch %0d for counter %0d where %0d was due", what, old_epoch, record[52:48], old_records));
        old_records++;
      end else if (record[63:55] != older) begin
        fail($sformatf("%s: record of epoch %0d counter %0d, the epochs driven were %0d, %0d and %0d", what, record[63:55], record[52:48], older, old_epoch,
                       new_epoch));
      end
    end
    if (wrong_values > 1) fail($sformatf("%s: %0d records of epoch %0d with a wrong value", what, wrong_values, new_epoch));
    if (out_of_order || new_records != counters) fail($sformatf("%s: %0d records of epoch %0d, for counters%s", what, new_records, new_epoch, order));
    failed = errors != errors_before;
  endtask

  task automatic test_late();
    logic [31:0] data;
    int k = 2;
    bit failed;
    int failing = 0;
    int failing_in [LATE_PERIODS + 1] = '{0, 0, 0, 0, 0};
    real phase;

    cfg_read_word(WORD_INFO, data);
    counters = int'(data[7:0]);
    note($sformatf("late: C = %0d, %0d restart phases over one prof_clk period, k + 1 in each of the first %0d ev_clk periods after the restart",
                   counters, LATE_PHASES, LATE_PERIODS));
    count_from_staggered_edges();
    epoch = gray(1);
    #100;
    for (int p = 0; p < LATE_PHASES; p++) begin
      phase = prof_period * real'(p) / real'(LATE_PHASES);
      for (int j = 1; j <= LATE_PERIODS; j++) begin
        late_restart_trial(k, phase, j, failed);
        if (failed) begin
          failing++;
          failing_in[j]++;
        end
        k = (k + 2) % 512;
      end
      if (p % 10 == 9) note($sformatf("late: %0d of %0d restarts done, %0d failing", LATE_PERIODS * (p + 1), LATE_PERIODS * LATE_PHASES, failing));
    end
    note($sformatf("late: failing restarts by period of the change to k + 1: %0d, %0d, %0d, %0d", failing_in[1], failing_in[2], failing_in[3], failing_in[4]));

    // Show that the model took the capture count late at least once
`ifdef SYNC_LATE_MODEL
    note($sformatf("late: the capture count synchronizer resolved late %0d times", dut.u_slice.u_feed.u_count_sync.late_count));
    if (dut.u_slice.u_feed.u_count_sync.late_count == 0) fail("late: the capture count synchronizer never resolved late");
`else
    fail("late: this build has the plain synchronizer, and the run needs the model with a late first stage");
`endif
    note($sformatf("late: %0d of %0d restarts failed", failing, LATE_PERIODS * LATE_PHASES));
  endtask

  // Run ctrl

  localparam int LINE_OLD = 8'h12;
  localparam int LINE_NEW = 8'h56;
  localparam int LINE_MIXED = 8'h52;

  function automatic logic [31:0] counter_ctrl(bit enable, bit clear, int select, logic [7:0] match, logic [7:0] mask);
    logic [7:0] select_bits = select[7:0];
    return {mask, match, select_bits, 6'b0, clear, enable};
  endfunction

  task automatic read_value(input int c, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    cfg_read_word(8 * c + WORD_VALUE_LO, low);
    cfg_read_word(8 * c + WORD_VALUE_LO + 1, high);
    value = {high[15:0], low};
  endtask

  // Write CTRL with enable, clear and line 0x12, then clear with line 0x56 while only line
  // 0x52 is high, which takes the group of 0x56 and the position of 0x12. No selected line
  // was ever high, so the counter must read 0.
  task automatic mixed_line_trial(int trial, int c, bit enable);
    logic [47:0] value;
    @(negedge ev_clk);
    events = '0;
    events[LINE_MIXED] = 1'b1;
    ctx = 8'($urandom);
    cfg_write_word(8 * c, counter_ctrl(1'b1, 1'b1, LINE_OLD, 8'h00, 8'h00));
    #(20.0 + real'($urandom_range(40000, 0)) / 1000.0);
    cfg_write_word(8 * c, counter_ctrl(enable, 1'b1, LINE_NEW, 8'h00, 8'h00));
    #30;
    read_value(c, value);
    if (value != 0) fail($sformatf("ctrl trial %0d: counter %0d reads %0d after a clear to line 0x%02h with enable %0d, expected 0", trial, c, value, LINE_NEW, enable));
  endtask

  // Hold both lines high from edge first to edge last and write CTRL in between. The write
  // takes effect on an edge w. The events up to edge w - 4 count by the old fields, those
  // from w on by the new ones, and the three in between are lost.
  task automatic in_flight_trial(input int trial, input int c, input logic [31:0] old_ctrl, input logic [31:0] new_ctrl,
                                 input int old_line, input int new_line, input bit mixed, input logic [7:0] context_id);
    int first;
    int last;
    logic [47:0] value;

    @(negedge ev_clk);
    events = '0;
    ctx = context_id;
    cfg_write_word(8 * c, old_ctrl | 32'h2);
    repeat (8) @(negedge ev_clk);
    events[old_line] = 1'b1;
    events[new_line] = 1'b1;
    events[LINE_MIXED] = mixed;
    first = ev_edge_time.size();
    repeat (6 + $urandom_range(12, 0)) @(negedge ev_clk);
    #(real'($urandom_range(900, 0)) / 1000.0);
    cfg_write_word(8 * c, new_ctrl);
    repeat (4 + $urandom_range(8, 0)) @(negedge ev_clk);
    events = '0;
    last = ev_edge_time.size() - 1;
    repeat (8) @(negedge ev_clk);
    read_value(c, value);
    if (value != 48'(last - first + 1 - 3)) begin
      fail($sformatf("ctrl trial %0d: counter %0d counted %0d of %0d edges across CTRL 0x%08h to 0x%08h, expected %0d", trial, c, value,
                     last - first + 1, old_ctrl, new_ctrl, last - first + 1 - 3));
    end
  endtask

  // Write CTRL with clear and new fields that count nothing, while the old fields and the
  // mixed line count on every edge. The counter must read 0.
  task automatic clear_trial(input int trial, input int c, input logic [31:0] old_ctrl, input logic [31:0] new_ctrl,
                             input logic [255:0] lines, input logic [7:0] context_id);
    logic [47:0] value;
    @(negedge ev_clk);
    events = '0;
    ctx = context_id;
    cfg_write_word(8 * c, old_ctrl | 32'h2);
    @(negedge ev_clk);
    events = lines;
    repeat (6 + $urandom_range(12, 0)) @(negedge ev_clk);
    #(real'($urandom_range(900, 0)) / 1000.0);
    cfg_write_word(8 * c, new_ctrl | 32'h2);
    repeat (4 + $urandom_range(8, 0)) @(negedge ev_clk);
    events = '0;
    repeat (8) @(negedge ev_clk);
    read_value(c, value);
    if (value != 0) fail($sformatf("ctrl trial %0d: counter %0d reads %0d after CTRL 0x%08h to 0x%08h with clear, expected 0", trial, c, value, old_ctrl, new_ctrl));
  endtask

  // The clocks' pattern repeats after 1,000 ev_clk periods, 909 prof_clk periods at the
  // rated clocks. A write started on the same prof_clk edge of the pattern takes effect on
  // the same ev_clk edge, so one trial can find that edge and later ones can place events
  // around it.
  localparam int PATTERN_EDGES = 1000;

  function automatic bit pattern_repeats();
    return prof_period * $floor(real'(PATTERN_EDGES) * ev_period / prof_period + 0.5) == real'(PATTERN_EDGES) * ev_period;
  endfunction

  // Start a CTRL write at time start, a falling prof_clk edge, with line held high on edge
  // event_edge alone, or on every edge from event_edge to last_edge. Return the counter's value.
  task automatic timed_write(input real start, input int c, input logic [31:0] old_ctrl, input logic [31:0] new_ctrl,
                             input int line, input int event_edge, input int last_edge, output logic [47:0] value);
    if ($realtime > start - 300.0) begin
      fail($sformatf("ctrl: a timed write at %0.3f ns was called too late", start));
      value = '1;
      return;
    end
    cfg_write_word(8 * c, old_ctrl | 32'h2);
    fork
      begin
        #(start - 0.3 - $realtime);
        cfg_write_word(8 * c, new_ctrl);
      end
      begin
        while (ev_edge_time.size() < event_edge) @(negedge ev_clk);
        events[line] = 1'b1;
        while (ev_edge_time.size() <= last_edge) @(negedge ev_clk);
        events[line] = 1'b0;
      end
    join
    repeat (8) @(negedge ev_clk);
    read_value(c, value);
  endtask

  // Find edge w from a write that sets clear and keeps the fields, with the line high on
  // every edge around it. The events from w on count, the earlier ones are cleared or lost.
  task automatic find_write_edge(input real start, input int c, input int near_edge, output int write_edge);
    logic [47:0] value;
    int last = near_edge + 60;
    timed_write(start, c, counter_ctrl(1'b1, 1'b0, LINE_OLD, 8'h00, 8'h00), counter_ctrl(1'b1, 1'b1, LINE_OLD, 8'h00, 8'h00), LINE_OLD,
                near_edge - 60, last, value);
    write_edge = last + 1 - int'(value);
  endtask

  function automatic string edge_name(int offset);
    return offset < 0 ? $sformatf("w%0d", offset) : $sformatf("w+%0d", offset);
  endfunction

  // Place one event around edge w at several phases of the write against ev_clk
  task automatic boundary_edges();
    real start;
    real anchor;
    int near_edge;
    int write_edge;
    int again;
    int c;
    int trial = 0;
    int offset [8] = '{-4, -3, -1, 0, -1, -4, 0, -5};
    bit old_line [8] = '{1, 1, 1, 0, 0, 1, 0, 1};
    bit clear [8] = '{0, 0, 0, 0, 0, 1, 1, 1};
    bit counted [8] = '{1, 0, 0, 1, 0, 0, 1, 0};
    logic [47:0] value;
    string got;

    if (!pattern_repeats()) begin
      fail($sformatf("ctrl: prof_clk at %0.3f ns does not repeat with ev_clk every %0d ev_clk periods", prof_period, PATTERN_EDGES));
      return;
    end
    @(negedge prof_clk);
    anchor = $realtime + 400.0;
    for (int phase = 0; phase < 4; phase++) begin
      c = (5 * phase + 2) % counters;
      start = anchor + real'(phase) * (real'(10 * PATTERN_EDGES) * ev_period + 7.0 * prof_period);
      near_edge = ev_edge_time.size() + int'((start - $realtime) / ev_period);
      find_write_edge(start, c, near_edge, write_edge);
      got = "";
      for (int k = 0; k < 8; k++) begin
        start += real'(PATTERN_EDGES) * ev_period;
        timed_write(start, c, counter_ctrl(1'b1, 1'b0, LINE_OLD, 8'h00, 8'h00), counter_ctrl(1'b1, clear[k], LINE_NEW, 8'h00, 8'h00),
                    old_line[k] ? LINE_OLD : LINE_NEW, write_edge + (k + 1) * PATTERN_EDGES + offset[k],
                    write_edge + (k + 1) * PATTERN_EDGES + offset[k], value);
        got = {got, $sformatf(" %0d", value)};
        if (value != 48'(counted[k])) begin
          fail($sformatf("ctrl boundary trial %0d: line 0x%02h high on edge %0s of a write %0s clear gave %0d, expected %0d", trial,
                         old_line[k] ? LINE_OLD : LINE_NEW, edge_name(offset[k]), clear[k] ? "with" : "without", value, counted[k]));
        end
        trial++;
      end
      start += real'(PATTERN_EDGES) * ev_period;
      find_write_edge(start, c, write_edge + 9 * PATTERN_EDGES, again);
      if (again != write_edge + 9 * PATTERN_EDGES) fail($sformatf("ctrl: the write moved from edge w to %0s at the same phase", edge_name(again - write_edge - 9 * PATTERN_EDGES)));
      note($sformatf("ctrl: phase %0d, events on w-4, w-3, w-1, w, w-1, w-4, w, w-5 gave%0s", phase, got));
    end
  endtask

  task automatic test_ctrl();
    logic [31:0] data;
    logic [255:0] lines;
    int c;

    cfg_read_word(WORD_INFO, data);
    counters = int'(data[7:0]);

    note("ctrl: CTRL cleared from line 0x12 to line 0x56 while only line 0x52 is high, 24 trials");
    for (int trial = 0; trial < 24; trial++) mixed_line_trial(trial, (5 * trial) % counters, trial % 2);

    note("ctrl: CTRL written while both the old and the new line are high on every edge, 24 trials");
    for (int trial = 0; trial < 24; trial++) begin
      c = (7 * trial + 3) % counters;
      case (trial % 6)
        0: in_flight_trial(trial, c, counter_ctrl(1'b1, 1'b0, LINE_OLD, 8'h00, 8'h00), counter_ctrl(1'b1, 1'b0, LINE_NEW, 8'h00, 8'h00),
                           LINE_OLD, LINE_NEW, 1'b0, 8'h3C);
        1: in_flight_trial(trial, c, counter_ctrl(1'b1, 1'b0, LINE_OLD, 8'h00, 8'h00), counter_ctrl(1'b1, 1'b0, LINE_NEW, 8'h00, 8'h00),
                           LINE_OLD, LINE_NEW, 1'b1, 8'h3C);
        2: in_flight_trial(trial, c, counter_ctrl(1'b1, 1'b0, LINE_OLD, 8'h3C, 8'hF0), counter_ctrl(1'b1, 1'b0, LINE_OLD, 8'h0C, 8'h0F),
                           LINE_OLD, LINE_OLD, 1'b1, 8'h3C);
        3: in_flight_trial(trial, c, counter_ctrl(1'b1, 1'b0, LINE_OLD, 8'h00, 8'h00), counter_ctrl(1'b1, 1'b0, 8'h1A, 8'h00, 8'h00),
                           LINE_OLD, 8'h1A, 1'b1, 8'h3C);
        4: in_flight_trial(trial, c, counter_ctrl(1'b1, 1'b0, LINE_OLD, 8'h00, 8'h00), counter_ctrl(1'b1, 1'b0, 8'h72, 8'h00, 8'h00),
                           LINE_OLD, 8'h72, 1'b1, 8'h3C);
        default: in_flight_trial(trial, c, counter_ctrl(1'b1, 1'b0, LINE_OLD, 8'h00, 8'h00), counter_ctrl(1'b1, 1'b0, LINE_OLD, 8'h00, 8'h00),
                                 LINE_OLD, LINE_OLD, 1'b1, 8'h3C);
      endcase
    end

    note("ctrl: CTRL cleared to fields that count nothing while the old fields count on every edge, 18 trials");
    for (int trial = 0; trial < 18; trial++) begin
      c = (11 * trial + 1) % counters;
      lines = '0;
      lines[LINE_OLD] = 1'b1;
      lines[LINE_MIXED] = 1'b1;
      case (trial % 3)
        0: clear_trial(trial, c, counter_ctrl(1'b1, 1'b0, LINE_OLD, 8'h00, 8'h00), counter_ctrl(1'b1, 1'b0, LINE_NEW, 8'h00, 8'h00), lines, 8'h3C);
        1: begin
          lines[LINE_NEW] = 1'b1;
          clear_trial(trial, c, counter_ctrl(1'b1, 1'b0, LINE_OLD, 8'h00, 8'h00), counter_ctrl(1'b0, 1'b0, LINE_NEW, 8'h00, 8'h00), lines, 8'h3C);
        end
        default: clear_trial(trial, c, counter_ctrl(1'b1, 1'b0, LINE_OLD, 8'h3C, 8'hFF), counter_ctrl(1'b1, 1'b0, LINE_OLD, 8'hC3, 8'hFF), lines, 8'h3C);
      endcase
    end

    note("ctrl: one event on each edge around the write's edge w, 32 trials at 4 phases");
    events = '0;
    boundary_edges();
  endtask

  // Run enable

  // A SAMPLER write crosses by the same handshake as a CTRL write, so one started at the
  // same point of the clocks' pattern takes effect on the same edge w. A CTRL write finds
  // w, and the SAMPLER writes of the later trials start at that point.
  localparam int SETUP_ISSUE = -150;
  localparam int LATE_RETURN = 40;

  // Walk the requests of one tag in edge order as the sampler takes them, and give the
  // edges of the sample that they make, if any, and the number of orphans
  function automatic void predict_requests(input int count, input int at [3], input bit is_issue [3], input bit taken [3],
                                           output int issue_edge, output int return_edge, output int orphans_due);
    bit outstanding = 1'b0;
    int issued = -1;
    issue_edge = -1;
    return_edge = -1;
    orphans_due = 0;
    for (int i = 0; i < count; i++) begin
      if (!taken[i]) continue;
      if (is_issue[i]) begin
        outstanding = 1'b1;
        issued = at[i];
      end else if (outstanding) begin
        outstanding = 1'b0;
        issue_edge = issued;
        return_edge = at[i];
      end else begin
        orphans_due++;
      end
    end
  endfunction

  function automatic bit outcome_matches(input int count, input int at [3], input bit is_issue [3], input bit taken [3], input int orphans_seen);
    int issue_edge;
    int return_edge;
    int orphans_due;
    predict_requests(count, at, is_issue, taken, issue_edge, return_edge, orphans_due);
    if (orphans_seen != orphans_due) return 1'b0;
    if (return_edge < 0) return samples.size() == 0;
    return samples.size() == 1 && within_tick(samples[0], true_ticks(issue_edge, return_edge));
  endfunction

  // Start a SAMPLER write of new_enable at time start, a falling prof_clk edge, which takes
  // effect on edge write_edge, and put one request of the tag on edge w + offset. An issue
  // there is returned on w+40. A return there follows an issue on w-150 and is followed by
  // a second return on w+40, which makes the sample if the first was ignored and an orphan
  // if it was taken. A write of 0 is followed at once by a write of 1, so that the sampler
  // is enabled again well before w+40. The outcome names how the probe was judged.
  task automatic enable_trial(input int trial, input real start, input int write_edge, input bit new_enable, input bit probe_issue,
                              input int offset, input int tag, output string outcome);
    bit old_enable = !new_enable;
    bit expect_taken = offset >= -2 ? new_enable : old_enable;
    int count = 0;
    int at [3];
    bit is_issue [3];
    bit taken [3];
    int probe;
    int first;
    int orphans_before;
    int orphans_seen;
    bit as_taken;
    bit as_ignored;
    logic [31:0] data;
    logic [15:0] program_words [$];
    string seen = "";
    string what = $sformatf("%s on edge %s of a SAMPLER write %0d to %0d", probe_issue ? string'("issue") : string'("return"), edge_name(offset),
                            old_enable, new_enable);

    outcome = "unrun";
    if ($realtime > start - 400.0) begin
      fail($sformatf("enable trial %0d: called at %0.3f ns, too late for the write at %0.3f ns", trial, $realtime, start));
      return;
    end

    // Plan the requests in edge order
    if (!probe_issue) begin
      at[count] = write_edge + SETUP_ISSUE;
      is_issue[count] = 1'b1;
      taken[count] = 1'b1;
      count++;
    end
    probe = count;
    at[count] = write_edge + offset;
    is_issue[count] = probe_issue;
    count++;
    at[count] = write_edge + LATE_RETURN;
    is_issue[count] = 1'b0;
    taken[count] = 1'b1;
    count++;

    // Set the old value, or enable for the setup issue
    cfg_write_word(WORD_SAMPLER, probe_issue ? 32'(old_enable) : 32'h1);
    cfg_read_word(WORD_ORPHANS, data);
    orphans_before = int'(data);
    samples.delete();
    request_edge.delete();
    request_word.delete();

    // Load the program between a rising and a falling edge, so that word i is registered
    // on edge first + i
    @(posedge ev_clk);
    #(ev_period / 4.0);
    first = ev_edge_time.size();
    for (int i = first; i <= write_edge + LATE_RETURN; i++) program_words.push_back(16'h0000);
    for (int i = 0; i < count; i++) program_words[at[i] - first] |= is_issue[i] ? issue_word(tag) : return_word(tag);
    foreach (program_words[i]) request_program.push_back(program_words[i]);

    // Disable after the setup issue, ahead of a write of 1
    if (!probe_issue && new_enable) begin
      while (ev_edge_time.size() < write_edge + SETUP_ISSUE + 6) @(negedge ev_clk);
      cfg_write_word(WORD_SAMPLER, 32'h0);
      if (ev_edge_time.size() > write_edge - 40) fail($sformatf("enable trial %0d: the write of 0 ahead of the trial ended on edge %s", trial,
                                                                edge_name(ev_edge_time.size() - write_edge)));
    end

    // Write the new value, and enable again after a 0
    #(start - 0.3 - $realtime);
    cfg_write_word(WORD_SAMPLER, 32'(new_enable));
    if (!new_enable) begin
      cfg_write_word(WORD_SAMPLER, 32'h1);
      if (ev_edge_time.size() > write_edge + LATE_RETURN - 4) fail($sformatf("enable trial %0d: the write of 1 after the trial ended on edge %s",
                                                                             trial, edge_name(ev_edge_time.size() - write_edge)));
    end

    // Collect the samples and orphans
    while (request_program.size() > 0) @(negedge ev_clk);
    #100;
    cfg_read_word(WORD_ORPHANS, data);
    orphans_seen = int'(data) - orphans_before;
    foreach (samples[i]) seen = {seen, $sformatf(" %0d", samples[i])};

    // Check that each request was registered on its edge
    if (request_edge.size() != count) begin
      fail($sformatf("enable trial %0d: %0d requests registered, %0d planned", trial, request_edge.size(), count));
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (request_edge[i] != at[i]) begin
        fail($sformatf("enable trial %0d: request %0d registered on edge %s, planned for %s", trial, i, edge_name(request_edge[i] - write_edge),
                       edge_name(at[i] - write_edge)));
        return;
      end
    end

    // Judge the probe from the samples and orphans
    taken[probe] = 1'b1;
    as_taken = outcome_matches(count, at, is_issue, taken, orphans_seen);
    taken[probe] = 1'b0;
    as_ignored = outcome_matches(count, at, is_issue, taken, orphans_seen);
    outcome = as_taken ? string'("taken") : as_ignored ? string'("ignored") : string'("neither");
    if (as_taken != expect_taken || as_ignored == expect_taken) begin
      fail($sformatf("enable trial %0d: %s, tag %0d, was %s, expected %s (samples%s, %0d orphans)", trial, what, tag, outcome,
                     expect_taken ? string'("taken") : string'("ignored"), samples.size() == 0 ? string'(" none") : seen, orphans_seen));
    end
  endtask

  task automatic test_enable();
    logic [31:0] data;
    real anchor;
    real start;
    int near_edge;
    int write_edge;
    int again;
    int c;
    int pattern;
    int trial = 0;
    int offsets [5] = '{-4, -3, -2, -1, 0};
    string outcome;
    string got;

    cfg_read_word(WORD_INFO, data);
    counters = int'(data[7:0]);
    if (!pattern_repeats()) begin
      fail($sformatf("enable: prof_clk at %0.3f ns does not repeat with ev_clk every %0d ev_clk periods", prof_period, PATTERN_EDGES));
      return;
    end
    note("enable: one issue or return on each edge from w-4 to w of a SAMPLER write, 20 trials at each of 4 phases");
    cfg_write_word(WORD_SAMPLER, 32'h1);

    @(negedge prof_clk);
    anchor = $realtime + 400.0;
    for (int phase = 0; phase < 4; phase++) begin

      // Find w from a CTRL write
      c = (5 * phase + 2) % counters;
      start = anchor + real'(phase) * (real'(22 * PATTERN_EDGES) * ev_period + 7.0 * prof_period);
      near_edge = ev_edge_time.size() + int'((start - $realtime) / ev_period);
      find_write_edge(start, c, near_edge, write_edge);
      pattern = 0;

      // Write 1 and then 0, with an issue and then a return on each edge
      for (int step = 0; step < 4; step++) begin
        got = "";
        foreach (offsets[k]) begin
          pattern++;
          enable_trial(trial, start + real'(pattern * PATTERN_EDGES) * ev_period, write_edge + pattern * PATTERN_EDGES, step < 2, step % 2 == 0,
                       offsets[k], (7 * trial + 3) % TAGS, outcome);
          got = {got, " ", outcome};
          trial++;
        end
        note($sformatf("enable: phase %0d, SAMPLER %0d to %0d, %s on w-4 to w:%s", phase, step < 2 ? 0 : 1, step < 2 ? 1 : 0,
                       step % 2 == 0 ? string'("issues") : string'("returns"), got));
      end

      // Repeat the CTRL write at the same point
      pattern++;
      find_write_edge(start + real'(pattern * PATTERN_EDGES) * ev_period, c, write_edge + pattern * PATTERN_EDGES, again);
      if (again != write_edge + pattern * PATTERN_EDGES) begin
        fail($sformatf("enable: the CTRL write moved from edge w to %0s at the same phase", edge_name(again - write_edge - pattern * PATTERN_EDGES)));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("period_ns=%f", prof_period));
    void'($value$plusargs("epoch_delay_ns=%f", epoch_delay));
    void'($urandom(seed));
    note($sformatf("run %s, seed %0d, epoch port delayed %0.3f ns", test_name, seed, epoch_delay));
    fork
      begin
        #100000;
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none
    options_ready = 1;
    #60;
    ev_rst_n = 1'b1;
    prof_rst_n = 1'b1;
    #40;
    if (test_name == "latency") test_latency();
    else if (test_name == "ports") test_ports();
    else if (test_name == "ctrl") test_ctrl();
    else if (test_name == "sampler") test_sampler();
    else if (test_name == "restart") test_restart();
    else if (test_name == "enable") test_enable();
    else if (test_name == "late") test_late();
    else fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
