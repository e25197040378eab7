`timescale 1ns / 1ps

module mqe_tb_host
  import mqe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         host_post_valid,
  input  logic         host_post_ready,
  output logic [63:0]  host_post_data,

  output logic         host_free_valid,
  input  logic         host_free_ready,
  output logic [63:0]  host_free_data,

  input  logic         host_rd_valid,
  output logic         host_rd_ready,
  input  logic [127:0] host_rd_req,

  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [255:0] host_cpl_data,
  output logic [11:0]  host_cpl_tag,
  output logic         host_cpl_last,
  output logic         host_cpl_error,

  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [63:0]  host_wr_addr,
  input  logic [255:0] host_wr_data,
  input  logic [31:0]  host_wr_strb,
  input  logic         host_wr_last
);

  localparam int STREAM = 0;

  typedef struct {
    logic [11:0] tag;
    longint address;
    int beats;
    int error_beat;
    longint due;
    bit injected;
    int owner;
  } read_t;

  // knobs, set by the test
  int latency = 1280;
  int latency_jitter = 0;
  int rd_ready_percent = 100;
  int wr_ready_percent = 100;
  bit rd_ready_low = 0;
  bit wr_ready_low = 0;
  bit hold_in_reset = 0;
  bit post_enable = 1;
  bit free_enable = 1;
  int free_target = 256;
  bit stop_after_frame_beat0 = 0;
  bit wr_stopped = 0;
  // segment reads wait unanswered while this is set, so that every walk slot stays taken, and each one let go
  // is answered at once
  bit hold_segments = 0;
  int release_segments = 0;
  // frame reads taken while this is set are timed, and with spacing_strict each must be 16 cycles after the last
  bit spacing_check = 0;
  bit spacing_strict = 0;
  longint spacing_first = -1;
  longint spacing_last = -1;
  longint spacing_closest = -1;

  int post_queue [$];
  read_t pending [$];
  read_t injections [$];
  bit outstanding [4096];

  bit post_busy;
  int post_request;
  bit free_busy;
  longint free_number;
  bit sending;
  read_t current;
  int beat;
  int cpl_held;
  int post_blocked;
  int free_blocked;
  int reads_taken;
  int cpl_beats;
  int wr_beats;
  bit reset_seen;
  int high_edges;
  int frames_landed;
  int frame_reads;
  int segment_reads;
  longint last_frame_read;
  longint last_activity;

  initial begin
    host_post_valid = 0;
    host_post_data = '0;
    host_free_valid = 0;
    host_free_data = '0;
    host_rd_ready = 0;
    host_cpl_valid = 0;
    host_cpl_data = '0;
    host_cpl_tag = '0;
    host_cpl_last = 0;
    host_cpl_error = 0;
    host_wr_ready = 0;
    post_busy = 0;
    post_request = 0;
    free_busy = 0;
    free_number = 0;
    sending = 0;
    beat = 0;
    cpl_held = 0;
    post_blocked = 0;
    free_blocked = 0;
    reads_taken = 0;
    cpl_beats = 0;
    wr_beats = 0;
    reset_seen = 0;
    high_edges = 0;
    frames_landed = 0;
    frame_reads = 0;
    segment_reads = 0;
    last_frame_read = -1;
    last_activity = 0;
    for (int i = 0; i < 4096; i++)
      outstanding[i] = 0;
  end

  function automatic logic [255:0] memory_beat(input longint address, input int index);
    longint word = address / 16 + 2 * longint'(index);
    if (word + 1 >= longint'(MEMORY_WORDS))
      return '0;
    return {host_memory[int'(word) + 1], host_memory[int'(word)]};
  endfunction

  function automatic logic [63:0] free_address(input longint number);
    logic [63:0] address = 64'h0001_0000_0000_0000 + 64'(number) * 64'h1040;
    address[5:0] = 6'(random_next(STREAM));
    return address;
  endfunction

  // unknown tags are sent ahead of the read queue
  task automatic inject(input logic [11:0] tag, input int beats);
    read_t read;
    read.tag = tag;
    read.address = 64'h8_0000 + 64'(random_range(STREAM, 0, 1024)) * 32;
    read.beats = beats;
    read.error_beat = -1;
    read.due = cycle;
    read.injected = 1;
    read.owner = -1;
    injections.push_back(read);
    expect_dropped++;
  endtask

  function automatic void read_taken(input logic [127:0] request);
    read_t read;
    logic [11:0] tag = request[91:80];
    logic [63:0] address = request[63:0];
    int bytes = int'(request[79:64]);
    int beats = (bytes + 31) / 32;
    reads_taken++;
    if ($isunknown(request))
      fail($sformatf("read request %032x has unknown bits", request));
    if (request[127:92] != 0)
      fail($sformatf("read request %032x: bits 127:92 not 0", request));
    if (!tag[11]) begin
      int r = active[tag[9:0]];
      if (tag[10])
        fail($sformatf("read request %032x: tag %03x is neither a frame nor a segment tag", request, tag));
      else if (r < 0)
        fail($sformatf("frame read for ID %0d, which is not in use", tag[9:0]));
      else if (address != 64'(request_frame[r]) * 128 || bytes != 128)
        fail($sformatf("request %0d: frame read of %0d bytes at %016x, expected 128 at %016x", r, bytes, address,
                       64'(request_frame[r]) * 128));
    end else begin
      if (tag[10:7] != 0 || int'(tag[6:3]) >= lanes)
        fail($sformatf("segment read with tag %03x, lane %0d of %0d", tag, tag[6:3], lanes));
      if (!read_allowed(address, 16'(bytes)))
        fail($sformatf("segment read of %0d bytes at %016x (tag %03x) that no request in use names", bytes, address,
                       tag));
    end
    read.owner = -1;
    if (tag[11] && segment_owner.exists(read_key(address, 16'(bytes)))) begin
      read.owner = segment_owner[read_key(address, 16'(bytes))];
      if (request_lane[read.owner] < 0)
        request_lane[read.owner] = int'(tag[6:3]);
    end
    if (bytes == 0 || bytes > 1024 || address[3:0] != 0)
      fail($sformatf("read of %0d bytes at %016x", bytes, address));
    if (address + 64'(bytes) > 64'(16 * MEMORY_WORDS))
      fail($sformatf("read at %016x outside host memory", address));
    if (outstanding[tag])
      fail($sformatf("read with tag %03x issued while an earlier read with that tag is outstanding", tag));
    outstanding[tag] = 1;

    read.tag = tag;
    read.address = longint'(address);
    read.beats = beats < 1 ? 1 : beats;
    read.error_beat = -1;
    read.injected = 0;
    read.due = cycle + longint'(latency);
    if (latency_jitter > 0)
      read.due += longint'(random_range(STREAM, -latency_jitter, latency_jitter));
    if (fault_kind.exists(read.address)) begin
      int k = fault_beat[read.address];
      case (fault_kind[read.address])
        FAULT_ERROR: read.error_beat = k;
        FAULT_ERROR_END: begin
          read.error_beat = k;
          read.beats = k + 1;
        end
        FAULT_SHORT: read.beats = k + 1;
        FAULT_LONG: read.beats = read.beats + k;
        default: fail($sformatf("bench: fault kind %0d", fault_kind[read.address]));
      endcase
    end
    pending.push_back(read);
  endfunction

  // next read to send: injections first, then the oldest read whose time has come
  function automatic bit next_read();
    int pick = -1;
    if (injections.size() > 0) begin
      current = injections.pop_front();
      return 1;
    end
    if (pending.size() == 0)
      return 0;
    if (hold_segments) begin
      for (int i = 0; i < pending.size() && pick < 0 && release_segments > 0; i++)
        if (pending[i].tag[11])
          pick = i;
      if (pick >= 0)
        release_segments--;
      for (int i = 0; i < pending.size() && pick < 0; i++)
        if (!pending[i].tag[11] && cycle >= pending[i].due - longint'(pending[i].beats))
          pick = i;
    end else if (latency_jitter == 0) begin
      if (cycle >= pending[0].due - longint'(pending[0].beats))
        pick = 0;
    end else begin
      for (int i = 0; i < pending.size(); i++)
        if (cycle >= pending[i].due - longint'(pending[i].beats) && (pick < 0 || pending[i].due < pending[pick].due))
          pick = i;
    end
    if (pick < 0)
      return 0;
    current = pending[pick];
    pending.delete(pick);
    return 1;
  endfunction

  function automatic int frame_reads_pending();
    int count = sending && !current.tag[11] && !current.injected;
    foreach (pending[i])
      if (!pending[i].tag[11])
        count++;
    return count;
  endfunction

  function automatic void drop_all();
    pending.delete();
    injections.delete();
    sending = 0;
    for (int i = 0; i < 4096; i++)
      outstanding[i] = 0;
    if (post_busy) begin
      request_state[post_request] = KILLED;
      killed_total++;
    end
    post_busy = 0;
    foreach (post_queue[i]) begin
      request_state[post_queue[i]] = KILLED;
      killed_total++;
    end
    post_queue.delete();
    free_busy = 0;
  endfunction

  always @(posedge clk) begin
    // transfers at this edge
    if (host_post_valid && host_post_ready) begin
      if (trace)
        $display("TRACE %0d host_post %016x", cycle, host_post_data);
      request_posted(post_request);
      post_busy = 0;
    end
    if (host_free_valid && host_free_ready) begin
      if (trace)
        $display("TRACE %0d host_free %016x", cycle, host_free_data);
      free_list.push_back(host_free_data);
      free_busy = 0;
    end
    if (host_rd_valid && host_rd_ready) begin
      if (trace)
        $display("TRACE %0d host_rd %032x", cycle, host_rd_req);
      read_taken(host_rd_req);
      last_activity = cycle;
      if (host_rd_req[91]) begin
        segment_reads++;
      end else begin
        if (spacing_check) begin
          if (spacing_first < 0)
            spacing_first = cycle;
          else if (spacing_closest < 0 || cycle - spacing_last < spacing_closest)
            spacing_closest = cycle - spacing_last;
          if (spacing_strict && last_frame_read >= 0 && cycle - last_frame_read < 16)
            fail($sformatf("frame reads %0d cycles apart while at least 32 frames wait", cycle - last_frame_read));
          spacing_last = cycle;
        end
        frame_reads++;
        last_frame_read = cycle;
      end
    end
    if (host_cpl_valid && host_cpl_ready) begin
      if (trace)
        $display("TRACE %0d host_cpl %03x %0d %0d %064x", cycle, host_cpl_tag, host_cpl_last, host_cpl_error,
                 host_cpl_data);
      if (pool_check_on && beat == 0 && !current.injected && !current.tag[11] && active[current.tag[9:0]] >= 0) begin
        landing_t landing;
        landing.request = active[current.tag[9:0]];
        landing.first_beat = cycle;
        landing_log.push_back(landing);
      end
      cpl_beats++;
      beat++;
      last_activity = cycle;
      if (host_cpl_tag[11])
        lane_beat_cycle[host_cpl_tag[6:3]] = cycle;
      if (host_cpl_last) begin
        sending = 0;
        if (!current.injected) begin
          outstanding[current.tag] = 0;
          if (current.tag[11])
            segment_landed(current.owner);
          else
            frames_landed++;
          if (!current.tag[11] && active[current.tag[9:0]] >= 0)
            frame_end_cycle[active[current.tag[9:0]]] = cycle;
        end
      end
    end
    if (host_wr_valid && host_wr_ready) begin
      if (trace)
        $display("TRACE %0d host_wr %016x %08x %0d %064x", cycle, host_wr_addr, host_wr_strb, host_wr_last,
                 host_wr_data);
      wr_beats++;
      if ($isunknown({host_wr_addr, host_wr_strb, host_wr_last}))
        fail($sformatf("host_wr beat with unknown address, strobes or last: %016x %08x %0d", host_wr_addr, host_wr_strb,
                       host_wr_last));
      write_seen(host_wr_addr, host_wr_data, host_wr_strb, host_wr_last);
      if (stop_after_frame_beat0 && burst_open)
        wr_stopped = 1;
    end

    // ready checks
    if (!rst_n) begin
      reset_seen = 1;
      high_edges = 0;
    end else
      high_edges++;
    if (checking && rst_n && high_edges > 16) begin
      if (host_cpl_valid && !host_cpl_ready) begin
        cpl_held++;
        if (cpl_held == 1)
          fail("host_cpl_ready low outside reset");
        if (cpl_held == 2000)
          fail("completion beat held for 2,000 cycles");
      end else
        cpl_held = 0;
      if (host_post_valid && !host_post_ready) begin
        post_blocked++;
        if (post_blocked == 17)
          fail("host_post_ready low for over 16 cycles");
      end else
        post_blocked = 0;
      if (host_free_valid && !host_free_ready && free_list.size() - frames_started < 256) begin
        free_blocked++;
        if (free_blocked == 17)
          fail($sformatf("host_free_ready low for over 16 cycles with %0d addresses unused",
                         free_list.size() - frames_started));
      end else
        free_blocked = 0;
    end

    // function-level reset: drop everything from before the reset
    if (!rst_n && !hold_in_reset)
      drop_all();
    if (rst_n && high_edges == 1 && reset_seen && hold_in_reset)
      drop_all();

    // next post
    if (!post_busy && post_enable && rst_n && post_queue.size() > 0) begin
      int r;
      r = post_queue[0];
      if (request_refused[r] || active[request_id[r]] < 0) begin
        void'(post_queue.pop_front());
        post_request = r;
        post_busy = 1;
        request_state[r] = QUEUED;
      end
    end
    host_post_valid <= post_busy;
    host_post_data <= {request_frame[post_request], 22'b0, request_id[post_request]};

    // next reply-free address
    if (!free_busy && free_enable && rst_n && free_list.size() - frames_started < free_target) begin
      free_busy = 1;
      host_free_data <= free_address(free_number++);
    end
    host_free_valid <= free_busy;

    // next completion beat
    if (!sending && rst_n && next_read()) begin
      sending = 1;
      beat = 0;
    end
    if (sending) begin
      host_cpl_valid <= 1;
      host_cpl_tag <= current.tag;
      host_cpl_data <= memory_beat(current.address, beat);
      host_cpl_last <= beat == current.beats - 1;
      host_cpl_error <= beat == current.error_beat;
    end else begin
      host_cpl_valid <= 0;
      host_cpl_last <= 0;
      host_cpl_error <= 0;
    end

    // nothing is taken before the first reset has acted, because the outputs start in any state
    host_rd_ready <= checking && !rd_ready_low && random_percent(STREAM, rd_ready_percent);
    host_wr_ready <= checking && !wr_ready_low && !wr_stopped && random_percent(STREAM, wr_ready_percent);
  end

endmodule
