module vpc_feeder
  import vpc_pkg::*;
(
  input  logic                                clk,
  input  logic [1:0]                          rst_n,
  input  logic                                scan_en,
  input  logic                                in_valid,
  input  logic [BLOCK*SAMPLE_BITS-1:0]        in_samples,
  output logic                                feed_valid,
  output logic [TILES-1:0][FEED_BITS-1:0]     feed_samples
);

  localparam int SLICE_BITS = LANES * SAMPLE_BITS;
  localparam int HISTORY_BITS = HISTORY * SAMPLE_BITS;
  localparam int BLOCK_BITS = BLOCK * SAMPLE_BITS;
  localparam int HALF = TILES / 2;

  logic [BLOCK_BITS-1:0] samples;
  logic [HISTORY_BITS-1:0] history;
  logic history_clk;
  logic [HISTORY_BITS+BLOCK_BITS-1:0] stream;

  // input valid
  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= in_valid;
    end
  end

  // input samples, one gate per lane
  // F0 loads on every edge and feed_valid alone carries the stream, so no
  // enable has to cross the row from in_valid. The gates stay as the lanes'
  // clock drivers. Their enable comes from registers, since a gate whose
  // enable is tied high passes no edge in the flow's timing, and in reset it
  // opens from the second edge on, to clear F0.
  logic [1:0] in_reset;

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      in_reset[h] <= !rst_n[h];
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_slice
    logic [SLICE_BITS-1:0] slice;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic lane_clk;
      logic [SAMPLE_BITS-1:0] lane;

      vpc_clock_gate u_gate (
        .clk        (clk),
        .enable     (rst_n[t/HALF] || in_reset[t/HALF]),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (!rst_n[t/HALF]) begin
          lane <= '0;
        end else begin
          lane <= in_samples[(t*LANES+l)*SAMPLE_BITS +: SAMPLE_BITS];
        end
      end

      assign slice[l*SAMPLE_BITS +: SAMPLE_BITS] = lane;
    end

    assign samples[t*SLICE_BITS +: SLICE_BITS] = slice;
  end

  // history, samples 33 to 47 of the last valid block
  vpc_clock_gate u_history_gate (
    .clk        (clk),
    .enable     (feed_valid || !rst_n[0]),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n[0]) begin
      history <= '0;
    end else begin
      history <= samples[BLOCK_BITS-1 -: HISTORY_BITS];
    end
  end

  // tile t reads x[6t-15] to x[6t+5], the negative positions from history
  assign stream = {samples, history};

  for (genvar t = 0; t < TILES; t++) begin : g_feed
    assign feed_samples[t] = stream[t*SLICE_BITS +: FEED_BITS];
  end

endmodule
