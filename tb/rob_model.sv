package rob_model_pkg;

  localparam int SESSIONS = 24;
  // the simulator in use loses pushes to an array of queues whose size is not a
  // power of two, so those arrays are sized up
  localparam int QUEUE_ROWS = 32;
  localparam int SLOTS = 32;

  localparam int ACCEPT = 0;
  localparam int DUPLICATE = 1;
  localparam int LATE = 2;
  localparam int NO_SESSION = 3;

  typedef struct {
    bit [11:0] sn;
    bit [63:0] descriptor;
    bit        last;
    longint    not_before;
  } release_t;

  typedef struct {
    bit [63:0] descriptor;
    bit        last;
    longint    seen_at;
  } seen_release_t;

  typedef struct {
    int        session;
    bit [11:0] ssn;
    bit [63:0] rows [16];
    longint    start;
  } seen_export_t;

  typedef struct {
    int          session;
    bit [11:0]   ssn;
    bit [1023:0] snapshot;
    bit [1023:0] later;
    bit          moved;
    bit          optional;
    longint      requested;
  } export_request_t;

  function automatic bit [11:0] distance(bit [11:0] a, bit [11:0] b);
    return a - b;
  endfunction

  // one MPDU as seen at a link port
  class link_word;
    int        id;
    int        link;
    int        pause;
    bit [95:0] data;
    longint    transfer;
    longint    verdict_edge;
    int        verdict;
    bit        answered;
    bit        quiet;
    int        same_edge;
    link_word  ahead [$];
    bit        uncontended;
    bit        moved;
    bit        dropped;

    function bit [15:0] key();
      return data[91:76];
    endfunction

    function bit [11:0] sn();
      return data[75:64];
    endfunction

    function bit bar();
      return data[92];
    endfunction

    function bit export_flag();
      return data[93];
    endfunction
  endclass

  // what the ports showed, shared by every hypothesis
  class rob_observed;
    seen_release_t released [QUEUE_ROWS][$];
    seen_export_t  exports [$];
  endclass

  class rob_model;
    rob_observed observed;

    // dynamic arrays copy at run time, where fixed ones expand into code for every element
    bit                   enabled [];
    bit [15:0]            key [];
    bit [31:0]            session_register [];
    bit [11:0]            window_start [];
    bit [11:0]            head [];
    bit [1023:0]          received [];
    bit [SLOTS-1:0]       slot_full [];
    bit [SLOTS-1:0][11:0] slot_sn [];
    bit [SLOTS-1:0][63:0] slot_descriptor [];
    int                   stored [];

    bit                   hole_open [];
    bit [11:0]            hole_head [];
    longint               hole_from [];
    longint               hole_to [];

    release_t        expected [QUEUE_ROWS][$];
    int              matched [];
    export_request_t export_requests [$];
    int              exports_matched;
    int              merge_limit;
    int              writes_applied [$];

    int          run_count;
    longint      run_not_before;
    bit          moved;
    string       complaint;

    function new(rob_observed observed);
      this.observed = observed;
      clear();
    endfunction

    function void clear();
      enabled = new[SESSIONS];
      key = new[SESSIONS];
      session_register = new[SESSIONS];
      window_start = new[SESSIONS];
      head = new[SESSIONS];
      received = new[SESSIONS];
      slot_full = new[SESSIONS];
      slot_sn = new[SESSIONS];
      slot_descriptor = new[SESSIONS];
      stored = new[SESSIONS];
      hole_open = new[SESSIONS];
      hole_head = new[SESSIONS];
      hole_from = new[SESSIONS];
      hole_to = new[SESSIONS];
      matched = new[SESSIONS];
      foreach (matched[s]) begin
        expected[s].delete();
        matched[s] = observed.released[s].size();
      end
      export_requests.delete();
      exports_matched = observed.exports.size();
      merge_limit = 0;
      writes_applied.delete();
      run_count = 0;
      run_not_before = 0;
      moved = 0;
      complaint = "";
    endfunction

    function rob_model clone();
      rob_model copy = new(observed);
      copy.enabled = enabled;
      copy.key = key;
      copy.session_register = session_register;
      copy.window_start = window_start;
      copy.head = head;
      copy.received = received;
      copy.slot_full = slot_full;
      copy.slot_sn = slot_sn;
      copy.slot_descriptor = slot_descriptor;
      copy.stored = stored;
      copy.hole_open = hole_open;
      copy.hole_head = hole_head;
      copy.hole_from = hole_from;
      copy.hole_to = hole_to;
      copy.expected = expected;
      copy.matched = matched;
      copy.export_requests = export_requests;
      copy.exports_matched = exports_matched;
      copy.merge_limit = merge_limit;
      copy.writes_applied = writes_applied;
      return copy;
    endfunction

    function bit same(rob_model other);
      if (exports_matched != other.exports_matched) return 0;
      if (export_requests.size() != other.export_requests.size()) return 0;
      if (writes_applied.size() != other.writes_applied.size()) return 0;
      foreach (writes_applied[i])
        if (writes_applied[i] != other.writes_applied[i]) return 0;
      foreach (export_requests[i]) begin
        if (export_requests[i].session != other.export_requests[i].session) return 0;
        if (export_requests[i].ssn != other.export_requests[i].ssn) return 0;
        if (export_requests[i].snapshot != other.export_requests[i].snapshot) return 0;
        if (export_requests[i].later != other.export_requests[i].later) return 0;
        if (export_requests[i].moved != other.export_requests[i].moved) return 0;
        if (export_requests[i].optional != other.export_requests[i].optional) return 0;
      end
      foreach (matched[s]) begin
        if (enabled[s] != other.enabled[s] || key[s] != other.key[s]) return 0;
        if (session_register[s] != other.session_register[s] || matched[s] != other.matched[s]) return 0;
        if (window_start[s] != other.window_start[s] || head[s] != other.head[s]) return 0;
        if (received[s] != other.received[s] || slot_full[s] != other.slot_full[s]) return 0;
        if (slot_descriptor[s] != other.slot_descriptor[s]) return 0;
        if (hole_open[s] != other.hole_open[s] || hole_from[s] != other.hole_from[s] || hole_to[s] != other.hole_to[s]) return 0;
        if (expected[s].size() != other.expected[s].size()) return 0;
        foreach (expected[s][i]) begin
          if (expected[s][i].descriptor != other.expected[s][i].descriptor) return 0;
          if (expected[s][i].last != other.expected[s][i].last) return 0;
          if (expected[s][i].not_before != other.expected[s][i].not_before) return 0;
        end
      end
      return 1;
    endfunction

    function int lookup(bit [15:0] word_key);
      foreach (matched[s])
        if (enabled[s] && key[s] == word_key) return s;
      return -1;
    endfunction

    function bit applied(int write_id);
      foreach (writes_applied[i])
        if (writes_applied[i] == write_id) return 1;
      return 0;
    endfunction

    // releases and runs

    function void begin_run(longint not_before);
      run_count = 0;
      run_not_before = not_before;
    endfunction

    function void release_one(int s, bit [11:0] sn, bit [63:0] descriptor);
      release_t entry;
      entry.sn = sn;
      entry.descriptor = descriptor;
      entry.last = 0;
      entry.not_before = run_not_before;
      expected[s].push_back(entry);
      run_count++;
    endfunction

    function void end_run(int s);
      if (run_count > 0) expected[s][expected[s].size() - 1].last = 1;
      run_count = 0;
    endfunction

    function void release_slot(int s, bit [11:0] sn);
      bit [4:0]       slot = sn[4:0];
      bit [SLOTS-1:0] full = slot_full[s];
      release_one(s, sn, slot_descriptor[s][slot]);
      full[slot] = 0;
      slot_full[s] = full;
      stored[s]--;
    endfunction

    function bit holds(int s, bit [11:0] sn);
      return slot_full[s][sn[4:0]] && slot_sn[s][sn[4:0]] == sn;
    endfunction

    // the head never rests on a stored descriptor
    function void settle(int s);
      while (holds(s, head[s])) begin
        release_slot(s, head[s]);
        head[s] += 1;
      end
    endfunction

    function void advance(int s, bit [11:0] target);
      while (head[s] != target) begin
        if (stored[s] == 0) begin
          head[s] = target;
          break;
        end
        if (holds(s, head[s])) release_slot(s, head[s]);
        head[s] += 1;
      end
      settle(s);
    endfunction

    function void move_window(int s, bit [11:0] new_start);
      bit [11:0] count = distance(new_start, window_start[s]);
      bit [9:0]  position = window_start[s][9:0];
      if (count >= 1024) begin
        received[s] = '0;
      end else begin
        for (int j = 0; j < count; j++) begin
          received[s][position] = 0;
          position += 1;
        end
      end
      window_start[s] = new_start;
      moved = 1;
      if (distance(new_start, head[s]) >= 1 && distance(new_start, head[s]) < 2048)
        advance(s, new_start);
    endfunction

    // element writes go through copies, because Verilator cannot write a packed
    // element of a dynamic array in place
    function void store(int s, bit [11:0] sn, bit [63:0] descriptor);
      bit [SLOTS-1:0]       full = slot_full[s];
      bit [SLOTS-1:0][11:0] sns = slot_sn[s];
      bit [SLOTS-1:0][63:0] descriptors = slot_descriptor[s];
      full[sn[4:0]] = 1;
      sns[sn[4:0]] = sn;
      descriptors[sn[4:0]] = descriptor;
      slot_full[s] = full;
      slot_sn[s] = sns;
      slot_descriptor[s] = descriptors;
      stored[s]++;
    endfunction

    function void close_session(int s);
      bit [11:0] sn = head[s];
      for (int j = 0; j < SLOTS; j++) begin
        if (holds(s, sn)) release_slot(s, sn);
        sn += 1;
      end
      enabled[s] = 0;
      hole_open[s] = 0;
      foreach (export_requests[i])
        if (export_requests[i].session == s) export_requests[i].moved = 1;
    endfunction

    function void track_hole(int s, longint from, longint to);
      bit hole = enabled[s] && stored[s] > 0 && !slot_full[s][head[s][4:0]];
      if (!hole) begin
        hole_open[s] = 0;
      end else if (!hole_open[s] || hole_head[s] != head[s]) begin
        hole_open[s] = 1;
        hole_head[s] = head[s];
        hole_from[s] = from;
        hole_to[s] = to;
      end
    endfunction

    // operations

    function void skip(int s, longint from, longint to);
      bit [11:0] target = head[s];
      if (!hole_open[s]) return;
      for (int j = 1; j < SLOTS; j++) begin
        bit [11:0] sn = head[s] + 12'(j);
        if (holds(s, sn)) begin
          target = sn;
          break;
        end
      end
      moved = 0;
      begin_run(from);
      advance(s, target);
      end_run(s);
      track_hole(s, from, to);
    endfunction

    function void session_write(int s, bit [31:0] value, longint from, longint to);
      begin_run(0);
      if (enabled[s]) close_session(s);
      end_run(s);
      session_register[s] = value;
      if (value[31]) begin
        enabled[s] = 1;
        key[s] = value[15:0];
        window_start[s] = value[27:16];
        head[s] = value[27:16];
        received[s] = '0;
      end
      track_hole(s, from, to);
    endfunction

    function void note_update(int s, bit [11:0] sn, bit bit_set);
      foreach (export_requests[i]) begin
        if (export_requests[i].session != s) continue;
        if (moved) export_requests[i].moved = 1;
        if (bit_set && distance(sn, export_requests[i].ssn) < 1024)
          export_requests[i].later[distance(sn, export_requests[i].ssn)] = 1;
      end
    endfunction

    function void request_export(int s, longint transfer);
      export_request_t request;
      bit [2047:0] doubled = {received[s], received[s]};
      bit          earlier = 0;
      request.session = s;
      request.ssn = window_start[s];
      request.snapshot = 1024'(doubled >> window_start[s][9:0]);
      request.later = '0;
      request.moved = 0;
      request.requested = transfer;
      foreach (export_requests[i])
        if (export_requests[i].session == s) earlier = 1;
      // a second request may merge unless the first export had visibly started before it
      request.optional = earlier;
      if (earlier)
        for (int i = exports_matched; i < observed.exports.size(); i++)
          if (observed.exports[i].session == s && observed.exports[i].start < transfer) request.optional = 0;
      export_requests.push_back(request);
    endfunction

    function int word(bit [95:0] data, longint from, longint to);
      bit        bar = data[92];
      bit [11:0] sn = data[75:64];
      int        s = lookup(data[91:76]);
      int        verdict = ACCEPT;
      bit        bit_set = 0;

      moved = 0;
      if (s < 0) return NO_SESSION;
      begin_run(0);

      if (bar) begin
        if (distance(sn, window_start[s]) >= 1 && distance(sn, window_start[s]) < 2048)
          move_window(s, sn);
      end else if (distance(sn, window_start[s]) >= 2048) begin
        verdict = DUPLICATE;
      end else begin
        if (distance(sn, window_start[s]) >= 1024)
          move_window(s, sn - 12'd1023);
        if (received[s][sn[9:0]]) begin
          verdict = DUPLICATE;
        end else begin
          received[s][sn[9:0]] = 1;
          bit_set = 1;
          if (distance(head[s], sn) >= 1 && distance(head[s], sn) < 2048) begin
            verdict = LATE;
          end else begin
            if (distance(sn, head[s]) >= 32) advance(s, sn - 12'd31);
            if (sn == head[s]) begin
              release_one(s, sn, data[63:0]);
              head[s] += 1;
              settle(s);
            end else begin
              store(s, sn, data[63:0]);
            end
          end
        end
      end

      end_run(s);
      track_hole(s, from, to);
      note_update(s, sn, bit_set);
      if (data[93]) request_export(s, from);
      return verdict;
    endfunction

    // matching against the ports

    function bit match_releases(longint now, int patience, bit patient [SESSIONS]);
      foreach (matched[s]) begin
        while (expected[s].size() > 0 && matched[s] < observed.released[s].size()) begin
          seen_release_t seen = observed.released[s][matched[s]];
          release_t      want = expected[s][0];
          if (seen.descriptor != want.descriptor) begin
            complaint = $sformatf("session %0d released descriptor %h at edge %0d, expected sn %0d descriptor %h",
                                  s, seen.descriptor, seen.seen_at, want.sn, want.descriptor);
            return 0;
          end
          if (seen.last != want.last) begin
            complaint = $sformatf("session %0d sn %0d released at edge %0d with run end %0d, expected %0d",
                                  s, want.sn, seen.seen_at, seen.last, want.last);
            return 0;
          end
          if (seen.seen_at < want.not_before) begin
            complaint = $sformatf("session %0d sn %0d released by a timeout at edge %0d, not before %0d allowed",
                                  s, want.sn, seen.seen_at, want.not_before);
            return 0;
          end
          void'(expected[s].pop_front());
          matched[s]++;
        end
        if (matched[s] < observed.released[s].size() && !patient[s]) begin
          seen_release_t seen = observed.released[s][matched[s]];
          if (now - seen.seen_at > patience) begin
            complaint = $sformatf("session %0d released descriptor %h at edge %0d, which was not due",
                                  s, seen.descriptor, seen.seen_at);
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // matches the next export seen at the port with the oldest request of its
    // session and returns 0 on a mismatch, 1 while nothing more can be matched
    // and 2 once it has matched, with merge_limit set to the number of later
    // requests of the session that the export may have merged
    function int match_export(longint now, link_word flying [$]);
      seen_export_t    seen;
      export_request_t request;
      bit [1023:0]     shown;
      int              found = -1;
      if (exports_matched >= observed.exports.size()) return 1;
      seen = observed.exports[exports_matched];
      foreach (export_requests[i])
        if (export_requests[i].session == seen.session) begin
          found = i;
          break;
        end
      if (found < 0) begin
        if (now - seen.start > 96) begin
          complaint = $sformatf("export of session %0d at edge %0d was not requested", seen.session, seen.start);
          return 0;
        end
        return 1;
      end
      for (int i = 0; i < found; i++)
        if (!export_requests[i].optional) begin
          complaint = $sformatf("export of session %0d at edge %0d came ahead of the request for session %0d",
                                seen.session, seen.start, export_requests[i].session);
          return 0;
        end
      request = export_requests[found];
      if (request.requested >= seen.start) begin
        complaint = $sformatf("export of session %0d at edge %0d started before its request, transferred at edge %0d",
                              seen.session, seen.start, request.requested);
        return 0;
      end
      foreach (flying[i]) begin
        if (flying[i].answered || lookup(flying[i].key()) != seen.session) continue;
        if (flying[i].bar() || distance(flying[i].sn(), window_start[seen.session]) >= 1024) request.moved = 1;
        if (distance(flying[i].sn(), request.ssn) < 1024) request.later[distance(flying[i].sn(), request.ssn)] = 1;
      end
      if (seen.ssn != request.ssn) begin
        complaint = $sformatf("export of session %0d at edge %0d gives window start %0d, expected %0d",
                              seen.session, seen.start, seen.ssn, request.ssn);
        return 0;
      end
      for (int k = 0; k < 16; k++) begin
        bit [63:0] unexpected = seen.rows[k] & ~request.snapshot[64 * k +: 64] & ~request.later[64 * k +: 64];
        bit [63:0] missing = ~seen.rows[k] & request.snapshot[64 * k +: 64];
        shown[64 * k +: 64] = seen.rows[k];
        if (unexpected != 0) begin
          int i = $countones((unexpected & -unexpected) - 64'd1);
          complaint = $sformatf("export of session %0d at edge %0d: beat %0d bit %0d (sn %0d) is set but not received",
                                seen.session, seen.start, k, i, 12'(request.ssn + 12'(64 * k + i)));
          return 0;
        end
        if (missing != 0 && !request.moved) begin
          int i = $countones((missing & -missing) - 64'd1);
          complaint = $sformatf("export of session %0d at edge %0d: beat %0d bit %0d (sn %0d) is clear but received",
                                seen.session, seen.start, k, i, 12'(request.ssn + 12'(64 * k + i)));
          return 0;
        end
      end

      // A later request of the session can have been merged only if its word
      // was transferred before the first beat, and then the export shows that
      // word's update and every one before it, unless the window has moved
      // since the first request. Merged requests are the oldest ones.
      merge_limit = 0;
      for (int i = found + 1; i < export_requests.size(); i++) begin
        if (export_requests[i].session != seen.session) continue;
        if (!export_requests[i].optional || export_requests[i].requested >= seen.start) break;
        if (!request.moved && export_requests[i].ssn == request.ssn && (export_requests[i].snapshot & ~shown) != 0) break;
        merge_limit++;
      end

      // optional requests of other sessions ahead of it were merged, because
      // exports of different sessions go out in the order requested
      export_requests.delete(found);
      for (int i = found - 1; i >= 0; i--) export_requests.delete(i);
      exports_matched++;
      return 2;
    endfunction

    // keeps the session's oldest merged requests out and makes the first
    // request that was not merged wait for an export of its own
    function void resolve_merge(int s, int merged);
      int passed = 0;
      for (int i = 0; i < export_requests.size(); i++) begin
        if (export_requests[i].session != s) continue;
        if (passed == merged) begin
          export_requests[i].optional = 0;
          return;
        end
        export_requests.delete(i);
        i--;
        passed++;
      end
    endfunction

    function bit settled();
      foreach (matched[s]) begin
        if (expected[s].size() > 0) return 0;
        if (matched[s] < observed.released[s].size()) return 0;
      end
      foreach (export_requests[i])
        if (!export_requests[i].optional) return 0;
      return exports_matched == observed.exports.size();
    endfunction

    function string leftovers();
      foreach (matched[s]) begin
        if (expected[s].size() > 0)
          return $sformatf("session %0d sn %0d descriptor %h was never released", s, expected[s][0].sn,
                           expected[s][0].descriptor);
        if (matched[s] < observed.released[s].size())
          return $sformatf("session %0d released descriptor %h, which was not due", s,
                           observed.released[s][matched[s]].descriptor);
      end
      foreach (export_requests[i])
        if (!export_requests[i].optional)
          return $sformatf("export of session %0d requested at edge %0d was never sent", export_requests[i].session,
                           export_requests[i].requested);
      if (exports_matched != observed.exports.size()) return "an export was not matched";
      return "";
    endfunction
  endclass

  // keeps every reading of the ports that is still open: the arbitration order of
  // words that meet, a timeout against traffic, and a session write against traffic
  class rob_tracker;
    rob_observed observed;
    rob_model    hypotheses [$];
    int          hole_timeout;
    int          tick_reload;
    int          limit;
    bit          failed;
    string       failure;

    bit          write_pending;
    int          write_id;
    int          write_session;
    bit [31:0]   write_value;
    longint      write_sent;

    function new();
      rob_model first;
      observed = new();
      first = new(observed);
      hypotheses.push_back(first);
      hole_timeout = 0;
      tick_reload = 900;
      limit = 48;
      failed = 0;
      failure = "";
      write_pending = 0;
      write_id = 0;
    endfunction

    function rob_model lead();
      return hypotheses[0];
    endfunction

    function longint skip_earliest(rob_model model, int s);
      return model.hole_from[s] + longint'(hole_timeout) * tick_reload;
    endfunction

    function longint skip_latest(rob_model model, int s);
      return model.hole_to[s] + longint'(hole_timeout + 1) * tick_reload + 64;
    endfunction

    function void lose(string why);
      if (!failed) begin
        failed = 1;
        failure = why;
      end
    endfunction

    function void keep(rob_model survivors [$], string why);
      if (survivors.size() == 0) begin
        lose(why);
        return;
      end
      hypotheses = survivors;
      for (int i = hypotheses.size() - 1; i > 0; i--)
        for (int j = 0; j < i; j++)
          if (hypotheses[i].same(hypotheses[j])) begin
            hypotheses.delete(i);
            break;
          end
      if (hypotheses.size() > limit) lose($sformatf("%0d readings of the port history are open", hypotheses.size()));
    endfunction

    function void forced_skips(longint now);
      if (hole_timeout == 0 || failed) return;
      foreach (hypotheses[h])
        for (int s = 0; s < SESSIONS; s++)
          if (hypotheses[h].hole_open[s] && now > skip_latest(hypotheses[h], s))
            hypotheses[h].skip(s, skip_earliest(hypotheses[h], s), skip_latest(hypotheses[h], s));
    endfunction

    function bit timer_near(longint now);
      if (hole_timeout == 0) return 0;
      foreach (hypotheses[h])
        for (int s = 0; s < SESSIONS; s++)
          if (hypotheses[h].hole_open[s] && now + 8 >= skip_earliest(hypotheses[h], s)) return 1;
      return 0;
    endfunction

    // the readings of one word: before or after a pending session write and a due timeout
    function void branch(rob_model model, link_word w, ref rob_model out [$]);
      rob_model ways [$];
      ways.push_back(model);
      if (write_pending && !model.applied(write_id) && w.quiet && w.transfer > write_sent &&
          ((model.enabled[write_session] && model.key[write_session] == w.key()) ||
           (write_value[31] && write_value[15:0] == w.key()))) begin
        rob_model written = model.clone();
        written.session_write(write_session, write_value, write_sent, w.transfer);
        written.writes_applied.push_back(write_id);
        ways.push_back(written);
      end
      foreach (ways[i]) begin
        int s = ways[i].lookup(w.key());
        out.push_back(ways[i]);
        if (s >= 0 && hole_timeout > 0 && ways[i].hole_open[s]) begin
          longint earliest = skip_earliest(ways[i], s);
          longint latest = skip_latest(ways[i], s);
          if (w.verdict_edge >= earliest && w.transfer <= latest) begin
            rob_model skipped = ways[i].clone();
            skipped.skip(s, earliest, w.verdict_edge < latest ? w.verdict_edge : latest);
            out.push_back(skipped);
          end
        end
      end
    endfunction

    function void verdicts(link_word words [$]);
      rob_model survivors [$];
      string    why = "";
      int       orders [6][3] = '{'{0, 1, 2}, '{1, 0, 2}, '{0, 2, 1}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
      int       count;
      if (failed || words.size() == 0) return;
      count = words.size() == 1 ? 1 : words.size() == 2 ? 2 : 6;
      foreach (hypotheses[h])
        for (int o = 0; o < count; o++) begin
          rob_model current [$];
          current.push_back(count > 1 ? hypotheses[h].clone() : hypotheses[h]);
          for (int n = 0; n < words.size(); n++) begin
            link_word w = words[orders[o][n]];
            rob_model ways [$];
            rob_model next [$];
            foreach (current[c]) branch(current[c], w, ways);
            foreach (ways[i]) begin
              int verdict = ways[i].word(w.data, w.transfer, w.verdict_edge);
              if (verdict == w.verdict) begin
                w.moved |= ways[i].moved;
                next.push_back(ways[i]);
              end else if (why == "") begin
                why = $sformatf("link %0d word %0d (key %h sn %0d bar %0d) transferred at edge %0d got verdict %0d at edge %0d, expected %0d",
                                w.link, w.id, w.key(), w.sn(), w.bar(), w.transfer, w.verdict, w.verdict_edge, verdict);
              end
            end
            current = next;
          end
          foreach (current[c]) survivors.push_back(current[c]);
        end
      keep(survivors, why);
    endfunction

    function void match(longint now, link_word flying [$]);
      rob_model survivors [$];
      string    why = "";
      if (failed) return;
      foreach (hypotheses[h]) begin
        bit       patient [SESSIONS];
        rob_model open [$];
        for (int s = 0; s < SESSIONS; s++)
          patient[s] = (hole_timeout > 0 && hypotheses[h].hole_open[s]) ||
                       (write_pending && !hypotheses[h].applied(write_id) && s == write_session);
        if (!hypotheses[h].match_releases(now, 64, patient)) begin
          if (why == "") why = hypotheses[h].complaint;
          continue;
        end
        open.push_back(hypotheses[h]);
        while (open.size() > 0) begin
          rob_model model = open.pop_front();
          int       result = model.match_export(now, flying);
          if (result == 0) begin
            if (why == "") why = model.complaint;
          end else if (result == 1) begin
            survivors.push_back(model);
          end else begin
            int session = observed.exports[model.exports_matched - 1].session;
            int choices = model.merge_limit;
            for (int k = 0; k <= choices; k++) begin
              rob_model way = k == choices ? model : model.clone();
              way.resolve_merge(session, k);
              open.push_back(way);
            end
          end
        end
      end
      keep(survivors, why);
    endfunction

    function void write_start(int s, bit [31:0] value, longint sent);
      write_pending = 1;
      write_id++;
      write_session = s;
      write_value = value;
      write_sent = sent;
    endfunction

    function void write_done(longint now);
      rob_model survivors [$];
      if (!write_pending) return;
      foreach (hypotheses[h]) begin
        if (!hypotheses[h].applied(write_id))
          hypotheses[h].session_write(write_session, write_value, write_sent, now);
        for (int i = hypotheses[h].writes_applied.size() - 1; i >= 0; i--)
          if (hypotheses[h].writes_applied[i] == write_id) hypotheses[h].writes_applied.delete(i);
        survivors.push_back(hypotheses[h]);
      end
      write_pending = 0;
      keep(survivors, "");
    endfunction

    function void write_cancel();
      rob_model survivors [$];
      if (!write_pending) return;
      foreach (hypotheses[h])
        if (!hypotheses[h].applied(write_id)) survivors.push_back(hypotheses[h]);
      write_pending = 0;
      keep(survivors, "a session write that was refused has taken effect");
    endfunction

    // a core reset drops every queue; what was released in flight is tolerated
    function void core_reset(bit [63:0] tolerated [$], longint now);
      string why = "";
      if (failed) return;
      foreach (hypotheses[h]) begin
        rob_model model = hypotheses[h];
        bit       clean = 1;
        bit       patient [SESSIONS];
        for (int s = 0; s < SESSIONS; s++) patient[s] = 1;
        if (!model.match_releases(now, 0, patient)) begin
          if (why == "") why = model.complaint;
          continue;
        end
        for (int s = 0; s < SESSIONS && clean; s++)
          for (int i = model.matched[s]; i < observed.released[s].size(); i++) begin
            bit known = 0;
            foreach (tolerated[t])
              if (tolerated[t] == observed.released[s][i].descriptor) known = 1;
            if (!known) begin
              clean = 0;
              if (why == "")
                why = $sformatf("session %0d released descriptor %h around a core reset, which was not due", s,
                                observed.released[s][i].descriptor);
              break;
            end
          end
        if (clean) begin
          model.clear();
          hypotheses.delete();
          hypotheses.push_back(model);
          write_pending = 0;
          return;
        end
      end
      lose(why);
    endfunction

    function bit settled();
      foreach (hypotheses[h])
        if (hypotheses[h].settled()) return 1;
      return 0;
    endfunction

    function string leftovers();
      return hypotheses[0].leftovers();
    endfunction
  endclass

endpackage
