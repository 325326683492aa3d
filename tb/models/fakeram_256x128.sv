module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] mem [256];

  // read data is unknown after a cycle without access, as in the macro
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // no access at the edges of a core reset that the bench marks
  initial chp_probe_pkg::macros++;

  always @(posedge clk) begin
    if (chp_probe_pkg::ce_must_be_low && ce_in !== 1'b0) begin
      chp_probe_pkg::ce_faults++;
      $error("%m: ce_in is high in cycle %0d, edge E%0d of a core reset", chp_probe_pkg::ce_cycle,
             chp_probe_pkg::ce_reset_edge);
    end
  end

endmodule
