module mqe_intake
  import mqe_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,

  input  logic host_post_valid,
  output logic host_post_ready,
  // bits 31:10 of a post are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] host_post_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic post_write_valid,
  input  logic post_write_ready,
  output logic [ID_BITS-1:0] post_write_id,
  output logic [31:0] post_write_frame_index,

  output logic fetch_valid,
  input  logic fetch_ready,
  output logic [ID_BITS-1:0] fetch_id,
  input  logic fetch_response_valid,
  input  logic [ID_BITS-1:0] fetch_response_id,
  input  logic [31:0] fetch_response_frame_index,

  input  logic requeue_valid,
  input  logic [ID_BITS-1:0] requeue_id,
  input  logic requeue_fault,

  input  logic [3:0] release_valid,
  input  logic [3:0][ID_BITS-1:0] release_id,

  output logic frame_valid,
  input  logic frame_ready,
  output read_request_t frame_request,
  output logic frame_issued,
  output logic [ID_BITS-1:0] frame_issued_id,
  input  logic frame_taken,

  output logic fault_valid,
  input  logic fault_ready,
  output logic [ID_BITS-1:0] fault_id,

  input  logic frame_done,
  input  logic segment_issued,
  input  logic [15:0] segment_issued_bytes,
  input  logic [9:0] waiting,
  input  logic [8:0] throttle,
  output logic [15:0] refused
);

  localparam int READ_DEPTH = 4;
  localparam int FRAME_LIMIT = 400;
  localparam int BUDGET_CAP = 32;

  localparam int ACCEPT_DEPTH = 4;

  // post check: port flop, row of the table, decision
  logic active;
  logic post_valid_q;
  logic post_ready_q;
  logic arrive_valid;
  logic [ID_BITS-1:0] arrive_id;
  logic [31:0] arrive_frame_index;
  logic check_valid;
  logic [ID_BITS-1:0] check_id;
  logic [31:0] check_frame_index;
  logic [31:0] check_row;
  logic check_hit;
  logic check_in_use;
  logic check_accept;
  logic check_refuse;
  logic [31:0] released_row;
  logic [1023:0] in_use;
  logic [1023:0] in_use_set;
  logic [1023:0] in_use_clear;

  // accepted posts waiting for the tracking write
  logic [2:0] accept_count;
  logic [2:0] accept_count_next;
  logic [ACCEPT_DEPTH-1:0][ID_BITS-1:0] accept_id;
  logic [ACCEPT_DEPTH-1:0][31:0] accept_frame_index;
  logic post_accept;

  // request queue: gather, macro, unpack
  logic queue_push;
  logic [15:0] queue_entry;
  logic [2:0][15:0] gather;
  logic [1:0] gather_count;
  logic word_ready;
  logic buffer_valid;
  logic [63:0] buffer_word;
  logic [7:0] queue_write;
  logic [7:0] queue_read;
  logic [8:0] stored;
  logic reading;
  logic [63:0] macro_read_data;
  logic macro_enable;
  logic macro_write;
  logic [7:0] macro_address;
  logic macro_read;
  logic [3:0][15:0] unpack;
  logic [2:0] unpack_count;
  logic unpack_pop;
  logic unpack_empty_next;
  logic move_gather;

  // issue
  logic issue_valid;
  logic issue_fault;
  logic [ID_BITS-1:0] issue_id;
  logic issue_load;
  logic throttled;
  logic [10:0] frames_out;
  logic signed [10:0] budget;
  logic [3:0] spacing;
  logic spaced;
  logic [2:0] frames_granted;
  logic [5:0] segment_beats;
  logic [1:0] fetch_pending;
  logic [2:0] read_count;
  logic [READ_DEPTH-1:0][ID_BITS-1:0] read_id;
  logic [READ_DEPTH-1:0][31:0] read_frame_index;
  logic read_pop;

  // Port flops, with room kept for every post already in the check. A post is seen one cycle
  // after it is taken, so the ready also keeps room for a post in each cycle in which it is high.
  assign accept_count_next = accept_count + 3'(check_accept) - 3'(post_accept);

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      host_post_ready <= 1'b0;
    end else begin
      host_post_ready <= active && (accept_count_next + 3'(host_post_ready) + 3'(arrive_valid)
                                    < 3'(ACCEPT_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      active <= 1'b1;
      check_valid <= arrive_valid;
    end
  end

  // The input flops have no reset. The copy of the ready is cleared at the edge that clears the
  // logic, so a post is seen only while the logic runs.
  always_ff @(posedge clk) begin
    post_valid_q <= host_post_valid;
    post_ready_q <= host_post_ready;
  end

  assign arrive_valid = post_valid_q && post_ready_q;

  always_ff @(posedge clk) begin
    arrive_id <= host_post_data[9:0];
    arrive_frame_index <= host_post_data[63:32];
  end

  // Each post is checked exactly two cycles after it is taken, so a descriptor beat taken in
  // the same cycle as the post has freed its ID and one taken later has not.
  always_comb begin
    released_row = '0;
    for (int k = 0; k < 4; k++) begin
      if (release_valid[k] && (release_id[k][9:5] == arrive_id[9:5])) begin
        released_row[release_id[k][4:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_id <= arrive_id;
    check_frame_index <= arrive_frame_index;
    check_row <= in_use[arrive_id[9:5] * 32 +: 32] & ~released_row;
    check_hit <= check_accept && (check_id == arrive_id);
  end

  assign check_in_use = check_row[check_id[4:0]] || check_hit;
  assign check_refuse = check_valid && check_in_use;
  assign check_accept = check_valid && !check_in_use;

  always_comb begin
    in_use_clear = '0;
    for (int k = 0; k < 4; k++) begin
      if (release_valid[k])
        in_use_clear[release_id[k]] = 1'b1;
    end
    in_use_set = 1024'(check_accept) << check_id;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_use <= '0;
    end else begin
      in_use <= in_use_set | (in_use & ~in_use_clear);
    end
  end

  // accepted posts write the tracking entry, then join the request queue
  assign post_accept = (accept_count != 3'd0) && post_write_ready && !requeue_valid;
  assign post_write_valid = (accept_count != 3'd0) && !requeue_valid;
  assign post_write_id = accept_id[0];
  assign post_write_frame_index = accept_frame_index[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept_count <= '0;
    end else begin
      accept_count <= accept_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ACCEPT_DEPTH; i++) begin
      if (check_accept && (3'(i) == accept_count - 3'(post_accept))) begin
        accept_id[i] <= check_id;
        accept_frame_index[i] <= check_frame_index;
      end else if (post_accept && (i < ACCEPT_DEPTH - 1)) begin
        accept_id[i] <= accept_id[i + 1];
        accept_frame_index[i] <= accept_frame_index[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refused <= '0;
    end else if (check_refuse && (refused != 16'hffff)) begin
      refused <= refused + 16'd1;
    end
  end

  // request queue: landing's requeue goes first, posts wait
  assign queue_push = requeue_valid || post_accept;
  assign queue_entry = requeue_valid ? {5'd0, requeue_fault, requeue_id} : {6'd0, accept_id[0]};
  assign word_ready = queue_push && (gather_count == 2'd3) && !move_gather;
  assign move_gather = (unpack_count == 3'd0) && !reading && (stored == 9'd0) && !buffer_valid
                       && ((gather_count != 2'd0) || queue_push);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gather_count <= '0;
      buffer_valid <= 1'b0;
    end else begin
      if (move_gather || word_ready) begin
        gather_count <= '0;
      end else if (queue_push) begin
        gather_count <= gather_count + 2'd1;
      end
      buffer_valid <= word_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push && !move_gather && !word_ready) begin
      gather[gather_count] <= queue_entry;
    end
    if (word_ready) begin
      buffer_word <= {queue_entry, gather[2], gather[1], gather[0]};
    end
  end

  // the macro: a buffered word is written first, reads wait a cycle
  assign unpack_empty_next = (unpack_count == 3'd0) || ((unpack_count == 3'd1) && unpack_pop);
  assign macro_read = !buffer_valid && !reading && (stored != 9'd0) && unpack_empty_next;
  assign macro_write = buffer_valid;
  assign macro_enable = macro_write || macro_read;
  assign macro_address = macro_write ? queue_write : queue_read;

  mqe_sram_256x64 u_fifo (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (buffer_word),
    .read_data  (macro_read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      stored <= '0;
      reading <= 1'b0;
    end else begin
      if (macro_write) begin
        queue_write <= queue_write + 8'd1;
      end
      if (macro_read) begin
        queue_read <= queue_read + 8'd1;
      end
      stored <= stored + 9'(macro_write) - 9'(macro_read);
      reading <= macro_read;
    end
  end

  // unpacked words feed the issue stage
  assign unpack_pop = (unpack_count != 3'd0) && issue_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unpack_count <= '0;
    end else if (reading) begin
      unpack_count <= 3'd4;
    end else if (move_gather) begin
      unpack_count <= 3'(gather_count) + 3'(queue_push);
    end else if (unpack_pop) begin
      unpack_count <= unpack_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      unpack <= macro_read_data;
    end else if (move_gather) begin
      unpack[0] <= gather[0];
      unpack[1] <= gather[1];
      unpack[2] <= gather[2];
      if (queue_push) begin
        unpack[gather_count] <= queue_entry;
      end
    end else if (unpack_pop) begin
      unpack[0] <= unpack[1];
      unpack[1] <= unpack[2];
      unpack[2] <= unpack[3];
    end
  end

  // issue: a fault goes to the reply engine, the rest fetch the frame index
  // Frame reads also stop while the outstanding frames plus twice the waiting ones reach 400.
  // The waiting count reacts a full host round trip late, and without this limit a burst of
  // frame reads overflows the pool and delays segment reads at the host.
  assign throttled = (waiting > {1'b0, throttle})
                     || ((12'(frames_out) + {1'b0, waiting, 1'b0}) >= 12'(FRAME_LIMIT))
                     || (budget < 11'sd4);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frames_out <= '0;
    end else begin
      frames_out <= frames_out + 11'(frame_issued) - 11'(frame_done);
    end
  end

  // Beat budget: the completion channel returns one beat a cycle, and every read spends its beats.
  // Frame reads wait for budget and segment reads never do, so frames cannot queue ahead of
  // segments at the host.
  assign segment_beats = 6'(segment_issued_bytes[15:5] + 11'(segment_issued_bytes[4:0] != 5'd0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      budget <= 11'(BUDGET_CAP);
    end else begin
      logic signed [10:0] grown;
      grown = budget + 11'sd1;
      if (grown > 11'(BUDGET_CAP)) begin
        grown = 11'(BUDGET_CAP);
      end
      budget <= grown - (frame_issued ? 11'sd4 : 11'sd0) - (segment_issued ? 11'(segment_beats) : 11'sd0);
    end
  end
  assign issue_load = (!issue_valid || (fault_valid && fault_ready) || (fetch_valid && fetch_ready))
                      && (unpack_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else if (issue_load) begin
      issue_valid <= 1'b1;
    end else if ((fault_valid && fault_ready) || (fetch_valid && fetch_ready)) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_fault <= unpack[0][10];
      issue_id <= unpack[0][9:0];
    end
  end

  assign fault_valid = issue_valid && issue_fault;
  assign fault_id = issue_id;
  assign fetch_valid = issue_valid && !issue_fault && !throttled
                       && (3'(fetch_pending) + read_count < 3'(READ_DEPTH));
  assign fetch_id = issue_id;

  // Frame reads waiting for the read arbiter. Once 32 frames wait, the head read is held while
  // another frame read is granted and not yet taken at host_rd_, and until 16 cycles after the
  // last one taken there. The arbiter reports a take two cycles late, and a read granted in one
  // cycle is taken in the next at the earliest, so the count restarts at 12.
  assign spaced = (waiting < 10'd32) || ((spacing == 4'd0) && (frames_granted == 3'd0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spacing <= '0;
      frames_granted <= '0;
    end else begin
      if (frame_taken) begin
        spacing <= 4'd12;
      end else if (spacing != 4'd0) begin
        spacing <= spacing - 4'd1;
      end
      frames_granted <= frames_granted + 3'(read_pop) - 3'(frame_taken);
    end
  end

  assign read_pop = frame_valid && frame_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_pending <= '0;
      read_count <= '0;
    end else begin
      fetch_pending <= fetch_pending + 2'(fetch_valid && fetch_ready) - 2'(fetch_response_valid);
      read_count <= read_count + 3'(fetch_response_valid) - 3'(read_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < READ_DEPTH; i++) begin
      if (fetch_response_valid && (3'(i) == read_count - 3'(read_pop))) begin
        read_id[i] <= fetch_response_id;
        read_frame_index[i] <= fetch_response_frame_index;
      end else if (read_pop && (i < READ_DEPTH - 1)) begin
        read_id[i] <= read_id[i + 1];
        read_frame_index[i] <= read_frame_index[i + 1];
      end
    end
  end

  assign frame_valid = (read_count != 3'd0) && spaced;
  assign frame_request.zero = '0;
  assign frame_request.tag = {TAG_FRAME, read_id[0]};
  assign frame_request.bytes = 16'd128;
  assign frame_request.address = {25'd0, read_frame_index[0], 7'd0};
  assign frame_issued = read_pop;
  assign frame_issued_id = read_id[0];

endmodule
