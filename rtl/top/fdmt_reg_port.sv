// ---------------------------------------------------------------------------
// fdmt_reg_port.sv
// Configuration side of the register port
// ---------------------------------------------------------------------------

module fdmt_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // crossing to the core side
  output logic        request,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_data,
  input  logic        acknowledge,
  input  logic [31:0] response
);

  logic acknowledge_seen;
  logic begin_transfer;
  logic end_transfer;
  logic hold_clk;
  logic rdata_clk;

  fdmt_sync u_acknowledge_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // A transfer begins only outside reset. The holding registers then keep a
  // request's address, data and write flag from the fall of cfg_rst_n until
  // the configuration side leaves reset, which the minimum reset length puts
  // after the core has captured them. The reset reaches the holding gate's
  // enable directly, ahead of the cleared request, so the gate stays closed
  // on the edge on which the reset falls as well.
  assign begin_transfer = cfg_rst_n & reg_req & ~request & ~reg_ack & ~acknowledge_seen;
  assign end_transfer   = request & acknowledge_seen;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end
    else begin
      if (begin_transfer) begin
        request <= 1'b1;
      end
      else if (end_transfer) begin
        request <= 1'b0;
      end
      if (end_transfer) begin
        reg_ack <= 1'b1;
      end
      else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Holding registers, outside reset
  // ---------------------------------------------------------------------------

  fdmt_clock_gate u_hold_gate (
    .clk       (cfg_clk),
    .enable    (begin_transfer),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr  <= reg_addr;
    hold_data  <= reg_wdata;
  end

  // ---------------------------------------------------------------------------
  // Read data, taken only on the synchronized acknowledge
  // ---------------------------------------------------------------------------

  fdmt_clock_gate u_rdata_gate (
    .clk       (cfg_clk),
    .enable    (end_transfer),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= response;
  end

endmodule
