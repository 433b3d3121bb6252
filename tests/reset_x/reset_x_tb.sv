`timescale 1ps/1fs
// Four-state reset check of the synthesized netlist
module reset_x_tb;

  localparam real CORE_PERIOD = 888.9;
  localparam real NET_PERIOD = 1000.0;
  localparam real AHB_PERIOD = 2500.0;
  localparam real SCAN_PERIOD = 10000.0;
  localparam real RESET_LENGTH = 10000.0;
  localparam int  LANES = 4;

  reg clk_core = 0;
  reg clk_net = 0;
  reg hclk = 0;
  reg scan_clk = 0;
  reg rst_core_n = 1;
  reg rst_net_n = 1;
  reg hresetn = 1;

  reg          ahb_hsel = 0;
  reg [11:0]   ahb_haddr = 0;
  reg [1:0]    ahb_htrans = 0;
  reg          ahb_hwrite = 0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         ahb_irq;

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
  wire [15:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  a2a_seq dut (
    .clk_core (clk_core), .clk_net (clk_net), .hclk (hclk), .scan_clk (scan_clk),
    .rst_core_n (rst_core_n), .rst_net_n (rst_net_n), .hresetn (hresetn),
    .test_mode (1'b0), .scan_en (1'b0), .scan_capture_sel (1'b0), .scan_in (16'h0000), .scan_out (scan_out),
    .host_in_valid (1'b0), .host_in_ready (host_in_ready), .host_in_data (256'd0),
    .host_out_valid (host_out_valid), .host_out_ready (1'b1), .host_out_data (host_out_data),
    .host_out_last (host_out_last),
    .net_tx_valid (net_tx_valid), .net_tx_ready (1'b1), .net_tx_data (net_tx_data),
    .net_tx_header (net_tx_header), .net_tx_last (net_tx_last),
    .net_rx_valid (1'b0), .net_rx_ready (net_rx_ready), .net_rx_data (256'd0), .net_rx_header (1'b0),
    .net_rx_last (1'b0), .net_rx_expect (net_rx_expect), .net_rx_round (net_rx_round),
    .net_rx_coll_id (net_rx_coll_id),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (3'd2), .ahb_hburst (3'd0), .ahb_hprot (4'd3), .ahb_hwdata (32'd0), .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp), .ahb_hrdata (ahb_hrdata), .ahb_irq (ahb_irq)
  );

  integer seed = 1;
  integer scenario = 0;
  integer errors = 0;
  integer samples = 0;

  // Icarus 13 misreads $isunknown of a concatenation, so the reduction is used
  function automatic bit unknown(input [511:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report(input string what);
    errors = errors + 1;
    if (errors <= 30) $display("ERROR %0s at %0.3f ns", what, $realtime / 1000.0);
  endtask

  // Clocks, at phases drawn from the seed
  realtime core_start, net_start, ahb_start;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    core_start = 100.0 + {$random(seed)} % 800;
    net_start = 100.0 + {$random(seed)} % 900;
    ahb_start = 100.0 + {$random(seed)} % 2400;
  end

  initial begin
    #(core_start);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(net_start);
    forever #(NET_PERIOD / 2.0) clk_net = ~clk_net;
  end

  initial begin
    #(ahb_start);
    forever #(AHB_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #(3000.0);
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // Reset windows
  realtime core_low_at = -1.0, core_high_at = -1.0;
  realtime net_low_at = -1.0, net_high_at = -1.0;
  realtime ahb_low_at = -1.0, ahb_high_at = -1.0;
  reg fast_released = 0;
  reg ahb_released = 0;

  always @(negedge rst_core_n) core_low_at = $realtime;
  always @(posedge rst_core_n) core_high_at = $realtime;
  always @(negedge rst_net_n) net_low_at = $realtime;
  always @(posedge rst_net_n) net_high_at = $realtime;
  always @(negedge hresetn) ahb_low_at = $realtime;
  always @(posedge hresetn) ahb_high_at = $realtime;

  // Handshakes held low in reset
  task automatic check_fast_reset;
    if (!rst_core_n || !rst_net_n) begin
      if (host_in_ready !== 1'b0) report($sformatf("host_in_ready=%b in a fast-domain reset", host_in_ready));
      if (host_out_valid !== 1'b0) report($sformatf("host_out_valid=%b in a fast-domain reset", host_out_valid));
      if (net_tx_valid !== 1'b0) report($sformatf("net_tx_valid=%b in a fast-domain reset", net_tx_valid));
      if (net_rx_ready !== 1'b0) report($sformatf("net_rx_ready=%b in a fast-domain reset", net_rx_ready));
      if (net_rx_expect !== 1'b0) report($sformatf("net_rx_expect=%b in a fast-domain reset", net_rx_expect));
    end
  endtask

  always @(negedge rst_core_n or negedge rst_net_n) begin
    #(1.0);
    check_fast_reset;
  end

  // Outputs sampled in the middle of each cycle of their clock
  always @(negedge clk_core) begin
    check_fast_reset;
    if (fast_released) begin
      samples = samples + 1;
      if (unknown({host_in_ready, host_out_valid, host_out_last}))
        report($sformatf("clk_core outputs host_in_ready=%b host_out_valid=%b host_out_last=%b",
                         host_in_ready, host_out_valid, host_out_last));
      if (host_out_valid === 1'b1 && unknown(host_out_data)) report("host_out_data unknown while valid");
      if (unknown(scan_out)) report($sformatf("scan_out=%b", scan_out));
    end
  end

  always @(negedge clk_net) begin
    check_fast_reset;
    if (fast_released) begin
      samples = samples + 1;
      if (unknown({net_tx_valid, net_tx_header, net_tx_last, net_rx_ready, net_rx_expect}))
        report($sformatf("clk_net outputs net_tx_valid=%b net_tx_header=%b net_tx_last=%b net_rx_ready=%b net_rx_expect=%b",
                         net_tx_valid, net_tx_header, net_tx_last, net_rx_ready, net_rx_expect));
      if (net_tx_valid === 1'b1 && unknown(net_tx_data)) report("net_tx_data unknown while valid");
      if (net_rx_expect === 1'b1 && unknown({net_rx_round, net_rx_coll_id}))
        report("net_rx_round or net_rx_coll_id unknown while net_rx_expect");
    end
  end

  // ahb_hreadyout is low from hresetn falling to the second hclk rise after its release
  integer ahb_rises_after = 0;
  always @(posedge hclk) begin
    if (!hresetn) ahb_rises_after = 0;
    else ahb_rises_after = ahb_rises_after + 1;
  end

  always @(negedge hclk) begin
    if (!hresetn && ahb_low_at >= 0.0 && ahb_hreadyout !== 1'b0)
      report($sformatf("ahb_hreadyout=%b while hresetn is low", ahb_hreadyout));
    if (ahb_released) begin
      samples = samples + 1;
      if (unknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
        report($sformatf("hclk outputs ahb_hreadyout=%b ahb_hresp=%b ahb_irq=%b", ahb_hreadyout, ahb_hresp, ahb_irq));
      else if (ahb_rises_after >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0))
        report($sformatf("ahb_hreadyout=%b ahb_hresp=%b ahb_irq=%b after the release", ahb_hreadyout, ahb_hresp, ahb_irq));
    end
  end

  // One AHB read: address phase driven mid-cycle, data sampled mid data phase
  task automatic ahb_read(input [11:0] address, output [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    @(posedge hclk);
    while (ahb_hready !== 1'b1) @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
  endtask

  task automatic check_register(input [11:0] address, input string name, input [31:0] expected);
    reg [31:0] data;
    ahb_read(address, data);
    if (unknown(data)) report($sformatf("%0s read %b", name, data));
    else if (data !== expected) report($sformatf("%0s read %h, reset value %h", name, data, expected));
    else $display("%0s reads %h", name, data);
  endtask

  // Unknown start, seen at the outputs before any reset
  integer unknown_before = 0;

  task automatic count_unknown;
    unknown_before = unknown(host_in_ready) + unknown(host_out_valid) + unknown(host_out_last) + unknown(net_tx_valid)
                   + unknown(net_tx_header) + unknown(net_tx_last) + unknown(net_rx_ready) + unknown(net_rx_expect)
                   + unknown(ahb_hreadyout) + unknown(ahb_hresp) + unknown(ahb_irq) + unknown(ahb_hrdata);
    $display("%0d of 12 control outputs unknown before the resets", unknown_before);
    if (unknown_before == 0) report("no unknown output before the resets, so the start state is not unknown");
  endtask

  // Reset sequence, each reset low for exactly 10 ns
  // Scenario 0 asserts all three at time 0, 1 after 23.7 ns of unknown
  // state, and 2 staggers them so that each release meets another reset.
  initial begin
    if (!$value$plusargs("scenario=%d", scenario)) scenario = 0;
    #(0.001);
    if (scenario != 0) begin
      #(20000.0);
      count_unknown;
    end
    case (scenario)
      0: begin
        rst_core_n = 0;
        rst_net_n = 0;
        hresetn = 0;
        #(RESET_LENGTH);
        rst_core_n = 1;
        rst_net_n = 1;
        hresetn = 1;
      end
      1: begin
        #(3700.0);
        rst_core_n = 0;
        rst_net_n = 0;
        hresetn = 0;
        #(RESET_LENGTH);
        rst_core_n = 1;
        rst_net_n = 1;
        hresetn = 1;
      end
      default: begin
        #(300.0);
        rst_net_n = 0;
        #(5800.0);
        rst_core_n = 0;
        #(4200.0);
        rst_net_n = 1;
        hresetn = 0;
        #(5800.0);
        rst_core_n = 1;
        #(4200.0);
        hresetn = 1;
      end
    endcase
  end

  always @(posedge rst_core_n or posedge rst_net_n) begin
    if (rst_core_n && rst_net_n && core_low_at >= 0.0 && net_low_at >= 0.0) fast_released = 1;
  end

  always @(posedge hresetn) if (ahb_low_at >= 0.0) ahb_released = 1;

  initial begin
    wait (fast_released && ahb_released);
    $display("scenario %0d: rst_core_n low %0.3f to %0.3f ns, rst_net_n %0.3f to %0.3f ns, hresetn %0.3f to %0.3f ns",
             scenario, core_low_at / 1000.0, core_high_at / 1000.0, net_low_at / 1000.0, net_high_at / 1000.0,
             ahb_low_at / 1000.0, ahb_high_at / 1000.0);
    repeat (4) @(posedge hclk);

    check_register(12'h000, "ID", {16'hA2A5, 4'h0, 4'(LANES), 8'h01});
    check_register(12'h004, "CTRL", 32'd0);
    check_register(12'h008, "PEERS", 32'd0);
    check_register(12'h00C, "RANK", 32'd0);
    check_register(12'h010, "BLOCK_BYTES", 32'd0);
    check_register(12'h014, "COLL_ID", 32'd0);
    check_register(12'h018, "STATUS", 32'd0);
    check_register(12'h01C, "IRQ_STATUS", 32'd0);
    check_register(12'h020, "IRQ_ENABLE", 32'd0);
    check_register(12'h024, "TURNAROUND", 32'd0);
    check_register(12'h028, "unused 0x028", 32'd0);

    // idle, then STATUS again once the core's status copy has had time to arrive
    #(100000.0);
    check_register(12'h018, "STATUS", 32'd0);
    #(20000.0);

    $display("%0d output samples after the releases", samples);
    if (samples == 0) report("no output sampled");
    if (errors == 0) $display("RESET_X PASS (scenario %0d)", scenario);
    else $display("RESET_X FAIL (scenario %0d, %0d errors)", scenario, errors);
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("RESET_X FAIL (scenario %0d, watchdog)", scenario);
    $finish;
  end

endmodule
