module murten_rob #(
  parameter int         NUM_SESSIONS = 24,
  parameter int         SCAN_CHAINS = 56,
  parameter logic [5:0] RING_NODE_ID = 6'h05
) (
  input  logic                   mac_clk,
  input  logic                   sys_clk,
  input  logic                   ring_clk,
  input  logic                   scan_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   link0_valid,
  input  logic [95:0]            link0_data,
  output logic                   link0_ready,
  output logic                   link0_verdict_valid,
  output logic [1:0]             link0_verdict,

  input  logic                   link1_valid,
  input  logic [95:0]            link1_data,
  output logic                   link1_ready,
  output logic                   link1_verdict_valid,
  output logic [1:0]             link1_verdict,

  input  logic                   link2_valid,
  input  logic [95:0]            link2_data,
  output logic                   link2_ready,
  output logic                   link2_verdict_valid,
  output logic [1:0]             link2_verdict,

  output logic                   rel_tvalid,
  input  logic                   rel_tready,
  output logic [127:0]           rel_tdata,
  output logic [15:0]            rel_tkeep,
  output logic                   rel_tlast,
  output logic [5:0]             rel_tid,

  output logic                   bm_valid,
  output logic [63:0]            bm_data,
  output logic [5:0]             bm_session,
  output logic [11:0]            bm_ssn,
  output logic                   bm_last,

  output logic                   rate_busy,
  output logic                   rate_high,

  input  logic                   ring_in_valid,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [31:0]            ring_out_data
);

  localparam int COMMAND_DEPTH = 32;
  localparam int WRITE_DEPTH = 16;

  // clocks and resets
  logic                      core_clk;
  logic                      ring_clk_int;
  logic                      pipe_clk;
  logic                      desc_clk;
  logic                      export_clk;
  logic                      config_clk;
  // the port ready and valid flops take this reset asynchronously
  /* verilator lint_off SYNCASYNCNET */
  logic                      core_rst_n_sync;
  /* verilator lint_on SYNCASYNCNET */
  logic                      power_up_rst_n;
  logic                      ring_rst_n_sync;
  logic [2:0]                mux_enables;
  logic                      clock_select;
  logic                      pipe_wake;
  logic                      desc_wake;
  logic                      export_wake;
  logic                      config_wake;

  // configuration
  logic [15:0]               cfg_rate_pause;
  logic [15:0]               cfg_tick_reload_high;
  logic [15:0]               cfg_tick_reload_low;
  logic [7:0]                cfg_hole_timeout;
  logic                      sess_op_valid;
  logic [5:0]                sess_op_index;
  logic [15:0]               sess_op_key;
  logic [11:0]               sess_op_ssn;
  logic                      sess_op_enable;
  logic                      sess_op_done;
  logic [5:0]                sess_read_index;
  logic [31:0]               sess_read_data;
  logic                      switch_request;
  logic                      switch_grant;
  logic                      new_rate_high;
  logic                      pause;
  logic                      core_quiet;
  logic                      pipe_drained;
  logic                      release_pause;

  // links
  logic [2:0]                link_valid;
  logic [95:0]               link_data [3];
  logic [2:0]                link_ready;
  logic [2:0]                link_hold;
  logic [2:0]                head_valid;
  logic [2:0]                head_bar;
  logic [2:0]                head_export;
  logic [2:0]                head_miss;
  logic [17:0]               head_session;
  logic [3*NUM_SESSIONS-1:0] head_onehot;
  logic [35:0]               head_sn;
  logic [191:0]              head_descriptor;
  logic [2:0]                pop;
  logic [2:0]                ingress_busy;
  logic [5:0]                occupancy;
  logic [2:0]                wants;
  logic [2:0]                room;
  logic [2:0]                verdict_valid;
  logic [5:0]                verdict_code;

  // match table
  logic [NUM_SESSIONS*16-1:0] table_keys;
  logic [NUM_SESSIONS-1:0]   table_enables;
  logic                      match_write;
  logic [5:0]                match_index;
  logic                      match_enable;

  // arbitration
  logic                      sess_hold;
  logic                      arbiter_pending;
  logic                      issue_valid;
  logic [2:0]                issue_kind;
  logic [5:0]                issue_session;
  logic [NUM_SESSIONS-1:0]   issue_onehot;
  logic [1:0]                issue_link;
  logic [11:0]               issue_sn;
  logic [11:0]               issue_aux;
  logic                      issue_export;
  logic [63:0]               issue_descriptor;
  logic                      pipe_clock_on;
  logic                      lookup_valid;
  logic [NUM_SESSIONS-1:0]   lookup_onehot;
  logic                      lookup_may_move;
  logic                      lookup_clear;
  logic                      modify_valid;
  logic [1:0]                commands_in_flight;
  logic [1:0]                stores_in_flight;
  logic [NUM_SESSIONS-1:0]   clear_many;
  logic [NUM_SESSIONS-1:0]   clear_full;
  logic                      export_starved;
  logic                      pipe_busy;

  // descriptor path
  logic                      command_valid;
  logic [5:0]                command_session;
  logic [4:0]                command_base;
  logic [31:0]               command_released;
  logic                      command_fill_first;
  logic                      command_fill_last;
  logic                      command_store;
  logic [4:0]                command_slot;
  logic [63:0]               command_descriptor;
  logic [$clog2(COMMAND_DEPTH):0] command_count;
  logic [4:0]                even_count;
  logic [4:0]                odd_count;
  logic                      queue_valid;
  logic [5:0]                queue_session;
  logic [4:0]                queue_base;
  logic [31:0]               queue_offsets;
  logic                      queue_fill_first;
  logic                      queue_fill_last;
  logic [63:0]               queue_descriptor;
  logic                      queue_pop;
  logic                      release_active;
  logic [NUM_SESSIONS-1:0]   release_onehot;
  logic [2:0]                release_member;
  logic [NUM_SESSIONS/8-1:0] release_even_bank;
  logic [NUM_SESSIONS/8-1:0] release_odd_bank;
  logic [31:0]               unread_row;
  logic                      read_even;
  logic [31:0]               read_even_slot;
  logic                      read_odd;
  logic [31:0]               read_odd_slot;
  logic [63:0]               even_data;
  logic [63:0]               odd_data;
  logic                      store_busy;
  logic                      beat_pending;
  logic                      release_busy;

  // timeouts
  logic                      event_valid;
  logic [5:0]                event_session;
  logic [11:0]               event_head;
  logic                      event_hole;
  logic [4:0]                event_first;
  logic                      skip_valid;
  logic [5:0]                skip_session;
  logic [11:0]               skip_head;
  logic [4:0]                skip_slot;
  logic                      skip_grant;
  logic                      wheel_busy;

  // bitmap export
  logic                      export_request_valid;
  logic [5:0]                export_request_session;
  logic                      export_read_valid;
  logic [5:0]                export_read_session;
  logic [3:0]                export_read_row;
  logic                      export_read_grant;
  logic [63:0]               export_read_data;
  logic                      export_read_data_valid;
  logic [11:0]               export_window_start;
  logic                      export_idle;

  // scan chains are stitched after placement
  assign scan_out = '0;

  clock_control u_clock_control (
    .mac_clk        (mac_clk),
    .sys_clk        (sys_clk),
    .scan_clk       (scan_clk),
    .ring_clk       (ring_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .clock_select   (clock_select),
    .pipe_wake      (pipe_wake),
    .desc_wake      (desc_wake),
    .export_wake    (export_wake),
    .config_wake    (config_wake),
    .core_clk       (core_clk),
    .ring_clk_int   (ring_clk_int),
    .pipe_clk       (pipe_clk),
    .desc_clk       (desc_clk),
    .export_clk     (export_clk),
    .config_clk     (config_clk),
    .core_rst_n_sync(core_rst_n_sync),
    .power_up_rst_n (power_up_rst_n),
    .ring_rst_n_sync(ring_rst_n_sync),
    .mux_enables    (mux_enables)
  );

  config_ring #(
    .NUM_SESSIONS(NUM_SESSIONS),
    .RING_NODE_ID(RING_NODE_ID)
  ) u_config_ring (
    .ring_clk_int        (ring_clk_int),
    .ring_rst_n_sync     (ring_rst_n_sync),
    .power_up_rst_n      (power_up_rst_n),
    .core_rst_n          (core_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .clock_select        (clock_select),
    .mux_enables         (mux_enables),
    .core_clk            (core_clk),
    .config_clk          (config_clk),
    .core_rst_n_sync     (core_rst_n_sync),
    .scan_en             (scan_en),
    .config_wake         (config_wake),
    .cfg_rate_pause      (cfg_rate_pause),
    .cfg_tick_reload_high(cfg_tick_reload_high),
    .cfg_tick_reload_low (cfg_tick_reload_low),
    .cfg_hole_timeout    (cfg_hole_timeout),
    .sess_op_valid       (sess_op_valid),
    .sess_op_index       (sess_op_index),
    .sess_op_key         (sess_op_key),
    .sess_op_ssn         (sess_op_ssn),
    .sess_op_enable      (sess_op_enable),
    .sess_op_done        (sess_op_done),
    .sess_read_index     (sess_read_index),
    .sess_read_data      (sess_read_data),
    .switch_request      (switch_request),
    .switch_grant        (switch_grant),
    .new_rate_high       (new_rate_high)
  );

  rate_switch u_rate_switch (
    .core_clk       (core_clk),
    .core_rst_n_sync(core_rst_n_sync),
    .switch_request (switch_request),
    .new_rate_high  (new_rate_high),
    .cfg_rate_pause (cfg_rate_pause),
    .core_quiet     (core_quiet),
    .export_idle    (export_idle),
    .pause          (pause),
    .switch_grant   (switch_grant),
    .rate_busy      (rate_busy),
    .rate_high      (rate_high)
  );

  // link ingress, in link order
  assign link_valid = {link2_valid, link1_valid, link0_valid};
  assign link_data[0] = link0_data;
  assign link_data[1] = link1_data;
  assign link_data[2] = link2_data;
  assign link0_ready = link_ready[0];
  assign link1_ready = link_ready[1];
  assign link2_ready = link_ready[2];

  // links 1 and 2 stay idle at low rate
  assign link_hold[0] = pause | sess_hold;
  assign link_hold[1] = pause | sess_hold | ~rate_high;
  assign link_hold[2] = pause | sess_hold | ~rate_high;

  for (genvar l = 0; l < 3; l++) begin : g_link
    link_ingress #(
      .NUM_SESSIONS(NUM_SESSIONS)
    ) u_ingress (
      .clk            (core_clk),
      .rst_n          (core_rst_n_sync),
      .scan_en        (scan_en),
      .link_valid     (link_valid[l]),
      .link_data      (link_data[l]),
      .link_ready     (link_ready[l]),
      .hold           (link_hold[l]),
      .pause          (pause),
      .wants          (wants[l]),
      .room           (room[l]),
      .table_keys     (table_keys),
      .table_enables  (table_enables),
      .head_valid     (head_valid[l]),
      .head_bar       (head_bar[l]),
      .head_export    (head_export[l]),
      .head_miss      (head_miss[l]),
      .head_session   (head_session[l*6 +: 6]),
      .head_onehot    (head_onehot[l*NUM_SESSIONS +: NUM_SESSIONS]),
      .head_sn        (head_sn[l*12 +: 12]),
      .head_descriptor(head_descriptor[l*64 +: 64]),
      .pop            (pop[l]),
      .occupancy      (occupancy[l*2 +: 2]),
      .busy           (ingress_busy[l])
    );
  end

  match_table #(
    .NUM_SESSIONS(NUM_SESSIONS)
  ) u_match_table (
    .clk         (pipe_clk),
    .rst_n       (core_rst_n_sync),
    .scan_en     (scan_en),
    .write       (match_write),
    .write_index (match_index),
    .write_key   (sess_op_key),
    .write_enable(match_enable),
    .keys        (table_keys),
    .enables     (table_enables)
  );

  link_arbiter #(
    .NUM_SESSIONS (NUM_SESSIONS),
    .COMMAND_DEPTH(COMMAND_DEPTH),
    .WRITE_DEPTH  (WRITE_DEPTH + 1)
  ) u_link_arbiter (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .head_valid      (head_valid),
    .head_bar        (head_bar),
    .head_export     (head_export),
    .head_miss       (head_miss),
    .head_session    (head_session),
    .head_onehot     (head_onehot),
    .head_sn         (head_sn),
    .head_descriptor (head_descriptor),
    .pop             (pop),
    .ingress_busy    (ingress_busy),
    .occupancy       (occupancy),
    .link_ready      (link_ready),
    .wants           (wants),
    .room            (room),
    .sess_op_valid   (sess_op_valid),
    .sess_op_index   (sess_op_index),
    .sess_op_ssn     (sess_op_ssn),
    .sess_op_enable  (sess_op_enable),
    .sess_hold       (sess_hold),
    .skip_valid      (skip_valid),
    .skip_session    (skip_session),
    .skip_head       (skip_head),
    .skip_slot       (skip_slot),
    .skip_grant      (skip_grant),
    .pipe_clock_on   (pipe_clock_on),
    .lookup_valid    (lookup_valid),
    .lookup_onehot   (lookup_onehot),
    .lookup_may_move (lookup_may_move),
    .lookup_clear    (lookup_clear),
    .commands_in_flight(commands_in_flight),
    .stores_in_flight(stores_in_flight),
    .clear_many       (clear_many),
    .clear_full       (clear_full),
    .export_starved  (export_starved),
    .command_count   (command_count),
    .even_count      (even_count),
    .odd_count       (odd_count),
    .pause           (pause),
    .issue_valid     (issue_valid),
    .issue_kind      (issue_kind),
    .issue_session   (issue_session),
    .issue_onehot    (issue_onehot),
    .issue_link      (issue_link),
    .issue_sn        (issue_sn),
    .issue_aux       (issue_aux),
    .issue_export    (issue_export),
    .issue_descriptor(issue_descriptor),
    .pending         (arbiter_pending)
  );

  scoreboard_pipe #(
    .NUM_SESSIONS(NUM_SESSIONS)
  ) u_scoreboard_pipe (
    .core_clk              (core_clk),
    .pipe_clk              (pipe_clk),
    .export_clk            (export_clk),
    .rst_n                 (core_rst_n_sync),
    .scan_en               (scan_en),
    .issue_valid           (issue_valid),
    .issue_kind            (issue_kind),
    .issue_session         (issue_session),
    .issue_onehot          (issue_onehot),
    .issue_link            (issue_link),
    .issue_sn              (issue_sn),
    .issue_aux             (issue_aux),
    .issue_export          (issue_export),
    .issue_descriptor      (issue_descriptor),
    .lookup_valid          (lookup_valid),
    .lookup_onehot         (lookup_onehot),
    .lookup_may_move       (lookup_may_move),
    .lookup_clear          (lookup_clear),
    .modify_valid          (modify_valid),
    .commands_in_flight    (commands_in_flight),
    .stores_in_flight      (stores_in_flight),
    .clear_many             (clear_many),
    .clear_full             (clear_full),
    .export_starved        (export_starved),
    .pipe_clock_on         (pipe_clock_on),
    .ingress_busy          (ingress_busy),
    .arbiter_pending       (arbiter_pending),
    .pipe_wake             (pipe_wake),
    .pipe_busy             (pipe_busy),
    .verdict_valid         (verdict_valid),
    .verdict_code          (verdict_code),
    .match_write           (match_write),
    .match_index           (match_index),
    .match_enable          (match_enable),
    .sess_op_done          (sess_op_done),
    .sess_read_index       (sess_read_index),
    .sess_read_data        (sess_read_data),
    .command_valid         (command_valid),
    .command_session       (command_session),
    .command_base          (command_base),
    .command_released      (command_released),
    .command_fill_first    (command_fill_first),
    .command_fill_last     (command_fill_last),
    .command_store         (command_store),
    .command_slot          (command_slot),
    .command_descriptor    (command_descriptor),
    .event_valid           (event_valid),
    .event_session         (event_session),
    .event_head            (event_head),
    .event_hole            (event_hole),
    .event_first           (event_first),
    .export_request_valid  (export_request_valid),
    .export_request_session(export_request_session),
    .export_read_valid     (export_read_valid),
    .export_read_session   (export_read_session),
    .export_read_row       (export_read_row),
    .export_read_grant     (export_read_grant),
    .export_read_data      (export_read_data),
    .export_read_data_valid(export_read_data_valid),
    .export_window_start   (export_window_start)
  );

  assign link0_verdict_valid = verdict_valid[0];
  assign link1_verdict_valid = verdict_valid[1];
  assign link2_verdict_valid = verdict_valid[2];
  assign link0_verdict = verdict_code[1:0];
  assign link1_verdict = verdict_code[3:2];
  assign link2_verdict = verdict_code[5:4];

  descriptor_store #(
    .NUM_SESSIONS (NUM_SESSIONS),
    .COMMAND_DEPTH(COMMAND_DEPTH),
    .WRITE_DEPTH  (WRITE_DEPTH)
  ) u_descriptor_store (
    .clk               (desc_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .command_valid     (command_valid),
    .command_session   (command_session),
    .command_base      (command_base),
    .command_released  (command_released),
    .command_fill_first(command_fill_first),
    .command_fill_last (command_fill_last),
    .command_store     (command_store),
    .command_slot      (command_slot),
    .command_descriptor(command_descriptor),
    .command_count     (command_count),
    .even_count        (even_count),
    .odd_count         (odd_count),
    .queue_valid       (queue_valid),
    .queue_session     (queue_session),
    .queue_base        (queue_base),
    .queue_offsets     (queue_offsets),
    .queue_fill_first  (queue_fill_first),
    .queue_fill_last   (queue_fill_last),
    .queue_descriptor  (queue_descriptor),
    .queue_pop         (queue_pop),
    .release_active    (release_active),
    .release_onehot    (release_onehot),
    .release_member    (release_member),
    .release_even_bank (release_even_bank),
    .release_odd_bank  (release_odd_bank),
    .unread_row        (unread_row),
    .read_even         (read_even),
    .read_even_slot    (read_even_slot),
    .read_odd          (read_odd),
    .read_odd_slot     (read_odd_slot),
    .even_data         (even_data),
    .odd_data          (odd_data),
    .busy              (store_busy)
  );

  release_engine #(
    .NUM_SESSIONS(NUM_SESSIONS)
  ) u_release_engine (
    .clk             (desc_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .pause           (release_pause),
    .queue_valid     (queue_valid),
    .queue_session   (queue_session),
    .queue_base      (queue_base),
    .queue_offsets   (queue_offsets),
    .queue_fill_first(queue_fill_first),
    .queue_fill_last (queue_fill_last),
    .queue_descriptor(queue_descriptor),
    .queue_pop       (queue_pop),
    .release_active  (release_active),
    .release_onehot  (release_onehot),
    .release_member  (release_member),
    .release_even_bank(release_even_bank),
    .release_odd_bank(release_odd_bank),
    .unread_row      (unread_row),
    .read_even       (read_even),
    .read_even_slot  (read_even_slot),
    .read_odd        (read_odd),
    .read_odd_slot   (read_odd_slot),
    .even_data       (even_data),
    .odd_data        (odd_data),
    .rel_tvalid      (rel_tvalid),
    .rel_tready      (rel_tready),
    .rel_tdata       (rel_tdata),
    .rel_tkeep       (rel_tkeep),
    .rel_tlast       (rel_tlast),
    .rel_tid         (rel_tid),
    .beat_pending    (beat_pending),
    .busy            (release_busy)
  );

  timeout_wheel #(
    .NUM_SESSIONS(NUM_SESSIONS)
  ) u_timeout_wheel (
    .clk                 (desc_clk),
    .rst_n               (core_rst_n_sync),
    .scan_en             (scan_en),
    .rate_high           (rate_high),
    .cfg_hole_timeout    (cfg_hole_timeout),
    .cfg_tick_reload_high(cfg_tick_reload_high),
    .cfg_tick_reload_low (cfg_tick_reload_low),
    .event_valid         (event_valid),
    .event_session       (event_session),
    .event_head          (event_head),
    .event_hole          (event_hole),
    .event_first         (event_first),
    .skip_valid          (skip_valid),
    .skip_session        (skip_session),
    .skip_head           (skip_head),
    .skip_slot           (skip_slot),
    .skip_grant          (skip_grant),
    .busy                (wheel_busy)
  );

  bitmap_export #(
    .NUM_SESSIONS(NUM_SESSIONS)
  ) u_bitmap_export (
    .core_clk              (core_clk),
    .export_clk            (export_clk),
    .core_rst_n_sync       (core_rst_n_sync),
    .scan_en               (scan_en),
    .export_request_valid  (export_request_valid),
    .export_request_session(export_request_session),
    .pause                 (pause),
    .export_read_valid     (export_read_valid),
    .export_read_session   (export_read_session),
    .export_read_row       (export_read_row),
    .export_read_grant     (export_read_grant),
    .export_read_data      (export_read_data),
    .export_read_data_valid(export_read_data_valid),
    .export_window_start   (export_window_start),
    .bm_valid              (bm_valid),
    .bm_data               (bm_data),
    .bm_session            (bm_session),
    .bm_ssn                (bm_ssn),
    .bm_last               (bm_last),
    .export_idle           (export_idle),
    .export_wake           (export_wake)
  );

  // root gate wakes, one cycle ahead
  assign desc_wake = lookup_valid | modify_valid | store_busy | release_busy | wheel_busy;

  // the drain that a rate switch waits for, read from registers only
  assign pipe_drained = ~|link_ready & ~|ingress_busy & ~pipe_busy & ~|verdict_valid;
  assign core_quiet = pipe_drained & ~beat_pending;

  // release keeps going until the words already taken have their verdicts
  assign release_pause = pause & pipe_drained;

endmodule
