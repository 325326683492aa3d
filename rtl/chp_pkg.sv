package chp_pkg;

  // sizing
  localparam int LANES = 5;

  // snapshot geometry
  localparam int USERS = 8;
  localparam int SUBBANDS = 16;
  localparam int ANTENNAS = 16;
  localparam int ENTRIES = USERS * SUBBANDS;
  localparam int WORDS = ENTRIES * ANTENNAS / 4;
  localparam int SLOTS = 9;
  localparam int LAGS = 9;
  localparam int TAPS = 8;
  localparam int ABSORB_GROUPS = (LAGS + LANES - 1) / LANES;
  localparam int PREDICT_GROUPS = (TAPS + LANES - 1) / LANES;
  localparam int EGRESS_DEPTH = 3;

  // number formats
  localparam int SAMPLE_W = 16;
  localparam int CORR_W = 24;
  localparam int TAP_W = 18;
  localparam int MU_W = 16;
  localparam int DELTA_W = 24;
  localparam int ENTRY_BITS = LAGS * 2 * CORR_W;
  localparam int TAPS_BITS = TAPS * 2 * TAP_W;

  // register reset values
  localparam logic [3:0] USERS_RESET = 4'd8;
  localparam logic [MU_W-1:0] MU_RESET = 16'hF2DD;
  localparam logic [MU_W-1:0] MU_MIN = 16'hC000;
  localparam logic [MU_W-1:0] MU_MAX = 16'hFF00;
  localparam logic [DELTA_W-1:0] DELTA_RESET = 24'h000100;

  // configuration and history of one snapshot, carried through its phases
  typedef struct packed {
    logic [3:0] users;
    logic [MU_W-1:0] mu;
    logic [DELTA_W-1:0] delta;
    logic fresh;
    logic [3:0] base;
    logic [SLOTS-1:0] valid;
  } snap_ctx_t;

  // configuration word, register port to core
  typedef struct packed {
    logic enable;
    logic restart;
    logic [3:0] users;
    logic [MU_W-1:0] mu;
    logic [DELTA_W-1:0] delta;
  } config_t;

  // status word, core to register port
  typedef struct packed {
    logic [3:0] busy;
    logic [15:0] snapshots;
    logic [15:0] dropped;
    logic [15:0] corr_saturations;
    logic [15:0] solver_stops;
    logic [15:0] solve_cycles;
  } status_t;

endpackage
