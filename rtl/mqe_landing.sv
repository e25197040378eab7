module mqe_landing
  import mqe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic test_enable,

  input  logic host_cpl_valid,
  output logic host_cpl_ready,
  input  logic [255:0] host_cpl_data,
  input  logic [11:0] host_cpl_tag,
  input  logic host_cpl_last,
  input  logic host_cpl_error,

  input  logic frame_issued,
  input  logic [ID_BITS-1:0] frame_issued_id,
  input  logic segment_issued,
  input  logic [6:0] segment_issued_context,
  input  logic [15:0] segment_issued_bytes,

  output logic pool_write_valid,
  output logic [1:0] pool_write_pair,
  output logic [7:0] pool_write_slot,
  output logic [255:0] pool_write_data,

  output logic [LANES-1:0] push_valid,
  output logic [7:0] push_slot,
  input  logic [LANES-1:0] taken,
  input  logic [LANES-1:0] free_valid,
  input  logic [LANES-1:0][7:0] free_slot,

  output logic [LANES-1:0] chain_write_valid,
  output logic [7:0] chain_write_address,
  output logic [255:0] chain_write_data,
  output logic [LANES-1:0] started_valid,
  output logic [2:0] started_context,
  output logic [LANES-1:0] landed_valid,
  output logic [2:0] landed_context,
  output logic landed_failed,

  output logic requeue_valid,
  output logic [ID_BITS-1:0] requeue_id,
  output logic requeue_fault,

  output logic frame_done,
  output logic [9:0] waiting,
  output logic [15:0] discards,
  output logic [15:0] dropped
);

  localparam int CONTEXTS = LANES * HALVES;
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);
  localparam int QUEUE_DEPTH = lane_queue_depth(LANES);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH) + 1;

  // input flops
  logic active;
  logic cpl_valid_q;
  logic cpl_ready_q;
  logic input_valid;
  logic [255:0] input_data;
  logic [11:0] input_tag;
  logic input_last;
  logic input_error;
  logic expect_first;

  // beat being decided
  logic beat_valid;
  logic beat_first;
  logic [255:0] beat_data;
  logic [11:0] beat_tag;
  logic beat_last;
  logic beat_error;
  logic beat_chained;
  logic [31:0] beat_row;
  logic beat_clk;

  // outstanding reads
  logic [1023:0] frame_outstanding;
  logic cleared_valid;
  logic [ID_BITS-1:0] cleared_id;
  logic [CONTEXTS-1:0] half_outstanding;
  logic [CONTEXTS-1:0][5:0] half_expected;
  logic tag_outstanding;
  logic [5:0] tag_expected;
  logic input_outstanding;

  // read in progress
  logic read_frame;
  logic read_segment;
  logic read_accept;
  logic read_discard;
  logic read_header_fault;
  logic read_failed;
  logic [5:0] read_beat;
  logic [5:0] read_expected;
  logic [ID_BITS-1:0] read_id;
  logic [7:0] read_slot;
  logic [3:0] read_lane;
  logic [2:0] read_context;

  // pool slots
  logic [POOL_SLOTS-1:0] slot_free;
  logic [15:0] group_any;
  logic [15:0][3:0] group_first;
  logic slot_candidate_valid;
  logic [7:0] slot_candidate;
  logic [2:0] allocate_hold;
  logic claim_valid;
  logic unclaim_valid;
  logic [7:0] claim_slot;
  logic [3:0] claim_lane;

  // lanes
  logic [LANES-1:0][COUNT_BITS-1:0] lane_count;
  logic [LANES-1:0] lane_room;
  logic lane_candidate_valid;
  logic [3:0] lane_candidate;
  logic [LANES-1:0] lane_mask;
  logic [3:0] chained_candidate;
  logic [LANES-1:0] chained_mask;
  logic [3:0] frame_lane;

  // decisions of this beat
  logic tag_frame;
  logic tag_segment;
  logic [CONTEXT_BITS-1:0] tag_context;
  logic frame_bit;
  logic [7:0] header_chain_offset;
  logic header_no_data;
  logic header_fault;
  logic resources;
  logic now_frame;
  logic now_segment;
  logic now_accept;
  logic now_discard;
  logic now_header_fault;
  logic [5:0] now_beat;
  logic [5:0] now_expected;
  logic now_fail_here;
  logic now_failed;
  logic [ID_BITS-1:0] now_id;
  logic [7:0] now_slot;
  logic [3:0] now_lane;
  logic [2:0] now_context;
  logic [6:0] now_half_index;
  logic allocate;
  logic final_beat;
  pool_header_t header_word;
  logic write_clk;
  logic store_clk;
  logic input_segment;
  logic [LANES-1:0] store_valid;
  logic [7:0] store_address;
  logic [255:0] store_data;

  // port flops
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      host_cpl_ready <= 1'b0;
    end else begin
      host_cpl_ready <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      active <= 1'b1;
      if (input_valid) begin
        expect_first <= input_last;
      end
    end
  end

  // The input flops have no reset. The copy of the ready is cleared at the edge that clears the
  // logic, so a beat is seen only while the logic runs.
  assign input_valid = cpl_valid_q && cpl_ready_q;

  always_ff @(posedge clk) begin
    cpl_valid_q <= host_cpl_valid;
    cpl_ready_q <= host_cpl_ready;
    input_data <= host_cpl_data;
    input_tag <= host_cpl_tag;
    input_last <= host_cpl_last;
    input_error <= host_cpl_error;
  end

  // row of the outstanding table for the next beat
  mqe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= input_data;
    beat_tag <= input_tag;
    beat_last <= input_last;
    beat_error <= input_error;
    beat_first <= expect_first;
    beat_chained <= (input_data[7:0] != 8'd0) && !input_data[16];
    beat_row <= frame_outstanding[input_tag[9:5] * 32 +: 32];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= input_valid;
    end
  end

  // classify the beat
  assign tag_frame = (beat_tag[11:10] == TAG_FRAME);
  assign tag_segment = beat_tag[11] && (beat_tag[10:7] == 4'd0) && (beat_tag[6:3] < 4'(LANES));
  assign tag_context = beat_tag[CONTEXT_BITS-1:0];

  // The context field can hold more codes than there are contexts, so the tables are read by
  // comparison and a code past the last context reads 0.
  always_comb begin
    tag_outstanding = 1'b0;
    tag_expected = '0;
    input_outstanding = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (tag_context == CONTEXT_BITS'(c)) begin
        tag_outstanding = half_outstanding[c];
        tag_expected = half_expected[c];
      end
      if (input_tag[CONTEXT_BITS-1:0] == CONTEXT_BITS'(c)) begin
        input_outstanding = half_outstanding[c];
      end
    end
  end
  assign frame_bit = beat_row[beat_tag[4:0]] && !(cleared_valid && (cleared_id == beat_tag[9:0]));

  assign header_chain_offset = beat_data[7:0];
  assign header_no_data = beat_data[16];
  assign header_fault = (header_chain_offset > 8'd7);
  assign resources = slot_candidate_valid && lane_candidate_valid && (allocate_hold == 3'd0);
  assign frame_lane = beat_chained ? chained_candidate : lane_candidate;

  always_comb begin
    if (beat_first) begin
      now_frame = tag_frame && frame_bit;
      now_segment = tag_segment && tag_outstanding;
      now_header_fault = now_frame && header_fault;
      now_accept = now_frame && !header_fault && resources && !beat_error;
      now_discard = now_frame && !header_fault && !resources && !beat_error;
      now_beat = 6'd0;
      now_expected = now_frame ? 6'd4 : tag_expected;
      now_id = beat_tag[9:0];
      now_slot = slot_candidate;
      now_lane = now_segment ? beat_tag[6:3] : frame_lane;
      now_context = beat_tag[2:0];
    end else begin
      now_frame = read_frame;
      now_segment = read_segment;
      now_header_fault = read_header_fault;
      now_accept = read_accept;
      now_discard = read_discard;
      now_beat = (read_beat == 6'd63) ? read_beat : read_beat + 6'd1;
      now_expected = read_expected;
      now_id = read_id;
      now_slot = read_slot;
      now_lane = read_lane;
      now_context = read_context;
    end
    now_fail_here = beat_error || (beat_last && (now_beat < now_expected - 6'd1))
                    || (!beat_last && (now_beat == now_expected - 6'd1));
    now_failed = now_fail_here || (!beat_first && read_failed);
  end

  assign allocate = beat_valid && beat_first && now_accept;
  assign final_beat = beat_valid && beat_last;
  assign now_half_index = {now_lane[3:0], now_context};

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      read_frame <= now_frame;
      read_segment <= now_segment;
      read_accept <= now_accept;
      read_discard <= now_discard;
      read_header_fault <= now_header_fault;
      read_failed <= now_failed;
      read_beat <= now_beat;
      read_expected <= now_expected;
      read_id <= now_id;
      read_slot <= now_slot;
      read_lane <= now_lane;
      read_context <= now_context;
    end
  end

  // header word kept in word 0 of the slot
  always_comb begin
    header_word = '0;
    header_word.chain_offset = header_chain_offset;
    header_word.function_code = beat_data[15:8];
    header_word.no_data = header_no_data;
    header_word.id = now_id;
    header_word.chained = (header_chain_offset != 8'd0) && !header_no_data;
  end

  // pool and chain buffer writes
  mqe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    pool_write_pair <= now_beat[1:0];
    pool_write_slot <= now_slot;
    pool_write_data <= (now_beat == 6'd0) ? {beat_data[255:128], header_word} : beat_data;
    store_address <= {now_context, now_beat[4:0]};
    store_data <= beat_data;
  end

  // the chain buffer data crosses the die, so it takes a second register on the way
  mqe_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_valid != '0),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    chain_write_address <= store_address;
    chain_write_data <= store_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pool_write_valid <= 1'b0;
      store_valid <= '0;
      chain_write_valid <= '0;
      started_valid <= '0;
    end else begin
      pool_write_valid <= beat_valid && now_accept && (now_beat < 6'd4);
      chain_write_valid <= store_valid;
      for (int l = 0; l < LANES; l++) begin
        store_valid[l] <= beat_valid && now_segment && (now_beat < now_expected) && (now_lane == 4'(l));
        started_valid[l] <= input_segment && (input_tag[6:3] == 4'(l));
      end
    end
  end

  // the first beat of a segment returns its walk slot's credit straight from the input flop
  assign input_segment = input_valid && expect_first && input_tag[11] && (input_tag[10:7] == 4'd0)
                         && input_outstanding;

  always_ff @(posedge clk) begin
    started_context <= input_tag[2:0];
  end

  // end of a read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_valid <= '0;
      landed_valid <= '0;
      requeue_valid <= 1'b0;
      cleared_valid <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        push_valid[l] <= final_beat && now_accept && !now_failed && (now_lane == 4'(l));
        landed_valid[l] <= final_beat && now_segment && (now_lane == 4'(l));
      end
      requeue_valid <= final_beat && now_frame && !(now_accept && !now_failed);
      cleared_valid <= final_beat && now_frame;
    end
  end

  assign frame_done = cleared_valid;

  always_ff @(posedge clk) begin
    if (final_beat) begin
      push_slot <= now_slot;
      landed_context <= now_context;
      landed_failed <= now_failed;
      requeue_id <= now_id;
      requeue_fault <= now_failed || now_header_fault;
      cleared_id <= now_id;
    end
  end

  // outstanding reads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_outstanding <= '0;
      half_outstanding <= '0;
    end else begin
      if (frame_issued) begin
        frame_outstanding[frame_issued_id] <= 1'b1;
      end
      if (final_beat && now_frame) begin
        frame_outstanding[now_id] <= 1'b0;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (segment_issued && (segment_issued_context == 7'(c))) begin
          half_outstanding[c] <= 1'b1;
        end else if (final_beat && now_segment && (now_half_index == 7'(c))) begin
          half_outstanding[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (segment_issued && (segment_issued_context == 7'(c))) begin
        half_expected[c] <= 6'(segment_issued_bytes[15:5] + 11'(segment_issued_bytes[4:0] != 5'd0));
      end
    end
  end

  // allocations and their returns, registered before they reach the tables
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim_valid <= 1'b0;
      unclaim_valid <= 1'b0;
    end else begin
      claim_valid <= allocate;
      unclaim_valid <= final_beat && now_accept && now_failed;
    end
  end

  always_ff @(posedge clk) begin
    claim_slot <= now_slot;
    claim_lane <= now_lane;
  end

  // pool slot allocation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_free <= '1;
      allocate_hold <= '0;
    end else begin
      for (int i = 0; i < POOL_SLOTS; i++) begin
        logic freed;
        freed = unclaim_valid && (claim_slot == 8'(i));
        for (int l = 0; l < LANES; l++) begin
          if (free_valid[l] && (free_slot[l] == 8'(i))) begin
            freed = 1'b1;
          end
        end
        // a read that fails on its first beat claims and returns its slot in the same cycle
        if (claim_valid && !unclaim_valid && (claim_slot == 8'(i))) begin
          slot_free[i] <= 1'b0;
        end else if (freed) begin
          slot_free[i] <= 1'b1;
        end
      end
      // the candidates take three cycles to see an allocation
      allocate_hold <= allocate ? 3'd7 : {1'b0, allocate_hold[2:1]};
    end
  end

  // first free slot, found in two stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_any <= '0;
      slot_candidate_valid <= 1'b0;
    end else begin
      logic found;
      for (int g = 0; g < 16; g++) begin
        group_any[g] <= (slot_free[g * 16 +: 16] != 16'd0);
        group_first[g] <= '0;
        found = 1'b0;
        for (int i = 0; i < 16; i++) begin
          if (slot_free[g * 16 + i] && !found) begin
            group_first[g] <= 4'(i);
            found = 1'b1;
          end
        end
      end
      slot_candidate_valid <= (group_any != 16'd0);
      found = 1'b0;
      slot_candidate <= '0;
      for (int g = 0; g < 16; g++) begin
        if (group_any[g] && !found) begin
          slot_candidate <= {4'(g), group_first[g]};
          found = 1'b1;
        end
      end
    end
  end

  // Lane queue credits. Chained and unchained frames each take the lanes in a turn of their own, which
  // spreads chained frames over the walk slots of every lane in any mix.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_room[l] = (lane_count[l] < COUNT_BITS'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_count <= '0;
      lane_candidate_valid <= 1'b0;
      lane_candidate <= '0;
      lane_mask <= '0;
      chained_candidate <= '0;
      chained_mask <= '0;
    end else begin
      logic found;
      for (int l = 0; l < LANES; l++) begin
        logic reserve;
        logic unreserve;
        reserve = claim_valid && (claim_lane == 4'(l));
        unreserve = unclaim_valid && (claim_lane == 4'(l));
        lane_count[l] <= lane_count[l] + COUNT_BITS'(reserve) - COUNT_BITS'(taken[l]) - COUNT_BITS'(unreserve);
      end
      found = 1'b0;
      lane_candidate_valid <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_room[l] && lane_mask[l] && !found) begin
          found = 1'b1;
          lane_candidate_valid <= 1'b1;
          lane_candidate <= 4'(l);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (lane_room[l] && !found) begin
          found = 1'b1;
          lane_candidate_valid <= 1'b1;
          lane_candidate <= 4'(l);
        end
      end
      found = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_room[l] && chained_mask[l] && !found) begin
          found = 1'b1;
          chained_candidate <= 4'(l);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (lane_room[l] && !found) begin
          found = 1'b1;
          chained_candidate <= 4'(l);
        end
      end
      if (allocate && !beat_chained) begin
        for (int l = 0; l < LANES; l++) begin
          lane_mask[l] <= (4'(l) > lane_candidate);
        end
      end
      if (allocate && beat_chained) begin
        for (int l = 0; l < LANES; l++) begin
          chained_mask[l] <= (4'(l) > chained_candidate);
        end
      end
    end
  end

  // frames waiting for a walk
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= '0;
    end else begin
      logic [9:0] sum;
      sum = '0;
      for (int l = 0; l < LANES; l++) begin
        sum = sum + 10'(lane_count[l]);
      end
      waiting <= sum;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discards <= '0;
      dropped <= '0;
    end else begin
      if (final_beat && now_discard && !now_failed && (discards != 16'hffff)) begin
        discards <= discards + 16'd1;
      end
      if (beat_valid && beat_first && !now_frame && !now_segment && (dropped != 16'hffff)) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

endmodule
