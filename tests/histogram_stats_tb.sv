// Window statistics of ntm_histogram against a cycle model, through the ports only.
`timescale 1ps / 1ps

module histogram_stats_tb;

  localparam int WINDOWS = 4;
  localparam int HALF_PS = 469;
  localparam int CLEAR_CYCLES = 128;
  localparam int CYCLE_LIMIT = 200000;
  localparam int REPORT_LIMIT = 20;
  localparam longint unsigned SUM_MASK = 64'hFFFF_FFFF_FFFF;
  localparam longint unsigned HALF_STEP = 64'h100_0000;

  // DUT PORTS
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     result_valid = 1'b0;
  logic                     result_tracked = 1'b0;
  logic                     result_last = 1'b0;
  logic                     result_match = 1'b0;
  logic [1:0]               result_window = 2'd0;
  logic                     result_write = 1'b0;
  logic [47:0]              result_latency = 48'd0;
  logic                     count_enable = 1'b0;
  logic                     clear_start = 1'b0;
  logic [6:0]               read_index = 7'd0;
  logic                     busy;
  logic                     count_binned;
  logic                     count_unbinned;
  logic [31:0]              read_count;
  logic [31:0]              write_count;
  logic [WINDOWS-1:0][31:0] lat_min;
  logic [WINDOWS-1:0][31:0] lat_max;
  logic [WINDOWS-1:0][47:0] lat_sum;
  logic [WINDOWS-1:0][31:0] lat_count;

  always #HALF_PS clk = ~clk;

  ntm_histogram #(
    .WINDOWS (WINDOWS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .result_valid   (result_valid),
    .result_tracked (result_tracked),
    .result_last    (result_last),
    .result_match   (result_match),
    .result_window  (result_window),
    .result_write   (result_write),
    .result_latency (result_latency),
    .count_enable   (count_enable),
    .clear_start    (clear_start),
    .read_index     (read_index),
    .busy           (busy),
    .count_binned   (count_binned),
    .count_unbinned (count_unbinned),
    .read_count     (read_count),
    .write_count    (write_count),
    .lat_min        (lat_min),
    .lat_max        (lat_max),
    .lat_sum        (lat_sum),
    .lat_count      (lat_count)
  );

  // REFERENCE MODEL
  // The model takes each result at its T3 edge. Minimum, maximum, count and
  // the lower sum half show it from the edge two cycles later (end of T5),
  // the upper sum half one cycle after that (end of T6). high_sum keeps the
  // whole 48-bit sum as seen by the upper half, so its bits 47:24 are what
  // the upper half must read once it has taken every carry.
  longint unsigned model_min [WINDOWS];
  longint unsigned model_max [WINDOWS];
  longint unsigned model_count [WINDOWS];
  longint unsigned low_sum [WINDOWS];
  longint unsigned high_sum [WINDOWS];
  bit              model_busy;
  int              clear_left;
  bit              model_binned_t4;
  bit              model_unbinned_t4;

  // Binned results by age: [0] taken at the last edge, [1] in T5, [2] in T6
  bit              pipe_valid [3];
  int              pipe_window [3];
  longint unsigned pipe_latency [3];

  // COVERAGE
  int binned_total;
  int unbinned_offered;
  int carries;
  int double_carries;
  int same_window_runs;
  int window_changes;
  int saturated;
  int maximum_moves;
  int minimum_moves;
  int sum_wraps;
  int clears;
  int resets;
  int busy_results;
  int last_carry_edge = -10;
  int last_carry_window = -1;
  int last_low_edge = -10;
  int last_low_window = -1;

  int edge_number;
  bit model_known;
  int errors;
  int checks;
  int drained_checks;

  function automatic longint unsigned saturate(longint unsigned latency);
    return (latency >> 32) != 0 ? 64'hFFFF_FFFF : latency;
  endfunction

  function automatic void model_reset_statistics();
    for (int w = 0; w < WINDOWS; w++) begin
      model_min[w] = 64'hFFFF_FFFF;
      model_max[w] = 0;
      model_count[w] = 0;
      low_sum[w] = 0;
      high_sum[w] = 0;
    end
  endfunction

  // Minimum, maximum, count and lower half
  function automatic void model_low_update(int window, longint unsigned latency);
    longint unsigned value;
    bit carry;
    value = saturate(latency);
    if (value < model_min[window] && model_min[window] != 64'hFFFF_FFFF) minimum_moves++;
    if (value < model_min[window]) model_min[window] = value;
    if (value > model_max[window] && model_max[window] != 0 && value != 64'hFFFF_FFFF) maximum_moves++;
    if (value > model_max[window]) model_max[window] = value;
    model_count[window] = (model_count[window] + 1) & 64'hFFFF_FFFF;
    carry = ((low_sum[window] & (HALF_STEP - 1)) + (latency & (HALF_STEP - 1))) >= HALF_STEP;
    if (low_sum[window] + latency > SUM_MASK) sum_wraps++;
    low_sum[window] = (low_sum[window] + latency) & SUM_MASK;
    if (value == 64'hFFFF_FFFF && (latency >> 32) != 0) saturated++;
    if (edge_number == last_low_edge + 1) begin
      if (window == last_low_window) same_window_runs++;
      else window_changes++;
    end
    if (carry) begin
      carries++;
      if (edge_number == last_carry_edge + 1 && window == last_carry_window) double_carries++;
      last_carry_edge = edge_number;
      last_carry_window = window;
    end
    last_low_edge = edge_number;
    last_low_window = window;
  endfunction

  always @(posedge clk) begin
    bit closing;
    bit binned;
    edge_number++;
    closing = result_valid & result_tracked & result_last;
    binned = rst_n & closing & result_match & count_enable & ~model_busy & ~clear_start;

    // Updates that land on this edge, then a clear running in the cycle
    // before it, which wins over them
    if (pipe_valid[1]) model_low_update(pipe_window[1], pipe_latency[1]);
    if (pipe_valid[2]) high_sum[pipe_window[2]] = (high_sum[pipe_window[2]] + pipe_latency[2]) & SUM_MASK;
    if (!rst_n || model_busy) model_reset_statistics();

    // Pipeline
    pipe_valid[2] = pipe_valid[1];
    pipe_window[2] = pipe_window[1];
    pipe_latency[2] = pipe_latency[1];
    pipe_valid[1] = pipe_valid[0];
    pipe_window[1] = pipe_window[0];
    pipe_latency[1] = pipe_latency[0];
    pipe_valid[0] = binned;
    pipe_window[0] = result_window;
    pipe_latency[0] = result_latency;
    if (!rst_n) begin
      pipe_valid[0] = 1'b0;
      pipe_valid[1] = 1'b0;
      pipe_valid[2] = 1'b0;
    end
    model_binned_t4 = binned;
    model_unbinned_t4 = rst_n & closing & ~binned;
    if (binned) binned_total++;
    if (rst_n && closing && model_busy) busy_results++;
    if (rst_n && !binned && result_valid && !model_busy) unbinned_offered++;

    // Clear sequence
    if (!rst_n) begin
      model_busy = 1'b1;
      clear_left = CLEAR_CYCLES;
    end else if (model_busy) begin
      clear_left--;
      model_busy = (clear_left != 0);
    end else if (clear_start) begin
      model_busy = 1'b1;
      clear_left = CLEAR_CYCLES;
      clears++;
    end
    if (!rst_n) model_known = 1'b1;
  end

  // CHECKS
  task automatic compare(string name, int window, longint unsigned actual, longint unsigned expected,
                         bit unknown);
    checks++;
    if (unknown || actual != expected) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        if (window >= 0)
          $display("mismatch at edge %0d: %s[%0d] = %h, expected %h", edge_number, name, window, actual,
                   expected);
        else
          $display("mismatch at edge %0d: %s = %h, expected %h", edge_number, name, actual, expected);
      end
    end
  endtask

  // Window outputs are copied first, because Icarus evaluates $isunknown of
  // a variable select of a packed array wrongly.
  task automatic compare_window(string prefix, int window);
    logic [31:0] minimum;
    logic [31:0] maximum;
    logic [31:0] count;
    logic [47:0] sum;
    minimum = lat_min[window];
    maximum = lat_max[window];
    count = lat_count[window];
    sum = lat_sum[window];
    compare({prefix, "lat_min"}, window, minimum, model_min[window], $isunknown(minimum));
    compare({prefix, "lat_max"}, window, maximum, model_max[window], $isunknown(maximum));
    compare({prefix, "lat_count"}, window, count, model_count[window], $isunknown(count));
    compare({prefix, "lat_sum[23:0]"}, window, sum[23:0], low_sum[window] & (HALF_STEP - 1), $isunknown(sum[23:0]));
    compare({prefix, "lat_sum[47:24]"}, window, sum[47:24], high_sum[window] >> 24, $isunknown(sum[47:24]));
  endtask

  // Outputs are registers, so they are compared half a cycle after the edge
  always @(negedge clk) begin
    if (model_known) begin
      compare("busy", -1, busy, model_busy, $isunknown(busy));
      compare("count_binned", -1, count_binned, model_binned_t4, $isunknown(count_binned));
      compare("count_unbinned", -1, count_unbinned, model_unbinned_t4, $isunknown(count_unbinned));
      for (int w = 0; w < WINDOWS; w++) compare_window("", w);
    end
  end

  task automatic finish_fail(string reason);
    $display("HISTOGRAM STATS FAIL %s (%0d mismatches in %0d compares, %0d edges)", reason, errors, checks,
             edge_number);
    $fatal(1, "histogram statistics mismatch");
  endtask

  // Drained compare, after the last result has left T6
  task automatic compare_drained(string burst);
    if (pipe_valid[0] || pipe_valid[1] || pipe_valid[2]) finish_fail({burst, ": pipeline not drained"});
    for (int w = 0; w < WINDOWS; w++) begin
      if (low_sum[w] != high_sum[w]) finish_fail({burst, ": model halves disagree"});
      compare_window("drained ", w);
    end
    drained_checks++;
    if (errors != 0) finish_fail(burst);
    $display("%-28s binned %6d  w0 count %0d sum %h  w3 min %h max %h", burst, binned_total, model_count[0],
             low_sum[0], model_min[3], model_max[3]);
  endtask

  // STIMULUS
  localparam int KIND_BINNED = 0;
  localparam int KIND_IDLE = 1;
  localparam int KIND_NO_MATCH = 2;
  localparam int KIND_UNTRACKED = 3;
  localparam int KIND_BEAT = 4;
  localparam int KIND_INVALID = 5;

  localparam int WINDOW_SAME = 0;
  localparam int WINDOW_ALTERNATE = 1;
  localparam int WINDOW_ROTATE = 2;
  localparam int WINDOW_RANDOM = 3;

  function automatic longint unsigned random48();
    return {$urandom, $urandom} & SUM_MASK;
  endfunction

  // Narrow bursts keep latencies below 2^32, so the maximum moves as well
  bit narrow_latency;

  function automatic longint unsigned random_latency();
    longint unsigned value;
    value = wide_latency();
    return narrow_latency ? value & ((64'd1 << $urandom_range(8, 32)) - 1) : value;
  endfunction

  // Small values, the 2^24 steps, large lower halves, the 2^32 saturation
  // edge and the top of the 48-bit range
  function automatic longint unsigned wide_latency();
    int pick;
    longint unsigned step;
    pick = $urandom_range(0, 99);
    if ($urandom_range(0, 1)) step = longint'($urandom_range(1, 40)) * HALF_STEP;
    else step = (random48() & 64'hFFFF_FF00_0000) | HALF_STEP;
    if (pick < 15) return $urandom_range(0, 2000);
    if (pick < 35) return (step + longint'($urandom_range(0, 16)) - 8) & SUM_MASK;
    if (pick < 55) return (random48() & 64'hFFFF_FF00_0000) | 64'hF0_0000 | $urandom_range(0, 'hF_FFFF);
    if (pick < 65) return (random48() & 64'hFFFF_FF00_0000) | (HALF_STEP - 1 - $urandom_range(0, 3));
    if (pick < 75) return 64'h1_0000_0000 + longint'($urandom_range(0, 4)) - 2;
    if (pick < 90) return random48();
    if (pick < 95) return SUM_MASK - $urandom_range(0, 3);
    return {16'd0, $urandom};
  endfunction

  task automatic drive(int kind, int window, longint unsigned latency);
    @(negedge clk);
    result_valid = 1'b1;
    result_tracked = 1'b1;
    result_last = 1'b1;
    result_match = 1'b1;
    result_window = 2'(window);
    result_write = $urandom_range(0, 1);
    result_latency = 48'(latency);
    read_index = $urandom_range(0, 127);
    case (kind)
      KIND_IDLE:      result_valid = 1'b0;
      KIND_NO_MATCH:  result_match = 1'b0;
      KIND_UNTRACKED: result_tracked = 1'b0;
      KIND_BEAT:      result_last = 1'b0;
      KIND_INVALID: begin
        result_valid = 1'b0;
        result_tracked = $urandom_range(0, 1);
        result_last = $urandom_range(0, 1);
        result_match = $urandom_range(0, 1);
      end
      default: ;
    endcase
  endtask

  // Idle cycles carry random fields with result_valid low
  task automatic idle(int cycles);
    repeat (cycles) drive(KIND_INVALID, $urandom_range(0, WINDOWS - 1), random48());
  endtask

  task automatic send(int window, longint unsigned latency);
    drive(KIND_BINNED, window, latency);
  endtask

  task automatic set_counting(bit enable);
    @(negedge clk);
    count_enable = enable;
  endtask

  // The result in the cycle of clear_start is unbinned, whatever count_enable says
  task automatic start_clear(bit enable_after);
    drive(KIND_BINNED, $urandom_range(0, WINDOWS - 1), random_latency());
    clear_start = 1'b1;
    count_enable = enable_after;
    drive(KIND_BINNED, $urandom_range(0, WINDOWS - 1), random_latency());
    clear_start = 1'b0;
  endtask

  task automatic wait_clear();
    do idle(1); while (model_busy);
  endtask

  task automatic random_burst(int cycles, int window_mode, int binned_percent, int unbinned_percent);
    int window;
    int kind;
    int pick;
    window = $urandom_range(0, WINDOWS - 1);
    for (int i = 0; i < cycles; i++) begin
      case (window_mode)
        WINDOW_ALTERNATE: window = window ^ 1;
        WINDOW_ROTATE:    window = (window + 1) % WINDOWS;
        WINDOW_RANDOM:    window = $urandom_range(0, WINDOWS - 1);
        default: ;
      endcase
      pick = $urandom_range(0, 99);
      if (pick < binned_percent) kind = KIND_BINNED;
      else if (pick < binned_percent + unbinned_percent) kind = $urandom_range(KIND_NO_MATCH, KIND_INVALID);
      else kind = KIND_IDLE;
      drive(kind, window, random_latency());
    end
  endtask

  // Clear between rounds, so that minimum and maximum start over
  task automatic clear_between(string burst);
    set_counting(1'b0);
    start_clear(1'b0);
    wait_clear();
    idle(4);
    compare_drained(burst);
    set_counting(1'b1);
  endtask

  // Stop counting, let T6 finish, compare, and count on
  task automatic stop_and_compare(string burst);
    set_counting(1'b0);
    idle(6);
    compare_drained(burst);
    set_counting(1'b1);
  endtask

  task automatic require(string name, int value, int minimum);
    if (value < minimum) finish_fail($sformatf("coverage: %s %0d below %0d", name, value, minimum));
  endtask

  // WATCHDOG
  initial begin
    repeat (CYCLE_LIMIT) @(posedge clk);
    finish_fail("watchdog");
  end

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Reset and the clear after it
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    count_enable = 1'b1;
    random_burst(40, WINDOW_RANDOM, 60, 30);
    wait_clear();
    idle(4);
    compare_drained("after reset");

    // Two consecutive carries in one window, then in alternate windows
    send(0, 64'h80_0000);
    send(0, 64'hC0_0000);
    send(0, 64'hE0_0000);
    send(0, 64'h1_FFFF_FF00);
    send(0, 64'h1FF);
    send(1, 64'hFF_FFFF);
    send(2, 64'hFF_FFFF);
    send(1, 64'h1);
    send(2, 64'h1);
    send(1, 64'hFF_FFFF);
    send(2, 64'h2FF_FFFF);
    idle(6);
    compare_drained("directed carries");
    if (lat_sum[0] != 48'h2_0220_00FF) finish_fail("window 0 sum of the directed carries");

    // Saturation and the 48-bit wrap
    send(1, 64'hFFFF_FFFF);
    send(1, 64'h1_0000_0000);
    send(1, SUM_MASK);
    send(2, 64'h2_0000_0000);
    send(2, 0);
    send(3, 64'h1_0000_0000);
    send(3, 64'h8000_0000_0000);
    send(3, SUM_MASK);
    send(3, SUM_MASK);
    send(3, SUM_MASK);
    stop_and_compare("saturation and wrap");
    if (lat_min[1] != 32'd1 || lat_max[1] != 32'hFFFF_FFFF) finish_fail("window 1 minimum or maximum");
    if (lat_min[2] != 32'd0 || lat_max[2] != 32'hFFFF_FFFF) finish_fail("window 2 minimum or maximum");
    if (lat_min[3] != 32'hFFFF_FFFF || lat_max[3] != 32'hFFFF_FFFF) finish_fail("window 3 saturation");
    if (lat_sum[3] != 48'h8001_0000_0000 - 3) finish_fail("window 3 wrapped sum");

    // Back-to-back in one window, then alternating and rotating windows
    for (int round = 0; round < 6; round++) begin
      narrow_latency = round % 2;
      if (narrow_latency) clear_between("clear before narrow round");
      random_burst(400, WINDOW_SAME, 100, 0);
      stop_and_compare("same window, every cycle");
      random_burst(400, WINDOW_ALTERNATE, 100, 0);
      stop_and_compare("alternating windows");
      random_burst(400, WINDOW_ROTATE, 70, 30);
      stop_and_compare("rotating, unbinned mixed");
      random_burst(600, WINDOW_RANDOM, 45, 40);
      idle(6);
      compare_drained("random, idle drain");
    end

    // Counting switched off inside a burst
    narrow_latency = 1'b0;
    for (int round = 0; round < 20; round++) begin
      random_burst(30, WINDOW_RANDOM, 70, 20);
      count_enable = $urandom_range(0, 1);
    end
    stop_and_compare("count_enable toggled");

    // Clear in the middle, with results and counting during the clear
    random_burst(300, WINDOW_RANDOM, 60, 30);
    set_counting(1'b0);
    start_clear(1'b0);
    random_burst(60, WINDOW_RANDOM, 80, 20);
    set_counting(1'b1);
    random_burst(100, WINDOW_RANDOM, 80, 20);
    wait_clear();
    idle(6);
    compare_drained("after clear");
    random_burst(500, WINDOW_RANDOM, 60, 30);
    stop_and_compare("results after clear");

    // Clear started in the cycle that enables counting
    random_burst(200, WINDOW_SAME, 90, 10);
    set_counting(1'b0);
    start_clear(1'b1);
    random_burst(200, WINDOW_ROTATE, 90, 10);
    stop_and_compare("clear with counting enabled");

    // Reset in mid-traffic
    random_burst(300, WINDOW_RANDOM, 60, 30);
    @(negedge clk);
    rst_n = 1'b0;
    resets++;
    random_burst(5, WINDOW_RANDOM, 60, 30);
    @(negedge clk);
    rst_n = 1'b1;
    random_burst(200, WINDOW_RANDOM, 60, 30);
    wait_clear();
    idle(6);
    compare_drained("after reset in traffic");
    random_burst(1000, WINDOW_RANDOM, 60, 30);
    stop_and_compare("results after reset");

    // Long random run
    for (int round = 0; round < 10; round++) begin
      narrow_latency = round % 2;
      if (narrow_latency) clear_between("clear before narrow round");
      random_burst(800, $urandom_range(WINDOW_SAME, WINDOW_RANDOM), 70, 25);
      stop_and_compare("long random");
    end

    require("carries", carries, 1000);
    require("consecutive carries in one window", double_carries, 50);
    require("back-to-back results in one window", same_window_runs, 1000);
    require("window changes between consecutive results", window_changes, 1000);
    require("saturated latencies", saturated, 500);
    require("maximum raised below saturation", maximum_moves, 50);
    require("minimum lowered", minimum_moves, 50);
    require("48-bit sum wraps", sum_wraps, 50);
    require("unbinned results", unbinned_offered, 1000);
    require("results during a clear", busy_results, 50);
    require("clears", clears, 2);
    require("resets in traffic", resets, 1);
    if (errors != 0) finish_fail("at the end");
    $display("coverage: carries %0d, consecutive carries %0d, same window %0d, window changes %0d", carries,
             double_carries, same_window_runs, window_changes);
    $display("coverage: maximum raised %0d, minimum lowered %0d", maximum_moves, minimum_moves);
    $display("coverage: saturated %0d, sum wraps %0d, unbinned %0d, during clear %0d, clears %0d", saturated,
             sum_wraps, unbinned_offered, busy_results, clears);
    $display("HISTOGRAM STATS PASS %0d binned, %0d drained compares, %0d compares, %0d edges", binned_total,
             drained_checks, checks, edge_number);
    $finish;
  end

endmodule
