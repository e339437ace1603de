`timescale 1ps/1ps

module reset_bench;

  localparam int LINK_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;

  // two synchronizer stages, a unit's reset register and the output register
  localparam int LINK_SETTLE = 4;
  localparam int REG_SETTLE = 4;

  localparam int AFTER_RELEASE = 8;
  localparam int CHECKED_CYCLES = 600;

  logic lclk = 1'b0;
  logic rclk = 1'b0;
  logic lrst_n = 1'b0;
  logic rrst_n = 1'b0;

  // 888 ps stands for the 888.8 ps link period
  always #444 lclk = !lclk;
  always #2000 rclk = !rclk;

  wire [319:0] phy_tx_flit;
  wire         core_tx_ready;
  wire [15:0]  core_tx_xon;
  wire         core_rx_valid;
  wire [255:0] core_rx_data;
  wire [3:0]   core_rx_channel;
  wire         core_rx_start;
  wire         core_rx_end;
  wire [4:0]   core_rx_bytes;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  // idle inputs
  d2d_adapter dut (
    .lclk(lclk),
    .lrst_n(lrst_n),
    .rclk(rclk),
    .rrst_n(rrst_n),
    .phy_tx_flit(phy_tx_flit),
    .phy_rx_flit(320'd0),
    .core_tx_valid(1'b0),
    .core_tx_ready(core_tx_ready),
    .core_tx_data(256'd0),
    .core_tx_channel(4'd0),
    .core_tx_start(1'b0),
    .core_tx_end(1'b0),
    .core_tx_bytes(5'd0),
    .core_tx_xon(core_tx_xon),
    .core_rx_valid(core_rx_valid),
    .core_rx_ready(16'hffff),
    .core_rx_data(core_rx_data),
    .core_rx_channel(core_rx_channel),
    .core_rx_start(core_rx_start),
    .core_rx_end(core_rx_end),
    .core_rx_bytes(core_rx_bytes),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  int link_cycle = 0;
  int reg_cycle = 0;
  int failures = 0;
  int first_failure [string];
  int unknown_cycles [string];

  always @(posedge lclk)
    link_cycle <= link_cycle + 1;

  always @(posedge rclk)
    reg_cycle <= reg_cycle + 1;

  // resets from the first edge, each for its minimum length
  initial begin
    fork
      begin
        repeat (LINK_RESET_CYCLES) @(posedge lclk);
        @(negedge lclk);
        lrst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge rclk);
        @(negedge rclk);
        rrst_n = 1'b1;
      end
    join
  end

  function automatic void fail(string name, string message);
    failures++;
    if (!first_failure.exists(name)) begin
      first_failure[name] = link_cycle;
      $display("FAIL reset: %s", message);
    end
  endfunction

  function automatic void known(string name, logic [319:0] value, int width, bit required);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (required)
          fail(name, $sformatf("%s[%0d] is %b at lclk cycle %0d, %0d cycles after the link reset was released",
                               name, bit_index, value[bit_index], link_cycle, link_cycle - LINK_RESET_CYCLES));
        else
          unknown_cycles[name]++;
        return;
      end
    end
  endfunction

  // zero while the resets are held
  always @(negedge lclk) begin
    if (link_cycle >= LINK_SETTLE && link_cycle <= LINK_RESET_CYCLES) begin
      if (core_tx_ready !== 1'b0)
        fail("core_tx_ready in reset", $sformatf("core_tx_ready is %b at lclk cycle %0d in reset", core_tx_ready, link_cycle));
      if (core_rx_valid !== 1'b0)
        fail("core_rx_valid in reset", $sformatf("core_rx_valid is %b at lclk cycle %0d in reset", core_rx_valid, link_cycle));
    end
  end

  always @(negedge rclk) begin
    if (reg_cycle >= REG_SETTLE && reg_cycle <= REG_RESET_CYCLES && reg_ack !== 1'b0)
      fail("reg_ack in reset", $sformatf("reg_ack is %b at rclk cycle %0d in reset", reg_ack, reg_cycle));
  end

  // known after the release
  initial begin
    wait (lrst_n && rrst_n);
    repeat (AFTER_RELEASE) @(posedge lclk);
    repeat (CHECKED_CYCLES) begin
      @(negedge lclk);
      known("core_tx_ready", core_tx_ready, 1, 1);
      known("core_tx_xon", core_tx_xon, 16, 1);
      known("core_rx_valid", core_rx_valid, 1, 1);
      known("core_rx_channel", core_rx_channel, 4, 1);
      known("core_rx_start", core_rx_start, 1, 1);
      known("core_rx_end", core_rx_end, 1, 1);
      known("core_rx_bytes", core_rx_bytes, 5, 1);
      known("reg_ack", reg_ack, 1, 1);
      known("phy_tx_flit", phy_tx_flit, 320, 1);
      known("core_rx_data", core_rx_data, 256, 0);
      known("reg_rdata", reg_rdata, 32, 0);
      known("scan_out", scan_out, 16, 0);
    end

    foreach (unknown_cycles[name])
      $display("note: %s has unknown bits in %0d of %0d cycles", name, unknown_cycles[name], CHECKED_CYCLES);
    if (failures != 0) begin
      $display("FAIL reset: %0d unknown or wrong samples", failures);
      $fatal(1, "reset check failed");
    end
    $display("PASS reset: control outputs known for %0d lclk cycles from %0d cycles after release, and low in reset",
             CHECKED_CYCLES, AFTER_RELEASE);
    $finish;
  end

endmodule
