module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] mem [128];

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
  int probe;

  initial probe = chp_probe_pkg::add_macro($sformatf("%m"));

  always @(posedge clk) begin
    chp_probe_pkg::check_ce(probe, ce_in);
  end

endmodule
