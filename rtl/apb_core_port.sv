// Core side of the APB handshake
module apb_core_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic request,
  input  logic apb_write,
  input  logic [9:0] apb_address,
  input  logic [31:0] apb_wdata,
  output logic ack,
  output logic busy,
  output logic [31:0] response_data,
  output logic response_error,
  output logic command_valid,
  output logic command_write,
  output logic [9:0] command_address,
  output logic [31:0] command_wdata,
  input  logic command_done,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic request_seen;
  logic [1:0] warmup;
  logic armed;
  logic take;
  logic reject;
  logic command_clk;
  logic response_clk;

  // Synchronize the request
  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  // Arm only on a request seen low after the synchronizer has refilled, so no access is replayed after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warmup <= '0;
      armed <= 1'b0;
    end else begin
      warmup <= {warmup[0], 1'b1};
      if (warmup[1] && !request_seen) begin
        armed <= 1'b1;
      end
    end
  end

  // Take a request, or refuse one that was raised before this domain's reset ended
  // A core reset shorter than the specified width can pass unseen by the APB side, which then keeps its request high. Refusing it with an error avoids both a hang and a replay.
  assign take = (state == IDLE) && armed && request_seen;
  assign reject = (state == IDLE) && !armed && warmup[1] && request_seen;

  // Run the four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      ack <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      command_valid <= take;
      case (state)
        IDLE: begin
          if (take) begin
            busy <= 1'b1;
            state <= EXECUTE;
          end else if (reject) begin
            busy <= 1'b1;
            ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        EXECUTE: begin
          if (command_done) begin
            ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_seen) begin
            ack <= 1'b0;
            busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the command when it is taken
  // The APB side holds it from the rise of request for at least one pclk period, also when presetn cuts the access, and it is taken within three clk periods.
  clock_gate u_command_gate (
    .clk(clk),
    .enable(take),
    .reset_active(!rst_n),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_address <= '0;
      command_wdata <= '0;
    end else begin
      command_write <= apb_write;
      command_address <= apb_address;
      command_wdata <= apb_wdata;
    end
  end

  // Hold the response without reset
  // A core reset drops ack while the APB side may be sampling this register for one more pclk period, so the register and its gate ignore the reset.
  clock_gate u_response_gate (
    .clk(clk),
    .enable(command_valid || reject),
    .reset_active(1'b0),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= reject ? '0 : read_data;
    response_error <= reject;
  end

endmodule
