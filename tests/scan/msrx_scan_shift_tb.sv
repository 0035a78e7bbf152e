// Shift of random bits through every scan chain of a placed netlist of the channel or the top.
`timescale 1ns/1ps
module msrx_scan_shift_tb;
  parameter int CHAINS   = 14;
  parameter int CHANNELS = 6;
  localparam real PERIOD_NS = 10.0;                      // shift at 100 MHz

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // DESIGN
  // Only the scan ports are driven. Functional inputs float, which shows as X on every D pin, and a
  // shift must not let any of it through.
`ifdef SCAN_TOP
  msrx_top dut (
    .clk       (clk),
    .pclk      (clk),
    .rst_n     (rst_n),
    .presetn   (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  msrx_channel dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // CHAIN LENGTHS
  // A chain list has one line a flop: chain number, then flop name.
  int length [CHAINS];

  function automatic int count_flops(string path, ref int counts [$]);
    int    file;
    int    chain;
    string name;
    int    flops = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot read the chain list %s", path);
      return 0;
    end
    while ($fscanf(file, "%d %s", chain, name) == 2) begin
      while (counts.size() <= chain)
        counts.push_back(0);
      counts[chain]++;
      flops++;
    end
    $fclose(file);
    return flops;
  endfunction

  task automatic read_lengths();
    string own_list;
    string channel_list;
    int    own [$];
    int    channel [$];
    int    flops;
    if (!$value$plusargs("chains=%s", own_list))
      $fatal(1, "no chain list given (+chains=FILE)");
    flops = count_flops(own_list, own);
    foreach (length[chain])
      length[chain] = chain < own.size() ? own[chain] : 0;
`ifdef SCAN_TOP
    // The channels' chains come first, CHANNELS blocks of the channel's own.
    if (!$value$plusargs("channel_chains=%s", channel_list))
      $fatal(1, "no chain list of the channel given (+channel_chains=FILE)");
    flops += CHANNELS * count_flops(channel_list, channel);
    if (CHANNELS * channel.size() > CHAINS)
      $fatal(1, "%0d channel chains do not fit in %0d scan ports", CHANNELS * channel.size(), CHAINS);
    for (int chain = 0; chain < CHANNELS * channel.size(); chain++) begin
      if (length[chain] != 0)
        $error("chain %0d is listed for the top and for a channel", chain);
      length[chain] = channel[chain % channel.size()];
    end
`endif
    foreach (length[chain])
      if (length[chain] == 0)
        $error("scan port %0d has no chain in the lists", chain);
    $display("%0d chains, %0d flops", CHAINS, flops);
  endtask

  // SHIFT
  // Every scan flop has only QN, so a chain of odd length returns each bit inverted. The shift runs for
  // twice the longest chain, so that every flop's bit of a full load reaches scan_out.
  initial begin
    int                longest;
    int                errors;
    int                checked;
    logic              expected;
    logic [CHAINS-1:0] sent [$];

    read_lengths();
    longest = 0;
    errors = 0;
    checked = 0;
    foreach (length[chain])
      longest = length[chain] > longest ? length[chain] : longest;
    if (longest == 0)
      $fatal(1, "no chain to shift");

    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      foreach (scan_in[chain])
        scan_in[chain] = 1'($urandom_range(1));
      sent.push_back(scan_in);
      @(posedge clk);
      #1;
      foreach (length[chain]) begin
        if (cycle < length[chain] - 1)
          continue;
        expected = sent[cycle - length[chain] + 1][chain] ^ length[chain][0];
        checked++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 10)
            $display("chain %0d, shift %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain],
                     expected);
        end
      end
    end

    $display("SHIFT %0d chains of up to %0d flops, %0d bits checked, %0d wrong", CHAINS, longest, checked,
             errors);
    if (errors != 0 || checked == 0)
      $error("scan shift failed");
    $finish;
  end

endmodule
