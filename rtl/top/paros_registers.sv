// Top register file

module paros_registers (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  access,
  input  logic                                  write,
  input  logic [6:0]                            address,
  input  logic [31:0]                           write_data,
  output logic [31:0]                           read_data,
  output logic                                  error,
  input  logic [8:0]                            epoch,
  input  logic                                  drain_active,
  input  logic                                  snapshot_done,
  input  logic                                  interval_skipped,
  input  logic [6:0]                            trace_skipped,
  input  logic                                  trace_truncated,
  input  logic [3:0]                            slice_irq,
  input  logic [paros_pkg::SLOTS-1:0]           table_valid,
  input  logic [paros_pkg::SLOTS-1:0][8:0]      table_epoch,
  input  logic [paros_pkg::SLOTS-1:0][3:0]      table_missing,
  input  logic                                  histogram_clearing,
  output logic                                  run,
  output logic                                  trace,
  output logic                                  trace_setting,
  output logic [31:0]                           interval,
  output logic [31:0]                           drain_timeout,
  output logic                                  histogram_enable,
  output logic [3:0]                            histogram_shift,
  output logic                                  histogram_clear,
  output logic                                  irq
);

  localparam logic [31:0] ID_VALUE = 32'h5041_0300 + 32'(paros_pkg::COUNTERS);

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_INTERVAL = 6'h02;
  localparam logic [5:0] WORD_EPOCH = 6'h03;
  localparam logic [5:0] WORD_SKIPPED = 6'h04;
  localparam logic [5:0] WORD_TRACE_SKIPPED = 6'h05;
  localparam logic [5:0] WORD_TRACE_TRUNCATED = 6'h06;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'h07;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h08;
  localparam logic [5:0] WORD_SNAP_COUNT = 6'h09;
  localparam logic [5:0] WORD_DRAIN_TIMEOUT = 6'h0a;
  localparam logic [5:0] WORD_HIST_CTRL = 6'h0c;

  logic [6:0]  offset;
  logic [5:0]  word;
  logic        status_area;
  logic        mapped;
  logic        writable;
  logic        refused;
  logic        store;
  logic [31:0] read_word;
  logic [31:0] skipped;
  logic [31:0] trace_skip_count;
  logic [31:0] trace_truncate_count;
  logic [31:0] snapshot_count;
  logic [2:0]  sticky;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [31:0] status_word;

  // Take a local copy of the offset, which is stable from the cycle before
  // the access, to keep the decode and read mux off the access block's
  // widely loaded address
  always_ff @(posedge clk) begin
    offset <= address;
  end

  // Decode the offset
  assign word = offset[5:0];
  assign status_area = offset[6];

  always_comb begin
    mapped = 1'b0;
    writable = 1'b0;
    if (status_area) begin
      mapped = 32'(word) < paros_pkg::SLOTS;
    end else begin
      case (word)
        WORD_ID,
        WORD_EPOCH,
        WORD_SKIPPED,
        WORD_TRACE_SKIPPED,
        WORD_TRACE_TRUNCATED,
        WORD_SNAP_COUNT: begin
          mapped = 1'b1;
        end
        WORD_CTRL,
        WORD_INTERVAL,
        WORD_IRQ_STATUS,
        WORD_IRQ_ENABLE,
        WORD_DRAIN_TIMEOUT,
        WORD_HIST_CTRL: begin
          mapped = 1'b1;
          writable = 1'b1;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  assign refused = !mapped || (write && !writable);
  assign store = access & write & writable;

  // Hold the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      trace <= 1'b0;
      interval <= 32'h0000_1000;
      drain_timeout <= 32'h0000_0400;
      irq_enable <= '0;
      histogram_enable <= 1'b0;
      histogram_shift <= '0;
    end else if (store) begin
      case (word)
        WORD_CTRL: begin
          run <= write_data[0];
          trace <= write_data[1];
        end
        WORD_INTERVAL: begin
          interval <= write_data;
        end
        WORD_IRQ_ENABLE: begin
          irq_enable <= write_data[6:0];
        end
        WORD_DRAIN_TIMEOUT: begin
          drain_timeout <= write_data;
        end
        WORD_HIST_CTRL: begin
          histogram_enable <= write_data[0];
          histogram_shift <= write_data[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Flag the write that sets CTRL.trace a cycle ahead of the register, so
  // that the trace reader's gated clock runs on the first edge that sees it
  assign trace_setting = store & word == WORD_CTRL & write_data[1];

  // Start a histogram clear unless one is running
  assign histogram_clear = store & word == WORD_HIST_CTRL & write_data[1] & !histogram_clearing;

  // Count the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped <= '0;
      trace_skip_count <= '0;
      trace_truncate_count <= '0;
      snapshot_count <= '0;
    end else begin
      if (interval_skipped) begin
        skipped <= skipped + 32'd1;
      end
      if (trace_skipped != 7'd0) begin
        trace_skip_count <= trace_skip_count + 32'(trace_skipped);
      end
      if (trace_truncated) begin
        trace_truncate_count <= trace_truncate_count + 32'd1;
      end
      if (snapshot_done) begin
        snapshot_count <= snapshot_count + 32'd1;
      end
    end
  end

  // Keep the sticky interrupt sources; a new event wins over its clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      if (interval_skipped) begin
        sticky[0] <= 1'b1;
      end else if (store && word == WORD_IRQ_STATUS && write_data[4]) begin
        sticky[0] <= 1'b0;
      end
      if (trace_skipped != 7'd0 || trace_truncated) begin
        sticky[1] <= 1'b1;
      end else if (store && word == WORD_IRQ_STATUS && write_data[5]) begin
        sticky[1] <= 1'b0;
      end
      if (snapshot_done) begin
        sticky[2] <= 1'b1;
      end else if (store && word == WORD_IRQ_STATUS && write_data[6]) begin
        sticky[2] <= 1'b0;
      end
    end
  end

  assign irq_status = {sticky, slice_irq};

  // Register the interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Read the status table; an entry reads 0 until its slot is written
  always_comb begin
    status_word = '0;
    for (int k = 0; k < paros_pkg::SLOTS; k++) begin
      if (word == 6'(k) && table_valid[k]) begin
        status_word = {1'b1, 15'h0000, table_missing[k], 3'b000, table_epoch[k]};
      end
    end
  end

  // Read, registered because the status table makes a deep mux
  always_comb begin
    read_word = '0;
    if (status_area) begin
      read_word = status_word;
    end else begin
      case (word)
        WORD_ID: begin
          read_word = ID_VALUE;
        end
        WORD_CTRL: begin
          read_word = {30'h0, trace, run};
        end
        WORD_INTERVAL: begin
          read_word = interval;
        end
        WORD_EPOCH: begin
          read_word = {15'h0000, drain_active, 7'h00, epoch};
        end
        WORD_SKIPPED: begin
          read_word = skipped;
        end
        WORD_TRACE_SKIPPED: begin
          read_word = trace_skip_count;
        end
        WORD_TRACE_TRUNCATED: begin
          read_word = trace_truncate_count;
        end
        WORD_IRQ_STATUS: begin
          read_word = {25'h0000000, irq_status};
        end
        WORD_IRQ_ENABLE: begin
          read_word = {25'h0000000, irq_enable};
        end
        WORD_SNAP_COUNT: begin
          read_word = snapshot_count;
        end
        WORD_DRAIN_TIMEOUT: begin
          read_word = drain_timeout;
        end
        WORD_HIST_CTRL: begin
          read_word = {20'h00000, histogram_shift, 6'h00, histogram_clearing, histogram_enable};
        end
        default: begin
          read_word = '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_word;
      error <= refused;
    end
  end

endmodule
