// Register block smoke test
module reg_block_smoke_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import sensor_model_pkg::*;

  // Clock periods in ps, pclk with a phase unrelated to clk
  localparam int CLK_HALF = 625;
  localparam int PCLK_HALF = 5000;
  localparam int PCLK_PHASE = 3370;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int APB_DRIVE_DELAY = 1000;

  // Register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ERR_CORRECTED = 12'h010;
  localparam logic [11:0] ERR_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] ERR_LAST = 12'h01C;
  localparam logic [11:0] DROP_ACK = 12'h020;
  localparam logic [11:0] DROP_CREDIT = 12'h024;
  localparam logic [11:0] INJ_MASK_LO = 12'h030;
  localparam logic [11:0] INJ_MASK_HI = 12'h034;
  localparam logic [11:0] INJ_CTRL = 12'h038;
  localparam logic [11:0] MAINT = 12'h040;
  localparam logic [11:0] SENSOR_INTERVAL = 12'h050;
  localparam logic [11:0] SENSOR_LAST = 12'h054;
  localparam logic [11:0] OCCUPANCY = 12'h060;
  localparam logic [11:0] UNMAPPED = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4644_0001;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic err_irq;

  logic ev_corrected = 1'b0;
  logic ev_uncorrectable = 1'b0;
  logic [1:0] ev_bank = '0;
  logic [7:0] ev_set = '0;
  logic [2:0] ev_way = '0;
  logic ev_lru_error = 1'b0;
  logic ev_drop_ack = 1'b0;
  logic ev_drop_credit = 1'b0;
  logic ev_drop_request = 1'b0;
  logic [3:0] bank_ready = '0;
  logic [7:0] occ_table = '0;
  logic [7:0] occ_request = '0;
  logic [7:0] occ_egress = '0;
  logic [63:0] inj_mask;
  logic [1:0] inj_bank;
  logic inj_arm;
  logic inj_taken = 1'b0;
  logic maint_valid;
  logic [1:0] maint_bank;
  logic [7:0] maint_set;
  logic [2:0] maint_way;
  logic maint_accept;
  logic maint_open = 1'b1;
  logic [15:0] sensor_interval;
  logic sensor_interval_write;
  logic sensor_sample_valid;
  logic [9:0] sensor_temp;
  logic [7:0] sensor_droop;
  logic sensor_sample;
  logic [9:0] pin_temp;
  logic [7:0] pin_droop;
  logic pin_valid;

  int misses = 0;
  int last_wait_cycles = 0;
  int unsigned clk_cycle = 0;
  int unsigned sample_cycles[$];
  int unsigned interval_write_cycle = 0;
  bit clear_met_event = 1'b0;
  int clear_collisions = 0;
  logic [12:0] maint_taken[$];

  // Clocks
  always #(CLK_HALF) clk = !clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = !pclk;
  end

  // Reset synchronizers as in the top
  reset_sync u_reset_core (
    .clk(clk),
    .rst_async_n(rst_n),
    .rst_sync_n(core_rst_n)
  );

  reset_sync u_reset_apb (
    .clk(pclk),
    .rst_async_n(presetn),
    .rst_sync_n(apb_rst_n)
  );

  reg_block u_regs (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .err_irq(err_irq),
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
    .sensor_droop(sensor_droop),
    .scan_en(1'b0)
  );

  sensor_if u_sensor_if (
    .clk(clk),
    .rst_n(core_rst_n),
    .interval(sensor_interval),
    .interval_write(sensor_interval_write),
    .sample(sensor_sample),
    .temp(pin_temp),
    .droop(pin_droop),
    .valid(pin_valid),
    .sample_valid(sensor_sample_valid),
    .sample_temp(sensor_temp),
    .sample_droop(sensor_droop)
  );

  thermal_droop_sensor u_sensor (
    .clk(clk),
    .sample(sensor_sample),
    .temp(pin_temp),
    .droop(pin_droop),
    .valid(pin_valid)
  );

  // Pass-through, driven on the falling edge
  logic [15:0] pass_in = '0;
  logic [15:0] pass_out;
  logic [15:0] pass_next;
  logic [15:0] pass_sent[$];
  int pass_checked = 0;

  passthrough #(
    .WIDTH(16)
  ) u_pass (
    .clk(clk),
    .data_in(pass_in),
    .data_out(pass_out)
  );

  always @(negedge clk) begin
    if (pass_sent.size() == 2) begin
      if (pass_out !== pass_sent[0]) begin
        miss($sformatf("pass-through gave 0x%04h, expected 0x%04h", pass_out, pass_sent[0]));
      end
      pass_checked++;
      void'(pass_sent.pop_front());
    end
    pass_next = 16'($urandom());
    pass_in <= pass_next;
    pass_sent.push_back(pass_next);
  end

  // Synchronizer latency, driven on the falling edge
  logic probe_in = 1'b0;
  logic probe_reset_out;
  logic probe_sync_out;

  reset_sync u_reset_probe (
    .clk(clk),
    .rst_async_n(probe_in),
    .rst_sync_n(probe_reset_out)
  );

  sync_2ff u_sync_probe (
    .clk(clk),
    .rst_n(1'b1),
    .d(probe_in),
    .q(probe_sync_out)
  );

  task automatic check_probe(input logic level);
    @(negedge clk);
    probe_in = level;
    @(negedge clk);
    if (probe_reset_out !== !level || probe_sync_out !== !level) begin
      miss($sformatf("synchronizers passed %b in less than two cycles", level));
    end
    @(negedge clk);
    if (probe_reset_out !== level || probe_sync_out !== level) begin
      miss($sformatf("synchronizers did not pass %b in two cycles", level));
    end
  endtask

  // Steering stand-in: take a maintenance operation whenever it is open
  assign maint_accept = maint_valid && maint_open;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (maint_valid === 1'b1 && maint_accept === 1'b1) begin
      maint_taken.push_back({maint_bank, maint_set, maint_way});
    end
    if (sensor_sample === 1'b1) begin
      sample_cycles.push_back(clk_cycle);
    end
    if (sensor_interval_write === 1'b1) begin
      interval_write_cycle <= clk_cycle;
    end
  end

  // Check that an event meeting a clearing write is counted, looking inside the register file
  always @(posedge clk) begin
    if (clear_met_event && u_regs.u_registers.counter[3] !== 16'd1) begin
      miss($sformatf("DROP_ACK is %0d after a clear that met an event", u_regs.u_registers.counter[3]));
    end
    clear_met_event <= u_regs.u_registers.counter_clear[3] === 1'b1 && ev_drop_ack === 1'b1;
    if (u_regs.u_registers.counter_clear[3] === 1'b1 && ev_drop_ack === 1'b1) begin
      clear_collisions++;
    end
  end

  // Report a miss and go on
  task automatic miss(input string text);
    misses++;
    $display("MISS at %0t ps: %s", $time, text);
  endtask

  // Run one APB access, ending early if presetn is asserted
  // Drive the bus a while after the edge, as the APB input delay allows, so that every simulator sees the same cycle.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic aborted);
    int waited;
    waited = 0;
    aborted = 1'b0;
    rdata = '0;
    error = 1'b0;
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        miss($sformatf("access to 0x%03h hangs", address));
        aborted = 1'b1;
        break;
      end
    end
    last_wait_cycles = waited;
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] wdata, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    logic aborted;
    apb_access(1'b1, address, wdata, rdata, error, aborted);
    if (aborted || error !== expect_error || rdata !== 32'd0) begin
      miss($sformatf("write 0x%03h: pslverr %b prdata 0x%08h, expected pslverr %b", address, error, rdata, expect_error));
    end
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    logic aborted;
    apb_access(1'b0, address, 32'd0, rdata, error, aborted);
    if (aborted || error !== expect_error || rdata !== expected) begin
      miss($sformatf("read 0x%03h: 0x%08h pslverr %b, expected 0x%08h pslverr %b",
                     address, rdata, error, expected, expect_error));
    end
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Pulse one clk-domain input for a cycle
  task automatic pulse_uncorrectable(input logic [1:0] bank, input logic [7:0] set, input logic [2:0] way);
    @(posedge clk);
    ev_uncorrectable <= 1'b1;
    ev_bank <= bank;
    ev_set <= set;
    ev_way <= way;
    @(posedge clk);
    ev_uncorrectable <= 1'b0;
  endtask

  task automatic release_resets;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    pclk_cycles(4);
  endtask

  // Program an interval and check the first sample and the spacing after it
  task automatic check_interval(input int interval, input int count);
    int unsigned cycles[$];
    sample_cycles.delete();
    write_register(SENSOR_INTERVAL, interval, 1'b0);
    clk_cycles(interval * (count + 1) + 8);
    foreach (sample_cycles[i]) begin
      if (sample_cycles[i] > interval_write_cycle) begin
        cycles.push_back(sample_cycles[i]);
      end
    end
    if (cycles.size() < count) begin
      miss($sformatf("interval %0d: %0d samples, expected at least %0d", interval, cycles.size(), count));
    end else if (cycles[0] - interval_write_cycle != interval + 1) begin
      miss($sformatf("interval %0d: first sample %0d cycles after the write", interval, cycles[0] - interval_write_cycle));
    end
    for (int i = 1; i < cycles.size(); i++) begin
      if (cycles[i] - cycles[i - 1] != interval) begin
        miss($sformatf("interval %0d: samples %0d cycles apart", interval, cycles[i] - cycles[i - 1]));
      end
    end
    $display("  interval %0d: %0d samples", interval, cycles.size());
  endtask

  initial begin
    logic [31:0] rdata;
    logic error;
    logic aborted;
    logic [31:0] cut_rdata;
    logic cut_error;
    logic cut_aborted;
    bit read_done;

    $display("synchronizers: two cycles each way");
    clk_cycles(4);
    check_probe(1'b1);
    check_probe(1'b0);
    check_probe(1'b1);

    // Start from both resets
    $display("reset: both domains");
    temp_code = 10'd613;
    droop_code = 8'd37;
    answer_delay = 3;
    pclk_cycles(6);
    release_resets();
    bank_ready <= 4'b1111;

    $display("read: ID, STATUS and reset values");
    check_read(ID, ID_VALUE, 1'b0);
    $display("  ID read: %0d wait cycles", last_wait_cycles);
    if (last_wait_cycles > 8) begin
      miss($sformatf("ID read took %0d wait cycles, more than 8", last_wait_cycles));
    end
    check_read(STATUS, 32'h0000_00F1, 1'b0);
    check_read(IRQ_ENABLE, 32'd1, 1'b0);
    check_read(SENSOR_INTERVAL, 32'd0, 1'b0);
    check_read(MAINT, 32'd0, 1'b0);
    check_read(SENSOR_LAST, 32'd0, 1'b0);

    $display("write: IRQ_ENABLE and SENSOR_INTERVAL");
    write_register(IRQ_ENABLE, 32'd0, 1'b0);
    check_read(IRQ_ENABLE, 32'd0, 1'b0);
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    check_read(IRQ_ENABLE, 32'd1, 1'b0);
    write_register(SENSOR_INTERVAL, 32'h0001_0123, 1'b0);
    check_read(SENSOR_INTERVAL, 32'h0000_0123, 1'b0);
    write_register(SENSOR_INTERVAL, 32'd0, 1'b0);

    $display("error: unmapped addresses and read-only writes");
    check_read(UNMAPPED, 32'd0, 1'b1);
    if (last_wait_cycles != 2) begin
      miss($sformatf("unmapped read took %0d wait cycles, expected 2", last_wait_cycles));
    end
    write_register(12'h100, 32'h1234_5678, 1'b1);
    check_read(12'hFFC, 32'd0, 1'b1);
    write_register(ID, 32'h0, 1'b0);
    check_read(ID, ID_VALUE, 1'b0);
    occ_table <= 8'd5;
    occ_request <= 8'd77;
    occ_egress <= 8'd128;
    check_read(OCCUPANCY, 32'h0080_4D05, 1'b0);

    $display("error: uncorrectable entry, interrupt and counters");
    if (err_irq !== 1'b0) begin
      miss("err_irq high after reset");
    end
    pulse_uncorrectable(2'd2, 8'h5A, 3'd5);
    pclk_cycles(4);
    if (err_irq !== 1'b1) begin
      miss("err_irq did not rise");
    end
    check_read(IRQ_STATUS, 32'd1, 1'b0);
    check_read(ERR_LAST, 32'h8000_0000 | (32'd2 << 11) | (32'h5A << 3) | 32'd5, 1'b0);
    check_read(ERR_UNCORRECTABLE, 32'd1, 1'b0);
    write_register(ERR_UNCORRECTABLE, 32'd0, 1'b0);
    check_read(ERR_UNCORRECTABLE, 32'd0, 1'b0);
    write_register(IRQ_STATUS, 32'hFFFF_FFFE, 1'b0);
    check_read(IRQ_STATUS, 32'd1, 1'b0);
    write_register(IRQ_ENABLE, 32'd0, 1'b0);
    pclk_cycles(4);
    if (err_irq !== 1'b0) begin
      miss("err_irq stayed high with IRQ_ENABLE clear");
    end
    write_register(IRQ_ENABLE, 32'd1, 1'b0);
    pclk_cycles(4);
    if (err_irq !== 1'b1) begin
      miss("err_irq did not return with IRQ_ENABLE set");
    end
    write_register(IRQ_STATUS, 32'd1, 1'b0);
    pclk_cycles(4);
    if (err_irq !== 1'b0) begin
      miss("err_irq did not fall after the W1C write");
    end
    @(posedge clk);
    ev_corrected <= 1'b1;
    ev_drop_ack <= 1'b1;
    clk_cycles(3);
    ev_corrected <= 1'b0;
    ev_drop_ack <= 1'b0;
    check_read(ERR_CORRECTED, 32'd3, 1'b0);
    check_read(DROP_ACK, 32'd3, 1'b0);
    @(negedge clk);
    ev_drop_ack = 1'b1;
    write_register(DROP_ACK, 32'd0, 1'b0);
    @(negedge clk);
    ev_drop_ack = 1'b0;
    if (clear_collisions != 1) begin
      miss($sformatf("clearing write met %0d events, expected 1", clear_collisions));
    end
    @(posedge clk);
    ev_drop_credit <= 1'b1;
    clk_cycles(65540);
    ev_drop_credit <= 1'b0;
    check_read(DROP_CREDIT, 32'h0000_FFFF, 1'b0);
    write_register(DROP_CREDIT, 32'd0, 1'b0);
    check_read(DROP_CREDIT, 32'd0, 1'b0);

    $display("write: injection registers");
    write_register(INJ_MASK_LO, 32'h0000_0003, 1'b0);
    write_register(INJ_MASK_HI, 32'h8000_0000, 1'b0);
    write_register(INJ_CTRL, 32'h0000_0102, 1'b0);
    if (inj_mask !== 64'h8000_0000_0000_0003 || inj_bank !== 2'd2 || inj_arm !== 1'b1) begin
      miss("injection outputs do not follow the registers");
    end
    @(posedge clk);
    inj_taken <= 1'b1;
    @(posedge clk);
    inj_taken <= 1'b0;
    check_read(INJ_CTRL, 32'h0000_0002, 1'b0);
    check_read(INJ_MASK_LO, 32'h0000_0003, 1'b0);

    $display("write: MAINT with steering taking it at once");
    maint_taken.delete();
    write_register(MAINT, {19'd0, 2'd1, 8'h33, 3'd4}, 1'b0);
    if (maint_taken.size() != 1 || maint_taken[0] !== {2'd1, 8'h33, 3'd4}) begin
      miss($sformatf("maintenance operations taken: %0d", maint_taken.size()));
    end

    $display("sensor: sample spacing and last codes");
    check_interval(13, 5);
    check_read(SENSOR_LAST, {1'b1, 13'd0, 8'd37, 10'd613}, 1'b0);
    temp_code = 10'd100;
    droop_code = 8'd200;
    check_interval(3, 10);
    check_read(SENSOR_LAST, {1'b1, 13'd0, 8'd200, 10'd100}, 1'b0);
    check_interval(1, 20);
    check_interval(40, 3);
    check_interval(7, 6);
    write_register(SENSOR_INTERVAL, 32'd0, 1'b0);
    clk_cycles(10);
    sample_cycles.delete();
    clk_cycles(300);
    if (sample_cycles.size() != 0) begin
      miss($sformatf("interval 0: %0d samples", sample_cycles.size()));
    end

    $display("core reset: access while the core is in reset");
    write_register(IRQ_ENABLE, 32'd0, 1'b0);
    @(posedge clk);
    rst_n <= 1'b0;
    pclk_cycles(4);
    check_read(ID, 32'd0, 1'b1);
    if (last_wait_cycles != 2) begin
      miss($sformatf("read during core reset took %0d wait cycles, expected 2", last_wait_cycles));
    end
    write_register(IRQ_ENABLE, 32'd0, 1'b1);
    @(posedge clk);
    rst_n <= 1'b1;

    $display("core reset: access in the first cycle after reset ends");
    apb_access(1'b0, ID, 32'd0, rdata, error, aborted);
    if (aborted || !(error === 1'b1 && rdata === 32'd0) && !(error === 1'b0 && rdata === ID_VALUE)) begin
      miss($sformatf("first read after rst_n: 0x%08h pslverr %b", rdata, error));
    end
    $display("  first read after rst_n: pslverr %b", error);
    check_read(ID, ID_VALUE, 1'b0);
    check_read(IRQ_ENABLE, 32'd1, 1'b0);
    check_read(INJ_MASK_LO, 32'd0, 1'b0);

    $display("core reset: reset during a pending MAINT write");
    maint_open <= 1'b0;
    maint_taken.delete();
    fork
      apb_access(1'b1, MAINT, {19'd0, 2'd2, 8'h44, 3'd1}, cut_rdata, cut_error, cut_aborted);
      begin
        wait (maint_valid === 1'b1);
        clk_cycles(20);
        rst_n <= 1'b0;
      end
    join
    if (cut_aborted || cut_error !== 1'b1) begin
      miss($sformatf("MAINT cut by rst_n: pslverr %b", cut_error));
    end
    pclk_cycles(4);
    @(posedge clk);
    rst_n <= 1'b1;
    maint_open <= 1'b1;
    clk_cycles(400);
    if (maint_taken.size() != 0) begin
      miss("MAINT replayed after rst_n");
    end
    check_read(SENSOR_INTERVAL, 32'd0, 1'b0);

    $display("core reset: reset in the middle of reads");
    write_register(INJ_MASK_HI, 32'h5555_AAAA, 1'b0);
    for (int offset = 0; offset < 48; offset++) begin
      fork
        apb_access(1'b0, INJ_MASK_HI, 32'd0, cut_rdata, cut_error, cut_aborted);
        begin
          @(posedge pclk);
          #(offset * 1437);
          rst_n <= 1'b0;
        end
      join
      if (cut_aborted || !(cut_error === 1'b1 && cut_rdata === 32'd0) &&
          !(cut_error === 1'b0 && cut_rdata === 32'h5555_AAAA)) begin
        miss($sformatf("read cut by rst_n at offset %0d: 0x%08h pslverr %b", offset, cut_rdata, cut_error));
      end
      pclk_cycles(4);
      @(posedge clk);
      rst_n <= 1'b1;
      pclk_cycles(3);
      write_register(INJ_MASK_HI, 32'h5555_AAAA, 1'b0);
    end
    check_read(INJ_MASK_HI, 32'h5555_AAAA, 1'b0);

    $display("core reset: pulses shorter than specified during a pending MAINT write");
    for (int offset = 0; offset < 8; offset++) begin
      maint_open <= 1'b0;
      maint_taken.delete();
      fork
        apb_access(1'b1, MAINT, {19'd0, 2'd1, 8'h0F, 3'd2}, cut_rdata, cut_error, cut_aborted);
        begin
          wait (maint_valid === 1'b1);
          #(offset * 1250 + 300);
          @(posedge clk);
          rst_n <= 1'b0;
          clk_cycles(6);
          rst_n <= 1'b1;
        end
      join
      if (cut_aborted || cut_error !== 1'b1) begin
        miss($sformatf("MAINT cut by a short rst_n at offset %0d: pslverr %b", offset, cut_error));
      end
      maint_open <= 1'b1;
      clk_cycles(100);
      if (maint_taken.size() != 0) begin
        miss($sformatf("MAINT replayed after a short rst_n at offset %0d", offset));
      end
      check_read(INJ_MASK_LO, 32'd0, 1'b0);
    end

    $display("APB reset: presetn while a MAINT write is pending");
    write_register(IRQ_ENABLE, 32'd0, 1'b0);
    write_register(SENSOR_INTERVAL, 32'd7, 1'b0);
    maint_open <= 1'b0;
    maint_taken.delete();
    fork
      apb_access(1'b1, MAINT, {19'd0, 2'd3, 8'hA5, 3'd6}, cut_rdata, cut_error, cut_aborted);
      begin
        wait (maint_valid === 1'b1);
        pclk_cycles(2);
        presetn <= 1'b0;
      end
    join
    if (!cut_aborted) begin
      miss("MAINT write was not cut by presetn");
    end
    pclk_cycles(5);
    presetn <= 1'b1;
    read_done = 1'b0;
    fork
      begin
        apb_access(1'b0, SENSOR_INTERVAL, 32'd0, rdata, error, aborted);
        read_done = 1'b1;
      end
      begin
        pclk_cycles(40);
        if (read_done) begin
          miss("read after presetn completed before the pending MAINT");
        end
        maint_open <= 1'b1;
      end
    join
    if (aborted || error !== 1'b0 || rdata !== 32'd7) begin
      miss($sformatf("read after presetn: 0x%08h pslverr %b, expected 0x00000007", rdata, error));
    end
    if (maint_taken.size() != 1 || maint_taken[0] !== {2'd3, 8'hA5, 3'd6}) begin
      miss($sformatf("MAINT cut by presetn taken %0d times", maint_taken.size()));
    end
    check_read(IRQ_ENABLE, 32'd0, 1'b0);

    $display("APB reset: presetn in the middle of reads");
    write_register(INJ_MASK_LO, 32'h0BAD_0001, 1'b0);
    write_register(INJ_MASK_HI, 32'h600D_0002, 1'b0);
    for (int offset = 0; offset < 16; offset++) begin
      fork
        apb_access(1'b0, INJ_MASK_LO, 32'd0, cut_rdata, cut_error, cut_aborted);
        begin
          pclk_cycles(1 + offset % 4);
          #(offset * 613);
          presetn <= 1'b0;
        end
      join
      pclk_cycles(4);
      @(posedge pclk);
      presetn <= 1'b1;
      check_read(INJ_MASK_HI, 32'h600D_0002, 1'b0);
    end

    $display("APB reset: access in the first cycle after presetn ends");
    @(posedge pclk);
    presetn <= 1'b0;
    pclk_cycles(5);
    presetn <= 1'b1;
    check_read(ID, ID_VALUE, 1'b0);

    $display("pass-through: %0d words checked at two cycles", pass_checked);
    if (pass_checked < 1000) begin
      miss("pass-through checked too few words");
    end

    if (misses == 0) begin
      $display("PASS reg_block smoke test");
    end else begin
      $display("FAIL reg_block smoke test: %0d misses", misses);
      $fatal(1, "reg_block smoke test failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(200_000_000);
    $fatal(1, "reg_block smoke test timed out");
  end

endmodule
