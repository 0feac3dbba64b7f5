module descriptor_store
  import rob_pkg::*;
#(
  parameter int NUM_SESSIONS = 32,
  parameter int COMMAND_DEPTH = 8,
  parameter int WRITE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        command_valid,
  input  logic [5:0]  command_session,
  input  logic [4:0]  command_base,
  input  logic [31:0] command_released,
  input  logic        command_fill_first,
  input  logic        command_fill_last,
  input  logic        command_store,
  input  logic [4:0]  command_slot,
  input  logic [63:0] command_descriptor,

  output logic [$clog2(COMMAND_DEPTH):0] command_count,
  output logic [4:0]  even_count,
  output logic [4:0]  odd_count,

  output logic        queue_valid,
  output logic [5:0]  queue_session,
  output logic [4:0]  queue_base,
  output logic [31:0] queue_offsets,
  output logic        queue_fill_first,
  output logic        queue_fill_last,
  output logic [63:0] queue_descriptor,
  input  logic        queue_pop,

  input  logic                      release_active,
  input  logic [NUM_SESSIONS-1:0]   release_onehot,
  input  logic [2:0]                release_member,
  input  logic [NUM_SESSIONS/8-1:0] release_even_bank,
  input  logic [NUM_SESSIONS/8-1:0] release_odd_bank,
  output logic [31:0]               unread_row,
  input  logic                      read_even,
  input  logic [31:0]               read_even_slot,
  input  logic                      read_odd,
  input  logic [31:0]               read_odd_slot,
  output logic [63:0]               even_data,
  output logic [63:0]               odd_data,

  output logic        busy
);

  localparam int BANKS = NUM_SESSIONS / 8;
  localparam int COMMAND_BITS = $clog2(COMMAND_DEPTH);
  localparam int WRITE_BITS = $clog2(WRITE_DEPTH);

  // command queue
  logic                     command_push;
  logic [31:0]              command_offsets;
  logic [5:0]               queued_session [COMMAND_DEPTH];
  logic [4:0]               queued_base [COMMAND_DEPTH];
  logic [31:0]              queued_offsets [COMMAND_DEPTH];
  logic                     queued_fill_first [COMMAND_DEPTH];
  logic                     queued_fill_last [COMMAND_DEPTH];
  logic [63:0]              queued_descriptor [COMMAND_DEPTH];
  logic [COMMAND_DEPTH-1:0] queued_clk;
  logic [COMMAND_BITS-1:0]  command_write_pointer;
  logic [COMMAND_BITS-1:0]  command_read_pointer;

  // write queues, one for even and one for odd slots
  logic [1:0]               store_push;
  logic [1:0]               queue_push;
  logic [5:0]               stored_session [2][WRITE_DEPTH];
  logic [3:0]               stored_slot [2][WRITE_DEPTH];
  logic [63:0]              stored_descriptor [2][WRITE_DEPTH];
  logic [WRITE_DEPTH-1:0]   stored_clk [2];
  logic [WRITE_BITS-1:0]    store_write_pointer [2];
  logic [WRITE_BITS-1:0]    store_read_pointer [2];
  logic [WRITE_BITS:0]      store_count [2];
  logic [1:0]               head_valid;
  logic [NUM_SESSIONS-1:0]  head_onehot [2];
  logic [BANKS-1:0]         head_bank [2];
  logic [7:0]               head_address [2];
  logic [15:0]              head_slot_onehot [2];
  logic [63:0]              head_descriptor [2];
  logic [1:0]               head_clk;
  logic [1:0]               head_free;
  logic [1:0]               head_load;
  logic [1:0]               head_from_queue;
  logic [5:0]               next_session [2];
  logic [3:0]               next_slot [2];
  logic [63:0]              next_descriptor [2];
  logic [1:0]               head_unread;
  logic [1:0]               write_go;
  logic [BANKS-1:0]         bank_read;

  // banks
  logic [BANKS-1:0]         even_bank_q;
  logic [BANKS-1:0]         odd_bank_q;
  logic [15:0]              even_pair;
  logic [15:0]              odd_pair;
  logic [7:0]               even_address;
  logic [7:0]               odd_address;
  logic [BANKS-1:0]         bank_enable;
  logic [BANKS-1:0]         bank_write;
  logic [7:0]               bank_address [BANKS];
  logic [63:0]              bank_write_data [BANKS];
  logic [63:0]              bank_read_data [BANKS];

  // unread bits, set by the bank write and cleared by the release read
  logic [31:0]              unread [NUM_SESSIONS];
  logic [NUM_SESSIONS-1:0]  unread_clk;

  function automatic logic [BANKS-1:0] group_bank(input logic [2:0] group, input logic odd);
    for (int b = 0; b < BANKS; b++) begin
      group_bank[b] = odd ? (group == 3'((b + BANKS - 1) % BANKS)) : (group == 3'(b));
    end
  endfunction

  // command queue, released slots as offsets from the old head
  assign command_push = command_valid & (|command_released | command_fill_first | command_fill_last);
  assign command_offsets = rotate_down_32(command_released, command_base);

  for (genvar e = 0; e < COMMAND_DEPTH; e++) begin : g_command
    logic [5:0]  session;
    logic [4:0]  base;
    logic [31:0] offsets;
    logic        fill_first;
    logic        fill_last;
    logic [63:0] descriptor;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((command_push & (command_write_pointer == COMMAND_BITS'(e))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (queued_clk[e])
    );

    always_ff @(posedge queued_clk[e]) begin
      session <= command_session;
      base <= command_base;
      offsets <= command_offsets;
      fill_first <= command_fill_first;
      fill_last <= command_fill_last;
      descriptor <= command_descriptor;
    end

    assign queued_session[e] = session;
    assign queued_base[e] = base;
    assign queued_offsets[e] = offsets;
    assign queued_fill_first[e] = fill_first;
    assign queued_fill_last[e] = fill_last;
    assign queued_descriptor[e] = descriptor;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write_pointer <= '0;
      command_read_pointer <= '0;
      command_count <= '0;
    end else begin
      if (command_push) begin
        command_write_pointer <= command_write_pointer + 1'b1;
      end
      if (queue_pop) begin
        command_read_pointer <= command_read_pointer + 1'b1;
      end
      if (queue_pop & ~command_push) begin
        command_count <= command_count - 1'b1;
      end else if (command_push & ~queue_pop) begin
        command_count <= command_count + 1'b1;
      end
    end
  end

  assign queue_valid = command_count != '0;
  assign queue_session = queued_session[command_read_pointer];
  assign queue_base = queued_base[command_read_pointer];
  assign queue_offsets = queued_offsets[command_read_pointer];
  assign queue_fill_first = queued_fill_first[command_read_pointer];
  assign queue_fill_last = queued_fill_last[command_read_pointer];
  assign queue_descriptor = queued_descriptor[command_read_pointer];

  // each write queue keeps its oldest entry in a head register with the
  // bank and the unread select decoded, so the drain decision stays short
  for (genvar p = 0; p < 2; p++) begin : g_write
    logic [BANKS-1:0]        oldest_bank;
    logic [6:0]              oldest_address;
    logic [63:0]             oldest_descriptor;
    logic [NUM_SESSIONS-1:0] oldest_onehot;
    logic [15:0]             oldest_slot;

    assign store_push[p] = command_valid & command_store & (command_slot[0] == 1'(p));
    assign head_free[p] = ~head_valid[p] | write_go[p];
    assign head_from_queue[p] = head_free[p] & (store_count[p] != '0);
    assign head_load[p] = head_free[p] & ((store_count[p] != '0) | store_push[p]);
    assign queue_push[p] = store_push[p] & ~(head_free[p] & (store_count[p] == '0));

    for (genvar e = 0; e < WRITE_DEPTH; e++) begin : g_entry
      logic [5:0]  session;
      logic [3:0]  slot;
      logic [63:0] descriptor;

      clock_gate u_gate (
        .clk        (clk),
        .enable     ((queue_push[p] & (store_write_pointer[p] == WRITE_BITS'(e))) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (stored_clk[p][e])
      );

      always_ff @(posedge stored_clk[p][e]) begin
        session <= command_session;
        slot <= command_slot[4:1];
        descriptor <= command_descriptor;
      end

      assign stored_session[p][e] = session;
      assign stored_slot[p][e] = slot;
      assign stored_descriptor[p][e] = descriptor;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_write_pointer[p] <= '0;
        store_read_pointer[p] <= '0;
        store_count[p] <= '0;
        head_valid[p] <= 1'b0;
      end else begin
        if (queue_push[p]) begin
          store_write_pointer[p] <= store_write_pointer[p] + 1'b1;
        end
        if (head_from_queue[p]) begin
          store_read_pointer[p] <= store_read_pointer[p] + 1'b1;
        end
        if (head_from_queue[p] & ~queue_push[p]) begin
          store_count[p] <= store_count[p] - 1'b1;
        end else if (queue_push[p] & ~head_from_queue[p]) begin
          store_count[p] <= store_count[p] + 1'b1;
        end
        if (head_free[p]) begin
          head_valid[p] <= (store_count[p] != '0) | store_push[p];
        end
      end
    end

    assign next_session[p] = head_from_queue[p] ? stored_session[p][store_read_pointer[p]] : command_session;
    assign next_slot[p] = head_from_queue[p] ? stored_slot[p][store_read_pointer[p]] : command_slot[4:1];
    assign next_descriptor[p] = head_from_queue[p] ? stored_descriptor[p][store_read_pointer[p]] : command_descriptor;

    clock_gate u_head_gate (
      .clk        (clk),
      .enable     (head_load[p] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (head_clk[p])
    );

    always_ff @(posedge head_clk[p]) begin
      oldest_bank <= group_bank(next_session[p][5:3], 1'(p));
      oldest_address <= {next_session[p][2:0], next_slot[p]};
      oldest_descriptor <= next_descriptor[p];
      for (int s = 0; s < NUM_SESSIONS; s++) begin
        oldest_onehot[s] <= next_session[p] == 6'(s);
      end
      for (int j = 0; j < 16; j++) begin
        oldest_slot[j] <= next_slot[p] == 4'(j);
      end
    end

    assign head_bank[p] = oldest_bank;
    // the top address bit is the queue's parity, a constant, so it is not
    // stored: a register for it holds no state that synthesis keeps
    assign head_address[p] = {1'(p), oldest_address};
    assign head_descriptor[p] = oldest_descriptor;
    assign head_onehot[p] = oldest_onehot;
    assign head_slot_onehot[p] = oldest_slot;

    // a write waits while the slot still holds a descriptor that has not
    // been read
    always_comb begin
      logic [31:0] session_unread;
      session_unread = '0;
      for (int s = 0; s < NUM_SESSIONS; s++) begin
        session_unread = session_unread | ({32{head_onehot[p][s]}} & unread[s]);
      end
      head_unread[p] = 1'b0;
      for (int j = 0; j < 16; j++) begin
        head_unread[p] = head_unread[p] | (head_slot_onehot[p][j] & session_unread[2*j + p]);
      end
    end
  end

  assign even_count = 5'(store_count[0]) + 5'(head_valid[0]);
  assign odd_count = 5'(store_count[1]) + 5'(head_valid[1]);

  // a write waits for the banks that the current release beat reads. A beat
  // is issued only once its slots are written, so a write that the release
  // engine needs never waits for it.
  assign bank_read = ({BANKS{read_even}} & release_even_bank) | ({BANKS{read_odd}} & release_odd_bank);
  assign write_go[0] = head_valid[0] & ~head_unread[0] & ~|(head_bank[0] & bank_read);
  assign write_go[1] = head_valid[1] & ~head_unread[1] & ~|(head_bank[1] & bank_read) & ~(write_go[0] & |(head_bank[0] & head_bank[1]));

  // release reads
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      even_pair[j] = read_even_slot[2*j];
      odd_pair[j] = read_odd_slot[2*j + 1];
    end
  end

  assign even_address = {1'b0, release_member, encode_16(even_pair)};
  assign odd_address = {1'b1, release_member, encode_16(odd_pair)};

  always_comb begin
    unread_row = '0;
    for (int s = 0; s < NUM_SESSIONS; s++) begin
      unread_row = unread_row | ({32{release_onehot[s]}} & unread[s]);
    end
  end

  // bank ports
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic even_write_here;
    logic odd_write_here;
    logic even_read_here;
    logic odd_read_here;
    logic even_first_here;

    assign even_write_here = write_go[0] & head_bank[0][b];
    assign odd_write_here = write_go[1] & head_bank[1][b];
    assign even_read_here = read_even & release_even_bank[b];
    assign odd_read_here = read_odd & release_odd_bank[b];
    assign bank_write[b] = even_write_here | odd_write_here;
    assign bank_enable[b] = bank_write[b] | even_read_here | odd_read_here;

    // the write address is chosen without the read decision, which only
    // overrides it
    assign even_first_here = head_valid[0] & ~head_unread[0] & head_bank[0][b];

    always_comb begin
      if (even_read_here) begin
        bank_address[b] = even_address;
      end else if (odd_read_here) begin
        bank_address[b] = odd_address;
      end else if (even_first_here) begin
        bank_address[b] = head_address[0];
      end else begin
        bank_address[b] = head_address[1];
      end
    end

    assign bank_write_data[b] = even_first_here ? head_descriptor[0] : head_descriptor[1];

    sram_1p_256x64 u_bank (
      .clk         (clk),
      .enable      (bank_enable[b]),
      .write_enable(bank_write[b]),
      .addr        (bank_address[b]),
      .write_data  (bank_write_data[b]),
      .read_data   (bank_read_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (read_even | read_odd) begin
      even_bank_q <= release_even_bank;
      odd_bank_q <= release_odd_bank;
    end
  end

  always_comb begin
    even_data = '0;
    odd_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      even_data = even_data | ({64{even_bank_q[b]}} & bank_read_data[b]);
      odd_data = odd_data | ({64{odd_bank_q[b]}} & bank_read_data[b]);
    end
  end

  // unread bits, one gate per session
  for (genvar s = 0; s < NUM_SESSIONS; s++) begin : g_unread
    logic [31:0] set_bits;
    logic [31:0] clear_bits;
    logic [31:0] bits;

    always_comb begin
      set_bits = '0;
      clear_bits = '0;
      for (int j = 0; j < 16; j++) begin
        set_bits[2*j] = write_go[0] & head_onehot[0][s] & head_slot_onehot[0][j];
        set_bits[2*j + 1] = write_go[1] & head_onehot[1][s] & head_slot_onehot[1][j];
      end
      clear_bits = {32{release_onehot[s]}} & (({32{read_even}} & read_even_slot) | ({32{read_odd}} & read_odd_slot));
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((head_valid[0] & head_onehot[0][s]) | (head_valid[1] & head_onehot[1][s]) | (release_active & release_onehot[s]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (unread_clk[s])
    );

    always_ff @(posedge unread_clk[s]) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        bits <= (bits & ~clear_bits) | set_bits;
      end
    end

    assign unread[s] = bits;
  end

  assign busy = queue_valid | (|head_valid);

endmodule
