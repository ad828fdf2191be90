`timescale 1ns/1ps

// First blocks after a reset of the clk domain, written from the
// specification (Function: Start of stream; Tile: Product exchange; Resets)
// and the interface description (Register map).
//
// After a clk-domain reset every sample and product before the first valid
// block is zero and the set in force is all zeros. The only code of a block
// that reads products of the block before it through the wrap register W is
// y[0], the first lane of tile 0, so each round below makes y[0] of the first
// block after a reset depend on those products:
//
//   - before each reset, traffic ends with a block of constant 100 and a gap,
//     so that W holds 39 for every lag;
//   - after the reset a set with c[j][1] = 31 for one lag j and no other
//     k = 1 coefficient is swapped in, and the first block has x[0] = 100, so
//     S[0] = 39 * c[0][0] + 31 * p[j][-1], where p[j][-1] must be 0;
//   - each lag is tried with c[0][0] = 1 (S[0] = 39: any p[j][-1] that takes
//     31 * p[j][-1] to -8 or below moves y[0]) and with c[0][0] = 2 (S[0] = 78:
//     any that takes it to 18 or above moves y[0]). c * p is a 12-bit
//     quantity (Function, format table), and with an odd c it is at least 31
//     in magnitude for every nonzero 8-bit p, wrapped or not, so the two rounds
//     together show every nonzero value of each of the three products;
//     c = -32 would hide p = -128, whose 12-bit product wraps to 0;
//   - a last round swaps nothing after the reset, so y = x for every lane.
//
// Every code of every block is compared with the specification's formulas,
// and out_valid must follow in_valid by the interface's 10 cycles.
module catbird_first_blocks_tb;

  import vpc_pkg::*;

  localparam int LATENCY = 10;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 30.0;
  localparam int SETTLE_CLK = 20;
  localparam int SETTLE_PCLK = 6;
  localparam int ROUNDS = 7;

  localparam logic [11:0] BANK_ADDR = 12'h004;
  localparam logic [11:0] SWAP_ADDR = 12'h008;
  localparam logic [11:0] SET_ADDR = 12'h400;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [8*BLOCK-1:0] in_samples = '0;
  logic out_valid;
  logic [8*BLOCK-1:0] out_codes;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  catbird_vpc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_samples(in_samples),
    .out_valid (out_valid),
    .out_codes (out_codes),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .pstrb     (pstrb),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks; pclk is asynchronous to clk
  real period_ns = 0.9035;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // failures
  int errors = 0;
  longint checked_blocks = 0;
  int first_blocks = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL t=%0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (first_blocks != ROUNDS)
      fail($sformatf("%0d first blocks after a reset were checked, %0d planned", first_blocks, ROUNDS));
    $display("first_blocks: %0d blocks checked, %0d of them first after a reset, %0d errors",
             checked_blocks, first_blocks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // kernel sets (Kernel set table)
  function automatic logic [63:0] with_coefficient(logic [63:0] word, int j, int k, int value);
    word[8 + 6 * (3 * j + k) +: 6] = value[5:0];
    return word;
  endfunction

  function automatic int coefficient(logic [63:0] word, int j, int k);
    logic signed [5:0] field;
    field = word[8 + 6 * (3 * j + k) +: 6];
    return int'(field);
  endfunction

  function automatic int lag(logic [63:0] word, int j);
    return j == 0 ? 0 : int'(word[4 * (j - 1) +: 4]);
  endfunction

  // reference: the specification's formulas over the stream since the last reset
  logic [63:0] model_set = '0;
  int model_x [MAX_LAG];                 // x[-15] .. x[-1]
  int model_p [LAGS][POSITIONS - 1];     // p[j][-(P-1)] .. p[j][-1]

  function automatic void clear_model();
    model_set = '0;
    foreach (model_x[i])
      model_x[i] = 0;
    foreach (model_p[j, i])
      model_p[j][i] = 0;
  endfunction

  function automatic int sample_of(logic [8*BLOCK-1:0] block, int n);
    logic signed [7:0] value;
    value = block[8 * n +: 8];
    return int'(value);
  endfunction

  function automatic logic [8*BLOCK-1:0] compute_block(logic [8*BLOCK-1:0] samples);
    int x [MAX_LAG + BLOCK];
    int p [LAGS][POSITIONS - 1 + BLOCK];
    int total;
    int value;
    logic [8*BLOCK-1:0] codes;

    for (int i = 0; i < MAX_LAG; i++)
      x[i] = model_x[i];
    for (int n = 0; n < BLOCK; n++)
      x[MAX_LAG + n] = sample_of(samples, n);
    for (int j = 0; j < LAGS; j++) begin
      for (int i = 0; i < POSITIONS - 1; i++)
        p[j][i] = model_p[j][i];
      for (int n = 0; n < BLOCK; n++)
        p[j][POSITIONS - 1 + n] = (x[MAX_LAG + n] * x[MAX_LAG + n - lag(model_set, j)] + 128) >>> 8;
    end

    for (int n = 0; n < BLOCK; n++) begin
      total = 0;
      for (int j = 0; j < LAGS; j++)
        for (int k = 0; k < POSITIONS; k++)
          total += coefficient(model_set, j, k) * p[j][POSITIONS - 1 + n - k];
      value = x[MAX_LAG + n] + ((total + 32) >>> 6);
      value = value > 127 ? 127 : (value < -128 ? -128 : value);
      codes[8 * n +: 8] = value[7:0];
    end

    for (int i = 0; i < MAX_LAG; i++)
      model_x[i] = x[BLOCK + i];
    for (int j = 0; j < LAGS; j++)
      for (int i = 0; i < POSITIONS - 1; i++)
        model_p[j][i] = p[j][BLOCK + i];
    return codes;
  endfunction

  // traffic, driven and checked at the falling edge of clk
  typedef enum int {BLOCK_RANDOM, BLOCK_CONSTANT, BLOCK_FIRST} kind_t;

  longint cycle = 0;
  bit checking = 1'b0;
  int to_send = 0;
  kind_t send_kind = BLOCK_RANDOM;
  bit first_pending = 1'b0;

  logic [8*BLOCK-1:0] expected_codes [$];
  longint expected_cycle [$];
  bit expected_first [$];

  function automatic logic [8*BLOCK-1:0] make_block(kind_t kind);
    logic [8*BLOCK-1:0] block;
    for (int n = 0; n < BLOCK; n++)
      block[8 * n +: 8] = kind == BLOCK_CONSTANT ? 8'd100 : 8'($urandom);
    if (kind == BLOCK_FIRST)
      block[7:0] = 8'd100;
    return block;
  endfunction

  function automatic string lane_report(logic [8*BLOCK-1:0] got, logic [8*BLOCK-1:0] want);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int n = 0; n < BLOCK && shown < 6; n++)
      if (got[8 * n +: 8] != want[8 * n +: 8]) begin
        text = {text, $sformatf(" y[%0d] %0d, expected %0d", n, $signed(got[8 * n +: 8]),
                                $signed(want[8 * n +: 8]))};
        shown++;
      end
    return text;
  endfunction

  always @(negedge clk) begin
    logic [8*BLOCK-1:0] block;
    logic [8*BLOCK-1:0] want;
    bit first;

    cycle++;
    if (checking) begin
      if (out_valid) begin
        if (expected_cycle.size() == 0 || expected_cycle[0] != cycle) begin
          fail($sformatf("cycle %0d: out_valid high with no block due", cycle));
        end else begin
          want = expected_codes.pop_front();
          void'(expected_cycle.pop_front());
          first = expected_first.pop_front();
          checked_blocks++;
          first_blocks += int'(first);
          if (out_codes !== want)
            fail($sformatf("cycle %0d: %s block:%s", cycle, first ? "first" : "later",
                           lane_report(out_codes, want)));
        end
      end else if (expected_cycle.size() > 0 && expected_cycle[0] <= cycle) begin
        fail($sformatf("cycle %0d: out_valid low where a block is due", cycle));
        void'(expected_codes.pop_front());
        void'(expected_cycle.pop_front());
        void'(expected_first.pop_front());
      end
    end

    if (to_send > 0) begin
      block = make_block(send_kind);
      in_valid = 1'b1;
      in_samples = block;
      expected_codes.push_back(compute_block(block));
      expected_cycle.push_back(cycle + LATENCY);
      expected_first.push_back(first_pending);
      first_pending = 1'b0;
      to_send--;
    end else begin
      in_valid = 1'b0;
      in_samples = make_block(BLOCK_RANDOM);
    end
    if (errors >= 10)
      finish_run();
  end

  task automatic send(kind_t kind, int count);
    wait (to_send == 0);
    send_kind = kind;
    first_pending = kind == BLOCK_FIRST;
    to_send = count;
    wait (to_send == 0);
  endtask

  task automatic drain();
    wait (to_send == 0);
    repeat (LATENCY + 4) @(negedge clk);
    wait (expected_cycle.size() == 0);
  endtask

  // apb, driven at the falling edge of pclk, pready sampled 1 ns after it
  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    int waits;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    pstrb = 4'hf;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      #1;
      if (pready)
        break;
      waits++;
      if (waits > 100) begin
        fail($sformatf("pready timeout at 0x%03x", address));
        break;
      end
      @(negedge pclk);
    end
    if (pready && pslverr)
      fail($sformatf("pslverr on a write to 0x%03x", address));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pstrb = '0;
  endtask

  task automatic write_set(int index, logic [63:0] word);
    apb_write(SET_ADDR + 12'(8 * index), word[31:0]);
    apb_write(SET_ADDR + 12'(8 * index + 4), word[63:32]);
  endtask

  // resets
  task automatic settle();
    repeat (SETTLE_CLK) @(negedge clk);
    repeat (SETTLE_PCLK) @(negedge pclk);
  endtask

  task automatic clk_reset();
    @(negedge clk);
    rst_n = 1'b0;
    expected_codes.delete();
    expected_cycle.delete();
    expected_first.delete();
    clear_model();
    repeat (int'($ceil(RESET_NS / period_ns)) + 1) @(negedge clk);
    rst_n = 1'b1;
    settle();
  endtask

  // the set of round r: one k = 1 coefficient at lag (r - 1) % 3, c[0][0] = 1 or 2
  function automatic logic [63:0] round_set(int r);
    logic [63:0] word;
    word = '0;
    word[3:0] = 4'd3;
    word[7:4] = 4'd9;
    word = with_coefficient(word, (r - 1) % LAGS, 1, 31);
    return with_coefficient(word, 0, 0, 1 + (r - 1) / LAGS);
  endfunction

  // watchdog
  initial begin
    #(100us);
    fail("watchdog: the run did not end");
    finish_run();
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    clear_model();

    // both resets, then the sets of rounds 1 to 6 into bank 1, the load bank after a clk reset
    presetn = 1'b0;
    #(RESET_NS + 10.0);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    settle();
    for (int r = 1; r < ROUNDS; r++)
      write_set(r, round_set(r));

    for (int r = 1; r <= ROUNDS; r++) begin
      // traffic under the set in force, ending with a block of 100s, then a gap
      send(BLOCK_RANDOM, 4);
      send(BLOCK_CONSTANT, 1);
      drain();
      repeat (5) @(negedge clk);

      clk_reset();
      if (r < ROUNDS) begin
        apb_write(BANK_ADDR, 32'h1);
        apb_write(SWAP_ADDR, 32'(r));
        repeat (SETTLE_CLK) @(negedge clk);
        model_set = round_set(r);
      end
      send(BLOCK_FIRST, 1);
      send(BLOCK_RANDOM, 3);
      drain();
    end
    finish_run();
  end

endmodule
