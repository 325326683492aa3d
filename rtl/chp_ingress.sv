module chp_ingress (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         ingest_allow,
  input  logic [3:0]   ingest_slot,
  input  logic [3:0]   ingest_users,
  output logic         ingest_open,
  output logic         ingest_close,
  output logic         ingest_kept,

  output logic         wr_valid,
  output logic [3:0]   wr_slot,
  output logic [8:0]   wr_addr,
  output logic [127:0] wr_data
);

  logic ready;
  logic open;
  logic overrun;
  logic [8:0] index;
  logic [2:0] last_user;
  logic accept;
  logic closing;
  logic at_last;

  // no beat is taken in any cycle with rst_n low, the first included
  assign s_axis_tready = ready & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign closing = accept & s_axis_tlast;

  // index is 0 between snapshots, so a first beat is never the last one
  assign at_last = (index[5:0] == 6'd63) & (index[8:6] == last_user);

  // Within a snapshot ready stays 1. It falls on the edge that takes tlast,
  // and between snapshots follows ingest_allow one cycle late, since the
  // sequencer holds the start rule steady across that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      open <= 1'b0;
      overrun <= 1'b0;
      index <= '0;
      wr_valid <= 1'b0;
      ingest_open <= 1'b0;
      ingest_close <= 1'b0;
      ingest_kept <= 1'b0;
    end else begin
      ingest_open <= accept & ~open;
      ingest_close <= closing;
      ingest_kept <= closing & at_last & ~overrun;
      wr_valid <= accept & ~overrun;
      if (closing) begin
        ready <= 1'b0;
        open <= 1'b0;
        overrun <= 1'b0;
        index <= '0;
      end else begin
        ready <= open | accept | ingest_allow;
        if (accept) begin
          open <= 1'b1;
          index <= index + 9'd1;
          if (at_last) begin
            overrun <= 1'b1;
          end
        end
      end
    end
  end

  // snapshot slot and size, latched at the first beat
  always_ff @(posedge clk) begin
    if (accept && !open) begin
      wr_slot <= ingest_slot;
      last_user <= 3'(ingest_users - 4'd1);
    end
  end

  // write port of the history store
  always_ff @(posedge clk) begin
    wr_addr <= index;
  end

  always_ff @(posedge gclk) begin
    wr_data <= s_axis_tdata;
  end

endmodule
