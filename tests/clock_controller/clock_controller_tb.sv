`timescale 1ps/1fs
// Netlist pulse check of the two clock controllers and the hclk multiplexer
package clock_test_pkg;

  localparam logic [2:0] PHASE_FREE = 3'd0;
  localparam logic [2:0] PHASE_FUNC = 3'd1;
  localparam logic [2:0] PHASE_SHIFT = 3'd2;
  localparam logic [2:0] PHASE_CAPTURE = 3'd3;
  localparam logic [2:0] PHASE_HELD = 3'd4;

endpackage

// Every pulse of one controlled clock against the phase that the tester is in.
// A rise that follows a scan_clk rise by the scan path's delay is a scan
// pulse, and one that follows a rise of the domain's own clock by the own
// path's delay is an own pulse. The own delay is taken from the first pulse
// after LEARN_AFTER in func, the scan delay from the first pulse in test mode
// that does not follow the own clock (both zero in the zero-delay run). Each
// pulse is judged by the phase at its source edge. The clock start phases are chosen so that no own edge ever
// falls on a scan_clk edge. The learned delays only classify pulses, and
// every width is judged against fixed bounds from LEARN_AFTER on.
module pulse_check #(
  parameter string NAME = "clk",
  parameter real PERIOD = 1000.0,
  parameter real SCAN_PERIOD = 10000.0,
  parameter bit SCAN_IN_CAPTURE = 1'b0,
  parameter real LEARN_AFTER = 5000.0
) (
  input logic       clk,
  input logic       own_clk,
  input logic       scan_clk,
  input logic [2:0] phase,
  input logic       target
);

  import clock_test_pkg::*;

  realtime rise_at = -1.0;
  realtime fall_at = -1.0;
  realtime scan_at = -1.0;
  realtime own_at = -1.0;
  realtime own_fall_at = -1.0;
  realtime scan_source = -1.0;
  realtime trigger_at = -1.0;
  realtime capture_first = 0.0;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  realtime min_high_at = 0.0;
  realtime min_low_at = 0.0;
  realtime spacing_min = 1.0e9;
  realtime spacing_max = 0.0;
  realtime latency_max = 0.0;
  realtime scan_delay = 0.0;
  realtime own_delay = 0.0;
  realtime own_fall_delay = 0.0;
  bit scan_learned = 1'b0;
  bit own_learned = 1'b0;
  bit own_fall_learned = 1'b0;
  integer errors = 0;
  integer short_pulses = 0;
  integer scan_pulses = 0;
  integer own_pulses = 0;
  integer scan_checked = 0;
  integer captures = 0;
  integer window_pulses = 0;
  logic own_rise = 1'b0;
  logic own_match = 1'b0;
  logic scan_match = 1'b0;
  logic [2:0] scan_phase = PHASE_FUNC;
  logic [2:0] own_phase = PHASE_FUNC;
  logic [2:0] rise_phase = PHASE_FUNC;
  logic [2:0] last_phase = PHASE_FUNC;

  // Width bounds
  // Every edge and every half period lies on the 1 fs grid, so a short pulse
  // is at least 1 fs under half a period. Half a step is allowed for the
  // rounding of $realtime into ps, which alone would fail exact pulses.
  localparam realtime HALF = PERIOD / 2.0;
  localparam realtime ROUNDING = 0.0005;

  // Stretched and missing pulses are judged 1 ps over half a period, so that a
  // duty error under 1 ps is reported once, as short pulses on the other side.
  localparam realtime LONG = PERIOD / 2.0 + 1.0;

  // Short pulses and other errors are printed up to 20 each, so that the
  // many short pulses of a steady duty error never hide another error.
  task automatic report(input string what, input realtime value);
    errors = errors + 1;
    if (errors - short_pulses <= 20) $display("ERROR %0s: %0s (%0.3f ps) at %0.3f ns", NAME, what, value, $realtime / 1000.0);
  endtask

  task automatic report_short(input string what, input realtime width);
    errors = errors + 1;
    short_pulses = short_pulses + 1;
    if (short_pulses <= 20) $display("ERROR %0s: %0s (%0.3f ps) at %0.3f ns", NAME, what, width, $realtime / 1000.0);
  endtask

  function automatic bit same(input realtime a, input realtime b);
    return a - b < 0.01 && b - a < 0.01;
  endfunction

  // Phases in which scan_clk reaches the domain
  function automatic bit scan_passes(input logic [2:0] at_phase);
    return at_phase == PHASE_SHIFT || (SCAN_IN_CAPTURE && (at_phase == PHASE_CAPTURE || at_phase == PHASE_HELD));
  endfunction

  // Source edges
  always @(posedge own_clk) begin
    own_at = $realtime;
    own_phase = phase;
  end

  always @(negedge own_clk) own_fall_at = $realtime;

  // Rising edges
  // In the zero-delay run a pulse and its source edge share an instant, so
  // the source edge blocks are let run first.
  always @(posedge clk) begin
    #0;
    if (!scan_learned && own_learned && scan_phase != PHASE_FUNC && scan_at >= 0.0 && !same($realtime, own_at + own_delay)) begin
      scan_delay = $realtime - scan_at;
      scan_learned = 1'b1;
      if (scan_delay >= PERIOD / 2.0) report("scan path delay not below half a period", scan_delay);
    end
    if (!own_learned && $realtime > LEARN_AFTER && phase == PHASE_FUNC && own_at >= 0.0) begin
      own_delay = $realtime - own_at;
      own_learned = 1'b1;
      if (own_delay >= PERIOD / 2.0) report("own path delay not below half a period", own_delay);
    end
    // A rise that both clocks would place at the same instant is given to the
    // clock that the phase at the scan_clk rise lets through, since the two
    // cannot be told apart there. A leak still shows at every other instant.
    own_match = own_learned && same($realtime, own_at + own_delay);
    scan_match = scan_learned && scan_clk === 1'b1 && same($realtime, scan_at + scan_delay);
    own_rise = !(scan_match && (!own_match || scan_passes(scan_phase)));
    rise_phase = own_rise ? own_phase : scan_phase;
    if (!own_rise) begin
      scan_pulses = scan_pulses + 1;
      scan_source = scan_at;
      if (rise_phase == PHASE_FUNC || (!SCAN_IN_CAPTURE && (rise_phase == PHASE_CAPTURE || rise_phase == PHASE_HELD)))
        report("scan_clk pulse outside shift", 0.0);
    end else begin
      own_pulses = own_pulses + 1;
      if (own_learned && !same($realtime, own_at + own_delay))
        report("rise that follows neither clock", $realtime - own_at);
      if (rise_phase == PHASE_SHIFT || rise_phase == PHASE_HELD || (rise_phase == PHASE_CAPTURE && !target))
        report("own clock pulse in test mode", 0.0);
      if (rise_phase == PHASE_CAPTURE && target) begin
        if (trigger_at < 0.0 || own_at > trigger_at + SCAN_PERIOD)
          report("capture pulse outside the trigger period", own_at - trigger_at);
        if (window_pulses == 0) begin
          capture_first = $realtime;
          if (own_at - trigger_at > latency_max) latency_max = own_at - trigger_at;
        end else begin
          if ($realtime - capture_first < PERIOD - 1.0 || $realtime - capture_first > PERIOD + 1.0)
            report("capture pulses not one period apart", $realtime - capture_first);
          if ($realtime - capture_first < spacing_min) spacing_min = $realtime - capture_first;
          if ($realtime - capture_first > spacing_max) spacing_max = $realtime - capture_first;
        end
        window_pulses = window_pulses + 1;
      end
    end
    if (fall_at >= LEARN_AFTER) begin
      if ($realtime - fall_at < min_low - ROUNDING) begin
        min_low = $realtime - fall_at;
        min_low_at = $realtime;
      end
      if ($realtime - fall_at < HALF - ROUNDING) report_short("short low pulse", $realtime - fall_at);
      if (rise_phase == PHASE_FUNC && $realtime - fall_at > LONG) report("missing pulse in func", $realtime - fall_at);
    end
    rise_at = $realtime;
  end

  // Falling edges
  always @(negedge clk) begin
    #0;
    if (own_learned && !own_fall_learned && own_rise && rise_phase == PHASE_FUNC && own_fall_at > rise_at - own_delay) begin
      own_fall_delay = $realtime - own_fall_at;
      own_fall_learned = 1'b1;
    end
    if (rise_at >= LEARN_AFTER) begin
      if ($realtime - rise_at < min_high - ROUNDING) begin
        min_high = $realtime - rise_at;
        min_high_at = $realtime;
      end
      if ($realtime - rise_at < HALF - ROUNDING) report_short("short high pulse", $realtime - rise_at);
      if ((rise_phase == PHASE_FUNC || rise_phase == PHASE_CAPTURE) && own_rise && $realtime - rise_at > LONG)
        report("stretched pulse", $realtime - rise_at);
    end
    fall_at = $realtime;
  end

  // Every scan_clk rise must reach the domain while it runs on scan_clk
  always @(posedge scan_clk) begin : scan_rise
    realtime at;
    logic [2:0] at_phase;
    at = $realtime;
    at_phase = phase;
    scan_at = at;
    scan_phase = at_phase;
    if (at_phase == PHASE_CAPTURE && trigger_at < 0.0) trigger_at = at;
    #(PERIOD / 2.0);
    if (scan_passes(at_phase)) begin
      scan_checked = scan_checked + 1;
      if (scan_source != at) report("scan_clk rise lost", 0.0);
    end
  end

  // Capture burst, judged when the capture ends
  always @(phase) begin
    if (last_phase == PHASE_CAPTURE && target) begin
      captures = captures + 1;
      if (window_pulses != 2) report($sformatf("%0d pulses in a capture", window_pulses), 0.0);
    end
    if (phase == PHASE_CAPTURE) begin
      trigger_at = -1.0;
      window_pulses = 0;
    end
    last_phase = phase;
  end

  task automatic summary;
    if (!scan_learned || !own_learned || !own_fall_learned) report("path delays not learned", 0.0);
    $display("%0s: path delays own rise %0.3f fall %0.3f, scan rise %0.3f ps", NAME, own_delay, own_fall_delay, scan_delay);
    if (SCAN_IN_CAPTURE)
      $display("%0s: shortest high %0.3f low %0.3f ps, %0d scan_clk rises checked", NAME, min_high, min_low, scan_checked);
    else
      $display("%0s: shortest high %0.3f low %0.3f ps, %0d scan_clk rises checked, %0d captures with pulses %0.3f to %0.3f ps apart, the first at most %0.1f ps after the trigger",
               NAME, min_high, min_low, scan_checked, captures, captures ? spacing_min : 0.0, spacing_max, latency_max);
    if (short_pulses == 0)
      $display("%0s: no pulse shorter than half a period (%0.3f ps)", NAME, HALF);
    else if (min_high <= min_low)
      $display("%0s: %0d pulses shorter than half a period (%0.3f ps), the shortest high %0.3f ps, %0.3f ps short, ending at %0.3f ns",
               NAME, short_pulses, HALF, min_high, HALF - min_high, min_high_at / 1000.0);
    else
      $display("%0s: %0d pulses shorter than half a period (%0.3f ps), the shortest low %0.3f ps, %0.3f ps short, ending at %0.3f ns",
               NAME, short_pulses, HALF, min_low, HALF - min_low, min_low_at / 1000.0);
  endtask

endmodule

// Each mode change, and each reset in func, is placed at a chosen phase of
// one clock in turn, so that every switch kind walks a full period of every
// clock it meets (20 bins each, 40 for scan_clk). A 16-bit register on each
// controlled clock stands in for a scan chain: it shifts in shift mode and
// counts otherwise, so contents shifted in before a capture must come out
// advanced by exactly the number of capture pulses.
module clock_controller_tb;

  import clock_test_pkg::*;

  localparam real CORE_PERIOD = 888.9;
  localparam real NET_PERIOD = 1000.0;
  localparam real AHB_PERIOD = 2500.0;
  localparam real SCAN_PERIOD = 10000.0;
  localparam int  ITERATIONS = 400;
  localparam int  CAPTURE_RISES = 3;

  localparam int KIND_ENTER_SHIFT = 0;
  localparam int KIND_ENTER_HELD = 1;
  localparam int KIND_CAPTURE = 2;
  localparam int KIND_SHIFT_AGAIN = 3;
  localparam int KIND_LEAVE_SHIFT = 4;
  localparam int KIND_LEAVE_CAPTURE = 5;
  localparam int KIND_RESET = 6;
  localparam int KIND_RELEASE = 7;
  localparam int KINDS = 8;

  reg pll_core = 0;
  reg pll_net = 0;
  reg hclk = 0;
  reg scan_clk = 0;
  reg rst_core_n = 0;
  reg rst_net_n = 0;
  reg hresetn = 0;
  reg test_mode = 0;
  reg scan_en = 0;
  reg capture_sel = 0;
  reg [2:0] phase = PHASE_FUNC;
  wire clk_core;
  wire clk_net;
  wire clk_ahb;

  integer seed = 1;
  integer errors = 0;
  integer switches = 0;
  integer resets = 0;
  integer short_pulses = 0;

`ifdef ROUTED
  // Controllers and hclk mux cut from the routed netlist, with its delays
  controllers_routed u_routed (
    .clk_core (pll_core), .clk_net (pll_net), .hclk (hclk), .scan_clk (scan_clk), .rst_core_n (rst_core_n),
    .rst_net_n (rst_net_n), .hresetn (hresetn), .test_mode (test_mode), .scan_en (scan_en),
    .scan_capture_sel (capture_sel), .core_clk (clk_core), .net_clk (clk_net), .ahb_clk (clk_ahb)
  );

  initial begin
    string sdf;
    if (!$value$plusargs("sdf=%s", sdf)) begin
      $display("CLOCK_CONTROLLER FAIL (no +sdf= file)");
      $finish;
    end
    $sdf_annotate(sdf, u_routed);
  end
`else
  clock_controller_a u_core (
    .pll_clk (pll_core), .scan_clk (scan_clk), .rst_n (rst_core_n), .test_mode (test_mode),
    .scan_en (scan_en), .scan_capture_sel (capture_sel), .clk_out (clk_core)
  );

  clock_controller_b u_net (
    .pll_clk (pll_net), .scan_clk (scan_clk), .rst_n (rst_net_n), .test_mode (test_mode),
    .scan_en (scan_en), .scan_capture_sel (capture_sel), .clk_out (clk_net)
  );

  clock_mux u_ahb (
    .clk0 (hclk), .clk1 (scan_clk), .select (test_mode), .rst_n (hresetn), .clk_out (clk_ahb)
  );
`endif

  // Clocks
  // The start offsets keep every PLL and hclk edge off the scan_clk edges,
  // which the pulse classification needs. All half periods and scan_clk
  // restart waits are multiples of 50 fs, and no start offset difference is.
  initial begin
    #(311.713);
    forever #(CORE_PERIOD / 2.0) pll_core = ~pll_core;
  end

  initial begin
    #(577.301);
    forever #(NET_PERIOD / 2.0) pll_net = ~pll_net;
  end

  initial begin
    #(123.457);
    forever #(AHB_PERIOD / 2.0) hclk = ~hclk;
  end

  realtime core_rise = 0.0;
  realtime net_rise = 0.0;
  realtime ahb_rise = 0.0;
  realtime scan_rise_at = 0.0;

  always @(posedge pll_core) core_rise = $realtime;
  always @(posedge pll_net) net_rise = $realtime;
  always @(posedge hclk) ahb_rise = $realtime;

  // clk_net and hclk are locked to scan_clk in rate, so every 8 iterations
  // the tester restarts scan_clk in func at the next bin of one of them.
  reg scan_restart = 0;
  integer restarts = 0;
  realtime restart_wait;

  initial begin
    #(2000.0);
    forever begin
      scan_clk = 1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 0;
      #(SCAN_PERIOD / 2.0);
      if (scan_restart) begin
        if ((restarts / 20) % 2 == 0)
          restart_wait = ((restarts % 20) + 0.5) * NET_PERIOD / 20.0 - ($realtime - net_rise);
        else
          restart_wait = ((restarts % 20) + 0.5) * AHB_PERIOD / 20.0 - ($realtime - ahb_rise);
        while (restart_wait < 0.0) restart_wait = restart_wait + ((restarts / 20) % 2 == 0 ? NET_PERIOD : AHB_PERIOD);
        #(0.05 * $rtoi(restart_wait / 0.05));
        restarts = restarts + 1;
        scan_restart = 0;
      end
    end
  end

  // Pulse monitors
  pulse_check #(.NAME ("clk_core"), .PERIOD (CORE_PERIOD), .SCAN_PERIOD (SCAN_PERIOD)) u_check_core (
    .clk (clk_core), .own_clk (pll_core), .scan_clk (scan_clk), .phase (phase), .target (capture_sel == 1'b0)
  );

  pulse_check #(.NAME ("clk_net"), .PERIOD (NET_PERIOD), .SCAN_PERIOD (SCAN_PERIOD)) u_check_net (
    .clk (clk_net), .own_clk (pll_net), .scan_clk (scan_clk), .phase (phase), .target (capture_sel == 1'b1)
  );

  pulse_check #(.NAME ("hclk"), .PERIOD (AHB_PERIOD), .SCAN_PERIOD (SCAN_PERIOD), .SCAN_IN_CAPTURE (1'b1)) u_check_ahb (
    .clk (clk_ahb), .own_clk (hclk), .scan_clk (scan_clk), .phase (phase), .target (1'b0)
  );

  // Stand-in scan chains
  reg scan_in_core = 0;
  reg scan_in_net = 0;
  reg scan_in_ahb = 0;
  reg [15:0] chain_core = 0;
  reg [15:0] chain_net = 0;
  reg [15:0] chain_ahb = 0;

  // The chains see scan_en late, as the scan flops do through its tree, so a
  // tester change just after a scan_clk rise misses the delayed pulse of that
  // rise. Every scan path delay must stay below this.
  localparam real CHAIN_SCAN_EN_DELAY = 400.0;
  wire chain_scan_en;
  assign #(CHAIN_SCAN_EN_DELAY) chain_scan_en = scan_en;

  always @(posedge clk_core) chain_core <= chain_scan_en ? {chain_core[14:0], scan_in_core} : chain_core + 16'd1;
  always @(posedge clk_net) chain_net <= chain_scan_en ? {chain_net[14:0], scan_in_net} : chain_net + 16'd1;
  always @(posedge clk_ahb) chain_ahb <= chain_scan_en ? {chain_ahb[14:0], scan_in_ahb} : chain_ahb + 16'd1;

  // Switch phase coverage
  // Clocks are numbered core, net, hclk, scan_clk. A bin word covers one
  // switch kind, one scan_capture_sel value and one clock.
  reg [39:0] phase_bins [0:KINDS*8-1];
  reg [19:0] drift_bins [0:KINDS*3-1];
  integer visits [0:KINDS*2-1];

  realtime core_at_scan = 0.0;
  realtime net_at_scan = 0.0;
  realtime ahb_at_scan = 0.0;

  always @(posedge scan_clk) begin
    scan_rise_at = $realtime;
    core_at_scan = $realtime - core_rise;
    net_at_scan = $realtime - net_rise;
    ahb_at_scan = $realtime - ahb_rise;
  end

  function automatic bit moves_scan_en(input int kind);
    return kind == KIND_CAPTURE || kind == KIND_SHIFT_AGAIN;
  endfunction

  function automatic integer bin_of(input realtime since, input real period, input integer count);
    integer bin;
    bin = $rtoi(since * count / period);
    if (bin > count - 1) bin = count - 1;
    return bin;
  endfunction

  task automatic note_switch(input int kind);
    integer base;
    base = (kind * 2 + capture_sel) * 4;
    phase_bins[base][bin_of($realtime - core_rise, CORE_PERIOD, 20)] = 1'b1;
    phase_bins[base + 1][bin_of($realtime - net_rise, NET_PERIOD, 20)] = 1'b1;
    phase_bins[base + 2][bin_of($realtime - ahb_rise, AHB_PERIOD, 20)] = 1'b1;
    phase_bins[base + 3][bin_of($realtime - scan_rise_at, SCAN_PERIOD, 40)] = 1'b1;
    drift_bins[kind * 3][bin_of(core_at_scan, CORE_PERIOD, 20)] = 1'b1;
    drift_bins[kind * 3 + 1][bin_of(net_at_scan, NET_PERIOD, 20)] = 1'b1;
    drift_bins[kind * 3 + 2][bin_of(ahb_at_scan, AHB_PERIOD, 20)] = 1'b1;
    switches = switches + 1;
  endtask

  // Wait for the next scan_clk rise, then for the instant that this visit
  // aims at: bins 0-19 of clk_core, then of clk_net, then (for test_mode and
  // resets) of hclk, then bins of scan_clk. scan_en may only change in the
  // first half of a scan_clk period, so its switches aim at bins 0-19 of 40.
  task automatic aim(input int kind);
    integer slot, index, clock, bin;
    real fraction;
    slot = kind * 2 + capture_sel;
    index = visits[slot] % (moves_scan_en(kind) ? 60 : 100);
    visits[slot] = visits[slot] + 1;
    fraction = 0.1 + 0.8 * ({$random(seed)} % 1000) / 1000.0;
    if (index < 40) begin
      clock = index / 20;
      bin = index % 20;
    end else if (moves_scan_en(kind)) begin
      clock = 3;
      bin = index - 40;
    end else if (index < 60) begin
      clock = 2;
      bin = index - 40;
    end else begin
      clock = 3;
      bin = index - 60;
    end
    @(posedge scan_clk);
    if (clock == 3) begin
      #((bin + fraction) * SCAN_PERIOD / 40.0);
    end else begin
      if (moves_scan_en(kind)) #(100.0);
      else #(1.0 * ({$random(seed)} % 10000));
      case (clock)
        0: begin @(posedge pll_core); #((bin + fraction) * CORE_PERIOD / 20.0); end
        1: begin @(posedge pll_net); #((bin + fraction) * NET_PERIOD / 20.0); end
        default: begin @(posedge hclk); #((bin + fraction) * AHB_PERIOD / 20.0); end
      endcase
    end
  endtask

  // Tester actions, timed from scan_clk like an ATE
  task automatic scan_rise;
    @(posedge scan_clk);
    #(1000.0);
  endtask

  // Shift 16 new bits into each chain and check the 16 that come out. The
  // last shift rise is left to the next task, which aims its switch after it.
  task automatic shift_chains(input [15:0] expect_core, input [15:0] expect_net, input [15:0] expect_ahb,
                              input check, output [15:0] loaded_core, output [15:0] loaded_net,
                              output [15:0] loaded_ahb);
    integer i;
    reg [15:0] out_core, out_net, out_ahb;
    begin
      loaded_core = $random(seed);
      loaded_net = $random(seed);
      loaded_ahb = $random(seed);
      for (i = 15; i >= 0; i = i - 1) begin
        scan_in_core = loaded_core[i];
        scan_in_net = loaded_net[i];
        scan_in_ahb = loaded_ahb[i];
        out_core[i] = chain_core[15];
        out_net[i] = chain_net[15];
        out_ahb[i] = chain_ahb[15];
        if (i > 0) scan_rise;
      end
      if (check && (out_core !== expect_core || out_net !== expect_net || out_ahb !== expect_ahb)) begin
        $display("ERROR chain out core %h (expected %h), net %h (expected %h), hclk %h (expected %h) at %0.3f ns",
                 out_core, expect_core, out_net, expect_net, out_ahb, expect_ahb, $realtime / 1000.0);
        errors = errors + 1;
      end
    end
  endtask

  // One capture with scan_en low for a given number of scan_clk rises
  task automatic capture(input integer rises, input [15:0] loaded_core, input [15:0] loaded_net,
                         input [15:0] loaded_ahb, output [15:0] expect_core, output [15:0] expect_net,
                         output [15:0] expect_ahb);
    begin
      aim(KIND_CAPTURE);
      scan_en = 0;
      phase = PHASE_CAPTURE;
      note_switch(KIND_CAPTURE);
      repeat (rises - 1) @(posedge scan_clk);
      aim(KIND_SHIFT_AGAIN);
      scan_en = 1;
      phase = PHASE_SHIFT;
      note_switch(KIND_SHIFT_AGAIN);
      expect_core = capture_sel ? loaded_core : loaded_core + 16'd2;
      expect_net = capture_sel ? loaded_net + 16'd2 : loaded_net;
      expect_ahb = loaded_ahb + rises;
    end
  endtask

  // A reset in func: the clocks must keep running through it
  task automatic reset_pulse(input integer which);
    begin
      aim(KIND_RESET);
      if (which == 0 || which == 3) rst_core_n = 0;
      if (which == 1 || which == 3) rst_net_n = 0;
      if (which == 2 || which == 3) hresetn = 0;
      note_switch(KIND_RESET);
      #(10000.0 + {$random(seed)} % 20000);
      aim(KIND_RELEASE);
      rst_core_n = 1;
      rst_net_n = 1;
      hresetn = 1;
      note_switch(KIND_RELEASE);
      resets = resets + 1;
    end
  endtask

  integer iteration;
  integer kind;
  integer slot;
  integer clock;
  integer hit;
  integer needed;
  reg [39:0] mask;
  reg [39:0] masked;
  reg [19:0] drift;
  integer drift_hit;
  integer drift_needed;
  reg enter_held;
  reg leave_capture;
  reg [15:0] loaded_core, loaded_net, loaded_ahb, expect_core, expect_net, expect_ahb;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (slot = 0; slot < KINDS * 8; slot = slot + 1) phase_bins[slot] = 0;
    for (slot = 0; slot < KINDS * 3; slot = slot + 1) drift_bins[slot] = 0;
    for (slot = 0; slot < KINDS * 2; slot = slot + 1) visits[slot] = 0;

    // power-up reset, clocks running
    #(30000.0);
    rst_core_n = 1;
    rst_net_n = 1;
    hresetn = 1;
    #(20000.0);

    for (iteration = 0; iteration < ITERATIONS; iteration = iteration + 1) begin
      enter_held = iteration[0];
      leave_capture = iteration[1];

      // func, with one reset in it
      phase = PHASE_FUNC;
      scan_restart = iteration % 8 == 0;
      #(5000.0 + {$random(seed)} % 10000);
      capture_sel = iteration[2];
      reset_pulse((iteration / 8) % 4);
      #(5000.0 + {$random(seed)} % 10000);
      @(posedge scan_clk);
      #(300.0);
      scan_en = !enter_held;

      // into test mode
      aim(enter_held ? KIND_ENTER_HELD : KIND_ENTER_SHIFT);
      test_mode = 1;
      phase = PHASE_FREE;
      note_switch(enter_held ? KIND_ENTER_HELD : KIND_ENTER_SHIFT);
      #(4.0 * SCAN_PERIOD);
      if (enter_held) begin
        phase = PHASE_HELD;
        scan_rise;
        scan_rise;
        scan_rise;
        @(posedge scan_clk);
        #(300.0);
        scan_en = 1;
      end
      phase = PHASE_SHIFT;
      scan_rise;

      // load, capture and unload, twice
      shift_chains(16'd0, 16'd0, 16'd0, 1'b0, loaded_core, loaded_net, loaded_ahb);
      capture(CAPTURE_RISES, loaded_core, loaded_net, loaded_ahb, expect_core, expect_net, expect_ahb);
      shift_chains(expect_core, expect_net, expect_ahb, 1'b1, loaded_core, loaded_net, loaded_ahb);
      capture(CAPTURE_RISES + iteration % 3, loaded_core, loaded_net, loaded_ahb, expect_core, expect_net, expect_ahb);
      shift_chains(expect_core, expect_net, expect_ahb, 1'b1, loaded_core, loaded_net, loaded_ahb);

      // out of test mode, from shift or from capture
      if (leave_capture) begin
        aim(KIND_CAPTURE);
        scan_en = 0;
        phase = PHASE_CAPTURE;
        note_switch(KIND_CAPTURE);
        repeat (CAPTURE_RISES - 1) @(posedge scan_clk);
      end
      aim(leave_capture ? KIND_LEAVE_CAPTURE : KIND_LEAVE_SHIFT);
      test_mode = 0;
      phase = PHASE_FREE;
      note_switch(leave_capture ? KIND_LEAVE_CAPTURE : KIND_LEAVE_SHIFT);
      #(4.0 * SCAN_PERIOD);
    end

    phase = PHASE_FUNC;
    #(20000.0);

    // Coverage of the switch instants
    hit = 0;
    needed = 0;
    for (kind = 0; kind < KINDS; kind = kind + 1) begin
      for (slot = kind * 2; slot < kind * 2 + 2; slot = slot + 1) begin
        for (clock = 0; clock < 4; clock = clock + 1) begin
          if (clock == 2 && moves_scan_en(kind)) continue;
          mask = clock < 3 ? 40'h00000FFFFF : moves_scan_en(kind) ? 40'h00000FFFFF : 40'hFFFFFFFFFF;
          masked = phase_bins[slot * 4 + clock] & mask;
          hit = hit + $countones(masked);
          needed = needed + $countones(mask);
          if (masked != mask) begin
            $display("ERROR switch kind %0d, scan_capture_sel %0d, clock %0d: phase bins %b", kind, slot % 2, clock, masked);
            errors = errors + 1;
          end
        end
      end
    end

    // Coverage of each clock's phase to scan_clk at the switches
    drift_hit = 0;
    drift_needed = 0;
    for (kind = 0; kind < KINDS; kind = kind + 1) begin
      for (clock = 0; clock < 3; clock = clock + 1) begin
        if (clock == 2 && moves_scan_en(kind)) continue;
        drift = drift_bins[kind * 3 + clock];
        drift_hit = drift_hit + $countones(drift);
        drift_needed = drift_needed + 20;
        if (drift != 20'hFFFFF) begin
          $display("ERROR switch kind %0d, clock %0d: phase to scan_clk bins %b", kind, clock, drift);
          errors = errors + 1;
        end
      end
    end

    if (u_check_core.scan_delay >= CHAIN_SCAN_EN_DELAY || u_check_net.scan_delay >= CHAIN_SCAN_EN_DELAY
        || u_check_ahb.scan_delay >= CHAIN_SCAN_EN_DELAY) begin
      $display("ERROR a scan path delay is not below the chains' scan_en delay of %0.1f ps", CHAIN_SCAN_EN_DELAY);
      errors = errors + 1;
    end
    u_check_core.summary;
    u_check_net.summary;
    u_check_ahb.summary;
    errors = errors + u_check_core.errors + u_check_net.errors + u_check_ahb.errors;
    short_pulses = u_check_core.short_pulses + u_check_net.short_pulses + u_check_ahb.short_pulses;
    $display("mode switches %0d, resets in func %0d, switch phase bins hit %0d of %0d, clock to scan_clk phase bins hit %0d of %0d",
             switches, resets, hit, needed, drift_hit, drift_needed);
    if (errors == 0) $display("CLOCK_CONTROLLER PASS");
    else if (short_pulses == 0) $display("CLOCK_CONTROLLER FAIL (%0d errors)", errors);
    else $display("CLOCK_CONTROLLER FAIL (%0d errors, %0d of them short pulses)", errors, short_pulses);
    $finish;
  end

  initial begin
    #(2.0e9);
    $display("CLOCK_CONTROLLER FAIL (watchdog)");
    $finish;
  end

endmodule
