module mqe_chain_walker
  import mqe_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  // scan chains are stitched in the layout, so the inputs have no RTL load
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAIN_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAIN_SCAN_CHAINS-1:0] scan_out,

  input  logic write_valid,
  input  logic [7:0] write_address,
  input  logic [255:0] write_data,

  input  logic started_valid,
  input  logic [2:0] started_context,

  input  logic landed_valid,
  input  logic [2:0] landed_context,
  input  logic landed_failed,

  input  logic handoff_valid,
  output logic handoff_ready,
  input  logic [79:0] handoff_element,
  input  logic [ID_BITS-1:0] handoff_id,
  input  logic [7:0] handoff_function,
  input  logic [INDEX_BITS-1:0] handoff_index,

  // segment read: the top builds the host read request and its tag
  output logic read_valid,
  input  logic read_ready,
  output logic [63:4] read_address,
  output logic [6:0] read_length,
  output logic [2:0] read_context,

  output logic out_valid,
  output descriptor_t out_entry,
  input  logic out_pop
);

  localparam int OUT_DEPTH = 2;

  typedef struct packed {
    logic [79:0] element;
    logic [ID_BITS-1:0] id;
    logic [7:0] function_code;
    logic [INDEX_BITS-1:0] index;
  } pending_t;

  // a walk handed over at its frame's chain element, waiting for a walk slot
  pending_t pending;
  logic pending_valid;
  logic pending_push;
  logic [7:0] pending_length;
  logic [7:0] pending_next;
  logic pending_good;
  logic [WALKS-1:0] slot_credit;
  logic [WALKS-1:0] next_half;
  logic allocate;
  logic chain_requested;
  logic [1:0] allocate_slot;
  logic [2:0] allocate_context;
  logic [HALVES-1:0] context_busy;
  logic [HALVES-1:0] context_inflight;
  logic [HALVES-1:0] context_outstanding;
  logic [HALVES-1:0] inflight_now;


  // chain buffer banks
  logic even_enable;
  logic odd_enable;
  logic [7:0] even_address;
  logic [7:0] odd_address;
  logic [127:0] even_read_data;
  logic [127:0] odd_read_data;
  logic [127:0] read_data;

  // walk contexts, one per buffer half
  logic [HALVES-1:0] context_walk;
  logic [HALVES-1:0] context_landed;
  logic [HALVES-1:0] context_fault;
  logic [HALVES-1:0] context_active;
  logic [HALVES-1:0][ID_BITS-1:0] context_id;
  logic [HALVES-1:0][7:0] context_function;
  logic [HALVES-1:0][INDEX_BITS-1:0] context_index;
  logic [HALVES-1:0][6:0] context_length;
  logic [HALVES-1:0][5:0] context_chain;
  logic [HALVES-1:0] walk_ready;
  logic [HALVES-1:0] abort_ready;
  logic [HALVES-1:0] rotate_mask;

  // walk in progress
  logic walk_valid;
  logic [2:0] walk_context;
  logic [ID_BITS-1:0] walk_id;
  logic [7:0] walk_function;
  logic [INDEX_BITS-1:0] walk_index;
  logic [6:0] walk_length;
  logic [5:0] walk_chain;

  // next walk and next abort
  logic next_valid;
  logic [2:0] next_context;
  logic [6:0] next_length;
  logic [5:0] next_chain;
  logic abort_valid;
  logic [2:0] abort_context;

  // element whose data arrives this cycle
  logic data_valid;
  logic data_odd;
  logic data_chain;
  logic data_end_always;
  logic data_end_if_flag;

  // request candidates
  logic [5:0] same_element;
  logic same_chain;
  logic retry_valid;
  logic [5:0] retry_element;
  logic [2:0] retry_context;
  logic retry_chain;

  logic walk_end;
  logic select_same;
  logic select_next;
  logic present_start;
  logic present_valid;
  logic present_exists;
  logic [5:0] present_element;
  logic [2:0] present_context;
  logic present_chain;
  logic present_granted;
  logic room;
  logic [6:0] flag_length;
  logic [5:0] flag_chain_offset;
  logic flag_chain;
  logic flag_end_always;
  logic flag_end_if_flag;

  // chain element checks
  logic [7:0] chain_length;
  logic [7:0] chain_next;
  logic chain_good;
  logic chain_read;
  logic chain_abort;
  logic data_push;
  logic data_done;
  logic abort_push;

  // output queue
  descriptor_t [OUT_DEPTH-1:0] out_queue;
  logic [1:0] out_count;
  logic out_push;
  logic out_shift;
  descriptor_t push_entry;
  logic out_clk;

  assign scan_out = '0;

  // a landing write takes both banks and the walker retries
  assign present_granted = present_valid && room && !write_valid;
  assign even_enable = write_valid || (present_granted && !present_element[0]);
  assign odd_enable = write_valid || (present_granted && present_element[0]);
  assign even_address = write_valid ? write_address : {present_context, present_element[5:1]};
  assign odd_address = write_valid ? write_address : {present_context, present_element[5:1]};

  mqe_sram_256x128 u_even (
    .clk        (clk),
    .enable     (even_enable),
    .write      (write_valid),
    .address    (even_address),
    .write_data (write_data[127:0]),
    .read_data  (even_read_data)
  );

  mqe_sram_256x128 u_odd (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (write_valid),
    .address    (odd_address),
    .write_data (write_data[255:128]),
    .read_data  (odd_read_data)
  );

  assign read_data = data_odd ? odd_read_data : even_read_data;

  // the late select on the end-of-list flag
  assign walk_end = data_end_always || (read_data[127] && data_end_if_flag);
  assign select_same = data_valid && !walk_end;
  assign select_next = data_valid && walk_end;
  assign present_start = !data_valid && !retry_valid && !walk_valid && next_valid;
  assign present_exists = select_same || ((select_next || present_start) && next_valid) || (!data_valid && retry_valid);
  assign room = (3'(out_count) + 3'(data_valid) + 3'(abort_push)) < 3'(OUT_DEPTH);

  always_comb begin
    if (select_same) begin
      present_valid = !(same_chain && read_valid);
      present_element = same_element;
      present_context = walk_context;
      present_chain = same_chain;
    end else if (select_next || present_start) begin
      present_valid = next_valid;
      present_element = '0;
      present_context = next_context;
      present_chain = 1'b0;
    end else begin
      present_valid = retry_valid && !(retry_chain && read_valid);
      present_element = retry_element;
      present_context = retry_context;
      present_chain = retry_chain;
    end
  end

  // flags of the requested element
  always_comb begin
    if (select_next || present_start) begin
      flag_length = next_length;
      flag_chain_offset = next_chain;
    end else begin
      flag_length = walk_length;
      flag_chain_offset = walk_chain;
    end
    flag_chain = (flag_chain_offset != 6'd0) && (present_element == flag_chain_offset);
    flag_end_always = flag_chain || (7'(present_element) == flag_length - 7'd1);
    flag_end_if_flag = (flag_chain_offset == 6'd0);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      retry_valid <= 1'b0;
    end else begin
      data_valid <= present_granted;
      retry_valid <= present_exists && !present_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (select_same || select_next || present_start) begin
      retry_element <= present_element;
      retry_context <= present_context;
      retry_chain <= present_chain;
    end
    if (present_granted) begin
      data_odd <= present_element[0];
      data_chain <= present_chain;
      data_end_always <= flag_end_always;
      data_end_if_flag <= flag_end_if_flag;
      same_element <= present_element + 6'd1;
      same_chain <= (flag_chain_offset != 6'd0) && (present_element + 6'd1 == flag_chain_offset);
    end
  end

  // chain element of a segment
  assign chain_length = read_data[71:64];
  assign chain_next = read_data[79:72];
  assign chain_good = (chain_length != 8'd0) && (chain_length <= 8'd64) && (chain_next < chain_length);
  assign chain_read = data_valid && data_chain && chain_good;
  assign chain_abort = data_valid && data_chain && !chain_good;
  assign data_push = data_valid && !data_chain;
  assign data_done = data_valid && walk_end && !chain_read;

  // walk slots: a new walk takes a slot at its frame's chain element and reads its segment
  assign handoff_ready = !pending_valid;
  assign pending_push = handoff_valid && handoff_ready;
  assign pending_length = pending.element[71:64];
  assign pending_next = pending.element[79:72];
  assign pending_good = (pending_length != 8'd0) && (pending_length <= 8'd64) && (pending_next < pending_length);

  // from registers alone, which keeps the chain loop's late select off the slot allocation
  assign chain_requested = data_valid ? same_chain : (retry_valid && retry_chain);

  // the credit returns in the cycle that the segment's first beat is reported
  always_comb begin
    logic found;
    inflight_now = context_inflight;
    if (started_valid) begin
      inflight_now[started_context] = 1'b0;
    end
    found = 1'b0;
    allocate_slot = '0;
    for (int s = 0; s < WALKS; s++) begin
      slot_credit[s] = !inflight_now[2 * s] && !inflight_now[2 * s + 1]
                       && !context_busy[2 * s + 32'(next_half[s])];
      if (slot_credit[s] && !found) begin
        allocate_slot = 2'(s);
        found = 1'b1;
      end
    end
    // A chain element requested in this cycle loads its segment read in the next, over a new walk's read
    // that the arbiter may not have taken yet, so no walk takes a slot while one can be requested.
    allocate = pending_valid && found && !read_valid && !(data_valid && data_chain) && !chain_requested;
    allocate_context = {allocate_slot, next_half[allocate_slot]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      next_half <= '0;
    end else begin
      if (pending_push) begin
        pending_valid <= 1'b1;
      end else if (allocate) begin
        pending_valid <= 1'b0;
      end
      if (allocate) begin
        next_half[allocate_slot] <= !next_half[allocate_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_push) begin
      pending.element <= handoff_element;
      pending.id <= handoff_id;
      pending.function_code <= handoff_function;
      pending.index <= handoff_index;
    end
  end

  // segment reads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else if (chain_read || (allocate && pending_good)) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_read) begin
      read_address <= read_data[63:4];
      read_length <= chain_length[6:0];
      read_context <= walk_context;
    end else if (allocate) begin
      read_address <= pending.element[63:4];
      read_length <= pending_length[6:0];
      read_context <= allocate_context;
    end
  end

  // walk in progress
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_valid <= 1'b0;
    end else if (select_next || present_start) begin
      walk_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_next || present_start) begin
      walk_context <= next_context;
      walk_id <= context_id[next_context];
      walk_function <= context_function[next_context];
      walk_index <= context_index[next_context];
      walk_length <= next_length;
      walk_chain <= next_chain;
    end else if (data_push) begin
      walk_index <= walk_index + 16'd1;
    end
  end

  // contexts
  always_comb begin
    walk_ready = context_walk & context_landed & ~context_active;
    abort_ready = context_fault & ~context_active;
  end

  // A half is free again once its walk has ended and its last read has landed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_walk <= '0;
      context_landed <= '0;
      context_fault <= '0;
      context_active <= '0;
      context_busy <= '0;
      context_inflight <= '0;
      context_outstanding <= '0;
    end else begin
      if (allocate) begin
        context_walk[allocate_context] <= 1'b1;
        context_landed[allocate_context] <= 1'b0;
        context_fault[allocate_context] <= !pending_good;
        context_busy[allocate_context] <= 1'b1;
        context_inflight[allocate_context] <= pending_good;
        context_outstanding[allocate_context] <= pending_good;
      end
      if (started_valid) begin
        context_inflight[started_context] <= 1'b0;
      end
      if (landed_valid) begin
        context_landed[landed_context] <= !landed_failed;
        context_fault[landed_context] <= landed_failed;
        context_outstanding[landed_context] <= 1'b0;
      end
      if ((select_next || present_start) && next_valid) begin
        context_active[next_context] <= 1'b1;
      end
      if (select_next) begin
        context_active[walk_context] <= 1'b0;
      end
      if (chain_read) begin
        context_landed[walk_context] <= 1'b0;
        context_inflight[walk_context] <= 1'b1;
        context_outstanding[walk_context] <= 1'b1;
      end
      if (data_done || chain_abort) begin
        context_walk[walk_context] <= 1'b0;
      end
      if (abort_push) begin
        context_walk[abort_context] <= 1'b0;
        context_fault[abort_context] <= 1'b0;
      end
      for (int h = 0; h < HALVES; h++) begin
        if (context_busy[h] && !context_walk[h] && !context_outstanding[h]
            && !(allocate && (allocate_context == 3'(h)))) begin
          context_busy[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      context_length[allocate_context] <= pending_length[6:0];
      context_chain[allocate_context] <= pending_next[5:0];
      context_id[allocate_context] <= pending.id;
      context_function[allocate_context] <= pending.function_code;
      context_index[allocate_context] <= pending.index;
    end
    if (chain_read) begin
      context_length[walk_context] <= chain_length[6:0];
      context_chain[walk_context] <= chain_next[5:0];
      context_index[walk_context] <= walk_index;
    end
  end

`ifndef SYNTHESIS
  // checked only once a reset has been seen, since a random start state is not a reachable one
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  // A segment lands only while its walk waits at the chain element, so a fault never meets an ended
  // walk. The last beat is written in the cycle after the landing report.
  a_landed_waits: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    landed_valid |-> context_walk[landed_context] && context_outstanding[landed_context]
                     && !context_active[landed_context])
    else $error("%m: segment landed in half %0d with no walk waiting", landed_context);

  a_write_waits: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    write_valid |-> context_walk[write_address[7:5]] && !context_active[write_address[7:5]]
                    && (context_outstanding[write_address[7:5]]
                        || ($past(landed_valid) && ($past(landed_context) == write_address[7:5]))))
    else $error("%m: half %0d written while its walk does not wait for that read", write_address[7:5]);

  // A segment read stands in the read register until the arbiter takes it.
  a_read_held: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    read_valid && !read_ready |=> read_valid && $stable(read_address) && $stable(read_length)
                                  && $stable(read_context))
    else $error("%m: segment read of half %0d replaced before it was taken", $past(read_context));
`endif

  // next ready walk and next abort, round robin
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
      abort_valid <= 1'b0;
      rotate_mask <= '0;
    end else begin
      logic found;
      logic [HALVES-1:0] taking;
      taking = '0;
      if ((select_next || present_start) && next_valid) begin
        taking[next_context] = 1'b1;
      end
      if (abort_push) begin
        taking[abort_context] = 1'b1;
      end
      found = 1'b0;
      next_valid <= 1'b0;
      for (int h = 0; h < HALVES; h++) begin
        if (walk_ready[h] && !taking[h] && rotate_mask[h] && !found) begin
          found = 1'b1;
          next_valid <= 1'b1;
          next_context <= 3'(h);
          next_length <= context_length[h];
          next_chain <= context_chain[h];
        end
      end
      for (int h = 0; h < HALVES; h++) begin
        if (walk_ready[h] && !taking[h] && !found) begin
          found = 1'b1;
          next_valid <= 1'b1;
          next_context <= 3'(h);
          next_length <= context_length[h];
          next_chain <= context_chain[h];
        end
      end
      if ((select_next || present_start) && next_valid) begin
        for (int h = 0; h < HALVES; h++) begin
          rotate_mask[h] <= (3'(h) > next_context);
        end
      end
      found = 1'b0;
      abort_valid <= 1'b0;
      for (int h = 0; h < HALVES; h++) begin
        if (abort_ready[h] && !taking[h] && !found) begin
          found = 1'b1;
          abort_valid <= 1'b1;
          abort_context <= 3'(h);
        end
      end
    end
  end

  // aborted descriptor of a failed read or a bad chain element
  assign abort_push = abort_valid && !data_valid && (out_count < 2'(OUT_DEPTH));

  assign out_push = data_push || chain_abort || abort_push;

  always_comb begin
    push_entry.element = read_data;
    push_entry.id = walk_id;
    push_entry.index = walk_index;
    push_entry.function_code = walk_function;
    push_entry.last = walk_end;
    push_entry.empty = 1'b0;
    push_entry.aborted = 1'b0;
    push_entry.early_end = 1'b0;
    if (chain_abort) begin
      push_entry.element = '0;
      push_entry.last = 1'b1;
      push_entry.empty = 1'b1;
      push_entry.aborted = 1'b1;
    end
    if (abort_push) begin
      push_entry.element = '0;
      push_entry.id = context_id[abort_context];
      push_entry.index = context_index[abort_context];
      push_entry.function_code = context_function[abort_context];
      push_entry.last = 1'b1;
      push_entry.empty = 1'b1;
      push_entry.aborted = 1'b1;
    end
  end

  // output queue, head in entry 0
  assign out_valid = (out_count != 2'd0);
  assign out_shift = out_valid && out_pop;
  assign out_entry = out_queue[0];

  mqe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_push || out_shift),
    .test_enable (scan_en),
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
