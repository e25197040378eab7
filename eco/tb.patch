diff -ruN a/tb/mqe_tb.sv b/tb/mqe_tb.sv
--- a/tb/mqe_tb.sv	2026-12-25 17:48:18.365165316 +0000
+++ b/tb/mqe_tb.sv	2026-12-25 17:48:18.571445328 +0000
@@ -845,6 +845,8 @@
     $display("flow: request FIFO held full done at cycle %0d", cycle);
     settle(100);
     check_counters("after the flow cases");
+    if ($test$plusargs("eco"))
+      test_eco();
   endtask
 
   // credits: lane-queue counts after failed frame reads, and the chain walker's turn over its ready halves
@@ -1268,6 +1270,8 @@
     check_counters("after the mixed traffic");
   endtask
 
+`include "mqe_tb_eco.svh"
+
   // main sequence
   initial begin
     string path;
diff -ruN a/tb/mqe_tb_eco.svh b/tb/mqe_tb_eco.svh
--- a/tb/mqe_tb_eco.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/mqe_tb_eco.svh	2026-12-25 17:48:18.371267803 +0000
@@ -0,0 +1,462 @@
+  localparam int ECO_PHASE = 20;
+  localparam int ECO_GROUPS = 18;
+  localparam int ECO_S4 = ECO_PHASE;
+  localparam int ECO_S4_NEXT = ECO_PHASE + 1;
+  localparam int ECO_V4_CHAINED = ECO_PHASE + 2;
+  localparam int ECO_V4_EARLY = ECO_PHASE + 3;
+  localparam int ECO_SEGMENT_EARLY = ECO_PHASE + 4;
+  localparam int ECO_AFTER_SEGMENT = ECO_PHASE + 5;
+  localparam int ECO_HELD = ECO_PHASE + 6;
+  localparam int ECO_HELD_NEXT = ECO_PHASE + 7;
+  localparam int ECO_CORE_RESET = ECO_PHASE + 8;
+  localparam int ECO_CORE_RESET_NEXT = ECO_PHASE + 9;
+  localparam int ECO_LATE_RESET = ECO_PHASE + 10;
+  localparam int ECO_LATE_RESET_NEXT = ECO_PHASE + 11;
+  localparam int ECO_REG_RESET = ECO_PHASE + 12;
+  localparam int ECO_BOTH_RESETS = ECO_PHASE + 13;
+  localparam int ECO_BOTH_RESETS_NEXT = ECO_PHASE + 14;
+  localparam int ECO_SEGMENTS_ALONE = ECO_PHASE + 15;
+  localparam int ECO_LONG_WALKS = ECO_PHASE + 16;
+  localparam int ECO_WRAPPED = ECO_PHASE + 17;
+  localparam int ECO_LIMIT = 20000;
+
+  bit eco_on = 0;
+  int eco_stale_owner [longint];
+  int eco_reply_owner [int];
+  int eco_checked [ECO_GROUPS];
+  int eco_early_seen [ECO_GROUPS];
+  longint eco_last_cycle [MAX_REQUESTS];
+  longint eco_frame_end_cycle [MAX_REQUESTS];
+  int eco_reg_reset_descriptors = 0;
+
+  function automatic string eco_group(input int phase);
+    case (phase - ECO_PHASE)
+      0: return "S4, stale chain element behind end of list";
+      1: return "S4, next user of the ID";
+      2: return "V4, chained request walked to its end";
+      3: return "V4, early end in the frame walker";
+      4: return "early end in a segment with a chain offset";
+      5: return "end of list without a chain offset";
+      6: return "early end held behind a slow back-end";
+      7: return "IDs of held early ends reused";
+      8: return "rst_n during early-ending walks";
+      9: return "posts from the first cycle after rst_n";
+      10: return "rst_n after early ends, before their replies";
+      11: return "IDs reused after that rst_n";
+      12: return "reg_rst_n during early-ending walks";
+      13: return "both resets during early-ending walks";
+      14: return "posts from the first cycle after both resets";
+      15: return "segments of one walk alone in its lane";
+      16: return "long walks in every walk slot";
+      17: return "walks picked by wrapping round to lower halves";
+      default: return "no group";
+    endcase
+  endfunction
+
+  // groups whose requests a reset may forget
+  function automatic bit eco_reset_group(input int phase);
+    return phase == ECO_CORE_RESET || phase == ECO_LATE_RESET || phase == ECO_BOTH_RESETS;
+  endfunction
+
+  // the chain element that an early end leaves unread, from the request's frame and segments in host memory
+  function automatic void eco_find_stale(input int r);
+    int words = int'(request_frame[r]) * 8;
+    logic [127:0] head = host_memory[words];
+    int offset = int'(head[7:0]);
+    int first = 1;
+    if (head[16] || offset == 0 || offset > 7)
+      return;
+    for (int level = 0; level < 64; level++) begin
+      logic [127:0] chain;
+      int length;
+      int next;
+      for (int i = first; i < offset; i++)
+        if (host_memory[words + i][127]) begin
+          eco_stale_owner[longint'(host_memory[words + offset][63:0])] = r;
+          return;
+        end
+      chain = host_memory[words + offset];
+      length = int'(chain[71:64]);
+      next = int'(chain[79:72]);
+      if (length == 0 || length > 64 || next == 0 || next >= length || chain[63:0] >= 64'(16 * (MEMORY_WORDS - 64)))
+        return;
+      words = int'(chain[63:4]);
+      offset = next;
+      first = 0;
+    end
+  endfunction
+
+  function automatic void eco_reply_frame(input logic [255:0] data);
+    int id = int'(data[9:0]);
+    int r = active[id];
+    int phase;
+    if (r < 0)
+      return;
+    phase = request_phase[r];
+    eco_reply_owner[id] = r;
+    if (data[32] !== request_reply0[r][32])
+      fail($sformatf("eco %s: request %0d (ID %0d) reply frame has error %0d, expected %0d", eco_group(phase), r, id,
+                     data[32], request_reply0[r][32]));
+    if (data[33] !== request_reply0[r][33])
+      fail($sformatf("eco %s: request %0d (ID %0d) reply frame has early end %0d, expected %0d", eco_group(phase), r,
+                     id, data[33], request_reply0[r][33]));
+    if (phase == ECO_S4 && next_descriptor[r] != 4)
+      fail($sformatf("eco %s: request %0d (ID %0d) sent %0d descriptors, expected 4 ending at w4", eco_group(phase), r,
+                     id, next_descriptor[r]));
+  endfunction
+
+  function automatic void eco_ring_entry(input logic [63:0] entry);
+    int id = int'(entry[9:0]);
+    int r;
+    int phase;
+    if (!eco_reply_owner.exists(id))
+      return;
+    r = eco_reply_owner[id];
+    eco_reply_owner.delete(id);
+    phase = request_phase[r];
+    if (entry[10] !== request_reply1[r][74])
+      fail($sformatf("eco %s: request %0d (ID %0d) reply descriptor has error %0d, expected %0d", eco_group(phase), r,
+                     id, entry[10], request_reply1[r][74]));
+    if (entry[11] !== request_reply1[r][75])
+      fail($sformatf("eco %s: request %0d (ID %0d) reply descriptor has early end %0d, expected %0d", eco_group(phase),
+                     r, id, entry[11], request_reply1[r][75]));
+    if (phase >= ECO_PHASE && phase < ECO_PHASE + ECO_GROUPS) begin
+      eco_checked[phase - ECO_PHASE]++;
+      if (entry[11] === 1'b1)
+        eco_early_seen[phase - ECO_PHASE]++;
+    end
+  endfunction
+
+  function automatic void eco_segment_read(input logic [63:0] address);
+    int r;
+    if (!eco_stale_owner.exists(longint'(address)))
+      return;
+    r = eco_stale_owner[longint'(address)];
+    if (request_state[r] == ACTIVE)
+      fail($sformatf("eco %s: request %0d (ID %0d) ended early, and a segment read at %016x follows its stale chain element",
+                     eco_group(request_phase[r]), r, request_id[r], address));
+  endfunction
+
+  function automatic int eco_frames_landed(input int phase);
+    int count = 0;
+    for (int r = 0; r < request_total; r++)
+      if (request_phase[r] == phase && frame_end_cycle[r] >= 0)
+        count++;
+    return count;
+  endfunction
+
+  function automatic void eco_descriptor(input logic [255:0] data);
+    int r = active[data[137:128]];
+    if (r < 0)
+      return;
+    if (!reg_rst_n && request_phase[r] == ECO_REG_RESET)
+      eco_reg_reset_descriptors++;
+    if (data[168])
+      eco_last_cycle[r] = cycle;
+    if (int'(data[159:144]) == frame_descriptors(r) - 1)
+      eco_frame_end_cycle[r] = cycle;
+  endfunction
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      eco_reply_owner.delete();
+    if (eco_on && host_rd_valid === 1'b1 && host_rd_ready === 1'b1 && host_rd_req[91] === 1'b1)
+      eco_segment_read(host_rd_req[63:0]);
+    if (eco_on && be_desc_valid === 1'b1 && be_desc_ready === 1'b1)
+      eco_descriptor(be_desc_data);
+    if (eco_on && host_wr_valid === 1'b1 && host_wr_ready === 1'b1) begin
+      if (in_ring(ring_base, host_wr_addr)) begin
+        for (int lane = 0; lane < 4; lane++)
+          if (host_wr_strb[8 * lane +: 8] == 8'hFF)
+            eco_ring_entry(host_wr_data[64 * lane +: 64]);
+      end else if (!host_wr_last)
+        eco_reply_frame(host_wr_data);
+    end
+  end
+
+  task automatic eco_wait_segment_reads(input int count, input int start);
+    int waited = 0;
+    while (u_host.segment_reads - start < count) begin
+      @(posedge clk);
+      if (++waited == ECO_LIMIT) begin
+        fail($sformatf("bench: %0d of %0d segment reads seen in %0d cycles", u_host.segment_reads - start, count,
+                       ECO_LIMIT));
+        return;
+      end
+    end
+  endtask
+
+  // Finding V4 needs, in every lane, an early end in the frame walker between the landing of the chained
+  // request's segment and its last descriptor. Chained frames take the lanes in turn, so with one request of
+  // each kind a lane that holds when every early end falls between the last segment's landing and the first
+  // last descriptor of a chained request.
+  task automatic eco_v4_window();
+    int lanes_taken [int];
+    longint landed = -1;
+    longint chained_end = -1;
+    longint early_first = -1;
+    longint early_last = -1;
+    for (int r = 0; r < request_total; r++) begin
+      if (request_phase[r] == ECO_V4_CHAINED) begin
+        lanes_taken[request_lane[r]] = 1;
+        if (segment_landed_cycle[r] > landed)
+          landed = segment_landed_cycle[r];
+        if (chained_end < 0 || eco_last_cycle[r] < chained_end)
+          chained_end = eco_last_cycle[r];
+      end
+      if (request_phase[r] == ECO_V4_EARLY) begin
+        if (early_first < 0 || eco_frame_end_cycle[r] < early_first)
+          early_first = eco_frame_end_cycle[r];
+        if (eco_frame_end_cycle[r] > early_last)
+          early_last = eco_frame_end_cycle[r];
+      end
+    end
+    $display("eco: V4 segments landed by cycle %0d in %0d lanes, early ends at cycles %0d to %0d, first chained last descriptor at %0d",
+             landed, lanes_taken.num(), early_first, early_last, chained_end);
+    if (lanes_taken.num() != lanes || lanes_taken.exists(-1))
+      fail($sformatf("eco %s: %0d chained frames landed in %0d lanes of %0d, which chained frames take in turn",
+                     eco_group(ECO_V4_CHAINED), phase_size(ECO_V4_CHAINED), lanes_taken.num(), lanes));
+    if (early_first <= landed || early_last >= chained_end)
+      fail("bench: V4 early ends fall outside the chain walks of their lanes");
+  endtask
+
+  // cycle of the last beat of the read that a request's walk waits for last, its frame or its first segment
+  function automatic longint eco_walk_start(input int r);
+    return frame_descriptors(r) < request_descriptors[r] ? segment_landed_cycle[r] : frame_end_cycle[r];
+  endfunction
+
+  task automatic eco_wait_request(input int r, input string what);
+    int waited = 0;
+    while (!settled(r) && waited < ECO_LIMIT) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!settled(r))
+      fail($sformatf("bench: %s: request %0d not settled in %0d cycles", what, r, ECO_LIMIT));
+  endtask
+
+  // Each request of the phase is posted alone and a core reset falls a cycle later into its walk than into
+  // the one before. The request of the next phase with the same ID is posted as the reset rises, so that its
+  // post is offered from the first cycle after the reset.
+  task automatic eco_reset_sweep(input int phase, input int next, input bit both);
+    int offset = 0;
+    for (int r = 0; r < request_total; r++) begin
+      int waited = 0;
+      int again = -1;
+      if (request_phase[r] != phase)
+        continue;
+      for (int n = 0; n < request_total; n++)
+        if (request_phase[n] == next && request_id[n] == request_id[r])
+          again = n;
+      u_host.post_queue.push_back(r);
+      while (eco_walk_start(r) < 0 && waited < ECO_LIMIT) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (eco_walk_start(r) < 0)
+        fail($sformatf("bench: %s: request %0d never landed", eco_group(phase), r));
+      repeat (offset) @(posedge clk);
+      fork
+        core_reset(16);
+        if (both)
+          reg_reset(4);
+        begin
+          logic [31:0] value;
+          int number;
+          @(posedge rst_n);
+          if (again >= 0)
+            u_host.post_queue.push_back(again);
+          number = reg_post(0, REPLIES, '0);
+          reg_wait(number, value);
+          if (value !== 0)
+            fail($sformatf("eco %s: REPLIES reads %08x in the first access after the reset", eco_group(phase), value));
+        end
+      join
+      $display("eco: %s: request %0d (ID %0d) reset %0d cycles after its walk could start, with %0d of %0d descriptors taken",
+               eco_group(phase), r, request_id[r], offset, next_descriptor[r], request_descriptors[r]);
+      if (again >= 0)
+        eco_wait_request(again, eco_group(next));
+      offset++;
+    end
+  endtask
+
+  // Four long walks fill the walk slots of each lane, and under a slow back-end the next two walks of the lane
+  // land in the slots' other halves, which lie below the last long walk's. When it ends, the chain walker wraps
+  // round to the lower of the two ready halves and must take that half's length and chain offset.
+  task automatic eco_wrapped_halves();
+    int start = u_host.segment_reads;
+    int waited = 0;
+    bit ready = 0;
+    u_host.hold_segments = 1;
+    u_backend.ready_percent = 20;
+    queue_phase(ECO_LONG_WALKS);
+    eco_wait_segment_reads(phase_size(ECO_LONG_WALKS), start);
+    u_host.release_segments = phase_size(ECO_LONG_WALKS);
+    queue_phase(ECO_WRAPPED);
+    eco_wait_segment_reads(phase_size(ECO_LONG_WALKS) + phase_size(ECO_WRAPPED), start);
+    while (!ready && waited < ECO_LIMIT) begin
+      int open [int];
+      @(posedge clk);
+      waited++;
+      for (int r = 0; r < request_total; r++)
+        if (request_phase[r] == ECO_LONG_WALKS && !last_seen[r])
+          open[request_lane[r]] = open.exists(request_lane[r]) ? open[request_lane[r]] + 1 : 1;
+      ready = open.num() == lanes;
+      foreach (open[lane])
+        if (open[lane] != 1)
+          ready = 0;
+    end
+    if (!ready)
+      fail($sformatf("bench: %s: the last long walk of each lane was not reached", eco_group(ECO_WRAPPED)));
+    $display("eco: %s: segments released at cycle %0d with one long walk left in each lane", eco_group(ECO_WRAPPED),
+             cycle);
+    u_host.release_segments = phase_size(ECO_WRAPPED);
+    while (u_host.release_segments > 0)
+      @(posedge clk);
+    u_host.hold_segments = 0;
+    wait_phase(ECO_LONG_WALKS);
+    wait_phase(ECO_WRAPPED);
+    u_backend.ready_percent = 100;
+  endtask
+
+  task automatic eco_wait_last(input int phase);
+    int waited = 0;
+    bit open = 1;
+    while (open && waited < ECO_LIMIT) begin
+      @(posedge clk);
+      waited++;
+      open = u_host.post_queue.size() > 0 || u_host.post_busy;
+      for (int r = 0; r < request_total && !open; r++)
+        if (request_phase[r] == phase && !last_seen[r])
+          open = 1;
+    end
+    if (open)
+      fail($sformatf("bench: %s: last descriptors not all taken in %0d cycles", eco_group(phase), ECO_LIMIT));
+  endtask
+
+  function automatic void eco_report();
+    for (int phase = ECO_PHASE; phase < ECO_PHASE + ECO_GROUPS; phase++) begin
+      int size = phase_size(phase);
+      int replied = 0;
+      int checked = eco_checked[phase - ECO_PHASE];
+      for (int r = 0; r < request_total; r++)
+        if (request_phase[r] == phase && request_state[r] == REPLIED)
+          replied++;
+      $display("eco: %s: %0d of %0d requests replied and checked, %0d with early end", eco_group(phase), checked,
+               size, eco_early_seen[phase - ECO_PHASE]);
+      if (checked != replied || (replied == 0 || replied != size) && !eco_reset_group(phase))
+        fail($sformatf("eco %s: %0d replies checked, %0d replied, %0d posted", eco_group(phase), checked, replied,
+                       size));
+    end
+  endfunction
+
+  task automatic test_eco();
+    logic [31:0] value;
+    int start;
+    int number;
+
+    program_ring(64'h0);
+    for (int r = 0; r < request_total; r++)
+      if (request_phase[r] >= ECO_PHASE)
+        eco_find_stale(r);
+    $display("eco: %0d requests leave a stale chain element", eco_stale_owner.num());
+    eco_on = 1;
+
+    // S4, then the next users of its IDs
+    queue_phase(ECO_S4);
+    wait_phase(ECO_S4);
+    queue_phase(ECO_S4_NEXT);
+    wait_phase(ECO_S4_NEXT);
+    settle(50);
+    check_counters("after S4 and the next users of its IDs");
+
+    // walks alone in the engine, whose later segments start in the half of the one before
+    for (int r = 0; r < request_total; r++)
+      if (request_phase[r] == ECO_SEGMENTS_ALONE) begin
+        u_host.post_queue.push_back(r);
+        eco_wait_request(r, eco_group(ECO_SEGMENTS_ALONE));
+      end
+    eco_wrapped_halves();
+
+    // V4
+    start = u_host.segment_reads;
+    queue_phase(ECO_V4_CHAINED);
+    eco_wait_segment_reads(lanes, start);
+    queue_phase(ECO_V4_EARLY);
+    wait_phase(ECO_V4_CHAINED);
+    wait_phase(ECO_V4_EARLY);
+    eco_v4_window();
+
+    // early ends in segments, with the next requests of the lanes walked behind them
+    start = u_host.segment_reads;
+    queue_phase(ECO_SEGMENT_EARLY);
+    eco_wait_segment_reads(phase_size(ECO_SEGMENT_EARLY), start);
+    queue_phase(ECO_AFTER_SEGMENT);
+    wait_phase(ECO_SEGMENT_EARLY);
+    wait_phase(ECO_AFTER_SEGMENT);
+
+    // early-end status held in the tracking table while later requests of its bank are written
+    u_backend.delay_low = 1500;
+    u_backend.delay_high = 1500;
+    queue_phase(ECO_HELD);
+    wait_phase(ECO_HELD);
+    u_backend.delay_low = 8;
+    u_backend.delay_high = 8;
+    queue_phase(ECO_HELD_NEXT);
+    wait_phase(ECO_HELD_NEXT);
+    settle(50);
+    check_counters("after the ECO walk cases");
+
+    // rst_n during early-ending walks, then the same IDs from the first cycle after it
+    u_host.latency = 100;
+    eco_reset_sweep(ECO_CORE_RESET, ECO_CORE_RESET_NEXT, 0);
+    wait_phase(ECO_CORE_RESET_NEXT);
+
+    // rst_n while early ends wait for their back-end completions
+    u_backend.delay_low = 3000;
+    u_backend.delay_high = 3000;
+    queue_phase(ECO_LATE_RESET);
+    eco_wait_last(ECO_LATE_RESET);
+    settle(20);
+    fork
+      core_reset(16);
+      after_core_reset("rst_n after early ends, before their replies", ECO_LATE_RESET_NEXT);
+    join
+    u_backend.delay_low = 8;
+    u_backend.delay_high = 8;
+    wait_phase(ECO_LATE_RESET_NEXT);
+    settle(50);
+    check_counters("after the core resets");
+
+    // reg_rst_n while the walks of a burst of early ends go on, and a register access from the first cycle after it
+    queue_phase(ECO_REG_RESET);
+    while (eco_frames_landed(ECO_REG_RESET) == 0)
+      @(posedge clk);
+    fork
+      reg_reset(4);
+      begin
+        logic [31:0] value;
+        int number;
+        @(posedge reg_rst_n);
+        number = reg_post(0, IDENT, '0);
+        reg_wait(number, value);
+        if (value !== 32'h4D51_0000 + 32'(lanes))
+          fail($sformatf("eco %s: IDENT reads %08x in the first access after it", eco_group(ECO_REG_RESET), value));
+      end
+    join
+    $display("eco: %s: %0d descriptors of the burst taken while reg_rst_n was low", eco_group(ECO_REG_RESET), eco_reg_reset_descriptors);
+    if (eco_reg_reset_descriptors == 0)
+      fail($sformatf("bench: %s: no descriptor taken during the reset", eco_group(ECO_REG_RESET)));
+    reg_expect(CONTROL, 32'h80, "CONTROL after reg_rst_n during early-ending walks");
+    reg_write_word(SCRATCH, 32'hEA21_E0D0);
+    reg_expect(SCRATCH, 32'hEA21_E0D0, "SCRATCH after reg_rst_n during early-ending walks");
+    wait_phase(ECO_REG_RESET);
+
+    // both resets into early-ending walks
+    eco_reset_sweep(ECO_BOTH_RESETS, ECO_BOTH_RESETS_NEXT, 1);
+    wait_phase(ECO_BOTH_RESETS_NEXT);
+    settle(100);
+    reg_expect(SCRATCH, 0, "SCRATCH after both resets");
+    check_counters("after the ECO reset cases");
+    eco_report();
+  endtask
