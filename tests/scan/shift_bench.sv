`timescale 1ns/1ps

module shift_bench;

  localparam int CHAINS = 16;
  localparam int CYCLES = 2048;
  localparam int WINDOW = 256;

  logic lclk = 1'b0;
  logic rclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // shift period 5 ns on both clocks
  always #2.5 lclk = !lclk;
  always #2.5 rclk = !rclk;

  d2d_adapter dut (
    .lclk(lclk),
    .lrst_n(1'b1),
    .rclk(rclk),
    .rrst_n(1'b1),
    .phy_tx_flit(),
    .phy_rx_flit(320'd0),
    .core_tx_valid(1'b0),
    .core_tx_ready(),
    .core_tx_data(256'd0),
    .core_tx_channel(4'd0),
    .core_tx_start(1'b0),
    .core_tx_end(1'b0),
    .core_tx_bytes(5'd0),
    .core_tx_xon(),
    .core_rx_valid(),
    .core_rx_ready(16'hffff),
    .core_rx_data(),
    .core_rx_channel(),
    .core_rx_start(),
    .core_rx_end(),
    .core_rx_bytes(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [15:0] sent [CYCLES];
  logic [15:0] seen [CYCLES];
  int length [CHAINS];
  int inversion [CHAINS];

  // expected chains from the netlist
  task automatic read_chains();
    string path;
    int file;
    int index;
    int flops;
    int parity;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "FAIL scan shift: no +chains= file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "FAIL scan shift: can't read %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, flops, parity) != 3 || index != chain)
        $fatal(1, "FAIL scan shift: %s has no line for chain %0d", path, chain);
      length[chain] = flops;
      inversion[chain] = parity;
    end
    $fclose(file);
  endtask

  // lag and polarity at which the whole output after the lag repeats the input
  function automatic string found(int chain);
    for (int lag = 0; lag <= CYCLES - WINDOW; lag++) begin
      for (int parity = 0; parity < 2; parity++) begin
        bit match = 1'b1;
        for (int t = lag; t < CYCLES && match; t++)
          match = seen[t][chain] == (sent[t - lag][chain] ^ parity[0]);
        if (match)
          return $sformatf("%0d flops, %s inversions", lag, parity ? "odd" : "even");
      end
    end
    for (int value = 0; value < 2; value++) begin
      bit stuck = 1'b1;
      for (int t = CYCLES - WINDOW; t < CYCLES; t++)
        stuck &= seen[t][chain] == value[0];
      if (stuck)
        return $sformatf("stuck at %0d", value);
    end
    return "no lag repeats the input";
  endfunction

  initial begin
    logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;
    int failed = 0;
    int flops = 0;
    read_chains();

    // shift
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge lclk);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      sent[k] = state[15:0] ^ state[47:32];
      scan_in = sent[k];
      #1;
      seen[k] = scan_out;
    end

    // compare bit by bit after each chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first;
      string verdict;
      errors = 0;
      first = -1;
      if (length[chain] < 0 || length[chain] > CYCLES - WINDOW) begin
        errors = 1;
        verdict = length[chain] < 0 ? "not compared" : "too long for the bench";
      end else begin
        for (int t = length[chain]; t < CYCLES; t++) begin
          if (seen[t][chain] != (sent[t - length[chain]][chain] ^ inversion[chain][0])) begin
            if (first < 0)
              first = t;
            errors++;
          end
        end
        verdict = errors == 0 ? "ok" : $sformatf("%0d wrong bits, first at cycle %0d", errors, first);
      end
      $display("scan chain %2d: netlist %s; simulation %s; %s", chain,
               length[chain] < 0 ? "broken" : $sformatf("%0d flops, %s inversions", length[chain], inversion[chain] ? "odd" : "even"),
               found(chain), verdict);
      if (errors != 0)
        failed++;
      else
        flops += length[chain];
    end

    if (failed != 0) begin
      $display("FAIL scan shift: %0d of %0d chains do not shift", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("PASS scan shift: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, CYCLES);
    $finish;
  end

endmodule
