// Request ingress and credits
module req_ingress
  import fisher_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        banks_ready,

  input  logic        req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 63:50 are reserved and ignored
  input  logic [63:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        req_credit,

  output logic        out_valid,
  output logic [1:0]  out_opcode,
  output logic [5:0]  out_requester,
  output logic [LINE_BITS-1:0] out_line,
  input  logic        out_ready,

  output logic        ev_drop_request,
  output logic [7:0]  occupancy
);

  logic        input_valid;
  logic [49:0] input_request;
  logic        input_usable;

  logic        queue_head_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  // The queue word has 14 spare bits
  logic [63:0] queue_head_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        queue_pop;
  logic        queue_push;
  logic        queue_empty;
  logic        queue_empty_copy;

  logic        ram_read_enable;
  logic [6:0]  ram_read_address;
  logic [63:0] ram_read_data;
  logic        ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;

  logic        credits_started;
  logic [7:0]  credits_owed;
  logic        request_left;

  // Register the south port (acceptance edge)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_request <= req_data[49:0];
  end

  // Drop the reserved opcode
  assign input_usable = input_valid && (input_request[1:0] != OP_RESERVED);
  assign ev_drop_request = input_valid && (input_request[1:0] == OP_RESERVED);

  // Offer the queue head, or the new request when the queue is empty
  // The valid and bank bits select on their own copy of the empty flag,
  // because the copy that selects the other bits drives about fifty loads.
  assign out_valid = queue_empty_copy ? input_usable : queue_head_valid;
  assign out_opcode = queue_empty ? input_request[1:0] : queue_head_data[1:0];
  assign out_requester = queue_empty ? input_request[7:2] : queue_head_data[7:2];
  assign out_line[LINE_BITS-1:BANK_LSB+2] = queue_empty ? input_request[49:BANK_LSB+10] : queue_head_data[49:BANK_LSB+10];
  assign out_line[BANK_LSB +: 2] = queue_empty_copy ? input_request[BANK_LSB+8 +: 2] : queue_head_data[BANK_LSB+8 +: 2];
  assign out_line[BANK_LSB-1:0] = queue_empty ? input_request[BANK_LSB+7:8] : queue_head_data[BANK_LSB+7:8];

  assign queue_pop = !queue_empty && queue_head_valid && out_ready;
  assign queue_push = input_usable && !(queue_empty && out_ready);
  assign request_left = out_valid && out_ready;

  queue_control #(
    .WIDTH        (64),
    .ADDRESS_BITS (7)
  ) u_request_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .push_valid        (queue_push),
    .push_data         ({14'd0, input_request}),
    .head_valid        (queue_head_valid),
    .head_data         (queue_head_data),
    .pop               (queue_pop),
    .empty             (queue_empty),
    .empty_copy        (queue_empty_copy),
    .occupancy         (occupancy),
    .ram_read_enable   (ram_read_enable),
    .ram_read_address  (ram_read_address),
    .ram_read_data     (ram_read_data),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data)
  );

  queue_ram u_request_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data)
  );

  // Return the queue depth once the banks are ready, then one credit per request gone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_started <= 1'b0;
      credits_owed <= 8'd0;
      req_credit <= 1'b0;
    end else begin
      if (banks_ready && !credits_started) begin
        credits_started <= 1'b1;
      end
      credits_owed <= credits_owed
                      + ((banks_ready && !credits_started) ? 8'(REQUEST_QUEUE_DEPTH) : 8'd0)
                      + 8'(request_left) + 8'(ev_drop_request)
                      - 8'(credits_owed != 8'd0);
      req_credit <= (credits_owed != 8'd0);
    end
  end

endmodule
