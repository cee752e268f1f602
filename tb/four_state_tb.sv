// ---------------------------------------------------------------------------
// four_state_tb.sv
// Four-state reset check benches of the RTL
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

`define FOUR_STATE_CHECK(signal, name, domain) \
  if ($isunknown(signal)) x_seen(name, $sformatf("%b", signal), domain);

// ---------------------------------------------------------------------------
// Common reporting
// ---------------------------------------------------------------------------

package four_state_pkg;

  int unsigned failures    = 0;
  int unsigned core_checks = 0;
  int unsigned cfg_checks  = 0;

  string       x_name  [$];
  int unsigned x_count [$];
  int          x_first [$];

  task automatic report_x(string name, string value, string domain, int cycle, bit in_reset);
    int k;
    failures++;
    for (k = 0; k < x_name.size(); k++)
      if (x_name[k] == name) break;
    if (k == x_name.size()) begin
      x_name.push_back(name);
      x_count.push_back(0);
      x_first.push_back(cycle);
      if (in_reset)
        $display("four_state: FAIL at %.3f ns, %s cycle %0d (in reset): %s = %s", $realtime, domain, cycle,
                 name, value);
      else
        $display("four_state: FAIL at %.3f ns, %s cycle %0d (after reset): %s = %s", $realtime, domain, cycle,
                 name, value);
    end
    x_count[k]++;
  endtask

  // Signals seen X or Z
  task automatic summary();
    for (int k = 0; k < x_name.size(); k++)
      $display("four_state: %s X or Z in %0d checks, first in cycle %0d", x_name[k], x_count[k], x_first[k]);
  endtask

endpackage

// ---------------------------------------------------------------------------
// Top
// ---------------------------------------------------------------------------

module four_state_top_tb;
  import four_state_pkg::*;

  localparam real CLK_NS           = 8.51;
  localparam real CFG_CLK_NS       = 20.0;
  localparam real RESET_AT_NS      = 0.5;

  // Minimum reset lengths of the specification
  localparam int  RESET_CYCLES     = 4;
  localparam int  CFG_RESET_CYCLES = 16;

  logic        clk       = 1'b0;
  logic        cfg_clk   = 1'b0;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        out_ready = 1'b0;
  logic        in_ready, out_valid, reg_ack;
  logic [63:0] out_data;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  fdmt_top dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_data   (32'd0),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .reg_req   (1'b0),
    .reg_ack   (reg_ack),
    .reg_write (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  always #(CLK_NS / 2)     clk     = ~clk;
  always #(CFG_CLK_NS / 2) cfg_clk = ~cfg_clk;

  // Cycle counts start at the assertion of reset. The release cycles stay
  // at -1 while the reset is asserted.
  int          cycles            = 3000;
  int          core_cycle        = -1;
  int          cfg_cycle         = -1;
  int          release_cycle     = -1;
  int          cfg_release_cycle = -1;
  int          clear_start       = -1;
  int          clear_end         = -1;
  int          ready_rise        = -1;
  int unsigned out_data_x        = 0;
  int unsigned reg_rdata_x       = 0;
  int unsigned scan_out_x        = 0;

  task automatic x_seen(string name, string value, string domain);
    if (domain == "clk")
      report_x(name, value, domain, core_cycle, release_cycle < 0);
    else
      report_x(name, value, domain, cfg_cycle, cfg_release_cycle < 0);
  endtask

  // Assert both resets from X before the first clock edge, so that the
  // asynchronous clear acts at once, and hold them for exactly their minimum
  // length. Both releases fall in the low phase of their clock.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("out_ready=%b", out_ready));
    #(RESET_AT_NS);
    rst_n      = 1'b0;
    cfg_rst_n  = 1'b0;
    core_cycle = 0;
    cfg_cycle  = 0;
    fork
      begin
        #(RESET_CYCLES * CLK_NS);
        rst_n         = 1'b1;
        release_cycle = core_cycle;
      end
      begin
        #(CFG_RESET_CYCLES * CFG_CLK_NS);
        cfg_rst_n         = 1'b1;
        cfg_release_cycle = cfg_cycle;
      end
    join
  end

  // Core domain
  always @(negedge clk) begin
    if (core_cycle >= 1) begin
      core_checks++;

      // Top ports
      `FOUR_STATE_CHECK(in_ready,  "in_ready",  "clk")
      `FOUR_STATE_CHECK(out_valid, "out_valid", "clk")
      if (out_valid === 1'b1) begin
        `FOUR_STATE_CHECK(out_data, "out_data (out_valid high)", "clk")
      end
      if ($isunknown(out_data)) out_data_x++;
      if ($isunknown(scan_out)) scan_out_x++;

      // Tile control outputs
      `FOUR_STATE_CHECK(dut.u_tile0.bank_en_o,     "u_tile0.bank_en_o",     "clk")
      `FOUR_STATE_CHECK(dut.u_tile0.bank_we_o,     "u_tile0.bank_we_o",     "clk")
      `FOUR_STATE_CHECK(dut.u_tile0.bank_sel_a_o,  "u_tile0.bank_sel_a_o",  "clk")
      `FOUR_STATE_CHECK(dut.u_tile0.bank_sel_b_o,  "u_tile0.bank_sel_b_o",  "clk")
      `FOUR_STATE_CHECK(dut.u_tile0.ct_en_o,       "u_tile0.ct_en_o",       "clk")
      `FOUR_STATE_CHECK(dut.u_tile0.ctl_busy_o,    "u_tile0.ctl_busy_o",    "clk")
      `FOUR_STATE_CHECK(dut.u_tile0.ctl_free_o,    "u_tile0.ctl_free_o",    "clk")
      `FOUR_STATE_CHECK(dut.u_tile0.chain_valid_o, "u_tile0.chain_valid_o", "clk")
      `FOUR_STATE_CHECK(dut.u_tile0.cfg_valid_o,   "u_tile0.cfg_valid_o",   "clk")
      `FOUR_STATE_CHECK(dut.u_tile0.cfg_write_o,   "u_tile0.cfg_write_o",   "clk")
      `FOUR_STATE_CHECK(dut.u_tile0.cfg_hit_o,     "u_tile0.cfg_hit_o",     "clk")
      `FOUR_STATE_CHECK(dut.u_tile1.bank_en_o,     "u_tile1.bank_en_o",     "clk")
      `FOUR_STATE_CHECK(dut.u_tile1.bank_we_o,     "u_tile1.bank_we_o",     "clk")
      `FOUR_STATE_CHECK(dut.u_tile1.bank_sel_a_o,  "u_tile1.bank_sel_a_o",  "clk")
      `FOUR_STATE_CHECK(dut.u_tile1.bank_sel_b_o,  "u_tile1.bank_sel_b_o",  "clk")
      `FOUR_STATE_CHECK(dut.u_tile1.ct_en_o,       "u_tile1.ct_en_o",       "clk")
      `FOUR_STATE_CHECK(dut.u_tile1.ctl_busy_o,    "u_tile1.ctl_busy_o",    "clk")
      `FOUR_STATE_CHECK(dut.u_tile1.ctl_free_o,    "u_tile1.ctl_free_o",    "clk")
      `FOUR_STATE_CHECK(dut.u_tile1.chain_valid_o, "u_tile1.chain_valid_o", "clk")
      `FOUR_STATE_CHECK(dut.u_tile1.cfg_valid_o,   "u_tile1.cfg_valid_o",   "clk")
      `FOUR_STATE_CHECK(dut.u_tile1.cfg_write_o,   "u_tile1.cfg_write_o",   "clk")
      `FOUR_STATE_CHECK(dut.u_tile1.cfg_hit_o,     "u_tile1.cfg_hit_o",     "clk")
      `FOUR_STATE_CHECK(dut.u_tile2.bank_en_o,     "u_tile2.bank_en_o",     "clk")
      `FOUR_STATE_CHECK(dut.u_tile2.bank_we_o,     "u_tile2.bank_we_o",     "clk")
      `FOUR_STATE_CHECK(dut.u_tile2.bank_sel_a_o,  "u_tile2.bank_sel_a_o",  "clk")
      `FOUR_STATE_CHECK(dut.u_tile2.bank_sel_b_o,  "u_tile2.bank_sel_b_o",  "clk")
      `FOUR_STATE_CHECK(dut.u_tile2.ct_en_o,       "u_tile2.ct_en_o",       "clk")
      `FOUR_STATE_CHECK(dut.u_tile2.ctl_busy_o,    "u_tile2.ctl_busy_o",    "clk")
      `FOUR_STATE_CHECK(dut.u_tile2.ctl_free_o,    "u_tile2.ctl_free_o",    "clk")
      `FOUR_STATE_CHECK(dut.u_tile2.chain_valid_o, "u_tile2.chain_valid_o", "clk")
      `FOUR_STATE_CHECK(dut.u_tile2.cfg_valid_o,   "u_tile2.cfg_valid_o",   "clk")
      `FOUR_STATE_CHECK(dut.u_tile2.cfg_write_o,   "u_tile2.cfg_write_o",   "clk")
      `FOUR_STATE_CHECK(dut.u_tile2.cfg_hit_o,     "u_tile2.cfg_hit_o",     "clk")
      `FOUR_STATE_CHECK(dut.u_tile3.bank_en_o,     "u_tile3.bank_en_o",     "clk")
      `FOUR_STATE_CHECK(dut.u_tile3.bank_we_o,     "u_tile3.bank_we_o",     "clk")
      `FOUR_STATE_CHECK(dut.u_tile3.bank_sel_a_o,  "u_tile3.bank_sel_a_o",  "clk")
      `FOUR_STATE_CHECK(dut.u_tile3.bank_sel_b_o,  "u_tile3.bank_sel_b_o",  "clk")
      `FOUR_STATE_CHECK(dut.u_tile3.ct_en_o,       "u_tile3.ct_en_o",       "clk")
      `FOUR_STATE_CHECK(dut.u_tile3.ctl_busy_o,    "u_tile3.ctl_busy_o",    "clk")
      `FOUR_STATE_CHECK(dut.u_tile3.ctl_free_o,    "u_tile3.ctl_free_o",    "clk")
      `FOUR_STATE_CHECK(dut.u_tile3.chain_valid_o, "u_tile3.chain_valid_o", "clk")
      `FOUR_STATE_CHECK(dut.u_tile3.cfg_valid_o,   "u_tile3.cfg_valid_o",   "clk")
      `FOUR_STATE_CHECK(dut.u_tile3.cfg_write_o,   "u_tile3.cfg_write_o",   "clk")
      `FOUR_STATE_CHECK(dut.u_tile3.cfg_hit_o,     "u_tile3.cfg_hit_o",     "clk")

      // History clear and first ready
      if (release_cycle >= 0 && clear_start < 0 && dut.clearing === 1'b1)
        clear_start = core_cycle - release_cycle;
      if (clear_start >= 0 && clear_end < 0 && dut.clearing === 1'b0)
        clear_end = core_cycle - release_cycle;
      if (release_cycle >= 0 && ready_rise < 0 && in_ready === 1'b1)
        ready_rise = core_cycle - release_cycle;
    end
    if (core_cycle >= 0)
      core_cycle++;
  end

  // Configuration domain
  always @(negedge cfg_clk) begin
    if (cfg_cycle >= 1) begin
      cfg_checks++;
      `FOUR_STATE_CHECK(reg_ack, "reg_ack", "cfg_clk")
      if (reg_ack === 1'b1) begin
        `FOUR_STATE_CHECK(reg_rdata, "reg_rdata (reg_ack high)", "cfg_clk")
      end
      if ($isunknown(reg_rdata)) reg_rdata_x++;
    end
    if (cfg_cycle >= 0)
      cfg_cycle++;
  end

  // End of the run
  initial begin
    wait (release_cycle >= 0);
    wait (core_cycle >= release_cycle + cycles);
    @(posedge clk);
    $display("four_state: fdmt_top, clk %.2f ns, cfg_clk %.2f ns, rst_n low %0d clk cycles, cfg_rst_n low %0d cfg_clk cycles, out_ready %b",
             CLK_NS, CFG_CLK_NS, RESET_CYCLES, CFG_RESET_CYCLES, out_ready);
    $display("four_state: %0d clk cycles after the release of rst_n (%0d checked from the assertion), %0d cfg_clk cycles checked",
             cycles, core_checks, cfg_checks);
    $display("four_state: history clear from cycle %0d to %0d after the release (-1: not seen), in_ready first high at cycle %0d",
             clear_start, clear_end, ready_rise);
    $display("four_state: data outputs X (counted, not failed): out_data in %0d cycles, reg_rdata in %0d cfg cycles, scan_out in %0d cycles",
             out_data_x, reg_rdata_x, scan_out_x);
    summary();
    if (failures != 0)
      $display("FOUR_STATE FAIL: %0d X or Z control outputs", failures);
    else
      $display("FOUR_STATE PASS");
    $finish;
  end

endmodule

// ---------------------------------------------------------------------------
// Tile
// ---------------------------------------------------------------------------

module four_state_tile_tb;
  import four_state_pkg::*;

  localparam real CLK_NS       = 8.51;
  localparam real RESET_AT_NS  = 0.5;
  localparam int  LANES        = 8;

  // Minimum reset length of the specification
  localparam int  RESET_CYCLES = 4;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic [19:0]            bank_addr_o;
  logic [1:0]             bank_en_o, bank_we_o, bank_sel_a_o, bank_sel_b_o;
  logic [LANES*16-1:0]    bank_wdata_o;
  logic [8:0]             ct_addr_o;
  logic                   ct_en_o, ctl_busy_o, ctl_free_o;
  logic                   chain_valid_o, cfg_valid_o, cfg_write_o, cfg_hit_o;
  logic [63:0]            chain_data_o;
  logic [15:0]            cfg_addr_o;
  logic [31:0]            cfg_data_o;
  logic [3:0]             scan_out;

  fdmt_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bank_addr_o    (bank_addr_o),
    .bank_en_o      (bank_en_o),
    .bank_we_o      (bank_we_o),
    .bank_sel_a_o   (bank_sel_a_o),
    .bank_sel_b_o   (bank_sel_b_o),
    .bank_wdata_o   (bank_wdata_o),
    .bank_rdata_a_i ('0),
    .bank_rdata_b_i ('0),
    .ct_addr_o      (ct_addr_o),
    .ct_en_o        (ct_en_o),
    .ct_rdata_i     (32'd0),
    .ctl_start_i    (1'b0),
    .ctl_drain_i    (1'b0),
    .ctl_hold_i     (1'b0),
    .ctl_busy_o     (ctl_busy_o),
    .ctl_free_o     (ctl_free_o),
    .chain_valid_i  (1'b0),
    .chain_data_i   (64'd0),
    .chain_valid_o  (chain_valid_o),
    .chain_data_o   (chain_data_o),
    .cfg_valid_i    (1'b0),
    .cfg_write_i    (1'b0),
    .cfg_addr_i     (16'd0),
    .cfg_data_i     (32'd0),
    .cfg_hit_i      (1'b0),
    .cfg_valid_o    (cfg_valid_o),
    .cfg_write_o    (cfg_write_o),
    .cfg_addr_o     (cfg_addr_o),
    .cfg_data_o     (cfg_data_o),
    .cfg_hit_o      (cfg_hit_o),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0)
  );

  always #(CLK_NS / 2) clk = ~clk;

  int          cycles        = 3000;
  int          core_cycle    = -1;
  int          release_cycle = -1;
  int unsigned data_x        = 0;

  task automatic x_seen(string name, string value, string domain);
    report_x(name, value, domain, core_cycle, release_cycle < 0);
  endtask

  // Reset
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    #(RESET_AT_NS);
    rst_n      = 1'b0;
    core_cycle = 0;
    #(RESET_CYCLES * CLK_NS);
    rst_n         = 1'b1;
    release_cycle = core_cycle;
  end

  // Outputs
  always @(negedge clk) begin
    if (core_cycle >= 1) begin
      core_checks++;
      `FOUR_STATE_CHECK(bank_en_o,     "bank_en_o",     "clk")
      `FOUR_STATE_CHECK(bank_we_o,     "bank_we_o",     "clk")
      `FOUR_STATE_CHECK(bank_sel_a_o,  "bank_sel_a_o",  "clk")
      `FOUR_STATE_CHECK(bank_sel_b_o,  "bank_sel_b_o",  "clk")
      `FOUR_STATE_CHECK(ct_en_o,       "ct_en_o",       "clk")
      `FOUR_STATE_CHECK(ctl_busy_o,    "ctl_busy_o",    "clk")
      `FOUR_STATE_CHECK(ctl_free_o,    "ctl_free_o",    "clk")
      `FOUR_STATE_CHECK(chain_valid_o, "chain_valid_o", "clk")
      `FOUR_STATE_CHECK(cfg_valid_o,   "cfg_valid_o",   "clk")
      `FOUR_STATE_CHECK(cfg_write_o,   "cfg_write_o",   "clk")
      `FOUR_STATE_CHECK(cfg_hit_o,     "cfg_hit_o",     "clk")
      if ($isunknown({bank_addr_o, bank_wdata_o, ct_addr_o, chain_data_o, cfg_addr_o, cfg_data_o}))
        data_x++;
    end
    if (core_cycle >= 0)
      core_cycle++;
  end

  // End of the run
  initial begin
    wait (release_cycle >= 0);
    wait (core_cycle >= release_cycle + cycles);
    @(posedge clk);
    $display("four_state: fdmt_tile, clk %.2f ns, rst_n low %0d clk cycles", CLK_NS, RESET_CYCLES);
    $display("four_state: %0d clk cycles after the release of rst_n (%0d checked from the assertion)",
             cycles, core_checks);
    $display("four_state: data outputs X (counted, not failed) in %0d cycles", data_x);
    summary();
    if (failures != 0)
      $display("FOUR_STATE FAIL: %0d X or Z control outputs", failures);
    else
      $display("FOUR_STATE PASS");
    $finish;
  end

endmodule
