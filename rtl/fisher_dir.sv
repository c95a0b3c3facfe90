// Fisher-DIR directory slice
module fisher_dir
  import fisher_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic          req_valid,
  input  logic [63:0]   req_data,
  output logic          req_credit,

  input  logic          ack_valid,
  input  logic [15:0]   ack_data,
  output logic          ack_credit,

  output logic          egr_valid,
  output logic [63:0]   egr_message,
  output logic [CORES-1:0] egr_mask,
  input  logic          egr_credit,

  input  logic [287:0]  pt_w2e_in,
  output logic [287:0]  pt_w2e_out,
  input  logic [287:0]  pt_e2w_in,
  output logic [287:0]  pt_e2w_out,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          err_irq,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Top chains are stitched after placement
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  // Bank status
  logic [3:0]  bank_ready_raw;
  logic [3:0]  bank_ready;
  logic        banks_ready;
  logic [3:0]  inj_taken_raw;
  logic [3:0]  inj_taken_bank;
  logic        inj_taken;
  logic [3:0]  inj_arm_bank;

  // Ingress to steering
  logic        request_valid;
  logic [1:0]  request_opcode;
  logic [5:0]  request_requester;
  logic [LINE_BITS-1:0] request_line;
  logic        request_ready;
  logic [7:0]  occ_request;

  // Acknowledgments
  logic        ack_out_valid;
  logic [TXN_BITS-1:0] ack_out_txn;

  // Steering register
  logic [3:0]  op_valid;
  logic        op_lookup;
  logic [1:0]  op_kind;
  logic [1:0]  op_opcode;
  logic [5:0]  op_requester;
  logic [LINE_BITS-1:0] op_line;
  logic [2:0]  op_way;

  // Bank results
  logic [3:0]  res_valid;
  logic [3:0]  res_action [BANKS];
  logic [5:0]  res_owner [BANKS];
  logic        res_format [BANKS];
  logic [17:0] res_sharers [BANKS];
  logic [26:0] res_victim_tag [BANKS];
  logic        res_err_corrected [BANKS];
  logic        res_err_uncorrectable [BANKS];
  logic [2:0]  res_err_way [BANKS];
  logic        res_err_lru [BANKS];

  // Result stage
  logic        result_arriving;
  logic        result_pending;
  logic [1:0]  result_egress_release;
  logic        message0_valid;
  logic [63:0] message0;
  logic        message1_valid;
  logic [63:0] message1;
  logic        alloc_valid;
  logic        alloc_recall;
  logic        alloc_message;
  logic        alloc_grant_m;
  logic [LINE_BITS-1:0] alloc_line;
  logic [5:0]  alloc_requester;
  logic        alloc_count_one;
  logic [TXN_BITS-1:0] alloc_index;

  // Table
  logic        completion_allowed;
  logic        completion_valid;
  logic [63:0] completion_word;
  logic        unblock_valid;
  logic        unblock_recall;
  logic [LINE_BITS-1:0] unblock_line;
  logic        unblock_accept;
  logic [TXN_BITS-1:0] lookup_txn;
  logic [LINE_BITS-1:0] lookup_line;
  logic [5:0]  table_used;

  // Egress
  logic        sent_valid;
  logic [TXN_BITS-1:0] sent_txn;
  logic [COUNT_BITS-1:0] sent_count;
  logic [4:0]  result_buffer_count;
  logic        egress_release;
  logic [7:0]  occ_egress;

  // Register events
  logic        ev_corrected;
  logic        ev_uncorrectable;
  logic [1:0]  ev_bank;
  logic [7:0]  ev_set;
  logic [2:0]  ev_way;
  logic        ev_lru_error;
  logic        ev_drop_ack;
  logic        ev_drop_credit;
  logic        ev_drop_request;

  // Register block controls
  logic [63:0] inj_mask;
  logic [1:0]  inj_bank;
  logic        inj_arm;
  logic        maint_valid;
  logic [1:0]  maint_bank;
  logic [7:0]  maint_set;
  logic [2:0]  maint_way;
  logic        maint_accept;
  logic [15:0] sensor_interval;
  logic        sensor_interval_write;
  logic        sensor_sample_valid;
  logic [9:0]  sensor_temp;
  logic [7:0]  sensor_droop;
  logic        sensor_sample;
  logic [9:0]  sensor_pin_temp;
  logic [7:0]  sensor_pin_droop;
  logic        sensor_pin_valid;

  // Synchronize both resets
  reset_sync u_reset_core (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  reset_sync u_reset_apb (
    .clk         (pclk),
    .rst_async_n (presetn),
    .rst_sync_n  (apb_rst_n)
  );

  // Register bank status and injection controls at the bank boundary
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bank_ready <= '0;
      banks_ready <= 1'b0;
      inj_taken_bank <= '0;
      inj_arm_bank <= '0;
    end else begin
      bank_ready <= bank_ready_raw;
      banks_ready <= &bank_ready;
      inj_taken_bank <= inj_taken_raw;
      for (int b = 0; b < BANKS; b++) begin
        inj_arm_bank[b] <= inj_arm && (inj_bank == 2'(b));
      end
    end
  end

  assign inj_taken = |inj_taken_bank;

  // Mesh ingress
  req_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .banks_ready     (banks_ready),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_credit      (req_credit),
    .out_valid       (request_valid),
    .out_opcode      (request_opcode),
    .out_requester   (request_requester),
    .out_line        (request_line),
    .out_ready       (request_ready),
    .ev_drop_request (ev_drop_request),
    .occupancy       (occ_request)
  );

  ack_buffer u_ack_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .banks_ready (banks_ready),
    .ack_valid   (ack_valid),
    .ack_data    (ack_data),
    .ack_credit  (ack_credit),
    .out_valid   (ack_out_valid),
    .out_txn     (ack_out_txn)
  );

  // Issue to the banks
  steering u_steering (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .bank_ready            (bank_ready),
    .in_valid              (request_valid),
    .in_opcode             (request_opcode),
    .in_requester          (request_requester),
    .in_line               (request_line),
    .in_ready              (request_ready),
    .unblock_valid         (unblock_valid),
    .unblock_recall        (unblock_recall),
    .unblock_line          (unblock_line),
    .unblock_accept        (unblock_accept),
    .maint_valid           (maint_valid),
    .maint_bank            (maint_bank),
    .maint_set             (maint_set),
    .maint_way             (maint_way),
    .maint_accept          (maint_accept),
    .result_buffer_count   (result_buffer_count),
    .result_arriving       (result_arriving),
    .result_pending        (result_pending),
    .result_egress_release (result_egress_release),
    .egress_release        (egress_release),
    .table_used            (table_used),
    .completion_allowed    (completion_allowed),
    .op_valid              (op_valid),
    .op_lookup             (op_lookup),
    .op_kind               (op_kind),
    .op_opcode             (op_opcode),
    .op_requester          (op_requester),
    .op_line               (op_line),
    .op_way                (op_way)
  );

  // Directory banks
  dir_bank u_bank0 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .op_valid              (op_valid[0]),
    .op_kind               (op_kind),
    .op_opcode             (op_opcode),
    .op_requester          (op_requester),
    .op_set                (op_line[SET_LSB +: SET_BITS]),
    .op_tag                (op_line[TAG_LSB +: TAG_BITS]),
    .op_way                (op_way),
    .inj_arm               (inj_arm_bank[0]),
    .inj_mask              (inj_mask),
    .inj_taken             (inj_taken_raw[0]),
    .res_valid             (res_valid[0]),
    .res_action            (res_action[0]),
    .res_owner             (res_owner[0]),
    .res_format            (res_format[0]),
    .res_sharers           (res_sharers[0]),
    .res_victim_tag        (res_victim_tag[0]),
    .res_err_corrected     (res_err_corrected[0]),
    .res_err_uncorrectable (res_err_uncorrectable[0]),
    .res_err_way           (res_err_way[0]),
    .res_err_lru           (res_err_lru[0]),
    .ready                 (bank_ready_raw[0]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[3:0]),
    .scan_out              (scan_out[3:0])
  );

  dir_bank u_bank1 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .op_valid              (op_valid[1]),
    .op_kind               (op_kind),
    .op_opcode             (op_opcode),
    .op_requester          (op_requester),
    .op_set                (op_line[SET_LSB +: SET_BITS]),
    .op_tag                (op_line[TAG_LSB +: TAG_BITS]),
    .op_way                (op_way),
    .inj_arm               (inj_arm_bank[1]),
    .inj_mask              (inj_mask),
    .inj_taken             (inj_taken_raw[1]),
    .res_valid             (res_valid[1]),
    .res_action            (res_action[1]),
    .res_owner             (res_owner[1]),
    .res_format            (res_format[1]),
    .res_sharers           (res_sharers[1]),
    .res_victim_tag        (res_victim_tag[1]),
    .res_err_corrected     (res_err_corrected[1]),
    .res_err_uncorrectable (res_err_uncorrectable[1]),
    .res_err_way           (res_err_way[1]),
    .res_err_lru           (res_err_lru[1]),
    .ready                 (bank_ready_raw[1]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:4]),
    .scan_out              (scan_out[7:4])
  );

  dir_bank u_bank2 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .op_valid              (op_valid[2]),
    .op_kind               (op_kind),
    .op_opcode             (op_opcode),
    .op_requester          (op_requester),
    .op_set                (op_line[SET_LSB +: SET_BITS]),
    .op_tag                (op_line[TAG_LSB +: TAG_BITS]),
    .op_way                (op_way),
    .inj_arm               (inj_arm_bank[2]),
    .inj_mask              (inj_mask),
    .inj_taken             (inj_taken_raw[2]),
    .res_valid             (res_valid[2]),
    .res_action            (res_action[2]),
    .res_owner             (res_owner[2]),
    .res_format            (res_format[2]),
    .res_sharers           (res_sharers[2]),
    .res_victim_tag        (res_victim_tag[2]),
    .res_err_corrected     (res_err_corrected[2]),
    .res_err_uncorrectable (res_err_uncorrectable[2]),
    .res_err_way           (res_err_way[2]),
    .res_err_lru           (res_err_lru[2]),
    .ready                 (bank_ready_raw[2]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[11:8]),
    .scan_out              (scan_out[11:8])
  );

  dir_bank u_bank3 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .op_valid              (op_valid[3]),
    .op_kind               (op_kind),
    .op_opcode             (op_opcode),
    .op_requester          (op_requester),
    .op_set                (op_line[SET_LSB +: SET_BITS]),
    .op_tag                (op_line[TAG_LSB +: TAG_BITS]),
    .op_way                (op_way),
    .inj_arm               (inj_arm_bank[3]),
    .inj_mask              (inj_mask),
    .inj_taken             (inj_taken_raw[3]),
    .res_valid             (res_valid[3]),
    .res_action            (res_action[3]),
    .res_owner             (res_owner[3]),
    .res_format            (res_format[3]),
    .res_sharers           (res_sharers[3]),
    .res_victim_tag        (res_victim_tag[3]),
    .res_err_corrected     (res_err_corrected[3]),
    .res_err_uncorrectable (res_err_uncorrectable[3]),
    .res_err_way           (res_err_way[3]),
    .res_err_lru           (res_err_lru[3]),
    .ready                 (bank_ready_raw[3]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:12]),
    .scan_out              (scan_out[15:12])
  );

  // Tie the top chain outputs until stitching
  assign scan_out[23:16] = 8'd0;

  // Form messages from bank results
  result_stage u_results (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .op_valid              (|op_valid),
    .op_lookup             (op_lookup),
    .op_requester          (op_requester),
    .op_line               (op_line),
    .res_valid             (res_valid),
    .res_action            (res_action),
    .res_owner             (res_owner),
    .res_format            (res_format),
    .res_sharers           (res_sharers),
    .res_victim_tag        (res_victim_tag),
    .res_err_corrected     (res_err_corrected),
    .res_err_uncorrectable (res_err_uncorrectable),
    .res_err_way           (res_err_way),
    .res_err_lru           (res_err_lru),
    .alloc_index           (alloc_index),
    .result_arriving       (result_arriving),
    .result_pending        (result_pending),
    .result_egress_release (result_egress_release),
    .message0_valid        (message0_valid),
    .message0              (message0),
    .message1_valid        (message1_valid),
    .message1              (message1),
    .alloc_valid           (alloc_valid),
    .alloc_recall          (alloc_recall),
    .alloc_message         (alloc_message),
    .alloc_grant_m         (alloc_grant_m),
    .alloc_line            (alloc_line),
    .alloc_requester       (alloc_requester),
    .alloc_count_one       (alloc_count_one),
    .ev_corrected          (ev_corrected),
    .ev_uncorrectable      (ev_uncorrectable),
    .ev_bank               (ev_bank),
    .ev_set                (ev_set),
    .ev_way                (ev_way),
    .ev_lru_error          (ev_lru_error)
  );

  txn_table u_txn_table (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .ack_valid          (ack_out_valid),
    .ack_txn            (ack_out_txn),
    .ev_drop_ack        (ev_drop_ack),
    .alloc_valid        (alloc_valid),
    .alloc_recall       (alloc_recall),
    .alloc_message      (alloc_message),
    .alloc_grant_m      (alloc_grant_m),
    .alloc_line         (alloc_line),
    .alloc_requester    (alloc_requester),
    .alloc_count_one    (alloc_count_one),
    .alloc_index        (alloc_index),
    .sent_valid         (sent_valid),
    .sent_txn           (sent_txn),
    .sent_count         (sent_count),
    .completion_allowed (completion_allowed),
    .completion_valid   (completion_valid),
    .completion_word    (completion_word),
    .unblock_valid      (unblock_valid),
    .unblock_recall     (unblock_recall),
    .unblock_line       (unblock_line),
    .unblock_accept     (unblock_accept),
    .lookup_txn         (lookup_txn),
    .lookup_line        (lookup_line),
    .used               (table_used)
  );

  egress u_egress (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .message0_valid          (message0_valid),
    .message0                (message0),
    .message1_valid          (message1_valid),
    .message1                (message1),
    .completion_valid        (completion_valid),
    .completion_word         (completion_word),
    .request_credit_returned (req_credit),
    .egr_credit              (egr_credit),
    .egr_valid               (egr_valid),
    .egr_message             (egr_message),
    .egr_mask                (egr_mask),
    .lookup_txn              (lookup_txn),
    .lookup_line             (lookup_line),
    .sent_valid              (sent_valid),
    .sent_txn                (sent_txn),
    .sent_count              (sent_count),
    .result_buffer_count     (result_buffer_count),
    .egress_release          (egress_release),
    .ev_drop_credit          (ev_drop_credit),
    .occupancy               (occ_egress)
  );

  // Registers and APB
  reg_block u_regs (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .pclk                  (pclk),
    .apb_rst_n             (apb_rst_n),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .err_irq               (err_irq),
    .ev_corrected          (ev_corrected),
    .ev_uncorrectable      (ev_uncorrectable),
    .ev_bank               (ev_bank),
    .ev_set                (ev_set),
    .ev_way                (ev_way),
    .ev_lru_error          (ev_lru_error),
    .ev_drop_ack           (ev_drop_ack),
    .ev_drop_credit        (ev_drop_credit),
    .ev_drop_request       (ev_drop_request),
    .bank_ready            (bank_ready),
    .occ_table             (8'(table_used)),
    .occ_request           (occ_request),
    .occ_egress            (occ_egress),
    .inj_mask              (inj_mask),
    .inj_bank              (inj_bank),
    .inj_arm               (inj_arm),
    .inj_taken             (inj_taken),
    .maint_valid           (maint_valid),
    .maint_bank            (maint_bank),
    .maint_set             (maint_set),
    .maint_way             (maint_way),
    .maint_accept          (maint_accept),
    .sensor_interval       (sensor_interval),
    .sensor_interval_write (sensor_interval_write),
    .sensor_sample_valid   (sensor_sample_valid),
    .sensor_temp           (sensor_temp),
    .sensor_droop          (sensor_droop),
    .scan_en               (scan_en)
  );

  // Thermal and droop sensor
  sensor_if u_sensor_if (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .interval       (sensor_interval),
    .interval_write (sensor_interval_write),
    .sample         (sensor_sample),
    .temp           (sensor_pin_temp),
    .droop          (sensor_pin_droop),
    .valid          (sensor_pin_valid),
    .sample_valid   (sensor_sample_valid),
    .sample_temp    (sensor_temp),
    .sample_droop   (sensor_droop)
  );

  thermal_droop_sensor u_sensor (
    .clk    (clk),
    .sample (sensor_sample),
    .temp   (sensor_pin_temp),
    .droop  (sensor_pin_droop),
    .valid  (sensor_pin_valid)
  );

  // Mesh pass-through
  passthrough #(
    .WIDTH (288)
  ) u_pass_w2e (
    .clk      (clk),
    .data_in  (pt_w2e_in),
    .data_out (pt_w2e_out)
  );

  passthrough #(
    .WIDTH (288)
  ) u_pass_e2w (
    .clk      (clk),
    .data_in  (pt_e2w_in),
    .data_out (pt_e2w_out)
  );

endmodule
