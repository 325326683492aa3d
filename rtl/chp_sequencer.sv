module chp_sequencer
  import chp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  config_t     cfg,
  input  logic        cfg_valid,
  input  logic        cfg_loaded,
  input  logic        config_waiting,
  output logic        config_hold,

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
  input  logic [15:0] solve_cycles,
  output status_t     status
);

  logic ingest_busy;
  logic restart_pending;
  logic [3:0] head;
  logic [3:0] kept_users;
  logic kept_fresh;
  logic [SLOTS-1:0] kept_slot;
  logic [SLOTS-1:0] kept_valid;

  logic absorb_wait;
  logic absorb_run;
  logic absorb_after;
  logic absorb_go;
  logic solve_wait;
  logic solve_run;
  logic solve_after;
  logic solve_go;
  logic predict_wait;
  logic predict_run;
  logic predict_after;
  logic predict_behind;

  logic count_kept;
  logic count_dropped;
  logic count_saturated;
  logic count_stopped;
  logic [15:0] snapshots;
  logic [15:0] dropped;
  logic [15:0] corr_saturations;
  logic [15:0] solver_stops;

  // frame counter
  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= '0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  // ingest start rule
  assign ingest_slot = (head == 4'(SLOTS - 1)) ? 4'd0 : head + 4'd1;
  assign ingest_users = cfg.users;
  assign predict_behind = predict_run & (predict_ctx.base != head);

  assign ingest_allow = cfg_valid & cfg.enable & ~config_waiting & ~ingest_busy & ~ingest_open & ~ingest_close
                      & ~absorb_wait & ~absorb_run & ~predict_behind;

  // The ingress can take a first beat only in a cycle after one with
  // ingest_allow high, so a configuration load is held off in such cycles to
  // keep the word steady between that beat and its latch at ingest_open.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_hold <= 1'b0;
    end else begin
      config_hold <= ingest_allow;
    end
  end

  // snapshot in the ingress
  always_ff @(posedge clk) begin
    if (rst) begin
      ingest_busy <= 1'b0;
      restart_pending <= 1'b1;
      head <= 4'(SLOTS - 1);
    end else begin
      if (ingest_close) begin
        ingest_busy <= 1'b0;
      end else if (ingest_open) begin
        ingest_busy <= 1'b1;
      end
      if ((cfg_loaded && cfg.restart) || (ingest_close && !ingest_kept)) begin
        restart_pending <= 1'b1;
      end else if (ingest_open) begin
        restart_pending <= 1'b0;
      end
      if (ingest_kept) begin
        head <= absorb_ctx.base;
      end
    end
  end

  // history of the kept snapshot
  assign kept_fresh = absorb_ctx.fresh | (absorb_ctx.users != kept_users);
  assign kept_slot = SLOTS'(1) << absorb_ctx.base;
  assign kept_valid = kept_fresh ? kept_slot : (absorb_ctx.valid | kept_slot);

  // The absorb context is free while a snapshot is in the ingress, so the
  // configuration is latched into it at open. Its valid field keeps the mask
  // of the previous kept snapshot until the next one is kept.
  always_ff @(posedge clk) begin
    if (ingest_open) begin
      absorb_ctx.users <= cfg.users;
      absorb_ctx.mu <= cfg.mu;
      absorb_ctx.delta <= cfg.delta;
      absorb_ctx.base <= ingest_slot;
      absorb_ctx.fresh <= restart_pending;
    end else if (ingest_kept) begin
      absorb_ctx.fresh <= kept_fresh;
      absorb_ctx.valid <= kept_valid;
    end
    if (ingest_kept) begin
      kept_users <= absorb_ctx.users;
    end
  end

  // phases
  // A kept snapshot never finds a SOLVE waiting, since that SOLVE waits for an
  // older PREDICT, which holds off the INGEST before it.
  assign absorb_go = absorb_wait & ~solve_run;
  assign solve_go = solve_wait & ~predict_wait & ~predict_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      absorb_start <= 1'b0;
      absorb_wait <= 1'b0;
      absorb_run <= 1'b0;
      absorb_after <= 1'b0;
      solve_start <= 1'b0;
      solve_wait <= 1'b0;
      solve_run <= 1'b0;
      solve_after <= 1'b0;
      predict_start <= 1'b0;
      predict_wait <= 1'b0;
      predict_run <= 1'b0;
      predict_after <= 1'b0;
    end else begin
      absorb_start <= absorb_go;
      absorb_after <= absorb_done;
      if (ingest_kept) begin
        absorb_wait <= 1'b1;
      end else if (absorb_go) begin
        absorb_wait <= 1'b0;
      end
      if (absorb_go) begin
        absorb_run <= 1'b1;
      end else if (absorb_done) begin
        absorb_run <= 1'b0;
      end

      solve_start <= solve_go;
      solve_after <= solve_done;
      if (absorb_done) begin
        solve_wait <= 1'b1;
      end else if (solve_go) begin
        solve_wait <= 1'b0;
      end
      if (solve_go) begin
        solve_run <= 1'b1;
      end else if (solve_done) begin
        solve_run <= 1'b0;
      end

      predict_start <= predict_wait;
      predict_after <= predict_done;
      predict_wait <= solve_done;
      if (predict_wait) begin
        predict_run <= 1'b1;
      end else if (predict_done) begin
        predict_run <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(absorb_wait && solve_wait));

  // Each context moves on in the cycle after done, off the engine's own path.
  // The next phase starts a cycle later still, and the context it copies holds
  // until the next snapshot opens.
  always_ff @(posedge clk) begin
    if (absorb_after) begin
      solve_ctx <= absorb_ctx;
    end
    if (solve_after) begin
      predict_ctx <= solve_ctx;
    end
  end

  // clock gates
  assign gate_ingest = rst | config_hold | ingest_open | ingest_busy;
  assign gate_absorb = rst | absorb_run | absorb_after;
  assign gate_solve = rst | solve_run | solve_after;
  assign gate_predict = rst | predict_run | predict_after;

  // counters
  // The events are registered first, so that no carry chain starts at an
  // engine output.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_kept <= 1'b0;
      count_dropped <= 1'b0;
      count_saturated <= 1'b0;
      count_stopped <= 1'b0;
      snapshots <= '0;
      dropped <= '0;
      corr_saturations <= '0;
      solver_stops <= '0;
    end else begin
      count_kept <= ingest_kept;
      count_dropped <= ingest_close & ~ingest_kept;
      count_saturated <= corr_saturated;
      count_stopped <= solver_stopped;
      if (count_kept) begin
        snapshots <= snapshots + 16'd1;
      end
      if (count_dropped) begin
        dropped <= dropped + 16'd1;
      end
      if (count_saturated) begin
        corr_saturations <= corr_saturations + 16'd1;
      end
      if (count_stopped) begin
        solver_stops <= solver_stops + 16'd1;
      end
    end
  end

  assign status.busy = {predict_run, solve_run, absorb_run, ingest_busy};
  assign status.snapshots = snapshots;
  assign status.dropped = dropped;
  assign status.corr_saturations = corr_saturations;
  assign status.solver_stops = solver_stops;
  assign status.solve_cycles = solve_cycles;

endmodule
