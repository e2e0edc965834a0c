`timescale 1ns/1ps

// The top-level testbench with the pivot loop timed inside the design
module pivot_loop_tb;

  // The specification's limit, from the owner's dg_ register to every pv_ input register
  localparam int LOOP_LIMIT = 14;

  rzfp_tb bench ();

  logic [7:0] dg_valid;
  logic [7:0] pv_valid;

  assign dg_valid = {bench.dut.u_tile7.u_pivot.dg_valid, bench.dut.u_tile6.u_pivot.dg_valid,
                     bench.dut.u_tile5.u_pivot.dg_valid, bench.dut.u_tile4.u_pivot.dg_valid,
                     bench.dut.u_tile3.u_pivot.dg_valid, bench.dut.u_tile2.u_pivot.dg_valid,
                     bench.dut.u_tile1.u_pivot.dg_valid, bench.dut.u_tile0.u_pivot.dg_valid};
  assign pv_valid = {bench.dut.u_tile7.u_pivot.pv_valid_q, bench.dut.u_tile6.u_pivot.pv_valid_q,
                     bench.dut.u_tile5.u_pivot.pv_valid_q, bench.dut.u_tile4.u_pivot.pv_valid_q,
                     bench.dut.u_tile3.u_pivot.pv_valid_q, bench.dut.u_tile2.u_pivot.pv_valid_q,
                     bench.dut.u_tile1.u_pivot.pv_valid_q, bench.dut.u_tile0.u_pivot.pv_valid_q};

  // A pivot is timed from the edge that sets the owner's dg_valid until the
  // edge that sets each tile's pv_valid. The pv beats of EVAL and SCALE come
  // with no pivot waiting and are not timed.
  bit          waiting = 1'b0;
  int          age = 0;
  logic [7:0]  arrived = '0;
  int          columns = 0;
  int          update_columns = 0;
  int          updates = 0;
  int          longest = 0;

  always @(posedge bench.clk) begin
    #0.001;
    if (!bench.dut.core_rst_n) begin
      waiting = 1'b0;
      update_columns = 0;
    end else begin
      if (waiting) begin
        age++;
        for (int t = 0; t < 8; t++) begin
          if (pv_valid[t] && !arrived[t]) begin
            arrived[t] = 1'b1;
            if (age > longest) begin
              longest = age;
            end
          end
        end
        if (arrived == 8'hFF) begin
          waiting = 1'b0;
          columns++;
          update_columns++;
        end else if (age >= LOOP_LIMIT) begin
          assert (0) else $error("pivot loop: tiles %08b had no pv_valid %0d cycles after dg_valid", ~arrived,
                                 LOOP_LIMIT);
          waiting = 1'b0;
        end
      end
      if ($countones(dg_valid) > 1 || (dg_valid != 0 && waiting)) begin
        assert (0) else $error("pivot loop: dg_valid %08b while a pivot is outstanding", dg_valid);
      end
      if (dg_valid != 0) begin
        waiting = 1'b1;
        age = 0;
        arrived = '0;
      end

      // Every column of an update has its pivot
      if (bench.dut.u_seq.update_done) begin
        assert (update_columns == bench.dut.u_seq.size_k)
          else $error("pivot loop: %0d pivots timed in an update of %0d beams", update_columns, bench.dut.u_seq.size_k);
        $display("pivot loop: %0d columns timed in update %0d, longest %0d cycles so far", update_columns, updates,
                 longest);
        update_columns = 0;
        updates++;
      end
    end
  end

  // A run that timed nothing fails
  final begin
    assert (columns > 0 && updates > 0) else $error("pivot loop: no update was timed");
  end

endmodule
