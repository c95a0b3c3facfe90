// Directory bank four-state reset check
module dir_bank_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF = 625;
  // The bank's reset comes from the top's synchronizer, so it is held for the slice's shortest reset.
  localparam int RESET_CYCLES = 32;
  localparam int READY_TIMEOUT = 2000;
  localparam int RESULT_TIMEOUT = 10;
  localparam int SETTLE_CYCLES = 100;
  localparam int REPORT_LIMIT = 10;
  localparam longint WATCHDOG = 64'd5_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic op_valid = 1'b0;
  logic [1:0] op_kind = '0;
  logic [1:0] op_opcode = '0;
  logic [5:0] op_requester = '0;
  logic [7:0] op_set = '0;
  logic [26:0] op_tag = '0;
  logic [2:0] op_way = '0;
  logic inj_arm = 1'b0;
  logic [63:0] inj_mask = '0;
  logic inj_taken;
  logic res_valid;
  logic [3:0] res_action;
  logic [5:0] res_owner;
  logic res_format;
  logic [17:0] res_sharers;
  logic [26:0] res_victim_tag;
  logic res_err_corrected;
  logic res_err_uncorrectable;
  logic [2:0] res_err_way;
  logic res_err_lru;
  logic ready;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  dir_bank dut (.*);

  always #(CLK_HALF) clk = ~clk;

  // Cycle count and checks
  logic checking = 1'b0;
  int cycle = 0;
  int checked = 0;
  int unknowns = 0;
  int failures = 0;
  int results = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report one unknown output, up to the limit
  function automatic void report_unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("xcheck: %s unknown (%s) at %0t ps, cycle %0d", name, value, $time, cycle);
    end
  endfunction

  // Check the control outputs at each falling edge
  // A result's error flags count errors in the top, so they are held to the same rule as res_action.
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(res_valid)) report_unknown("res_valid", $sformatf("%b", res_valid));
      if ($isunknown(inj_taken)) report_unknown("inj_taken", $sformatf("%b", inj_taken));
      if ($isunknown(ready)) report_unknown("ready", $sformatf("%b", ready));
      if (res_valid === 1'b1) begin
        results++;
        if ($isunknown(res_action)) report_unknown("res_action", $sformatf("%b", res_action));
        if ($isunknown(res_err_corrected)) report_unknown("res_err_corrected", $sformatf("%b", res_err_corrected));
        if ($isunknown(res_err_uncorrectable)) report_unknown("res_err_uncorrectable", $sformatf("%b", res_err_uncorrectable));
        if ($isunknown(res_err_lru)) report_unknown("res_err_lru", $sformatf("%b", res_err_lru));
      end
    end
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG);
    $fatal(1, "xcheck: watchdog expired at %0t ps", $time);
  end

  // Reset, wait for ready, then one lookup
  initial begin
    int waited;

    $display("xcheck: rst_n asserted for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checking <= 1'b1;
    $display("xcheck: rst_n released at cycle %0d, checking outputs from here", cycle);

    waited = 0;
    while (ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (ready !== 1'b1) begin
      $fatal(1, "xcheck: ready not raised within %0d cycles of reset", READY_TIMEOUT);
    end
    $display("xcheck: ready %0d cycles after release", waited);

    // Send a GetS lookup from core 3 to set 0x21
    repeat (4) @(negedge clk);
    op_valid = 1'b1;
    op_kind = 2'd0;
    op_opcode = 2'd0;
    op_requester = 6'd3;
    op_set = 8'h21;
    op_tag = 27'h0001234;
    @(negedge clk);
    op_valid = 1'b0;
    op_requester = '0;
    op_set = '0;
    op_tag = '0;
    $display("xcheck: lookup sent at cycle %0d", cycle);

    waited = 0;
    while (results == 0 && waited < RESULT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (results == 0) begin
      failures++;
      $error("xcheck: no result within %0d cycles of the lookup", RESULT_TIMEOUT);
    end else begin
      $display("xcheck: result action %0d seen %0d cycles after the lookup", res_action, waited);
    end

    repeat (SETTLE_CYCLES) @(negedge clk);
    $display("xcheck: %0d cycles checked, %0d unknown control outputs", checked, unknowns);
    if (unknowns != 0) begin
      $error("xcheck: control outputs were unknown after reset");
    end
    if (unknowns != 0 || failures != 0) begin
      $display("XCHECK FAIL dir_bank");
    end else begin
      $display("XCHECK PASS dir_bank");
    end
    $finish;
  end

endmodule
