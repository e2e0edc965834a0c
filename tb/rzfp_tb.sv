`timescale 1ns/1ps

// Coreopsis-RZFP top-level testbench

// Wait on clk for a condition, or end the run after a number of cycles
`define WAIT_CLK(condition, cycles, what) \
  begin \
    longint waited; \
    waited = 0; \
    while (!(condition)) begin \
      @(posedge clk); \
      waited++; \
      if (waited > (cycles)) begin \
        fatal($sformatf("timed out after %0d cycles waiting for %s", waited, what)); \
      end \
    end \
  end

module rzfp_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_MATRICES = 64;
  localparam int MAX_UPDATES = 64;
  localparam int CFG_WORDS = 512;
  localparam int MAX_ERRORS = 20;
  localparam int SHOWN_MISMATCHES = 4;

  // The ports may still complete a transfer on the first edges after rst_n
  // falls, while the assertion crosses the reset synchronizer. From this edge
  // on ch_ready and pc_valid must be 0.
  localparam int RESET_EDGES = 3;

  // The bus side has no early clear, so its registers may take one edge more
  // to reach their reset values.
  localparam int BUS_RESET_EDGES = 4;

  // The sequencer drives COPY onto cm_valid this many edges after the edge
  // that takes the last channel beat of the matrix, or after the edge that
  // takes the previous update's last precoder beat, whichever is later.
  localparam int COPY_AFTER_LOAD = 21;
  localparam int COPY_AFTER_OUTPUT = 14;

  // Register offsets
  localparam logic [31:0] ID = 32'h00;
  localparam logic [31:0] CTRL = 32'h04;
  localparam logic [31:0] STATUS = 32'h08;
  localparam logic [31:0] SIZE = 32'h0C;
  localparam logic [31:0] ALPHA = 32'h10;
  localparam logic [31:0] P_BEAM = 32'h14;
  localparam logic [31:0] P_FEED = 32'h18;
  localparam logic [31:0] CYCLES = 32'h1C;
  localparam logic [31:0] PASSES = 32'h20;

  // CTRL and STATUS bits
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] CONTINUOUS = 32'h2;
  localparam logic [31:0] IRQ_ENABLE = 32'h4;
  localparam logic [31:0] BUSY = 32'h001;
  localparam logic [31:0] DONE = 32'h002;
  localparam logic [31:0] START_IGNORED = 32'h004;
  localparam logic [31:0] CONFIG_REFUSED = 32'h008;
  localparam logic [31:0] FLAGS = 32'h0F0;
  localparam logic [31:0] CORE_RESET = 32'h100;
  localparam logic [31:0] STATUS_BITS = 32'h1FF;

  localparam logic [31:0] ID_VALUE = {16'h525A, 8'h01, 8'(8 * rzfp_pkg::LANES)};
  localparam logic [31:0] SIZE_RESET = 32'h0040_0020;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         ch_valid;
  logic [127:0] ch_data;
  logic         ch_ready;
  logic         pc_valid;
  logic [127:0] pc_data;
  logic         pc_ready;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  rzfp_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ch_valid  (ch_valid),
    .ch_data   (ch_data),
    .ch_ready  (ch_ready),
    .pc_valid  (pc_valid),
    .pc_data   (pc_data),
    .pc_ready  (pc_ready),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata)
  );

  channel_source #(.DEPTH(MAX_BEATS), .RESET_EDGES(RESET_EDGES)) u_source (
    .clk      (clk),
    .rst_n    (rst_n),
    .ch_valid (ch_valid),
    .ch_data  (ch_data),
    .ch_ready (ch_ready)
  );

  precoder_sink u_sink (
    .clk      (clk),
    .pc_ready (pc_ready)
  );

  // Run options
  string       test_name = "";
  int unsigned seed = 1;
  real         period_ns = 0.909;
  real         hclk_period_ns = 2.5;
  real         watchdog_us = 0.0;
  string       phase = "reset";

  int errors = 0;
  bit finished = 1'b0;

  // Case tables, one entry a matrix over every case loaded by the run
  int          matrices = 0;
  int          beats_loaded = 0;
  string       matrix_case [MAX_MATRICES];
  int          matrix_index [MAX_MATRICES];
  logic [31:0] matrix_size [MAX_MATRICES];
  logic [31:0] matrix_alpha [MAX_MATRICES];
  logic [31:0] matrix_p_beam [MAX_MATRICES];
  logic [31:0] matrix_p_feed [MAX_MATRICES];
  logic [31:0] matrix_flags [MAX_MATRICES];
  logic [31:0] matrix_passes [MAX_MATRICES];
  int          matrix_k [MAX_MATRICES];
  int          matrix_n [MAX_MATRICES];
  int          matrix_beats [MAX_MATRICES];
  longint      matrix_cycles [MAX_MATRICES];
  int          matrix_offset [MAX_MATRICES];
  logic [127:0] expected_beats [MAX_BEATS];

  // Core side bookkeeping since the last core reset
  longint cycle = 0;
  int     rst_edges = 0;
  bit     rst_sampled = 1'b0;
  int     loads_started = 0;
  int     loads_done = 0;
  int     updates_done = 0;
  int     status_checked = 0;
  int     expected_updates[$];
  int     out_beat = 0;
  int     beat_mismatches = 0;
  longint load_done_cycle [MAX_UPDATES];
  longint done_cycle [MAX_UPDATES];
  longint stall_cycles [MAX_UPDATES];
  int     done_id [MAX_UPDATES];
  bit     last_beat_before = 1'b0;
  bit     pc_waiting = 1'b0;
  logic [127:0] pc_waiting_data = 128'h0;
  bit     pause_between_updates = 1'b0;

  // Port expectations
  bit     ports_quiet = 1'b0;
  bit     loader_idle_expected = 1'b0;
  string  idle_reason = "";
  bit     start_clears_idle = 1'b1;
  int     clear_continuous_at = 0;

  // Bus side bookkeeping
  int     bus_rst_edges = 0;
  int     irq_disabled_edges = 0;

  // Checks that wait for the resets to act first
  bit     core_checks_on = 1'b0;
  bit     bus_checks_on = 1'b0;
  realtime clk_rise_time = 0.0;
  realtime hclk_rise_time = 0.0;

  // Figures
  int     ch_ready_low_run = 0;
  int     ch_ready_low_max = 0;
  longint update_interval_max = 0;
  logic [31:0] cycles_read_max = 32'h0;
  logic [31:0] passes_read_max = 32'h0;
  bit     figures_seen = 1'b0;

  // ---------------------------------------------------------------------
  // Clocks

  initial begin
    realtime high;
    realtime low;
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - high;
    forever begin
      #(low);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  // hclk runs at 2.5 ns with a seed-dependent phase, so its edges walk
  // across the clk period.
  initial begin
    int unsigned phase_seed;
    realtime offset;
    hclk = 1'b0;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    offset = 0.37 + (phase_seed % 7) * 0.113;
    #(offset);
    forever begin
      hclk = 1'b1;
      #(hclk_period_ns / 2.0);
      hclk = 1'b0;
      #(hclk_period_ns / 2.0);
    end
  end

  // ---------------------------------------------------------------------
  // Reporting

  function automatic string case_label(input int id);
    return $sformatf("%s matrix %0d", matrix_case[id], matrix_index[id]);
  endfunction

  function automatic string reg_name(input logic [31:0] addr);
    case (addr)
      ID: return "ID";
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      SIZE: return "SIZE";
      ALPHA: return "ALPHA";
      P_BEAM: return "P_BEAM";
      P_FEED: return "P_FEED";
      CYCLES: return "CYCLES";
      PASSES: return "PASSES";
      default: return $sformatf("offset 0x%02h", addr);
    endcase
  endfunction

  task automatic begin_phase(input string name);
    phase = name;
    if (!finished) begin
      $display("[cycle %0d] %s", cycle, name);
    end
  endtask

  // $finish lets the calling process run on to its next wait, so park it
  task automatic stop();
    finished = 1'b1;
    $finish;
    forever begin
      @(posedge clk);
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    stop();
  endtask

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR [%0.3f ns, cycle %0d, %s] %s", $realtime, cycle, phase, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      stop();
    end
  endtask

  task automatic fatal(input string message);
    if (finished) begin
      stop();
    end
    errors++;
    $display("ERROR [%0.3f ns, cycle %0d, %s] %s", $realtime, cycle, phase, message);
    $display("BENCH FAIL: %s", message);
    stop();
  endtask

  // ---------------------------------------------------------------------
  // Case files

  task automatic load_case(input string name, output int first);
    string       directory;
    logic [31:0] words [CFG_WORDS];
    logic [127:0] marker;
    int          count;
    int          fd;
    string       files [3];

    directory = {"tests/cases/", name, "/"};
    files[0] = {directory, "cfg.hex"};
    files[1] = {directory, "in.hex"};
    files[2] = {directory, "out.hex"};
    foreach (files[i]) begin
      fd = $fopen(files[i], "r");
      if (fd == 0) begin
        fatal($sformatf("case file %s is missing", files[i]));
      end
      $fclose(fd);
    end

    for (int i = 0; i < CFG_WORDS; i++) begin
      words[i] = 32'hFFFF_FFFF;
    end
    $readmemh(files[0], words);
    count = words[0];
    if (count < 1 || 1 + 8 * count > CFG_WORDS || matrices + count > MAX_MATRICES) begin
      fatal($sformatf("%s gives %0d matrices", files[0], count));
    end
    if (words[8 * count] === 32'hFFFF_FFFF) begin
      fatal($sformatf("%s is shorter than its %0d matrices need", files[0], count));
    end

    first = matrices;
    for (int j = 0; j < count; j++) begin
      int base;
      int id;
      base = 1 + 8 * j;
      id = matrices;
      matrices++;
      matrix_case[id] = name;
      matrix_index[id] = j;
      matrix_size[id] = words[base];
      matrix_alpha[id] = words[base + 1];
      matrix_p_beam[id] = words[base + 2];
      matrix_p_feed[id] = words[base + 3];
      matrix_flags[id] = words[base + 4];
      matrix_passes[id] = words[base + 5];
      matrix_k[id] = words[base][6:0];
      matrix_n[id] = words[base][22:16];
      matrix_beats[id] = words[base + 6];
      matrix_cycles[id] = words[base + 7];
      matrix_offset[id] = beats_loaded;
      if (matrix_k[id] < 1 || matrix_k[id] > 64 || matrix_n[id] < 1 || matrix_n[id] > 64) begin
        fatal($sformatf("%s: SIZE %08h is out of range", case_label(id), matrix_size[id]));
      end
      if (matrix_beats[id] != matrix_n[id] * ((matrix_k[id] + 1) / 2)) begin
        fatal($sformatf("%s: %0d beats do not match K = %0d, N = %0d", case_label(id), matrix_beats[id],
                        matrix_k[id], matrix_n[id]));
      end
      if (matrix_cycles[id] <= matrix_beats[id] || matrix_cycles[id] > update_limit(id)) begin
        fatal($sformatf("%s: expected cycle count %0d is out of range", case_label(id), matrix_cycles[id]));
      end
      if ((matrix_flags[id] & ~FLAGS) != 0 || matrix_passes[id] > 4) begin
        fatal($sformatf("%s: flag mask %08h or passes %0d out of range", case_label(id), matrix_flags[id],
                        matrix_passes[id]));
      end
      beats_loaded += matrix_beats[id];
      if (beats_loaded >= MAX_BEATS) begin
        fatal($sformatf("the cases of this run need more than %0d beats", MAX_BEATS));
      end
    end

    // Mark the space so that a short or long file shows
    marker = {4{32'hA5A5_5A5A}};
    for (int i = matrix_offset[first]; i <= beats_loaded; i++) begin
      u_source.beats[i] = marker;
      expected_beats[i] = marker;
    end
    u_source.load(files[1], matrix_offset[first]);
    $readmemh(files[2], expected_beats, matrix_offset[first]);
    if (u_source.beats[beats_loaded - 1] === marker || u_source.beats[beats_loaded] !== marker) begin
      fatal($sformatf("%s does not hold the %0d beats that cfg.hex gives", files[1],
                      beats_loaded - matrix_offset[first]));
    end
    if (expected_beats[beats_loaded - 1] === marker || expected_beats[beats_loaded] !== marker) begin
      fatal($sformatf("%s does not hold the %0d beats that cfg.hex gives", files[2],
                      beats_loaded - matrix_offset[first]));
    end
    $display("case %s: %0d matrices loaded", name, count);
  endtask

  // ---------------------------------------------------------------------
  // Port monitors, sampled at the rising edge of clk

  task automatic mismatch_detail(input int id, input int beat, input logic [127:0] expected, input logic [127:0] got);
    int per_feed;
    int feed;
    int pair;
    per_feed = (matrix_k[id] + 1) / 2;
    feed = beat / per_feed;
    pair = beat % per_feed;
    $display("MISMATCH %s, update %0d, beat %0d (feed %0d, beams %0d and %0d): expected %032h got %032h",
             case_label(id), updates_done, beat, feed, 2 * pair, 2 * pair + 1, expected, got);
  endtask

  task automatic channel_beat();
    int id;
    int beat;
    id = u_source.current_id;
    beat = u_source.beat;
    if (id < 0) begin
      fail("a channel beat was taken with no matrix queued at the source");
      return;
    end
    if (beat == 0) begin
      if (loads_started - 1 > updates_done) begin
        fail($sformatf("the loader took the first beat of %s while the previous matrix was still waiting for its copy",
                       case_label(id)));
      end
      loads_started++;
    end
    if (beat == matrix_beats[id] - 1) begin
      if (loads_done < MAX_UPDATES) begin
        load_done_cycle[loads_done] = cycle;
      end
      loads_done++;
      expected_updates.push_back(id);
      last_beat_before = 1'b1;
      if (!u_ahb.ctrl_value[1]) begin
        loader_idle_expected = 1'b1;
        idle_reason = $sformatf("after the last beat of %s with CTRL.continuous 0", case_label(id));
      end
    end
  endtask

  // Edges from the copy to the last precoder beat of update ordinal, against
  // the model's count and the stall cycles the sink made
  task automatic check_own_count(input int id, input int ordinal);
    longint copy_edge;
    longint expected;
    copy_edge = load_done_cycle[ordinal] + COPY_AFTER_LOAD;
    if (ordinal > 0 && done_cycle[ordinal - 1] + COPY_AFTER_OUTPUT > copy_edge) begin
      copy_edge = done_cycle[ordinal - 1] + COPY_AFTER_OUTPUT;
    end
    expected = matrix_cycles[id] + stall_cycles[ordinal];
    if (cycle - copy_edge != expected) begin
      fail($sformatf("%s: %0d cycles from the copy to the last precoder beat, expected %0d and %0d stall cycles",
                     case_label(id), cycle - copy_edge, matrix_cycles[id], stall_cycles[ordinal]));
    end
  endtask

  task automatic precoder_beat();
    int id;
    logic [127:0] expected;
    if (expected_updates.size() == 0) begin
      fail($sformatf("precoder beat %032h with no update expected", pc_data));
      return;
    end
    id = expected_updates[0];
    expected = expected_beats[matrix_offset[id] + out_beat];
    if (pc_data !== expected) begin
      beat_mismatches++;
      if (beat_mismatches <= SHOWN_MISMATCHES) begin
        mismatch_detail(id, out_beat, expected, pc_data);
      end
    end
    out_beat++;
    if (out_beat == matrix_beats[id]) begin
      if (beat_mismatches > 0) begin
        fail($sformatf("%s: %0d of %0d precoder beats differ from the model", case_label(id), beat_mismatches,
                       matrix_beats[id]));
      end
      if (updates_done < MAX_UPDATES) begin
        done_cycle[updates_done] = cycle;
        done_id[updates_done] = id;
        check_own_count(id, updates_done);
        if (updates_done > 0 && cycle - done_cycle[updates_done - 1] > update_interval_max) begin
          update_interval_max = cycle - done_cycle[updates_done - 1];
        end
      end
      $display("update %0d done: %s at cycle %0d", updates_done, case_label(id), cycle);
      updates_done++;
      void'(expected_updates.pop_front());
      out_beat = 0;
      beat_mismatches = 0;
      if (pause_between_updates) begin
        u_sink.pause = 1'b1;
      end
    end
  endtask

  // A core reset discards the update, the armed loader and any partial matrix
  task automatic discard_core_state();
    expected_updates.delete();
    foreach (stall_cycles[i]) begin
      stall_cycles[i] = 0;
    end
    out_beat = 0;
    beat_mismatches = 0;
    loads_started = 0;
    loads_done = 0;
    updates_done = 0;
    status_checked = 0;
    last_beat_before = 1'b0;
    pc_waiting = 1'b0;
    ports_quiet = 1'b1;
    loader_idle_expected = 1'b0;
    u_sink.pause = 1'b0;
  endtask

  always @(posedge clk) begin
    cycle++;
    clk_rise_time = $realtime;
    if (core_checks_on && !finished) begin
      if ($isunknown({ch_ready, pc_valid})) begin
        fail("ch_ready or pc_valid is unknown");
      end
      if (rst_edges >= RESET_EDGES && (ch_ready || pc_valid)) begin
        fail($sformatf("ch_ready %b, pc_valid %b after %0d edges of core reset", ch_ready, pc_valid, rst_edges));
      end else if (ports_quiet && (ch_ready || pc_valid)) begin
        fail($sformatf("ch_ready %b, pc_valid %b after the core reset and before a new start", ch_ready, pc_valid));
      end
      if (loader_idle_expected && ch_ready) begin
        fail($sformatf("ch_ready is 1 %s", idle_reason));
        loader_idle_expected = 1'b0;
      end
      if (last_beat_before && ch_ready) begin
        fail("ch_ready stayed 1 in the cycle after the last beat of a matrix");
      end
      if (loads_done - 1 > updates_done && ch_ready) begin
        fail($sformatf("ch_ready is 1 while matrix %0d waits in staging for update %0d to finish", loads_done - 1,
                       updates_done));
      end
      last_beat_before = 1'b0;

      if (ch_valid && ch_ready) begin
        channel_beat();
      end
      if (pc_valid && !pc_ready && updates_done < MAX_UPDATES) begin
        stall_cycles[updates_done]++;
      end
      if (pc_valid && pc_ready) begin
        if ($isunknown(pc_data)) begin
          fail("pc_data is unknown during a transfer");
        end
        precoder_beat();
      end

      if (pc_waiting && rst_n && rst_sampled) begin
        if (!pc_valid) begin
          fail("pc_valid fell while pc_ready was 0");
        end else if (pc_data !== pc_waiting_data) begin
          fail($sformatf("pc_data changed from %032h to %032h while pc_ready was 0", pc_waiting_data, pc_data));
        end
      end
      pc_waiting = pc_valid && !pc_ready;
      pc_waiting_data = pc_data;

      if (ch_valid && !ch_ready) begin
        ch_ready_low_run++;
        if (ch_ready_low_run > ch_ready_low_max) begin
          ch_ready_low_max = ch_ready_low_run;
        end
      end else begin
        ch_ready_low_run = 0;
      end
    end

    rst_sampled = rst_n;
    if (!rst_n) begin
      if (rst_edges < RESET_EDGES) begin
        rst_edges++;
        if (rst_edges == RESET_EDGES) begin
          discard_core_state();
        end
      end
    end else begin
      rst_edges = 0;
    end
  end

  // Outputs come from registers, so they change only at their clock's edge
  always @(ch_ready or pc_valid or pc_data) begin
    if (core_checks_on && !finished && $realtime != clk_rise_time) begin
      fail($sformatf("a precoder or channel port output changed between clk edges (ch_ready %b, pc_valid %b)",
                     ch_ready, pc_valid));
    end
  end

  // The bus reset may clear them at once, as it is not said to be synchronized
  always @(hrdata or hreadyout or hresp or irq) begin
    if (bus_checks_on && !finished && hresetn && $realtime != hclk_rise_time) begin
      fail("an AHB output or irq changed between hclk edges");
    end
  end

  // A start that is taken ends the quiet time after a core reset
  always @(u_ahb.start_count) begin
    if (rst_n) begin
      ports_quiet = 1'b0;
    end
    if (start_clears_idle) begin
      loader_idle_expected = 1'b0;
    end
  end

  always @(posedge hclk) begin
    hclk_rise_time = $realtime;
    if (bus_checks_on && !finished) begin
      if (hreadyout !== 1'b1) begin
        fail($sformatf("hreadyout is %b", hreadyout));
      end
      if (hresp !== 1'b0) begin
        fail($sformatf("hresp is %b", hresp));
      end
      if ($isunknown(irq)) begin
        fail("irq is unknown");
      end else if (irq && bus_rst_edges >= BUS_RESET_EDGES) begin
        fail("irq is 1 during the bus reset");
      end
    end
    if (!hresetn) begin
      bus_rst_edges++;
    end else begin
      bus_rst_edges = 0;
    end
  end

  // irq against the enable written last, at the falling edge so that the
  // master's record of CTRL is settled
  always @(negedge hclk) begin
    if (u_ahb.ctrl_value[2]) begin
      irq_disabled_edges = 0;
    end else begin
      irq_disabled_edges++;
    end
    if (bus_checks_on && !finished && irq === 1'b1 && irq_disabled_edges >= 2) begin
      fail("irq is 1 while CTRL.irq_enable is 0");
    end
  end

  // ---------------------------------------------------------------------
  // Register access

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] data);
    u_ahb.write(addr, data);
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
    if ($isunknown(data)) begin
      fail($sformatf("%s reads %08h with unknown bits", reg_name(addr), data));
    end
  endtask

  task automatic expect_reg(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: %s reads %08h, expected %08h under mask %08h", what, reg_name(addr), data, value, mask));
    end
  endtask

  task automatic maybe_clear_continuous();
    if (clear_continuous_at > 0 && loads_started >= clear_continuous_at) begin
      clear_continuous_at = 0;
      reg_write(CTRL, u_ahb.ctrl_value & ~(CONTINUOUS | START));
    end
  endtask

  // Read STATUS until the masked bits match, or fail after max_reads reads
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int max_reads,
                             input string what, output logic [31:0] status);
    for (int i = 0; i < max_reads; i++) begin
      reg_read(STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
      maybe_clear_continuous();
    end
    fail($sformatf("%s: STATUS stayed %08h, waiting for %08h under mask %08h", what, status, value, mask));
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) begin
      @(posedge hclk);
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // irq must follow STATUS.done and CTRL.irq_enable once both are settled
  task automatic check_irq(input string what);
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic        level;
    reg_read(STATUS, first_read);
    wait_hclk(3);
    level = irq;
    reg_read(STATUS, second_read);
    if (first_read[1] == second_read[1] && level !== (second_read[1] && u_ahb.ctrl_value[2])) begin
      fail($sformatf("%s: irq is %b with STATUS.done %b and CTRL.irq_enable %b", what, level, second_read[1],
                     u_ahb.ctrl_value[2]));
    end
  endtask

  task automatic configure(input int id);
    u_ahb.clear();
    u_ahb.add_write(SIZE, matrix_size[id]);
    u_ahb.add_write(ALPHA, matrix_alpha[id]);
    u_ahb.add_write(P_BEAM, matrix_p_beam[id]);
    u_ahb.add_write(P_FEED, matrix_p_feed[id]);
    u_ahb.run();
  endtask

  task automatic offer(input int id);
    u_source.push(id, matrix_offset[id], matrix_beats[id], matrix_k[id]);
  endtask

  // Cycles an update may take at most, far above the plan's budget
  function automatic longint update_limit(input int id);
    longint k;
    longint n;
    k = matrix_k[id];
    n = matrix_n[id];
    return 20000 + 16 * k * k * ((n + 7) / 8 + (k + 7) / 8) + 8 * k * n + 8 * matrix_beats[id];
  endfunction

  // Wait for the next completion, which must be matrix id, and check the
  // flags, PASSES and CYCLES that the bus side records for it
  task automatic check_update(input int id, input logic [31:0] other_bits = 32'h0,
                              input logic [31:0] clear_bits = DONE | FLAGS, input logic [31:0] carried = 32'h0);
    int          ordinal;
    longint      began;
    longint      limit;
    logic [31:0] status;
    logic [31:0] passes;
    logic [31:0] cycles;

    ordinal = status_checked;
    began = cycle;
    limit = update_limit(id);
    while (updates_done <= ordinal) begin
      @(posedge hclk);
      maybe_clear_continuous();
      if (cycle - began > limit) begin
        fatal($sformatf("no precoder output completed for %s within %0d cycles (%0d loads, %0d updates, beat %0d)",
                        case_label(id), limit, loads_done, updates_done, out_beat));
      end
    end
    if (done_id[ordinal] != id) begin
      fail($sformatf("update %0d ran %s where %s was expected", ordinal, case_label(done_id[ordinal]),
                     case_label(id)));
    end

    wait_status(DONE, DONE, 200, $sformatf("STATUS.done after %s", case_label(id)), status);
    if ((status & FLAGS) != (matrix_flags[id] | carried)) begin
      fail($sformatf("%s: STATUS flags %h, expected %h (bit 4 pivot, 5 idle beam, 6 not finite, 7 capped)",
                     case_label(id), status[7:4], matrix_flags[id][7:4] | carried[7:4]));
    end
    if ((status & (START_IGNORED | CONFIG_REFUSED)) != other_bits) begin
      fail($sformatf("%s: STATUS %08h has start_ignored or config_refused where %08h was expected", case_label(id),
                     status, other_bits));
    end

    reg_read(PASSES, passes);
    if (passes[2:0] != matrix_passes[id][2:0]) begin
      fail($sformatf("%s: PASSES reads %0d, expected %0d", case_label(id), passes[2:0], matrix_passes[id]));
    end

    reg_read(CYCLES, cycles);
    if (cycles != matrix_cycles[id] + stall_cycles[ordinal]) begin
      fail($sformatf("%s: CYCLES reads %0d, expected %0d and %0d stall cycles", case_label(id), cycles,
                     matrix_cycles[id], stall_cycles[ordinal]));
    end
    $display("update %0d status: %s, STATUS %03h, PASSES %0d, CYCLES %0d with %0d stall cycles", ordinal,
             case_label(id), status, passes[2:0], cycles, stall_cycles[ordinal]);
    if (cycles > cycles_read_max) begin
      cycles_read_max = cycles;
    end
    if (passes[2:0] > passes_read_max) begin
      passes_read_max = passes[2:0];
    end
    figures_seen = 1'b1;

    check_irq($sformatf("after %s", case_label(id)));

    if (clear_bits != 0) begin
      reg_write(STATUS, clear_bits);
      expect_reg(STATUS, clear_bits, 32'h0, "STATUS after the W1C write");
    end
    status_checked++;
    u_sink.pause = 1'b0;
  endtask

  // One update with its own start
  task automatic run_single(input int id, input logic [31:0] ctrl_bits = 32'h0);
    begin_phase($sformatf("single %s", case_label(id)));
    configure(id);
    reg_write(CTRL, START | ctrl_bits);
    offer(id);
    check_update(id);
  endtask

  // Matrices first to first + count - 1 back to back in continuous mode
  task automatic run_stream(input int first, input int count, input int offered = 0);
    begin_phase($sformatf("stream of %0d from %s", count, case_label(first)));
    pause_between_updates = 1'b1;
    configure(first);
    clear_continuous_at = loads_started + count;
    reg_write(CTRL, START | CONTINUOUS);
    for (int i = offered; i < count; i++) begin
      offer(first + i);
    end
    for (int i = 0; i < count; i++) begin
      check_update(first + i);
    end
    pause_between_updates = 1'b0;
  endtask

  task automatic check_ports_idle(input int cycles, input string why);
    loader_idle_expected = 1'b1;
    idle_reason = why;
    wait_clk(cycles);
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic reset_both();
    logic [31:0] status;
    begin_phase("reset");
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(2 * BUS_RESET_EDGES);
    bus_checks_on = 1'b1;
    core_checks_on = 1'b1;
    @(negedge clk);
    #0.13;
    rst_n = 1'b1;
    @(negedge hclk);
    #0.21;
    hresetn = 1'b1;
    wait_hclk(4);
    wait_status(CORE_RESET, 0, 20, "STATUS.core_reset after the first reset", status);
  endtask

  // Assert rst_n just after an hclk edge and away from clk edges, then read
  // STATUS in the transfer whose address phase ends at the third hclk edge.
  // The bus side takes the raw rst_n through a two-flop hclk synchronizer,
  // so that read must show core_reset.
  task automatic core_reset_assert_seen();
    logic [31:0] status;
    @(posedge hclk);
    #0.3;
    if (clk_rise_time + period_ns - $realtime < 0.05) begin
      #0.1;
    end
    rst_n = 1'b0;
    $display("core reset asserted at cycle %0d", cycle);
    wait_hclk(2);
    reg_read(STATUS, status);
    if (!status[8]) begin
      fail($sformatf("STATUS reads %08h at the third hclk edge after rst_n fell, without core_reset", status));
    end
  endtask

  // Assert rst_n between clk edges
  task automatic core_reset_assert();
    @(posedge clk);
    #(0.2 + (seed % 3) * 0.1);
    rst_n = 1'b0;
    $display("core reset asserted at cycle %0d", cycle);
  endtask

  // Release rst_n after an hclk falling edge, so that the next transfers of
  // the bus sequence start at the first hclk edge after the release
  task automatic core_reset_release_with_sequence();
    fork
      begin
        @(negedge hclk);
        #0.3;
        rst_n = 1'b1;
        $display("core reset released at cycle %0d", cycle);
      end
      u_ahb.run();
    join
  endtask

  task automatic bus_reset_assert();
    @(posedge hclk);
    #(0.4 + (seed % 3) * 0.2);
    hresetn = 1'b0;
    $display("bus reset asserted at cycle %0d", cycle);
  endtask

  task automatic bus_reset_release_with_sequence();
    fork
      begin
        @(negedge hclk);
        #0.3;
        hresetn = 1'b1;
        $display("bus reset released at cycle %0d", cycle);
      end
      u_ahb.run();
    join
  endtask

  // Transfers while the bus side is in reset, none of which may be taken
  task automatic transfers_in_bus_reset();
    wait_hclk(BUS_RESET_EDGES + 2);
    u_ahb.clear();
    u_ahb.add_write(SIZE, 32'h0003_0005);
    u_ahb.add_write(ALPHA, 32'h4000_0000);
    u_ahb.add_write(CTRL, START | CONTINUOUS | IRQ_ENABLE);
    u_ahb.add_read(ID);
    u_ahb.add_write(CTRL, START);
    u_ahb.run();
  endtask

  // ---------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    int          first;
    logic [31:0] id_value;
    load_case("workload", first);
    reg_read(ID, id_value);
    u_sink.stall_chance = 24;
    u_sink.max_stall = 4;
    ch_ready_low_max = 0;
    update_interval_max = 0;
    run_stream(first, matrices - first);
    $display("FIGURE update_cycles %0d", update_interval_max);
    $display("FIGURE lanes %0d", id_value[7:0]);
    $display("FIGURE ch_ready_low_cycles %0d", ch_ready_low_max);
    $display("FIGURE passes %0d", passes_read_max);
  endtask

  task automatic test_one_case(input string name);
    int first;
    load_case(name, first);
    u_sink.stall_chance = 32;
    u_sink.max_stall = 6;
    for (int id = first; id < matrices; id++) begin
      run_single(id);
    end
  endtask

  // Flags accumulate until cleared, so only done is cleared between the cases
  task automatic test_errors();
    int          first;
    logic [31:0] carried;
    load_case("rank_deficient", first);
    load_case("zero_beam", first);
    load_case("nonfinite", first);
    load_case("overflow", first);
    load_case("overflow_wide", first);
    u_sink.stall_chance = 32;
    u_sink.max_stall = 6;
    carried = 32'h0;
    for (int id = 0; id < matrices; id++) begin
      begin_phase($sformatf("single %s", case_label(id)));
      configure(id);
      reg_write(CTRL, START);
      offer(id);
      check_update(id, 32'h0, id == matrices - 1 ? DONE | FLAGS : DONE, carried);
      carried |= matrix_flags[id];
    end
  endtask

  task automatic test_small();
    int single;
    int odd;
    int seven;
    int sizes;
    int loads_before;
    load_case("single_beam", single);
    load_case("small_odd", odd);
    load_case("small_7x13", seven);
    load_case("small_sizes", sizes);
    u_sink.stall_chance = 48;
    u_sink.max_stall = 3;
    for (int id = 0; id < matrices; id++) begin
      run_single(id);
    end

    // A matrix of another size loads while the previous output is held
    begin_phase("second start during an output");
    loads_before = loads_done;
    u_sink.hold = 1'b1;
    configure(seven);
    reg_write(CTRL, START);
    offer(seven);
    `WAIT_CLK(pc_valid, update_limit(seven), "the first precoder beat")
    configure(single);
    reg_write(CTRL, START);
    offer(single);
    `WAIT_CLK(loads_done >= loads_before + 2, 5000, "the second matrix to load")
    wait_clk(50);
    u_sink.hold = 1'b0;
    check_update(seven);
    check_update(single);
  endtask

  task automatic test_stall();
    int first;
    int held;
    load_case("small_7x13", first);
    u_sink.stall_chance = 16;
    pause_between_updates = 1'b1;
    begin_phase("long stall");
    configure(first);
    clear_continuous_at = 3;
    reg_write(CTRL, START | CONTINUOUS);
    for (int i = 0; i < 3; i++) begin
      offer(first);
    end

    // Hold the port in the middle of the first output with the next matrix
    // waiting in staging and a third one offered
    `WAIT_CLK(out_beat >= matrix_beats[first] / 2, update_limit(first), "the middle of the first output")
    u_sink.hold = 1'b1;
    wait_clk(2);
    if (loads_done != 2 || u_source.pending() != 1) begin
      fail($sformatf("the stall began with %0d matrices loaded, expected 2", loads_done));
    end
    held = out_beat;
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      if (ch_ready) begin
        fail("ch_ready rose during the precoder stall with a matrix waiting in staging");
        break;
      end
    end
    if (out_beat != held || loads_done != 2) begin
      fail("beats moved during the stall");
    end
    u_sink.hold = 1'b0;
    for (int i = 0; i < 3; i++) begin
      check_update(first);
    end
    pause_between_updates = 1'b0;
  endtask

  task automatic test_config();
    int          seven;
    int          odd;
    int          loads_before;
    logic [31:0] status;
    logic [31:0] unmapped [8];
    logic [31:0] bad_alpha [9];
    logic [31:0] bad_power [5];
    logic [31:0] bad_size [6];

    load_case("small_7x13", seven);
    load_case("small_odd", odd);
    u_sink.stall_chance = 32;

    begin_phase("reset values");
    expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_reg(CTRL, 32'h7, 32'h0, "reset value");
    expect_reg(STATUS, STATUS_BITS, 32'h0, "reset value");
    expect_reg(SIZE, 32'h007F_007F, SIZE_RESET, "reset value");
    expect_reg(ALPHA, 32'hFFFF_FFFF, 32'h0, "reset value");
    expect_reg(P_BEAM, 32'hFFFF_FFFF, 32'h0, "reset value");
    expect_reg(P_FEED, 32'hFFFF_FFFF, 32'h0, "reset value");
    expect_reg(CYCLES, 32'hFFFF_FFFF, 32'h0, "reset value");
    expect_reg(PASSES, 32'h7, 32'h0, "reset value");
    unmapped = '{32'h24, 32'h28, 32'h2C, 32'h30, 32'h3C, 32'h40, 32'h80, 32'hFC};
    foreach (unmapped[i]) begin
      expect_reg(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped offset");
    end

    // A write takes effect at the end of its data phase
    begin_phase("write then read");
    u_ahb.clear();
    u_ahb.add_write(ALPHA, 32'hA5A5_5A5A);
    u_ahb.add_read(ALPHA);
    u_ahb.add_write(ALPHA, 32'h5A5A_A5A5);
    u_ahb.add_read(ALPHA);
    u_ahb.add_write(P_BEAM, 32'h3F80_0001);
    u_ahb.add_read(P_BEAM);
    u_ahb.add_write(P_FEED, 32'hC0C0_0C0C);
    u_ahb.add_read(P_FEED);
    u_ahb.add_write(SIZE, 32'h0055_002A);
    u_ahb.add_read(SIZE);
    u_ahb.add_write(SIZE, 32'h002A_0055);
    u_ahb.add_read(SIZE);
    u_ahb.add_write(CTRL, CONTINUOUS | IRQ_ENABLE);
    u_ahb.add_read(CTRL);
    u_ahb.add_write(CTRL, 32'h0);
    u_ahb.add_read(CTRL);
    u_ahb.add_read(ALPHA);
    u_ahb.run();
    if (u_ahb.op_rdata[1] !== 32'hA5A5_5A5A || u_ahb.op_rdata[3] !== 32'h5A5A_A5A5 || u_ahb.op_rdata[16] !== 32'h5A5A_A5A5) begin
      fail($sformatf("ALPHA read %08h, %08h, %08h after writes of a5a55a5a and 5a5aa5a5", u_ahb.op_rdata[1],
                     u_ahb.op_rdata[3], u_ahb.op_rdata[16]));
    end
    if (u_ahb.op_rdata[5] !== 32'h3F80_0001 || u_ahb.op_rdata[7] !== 32'hC0C0_0C0C) begin
      fail($sformatf("P_BEAM read %08h and P_FEED read %08h in the transfer after their writes", u_ahb.op_rdata[5],
                     u_ahb.op_rdata[7]));
    end
    if ((u_ahb.op_rdata[9] & 32'h007F_007F) !== 32'h0055_002A || (u_ahb.op_rdata[11] & 32'h007F_007F) !== 32'h002A_0055) begin
      fail($sformatf("SIZE read %08h and %08h after writes of 0055002a and 002a0055", u_ahb.op_rdata[9],
                     u_ahb.op_rdata[11]));
    end
    if ((u_ahb.op_rdata[13] & 32'h7) !== 32'h6 || (u_ahb.op_rdata[15] & 32'h7) !== 32'h0) begin
      fail($sformatf("CTRL read %08h and %08h after writes of 6 and 0", u_ahb.op_rdata[13], u_ahb.op_rdata[15]));
    end

    begin_phase("read-only and unmapped writes");
    u_ahb.clear();
    u_ahb.add_write(ID, 32'hFFFF_FFFF);
    u_ahb.add_write(CYCLES, 32'hFFFF_FFFF);
    u_ahb.add_write(PASSES, 32'hFFFF_FFFF);
    u_ahb.add_write(STATUS, BUSY | CORE_RESET);
    foreach (unmapped[i]) begin
      u_ahb.add_write(unmapped[i], 32'hFFFF_FFFF);
    end
    u_ahb.run();
    expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "after a write to ID");
    expect_reg(CYCLES, 32'hFFFF_FFFF, 32'h0, "after a write to CYCLES");
    expect_reg(PASSES, 32'h7, 32'h0, "after a write to PASSES");
    expect_reg(STATUS, STATUS_BITS, 32'h0, "after a write to the read-only STATUS bits");
    expect_reg(SIZE, 32'h007F_007F, 32'h002A_0055, "after unmapped writes");
    expect_reg(ALPHA, 32'hFFFF_FFFF, 32'h5A5A_A5A5, "after unmapped writes");
    foreach (unmapped[i]) begin
      expect_reg(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped offset after a write");
    end

    begin_phase("transfers that are not for this slave");
    u_ahb.clear();
    u_ahb.add(1'b0, 2'b10, 1'b1, ALPHA, 32'h1111_1111, 3'b010);
    u_ahb.add(1'b1, 2'b00, 1'b1, ALPHA, 32'h2222_2222, 3'b010);
    u_ahb.run();
    expect_reg(ALPHA, 32'hFFFF_FFFF, 32'h5A5A_A5A5, "after an unselected and an IDLE write");
    u_ahb.clear();
    u_ahb.add(1'b1, 2'b10, 1'b1, ALPHA, 32'h4444_4444, 3'b000);
    u_ahb.add(1'b1, 2'b11, 1'b1, P_BEAM, 32'h5555_5555, 3'b001);
    u_ahb.run();
    expect_reg(ALPHA, 32'hFFFF_FFFF, 32'h4444_4444, "after a byte-sized write, taken as a word");
    expect_reg(P_BEAM, 32'hFFFF_FFFF, 32'h5555_5555, "after a SEQ write");

    // Refused starts arm nothing, while the source offers a matrix
    begin_phase("refused configurations");
    offer(seven);
    check_ports_idle(10, "while only refused starts were written");
    start_clears_idle = 1'b0;
    bad_alpha = '{32'h0000_0000, 32'h8000_0000, 32'hBF80_0000, 32'h0000_0001, 32'h007F_FFFF, 32'h7F80_0000,
                  32'hFF80_0000, 32'h7FC0_0000, 32'h7F80_0001};
    bad_power = '{32'h0000_0000, 32'hBF80_0000, 32'h7F80_0000, 32'h0040_0000, 32'hFFC0_0000};
    bad_size = '{32'h0000_0007, 32'h000D_0000, 32'h000D_0041, 32'h0041_0007, 32'h000D_007F, 32'h0000_0000};
    for (int field = 0; field < 4; field++) begin
      int count;
      count = field == 0 ? 9 : field == 3 ? 6 : 5;
      for (int i = 0; i < count; i++) begin
        logic [31:0] addr;
        logic [31:0] value;
        configure(seven);
        case (field)
          0: begin addr = ALPHA; value = bad_alpha[i]; end
          1: begin addr = P_BEAM; value = bad_power[i]; end
          2: begin addr = P_FEED; value = bad_power[i]; end
          default: begin addr = SIZE; value = bad_size[i]; end
        endcase
        u_ahb.clear();
        u_ahb.add_write(addr, value);
        u_ahb.add_write(CTRL, START);
        u_ahb.run();
        wait_status(CONFIG_REFUSED, CONFIG_REFUSED, 20, $sformatf("start with %s = %08h", reg_name(addr), value),
                    status);
        if ((status & (BUSY | START_IGNORED | DONE)) != 0) begin
          fail($sformatf("start with %s = %08h: STATUS %08h", reg_name(addr), value, status));
        end
        if (i == 0) begin
          reg_write(STATUS, ~CONFIG_REFUSED);
          expect_reg(STATUS, CONFIG_REFUSED, CONFIG_REFUSED, "config_refused after writing 0 to it");
        end
        reg_write(STATUS, CONFIG_REFUSED);
        expect_reg(STATUS, STATUS_BITS, 32'h0, "STATUS after clearing config_refused");
      end
    end
    start_clears_idle = 1'b1;

    // Two starts in consecutive transfers arm the loader once
    begin_phase("second start while the first crosses");
    configure(seven);
    u_ahb.clear();
    u_ahb.add_write(CTRL, START);
    u_ahb.add_write(CTRL, START);
    u_ahb.run();
    wait_status(START_IGNORED, START_IGNORED, 20, "second of two back-to-back starts", status);
    reg_write(STATUS, ~START_IGNORED);
    expect_reg(STATUS, START_IGNORED, START_IGNORED, "start_ignored after writing 0 to it");
    reg_write(STATUS, START_IGNORED);
    check_update(seven, 32'h0, 32'h0);

    // done is set and irq_enable is 0
    begin_phase("irq");
    check_irq("done set, irq disabled");
    expect_reg(STATUS, DONE, DONE, "STATUS.done before the irq tests");
    u_ahb.stalled_write(STATUS, 32'h0, 32'hFFFF_FFFF, 2);
    expect_reg(STATUS, DONE, DONE, "done after a W1C write whose address phase waited on hready");
    reg_write(CTRL, IRQ_ENABLE);
    check_irq("done set, irq enabled");
    if (irq !== 1'b1) begin
      fail("irq is not 1 with done and irq_enable set");
    end
    reg_write(STATUS, DONE);
    check_irq("done cleared, irq enabled");
    if (irq !== 1'b0) begin
      fail("irq is still 1 after done was cleared");
    end
    reg_write(CTRL, 32'h0);

    // A start is ignored while the loader is armed
    begin_phase("start while the loader is armed");
    reg_write(CTRL, START);
    for (int i = 0; i < 400 && !ch_ready; i++) begin
      @(posedge clk);
    end
    if (!ch_ready) begin
      fail("ch_ready did not rise after an accepted start");
    end
    expect_reg(STATUS, BUSY | START_IGNORED, BUSY, "armed loader");
    reg_write(CTRL, START);
    wait_status(START_IGNORED, START_IGNORED, 20, "start while the loader is armed", status);
    reg_write(STATUS, START_IGNORED);
    offer(seven);
    check_update(seven);

    // A start is ignored while the loader holds a matrix that waits for its
    // copy. The first output is held so that the second matrix must wait.
    begin_phase("start while the loader is full");
    loads_before = loads_done;
    u_sink.hold = 1'b1;
    configure(seven);
    reg_write(CTRL, START);
    offer(seven);
    `WAIT_CLK(pc_valid, update_limit(seven), "the first precoder beat")
    configure(odd);
    reg_write(CTRL, START);
    offer(odd);
    `WAIT_CLK(loads_done >= loads_before + 2, 5000, "the second matrix to load")
    reg_write(CTRL, START);
    wait_status(START_IGNORED, START_IGNORED, 20, "start while the loader holds a matrix", status);
    reg_write(STATUS, START_IGNORED);
    check_ports_idle(20, "after a start that was ignored because the loader was full");
    u_sink.hold = 1'b0;
    check_update(seven);
    check_update(odd);

    // Configuration writes right behind the start do not reach its update
    begin_phase("configuration writes behind the start");
    configure(odd + 1);
    u_ahb.clear();
    u_ahb.add_write(CTRL, START | IRQ_ENABLE);
    u_ahb.add_write(SIZE, matrix_size[seven]);
    u_ahb.add_write(ALPHA, FP_ONE);
    u_ahb.add_write(P_BEAM, 32'h4000_0000);
    u_ahb.add_write(P_FEED, 32'h3F00_0000);
    u_ahb.run();
    offer(odd + 1);
    for (int i = 0; i < 20000 && !irq; i++) begin
      @(posedge hclk);
    end
    if (!irq) begin
      fail("irq did not rise at the completion with irq_enable set");
    end
    check_update(odd + 1);
    expect_reg(SIZE, 32'h007F_007F, matrix_size[seven], "SIZE written behind the start");
    expect_reg(ALPHA, 32'hFFFF_FFFF, FP_ONE, "ALPHA written behind the start");
    reg_write(CTRL, 32'h0);
  endtask

  task automatic test_reset_core();
    int          first;
    logic [31:0] status;
    int          taken;
    int          loads_before;
    int          updates_before;

    load_case("reset_core", first);
    u_sink.stall_chance = 32;

    // Reset in the middle of a load with no update running
    begin_phase("core reset during a load");
    configure(first);
    reg_write(CTRL, START);
    offer(first);
    `WAIT_CLK(u_source.beat >= matrix_beats[first] / 3, 5000, "a third of the matrix to load")
    core_reset_assert_seen();
    wait_status(CORE_RESET, CORE_RESET, 20, "STATUS.core_reset during the core reset", status);
    expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID during the core reset");
    reg_write(P_BEAM, 32'h4080_0000);
    expect_reg(P_BEAM, 32'hFFFF_FFFF, 32'h4080_0000, "P_BEAM written during the core reset");
    configure(first);
    reg_write(CTRL, START);
    wait_status(START_IGNORED, START_IGNORED, 20, "start during the core reset", status);
    reg_write(STATUS, START_IGNORED);
    expect_reg(STATUS, STATUS_BITS & ~(CORE_RESET | BUSY), 32'h0, "STATUS during the core reset");
    wait_clk(40);

    // An access and a start in the first hclk cycle after the release
    taken = loads_started;
    u_ahb.clear();
    u_ahb.add_read(STATUS);
    u_ahb.add_write(CTRL, START);
    core_reset_release_with_sequence();
    reg_read(STATUS, status);
    for (int i = 0; i < 40 && (status & (START_IGNORED | BUSY)) == 0; i++) begin
      reg_read(STATUS, status);
    end
    if (status & START_IGNORED) begin
      $display("the start in the first cycle after the core reset was ignored");
      if (loads_started != taken) begin
        fail("the start right after the core reset was reported ignored, but the loader took beats");
      end
      ports_quiet = 1'b1;
      reg_write(STATUS, START_IGNORED);
      wait_status(CORE_RESET, 0, 20, "STATUS.core_reset after the release", status);
      expect_reg(STATUS, STATUS_BITS, 32'h0, "STATUS after the core reset");
      reg_write(CTRL, START);
    end else if (status & BUSY) begin
      $display("the start in the first cycle after the core reset was accepted");
    end else begin
      fail("the start right after the core reset was neither ignored nor accepted");
    end
    check_update(first);
    expect_reg(STATUS, STATUS_BITS, 32'h0, "STATUS after the first update behind the core reset");

    // Reset during an update with the next matrix half loaded
    begin_phase("core reset during an update and a load");
    loads_before = loads_started;
    updates_before = updates_done;
    configure(first);
    reg_write(CTRL, START | CONTINUOUS);
    for (int i = 0; i < 3; i++) begin
      offer(first + i);
    end
    `WAIT_CLK(loads_started >= loads_before + 2 && u_source.beat >= matrix_beats[first + 1] / 2, update_limit(first),
              "half of the second matrix to load")
    if (updates_done != updates_before) begin
      fail("the first update had finished before the reset, so the test did not hit an update");
    end
    core_reset_assert();
    wait_status(CORE_RESET, CORE_RESET, 20, "STATUS.core_reset during the core reset", status);
    reg_write(CTRL, START | CONTINUOUS);
    wait_status(START_IGNORED, START_IGNORED, 20, "start during the core reset", status);
    reg_write(STATUS, START_IGNORED);
    u_source.flush();
    offer(first);
    wait_clk(30);
    u_ahb.clear();
    u_ahb.add_read(STATUS);
    core_reset_release_with_sequence();
    wait_status(CORE_RESET, 0, 20, "STATUS.core_reset after the release", status);
    expect_reg(STATUS, STATUS_BITS & ~CORE_RESET, 32'h0, "STATUS after a reset that cut an update");
    wait_clk(300);

    // Reset in the middle of an output
    begin_phase("core reset during an output");
    reg_write(CTRL, START | CONTINUOUS);
    offer(first + 1);
    offer(first + 2);
    `WAIT_CLK(updates_done != 0 || out_beat >= matrix_beats[first] / 2, update_limit(first),
              "the middle of the first output")
    if (updates_done != 0) begin
      fail("the first update had finished before the reset, so the test did not hit an output");
    end
    core_reset_assert();
    wait_status(CORE_RESET, CORE_RESET, 20, "STATUS.core_reset during the core reset", status);
    reg_write(CTRL, 32'h0);
    u_source.flush();
    offer(first);
    wait_clk(30);
    u_ahb.clear();
    u_ahb.add_read(ID);
    u_ahb.add_read(STATUS);
    core_reset_release_with_sequence();
    if (u_ahb.op_rdata[0] !== ID_VALUE) begin
      fail($sformatf("ID read %08h in the first cycle after the core reset", u_ahb.op_rdata[0]));
    end
    wait_status(CORE_RESET, 0, 20, "STATUS.core_reset after the release", status);
    expect_reg(STATUS, STATUS_BITS, 32'h0, "STATUS after a reset that cut an output");
    wait_clk(300);

    // A clean run of all three matrices
    run_stream(first, 3, 1);
  endtask

  task automatic test_reset_bus();
    int          first;
    logic [31:0] status;

    load_case("reset_bus", first);
    u_sink.stall_chance = 32;

    // Bus reset during a continuous run, once the second matrix is armed and loaded
    begin_phase("bus reset during an update");
    pause_between_updates = 1'b1;
    configure(first);
    u_ahb.clear();
    u_ahb.add_write(CTRL, START | CONTINUOUS | IRQ_ENABLE);
    u_ahb.add_write(SIZE, 32'h0005_0003);
    u_ahb.add_write(ALPHA, 32'h4000_0000);
    u_ahb.add_write(P_BEAM, 32'h4000_0000);
    u_ahb.add_write(P_FEED, 32'h3F00_0000);
    u_ahb.run();
    for (int i = 0; i < 3; i++) begin
      offer(first + i);
    end
    `WAIT_CLK(loads_done >= 2, update_limit(first), "the second matrix to load")
    if (updates_done != 0) begin
      fail("the first update had finished before the bus reset");
    end
    bus_reset_assert();
    transfers_in_bus_reset();
    wait_hclk(5);
    u_ahb.clear();
    u_ahb.add_write(ALPHA, 32'h4049_0FDB);
    u_ahb.add_read(ALPHA);
    u_ahb.add_read(CTRL);
    u_ahb.add_read(SIZE);
    u_ahb.add_read(P_BEAM);
    u_ahb.add_read(P_FEED);
    u_ahb.add_read(CYCLES);
    u_ahb.add_read(PASSES);
    u_ahb.add_read(STATUS);
    u_ahb.add_read(ID);
    bus_reset_release_with_sequence();

    // The continuous run ends after the matrix that was armed
    check_ports_idle(0, "after the bus reset cleared CTRL.continuous with the last armed matrix loaded");
    if (u_ahb.op_rdata[1] !== 32'h4049_0FDB) begin
      fail($sformatf("ALPHA reads %08h after a write in the first cycle after the bus reset", u_ahb.op_rdata[1]));
    end
    if ((u_ahb.op_rdata[2] & 32'h7) !== 0 || (u_ahb.op_rdata[3] & 32'h007F_007F) !== SIZE_RESET
        || u_ahb.op_rdata[4] !== 0 || u_ahb.op_rdata[5] !== 0 || u_ahb.op_rdata[6] !== 0
        || (u_ahb.op_rdata[7] & 32'h7) !== 0 || u_ahb.op_rdata[9] !== ID_VALUE) begin
      fail($sformatf("after the bus reset CTRL %08h, SIZE %08h, P_BEAM %08h, P_FEED %08h, CYCLES %08h, PASSES %08h, ID %08h",
                     u_ahb.op_rdata[2], u_ahb.op_rdata[3], u_ahb.op_rdata[4], u_ahb.op_rdata[5],
                     u_ahb.op_rdata[6], u_ahb.op_rdata[7], u_ahb.op_rdata[9]));
    end
    if (updates_done == 0 && (u_ahb.op_rdata[8] & STATUS_BITS) !== BUSY) begin
      fail($sformatf("STATUS reads %08h after the bus reset with an update running", u_ahb.op_rdata[8]));
    end
    check_update(first);
    check_update(first + 1);
    pause_between_updates = 1'b0;
    wait_clk(2000);
    expect_reg(STATUS, BUSY, 32'h0, "STATUS.busy after the continuous run ended");

    // A completion during the bus reset is not recorded
    begin_phase("completion during a bus reset");
    configure(first + 2);
    reg_write(CTRL, START);
    `WAIT_CLK(loads_done >= 3, 5000, "the third matrix to load")
    bus_reset_assert();
    transfers_in_bus_reset();
    `WAIT_CLK(updates_done >= 3, update_limit(first), "the completion during the bus reset")
    wait_hclk(40);
    u_ahb.clear();
    u_ahb.add_read(STATUS);
    u_ahb.add_read(CYCLES);
    u_ahb.add_read(PASSES);
    bus_reset_release_with_sequence();
    if ((u_ahb.op_rdata[0] & STATUS_BITS) !== 0 || u_ahb.op_rdata[1] !== 0 || (u_ahb.op_rdata[2] & 32'h7) !== 0) begin
      fail($sformatf("STATUS %08h, CYCLES %08h, PASSES %08h after a completion during the bus reset",
                     u_ahb.op_rdata[0], u_ahb.op_rdata[1], u_ahb.op_rdata[2]));
    end
    status_checked++;

    // A start just before the bus reset runs once or not at all
    for (int delay = 0; delay < 2; delay++) begin
      begin_phase($sformatf("start %0d hclk cycles before the bus reset", delay));
      if (u_source.pending() == 0) begin
        offer(first);
      end
      configure(first);
      reg_write(CTRL, START);
      wait_hclk(delay);
      bus_reset_assert();
      wait_hclk(8);
      u_ahb.clear();
      u_ahb.add_read(CTRL);
      bus_reset_release_with_sequence();
      for (int i = 0; i < 3000 && u_source.pending() != 0; i++) begin
        @(posedge clk);
      end
      if (u_source.pending() == 0) begin
        $display("the start before the bus reset ran");
        check_update(first);
      end else begin
        $display("the start before the bus reset was dropped");
        if (u_source.beat != 0) begin
          fail("the loader took part of a matrix after the bus reset");
        end
      end
      check_ports_idle(500, "after the start that the bus reset met");
      if (updates_done != status_checked) begin
        fail("an update ran that no start asked for");
      end
    end

    // A start written during the bus reset is not taken
    begin_phase("start during the bus reset");
    if (u_source.pending() == 0) begin
      offer(first + 1);
    end
    check_ports_idle(0, "after a start written during the bus reset");
    bus_reset_assert();
    transfers_in_bus_reset();
    u_ahb.clear();
    u_ahb.add_read(CTRL);
    bus_reset_release_with_sequence();
    wait_clk(2000);
    expect_reg(STATUS, STATUS_BITS, 32'h0, "STATUS after starts written during the bus reset");
    configure(u_source.queue_id[0]);
    reg_write(CTRL, START);
    check_update(u_source.queue_id[0]);
  endtask

  task automatic finish_run();
    logic [31:0] status;
    begin_phase("end of run");
    if (u_source.pending() != 0) begin
      fail($sformatf("%0d matrices were offered but never taken", u_source.pending()));
    end
    if (expected_updates.size() != 0) begin
      fail($sformatf("%0d loaded matrices never came out", expected_updates.size()));
    end
    if (updates_done != status_checked) begin
      fail($sformatf("%0d updates completed without a status check", updates_done - status_checked));
    end
    check_ports_idle(200, "at the end of the run");
    if (pc_valid) begin
      fail("pc_valid is 1 at the end of the run");
    end
    expect_reg(STATUS, BUSY | DONE | FLAGS, 32'h0, "STATUS at the end of the run");
    if (figures_seen) begin
      $display("FIGURE cycles %0d", cycles_read_max);
    end
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin
    longint limit_ns;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 18'h0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    u_sink.set_seed(seed);
    $display("test %s, seed %0d, clk period %0.3f ns, hclk period %0.3f ns", test_name, seed, period_ns,
             hclk_period_ns);

    case (test_name)
      "workload": limit_ns = 600_000;
      "full_64x64": limit_ns = 600_000;
      "tall_64x8": limit_ns = 300_000;
      default: limit_ns = 200_000;
    endcase
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) begin
      limit_ns = longint'(watchdog_us * 1000.0);
    end
    fork
      begin
        #(limit_ns);
        fatal($sformatf("watchdog: test %s still running after %0d ns, in phase '%s' (%0d loads, %0d updates)",
                        test_name, limit_ns, phase, loads_done, updates_done));
      end
    join_none

    reset_both();
    case (test_name)
      "workload": test_workload();
      "full_64x64": test_one_case("full_64x64");
      "tall_64x8": test_one_case("tall_64x8");
      "small": test_small();
      "errors": test_errors();
      "passes": begin
        test_one_case("passes_1");
        test_one_case("passes_2");
        test_one_case("passes_3");
        test_one_case("passes_binades");
        test_one_case("passes_cap");
        test_one_case("passes_cap_finite");
      end
      "stall": test_stall();
      "config": test_config();
      "reset_core": test_reset_core();
      "reset_bus": test_reset_bus();
      default: fatal($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
    finish_bench();
  end

endmodule
