`timescale 1ps/1ps
// Scan shift and capture through every chain of the stitched netlist
module scan_tb;

  // CHAINS, LONGEST, LENGTH[], DOMAIN[] (0 clk_core, 1 clk_net, 2 hclk), from the chain report
  `include "chains.svh"

  localparam real CORE_PERIOD = 888.9;
  localparam real NET_PERIOD = 1000.0;
  localparam real AHB_PERIOD = 2500.0;
  localparam real SCAN_PERIOD = 10000.0;
  localparam int  CAPTURE_RISES = 3;
  localparam int  FLUSH_EXTRA = 64;
  localparam int  DEPTH = LONGEST + FLUSH_EXTRA;

  logic clk_core = 0;
  logic clk_net = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic resets_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic scan_capture_sel = 0;
  logic [15:0] scan_in = 0;
  wire  [15:0] scan_out;

  wire         host_in_ready;
  wire         host_out_valid;
  wire [255:0] host_out_data;
  wire         host_out_last;
  wire         net_tx_valid;
  wire [255:0] net_tx_data;
  wire         net_tx_header;
  wire         net_tx_last;
  wire         net_rx_ready;
  wire         net_rx_expect;
  wire [3:0]   net_rx_round;
  wire [15:0]  net_rx_coll_id;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         ahb_irq;

  a2a_seq dut (
    .clk_core (clk_core), .clk_net (clk_net), .hclk (hclk), .scan_clk (scan_clk),
    .rst_core_n (resets_n), .rst_net_n (resets_n), .hresetn (resets_n),
    .test_mode (test_mode), .scan_en (scan_en), .scan_capture_sel (scan_capture_sel),
    .scan_in (scan_in), .scan_out (scan_out),
    .host_in_valid (1'b0), .host_in_ready (host_in_ready), .host_in_data (256'd0),
    .host_out_valid (host_out_valid), .host_out_ready (1'b1), .host_out_data (host_out_data),
    .host_out_last (host_out_last),
    .net_tx_valid (net_tx_valid), .net_tx_ready (1'b1), .net_tx_data (net_tx_data),
    .net_tx_header (net_tx_header), .net_tx_last (net_tx_last),
    .net_rx_valid (1'b0), .net_rx_ready (net_rx_ready), .net_rx_data (256'd0), .net_rx_header (1'b0),
    .net_rx_last (1'b0), .net_rx_expect (net_rx_expect), .net_rx_round (net_rx_round),
    .net_rx_coll_id (net_rx_coll_id),
    .ahb_hsel (1'b0), .ahb_haddr (12'd0), .ahb_htrans (2'd0), .ahb_hwrite (1'b0), .ahb_hsize (3'd2),
    .ahb_hburst (3'd0), .ahb_hprot (4'd3), .ahb_hwdata (32'd0), .ahb_hready (1'b1),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp), .ahb_hrdata (ahb_hrdata), .ahb_irq (ahb_irq)
  );

  // Clocks
  initial begin
    #311;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #577;
    forever #(NET_PERIOD / 2.0) clk_net = ~clk_net;
  end

  initial begin
    #123;
    forever #(AHB_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #2000;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // Pulses at the three clock roots, the join cells that the flow keeps by name.
  // A pulse lost right after a capture only drops one input bit, which the
  // chain data shows in half the chains at best, so the roots are counted too.
  wire root_core = dut.\u_clock_core.u_join .Y;
  wire root_net = dut.\u_clock_net.u_join .Y;
  wire root_ahb = dut.\u_clock_ahb.u_join .Y;
  int core_rises = 0;
  int net_rises = 0;
  int ahb_rises = 0;
  realtime core_rise_at = 0.0;
  realtime net_rise_at = 0.0;
  realtime ahb_rise_at = 0.0;
  realtime scan_rise_at = 0.0;
  bit shifting = 0;
  int shift_rises_checked = 0;
  int root_errors = 0;

  always @(posedge root_core) begin
    core_rises++;
    core_rise_at = $realtime;
  end

  always @(posedge root_net) begin
    net_rises++;
    net_rise_at = $realtime;
  end

  always @(posedge root_ahb) begin
    ahb_rises++;
    ahb_rise_at = $realtime;
  end

  // In shift, every scan_clk rise must reach all three roots at once
  always @(posedge scan_clk) begin
    scan_rise_at = $realtime;
    #1;
    if (shifting) begin
      shift_rises_checked++;
      if (core_rise_at != scan_rise_at || net_rise_at != scan_rise_at || ahb_rise_at != scan_rise_at) begin
        root_errors++;
        if (root_errors <= 10)
          $display("ERROR scan_clk rise at %0.3f ns missing at a root: clk_core %0d, clk_net %0d, hclk %0d", scan_rise_at / 1000.0,
                   core_rise_at == scan_rise_at, net_rise_at == scan_rise_at, ahb_rise_at == scan_rise_at);
      end
    end
  end

  // Bits into and out of each chain, one entry per shift rise
  bit stream_in [CHAINS][DEPTH];
  bit stream_out [CHAINS][DEPTH];
  bit inverting [CHAINS];
  int errors = 0;

  task automatic report(input string what);
    errors++;
    if (errors <= 40) $display("ERROR %s", what);
  endtask

  // Inputs change 1 ns after a scan_clk rise, in the first half of the period
  task automatic shift(input int count);
    for (int t = 0; t < count; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = stream_in[i][t];
        stream_out[i][t] = scan_out[i];
      end
      @(posedge scan_clk);
      #1000;
    end
  endtask

  // Random contents, placed so that each chain holds them after LONGEST shifts
  bit first_load [CHAINS][LONGEST];
  bit second_load [CHAINS][LONGEST];

  task automatic random_input(input int count);
    for (int i = 0; i < CHAINS; i++)
      for (int t = 0; t < count; t++) stream_in[i][t] = 1'($urandom);
  endtask

  function automatic bit held_in_chain(input int i, input int t, input int count);
    return stream_in[i][count - LENGTH[i] + t];
  endfunction

  // Input bits that left chain i after exactly its length, from shift LENGTH on
  function automatic int late_bits(input int i, input int count);
    int wrong = 0;
    for (int t = LENGTH[i]; t < count; t++) wrong += int'(stream_out[i][t] != (stream_in[i][t - LENGTH[i]] ^ inverting[i]));
    return wrong;
  endfunction

  // Bits of the last unload of chain i that differ from a load
  function automatic int differences(input int i, input bit second);
    int count = 0;
    for (int k = 0; k < LENGTH[i]; k++)
      count += int'(stream_out[i][k] != ((second ? second_load[i][k] : first_load[i][k]) ^ inverting[i]));
    return count;
  endfunction

  // One capture, scan_en low for the minimum number of scan_clk rises
  task automatic capture;
    int core_before, net_before, ahb_before;
    core_before = core_rises;
    net_before = net_rises;
    ahb_before = ahb_rises;
    scan_en = 0;
    shifting = 0;
    repeat (CAPTURE_RISES) @(posedge scan_clk);
    #1000;
    scan_en = 1;
    shifting = 1;
    $display("capture with scan_capture_sel %0d: %0d clk_core, %0d clk_net and %0d hclk root pulses", scan_capture_sel,
             core_rises - core_before, net_rises - net_before, ahb_rises - ahb_before);
    if (core_rises - core_before != (scan_capture_sel ? 0 : 2) || net_rises - net_before != (scan_capture_sel ? 2 : 0)
        || ahb_rises - ahb_before != CAPTURE_RISES)
      report("wrong number of root pulses in the capture");
  endtask

  string clock_name [3] = '{"clk_core", "clk_net", "hclk"};
  int flops = 0;
  string polarity_name;
  int seen;
  int changed [3];

  initial begin
    // func reset, then into shift
    #20000;
    resets_n = 1;
    #50000;
    @(posedge scan_clk);
    #1000;
    scan_en = 1;
    test_mode = 1;
    repeat (5) @(posedge scan_clk);
    #1000;
    shifting = 1;

    // Flush: every chain must show its input after exactly its reported length
    for (int i = 0; i < CHAINS; i++) begin
      flops += LENGTH[i];
      for (int t = 0; t < DEPTH; t++) stream_in[i][t] = (t % 37 < 5) ? 1'b1 : (t % 37 < 9) ? 1'b0 : 1'($urandom);
    end
    shift(DEPTH);
    seen = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int delay;
      bit match;
      inverting[i] = stream_out[i][LENGTH[i]] ^ stream_in[i][0];
      match = 1;
      for (int t = LENGTH[i]; t < DEPTH; t++) match &= stream_out[i][t] == (stream_in[i][t - LENGTH[i]] ^ inverting[i]);
      if (match) begin
        seen++;
        polarity_name = inverting[i] ? "inverting" : "not inverting";
        if (inverting[i] != 1'(LENGTH[i] % 2)) polarity_name = {polarity_name, ", against the parity of its length"};
        $display("chain %0d clock %s length %0d: flush seen after %0d shifts, %s", i, clock_name[DOMAIN[i]], LENGTH[i],
                 LENGTH[i], polarity_name);
      end else begin
        delay = -1;
        for (int d = 0; d < DEPTH - FLUSH_EXTRA && delay < 0; d++) begin
          bit polarity;
          bit same;
          polarity = stream_out[i][d] ^ stream_in[i][0];
          same = 1;
          for (int t = d; t < d + FLUSH_EXTRA; t++) same &= stream_out[i][t] == (stream_in[i][t - d] ^ polarity);
          if (same) delay = d;
        end
        if (delay >= 0) report($sformatf("chain %0d: flush seen after %0d shifts, reported length %0d", i, delay, LENGTH[i]));
        else report($sformatf("chain %0d: flush pattern never seen at scan_out[%0d]", i, i));
      end
    end
    $display("flush: %0d of %0d chains (%0d flops) show the pattern after exactly their reported length", seen, CHAINS, flops);

    // Load, capture, unload while loading a second pattern, then unload that
    // pattern with no capture in between. The fast domain that is not
    // selected must give back its first load unchanged.
    for (int select = 0; select < 2; select++) begin
      int captured;
      int intact;
      int returned;
      int held_chains;
      int on_time;
      captured = select;
      on_time = 0;
      intact = 0;
      returned = 0;
      held_chains = 0;
      scan_capture_sel = 1'(select);
      for (int d = 0; d < 3; d++) changed[d] = 0;

      random_input(LONGEST);
      for (int i = 0; i < CHAINS; i++)
        for (int k = 0; k < LENGTH[i]; k++) first_load[i][k] = held_in_chain(i, k, LONGEST);
      shift(LONGEST);
      capture;

      // The shift after the capture runs FLUSH_EXTRA past the longest chain,
      // so that a lost pulse shows in every chain as new input leaving late.
      random_input(DEPTH);
      for (int i = 0; i < CHAINS; i++)
        for (int k = 0; k < LENGTH[i]; k++) second_load[i][k] = held_in_chain(i, k, DEPTH);
      shift(DEPTH);
      for (int i = 0; i < CHAINS; i++) begin
        int count;
        count = late_bits(i, DEPTH);
        if (count == 0) on_time++;
        else report($sformatf("scan_capture_sel %0d: chain %0d (%s) after the capture, %0d of %0d input bits not out after exactly %0d shifts",
                              select, i, clock_name[DOMAIN[i]], count, DEPTH - LENGTH[i], LENGTH[i]));
        count = differences(i, 1'b0);
        if (DOMAIN[i] == 2 || DOMAIN[i] == captured) begin
          changed[DOMAIN[i]] += count;
        end else begin
          held_chains++;
          if (count == 0) returned++;
          else report($sformatf("scan_capture_sel %0d: chain %0d (%s, not captured) changed in %0d of %0d bits",
                                select, i, clock_name[DOMAIN[i]], count, LENGTH[i]));
        end
      end
      if (changed[captured] == 0) report($sformatf("scan_capture_sel %0d: the capture changed no %s flop", select, clock_name[captured]));
      if (changed[2] == 0) report($sformatf("scan_capture_sel %0d: the capture changed no hclk flop", select));

      random_input(LONGEST);
      shift(LONGEST);
      for (int i = 0; i < CHAINS; i++) begin
        int count;
        count = differences(i, 1'b1);
        if (count == 0) intact++;
        else report($sformatf("scan_capture_sel %0d: chain %0d (%s) returned the second pattern with %0d of %0d bits wrong",
                              select, i, clock_name[DOMAIN[i]], count, LENGTH[i]));
      end
      $display("scan_capture_sel %0d: shift after the capture on time in %0d of %0d chains, second pattern intact in %0d, %0d of %0d %s chains held, capture changed %0d %s and %0d hclk bits",
               select, on_time, CHAINS, intact, returned, held_chains, clock_name[1 - captured], changed[captured], clock_name[captured], changed[2]);
    end

    if (seen != CHAINS) report("not every chain passed the flush");
    $display("%0d shift rises checked at the three clock roots, %0d missing", shift_rises_checked, root_errors);
    if (root_errors != 0) report("shift pulses missing at a clock root");
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
