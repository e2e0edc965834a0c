// Ring receive, forward and inject, and the Gram reduction adder
// In GRAM every partial the lanes finish waits in the partial buffer until
// the running sum of its entry arrives, and the adder then forwards
// add(sum, partial) or, at the owner, writes it to the G bank. The tile that
// starts an entry adds its partial to -0, which passes it through exactly.
// Both buffers stay in production order, because every tile consumes its
// partials in that order. In FACT and BACK the node forwards column words
// and injects the owner's words.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration
  input  logic [2:0]  tile_index,
  input  logic [6:0]  size_k,
  input  logic [3:0]  cols_own,
  input  logic [31:0] alpha,

  // Ring ports
  input  logic [71:0] ri_data,
  output logic [71:0] ro_data,
  output logic [71:0] ring_word,

  // Forwarding and injection
  input  logic        forward,
  input  logic        inject,
  input  logic        inject_read,
  input  logic [7:0]  inject_side,
  input  logic [1:0]  inject_bank,
  input  logic [6:0]  inject_addr,
  input  logic [63:0] inject_word,
  output logic        injected,

  // Gram reduction
  input  logic        gram_run,
  input  logic        gram_lanes_done,
  input  logic        push_valid,
  output logic        part_push,
  output logic [1:0]  part_push_bank,
  output logic [6:0]  part_push_addr,
  output logic        gram_done,

  // G bank port
  output logic        g_read,
  output logic [1:0]  g_read_bank,
  output logic [6:0]  g_read_addr,
  input  logic [63:0] g_rdata,
  output logic        g_write,
  output logic [1:0]  g_write_bank,
  output logic [6:0]  g_write_addr,
  output logic [63:0] g_wdata
);

  import rzfp_pkg::*;
  import tile_pkg::*;

  localparam int PARTIALS = 48;
  localparam int INPUTS = 2;

  // Ring word fields
  function automatic logic [71:0] ring_pack(input logic last, input logic [1:0] kind,
                                            input logic [3:0] tag, input logic [63:0] data);
    return {1'b1, last, kind, tag, data};
  endfunction

  // Input register

  logic [71:0] ri_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ri_q <= '0;
    end else begin
      ri_q <= ri_data;
    end
  end

  assign ring_word = ri_q;

  logic       ri_valid;
  logic [1:0] ri_kind;
  logic [3:0] ri_tag;

  assign ri_valid = ri_q[71];
  assign ri_kind = ri_q[69:68];
  assign ri_tag = ri_q[67:64];

  // Partial buffer, kept in the G bank as rows 0 to 47 of Gram column 7,
  // which no Gram entry uses. The two oldest partials are fetched ahead
  // into registers for the adder.

  logic [5:0]  part_write;
  logic [5:0]  part_fetch;
  logic [6:0]  part_count;
  logic [6:0]  part_ready;
  logic [2:0]  push_age;
  logic        part_pop;
  logic        fetch_issue;
  logic        fetch_land;
  logic [1:0]  head_count;
  logic [1:0]  head_after_pop;
  logic [63:0] head_buf [2];

  function automatic logic [5:0] next_slot(input logic [5:0] slot);
    return slot == 6'(PARTIALS - 1) ? 6'd0 : slot + 6'd1;
  endfunction

  assign part_push = push_valid;
  assign part_push_bank = g_bank(part_write);
  assign part_push_addr = g_addr(3'd7, part_write);

  // A partial can be read three cycles after its push, by when its write
  // has left the queue of the G bank
  always_ff @(posedge clk) begin
    if (!rst_n || !gram_run) begin
      push_age <= '0;
    end else begin
      push_age <= {push_age[1:0], push_valid};
    end
  end

  assign fetch_issue = gram_run && part_ready != 7'd0 && 3'(head_count) + 3'(fetch_land) < 3'd2;
  assign head_after_pop = head_count - 2'(part_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || !gram_run) begin
      part_write <= '0;
      part_fetch <= '0;
      part_count <= '0;
      part_ready <= '0;
      fetch_land <= 1'b0;
      head_count <= '0;
    end else begin
      if (push_valid) begin
        part_write <= next_slot(part_write);
      end
      if (fetch_issue) begin
        part_fetch <= next_slot(part_fetch);
      end
      part_count <= part_count + 7'(push_valid) - 7'(part_pop);
      part_ready <= part_ready + 7'(push_age[2]) - 7'(fetch_issue);
      fetch_land <= fetch_issue;
      head_count <= head_after_pop + 2'(fetch_land);
    end
  end

  always_ff @(posedge clk) begin
    if (part_pop) begin
      head_buf[0] <= head_buf[1];
    end
    if (fetch_land) begin
      head_buf[head_after_pop[0]] <= g_rdata;
    end
  end

  logic [63:0] head_data;
  logic [5:0]  head_row;
  logic [5:0]  head_col;
  logic        head_starts;
  logic        head_owned;
  logic        head_valid;

  // Partials arrive column by column, rows j to K-1, so the entry of the
  // head follows from a count
  always_ff @(posedge clk) begin
    if (!rst_n || !gram_run) begin
      head_row <= '0;
      head_col <= '0;
    end else if (part_pop) begin
      if (7'(head_row) + 7'd1 == size_k) begin
        head_col <= head_col + 6'd1;
        head_row <= head_col + 6'd1;
      end else begin
        head_row <= head_row + 6'd1;
      end
    end
  end

  assign head_data = head_buf[0];
  assign head_valid = head_count != 2'd0;
  assign head_starts = 3'(head_col[2:0] + 3'd1) == tile_index;
  assign head_owned = head_col[2:0] == tile_index;

  // Ring input buffer for sums

  logic [63:0] sum_data [INPUTS];
  logic [3:0]  sum_tag [INPUTS];
  logic        sum_read;
  logic        sum_write;
  logic [1:0]  sum_count;
  logic        sum_push;
  logic        sum_pop;

  assign sum_push = gram_run && ri_valid && ri_kind == RING_SUM;

  always_ff @(posedge clk) begin
    if (sum_push) begin
      sum_data[sum_write] <= ri_q[63:0];
      sum_tag[sum_write] <= ri_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !gram_run) begin
      sum_read <= '0;
      sum_write <= '0;
      sum_count <= '0;
    end else begin
      if (sum_push) begin
        sum_write <= !sum_write;
      end
      if (sum_pop) begin
        sum_read <= !sum_read;
      end
      sum_count <= sum_count + 2'(sum_push) - 2'(sum_pop);
    end
  end

  // Adder issue: real half, then imaginary half

  logic        add_busy;
  logic        add_start;
  logic [31:0] add_a;
  logic [31:0] add_c;
  logic        add_valid;

  // Diagonal pass: alpha onto each own diagonal once the sums are in
  logic        diag_run;
  logic        diag_issue;
  logic [31:0] diag_real;

  assign add_start = gram_run && !diag_run && !add_busy && head_valid
                     && (head_starts || sum_count != 2'd0);
  assign part_pop = add_busy;
  assign sum_pop = add_busy && !head_starts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_busy <= 1'b0;
    end else begin
      add_busy <= add_start;
    end
  end

  always_comb begin
    add_valid = add_start || add_busy || diag_issue;
    if (diag_issue) begin
      add_a = diag_real;
      add_c = alpha;
    end else if (add_busy) begin
      add_a = head_starts ? FP_NEG_ZERO : sum_data[sum_read][31:0];
      add_c = head_data[31:0];
    end else begin
      add_a = head_starts ? FP_NEG_ZERO : sum_data[sum_read][63:32];
      add_c = head_data[63:32];
    end
  end

  logic [31:0] add_result;

  fma_lane #(.ADD_ONLY(1'b1)) u_adder (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (add_valid),
    .a         (add_a),
    .b         (FP_ONE),
    .c         (add_c),
    .out_valid (),
    .result    (add_result)
  );

  // Result side, five cycles after issue

  typedef struct packed {
    logic       live;
    logic       second;
    logic       owned;
    logic       diag;
    logic       last;
    logic [5:0] row;
    logic [5:0] col;
  } adder_tag_t;

  adder_tag_t add_tag;
  adder_tag_t add_pipe [5];

  always_comb begin
    add_tag = '0;
    add_tag.live = add_valid;
    add_tag.second = add_busy;
    add_tag.owned = head_owned;
    add_tag.diag = diag_issue;
    add_tag.last = head_row == 6'(size_k - 7'd1);
    add_tag.row = head_row;
    add_tag.col = head_col;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        add_pipe[s] <= '0;
      end
    end else begin
      add_pipe[0] <= add_tag;
      for (int s = 1; s < 5; s++) begin
        add_pipe[s] <= add_pipe[s - 1];
      end
    end
  end

  adder_tag_t out_tag;
  logic [31:0] out_real;

  assign out_tag = add_pipe[4];

  always_ff @(posedge clk) begin
    if (out_tag.live && !out_tag.second) begin
      out_real <= add_result;
    end
  end

  logic sum_out;
  logic sum_store;

  assign sum_out = out_tag.live && out_tag.second && !out_tag.owned;
  assign sum_store = out_tag.live && out_tag.second && out_tag.owned;

  // Diagonal pass sequencing

  logic [2:0]  diag_col;
  logic [1:0]  diag_state;
  logic [3:0]  diag_wait;
  logic [31:0] diag_imag;
  logic        diag_read;
  logic        diag_write;
  logic [5:0]  diag_row;
  logic        drained;

  localparam logic [1:0] D_READ = 2'd0;
  localparam logic [1:0] D_ISSUE = 2'd1;
  localparam logic [1:0] D_WAIT = 2'd2;
  localparam logic [1:0] D_NEXT = 2'd3;

  assign diag_row = {diag_col, tile_index};

  logic add_idle;

  always_comb begin
    add_idle = !add_busy;
    for (int s = 0; s < 5; s++) begin
      add_idle &= !add_pipe[s].live;
    end
  end

  assign drained = gram_lanes_done && part_count == 7'd0 && sum_count == 2'd0 && add_idle;

  always_ff @(posedge clk) begin
    if (!rst_n || !gram_run) begin
      diag_run <= 1'b0;
      diag_col <= '0;
      diag_state <= D_READ;
      diag_wait <= '0;
      gram_done <= 1'b0;
    end else if (!diag_run) begin
      if (drained && !gram_done) begin
        if (cols_own == 4'd0) begin
          gram_done <= 1'b1;
        end else begin
          diag_run <= 1'b1;
          diag_col <= '0;
          diag_state <= D_READ;
        end
      end
    end else begin
      case (diag_state)
        D_READ: begin
          diag_state <= D_ISSUE;
          diag_wait <= 4'd0;
        end
        D_ISSUE: begin
          if (diag_wait == 4'd0) begin
            diag_real <= g_rdata[63:32];
            diag_imag <= g_rdata[31:0];
            diag_state <= D_WAIT;
            diag_wait <= 4'd6;
          end else begin
            diag_wait <= diag_wait - 4'd1;
          end
        end
        D_WAIT: begin
          if (diag_wait == 4'd0) begin
            diag_state <= D_NEXT;
          end else begin
            diag_wait <= diag_wait - 4'd1;
          end
        end
        default: begin
          if (4'(diag_col) + 4'd1 < cols_own) begin
            diag_col <= diag_col + 3'd1;
            diag_state <= D_READ;
          end else begin
            diag_run <= 1'b0;
            gram_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign diag_read = diag_run && diag_state == D_READ;
  assign diag_issue = diag_run && diag_state == D_WAIT && diag_wait == 4'd6;
  assign diag_write = out_tag.live && out_tag.diag;

  // G bank: owner sums, diagonal pass, and the owner's words

  // A word from the G bank leaves three cycles after the request, a lead
  // held in a register on the next cycle
  logic        send_read;
  logic        send_hold;
  logic [7:0]  send_side;
  logic [7:0]  send_hold_side;
  logic [1:0]  send_bank;
  logic [6:0]  send_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_read <= 1'b0;
      send_hold <= 1'b0;
    end else begin
      send_read <= inject && inject_read;
      send_hold <= send_read;
    end
  end

  always_ff @(posedge clk) begin
    if (inject && inject_read) begin
      send_side <= inject_side;
      send_bank <= inject_bank;
      send_addr <= inject_addr;
    end
    if (send_read) begin
      send_hold_side <= send_side;
    end
  end

  always_comb begin
    g_read = 1'b0;
    g_read_bank = '0;
    g_read_addr = '0;
    if (send_read) begin
      g_read = 1'b1;
      g_read_bank = send_bank;
      g_read_addr = send_addr;
    end else if (fetch_issue) begin
      g_read = 1'b1;
      g_read_bank = g_bank(part_fetch);
      g_read_addr = g_addr(3'd7, part_fetch);
    end else if (diag_read) begin
      g_read = 1'b1;
      g_read_bank = g_bank(diag_row);
      g_read_addr = g_addr(diag_col, diag_row);
    end
  end

  always_comb begin
    g_write = 1'b0;
    g_write_bank = '0;
    g_write_addr = '0;
    g_wdata = '0;
    if (sum_store) begin
      g_write = 1'b1;
      g_write_bank = g_bank(out_tag.row);
      g_write_addr = g_addr(out_tag.col[5:3], out_tag.row);
      g_wdata = {out_real, add_result};
    end else if (diag_write) begin
      g_write = 1'b1;
      g_write_bank = g_bank(diag_row);
      g_write_addr = g_addr(diag_col, diag_row);
      g_wdata = {add_result, diag_imag};
    end
  end

  // Output register

  logic [71:0] ro_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_q <= '0;
    end else if (sum_out) begin
      ro_q <= ring_pack(out_tag.last, RING_SUM, out_tag.row[3:0], {out_real, add_result});
    end else if (inject && !inject_read) begin
      ro_q <= {inject_side, inject_word};
    end else if (send_hold) begin
      ro_q <= {send_hold_side, g_rdata};
    end else if (forward && ri_valid) begin
      ro_q <= ri_q;
    end else begin
      ro_q <= '0;
    end
  end

  assign ro_data = ro_q;

  // The owner's own copy of an injected word is taken from the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      injected <= 1'b0;
    end else begin
      injected <= send_hold || (inject && !inject_read);
    end
  end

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
      assert (!(push_valid && part_count == 7'(PARTIALS)))
        else $error("partial buffer overflow");
      assert (!(sum_push && sum_count == 2'(INPUTS)))
        else $error("ring input buffer overflow");
      assert (!(add_busy && !head_starts && sum_tag[sum_read] != head_row[3:0]))
        else $error("ring sum out of order");
      assert (!(ri_valid && gram_run && ri_kind != RING_SUM))
        else $error("unexpected ring kind in GRAM");
      assert (!(ri_valid && !gram_run && ri_kind == RING_SUM))
        else $error("Gram sum outside GRAM");
      assert (!(ri_valid && ri_kind == 2'd3))
        else $error("unknown ring kind");
      assert (!(sum_out && send_hold) && !(sum_out && forward && ri_valid) && !(send_hold && forward && ri_valid))
        else $error("two ring words for one output slot");
      assert (!(inject && !inject_read && (send_hold || sum_out || (forward && ri_valid))))
        else $error("direct injection into a busy output slot");
    end
  end
`endif

endmodule
