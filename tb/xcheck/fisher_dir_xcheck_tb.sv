// Slice top four-state reset check
module fisher_dir_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF = 625;
  localparam int PCLK_HALF = 5000;
  // Start pclk off the core clock's grid, so that no edge of one meets a sample point of the other.
  localparam int PCLK_START = 3300;
  localparam int RESET_WIDTH = 40000;
  localparam int READY_TIMEOUT = 2000;
  localparam int MESSAGE_TIMEOUT = 40;
  localparam int READ_TIMEOUT = 100;
  localparam int SETTLE_CYCLES = 200;
  localparam int MESH_CREDITS = 8;
  localparam int REPORT_LIMIT = 10;
  localparam longint WATCHDOG = 64'd10_000_000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic req_valid = 1'b0;
  logic [63:0] req_data = '0;
  logic req_credit;
  logic ack_valid = 1'b0;
  logic [15:0] ack_data = '0;
  logic ack_credit;
  logic egr_valid;
  logic [63:0] egr_message;
  logic [63:0] egr_mask;
  logic egr_credit = 1'b0;
  logic [287:0] pt_w2e_in = '0;
  logic [287:0] pt_w2e_out;
  logic [287:0] pt_e2w_in = '0;
  logic [287:0] pt_e2w_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic err_irq;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  fisher_dir dut (.*);

  // Clocks
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_START);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // Cycle count and checks
  logic checking = 1'b0;
  int cycle = 0;
  int checked = 0;
  int unknowns = 0;
  int failures = 0;
  int request_credits = 0;
  int messages = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report one unknown output, up to the limit
  function automatic void report_unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("xcheck: %s unknown (%s) at %0t ps, clk cycle %0d", name, value, $time, cycle);
    end
  endfunction

  // Check every control output at each core clock falling edge
  // The APB outputs change only on pclk's rising edges, which never fall on these sample points.
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(req_credit)) report_unknown("req_credit", $sformatf("%b", req_credit));
      if ($isunknown(ack_credit)) report_unknown("ack_credit", $sformatf("%b", ack_credit));
      if ($isunknown(egr_valid)) report_unknown("egr_valid", $sformatf("%b", egr_valid));
      if ($isunknown(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if ($isunknown(err_irq)) report_unknown("err_irq", $sformatf("%b", err_irq));
      if (egr_valid === 1'b1 && $isunknown(egr_message)) report_unknown("egr_message", $sformatf("%h", egr_message));
      if (egr_valid === 1'b1 && $isunknown(egr_mask)) report_unknown("egr_mask", $sformatf("%h", egr_mask));
      if (req_credit === 1'b1) request_credits++;
      if (egr_valid === 1'b1) messages++;
    end
  end

  // Return the mesh's egress credits once the first request credit is seen
  initial begin
    wait (request_credits > 0);
    repeat (MESH_CREDITS) begin
      @(negedge clk);
      egr_credit = 1'b1;
    end
    @(negedge clk);
    egr_credit = 1'b0;
  end

  // Read one register over APB and check the data
  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < READ_TIMEOUT) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      failures++;
      $error("xcheck: APB read of 0x%03h not completed within %0d pclk cycles", address, READ_TIMEOUT);
    end else begin
      if ($isunknown(apb_prdata)) report_unknown("apb_prdata", $sformatf("%h", apb_prdata));
      $display("xcheck: APB read of 0x%03h gave 0x%08h, pslverr %b, after %0d wait cycles",
               address, apb_prdata, apb_pslverr, waited);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG);
    $fatal(1, "xcheck: watchdog expired at %0t ps", $time);
  end

  // Reset, wait for the banks, then one request and one read
  initial begin
    int waited;
    int accepted;

    $display("xcheck: resets asserted for %0d ps", RESET_WIDTH);
    #(RESET_WIDTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking <= 1'b1;
    $display("xcheck: resets released at clk cycle %0d, checking outputs from here", cycle);

    waited = 0;
    while (request_credits == 0 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (request_credits == 0) begin
      $fatal(1, "xcheck: no request credit within %0d cycles of reset", READY_TIMEOUT);
    end
    $display("xcheck: banks ready, first request credit %0d cycles after release", waited);

    // Send a GetS from core 3 to bank 1, set 0x21
    repeat (MESH_CREDITS + 2) @(negedge clk);
    req_valid = 1'b1;
    req_data = {14'd0, 27'h0001234, 8'h21, 2'd1, 5'd0, 6'd3, 2'd0};
    @(negedge clk);
    accepted = cycle;
    req_valid = 1'b0;
    req_data = '0;
    $display("xcheck: GetS sent at clk cycle %0d", accepted);

    waited = 0;
    while (messages == 0 && waited < MESSAGE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (messages == 0) begin
      failures++;
      $error("xcheck: no egress message within %0d cycles of the request", MESSAGE_TIMEOUT);
    end else begin
      $display("xcheck: egress message seen %0d cycles after the request", waited);
    end

    apb_read(12'h004);

    repeat (SETTLE_CYCLES) @(negedge clk);
    $display("xcheck: %0d cycles checked, %0d unknown control outputs", checked, unknowns);
    if (unknowns != 0) begin
      $error("xcheck: control outputs were unknown after reset");
    end
    if (unknowns != 0 || failures != 0) begin
      $display("XCHECK FAIL fisher_dir");
    end else begin
      $display("XCHECK PASS fisher_dir");
    end
    $finish;
  end

endmodule
