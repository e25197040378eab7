module mqe_frame_walker
  import mqe_pkg::*;
#(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,

  input  logic push_valid,
  input  logic [7:0] push_slot,
  output logic taken,

  output logic [7:0] pool_request,
  output logic [7:0] pool_address,
  input  logic pool_granted,
  input  logic pool_read_valid,
  input  logic [127:0] pool_read_data,

  output logic free_valid,
  output logic [7:0] free_slot,

  output logic out_valid,
  output descriptor_t out_entry,
  input  logic out_pop,

  output logic handoff_valid,
  input  logic handoff_ready,
  output logic [79:0] handoff_element,
  output logic [ID_BITS-1:0] handoff_id,
  output logic [7:0] handoff_function,
  output logic [INDEX_BITS-1:0] handoff_index
);

  localparam int OUT_DEPTH = 2;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic marker;
    descriptor_t descriptor;
  } lane_entry_t;

  // lane queue of landed frames
  logic [QUEUE_DEPTH-1:0][7:0] queue_slot;
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0] queue_count;
  logic queue_push;
  logic queue_pop;
  logic queue_clk;

  // next walk
  logic next_valid;
  logic [7:0] next_slot;
  logic next_bypass;
  logic next_any_valid;
  logic [7:0] next_any_slot;
  logic take;
  logic take_push;
  logic next_free;
  logic load_queue;
  logic load_push;

  // current walk
  logic walk_valid;
  logic [7:0] walk_slot;
  logic [ID_BITS-1:0] walk_id;
  logic [7:0] walk_function;
  logic [2:0] walk_chain_offset;
  logic walk_no_data;
  logic walk_chained;
  logic [INDEX_BITS-1:0] walk_index;

  // word whose data arrives this cycle
  logic data_header;
  logic data_chain;
  logic data_empty;
  logic data_end_always;
  logic data_end_if_flag;

  // candidates for the next request
  logic [7:0] same_bank;
  logic [2:0] same_word;
  logic retry_valid;
  logic [7:0] retry_bank;
  logic [7:0] retry_slot;
  logic [2:0] retry_word;

  // presented request
  logic walk_end;
  logic select_same;
  logic select_next;
  logic present_valid;
  logic [7:0] present_bank;
  logic [7:0] present_slot;
  logic [2:0] present_word;
  logic present_start;
  logic room;

  // header seen by the word being requested
  // word 0 of a slot holds the header fields and bits that nothing reads
  /* verilator lint_off UNUSEDSIGNAL */
  pool_header_t read_header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic header_chained;
  logic [2:0] header_chain_offset;
  logic header_no_data;
  logic flag_header;
  logic flag_chain;
  logic flag_empty;
  logic flag_end_always;
  logic flag_end_if_flag;

  // output queue
  lane_entry_t [OUT_DEPTH-1:0] out_queue;
  logic [1:0] out_count;
  logic out_push;
  logic out_shift;
  lane_entry_t push_entry;
  logic out_clk;

  assign read_header = pool_read_data;

  // lane queue, bypassed when it and the next register are empty
  assign next_bypass = !next_valid && (queue_count == '0) && push_valid;
  assign next_any_valid = next_valid || next_bypass;
  assign next_any_slot = next_valid ? next_slot : push_slot;
  assign take = (select_next || present_start) && next_any_valid;
  assign take_push = take && !next_valid;
  assign next_free = !next_valid || take;
  assign load_queue = next_free && (queue_count != '0);
  assign load_push = next_free && (queue_count == '0) && push_valid && !take_push;
  assign queue_push = push_valid && !take_push && !load_push;
  assign queue_pop = load_queue;
  assign taken = take_push || load_queue || load_push;

  mqe_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_slot[queue_write] <= push_slot;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(queue_push) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  // the late select: only the end-of-list flag of the arriving word
  assign walk_end = data_end_always || (pool_read_data[127] && data_end_if_flag);
  assign select_same = pool_read_valid && (data_header || !walk_end);
  assign select_next = pool_read_valid && !data_header && walk_end;
  assign present_start = !pool_read_valid && !retry_valid && !walk_valid && next_any_valid;
  assign room = (3'(out_count) + 3'(pool_read_valid)) < 3'(OUT_DEPTH);

  always_comb begin
    if (select_same) begin
      present_valid = 1'b1;
      present_bank = same_bank;
      present_slot = walk_slot;
      present_word = same_word;
    end else if (select_next || present_start) begin
      present_valid = next_any_valid;
      present_bank = 8'b0000_0001;
      present_slot = next_any_slot;
      present_word = 3'd0;
    end else begin
      present_valid = retry_valid;
      present_bank = retry_bank;
      present_slot = retry_slot;
      present_word = retry_word;
    end
  end

  assign pool_request = present_bank & {8{present_valid && room}};
  assign pool_address = present_slot;

  // flags of the requested word, from the header just read when it is word 0
  always_comb begin
    if (pool_read_valid && data_header) begin
      header_chained = read_header.chained;
      header_chain_offset = read_header.chain_offset[2:0];
      header_no_data = read_header.no_data;
    end else begin
      header_chained = walk_chained;
      header_chain_offset = walk_chain_offset;
      header_no_data = walk_no_data;
    end
    flag_header = (present_word == 3'd0);
    flag_chain = !flag_header && header_chained && (present_word == header_chain_offset);
    flag_empty = !flag_header && header_no_data;
    flag_end_always = !flag_header && (flag_chain || header_no_data || (present_word == 3'd7));
    flag_end_if_flag = !flag_header && !header_chained;
  end

  // request state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= present_valid && !(pool_granted && room);
    end
  end

  always_ff @(posedge clk) begin
    if (present_valid) begin
      retry_bank <= present_bank;
      retry_slot <= present_slot;
      retry_word <= present_word;
    end
    if (pool_granted) begin
      data_header <= flag_header;
      data_chain <= flag_chain;
      data_empty <= flag_empty;
      data_end_always <= flag_end_always;
      data_end_if_flag <= flag_end_if_flag;
      same_bank <= {present_bank[6:0], 1'b0};
      same_word <= present_word + 3'd1;
    end
  end

  // walk state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
    end else if (load_queue || load_push) begin
      next_valid <= 1'b1;
    end else if (take) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_queue) begin
      next_slot <= queue_slot[queue_read];
    end else if (load_push) begin
      next_slot <= push_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_valid <= 1'b0;
    end else if (select_next || present_start) begin
      walk_valid <= next_any_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_next || present_start) begin
      walk_slot <= next_any_slot;
      walk_index <= '0;
    end else if (out_push && !data_chain) begin
      walk_index <= walk_index + 16'd1;
    end
    if (pool_read_valid && data_header) begin
      walk_id <= read_header.id;
      walk_function <= read_header.function_code;
      walk_chain_offset <= read_header.chain_offset[2:0];
      walk_no_data <= read_header.no_data;
      walk_chained <= read_header.chained;
    end
  end

  // end of a walk frees its pool slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= select_next;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= walk_slot;
  end

  // descriptor or hand-off marker of the arriving word
  assign out_push = pool_read_valid && !data_header;

  always_comb begin
    push_entry.marker = data_chain;
    push_entry.descriptor.element = data_empty ? 128'd0 : pool_read_data;
    push_entry.descriptor.id = walk_id;
    push_entry.descriptor.index = walk_index;
    push_entry.descriptor.function_code = walk_function;
    push_entry.descriptor.last = walk_end && !data_chain;
    push_entry.descriptor.empty = data_empty;
    push_entry.descriptor.aborted = 1'b0;
    push_entry.descriptor.early_end = 1'b0;
  end

  // output queue, head in entry 0
  assign out_valid = (out_count != 2'd0) && !out_queue[0].marker;
  assign handoff_valid = (out_count != 2'd0) && out_queue[0].marker;
  assign out_shift = (out_valid && out_pop) || (handoff_valid && handoff_ready);
  assign out_entry = out_queue[0].descriptor;
  assign handoff_element = out_queue[0].descriptor.element[79:0];
  assign handoff_id = out_queue[0].descriptor.id;
  assign handoff_function = out_queue[0].descriptor.function_code;
  assign handoff_index = out_queue[0].descriptor.index;

  mqe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_push || out_shift),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (out_push && (2'(i) == out_count - 2'(out_shift))) begin
        out_queue[i] <= push_entry;
      end else if (out_shift && (i < OUT_DEPTH - 1)) begin
        out_queue[i] <= out_queue[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + 2'(out_push) - 2'(out_shift);
    end
  end

endmodule
