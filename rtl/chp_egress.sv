module chp_egress
  import chp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         beat_free,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  logic [127:0] entry_data [EGRESS_DEPTH];
  logic [EGRESS_DEPTH-1:0] entry_last;
  logic [EGRESS_DEPTH-1:0] write_select;
  logic [EGRESS_DEPTH-1:0] read_select;
  logic [1:0] count;
  logic not_empty;

  logic [127:0] head_data;
  logic head_last;
  logic [127:0] out_data;
  logic out_valid;
  logic out_last;

  logic move_ready;
  logic move_stalled;
  logic [1:0] count_ready;
  logic [1:0] count_stalled;
  logic [EGRESS_DEPTH-1:0] read_ready;
  logic [EGRESS_DEPTH-1:0] read_stalled;
  logic [127:0] data_stalled;
  logic last_stalled;

  // fifo write
  always_ff @(posedge clk) begin
    for (int e = 0; e < EGRESS_DEPTH; e++) begin
      if (beat_valid && write_select[e]) begin
        entry_data[e] <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_last <= '0;
      write_select <= EGRESS_DEPTH'(1);
    end else if (beat_valid) begin
      for (int e = 0; e < EGRESS_DEPTH; e++) begin
        if (write_select[e]) begin
          entry_last[e] <= beat_last;
        end
      end
      write_select <= {write_select[EGRESS_DEPTH-2:0], write_select[EGRESS_DEPTH-1]};
    end
  end

  // fifo head
  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int e = 0; e < EGRESS_DEPTH; e++) begin
      head_data = head_data | (entry_data[e] & {128{read_select[e]}});
      head_last = head_last | (entry_last[e] & read_select[e]);
    end
  end

  assign not_empty = count != 2'd0;

  // next state with and without m_axis_tready
  // Every register that m_axis_tready reaches takes one of two prepared
  // values, so the port sees one mux level and its fan-out.
  assign move_ready = not_empty;
  assign move_stalled = not_empty && !out_valid;
  assign count_ready = count + 2'(beat_valid) - 2'(move_ready);
  assign count_stalled = count + 2'(beat_valid) - 2'(move_stalled);
  assign read_ready = move_ready ? {read_select[EGRESS_DEPTH-2:0], read_select[EGRESS_DEPTH-1]} : read_select;
  assign read_stalled = move_stalled ? {read_select[EGRESS_DEPTH-2:0], read_select[EGRESS_DEPTH-1]} : read_select;
  assign data_stalled = out_valid ? out_data : head_data;
  assign last_stalled = out_valid ? out_last : head_last;

  // output register
  always_ff @(posedge clk) begin
    out_data <= m_axis_tready ? head_data : data_stalled;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      read_select <= EGRESS_DEPTH'(1);
      count <= '0;
      beat_free <= 1'b0;
    end else if (m_axis_tready) begin
      out_valid <= not_empty;
      out_last <= head_last;
      read_select <= read_ready;
      count <= count_ready;
      beat_free <= move_ready;
    end else begin
      out_valid <= out_valid || not_empty;
      out_last <= last_stalled;
      read_select <= read_stalled;
      count <= count_stalled;
      beat_free <= move_stalled;
    end
  end

  assign m_axis_tdata = out_data;
  assign m_axis_tvalid = out_valid && rst_n;
  assign m_axis_tlast = out_last;

  // the predictor pushes only with a credit in hand
  assert property (@(posedge clk) disable iff (rst) !(beat_valid && count == 2'(EGRESS_DEPTH)));

endmodule
