module chp_history
  import chp_pkg::*;
(
  input  logic                    clk,
  input  logic                    gclk_write,
  input  logic                    rst,
  input  logic                    wr_valid,
  input  logic [3:0]              wr_slot,
  input  logic [8:0]              wr_addr,
  input  logic [127:0]            wr_data,
  input  logic [SLOTS-1:0]        abs_rd_en,
  input  logic [8:0]              abs_rd_addr,
  input  logic [SLOTS-1:0]        prd_rd_en,
  input  logic [8:0]              prd_rd_addr,
  output logic [SLOTS-1:0][127:0] slot_word
);

  logic [127:0] write_south;
  logic [127:0] write_north;

  logic [SLOTS-1:0][7:0] read_addr;
  logic [SLOTS-1:0][1:0] write_hit;
  logic [SLOTS-1:0][1:0] read_hit;

  logic [SLOTS-1:0][1:0] ce;
  logic [SLOTS-1:0][1:0] we;
  logic [SLOTS-1:0][1:0][7:0] addr;
  logic [SLOTS-1:0][1:0] read_late;
  logic [SLOTS-1:0][1:0][127:0] rdata;
  logic [SLOTS-1:0][1:0][127:0] capture;

  // write data, one register per band
  always_ff @(posedge gclk_write) begin
    write_south <= wr_data;
    write_north <= wr_data;
  end

  // access decode, band 0 is the even word
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      read_addr[s] = abs_rd_en[s] ? abs_rd_addr[8:1] : prd_rd_addr[8:1];
      for (int b = 0; b < 2; b++) begin
        write_hit[s][b] = wr_valid && wr_slot == 4'(s) && wr_addr[0] == 1'(b);
        read_hit[s][b] = (abs_rd_en[s] && abs_rd_addr[0] == 1'(b)) || (prd_rd_en[s] && prd_rd_addr[0] == 1'(b));
      end
    end
  end

  // macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ce <= '0;
      we <= '0;
      read_late <= '0;
    end else begin
      ce <= write_hit | read_hit;
      we <= write_hit;
      read_late <= ce & ~we;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < 2; b++) begin
        addr[s][b] <= write_hit[s][b] ? wr_addr[8:1] : read_addr[s];
      end
    end
  end

  // capture beside each macro, zero unless the macro was read, so an idle macro's unknown output never passes
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < 2; b++) begin
        capture[s][b] <= read_late[s][b] ? rdata[s][b] : '0;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_word[s] = capture[s][0] | capture[s][1];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    chp_ram_256x128 u_even (
      .clk   (clk),
      .ce    (ce[s][0]),
      .we    (we[s][0]),
      .addr  (addr[s][0]),
      .wdata (write_south),
      .rdata (rdata[s][0])
    );

    chp_ram_256x128 u_odd (
      .clk   (clk),
      .ce    (ce[s][1]),
      .we    (we[s][1]),
      .addr  (addr[s][1]),
      .wdata (write_north),
      .rdata (rdata[s][1])
    );
  end

  // port rules
  assert property (@(posedge clk) disable iff (rst) (write_hit & read_hit) == '0);
  assert property (@(posedge clk) disable iff (rst) (abs_rd_en & prd_rd_en) == '0);

endmodule
