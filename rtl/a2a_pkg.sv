package a2a_pkg;

  // Phases
  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_SETUP   = 3'd1;
  localparam logic [2:0] PHASE_INGRESS = 3'd2;
  localparam logic [2:0] PHASE_ROUNDS  = 3'd3;
  localparam logic [2:0] PHASE_EGRESS  = 3'd4;

  // Error codes
  localparam logic [7:0] ERR_NONE           = 8'd0;
  localparam logic [7:0] ERR_BAD_DESCRIPTOR = 8'd1;
  localparam logic [7:0] ERR_BAD_HEADER     = 8'd2;
  localparam logic [7:0] ERR_BAD_LENGTH     = 8'd3;
  localparam logic [7:0] ERR_ABORTED        = 8'd4;
  localparam logic [7:0] ERR_RESET          = 8'd5;

  // Granules of a 64-byte row, 16 bytes each
  localparam int LANES = 4;
  localparam int GRANULE_WIDTH = 512 / LANES;
  localparam int WORD_GRANULES = LANES / 2;

  // Rows that the read crossbar can hold ahead of its output registers
  localparam int READ_CREDITS = 3;

  // FIFO word: {last, header, data}
  localparam int FIFO_WIDTH = 258;
  localparam int FIFO_DEPTH = 16;

  typedef struct packed {
    logic [3:0]  round;
    logic [11:0] run_len;
    logic [11:0] total;
    logic [11:0] send_gran;
    logic [11:0] keep_gran;
    logic [8:0]  beats;
    logic        src_half;
    logic [9:0]  dest_rank;
    logic [9:0]  src_rank;
    logic [15:0] coll_id;
  } round_params_t;

endpackage
