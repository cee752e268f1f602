// ---------------------------------------------------------------------------
// fdmt_chain_stage.sv
// Output queue and output chain stage
// ---------------------------------------------------------------------------

module fdmt_chain_stage #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                chain_valid_i,
  input  logic [63:0]         chain_data_i,
  output logic                chain_valid_o,
  output logic [63:0]         chain_data_o,

  input  logic                push,
  input  logic [LANES*16-1:0] push_data,
  output logic                queue_empty
);

  localparam int WORDS = LANES / 4;

  logic               valid_w;
  logic [63:0]        data_w;

  logic [63:0]        word_q [2][WORDS];
  logic               write_pair_q;
  logic               read_pair_q;
  logic               read_word_q;
  logic [2:0]         count_q;
  logic [63:0]        head;
  logic               pop;

  // ---------------------------------------------------------------------------
  // West pin registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin : west_valid
    if (!rst_n) begin
      valid_w <= 1'b0;
    end else begin
      valid_w <= chain_valid_i;
    end
  end

  always_ff @(posedge clk) begin : west_data
    data_w <= chain_data_i;
  end

  // ---------------------------------------------------------------------------
  // Queue of two level 6 results, one clock gate per result
  // ---------------------------------------------------------------------------
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic gated_clk;

    fdmt_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pair_q == 1'(p))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic [63:0] data_q;

      always_ff @(posedge gated_clk) begin
        data_q <= push_data[64*w +: 64];
      end

      assign word_q[p][w] = data_q;
    end
  end

  assign head        = word_q[read_pair_q][read_word_q];
  assign pop         = !valid_w && (count_q != 3'd0);
  assign queue_empty = (count_q == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin : queue_pointers
    if (!rst_n) begin
      write_pair_q <= 1'b0;
      read_pair_q  <= 1'b0;
      read_word_q  <= 1'b0;
      count_q      <= 3'd0;
    end else begin
      if (push) begin
        write_pair_q <= !write_pair_q;
      end
      if (pop) begin
        read_word_q <= !read_word_q;
        if (read_word_q) begin
          read_pair_q <= !read_pair_q;
        end
      end
      count_q <= count_q + (push ? 3'd2 : 3'd0) - (pop ? 3'd1 : 3'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // East pin registers
  // ---------------------------------------------------------------------------
  // A word from the west always passes, and the queue head fills an empty slot.
  always_ff @(posedge clk or negedge rst_n) begin : east_valid
    if (!rst_n) begin
      chain_valid_o <= 1'b0;
    end else begin
      chain_valid_o <= valid_w || !queue_empty;
    end
  end

  always_ff @(posedge clk) begin : east_data
    if (valid_w) begin
      chain_data_o <= data_w;
    end else begin
      chain_data_o <= head;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A two-state simulator that starts with the reset already low never
  // clears the queue, so the check waits for the reset release.
  always @(posedge clk) begin : checks
    if (rst_n) begin
      assert ((push && (count_q > 3'd2)) !== 1'b1);
    end
  end

endmodule
