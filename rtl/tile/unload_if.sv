// Unload path registers and the credit count
// Each ul_credit pulse allows one beat. The sequencer takes a credit when it
// starts a beat, and the beat leaves from the output register.
module unload_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ul_credit,
  output logic         ul_valid,
  output logic [127:0] ul_data,
  output logic         credit_ready,
  input  logic         credit_take,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         idle
);

  logic       credit_q;
  logic [8:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= '0;
    end else begin
      credit_q <= ul_credit;
      credits <= credits + 9'(credit_q) - 9'(credit_take);
    end
  end

  assign credit_ready = credits != 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ul_valid <= 1'b0;
      ul_data <= '0;
    end else begin
      ul_valid <= beat_valid;
      if (beat_valid) begin
        ul_data <= beat_data;
      end
    end
  end

  assign idle = !ul_valid && !beat_valid;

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
      assert (!(credit_take && credits == 9'd0))
        else $error("beat started without a credit");
      assert (!(credit_q && credits == 9'h1FF))
        else $error("credit count overflow");
    end
  end
`endif

endmodule
