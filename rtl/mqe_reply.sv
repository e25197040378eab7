module mqe_reply
  import mqe_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic test_enable,

  input  logic be_cpl_valid,
  output logic be_cpl_ready,
  input  logic [127:0] be_cpl_data,

  input  logic host_free_valid,
  output logic host_free_ready,
  input  logic [63:0] host_free_data,

  input  logic fault_valid,
  output logic fault_ready,
  input  logic [ID_BITS-1:0] fault_id,

  output logic track_valid,
  input  logic track_ready,
  output logic [ID_BITS-1:0] track_id,
  input  logic track_response_valid,
  input  track_entry_t track_response_entry,

  output logic host_wr_valid,
  input  logic host_wr_ready,
  output logic [63:0] host_wr_addr,
  output logic [255:0] host_wr_data,
  output logic [31:0] host_wr_strb,
  output logic host_wr_last,

  input  logic [63:13] ring_base,

  output logic [3:0] release_valid,
  output logic [3:0][ID_BITS-1:0] release_id,
  output logic [15:0] errors,
  output logic [15:0] replies
);

  localparam int OUT_DEPTH = 3;

  typedef struct packed {
    logic fault;
    logic [ID_BITS-1:0] id;
    logic [7:0] status;
    logic [31:0] bytes;
    logic [63:0] response;
  } completion_t;

  typedef struct packed {
    logic descriptor;
    logic last;
    logic [31:0] strobe;
    logic [63:0] address;
    logic [255:0] data;
  } beat_t;

  logic active;

  // back-end completions
  logic cpl_valid_q;
  logic cpl_ready_q;
  logic [127:0] cpl_input;
  logic cpl_arrived;
  logic [1:0] cpl_stored;
  logic [1:0] cpl_count;
  logic [1:0][127:0] cpl_data;
  // bits 15:10 and 31:24 of a completion are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] cpl_head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic cpl_pop;
  logic cpl_shift;
  logic cpl_store;

  // reply-free posts
  logic free_valid_q;
  logic free_ready_q;
  logic [63:0] free_input;
  logic free_arrived;
  logic [1:0] free_stored;
  logic [1:0] free_count;
  logic [1:0][63:0] free_data;
  logic [63:0] free_head;
  logic free_pop;
  logic free_shift;
  logic free_store;
  logic [8:0] free_held;
  logic [8:0] free_held_next;
  logic [7:0] cache_write;
  logic [7:0] cache_read;
  logic [8:0] cache_stored;
  logic cache_reading;
  logic cache_read_now;
  logic cache_write_now;
  logic cache_bypass;
  // the low six bits of a reply frame address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] cache_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic address_valid;
  logic [63:0] address;
  logic address_take;

  // completions waiting for their tracking entry
  logic pick_valid;
  completion_t pick;
  logic pick_load;
  logic [1:0] lookup_pending;
  completion_t [1:0] lookup;
  logic [1:0] ready_count;
  completion_t [1:0] ready_completion;
  track_entry_t [1:0] ready_entry;
  logic compose_pop;

  // composition
  logic compose;
  completion_t head;
  // the top bits of a tracking entry are written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  track_entry_t head_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic head_error;
  logic [255:0] frame_beat0;
  logic [255:0] frame_beat1;
  logic [63:0] reply_descriptor;
  logic [9:0] ring_position;
  logic [6:0] frame_write;
  logic [7:0] frame_stored;

  // frame buffer and staging
  logic [3:0] frame_enable;
  logic [3:0] frame_write_enable;
  logic [3:0][5:0] frame_address;
  logic [3:0][255:0] frame_write_data;
  logic [3:0][255:0] frame_read_data;
  logic stage_enable;
  logic stage_write;
  logic [7:0] stage_address;
  logic [63:0] stage_read_data;

  // poster
  logic [6:0] post_frame;
  logic post_beat;
  logic frame_read_now;
  logic frame_reading;
  logic [1:0] frame_reading_bank;
  logic frame_reading_last;
  logic [9:0] posted;
  logic [9:0] descriptor_next;
  logic stage_read_now;
  logic stage_reading;
  logic [1:0] stage_reading_lane;
  logic [3:0] gather_mask;
  logic [7:0] gather_block;
  logic [255:0] gather_data;
  logic gather_complete;
  logic gather_emit;
  logic gather_fits;

  // output buffer and port register
  beat_t [OUT_DEPTH-1:0] out_queue;
  logic [1:0] out_stored;
  logic [1:0] out_ahead;
  logic [1:0] out_count;
  logic out_skip;
  logic out_write;
  logic out_append;
  beat_t out_write_beat;
  beat_t frame_out_beat;
  beat_t descriptor_beat;
  logic out_clk;
  beat_t port_beat;
  beat_t port_next;
  logic port_next_valid;
  logic port_load;
  logic port_clk;
  logic wr_held;
  logic wr_ready_q;
  logic wr_valid_q;
  logic wr_taken;
  logic [3:0] release_mask;
  logic [3:0] release_error;

  // Port flops. A transfer at the port is seen one cycle later, through the input flops, so each
  // ready keeps room for a transfer in the cycle in which it is high. The reply-free ready also
  // counts every address held and unused, which is at most the 256 entries of the cache.
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      be_cpl_ready <= 1'b0;
      host_free_ready <= 1'b0;
    end else begin
      be_cpl_ready <= active && (cpl_count - 2'(cpl_pop) + 2'(be_cpl_ready) < 2'd2);
      host_free_ready <= active && (free_count - 2'(free_pop) + 2'(host_free_ready) < 2'd2)
                         && (10'(free_held_next) + 10'(host_free_ready) < 10'd256);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // The input flops have no reset. The copies of the readies are cleared at the edge that clears
  // the logic, so a transfer is seen only while the logic runs.
  always_ff @(posedge clk) begin
    cpl_valid_q <= be_cpl_valid;
    free_valid_q <= host_free_valid;
    cpl_ready_q <= be_cpl_ready;
    cpl_input <= be_cpl_data;
    free_ready_q <= host_free_ready;
    free_input <= host_free_data;
  end

  // completion buffer, with the input flop as its last entry
  assign cpl_arrived = cpl_valid_q && cpl_ready_q;
  assign cpl_count = cpl_stored + 2'(cpl_arrived);
  assign cpl_head = (cpl_stored != 2'd0) ? cpl_data[0] : cpl_input;
  assign cpl_shift = cpl_pop && (cpl_stored != 2'd0);
  assign cpl_store = cpl_arrived && !(cpl_pop && (cpl_stored == 2'd0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_stored <= '0;
    end else begin
      cpl_stored <= cpl_count - 2'(cpl_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_shift) begin
      cpl_data[0] <= cpl_data[1];
    end
    if (cpl_store) begin
      cpl_data[cpl_stored - 2'(cpl_shift)] <= cpl_input;
    end
  end

  // reply-free buffer, with the input flop as its last entry
  assign free_arrived = free_valid_q && free_ready_q;
  assign free_count = free_stored + 2'(free_arrived);
  assign free_head = (free_stored != 2'd0) ? free_data[0] : free_input;
  assign free_shift = free_pop && (free_stored != 2'd0);
  assign free_store = free_arrived && !(free_pop && (free_stored == 2'd0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_stored <= '0;
    end else begin
      free_stored <= free_count - 2'(free_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (free_shift) begin
      free_data[0] <= free_data[1];
    end
    if (free_store) begin
      free_data[free_stored - 2'(free_shift)] <= free_input;
    end
  end

  // addresses taken and not yet used by a reply
  assign free_held_next = free_held + 9'(free_arrived) - 9'(address_take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_held <= '0;
    end else begin
      free_held <= free_held_next;
    end
  end

  // the cache refills its output register first, and is bypassed when empty
  assign address_take = compose;
  assign cache_read_now = (cache_stored != 9'd0) && !cache_reading && (!address_valid || address_take);
  assign cache_bypass = (cache_stored == 9'd0) && !cache_reading && (free_count != 2'd0)
                        && (!address_valid || address_take);
  assign cache_write_now = (free_count != 2'd0) && !cache_bypass && !cache_read_now;
  assign free_pop = cache_bypass || cache_write_now;

  mqe_sram_256x64 u_free (
    .clk        (clk),
    .enable     (cache_read_now || cache_write_now),
    .write      (cache_write_now),
    .address    (cache_write_now ? cache_write : cache_read),
    .write_data (free_head),
    .read_data  (cache_read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cache_write <= '0;
      cache_read <= '0;
      cache_stored <= '0;
      cache_reading <= 1'b0;
      address_valid <= 1'b0;
    end else begin
      if (cache_write_now) begin
        cache_write <= cache_write + 8'd1;
      end
      if (cache_read_now) begin
        cache_read <= cache_read + 8'd1;
      end
      cache_stored <= cache_stored + 9'(cache_write_now) - 9'(cache_read_now);
      cache_reading <= cache_read_now;
      if (cache_reading || cache_bypass) begin
        address_valid <= 1'b1;
      end else if (address_take) begin
        address_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cache_reading) begin
      address <= {cache_read_data[63:6], 6'd0};
    end else if (cache_bypass) begin
      address <= {free_head[63:6], 6'd0};
    end
  end

  // completions and landing faults look up their tracking entry
  assign fault_ready = (cpl_count == 2'd0) && (!pick_valid || (track_valid && track_ready));
  assign cpl_pop = (cpl_count != 2'd0) && (!pick_valid || (track_valid && track_ready));
  assign pick_load = cpl_pop || (fault_valid && fault_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
    end else if (pick_load) begin
      pick_valid <= 1'b1;
    end else if (track_valid && track_ready) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_pop) begin
      pick.fault <= 1'b0;
      pick.id <= cpl_head[9:0];
      pick.status <= cpl_head[23:16];
      pick.bytes <= cpl_head[63:32];
      pick.response <= cpl_head[127:64];
    end else if (fault_valid && fault_ready) begin
      pick <= '0;
      pick.fault <= 1'b1;
      pick.id <= fault_id;
    end
  end

  // a lookup starts only when its answer has a place to wait
  assign track_valid = pick_valid && (3'(lookup_pending[0]) + 3'(lookup_pending[1]) + 3'(ready_count) < 3'd2);
  assign track_id = pick.id;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_pending <= '0;
    end else begin
      lookup_pending <= {lookup_pending[0], track_valid && track_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (track_valid && track_ready) begin
      lookup[0] <= pick;
    end
    lookup[1] <= lookup[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_count <= '0;
    end else begin
      ready_count <= ready_count + 2'(track_response_valid) - 2'(compose_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (compose_pop) begin
      ready_completion[0] <= ready_completion[1];
      ready_entry[0] <= ready_entry[1];
    end
    if (track_response_valid) begin
      ready_completion[ready_count - 2'(compose_pop)] <= lookup[1];
      ready_entry[ready_count - 2'(compose_pop)] <= track_response_entry;
    end
  end

  // compose a reply frame and its descriptor
  assign head = ready_completion[0];
  assign head_entry = ready_entry[0];
  assign head_error = head.fault || head_entry.error;
  assign compose = (ready_count != 2'd0) && address_valid && (frame_stored < 8'd128) && !stage_read_now
                   && !(frame_read_now && (post_frame[0] == frame_write[0]));
  assign compose_pop = compose;

  always_comb begin
    frame_beat0 = '0;
    frame_beat0[9:0] = head.id;
    frame_beat0[31:16] = head.fault ? 16'd0 : head_entry.count;
    frame_beat0[32] = head_error;
    frame_beat0[33] = !head.fault && head_entry.early_end;
    frame_beat0[47:40] = head.status;
    frame_beat0[95:64] = head.bytes;
    frame_beat0[127:96] = head_entry.frame_index;
    frame_beat0[255:192] = address;
    frame_beat1 = '0;
    frame_beat1[63:0] = head.response;
    frame_beat1[255:192] = address | 64'd32;
    reply_descriptor = '0;
    reply_descriptor[9:0] = head.id;
    reply_descriptor[10] = head_error;
    reply_descriptor[11] = !head.fault && head_entry.early_end;
    reply_descriptor[12] = (head.status != 8'd0);
    reply_descriptor[63:16] = address[53:6];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_position <= '0;
      frame_write <= '0;
    end else if (compose) begin
      ring_position <= ring_position + 10'd1;
      frame_write <= frame_write + 7'd1;
    end
  end

  // frame buffer: frame f, beat b in bank {f[0], b}, row f[6:1]
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      frame_write_enable[k] = compose && (frame_write[0] == k[1]);
      frame_enable[k] = frame_write_enable[k] || (frame_read_now && ({post_frame[0], post_beat} == 2'(k)));
      frame_address[k] = frame_write_enable[k] ? frame_write[6:1] : post_frame[6:1];
      frame_write_data[k] = k[0] ? frame_beat1 : frame_beat0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_frame
    mqe_sram_64x256 u_sram (
      .clk        (clk),
      .enable     (frame_enable[k]),
      .write      (frame_write_enable[k]),
      .address    (frame_address[k]),
      .write_data (frame_write_data[k]),
      .read_data  (frame_read_data[k])
    );
  end

  // staging of reply descriptors, indexed by ring position
  assign stage_write = compose;
  assign stage_enable = stage_write || stage_read_now;
  assign stage_address = stage_write ? ring_position[7:0] : descriptor_next[7:0];

  mqe_sram_256x64 u_post (
    .clk        (clk),
    .enable     (stage_enable),
    .write      (stage_write),
    .address    (stage_address),
    .write_data (reply_descriptor),
    .read_data  (stage_read_data)
  );

  // Poster: frames in order, each descriptor after its frame. Once beat 0 of a frame is read,
  // post_beat holds descriptor beats back until beat 1 follows it, so the two beats of a frame stay
  // consecutive on the port.
  assign gather_complete = gather_mask[3];
  assign gather_fits = (gather_mask == 4'd0) || (descriptor_next[9:2] == gather_block);
  assign gather_emit = (gather_mask != 4'd0) && !stage_reading && !frame_reading && !post_beat
                       && (out_count < 2'd3)
                       && (gather_complete || (!gather_fits)
                           || ((descriptor_next == posted) && (frame_stored == 8'd0)));
  assign frame_read_now = (frame_stored != 8'd0) && !gather_emit && (3'(out_count) + 3'(frame_reading) < 3'd3)
                          && (post_beat || !(gather_complete && (gather_mask != 4'd0)));
  assign stage_read_now = (descriptor_next != posted) && !stage_reading && gather_fits && !gather_complete
                          && !gather_emit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      post_frame <= '0;
      post_beat <= 1'b0;
      frame_stored <= '0;
      frame_reading <= 1'b0;
      posted <= '0;
      descriptor_next <= '0;
      stage_reading <= 1'b0;
    end else begin
      if (frame_read_now) begin
        post_beat <= !post_beat;
        if (post_beat) begin
          post_frame <= post_frame + 7'd1;
        end
      end
      frame_stored <= frame_stored + 8'(compose) - 8'(frame_read_now && post_beat);
      frame_reading <= frame_read_now;
      if (frame_reading && frame_reading_last) begin
        posted <= posted + 10'd1;
      end
      if (stage_read_now) begin
        descriptor_next <= descriptor_next + 10'd1;
      end
      stage_reading <= stage_read_now;
    end
  end

  always_ff @(posedge clk) begin
    frame_reading_bank <= {post_frame[0], post_beat};
    frame_reading_last <= post_beat;
    stage_reading_lane <= descriptor_next[1:0];
  end

  // descriptors of one 32-byte block of the ring gather into one beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gather_mask <= '0;
    end else if (gather_emit) begin
      gather_mask <= '0;
    end else if (stage_reading) begin
      gather_mask[stage_reading_lane] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_read_now && (gather_mask == 4'd0)) begin
      gather_block <= descriptor_next[9:2];
    end
    for (int i = 0; i < 4; i++) begin
      if (stage_reading && (stage_reading_lane == 2'(i))) begin
        gather_data[64 * i +: 64] <= stage_read_data;
      end
    end
  end

  always_comb begin
    frame_out_beat = '0;
    frame_out_beat.last = frame_reading_last;
    frame_out_beat.strobe = '1;
    frame_out_beat.address = frame_read_data[frame_reading_bank][255:192];
    frame_out_beat.data[191:0] = frame_read_data[frame_reading_bank][191:0];
    if (frame_reading_last) begin
      frame_out_beat.data[191:64] = '0;
    end else begin
      frame_out_beat.data[191:128] = '0;
    end
    descriptor_beat = '0;
    descriptor_beat.descriptor = 1'b1;
    descriptor_beat.last = 1'b1;
    descriptor_beat.address = {ring_base, gather_block, 5'd0};
    for (int i = 0; i < 4; i++) begin
      descriptor_beat.strobe[8 * i +: 8] = {8{gather_mask[i]}};
      descriptor_beat.data[64 * i +: 64] = gather_mask[i] ? gather_data[64 * i +: 64] : 64'd0;
    end
  end

  // Output buffer behind the port register. host_wr_ready loads only the port register, and
  // everything else sees it one cycle late through wr_ready_q. A beat taken into the port register
  // leaves the buffer one cycle later, so out_skip marks a head entry that is already at the port.
  assign wr_taken = wr_valid_q && wr_ready_q;
  assign out_skip = wr_taken && wr_held;
  assign out_ahead = out_stored - 2'(out_skip);
  assign out_count = 2'(wr_held) + out_ahead;
  assign out_write = frame_reading || gather_emit;
  assign out_write_beat = frame_reading ? frame_out_beat : descriptor_beat;
  assign out_append = out_write && wr_held;

  mqe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_append || out_skip),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (out_append && (2'(i) == out_ahead)) begin
        out_queue[i] <= out_write_beat;
      end else if (out_skip && (i < OUT_DEPTH - 1)) begin
        out_queue[i] <= out_queue[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_stored <= '0;
    end else begin
      out_stored <= out_ahead + 2'(out_append);
    end
  end

  // port register
  assign port_next_valid = (out_ahead != 2'd0) || out_write;
  assign port_next = (out_ahead != 2'd0) ? out_queue[out_skip] : out_write_beat;
  assign port_load = host_wr_ready || !wr_held;

  mqe_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load && port_next_valid),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat <= port_next;
  end

  // wr_held is a copy of host_wr_valid for the logic, so that the port flop drives the port alone
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      host_wr_valid <= 1'b0;
      wr_held <= 1'b0;
    end else if (port_load) begin
      host_wr_valid <= port_next_valid;
      wr_held <= port_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_ready_q <= host_wr_ready;
    wr_valid_q <= wr_held;
  end

  assign host_wr_addr = port_beat.address;
  assign host_wr_data = port_beat.data;
  assign host_wr_strb = port_beat.strobe;
  assign host_wr_last = port_beat.last;

  // a descriptor beat taken frees its IDs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_mask <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        release_mask[i] <= port_beat.descriptor && port_beat.strobe[8 * i];
      end
    end
  end

  assign release_valid = release_mask & {4{wr_taken}};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      release_id[i] <= port_beat.data[64 * i +: ID_BITS];
      release_error[i] <= port_beat.data[64 * i + 10];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      errors <= '0;
      replies <= '0;
    end else begin
      logic [2:0] count;
      logic [2:0] failed;
      count = '0;
      failed = '0;
      for (int i = 0; i < 4; i++) begin
        count = count + 3'(release_valid[i]);
        failed = failed + 3'(release_valid[i] && release_error[i]);
      end
      replies <= replies + 16'(count);
      if ({1'b0, errors} + 17'(failed) > 17'h0ffff) begin
        errors <= 16'hffff;
      end else begin
        errors <= errors + 16'(failed);
      end
    end
  end

endmodule
