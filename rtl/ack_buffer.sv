// Acknowledgment buffer and credits
module ack_buffer
  import fisher_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        banks_ready,

  input  logic        ack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // The responding core and the reserved bits are not checked
  input  logic [15:0] ack_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack_credit,

  output logic        out_valid,
  output logic [TXN_BITS-1:0] out_txn
);

  logic        input_valid;
  logic [4:0]  input_txn;

  logic [4:0]  entry_txn [ACK_BUFFER_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;

  logic        credits_started;
  logic [3:0]  credits_owed;

  // Register the south port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_txn <= ack_data[4:0];
  end

  // Store each acknowledgment in its own gated entry
  for (genvar e = 0; e < ACK_BUFFER_DEPTH; e++) begin : g_entry
    logic       entry_clk;
    logic       entry_write;
    logic [4:0] stored_txn;

    assign entry_write = input_valid && (write_pointer == 3'(e));

    clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (entry_write),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_txn <= input_txn;
    end

    assign entry_txn[e] = stored_txn;
  end

  // Hand one acknowledgment per cycle to the table
  assign out_valid = (count != 4'd0);
  assign out_txn = entry_txn[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (out_valid) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(input_valid) - 4'(out_valid);
    end
  end

  // Return the depth once the banks are ready, then one credit per acknowledgment taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_started <= 1'b0;
      credits_owed <= 4'd0;
      ack_credit <= 1'b0;
    end else begin
      if (banks_ready && !credits_started) begin
        credits_started <= 1'b1;
      end
      credits_owed <= credits_owed
                      + ((banks_ready && !credits_started) ? 4'(ACK_BUFFER_DEPTH) : 4'd0)
                      + 4'(out_valid)
                      - 4'(credits_owed != 4'd0);
      ack_credit <= (credits_owed != 4'd0);
    end
  end

`ifndef SYNTHESIS
  // Start checking after the first reset, because flops start from any state
  logic checked;

  initial begin
    checked = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checked <= 1'b1;
    end
  end

  // Check that the sender keeps to its credits
  always @(posedge clk) begin
    if (checked && rst_n === 1'b1 && input_valid === 1'b1 && count == 4'(ACK_BUFFER_DEPTH)) begin
      $error("ack_buffer: acknowledgment beyond the credits");
    end
  end
`endif

endmodule
