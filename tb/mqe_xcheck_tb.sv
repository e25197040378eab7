`timescale 1ns / 1ps

module mqe_xcheck_tb #(
  parameter int LANES = 3,
  parameter int CYCLES = 400
);

  localparam real PERIOD = 0.952;
  localparam real REG_PERIOD = 4.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic [31:0] scan_out;

  logic host_post_valid = 0;
  logic host_post_ready;
  logic [63:0] host_post_data = '0;
  logic host_free_valid = 0;
  logic host_free_ready;
  logic [63:0] host_free_data = '0;
  logic host_rd_valid;
  logic host_rd_ready = 0;
  logic [127:0] host_rd_req;
  logic host_cpl_valid = 0;
  logic host_cpl_ready;
  logic [255:0] host_cpl_data = '0;
  logic [11:0] host_cpl_tag = '0;
  logic host_cpl_last = 0;
  logic host_cpl_error = 0;
  logic host_wr_valid;
  logic host_wr_ready = 0;
  logic [63:0] host_wr_addr;
  logic [255:0] host_wr_data;
  logic [31:0] host_wr_strb;
  logic host_wr_last;
  logic be_desc_valid;
  logic be_desc_ready = 0;
  logic [255:0] be_desc_data;
  logic be_cpl_valid = 0;
  logic be_cpl_ready;
  logic [127:0] be_cpl_data = '0;
  logic reg_req = 0;
  logic reg_ack;
  logic reg_write = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  // clocks, the register clock at an odd phase
  always #(PERIOD / 2) clk = !clk;

  initial begin
    #1.37;
    forever begin
      reg_clk = 1;
      #(REG_PERIOD / 2);
      reg_clk = 0;
      #(REG_PERIOD / 2);
    end
  end

`ifdef GATE_LEVEL
  mqe dut (
`else
  mqe #(.LANES(LANES)) dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out),
    .host_post_valid(host_post_valid),
    .host_post_ready(host_post_ready),
    .host_post_data(host_post_data),
    .host_free_valid(host_free_valid),
    .host_free_ready(host_free_ready),
    .host_free_data(host_free_data),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_req(host_rd_req),
    .host_cpl_valid(host_cpl_valid),
    .host_cpl_ready(host_cpl_ready),
    .host_cpl_data(host_cpl_data),
    .host_cpl_tag(host_cpl_tag),
    .host_cpl_last(host_cpl_last),
    .host_cpl_error(host_cpl_error),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_addr(host_wr_addr),
    .host_wr_data(host_wr_data),
    .host_wr_strb(host_wr_strb),
    .host_wr_last(host_wr_last),
    .be_desc_valid(be_desc_valid),
    .be_desc_ready(be_desc_ready),
    .be_desc_data(be_desc_data),
    .be_cpl_valid(be_cpl_valid),
    .be_cpl_ready(be_cpl_ready),
    .be_cpl_data(be_cpl_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // frame and segment contents: few chains, short segments
  function automatic logic [127:0] element();
    logic [127:0] word = {$urandom, $urandom, $urandom, $urandom};
    word[71:64] = 8'($urandom_range(1, 8));
    word[79:72] = 8'd0;
    word[127] = chance(25);
    return word;
  endfunction

  function automatic logic [127:0] header();
    logic [127:0] word = {$urandom, $urandom, $urandom, $urandom};
    word[7:0] = chance(60) ? 8'd0 : 8'($urandom_range(1, 8));
    word[16] = chance(10);
    return word;
  endfunction

  // host: posts, reply-free posts, reads answered out of order
  typedef struct {
    logic [11:0] tag;
    int beats;
    int wait_cycles;
  } read_t;

  read_t reads [$];
  read_t current;
  bit answering = 0;
  int beat = 0;
  int stray_completions = 0;
  int write_beats = 0;

  always @(posedge clk) begin
    if (host_post_valid && host_post_ready === 1'b1)
      host_post_valid <= 0;
    if (!host_post_valid || host_post_ready === 1'b1) begin
      if (chance(30)) begin
        host_post_valid <= 1;
        host_post_data <= {$urandom, 22'd0, 10'($urandom_range(15))};
      end
    end

    if (host_free_valid && host_free_ready === 1'b1)
      host_free_valid <= 0;
    if (!host_free_valid || host_free_ready === 1'b1) begin
      if (chance(30)) begin
        host_free_valid <= 1;
        host_free_data <= {10'd0, 22'($urandom), $urandom} & ~64'h3f;
      end
    end

    // readies stay low in a core reset, so a port flop that reset misses cannot be cleared by a transfer
    host_rd_ready <= rst_n && chance(70);
    host_wr_ready <= rst_n && chance(70);

    if (host_wr_valid === 1'b1 && host_wr_ready)
      write_beats++;

    if (!rst_n) begin
      reads.delete();
      answering = 0;
    end else if (host_rd_valid === 1'b1 && host_rd_ready) begin
      automatic read_t read;
      read.tag = host_rd_req[91:80];
      read.beats = (int'(host_rd_req[79:64]) + 31) / 32;
      read.wait_cycles = $urandom_range(2, 30);
      reads.push_back(read);
    end
    foreach (reads[i])
      if (reads[i].wait_cycles > 0)
        reads[i].wait_cycles--;

    // the transaction layer drops what was asked before a core reset
    if (host_cpl_valid && host_cpl_ready === 1'b1 || !rst_n)
      host_cpl_valid <= 0;
    if (rst_n && (!host_cpl_valid || host_cpl_ready === 1'b1)) begin
      if (!answering) begin
        automatic int pick = -1;
        foreach (reads[i])
          if (pick < 0 && reads[i].wait_cycles == 0 && chance(50))
            pick = i;
        if (pick >= 0) begin
          current = reads[pick];
          reads.delete(pick);
          answering = 1;
          beat = 0;
        end
      end
      if (answering && chance(80)) begin
        host_cpl_valid <= 1;
        host_cpl_tag <= current.tag;
        host_cpl_error <= chance(3);
        host_cpl_last <= beat == current.beats - 1;
        host_cpl_data <= {element(), (current.tag[11:10] == 2'b00 && beat == 0) ? header() : element()};
        beat++;
        if (beat == current.beats)
          answering = 0;
      end else if (!answering && chance(2)) begin
        // a stray completion with a tag that is never outstanding
        host_cpl_valid <= 1;
        host_cpl_tag <= {2'b01, 10'($urandom)};
        host_cpl_error <= 0;
        host_cpl_last <= 1;
        host_cpl_data <= {element(), element()};
        stray_completions++;
      end
    end
  end

  // back-end: takes descriptors, completes each request after its last one
  logic [9:0] finished_ids [$];
  int descriptors = 0;

  always @(posedge clk) begin
    be_desc_ready <= rst_n && chance(75);
    if (!rst_n)
      finished_ids.delete();
    else if (be_desc_valid === 1'b1 && be_desc_ready) begin
      descriptors++;
      if (be_desc_data[168])
        finished_ids.push_back(be_desc_data[137:128]);
    end

    if (be_cpl_valid && be_cpl_ready === 1'b1 || !rst_n)
      be_cpl_valid <= 0;
    if (rst_n && (!be_cpl_valid || be_cpl_ready === 1'b1) && finished_ids.size() > 0 && chance(40)) begin
      automatic logic [7:0] status = chance(10) ? 8'($urandom_range(1, 255)) : 8'd0;
      be_cpl_valid <= 1;
      be_cpl_data <= {$urandom, $urandom, $urandom, 8'd0, status, 6'd0, finished_ids.pop_front()};
    end
  end

  // register port master; RING_BASE is left alone while requests are in use
  localparam logic [7:0] READ_ADDRESSES [12] = '{8'h00, 8'h04, 8'h08, 8'h0c, 8'h10, 8'h20, 8'h24, 8'h28, 8'h2c,
                                                 8'h30, 8'h14, 8'hfc};
  localparam logic [7:0] WRITE_ADDRESSES [4] = '{8'h04, 8'h10, 8'h20, 8'hfc};
  int accesses = 0;

  always @(posedge reg_clk) begin
    if (reg_req && reg_ack === 1'b1) begin
      reg_req <= 0;
      accesses++;
    end else if (!reg_req && chance(40)) begin
      automatic bit write = chance(30);
      reg_req <= 1;
      reg_write <= write;
      reg_addr <= write ? WRITE_ADDRESSES[$urandom_range(3)] : READ_ADDRESSES[$urandom_range(11)];
      reg_wdata <= $urandom;
    end
  end

  // unknown control outputs, every cycle once a reset has ended
  bit core_checking = 0;
  bit reg_checking = 0;
  int unknown_core = 0;
  int unknown_reg = 0;
  int core_checks = 0;
  int reg_checks = 0;

  always @(posedge clk) begin
    if (rst_n)
      core_checking = 1;
    if (core_checking) begin
      core_checks++;
      if ($isunknown({host_post_ready, host_free_ready, host_rd_valid, host_cpl_ready, host_wr_valid,
                      be_desc_valid, be_cpl_ready, scan_out})) begin
        unknown_core++;
        if (unknown_core <= 10)
          $error("%0.3f ns: unknown control output: host_post_ready %b host_free_ready %b host_rd_valid %b host_cpl_ready %b host_wr_valid %b be_desc_valid %b be_cpl_ready %b scan_out %h",
                 $realtime, host_post_ready, host_free_ready, host_rd_valid, host_cpl_ready, host_wr_valid,
                 be_desc_valid, be_cpl_ready, scan_out);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n)
      reg_checking = 1;
    if (reg_checking) begin
      reg_checks++;
      if ($isunknown(reg_ack)) begin
        unknown_reg++;
        if (unknown_reg <= 10)
          $error("%0.3f ns: unknown control output: reg_ack %b", $realtime, reg_ack);
      end
    end
  end

  // resets at their minimum lengths, released between edges
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(PERIOD * 0.3);
        rst_n = 1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_PERIOD * 0.6);
        reg_rst_n = 1;
      end
    join

    // each reset alone once, in mid traffic
    repeat (CYCLES / 2) @(posedge clk);
    #(PERIOD * 0.4);
    rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(PERIOD * 0.7);
    rst_n = 1;
    repeat (CYCLES / 4) @(posedge clk);
    @(posedge reg_clk);
    #(REG_PERIOD * 0.2);
    reg_rst_n = 0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_PERIOD * 0.5);
    reg_rst_n = 1;
    repeat (CYCLES / 4) @(posedge clk);

    $display("xcheck: %0d clk and %0d reg_clk cycles checked, %0d descriptors, %0d posted write beats, %0d register accesses, %0d stray completions",
             core_checks, reg_checks, descriptors, write_beats, accesses, stray_completions);
    if (unknown_core + unknown_reg > 0 || core_checks < CYCLES || reg_checks == 0)
      $display("XCHECK FAIL: %0d clk and %0d reg_clk cycles with an unknown control output", unknown_core,
               unknown_reg);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
