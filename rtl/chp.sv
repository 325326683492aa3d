module chp
  import chp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic rst;

  logic ingest_allow;
  logic [3:0] ingest_slot;
  logic [3:0] ingest_users;
  logic ingest_open;
  logic ingest_close;
  logic ingest_kept;

  logic absorb_start;
  logic absorb_done;
  snap_ctx_t absorb_ctx;
  logic solve_start;
  logic solve_done;
  snap_ctx_t solve_ctx;
  logic predict_start;
  logic predict_done;
  snap_ctx_t predict_ctx;
  logic [1:0] frame;

  logic gate_ingest;
  logic gate_absorb;
  logic gate_solve;
  logic gate_predict;
  logic gclk_ingest;
  logic gclk_absorb;
  logic gclk_solve;
  logic gclk_predict;

  logic corr_saturated;
  logic solver_stopped;
  logic [15:0] solve_cycles;

  logic wr_valid;
  logic [3:0] wr_slot;
  logic [8:0] wr_addr;
  logic [127:0] wr_data;

  logic [SLOTS-1:0] abs_rd_en;
  logic [8:0] abs_rd_addr;
  logic [SLOTS-1:0] prd_rd_en;
  logic [8:0] prd_rd_addr;
  logic [SLOTS-1:0][127:0] slot_word;

  logic abs_cs_rd_en;
  logic [6:0] abs_cs_rd_entry;
  logic sol_cs_rd_en;
  logic [6:0] sol_cs_rd_entry;
  logic cs_wr_en;
  logic [6:0] cs_wr_entry;
  logic [ENTRY_BITS-1:0] cs_wr_data;
  logic [ENTRY_BITS-1:0] cs_rd_data;

  logic ts_wr_en;
  logic [6:0] ts_wr_entry;
  logic [TAPS_BITS-1:0] ts_wr_data;
  logic ts_rd_en;
  logic [6:0] ts_rd_entry;
  logic [TAPS_BITS-1:0] ts_rd_data;

  logic beat_valid;
  logic [127:0] beat_data;
  logic beat_last;
  logic beat_free;

  // register port, crossings, sequencer
  chp_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .rst            (rst),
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
    .solve_cycles   (solve_cycles)
  );

  // clock gates
  chp_clock_gate u_gate_ingest (
    .clk     (clk),
    .enable  (gate_ingest),
    .scan_en (scan_en),
    .gclk    (gclk_ingest)
  );

  chp_clock_gate u_gate_absorb (
    .clk     (clk),
    .enable  (gate_absorb),
    .scan_en (scan_en),
    .gclk    (gclk_absorb)
  );

  chp_clock_gate u_gate_solve (
    .clk     (clk),
    .enable  (gate_solve),
    .scan_en (scan_en),
    .gclk    (gclk_solve)
  );

  chp_clock_gate u_gate_predict (
    .clk     (clk),
    .enable  (gate_predict),
    .scan_en (scan_en),
    .gclk    (gclk_predict)
  );

  // ingress stream
  chp_ingress u_ingress (
    .clk           (clk),
    .gclk          (gclk_ingest),
    .rst           (rst),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .ingest_allow  (ingest_allow),
    .ingest_slot   (ingest_slot),
    .ingest_users  (ingest_users),
    .ingest_open   (ingest_open),
    .ingest_close  (ingest_close),
    .ingest_kept   (ingest_kept),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data)
  );

  // history store
  chp_history u_history (
    .clk         (clk),
    .gclk_write  (gclk_ingest),
    .rst         (rst),
    .wr_valid    (wr_valid),
    .wr_slot     (wr_slot),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .abs_rd_en   (abs_rd_en),
    .abs_rd_addr (abs_rd_addr),
    .prd_rd_en   (prd_rd_en),
    .prd_rd_addr (prd_rd_addr),
    .slot_word   (slot_word)
  );

  // correlation engine and store
  chp_corr_engine u_corr_engine (
    .clk            (gclk_absorb),
    .rst            (rst),
    .frame          (frame),
    .absorb_start   (absorb_start),
    .absorb_ctx     (absorb_ctx),
    .absorb_done    (absorb_done),
    .rd_en          (abs_rd_en),
    .rd_addr        (abs_rd_addr),
    .slot_word      (slot_word),
    .cs_rd_en       (abs_cs_rd_en),
    .cs_rd_entry    (abs_cs_rd_entry),
    .cs_rd_data     (cs_rd_data),
    .cs_wr_en       (cs_wr_en),
    .cs_wr_entry    (cs_wr_entry),
    .cs_wr_data     (cs_wr_data),
    .corr_saturated (corr_saturated)
  );

  chp_corr_store u_corr_store (
    .clk          (clk),
    .gclk_write   (gclk_absorb),
    .rst          (rst),
    .abs_rd_en    (abs_cs_rd_en),
    .abs_rd_entry (abs_cs_rd_entry),
    .sol_rd_en    (sol_cs_rd_en),
    .sol_rd_entry (sol_cs_rd_entry),
    .wr_en        (cs_wr_en),
    .wr_entry     (cs_wr_entry),
    .wr_data      (cs_wr_data),
    .rd_data      (cs_rd_data)
  );

  // solver and tap store
  chp_solver u_solver (
    .clk            (gclk_solve),
    .rst            (rst),
    .solve_start    (solve_start),
    .solve_ctx      (solve_ctx),
    .solve_done     (solve_done),
    .cs_rd_en       (sol_cs_rd_en),
    .cs_rd_entry    (sol_cs_rd_entry),
    .cs_rd_data     (cs_rd_data),
    .ts_wr_en       (ts_wr_en),
    .ts_wr_entry    (ts_wr_entry),
    .ts_wr_data     (ts_wr_data),
    .solver_stopped (solver_stopped),
    .solve_cycles   (solve_cycles)
  );

  chp_tap_store u_tap_store (
    .clk        (clk),
    .gclk_write (gclk_solve),
    .rst        (rst),
    .wr_en      (ts_wr_en),
    .wr_entry   (ts_wr_entry),
    .wr_data    (ts_wr_data),
    .rd_en      (ts_rd_en),
    .rd_entry   (ts_rd_entry),
    .rd_data    (ts_rd_data)
  );

  // predictor and egress stream
  chp_predictor u_predictor (
    .clk           (gclk_predict),
    .rst           (rst),
    .frame         (frame),
    .predict_start (predict_start),
    .predict_ctx   (predict_ctx),
    .predict_done  (predict_done),
    .rd_en         (prd_rd_en),
    .rd_addr       (prd_rd_addr),
    .slot_word     (slot_word),
    .ts_rd_en      (ts_rd_en),
    .ts_rd_entry   (ts_rd_entry),
    .ts_rd_data    (ts_rd_data),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_free     (beat_free)
  );

  chp_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_free     (beat_free),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
