// AHB-Lite register slave.
// We take an address phase at every hclk rise with HREADY high and hold it
// until its data phase completes: writes take effect then, and read data is
// registered from the registers' next values, so a read right after a write
// returns the written value. START is checked against the descriptor here,
// and the collective's end arrives as a status snapshot from the core.
module ahb_regs (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        hsel,
  // Byte lanes, SEQ against NONSEQ and the upper data half carry nothing here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic        start_req,
  output logic        abort_req,
  output logic [10:0] desc_peers,
  output logic [9:0]  desc_rank,
  output logic [13:0] desc_block_bytes,
  output logic [15:0] desc_coll_id,

  input  logic        status_update,
  input  logic        status_ended,
  input  logic [7:0]  status_error,
  input  logic [2:0]  status_phase,
  input  logic [3:0]  status_round,
  input  logic [7:0]  status_turnaround,
  input  logic        core_in_reset
);

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_PEERS       = 10'h002;
  localparam logic [9:0] ADDR_RANK        = 10'h003;
  localparam logic [9:0] ADDR_BLOCK_BYTES = 10'h004;
  localparam logic [9:0] ADDR_COLL_ID     = 10'h005;
  localparam logic [9:0] ADDR_STATUS      = 10'h006;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h007;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h008;
  localparam logic [9:0] ADDR_TURNAROUND  = 10'h009;

  localparam logic [31:0] ID_VALUE = 32'hA2A5_0401;

  logic        address_phase;
  logic        data_pending;
  logic        data_waited;
  logic        data_write;
  logic [9:0]  data_addr;
  logic        write_enable;

  logic [10:0] peers_q;
  logic [9:0]  rank_q;
  logic [13:0] block_bytes_q;
  logic [15:0] coll_id_q;
  logic        busy_q;
  logic        done_q;
  logic [7:0]  error_q;
  logic [1:0]  phase_q;
  logic [3:0]  round_q;
  logic [1:0]  irq_status_q;
  logic [1:0]  irq_enable_q;
  logic [7:0]  turnaround_q;
  logic [10:0] accepted_peers;
  logic [9:0]  accepted_rank;
  logic [13:0] accepted_block_bytes;
  logic [15:0] accepted_coll_id;

  logic [10:0] peers_d;
  logic [9:0]  rank_d;
  logic [13:0] block_bytes_d;
  logic [15:0] coll_id_d;
  logic        busy_d;
  logic        done_d;
  logic [7:0]  error_d;
  logic [1:0]  phase_d;
  logic [3:0]  round_d;
  logic [1:0]  irq_status_d;
  logic [1:0]  irq_enable_d;
  logic [7:0]  turnaround_d;

  logic        ctrl_write;
  logic        start_try;
  logic [24:0] total_bytes;
  logic        descriptor_ok;
  logic        refuse;
  logic        start_accept;
  logic        start_pending;
  logic        pending_abort;
  logic        end_event;
  logic        reset_event;
  logic        end_done;
  logic        end_error;
  logic [1:0]  phase_map;
  logic [9:0]  read_addr;
  logic        read_load;
  logic [31:0] read_data;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // Address and data phase
  // These flops take no reset, because a transfer that the bus presents in
  // the first two hclk rises after hresetn returns high must be kept until
  // the reset has ended. A data phase waits only while this side is in
  // reset, which ends two rises after the release, so a transfer still
  // waiting at its second wait was taken in the reset or cut by it, and is
  // dropped there. hresetn itself reaches only the reset synchronizer.
  assign address_phase = hsel & hready & htrans[1];
  assign write_enable = data_pending & data_write & hready;

  always_ff @(posedge hclk) begin
    if (hready) begin
      data_pending <= address_phase;
      data_waited <= 1'b0;
      data_write <= hwrite;
      data_addr <= haddr[11:2];
    end else begin
      data_pending <= data_pending & ~data_waited;
      data_waited <= 1'b1;
    end
  end

  // Descriptor check
  assign total_bytes = peers_q * block_bytes_q;
  assign descriptor_ok = (peers_q >= 11'd2)
                       & (peers_q <= 11'd1024)
                       & ({1'b0, rank_q} < peers_q)
                       & (block_bytes_q != 14'd0)
                       & (block_bytes_q[3:0] == 4'd0)
                       & (total_bytes <= 25'd16384);

  // Commands
  assign ctrl_write = write_enable & (data_addr == ADDR_CTRL);
  assign start_try = ctrl_write & hwdata[0] & ~busy_q;
  assign start_accept = start_try & descriptor_ok;
  assign refuse = start_try & ~descriptor_ok;

  // A START taken while the core is still in reset waits for the release,
  // because the core's toggle receiver absorbs any edge during its reset.
  assign start_req = (start_accept | start_pending) & ~core_in_reset;
  assign pending_abort = ctrl_write & hwdata[1] & start_pending;
  assign abort_req = ctrl_write & hwdata[1] & busy_q & ~start_pending;

  // Collective end
  assign end_event = status_update & status_ended & busy_q & ~core_in_reset & ~start_pending;
  assign reset_event = core_in_reset & busy_q & ~start_pending & ~start_accept;
  assign end_done = end_event & (status_error == a2a_pkg::ERR_NONE);
  assign end_error = end_event & (status_error != a2a_pkg::ERR_NONE);

  always_comb begin
    case (status_phase)
      a2a_pkg::PHASE_SETUP:   phase_map = 2'd1;
      a2a_pkg::PHASE_INGRESS: phase_map = 2'd1;
      a2a_pkg::PHASE_ROUNDS:  phase_map = 2'd2;
      a2a_pkg::PHASE_EGRESS:  phase_map = 2'd3;
      default:       phase_map = 2'd0;
    endcase
  end

  // Next register values
  always_comb begin
    peers_d = peers_q;
    rank_d = rank_q;
    block_bytes_d = block_bytes_q;
    coll_id_d = coll_id_q;
    irq_enable_d = irq_enable_q;
    irq_status_d = irq_status_q;
    busy_d = busy_q;
    done_d = done_q;
    error_d = error_q;
    phase_d = phase_q;
    round_d = round_q;
    turnaround_d = turnaround_q;

    if (write_enable) begin
      case (data_addr)
        ADDR_PEERS:       peers_d = hwdata[10:0];
        ADDR_RANK:        rank_d = hwdata[9:0];
        ADDR_BLOCK_BYTES: block_bytes_d = hwdata[13:0];
        ADDR_COLL_ID:     coll_id_d = hwdata[15:0];
        ADDR_IRQ_ENABLE:  irq_enable_d = hwdata[1:0];
        ADDR_IRQ_STATUS:  irq_status_d = irq_status_q & ~hwdata[1:0];
        default:          ;
      endcase
    end

    // Idle snapshots from before START or after the end are not shown
    if (status_update && busy_q && phase_map != 2'd0) begin
      phase_d = phase_map;
      round_d = status_round;
      turnaround_d = status_turnaround;
    end

    if (start_accept) begin
      busy_d = 1'b1;
      done_d = 1'b0;
      error_d = a2a_pkg::ERR_NONE;
      phase_d = 2'd1;
      round_d = 4'd0;
      turnaround_d = 8'd0;
    end

    if (refuse) begin
      error_d = a2a_pkg::ERR_BAD_DESCRIPTOR;
    end

    if (end_event) begin
      busy_d = 1'b0;
      done_d = end_done;
      error_d = status_error;
      phase_d = 2'd0;
      round_d = 4'd0;
    end

    if (pending_abort) begin
      busy_d = 1'b0;
      error_d = a2a_pkg::ERR_ABORTED;
      phase_d = 2'd0;
      round_d = 4'd0;
    end

    if (reset_event) begin
      busy_d = 1'b0;
      error_d = a2a_pkg::ERR_RESET;
      phase_d = 2'd0;
      round_d = 4'd0;
    end

    // A set in the same cycle as a write-one-to-clear wins.
    irq_status_d[0] = irq_status_d[0] | end_done;
    irq_status_d[1] = irq_status_d[1] | refuse | end_error | reset_event | pending_abort;
  end

  // Read data from next values
  // A read whose data phase waits is loaded again from its held address.
  assign read_addr = hready ? haddr[11:2] : data_addr;
  assign read_load = hready ? (address_phase & ~hwrite) : (data_pending & ~data_waited & ~data_write);

  always_comb begin
    case (read_addr)
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_PEERS:       read_data = {21'd0, peers_d};
      ADDR_RANK:        read_data = {22'd0, rank_d};
      ADDR_BLOCK_BYTES: read_data = {18'd0, block_bytes_d};
      ADDR_COLL_ID:     read_data = {16'd0, coll_id_d};
      ADDR_STATUS:      read_data = {16'd0, error_d, round_d, phase_d, done_d, busy_d};
      ADDR_IRQ_STATUS:  read_data = {30'd0, irq_status_d};
      ADDR_IRQ_ENABLE:  read_data = {30'd0, irq_enable_d};
      ADDR_TURNAROUND:  read_data = {24'd0, turnaround_d};
      default:          read_data = 32'd0;
    endcase
  end

  // Registers
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      peers_q <= '0;
      rank_q <= '0;
      block_bytes_q <= '0;
      coll_id_q <= '0;
      irq_enable_q <= '0;
      irq_status_q <= '0;
      busy_q <= 1'b0;
      start_pending <= 1'b0;
      done_q <= 1'b0;
      error_q <= '0;
      phase_q <= '0;
      round_q <= '0;
      turnaround_q <= '0;
      irq <= 1'b0;
    end else begin
      peers_q <= peers_d;
      rank_q <= rank_d;
      block_bytes_q <= block_bytes_d;
      coll_id_q <= coll_id_d;
      irq_enable_q <= irq_enable_d;
      irq_status_q <= irq_status_d;
      busy_q <= busy_d;
      start_pending <= (start_accept | start_pending) & core_in_reset & ~pending_abort;
      done_q <= done_d;
      error_q <= error_d;
      phase_q <= phase_d;
      round_q <= round_d;
      turnaround_q <= turnaround_d;
      irq <= |(irq_status_d & irq_enable_d);
    end
  end

  // Read data
  always_ff @(posedge hclk) begin
    hrdata <= read_load ? read_data : 32'd0;
  end

  // Descriptor to the crossing
  // A START held through a core reset goes out with the descriptor that was
  // checked, because the host may rewrite the registers before the release.
  always_ff @(posedge hclk) begin
    if (start_accept) begin
      accepted_peers <= peers_q;
      accepted_rank <= rank_q;
      accepted_block_bytes <= block_bytes_q;
      accepted_coll_id <= coll_id_q;
    end
  end

  assign desc_peers = start_pending ? accepted_peers : peers_q;
  assign desc_rank = start_pending ? accepted_rank : rank_q;
  assign desc_block_bytes = start_pending ? accepted_block_bytes : block_bytes_q;
  assign desc_coll_id = start_pending ? accepted_coll_id : coll_id_q;

endmodule
