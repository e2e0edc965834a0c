// Coreopsis-RZFP tile: one eighth of the precoder, hardened once
// The tile owns feeds n = t, t+8, ... of H and Gram columns j = t, t+8, ...,
// and runs each command of the top's sequencer on them: copy, Gram partials
// reduced along the ring, LDL factorization with forward substitution, back
// substitution, the normalization passes, scaling and unload.
module rzfp_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_valid,
  input  logic [127:0] ld_data,
  input  logic         ul_credit,
  input  logic         pv_valid,
  input  logic [63:0]  pv_data,
  input  logic         cm_valid,
  input  logic [31:0]  cm_data,
  input  logic [71:0]  ri_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic         ul_valid,
  output logic [127:0] ul_data,
  output logic         dg_valid,
  output logic [31:0]  dg_data,
  output logic [7:0]   st_data,
  output logic [71:0]  ro_data,
  output logic [1:0]   scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Local reset register. The reset fans out to most of the tile, so it
  // leaves a register here instead of coming straight from the spine.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Configuration and phases

  logic [2:0]  tile_index;
  logic [6:0]  size_k;
  logic [31:0] alpha;
  logic [31:0] p_feed;
  logic [3:0]  feeds_own;
  logic [3:0]  feeds_gram;
  logic [3:0]  cols_own;
  logic        phase_gram;
  logic        phase_fact;
  logic        phase_back;
  logic        phase_power;
  logic        phase_eval;
  logic        phase_scale;
  logic        work_start;
  logic        work_done;
  logic        lanes_finished;
  logic        gram_done;
  logic        engine_idle;
  logic        column_done;
  logic        overrun;
  logic        mem_idle;

  // Port registers

  logic         stage_write;
  logic [7:0]   stage_write_addr;
  logic [127:0] stage_wdata;
  logic         copy_done;

  load_if u_load (
    .clk              (clk),
    .rst_n            (reset_n),
    .ld_valid         (ld_valid),
    .ld_data          (ld_data),
    .copy_done        (copy_done),
    .stage_write      (stage_write),
    .stage_write_addr (stage_write_addr),
    .stage_wdata      (stage_wdata)
  );

  logic         credit_ready;
  logic         credit_take;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         unload_idle;

  unload_if u_unload (
    .clk          (clk),
    .rst_n        (reset_n),
    .ul_credit    (ul_credit),
    .ul_valid     (ul_valid),
    .ul_data      (ul_data),
    .credit_ready (credit_ready),
    .credit_take  (credit_take),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .idle         (unload_idle)
  );

  logic        pv_valid_q;
  logic [63:0] pv_data_q;
  logic        diag_valid;
  logic [31:0] diag_data;

  pivot_if u_pivot (
    .clk        (clk),
    .rst_n      (reset_n),
    .pv_valid   (pv_valid),
    .pv_data    (pv_data),
    .pv_valid_q (pv_valid_q),
    .pv_data_q  (pv_data_q),
    .diag_valid (diag_valid),
    .diag_data  (diag_data),
    .dg_valid   (dg_valid),
    .dg_data    (dg_data)
  );

  // Memory ports

  logic         stage_read;
  logic [7:0]   stage_read_addr;
  logic [127:0] stage_rdata;
  logic [1:0]   h_read;
  logic [1:0]   h_read_bank [2];
  logic [6:0]   h_read_addr [2];
  logic [63:0]  h_rdata [2];
  logic [1:0]   h_write;
  logic [1:0]   h_write_bank [2];
  logic [6:0]   h_write_addr [2];
  logic [63:0]  h_wdata [2];
  logic [2:0]   g_read;
  logic [1:0]   g_read_bank [3];
  logic [6:0]   g_read_addr [3];
  logic [63:0]  g_rdata [3];
  logic [2:0]   g_write;
  logic [1:0]   g_write_bank [3];
  logic [6:0]   g_write_addr [3];
  logic [63:0]  g_wdata [3];

  tile_mem u_mem (
    .clk              (clk),
    .rst_n            (reset_n),
    .stage_write      (stage_write),
    .stage_write_addr (stage_write_addr),
    .stage_wdata      (stage_wdata),
    .stage_read       (stage_read),
    .stage_read_addr  (stage_read_addr),
    .stage_rdata      (stage_rdata),
    .h_read           (h_read),
    .h_read_bank      (h_read_bank),
    .h_read_addr      (h_read_addr),
    .h_rdata          (h_rdata),
    .h_write          (h_write),
    .h_write_bank     (h_write_bank),
    .h_write_addr     (h_write_addr),
    .h_wdata          (h_wdata),
    .g_read           (g_read),
    .g_read_bank      (g_read_bank),
    .g_read_addr      (g_read_addr),
    .g_rdata          (g_rdata),
    .g_write          (g_write),
    .g_write_bank     (g_write_bank),
    .g_write_addr     (g_write_addr),
    .g_wdata          (g_wdata),
    .idle             (mem_idle)
  );

  // Sequencer

  logic        pivot_request;
  logic [31:0] pivot_request_value;
  logic [71:0] ring_word;
  logic        injected;
  logic        forward;
  logic        inject;
  logic        inject_read;
  logic [7:0]  inject_side;
  logic [1:0]  inject_bank;
  logic [6:0]  inject_addr;
  logic [63:0] inject_word;
  logic        job_push;
  logic        job_lead;
  logic        job_last;
  logic        job_owner;
  logic [5:0]  job_row;
  logic [5:0]  job_col;
  logic [63:0] job_word;
  logic        seq_h_active;
  logic [1:0]  seq_h_read;
  logic [1:0]  seq_h_read_bank [2];
  logic [6:0]  seq_h_read_addr [2];
  logic [1:0]  seq_h_write;
  logic [1:0]  seq_h_write_bank [2];
  logic [6:0]  seq_h_write_addr [2];
  logic [63:0] seq_h_wdata [2];
  logic [1:0]  seq_g_read;
  logic [1:0]  seq_g_read_bank [2];
  logic [6:0]  seq_g_read_addr [2];
  logic [63:0] seq_g_rdata [2];
  logic [1:0]  seq_g_write;
  logic [1:0]  seq_g_write_bank [2];
  logic [6:0]  seq_g_write_addr [2];
  logic [63:0] seq_g_wdata [2];
  logic        eval_over;
  logic [31:0] eval_max;

  assign seq_g_rdata[0] = g_rdata[1];
  assign seq_g_rdata[1] = g_rdata[2];

  tile_seq u_seq (
    .clk                 (clk),
    .rst_n               (reset_n),
    .cm_valid            (cm_valid),
    .cm_data             (cm_data),
    .st_data             (st_data),
    .tile_index          (tile_index),
    .size_k              (size_k),
    .alpha               (alpha),
    .p_feed              (p_feed),
    .feeds_own           (feeds_own),
    .feeds_gram          (feeds_gram),
    .cols_own            (cols_own),
    .phase_gram          (phase_gram),
    .phase_fact          (phase_fact),
    .phase_back          (phase_back),
    .phase_power         (phase_power),
    .phase_eval          (phase_eval),
    .phase_scale         (phase_scale),
    .work_start          (work_start),
    .work_done           (work_done),
    .lanes_finished      (lanes_finished),
    .gram_done           (gram_done),
    .engine_idle         (engine_idle),
    .column_done         (column_done),
    .overrun             (overrun),
    .mem_idle            (mem_idle),
    .pivot_request       (pivot_request),
    .pivot_request_value (pivot_request_value),
    .pv_valid            (pv_valid_q),
    .pv_data             (pv_data_q),
    .dg_valid            (diag_valid),
    .dg_data             (diag_data),
    .ring_word           (ring_word),
    .ring_out            (ro_data),
    .injected            (injected),
    .forward             (forward),
    .inject              (inject),
    .inject_read         (inject_read),
    .inject_side         (inject_side),
    .inject_bank         (inject_bank),
    .inject_addr         (inject_addr),
    .inject_word         (inject_word),
    .job_push            (job_push),
    .job_lead            (job_lead),
    .job_last            (job_last),
    .job_owner           (job_owner),
    .job_row             (job_row),
    .job_col             (job_col),
    .job_word            (job_word),
    .stage_read          (stage_read),
    .stage_read_addr     (stage_read_addr),
    .stage_rdata         (stage_rdata),
    .copy_done           (copy_done),
    .seq_h_active        (seq_h_active),
    .seq_h_read          (seq_h_read),
    .seq_h_read_bank     (seq_h_read_bank),
    .seq_h_read_addr     (seq_h_read_addr),
    .h_rdata             (h_rdata),
    .seq_h_write         (seq_h_write),
    .seq_h_write_bank    (seq_h_write_bank),
    .seq_h_write_addr    (seq_h_write_addr),
    .seq_h_wdata         (seq_h_wdata),
    .seq_g_read          (seq_g_read),
    .seq_g_read_bank     (seq_g_read_bank),
    .seq_g_read_addr     (seq_g_read_addr),
    .g_rdata             (seq_g_rdata),
    .seq_g_write         (seq_g_write),
    .seq_g_write_bank    (seq_g_write_bank),
    .seq_g_write_addr    (seq_g_write_addr),
    .seq_g_wdata         (seq_g_wdata),
    .credit_ready        (credit_ready),
    .credit_take         (credit_take),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .unload_idle         (unload_idle),
    .eval_over           (eval_over),
    .eval_max            (eval_max)
  );

  // Lane scheduler

  logic        cm_h_read;
  logic [1:0]  cm_h_read_bank;
  logic [6:0]  cm_h_read_addr;
  logic [2:0]  cm_g_read;
  logic [1:0]  cm_g_read_bank [3];
  logic [6:0]  cm_g_read_addr [3];
  logic        cm_h_write;
  logic [1:0]  cm_h_write_bank;
  logic [6:0]  cm_h_write_addr;
  logic [63:0] cm_h_wdata;
  logic [1:0]  cm_g_write;
  logic [1:0]  cm_g_write_bank [2];
  logic [6:0]  cm_g_write_addr [2];
  logic [63:0] cm_g_wdata [2];
  logic [1:0]  lane_valid;
  logic [3:0]  lane_a_sel [2];
  logic [2:0]  lane_b_sel [2];
  logic [2:0]  lane_c_sel [2];
  logic [1:0]  lane_a_neg;
  logic [3:0]  lane_a_index;
  logic [3:0]  lane_c_index;
  logic [63:0] lane_w_word [2];
  logic [63:0] lane_p_word;
  logic [63:0] lane_s_word;
  logic [31:0] lane_s_value;
  logic [1:0]  lane_acc_write;
  logic [3:0]  lane_acc_index;
  logic        lane_max_clear;
  logic [1:0]  lane_max_update;
  logic [1:0]  lane_load_check;
  logic        lane_beam_clear;
  logic [31:0] lane_result [2];
  logic [31:0] lane_feed_value [2];
  logic [1:0]  lane_feed_over;
  logic [31:0] lane_beam_value [2];
  logic        push_valid;
  logic [63:0] push_data;
  logic        part_push;
  logic [1:0]  part_push_bank;
  logic [6:0]  part_push_addr;

  cmac_sched u_sched (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .tile_index          (tile_index),
    .size_k              (size_k),
    .feeds_own           (feeds_own),
    .feeds_gram          (feeds_gram),
    .phase_gram          (phase_gram),
    .phase_fact          (phase_fact),
    .phase_back          (phase_back),
    .phase_power         (phase_power),
    .phase_eval          (phase_eval),
    .phase_scale         (phase_scale),
    .start               (work_start),
    .work_done           (work_done),
    .job_push            (job_push),
    .job_lead            (job_lead),
    .job_last            (job_last),
    .job_owner           (job_owner),
    .job_row             (job_row),
    .job_col             (job_col),
    .job_word            (job_word),
    .column_done         (column_done),
    .engine_idle         (engine_idle),
    .overrun             (overrun),
    .pivot_valid         (pivot_request),
    .pivot_value         (pivot_request_value),
    .h_read              (cm_h_read),
    .h_read_bank         (cm_h_read_bank),
    .h_read_addr         (cm_h_read_addr),
    .h_rdata             (h_rdata[0]),
    .g_read              (cm_g_read),
    .g_read_bank         (cm_g_read_bank),
    .g_read_addr         (cm_g_read_addr),
    .g_rdata             (g_rdata),
    .h_write             (cm_h_write),
    .h_write_bank        (cm_h_write_bank),
    .h_write_addr        (cm_h_write_addr),
    .h_wdata             (cm_h_wdata),
    .g_write             (cm_g_write),
    .g_write_bank        (cm_g_write_bank),
    .g_write_addr        (cm_g_write_addr),
    .g_wdata             (cm_g_wdata),
    .lane_valid          (lane_valid),
    .lane_a_sel          (lane_a_sel),
    .lane_b_sel          (lane_b_sel),
    .lane_c_sel          (lane_c_sel),
    .lane_a_neg          (lane_a_neg),
    .lane_a_index        (lane_a_index),
    .lane_c_index        (lane_c_index),
    .lane_w_word         (lane_w_word),
    .lane_p_word         (lane_p_word),
    .lane_s_word         (lane_s_word),
    .lane_s_value        (lane_s_value),
    .lane_acc_write      (lane_acc_write),
    .lane_acc_index      (lane_acc_index),
    .lane_max_clear      (lane_max_clear),
    .lane_max_update     (lane_max_update),
    .lane_load_check     (lane_load_check),
    .lane_beam_clear     (lane_beam_clear),
    .lane_result         (lane_result),
    .lane_feed_value     (lane_feed_value),
    .lane_feed_over      (lane_feed_over),
    .lane_beam_value     (lane_beam_value),
    .push_valid          (push_valid),
    .push_data           (push_data),
    .eval_over           (eval_over),
    .eval_max            (eval_max)
  );

  // Lanes: two, one for each chain of a complex value, or one for both

  if (rzfp_pkg::LANES == 2) begin : g_two_lanes
    for (genvar l = 0; l < 2; l++) begin : g_lane
      logic [31:0] result [1];
      logic [31:0] feed_value [1];
      logic [31:0] beam_value [1];

      lane_slice #(.CHAINS(1)) u_lane (
        .clk         (clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .issue_valid (lane_valid[l]),
        .a_sel       ('{lane_a_sel[l]}),
        .b_sel       ('{lane_b_sel[l]}),
        .c_sel       ('{lane_c_sel[l]}),
        .a_neg       (lane_a_neg[l]),
        .a_index     (lane_a_index),
        .c_index     (lane_c_index),
        .w_word      ('{lane_w_word[l]}),
        .p_word      (lane_p_word),
        .s_word      (lane_s_word),
        .s_value     (lane_s_value),
        .acc_write   (lane_acc_write[l]),
        .acc_index   (lane_acc_index),
        .max_clear   (lane_max_clear),
        .max_update  (lane_max_update[l]),
        .load_check  (lane_load_check[l]),
        .beam_clear  (lane_beam_clear),
        .feed_limit  (p_feed),
        .feed_value  (feed_value),
        .feed_over   (lane_feed_over[l]),
        .beam_value  (beam_value),
        .result      (result)
      );

      assign lane_result[l] = result[0];
      assign lane_feed_value[l] = feed_value[0];
      assign lane_beam_value[l] = beam_value[0];
    end
  end else begin : g_one_lane
    lane_slice #(.CHAINS(2)) u_lane (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .issue_valid (lane_valid),
      .a_sel       (lane_a_sel),
      .b_sel       (lane_b_sel),
      .c_sel       (lane_c_sel),
      .a_neg       (lane_a_neg),
      .a_index     (lane_a_index),
      .c_index     (lane_c_index),
      .w_word      (lane_w_word),
      .p_word      (lane_p_word),
      .s_word      (lane_s_word),
      .s_value     (lane_s_value),
      .acc_write   (lane_acc_write),
      .acc_index   (lane_acc_index),
      .max_clear   (lane_max_clear),
      .max_update  (lane_max_update),
      .load_check  (lane_load_check),
      .beam_clear  (lane_beam_clear),
      .feed_limit  (p_feed),
      .feed_value  (lane_feed_value),
      .feed_over   (lane_feed_over),
      .beam_value  (lane_beam_value),
      .result      (lane_result)
    );
  end

  // Ring node

  logic        ring_g_read;
  logic [1:0]  ring_g_read_bank;
  logic [6:0]  ring_g_read_addr;
  logic        ring_g_write;
  logic [1:0]  ring_g_write_bank;
  logic [6:0]  ring_g_write_addr;
  logic [63:0] ring_g_wdata;

  ring_node u_ring (
    .clk             (clk),
    .rst_n           (reset_n),
    .tile_index      (tile_index),
    .size_k          (size_k),
    .cols_own        (cols_own),
    .alpha           (alpha),
    .ri_data         (ri_data),
    .ro_data         (ro_data),
    .ring_word       (ring_word),
    .forward         (forward),
    .inject          (inject),
    .inject_read     (inject_read),
    .inject_side     (inject_side),
    .inject_bank     (inject_bank),
    .inject_addr     (inject_addr),
    .inject_word     (inject_word),
    .injected        (injected),
    .gram_run        (phase_gram),
    .gram_lanes_done (lanes_finished),
    .push_valid      (push_valid),
    .part_push       (part_push),
    .part_push_bank  (part_push_bank),
    .part_push_addr  (part_push_addr),
    .gram_done       (gram_done),
    .g_read          (ring_g_read),
    .g_read_bank     (ring_g_read_bank),
    .g_read_addr     (ring_g_read_addr),
    .g_rdata         (g_rdata[2]),
    .g_write         (ring_g_write),
    .g_write_bank    (ring_g_write_bank),
    .g_write_addr    (ring_g_write_addr),
    .g_wdata         (ring_g_wdata)
  );

  // Memory port sharing, by phase

  always_comb begin
    h_read[0] = seq_h_active ? seq_h_read[0] : cm_h_read;
    h_read_bank[0] = seq_h_active ? seq_h_read_bank[0] : cm_h_read_bank;
    h_read_addr[0] = seq_h_active ? seq_h_read_addr[0] : cm_h_read_addr;
    h_read[1] = seq_h_read[1];
    h_read_bank[1] = seq_h_read_bank[1];
    h_read_addr[1] = seq_h_read_addr[1];

    h_write[0] = seq_h_write[0] || cm_h_write;
    h_write_bank[0] = seq_h_write[0] ? seq_h_write_bank[0] : cm_h_write_bank;
    h_write_addr[0] = seq_h_write[0] ? seq_h_write_addr[0] : cm_h_write_addr;
    h_wdata[0] = seq_h_write[0] ? seq_h_wdata[0] : cm_h_wdata;
    h_write[1] = seq_h_write[1];
    h_write_bank[1] = seq_h_write_bank[1];
    h_write_addr[1] = seq_h_write_addr[1];
    h_wdata[1] = seq_h_wdata[1];

    g_read[0] = cm_g_read[0];
    g_read_bank[0] = cm_g_read_bank[0];
    g_read_addr[0] = cm_g_read_addr[0];
    g_read[1] = seq_g_read[0] || cm_g_read[1];
    g_read_bank[1] = seq_g_read[0] ? seq_g_read_bank[0] : cm_g_read_bank[1];
    g_read_addr[1] = seq_g_read[0] ? seq_g_read_addr[0] : cm_g_read_addr[1];
    g_read[2] = seq_g_read[1] || cm_g_read[2] || ring_g_read;
    if (seq_g_read[1]) begin
      g_read_bank[2] = seq_g_read_bank[1];
      g_read_addr[2] = seq_g_read_addr[1];
    end else if (cm_g_read[2]) begin
      g_read_bank[2] = cm_g_read_bank[2];
      g_read_addr[2] = cm_g_read_addr[2];
    end else begin
      g_read_bank[2] = ring_g_read_bank;
      g_read_addr[2] = ring_g_read_addr;
    end

    g_write[0] = cm_g_write[0] || part_push;
    g_write_bank[0] = part_push ? part_push_bank : cm_g_write_bank[0];
    g_write_addr[0] = part_push ? part_push_addr : cm_g_write_addr[0];
    g_wdata[0] = part_push ? push_data : cm_g_wdata[0];
    g_write[1] = seq_g_write[0] || cm_g_write[1];
    g_write_bank[1] = seq_g_write[0] ? seq_g_write_bank[0] : cm_g_write_bank[1];
    g_write_addr[1] = seq_g_write[0] ? seq_g_write_addr[0] : cm_g_write_addr[1];
    g_wdata[1] = seq_g_write[0] ? seq_g_wdata[0] : cm_g_wdata[1];
    g_write[2] = seq_g_write[1] || ring_g_write;
    g_write_bank[2] = seq_g_write[1] ? seq_g_write_bank[1] : ring_g_write_bank;
    g_write_addr[2] = seq_g_write[1] ? seq_g_write_addr[1] : ring_g_write_addr;
    g_wdata[2] = seq_g_write[1] ? seq_g_wdata[1] : ring_g_wdata;
  end

  // Checks

`ifndef SYNTHESIS
  // Checks start after eight cycles of reset. From a random start state the
  // reset reaches this block a few cycles late, and the state before it
  // means nothing.
  logic [3:0] reset_cycles = '0;
  logic       checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && reset_n) begin
      assert (!(seq_h_active && cm_h_read) && !(seq_h_write[0] && cm_h_write))
        else $error("H port shared by the sequencer and the lanes in one cycle");
      assert (!(seq_g_read[0] && cm_g_read[1]) && !(seq_g_write[0] && cm_g_write[1]))
        else $error("G port 1 shared in one cycle");
      assert (!(seq_g_read[1] && cm_g_read[2]) && !(seq_g_read[1] && ring_g_read) && !(cm_g_read[2] && ring_g_read))
        else $error("G port 2 read shared in one cycle");
      assert (!(seq_g_write[1] && ring_g_write))
        else $error("G port 2 write shared in one cycle");
      assert (!(part_push && cm_g_write[0]))
        else $error("G port 0 write shared in one cycle");
    end
  end
`endif

  logic unused;

  assign unused = test_mode ^ (|scan_in);

endmodule
