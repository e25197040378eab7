module mqe_pool #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic reset_n,

  input  logic write_valid,
  input  logic [1:0] write_pair,
  input  logic [7:0] write_slot,
  input  logic [255:0] write_data,

  input  logic [LANES-1:0][7:0] request,
  input  logic [LANES-1:0][7:0] address,
  output logic [LANES-1:0] granted,
  output logic [LANES-1:0] read_valid,
  output logic [LANES-1:0][127:0] read_data
);

  logic [7:0] landing_bank;
  logic [7:0][LANES-1:0] bank_request;
  logic [7:0][LANES-1:0] bank_grant;
  logic [7:0][LANES-1:0] bank_mask;
  logic [7:0][7:0] bank_address;
  logic [7:0][7:0] lane_address;
  logic [7:0] bank_enable;
  logic [7:0][127:0] bank_write_data;
  logic [7:0][127:0] bank_read_data;
  logic [LANES-1:0][2:0] lane_bank;
  logic [LANES-1:0][2:0] lane_bank_q;

  // landing owns the two banks of its beat
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      landing_bank[b] = write_valid && (write_pair == 2'(b / 2));
    end
  end

  // round-robin grant per bank, lanes in order after the last winner
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic found_masked;
      logic found_any;
      bank_grant[b] = '0;
      found_masked = 1'b0;
      found_any = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        bank_request[b][l] = request[l][b] && !landing_bank[b];
      end
      for (int l = 0; l < LANES; l++) begin
        if (bank_request[b][l] && bank_mask[b][l] && !found_masked) begin
          bank_grant[b][l] = 1'b1;
          found_masked = 1'b1;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (bank_request[b][l] && !found_masked && !found_any) begin
          bank_grant[b][l] = 1'b1;
          found_any = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!reset_n) begin
        bank_mask[b] <= '0;
      end else if (bank_grant[b] != '0) begin
        for (int l = 0; l < LANES; l++) begin
          bank_mask[b][l] <= 1'b0;
          for (int k = 0; k < l; k++) begin
            if (bank_grant[b][k]) begin
              bank_mask[b][l] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // lane address mux, with landing on its own branch
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      lane_address[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        lane_address[b] = lane_address[b] | (address[l] & {8{bank_grant[b][l]}});
      end
      bank_address[b] = landing_bank[b] ? write_slot : lane_address[b];
      bank_enable[b] = landing_bank[b] || (bank_grant[b] != '0);
      bank_write_data[b] = b[0] ? write_data[255:128] : write_data[127:0];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    mqe_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (bank_enable[k]),
      .write      (landing_bank[k]),
      .address    (bank_address[k]),
      .write_data (bank_write_data[k]),
      .read_data  (bank_read_data[k])
    );
  end

  // registered grant steers each lane's read data
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      granted[l] = 1'b0;
      lane_bank[l] = '0;
      for (int b = 0; b < 8; b++) begin
        if (bank_grant[b][l]) begin
          granted[l] = 1'b1;
          lane_bank[l] = 3'(b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    lane_bank_q <= lane_bank;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_data[l] = bank_read_data[lane_bank_q[l]];
    end
  end

endmodule
