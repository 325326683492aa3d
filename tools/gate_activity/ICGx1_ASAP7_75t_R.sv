// The kit's ICGx1 clock gate for the gate activity run (tools/gate_activity.sh), in place of the bench's model.
// It reports each gated edge to the bench's probe package as the bench's own model does, so that the bench
// judges the engine gates as usual, and it counts per instance the rising edges of CLK and of GCLK inside the
// window from < t <= to (ns, plusargs +gate_from_ns and +gate_to_ns, the whole run without them). At the end
// of the run the first instance to finish writes the counts of every instance to +gate_counts=FILE.
package chp_gate_count_pkg;

  string names[$];
  longint clk_edges[$];
  longint gclk_edges[$];
  longint clk_edges_run[$];
  longint gclk_edges_run[$];
  real from_ns = 0.0;
  real to_ns = 0.0;
  bit bounded = 1'b0;
  bit ready = 1'b0;
  bit written = 1'b0;

  function automatic void setup();
    if (!ready) begin
      ready = 1'b1;
      void'($value$plusargs("gate_from_ns=%f", from_ns));
      bounded = $value$plusargs("gate_to_ns=%f", to_ns);
    end
  endfunction

  function automatic int add(string name);
    setup();
    names.push_back(name);
    clk_edges.push_back(0);
    gclk_edges.push_back(0);
    clk_edges_run.push_back(0);
    gclk_edges_run.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic bit inside_window(real now_ns);
    return now_ns > from_ns && (!bounded || now_ns <= to_ns);
  endfunction

  function automatic void write(real now_ns);
    string path;
    string test = "traffic";
    int seed = 1;
    int file;
    if (written) begin
      return;
    end
    written = 1'b1;
    if (!$value$plusargs("gate_counts=%s", path)) begin
      $display("GATE COUNTS not written: no +gate_counts=FILE");
      return;
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("GATE COUNTS not written: %s cannot be opened", path);
      return;
    end
    // the bench's own defaults, where the plusargs are not given
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if (bounded) begin
      $fdisplay(file, "# gate counts: test %s seed %0d from_ns %0.4f to_ns %0.4f end_ns %0.4f gates %0d", test, seed,
                from_ns, to_ns, now_ns, names.size());
    end else begin
      $fdisplay(file, "# gate counts: test %s seed %0d from_ns %0.4f to_ns end end_ns %0.4f gates %0d", test, seed,
                from_ns, now_ns, names.size());
    end
    $fdisplay(file, "gate\tclk_edges\tgclk_edges\tclk_edges_run\tgclk_edges_run");
    foreach (names[g]) begin
      $fdisplay(file, "%s\t%0d\t%0d\t%0d\t%0d", names[g], clk_edges[g], gclk_edges[g], clk_edges_run[g],
                gclk_edges_run[g]);
    end
    $fdisplay(file, "# end: %0d gates", names.size());
    $fclose(file);
    $display("GATE COUNTS %0d gates written to %s", names.size(), path);
  endfunction

endpackage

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

  int probe;
  int count;

  initial begin
    probe = chp_probe_pkg::add_gate($sformatf("%m"));
    count = chp_gate_count_pkg::add($sformatf("%m"));
  end

  always @(posedge GCLK) begin
    chp_probe_pkg::gate_edges[probe]++;
    chp_gate_count_pkg::gclk_edges_run[count]++;
    if (chp_gate_count_pkg::inside_window($realtime / 1ns)) begin
      chp_gate_count_pkg::gclk_edges[count]++;
    end
  end

  always @(posedge CLK) begin
    chp_gate_count_pkg::clk_edges_run[count]++;
    if (chp_gate_count_pkg::inside_window($realtime / 1ns)) begin
      chp_gate_count_pkg::clk_edges[count]++;
    end
  end

  final begin
    chp_gate_count_pkg::write($realtime / 1ns);
  end

endmodule
