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
  logic [1:0] out_count;
  logic out_take;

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

  // two-entry output buffer
  assign out_take = host_rd_valid && host_rd_ready;

  always_ff @(posedge clk) begin
    if (out_take) begin
      out_data[0] <= out_data[1];
    end
    if (chosen) begin
      out_data[out_count - 2'(out_take)] <= picked;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + 2'(chosen) - 2'(out_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      host_rd_valid <= 1'b0;
    end else begin
      host_rd_valid <= (out_count + 2'(chosen) - 2'(out_take)) != 2'd0;
    end
  end

  assign host_rd_req = out_data[0];

endmodule
