// Scan shift bench shared by both levels
//
// It reads the chain table that tests/scan/trace_chains.tcl writes (+chains=FILE),
// runs clk and reg_clk at the shift period, shifts a stream of its own into every
// chain and prints one line a chain and the verdict. A chain passes when it was
// traced whole and its scan_out showed every bit of its stream, with the chain's
// parity, exactly its expected length of cycles later. That length is the
// stitched one with the clock tree stage's tail moves. With +four_state, as in
// Icarus, scan_out must also be X for exactly that length from the start.

module scan_shift_bench #(
  parameter int CHAINS = 4,
  parameter int MAX_CYCLES = 8192
) (
  output logic              clk,
  output logic              reg_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // Both clocks at 100 MHz. reg_clk is asynchronous, so it is offset by a
  // third of a period to keep its edges apart from clk's.
  localparam real PERIOD_NS = 10.0;
  localparam real REGISTER_OFFSET_NS = 3.3;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REGISTER_OFFSET_NS);
    forever begin
      #(PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Chain table
  int expected [CHAINS];
  int traced [CHAINS];
  logic invert [CHAINS];
  logic on_register_clock [CHAINS];
  logic traced_whole [CHAINS];
  logic listed [CHAINS];
  int scan_flops;
  int flops_on_chains;
  int cycles;
  logic run = 1'b0;

  task automatic stop_unread(input string reason);
    $display("SCAN FAIL: %s", reason);
    $fatal(1, "chain table unusable");
  endtask

  initial begin
    string path;
    int file;
    int count;
    int longest;
    int fields;
    int index;
    int length;
    int flops;
    int parity;
    int select;
    int whole;

    for (int chain = 0; chain < CHAINS; chain++) begin
      listed[chain] = 1'b0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      stop_unread("no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      stop_unread($sformatf("can't open %s", path));
    end
    fields = $fscanf(file, "%d %d %d\n", count, scan_flops, flops_on_chains);
    if (fields != 3) begin
      stop_unread($sformatf("unparsed header in %s", path));
    end
    if (count != CHAINS) begin
      stop_unread($sformatf("%0d chains in %s, expected %0d", count, path, CHAINS));
    end

    longest = 0;
    for (int line = 0; line < count; line++) begin
      fields = $fscanf(file, "%d %d %d %d %d %d\n", index, length, flops, parity, select, whole);
      if (fields != 6) begin
        stop_unread($sformatf("unparsed line %0d in %s", line + 2, path));
      end
      if (index < 0 || index >= CHAINS || listed[index]) begin
        stop_unread($sformatf("chain index %0d out of range or repeated", index));
      end
      if (length < 1) begin
        stop_unread($sformatf("chain %0d has an expected length of %0d", index, length));
      end
      listed[index] = 1'b1;
      expected[index] = length;
      traced[index] = flops;
      invert[index] = parity[0];
      on_register_clock[index] = select[0];
      traced_whole[index] = whole[0];
      if (length > longest) begin
        longest = length;
      end
    end
    $fclose(file);

    // The longest chain is flushed once and then read out whole
    cycles = 2 * longest + 16;
    if (cycles >= MAX_CYCLES) begin
      stop_unread($sformatf("%0d cycles exceed the bench's %0d", cycles, MAX_CYCLES));
    end
    run = 1'b1;
  end

  // One checker a chain, on the chain's own clock
  wire [CHAINS-1:0] done;
  wire [CHAINS-1:0][31:0] unknown;
  wire [CHAINS-1:0][31:0] checked;
  wire [CHAINS-1:0][31:0] mismatches;
  wire [CHAINS-1:0][31:0] first_mismatch;
  genvar i;

  for (i = 0; i < CHAINS; i++) begin : g_chain
    logic chain_clock;

    assign chain_clock = on_register_clock[i] ? reg_clk : clk;

    scan_chain_checker #(
      .MAX_CYCLES (MAX_CYCLES)
    ) u_checker (
      .clock          (chain_clock),
      .run            (run),
      .seed           (32'(32'h9E3779B9 * (i + 1))),
      .length         (expected[i]),
      .invert         (invert[i]),
      .cycles         (cycles),
      .scan_out       (scan_out[i]),
      .scan_in        (scan_in[i]),
      .done           (done[i]),
      .unknown        (unknown[i]),
      .checked        (checked[i]),
      .mismatches     (mismatches[i]),
      .first_mismatch (first_mismatch[i])
    );
  end

  // Report
  initial begin
    int failed;
    logic pass;
    logic four_state;

    four_state = $test$plusargs("four_state");
    wait (run);
    wait (&done);
    @(posedge clk);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      string phase;
      string start;
      string from;
      string verdict;

      clock_name = on_register_clock[chain] ? "reg_clk" : "clk";
      phase = invert[chain] ? "inverting" : "in phase";

      // Icarus returns an empty string for $sformatf inside a conditional operator
      start = "";
      if (four_state) begin
        start = $sformatf(", X for %0d cycles", unknown[chain]);
      end
      from = "";
      if (mismatches[chain] != 0) begin
        from = $sformatf(" from cycle %0d", first_mismatch[chain]);
      end
      pass = traced_whole[chain] && traced[chain] == expected[chain] && mismatches[chain] == 0
        && checked[chain] == cycles - expected[chain] + 1 && (!four_state || unknown[chain] == expected[chain]);
      verdict = "pass";
      if (!pass) begin
        verdict = "FAIL";
        failed++;
      end
      $display("chain %0d on %s: %0d flops, traced %0d, %s%s, %0d bits compared, %0d wrong%s: %s",
        chain, clock_name, expected[chain], traced[chain], phase, start,
        checked[chain], mismatches[chain], from, verdict);
    end
    $display("scan flops %0d, on chains %0d, cycles %0d", scan_flops, flops_on_chains, cycles);
    if (flops_on_chains != scan_flops) begin
      failed++;
    end

    // $finish takes effect only at the end of the time step, so the failing branch must be an else
    if (failed == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1, "%0d chains or flops failed", failed);
    end
  end

endmodule
