// Memories of the tile: the H bank, the G bank and the two staging SRAMs
// The H and G banks are four single-port SRAMs each. Reads come from fixed
// ports and own their bank for the cycle; writes queue per bank and go in
// when the bank is not read. Read data is muxed back per port on the cycle
// after the request.
module tile_mem (
  input  logic         clk,
  input  logic         rst_n,

  // Staging: load writes, copy reads
  input  logic         stage_write,
  input  logic [7:0]   stage_write_addr,
  input  logic [127:0] stage_wdata,
  input  logic         stage_read,
  input  logic [7:0]   stage_read_addr,
  output logic [127:0] stage_rdata,

  // H bank
  input  logic [1:0]   h_read,
  input  logic [1:0]   h_read_bank [2],
  input  logic [6:0]   h_read_addr [2],
  output logic [63:0]  h_rdata [2],
  input  logic [1:0]   h_write,
  input  logic [1:0]   h_write_bank [2],
  input  logic [6:0]   h_write_addr [2],
  input  logic [63:0]  h_wdata [2],

  // G bank
  input  logic [2:0]   g_read,
  input  logic [1:0]   g_read_bank [3],
  input  logic [6:0]   g_read_addr [3],
  output logic [63:0]  g_rdata [3],
  input  logic [2:0]   g_write,
  input  logic [1:0]   g_write_bank [3],
  input  logic [6:0]   g_write_addr [3],
  input  logic [63:0]  g_wdata [3],

  output logic         idle
);

  // Staging SRAMs

  logic       stage_ce;
  logic [7:0] stage_addr;

  assign stage_ce = stage_write || stage_read;
  assign stage_addr = stage_write ? stage_write_addr : stage_read_addr;

  sram_256x64 u_stage0 (
    .clk   (clk),
    .ce    (stage_ce),
    .we    (stage_write),
    .addr  (stage_addr),
    .wdata (stage_wdata[63:0]),
    .rdata (stage_rdata[63:0])
  );

  sram_256x64 u_stage1 (
    .clk   (clk),
    .ce    (stage_ce),
    .we    (stage_write),
    .addr  (stage_addr),
    .wdata (stage_wdata[127:64]),
    .rdata (stage_rdata[127:64])
  );

  // Bank read selection

  logic [3:0] h_busy;
  logic [6:0] h_busy_addr [4];
  logic [3:0] g_busy;
  logic [6:0] g_busy_addr [4];
  logic [3:0] h_read_count [4];
  logic [3:0] g_read_count [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      h_busy[b] = 1'b0;
      h_busy_addr[b] = '0;
      h_read_count[b] = '0;
      for (int p = 0; p < 2; p++) begin
        if (h_read[p] && h_read_bank[p] == 2'(b)) begin
          h_busy[b] = 1'b1;
          h_busy_addr[b] = h_read_addr[p];
          h_read_count[b] += 4'd1;
        end
      end
      g_busy[b] = 1'b0;
      g_busy_addr[b] = '0;
      g_read_count[b] = '0;
      for (int p = 0; p < 3; p++) begin
        if (g_read[p] && g_read_bank[p] == 2'(b)) begin
          g_busy[b] = 1'b1;
          g_busy_addr[b] = g_read_addr[p];
          g_read_count[b] += 4'd1;
        end
      end
    end
  end

  // Write queues, one for each bank group

  logic [3:0]  h_ce;
  logic [3:0]  h_we;
  logic [6:0]  h_addr [4];
  logic [6:0]  h_waddr [4];
  logic [63:0] h_wd [4];
  logic [63:0] h_rd [4];
  logic [3:0]  g_ce;
  logic [3:0]  g_we;
  logic [6:0]  g_addr [4];
  logic [6:0]  g_waddr [4];
  logic [63:0] g_wd [4];
  logic [63:0] g_rd [4];
  logic        h_queue_empty;
  logic        g_queue_empty;

  write_buffer #(.PORTS(2)) u_h_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (h_write),
    .push_bank  (h_write_bank),
    .push_addr  (h_write_addr),
    .push_data  (h_wdata),
    .read_busy  (h_busy),
    .read_addr  (h_busy_addr),
    .write      (h_we),
    .write_addr (h_waddr),
    .write_data (h_wd),
    .empty      (h_queue_empty)
  );

  write_buffer #(.PORTS(3)) u_g_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (g_write),
    .push_bank  (g_write_bank),
    .push_addr  (g_write_addr),
    .push_data  (g_wdata),
    .read_busy  (g_busy),
    .read_addr  (g_busy_addr),
    .write      (g_we),
    .write_addr (g_waddr),
    .write_data (g_wd),
    .empty      (g_queue_empty)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign h_ce[b] = h_busy[b] || h_we[b];
    assign h_addr[b] = h_busy[b] ? h_busy_addr[b] : h_waddr[b];
    assign g_ce[b] = g_busy[b] || g_we[b];
    assign g_addr[b] = g_busy[b] ? g_busy_addr[b] : g_waddr[b];
  end

  // H bank SRAMs

  sram_128x64 u_hbank0 (
    .clk   (clk),
    .ce    (h_ce[0]),
    .we    (h_we[0]),
    .addr  (h_addr[0]),
    .wdata (h_wd[0]),
    .rdata (h_rd[0])
  );

  sram_128x64 u_hbank1 (
    .clk   (clk),
    .ce    (h_ce[1]),
    .we    (h_we[1]),
    .addr  (h_addr[1]),
    .wdata (h_wd[1]),
    .rdata (h_rd[1])
  );

  sram_128x64 u_hbank2 (
    .clk   (clk),
    .ce    (h_ce[2]),
    .we    (h_we[2]),
    .addr  (h_addr[2]),
    .wdata (h_wd[2]),
    .rdata (h_rd[2])
  );

  sram_128x64 u_hbank3 (
    .clk   (clk),
    .ce    (h_ce[3]),
    .we    (h_we[3]),
    .addr  (h_addr[3]),
    .wdata (h_wd[3]),
    .rdata (h_rd[3])
  );

  // G bank SRAMs

  sram_128x64 u_gbank0 (
    .clk   (clk),
    .ce    (g_ce[0]),
    .we    (g_we[0]),
    .addr  (g_addr[0]),
    .wdata (g_wd[0]),
    .rdata (g_rd[0])
  );

  sram_128x64 u_gbank1 (
    .clk   (clk),
    .ce    (g_ce[1]),
    .we    (g_we[1]),
    .addr  (g_addr[1]),
    .wdata (g_wd[1]),
    .rdata (g_rd[1])
  );

  sram_128x64 u_gbank2 (
    .clk   (clk),
    .ce    (g_ce[2]),
    .we    (g_we[2]),
    .addr  (g_addr[2]),
    .wdata (g_wd[2]),
    .rdata (g_rd[2])
  );

  sram_128x64 u_gbank3 (
    .clk   (clk),
    .ce    (g_ce[3]),
    .we    (g_we[3]),
    .addr  (g_addr[3]),
    .wdata (g_wd[3]),
    .rdata (g_rd[3])
  );

  // Read data back to the ports

  logic [1:0] h_data_bank [2];
  logic [1:0] g_data_bank [3];

  always_ff @(posedge clk) begin
    h_data_bank <= h_read_bank;
    g_data_bank <= g_read_bank;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      h_rdata[p] = h_rd[h_data_bank[p]];
    end
    for (int p = 0; p < 3; p++) begin
      g_rdata[p] = g_rd[g_data_bank[p]];
    end
  end

  assign idle = h_queue_empty && g_queue_empty;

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
      assert (!(stage_write && stage_read))
        else $error("staging read and load write in one cycle");
      for (int b = 0; b < 4; b++) begin
        assert (h_read_count[b] <= 4'd1)
          else $error("two reads of H bank %0d in one cycle", b);
        assert (g_read_count[b] <= 4'd1)
          else $error("two reads of G bank %0d in one cycle", b);
      end
    end
  end
`endif

endmodule
