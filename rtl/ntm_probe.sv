// One NoC link probe: tap, filter, tracker, histogram, trace and counters.
module ntm_probe #(
  parameter int WINDOWS = 2
) (
  // CLOCK AND RESET
  input  logic         noc_clk,
  input  logic         rst_n,              // synchronous, from the top's reset synchronizer

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // TAP REQUEST
  input  logic         tap_req_valid,
  input  logic [1:0]   tap_req_class,
  input  logic [79:0]  tap_req_hdr,
  input  logic [255:0] tap_req_data,

  // TAP RESPONSE
  input  logic         tap_rsp_valid,
  input  logic [1:0]   tap_rsp_class,
  input  logic [19:0]  tap_rsp_hdr,
  input  logic [255:0] tap_rsp_data,

  // TIMESTAMP
  input  logic [47:0]  ts_count,

  // CONFIGURATION
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // TRIGGER
  input  logic         trig_freeze,
  output logic         trig_event,

  // DRAIN
  input  logic         drain_grant,
  output logic [3:0]   drain_count,
  output logic         drain_valid,
  output logic [127:0] drain_data
);

  // RESET AND FREEZE PORT REGISTERS
  // rst_n is registered once for each unit, so that each reset tree stays
  // local to its unit. The copies are equal, and the keep attribute stops
  // synthesis from merging them back into one register.
  logic tap_reset_n;
  logic regs_reset_n;
  logic filter_reset_n;                    // also the trigger port register
  logic tracker_reset_n;
  logic histogram_reset_n;
  logic counter_reset_n;
  logic encoder_reset_n;
  logic packer_reset_n;
  logic buffer_reset_n;
  logic freeze;

  (* keep *)
  always_ff @(posedge noc_clk) begin
    tap_reset_n       <= rst_n;
    regs_reset_n      <= rst_n;
    filter_reset_n    <= rst_n;
    tracker_reset_n   <= rst_n;
    histogram_reset_n <= rst_n;
    counter_reset_n   <= rst_n;
    encoder_reset_n   <= rst_n;
    packer_reset_n    <= rst_n;
    buffer_reset_n    <= rst_n;
  end

  always_ff @(posedge noc_clk) begin
    freeze <= trig_freeze;
  end

  // SCAN
  // The flow stitches the chains and drives scan_out. Clock gates take
  // scan_en alone, so test_mode has no use inside the probe.
  assign scan_out = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = test_mode ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  // TAP CAPTURE
  logic         req_valid;
  logic         req_ignored;
  logic [79:0]  req_hdr;
  logic [47:0]  req_address;
  logic [7:0]   req_source;
  logic [255:0] req_data;
  logic         rsp_valid;
  logic         rsp_ignored;
  logic         rsp_read;
  logic [19:0]  rsp_hdr;
  logic [6:0]   rsp_tag;
  logic [255:0] rsp_data;
  logic [47:0]  timestamp;

  ntm_tap_capture u_tap (
    .clk           (noc_clk),
    .rst_n         (tap_reset_n),
    .tap_req_valid (tap_req_valid),
    .tap_req_class (tap_req_class),
    .tap_req_hdr   (tap_req_hdr),
    .tap_req_data  (tap_req_data),
    .tap_rsp_valid (tap_rsp_valid),
    .tap_rsp_class (tap_rsp_class),
    .tap_rsp_hdr   (tap_rsp_hdr),
    .tap_rsp_data  (tap_rsp_data),
    .ts_count      (ts_count),
    .req_valid     (req_valid),
    .req_ignored   (req_ignored),
    .req_hdr       (req_hdr),
    .req_address   (req_address),
    .req_source    (req_source),
    .req_data      (req_data),
    .rsp_valid     (rsp_valid),
    .rsp_ignored   (rsp_ignored),
    .rsp_read      (rsp_read),
    .rsp_hdr       (rsp_hdr),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data),
    .timestamp     (timestamp)
  );

  // REGISTERS
  logic                     count_enable;
  logic                     trace_enable;
  logic                     cnt_record;
  logic                     orphan_trace;
  logic                     flush;
  logic                     hist_clear;
  logic                     clear_counters;
  logic                     interval_write;
  logic [31:0]              interval_length;
  logic [31:0]              write_data;
  logic [6:0]               hist_index;
  logic [WINDOWS-1:0][47:0] window_base;
  logic [WINDOWS-1:0][47:0] window_limit;
  logic [WINDOWS-1:0][7:0]  window_source;
  logic [WINDOWS-1:0][7:0]  window_mask;
  logic [WINDOWS-1:0][5:0]  window_ctrl;
  logic                     frozen;
  logic                     hist_busy;
  logic [1:0]               buffer_filling;
  logic [11:0][31:0]        totals;
  logic [WINDOWS-1:0][31:0] hit_totals;
  logic [31:0]              interval_sequence;
  logic [3:0][31:0]         snapshot;
  logic [WINDOWS-1:0][31:0] snapshot_hits;
  logic [WINDOWS-1:0][31:0] lat_min;
  logic [WINDOWS-1:0][31:0] lat_max;
  logic [WINDOWS-1:0][47:0] lat_sum;
  logic [WINDOWS-1:0][31:0] lat_count;
  logic [31:0]              hist_reads;
  logic [31:0]              hist_writes;

  ntm_probe_regs #(
    .WINDOWS (WINDOWS)
  ) u_regs (
    .clk               (noc_clk),
    .rst_n             (regs_reset_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .count_enable      (count_enable),
    .trace_enable      (trace_enable),
    .cnt_record        (cnt_record),
    .orphan_trace      (orphan_trace),
    .flush             (flush),
    .hist_clear        (hist_clear),
    .clear_counters    (clear_counters),
    .interval_write    (interval_write),
    .write_data        (write_data),
    .hist_index        (hist_index),
    .window_base       (window_base),
    .window_limit      (window_limit),
    .window_source     (window_source),
    .window_mask       (window_mask),
    .window_ctrl       (window_ctrl),
    .frozen            (frozen),
    .hist_busy         (hist_busy),
    .buffer_filling    (buffer_filling),
    .drain_count       (drain_count),
    .interval_length   (interval_length),
    .totals            (totals),
    .hit_totals        (hit_totals),
    .interval_sequence (interval_sequence),
    .snapshot          (snapshot),
    .snapshot_hits     (snapshot_hits),
    .lat_min           (lat_min),
    .lat_max           (lat_max),
    .lat_sum           (lat_sum),
    .lat_count         (lat_count),
    .hist_reads        (hist_reads),
    .hist_writes       (hist_writes)
  );

  // FILTER
  logic               hit_valid;
  logic [79:0]        hit_hdr;
  logic [47:0]        hit_ts;
  logic [WINDOWS-1:0] hit_windows;
  logic               hit_match;
  logic [1:0]         hit_window;
  logic               hit_trace;
  logic               hit_payload_valid;
  logic [63:0]        hit_payload;
  logic               hit_trigger;

  ntm_filter #(
    .WINDOWS (WINDOWS)
  ) u_filter (
    .clk               (noc_clk),
    .rst_n             (filter_reset_n),
    .req_valid         (req_valid),
    .req_hdr           (req_hdr),
    .req_address       (req_address),
    .req_source        (req_source),
    .req_data          (req_data),
    .req_ts            (timestamp),
    .window_base       (window_base),
    .window_limit      (window_limit),
    .window_source     (window_source),
    .window_mask       (window_mask),
    .window_ctrl       (window_ctrl),
    .hit_valid         (hit_valid),
    .hit_hdr           (hit_hdr),
    .hit_ts            (hit_ts),
    .hit_windows       (hit_windows),
    .hit_match         (hit_match),
    .hit_window        (hit_window),
    .hit_trace         (hit_trace),
    .hit_payload_valid (hit_payload_valid),
    .hit_payload       (hit_payload),
    .hit_trigger       (hit_trigger)
  );

  // TRIGGER PORT REGISTER
  always_ff @(posedge noc_clk) begin
    if (!filter_reset_n) begin
      trig_event <= 1'b0;
    end else begin
      trig_event <= hit_trigger;
    end
  end

  // TRACKER
  logic        result_valid;
  logic        result_tracked;
  logic        result_last;
  logic        result_match;
  logic [1:0]  result_window;
  logic        result_write;
  logic [47:0] result_latency;
  logic        count_tracked;
  logic        count_posted;
  logic        count_reused;
  logic        count_beat;
  logic        count_orphan;
  logic [47:0] rec_ts;
  logic        rec_req_valid;
  logic [79:0] rec_req_hdr;
  logic [1:0]  rec_req_window;
  logic        rec_req_payload_valid;
  logic [63:0] rec_req_payload;
  logic        rec_rsp_valid;
  logic [19:0] rec_rsp_hdr;
  logic [1:0]  rec_rsp_window;
  logic        rec_rsp_orphan;
  logic [23:0] rec_rsp_latency;
  logic        rec_rsp_payload_valid;
  logic [63:0] rec_rsp_payload;

  ntm_tracker #(
    .WINDOWS (WINDOWS)
  ) u_tracker (
    .clk                   (noc_clk),
    .rst_n                 (tracker_reset_n),
    .scan_en               (scan_en),
    .rsp_read              (rsp_read),
    .rsp_tag               (rsp_tag),
    .rsp_valid             (rsp_valid),
    .rsp_hdr               (rsp_hdr),
    .rsp_data              (rsp_data),
    .req_valid             (hit_valid),
    .req_hdr               (hit_hdr),
    .req_ts                (hit_ts),
    .req_match             (hit_match),
    .req_window            (hit_window),
    .req_trace             (hit_trace),
    .req_payload_valid     (hit_payload_valid),
    .req_payload           (hit_payload),
    .window_ctrl           (window_ctrl),
    .trace_enable          (trace_enable),
    .orphan_trace          (orphan_trace),
    .result_valid          (result_valid),
    .result_tracked        (result_tracked),
    .result_last           (result_last),
    .result_match          (result_match),
    .result_window         (result_window),
    .result_write          (result_write),
    .result_latency        (result_latency),
    .count_tracked         (count_tracked),
    .count_posted          (count_posted),
    .count_reused          (count_reused),
    .count_beat            (count_beat),
    .count_orphan          (count_orphan),
    .rec_ts                (rec_ts),
    .rec_req_valid         (rec_req_valid),
    .rec_req_hdr           (rec_req_hdr),
    .rec_req_window        (rec_req_window),
    .rec_req_payload_valid (rec_req_payload_valid),
    .rec_req_payload       (rec_req_payload),
    .rec_rsp_valid         (rec_rsp_valid),
    .rec_rsp_hdr           (rec_rsp_hdr),
    .rec_rsp_window        (rec_rsp_window),
    .rec_rsp_orphan        (rec_rsp_orphan),
    .rec_rsp_latency       (rec_rsp_latency),
    .rec_rsp_payload_valid (rec_rsp_payload_valid),
    .rec_rsp_payload       (rec_rsp_payload)
  );

  // HISTOGRAM
  logic count_binned;
  logic count_unbinned;

  ntm_histogram #(
    .WINDOWS (WINDOWS)
  ) u_histogram (
    .clk            (noc_clk),
    .rst_n          (histogram_reset_n),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result_tracked (result_tracked),
    .result_last    (result_last),
    .result_match   (result_match),
    .result_window  (result_window),
    .result_write   (result_write),
    .result_latency (result_latency),
    .count_enable   (count_enable),
    .clear_start    (hist_clear),
    .read_index     (hist_index),
    .busy           (hist_busy),
    .count_binned   (count_binned),
    .count_unbinned (count_unbinned),
    .read_count     (hist_reads),
    .write_count    (hist_writes),
    .lat_min        (lat_min),
    .lat_max        (lat_max),
    .lat_sum        (lat_sum),
    .lat_count      (lat_count)
  );

  // FLIT COUNTER
  logic        rsp_written;
  logic        req_written;
  logic        rsp_dropped;
  logic        req_dropped;
  logic        cnt_valid;
  logic [7:0]  cnt_sequence;
  logic [15:0] cnt_requests;
  logic [15:0] cnt_responses;

  ntm_flit_counter #(
    .WINDOWS (WINDOWS)
  ) u_counter (
    .clk               (noc_clk),
    .rst_n             (counter_reset_n),
    .scan_en           (scan_en),
    .req_seen          (req_valid),
    .rsp_seen          (rsp_valid),
    .req_ignored       (req_ignored),
    .rsp_ignored       (rsp_ignored),
    .hits              (hit_windows),
    .tracked           (count_tracked),
    .posted            (count_posted),
    .binned            (count_binned),
    .unbinned          (count_unbinned),
    .beat              (count_beat),
    .orphan            (count_orphan),
    .reused            (count_reused),
    .req_written       (req_written),
    .rsp_written       (rsp_written),
    .req_dropped       (req_dropped),
    .rsp_dropped       (rsp_dropped),
    .interval_write    (interval_write),
    .interval_data     (write_data),
    .clear_counters    (clear_counters),
    .cnt_record        (cnt_record),
    .interval_length   (interval_length),
    .totals            (totals),
    .hit_totals        (hit_totals),
    .snapshot          (snapshot),
    .snapshot_hits     (snapshot_hits),
    .interval_sequence (interval_sequence),
    .cnt_valid         (cnt_valid),
    .cnt_sequence      (cnt_sequence),
    .cnt_requests      (cnt_requests),
    .cnt_responses     (cnt_responses)
  );

  // TRACE ENCODER
  logic         rsp_record_valid;
  logic [159:0] rsp_record;
  logic         req_record_valid;
  logic [207:0] req_record;
  logic         cnt_record_valid;
  logic [47:0]  cnt_record_word;
  logic [15:0]  timestamp_delta;
  logic         timestamp_delta_fits12;
  logic         timestamp_delta_fits16;
  logic [19:0]  address_delta;
  logic         address_delta_fits;

  // No record is produced from a flit that reaches the encoder while frozen,
  // so none of them can be written after the rearm.
  ntm_trace_encoder u_encoder (
    .clk                    (noc_clk),
    .rst_n                  (encoder_reset_n),
    .req_valid              (rec_req_valid & ~freeze),
    .req_ts                 (rec_ts),
    .req_hdr                (rec_req_hdr),
    .req_window             (rec_req_window),
    .req_payload_valid      (rec_req_payload_valid),
    .req_payload            (rec_req_payload),
    .rsp_valid              (rec_rsp_valid & ~freeze),
    .rsp_ts                 (rec_ts),
    .rsp_hdr                (rec_rsp_hdr),
    .rsp_window             (rec_rsp_window),
    .rsp_orphan             (rec_rsp_orphan),
    .rsp_latency            (rec_rsp_latency),
    .rsp_payload_valid      (rec_rsp_payload_valid),
    .rsp_payload            (rec_rsp_payload),
    .cnt_valid              (cnt_valid & ~freeze),
    .cnt_sequence           (cnt_sequence),
    .cnt_requests           (cnt_requests),
    .cnt_responses          (cnt_responses),
    .rsp_record_valid       (rsp_record_valid),
    .rsp_record             (rsp_record),
    .req_record_valid       (req_record_valid),
    .req_record             (req_record),
    .cnt_record_valid       (cnt_record_valid),
    .cnt_record             (cnt_record_word),
    .timestamp_delta        (timestamp_delta),
    .timestamp_delta_fits12 (timestamp_delta_fits12),
    .timestamp_delta_fits16 (timestamp_delta_fits16),
    .address_delta          (address_delta),
    .address_delta_fits     (address_delta_fits)
  );

  // TRACE PACKER
  logic [1:0]   buffer_drained;
  logic [1:0]   word_write;
  logic [7:0]   word_address;
  logic [127:0] word_data;
  logic         close_valid;
  logic         close_buffer;
  logic [7:0]   close_flits;
  logic         close_zero_word;

  ntm_trace_packer u_packer (
    .clk                    (noc_clk),
    .rst_n                  (packer_reset_n),
    .rsp_record_valid       (rsp_record_valid),
    .rsp_record             (rsp_record),
    .req_record_valid       (req_record_valid),
    .req_record             (req_record),
    .cnt_record_valid       (cnt_record_valid),
    .cnt_record             (cnt_record_word),
    .timestamp_delta        (timestamp_delta),
    .timestamp_delta_fits12 (timestamp_delta_fits12),
    .timestamp_delta_fits16 (timestamp_delta_fits16),
    .address_delta          (address_delta),
    .address_delta_fits     (address_delta_fits),
    .freeze                 (freeze),
    .flush                  (flush),
    .rsp_written            (rsp_written),
    .req_written            (req_written),
    .rsp_dropped            (rsp_dropped),
    .req_dropped            (req_dropped),
    .frozen                 (frozen),
    .buffer_filling         (buffer_filling),
    .buffer_drained         (buffer_drained),
    .word_write             (word_write),
    .word_address           (word_address),
    .word_data              (word_data),
    .close_valid            (close_valid),
    .close_buffer           (close_buffer),
    .close_flits            (close_flits),
    .close_zero_word        (close_zero_word)
  );

  // TRACE BUFFERS
  ntm_trace_buffer u_buffer (
    .clk             (noc_clk),
    .rst_n           (buffer_reset_n),
    .word_write      (word_write),
    .word_address    (word_address),
    .word_data       (word_data),
    .close_valid     (close_valid),
    .close_buffer    (close_buffer),
    .close_flits     (close_flits),
    .close_zero_word (close_zero_word),
    .buffer_drained  (buffer_drained),
    .drain_grant     (drain_grant),
    .drain_count     (drain_count),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data)
  );

endmodule
