// APB slave and request side of the core handshake
module apb_slave (
  input  logic pclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic apb_psel,
  input  logic apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic apb_penable,
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic request,
  output logic command_write,
  output logic [9:0] command_address,
  output logic [31:0] command_wdata,
  input  logic core_rst_n,
  input  logic core_ack,
  input  logic core_busy,
  input  logic [31:0] response_data,
  input  logic response_error
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    ISSUE,
    WAIT_ACK,
    RESPOND
  } state_t;

  // Register map, word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDRESS_ERR_CORRECTED = 10'h004;
  localparam logic [9:0] ADDRESS_ERR_UNCORRECTABLE = 10'h005;
  localparam logic [9:0] ADDRESS_ERR_LRU = 10'h006;
  localparam logic [9:0] ADDRESS_ERR_LAST = 10'h007;
  localparam logic [9:0] ADDRESS_DROP_ACK = 10'h008;
  localparam logic [9:0] ADDRESS_DROP_CREDIT = 10'h009;
  localparam logic [9:0] ADDRESS_DROP_REQUEST = 10'h00A;
  localparam logic [9:0] ADDRESS_INJ_MASK_LO = 10'h00C;
  localparam logic [9:0] ADDRESS_INJ_MASK_HI = 10'h00D;
  localparam logic [9:0] ADDRESS_INJ_CTRL = 10'h00E;
  localparam logic [9:0] ADDRESS_MAINT = 10'h010;
  localparam logic [9:0] ADDRESS_SENSOR_INTERVAL = 10'h014;
  localparam logic [9:0] ADDRESS_SENSOR_LAST = 10'h015;
  localparam logic [9:0] ADDRESS_OCCUPANCY = 10'h018;

  state_t state;
  logic core_ready;
  logic ack_seen;
  logic busy_seen;
  logic mapped;
  logic fail;
  logic succeed;
  logic command_clk;
  logic read_data_clk;

  // Synchronize the core reset and handshake
  sync_2ff u_core_reset_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_rst_n),
    .q(core_ready)
  );

  sync_2ff u_ack_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_ack),
    .q(ack_seen)
  );

  sync_2ff u_busy_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_busy),
    .q(busy_seen)
  );

  // Decode the register map
  always_comb begin
    case (command_address)
      ADDRESS_ID,
      ADDRESS_STATUS,
      ADDRESS_IRQ_STATUS,
      ADDRESS_IRQ_ENABLE,
      ADDRESS_ERR_CORRECTED,
      ADDRESS_ERR_UNCORRECTABLE,
      ADDRESS_ERR_LRU,
      ADDRESS_ERR_LAST,
      ADDRESS_DROP_ACK,
      ADDRESS_DROP_CREDIT,
      ADDRESS_DROP_REQUEST,
      ADDRESS_INJ_MASK_LO,
      ADDRESS_INJ_MASK_HI,
      ADDRESS_INJ_CTRL,
      ADDRESS_MAINT,
      ADDRESS_SENSOR_INTERVAL,
      ADDRESS_SENSOR_LAST,
      ADDRESS_OCCUPANCY: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  // Choose the outcome of the access
  assign fail = (state == ISSUE && (!mapped || !core_ready)) || (state == WAIT_ACK && !core_ready);
  assign succeed = state == WAIT_ACK && core_ready && ack_seen;

  // Sequence each access
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= fail || succeed;
      apb_pslverr <= fail || (succeed && response_error);
      case (state)
        IDLE: begin
          if (apb_psel) begin
            state <= CAPTURE;
          end
        end
        // Spend a cycle here so that, after reset, ISSUE never acts on the synchronizers' reset values
        CAPTURE: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (fail) begin
            state <= RESPOND;
          end else if (!ack_seen && !busy_seen) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (fail || succeed) begin
            request <= 1'b0;
            state <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the command one cycle into the access
  // Take the gate enable from the state alone. The gate latches its enable before the edge, so an enable straight from apb_psel would split the gated and plain flops in a simulation that drives apb_psel on the edge.
  clock_gate u_command_gate (
    .clk(pclk),
    .enable(state == CAPTURE),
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
      command_write <= apb_pwrite;
      command_address <= apb_paddr[11:2];
      command_wdata <= apb_pwdata;
    end
  end

  // Load the read data with the response
  clock_gate u_read_data_gate (
    .clk(pclk),
    .enable(fail || succeed),
    .reset_active(!rst_n),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n || fail || command_write || response_error) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= response_data;
    end
  end

endmodule
