// Self-checking testbench of ntm_top that runs the command list of tests/cases/NAME.hex for +test=NAME.
module ntm_tb;

  localparam int PROBES = 8;
  localparam int MAX_CYCLES = 1 << 19;
  localparam int PROGRAM_WORDS = 1 << 16;
  localparam int RETURN_DELAY = 3;
  localparam int CREDIT_LOOP = 10 + RETURN_DELAY;   // from a grant until its credit can be spent again
  localparam logic [31:0] ID_TOP = 32'h4E544D01;
  localparam logic [23:0] ID_PROBE = 24'h4E5001;    // WINDOWS in bits 7:0
  localparam int HIST_CLEAR_CYCLES = 128;
  localparam int FREEZE_SET = 4;                    // a trigger request driven in cycle c sets the freeze register in c + 4

  // response offsets of the clear sweep, in noc cycles from the edge that takes the CTRL write's data
  localparam int CLEAR_FIRST = -4;
  localparam int CLEAR_LAST = 28;
  localparam int CLEAR_AFTER = 200;
  localparam int CLEAR_LEAD = 11;                   // that edge comes 11 or 12 cycles into the trial's traffic
  localparam logic [6:0] CLEAR_TAG = 7'd9;

  // readout sweep: pauses in fabric cycles after the answer to a write that clears, and the word binned before
  localparam int READOUT_PAUSES = 28;
  localparam int READOUT_LATENCY = 5;
  localparam int READOUT_READS = 3;
  localparam int READOUT_WRITES = 2;
  localparam logic [6:0] READOUT_TAG = 7'd20;        // and the four tags above it

  // COMMANDS

  localparam int CMD_END = 'h00;
  localparam int CMD_WRITE = 'h01;
  localparam int CMD_READ = 'h02;
  localparam int CMD_WRITE_ERROR = 'h03;
  localparam int CMD_READ_ERROR = 'h04;
  localparam int CMD_SIZE_ERROR = 'h05;
  localparam int CMD_PROFILE = 'h06;
  localparam int CMD_SEED = 'h07;
  localparam int CMD_WINDOWS = 'h08;
  localparam int CMD_TRAFFIC = 'h10;
  localparam int CMD_WAIT_TRAFFIC = 'h11;
  localparam int CMD_SWEEP = 'h12;
  localparam int CMD_IDLE = 'h13;
  localparam int CMD_DRAIN = 'h14;
  localparam int CMD_AT = 'h15;
  localparam int CMD_FLIT_REQ = 'h16;
  localparam int CMD_FLIT_RSP = 'h17;
  localparam int CMD_DIRECTED = 'h18;
  localparam int CMD_SB_PROBE = 'h20;
  localparam int CMD_SB_TOP = 'h21;
  localparam int CMD_DIGEST = 'h22;
  localparam int CMD_RECORDS = 'h23;
  localparam int CMD_CNT_CHECK = 'h24;
  localparam int CMD_FREEZE_CHECK = 'h25;
  localparam int CMD_TRACE_FLITS = 'h26;
  localparam int CMD_PAD_CHECK = 'h29;
  localparam int CMD_TIMESTAMP = 'h2A;
  localparam int CMD_FAIRNESS = 'h2B;
  localparam int CMD_BUSY = 'h2C;
  localparam int CMD_STAGES = 'h2D;
  localparam int CMD_ZERO_WORD = 'h2E;
  localparam int CMD_FREEZE_FILL = 'h2F;
  localparam int CMD_FIGURES = 'h30;
  localparam int CMD_FLUSH_HELD = 'h31;
  localparam int CMD_RATE = 'h32;
  localparam int CMD_CREDIT_LOOP = 'h33;
  localparam int CMD_NOC_RESET = 'h40;
  localparam int CMD_FABRIC_RESET = 'h41;
  localparam int CMD_INFLIGHT = 'h42;
  localparam int CMD_STALL = 'h43;
  localparam int CMD_XTRIG = 'h44;
  localparam int CMD_XTRIG_OUT = 'h45;
  localparam int CMD_BUS = 'h46;
  localparam int CMD_FIRST_ACCESS = 'h47;
  localparam int CMD_RESET_REFUSAL = 'h48;
  localparam int CMD_ERROR_CUT = 'h49;
  localparam int CMD_RESET_FLITS = 'h4A;
  localparam int CMD_TS_COVERAGE = 'h4B;
  localparam int CMD_PIPELINE = 'h4C;
  localparam int CMD_RESET_SWEEP = 'h4D;
  localparam int CMD_CLEAR_SWEEP = 'h4E;
  localparam int CMD_CLEAR_READOUT = 'h4F;
  localparam int CMD_NOTE = 'h50;

  localparam int KIND_REQ = 1;
  localparam int KIND_RSP = 2;
  localparam int KIND_CNT = 3;
  localparam int KIND_MARK = 4;

  // events of one tap cycle, for the interval and counting-stage checks
  localparam int EV_REQ = 0;
  localparam int EV_RSP = 1;
  localparam int EV_IGNORED_REQ = 2;
  localparam int EV_IGNORED_RSP = 3;
  localparam int EV_TRACKED = 4;
  localparam int EV_POSTED = 5;
  localparam int EV_REUSED = 6;
  localparam int EV_BINNED = 7;
  localparam int EV_UNBINNED = 8;
  localparam int EV_BEAT = 9;
  localparam int EV_ORPHAN = 10;
  localparam int EV_HITS = 12;                      // one bit per window

  // probe registers
  localparam logic [9:0] P_CTRL = 10'h001;
  localparam logic [9:0] P_BINNED = 10'h015;
  localparam logic [9:0] P_UNBINNED = 10'h016;
  localparam logic [9:0] P_LAT_COUNT_0 = 10'h084;
  localparam logic [9:0] P_HIST_INDEX = 10'h0C0;
  localparam logic [9:0] P_HIST_READS = 10'h0C1;
  localparam logic [9:0] P_HIST_WRITES = 10'h0C2;

  // DUT PORTS

  logic          noc_clk;
  logic          fabric_clk;
  logic          noc_rst_n;
  logic          fabric_rst_n;
  logic          scan_en;
  logic          test_mode;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;
  logic [7:0]    tap_req_valid;
  logic [15:0]   tap_req_class;
  logic [639:0]  tap_req_hdr;
  logic [2047:0] tap_req_data;
  logic [7:0]    tap_rsp_valid;
  logic [15:0]   tap_rsp_class;
  logic [159:0]  tap_rsp_hdr;
  logic [2047:0] tap_rsp_data;
  logic          trace_valid;
  logic [79:0]   trace_hdr;
  logic [255:0]  trace_data;
  logic          trace_credit;
  logic          ahb_hsel;
  logic [15:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic [3:0]    xtrig_in;
  logic [3:0]    xtrig_out;

  ntm_top dut (.*);

  // AHB-LITE INTERCONNECT
  // On a bus with one slave, HREADY is the slave's own HREADYOUT. On a shared bus a default slave answers
  // with HREADY high whenever this slave has no data phase, so the master can start an access while
  // HREADYOUT is still low.
  logic bus_shared;
  logic data_phase;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      data_phase <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel;
    end
  end

  assign ahb_hready = (bus_shared && !data_phase) ? 1'b1 : ahb_hreadyout;

  // TYPES

  typedef struct packed {
    logic         valid;
    logic [1:0]   cls;
    logic [47:0]  address;
    logic [6:0]   tag;
    logic [7:0]   src;
    logic [3:0]   op;
    logic [7:0]   length;
    logic [1:0]   qos;
    logic [2:0]   user;
    logic [255:0] data;
  } request_t;

  typedef struct packed {
    logic         valid;
    logic [1:0]   cls;
    logic [6:0]   tag;
    logic [7:0]   src;
    logic [1:0]   status;
    logic         last;
    logic [1:0]   user;
    logic [255:0] data;
  } response_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic        full;
    logic [47:0] ts;
    logic [1:0]  window;
    logic        orphan;
    logic [47:0] address;
    logic [6:0]  tag;
    logic [7:0]  src;
    logic [3:0]  op;
    logic [7:0]  length;
    logic [1:0]  qos;
    logic [2:0]  user;
    logic [1:0]  status;
    logic        last;
    logic [19:0] latency;
    logic        has_payload;
    logic [63:0] payload;
    logic [7:0]  sequence_number;
    logic [15:0] requests;
    logic [15:0] responses;
    logic [31:0] dropped;
    logic [31:0] position;     // serial number of the buffer that holds the record
    logic [31:0] start;        // first halfword in the probe's stream
    logic [3:0]  size;         // halfwords
    logic [31:0] buffer_start; // first halfword of its buffer in the stream
  } record_t;

  typedef struct packed {
    logic [7:0]  kind;         // 0 traffic, 1 sweep, 2 idle
    logic [31:0] cycles;
    logic [31:0] flags;
    logic [63:0] profiles;
  } segment_t;

  // BENCH STATE

  string       test_name;
  logic        verbose;
  real         period_ns;
  int unsigned cycle;
  int          errors;
  logic [31:0] command [PROGRAM_WORDS];
  logic [31:0] profile [64][32];
  int          windows;                     // WINDOWS of every probe, from its ID register
  logic [31:0] id_probe;

  // traffic generator, call for call as model/ntm_model.py
  logic [31:0] gen_state [PROBES];
  logic [6:0]  history_tag [PROBES][256];
  logic        history_ok [PROBES][256];
  int unsigned gen_count [PROBES];

  // directed flits of a segment, keyed by probe * 65536 + segment cycle
  request_t    directed_request [int];
  response_t   directed_response [int];
  logic        directed_trigger [int];
  logic        directed_ignored [int];      // driven in a cycle in which the probes must ignore them

  segment_t    segment_queue [$];
  segment_t    segment;
  logic        segment_running;
  int unsigned segment_index;
  int unsigned queue_cycles;
  int unsigned trigger_cycle [PROBES];

  // scoreboard
  logic [31:0] sb_ctrl [PROBES];
  logic [47:0] sb_base [PROBES][4];
  logic [47:0] sb_limit [PROBES][4];
  logic [7:0]  sb_id [PROBES][4];
  logic [7:0]  sb_mask [PROBES][4];
  logic [5:0]  sb_wctrl [PROBES][4];
  logic        sb_valid [PROBES][128];
  logic [47:0] sb_start [PROBES][128];
  logic        sb_has_window [PROBES][128];
  logic [1:0]  sb_window [PROBES][128];
  logic [31:0] digest [PROBES];
  int unsigned digest_requests [PROBES];
  int unsigned digest_responses [PROBES];
  record_t     expected [PROBES][$];
  logic [15:0] events_at [PROBES][MAX_CYCLES];

  // trace port and NoC
  logic [7:0]  top_src;
  logic [47:0] top_base;
  int unsigned top_credits;
  logic [7:0]  top_probe_enable;
  int unsigned flit_count;
  int          outstanding;
  int unsigned return_due [$];
  logic        stall;
  logic        in_noc_reset;
  int unsigned noc_reset_cycles;
  logic        trace_ignore;
  logic        measure;
  int unsigned measure_first;
  int unsigned measure_flits;
  int unsigned measure_end;
  int unsigned idle_run;
  int unsigned pad_words;
  int unsigned granted [PROBES];             // flits per probe since the fairness window opened
  int unsigned busy_run;                     // consecutive cycles with trace_valid
  logic        starved;                      // a credit came back while the NoC held all of them
  int unsigned starved_return;
  int unsigned loop_gaps [$];                // cycles from such a credit to the next flit, since the last stall
  logic        last_odd_zero [PROBES];       // the last flit of the probe ended with the zero word

  // decoder
  logic [15:0] halfwords [PROBES][$];
  int unsigned consumed [PROBES];            // halfwords decoded
  int unsigned base_word [PROBES];           // stream word where the last known buffer started
  int unsigned buffer_serial [PROBES];
  int unsigned stream_words [PROBES];
  logic        boundary_known [PROBES];
  int          last_buffer [PROBES];
  logic [47:0] decode_ts [PROBES];
  logic [47:0] decode_address [PROBES];
  logic        decode_ts_valid [PROBES];
  logic        decode_address_valid [PROBES];
  record_t     decoded [PROBES][$];

  // matcher
  logic        offset_known [PROBES];
  logic [47:0] ts_offset [PROBES];
  logic [47:0] ts_origin;                   // tap cycle taken at the first edge at which the noc logic runs
  int unsigned noc_resets;                  // since power-up
  int unsigned origin_checks;
  int unsigned origin_misses;
  int unsigned epoch_checks;                // first records checked since the last noc reset
  int unsigned epoch_all_cycles;            // tap cycles with records of all eight probes since then
  logic [47:0] cycle_ts [longint];          // timestamp decoded for each tap cycle, from the first probe
  logic [7:0]  cycle_probes [longint];      // probes with a record of that tap cycle
  int unsigned shared_cycles;
  int unsigned all_probe_cycles;
  int unsigned shared_misses;
  logic        shared_reported [PROBES];    // a miss of the probe was printed since the last noc reset
  int unsigned written_total [PROBES];
  int unsigned skipped_total [PROBES];
  int unsigned mark_total [PROBES];
  logic        match_ts_valid [PROBES];
  logic        match_address_valid [PROBES];
  logic [47:0] match_ts [PROBES];
  logic [47:0] match_address [PROBES];
  logic        room_prev_valid [PROBES];    // last data record written, for the room check of drops
  record_t     room_prev [PROBES];
  logic [47:0] room_prev_ts [PROBES];
  int unsigned room_shorts [PROBES][$];     // ends of CNT and MARK records written since
  logic [47:0] room_first_ts [PROBES];      // the first data record written to the current buffer
  record_t     cnt_records [PROBES][$];
  int unsigned loss [PROBES];
  int unsigned interval_length [PROBES];
  int unsigned interval_write_start [PROBES];
  int unsigned interval_write_end [PROBES];
  int unsigned last_write_start;
  int unsigned last_write_done;
  int unsigned clear_start [PROBES];
  int unsigned clear_done [PROBES];
  int unsigned xtrig_cycle;
  int unsigned xtrig_bound;                 // latest noc cycle at which the freeze register may be set
  record_t     last_written [PROBES][$];    // the last two data records written, with the bench's timestamps
  int unsigned segment_start;               // noc cycle of the last segment's first tap cycle
  logic [1:0]  filling_before [PROBES];
  int unsigned flush_trials;
  int unsigned flush_held_hits;
  int unsigned clear_trials;
  int unsigned clear_misses;
  int unsigned readout_clears;
  int unsigned readout_reads;
  int unsigned readout_inside;              // reads whose value is taken while the clear runs
  int unsigned readout_after_end [2][3];    // HIST_READS, HIST_WRITES in each of the first three cycles after it
  int unsigned readout_later;
  int unsigned readout_misses;

  // AHB
  logic        ahb_abort;
  logic        slave_judged;                // the power-up reset has reached the slave
  logic        slave_in_reset;
  logic        slave_phase;                 // the slave has a data phase of its own in this cycle
  int unsigned low_edges;                   // fabric_clk edges since fabric_rst_n fell
  int unsigned high_edges;                  // fabric_clk edges since fabric_rst_n rose
  int unsigned fabric_resets;
  int unsigned reset_cycles;
  int unsigned reset_misses;
  logic        reset_reported;              // a miss of this reset was printed
  int unsigned kept_phases;                 // address phases taken while the slave is in reset
  int unsigned idle_cycles;
  int unsigned idle_misses;
  logic        idle_missed;                 // the last cycle judged was a miss
  int unsigned first_accesses;
  int unsigned first_misses;
  int unsigned refusals;
  int unsigned refusal_misses;
  int unsigned cut_errors;
  int unsigned cut_misses;
  int unsigned first_cycle_reads;
  int unsigned first_cycle_misses;
  int unsigned pipelines;
  int unsigned pipeline_misses;
  logic        sweep_open;
  int unsigned sweep_rows;
  int unsigned sweep_misses;
  int unsigned sweep_delay [$];             // rows of the open sweep
  logic        sweep_write [$];
  int          sweep_class [$];             // 0 performed after the reset, 1 aborted, 2 answered before it

  // REPORTING

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, noc cycle %0d)", reason, test_name, cycle);
    $finish;
    // nothing may print after the verdict while the simulator winds down
    forever @(posedge noc_clk);
  endtask

  task automatic error(input string reason);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s (noc cycle %0d)", reason, cycle);
    end
    if (errors == 200) begin
      fail("too many errors");
    end
  endtask

  function automatic string show(input record_t r);
    string form;
    form = "_DELTA";
    if (r.full) form = "_FULL";
    case (r.kind)
      KIND_REQ: return $sformatf("REQ%s ts=%0d w=%0d addr=%h tag=%0d src=%h op=%0d len=%0d qos=%0d user=%0d p=%0d:%h",
                                 form, r.ts, r.window, r.address, r.tag, r.src, r.op,
                                 r.length, r.qos, r.user, r.has_payload, r.payload);
      KIND_RSP: return $sformatf("RSP%s ts=%0d w=%0d orphan=%0d tag=%0d src=%h status=%0d last=%0d user=%0d lat=%0d p=%0d:%h",
                                 form, r.ts, r.window, r.orphan, r.tag, r.src, r.status,
                                 r.last, r.user, r.latency, r.has_payload, r.payload);
      KIND_CNT: return $sformatf("CNT seq=%0d req=%0d rsp=%0d", r.sequence_number, r.requests, r.responses);
      default: return $sformatf("MARK %0d", r.dropped);
    endcase
  endfunction

  // CLOCKS

  initial begin
    period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", period_ns));
    noc_clk = 1'b0;
    forever #(period_ns / 2.0) noc_clk = ~noc_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.61;
    forever #2.0 fabric_clk = ~fabric_clk;
  end

  // TRAFFIC GENERATOR

  function automatic logic [31:0] next_random(input int p);
    logic [31:0] x;
    x = gen_state[p];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    gen_state[p] = x;
    return x;
  endfunction

  function automatic logic [255:0] flit_data(input logic [31:0] seed);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32 * word +: 32] = seed + 32'h9E3779B9 * 32'(word + 1);
    end
    return data;
  endfunction

  function automatic void start_segment(input int p, input int index);
    if (profile[index][27] != 0) begin
      for (int slot = 0; slot < 256; slot++) begin
        history_ok[p][slot] = 1'b0;
      end
    end
  endfunction

  function automatic void generate_cycle(input int p, input int index, input int unsigned position,
                                         output request_t request, output response_t response);
    logic [31:0] r0;
    logic [31:0] r1;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] opsel;
    logic [31:0] select;
    logic [31:0] span;
    logic [31:0] lag;
    logic [31:0] back;
    logic [47:0] base;
    logic [47:0] edge_address;
    logic        req_valid;
    logic        rsp_valid;
    logic        trigger;
    int          edge_index;

    request = '0;
    response = '0;
    if (profile[index][0] == 1) begin
      return;
    end
    r0 = next_random(p);
    req_valid = (r0 & 32'hFF) < profile[index][1];
    r1 = next_random(p);
    rsp_valid = (r1 & 32'hFF) < profile[index][2];
    trigger = position == profile[index][24];

    // REQUEST
    if (req_valid || trigger) begin
      a = next_random(p);
      b = next_random(p);
      c = next_random(p);
      request.valid = 1'b1;
      request.cls = ((a & 32'hFF) < profile[index][3]) ? 2'd3 : 2'(((a >> 8) & 3) % 3);
      opsel = (a >> 10) & 32'hFF;
      if (opsel < profile[index][8]) begin
        request.op = (((a >> 18) & 1) == 0) ? 4'd2 : 4'(3 + ((a >> 19) & 32'hF) % 13);
      end else if (opsel < profile[index][8] + profile[index][9]) begin
        request.op = 4'd1;
      end else begin
        request.op = 4'd0;
      end
      if (profile[index][28] != 0) begin
        request.tag = 7'(gen_count[p] & profile[index][15]);
      end else begin
        request.tag = 7'((a >> 24) & profile[index][15]);
      end
      request.length = b[7:0];
      request.src = b[15:8];
      request.qos = b[17:16];
      request.user = b[20:18];
      select = (b >> 24) & 32'hFF;
      if (select < profile[index][10]) begin
        request.address = {c[15:0], next_random(p)};
      end else if (select < profile[index][10] + profile[index][11]) begin
        edge_index = int'((c >> 8) & 3);
        edge_address = {profile[index][17 + 2 * edge_index][15:0], profile[index][16 + 2 * edge_index]};
        request.address = edge_address + 48'(c & 7) - 48'd4;
      end else begin
        base = {profile[index][13][15:0], profile[index][12]};
        request.address = base + (48'(c & ((32'd1 << profile[index][14]) - 1)) << 5);
      end
      if (trigger) begin
        request.cls = 2'd0;
        request.address = {profile[index][26][15:0], profile[index][25]};
        trigger_cycle[p] = cycle;
      end
      for (int word = 0; word < 8; word++) begin
        request.data[32 * word +: 32] = next_random(p);
      end
    end
    history_tag[p][gen_count[p] & 255] = request.valid ? request.tag : 7'd0;
    history_ok[p][gen_count[p] & 255] = request.valid;

    // RESPONSE
    if (rsp_valid) begin
      d = next_random(p);
      e = next_random(p);
      span = profile[index][5] - profile[index][4] + 1;
      lag = profile[index][4] + (d & 32'hFFFF) % span;
      back = (gen_count[p] - lag) & 32'hFF;
      response.valid = 1'b1;
      if (((d >> 16) & 32'hFF) < profile[index][6] || !history_ok[p][back]) begin
        response.tag = 7'((d >> 24) & profile[index][15]);
      end else begin
        response.tag = history_tag[p][back];
      end
      response.cls = ((e & 32'hFF) < profile[index][3]) ? 2'd3 : 2'(((e >> 8) & 3) % 3);
      for (int word = 0; word < 8; word++) begin
        response.data[32 * word +: 32] = next_random(p);
      end
      response.src = e[17:10];
      response.status = e[19:18];
      response.last = ((e >> 20) & 32'hFF) >= profile[index][7];
      response.user = e[29:28];
    end
    gen_count[p]++;
  endfunction

  // SCOREBOARD

  function automatic void add_digest(input int p, input logic [31:0] word);
    digest[p] = (digest[p] ^ word) * 32'h01000193;
  endfunction

  function automatic void add_expected(input int p, input record_t r);
    expected[p].push_back(r);
    if (r.kind == KIND_REQ) begin
      add_digest(p, 32'd1 | (32'(r.window) << 4) | (32'(r.has_payload) << 8));
      add_digest(p, r.address[31:0]);
      add_digest(p, 32'(r.address[47:32]) | (32'(r.tag) << 16) | (32'(r.qos) << 24) | (32'(r.user) << 26));
      add_digest(p, 32'(r.src) | (32'(r.op) << 8) | (32'(r.length) << 12));
      digest_requests[p]++;
    end else begin
      add_digest(p, 32'd2 | (32'(r.window) << 4) | (32'(r.orphan) << 6) | (32'(r.has_payload) << 8));
      add_digest(p, 32'(r.latency));
      add_digest(p, 32'(r.tag) | (32'(r.src) << 8) | (32'(r.status) << 16) | (32'(r.last) << 18)
                    | (32'(r.user) << 19));
      digest_responses[p]++;
    end
    add_digest(p, r.payload[31:0]);
    add_digest(p, r.payload[63:32]);
  endfunction

  function automatic logic [63:0] lane(input int p, input int w, input logic [255:0] data);
    return data[64 * sb_wctrl[p][w][5:4] +: 64];
  endfunction

  function automatic logic traced(input int p, input logic has_window, input logic [1:0] w);
    return sb_ctrl[p][1] && has_window && sb_wctrl[p][w][1];
  endfunction

  function automatic void score_cycle(input int p, input logic [47:0] ts, input request_t request,
                                      input response_t response);
    record_t     r;
    logic [3:0]  hits;
    logic        has_first;
    logic [1:0]  first;
    logic [47:0] latency;
    int unsigned index;

    index = ts % MAX_CYCLES;
    events_at[p][index] = '0;

    // response closes first
    if (response.valid && response.cls == 2'd3) begin
      events_at[p][index][EV_IGNORED_RSP] = 1'b1;
    end else if (response.valid) begin
      events_at[p][index][EV_RSP] = 1'b1;
      r = '0;
      r.kind = KIND_RSP;
      r.ts = ts;
      r.tag = response.tag;
      r.src = response.src;
      r.status = response.status;
      r.last = response.last;
      r.user = response.user;
      if (sb_valid[p][response.tag]) begin
        latency = ts - sb_start[p][response.tag];
        if (response.last) begin
          sb_valid[p][response.tag] = 1'b0;
          if (sb_has_window[p][response.tag] && sb_ctrl[p][0]) begin
            events_at[p][index][EV_BINNED] = 1'b1;
          end else begin
            events_at[p][index][EV_UNBINNED] = 1'b1;
          end
        end else begin
          events_at[p][index][EV_BEAT] = 1'b1;
        end
        if (traced(p, sb_has_window[p][response.tag], sb_window[p][response.tag])) begin
          r.window = sb_window[p][response.tag];
          r.latency = (latency > 48'hFFFFF) ? 20'hFFFFF : latency[19:0];
          if (sb_wctrl[p][r.window][3]) begin
            r.has_payload = 1'b1;
            r.payload = lane(p, r.window, response.data);
          end
          add_expected(p, r);
        end
      end else begin
        events_at[p][index][EV_ORPHAN] = 1'b1;
        if (sb_ctrl[p][1] && sb_ctrl[p][3]) begin
          r.orphan = 1'b1;
          add_expected(p, r);
        end
      end
    end

    // then the request opens
    if (request.valid && request.cls == 2'd3) begin
      events_at[p][index][EV_IGNORED_REQ] = 1'b1;
    end else if (request.valid) begin
      events_at[p][index][EV_REQ] = 1'b1;
      has_first = 1'b0;
      first = 2'd0;
      hits = '0;
      for (int w = 3; w >= 0; w--) begin
        if (w < windows) begin
          hits[w] = sb_wctrl[p][w][0] && sb_base[p][w] <= request.address && request.address <= sb_limit[p][w]
                    && ((request.src ^ sb_id[p][w]) & sb_mask[p][w]) == 8'd0;
        end
        if (hits[w]) begin
          has_first = 1'b1;
          first = 2'(w);
        end
      end
      events_at[p][index][EV_HITS +: 4] = hits;
      if (request.op <= 4'd1) begin
        events_at[p][index][EV_TRACKED] = 1'b1;
        events_at[p][index][EV_REUSED] = sb_valid[p][request.tag];
        sb_valid[p][request.tag] = 1'b1;
        sb_start[p][request.tag] = ts;
        sb_has_window[p][request.tag] = has_first;
        sb_window[p][request.tag] = first;
      end else begin
        events_at[p][index][EV_POSTED] = 1'b1;
      end
      if (traced(p, has_first, first)) begin
        r = '0;
        r.kind = KIND_REQ;
        r.ts = ts;
        r.window = first;
        r.address = request.address;
        r.tag = request.tag;
        r.src = request.src;
        r.op = request.op;
        r.length = request.length;
        r.qos = request.qos;
        r.user = request.user;
        if (sb_wctrl[p][first][3]) begin
          r.has_payload = 1'b1;
          r.payload = lane(p, first, request.data);
        end
        add_expected(p, r);
      end
    end
  endfunction

  function automatic void reset_scoreboard(input int p);
    sb_ctrl[p] = '0;
    for (int w = 0; w < 4; w++) begin
      sb_base[p][w] = '0;
      sb_limit[p][w] = '0;
      sb_id[p][w] = '0;
      sb_mask[p][w] = '0;
      sb_wctrl[p][w] = '0;
    end
    for (int tag = 0; tag < 128; tag++) begin
      sb_valid[p][tag] = 1'b0;
      sb_start[p][tag] = '0;
      sb_has_window[p][tag] = 1'b0;
      sb_window[p][tag] = '0;
    end
    digest[p] = 32'h811C9DC5;
    digest_requests[p] = 0;
    digest_responses[p] = 0;
    expected[p].delete();
    decoded[p].delete();
    cnt_records[p].delete();
    halfwords[p].delete();
    consumed[p] = 0;
    base_word[p] = 0;
    buffer_serial[p] = 0;
    stream_words[p] = 0;
    boundary_known[p] = 1'b1;
    last_buffer[p] = -1;
    decode_ts_valid[p] = 1'b0;
    decode_address_valid[p] = 1'b0;
    decode_ts[p] = '0;
    decode_address[p] = '0;
    room_prev_valid[p] = 1'b0;
    room_shorts[p].delete();
    written_total[p] = 0;
    skipped_total[p] = 0;
    mark_total[p] = 0;
    match_ts_valid[p] = 1'b0;
    match_address_valid[p] = 1'b0;
    match_ts[p] = '0;
    match_address[p] = '0;
    interval_length[p] = 0;
    interval_write_start[p] = 0;
    interval_write_end[p] = 0;
  endfunction

  // TAP DRIVE

  task automatic drive_taps();
    request_t  request;
    response_t response;
    logic [7:0]    req_valid;
    logic [15:0]   req_class;
    logic [639:0]  req_hdr;
    logic [2047:0] req_data;
    logic [7:0]    rsp_valid;
    logic [15:0]   rsp_class;
    logic [159:0]  rsp_hdr;
    logic [2047:0] rsp_data;
    int            key;

    req_valid = '0;
    req_class = '0;
    req_hdr = '0;
    req_data = '0;
    rsp_valid = '0;
    rsp_class = '0;
    rsp_hdr = '0;
    rsp_data = '0;

    if (!segment_running && segment_queue.size() != 0) begin
      segment = segment_queue.pop_front();
      segment_running = 1'b1;
      segment_index = 0;
      segment_start = cycle;
      if (segment.kind == 8'd0) begin
        for (int p = 0; p < PROBES; p++) begin
          start_segment(p, int'(segment.profiles[8 * p +: 8]));
        end
      end
      if (segment.flags[0]) begin
        measure = 1'b1;
        measure_first = 0;
        measure_flits = 0;
      end
    end

    if (segment_running) begin
      for (int p = 0; p < PROBES; p++) begin
        request = '0;
        response = '0;
        if (segment.kind == 8'd0) begin
          generate_cycle(p, int'(segment.profiles[8 * p +: 8]), segment_index, request, response);
        end else if (segment.kind == 8'd1) begin
          response.valid = 1'b1;
          response.tag = 7'(segment_index);
          response.last = 1'b1;
        end else if (segment.kind == 8'd3) begin
          key = p * 65536 + int'(segment_index);
          if (directed_request.exists(key)) begin
            request = directed_request[key];
            if (directed_trigger[key]) trigger_cycle[p] = cycle;
          end
          if (directed_response.exists(key)) begin
            response = directed_response[key];
          end
        end
        if (segment.kind == 8'd3 && directed_ignored.exists(key)) begin
          score_cycle(p, 48'(cycle), '0, '0);
        end else begin
          score_cycle(p, 48'(cycle), request, response);
        end
        req_valid[p] = request.valid;
        req_class[2 * p +: 2] = request.cls;
        req_hdr[80 * p +: 80] = {request.user, request.qos, request.length, request.op, request.src, request.tag,
                                 request.address};
        req_data[256 * p +: 256] = request.data;
        rsp_valid[p] = response.valid;
        rsp_class[2 * p +: 2] = response.cls;
        rsp_hdr[20 * p +: 20] = {response.user, response.last, response.status, response.src, response.tag};
        rsp_data[256 * p +: 256] = response.data;
      end
      segment_index++;
      queue_cycles++;
      if (segment_index == segment.cycles) begin
        segment_running = 1'b0;
        if (segment.kind == 8'd3) begin
          directed_request.delete();
          directed_response.delete();
          directed_trigger.delete();
          directed_ignored.delete();
        end
        if (segment.flags[0]) begin
          measure = 1'b0;
          measure_end = cycle;
        end
      end
    end else begin
      queue_cycles = 0;
    end

    tap_req_valid <= req_valid;
    tap_req_class <= req_class;
    tap_req_hdr <= req_hdr;
    tap_req_data <= req_data;
    tap_rsp_valid <= rsp_valid;
    tap_rsp_class <= rsp_class;
    tap_rsp_hdr <= rsp_hdr;
    tap_rsp_data <= rsp_data;
  endtask

  // TRACE DECODER

  function automatic int record_halfwords(input logic [3:0] kind, input logic payload);
    case (kind)
      4'd1: return payload ? 13 : 9;
      4'd2: return payload ? 9 : 5;
      4'd3: return payload ? 10 : 6;
      4'd4: return payload ? 8 : 4;
      4'd5: return 3;
      4'd6: return 3;
      default: return 0;
    endcase
  endfunction

  task automatic decode_record(input int p, input logic [207:0] bits, input int unsigned position,
                               input int unsigned start, input int size);
    record_t     r;
    logic [47:0] delta;
    logic [1:0]  response_user;
    r = '0;
    r.position = position;
    r.start = start;
    r.size = 4'(size);
    r.buffer_start = 8 * (base_word[p] + (start / 8 - base_word[p]) / 256 * 256);
    case (bits[3:0])
      4'd1, 4'd2: begin
        r.kind = KIND_REQ;
        r.full = bits[3:0] == 4'd1;
        r.has_payload = bits[4];
        r.window = bits[6:5];
        if (bits[7]) error($sformatf("probe %0d REQ bit 7 set", p));
        if (r.full) begin
          r.ts = bits[55:8];
          r.address = bits[103:56];
          {r.user, r.qos, r.length, r.op, r.src, r.tag} = bits[135:104];
          if (bits[143:136] != 0) error($sformatf("probe %0d REQ_FULL zero bits set", p));
          r.payload = r.has_payload ? bits[207:144] : 64'd0;
        end else begin
          if (!decode_ts_valid[p] || !decode_address_valid[p]) begin
            error($sformatf("probe %0d REQ_DELTA with no earlier record in the stream", p));
          end
          r.ts = decode_ts[p] + 48'(bits[23:8]);
          delta = {{28{bits[43]}}, bits[43:24]};
          r.address = decode_address[p] + delta;
          {r.user, r.qos, r.length, r.op, r.src, r.tag} = bits[75:44];
          if (bits[79:76] != 0) error($sformatf("probe %0d REQ_DELTA zero bits set", p));
          r.payload = r.has_payload ? bits[143:80] : 64'd0;
        end
        decode_ts[p] = r.ts;
        decode_address[p] = r.address;
        decode_ts_valid[p] = 1'b1;
        decode_address_valid[p] = 1'b1;
      end
      4'd3, 4'd4: begin
        r.kind = KIND_RSP;
        r.full = bits[3:0] == 4'd3;
        r.has_payload = bits[4];
        r.window = bits[6:5];
        r.orphan = bits[7];
        if (r.full) begin
          r.ts = bits[55:8];
          {r.latency, response_user, r.last, r.status, r.src, r.tag} = bits[95:56];
          r.user = 3'(response_user);
          r.payload = r.has_payload ? bits[159:96] : 64'd0;
        end else begin
          if (!decode_ts_valid[p]) begin
            error($sformatf("probe %0d RSP_DELTA with no earlier record in the stream", p));
          end
          r.ts = decode_ts[p] + 48'(bits[19:8]);
          {r.latency, response_user, r.last, r.status, r.src, r.tag} = bits[59:20];
          r.user = 3'(response_user);
          if (bits[63:60] != 0) error($sformatf("probe %0d RSP_DELTA zero bits set", p));
          r.payload = r.has_payload ? bits[127:64] : 64'd0;
        end
        decode_ts[p] = r.ts;
        decode_ts_valid[p] = 1'b1;
      end
      4'd5: begin
        r.kind = KIND_CNT;
        r.sequence_number = bits[11:4];
        r.requests = bits[27:12];
        r.responses = bits[43:28];
        if (bits[47:44] != 0) error($sformatf("probe %0d CNT zero bits set", p));
        cnt_records[p].push_back(r);
      end
      default: begin
        r.kind = KIND_MARK;
        r.dropped = bits[47:16];
        if (bits[15:4] != 0) error($sformatf("probe %0d MARK zero bits set", p));
      end
    endcase
    if (verbose) $display("probe %0d decoded %s in buffer %0d, noc cycle %0d", p, show(r), position, cycle);
    decoded[p].push_back(r);
  endtask

  task automatic decode(input int p);
    logic [3:0]   kind;
    int           size;
    int unsigned  start;
    logic [207:0] bits;
    forever begin
      if (halfwords[p].size() == 0) begin
        break;
      end
      kind = halfwords[p][0][3:0];
      if (kind == 4'd0) begin
        // PAD ends the word and everything after it is zero
        if (halfwords[p][0][15:4] != 12'd0) begin
          error($sformatf("probe %0d nonzero bits in a PAD halfword, word %0d", p, consumed[p] / 8));
        end
        void'(halfwords[p].pop_front());
        consumed[p]++;
        while (consumed[p] % 8 != 0) begin
          if (halfwords[p][0] != 16'd0) begin
            error($sformatf("probe %0d nonzero bits after PAD in word %0d", p, consumed[p] / 8));
          end
          void'(halfwords[p].pop_front());
          consumed[p]++;
        end
        continue;
      end
      size = record_halfwords(kind, halfwords[p][0][4]);
      if (size == 0) begin
        error($sformatf("probe %0d record type %0d in word %0d", p, kind, consumed[p] / 8));
        consumed[p] += halfwords[p].size();
        halfwords[p].delete();
        break;
      end
      if (halfwords[p].size() < size) begin
        break;
      end
      bits = '0;
      start = consumed[p];
      for (int k = 0; k < size; k++) begin
        bits[16 * k +: 16] = halfwords[p].pop_front();
      end
      consumed[p] += size;
      decode_record(p, bits, buffer_serial[p] + (start / 8 - base_word[p]) / 256, start, size);
    end
  endtask

  task automatic take_word(input int p, input logic [127:0] word);
    for (int k = 0; k < 8; k++) begin
      halfwords[p].push_back(word[16 * k +: 16]);
    end
    stream_words[p]++;
    decode(p);
  endtask

  // A buffer is full once 254 words are written, and the bits then held take one or two more words, the last
  // of them padded (or the zero word). With bits held at the close, the flit after word 253 is this tail: a
  // record left open at word 253 continues in it, and it ends in a PAD at a record boundary with zeros up to
  // its end. With nothing held, the buffer has 254 words and the flit opens the next one, whose first record
  // is a full form. A new buffer's first flit can also end in a padded word, so a flit that starts with a
  // full form and looks like a tail leaves the buffer starts unknown until the next drain.
  task automatic take_flit(input int p, input logic [255:0] flit);
    int   k;
    logic tail_shape;
    if (boundary_known[p] && stream_words[p] - base_word[p] == 254 && halfwords[p].size() == 0) begin
      k = 0;
      while (k < 16 && record_halfwords(flit[16 * k +: 4], flit[16 * k + 4]) != 0) begin
        k += record_halfwords(flit[16 * k +: 4], flit[16 * k + 4]);
      end
      tail_shape = k < 16 && (flit >> (16 * k)) == 256'd0;
      if (!tail_shape) begin
        base_word[p] = stream_words[p];
        buffer_serial[p] += 1;
      end else if (flit[3:0] != 4'd2 && flit[3:0] != 4'd4) begin
        boundary_known[p] = 1'b0;
      end
      if (verbose) begin
        $display("probe %0d flit after word 253: %s", p, !tail_shape ? "next buffer" : boundary_known[p] ? "tail"
                                                                                      : "tail or next buffer");
      end
    end
    take_word(p, flit[127:0]);
    take_word(p, flit[255:128]);
  endtask

  // TRACE PORT AND NOC

  task automatic watch_trace();
    logic [47:0] address;
    int          probe;

    // credits come back RETURN_DELAY cycles after their flit, one per cycle
    trace_credit <= 1'b0;
    if (!stall && return_due.size() != 0 && return_due[0] <= cycle) begin
      void'(return_due.pop_front());
      trace_credit <= 1'b1;

      // the flit sampled at this edge left before the credit comes back
      if (!in_noc_reset && !trace_ignore && outstanding + int'(trace_valid === 1'b1) == int'(top_credits)) begin
        starved = 1'b1;
        starved_return = cycle;
      end
      outstanding--;
    end

    if (in_noc_reset) begin
      noc_reset_cycles++;
    end
    if (trace_ignore && !in_noc_reset) begin
      return;
    end
    if (trace_valid !== 1'b1) begin
      if (trace_valid !== 1'b0 && !in_noc_reset && noc_rst_n === 1'b1) begin
        error("trace_valid unknown");
      end
      idle_run++;
      busy_run = 0;
      return;
    end
    idle_run = 0;
    busy_run++;
    if (in_noc_reset && noc_reset_cycles > 6) begin
      error("trace_valid high during the noc reset");
    end
    outstanding++;
    return_due.push_back(cycle + RETURN_DELAY - 1);
    if (outstanding > int'(top_credits)) begin
      error($sformatf("NoC class-3 occupancy %0d exceeds the %0d credits", outstanding, top_credits));
    end

    // A credit that the top registers can be spent in the next cycle, and the flit leaves eight cycles after
    // its grant. The bench drives the credit in the cycle after edge k and samples the flit one edge late.
    if (starved && cycle > starved_return) begin
      if (cycle - starved_return < CREDIT_LOOP - RETURN_DELAY + 1) begin
        error($sformatf("flit %0d cycles after a credit came back to a monitor without credits, expected %0d or more",
                        cycle - starved_return, CREDIT_LOOP - RETURN_DELAY + 1));
      end
      loop_gaps.push_back(cycle - starved_return);
      starved = 1'b0;
    end
    if (trace_ignore) begin
      return;
    end

    // header in the request format
    probe = int'(trace_hdr[79:77]);
    address = top_base + 48'(flit_count) * 48'd32;
    if (trace_hdr[47:0] !== address || trace_hdr[54:48] !== 7'(flit_count) || trace_hdr[62:55] !== top_src
        || trace_hdr[66:63] !== 4'd2 || trace_hdr[74:67] !== 8'd1 || trace_hdr[76:75] !== 2'd0) begin
      error($sformatf("trace header %h of flit %0d, expected address %h source %h", trace_hdr, flit_count,
                      address, top_src));
    end
    if (!top_probe_enable[probe]) begin
      error($sformatf("flit %0d from probe %0d, which is not enabled", flit_count, probe));
    end
    flit_count++;
    granted[probe]++;
    if (measure) begin
      if (measure_flits == 0) begin
        measure_first = cycle;
      end
      measure_flits++;
    end
    if (trace_data[255:128] == 128'd0) begin
      pad_words++;
    end
    last_odd_zero[probe] = trace_data[255:128] == 128'd0;
    take_flit(probe, trace_data);
  endtask

  always @(posedge noc_clk) begin
    cycle = cycle + 1;
    if (cycle >= MAX_CYCLES - 16) begin
      fail("watchdog: the run did not finish");
    end
    watch_trace();
    drive_taps();
  end

  // AHB-LITE MASTER

  // One fabric_clk edge of a bus transfer. The bench drives the bus 0.2 ns after an edge, with blocking
  // assignments, and reads what the next edge samples before it, so the order in which the simulator runs
  // the bench and the design within one edge does not matter.
  task automatic bus_edge(output logic ready, output logic response, output logic [31:0] rdata);
    ready = ahb_hready;
    response = ahb_hresp;
    rdata = ahb_hrdata;
    if (ready !== 1'b1 && ready !== 1'b0) fail("HREADY unknown");
    @(posedge fabric_clk);
    #0.2;
  endtask

  // On the shared bus every transfer is driven away from the clock edges.
  task automatic shared_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                                 input logic [2:0] size, output logic [31:0] rdata, output logic error_response,
                                 output logic aborted);
    logic ready;
    logic response;
    logic first_error;
    int   guard;
    rdata = '0;
    error_response = 1'b0;
    aborted = 1'b0;
    @(posedge fabric_clk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;

    // address phase
    guard = 0;
    do begin
      bus_edge(ready, response, rdata);
      if (ahb_abort) begin
        aborted = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        return;
      end
      guard++;
      if (guard > 4000) fail($sformatf("AHB address phase to %h never accepted", address));
    end while (!ready);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;

    // data phase
    guard = 0;
    first_error = 1'b0;
    forever begin
      bus_edge(ready, response, rdata);
      if (ahb_abort) begin
        aborted = 1'b1;
        return;
      end
      if (first_error && !(ready && response)) begin
        error($sformatf("ERROR response to %h is not two cycles long", address));
      end
      if (ready) break;
      if (response) first_error = 1'b1;
      guard++;
      if (guard > 4000) fail($sformatf("AHB access to %h never completed", address));
    end
    if (response && !first_error) begin
      error($sformatf("ERROR response to %h without its first cycle", address));
    end
    error_response = response;
  endtask

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output logic error_response,
                              output logic aborted);
    int  guard;
    logic first_error;
    if (bus_shared) begin
      shared_transfer(write, address, wdata, size, rdata, error_response, aborted);
      return;
    end
    rdata = '0;
    error_response = 1'b0;
    aborted = 1'b0;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;

    // address phase
    guard = 0;
    forever begin
      @(posedge fabric_clk);
      if (ahb_abort) begin
        aborted = 1'b1;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        return;
      end
      if (ahb_hready === 1'b1) break;
      if (ahb_hready !== 1'b0) fail("HREADY unknown");
      guard++;
      if (guard > 4000) fail($sformatf("AHB address phase to %h never accepted", address));
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;

    // data phase
    guard = 0;
    first_error = 1'b0;
    forever begin
      @(posedge fabric_clk);
      if (ahb_abort) begin
        aborted = 1'b1;
        return;
      end
      if (ahb_hready !== 1'b1 && ahb_hready !== 1'b0) fail("HREADY unknown");
      if (first_error && !(ahb_hready === 1'b1 && ahb_hresp === 1'b1)) begin
        error($sformatf("ERROR response to %h is not two cycles long", address));
      end
      if (ahb_hready === 1'b1) break;
      if (ahb_hresp === 1'b1) begin
        first_error = 1'b1;
      end
      guard++;
      if (guard > 4000) fail($sformatf("AHB access to %h never completed", address));
    end
    if (ahb_hresp === 1'b1 && !first_error) begin
      error($sformatf("ERROR response to %h without its first cycle", address));
    end
    error_response = ahb_hresp === 1'b1;
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output logic error_response);
    logic [31:0] unused;
    logic        aborted;
    ahb_transfer(1'b1, address, data, 3'd2, unused, error_response, aborted);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error_response);
    logic aborted;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, data, error_response, aborted);
    if (^data === 1'bx && !error_response) begin
      error($sformatf("read of %h returned unknown bits %h", address, data));
    end
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    logic error_response;
    last_write_start = cycle;
    // a probe may be granted as soon as the write lands, before its response comes back
    if (address == 16'h0004) top_probe_enable = top_probe_enable | data[15:8];
    if (address >= 16'h1000 && address < 16'h9000 && address[11:2] == 10'h003 && data != 0) begin
      interval_write_start[(address >> 12) - 1] = cycle;
    end
    ahb_write(address, data, error_response);
    if (error_response) error($sformatf("write of %h to %h got ERROR", data, address));
    last_write_done = cycle;
    if (address >= 16'h1000 && address < 16'h9000 && address[11:2] == 10'h001 && data[10]) begin
      clear_start[(address >> 12) - 1] = last_write_start;
      clear_done[(address >> 12) - 1] = cycle;
    end
    if (address == 16'h0004) top_probe_enable = data[15:8];
    if (address >= 16'h1000 && address < 16'h9000 && address[11:2] == 10'h003 && data != 0) begin
      interval_write_end[(address >> 12) - 1] = cycle;
      interval_length[(address >> 12) - 1] = data;
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input logic [31:0] flags);
    logic [31:0] data;
    logic        error_response;
    int unsigned difference;
    ahb_read(address, data, error_response);
    if (error_response) begin
      error($sformatf("read of %h got ERROR", address));
      data = ~value;
    end
    if (flags[6]) first_cycle_reads++;
    if ((data & mask) !== value && flags[6]) begin
      first_cycle_misses++;
      error($sformatf("CHECK reset_first_cycle: read %h: %h, expected %h (mask %h)", address, data & mask, value,
                      mask));
    end else if ((data & mask) !== value) begin
      error($sformatf("read %h: %h, expected %h (mask %h)", address, data & mask, value, mask));
      if (flags[4]) begin
        difference = (data > value) ? data - value : value - data;
        loss[flags[3:0]] += flags[5] ? difference : 1;
      end
    end
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic error_response;
    ahb_read(address, data, error_response);
    if (error_response) error($sformatf("read of %h got ERROR", address));
  endtask

  // AHB-LITE SLAVE MONITOR

  function automatic string reset_position();
    if (high_edges == 0) return $sformatf("%0d edges after fabric_rst_n fell", low_edges);
    return $sformatf("%0d edges after fabric_rst_n rose", high_edges);
  endfunction

  // A slave without a data phase of its own drives HREADYOUT high and HRESP low, in reset and out of it. The
  // slave is in reset from the third edge at which fabric_rst_n is low up to the third at which it is high. It
  // abandons a data phase at the first of these edges, but an ERROR gets its second cycle, and it holds an
  // address phase taken in reset. The power-up state is judged from the fifth edge, when the synchronizer and
  // the held address phase have settled from their random start. Each rising edge of fabric_clk judges the
  // cycle that it ends.
  initial begin
    slave_judged = 1'b0;
    slave_in_reset = 1'b0;
    slave_phase = 1'b0;
    low_edges = 0;
    high_edges = 0;
    fabric_resets = 0;
    reset_cycles = 0;
    reset_misses = 0;
    reset_reported = 1'b0;
    kept_phases = 0;
    idle_cycles = 0;
    idle_misses = 0;
    idle_missed = 1'b0;

    forever begin
      logic error_first;                    // the first cycle of an ERROR ends at this edge
      @(posedge fabric_clk);

      // the cycle before this edge, with one message for each reset and each run of idle cycles that misses
      if (slave_judged && !slave_phase) begin
        if (slave_in_reset) begin
          reset_cycles++;
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            reset_misses++;
            if (!reset_reported) begin
              error($sformatf("CHECK ahb_reset_ready: HREADYOUT %b HRESP %b in fabric reset %0d, %s", ahb_hreadyout,
                              ahb_hresp, fabric_resets, reset_position()));
            end
            reset_reported = 1'b1;
          end
          idle_missed = 1'b0;
        end else begin
          idle_cycles++;
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            idle_misses++;
            if (!idle_missed) begin
              error($sformatf("CHECK ahb_idle_ready: HREADYOUT %b HRESP %b while the slave has no access, noc_rst_n %b, %s",
                              ahb_hreadyout, ahb_hresp, noc_rst_n, reset_position()));
            end
            idle_missed = 1'b1;
          end else begin
            idle_missed = 1'b0;
          end
        end
      end else begin
        idle_missed = 1'b0;
      end

      // this edge
      error_first = slave_phase && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
      if (slave_phase && ahb_hreadyout === 1'b1) slave_phase = 1'b0;
      if (fabric_rst_n === 1'b0) begin
        high_edges = 0;
        low_edges++;
      end else begin
        low_edges = 0;
        high_edges++;
      end
      if (low_edges == 3) begin
        fabric_resets++;
        reset_reported = 1'b0;
        slave_in_reset = 1'b1;
        slave_phase = error_first;
      end
      if (low_edges == 5) slave_judged = 1'b1;
      if (high_edges == 3) slave_in_reset = 1'b0;
      if (!slave_phase && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
        slave_phase = 1'b1;
        if (slave_in_reset) kept_phases++;
      end
    end
  end

  // MATCHING DECODED RECORDS WITH THE SCOREBOARD

  function automatic logic same_record(input record_t e, input record_t d);
    if (e.kind != d.kind || e.window != d.window || e.has_payload != d.has_payload || e.payload != d.payload
        || e.tag != d.tag || e.src != d.src) return 1'b0;
    if (e.kind == KIND_REQ) begin
      return e.address == d.address && e.op == d.op && e.length == d.length && e.qos == d.qos && e.user == d.user;
    end
    return e.orphan == d.orphan && e.status == d.status && e.last == d.last && e.user == d.user
           && e.latency == d.latency;
  endfunction

  function automatic logic ts_agrees(input int p, input record_t e, input record_t d);
    return !offset_known[p] || d.ts == e.ts + ts_offset[p];
  endfunction

  function automatic logic delta_fits(input int p, input record_t e);
    logic [47:0] ts_delta;
    logic [47:0] address_delta;
    ts_delta = e.ts - match_ts[p];
    address_delta = e.address - match_address[p];
    if (e.kind == KIND_REQ) begin
      return match_ts_valid[p] && match_address_valid[p] && ts_delta < 48'h10000
             && (address_delta < 48'h80000 || address_delta >= 48'hFFFFFFF80000);
    end
    return match_ts_valid[p] && ts_delta < 48'h1000;
  endfunction

  // Deltas are taken only against the last record written, and both reference valid bits clear at a buffer
  // open and at every drop. Where the buffer starts are not known, only a delta without a reference is caught.
  task automatic check_form(input int p, input record_t e, input record_t d);
    logic delta_possible;
    if (boundary_known[p] && int'(d.position) != last_buffer[p]) begin
      match_ts_valid[p] = 1'b0;
      match_address_valid[p] = 1'b0;
      last_buffer[p] = int'(d.position);
    end
    delta_possible = delta_fits(p, e);
    if (!d.full && !delta_possible) begin
      error($sformatf("probe %0d delta form where the full form is required: %s", p, show(d)));
    end
    if (d.full && delta_possible && boundary_known[p]) begin
      error($sformatf("probe %0d full form where the delta form is required: %s", p, show(d)));
      $display("       buffer %0d, reference ts %0d address %h", d.position, match_ts[p] + ts_offset[p],
               match_address[p]);
    end
    match_ts[p] = e.ts;
    match_ts_valid[p] = 1'b1;
    if (e.kind == KIND_REQ) begin
      match_address[p] = e.address;
      match_address_valid[p] = 1'b1;
    end
  endtask

  // A data record is dropped only when the bits held, plus those taken before it in its cycle, plus its own
  // size exceed 383 (255 in the cycles in which the previous buffer takes the held bits, at most the first
  // two of a buffer), or when the bits held after it would not fit in the words that the buffer has left.
  // The packer holds fewer than 256 bits between cycles and writes at most a word a cycle, so at the start of
  // a cycle it holds the stream's position within its word, or a word more. CNT and MARK records written since
  // the last data record may fall before or after the dropped record's cycle, so every such position is tried,
  // and the drop is an error only when the record fits at all of them with the most bits held. Sizes are in
  // halfwords, so the limits are 23 and 15.
  task automatic room_check(input int p, input record_t e, input record_t next);
    int          size;
    int          taken;
    int          limit;
    int unsigned positions [$];
    int          held;
    logic        fits;
    record_t     form;
    if (!boundary_known[p] || !room_prev_valid[p] || room_prev[p].position != next.position) begin
      return;
    end
    form = e;
    form.full = !delta_fits(p, e);
    size = record_halfwords(e.kind == KIND_REQ ? (form.full ? 4'd1 : 4'd2) : (form.full ? 4'd3 : 4'd4),
                            e.has_payload);
    limit = (e.ts <= room_first_ts[p] + 48'd1) ? 15 : 23;
    if (room_prev_ts[p] == e.ts) begin
      // the RSP record of the same tap cycle was written just before
      taken = int'(room_prev[p].size);
      positions.push_back(room_prev[p].start);
    end else begin
      taken = 0;
      positions.push_back(room_prev[p].start + room_prev[p].size);
      foreach (room_shorts[p][k]) positions.push_back(room_shorts[p][k]);
    end
    fits = 1'b1;
    foreach (positions[k]) begin
      held = int'(positions[k] % 8);
      if (positions[k] - room_prev[p].buffer_start >= held + 8) held += 8;
      fits = fits && held + taken + size <= limit
             && positions[k] - room_prev[p].buffer_start + taken + size <= 2048;
    end
    if (fits) begin
      error($sformatf("probe %0d dropped a record of %0d halfwords with at most %0d held and %0d taken: %s", p,
                      size, held, taken, show(form)));
      $display("       after %s at halfword %0d, before %s at halfword %0d", show(room_prev[p]), room_prev[p].start,
               show(next), next.start);
    end
  endtask

  // Bits held through eight cycles that brought no record are written as a padded word, in the eighth of
  // them, and never earlier. Between two data records of one buffer with no record dropped and no CNT or MARK
  // between them, the second starts at the next word exactly when it came nine or more cycles after the first
  // and the first left bits held.
  task automatic quiet_check(input int p, input record_t e, input record_t next);
    int unsigned held_end;
    logic        quiet;
    logic        padded;
    if (!boundary_known[p] || !room_prev_valid[p] || room_prev[p].position != next.position
        || room_shorts[p].size() != 0) begin
      return;
    end
    held_end = room_prev[p].start + room_prev[p].size;
    quiet = e.ts >= room_prev_ts[p] + 48'd9 && held_end % 8 != 0;
    padded = next.start != held_end;
    if (quiet != padded || (padded && next.start != (held_end + 7) / 8 * 8)) begin
      error($sformatf("probe %0d record %0d cycles after the last one starts at halfword %0d, %0d halfwords held",
                      p, e.ts - room_prev_ts[p], next.start, held_end % 8));
      $display("       after %s, the next is %s", show(room_prev[p]), show(next));
    end
  endtask

  // RECORD TIMESTAMPS

  // A flit taken at the first edge at which the noc logic runs after a noc reset carries 0, and one taken n
  // edges later carries n. Each probe's first record after a reset fixes its offset for every later match, so
  // this one comparison holds all of that probe's records to the count.
  task automatic check_origin(input int p, input record_t e, input record_t d);
    logic [47:0] count;
    count = e.ts - ts_origin;
    origin_checks++;
    epoch_checks++;
    if (d.ts != count) begin
      origin_misses++;
      error($sformatf("CHECK reset_timestamp: probe %0d, first record after noc reset %0d: %s, but its flit was taken %0d edges after the first edge at which the noc logic runs",
                      p, noc_resets, show(d), count));
    end
  endtask

  // Flits at the eight tap ports in one cycle carry one timestamp.
  task automatic check_shared_cycle(input int p, input record_t e, input record_t d);
    longint key;
    key = longint'(e.ts);
    if (!cycle_probes.exists(key)) begin
      cycle_probes[key] = 8'd1 << p;
      cycle_ts[key] = d.ts;
      return;
    end
    if (cycle_probes[key][p]) return;
    if ($countones(cycle_probes[key]) == 1) shared_cycles++;
    cycle_probes[key][p] = 1'b1;
    if (cycle_probes[key] == 8'hFF) begin
      all_probe_cycles++;
      epoch_all_cycles++;
    end
    if (d.ts != cycle_ts[key]) begin
      shared_misses++;
      if (!shared_reported[p]) begin
        error($sformatf("CHECK probe_timestamps: probe %0d records tap cycle %0d at ts %0d, other probes at ts %0d: %s",
                        p, e.ts, d.ts, cycle_ts[key], show(d)));
      end
      shared_reported[p] = 1'b1;
    end
  endtask

  // Matches the decoded data records of probe p against the expected list, in order. Returns the number of
  // expected records passed over (dropped, or discarded at a freeze).
  task automatic match_records(input int p, input logic freeze_mode, input logic [47:0] last_accepted,
                               output int unsigned skipped, output int unsigned written);
    record_t     d;
    record_t     e;
    int          found;
    logic        mark_pending;
    int unsigned mark_sum;
    int unsigned skipped_before_last;
    skipped = 0;
    written = 0;
    mark_pending = 1'b0;
    mark_sum = mark_total[p];
    skipped_before_last = skipped_total[p];
    while (decoded[p].size() != 0) begin
      d = decoded[p].pop_front();
      if (d.kind == KIND_CNT || d.kind == KIND_MARK) begin
        room_shorts[p].push_back(d.start + d.size);
      end
      if (d.kind == KIND_CNT) continue;
      if (d.kind == KIND_MARK) begin
        if (d.dropped == 0) error($sformatf("probe %0d MARK with a count of zero", p));
        mark_sum += d.dropped;
        if (mark_sum < skipped_before_last) begin
          error($sformatf("probe %0d MARK total %0d is short of the %0d drops before it", p, mark_sum,
                          skipped_before_last));
        end
        mark_pending = 1'b1;
        continue;
      end
      found = -1;
      for (int k = 0; k < expected[p].size(); k++) begin
        if (same_record(expected[p][k], d) && ts_agrees(p, expected[p][k], d)) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        error($sformatf("probe %0d decoded record not expected: %s", p, show(d)));
        for (int k = 0; k < expected[p].size(); k++) begin
          if (expected[p][k].kind == d.kind && expected[p][k].tag == d.tag
              && (!offset_known[p] || expected[p][k].ts + ts_offset[p] == d.ts)) begin
            $display("       expected there: %s", show(expected[p][k]));
            break;
          end
        end
        continue;
      end
      for (int k = 0; k < found; k++) begin
        e = expected[p].pop_front();
        if (verbose) $display("probe %0d passed over %s (buffer %0d)", p, show(e), d.position);
        room_check(p, e, d);
        skipped++;
        match_ts_valid[p] = 1'b0;
        match_address_valid[p] = 1'b0;
      end
      e = expected[p].pop_front();
      if (!offset_known[p]) begin
        offset_known[p] = 1'b1;
        ts_offset[p] = d.ts - e.ts;
        check_origin(p, e, d);
      end
      check_shared_cycle(p, e, d);
      if (freeze_mode && e.ts > last_accepted) begin
        error($sformatf("probe %0d record later than tap cycle %0d written at a freeze: %s", p, last_accepted,
                        show(e)));
      end
      check_form(p, e, d);
      if (found == 0) quiet_check(p, e, d);
      if (!room_prev_valid[p] || room_prev[p].position != d.position) room_first_ts[p] = e.ts;
      room_prev_valid[p] = 1'b1;
      room_prev[p] = d;
      room_prev_ts[p] = e.ts;
      room_shorts[p].delete();
      written++;
      d.ts = e.ts;
      last_written[p].push_back(d);
      if (last_written[p].size() > 2) void'(last_written[p].pop_front());
      if (mark_pending && mark_sum > skipped_total[p] + skipped) begin
        error($sformatf("probe %0d MARK total %0d exceeds the %0d drops so far", p, mark_sum,
                        skipped_total[p] + skipped));
      end
      mark_pending = 1'b0;
      skipped_before_last = skipped_total[p] + skipped;
    end
    mark_total[p] = mark_sum;
    if (mark_pending && mark_sum > skipped_total[p] + skipped + expected[p].size()) begin
      error($sformatf("probe %0d MARK total %0d exceeds the records dropped", p, mark_sum));
    end
  endtask

  task automatic check_records(input int p, input int unsigned model_total, input logic final_check);
    logic [31:0] rec_written;
    logic [31:0] rec_dropped;
    int unsigned skipped;
    int unsigned written;
    int unsigned total;
    read_value(16'h1000 * (p + 1) + 16'h068, rec_written);
    read_value(16'h1000 * (p + 1) + 16'h06C, rec_dropped);
    match_records(p, 1'b0, '0, skipped, written);
    written_total[p] += written;
    skipped_total[p] += skipped;
    if (final_check) begin
      skipped_total[p] += expected[p].size();
      expected[p].delete();
    end
    if (rec_written != written_total[p]) begin
      error($sformatf("probe %0d REC_WRITTEN %0d, decoded %0d", p, rec_written, written_total[p]));
    end
    if (rec_dropped != skipped_total[p]) begin
      error($sformatf("probe %0d REC_DROPPED %0d, records missing from the trace %0d", p, rec_dropped,
                      skipped_total[p]));
    end
    total = rec_written + rec_dropped;
    if (total != model_total) begin
      error($sformatf("probe %0d records written and dropped %0d, model %0d", p, total, model_total));
      loss[p] += (total > model_total) ? total - model_total : model_total - total;
    end
    if (final_check && mark_total[p] != rec_dropped) begin
      error($sformatf("probe %0d MARK records add up to %0d, REC_DROPPED %0d", p, mark_total[p], rec_dropped));
    end
    $display("probe %0d: %0d records written, %0d dropped, MARK total %0d", p, rec_written, rec_dropped,
             mark_total[p]);
  endtask

  // After a freeze, records that reached the packer before trig_freeze are written or dropped, and those still
  // in the pipeline are discarded uncounted. The records of tap cycle trigger + last (last is negative) are the
  // last to reach it in time, so a record written from a later tap cycle is an error, and one missing from an
  // earlier tap cycle must have been dropped. freeze_ts is the cycle in which the trigger request was driven, or
  // the latest that fits the freeze, and earliest the first.
  task automatic freeze_check(input int p, input logic [47:0] earliest, input logic [47:0] freeze_ts,
                              input int last);
    logic [31:0] rec_written;
    logic [31:0] rec_dropped;
    int unsigned skipped;
    int unsigned written;
    int unsigned tail_drops;
    int unsigned early;
    logic [47:0] last_accepted;
    logic [47:0] surely_accepted;
    record_t     e;
    last_accepted = freeze_ts + 48'(last);
    surely_accepted = earliest + 48'(last);
    read_value(16'h1000 * (p + 1) + 16'h068, rec_written);
    read_value(16'h1000 * (p + 1) + 16'h06C, rec_dropped);
    last_written[p].delete();
    match_records(p, 1'b1, last_accepted, skipped, written);
    if (last_written[p].size() != 0) begin
      $display("probe %0d: last record written is from tap cycle %0d, %0d after the freeze reference", p,
               last_written[p][$].ts, int'(last_written[p][$].ts) - int'(freeze_ts));
    end
    written_total[p] += written;
    if (rec_written != written_total[p]) begin
      error($sformatf("probe %0d REC_WRITTEN %0d, decoded %0d", p, rec_written, written_total[p]));
    end
    if (rec_dropped < skipped_total[p] + skipped) begin
      error($sformatf("probe %0d REC_DROPPED %0d, but %0d records are missing before the last one written", p,
                      rec_dropped, skipped_total[p] + skipped));
    end
    tail_drops = rec_dropped - skipped_total[p] - skipped;
    early = 0;
    foreach (expected[p][k]) begin
      e = expected[p][k];
      if (e.ts <= surely_accepted) early++;
    end
    if (tail_drops > expected[p].size() || early > tail_drops) begin
      error($sformatf("probe %0d: %0d records up to tap cycle %0d are missing, %0d dropped after the last one written",
                      p, early, surely_accepted, tail_drops));
      if (verbose) foreach (expected[p][k]) $display("       missing %s", show(expected[p][k]));
    end
    skipped_total[p] = rec_dropped;
    expected[p].delete();
  endtask

  // FLUSH OF HELD BITS

  // A trial puts one orphan RSP_FULL record (six halfwords, so no word is written) into a fresh buffer and writes
  // CTRL with flush and clear_counters while a request runs in every tap cycle. REQ_SEEN then gives the first tap
  // cycle counted after the clear. The clear acts two cycles after cfg_valid and the flush comes in the third, so
  // the flush lies in that cycle or the next, and the record reaches the room check five cycles after its tap
  // cycle. A record that reached the room check before the flush must close its buffer, and after it the buffer
  // holds nothing and the flush has no effect. The one cycle that the two readings leave open is not judged.
  task automatic flush_held(input int p, input int unsigned phase, input int unsigned index,
                            input int unsigned length);
    logic [31:0] seen;
    logic [31:0] status;
    int unsigned first_counted;
    int unsigned room_check;
    logic        closed;
    int unsigned skipped;
    int unsigned written;
    string       verdict;
    string       state;

    // filling buffer before the trial
    if (phase == 0) begin
      read_value(16'h1000 * (p + 1) + 16'h008, status);
      if (status[3:2] != 2'b01 && status[3:2] != 2'b10) begin
        error($sformatf("probe %0d STATUS %h before a flush trial, expected one buffer filling", p, status));
      end
      filling_before[p] = status[3:2];
      return;
    end

    // every trial record drained, and some trial met held bits
    if (phase == 2) begin
      match_records(p, 1'b0, '0, skipped, written);
      if (skipped != 0 || expected[p].size() != 0 || written != flush_trials) begin
        error($sformatf("probe %0d: %0d records of %0d flush trials in the trace, %0d passed over, %0d left", p,
                        written, flush_trials, skipped, expected[p].size()));
      end
      if (flush_held_hits == 0) begin
        error("no flush trial found a record held with no word written, so that flush is not tested");
      end
      $display("probe %0d: %0d flush trials, %0d with the record held and no word written", p, flush_trials,
               flush_held_hits);
      return;
    end

    read_value(16'h1000 * (p + 1) + 16'h040, seen);
    read_value(16'h1000 * (p + 1) + 16'h008, status);
    flush_trials++;
    if (seen < 8 || seen + 8 > length) begin
      error($sformatf("probe %0d: the clear counted %0d of the %0d requests, so it missed the trial", p, seen,
                      length));
      return;
    end
    first_counted = segment_start + length - seen;
    room_check = segment_start + index + 5;
    closed = status[3:2] != filling_before[p];
    state = closed ? "closed" : "open";
    verdict = "not judged";
    if (room_check < first_counted) begin
      verdict = "before the flush";
      if (!closed) begin
        error($sformatf("probe %0d: a record held since cycle %0d did not close its buffer at the flush in cycle %0d or %0d",
                        p, room_check, first_counted, first_counted + 1));
      end

      // the packer holds the bits for eight quiet cycles before it pads them out
      if (first_counted - room_check <= 6) begin
        flush_held_hits++;
        verdict = "held before the flush";
      end
    end else if (room_check > first_counted) begin
      verdict = "after the flush";
      if (closed) begin
        error($sformatf("probe %0d: a flush in cycle %0d or %0d closed a buffer that held nothing", p,
                        first_counted, first_counted + 1));
      end
    end
    $display("probe %0d flush trial: record at the room check in cycle %0d, flush in cycle %0d or %0d, %s, buffer %s",
             p, room_check, first_counted, first_counted + 1, verdict, state);
  endtask

  // COUNTERS BY STAGE

  localparam int REG_REQ_SEEN = 'h010;
  localparam int REG_RSP_SEEN = 'h011;
  localparam int REG_IGNORED = 'h012;
  localparam int REG_HITS = 'h01C;

  // events of one tap cycle that a total counter (offset 0x010 to 0x01F) counts
  function automatic int unsigned counted(input logic [15:0] events, input int offset);
    case (offset)
      'h010: return int'(events[EV_REQ]);
      'h011: return int'(events[EV_RSP]);
      'h012: return int'(events[EV_IGNORED_REQ]) + int'(events[EV_IGNORED_RSP]);
      'h013: return int'(events[EV_TRACKED]);
      'h014: return int'(events[EV_POSTED]);
      'h015: return int'(events[EV_BINNED]);
      'h016: return int'(events[EV_UNBINNED]);
      'h017: return int'(events[EV_BEAT]);
      'h018: return int'(events[EV_ORPHAN]);
      'h019: return int'(events[EV_REUSED]);
      default: return int'(events[EV_HITS + (offset - REG_HITS)]);
    endcase
  endfunction

  // cycles from the tap port register to the stage at which the counter counts
  function automatic int stage(input int offset);
    case (offset)
      'h010, 'h011, 'h012: return 0;
      'h013, 'h014, 'h017, 'h018, 'h019: return 3;
      'h015, 'h016: return 4;
      default: return 1;
    endcase
  endfunction

  // events that reach the counter's stage in the cycles from .. from + length - 1, in port register time
  function automatic int unsigned window_sum(input int p, input int offset, input int unsigned from,
                                             input int unsigned length);
    int unsigned sum;
    sum = 0;
    for (int unsigned c = from - stage(offset); c < from - stage(offset) + length; c++) begin
      sum += counted(events_at[p][c % MAX_CYCLES], offset);
    end
    return sum;
  endfunction

  // After CTRL.clear_counters in mid-traffic every total holds the events that reached its stage from one
  // common cycle on. No such cycle means that some counter counts at another stage.
  task automatic check_stages(input int p);
    int unsigned offsets [$];
    logic [31:0] value [$];
    logic [31:0] data;
    int          found;
    logic        agree;
    int unsigned first;
    int unsigned last;
    for (int offset = 'h010; offset <= 'h019; offset++) offsets.push_back(offset);
    for (int w = 0; w < windows; w++) offsets.push_back(REG_HITS + w);
    foreach (offsets[k]) begin
      read_value(16'h1000 * (p + 1) + 16'(4 * offsets[k]), data);
      value.push_back(data);

      // a counter with nothing to count tests no stage; counting off leaves BINNED at 0, on UNBINNED
      if (data == 0 && !(offsets[k] == 'h015 && !sb_ctrl[p][0]) && !(offsets[k] == 'h016 && sb_ctrl[p][0])
          && !(offsets[k] >= REG_HITS && !sb_wctrl[p][offsets[k] - REG_HITS][0])) begin
        error($sformatf("probe %0d counter 0x%03h is 0 after the clear, so its stage is not tested", p,
                        offsets[k]));
      end
    end
    first = clear_start[p] - 8;
    last = clear_done[p] + 40;
    found = -1;
    for (int unsigned x = first; x <= last && found < 0; x++) begin
      agree = 1'b1;
      foreach (offsets[k]) begin
        agree = agree && value[k] == window_sum(p, offsets[k], x, cycle - x);
      end
      if (agree) found = int'(x);
    end
    if (found < 0) begin
      error($sformatf("probe %0d: no cycle from %0d to %0d after which every counter restarted at its stage", p,
                      first, last));
      foreach (offsets[k]) begin
        for (int unsigned x = first; x <= last; x++) begin
          if (value[k] == window_sum(p, offsets[k], x, cycle - x)) begin
            $display("       counter 0x%03h reads %0d, as from cycle %0d", offsets[k], value[k], x);
            break;
          end
        end
      end
      return;
    end
    $display("probe %0d: counters restarted at their stages from cycle %0d (clear written in cycles %0d to %0d)",
             p, found, clear_start[p], clear_done[p]);
  endtask

  // INTERVAL RECORDS

  function automatic logic [15:0] saturated16(input int unsigned count);
    return (count > 32'hFFFF) ? 16'hFFFF : 16'(count);
  endfunction

  // Interval k (from 0) ends with INTERVAL_SEQ = k + 1, which its CNT record carries. A CNT that could not
  // be written before the next one replaced it leaves a gap; strict asks for none.
  task automatic check_intervals(input int p, input logic strict);
    int unsigned length;
    int          found;
    int unsigned start;
    int unsigned count;
    int unsigned index [$];
    int unsigned last_index;
    int unsigned missing;
    logic        agree;
    record_t     r;
    logic [31:0] value;
    logic [31:0] sequence_read;
    int unsigned snap_counters [$];
    int unsigned snap_registers [$];
    logic [31:0] snap_values [$];
    length = interval_length[p];
    count = cnt_records[p].size();
    if (length == 0) begin
      error($sformatf("probe %0d interval check with no interval set", p));
      return;
    end
    if (count == 0) begin
      error($sformatf("probe %0d wrote no CNT record", p));
      return;
    end
    missing = 0;
    for (int k = 0; k < int'(count); k++) begin
      if (k == 0) begin
        index.push_back(32'(cnt_records[p][k].sequence_number - 8'd1));
      end else begin
        index.push_back(index[k - 1] + 32'(cnt_records[p][k].sequence_number - cnt_records[p][k - 1].sequence_number));
        if (cnt_records[p][k].sequence_number == cnt_records[p][k - 1].sequence_number) begin
          error($sformatf("probe %0d two CNT records with sequence number %0d", p, cnt_records[p][k].sequence_number));
        end
      end
    end
    if (cnt_records[p][0].sequence_number == 8'd0) begin
      error($sformatf("probe %0d first CNT record carries sequence number 0", p));
    end
    missing = index[count - 1] + 1 - count;
    if (strict && missing != 0) begin
      error($sformatf("probe %0d: %0d intervals have no CNT record", p, missing));
    end

    // The interval starts within the INTERVAL write; the tap to counter delay is part of the same offset.
    // Saturated CNT counts fit any start, so the snapshot of the last interval takes part in the fit too. With
    // steady traffic the requests and responses alone fit several starts, and the fit therefore uses every
    // snapshot count.
    last_index = index[count - 1];
    read_value(16'h1000 * (p + 1) + 16'h004 * 4, sequence_read);
    snap_counters = '{REG_REQ_SEEN, REG_RSP_SEEN, REG_IGNORED};
    snap_registers = '{'h020, 'h021, 'h022};
    for (int w = 0; w < windows; w++) begin
      snap_counters.push_back(REG_HITS + w);
      snap_registers.push_back('h024 + w);
    end
    foreach (snap_registers[k]) begin
      read_value(16'h1000 * (p + 1) + 16'(4 * snap_registers[k]), value);
      snap_values.push_back(value);
    end
    found = -1;
    for (int unsigned o = interval_write_start[p] - 8; o <= interval_write_end[p] + 24; o++) begin
      agree = 1'b1;
      if (sequence_read == last_index + 1) begin
        foreach (snap_counters[k]) begin
          agree = agree && snap_values[k] == window_sum(p, snap_counters[k], o + last_index * length, length);
        end
      end
      for (int k = 0; k < int'(count) && agree; k++) begin
        r = cnt_records[p][k];
        if (r.requests != saturated16(window_sum(p, REG_REQ_SEEN, o + index[k] * length, length))
            || r.responses != saturated16(window_sum(p, REG_RSP_SEEN, o + index[k] * length, length))) begin
          agree = 1'b0;
        end
      end
      if (agree) begin
        found = int'(o);
        break;
      end
    end
    if (found < 0) begin
      error($sformatf("probe %0d CNT counts fit no interval start near cycle %0d", p, interval_write_start[p]));
      for (int k = 0; k < int'(count) && (k < 4 || verbose); k++) begin
        $display("       %s, bench counts %0d %0d from the end of the INTERVAL write", show(cnt_records[p][k]),
                 window_sum(p, REG_REQ_SEEN, interval_write_end[p] + index[k] * length, length),
                 window_sum(p, REG_RSP_SEEN, interval_write_end[p] + index[k] * length, length));
      end
      foreach (snap_registers[k]) begin
        $display("       snapshot 0x%03h reads %0d, bench count %0d from the end of the INTERVAL write",
                 snap_registers[k], snap_values[k],
                 window_sum(p, snap_counters[k], interval_write_end[p] + last_index * length, length));
      end
      return;
    end
    start = int'(found) + last_index * length;
    read_expect(16'h1000 * (p + 1) + 16'h004 * 4, last_index + 1, 32'hFFFFFFFF, 0);
    read_expect(16'h1000 * (p + 1) + 16'h020 * 4, window_sum(p, REG_REQ_SEEN, start, length), 32'hFFFFFFFF, 0);
    read_expect(16'h1000 * (p + 1) + 16'h021 * 4, window_sum(p, REG_RSP_SEEN, start, length), 32'hFFFFFFFF, 0);
    read_expect(16'h1000 * (p + 1) + 16'h022 * 4, window_sum(p, REG_IGNORED, start, length), 32'hFFFFFFFF, 0);
    for (int w = 0; w < 4; w++) begin
      read_expect(16'h1000 * (p + 1) + 16'(4 * ('h024 + w)),
                  w < windows ? window_sum(p, REG_HITS + w, start, length) : 0, 32'hFFFFFFFF, 0);
    end
    read_value(16'h1000 * (p + 1) + 16'h023 * 4, value);
    if (value > skipped_total[p]) begin
      error($sformatf("probe %0d SNAP_DROPPED %0d exceeds REC_DROPPED %0d", p, value, skipped_total[p]));
    end
    $display("probe %0d: %0d CNT records for %0d intervals of %0d from cycle %0d", p, count, last_index + 1,
             length, found);
  endtask

  // RESETS

  task automatic reset_bench_after_noc_reset();
    for (int p = 0; p < PROBES; p++) begin
      reset_scoreboard(p);
    end
    for (int p = 0; p < PROBES; p++) begin
      offset_known[p] = 1'b0;
      ts_offset[p] = '0;
      shared_reported[p] = 1'b0;
    end
    cycle_ts.delete();
    cycle_probes.delete();
    flit_count = 0;
    top_src = '0;
    top_base = '0;
    top_probe_enable = 8'hFF;
  endtask

  task automatic noc_reset_pulse(input int unsigned length, input int unsigned unstall_at, input logic probe_access);
    logic [31:0] data;
    logic        error_response;
    @(posedge noc_clk);
    #(period_ns * 0.3);
    noc_rst_n = 1'b0;
    in_noc_reset = 1'b1;
    noc_reset_cycles = 0;
    trace_ignore = 1'b1;
    starved = 1'b0;
    if (probe_access) begin
      $display("noc reset at cycle %0d with %0d class-3 flits held by the NoC, after %0d cycles of one flit a cycle",
               cycle, outstanding, busy_run);
    end
    fork
      begin
        if (probe_access) begin
          repeat (24) @(posedge noc_clk);
          ahb_read(16'h0000, data, error_response);
          if (!error_response) error("an access while the noc domain is in reset got OKAY");
          if (!in_noc_reset) error("the access during the noc reset outlasted it");
        end
      end
      begin
        while (noc_reset_cycles < length) begin
          @(posedge noc_clk);
          if (noc_reset_cycles >= unstall_at) stall = 1'b0;
        end
        #(period_ns * 0.4);
        noc_rst_n = 1'b1;
        in_noc_reset = 1'b0;
        noc_released();
      end
    join
    reset_bench_after_noc_reset();
    trace_ignore = 1'b0;
  endtask

  // The pin rises between edges, so the synchronizer resolves on time: its output rises after R2, the top's
  // reset register and the probes' rst_n after R3, and the noc logic runs from R4, which takes the flits of
  // the cycle after R3.
  function automatic void noc_released();
    ts_origin = 48'(cycle) + 48'd3;
    noc_resets++;
    epoch_checks = 0;
    epoch_all_cycles = 0;
  endfunction

  // A pulse that the synchronizer samples low at exactly `edges` edges. Two edges give the two-cycle internal
  // reset that a three-cycle pulse gives when the synchronizer resolves the falling edge late.
  task automatic noc_reset_edges(input int unsigned edges);
    @(posedge noc_clk);
    #(period_ns * 0.3);
    noc_rst_n = 1'b0;
    in_noc_reset = 1'b1;
    noc_reset_cycles = 0;
    trace_ignore = 1'b1;
    starved = 1'b0;
    repeat (edges) @(posedge noc_clk);
    #(period_ns * 0.4);
    noc_rst_n = 1'b1;
    in_noc_reset = 1'b0;
    noc_released();
    reset_bench_after_noc_reset();
    trace_ignore = 1'b0;
  endtask

  task automatic first_access_after_reset();
    logic [31:0] data;
    logic        error_response;
    ahb_read(16'h0000, data, error_response);
    if (error_response || data != ID_TOP) begin
      error($sformatf("first access after the reset: ID %h, ERROR %0d", data, error_response));
    end
    ahb_read(16'h1000, data, error_response);
    if (error_response || data != id_probe) begin
      error($sformatf("probe 0 ID after the reset: %h, ERROR %0d", data, error_response));
    end
  endtask

  // STATUS.hist_busy is 1 while the 128-cycle clear runs. The clear starts between begun and done (the reset
  // release and four cycles later, or the start and the end of the CTRL write), and the read samples STATUS
  // between its own start and end, so the bit is judged only where these intervals leave one answer.
  task automatic check_busy(input int p, input int unsigned begun, input int unsigned done,
                            input logic [31:0] expect_other, input logic [31:0] mask);
    logic [31:0] data;
    int unsigned read_start;
    read_start = cycle;
    read_value(16'h1000 * (p + 1) + 16'h008, data);
    data = data & mask;
    if (read_start >= done && cycle < begun + HIST_CLEAR_CYCLES) begin
      if (data !== (expect_other | 32'h2)) begin
        error($sformatf("probe %0d STATUS %h in cycles %0d to %0d of a clear, expected %h", p, data,
                        read_start - begun, cycle - begun, expect_other | 32'h2));
      end
    end else if (read_start >= done + HIST_CLEAR_CYCLES) begin
      if (data !== expect_other) error($sformatf("probe %0d STATUS %h after the clear, expected %h", p, data,
                                                 expect_other));
    end else begin
      error($sformatf("probe %0d STATUS read in cycles %0d to %0d of a clear can't be judged", p,
                      read_start - begun, cycle - begun));
    end
  endtask

  // Every probe reports the WINDOWS that the case was generated for.
  task automatic check_windows(input int expected_windows);
    logic [31:0] data;
    for (int p = 0; p < PROBES; p++) begin
      read_value(16'h1000 * (p + 1), data);
      if (data[31:8] !== ID_PROBE || data[7:0] < 8'd2 || data[7:0] > 8'd4) begin
        fail($sformatf("probe %0d ID %h is not of the form 4E5001nn with nn from 2 to 4", p, data));
      end
      if (p == 0) begin
        id_probe = data;
        windows = int'(data[7:0]);
      end else if (data !== id_probe) begin
        fail($sformatf("probe %0d ID %h differs from probe 0's %h", p, data, id_probe));
      end
    end
    if (windows != expected_windows) begin
      fail($sformatf("the probes have WINDOWS = %0d but tests/cases/%s.hex was generated for WINDOWS = %0d (python3 model/gen_cases.py --windows %0d)",
                     windows, test_name, expected_windows, windows));
    end
  endtask

  task automatic fabric_reset_pulse(input int unsigned length);
    @(posedge fabric_clk);
    #1.1;
    fabric_rst_n = 1'b0;
    ahb_abort = 1'b1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;

    repeat (length) @(posedge fabric_clk);
    #1.3;
    fabric_rst_n = 1'b1;
    ahb_abort = 1'b0;
  endtask

  // A noc reset that ends before the access reaches the noc side leaves it to be performed after the reset,
  // one that meets it there aborts it with ERROR, and one after its answer leaves an OKAY access performed
  // before it. A later reset may only move a row towards the last of these.
  task automatic judge_sweep_row(input int unsigned delay, input int unsigned edges, input logic write,
                                 input logic [15:0] address, input logic error_response, input logic [31:0] data,
                                 input logic [31:0] after, input logic [31:0] new_value, input logic [31:0] old_value,
                                 input logic [31:0] reset_value);
    int    kind;
    string outcome;
    kind = -1;
    if (write && !error_response && after == new_value) kind = 0;
    if (write && error_response && after == reset_value) kind = 1;
    if (write && !error_response && after == reset_value) kind = 2;
    if (!write && !error_response && data == reset_value && after == reset_value) kind = 0;
    if (!write && error_response && after == reset_value) kind = 1;
    if (!write && !error_response && data == old_value && after == reset_value) kind = 2;
    outcome = (kind == 0) ? "performed after the reset" : (kind == 1) ? "aborted" : (kind == 2) ? "answered before it"
              : "neither";
    $display("%s %h, noc reset of %0d edges %0d noc cycles into it: %s, read %h, register %h", access_kind(write),
             address, edges, delay, outcome, data, after);
    sweep_rows++;
    if (kind < 0) begin
      sweep_misses++;
      error($sformatf("CHECK reset_in_access: %s of %h with a noc reset of %0d edges %0d noc cycles into it ends with %s, read %h, register %h (old %h, written %h, reset %h)",
                      access_kind(write), address, edges, delay, error_response ? "ERROR" : "OKAY", data, after,
                      old_value, new_value, reset_value));
    end
    sweep_delay.push_back(delay);
    sweep_write.push_back(write);
    sweep_class.push_back(kind);
  endtask

  // Each kind of access must run from rows performed after the reset through aborted rows to rows answered
  // before it, and reach the last two, or the sweep missed the access.
  task automatic close_sweep();
    int last;
    int aborted;
    int answered;
    for (int write = 0; write < 2; write++) begin
      last = 0;
      aborted = 0;
      answered = 0;
      foreach (sweep_class[k]) begin
        if (sweep_write[k] != 1'(write) || sweep_class[k] < 0) continue;
        if (sweep_class[k] < last) begin
          sweep_misses++;
          error($sformatf("CHECK reset_in_access: a %s with a noc reset %0d noc cycles into it is %s after a row that was %s",
                          access_kind(1'(write)), sweep_delay[k], sweep_class[k] == 0 ? "performed after the reset"
                          : "aborted", last == 2 ? "answered before it" : "aborted"));
        end
        last = (sweep_class[k] > last) ? sweep_class[k] : last;
        if (sweep_class[k] == 1) aborted++;
        if (sweep_class[k] == 2) answered++;
      end
      if (aborted == 0 || answered == 0) begin
        sweep_misses++;
        error($sformatf("CHECK reset_in_access: the sweep of %s accesses has %0d aborted rows and %0d answered before the reset, so it does not span the access",
                        access_kind(1'(write)), aborted, answered));
      end
    end
    sweep_delay.delete();
    sweep_write.delete();
    sweep_class.delete();
  endtask

  task automatic inflight(input int pc);
    logic        noc_domain;
    int unsigned delay;
    logic        write;
    logic [15:0] address;
    logic [31:0] new_value;
    logic [31:0] old_value;
    logic [31:0] reset_value;
    logic [31:0] data;
    logic [31:0] after;
    logic        error_response;
    logic        aborted;
    logic        done;
    int unsigned edges;
    noc_domain = command[pc + 1][7:0] == 0;
    edges = command[pc + 1][15:8];
    delay = command[pc + 2];
    write = command[pc + 3][0];
    address = command[pc + 4][15:0];
    new_value = command[pc + 5];
    old_value = command[pc + 6];
    reset_value = command[pc + 7];
    done = 1'b0;
    aborted = 1'b0;
    error_response = 1'b0;
    data = '0;
    fork
      begin
        ahb_transfer(write, address, new_value, 3'd2, data, error_response, aborted);
        done = 1'b1;
      end
      begin
        @(posedge fabric_clk);
        repeat (delay) @(posedge noc_clk);
        if (noc_domain && edges != 0) begin
          noc_reset_edges(edges);
        end else if (noc_domain) begin
          noc_reset_pulse(24, 0, 1'b0);
        end else if (!done) begin
          fabric_reset_pulse(4);
        end
      end
    join

    $display("%s %h, %s reset %0d noc cycles into it: %s", write ? "write" : "read", address,
             noc_domain ? "noc" : "fabric", delay, aborted ? "abandoned" : error_response ? "error response" : "okay");
    if (sweep_open && noc_domain) begin
      first_access_after_reset();
      read_value(address, after);
      judge_sweep_row(delay, edges, write, address, error_response, data, after, new_value, old_value, reset_value);
      return;
    end

    // the access itself
    if (!aborted && !error_response && !write && data != old_value) begin
      error($sformatf("read of %h across a reset returned %h, expected %h", address, data, old_value));
    end
    if (aborted && noc_domain) begin
      error("access aborted by a noc reset");
    end

    first_access_after_reset();
    read_value(address, after);
    if (noc_domain && reset_value != 32'hFFFFFFFF) begin
      if (after != reset_value) begin
        error($sformatf("%h reads %h after the noc reset, expected its reset value %h (an access performed after the reset?)",
                        address, after, reset_value));
      end
    end else if (write && !aborted && !error_response) begin
      if (after != new_value) error($sformatf("%h reads %h after a completed write of %h", address, after, new_value));
    end else if (write) begin
      if (after != new_value && after != old_value) begin
        error($sformatf("%h reads %h, neither the old %h nor the written %h", address, after, old_value, new_value));
      end
    end else if (after != old_value) begin
      error($sformatf("%h reads %h after a read across the reset, expected %h", address, after, old_value));
    end
    if (!noc_domain) begin
      write_okay(address, old_value);
      read_expect(address, old_value, 32'hFFFFFFFF, 0);
    end
  endtask

  // The last two records written before a freeze are the RSP and REQ records of tap cycle pair_ts, in the
  // forms that code gives: [1] RSP full, [2] RSP payload, [3] REQ full, [4] REQ payload.
  task automatic check_fill(input int p, input logic [47:0] pair_ts, input logic [4:0] code);
    record_t rsp;
    record_t req;
    if (last_written[p].size() != 2) begin
      error($sformatf("probe %0d wrote %0d records before the freeze, expected the pair of tap cycle %0d", p,
                      last_written[p].size(), pair_ts));
      return;
    end
    rsp = last_written[p][0];
    req = last_written[p][1];
    if (rsp.kind != KIND_RSP || rsp.ts != pair_ts || rsp.full != code[1] || rsp.has_payload != code[2]
        || req.kind != KIND_REQ || req.ts != pair_ts || req.full != code[3] || req.has_payload != code[4]) begin
      error($sformatf("probe %0d: the last records written are %s and %s, expected the pair of tap cycle %0d", p,
                      show(rsp), show(req), pair_ts));
    end
  endtask

  task automatic wait_fabric_ready();
    int guard;
    guard = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fabric_clk);
      guard++;
      if (guard > 4000) fail("HREADYOUT never rose after the reset");
    end
    repeat (4) @(posedge fabric_clk);
  endtask

  // A NONSEQ write in fabric_clk cycle k after a reset ends, and a read of the same register issued in the
  // write's data phase. Both are served as at any other time: the address phase is taken at once, the write
  // completes with OKAY and is performed, and the read returns the written value.
  task automatic first_access(input logic noc_domain, input int k, input logic [15:0] address,
                              input logic [31:0] value, input logic [31:0] reset_value);
    logic [31:0] old_value;
    logic [31:0] read_data;
    logic [31:0] after;
    logic [31:0] rdata;
    logic        ready;
    logic        response;
    logic        write_error;
    logic        read_error;
    logic        first_error;
    int          guard;
    int          address_wait;

    if (noc_domain) begin
      old_value = reset_value;
      noc_reset_pulse(24, 0, 1'b0);
    end else begin
      read_value(address, old_value);
      fabric_reset_pulse(6);
    end

    // write address phase, sampled by the k-th edge after the reset ends
    if (k > 1) begin
      repeat (k - 1) @(posedge fabric_clk);
      #0.2;
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    guard = 0;
    do begin
      bus_edge(ready, response, rdata);
      guard++;
      if (guard > 4000) fail($sformatf("AHB address phase to %h never accepted", address));
    end while (!ready);
    address_wait = guard - 1;

    // write data phase and read address phase
    ahb_hwdata = value;
    ahb_hwrite = 1'b0;
    first_error = 1'b0;
    guard = 0;
    forever begin
      bus_edge(ready, response, rdata);
      if (ready) break;
      if (response) first_error = 1'b1;
      guard++;
      if (guard > 4000) fail($sformatf("AHB write to %h never completed", address));
    end
    write_error = response;
    if (write_error && !first_error) error($sformatf("ERROR response to %h without its first cycle", address));
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    // read data phase
    first_error = 1'b0;
    guard = 0;
    forever begin
      bus_edge(ready, response, rdata);
      if (ready) break;
      if (response) first_error = 1'b1;
      guard++;
      if (guard > 4000) fail($sformatf("AHB read of %h never completed", address));
    end
    read_error = response;
    read_data = rdata;
    if (read_error && !first_error) error($sformatf("ERROR response to %h without its first cycle", address));

    wait_fabric_ready();
    read_value(address, after);
    $display("%s reset, write of %h to %h in fabric cycle %0d after it: %s; read: %s %h; register holds %h",
             noc_domain ? "noc" : "fabric", value, address, k, write_error ? "ERROR" : "OKAY",
             read_error ? "ERROR" : "OKAY", read_data, after);
    first_accesses++;
    if (address_wait != 0 || write_error || read_error || after != value || read_data != value) begin
      first_misses++;
      error($sformatf("CHECK ahb_first_access: write of %h to %h in fabric cycle %0d after the %s reset is not served (address phase %0d cycles late, write %s, read %s %h, register %h)",
                      value, address, k, noc_domain ? "noc" : "fabric", address_wait, write_error ? "ERROR" : "OKAY",
                      read_error ? "ERROR" : "OKAY", read_data, after));
    end
    write_okay(address, old_value);
  endtask

  // BACK-TO-BACK ACCESSES

  // Accesses on a bus with this slave alone, each address phase in the data phase of the one before. Each
  // access is four words: write, address, written or expected data, mask of the bits read.
  task automatic pipeline(input int pc);
    int          count;
    logic        write [$];
    logic [15:0] address [$];
    logic [31:0] value [$];
    logic [31:0] mask [$];
    logic        ready;
    logic        response;
    logic [31:0] rdata;
    logic        miss;
    int          guard;
    string       text;
    if (bus_shared) fail("back-to-back accesses need a bus with this slave alone");
    count = int'(command[pc + 1]);
    for (int k = 0; k < count; k++) begin
      write.push_back(command[pc + 2 + 4 * k][0]);
      address.push_back(command[pc + 3 + 4 * k][15:0]);
      value.push_back(command[pc + 4 + 4 * k]);
      mask.push_back(command[pc + 5 + 4 * k]);
    end
    miss = 1'b0;
    text = "";

    @(posedge fabric_clk);
    #0.2;
    for (int k = 0; k <= count; k++) begin
      // address phase k with the data phase of access k - 1
      ahb_hsel = k < count;
      ahb_htrans = (k < count) ? 2'b10 : 2'b00;
      if (k < count) begin
        ahb_haddr = address[k];
        ahb_hwrite = write[k];
        ahb_hsize = 3'd2;
      end
      if (k > 0 && write[k - 1]) ahb_hwdata = value[k - 1];
      guard = 0;
      do begin
        bus_edge(ready, response, rdata);
        if (k > 0 && response) begin
          miss = 1'b1;
          text = {text, $sformatf(" %h got ERROR;", address[k - 1])};
        end
        guard++;
        if (guard > 4000) fail($sformatf("back-to-back access %0d never completed", k));
      end while (!ready);
      if (k > 0 && write[k - 1]) begin
        text = {text, $sformatf(" write %h %h;", address[k - 1], value[k - 1])};
      end else if (k > 0) begin
        text = {text, $sformatf(" read %h %h", address[k - 1], rdata & mask[k - 1])};
        if ((rdata & mask[k - 1]) !== value[k - 1]) begin
          miss = 1'b1;
          text = {text, $sformatf(", expected %h", value[k - 1])};
        end
        text = {text, ";"};
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    pipelines++;
    if (miss) begin
      pipeline_misses++;
      error({"CHECK register_pipeline: ", text});
    end else begin
      $display("back to back: %s", text);
    end
  endtask

  // ACCESSES IN A FABRIC RESET

  function automatic string access_kind(input logic write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string bus_trace(input logic [5:0] ready, input logic [5:0] response);
    string text;
    text = $sformatf("%b/%b", ready[0], response[0]);
    for (int k = 1; k < 6; k++) begin
      text = {text, $sformatf(" %b/%b", ready[k], response[k])};
    end
    return text;
  endfunction

  // A fabric reset of `length` edges and one access whose address phase is sampled by edge `position` after
  // fabric_rst_n falls (edge F1 is the first). ready[k] and response[k] are HREADYOUT and HRESP in the cycle
  // after edge position + k. The bus has this slave alone, so HREADY is its own HREADYOUT.
  task automatic reset_access(input int position, input int length, input logic write, input logic [15:0] address,
                              input logic [2:0] size, input logic [31:0] wdata, output logic taken,
                              output logic [5:0] ready, output logic [5:0] response);
    logic [31:0] rdata;
    logic        unused;
    if (bus_shared) fail("an access in a fabric reset needs a bus with this slave alone");

    @(posedge fabric_clk);
    #1.1;
    fabric_rst_n = 1'b0;
    fork
      begin
        repeat (length) @(posedge fabric_clk);
        #1.3;
        fabric_rst_n = 1'b1;
      end
      begin
        // address phase
        if (position > 1) begin
          repeat (position - 1) @(posedge fabric_clk);
          #0.2;
        end
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_hsize = size;
        bus_edge(taken, unused, rdata);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = wdata;

        // data phase and the cycle after it
        for (int k = 0; k < 6; k++) begin
          bus_edge(ready[k], response[k], rdata);
        end
      end
    join
    wait_fabric_ready();
  endtask

  // An address phase taken at an edge E from F4 to R-1, the last edge but one with fabric_rst_n low, finds the
  // slave still in reset at E + 3. It waits three cycles, gets a two-cycle ERROR and is not performed. F3 is
  // left out because a synchronizer that resolves one edge late lets the slave take it as a normal access.
  task automatic reset_refusal(input int position, input int length, input logic write, input logic [15:0] address,
                               input logic [31:0] value);
    logic [31:0] old_value;
    logic [31:0] after;
    logic        taken;
    logic [5:0]  ready;
    logic [5:0]  response;
    if (position < 4 || position > length - 1) begin
      fail($sformatf("address phase at F%0d of a fabric reset of %0d edges is outside F4 to R-1", position, length));
    end

    read_value(address, old_value);
    if (write && value == old_value) fail($sformatf("the refused write to %h would leave %h as it is", address, value));
    reset_access(position, length, write, address, 3'd2, value, taken, ready, response);
    read_value(address, after);
    $display("%s %h at F%0d of a fabric reset of %0d edges: HREADY %b at E, HREADYOUT/HRESP after E to E+5: %s; register holds %h",
             access_kind(write), address, position, length, taken, bus_trace(ready, response), after);

    refusals++;
    if (taken !== 1'b1 || ready !== 6'b110000 || response !== 6'b011000 || after !== old_value) begin
      refusal_misses++;
      error($sformatf("CHECK ahb_reset_refusal: %s %h at F%0d of a fabric reset of %0d edges, HREADY %b at E, HREADYOUT/HRESP after E to E+5 %s, expected 0/0 0/0 0/0 0/1 1/1 1/0, register %h, before %h",
                      access_kind(write), address, position, length, taken, bus_trace(ready, response), after,
                      old_value));
    end
  endtask

  // An access that gets ERROR at once, with its address phase at F2, so that the first cycle of the ERROR is
  // the last before the slave enters reset at F3. The second cycle still comes after F3, and HRESP is low
  // after F4.
  task automatic error_cut(input int length, input logic write, input logic [15:0] address, input logic [2:0] size);
    logic        taken;
    logic [5:0]  ready;
    logic [5:0]  response;
    if (length < 4) fail($sformatf("a fabric reset of %0d edges is too short to cut an ERROR at F3", length));

    reset_access(2, length, write, address, size, 32'hFFFFFFFF, taken, ready, response);
    $display("%s %h of size %0d at F2 of a fabric reset of %0d edges: HREADY %b at F2, HREADYOUT/HRESP after F2 to F7: %s",
             access_kind(write), address, size, length, taken, bus_trace(ready, response));

    cut_errors++;
    if (taken !== 1'b1 || ready !== 6'b111110 || response !== 6'b000011) begin
      cut_misses++;
      error($sformatf("CHECK ahb_error_cut: %s %h of size %0d at F2 of a fabric reset of %0d edges, HREADY %b at F2, HREADYOUT/HRESP after F2 to F7 %s, expected 0/1 1/1 1/0 1/0 1/0 1/0",
                      access_kind(write), address, size, length, taken, bus_trace(ready, response)));
    end
  endtask

  // HISTOGRAM CLEAR AND BINNING

  function automatic logic [15:0] probe_register(input int p, input logic [9:0] offset);
    return 16'(16'h1000 * (p + 1)) + {4'd0, offset, 2'b00};
  endfunction

  function automatic logic [4:0] latency_bin(input int unsigned latency);
    int unsigned bin;
    bin = 0;
    while (bin < 31 && (latency >> (bin + 1)) != 0) bin++;
    return 5'(bin);
  endfunction

  // One read on CLEAR_TAG through window 0 of probe p, and a CTRL write from 0x002 to 0x203 that starts counting
  // and clears. Offsets count from the edge that ends the write's first data-phase cycle, which takes HWDATA and
  // starts the request across, so cfg_valid and the clear pulse keep one distance from it in every trial. A
  // positive offset is placed once that edge is seen and is exact, and the others are placed ahead of it and
  // measured afterwards. BINNED and UNBINNED are totals, so the caller keeps their last values.
  task automatic clear_trial(input int p, input logic [47:0] address, input int offset, inout logic [31:0] binned,
                             inout logic [31:0] unbinned, output int unsigned reach);
    request_t    request;
    response_t   response;
    int unsigned anchor;
    int unsigned answered;
    int unsigned response_cycle;
    int          actual;
    logic [4:0]  bin;
    logic [31:0] binned_now;
    logic [31:0] unbinned_now;
    logic [31:0] lat_count;
    logic [31:0] hist_reads;
    string       outcome;
    string       expected;
    if (segment_running || segment_queue.size() != 0) fail("a clear trial needs idle taps");

    request = '0;
    request.valid = 1'b1;
    request.address = address;
    request.tag = CLEAR_TAG;
    response = '0;
    response.valid = 1'b1;
    response.tag = CLEAR_TAG;
    response.last = 1'b1;

    // request in the first cycle of the traffic
    directed_request[p * 65536] = request;
    if (offset <= 0) directed_response[p * 65536 + CLEAR_LEAD + offset] = response;
    enqueue(8'd3, CLEAR_LEAD + ((offset > 0) ? offset : 0) + 16, 0, '0);

    fork
      write_okay(probe_register(p, P_CTRL), 32'h203);
      begin
        // The master drives the bus just after an edge, so the address phase is looked for mid-cycle
        do @(negedge fabric_clk);
        while (ahb_hsel !== 1'b1 || ahb_htrans[1] !== 1'b1 || ahb_hready !== 1'b1);
        repeat (2) @(posedge fabric_clk);
        anchor = cycle;
        if (offset > 0) directed_response[p * 65536 + int'(anchor - segment_start) + offset] = response;
      end
    join
    answered = cycle;
    response_cycle = (offset > 0) ? anchor + offset : segment_start + CLEAR_LEAD + offset;
    actual = int'(response_cycle) - int'(anchor);
    reach = answered - anchor;
    bin = latency_bin(response_cycle - segment_start);

    // read back once the clear and the response are over
    while (cycle < answered + HIST_CLEAR_CYCLES || cycle < response_cycle + 8) @(posedge fabric_clk);
    write_okay(probe_register(p, P_CTRL), 32'h002);
    read_value(probe_register(p, P_BINNED), binned_now);
    read_value(probe_register(p, P_UNBINNED), unbinned_now);
    read_value(probe_register(p, P_LAT_COUNT_0), lat_count);
    write_okay(probe_register(p, P_HIST_INDEX), 32'(bin));
    read_value(probe_register(p, P_HIST_READS), hist_reads);

    if (binned_now - binned == 1 && unbinned_now == unbinned && lat_count == 1 && hist_reads == 1) begin
      outcome = "binned";
    end else if (binned_now == binned && unbinned_now - unbinned == 1 && lat_count == 0 && hist_reads == 0) begin
      outcome = "unbinned";
    end else begin
      outcome = "neither binned nor unbinned";
    end

    // A response closed before the clear ends is unbinned, whether counting was still off or the clear ran. The
    // clear starts after the write data is taken and runs 128 cycles, and it has ended 124 cycles after the answer.
    expected = "binned or unbinned";
    if (response_cycle + 8 <= anchor + HIST_CLEAR_CYCLES) expected = "unbinned";
    if (response_cycle >= answered + HIST_CLEAR_CYCLES) expected = "binned";

    clear_trials++;
    if (verbose) begin
      $display("clear trial: response %0d cycles after the write data, write answered after %0d: %s", actual, reach,
               outcome);
    end
    if (outcome == "neither binned nor unbinned" || (outcome != expected && expected != "binned or unbinned")) begin
      clear_misses++;
      error($sformatf("CHECK hist_clear_binning: probe %0d, response %0d noc cycles after the write data of CTRL = 203 (answered after %0d): %s, expected %s (BINNED +%0d, UNBINNED +%0d, LAT_COUNT_0 %0d, HIST_READS[%0d] %0d)",
                      p, actual, reach, outcome, expected, binned_now - binned, unbinned_now - unbinned, lat_count,
                      bin, hist_reads));
    end
    binned = binned_now;
    unbinned = unbinned_now;
  endtask

  // The clear pulse comes four cycles before the cfg bus answers the write, and a response is decided four
  // cycles after the tap pins, so the responses must run from before the write data to within a few cycles of
  // the write's answer.
  task automatic clear_sweep(input int p, input logic [47:0] address);
    logic [31:0] binned;
    logic [31:0] unbinned;
    int unsigned reach;
    int unsigned widest;
    write_okay(probe_register(p, P_CTRL), 32'h002);
    read_value(probe_register(p, P_BINNED), binned);
    read_value(probe_register(p, P_UNBINNED), unbinned);
    widest = 0;
    for (int offset = CLEAR_FIRST; offset <= CLEAR_LAST; offset++) begin
      clear_trial(p, address, offset, binned, unbinned, reach);
      widest = (reach > widest) ? reach : widest;
    end
    clear_trial(p, address, CLEAR_AFTER, binned, unbinned, reach);
    $display("clear sweep on probe %0d: responses %0d to %0d and %0d cycles after the write data, writes answered after %0d cycles at most",
             p, CLEAR_FIRST, CLEAR_LAST, CLEAR_AFTER, widest);
    if (CLEAR_LAST + 4 < int'(widest)) begin
      clear_misses++;
      error($sformatf("CHECK hist_clear_binning: responses end %0d cycles after the write data, but a write was answered after %0d, so the sweep may miss the clear pulse",
                      CLEAR_LAST, widest));
    end
  endtask

  // HISTOGRAM READOUT AFTER A CLEAR

  function automatic string hist_name(input logic [9:0] offset);
    return (offset == P_HIST_READS) ? "HIST_READS" : "HIST_WRITES";
  endfunction

  // The master drives the bus just after an edge, so the address phase is looked for mid-cycle. The request
  // leaves on the edge after it.
  task automatic request_edge(output int unsigned edge_cycle);
    do @(negedge fabric_clk);
    while (ahb_hsel !== 1'b1 || ahb_htrans[1] !== 1'b1 || ahb_hready !== 1'b1);
    repeat (2) @(posedge fabric_clk);
    edge_cycle = cycle;
  endtask

  // reads and non-posted writes binned in one word
  task automatic readout_traffic(input int p, input logic [47:0] address);
    request_t  request;
    response_t response;
    int        count;
    if (segment_running || segment_queue.size() != 0) fail("readout traffic needs idle taps");
    count = READOUT_READS + READOUT_WRITES;
    for (int k = 0; k < count; k++) begin
      request = '0;
      request.valid = 1'b1;
      request.address = address;
      request.tag = READOUT_TAG + 7'(k);
      request.op = (k < READOUT_READS) ? 4'd0 : 4'd1;
      request.length = 8'd1;
      response = '0;
      response.valid = 1'b1;
      response.tag = request.tag;
      response.last = 1'b1;
      directed_request[p * 65536 + k] = request;
      directed_response[p * 65536 + k + READOUT_LATENCY] = response;
    end
    enqueue(8'd3, count + READOUT_LATENCY + 8, 0, '0);
    wait_traffic();
  endtask

  // bin the word, stop counting, read both counts
  task automatic readout_fill(input int p, input logic [47:0] address, input logic [31:0] stopped,
                              input string when);
    logic [31:0] reads;
    logic [31:0] writes;
    write_okay(probe_register(p, P_CTRL), stopped | 32'h1);
    readout_traffic(p, address);
    write_okay(probe_register(p, P_CTRL), stopped);
    read_value(probe_register(p, P_HIST_READS), reads);
    read_value(probe_register(p, P_HIST_WRITES), writes);
    if (reads != READOUT_READS || writes != READOUT_WRITES) begin
      readout_misses++;
      error($sformatf("CHECK hist_clear_readout: probe %0d, %s: HIST_READS %0d and HIST_WRITES %0d after binning %0d reads and %0d writes in the word from empty",
                      p, when, reads, writes, READOUT_READS, READOUT_WRITES));
    end
  endtask

  // A position counts from the last cycle of the clear to the cycle whose value a read returns. The clear pulse
  // comes three cycles after the write's cfg_valid and a read returns the value of two cycles after its own, so
  // a position is the noc distance between the two requests less 129.
  task automatic readout_trial(input int p, input logic [47:0] address, input logic [31:0] stopped,
                               input int shift,     // fabric cycles before the clear write, to move its phase
                               input int pause, input logic writes_first, output int first_position);
    int unsigned clear_edge;
    int unsigned read_edge;
    int unsigned answered;
    int          position;
    logic [9:0]  offset;
    logic [31:0] value;
    string       order;
    string       phase;
    readout_fill(p, address, stopped, "before a clear");
    repeat (shift) @(posedge fabric_clk);

    // clear, pause, read
    fork
      write_okay(probe_register(p, P_CTRL), stopped | 32'h200);
      request_edge(clear_edge);
    join
    answered = cycle;
    readout_clears++;
    repeat (pause) @(posedge fabric_clk);

    for (int k = 0; k < 2; k++) begin
      offset = ((k == 0) != writes_first) ? P_HIST_READS : P_HIST_WRITES;
      order = (k == 0) ? "first" : "second";
      fork
        read_value(probe_register(p, offset), value);
        request_edge(read_edge);
      join
      position = int'(read_edge - clear_edge) - 1 - HIST_CLEAR_CYCLES;
      if (k == 0) first_position = position;
      readout_reads++;
      if (position <= 0) begin
        readout_inside++;
        phase = "while the clear runs";
      end else if (position <= 3) begin
        readout_after_end[offset == P_HIST_WRITES][position - 1]++;
        phase = "in the first three cycles after the clear";
      end else begin
        readout_later++;
        phase = "after the clear";
      end
      if (verbose) begin
        $display("readout trial: %s read %s after a pause of %0d, value taken %0d cycles after the clear: %0d",
                 hist_name(offset), order, pause, position, value);
      end
      if (value !== 32'd0) begin
        readout_misses++;
        error($sformatf("CHECK hist_clear_readout: probe %0d, %s read %s after a pause of %0d fabric cycles from the answer to CTRL = %h, %0d noc cycles after the write's request (answered after %0d), value taken %0d cycles after the clear's last cycle (%s): %0d, expected 0",
                        p, hist_name(offset), order, pause, stopped | 32'h200,
                        read_edge - clear_edge, answered - clear_edge, position, phase, value));
      end
    end

    // wait out the clear
    while (cycle < clear_edge + HIST_CLEAR_CYCLES + 16) @(posedge fabric_clk);
  endtask

  // Every request leaves on a fabric_clk edge and a fabric cycle is 4.26 noc cycles, so near the end of a clear
  // a read can reach positions -2, -1, 3 and 4 but never 1 or 2. Whether a pause gives 3 or 4 depends on the
  // phase of the clear write, so the pauses around the end are taken again at other phases until both
  // registers have been read at 3 three times.
  task automatic readout_sweep(input int p, input logic [47:0] address);
    logic [31:0] stopped;
    int unsigned first_inside;
    int unsigned first_later;
    int unsigned first_third [2];
    int unsigned third [2];                 // reads at position 3 in this sweep
    int          position;
    int          earliest;
    int          latest;
    int          end_pause;
    string       reached;
    stopped = sb_ctrl[p] & 32'hFE;
    first_inside = readout_inside;
    first_later = readout_later;
    for (int r = 0; r < 2; r++) begin
      first_third[r] = readout_after_end[r][2];
    end
    end_pause = READOUT_PAUSES;

    // start from an empty histogram
    write_okay(probe_register(p, P_CTRL), stopped);
    write_okay(probe_register(p, P_HIST_INDEX), {25'd0, 2'd0, latency_bin(READOUT_LATENCY)});
    write_okay(probe_register(p, P_CTRL), stopped | 32'h200);
    repeat (HIST_CLEAR_CYCLES + 16) @(posedge noc_clk);

    // every pause, each register read first
    for (int pass = 0; pass < 2; pass++) begin
      for (int pause = 0; pause < READOUT_PAUSES; pause++) begin
        readout_trial(p, address, stopped, 0, pause, pass == 1, position);
        if (pass == 0 && pause == 0) earliest = position;
        if (pass == 0) latest = position;
        if (pass == 0 && position > 0 && end_pause == READOUT_PAUSES) end_pause = pause;
      end
    end

    // end of the clear at other phases
    for (int shift = 1; shift <= 8; shift++) begin
      for (int r = 0; r < 2; r++) begin
        third[r] = readout_after_end[r][2] - first_third[r];
      end
      if (shift > 3 && third[0] >= 3 && third[1] >= 3) break;
      for (int pause = end_pause - 1; pause <= end_pause + 1; pause++) begin
        readout_trial(p, address, stopped, shift, pause, 1'b0, position);
        readout_trial(p, address, stopped, shift, pause, 1'b1, position);
      end
    end
    readout_fill(p, address, stopped, "after the last clear");

    // coverage
    reached = "";
    for (int r = 0; r < 2; r++) begin
      third[r] = readout_after_end[r][2] - first_third[r];
      reached = {reached, $sformatf(" %s %0d/%0d/%0d", hist_name((r == 0) ? P_HIST_READS : P_HIST_WRITES),
                                    readout_after_end[r][0], readout_after_end[r][1], readout_after_end[r][2])};
    end
    $display("readout sweep on probe %0d: pauses 0 to %0d take values from %0d to %0d cycles after the clear, %0d reads while a clear runs,%s in the first three cycles after it, %0d later",
             p, READOUT_PAUSES - 1, earliest, latest, readout_inside - first_inside, reached,
             readout_later - first_later);
    for (int r = 0; r < 2; r++) begin
      if (third[r] == 0) begin
        readout_misses++;
        error($sformatf("CHECK hist_clear_readout: no %s read took its value in the third cycle after a clear, so the sweep misses the end of the clear",
                        hist_name((r == 0) ? P_HIST_READS : P_HIST_WRITES)));
      end
    end
    if (earliest > 0 || latest < 16) begin
      readout_misses++;
      error($sformatf("CHECK hist_clear_readout: the pauses take values from %0d to %0d cycles after the clear, not from inside it to 16 or more after it",
                      earliest, latest));
    end
  endtask

  // ROUND ROBIN

  // With every probe holding flits for the whole window, round robin gives each the same share within one.
  task automatic check_fairness();
    int unsigned least;
    int unsigned most;
    least = granted[0];
    most = granted[0];
    for (int k = 1; k < PROBES; k++) begin
      least = (granted[k] < least) ? granted[k] : least;
      most = (granted[k] > most) ? granted[k] : most;
    end
    if (most - least > 1 || most < 8) begin
      error($sformatf("flits per probe over a window with all probes waiting: %0d to %0d", least, most));
    end
    $display("round robin window: %0d to %0d flits per probe", least, most);
  endtask

  // TIMESTAMP

  // Two TS_LO reads lie as far apart as the cycles between them allow, and a TS_LO read captures TS_HI.
  task automatic check_timestamp();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] high;
    int unsigned first_start;
    int unsigned first_end;
    int unsigned second_start;
    int unsigned second_end;
    first_start = cycle;
    read_value(16'h0018, first);
    first_end = cycle;
    repeat (100) @(posedge noc_clk);
    second_start = cycle;
    read_value(16'h0018, second);
    second_end = cycle;
    if (second - first < second_start - first_end || second - first > second_end - first_start) begin
      error($sformatf("TS_LO %0d then %0d, %0d to %0d noc cycles apart", first, second,
                      second_start - first_end, second_end - first_start));
    end
    if (first < first_start - 400 || first > first_end) begin
      error($sformatf("TS_LO %0d read between noc cycles %0d and %0d", first, first_start, first_end));
    end
    read_value(16'h001C, high);
    if (high != 0) error($sformatf("TS_HI %h after a TS_LO read", high));
  endtask

  // FIGURES

  // flits per cycle from the first flit of the measured segment to its last tap cycle
  task automatic trace_rate(output real rate);
    rate = 0.0;
    if (measure_flits == 0 || measure_end <= measure_first) begin
      error("no trace flit in the measured window");
      return;
    end
    $display("trace window: %0d flits in cycles %0d to %0d", measure_flits, measure_first, measure_end);
    rate = real'(measure_flits) / real'(measure_end - measure_first + 1);
  endtask

  task automatic figures(input int unsigned cycles);
    real tap;
    real trace;
    int unsigned good;
    good = 0;
    for (int p = 0; p < PROBES; p++) begin
      good += (loss[p] < 2 * cycles) ? 2 * cycles - loss[p] : 0;
    end
    tap = real'(good) / real'(PROBES * cycles);
    $display("FIGURE tap_flits_per_cycle %0.4f", tap);
    trace_rate(trace);
    $display("FIGURE trace_flits_per_cycle %0.4f", trace);
    if (tap < 2.0) error("tap_flits_per_cycle below 2.0");
    if (trace < 1.0) error("trace_flits_per_cycle below 1.0");
  endtask

  // Below the minimum count every credit comes round once a loop, so a loop one cycle longer or shorter than
  // specified moves the rate by far more than the tolerance.
  task automatic check_rate();
    real trace;
    real expected;
    expected = (int'(top_credits) >= CREDIT_LOOP) ? 1.0 : real'(top_credits) / real'(CREDIT_LOOP);
    trace_rate(trace);
    $display("trace flits per cycle with %0d credits: %0.4f, expected %0.4f", top_credits, trace, expected);
    if (trace < expected - 0.005 || trace > expected + 0.005) begin
      error($sformatf("trace flits per cycle %0.4f with %0d credits, expected %0.4f", trace, top_credits, expected));
    end
  endtask

  // The NoC held every flit until the monitor had spent its credits, while every probe had flits waiting, so
  // the first credit returned after the stall is spent at once.
  task automatic check_credit_loop();
    if (loop_gaps.size() != 1) begin
      error($sformatf("%0d credits came back to a monitor without credits since the stall, expected 1",
                      loop_gaps.size()));
    end else begin
      $display("credit loop: flit %0d cycles after the credit", loop_gaps[0]);
      if (loop_gaps[0] != CREDIT_LOOP - RETURN_DELAY + 1) begin
        error($sformatf("flit %0d cycles after the first credit returned, expected %0d", loop_gaps[0],
                        CREDIT_LOOP - RETURN_DELAY + 1));
      end
    end
  endtask

  // COMMAND INTERPRETER

  task automatic wait_traffic();
    int unsigned guard;
    guard = 0;
    while (segment_running || segment_queue.size() != 0) begin
      @(posedge noc_clk);
      guard++;
      if (guard > MAX_CYCLES) fail("traffic never ended");
    end
    @(posedge noc_clk);
  endtask

  task automatic drain();
    int unsigned guard;
    guard = 0;
    idle_run = 0;
    while (idle_run < 64) begin
      @(posedge noc_clk);
      guard++;
      if (guard > 40000) fail("trace output never went idle");
    end
    for (int p = 0; p < PROBES; p++) begin
      if (!stall && top_probe_enable == 8'hFF) begin
        if (halfwords[p].size() != 0) begin
          error($sformatf("probe %0d: a drained buffer ends inside a record (%0d halfwords left)", p,
                          halfwords[p].size()));
          halfwords[p].delete();
        end
        base_word[p] = consumed[p] / 8;
        buffer_serial[p] += 1000;
        boundary_known[p] = 1'b1;
      end else begin
        boundary_known[p] = 1'b0;
      end
    end
  endtask

  task automatic enqueue(input logic [7:0] kind, input int unsigned cycles, input logic [31:0] flags,
                         input logic [63:0] profiles);
    segment_t s;
    s.kind = kind;
    s.cycles = cycles;
    s.flags = flags;
    s.profiles = profiles;
    segment_queue.push_back(s);
  endtask

  task automatic run();
    int unsigned reset_done;
    int          pc;
    int          op;
    int          p;
    logic [31:0] data;
    logic [63:0] profiles;
    logic        error_response;
    logic        aborted;
    logic [47:0] freeze_ts;
    logic [47:0] earliest;
    request_t    request;
    response_t   response;
    int          key;
    pc = 0;
    forever begin
      op = int'(command[pc]);
      case (op)
        CMD_END: begin
          return;
        end
        CMD_WRITE: begin
          write_okay(command[pc + 1][15:0], command[pc + 2]);
          pc += 3;
        end
        CMD_READ: begin
          read_expect(command[pc + 1][15:0], command[pc + 2], command[pc + 3], command[pc + 4]);
          pc += 5;
        end
        CMD_WRITE_ERROR: begin
          ahb_write(command[pc + 1][15:0], command[pc + 2], error_response);
          if (!error_response) error($sformatf("write to %h got OKAY, expected ERROR", command[pc + 1]));
          pc += 3;
        end
        CMD_READ_ERROR: begin
          ahb_read(command[pc + 1][15:0], data, error_response);
          if (!error_response) error($sformatf("read of %h got OKAY, expected ERROR", command[pc + 1]));
          pc += 2;
        end
        CMD_SIZE_ERROR: begin
          ahb_transfer(command[pc + 3][0], command[pc + 1][15:0], 32'hFFFFFFFF, command[pc + 2][2:0], data,
                       error_response, aborted);
          if (!error_response) error($sformatf("access of size %0d got OKAY", command[pc + 2]));
          pc += 4;
        end
        CMD_WINDOWS: begin
          check_windows(int'(command[pc + 1]));
          pc += 2;
        end
        CMD_BUSY: begin
          check_busy(int'(command[pc + 1]), last_write_start, last_write_done, 32'h0, 32'h3);
          pc += 2;
        end
        CMD_STAGES: begin
          check_stages(int'(command[pc + 1]));
          pc += 2;
        end
        CMD_SEED: begin
          for (int k = 0; k < PROBES; k++) begin
            gen_state[k] = command[pc + 1] ^ (32'h9E3779B9 * 32'(k + 1));
            if (gen_state[k] == 0) gen_state[k] = 32'd1;
          end
          pc += 2;
        end
        CMD_PROFILE: begin
          for (int k = 0; k < 32; k++) begin
            profile[command[pc + 1]][k] = command[pc + 2 + k];
          end
          pc += 34;
        end
        CMD_TRAFFIC: begin
          for (int k = 0; k < PROBES; k++) begin
            profiles[8 * k +: 8] = command[pc + 3 + k][7:0];
          end
          enqueue(8'd0, command[pc + 1], command[pc + 2], profiles);
          pc += 11;
        end
        CMD_WAIT_TRAFFIC: begin
          wait_traffic();
          pc += 1;
        end
        CMD_SWEEP: begin
          enqueue(8'd1, command[pc + 1], 0, '0);
          pc += 2;
        end
        CMD_IDLE: begin
          enqueue(8'd2, command[pc + 1], 0, '0);
          pc += 2;
        end
        CMD_DRAIN: begin
          drain();
          pc += 1;
        end
        CMD_AT: begin
          while (queue_cycles < command[pc + 1]) @(posedge noc_clk);
          pc += 2;
        end
        CMD_FLIT_REQ: begin
          key = int'(command[pc + 1]) * 65536 + int'(command[pc + 2]);
          request = '0;
          request.valid = 1'b1;
          request.cls = command[pc + 3][1:0];
          request.address = {command[pc + 5][15:0], command[pc + 4]};
          {request.user, request.qos, request.length, request.op, request.src, request.tag} = command[pc + 6];
          request.data = flit_data(command[pc + 7]);
          directed_request[key] = request;
          directed_trigger[key] = command[pc + 3][8];
          if (command[pc + 3][9]) directed_ignored[key] = 1'b1;
          pc += 8;
        end
        CMD_FLIT_RSP: begin
          key = int'(command[pc + 1]) * 65536 + int'(command[pc + 2]);
          response = '0;
          response.valid = 1'b1;
          response.cls = command[pc + 3][1:0];
          {response.user, response.last, response.status, response.src, response.tag} = command[pc + 4][19:0];
          response.data = flit_data(command[pc + 5]);
          directed_response[key] = response;
          if (command[pc + 3][9]) directed_ignored[key] = 1'b1;
          pc += 6;
        end
        CMD_DIRECTED: begin
          enqueue(8'd3, command[pc + 1], 0, '0);
          pc += 2;
        end
        CMD_SB_PROBE: begin
          if (windows == 0) fail("the case sets up a probe before its WINDOWS command");
          p = int'(command[pc + 1]);
          sb_ctrl[p] = command[pc + 2];
          for (int w = 0; w < 4; w++) begin
            sb_base[p][w] = {command[pc + 4 + 6 * w][15:0], command[pc + 3 + 6 * w]};
            sb_limit[p][w] = {command[pc + 6 + 6 * w][15:0], command[pc + 5 + 6 * w]};
            sb_id[p][w] = command[pc + 7 + 6 * w][7:0];
            sb_mask[p][w] = command[pc + 7 + 6 * w][15:8];
            sb_wctrl[p][w] = command[pc + 8 + 6 * w][5:0];
          end
          pc += 27;
        end
        CMD_SB_TOP: begin
          top_src = command[pc + 1][7:0];
          top_base = {command[pc + 3][15:0], command[pc + 2]};
          top_credits = command[pc + 4];
          top_probe_enable = command[pc + 5][7:0];
          pc += 6;
        end
        CMD_DIGEST: begin
          p = int'(command[pc + 1]);
          if (digest_requests[p] != command[pc + 2] || digest_responses[p] != command[pc + 3]
              || digest[p] != command[pc + 4]) begin
            fail($sformatf("bench and model disagree on probe %0d: %0d/%0d records, digest %h, model %0d/%0d, %h",
                           p, digest_requests[p], digest_responses[p], digest[p], command[pc + 2],
                           command[pc + 3], command[pc + 4]));
          end
          digest[p] = 32'h811C9DC5;
          digest_requests[p] = 0;
          digest_responses[p] = 0;
          pc += 5;
        end
        CMD_RECORDS: begin
          check_records(int'(command[pc + 1]), command[pc + 2], command[pc + 3][0]);
          pc += 4;
        end
        CMD_CNT_CHECK: begin
          check_intervals(int'(command[pc + 1]), command[pc + 2][0]);
          pc += 3;
        end
        CMD_FREEZE_CHECK: begin
          if (command[pc + 1] < PROBES) begin
            earliest = 48'(trigger_cycle[command[pc + 1]]);
            freeze_ts = earliest;
          end else if (command[pc + 1] < 16) begin
            earliest = 48'(xtrig_cycle);
            freeze_ts = 48'(xtrig_bound - FREEZE_SET);
          end else begin
            earliest = 48'(last_write_start);
            freeze_ts = 48'(last_write_done - FREEZE_SET);
          end
          for (p = 0; p < PROBES; p++) begin
            freeze_check(p, earliest, freeze_ts, int'(command[pc + 2]));
          end
          pc += 3;
        end
        CMD_TRACE_FLITS: begin
          read_expect(16'h0028, flit_count, 32'hFFFFFFFF, 0);
          pc += 1;
        end
        CMD_FAIRNESS: begin
          if (command[pc + 1] == 0) begin
            for (int k = 0; k < PROBES; k++) granted[k] = 0;
          end else begin
            check_fairness();
          end
          pc += 2;
        end
        CMD_TIMESTAMP: begin
          check_timestamp();
          pc += 1;
        end
        CMD_FREEZE_FILL: begin
          freeze_ts = 48'(trigger_cycle[command[pc + 1]]) - 48'(command[pc + 2]);
          for (p = 0; p < PROBES; p++) begin
            if (command[pc + 3 + p][0]) check_fill(p, freeze_ts, command[pc + 3 + p][4:0]);
          end
          pc += 11;
        end
        CMD_ZERO_WORD: begin
          for (p = 0; p < PROBES; p++) begin
            if (command[pc + 1][p] && last_odd_zero[p] != command[pc + 2][p]) begin
              error($sformatf("probe %0d: the last flit %s with the zero word", p,
                              last_odd_zero[p] ? "ends" : "does not end"));
            end
          end
          pc += 3;
        end
        CMD_PAD_CHECK: begin
          if (pad_words == 0) error("no buffer closed with an odd word count");
          $display("%0d flits ended with a pad word", pad_words);
          pc += 1;
        end
        CMD_FIGURES: begin
          figures(command[pc + 1]);
          pc += 2;
        end
        CMD_RATE: begin
          check_rate();
          pc += 1;
        end
        CMD_CREDIT_LOOP: begin
          check_credit_loop();
          pc += 1;
        end
        CMD_FLUSH_HELD: begin
          flush_held(int'(command[pc + 1]), command[pc + 2], command[pc + 3], command[pc + 4]);
          pc += 5;
        end
        CMD_NOC_RESET: begin
          while (queue_cycles < command[pc + 1]) @(posedge noc_clk);
          if (command[pc + 4][0] && idle_run != 0) begin
            error("trace output is idle at the noc reset, so it drops no granted flit");
          end
          if (command[pc + 4][1] && busy_run < 8) begin
            error($sformatf("trace output ran %0d cycles at one flit a cycle before the noc reset, not 8", busy_run));
          end
          if (command[pc + 4][2] && (idle_run < 16 || outstanding != 0)) begin
            error($sformatf("a flit is in flight at a noc reset that should find none (%0d idle cycles, %0d held)",
                            idle_run, outstanding));
          end
          noc_reset_pulse(command[pc + 2], command[pc + 3], 1'b1);
          reset_done = cycle;
          repeat (4) @(posedge noc_clk);
          check_busy(PROBES - 1, reset_done, reset_done + 4, 32'h4, 32'hFFFFFFFF);
          first_access_after_reset();
          pc += 5;
        end
        CMD_FABRIC_RESET: begin
          fabric_reset_pulse(command[pc + 1]);
          first_access_after_reset();
          pc += 2;
        end
        CMD_INFLIGHT: begin
          inflight(pc);
          pc += 8;
        end
        CMD_STALL: begin
          stall = command[pc + 1][0];
          if (stall) loop_gaps.delete();
          pc += 2;
        end
        CMD_XTRIG: begin
          @(posedge fabric_clk);
          #0.7;
          xtrig_in = command[pc + 1][3:0];
          xtrig_cycle = cycle;

          // The edge passes two synchronizer stages and an edge register in fabric_clk, then two stages in
          // noc_clk, and sets the freeze register on the next noc_clk edge at the latest. Fabric and noc edges
          // never coincide in this bench, so cycle is stable here.
          repeat (3) @(posedge fabric_clk);
          xtrig_bound = cycle + 3;
          repeat (command[pc + 2] - 3) @(posedge fabric_clk);
          xtrig_in = 4'd0;
          pc += 3;
        end
        CMD_XTRIG_OUT: begin
          repeat (6) @(posedge fabric_clk);
          if (xtrig_out !== command[pc + 1][3:0]) begin
            error($sformatf("xtrig_out %b, expected %b", xtrig_out, command[pc + 1][3:0]));
          end
          pc += 2;
        end
        CMD_BUS: begin
          bus_shared = command[pc + 1][0];
          pc += 2;
        end
        CMD_FIRST_ACCESS: begin
          first_access(command[pc + 1] == 0, int'(command[pc + 2]), command[pc + 3][15:0], command[pc + 4],
                       command[pc + 5]);
          pc += 6;
        end
        CMD_RESET_REFUSAL: begin
          reset_refusal(int'(command[pc + 1]), int'(command[pc + 2]), command[pc + 3][0], command[pc + 4][15:0],
                        command[pc + 5]);
          pc += 6;
        end
        CMD_ERROR_CUT: begin
          error_cut(int'(command[pc + 1]), command[pc + 2][0], command[pc + 3][15:0], command[pc + 4][2:0]);
          pc += 5;
        end
        CMD_CLEAR_SWEEP: begin
          clear_sweep(int'(command[pc + 1]), {command[pc + 3][15:0], command[pc + 2]});
          pc += 4;
        end
        CMD_CLEAR_READOUT: begin
          readout_sweep(int'(command[pc + 1]), {command[pc + 3][15:0], command[pc + 2]});
          pc += 4;
        end
        CMD_NOTE: begin
          $display("note %0d at noc cycle %0d", command[pc + 1], cycle);
          pc += 2;
        end
        CMD_RESET_FLITS: begin
          // Directed flit k is taken at edge R(k + 2), where R1 is the first edge after the pin rises, so flit
          // 1 meets the last edge in reset and flit 2 the first at which the noc logic runs.
          if (segment_running || segment_queue.size() != 0) fail("flits at the end of a noc reset need idle taps");
          noc_reset_edges(command[pc + 1]);
          enqueue(8'd3, command[pc + 2], 0, '0);
          pc += 3;
        end
        CMD_TS_COVERAGE: begin
          if (epoch_checks < command[pc + 1] || epoch_all_cycles < command[pc + 2]) begin
            error($sformatf("since noc reset %0d: %0d probes with their first record checked and %0d tap cycles with records of all eight probes, expected %0d and %0d or more",
                            noc_resets, epoch_checks, epoch_all_cycles, command[pc + 1], command[pc + 2]));
          end
          pc += 3;
        end
        CMD_PIPELINE: begin
          pipeline(pc);
          pc += 2 + 4 * int'(command[pc + 1]);
        end
        CMD_RESET_SWEEP: begin
          if (command[pc + 1] == 0) begin
            sweep_open = 1'b1;
          end else begin
            close_sweep();
            sweep_open = 1'b0;
          end
          pc += 2;
        end
        default: begin
          fail($sformatf("unknown command %h at word %0d of the case file", command[pc], pc));
        end
      endcase
    end
  endtask

  // MAIN

  initial begin
    string       path;
    int unsigned released;
    errors = 0;
    cycle = 0;
    windows = 0;
    first_accesses = 0;
    first_misses = 0;
    refusals = 0;
    refusal_misses = 0;
    cut_errors = 0;
    cut_misses = 0;
    noc_resets = 0;
    origin_checks = 0;
    origin_misses = 0;
    shared_cycles = 0;
    all_probe_cycles = 0;
    shared_misses = 0;
    first_cycle_reads = 0;
    first_cycle_misses = 0;
    pipelines = 0;
    pipeline_misses = 0;
    sweep_open = 1'b0;
    sweep_rows = 0;
    sweep_misses = 0;
    clear_trials = 0;
    clear_misses = 0;
    readout_clears = 0;
    readout_reads = 0;
    readout_inside = 0;
    readout_later = 0;
    readout_misses = 0;
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 3; k++) begin
        readout_after_end[r][k] = 0;
      end
    end
    ts_origin = '0;
    epoch_checks = 0;
    epoch_all_cycles = 0;
    id_probe = '0;
    noc_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    tap_req_valid = '0;
    tap_req_class = '0;
    tap_req_hdr = '0;
    tap_req_data = '0;
    tap_rsp_valid = '0;
    tap_rsp_class = '0;
    tap_rsp_hdr = '0;
    tap_rsp_data = '0;
    trace_credit = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_abort = 1'b0;
    xtrig_in = '0;
    segment = '0;
    segment_running = 1'b0;
    segment_index = 0;
    queue_cycles = 0;
    outstanding = 0;
    stall = 1'b0;
    in_noc_reset = 1'b0;
    noc_reset_cycles = 0;
    // outputs mean nothing until the reset has acted
    trace_ignore = 1'b1;
    measure = 1'b0;
    measure_first = 0;
    measure_flits = 0;
    measure_end = 0;
    idle_run = 0;
    pad_words = 0;
    top_credits = 0;
    last_write_done = 0;
    xtrig_cycle = 0;
    xtrig_bound = 0;
    busy_run = 0;
    starved = 1'b0;
    starved_return = 0;
    bus_shared = 1'b0;
    segment_start = 0;
    flush_trials = 0;
    flush_held_hits = 0;
    for (int p = 0; p < PROBES; p++) begin
      trigger_cycle[p] = 0;
      last_odd_zero[p] = 1'b0;
      granted[p] = 0;
      loss[p] = 0;
      gen_count[p] = 0;
      for (int slot = 0; slot < 256; slot++) begin
        history_tag[p][slot] = '0;
        history_ok[p][slot] = 1'b0;
      end
      for (int c = 0; c < MAX_CYCLES; c++) begin
        events_at[p][c] = '0;
      end
    end
    for (int i = 0; i < 64; i++) begin
      for (int k = 0; k < 32; k++) begin
        profile[i][k] = '0;
      end
    end
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      command[i] = '0;
    end
    reset_bench_after_noc_reset();

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, command);
    if (command[0] == 0) begin
      fail({"no command list in ", path});
    end

    // both resets together at power-up, then apart
    repeat (10) @(posedge fabric_clk);
    #0.9;
    fabric_rst_n = 1'b1;
    repeat (3) @(posedge noc_clk);
    #(period_ns * 0.3);
    noc_rst_n = 1'b1;
    noc_released();

    // the histogram clears itself for 128 cycles after the reset, and buffer 0 fills
    released = cycle;
    repeat (4) @(posedge noc_clk);
    check_busy(0, released, released + 4, 32'h4, 32'hFFFFFFFF);
    while (cycle < released + 200) @(posedge noc_clk);
    check_busy(0, released, released + 4, 32'h4, 32'hFFFFFFFF);
    trace_ignore = 1'b0;
    run();
    $display("CHECK ahb_reset_ready: %0d fabric resets, %0d cycles in reset, %0d address phases kept, %0d misses",
             fabric_resets, reset_cycles, kept_phases, reset_misses);
    $display("CHECK ahb_idle_ready: %0d cycles without an access, %0d misses", idle_cycles, idle_misses);
    $display("CHECK ahb_first_access: %0d accesses after a reset, %0d not served", first_accesses, first_misses);
    $display("CHECK ahb_reset_refusal: %0d address phases refused in reset, %0d misses", refusals, refusal_misses);
    $display("CHECK ahb_error_cut: %0d ERROR responses cut by a fabric reset, %0d misses", cut_errors, cut_misses);
    $display("CHECK reset_timestamp: %0d first records of a probe after %0d noc resets, %0d misses", origin_checks,
             noc_resets, origin_misses);
    $display("CHECK probe_timestamps: %0d tap cycles with records of two or more probes, %0d of all eight, %0d misses",
             shared_cycles, all_probe_cycles, shared_misses);
    $display("CHECK reset_first_cycle: %0d counters read after flits at the end of a noc reset, %0d misses",
             first_cycle_reads, first_cycle_misses);
    $display("CHECK register_pipeline: %0d back-to-back sequences, %0d misses", pipelines, pipeline_misses);
    $display("CHECK reset_in_access: %0d noc resets judged in sweeps over an access, %0d misses", sweep_rows,
             sweep_misses);
    $display("CHECK hist_clear_binning: %0d responses around a CTRL write that starts counting and clears, %0d misses",
             clear_trials, clear_misses);
    $display("CHECK hist_clear_readout: %0d reads of HIST_READS and HIST_WRITES after %0d clears, %0d while the clear runs, %0d in the first three cycles after it, %0d later, %0d misses",
             readout_reads, readout_clears, readout_inside,
             readout_after_end[0][0] + readout_after_end[0][1] + readout_after_end[0][2] + readout_after_end[1][0]
             + readout_after_end[1][1] + readout_after_end[1][2], readout_later, readout_misses);
    if (errors != 0) begin
      fail($sformatf("%0d errors", errors));
    end
    $display("test %s: %0d noc cycles, %0d trace flits", test_name, cycle, flit_count);
    $display("BENCH PASS");
    $finish;
  end


endmodule
