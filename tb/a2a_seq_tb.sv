// Self-checking top-level testbench for a2a_seq
`timescale 1ns/1ps

module a2a_seq_tb;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_PEERS       = 12'h008;
  localparam logic [11:0] REG_RANK        = 12'h00C;
  localparam logic [11:0] REG_BLOCK_BYTES = 12'h010;
  localparam logic [11:0] REG_COLL_ID     = 12'h014;
  localparam logic [11:0] REG_STATUS      = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h020;
  localparam logic [11:0] REG_TURNAROUND  = 12'h024;

  // ID with four granules per row, so 16-byte granules
  localparam logic [31:0] ID_VALUE = 32'hA2A5_0401;
  localparam int GRANULE = 16;

  // Error codes
  localparam int ERR_BAD_DESCRIPTOR = 1;
  localparam int ERR_BAD_HEADER     = 2;
  localparam int ERR_BAD_LENGTH     = 3;
  localparam int ERR_ABORTED        = 4;
  localparam int ERR_RESET          = 5;

  // Faults injected on net_rx
  localparam int FAULT_NONE       = 0;
  localparam int FAULT_DEST       = 1;
  localparam int FAULT_SOURCE     = 2;
  localparam int FAULT_ROUND      = 3;
  localparam int FAULT_COLL       = 4;
  localparam int FAULT_COUNT      = 5;
  localparam int FAULT_SHORT      = 6;
  localparam int FAULT_LONG       = 7;
  localparam int FAULT_HEADER_MID = 8;
  localparam int FAULT_DATA_FIRST = 9;
  localparam int FAULT_HEADER_LAST = 10;

  // Reset selections
  localparam int RESET_CORE = 1;
  localparam int RESET_NET  = 2;
  localparam int RESET_AHB  = 4;
  localparam int RESET_ALL  = 7;

  localparam int SLOTS = 16;
  localparam longint MIN_RESET_PS = 10000;
  localparam longint EDGE_CLEARANCE_PS = 2;

  // ------------------------------------------------------------------
  // Clocks

  logic clk_core = 1'b0;
  logic clk_net = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  longint core_half_ps = 444;
  longint net_half_ps = 500;
  longint hclk_half_ps = 1250;
  real period_ns = 0.8889;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    core_half_ps = longint'($rtoi(period_ns * 500.0 + 0.5));
    forever #(core_half_ps / 1000.0) clk_core = ~clk_core;
  end

  initial forever #0.5 clk_net = ~clk_net;
  initial forever #1.25 hclk = ~hclk;

  // Test mode inputs, only moved by the capture tests
  logic test_mode_q = 1'b0;
  logic capture_sel_q = 1'b0;
  bit   scan_running = 1'b0;
  wire  test_mode_in;
  wire  capture_sel_in;

  logic scan_en_q = 1'b0;
  wire  scan_en_in;

  assign #0.01 test_mode_in = test_mode_q;
  assign #0.01 scan_en_in = scan_en_q;
  assign #0.01 capture_sel_in = capture_sel_q;

  logic [15:0] scan_in_q = '0;
  wire  [15:0] scan_in_w;

  assign #0.01 scan_in_w = scan_in_q;

  initial forever begin
    wait (scan_running);
    #5 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
  end

  logic rst_core_n = 1'b0;
  logic rst_net_n = 1'b0;
  logic hresetn = 1'b0;
  wire  fast_reset = !rst_core_n || !rst_net_n;

  // ------------------------------------------------------------------
  // Bench-side drive registers
  // Every input reaches the block 10 ps after the bench's own clock edge,
  // so no input changes in the time step of an edge that samples it, even
  // where the block's flops sit behind gated or muxed clocks.

  logic         hin_valid_q = 1'b0;
  logic [255:0] hin_data_q = '0;
  logic         hout_ready_q = 1'b0;
  logic         ntx_ready_q = 1'b0;
  logic         nrx_valid_q = 1'b0;
  logic [255:0] nrx_data_q = '0;
  logic         nrx_header_q = 1'b0;
  logic         nrx_last_q = 1'b0;
  logic         ahb_sel_q = 1'b0;
  logic [11:0]  ahb_addr_q = '0;
  logic [1:0]   ahb_trans_q = '0;
  logic         ahb_write_q = 1'b0;
  logic [2:0]   ahb_size_q = 3'd2;
  logic [31:0]  ahb_wdata_q = '0;

  wire          host_in_valid;
  wire  [255:0] host_in_data;
  wire          host_out_ready;
  wire          net_tx_ready;
  wire          net_rx_valid;
  wire  [255:0] net_rx_data;
  wire          net_rx_header;
  wire          net_rx_last;
  wire          ahb_hsel;
  wire  [11:0]  ahb_haddr;
  wire  [1:0]   ahb_htrans;
  wire          ahb_hwrite;
  wire  [2:0]   ahb_hsize;
  wire  [31:0]  ahb_hwdata;
  wire          ahb_hready;

  assign #0.01 host_in_valid = hin_valid_q;
  assign #0.01 host_in_data = hin_data_q;
  assign #0.01 host_out_ready = hout_ready_q;
  assign #0.01 net_tx_ready = ntx_ready_q;
  assign #0.01 net_rx_valid = nrx_valid_q;
  assign #0.01 net_rx_data = nrx_data_q;
  assign #0.01 net_rx_header = nrx_header_q;
  assign #0.01 net_rx_last = nrx_last_q;
  assign #0.01 ahb_hsel = ahb_sel_q;
  assign #0.01 ahb_haddr = ahb_addr_q;
  assign #0.01 ahb_htrans = ahb_trans_q;
  assign #0.01 ahb_hwrite = ahb_write_q;
  assign #0.01 ahb_hsize = ahb_size_q;
  assign #0.01 ahb_hwdata = ahb_wdata_q;

  // One slave on the bus, so HREADY is its own HREADYOUT. It takes the same
  // 10 ps as every other input, and the master follows HREADYOUT itself, as
  // the two differ only in the 10 ps after hresetn falls.
  // With bus_model set, a default slave answers every cycle that is not a
  // data phase addressed to this slave, so HREADY is high there whatever
  // HREADYOUT shows, and the master follows HREADY.
  bit   bus_model = 1'b0;
  logic bus_data_phase = 1'b0;

  always @(posedge hclk) if (ahb_hready) bus_data_phase <= ahb_hsel && ahb_htrans[1];

  assign #0.01 ahb_hready = bus_model ? (!bus_data_phase || ahb_hreadyout) : ahb_hreadyout;

  wire          host_in_ready;
  wire          host_out_valid;
  wire  [255:0] host_out_data;
  wire          host_out_last;
  wire          net_tx_valid;
  wire  [255:0] net_tx_data;
  wire          net_tx_header;
  wire          net_tx_last;
  wire          net_rx_ready;
  wire          net_rx_expect;
  wire  [3:0]   net_rx_round;
  wire  [15:0]  net_rx_coll_id;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_irq;
  wire  [15:0]  scan_out;

  a2a_seq dut (
    .clk_core         (clk_core),
    .clk_net          (clk_net),
    .hclk             (hclk),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .rst_net_n        (rst_net_n),
    .hresetn          (hresetn),
    .test_mode        (test_mode_in),
    .scan_en          (scan_en_in),
    .scan_capture_sel (capture_sel_in),
    .scan_in          (scan_in_w),
    .scan_out         (scan_out),
    .host_in_valid    (host_in_valid),
    .host_in_ready    (host_in_ready),
    .host_in_data     (host_in_data),
    .host_out_valid   (host_out_valid),
    .host_out_ready   (host_out_ready),
    .host_out_data    (host_out_data),
    .host_out_last    (host_out_last),
    .net_tx_valid     (net_tx_valid),
    .net_tx_ready     (net_tx_ready),
    .net_tx_data      (net_tx_data),
    .net_tx_header    (net_tx_header),
    .net_tx_last      (net_tx_last),
    .net_rx_valid     (net_rx_valid),
    .net_rx_ready     (net_rx_ready),
    .net_rx_data      (net_rx_data),
    .net_rx_header    (net_rx_header),
    .net_rx_last      (net_rx_last),
    .net_rx_expect    (net_rx_expect),
    .net_rx_round     (net_rx_round),
    .net_rx_coll_id   (net_rx_coll_id),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (3'b000),
    .ahb_hprot        (4'b0011),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_irq          (ahb_irq)
  );

  // ------------------------------------------------------------------
  // Run settings and failure reporting

  string test_name = "workload";
  string then_name = "";
  int    seed = 1;
  int    failures = 0;
  bit    verbose = 1'b0;
  bit    checks_on = 1'b0;
  bit    ahb_checks_on = 1'b0;
  bit    finished = 1'b0;
  longint watchdog_ns = 30000;

  // $realtime goes through a variable first: Verilator 5.046 truncates it to
  // whole nanoseconds when it is multiplied in place
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'($rtoi(now_ns * 1000.0 + 0.5));
  endfunction

  function automatic void fail(string what);
    failures++;
    if (failures <= 40)
      $display("CHECK FAIL at %0.3f ns: %s", $realtime, what);
    else if (failures == 41)
      $display("CHECK FAIL further failures are counted but not printed");
  endfunction

  function automatic int urange(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // ------------------------------------------------------------------
  // Collectives, by sequence number (slot = seq mod SLOTS)

  int d_peers[SLOTS];
  int d_rank[SLOTS];
  int d_bytes[SLOTS];
  int d_coll[SLOTS];
  int d_rounds[SLOTS];
  int d_words[SLOTS];
  bit d_stop[SLOTS];
  bit d_retired[SLOTS];
  int d_fault[SLOTS];
  int d_fault_round[SLOTS];
  int d_fault_beat[SLOTS];
  bit d_rx_done[SLOTS];
  bit d_out_done[SLOTS];
  int d_tx_msgs[SLOTS];

  // Port events that bound the core's PHASE and ROUND, in ps (-1 before)
  longint d_ingress_end_ps[SLOTS];
  longint d_egress_seen_ps[SLOTS];
  longint d_tx_header_ps[SLOTS][11];
  longint d_rx_last_ps[SLOTS][11];
  int armed = 0;
  int started = 0;
  int next_coll = 32'h1000;

  function automatic int ceil_log2(int value);
    int k = 0;
    while ((1 << k) < value) k++;
    return k;
  endfunction

  // blocks whose index has bit k set
  function automatic int round_blocks(int peers, int k);
    int span = 1 << (k + 1);
    int half = 1 << k;
    int rest = peers % span;
    return (peers / span) * half + ((rest > half) ? rest - half : 0);
  endfunction

  function automatic int nth_index(int k, int n);
    int half = 1 << k;
    return (n / half) * (2 * half) + half + (n % half);
  endfunction

  function automatic int round_beats(int slot, int k);
    return (round_blocks(d_peers[slot], k) * d_bytes[slot] + 31) / 32;
  endfunction

  function automatic logic [31:0] mix32(int a, int b, int c, int d);
    logic [31:0] h;
    h = (a * 32'h9E3779B1) ^ (b * 32'h85EBCA77) ^ (c * 32'hC2B2AE3D) ^ (d * 32'h27D4EB2F);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Byte b of the block that src sends to dst. The low half of every 8 bytes
  // names the block and its granule, so a misplaced granule reads directly
  // from a failure line.
  function automatic logic [7:0] block_byte(int coll, int src, int dst, int b);
    logic [31:0] w;
    int g = b >> 3;
    if ((b & 7) < 4) w = {dst[9:0], src[9:0], g[11:0]};
    else w = mix32(coll, src, dst, g);
    return w[8 * (b & 3) +: 8];
  endfunction

  function automatic logic [255:0] host_in_word(int slot, int w);
    logic [255:0] word;
    logic [31:0] junk;
    int x;
    int total = d_peers[slot] * d_bytes[slot];
    for (int t = 0; t < 32; t++) begin
      x = 32 * w + t;
      if (x < total) begin
        word[8 * t +: 8] = block_byte(d_coll[slot], d_rank[slot], x / d_bytes[slot], x % d_bytes[slot]);
      end else begin
        junk = mix32(x, d_coll[slot], 77, 5);
        word[8 * t +: 8] = junk[7:0] | 8'h01;
      end
    end
    return word;
  endfunction

  function automatic logic [255:0] host_out_word(int slot, int w);
    logic [255:0] word;
    int x;
    int total = d_peers[slot] * d_bytes[slot];
    for (int t = 0; t < 32; t++) begin
      x = 32 * w + t;
      if (x < total) word[8 * t +: 8] = block_byte(d_coll[slot], x / d_bytes[slot], d_rank[slot], x % d_bytes[slot]);
      else word[8 * t +: 8] = 8'h00;
    end
    return word;
  endfunction

  // Data beat m (from 1) of the round-k message that rank holder sends
  function automatic logic [255:0] message_word(int slot, int holder, int k, int m);
    logic [255:0] word;
    int peers = d_peers[slot];
    int bytes = d_bytes[slot];
    int total = round_blocks(peers, k) * bytes;
    int y, i, src, dst;
    for (int t = 0; t < 32; t++) begin
      y = 32 * (m - 1) + t;
      if (y < total) begin
        i = nth_index(k, y / bytes);
        src = (holder - (i % (1 << k)) + peers) % peers;
        dst = (i + src) % peers;
        word[8 * t +: 8] = block_byte(d_coll[slot], src, dst, y % bytes);
      end else begin
        word[8 * t +: 8] = 8'h00;
      end
    end
    return word;
  endfunction

  function automatic logic [255:0] header_word(int dst, int src, int k, int coll, int beats);
    logic [255:0] word = '0;
    word[9:0] = dst[9:0];
    word[25:16] = src[9:0];
    word[35:32] = k[3:0];
    word[63:48] = coll[15:0];
    word[79:64] = beats[15:0];
    return word;
  endfunction

  function automatic string describe(int seq);
    int slot = (seq < 0 ? 0 : seq) % SLOTS;
    return $sformatf("collective %0d (id %04h, P=%0d R=%0d B=%0d)", seq, d_coll[slot][15:0],
                     d_peers[slot], d_rank[slot], d_bytes[slot]);
  endfunction

  // ------------------------------------------------------------------
  // Traffic settings

  int  stall_host_in = 0;
  int  stall_host_out = 0;
  int  stall_tx = 0;
  int  stall_rx = 0;
  bit  rx_after_tx = 1'b0;
  bit  tx_after_rx = 1'b0;
  bit  early_offer = 1'b0;
  int  early_taken = 0;
  int  early_longest = 0;
  int  net_cycle = 0;

  // ------------------------------------------------------------------
  // AHB-Lite master

  logic [11:0] aq_addr[32];
  logic [31:0] aq_wdata[32];
  logic [31:0] aq_rdata[32];
  logic        aq_irq[32];
  longint      aq_done_ps[32];
  logic        aq_resp[32];
  logic        aq_write[32];
  logic        aq_sel[32];
  logic [1:0]  aq_trans[32];
  logic [2:0]  aq_size[32];
  bit          aq_mark[32];
  int          aq_count = 0;
  longint      start_edge_ps = 0;
  int          start_edge_count = 0;
  logic [31:0] irq_enable = '0;

  function automatic void aq_push(logic [11:0] addr, logic write, logic [31:0] wdata);
    aq_addr[aq_count] = addr;
    aq_write[aq_count] = write;
    aq_wdata[aq_count] = wdata;
    aq_sel[aq_count] = 1'b1;
    aq_trans[aq_count] = 2'b10;
    aq_size[aq_count] = 3'd2;
    aq_mark[aq_count] = write && addr == REG_CTRL && wdata[0];
    aq_count++;
  endfunction

  // Slave outputs as they stand 1 ps before each hclk rise, which is what the
  // bus samples on that edge
  logic        ahb_readyout_seen = 1'b0;
  logic        ahb_ready_seen = 1'b0;
  logic        ahb_resp_seen = 1'b0;
  logic [31:0] ahb_rdata_seen = '0;
  logic        ahb_irq_seen = 1'b0;
  bit          ahb_reset_seen = 1'b1;
  int          ahb_rises_after_release = 0;

  always @(negedge hresetn) ahb_rises_after_release = 0;

  always @(negedge hclk) begin
    #1.249;
    ahb_readyout_seen = ahb_hreadyout;
    ahb_ready_seen = bus_model ? ahb_hready : ahb_hreadyout;
    ahb_resp_seen = ahb_hresp;
    ahb_rdata_seen = ahb_hrdata;
    ahb_irq_seen = ahb_irq;
    ahb_reset_seen = !hresetn || ahb_rises_after_release < 2;
  end

  always @(posedge hclk) if (hresetn && ahb_rises_after_release < 2) ahb_rises_after_release++;

  int ahb_owner = 0;

  // Runs the queued transfers back to back, each address phase held until an
  // edge with HREADY high. With now set, the first address phase is driven at
  // once and sampled on the next hclk edge. A reset thread may take the bus
  // over from a sequence that hresetn has stalled, which then ends quietly.
  task automatic ahb_go(input bit now);
    int count = aq_count;
    int me;
    ahb_owner++;
    me = ahb_owner;
    aq_count = 0;
    if (!now) @(posedge hclk);
    for (int i = 0; i <= count; i++) begin
      if (ahb_owner != me) return;
      if (i < count) begin
        ahb_sel_q = aq_sel[i];
        ahb_addr_q = aq_addr[i];
        ahb_trans_q = aq_trans[i];
        ahb_write_q = aq_write[i];
        ahb_size_q = aq_size[i];
      end else begin
        ahb_sel_q = 1'b0;
        ahb_addr_q = '0;
        ahb_trans_q = 2'b00;
        ahb_write_q = 1'b0;
        ahb_size_q = 3'd2;
      end
      if (i > 0) ahb_wdata_q = aq_wdata[i - 1];
      // a transfer driven off the clock reaches the block 10 ps later, so an
      // edge inside that window is not its address phase
      if (now && i == 0) #0.011;
      @(posedge hclk);
      while (!ahb_ready_seen) @(posedge hclk);
      if (ahb_owner != me) return;
      if (i < count && aq_mark[i]) begin
        start_edge_ps = now_ps();
        start_edge_count++;
      end
      if (i > 0) begin
        aq_rdata[i - 1] = ahb_rdata_seen;
        aq_irq[i - 1] = ahb_irq_seen;
        aq_resp[i - 1] = ahb_resp_seen;
        aq_done_ps[i - 1] = now_ps();
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] wdata);
    aq_push(addr, 1'b1, wdata);
    ahb_go(1'b0);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] rdata);
    aq_push(addr, 1'b0, '0);
    ahb_go(1'b0);
    rdata = aq_rdata[0];
  endtask

  // Slave outputs 10 ps before each scan_clk rise, for transfers in test mode
  logic        scan_readyout_seen = 1'b0;
  logic        scan_resp_seen = 1'b0;
  logic [31:0] scan_rdata_seen = '0;
  logic        scan_irq_seen = 1'b0;

  always @(negedge scan_clk) begin
    #4.99;
    scan_readyout_seen = ahb_hreadyout;
    scan_resp_seen = ahb_hresp;
    scan_rdata_seen = ahb_hrdata;
    scan_irq_seen = ahb_irq;
  end

  // The queued transfers back to back on scan_clk, which clocks the AHB
  // logic in test mode. No reset can meet them there, so every transfer
  // must complete in its own cycle with an OKAY response.
  task automatic ahb_scan_go();
    int count = aq_count;
    aq_count = 0;
    @(posedge scan_clk);
    for (int i = 0; i <= count; i++) begin
      if (i < count) begin
        ahb_sel_q = aq_sel[i];
        ahb_addr_q = aq_addr[i];
        ahb_trans_q = aq_trans[i];
        ahb_write_q = aq_write[i];
        ahb_size_q = aq_size[i];
      end else begin
        ahb_sel_q = 1'b0;
        ahb_addr_q = '0;
        ahb_trans_q = 2'b00;
        ahb_write_q = 1'b0;
        ahb_size_q = 3'd2;
      end
      if (i > 0) ahb_wdata_q = aq_wdata[i - 1];
      @(posedge scan_clk);
      if (scan_readyout_seen !== 1'b1 || scan_resp_seen !== 1'b0)
        fail($sformatf("ahb_hreadyout=%0d ahb_hresp=%0d at a scan_clk rise in test mode", scan_readyout_seen,
                       scan_resp_seen));
      if (i > 0) begin
        aq_rdata[i - 1] = scan_rdata_seen;
        aq_irq[i - 1] = scan_irq_seen;
        aq_resp[i - 1] = scan_resp_seen;
        aq_done_ps[i - 1] = now_ps();
      end
    end
  endtask

  // one failure line per stretch of bad cycles
  bit ahb_was_bad = 1'b0;

  // HREADYOUT low from hresetn falling to the second hclk rise after its
  // release, high everywhere else, and never an error response
  always @(posedge hclk) begin
    if (ahb_checks_on) begin
      if (ahb_readyout_seen !== !ahb_reset_seen || ahb_resp_seen !== 1'b0) begin
        if (!ahb_was_bad)
          fail($sformatf("ahb_hreadyout=%0d ahb_hresp=%0d with hresetn=%0d and %0d hclk rises since its release",
                         ahb_readyout_seen, ahb_resp_seen, hresetn, ahb_rises_after_release));
        ahb_was_bad = 1'b1;
      end else begin
        ahb_was_bad = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Host ingress

  bit          hi_open = 1'b0;
  int          hi_seq = 0;
  int          hi_count = 0;
  int          hi_shown_seq = -1;
  int          hi_shown_index = -1;

  always @(posedge clk_core) begin
    bit taken;
    int slot;
    taken = 1'b0;
    if (checks_on) begin
      if (fast_reset) begin
        if (host_in_ready) fail("host_in_ready is high while a fast-domain reset is asserted");
      end else if (host_in_valid && host_in_ready) begin
        taken = 1'b1;
        if (!hi_open || hi_shown_seq != hi_seq || hi_shown_index != hi_count) begin
          fail($sformatf("host_in word taken with no ingress open (word %0d of %s)", hi_shown_index,
                         describe(hi_shown_seq)));
        end else begin
          hi_count++;
          if (hi_count == d_words[hi_seq % SLOTS]) begin
            hi_open = 1'b0;
            d_ingress_end_ps[hi_seq % SLOTS] = now_ps();
          end
        end
      end else if (host_in_ready && !hi_open) begin
        fail($sformatf("host_in_ready is high outside ingress (after %s)", describe(hi_seq)));
      end
    end

    // next word
    if (!fast_reset) begin
      if (!hi_open) begin
        hin_valid_q <= 1'b0;
        hi_shown_seq = -1;
      end else if (!(hin_valid_q && !taken && hi_shown_seq == hi_seq && hi_shown_index == hi_count)) begin
        slot = hi_seq % SLOTS;
        if (stall_host_in > 0 && chance(stall_host_in)) begin
          hin_valid_q <= 1'b0;
          hi_shown_seq = -1;
        end else begin
          hin_valid_q <= 1'b1;
          hin_data_q <= host_in_word(slot, hi_count);
          hi_shown_seq = hi_seq;
          hi_shown_index = hi_count;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Host egress

  bit           ho_open = 1'b0;
  int           ho_seq = 0;
  int           ho_count = 0;
  bit           ho_stalled = 1'b0;
  longint       ho_end_ps = 0;
  int           ho_end_count = 0;
  logic [256:0] ho_held;

  always @(posedge clk_core) begin
    int slot;
    logic [255:0] expected;
    bit last_expected;
    if (checks_on) begin
      slot = ho_seq % SLOTS;
      if (fast_reset) begin
        if (host_out_valid) fail("host_out_valid is high while a fast-domain reset is asserted");
        ho_stalled = 1'b0;
      end else begin
        if (ho_stalled && !(ho_open && d_stop[slot])) begin
          if (!host_out_valid) fail($sformatf("host_out_valid fell before word %0d was taken", ho_count));
          else if ({host_out_last, host_out_data} != ho_held)
            fail($sformatf("host_out word %0d changed while it waited for ready", ho_count));
        end
        if (host_out_valid && ho_open && d_egress_seen_ps[slot] < 0) d_egress_seen_ps[slot] = now_ps();
        if (host_out_valid && host_out_ready) begin
          if (!ho_open) begin
            fail($sformatf("host_out word taken with no egress due (after %s)", describe(ho_seq)));
          end else begin
            expected = host_out_word(slot, ho_count);
            last_expected = ho_count == d_words[slot] - 1;
            if (host_out_data != expected)
              fail($sformatf("host_out word %0d of %s\n  got      %h\n  expected %h", ho_count,
                             describe(ho_seq), host_out_data, expected));
            if (host_out_last != last_expected)
              fail($sformatf("host_out_last=%0d on word %0d of %0d, %s", host_out_last, ho_count,
                             d_words[slot], describe(ho_seq)));
            ho_count++;
            if (ho_count == d_words[slot]) begin
              ho_open = 1'b0;
              d_out_done[slot] = 1'b1;
              ho_end_ps = now_ps();
              ho_end_count++;
            end
          end
        end else if (host_out_valid && !ho_open) begin
          fail($sformatf("host_out_valid is high with no egress due (after %s)", describe(ho_seq)));
        end
        ho_stalled = host_out_valid && !host_out_ready;
        ho_held = {host_out_last, host_out_data};
      end
    end
    if (!fast_reset) hout_ready_q <= !(stall_host_out > 0 && chance(stall_host_out));
  end

  // ------------------------------------------------------------------
  // Network egress: every message checked against the Bruck schedule

  // With tx_after_rx set, the NIC takes our round-k message, header
  // included, only after the peer's round-k message has been taken to its
  // last beat
  function automatic bit tx_waits_for_rx();
    return tx_seq >= started || d_rx_last_ps[tx_seq % SLOTS][tx_round] < 0;
  endfunction

  int           tx_seq = 0;
  int           tx_round = 0;
  bit           tx_in_message = 1'b0;
  int           tx_late_seq = -1;
  longint       tx_late_until_ps = 0;
  bit           tx_late = 1'b0;
  int           tx_saved_seq = 0;
  int           tx_saved_round = 0;
  int           tx_beat = 0;
  int           tx_beats = 0;
  bit           tx_stalled = 1'b0;
  logic [257:0] tx_held;
  int           tx_rate_beats = 0;
  int           tx_rate_cycles = 0;
  int           tx_done_cycle = 0;
  real          rate_full = 2.0;
  real          rate_other = 2.0;
  int           rate_full_count = 0;
  int           rate_other_count = 0;

  always @(posedge clk_net) begin
    int slot;
    int peers;
    int rank;
    int blocks;
    logic [255:0] expected;
    real rate;
    net_cycle++;
    if (checks_on) begin
      if (fast_reset) begin
        if (net_tx_valid) fail("net_tx_valid is high while a fast-domain reset is asserted");
        tx_stalled = 1'b0;
      end else begin
        if (tx_stalled) begin
          if (!net_tx_valid) fail("net_tx_valid fell before the beat was taken");
          else if ({net_tx_last, net_tx_header, net_tx_data} != tx_held)
            fail("net_tx beat changed while it waited for ready");
        end
        if (tx_in_message && net_tx_ready) tx_rate_cycles++;
        if (!tx_in_message) begin
          while (tx_seq < started && d_retired[tx_seq % SLOTS]) begin
            tx_seq++;
            tx_round = 0;
          end
        end

        // The core learns of an hresetn-only stop through the crossing, so a
        // message that it wrote before then may still leave after the
        // collective was retired here. Such a message is checked as its own.
        if (net_tx_valid && net_tx_ready && net_tx_header && !tx_in_message && tx_late_seq >= 0
            && tx_late_seq != tx_seq && now_ps() <= tx_late_until_ps
            && net_tx_data[63:48] == d_coll[tx_late_seq % SLOTS][15:0]) begin
          tx_saved_seq = tx_seq;
          tx_saved_round = tx_round;
          tx_late = 1'b1;
          tx_seq = tx_late_seq;
          tx_round = d_tx_msgs[tx_late_seq % SLOTS];
        end
        slot = tx_seq % SLOTS;
        peers = d_peers[slot];
        rank = d_rank[slot];
        if (net_tx_valid && net_tx_ready) begin
          if (net_tx_header) begin
            if (tx_in_message) begin
              fail($sformatf("net_tx header inside the round-%0d message of %s (beat %0d of %0d)",
                             tx_round, describe(tx_seq), tx_beat + 1, tx_beats));
              tx_in_message = 1'b0;
            end
            if (tx_seq >= started || tx_round >= d_rounds[slot]) begin
              fail($sformatf("net_tx message with none due: header %h", net_tx_data[79:0]));
            end else begin
              blocks = round_blocks(peers, tx_round);
              tx_beats = round_beats(slot, tx_round);
              expected = header_word((rank + (1 << tx_round)) % peers, rank, tx_round, d_coll[slot], tx_beats);
              if (net_tx_data != expected)
                fail($sformatf("net_tx header of round %0d of %s\n  got      %h\n  expected %h", tx_round,
                               describe(tx_seq), net_tx_data, expected));
              if (net_tx_last) fail($sformatf("net_tx_last on the header of round %0d of %s", tx_round,
                                              describe(tx_seq)));
              tx_in_message = 1'b1;
              if (d_tx_header_ps[slot][tx_round] < 0) d_tx_header_ps[slot][tx_round] = now_ps();
              tx_beat = 0;
              tx_rate_beats = 1;
              tx_rate_cycles = 1;
            end
          end else if (!tx_in_message) begin
            fail($sformatf("net_tx data beat outside a message (%s)", describe(tx_seq)));
          end else begin
            tx_beat++;
            tx_rate_beats++;
            expected = message_word(slot, rank, tx_round, tx_beat);
            if (net_tx_data != expected && !(d_stop[slot] && net_tx_data == '0))
              fail($sformatf("net_tx beat %0d of %0d, round %0d of %s\n  got      %h\n  expected %h",
                             tx_beat, tx_beats, tx_round, describe(tx_seq), net_tx_data, expected));
            if (net_tx_last != (tx_beat == tx_beats))
              fail($sformatf("net_tx_last=%0d on beat %0d of %0d, round %0d of %s", net_tx_last,
                             tx_beat, tx_beats, tx_round, describe(tx_seq)));
            if (net_tx_last || tx_beat >= tx_beats) begin
              tx_in_message = 1'b0;
              if (tx_beats >= 8 && !d_stop[slot] && tx_rate_cycles > 0) begin
                rate = real'(tx_rate_beats) / real'(tx_rate_cycles);
                if (d_bytes[slot] == 16 || d_bytes[slot] == 32 || d_bytes[slot] == 64) begin
                  rate_full_count++;
                  if (rate < rate_full) rate_full = rate;
                end else begin
                  rate_other_count++;
                  if (rate < rate_other) rate_other = rate;
                end
              end
              d_tx_msgs[slot]++;
              tx_done_cycle = net_cycle;
              tx_round++;
              if (tx_late) begin
                tx_late = 1'b0;
                tx_seq = tx_saved_seq;
                tx_round = tx_saved_round;
              end else if (tx_round >= d_rounds[slot]) begin
                tx_seq++;
                tx_round = 0;
              end
            end
          end
        end
        tx_stalled = net_tx_valid && !net_tx_ready;
        tx_held = {net_tx_last, net_tx_header, net_tx_data};
      end
    end
    if (!fast_reset) ntx_ready_q <= !(stall_tx > 0 && chance(stall_tx)) && !(tx_after_rx && tx_waits_for_rx());
  end

  // ------------------------------------------------------------------
  // Network ingress: the NIC offers the message that net_rx_expect names

  int     rx_seq = 0;
  int     rx_round = 0;
  int     rx_state = 0;
  int     rx_msg_seq = 0;
  int     rx_msg_round = 0;
  int     rx_msg_index = 0;
  int     rx_msg_beats = 0;
  bit     rx_msg_early = 1'b0;
  int     rx_msg_offered = 0;
  bit     rx_after_last = 1'b0;
  bit     rx_prev_expect = 1'b0;
  logic [19:0] rx_prev_pair = '0;
  bit     rx_drop = 1'b0;
  bit     rx_ready_was_bad = 1'b0;
  int     rx_held = 0;
  int     rx_held_longest = 0;
  int     rx_skip = 0;
  int     rx_last_count = 0;
  longint rx_last_ps = 0;
  int     rx_beat_count = 0;
  longint rx_beat_ps = 0;

  // Beats left over from a message cut by a fast-domain reset. With
  // rx_keep_stale set the NIC keeps them and offers them first (state 3)
  // when the next window opens, or with rx_stale_eager from the release on.
  bit     rx_keep_stale = 1'b0;
  bit     rx_stale_eager = 1'b0;
  bit     rx_stale = 1'b0;
  int     rx_stale_seq = 0;
  int     rx_stale_round = 0;
  int     rx_stale_index = 0;
  int     rx_stale_beats = 0;
  int     rx_stale_for = 0;
  int     rx_stale_taken = 0;

  // Beats of the message on the wire (header beat 0), with the fault applied
  function automatic int rx_total_beats(int seq, int k);
    int slot = seq % SLOTS;
    int beats = round_beats(slot, k);
    if (d_fault[slot] != FAULT_NONE && d_fault_round[slot] == k) begin
      if (d_fault[slot] == FAULT_SHORT || d_fault[slot] == FAULT_DATA_FIRST) return beats;
      if (d_fault[slot] == FAULT_LONG || d_fault[slot] == FAULT_HEADER_MID) return beats + 2;
      if (d_fault[slot] == FAULT_HEADER_LAST) return 1;
    end
    return beats + 1;
  endfunction

  function automatic int rx_fault_beat(int seq, int k);
    int slot = seq % SLOTS;
    int beats = round_beats(slot, k);
    if (d_fault[slot] == FAULT_NONE || d_fault_round[slot] != k) return -1;
    case (d_fault[slot])
      FAULT_SHORT:      return beats - 1;
      FAULT_LONG:       return beats;
      FAULT_HEADER_MID: return d_fault_beat[slot];
      default:          return 0;
    endcase
  endfunction

  function automatic logic [257:0] rx_beat(int seq, int k, int m);
    int slot = seq % SLOTS;
    int peers = d_peers[slot];
    int rank = d_rank[slot];
    int peer = (rank - (1 << k) + peers) % peers;
    int beats = round_beats(slot, k);
    int fault = (d_fault[slot] != FAULT_NONE && d_fault_round[slot] == k) ? d_fault[slot] : FAULT_NONE;
    int total = rx_total_beats(seq, k);
    int dst = rank;
    int src = peer;
    int kk = k;
    int coll = d_coll[slot];
    int count = beats;
    int data_index = m;
    bit last = (m == total - 1);
    if (fault == FAULT_DEST) dst = (rank + 1) % peers;
    if (fault == FAULT_SOURCE) src = (peer + 1) % peers;
    if (fault == FAULT_ROUND) kk = (k + 1) % 16;
    if (fault == FAULT_COLL) coll = coll ^ 32'h8000;
    if (fault == FAULT_COUNT) count = beats + 1;
    if (fault == FAULT_DATA_FIRST) return {last, 1'b0, message_word(slot, peer, k, m + 1)};
    if (m == 0) return {last, 1'b1, header_word(dst, src, kk, coll, count)};
    if (fault == FAULT_HEADER_MID) begin
      if (m == d_fault_beat[slot]) return {1'b0, 1'b1, header_word(dst, src, kk, coll, count)};
      if (m > d_fault_beat[slot]) data_index = m - 1;
    end
    if (data_index > beats) return {last, 1'b0, 256'h0};
    return {last, 1'b0, message_word(slot, peer, k, data_index)};
  endfunction

  always @(posedge clk_net) begin
    bit expect_now;
    bit ready_now;
    bit taken;
    int slot;
    int msg_slot;
    bit awaited;
    bit stopping;
    bit draining;
    logic [19:0] pair;
    logic [19:0] wanted;
    logic [257:0] beat;
    expect_now = net_rx_expect;
    ready_now = net_rx_ready;
    pair = {net_rx_coll_id, net_rx_round};
    taken = 1'b0;
    msg_slot = rx_msg_seq % SLOTS;

    if (!rx_drop && rx_state != 2 && rx_state != 3) begin
      while (rx_seq < started && d_retired[rx_seq % SLOTS]) begin
        rx_seq++;
        rx_round = 0;
        rx_state = 0;
      end
    end
    slot = rx_seq % SLOTS;
    awaited = rx_seq < started && !d_retired[slot] && rx_round < d_rounds[slot] && !d_rx_done[slot];
    stopping = rx_seq < started && d_stop[slot] && !d_retired[slot];
    draining = (rx_state == 2 && d_stop[msg_slot]) || (rx_state == 3 && d_stop[rx_stale_for % SLOTS]);
    wanted = {d_coll[slot][15:0], rx_round[3:0]};

    if (checks_on) begin
      if (fast_reset) begin
        if (ready_now) fail("net_rx_ready is high while a fast-domain reset is asserted");
        if (expect_now) fail("net_rx_expect is high while a fast-domain reset is asserted");
      end else begin
        if (rx_prev_expect && expect_now && pair != rx_prev_pair)
          fail($sformatf("net_rx pair changed from %h/%0d to %h/%0d while net_rx_expect stayed high",
                         rx_prev_pair[19:4], rx_prev_pair[3:0], pair[19:4], pair[3:0]));
        // a window opened while a stopped collective's message was drained
        // stays open for its own message
        if (rx_after_last && (expect_now || ready_now)
            && !(d_stop[msg_slot] && pair != {d_coll[msg_slot][15:0], rx_msg_round[3:0]}))
          fail($sformatf("net_rx_expect=%0d net_rx_ready=%0d in the cycle after the last beat of round %0d of %s",
                         expect_now, ready_now, rx_msg_round, describe(rx_msg_seq)));
        if (ready_now && !expect_now && !draining && !rx_drop) begin
          if (!rx_ready_was_bad) fail("net_rx_ready is high while net_rx_expect is low");
          rx_ready_was_bad = 1'b1;
        end else begin
          rx_ready_was_bad = 1'b0;
        end
        if (expect_now && rx_state != 2 && !stopping && !rx_drop) begin
          if (!awaited)
            fail($sformatf("net_rx_expect is high (%h/%0d) with no round awaited (after %s)", pair[19:4],
                           pair[3:0], describe(rx_seq)));
          else if (pair != wanted)
            fail($sformatf("net_rx_expect shows %h/%0d, expected %h/%0d for %s", pair[19:4], pair[3:0],
                           wanted[19:4], wanted[3:0], describe(rx_seq)));
        end
        if (rx_state == 2 && !d_stop[msg_slot] && !expect_now)
          fail($sformatf("net_rx_expect fell inside the round-%0d message of %s", rx_msg_round,
                         describe(rx_msg_seq)));
        // once is enough: the block drains the rest as after any error
        if (rx_state == 3 && !d_stop[rx_stale_for % SLOTS] && !expect_now && rx_stale_taken > 0) begin
          fail($sformatf("net_rx_expect fell after %0d of the beats left from before the reset, %s",
                         rx_stale_taken, describe(rx_stale_for)));
          d_stop[rx_stale_for % SLOTS] = 1'b1;
        end
        rx_after_last = 1'b0;

        // beats of an expected message that the block holds off
        if (rx_state == 2 && net_rx_valid && !ready_now && expect_now) begin
          rx_held++;
          if (rx_held > rx_held_longest) rx_held_longest = rx_held;
        end else begin
          rx_held = 0;
        end

        if (net_rx_valid && ready_now && !rx_drop && rx_state == 3) begin
          taken = 1'b1;
          rx_stale_taken++;
          if (rx_stale_index == rx_stale_beats - 1) begin
            rx_state = 0;
            rx_stale = 1'b0;
          end else begin
            rx_stale_index++;
          end
        end else if (net_rx_valid && ready_now && !rx_drop) begin
          if (rx_state == 0) begin
            fail("net_rx beat taken while none was offered");
          end else begin
            taken = 1'b1;
            if (rx_msg_index > 0 && expect_now && pair != {d_coll[msg_slot][15:0], rx_msg_round[3:0]}
                && !d_stop[msg_slot])
              fail($sformatf("net_rx beat %0d of round %0d of %s taken while net_rx_expect shows %h/%0d",
                             rx_msg_index, rx_msg_round, describe(rx_msg_seq), pair[19:4], pair[3:0]));
            if (rx_msg_index == 0) begin
              if (!expect_now || pair != {d_coll[msg_slot][15:0], rx_msg_round[3:0]})
                fail($sformatf("net_rx header of %h/%0d taken while net_rx_expect=%0d shows %h/%0d",
                               d_coll[msg_slot][15:0], rx_msg_round, expect_now, pair[19:4], pair[3:0]));
              if (rx_msg_early) begin
                early_taken++;
                if (net_cycle - rx_msg_offered > early_longest) early_longest = net_cycle - rx_msg_offered;
              end
              rx_state = 2;
            end else if (rx_msg_index == 1 && rx_msg_round == 0) begin
              rx_beat_ps = now_ps();
              rx_beat_count++;
            end
            if (rx_msg_index == rx_fault_beat(rx_msg_seq, rx_msg_round)) d_stop[msg_slot] = 1'b1;
            if (rx_msg_index == rx_msg_beats - 1) begin
              rx_state = 0;
              rx_after_last = 1'b1;
              d_rx_last_ps[msg_slot][rx_msg_round] = now_ps();
              if (rx_msg_round == 0) begin
                rx_last_ps = now_ps();
                rx_last_count++;
              end
              if (rx_fault_beat(rx_msg_seq, rx_msg_round) >= 0) begin
                d_rx_done[msg_slot] = 1'b1;
              end else if (rx_msg_seq == rx_seq) begin
                rx_round++;
                if (rx_round >= d_rounds[slot]) begin
                  d_rx_done[slot] = 1'b1;
                  if (!d_retired[slot]) begin
                    ho_seq = rx_seq;
                    ho_count = 0;
                    ho_open = 1'b1;
                  end
                  rx_seq++;
                  rx_round = 0;
                end
              end
            end else begin
              rx_msg_index++;
            end
          end
        end
      end
    end
    rx_prev_expect = expect_now;
    rx_prev_pair = pair;

    // NIC side
    if (fast_reset) begin
      // hold whatever is offered: the block must take none of it
    end else if (rx_drop) begin
      nrx_valid_q <= 1'b0;
      rx_state = 0;
      if (rx_seq < rx_skip) begin
        rx_seq = rx_skip;
        rx_round = 0;
      end
      rx_drop = 1'b0;
      rx_after_last = 1'b0;
      if (rx_stale && rx_stale_eager) begin
        rx_state = 3;
        rx_stale_taken = 0;
        beat = rx_beat(rx_stale_seq, rx_stale_round, rx_stale_index);
        nrx_valid_q <= 1'b1;
        {nrx_last_q, nrx_header_q, nrx_data_q} <= beat;
      end
    end else begin
      if (rx_state == 1 && !rx_msg_early && !taken) begin
        if (!expect_now || pair != {d_coll[msg_slot][15:0], rx_msg_round[3:0]} || d_retired[msg_slot]) begin
          nrx_valid_q <= 1'b0;
          rx_state = 0;
        end
      end
      if (rx_state == 1 && rx_msg_early && d_retired[msg_slot]) begin
        nrx_valid_q <= 1'b0;
        rx_state = 0;
      end
      if (rx_state == 3 && !taken && rx_stale_taken == 0 && d_retired[rx_stale_for % SLOTS]) begin
        nrx_valid_q <= 1'b0;
        rx_state = 0;
        rx_stale = 1'b0;
      end
      if (rx_state == 3) begin
        if (taken || !nrx_valid_q) begin
          beat = rx_beat(rx_stale_seq, rx_stale_round, rx_stale_index);
          nrx_valid_q <= 1'b1;
          {nrx_last_q, nrx_header_q, nrx_data_q} <= beat;
        end
      end else if (rx_state == 2) begin
        if (taken || !nrx_valid_q) begin
          if (stall_rx > 0 && chance(stall_rx)) begin
            nrx_valid_q <= 1'b0;
          end else begin
            beat = rx_beat(rx_msg_seq, rx_msg_round, rx_msg_index);
            nrx_valid_q <= 1'b1;
            {nrx_last_q, nrx_header_q, nrx_data_q} <= beat;
          end
        end
      end else if (rx_state == 0) begin
        nrx_valid_q <= 1'b0;
        slot = rx_seq % SLOTS;
        awaited = rx_seq < started && !d_retired[slot] && rx_round < d_rounds[slot] && !d_rx_done[slot];
        if (awaited && expect_now && pair == {d_coll[slot][15:0], rx_round[3:0]} && rx_stale) begin
          rx_state = 3;
          rx_stale_for = rx_seq;
          rx_stale_taken = 0;
          beat = rx_beat(rx_stale_seq, rx_stale_round, rx_stale_index);
          nrx_valid_q <= 1'b1;
          {nrx_last_q, nrx_header_q, nrx_data_q} <= beat;
        end else if (awaited && expect_now && pair == {d_coll[slot][15:0], rx_round[3:0]}
            && !(stall_rx > 0 && chance(stall_rx))
            && !(rx_after_tx && !(d_tx_msgs[slot] > rx_round && net_cycle >= tx_done_cycle + 16))) begin
          rx_msg_early = 1'b0;
          rx_state = 1;
        end else if (early_offer && rx_seq < armed && rx_seq >= started && rx_round == 0) begin
          rx_msg_early = 1'b1;
          rx_state = 1;
        end
        if (rx_state == 1) begin
          rx_msg_seq = rx_seq;
          rx_msg_round = rx_round;
          rx_msg_index = 0;
          rx_msg_beats = rx_total_beats(rx_seq, rx_round);
          rx_msg_offered = net_cycle;
          beat = rx_beat(rx_seq, rx_round, 0);
          nrx_valid_q <= 1'b1;
          {nrx_last_q, nrx_header_q, nrx_data_q} <= beat;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Collective control

  function automatic int arm(int peers, int rank, int bytes, int coll);
    int seq = armed;
    int slot = seq % SLOTS;
    armed++;
    d_peers[slot] = peers;
    d_rank[slot] = rank;
    d_bytes[slot] = bytes;
    d_coll[slot] = coll & 32'hFFFF;
    d_rounds[slot] = ceil_log2(peers);
    d_words[slot] = (peers * bytes + 31) / 32;
    d_stop[slot] = 1'b0;
    d_retired[slot] = 1'b0;
    d_fault[slot] = FAULT_NONE;
    d_fault_round[slot] = 0;
    d_fault_beat[slot] = 0;
    d_rx_done[slot] = 1'b0;
    d_out_done[slot] = 1'b0;
    d_tx_msgs[slot] = 0;
    d_ingress_end_ps[slot] = -1;
    d_egress_seen_ps[slot] = -1;
    for (int k = 0; k < 11; k++) begin
      d_tx_header_ps[slot][k] = -1;
      d_rx_last_ps[slot][k] = -1;
    end
    return seq;
  endfunction

  function automatic int fresh_coll();
    next_coll = (next_coll + 32'h0101 + urange(0, 255)) & 32'hFFFF;
    return next_coll;
  endfunction

  function automatic void queue_descriptor(int seq);
    int slot = seq % SLOTS;
    aq_push(REG_PEERS, 1'b1, d_peers[slot]);
    aq_push(REG_RANK, 1'b1, d_rank[slot]);
    aq_push(REG_BLOCK_BYTES, 1'b1, d_bytes[slot]);
    aq_push(REG_COLL_ID, 1'b1, d_coll[slot]);
  endfunction

  // Starts collective seq. The host offers its first word as soon as START
  // is on the bus, as a DMA engine that streams at once would.
  task automatic start(int seq, bit now, bit write_descriptor, logic [31:0] ctrl = 32'h1, int then_coll = -1,
                       int abort_gap = -1);
    if (seq != started) fail($sformatf("bench: collective %0d started out of order", seq));
    if (write_descriptor) queue_descriptor(seq);
    if (irq_enable != 32'h3) begin
      aq_push(REG_IRQ_ENABLE, 1'b1, 32'h3);
      irq_enable = 32'h3;
    end
    aq_push(REG_CTRL, 1'b1, ctrl);
    if (verbose) $display("%0.3f ns: start %s", $realtime, describe(seq));
    if (then_coll >= 0) aq_push(REG_COLL_ID, 1'b1, then_coll);
    if (abort_gap >= 0) begin
      for (int i = 0; i < abort_gap; i++) aq_push(REG_ID, 1'b0, '0);
      aq_push(REG_CTRL, 1'b1, 32'h2);
    end
    started = seq + 1;
    hi_seq = seq;
    hi_count = 0;
    hi_open = 1'b1;
    ahb_go(now);
  endtask

  function automatic void retire(int seq);
    int slot = seq % SLOTS;
    d_stop[slot] = 1'b1;
    d_retired[slot] = 1'b1;
    if (hi_seq == seq) hi_open = 1'b0;
    if (ho_seq == seq) ho_open = 1'b0;
  endfunction

  // hresetn alone: the core drops the collective once the reset has crossed,
  // which is before its release
  function automatic void soft_abandon(int seq);
    retire(seq);
    tx_late_seq = seq;
    tx_late_until_ps = now_ps() + 40000;
  endfunction

  // A core or network reset: whatever is in flight is dropped by both sides
  function automatic void hard_abandon();
    // only the last few: older slots may already hold armed collectives
    for (int seq = started - 1; seq >= 0 && seq >= started - 4; seq--) begin
      d_stop[seq % SLOTS] = 1'b1;
      d_retired[seq % SLOTS] = 1'b1;
    end
    hi_open = 1'b0;
    ho_open = 1'b0;
    tx_in_message = 1'b0;
    tx_late = 1'b0;
    tx_late_seq = -1;
    tx_seq = started;
    tx_round = 0;
    tx_stalled = 1'b0;
    ho_stalled = 1'b0;
    if (rx_keep_stale && rx_state == 2 && rx_msg_index > 0) begin
      rx_stale = 1'b1;
      rx_stale_seq = rx_msg_seq;
      rx_stale_round = rx_msg_round;
      rx_stale_index = rx_msg_index;
      rx_stale_beats = rx_msg_beats;
      rx_stale_for = started;
      rx_stale_taken = 0;
    end
    rx_drop = 1'b1;
    rx_skip = started;
  endfunction

  bit never_started = 1'b0;

  // A STATUS read against the port events around it. PHASE and ROUND may
  // lag the core by 16 hclk cycles, but never run ahead of it; the START
  // itself shows at once.
  function automatic void check_progress(int seq, logic [31:0] status, longint read_ps);
    int slot = seq % SLOTS;
    longint settled_ps = read_ps - 18 * 2 * hclk_half_ps;
    int shown = (status[3:2] == 2) ? 32 + status[7:4] : 16 * status[3:2];
    int least = 16;
    int most = 48;
    for (int k = 0; k < d_rounds[slot]; k++)
      if (d_tx_header_ps[slot][k] >= 0 && d_tx_header_ps[slot][k] <= settled_ps) least = 32 + k;
    if (d_egress_seen_ps[slot] >= 0 && d_egress_seen_ps[slot] <= settled_ps) least = 48;
    if (d_ingress_end_ps[slot] < 0 || d_ingress_end_ps[slot] >= read_ps) begin
      most = 16;
    end else begin
      for (int k = d_rounds[slot] - 1; k >= 0; k--)
        if (d_rx_last_ps[slot][k] < 0 || d_rx_last_ps[slot][k] >= read_ps) most = 32 + k;
    end
    if (shown < least || shown > most)
      fail($sformatf("STATUS %h: PHASE %0d ROUND %0d, the ports place the core between %0d/%0d and %0d/%0d, %s",
                     status, status[3:2], status[7:4], least / 16, least % 16, most / 16, most % 16,
                     describe(seq)));
  endfunction

  task automatic status_poll(int seq, output logic [31:0] status);
    int slot = seq % SLOTS;
    int reads = 0;
    bit seen_busy = 1'b0;
    int last_phase = 0;
    int last_round = 0;
    longint limit = now_ps() + 64'd15_000_000;
    never_started = 1'b0;
    forever begin
      ahb_read(REG_STATUS, status);
      reads++;
      if (status[0]) begin
        seen_busy = 1'b1;
        if (!d_stop[slot]) begin
          if (status[1]) fail($sformatf("STATUS %h: DONE set while BUSY, %s", status, describe(seq)));
          if (status[15:8] != 0) fail($sformatf("STATUS %h: ERROR set while BUSY, %s", status, describe(seq)));
          if (status[3:2] == 0) fail($sformatf("STATUS %h: PHASE idle while BUSY, %s", status, describe(seq)));
          if (status[3:2] < last_phase)
            fail($sformatf("STATUS %h: PHASE went back from %0d, %s", status, last_phase, describe(seq)));
          if (status[3:2] == 2 && status[7:4] >= d_rounds[slot])
            fail($sformatf("STATUS %h: ROUND beyond the last round, %s", status, describe(seq)));
          if (status[3:2] == 2 && last_phase == 2 && status[7:4] < last_round)
            fail($sformatf("STATUS %h: ROUND went back from %0d, %s", status, last_round, describe(seq)));
          check_progress(seq, status, aq_done_ps[0]);
          last_phase = status[3:2];
          last_round = status[7:4];
        end
      end else begin
        if (seen_busy || d_out_done[slot] || d_stop[slot]) break;
        fail($sformatf("STATUS %h: BUSY not set by the START of %s", status, describe(seq)));
        never_started = 1'b1;
        break;
      end
      if (now_ps() > limit) begin
        fail($sformatf("STATUS %h: %s did not end (tx round %0d, rx round %0d, host_in %0d, host_out %0d)",
                       status, describe(seq), tx_round, rx_round, hi_count, ho_count));
        break;
      end
    end
  endtask

  // Reads IRQ_STATUS, checks ahb_irq against it and clears it
  task automatic irq_check_clear(output logic [31:0] irq_status);
    aq_push(REG_IRQ_STATUS, 1'b0, '0);
    aq_push(REG_IRQ_STATUS, 1'b1, 32'h3);
    aq_push(REG_STATUS, 1'b0, '0);
    aq_push(REG_IRQ_STATUS, 1'b0, '0);
    ahb_go(1'b0);
    irq_status = aq_rdata[0];
    if (aq_irq[0] != |(irq_status[1:0] & irq_enable[1:0]))
      fail($sformatf("ahb_irq=%0d with IRQ_STATUS %h and IRQ_ENABLE %h", aq_irq[0], irq_status, irq_enable));
    if (aq_rdata[3][1:0] != 0) fail($sformatf("IRQ_STATUS %h after a write-one-to-clear", aq_rdata[3]));
    if (aq_irq[3]) fail("ahb_irq still high after IRQ_STATUS was cleared");
  endtask

  task automatic finish_good(int seq, output logic [31:0] irq_status);
    logic [31:0] status;
    longint limit;
    int slot = seq % SLOTS;
    status_poll(seq, status);
    if (never_started) begin
      // The ports may still run it. Follow it for a while, else drop it on the
      // bench side too, so the following collectives still line up.
      limit = now_ps() + 64'd5_000_000;
      while (!d_out_done[slot] && now_ps() < limit) @(posedge hclk);
      if (!d_out_done[slot]) begin
        retire(seq);
        irq_check_clear(irq_status);
        return;
      end
      $display("note: %s ran at the ports although STATUS never showed it BUSY", describe(seq));
      repeat (4) ahb_read(REG_STATUS, status);
    end
    if (status[0] || !status[1] || status[15:8] != 0 || status[3:2] != 0)
      fail($sformatf("STATUS %h at the end of %s, expected DONE", status, describe(seq)));
    if (!d_out_done[slot])
      fail($sformatf("BUSY cleared after %0d of %0d host_out words of %s", ho_count, d_words[slot], describe(seq)));
    irq_check_clear(irq_status);
    if (!irq_status[0]) fail($sformatf("IRQ_STATUS %h after %s, expected DONE", irq_status, describe(seq)));
  endtask

  task automatic run_good(int peers, int rank, int bytes);
    int seq;
    logic [31:0] irq_status;
    seq = arm(peers, rank, bytes, fresh_coll());
    start(seq, 1'b0, 1'b1);
    finish_good(seq, irq_status);
  endtask

  // Waits until both network sides are past collective seq
  task automatic wait_network_past(int seq);
    longint limit = now_ps() + 64'd20_000_000;
    while (tx_seq <= seq || rx_seq <= seq || rx_state == 2 || (tx_in_message && tx_seq <= seq)) begin
      @(posedge hclk);
      if (now_ps() > limit) begin
        if (tx_seq <= seq)
          fail($sformatf("net_tx of %s stopped at round %0d beat %0d of %0d", describe(seq), tx_round,
                         tx_beat, tx_beats));
        if (rx_seq <= seq || rx_state == 2)
          fail($sformatf("net_rx of %s stopped at round %0d beat %0d of %0d", describe(seq), rx_msg_round,
                         rx_msg_index, rx_msg_beats));
        break;
      end
    end
  endtask

  // An error or abort: STATUS, interrupt, whole messages on the network
  task automatic confirm_stop(int seq, int code, bit may_finish);
    logic [31:0] status;
    logic [31:0] irq_status;
    int slot = seq % SLOTS;
    d_stop[slot] = 1'b1;
    status_poll(seq, status);
    if (may_finish && d_out_done[slot] && status[1] && status[15:8] == 0) begin
      $display("note: %s finished before the stop took effect", describe(seq));
    end else begin
      if (status[0] || status[1] || status[15:8] != code || status[3:2] != 0)
        fail($sformatf("STATUS %h after the stop of %s, expected ERROR=%0d", status, describe(seq), code));
      // a collective that never stopped is aborted, so that the next START is taken
      if (status[0]) begin
        ahb_write(REG_CTRL, 32'h2);
        repeat (40) @(posedge hclk);
      end
    end
    retire(seq);
    wait_network_past(seq);
    irq_check_clear(irq_status);
    if (!irq_status[1] && !(may_finish && status[1]))
      fail($sformatf("IRQ_STATUS %h after the stop of %s, expected ERROR", irq_status, describe(seq)));
  endtask

  task automatic wait_quiet();
    longint limit = now_ps() + 64'd20_000_000;
    while (tx_seq < started || rx_seq < started || tx_in_message || rx_state == 2) begin
      @(posedge hclk);
      if (now_ps() > limit) begin
        fail($sformatf("network still busy at the end: tx %s round %0d, rx %s round %0d", describe(tx_seq),
                       tx_round, describe(rx_seq), rx_round));
        break;
      end
    end
    repeat (40) @(posedge hclk);
  endtask

  // ------------------------------------------------------------------
  // Reset timing

  function automatic bit clear_of_edges(longint t);
    longint halves[3];
    longint r;
    halves[0] = core_half_ps;
    halves[1] = net_half_ps;
    halves[2] = hclk_half_ps;
    for (int i = 0; i < 3; i++) begin
      r = t % halves[i];
      if (r < EDGE_CLEARANCE_PS || halves[i] - r < EDGE_CLEARANCE_PS) return 1'b0;
    end
    return 1'b1;
  endfunction

  // First instant at or after t where both edges of a pulse of length
  // width avoid every clock edge, so no check meets a reset edge and a
  // clock edge in one time step
  function automatic longint clear_instant(longint t, longint width);
    while (!(clear_of_edges(t) && clear_of_edges(t + width))) t++;
    return t;
  endfunction

  task automatic wait_until_ps(longint t);
    longint now = now_ps();
    if (t > now) #((t - now) / 1000.0);
  endtask

  task automatic drive_resets(int which, logic level);
    if (verbose) $display("%0.3f ns: resets %0d %s", $realtime, which, level ? "released" : "asserted");
    if ((which & RESET_CORE) != 0) rst_core_n = level;
    if ((which & RESET_NET) != 0) rst_net_n = level;
    if ((which & RESET_AHB) != 0) hresetn = level;
  endtask

  // Returns advance_ps before the release at release_ps and lets a side thread
  // release the resets, so that the caller can hold a transfer on the bus
  // across the release. With 11 ps in hand a transfer driven at once
  // reaches the block 1 ps before the release, and its first hclk edge is
  // the first one after the release.
  task automatic release_with_transfer(int which, longint release_ps, longint advance_ps = 11);
    wait_until_ps(release_ps - advance_ps);
    fork
      begin
        wait_until_ps(release_ps);
        drive_resets(which, 1'b1);
      end
    join_none
  endtask

  // Both network ports at least beats into round 0 of collective seq
  task automatic wait_mid_message(int seq, int beats);
    wait ((tx_seq == seq && tx_round == 0 && tx_in_message && tx_beat >= beats)
          && (rx_state == 2 && rx_msg_seq == seq && rx_msg_round == 0 && rx_msg_index >= beats));
  endtask

  // A fast-domain reset alone at its minimum length, with START of the
  // recovery on the first hclk edge after the release and host words at once
  task automatic pulse_and_recover(int which, int recovery);
    longint t0 = clear_instant(now_ps() + 1, MIN_RESET_PS);
    wait_until_ps(t0);
    drive_resets(which, 1'b0);
    hard_abandon();
    release_with_transfer(which, t0 + MIN_RESET_PS);
    start(recovery, 1'b1, 1'b0);
  endtask

  task automatic wait_for_fault(int seq);
    longint limit = now_ps() + 64'd20_000_000;
    while (!d_stop[seq % SLOTS] && now_ps() < limit) @(posedge hclk);
    if (!d_stop[seq % SLOTS]) fail($sformatf("the injected fault of %s was never taken", describe(seq)));
  endtask

  // finish_good, and where the block stopped the collective instead, drop
  // it on the bench side too so that later collectives still line up
  task automatic finish_settled(int seq, output logic [31:0] irq_status);
    int slot = seq % SLOTS;
    finish_good(seq, irq_status);
    if (!d_out_done[slot]) begin
      d_stop[slot] = 1'b1;
      ahb_write(REG_CTRL, 32'h2);
      retire(seq);
      wait_network_past(seq);
    end
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic check_id(bit now);
    logic [31:0] id;
    aq_push(REG_ID, 1'b0, '0);
    ahb_go(now);
    id = aq_rdata[0];
    if (id != ID_VALUE) fail($sformatf("ID %h, expected %h", id, ID_VALUE));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] addr[12];
    logic [31:0] reset_value[12];
    logic [31:0] written[12];
    addr = '{REG_ID, REG_CTRL, REG_PEERS, REG_RANK, REG_BLOCK_BYTES, REG_COLL_ID, REG_STATUS,
             REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_TURNAROUND, 12'h028, 12'hFFC};
    reset_value = '{ID_VALUE, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    written = '{ID_VALUE, 0, 32'h7FF, 32'h3FF, 32'h3FFF, 32'hFFFF, 0, 0, 32'h3, 0, 0, 0};

    // reset values
    for (int i = 0; i < 12; i++) aq_push(addr[i], 1'b0, '0);
    ahb_go(1'b0);
    for (int i = 0; i < 12; i++) begin
      value = aq_rdata[i];
      if (addr[i] == REG_STATUS) value[7:4] = 0;
      if (value != reset_value[i])
        fail($sformatf("register %03h reads %h after reset, expected %h", addr[i], aq_rdata[i], reset_value[i]));
    end

    // all ones written everywhere but CTRL
    for (int i = 0; i < 12; i++) if (addr[i] != REG_CTRL) aq_push(addr[i], 1'b1, 32'hFFFF_FFFF);
    for (int i = 0; i < 12; i++) aq_push(addr[i], 1'b0, '0);
    ahb_go(1'b0);
    for (int i = 0; i < 12; i++) begin
      value = aq_rdata[11 + i];
      if (addr[i] == REG_STATUS) value[7:4] = 0;
      if (value != written[i])
        fail($sformatf("register %03h reads %h after writing ones, expected %h", addr[i], aq_rdata[11 + i],
                       written[i]));
    end
    if (aq_irq[22]) fail("ahb_irq high with IRQ_STATUS clear");
    irq_enable = 32'h3;

    // byte write, deselected write, idle transfer
    aq_push(REG_PEERS, 1'b1, 32'h0000_0123);
    aq_size[aq_count - 1] = 3'd0;
    aq_push(REG_PEERS, 1'b0, '0);
    aq_push(REG_PEERS, 1'b1, 32'h0000_0055);
    aq_sel[aq_count - 1] = 1'b0;
    aq_push(REG_PEERS, 1'b1, 32'h0000_0066);
    aq_trans[aq_count - 1] = 2'b00;
    aq_push(REG_PEERS, 1'b0, '0);
    ahb_go(1'b0);
    if (aq_rdata[1] != 32'h123) fail($sformatf("PEERS reads %h after a byte write of 123", aq_rdata[1]));
    if (aq_rdata[4] != 32'h123) fail($sformatf("PEERS reads %h after a deselected or idle write", aq_rdata[4]));

    for (int i = 2; i < 6; i++) aq_push(addr[i], 1'b1, '0);
    ahb_go(1'b0);
  endtask

  task automatic test_workload();
    int sizes[5] = '{16, 32, 64, 48, 80};
    int bytes;
    int peers;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 5; i++) begin
        bytes = sizes[i];
        // messages of 16 beats for the full-rate sizes, 10 to 15 for the rest
        peers = (bytes == 16) ? 64 : (bytes == 32) ? 32 : (bytes == 64) ? 16 : 960 / bytes;
        run_good(peers, urange(0, peers - 1), bytes);
      end
    end

    // kept runs of many rows, which the read scheduler must interleave with the sends
    run_good(1024, urange(0, 1023), 16);
    wait_quiet();
    if (rate_full_count == 0 || rate_other_count == 0) begin
      $display("BENCH FAIL egress rate figure cannot be computed (%0d full, %0d other messages measured)",
               rate_full_count, rate_other_count);
      failures++;
    end else begin
      $display("FIGURE egress_rate_full %0.4f", rate_full);
      $display("FIGURE egress_rate_other %0.4f", rate_other);
      check_rates();
    end
  endtask

  // Network egress rate over messages of at least 8 beats
  function automatic void check_rates();
    if (rate_full_count > 0 && rate_full < 1.0)
      fail($sformatf("net_tx rate %0.4f words per cycle for 16, 32 or 64 B blocks, expected 1", rate_full));
    if (rate_other_count > 0 && rate_other < 0.75)
      fail($sformatf("net_tx rate %0.4f words per cycle for other block sizes, expected at least 0.75", rate_other));
  endfunction

  task automatic test_random();
    int count;
    int peers;
    int bytes;
    int most;
    int seq;
    int levels[4] = '{0, 10, 30, 60};
    logic [31:0] irq_status;
    logic [31:0] value;
    if (!$value$plusargs("count=%d", count)) count = 10;
    for (int n = 0; n < count; n++) begin
      case (urange(0, 9))
        0, 1, 2, 3, 4, 5: peers = urange(2, 33);
        6, 7, 8:          peers = urange(34, 128);
        default:          peers = urange(129, 1024);
      endcase
      most = ((peers > 512 ? 8192 : 4096) / peers) / GRANULE;
      if (most > 64 / GRANULE) most = 64 / GRANULE;
      if (most < 1) most = 1;
      bytes = GRANULE * urange(1, most);
      stall_host_in = levels[urange(0, 3)];
      stall_host_out = levels[urange(0, 3)];
      stall_tx = levels[urange(0, 3)];
      stall_rx = levels[urange(0, 3)];
      if (n == 0) begin
        // egress nearly stopped while arrivals come at full rate
        peers = 64;
        bytes = 64;
        stall_tx = 92;
        stall_rx = 0;
      end
      seq = arm(peers, urange(0, peers - 1), bytes, fresh_coll());
      start(seq, 1'b0, 1'b1);
      if (chance(40)) begin
        // descriptor rewritten while BUSY: the running collective keeps its copy
        aq_push(REG_PEERS, 1'b1, 32'd5);
        aq_push(REG_RANK, 1'b1, 32'd1);
        aq_push(REG_BLOCK_BYTES, 1'b1, 32'd24);
        aq_push(REG_COLL_ID, 1'b1, 32'hBEEF);
        aq_push(REG_PEERS, 1'b0, '0);
        aq_push(REG_COLL_ID, 1'b0, '0);
        ahb_go(1'b0);
        if (aq_rdata[4] != 5 || aq_rdata[5] != 32'hBEEF)
          fail($sformatf("descriptor written while BUSY reads PEERS %h COLL_ID %h", aq_rdata[4], aq_rdata[5]));
      end
      finish_good(seq, irq_status);
    end
    stall_host_in = 0;
    stall_host_out = 0;
    stall_tx = 0;
    stall_rx = 0;
    wait_quiet();
  endtask

  task automatic test_shapes();
    run_good(2, 0, 16);
    run_good(2, 1, 16);
    run_good(2, 0, 48);
    run_good(2, 1, 48);
    for (int rank = 0; rank < 3; rank++) run_good(3, rank, 48);
    run_good(5, 3, 16);
    run_good(5, 0, 80);
    run_good(4, 1, 16);
    run_good(7, 6, 16);

    // every P up to 40 with an odd granule count, so that the start, wrap and
    // lone slots of the ingress stream meet many ranks
    for (int peers = 2; peers <= 40; peers++)
      run_good(peers, (peers * 5 + 3) % peers, GRANULE * (1 + 2 * (peers % 3)));

    // every block size up to 64 B, and every rank of one odd group
    for (int bytes = GRANULE; bytes <= 64; bytes += GRANULE) run_good(5, (bytes / GRANULE) % 5, bytes);
    for (int rank = 0; rank < 9; rank++) run_good(9, rank, 64 - GRANULE);

    // every rank of four at every block size up to 128 B, for the carries
    // of the rank and block products
    for (int rank = 0; rank < 4; rank++)
      for (int bytes = GRANULE; bytes <= 128; bytes += GRANULE) run_good(4, rank, bytes);
    wait_quiet();
  endtask

  // Random shapes that put the rank and index wrap-around of the modulo-P
  // arithmetic at many places: peer counts near powers of two, ranks at
  // either end, and block sizes up to the staging limit
  task automatic test_wrap();
    int count;
    int peers;
    int rank;
    int most;
    int bytes;
    int m;
    int fixed_peers[5] = '{47, 46, 63, 129, 126};
    int fixed_rank[5] = '{46, 45, 61, 124, 124};
    int fixed_bytes[5] = '{240, 240, 96, 80, 80};
    if (!$value$plusargs("count=%d", count)) count = 150;

    // high ranks with many granules per block, where R x n comes close to T
    for (int i = 0; i < 5; i++) run_good(fixed_peers[i], fixed_rank[i], fixed_bytes[i]);

    for (int n = 0; n < count; n++) begin
      case (urange(0, 9))
        0, 1, 2, 3: peers = urange(2, 48);
        4, 5: begin
          m = urange(2, 10);
          peers = (1 << m) + urange(-2, 2);
          if (peers > 1024) peers = 1024;
        end
        6: peers = urange(49, 1024);
        default: peers = urange(2, 12);
      endcase
      case (urange(0, 5))
        0: rank = 0;
        1: rank = peers - 1;
        2: rank = peers - 2;
        3: rank = peers / 2;
        default: rank = urange(0, peers - 1);
      endcase
      most = 16384 / peers / GRANULE;
      case (urange(0, 4))
        0: bytes = GRANULE;
        1: bytes = GRANULE * most;
        2: bytes = GRANULE * urange(1, most);
        default: bytes = GRANULE * urange(1, most < 6 ? most : 6);
      endcase
      run_good(peers, rank, bytes);
    end
    wait_quiet();
  endtask

  task automatic test_large();
    run_good(1024, 777, 16);
    run_good(256, 100, 64);
    run_good(2, 1, 8192);
    // large ranks and peer counts for the modulo-P arithmetic
    run_good(1000, 999, 16);
    run_good(1023, 511, 16);
    run_good(641, 640, 16);
    run_good(517, 258, 16);
    run_good(900, 1, 16);
    run_good(1024, 1023, 16);
    run_good(768, 767, 16);
    wait_quiet();
    check_rates();
  endtask

  task automatic test_errors();
    int seq;
    int next;
    int code;
    int peers;
    int rank;
    int bytes;
    logic [31:0] status;
    logic [31:0] irq_status;
    int bad_peers[9];
    int bad_rank[9];
    int bad_bytes[9];
    int unaligned = GRANULE / 2 + GRANULE;

    test_registers();

    // The power-up reset also starts the net_rx discard, so data beats at
    // the head of the NIC's queue ahead of the first collective are dropped.
    seq = arm(8, 3, 32, fresh_coll());
    rx_stale = 1'b1;
    rx_stale_seq = seq;
    rx_stale_round = 0;
    rx_stale_index = 1;
    rx_stale_beats = round_beats(seq % SLOTS, 0) + 1;
    rx_stale_for = seq;
    rx_stale_taken = 0;
    start(seq, 1'b0, 1'b1);
    finish_settled(seq, irq_status);
    if (rx_stale || rx_stale_taken != rx_stale_beats - 1)
      fail($sformatf("%0d of the %0d data beats offered ahead of the first collective were taken", rx_stale_taken,
                     rx_stale_beats - 1));
    rx_stale = 1'b0;

    // descriptor checks
    bad_peers = '{0, 1, 1025, 2047, 4, 4, 4, 4, 1024};
    bad_rank = '{0, 0, 0, 0, 4, 1023, 1, 1, 0};
    bad_bytes = '{16, 16, 16, 16, 16, 16, 0, unaligned, 32};
    for (int i = 0; i < 9; i++) begin
      aq_push(REG_PEERS, 1'b1, bad_peers[i]);
      aq_push(REG_RANK, 1'b1, bad_rank[i]);
      aq_push(REG_BLOCK_BYTES, 1'b1, bad_bytes[i]);
      aq_push(REG_COLL_ID, 1'b1, fresh_coll());
      aq_push(REG_CTRL, 1'b1, 32'h1);
      for (int r = 0; r < 6; r++) aq_push(REG_STATUS, 1'b0, '0);
      ahb_go(1'b0);
      status = aq_rdata[10];
      for (int r = 5; r < 11; r++)
        if (aq_rdata[r][0]) fail($sformatf("STATUS %h: BUSY after START with P=%0d R=%0d B=%0d", aq_rdata[r],
                                           bad_peers[i], bad_rank[i], bad_bytes[i]));
      if (status[15:8] != ERR_BAD_DESCRIPTOR)
        fail($sformatf("STATUS %h after START with P=%0d R=%0d B=%0d, expected ERROR=1", status, bad_peers[i],
                       bad_rank[i], bad_bytes[i]));
      repeat (10) @(posedge hclk);
      irq_check_clear(irq_status);
      if (!irq_status[1]) fail($sformatf("IRQ_STATUS %h after a refused descriptor", irq_status));
      run_good(i % 2 == 0 ? 2 : 3, 1, i % 2 == 0 ? 16 : 48);
    end
    // largest accepted size
    run_good(2, 0, 8192);

    // protocol errors on net_rx
    for (int fault = FAULT_DEST; fault <= FAULT_HEADER_LAST; fault++) begin
      peers = (fault % 2 == 0) ? 4 : 6;
      rank = urange(0, peers - 1);
      bytes = 32;
      seq = arm(peers, rank, bytes, fresh_coll());
      d_fault[seq % SLOTS] = fault;
      d_fault_round[seq % SLOTS] = urange(0, ceil_log2(peers) - 1);
      d_fault_beat[seq % SLOTS] = urange(1, round_beats(seq % SLOTS, d_fault_round[seq % SLOTS]));
      code = (fault >= FAULT_SHORT) ? ERR_BAD_LENGTH : ERR_BAD_HEADER;
      stall_rx = (fault % 3 == 0) ? 30 : 0;
      start(seq, 1'b0, 1'b1);
      wait (d_stop[seq % SLOTS]);
      confirm_stop(seq, code, 1'b0);
      stall_rx = 0;
      run_good(peers, rank, bytes);
    end

    // a lone data beat with last where the header of a one-beat message is due
    for (int k = 0; k < 2; k++) begin
      seq = arm(k == 0 ? 2 : 3, 1, 16, fresh_coll());
      d_fault[seq % SLOTS] = FAULT_DATA_FIRST;
      d_fault_round[seq % SLOTS] = k;
      start(seq, 1'b0, 1'b1);
      wait (d_stop[seq % SLOTS]);
      confirm_stop(seq, ERR_BAD_LENGTH, 1'b0);
    end
    run_good(3, 2, 16);

    // ABORT in each phase; the rounds case writes START and ABORT together
    for (int phase = 1; phase <= 3; phase++) begin
      stall_host_in = (phase == 1) ? 50 : 0;
      stall_host_out = (phase == 3) ? 50 : 0;
      stall_tx = (phase == 2) ? 20 : 0;
      seq = arm(16, urange(0, 15), 64, fresh_coll());
      start(seq, 1'b0, 1'b1);
      if (phase == 1) wait (hi_count >= 3 || d_words[seq % SLOTS] == hi_count);
      if (phase == 2) wait (tx_seq > seq || (tx_seq == seq && tx_round >= 1));
      if (phase == 3) wait (d_out_done[seq % SLOTS] || (ho_seq == seq && ho_open && ho_count >= 3));
      d_stop[seq % SLOTS] = 1'b1;
      ahb_write(REG_CTRL, phase == 2 ? 32'h3 : 32'h2);
      confirm_stop(seq, ERR_ABORTED, phase == 3);
      stall_host_in = 0;
      stall_host_out = 0;
      stall_tx = 0;
      run_good(5, 2, 48);
    end

    // ABORT in the first cycles after START, while the descriptor products are formed
    for (int gap = 0; gap < 8; gap++) begin
      peers = urange(3, 40);
      seq = arm(peers, urange(0, peers - 1), GRANULE * urange(1, 4), fresh_coll());
      d_stop[seq % SLOTS] = 1'b1;
      start(seq, 1'b0, 1'b1, 32'h1, -1, gap);
      confirm_stop(seq, ERR_ABORTED, 1'b0);
      run_good(peers, urange(0, peers - 1), GRANULE * urange(1, 4));
    end

    // ABORT while idle is ignored
    ahb_write(REG_CTRL, 32'h2);
    repeat (8) @(posedge hclk);
    ahb_read(REG_STATUS, status);
    if (status[0] || !status[1] || status[15:8] != 0)
      fail($sformatf("STATUS %h after ABORT while idle, expected DONE unchanged", status));
    irq_check_clear(irq_status);
    if (irq_status[1]) fail($sformatf("IRQ_STATUS %h after ABORT while idle", irq_status));

    // START and ABORT together while idle start a collective
    seq = arm(4, 3, 16, fresh_coll());
    start(seq, 1'b0, 1'b1, 32'h3);
    finish_good(seq, irq_status);

    // START while BUSY is ignored
    seq = arm(6, 4, 32, fresh_coll());
    start(seq, 1'b0, 1'b1);
    wait (rx_seq > seq || (rx_seq == seq && rx_round >= 1));
    ahb_write(REG_CTRL, 32'h1);
    finish_good(seq, irq_status);

    // ABORT about 100 beats into 256-beat messages both ways: the net_tx
    // message is completed with zero data beats and the net_rx message is
    // drained, each up to its last beat. Then a second header inside a long
    // message, and a data beat where round 0's header is due in a collective
    // with no reset before it.
    seq = arm(1024, urange(0, 1023), 16, fresh_coll());
    start(seq, 1'b0, 1'b1);
    wait_mid_message(seq, 100);
    d_stop[seq % SLOTS] = 1'b1;
    if (verbose) $display("%0.3f ns: abort %s", $realtime, describe(seq));
    ahb_write(REG_CTRL, 32'h2);
    confirm_stop(seq, ERR_ABORTED, 1'b0);
    for (int fault = FAULT_HEADER_MID; fault <= FAULT_DATA_FIRST; fault++) begin
      seq = arm(fault == FAULT_HEADER_MID ? 1024 : 8, 5, 16, fresh_coll());
      d_fault[seq % SLOTS] = fault;
      d_fault_round[seq % SLOTS] = 0;
      d_fault_beat[seq % SLOTS] = 100;
      start(seq, 1'b0, 1'b1);
      wait (d_stop[seq % SLOTS]);
      confirm_stop(seq, ERR_BAD_LENGTH, 1'b0);
    end

    // ABORT with a NIC that is slow to finish the cut net_rx message, so the
    // drain overlaps the next collective. Its window opens during the drain
    // and stays open for its own message after the drained last beat.
    seq = arm(1024, urange(0, 1023), 16, fresh_coll());
    start(seq, 1'b0, 1'b1);
    wait_mid_message(seq, 100);
    stall_rx = 97;
    d_stop[seq % SLOTS] = 1'b1;
    ahb_write(REG_CTRL, 32'h2);
    status_poll(seq, status);
    if (status[0] || status[15:8] != ERR_ABORTED)
      fail($sformatf("STATUS %h after the stop of %s, expected ERROR=4", status, describe(seq)));
    irq_check_clear(irq_status);
    retire(seq);
    next = arm(8, urange(0, 7), 32, fresh_coll());
    start(next, 1'b0, 1'b1);
    wait ((net_rx_expect === 1'b1 && {net_rx_coll_id, net_rx_round} == {d_coll[next % SLOTS][15:0], 4'd0})
          || rx_state != 2);
    if (rx_state != 2) fail("bench: the drain ended before the next window opened");
    repeat (200) @(posedge clk_net);
    stall_rx = 0;
    finish_settled(next, irq_status);
    run_good(1024, urange(0, 1023), 16);
    wait_quiet();
  endtask

  task automatic test_early();
    int seq;
    int next;
    logic [31:0] irq_status;
    int shapes[4][2] = '{'{2, 16}, '{2, 48}, '{4, 16}, '{3, 48}};
    early_offer = 1'b1;
    seq = arm(2, 1, 16, fresh_coll());
    start(seq, 1'b0, 1'b1);
    for (int i = 0; i < 8; i++) begin
      next = arm(shapes[i % 4][0], urange(0, shapes[i % 4][0] - 1), shapes[i % 4][1], fresh_coll());
      finish_good(seq, irq_status);
      start(next, 1'b0, 1'b1);
      seq = next;
    end
    early_offer = 1'b0;
    finish_good(seq, irq_status);
    wait_quiet();
    if (early_taken < 8 || early_longest < 10)
      fail($sformatf("early offers not exercised: %0d taken, longest wait %0d cycles", early_taken, early_longest));
  endtask

  task automatic measure_turnaround(int peers, int bytes, inout int worst, input int rank = -1);
    int seq;
    logic [31:0] irq_status;
    logic [31:0] turnaround;
    seq = arm(peers, rank < 0 ? urange(0, peers - 1) : rank, bytes, fresh_coll());
    start(seq, 1'b0, 1'b1);
    ahb_read(REG_TURNAROUND, turnaround);
    if (turnaround != 0 && !(rx_seq > seq || rx_round > 0))
      fail($sformatf("TURNAROUND %h right after START of %s, expected 0", turnaround, describe(seq)));
    finish_good(seq, irq_status);
    ahb_read(REG_TURNAROUND, turnaround);
    $display("turnaround %0d cycles, %s, %0s", turnaround, describe(seq),
             rx_after_tx ? "arrivals after the send" : "arrivals waiting");
    if (turnaround[31:8] != 0 || turnaround == 0 || turnaround > 7)
      fail($sformatf("TURNAROUND %h for %s, the bound is 7", turnaround, describe(seq)));
    if (turnaround > worst) worst = turnaround;
  endtask

  task automatic test_turnaround();
    int seq;
    int worst = 0;
    int peers;
    int rank;
    int bytes;
    int peer_list[3] = '{4, 5, 6};
    int byte_list[2] = '{16, 48};
    int odd_peers[8] = '{768, 3, 5, 6, 7, 12, 100, 1000};
    int odd_bytes[4] = '{16, 32, 64, 48};
    // up to 341 granules per block
    int wide_peers[17] = '{64, 120, 81, 66, 32, 16, 8, 5, 3, 100, 127, 33, 17, 9, 45, 255, 200};
    int wide_bytes[17] = '{128, 128, 192, 240, 512, 1024, 2048, 3264, 5456, 160, 128, 496, 960, 1808, 352, 64, 80};
    logic [31:0] irq_status;
    logic [31:0] turnaround;

    // one shape from the command line, peer messages waiting at the NIC
    if ($value$plusargs("peers=%d", peers)) begin
      if (!$value$plusargs("bytes=%d", bytes)) bytes = GRANULE;
      if (!$value$plusargs("rank=%d", rank)) rank = -1;
      measure_turnaround(peers, bytes, worst, rank);
      wait_quiet();
      $display("FIGURE turnaround_cycles %0d", worst);
      return;
    end

    rx_after_tx = 1'b1;
    for (int p = 0; p < 3; p++)
      for (int b = 0; b < 2; b++)
        measure_turnaround(peer_list[p], byte_list[b], worst);

    // Peer counts that are not powers of two, with each arrival held until
    // the round's send is out and with the peer's message already waiting in
    // the NIC. At P = 768 with 16 B blocks, round 8 sends 256 blocks and
    // keeps 512.
    for (int held = 0; held < 2; held++) begin
      rx_after_tx = held == 1;
      for (int p = 0; p < 8; p++)
        for (int b = 0; b < 4; b++)
          if (odd_peers[p] * odd_bytes[b] <= 16384) measure_turnaround(odd_peers[p], odd_bytes[b], worst);
    end
    rx_after_tx = 1'b1;

    // one round: no change of round to measure
    seq = arm(2, 1, 32, fresh_coll());
    start(seq, 1'b0, 1'b1);
    finish_good(seq, irq_status);
    ahb_read(REG_TURNAROUND, turnaround);
    if (turnaround != 0) fail($sformatf("TURNAROUND %h for %s, expected 0 with one round", turnaround, describe(seq)));

    // Many granules per block, with every peer message waiting at the NIC
    // and net_tx never stalled
    rx_after_tx = 1'b0;
    for (int i = 0; i < 17; i++) measure_turnaround(wide_peers[i], wide_bytes[i], worst);
    wait_quiet();
    $display("FIGURE turnaround_cycles %0d", worst);
  endtask

  // A NIC that holds net_tx_ready low for our round-k message, header
  // included, until the peer's round-k message has been taken to its last
  // beat. Every peer message waits at the NIC from the start and goes at one
  // beat per cycle as soon as net_rx_expect shows its pair.
  task automatic test_tx_after_rx();
    int seq;
    int slot;
    int peers;
    int rank;
    int bytes;
    int rounds = 0;
    logic [31:0] irq_status;
    int shape_peers[$] = '{1024, 1023, 1000, 511, 341, 256, 255, 134, 127, 65, 33, 17, 9, 7, 5, 3, 2};
    int shape_rank[$] = '{1021, 1022, 999, 510, 340, 5, 254, 117, 126, 64, 32, 15, 8, 6, 4, 2, 1};
    int shape_bytes[$] = '{16, 16, 16, 32, 48, 48, 64, 112, 128, 240, 496, 960, 1808, 2336, 3264, 5456, 8192};
    watchdog_ns += 150000;

    // one shape from the command line
    if ($value$plusargs("peers=%d", peers)) begin
      if (!$value$plusargs("bytes=%d", bytes)) bytes = GRANULE;
      if (!$value$plusargs("rank=%d", rank)) rank = peers - 1;
      shape_peers = '{peers};
      shape_rank = '{rank};
      shape_bytes = '{bytes};
    end

    tx_after_rx = 1'b1;
    foreach (shape_peers[i]) begin
      seq = arm(shape_peers[i], shape_rank[i], shape_bytes[i], fresh_coll());
      slot = seq % SLOTS;
      start(seq, 1'b0, 1'b1);
      finish_good(seq, irq_status);
      for (int k = 0; k < d_rounds[slot]; k++) begin
        if (d_tx_header_ps[slot][k] >= 0 && d_tx_header_ps[slot][k] <= d_rx_last_ps[slot][k])
          fail($sformatf("bench: round %0d header of %s taken at %0d ps, before the peer's last beat at %0d ps", k,
                         describe(seq), d_tx_header_ps[slot][k], d_rx_last_ps[slot][k]));
        else if (d_tx_header_ps[slot][k] >= 0)
          rounds++;
      end
    end
    tx_after_rx = 1'b0;
    wait_quiet();
    $display("net_tx held until the peer's message was in: %0d rounds in %0d collectives", rounds, shape_peers.size());
  endtask

  // hresetn alone, 10 to 20 ns long, released at points spread over an hclk
  // period, on a bus whose default slave keeps HREADY high outside our data
  // phases. A write of PEERS or a read of ID has its address phase at the
  // last hclk rise before the release (rise 0), at the first or second rise
  // after it, or at the rise before hresetn falls (rise -1), so that the
  // fall cuts its data phase. A read of PEERS follows it. HREADYOUT rises
  // at the second rise after the release, so every one of these data phases
  // ends with OKAY at the third rise. A transfer taken at rise 1 or 2 is
  // done there. One presented in the reset (rise 0) or cut by it (rise -1)
  // is not done, so PEERS keeps its reset value and the ID read returns 0.
  task automatic test_ahb_release();
    longint period = 2 * hclk_half_ps;
    longint width;
    longint rise_ps;
    longint release_ps;
    longint assert_ps;
    longint address_ps;
    longint done_ps;
    logic [31:0] value;
    logic [31:0] peers_after;
    logic [31:0] id_expected;
    bit taken;
    string what;
    int cases = 0;
    watchdog_ns += 20000;
    bus_model = 1'b1;
    for (int offset = 0; offset < 8; offset++) begin
      for (int rise = -1; rise < 3; rise++) begin
        for (int write = 0; write < 2; write++) begin
          repeat (4) @(posedge hclk);

          // release inside the hclk period that begins at rise_ps
          width = urange(10000, 20000);
          rise_ps = ((now_ps() + 30000) / period) * period + hclk_half_ps;
          release_ps = rise_ps + 5 + (offset * (period - 30)) / 7 + urange(0, 9);
          assert_ps = clear_instant(release_ps - width, width);
          release_ps = assert_ps + width;

          // a fall that cuts a data phase stays 20 ps clear of the hclk
          // rises, where HREADY lags HREADYOUT
          while (rise < 0 && ((assert_ps - hclk_half_ps) % period < 20
                              || (assert_ps - hclk_half_ps) % period > period - 20)) begin
            width += (width > 15000) ? -50 : 50;
            assert_ps = clear_instant(release_ps - width, width);
            release_ps = assert_ps + width;
          end
          if (release_ps <= rise_ps || release_ps >= rise_ps + period)
            fail($sformatf("bench: hresetn release at %0d ps is outside the hclk period from %0d ps", release_ps,
                           rise_ps));
          if (rise < 0) address_ps = assert_ps - (assert_ps - hclk_half_ps) % period;
          else address_ps = rise_ps + rise * period;

          // one wait state at rise 1, none at rise 2, and the rest end where
          // HREADYOUT is first high
          taken = rise > 0;
          if (taken) done_ps = address_ps + (rise == 1 ? 2 : 1) * period;
          else done_ps = rise_ps + 3 * period;
          value = urange(1, 2047);
          what = $sformatf("%0s with its address phase at rise %0d, hresetn low %0d ps and released %0d ps after an hclk rise",
                           write ? "write of PEERS" : "read of ID", rise, width, release_ps - rise_ps);
          fork
            begin
              wait_until_ps(assert_ps);
              drive_resets(RESET_AHB, 1'b0);
              irq_enable = 0;
              wait_until_ps(release_ps);
              drive_resets(RESET_AHB, 1'b1);
            end
          join_none

          // driven after the rise ahead of its address phase
          wait_until_ps(address_ps - period - hclk_half_ps);
          if (write) aq_push(REG_PEERS, 1'b1, value);
          else aq_push(REG_ID, 1'b0, '0);
          aq_push(REG_PEERS, 1'b0, '0);
          ahb_go(1'b0);
          peers_after = (write && taken) ? value : 0;
          id_expected = taken ? ID_VALUE : 0;
          if (aq_done_ps[0] != done_ps || aq_resp[0] !== 1'b0)
            fail($sformatf("%s ended at %0d ps with HRESP %0d, expected OKAY at %0d ps", what, aq_done_ps[0], aq_resp[0],
                           done_ps));
          if (!write && aq_rdata[0] !== id_expected)
            fail($sformatf("%s returned %h, expected %h", what, aq_rdata[0], id_expected));
          if (aq_rdata[1] !== peers_after || aq_resp[1] !== 1'b0)
            fail($sformatf("PEERS read right after the %s returned %h with HRESP %0d, expected %h", what, aq_rdata[1],
                           aq_resp[1], peers_after));

          // read back later
          repeat (3) @(posedge hclk);
          aq_push(REG_PEERS, 1'b0, '0);
          aq_push(REG_ID, 1'b0, '0);
          ahb_go(1'b0);
          if (aq_rdata[0] !== peers_after || aq_rdata[1] !== ID_VALUE)
            fail($sformatf("PEERS %h and ID %h read later, after the %s, expected %h and %h", aq_rdata[0], aq_rdata[1],
                           what, peers_after, ID_VALUE));
          cases++;
        end
      end
    end
    bus_model = 1'b0;
    $display("AHB transfers across an hresetn release: %0d cases", cases);
  endtask

  // A fast-domain reset alone in the rounds of a collective, after which
  // nothing may start until the next START: STATUS keeps ERROR = 5 with BUSY
  // and PHASE at 0, and the port checkers see host_in_ready, net_tx_valid and
  // net_rx_expect stay low
  task automatic reset_then_idle(int which);
    int target;
    longint t0;
    logic [31:0] status;
    logic [31:0] irq_status;
    target = arm(16, urange(0, 15), 64, fresh_coll());
    start(target, 1'b0, 1'b1);
    wait (tx_seq == target && tx_round >= 1);
    t0 = clear_instant(now_ps() + 1, MIN_RESET_PS);
    wait_until_ps(t0);
    drive_resets(which, 1'b0);
    hard_abandon();
    wait_until_ps(t0 + MIN_RESET_PS);
    drive_resets(which, 1'b1);
    for (int i = 0; i < 24; i++) begin
      ahb_read(REG_STATUS, status);
      if (status[0] || status[1] || status[15:8] != ERR_RESET || status[3:2] != 0)
        fail($sformatf("STATUS %h %0d ns after a reset (%0d) of %s, %0d STARTs so far, expected ERROR=5 and idle",
                       status, (now_ps() - t0) / 1000, which, describe(target), started));
      repeat (16) @(posedge hclk);
    end
    irq_check_clear(irq_status);
    if (!irq_status[1]) fail($sformatf("IRQ_STATUS %h after a reset (%0d) of %s", irq_status, which, describe(target)));
  endtask

  // Resets alone in the middle of 256-beat messages both ways. The NIC
  // drops the rest of the cut net_rx message, or offers it ahead of the
  // next collective's first message, or offers it from the release on. The
  // block must take and drop those beats while net_rx_expect is high, up to
  // the first header, which is checked as usual. After that header a data
  // beat in a header's place is error 3 again, and an abort before any
  // header leaves the discard for the collective after it.
  task automatic reset_mid_message();
    int which_list[9] = '{RESET_CORE, RESET_NET, RESET_CORE, RESET_NET, RESET_CORE, RESET_NET, RESET_CORE,
                          RESET_NET, RESET_CORE};
    int nic_list[9] = '{1, 1, 1, 1, 2, 2, 1, 0, 0};
    int fault_list[9] = '{FAULT_NONE, FAULT_NONE, FAULT_DATA_FIRST, FAULT_DEST, FAULT_NONE, FAULT_NONE, FAULT_NONE,
                          FAULT_NONE, FAULT_NONE};
    int target;
    int recovery;
    int which;
    int left;
    logic [31:0] irq_status;
    for (int n = 0; n < 9; n++) begin
      which = which_list[n];
      rx_keep_stale = nic_list[n] != 0;
      rx_stale_eager = nic_list[n] == 2;
      target = arm(1024, urange(0, 1023), 16, fresh_coll());
      start(target, 1'b0, 1'b1);
      if (n == 6) recovery = arm(64, urange(0, 63), 64, fresh_coll());
      else recovery = arm(8, urange(0, 7), 32, fresh_coll());
      d_fault[recovery % SLOTS] = fault_list[n];
      d_fault_round[recovery % SLOTS] = (fault_list[n] == FAULT_DATA_FIRST) ? 1 : 0;
      queue_descriptor(recovery);
      ahb_go(1'b0);
      wait_mid_message(target, 100);
      if (n == 6) stall_host_in = 60;
      pulse_and_recover(which, recovery);
      left = rx_stale ? rx_stale_beats - rx_stale_index : 0;
      if (rx_keep_stale && left < 100)
        fail($sformatf("bench: %0d beats left of the cut message, expected over 100", left));
      if (n == 6) begin
        wait (hi_count >= 4);
        d_stop[recovery % SLOTS] = 1'b1;
        ahb_write(REG_CTRL, 32'h2);
        confirm_stop(recovery, ERR_ABORTED, 1'b0);
        stall_host_in = 0;
        if (!rx_stale || rx_stale_taken != 0)
          fail($sformatf("%0d beats left from before the reset (%0d) were taken in ingress", rx_stale_taken, which));
        recovery = arm(8, urange(0, 7), 32, fresh_coll());
        start(recovery, 1'b0, 1'b1);
      end
      if (fault_list[n] != FAULT_NONE) begin
        wait_for_fault(recovery);
        confirm_stop(recovery, fault_list[n] == FAULT_DEST ? ERR_BAD_HEADER : ERR_BAD_LENGTH, 1'b0);
      end else begin
        finish_settled(recovery, irq_status);
        if (!irq_status[1] && n != 6)
          fail($sformatf("IRQ_STATUS %h after a reset (%0d) and recovery", irq_status, which));
      end
      if (rx_keep_stale && (rx_stale || rx_stale_taken != left))
        fail($sformatf("%0d of the %0d beats left from before the reset (%0d) were taken", rx_stale_taken, left,
                       which));
      rx_keep_stale = 1'b0;
      rx_stale_eager = 1'b0;
      rx_stale = 1'b0;

      // no reset since the last header
      if (n < 2) begin
        target = arm(8, urange(0, 7), 32, fresh_coll());
        d_fault[target % SLOTS] = FAULT_DATA_FIRST;
        d_fault_round[target % SLOTS] = 0;
        start(target, 1'b0, 1'b1);
        wait_for_fault(target);
        confirm_stop(target, ERR_BAD_LENGTH, 1'b0);
      end
      run_good(8, urange(0, 7), 32);
    end
  endtask

  // hresetn alone resets no fast domain, so a data beat in place of a
  // header after it is still error 3
  task automatic ahb_reset_no_discard();
    int seq;
    longint t0;
    run_good(8, urange(0, 7), 32);
    t0 = clear_instant(now_ps() + 1, MIN_RESET_PS);
    wait_until_ps(t0);
    drive_resets(RESET_AHB, 1'b0);
    irq_enable = 0;
    wait_until_ps(t0 + MIN_RESET_PS);
    drive_resets(RESET_AHB, 1'b1);
    repeat (4) @(posedge hclk);
    seq = arm(8, urange(0, 7), 32, fresh_coll());
    d_fault[seq % SLOTS] = FAULT_DATA_FIRST;
    d_fault_round[seq % SLOTS] = 0;
    start(seq, 1'b0, 1'b1);
    wait_for_fault(seq);
    confirm_stop(seq, ERR_BAD_LENGTH, 1'b0);
    run_good(8, urange(0, 7), 32);
  endtask

  // START written while a fast-domain reset is low is held until the
  // release. An ABORT written in that wait cancels it with ERROR = 4 and
  // nothing starts; without one the collective runs after the release.
  task automatic start_in_reset(int which, bit cancel);
    int seq;
    longint t0;
    logic [31:0] status;
    logic [31:0] irq_status;
    seq = arm(8, urange(0, 7), 32, fresh_coll());
    queue_descriptor(seq);
    ahb_go(1'b0);
    t0 = clear_instant(now_ps() + 1, 25000);
    wait_until_ps(t0);
    drive_resets(which, 1'b0);
    hard_abandon();
    wait_until_ps(t0 + 10000);
    if (cancel) begin
      aq_push(REG_CTRL, 1'b1, 32'h1);
      aq_push(REG_CTRL, 1'b1, 32'h2);
      ahb_go(1'b0);
      if (now_ps() >= t0 + 25000) fail("bench: START and ABORT did not fit inside the reset");
      wait_until_ps(t0 + 25000);
      drive_resets(which, 1'b1);
      // the armed slot is never started, so the next one reuses it
      armed--;
      for (int i = 0; i < 24; i++) begin
        ahb_read(REG_STATUS, status);
        if (status[0] || status[1] || status[15:8] != ERR_ABORTED || status[3:2] != 0)
          fail($sformatf("STATUS %h %0d ns after START and ABORT written in a reset (%0d), expected ERROR=4 and idle",
                         status, (now_ps() - t0) / 1000, which));
        repeat (16) @(posedge hclk);
      end
      irq_check_clear(irq_status);
      if (!irq_status[1]) fail($sformatf("IRQ_STATUS %h after START and ABORT in a reset (%0d)", irq_status, which));
    end else begin
      start(seq, 1'b0, 1'b0);
      if (now_ps() >= t0 + 25000) fail("bench: START did not fit inside the reset");
      wait_until_ps(t0 + 25000);
      drive_resets(which, 1'b1);
      finish_good(seq, irq_status);
    end
  endtask

  // A START accepted while the AHB side sees the core in reset, and then the
  // descriptor rewritten before the release. The held START must run the
  // collective that was checked, while the registers take the new values.
  task automatic start_held_rewrite(int which, int variant);
    int seq;
    int slot;
    longint t0;
    logic [31:0] rewrite[4];
    logic [31:0] irq_status;
    seq = arm(8, urange(0, 4), 32, fresh_coll());
    slot = seq % SLOTS;
    queue_descriptor(seq);
    ahb_go(1'b0);
    rewrite = '{d_peers[slot], d_rank[slot], d_bytes[slot], d_coll[slot]};
    case (variant)
      0: rewrite[0] = 2000;
      1: begin
        rewrite[1] = (d_rank[slot] + 3) % 8;
        rewrite[3] = d_coll[slot] ^ 32'h5A5A;
      end
      default: begin
        rewrite[0] = 5;
        rewrite[2] = 16;
        rewrite[3] = d_coll[slot] ^ 32'h00FF;
      end
    endcase

    t0 = clear_instant(now_ps() + 1, 35000);
    wait_until_ps(t0);
    drive_resets(which, 1'b0);
    hard_abandon();
    wait_until_ps(t0 + 10000);
    start(seq, 1'b0, 1'b0);
    aq_push(REG_PEERS, 1'b1, rewrite[0]);
    aq_push(REG_RANK, 1'b1, rewrite[1]);
    aq_push(REG_BLOCK_BYTES, 1'b1, rewrite[2]);
    aq_push(REG_COLL_ID, 1'b1, rewrite[3]);
    ahb_go(1'b0);
    if (now_ps() >= t0 + 35000) fail("bench: START and the descriptor rewrite did not fit inside the reset");
    wait_until_ps(t0 + 35000);
    drive_resets(which, 1'b1);
    finish_good(seq, irq_status);

    aq_push(REG_PEERS, 1'b0, '0);
    aq_push(REG_RANK, 1'b0, '0);
    aq_push(REG_BLOCK_BYTES, 1'b0, '0);
    aq_push(REG_COLL_ID, 1'b0, '0);
    ahb_go(1'b0);
    for (int i = 0; i < 4; i++)
      if (aq_rdata[i] != rewrite[i])
        fail($sformatf("descriptor register %0d reads %h after a rewrite to %h during a held START", i, aq_rdata[i],
                       rewrite[i]));
  endtask

  // A core reset placed offset steps after the last host_out word, while the
  // end of the collective crosses to the AHB side. With shortest set the
  // steps are clk_core cycles and the reset has its minimum length, so that
  // the end's status transfer and its acknowledge are still in flight at the
  // release. Its two target shapes differ in their number of rounds, and
  // hence in the status updates that come before the end. Otherwise the steps
  // are hclk cycles, and the outcome is read inside a 30 ns reset: it must be
  // the collective's own or ERROR = 5, never a mix, with TURNAROUND kept from
  // the rounds. Either way the next START comes on the first hclk edge after
  // the release and must run exactly once.
  task automatic reset_after_end(int offset, bit shortest, int peers = 8);
    int target;
    int recovery;
    int count_before;
    longint width;
    longint step;
    longint t0;
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] turnaround;
    if (shortest) target = arm(peers, urange(0, peers - 1), 32, fresh_coll());
    else target = arm(32, urange(0, 31), 64, fresh_coll());
    recovery = arm(8, urange(0, 7), 32, fresh_coll());
    count_before = ho_end_count;
    start(target, 1'b0, 1'b1);
    queue_descriptor(recovery);
    ahb_go(1'b0);
    wait (ho_end_count != count_before);

    width = shortest ? MIN_RESET_PS : 30000;
    step = shortest ? 2 * core_half_ps : 2 * hclk_half_ps;
    t0 = clear_instant(ho_end_ps + offset * step + 700, width);
    wait_until_ps(t0);
    drive_resets(RESET_CORE, 1'b0);
    hard_abandon();

    if (!shortest) begin
      wait_until_ps(t0 + 12500);
      aq_push(REG_STATUS, 1'b0, '0);
      aq_push(REG_IRQ_STATUS, 1'b0, '0);
      aq_push(REG_TURNAROUND, 1'b0, '0);
      aq_push(REG_IRQ_STATUS, 1'b1, 32'h3);
      ahb_go(1'b0);
      status = aq_rdata[0];
      irq_status = aq_rdata[1];
      turnaround = aq_rdata[2];
      if (status[0] || status[3:2] != 0 || !(status[1] ? status[15:8] == 0 : status[15:8] == ERR_RESET))
        fail($sformatf("STATUS %h after a core reset %0d hclk cycles after the end of %s, expected DONE or ERROR=5",
                       status, offset, describe(target)));
      if (irq_status[1:0] != (status[1] ? 2'b01 : 2'b10))
        fail($sformatf("IRQ_STATUS %h with STATUS %h after a core reset %0d hclk cycles after the end of %s",
                       irq_status, status, offset, describe(target)));
      if (turnaround == 0 || turnaround > 7)
        fail($sformatf("TURNAROUND %h after a core reset %0d hclk cycles after the end of %s", turnaround, offset,
                       describe(target)));
    end

    release_with_transfer(RESET_CORE, t0 + width);
    start(recovery, 1'b1, 1'b0);
    finish_good(recovery, irq_status);
    if (!shortest && irq_status[1])
      fail($sformatf("IRQ_STATUS %h after the recovery from a core reset %0d hclk cycles after an end", irq_status,
                     offset));

    // no late end or error
    for (int i = 0; i < 3; i++) begin
      repeat (16) @(posedge hclk);
      aq_push(REG_STATUS, 1'b0, '0);
      aq_push(REG_IRQ_STATUS, 1'b0, '0);
      ahb_go(1'b0);
      if (aq_rdata[0][0] || !aq_rdata[0][1] || aq_rdata[0][15:8] != 0 || aq_rdata[1][1:0] != 0)
        fail($sformatf("STATUS %h IRQ_STATUS %h after %s, which followed a core reset %0d %0s after an end",
                       aq_rdata[0], aq_rdata[1], describe(recovery), offset, shortest ? "clk_core cycles" : "hclk cycles"));
    end
  endtask

  // START accepted while a minimum-length core reset crosses to the hclk
  // side, with the reset asserted from 10 ns to 3.1 ns before the edge that
  // ends START's data phase, in 100 ps steps. Where the AHB side
  // has seen the reset, START is held and the collective runs after the
  // release. Where it has not, the collective ends with ERROR = 5, and then
  // nothing may run at the ports. The sweep must meet both outcomes.
  task automatic start_across_reset();
    int seq;
    int held = 0;
    int refused = 0;
    longint accept_ps;
    longint lead_ps;
    longint t0;
    logic [31:0] status;
    logic [31:0] irq_status;
    for (int step = 0; step < 70; step++) begin
      seq = arm(8, urange(0, 7), 32, fresh_coll());
      queue_descriptor(seq);
      ahb_go(1'b0);
      @(posedge hclk);

      // START is called on the next edge, its transfer is driven on the one
      // after, and its address and data phases end on the two after that
      accept_ps = now_ps() + 4 * 2 * hclk_half_ps;
      lead_ps = 10000 - 100 * step;
      t0 = clear_instant(accept_ps - lead_ps, MIN_RESET_PS);
      fork
        begin
          wait_until_ps(t0);
          drive_resets(RESET_CORE, 1'b0);
          wait_until_ps(t0 + MIN_RESET_PS);
          drive_resets(RESET_CORE, 1'b1);
        end
      join_none
      @(posedge hclk);
      if (t0 < now_ps() - 2 * hclk_half_ps) fail("bench: the reset began before the hclk edge it was planned from");
      start(seq, 1'b0, 1'b0);
      if (start_edge_ps != accept_ps - 2 * hclk_half_ps)
        fail($sformatf("bench: START's address phase ended at %0d ps, planned %0d ps", start_edge_ps,
                       accept_ps - 2 * hclk_half_ps));
      wait_until_ps(t0 + MIN_RESET_PS + 1000);
      repeat (60) @(posedge hclk);

      ahb_read(REG_STATUS, status);
      if (status[0] || (status[1] && status[15:8] == 0)) begin
        held++;
        finish_good(seq, irq_status);
      end else if (!status[1] && status[15:8] == ERR_RESET && status[3:2] == 0) begin
        refused++;
        if (hi_count != 0 || tx_in_message || tx_round != 0)
          fail($sformatf("%s ran at the ports (%0d host_in words, net_tx round %0d) while STATUS shows %h, for a core reset asserted %0d ps before START",
                         describe(seq), hi_count, tx_round, status, lead_ps));
        irq_check_clear(irq_status);
        if (!irq_status[1]) fail($sformatf("IRQ_STATUS %h after STATUS %h", irq_status, status));

        // a collective that the core runs anyway is cleared by one more reset
        t0 = clear_instant(now_ps() + 1, MIN_RESET_PS);
        wait_until_ps(t0);
        drive_resets(RESET_CORE, 1'b0);
        hard_abandon();
        wait_until_ps(t0 + MIN_RESET_PS);
        drive_resets(RESET_CORE, 1'b1);
        repeat (8) @(posedge hclk);
        irq_check_clear(irq_status);
      end else begin
        fail($sformatf("STATUS %h after START met a core reset asserted %0d ps before it", status, lead_ps));
        retire(seq);
      end
    end
    if (held == 0 || refused == 0)
      fail($sformatf("bench: the sweep gave %0d held and %0d refused STARTs, so it missed the crossing", held,
                     refused));
    $display("START across a core reset: %0d held, %0d ended with ERROR=5", held, refused);
  endtask

  // Minimum-length core resets in quarter steps of a clk_core cycle over
  // the first four cycles after the last host_out word, where the core
  // sends its end snapshot. The recovery's START comes on the first hclk
  // edge after the release, so the core sends its next snapshot at once,
  // and every STATUS read of the recovery must follow the core within the
  // lag, up to DONE.
  task automatic test_reset_status();
    int target;
    int recovery;
    int count_before;
    longint t0;
    logic [31:0] irq_status;
    for (int offset = 0; offset < 16; offset++) begin
      target = arm(4, urange(0, 3), 32, fresh_coll());
      recovery = arm(8, urange(0, 7), 32, fresh_coll());
      count_before = ho_end_count;
      start(target, 1'b0, 1'b1);
      queue_descriptor(recovery);
      ahb_go(1'b0);
      wait (ho_end_count != count_before);
      t0 = clear_instant(ho_end_ps + offset * core_half_ps / 2 + 100, MIN_RESET_PS);
      wait_until_ps(t0);
      drive_resets(RESET_CORE, 1'b0);
      hard_abandon();
      release_with_transfer(RESET_CORE, t0 + MIN_RESET_PS);
      start(recovery, 1'b1, 1'b0);
      finish_good(recovery, irq_status);
    end
    start_across_reset();
    wait_quiet();
  endtask

  // Each reset alone in ingress, rounds and egress of a collective
  task automatic test_reset_alone();
    int target;
    int recovery;
    int which;
    longint t0;
    logic [31:0] irq_status;
    logic [31:0] status;

    // after an odd and an even number of STARTs from power-up
    reset_then_idle(RESET_CORE);
    run_good(8, urange(0, 7), 32);
    run_good(5, urange(0, 4), 48);
    reset_then_idle(RESET_CORE);
    run_good(8, urange(0, 7), 32);
    reset_then_idle(RESET_NET);
    run_good(8, urange(0, 7), 32);
    run_good(5, urange(0, 4), 48);
    reset_then_idle(RESET_NET);
    run_good(8, urange(0, 7), 32);
    start_in_reset(RESET_CORE, 1'b1);
    start_in_reset(RESET_NET, 1'b1);
    start_in_reset(RESET_CORE, 1'b0);
    start_in_reset(RESET_NET, 1'b0);
    run_good(8, urange(0, 7), 32);

    // held STARTs with the descriptor rewritten
    start_held_rewrite(RESET_CORE, 0);
    start_held_rewrite(RESET_CORE, 1);
    start_held_rewrite(RESET_NET, 2);

    // core resets while the end of a collective crosses
    for (int offset = 0; offset < 8; offset++) reset_after_end(offset, 1'b0);
    for (int offset = 0; offset < 12; offset++) begin
      reset_after_end(offset, 1'b1, 8);
      reset_after_end(offset, 1'b1, 4);
    end
    run_good(8, urange(0, 7), 32);

    for (int r = 0; r < 3; r++) begin
      which = (r == 0) ? RESET_CORE : (r == 1) ? RESET_NET : RESET_AHB;
      for (int phase = 1; phase <= 3; phase++) begin
        stall_host_in = 20;
        stall_host_out = 20;
        stall_tx = 20;
        stall_rx = 20;
        if (which == RESET_AHB && phase == 2) begin
          // 64-beat messages at full rate, so that much of one is still to come when the core lets it go
          stall_rx = 0;
          target = arm(64, urange(0, 63), 64, fresh_coll());
        end else begin
          target = arm(16, urange(0, 15), 64, fresh_coll());
        end
        start(target, 1'b0, 1'b1);
        recovery = arm(8, urange(0, 7), 32, fresh_coll());
        if (which != RESET_AHB) begin
          queue_descriptor(recovery);
          ahb_go(1'b0);
        end
        if (phase == 1) wait (hi_count >= 8);
        if (phase == 2) wait (rx_state == 2 && rx_msg_round >= 1 && rx_msg_index >= 2 && (tx_in_message || rx_msg_index >= 6));
        if (phase == 3) wait (ho_seq == target && ho_open && ho_count >= 6);
        t0 = clear_instant(now_ps() + 1, 25000);
        wait_until_ps(t0);
        drive_resets(which, 1'b0);
        if (which != RESET_AHB) begin
          hard_abandon();
          wait_until_ps(t0 + 11000);
          aq_push(REG_STATUS, 1'b0, '0);
          aq_push(REG_IRQ_STATUS, 1'b0, '0);
          ahb_go(1'b0);
          if (aq_rdata[0][0] || aq_rdata[0][15:8] != ERR_RESET || aq_rdata[0][3:2] != 0)
            fail($sformatf("STATUS %h during a reset (%0d) of %s, expected ERROR=5 and not BUSY", aq_rdata[0],
                           which, describe(target)));
          if (!aq_rdata[1][1]) fail($sformatf("IRQ_STATUS %h during a reset (%0d)", aq_rdata[1], which));
          // START on the first hclk edge after the release, host words at once
          release_with_transfer(which, t0 + 25000);
          start(recovery, 1'b1, 1'b0);
          if (aq_done_ps[0] < t0 + 25000) fail("START completed before the release of a fast-domain reset");
          finish_good(recovery, irq_status);
          if (!irq_status[1]) fail($sformatf("IRQ_STATUS %h after a reset (%0d) and recovery", irq_status, which));
        end else begin
          d_stop[target % SLOTS] = 1'b1;
          irq_enable = 0;

          // Reads of the reset values, then a write read back. In ingress the
          // transfer starts in mid-reset and waits; otherwise it is on the bus
          // for the first hclk edge after the release.
          release_with_transfer(which, t0 + 25000, phase == 1 ? 14000 : 11);
          aq_push(REG_STATUS, 1'b0, '0);
          aq_push(REG_IRQ_STATUS, 1'b0, '0);
          aq_push(REG_IRQ_ENABLE, 1'b0, '0);
          aq_push(REG_PEERS, 1'b0, '0);
          aq_push(REG_COLL_ID, 1'b0, '0);
          aq_push(REG_PEERS, 1'b1, 32'h4D);
          aq_push(REG_PEERS, 1'b0, '0);
          ahb_go(1'b1);
          if (aq_done_ps[0] < t0 + 25000 + 3 * 2 * hclk_half_ps)
            fail($sformatf("transfer ended at %0d ps, before HREADYOUT rose after the hresetn release at %0d ps",
                           aq_done_ps[0], t0 + 25000));
          status = aq_rdata[0];
          status[7:4] = 0;
          if (status != 0) fail($sformatf("STATUS %h right after hresetn, expected the reset value", aq_rdata[0]));
          for (int i = 1; i < 5; i++)
            if (aq_rdata[i] != 0) fail($sformatf("register read %0d is %h right after hresetn", i, aq_rdata[i]));
          if (aq_rdata[6] != 32'h4D) fail($sformatf("PEERS reads %h after a write of 4D right after hresetn", aq_rdata[6]));
          soft_abandon(target);
          wait_network_past(target);
          ahb_read(REG_STATUS, status);
          status[7:4] = 0;
          if (status != 0) fail($sformatf("STATUS %h after hresetn once the network is quiet", status));
          stall_host_in = 0;
          start(recovery, 1'b0, 1'b1);
          finish_good(recovery, irq_status);
          if (irq_status[1]) fail($sformatf("IRQ_STATUS %h after hresetn and recovery", irq_status));
        end
      end
    end
    stall_host_in = 0;
    stall_host_out = 0;
    stall_tx = 0;
    stall_rx = 0;
    reset_mid_message();
    ahb_reset_no_discard();
    wait_quiet();
  endtask

  // Descriptor registers and their writable bits
  localparam int DESCRIPTOR_REGS = 4;
  localparam logic [11:0] DESCRIPTOR_ADDR [DESCRIPTOR_REGS] = '{REG_PEERS, REG_RANK, REG_BLOCK_BYTES, REG_COLL_ID};
  localparam logic [31:0] DESCRIPTOR_MASK [DESCRIPTOR_REGS] = '{32'h7FF, 32'h3FF, 32'h3FFF, 32'hFFFF};

  // Descriptor writes while BUSY change the registers and not the running
  // collective. The values come from mix32, so that the run's $urandom
  // draws stay as they were.
  task automatic descriptor_fill(int seq, int salt, output logic [31:0] held[DESCRIPTOR_REGS]);
    for (int i = 0; i < DESCRIPTOR_REGS; i++) begin
      held[i] = mix32(d_coll[seq % SLOTS], salt, i, 32'h5CA7) & DESCRIPTOR_MASK[i];
      aq_push(DESCRIPTOR_ADDR[i], 1'b1, held[i]);
    end
    ahb_go(1'b0);
  endtask

  task automatic descriptor_expect(string when, logic [31:0] held[DESCRIPTOR_REGS], int first);
    for (int i = 0; i < DESCRIPTOR_REGS; i++)
      if (aq_rdata[first + i] !== held[i])
        fail($sformatf("register %03h reads %h %s, expected %h", DESCRIPTOR_ADDR[i], aq_rdata[first + i], when,
                       held[i]));
  endtask

  // Register access in capture mode, where the hclk domain takes every
  // scan_clk rise. What was written on hclk must read back, new values
  // written in one capture must read back in the next, and STATUS must show
  // the held collective still running. A domain that takes no scan_clk
  // pulse keeps the read data and registers that it had in func mode.
  task automatic scan_clock_registers(int seq, inout logic [31:0] held[DESCRIPTOR_REGS]);
    logic [31:0] fresh[DESCRIPTOR_REGS];
    logic [31:0] id;
    logic [31:0] status;
    logic [31:0] irq_status;
    for (int i = 0; i < DESCRIPTOR_REGS; i++) aq_push(DESCRIPTOR_ADDR[i], 1'b0, '0);
    aq_push(REG_ID, 1'b0, '0);
    aq_push(REG_STATUS, 1'b0, '0);
    aq_push(REG_IRQ_STATUS, 1'b0, '0);
    aq_push(REG_IRQ_ENABLE, 1'b0, '0);
    for (int i = 0; i < DESCRIPTOR_REGS; i++) begin
      fresh[i] = mix32(d_coll[seq % SLOTS], 2, i, 32'h5CA7);
      if (((fresh[i] ^ held[i]) & DESCRIPTOR_MASK[i]) == 0) fresh[i][0] = ~fresh[i][0];
      aq_push(DESCRIPTOR_ADDR[i], 1'b1, fresh[i]);
      aq_push(DESCRIPTOR_ADDR[i], 1'b0, '0);
    end
    ahb_scan_go();

    descriptor_expect("on scan_clk after writes on hclk", held, 0);
    id = aq_rdata[4];
    status = aq_rdata[5];
    irq_status = aq_rdata[6];
    if (id !== ID_VALUE) fail($sformatf("ID reads %h on scan_clk, expected %h", id, ID_VALUE));
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[15:8] !== 8'h00 || status[3:2] === 2'd0
        || status[31:16] !== 16'h0000)
      fail($sformatf("STATUS %h on scan_clk while %s is held in capture mode", status, describe(seq)));
    if (irq_status !== 32'h0) fail($sformatf("IRQ_STATUS %h on scan_clk, expected 0", irq_status));
    if (aq_rdata[7] !== irq_enable) fail($sformatf("IRQ_ENABLE %h on scan_clk, expected %h", aq_rdata[7], irq_enable));
    for (int k = 0; k < 8; k++)
      if (aq_irq[k] !== 1'b0) fail($sformatf("ahb_irq=%0d on scan_clk with IRQ_STATUS clear", aq_irq[k]));
    for (int i = 0; i < DESCRIPTOR_REGS; i++) begin
      held[i] = fresh[i] & DESCRIPTOR_MASK[i];
      if (aq_rdata[9 + 2 * i] !== held[i])
        fail($sformatf("register %03h reads %h in the capture after its write of %h on scan_clk, expected %h",
                       DESCRIPTOR_ADDR[i], aq_rdata[9 + 2 * i], fresh[i], held[i]));
    end
    $display("capture mode: %0d AHB transfers on scan_clk checked", 8 + 2 * DESCRIPTOR_REGS);
  endtask

  // Capture mode with no capture trigger: scan_en stays low, so neither fast
  // domain takes a pulse. The excursion starts and ends with every handshake
  // idle, and a held domain keeps its state, so the collective then finishes
  // as if nothing had happened. Inside it a net_tx beat must stay put while
  // ready is high.
  // The hclk domain meanwhile runs on scan_clk. The AHB registers, written
  // on hclk before the excursion and on scan_clk inside it, must read back
  // what was last written, on scan_clk and on hclk after it.
  task automatic test_capture_hold();
    int seq;
    logic [258:0] held;
    logic [31:0] irq_status;
    logic [31:0] descriptor[DESCRIPTOR_REGS];
    run_good(8, urange(0, 7), 32);
    stall_tx = 100;
    stall_rx = 100;
    seq = arm(16, urange(0, 15), 64, fresh_coll());
    start(seq, 1'b0, 1'b1);
    wait (net_tx_valid === 1'b1 && net_rx_expect === 1'b1 && !hi_open && rx_state == 0);
    repeat (8) @(posedge clk_net);
    descriptor_fill(seq, 1, descriptor);
    checks_on = 1'b0;
    ahb_checks_on = 1'b0;

    // capture mode on the network domain
    capture_sel_q = 1'b1;
    test_mode_q = 1'b1;
    scan_running = 1'b1;
    repeat (4) @(posedge scan_clk);
    held = {net_tx_valid, net_tx_header, net_tx_last, net_tx_data};
    stall_tx = 0;
    repeat (24) begin
      @(posedge clk_net);
      if ({net_tx_valid, net_tx_header, net_tx_last, net_tx_data} !== held) begin
        fail("net_tx moved in capture mode with no capture trigger");
        break;
      end
    end
    stall_tx = 100;
    repeat (4) @(posedge clk_net);

    // AHB registers on scan_clk
    scan_clock_registers(seq, descriptor);
    repeat (2) @(posedge scan_clk);

    // functional mode again
    test_mode_q = 1'b0;
    capture_sel_q = 1'b0;
    repeat (4) @(posedge scan_clk);
    scan_running = 1'b0;
    repeat (8) @(posedge hclk);
    checks_on = 1'b1;
    ahb_checks_on = 1'b1;
    for (int i = 0; i < DESCRIPTOR_REGS; i++) aq_push(DESCRIPTOR_ADDR[i], 1'b0, '0);
    ahb_go(1'b0);
    descriptor_expect("on hclk after writes on scan_clk", descriptor, 0);
    stall_tx = 0;
    stall_rx = 0;
    finish_good(seq, irq_status);
    wait_quiet();
  endtask

  // Network ingress with clk_core slowed below clk_net, so that the block
  // drains net_rx more slowly than the NIC offers it and must hold the NIC
  // off inside messages. Every beat must still reach host_out exactly once
  // and in place. The FIFO pointer-step assertions bound each synchronized
  // pointer for clk_core faster than clk_net, which these segments break on
  // purpose, so assertions are off until the nominal clock is back.
  task automatic test_rx_fill();
    real periods[3] = '{2.0, 1.3, 2.5};
    int peer_list[3] = '{64, 1024, 32};
    int byte_list[3] = '{64, 16, 64};
    longint nominal_half = core_half_ps;
    int longest_before = rx_held_longest;
    int longest = 0;
    watchdog_ns += 40000;
    wait_quiet();
    $assertoff;
    for (int i = 0; i < 3; i++) begin
      core_half_ps = longint'($rtoi(periods[i] * 500.0 + 0.5));
      rx_held_longest = 0;
      run_good(peer_list[i], urange(0, peer_list[i] - 1), byte_list[i]);
      wait_quiet();
      $display("clk_core %0.2f ns, P=%0d B=%0d: longest net_rx hold-off inside a message %0d cycles", periods[i],
               peer_list[i], byte_list[i], rx_held_longest);
      if (rx_held_longest == 0)
        fail($sformatf("net_rx never held off the NIC inside a message with clk_core at %0.2f ns", periods[i]));
      if (rx_held_longest > longest) longest = rx_held_longest;
    end

    // nominal clock again
    core_half_ps = nominal_half;
    repeat (16) @(posedge clk_core);
    $asserton;
    rx_held_longest = (longest > longest_before) ? longest : longest_before;
    run_good(64, urange(0, 63), 64);
    wait_quiet();
  endtask

  // Scan chains as seen at the ports
  // The bench learns each chain's length and inversion from scan_in and
  // scan_out, so that a shift can load every chain with the state that it
  // held before the shift, whatever the chain order. The RTL and the
  // synthesized netlist have no chains and keep scan_out at 0.
  localparam int CHAINS = 16;
  localparam int CHAIN_LIMIT = 2048;
  localparam int CHAIN_MATCH = 64;

  int chain_length[CHAINS];
  bit chain_inverts[CHAINS];
  bit chains_found = 1'b0;
  int chain_longest = 0;

  // Shift of count pulses with scan_en high, from the high phase of scan_clk
  // to the high phase after the last pulse. With restore set, chain i takes
  // back in its last chain_length[i] pulses what it showed at scan_out in
  // its first ones, so it ends in its starting state. Otherwise random bits
  // go in. seen[k] is scan_out after pulse k, fed[k] scan_in at pulse k.
  task automatic shift(int count, bit restore, ref logic [15:0] seen[$], ref logic [15:0] fed[$]);
    int first_refill;
    seen.delete();
    fed.delete();
    fed.push_back('0);
    #1 scan_en_q = 1'b1;
    for (int k = 1; k <= count; k++) begin
      @(negedge scan_clk);
      seen.push_back(scan_out);
      for (int i = 0; i < CHAINS; i++) begin
        if (!restore) begin
          scan_in_q[i] = 1'($urandom);
        end else begin
          first_refill = count - chain_length[i] + 1;
          scan_in_q[i] = (chains_found && k >= first_refill) ? seen[k - first_refill][i] ^ chain_inverts[i] : 1'b0;
        end
      end
      fed.push_back(scan_in_q);
      @(posedge scan_clk);
    end
    #1 scan_en_q = 1'b0;
    scan_in_q = '0;
  endtask

  // Leaves test mode and applies every reset at its minimum length
  task automatic leave_test_mode();
    longint t0;
    test_mode_q = 1'b0;
    repeat (4) @(posedge scan_clk);
    scan_running = 1'b0;
    repeat (8) @(posedge hclk);
    t0 = clear_instant(now_ps() + 1, MIN_RESET_PS);
    wait_until_ps(t0);
    drive_resets(RESET_ALL, 1'b0);
    hard_abandon();
    irq_enable = 0;
    stall_tx = 0;
    stall_rx = 0;
    stall_host_out = 0;
    wait_until_ps(t0 + MIN_RESET_PS);
    drive_resets(RESET_ALL, 1'b1);
    repeat (4) @(posedge hclk);
    checks_on = 1'b1;
    ahb_checks_on = 1'b1;
  endtask

  // Random bits are shifted in, and chain i has length L and inversion v when
  // scan_out after pulse k equals scan_in at pulse k - L + 1, inverted by v,
  // over the last CHAIN_MATCH pulses. The capture that ends the shift and
  // the state it leaves are cleared by the resets that follow.
  task automatic find_chains();
    logic [15:0] seen[$];
    logic [15:0] fed[$];
    int count = CHAIN_LIMIT + CHAIN_MATCH;
    int found = 0;
    bit moved = 1'b0;
    bit inverts;
    bit match;
    checks_on = 1'b0;
    ahb_checks_on = 1'b0;
    capture_sel_q = 1'b0;
    test_mode_q = 1'b1;
    scan_running = 1'b1;
    repeat (4) @(posedge scan_clk);
    shift(count, 1'b0, seen, fed);
    for (int i = 0; i < CHAINS; i++) begin
      chain_length[i] = 0;
      for (int k = 1; k < count; k++) if (seen[k][i] !== seen[0][i]) moved = 1'b1;
      for (int length = 1; length <= CHAIN_LIMIT && chain_length[i] == 0; length++) begin
        inverts = seen[count - 1][i] ^ fed[count - length][i];
        match = 1'b1;
        for (int k = count - CHAIN_MATCH; k < count && match; k++)
          match = (seen[k][i] ^ fed[k - length + 1][i]) === inverts;
        if (match) begin
          chain_length[i] = length;
          chain_inverts[i] = inverts;
        end
      end
      if (chain_length[i] != 0) found++;
      if (chain_length[i] > chain_longest) chain_longest = chain_length[i];
    end
    chains_found = found != 0;
    if (found != 0 && found != CHAINS)
      fail($sformatf("%0d of %0d scan chains found at scan_out", found, CHAINS));
    if (found == 0 && moved)
      fail($sformatf("scan_out moved in shift, but no chain of up to %0d flops was found", CHAIN_LIMIT));
    if (found == 0) $display("scan chains: none at scan_out");
    else for (int i = 0; i < CHAINS; i++)
      $display("scan chain %0d: %0d flops%s", i, chain_length[i], chain_inverts[i] ? ", inverting" : "");
    repeat (4) @(posedge scan_clk);
    leave_test_mode();
  endtask

  // A shift and then a capture in which the chosen domain must take exactly
  // two pulses, inside the scan_clk period that starts at the trigger (the
  // first rise after scan_en falls). Its stalled port holds a word with
  // another behind it, and ready is high only from the fall of scan_en on,
  // so the port moves once per capture pulse. On clk_net that is the header
  // and the one data beat of a P = 2 message, so the tx FIFO read pointer
  // moves by one step only, as the held core side can follow no more. On
  // clk_core it is host_out, which has no crossing. Only what the chains
  // load is defined after a shift, so the shift gives every chain back its
  // own state. Without chains (RTL, synthesized netlist) eight shift pulses
  // run the logic on scan_clk, with the port still stalled. Every reset is
  // applied before the next collective.
  task automatic capture_burst(bit net_domain);
    int seq;
    int moves = 0;
    longint trigger_ps;
    logic [258:0] shown;
    logic [258:0] now_shown;
    logic [15:0] seen[$];
    logic [15:0] fed[$];
    if (net_domain) stall_tx = 100;
    else stall_host_out = 100;
    stall_rx = 0;
    if (net_domain) seq = arm(2, urange(0, 1), 16, fresh_coll());
    else seq = arm(16, urange(0, 15), 64, fresh_coll());
    start(seq, 1'b0, 1'b1);
    if (net_domain) wait (net_tx_valid === 1'b1 && d_rx_done[seq % SLOTS]);
    else wait (host_out_valid === 1'b1 && ho_open);
    repeat (40) @(posedge clk_net);
    checks_on = 1'b0;
    ahb_checks_on = 1'b0;
    stall_rx = 100;

    capture_sel_q = net_domain;
    test_mode_q = 1'b1;
    scan_running = 1'b1;
    repeat (4) @(posedge scan_clk);

    // scan_en moves early in the high phase of scan_clk
    shift(chains_found ? chain_longest : 8, 1'b1, seen, fed);
    trigger_ps = now_ps() + 9000;
    if (net_domain) stall_tx = 0;
    else stall_host_out = 0;
    shown = net_domain ? {1'b0, net_tx_valid, net_tx_header, net_tx_last, net_tx_data}
                       : {2'b0, host_out_valid, host_out_last, host_out_data};
    repeat (30) begin
      if (net_domain) @(posedge clk_net);
      else @(posedge clk_core);
      #0.1;
      now_shown = net_domain ? {1'b0, net_tx_valid, net_tx_header, net_tx_last, net_tx_data}
                             : {2'b0, host_out_valid, host_out_last, host_out_data};
      if (now_shown !== shown) begin
        moves++;
        if (now_ps() < trigger_ps || now_ps() > trigger_ps + 10000)
          fail($sformatf("%0s moved %0d ps after the capture trigger, outside its scan_clk period",
                         net_domain ? "net_tx" : "host_out", now_ps() - trigger_ps));
      end
      shown = now_shown;
    end
    if (net_domain) stall_tx = 100;
    else stall_host_out = 100;
    if (moves != 2)
      fail($sformatf("%0s took %0d words in one capture, expected exactly 2", net_domain ? "net_tx" : "host_out",
                     moves));
    repeat (2) @(posedge scan_clk);

    // functional mode again, then every reset
    leave_test_mode();
    run_good(16, urange(0, 15), 64);
  endtask

  task automatic test_capture();
    watchdog_ns += 80000;
    wait_quiet();
    find_chains();
    test_capture_hold();
    capture_burst(1'b1);
    capture_burst(1'b0);
    wait_quiet();
  endtask

  // Minimum-length resets swept across the cycles that follow a START, the
  // end of a round and a message beat
  int  sweep_which = 0;
  int  sweep_recovery = 0;
  bit  sweep_done = 1'b0;
  int  sweep_target = 0;

  // With near_hclk set the release comes 5 ps before an hclk rising edge.
  // With no start gap the recovery's first transfer is already on the bus
  // for the first hclk edge after the release.
  task automatic sweep_reset(longint t, bit near_hclk);
    longint t0 = clear_instant(t, MIN_RESET_PS);
    if (near_hclk) begin
      t0 = t + ((hclk_half_ps - 5 - MIN_RESET_PS - t) % (2 * hclk_half_ps) + 2 * hclk_half_ps) % (2 * hclk_half_ps);
      while (!(clear_of_edges(t0) && clear_of_edges(t0 + MIN_RESET_PS))) t0 += 2 * hclk_half_ps;
    end
    wait_until_ps(t0);
    drive_resets(sweep_which, 1'b0);
    if (sweep_free_tx) begin
      stall_tx = 0;
      ntx_ready_q = 1'b1;
    end
    if ((sweep_which & (RESET_CORE | RESET_NET)) != 0) hard_abandon();
    else d_stop[sweep_target % SLOTS] = 1'b1;
    if ((sweep_which & RESET_AHB) != 0) irq_enable = 0;
    if (sweep_start_gap == 0) begin
      release_with_transfer(sweep_which, t0 + MIN_RESET_PS);
    end else begin
      wait_until_ps(t0 + MIN_RESET_PS);
      drive_resets(sweep_which, 1'b1);
    end
    if ((sweep_which & (RESET_CORE | RESET_NET)) == 0) soft_abandon(sweep_target);
    repeat (sweep_start_gap) @(posedge hclk);
    start(sweep_recovery, 1'b1, (sweep_which & RESET_AHB) != 0);
    sweep_done = 1'b1;
  endtask

  // fires the sweep's reset from the START edge while START is still on the bus
  bit     sweep_on_start = 1'b0;
  bit     sweep_free_tx = 1'b0;
  bit     sweep_near_hclk = 1'b0;
  int     sweep_start_gap = 0;
  longint sweep_delay_ps = 0;

  initial begin : sweep_trigger
    forever begin
      @(start_edge_count);
      if (sweep_on_start) begin
        sweep_on_start = 1'b0;
        sweep_reset(start_edge_ps + sweep_delay_ps, sweep_near_hclk);
      end
    end
  end

  task automatic test_reset_sweep();
    int offsets;
    int kinds[4] = '{RESET_CORE, RESET_NET, RESET_AHB, RESET_ALL};
    int count_before;
    int recovery_coll;
    longint step;
    longint fraction;
    logic [31:0] irq_status;
    if (!$value$plusargs("offsets=%d", offsets)) offsets = 12;
    for (int event_kind = 0; event_kind < 3; event_kind++) begin
      for (int offset = 0; offset < offsets; offset++) begin
        sweep_which = kinds[(offset + event_kind) % 4];
        sweep_near_hclk = offset % 2 == 1;
        sweep_start_gap = (offset / 2) % 3;
        sweep_target = arm(4, urange(0, 3), 32, fresh_coll());
        sweep_recovery = arm(4, d_rank[sweep_target % SLOTS], 32, fresh_coll());
        sweep_done = 1'b0;
        // A core or network reset leaves the descriptor registers alone, so
        // the recovery reuses the target's and only its collective ID is
        // written, right after START, which also checks that START took a copy.
        recovery_coll = ((sweep_which & RESET_AHB) != 0) ? -1 : d_coll[sweep_recovery % SLOTS];
        step = (event_kind == 1) ? 2 * net_half_ps : 2 * core_half_ps;
        fraction = urange(0, int'(step) - 1);
        case (event_kind)
          0: begin
            sweep_delay_ps = offset * step + fraction;
            sweep_on_start = 1'b1;
            start(sweep_target, 1'b0, 1'b1, 32'h1, recovery_coll);
          end
          1: begin
            count_before = rx_last_count;
            start(sweep_target, 1'b0, 1'b1, 32'h1, recovery_coll);
            wait (rx_last_count != count_before);
            sweep_reset(rx_last_ps + offset * step + fraction, sweep_near_hclk);
          end
          default: begin
            count_before = rx_beat_count;
            start(sweep_target, 1'b0, 1'b1, 32'h1, recovery_coll);
            wait (rx_beat_count != count_before);
            sweep_reset(rx_beat_ps + offset * step + fraction, sweep_near_hclk);
          end
        endcase
        wait (sweep_done);
        finish_good(sweep_recovery, irq_status);
        if ((sweep_which == RESET_CORE || sweep_which == RESET_NET) && !irq_status[1])
          fail($sformatf("IRQ_STATUS %h after a reset (%0d) of a running collective", irq_status, sweep_which));
        if (sweep_which == RESET_AHB && irq_status[1])
          fail($sformatf("IRQ_STATUS %h after hresetn and recovery", irq_status));
        wait_network_past(sweep_target);
      end
    end

    // A core or network reset alone while net_tx is stalled with a message
    // in the tx FIFO. The assertion is swept over a period of clk_net or of
    // clk_core, and net_tx_ready is high from the assertion on, so any word
    // left over from before the reset would leave at once.
    for (int offset = 0; offset < 16; offset++) begin
      sweep_which = (offset % 2 == 0) ? RESET_CORE : RESET_NET;
      sweep_near_hclk = 1'b0;
      sweep_start_gap = (offset / 2) % 3;
      sweep_target = arm(64, urange(0, 63), 64, fresh_coll());
      sweep_recovery = arm(64, d_rank[sweep_target % SLOTS], 64, fresh_coll());
      recovery_coll = d_coll[sweep_recovery % SLOTS];
      sweep_done = 1'b0;
      stall_tx = 100;
      start(sweep_target, 1'b0, 1'b1, 32'h1, recovery_coll);
      wait (net_tx_valid === 1'b1 && !hi_open);
      repeat (urange(2, 40)) @(posedge clk_net);
      if ((offset / 2) % 2 == 0) begin
        @(posedge clk_net);
        step = 2 * net_half_ps;
      end else begin
        @(posedge clk_core);
        step = 2 * core_half_ps;
      end
      fraction = ((offset / 4) * step) / 4 + urange(0, int'(step / 4) - 1);
      sweep_free_tx = 1'b1;
      sweep_reset(now_ps() + fraction, 1'b0);
      sweep_free_tx = 1'b0;
      finish_good(sweep_recovery, irq_status);
      if (!irq_status[1])
        fail($sformatf("IRQ_STATUS %h after a reset (%0d) with a message in the tx FIFO", irq_status, sweep_which));
      wait_network_past(sweep_target);
    end
    wait_quiet();
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns && !finished) begin
        fail($sformatf("watchdog: %0d ns passed in test %s", watchdog_ns, test_name));
        $display("BENCH FAIL %0d check failures", failures);
        $finish;
      end
      if (failures > 200 && !finished) begin
        $display("BENCH FAIL %0d check failures, stopped early", failures);
        $finish;
      end
    end
  end

  // Each test runs from its own initial block, which Verilator makes its own
  // C++ function. With every test inlined into the main block, that one
  // function took about 20 minutes to compile.
  int running = -1;

  function automatic int test_number(string name);
    case (name)
      "workload":    return 0;
      "random":      return 1;
      "shapes":      return 2;
      "large":       return 3;
      "wrap":        return 4;
      "capture":     return 5;
      "errors":      return 6;
      "early":       return 7;
      "turnaround":  return 8;
      "reset_alone": return 9;
      "reset_sweep": return 10;
      "reset_status": return 11;
      "rx_fill":     return 12;
      "tx_after_rx": return 13;
      "ahb_release": return 14;
      default:       return -1;
    endcase
  endfunction

  initial forever begin : run_workload
    wait (running == 0);
    test_workload();
    running = -1;
  end

  initial forever begin : run_random
    wait (running == 1);
    test_random();
    running = -1;
  end

  initial forever begin : run_shapes
    wait (running == 2);
    test_shapes();
    running = -1;
  end

  initial forever begin : run_large
    wait (running == 3);
    test_large();
    running = -1;
  end

  initial forever begin : run_wrap
    wait (running == 4);
    test_wrap();
    running = -1;
  end

  initial forever begin : run_capture
    wait (running == 5);
    test_capture();
    running = -1;
  end

  initial forever begin : run_errors
    wait (running == 6);
    test_errors();
    running = -1;
  end

  initial forever begin : run_early
    wait (running == 7);
    test_early();
    running = -1;
  end

  initial forever begin : run_turnaround
    wait (running == 8);
    test_turnaround();
    running = -1;
  end

  initial forever begin : run_reset_alone
    wait (running == 9);
    test_reset_alone();
    running = -1;
  end

  initial forever begin : run_reset_sweep
    wait (running == 10);
    test_reset_sweep();
    running = -1;
  end

  initial forever begin : run_reset_status
    wait (running == 11);
    test_reset_status();
    running = -1;
  end

  initial forever begin : run_rx_fill
    wait (running == 12);
    test_rx_fill();
    running = -1;
  end

  initial forever begin : run_tx_after_rx
    wait (running == 13);
    test_tx_after_rx();
    running = -1;
  end

  initial forever begin : run_ahb_release
    wait (running == 14);
    test_ahb_release();
    running = -1;
  end

  initial begin : main
    longint release_ps;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    case (test_name)
      "large":       watchdog_ns = 60000;
      "errors":      watchdog_ns = 80000;
      "turnaround":  watchdog_ns = 200000;
      "random":      watchdog_ns = 60000;
      "wrap":        watchdog_ns = 400000;
      "reset_alone": watchdog_ns = 200000;
      "reset_sweep": watchdog_ns = 200000;
      "reset_status": watchdog_ns = 200000;
      default:       watchdog_ns = 30000;
    endcase

    // All resets together at their minimum length, from power-up. The reset
    // runs make their first access on the first hclk edge after release; the
    // other runs wait four cycles, so that a fault there shows in those runs
    // alone.
    release_ps = clear_instant(MIN_RESET_PS, 0);
    if (test_name == "reset_alone" || test_name == "reset_sweep" || test_name == "reset_status") begin
      release_with_transfer(RESET_ALL, release_ps);
      checks_on = 1'b1;
      ahb_checks_on = 1'b1;
      check_id(1'b1);
    end else begin
      wait_until_ps(release_ps);
      drive_resets(RESET_ALL, 1'b1);
      checks_on = 1'b1;
      repeat (4) @(posedge hclk);
      ahb_checks_on = 1'b1;
      check_id(1'b0);
    end
    $display("test %s, seed %0d", test_name, seed);

    running = test_number(test_name);
    if (running < 0) fail($sformatf("unknown test %s", test_name));
    wait (running < 0);
    if ($value$plusargs("then=%s", then_name)) begin
      if (then_name == "capture" || then_name == "rx_fill" || then_name == "tx_after_rx" || then_name == "ahb_release")
        running = test_number(then_name);
      else fail($sformatf("unknown test %s", then_name));
      wait (running < 0);
    end

    finished = 1'b1;
    $display("FIGURE cycles %0d", net_cycle);
    $display("longest net_rx hold-off inside a message: %0d cycles", rx_held_longest);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d check failures", failures);
    $finish;
  end

endmodule
