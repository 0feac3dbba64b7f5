`timescale 1ns/1ps

module murten_rob_tb;
  import rob_model_pkg::*;

  localparam bit [5:0] NODE = 6'h05;
  localparam int READ = 1;
  localparam int WRITE = 2;

  localparam bit [11:0] RING_ID = 12'h000;
  localparam bit [11:0] CLOCK_SELECT = 12'h001;
  localparam bit [11:0] CLOCK_STATUS = 12'h002;
  localparam bit [11:0] RATE_PAUSE = 12'h010;
  localparam bit [11:0] TICK_RELOAD_HIGH = 12'h011;
  localparam bit [11:0] TICK_RELOAD_LOW = 12'h012;
  localparam bit [11:0] HOLE_TIMEOUT = 12'h013;
  localparam bit [11:0] SESSION = 12'h100;
  localparam bit [11:0] SESSION_STATE = 12'h200;

  localparam bit [3:0] BAR = 4'b0001;
  localparam bit [3:0] EXPORT = 4'b0010;

  // clocks and static inputs
  real  mac_period;
  real  mac_high;
  real  mac_low;
  bit   mac_running;
  logic mac_clk;
  logic sys_clk;
  logic ring_clk;
  logic scan_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;

  logic        link_valid [3];
  logic [95:0] link_data [3];
  logic        link_ready [3];
  logic        link_verdict_valid [3];
  logic [1:0]  link_verdict [3];

  logic         rel_tvalid;
  logic         rel_tready;
  logic [127:0] rel_tdata;
  logic [15:0]  rel_tkeep;
  logic         rel_tlast;
  logic [5:0]   rel_tid;

  logic        bm_valid;
  logic [63:0] bm_data;
  logic [5:0]  bm_session;
  logic [11:0] bm_ssn;
  logic        bm_last;

  logic rate_busy;
  logic rate_high;

  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  murten_rob dut (
    .mac_clk            (mac_clk),
    .sys_clk            (sys_clk),
    .ring_clk           (ring_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            ('0),
    .scan_out           (),
    .link0_valid        (link_valid[0]),
    .link0_data         (link_data[0]),
    .link0_ready        (link_ready[0]),
    .link0_verdict_valid(link_verdict_valid[0]),
    .link0_verdict      (link_verdict[0]),
    .link1_valid        (link_valid[1]),
    .link1_data         (link_data[1]),
    .link1_ready        (link_ready[1]),
    .link1_verdict_valid(link_verdict_valid[1]),
    .link1_verdict      (link_verdict[1]),
    .link2_valid        (link_valid[2]),
    .link2_data         (link_data[2]),
    .link2_ready        (link_ready[2]),
    .link2_verdict_valid(link_verdict_valid[2]),
    .link2_verdict      (link_verdict[2]),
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

  bit     started;
  event   step_done;
  event   ring_step_done;
  event   pins_changed;
  bit     track_low;
  logic   track_clk;

  // core_clk as the bench sees it; the source changes only while rate_busy keeps the ports quiet
  always @(mac_clk)
    if (!track_low) track_clk = mac_clk;

  always @(sys_clk)
    if (track_low) track_clk = sys_clk;

  initial begin
    mac_clk = 0;
    sys_clk = 0;
    ring_clk = 0;
    scan_clk = 0;
    track_clk = 0;
    track_low = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    rel_tready = 1;
    for (int l = 0; l < 3; l++) begin
      link_valid[l] = 0;
      link_data[l] = 0;
    end
    mac_period = 1.111;
    void'($value$plusargs("period_ns=%f", mac_period));
    mac_high = $rtoi(mac_period * 500.0 + 0.5) / 1000.0;
    mac_low = mac_period - mac_high;
    mac_running = 1;
    fork
      forever begin
        #(mac_low);
        mac_clk = mac_running;
        #(mac_high);
        mac_clk = 0;
      end
      begin
        #0.3;
        forever begin
          #1.25;
          sys_clk = ~sys_clk;
        end
      end
      begin
        #0.7;
        forever begin
          #5;
          ring_clk = ~ring_clk;
        end
      end
      forever begin
        #5;
        scan_clk = ~scan_clk;
      end
    join_none
  end

  class testbench;

    // run control
    string  test_name;
    int     errors;
    bit     concluded;
    real    watchdog_ns;
    longint cycle;
    longint ring_cycle;
    bit     monitor_on;
    bit     ring_monitor_on;

    longint unsigned random_state;

    function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    function int below(int limit);
      return limit <= 1 ? 0 : int'(random32() % limit);
    endfunction

    function bit chance(int per_thousand);
      return below(1000) < per_thousand;
    endfunction

    // checking state
    rob_tracker tracker;
    // arrays of queues have a power-of-two size, because Verilator 5.046 applies queue
    // methods to a stale copy when an index needs a bounds check
    link_word   link_queue [4][$];
    link_word   on_pins [3];
    link_word   flying [4][$];
    int         word_count;
    longint     handle_count;
    longint     transfers;
    bit [15:0]  session_key [SESSIONS];
    longint     released_at [bit [63:0]];
    bit         scramble_idle;
    bit         trace;

    // input pins are written by module processes, because Verilator does not
    // reevaluate the design for a port written from inside a class
    bit        pin_core_rst_n;
    bit        pin_ring_rst_n;
    bit        pin_test_mode;
    bit        pin_link_valid [3];
    bit [95:0] pin_link_data [3];
    bit        pin_rel_tready;
    bit        pin_ring_valid;
    bit [31:0] pin_ring_data;

    bit     ready_seen [3];
    bit     rate_busy_seen;
    bit     rate_high_seen;
    bit     busy_before;
    bit     busy_cut;
    bit     busy_ready;
    real    busy_rise_ns;
    bit     rel_force_low;
    int     rel_low_per_thousand;
    int     rel_low_burst;
    int     rel_low_left;
    bit     rel_hold;
    logic [127:0] hold_data;
    logic [15:0]  hold_keep;
    logic         hold_last;
    logic [5:0]   hold_id;
    bit     run_open;
    int     run_session;
    bit     bitmap_open;
    int     bitmap_beats;
    seen_export_t bitmap_current;
    bit     export_waiting [SESSIONS];
    int     exports_seen;
    longint busy_mark [1024];
    int     latency_histogram [64];
    int     uncontended;
    longint core_reset_step;
    bit     core_reset_flushed;
    bit     reset_complained;

    // register copies
    int rate_pause;
    int tick_high;
    int tick_low;

    // ring, kind 0 and 1 for the header and data of a request, 2 and 3 for a packet
    // that must come back unchanged, 4 for a stray word
    typedef struct {
      bit [31:0] word;
      int        kind;
    } ring_item_t;

    typedef struct {
      bit [31:0] header;
      bit [31:0] data;
      longint    sent;
    } forward_t;

    ring_item_t ring_send [$];
    forward_t   forwards [$];
    forward_t   forward_building;
    bit         ring_waiting;
    bit         ring_aborted;
    bit [9:0]   ring_tag;
    bit [11:0]  ring_address;
    longint     ring_data_sent;
    bit         ring_answered;
    bit [31:0]  ring_answer_header;
    bit [31:0]  ring_answer_data;
    longint     ring_answer_at;
    bit         ring_partial;
    bit [31:0]  ring_header;
    longint     ring_header_at;
    longint     ring_reset_at;
    int         ring_latency_worst;

    // reporting

    function void fail(string message);
      if (concluded) return;
      errors++;
      if (errors <= 60) $display("ERROR %0.3f ns, edge %0d: %s", $realtime, cycle + 1, message);
      if (errors == 60) conclude();
    endfunction

    function void note(string message);
      if (!concluded) $display("%s", message);
    endfunction

    function void conclude();
      if (concluded) return;
      concluded = 1;
      if (tracker.failed) begin
        errors++;
        $display("ERROR model: %s", tracker.failure);
      end
      $write("NOTE uncontended verdicts %0d, sampled at edge:", uncontended);
      for (int i = 0; i < 64; i++)
        if (latency_histogram[i] > 0) $write(" %0d x%0d", i, latency_histogram[i]);
      $display("");
      $display("NOTE transfers %0d, exports %0d, worst ring response %0d ring cycles", transfers, exports_seen,
               ring_latency_worst);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    endfunction

    // core side, one step per edge of the running core clock

    function void mark_busy(longint from, longint to);
      if (to - from > 1000) from = to - 1000;
      for (longint e = from; e <= to; e++) busy_mark[e % 1024] = e;
    endfunction

    function bit export_busy();
      if (bitmap_open) return 1;
      if (tracker.lead().export_requests.size() > 0) return 1;
      if (tracker.lead().exports_matched < tracker.observed.exports.size()) return 1;
      for (int l = 0; l < 3; l++)
        foreach (flying[l][i])
          if (flying[l][i].export_flag()) return 1;
      return 0;
    endfunction

    function void collect_verdicts(ref link_word answered [$]);
      for (int l = 0; l < 3; l++) begin
        if (link_verdict_valid[l] !== 1'b1) continue;
        if (flying[l].size() == 0) begin
          fail($sformatf("link %0d gave a verdict with no word waiting for one", l));
          continue;
        end
        begin
          link_word w = flying[l].pop_front();
          w.verdict = link_verdict[l];
          w.verdict_edge = cycle + 1;
          w.answered = 1;
          if (trace) $display("TRACE %0d link %0d word %0d verdict %0d", cycle + 1, l, w.id, w.verdict);
          answered.push_back(w);
        end
      end
      for (int i = 1; i < answered.size(); i++)
        for (int j = i; j > 0 && answered[j].transfer < answered[j - 1].transfer; j--) begin
          link_word swap = answered[j];
          answered[j] = answered[j - 1];
          answered[j - 1] = swap;
        end
    endfunction

    // a word is taken as uncontended when no other link transferred on its edge, every
    // word in flight at its transfer was uncontended, and no export, timeout or window
    // move was pending between its transfer and its verdict
    function void classify(link_word answered [$]);
      foreach (answered[i]) begin
        link_word w = answered[i];
        int       latency = int'(w.verdict_edge - w.transfer);
        bit       alone = w.same_edge == 0;
        foreach (w.ahead[j])
          if (!w.ahead[j].answered || !w.ahead[j].uncontended) alone = 0;
        for (longint e = w.transfer; e <= w.verdict_edge && e <= w.transfer + 8; e++)
          if (busy_mark[e % 1024] == e) alone = 0;
        w.uncontended = alone;
        w.ahead.delete();
        if (!alone) continue;
        uncontended++;
        latency_histogram[latency < 63 ? latency : 63]++;
        if (latency > 8)
          $display("BENCH FAIL: uncontended verdict of link %0d word %0d sampled %0d edges after its transfer at edge %0d",
                   w.link, w.id, latency, w.transfer);
        assert (latency <= 8)
        else $error("uncontended verdict of link %0d sampled %0d edges after its transfer", w.link, latency);
      end
    endfunction

    function bit choose_tready();
      if (rel_force_low) return 0;
      if (rel_low_left > 0) begin
        rel_low_left--;
        return 0;
      end
      if (rel_low_per_thousand > 0 && chance(rel_low_per_thousand)) begin
        rel_low_left = below(rel_low_burst);
        return 0;
      end
      return 1;
    endfunction

    function void take_release();
      int        s = rel_tid;
      bit [63:0] first = rel_tdata[63:0];
      bit [63:0] second = rel_tdata[127:64];
      bit        pair = rel_tkeep == 16'hFFFF;
      if (rel_tkeep != 16'h00FF && rel_tkeep != 16'hFFFF) fail($sformatf("release beat with tkeep %h", rel_tkeep));
      if (!pair && second != 0) fail("release beat with one descriptor has nonzero upper data");
      if (s >= SESSIONS) begin
        fail($sformatf("release beat for session %0d", s));
        return;
      end
      if (run_open && s != run_session) fail($sformatf("a run of session %0d interleaves a run of session %0d", s, run_session));
      run_open = !rel_tlast;
      run_session = s;
      if (trace)
        $display("TRACE %0d release session %0d %h %h keep %h last %0d", cycle + 1, s, first, second, rel_tkeep, rel_tlast);
      for (int n = 0; n < (pair ? 2 : 1); n++) begin
        seen_release_t entry;
        entry.descriptor = n == 0 ? first : second;
        entry.last = rel_tlast && (n == 1 || !pair);
        entry.seen_at = cycle + 1;
        if (released_at.exists(entry.descriptor))
          fail($sformatf("descriptor %h released a second time", entry.descriptor));
        released_at[entry.descriptor] = cycle + 1;
        tracker.observed.released[s].push_back(entry);
      end
    endfunction

    function void take_bitmap();
      if (bm_valid !== 1'b1) begin
        if (bitmap_open) fail($sformatf("export of session %0d stopped after %0d beats", bitmap_current.session, bitmap_beats));
        bitmap_open = 0;
        return;
      end
      if (!bitmap_open) begin
        bitmap_open = 1;
        bitmap_beats = 0;
        bitmap_current.session = bm_session;
        bitmap_current.ssn = bm_ssn;
        bitmap_current.start = cycle + 1;
        if (trace) $display("TRACE %0d export session %0d window start %0d", cycle + 1, bm_session, bm_ssn);
        if (bm_session >= SESSIONS) fail($sformatf("export for session %0d", bm_session));
      end else if (bm_session != bitmap_current.session || bm_ssn != bitmap_current.ssn) begin
        fail("bm_session or bm_ssn changed within an export");
      end
      if (bm_last != (bitmap_beats == 15)) fail($sformatf("bm_last is %0d on beat %0d", bm_last, bitmap_beats));
      bitmap_current.rows[bitmap_beats] = bm_data;
      bitmap_beats++;
      if (bitmap_beats == 16) begin
        bitmap_open = 0;
        exports_seen++;
        if (bitmap_current.session < SESSIONS) begin
          export_waiting[bitmap_current.session] = 0;
          tracker.observed.exports.push_back(bitmap_current);
        end
      end
    endfunction

    function void flush_core_reset();
      bit [63:0] tolerated [$];
      for (int l = 0; l < 3; l++) begin
        foreach (flying[l][i]) begin
          tolerated.push_back(flying[l][i].data[63:0]);
          flying[l][i].dropped = 1;
        end
        flying[l].delete();
      end
      tracker.core_reset(tolerated, cycle + 1);
      tracker.hole_timeout = 0;
      tick_high = 900;
      tick_low = 400;
      rate_pause = 64;
      tracker.tick_reload = track_low ? tick_low : tick_high;
      bitmap_open = 0;
      run_open = 0;
      rel_hold = 0;
      for (int s = 0; s < SESSIONS; s++) export_waiting[s] = 0;
      core_reset_flushed = 1;
    endfunction

    function void drive_links(bit hold = 0);
      int moving = 0;
      int earlier = 0;
      bit go [3];
      link_word ahead [$];
      for (int l = 0; l < 3; l++) begin
        if (on_pins[l] == null && link_queue[l].size() > 0) begin
          link_word next = link_queue[l][0];
          if (next.pause > 0) next.pause--;
          else on_pins[l] = link_queue[l].pop_front();
        end
        pin_link_valid[l] = on_pins[l] != null;
        if (on_pins[l] != null) pin_link_data[l] = on_pins[l].data;
        else if (scramble_idle) pin_link_data[l] = {random32(), random32(), random32()};
        go[l] = on_pins[l] != null && ready_seen[l] && !hold;
        moving += go[l];
        earlier += flying[l].size();
        foreach (flying[l][i]) ahead.push_back(flying[l][i]);
      end
      for (int l = 0; l < 3; l++) begin
        link_word w;
        if (!go[l]) continue;
        w = on_pins[l];
        w.transfer = cycle + 1;
        w.quiet = earlier == 0;
        w.same_edge = moving - 1;
        w.ahead = ahead;
        flying[l].push_back(w);
        on_pins[l] = null;
        transfers++;
        if (trace)
          $display("TRACE %0d link %0d word %0d key %h sn %0d flags %b descriptor %h", w.transfer, l, w.id, w.key(),
                   w.sn(), w.data[95:92], w.data[63:0]);
      end
    endfunction

    task step();
      link_word answered [$];
      link_word airborne [$];
      bit       tready;

      cycle++;
      for (int l = 0; l < 3; l++) ready_seen[l] = link_ready[l] === 1'b1;
      rate_busy_seen = rate_busy === 1'b1;
      rate_high_seen = rate_high === 1'b1;

      // a pause that no reset cuts short lasts at least RATE_PAUSE cycles
      if (core_reset_step >= 0 || !pin_core_rst_n || !pin_ring_rst_n) busy_cut = 1;
      if (rate_busy_seen && !busy_before) begin
        busy_rise_ns = $realtime;
        busy_cut = core_reset_step >= 0 || !pin_core_rst_n || !pin_ring_rst_n;
      end
      if (!rate_busy_seen && busy_before && !busy_cut && monitor_on && $realtime - busy_rise_ns < rate_pause * mac_period)
        fail($sformatf("rate_busy was high for %0.1f ns, shorter than RATE_PAUSE cycles", $realtime - busy_rise_ns));
      busy_before = rate_busy_seen;

      if (!monitor_on) begin
        drive_links();
        return;
      end

      // core reset
      if (core_reset_step >= 0 && cycle > core_reset_step + 2) begin
        if (!core_reset_flushed) flush_core_reset();
        if (!reset_complained) begin
          for (int l = 0; l < 3; l++)
            if (link_ready[l] !== 1'b0 || link_verdict_valid[l] !== 1'b0) begin
              fail($sformatf("link %0d ready or verdict_valid is not low %0d cycles into a core reset", l,
                             cycle - core_reset_step));
              reset_complained = 1;
            end
          if (rel_tvalid !== 1'b0 || bm_valid !== 1'b0) begin
            fail($sformatf("rel_tvalid or bm_valid is not low %0d cycles into a core reset", cycle - core_reset_step));
            reset_complained = 1;
          end
        end
        pin_rel_tready = choose_tready();
        drive_links(1);
        return;
      end

      // rate rules
      if (!rate_high_seen && (ready_seen[1] || ready_seen[2])) fail("link 1 or 2 ready is high while rate_high is low");
      if (rate_busy_seen) begin
        if ((ready_seen[0] || ready_seen[1] || ready_seen[2]) && !busy_ready) begin
          busy_ready = 1;
          fail($sformatf("a link ready is high while rate_busy is high, %0.3f ns after rate_busy rose", $realtime - busy_rise_ns));
        end
        if (rel_tvalid === 1'b1 || bm_valid === 1'b1) fail("a release or bitmap beat is valid while rate_busy is high");
      end else begin
        busy_ready = 0;
      end

      // verdicts
      collect_verdicts(answered);
      if (rate_busy_seen && answered.size() > 0) fail("a verdict came while rate_busy is high");
      tracker.forced_skips(cycle + 1);
      tracker.verdicts(answered);
      foreach (answered[i])
        if (answered[i].moved) mark_busy(answered[i].transfer, cycle + 9);
      if (tracker.timer_near(cycle + 1) || export_busy()) mark_busy(cycle + 1, cycle + 1);
      classify(answered);

      // release port
      if (rel_hold && (rel_tvalid !== 1'b1 || rel_tdata !== hold_data || rel_tkeep !== hold_keep ||
                       rel_tlast !== hold_last || rel_tid !== hold_id))
        fail("release beat dropped or changed before rel_tready");
      tready = choose_tready();
      if (rel_tvalid === 1'b1 && tready) take_release();
      rel_hold = rel_tvalid === 1'b1 && !tready;
      hold_data = rel_tdata;
      hold_keep = rel_tkeep;
      hold_last = rel_tlast;
      hold_id = rel_tid;
      pin_rel_tready = tready;

      take_bitmap();

      for (int l = 0; l < 3; l++)
        foreach (flying[l][i]) airborne.push_back(flying[l][i]);
      tracker.match(cycle + 1, airborne);
      if (tracker.failed) conclude();

      drive_links();
    endtask

    // ring side

    function void ring_packet(bit [31:0] header, bit [31:0] data, longint at);
      if (forwards.size() > 0 && forwards[0].header == header && forwards[0].data == data) begin
        if (at != forwards[0].sent + 2)
          fail($sformatf("ring packet %h forwarded %0d ring cycles after it arrived, not 2", header, at - forwards[0].sent));
        void'(forwards.pop_front());
        return;
      end
      if (trace) $display("TRACE ring %0d out %h %h", at, header, data);
      if (ring_waiting && header[31:30] == 2'd3 && header[21:12] == ring_tag) begin
        if (header[11:0] != ring_address) fail($sformatf("ring response for address %h to a request for %h", header[11:0], ring_address));
        ring_answered = 1;
        ring_answer_header = header;
        ring_answer_data = data;
        ring_answer_at = at;
        return;
      end
      fail($sformatf("unexpected ring packet %h %h", header, data));
    endfunction

    task ring_step();
      ring_cycle++;
      if (ring_rst_n !== 1'b1) begin
        ring_partial = 0;
        ring_send.delete();
        if (ring_monitor_on && ring_cycle > ring_reset_at + 2 && ring_out_valid !== 1'b0)
          fail("ring_out_valid is high during a ring reset");
        pin_ring_valid = 0;
        return;
      end
      if (ring_monitor_on) begin
        if (ring_out_valid === 1'b1) begin
          if (!ring_partial) begin
            ring_partial = 1;
            ring_header = ring_out_data;
            ring_header_at = ring_cycle;
          end else begin
            ring_partial = 0;
            ring_packet(ring_header, ring_out_data, ring_header_at);
          end
        end else if (ring_partial) begin
          fail($sformatf("ring packet %h has no data word", ring_header));
          ring_partial = 0;
        end
      end
      if (ring_send.size() > 0) begin
        ring_item_t item = ring_send.pop_front();
        pin_ring_valid = 1;
        pin_ring_data = item.word;
        if (trace) $display("TRACE ring %0d in %h", ring_cycle, item.word);
        if (item.kind == 1) ring_data_sent = ring_cycle;
        if (item.kind == 2) begin
          forward_building.header = item.word;
          forward_building.sent = ring_cycle;
        end
        if (item.kind == 3) begin
          forward_building.data = item.word;
          forwards.push_back(forward_building);
        end
      end else begin
        pin_ring_valid = 0;
        pin_ring_data = random32();
      end
    endtask

    task ring_access(input int kind, input bit [11:0] address, input bit [31:0] value,
                               output bit [1:0] status, output bit [31:0] data);
      while (ring_waiting) @(ring_step_done);
      ring_tag++;
      ring_waiting = 1;
      ring_aborted = 0;
      ring_answered = 0;
      ring_address = address;
      ring_data_sent = -1;
      ring_send.push_back('{{kind[1:0], NODE, 2'b00, ring_tag, address}, 0});
      ring_send.push_back('{value, 1});
      while (ring_data_sent < 0 && !ring_aborted) @(ring_step_done);
      while (!ring_answered && !ring_aborted && ring_cycle <= ring_data_sent + 64) @(ring_step_done);
      status = 2'd3;
      data = 0;
      if (ring_answered) begin
        status = ring_answer_header[23:22];
        data = ring_answer_data;
        if (ring_answer_at - ring_data_sent > ring_latency_worst) ring_latency_worst = int'(ring_answer_at - ring_data_sent);
        if (kind == WRITE && status == 0 && data != value)
          fail($sformatf("write response to %h carries %h, not the data written %h", address, data, value));
      end else if (!ring_aborted) begin
        fail($sformatf("no ring response to the request for %h within 64 ring cycles", address));
      end
      ring_waiting = 0;
    endtask

    task write_register(bit [11:0] address, bit [31:0] value, int want = 0);
      bit [1:0]  status;
      bit [31:0] data;
      ring_access(WRITE, address, value, status, data);
      if (want >= 0 && status != want) fail($sformatf("write of %h to %h gave status %0d, expected %0d", value, address, status, want));
      if (status == 0) begin
        if (address == RATE_PAUSE) rate_pause = value[15:0];
        if (address == TICK_RELOAD_HIGH) tick_high = value[15:0];
        if (address == TICK_RELOAD_LOW) tick_low = value[15:0];
        if (address == HOLE_TIMEOUT) tracker.hole_timeout = value[7:0];
        tracker.tick_reload = track_low ? tick_low : tick_high;
      end
    endtask

    task read_register(bit [11:0] address, output bit [31:0] value, input int want = 0);
      bit [1:0] status;
      ring_access(READ, address, 0, status, value);
      if (want >= 0 && status != want) fail($sformatf("read of %h gave status %0d, expected %0d", address, status, want));
    endtask

    task expect_register(bit [11:0] address, bit [31:0] want, bit [31:0] mask = '1);
      bit [31:0] value;
      read_register(address, value);
      if ((value & mask) != (want & mask)) fail($sformatf("register %h reads %h, expected %h", address, value & mask, want & mask));
    endtask

    task write_session(int s, bit [31:0] value, int want = 0);
      bit [1:0]  status;
      bit [31:0] data;
      fork
        ring_access(WRITE, SESSION + 12'(s), value, status, data);
        begin
          while (ring_data_sent < 0 && ring_waiting) @(ring_step_done);
          if (s < SESSIONS) tracker.write_start(s, value, cycle);
        end
      join
      if (want >= 0 && status != want) fail($sformatf("write of session %0d gave status %0d, expected %0d", s, status, want));
      if (s < SESSIONS) begin
        if (status == 0) tracker.write_done(cycle + 1);
        else tracker.write_cancel();
      end
      if (status == 0 && value[31]) session_key[s] = value[15:0];
    endtask

    task open_session(int s, bit [15:0] key, bit [11:0] ssn);
      write_session(s, {1'b1, 3'b000, ssn, key});
    endtask

    task close_session(int s);
      write_session(s, {1'b0, 3'b000, 12'd0, session_key[s]});
    endtask

    task check_session_state(int s);
      bit [31:0] value;
      rob_model  model = tracker.lead();
      read_register(SESSION_STATE + 12'(s), value);
      if (value[31] != model.enabled[s]) fail($sformatf("session %0d state enable %0d, expected %0d", s, value[31], model.enabled[s]));
      if (model.enabled[s] && (value[11:0] != model.window_start[s] || value[23:12] != model.head[s]))
        fail($sformatf("session %0d state window start %0d head %0d, expected %0d and %0d", s, value[11:0], value[23:12],
                       model.window_start[s], model.head[s]));
    endtask

    task forward(bit [31:0] header, bit [31:0] data);
      while (ring_waiting) @(ring_step_done);
      ring_send.push_back('{header, 2});
      ring_send.push_back('{data, 3});
      while (ring_send.size() > 0) @(ring_step_done);
    endtask

    // stimulus

    function link_word make_word(int l, bit [15:0] key, bit [11:0] sn, bit [3:0] flags, int pause);
      link_word w = new();
      handle_count++;
      w.id = word_count++;
      w.link = l;
      w.pause = pause;
      w.data = {flags, key, sn, handle_count[39:0], 16'(random32()), 6'(random32()), 2'(l)};
      return w;
    endfunction

    function link_word send_key(int l, bit [15:0] key, bit [11:0] sn, bit [3:0] flags = 0, int pause = 0);
      link_word w = make_word(l, key, sn, flags, pause);
      link_queue[l].push_back(w);
      return w;
    endfunction

    function link_word send(int l, int s, bit [11:0] sn, bit [3:0] flags = 0, int pause = 0);
      return send_key(l, session_key[s], sn, flags, pause);
    endfunction

    function bit [15:0] key_of(int s);
      return 16'h1000 + 16'(s * 97);
    endfunction

    task wait_steps(int count);
      repeat (count) @(step_done);
    endtask

    task wait_ring(int count);
      repeat (count) @(ring_step_done);
    endtask

    function string pending_work();
      for (int l = 0; l < 3; l++) begin
        if (link_queue[l].size() > 0 || on_pins[l] != null) return $sformatf("link %0d still has words to send", l);
        if (flying[l].size() > 0) return $sformatf("link %0d word %0d has no verdict", l, flying[l][0].id);
      end
      if (bitmap_open) return "an export is in progress";
      if (!tracker.settled()) return tracker.leftovers();
      return "";
    endfunction

    task wait_drained(int limit = 20000);
      int waited = 0;
      while (pending_work() != "") begin
        @(step_done);
        waited++;
        if (waited > limit) begin
          fail($sformatf("not drained after %0d cycles: %s", limit, pending_work()));
          conclude();
        end
      end
    endtask

    task wait_sent(int l);
      while (link_queue[l].size() > 0 || on_pins[l] != null) @(step_done);
    endtask

    task wait_answered(link_word w, int limit = 2000);
      int waited = 0;
      while (!w.answered && waited < limit) begin
        @(step_done);
        waited++;
      end
      if (!w.answered) fail($sformatf("link %0d word %0d got no verdict", w.link, w.id));
    endtask

    task wait_no_holes(int limit);
      int waited = 0;
      while (waited < limit) begin
        bit open = 0;
        for (int s = 0; s < SESSIONS; s++) open |= tracker.lead().hole_open[s];
        if (!open) return;
        @(step_done);
        waited++;
      end
      fail($sformatf("holes still open after %0d cycles", limit));
    endtask

    function void expect_verdict(link_word w, int code, string what);
      if (!w.answered) fail($sformatf("%s: no verdict", what));
      else if (w.verdict != code) fail($sformatf("%s: verdict %0d, expected %0d", what, w.verdict, code));
    endfunction

    function void expect_released(link_word words [$], string what);
      longint last = 0;
      foreach (words[i]) begin
        if (!released_at.exists(words[i].data[63:0])) begin
          fail($sformatf("%s: sn %0d was not released", what, words[i].sn()));
          return;
        end
        if (released_at[words[i].data[63:0]] < last) fail($sformatf("%s: sn %0d released out of order", what, words[i].sn()));
        last = released_at[words[i].data[63:0]];
      end
    endfunction

    function void expect_held(link_word w, string what);
      if (released_at.exists(w.data[63:0])) fail($sformatf("%s: sn %0d was released", what, w.sn()));
    endfunction

    task power_up();
      pin_core_rst_n = 0;
      pin_ring_rst_n = 0;
      ->pins_changed;
      #40;
      pin_core_rst_n = 1;
      pin_ring_rst_n = 1;
      ->pins_changed;
      wait_ring(4);
      ring_monitor_on = 1;
      wait_steps(30);
      monitor_on = 1;
      wait_steps(10);
      if (!ready_seen[0]) fail("link 0 ready is low after power-up");
    endtask

    task open_sessions(int first, int last);
      for (int s = first; s <= last; s++) open_session(s, key_of(s), 12'(below(4096)));
    endtask

    // whether a hole that appeared with timeouts off is timed once they are on is not
    // stated, so no hole is left open across a change of HOLE_TIMEOUT
    task clear_holes();
      for (int s = 0; s < SESSIONS; s++)
        if (tracker.lead().enabled[s] && tracker.lead().stored[s] > 0) begin
          bit [11:0] h = tracker.lead().head[s];
          close_session(s);
          open_session(s, session_key[s], h);
        end
      wait_drained();
    endtask

    task close_all();
      for (int s = 0; s < SESSIONS; s++)
        if (tracker.lead().enabled[s]) close_session(s);
      wait_drained();
    endtask

    task core_reset(int length);
      @(step_done);
      core_reset_step = cycle;
      core_reset_flushed = 0;
      reset_complained = 0;
      pin_core_rst_n = 0;
      ->pins_changed;
      if (trace) $display("TRACE %0d core reset for %0d cycles", cycle + 1, length);
      wait_steps(length);
      pin_core_rst_n = 1;
      ->pins_changed;
      core_reset_step = -1;
    endtask

    task switch_rate(bit low);
      bit [1:0]  status;
      bit [31:0] data;
      int        waited = 0;
      int        paused = 0;
      fork
        ring_access(WRITE, CLOCK_SELECT, {31'd0, low}, status, data);
        begin
          while (!rate_busy_seen && waited < 4000) begin
            @(step_done);
            waited++;
          end
          if (!rate_busy_seen) begin
            fail("rate_busy did not rise after a CLOCK_SELECT write");
            conclude();
          end
          track_low = low;
          while (rate_busy_seen && paused < 20000) begin
            @(step_done);
            paused++;
          end
          if (rate_busy_seen) begin
            fail("rate_busy did not fall after a CLOCK_SELECT write");
            conclude();
          end
          if (paused < rate_pause) fail($sformatf("rate_busy held for %0d cycles of the new clock, fewer than RATE_PAUSE", paused));
          if (rate_high_seen != !low) fail($sformatf("rate_high is %0d after the switch", rate_high_seen));
        end
      join
      if (status != 0) fail($sformatf("CLOCK_SELECT write gave status %0d", status));
      tracker.tick_reload = low ? tick_low : tick_high;
    endtask

    // workload

    bit [11:0] next_sn [SESSIONS];
    bit [11:0] retry_sn [QUEUE_ROWS][$];
    int        retry_wait [QUEUE_ROWS][$];
    int        partner [SESSIONS];
    int        home [4][$];
    int        pairs [4][$];

    function bit [3:0] spare_flags();
      return chance(50) ? {2'(random32() | 1), 2'b00} : 4'b0000;
    endfunction

    function void emit(int s, int l);
      bit [11:0] sn;
      bit [3:0]  flags = spare_flags();
      foreach (retry_wait[s][i]) retry_wait[s][i]--;
      if (retry_wait[s].size() > 0 && retry_wait[s][0] <= 0) begin
        void'(retry_wait[s].pop_front());
        void'(send(l, s, retry_sn[s].pop_front(), flags));
        return;
      end
      if (chance(8)) begin
        void'(send(l, s, next_sn[s] - 12'(1 + below(24)), flags));
        return;
      end
      if (chance(3)) begin
        void'(send_key(l, 16'hE000 + 16'(below(4096)), 12'(below(4096)), flags));
        return;
      end
      if (chance(4)) begin
        void'(send(l, s, next_sn[s] - 12'(below(3)), flags | BAR));
        return;
      end
      if (chance(15)) begin
        retry_sn[s].push_back(next_sn[s]);
        retry_wait[s].push_back(chance(150) ? 70 + below(40) : 3 + below(25));
        next_sn[s]++;
      end
      sn = next_sn[s];
      next_sn[s]++;
      if (chance(3) && !export_waiting[s]) begin
        export_waiting[s] = 1;
        flags |= EXPORT;
      end
      void'(send(l, s, sn, flags));
    endfunction

    function void emit_pair(int s);
      bit [11:0] sn = next_sn[s];
      int        first = s % 3;
      link_word  w;
      next_sn[s] += 2;
      w = send(first, s, sn + 1, spare_flags());
      w = send(partner[s], s, sn, spare_flags());
    endfunction

    function void refill();
      for (int l = 0; l < 3; l++) begin
        if (link_queue[l].size() >= 6) continue;
        if (pairs[l].size() > 0 && chance(300)) begin
          int s = pairs[l][below(pairs[l].size())];
          if (link_queue[partner[s]].size() < 10) begin
            repeat (4 + below(12)) emit_pair(s);
            continue;
          end
        end
        begin
          int s = home[l][below(home[l].size())];
          repeat (8 + below(40)) emit(s, l);
        end
      end
    endfunction

    task run_workload();
      int     measured = 10000;
      int     dips = 12;
      longint start_cycle;
      longint start_count;
      int     starved = 0;
      real    full_start;
      real    full_end;
      real    idle_start;
      real    rate;
      void'($value$plusargs("cycles=%d", measured));
      void'($value$plusargs("tready_low=%d", dips));

      power_up();
      for (int s = 0; s < SESSIONS; s++) begin
        next_sn[s] = 12'(below(4096));
        partner[s] = s % 8 == 5 ? (s + 1) % 3 : -1;
        if (partner[s] >= 0) pairs[s % 3].push_back(s);
        else home[s % 3].push_back(s);
        open_session(s, key_of(s), next_sn[s]);
      end

      // saturated phase
      rel_low_per_thousand = dips;
      rel_low_burst = 4;
      refill();
      repeat (300) begin
        @(step_done);
        refill();
      end
      start_cycle = cycle;
      start_count = transfers;
      full_start = $realtime;
      repeat (measured) begin
        @(step_done);
        refill();
        for (int l = 0; l < 3; l++)
          if (!pin_link_valid[l]) starved++;
      end
      full_end = $realtime;
      rate = 1000.0 * real'(transfers - start_count) / real'(cycle - start_cycle);
      note($sformatf("FIGURE mpdu_per_kcycle %0.1f", rate));
      if (starved > 0) note($sformatf("NOTE a link had no word to offer in %0d link cycles of the saturated phase", starved));
      if (rate < 990.0) fail($sformatf("%0.1f MPDUs per 1000 cycles in the saturated phase, below 990", rate));

      // idle phase
      rel_low_per_thousand = 0;
      wait_drained();
      wait_steps(20);
      idle_start = $realtime;
      #2100;
      note($sformatf("FIGURE full_start_ns %0.3f", full_start));
      note($sformatf("FIGURE full_end_ns %0.3f", full_end));
      note($sformatf("FIGURE idle_start_ns %0.3f", idle_start));
      note($sformatf("FIGURE idle_end_ns %0.3f", $realtime));
      if (bitmap_open || pending_work() != "") fail("the idle window was not idle");

      close_all();
    endtask

    // out-of-order arrivals, holes and timeouts

    function void check_skip(link_word first, link_word creator, int timeout, int reload, string what);
      longint earliest = creator.transfer + longint'(timeout) * reload;
      longint latest = creator.verdict_edge + longint'(timeout + 1) * reload + 64;
      if (!released_at.exists(first.data[63:0])) begin
        fail($sformatf("%s: sn %0d was never released by the timeout", what, first.sn()));
        return;
      end
      if (released_at[first.data[63:0]] < earliest || released_at[first.data[63:0]] > latest)
        fail($sformatf("%s: timeout released sn %0d at edge %0d, outside %0d to %0d", what, first.sn(),
                       released_at[first.data[63:0]], earliest, latest));
    endfunction

    task run_holes();
      link_word words [$];
      link_word first;
      link_word creator;
      link_word late;
      longint   gap;
      int       early;

      power_up();
      for (int s = 0; s < 8; s++) open_session(s, key_of(s), 12'(100 * s));
      write_register(TICK_RELOAD_HIGH, 60);
      write_register(HOLE_TIMEOUT, 3);
      wait_steps(1000);

      // one hole times out
      creator = send(0, 0, 1);
      for (int sn = 2; sn < 6; sn++) void'(send(0, 0, 12'(sn), 0, 3));
      wait_steps(420);
      wait_drained();
      check_skip(creator, creator, 3, 60, "single hole");
      late = send(1, 0, 0);
      wait_drained();
      expect_verdict(late, LATE, "retry after the timeout");

      // hole filled before its timeout
      words.delete();
      for (int sn = 101; sn < 106; sn++) words.push_back(send(0, 1, 12'(sn), 0, 2));
      wait_steps(80);
      words.push_front(send(2, 1, 100));
      wait_drained();
      expect_verdict(words[0], ACCEPT, "hole fill");
      expect_released(words, "hole fill");

      // holes one after another
      first = send(0, 2, 201);
      void'(send(0, 2, 202));
      words.delete();
      words.push_back(send(0, 2, 204));
      void'(send(0, 2, 205));
      void'(send(0, 2, 207));
      wait_steps(1100);
      wait_drained();
      check_skip(first, first, 3, 60, "first of three holes");
      if (released_at.exists(words[0].data[63:0]) && released_at.exists(first.data[63:0])) begin
        gap = released_at[words[0].data[63:0]] - released_at[first.data[63:0]];
        if (gap < 3 * 60 - 8 || gap > 4 * 60 + 64 + 8)
          fail($sformatf("second hole skipped %0d cycles after the first", gap));
      end

      // shuffled arrivals with lost sequence numbers
      for (int s = 3; s < 7; s++)
        for (int block = 0; block < 6; block++) begin
          bit [11:0] base = 12'(100 * s + 24 * block);
          int        order [24];
          foreach (order[i]) order[i] = i;
          for (int i = 23; i > 0; i--) begin
            int j = below(i + 1);
            int swap = order[i];
            order[i] = order[j];
            order[j] = swap;
          end
          foreach (order[i])
            if (!chance(80)) void'(send(below(2), s, base + 12'(order[i]), 0, below(4)));
          wait_steps(20 + below(120));
        end
      wait_no_holes(4000);
      wait_drained();

      // a timeout of 0 disables the wheel
      write_register(HOLE_TIMEOUT, 0);
      words.delete();
      for (int sn = 701; sn < 704; sn++) words.push_back(send(0, 7, 12'(sn)));
      wait_steps(700);
      wait_drained();
      expect_held(words[0], "timeouts disabled");
      words.push_front(send(0, 7, 700));
      wait_drained();
      expect_released(words, "fill with timeouts disabled");

      // default tick, one tick
      write_register(TICK_RELOAD_HIGH, 900);
      write_register(HOLE_TIMEOUT, 1);
      wait_steps(1000);
      creator = send(1, 0, 7);
      void'(send(1, 0, 8));
      wait_steps(1900);
      wait_drained();
      check_skip(creator, creator, 1, 900, "default tick");
      wait_no_holes(4000);

      // a hole in every session, with stores behind it every 30 cycles until
      // its timeout is near, while other sessions and unknown keys pass by. A
      // session's hole appears 10 cycles after the one before, so that only a
      // few expire on one tick.
      write_register(TICK_RELOAD_HIGH, 60);
      write_register(HOLE_TIMEOUT, 3);
      for (int s = 8; s < SESSIONS; s++) open_session(s, key_of(s), 12'(150 * s));
      wait_steps(100);
      begin
        link_word  creators [SESSIONS];
        bit [11:0] heads [SESSIONS];
        for (int s = 0; s < SESSIONS; s++) heads[s] = tracker.lead().head[s];
        for (int t = 0; t < SESSIONS + 33; t++) begin
          if (t < SESSIONS) creators[t] = send(t % 3, t, heads[t] + 12'd1);
          for (int s = 0; s < SESSIONS && s + 3 <= t; s++)
            if ((t - s) % 3 == 0 && t - s <= 15) void'(send(s % 3, s, heads[s] + 12'(1 + (t - s) / 3)));
          void'(send_key((t + 1) % 3, 16'hE000 + 16'(t), 12'(t)));
          wait_steps(10);
        end
        wait_no_holes(4000);
        wait_drained();
        for (int s = 0; s < SESSIONS; s++) check_skip(creators[s], creators[s], 3, 60, $sformatf("hole of session %0d", s));
      end

      // MSG-4: the fill of a timed hole meets its skip at the arbiter. The fill
      // is swept one cycle at a time across the expiry, so it is arbitrated
      // ahead of the skip, in the same cycle and one cycle behind it.
      write_register(TICK_RELOAD_HIGH, 6);
      write_register(HOLE_TIMEOUT, 1);
      wait_steps(20);
      early = 0;
      for (int offset = 0; offset < 24; offset++) begin
        int        s = 2 + offset % 2;
        bit [11:0] h = tracker.lead().head[s];
        link_word  fill;
        words.delete();
        creator = send(1, s, h + 12'd1);
        words.push_back(creator);
        words.push_back(send(2, s, h + 12'd3));
        fill = send(0, s, h, 0, offset);
        wait_drained();
        wait_no_holes(400);
        wait_drained();
        expect_released(words, "descriptors around a skip racing its fill");
        if (fill.verdict == LATE) early++;
      end
      note($sformatf("NOTE skip against the fill of its hole: the skip went first %0d of 24 times", early));

      // a hole in each session in turn times out while the next session's
      // words pass the pipeline on every cycle
      write_register(TICK_RELOAD_HIGH, 20);
      write_register(HOLE_TIMEOUT, 2);
      wait_steps(20);
      for (int s = 0; s < SESSIONS; s++) begin
        int        other = (s + 1) % SESSIONS;
        bit [11:0] next = tracker.lead().head[other];
        bit [11:0] h = tracker.lead().head[s];
        creator = send(0, s, h + 12'd1);
        wait_answered(creator);
        for (int i = 0; i < 160; i++) void'(send(1, other, next + 12'(i)));
        wait_drained();
        wait_no_holes(400);
        wait_drained();
        check_skip(creator, creator, 2, 20, $sformatf("hole of session %0d under traffic", s));
      end
      write_register(HOLE_TIMEOUT, 0);
      write_register(TICK_RELOAD_HIGH, 900);
      close_all();
    endtask

    // duplicates, late, unmatched and behind the window

    task run_duplicates();
      link_word w;
      link_word pair [$];
      bit [11:0] starts [6] = '{12'd0, 12'd1000, 12'd2040, 12'd4000, 12'd3000, 12'd10};

      power_up();
      for (int s = 0; s < 6; s++) open_session(s, key_of(s), starts[s]);

      // duplicates of released and stored words
      for (int sn = 0; sn < 10; sn++) void'(send(0, 0, 12'(sn)));
      wait_drained();
      w = send(1, 0, 5);
      wait_drained();
      expect_verdict(w, DUPLICATE, "resent released sn");
      void'(send(0, 0, 12));
      w = send(0, 0, 12);
      wait_drained();
      expect_verdict(w, DUPLICATE, "resent stored sn");
      void'(send(2, 0, 10));
      void'(send(2, 0, 11));
      w = send(2, 0, 11);
      wait_drained();
      expect_verdict(w, DUPLICATE, "resent filled sn");

      // late and late again
      void'(send(0, 0, 14));
      void'(send(0, 0, 45));
      w = send(0, 0, 13, 0, 2);
      pair.push_back(send(0, 0, 13));
      wait_drained();
      expect_verdict(w, LATE, "sn behind the head");
      expect_verdict(pair[0], DUPLICATE, "late sn sent again");

      // behind the window, and just inside
      w = send(0, 1, 999);
      wait_drained();
      expect_verdict(w, DUPLICATE, "sn one behind the window");
      w = send(0, 1, 12'(1000 + 2048));
      wait_drained();
      expect_verdict(w, DUPLICATE, "sn 2048 ahead of the window start");
      w = send(0, 1, 12'(1000 + 2047));
      wait_drained();
      expect_verdict(w, ACCEPT, "sn 2047 ahead of the window start");
      check_session_state(1);

      // window moved by data
      for (int sn = 2040; sn < 2100; sn++) void'(send(sn % 3, 2, 12'(sn)));
      void'(send(1, 2, 12'(2040 + 1024 + 10)));
      void'(send(2, 2, 2045));
      wait_drained();
      check_session_state(2);

      // unmatched keys
      w = send_key(0, 16'hE123, 5);
      pair.delete();
      pair.push_back(send_key(1, 16'hE124, 5, EXPORT));
      wait_drained();
      expect_verdict(w, NO_SESSION, "unknown key");
      close_session(5);
      w = send(2, 5, 10);
      wait_drained();
      expect_verdict(w, NO_SESSION, "key of a closed session");

      // one sn on two links in one cycle
      for (int j = 0; j < 16; j++) begin
        void'(send(j % 3, 3, 12'(4000 + j)));
        void'(send((j + 1) % 3, 3, 12'(4000 + j)));
        wait_drained();
      end

      // random mix around the window
      repeat (2500) begin
        int        s = below(5);
        rob_model  model = tracker.lead();
        int        l = below(3);
        bit [11:0] sn = model.window_start[s] + 12'(below(1200)) - 12'(60);
        bit [3:0]  flags = spare_flags();
        if (chance(40)) sn = model.window_start[s] + 12'(1024 + below(1100));
        if (chance(25)) sn = model.window_start[s] - 12'(below(2100));
        if (chance(20)) flags |= BAR;
        if (chance(10) && !export_waiting[s]) begin
          flags |= EXPORT;
          export_waiting[s] = 1;
        end
        if (chance(15)) void'(send_key(l, 16'hE000 + 16'(below(64)), sn, flags, below(3)));
        else void'(send(l, s, sn, flags, below(3)));
        if (link_queue[l].size() > 8) wait_steps(8);
      end
      wait_drained();
      for (int s = 0; s < 5; s++) check_session_state(s);
      close_all();
    endtask

    // BlockAck requests and window moves

    task run_blockack();
      link_word words [$];
      link_word w;
      rob_model model;

      power_up();

      // window start 32, sn 64 to 99, request to 100
      open_session(0, key_of(0), 32);
      for (int sn = 64; sn < 100; sn++) void'(send(0, 0, 12'(sn)));
      wait_drained();
      void'(send(0, 0, 100, BAR | EXPORT));
      wait_drained();
      begin
        seen_export_t seen = tracker.observed.exports[tracker.observed.exports.size() - 1];
        if (seen.session != 0 || seen.ssn != 100) fail("no export of session 0 at window start 100");
        else if (seen.rows[15][63:28] != 0) fail($sformatf("sn 1088 to 1123 show as received: %h", seen.rows[15]));
      end
      words.push_back(send(1, 0, 1088));
      wait_drained();
      expect_verdict(words[0], ACCEPT, "sn 1088 after the request to 100");
      void'(send(2, 0, 1089, BAR));
      wait_drained();
      expect_released(words, "sn 1088");
      check_session_state(0);

      // across the wrap
      open_session(1, key_of(1), 4000);
      for (int sn = 4000; sn < 4096 + 40; sn++)
        if (sn != 4090 && sn != 4096 + 5) void'(send(sn % 2, 1, 12'(sn)));
      wait_drained();
      void'(send(2, 1, 20, BAR | EXPORT));
      void'(send(2, 1, 3990, BAR));
      void'(send(2, 1, 20, BAR));
      wait_drained();
      check_session_state(1);
      void'(send(0, 1, 12'(20 + 2047), BAR | EXPORT));
      wait_drained();
      void'(send(0, 1, 12'(20 + 2047 + 2048), BAR));
      void'(send(1, 1, 12'(20 + 2047 + 3), EXPORT));
      wait_drained();
      check_session_state(1);

      // requests racing data on other links
      open_session(2, key_of(2), 0);
      for (int sn = 0; sn < 240; sn++) begin
        if (sn % 7 != 3) void'(send(1 + sn % 2, 2, 12'(sn)));
        if (sn % 20 == 10) void'(send(0, 2, 12'(sn + below(12)), BAR, 10));
      end
      wait_drained();
      check_session_state(2);

      // window moves by data across the wrap
      open_session(3, key_of(3), 3500);
      for (int sn = 3500; sn < 3600; sn++) void'(send(0, 3, 12'(sn)));
      void'(send(1, 3, 12'(3500 + 1024 + 50), EXPORT));
      void'(send(2, 3, 12'(3560)));
      void'(send(0, 3, 12'(3500 + 1024 + 60)));
      wait_drained();
      check_session_state(3);

      // PIPE-1: a move by data and a request in the same or the next cycle, then the retry
      for (int round = 0; round < 4; round++) begin
        int data_link = round < 2 ? 0 : 1;
        open_session(8, key_of(8), 0);
        words.delete();
        words.push_back(send(data_link, 8, 1024));
        void'(send(1 - data_link, 8, 4, BAR, round % 2));
        wait_drained();
        expect_verdict(words[0], ACCEPT, "sn 1024 from window start 0");
        w = send(2, 8, 1024, EXPORT);
        wait_drained();
        expect_verdict(w, DUPLICATE, "retry of sn 1024 after the request to 4");
        begin
          seen_export_t seen = tracker.observed.exports[tracker.observed.exports.size() - 1];
          if (seen.session != 8 || seen.ssn != 4) fail("no export of session 8 at window start 4");
          else if (!seen.rows[15][60]) fail("the export does not show sn 1024 as received");
        end
      end

      // PIPE-2: two moves back to back while the old start's clear is held
      for (int round = 0; round < 2; round++) begin
        link_word late;
        open_session(9, key_of(9), 10);
        for (int sn = 10; sn < 64; sn++) void'(send(sn % 3, 9, 12'(sn)));
        wait_drained();
        void'(send(round, 9, 1100));
        void'(send(1 - round, 9, 150, BAR));
        late = send(2, 9, 1034, 0, 3);
        w = send(2, 9, 1070);
        wait_drained();
        expect_verdict(late, LATE, "sn 1034 behind the head after two moves");
        expect_verdict(w, ACCEPT, "sn 1070 after two moves");
        check_session_state(9);
      end

      // the lap tag set by P1 wins over the write of P2 on the same edge
      open_session(10, key_of(10), 0);
      words.delete();
      void'(send(0, 10, 5));
      void'(send(1, 10, 128, BAR));
      words.push_back(send(2, 10, 1029, 0, 3));
      wait_drained();
      expect_verdict(words[0], ACCEPT, "sn 1029 after sn 5 and a request to 128");

      // the new clear set by P1 wins over the retire of P2 on the same edge
      for (int round = 0; round < 2; round++) begin
        open_session(11, key_of(11), 0);
        words.delete();
        words.push_back(send(0, 11, 0));
        words.push_back(send(round, 11, 1024, 0, round));
        wait_drained();
        expect_verdict(words[0], ACCEPT, "sn 0 from window start 0");
        expect_verdict(words[1], ACCEPT, "sn 1024 right behind sn 0");
      end
      for (int s = 8; s < 12; s++) begin
        check_session_state(s);
        close_session(s);
      end
      wait_drained();

      // requests that move the start within its own row, forward and nearly
      // a whole window, from starts at several bit positions
      for (int round = 0; round < 8; round++) begin
        bit [5:0]  offsets [4] = '{6'd0, 6'd2, 6'd13, 6'd39};
        bit [11:0] ws = 12'(64 * (3 + round) + offsets[round % 4]);
        bit [11:0] target = round < 4 ? ws + 12'd5 : ws + 12'd1020;
        open_session(12, key_of(12), ws);
        for (int i = 0; i < 4; i++) void'(send(0, 12, ws + 12'(i)));
        void'(send(0, 12, ws + 12'd1021));
        void'(send(0, 12, ws + 12'd1022));
        void'(send(0, 12, ws + 12'd1023));
        void'(send(1, 12, target, BAR, 8));
        words.delete();
        for (int i = 1020; i < 1028; i++) words.push_back(send(2, 12, ws + 12'(i), 0, i == 1020 ? 12 : 0));
        wait_drained();
        if (round < 4) begin
          expect_verdict(words[1], DUPLICATE, "sn ws + 1021 after a move inside its row");
          expect_verdict(words[4], ACCEPT, "sn ws + 1024 after a move inside its row");
        end else begin
          expect_verdict(words[2], DUPLICATE, "sn ws + 1022 after a move around the window");
          expect_verdict(words[4], ACCEPT, "sn ws + 1024 after a move around the window");
        end
        check_session_state(12);
      end

      // a stream past the window end, each sn moving the start by one
      open_session(13, key_of(13), 12'd40);
      for (int sn = 40; sn < 40 + 1024 + 140; sn++) void'(send(0, 13, 12'(sn)));
      wait_drained();
      for (int sn = 1000; sn < 40 + 1024 + 140; sn += 3) void'(send(1 + sn % 2, 13, 12'(sn)));
      wait_drained();
      check_session_state(13);
      close_session(12);
      close_session(13);
      wait_drained();

      // random requests and moves
      for (int s = 4; s < 8; s++) open_session(s, key_of(s), 12'(below(4096)));
      repeat (2000) begin
        int        s = 4 + below(4);
        int        l = below(3);
        bit [11:0] sn;
        bit [3:0]  flags = spare_flags();
        model = tracker.lead();
        sn = model.head[s] + 12'(below(48)) - 12'(8);
        if (chance(120)) begin
          flags |= BAR;
          sn = model.window_start[s] + 12'(below(2200));
        end
        if (chance(50)) sn = model.window_start[s] + 12'(1024 + below(1024));
        if (chance(30)) sn = model.window_start[s] - 12'(below(2048));
        if (chance(10) && !export_waiting[s]) begin
          flags |= EXPORT;
          export_waiting[s] = 1;
        end
        void'(send(l, s, sn, flags, below(2)));
        if (link_queue[l].size() > 6) wait_steps(6);
      end
      wait_drained();
      for (int s = 0; s < 8; s++) check_session_state(s);
      close_all();
    endtask

    // bitmap export

    task run_bitmap();
      link_word w;
      link_word words [$];

      power_up();
      open_sessions(0, 15);

      // exports against updates of the same session
      for (int round = 0; round < 24; round++) begin
        int        s = below(4);
        bit [11:0] base = tracker.lead().head[s];
        for (int i = 0; i < 40; i++) void'(send(1 + i % 2, s, base + 12'(i + (i % 5 == 2 ? 40 : 0))));
        void'(send(0, s, base + 12'(below(60)), EXPORT, below(30)));
        wait_drained();
      end

      // DR-4: a move, then the sn at the old window start, with an export between
      for (int round = 0; round < 4; round++) begin
        int        s = 4 + round;
        bit [11:0] ssn = 12'h03F + 12'(1100 * round);
        open_session(s, key_of(s), ssn);
        for (int i = 0; i < 1024; i++) void'(send(0, s, ssn + 12'(i)));
        wait_drained();
        if (round % 2 == 0) begin
          void'(send(0, s, ssn + 12'h401));
          void'(send(0, s, ssn + 12'h002, BAR | EXPORT));
          w = send(0, s, ssn + 12'h400, 0, round == 0 ? 0 : 40);
        end else begin
          void'(send(0, s, ssn + 12'h401));
          void'(send(1, s, ssn + 12'h002, BAR | EXPORT));
          w = send(2, s, ssn + 12'h400, 0, 1);
        end
        wait_drained();
        expect_verdict(w, ACCEPT, "sn at the old window start after a move");
        void'(send(0, s, ssn, BAR | EXPORT));
        wait_drained();
      end

      // rows read while they are written, stale rows becoming current
      for (int round = 0; round < 12; round++) begin
        int        s = 8 + round % 4;
        int        other = 16 + round % 8;
        bit [11:0] ws;
        if (round < 8 && !tracker.lead().enabled[other]) open_session(other, key_of(other), 0);
        ws = tracker.lead().window_start[s];
        for (int i = 0; i < 200; i++) void'(send(0, s, ws + 12'(below(1024))));
        wait_drained();
        ws = tracker.lead().window_start[s];
        void'(send(0, s, ws + 12'(256 + below(512)), BAR, 0));
        wait_drained();
        ws = tracker.lead().window_start[s];
        void'(send(1, s, ws, BAR | EXPORT));
        for (int i = 0; i < 48; i++) begin
          void'(send(2, s, ws + 12'(64 * ((i + round) % 16) + below(64)), 0, 0));
          void'(send(2, round < 8 ? other : (s + 1) % 16, 12'(below(4096)), 0, 0));
        end
        wait_drained();
      end

      // merged requests and the order across sessions
      for (int round = 0; round < 6; round++) begin
        void'(send(0, 12, 12'(below(4096)), BAR | EXPORT));
        w = send(0, 13, 12'(below(4096)), EXPORT);
        void'(send(0, 13, w.sn(), EXPORT, 2));
        void'(send(0, 14, 12'(below(4096)), EXPORT));
        void'(send(0, 15, 12'(below(4096)), EXPORT));
        wait_drained();
      end

      // an export read while its session moves the window by data, one sn
      // at a time, with every cycle's P1 read on the same bank so that each
      // row waits for a bubble. Positions that leave the window take newer
      // sequence numbers, which no export of the old start may show. A second
      // request of the session follows the first by a few words.
      for (int round = 0; round < 4; round++) begin
        int        s = 16 + round;
        int        other = 20 + round;
        bit [11:0] ws = 12'(64 * round + (round % 2 == 1 ? 0 : 21));
        open_session(s, key_of(s), ws);
        void'(send(1, s, ws, BAR | EXPORT));
        for (int j = 0; j < 300; j++) begin
          void'(send(1, s, ws + 12'(1024 + j), j == 2 + 2 * round ? EXPORT : 0));
          void'(send(2, other, 12'(below(4096))));
        end
        wait_drained();
      end

      // a second request while the export runs, slowed down by a stream on
      // the same bank. Its word sets a bit in the first row read (round 0),
      // which an export that has read that row cannot show, so it needs an
      // export of its own, or in a row read much later (round 1).
      for (int round = 0; round < 2; round++) begin
        int        s = 17;
        int        other = 21;
        bit [11:0] ws = 12'(128 + 64 * round);
        if (!tracker.lead().enabled[other]) open_session(other, key_of(other), 0);
        open_session(s, key_of(s), ws);
        void'(send(1, s, ws + 12'd1, EXPORT));
        void'(send(1, s, ws + (round == 0 ? 12'd2 : 12'd770), EXPORT, 60));
        for (int j = 0; j < 360; j++) void'(send(2, other, 12'(below(4096))));
        wait_drained();
        void'(send(0, s, ws));
        wait_drained();
      end
      close_all();
    endtask

    // release backpressure

    task stream(int l, int s, int count, int pause = 0);
      for (int i = 0; i < count; i++) begin
        void'(send(l, s, next_sn[s], spare_flags(), pause));
        next_sn[s]++;
      end
    endtask

    task run_backpressure();
      link_word words [$];
      link_word w;
      longint   frozen;

      power_up();
      open_sessions(0, 9);
      for (int s = 0; s < 10; s++) next_sn[s] = tracker.lead().head[s];

      // held low and released under full load
      fork
        for (int l = 0; l < 3; l++) stream(l, l, 600);
        begin
          wait_steps(150);
          rel_force_low = 1;
          wait_steps(300);
          frozen = transfers;
          wait_steps(100);
          if (transfers != frozen) fail("links kept transferring while rel_tready was held low");
          rel_force_low = 0;
        end
      join
      wait_drained();

      // one link alone against a full descriptor path
      stream(0, 3, 400);
      wait_steps(60);
      rel_force_low = 1;
      wait_steps(400);
      rel_force_low = 0;
      wait_drained();

      // a run waits while its slots fill again
      words.delete();
      for (int sn = 1; sn < 32; sn++) words.push_back(send(0, 9, tracker.lead().head[9] + 12'(sn)));
      wait_drained();
      begin
        bit [11:0] h = tracker.lead().head[9];
        rel_force_low = 1;
        wait_steps(4);
        words.push_front(send(1, 9, h));
        wait_answered(words[0]);
        w = send(2, 9, h + 12'd33);
        wait_answered(w);
        wait_steps(120);
        expect_held(w, "sn 33 while the run waits");
        rel_force_low = 0;
        wait_drained();
        expect_released(words, "run of 32 held by rel_tready");
        expect_held(w, "sn 33 before sn 32");
        words.delete();
        words.push_back(send(0, 9, h + 12'd32));
        words.push_back(w);
        wait_drained();
        expect_released(words, "sn 32 and 33");
      end

      // MSG-5: while a 16-beat run of session 8 reads both banks of its group,
      // session 9 stores sn x and then sn x + 32 into the same slot
      for (int round = 0; round < 8; round++) begin
        bit [11:0] run_head = tracker.lead().head[8];
        bit [11:0] h = tracker.lead().head[9];
        bit [11:0] x = h + 12'(2 + round % 2);
        link_word  first;
        link_word  second;
        for (int sn = 1; sn < 32; sn++) void'(send(sn % 3, 8, run_head + 12'(sn)));
        wait_drained();
        void'(send(0, 8, run_head));
        first = send(1, 9, x, 0, round / 2);
        second = send(2, 9, x + 12'd32, 0, round / 2 + 1 + round % 3);
        wait_drained();
        expect_verdict(second, ACCEPT, "sn x + 32 after sn x");
        words.delete();
        words.push_back(first);
        expect_released(words, "sn x passed by sn x + 32");
        expect_held(second, "sn x + 32 in the slot of sn x");
        for (int sn = 1; sn < 32; sn++) words.push_back(send(sn % 3, 9, x + 12'(sn)));
        words.push_back(second);
        wait_drained();
        expect_released(words, "sn x + 1 to x + 32");
      end

      // random backpressure under load with pairs on two links
      rel_low_per_thousand = 400;
      rel_low_burst = 6;
      fork
        for (int i = 0; i < 300; i++) begin
          bit [11:0] sn = next_sn[4];
          void'(send(0, 4, sn + 1));
          void'(send(1, 4, sn));
          next_sn[4] += 2;
        end
        stream(2, 5, 300);
        stream(2, 6, 300);
      join
      wait_drained();
      rel_low_per_thousand = 0;
      close_all();
    endtask

    // low rate

    task traffic_low(int count);
      for (int i = 0; i < count; i++) begin
        int s = below(3);
        if (chance(60)) next_sn[s]++;
        void'(send(0, s, next_sn[s], chance(20) ? EXPORT : spare_flags(), below(2)));
        next_sn[s]++;
        if (link_queue[0].size() > 6) wait_steps(6);
      end
    endtask

    task run_lowrate();
      bit [31:0] value;
      bit [1:0]  status;
      bit [31:0] data;
      int        waited;

      power_up();
      open_sessions(0, 5);
      for (int s = 0; s < 6; s++) next_sn[s] = tracker.lead().head[s];
      expect_register(CLOCK_STATUS, 32'h1, 32'h1F);

      // high to low under traffic
      for (int l = 0; l < 3; l++) stream(l, l, 200);
      wait_steps(80);
      switch_rate(1);
      expect_register(CLOCK_STATUS, 32'h2, 32'h1F);
      if (rate_high_seen) fail("rate_high is high in low rate");

      // traffic on link 0 alone
      traffic_low(400);
      void'(send(0, 0, next_sn[0], BAR | EXPORT));
      wait_sent(0);
      wait_steps(200);
      if (flying[1].size() > 0 || flying[2].size() > 0) fail("links 1 and 2 transferred in low rate");

      // low to high under traffic on link 0
      traffic_low(60);
      switch_rate(0);
      expect_register(CLOCK_STATUS, 32'h1, 32'h1F);
      for (int l = 0; l < 3; l++) stream(l, 3 + l, 150);
      wait_drained();

      // a switch to a stopped PLL, and back
      switch_rate(1);
      wait_drained();
      mac_running = 0;
      fork
        ring_access(WRITE, CLOCK_SELECT, 0, status, data);
        begin
          waited = 0;
          while (!rate_busy_seen && waited < 2000) begin
            @(step_done);
            waited++;
          end
          if (!rate_busy_seen) fail("rate_busy did not rise for the switch to the stopped PLL");
        end
      join
      if (status != 0) fail("CLOCK_SELECT write towards the stopped PLL was refused");
      wait_ring(20);
      read_register(CLOCK_STATUS, value);
      if (value[3:0] != 4'b1000) fail($sformatf("CLOCK_STATUS %h with the stopped PLL selected", value));
      write_register(CLOCK_SELECT, 1);
      track_low = 1;
      waited = 0;
      while (rate_busy_seen && waited < 4000) begin
        @(step_done);
        waited++;
      end
      if (rate_busy_seen || rate_high_seen) fail("the switch back to sys_clk did not complete");
      expect_register(CLOCK_STATUS, 32'h2, 32'h1F);
      traffic_low(100);
      wait_drained();
      mac_running = 1;
      wait_steps(20);
      switch_rate(0);
      for (int l = 0; l < 3; l++) stream(l, l, 100);
      wait_drained();

      // the switch reads as unfinished until the pause after it ends
      write_register(RATE_PAUSE, 1500);
      for (int low = 1; low >= 0; low--) begin
        fork
          switch_rate(low[0]);
          begin
            wait_ring(2);
            while (ring_waiting) @(ring_step_done);
            wait_ring(20);
            read_register(CLOCK_STATUS, value);
            if (!rate_busy_seen) fail("rate_busy fell before CLOCK_STATUS was read in the pause");
            else if (!value[3]) fail($sformatf("CLOCK_STATUS %h in the pause after a switch shows it finished", value));
          end
        join
        wait_ring(8);
        expect_register(CLOCK_STATUS, low ? 32'h2 : 32'h1, 32'h1F);
      end
      write_register(RATE_PAUSE, 64);
      close_all();
    endtask

    // ring registers

    task run_ring();
      bit [31:0] value;
      bit [1:0]  status;
      bit [31:0] data;
      link_word  words [$];
      link_word  w;
      bit [11:0] missing [12] = '{12'h003, 12'h00F, 12'h014, 12'h0FF, 12'h120, 12'h13F, 12'h1FF, 12'h220, 12'h23F, 12'h300,
                                  12'h800, 12'hFFF};

      power_up();

      // reset values
      expect_register(RING_ID, 32'h524F4201);
      expect_register(CLOCK_SELECT, 0, 32'h1);
      expect_register(CLOCK_STATUS, 32'h1, 32'h1F);
      expect_register(RATE_PAUSE, 64, 32'hFFFF);
      expect_register(TICK_RELOAD_HIGH, 900, 32'hFFFF);
      expect_register(TICK_RELOAD_LOW, 400, 32'hFFFF);
      expect_register(HOLE_TIMEOUT, 0, 32'hFF);
      for (int s = 0; s < SESSIONS; s++) begin
        expect_register(SESSION + 12'(s), 0);
        expect_register(SESSION_STATE + 12'(s), 0);
      end

      // read and write
      foreach (missing[i]) begin
        read_register(missing[i], value, 2);
        write_register(missing[i], 32'h5A5A_0001, 2);
      end
      write_register(RING_ID, 32'h1234, 2);
      write_register(CLOCK_STATUS, 32'h6, 2);
      write_register(SESSION_STATE + 12'd3, 32'h8000_0123, 2);
      expect_register(RING_ID, 32'h524F4201);
      expect_register(SESSION_STATE + 12'd3, 0);
      write_register(RATE_PAUSE, 32'h0000_1234);
      expect_register(RATE_PAUSE, 32'h1234, 32'hFFFF);
      write_register(RATE_PAUSE, 64);
      write_register(TICK_RELOAD_HIGH, 32'h0000_A55A);
      expect_register(TICK_RELOAD_HIGH, 32'hA55A, 32'hFFFF);
      write_register(TICK_RELOAD_HIGH, 900);
      write_register(TICK_RELOAD_LOW, 32'h0000_5AA5);
      expect_register(TICK_RELOAD_LOW, 32'h5AA5, 32'hFFFF);
      write_register(TICK_RELOAD_LOW, 400);
      write_register(HOLE_TIMEOUT, 32'h0000_00C3);
      expect_register(HOLE_TIMEOUT, 32'hC3, 32'hFF);
      write_register(HOLE_TIMEOUT, 0);
      write_register(CLOCK_SELECT, 0);
      wait_steps(100);
      if (!rate_high_seen) fail("a CLOCK_SELECT write of the same value changed the rate");
      write_session(SESSIONS - 1, {1'b0, 3'b000, 12'd2222, 16'hBEEF});
      expect_register(SESSION + 12'(SESSIONS - 1), {1'b0, 3'b000, 12'd2222, 16'hBEEF}, 32'h8FFF_FFFF);
      for (int s = 0; s < SESSIONS; s++) begin
        open_session(s, key_of(s), 12'(s * 131));
        expect_register(SESSION + 12'(s), {1'b1, 3'b000, 12'(s * 131), key_of(s)}, 32'h8FFF_FFFF);
        check_session_state(s);
      end

      // packets for other nodes
      for (int i = 0; i < 24; i++) begin
        bit [1:0] kind = 2'(i % 4);
        bit [5:0] node = (kind == 1 || kind == 2 || i % 3 == 0) ? 6'(below(64)) : NODE;
        if ((kind == 1 || kind == 2) && node == NODE) node = NODE + 6'd1;
        forward({kind, node, 2'(below(4)), 10'(below(1024)), 12'(below(4096))}, random32());
        wait_ring(below(4));
      end
      wait_ring(8);
      if (forwards.size() > 0) fail($sformatf("%0d forwarded ring packets did not come back", forwards.size()));

      // a session opened at 2500
      open_session(0, key_of(0), 2500);
      words.delete();
      for (int sn = 2500; sn < 2540; sn++) words.push_back(send(sn % 3, 0, 12'(sn)));
      w = send(0, 0, 2499, 0, 4);
      wait_drained();
      expect_released(words, "session opened at 2500");
      expect_verdict(w, DUPLICATE, "sn just behind 2500");
      check_session_state(0);

      // reuse with a new key while the old key holds descriptors
      words.delete();
      for (int sn = 2541; sn < 2560; sn++) words.push_back(send(0, 0, 12'(sn)));
      wait_drained();
      expect_held(words[0], "stored behind a hole");
      begin
        bit [15:0] old_key = session_key[0];
        link_word  fresh [$];
        open_session(0, 16'h7777, 2541);
        expect_released(words, "stored descriptors released on reuse");
        w = send_key(1, old_key, 2560);
        for (int sn = 2541; sn < 2550; sn++) fresh.push_back(send(2, 0, 12'(sn)));
        wait_drained();
        expect_verdict(w, NO_SESSION, "old key after reuse");
        expect_released(fresh, "new key after reuse");
        foreach (fresh[i])
          if (released_at[fresh[i].data[63:0]] < released_at[words[words.size() - 1].data[63:0]])
            fail("a descriptor of the new key came out ahead of the old key's");
      end

      // MSG-3: close and reopen at once while rel_tready holds every release
      for (int round = 0; round < 2; round++) begin
        bit [11:0] h = tracker.lead().head[1];
        link_word  fresh [$];
        bit        closed = 0;
        words.delete();
        rel_force_low = 1;
        words.push_back(send(0, 1, h));
        for (int sn = 2; sn < 5; sn++) words.push_back(send(sn % 3, 1, h + 12'(sn)));
        foreach (words[i]) wait_answered(words[i]);
        fork
          begin
            close_session(1);
            closed = 1;
            open_session(1, key_of(1), h + 12'd100);
          end
          begin
            while (!closed) @(step_done);
            wait_ring(4 + 10 * round);
            expect_held(words[0], "sn 0 while rel_tready is low");
            rel_force_low = 0;
          end
        join
        for (int sn = 100; sn < 108; sn++) fresh.push_back(send(sn % 3, 1, h + 12'(sn)));
        wait_drained();
        expect_released(words, "descriptors owed by the closed session");
        expect_released(fresh, "descriptors of the reopened session");
        if (released_at.exists(fresh[0].data[63:0]) && released_at.exists(words[3].data[63:0]) &&
            released_at[fresh[0].data[63:0]] < released_at[words[3].data[63:0]])
          fail("a descriptor of the reopened session came out ahead of the closed session's");
      end

      // MSG-1: frames of session 2 matched on link 1 while links 0 and 2
      // stream, and a close of session 2 from the ring
      for (int s = 4; s < 6; s++) next_sn[s] = tracker.lead().head[s];
      for (int round = 0; round < 4; round++) begin
        bit [11:0] h = tracker.lead().head[2];
        link_word  frames [$];
        link_word  accepted [$];
        bit        closed_seen = 0;
        fork
          begin
            stream(0, 4, 150);
            stream(2, 5, 150);
            for (int i = 0; i < 80; i++) frames.push_back(send(1, 2, h + 12'(i), 0, 1));
          end
          begin
            wait_steps(20 + 23 * round);
            close_session(2);
          end
        join
        wait_drained();
        foreach (frames[i]) begin
          if (frames[i].verdict == NO_SESSION) begin
            closed_seen = 1;
          end else if (closed_seen || frames[i].verdict != ACCEPT) begin
            fail($sformatf("frame %0d of a closing session got verdict %0d", i, frames[i].verdict));
          end else begin
            accepted.push_back(frames[i]);
          end
        end
        if (!closed_seen || accepted.size() == 0) fail("the close did not fall between the frames of link 1");
        expect_released(accepted, "frames answered before the close");
        w = send(1, 2, h + 12'd80);
        wait_drained();
        expect_verdict(w, NO_SESSION, "frame after the close");
        open_session(2, key_of(2), h + 12'd200);
      end

      // session writes against traffic
      for (int s = 4; s < 8; s++) next_sn[s] = tracker.lead().head[s];
      for (int round = 0; round < 6; round++) begin
        fork
          begin
            stream(0, 4, 120);
            stream(1, 5, 120);
            stream(2, 6, 120);
            for (int i = 0; i < 60; i++) begin
              void'(send(i % 3, 7, next_sn[7], 0, 1));
              next_sn[7]++;
            end
          end
          begin
            wait_steps(30 + 20 * round);
            if (round % 2 == 0) open_session(7, key_of(7) ^ 16'(round + 1), 12'(round * 300));
            else close_session(7);
            if (round % 2 == 0) next_sn[7] = 12'(round * 300);
          end
        join
        wait_drained();
        if (round % 2 == 1) open_session(7, key_of(7), next_sn[7]);
      end

      // core in reset
      fork
        core_reset(1500);
        begin
          wait_ring(3);
          read_register(CLOCK_STATUS, value);
          if (!value[4]) fail("CLOCK_STATUS does not show the core in reset");
          expect_register(RING_ID, 32'h524F4201);
          read_register(RATE_PAUSE, value, 1);
          write_register(HOLE_TIMEOUT, 5, 1);
          write_session(2, {1'b1, 3'b000, 12'd5, 16'h4242}, 1);
        end
      join
      wait_steps(10);
      expect_register(CLOCK_STATUS, 32'h1, 32'h1F);
      expect_register(HOLE_TIMEOUT, 0, 32'hFF);
      expect_register(SESSION + 12'd2, 0);
      w = send_key(0, 16'h4242, 5);
      wait_drained();
      expect_verdict(w, NO_SESSION, "session written while the core was in reset");

      // test_mode puts the node on scan_clk, which the bench drives in step
      // with ring_clk but 0.7 ns ahead of it. test_mode is a static input, and
      // the core ports are not checked once it has moved the core clock in
      // mid-run, so this comes last.
      wait_drained();
      monitor_on = 0;
      pin_test_mode = 1;
      ->pins_changed;
      wait_ring(4);
      for (int i = 0; i < 8; i++) begin
        bit [1:0] kind = 2'(i % 4);
        forward({kind, kind == 0 || kind == 3 ? NODE : NODE + 6'd1 + 6'(i), 2'(i), 10'(97 * i), 12'(333 * i)}, random32());
        wait_ring(i % 3);
      end
      wait_ring(8);
      if (forwards.size() > 0) fail($sformatf("%0d ring packets were not forwarded in test mode", forwards.size()));
      expect_register(RING_ID, 32'h524F4201);
    endtask

    // resets

    task steady_traffic(int count);
      for (int i = 0; i < count; i++)
        for (int l = 0; l < 3; l++) begin
          void'(send(l, l, next_sn[l], spare_flags()));
          next_sn[l]++;
        end
    endtask

    task reopen(int first, int last);
      for (int s = first; s <= last; s++) begin
        open_session(s, key_of(s), next_sn[s]);
      end
    endtask

    task ring_reset_pulse(int length);
      ring_reset_at = ring_cycle;
      pin_ring_rst_n = 0;
      ->pins_changed;
      ring_aborted = 1;
      wait_ring(length);
      #3;
      pin_ring_rst_n = 1;
      ->pins_changed;
      // the synchronizer releases in two edges, so the first request is sampled at the third
      wait_ring(1);
    endtask

    task run_reset();
      bit [31:0] value;
      bit [31:0] prior;
      bit [1:0]  status;
      bit [31:0] data;
      link_word  w;
      link_word  held [3];
      int        rise;

      power_up();
      for (int s = 0; s < 4; s++) next_sn[s] = 12'(below(4096));
      reopen(0, 3);

      // core alone in mid-traffic, then a transfer and a ring request at once
      steady_traffic(100);
      wait_steps(60);
      core_reset(12);
      for (int l = 0; l < 3; l++) begin
        link_queue[l].delete();
        held[l] = on_pins[l];
      end
      read_register(RATE_PAUSE, value, -1);
      rise = 0;
      while (!ready_seen[0] && rise < 100) begin
        @(step_done);
        rise++;
      end
      if (!ready_seen[0]) fail("link 0 ready did not rise after the core reset");
      wait_drained();
      for (int l = 0; l < 3; l++)
        if (held[l] != null) expect_verdict(held[l], NO_SESSION, "word held through a core reset");
      expect_register(RATE_PAUSE, 64, 32'hFFFF);
      for (int s = 0; s < 4; s++) expect_register(SESSION + 12'(s), 0);
      reopen(0, 3);

      // ring alone in mid-traffic, cut after the header, after the whole packet,
      // and while the core holds the write for lack of a command credit
      for (int round = 0; round < 3; round++) begin
        bit [31:0] written = {1'b1, 3'b000, 12'(77 + round), 16'hCAFE ^ 16'(round)};
        read_register(SESSION + 12'd3, prior);
        if (round == 2) begin
          rel_force_low = 1;
          steady_traffic(40);
          wait_steps(250);
        end
        fork
          if (round < 2) steady_traffic(300);
          begin
            wait_steps(50);
            fork
              write_session(3, written, -1);
              begin
                wait_ring(round == 0 ? 2 : round == 1 ? 4 : 12);
                ring_reset_pulse(3);
                if (round == 2) begin
                  wait_steps(40);
                  rel_force_low = 0;
                end
              end
            join
            read_register(SESSION + 12'd3, value);
            if ((value & 32'h8FFF_FFFF) == written) begin
              if (round == 0) fail("a write cut after its header was performed");
              tracker.write_pending = 1;
              tracker.write_done(cycle + 1);
              session_key[3] = written[15:0];
              next_sn[3] = written[27:16];
            end else if ((value & 32'h8FFF_FFFF) != (prior & 32'h8FFF_FFFF)) begin
              fail($sformatf("SESSION[3] reads %h after a ring reset during its write", value));
            end
            expect_register(RATE_PAUSE, 64, 32'hFFFF);
          end
        join
        wait_drained();
      end

      // DR-9: a core reset in idle, then every key configured before it
      for (int s = 4; s < SESSIONS; s++) open_session(s, key_of(s), 12'(below(4096)));
      wait_drained();
      wait_steps(50);
      core_reset(10);
      wait_steps(10);
      begin
        link_word stale [$];
        for (int s = 0; s < SESSIONS; s++) stale.push_back(send(s % 3, s, tracker.lead().head[s]));
        stale.push_back(send_key(0, 16'h0000, 0));
        wait_drained();
        foreach (stale[i]) expect_verdict(stale[i], NO_SESSION, $sformatf("key %h after a core reset in idle", stale[i].key()));
      end

      // DR-10: a short core reset in the middle of a ring write
      for (int offset = 0; offset < 14; offset++) begin
        fork
          ring_access(WRITE, SESSION + 12'd2, {1'b1, 3'b000, 12'd9, 16'hD00D}, status, data);
          begin
            wait_ring(2);
            wait_steps(offset * 3);
            core_reset(8);
          end
        join
        wait_steps(20);
        read_register(SESSION + 12'd2, value);
        if (status == 1 && value[31]) fail($sformatf("a write answered with status 1 was performed (offset %0d)", offset));
        if (value[31]) begin
          tracker.write_start(2, {1'b1, 3'b000, 12'd9, 16'hD00D}, cycle);
          tracker.write_done(cycle + 1);
          session_key[2] = 16'hD00D;
        end
        w = send_key(0, 16'hD00D, 9);
        wait_drained();
        expect_verdict(w, value[31] ? ACCEPT : NO_SESSION, "MPDU after a write cut by a core reset");
        if (value[31]) close_session(2);
      end

      // DR-7: a core reset in low rate with mac_clk stopped
      reopen(0, 0);
      switch_rate(1);
      mac_running = 0;
      wait_steps(20);
      core_reset(12);
      rise = 0;
      while (!ready_seen[0] && rise < 200) begin
        @(step_done);
        rise++;
      end
      if (!ready_seen[0]) fail("core_clk did not keep running on sys_clk through a core reset");
      if (rate_high_seen) fail("rate_high is high after a core reset in low rate");
      expect_register(CLOCK_STATUS, 32'h2, 32'h1F);
      reopen(0, 0);
      for (int i = 0; i < 40; i++) begin
        void'(send(0, 0, next_sn[0]));
        next_sn[0]++;
      end
      wait_drained();
      mac_running = 1;
      wait_steps(20);
      switch_rate(0);
      reopen(1, 3);
      steady_traffic(40);
      wait_drained();

      // both in mid-traffic
      steady_traffic(100);
      wait_steps(60);
      @(step_done);
      core_reset_step = cycle;
      core_reset_flushed = 0;
      reset_complained = 0;
      if (trace) $display("TRACE %0d core and ring reset", cycle + 1);
      pin_core_rst_n = 0;
      ->pins_changed;
      ring_reset_at = ring_cycle;
      pin_ring_rst_n = 0;
      ->pins_changed;
      wait_steps(30);
      #1.3;
      pin_core_rst_n = 1;
      pin_ring_rst_n = 1;
      ->pins_changed;
      core_reset_step = -1;
      for (int l = 0; l < 3; l++) link_queue[l].delete();
      // the ring node leaves reset two edges after the pin, and the wait
      // also returns on an edge event already fired, so two are waited for
      wait_ring(2);
      expect_register(RING_ID, 32'h524F4201);
      wait_drained();
      expect_register(CLOCK_SELECT, 0, 32'h1);
      for (int s = 0; s < 4; s++) expect_register(SESSION + 12'(s), 0);
      reopen(0, 3);
      close_all();

      // a minimum core reset swept across a CLOCK_SELECT write, from before
      // its decode to after the grant
      for (int offset = 0; offset <= 40; offset++) begin
        fork
          ring_access(WRITE, CLOCK_SELECT, 1, status, data);
          begin
            while (ring_data_sent < 0) @(step_done);
            wait_steps(offset);
            core_reset(8);
          end
        join
        if (status != 0) fail($sformatf("CLOCK_SELECT write cut by a core reset gave status %0d (offset %0d)", status, offset));
        read_register(CLOCK_SELECT, value);
        track_low = value[0];
        tracker.tick_reload = track_low ? tick_low : tick_high;
        wait_steps(300);
        if (rate_busy_seen || rate_high_seen == value[0])
          fail($sformatf("rate_busy %0d and rate_high %0d with CLOCK_SELECT %0d after a core reset in a switch (offset %0d)",
                         rate_busy_seen, rate_high_seen, value[0], offset));
        if (value[0]) switch_rate(0);
      end
    endtask

    // design-review races

    task run_races();
      link_word words [$];
      link_word w;
      bit [11:0] h;
      longint    start_cycle;
      longint    start_count;
      real       rate;
      int        early = 0;
      int        filled = 0;

      power_up();
      open_sessions(0, SESSIONS - 1);

      // DR-1: neighbours swapped across links
      for (int round = 0; round < 40; round++) begin
        int s = round % 4;
        h = tracker.lead().head[s];
        words.delete();
        case (round % 4)
          0: begin
            words.push_back(send(0, s, h));
            words.push_back(send(1, s, h + 1));
          end
          1: begin
            words.push_back(send(0, s, h, 0, 1));
            words.push_back(send(1, s, h + 1));
          end
          2: begin
            words.push_back(send(0, s, h));
            words.push_back(send(1, s, h + 1, 0, 1));
          end
          default: begin
            words.push_back(send(0, s, h));
            words.push_back(send(1, s, h + 1));
            words.push_back(send(2, s, h + 2));
          end
        endcase
        wait_drained();
        expect_released(words, "neighbours swapped across links");
      end

      // DR-1: an advance and a request racing a queued descriptor
      for (int round = 0; round < 16; round++) begin
        int s = 4 + round % 4;
        h = tracker.lead().head[s];
        words.delete();
        words.push_back(send(round % 3, s, h + 5));
        if (round % 2 == 0) void'(send((round + 1) % 3, s, h + 6, BAR, round % 3));
        else void'(send((round + 1) % 3, s, h + 40, 0, round % 3));
        wait_drained();
        if (words[0].verdict == ACCEPT) expect_released(words, "queued descriptor passed by the head");
      end

      // DR-3: one session over two links arriving 1, 0, 3, 2
      h = tracker.lead().head[8];
      for (int i = 0; i < 1500; i++) begin
        void'(send(0, 8, h + 12'(2 * i + 1)));
        void'(send(1, 8, h + 12'(2 * i), 0, i == 0 ? 1 : 0));
      end
      wait_steps(100);
      start_cycle = cycle;
      start_count = transfers;
      wait_steps(2000);
      rate = 1000.0 * real'(transfers - start_count) / real'(cycle - start_cycle);
      note($sformatf("NOTE one session over two links: %0.1f MPDUs per 1000 cycles", rate));
      if (rate < 990.0) fail($sformatf("one session over two links reaches %0.1f MPDUs per 1000 cycles, below 990", rate));
      wait_drained();

      // DR-5: a retry after a skip
      h = tracker.lead().head[9];
      words.delete();
      for (int sn = 1; sn < 64; sn++) words.push_back(send(0, 9, h + 12'(sn)));
      w = send(1, 9, h, 0, 80);
      wait_drained();
      expect_released(words, "A-MPDU that lost its first sn");
      expect_verdict(w, LATE, "retry after the head passed it");

      // 32 ahead with the head's slot missing
      h = tracker.lead().head[10];
      words.delete();
      for (int sn = 1; sn < 32; sn++) words.push_back(send(2, 10, h + 12'(sn)));
      wait_drained();
      expect_held(words[0], "sn 1 behind an empty head");
      words.push_back(send(0, 10, h + 12'd32));
      wait_drained();
      expect_released(words, "sn 1 to 32 after sn 32");
      if (tracker.lead().head[10] != h + 12'd33) fail("head did not move past sn 32");
      w = send(1, 10, h);
      wait_drained();
      expect_verdict(w, LATE, "sn 0 after sn 32");

      // MSG-2: the advance lands on a stored slot and runs on over it
      for (int round = 0; round < 4; round++) begin
        link_word stored;
        link_word far;
        h = tracker.lead().head[10];
        stored = send(round % 3, 10, h + 12'd1);
        wait_drained();
        expect_held(stored, "sn 1 behind an empty head");
        far = send((round + 1) % 3, 10, h + 12'd32, 0, round);
        wait_drained();
        expect_verdict(far, ACCEPT, "sn 32 with sn 1 stored");
        words.delete();
        words.push_back(stored);
        expect_released(words, "sn 1 passed by the advance to sn 32");
        expect_held(far, "sn 32 before sn 2 to 31");
        if (tracker.lead().head[10] != h + 12'd2) fail("head did not run over the stored sn 1");
        for (int sn = 2; sn < 32; sn++) words.push_back(send(sn % 3, 10, h + 12'(sn)));
        words.push_back(far);
        wait_drained();
        expect_released(words, "sn 1 to 32 after the advance");
      end

      // DR-15: same-row updates one and two operations apart
      for (int round = 0; round < 30; round++) begin
        int        s = 11 + round % 3;
        bit [11:0] ws = tracker.lead().window_start[s];
        bit [11:0] row = ws + 12'(64 * below(16));
        words.delete();
        for (int i = 0; i < 8; i++) begin
          words.push_back(send(0, s, row + 12'(8 * i + below(8))));
          if (round % 2 == 1) void'(send(0, 14 + i % 4, 12'(below(4096))));
        end
        wait_drained();
        foreach (words[i]) void'(send(1, s, words[i].sn()));
        void'(send(2, s, ws, BAR | EXPORT, 4));
        wait_drained();
      end

      // DR-2: a hole filled while later descriptors arrive and a timeout falls due
      clear_holes();
      write_register(TICK_RELOAD_HIGH, 40);
      write_register(HOLE_TIMEOUT, 2);
      wait_steps(1000);
      for (int round = 0; round < 16; round++) begin
        int       s = 16 + round % 8;
        link_word creator;
        link_word fill;
        h = tracker.lead().head[s];
        creator = send(2, s, h + 1);
        wait_drained();
        wait_steps(50 + 10 * round);
        fill = send(0, s, h);
        for (int i = 2; i < 6; i++) void'(send(1 + i % 2, s, h + 12'(i)));
        wait_drained();
        wait_steps(260);
        wait_drained();
        if (fill.verdict == LATE) begin
          early++;
          check_skip(creator, creator, 2, 40, "timeout racing a hole fill");
        end else begin
          filled++;
        end
      end
      note($sformatf("NOTE timeout against hole fill: the timeout went first %0d times, the fill %0d times", early, filled));
      wait_no_holes(4000);
      write_register(HOLE_TIMEOUT, 0);
      close_all();
    endtask


    // main

    task run();
      int seed = 1;
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h0000_0100_0000_01B3;
      errors = 0;
      concluded = 0;
      cycle = 0;
      ring_cycle = 0;
      monitor_on = 0;
      ring_monitor_on = 0;
      word_count = 0;
      handle_count = 0;
      transfers = 0;
      scramble_idle = 1;
      trace = $test$plusargs("trace");
      rel_force_low = 0;
      rel_low_per_thousand = 0;
      rel_low_burst = 1;
      rel_low_left = 0;
      rel_hold = 0;
      run_open = 0;
      run_session = 0;
      bitmap_open = 0;
      bitmap_beats = 0;
      exports_seen = 0;
      uncontended = 0;
      core_reset_step = -1;
      core_reset_flushed = 1;
      reset_complained = 0;
      rate_pause = 64;
      tick_high = 900;
      tick_low = 400;
      ring_waiting = 0;
      ring_aborted = 0;
      ring_tag = 0;
      ring_data_sent = -1;
      ring_answered = 0;
      ring_partial = 0;
      ring_reset_at = 0;
      ring_latency_worst = 0;
      for (int i = 0; i < 1024; i++) busy_mark[i] = -1;
      for (int i = 0; i < 64; i++) latency_histogram[i] = 0;
      for (int s = 0; s < SESSIONS; s++) begin
        session_key[s] = key_of(s);
        export_waiting[s] = 0;
        next_sn[s] = 0;
        partner[s] = -1;
      end
      for (int l = 0; l < 3; l++) begin
        on_pins[l] = null;
        ready_seen[l] = 0;
      end
      rate_busy_seen = 0;
      rate_high_seen = 1;
      busy_before = 0;
      busy_cut = 0;
      busy_ready = 0;
      busy_rise_ns = 0;
      pin_core_rst_n = 0;
      pin_ring_rst_n = 0;
      pin_test_mode = 0;
      pin_rel_tready = 1;
      pin_ring_valid = 0;
      pin_ring_data = 0;
      for (int l = 0; l < 3; l++) begin
        pin_link_valid[l] = 0;
        pin_link_data[l] = 0;
      end
      tracker = new();
      watchdog_ns = 200000.0;
      if (test_name == "workload") watchdog_ns = 150000.0;
      fork
        begin
          #(watchdog_ns);
          fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
          conclude();
        end
      join_none

      case (test_name)
        "workload": run_workload();
        "holes": run_holes();
        "duplicates": run_duplicates();
        "blockack": run_blockack();
        "bitmap": run_bitmap();
        "backpressure": run_backpressure();
        "lowrate": run_lowrate();
        "ring": run_ring();
        "reset": run_reset();
        "races": run_races();
        default: fail($sformatf("no run named %s", test_name));
      endcase
      wait_drained();
      conclude();
    endtask

  endclass

  testbench bench;

  // outputs are sampled and inputs driven 50 ps after each edge
  initial begin
    wait (started);
    forever begin
      @(posedge track_clk);
      #0.05;
      bench.step();
      for (int l = 0; l < 3; l++) begin
        link_valid[l] = bench.pin_link_valid[l];
        link_data[l] = bench.pin_link_data[l];
      end
      rel_tready = bench.pin_rel_tready;
      ->step_done;
    end
  end

  initial begin
    wait (started);
    forever begin
      @(posedge ring_clk);
      #0.05;
      bench.ring_step();
      ring_in_valid = bench.pin_ring_valid;
      ring_in_data = bench.pin_ring_data;
      ->ring_step_done;
    end
  end

  initial begin
    wait (started);
    forever begin
      @(pins_changed);
      core_rst_n = bench.pin_core_rst_n;
      ring_rst_n = bench.pin_ring_rst_n;
      test_mode = bench.pin_test_mode;
    end
  end

  initial begin
    started = 0;
    bench = new();
    started = 1;
    bench.run();
  end

endmodule
