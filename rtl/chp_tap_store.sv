module chp_tap_store
  import chp_pkg::*;
(
  input  logic                 clk,
  input  logic                 gclk_write,
  input  logic                 rst,
  input  logic                 wr_en,
  input  logic [6:0]           wr_entry,
  input  logic [TAPS_BITS-1:0] wr_data,
  input  logic                 rd_en,
  input  logic [6:0]           rd_entry,
  output logic [TAPS_BITS-1:0] rd_data
);

  localparam int MACROS = 5;
  localparam int MACRO_W = 64;
  localparam int WORD_W = MACROS * MACRO_W;

  logic [WORD_W-1:0] word_in;
  logic [WORD_W-1:0] word_out;

  assign word_in = WORD_W'(wr_data);

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int USED = TAPS_BITS - m * MACRO_W < MACRO_W ? TAPS_BITS - m * MACRO_W : MACRO_W;

    logic ce;
    logic we;
    logic [6:0] addr;
    logic [USED-1:0] wdata;
    logic [MACRO_W-1:0] rdata;
    logic read_done;
    logic [USED-1:0] capture;

    // access registers beside the macro
    always_ff @(posedge clk) begin
      if (rst) begin
        ce <= 1'b0;
        we <= 1'b0;
        read_done <= 1'b0;
      end else begin
        ce <= wr_en || rd_en;
        we <= wr_en;
        read_done <= ce && !we;
      end
    end

    always_ff @(posedge clk) begin
      addr <= wr_en ? wr_entry : rd_entry;
    end

    always_ff @(posedge gclk_write) begin
      wdata <= word_in[m*MACRO_W +: USED];
    end

    chp_ram_128x64 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (MACRO_W'(wdata)),
      .rdata (rdata)
    );

    // read capture, zero when the macro was not read
    always_ff @(posedge clk) begin
      capture <= read_done ? rdata[USED-1:0] : '0;
    end

    assign word_out[m*MACRO_W +: MACRO_W] = MACRO_W'(capture);
  end

  assign rd_data = word_out[TAPS_BITS-1:0];

  // the solver and the predictor never run together
  assert property (@(posedge clk) disable iff (rst) !(wr_en && rd_en));

endmodule
