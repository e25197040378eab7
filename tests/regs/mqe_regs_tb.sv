`timescale 1ns/1ps

// The register port alone, with its logic resets driven directly, in the reset orders that the full bench
// cannot time: a core reset that meets a counter read, a register reset held over the core's exit from its
// reset, a write whose copy reaches the core at its last edge in reset, and a write whose copy is made as the
// core's claim from its reset reaches the register side, with a register reset that starts within a core
// period before the core leaves reset. The core period is that of either grade (+core_period).
module mqe_regs_tb;

  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] RING_BASE_LO = 8'h08;
  localparam logic [7:0] RING_BASE_HI = 8'h0c;
  localparam logic [7:0] REFUSED = 8'h20;
  localparam real REG_PERIOD = 4.0;
  real core_period = 0.952;

  logic reg_clk = 1'b0;
  logic clk = 1'b0;
  logic reg_reset_n = 1'b0;
  logic reset_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [15:0] refused;
  logic [7:0] settings[3] = '{CONTROL, RING_BASE_LO, RING_BASE_HI};
  int claim_starts[15] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 24, 40};
  logic [8:0] control;
  logic [63:13] ring_base;
  real reg_phase = 0.0;
  int failures = 0;
  bit checks_on = 1'b0;

  mqe_regs #(.LANES(3)) dut (
    .reg_clk          (reg_clk),
    .reg_reset_n      (reg_reset_n),
    .reg_port_reset_n (reg_reset_n),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .reset_n          (reset_n),
    .refused          (refused),
    .errors           (16'h0000),
    .replies          (16'h0000),
    .discards         (16'h0000),
    .dropped          (16'h0000),
    .control          (control),
    .ring_base        (ring_base)
  );

  initial begin
    if ($value$plusargs("core_period=%f", core_period))
      ;
    forever #(core_period / 2) clk = !clk;
  end

  // the count as the core's counter holds it, cleared by the core reset
  always @(posedge clk)
    refused <= reset_n ? 16'h00ff : 16'h0000;

  initial begin
    if ($value$plusargs("reg_phase=%f", reg_phase))
      ;
    #(reg_phase);
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // the held count may not change in the reg_clk cycle that ends in the read data taking it
  logic [15:0] hold_before;
  always @(posedge reg_clk) begin
    if (reg_reset_n && dut.state == 2'd1 && dut.counter_ack_sync && dut.core_running_sync
        && dut.counter_hold !== hold_before)
      fail($sformatf("counter_hold changed from %04x to %04x in the cycle that the read data takes it", hold_before,
                     dut.counter_hold));
    hold_before <= dut.counter_hold;
  end

  // The held CONTROL and RING_BASE copy may not change in the clk cycle that ends in the core taking it, which it
  // does at a change of the synchronized toggle and at its first edge out of reset when it claimed the copy.
  logic [8:0] shadow_control_before;
  logic [63:13] shadow_ring_before;
  always @(posedge clk) begin
    if (checks_on && reset_n && ((dut.toggle_sync !== dut.settled) || (dut.retake !== 1'b0))
        && (dut.shadow_control !== shadow_control_before || dut.shadow_ring !== shadow_ring_before))
      fail($sformatf("the held copy changed from CONTROL %03x RING_BASE %013x to %03x %013x in the cycle that the core takes it",
                     shadow_control_before, {shadow_ring_before, 13'd0}, dut.shadow_control, {dut.shadow_ring, 13'd0}));
    shadow_control_before <= dut.shadow_control;
    shadow_ring_before <= dut.shadow_ring;
  end

  task automatic fail(input string text);
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    failures++;
  endtask

  // one access, held until its acknowledge; the data are 0 for a write
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    #0.1 value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (3) @(posedge reg_clk);
  endtask

  task automatic both_resets_released();
    reg_reset_n = 1'b0;
    reset_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    reg_reset_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    @(negedge clk);
    reset_n = 1'b1;
    repeat (40) @(posedge clk);
  endtask

  task automatic program_settings(input logic [8:0] value);
    logic [31:0] ignored;
    access(1, CONTROL, 32'(value), ignored);
    access(1, RING_BASE_LO, 32'h0000_6000, ignored);
    access(1, RING_BASE_HI, 32'h0000_0012, ignored);
    repeat (40) @(posedge clk);
    if (control !== value)
      fail($sformatf("the core's CONTROL is %03x after the write of %03x", control, value));
  endtask

  // A core reset starts k clk edges after the counter acknowledge, while the register side waits for it.
  task automatic counter_read_over_core_reset(input int k);
    logic [31:0] value;
    fork
      access(0, REFUSED, '0, value);
      begin
        @(posedge dut.counter_ack);
        repeat (k) @(posedge clk);
        #0.1 reset_n = 1'b0;
        repeat (20) @(posedge clk);
        #0.1 reset_n = 1'b1;
      end
    join
    if (value !== 32'h0000_00ff && value !== 32'h0)
      fail($sformatf("REFUSED read over a core reset %0d edges after the acknowledge gives %08x", k, value));
    repeat (40) @(posedge clk);
  endtask

  // A register reset that starts inside a core reset and lasts beyond it: the core must come out of its
  // reset with CONTROL and RING_BASE at their reset values, not with the copy that the register reset clears.
  task automatic register_reset_over_core_exit(input int lead);
    program_settings(9'h1ff);
    @(negedge clk);
    reset_n = 1'b0;
    repeat (lead) @(posedge clk);
    #0.1 reg_reset_n = 1'b0;
    repeat (24) @(posedge clk);
    #0.1 reset_n = 1'b1;
    repeat (2) @(posedge clk);
    if (control !== 9'h080 || ring_base !== '0)
      fail($sformatf("after a register reset from %0d edges into a core reset the core holds CONTROL %03x and RING_BASE %013x",
                     lead, control, {ring_base, 13'd0}));
    repeat (4) @(posedge reg_clk);
    reg_reset_n = 1'b1;
    repeat (60) @(posedge clk);
    if (control !== 9'h080)
      fail($sformatf("CONTROL is %03x after the register reset, expected 080", control));
  endtask

  // A core reset of a legal length starts at a swept distance from the toggle change of a CONTROL write, so
  // that the change reaches the core's synchronizer around its last edges in reset. The core must hold the
  // written value once both sides settle.
  task automatic write_around_core_reset(input int start, input int length);
    logic [31:0] ignored;
    logic [8:0] value = 9'(9'h100 + 8 * start + length);
    fork
      access(1, CONTROL, 32'(value), ignored);
      begin
        @(dut.toggle);
        repeat (start) @(posedge clk);
        #0.1 reset_n = 1'b0;
        repeat (length) @(posedge clk);
        #0.1 reset_n = 1'b1;
      end
    join
    repeat (80) @(posedge clk);
    if (control !== value)
      fail($sformatf("the core's CONTROL is %03x, not the %03x written %0d clk edges before a core reset of %0d edges",
                     control, value, start, length));
  endtask

  // A core reset starts `start` clk edges after a CONTROL or RING_BASE write is requested, so that its claim on
  // the held copy reaches the register side around the edge at which the write's copy is made, or after it. After at least
  // 15 edges of core reset, the register logic reset starts at a reg_clk edge and the core leaves reset at the
  // next clk edge, within one core period. Once both sides are out of reset the core holds the reset values.
  task automatic write_as_claim_arrives(input logic [7:0] address, input int start, input int extra);
    logic [31:0] ignored;
    logic [31:0] data;
    case (address)
      CONTROL: data = 32'(9'h100 + 9'(start * 5 + extra));
      RING_BASE_LO: data = 32'h6d15_0000 + 32'(start * 5 + extra) << 13;
      default: data = 32'h6d15_0027 + 32'(start * 5 + extra);
    endcase
    fork
      access(1, address, data, ignored);
      begin
        @(posedge reg_req);
        repeat (start) @(posedge clk);
        #0.1 reset_n = 1'b0;
        repeat (15 + extra) @(posedge clk);
        #0.1 reg_reset_n = 1'b0;
        @(posedge reg_clk);
        #0.01 reset_n = 1'b1;
        repeat (4) @(posedge reg_clk);
        #0.1 reg_reset_n = 1'b1;
      end
    join
    repeat (80) @(posedge clk);
    if (control !== 9'h080 || ring_base !== '0)
      fail($sformatf("after a write of %02x, a core reset %0d edges after its request and a register reset as the core leaves reset, the core holds CONTROL %03x and RING_BASE %013x",
                     address, start, control, {ring_base, 13'd0}));
  endtask

  // Random rounds of the same kind: a write of CONTROL, RING_BASE_LO or RING_BASE_HI, a core logic reset 0 to 10
  // clk cycles after its request and 16 to 20 cycles long, and a register logic reset 0 to 5 reg_clk cycles after
  // the core's and 4 or 5 cycles long, each at a random fraction of a cycle. Once both sides are out of reset the
  // core holds what the registers hold, whole.
  task automatic random_round(input int round);
    logic [31:0] ignored;
    logic [7:0] address = settings[$urandom_range(2)];
    logic [31:0] data = $urandom;
    real core_delay = $urandom_range(10000) / 1000.0 * core_period;
    int core_length = $urandom_range(20, 16);
    real reg_delay = $urandom_range(5000) / 1000.0 * REG_PERIOD;
    int reg_length = $urandom_range(5, 4);
    fork
      access(1, address, data, ignored);
      begin
        @(posedge reg_req);
        #(core_delay) reset_n = 1'b0;
        fork
          begin
            repeat (core_length) @(posedge clk);
            #0.1 reset_n = 1'b1;
          end
          begin
            #(reg_delay) reg_reset_n = 1'b0;
            repeat (reg_length) @(posedge reg_clk);
            #0.1 reg_reset_n = 1'b1;
          end
        join
      end
    join
    repeat (100) @(posedge clk);
    if (control !== dut.control_q || ring_base !== {dut.ring_high_q, dut.ring_low_q})
      fail($sformatf("round %0d: the core holds CONTROL %03x RING_BASE %013x where the registers hold %03x %013x",
                     round, control, {ring_base, 13'd0}, dut.control_q, {dut.ring_high_q, dut.ring_low_q, 13'd0}));
  endtask

  initial begin
    if ($value$plusargs("reg_phase=%f", reg_phase))
      ;
    $display("core period %0.3f ns, reg_clk phase %0.2f ns", core_period, reg_phase);
    both_resets_released();
    checks_on = 1'b1;
    program_settings(9'h0c0);

    for (int k = 2; k <= 9; k++)
      counter_read_over_core_reset(k);

    for (int lead = 0; lead <= 8; lead += 2)
      register_reset_over_core_exit(lead);

    for (int start = 0; start <= 12; start++)
      for (int length = 15; length <= 22; length++)
        write_around_core_reset(start, length);

    // starts of 24 and 40 edges leave the write's copy settled before the core reset, so that only the register
    // reset meets the claim
    foreach (settings[i])
      foreach (claim_starts[j])
        for (int extra = 0; extra <= 4; extra++)
          write_as_claim_arrives(settings[i], claim_starts[j], extra);

    for (int round = 0; round < 400; round++)
      random_round(round);

    if (failures == 0)
      $display("REGS PASS");
    else
      $display("REGS FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
