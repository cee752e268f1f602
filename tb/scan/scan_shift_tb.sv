// ---------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift bench of a gate-level netlist
// ---------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  parameter int  CHAINS = 4;
  parameter int  CYCLES = 128;
  parameter real PERIOD = 40.0;

  logic              clk     = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [0:CYCLES-1];
  string             stimulus_file, response_file;
  integer            fd;

  scan_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    if (!$value$plusargs("stim=%s", stimulus_file) || !$value$plusargs("out=%s", response_file)) begin
      $display("scan_shift_tb: ERROR: +stim= and +out= are required");
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus);
    fd = $fopen(response_file, "w");
    if (fd == 0) begin
      $display("scan_shift_tb: ERROR: cannot write %s", response_file);
      $fatal(1);
    end

    // Each cycle rises at its middle and falls at its end. Change scan_in
    // in the low phase and sample scan_out 1 ns before the rising edge.
    for (int k = 0; k < CYCLES; k++) begin
      #(PERIOD / 8)         scan_in = stimulus[k];
      #(PERIOD * 3 / 8 - 1) $fdisplay(fd, "%b", scan_out);
      #1                    clk = 1'b1;
      #(PERIOD / 2)         clk = 1'b0;
    end
    $fdisplay(fd, "END");
    $fclose(fd);
    $finish;
  end

endmodule
