module chp_corr_store
  import chp_pkg::*;
(
  input  logic                  clk,
  input  logic                  gclk_write,
  input  logic                  rst,
  input  logic                  abs_rd_en,
  input  logic [6:0]            abs_rd_entry,
  input  logic                  sol_rd_en,
  input  logic [6:0]            sol_rd_entry,
  input  logic                  wr_en,
  input  logic [6:0]            wr_entry,
  input  logic [ENTRY_BITS-1:0] wr_data,
  output logic [ENTRY_BITS-1:0] rd_data
);

  localparam int MACROS = 4;
  localparam int LOW_BITS = 256;
  localparam int HIGH_BITS = ENTRY_BITS - LOW_BITS;

  logic rd_en;
  logic [6:0] rd_entry;
  logic [1:0] write_hit;
  logic [1:0] read_hit;

  logic [ENTRY_BITS-1:0] write_word;
  logic [MACROS-1:0] ce;
  logic [MACROS-1:0] we;
  logic [MACROS-1:0][5:0] addr;
  logic [MACROS-1:0] read_late;
  logic [MACROS-1:0][255:0] wdata;
  logic [MACROS-1:0][255:0] rdata;
  logic [1:0][LOW_BITS-1:0] capture_low;
  logic [1:0][HIGH_BITS-1:0] capture_high;

  // request decode, pair 0 holds the even entries
  assign rd_en = abs_rd_en | sol_rd_en;
  assign rd_entry = abs_rd_en ? abs_rd_entry : sol_rd_entry;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      write_hit[p] = wr_en && wr_entry[0] == 1'(p);
      read_hit[p] = rd_en && rd_entry[0] == 1'(p);
    end
  end

  // write data
  always_ff @(posedge gclk_write) begin
    write_word <= wr_data;
  end

  // macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ce <= '0;
      we <= '0;
      read_late <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        ce[m] <= write_hit[m / 2] | read_hit[m / 2];
        we[m] <= write_hit[m / 2];
      end
      read_late <= ce & ~we;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      addr[m] <= write_hit[m / 2] ? wr_entry[6:1] : rd_entry[6:1];
    end
  end

  // capture beside each macro, zero unless the macro was read
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      capture_low[p] <= read_late[2 * p] ? rdata[2 * p] : '0;
      capture_high[p] <= read_late[2 * p + 1] ? rdata[2 * p + 1][HIGH_BITS-1:0] : '0;
    end
  end

  assign rd_data = {capture_high[0] | capture_high[1], capture_low[0] | capture_low[1]};

  // macros, the unused top 80 bits are written 0
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      wdata[2 * p] = write_word[LOW_BITS-1:0];
      wdata[2 * p + 1] = {{(512 - ENTRY_BITS){1'b0}}, write_word[ENTRY_BITS-1:LOW_BITS]};
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    chp_ram_64x256 u_ram (
      .clk   (clk),
      .ce    (ce[m]),
      .we    (we[m]),
      .addr  (addr[m]),
      .wdata (wdata[m]),
      .rdata (rdata[m])
    );
  end

  // port rules
  assert property (@(posedge clk) disable iff (rst) (write_hit & read_hit) == '0);
  assert property (@(posedge clk) disable iff (rst) !(abs_rd_en && sol_rd_en));

endmodule
