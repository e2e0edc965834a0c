--- a/tb/rzfp_tb.sv
+++ b/tb/rzfp_tb.sv
@@ -55,15 +55,18 @@
   localparam logic [31:0] START = 32'h1;
   localparam logic [31:0] CONTINUOUS = 32'h2;
   localparam logic [31:0] IRQ_ENABLE = 32'h4;
+  localparam logic [31:0] ERROR_IRQ_ENABLE = 32'h8;
+  localparam logic [31:0] CTRL_BITS = 32'hF;
   localparam logic [31:0] BUSY = 32'h001;
   localparam logic [31:0] DONE = 32'h002;
   localparam logic [31:0] START_IGNORED = 32'h004;
   localparam logic [31:0] CONFIG_REFUSED = 32'h008;
+  localparam logic [31:0] START_ERRORS = 32'h00C;
   localparam logic [31:0] FLAGS = 32'h0F0;
   localparam logic [31:0] CORE_RESET = 32'h100;
   localparam logic [31:0] STATUS_BITS = 32'h1FF;
 
-  localparam logic [31:0] ID_VALUE = {16'h525A, 8'h01, 8'(8 * rzfp_pkg::LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h525A, 8'h02, 8'(8 * rzfp_pkg::LANES)};
   localparam logic [31:0] SIZE_RESET = 32'h0040_0020;
   localparam logic [31:0] FP_ONE = 32'h3F80_0000;
 
@@ -215,6 +218,14 @@
   int     bus_rst_edges = 0;
   int     irq_disabled_edges = 0;
 
+  // irq in the middle of each hclk cycle, by the number of the edge before it
+  localparam int IRQ_TRACE = 256;
+  int     hclk_edge = 0;
+  logic   irq_trace [IRQ_TRACE];
+  bit     irq_hold = 1'b0;
+  logic   irq_hold_level = 1'b0;
+  string  irq_hold_reason = "";
+
   // Checks that wait for the resets to act first
   bit     core_checks_on = 1'b0;
   bit     bus_checks_on = 1'b0;
@@ -645,6 +656,7 @@
 
   always @(posedge hclk) begin
     hclk_rise_time = $realtime;
+    hclk_edge++;
     if (bus_checks_on && !finished) begin
       if (hreadyout !== 1'b1) begin
         fail($sformatf("hreadyout is %b", hreadyout));
@@ -665,16 +677,21 @@
     end
   end
 
-  // irq against the enable written last, at the falling edge so that the
+  // irq against the enables written last, at the falling edge so that the
   // master's record of CTRL is settled
   always @(negedge hclk) begin
-    if (u_ahb.ctrl_value[2]) begin
+    if (u_ahb.ctrl_value[2] || u_ahb.ctrl_value[3]) begin
       irq_disabled_edges = 0;
     end else begin
       irq_disabled_edges++;
     end
     if (bus_checks_on && !finished && irq === 1'b1 && irq_disabled_edges >= 2) begin
-      fail("irq is 1 while CTRL.irq_enable is 0");
+      fail("irq is 1 while CTRL bits 2 and 3 are both 0");
+    end
+    irq_trace[hclk_edge % IRQ_TRACE] = irq;
+    if (irq_hold && !finished && irq !== irq_hold_level) begin
+      fail($sformatf("irq is %b %s", irq, irq_hold_reason));
+      irq_hold = 1'b0;
     end
   end
 
@@ -733,7 +750,11 @@
     end
   endtask
 
-  // irq must follow STATUS.done and CTRL.irq_enable once both are settled
+  function automatic logic irq_expected(input logic [31:0] status, input logic [31:0] ctrl);
+    return (status[1] && ctrl[2]) || ((status[2] || status[3]) && ctrl[3]);
+  endfunction
+
+  // irq must follow STATUS and the CTRL enables once they are settled
   task automatic check_irq(input string what);
     logic [31:0] first_read;
     logic [31:0] second_read;
@@ -742,12 +763,43 @@
     wait_hclk(3);
     level = irq;
     reg_read(STATUS, second_read);
-    if (first_read[1] == second_read[1] && level !== (second_read[1] && u_ahb.ctrl_value[2])) begin
-      fail($sformatf("%s: irq is %b with STATUS.done %b and CTRL.irq_enable %b", what, level, second_read[1],
-                     u_ahb.ctrl_value[2]));
+    if (first_read[3:1] == second_read[3:1] && level !== irq_expected(second_read, u_ahb.ctrl_value)) begin
+      fail($sformatf("%s: irq is %b with STATUS %03h and CTRL %h", what, level, second_read[8:0],
+                     u_ahb.ctrl_value[3:0]));
+    end
+  endtask
+
+  // The edge that ended the data phase of transfer index of the sequence
+  // that u_ahb.run() has just finished
+  function automatic int data_edge(input int index);
+    return hclk_edge - (u_ahb.count - 1 - index);
+  endfunction
+
+  // irq from the data phase that ends at edge last on, one character a
+  // cycle. irq is registered, so a write moves it in the cycle after its
+  // data phase, together with the register it writes.
+  task automatic expect_irq_trace(input int last, input string levels, input string what);
+    string seen;
+    logic  level;
+    while (hclk_edge < last + levels.len()) begin
+      @(posedge hclk);
+    end
+    seen = "";
+    for (int i = 0; i < levels.len(); i++) begin
+      level = irq_trace[(last - 1 + i) % IRQ_TRACE];
+      seen = {seen, level === 1'b1 ? "1" : level === 1'b0 ? "0" : "x"};
+    end
+    if (seen != levels) begin
+      fail($sformatf("%s: irq was %s from the data phase on, expected %s", what, seen, levels));
     end
   endtask
 
+  task automatic hold_irq(input logic level, input string reason);
+    irq_hold_level = level;
+    irq_hold_reason = reason;
+    irq_hold = 1'b1;
+  endtask
+
   task automatic configure(input int id);
     u_ahb.clear();
     u_ahb.add_write(SIZE, matrix_size[id]);
@@ -1103,7 +1155,7 @@
 
     begin_phase("reset values");
     expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
-    expect_reg(CTRL, 32'h7, 32'h0, "reset value");
+    expect_reg(CTRL, CTRL_BITS, 32'h0, "reset value");
     expect_reg(STATUS, STATUS_BITS, 32'h0, "reset value");
     expect_reg(SIZE, 32'h007F_007F, SIZE_RESET, "reset value");
     expect_reg(ALPHA, 32'hFFFF_FFFF, 32'h0, "reset value");
@@ -1149,7 +1201,7 @@
       fail($sformatf("SIZE read %08h and %08h after writes of 0055002a and 002a0055", u_ahb.op_rdata[9],
                      u_ahb.op_rdata[11]));
     end
-    if ((u_ahb.op_rdata[13] & 32'h7) !== 32'h6 || (u_ahb.op_rdata[15] & 32'h7) !== 32'h0) begin
+    if ((u_ahb.op_rdata[13] & CTRL_BITS) !== 32'h6 || (u_ahb.op_rdata[15] & CTRL_BITS) !== 32'h0) begin
       fail($sformatf("CTRL read %08h and %08h after writes of 6 and 0", u_ahb.op_rdata[13], u_ahb.op_rdata[15]));
     end
 
@@ -1480,7 +1532,7 @@
     if (u_ahb.op_rdata[1] !== 32'h4049_0FDB) begin
       fail($sformatf("ALPHA reads %08h after a write in the first cycle after the bus reset", u_ahb.op_rdata[1]));
     end
-    if ((u_ahb.op_rdata[2] & 32'h7) !== 0 || (u_ahb.op_rdata[3] & 32'h007F_007F) !== SIZE_RESET
+    if ((u_ahb.op_rdata[2] & CTRL_BITS) !== 0 || (u_ahb.op_rdata[3] & 32'h007F_007F) !== SIZE_RESET
         || u_ahb.op_rdata[4] !== 0 || u_ahb.op_rdata[5] !== 0 || u_ahb.op_rdata[6] !== 0
         || (u_ahb.op_rdata[7] & 32'h7) !== 0 || u_ahb.op_rdata[9] !== ID_VALUE) begin
       fail($sformatf("after the bus reset CTRL %08h, SIZE %08h, P_BEAM %08h, P_FEED %08h, CYCLES %08h, PASSES %08h, ID %08h",
@@ -1566,6 +1618,209 @@
     check_update(u_source.queue_id[0]);
   endtask
 
+  // A refused start with a bad ALPHA, into the CTRL bits given
+  task automatic refused_start(input int id, input logic [31:0] ctrl_bits);
+    configure(id);
+    reg_write(ALPHA, 32'h0);
+    reg_write(CTRL, START | ctrl_bits);
+  endtask
+
+  task automatic release_core_reset();
+    logic [31:0] status;
+    u_ahb.clear();
+    u_ahb.add_read(STATUS);
+    core_reset_release_with_sequence();
+    wait_status(CORE_RESET, 0, 20, "STATUS.core_reset after the release", status);
+    wait_clk(300);
+  endtask
+
+  // Start-error interrupt: CTRL bit 3 against ignored and refused starts
+  task automatic test_irq_errors();
+    int          seven;
+    logic [31:0] status;
+
+    load_case("small_7x13", seven);
+    u_sink.stall_chance = 32;
+
+    begin_phase("ID and CTRL bit 3");
+    hold_irq(1'b0, "with no STATUS bit set");
+    expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID of version 2");
+    expect_reg(CTRL, CTRL_BITS, 32'h0, "reset value");
+    reg_write(CTRL, ERROR_IRQ_ENABLE);
+    expect_reg(CTRL, CTRL_BITS, ERROR_IRQ_ENABLE, "after a write of bit 3");
+    reg_write(CTRL, 32'hFFFF_FFFE);
+    expect_reg(CTRL, CTRL_BITS, 32'hE, "after a write of all ones but start");
+    reg_write(CTRL, IRQ_ENABLE | CONTINUOUS);
+    expect_reg(CTRL, CTRL_BITS, IRQ_ENABLE | CONTINUOUS, "after bit 3 was cleared");
+    reg_write(CTRL, 32'h0);
+    wait_hclk(3);
+    irq_hold = 1'b0;
+
+    // With bit 3 clear a refused start leaves irq alone, also with bit 2 set
+    begin_phase("refused start, CTRL bit 3 clear");
+    hold_irq(1'b0, "after a refused start with CTRL bit 3 at 0");
+    refused_start(seven, IRQ_ENABLE);
+    expect_irq_trace(data_edge(0), "0000", "refused start, CTRL bit 3 clear");
+    expect_reg(STATUS, STATUS_BITS, CONFIG_REFUSED, "refused start, CTRL bit 3 clear");
+    irq_hold = 1'b0;
+    reg_write(CTRL, IRQ_ENABLE | ERROR_IRQ_ENABLE);
+    expect_irq_trace(data_edge(0), "0111", "CTRL bit 3 set with config_refused set");
+    reg_write(STATUS, ~CONFIG_REFUSED);
+    expect_irq_trace(data_edge(0), "1111", "W1C of every STATUS bit but config_refused");
+    reg_write(STATUS, CONFIG_REFUSED);
+    expect_irq_trace(data_edge(0), "1000", "W1C of config_refused");
+    expect_reg(STATUS, STATUS_BITS, 32'h0, "after the W1C of config_refused");
+
+    begin_phase("refused start, CTRL bit 3 set");
+    refused_start(seven, ERROR_IRQ_ENABLE);
+    expect_irq_trace(data_edge(0), "0111", "refused start, CTRL bit 3 set");
+    expect_reg(STATUS, STATUS_BITS, CONFIG_REFUSED, "refused start, CTRL bit 3 set");
+
+    // The W1C write clears the flag for one cycle before the refusal sets it again
+    begin_phase("W1C of config_refused and a refused start at once");
+    u_ahb.clear();
+    u_ahb.add_write(STATUS, CONFIG_REFUSED);
+    u_ahb.add_write(CTRL, START | ERROR_IRQ_ENABLE);
+    u_ahb.add_read(STATUS);
+    u_ahb.run();
+    expect_irq_trace(data_edge(0), "10111", "W1C of config_refused followed at once by a refused start");
+    if ((u_ahb.op_rdata[2] & STATUS_BITS) !== CONFIG_REFUSED) begin
+      fail($sformatf("STATUS reads %08h after a W1C and a refused start at once, expected %08h", u_ahb.op_rdata[2],
+                     CONFIG_REFUSED));
+    end
+    reg_write(STATUS, CONFIG_REFUSED);
+    expect_irq_trace(data_edge(0), "1000", "W1C of config_refused");
+
+    // The new bit 3 applies to the start written with it, in both directions
+    begin_phase("start and CTRL bit 3 in one write");
+    reg_write(CTRL, ERROR_IRQ_ENABLE);
+    hold_irq(1'b0, "after a refused start that cleared CTRL bit 3 in its own write");
+    refused_start(seven, 32'h0);
+    expect_irq_trace(data_edge(0), "00000", "refused start that clears CTRL bit 3");
+    expect_reg(STATUS, STATUS_BITS, CONFIG_REFUSED, "refused start that clears CTRL bit 3");
+    irq_hold = 1'b0;
+    reg_write(STATUS, CONFIG_REFUSED);
+    refused_start(seven, ERROR_IRQ_ENABLE);
+    expect_irq_trace(data_edge(0), "0111", "refused start that sets CTRL bit 3");
+    reg_write(STATUS, CONFIG_REFUSED);
+    expect_irq_trace(data_edge(0), "1000", "W1C of config_refused");
+    reg_write(CTRL, 32'h0);
+
+    // Starts that the bus side ignores at once, because the core is in reset
+    begin_phase("ignored starts during a core reset");
+    configure(seven);
+    core_reset_assert();
+    wait_status(CORE_RESET, CORE_RESET, 20, "STATUS.core_reset during the core reset", status);
+    hold_irq(1'b0, "after an ignored start with CTRL bit 3 at 0");
+    reg_write(CTRL, START | IRQ_ENABLE);
+    expect_irq_trace(data_edge(0), "0000", "ignored start, CTRL bit 3 clear");
+    expect_reg(STATUS, START_IGNORED | CONFIG_REFUSED | DONE, START_IGNORED, "ignored start, CTRL bit 3 clear");
+    irq_hold = 1'b0;
+    reg_write(STATUS, START_IGNORED);
+    reg_write(CTRL, START | ERROR_IRQ_ENABLE);
+    expect_irq_trace(data_edge(0), "0111", "ignored start, CTRL bit 3 set");
+    expect_reg(STATUS, START_IGNORED | CONFIG_REFUSED | DONE, START_IGNORED, "ignored start, CTRL bit 3 set");
+    u_ahb.clear();
+    u_ahb.add_write(STATUS, START_IGNORED);
+    u_ahb.add_write(CTRL, START | ERROR_IRQ_ENABLE);
+    u_ahb.add_read(STATUS);
+    u_ahb.run();
+    expect_irq_trace(data_edge(0), "10111", "W1C of start_ignored followed at once by an ignored start");
+    if ((u_ahb.op_rdata[2] & (START_IGNORED | CONFIG_REFUSED | DONE)) !== START_IGNORED) begin
+      fail($sformatf("STATUS reads %08h after a W1C and an ignored start at once", u_ahb.op_rdata[2]));
+    end
+    reg_write(STATUS, START_IGNORED);
+    expect_irq_trace(data_edge(0), "1000", "W1C of start_ignored");
+    release_core_reset();
+
+    // A start that a core reset drops while it crosses sets start_ignored later
+    for (int enable = 0; enable < 2; enable++) begin
+      begin_phase($sformatf("start dropped by a core reset, CTRL bit 3 %0d", enable));
+      if (!enable) begin
+        hold_irq(1'b0, "after a dropped start with CTRL bit 3 at 0");
+      end
+      @(posedge hclk);
+      fork
+        reg_write(CTRL, START | (enable ? ERROR_IRQ_ENABLE : 32'h0));
+        begin
+          wait_hclk(2);
+          #0.3;
+          rst_n = 1'b0;
+          $display("core reset asserted at cycle %0d", cycle);
+        end
+      join
+      wait_status(START_IGNORED, START_IGNORED, 30, "start dropped by a core reset", status);
+      wait_hclk(3);
+      if (irq !== 1'(enable)) begin
+        fail($sformatf("irq is %b after a start dropped by a core reset with CTRL bit 3 at %0d", irq, enable));
+      end
+      reg_write(STATUS, START_IGNORED);
+      expect_irq_trace(data_edge(0), enable ? "1000" : "0000", "W1C of start_ignored after a dropped start");
+      irq_hold = 1'b0;
+      release_core_reset();
+    end
+    reg_write(CTRL, 32'h0);
+
+    // A completion while start_ignored is set, then each flag cleared alone
+    begin_phase("completion with start_ignored set");
+    configure(seven);
+    u_ahb.clear();
+    u_ahb.add_write(CTRL, START | IRQ_ENABLE | ERROR_IRQ_ENABLE);
+    u_ahb.add_write(CTRL, START | IRQ_ENABLE | ERROR_IRQ_ENABLE);
+    u_ahb.run();
+    expect_irq_trace(data_edge(0), "00111", "second of two back-to-back starts, CTRL bit 3 set");
+    hold_irq(1'b1, "during an update with start_ignored and CTRL bit 3 set");
+    offer(seven);
+    check_update(seven, START_IGNORED, 32'h0);
+    reg_write(STATUS, START_IGNORED);
+    expect_irq_trace(data_edge(0), "1111", "W1C of start_ignored with done set");
+    irq_hold = 1'b0;
+    reg_write(STATUS, DONE | FLAGS);
+    expect_irq_trace(data_edge(0), "1000", "W1C of done after start_ignored");
+
+    // config_refused keeps irq up once done is cleared, but only with bit 3
+    for (int enable = 0; enable < 2; enable++) begin
+      logic [31:0] enables;
+      enables = IRQ_ENABLE | (enable ? ERROR_IRQ_ENABLE : 32'h0);
+      begin_phase($sformatf("refused start after a completion, CTRL bit 3 %0d", enable));
+      configure(seven);
+      reg_write(CTRL, START | enables);
+      offer(seven);
+      check_update(seven, 32'h0, 32'h0);
+      hold_irq(1'b1, "with done and CTRL bit 2 set");
+      refused_start(seven, enables);
+      expect_reg(STATUS, DONE | START_ERRORS, DONE | CONFIG_REFUSED, "refused start with done set");
+      irq_hold = 1'b0;
+      reg_write(STATUS, DONE | FLAGS);
+      expect_irq_trace(data_edge(0), enable ? "1111" : "1000", "W1C of done with config_refused set");
+      reg_write(STATUS, CONFIG_REFUSED);
+      expect_irq_trace(data_edge(0), enable ? "1000" : "0000", "W1C of config_refused after done");
+    end
+
+    // The bus reset clears CTRL bit 3 and irq
+    begin_phase("bus reset with a start-error irq");
+    refused_start(seven, ERROR_IRQ_ENABLE);
+    expect_irq_trace(data_edge(0), "0111", "refused start before the bus reset");
+    bus_reset_assert();
+    wait_hclk(BUS_RESET_EDGES + 2);
+    if (irq !== 1'b0) begin
+      fail("irq is not 0 in the bus reset");
+    end
+    u_ahb.clear();
+    u_ahb.add_read(CTRL);
+    u_ahb.add_read(STATUS);
+    u_ahb.add_read(ID);
+    bus_reset_release_with_sequence();
+    hold_irq(1'b0, "after the bus reset");
+    if ((u_ahb.op_rdata[0] & CTRL_BITS) !== 0 || (u_ahb.op_rdata[1] & STATUS_BITS) !== 0
+        || u_ahb.op_rdata[2] !== ID_VALUE) begin
+      fail($sformatf("after the bus reset CTRL %08h, STATUS %08h, ID %08h", u_ahb.op_rdata[0], u_ahb.op_rdata[1],
+                     u_ahb.op_rdata[2]));
+    end
+    wait_hclk(4);
+    irq_hold = 1'b0;
+  endtask
+
   task automatic finish_run();
     logic [31:0] status;
     begin_phase("end of run");
@@ -1641,6 +1896,7 @@
       "config": test_config();
       "reset_core": test_reset_core();
       "reset_bus": test_reset_bus();
+      "irq_errors": test_irq_errors();
       default: fatal($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
--- a/tb/top/bus_side_tb.sv
+++ b/tb/top/bus_side_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_CONTINUOUS = 32'h2;
   localparam logic [31:0] CTRL_IRQ_ENABLE = 32'h4;
+  localparam logic [31:0] CTRL_ERROR_IRQ_ENABLE = 32'h8;
 
   localparam logic [31:0] STATUS_BUSY = 32'h001;
   localparam logic [31:0] STATUS_DONE = 32'h002;
@@ -27,7 +28,7 @@
   localparam logic [31:0] STATUS_FLAGS = 32'h0F0;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h100;
 
-  localparam logic [31:0] ID_EXPECTED = 32'h525A_0100 | 32'(8 * LANES);
+  localparam logic [31:0] ID_EXPECTED = 32'h525A_0200 | 32'(8 * LANES);
 
   // Clocks
   logic hclk = 1'b0;
@@ -397,6 +398,22 @@
     end
   end
 
+  // irq and start_dropped in the middle of each hclk cycle, by the number of
+  // the edge before it
+  localparam int TRACE = 256;
+  int   hclk_edge = 0;
+  logic irq_trace [TRACE];
+  logic dropped_trace [TRACE];
+
+  always @(posedge hclk) begin
+    hclk_edge++;
+  end
+
+  always @(negedge hclk) begin
+    irq_trace[hclk_edge % TRACE] = irq;
+    dropped_trace[hclk_edge % TRACE] = start_dropped;
+  end
+
   // Bench tasks
   task automatic hclk_cycles(input int count);
     repeat (count) @(posedge hclk);
@@ -464,6 +481,42 @@
     hclk_cycles(12);
   endtask
 
+  // The edge that ended the data phase of transfer index of the queue that
+  // u_master.run() has just finished
+  function automatic int data_edge(input int index);
+    return hclk_edge - (u_master.queue_count - 1 - index);
+  endfunction
+
+  // irq from the data phase that ends at edge last on, one character a
+  // cycle. irq is registered, so it moves in the cycle after the data phase.
+  task automatic expect_irq_trace(input int last, input string levels, input string what);
+    string seen;
+    logic  level;
+    while (hclk_edge < last + levels.len()) begin
+      @(posedge hclk);
+    end
+    seen = "";
+    for (int i = 0; i < levels.len(); i++) begin
+      level = irq_trace[(last - 1 + i) % TRACE];
+      seen = {seen, level === 1'b1 ? "1" : level === 1'b0 ? "0" : "x"};
+    end
+    if (seen != levels) begin
+      fail($sformatf("%s: irq was %s from the data phase on, expected %s", what, seen, levels));
+    end
+  endtask
+
+  // The last cycle from first to now in which start_dropped was 1, or -1
+  function automatic int dropped_cycle(input int first);
+    int found;
+    found = -1;
+    for (int cycle = first; cycle < hclk_edge; cycle++) begin
+      if (dropped_trace[cycle % TRACE] === 1'b1) begin
+        found = cycle;
+      end
+    end
+    return found;
+  endfunction
+
   task automatic reset_all();
     rst_n = 1'b0;
     bus_rst_n = 1'b0;
@@ -530,7 +583,7 @@
     logic [31:0] unmapped [8] = '{32'h24, 32'h28, 32'h30, 32'h3C, 32'h40, 32'h100,
                                   32'h800, 32'hFFC};
     logic [31:0] rw_addr [5] = '{ADDR_CTRL, ADDR_SIZE, ADDR_ALPHA, ADDR_P_BEAM, ADDR_P_FEED};
-    logic [31:0] rw_mask [5] = '{32'h6, 32'h007F_007F, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+    logic [31:0] rw_mask [5] = '{32'hE, 32'h007F_007F, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                  32'hFFFF_FFFF};
 
     reset_all();
@@ -549,7 +602,7 @@
 
     // Read and write, with the bits that are not stored reading 0
     write(ADDR_CTRL, 32'hFFFF_FFFE);
-    read_check(ADDR_CTRL, 32'h6, '1, "CTRL bits");
+    read_check(ADDR_CTRL, 32'hE, '1, "CTRL bits");
     write(ADDR_CTRL, 32'h0);
     read_check(ADDR_CTRL, 32'h0, '1, "CTRL cleared");
     write(ADDR_SIZE, 32'hFFFF_FFFF);
@@ -1264,6 +1317,194 @@
              launch_count, dropped_count, u_core.starts_seen, u_core.updates_done);
   endtask
 
+  // CTRL bit 3 raises irq on ignored and refused starts
+  task automatic test_start_error_irq();
+    settings_t good;
+    settings_t bad;
+    logic [31:0] status;
+    int drop;
+    int first;
+    int aim;
+    int hits [2];
+
+    reset_all();
+    good = '{size: 32'h0010_0008, alpha: 32'h3F80_0000, p_beam: 32'h3F80_0000,
+             p_feed: 32'h3F80_0000};
+    bad = good;
+    bad.alpha = 32'h0;
+
+    // Bit 3 reads back, and the bus reset clears it together with irq
+    read_check(ADDR_CTRL, 32'h0, '1, "CTRL reset");
+    write(ADDR_CTRL, CTRL_ERROR_IRQ_ENABLE);
+    read_check(ADDR_CTRL, CTRL_ERROR_IRQ_ENABLE, '1, "CTRL bit 3");
+    write(ADDR_CTRL, CTRL_START | CTRL_ERROR_IRQ_ENABLE);
+    expect_irq_trace(data_edge(0), "0111", "start refused at the reset values, CTRL bit 3 set");
+    read_check(ADDR_STATUS, STATUS_REFUSED, '1, "start refused at the reset values");
+    @(posedge hclk);
+    #0.1 bus_rst_n = 1'b0;
+    hclk_cycles(2);
+    #0.1;
+    check(irq == 1'b0, "irq in the bus reset");
+    @(posedge hclk);
+    #0.1 bus_rst_n = 1'b1;
+    wait_link("bus reset with bit 3 set");
+    read_check(ADDR_CTRL, 32'h0, '1, "CTRL after the bus reset");
+    read_check(ADDR_STATUS, 32'h0, '1, "STATUS after the bus reset");
+    check(irq == 1'b0, "irq after the bus reset");
+
+    // A refused start, with bit 3 clear and then set
+    write_settings(bad);
+    write(ADDR_CTRL, CTRL_START | CTRL_IRQ_ENABLE);
+    expect_irq_trace(data_edge(0), "0000", "refused start, CTRL bit 3 clear");
+    read_check(ADDR_STATUS, STATUS_REFUSED, '1, "refused start, CTRL bit 3 clear");
+    write(ADDR_CTRL, CTRL_IRQ_ENABLE | CTRL_ERROR_IRQ_ENABLE);
+    expect_irq_trace(data_edge(0), "0111", "CTRL bit 3 set with config_refused set");
+    write(ADDR_STATUS, ~STATUS_REFUSED);
+    expect_irq_trace(data_edge(0), "1111", "W1C of every bit but config_refused");
+    write(ADDR_STATUS, STATUS_REFUSED);
+    expect_irq_trace(data_edge(0), "1000", "W1C of config_refused");
+    write(ADDR_CTRL, CTRL_START | CTRL_ERROR_IRQ_ENABLE);
+    expect_irq_trace(data_edge(0), "0111", "refused start, CTRL bit 3 set");
+
+    // W1C and a refused start back to back: the flag is 0 for one cycle
+    u_master.clear();
+    u_master.add(1'b1, ADDR_STATUS, STATUS_REFUSED);
+    u_master.add(1'b1, ADDR_CTRL, CTRL_START | CTRL_ERROR_IRQ_ENABLE);
+    u_master.add(1'b0, ADDR_STATUS, 32'd0);
+    u_master.run();
+    expect_irq_trace(data_edge(0), "10111", "W1C of config_refused followed at once by a refused start");
+    check(u_master.queue_rdata[2] == STATUS_REFUSED, "config_refused after a W1C and a refused start at once");
+
+    // Bit 3 written with the start applies to that start
+    write(ADDR_STATUS, STATUS_REFUSED);
+    write(ADDR_CTRL, CTRL_START);
+    expect_irq_trace(data_edge(0), "0000", "refused start that clears CTRL bit 3");
+    write(ADDR_STATUS, STATUS_REFUSED);
+    write(ADDR_CTRL, CTRL_START | CTRL_ERROR_IRQ_ENABLE);
+    expect_irq_trace(data_edge(0), "0111", "refused start that sets CTRL bit 3");
+    write(ADDR_STATUS, STATUS_REFUSED);
+    write(ADDR_CTRL, 32'h0);
+
+    // A start that the core turns away reaches STATUS through start_dropped
+    write_settings(good);
+    for (int enable = 0; enable < 2; enable++) begin
+      u_core.refuse_all = 1'b1;
+      write(ADDR_CTRL, CTRL_START | (enable ? CTRL_ERROR_IRQ_ENABLE : 32'h0));
+      first = data_edge(0);
+      hclk_cycles(60);
+      u_core.refuse_all = 1'b0;
+      drop = dropped_cycle(first);
+      check(drop > 0, "no start_dropped for a start that the core turned away");
+      if (drop > 0) begin
+        expect_irq_trace(drop + 1, enable ? "011" : "000",
+                         $sformatf("start turned away by the core, CTRL bit 3 %0d", enable));
+      end
+      read_check(ADDR_STATUS, STATUS_IGNORED, '1, "start turned away by the core");
+      write(ADDR_STATUS, STATUS_IGNORED);
+      expect_irq_trace(data_edge(0), enable ? "1000" : "0000", "W1C of start_ignored");
+      wait_link("start turned away");
+    end
+
+    // A completion while start_ignored is set, then each flag cleared alone
+    u_master.clear();
+    u_master.add(1'b1, ADDR_CTRL, CTRL_START | CTRL_IRQ_ENABLE | CTRL_ERROR_IRQ_ENABLE);
+    u_master.add(1'b1, ADDR_CTRL, CTRL_START | CTRL_IRQ_ENABLE | CTRL_ERROR_IRQ_ENABLE);
+    u_master.run();
+    expect_irq_trace(data_edge(0), "00111", "second start while the first crosses, CTRL bit 3 set");
+    first = hclk_edge;
+    wait_updates(u_core.updates_done + 1, "update with start_ignored set");
+    for (int cycle = first; cycle < hclk_edge; cycle++) begin
+      if (irq_trace[cycle % TRACE] !== 1'b1) begin
+        fail("irq fell during an update with start_ignored and CTRL bit 3 set");
+        break;
+      end
+    end
+    read_check(ADDR_STATUS, STATUS_DONE | STATUS_IGNORED, STATUS_DONE | STATUS_IGNORED | STATUS_REFUSED,
+               "completion with start_ignored set");
+    write(ADDR_STATUS, STATUS_IGNORED);
+    expect_irq_trace(data_edge(0), "1111", "W1C of start_ignored with done set");
+    write(ADDR_STATUS, STATUS_DONE | STATUS_FLAGS);
+    expect_irq_trace(data_edge(0), "1000", "W1C of done after start_ignored");
+
+    // config_refused keeps irq up once done is cleared, but only with bit 3
+    for (int enable = 0; enable < 2; enable++) begin
+      logic [31:0] enables;
+      enables = CTRL_IRQ_ENABLE | (enable ? CTRL_ERROR_IRQ_ENABLE : 32'h0);
+      write_settings(good);
+      write(ADDR_CTRL, CTRL_START | enables);
+      wait_updates(u_core.updates_done + 1, "update before a refused start");
+      write_settings(bad);
+      write(ADDR_CTRL, CTRL_START | enables);
+      expect_irq_trace(data_edge(0), "1111", "refused start with done set");
+      write(ADDR_STATUS, STATUS_DONE | STATUS_FLAGS);
+      expect_irq_trace(data_edge(0), enable ? "1111" : "1000", "W1C of done with config_refused set");
+      write(ADDR_STATUS, STATUS_REFUSED);
+      expect_irq_trace(data_edge(0), enable ? "1000" : "0000", "W1C of config_refused after done");
+    end
+
+    // A start dropped by a core reset in the data phase of a W1C of
+    // start_ignored leaves the flag set. The W1C is moved until it meets
+    // the drop, for both settings of bit 3.
+    write_settings(good);
+    u_core.reply_delay = 4;
+    aim = 2;
+    hits = '{0, 0};
+    for (int round = 0; round < 40 && (hits[0] < 2 || hits[1] < 2); round++) begin
+      int enable;
+      int clear_edge;
+      enable = round % 2;
+      wait_link("start dropped in a W1C");
+      u_core.refuse_all = 1'b1;
+      write(ADDR_CTRL, CTRL_START | (enable ? CTRL_ERROR_IRQ_ENABLE : 32'h0));
+      hclk_cycles(60);
+      u_core.refuse_all = 1'b0;
+      wait_link("start dropped in a W1C");
+
+      u_master.clear();
+      u_master.add(1'b1, ADDR_CTRL, CTRL_START | (enable ? CTRL_ERROR_IRQ_ENABLE : 32'h0));
+      for (int i = 0; i < aim; i++) begin
+        u_master.add(1'b0, ADDR_ID, 32'd0);
+      end
+      u_master.add(1'b1, ADDR_STATUS, STATUS_IGNORED);
+      u_master.add(1'b0, ADDR_STATUS, 32'd0);
+      fork
+        u_master.run();
+        begin
+          hclk_cycles(3);
+          #0.3;
+          core_reset(10.0);
+        end
+      join
+      clear_edge = data_edge(aim + 1);
+      status = u_master.queue_rdata[aim + 2];
+      hclk_cycles(30);
+      drop = dropped_cycle(clear_edge - aim - 1);
+      if (drop < 0) begin
+        fail("a start crossing at a core reset was not dropped");
+      end else if (drop == clear_edge - 1) begin
+        hits[enable]++;
+        check(status[2] == 1'b1, $sformatf("start_ignored lost to a W1C in the cycle of the drop, CTRL bit 3 %0d",
+                                           enable));
+        expect_irq_trace(clear_edge, enable ? "1111" : "0000",
+                         $sformatf("W1C of start_ignored in the cycle of the drop, CTRL bit 3 %0d", enable));
+      end else if (drop < clear_edge - 1) begin
+        check(status[2] == 1'b0, "start_ignored after a W1C behind the drop");
+      end
+      if (drop >= 0) begin
+        aim = aim + drop - (clear_edge - 1);
+        aim = (aim < 0) ? 0 : (aim > 40) ? 40 : aim;
+      end
+      wait_link("start dropped in a W1C");
+      clear_status();
+    end
+    u_core.reply_delay = 0;
+    $display("start_error_irq: %0d and %0d W1C writes met a dropped start with CTRL bit 3 clear and set",
+             hits[0], hits[1]);
+    check(hits[0] > 0 && hits[1] > 0, "no W1C write met a dropped start");
+    write(ADDR_CTRL, 32'h0);
+    wait_idle("start error irq");
+  endtask
+
   task automatic run_test(input string name);
     int earlier;
     earlier = errors;
@@ -1280,6 +1521,7 @@
       "start_collision": test_start_collision();
       "bus_reset_access": test_bus_reset_access();
       "random": test_random();
+      "start_error_irq": test_start_error_irq();
       default: fail("unknown test");
     endcase
     errors += u_core.errors + u_master.errors;
@@ -1290,9 +1532,9 @@
   endtask
 
   initial begin
-    automatic string names [11] = '{"registers", "refused", "start", "w1c_race", "single_reset",
+    automatic string names [12] = '{"registers", "refused", "start", "w1c_race", "single_reset",
                           "config_after_start", "bus_reset_crossing", "core_reset_start",
-                          "start_collision", "bus_reset_access", "random"};
+                          "start_collision", "bus_reset_access", "random", "start_error_irq"};
     void'($value$plusargs("test=%s", test_name));
     if (test_name == "all") begin
       foreach (names[i]) begin
