package mqe_pkg;

  localparam int ID_BITS = 10;
  localparam int POOL_SLOTS = 256;
  localparam int WALKS = 4;
  localparam int HALVES = 2 * WALKS;

  // lane queues hold the whole pool between them, in a power of two per lane
  function automatic int lane_queue_depth(int lanes);
    return 2 ** $clog2((POOL_SLOTS + lanes - 1) / lanes);
  endfunction
  localparam int INDEX_BITS = 16;

  // scan chains through each hardened chain walker
  localparam int CHAIN_SCAN_CHAINS = 3;

  // tag of a host read
  localparam logic [1:0] TAG_FRAME = 2'b00;

  // descriptor as it leaves a walker
  typedef struct packed {
    logic [127:0] element;
    logic [ID_BITS-1:0] id;
    logic [INDEX_BITS-1:0] index;
    logic [7:0] function_code;
    logic last;
    logic empty;
    logic aborted;
    logic early_end;
  } descriptor_t;

  // internal header word that landing writes over word 0 of a pool slot
  typedef struct packed {
    logic [127:43] unused;
    logic chained;
    logic [ID_BITS-1:0] id;
    logic [14:0] reserved;
    logic no_data;
    logic [7:0] function_code;
    logic [7:0] chain_offset;
  } pool_header_t;

  // tracking entry
  typedef struct packed {
    logic [13:0] unused;
    logic early_end;
    logic error;
    logic [15:0] count;
    logic [31:0] frame_index;
  } track_entry_t;

  // host read request
  typedef struct packed {
    logic [35:0] zero;
    logic [11:0] tag;
    logic [15:0] bytes;
    logic [63:0] address;
  } read_request_t;

endpackage
