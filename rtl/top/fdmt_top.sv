// ---------------------------------------------------------------------------
// fdmt_top.sv
// FDMT subsystem with four tiles and their memories
// ---------------------------------------------------------------------------

module fdmt_top #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  // channelizer input
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  // candidate search output
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int VECTOR_BITS = 16 * LANES;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic                         core_sync_rst_n;
  logic                         core_rst_n;
  logic [3:0]                   column_rst_n;
  logic                         cfg_sync_rst_n;

  // register port crossing
  logic                         request;
  logic                         hold_write;
  logic [15:0]                  hold_addr;
  logic [31:0]                  hold_data;
  logic                         acknowledge;
  logic [31:0]                  response;

  // engine
  logic                         run;
  logic                         clear_request;
  logic                         engine_idle;
  logic                         engine_busy;
  logic                         clearing;
  logic [31:0]                  blocks;
  logic                         overflow;
  logic                         hold_request;
  logic [8:0]                   clear_addr;
  logic [1:0]                   half_used;
  logic                         input_blocked;
  logic                         ctl_start;
  logic                         ctl_drain;
  logic                         ctl_hold;

  // input distribution
  logic [3:0]                   word_valid;
  logic [31:0]                  word_data;
  logic                         word_half;
  logic [3:0]                   word_group;
  logic                         word_stream;
  logic [2:0]                   word_sample;
  logic                         word_last;
  logic [3:0]                   credit_return;
  logic [3:0]                   column_done;

  // per tile
  logic [3:0][19:0]             bank_addr;
  logic [3:0][1:0]              bank_en;
  logic [3:0][1:0]              bank_we;
  logic [3:0][1:0]              bank_sel_a;
  logic [3:0][1:0]              bank_sel_b;
  logic [3:0][VECTOR_BITS-1:0]  bank_wdata;
  logic [3:0][VECTOR_BITS-1:0]  bank_rdata_a;
  logic [3:0][VECTOR_BITS-1:0]  bank_rdata_b;
  logic [3:0][8:0]              ct_addr;
  logic [3:0]                   ct_en;
  logic [3:0][31:0]             ct_rdata;
  logic [3:0]                   tile_busy;
  logic [3:0]                   tile_free;

  // west-to-east links, index t enters tile t
  logic [4:0]                   chain_valid;
  logic [4:0][63:0]             chain_data;
  logic [4:0]                   cfg_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]                   cfg_write;
  logic [4:0][15:0]             cfg_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0][31:0]             cfg_data;
  logic [4:0]                   cfg_hit;
  logic [4:0][3:0]              scan_link;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  fdmt_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_rst_n)
  );

  // One release stage for the shared logic and one per column (its writer,
  // corner turn, feeder and tile), so that no reset net spans the die. Every
  // region leaves reset on the same edge.
  fdmt_reset_release u_core_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_rst_n),
    .rst_local_n (core_rst_n)
  );

  fdmt_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_sync_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  fdmt_reg_port u_reg_port (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_sync_rst_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_data   (hold_data),
    .acknowledge (acknowledge),
    .response    (response)
  );

  fdmt_reg_core u_reg_core (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request          (request),
    .hold_write       (hold_write),
    .hold_addr        (hold_addr),
    .hold_data        (hold_data),
    .acknowledge      (acknowledge),
    .response         (response),
    .cfg_valid        (cfg_valid[0]),
    .cfg_write        (cfg_write[0]),
    .cfg_addr         (cfg_addr[0]),
    .cfg_data         (cfg_data[0]),
    .cfg_return_valid (cfg_valid[4]),
    .cfg_return_hit   (cfg_hit[4]),
    .cfg_return_data  (cfg_data[4]),
    .run              (run),
    .clear_request    (clear_request),
    .engine_idle      (engine_idle),
    .engine_busy      (engine_busy),
    .clearing         (clearing),
    .blocks           (blocks),
    .overflow         (overflow)
  );

  assign cfg_hit[0] = 1'b0;

  // ---------------------------------------------------------------------------
  // Block control
  // ---------------------------------------------------------------------------

  fdmt_block_control u_block_control (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (run),
    .clear_request (clear_request),
    .engine_idle   (engine_idle),
    .engine_busy   (engine_busy),
    .clearing      (clearing),
    .blocks        (blocks),
    .column_done   (column_done),
    .half_used     (half_used),
    .input_blocked (input_blocked),
    .clear_addr    (clear_addr),
    .hold_request  (hold_request),
    .tile_busy     (tile_busy),
    .tile_free     (tile_free),
    .ctl_start     (ctl_start),
    .ctl_drain     (ctl_drain),
    .ctl_hold      (ctl_hold)
  );

  // ---------------------------------------------------------------------------
  // Input
  // ---------------------------------------------------------------------------

  fdmt_input_port u_input_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .input_blocked (input_blocked),
    .half_used     (half_used),
    .credit_return (credit_return),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_half     (word_half),
    .word_group    (word_group),
    .word_stream   (word_stream),
    .word_sample   (word_sample),
    .word_last     (word_last)
  );

  // ---------------------------------------------------------------------------
  // Columns: corner-turn writer, corner turn, bank feeder
  // ---------------------------------------------------------------------------

  for (genvar t = 0; t < 4; t++) begin : g_column
    logic        ct_write;
    logic [8:0]  ct_write_addr;
    logic [31:0] ct_write_data;
    logic [31:0] ct_write_mask;

    fdmt_reset_release u_reset_release (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .rst_sync_n  (core_sync_rst_n),
      .rst_local_n (column_rst_n[t])
    );

    fdmt_ct_writer u_ct_writer (
      .clk           (clk),
      .rst_n         (column_rst_n[t]),
      .scan_en       (scan_en),
      .word_valid    (word_valid[t]),
      .word_data     (word_data),
      .word_half     (word_half),
      .word_group    (word_group),
      .word_stream   (word_stream),
      .word_sample   (word_sample),
      .word_last     (word_last),
      .write         (ct_write),
      .write_addr    (ct_write_addr),
      .write_data    (ct_write_data),
      .write_mask    (ct_write_mask),
      .credit_return (credit_return[t]),
      .column_done   (column_done[t])
    );

    fdmt_ct_sram u_ct_sram (
      .clk        (clk),
      .rst_n      (column_rst_n[t]),
      .scan_en    (scan_en),
      .write      (ct_write),
      .write_addr (ct_write_addr),
      .write_data (ct_write_data),
      .write_mask (ct_write_mask),
      .read       (ct_en[t]),
      .read_addr  (ct_addr[t]),
      .read_data  (ct_rdata[t])
    );

    fdmt_bank_feeder #(
      .LANES (LANES)
    ) u_bank_feeder (
      .clk          (clk),
      .rst_n        (column_rst_n[t]),
      .scan_en      (scan_en),
      .bank_addr    (bank_addr[t]),
      .bank_en      (bank_en[t]),
      .bank_we      (bank_we[t]),
      .bank_sel_a   (bank_sel_a[t]),
      .bank_sel_b   (bank_sel_b[t]),
      .bank_wdata   (bank_wdata[t]),
      .bank_rdata_a (bank_rdata_a[t]),
      .bank_rdata_b (bank_rdata_b[t]),
      .clear        (clearing),
      .clear_addr   (clear_addr)
    );
  end

  // ---------------------------------------------------------------------------
  // Tiles, tile 0 at the west
  // ---------------------------------------------------------------------------

  assign chain_valid[0] = 1'b0;
  assign chain_data[0]  = 64'd0;
  assign scan_link[0]   = scan_in[3:0];

  fdmt_tile u_tile0 (
    .clk            (clk),
    .rst_n          (column_rst_n[0]),
    .bank_addr_o    (bank_addr[0]),
    .bank_en_o      (bank_en[0]),
    .bank_we_o      (bank_we[0]),
    .bank_sel_a_o   (bank_sel_a[0]),
    .bank_sel_b_o   (bank_sel_b[0]),
    .bank_wdata_o   (bank_wdata[0]),
    .bank_rdata_a_i (bank_rdata_a[0]),
    .bank_rdata_b_i (bank_rdata_b[0]),
    .ct_addr_o      (ct_addr[0]),
    .ct_en_o        (ct_en[0]),
    .ct_rdata_i     (ct_rdata[0]),
    .ctl_start_i    (ctl_start),
    .ctl_drain_i    (ctl_drain),
    .ctl_hold_i     (ctl_hold),
    .ctl_busy_o     (tile_busy[0]),
    .ctl_free_o     (tile_free[0]),
    .chain_valid_i  (chain_valid[0]),
    .chain_data_i   (chain_data[0]),
    .chain_valid_o  (chain_valid[1]),
    .chain_data_o   (chain_data[1]),
    .cfg_valid_i    (cfg_valid[0]),
    .cfg_write_i    (cfg_write[0]),
    .cfg_addr_i     (cfg_addr[0]),
    .cfg_data_i     (cfg_data[0]),
    .cfg_hit_i      (cfg_hit[0]),
    .cfg_valid_o    (cfg_valid[1]),
    .cfg_write_o    (cfg_write[1]),
    .cfg_addr_o     (cfg_addr[1]),
    .cfg_data_o     (cfg_data[1]),
    .cfg_hit_o      (cfg_hit[1]),
    .scan_in        (scan_link[0]),
    .scan_out       (scan_link[1]),
    .scan_en        (scan_en)
  );

  fdmt_tile u_tile1 (
    .clk            (clk),
    .rst_n          (column_rst_n[1]),
    .bank_addr_o    (bank_addr[1]),
    .bank_en_o      (bank_en[1]),
    .bank_we_o      (bank_we[1]),
    .bank_sel_a_o   (bank_sel_a[1]),
    .bank_sel_b_o   (bank_sel_b[1]),
    .bank_wdata_o   (bank_wdata[1]),
    .bank_rdata_a_i (bank_rdata_a[1]),
    .bank_rdata_b_i (bank_rdata_b[1]),
    .ct_addr_o      (ct_addr[1]),
    .ct_en_o        (ct_en[1]),
    .ct_rdata_i     (ct_rdata[1]),
    .ctl_start_i    (ctl_start),
    .ctl_drain_i    (ctl_drain),
    .ctl_hold_i     (ctl_hold),
    .ctl_busy_o     (tile_busy[1]),
    .ctl_free_o     (tile_free[1]),
    .chain_valid_i  (chain_valid[1]),
    .chain_data_i   (chain_data[1]),
    .chain_valid_o  (chain_valid[2]),
    .chain_data_o   (chain_data[2]),
    .cfg_valid_i    (cfg_valid[1]),
    .cfg_write_i    (cfg_write[1]),
    .cfg_addr_i     (cfg_addr[1]),
    .cfg_data_i     (cfg_data[1]),
    .cfg_hit_i      (cfg_hit[1]),
    .cfg_valid_o    (cfg_valid[2]),
    .cfg_write_o    (cfg_write[2]),
    .cfg_addr_o     (cfg_addr[2]),
    .cfg_data_o     (cfg_data[2]),
    .cfg_hit_o      (cfg_hit[2]),
    .scan_in        (scan_link[1]),
    .scan_out       (scan_link[2]),
    .scan_en        (scan_en)
  );

  fdmt_tile u_tile2 (
    .clk            (clk),
    .rst_n          (column_rst_n[2]),
    .bank_addr_o    (bank_addr[2]),
    .bank_en_o      (bank_en[2]),
    .bank_we_o      (bank_we[2]),
    .bank_sel_a_o   (bank_sel_a[2]),
    .bank_sel_b_o   (bank_sel_b[2]),
    .bank_wdata_o   (bank_wdata[2]),
    .bank_rdata_a_i (bank_rdata_a[2]),
    .bank_rdata_b_i (bank_rdata_b[2]),
    .ct_addr_o      (ct_addr[2]),
    .ct_en_o        (ct_en[2]),
    .ct_rdata_i     (ct_rdata[2]),
    .ctl_start_i    (ctl_start),
    .ctl_drain_i    (ctl_drain),
    .ctl_hold_i     (ctl_hold),
    .ctl_busy_o     (tile_busy[2]),
    .ctl_free_o     (tile_free[2]),
    .chain_valid_i  (chain_valid[2]),
    .chain_data_i   (chain_data[2]),
    .chain_valid_o  (chain_valid[3]),
    .chain_data_o   (chain_data[3]),
    .cfg_valid_i    (cfg_valid[2]),
    .cfg_write_i    (cfg_write[2]),
    .cfg_addr_i     (cfg_addr[2]),
    .cfg_data_i     (cfg_data[2]),
    .cfg_hit_i      (cfg_hit[2]),
    .cfg_valid_o    (cfg_valid[3]),
    .cfg_write_o    (cfg_write[3]),
    .cfg_addr_o     (cfg_addr[3]),
    .cfg_data_o     (cfg_data[3]),
    .cfg_hit_o      (cfg_hit[3]),
    .scan_in        (scan_link[2]),
    .scan_out       (scan_link[3]),
    .scan_en        (scan_en)
  );

  fdmt_tile u_tile3 (
    .clk            (clk),
    .rst_n          (column_rst_n[3]),
    .bank_addr_o    (bank_addr[3]),
    .bank_en_o      (bank_en[3]),
    .bank_we_o      (bank_we[3]),
    .bank_sel_a_o   (bank_sel_a[3]),
    .bank_sel_b_o   (bank_sel_b[3]),
    .bank_wdata_o   (bank_wdata[3]),
    .bank_rdata_a_i (bank_rdata_a[3]),
    .bank_rdata_b_i (bank_rdata_b[3]),
    .ct_addr_o      (ct_addr[3]),
    .ct_en_o        (ct_en[3]),
    .ct_rdata_i     (ct_rdata[3]),
    .ctl_start_i    (ctl_start),
    .ctl_drain_i    (ctl_drain),
    .ctl_hold_i     (ctl_hold),
    .ctl_busy_o     (tile_busy[3]),
    .ctl_free_o     (tile_free[3]),
    .chain_valid_i  (chain_valid[3]),
    .chain_data_i   (chain_data[3]),
    .chain_valid_o  (chain_valid[4]),
    .chain_data_o   (chain_data[4]),
    .cfg_valid_i    (cfg_valid[3]),
    .cfg_write_i    (cfg_write[3]),
    .cfg_addr_i     (cfg_addr[3]),
    .cfg_data_i     (cfg_data[3]),
    .cfg_hit_i      (cfg_hit[3]),
    .cfg_valid_o    (cfg_valid[4]),
    .cfg_write_o    (cfg_write[4]),
    .cfg_addr_o     (cfg_addr[4]),
    .cfg_data_o     (cfg_data[4]),
    .cfg_hit_o      (cfg_hit[4]),
    .scan_in        (scan_link[3]),
    .scan_out       (scan_link[4]),
    .scan_en        (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  fdmt_collector u_collector (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .chain_valid  (chain_valid[4]),
    .chain_data   (chain_data[4]),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .hold_request (hold_request),
    .overflow     (overflow)
  );

  // The top's own chains 4 to 7 are stitched by the flow
  assign scan_out[3:0] = scan_link[4];
  assign scan_out[7:4] = 4'd0;

endmodule
