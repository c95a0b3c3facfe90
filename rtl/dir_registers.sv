// Core-domain register file
module dir_registers (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic command_valid,
  input  logic command_write,
  input  logic [9:0] command_address,
  input  logic [31:0] command_wdata,
  output logic command_done,
  output logic [31:0] read_data,
  output logic irq_line,
  input  logic ev_corrected,
  input  logic ev_uncorrectable,
  input  logic [1:0] ev_bank,
  input  logic [7:0] ev_set,
  input  logic [2:0] ev_way,
  input  logic ev_lru_error,
  input  logic ev_drop_ack,
  input  logic ev_drop_credit,
  input  logic ev_drop_request,
  input  logic [3:0] bank_ready,
  input  logic [7:0] occ_table,
  input  logic [7:0] occ_request,
  input  logic [7:0] occ_egress,
  output logic [63:0] inj_mask,
  output logic [1:0] inj_bank,
  output logic inj_arm,
  input  logic inj_taken,
  output logic maint_valid,
  output logic [1:0] maint_bank,
  output logic [7:0] maint_set,
  output logic [2:0] maint_way,
  input  logic maint_accept,
  output logic [15:0] sensor_interval,
  output logic sensor_interval_write,
  input  logic sensor_sample_valid,
  input  logic [9:0] sensor_temp,
  input  logic [7:0] sensor_droop
);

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

  localparam logic [31:0] ID_VALUE = 32'h4644_0001;
  localparam int COUNTERS = 6;

  logic writing;
  logic maint_write;
  logic irq_status;
  logic irq_enable;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [15:0] counter [COUNTERS];
  logic [12:0] err_last;
  logic err_last_valid;
  logic [31:0] inj_mask_lo;
  logic [31:0] inj_mask_hi;
  logic [9:0] sensor_last_temp;
  logic [7:0] sensor_last_droop;
  logic sensor_last_arrived;
  logic mask_lo_clk;
  logic mask_hi_clk;

  // Decode the write strobes
  assign writing = command_valid && command_write;
  assign maint_write = writing && command_address == ADDRESS_MAINT;

  // Complete each access, a maintenance write once steering has taken it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_done <= 1'b0;
      maint_valid <= 1'b0;
    end else begin
      command_done <= (command_valid && !maint_write) || (maint_valid && maint_accept);
      if (maint_write) begin
        maint_valid <= 1'b1;
      end else if (maint_accept) begin
        maint_valid <= 1'b0;
      end
    end
  end

  // Hold the maintenance operation in the command register while it is pending
  assign maint_way = command_wdata[2:0];
  assign maint_set = command_wdata[10:3];
  assign maint_bank = command_wdata[12:11];

  // Interrupt status and enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 1'b0;
      irq_enable <= 1'b1;
      irq_line <= 1'b0;
    end else begin
      if (ev_uncorrectable) begin
        irq_status <= 1'b1;
      end else if (writing && command_address == ADDRESS_IRQ_STATUS && command_wdata[0]) begin
        irq_status <= 1'b0;
      end
      if (writing && command_address == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= command_wdata[0];
      end
      irq_line <= irq_status && irq_enable;
    end
  end

  // Error and drop counters, saturating
  // Count an event that meets a clearing write, so that none is lost.
  assign counter_event = {ev_drop_request, ev_drop_credit, ev_drop_ack, ev_lru_error, ev_uncorrectable, ev_corrected};
  assign counter_clear = {(writing && command_address == ADDRESS_DROP_REQUEST),
                          (writing && command_address == ADDRESS_DROP_CREDIT),
                          (writing && command_address == ADDRESS_DROP_ACK),
                          (writing && command_address == ADDRESS_ERR_LRU),
                          (writing && command_address == ADDRESS_ERR_UNCORRECTABLE),
                          (writing && command_address == ADDRESS_ERR_CORRECTED)};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= {15'd0, counter_event[i]};
      end else if (counter_event[i] && counter[i] != 16'hFFFF) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  // Record the last uncorrectable entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_last <= '0;
      err_last_valid <= 1'b0;
    end else if (ev_uncorrectable) begin
      err_last <= {ev_bank, ev_set, ev_way};
      err_last_valid <= 1'b1;
    end
  end

  // Injection mask halves
  clock_gate u_mask_lo_gate (
    .clk(clk),
    .enable(writing && command_address == ADDRESS_INJ_MASK_LO),
    .reset_active(!rst_n),
    .test_enable(scan_en),
    .gated_clk(mask_lo_clk)
  );

  always_ff @(posedge mask_lo_clk) begin
    if (!rst_n) begin
      inj_mask_lo <= '0;
    end else begin
      inj_mask_lo <= command_wdata;
    end
  end

  clock_gate u_mask_hi_gate (
    .clk(clk),
    .enable(writing && command_address == ADDRESS_INJ_MASK_HI),
    .reset_active(!rst_n),
    .test_enable(scan_en),
    .gated_clk(mask_hi_clk)
  );

  always_ff @(posedge mask_hi_clk) begin
    if (!rst_n) begin
      inj_mask_hi <= '0;
    end else begin
      inj_mask_hi <= command_wdata;
    end
  end

  assign inj_mask = {inj_mask_hi, inj_mask_lo};

  // Injection control, arm cleared by the injecting write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_bank <= '0;
      inj_arm <= 1'b0;
    end else if (writing && command_address == ADDRESS_INJ_CTRL) begin
      inj_bank <= command_wdata[1:0];
      inj_arm <= command_wdata[8];
    end else if (inj_taken) begin
      inj_arm <= 1'b0;
    end
  end

  // Sensor interval and last sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_interval <= '0;
      sensor_interval_write <= 1'b0;
    end else begin
      sensor_interval_write <= writing && command_address == ADDRESS_SENSOR_INTERVAL;
      if (writing && command_address == ADDRESS_SENSOR_INTERVAL) begin
        sensor_interval <= command_wdata[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_last_temp <= '0;
      sensor_last_droop <= '0;
      sensor_last_arrived <= 1'b0;
    end else if (sensor_sample_valid) begin
      sensor_last_temp <= sensor_temp;
      sensor_last_droop <= sensor_droop;
      sensor_last_arrived <= 1'b1;
    end
  end

  // Select the read data
  always_comb begin
    case (command_address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_STATUS: read_data = {24'd0, bank_ready, 3'd0, &bank_ready};
      ADDRESS_IRQ_STATUS: read_data = {31'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_data = {31'd0, irq_enable};
      ADDRESS_ERR_CORRECTED: read_data = {16'd0, counter[0]};
      ADDRESS_ERR_UNCORRECTABLE: read_data = {16'd0, counter[1]};
      ADDRESS_ERR_LRU: read_data = {16'd0, counter[2]};
      ADDRESS_ERR_LAST: read_data = {err_last_valid, 18'd0, err_last};
      ADDRESS_DROP_ACK: read_data = {16'd0, counter[3]};
      ADDRESS_DROP_CREDIT: read_data = {16'd0, counter[4]};
      ADDRESS_DROP_REQUEST: read_data = {16'd0, counter[5]};
      ADDRESS_INJ_MASK_LO: read_data = inj_mask_lo;
      ADDRESS_INJ_MASK_HI: read_data = inj_mask_hi;
      ADDRESS_INJ_CTRL: read_data = {23'd0, inj_arm, 6'd0, inj_bank};
      ADDRESS_SENSOR_INTERVAL: read_data = {16'd0, sensor_interval};
      ADDRESS_SENSOR_LAST: read_data = {sensor_last_arrived, 13'd0, sensor_last_droop, sensor_last_temp};
      ADDRESS_OCCUPANCY: read_data = {8'd0, occ_egress, occ_request, occ_table};
      default: read_data = '0;
    endcase
  end

endmodule
