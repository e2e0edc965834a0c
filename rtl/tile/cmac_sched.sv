// Complex multiply-add sequencing over the lanes
// Work runs as steps of one operation per slot, on consecutive issue slots.
// Lane 0 takes the real chain of a slot and lane 1 the imaginary chain, and
// a step that depends on the one before starts no sooner than the lane
// recurrence after it. FACT and BACK are driven by the ring words in a
// two-entry job queue, and the other commands run fixed loops. Each
// operation carries its result handling down a pipeline that meets the lane
// results seven cycles after issue (eight with one lane).
module cmac_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration
  input  logic [2:0]  tile_index,
  input  logic [6:0]  size_k,
  input  logic [3:0]  feeds_own,
  input  logic [3:0]  feeds_gram,

  // Command
  input  logic        phase_gram,
  input  logic        phase_fact,
  input  logic        phase_back,
  input  logic        phase_power,
  input  logic        phase_eval,
  input  logic        phase_scale,
  input  logic        start,
  output logic        work_done,

  // Ring jobs
  input  logic        job_push,
  input  logic        job_lead,
  input  logic        job_last,
  input  logic        job_owner,
  input  logic [5:0]  job_row,
  input  logic [5:0]  job_col,
  input  logic [63:0] job_word,
  output logic        column_done,
  output logic        engine_idle,
  output logic        overrun,

  // Pivot
  output logic        pivot_valid,
  output logic [31:0] pivot_value,

  // Memory
  output logic        h_read,
  output logic [1:0]  h_read_bank,
  output logic [6:0]  h_read_addr,
  input  logic [63:0] h_rdata,
  output logic [2:0]  g_read,
  output logic [1:0]  g_read_bank [3],
  output logic [6:0]  g_read_addr [3],
  input  logic [63:0] g_rdata [3],
  output logic        h_write,
  output logic [1:0]  h_write_bank,
  output logic [6:0]  h_write_addr,
  output logic [63:0] h_wdata,
  output logic [1:0]  g_write,
  output logic [1:0]  g_write_bank [2],
  output logic [6:0]  g_write_addr [2],
  output logic [63:0] g_wdata [2],

  // Lanes, issue side
  output logic [1:0]  lane_valid,
  output logic [3:0]  lane_a_sel [2],
  output logic [2:0]  lane_b_sel [2],
  output logic [2:0]  lane_c_sel [2],
  output logic [1:0]  lane_a_neg,
  output logic [3:0]  lane_a_index,
  output logic [3:0]  lane_c_index,
  output logic [63:0] lane_w_word [2],
  output logic [63:0] lane_p_word,
  output logic [63:0] lane_s_word,
  output logic [31:0] lane_s_value,

  // Lanes, result side
  output logic [1:0]  lane_acc_write,
  output logic [3:0]  lane_acc_index,
  output logic        lane_max_clear,
  output logic [1:0]  lane_max_update,
  output logic [1:0]  lane_load_check,
  output logic        lane_beam_clear,
  input  logic [31:0] lane_result [2],
  input  logic [31:0] lane_feed_value [2],
  input  logic [1:0]  lane_feed_over,
  input  logic [31:0] lane_beam_value [2],

  // Gram partials
  output logic        push_valid,
  output logic [63:0] push_data,

  // Feed evaluation summary
  output logic        eval_over,
  output logic [31:0] eval_max
);

  import rzfp_pkg::LANES;
  import tile_pkg::*;

  // Lane recurrence in issue slots: from an operation to the first one that
  // can use its result. With one lane an issue slot is two cycles, and the
  // results of both chains land a cycle later.
  localparam int RECUR = LANES == 2 ? 6 : 4;

  // Result stage, counted from the cycle of issue
  localparam int RESULT = LANES == 2 ? 7 : 8;

  // Cycles from a word's arrival until its first multiply-add may start,
  // so that the scaling result is in place
  localparam int SCALE_WAIT = LANES == 2 ? 4 : 5;

  // Step kinds
  localparam logic [3:0] K_GRAM_ROW = 4'd0;
  localparam logic [3:0] K_GRAM_A = 4'd1;
  localparam logic [3:0] K_GRAM_B = 4'd2;
  localparam logic [3:0] K_FACT_ROW = 4'd3;
  localparam logic [3:0] K_FACT_A = 4'd4;
  localparam logic [3:0] K_FACT_B = 4'd5;
  localparam logic [3:0] K_BACK_LEAD = 4'd6;
  localparam logic [3:0] K_BACK_A = 4'd7;
  localparam logic [3:0] K_BACK_B = 4'd8;
  localparam logic [3:0] K_POWER_A = 4'd9;
  localparam logic [3:0] K_POWER_B = 4'd10;
  localparam logic [3:0] K_EVAL_SUM = 4'd11;
  localparam logic [3:0] K_EVAL_QUARTER = 4'd12;
  localparam logic [3:0] K_EVAL_LOAD = 4'd13;
  localparam logic [3:0] K_SCALE = 4'd14;

  // Memory read sources of the W word
  localparam logic [1:0] W_H = 2'd0;
  localparam logic [1:0] W_G = 2'd1;
  localparam logic [1:0] W_SPLIT = 2'd2;

  // Issue slots: every cycle with two lanes, every other cycle with one

  logic tick;

  if (LANES == 2) begin : g_every_cycle
    assign tick = 1'b1;
  end else begin : g_every_other_cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tick <= 1'b0;
      end else begin
        tick <= !tick;
      end
    end
  end

  // Derived sizes

  logic [2:0] eval_slots;
  logic [3:0] power_feeds;

  assign eval_slots = 3'((feeds_own + 4'd1) >> 1);
  assign power_feeds = feeds_own == 4'd0 ? 4'd1 : feeds_own;

  function automatic logic [6:0] longest(input logic [6:0] count);
    return count > 7'(RECUR) ? count : 7'(RECUR);
  endfunction

  // Own Gram columns j = t + 8c that a factorization word of row i in column
  // k updates: k < j <= i, found when the word arrives

  logic [2:0] push_c_low;
  logic [3:0] push_c_high;
  logic [4:0] push_cols;
  logic [6:0] row_minus_tile;
  logic [6:0] col_minus_tile;

  assign col_minus_tile = {1'b0, job_col} - {4'd0, tile_index};
  assign row_minus_tile = {1'b0, job_row} - {4'd0, tile_index};
  assign push_c_low = job_col < {3'd0, tile_index} ? 3'd0 : 3'(col_minus_tile[5:3] + 3'd1);
  assign push_c_high = job_row < {3'd0, tile_index} ? 4'hF : {1'b0, row_minus_tile[5:3]};

  always_comb begin
    if (push_c_high == 4'hF || push_c_high < {1'b0, push_c_low}
        || (job_col >= {3'd0, tile_index} && col_minus_tile[5:3] == 3'd7)) begin
      push_cols = 5'd0;
    end else begin
      push_cols = 5'(push_c_high - {1'b0, push_c_low} + 4'd1);
    end
  end

  // Job queue

  logic        job_valid [2];
  logic        job_is_lead [2];
  logic        job_is_last [2];
  logic [5:0]  job_i [2];
  logic [1:0][63:0] job_data;
  logic [1:0][63:0] job_scale;
  logic [2:0]  job_wait [2];
  logic [2:0]  job_c_low [2];
  logic [4:0]  job_cols [2];
  logic        job_head;
  logic        job_tail;
  logic [31:0] inverse;

  logic        job_start;
  logic        job_finish;
  logic        job_next;
  logic        result_l_write;
  logic        result_l_entry;

  // Scaling of a new word into L, at its arrival or at the next issue slot
  logic       m_request;
  logic       m_wait;
  logic       m_entry;
  logic       m_owner;
  logic [5:0] m_row;
  logic [5:0] m_col;
  logic       m_issue;
  logic       m_issue_entry;
  logic       m_issue_owner;
  logic [5:0] m_issue_row;
  logic [5:0] m_issue_col;

  assign m_request = phase_fact && job_push && !job_lead;
  assign m_issue = tick && (m_request || m_wait);
  assign m_issue_entry = m_wait ? m_entry : job_tail;
  assign m_issue_owner = m_wait ? m_owner : job_owner;
  assign m_issue_row = m_wait ? m_row : job_row;
  assign m_issue_col = m_wait ? m_col : job_col;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      m_wait <= 1'b0;
    end else begin
      m_wait <= m_request && !tick;
    end
    if (m_request) begin
      m_entry <= job_tail;
      m_owner <= job_owner;
      m_row <= job_row;
      m_col <= job_col;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      job_valid[0] <= 1'b0;
      job_valid[1] <= 1'b0;
      job_head <= 1'b0;
      job_tail <= 1'b0;
    end else begin
      if (job_push) begin
        job_valid[job_tail] <= 1'b1;
        job_is_lead[job_tail] <= job_lead;
        job_is_last[job_tail] <= job_last;
        job_i[job_tail] <= job_row;
        job_wait[job_tail] <= job_lead ? 3'd0 : 3'(SCALE_WAIT);
        job_c_low[job_tail] <= push_c_low;
        job_cols[job_tail] <= push_cols;
        job_tail <= !job_tail;
      end
      for (int e = 0; e < 2; e++) begin
        if (job_wait[e] != 3'd0 && !(job_push && job_tail == 1'(e))) begin
          job_wait[e] <= job_wait[e] - 3'd1;
        end
      end
      if (job_finish) begin
        job_valid[job_head] <= 1'b0;
        job_head <= !job_head;
      end
    end
  end

  // The word and its scaled value of each entry, gated groups of 64
  for (genvar e = 0; e < 2; e++) begin : g_job
    logic        data_clk;
    logic        scale_clk;
    logic [63:0] data;
    logic [63:0] scale;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (job_push && job_tail == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= job_word;
    end

    assign job_data[e] = data;

    clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (result_l_write && result_l_entry == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      scale <= {lane_result[0], lane_result[1]};
    end

    assign job_scale[e] = scale;
  end

  always_ff @(posedge clk) begin
    if (phase_fact && job_push && job_lead) begin
      inverse <= job_word[31:0];
    end
  end

  assign overrun = job_push && job_valid[0] && job_valid[1];

  // Step engine

  logic        step_active;
  logic [3:0]  step_kind;
  logic [6:0]  step_slot;
  logic [6:0]  step_count_n;
  logic [6:0]  step_len;
  logic        step_last_cycle;
  logic        step_free;
  logic        step_stall;

  assign step_stall = m_issue || !tick;
  assign step_last_cycle = step_active && !step_stall && step_slot == step_len - 7'd1;
  assign step_free = !step_active || step_last_cycle;

  // Step launch, chosen by the command's loop below
  logic       launch;
  logic [3:0] launch_kind;
  logic [6:0] launch_count;
  logic [6:0] launch_len;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      step_active <= 1'b0;
      step_kind <= K_GRAM_ROW;
      step_slot <= '0;
      step_count_n <= '0;
      step_len <= 7'd1;
    end else if (launch) begin
      step_active <= 1'b1;
      step_kind <= launch_kind;
      step_slot <= '0;
      step_count_n <= launch_count;
      step_len <= launch_len;
    end else if (step_last_cycle) begin
      step_active <= 1'b0;
    end else if (step_active && !step_stall) begin
      step_slot <= step_slot + 7'd1;
    end
  end

  // Loop state of the commands

  logic [5:0] loop_j;
  logic [5:0] loop_i;
  logic [2:0] loop_f;
  logic [6:0] loop_k;
  logic       loop_b;
  logic [1:0] loop_stage;
  logic       loop_end;

  // Loop position of the running step
  logic [5:0] step_j;
  logic [5:0] step_i;
  logic [2:0] step_f;
  logic [6:0] step_k;

  always_ff @(posedge clk) begin
    if (launch) begin
      step_j <= loop_j;
      step_i <= loop_i;
      step_f <= loop_f;
      step_k <= loop_k;
    end
  end

  logic slot_live;

  assign slot_live = step_active && !step_stall && step_slot < step_count_n;

  // Context of the running factorization or back-substitution job
  logic [5:0] ctx_k;
  logic [5:0] ctx_i;
  logic [2:0] ctx_c_low;
  logic [4:0] ctx_cols;
  logic       ctx_last;
  logic       ctx_entry;

  // A job can start in the cycle its predecessor finishes
  assign job_finish = step_last_cycle && (phase_fact || phase_back)
                    && (step_kind == K_FACT_ROW || step_kind == K_FACT_B
                        || step_kind == K_BACK_LEAD || step_kind == K_BACK_B);
  assign job_next = job_finish ? !job_head : job_head;
  assign column_done = job_finish && ctx_last;

  logic [5:0] head_row;

  assign head_row = job_i[job_next];
  // Launch decisions

  logic [5:0] gram_rows;
  logic [5:0] power_beams;
  logic [6:0] fact_slots;

  assign gram_rows = size_k - 7'(loop_i) > 7'd8 ? 6'd8 : 6'(size_k - 7'(loop_i));
  assign power_beams = size_k - loop_k > 7'd8 ? 6'd8 : 6'(size_k - loop_k);
  assign fact_slots = 7'(job_cols[job_next]) + 7'(feeds_own);

  always_comb begin
    launch = 1'b0;
    launch_kind = K_GRAM_ROW;
    launch_count = '0;
    launch_len = 7'd1;
    job_start = 1'b0;
    if (step_free && tick && !loop_end && !start) begin
      if (phase_gram) begin
        launch = 1'b1;
        if (loop_stage == 2'd0) begin
          launch_kind = K_GRAM_ROW;
          launch_count = 7'(feeds_gram);
          launch_len = 7'(feeds_gram);
        end else begin
          launch_kind = loop_b ? K_GRAM_B : K_GRAM_A;
          launch_count = 7'(gram_rows);
          launch_len = longest(7'(gram_rows));
        end
      end else if (phase_power) begin
        launch = 1'b1;
        launch_kind = loop_b ? K_POWER_B : K_POWER_A;
        launch_count = 7'(power_beams);
        launch_len = longest(7'(power_beams));
      end else if (phase_eval) begin
        launch = 1'b1;
        if (loop_stage == 2'd0) begin
          launch_kind = K_EVAL_SUM;
          launch_count = 7'({eval_slots, 1'b0});
          launch_len = longest(7'({eval_slots, 1'b0}));
        end else if (loop_stage == 2'd1) begin
          launch_kind = K_EVAL_QUARTER;
          launch_count = 7'(eval_slots);
          launch_len = 7'(eval_slots) + 7'd1;
        end else begin
          launch_kind = K_EVAL_LOAD;
          launch_count = eval_slots == 3'd0 ? 7'd1 : 7'(eval_slots);
          launch_len = eval_slots < 3'd2 ? 7'd2 : 7'(eval_slots);
        end
      end else if (phase_scale) begin
        launch = 1'b1;
        launch_kind = K_SCALE;
        launch_count = size_k;
        launch_len = size_k;
      end else if (phase_fact || phase_back) begin
        if (loop_b) begin
          launch = 1'b1;
          launch_kind = phase_fact ? K_FACT_B : K_BACK_B;
          launch_count = phase_fact ? 7'(ctx_cols) + 7'(feeds_own) : 7'(feeds_own);
          launch_len = phase_fact ? (7'(ctx_cols) + 7'(feeds_own) == 7'd0 ? 7'd1 : 7'(ctx_cols) + 7'(feeds_own))
                                  : longest(7'(feeds_own));
        end else if (job_valid[job_next] && !m_issue) begin
          if (job_is_lead[job_next]) begin
            launch = 1'b1;
            job_start = 1'b1;
            launch_kind = phase_fact ? K_FACT_ROW : K_BACK_LEAD;
            launch_count = 7'(feeds_own);
            launch_len = phase_fact ? 7'(feeds_own) + 7'd2 : longest(7'(feeds_own));
          end else if (phase_back || job_wait[job_next] == 3'd0) begin
            launch = 1'b1;
            job_start = 1'b1;
            launch_kind = phase_fact ? K_FACT_A : K_BACK_A;
            launch_count = phase_fact ? fact_slots : 7'(feeds_own);
            launch_len = phase_fact ? longest(fact_slots) : longest(7'(feeds_own));
          end
        end
      end
    end
  end

  // Loop counters

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_j <= '0;
      loop_i <= '0;
      loop_f <= '0;
      loop_k <= '0;
      loop_b <= 1'b0;
      loop_stage <= '0;
      loop_end <= 1'b1;
    end else if (start) begin
      loop_j <= '0;
      loop_i <= '0;
      loop_f <= '0;
      loop_k <= '0;
      loop_b <= 1'b0;
      loop_stage <= '0;
      loop_end <= !(phase_gram || phase_fact || phase_back || phase_power || phase_eval
                    || (phase_scale && feeds_own != 4'd0));
    end else if (launch) begin
      if (phase_gram) begin
        if (loop_stage == 2'd0) begin
          loop_stage <= 2'd1;
          loop_i <= loop_j;
          loop_f <= '0;
          loop_b <= 1'b0;
        end else if (!loop_b) begin
          loop_b <= 1'b1;
        end else begin
          loop_b <= 1'b0;
          if (4'(loop_f) + 4'd1 < feeds_gram) begin
            loop_f <= loop_f + 3'd1;
          end else begin
            loop_f <= '0;
            if (7'(loop_i) + 7'd8 < size_k) begin
              loop_i <= loop_i + 6'd8;
            end else if (7'(loop_j) + 7'd1 < size_k) begin
              loop_j <= loop_j + 6'd1;
              loop_stage <= 2'd0;
            end else begin
              loop_end <= 1'b1;
            end
          end
        end
      end else if (phase_power) begin
        if (!loop_b) begin
          loop_b <= 1'b1;
        end else begin
          loop_b <= 1'b0;
          if (4'(loop_f) + 4'd1 < power_feeds) begin
            loop_f <= loop_f + 3'd1;
          end else begin
            loop_f <= '0;
            if (loop_k + 7'd8 < size_k) begin
              loop_k <= loop_k + 7'd8;
            end else begin
              loop_end <= 1'b1;
            end
          end
        end
      end else if (phase_eval) begin
        if (loop_stage == 2'd0) begin
          if (loop_k < size_k) begin
            loop_k <= loop_k + 7'd1;
          end else begin
            loop_k <= '0;
            loop_stage <= 2'd1;
          end
        end else if (loop_stage == 2'd1) begin
          loop_stage <= 2'd2;
        end else if (loop_k + 7'd1 < size_k) begin
          loop_k <= loop_k + 7'd1;
        end else begin
          loop_end <= 1'b1;
        end
      end else if (phase_scale) begin
        if (4'(loop_f) + 4'd1 < feeds_own) begin
          loop_f <= loop_f + 3'd1;
        end else begin
          loop_end <= 1'b1;
        end
      end else if (phase_fact || phase_back) begin
        loop_b <= launch_kind == K_FACT_A || launch_kind == K_BACK_A;
      end
    end
  end

  // Job context

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      ctx_k <= phase_back ? 6'(size_k - 7'd1) : '0;
      ctx_i <= '0;
      ctx_c_low <= '0;
      ctx_cols <= '0;
      ctx_last <= 1'b0;
      ctx_entry <= 1'b0;
    end else if (job_start) begin
      ctx_i <= head_row;
      ctx_last <= job_is_last[job_next];
      ctx_entry <= job_next;
      if (job_is_lead[job_next]) begin
        ctx_k <= head_row;
        ctx_cols <= '0;
      end else begin
        ctx_c_low <= job_c_low[job_next];
        ctx_cols <= job_cols[job_next];
      end
    end
  end

  // Own Gram column values of the running column (col_word), and the
  // pivot row or Gram row of the running column (row_word). Each word is a
  // gated group of 64 registers. The words are packed arrays, so that no
  // reader takes them for a memory with eight write clocks.

  logic [7:0][63:0] row_word;
  logic [7:0][63:0] col_word;
  logic        col_load;
  logic [2:0]  col_index;
  logic        row_load;
  logic [2:0]  row_index;
  logic [63:0] row_data;

  assign col_load = phase_fact && job_start && !job_is_lead[job_next] && head_row[2:0] == tile_index;
  assign col_index = 3'((head_row - {3'd0, tile_index}) >> 3);

  for (genvar e = 0; e < 8; e++) begin : g_word
    logic        col_clk;
    logic        row_clk;
    logic [63:0] col;
    logic [63:0] row;

    clock_gate u_col_gate (
      .clk         (clk),
      .enable      (col_load && col_index == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (col_clk)
    );

    always_ff @(posedge col_clk) begin
      col <= job_data[job_next];
    end

    assign col_word[e] = col;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load && row_index == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= row_data;
    end

    assign row_word[e] = row;
  end

  // Operation of this cycle

  logic        op_valid [2];
  logic [3:0]  op_a_sel [2];
  logic [2:0]  op_b_sel [2];
  logic [2:0]  op_c_sel [2];
  logic        op_a_neg [2];
  logic [3:0]  op_a_index;
  logic [3:0]  op_c_index;
  logic [1:0]  op_w_source;
  logic        op_s_scale;
  logic        op_s_entry;
  logic [1:0]  op_value_source;
  logic        op_value_high;
  logic        op_p_read;
  logic [3:0]  op_p_index;
  logic        op_row_load;
  logic [2:0]  op_row_index;
  logic        op_h_read;
  logic [1:0]  op_h_bank;
  logic [6:0]  op_h_addr;
  logic [2:0]  op_g_read;
  logic [1:0]  op_g_bank [3];
  logic [6:0]  op_g_addr [3];

  // Result handling of this cycle's operation
  typedef struct packed {
    logic       live;
    logic [1:0] lanes;
    logic [1:0] acc_write;
    logic [3:0] acc_index;
    logic       mem_h;
    logic       mem_g;
    logic [1:0] mem_bank;
    logic [6:0] mem_addr;
    logic [1:0] aux_bank;
    logic [6:0] aux_addr;
    logic       negate_im;
    logic       l_write;
    logic       l_entry;
    logic       l_store;
    logic       push;
    logic       pivot;
    logic       pack_m;
    logic       pack_b;
    logic       pack_last;
    logic       max_update;
    logic       feed_sample;
    logic       load_check;
    logic       beam_end;
    logic       beam_odd;
    logic       beam_final;
  } result_t;

  result_t op_res;

  logic [5:0] slot6;
  logic [5:0] gram_row;
  logic [2:0] fact_col;
  logic [2:0] fact_feed;
  logic       fact_is_col;
  logic [5:0] power_beam;
  logic [2:0] eval_feed [2];
  logic [2:0] eval_j;
  logic       gram_real;
  logic       gram_first;

  assign slot6 = step_slot[5:0];
  assign gram_row = step_i + slot6;
  assign fact_is_col = {1'b0, slot6} < 7'(ctx_cols);
  assign fact_col = ctx_c_low + 3'(slot6);
  assign fact_feed = 3'(slot6 - 6'(ctx_cols));
  assign power_beam = step_k[5:0] + slot6;
  assign eval_j = step_kind == K_EVAL_SUM && step_slot >= 7'(eval_slots) ? 3'(step_slot - 7'(eval_slots)) : 3'(slot6);
  assign eval_feed[0] = {eval_j[1:0], 1'b0};
  assign eval_feed[1] = {eval_j[1:0], 1'b1};
  assign gram_real = 4'(step_f) < feeds_own;
  assign gram_first = step_f == 3'd0;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      op_valid[l] = 1'b0;
      op_a_sel[l] = A_ZERO;
      op_b_sel[l] = B_ONE;
      op_c_sel[l] = C_POS_ZERO;
      op_a_neg[l] = 1'b0;
    end
    op_a_index = '0;
    op_c_index = '0;
    op_w_source = W_H;
    op_s_scale = 1'b0;
    op_s_entry = job_head;
    op_value_source = 2'd0;
    op_value_high = 1'b0;
    op_p_read = 1'b0;
    op_p_index = '0;
    op_row_load = 1'b0;
    op_row_index = '0;
    op_h_read = 1'b0;
    op_h_bank = '0;
    op_h_addr = '0;
    op_g_read = '0;
    for (int p = 0; p < 3; p++) begin
      op_g_bank[p] = '0;
      op_g_addr[p] = '0;
    end
    op_res = '0;

    if (m_issue) begin
      // Scaling of a new word into L
      for (int l = 0; l < 2; l++) begin
        op_valid[l] = 1'b1;
        op_a_sel[l] = l == 0 ? A_S_RE : A_S_IM;
        op_b_sel[l] = B_VALUE;
        op_c_sel[l] = C_NEG_ZERO;
      end
      op_s_scale = 1'b0;
      op_s_entry = m_issue_entry;
      op_value_source = 2'd0;
      op_res.live = 1'b1;
      op_res.lanes = 2'b11;
      op_res.l_write = 1'b1;
      op_res.l_entry = m_issue_entry;
      op_res.l_store = m_issue_owner;
      op_res.aux_bank = m_issue_row[1:0];
      op_res.aux_addr = g_addr(m_issue_col[5:3], m_issue_row);
    end else if (slot_live) begin
      op_res.live = 1'b1;
      case (step_kind)
        K_GRAM_ROW: begin
          if (4'(slot6) < feeds_own) begin
            op_h_read = 1'b1;
            op_h_bank = h_bank(3'(slot6), step_j);
            op_h_addr = h_addr(3'(slot6), step_j);
            op_row_load = 1'b1;
            op_row_index = 3'(slot6);
          end
        end

        K_GRAM_A, K_GRAM_B: begin
          op_valid[0] = 1'b1;
          op_valid[1] = 1'b1;
          op_c_index = 4'(slot6);
          op_res.acc_write = 2'b11;
          op_res.acc_index = 4'(slot6);
          if (gram_real) begin
            op_h_read = 1'b1;
            op_h_bank = h_bank(step_f, gram_row);
            op_h_addr = h_addr(step_f, gram_row);
            op_p_read = 1'b1;
            op_p_index = {1'b0, step_f};
            if (step_kind == K_GRAM_A) begin
              op_a_sel[0] = A_W_RE;
              op_b_sel[0] = B_P_RE;
              op_a_sel[1] = A_W_IM;
              op_b_sel[1] = B_P_RE;
            end else begin
              op_a_sel[0] = A_W_IM;
              op_b_sel[0] = B_P_IM;
              op_a_sel[1] = A_W_RE;
              op_a_neg[1] = 1'b1;
              op_b_sel[1] = B_P_IM;
            end
          end else begin
            // Padding operation that leaves the accumulator exactly as it is
            for (int l = 0; l < 2; l++) begin
              op_a_sel[l] = A_ZERO;
              op_a_neg[l] = 1'b1;
              op_b_sel[l] = B_ONE;
            end
          end
          for (int l = 0; l < 2; l++) begin
            op_c_sel[l] = step_kind == K_GRAM_A && gram_first ? C_POS_ZERO : C_ACC;
          end
          if (step_kind == K_GRAM_B && 4'(step_f) == feeds_gram - 4'd1) begin
            op_res.push = 1'b1;
          end
        end

        K_FACT_ROW: begin
          if (4'(slot6) < feeds_own) begin
            op_h_read = 1'b1;
            op_h_bank = h_bank(3'(slot6), ctx_k);
            op_h_addr = h_addr(3'(slot6), ctx_k);
            op_row_load = 1'b1;
            op_row_index = 3'(slot6);
          end
        end

        K_FACT_A, K_FACT_B: begin
          op_valid[0] = 1'b1;
          op_valid[1] = 1'b1;
          op_s_scale = 1'b1;
          op_s_entry = ctx_entry;
          op_p_read = 1'b1;
          op_c_index = 4'(slot6);
          if (fact_is_col) begin
            op_p_index = {1'b1, fact_col};
          end else begin
            op_p_index = {1'b0, fact_feed};
          end
          if (step_kind == K_FACT_A) begin
            op_res.acc_write = 2'b11;
            op_res.acc_index = 4'(slot6);
            if (fact_is_col) begin
              op_g_read[0] = 1'b1;
              op_g_bank[0] = ctx_i[1:0];
              op_g_addr[0] = g_addr(fact_col, ctx_i);
              op_w_source = W_G;
              op_a_sel[0] = A_S_RE;
              op_a_neg[0] = 1'b1;
              op_b_sel[0] = B_P_RE;
              op_c_sel[0] = C_W_RE;
              op_a_sel[1] = A_S_IM;
              op_a_neg[1] = 1'b1;
              op_b_sel[1] = B_P_RE;
              op_c_sel[1] = C_W_IM;
            end else begin
              op_h_read = 1'b1;
              op_h_bank = h_bank(fact_feed, ctx_i);
              op_h_addr = h_addr(fact_feed, ctx_i);
              op_w_source = W_H;
              op_a_sel[0] = A_S_RE;
              op_a_neg[0] = 1'b1;
              op_b_sel[0] = B_P_RE;
              op_c_sel[0] = C_W_RE;
              op_a_sel[1] = A_S_RE;
              op_a_neg[1] = 1'b1;
              op_b_sel[1] = B_P_IM;
              op_c_sel[1] = C_W_IM;
            end
          end else begin
            op_c_sel[0] = C_ACC;
            op_c_sel[1] = C_ACC;
            if (fact_is_col) begin
              op_a_sel[0] = A_S_IM;
              op_a_neg[0] = 1'b1;
              op_b_sel[0] = B_P_IM;
              op_a_sel[1] = A_S_RE;
              op_b_sel[1] = B_P_IM;
              op_res.mem_g = 1'b1;
              op_res.mem_bank = ctx_i[1:0];
              op_res.mem_addr = g_addr(fact_col, ctx_i);
              op_res.pivot = {fact_col, tile_index} == ctx_k + 6'd1 && ctx_i == ctx_k + 6'd1;
            end else begin
              op_a_sel[0] = A_S_IM;
              op_b_sel[0] = B_P_IM;
              op_a_sel[1] = A_S_IM;
              op_a_neg[1] = 1'b1;
              op_b_sel[1] = B_P_RE;
              op_res.mem_h = 1'b1;
              op_res.mem_bank = h_bank(fact_feed, ctx_i);
              op_res.mem_addr = h_addr(fact_feed, ctx_i);
            end
          end
        end

        K_BACK_LEAD: begin
          op_valid[0] = 1'b1;
          op_valid[1] = 1'b1;
          op_h_read = 1'b1;
          op_h_bank = h_bank(3'(slot6), ctx_k);
          op_h_addr = h_addr(3'(slot6), ctx_k);
          op_s_entry = ctx_entry;
          op_value_source = 2'd1;
          op_a_sel[0] = A_W_RE;
          op_a_sel[1] = A_W_IM;
          op_b_sel[0] = B_VALUE;
          op_b_sel[1] = B_VALUE;
          op_c_sel[0] = C_NEG_ZERO;
          op_c_sel[1] = C_NEG_ZERO;
          if (ctx_last) begin
            op_res.mem_h = 1'b1;
            op_res.mem_bank = h_bank(3'(slot6), ctx_k);
            op_res.mem_addr = h_addr(3'(slot6), ctx_k);
          end else begin
            op_res.acc_write = 2'b11;
            op_res.acc_index = 4'(slot6);
          end
        end

        K_BACK_A, K_BACK_B: begin
          op_valid[0] = 1'b1;
          op_valid[1] = 1'b1;
          op_h_read = 1'b1;
          op_h_bank = h_bank(3'(slot6), ctx_i);
          op_h_addr = h_addr(3'(slot6), ctx_i);
          op_s_scale = 1'b0;
          op_s_entry = ctx_entry;
          op_c_index = 4'(slot6);
          op_c_sel[0] = C_ACC;
          op_c_sel[1] = C_ACC;
          if (step_kind == K_BACK_A) begin
            op_a_sel[0] = A_S_RE;
            op_a_neg[0] = 1'b1;
            op_b_sel[0] = B_W_RE;
            op_a_sel[1] = A_S_RE;
            op_a_neg[1] = 1'b1;
            op_b_sel[1] = B_W_IM;
            op_res.acc_write = 2'b11;
            op_res.acc_index = 4'(slot6);
          end else begin
            op_a_sel[0] = A_S_IM;
            op_a_neg[0] = 1'b1;
            op_b_sel[0] = B_W_IM;
            op_a_sel[1] = A_S_IM;
            op_b_sel[1] = B_W_RE;
            if (ctx_last) begin
              op_res.mem_h = 1'b1;
              op_res.mem_bank = h_bank(3'(slot6), ctx_k);
              op_res.mem_addr = h_addr(3'(slot6), ctx_k);
            end else begin
              op_res.acc_write = 2'b11;
              op_res.acc_index = 4'(slot6);
            end
          end
        end

        K_POWER_A, K_POWER_B: begin
          op_valid[0] = 1'b1;
          op_valid[1] = feeds_own != 4'd0;
          op_c_index = 4'(slot6);
          op_res.acc_index = 4'(slot6);
          if (feeds_own != 4'd0) begin
            op_h_read = 1'b1;
            op_h_bank = h_bank(step_f, power_beam);
            op_h_addr = h_addr(step_f, power_beam);
            for (int l = 0; l < 2; l++) begin
              op_a_sel[l] = step_kind == K_POWER_A ? A_W_RE : A_W_IM;
              op_b_sel[l] = step_kind == K_POWER_A ? B_W_RE : B_W_IM;
            end
          end else begin
            op_a_sel[0] = A_ZERO;
            op_a_neg[0] = 1'b1;
            op_b_sel[0] = B_ONE;
          end
          if (step_kind == K_POWER_A) begin
            op_c_sel[0] = step_f == 3'd0 ? C_POS_ZERO : C_ACC;
            op_c_sel[1] = C_NEG_ZERO;
            op_res.acc_write = 2'b11;
          end else begin
            op_c_sel[0] = C_ACC;
            op_c_sel[1] = C_ACC;
            op_res.acc_write = 2'b01;
            op_res.pack_m = feeds_own != 4'd0;
            op_res.pack_b = 4'(step_f) == power_feeds - 4'd1;
            op_res.pack_last = step_slot == step_count_n - 7'd1;
            op_res.beam_odd = power_beam[0];
            op_res.mem_bank = step_f[1:0];
            op_res.mem_addr = {1'b0, step_f[2], power_beam[5:1]};
            op_res.aux_bank = power_beam[1] ? 2'd0 : 2'd2;
            op_res.aux_addr = {3'b100, power_beam[5:2]};
          end
        end

        K_EVAL_SUM: begin
          if (step_slot < 7'(eval_slots)) begin
            if (step_k < size_k) begin
              for (int l = 0; l < 2; l++) begin
                op_valid[l] = 4'(eval_feed[l]) < feeds_own;
                op_a_sel[l] = A_VALUE;
                op_b_sel[l] = step_k[0] ? B_W_RE : B_W_IM;
                op_c_sel[l] = C_NEG_ZERO;
                op_g_read[l] = op_valid[l];
                op_g_bank[l] = eval_feed[l][1:0];
                op_g_addr[l] = {1'b0, eval_feed[l][2], step_k[5:1]};
              end
              op_w_source = W_SPLIT;
              op_g_read[2] = 1'b1;
              op_g_bank[2] = eval_j[0] ? 2'd1 : 2'd3;
              op_g_addr[2] = {2'b11, step_k[5:1]};
              op_value_source = 2'd2;
              op_value_high = step_k[0];
              // Shares of odd and even beams alternate between two
              // accumulator groups, so the sum of the next step never
              // reads one that has been overwritten
              op_res.acc_write = {op_valid[1], op_valid[0]};
              op_res.acc_index = {step_k[0] ? 2'b10 : 2'b01, eval_j[1:0]};
              op_res.max_update = 1'b1;
            end
          end else if (step_k != 7'd0) begin
            for (int l = 0; l < 2; l++) begin
              op_valid[l] = 4'(eval_feed[l]) < feeds_own;
              op_a_sel[l] = step_k == 7'd1 ? A_ZERO : A_ACC;
              op_b_sel[l] = B_ONE;
              op_c_sel[l] = C_ACC;
            end
            op_a_index = {2'b00, eval_j[1:0]};
            op_c_index = {step_k[0] ? 2'b01 : 2'b10, eval_j[1:0]};
            op_res.acc_write = {op_valid[1], op_valid[0]};
            op_res.acc_index = {2'b00, eval_j[1:0]};
          end
        end

        K_EVAL_QUARTER: begin
          for (int l = 0; l < 2; l++) begin
            op_valid[l] = 4'(eval_feed[l]) < feeds_own;
            op_a_sel[l] = A_MAX;
            op_b_sel[l] = B_QUARTER;
            op_c_sel[l] = C_NEG_ZERO;
          end
          op_a_index = {2'b00, eval_j[1:0]};
          op_res.acc_write = {op_valid[1], op_valid[0]};
          op_res.acc_index = {2'b01, eval_j[1:0]};
          op_res.feed_sample = 1'b1;
        end

        K_EVAL_LOAD: begin
          for (int l = 0; l < 2; l++) begin
            op_valid[l] = 4'(eval_feed[l]) < feeds_own;
            op_a_sel[l] = A_VALUE;
            op_b_sel[l] = step_k[0] ? B_W_RE : B_W_IM;
            op_c_sel[l] = C_NEG_ZERO;
            op_g_read[l] = op_valid[l];
            op_g_bank[l] = eval_feed[l][1:0];
            op_g_addr[l] = {1'b0, eval_feed[l][2], step_k[5:1]};
          end
          op_w_source = W_SPLIT;
          op_g_read[2] = 1'b1;
          op_g_bank[2] = eval_j[0] ? 2'd1 : 2'd3;
          op_g_addr[2] = {2'b11, step_k[5:1]};
          op_value_source = 2'd2;
          op_value_high = step_k[0];
          op_res.acc_index = {2'b00, eval_j[1:0]};
          op_res.load_check = 1'b1;
          // The beam's last operation also closes its largest load
          if (step_slot == step_count_n - 7'd1) begin
            op_res.beam_end = 1'b1;
            op_res.beam_odd = step_k[0];
            op_res.beam_final = step_k + 7'd1 == size_k;
            op_res.mem_bank = step_k[1] ? 2'd0 : 2'd2;
            op_res.mem_addr = {3'b100, step_k[5:2]};
          end
        end

        K_SCALE: begin
          op_valid[0] = 1'b1;
          op_valid[1] = 1'b1;
          op_h_read = 1'b1;
          op_h_bank = h_bank(step_f, slot6);
          op_h_addr = h_addr(step_f, slot6);
          op_g_read[2] = 1'b1;
          op_g_bank[2] = 2'd3;
          op_g_addr[2] = {2'b11, slot6[5:1]};
          op_value_source = 2'd2;
          op_value_high = slot6[0];
          op_a_sel[0] = A_W_RE;
          op_a_sel[1] = A_W_IM;
          op_b_sel[0] = B_VALUE;
          op_b_sel[1] = B_VALUE;
          op_c_sel[0] = C_NEG_ZERO;
          op_c_sel[1] = C_NEG_ZERO;
          op_res.mem_h = 1'b1;
          op_res.mem_bank = h_bank(step_f, slot6);
          op_res.mem_addr = h_addr(step_f, slot6);
          op_res.negate_im = 1'b1;
        end

        default: begin
        end
      endcase
      op_res.lanes = {op_valid[1], op_valid[0]};
    end
  end

  // Issue pipeline: read stage (1) and operand stage (2)

  logic        d1_valid [2];
  logic [3:0]  d1_a_sel [2];
  logic [2:0]  d1_b_sel [2];
  logic [2:0]  d1_c_sel [2];
  logic        d1_a_neg [2];
  logic [3:0]  d1_a_index;
  logic [3:0]  d1_c_index;
  logic [1:0]  d1_w_source;
  logic        d1_s_scale;
  logic        d1_s_entry;
  logic [1:0]  d1_value_source;
  logic        d1_value_high;
  logic        d1_p_read;
  logic [3:0]  d1_p_index;
  logic        d1_row_load;
  logic [2:0]  d1_row_index;
  logic        d1_h_read;
  logic [1:0]  d1_h_bank;
  logic [6:0]  d1_h_addr;
  logic [2:0]  d1_g_read;
  logic [1:0]  d1_g_bank [3];
  logic [6:0]  d1_g_addr [3];

  logic        d2_valid [2];
  logic [3:0]  d2_a_sel [2];
  logic [2:0]  d2_b_sel [2];
  logic [2:0]  d2_c_sel [2];
  logic        d2_a_neg [2];
  logic [3:0]  d2_a_index;
  logic [3:0]  d2_c_index;
  logic [1:0]  d2_w_source;
  logic        d2_s_scale;
  logic        d2_s_entry;
  logic [1:0]  d2_value_source;
  logic        d2_value_high;
  logic        d2_row_load;
  logic [2:0]  d2_row_index;
  logic [63:0] d2_p_word;
  logic [63:0] d2_s_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid[0] <= 1'b0;
      d1_valid[1] <= 1'b0;
      d1_h_read <= 1'b0;
      d1_g_read <= '0;
      d1_row_load <= 1'b0;
      d2_valid[0] <= 1'b0;
      d2_valid[1] <= 1'b0;
      d2_row_load <= 1'b0;
    end else begin
      d1_valid <= op_valid;
      d1_h_read <= op_h_read;
      d1_g_read <= op_g_read;
      d1_row_load <= op_row_load;
      d2_valid <= d1_valid;
      d2_row_load <= d1_row_load;
    end
  end

  always_ff @(posedge clk) begin
    d1_a_sel <= op_a_sel;
    d1_b_sel <= op_b_sel;
    d1_c_sel <= op_c_sel;
    d1_a_neg <= op_a_neg;
    d1_a_index <= op_a_index;
    d1_c_index <= op_c_index;
    d1_w_source <= op_w_source;
    d1_s_scale <= op_s_scale;
    d1_s_entry <= op_s_entry;
    d1_value_source <= op_value_source;
    d1_value_high <= op_value_high;
    d1_p_read <= op_p_read;
    d1_p_index <= op_p_index;
    d1_row_index <= op_row_index;
    d1_h_bank <= op_h_bank;
    d1_h_addr <= op_h_addr;
    d1_g_bank <= op_g_bank;
    d1_g_addr <= op_g_addr;

    d2_a_sel <= d1_a_sel;
    d2_b_sel <= d1_b_sel;
    d2_c_sel <= d1_c_sel;
    d2_a_neg <= d1_a_neg;
    d2_a_index <= d1_a_index;
    d2_c_index <= d1_c_index;
    d2_w_source <= d1_w_source;
    d2_s_scale <= d1_s_scale;
    d2_s_entry <= d1_s_entry;
    d2_value_source <= d1_value_source;
    d2_value_high <= d1_value_high;
    d2_row_index <= d1_row_index;
    if (d1_p_read) begin
      d2_p_word <= d1_p_index[3] ? col_word[d1_p_index[2:0]] : row_word[d1_p_index[2:0]];
    end
    // The word is taken a cycle ahead, because its queue entry can be
    // refilled right after its job finishes
    d2_s_data <= job_data[d1_s_entry];
  end

  // Pivot row loads land with the read data
  assign row_load = d2_row_load;
  assign row_index = d2_row_index;
  assign row_data = h_rdata;

  assign h_read = d1_h_read;
  assign h_read_bank = d1_h_bank;
  assign h_read_addr = d1_h_addr;
  assign g_read = d1_g_read;
  assign g_read_bank = d1_g_bank;
  assign g_read_addr = d1_g_addr;

  // Lane operands

  logic [63:0] w_main;
  logic [31:0] value_word;

  assign w_main = d2_w_source == W_G ? g_rdata[0] : h_rdata;
  assign lane_w_word[0] = d2_w_source == W_SPLIT ? g_rdata[0] : w_main;
  assign lane_w_word[1] = d2_w_source == W_SPLIT ? g_rdata[1] : w_main;
  assign lane_p_word = d2_p_word;
  assign lane_s_word = d2_s_scale ? job_scale[d2_s_entry] : d2_s_data;

  always_comb begin
    case (d2_value_source)
      2'd0:    value_word = inverse;
      2'd1:    value_word = d2_s_data[31:0];
      default: value_word = d2_value_high ? g_rdata[2][63:32] : g_rdata[2][31:0];
    endcase
  end

  assign lane_s_value = value_word;
  assign lane_valid = {d2_valid[1], d2_valid[0]};
  assign lane_a_sel = d2_a_sel;
  assign lane_b_sel = d2_b_sel;
  assign lane_c_sel = d2_c_sel;
  assign lane_a_neg = {d2_a_neg[1], d2_a_neg[0]};
  assign lane_a_index = d2_a_index;
  assign lane_c_index = d2_c_index;

  // Result pipeline, down to the lane results

  result_t res_pipe [RESULT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < RESULT; s++) begin
        res_pipe[s] <= '0;
      end
    end else begin
      res_pipe[0] <= op_res;
      for (int s = 1; s < RESULT; s++) begin
        res_pipe[s] <= res_pipe[s - 1];
      end
    end
  end

  result_t res;

  assign res = res_pipe[RESULT - 1];

  logic pipe_busy;

  always_comb begin
    pipe_busy = 1'b0;
    for (int s = 0; s < RESULT; s++) begin
      pipe_busy |= res_pipe[s].live;
    end
  end

  assign result_l_write = res.l_write;
  assign result_l_entry = res.l_entry;

  assign lane_acc_write = res.acc_write;
  assign lane_acc_index = res.acc_index;
  assign lane_max_clear = start && phase_eval;
  assign lane_max_update = res.max_update ? res.lanes : 2'b00;
  assign lane_load_check = res.load_check ? res.lanes : 2'b00;
  // The lanes evaluate a result a cycle after it lands
  logic       eval_beam_end;
  logic       eval_sample;
  logic [1:0] eval_lanes;
  logic       eval_odd;
  logic       eval_final;
  logic [1:0] eval_bank;
  logic [6:0] eval_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_beam_end <= 1'b0;
      eval_sample <= 1'b0;
    end else begin
      eval_beam_end <= res.beam_end;
      eval_sample <= res.feed_sample;
    end
    eval_lanes <= res.lanes;
    eval_odd <= res.beam_odd;
    eval_final <= res.beam_final;
    eval_bank <= res.mem_bank;
    eval_addr <= res.mem_addr;
  end

  assign lane_beam_clear = (start && phase_eval) || eval_beam_end;

  // Memory writes from results

  logic [31:0] pack_m_low;
  logic [31:0] pack_b_low;

  always_ff @(posedge clk) begin
    if (res.pack_m && !res.beam_odd) begin
      pack_m_low <= lane_result[1];
    end
    if (res.pack_b && !res.beam_odd) begin
      pack_b_low <= lane_result[0];
    end
  end

  // A beam's largest load is taken from both lanes at its last result, and
  // their maximum goes to memory a cycle later, out of the compares' path

  logic        beam_done;
  logic        beam_done_odd;
  logic        beam_done_final;
  logic [1:0]  beam_done_bank;
  logic [6:0]  beam_done_addr;
  logic [31:0] beam_lane [2];
  logic [31:0] beam_low;
  logic [31:0] beam_max;
  logic        beam_greater;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_done <= 1'b0;
    end else begin
      beam_done <= eval_beam_end;
    end
    if (eval_beam_end) begin
      beam_done_odd <= eval_odd;
      beam_done_final <= eval_final;
      beam_done_bank <= eval_bank;
      beam_done_addr <= eval_addr;
      beam_lane[0] <= lane_beam_value[0];
      beam_lane[1] <= lane_beam_value[1];
    end
    if (beam_done && !beam_done_odd) begin
      beam_low <= beam_max;
    end
  end

  fp_compare u_beam (
    .a         (beam_lane[1]),
    .b         (beam_lane[0]),
    .greater   (beam_greater),
    .equal     (),
    .less      (),
    .unordered ()
  );

  assign beam_max = beam_greater ? beam_lane[1] : beam_lane[0];

  always_comb begin
    h_write = res.mem_h;
    h_write_bank = res.mem_bank;
    h_write_addr = res.mem_addr;
    h_wdata = {lane_result[0], lane_result[1] ^ {res.negate_im, 31'd0}};

    g_write = '0;
    for (int p = 0; p < 2; p++) begin
      g_write_bank[p] = '0;
      g_write_addr[p] = '0;
      g_wdata[p] = '0;
    end

    g_write_bank[0] = res.mem_bank;
    g_write_addr[0] = res.mem_addr;
    if (res.mem_g) begin
      g_write[0] = 1'b1;
      g_wdata[0] = {lane_result[0], lane_result[1]};
    end else if (res.pack_m && (res.beam_odd || res.pack_last)) begin
      g_write[0] = 1'b1;
      g_wdata[0] = res.beam_odd ? {lane_result[1], pack_m_low} : {32'd0, lane_result[1]};
    end else if (beam_done && (beam_done_odd || beam_done_final)) begin
      g_write[0] = 1'b1;
      g_write_bank[0] = beam_done_bank;
      g_write_addr[0] = beam_done_addr;
      g_wdata[0] = beam_done_odd ? {beam_max, beam_low} : {32'd0, beam_max};
    end

    g_write_bank[1] = res.aux_bank;
    g_write_addr[1] = res.aux_addr;
    if (res.l_write && res.l_store) begin
      g_write[1] = 1'b1;
      g_wdata[1] = {lane_result[0], lane_result[1]};
    end else if (res.pack_b && (res.beam_odd || res.pack_last)) begin
      g_write[1] = 1'b1;
      g_wdata[1] = res.beam_odd ? {lane_result[0], pack_b_low} : {32'd0, lane_result[0]};
    end
  end

  // Gram partials to the ring

  assign push_valid = res.push;
  assign push_data = {lane_result[0], lane_result[1]};

  // Pivot of the next column

  assign pivot_valid = res.pivot;
  assign pivot_value = lane_result[0];

  // Feed summary: any feed over, and the largest feed value

  logic [31:0] sample_value [2];
  logic        sample_greater [2];

  assign sample_value[0] = lane_feed_value[0];
  assign sample_value[1] = lane_feed_value[1];

  logic [31:0] first_max;

  fp_compare u_sample0 (
    .a         (sample_value[0]),
    .b         (eval_max),
    .greater   (sample_greater[0]),
    .equal     (),
    .less      (),
    .unordered ()
  );

  assign first_max = eval_lanes[0] && sample_greater[0] ? sample_value[0] : eval_max;

  fp_compare u_sample1 (
    .a         (sample_value[1]),
    .b         (first_max),
    .greater   (sample_greater[1]),
    .equal     (),
    .less      (),
    .unordered ()
  );

  always_ff @(posedge clk) begin
    if (start && phase_eval) begin
      eval_over <= 1'b0;
      eval_max <= 32'd0;
    end else if (eval_sample) begin
      eval_over <= eval_over || (eval_lanes[0] && lane_feed_over[0]) || (eval_lanes[1] && lane_feed_over[1]);
      eval_max <= eval_lanes[1] && sample_greater[1] ? sample_value[1] : first_max;
    end
  end

  // Completion

  assign engine_idle = !step_active && !pipe_busy && !job_valid[0] && !job_valid[1];

  logic work_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_busy <= 1'b0;
    end else if (start) begin
      work_busy <= phase_gram || phase_power || phase_eval || phase_scale;
    end else if (work_done) begin
      work_busy <= 1'b0;
    end
  end

  assign work_done = work_busy && loop_end && !step_active && !pipe_busy && !eval_beam_end && !eval_sample && !beam_done;

  // Checks

`ifndef SYNTHESIS
  // Checks start after eight cycles of reset. From a random start state the
  // reset reaches this block a few cycles late, and the state before it
  // means nothing.
  logic [3:0] reset_cycles = '0;
  logic       checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!(job_push && job_valid[0] && job_valid[1]))
        else $error("ring overrun: word arrived with a word still waiting for the lanes");
    end
  end
`endif

endmodule
