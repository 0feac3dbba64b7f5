module link_ingress
  import rob_pkg::*;
#(
  parameter int NUM_SESSIONS = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       link_valid,
  input  logic [95:0]                link_data,
  output logic                       link_ready,
  input  logic                       hold,
  input  logic                       pause,
  output logic                       wants,
  input  logic                       room,

  input  logic [NUM_SESSIONS*16-1:0] table_keys,
  input  logic [NUM_SESSIONS-1:0]    table_enables,

  output logic                       head_valid,
  output logic                       head_bar,
  output logic                       head_export,
  output logic                       head_miss,
  output logic [5:0]                 head_session,
  output logic [NUM_SESSIONS-1:0]    head_onehot,
  output logic [11:0]                head_sn,
  output logic [63:0]                head_descriptor,
  input  logic                       pop,

  output logic [1:0]                 occupancy,
  output logic                       busy
);

  localparam int DEPTH = 3;

  logic                    input_valid;
  logic [93:0]             input_data;
  logic                    input_load;
  logic                    input_clk;

  logic [NUM_SESSIONS-1:0] hit;
  logic [5:0]              hit_session;

  logic                    entry_bar [DEPTH];
  logic                    entry_export [DEPTH];
  logic                    entry_miss [DEPTH];
  logic [5:0]              entry_session [DEPTH];
  logic [NUM_SESSIONS-1:0] entry_onehot [DEPTH];
  logic [11:0]             entry_sn [DEPTH];
  logic [63:0]             entry_descriptor [DEPTH];
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        entry_clk;

  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [1:0]              count;
  logic [1:0]              count_next;
  logic [2:0]              committed;
  logic                    port_ready;

  // input register
  assign input_load = link_valid & link_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_load;
    end
  end

  clock_gate u_input_gate (
    .clk        (clk),
    .enable     (input_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= link_data[93:0];
  end

  // key match
  always_comb begin
    for (int s = 0; s < NUM_SESSIONS; s++) begin
      hit[s] = table_enables[s] & (table_keys[s*16 +: 16] == input_data[91:76]);
    end
    hit_session = encode_session(64'(hit));
  end

  // match registers and skid entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                    bar;
    logic                    export_flag;
    logic                    miss;
    logic [5:0]              session;
    logic [NUM_SESSIONS-1:0] onehot;
    logic [11:0]             sn;
    logic [63:0]             descriptor;

    assign entry_load[e] = input_valid & (write_pointer == 2'(e));

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_load[e] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      bar <= input_data[92];
      export_flag <= input_data[93];
      miss <= ~|hit;
      session <= hit_session;
      onehot <= hit;
      sn <= input_data[75:64];
      descriptor <= input_data[63:0];
    end

    assign entry_bar[e] = bar;
    assign entry_export[e] = export_flag;
    assign entry_miss[e] = miss;
    assign entry_session[e] = session;
    assign entry_onehot[e] = onehot;
    assign entry_sn[e] = sn;
    assign entry_descriptor[e] = descriptor;
  end

  // pointers and count
  assign count_next = count + 2'(input_valid) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  // ready counts the word that may still arrive under the current ready,
  // which keeps the link port out of this path
  assign committed = 3'(count_next) + 3'(port_ready);

  assign wants = ~hold & (committed <= 3'(DEPTH - 1));

  // cleared at once by the core reset, which may stop core_clk, so this flop
  // is asynchronous and left out of the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= room;
    end
  end

  // A select written while the ring still saw the core in reset starts the
  // pause on the last edge of the old clock, so ready falls with the pause
  // itself rather than one edge later.
  assign link_ready = port_ready & ~pause;

  // head of queue
  assign head_valid = count != 2'd0;
  assign head_bar = entry_bar[read_pointer];
  assign head_export = entry_export[read_pointer];
  assign head_miss = entry_miss[read_pointer];
  assign head_session = entry_session[read_pointer];
  assign head_onehot = entry_onehot[read_pointer];
  assign head_sn = entry_sn[read_pointer];
  assign head_descriptor = entry_descriptor[read_pointer];

  // words taken and not yet admitted
  assign occupancy = count + 2'(input_valid);
  assign busy = input_valid | head_valid;

endmodule
