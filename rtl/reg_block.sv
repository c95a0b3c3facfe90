// APB register block
module reg_block (
  input  logic clk,
  input  logic core_rst_n,
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic err_irq,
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
  input  logic [7:0] sensor_droop,
  input  logic scan_en
);

  logic request;
  logic apb_write;
  logic [9:0] apb_address;
  logic [31:0] apb_wdata;
  logic core_ack;
  logic core_busy;
  logic [31:0] response_data;
  logic response_error;
  logic command_valid;
  logic command_write;
  logic [9:0] command_address;
  logic [31:0] command_wdata;
  logic command_done;
  logic [31:0] read_data;
  logic irq_line;

  // APB side
  apb_slave u_apb_slave (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .command_write(apb_write),
    .command_address(apb_address),
    .command_wdata(apb_wdata),
    .core_rst_n(core_rst_n),
    .core_ack(core_ack),
    .core_busy(core_busy),
    .response_data(response_data),
    .response_error(response_error)
  );

  // Core side of the handshake
  apb_core_port u_core_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(request),
    .apb_write(apb_write),
    .apb_address(apb_address),
    .apb_wdata(apb_wdata),
    .ack(core_ack),
    .busy(core_busy),
    .response_data(response_data),
    .response_error(response_error),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_address(command_address),
    .command_wdata(command_wdata),
    .command_done(command_done),
    .read_data(read_data)
  );

  // Registers
  dir_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_address(command_address),
    .command_wdata(command_wdata),
    .command_done(command_done),
    .read_data(read_data),
    .irq_line(irq_line),
    .ev_corrected(ev_corrected),
    .ev_uncorrectable(ev_uncorrectable),
    .ev_bank(ev_bank),
    .ev_set(ev_set),
    .ev_way(ev_way),
    .ev_lru_error(ev_lru_error),
    .ev_drop_ack(ev_drop_ack),
    .ev_drop_credit(ev_drop_credit),
    .ev_drop_request(ev_drop_request),
    .bank_ready(bank_ready),
    .occ_table(occ_table),
    .occ_request(occ_request),
    .occ_egress(occ_egress),
    .inj_mask(inj_mask),
    .inj_bank(inj_bank),
    .inj_arm(inj_arm),
    .inj_taken(inj_taken),
    .maint_valid(maint_valid),
    .maint_bank(maint_bank),
    .maint_set(maint_set),
    .maint_way(maint_way),
    .maint_accept(maint_accept),
    .sensor_interval(sensor_interval),
    .sensor_interval_write(sensor_interval_write),
    .sensor_sample_valid(sensor_sample_valid),
    .sensor_temp(sensor_temp),
    .sensor_droop(sensor_droop)
  );

  // Interrupt to pclk
  sync_2ff u_irq_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(irq_line),
    .q(err_irq)
  );

endmodule
