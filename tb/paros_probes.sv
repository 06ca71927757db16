// Paros-PMU internal probes

module paros_probes (
  input logic            prof_clk,
  input logic            prof_rst_n,
  input logic            test_mode,
  input logic [3:0]      rec_valid,
  input logic [3:0]      rec_ready,
  input logic            bank_request,
  input logic [7:0]      bank_select,
  input logic            held_valid,
  input logic [7:0]      held_target,
  input logic            reader_wants,
  input logic [7:0]      reader_target,
  input logic [3:0]      ev_clk,
  input logic [3:0]      sampler_clk,
  input logic [3:0]      sampler_enable,
  input logic [3:0]      request_pending,
  input logic [3:0]      ev_crossing_rst_n,
  input logic            prof_rst_port_n,
  input logic [3:0]      ev_rst_n,
  input logic [3:0]      slice_rec_valid,
  input logic [3:0]      slice_rec_ready,
  input logic [3:0][63:0] slice_rec_data,
  input logic [3:0][8:0] slice_epoch,
  input logic [8:0]      top_epoch,
  input logic            accept_open
);

  // Slice link after an idle gap

  int        last_taken = -1;
  bit        link_idle = 1'b0;
  int        waiting_slice = -1;
  longint    owner_takes = 0;
  longint    other_takes = 0;
  longint    link_faults = 0;
  int        stall_quiet = 0;

  function automatic int one_slice(logic [3:0] lines);
    int found = -1;
    for (int s = 0; s < 4; s++) begin
      if (lines[s]) found = (found < 0) ? s : 4;
    end
    return found;
  endfunction

  always @(posedge prof_clk) begin
    int offered;
    if (!prof_rst_n || test_mode || stall_quiet > 0) begin
      last_taken = -1;
      link_idle = 1'b0;
      waiting_slice = -1;
    end else begin

      // Expect a slice offered alone after the gap to be taken one cycle later
      if (waiting_slice >= 0) begin
        if (!(rec_valid[waiting_slice] && rec_ready[waiting_slice])) begin
          link_faults++;
          if (link_faults <= 5) paros_tb.fail($sformatf("probe: slice %0d's first record after an idle gap not taken one cycle after rec_valid rose", waiting_slice));
        end else begin
          other_takes++;
        end
        waiting_slice = -1;
      end

      // Expect the record of the slice taken last to be taken as rec_valid rises
      offered = one_slice(rec_valid);
      if (link_idle && rec_valid != 4'b0000) begin
        if (last_taken >= 0 && rec_valid[last_taken]) begin
          if (!rec_ready[last_taken]) begin
            link_faults++;
            if (link_faults <= 5) paros_tb.fail($sformatf("probe: slice %0d, taken last, offered a record after an idle gap and rec_ready was low", last_taken));
          end else begin
            owner_takes++;
          end
        end else if (offered >= 0 && offered < 4) begin
          if (rec_ready[offered]) begin
            link_faults++;
            if (link_faults <= 5) paros_tb.fail($sformatf("probe: slice %0d's first record after an idle gap taken at once, though another slice or none was taken last", offered));
          end
          waiting_slice = offered;
        end
      end

      link_idle = rec_valid == 4'b0000;
      for (int s = 0; s < 4; s++) begin
        if (rec_valid[s] && rec_ready[s]) last_taken = s;
      end
    end
  end

  // Slice record ports

  // A record taken at a slice's port 16 or more prof_clk cycles after the last epoch
  // change at its epoch port must be followed in the next cycle by the slice's next
  // record. That is counter c + 1 of the same drain, or counter 0 of the port's epoch when
  // the record taken belongs to an older drain, which the capture ended or restarted.
  // The rule holds only with both clocks running at their periods, so a take is left out
  // when a reset of either domain came less than 200 cycles before the epoch change, or
  // a stopped ev_clk or a missed prof_clk edge less than 32 cycles before it, and its
  // check is dropped when a reset comes in between.
  localparam int COUNTERS = paros_pkg::COUNTERS;
  localparam int FOLLOW_CYCLES = 16;
  localparam longint RESET_MARGIN = 200;
  localparam longint STOP_MARGIN = 32;
  localparam real PROF_PERIOD_NS = 1.000;
  localparam real EV_PERIOD_NS = 0.909;

  longint    port_cycle = 0;
  real       prof_edge_time = 0.0;
  real       ev_edge_time [4] = '{0.0, 0.0, 0.0, 0.0};
  longint    epoch_change_cycle [4] = '{0, 0, 0, 0};
  longint    reset_cycle [4] = '{0, 0, 0, 0};
  longint    stop_cycle [4] = '{0, 0, 0, 0};
  logic [8:0] epoch_seen [4] = '{9'd0, 9'd0, 9'd0, 9'd0};
  bit        record_due [4] = '{0, 0, 0, 0};
  bit        due_across [4] = '{0, 0, 0, 0};
  int        due_epoch [4];
  int        due_counter [4];
  longint    due_cycle [4];
  longint    follow_checks = 0;
  longint    across_checks = 0;
  longint    follow_faults = 0;

  function automatic int gray_to_binary(logic [8:0] gray);
    logic [8:0] value = gray;
    for (int shift = 1; shift < 9; shift++) value = value ^ (gray >> shift);
    return int'(value);
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("epoch %0d counter %0d", record[63:55], record[52:48]);
  endfunction

  for (genvar q = 0; q < 4; q++) begin : g_ev_edge
    always @(posedge ev_clk[q]) ev_edge_time[q] = $realtime;
  end

  always @(negedge prof_clk) begin
    logic [63:0] record;
    int epoch_now;
    if (!test_mode) begin
      port_cycle++;

      // Note resets and stopped clocks
      for (int s = 0; s < 4; s++) begin
        if (!prof_rst_port_n || !prof_rst_n || !ev_rst_n[s]) reset_cycle[s] = port_cycle;
        if ($realtime - ev_edge_time[s] > 1.5 * EV_PERIOD_NS || $realtime - prof_edge_time > 1.5 * PROF_PERIOD_NS) begin
          stop_cycle[s] = port_cycle;
        end
      end
      prof_edge_time = $realtime;

      for (int s = 0; s < 4; s++) begin
        record = slice_rec_data[s];

        // Check the record due after last cycle's take
        if (record_due[s]) begin
          record_due[s] = 1'b0;
          if (reset_cycle[s] < due_cycle[s]) begin
            if (!slice_rec_valid[s] || int'(record[63:55]) != due_epoch[s] || int'(record[52:48]) != due_counter[s]) begin
              follow_faults++;
              if (follow_faults <= 5) begin
                paros_tb.fail($sformatf("probe: slice %0d's rec_valid %0b (%s) in the cycle after a take, where epoch %0d counter %0d was due",
                                        s, slice_rec_valid[s], record_text(record), due_epoch[s], due_counter[s]));
              end
            end else begin
              follow_checks++;
              if (due_across[s]) across_checks++;
            end
          end
        end

        if (slice_epoch[s] != epoch_seen[s]) begin
          epoch_seen[s] = slice_epoch[s];
          epoch_change_cycle[s] = port_cycle;
        end

        // Work out the next record after a take
        if (slice_rec_valid[s] && slice_rec_ready[s] &&
            port_cycle - epoch_change_cycle[s] >= FOLLOW_CYCLES &&
            reset_cycle[s] + RESET_MARGIN < epoch_change_cycle[s] &&
            stop_cycle[s] + STOP_MARGIN < epoch_change_cycle[s]) begin
          epoch_now = gray_to_binary(slice_epoch[s]);
          due_epoch[s] = epoch_now;
          due_cycle[s] = port_cycle;
          if (int'(record[63:55]) != epoch_now) begin
            record_due[s] = 1'b1;
            due_across[s] = 1'b1;
            due_counter[s] = 0;
          end else if (int'(record[52:48]) + 1 < COUNTERS) begin
            record_due[s] = 1'b1;
            due_across[s] = 1'b0;
            due_counter[s] = int'(record[52:48]) + 1;
          end
        end
      end
    end
  end

  // Stall slice 0 across a capture

  // The merge takes a waiting record within three cycles, so a record waits across a
  // capture only when rec_ready is held low at the slice's own port. In the epoch run
  // the first record of slice 0 that the merge discards (an epoch other than the top's,
  // or a drain that has closed) is held there until 20 cycles after the next epoch change
  // at the port. The merge still sees valid on the port and discards every copy it
  // takes, so the bench's own checks are unaffected. The link probe rests meanwhile.
  localparam int STALL_AFTER_CHANGE = 20;
  localparam int STALL_LIMIT = 400;

  string     test_name = "";
  bit        stall_used = 1'b0;
  bit        stall_active = 1'b0;
  int        stall_cycles = 0;
  int        stall_after = -1;
  logic [8:0] stall_epoch;
  logic [63:0] stall_record;
  longint    stalls = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
  end

  always @(negedge prof_clk) begin
    logic [63:0] record;
    record = slice_rec_data[0];
    if (stall_quiet > 0 && !stall_active) stall_quiet--;

    // Start on a stale record of slice 0, once
    if (test_name == "epoch" && !stall_used && !test_mode && slice_rec_valid[0] &&
        port_cycle > reset_cycle[0] + RESET_MARGIN && port_cycle > stop_cycle[0] + 2 &&
        (record[63:55] != top_epoch || !accept_open)) begin
      stall_used = 1'b1;
      stall_active = 1'b1;
      stall_cycles = 0;
      stall_after = -1;
      stall_quiet = 4;
      stall_epoch = slice_epoch[0];
      stall_record = record;
      force paros_tb.dut.u_slice0.rec_ready = 1'b0;
      $display("%10.3f ns  probe: slice 0's rec_ready held low with %s waiting", $realtime, record_text(record));
    end else if (stall_active) begin
      stall_cycles++;
      if (stall_after < 0 && slice_epoch[0] != stall_epoch) stall_after = 0;
      else if (stall_after >= 0) stall_after++;

      // Expect the record to wait unchanged
      if (!slice_rec_valid[0] || record != stall_record) begin
        paros_tb.fail($sformatf("probe: slice 0's record (%s) changed to rec_valid %0b (%s) while rec_ready was held low",
                                record_text(stall_record), slice_rec_valid[0], record_text(record)));
        stall_cycles = STALL_LIMIT;
      end

      // Release 20 cycles after the change, or at the limit
      if (stall_after == STALL_AFTER_CHANGE || stall_cycles >= STALL_LIMIT) begin
        release paros_tb.dut.u_slice0.rec_ready;
        stall_active = 1'b0;
        if (stall_after == STALL_AFTER_CHANGE) stalls++;
        $display("%10.3f ns  probe: slice 0's rec_ready released after %0d cycles, %0s", $realtime, stall_cycles,
                 stall_after == STALL_AFTER_CHANGE ? "across an epoch change" : "with no epoch change");
      end
    end
  end

  // Bank cycles that AHB, the writer and the reader want at once

  longint    bank_meetings = 0;
  longint    writer_meetings = 0;
  longint    reader_meetings = 0;

  always @(posedge prof_clk) begin
    bit writer_hit;
    bit reader_hit;
    if (prof_rst_n && !test_mode && bank_request) begin
      writer_hit = held_valid && (bank_select & held_target) != 8'h00;
      reader_hit = reader_wants && (bank_select & reader_target) != 8'h00;
      if (writer_hit && reader_hit) bank_meetings++;
      if (writer_hit) writer_meetings++;
      if (reader_hit) reader_meetings++;
    end
  end

  // Sampler gate while the sampler is idle

  longint    idle_edges [4] = '{0, 0, 0, 0};
  longint    gate_faults = 0;
  longint    gated_edges [4] = '{0, 0, 0, 0};

  for (genvar q = 0; q < 4; q++) begin : g_sampler

    // The sampler is idle while SAMPLER.enable is clear, both resets are
    // released and no register access is in flight. The gate enable is
    // registered and then latched, so the gated clock must stay low on the
    // edge after the one that saw the sampler idle.
    bit      idle_latest = 1'b0;
    bit      idle_before = 1'b0;
    longint  seen_edges = 0;

    always @(posedge sampler_clk[q]) gated_edges[q]++;

    always @(posedge ev_clk[q]) begin
      idle_before = idle_latest;
      idle_latest = !test_mode && !sampler_enable[q] && !request_pending[q] && ev_crossing_rst_n[q];
    end

    always @(negedge ev_clk[q]) begin
      if (idle_before && !test_mode) begin
        idle_edges[q]++;
        if (gated_edges[q] != seen_edges) begin
          gate_faults++;
          if (gate_faults <= 5) paros_tb.fail($sformatf("probe: slice %0d's sampler clock ran while the sampler was idle", q));
        end
      end
      seen_edges = gated_edges[q];
    end
  end

  final begin
    $display("PROBE link owner_takes %0d other_takes %0d faults %0d", owner_takes, other_takes, link_faults);
    $display("PROBE banks ahb_writer_reader %0d ahb_writer %0d ahb_reader %0d", bank_meetings, writer_meetings, reader_meetings);
    $display("PROBE feed takes %0d across %0d stalls %0d faults %0d", follow_checks, across_checks, stalls, follow_faults);
    $display("PROBE sampler idle_edges %0d %0d %0d %0d faults %0d", idle_edges[0], idle_edges[1], idle_edges[2], idle_edges[3], gate_faults);
  end

endmodule

bind paros_pmu paros_probes u_probes (
  .prof_clk          (prof_clk_muxed),
  .prof_rst_n        (prof_rst_sync_n),
  .test_mode         (test_mode),
  .rec_valid         (rec_valid),
  .rec_ready         (rec_ready),
  .bank_request      (bank_request),
  .bank_select       (bank_select),
  .held_valid        (held_valid),
  .held_target       (held_target),
  .reader_wants      (u_trace_reader.active & u_trace_reader.enable & !u_trace_reader.reads_done & (u_trace_reader.room | u_trace_reader.room_on_take)),
  .reader_target     (u_trace_reader.read_target),
  .ev_clk            (ev_clk_muxed),
  .sampler_clk       ({u_slice3.u_slice.sampler_clk, u_slice2.u_slice.sampler_clk, u_slice1.u_slice.sampler_clk, u_slice0.u_slice.sampler_clk}),
  .sampler_enable    ({u_slice3.u_slice.sampler_enable, u_slice2.u_slice.sampler_enable, u_slice1.u_slice.sampler_enable, u_slice0.u_slice.sampler_enable}),
  .request_pending   ({u_slice3.u_slice.request_pending, u_slice2.u_slice.request_pending, u_slice1.u_slice.request_pending, u_slice0.u_slice.request_pending}),
  .ev_crossing_rst_n ({u_slice3.u_slice.ev_crossing_rst_n, u_slice2.u_slice.ev_crossing_rst_n, u_slice1.u_slice.ev_crossing_rst_n, u_slice0.u_slice.ev_crossing_rst_n}),
  .prof_rst_port_n   (prof_rst_n),
  .ev_rst_n          (ev_rst_n),
  .slice_rec_valid   ({u_slice3.rec_valid, u_slice2.rec_valid, u_slice1.rec_valid, u_slice0.rec_valid}),
  .slice_rec_ready   ({u_slice3.rec_ready, u_slice2.rec_ready, u_slice1.rec_ready, u_slice0.rec_ready}),
  .slice_rec_data    ({u_slice3.rec_data, u_slice2.rec_data, u_slice1.rec_data, u_slice0.rec_data}),
  .slice_epoch       ({u_slice3.epoch, u_slice2.epoch, u_slice1.epoch, u_slice0.epoch}),
  .top_epoch         (epoch),
  .accept_open       (accept_open)
);
