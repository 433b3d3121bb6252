// Control crossing between hclk and clk_core.
// START and ABORT cross as toggles, and the descriptor is copied into a
// hold register with START so that the core can take it when the toggle
// arrives. Status goes back as a snapshot with a request toggle, and the
// next one is sent only after the hclk side has echoed the request. Each
// side also tells the other that it is in reset, and the toggle receivers
// keep tracking through their own reset so that no edge appears at release.
// The core also takes back the hclk side's view of its reset, and ignores
// START until that view has cleared.
module control_cdc (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        start_req,
  input  logic        abort_req,
  input  logic [10:0] desc_peers,
  input  logic [9:0]  desc_rank,
  input  logic [13:0] desc_block_bytes,
  input  logic [15:0] desc_coll_id,
  output logic        status_update,
  output logic        status_ended,
  output logic [7:0]  status_error,
  output logic [2:0]  status_phase,
  output logic [3:0]  status_round,
  output logic [7:0]  status_turnaround,
  output logic        core_in_reset,

  input  logic        clk,
  input  logic        rst_n,
  output logic        start_pulse,
  output logic        abort_pulse,
  output logic [10:0] peers,
  output logic [9:0]  rank,
  output logic [13:0] block_bytes,
  output logic [15:0] coll_id,
  output logic        hclk_in_reset,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [7:0]  core_error,
  input  logic [2:0]  core_phase,
  input  logic [3:0]  core_round,
  input  logic [7:0]  core_turnaround
);

  localparam int STATUS_BITS = 25;

  // hclk side
  logic                   start_toggle;
  logic                   abort_toggle;
  logic [10:0]            hold_peers;
  logic [9:0]             hold_rank;
  logic [13:0]            hold_block_bytes;
  logic [15:0]            hold_coll_id;
  logic                   hclk_resetting;
  logic                   status_toggle_synced;
  logic                   status_toggle_late;
  logic                   status_toggle_seen;
  logic                   status_capture;
  logic                   status_captured;
  logic                   status_echo;

  // core side
  logic                   start_synced;
  logic                   start_late;
  logic                   start_seen;
  logic                   start_edge;
  logic                   abort_synced;
  logic                   abort_late;
  logic                   abort_seen;
  logic                   abort_edge;
  logic                   core_resetting;
  logic                   core_reset_echo;
  logic                   busy_before;
  logic                   ended;
  logic                   ended_now;
  logic [STATUS_BITS-1:0] status_now;
  logic [STATUS_BITS-1:0] status_hold;
  logic                   snapshot_sent;
  logic                   status_toggle;
  logic                   status_ack;
  logic                   status_send;

  // hclk side: commands and descriptor hold
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      start_toggle <= 1'b0;
      abort_toggle <= 1'b0;
    end else begin
      start_toggle <= start_toggle ^ start_req;
      abort_toggle <= abort_toggle ^ abort_req;
    end
  end

  always_ff @(posedge hclk) begin
    if (start_req) begin
      hold_peers <= desc_peers;
      hold_rank <= desc_rank;
      hold_block_bytes <= desc_block_bytes;
      hold_coll_id <= desc_coll_id;
    end
  end

  // hclk side: reset indication out, core reset in
  always_ff @(posedge hclk) begin
    hclk_resetting <= ~hrst_n;
  end

  sync_bit u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_resetting),
    .q     (core_in_reset)
  );

  // hclk side: status receiver
  // The extra stage after the synchronizer lets core_in_reset arrive no
  // later than a request edge caused by the core reset itself.
  sync_bit u_status_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (status_toggle),
    .q     (status_toggle_synced)
  );

  always_ff @(posedge hclk) begin
    status_toggle_late <= status_toggle_synced;
    status_toggle_seen <= status_toggle_late;
  end

  assign status_capture = (status_toggle_late ^ status_toggle_seen) & hrst_n & ~core_in_reset;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      status_captured <= 1'b0;
      status_echo <= 1'b0;
      status_ended <= 1'b0;
      status_error <= '0;
      status_phase <= '0;
      status_round <= '0;
      status_turnaround <= '0;
    end else begin
      status_captured <= status_capture;
      if (status_capture) begin
        {status_echo, status_ended, status_error, status_phase, status_round, status_turnaround} <= status_hold;
      end
    end
  end

  // A snapshot counts only if it was taken after the core saw the latest
  // START, so a late one from the previous collective is dropped.
  assign status_update = status_captured & (status_echo == start_toggle);

  // core side: command receivers
  sync_bit u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_toggle),
    .q     (start_synced)
  );

  sync_bit u_abort_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (abort_toggle),
    .q     (abort_synced)
  );

  sync_bit u_hclk_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hclk_resetting),
    .q     (hclk_in_reset)
  );

  // A START that left the hclk side before it saw the core reset has been
  // ended there with ERROR = 5, and its toggle can arrive after the release.
  // The echo holds START off until the hclk side has seen the release. It has
  // no reset, because a clear by the core reset would open that window for two
  // cycles after the release.
  sync_bit u_core_reset_echo (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_reset_echo)
  );

  always_ff @(posedge clk) begin
    start_late <= start_synced;
    start_seen <= start_late;
    abort_late <= abort_synced;
    abort_seen <= abort_late;
  end

  assign start_edge = (start_late ^ start_seen) & rst_n & ~hclk_in_reset & ~core_reset_echo;
  assign abort_edge = (abort_late ^ abort_seen) & rst_n & ~hclk_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      abort_pulse <= 1'b0;
      peers <= '0;
      rank <= '0;
      block_bytes <= '0;
      coll_id <= '0;
    end else begin
      start_pulse <= start_edge;
      abort_pulse <= abort_edge;
      if (start_edge) begin
        peers <= hold_peers;
        rank <= hold_rank;
        block_bytes <= hold_block_bytes;
        coll_id <= hold_coll_id;
      end
    end
  end

  // core side: reset indication out
  always_ff @(posedge clk) begin
    core_resetting <= ~rst_n;
  end

  // core side: status sender
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_before <= 1'b0;
      ended <= 1'b0;
    end else begin
      busy_before <= core_busy;
      ended <= ended_now & ~start_edge;
    end
  end

  // The end goes out in the same snapshot as the idle phase.
  assign ended_now = ended | core_done | (busy_before & ~core_busy);
  assign status_now = {start_seen, ended_now, core_error, core_phase, core_round, core_turnaround};

  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_toggle_seen),
    .q     (status_ack)
  );

  assign status_send = (status_ack == status_toggle) & (~snapshot_sent | (status_now != status_hold));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_toggle <= 1'b0;
      snapshot_sent <= 1'b0;
    end else if (status_send) begin
      status_toggle <= ~status_toggle;
      snapshot_sent <= 1'b1;
    end
  end

  // The snapshot has no reset, because the hclk side can still be capturing
  // it when a core reset arrives. It changes only on an acknowledged send.
  always_ff @(posedge clk) begin
    if (rst_n && status_send) begin
      status_hold <= status_now;
    end
  end

endmodule
