// lanes of the build, given by the design file of the eight-lane derivative
`ifndef MQE_LANES
`define MQE_LANES 3
`endif

module mqe
  import mqe_pkg::*;
#(
  parameter int LANES = `MQE_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  // scan chains are stitched in the layout, so the inputs have no RTL load
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] scan_out,

  input  logic host_post_valid,
  output logic host_post_ready,
  input  logic [63:0] host_post_data,

  input  logic host_free_valid,
  output logic host_free_ready,
  input  logic [63:0] host_free_data,

  output logic host_rd_valid,
  input  logic host_rd_ready,
  output logic [127:0] host_rd_req,

  input  logic host_cpl_valid,
  output logic host_cpl_ready,
  input  logic [255:0] host_cpl_data,
  input  logic [11:0] host_cpl_tag,
  input  logic host_cpl_last,
  input  logic host_cpl_error,

  output logic host_wr_valid,
  input  logic host_wr_ready,
  output logic [63:0] host_wr_addr,
  output logic [255:0] host_wr_data,
  output logic [31:0] host_wr_strb,
  output logic host_wr_last,

  output logic be_desc_valid,
  input  logic be_desc_ready,
  output logic [255:0] be_desc_data,

  input  logic be_cpl_valid,
  output logic be_cpl_ready,
  input  logic [127:0] be_cpl_data,

  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata
);

  // resets
  logic port_reset_n;
  logic reset_n;
  logic reg_port_reset_n;
  logic reg_reset_n;

  // intake and tracking
  logic post_write_valid;
  logic post_write_ready;
  logic [ID_BITS-1:0] post_write_id;
  logic [31:0] post_write_frame_index;
  logic fetch_valid;
  logic fetch_ready;
  logic [ID_BITS-1:0] fetch_id;
  logic fetch_response_valid;
  logic [ID_BITS-1:0] fetch_response_id;
  logic [31:0] fetch_response_frame_index;
  logic frame_valid;
  logic frame_ready;
  read_request_t frame_request;
  logic frame_issued;
  logic [ID_BITS-1:0] frame_issued_id;
  logic frame_taken;
  logic fault_valid;
  logic fault_ready;
  logic [ID_BITS-1:0] fault_id;
  logic [3:0] release_valid;
  logic [3:0][ID_BITS-1:0] release_id;

  // landing
  logic requeue_valid;
  logic [ID_BITS-1:0] requeue_id;
  logic requeue_fault;
  logic frame_done;
  logic [9:0] waiting;
  logic walker_issued;
  logic [6:0] walker_issued_context;
  logic [15:0] walker_issued_bytes;
  logic pool_write_valid;
  logic [1:0] pool_write_pair;
  logic [7:0] pool_write_slot;
  logic [255:0] pool_write_data;
  logic [LANES-1:0] push_valid;
  logic [7:0] push_slot;
  logic [LANES-1:0] taken;
  logic [LANES-1:0] free_valid;
  logic [LANES-1:0][7:0] free_slot;
  logic [LANES-1:0] chain_write_valid;
  logic [7:0] chain_write_address;
  logic [255:0] chain_write_data;
  logic [LANES-1:0] started_valid;
  logic [2:0] started_context;
  logic [LANES-1:0] landed_valid;
  logic [2:0] landed_context;
  logic landed_failed;

  // pool and lanes
  logic [LANES-1:0][7:0] pool_request;
  logic [LANES-1:0][7:0] pool_address;
  logic [LANES-1:0] pool_granted;
  logic [LANES-1:0] pool_read_valid;
  logic [LANES-1:0][127:0] pool_read_data;
  logic [LANES-1:0] walker_valid;
  logic [LANES-1:0] walker_ready;
  read_request_t [LANES-1:0] walker_request;
  logic [2*LANES-1:0] source_valid;
  descriptor_t [2*LANES-1:0] source_entry;
  logic [2*LANES-1:0] source_pop;

  // dispatch and reply
  logic update_valid;
  logic update_ready;
  logic [ID_BITS-1:0] update_id;
  logic [15:0] update_count;
  logic update_error;
  logic update_early_end;
  logic reply_track_valid;
  logic reply_track_ready;
  logic [ID_BITS-1:0] reply_track_id;
  logic reply_response_valid;
  track_entry_t reply_response_entry;

  // registers
  logic [15:0] refused;
  logic [15:0] errors;
  logic [15:0] replies;
  logic [15:0] discards;
  logic [15:0] dropped;
  logic [8:0] control;
  logic [63:13] ring_base;

  assign scan_out = '0;

  mqe_reset_sync u_core_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .test_mode     (test_mode),
    .port_reset_n  (port_reset_n),
    .logic_reset_n (reset_n)
  );

  mqe_reset_sync u_reg_reset (
    .clk           (reg_clk),
    .reset_in_n    (reg_rst_n),
    .test_mode     (test_mode),
    .port_reset_n  (reg_port_reset_n),
    .logic_reset_n (reg_reset_n)
  );

  mqe_intake u_intake (
    .clk                        (clk),
    .reset_n                    (reset_n),
    .port_reset_n               (port_reset_n),
    .host_post_valid            (host_post_valid),
    .host_post_ready            (host_post_ready),
    .host_post_data             (host_post_data),
    .post_write_valid           (post_write_valid),
    .post_write_ready           (post_write_ready),
    .post_write_id              (post_write_id),
    .post_write_frame_index     (post_write_frame_index),
    .fetch_valid                (fetch_valid),
    .fetch_ready                (fetch_ready),
    .fetch_id                   (fetch_id),
    .fetch_response_valid       (fetch_response_valid),
    .fetch_response_id          (fetch_response_id),
    .fetch_response_frame_index (fetch_response_frame_index),
    .requeue_valid              (requeue_valid),
    .requeue_id                 (requeue_id),
    .requeue_fault              (requeue_fault),
    .release_valid              (release_valid),
    .release_id                 (release_id),
    .frame_valid                (frame_valid),
    .frame_ready                (frame_ready),
    .frame_request              (frame_request),
    .frame_issued               (frame_issued),
    .frame_issued_id            (frame_issued_id),
    .frame_taken                (frame_taken),
    .fault_valid                (fault_valid),
    .fault_ready                (fault_ready),
    .fault_id                   (fault_id),
    .frame_done                 (frame_done),
    .segment_issued             (walker_issued),
    .segment_issued_bytes       (walker_issued_bytes),
    .waiting                    (waiting),
    .throttle                   (control),
    .refused                    (refused)
  );

  mqe_track u_track (
    .clk                        (clk),
    .reset_n                    (reset_n),
    .post_valid                 (post_write_valid),
    .post_ready                 (post_write_ready),
    .post_id                    (post_write_id),
    .post_frame_index           (post_write_frame_index),
    .fetch_valid                (fetch_valid),
    .fetch_ready                (fetch_ready),
    .fetch_id                   (fetch_id),
    .fetch_response_valid       (fetch_response_valid),
    .fetch_response_id          (fetch_response_id),
    .fetch_response_frame_index (fetch_response_frame_index),
    .update_valid               (update_valid),
    .update_ready               (update_ready),
    .update_id                  (update_id),
    .update_count               (update_count),
    .update_error               (update_error),
    .update_early_end           (update_early_end),
    .reply_valid                (reply_track_valid),
    .reply_ready                (reply_track_ready),
    .reply_id                   (reply_track_id),
    .reply_response_valid       (reply_response_valid),
    .reply_response_entry       (reply_response_entry)
  );

  mqe_landing #(
    .LANES (LANES)
  ) u_landing (
    .clk                   (clk),
    .reset_n               (reset_n),
    .port_reset_n          (port_reset_n),
    .test_enable           (scan_en),
    .host_cpl_valid        (host_cpl_valid),
    .host_cpl_ready        (host_cpl_ready),
    .host_cpl_data         (host_cpl_data),
    .host_cpl_tag          (host_cpl_tag),
    .host_cpl_last         (host_cpl_last),
    .host_cpl_error        (host_cpl_error),
    .frame_issued          (frame_issued),
    .frame_issued_id       (frame_issued_id),
    .segment_issued         (walker_issued),
    .segment_issued_context (walker_issued_context),
    .segment_issued_bytes   (walker_issued_bytes),
    .pool_write_valid      (pool_write_valid),
    .pool_write_pair       (pool_write_pair),
    .pool_write_slot       (pool_write_slot),
    .pool_write_data       (pool_write_data),
    .push_valid            (push_valid),
    .push_slot             (push_slot),
    .taken                 (taken),
    .free_valid            (free_valid),
    .free_slot             (free_slot),
    .chain_write_valid     (chain_write_valid),
    .chain_write_address   (chain_write_address),
    .chain_write_data      (chain_write_data),
    .started_valid         (started_valid),
    .started_context       (started_context),
    .landed_valid          (landed_valid),
    .landed_context        (landed_context),
    .landed_failed         (landed_failed),
    .requeue_valid         (requeue_valid),
    .requeue_id            (requeue_id),
    .requeue_fault         (requeue_fault),
    .frame_done            (frame_done),
    .waiting               (waiting),
    .discards              (discards),
    .dropped               (dropped)
  );

  mqe_pool #(
    .LANES (LANES)
  ) u_pool (
    .clk         (clk),
    .reset_n     (reset_n),
    .write_valid (pool_write_valid),
    .write_pair  (pool_write_pair),
    .write_slot  (pool_write_slot),
    .write_data  (pool_write_data),
    .request     (pool_request),
    .address     (pool_address),
    .granted     (pool_granted),
    .read_valid  (pool_read_valid),
    .read_data   (pool_read_data)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic handoff_valid;
    logic handoff_ready;
    logic [79:0] handoff_element;
    logic [ID_BITS-1:0] handoff_id;
    logic [7:0] handoff_function;
    logic [INDEX_BITS-1:0] handoff_index;

    mqe_frame_walker #(
      .QUEUE_DEPTH (lane_queue_depth(LANES))
    ) u_frame (
      .clk              (clk),
      .reset_n          (reset_n),
      .test_enable      (scan_en),
      .push_valid       (push_valid[i]),
      .push_slot        (push_slot),
      .taken            (taken[i]),
      .pool_request     (pool_request[i]),
      .pool_address     (pool_address[i]),
      .pool_granted     (pool_granted[i]),
      .pool_read_valid  (pool_read_valid[i]),
      .pool_read_data   (pool_read_data[i]),
      .free_valid       (free_valid[i]),
      .free_slot        (free_slot[i]),
      .out_valid        (source_valid[2 * i]),
      .out_entry        (source_entry[2 * i]),
      .out_pop          (source_pop[2 * i]),
      .handoff_valid    (handoff_valid),
      .handoff_ready    (handoff_ready),
      .handoff_element  (handoff_element),
      .handoff_id       (handoff_id),
      .handoff_function (handoff_function),
      .handoff_index    (handoff_index)
    );

    logic [63:4] chain_address;
    logic [6:0] chain_length;
    logic [2:0] chain_context;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [CHAIN_SCAN_CHAINS-1:0] chain_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    mqe_chain_walker u_chain (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .scan_in          ('0),
      .scan_out         (chain_scan_out),
      .write_valid      (chain_write_valid[i]),
      .write_address    (chain_write_address),
      .write_data       (chain_write_data),
      .started_valid    (started_valid[i]),
      .started_context  (started_context),
      .landed_valid     (landed_valid[i]),
      .landed_context   (landed_context),
      .landed_failed    (landed_failed),
      .handoff_valid    (handoff_valid),
      .handoff_ready    (handoff_ready),
      .handoff_element  (handoff_element),
      .handoff_id       (handoff_id),
      .handoff_function (handoff_function),
      .handoff_index    (handoff_index),
      .read_valid       (walker_valid[i]),
      .read_ready       (walker_ready[i]),
      .read_address     (chain_address),
      .read_length      (chain_length),
      .read_context     (chain_context),
      .out_valid        (source_valid[2 * i + 1]),
      .out_entry        (source_entry[2 * i + 1]),
      .out_pop          (source_pop[2 * i + 1])
    );

    assign walker_request[i].zero = '0;
    assign walker_request[i].tag = {1'b1, 4'b0000, 4'(i), chain_context};
    assign walker_request[i].bytes = {5'b00000, chain_length, 4'b0000};
    assign walker_request[i].address = {chain_address, 4'b0000};
  end

  mqe_read_arbiter #(
    .LANES (LANES)
  ) u_read_arbiter (
    .clk                 (clk),
    .reset_n             (reset_n),
    .port_reset_n        (port_reset_n),
    .walker_valid        (walker_valid),
    .walker_ready        (walker_ready),
    .walker_request      (walker_request),
    .walker_issued       (walker_issued),
    .walker_issued_context (walker_issued_context),
    .walker_issued_bytes (walker_issued_bytes),
    .frame_valid         (frame_valid),
    .frame_ready         (frame_ready),
    .frame_request       (frame_request),
    .frame_taken         (frame_taken),
    .host_rd_valid       (host_rd_valid),
    .host_rd_ready       (host_rd_ready),
    .host_rd_req         (host_rd_req)
  );

  mqe_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk              (clk),
    .reset_n          (reset_n),
    .port_reset_n     (port_reset_n),
    .test_enable      (scan_en),
    .source_valid     (source_valid),
    .source_entry     (source_entry),
    .source_pop       (source_pop),
    .be_desc_valid    (be_desc_valid),
    .be_desc_ready    (be_desc_ready),
    .be_desc_data     (be_desc_data),
    .update_valid     (update_valid),
    .update_ready     (update_ready),
    .update_id        (update_id),
    .update_count     (update_count),
    .update_error     (update_error),
    .update_early_end (update_early_end)
  );

  mqe_reply u_reply (
    .clk                  (clk),
    .reset_n              (reset_n),
    .port_reset_n         (port_reset_n),
    .test_enable          (scan_en),
    .be_cpl_valid         (be_cpl_valid),
    .be_cpl_ready         (be_cpl_ready),
    .be_cpl_data          (be_cpl_data),
    .host_free_valid      (host_free_valid),
    .host_free_ready      (host_free_ready),
    .host_free_data       (host_free_data),
    .fault_valid          (fault_valid),
    .fault_ready          (fault_ready),
    .fault_id             (fault_id),
    .track_valid          (reply_track_valid),
    .track_ready          (reply_track_ready),
    .track_id             (reply_track_id),
    .track_response_valid (reply_response_valid),
    .track_response_entry (reply_response_entry),
    .host_wr_valid        (host_wr_valid),
    .host_wr_ready        (host_wr_ready),
    .host_wr_addr         (host_wr_addr),
    .host_wr_data         (host_wr_data),
    .host_wr_strb         (host_wr_strb),
    .host_wr_last         (host_wr_last),
    .ring_base            (ring_base),
    .release_valid        (release_valid),
    .release_id           (release_id),
    .errors               (errors),
    .replies              (replies)
  );

  mqe_regs #(
    .LANES (LANES)
  ) u_regs (
    .reg_clk          (reg_clk),
    .reg_reset_n      (reg_reset_n),
    .reg_port_reset_n (reg_port_reset_n),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .reset_n          (reset_n),
    .refused          (refused),
    .errors           (errors),
    .replies          (replies),
    .discards         (discards),
    .dropped          (dropped),
    .control          (control),
    .ring_base        (ring_base)
  );

endmodule
