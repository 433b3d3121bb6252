module a2a_seq (
  input  logic         clk_core,
  input  logic         clk_net,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_net_n,
  input  logic         hresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_capture_sel,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [255:0] host_in_data,

  output logic         host_out_valid,
  input  logic         host_out_ready,
  output logic [255:0] host_out_data,
  output logic         host_out_last,

  output logic         net_tx_valid,
  input  logic         net_tx_ready,
  output logic [255:0] net_tx_data,
  output logic         net_tx_header,
  output logic         net_tx_last,

  input  logic         net_rx_valid,
  output logic         net_rx_ready,
  input  logic [255:0] net_rx_data,
  input  logic         net_rx_header,
  input  logic         net_rx_last,
  output logic         net_rx_expect,
  output logic [3:0]   net_rx_round,
  output logic [15:0]  net_rx_coll_id,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq
);

  import a2a_pkg::*;

  // Clocks
  logic core_clk;
  logic net_clk;
  logic ahb_clk;

  clock_controller #(
    .CAPTURE_SELECT(1'b0)
  ) u_clock_core (
    .pll_clk(clk_core),
    .scan_clk(scan_clk),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_capture_sel(scan_capture_sel),
    .clk_out(core_clk)
  );

  clock_controller #(
    .CAPTURE_SELECT(1'b1)
  ) u_clock_net (
    .pll_clk(clk_net),
    .scan_clk(scan_clk),
    .rst_n(rst_net_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_capture_sel(scan_capture_sel),
    .clk_out(net_clk)
  );

  clock_mux u_clock_ahb (
    .clk0(hclk),
    .clk1(scan_clk),
    .select(test_mode),
    .rst_n(hresetn),
    .clk_out(ahb_clk)
  );

  // Resets
  logic core_rst_n;
  logic net_rst_n;
  logic ahb_rst_n;

  reset_sync #(
    .INPUTS(2)
  ) u_reset_core (
    .clk(core_clk),
    .rst_in_n({rst_net_n, rst_core_n}),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  reset_sync #(
    .INPUTS(2)
  ) u_reset_net (
    .clk(net_clk),
    .rst_in_n({rst_net_n, rst_core_n}),
    .test_mode(test_mode),
    .rst_n(net_rst_n)
  );

  reset_sync #(
    .INPUTS(1)
  ) u_reset_ahb (
    .clk(ahb_clk),
    .rst_in_n(hresetn),
    .test_mode(test_mode),
    .rst_n(ahb_rst_n)
  );

  // Scan ports are stitched after placement
  assign scan_out = '0;

  // AHB registers
  logic        ahb_hreadyout_port;
  logic        start_req;
  logic        abort_req;
  logic [10:0] desc_peers;
  logic [9:0]  desc_rank;
  logic [13:0] desc_block_bytes;
  logic [15:0] desc_coll_id;
  logic        status_update;
  logic        status_ended;
  logic [7:0]  status_error;
  logic [2:0]  status_phase;
  logic [3:0]  status_round;
  logic [7:0]  status_turnaround;
  logic        core_in_reset;

  ahb_regs u_ahb_regs (
    .hclk(ahb_clk),
    .rst_n(ahb_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout_port),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .irq(ahb_irq),
    .start_req(start_req),
    .abort_req(abort_req),
    .desc_peers(desc_peers),
    .desc_rank(desc_rank),
    .desc_block_bytes(desc_block_bytes),
    .desc_coll_id(desc_coll_id),
    .status_update(status_update),
    .status_ended(status_ended),
    .status_error(status_error),
    .status_phase(status_phase),
    .status_round(status_round),
    .status_turnaround(status_turnaround),
    .core_in_reset(core_in_reset)
  );

  // Control crossing
  logic        start_pulse;
  logic        abort_pulse;
  logic [10:0] peers;
  logic [9:0]  rank;
  logic [13:0] block_bytes;
  logic [15:0] coll_id;
  logic        hclk_in_reset;
  logic        core_busy;
  logic        core_done;
  logic [7:0]  core_error;
  logic [1:0]  core_phase;
  logic [2:0]  phase;
  logic [3:0]  core_round;
  logic [7:0]  core_turnaround;

  control_cdc u_control_cdc (
    .hclk(ahb_clk),
    .hrst_n(ahb_rst_n),
    .start_req(start_req),
    .abort_req(abort_req),
    .desc_peers(desc_peers),
    .desc_rank(desc_rank),
    .desc_block_bytes(desc_block_bytes),
    .desc_coll_id(desc_coll_id),
    .status_update(status_update),
    .status_ended(status_ended),
    .status_error(status_error),
    .status_phase(status_phase),
    .status_round(status_round),
    .status_turnaround(status_turnaround),
    .core_in_reset(core_in_reset),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start_pulse(start_pulse),
    .abort_pulse(abort_pulse),
    .peers(peers),
    .rank(rank),
    .block_bytes(block_bytes),
    .coll_id(coll_id),
    .hclk_in_reset(hclk_in_reset),
    .core_busy(core_busy),
    .core_done(core_done),
    .core_error(core_error),
    .core_phase(phase),
    .core_round(core_round),
    .core_turnaround(core_turnaround)
  );

  // Descriptor arithmetic
  logic          setup_start;
  logic          setup_done;
  logic          desc_ok;
  logic [10:0]   gran_per_block;
  logic [11:0]   total;
  logic [11:0]   rank_gran;
  logic [11:0]   start_gran;
  logic [3:0]    rounds;
  logic [9:0]    words;
  logic          round_req;
  logic [3:0]    round_index;
  logic          round_ack;
  round_params_t round_out;

  mod_arith u_mod_arith (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .setup_start(setup_start),
    .peers(peers),
    .rank(rank),
    .block_bytes(block_bytes),
    .coll_id(coll_id),
    .setup_done(setup_done),
    .desc_ok(desc_ok),
    .gran_per_block(gran_per_block),
    .total(total),
    .rank_gran(rank_gran),
    .start_gran(start_gran),
    .rounds(rounds),
    .words(words),
    .round_req(round_req),
    .round_index(round_index),
    .round_ack(round_ack),
    .round_out(round_out)
  );

  // Round engine
  logic          ingress_done;
  logic          wr_idle;
  logic [11:0]   copy_written;
  logic [11:0]   arr_written;
  logic [11:0]   ing_written;
  logic          send_done;
  logic          first_word;
  logic          tx_idle;
  logic [1:0]    rx_error;
  logic          egress_done;
  round_params_t params;
  round_params_t next_params;
  logic          advance;
  logic          next_round;
  logic          round_start;
  logic          egress_start;
  logic          flush;
  logic          arrival_hold;
  logic          arrival_wait;
  logic          rx_win_valid;
  logic [3:0]    rx_win_round;
  logic [15:0]   rx_win_coll;
  logic          rx_win_toggle;

  round_engine u_round_engine (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(start_pulse),
    .abort(abort_pulse),
    .hclk_reset_seen(hclk_in_reset),
    .setup_start(setup_start),
    .setup_done(setup_done),
    .desc_ok(desc_ok),
    .rounds(rounds),
    .round_req(round_req),
    .round_index(round_index),
    .round_ack(round_ack),
    .round_out(round_out),
    .ingress_done(ingress_done),
    .wr_idle(wr_idle),
    .copy_written(copy_written),
    .arr_written(arr_written),
    .send_done(send_done),
    .first_word(first_word),
    .tx_idle(tx_idle),
    .rx_error(rx_error),
    .egress_done(egress_done),
    .phase(phase),
    .params(params),
    .next_params(next_params),
    .advance(advance),
    .next_round(next_round),
    .round_start(round_start),
    .egress_start(egress_start),
    .flush(flush),
    .arrival_hold(arrival_hold),
    .arrival_wait(arrival_wait),
    .status_busy(core_busy),
    .status_done(core_done),
    .status_error(core_error),
    .status_round(core_round),
    .status_phase(core_phase),
    .turnaround_max(core_turnaround),
    .rx_win_valid(rx_win_valid),
    .rx_win_round(rx_win_round),
    .rx_win_coll(rx_win_coll),
    .rx_win_toggle(rx_win_toggle)
  );

  // Host ingress
  logic             host_in_ready_port;
  logic [1:0]       ing_valid;
  logic [1:0][9:0]  ing_slot;
  logic [1:0][127:0] ing_data;
  logic [1:0][1:0]  ing_gran;
  logic             ing_ready;

  host_ingress u_host_ingress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .phase(phase),
    .total(total),
    .start_gran(start_gran),
    .words(words),
    .host_in_valid(host_in_valid),
    .host_in_ready(host_in_ready_port),
    .host_in_data(host_in_data),
    .ing_valid(ing_valid),
    .ing_slot(ing_slot),
    .ing_data(ing_data),
    .ing_gran(ing_gran),
    .ing_ready(ing_ready),
    .ingress_done(ingress_done)
  );

  // Read scheduling and bank read port
  logic             sched_rd_en;
  logic             sched_rd_half;
  logic [7:0]       sched_rd_row;
  logic             egress_rd_en;
  logic             egress_rd_half;
  logic [7:0]       egress_rd_row;
  logic             bank_rd_en;
  logic             bank_rd_half;
  logic [7:0]       bank_rd_row;
  logic [511:0]     row_data;
  logic             row_credit;
  logic             md_en;
  logic [LANES-1:0] md_valid;
  logic [LANES-1:0] md_fate;
  logic [7:0]       md_row;

  read_sched u_read_sched (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .advance(advance),
    .next_round(next_round),
    .params(params),
    .next_params(next_params),
    .row_credit(row_credit),
    .rd_en(sched_rd_en),
    .rd_half(sched_rd_half),
    .rd_row(sched_rd_row),
    .md_en(md_en),
    .md_valid(md_valid),
    .md_fate(md_fate),
    .md_row(md_row)
  );

  // Host egress owns the read port in its phase
  assign bank_rd_en = (phase == PHASE_EGRESS) ? egress_rd_en : sched_rd_en;
  assign bank_rd_half = (phase == PHASE_EGRESS) ? egress_rd_half : sched_rd_half;
  assign bank_rd_row = (phase == PHASE_EGRESS) ? egress_rd_row : sched_rd_row;

  // Read crossbar
  logic             sd_valid;
  logic [3:0]       sd_count;
  logic [511:0]     sd_data;
  logic             sd_ready;
  logic             cp_valid;
  logic [7:0]       cp_row;
  logic [3:0]       cp_en;
  logic [511:0]     cp_data;
  logic [3:0][1:0]  cp_gran;
  logic             cp_ready;

  read_xbar u_read_xbar (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .rd_data(row_data),
    .md_en(md_en),
    .md_valid(md_valid),
    .md_fate(md_fate),
    .md_row(md_row),
    .row_credit(row_credit),
    .sd_valid(sd_valid),
    .sd_count(sd_count),
    .sd_data(sd_data),
    .sd_ready(sd_ready),
    .cp_valid(cp_valid),
    .cp_row(cp_row),
    .cp_en(cp_en),
    .cp_data(cp_data),
    .cp_gran(cp_gran),
    .cp_ready(cp_ready)
  );

  // Network egress packing
  logic                  txf_wr_en;
  logic [FIFO_WIDTH-1:0] txf_wr_data;
  logic                  txf_full;

  egress_packer u_egress_packer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .advance(advance),
    .next_round(next_round),
    .next_params(next_params),
    .rank(rank),
    .sd_valid(sd_valid),
    .sd_count(sd_count),
    .sd_data(sd_data),
    .sd_ready(sd_ready),
    .txf_wr_en(txf_wr_en),
    .txf_wr_data(txf_wr_data),
    .txf_full(txf_full),
    .first_word(first_word),
    .send_done(send_done),
    .tx_idle(tx_idle)
  );

  // Network ingress unpacking
  logic                  rxf_empty;
  logic                  rxf_rd_en;
  logic [FIFO_WIDTH-1:0] rxf_rd_data;
  logic                  ar_valid;
  logic [2:0]            ar_count;
  logic [255:0]          ar_data;
  logic                  ar_final;
  logic                  ar_ready;

  ingress_unpacker u_ingress_unpacker (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .phase(phase),
    .round_start(round_start),
    .params(params),
    .rank(rank),
    .rxf_empty(rxf_empty),
    .rxf_rd_en(rxf_rd_en),
    .rxf_rd_data(rxf_rd_data),
    .ar_valid(ar_valid),
    .ar_count(ar_count),
    .ar_data(ar_data),
    .ar_final(ar_final),
    .ar_ready(ar_ready),
    .rx_error(rx_error)
  );

  // Write crossbar and bank scheduler
  logic [3:0]        bw_en;
  logic [3:0]        bw_half;
  logic [3:0][7:0]   bw_row;
  logic [3:0][127:0] bw_data;
  logic [3:0][1:0]   bw_copy_gran;
  logic [3:0][1:0]   bw_arr_gran;
  logic [3:0][1:0]   bp_copy_gran;
  logic [3:0][1:0]   bp_arr_gran;

  write_xbar u_write_xbar (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .phase(phase),
    .params(params),
    .round_start(round_start),
    .arrival_hold(arrival_hold),
    .arrival_wait(arrival_wait),
    .ing_valid(ing_valid),
    .ing_slot(ing_slot),
    .ing_data(ing_data),
    .ing_gran(ing_gran),
    .ing_ready(ing_ready),
    .cp_valid(cp_valid),
    .cp_row(cp_row),
    .cp_en(cp_en),
    .cp_data(cp_data),
    .cp_gran(cp_gran),
    .cp_ready(cp_ready),
    .ar_valid(ar_valid),
    .ar_count(ar_count),
    .ar_data(ar_data),
    .ar_final(ar_final),
    .ar_ready(ar_ready),
    .bw_en(bw_en),
    .bw_half(bw_half),
    .bw_row(bw_row),
    .bw_data(bw_data),
    .bw_copy_gran(bw_copy_gran),
    .bw_arr_gran(bw_arr_gran),
    .bp_copy_gran(bp_copy_gran),
    .bp_arr_gran(bp_arr_gran),
    .copy_written(copy_written),
    .arr_written(arr_written),
    .ing_written(ing_written),
    .wr_idle(wr_idle)
  );

  // Staging banks, one macro pair each
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    bank_pair #(
      .BANK(bank)
    ) u_bank_pair (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .rd_en(bank_rd_en),
      .rd_half(bank_rd_half),
      .rd_row(bank_rd_row),
      .rd_data(row_data[bank*128 +: 128]),
      .wr_en(bw_en[bank]),
      .wr_half(bw_half[bank]),
      .wr_row(bw_row[bank]),
      .wr_data(bw_data[bank]),
      .wr_copy_gran(bw_copy_gran[bank]),
      .wr_arr_gran(bw_arr_gran[bank]),
      .held_copy_gran(bp_copy_gran[bank]),
      .held_arr_gran(bp_arr_gran[bank])
    );
  end

  // Host egress
  logic host_out_valid_port;

  host_egress u_host_egress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .egress_start(egress_start),
    .read_half(rounds[0]),
    .gran_per_block(gran_per_block),
    .total(total),
    .rank_gran(rank_gran),
    .words(words),
    .rd_en(egress_rd_en),
    .rd_half(egress_rd_half),
    .rd_row(egress_rd_row),
    .rd_data(row_data),
    .host_out_valid(host_out_valid_port),
    .host_out_ready(host_out_ready),
    .host_out_data(host_out_data),
    .host_out_last(host_out_last),
    .egress_done(egress_done)
  );

  // Network FIFOs
  logic [FIFO_WIDTH-1:0] txf_rd_data;
  logic                  txf_empty;
  logic [4:0]            txf_count;
  logic                  txf_rd_en;
  logic [4:0]            txf_wr_count;
  logic                  rxf_wr_en;
  logic [FIFO_WIDTH-1:0] rxf_wr_data;
  logic                  rxf_full;
  logic [4:0]            rxf_wr_count;
  logic [4:0]            rxf_rd_count;

  async_fifo #(
    .WIDTH(FIFO_WIDTH),
    .DEPTH(FIFO_DEPTH),
    .WR_STEP_MAX(2),
    .RD_STEP_MAX(1)
  ) u_tx_fifo (
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_en(txf_wr_en),
    .wr_data(txf_wr_data),
    .wr_full(txf_full),
    .wr_count(txf_wr_count),
    .rd_clk(net_clk),
    .rd_rst_n(net_rst_n),
    .rd_en(txf_rd_en),
    .rd_data(txf_rd_data),
    .rd_empty(txf_empty),
    .rd_count(txf_count),
    .scan_en(scan_en)
  );

  async_fifo #(
    .WIDTH(FIFO_WIDTH),
    .DEPTH(FIFO_DEPTH),
    .WR_STEP_MAX(1),
    .RD_STEP_MAX(2)
  ) u_rx_fifo (
    .wr_clk(net_clk),
    .wr_rst_n(net_rst_n),
    .wr_en(rxf_wr_en),
    .wr_data(rxf_wr_data),
    .wr_full(rxf_full),
    .wr_count(rxf_wr_count),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_en(rxf_rd_en),
    .rd_data(rxf_rd_data),
    .rd_empty(rxf_empty),
    .rd_count(rxf_rd_count),
    .scan_en(scan_en)
  );

  // Network ports
  logic net_tx_valid_port;
  logic net_rx_ready_port;
  logic net_rx_expect_port;

  net_tx_port u_net_tx_port (
    .clk(net_clk),
    .rst_n(net_rst_n),
    .txf_rd_data(txf_rd_data),
    .txf_empty(txf_empty),
    .txf_count(txf_count),
    .txf_rd_en(txf_rd_en),
    .net_tx_valid(net_tx_valid_port),
    .net_tx_ready(net_tx_ready),
    .net_tx_data(net_tx_data),
    .net_tx_header(net_tx_header),
    .net_tx_last(net_tx_last)
  );

  net_rx_port u_net_rx_port (
    .clk(net_clk),
    .rst_n(net_rst_n),
    .net_rx_valid(net_rx_valid),
    .net_rx_ready(net_rx_ready_port),
    .net_rx_data(net_rx_data),
    .net_rx_header(net_rx_header),
    .net_rx_last(net_rx_last),
    .net_rx_expect(net_rx_expect_port),
    .net_rx_round(net_rx_round),
    .net_rx_coll_id(net_rx_coll_id),
    .rx_win_valid(rx_win_valid),
    .rx_win_round(rx_win_round),
    .rx_win_coll(rx_win_coll),
    .rx_win_toggle(rx_win_toggle),
    .rxf_wr_en(rxf_wr_en),
    .rxf_wr_data(rxf_wr_data),
    .rxf_count(rxf_wr_count)
  );

  // Handshake outputs held low while the logic behind them is in reset
  assign host_in_ready = host_in_ready_port & core_rst_n;
  assign host_out_valid = host_out_valid_port & core_rst_n;
  assign net_tx_valid = net_tx_valid_port & net_rst_n;
  assign net_rx_ready = net_rx_ready_port & net_rst_n;
  assign net_rx_expect = net_rx_expect_port & net_rst_n;
  assign ahb_hreadyout = ahb_hreadyout_port & ahb_rst_n;

endmodule
