// ---------------------------------------------------------------------------
// fdmt_reg_core.sv
// Core side of the register port and bus master
// ---------------------------------------------------------------------------

module fdmt_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // crossing from the configuration side
  input  logic        request,
  input  logic        hold_write,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_data,
  output logic        acknowledge,
  output logic [31:0] response,

  // configuration bus
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_data,
  input  logic        cfg_return_valid,
  input  logic        cfg_return_hit,
  input  logic [31:0] cfg_return_data,

  // engine
  output logic        run,
  output logic        clear_request,
  input  logic        engine_idle,
  input  logic        engine_busy,
  input  logic        clearing,
  input  logic [31:0] blocks,
  input  logic        overflow
);

  localparam logic [31:0] ID_VALUE = 32'h4644_4D54;

  typedef enum logic [1:0] {
    S_IDLE,
    S_DECODE,
    S_BUS,
    S_ACK
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        capture;
  logic        command_clk;
  logic        response_load;
  logic        response_clk;
  logic [31:0] response_next;

  logic        ratio_err;
  logic        overflow_seen;
  logic [31:0] status;
  logic [31:0] top_value;
  logic        ratio_mapped;
  logic        top_write;
  logic        ratio_refused;
  logic        bus_access;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  fdmt_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The holding registers are stable from the rise of the request until the
  // configuration side sees the acknowledge, and through a configuration
  // reset. They are read once here, so the configuration side may reload
  // them afterwards.
  assign capture = (state == S_IDLE) & request_seen & ~acknowledge;

  fdmt_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  // The write flag drives the configuration bus in every cycle, so it is
  // reset and never shows an unknown value on the bus.
  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
    end
    else begin
      cfg_write <= hold_write;
    end
  end

  always_ff @(posedge command_clk) begin
    cfg_addr <= hold_addr;
    cfg_data <= hold_data;
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  // RATIO and RATIO_ALL only. Entry 63 and 0x1140 to 0x11FF are not mapped.
  assign ratio_mapped = (cfg_addr[15:9] == 7'h08)
                      & (cfg_addr[5:0] != 6'h3F)
                      & (~cfg_addr[8] | (cfg_addr[7:6] == 2'd0));

  assign ratio_refused = ratio_mapped & cfg_write & ~engine_idle;
  assign bus_access    = ratio_mapped & ~ratio_refused;
  assign top_write     = (state == S_DECODE) & cfg_write & (cfg_addr[15:2] == 14'd0);
  assign clear_request = (state == S_DECODE) & bus_access & cfg_write;

  assign status = {27'd0, engine_busy, clearing, overflow_seen, ratio_err, engine_idle};

  always_comb begin : top_read
    top_value = 32'd0;
    if (cfg_addr[15:2] == 14'd0) begin
      case (cfg_addr[1:0])
        2'd0:    top_value = ID_VALUE;
        2'd1:    top_value = {31'd0, run};
        2'd2:    top_value = status;
        default: top_value = blocks;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      acknowledge <= 1'b0;
      cfg_valid   <= 1'b0;
    end
    else begin
      cfg_valid <= (state == S_DECODE) & bus_access;
      case (state)
        S_IDLE: begin
          if (capture) begin
            state <= S_DECODE;
          end
        end
        S_DECODE: begin
          if (bus_access) begin
            state <= S_BUS;
          end
          else begin
            state       <= S_ACK;
            acknowledge <= 1'b1;
          end
        end
        S_BUS: begin
          if (cfg_return_valid) begin
            state       <= S_ACK;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state       <= S_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  assign response_load = ((state == S_DECODE) & ~bus_access) | ((state == S_BUS) & cfg_return_valid);

  always_comb begin : response_select
    if (state == S_BUS) begin
      response_next = cfg_return_hit ? cfg_return_data : 32'd0;
    end
    else begin
      response_next = top_value;
    end
  end

  fdmt_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= response_next;
  end

  // ---------------------------------------------------------------------------
  // CTRL and STATUS
  // ---------------------------------------------------------------------------

  // A sticky bit set by an event in the cycle of its W1C write stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run           <= 1'b0;
      ratio_err     <= 1'b0;
      overflow_seen <= 1'b0;
    end
    else begin
      if (top_write && cfg_addr[1:0] == 2'd1) begin
        run <= cfg_data[0];
      end
      if ((state == S_DECODE) && ratio_refused) begin
        ratio_err <= 1'b1;
      end
      else if (top_write && cfg_addr[1:0] == 2'd2 && cfg_data[1]) begin
        ratio_err <= 1'b0;
      end
      if (overflow) begin
        overflow_seen <= 1'b1;
      end
      else if (top_write && cfg_addr[1:0] == 2'd2 && cfg_data[2]) begin
        overflow_seen <= 1'b0;
      end
    end
  end

endmodule
