module mqe_dispatch
  import mqe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic test_enable,

  input  logic [2*LANES-1:0] source_valid,
  input  descriptor_t [2*LANES-1:0] source_entry,
  output logic [2*LANES-1:0] source_pop,

  output logic be_desc_valid,
  input  logic be_desc_ready,
  output logic [255:0] be_desc_data,

  output logic update_valid,
  input  logic update_ready,
  output logic [ID_BITS-1:0] update_id,
  output logic [15:0] update_count,
  output logic update_error,
  output logic update_early_end
);

  localparam int SOURCES = 2 * LANES;
  localparam int OUT_DEPTH = 3;

  // merge
  logic [SOURCES-1:0] source_mask;
  logic [SOURCES-1:0] grant;
  logic merge_valid;
  descriptor_t merged;
  logic [255:0] formatted;
  logic can_take;

  // output buffer and port register
  logic [OUT_DEPTH-1:0][255:0] out_data;
  logic [1:0] out_stored;
  logic [1:0] out_ahead;
  logic [1:0] out_count;
  logic out_skip;
  logic out_write;
  logic out_append;
  logic [255:0] out_write_data;
  logic out_clk;
  logic [255:0] port_next;
  logic port_next_valid;
  logic port_load;
  logic port_clk;
  logic desc_held;
  logic desc_ready_q;
  logic desc_valid_q;
  logic desc_taken;

  // the macro ring and its write buffer
  logic [7:0] ring_write;
  logic [7:0] ring_read;
  logic ring_empty;
  logic ring_full;
  logic [1:0][255:0] buffer_data;
  logic [1:0] buffer_count;
  logic buffer_push;
  logic buffer_pop;
  logic buffer_clk;
  logic bypass;
  logic read_now;
  logic reading;
  logic reading_odd;
  logic even_enable;
  logic odd_enable;
  logic even_write;
  logic odd_write;
  logic [5:0] even_address;
  logic [5:0] odd_address;
  logic [255:0] even_read_data;
  logic [255:0] odd_read_data;

  // round-robin merge of the walker queues
  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      if (source_valid[s] && source_mask[s] && !found) begin
        grant[s] = 1'b1;
        found = 1'b1;
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (source_valid[s] && !found) begin
        grant[s] = 1'b1;
        found = 1'b1;
      end
    end
    merge_valid = found && can_take;
    merged = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        merged = merged | source_entry[s];
      end
    end
  end

  assign source_pop = grant & {SOURCES{can_take}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      source_mask <= '0;
    end else if (merge_valid) begin
      for (int s = 0; s < SOURCES; s++) begin
        source_mask[s] <= 1'b0;
        for (int k = 0; k < s; k++) begin
          if (grant[k]) begin
            source_mask[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    formatted = '0;
    formatted[127:0] = merged.element;
    formatted[137:128] = merged.id;
    formatted[159:144] = merged.index;
    formatted[167:160] = merged.function_code;
    formatted[168] = merged.last;
    formatted[169] = merged.empty;
    formatted[170] = merged.aborted;
  end

  // status update on the request's last descriptor
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else if (merge_valid && merged.last) begin
      update_valid <= 1'b1;
    end else if (update_ready) begin
      update_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid && merged.last) begin
      update_id <= merged.id;
      update_count <= merged.index + 16'd1;
      update_error <= merged.aborted;
      update_early_end <= merged.early_end;
    end
  end

  // an empty queue is bypassed straight into the output buffer
  assign ring_empty = (ring_write == ring_read);
  assign ring_full = (ring_write - ring_read) == 8'd128;
  assign bypass = ring_empty && (buffer_count == 2'd0) && !reading && (out_count < 2'd3);
  assign can_take = (bypass || (buffer_count < 2'd2)) && !(update_valid && !update_ready);
  assign buffer_push = merge_valid && !bypass;

  // reads come first; a write to the same bank waits in the buffer
  assign read_now = !ring_empty && ((3'(out_count) + 3'(reading)) < 3'd3);
  assign buffer_pop = (buffer_count != 2'd0) && !ring_full && !(read_now && (ring_read[0] == ring_write[0]));

  assign even_write = buffer_pop && !ring_write[0];
  assign odd_write = buffer_pop && ring_write[0];
  assign even_enable = even_write || (read_now && !ring_read[0]);
  assign odd_enable = odd_write || (read_now && ring_read[0]);
  assign even_address = even_write ? ring_write[6:1] : ring_read[6:1];
  assign odd_address = odd_write ? ring_write[6:1] : ring_read[6:1];

  mqe_sram_64x256 u_fifo_even (
    .clk        (clk),
    .enable     (even_enable),
    .write      (even_write),
    .address    (even_address),
    .write_data (buffer_data[0]),
    .read_data  (even_read_data)
  );

  mqe_sram_64x256 u_fifo_odd (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (odd_write),
    .address    (odd_address),
    .write_data (buffer_data[0]),
    .read_data  (odd_read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_write <= '0;
      ring_read <= '0;
      buffer_count <= '0;
      reading <= 1'b0;
    end else begin
      if (buffer_pop) begin
        ring_write <= ring_write + 8'd1;
      end
      if (read_now) begin
        ring_read <= ring_read + 8'd1;
      end
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
      reading <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    reading_odd <= ring_read[0];
  end

  mqe_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_push || buffer_pop),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (buffer_pop) begin
      buffer_data[0] <= buffer_data[1];
    end
    if (buffer_push) begin
      buffer_data[buffer_count - 2'(buffer_pop)] <= formatted;
    end
  end

  // Output buffer behind the port register. be_desc_ready loads only the port register, and
  // everything else sees it one cycle late through desc_ready_q. A descriptor taken into the port
  // register leaves the buffer one cycle later, so out_skip marks a head entry already at the port.
  assign desc_taken = desc_valid_q && desc_ready_q;
  assign out_skip = desc_taken && desc_held;
  assign out_ahead = out_stored - 2'(out_skip);
  assign out_count = 2'(desc_held) + out_ahead;
  assign out_write = reading || (merge_valid && bypass);
  assign out_write_data = reading ? (reading_odd ? odd_read_data : even_read_data) : formatted;
  assign out_append = out_write && desc_held;

  mqe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_append || out_skip),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (out_append && (2'(i) == out_ahead)) begin
        out_data[i] <= out_write_data;
      end else if (out_skip && (i < OUT_DEPTH - 1)) begin
        out_data[i] <= out_data[i + 1];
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
  assign port_next = (out_ahead != 2'd0) ? out_data[out_skip] : out_write_data;
  assign port_load = be_desc_ready || !desc_held;

  mqe_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load && port_next_valid),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    be_desc_data <= port_next;
  end

  // desc_held is a copy of be_desc_valid for the logic, so that the port flop drives the port alone
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      be_desc_valid <= 1'b0;
      desc_held <= 1'b0;
    end else if (port_load) begin
      be_desc_valid <= port_next_valid;
      desc_held <= port_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_ready_q <= be_desc_ready;
    desc_valid_q <= desc_held;
  end

endmodule
