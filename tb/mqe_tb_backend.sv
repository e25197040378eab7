`timescale 1ns / 1ps

module mqe_tb_backend
  import mqe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         be_desc_valid,
  output logic         be_desc_ready,
  input  logic [255:0] be_desc_data,

  output logic         be_cpl_valid,
  input  logic         be_cpl_ready,
  output logic [127:0] be_cpl_data
);

  localparam int STREAM = 1;

  typedef struct {
    int request;
    longint due;
  } completion_t;

  // knobs, set by the test
  int delay_low = 8;
  int delay_high = 8;
  int ready_percent = 100;
  bit ready_low = 0;
  int stall_cycles = 0;
  int stall_remaining = 0;
  bit stall_after_first = 0;
  bit stop_after_first = 0;
  bit stopped = 0;
  bit hold_in_reset = 0;

  completion_t waiting [$];
  bit busy;
  int request;
  int descriptors;
  int completions;
  longint last_taken;
  bit reset_seen;
  int high_edges;

  initial begin
    be_desc_ready = 0;
    be_cpl_valid = 0;
    be_cpl_data = '0;
    busy = 0;
    request = 0;
    descriptors = 0;
    completions = 0;
    last_taken = 0;
    reset_seen = 0;
    high_edges = 0;
  end

  function automatic logic [127:0] completion_data(input int r);
    logic [127:0] word = request_completion[r];
    return {word[127:64], word[63:32], 8'b0, word[7:0], 6'b0, request_id[r]};
  endfunction

  always @(posedge clk) begin
    if (be_desc_valid && be_desc_ready) begin
      int r;
      if (trace)
        $display("TRACE %0d be_desc %064x", cycle, be_desc_data);
      descriptors++;
      last_taken = cycle;
      r = descriptor_seen(be_desc_data);
      if (r >= 0) begin
        completion_t entry;
        entry.request = r;
        entry.due = cycle + longint'(random_range(STREAM, delay_low, delay_high));
        waiting.push_back(entry);
      end
      if (stall_after_first) begin
        stall_after_first = 0;
        stall_remaining = stall_cycles;
      end
      if (stop_after_first && !be_desc_data[168])
        stopped = 1;
    end
    if (be_cpl_valid && be_cpl_ready) begin
      if (trace)
        $display("TRACE %0d be_cpl %032x", cycle, be_cpl_data);
      completions++;
      completion_seen(request);
      busy = 0;
    end

    if (!rst_n) begin
      reset_seen = 1;
      high_edges = 0;
    end else
      high_edges++;
    if (!rst_n && !hold_in_reset || rst_n && high_edges == 1 && reset_seen && hold_in_reset) begin
      waiting.delete();
      busy = 0;
    end

    // earliest due completion next, so that random delays reorder them
    if (!busy && rst_n && waiting.size() > 0) begin
      int pick;
      pick = -1;
      for (int i = 0; i < waiting.size(); i++)
        if (waiting[i].due <= cycle && (pick < 0 || waiting[i].due < waiting[pick].due))
          pick = i;
      if (pick >= 0) begin
        request = waiting[pick].request;
        waiting.delete(pick);
        busy = 1;
        be_cpl_data <= completion_data(request);
      end
    end
    be_cpl_valid <= busy;
    if (stall_remaining > 0) begin
      stall_remaining--;
      be_desc_ready <= 0;
    end else
      be_desc_ready <= checking && !ready_low && !stopped && random_percent(STREAM, ready_percent);
  end

endmodule
