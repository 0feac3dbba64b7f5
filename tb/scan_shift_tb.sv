`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 56;
  parameter int MAX_LENGTH = 300;
  // bits compared on each chain once it is full
  parameter int WINDOW = 200;

  localparam int EDGES = MAX_LENGTH + WINDOW;

  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Only the clocks, resets and test pins are driven. Every other input
  // floats, which reaches the functional logic but no scan path.
  murten_rob dut (
    .mac_clk   (1'b0),
    .sys_clk   (1'b0),
    .ring_clk  (1'b0),
    .scan_clk  (scan_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 scan_clk = ~scan_clk;

  int length [CHAINS];
  bit odd [CHAINS];
  bit listed [CHAINS];
  bit pattern [CHAINS][EDGES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int wrong_inverted [CHAINS];
  int unknown [CHAINS];

  // chain list
  string chain_file;
  int file;
  int index;
  int chain_length;
  reg [8*16-1:0] domain;
  reg [8*16-1:0] inversion;
  reg [8*256-1:0] first;
  reg [8*256-1:0] last;
  int longest;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("ERROR no +chains=FILE");
      $display("FAIL");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("ERROR cannot open %0s", chain_file);
      $display("FAIL");
      $finish;
    end
    longest = 0;
    while ($fscanf(file, "%d %s %d %s %s %s\n", index, domain, chain_length, inversion, first, last) == 6) begin
      if (index < 0 || index >= CHAINS || listed[index]) begin
        $display("ERROR chain %0d is out of range or listed twice", index);
        $display("FAIL");
        $finish;
      end
      listed[index] = 1'b1;
      length[index] = chain_length;
      odd[index] = inversion == "odd";
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    $fclose(file);
  end

  // shift
  int edge_count;
  int chains_passed;
  int errors;

  initial begin
    #1;
    foreach (listed[c]) begin
      if (!listed[c]) begin
        $display("ERROR chain %0d is not in the chain list", c);
      end
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("ERROR chain %0d has length %0d, outside 1 to %0d", c, length[c], MAX_LENGTH);
      end
      for (int k = 0; k < EDGES; k++) begin
        pattern[c][k] = $urandom;
      end
    end

    // Both resets together clear the clock mux. With test_mode high its
    // scan_clk gate opens a few edges later.
    repeat (4) @(negedge scan_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge scan_clk);

    // Bit k enters before edge k. After edge k the last flop of a chain of
    // length L holds bit k - L + 1, inverted once for each flop.
    for (edge_count = 0; edge_count <= EDGES; edge_count++) begin
      if (edge_count > 0) begin
        foreach (listed[c]) begin
          int bit_index;
          bit_index = edge_count - length[c];
          if (bit_index >= 0 && length[c] > 0) begin
            compared[c]++;
            if ($isunknown(scan_out[c])) begin
              unknown[c]++;
            end else begin
              if (scan_out[c] !== (pattern[c][bit_index] ^ odd[c])) begin
                wrong[c]++;
              end
              if (scan_out[c] !== (pattern[c][bit_index] ^ !odd[c])) begin
                wrong_inverted[c]++;
              end
            end
          end
        end
      end
      if (edge_count < EDGES) begin
        foreach (listed[c]) begin
          scan_in[c] = pattern[c][edge_count];
        end
        @(negedge scan_clk);
      end
    end

    // verdict
    chains_passed = 0;
    errors = 0;
    foreach (listed[c]) begin
      if (!listed[c]) begin
        errors++;
      end else if (compared[c] < WINDOW) begin
        $display("ERROR chain %0d: %0d bits compared, fewer than %0d", c, compared[c], WINDOW);
        errors++;
      end else if (unknown[c] > 0) begin
        $display("ERROR chain %0d: scan_out unknown for %0d of %0d bits", c, unknown[c], compared[c]);
        errors++;
      end else if (wrong[c] > 0 && wrong_inverted[c] == 0) begin
        $display("ERROR chain %0d: inverts an %0s number of times, the chain table says %0s", c,
                 odd[c] ? "even" : "odd", odd[c] ? "odd" : "even");
        errors++;
      end else if (wrong[c] > 0) begin
        $display("ERROR chain %0d: %0d of %0d bits wrong, broken or not %0d flops long", c, wrong[c], compared[c],
                 length[c]);
        errors++;
      end else begin
        chains_passed++;
      end
    end
    $display("NOTE %0d chains shifted over %0d edges, at least %0d bits compared on each", CHAINS, EDGES, WINDOW);
    $display("FIGURE scan_chains %0d", chains_passed);
    $display("FIGURE max_chain_length %0d", longest);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
