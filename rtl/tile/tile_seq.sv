// Phase control of the tile
// A command from the sequencer starts one phase, and the tile counts it
// complete on st_data once its lanes, ring node, memories and port beats are
// done. The module also runs the copy and unload streams, tracks the column
// of every ring word in FACT and BACK, paces the words of the tile's own
// columns, and handles the pivot of each own column.
module tile_seq (
  input  logic         clk,
  input  logic         rst_n,

  // Command port
  input  logic         cm_valid,
  input  logic [31:0]  cm_data,
  output logic [7:0]   st_data,

  // Configuration
  output logic [2:0]   tile_index,
  output logic [6:0]   size_k,
  output logic [31:0]  alpha,
  output logic [31:0]  p_feed,
  output logic [3:0]   feeds_own,
  output logic [3:0]   feeds_gram,
  output logic [3:0]   cols_own,

  // Phases
  output logic         phase_gram,
  output logic         phase_fact,
  output logic         phase_back,
  output logic         phase_power,
  output logic         phase_eval,
  output logic         phase_scale,
  output logic         work_start,
  input  logic         work_done,
  output logic         lanes_finished,
  input  logic         gram_done,
  input  logic         engine_idle,
  input  logic         column_done,
  input  logic         overrun,
  input  logic         mem_idle,

  // Pivot path
  input  logic         pivot_request,
  input  logic [31:0]  pivot_request_value,
  input  logic         pv_valid,
  input  logic [63:0]  pv_data,
  output logic         dg_valid,
  output logic [31:0]  dg_data,

  // Ring
  input  logic [71:0]  ring_word,
  input  logic [71:0]  ring_out,
  input  logic         injected,
  output logic         forward,
  output logic         inject,
  output logic         inject_read,
  output logic [7:0]   inject_side,
  output logic [1:0]   inject_bank,
  output logic [6:0]   inject_addr,
  output logic [63:0]  inject_word,

  // Jobs for the lanes
  output logic         job_push,
  output logic         job_lead,
  output logic         job_last,
  output logic         job_owner,
  output logic [5:0]   job_row,
  output logic [5:0]   job_col,
  output logic [63:0]  job_word,

  // Copy
  output logic         stage_read,
  output logic [7:0]   stage_read_addr,
  input  logic [127:0] stage_rdata,
  output logic         copy_done,

  // Memory ports owned by the sequencer
  output logic         seq_h_active,
  output logic [1:0]   seq_h_read,
  output logic [1:0]   seq_h_read_bank [2],
  output logic [6:0]   seq_h_read_addr [2],
  input  logic [63:0]  h_rdata [2],
  output logic [1:0]   seq_h_write,
  output logic [1:0]   seq_h_write_bank [2],
  output logic [6:0]   seq_h_write_addr [2],
  output logic [63:0]  seq_h_wdata [2],
  output logic [1:0]   seq_g_read,
  output logic [1:0]   seq_g_read_bank [2],
  output logic [6:0]   seq_g_read_addr [2],
  input  logic [63:0]  g_rdata [2],
  output logic [1:0]   seq_g_write,
  output logic [1:0]   seq_g_write_bank [2],
  output logic [6:0]   seq_g_write_addr [2],
  output logic [63:0]  seq_g_wdata [2],

  // Unload path
  input  logic         credit_ready,
  output logic         credit_take,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  input  logic         unload_idle,

  // Feed evaluation summary
  input  logic         eval_over,
  input  logic [31:0]  eval_max
);

  import rzfp_pkg::*;
  import tile_pkg::*;

  // Lane recurrence in issue slots, as in cmac_sched. With one lane an
  // issue slot takes two cycles.
  localparam int RECUR = LANES == 2 ? 6 : 4;
  localparam int SLOT = 3 - LANES;

  // Shortest gap from a lead to the first word in FACT
  localparam int LEAD_GAP = 9;

  // Command register

  logic        cm_q_valid;
  logic [31:0] cm_q_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_q_valid <= 1'b0;
      cm_q_data <= '0;
    end else begin
      cm_q_valid <= cm_valid;
      cm_q_data <= cm_data;
    end
  end

  // Configuration

  logic [6:0] size_n;
  logic [1:0] config_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_index <= '0;
      size_k <= 7'd1;
      size_n <= 7'd1;
      alpha <= '0;
      p_feed <= '0;
      config_words <= '0;
    end else if (cm_q_valid) begin
      if (config_words != 2'd0) begin
        if (config_words == 2'd2) begin
          alpha <= cm_q_data;
        end else begin
          p_feed <= cm_q_data;
        end
        config_words <= config_words - 2'd1;
      end else if (cm_q_data[31:28] == CMD_CONFIG) begin
        tile_index <= cm_q_data[26:24];
        size_k <= cm_q_data[22:16];
        size_n <= cm_q_data[14:8];
        config_words <= 2'd2;
      end
    end
  end

  // Sizes that follow from the configuration, registered once it is in

  logic [3:0] feeds_max;
  logic [6:0] half_k;
  logic [6:0] quarter_k;
  logic [5:0] own_last;

  always_ff @(posedge clk) begin
    feeds_own <= size_n > {4'd0, tile_index} ? 4'(((size_n - 7'd1 - {4'd0, tile_index}) >> 3) + 7'd1) : 4'd0;
    cols_own <= size_k > {4'd0, tile_index} ? 4'(((size_k - 7'd1 - {4'd0, tile_index}) >> 3) + 7'd1) : 4'd0;
    feeds_max <= 4'((size_n + 7'd7) >> 3);
    feeds_gram <= size_n > 7'd8 ? 4'((size_n + 7'd7) >> 3) : 4'd2;
    half_k <= (size_k + 7'd1) >> 1;
    quarter_k <= (size_k + 7'd3) >> 2;
    own_last <= 6'({cols_own - 4'd1, tile_index});
  end

  // Command decode and status

  logic [3:0] opcode;
  logic       busy;
  logic [1:0] completed;
  logic       overrun_seen;
  logic       command;
  logic       finish;

  assign command = cm_q_valid && config_words == 2'd0 && cm_q_data[31:28] != CMD_CONFIG;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opcode <= '0;
      busy <= 1'b0;
      completed <= '0;
      overrun_seen <= 1'b0;
    end else begin
      if (cm_q_valid && config_words == 2'd0 && cm_q_data[31:28] == CMD_CONFIG) begin
        opcode <= CMD_CONFIG;
        busy <= 1'b1;
        overrun_seen <= 1'b0;
      end else if (cm_q_valid && config_words == 2'd1) begin
        busy <= 1'b0;
        completed <= completed + 2'd1;
      end else if (command) begin
        opcode <= cm_q_data[31:28];
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
        completed <= completed + 2'd1;
      end
      if (overrun) begin
        overrun_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_data <= '0;
    end else begin
      st_data <= {opcode, overrun_seen, busy, completed};
    end
  end

  logic phase_copy;
  logic phase_unload;

  assign phase_copy = busy && opcode == CMD_COPY;
  assign phase_gram = busy && opcode == CMD_GRAM;
  assign phase_fact = busy && opcode == CMD_FACT;
  assign phase_back = busy && opcode == CMD_BACK;
  assign phase_power = busy && opcode == CMD_POWER;
  assign phase_eval = busy && opcode == CMD_EVAL;
  assign phase_scale = busy && opcode == CMD_SCALE;
  assign phase_unload = busy && opcode == CMD_UNLOAD;

  // Phase start and the normalization values that precede the lane work

  logic       started;
  logic [6:0] values_left;
  logic [5:0] value_index;
  logic       lanes_started;

  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      started <= 1'b0;
      lanes_started <= 1'b0;
      lanes_finished <= 1'b0;
      values_left <= command && (cm_q_data[31:28] == CMD_EVAL || cm_q_data[31:28] == CMD_SCALE) ? half_k : 7'd0;
      value_index <= '0;
    end else begin
      started <= busy;
      if (pv_valid && (phase_eval || phase_scale) && values_left != 7'd0) begin
        values_left <= values_left - 7'd1;
        value_index <= value_index + 6'd1;
      end
      if (work_start) begin
        lanes_started <= 1'b1;
      end
      if (work_done) begin
        lanes_finished <= 1'b1;
      end
    end
  end

  assign work_start = busy && started && !lanes_started && values_left == 7'd0 && mem_idle
                      && (phase_gram || phase_fact || phase_back || phase_power || phase_eval || phase_scale);

  // Copy stream: staging words to the H bank, two rows a cycle

  logic [2:0] copy_f;
  logic [4:0] copy_m;
  logic       copy_run;
  logic       copy_read;
  logic [2:0] copy_read_f;
  logic [4:0] copy_read_m;
  logic [7:0] copy_addr;
  logic       copy_issued;

  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      copy_f <= '0;
      copy_m <= '0;
      copy_addr <= '0;
      copy_run <= command && cm_q_data[31:28] == CMD_COPY && feeds_own != 4'd0;
      copy_issued <= command && cm_q_data[31:28] == CMD_COPY && feeds_own == 4'd0;
    end else if (copy_run) begin
      copy_addr <= copy_addr + 8'd1;
      if (7'(copy_m) + 7'd1 < half_k) begin
        copy_m <= copy_m + 5'd1;
      end else begin
        copy_m <= '0;
        if (4'(copy_f) + 4'd1 < feeds_own) begin
          copy_f <= copy_f + 3'd1;
        end else begin
          copy_run <= 1'b0;
          copy_issued <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_read <= 1'b0;
    end else begin
      copy_read <= copy_run;
    end
    copy_read_f <= copy_f;
    copy_read_m <= copy_m;
  end

  assign stage_read = copy_run;
  assign stage_read_addr = copy_addr;

  logic copy_complete;

  assign copy_complete = phase_copy && copy_issued && !copy_read && mem_idle && started;
  assign copy_done = copy_complete;

  // Unload streams: W words, beam powers and feed evaluations

  logic [6:0] beat_index;
  logic [6:0] beat_total;
  logic       beat_last;
  logic [2:0] beat_f;
  logic [4:0] beat_m;
  logic       beat_run;
  logic       beat_issue;
  logic       beat_read;
  logic [1:0] beat_kind;
  logic       beat_zero_high;
  logic [6:0] beat_value_base;
  logic       beats_done;

  localparam logic [1:0] BEAT_W = 2'd0;
  localparam logic [1:0] BEAT_SUMS = 2'd1;
  localparam logic [1:0] BEAT_SUMMARY = 2'd2;

  // W beats run feed by feed, ceil(K/2) a feed; sums take ceil(K/4) beats,
  // after the summary beat in EVAL
  assign beat_total = phase_eval ? quarter_k + 7'd1 : quarter_k;
  assign beat_last = phase_unload ? 4'(beat_f) + 4'd1 == feeds_own && 7'(beat_m) + 7'd1 == half_k
                                  : beat_index + 7'd1 == beat_total;

  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      beat_run <= 1'b0;
      beat_index <= '0;
      beat_f <= '0;
      beat_m <= '0;
      beats_done <= 1'b0;
    end else if (!beat_run && !beats_done) begin
      if ((phase_unload && started) || ((phase_power || phase_eval) && lanes_finished && mem_idle)) begin
        beat_run <= !(phase_unload && feeds_own == 4'd0);
        beats_done <= phase_unload && feeds_own == 4'd0;
      end
    end else if (beat_issue) begin
      beat_index <= beat_index + 7'd1;
      if (7'(beat_m) + 7'd1 < half_k) begin
        beat_m <= beat_m + 5'd1;
      end else begin
        beat_m <= '0;
        beat_f <= beat_f + 3'd1;
      end
      if (beat_last) begin
        beat_run <= 1'b0;
        beats_done <= 1'b1;
      end
    end
  end

  assign beat_issue = beat_run && credit_ready;
  assign credit_take = beat_issue;

  // Beat contents for the G-bank sums: word q of the sums region
  logic [5:0] sum_beat;

  assign sum_beat = phase_eval ? 6'(beat_index - 7'd1) : 6'(beat_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_read <= 1'b0;
    end else begin
      beat_read <= beat_issue;
    end
    if (beat_issue) begin
      if (phase_unload) begin
        beat_kind <= BEAT_W;
      end else if (phase_eval && beat_index == 7'd0) begin
        beat_kind <= BEAT_SUMMARY;
      end else begin
        beat_kind <= BEAT_SUMS;
      end
      beat_zero_high <= {1'b0, beat_m, 1'b1} >= size_k;
      beat_value_base <= {sum_beat[4:0], 2'b00};
    end
  end

  always_comb begin
    seq_h_read = '0;
    seq_h_read_bank[0] = h_bank(beat_f, {beat_m, 1'b0});
    seq_h_read_bank[1] = h_bank(beat_f, {beat_m, 1'b1});
    seq_h_read_addr[0] = h_addr(beat_f, {beat_m, 1'b0});
    seq_h_read_addr[1] = h_addr(beat_f, {beat_m, 1'b1});
    if (beat_issue && phase_unload) begin
      seq_h_read = 2'b11;
    end
  end

  // Values beyond K read as zero
  logic [127:0] sums_beat;

  always_comb begin
    sums_beat = {g_rdata[1], g_rdata[0]};
    for (int v = 0; v < 4; v++) begin
      if (beat_value_base + 7'(v) >= size_k) begin
        sums_beat[v * 32 +: 32] = 32'd0;
      end
    end
  end

  always_comb begin
    case (beat_kind)
      BEAT_W:       beat_data = {beat_zero_high ? 64'd0 : h_rdata[1], h_rdata[0]};
      BEAT_SUMMARY: beat_data = {95'd0, eval_over, eval_max};
      default:      beat_data = sums_beat;
    endcase
  end

  assign beat_valid = beat_read;

  // FACT and BACK: column of the arriving words

  logic       ring_valid;
  logic       ring_last;
  logic [1:0] ring_kind;
  logic [3:0] ring_tag;
  logic       ring_column_word;

  assign ring_valid = ring_word[71];
  assign ring_last = ring_word[70];
  assign ring_kind = ring_word[69:68];
  assign ring_tag = ring_word[67:64];
  assign ring_column_word = ring_valid && (phase_fact || phase_back)
                            && (ring_kind == RING_LEAD || ring_kind == RING_WORD);

  logic       arrive_first;
  logic [5:0] arrive_col;
  logic [5:0] arrive_row;
  logic       arrive_lead;
  logic       arrive_last;
  logic       arrive;
  logic       arrive_own;
  logic [5:0] arrive_next_col;
  logic [5:0] word_col;
  logic [5:0] word_row;
  logic [63:0] arrive_word;

  // Own injections look like arrivals taken from the output register
  assign arrive_own = injected;
  assign arrive = ring_column_word || arrive_own;
  assign arrive_lead = arrive_own ? ring_out[69:68] == RING_LEAD : ring_kind == RING_LEAD;
  assign arrive_last = arrive_own ? ring_out[70] : ring_last;
  assign arrive_word = arrive_own ? ring_out[63:0] : ring_word[63:0];
  assign arrive_next_col = arrive_first ? (phase_back ? 6'(size_k - 7'd1) : 6'd0)
                                        : (phase_back ? arrive_col - 6'd1 : arrive_col + 6'd1);
  assign word_col = arrive_lead ? arrive_next_col : arrive_col;
  assign word_row = arrive_lead ? arrive_next_col : arrive_row;

  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      arrive_first <= 1'b1;
      arrive_col <= '0;
      arrive_row <= '0;
    end else if (arrive) begin
      if (arrive_lead) begin
        arrive_first <= 1'b0;
        arrive_col <= arrive_next_col;
        arrive_row <= arrive_next_col + 6'd1;
      end else begin
        arrive_row <= arrive_row + 6'd1;
      end
    end
  end

  // The last tile of a column's trip keeps its words
  assign forward = ring_column_word && 3'(word_col[2:0] + 3'd7) != tile_index;

  assign job_push = arrive;
  assign job_lead = arrive_lead;
  assign job_last = arrive_last;
  assign job_owner = arrive_own;
  assign job_row = word_row;
  assign job_col = word_col;
  assign job_word = arrive_word;

  // Columns completed by this tile's lanes

  logic [6:0] cols_done;

  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      cols_done <= '0;
    end else if (column_done) begin
      cols_done <= cols_done + 7'd1;
    end
  end

  // Own columns: pivot and words

  logic [5:0]  own_k;
  logic        own_any;
  logic        pivot_wait;
  logic        pivot_have;
  logic [63:0] pivot_word;
  logic        first_pivot_read;
  logic        first_pivot_data;
  logic        send_run;
  logic [5:0]  send_row;
  logic [6:0]  send_gap;
  logic        lead_fire;
  logic        word_fire;
  logic        send_ready;
  logic        lead_last;
  logic        word_last;
  logic [6:0]  word_slots;
  logic [6:0]  word_gap;
  logic [6:0]  lead_gap;
  logic [6:0]  back_gap;
  logic [6:0]  next_row_diff;
  logic [6:0]  cols_done_now;
  logic [6:0]  cols_arrived;

  // Spacing of the words of a column, as seen by the busiest tile, in issue
  // slots of one cycle with two lanes and two cycles with one lane.
  // FACT word i of column k: S = ceil(N/8) + ceil((i-k)/8) complex
  // multiply-adds, spaced max(S, R) + S + 1 slots: the two steps of the
  // multiply-adds, the lane recurrence R (6 slots with two lanes, 4 with
  // one) when S is small, and one slot for the scaling of the next word. The
  // first word follows the lead by max(ceil(N/8) + 2, 9) slots, for the
  // pivot-row loads and the owner's last write-back of the previous column.
  // BACK: 2 max(ceil(N/8), R) slots a word, and 2 cycles (one lane: 1)
  // fewer after the lead.
  assign next_row_diff = 7'(send_row) - 7'(own_k);
  assign word_slots = 7'(feeds_max) + ((next_row_diff + 7'd7) >> 3);
  assign word_gap = 7'(SLOT) * ((word_slots > 7'(RECUR) ? word_slots : 7'(RECUR)) + word_slots + 7'd1);

  always_ff @(posedge clk) begin
    back_gap <= 7'(SLOT) * (feeds_max > 4'(RECUR) ? {2'b00, feeds_max, 1'b0} : 7'(2 * RECUR));
    lead_gap <= phase_fact ? 7'(SLOT) * (7'(feeds_max) + 7'd2 > 7'(LEAD_GAP) ? 7'(feeds_max) + 7'd2 : 7'(LEAD_GAP))
                           : back_gap - 7'(3 - SLOT);
  end

  // FACT: the previous column is processed here and the pivot is back.
  // BACK: the previous column's last word has arrived here, the last stop of
  // its trip, so the lead follows it at every tile.
  assign cols_done_now = cols_done + 7'(column_done);
  assign send_ready = phase_back ? cols_arrived == 7'(size_k) - 7'd1 - 7'(own_k)
                                 : cols_done_now == 7'(own_k) && pivot_have && lanes_started;

  assign lead_fire = started && own_any && (phase_fact || phase_back) && !send_run && send_ready;
  assign word_fire = send_run && send_gap == 7'd0;
  assign lead_last = 7'(own_k) + 7'd1 == size_k;
  assign word_last = 7'(send_row) + 7'd1 == size_k;

  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      cols_arrived <= '0;
    end else if (arrive && arrive_last) begin
      cols_arrived <= cols_arrived + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      own_k <= command && cm_q_data[31:28] == CMD_BACK ? own_last : 6'(tile_index);
      own_any <= cols_own != 4'd0;
      send_run <= 1'b0;
      send_row <= '0;
      send_gap <= '0;
    end else begin
      if (lead_fire) begin
        send_run <= !lead_last;
        send_row <= own_k + 6'd1;
        send_gap <= lead_gap - 7'd1;
      end else if (send_run) begin
        if (send_gap != 7'd0) begin
          send_gap <= send_gap - 7'd1;
        end else begin
          send_row <= send_row + 6'd1;
          send_gap <= (phase_fact ? word_gap : back_gap) - 7'd1;
          if (word_last) begin
            send_run <= 1'b0;
          end
        end
      end
      if ((lead_fire && lead_last) || (word_fire && word_last)) begin
        if (phase_fact) begin
          own_any <= 7'(own_k) + 7'd8 < size_k;
          own_k <= own_k + 6'd8;
        end else begin
          own_any <= own_k >= 6'd8;
          own_k <= own_k - 6'd8;
        end
      end
    end
  end

  assign inject = lead_fire || word_fire;
  assign inject_read = phase_back || word_fire;
  assign inject_bank = word_fire ? g_bank(send_row) : g_bank(own_k);
  assign inject_addr = word_fire ? g_addr(own_k[5:3], send_row) : g_addr(own_k[5:3], own_k);
  assign inject_word = pivot_word;
  assign inject_side = {1'b1,
                        word_fire ? word_last : lead_last,
                        word_fire ? RING_WORD : RING_LEAD,
                        word_fire ? send_row[3:0] : own_k[3:0]};

  // Pivot: request, reply and the diagonal store

  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      pivot_wait <= 1'b0;
      pivot_have <= 1'b0;
      first_pivot_read <= 1'b0;
      first_pivot_data <= 1'b0;
    end else begin
      first_pivot_read <= phase_fact && work_start && tile_index == 3'd0;
      first_pivot_data <= first_pivot_read;
      if (first_pivot_data || (phase_fact && pivot_request)) begin
        pivot_wait <= 1'b1;
      end
      if (phase_fact && pv_valid && pivot_wait) begin
        pivot_wait <= 1'b0;
        pivot_have <= 1'b1;
        pivot_word <= pv_data;
      end
      if (lead_fire && phase_fact) begin
        pivot_have <= 1'b0;
      end
    end
  end

  // Registered in pivot_if
  assign dg_valid = first_pivot_data || (phase_fact && pivot_request);
  assign dg_data = first_pivot_data ? g_rdata[1][63:32] : pivot_request_value;

  // Sequencer G-bank accesses: beat words, the first pivot, the diagonal
  // store, and the normalization values in two copies

  logic pivot_store;

  assign pivot_store = phase_fact && pv_valid && pivot_wait;

  always_comb begin
    seq_g_read = '0;
    seq_g_read_bank[0] = 2'd2;
    seq_g_read_bank[1] = 2'd0;
    seq_g_read_addr[0] = {3'b100, sum_beat[3:0]};
    seq_g_read_addr[1] = {3'b100, sum_beat[3:0]};
    if (beat_issue && (phase_power || phase_eval)) begin
      seq_g_read = 2'b11;
    end else if (first_pivot_read) begin
      seq_g_read[1] = 1'b1;
      seq_g_read_bank[1] = 2'd0;
      seq_g_read_addr[1] = 7'd0;
    end

    seq_g_write = '0;
    seq_g_write_bank[0] = 2'd1;
    seq_g_write_bank[1] = 2'd3;
    seq_g_write_addr[0] = {2'b11, value_index[4:0]};
    seq_g_write_addr[1] = {2'b11, value_index[4:0]};
    seq_g_wdata[0] = pv_data;
    seq_g_wdata[1] = pv_data;
    if (pv_valid && (phase_eval || phase_scale) && values_left != 7'd0) begin
      seq_g_write = 2'b11;
    end else if (pivot_store) begin
      seq_g_write[1] = 1'b1;
      seq_g_write_bank[1] = g_bank(own_k);
      seq_g_write_addr[1] = g_addr(own_k[5:3], own_k);
    end
  end


  // Copy writes into the H bank

  always_comb begin
    seq_h_write = '0;
    seq_h_write_bank[0] = h_bank(copy_read_f, {copy_read_m, 1'b0});
    seq_h_write_bank[1] = h_bank(copy_read_f, {copy_read_m, 1'b1});
    seq_h_write_addr[0] = h_addr(copy_read_f, {copy_read_m, 1'b0});
    seq_h_write_addr[1] = h_addr(copy_read_f, {copy_read_m, 1'b1});
    seq_h_wdata[0] = stage_rdata[63:0];
    seq_h_wdata[1] = stage_rdata[127:64];
    if (copy_read) begin
      seq_h_write[0] = 1'b1;
      seq_h_write[1] = {1'b0, copy_read_m, 1'b1} < size_k;
    end
  end

  assign seq_h_active = phase_copy || phase_unload;

  // Completion

  logic complete;

  always_comb begin
    complete = 1'b0;
    if (busy && started) begin
      case (opcode)
        CMD_COPY:   complete = copy_complete;
        CMD_GRAM:   complete = gram_done && mem_idle && lanes_started;
        CMD_FACT:   complete = cols_done == 7'(size_k) && engine_idle && mem_idle && !send_run && !pivot_wait;
        CMD_BACK:   complete = cols_done == 7'(size_k) && engine_idle && mem_idle && !send_run;
        CMD_POWER:  complete = beats_done && unload_idle;
        CMD_EVAL:   complete = beats_done && unload_idle;
        CMD_SCALE:  complete = lanes_finished && mem_idle;
        CMD_UNLOAD: complete = beats_done && unload_idle;
        default:    complete = 1'b1;
      endcase
    end
  end

  assign finish = complete;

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
      assert (!(ring_column_word && arrive_own))
        else $error("ring word arrived while the tile injected its own");
      assert (!(ring_column_word && (ring_kind == RING_LEAD ? ring_tag != arrive_next_col[3:0] : ring_tag != arrive_row[3:0])))
        else $error("ring word tag does not match the expected row");
      assert (!(ring_valid && !(phase_fact || phase_back || phase_gram)))
        else $error("ring word outside GRAM, FACT and BACK");
    end
  end
`endif

endmodule
