module mqe_track
  import mqe_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic post_valid,
  output logic post_ready,
  input  logic [ID_BITS-1:0] post_id,
  input  logic [31:0] post_frame_index,

  input  logic fetch_valid,
  output logic fetch_ready,
  input  logic [ID_BITS-1:0] fetch_id,
  output logic fetch_response_valid,
  output logic [ID_BITS-1:0] fetch_response_id,
  output logic [31:0] fetch_response_frame_index,

  input  logic update_valid,
  output logic update_ready,
  input  logic [ID_BITS-1:0] update_id,
  input  logic [15:0] update_count,
  input  logic update_error,
  input  logic update_early_end,

  input  logic reply_valid,
  output logic reply_ready,
  input  logic [ID_BITS-1:0] reply_id,
  output logic reply_response_valid,
  output track_entry_t reply_response_entry
);

  localparam int UPDATE_DEPTH = 4;

  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic [15:0] count;
    logic error;
    logic early_end;
  } update_t;

  // status updates, read-modified-written one at a time
  update_t [UPDATE_DEPTH-1:0] update_queue;
  logic [2:0] update_used;
  logic update_pop;
  logic modify_write;
  update_t modify;
  logic [1:0] modify_bank;

  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0][7:0] bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;
  logic [3:0] taken;

  logic modify_read;
  logic reply_grant;
  logic post_grant;
  logic fetch_grant;
  logic [1:0] update_bank;
  logic [1:0] reply_bank;
  logic [1:0] post_bank;
  logic [1:0] fetch_bank;
  track_entry_t modified;
  track_entry_t posted;

  logic fetch_reading;
  logic [1:0] fetch_read_bank;
  logic [ID_BITS-1:0] fetch_read_id;
  logic reply_reading;
  logic [1:0] reply_read_bank;

  assign update_ready = (update_used < 3'(UPDATE_DEPTH));
  assign update_pop = modify_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_used <= '0;
    end else begin
      update_used <= update_used + 3'(update_valid && update_ready) - 3'(update_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < UPDATE_DEPTH; i++) begin
      if (update_valid && update_ready && (3'(i) == update_used - 3'(update_pop))) begin
        update_queue[i].id <= update_id;
        update_queue[i].count <= update_count;
        update_queue[i].error <= update_error;
        update_queue[i].early_end <= update_early_end;
      end else if (update_pop && (i < UPDATE_DEPTH - 1)) begin
        update_queue[i] <= update_queue[i + 1];
      end
    end
  end

  // bank grants: the update's write, its read, replies, posts, fetches
  assign update_bank = update_queue[0].id[1:0];
  assign reply_bank = reply_id[1:0];
  assign post_bank = post_id[1:0];
  assign fetch_bank = fetch_id[1:0];

  // replies wait for every pending update, so a reply never reads a stale status
  assign modify_read = !modify_write && (update_used != 3'd0);
  assign reply_grant = reply_valid && !modify_write && (update_used == 3'd0);

  always_comb begin
    taken = '0;
    if (modify_write) begin
      taken[modify_bank] = 1'b1;
    end
    if (modify_read) begin
      taken[update_bank] = 1'b1;
    end
    if (reply_grant) begin
      taken[reply_bank] = 1'b1;
    end
    post_grant = post_valid && !taken[post_bank];
    if (post_grant) begin
      taken[post_bank] = 1'b1;
    end
    fetch_grant = fetch_valid && !taken[fetch_bank];
  end

  assign reply_ready = reply_grant;
  assign post_ready = post_grant;
  assign fetch_ready = fetch_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      modify_write <= 1'b0;
    end else begin
      modify_write <= modify_read;
    end
  end

  always_ff @(posedge clk) begin
    if (modify_read) begin
      modify <= update_queue[0];
      modify_bank <= update_bank;
    end
  end

  always_comb begin
    modified = bank_read_data[modify_bank];
    modified.count = modify.count;
    modified.error = modify.error;
    modified.early_end = modify.early_end;
    modified.unused = '0;
    posted = '0;
    posted.frame_index = post_frame_index;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = 1'b0;
      bank_address[b] = fetch_id[9:2];
      bank_write_data[b] = posted;
      if (modify_write && (modify_bank == 2'(b))) begin
        bank_write[b] = 1'b1;
        bank_address[b] = modify.id[9:2];
        bank_write_data[b] = modified;
      end else if (modify_read && (update_bank == 2'(b))) begin
        bank_address[b] = update_queue[0].id[9:2];
      end else if (reply_grant && (reply_bank == 2'(b))) begin
        bank_address[b] = reply_id[9:2];
      end else if (post_grant && (post_bank == 2'(b))) begin
        bank_write[b] = 1'b1;
        bank_address[b] = post_id[9:2];
      end
      bank_enable[b] = taken[b] || (fetch_grant && (fetch_bank == 2'(b)));
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank
    mqe_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_enable[k]),
      .write      (bank_write[k]),
      .address    (bank_address[k]),
      .write_data (bank_write_data[k]),
      .read_data  (bank_read_data[k])
    );
  end

  // registered responses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_reading <= 1'b0;
      reply_reading <= 1'b0;
      fetch_response_valid <= 1'b0;
      reply_response_valid <= 1'b0;
    end else begin
      fetch_reading <= fetch_grant;
      reply_reading <= reply_grant;
      fetch_response_valid <= fetch_reading;
      reply_response_valid <= reply_reading;
    end
  end

  always_ff @(posedge clk) begin
    fetch_read_bank <= fetch_bank;
    fetch_read_id <= fetch_id;
    reply_read_bank <= reply_bank;
    if (fetch_reading) begin
      fetch_response_id <= fetch_read_id;
      fetch_response_frame_index <= bank_read_data[fetch_read_bank][31:0];
    end
    if (reply_reading) begin
      reply_response_entry <= bank_read_data[reply_read_bank];
    end
  end

endmodule
