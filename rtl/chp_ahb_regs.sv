module chp_ahb_regs
  import chp_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        core_reset,
  output config_t     config_word,
  output logic        config_dirty,
  input  logic        config_sent,
  input  logic        config_delivered,
  input  logic        config_in_flight,
  input  status_t     status
);

  localparam logic [2:0] ADDR_CTRL = 3'd0;
  localparam logic [2:0] ADDR_USERS = 3'd1;
  localparam logic [2:0] ADDR_FORGET = 3'd2;
  localparam logic [2:0] ADDR_REGULARIZE = 3'd3;
  localparam logic [2:0] ADDR_STATUS = 3'd4;
  localparam logic [2:0] ADDR_ERRORS = 3'd5;
  localparam logic [2:0] ADDR_SATURATION = 3'd6;
  localparam logic [2:0] ADDR_SOLVE_CYCLES = 3'd7;

  logic take;
  logic data_write;
  logic data_mapped;
  logic [2:0] data_index;

  logic enable;
  logic restart;
  logic restart_again;
  logic restart_after_reset;
  logic [3:0] users;
  logic [MU_W-1:0] mu;
  logic [DELTA_W-1:0] delta;

  logic write_ctrl;
  logic write_users;
  logic write_forget;
  logic write_regularize;
  logic [3:0] users_clamped;
  logic [MU_W-1:0] mu_clamped;
  logic [31:0] read_value;

  // address phase
  assign take = hsel & htrans[1] & hready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      hreadyout <= 1'b1;
    end else begin
      data_write <= take & hwrite;
      hreadyout <= ~(take & ~hwrite);
    end
  end

  // the address is only used in the cycle after a taken transfer
  always_ff @(posedge hclk) begin
    data_index <= haddr[4:2];
    data_mapped <= (haddr[11:5] == '0);
  end

  assign hresp = 1'b0;

  // register writes at the end of the data phase
  assign write_ctrl = data_write & data_mapped & (data_index == ADDR_CTRL);
  assign write_users = data_write & data_mapped & (data_index == ADDR_USERS);
  assign write_forget = data_write & data_mapped & (data_index == ADDR_FORGET);
  assign write_regularize = data_write & data_mapped & (data_index == ADDR_REGULARIZE);

  always_comb begin
    users_clamped = hwdata[3:0];
    if (hwdata[3:0] == 4'd0) begin
      users_clamped = 4'd1;
    end else if (hwdata[3:0] > 4'(USERS)) begin
      users_clamped = 4'(USERS);
    end
  end

  assign mu_clamped = (hwdata[MU_W-1:0] < MU_MIN) ? MU_MIN : (hwdata[MU_W-1:0] > MU_MAX) ? MU_MAX : hwdata[MU_W-1:0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable <= 1'b1;
      users <= USERS_RESET;
      mu <= MU_RESET;
      delta <= DELTA_RESET;
    end else begin
      if (write_ctrl) begin
        enable <= hwdata[0];
      end
      if (write_users) begin
        users <= users_clamped;
      end
      if (write_forget) begin
        mu <= mu_clamped;
      end
      if (write_regularize) begin
        delta <= hwdata[DELTA_W-1:0];
      end
    end
  end

  // restart requests
  // A restart written while an earlier one is in flight goes in the next word,
  // so that delivery leaves RESTART set.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      restart <= 1'b0;
      restart_again <= 1'b0;
      restart_after_reset <= 1'b1;
    end else begin
      if (write_ctrl && hwdata[1]) begin
        restart <= 1'b1;
      end else if (config_delivered && !restart_again) begin
        restart <= 1'b0;
      end
      if (write_ctrl && hwdata[1]) begin
        restart_again <= 1'b1;
      end else if (config_sent) begin
        restart_again <= 1'b0;
      end
      if (config_sent) begin
        restart_after_reset <= 1'b0;
      end
    end
  end

  // configuration to send
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_dirty <= 1'b1;
    end else if (core_reset || write_ctrl || write_users || write_forget || write_regularize) begin
      config_dirty <= 1'b1;
    end else if (config_sent) begin
      config_dirty <= 1'b0;
    end
  end

  assign config_word.enable = enable;
  assign config_word.restart = restart | restart_after_reset;
  assign config_word.users = users;
  assign config_word.mu = mu;
  assign config_word.delta = delta;

  // read data, loaded in the wait state
  always_comb begin
    read_value = '0;
    if (data_mapped) begin
      case (data_index)
        ADDR_CTRL: read_value = {30'd0, restart, enable};
        ADDR_USERS: read_value = {28'd0, users};
        ADDR_FORGET: read_value = {16'd0, mu};
        ADDR_REGULARIZE: read_value = {8'd0, delta};
        ADDR_STATUS: read_value = {status.snapshots, 10'd0, status.busy, config_dirty | config_in_flight, core_reset};
        ADDR_ERRORS: read_value = {16'd0, status.dropped};
        ADDR_SATURATION: read_value = {status.solver_stops, status.corr_saturations};
        ADDR_SOLVE_CYCLES: read_value = {16'd0, status.solve_cycles};
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (!hreadyout) begin
      hrdata <= read_value;
    end else begin
      hrdata <= '0;
    end
  end

endmodule
