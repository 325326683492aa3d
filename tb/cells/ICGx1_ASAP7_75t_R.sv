module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

  // rising edges of the gated clock, counted for the bench
  int probe;

  initial probe = chp_probe_pkg::add_gate($sformatf("%m"));

  always @(posedge GCLK) begin
    chp_probe_pkg::gate_edges[probe]++;
  end

endmodule
