// Log2 latency bins per window in a register file, with min, max, sum and count in flops.
module ntm_histogram #(
  parameter int WINDOWS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // RESPONSE RESULT AT T3
  input  logic                     result_valid,
  input  logic                     result_tracked,
  input  logic                     result_last,
  input  logic                     result_match,
  input  logic [1:0]               result_window,
  input  logic                     result_write,
  input  logic [47:0]              result_latency,

  // CONTROL
  input  logic                     count_enable,
  input  logic                     clear_start,    // one cycle, from a write that clears while counting is stopped
  input  logic [6:0]               read_index,     // {window, bin} for software

  // STATUS AND EVENTS
  output logic                     busy,
  output logic                     count_binned,
  output logic                     count_unbinned,
  output logic [31:0]              read_count,
  output logic [31:0]              write_count,

  // WINDOW STATISTICS
  output logic [WINDOWS-1:0][31:0] lat_min,
  output logic [WINDOWS-1:0][31:0] lat_max,
  output logic [WINDOWS-1:0][47:0] lat_sum,
  output logic [WINDOWS-1:0][31:0] lat_count
);

  function automatic logic [4:0] latency_bin(input logic [47:0] latency);
    logic [4:0] bin;
    bin = 5'd0;
    for (int i = 1; i < 31; i++) begin
      if (latency[i]) begin
        bin = 5'(i);
      end
    end
    if (|latency[47:31]) begin
      bin = 5'd31;
    end
    return bin;
  endfunction

  // Halves of a 32-bit increment or compare work side by side, which keeps the carry chains at 16 bits
  function automatic logic [31:0] increment(input logic [31:0] value, input logic enable);
    return {value[31:16] + {15'd0, enable & (&value[15:0])}, value[15:0] + {15'd0, enable}};
  endfunction

  function automatic logic less(input logic [31:0] a, input logic [31:0] b);
    return (a[31:16] < b[31:16]) | ((a[31:16] == b[31:16]) & (a[15:0] < b[15:0]));
  endfunction

  // T3 DECISION
  logic        closing;
  logic        binned;
  logic        soft_read;
  logic        settled;
  logic [6:0]  address;
  logic [31:0] latency_saturated;
  logic        forward_young;
  logic        forward_old;

  // Stage 4 holds the read address register, stage 5 the read data.
  logic        binned_t4;
  logic        soft_t4;
  logic        settled_t4;
  logic        read_t4;
  logic [6:0]  address_t4;
  logic        write_t4;
  logic        forward_young_t4;
  logic        forward_old_t4;
  logic [47:0] latency_t4;
  logic [31:0] latency_saturated_t4;
  logic        binned_t5;
  logic        soft_t5;
  logic        settled_t5;
  logic [6:0]  address_t5;
  logic        write_t5;
  logic        forward_young_t5;
  logic        forward_old_t5;

  assign closing           = result_valid & result_tracked & result_last;
  // The pulse cycle of a clear counts as clearing: a write may start counting in the same cycle
  assign binned            = closing & result_match & count_enable & ~busy & ~clear_start;
  assign soft_read         = ~binned & ~count_enable & ~busy;
  // A soft read one or two cycles after a binned response meets its increment on the write port, so its word
  // is not returned
  assign settled           = soft_read & ~binned_t4 & ~binned_t5;
  assign address           = binned ? {result_window, latency_bin(result_latency)} : read_index;
  assign latency_saturated = (|result_latency[47:32]) ? 32'hFFFFFFFF : result_latency[31:0];

  // Forward compare, one cycle before the read data is needed. The younger
  // match is the response now in stage 4, the older one is in stage 5.
  assign forward_young = binned & binned_t4 & (address == address_t4);
  assign forward_old   = binned & binned_t5 & (address == address_t5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binned_t4      <= 1'b0;
      soft_t4        <= 1'b0;
      settled_t4     <= 1'b0;
      read_t4        <= 1'b0;
      count_unbinned <= 1'b0;
      binned_t5      <= 1'b0;
      soft_t5        <= 1'b0;
      settled_t5     <= 1'b0;
    end else begin
      binned_t4      <= binned;
      soft_t4        <= soft_read;
      settled_t4     <= settled;
      read_t4        <= binned | soft_read;
      count_unbinned <= closing & ~binned;
      binned_t5      <= binned_t4;
      soft_t5        <= soft_t4;
      settled_t5     <= settled_t4;
    end
  end

  assign count_binned = binned_t4;

  always_ff @(posedge clk) begin
    address_t4           <= address;
    write_t4             <= result_write;
    forward_young_t4     <= forward_young;
    forward_old_t4       <= forward_old;
    latency_t4           <= result_latency;
    latency_saturated_t4 <= latency_saturated;
    address_t5           <= address_t4;
    write_t5             <= write_t4;
    forward_young_t5     <= forward_young_t4;
    forward_old_t5       <= forward_old_t4;
  end

  // CLEAR SEQUENCE
  logic [6:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b1;
      clear_index <= 7'd0;
    end else if (busy) begin
      busy        <= (clear_index != 7'd127);
      clear_index <= clear_index + 7'd1;
    end else begin
      busy        <= clear_start;
    end
  end

  // READ-MODIFY-WRITE
  // Stage 5 takes the word from the write register when the previous
  // response hit the same bin, or from the register one cycle older when
  // the response before that did. That older write lands on the same edge
  // as this response's read, whose data is undefined on the macro.
  logic [63:0] ram_read_data;
  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] written_data_q;
  logic [63:0] forward_word;
  logic [63:0] forward_next;
  logic [63:0] ram_next;
  logic [63:0] next_word;

  // The RAM word arrives late in the cycle, so it gets its own incrementer and
  // the forward select comes after the add instead of before it.
  assign forward_word = forward_young_t5 ? write_data_q : written_data_q;
  assign forward_next = {increment(forward_word[63:32], write_t5), increment(forward_word[31:0], ~write_t5)};
  assign ram_next     = {increment(ram_read_data[63:32], write_t5), increment(ram_read_data[31:0], ~write_t5)};
  assign next_word    = (forward_young_t5 | forward_old_t5) ? forward_next : ram_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= busy | binned_t5;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= busy ? clear_index : address_t5;
    write_data_q    <= busy ? 64'd0 : next_word;
    written_data_q  <= write_data_q;
  end

  ntm_ram_1r1w_128x64 u_ram (
    .clk           (clk),
    .read_enable   (read_t4),
    .read_address  (address_t4),
    .read_data     (ram_read_data),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  // SOFTWARE READ
  logic        readout_clk;
  logic [63:0] readout;
  logic        readout_settled;

  ntm_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (soft_t5),
    .reset       (~rst_n),
    .scan_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    if (!rst_n) begin
      readout <= '0;
    end else begin
      readout <= ram_read_data;
    end
  end

  // The readout still holds a word from before a clear or from before counting stopped until the first settled
  // soft read reaches it, and reads give 0 until then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_settled <= 1'b0;
    end else begin
      readout_settled <= settled_t5;
    end
  end

  assign read_count  = (readout_settled & ~count_enable & ~busy) ? readout[31:0] : 32'd0;
  assign write_count = (readout_settled & ~count_enable & ~busy) ? readout[63:32] : 32'd0;

  // WINDOW STATISTICS
  // Each window has its own compare and add, so the window select only gates the clock of the bank that
  // takes the result and stays off the data path. The bank copies the latency into input registers of its
  // own at the end of T4, beside its compare and add, and updates in T5: the add then starts from a local
  // register instead of wires that cross the partition to all four banks. take_t5 and take_t6 say when a
  // bank's copy counts. The 48-bit sum is two 24-bit halves: the lower half and its carry in T5, the upper
  // half in T6. The carry stays behind the bank's clock gate with the lower half, because the gated branch
  // arrived about 130 ps after the free registers in run p11.
  logic [1:0] statistics_window;

  assign statistics_window = address_t4[6:5];

  for (genvar w = 0; w < WINDOWS; w++) begin : g_statistics
    logic        take_t5;
    logic        take_t6;
    logic [31:0] saturated_t5;
    logic [47:0] latency_in_t5;
    logic [23:0] latency_high_t6;
    logic        carry_t6;
    logic [24:0] low_next;
    logic        low_enable;
    logic        low_clk;
    logic        high_enable;
    logic        high_clk;
    logic [31:0] minimum;
    logic [31:0] maximum;
    logic [23:0] sum_low;
    logic [23:0] sum_high;
    logic [31:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        take_t5 <= 1'b0;
        take_t6 <= 1'b0;
      end else begin
        take_t5 <= binned_t4 & (statistics_window == 2'(w));
        take_t6 <= take_t5;
      end
    end

    assign low_next = {1'b0, sum_low} + {1'b0, latency_in_t5[23:0]};

    // Each bank loads its copy only for its own window: identical free-running copies were merged into
    // one by synthesis, and in run p15 bank 1's upper sum took bank 0's register across the partition.
    always_ff @(posedge clk) begin
      if (binned_t4 & (statistics_window == 2'(w))) begin
        saturated_t5  <= latency_saturated_t4;
        latency_in_t5 <= latency_t4;
      end
      latency_high_t6 <= latency_in_t5[47:24];
    end

    // T5: minimum, maximum, count and the lower half of the sum
    assign low_enable = busy | take_t5;

    ntm_clock_gate u_gate (
      .clk         (clk),
      .enable      (low_enable),
      .reset       (~rst_n),
      .scan_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n || busy) begin
        minimum  <= 32'hFFFFFFFF;
        maximum  <= 32'd0;
        sum_low  <= 24'd0;
        carry_t6 <= 1'b0;
        count    <= 32'd0;
      end else begin
        minimum  <= less(saturated_t5, minimum) ? saturated_t5 : minimum;
        maximum  <= less(maximum, saturated_t5) ? saturated_t5 : maximum;
        sum_low  <= low_next[23:0];
        carry_t6 <= low_next[24];
        count    <= increment(count, 1'b1);
      end
    end

    // T6: the upper half of the sum with the lower half's carry
    assign high_enable = busy | take_t6;

    ntm_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_enable),
      .reset       (~rst_n),
      .scan_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (!rst_n || busy) begin
        sum_high <= 24'd0;
      end else begin
        sum_high <= sum_high + latency_high_t6 + {23'd0, carry_t6};
      end
    end

    assign lat_min[w]   = minimum;
    assign lat_max[w]   = maximum;
    assign lat_sum[w]   = {sum_high, sum_low};
    assign lat_count[w] = count;
  end

endmodule
