`timescale 1ns / 1ps

package mqe_tb_pkg;

  localparam int CASE_WORDS = 1 << 17;
  localparam int MEMORY_WORDS = 1 << 16;
  localparam int MAX_REQUESTS = 4096;
  localparam int MAX_OUTCOMES = 4096;
  localparam int MAX_DESCRIPTORS = 1 << 16;
  localparam int MAX_READS = 8192;
  localparam int IDS = 1024;
  localparam int RING_ENTRIES = 1024;

  localparam int RECORD_MEMORY = 'h01;
  localparam int RECORD_REQUEST = 'h02;
  localparam int RECORD_OUTCOME = 'h03;
  localparam int RECORD_FAULT = 'h04;
  localparam int RECORD_PARAMETER = 'h05;
  localparam int RECORD_END = 'h7F;

  localparam int PARAMETER_WARMUP = 1;
  localparam int PARAMETER_MEASURE = 2;
  localparam int PARAMETER_STALL_AT = 3;
  localparam int PARAMETER_SPLIT = 4;

  localparam int FAULT_ERROR = 1;
  localparam int FAULT_ERROR_END = 2;
  localparam int FAULT_SHORT = 3;
  localparam int FAULT_LONG = 4;

  typedef enum byte {
    WAITING,
    QUEUED,
    ACTIVE,
    REPLIED,
    KILLED,
    POST_REFUSED
  } request_state_t;

  // run state
  longint cycle;
  int failures;
  int lanes = 0;
  bit trace;
  bit checking;
  int message_limit = 50;

  // xorshift streams, so that a seed gives the same port traffic in every simulator
  longint unsigned random_state [4];

  function automatic void random_seed(input int seed);
    for (int i = 0; i < 4; i++)
      random_state[i] = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) * 4 + 64'(i) + 1) ^ 64'hD1B5_4A32_D192_ED03;
  endfunction

  function automatic int unsigned random_next(input int stream);
    longint unsigned x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[stream] = x;
    return x[47:16];
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_next(stream) % (high - low + 1));
  endfunction

  function automatic bit random_percent(input int stream, input int percent);
    return percent >= 100 || int'(random_next(stream) % 100) < percent;
  endfunction

  function automatic void fail(input string text);
    failures++;
    if (failures <= message_limit)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // case tables
  logic [127:0] case_words [CASE_WORDS];
  logic [127:0] host_memory [MEMORY_WORDS];
  int fault_kind [longint];
  int fault_beat [longint];
  int parameter_value [int];

  int request_total;
  logic [9:0] request_id [MAX_REQUESTS];
  bit request_refused [MAX_REQUESTS];
  bit request_landing_fault [MAX_REQUESTS];
  bit request_error [MAX_REQUESTS];
  int request_phase [MAX_REQUESTS];
  logic [31:0] request_frame [MAX_REQUESTS];
  int request_outcome [MAX_REQUESTS];
  int request_descriptors [MAX_REQUESTS];
  logic [127:0] request_completion [MAX_REQUESTS];
  logic [127:0] request_reply0 [MAX_REQUESTS];
  logic [127:0] request_reply1 [MAX_REQUESTS];

  int outcome_total;
  int descriptor_total;
  int read_total;
  int outcome_first_descriptor [MAX_OUTCOMES];
  int outcome_frame_descriptors [MAX_OUTCOMES];
  int outcome_first_read [MAX_OUTCOMES];
  int outcome_read_count [MAX_OUTCOMES];
  logic [255:0] descriptor_table [MAX_DESCRIPTORS];
  logic [63:0] read_address_table [MAX_READS];
  logic [15:0] read_bytes_table [MAX_READS];

  function automatic void load_case(input string path);
    int position = 0;
    bit done = 0;
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '0;
    for (int i = 0; i < MEMORY_WORDS; i++)
      host_memory[i] = '0;
    $readmemh(path, case_words);
    request_total = 0;
    outcome_total = 0;
    descriptor_total = 0;
    read_total = 0;
    while (!done && position < CASE_WORDS) begin
      logic [127:0] word = case_words[position];
      case (int'(word[127:120]))
        RECORD_MEMORY: begin
          int first = int'(word[63:32]);
          int count = int'(word[31:0]);
          for (int i = 0; i < count; i++)
            host_memory[first + i] = case_words[position + 1 + i];
          position += 1 + count;
        end
        RECORD_REQUEST: begin
          int r = request_total++;
          request_id[r] = word[9:0];
          request_refused[r] = word[16];
          request_landing_fault[r] = word[17];
          request_error[r] = word[18];
          request_phase[r] = int'(word[31:24]);
          request_frame[r] = word[63:32];
          request_outcome[r] = int'(word[95:64]);
          request_descriptors[r] = int'(word[111:96]);
          request_completion[r] = case_words[position + 1];
          request_reply0[r] = case_words[position + 2];
          request_reply1[r] = case_words[position + 3];
          position += 4;
        end
        RECORD_OUTCOME: begin
          int o = outcome_total++;
          int descriptors = int'(word[15:0]);
          int reads = int'(word[31:16]);
          outcome_first_descriptor[o] = descriptor_total;
          outcome_frame_descriptors[o] = int'(word[47:32]);
          outcome_first_read[o] = read_total;
          outcome_read_count[o] = reads;
          position++;
          for (int i = 0; i < descriptors; i++) begin
            descriptor_table[descriptor_total++] = {case_words[position + 1], case_words[position]};
            position += 2;
          end
          for (int i = 0; i < reads; i++) begin
            read_address_table[read_total] = case_words[position][63:0];
            read_bytes_table[read_total++] = case_words[position][79:64];
            position++;
          end
        end
        RECORD_FAULT: begin
          fault_kind[longint'(word[63:0])] = int'(word[71:64]);
          fault_beat[longint'(word[63:0])] = int'(word[87:72]);
          position++;
        end
        RECORD_PARAMETER: begin
          parameter_value[int'(word[31:0])] = int'(word[63:32]);
          position++;
        end
        RECORD_END: begin
          if (int'(word[31:0]) != request_total)
            fail($sformatf("case file %s: %0d requests read, %0d expected", path, request_total, word[31:0]));
          done = 1;
        end
        default: begin
          fail($sformatf("case file %s: no record at word %0d", path, position));
          done = 1;
        end
      endcase
    end
    if (request_total == 0)
      fail($sformatf("case file %s holds no request", path));
  endfunction

  function automatic int parameter_or(input int key, input int fallback);
    return parameter_value.exists(key) ? parameter_value[key] : fallback;
  endfunction

  // descriptors that the frame walker sends before the walk reaches a segment
  function automatic int frame_descriptors(input int r);
    return outcome_frame_descriptors[request_outcome[r]];
  endfunction

  function automatic logic [255:0] expected_descriptor(input int r, input int index);
    logic [255:0] value = descriptor_table[outcome_first_descriptor[request_outcome[r]] + index];
    value[137:128] = request_id[r];
    return value;
  endfunction

  // scoreboard
  request_state_t request_state [MAX_REQUESTS];
  int active [IDS];
  int next_descriptor [MAX_REQUESTS];
  bit last_seen [MAX_REQUESTS];
  bit completion_taken [MAX_REQUESTS];
  bit reply_framed [MAX_REQUESTS];
  longint frame_end_cycle [MAX_REQUESTS];
  longint first_descriptor_cycle [MAX_REQUESTS];
  int allowed_reads [longint];
  longint last_descriptor_times [$];

  // lanes of chained requests, seen in the tags of their segment reads
  int segment_owner [longint];
  int request_lane [MAX_REQUESTS];
  longint segment_landed_cycle [MAX_REQUESTS];
  longint lane_beat_cycle [16];
  int lane_landed [16][$];

  // Dispatch serves every walker in turn, so while a lane's chain walker has an element ready it waits for
  // at most one descriptor of each of the other 2 x LANES - 1 walkers. An element counts as ready once its
  // segment has landed and no beat has been written into the lane's chain buffer for a few cycles, because a
  // landing beat takes both banks from the walker.
  localparam int FAIR_SETTLE = 12;
  bit fairness_on;
  int fair_wait [16];
  int fair_worst;

  // Landing discards a frame only when all 256 pool slots are held, or when its first beat comes less than
  // four cycles after the last frame's. A frame holds its slot from its first beat until its walk has passed
  // its last data element or its chain element. The testbench sees that only when the frame's last data
  // descriptor is taken (the first descriptor of a frame without data elements), and it counts the slot as
  // given back a few cycles later.
  localparam int POOL_SLOTS = 256;
  localparam int POOL_SETTLE = 8;
  typedef struct {
    int request;
    longint first_beat;
  } landing_t;
  bit pool_check_on;
  landing_t landing_log [$];
  longint passed_cycle [MAX_REQUESTS];

  int expect_replies;
  int expect_errors;
  int expect_refused;
  int expect_dropped;
  int replies_done;
  int killed_total;

  // reply order since the last core reset
  logic [63:0] free_list [$];
  int reply_request [int];
  int frames_started;
  int ring_entries;
  bit burst_open;
  int burst_request;
  logic [63:0] burst_address;
  logic [63:0] ring_base;
  logic [63:0] ring_base_other;
  longint ring_base_other_until;

  function automatic void scoreboard_start();
    for (int i = 0; i < IDS; i++)
      active[i] = -1;
    for (int r = 0; r < MAX_REQUESTS; r++) begin
      request_state[r] = WAITING;
      next_descriptor[r] = 0;
      last_seen[r] = 0;
      completion_taken[r] = 0;
      reply_framed[r] = 0;
      frame_end_cycle[r] = -1;
      first_descriptor_cycle[r] = -1;
      request_lane[r] = -1;
      segment_landed_cycle[r] = -1;
      passed_cycle[r] = -1;
    end
    landing_log.delete();
    pool_check_on = 0;
    segment_owner.delete();
    for (int l = 0; l < 16; l++) begin
      lane_beat_cycle[l] = -1;
      lane_landed[l].delete();
      fair_wait[l] = 0;
    end
    fairness_on = 0;
    fair_worst = 0;
    allowed_reads.delete();
    last_descriptor_times.delete();
    expect_replies = 0;
    expect_errors = 0;
    expect_refused = 0;
    expect_dropped = 0;
    replies_done = 0;
    killed_total = 0;
    free_list.delete();
    reply_request.delete();
    frames_started = 0;
    ring_entries = 0;
    ring_base = '0;
    ring_base_other = '0;
    ring_base_other_until = -1;
  endfunction

  function automatic longint read_key(input logic [63:0] address, input logic [15:0] bytes);
    return longint'({address[47:0], bytes});
  endfunction

  function automatic void allow_reads(input int r, input int step);
    int o = request_outcome[r];
    for (int i = 0; i < outcome_read_count[o]; i++) begin
      longint key = read_key(read_address_table[outcome_first_read[o] + i], read_bytes_table[outcome_first_read[o] + i]);
      if (allowed_reads.exists(key))
        allowed_reads[key] += step;
      else
        allowed_reads[key] = step;
    end
  endfunction

  function automatic bit read_allowed(input logic [63:0] address, input logic [15:0] bytes);
    longint key = read_key(address, bytes);
    return allowed_reads.exists(key) && allowed_reads[key] > 0;
  endfunction

  // a post taken at the port
  function automatic void request_posted(input int r);
    int id = int'(request_id[r]);
    if (request_refused[r]) begin
      if (active[id] < 0)
        fail($sformatf("bench: request %0d was meant to reuse ID %0d in use, but the ID is free", r, id));
      request_state[r] = POST_REFUSED;
      expect_refused++;
      return;
    end
    if (active[id] >= 0)
      fail($sformatf("bench: ID %0d posted again while request %0d uses it", id, active[id]));
    active[id] = r;
    request_state[r] = ACTIVE;
    allow_reads(r, 1);
    if (outcome_read_count[request_outcome[r]] > 0) begin
      int first = outcome_first_read[request_outcome[r]];
      segment_owner[read_key(read_address_table[first], read_bytes_table[first])] = r;
    end
  endfunction

  // the last beat of a request's first segment
  function automatic void segment_landed(input int r);
    if (r < 0 || segment_landed_cycle[r] >= 0 || request_lane[r] < 0)
      return;
    segment_landed_cycle[r] = cycle;
    lane_landed[request_lane[r]].push_back(r);
  endfunction

  function automatic bit lane_ready(input int lane);
    if (lane_beat_cycle[lane] >= 0 && cycle - lane_beat_cycle[lane] <= FAIR_SETTLE)
      return 0;
    while (lane_landed[lane].size() > 0 && last_seen[lane_landed[lane][0]])
      void'(lane_landed[lane].pop_front());
    foreach (lane_landed[lane][i]) begin
      int r = lane_landed[lane][i];
      if (!last_seen[r] && cycle - segment_landed_cycle[r] > FAIR_SETTLE)
        return 1;
    end
    return 0;
  endfunction

  function automatic void fairness_step(input int r, input int index);
    int own = index >= frame_descriptors(r) ? request_lane[r] : -1;
    for (int lane = 0; lane < lanes; lane++) begin
      if (lane == own || !lane_ready(lane)) begin
        fair_wait[lane] = 0;
        continue;
      end
      fair_wait[lane]++;
      if (fair_wait[lane] > fair_worst)
        fair_worst = fair_wait[lane];
      if (fair_wait[lane] == 2 * lanes)
        fail($sformatf("lane %0d has segment elements ready and waits for %0d descriptors of other walkers",
                       lane, fair_wait[lane]));
    end
  endfunction

  // the core reset forgets every request in flight
  function automatic void core_reset_seen();
    for (int id = 0; id < IDS; id++) begin
      int r = active[id];
      if (r >= 0) begin
        request_state[r] = KILLED;
        killed_total++;
        allow_reads(r, -1);
        active[id] = -1;
      end
    end
    expect_replies = 0;
    expect_errors = 0;
    expect_refused = 0;
    expect_dropped = 0;
    free_list.delete();
    reply_request.delete();
    frames_started = 0;
    ring_entries = 0;
    burst_open = 0;
  endfunction

  function automatic string descriptor_text(input logic [255:0] value);
    return $sformatf("id %0d index %0d function %02x last %0d empty %0d aborted %0d element %032x upper %021x",
                     value[137:128], value[159:144], value[167:160], value[168], value[169], value[170],
                     value[127:0], value[255:171]);
  endfunction

  // a descriptor taken at be_desc
  function automatic int descriptor_seen(input logic [255:0] value);
    int id = int'(value[137:128]);
    int r = active[id];
    int index;
    if (r < 0) begin
      fail($sformatf("descriptor for an ID not in use: %s", descriptor_text(value)));
      return -1;
    end
    index = next_descriptor[r];
    if (fairness_on)
      fairness_step(r, index);
    if (int'(value[159:144]) != index)
      fail($sformatf("request %0d: descriptor index %0d, expected %0d", r, value[159:144], index));
    if (value[143:138] != 0 || value[255:171] != 0)
      fail($sformatf("request %0d: descriptor bits that must be 0 are set: %s", r, descriptor_text(value)));
    if (last_seen[r])
      fail($sformatf("request %0d: descriptor after the last one: %s", r, descriptor_text(value)));
    else if (index >= request_descriptors[r])
      fail($sformatf("request %0d: %0d descriptors expected, got another: %s", r, request_descriptors[r],
                     descriptor_text(value)));
    else if (value !== expected_descriptor(r, index))
      fail($sformatf("request %0d descriptor %0d: got %s, expected %s", r, index, descriptor_text(value),
                     descriptor_text(expected_descriptor(r, index))));
    if (index == 0)
      first_descriptor_cycle[r] = cycle;
    if (passed_cycle[r] < 0 && index == (frame_descriptors(r) > 0 ? frame_descriptors(r) - 1 : 0))
      passed_cycle[r] = cycle;
    next_descriptor[r] = index + 1;
    if (value[168]) begin
      last_seen[r] = 1;
      last_descriptor_times.push_back(cycle);
      return r;
    end
    return -1;
  endfunction

  // every landing but the last of a request was discarded and read again
  function automatic void pool_check();
    int last_landing [int];
    longint passes [$];
    int accepted = 0;
    int given_back = 0;
    int most = 0;
    int discards = 0;
    foreach (landing_log[k])
      last_landing[landing_log[k].request] = k;
    foreach (last_landing[r])
      if (passed_cycle[r] >= 0)
        passes.push_back(passed_cycle[r]);
    passes.sort();
    foreach (landing_log[k]) begin
      int r = landing_log[k].request;
      longint first_beat = landing_log[k].first_beat;
      bit discarded = last_landing[r] != k;
      while (given_back < passes.size() && passes[given_back] <= first_beat - POOL_SETTLE)
        given_back++;
      if (accepted - given_back > most)
        most = accepted - given_back;
      if (discarded) begin
        discards++;
        if (accepted - given_back < POOL_SLOTS && (k == 0 || first_beat - landing_log[k - 1].first_beat >= 4))
          fail($sformatf("frame of request %0d discarded at cycle %0d with at most %0d of %0d pool slots held", r,
                         first_beat, accepted - given_back, POOL_SLOTS));
      end else
        accepted++;
    end
    $display("pool: %0d frames landed, %0d discarded, at most %0d pool slots held", landing_log.size(), discards, most);
  endfunction

  function automatic void completion_seen(input int r);
    if (request_state[r] != ACTIVE)
      fail($sformatf("bench: completion taken for request %0d, which is not active", r));
    completion_taken[r] = 1;
  endfunction

  function automatic string reply_text(input logic [127:0] value);
    return $sformatf("id %0d descriptors %0d error %0d early %0d status %02x bytes %08x frame %08x rest %04x_%02x_%02x",
                     value[15:0], value[31:16], value[32], value[33], value[47:40], value[95:64], value[127:96],
                     value[63:48], value[39:34], 8'(0));
  endfunction

  function automatic bit in_ring(input logic [63:0] base, input logic [63:0] address);
    return address >= base && address < base + 8 * RING_ENTRIES;
  endfunction

  // host_wr beats: reply frames at the reply-free addresses in reply order, then ring entries in the same order

  function automatic void write_seen(input logic [63:0] address, input logic [255:0] data, input logic [31:0] strobes,
                                     input logic last);
    logic [63:0] base = ring_base;
    if (ring_base_other_until >= cycle && in_ring(ring_base_other, address) && !in_ring(ring_base, address))
      base = ring_base_other;

    // beats are told apart by address, so that one fault does not hide the next
    if (burst_open) begin
      int r = burst_request;
      logic [63:0] frame_address = burst_address;
      if (address == frame_address + 32) begin
        burst_open = 0;
        if (!last || strobes != '1)
          fail($sformatf("request %0d: reply frame beat 1 at %016x with strobes %08x last %0d", r, address, strobes,
                         last));
        if (data !== {192'b0, request_reply1[r][63:0]})
          fail($sformatf("request %0d: reply frame beat 1 %064x, expected response %016x", r, data,
                         request_reply1[r][63:0]));
        reply_framed[r] = 1;
        return;
      end
      fail($sformatf("request %0d: write at %016x between the two beats of its reply frame at %016x", r, address,
                     frame_address));
      if (!in_ring(base, address))
        burst_open = 0;
    end

    if (in_ring(base, address)) begin
      int lanes_written = 0;
      if (address[4:0] != 0)
        fail($sformatf("ring write at %016x is not 32-byte aligned", address));
      if (!last)
        fail($sformatf("ring write at %016x without last", address));
      for (int lane = 0; lane < 4; lane++) begin
        logic [7:0] lane_strobes = strobes[8 * lane +: 8];
        logic [63:0] entry = data[64 * lane +: 64];
        int index = int'((address - base) >> 3) + lane;
        if (lane_strobes == 8'h00)
          continue;
        lanes_written++;
        if (lane_strobes != 8'hFF) begin
          fail($sformatf("ring write at %016x: strobes %08x cover part of an entry", address, strobes));
          continue;
        end
        if (index != ring_entries % RING_ENTRIES) begin
          fail($sformatf("ring entry %0d written, entry %0d expected next", index, ring_entries % RING_ENTRIES));
          continue;
        end
        if (!reply_request.exists(ring_entries)) begin
          fail($sformatf("ring entry %0d (%016x) written before its reply frame", index, entry));
          ring_entries++;
          continue;
        end
        begin
          int r = reply_request[ring_entries];
          logic [63:0] expected = {free_list[ring_entries][53:6], request_reply1[r][79:64]};
          if (!reply_framed[r])
            fail($sformatf("request %0d: reply descriptor before beat 1 of its reply frame", r));
          if (entry !== expected)
            fail($sformatf("request %0d: reply descriptor %016x at ring entry %0d, expected %016x", r, entry, index,
                           expected));
          if (request_state[r] == ACTIVE) begin
            request_state[r] = REPLIED;
            active[request_id[r]] = -1;
            allow_reads(r, -1);
            replies_done++;
            expect_replies++;
            if (request_error[r])
              expect_errors++;
          end
        end
        ring_entries++;
      end
      if (lanes_written == 0)
        fail($sformatf("ring write at %016x with no strobe", address));
      return;
    end

    // beat 0 of the next reply frame
    begin
      int id = int'(data[9:0]);
      int r = active[id];
      if (frames_started >= free_list.size()) begin
        fail($sformatf("reply frame at %016x (%s) with no reply-free address left", address, reply_text(data[127:0])));
        return;
      end
      if (address != (free_list[frames_started] & ~64'h3F))
        fail($sformatf("reply frame %0d at %016x, expected at reply-free address %016x", frames_started, address,
                       free_list[frames_started] & ~64'h3F));
      if (last || strobes != '1)
        fail($sformatf("reply frame beat 0 at %016x: strobes %08x last %0d", address, strobes, last));
      if (r < 0) begin
        fail($sformatf("reply frame for an ID not in use: %s", reply_text(data[127:0])));
        frames_started++;
        return;
      end
      if (reply_framed[r])
        fail($sformatf("request %0d: second reply frame", r));
      if (!request_landing_fault[r] && !completion_taken[r])
        fail($sformatf("request %0d: reply frame before its back-end completion", r));
      if (data !== {128'b0, request_reply0[r]})
        fail($sformatf("request %0d: reply frame %s, expected %s (upper %032x)", r, reply_text(data[127:0]),
                       reply_text(request_reply0[r]), data[255:128]));
      reply_request[frames_started] = r;
      frames_started++;
      burst_open = 1;
      burst_request = r;
      burst_address = address;
    end
  endfunction

endpackage
