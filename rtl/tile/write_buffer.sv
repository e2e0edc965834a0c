// Write queue in front of a group of four single-port SRAM banks
// Reads own their bank for the cycle. Each bank takes one write a cycle when
// it is not read, held writes first, and a write that does not get in waits
// in the holding register of its port.
module write_buffer #(
  parameter int PORTS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] push,
  input  logic [1:0]       push_bank [PORTS],
  input  logic [6:0]       push_addr [PORTS],
  input  logic [63:0]      push_data [PORTS],
  input  logic [3:0]       read_busy,
  input  logic [6:0]       read_addr [4],
  output logic [3:0]       write,
  output logic [6:0]       write_addr [4],
  output logic [63:0]      write_data [4],
  output logic             empty
);

  localparam int SPAN = 2 * PORTS;

  logic [PORTS-1:0] held;
  logic [1:0]       held_bank [PORTS];
  logic [6:0]       held_addr [PORTS];
  logic [63:0]      held_data [PORTS];

  // Candidates: the held writes, then this cycle's

  logic [SPAN-1:0] cand;
  logic [1:0]      cand_bank [SPAN];
  logic [6:0]      cand_addr [SPAN];
  logic [63:0]     cand_data [SPAN];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      cand[p] = held[p];
      cand_bank[p] = held_bank[p];
      cand_addr[p] = held_addr[p];
      cand_data[p] = held_data[p];
      cand[PORTS + p] = push[p];
      cand_bank[PORTS + p] = push_bank[p];
      cand_addr[PORTS + p] = push_addr[p];
      cand_data[PORTS + p] = push_data[p];
    end
  end

  // The first candidate of each free bank is written

  logic [SPAN-1:0] taken;

  always_comb begin
    taken = '0;
    for (int b = 0; b < 4; b++) begin
      automatic logic seen = 1'b0;
      write[b] = 1'b0;
      write_addr[b] = '0;
      write_data[b] = '0;
      for (int e = 0; e < SPAN; e++) begin
        if (cand[e] && cand_bank[e] == 2'(b)) begin
          if (!seen && !read_busy[b]) begin
            taken[e] = 1'b1;
            write[b] = 1'b1;
            write_addr[b] = cand_addr[e];
            write_data[b] = cand_data[e];
          end
          seen = 1'b1;
        end
      end
    end
  end

  // Holding registers, one for each port

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        held[p] <= (held[p] && !taken[p]) || (push[p] && !taken[PORTS + p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!(held[p] && !taken[p])) begin
        held_bank[p] <= push_bank[p];
        held_addr[p] <= push_addr[p];
        held_data[p] <= push_data[p];
      end
    end
  end

  assign empty = held == '0;

  // Checks

  logic overflow;
  logic read_hazard;

  always_comb begin
    overflow = 1'b0;
    read_hazard = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (held[p] && !taken[p] && push[p] && !taken[PORTS + p]) begin
        overflow = 1'b1;
      end
    end
    for (int e = 0; e < SPAN; e++) begin
      if (cand[e] && read_busy[cand_bank[e]] && cand_addr[e] == read_addr[cand_bank[e]]) begin
        read_hazard = 1'b1;
      end
    end
  end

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
      assert (!overflow)
        else $error("write buffer overflow");
      assert (!read_hazard)
        else $error("read of an address with a pending write");
    end
  end
`endif

endmodule
