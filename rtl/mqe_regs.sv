module mqe_regs #(
  parameter int LANES = 8
) (
  input  logic reg_clk,
  input  logic reg_reset_n,
  input  logic reg_port_reset_n,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic clk,
  input  logic reset_n,
  input  logic [15:0] refused,
  input  logic [15:0] errors,
  input  logic [15:0] replies,
  input  logic [15:0] discards,
  input  logic [15:0] dropped,
  output logic [8:0] control,
  output logic [63:13] ring_base
);

  localparam logic [31:0] IDENT = 32'h4D51_0000 + 32'(LANES);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACK,
    SKIP
  } state_t;

  // register port flops
  logic req_q;
  logic write_q;
  logic [7:0] addr_q;
  logic [31:0] wdata_q;
  state_t state;
  logic counter_address;

  // registers
  logic [8:0] control_q;
  logic [31:13] ring_low_q;
  logic [31:0] ring_high_q;
  logic [31:0] scratch_q;
  logic [31:0] local_data;

  // settings passed to the core
  logic dirty;
  logic toggle;
  logic [8:0] shadow_control;
  logic [63:13] shadow_ring;
  logic settled_sync;
  logic retake_sync;
  logic busy;
  logic reg_running;

  // counter reads
  logic counter_request;
  logic [2:0] counter_select;
  logic counter_ack_sync;
  logic core_running_sync;

  // core side
  logic toggle_sync;
  logic reg_running_sync;
  logic settled;
  logic retake;
  logic counter_request_sync;
  logic counter_ack;
  logic [15:0] counter_hold;
  logic core_running;

  always_ff @(posedge reg_clk) begin
    req_q <= reg_req;
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  assign counter_address = (addr_q >= 8'h20) && (addr_q <= 8'h30);

  always_comb begin
    case (addr_q)
      8'h00: local_data = IDENT;
      8'h04: local_data = {23'd0, control_q};
      8'h08: local_data = {ring_low_q, 13'd0};
      8'h0c: local_data = ring_high_q;
      8'h10: local_data = scratch_q;
      default: local_data = '0;
    endcase
  end

  // Access sequence. The request flops hold the finished access in the cycle of the acknowledge
  // and in the cycle after it, since the handshake edge samples it once more, so the sequence
  // skips both cycles.
  always_ff @(posedge reg_clk) begin
    if (!reg_port_reset_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      if ((state == IDLE) && req_q) begin
        if (write_q || !counter_address) begin
          reg_ack <= 1'b1;
        end
      end
      if ((state == WAIT) && (counter_ack_sync || !core_running_sync)) begin
        reg_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      state <= SKIP;
      counter_request <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (req_q) begin
            if (write_q || !counter_address) begin
              reg_rdata <= write_q ? 32'd0 : local_data;
              state <= ACK;
            end else if (!counter_ack_sync) begin
              counter_request <= 1'b1;
              counter_select <= addr_q[4:2];
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (counter_ack_sync || !core_running_sync) begin
            reg_rdata <= (counter_ack_sync && core_running_sync) ? {16'd0, counter_hold} : 32'd0;
            counter_request <= 1'b0;
            state <= ACK;
          end
        end
        ACK: begin
          state <= SKIP;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // registers and their writes
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      control_q <= 9'h080;
      ring_low_q <= '0;
      ring_high_q <= '0;
      scratch_q <= '0;
    end else if ((state == IDLE) && req_q && write_q) begin
      case (addr_q)
        8'h04: control_q <= wdata_q[8:0];
        8'h08: ring_low_q <= wdata_q[31:13];
        8'h0c: ring_high_q <= wdata_q;
        8'h10: scratch_q <= wdata_q;
        default: ;
      endcase
    end
  end

  // Held copy for the core, changed only while the core is not taking it: neither after a toggle change that
  // the core has not settled, nor while the core claims the copy from its reset (retake).
  assign busy = (toggle != settled_sync) || retake_sync;

  // A register reset clears the held copy only while the core is not taking it, and the reset values follow
  // as a new copy. The toggle returns to 0 only while the core is in reset, since a change that the reset made
  // would pass the core a copy that busy no longer guards.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      dirty <= 1'b1;
      if (!core_running_sync) begin
        toggle <= 1'b0;
      end
      if (!busy) begin
        shadow_control <= 9'h080;
        shadow_ring <= '0;
      end
    end else begin
      if ((state == IDLE) && req_q && write_q && (addr_q >= 8'h04) && (addr_q <= 8'h0c)) begin
        dirty <= 1'b1;
      end else if (dirty && !busy) begin
        dirty <= 1'b0;
      end
      if (dirty && !busy) begin
        shadow_control <= control_q;
        shadow_ring <= {ring_high_q, ring_low_q};
        toggle <= !toggle;
      end
    end
  end

  mqe_sync u_settled_sync (
    .clk      (reg_clk),
    .data_in  (settled),
    .data_out (settled_sync)
  );

  mqe_sync u_retake_sync (
    .clk      (reg_clk),
    .data_in  (retake),
    .data_out (retake_sync)
  );

  mqe_sync u_counter_ack_sync (
    .clk      (reg_clk),
    .data_in  (counter_ack),
    .data_out (counter_ack_sync)
  );

  mqe_sync u_running_sync (
    .clk      (reg_clk),
    .data_in  (core_running),
    .data_out (core_running_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      reg_running <= 1'b0;
    end else begin
      reg_running <= 1'b1;
    end
  end

  // core side of the settings
  mqe_sync u_toggle_sync (
    .clk      (clk),
    .data_in  (toggle),
    .data_out (toggle_sync)
  );

  mqe_sync u_reg_running_sync (
    .clk      (clk),
    .data_in  (reg_running),
    .data_out (reg_running_sync)
  );

  // At the first edge of its reset the core claims the held copy (retake) if the register side runs, and takes
  // it again at its first edge out of reset. The claim is withdrawn when the register side is seen in reset, and
  // is not made later in the same reset, so it always reaches the register side more than two reg_clk periods
  // before the core takes the copy. While the register side runs, settled keeps its value, so that a copy made
  // in the reset is taken at the first edge out of it; while the register side is in reset, settled follows the
  // toggle, and the core keeps its own reset values until the cleared copy comes.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retake <= reg_running_sync && (core_running || retake);
      if (!reg_running_sync) begin
        settled <= toggle_sync;
      end
      control <= 9'h080;
      ring_base <= '0;
    end else if ((toggle_sync != settled) || retake) begin
      settled <= toggle_sync;
      retake <= 1'b0;
      control <= shadow_control;
      ring_base <= shadow_ring;
    end
  end

  // core side of the counter handshake
  mqe_sync u_counter_request_sync (
    .clk      (clk),
    .data_in  (counter_request),
    .data_out (counter_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_ack <= 1'b0;
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
      if (counter_request_sync && !counter_ack) begin
        counter_ack <= 1'b1;
      end else if (!counter_request_sync && counter_ack) begin
        counter_ack <= 1'b0;
      end
    end
  end

  // The reset clears the acknowledge while the register side may still take the held count, so the count
  // is loaded only out of reset.
  always_ff @(posedge clk) begin
    if (reset_n && counter_request_sync && !counter_ack) begin
      case (counter_select)
        3'd0: counter_hold <= refused;
        3'd1: counter_hold <= errors;
        3'd2: counter_hold <= replies;
        3'd3: counter_hold <= discards;
        3'd4: counter_hold <= dropped;
        default: counter_hold <= '0;
      endcase
    end
  end

`ifndef SYNTHESIS
  // checked only once both resets have been seen, since a random start state is not a reachable one
  logic reg_checks_on = 1'b0;
  logic core_checks_on = 1'b0;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      reg_checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_checks_on <= 1'b1;
    end
  end

  // The held count is steady over the reg_clk cycle that ends in the read data taking it.
  a_counter_hold_steady: assert property (@(posedge reg_clk) disable iff (!reg_reset_n || !reg_checks_on)
    (state == WAIT) && counter_ack_sync && core_running_sync |-> $stable(counter_hold))
    else $error("%m: counter_hold changed while the register side takes it");

  // The core takes the held copy on leaving reset only if the register side ran three clk edges earlier, the
  // synchronizer's delay.
  a_retake_running: assert property (@(posedge clk) disable iff (!reset_n || !core_checks_on)
    retake |-> $past(reg_running, 3))
    else $error("%m: core took the CONTROL and RING_BASE copy on leaving reset while the register side was in reset");

  // The counter select is steady over the clk cycle that ends in the core loading the count.
  a_select_steady: assert property (@(posedge clk) disable iff (!reset_n || !core_checks_on)
    counter_request_sync && !counter_ack |-> $stable(counter_select))
    else $error("%m: counter_select changed while the core loads the count");

  // The held settings are steady over the clk cycle that ends in the core taking them.
  a_shadow_steady: assert property (@(posedge clk) disable iff (!reset_n || !core_checks_on)
    (toggle_sync != settled) || retake |-> $stable(shadow_control) && $stable(shadow_ring))
    else $error("%m: CONTROL or RING_BASE copy changed while the core takes it");
`endif

endmodule
