// Register port, reg_clk side
module cfg_port (
  input  logic reg_clk,
  input  logic rst_n,

  // register port pins
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic cfg_ack,
  output logic [15:0] cfg_rdata,

  // to and from the core
  output logic request,
  output logic access_write,
  output logic [7:0] access_address,
  output logic [15:0] access_wdata,
  input  logic acknowledge,
  input  logic [15:0] read_data,
  input  logic core_rst_n
);

  logic request_pin;
  logic acknowledge_sync;
  logic core_running_sync;
  logic accept;
  logic ack_next;

  // register the request pin
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= cfg_req;
    end
  end

  // synchronize the acknowledge and the core reset state
  sync_2ff u_sync_acknowledge (
    .clk(reg_clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_sync_core_running (
    .clk(reg_clk),
    .rst_n(rst_n),
    .d(core_rst_n),
    .q(core_running_sync)
  );

  // accept a request once the previous handshake has ended
  assign accept = request_pin & ~request & ~acknowledge_sync & ~cfg_ack;

  // register the access pins when a request is accepted
  // The MAC holds them until cfg_ack rises, so they are stable while the core reads them.
  // They have no reset, so a register reset leaves the access the core may be performing intact.
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      access_write <= cfg_write;
      access_address <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // handshake
  // cfg_ack follows the synchronized acknowledge only while the core is seen out of reset.
  assign ack_next = core_running_sync & acknowledge_sync & (cfg_ack | request);

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      request <= request ? request_pin : accept;
      cfg_ack <= ack_next;
    end
  end

  // capture read data as cfg_ack rises
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (ack_next && !cfg_ack) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
