module chp_control
  import chp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        rst,

  output logic        ingest_allow,
  output logic [3:0]  ingest_slot,
  output logic [3:0]  ingest_users,
  input  logic        ingest_open,
  input  logic        ingest_close,
  input  logic        ingest_kept,

  output logic        absorb_start,
  output snap_ctx_t   absorb_ctx,
  input  logic        absorb_done,
  output logic        solve_start,
  output snap_ctx_t   solve_ctx,
  input  logic        solve_done,
  output logic        predict_start,
  output snap_ctx_t   predict_ctx,
  input  logic        predict_done,

  output logic [1:0]  frame,
  output logic        gate_ingest,
  output logic        gate_absorb,
  output logic        gate_solve,
  output logic        gate_predict,

  input  logic        corr_saturated,
  input  logic        solver_stopped,
  input  logic [15:0] solve_cycles
);

  logic core_reset_h;
  logic ahb_run_c;
  logic ahb_reset_c;

  config_t config_word;
  logic config_dirty;
  logic config_sent;
  logic config_delivered;
  logic config_in_flight;
  logic config_waiting;
  logic config_hold;
  config_t cfg;
  logic cfg_valid;
  logic cfg_loaded;

  status_t status_core;
  status_t status_ahb;

  // core reset, registered once
  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // each reset as seen in the other domain
  chp_sync u_sync_core_reset (
    .clk (hclk),
    .d   (rst),
    .q   (core_reset_h)
  );

  chp_sync u_sync_ahb_reset (
    .clk (clk),
    .d   (hresetn),
    .q   (ahb_run_c)
  );

  assign ahb_reset_c = ~ahb_run_c;

  // register port
  chp_ahb_regs u_ahb_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .core_reset       (core_reset_h),
    .config_word      (config_word),
    .config_dirty     (config_dirty),
    .config_sent      (config_sent),
    .config_delivered (config_delivered),
    .config_in_flight (config_in_flight),
    .status           (status_ahb)
  );

  // crossings
  chp_config_xfer u_config_xfer (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .core_reset_h     (core_reset_h),
    .config_word      (config_word),
    .config_dirty     (config_dirty),
    .config_sent      (config_sent),
    .config_delivered (config_delivered),
    .config_in_flight (config_in_flight),
    .clk              (clk),
    .rst              (rst),
    .ahb_reset_c      (ahb_reset_c),
    .config_hold      (config_hold),
    .config_waiting   (config_waiting),
    .cfg              (cfg),
    .cfg_valid        (cfg_valid),
    .cfg_loaded       (cfg_loaded)
  );

  chp_status_xfer u_status_xfer (
    .clk          (clk),
    .rst          (rst),
    .ahb_reset_c  (ahb_reset_c),
    .status_core  (status_core),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .core_reset_h (core_reset_h),
    .status_ahb   (status_ahb)
  );

  // sequencer
  chp_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .cfg_loaded     (cfg_loaded),
    .config_waiting (config_waiting),
    .config_hold    (config_hold),
    .ingest_allow   (ingest_allow),
    .ingest_slot    (ingest_slot),
    .ingest_users   (ingest_users),
    .ingest_open    (ingest_open),
    .ingest_close   (ingest_close),
    .ingest_kept    (ingest_kept),
    .absorb_start   (absorb_start),
    .absorb_ctx     (absorb_ctx),
    .absorb_done    (absorb_done),
    .solve_start    (solve_start),
    .solve_ctx      (solve_ctx),
    .solve_done     (solve_done),
    .predict_start  (predict_start),
    .predict_ctx    (predict_ctx),
    .predict_done   (predict_done),
    .frame          (frame),
    .gate_ingest    (gate_ingest),
    .gate_absorb    (gate_absorb),
    .gate_solve     (gate_solve),
    .gate_predict   (gate_predict),
    .corr_saturated (corr_saturated),
    .solver_stopped (solver_stopped),
    .solve_cycles   (solve_cycles),
    .status         (status_core)
  );

endmodule
