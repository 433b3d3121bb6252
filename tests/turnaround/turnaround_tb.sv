// Round turnaround of a2a_seq, measured on signals inside the block
`timescale 1ns/1ps

module turnaround_tb;

  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_PEERS       = 12'h008;
  localparam logic [11:0] REG_RANK        = 12'h00C;
  localparam logic [11:0] REG_BLOCK_BYTES = 12'h010;
  localparam logic [11:0] REG_COLL_ID     = 12'h014;
  localparam logic [11:0] REG_STATUS      = 12'h018;
  localparam logic [11:0] REG_TURNAROUND  = 12'h024;

  localparam logic [2:0] PHASE_ROUNDS = 3'd3;

  localparam int  MAX_ROUNDS = 10;
  localparam int  MAX_GRANULES = 1024;
  localparam int  BEHIND_CYCLES = 16;
  localparam int  RANDOM_LAG_CYCLES = 64;
  localparam real CASE_LIMIT_NS = 200000.0;

  localparam int LAG_AHEAD = 0;
  localparam int LAG_BEHIND = 1;
  localparam int LAG_RANDOM = 2;

  // Granule contents: magic, collective, kind, round, index
  localparam logic [15:0] MAGIC = 16'hC0DE;
  localparam logic [7:0]  KIND_ARRIVAL = 8'h01;
  localparam logic [7:0]  KIND_HOST = 8'h02;
  localparam logic [7:0]  HOST_ROUND = 8'hFF;

  int bound = 7;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_net = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;

  initial forever #0.4444 clk_core = ~clk_core;
  initial forever #0.5 clk_net = ~clk_net;
  initial forever #1.25 hclk = ~hclk;

  // Drive registers, each changed 10 ps after its clock edge
  logic         host_in_valid_q = 1'b0;
  logic [255:0] host_in_data_q = '0;
  logic         rx_valid_q = 1'b0;
  logic [255:0] rx_data_q = '0;
  logic         rx_header_q = 1'b0;
  logic         rx_last_q = 1'b0;
  logic         ahb_sel_q = 1'b0;
  logic [11:0]  ahb_addr_q = '0;
  logic [1:0]   ahb_trans_q = '0;
  logic         ahb_write_q = 1'b0;
  logic [31:0]  ahb_wdata_q = '0;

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
    .clk_core(clk_core),
    .clk_net(clk_net),
    .hclk(hclk),
    .scan_clk(1'b0),
    .rst_core_n(rst_n),
    .rst_net_n(rst_n),
    .hresetn(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_capture_sel(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .host_in_valid(host_in_valid_q),
    .host_in_ready(host_in_ready),
    .host_in_data(host_in_data_q),
    .host_out_valid(host_out_valid),
    .host_out_ready(1'b1),
    .host_out_data(host_out_data),
    .host_out_last(host_out_last),
    .net_tx_valid(net_tx_valid),
    .net_tx_ready(1'b1),
    .net_tx_data(net_tx_data),
    .net_tx_header(net_tx_header),
    .net_tx_last(net_tx_last),
    .net_rx_valid(rx_valid_q),
    .net_rx_ready(net_rx_ready),
    .net_rx_data(rx_data_q),
    .net_rx_header(rx_header_q),
    .net_rx_last(rx_last_q),
    .net_rx_expect(net_rx_expect),
    .net_rx_round(net_rx_round),
    .net_rx_coll_id(net_rx_coll_id),
    .ahb_hsel(ahb_sel_q),
    .ahb_haddr(ahb_addr_q),
    .ahb_htrans(ahb_trans_q),
    .ahb_hwrite(ahb_write_q),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd3),
    .ahb_hwdata(ahb_wdata_q),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq)
  );

  // Collective under test
  bit          active = 1'b0;
  int          peers;
  int          rank;
  int          block_bytes;
  int          granules_per_block;
  int          rounds;
  int          lag;
  logic [15:0] coll = 16'h0100;
  int          blocks_in [MAX_ROUNDS];
  int          beats_in [MAX_ROUNDS];
  int          misses = 0;
  int          case_misses;
  int          data_errors;
  int          header_errors;

  function automatic int blocks_of_round(int p, int k);
    int step = 1 << k;
    int rest = p % (2 * step);
    return (p / (2 * step)) * step + ((rest > step) ? rest - step : 0);
  endfunction

  function automatic logic [127:0] granule_mark(logic [7:0] kind, logic [7:0] round, int index);
    return {MAGIC, coll, kind, round, 16'd0, 32'(index), ~32'(index)};
  endfunction

  // After the last round, index i > 0 holds position i - 2^k of the message
  // of round k, its highest set bit, and index 0 still holds our own block.
  function automatic logic [127:0] final_granule(int granule);
    int source = granule / granules_per_block;
    int index = (rank - source + peers) % peers;
    int top = 0;
    if (index == 0) return granule_mark(KIND_HOST, HOST_ROUND, rank * granules_per_block + granule % granules_per_block);
    while ((index >> (top + 1)) != 0) top++;
    return granule_mark(KIND_ARRIVAL, 8'(top), (index - (1 << top)) * granules_per_block + granule % granules_per_block);
  endfunction

  // Misses are listed under the case's line, at most four of them
  string miss_lines [$];

  task automatic miss(string text);
    if (case_misses < 4) miss_lines.push_back({"  miss: ", text});
    case_misses++;
  endtask

  // Internal probes
  //
  // Events are sampled on the falling edge of the core clock inside the
  // block and belong to the rising edge that follows, so the difference of
  // two stamps is a count of clk_core cycles.
  longint cycle = 0;
  bit     seen [MAX_ROUNDS][MAX_GRANULES];
  int     arrived [MAX_ROUNDS];
  longint last_arrival [MAX_ROUNDS];
  longint last_write [MAX_ROUNDS];
  longint header_edge [MAX_ROUNDS];
  longint first_data_edge [MAX_ROUNDS];
  int     engine_count [MAX_ROUNDS];
  int     held [MAX_ROUNDS];
  int     tx_round = -1;
  bit     tx_first_due = 1'b0;
  int     tag_errors;
  int     stray_writes;

  always @(posedge dut.core_clk) cycle <= cycle + 1;

  // A macro write is an arrival of round k when it carries a granule of the
  // round k message that this round has not written yet. Later copies of the
  // same granule carry the same mark and are not counted again.
  task automatic probe_write(logic [127:0] data, logic [1:0] arrival_tag);
    int round = int'(data[87:80]);
    int index = int'(data[63:32]);
    int expected;
    if (!active) return;
    if (dut.u_round_engine.phase == PHASE_ROUNDS && dut.u_round_engine.params.round < MAX_ROUNDS)
      last_write[dut.u_round_engine.params.round] = cycle;
    if (data[127:112] != MAGIC || data[111:96] != coll || data[95:88] != KIND_ARRIVAL || data[31:0] != ~data[63:32]) return;
    if (round >= rounds || index >= blocks_in[round] * granules_per_block) begin
      stray_writes++;
      return;
    end
    expected = blocks_in[round] * granules_per_block;
    if (arrived[round] == expected) return;
    if (arrival_tag == 2'd0) tag_errors++;
    if (!seen[round][index]) begin
      seen[round][index] = 1'b1;
      arrived[round]++;
      if (arrived[round] == expected) last_arrival[round] = cycle;
    end
  endtask

  for (genvar b = 0; b < 4; b++) begin : g_bank_probe
    for (genvar h = 0; h < 2; h++) begin : g_half_probe
      always @(negedge dut.core_clk) begin
        if (dut.gen_bank[b].u_bank_pair.g_half[h].u_sram.u_macro.ce_in &&
            dut.gen_bank[b].u_bank_pair.g_half[h].u_sram.u_macro.we_in)
          probe_write(dut.gen_bank[b].u_bank_pair.g_half[h].u_sram.u_macro.wd_in,
                      dut.gen_bank[b].u_bank_pair.held_arr_gran);
      end
    end
  end

  // tx FIFO writes and the engine's own count
  // Count to the first data word: it follows the header, so it also bounds a count to the header.
  always @(negedge dut.core_clk) begin
    if (active && dut.u_tx_fifo.wr_push) begin
      if (dut.u_tx_fifo.wr_data[256]) begin
        tx_round = int'(dut.u_tx_fifo.wr_data[35:32]);
        tx_first_due = 1'b1;
        if (tx_round < MAX_ROUNDS) header_edge[tx_round] = cycle;
      end else if (tx_first_due) begin
        tx_first_due = 1'b0;
        if (tx_round >= 0 && tx_round < MAX_ROUNDS) first_data_edge[tx_round] = cycle;
      end
    end
    if (active && dut.u_round_engine.count_active_q && dut.u_round_engine.count_armed_q &&
        dut.u_round_engine.first_word && tx_round >= 0 && tx_round < MAX_ROUNDS)
      engine_count[tx_round] = int'(dut.u_round_engine.count_end);
    if (active && dut.u_write_xbar.s_valid && dut.u_write_xbar.s_hold && dut.u_round_engine.params.round < MAX_ROUNDS)
      held[dut.u_round_engine.params.round]++;
  end

  // Host streams, with host_out checked against the final layout
  int host_words;
  int host_sent = 0;
  bit host_feed = 1'b0;
  int host_taken = 0;
  bit host_last_taken = 1'b0;
  bit host_in_ready_seen;
  bit host_out_valid_seen;
  bit host_out_last_seen;
  logic [255:0] host_out_data_seen;

  always @(negedge clk_core) begin
    host_in_ready_seen = host_in_ready;
    host_out_valid_seen = host_out_valid;
    host_out_last_seen = host_out_last;
    host_out_data_seen = host_out_data;
  end

  always @(posedge clk_core) begin
    logic [127:0] expected;
    if (host_in_valid_q && host_in_ready_seen) host_sent++;
    if (active && host_out_valid_seen) begin
      for (int lane = 0; lane < 2; lane++) begin
        expected = (host_taken * 2 + lane < peers * granules_per_block) ? final_granule(host_taken * 2 + lane) : '0;
        if (host_out_data_seen[lane*128 +: 128] !== expected) data_errors++;
      end
      host_taken++;
      if (host_out_last_seen) host_last_taken = 1'b1;
    end
    #0.01;
    host_in_valid_q = host_feed && (host_sent < host_words);
    for (int lane = 0; lane < 2; lane++)
      host_in_data_q[lane*128 +: 128] = granule_mark(KIND_HOST, HOST_ROUND, host_sent * 2 + lane);
  end

  // NIC egress side, never stalled
  bit           tx_valid_seen;
  bit           tx_header_seen;
  bit           tx_last_seen;
  logic [255:0] tx_data_seen;
  int           tx_out_round = -1;
  bit           tx_out_done [MAX_ROUNDS];
  longint       tx_out_done_at [MAX_ROUNDS];
  longint       net_cycle = 0;

  always @(negedge clk_net) begin
    tx_valid_seen = net_tx_valid;
    tx_header_seen = net_tx_header;
    tx_last_seen = net_tx_last;
    tx_data_seen = net_tx_data;
  end

  always @(posedge clk_net) begin
    net_cycle++;
    if (active && tx_valid_seen && tx_header_seen) begin
      tx_out_round = int'(tx_data_seen[35:32]);
      if (tx_out_round >= rounds || tx_data_seen[9:0] != 10'((rank + (1 << tx_out_round)) % peers) ||
          tx_data_seen[25:16] != 10'(rank) || tx_data_seen[63:48] != coll ||
          tx_data_seen[79:64] != 16'(beats_in[tx_out_round]))
        header_errors++;
    end
    if (active && tx_valid_seen && tx_last_seen && tx_out_round >= 0 && tx_out_round < MAX_ROUNDS) begin
      tx_out_done[tx_out_round] = 1'b1;
      tx_out_done_at[tx_out_round] = net_cycle;
    end
  end

  // NIC ingress side
  //
  // The peer's message of a round is offered once the block shows that
  // round's window: at once when the peer is ahead, 16 cycles after our own
  // message of the round has left when it is behind, or after a random wait
  // and then with a gap before one beat in eight.
  bit          rx_ready_seen;
  bit          rx_expect_seen;
  int          rx_round_seen;
  logic [15:0] rx_coll_seen;
  int          rx_round = 0;
  bit          rx_sending = 1'b0;
  int          rx_beat = 0;
  int          rx_delay [MAX_ROUNDS];
  bit          window_seen = 1'b0;
  longint      window_at;

  always @(negedge clk_net) begin
    rx_ready_seen = net_rx_ready;
    rx_expect_seen = net_rx_expect;
    rx_round_seen = int'(net_rx_round);
    rx_coll_seen = net_rx_coll_id;
  end

  task automatic drive_rx_beat();
    int first;
    rx_valid_q = 1'b1;
    rx_header_q = (rx_beat == 0);
    rx_last_q = (rx_beat == beats_in[rx_round]);
    rx_data_q = '0;
    if (rx_beat == 0) begin
      rx_data_q[9:0] = 10'(rank);
      rx_data_q[25:16] = 10'((rank - (1 << rx_round) + peers) % peers);
      rx_data_q[35:32] = 4'(rx_round);
      rx_data_q[63:48] = coll;
      rx_data_q[79:64] = 16'(beats_in[rx_round]);
    end else begin
      first = (rx_beat - 1) * 2;
      for (int lane = 0; lane < 2; lane++)
        if (first + lane < blocks_in[rx_round] * granules_per_block)
          rx_data_q[lane*128 +: 128] = granule_mark(KIND_ARRIVAL, 8'(rx_round), first + lane);
    end
  endtask

  always @(posedge clk_net) begin
    bit taken;
    bit window;
    bit due;
    taken = rx_valid_q && rx_ready_seen;
    #0.01;
    if (taken) rx_beat++;
    if (rx_sending && rx_beat > beats_in[rx_round]) begin
      rx_sending = 1'b0;
      rx_valid_q = 1'b0;
      rx_header_q = 1'b0;
      rx_last_q = 1'b0;
      rx_round++;
      window_seen = 1'b0;
    end
    if (rx_sending && taken && lag == LAG_RANDOM && $urandom_range(7) == 0) begin
      rx_valid_q = 1'b0;
    end else if (rx_sending) begin
      drive_rx_beat();
    end else if (active && rx_round < rounds) begin
      window = rx_expect_seen && (rx_round_seen == rx_round) && (rx_coll_seen == coll);
      if (window && !window_seen) begin
        window_seen = 1'b1;
        window_at = net_cycle;
      end
      case (lag)
        LAG_AHEAD: due = 1'b1;
        LAG_BEHIND: due = tx_out_done[rx_round] && (net_cycle >= tx_out_done_at[rx_round] + BEHIND_CYCLES);
        default: due = window_seen && (net_cycle >= window_at + rx_delay[rx_round]);
      endcase
      if (window && due) begin
        rx_sending = 1'b1;
        rx_beat = 0;
        drive_rx_beat();
      end
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    @(posedge hclk);
    #0.01;
    ahb_sel_q = 1'b1;
    ahb_addr_q = addr;
    ahb_trans_q = 2'b10;
    ahb_write_q = 1'b1;
    @(posedge hclk);
    #0.01;
    ahb_sel_q = 1'b0;
    ahb_trans_q = 2'b00;
    ahb_write_q = 1'b0;
    ahb_wdata_q = data;
    @(posedge hclk);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    @(posedge hclk);
    #0.01;
    ahb_sel_q = 1'b1;
    ahb_addr_q = addr;
    ahb_trans_q = 2'b10;
    ahb_write_q = 1'b0;
    @(posedge hclk);
    #0.01;
    ahb_sel_q = 1'b0;
    ahb_trans_q = 2'b00;
    @(negedge hclk);
    data = ahb_hrdata;
    @(posedge hclk);
  endtask

  // One collective
  int    worst = 0;
  string lag_name [3] = '{"ahead", "behind", "random"};

  task automatic run_case(int p, int b, int r, int peer_lag);
    logic [31:0] status;
    logic [31:0] turnaround;
    realtime     started;
    int          figure;
    int          header_figure;
    int          header_worst;
    int          case_worst;
    int          held_worst;
    string       figures;

    peers = p;
    rank = r;
    block_bytes = b;
    granules_per_block = b / 16;
    lag = peer_lag;
    rounds = $clog2(p);
    coll = coll + 16'd1;
    case_misses = 0;
    miss_lines.delete();
    for (int k = 0; k < MAX_ROUNDS; k++) begin
      blocks_in[k] = (k < rounds) ? blocks_of_round(p, k) : 0;
      beats_in[k] = (blocks_in[k] * b + 31) / 32;
      arrived[k] = 0;
      last_arrival[k] = -1;
      last_write[k] = -1;
      header_edge[k] = -1;
      first_data_edge[k] = -1;
      engine_count[k] = -1;
      held[k] = 0;
      tx_out_done[k] = 1'b0;
      rx_delay[k] = $urandom_range(RANDOM_LAG_CYCLES);
      for (int g = 0; g < MAX_GRANULES; g++) seen[k][g] = 1'b0;
    end
    tx_round = -1;
    tx_first_due = 1'b0;
    tx_out_round = -1;
    tag_errors = 0;
    stray_writes = 0;
    data_errors = 0;
    header_errors = 0;
    rx_round = 0;
    window_seen = 1'b0;
    host_words = (p * b + 31) / 32;
    host_sent = 0;
    host_taken = 0;
    host_last_taken = 1'b0;

    // Descriptor and START
    ahb_write(REG_PEERS, 32'(p));
    ahb_write(REG_RANK, 32'(r));
    ahb_write(REG_BLOCK_BYTES, 32'(b));
    ahb_write(REG_COLL_ID, 32'(coll));
    active = 1'b1;
    ahb_write(REG_CTRL, 32'h1);
    host_feed = 1'b1;
    started = $realtime;

    // Run to the last host_out word, then wait for BUSY to clear
    while (!host_last_taken && $realtime - started < CASE_LIMIT_NS) @(posedge hclk);
    status = 32'h1;
    while (status[0] && $realtime - started < CASE_LIMIT_NS) ahb_read(REG_STATUS, status);
    host_feed = 1'b0;
    active = 1'b0;
    ahb_read(REG_TURNAROUND, turnaround);

    // Collective checks
    if (!host_last_taken || status[0]) miss($sformatf("collective did not finish within %0.0f ns", CASE_LIMIT_NS));
    else if (!status[1] || status[15:8] != 0) miss($sformatf("STATUS %h, expected DONE without an error", status));
    if (host_taken != host_words) miss($sformatf("host_out gave %0d words, expected %0d", host_taken, host_words));
    if (data_errors != 0) miss($sformatf("%0d host_out granules differ from the expected blocks", data_errors));
    if (header_errors != 0) miss($sformatf("%0d net_tx headers differ from the expected ones", header_errors));
    if (tag_errors != 0) miss($sformatf("%0d arrival writes without the bank's arrival count", tag_errors));
    if (stray_writes != 0) miss($sformatf("%0d writes of arrival data outside its round", stray_writes));

    // Turnaround of every change of round
    case_worst = 0;
    header_worst = 0;
    held_worst = 0;
    figures = "";
    for (int k = 0; k < rounds; k++) if (held[k] > held_worst) held_worst = held[k];
    for (int k = 0; k + 1 < rounds; k++) begin
      if (last_arrival[k] < 0 || first_data_edge[k + 1] < 0 || header_edge[k + 1] < 0) begin
        miss($sformatf("round %0d to %0d not seen (%0d of %0d arrival granules written)", k, k + 1, arrived[k],
                       blocks_in[k] * granules_per_block));
        figures = {figures, " ?"};
        continue;
      end
      figure = int'(first_data_edge[k + 1] - last_arrival[k]);
      header_figure = int'(header_edge[k + 1] - last_arrival[k]);
      figures = {figures, $sformatf(" %0d", figure)};
      if (figure > case_worst) case_worst = figure;
      if (header_figure > header_worst) header_worst = header_figure;
      if (figure > bound) miss($sformatf("round %0d to %0d took %0d cycles, bound %0d", k, k + 1, figure, bound));
      if (header_figure <= 0) miss($sformatf("round %0d to %0d: header written before the last arrival", k, k + 1));
      if (last_write[k] > last_arrival[k])
        miss($sformatf("round %0d: a write %0d cycles after the last arrival", k, last_write[k] - last_arrival[k]));
      if (engine_count[k + 1] != figure)
        miss($sformatf("round %0d to %0d: probe %0d cycles, engine count %0d", k, k + 1, figure, engine_count[k + 1]));
    end
    if (rounds < 2) figures = " none";
    if (turnaround[31:8] != 0 || int'(turnaround[7:0]) != case_worst)
      miss($sformatf("TURNAROUND register %0d, probed worst %0d", turnaround, case_worst));
    if (case_worst > worst) worst = case_worst;

    $display("P %4d  B %2d  R %4d  peer %-6s  rounds %2d  turnaround%s  header %0d  held %0d  register %0d  %s",
             p, b, r, lag_name[peer_lag], rounds, figures, header_worst, held_worst, turnaround[7:0],
             (case_misses == 0) ? "pass" : "FAIL");
    foreach (miss_lines[i]) $display("%s", miss_lines[i]);
    if (case_misses > 4) $display("  and %0d more misses", case_misses - 4);
    misses += case_misses;
  endtask

  // Shapes: P = 768, 384 and 192 keep twice as many blocks as they send in
  // their last two rounds, and 341 x 48 B is the largest collective at 48 B.
  // The last fifteen have 8 to 341 granules per block.
  int shape_peers [$] = '{768, 384, 192, 1024, 512, 256, 64, 16, 8, 4, 4, 4, 4, 2,
                          1000, 341, 100, 100, 100, 100, 12, 12, 12, 12, 7, 7, 7, 7, 6, 6, 5, 5, 5, 5, 3, 3, 3, 3,
                          64, 120, 81, 66, 32, 16, 8, 5, 3, 100, 127, 33, 17, 9, 45};
  int shape_bytes [$] = '{16, 32, 64, 16, 32, 64, 48, 64, 48, 16, 32, 48, 64, 64,
                          16, 48, 16, 32, 48, 64, 16, 32, 48, 64, 16, 32, 48, 64, 16, 48, 16, 32, 48, 64, 16, 32, 48, 64,
                          128, 128, 192, 240, 512, 1024, 2048, 3264, 5456, 160, 128, 496, 960, 1808, 352};

  initial begin
    int cases = 0;
    int seed = 1;
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("bound %0d cycles, seed %0d", bound, seed);

    #20;
    rst_n = 1'b1;
    repeat (8) @(posedge hclk);

    // Ahead, behind, then two passes of random waits
    for (int pass = 0; pass < 4; pass++) begin
      for (int s = 0; s < shape_peers.size(); s++) begin
        run_case(shape_peers[s], shape_bytes[s], (shape_peers[s] * (2 * pass + 1)) / 8, (pass < LAG_RANDOM) ? pass : LAG_RANDOM);
        cases++;
      end
    end

    if (misses == 0) $display("TURNAROUND PASS worst %0d cycles", worst);
    else $display("TURNAROUND FAIL %0d misses in %0d cases, worst %0d cycles, bound %0d", misses, cases, worst, bound);
    $finish;
  end

endmodule
