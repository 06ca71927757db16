// Slice feed

module paros_slice_feed #(
  parameter int COUNTERS = 16
) (
  input  logic                      prof_clk,
  input  logic                      feed_clk,
  input  logic                      prof_rst_n,
  input  logic                      crossing_rst_n,
  input  logic                      ev_alive,
  output logic [19:0]               tick_gray,
  input  logic [1:0]                capture_count,
  input  logic [8:0]                capture_epoch,
  input  logic [COUNTERS-1:0][47:0] shadows,
  output logic                      rec_valid,
  input  logic                      rec_ready,
  output logic [63:0]               rec_data,
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [7:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,
  output logic                      cfg_err,
  output logic                      request,
  output logic                      request_write,
  output logic [7:0]                request_address,
  output logic [31:0]               request_data,
  input  logic                      acknowledge,
  input  logic [31:0]               acknowledge_data,
  input  logic                      overflow_any,
  output logic                      irq,
  output logic                      busy
);

  localparam logic [4:0] LAST = 5'(COUNTERS - 1);
  localparam int TIMEOUT = 64;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_DONE
  } access_state_t;

  logic [19:0]           tick;
  logic [1:0]            count_sync;
  logic [1:0]            count_seen;
  logic                  capture_new;
  logic [1:0]            drain_age;
  logic                  settled;
  logic                  draining;
  logic [4:0]            index;
  logic [8:0]            drain_epoch;
  logic                  staged;
  logic [4:0]            staged_index;
  logic [47:0]           staged_value;
  logic                  port_free;
  logic                  load;
  logic                  stage;
  logic                  acknowledge_sync;
  logic                  overflow_sync;
  access_state_t         state;
  logic [5:0]            timer;
  logic                  issued;
  logic                  handshake_idle;
  logic                  issue;
  logic                  answered;
  logic                  failed;

  // Count prof_clk ticks
  always_ff @(posedge prof_clk) begin
    if (!prof_rst_n) begin
      tick <= '0;
      tick_gray <= '0;
    end else begin
      tick <= tick + 20'd1;
      tick_gray <= tick ^ (tick >> 1);
    end
  end

  // Bring the capture count, acknowledge and flag OR across
  paros_sync #(
    .WIDTH (2)
  ) u_count_sync (
    .clk (prof_clk),
    .d   (capture_count),
    .q   (count_sync)
  );

  paros_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (prof_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  paros_sync #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk (prof_clk),
    .d   (overflow_any),
    .q   (overflow_sync)
  );

  // Drive the interrupt on the ungated clock, so that it never waits for
  // the feed's gate to open
  always_ff @(posedge prof_clk) begin
    if (!prof_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= overflow_sync & ev_alive;
    end
  end

  // Start a drain on each capture, restarting one in progress
  assign capture_new = count_sync != count_seen;
  assign port_free = !rec_valid | rec_ready;
  assign load = port_free & staged & settled & !capture_new;
  assign stage = !staged | load;

  always_ff @(posedge feed_clk) begin
    if (!crossing_rst_n) begin
      count_seen <= '0;
      draining <= 1'b0;
      index <= '0;
    end else if (capture_new) begin
      count_seen <= count_sync;
      draining <= 1'b1;
      index <= '0;
    end else if (draining & stage) begin
      draining <= index != LAST;
      index <= index + 5'd1;
    end
  end

  // Hold a new drain's first record for three cycles after its start
  // A capture that changed last_epoch or a shadow while the drain took it
  // reaches count_sync two edges later, or three if the synchronizer's
  // first stage resolves late, and restarts the drain. No record leaves in
  // a cycle in which capture_new is high, so none carries an epoch or a
  // value that was taken while it changed.
  always_ff @(posedge feed_clk) begin
    if (!crossing_rst_n) begin
      drain_age <= '0;
    end else if (capture_new) begin
      drain_age <= '0;
    end else if (!settled) begin
      drain_age <= drain_age + 2'd1;
    end
  end

  assign settled = drain_age == 2'd2;

  always_ff @(posedge feed_clk) begin
    if (capture_new) begin
      drain_epoch <= capture_epoch;
    end
  end

  // Read one shadow per cycle through the registered mux
  always_ff @(posedge feed_clk) begin
    if (!crossing_rst_n) begin
      staged <= 1'b0;
    end else if (capture_new) begin
      staged <= 1'b0;
    end else if (stage) begin
      staged <= draining;
    end
  end

  always_ff @(posedge feed_clk) begin
    if (draining & stage) begin
      staged_value <= shadows[index];
      staged_index <= index;
    end
  end

  // Send the record, slice number left as zero for the top to fill in
  always_ff @(posedge feed_clk) begin
    if (!crossing_rst_n) begin
      rec_valid <= 1'b0;
    end else if (port_free) begin
      rec_valid <= load;
    end
  end

  always_ff @(posedge feed_clk) begin
    if (load) begin
      rec_data <= {drain_epoch, 2'b00, staged_index, staged_value};
    end
  end

  // Serve the configuration port
  assign handshake_idle = !request & !acknowledge_sync;
  assign failed = !ev_alive || timer == 6'(TIMEOUT - 1);
  assign issue = state == ACCESS_WAIT && !issued && handshake_idle && !failed;
  assign answered = state == ACCESS_WAIT && issued && request && acknowledge_sync;

  always_ff @(posedge feed_clk) begin
    if (!prof_rst_n) begin
      state <= ACCESS_IDLE;
      timer <= '0;
      issued <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      case (state)
        ACCESS_IDLE: begin
          if (cfg_req & !ev_alive) begin
            state <= ACCESS_DONE;
            cfg_ack <= 1'b1;
            cfg_err <= 1'b1;
            cfg_rdata <= '0;
          end else if (cfg_req) begin
            state <= ACCESS_WAIT;
            timer <= '0;
            issued <= 1'b0;
          end
        end
        ACCESS_WAIT: begin
          timer <= timer + 6'd1;
          if (issue) begin
            issued <= 1'b1;
          end
          if (answered) begin
            state <= ACCESS_DONE;
            cfg_ack <= 1'b1;
            cfg_rdata <= acknowledge_data;
          end else if (failed) begin
            state <= ACCESS_DONE;
            cfg_ack <= 1'b1;
            cfg_err <= 1'b1;
            cfg_rdata <= '0;
          end
        end
        default: begin
          if (!cfg_req) begin
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Keep the handshake going after a time-out until it returns to idle
  always_ff @(posedge feed_clk) begin
    if (!crossing_rst_n) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (request & acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge feed_clk) begin
    if (issue) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  assign busy = capture_new | draining | staged | rec_valid | cfg_req | (state != ACCESS_IDLE) | request;

endmodule
