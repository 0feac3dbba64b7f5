module bitmap_export #(
  parameter int NUM_SESSIONS = 32
) (
  input  logic        core_clk,
  input  logic        export_clk,
  input  logic        core_rst_n_sync,
  input  logic        scan_en,
  input  logic        export_request_valid,
  input  logic [5:0]  export_request_session,
  input  logic        pause,
  output logic        export_read_valid,
  output logic [5:0]  export_read_session,
  output logic [3:0]  export_read_row,
  input  logic        export_read_grant,
  input  logic [63:0] export_read_data,
  input  logic        export_read_data_valid,
  input  logic [11:0] export_window_start,
  output logic        bm_valid,
  output logic [63:0] bm_data,
  output logic [5:0]  bm_session,
  output logic [11:0] bm_ssn,
  output logic        bm_last,
  output logic        export_idle,
  output logic        export_wake
);

  localparam int QUEUE_BITS = $clog2(NUM_SESSIONS);
  localparam int COUNT_BITS = $clog2(NUM_SESSIONS + 1);
  localparam logic [QUEUE_BITS-1:0] QUEUE_LAST = QUEUE_BITS'(NUM_SESSIONS - 1);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    ROTATE,
    STREAM
  } state_t;

  logic                  request_valid;
  logic [5:0]            request_session;
  logic                  request_in_range;
  logic                  push;
  logic                  pop;

  logic [NUM_SESSIONS-1:0] pending;
  logic [5:0]            queue [NUM_SESSIONS];
  logic [NUM_SESSIONS-1:0] queue_load;
  logic [NUM_SESSIONS-1:0] queue_clk;
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [COUNT_BITS-1:0] queue_count;
  logic [5:0]            head_session;

  state_t                state;
  logic                  port_valid;
  logic [5:0]            session;
  logic [11:0]           window_start;
  logic                  read_valid;
  logic [3:0]            read_row;
  logic [4:0]            rows_arrived;
  logic [3:0]            rotate_left;
  logic [3:0]            beat;

  logic [15:0][63:0]     rows;            // the row registers, g_row[i].row
  logic                  rows_shift;
  logic                  rows_clk;
  logic [63:0]           row_in;
  logic [127:0]          row_pair;
  logic                  beat_load;
  logic                  beat_clk;

  // requests are taken on the ungated clock, because the export gate opens
  // only two edges after the wake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= export_request_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (export_request_valid) begin
      request_session <= export_request_session;
    end
  end

  // pending queue, one entry per session
  assign request_in_range = request_session < 6'(NUM_SESSIONS);
  assign push = request_valid & request_in_range & ~pending[request_session[QUEUE_BITS-1:0]];
  assign pop = state == IDLE & queue_count != '0 & ~pause;
  assign head_session = queue[queue_head];

  always_ff @(posedge export_clk) begin
    if (!core_rst_n_sync) begin
      pending <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        pending[head_session[QUEUE_BITS-1:0]] <= 1'b0;
        queue_head <= queue_head == QUEUE_LAST ? '0 : queue_head + 1'b1;
      end
      if (push) begin
        pending[request_session[QUEUE_BITS-1:0]] <= 1'b1;
        queue_tail <= queue_tail == QUEUE_LAST ? '0 : queue_tail + 1'b1;
      end
      if (push & ~pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (pop & ~push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  for (genvar i = 0; i < NUM_SESSIONS; i++) begin : g_queue
    assign queue_load[i] = push & queue_tail == QUEUE_BITS'(i);

    clock_gate u_gate (
      .clk        (export_clk),
      .enable     (queue_load[i]),
      .test_enable(scan_en),
      .gated_clk  (queue_clk[i])
    );

    logic [5:0] entry;

    always_ff @(posedge queue_clk[i]) begin
      entry <= request_session;
    end

    assign queue[i] = entry;
  end

  // export sequence
  always_ff @(posedge export_clk) begin
    if (!core_rst_n_sync) begin
      state <= IDLE;
      read_valid <= 1'b0;
      bm_last <= 1'b0;
    end else begin
      bm_last <= state == STREAM & beat == 4'd15;

      case (state)
        IDLE: begin
          if (pop) begin
            read_valid <= 1'b1;
            state <= READ;
          end
        end

        READ: begin
          if (export_read_grant & read_row == 4'd15) begin
            read_valid <= 1'b0;
          end
          if (export_read_data_valid & rows_arrived == 5'd15 & window_start[9:6] == 4'd0) begin
            state <= STREAM;
          end else if (export_read_data_valid & rows_arrived == 5'd15) begin
            state <= ROTATE;
          end
        end

        ROTATE: begin
          if (rotate_left == 4'd1) begin
            state <= STREAM;
          end
        end

        default: begin
          if (beat == 4'd15) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge export_clk) begin
    if (pop) begin
      session <= head_session;
      read_row <= 4'd0;
      rows_arrived <= 5'd0;
      beat <= 4'd0;
    end
    if (state == READ & export_read_grant & read_valid) begin
      read_row <= read_row + 4'd1;
    end
    if (state == READ & export_read_data_valid) begin
      rows_arrived <= rows_arrived + 5'd1;
    end
    if (state == READ & export_read_data_valid & rows_arrived == 5'd0) begin
      window_start <= export_window_start;
    end
    if (state == READ & export_read_data_valid & rows_arrived == 5'd15) begin
      rotate_left <= window_start[9:6];
    end
    if (state == ROTATE) begin
      rotate_left <= rotate_left - 4'd1;
    end
    if (state == STREAM) begin
      beat <= beat + 4'd1;
    end
  end

  // cleared at once by the core reset, which may stop core_clk, so this flop
  // is asynchronous and left out of the scan chains
  always_ff @(posedge export_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= state == STREAM;
    end
  end

  assign bm_valid = port_valid;

  assign export_read_valid = read_valid;
  assign export_read_session = session;
  assign export_read_row = read_row;

  // row buffer
  // rows 0 to 15 shift in at the top in read order and the buffer then
  // rotates until row q is at the bottom. One more rotation per beat brings
  // row q back above row q + 15 for the last beat.
  assign rows_shift = (state == READ & export_read_data_valid) | state == ROTATE | state == STREAM;
  assign row_in = state == READ ? export_read_data : rows[0];

  clock_gate u_rows_gate (
    .clk        (export_clk),
    .enable     (rows_shift),
    .test_enable(scan_en),
    .gated_clk  (rows_clk)
  );

  // one register per row, so that each keeps its own name through synthesis
  // rather than being read as a memory and packed into wider words
  for (genvar i = 0; i < 16; i++) begin : g_row
    logic [63:0] row;

    if (i == 15) begin : g_top
      always_ff @(posedge rows_clk) begin
        row <= row_in;
      end
    end else begin : g_next
      always_ff @(posedge rows_clk) begin
        row <= rows[i + 1];
      end
    end

    assign rows[i] = row;
  end

  // beat alignment
  assign row_pair = {rows[1], rows[0]};
  assign beat_load = state == STREAM;

  clock_gate u_beat_gate (
    .clk        (export_clk),
    .enable     (beat_load),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    bm_data <= row_pair[7'(window_start[5:0]) +: 64];
  end

  assign bm_session = session;
  assign bm_ssn = window_start;

  // wake and idle
  assign export_idle = state == IDLE & ~bm_valid;
  assign export_wake = export_request_valid | request_valid | (queue_count != '0 & ~pause) | state != IDLE | bm_valid;

endmodule
