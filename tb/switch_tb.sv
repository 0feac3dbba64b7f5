`timescale 1ns/1ps

module switch_tb;

  localparam int SESSIONS = 24;
  localparam int SHARED_SESSION = 12;
  localparam int PULSE_LIMIT_PS = 555;

  localparam logic [5:0] NODE = 6'h05;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;
  localparam logic [11:0] CLOCK_SELECT = 12'h001;
  localparam logic [11:0] CLOCK_STATUS = 12'h002;
  localparam logic [11:0] RATE_PAUSE = 12'h010;
  localparam logic [11:0] SESSION = 12'h100;
  localparam logic [11:0] SESSION_STATE = 12'h200;

  localparam logic [1:0] ACCEPT = 2'd0;
  localparam logic [1:0] NO_SESSION = 2'd3;
  localparam logic [3:0] EXPORT = 4'b0010;

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_MAC = 1;
  localparam int SOURCE_SYS = 2;

  // phase windows
  localparam int WINDOWS = 4;
  localparam int STEADY_MAC = 0;
  localparam int STEADY_SYS = 1;
  localparam int TO_MAC = 2;
  localparam int TO_SYS = 3;
  localparam int PHASE_BINS = 4096;
  localparam int PHASE_MARGIN_PS = 5;

`ifdef NETLIST
  // The routed tree delays every register clock by a few hundred ps, so the
  // link partners sample and drive late in the cycle, and the ring master in
  // the middle of its cycle.
  localparam realtime CORE_STEP = 0.6;
  localparam realtime RING_STEP = 5.0;
  localparam int PROBES = 3;
`else
  localparam realtime CORE_STEP = 0.05;
  localparam realtime RING_STEP = 0.05;
  localparam int PROBES = 1;
`endif

  // clocks
  logic mac_clk;
  logic sys_clk;
  logic ring_clk;
  logic scan_clk;
  bit   mac_running;
  bit   sys_running;
  bit   short_phase_pending;

  initial begin
    mac_clk = 0;
    mac_running = 1;
    #0.2;
    forever begin
      mac_clk = mac_running;
      if (short_phase_pending && mac_running) begin
        short_phase_pending = 0;
        #0.300;
      end else begin
        #0.556;
      end
      mac_clk = 0;
      #0.555;
    end
  end

  initial begin
    sys_clk = 0;
    sys_running = 1;
    #0.3;
    forever begin
      sys_clk = sys_running;
      #1.25;
      sys_clk = 0;
      #1.25;
    end
  end

  initial begin
    ring_clk = 0;
    #0.7;
    forever begin
      #5;
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      #5;
      scan_clk = ~scan_clk;
    end
  end

  // design
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         link_valid [3];
  logic [95:0]  link_data [3];
  logic         link0_ready;
  logic         link1_ready;
  logic         link2_ready;
  logic         link0_verdict_valid;
  logic         link1_verdict_valid;
  logic         link2_verdict_valid;
  logic [1:0]   link0_verdict;
  logic [1:0]   link1_verdict;
  logic [1:0]   link2_verdict;
  logic         rel_tvalid;
  logic         rel_tready;
  logic [127:0] rel_tdata;
  logic [15:0]  rel_tkeep;
  logic         rel_tlast;
  logic [5:0]   rel_tid;
  logic         bm_valid;
  logic [63:0]  bm_data;
  logic [5:0]   bm_session;
  logic [11:0]  bm_ssn;
  logic         bm_last;
  logic         rate_busy;
  logic         rate_high;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  murten_rob dut (
    .mac_clk            (mac_clk),
    .sys_clk            (sys_clk),
    .ring_clk           (ring_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (),
    .link0_valid        (link_valid[0]),
    .link0_data         (link_data[0]),
    .link0_ready        (link0_ready),
    .link0_verdict_valid(link0_verdict_valid),
    .link0_verdict      (link0_verdict),
    .link1_valid        (link_valid[1]),
    .link1_data         (link_data[1]),
    .link1_ready        (link1_ready),
    .link1_verdict_valid(link1_verdict_valid),
    .link1_verdict      (link1_verdict),
    .link2_valid        (link_valid[2]),
    .link2_data         (link_data[2]),
    .link2_ready        (link2_ready),
    .link2_verdict_valid(link2_verdict_valid),
    .link2_verdict      (link2_verdict),
    .rel_tvalid         (rel_tvalid),
    .rel_tready         (rel_tready),
    .rel_tdata          (rel_tdata),
    .rel_tkeep          (rel_tkeep),
    .rel_tlast          (rel_tlast),
    .rel_tid            (rel_tid),
    .bm_valid           (bm_valid),
    .bm_data            (bm_data),
    .bm_session         (bm_session),
    .bm_ssn             (bm_ssn),
    .bm_last            (bm_last),
    .rate_busy          (rate_busy),
    .rate_high          (rate_high),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data)
  );

  // the clock mux output is watched directly, which only this script does
  logic core_clk;
`ifdef NETLIST
  assign core_clk = `CORE_MUX_OUT;
`else
  assign core_clk = dut.u_clock_control.u_core_mux.core_clk;
`endif

  // run state
  string  fault;
  bit     fault_done;
  int     errors;
  longint cycle;
  longint ring_cycle;
  bit     finished;
  int unsigned random_state;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int per_thousand);
    return (random32() % 1000) < per_thousand;
  endfunction

  // pulse widths at the mux output
  realtime last_edge_time;
  logic    last_edge_value;
  int      phase_ps;
  int      min_high_ps;
  int      min_low_ps;
  int      short_pulses;
  longint  core_edges;

  initial begin
    last_edge_value = 1'bx;
    min_high_ps = 1 << 30;
    min_low_ps = 1 << 30;
  end

  always @(core_clk) begin
    if (core_clk !== 1'b0 && core_clk !== 1'b1) begin
      if (last_edge_value === 1'b0 || last_edge_value === 1'b1) fail("core_clk went unknown");
    end else if (last_edge_value === 1'b0 || last_edge_value === 1'b1) begin
      phase_ps = $rtoi(($realtime - last_edge_time) * 1000.0 + 0.5);
      if (core_clk) begin
        if (phase_ps < min_low_ps) min_low_ps = phase_ps;
      end else begin
        if (phase_ps < min_high_ps) min_high_ps = phase_ps;
      end
      if (phase_ps < PULSE_LIMIT_PS) begin
        short_pulses++;
`ifndef NETLIST
        fail($sformatf("core_clk %s phase of %0d ps ending here, below %0d ps", core_clk ? "low" : "high", phase_ps,
                       PULSE_LIMIT_PS));
`endif
      end
    end
    if (core_clk === 1'b1) core_edges++;
    last_edge_value = core_clk;
    last_edge_time = $realtime;
  end

  // Phases by window at each probe. On the netlist, a switch is judged
  // against the same path's phases without a switch, which include the duty
  // cycle distortion of the mux and the tree.
  int      window;
  realtime probe_edge_time [PROBES];
  logic    probe_value [PROBES];
  int      window_min [PROBES][WINDOWS][2];
  int      window_count [PROBES][WINDOWS][2];
  int      phase_histogram [PROBES * WINDOWS * 2][PHASE_BINS];

  initial begin
    window = TO_MAC;
    for (int p = 0; p < PROBES; p++) begin
      probe_value[p] = 1'bx;
      for (int w = 0; w < WINDOWS; w++) begin
        window_min[p][w][0] = 1 << 30;
        window_min[p][w][1] = 1 << 30;
      end
    end
  end

  task automatic take_probe_edge(input int probe, input logic value);
    int phase;
    int low;
    if ((value === 1'b0 || value === 1'b1) && (probe_value[probe] === 1'b0 || probe_value[probe] === 1'b1) &&
        value !== probe_value[probe]) begin
      phase = $rtoi(($realtime - probe_edge_time[probe]) * 1000.0 + 0.5);
      low = value ? 1 : 0;
      window_count[probe][window][low]++;
      if (phase < window_min[probe][window][low]) window_min[probe][window][low] = phase;
      if (phase < PHASE_BINS) phase_histogram[(probe * WINDOWS + window) * 2 + low][phase]++;
    end
    if (value !== probe_value[probe]) probe_edge_time[probe] = $realtime;
    probe_value[probe] = value;
  endtask

  function automatic int usual_phase(input int probe, input int w, input int low);
    int row;
    int best;
    row = (probe * WINDOWS + w) * 2 + low;
    best = 0;
    for (int phase = 1; phase < PHASE_BINS; phase++)
      if (phase_histogram[row][phase] > phase_histogram[row][best]) best = phase;
    return best;
  endfunction

  function automatic string probe_name(input int probe);
    case (probe)
      0: return "mux";
      1: return "flop";
      default: return "gated_flop";
    endcase
  endfunction

  function automatic string window_name(input int w);
    case (w)
      STEADY_MAC: return "steady_mac";
      STEADY_SYS: return "steady_sys";
      TO_MAC: return "to_mac";
      default: return "to_sys";
    endcase
  endfunction

  always @(core_clk) take_probe_edge(0, core_clk);
`ifdef NETLIST
  always @(`FLOP_CLOCK) take_probe_edge(1, `FLOP_CLOCK);
  always @(`GATED_FLOP_CLOCK) take_probe_edge(2, `GATED_FLOP_CLOCK);
`endif

  // which source gave each rising edge of core_clk
  realtime mac_rise_time;
  realtime sys_rise_time;
  realtime core_rise_time;

  int      core_rise_source;

  always @(posedge mac_clk) mac_rise_time = $realtime;
  always @(posedge sys_clk) sys_rise_time = $realtime;


  // link partners
  bit          traffic_on [3];
  int          offer;
  bit          backpressure;
  bit          pin_full [3];
  int          pin_session [3];
  logic [11:0] pin_sn [3];
  logic [1:0]  pin_code [3];
  bit          second_full [3];
  int          second_session [3];
  logic [11:0] second_sn [3];
  bit          ready_seen [3];

  int          fly_session [3][64];
  logic [11:0] fly_sn [3][64];
  logic [1:0]  fly_code [3][64];
  int          fly_first [3];
  int          fly_count [3];

  logic [15:0] session_key [SESSIONS];
  logic [11:0] next_sn [SESSIONS];
  logic [11:0] release_sn [SESSIONS];
  logic [63:0] sent_descriptor [SESSIONS * 4096];
  bit [1:0]    sn_state [SESSIONS * 4096];
  bit          expected [SESSIONS * 4096];
  bit          export_waiting [SESSIONS];
  logic [11:0] export_sn [SESSIONS];
  int          handle_count;
  longint      transfers;
  longint      transfers_low;
  longint      released;
  int          exports_seen;
  int          pairs_sent;

  // release and bitmap ports
  int          tready_low_left;
  bit          tready_hold_low;
  bit          beat_held;
  logic [127:0] held_data;
  logic [15:0] held_keep;
  logic        held_last;
  logic [5:0]  held_id;
  bit          run_open;
  int          run_session;
  bit          bitmap_open;
  int          bitmap_beats;
  int          bitmap_session;
  logic [11:0] bitmap_ssn;

  // rate tracking
  bit          busy_seen;
  bit          high_seen;
  bit          busy_before;
  bit          high_before;
  bit          target_low;
  int          new_edges;
  int          busy_cycles;
  int          switches_done;
  int          rate_pause;
  bit          in_core_reset;
  bit          monitor_on;
  bit          current_low;
  int          switches_stuck;
  longint      reset_cycle;
  longint      reset_edges_sys;
  longint      reset_edges_other;

  function automatic logic [15:0] key_of(input int s);
    return 16'h2000 + 16'(s * 131);
  endfunction

  function automatic int slot(input int s, input logic [11:0] sn);
    return s * 4096 + int'(sn);
  endfunction

  function automatic logic [95:0] word_data(input int s, input logic [11:0] sn, input logic [3:0] flags, input int l);
    logic [63:0] descriptor;
    handle_count++;
    descriptor = {8'(s), sn, 20'(handle_count), 16'(random32()), 6'd0, 2'(l)};
    sent_descriptor[slot(s, sn)] = descriptor;
    return {flags, session_key[s], sn, descriptor};
  endfunction

  function automatic logic [11:0] take_sn(input int s);
    logic [11:0] sn;
    sn = next_sn[s];
    next_sn[s] = next_sn[s] + 12'd1;
    sn_state[slot(s, sn)] = 1;
    expected[slot(s, sn)] = 1;
    if (fault == "drop_descriptor" && handle_count >= 150 && !fault_done) begin
      expected[slot(s, sn)] = 0;
      fault_done = 1;
    end
    return sn;
  endfunction

  task automatic place(input int l, input int s, input logic [11:0] sn, input logic [1:0] code);
    logic [3:0] flags;
    flags = 4'd0;
    if (code == ACCEPT && !export_waiting[s] && chance(15)) begin
      flags = EXPORT;
      export_waiting[s] = 1;
      export_sn[s] = sn;
    end
    if (chance(60)) flags[3:2] = 2'(random32());
    pin_full[l] = 1;
    pin_session[l] = s;
    pin_sn[l] = sn;
    pin_code[l] = code;
    link_data[l] = word_data(s, sn, flags, l);
  endtask

  // each link serves its own sessions 0 to 11 by s mod 3, and links 0 and 1
  // share session 12 through swapped pairs
  task automatic refill(input int l);
    int s;
    logic [11:0] sn;
    if (pin_full[l]) return;
    if (second_full[l]) begin
      second_full[l] = 0;
      place(l, second_session[l], second_sn[l], ACCEPT);
      return;
    end
    if (!traffic_on[l] || !chance(offer)) return;
    s = l + 3 * int'(random32() % 4);
    if (chance(60)) begin
      sn = take_sn(s);
      second_full[l] = 1;
      second_session[l] = s;
      second_sn[l] = sn;
      place(l, s, take_sn(s), ACCEPT);
      pairs_sent++;
      return;
    end
    place(l, s, take_sn(s), ACCEPT);
  endtask

  task automatic refill_shared();
    logic [11:0] sn;
    if (pin_full[0] || pin_full[1] || second_full[0] || second_full[1]) return;
    if (!traffic_on[0] || !traffic_on[1] || !chance(offer / 25)) return;
    sn = take_sn(SHARED_SESSION);
    place(1, SHARED_SESSION, sn, ACCEPT);
    place(0, SHARED_SESSION, take_sn(SHARED_SESSION), ACCEPT);
    pairs_sent++;
  endtask

  task automatic drive_links();
    int tail;
    refill_shared();
    for (int l = 0; l < 3; l++) begin
      refill(l);
      link_valid[l] = pin_full[l];
      if (pin_full[l] && ready_seen[l]) begin
        tail = (fly_first[l] + fly_count[l]) % 64;
        fly_session[l][tail] = pin_session[l];
        fly_sn[l][tail] = pin_sn[l];
        fly_code[l][tail] = pin_code[l];
        fly_count[l]++;
        if (pin_code[l] == ACCEPT) sn_state[slot(pin_session[l], pin_sn[l])] = 2;
        pin_full[l] = 0;
        transfers++;
        if (!high_seen) transfers_low++;
      end
    end
  endtask

  task automatic take_verdicts();
    logic       valid [3];
    logic [1:0] code [3];
    valid[0] = link0_verdict_valid;
    valid[1] = link1_verdict_valid;
    valid[2] = link2_verdict_valid;
    code[0] = link0_verdict;
    code[1] = link1_verdict;
    code[2] = link2_verdict;
    for (int l = 0; l < 3; l++) begin
      if (valid[l] === 1'b0) continue;
      if (valid[l] !== 1'b1) begin
        fail($sformatf("link%0d_verdict_valid is unknown", l));
        continue;
      end
      if (busy_seen) fail($sformatf("link %0d verdict while rate_busy is high", l));
      if (fly_count[l] == 0) begin
        fail($sformatf("link %0d verdict with no transferred word waiting for one", l));
        continue;
      end
      if (code[l] !== fly_code[l][fly_first[l]])
        fail($sformatf("link %0d verdict %0d for session %0d sn %0d, expected %0d", l, code[l], fly_session[l][fly_first[l]],
                       fly_sn[l][fly_first[l]], fly_code[l][fly_first[l]]));
      fly_first[l] = (fly_first[l] + 1) % 64;
      fly_count[l]--;
    end
  endtask

  task automatic take_descriptor(input logic [63:0] descriptor);
    int          s;
    logic [11:0] sn;
    logic [11:0] want;
    s = int'(descriptor[63:56]);
    sn = descriptor[55:44];
    if (s >= SESSIONS || s != int'(rel_tid)) begin
      fail($sformatf("descriptor %h released under rel_tid %0d", descriptor, rel_tid));
      return;
    end
    want = release_sn[s];
    while (want != next_sn[s] && !expected[slot(s, want)]) want = want + 12'd1;
    if (sn != want || sent_descriptor[slot(s, sn)] !== descriptor) begin
      if (sn_state[slot(s, sn)] == 3)
        fail($sformatf("session %0d sn %0d released a second time", s, sn));
      else
        fail($sformatf("session %0d released sn %0d, expected sn %0d next", s, sn, want));
      return;
    end
    if (sn_state[slot(s, sn)] != 2) fail($sformatf("session %0d sn %0d released before it was transferred", s, sn));
    sn_state[slot(s, sn)] = 3;
    release_sn[s] = sn + 12'd1;
    released++;
  endtask

  task automatic take_release(output bit tready);
    if (beat_held && (rel_tvalid !== 1'b1 || rel_tdata !== held_data || rel_tkeep !== held_keep || rel_tlast !== held_last ||
                      rel_tid !== held_id))
      fail("release beat dropped or changed before rel_tready");
    tready = 1;
    if (tready_hold_low) begin
      tready = 0;
    end else if (tready_low_left > 0) begin
      tready_low_left--;
      tready = 0;
    end else if (backpressure && chance(40)) begin
      tready_low_left = int'(random32() % 6);
      tready = 0;
    end
    if (rel_tvalid !== 1'b1) begin
      if (rel_tvalid !== 1'b0) fail("rel_tvalid is unknown");
      beat_held = 0;
      return;
    end
    if (busy_seen) fail("release beat valid while rate_busy is high");
    beat_held = !tready;
    held_data = rel_tdata;
    held_keep = rel_tkeep;
    held_last = rel_tlast;
    held_id = rel_tid;
    if (!tready) return;
    if (rel_tkeep != 16'h00FF && rel_tkeep != 16'hFFFF) fail($sformatf("release beat with rel_tkeep %h", rel_tkeep));
    if (rel_tkeep == 16'h00FF && rel_tdata[127:64] != 64'd0) fail("single-descriptor beat with nonzero upper half");
    if (run_open && int'(rel_tid) != run_session) fail($sformatf("run of session %0d interleaves session %0d", rel_tid, run_session));
    run_open = !rel_tlast;
    run_session = int'(rel_tid);
    take_descriptor(rel_tdata[63:0]);
    if (rel_tkeep == 16'hFFFF) take_descriptor(rel_tdata[127:64]);
  endtask

  task automatic take_bitmap();
    int          s;
    logic [11:0] sn;
    if (bm_valid !== 1'b1) begin
      if (bm_valid !== 1'b0) fail("bm_valid is unknown");
      if (bitmap_open) fail($sformatf("export of session %0d stopped after %0d beats", bitmap_session, bitmap_beats));
      bitmap_open = 0;
      return;
    end
    if (busy_seen) fail("bitmap beat while rate_busy is high");
    if (!bitmap_open) begin
      bitmap_open = 1;
      bitmap_beats = 0;
      bitmap_session = int'(bm_session);
      bitmap_ssn = bm_ssn;
      if (bitmap_session >= SESSIONS || !export_waiting[bitmap_session])
        fail($sformatf("export of session %0d that was not requested", bm_session));
    end else if (int'(bm_session) != bitmap_session || bm_ssn != bitmap_ssn) begin
      fail("bm_session or bm_ssn changed within an export");
    end
    if (bm_last !== (bitmap_beats == 15)) fail($sformatf("bm_last is %b on beat %0d", bm_last, bitmap_beats));
    s = bitmap_session;
    if (s < SESSIONS) begin
      for (int i = 0; i < 64; i++) begin
        sn = bitmap_ssn + 12'(64 * bitmap_beats + i);
        if (bm_data[i] && sn_state[slot(s, sn)] < 2)
          fail($sformatf("export of session %0d shows sn %0d, which was never transferred", s, sn));
        if (!bm_data[i] && sn == export_sn[s])
          fail($sformatf("export of session %0d misses its own request's sn %0d", s, sn));
      end
    end
    bitmap_beats++;
    if (bitmap_beats == 16) begin
      bitmap_open = 0;
      exports_seen++;
      if (s < SESSIONS) export_waiting[s] = 0;
    end
  endtask

  // On the netlist the mux output lags its inputs, so the source of a rising
  // edge is the mux input that is high when the output rises.
  task automatic take_core_rise();
    core_rise_time = $realtime;
`ifdef NETLIST
    if (`CORE_MUX_MAC === 1'b1 && `CORE_MUX_SYS !== 1'b1) core_rise_source = SOURCE_MAC;
    else if (`CORE_MUX_SYS === 1'b1 && `CORE_MUX_MAC !== 1'b1) core_rise_source = SOURCE_SYS;
    else core_rise_source = SOURCE_NONE;
`else
    // coincident mac_clk and sys_clk edges cannot tell the source apart
    if (core_rise_time == mac_rise_time && core_rise_time == sys_rise_time)
      core_rise_source = high_seen ? SOURCE_MAC : SOURCE_SYS;
    else if (core_rise_time == mac_rise_time) core_rise_source = SOURCE_MAC;
    else if (core_rise_time == sys_rise_time) core_rise_source = SOURCE_SYS;
    else core_rise_source = SOURCE_NONE;
`endif
  endtask

  task automatic track_rate();
    int source;
    source = core_rise_source;

    if (in_core_reset) begin
      if (source == SOURCE_SYS) reset_edges_sys++;
      else reset_edges_other++;
      return;
    end
    if (!monitor_on) return;

    if (rate_busy !== 1'b0 && rate_busy !== 1'b1) fail("rate_busy is unknown");
    if (rate_high !== 1'b0 && rate_high !== 1'b1) fail("rate_high is unknown");
    if (source == SOURCE_NONE) fail("core_clk rose with neither mac_clk nor sys_clk");

    // outside a switch, rate_high names the running source
    if (!busy_seen && !busy_before && source != (high_seen ? SOURCE_MAC : SOURCE_SYS))
      fail($sformatf("core_clk runs from %s while rate_high is %b", source == SOURCE_MAC ? "mac_clk" : "sys_clk", high_seen));
    if (high_seen != high_before && !(busy_before && !busy_seen))
      fail("rate_high changed outside the edge at which rate_busy falls");
    if (!high_seen && (ready_seen[1] || ready_seen[2])) fail("link 1 or 2 ready is high while rate_high is low");
    if (busy_seen && (ready_seen[0] || ready_seen[1] || ready_seen[2])) fail("a link ready is high while rate_busy is high");

    if (busy_seen && !busy_before) begin
      new_edges = 0;
      busy_cycles = 0;
    end
    if (busy_seen) begin
      busy_cycles++;
      if (source == (target_low ? SOURCE_SYS : SOURCE_MAC) && busy_cycles > 1) new_edges++;
    end
    if (!busy_seen && busy_before) begin
      switches_done++;
      window = high_seen ? STEADY_MAC : STEADY_SYS;
      $display("NOTE %0.3f ns: rate_busy fell after %0d cycles, %0d of them on the new clock, rate_high %b", $realtime,
               busy_cycles, new_edges, high_seen);
      if (new_edges < rate_pause)
        fail($sformatf("rate_busy held for %0d cycles of the new clock, fewer than RATE_PAUSE %0d", new_edges, rate_pause));
      if (high_seen == target_low) fail($sformatf("rate_high is %b after a switch to %s", high_seen, target_low ? "sys_clk" : "mac_clk"));
    end
  endtask

  task automatic core_step();
    bit tready;
    cycle++;
    ready_seen[0] = link0_ready === 1'b1;
    ready_seen[1] = link1_ready === 1'b1;
    ready_seen[2] = link2_ready === 1'b1;
    busy_seen = rate_busy === 1'b1;
    high_seen = rate_high === 1'b1;
    track_rate();

    if (in_core_reset) begin
      if (cycle >= reset_cycle + 2 &&
          (link0_ready !== 1'b0 || link1_ready !== 1'b0 || link2_ready !== 1'b0 || link0_verdict_valid !== 1'b0 ||
           link1_verdict_valid !== 1'b0 || link2_verdict_valid !== 1'b0 || rel_tvalid !== 1'b0 || bm_valid !== 1'b0))
        fail("a ready or valid output is not low during the core reset");
      rel_tready = 1;
      drive_links();
    end else begin
      take_verdicts();
      take_release(tready);
      rel_tready = tready;
      take_bitmap();
      drive_links();
    end
    busy_before = busy_seen;
    high_before = high_seen;
  endtask

  event core_stepped;

  always @(posedge core_clk) begin
    take_core_rise();
    #CORE_STEP;
    if (!finished) core_step();
    ->core_stepped;
  end

  // ring master
  logic [31:0] send_word [2];
  int          send_count;
  int          send_index;
  longint      data_sent_at;
  bit          ring_partial;
  logic [31:0] ring_header;
  bit          answer_waiting;
  bit          answered;
  logic [9:0]  ring_tag;
  logic [11:0] ring_address;
  logic [31:0] answer_header;
  logic [31:0] answer_data;
  event        ring_stepped;

  task automatic ring_step();
    ring_cycle++;
    if (ring_rst_n !== 1'b1) begin
      ring_partial = 0;
      ring_in_valid = 0;
      return;
    end
    if (ring_out_valid === 1'b1) begin
      if (!ring_partial) begin
        ring_partial = 1;
        ring_header = ring_out_data;
      end else begin
        ring_partial = 0;
        if (answer_waiting && ring_header[31:30] == 2'd3 && ring_header[29:24] == NODE && ring_header[21:12] == ring_tag &&
            ring_header[11:0] == ring_address) begin
          answered = 1;
          answer_waiting = 0;
          answer_header = ring_header;
          answer_data = ring_out_data;
        end else begin
          fail($sformatf("unexpected ring packet %h %h", ring_header, ring_out_data));
        end
      end
    end else if (ring_partial) begin
      fail($sformatf("ring packet %h without its data word", ring_header));
      ring_partial = 0;
    end else if (ring_out_valid !== 1'b0 && ring_rst_n === 1'b1 && ring_cycle > 8) begin
      fail("ring_out_valid is unknown");
    end
    if (send_index < send_count) begin
      ring_in_valid = 1;
      ring_in_data = send_word[send_index];
      send_index++;
      if (send_index == 2) data_sent_at = ring_cycle;
    end else begin
      ring_in_valid = 0;
      ring_in_data = random32();
    end
  endtask

  always @(posedge ring_clk) begin
    #RING_STEP;
    ring_step();
    ->ring_stepped;
  end

  task automatic ring_access(input logic [1:0] kind, input logic [11:0] address, input logic [31:0] value,
                             output logic [1:0] status, output logic [31:0] data);
    ring_tag = ring_tag + 10'd1;
    ring_address = address;
    answered = 0;
    answer_waiting = 1;
    send_word[0] = {kind, NODE, 2'b00, ring_tag, address};
    send_word[1] = value;
    send_index = 0;
    send_count = 2;
    while (send_index < 2) @(ring_stepped);
    while (!answered && ring_cycle <= data_sent_at + 64) @(ring_stepped);
    status = 2'd3;
    data = 32'd0;
    if (answered) begin
      status = answer_header[23:22];
      data = answer_data;
    end else begin
      answer_waiting = 0;
      fail($sformatf("no ring response to the request for %h within 64 ring cycles", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [1:0]  status;
    logic [31:0] data;
    ring_access(WRITE, address, value, status, data);
    if (status != 2'd0) fail($sformatf("write of %h to %h gave status %0d", value, address, status));
    else if (data != value) fail($sformatf("write response to %h carries %h, not %h", address, data, value));
    if (address == RATE_PAUSE && status == 2'd0) rate_pause = int'(value[15:0]);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask,
                                 input logic [1:0] want_status);
    logic [1:0]  status;
    logic [31:0] data;
    ring_access(READ, address, 32'd0, status, data);
    if (status != want_status) fail($sformatf("read of %h gave status %0d, expected %0d", address, status, want_status));
    else if (status == 2'd0 && (data & mask) != (want & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, want, mask));
  endtask

  task automatic open_session(input int s);
    session_key[s] = key_of(s);
    release_sn[s] = next_sn[s];
    export_waiting[s] = 0;
    write_register(SESSION + 12'(s), {1'b1, 3'd0, next_sn[s], session_key[s]});
  endtask

  // sequencing helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(core_stepped);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(ring_stepped);
  endtask

  function automatic bit links_idle();
    for (int l = 0; l < 3; l++)
      if (pin_full[l] || second_full[l] || fly_count[l] != 0) return 0;
    return 1;
  endfunction

  function automatic bit all_released();
    logic [11:0] want;
    for (int s = 0; s <= SHARED_SESSION; s++) begin
      want = release_sn[s];
      while (want != next_sn[s] && !expected[slot(s, want)]) want = want + 12'd1;
      if (want != next_sn[s]) return 0;
    end
    return 1;
  endfunction

  function automatic bit exports_idle();
    if (bitmap_open) return 0;
    for (int s = 0; s < SESSIONS; s++)
      if (export_waiting[s]) return 0;
    return 1;
  endfunction

  task automatic set_traffic(input bit link0, input bit link1, input bit link2);
    traffic_on[0] = link0;
    traffic_on[1] = link1;
    traffic_on[2] = link2;
  endtask

  task automatic drain(input string what);
    int waited;
    set_traffic(0, 0, 0);
    waited = 0;
    while (!(links_idle() && all_released() && exports_idle()) && waited < 1000) begin
      #10;
      waited++;
    end
    if (!links_idle()) fail($sformatf("%s: words still waiting to transfer or for a verdict", what));
    if (!all_released()) fail($sformatf("%s: accepted descriptors never released", what));
    if (!exports_idle()) fail($sformatf("%s: a requested export never came", what));
  endtask

  task automatic wait_switch(input int done_count, input int limit_ns);
    int waited;
    waited = 0;
    while (switches_done == done_count && waited < limit_ns) begin
      #1;
      waited++;
    end
    if (switches_done == done_count) fail($sformatf("rate_busy did not fall within %0d ns of the CLOCK_SELECT response", limit_ns));
  endtask

  // a switch whose drain never ends leaves the node waiting for the grant;
  // a ring reset withdraws the request, so the rest of the run can go on
  task automatic recover_switch();
    int waited;
    ring_rst_n = 0;
    wait_ring(3);
    ring_rst_n = 1;
    wait_ring(6);
    waited = 0;
    while (!ready_seen[0] && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (rate_busy !== 1'b0 || !ready_seen[0]) fail("the core did not leave the pause after the ring reset that withdrew the switch");
    expect_register(CLOCK_SELECT, {31'd0, current_low}, 32'h1, 2'd0);
    window = current_low ? STEADY_SYS : STEADY_MAC;
  endtask

  task automatic write_select(input bit low, input bit settle, output bit stuck);
    int          done_count;
    logic [1:0]  status;
    logic [31:0] data;
    $display("NOTE %0.3f ns: switch to %s, %0d words waiting for a verdict", $realtime, low ? "sys_clk" : "mac_clk",
             fly_count[0] + fly_count[1] + fly_count[2]);
    done_count = switches_done;
    target_low = low;
    window = low ? TO_SYS : TO_MAC;
    // mac_clk runs on through the drain, so this short phase comes while the
    // switch is under way
    if (fault == "short_phase" && low && !fault_done) begin
      short_phase_pending = 1;
      fault_done = 1;
    end
    stuck = 0;
    ring_access(WRITE, CLOCK_SELECT, {31'd0, low}, status, data);
    if (!answered) begin
      fail($sformatf("switch to %s stuck before rate_busy rose: rate_busy %b, link ready %b%b%b, rel_tvalid %b, %0d words without a verdict",
                     low ? "sys_clk" : "mac_clk", rate_busy, link0_ready, link1_ready, link2_ready, rel_tvalid,
                     fly_count[0] + fly_count[1] + fly_count[2]));
      switches_stuck++;
      stuck = 1;
      recover_switch();
      return;
    end
    if (status != 2'd0) fail($sformatf("CLOCK_SELECT write gave status %0d", status));
    if (!settle) return;
    wait_switch(done_count, 5000);
    if (switches_done != done_count) current_low = low;
  endtask

  // a switch that gets stuck under traffic is repeated with the links quiet,
  // so that the later steps still run from the intended rate
  task automatic switch_rate(input bit low, input bit settle = 1);
    bit stuck;
    bit traffic [3];
    write_select(low, settle, stuck);
    if (!stuck) return;
    for (int l = 0; l < 3; l++) traffic[l] = traffic_on[l];
    drain("before a repeated switch");
    write_select(low, settle, stuck);
    for (int l = 0; l < 3; l++) traffic_on[l] = traffic[l];
  endtask

  task automatic power_up();
    core_rst_n = 0;
    ring_rst_n = 0;
    #40;
    core_rst_n = 1;
    ring_rst_n = 1;
    wait_ring(4);
    wait_cycles(40);
    monitor_on = 1;
    window = STEADY_MAC;
    if (!ready_seen[0] || !ready_seen[1] || !ready_seen[2]) fail("a link ready is low after power-up");
    if (!high_seen || busy_seen) fail("power-up left rate_high low or rate_busy high");
  endtask

  // scenario
  initial begin
    longint mark;
    longint edge_mark;
    int     rise;

    fault = "";
    void'($value$plusargs("fault=%s", fault));
    random_state = 32'h1234_5678;
    ring_tag = 10'd0;
    rate_pause = 64;
    ring_in_valid = 0;
    ring_in_data = 0;
    rel_tready = 1;
    reset_cycle = -1;
    offer = 300;
    for (int l = 0; l < 3; l++) begin
      link_valid[l] = 0;
      link_data[l] = 0;
    end
    for (int s = 0; s < SESSIONS; s++) next_sn[s] = 12'(s * 347 + 4000);

    fork
      begin
        #400000;
        fail("watchdog: the run is still going after 400 us");
        finished = 1;
      end
    join_none

    power_up();
    expect_register(CLOCK_STATUS, 32'h1, 32'h1F, 2'd0);
    for (int s = 0; s <= SHARED_SESSION; s++) open_session(s);

    // high to low and back, every link offering a word in 30% of cycles
    set_traffic(1, 1, 1);
    wait_cycles(150);
    if (fault == "short_phase_steady") short_phase_pending = 1;
    wait_cycles(50);
    switch_rate(1);
    expect_register(CLOCK_STATUS, 32'h2, 32'h1F, 2'd0);
    mark = transfers_low;
    wait_cycles(150);
    if (transfers_low == mark) fail("no transfer on link 0 in low rate");
    switch_rate(0);
    expect_register(CLOCK_STATUS, 32'h1, 32'h1F, 2'd0);
    wait_cycles(150);

    // a short pause, with a release beat held at the switch
    write_register(RATE_PAUSE, 32'd6);
    tready_hold_low = 1;
    wait_cycles(20);
    fork
      switch_rate(1);
      begin
        wait_cycles(30);
        tready_hold_low = 0;
      end
    join
    wait_cycles(100);
    if (current_low) switch_rate(0);
    wait_cycles(100);
    write_register(RATE_PAUSE, 32'd64);

    // full load on every link with release backpressure
    offer = 1000;
    backpressure = 1;
    wait_cycles(150);
    switch_rate(1);
    wait_cycles(100);
    if (current_low) switch_rate(0);
    offer = 300;
    backpressure = 0;
    wait_cycles(100);

    // a switch to a stopped PLL and back, with traffic waiting
    sys_running = 0;
    #20;
    switch_rate(1, 0);
    wait_ring(20);
    edge_mark = core_edges;
    #300;
    if (core_edges != edge_mark) fail("core_clk still runs after a switch to the stopped sys_clk");
    expect_register(CLOCK_STATUS, 32'h8, 32'h1F, 2'd0);
    if (rate_busy !== 1'b1) fail("rate_busy is not high while the selected PLL is stopped");
    mark = switches_done;
    target_low = 0;
    window = TO_MAC;
    write_register(CLOCK_SELECT, 32'd0);
    wait_switch(int'(mark), 5000);
    expect_register(CLOCK_STATUS, 32'h1, 32'h1F, 2'd0);
    mark = transfers;
    wait_cycles(150);
    if (transfers == mark) fail("traffic did not resume after the switch back to mac_clk");
    sys_running = 1;
    wait_cycles(50);

    // core reset in low rate with mac_clk stopped
    drain("before the core reset");
    set_traffic(1, 0, 0);
    wait_cycles(50);
    switch_rate(1);
    wait_cycles(50);
    mac_running = 0;
    wait_cycles(50);
    drain("before the core reset in low rate");
    core_rst_n = 0;
    reset_cycle = cycle;
    in_core_reset = 1;
    reset_edges_sys = 0;
    reset_edges_other = 0;
    wait_cycles(3);
    place(0, 0, next_sn[0], NO_SESSION);
    expect_register(CLOCK_STATUS, 32'h12, 32'h1F, 2'd0);
    expect_register(RATE_PAUSE, 32'd0, 32'd0, 2'd1);
    core_rst_n = 1;
    if (reset_edges_sys < 8 || reset_edges_other > 0)
      fail($sformatf("core_clk gave %0d sys_clk edges and %0d others during the core reset", reset_edges_sys,
                     reset_edges_other));
    wait_cycles(2);
    in_core_reset = 0;
    rate_pause = 64;
    rise = 0;
    while (!ready_seen[0] && rise < 50) begin
      wait_cycles(1);
      rise++;
    end
    $display("NOTE link 0 ready rose %0d cycles after core_rst_n", rise + 2);
    if (!ready_seen[0]) fail("link 0 ready stayed low after the core reset in low rate");
    if (high_seen || busy_seen) fail("rate_high or rate_busy is high after the core reset in low rate");
    drain("after the core reset");
    expect_register(CLOCK_STATUS, 32'h2, 32'h1F, 2'd0);
    expect_register(RATE_PAUSE, 32'd64, 32'hFFFF, 2'd0);
    expect_register(SESSION_STATE, 32'h0, 32'h8000_0000, 2'd0);
    for (int s = 0; s <= SHARED_SESSION; s++) open_session(s);
    set_traffic(1, 0, 0);
    wait_cycles(150);
    mac_running = 1;
    #50;
    set_traffic(1, 1, 1);
    switch_rate(0);
    wait_cycles(200);
    drain("at the end");
    finished = 1;
  end

  // summary
  initial begin
    wait (finished);
    $display("NOTE transfers %0d (%0d in low rate), descriptors released %0d, swapped pairs %0d, exports %0d",
             transfers, transfers_low, released, pairs_sent, exports_seen);
    $display("NOTE rate switches completed %0d, core_clk shortest high phase %0d ps, shortest low phase %0d ps, %0d phases below %0d ps",
             switches_done, min_high_ps, min_low_ps, short_pulses, PULSE_LIMIT_PS);
    $display("NOTE rate switches stuck under traffic and repeated with the links quiet %0d", switches_stuck);
    $display("FIGURE min_core_clk_pulse_ps %0d", min_high_ps < min_low_ps ? min_high_ps : min_low_ps);
    for (int p = 0; p < PROBES; p++)
      for (int w = 0; w < WINDOWS; w++)
        if (window_count[p][w][0] == 0 || window_count[p][w][1] == 0)
          $display("FIGURE phase_ps probe=%s window=%s high=none low=none phases=%0d", probe_name(p), window_name(w),
                   window_count[p][w][0] + window_count[p][w][1]);
        else
          $display("FIGURE phase_ps probe=%s window=%s high=%0d low=%0d usual_high=%0d usual_low=%0d phases=%0d", probe_name(p),
                   window_name(w), window_min[p][w][0], window_min[p][w][1], usual_phase(p, w, 0), usual_phase(p, w, 1),
                   window_count[p][w][0] + window_count[p][w][1]);
    // A switch is judged against the same path without a switch: at each
    // probe, no phase while a switch is under way may be shorter than the
    // shortest phase of the same level with mac_clk steady, less
    // PHASE_MARGIN_PS for the mux's two input pins. With either clock steady,
    // no phase at the mux or at the ungated register may be shorter than the
    // usual phase of that window less the same margin; the gated register's
    // steady windows hold the gate's own pauses and are not judged. A window
    // without phases cannot be judged and fails.
    for (int p = 0; p < PROBES; p++)
      for (int w = 0; w < WINDOWS; w++)
        for (int low = 0; low < 2; low++) begin
          int limit;
          string reference;
          if (w == TO_MAC || w == TO_SYS) begin
            limit = window_min[p][STEADY_MAC][low] - PHASE_MARGIN_PS;
            reference = "the shortest with mac_clk steady";
          end else begin
            limit = usual_phase(p, w, low) - PHASE_MARGIN_PS;
            reference = "the usual one of the window";
          end
          if (window_count[p][w][low] == 0)
            fail($sformatf("no %s phase at probe %s in window %s", low ? "low" : "high", probe_name(p), window_name(w)));
          else if ((w == TO_MAC || w == TO_SYS || p < 2) && window_min[p][w][low] < limit)
            fail($sformatf("%s phase of %0d ps at probe %s in window %s, below %s less %0d ps", low ? "low" : "high",
                           window_min[p][w][low], probe_name(p), window_name(w), reference, PHASE_MARGIN_PS));
        end
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
