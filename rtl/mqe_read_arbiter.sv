module mqe_read_arbiter
  import mqe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,

  input  logic [LANES-1:0] walker_valid,
  output logic [LANES-1:0] walker_ready,
  input  read_request_t [LANES-1:0] walker_request,
  output logic walker_issued,
  output logic [6:0] walker_issued_context,
  output logic [15:0] walker_issued_bytes,

  input  logic frame_valid,
  output logic frame_ready,
  input  read_request_t frame_request,
  output logic frame_taken,

  output logic host_rd_valid,
  input  logic host_rd_ready,
  output logic [127:0] host_rd_req
);

  localparam int SOURCES = LANES + 1;

  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] mask;
  logic room;
  logic chosen;
  read_request_t picked;

  logic [1:0][127:0] out_data;
  logic [1:0] out_stored;
  logic [1:0] out_ahead;
  logic [1:0] out_count;
  logic out_skip;
  logic out_append;
  logic [127:0] port_next;
  logic port_next_valid;
  logic port_load;
  logic rd_held;
  logic rd_ready_q;
  logic rd_valid_q;
  logic rd_taken;
  logic port_frame;
  logic port_frame_q;

  // walkers and intake in turn
  assign room = (out_count < 2'd2);
  assign request = {frame_valid, walker_valid};

  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      if (request[s] && mask[s] && !found) begin
        grant[s] = 1'b1;
        found = 1'b1;
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (request[s] && !found) begin
        grant[s] = 1'b1;
        found = 1'b1;
      end
    end
    if (!room) begin
      grant = '0;
    end
    chosen = (grant != '0);
    picked = '0;
    for (int l = 0; l < LANES; l++) begin
      if (grant[l]) begin
        picked = picked | walker_request[l];
      end
    end
    if (grant[LANES]) begin
      picked = picked | frame_request;
    end
  end

  assign walker_ready = grant[LANES-1:0];
  assign frame_ready = grant[LANES];
  assign walker_issued = (grant[LANES-1:0] != '0);
  assign walker_issued_context = picked.tag[6:0];
  assign walker_issued_bytes = picked.bytes;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask <= '0;
    end else if (grant != '0) begin
      for (int s = 0; s < SOURCES; s++) begin
        mask[s] <= 1'b0;
        for (int k = 0; k < s; k++) begin
          if (grant[k]) begin
            mask[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Two-entry buffer behind the port register. host_rd_ready loads only the port register, and
  // everything else sees it one cycle late through rd_ready_q. A request taken into the port
  // register leaves the buffer one cycle later, so out_skip marks a head entry already at the port.
  assign rd_taken = rd_valid_q && rd_ready_q;
  assign out_skip = rd_taken && rd_held;
  assign out_ahead = out_stored - 2'(out_skip);
  assign out_count = 2'(rd_held) + out_ahead;
  assign out_append = chosen && rd_held;

  always_ff @(posedge clk) begin
    if (out_skip) begin
      out_data[0] <= out_data[1];
    end
    if (out_append) begin
      out_data[out_ahead[0]] <= picked;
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
  assign port_next_valid = (out_ahead != 2'd0) || chosen;
  assign port_next = (out_ahead != 2'd0) ? out_data[out_skip] : picked;
  assign port_load = host_rd_ready || !rd_held;

  always_ff @(posedge clk) begin
    if (port_load && port_next_valid) begin
      host_rd_req <= port_next;
      port_frame <= !port_next[91];
    end
  end

  // rd_held is a copy of host_rd_valid for the logic, so that the port flop drives the port alone
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      host_rd_valid <= 1'b0;
      rd_held <= 1'b0;
    end else if (port_load) begin
      host_rd_valid <= port_next_valid;
      rd_held <= port_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_ready_q <= host_rd_ready;
    rd_valid_q <= rd_held;
    port_frame_q <= port_frame;
  end

  // frame read taken at the port, for the spacing in intake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_taken <= 1'b0;
    end else begin
      frame_taken <= rd_taken && port_frame_q;
    end
  end

endmodule
