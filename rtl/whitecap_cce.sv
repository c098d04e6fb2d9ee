module whitecap_cce
  import cce_pkg::*;
#(
  parameter int NUM_BANKS = 6
)
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [FLIT_BITS-1:0]   rx_flit,
  input  logic                   rx_valid,
  output logic [CREDIT_BITS-1:0] rx_credit,
  output logic [FLIT_BITS-1:0]   tx_flit,
  output logic                   tx_valid,
  input  logic [CREDIT_BITS-1:0] tx_credit,

  input  logic                   emu_clk,
  input  logic                   emu_rst_n,
  input  logic [63:0]            emu_cmd_data,
  input  logic                   emu_cmd_valid,
  output logic                   emu_cmd_ready,
  output logic [63:0]            emu_evt_data,
  output logic                   emu_evt_valid,
  input  logic                   emu_evt_ready,

  input  logic                   hclk,
  input  logic                   hrst_n,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  input  logic                   scan_en,
  input  logic                   test_mode,
  // chains are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]            scan_out
);

  assign scan_out = '0;

  // core reset
  logic rst_n;

  cce_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // regional clock gates
  logic [3:0] gate_enable;
  logic       clk_r1;
  logic       clk_r2;
  logic       clk_r3;
  logic       clk_r4;

  cce_clock_gate u_gate_r1 (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (gate_enable[0]),
    .scan_en (scan_en),
    .gclk    (clk_r1)
  );

  cce_clock_gate u_gate_r2 (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (gate_enable[1]),
    .scan_en (scan_en),
    .gclk    (clk_r2)
  );

  cce_clock_gate u_gate_r3 (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (gate_enable[2]),
    .scan_en (scan_en),
    .gclk    (clk_r3)
  );

  cce_clock_gate u_gate_r4 (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (gate_enable[3]),
    .scan_en (scan_en),
    .gclk    (clk_r4)
  );

  // configuration
  logic         role;
  logic         gen_enable;
  logic         event_enable;
  logic [3:0]   gate_force;
  logic [127:0] seeds;
  logic [3:0]   source_enable;
  logic         snoop_enable;
  logic         memory_enable;
  logic [15:0]  timeout_tick;

  // clock control, sweep and TX credits
  logic        sweep_active;
  logic [6:0]  sweep_row;
  logic        sweep_done;
  logic [31:0] tx_credit_count;
  logic [11:0] tx_credit_used;
  logic        gen_running;
  logic        gen_busy;
  logic        inj_wake;
  logic        flit_sent;
  logic        r2_busy;
  logic        r3_wake;
  logic        r4_busy;
  logic        log_busy;
  logic        bridge_busy;
  logic        reg_busy;
  logic [NUM_BANKS-1:0] bank_busy;

  cce_clk_ctrl u_clk_ctrl (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .rx_valid        (rx_valid),
    .tx_credit       (tx_credit),
    .tx_credit_used  (tx_credit_used),
    .tx_credit_count (tx_credit_count),
    .gate_force      (gate_force),
    .gen_enable      (gen_enable),
    .gen_running     (gen_running),
    .gen_busy        (gen_busy),
    .tx_busy         (flit_sent),
    .inj_wake        (inj_wake),
    .r2_busy         (r2_busy),
    .r3_wake         (r3_wake),
    .r3_busy         (|bank_busy),
    .r4_busy         (r4_busy),
    .log_busy        (log_busy),
    .bridge_busy     (bridge_busy),
    .reg_busy        (reg_busy),
    .gate_enable     (gate_enable),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_row),
    .sweep_done      (sweep_done)
  );

  // E0: RX port
  logic [SLOTS-1:0]       slot_accept;
  logic [SLOTS*2-1:0]     slot_chan;
  logic [SLOTS*5-1:0]     slot_op;
  logic [SLOTS*8-1:0]     slot_tag;
  logic [SLOTS*16-1:0]    slot_line;
  logic [SLOTS*64-1:0]    slot_data;
  logic [CREDIT_BITS-1:0] return_credit;
  logic                   rx_accept;
  logic                   check_role;

  cce_rx_port u_rx_port (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .rx_flit       (rx_flit),
    .rx_valid      (rx_valid),
    .rx_credit     (rx_credit),
    .role          (role),
    .sweep_done    (sweep_done),
    .return_credit (return_credit),
    .pipeline_busy (r2_busy | (|bank_busy)),
    .check_role    (check_role),
    .slot_accept   (slot_accept),
    .slot_chan     (slot_chan),
    .slot_op       (slot_op),
    .slot_tag      (slot_tag),
    .slot_line     (slot_line),
    .slot_data     (slot_data),
    .rx_accept     (rx_accept)
  );

  // E1: RX slot buffer
  logic [SLOTS-1:0]    head_valid;
  logic [SLOTS*2-1:0]  head_chan;
  logic [SLOTS*5-1:0]  head_op;
  logic [SLOTS*8-1:0]  head_tag;
  logic [SLOTS*16-1:0] head_line;
  logic [SLOTS*32-1:0] head_sig;
  logic [SLOTS-1:0]    head_lookup;
  logic [2:0]          read_count;
  logic                buffer_busy;

  cce_rx_buffer u_rx_buffer (
    .clk           (clk_r2),
    .rst_n         (rst_n),
    .role          (check_role),
    .slot_accept   (slot_accept),
    .slot_chan     (slot_chan),
    .slot_op       (slot_op),
    .slot_tag      (slot_tag),
    .slot_line     (slot_line),
    .slot_data     (slot_data),
    .head_valid    (head_valid),
    .head_chan     (head_chan),
    .head_op       (head_op),
    .head_tag      (head_tag),
    .head_line     (head_line),
    .head_sig      (head_sig),
    .head_lookup   (head_lookup),
    .read_count    (read_count),
    .return_credit (return_credit),
    .busy          (buffer_busy)
  );

  // E2: decode and table lookup
  logic                timeout_valid;
  logic [7:0]          timeout_tag;
  logic                timeout_take;
  logic [1:0]          lookup_ren;
  logic [13:0]         lookup_row;
  logic                e3_load;
  logic [SLOTS-1:0]    e2_valid;
  logic [SLOTS*2-1:0]  e2_kind;
  logic [SLOTS*2-1:0]  e2_class;
  logic [SLOTS*2-1:0]  e2_chan;
  logic [SLOTS*5-1:0]  e2_op;
  logic [SLOTS*8-1:0]  e2_tag;
  logic [SLOTS*14-1:0] e2_line;
  logic [SLOTS*32-1:0] e2_sig;
  logic [SLOTS*4-1:0]  e2_bank;
  logic [SLOTS-1:0]    e2_has_data;
  logic                table_hold;
  logic                decode_busy;

  cce_rx_decode #(
    .NUM_BANKS (NUM_BANKS)
  ) u_rx_decode (
    .clk           (clk_r2),
    .rst_n         (rst_n),
    .role          (check_role),
    .head_valid    (head_valid),
    .head_chan     (head_chan),
    .head_op       (head_op),
    .head_tag      (head_tag),
    .head_line     (head_line),
    .head_sig      (head_sig),
    .head_lookup   (head_lookup),
    .read_count    (read_count),
    .timeout_valid (timeout_valid),
    .timeout_tag   (timeout_tag),
    .timeout_take  (timeout_take),
    .lookup_ren    (lookup_ren),
    .lookup_row    (lookup_row),
    .e3_load       (e3_load),
    .e2_valid      (e2_valid),
    .e2_kind       (e2_kind),
    .e2_class      (e2_class),
    .e2_chan       (e2_chan),
    .e2_op         (e2_op),
    .e2_tag        (e2_tag),
    .e2_line       (e2_line),
    .e2_sig        (e2_sig),
    .e2_bank       (e2_bank),
    .e2_has_data   (e2_has_data),
    .table_hold    (table_hold),
    .busy          (decode_busy)
  );

  // transaction table
  logic                   alloc_ready;
  logic [7:0]             alloc_tag;
  logic                   open_valid;
  logic [63:0]            open_entry;
  logic [1:0]             lookup_open;
  logic [127:0]           lookup_data;
  logic [NUM_BANKS-1:0]   close_valid;
  logic [NUM_BANKS*8-1:0] close_tag;
  logic [8:0]             open_tags;

  cce_txn_table #(
    .NUM_BANKS (NUM_BANKS)
  ) u_txn_table (
    .clk           (clk_r4),
    .rst_n         (rst_n),
    .sweep_active  (sweep_active),
    .sweep_row     (sweep_row),
    .timeout_tick  (timeout_tick),
    .alloc_ready   (alloc_ready),
    .alloc_tag     (alloc_tag),
    .open_valid    (open_valid),
    .open_entry    (open_entry),
    .lookup_ren    (lookup_ren),
    .lookup_row    (lookup_row),
    .lookup_done   (e3_load),
    .lookup_open   (lookup_open),
    .lookup_data   (lookup_data),
    .timeout_valid (timeout_valid),
    .timeout_tag   (timeout_tag),
    .timeout_take  (timeout_take),
    .close_valid   (close_valid),
    .close_tag     (close_tag),
    .open_tags     (open_tags),
    .r4_busy       (r4_busy)
  );

  // E3 to E4: crossbar
  logic                            inj_valid;
  logic [SLOT_BITS-1:0]            inj_slot;
  logic                            inj_ready;
  logic [NUM_BANKS*(BANK_QUEUE_PORTS-1)-1:0]      queue_room;
  logic [NUM_BANKS*BANK_QUEUE_PORTS-1:0]          push_valid;
  logic [NUM_BANKS*BANK_QUEUE_PORTS*MSG_BITS-1:0] push_msg;
  logic                            bank_hold;

  cce_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_xbar (
    .clk         (clk_r2),
    .rst_n       (rst_n),
    .e2_valid    (e2_valid),
    .e2_kind     (e2_kind),
    .e2_class    (e2_class),
    .e2_chan     (e2_chan),
    .e2_op       (e2_op),
    .e2_tag      (e2_tag),
    .e2_line     (e2_line),
    .e2_sig      (e2_sig),
    .e2_bank     (e2_bank),
    .e2_has_data (e2_has_data),
    .e3_load     (e3_load),
    .lookup_open (lookup_open),
    .lookup_data (lookup_data),
    .inj_valid   (inj_valid),
    .inj_slot    (inj_slot),
    .inj_ready   (inj_ready),
    .queue_room  (queue_room),
    .push_valid  (push_valid),
    .push_msg    (push_msg),
    .buffer_busy (buffer_busy),
    .decode_busy (decode_busy),
    .table_hold  (table_hold),
    .bank_hold   (bank_hold),
    .r2_busy     (r2_busy),
    .r3_wake     (r3_wake)
  );

  // E4 to E7: directory banks
  logic [NUM_BANKS-1:0]           mark_we;
  logic [NUM_BANKS*7-1:0]         mark_row;
  logic [NUM_BANKS-1:0]           mark_open_clear;
  logic [NUM_BANKS*2-1:0]         mark_held;
  logic [NUM_BANKS-1:0]           resp_valid;
  logic [NUM_BANKS*RESP_BITS-1:0] resp_word;
  logic [NUM_BANKS-1:0]           viol_valid;
  logic [NUM_BANKS*32-1:0]        viol_word;
  logic [NUM_BANKS-1:0]           dir_update;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    cce_dir_bank u_dir_bank (
      .clk             (clk_r3),
      .rst_n           (rst_n),
      .role            (check_role),
      .sweep_active    (sweep_active),
      .sweep_row       (sweep_row),
      .push_valid      (push_valid[bank*BANK_QUEUE_PORTS +: BANK_QUEUE_PORTS]),
      .push_msg        (push_msg[bank*BANK_QUEUE_PORTS*MSG_BITS +: BANK_QUEUE_PORTS*MSG_BITS]),
      .queue_room      (queue_room[bank*(BANK_QUEUE_PORTS-1) +: BANK_QUEUE_PORTS-1]),
      .mark_we         (mark_we[bank]),
      .mark_row        (mark_row[bank*7 +: 7]),
      .mark_open_clear (mark_open_clear[bank]),
      .mark_held       (mark_held[bank*2 +: 2]),
      .resp_valid      (resp_valid[bank]),
      .resp_word       (resp_word[bank*RESP_BITS +: RESP_BITS]),
      .viol_valid      (viol_valid[bank]),
      .viol_word       (viol_word[bank*32 +: 32]),
      .dir_update      (dir_update[bank]),
      .close_valid     (close_valid[bank]),
      .close_tag       (close_tag[bank*8 +: 8]),
      .busy            (bank_busy[bank])
    );
  end

  // generator and TX port
  logic                 flit_valid;
  logic [FLIT_BITS-1:0] flit;

  cce_gen #(
    .NUM_BANKS (NUM_BANKS)
  ) u_gen (
    .clk             (clk_r1),
    .rst_n           (rst_n),
    .role            (role),
    .gen_enable      (gen_enable),
    .source_enable   (source_enable),
    .snoop_enable    (snoop_enable),
    .memory_enable   (memory_enable),
    .seeds           (seeds),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_row),
    .mark_we         (mark_we),
    .mark_row        (mark_row),
    .mark_open_clear (mark_open_clear),
    .mark_held       (mark_held),
    .resp_valid      (resp_valid),
    .resp_word       (resp_word),
    .alloc_ready     (alloc_ready),
    .alloc_tag       (alloc_tag),
    .open_valid      (open_valid),
    .open_entry      (open_entry),
    .inj_valid       (inj_valid),
    .inj_slot        (inj_slot),
    .inj_ready       (inj_ready),
    .tx_credit_count (tx_credit_count),
    .tx_credit_used  (tx_credit_used),
    .flit_valid      (flit_valid),
    .flit            (flit),
    .gen_busy        (gen_busy),
    .gen_running     (gen_running),
    .inj_wake        (inj_wake)
  );

  cce_tx_port u_tx_port (
    .clk        (clk_r1),
    .rst_n      (rst_n),
    .flit_valid (flit_valid),
    .flit       (flit),
    .tx_valid   (tx_valid),
    .tx_flit    (tx_flit),
    .flit_sent  (flit_sent)
  );

  // verdict log
  logic         log_read_req;
  logic [7:0]   log_read_index;
  logic         log_clear;
  logic [127:0] log_read_data;
  logic [8:0]   log_count;
  logic [3:0]   log_drops;
  logic         evt_valid;
  logic [63:0]  evt_word;
  logic         evt_full;
  logic         evt_hold;
  logic [3:0]   evt_drops;

  cce_log #(
    .NUM_BANKS (NUM_BANKS)
  ) u_verdict_log (
    .clk          (clk_r4),
    .rst_n        (rst_n),
    .viol_valid   (viol_valid),
    .viol_word    (viol_word),
    .event_enable (event_enable),
    .read_req     (log_read_req),
    .read_index   (log_read_index),
    .clear        (log_clear),
    .read_data    (log_read_data),
    .log_count    (log_count),
    .log_drops    (log_drops),
    .evt_valid    (evt_valid),
    .evt_word     (evt_word),
    .evt_full     (evt_full),
    .evt_hold     (evt_hold),
    .evt_drops    (evt_drops),
    .log_busy     (log_busy)
  );

  // emulator bridge
  logic        cmd_start;
  logic        cmd_stop;
  logic        cmd_seed;
  logic [1:0]  cmd_seed_index;
  logic [31:0] cmd_seed_value;

  cce_emu_bridge u_emu_bridge (
    .clk            (clk_r4),
    .free_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .emu_clk        (emu_clk),
    .emu_rst_n      (emu_rst_n),
    .emu_cmd_data   (emu_cmd_data),
    .emu_cmd_valid  (emu_cmd_valid),
    .emu_cmd_ready  (emu_cmd_ready),
    .emu_evt_data   (emu_evt_data),
    .emu_evt_valid  (emu_evt_valid),
    .emu_evt_ready  (emu_evt_ready),
    .evt_valid      (evt_valid),
    .evt_word       (evt_word),
    .evt_full       (evt_full),
    .evt_hold       (evt_hold),
    .cmd_start      (cmd_start),
    .cmd_stop       (cmd_stop),
    .cmd_seed       (cmd_seed),
    .cmd_seed_index (cmd_seed_index),
    .cmd_seed_value (cmd_seed_value),
    .bridge_busy    (bridge_busy)
  );

  // register block
  cce_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .test_mode      (test_mode),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .clk            (clk_r4),
    .free_clk       (core_clk),
    .rst_n          (rst_n),
    .sweep_active   (sweep_active),
    .gate_open      (gate_enable),
    .tx_sent        (flit_sent),
    .rx_accept      (rx_accept),
    .dir_update     (dir_update),
    .bank_hold      (bank_hold),
    .viol_valid     (viol_valid),
    .viol_word      (viol_word),
    .log_drops      (log_drops),
    .evt_drops      (evt_drops),
    .log_count      (log_count),
    .open_tags      (open_tags),
    .log_read_req   (log_read_req),
    .log_read_index (log_read_index),
    .log_clear      (log_clear),
    .log_read_data  (log_read_data),
    .cmd_start      (cmd_start),
    .cmd_stop       (cmd_stop),
    .cmd_seed       (cmd_seed),
    .cmd_seed_index (cmd_seed_index),
    .cmd_seed_value (cmd_seed_value),
    .role           (role),
    .gen_enable     (gen_enable),
    .event_enable   (event_enable),
    .gate_force     (gate_force),
    .seeds          (seeds),
    .source_enable  (source_enable),
    .snoop_enable   (snoop_enable),
    .memory_enable  (memory_enable),
    .timeout_tick   (timeout_tick),
    .reg_busy       (reg_busy)
  );

endmodule
