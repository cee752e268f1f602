// ---------------------------------------------------------------------------
// fdmt_tb.sv
// Self-checking top-level testbench of the FDMT subsystem
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fdmt_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int          TILES           = 4;
  localparam int          RATIO_ENTRIES   = 63;
  localparam int          CASE_RATIOS     = TILES * RATIO_ENTRIES;
  localparam int          IN_BLOCK        = 1024;
  localparam int          OUT_BLOCK       = 1040;
  localparam int          OUT_SLOT        = 16;
  localparam int          MAX_SEGMENTS    = 2;
  localparam int          MAX_BLOCKS      = 16;
  localparam int          MAX_IN_WORDS    = MAX_BLOCKS * IN_BLOCK;
  localparam int          MAX_OUT_WORDS   = MAX_BLOCKS * OUT_BLOCK;
  localparam int          MAX_ERRORS      = 12;
  localparam int          MAX_MISMATCHES  = 8;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0001;
  localparam logic [15:0] ADDR_STATUS     = 16'h0002;
  localparam logic [15:0] ADDR_BLOCKS     = 16'h0003;
  localparam logic [15:0] ADDR_RATIO      = 16'h1000;
  localparam logic [15:0] ADDR_RATIO_ALL  = 16'h1100;

  localparam logic [31:0] ID_VALUE        = 32'h4644_4D54;
  localparam logic [31:0] RATIO_RESET     = 32'h0000_8000;

  localparam int          STATUS_IDLE     = 0;
  localparam int          STATUS_RATIO    = 1;
  localparam int          STATUS_OVERFLOW = 2;
  localparam int          STATUS_CLEARING = 3;
  localparam int          STATUS_BUSY     = 4;

  localparam int          CORE_RESET_MIN  = 4;
  localparam int          CFG_RESET_MIN   = 16;
  localparam int          READY_RELEASE   = 517;
  localparam int          FIRST_ACK       = 6;
  localparam real         CFG_PERIOD_NS   = 20.0;
  localparam real         SETTLE_NS       = 0.1;
  localparam int          REG_TIMEOUT     = 400;

  localparam int          IN_ALWAYS       = 0;
  localparam int          IN_RANDOM       = 1;
  localparam int          IN_RATE         = 2;

  localparam int          OUT_ALWAYS      = 0;
  localparam int          OUT_RANDOM      = 1;
  localparam int          OUT_PHASE       = 2;

  localparam int          DRAW_INPUT      = 0;
  localparam int          DRAW_OUTPUT     = 1;
  localparam int          DRAW_SCENARIO   = 2;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        cfg_clk    = 1'b0;
  logic        rst_n      = 1'b1;
  logic        cfg_rst_n  = 1'b1;
  logic        in_valid   = 1'b0;
  logic        in_ready;
  logic [31:0] in_data    = '0;
  logic        out_valid;
  logic        out_ready  = 1'b0;
  logic [63:0] out_data;
  logic        reg_req    = 1'b0;
  logic        reg_ack;
  logic        reg_write  = 1'b0;
  logic [15:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic [31:0] reg_rdata;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [7:0]  scan_out;

  fdmt_top dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string       test_name       = "";
  int          seed            = 0;
  real         clk_period_ns   = 8.51;
  real         cfg_phase_ns    = 0.0;
  int          cycle           = 0;
  int          cfg_cycle       = 0;
  int          errors          = 0;
  int          watchdog_cycles = 100000;
  logic [31:0] random_state [3];

  // case data, with bit 32 or 64 set on entries that no file line filled
  logic [32:0] case_params   [0:MAX_SEGMENTS];
  logic [16:0] case_ratios   [0:MAX_SEGMENTS*CASE_RATIOS-1];
  logic [32:0] case_input    [0:MAX_IN_WORDS-1];
  logic [64:0] case_expected [0:MAX_OUT_WORDS-1];
  string       case_name       = "";
  int          segments        = 0;
  int          total_blocks    = 0;
  int          input_total     = 0;
  int          expected_total  = 0;
  int          segment_blocks_end [MAX_SEGMENTS];
  int          segment_input_end  [MAX_SEGMENTS];
  int          segment_output_end [MAX_SEGMENTS];

  // stream drivers
  int          input_mode      = IN_ALWAYS;
  int          input_next      = 0;
  int          input_limit     = 0;
  int          input_pause_at  = -1;
  int          input_pause     = 0;
  int          output_mode     = OUT_ALWAYS;
  int          out_index       = 0;
  int          mismatches      = 0;
  int          burst_cycle     = -1;
  int          burst_word      = 0;
  int          block_first_cycle [MAX_BLOCKS];

  // register master and reset sweeps
  bit          master_request       = 1'b0;
  bit          master_write         = 1'b0;
  bit          master_immediate     = 1'b0;
  logic [15:0] master_address       = '0;
  logic [31:0] master_data          = '0;
  logic [31:0] master_rdata         = '0;
  bit          master_done          = 1'b0;
  bit          master_checked       = 1'b0;
  bit          master_check         = 1'b0;
  logic [31:0] master_expected      = '0;
  string       master_what          = "";
  bit          master_switch        = 1'b0;
  logic [15:0] switch_address       = '0;
  logic [31:0] switch_data          = '0;
  int          core_reset_cfg_edges = 0;
  bit          core_released        = 1'b0;

  // reset release and scan exit
  bit          ratio_write_seen     = 1'b0;
  bit          release_open         = 1'b0;
  int          release_cycle        = 0;
  int          release_checks       = 0;
  int          release_offers       = 0;
  bit          offer_at_release     = 1'b0;
  bit          scan_phase           = 1'b0;
  bit          scan_exit            = 1'b0;
  bit          scan_exit_late       = 1'b0;
  bit          keep_reset_ratios    = 1'b0;

  // Left without an initial value on purpose: the simulator's start state
  // fills it like every register of the design, so the log shows which
  // start a run had.
  logic [31:0] start_probe;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    $display("release: %0d core releases timed, %0d first words taken in the first cycle of in_ready",
             release_checks, release_offers);
    if (release_checks == 0)
      fail("no core release was timed");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
  endtask

  // Functional mode
  // The functional constraints drop the setup check of the scan paths,
  // which holds only while both test inputs stay low. The scan exit at the
  // start of a run is the one exception.
  always @(posedge clk)
    if (scan_phase ? (scan_en === 1'b1 && test_mode !== 1'b1) : (scan_en !== 1'b0 || test_mode !== 1'b0))
      fail("scan_en or test_mode left 0 in a functional run");

  // test_mode may change only while both resets are low
  always @(test_mode)
    if ($time > 0 && (rst_n !== 1'b0 || cfg_rst_n !== 1'b0))
      fail($sformatf("test_mode changed to %b with rst_n %b and cfg_rst_n %b", test_mode, rst_n, cfg_rst_n));

  task automatic stop_on_errors();
    wait (errors >= MAX_ERRORS);
    $display("ERROR stopping after %0d errors", errors);
    finish_run();
  endtask

  function automatic string word_place(int index);
    int block    = index / OUT_BLOCK;
    int trial    = (index % OUT_BLOCK) / OUT_SLOT;
    int position = index % OUT_SLOT;
    return $sformatf("word %0d (block %0d, trial %0d, position %0d)", index, block, trial, position);
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] draw(int source);
    logic [31:0] value = random_state[source];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[source] = value;
    return value;
  endfunction

  function automatic int draw_range(int source, int low, int high);
    return low + int'(draw(source) % 32'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  task automatic run_core_clock();
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
      if (clk)
        cycle++;
    end
  endtask

  task automatic run_cfg_clock();
    #(cfg_phase_ns);
    forever begin
      cfg_clk = ~cfg_clk;
      if (cfg_clk)
        cfg_cycle++;
      #(CFG_PERIOD_NS / 2.0);
    end
  endtask

  task automatic run_watchdog();
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles: %0d of %0d output words, %0d of %0d input words taken",
                   watchdog_cycles, out_index, expected_total, input_next, input_total));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  function automatic bit is_ratio_write(logic write, logic [15:0] address);
    return write && address[15:9] == 7'h08;
  endfunction

  // A ratio write held across the reset is performed again after it
  task automatic assert_core_reset();
    rst_n            = 1'b0;
    input_next       = 0;
    input_limit      = 0;
    out_index        = 0;
    burst_cycle      = -1;
    ratio_write_seen = reg_req && is_ratio_write(reg_write, reg_addr);
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    assert_core_reset();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // The first word of the case waits at the input through the release
  task automatic core_reset_offering(int cycles);
    @(negedge clk);
    assert_core_reset();
    input_limit = input_total;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Scan exit as the specification allows it: test_mode rises and falls
  // while both resets are low, with a few shift cycles between. With
  // scan_exit_late, test_mode falls after both resets have risen instead,
  // which the test_mode check must report.
  task automatic enter_scan_mode();
    $display("scan exit: test_mode rises at %0.1f ns with both resets low", $realtime);
    scan_phase = 1'b1;
    test_mode  = 1'b1;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    repeat (24) @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    if (!scan_exit_late) begin
      test_mode  = 1'b0;
      scan_phase = 1'b0;
      $display("scan exit: test_mode falls at %0.1f ns with both resets low", $realtime);
    end
  endtask

  task automatic leave_scan_mode_late();
    repeat (4) @(negedge clk);
    test_mode  = 1'b0;
    scan_phase = 1'b0;
  endtask

  // Both resets start on a real falling edge, so that asynchronous clears act
  // from the first cycle.
  task automatic reset_all();
    #1;
    cfg_rst_n = 1'b0;
    assert_core_reset();
    if (scan_exit)
      enter_scan_mode();
    repeat (CFG_RESET_MIN + 2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    if (scan_exit && scan_exit_late)
      leave_scan_mode_late();
  endtask

  // Release of the core reset at the ports. in_ready and out_valid stay low
  // until in_ready rises READY_RELEASE clk edges after rst_n, or later when
  // a ratio write schedules one more history clear.
  task automatic watch_core_release();
    int edges;
    bit ready;

    forever begin
      @(posedge rst_n);
      release_open  = 1'b1;
      release_cycle = cycle;
      edges         = 0;
      ready         = 1'b0;
      while (rst_n && !ready && (ratio_write_seen || edges <= READY_RELEASE)) begin
        @(posedge clk or negedge rst_n);
        if (rst_n) begin
          edges++;
          #(SETTLE_NS);
          if (out_valid)
            fail($sformatf("out_valid high %0d cycles after rst_n rose", edges));
          ready = in_ready;
        end
      end
      if (rst_n && !ready) begin
        fail($sformatf("in_ready still low %0d cycles after rst_n rose", edges));
      end else if (rst_n) begin
        release_checks++;
        if (ratio_write_seen && edges < READY_RELEASE)
          fail($sformatf("in_ready rose %0d clk edges after rst_n, expected at least %0d", edges, READY_RELEASE));
        else if (!ratio_write_seen && edges != READY_RELEASE)
          fail($sformatf("in_ready rose %0d clk edges after rst_n, expected %0d", edges, READY_RELEASE));
        if (ratio_write_seen)
          $display("release: rst_n rose in cycle %0d, in_ready %0d edges later, after a ratio write",
                   release_cycle, edges);
        else
          $display("release: rst_n rose in cycle %0d, in_ready %0d edges later", release_cycle, edges);
        offer_at_release = 1'b1;
        @(negedge clk);
        #(2.0 * SETTLE_NS);
        offer_at_release = 1'b0;
      end
      release_open = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    int    blocks;

    case_name = name;
    foreach (case_params[i])   case_params[i]   = {1'b1, 32'h0};
    foreach (case_ratios[i])   case_ratios[i]   = {1'b1, 16'h0};
    foreach (case_input[i])    case_input[i]    = {1'b1, 32'h0};
    foreach (case_expected[i]) case_expected[i] = {1'b1, 64'h0};
    $readmemh({folder, "params.hex"},   case_params);
    $readmemh({folder, "ratios.hex"},   case_ratios);
    $readmemh({folder, "input.hex"},    case_input);
    $readmemh({folder, "expected.hex"}, case_expected);

    // segments and blocks
    segments = int'(case_params[0][31:0]);
    if (case_params[0][32] || segments < 1 || segments > MAX_SEGMENTS) begin
      fail($sformatf("case %s: params.hex gives no valid segment count", name));
      finish_run();
    end
    total_blocks = 0;
    for (int s = 0; s < segments; s++) begin
      blocks = int'(case_params[1 + s][31:0]);
      if (case_params[1 + s][32] || blocks < 1 || total_blocks + blocks > MAX_BLOCKS) begin
        fail($sformatf("case %s: params.hex gives no valid block count for segment %0d", name, s));
        finish_run();
      end
      total_blocks         += blocks;
      segment_blocks_end[s] = total_blocks;
      segment_input_end[s]  = total_blocks * IN_BLOCK;
      segment_output_end[s] = total_blocks * OUT_BLOCK;
    end
    input_total    = total_blocks * IN_BLOCK;
    expected_total = total_blocks * OUT_BLOCK;

    // file lengths
    for (int i = 0; i < segments * CASE_RATIOS; i++)
      if (case_ratios[i][16]) begin
        fail($sformatf("case %s: ratios.hex ends at line %0d of %0d", name, i, segments * CASE_RATIOS));
        finish_run();
      end
    for (int i = 0; i < input_total; i++)
      if (case_input[i][32]) begin
        fail($sformatf("case %s: input.hex ends at line %0d of %0d", name, i, input_total));
        finish_run();
      end
    for (int i = 0; i < expected_total; i++)
      if (case_expected[i][64]) begin
        fail($sformatf("case %s: expected.hex ends at line %0d of %0d", name, i, expected_total));
        finish_run();
      end
    if (!case_input[input_total][32] || !case_expected[expected_total][64]
        || (segments < MAX_SEGMENTS && !case_ratios[segments * CASE_RATIOS][16])) begin
      fail($sformatf("case %s: a file holds more lines than params.hex gives", name));
      finish_run();
    end
    $display("case %s: %0d segments, %0d blocks, %0d input and %0d output words",
             name, segments, total_blocks, input_total, expected_total);
  endtask

  // ---------------------------------------------------------------------------
  // Input driver
  // ---------------------------------------------------------------------------

  function automatic int input_rate_tenths(int block);
    return (block % 3 == 2) ? 19 : 18;
  endfunction

  task automatic drive_input();
    bit presenting = 1'b0;
    int credit     = 0;
    int gap        = 0;
    int rate;
    bit offer;

    forever begin
      @(negedge clk);
      if (!rst_n) begin
        presenting = 1'b0;
        credit     = 0;
        gap        = 0;
      end

      // choose the next word
      if (!presenting) begin
        // credit in tenths of a word, capped so that a stall banks no burst
        rate   = input_rate_tenths(input_next / IN_BLOCK);
        credit = (credit + 10 > rate + 10) ? rate + 10 : credit + 10;
        offer  = 1'b0;
        if (input_next == input_pause_at && input_pause > 0) begin
          input_pause--;
        end else if (gap > 0) begin
          gap--;
        end else begin
          case (input_mode)
            IN_ALWAYS: offer = 1'b1;
            IN_RATE:   offer = (credit >= rate);
            default: begin
              if (draw(DRAW_INPUT) % 200 == 0)
                gap = draw_range(DRAW_INPUT, 20, 200);
              else
                offer = (draw(DRAW_INPUT) % 100 < 70);
            end
          endcase
        end
        if (offer && rst_n && input_next < input_limit) begin
          presenting = 1'b1;
          credit    -= rate;
        end
      end
      in_valid = presenting;
      in_data  = presenting ? case_input[input_next][31:0] : draw(DRAW_INPUT);

      // accepted at the coming edge
      #(SETTLE_NS);
      if (presenting && in_ready) begin
        if (offer_at_release) begin
          release_offers++;
          $display("release: word %0d offered and taken in the first cycle of in_ready", input_next);
        end
        input_next++;
        presenting = 1'b0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output driver and checker
  // ---------------------------------------------------------------------------

  task automatic check_word();
    if (out_index >= expected_total) begin
      fail($sformatf("unexpected output word %016x after all %0d expected words", out_data, expected_total));
    end else begin
      if (out_data !== case_expected[out_index][63:0]) begin
        mismatches++;
        if (mismatches <= MAX_MISMATCHES)
          $display("MISMATCH %s: expected %016x, seen %016x",
                   word_place(out_index), case_expected[out_index][63:0], out_data);
        if (mismatches == 1)
          fail($sformatf("case %s: first output mismatch at %s", case_name, word_place(out_index)));
        if (mismatches == 1 && out_index < OUT_BLOCK)
          fail($sformatf("the first block after rst_n rose in cycle %0d is not bit-exact", release_cycle));
        if (mismatches == MAX_MISMATCHES)
          fail($sformatf("%0d output mismatches", mismatches));
      end
      if (out_index % OUT_BLOCK == 0)
        block_first_cycle[out_index / OUT_BLOCK] = cycle;
      if (out_index % OUT_SLOT == 0) begin
        burst_cycle = cycle;
        burst_word  = out_index;
      end
    end
    out_index++;
  endtask

  // Lengths of the out_ready drops of the phase run, each tried at every
  // phase of a level 6 slot before the next length starts.
  function automatic int phase_drop_length(int drop);
    case ((drop / 20) % 6)
      0:       return 1;
      1:       return 13;
      2:       return 30;
      3:       return 3;
      4:       return 60;
      default: return 8;
    endcase
  endfunction

  task automatic drive_output();
    int low_left   = 0;
    int drop       = 0;
    int drop_start = -1;
    int drop_end   = -1;

    forever begin
      @(negedge clk);
      case (output_mode)
        OUT_ALWAYS: out_ready = 1'b1;
        OUT_RANDOM: begin
          if (low_left > 0) begin
            low_left--;
            out_ready = 1'b0;
          end else if (draw(DRAW_OUTPUT) % 600 == 0) begin
            low_left  = draw_range(DRAW_OUTPUT, 30, 250);
            out_ready = 1'b0;
          end else begin
            out_ready = (draw(DRAW_OUTPUT) % 100 < 70);
          end
        end
        default: begin
          if (drop_start < 0 && burst_cycle >= 0 && burst_cycle > drop_end) begin
            drop_start = burst_cycle + 1 + drop % 20;
            drop_end   = drop_start + phase_drop_length(drop);
            $display("out_ready low in cycles %0d to %0d, %0d cycles after word %0d", drop_start,
                     drop_end - 1, drop % 20 + 1, burst_word);
            drop++;
          end
          out_ready = !(drop_start >= 0 && cycle >= drop_start && cycle < drop_end);
          if (drop_start >= 0 && cycle >= drop_end)
            drop_start = -1;
        end
      endcase

      // taken at the coming edge
      #(SETTLE_NS);
      if (!rst_n) begin
        if (cycle > 2 && (out_valid || in_ready))
          fail($sformatf("in core reset: in_ready %b, out_valid %b", in_ready, out_valid));
      end else if (out_valid && out_ready) begin
        check_word();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] ratio_address(int tile, int entry);
    return ADDR_RATIO + 16'(64 * tile + entry);
  endfunction

  function automatic logic [31:0] clamp_ratio(logic [31:0] value);
    if (value[15:0] < 16'h8000) return 32'h8000;
    if (value[15:0] > 16'hC000) return 32'hC000;
    return {16'h0, value[15:0]};
  endfunction

  // One four-phase transfer, carried out by the master process. It starts at
  // the next cfg_clk falling edge, or at once when immediate is set or when
  // the previous transfer ended in this time step. A configuration reset ends
  // it, with done low unless the response was already taken.
  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input bit immediate, output logic [31:0] rdata, output bit done);
    master_write     = write;
    master_address   = address;
    master_data      = data;
    master_immediate = immediate;
    master_checked   = 1'b0;
    master_request   = 1'b1;
    wait (!master_request);
    rdata = master_rdata;
    done  = master_done;
  endtask

  // A transfer that must complete, and for a read with check set, return value
  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data,
                            bit check, logic [31:0] value, string what);
    master_write     = write;
    master_address   = address;
    master_data      = data;
    master_immediate = 1'b0;
    master_checked   = 1'b1;
    master_check     = check;
    master_expected  = value;
    master_what      = what;
    master_request   = 1'b1;
    wait (!master_request);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, '0, 1'b0, '0, "");
    rdata = master_rdata;
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    reg_access(1'b1, address, data, 1'b0, '0, "");
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] value, string what);
    reg_access(1'b0, address, '0, 1'b1, value, what);
  endtask

  task automatic run_register_master();
    int      waited;
    bit      in_reset;
    realtime last_end = -1.0;

    forever begin
      wait (master_request);
      master_done  = 1'b0;
      master_rdata = '0;
      if (!master_immediate && $realtime != last_end)
        @(negedge cfg_clk);
      reg_write = master_write;
      reg_addr  = master_address;
      reg_wdata = master_data;
      reg_req   = 1'b1;
      if (is_ratio_write(master_write, master_address))
        ratio_write_seen = 1'b1;

      // acknowledge; a request raised during a configuration reset waits
      // for its end, and one met by a reset is given up
      waited   = 0;
      in_reset = !cfg_rst_n;
      while ((cfg_rst_n || in_reset) && !reg_ack && waited <= REG_TIMEOUT) begin
        @(negedge cfg_clk);
        #(SETTLE_NS);
        waited++;
        if (cfg_rst_n)
          in_reset = 1'b0;
      end
      if (cfg_rst_n && reg_ack) begin
        master_rdata = reg_rdata;
        master_done  = 1'b1;
      end else if (cfg_rst_n) begin
        fail($sformatf("no acknowledge for the %s of 0x%04x", master_write ? "write" : "read", master_address));
      end

      // A master that is reset along with the port may put its next write
      // on the lines one cycle before it drops the request.
      if (!cfg_rst_n && master_switch) begin
        reg_write = 1'b1;
        reg_addr  = switch_address;
        reg_wdata = switch_data;
        @(negedge cfg_clk);
      end
      reg_req = 1'b0;

      // release
      waited = 0;
      while (master_done && cfg_rst_n && reg_ack && waited <= REG_TIMEOUT) begin
        @(negedge cfg_clk);
        #(SETTLE_NS);
        waited++;
      end
      if (master_done && cfg_rst_n && reg_ack)
        fail($sformatf("acknowledge of 0x%04x stays high", master_address));

      // outcome
      if (master_checked && !master_done)
        fail($sformatf("%s of 0x%04x did not complete", master_write ? "write" : "read", master_address));
      else if (master_checked && master_check && master_rdata !== master_expected)
        fail($sformatf("%s: read 0x%04x gave 0x%08x, expected 0x%08x",
                       master_what, master_address, master_rdata, master_expected));

      // nothing holds the request lines now
      reg_write      = draw(DRAW_SCENARIO) % 2 == 0;
      reg_addr       = 16'(draw(DRAW_SCENARIO));
      reg_wdata      = draw(DRAW_SCENARIO);
      last_end       = $realtime;
      master_request = 1'b0;
    end
  endtask

  // Protocol of the port as seen at its pins, sampled before the master moves
  task automatic watch_register_port();
    logic ack_before = 1'b0;
    forever begin
      @(negedge cfg_clk);
      #(SETTLE_NS / 2.0);
      core_reset_cfg_edges = rst_n ? 0 : core_reset_cfg_edges + 1;
      if (!cfg_rst_n && reg_ack)
        fail("reg_ack high during a configuration reset");
      if (reg_ack && !ack_before && cfg_rst_n && cfg_cycle > 2) begin
        if (!reg_req)
          fail("reg_ack rose without a request");
        if (core_reset_cfg_edges > 3)
          fail("reg_ack rose while the core was in reset");
      end
      ack_before = reg_ack;
    end
  endtask

  // Release of the configuration reset. A transfer begins no earlier than the
  // first edge after the synchronizer's release, and its acknowledge needs
  // three more edges to come back, so reg_ack stays low for FIRST_ACK edges.
  task automatic watch_cfg_release();
    int edges;
    forever begin
      @(posedge cfg_rst_n);
      edges = 0;
      while (cfg_rst_n && !reg_ack && edges < REG_TIMEOUT) begin
        @(posedge cfg_clk or negedge cfg_rst_n);
        if (cfg_rst_n) begin
          edges++;
          #(SETTLE_NS);
        end
      end
      if (cfg_rst_n && reg_ack) begin
        $display("cfg release: reg_ack %0d cfg_clk edges after cfg_rst_n rose", edges);
        if (edges < FIRST_ACK)
          fail($sformatf("reg_ack rose %0d cfg_clk edges after cfg_rst_n, expected at least %0d", edges, FIRST_ACK));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register helpers
  // ---------------------------------------------------------------------------

  task automatic wait_status(int bit_index, bit value, int max_cycles, string what);
    logic [31:0] status;
    int          start = cycle;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[bit_index] == value)
        return;
      if (cycle - start > max_cycles) begin
        fail($sformatf("%s: STATUS 0x%08x after %0d cycles", what, status, cycle - start));
        return;
      end
      repeat (16) @(negedge clk);
    end
  endtask

  task automatic wait_blocks(int count, int max_cycles);
    logic [31:0] blocks;
    int          start = cycle;
    forever begin
      reg_read(ADDR_BLOCKS, blocks);
      if (blocks == 32'(count))
        return;
      if (blocks > 32'(count) || cycle - start > max_cycles) begin
        fail($sformatf("BLOCKS reads %0d while waiting for %0d", blocks, count));
        return;
      end
      repeat (32) @(negedge clk);
    end
  endtask

  task automatic wait_outputs(int count, int max_cycles);
    int start = cycle;
    while (out_index < count) begin
      if (cycle - start > max_cycles) begin
        fail($sformatf("%0d of %0d output words after %0d cycles", out_index, count, max_cycles));
        return;
      end
      @(negedge clk);
    end
  endtask

  // CLEARING is left out, since a performed ratio write may start a history
  // clear at any time before the next block.
  task automatic expect_status(logic [31:0] value, string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if ((status & ~32'h8) !== value)
      fail($sformatf("%s: STATUS 0x%08x, expected 0x%08x apart from CLEARING", what, status, value));
  endtask

  task automatic check_status(bit ratio_error, string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_OVERFLOW])
      fail($sformatf("%s: STATUS.OVERFLOW set (0x%08x)", what, status));
    if (status[STATUS_RATIO] != ratio_error)
      fail($sformatf("%s: STATUS.RATIO_ERR is %b, expected %b", what, status[STATUS_RATIO], ratio_error));
  endtask

  // ---------------------------------------------------------------------------
  // Case flow
  // ---------------------------------------------------------------------------

  task automatic start_traffic();
    reg_write_word(ADDR_CTRL, 32'h1);
    input_limit = input_total;
  endtask

  task automatic start_segment(int segment);
    int first_block = (segment == 0) ? 0 : segment_blocks_end[segment - 1];

    // the corner turn fills while the ratios are written, from the first
    // cycle of in_ready after a core reset
    input_limit = segment_input_end[segment];
    reg_write_word(ADDR_CTRL, 32'h0);
    wait_status(STATUS_IDLE, 1'b1, 20000, "engine idle before the ratios");

    // no ratio write before in_ready rises, so that the release is timed exactly
    wait (!release_open);
    if (keep_reset_ratios && ratios_at_reset(segment)) begin
      $display("segment %0d: every ratio at its reset value, none written", segment);
      fill_both_halves(segment);
    end else begin
      write_ratios(segment);
    end
    reg_write_word(ADDR_CTRL, 32'h1);
    $display("segment %0d: blocks %0d to %0d, RUN set at cycle %0d",
             segment, first_block, segment_blocks_end[segment] - 1, cycle);
  endtask

  task automatic write_ratios(int segment);
    logic [31:0] value [TILES];

    for (int entry = 0; entry < RATIO_ENTRIES; entry++) begin
      for (int tile = 0; tile < TILES; tile++)
        value[tile] = {16'h0, case_ratios[segment * CASE_RATIOS + tile * RATIO_ENTRIES + entry][15:0]};

      // an entry equal in every tile goes as one RATIO_ALL write, to keep the runs short
      if (value[0] == value[1] && value[0] == value[2] && value[0] == value[3])
        reg_write_word(ADDR_RATIO_ALL + 16'(entry), value[0]);
      else
        for (int tile = 0; tile < TILES; tile++)
          reg_write_word(ratio_address(tile, entry), value[tile]);
    end
    check_status(1'b0, $sformatf("ratios of segment %0d", segment));
  endtask

  function automatic bit ratios_at_reset(int segment);
    for (int i = 0; i < CASE_RATIOS; i++)
      if (clamp_ratio({16'h0, case_ratios[segment * CASE_RATIOS + i][15:0]}) != RATIO_RESET)
        return 1'b0;
    return 1'b1;
  endfunction

  // Both corner-turn halves full before RUN, so that the first start from
  // idle finds the next half ready as well
  task automatic fill_both_halves(int segment);
    int first_word = (segment == 0) ? 0 : segment_input_end[segment - 1];
    int start      = cycle;

    if (segment_input_end[segment] - first_word <= 2 * IN_BLOCK)
      return;
    while (input_next < first_word + 2 * IN_BLOCK && cycle - start < 8000)
      @(negedge clk);
    repeat (16) @(negedge clk);
    #(SETTLE_NS);
    if (input_next != first_word + 2 * IN_BLOCK || in_ready)
      fail($sformatf("both halves full with RUN clear: %0d words taken, in_ready %b",
                     input_next - first_word, in_ready));
    $display("segment %0d: both corner-turn halves full at cycle %0d", segment, cycle);
  endtask

  task automatic end_segment(int segment);
    wait_blocks(segment_blocks_end[segment], 60000);
    reg_write_word(ADDR_CTRL, 32'h0);
    while_draining();
    wait_status(STATUS_IDLE, 1'b1, 40000, "engine idle after the last block");
    wait_outputs(segment_output_end[segment], 2000);
  endtask

  task automatic finish_case(bit ratio_error);
    logic [31:0] status;

    repeat (64) @(negedge clk);
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_IDLE] || status[STATUS_BUSY])
      fail($sformatf("end of case %s: STATUS 0x%08x is not idle", case_name, status));
    check_status(ratio_error, {"end of case ", case_name});
    reg_expect(ADDR_BLOCKS, 32'(total_blocks), "blocks started");
    if (out_index != expected_total)
      fail($sformatf("%0d of %0d output words", out_index, expected_total));
    $display("case %s: %0d output words checked, %0d mismatches", case_name, out_index, mismatches);
  endtask

  task automatic run_case();
    for (int segment = 0; segment < segments; segment++) begin
      start_segment(segment);
      during_segment();
      end_segment(segment);
    end
    finish_case(test_name == "ratio_running");
  endtask

  // ---------------------------------------------------------------------------
  // Run: registers
  // ---------------------------------------------------------------------------

  // Distinct for every tile and entry and never a bound, so that a lost write,
  // or one that lands in another entry, reads back wrong
  function automatic logic [31:0] sweep_value(int tile, int entry);
    return 32'h8001 + 32'((tile * 64 + entry) * 97 % 16383);
  endfunction

  task automatic test_registers();
    logic [31:0] status;
    logic [15:0] unmapped [12] = '{16'h0004, 16'h0005, 16'h00FF, 16'h0FFF, 16'h3001, 16'h5000,
                                   16'h1140, 16'h117F, 16'h11FF, 16'h1200, 16'h9100, 16'hFFFF};
    logic [15:0] entry_63 [5] = '{16'h103F, 16'h107F, 16'h10BF, 16'h10FF, 16'h113F};
    logic [31:0] out_of_range [6] = '{32'h0000, 32'h7FFF, 32'h0001, 32'hC001, 32'hFFFF, 32'hD000};
    int          entries [11] = '{0, 1, 31, 32, 47, 48, 55, 56, 60, 61, 62};
    int          entry;

    // reset values, during the history clear and after it
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_CLEARING])
      fail($sformatf("no history clear seen after the core reset (STATUS 0x%08x)", status));
    reg_expect(ratio_address(0, 0),  RATIO_RESET, "ratio reset value during the history clear");
    reg_expect(ratio_address(3, 62), RATIO_RESET, "ratio reset value during the history clear");
    wait_status(STATUS_CLEARING, 1'b0, 700, "history clear of 512 cycles");
    reg_expect(ADDR_ID,     ID_VALUE, "ID");
    reg_expect(ADDR_CTRL,   32'h0,    "CTRL after reset");
    reg_expect(ADDR_STATUS, 32'h1,    "STATUS after the clear");
    reg_expect(ADDR_BLOCKS, 32'h0,    "BLOCKS after reset");
    for (int tile = 0; tile < TILES; tile++)
      foreach (entries[i])
        reg_expect(ratio_address(tile, entries[i]), RATIO_RESET, "ratio reset value");

    // read-only registers
    reg_write_word(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_word(ADDR_BLOCKS, 32'h1234_5678);
    reg_expect(ADDR_BLOCKS, 32'h0, "BLOCKS after a write");
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after writing ones");

    // RUN
    reg_write_word(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL,   32'h1, "CTRL with RUN");
    expect_status(32'h0, "STATUS with RUN and no input");
    reg_write_word(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL,   32'h0, "CTRL after clearing RUN");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after clearing RUN");

    // every entry of every tile; odd tiles are written from entry 62 down, so
    // that a write which also lands in another entry shows on either side
    for (int tile = 0; tile < TILES; tile++)
      for (int i = 0; i < RATIO_ENTRIES; i++) begin
        entry = (tile % 2 == 0) ? i : RATIO_ENTRIES - 1 - i;
        reg_write_word(ratio_address(tile, entry), sweep_value(tile, entry));
      end
    for (int tile = 0; tile < TILES; tile++)
      for (entry = 0; entry < RATIO_ENTRIES; entry++)
        reg_expect(ratio_address(tile, entry), sweep_value(tile, entry),
                   $sformatf("RATIO[%0d][%0d]", tile, entry));

    // core reset alone; the bus keeps the last write's data through it, so an
    // entry that takes that data instead of its reset value is seen
    reg_write_word(ratio_address(3, 62), 32'hB00B);
    core_reset(CORE_RESET_MIN);
    for (int tile = 0; tile < TILES; tile++)
      for (entry = 0; entry < RATIO_ENTRIES; entry++)
        reg_expect(ratio_address(tile, entry), RATIO_RESET,
                   $sformatf("RATIO[%0d][%0d] after a core reset", tile, entry));

    // broadcast entries
    foreach (entries[i])
      reg_write_word(ADDR_RATIO_ALL + 16'(entries[i]), 32'hA000 + 32'(entries[i] * 131));
    for (int tile = 0; tile < TILES; tile++)
      foreach (entries[i])
        reg_expect(ratio_address(tile, entries[i]), 32'hA000 + 32'(entries[i] * 131),
                   $sformatf("RATIO[%0d][%0d] after RATIO_ALL", tile, entries[i]));
    reg_write_word(ratio_address(0, 40), 32'h9111);
    reg_write_word(ratio_address(2, 40), 32'hB222);
    reg_expect(ADDR_RATIO_ALL + 16'd40, 32'h9111, "RATIO_ALL reads tile 0");
    reg_write_word(ADDR_RATIO_ALL + 16'd40, 32'h8888);
    reg_write_word(ratio_address(1, 40), 32'hBBBB);
    reg_expect(ratio_address(0, 40), 32'h8888, "RATIO_ALL then RATIO, tile 0");
    reg_expect(ratio_address(1, 40), 32'hBBBB, "RATIO_ALL then RATIO, tile 1");
    reg_expect(ratio_address(2, 40), 32'h8888, "RATIO_ALL then RATIO, tile 2");
    reg_expect(ratio_address(3, 40), 32'h8888, "RATIO_ALL then RATIO, tile 3");

    // clamping
    foreach (out_of_range[i]) begin
      reg_write_word(ratio_address(i % TILES, 10 + i), out_of_range[i]);
      reg_expect(ratio_address(i % TILES, 10 + i), clamp_ratio(out_of_range[i]),
                 $sformatf("clamped write of 0x%04x", out_of_range[i][15:0]));
    end
    reg_write_word(ratio_address(1, 9), 32'hC000);
    reg_expect(ratio_address(1, 9), 32'hC000, "write of the upper bound");
    reg_write_word(ratio_address(2, 9), 32'h8000);
    reg_expect(ratio_address(2, 9), 32'h8000, "write of the lower bound");
    reg_write_word(ADDR_RATIO_ALL + 16'd5, 32'h1234);
    for (int tile = 0; tile < TILES; tile++)
      reg_expect(ratio_address(tile, 5), 32'h8000, "clamped RATIO_ALL write of 0x1234");
    reg_write_word(ADDR_RATIO_ALL + 16'd6, 32'hE000);
    for (int tile = 0; tile < TILES; tile++)
      reg_expect(ratio_address(tile, 6), 32'hC000, "clamped RATIO_ALL write of 0xE000");

    // a written value is 32 bits wide, so any of bits 31:16 puts it above
    // the bound, and each of them must reach every tile's clamp
    for (int b = 16; b < 32; b++)
      reg_write_word(ADDR_RATIO_ALL + 16'(b + 8), (32'h1 << b) | 32'h9000 | 32'(b));
    for (int tile = 0; tile < TILES; tile++)
      for (int b = 16; b < 32; b++)
        reg_expect(ratio_address(tile, b + 8), 32'hC000,
                   $sformatf("RATIO_ALL write of 0x%08x, tile %0d", (32'h1 << b) | 32'h9000 | 32'(b), tile));

    // unmapped entry 63 and unlisted addresses
    for (int tile = 0; tile < TILES; tile++)
      reg_write_word(ratio_address(tile, 0), 32'h9000 + 32'(tile));
    reg_write_word(ratio_address(3, 62), 32'hA5A5);
    foreach (entry_63[i]) begin
      reg_write_word(entry_63[i], 32'hBEEF);
      reg_expect(entry_63[i], 32'h0, "entry 63 is not mapped");
    end
    // odd values, so that a write aliased onto CTRL sets RUN
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hBF01 + 32'(2 * i));
      reg_expect(unmapped[i], 32'h0, "unlisted address");
    end
    for (int tile = 0; tile < TILES; tile++)
      reg_expect(ratio_address(tile, 0), 32'h9000 + 32'(tile), "entry 0 after writes to unlisted addresses");
    reg_expect(ratio_address(3, 62), 32'hA5A5, "entry 62 after writes to entry 63");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after writes to unlisted addresses");
    expect_status(32'h1, "STATUS after writes to unlisted addresses");

    // ratio writes while not idle
    reg_write_word(ratio_address(2, 3), 32'h9003);
    reg_write_word(ADDR_CTRL, 32'h1);
    reg_write_word(ratio_address(2, 3), 32'hB000);
    reg_expect(ratio_address(2, 3), 32'h9003, "ratio write with RUN set is not performed");
    expect_status(32'h2, "RATIO_ERR after a write with RUN set");
    reg_write_word(ADDR_STATUS, 32'h0);
    expect_status(32'h2, "RATIO_ERR after writing 0 to it");
    reg_write_word(ADDR_STATUS, 32'h2);
    expect_status(32'h0, "RATIO_ERR cleared by W1C");
    reg_write_word(ADDR_RATIO_ALL + 16'd20, 32'hB000);
    for (int tile = 0; tile < TILES; tile++)
      reg_expect(ratio_address(tile, 20), RATIO_RESET, "RATIO_ALL write with RUN set is not performed");
    expect_status(32'h2, "RATIO_ERR after a RATIO_ALL write with RUN set");
    reg_write_word(ADDR_CTRL, 32'h0);
    expect_status(32'h3, "IDLE and RATIO_ERR after clearing RUN");
    reg_write_word(ADDR_STATUS, 32'h2);
    expect_status(32'h1, "STATUS after clearing RATIO_ERR");
    reg_write_word(ratio_address(2, 3), 32'hB000);
    reg_expect(ratio_address(2, 3), 32'hB000, "ratio write once idle again");
    expect_status(32'h1, "no RATIO_ERR for a write while idle");
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_core
  // ---------------------------------------------------------------------------

  // Clock cycles of one undisturbed transfer, from the request to its end
  task automatic measure_transfer(bit write, logic [15:0] address, output int core_cycles, output int cfg_cycles);
    logic [31:0] rdata;
    bit          done;
    int          core_start;
    int          cfg_start;
    fork
      reg_transfer(write, address, 32'h8000, 1'b0, rdata, done);
      begin
        wait (reg_req);
        core_start = cycle;
        cfg_start  = cfg_cycle;
      end
    join
    core_cycles = cycle - core_start;
    cfg_cycles  = cfg_cycle - cfg_start;
  endtask

  // A core reset of minimum length in each clock cycle of one transfer
  task automatic sweep_core_reset(bit write);
    logic [15:0] address = ratio_address(3, 62);
    logic [31:0] rdata;
    logic [31:0] follow;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          done;
    int          span;
    int          cfg_span;

    measure_transfer(write, address, span, cfg_span);
    $display("reset_core: %s of RATIO[3][62] takes %0d clk cycles", write ? "write" : "read", span);
    for (int k = 0; k <= span + 2; k++) begin
      old_value = 32'h8000 + 32'((k * 1021 + 3) % 16384);
      new_value = 32'h8000 + 32'((k * 2039 + 4099) % 16384);
      reg_write_word(address, old_value);
      core_released = 1'b0;
      fork
        begin
          reg_transfer(write, address, new_value, 1'b0, rdata, done);
          if (!done)
            fail($sformatf("transfer met by a core reset at cycle %0d did not complete", k));
          else if (!write && rdata !== old_value && rdata !== RATIO_RESET)
            fail($sformatf("read met by a core reset at cycle %0d gave 0x%08x, expected 0x%08x or 0x%08x",
                           k, rdata, old_value, RATIO_RESET));

          // first cfg_clk cycle after the reset, or at once if it ended already
          wait (core_released);
          reg_read(address, follow);
        end
        begin
          wait (reg_req);
          repeat (k) @(negedge clk);
          assert_core_reset();
          repeat (CORE_RESET_MIN) @(negedge clk);
          rst_n         = 1'b1;
          core_released = 1'b1;
        end
      join
      if (write ? (follow !== new_value && follow !== RATIO_RESET) : follow !== RATIO_RESET)
        fail($sformatf("access after a core reset at cycle %0d of a %s read 0x%08x", k,
                       write ? "write" : "read", follow));
    end
  endtask

  task automatic prepare_reset_core();
    logic [31:0] rdata;
    bit          done;

    // every cycle of a transfer
    sweep_core_reset(1'b0);
    sweep_core_reset(1'b1);

    // accesses raised in reset wait for its end
    @(negedge clk);
    assert_core_reset();
    fork
      begin
        repeat (3) @(negedge cfg_clk);
        reg_transfer(1'b1, ratio_address(1, 5), 32'h9ABC, 1'b0, rdata, done);
        if (!done)
          fail("write raised during a core reset did not complete");
      end
      begin
        repeat (60) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    reg_expect(ratio_address(1, 5), 32'h9ABC, "write raised during a core reset");
    @(negedge clk);
    assert_core_reset();
    fork
      begin
        repeat (2) @(negedge cfg_clk);
        reg_transfer(1'b0, ratio_address(1, 5), 32'h0, 1'b0, rdata, done);
        if (!done || rdata !== RATIO_RESET)
          fail($sformatf("read raised during a core reset gave 0x%08x, expected 0x%08x", rdata, RATIO_RESET));
      end
      begin
        repeat (45) @(negedge clk);
        rst_n = 1'b1;
      end
    join

    // mid-traffic, then the whole case again. The case's ratios equal the
    // reset values, so neither part writes them, and the restart fills both
    // corner-turn halves before it sets RUN.
    load_case("basic");
    start_traffic();
    wait_outputs(3 * OUT_SLOT, 12000);
    check_status(1'b0, "before the core reset in mid-traffic");
    core_reset_offering(CORE_RESET_MIN);
    keep_reset_ratios = 1'b1;
    $display("reset_core: core reset at cycle %0d, the case restarts", cycle);
    reg_expect(ADDR_CTRL,   32'h0, "CTRL after a core reset");
    reg_expect(ADDR_BLOCKS, 32'h0, "BLOCKS after a core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_cfg
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] check_value(int k);
    return 32'h8000 + 32'((k * 3001 + 777) % 16384);
  endfunction

  task automatic prepare_reset_cfg();
    logic [15:0] address = ratio_address(2, 33);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] follow_value;
    logic [31:0] rdata;
    bit          done;
    bit          early;
    int          span;
    int          cfg_span;

    measure_transfer(1'b1, address, span, cfg_span);
    $display("reset_cfg: write of RATIO[2][33] takes %0d cfg_clk cycles", cfg_span);
    for (int k = 0; k <= cfg_span + 1; k++) begin
      old_value = 32'h8000 + 32'((k * 4111 + 165) % 16384);
      new_value = old_value ^ 32'h3FFF;
      reg_write_word(address, old_value);
      early = 1'b0;
      fork
        begin
          reg_transfer(1'b1, address, new_value, 1'b0, rdata, done);

          // odd sweeps raise the next write while the reset is still low
          if (k % 2 == 1 && !cfg_rst_n) begin
            early = 1'b1;
            $display("reset_cfg: write raised during the reset at cycle %0d of the transfer", k);
            reg_transfer(1'b1, ratio_address(1, 44), check_value(k), 1'b1, rdata, done);
            if (!done)
              fail($sformatf("write raised during a configuration reset at cycle %0d did not complete", k));
          end
        end
        cfg_reset_after_request(k);
      join

      // otherwise in the first cycle after the reset; then its read-back
      if (!early) begin
        reg_transfer(1'b1, ratio_address(1, 44), check_value(k), 1'b1, rdata, done);
        if (!done)
          fail($sformatf("write in the first cycle after a configuration reset at cycle %0d did not complete", k));
      end
      reg_expect(ratio_address(1, 44), check_value(k), "write in the first cycle after a configuration reset");

      reg_transfer(1'b0, address, 32'h0, 1'b0, follow_value, done);
      if (!done)
        fail($sformatf("read after a configuration reset at cycle %0d did not complete", k));
      else if (follow_value !== old_value && follow_value !== new_value)
        fail($sformatf("write met by a configuration reset at cycle %0d left 0x%08x, expected 0x%08x or 0x%08x",
                       k, follow_value, old_value, new_value));
      reg_expect(ADDR_ID, ID_VALUE, "ID after a configuration reset");
      reg_expect(address, follow_value, "entry read twice after a configuration reset");
    end
    cfg_reset_switched_request();
    load_case("basic");
  endtask

  // A request met by a configuration reset, with its lines switched to a
  // write of another entry in the first cycle of the reset. The trials step
  // the first clk edge after the request's cfg_clk edge through the clk
  // period and let the reset fall at three points of the first half cycle,
  // so that the core takes the holding registers before and after the next
  // cfg_clk edge.
  task automatic cfg_reset_switched_request();
    localparam int          PHASES      = 16;
    localparam int          FALLS       = 3;
    localparam logic [31:0] OTHER_VALUE = 32'hA000;
    logic [15:0] address       = ratio_address(0, 33);
    logic [15:0] other_address = ratio_address(3, 12);
    logic [31:0] value         = 32'h9000;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] other;
    realtime     clock_edge;
    real         delay;
    real         fall_ns;
    bit          write;
    bit          done;
    string       access;
    string       timing;
    string       expected;
    int          writes    = 0;
    int          performed = 0;

    reg_write_word(address, value);
    reg_write_word(other_address, OTHER_VALUE);
    @(posedge clk);
    clock_edge = $realtime;
    for (int trial = 0; trial < PHASES * FALLS; trial++) begin
      write     = (trial + trial / PHASES) % 2 == 0;
      access    = write ? "write" : "read";
      new_value = 32'h9100 + 32'(trial);
      fall_ns   = CFG_PERIOD_NS / 2.0 * (trial / PHASES + 1) / FALLS - SETTLE_NS;

      // request at the falling edge that gives the trial's clk phase
      do begin
        @(negedge cfg_clk);
        delay = $realtime + CFG_PERIOD_NS / 2.0 - clock_edge;
        delay = clk_period_ns * $ceil(delay / clk_period_ns) - delay;
      end while (int'($floor(delay / clk_period_ns * PHASES)) % PHASES != trial % PHASES);

      master_switch  = 1'b1;
      switch_address = other_address;
      switch_data    = 32'hB100 + 32'(trial);
      fork
        reg_transfer(write, address, write ? new_value : 32'h0, 1'b1, rdata, done);
        begin
          #(CFG_PERIOD_NS / 2.0 + fall_ns);
          cfg_rst_n = 1'b0;
          repeat (CFG_RESET_MIN + 1) @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
        end
      join
      master_switch = 1'b0;

      // first access in full or not at all, the switched write never
      timing   = $sformatf("reset %0.2f ns and clk %0.2f ns after its cfg_clk edge", fall_ns, delay);
      expected = write ? $sformatf("0x%08x or 0x%08x", value, new_value) : $sformatf("0x%08x", value);
      reg_read(address, rdata);
      if (rdata !== value && !(write && rdata === new_value))
        fail($sformatf("%s of RATIO[0][33] switched in a configuration reset, %s: reads 0x%08x, expected %s",
                       access, timing, rdata, expected));
      reg_read(other_address, other);
      if (other !== OTHER_VALUE) begin
        fail($sformatf("%s of RATIO[0][33] switched in a configuration reset, %s: RATIO[3][12] reads 0x%08x, expected 0x%08x",
                       access, timing, other, OTHER_VALUE));
        reg_write_word(other_address, OTHER_VALUE);
      end
      writes    += int'(write);
      performed += int'(write && rdata === new_value);
      value      = rdata;
    end
    $display("reset_cfg: %0d requests switched in a configuration reset, %0d of %0d writes performed",
             PHASES * FALLS, performed, writes);
  endtask

  task automatic cfg_reset_after_request(int cycles);
    wait (reg_req);
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_MIN) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // A read in flight is cut by the reset, and the stream must not notice
  task automatic cfg_reset_in_traffic();
    logic [31:0] rdata;
    bit          done;

    wait_outputs(OUT_BLOCK / 3, 12000);
    fork
      reg_transfer(1'b0, ADDR_STATUS, 32'h0, 1'b0, rdata, done);
      cfg_reset_after_request(2);
    join
    reg_transfer(1'b0, ADDR_CTRL, 32'h0, 1'b1, rdata, done);
    if (!done || rdata !== 32'h1)
      fail($sformatf("CTRL after a configuration reset in mid-traffic reads 0x%08x", rdata));
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_both
  // ---------------------------------------------------------------------------

  // Both resets from a running case with a transfer in flight. Order 0 starts
  // them together, order 1 releases the configuration side first, and order 2
  // starts the core reset at a random point inside the configuration reset.
  task automatic reset_both_from_traffic(int order);
    logic [31:0] rdata;
    bit          done;
    logic [15:0] address;
    bit          write;

    start_traffic();
    repeat (draw_range(DRAW_SCENARIO, 300, 2000)) @(negedge clk);
    check_status(1'b0, "before both resets");
    case (draw_range(DRAW_SCENARIO, 0, 3))
      0:       begin write = 1'b0; address = ADDR_STATUS; end
      1:       begin write = 1'b1; address = ADDR_CTRL;   end
      2:       begin write = 1'b0; address = ratio_address(draw_range(DRAW_SCENARIO, 0, 3), 62); end
      default: begin write = 1'b1; address = ADDR_STATUS; end
    endcase
    fork
      reg_transfer(write, address, 32'h1, 1'b0, rdata, done);
      begin
        wait (reg_req);
        repeat (draw_range(DRAW_SCENARIO, 0, 5)) @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        case (order)
          0:       assert_core_reset();
          1:       #(CFG_RESET_MIN * CFG_PERIOD_NS - 2.0 * clk_period_ns);
          default: repeat (draw_range(DRAW_SCENARIO, 0, 10)) @(negedge cfg_clk);
        endcase
        fork
          begin
            if (order != 0) begin
              @(negedge clk);
              assert_core_reset();
            end
            #(CORE_RESET_MIN * clk_period_ns);
            rst_n = 1'b1;
          end
          begin
            repeat (CFG_RESET_MIN) @(negedge cfg_clk);
            cfg_rst_n = 1'b1;
          end
        join
      end
    join
    $display("reset_both: resets of order %0d end at cycle %0d", order, cycle);

    // first access after both resets
    reg_transfer(1'b0, ADDR_ID, 32'h0, order != 1, rdata, done);
    if (!done || rdata !== ID_VALUE)
      fail($sformatf("ID read after both resets gave 0x%08x", rdata));
    reg_expect(ADDR_CTRL,   32'h0, "CTRL after both resets");
    reg_expect(ADDR_BLOCKS, 32'h0, "BLOCKS after both resets");
    check_status(1'b0, "after both resets");
  endtask

  task automatic prepare_reset_both();
    load_case("basic");
    input_mode  = IN_RANDOM;
    output_mode = OUT_RANDOM;
    for (int order = 0; order < 3; order++)
      reset_both_from_traffic(order);
    input_mode  = IN_ALWAYS;
    output_mode = OUT_ALWAYS;
  endtask

  // ---------------------------------------------------------------------------
  // Run: ratio_running
  // ---------------------------------------------------------------------------

  task automatic ratio_writes_running();
    wait_blocks(1, 8000);
    reg_write_word(ratio_address(2, 62), 32'hC000);
    check_status(1'b1, "ratio write while running");
    reg_expect(ratio_address(2, 62), RATIO_RESET, "ratio write while running is not performed");
    reg_write_word(ADDR_STATUS, 32'h2);
    check_status(1'b0, "RATIO_ERR cleared while running");

    // broadcast, while a later block runs
    wait_blocks(2, 8000);
    reg_write_word(ADDR_RATIO_ALL + 16'd17, 32'hB000);
    check_status(1'b1, "RATIO_ALL write while running");
    for (int tile = 0; tile < TILES; tile++)
      reg_expect(ratio_address(tile, 17), RATIO_RESET, "RATIO_ALL write while running is not performed");
  endtask

  // RUN is clear, but the last block still runs or drains
  task automatic ratio_write_draining();
    logic [31:0] status;

    reg_read(ADDR_STATUS, status);
    if (status[STATUS_IDLE])
      fail($sformatf("IDLE set while the last block runs (STATUS 0x%08x)", status));
    reg_write_word(ADDR_STATUS, 32'h2);
    reg_write_word(ratio_address(1, 30), 32'hC000);
    reg_expect(ratio_address(1, 30), RATIO_RESET, "ratio write while draining is not performed");
  endtask

  // ---------------------------------------------------------------------------
  // Run hooks
  // ---------------------------------------------------------------------------

  task automatic prepare_run();
    case (test_name)
      "workload":      load_case("workload");
      "registers":     test_registers();
      "reset_core":    prepare_reset_core();
      "reset_cfg":     prepare_reset_cfg();
      "reset_both":    prepare_reset_both();
      "extreme":       load_case("extreme");
      "restart":       load_case("restart");
      "maxsum":        load_case("maxsum");
      "backpressure": begin
        load_case("basic");
        input_mode  = IN_RANDOM;
        output_mode = OUT_RANDOM;
      end
      "ratio_running": load_case("basic");
      "drain": begin
        // one longer gap lets a drain run to its end before a block starts
        load_case("workload");
        input_mode     = IN_RATE;
        input_pause_at = 6 * IN_BLOCK;
        input_pause    = 1500;
      end
      "ready_phase": begin
        load_case("basic");
        output_mode = OUT_PHASE;
      end
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
  endtask

  task automatic during_segment();
    case (test_name)
      "ratio_running": ratio_writes_running();
      "reset_cfg":     cfg_reset_in_traffic();
      default:         ;
    endcase
  endtask

  task automatic while_draining();
    if (test_name == "ratio_running")
      ratio_write_draining();
  endtask

  task automatic conclude_run();
    logic [31:0] raw;
    int          first = 2;
    int          last  = total_blocks - 2;

    case (test_name)
      "workload", "drain": begin
        for (int block = 1; block < total_blocks; block++)
          $display("output block %0d starts %0d cycles after block %0d",
                   block, block_first_cycle[block] - block_first_cycle[block - 1], block - 1);

        // steady state, over block passes after the input has run ahead
        if (test_name == "workload")
          $display("FIGURE block_cycles %0d",
                   (block_first_cycle[last] - block_first_cycle[first] + (last - first) / 2) / (last - first));
      end
      "extreme": begin
        for (int tile = 0; tile < TILES; tile++)
          for (int entry = 0; entry < RATIO_ENTRIES; entry += 31) begin
            raw = {16'h0, case_ratios[tile * RATIO_ENTRIES + entry][15:0]};
            reg_expect(ratio_address(tile, entry), clamp_ratio(raw),
                       $sformatf("clamped read-back of 0x%04x", raw[15:0]));
          end
      end
      "ratio_running": begin
        reg_write_word(ADDR_STATUS, 32'h2);
        check_status(1'b0, "after clearing RATIO_ERR");
      end
      default: ;
    endcase
  endtask

  function automatic int watchdog_for(string name);
    case (name)
      "registers":                                          return 40000;
      "workload", "drain", "backpressure", "restart":       return 60000;
      "reset_core", "reset_cfg", "reset_both":              return 50000;
      default:                                              return 35000;
    endcase
  endfunction

  initial begin
    int phase_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    scan_exit      = test_name == "reset_both";
    scan_exit_late = $test$plusargs("scan_exit_late");
    $display("start state: probe word 0x%08x (zeros, ones, or random from the seed)", start_probe);
    if ($value$plusargs("verilator+rand+reset+%d", phase_ps))
      $display("start state: first +verilator+rand+reset+%0d", phase_ps);
    if ($value$plusargs("verilator+seed+%d", phase_ps))
      $display("start state: first +verilator+seed+%0d", phase_ps);
    random_state[DRAW_INPUT]    = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    random_state[DRAW_OUTPUT]   = 32'h0BAD_F00D ^ (32'(seed) * 32'h85EB_CA6B);
    random_state[DRAW_SCENARIO] = 32'h5EED_0001 ^ (32'(seed) * 32'hC2B2_AE35);

    // cfg_clk phase, never a multiple of half a clk period
    phase_ps = seed;
    for (int i = 0; i < test_name.len(); i++)
      phase_ps += int'(test_name[i]);
    phase_ps = 1300 + (phase_ps * 7919) % 17000;
    if (phase_ps % int'(clk_period_ns * 500.0) == 0)
      phase_ps += 137;
    cfg_phase_ns    = phase_ps / 1000.0;
    watchdog_cycles = watchdog_for(test_name);
    foreach (block_first_cycle[i])
      block_first_cycle[i] = 0;
    $display("run %s, seed %0d, clk %0.3f ns, cfg_clk 20 ns from %0.3f ns",
             test_name, seed, clk_period_ns, cfg_phase_ns);

    fork
      run_core_clock();
      run_cfg_clock();
      run_watchdog();
      drive_input();
      drive_output();
      run_register_master();
      watch_register_port();
      watch_core_release();
      watch_cfg_release();
      stop_on_errors();
    join_none

    reset_all();
    prepare_run();
    if (case_name != "")
      run_case();
    conclude_run();
    finish_run();
  end

endmodule
