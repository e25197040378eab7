`timescale 1ns / 1ps

// the clock period comes from a plusarg, so no delay is known at compile time
/* verilator lint_off ZERODLY */
module mqe_tb;
  import mqe_tb_pkg::*;

  localparam logic [7:0] IDENT = 8'h00;
  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] RING_BASE_LO = 8'h08;
  localparam logic [7:0] RING_BASE_HI = 8'h0C;
  localparam logic [7:0] SCRATCH = 8'h10;
  localparam logic [7:0] REFUSED = 8'h20;
  localparam logic [7:0] ERRORS = 8'h24;
  localparam logic [7:0] REPLIES = 8'h28;
  localparam logic [7:0] DISCARDS = 8'h2C;
  localparam logic [7:0] DROPPED = 8'h30;

  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE = 1.37;
  localparam int STREAM = 2;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  logic host_post_valid, host_post_ready;
  logic [63:0] host_post_data;
  logic host_free_valid, host_free_ready;
  logic [63:0] host_free_data;
  logic host_rd_valid, host_rd_ready;
  logic [127:0] host_rd_req;
  logic host_cpl_valid, host_cpl_ready;
  logic [255:0] host_cpl_data;
  logic [11:0] host_cpl_tag;
  logic host_cpl_last, host_cpl_error;
  logic host_wr_valid, host_wr_ready;
  logic [63:0] host_wr_addr;
  logic [255:0] host_wr_data;
  logic [31:0] host_wr_strb;
  logic host_wr_last;
  logic be_desc_valid, be_desc_ready;
  logic [255:0] be_desc_data;
  logic be_cpl_valid, be_cpl_ready;
  logic [127:0] be_cpl_data;
  logic reg_req = 0;
  logic reg_ack;
  logic reg_write = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  real period_ns;
  string test;
  int seed;
  longint timeout_cycles;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    cycle = 0;
    forever begin
      #(period_ns / 2);
      cycle++;
      clk = 1;
      #(period_ns / 2);
      clk = 0;
    end
  end

  longint reg_cycle = 0;
  initial begin
    #(REG_PHASE);
    forever begin
      reg_cycle++;
      reg_clk = 1;
      #(REG_PERIOD / 2);
      reg_clk = 0;
      #(REG_PERIOD / 2);
    end
  end

  mqe dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .host_post_valid(host_post_valid),
    .host_post_ready(host_post_ready),
    .host_post_data(host_post_data),
    .host_free_valid(host_free_valid),
    .host_free_ready(host_free_ready),
    .host_free_data(host_free_data),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_req(host_rd_req),
    .host_cpl_valid(host_cpl_valid),
    .host_cpl_ready(host_cpl_ready),
    .host_cpl_data(host_cpl_data),
    .host_cpl_tag(host_cpl_tag),
    .host_cpl_last(host_cpl_last),
    .host_cpl_error(host_cpl_error),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_addr(host_wr_addr),
    .host_wr_data(host_wr_data),
    .host_wr_strb(host_wr_strb),
    .host_wr_last(host_wr_last),
    .be_desc_valid(be_desc_valid),
    .be_desc_ready(be_desc_ready),
    .be_desc_data(be_desc_data),
    .be_cpl_valid(be_cpl_valid),
    .be_cpl_ready(be_cpl_ready),
    .be_cpl_data(be_cpl_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  mqe_tb_host u_host (
    .clk(clk),
    .rst_n(rst_n),
    .host_post_valid(host_post_valid),
    .host_post_ready(host_post_ready),
    .host_post_data(host_post_data),
    .host_free_valid(host_free_valid),
    .host_free_ready(host_free_ready),
    .host_free_data(host_free_data),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_req(host_rd_req),
    .host_cpl_valid(host_cpl_valid),
    .host_cpl_ready(host_cpl_ready),
    .host_cpl_data(host_cpl_data),
    .host_cpl_tag(host_cpl_tag),
    .host_cpl_last(host_cpl_last),
    .host_cpl_error(host_cpl_error),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_addr(host_wr_addr),
    .host_wr_data(host_wr_data),
    .host_wr_strb(host_wr_strb),
    .host_wr_last(host_wr_last)
  );

  mqe_tb_backend u_backend (
    .clk(clk),
    .rst_n(rst_n),
    .be_desc_valid(be_desc_valid),
    .be_desc_ready(be_desc_ready),
    .be_desc_data(be_desc_data),
    .be_cpl_valid(be_cpl_valid),
    .be_cpl_ready(be_cpl_ready),
    .be_cpl_data(be_cpl_data)
  );

  // reset windows of the core ports
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_done = 0;

  function automatic void window_check(input string port, input logic valid, input logic ready);
    if (valid === 1'b1 && ready === 1'b1)
      fail($sformatf("%s transfer at edge %0d %s rst_n %s", port,
                     rst_n ? core_high_edges : core_low_edges, rst_n ? "after" : "into", rst_n ? "rose" : "fell"));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges == 1 && core_low_edges > 0) begin
        core_reset_seen();
        core_reset_done = 1;
      end
      core_low_edges = 0;
    end

    // with test_mode set the reset acts directly, so the port flops clear at edge 1 and leave reset at once
    if (!rst_n && core_low_edges >= (test_mode ? 2 : 4) || rst_n && core_reset_done && core_high_edges <= 4 && !test_mode)
    begin
      window_check("host_post", host_post_valid, host_post_ready);
      window_check("host_free", host_free_valid, host_free_ready);
      window_check("host_rd", host_rd_valid, host_rd_ready);
      window_check("host_cpl", host_cpl_valid, host_cpl_ready);
      window_check("host_wr", host_wr_valid, host_wr_ready);
      window_check("be_desc", be_desc_valid, be_desc_ready);
      window_check("be_cpl", be_cpl_valid, be_cpl_ready);
    end

    if (checking && (!rst_n && core_low_edges >= 4 || rst_n && core_high_edges > 4)
        && $isunknown({host_post_ready, host_free_ready, host_rd_valid, host_cpl_ready, host_wr_valid,
                       be_desc_valid, be_cpl_ready}))
      fail($sformatf("valid or ready output unknown: host_post_ready %b host_free_ready %b host_rd_valid %b host_cpl_ready %b host_wr_valid %b be_desc_valid %b be_cpl_ready %b",
                     host_post_ready, host_free_ready, host_rd_valid, host_cpl_ready, host_wr_valid, be_desc_valid,
                     be_cpl_ready));
  end

  // register port master and monitor
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    int number;
  } access_t;

  access_t reg_queue [$];
  logic [31:0] reg_result [int];
  int reg_issued = 0;
  bit reg_pending = 0;
  access_t reg_current;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  bit reg_reset_done = 0;
  bit reg_ack_before = 0;
  int reg_gap = 0;
  int reg_idle = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      reg_high_edges++;
      if (reg_high_edges == 1 && reg_low_edges > 0)
        reg_reset_done = 1;
      reg_low_edges = 0;
    end

    if (reg_req === 1'b1 && reg_ack === 1'b1) begin
      if (trace)
        $display("TRACE %0d reg %0d %02x %08x %08x", reg_cycle, reg_current.write, reg_current.address,
                 reg_current.data, reg_rdata);
      if (!reg_rst_n && reg_low_edges >= (test_mode ? 2 : 4) || reg_rst_n && reg_reset_done && reg_high_edges <= 4
          && !test_mode)
        fail($sformatf("register access acknowledged at reg_clk edge %0d %s reg_rst_n %s",
                       reg_rst_n ? reg_high_edges : reg_low_edges, reg_rst_n ? "after" : "into",
                       reg_rst_n ? "rose" : "fell"));
      reg_result[reg_current.number] = reg_rdata;
      reg_pending = 0;
    end
    if (checking && reg_rst_n && reg_high_edges > 4) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      else if (reg_ack && !reg_req)
        fail("reg_ack without reg_req");
      else if (reg_ack && reg_ack_before)
        fail("reg_ack high in two cycles in a row");
    end
    reg_ack_before = reg_ack === 1'b1;

    if (!reg_pending)
      reg_idle++;
    if (!reg_pending && reg_queue.size() > 0 && reg_idle > reg_gap) begin
      reg_idle = 0;
      reg_current = reg_queue.pop_front();
      reg_pending = 1;
      reg_write <= reg_current.write;
      reg_addr <= reg_current.address;
      reg_wdata <= reg_current.data;
    end
    reg_req <= reg_pending;
  end

  function automatic int reg_post(input bit write, input logic [7:0] address, input logic [31:0] data);
    access_t access;
    access.write = write;
    access.address = address;
    access.data = data;
    access.number = reg_issued++;
    reg_queue.push_back(access);
    return access.number;
  endfunction

  task automatic reg_wait(input int number, output logic [31:0] value);
    int waited = 0;
    while (!reg_result.exists(number)) begin
      @(posedge reg_clk);
      if (++waited == 5000) begin
        fail($sformatf("register access %0d not acknowledged in 5,000 reg_clk cycles", number));
        finish_run();
      end
    end
    value = reg_result[number];
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_wait(reg_post(0, address, '0), value);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_wait(reg_post(1, address, value), ignored);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02x (%s) reads %08x, expected %08x", address, what, value, expected));
  endtask

  // resets, asserted and released at a random point inside a cycle
  task automatic core_reset(input int cycles);
    real fraction = 0.1 + 0.8 * real'(random_range(STREAM, 0, 1000)) / 1000.0;
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1;
  endtask

  task automatic reg_reset(input int cycles);
    real fraction = 0.1 + 0.8 * real'(random_range(STREAM, 0, 1000)) / 1000.0;
    @(posedge reg_clk);
    #(REG_PERIOD * fraction);
    reg_rst_n = 0;
    repeat (cycles) @(posedge reg_clk);
    #(REG_PERIOD * fraction);
    reg_rst_n = 1;
  endtask

  // run control
  bit finished = 0;
  longint last_progress_cycle = 0;
  int last_progress_replies = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (failures > 0)
      report_open();
    $display("summary: test %s, %0d cycles, %0d requests, %0d replies, %0d killed by reset, %0d descriptors, %0d reads",
             test, cycle, request_total, replies_done, killed_total, u_backend.descriptors, u_host.reads_taken);
    if (failures > 0) begin
      $error("%0d checks failed", failures);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (cycle >= timeout_cycles && timeout_cycles > 0) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
        finish_run();
      end
      if (replies_done != last_progress_replies || !core_reset_done) begin
        last_progress_replies = replies_done;
        last_progress_cycle = cycle;
      end else if (cycle - last_progress_cycle > 20000 && phase_open()) begin
        fail("watchdog: no reply for 20,000 cycles while requests are in use");
        finish_run();
      end
    end
  end

  function automatic bit phase_open();
    for (int id = 0; id < IDS; id++)
      if (active[id] >= 0)
        return 1;
    return 0;
  endfunction

  function automatic bit settled(input int r);
    return request_state[r] == REPLIED || request_state[r] == POST_REFUSED || request_state[r] == KILLED;
  endfunction

  task automatic queue_phase(input int phase);
    for (int r = 0; r < request_total; r++)
      if (request_phase[r] == phase)
        u_host.post_queue.push_back(r);
  endtask

  function automatic int phase_size(input int phase);
    int count = 0;
    for (int r = 0; r < request_total; r++)
      if (request_phase[r] == phase)
        count++;
    return count;
  endfunction

  task automatic wait_phase(input int phase);
    bit open = 1;
    while (open) begin
      repeat (16) @(posedge clk);
      open = u_host.post_queue.size() > 0 || u_host.post_busy;
      for (int r = 0; r < request_total && !open; r++)
        if (request_phase[r] == phase && !settled(r))
          open = 1;
    end
  endtask

  task automatic wait_replies(input int count);
    int target = replies_done + count;
    while (replies_done < target)
      @(posedge clk);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic void report_open();
    int shown = 0;
    for (int r = 0; r < request_total; r++)
      if (request_state[r] != WAITING && !settled(r) && shown < 8) begin
        shown++;
        $display("open: request %0d ID %0d state %s, %0d of %0d descriptors, completion %0d", r, request_id[r],
                 request_state[r].name(), next_descriptor[r], request_descriptors[r], completion_taken[r]);
      end
  endfunction

  task automatic program_ring(input logic [63:0] base);
    reg_write_word(RING_BASE_LO, base[31:0]);
    reg_write_word(RING_BASE_HI, base[63:32]);
    ring_base = base;
  endtask

  task automatic check_counters(input string when);
    logic [31:0] value;
    reg_expect(REFUSED, 32'(expect_refused), {"REFUSED ", when});
    reg_expect(ERRORS, 32'(expect_errors), {"ERRORS ", when});
    reg_expect(REPLIES, 32'(expect_replies & 16'hFFFF), {"REPLIES ", when});
    reg_expect(DROPPED, 32'(expect_dropped), {"DROPPED ", when});
    reg_read(DISCARDS, value);
    $display("counters %s: refused %0d errors %0d replies %0d dropped %0d discards %0d", when, expect_refused,
             expect_errors, expect_replies, expect_dropped, value);
  endtask

  function automatic real interval(input int first, input int last);
    if (last <= first || last >= last_descriptor_times.size()) begin
      fail($sformatf("interval: only %0d requests completed, window %0d to %0d", last_descriptor_times.size(), first,
                     last));
      return -1.0;
    end
    return real'(last_descriptor_times[last] - last_descriptor_times[first]) / real'(last - first);
  endfunction

  // tests

  // window between the only descriptors of two single-element requests, in post order
  function automatic real request_interval(input int first, input int last);
    for (int i = 0; i < 2; i++) begin
      int r = i == 0 ? first : last;
      if (r >= request_total || request_descriptors[r] != 1 || first_descriptor_cycle[r] < 0) begin
        fail($sformatf("bench: window end %0d is not a single-element request with its descriptor taken", r));
        return -1.0;
      end
    end
    return real'(first_descriptor_cycle[last] - first_descriptor_cycle[first]) / real'(last - first);
  endfunction

  task automatic test_workload();
    int warmup = parameter_or(PARAMETER_WARMUP, 400);
    int split = parameter_or(PARAMETER_SPLIT, 1100);
    int measure = parameter_or(PARAMETER_MEASURE, 1800);
    int stall_at = parameter_or(PARAMETER_STALL_AT, 1450);
    real steady, stalled;
    longint stall_cycle;
    queue_phase(0);
    while (first_descriptor_cycle[stall_at] < 0)
      @(posedge clk);
    u_backend.stall_remaining = 2;
    stall_cycle = cycle;
    wait_phase(0);
    steady = request_interval(warmup, split);
    stalled = request_interval(split, measure);
    $display("workload: descriptors of requests %0d, %0d and %0d taken at cycles %0d, %0d and %0d",
             warmup, split, measure, first_descriptor_cycle[warmup], first_descriptor_cycle[split],
             first_descriptor_cycle[measure]);
    $display("workload: %.4f cycles a request from request %0d to %0d, %.4f from %0d to %0d across the 2-cycle be_desc stall after request %0d at cycle %0d",
             steady, warmup, split, stalled, split, measure, stall_at, stall_cycle);
    if (steady >= 0 && stalled >= 0)
      $display("FIGURE unchained_interval %.3f", steady > stalled ? steady : stalled);
  endtask

  task automatic test_chained();
    int warmup = parameter_or(PARAMETER_WARMUP, 100);
    int measure = parameter_or(PARAMETER_MEASURE, 360);
    real value;
    queue_phase(0);
    wait_phase(0);
    value = interval(warmup, measure);
    $display("chained: %.3f cycles a request from request %0d to %0d, bound %.1f at %0d lanes", value, warmup, measure,
             1280.0 / (4.0 * lanes), lanes);
    if (value >= 0)
      $display("FIGURE chained_interval %.3f", value);
  endtask

  // every third request chained, measured in whole rounds of 4 x LANES chained requests
  task automatic test_interleaved();
    int warmup = parameter_or(PARAMETER_WARMUP, 432);
    int measure = parameter_or(PARAMETER_MEASURE, 792);
    real value;
    queue_phase(0);
    wait_phase(0);
    value = interval(warmup, measure);
    $display("interleaved: %.3f cycles a request from request %0d to %0d, every third chained, %.3f a chained request",
             value, warmup, measure, 3.0 * value);
    if (value >= 0)
      $display("FIGURE interleaved_interval %.3f", value);
  endtask

  task automatic test_pool();
    logic [31:0] value;
    pool_check_on = 1;
    reg_write_word(CONTROL, 32'h1FF);
    u_backend.ready_low = 1;
    queue_phase(0);
    while (u_host.cpl_beats < 4 * 420 && cycle < 8000)
      @(posedge clk);
    $display("pool: be_desc released at cycle %0d after %0d completion beats", cycle, u_host.cpl_beats);
    u_backend.ready_low = 0;
    wait_phase(0);
    reg_read(DISCARDS, value);
    $display("pool: %0d frames discarded on landing and read again", value);
    pool_check();
  endtask

  // capacity: the pool, the waiting rule of the frame-read throttle and the merge of the walkers

  function automatic longint last_move();
    return u_host.last_activity > u_backend.last_taken ? u_host.last_activity : u_backend.last_taken;
  endfunction

  task automatic wait_quiet(input int cycles);
    while (u_host.frame_reads_pending() > 0 || cycle - last_move() < cycles)
      @(posedge clk);
  endtask

  // A chained frame gives its pool slot back when its walk passes the chain element. While every walk slot
  // waits for its segment, a walk passes only once its data descriptors have been taken, so once the ports
  // are quiet the frames that have sent all their data descriptors are exactly those that hold no slot.
  function automatic int frames_passed(input int phase);
    int count = 0;
    for (int r = 0; r < request_total; r++)
      if (request_phase[r] == phase && (request_state[r] == ACTIVE || request_state[r] == REPLIED)
          && frame_descriptors(r) > 0 && next_descriptor[r] >= frame_descriptors(r))
        count++;
    return count;
  endfunction

  function automatic int frames_passed_after(input int phase, input longint after);
    int count = 0;
    for (int r = 0; r < request_total; r++)
      if (request_phase[r] == phase && passed_cycle[r] > after && frame_descriptors(r) > 0
          && next_descriptor[r] >= frame_descriptors(r))
        count++;
    return count;
  endfunction

  task automatic hold_walks(input int phase, output int landed, output int passed);
    int start = u_host.frames_landed;
    u_host.latency = 1280;
    u_host.hold_segments = 1;
    queue_phase(phase);
    wait_quiet(2000);
    landed = u_host.frames_landed - start;
    passed = frames_passed(phase);
  endtask

  // a short host latency while the walks drain keeps the run short
  task automatic release_walks();
    u_host.latency = 64;
    u_host.hold_segments = 0;
  endtask

  // Walks are let go one at a time, from before the pool fills until the last frames land, about four
  // landings apart. Once the pool is full, each slot given back is then the only free one for a few landings.
  task automatic fill_pool(input int phase);
    logic [31:0] discards_before, discards_after;
    int landed, passed, expected, start, late;
    reg_read(DISCARDS, discards_before);
    start = u_host.frames_landed;
    u_host.latency = 1280;
    u_host.hold_segments = 1;
    queue_phase(phase);
    while (u_host.frames_landed - start - frames_passed(phase) < POOL_SLOTS - 60)
      @(posedge clk);
    while (u_host.frame_reads_pending() > 24) begin
      u_host.release_segments = 1;
      settle(16);
    end
    u_host.release_segments = 0;
    wait_quiet(2000);
    landed = u_host.frames_landed - start;
    passed = frames_passed(phase);
    late = frames_passed_after(phase, landing_log[$].first_beat - POOL_SETTLE);
    reg_read(DISCARDS, discards_after);
    expected = landed - POOL_SLOTS - passed + late;
    if (late != frames_passed_after(phase, landing_log[$].first_beat + POOL_SETTLE))
      fail($sformatf("bench: phase %0d: a walk gave its slot back within %0d cycles of the last frame's landing",
                     phase, POOL_SETTLE));
    $display("capacity: phase %0d, %0d frames landed, %0d gave their slot back (%0d after the last landing), %0d segment reads held, DISCARDS %0d to %0d at cycle %0d",
             phase, landed, passed, late, u_host.pending.size(), discards_before, discards_after, cycle);
    if (expected <= 0)
      fail($sformatf("bench: phase %0d: %0d frames landed and %0d gave their slot back, so the pool never filled",
                     phase, landed, passed));
    else if (discards_after - discards_before != 32'(expected))
      fail($sformatf("phase %0d: DISCARDS rose by %0d, expected %0d for %0d frames landed, %0d slots given back and 256 held",
                     phase, discards_after - discards_before, expected, landed, passed));
    release_walks();
    wait_phase(phase);
  endtask

  task automatic test_capacity();
    logic [31:0] discards_before, discards_after;
    int landed, passed, waiting, reads;
    longint span;
    fairness_on = 1;
    pool_check_on = 1;

    fill_pool(0);

    // 40 frames wait behind the held walks, and a burst of 16 posts follows
    reg_read(DISCARDS, discards_before);
    hold_walks(1, landed, passed);
    reg_read(DISCARDS, discards_after);
    waiting = landed - passed - lanes;
    $display("capacity: phase 1, %0d frames landed, %0d gave their slot back, %0d wait at cycle %0d", landed, passed,
             waiting, cycle);
    if (discards_after != discards_before)
      fail($sformatf("DISCARDS rose by %0d with only %0d frames landed", discards_after - discards_before, landed));
    if (waiting < 32)
      fail($sformatf("bench: only %0d frames wait, and the spacing of frame reads needs 32", waiting));
    // Each of these reads must come at least 16 cycles after the frame read before it, and together they must
    // also stay below the pace of the beat budget alone, 4 cycles a read. +strict_spacing changes nothing now.
    // The host holds host_rd_ready low in half the cycles, so that a read can wait in the engine's read buffer.
    reads = u_host.frame_reads;
    u_host.spacing_strict = 1;
    u_host.spacing_check = 1;
    u_host.rd_ready_percent = 50;
    queue_phase(2);
    while (u_host.frame_reads - reads < phase_size(2))
      @(posedge clk);
    u_host.rd_ready_percent = 100;
    u_host.spacing_check = 0;
    span = u_host.spacing_last - u_host.spacing_first;
    $display("capacity: %0d frame reads behind %0d waiting frames spanned %0d cycles, the closest two %0d cycles apart",
             phase_size(2), waiting, span, u_host.spacing_closest);
    if (span < 4 * (phase_size(2) - 1))
      fail($sformatf("%0d frame reads behind %0d waiting frames spanned %0d cycles, no slower than the beat budget alone allows",
                     phase_size(2), waiting, span));
    wait_quiet(100);
    release_walks();
    wait_phase(1);
    wait_phase(2);

    fill_pool(3);
    $display("capacity: a lane with segment elements ready waited for at most %0d other descriptors", fair_worst);
    pool_check();
    settle(100);
    check_counters("after the capacity cases");
  endtask

  task automatic test_latency();
    int worst = -1;
    for (int phase = 0; phase_size(phase) > 0; phase++) begin
      // a different start cycle for each request, so that the worst alignment is seen
      settle(random_range(STREAM, 0, 15));
      queue_phase(phase);
      wait_phase(phase);
      settle(50);
      for (int r = 0; r < request_total; r++)
        if (request_phase[r] == phase && request_state[r] == REPLIED) begin
          longint latency = first_descriptor_cycle[r] - frame_end_cycle[r];
          $display("latency: request %0d (%0d descriptors) frame landed at cycle %0d, first descriptor at %0d, %0d cycles",
                   r, request_descriptors[r], frame_end_cycle[r], first_descriptor_cycle[r], latency);
          if (frame_end_cycle[r] < 0 || first_descriptor_cycle[r] < 0)
            fail($sformatf("latency: request %0d has no frame or no descriptor", r));
          else if (latency > longint'(worst))
            worst = int'(latency);
        end
    end
    if (worst >= 0)
      $display("FIGURE idle_latency %0d", worst);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int numbers [$];
    logic [31:0] expected [$];
    bit checked [$];

    reg_expect(IDENT, 32'h4D51_0000 + 32'(lanes), "IDENT");
    reg_expect(CONTROL, 32'h0000_0080, "CONTROL after reset");
    reg_expect(RING_BASE_LO, 0, "RING_BASE_LO after reset");
    reg_expect(RING_BASE_HI, 0, "RING_BASE_HI after reset");
    reg_expect(SCRATCH, 0, "SCRATCH after reset");
    reg_expect(REFUSED, 0, "REFUSED after reset");
    reg_expect(ERRORS, 0, "ERRORS after reset");
    reg_expect(REPLIES, 0, "REPLIES after reset");
    reg_expect(DISCARDS, 0, "DISCARDS after reset");
    reg_expect(DROPPED, 0, "DROPPED after reset");
    for (int address = 'h14; address < 8'h20; address += 4)
      reg_expect(8'(address), 0, "unmapped");
    for (int address = 'h34; address < 'h100; address += 4)
      reg_expect(8'(address), 0, "unmapped");

    reg_write_word(SCRATCH, 32'hFFFF_FFFF);
    reg_expect(SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    reg_write_word(SCRATCH, 32'hA5A5_5A5A);
    reg_expect(SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    reg_write_word(RING_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(RING_BASE_LO, 32'hFFFF_E000, "RING_BASE_LO, bits 12:0 read 0");
    reg_write_word(RING_BASE_LO, 32'h5555_5555);
    reg_expect(RING_BASE_LO, 32'h5555_4000, "RING_BASE_LO");
    reg_write_word(RING_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(RING_BASE_HI, 32'hFFFF_FFFF, "RING_BASE_HI");
    reg_write_word(RING_BASE_HI, 32'h1234_5678);
    reg_expect(RING_BASE_HI, 32'h1234_5678, "RING_BASE_HI");
    reg_write_word(CONTROL, 32'h0000_01FF);
    reg_read(CONTROL, value);
    if (value[8:0] !== 9'h1FF)
      fail($sformatf("CONTROL reads %08x after writing 1FF", value));
    reg_write_word(CONTROL, 32'h0000_0055);
    reg_read(CONTROL, value);
    if (value[8:0] !== 9'h055)
      fail($sformatf("CONTROL reads %08x after writing 055", value));

    // read-only and unmapped writes change nothing
    reg_write_word(IDENT, 32'hFFFF_FFFF);
    reg_write_word(REFUSED, 32'hFFFF_FFFF);
    reg_write_word(ERRORS, 32'hFFFF_FFFF);
    reg_write_word(REPLIES, 32'hFFFF_FFFF);
    reg_write_word(DISCARDS, 32'hFFFF_FFFF);
    reg_write_word(DROPPED, 32'hFFFF_FFFF);
    for (int address = 'h14; address < 'h100; address += 4)
      if (address < 8'h20 || address >= 8'h34)
        reg_write_word(8'(address), 32'hDEAD_BEEF ^ 32'(address));
    reg_expect(IDENT, 32'h4D51_0000 + 32'(lanes), "IDENT after writes");
    reg_expect(REFUSED, 0, "REFUSED after a write");
    reg_expect(ERRORS, 0, "ERRORS after a write");
    reg_expect(REPLIES, 0, "REPLIES after a write");
    reg_expect(DISCARDS, 0, "DISCARDS after a write");
    reg_expect(DROPPED, 0, "DROPPED after a write");
    reg_expect(SCRATCH, 32'hA5A5_5A5A, "SCRATCH after unmapped writes");
    reg_expect(RING_BASE_LO, 32'h5555_4000, "RING_BASE_LO after unmapped writes");
    reg_expect(RING_BASE_HI, 32'h1234_5678, "RING_BASE_HI after unmapped writes");
    reg_read(CONTROL, value);
    if (value[8:0] !== 9'h055)
      fail($sformatf("CONTROL reads %08x after unmapped writes", value));
    for (int address = 'h14; address < 'h100; address += 4)
      if (address < 8'h20 || address >= 8'h34)
        reg_expect(8'(address), 0, "unmapped after a write");

    // back-to-back accesses, each started in the cycle after the last acknowledge
    numbers.push_back(reg_post(1, SCRATCH, 32'h0BAD_F00D));
    numbers.push_back(reg_post(0, SCRATCH, '0));
    expected.push_back('0);
    checked.push_back(0);
    expected.push_back(32'h0BAD_F00D);
    checked.push_back(1);
    numbers.push_back(reg_post(0, IDENT, '0));
    expected.push_back(32'h4D51_0000 + 32'(lanes));
    checked.push_back(1);
    numbers.push_back(reg_post(1, SCRATCH, 32'h1357_9BDF));
    expected.push_back('0);
    checked.push_back(0);
    numbers.push_back(reg_post(0, DROPPED, '0));
    expected.push_back(0);
    checked.push_back(1);
    numbers.push_back(reg_post(0, SCRATCH, '0));
    expected.push_back(32'h1357_9BDF);
    checked.push_back(1);
    numbers.push_back(reg_post(0, 8'h44, '0));
    expected.push_back(0);
    checked.push_back(1);
    foreach (numbers[i]) begin
      reg_wait(numbers[i], value);
      if (checked[i] && value !== expected[i])
        fail($sformatf("back-to-back access %0d reads %08x, expected %08x", i, value, expected[i]));
    end
    reg_write_word(CONTROL, 32'h80);

    // counters from traffic
    program_ring(64'h0000_0040_0000_6000);
    queue_phase(0);
    u_host.inject(12'h3FF, 2);
    u_host.inject(12'hFF8, 1);
    wait_phase(0);
    settle(100);
    check_counters("after traffic");
  endtask

  task automatic test_errors();
    u_host.inject(12'h3FE, 4);
    u_host.inject(12'h87F, 1);
    u_host.inject(12'h400, 2);
    u_host.inject(12'hC00, 3);
    queue_phase(0);
    wait_phase(0);
    settle(100);
    check_counters("after the fault cases");
    u_host.inject(12'h3FD, 4);
    settle(100);
    check_counters("after one more unknown tag");
  endtask

  task automatic test_flow();
    queue_phase(0);
    wait_phase(0);
    $display("flow: walk rules done at cycle %0d", cycle);

    u_backend.stall_cycles = 1500;
    u_backend.stall_after_first = 1;
    queue_phase(1);
    wait_phase(1);
    $display("flow: two-segment chains under a 1,500-cycle be_desc stall done at cycle %0d", cycle);

    u_host.free_target = 300;
    while (free_list.size() - frames_started < 256)
      @(posedge clk);
    settle(100);
    $display("flow: %0d reply-free addresses taken and unused, one request posted at cycle %0d",
             free_list.size() - frames_started, cycle);
    queue_phase(2);
    wait_phase(2);
    settle(100);
    u_host.free_target = 256;
    $display("flow: request after 300 reply-free posts replied at cycle %0d", cycle);

    queue_phase(3);
    wait_phase(3);
    $display("flow: request FIFO held full done at cycle %0d", cycle);
    settle(100);
    check_counters("after the flow cases");
  endtask

  // credits: lane-queue counts after failed frame reads, and the chain walker's turn over its ready halves

  // A failed frame read no longer waits, so with CONTROL at 0 the read of the next request must still go out.
  task automatic credit_failed_frames();
    int failed = -1;
    reg_write_word(CONTROL, 32'h0);
    for (int r = 0; r < request_total; r++) begin
      int waited = 0;
      if (request_phase[r] != 0)
        continue;
      u_host.post_queue.push_back(r);
      while (!settled(r) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (!settled(r)) begin
        if (failed >= 0)
          fail($sformatf("credits: request %0d (ID %0d) not replied in 5,000 cycles with CONTROL at 0 and no frame waiting, after the frame read of request %0d failed behind its first beat",
                         r, request_id[r], failed));
        else
          fail($sformatf("credits: request %0d (ID %0d) not replied in 5,000 cycles with CONTROL at 0", r,
                         request_id[r]));
        finish_run();
      end
      if (request_landing_fault[r])
        failed = r;
    end
    reg_write_word(CONTROL, 32'h80);
  endtask

  // A walk ends only after its last descriptor has been pushed towards the port, and at most TURN_BUFFER
  // descriptors can be taken between that push and the descriptor itself (128 in the dispatch FIFO, the stages
  // around it and the walker queues served in turn). So a segment that landed at least that many descriptors
  // before a walk's last descriptor was taken was ready when the walk ended.
  localparam int TURN_BUFFER = 160;
  localparam int TURN_SETTLE = 12;
  localparam int TURN_LONG = 1;
  localparam int TURN_WRAPPED = 2;
  bit turn_on = 0;
  int turn_taken = 0;
  int turn_half [int];
  int turn_lane [int];
  int turn_landed [int];
  int turn_end [int];
  int turn_order [16][$];
  int turn_long_taken [16];

  function automatic bit turn_request(input int r);
    return r >= 0 && (request_phase[r] == TURN_LONG || request_phase[r] == TURN_WRAPPED);
  endfunction

  always @(posedge clk) begin
    if (turn_on && host_rd_valid === 1'b1 && host_rd_ready === 1'b1 && host_rd_req[91] === 1'b1) begin
      longint key;
      key = read_key(host_rd_req[63:0], host_rd_req[79:64]);
      if (segment_owner.exists(key) && turn_request(segment_owner[key]) && !turn_half.exists(segment_owner[key]))
      begin
        turn_half[segment_owner[key]] = int'(host_rd_req[82:80]);
        turn_lane[segment_owner[key]] = int'(host_rd_req[86:83]);
      end
    end
    if (turn_on) begin
      foreach (turn_half[r])
        if (!turn_landed.exists(r) && segment_landed_cycle[r] >= 0 && cycle - segment_landed_cycle[r] >= TURN_SETTLE)
          turn_landed[r] = turn_taken;
    end
    if (turn_on && be_desc_valid === 1'b1 && be_desc_ready === 1'b1) begin
      int r;
      r = active[be_desc_data[137:128]];
      if (turn_request(r) && turn_half.exists(r)) begin
        if (int'(be_desc_data[159:144]) == frame_descriptors(r))
          turn_order[turn_lane[r]].push_back(r);
        if (be_desc_data[168])
          turn_end[r] = turn_taken;
        if (request_phase[r] == TURN_LONG)
          turn_long_taken[turn_lane[r]]++;
      end
      turn_taken++;
    end
  end

  // turn position, halves numbered by tag bits 2:0
  function automatic int turn_distance(input int from, input int half);
    return (half - from + 15) % 8;
  endfunction

  // After each walk, the walk started next is the first in turn of those known to be ready when it ended.
  function automatic void turn_check();
    for (int lane = 0; lane < lanes; lane++) begin
      int decided = 0;
      for (int i = 0; i + 1 < turn_order[lane].size(); i++) begin
        int ended = turn_order[lane][i];
        int chosen = turn_order[lane][i + 1];
        int from = turn_half[ended];
        bit known = 0;
        for (int j = i + 2; j < turn_order[lane].size(); j++) begin
          int other = turn_order[lane][j];
          if (turn_half[other] == from || !turn_landed.exists(other) || !turn_end.exists(ended)
              || turn_end[ended] - turn_landed[other] < TURN_BUFFER)
            continue;
          known = 1;
          if (turn_distance(from, turn_half[other]) < turn_distance(from, turn_half[chosen]))
            fail($sformatf("lane %0d: after the walk of request %0d in half %0d, request %0d in half %0d started ahead of request %0d in half %0d, whose segment had landed %0d descriptors before that walk's last",
                           lane, ended, from, chosen, turn_half[chosen], other, turn_half[other],
                           turn_end[ended] - turn_landed[other]));
        end
        decided += known;
      end
      $display("credits: lane %0d started its walks in halves%s, %0d choices among known ready walks", lane,
               turn_text(lane), decided);
      if (decided == 0)
        fail($sformatf("bench: lane %0d never chose among walks known to be ready", lane));
    end
  endfunction

  function automatic string turn_text(input int lane);
    string text = "";
    foreach (turn_order[lane][i])
      text = {text, $sformatf(" %0d", turn_half[turn_order[lane][i]])};
    return text;
  endfunction

  task automatic turn_wait_reads(input int count, input int start);
    int waited = 0;
    while (u_host.segment_reads - start < count && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (u_host.segment_reads - start < count)
      fail($sformatf("bench: %0d of %0d segment reads seen in 20,000 cycles", u_host.segment_reads - start, count));
  endtask

  // Four long walks take every walk slot of each lane under a slow back-end. Two more walks a lane are read into
  // the slots' other halves and held until half the long descriptors of every lane have been taken, so that
  // they land while the third or fourth long walk goes on.
  task automatic credit_turns();
    int start = u_host.segment_reads;
    int waited = 0;
    bit half_done = 0;
    turn_on = 1;
    u_host.hold_segments = 1;
    u_backend.ready_percent = 20;
    queue_phase(TURN_LONG);
    turn_wait_reads(phase_size(TURN_LONG), start);
    u_host.release_segments = phase_size(TURN_LONG);
    queue_phase(TURN_WRAPPED);
    turn_wait_reads(phase_size(TURN_LONG) + phase_size(TURN_WRAPPED), start);
    while (!half_done && waited < 20000) begin
      @(posedge clk);
      waited++;
      half_done = 1;
      for (int lane = 0; lane < lanes; lane++)
        if (turn_long_taken[lane] < 2 * 64)
          half_done = 0;
    end
    begin
      string taken = "";
      for (int lane = 0; lane < lanes; lane++)
        taken = {taken, $sformatf(" %0d", turn_long_taken[lane])};
      $display("credits: held segments let go at cycle %0d with long descriptors taken by lane%s", cycle, taken);
    end
    u_host.release_segments = phase_size(TURN_WRAPPED);
    while (u_host.release_segments > 0)
      @(posedge clk);
    u_host.hold_segments = 0;
    wait_phase(TURN_LONG);
    wait_phase(TURN_WRAPPED);
    u_backend.ready_percent = 100;
    turn_check();
  endtask

  task automatic test_credits();
    credit_failed_frames();
    credit_turns();
    settle(100);
    check_counters("after the credit cases");
  endtask

  task automatic after_core_reset(input string what, input int next_phase);
    logic [31:0] value;
    int number;
    @(posedge rst_n);
    if (u_host.hold_in_reset)
      repeat (2) @(posedge clk);
    if (next_phase >= 0)
      queue_phase(next_phase);
    number = reg_post(0, REPLIES, '0);
    reg_wait(number, value);
    if (value !== 0)
      fail($sformatf("REPLIES reads %08x right after %s", value, what));
    $display("resets: %s done at cycle %0d", what, cycle);
  endtask

  task automatic transfer_resets();
    logic [31:0] value;
    int number;
    longint start;
    int length;

    u_host.inject(12'h3F0, 1);
    u_host.inject(12'h3F1, 1);
    settle(50);
    start = reg_cycle;
    reg_read(DROPPED, value);
    length = int'(reg_cycle - start) + 2;
    $display("resets: a DROPPED read takes %0d reg_clk cycles", length);

    for (int k = 0; k <= length; k++) begin
      for (int which = 0; which < 3; which++) begin
        int dropped = expect_dropped;
        number = reg_post(0, DROPPED, '0);
        repeat (k) @(posedge reg_clk);
        fork
          if (which != 1)
            core_reset(16);
          if (which != 0)
            reg_reset(4);
        join
        reg_wait(number, value);
        // a read that waits for the core domain over a core reset may also give 0
        if (which == 1 ? value !== 32'(dropped) : value !== 32'(dropped) && value !== 0)
          fail($sformatf("DROPPED read with %s asserted %0d reg_clk cycles into it gives %08x, expected %08x%s",
                         which == 0 ? "rst_n" : which == 1 ? "reg_rst_n" : "both resets", k, value, dropped,
                         which == 1 ? "" : " or 0"));

        // the first access after the reset starts at once; the expectation waits for the bench to see the reset
        number = reg_post(0, DROPPED, '0);
        repeat (2) @(posedge clk);
        begin
          int expected = expect_dropped;
          reg_wait(number, value);
          if (value !== 32'(expected))
            fail($sformatf("DROPPED reads %08x in the first access after %s asserted %0d reg_clk cycles into a read, expected %08x",
                           value, which == 0 ? "rst_n" : which == 1 ? "reg_rst_n" : "both resets", k, expected));
        end
        if (which != 0)
          program_ring(64'h0000_0020_0000_4000);
        u_host.inject(12'h3F2, 1);
        settle(20);
      end

      // a write over a register reset is done after it, unless it completed before the registers were cleared
      begin
        logic [31:0] written = 32'h600D_0000 + 32'(k);
        bit cleared;
        number = reg_post(1, SCRATCH, written);
        repeat (k) @(posedge reg_clk);
        reg_reset(4);
        cleared = reg_result.exists(number);
        reg_wait(number, value);
        reg_expect(SCRATCH, cleared ? 0 : written,
                   $sformatf("SCRATCH after a write with reg_rst_n asserted %0d reg_clk cycles into it", k));
        program_ring(64'h0000_0020_0000_4000);
      end
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [63:0] base = 64'h0000_0020_0000_4000;

    reg_write_word(SCRATCH, 32'hC0FF_EE00);

    queue_phase(0);
    wait_replies(20);
    $display("resets: core reset alone at cycle %0d", cycle);
    fork
      core_reset(16);
      after_core_reset("core reset alone", 1);
    join
    u_host.inject(12'h3F5, 4);
    reg_expect(SCRATCH, 32'hC0FF_EE00, "SCRATCH kept over a core reset");
    reg_expect(RING_BASE_LO, base[31:0], "RING_BASE_LO kept over a core reset");
    wait_phase(1);
    settle(100);
    check_counters("after the core reset");

    queue_phase(2);
    wait_replies(20);
    $display("resets: register reset alone at cycle %0d", cycle);
    ring_base_other = ring_base;
    ring_base = 0;
    ring_base_other_until = cycle + 1000;
    fork
      reg_reset(4);
      begin
        int number;
        @(posedge reg_rst_n);
        number = reg_post(0, IDENT, '0);
        reg_wait(number, value);
        if (value !== 32'h4D51_0000 + 32'(lanes))
          fail($sformatf("IDENT reads %08x right after the register reset", value));
      end
    join
    ring_base_other_until = cycle + 64;
    wait_phase(2);
    reg_expect(CONTROL, 32'h80, "CONTROL after a register reset");
    reg_expect(RING_BASE_LO, 0, "RING_BASE_LO after a register reset");
    reg_expect(RING_BASE_HI, 0, "RING_BASE_HI after a register reset");
    reg_expect(SCRATCH, 0, "SCRATCH after a register reset");
    settle(100);
    check_counters("over the register reset");
    program_ring(base);

    queue_phase(3);
    wait_replies(20);
    $display("resets: both resets together at cycle %0d", cycle);
    fork
      core_reset(16);
      reg_reset(4);
      after_core_reset("both resets together", -1);
    join
    reg_expect(SCRATCH, 0, "SCRATCH after both resets");
    program_ring(base);

    queue_phase(4);
    wait_replies(10);
    u_host.stop_after_frame_beat0 = 1;
    while (!u_host.wr_stopped)
      @(posedge clk);
    u_host.stop_after_frame_beat0 = 0;
    $display("resets: core reset between the beats of a reply frame at cycle %0d", cycle);
    fork
      core_reset(16 + random_range(STREAM, 0, 8));
      after_core_reset("reset between reply frame beats", 5);
    join
    u_host.wr_stopped = 0;

    wait_replies(10);
    u_backend.stop_after_first = 1;
    while (!u_backend.stopped)
      @(posedge clk);
    u_backend.stop_after_first = 0;
    $display("resets: core reset between two descriptors at cycle %0d", cycle);
    fork
      core_reset(16);
      after_core_reset("reset between descriptors", 6);
    join
    u_backend.stopped = 0;

    u_backend.delay_low = 20;
    u_backend.delay_high = 80;
    wait_replies(30);
    u_host.hold_in_reset = 1;
    u_backend.hold_in_reset = 1;
    u_host.free_target = 300;
    queue_phase(9);
    for (int i = 0; i < 12; i++)
      u_host.inject(12'h3E0 + 12'(i), 4);
    settle(2);
    $display("resets: core reset with every input valid held, at cycle %0d", cycle);
    fork
      core_reset(16);
      after_core_reset("reset with inputs held valid", 7);
    join
    u_host.hold_in_reset = 0;
    u_backend.hold_in_reset = 0;
    u_host.free_target = 256;
    u_backend.delay_low = 8;
    u_backend.delay_high = 8;
    wait_phase(7);
    settle(100);
    check_counters("after the reset sequence");

    transfer_resets();

    // test_mode takes the reset synchronizers out, and the resets still clear everything
    test_mode = 1;
    fork
      core_reset(16);
      reg_reset(4);
    join
    settle(8);
    test_mode = 0;
    settle(8);
    program_ring(base);
    $display("resets: both resets with test_mode set done at cycle %0d", cycle);

    queue_phase(8);
    wait_phase(8);
    settle(100);
    check_counters("at the end");
  endtask

  task automatic test_mixed();
    int stalls = 0;
    u_host.rd_ready_percent = random_range(STREAM, 40, 100);
    u_host.wr_ready_percent = random_range(STREAM, 40, 100);
    u_backend.ready_percent = random_range(STREAM, 30, 100);
    u_backend.delay_low = random_range(STREAM, 0, 20);
    u_backend.delay_high = u_backend.delay_low + random_range(STREAM, 0, 300);
    if ($test$plusargs("reorder"))
      u_host.latency_jitter = 600;
    $display("mixed: host_rd_ready %0d%%, host_wr_ready %0d%%, be_desc_ready %0d%%, completion delay %0d to %0d, read jitter %0d",
             u_host.rd_ready_percent, u_host.wr_ready_percent, u_backend.ready_percent, u_backend.delay_low,
             u_backend.delay_high, u_host.latency_jitter);
    queue_phase(0);
    while (u_host.post_queue.size() > 0 || phase_open()) begin
      logic [31:0] value;
      settle(random_range(STREAM, 200, 1500));
      case (random_range(STREAM, 0, 3))
        0: begin
          u_backend.ready_low = 1;
          settle(random_range(STREAM, 50, 600));
          u_backend.ready_low = 0;
        end
        1: begin
          u_host.wr_ready_low = 1;
          settle(random_range(STREAM, 50, 600));
          u_host.wr_ready_low = 0;
        end
        2: reg_write_word(CONTROL, 32'(random_range(STREAM, 0, 511)));
        default: reg_read(REPLIES, value);
      endcase
      stalls++;
    end
    wait_phase(0);
    settle(100);
    check_counters("after the mixed traffic");
  endtask

  // main sequence
  initial begin
    string path;
    string cases;
    logic [31:0] value;
    failures = 0;
    checking = 0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("messages=%d", message_limit))
      message_limit = 50;
    if (!$value$plusargs("reg_gap=%d", reg_gap))
      reg_gap = 0;
    if (!$value$plusargs("timeout=%d", timeout_cycles))
      timeout_cycles = 100000;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    random_seed(seed);
    scoreboard_start();
    path = $test$plusargs("eco") ? {cases, "/eco/", test, ".hex"} : {cases, "/", test, ".hex"};
    load_case(path);
    $display("test %s, seed %0d, case %s with %0d requests, clk %.3f ns, reg_clk %.1f ns", test, seed, path,
             request_total, period_ns, REG_PERIOD);

    // both resets at their minimum length from the start state
    rst_n = 0;
    reg_rst_n = 0;
    repeat (test == "resets" ? 4 : 8) @(posedge reg_clk);
    #(REG_PERIOD * 0.3);
    reg_rst_n = 1;
    repeat (16) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    checking = 1;
    repeat (8) @(posedge clk);

    reg_read(IDENT, value);
    lanes = int'(value[15:0]);
    $display("FIGURE lanes %0d", lanes);
    if (value[31:16] !== 16'h4D51 || lanes < 3 || lanes > 10)
      fail($sformatf("IDENT reads %08x", value));

    if (test != "registers")
      program_ring(test == "resets" ? 64'h0000_0020_0000_4000 : 64'h0000_0040_0000_2000);

    case (test)
      "workload": test_workload();
      "capacity": test_capacity();
      "chained": test_chained();
      "interleaved": test_interleaved();
      "pool": test_pool();
      "credits": test_credits();
      "latency": test_latency();
      "registers": test_registers();
      "errors": test_errors();
      "flow": test_flow();
      "resets": test_resets();
      "mixed": test_mixed();
      default: fail($sformatf("no test %s", test));
    endcase

    settle(200);
    report_open();
    for (int r = 0; r < request_total; r++)
      if (request_state[r] == WAITING || request_state[r] == QUEUED || request_state[r] == ACTIVE) begin
        fail($sformatf("request %0d (ID %0d, phase %0d) ends the run %s", r, request_id[r], request_phase[r],
                       request_state[r].name()));
        break;
      end
    if (u_host.pending.size() > 0)
      fail($sformatf("%0d reads still unanswered at the end", u_host.pending.size()));
    finish_run();
  end

endmodule
