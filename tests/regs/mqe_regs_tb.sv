`timescale 1ns/1ps

// The register port alone, with its logic resets driven directly, in the reset orders that the full bench
// cannot time: a core reset that meets a counter read, a register reset held over the core's exit from its
// reset, and a write whose copy reaches the core at its last edge in reset.
module mqe_regs_tb;

  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] RING_BASE_LO = 8'h08;
  localparam logic [7:0] RING_BASE_HI = 8'h0c;
  localparam logic [7:0] REFUSED = 8'h20;
  localparam real REG_PERIOD = 4.0;
  localparam real CORE_PERIOD = 0.952;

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
  logic [8:0] control;
  logic [63:13] ring_base;
  real reg_phase = 0.0;
  int failures = 0;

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

  always #(CORE_PERIOD / 2) clk = !clk;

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

  task automatic fail(input string text);
    $display("ERROR at %0t ns: %s", $realtime, text);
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

  initial begin
    both_resets_released();
    program_settings(9'h0c0);

    for (int k = 2; k <= 9; k++)
      counter_read_over_core_reset(k);

    for (int lead = 0; lead <= 8; lead += 2)
      register_reset_over_core_exit(lead);

    for (int start = 0; start <= 12; start++)
      for (int length = 15; length <= 22; length++)
        write_around_core_reset(start, length);

    if (failures == 0)
      $display("REGS PASS");
    else
      $display("REGS FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
