// ---------------------------------------------------------------------------
// fdmt_bank_feeder.sv
// Bank SRAMs, read registers and bus mux of one tile
// ---------------------------------------------------------------------------

module fdmt_bank_feeder #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // tile bank port
  input  logic [19:0]           bank_addr,
  input  logic [1:0]            bank_en,
  input  logic [1:0]            bank_we,
  input  logic [1:0]            bank_sel_a,
  input  logic [1:0]            bank_sel_b,
  input  logic [16*LANES-1:0]   bank_wdata,
  output logic [16*LANES-1:0]   bank_rdata_a,
  output logic [16*LANES-1:0]   bank_rdata_b,

  // history clear
  input  logic                  clear,
  input  logic [8:0]            clear_addr
);

  localparam int VECTOR_BITS = 16 * LANES;
  localparam int WORDS       = VECTOR_BITS / 64;

  logic                            clearing;
  logic [1:0]                      sel_a_delay;
  logic [1:0]                      sel_b_delay;
  logic [1:0]                      pair_delay;
  logic [3:0]                      pick_a;
  logic [3:0]                      pick_b;
  logic [WORDS-1:0][63:0]          write_word;
  logic [3:0][VECTOR_BITS-1:0]     read_vector;

  // ---------------------------------------------------------------------------
  // Clear copy beside the SRAMs
  // ---------------------------------------------------------------------------

  // Every feeder keeps its own copy for the write data, and every SRAM pair
  // below keeps one for its address and enables. The copies are equal, and
  // keep stops synthesis from merging them into one flop that would fan out
  // across the die.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
    end
    else begin
      clearing <= clear;
    end
  end

  // Zero the write data during a clear, because the tile's write data has no reset
  for (genvar w = 0; w < WORDS; w++) begin : g_write_word
    assign write_word[w] = bank_wdata[64*w +: 64] & {64{~clearing}};
  end

  // ---------------------------------------------------------------------------
  // SRAMs and read registers, vector index 2m + p
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 2; m++) begin : g_stream
    for (genvar p = 0; p < 2; p++) begin : g_pair
      logic       pair_hit;
      logic       pair_clearing;
      logic [8:0] pair_clear_addr;
      logic       pair_enable;
      logic       pair_write;
      logic [8:0] pair_addr;
      logic       read_pending;

      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pair_clearing   <= 1'b0;
          pair_clear_addr <= '0;
        end
        else begin
          pair_clearing   <= clear;
          pair_clear_addr <= clear_addr;
        end
      end

      assign pair_hit    = bank_en[m] & (bank_addr[10*m+9] == p[0]);
      assign pair_enable = pair_clearing | pair_hit;
      assign pair_write  = pair_clearing | bank_we[m];
      assign pair_addr   = pair_clearing ? pair_clear_addr : bank_addr[10*m +: 9];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_pending <= 1'b0;
        end
        else begin
          read_pending <= pair_hit & ~bank_we[m] & ~pair_clearing;
        end
      end

      for (genvar w = 0; w < WORDS; w++) begin : g_word
        logic [63:0] sram_dout;
        logic [63:0] read_word;
        logic        read_clk;

        fdmt_bank_sram u_sram (
          .clk    (clk),
          .enable (pair_enable),
          .write  (pair_write),
          .addr   (pair_addr),
          .wdata  (write_word[w]),
          .rdata  (sram_dout)
        );

        fdmt_clock_gate u_read_gate (
          .clk       (clk),
          .enable    (read_pending),
          .scan_en   (scan_en),
          .gated_clk (read_clk)
        );

        always_ff @(posedge read_clk) begin
          read_word <= sram_dout;
        end

        assign read_vector[2*m+p][64*w +: 64] = read_word;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bus select pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_a_delay <= '0;
      sel_b_delay <= '0;
      pair_delay  <= '0;
      pick_a      <= '0;
      pick_b      <= '0;
    end
    else begin
      sel_a_delay <= bank_sel_a;
      sel_b_delay <= bank_sel_b;
      pair_delay  <= {bank_addr[19], bank_addr[9]};
      for (int m = 0; m < 2; m++) begin
        pick_a[2*m]   <= sel_a_delay[m] & ~pair_delay[m];
        pick_a[2*m+1] <= sel_a_delay[m] &  pair_delay[m];
        pick_b[2*m]   <= sel_b_delay[m] & ~pair_delay[m];
        pick_b[2*m+1] <= sel_b_delay[m] &  pair_delay[m];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bus A and bus B
  // ---------------------------------------------------------------------------

  always_comb begin : bus_mux
    bank_rdata_a = '0;
    bank_rdata_b = '0;
    for (int i = 0; i < 4; i++) begin
      bank_rdata_a = bank_rdata_a | ({VECTOR_BITS{pick_a[i]}} & read_vector[i]);
      bank_rdata_b = bank_rdata_b | ({VECTOR_BITS{pick_b[i]}} & read_vector[i]);
    end
  end

  // ---------------------------------------------------------------------------
  // Hazards
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end
    else begin
      a_one_write     : assert (!(bank_en[0] && bank_we[0] && bank_en[1] && bank_we[1]));
      a_bus_a_single  : assert ((pick_a & (pick_a - 4'd1)) == 4'd0);
      a_bus_b_single  : assert ((pick_b & (pick_b - 4'd1)) == 4'd0);
      a_clear_no_tile : assert (!(clearing && (bank_en != 2'b00)));
    end
  end

endmodule
