// Load path registers and the staging write address
// Every beat goes to the next staging address, its low word to u_stage0 and
// its high word to u_stage1. The address returns to 0 when a copy completes.
module load_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_valid,
  input  logic [127:0] ld_data,
  input  logic         copy_done,
  output logic         stage_write,
  output logic [7:0]   stage_write_addr,
  output logic [127:0] stage_wdata
);

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [7:0]   next_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ld_valid;
    end
    beat_data <= ld_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || copy_done) begin
      next_addr <= '0;
    end else if (beat_valid) begin
      next_addr <= next_addr + 8'd1;
    end
  end

  assign stage_write = beat_valid;
  assign stage_write_addr = next_addr;
  assign stage_wdata = beat_data;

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
      assert (!(beat_valid && copy_done))
        else $error("load beat in the cycle a copy completes");
    end
  end
`endif

endmodule
