// Event counter

module paros_slice_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] candidates,
  input  logic [7:0]  context_delayed,
  input  logic        write_ctrl,
  input  logic        write_threshold_low,
  input  logic        write_threshold_high,
  input  logic [31:0] write_data,
  input  logic        flag_clear,
  input  logic        shadow_load,
  input  logic [2:0]  read_field,
  output logic        enable,
  output logic [3:0]  line_select,
  output logic        flag,
  output logic [47:0] shadow,
  output logic [31:0] read_word
);

  logic [7:0]  select;
  logic [7:0]  match;
  logic [7:0]  mask;
  logic [47:0] threshold;
  logic [47:0] value;
  logic        clear;
  logic        selected;
  logic        hit;
  logic        incremented;

  assign clear = write_ctrl & write_data[1];
  assign line_select = select[3:0];

  // Configure
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      select <= '0;
      match <= '0;
      mask <= '0;
      threshold <= '0;
    end else begin
      if (write_ctrl) begin
        enable <= write_data[0];
        select <= write_data[15:8];
        match <= write_data[23:16];
        mask <= write_data[31:24];
      end
      if (write_threshold_low) begin
        threshold[31:0] <= write_data;
      end
      if (write_threshold_high) begin
        threshold[47:32] <= write_data[15:0];
      end
    end
  end

  // Take the candidate of the selected group
  // A CTRL write empties this stage and the next, so that no event is
  // judged partly by the old fields and partly by the new ones.
  always_ff @(posedge clk) begin
    selected <= candidates[select[7:4]] & !write_ctrl;
  end

  // Match the context under the mask
  always_ff @(posedge clk) begin
    hit <= selected & (((context_delayed ^ match) & mask) == 8'd0) & !write_ctrl;
  end

  // Count, a clear taking priority over the increment of its cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
      incremented <= 1'b0;
    end else begin
      incremented <= hit & !clear;
      if (clear) begin
        value <= '0;
      end else if (hit) begin
        value <= value + 48'd1;
      end
    end
  end

  // Compare one cycle after the increment, to keep the 48-bit compare out
  // of the increment's cycle. A set wins over a clear of the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag <= 1'b0;
    end else begin
      flag <= (incremented & (value == threshold)) | (flag & !flag_clear);
    end
  end

  // Take the snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (shadow_load) begin
      shadow <= value;
    end
  end

  // Read back
  always_comb begin
    case (read_field)
      3'd0: read_word = {mask, match, select, 7'd0, enable};
      3'd1: read_word = threshold[31:0];
      3'd2: read_word = {16'd0, threshold[47:32]};
      3'd3: read_word = value[31:0];
      3'd4: read_word = {16'd0, value[47:32]};
      3'd5: read_word = shadow[31:0];
      3'd6: read_word = {16'd0, shadow[47:32]};
      default: read_word = '0;
    endcase
  end

endmodule
