// Scan shift checker

module scan_shift_check #(
  parameter int CHAINS = 7,
  parameter int OWN_CHAINS = 7,
  parameter int PARTITION_CHAINS = 7,
  parameter int BURST = 64,
  parameter int MAX_CYCLES = 4096
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  int cycles;
  int failures;

  // Stop on input that the check cannot use
  task automatic give_up(input string reason);
    $display("scan_shift: %s", reason);
    $fatal(1, "SCAN SHIFT FAIL");
  endtask

  // Read one stitcher report into the lengths of its chains
  task automatic read_chains(input string path, input int first, input int count, input int copies);
    int file;
    int chain;
    int chain_length;
    int found;
    string line;
    string clock_name;
    file = $fopen(path, "r");
    if (file == 0) begin
      give_up($sformatf("cannot open %s", path));
    end
    found = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d clock %s length %d", chain, clock_name, chain_length) == 3) begin
        if (chain < 0 || chain >= count) begin
          give_up($sformatf("%s lists chain %0d, outside 0 to %0d", path, chain, count - 1));
        end
        for (int copy = 0; copy < copies; copy++) begin
          length[first + copy * count + chain] = chain_length;
        end
        found++;
      end
    end
    $fclose(file);
    if (found != count) begin
      give_up($sformatf("%s lists %0d chains, expected %0d", path, found, count));
    end
  endtask

  // Find the delay and polarity at which a chain's output follows its input
  task automatic diagnose(input int chain);
    int matched;
    for (int delay = 1; delay < cycles - BURST; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        matched = 1;
        for (int cycle = delay; cycle < cycles && matched; cycle++) begin
          if (received[cycle][chain] !== (sent[cycle - delay][chain] ^ inverted[0])) begin
            matched = 0;
          end
        end
        if (matched) begin
          if (inverted) begin
            $display("scan_shift: chain %0d shifts through %0d flops inverted, expected %0d", chain, delay, length[chain]);
          end else begin
            $display("scan_shift: chain %0d shifts through %0d flops, expected %0d", chain, delay, length[chain]);
          end
          return;
        end
      end
    end
    $display("scan_shift: chain %0d follows its input at no delay up to %0d cycles", chain, cycles - BURST - 1);
  endtask

  initial begin
    string own_path;
    string partition_path;
    int longest;
    int errors;
    int first_error;
    int seed;

    // Read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    if (!$value$plusargs("chains=%s", own_path)) begin
      give_up("no +chains= report given");
    end
    read_chains(own_path, 0, OWN_CHAINS, 1);
    if (CHAINS > OWN_CHAINS) begin
      if (!$value$plusargs("partition_chains=%s", partition_path)) begin
        give_up("no +partition_chains= report given");
      end
      read_chains(partition_path, OWN_CHAINS, PARTITION_CHAINS, (CHAINS - OWN_CHAINS) / PARTITION_CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        give_up($sformatf("chain %0d has no length", chain));
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + BURST + 16;
    if (cycles > MAX_CYCLES) begin
      give_up($sformatf("%0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES));
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Shift a random burst into every chain, then zeros
    // Each chain gets its own burst, so that crossed chains are seen.
    scan_in = '0;
    seed = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = cycle < BURST ? $random(seed) : 1'b0;
      end
      scan_in = sent[cycle];
      if (cycle % 256 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
    end

    // Compare each output with its input one chain length earlier
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      first_error = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (received[cycle][chain] !== sent[cycle - length[chain]][chain]) begin
          if (errors == 0) begin
            first_error = cycle;
          end
          errors++;
        end
      end
      if (errors == 0) begin
        $display("scan_shift: chain %0d shifts through %0d flops", chain, length[chain]);
      end else begin
        $display("scan_shift: chain %0d has %0d wrong bits from cycle %0d (read %b)",
                 chain, errors, first_error, received[first_error][chain]);
        diagnose(chain);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("scan_shift: %0d of %0d chains failed", failures, CHAINS);
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
