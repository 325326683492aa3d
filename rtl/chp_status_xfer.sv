module chp_status_xfer
  import chp_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  logic    ahb_reset_c,
  input  status_t status_core,

  input  logic    hclk,
  input  logic    hresetn,
  input  logic    core_reset_h,
  output status_t status_ahb
);

  logic request;
  logic request_h;
  logic acknowledge;
  logic acknowledge_c;
  logic load;
  status_t word;

  // clk side
  chp_sync u_sync_acknowledge (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_c)
  );

  assign load = ~rst & ~ahb_reset_c & ~request & ~acknowledge_c;

  always_ff @(posedge clk) begin
    if (rst || ahb_reset_c) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_c) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word <= status_core;
    end
  end

  // hclk side
  chp_sync u_sync_request (
    .clk (hclk),
    .d   (request),
    .q   (request_h)
  );

  // the word holds while request is high, so it is copied in every such cycle
  always_ff @(posedge hclk) begin
    if (!hresetn || core_reset_h) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_h;
    end
  end

  // counters read 0 while the core is in reset
  always_ff @(posedge hclk) begin
    if (!hresetn || core_reset_h) begin
      status_ahb <= '0;
    end else if (request_h) begin
      status_ahb <= word;
    end
  end

endmodule
