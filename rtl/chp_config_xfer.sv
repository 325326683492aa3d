module chp_config_xfer
  import chp_pkg::*;
(
  input  logic    hclk,
  input  logic    hresetn,
  input  logic    core_reset_h,
  input  config_t config_word,
  input  logic    config_dirty,
  output logic    config_sent,
  output logic    config_delivered,
  output logic    config_in_flight,

  input  logic    clk,
  input  logic    rst,
  input  logic    ahb_reset_c,
  input  logic    config_hold,
  output logic    config_waiting,
  output config_t cfg,
  output logic    cfg_valid,
  output logic    cfg_loaded
);

  logic request;
  logic request_c;
  logic acknowledge;
  logic acknowledge_h;
  logic load;
  config_t word;

  // hclk side
  chp_sync u_sync_acknowledge (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_h)
  );

  assign config_sent = hresetn & ~core_reset_h & config_dirty & ~request & ~acknowledge_h;
  assign config_delivered = request & acknowledge_h;
  assign config_in_flight = request & ~acknowledge_h;

  always_ff @(posedge hclk) begin
    if (!hresetn || core_reset_h) begin
      request <= 1'b0;
    end else if (config_sent) begin
      request <= 1'b1;
    end else if (acknowledge_h) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (config_sent) begin
      word <= config_word;
    end
  end

  // clk side
  chp_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_c)
  );

  assign config_waiting = request_c & ~acknowledge & ~ahb_reset_c & ~rst;
  assign load = config_waiting & ~config_hold;

  always_ff @(posedge clk) begin
    if (rst || ahb_reset_c) begin
      acknowledge <= 1'b0;
    end else if (load) begin
      acknowledge <= 1'b1;
    end else if (!request_c) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cfg <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_loaded <= 1'b0;
    end else begin
      cfg_valid <= cfg_valid | load;
      cfg_loaded <= load;
    end
  end

endmodule
